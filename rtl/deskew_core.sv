// Deskew coprocessor core
module deskew_core #(
  parameter int TAPS = 2
) (
  input  logic        li_clk,
  input  logic [11:0] li_data,
  input  logic        li_valid,
  input  logic        li_line,
  input  logic        li_page,
  output logic        li_ready,
  output logic        lo_clk,
  output logic [11:0] lo_data,
  output logic        lo_valid,
  output logic        lo_line,
  output logic        lo_page,
  input  logic        lo_ready,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        bist_done
);

  // Clocks and resets
  logic        link_clk;
  logic        link_clk_n;
  logic        li_clk_n;
  logic        spi_clk;
  logic        spi_clk_n;
  logic        spi_sclk_n;
  logic        analysis_clk;
  logic        rotation_clk;
  logic        analysis_logic_clk;
  logic        rotation_logic_clk;
  logic        analysis_enable;
  logic        rotation_enable;
  logic        analysis_logic_enable;
  logic        rotation_logic_enable;
  logic        core_rst_n;
  logic        pipe_rst_n;
  logic        link_rst_n;
  logic        pipe_reset_req;
  logic        link_reset_req;
  logic        fifo_reset_req;

  // Scan access
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  scan_out;

  // Link and FIFOs
  logic        in_wr_valid;
  logic [25:0] in_wr_data;
  logic [4:0]  in_wr_free;
  logic        in_wr_alive;
`ifndef DESKEW_REVISION_0
  // Input FIFO's write-side reset, for li_ready at metal revision 2
  logic        in_wr_rst_n;
`endif
  logic        in_rd_valid;
  logic        in_rd_ready;
  logic [25:0] in_rd_data;
  logic        in_rd_empty;
  logic        in_rd_alive;
  logic        overrun_toggle;
  logic        out_wr_ready;
  logic        out_wr_empty;
  logic        out_wr_alive;
  logic        out_rd_valid;
  logic        out_rd_ready;
  logic [25:0] out_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        in_wr_ready;
  logic        in_wr_empty;
  logic [4:0]  out_wr_free;
  logic        out_rd_empty;
  logic        out_rd_alive;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tx_clk;
  logic [11:0] tx_data;
  logic        tx_valid;
  logic        tx_line;
  logic        tx_page;

  // SPI and registers
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rdata;
  logic        command_valid;
  logic [4:0]  command;
  logic [13:0] line_pixels;
  logic [13:0] page_lines;
  logic [7:0]  threshold;
  logic [8:0]  bin_offset;
  logic [255:0] tan;
  logic [13:0] strip_rows;
  logic [7:0]  strip_count;
  logic [31:0] step1;
  logic [31:0] step2;
  logic [31:0] step3;
  logic [31:0] start1;
  logic [31:0] start2;
  logic [31:0] start3;
  logic [7:0]  coef_index;
  logic        coef_write;
  logic [8:0]  coef_wdata;
  logic [8:0]  coef_rdata;
  logic        pass_busy;
  logic        pass_analysis;
  logic        pass_rotation;
  logic        link_ready;
  logic        link_overrun;
  logic        protocol;
  logic [7:0]  irq_events;

  // Pass control
  logic        ana_valid;
  logic        ana_ready;
  logic        rot_valid;
  logic        rot_ready;
  logic [23:0] pixel;
  logic        pixel_line;
  logic        pixel_page;
  logic        start_analysis;
`ifndef DESKEW_REVISION_0
  // Saturation flag of metal revision 1
  logic        acc_write_valid;
  logic [15:0] acc_write_value;
  logic [8:0]  acc_write_weight;
  logic [3:0]  pass_state;
`endif
  logic        clear_done;
  logic        acc_done;
  logic        start_score;
  logic        score_done;
  logic [31:0] strip_start1;
  logic [31:0] strip_start2;
  logic [31:0] strip_start3;
  logic        out_push;

  // Analysis datapath
  logic        row_men;
  logic        row_wen;
  logic        row_ren;
  logic [8:0]  row_addr;
  logic [15:0] row_din;
  logic [15:0] row_bm;
  logic [15:0] row_dout;
  logic        block_valid;
  logic        block_ready;
  logic [8:0]  block_x;
  logic [9:0]  block_y;
  logic [8:0]  block_count;
  logic        block_last;
  logic [3:0]        acc_men;
  logic [3:0]        acc_wen;
  logic [3:0]        acc_ren;
  logic [3:0][8:0]   acc_addr;
  logic [3:0][63:0]  acc_din;
  logic [3:0][63:0]  acc_bm;
  logic [3:0]        score_men;
  logic [3:0]        score_ren;
  logic [3:0][8:0]   score_addr;
  logic [3:0]        profile_men;
  logic [3:0]        profile_ren;
  logic [3:0][8:0]   profile_addr;
  logic [3:0][63:0]  profile_dout;
  logic [3:0]        peak;
  logic [50:0]       score_prev;
  logic [50:0]       score_peak;
  logic [50:0]       score_next;

  // Rotation datapath
  logic        h1_valid;
  logic        h1_ready;
  logic [23:0] h1_data;
  logic        h1_line;
  logic        h1_page;
  logic        v_valid;
  logic        v_ready;
  logic [23:0] v_data;
  logic        v_line;
  logic        v_page;
  logic        h2_valid;
  logic [23:0] h2_data;
  logic        h2_line;
  logic        h2_page;
  logic [4:0]  h1_phase;
  logic [4:0]  v_phase;
  logic [4:0]  h2_phase;
  logic [9*TAPS-1:0] h1_coef;
  logic [9*TAPS-1:0] v_coef;
  logic [9*TAPS-1:0] h2_coef;
  logic              clamp_error;
  logic [3:0]        strip_men;
  logic [3:0]        strip_wen;
  logic [3:0]        strip_ren;
  logic [3:0][8:0]   strip_addr;
  logic [3:0][63:0]  strip_din;
  logic [3:0][63:0]  strip_bm;
  logic [3:0][63:0]  strip_dout;

  // BIST
  logic        bist_start;
  logic        bist_running;
  logic [8:0]  bist_fail;
  logic        bist_hold;
  logic        bist_analysis_close;
  logic        bist_rotation_close;

  // Metal revision and base-layer set
  logic [7:0]  revision;
  logic [7:0]  base_layers;
  logic [3:0]        strip_bist_en;
  logic [3:0]        strip_bist_men;
  logic [3:0]        strip_bist_wen;
  logic [3:0]        strip_bist_ren;
  logic [3:0][8:0]   strip_bist_addr;
  logic [3:0][63:0]  strip_bist_din;
  logic [3:0][63:0]  strip_bist_bm;
  logic [3:0]        profile_bist_en;
  logic [3:0]        profile_bist_men;
  logic [3:0]        profile_bist_wen;
  logic [3:0]        profile_bist_ren;
  logic [3:0][8:0]   profile_bist_addr;
  logic [3:0][63:0]  profile_bist_din;
  logic [3:0][63:0]  profile_bist_bm;
  logic        row_bist_en;
  logic        row_bist_men;
  logic        row_bist_wen;
  logic        row_bist_ren;
  logic [8:0]  row_bist_addr;
  logic [15:0] row_bist_din;
  logic [15:0] row_bist_bm;

  // Select the link clocks, core_clk in test mode
  clock_mux u_link_clk_mux (
    .clk0   (li_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clk)
  );

  clock_inv u_link_clk_inv (
    .clk_in (li_clk),
    .clk_out(li_clk_n)
  );

  clock_mux u_link_clk_n_mux (
    .clk0   (li_clk_n),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clk_n)
  );

  // Select the SPI clocks, core_clk in test mode
  clock_mux u_spi_clk_mux (
    .clk0   (spi_sclk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  clock_inv u_spi_clk_inv (
    .clk_in (spi_sclk),
    .clk_out(spi_sclk_n)
  );

  clock_mux u_spi_clk_n_mux (
    .clk0   (spi_sclk_n),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(spi_clk_n)
  );

  // Gate the clocks of the two passes. In bist mode they follow their enables,
  // as in func mode, so that a BIST started from the pins runs each session
  // with the gate of its memories alone. Both are open in a chip reset, so the
  // memories see their BIST enables fall on a running clock.
  clock_gate u_analysis_gate (
    .clk        (core_clk),
    .enable     (analysis_enable | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out    (analysis_clk)
  );

  clock_gate u_rotation_gate (
    .clk        (core_clk),
    .enable     (rotation_enable | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out    (rotation_clk)
  );

  // Gate each pass's datapath behind its pass gate, closed in BIST
  clock_gate u_analysis_logic_gate (
    .clk        (analysis_clk),
    .enable     (analysis_logic_enable | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out    (analysis_logic_clk)
  );

  clock_gate u_rotation_logic_gate (
    .clk        (rotation_clk),
    .enable     (rotation_logic_enable | ~core_rst_n),
    .test_enable(scan_en),
    .clk_out    (rotation_logic_clk)
  );

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  reset_sync u_pipe_reset (
    .clk        (core_clk),
    .rst_n_async(rst_n & ~pipe_reset_req),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pipe_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_n_async(rst_n & ~link_reset_req),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (link_rst_n)
  );

  // Input link
  link_rx u_link_rx (
    .clk           (link_clk),
    .clk_n         (link_clk_n),
    .rst_n         (link_rst_n),
`ifdef DESKEW_REVISION_0
    .ready_rst_n   (link_rst_n),
`else
    .ready_rst_n   (in_wr_rst_n),
`endif
    .li_data       (li_data),
    .li_valid      (li_valid),
    .li_line       (li_line),
    .li_page       (li_page),
    .hold_ready    (bist_hold),
    .wr_valid      (in_wr_valid),
    .wr_data       (in_wr_data),
    .wr_free       (in_wr_free),
    .wr_alive      (in_wr_alive),
    .li_ready      (li_ready),
    .overrun_toggle(overrun_toggle)
  );

  // Input FIFO, link to core
  async_fifo #(
    .WIDTH(26)
  ) u_in_fifo (
    .wr_clk    (link_clk),
    .wr_valid  (in_wr_valid),
    .wr_ready  (in_wr_ready),
    .wr_data   (in_wr_data),
    .wr_free   (in_wr_free),
    .wr_empty  (in_wr_empty),
    .wr_alive  (in_wr_alive),
`ifndef DESKEW_REVISION_0
    .wr_rst_n  (in_wr_rst_n),
`endif
    .rd_clk    (core_clk),
    .rd_valid  (in_rd_valid),
    .rd_ready  (in_rd_ready),
    .rd_data   (in_rd_data),
    .rd_empty  (in_rd_empty),
    .rd_alive  (in_rd_alive),
    .rst_req_n (rst_n & ~fifo_reset_req),
    .test_rst_n(rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Output FIFO, core to link
  assign out_push = h2_valid & out_wr_ready;

  async_fifo #(
    .WIDTH(26)
  ) u_out_fifo (
    .wr_clk    (core_clk),
    .wr_valid  (h2_valid),
    .wr_ready  (out_wr_ready),
    .wr_data   ({h2_page, h2_line, h2_data}),
    .wr_free   (out_wr_free),
    .wr_empty  (out_wr_empty),
    .wr_alive  (out_wr_alive),
    .wr_rst_n  (),
    .rd_clk    (link_clk),
    .rd_valid  (out_rd_valid),
    .rd_ready  (out_rd_ready),
    .rd_data   (out_rd_data),
    .rd_empty  (out_rd_empty),
    .rd_alive  (out_rd_alive),
    .rst_req_n (rst_n & ~fifo_reset_req),
    .test_rst_n(rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  assign link_ready = in_rd_alive & out_wr_alive;

  // Output link
  link_tx u_link_tx (
    .clk     (link_clk),
    .clk_n   (link_clk_n),
    .rst_n   (link_rst_n),
    .rd_valid(out_rd_valid),
    .rd_ready(out_rd_ready),
    .rd_data (out_rd_data),
    .lo_ready(lo_ready),
    .lo_clk  (tx_clk),
    .lo_data (tx_data),
    .lo_valid(tx_valid),
    .lo_line (tx_line),
    .lo_page (tx_page)
  );

  // Scan chain ends
  // The layout flow stitches the chains from scan_in to scan_out.
  assign scan_in  = li_data[7:0];
  assign scan_out = 8'h00;

  // Select scan outputs in test mode
  // Every output of the link, lo_clk included, passes one such mux so that
  // their delays stay matched.
  for (genvar i = 0; i < 8; i++) begin : gen_scan_mux
    clock_mux u_lo_data_mux (
      .clk0   (tx_data[i]),
      .clk1   (scan_out[i]),
      .select (test_mode),
      .clk_out(lo_data[i])
    );
  end

  for (genvar i = 8; i < 12; i++) begin : gen_data_mux
    clock_mux u_lo_data_mux (
      .clk0   (tx_data[i]),
      .clk1   (1'b0),
      .select (test_mode),
      .clk_out(lo_data[i])
    );
  end

  clock_mux u_lo_clk_mux (
    .clk0   (tx_clk),
    .clk1   (1'b0),
    .select (test_mode),
    .clk_out(lo_clk)
  );

  clock_mux u_lo_valid_mux (
    .clk0   (tx_valid),
    .clk1   (1'b0),
    .select (test_mode),
    .clk_out(lo_valid)
  );

  clock_mux u_lo_line_mux (
    .clk0   (tx_line),
    .clk1   (1'b0),
    .select (test_mode),
    .clk_out(lo_line)
  );

  clock_mux u_lo_page_mux (
    .clk0   (tx_page),
    .clk1   (1'b0),
    .select (test_mode),
    .clk_out(lo_page)
  );

  // SPI
  spi_slave u_spi_slave (
    .sclk      (spi_clk),
    .sclk_n    (spi_clk_n),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .req_toggle(req_toggle),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_toggle(ack_toggle),
    .rdata     (rdata)
  );

  // Metal revision and base-layer set
  revision u_revision (
    .value      (revision),
    .base_layers(base_layers)
  );

  // Registers
  regfile #(
    .TAPS(TAPS)
  ) u_regfile (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .rdata        (rdata),
    .command_valid(command_valid),
    .command      (command),
    .line_pixels  (line_pixels),
    .page_lines   (page_lines),
    .threshold    (threshold),
    .bin_offset   (bin_offset),
    .tan          (tan),
    .strip_rows   (strip_rows),
    .strip_count  (strip_count),
    .step1        (step1),
    .step2        (step2),
    .step3        (step3),
    .start1       (start1),
    .start2       (start2),
    .start3       (start3),
    .coef_index   (coef_index),
    .coef_write   (coef_write),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .pass_busy    (pass_busy),
    .pass_analysis(pass_analysis),
    .pass_rotation(pass_rotation),
    .link_ready   (link_ready),
    .link_overrun (link_overrun),
    .protocol     (protocol),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .revision     (revision),
    .base_layers  (base_layers),
    .irq_events   (irq_events),
    .peak         (peak),
    .score_prev   (score_prev),
    .score_peak   (score_peak),
    .score_next   (score_next),
    .irq          (irq)
`ifndef DESKEW_REVISION_0
    ,
    .acc_write_valid (acc_write_valid),
    .acc_write_value (acc_write_value),
    .acc_write_weight(acc_write_weight),
    .pass_state      (pass_state)
`endif
  );

  // Pass control
  pass_ctrl #(
    .TAPS(TAPS)
  ) u_pass_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .command_valid  (command_valid),
    .command        (command),
    .line_pixels    (line_pixels),
    .page_lines     (page_lines),
    .strip_rows     (strip_rows),
    .strip_count    (strip_count),
    .start1         (start1),
    .start2         (start2),
    .start3         (start3),
    .in_valid       (in_rd_valid),
    .in_ready       (in_rd_ready),
    .in_data        (in_rd_data),
    .in_empty       (in_rd_empty),
    .out_push       (out_push),
    .out_empty      (out_wr_empty),
    .ana_valid      (ana_valid),
    .ana_ready      (ana_ready),
    .rot_valid      (rot_valid),
    .rot_ready      (rot_ready),
    .pixel          (pixel),
    .pixel_line     (pixel_line),
    .pixel_page     (pixel_page),
    .start_analysis (start_analysis),
    .clear_done     (clear_done),
    .acc_done       (acc_done),
    .start_score    (start_score),
    .score_done     (score_done),
    .strip_start1   (strip_start1),
    .strip_start2   (strip_start2),
    .strip_start3   (strip_start3),
    .pipe_reset_req (pipe_reset_req),
    .link_reset_req (link_reset_req),
    .fifo_reset_req (fifo_reset_req),
    .analysis_enable(analysis_enable),
    .rotation_enable(rotation_enable),
    .analysis_logic_enable(analysis_logic_enable),
    .rotation_logic_enable(rotation_logic_enable),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_analysis_close(bist_analysis_close),
    .bist_rotation_close(bist_rotation_close),
    .overrun_toggle (overrun_toggle),
    .clamp_error    (clamp_error),
    .busy           (pass_busy),
    .analysis       (pass_analysis),
    .rotation       (pass_rotation),
    .link_overrun   (link_overrun),
    .protocol       (protocol),
    .irq_events     (irq_events)
`ifndef DESKEW_REVISION_0
    ,
    .pass_state     (pass_state)
`endif
  );

  // Analysis pass
  decimator u_decimator (
    .clk        (analysis_logic_clk),
    .rst_n      (pipe_rst_n),
    .start      (start_analysis),
    .line_pixels(line_pixels),
    .page_lines (page_lines),
    .threshold  (threshold),
    .in_valid   (ana_valid),
    .in_ready   (ana_ready),
    .in_data    (pixel),
    .row_men    (row_men),
    .row_wen    (row_wen),
    .row_ren    (row_ren),
    .row_addr   (row_addr),
    .row_din    (row_din),
    .row_bm     (row_bm),
    .row_dout   (row_dout),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_x    (block_x),
    .block_y    (block_y),
    .block_count(block_count),
    .block_last (block_last)
  );

  profile_acc u_profile_acc (
    .clk        (analysis_logic_clk),
    .rst_n      (pipe_rst_n),
    .start      (start_analysis),
    .clear_done (clear_done),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_x    (block_x),
    .block_y    (block_y),
    .block_count(block_count),
    .block_last (block_last),
    .tan        (tan),
    .bin_offset (bin_offset),
    .ram_men    (acc_men),
    .ram_wen    (acc_wen),
    .ram_ren    (acc_ren),
    .ram_addr   (acc_addr),
    .ram_din    (acc_din),
    .ram_bm     (acc_bm),
    .ram_dout   (profile_dout),
`ifndef DESKEW_REVISION_0
    .write_valid (acc_write_valid),
    .write_value (acc_write_value),
    .write_weight(acc_write_weight),
`endif
    .acc_done   (acc_done)
  );

  scorer u_scorer (
    .clk       (analysis_logic_clk),
    .rst_n     (pipe_rst_n),
    .scan_en   (scan_en),
    .start     (start_score),
    .ram_men   (score_men),
    .ram_ren   (score_ren),
    .ram_addr  (score_addr),
    .ram_dout  (profile_dout),
    .peak      (peak),
    .score_prev(score_prev),
    .score_peak(score_peak),
    .score_next(score_next),
    .score_done(score_done)
  );

  // Merge the profile memory requests. Each unit drives zeros while the
  // other one runs.
  assign profile_men  = acc_men | score_men;
  assign profile_ren  = acc_ren | score_ren;
  assign profile_addr = acc_addr | score_addr;

  // Rotation pass
  hshear #(
    .TAPS      (TAPS),
    .IN_COLUMNS(128)
  ) u_hshear1 (
    .clk        (rotation_logic_clk),
    .rst_n      (pipe_rst_n),
    .in_valid   (rot_valid),
    .in_ready   (rot_ready),
    .in_data    (pixel),
    .in_line    (pixel_line),
    .in_page    (pixel_page),
    .out_valid  (h1_valid),
    .out_ready  (h1_ready),
    .out_data   (h1_data),
    .out_line   (h1_line),
    .out_page   (h1_page),
    .step       (step1),
    .start_value(strip_start1),
    .coef_phase (h1_phase),
    .coef       (h1_coef)
  );

  vshear #(
    .TAPS(TAPS)
  ) u_vshear (
    .clk        (rotation_logic_clk),
    .rst_n      (pipe_rst_n),
    .in_valid   (h1_valid),
    .in_ready   (h1_ready),
    .in_data    (h1_data),
    .in_line    (h1_line),
    .in_page    (h1_page),
    .out_valid  (v_valid),
    .out_ready  (v_ready),
    .out_data   (v_data),
    .out_line   (v_line),
    .out_page   (v_page),
    .step       (step2),
    .start_value(strip_start2),
    .strip_rows (strip_rows),
    .ram_men    (strip_men),
    .ram_wen    (strip_wen),
    .ram_ren    (strip_ren),
    .ram_addr   (strip_addr),
    .ram_din    (strip_din),
    .ram_bm     (strip_bm),
    .ram_dout   (strip_dout),
    .coef_phase (v_phase),
    .coef       (v_coef),
    .clamp_error(clamp_error)
  );

  hshear #(
    .TAPS      (TAPS),
    .IN_COLUMNS(129 - TAPS)
  ) u_hshear2 (
    .clk        (rotation_logic_clk),
    .rst_n      (pipe_rst_n),
    .in_valid   (v_valid),
    .in_ready   (v_ready),
    .in_data    (v_data),
    .in_line    (v_line),
    .in_page    (v_page),
    .out_valid  (h2_valid),
    .out_ready  (out_wr_ready),
    .out_data   (h2_data),
    .out_line   (h2_line),
    .out_page   (h2_page),
    .step       (step3),
    .start_value(strip_start3),
    .coef_phase (h2_phase),
    .coef       (h2_coef)
  );

  // Coefficients
  coef_table #(
    .TAPS(TAPS)
  ) u_coef_table (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .write     (coef_write),
    .index     (coef_index),
    .write_data(coef_wdata),
    .read_data (coef_rdata),
    .phase1    (h1_phase),
    .coef1     (h1_coef),
    .phase2    (v_phase),
    .coef2     (v_coef),
    .phase3    (h2_phase),
    .coef3     (h2_coef)
  );

  // Memory BIST
  bist_ctrl u_bist_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .test_start       (test_mode & ~scan_en),
    .running          (bist_running),
    .done             (bist_done),
    .fail             (bist_fail),
    .hold             (bist_hold),
    .analysis_close   (bist_analysis_close),
    .rotation_close   (bist_rotation_close),
    .strip_bist_en    (strip_bist_en),
    .strip_bist_men   (strip_bist_men),
    .strip_bist_wen   (strip_bist_wen),
    .strip_bist_ren   (strip_bist_ren),
    .strip_bist_addr  (strip_bist_addr),
    .strip_bist_din   (strip_bist_din),
    .strip_bist_bm    (strip_bist_bm),
    .strip_dout       (strip_dout),
    .profile_bist_en  (profile_bist_en),
    .profile_bist_men (profile_bist_men),
    .profile_bist_wen (profile_bist_wen),
    .profile_bist_ren (profile_bist_ren),
    .profile_bist_addr(profile_bist_addr),
    .profile_bist_din (profile_bist_din),
    .profile_bist_bm  (profile_bist_bm),
    .profile_dout     (profile_dout),
    .row_bist_en      (row_bist_en),
    .row_bist_men     (row_bist_men),
    .row_bist_wen     (row_bist_wen),
    .row_bist_ren     (row_bist_ren),
    .row_bist_addr    (row_bist_addr),
    .row_bist_din     (row_bist_din),
    .row_bist_bm      (row_bist_bm),
    .row_dout         (row_dout)
  );

  // Strip memories
  // The port registers are cleared by the chip reset only. A pipeline reset
  // keeps the gated clocks running, so the requests of the units in reset
  // reach these registers.
  sram_512x64 u_strip_ram0 (
    .clk      (rotation_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (strip_men[0]),
    .wen      (strip_wen[0]),
    .ren      (strip_ren[0]),
    .addr     (strip_addr[0]),
    .din      (strip_din[0]),
    .bm       (strip_bm[0]),
    .dout     (strip_dout[0]),
    .bist_en  (strip_bist_en[0]),
    .bist_men (strip_bist_men[0]),
    .bist_wen (strip_bist_wen[0]),
    .bist_ren (strip_bist_ren[0]),
    .bist_addr(strip_bist_addr[0]),
    .bist_din (strip_bist_din[0]),
    .bist_bm  (strip_bist_bm[0])
  );

  sram_512x64 u_strip_ram1 (
    .clk      (rotation_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (strip_men[1]),
    .wen      (strip_wen[1]),
    .ren      (strip_ren[1]),
    .addr     (strip_addr[1]),
    .din      (strip_din[1]),
    .bm       (strip_bm[1]),
    .dout     (strip_dout[1]),
    .bist_en  (strip_bist_en[1]),
    .bist_men (strip_bist_men[1]),
    .bist_wen (strip_bist_wen[1]),
    .bist_ren (strip_bist_ren[1]),
    .bist_addr(strip_bist_addr[1]),
    .bist_din (strip_bist_din[1]),
    .bist_bm  (strip_bist_bm[1])
  );

  sram_512x64 u_strip_ram2 (
    .clk      (rotation_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (strip_men[2]),
    .wen      (strip_wen[2]),
    .ren      (strip_ren[2]),
    .addr     (strip_addr[2]),
    .din      (strip_din[2]),
    .bm       (strip_bm[2]),
    .dout     (strip_dout[2]),
    .bist_en  (strip_bist_en[2]),
    .bist_men (strip_bist_men[2]),
    .bist_wen (strip_bist_wen[2]),
    .bist_ren (strip_bist_ren[2]),
    .bist_addr(strip_bist_addr[2]),
    .bist_din (strip_bist_din[2]),
    .bist_bm  (strip_bist_bm[2])
  );

  sram_512x64 u_strip_ram3 (
    .clk      (rotation_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (strip_men[3]),
    .wen      (strip_wen[3]),
    .ren      (strip_ren[3]),
    .addr     (strip_addr[3]),
    .din      (strip_din[3]),
    .bm       (strip_bm[3]),
    .dout     (strip_dout[3]),
    .bist_en  (strip_bist_en[3]),
    .bist_men (strip_bist_men[3]),
    .bist_wen (strip_bist_wen[3]),
    .bist_ren (strip_bist_ren[3]),
    .bist_addr(strip_bist_addr[3]),
    .bist_din (strip_bist_din[3]),
    .bist_bm  (strip_bist_bm[3])
  );

  // Profile memories
  sram_512x64 u_profile_ram0 (
    .clk      (analysis_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (profile_men[0]),
    .wen      (acc_wen[0]),
    .ren      (profile_ren[0]),
    .addr     (profile_addr[0]),
    .din      (acc_din[0]),
    .bm       (acc_bm[0]),
    .dout     (profile_dout[0]),
    .bist_en  (profile_bist_en[0]),
    .bist_men (profile_bist_men[0]),
    .bist_wen (profile_bist_wen[0]),
    .bist_ren (profile_bist_ren[0]),
    .bist_addr(profile_bist_addr[0]),
    .bist_din (profile_bist_din[0]),
    .bist_bm  (profile_bist_bm[0])
  );

  sram_512x64 u_profile_ram1 (
    .clk      (analysis_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (profile_men[1]),
    .wen      (acc_wen[1]),
    .ren      (profile_ren[1]),
    .addr     (profile_addr[1]),
    .din      (acc_din[1]),
    .bm       (acc_bm[1]),
    .dout     (profile_dout[1]),
    .bist_en  (profile_bist_en[1]),
    .bist_men (profile_bist_men[1]),
    .bist_wen (profile_bist_wen[1]),
    .bist_ren (profile_bist_ren[1]),
    .bist_addr(profile_bist_addr[1]),
    .bist_din (profile_bist_din[1]),
    .bist_bm  (profile_bist_bm[1])
  );

  sram_512x64 u_profile_ram2 (
    .clk      (analysis_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (profile_men[2]),
    .wen      (acc_wen[2]),
    .ren      (profile_ren[2]),
    .addr     (profile_addr[2]),
    .din      (acc_din[2]),
    .bm       (acc_bm[2]),
    .dout     (profile_dout[2]),
    .bist_en  (profile_bist_en[2]),
    .bist_men (profile_bist_men[2]),
    .bist_wen (profile_bist_wen[2]),
    .bist_ren (profile_bist_ren[2]),
    .bist_addr(profile_bist_addr[2]),
    .bist_din (profile_bist_din[2]),
    .bist_bm  (profile_bist_bm[2])
  );

  sram_512x64 u_profile_ram3 (
    .clk      (analysis_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (profile_men[3]),
    .wen      (acc_wen[3]),
    .ren      (profile_ren[3]),
    .addr     (profile_addr[3]),
    .din      (acc_din[3]),
    .bm       (acc_bm[3]),
    .dout     (profile_dout[3]),
    .bist_en  (profile_bist_en[3]),
    .bist_men (profile_bist_men[3]),
    .bist_wen (profile_bist_wen[3]),
    .bist_ren (profile_bist_ren[3]),
    .bist_addr(profile_bist_addr[3]),
    .bist_din (profile_bist_din[3]),
    .bist_bm  (profile_bist_bm[3])
  );

  // Row memory
  sram_512x16 u_row_ram (
    .clk      (analysis_clk),
    .rst_n    (core_rst_n),
    .hold     (bist_hold),
    .men      (row_men),
    .wen      (row_wen),
    .ren      (row_ren),
    .addr     (row_addr),
    .din      (row_din),
    .bm       (row_bm),
    .dout     (row_dout),
    .bist_en  (row_bist_en),
    .bist_men (row_bist_men),
    .bist_wen (row_bist_wen),
    .bist_ren (row_bist_ren),
    .bist_addr(row_bist_addr),
    .bist_din (row_bist_din),
    .bist_bm  (row_bist_bm)
  );

endmodule
