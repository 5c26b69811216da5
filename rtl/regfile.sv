// Register file
module regfile #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SPI request and answer
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [6:0]   req_addr,
  input  logic [15:0]  req_wdata,
  output logic         ack_toggle,
  output logic [15:0]  rdata,

  // Commands
  output logic         command_valid,
  output logic [4:0]   command,

  // Analysis configuration
  output logic [13:0]  line_pixels,
  output logic [13:0]  page_lines,
  output logic [7:0]   threshold,
  output logic [8:0]   bin_offset,
  output logic [255:0] tan,

  // Rotation configuration
  output logic [13:0]  strip_rows,
  output logic [7:0]   strip_count,
  output logic [31:0]  step1,
  output logic [31:0]  step2,
  output logic [31:0]  step3,
  output logic [31:0]  start1,
  output logic [31:0]  start2,
  output logic [31:0]  start3,

  // Coefficient table access
  output logic [7:0]   coef_index,
  output logic         coef_write,
  output logic [8:0]   coef_wdata,
  input  logic [8:0]   coef_rdata,

  // Status
  input  logic         pass_busy,
  input  logic         pass_analysis,
  input  logic         pass_rotation,
  input  logic         link_ready,
  input  logic         link_overrun,
  input  logic         protocol,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [8:0]   bist_fail,
  input  logic [7:0]   revision,
  input  logic [7:0]   base_layers,
  input  logic [7:0]   irq_events,

  // Analysis results
  input  logic [3:0]   peak,
  input  logic [50:0]  score_prev,
  input  logic [50:0]  score_peak,
  input  logic [50:0]  score_next,

  output logic         irq
`ifndef DESKEW_REVISION_0
  ,
  // Write stage of the profile accumulator and state of the pass control, for SATURATION
  input  logic         acc_write_valid,
  input  logic [15:0]  acc_write_value,
  input  logic [8:0]   acc_write_weight,
  input  logic [3:0]   pass_state
`endif
);

  // round(tan(-4 + 8a/15 degrees) * 65536) for a = 15 down to 0
  localparam logic [255:0] TAN_RESET = {
    16'h11e7, 16'h0f82, 16'h0d1e, 16'h0abb, 16'h0858, 16'h05f5, 16'h0393, 16'h0131,
    16'hfecf, 16'hfc6d, 16'hfa0b, 16'hf7a8, 16'hf545, 16'hf2e2, 16'hf07e, 16'hee19
  };

  localparam logic [15:0] CHIP_ID = 16'hd5c0 + 16'(TAPS);

  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);

  logic        req_seen;
  logic        req_taken;
  logic        op_valid;
  logic        op_write;
  logic [6:0]  op_addr;
  logic [15:0] op_wdata;
  logic        write_strobe;
  logic        in_reset;
  logic        request_new;
  logic        tan_write;
  logic        request_clk;
  logic        answer_clk;
  logic        analysis_settings_clk;
  logic        strip_settings_clk;
  logic        step_clk;
  logic        start_clk;
  logic        control_clk;
  logic        analysis_settings_write;
  logic        strip_settings_write;
  logic        step_write;
  logic        start_write;
  logic        control_write;
  logic        tan_clk;
  logic        result_clk;
  logic [15:0] step1_low;
  logic [15:0] step2_low;
  logic [15:0] step3_low;
  logic [15:0] start1_low;
  logic [15:0] start2_low;
  logic [15:0] start3_low;
  logic [7:0]  coef_index_next;
  logic [7:0]  status;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_clear;
  logic [3:0]  peak_q;
  logic [50:0] score_prev_q;
  logic [50:0] score_peak_q;
  logic [50:0] score_next_q;
  logic [15:0] read_value;

  // Synchronize the request toggle
  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (req_seen)
  );

  // Gate the request, answer and written registers
  // Every gate is open in reset, so that a reset held from power-up also acts on a clock edge.
  assign in_reset     = ~rst_n;
  assign request_new  = req_seen != req_taken;
  assign write_strobe = op_valid & op_write;
  assign tan_write    = write_strobe && op_addr[6:4] == 3'b100;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_new | in_reset),
    .test_enable(scan_en),
    .clk_out    (request_clk)
  );

  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (op_valid | in_reset),
    .test_enable(scan_en),
    .clk_out    (answer_clk)
  );

  // Gate each group of written registers on a write to its own addresses
  // One gate for all of them clocked 371 registers on every write, COMMAND
  // and IRQ_STATUS included, which stepped the supply current.
  assign analysis_settings_write = write_strobe && op_addr[6:2] == 5'b00010;
  assign strip_settings_write    = write_strobe && (op_addr == 7'h10 || op_addr == 7'h11);
  assign step_write              = write_strobe && op_addr >= 7'h12 && op_addr <= 7'h17;
  assign start_write             = write_strobe && op_addr >= 7'h18 && op_addr <= 7'h1d;
  assign control_write           = write_strobe && (op_addr == 7'h04 || op_addr == 7'h20 || op_addr == 7'h21);

  clock_gate u_analysis_settings_gate (
    .clk        (clk),
    .enable     (analysis_settings_write | in_reset),
    .test_enable(scan_en),
    .clk_out    (analysis_settings_clk)
  );

  clock_gate u_strip_settings_gate (
    .clk        (clk),
    .enable     (strip_settings_write | in_reset),
    .test_enable(scan_en),
    .clk_out    (strip_settings_clk)
  );

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step_write | in_reset),
    .test_enable(scan_en),
    .clk_out    (step_clk)
  );

  clock_gate u_start_gate (
    .clk        (clk),
    .enable     (start_write | in_reset),
    .test_enable(scan_en),
    .clk_out    (start_clk)
  );

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_write | in_reset),
    .test_enable(scan_en),
    .clk_out    (control_clk)
  );

  clock_gate u_tan_gate (
    .clk        (clk),
    .enable     (tan_write | in_reset),
    .test_enable(scan_en),
    .clk_out    (tan_clk)
  );

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (irq_events[0] | in_reset),
    .test_enable(scan_en),
    .clk_out    (result_clk)
  );

  // Take the request. The SPI side holds it stable until acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= request_new;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_taken <= 1'b0;
      op_write  <= 1'b0;
      op_addr   <= '0;
      op_wdata  <= '0;
    end else if (request_new) begin
      req_taken <= req_seen;
      op_write  <= req_write;
      op_addr   <= req_addr;
      op_wdata  <= req_wdata;
    end
  end

  // Pulse the commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command       <= '0;
    end else begin
      command_valid <= write_strobe && op_addr == 7'h01;
      command       <= op_wdata[4:0];
    end
  end

  // Write the analysis settings
  always_ff @(posedge analysis_settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pixels <= 14'd4960;
      page_lines  <= 14'd7016;
      threshold   <= 8'd128;
      bin_offset  <= 9'd36;
    end else if (write_strobe) begin
      case (op_addr)
        7'h08: line_pixels <= op_wdata[13:0];
        7'h09: page_lines  <= op_wdata[13:0];
        7'h0a: threshold   <= op_wdata[7:0];
        7'h0b: bin_offset  <= op_wdata[8:0];
        default: ;
      endcase
    end
  end

  // Write the tangents
  always_ff @(posedge tan_clk or negedge rst_n) begin
    if (!rst_n) begin
      tan <= TAN_RESET;
    end else if (tan_write) begin
      for (int angle = 0; angle < 16; angle++) begin
        if (op_addr[3:0] == 4'(angle)) begin
          tan[16*angle +: 16] <= op_wdata;
        end
      end
    end
  end

  // Write the strip geometry
  always_ff @(posedge strip_settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_rows  <= 14'd64;
      strip_count <= 8'd1;
    end else if (write_strobe) begin
      case (op_addr)
        7'h10: strip_rows  <= op_wdata[13:0];
        7'h11: strip_count <= op_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Store low halves, update the pair on the high half
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step1_low <= '0;
      step2_low <= '0;
      step3_low <= '0;
      step1     <= '0;
      step2     <= '0;
      step3     <= '0;
    end else if (write_strobe) begin
      case (op_addr)
        7'h12: step1_low <= op_wdata;
        7'h13: step1     <= {op_wdata, step1_low};
        7'h14: step2_low <= op_wdata;
        7'h15: step2     <= {op_wdata, step2_low};
        7'h16: step3_low <= op_wdata;
        7'h17: step3     <= {op_wdata, step3_low};
        default: ;
      endcase
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start1_low <= '0;
      start2_low <= '0;
      start3_low <= '0;
      start1     <= '0;
      start2     <= '0;
      start3     <= '0;
    end else if (write_strobe) begin
      case (op_addr)
        7'h18: start1_low <= op_wdata;
        7'h19: start1     <= {op_wdata, start1_low};
        7'h1a: start2_low <= op_wdata;
        7'h1b: start2     <= {op_wdata, start2_low};
        7'h1c: start3_low <= op_wdata;
        7'h1d: start3     <= {op_wdata, start3_low};
        default: ;
      endcase
    end
  end

  // Step the coefficient index by one tap
  always_comb begin
    if (coef_index[2:0] >= LAST_TAP) begin
      coef_index_next = {coef_index[7:3] + 5'd1, 3'd0};
    end else begin
      coef_index_next = coef_index + 8'd1;
    end
  end

  // Write a coefficient at the index, then step the index
  assign coef_write = write_strobe && op_addr == 7'h21;
  assign coef_wdata = op_wdata[8:0];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_index <= '0;
    end else if (write_strobe && op_addr == 7'h20) begin
      coef_index <= op_wdata[7:0];
    end else if (coef_write) begin
      coef_index <= coef_index_next;
    end
  end

  // Set and clear interrupts
  // A new event wins over a clear in the same cycle.
  assign irq_clear = write_strobe && op_addr == 7'h03 ? op_wdata[7:0] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_strobe && op_addr == 7'h04) begin
      irq_enable <= op_wdata[7:0];
    end
  end

  // Capture the analysis results when the pass ends
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q       <= '0;
      score_prev_q <= '0;
      score_peak_q <= '0;
      score_next_q <= '0;
    end else if (irq_events[0]) begin
      peak_q       <= peak;
      score_prev_q <= score_prev;
      score_peak_q <= score_peak;
      score_next_q <= score_next;
    end
  end

  // Assemble the status word
  assign status = {
    protocol,
    link_overrun,
    link_ready,
    bist_done & ~|bist_fail,
    bist_running,
    pass_rotation,
    pass_analysis,
    pass_busy
  };

  // Select the read data
  always_comb begin
    read_value = '0;
    case (op_addr)
      7'h00: read_value = CHIP_ID;
      7'h02: read_value = {8'h00, status};
      7'h03: read_value = {8'h00, irq_status};
      7'h04: read_value = {8'h00, irq_enable};
      7'h05: read_value = {7'h00, bist_fail};
      7'h06: read_value = {base_layers, revision};
      7'h08: read_value = {2'b00, line_pixels};
      7'h09: read_value = {2'b00, page_lines};
      7'h0a: read_value = {8'h00, threshold};
      7'h0b: read_value = {7'h00, bin_offset};
      7'h10: read_value = {2'b00, strip_rows};
      7'h11: read_value = {8'h00, strip_count};
      7'h12: read_value = step1[15:0];
      7'h13: read_value = step1[31:16];
      7'h14: read_value = step2[15:0];
      7'h15: read_value = step2[31:16];
      7'h16: read_value = step3[15:0];
      7'h17: read_value = step3[31:16];
      7'h18: read_value = start1[15:0];
      7'h19: read_value = start1[31:16];
      7'h1a: read_value = start2[15:0];
      7'h1b: read_value = start2[31:16];
      7'h1c: read_value = start3[15:0];
      7'h1d: read_value = start3[31:16];
      7'h20: read_value = {8'h00, coef_index};
      7'h21: read_value = {7'h00, coef_rdata};
      7'h30: read_value = {12'h000, peak_q};
      7'h31: read_value = score_prev_q[15:0];
      7'h32: read_value = score_prev_q[31:16];
      7'h33: read_value = score_prev_q[47:32];
      7'h34: read_value = {13'h0000, score_prev_q[50:48]};
      7'h35: read_value = score_peak_q[15:0];
      7'h36: read_value = score_peak_q[31:16];
      7'h37: read_value = score_peak_q[47:32];
      7'h38: read_value = {13'h0000, score_peak_q[50:48]};
      7'h39: read_value = score_next_q[15:0];
      7'h3a: read_value = score_next_q[31:16];
      7'h3b: read_value = score_next_q[47:32];
      7'h3c: read_value = {13'h0000, score_next_q[50:48]};
      default: begin
        if (op_addr[6:4] == 3'b100) begin
          for (int angle = 0; angle < 16; angle++) begin
            if (op_addr[3:0] == 4'(angle)) begin
              read_value = tan[16*angle +: 16];
            end
          end
        end
      end
    endcase
  end

`ifndef DESKEW_REVISION_0
  // SATURATION at address 0x07, metal revision 1
  // Its read bit joins bit 0 of the read data, which is 0 at an undefined address.
  logic saturation_read;

  saturation_flag u_saturation_flag (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_valid(acc_write_valid),
    .bin_value  (acc_write_value),
    .add_weight (acc_write_weight),
    .pass_state (pass_state),
    .op_addr    (op_addr),
    .op_write   (op_write),
    .read_bit   (saturation_read)
  );
`endif

  // Answer the request
  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata      <= '0;
      ack_toggle <= 1'b0;
    end else if (op_valid) begin
      if (!op_write) begin
`ifdef DESKEW_REVISION_0
        rdata <= read_value;
`else
        rdata <= read_value | {15'h0000, saturation_read};
`endif
      end
      ack_toggle <= req_taken;
    end
  end

  // Check that each settings gate passes an edge only for a write to its own addresses
  // The reset term is sampled with the write, because the edge that releases the
  // reset still passes every gate.
  property write_only(logic group_write);
    disable iff (scan_en !== 1'b0) in_reset || group_write;
  endproperty

  assert property (@(posedge analysis_settings_clk) write_only(analysis_settings_write));
  assert property (@(posedge strip_settings_clk) write_only(strip_settings_write));
  assert property (@(posedge step_clk) write_only(step_write));
  assert property (@(posedge start_clk) write_only(start_write));
  assert property (@(posedge control_clk) write_only(control_write));

endmodule
