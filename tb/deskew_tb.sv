// Deskew chip testbench
`timescale 1ns/1ps
module deskew_tb;

  // Register addresses
  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] COMMAND     = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] IRQ_STATUS  = 7'h03;
  localparam logic [6:0] IRQ_ENABLE  = 7'h04;
  localparam logic [6:0] BIST_FAIL   = 7'h05;
  localparam logic [6:0] REVISION    = 7'h06;
  localparam logic [6:0] SATURATION  = 7'h07;
  localparam logic [6:0] LINE_PIXELS = 7'h08;
  localparam logic [6:0] PAGE_LINES  = 7'h09;
  localparam logic [6:0] THRESHOLD   = 7'h0A;
  localparam logic [6:0] BIN_OFFSET  = 7'h0B;
  localparam logic [6:0] STRIP_ROWS  = 7'h10;
  localparam logic [6:0] STRIP_COUNT = 7'h11;
  localparam logic [6:0] STEP1_LO    = 7'h12;
  localparam logic [6:0] START2_HI   = 7'h1B;
  localparam logic [6:0] COEF_INDEX  = 7'h20;
  localparam logic [6:0] COEF_DATA   = 7'h21;
  localparam logic [6:0] PEAK        = 7'h30;
  localparam logic [6:0] TAN0        = 7'h40;

  // An address that no revision defines
  localparam logic [6:0] UNDEFINED   = 7'h0C;

  // Command bits
  localparam logic [15:0] CMD_ANALYSIS   = 16'h0001;
  localparam logic [15:0] CMD_ROTATION   = 16'h0002;
  localparam logic [15:0] CMD_BIST       = 16'h0004;
  localparam logic [15:0] CMD_CORE_RESET = 16'h0008;
  localparam logic [15:0] CMD_LINK_RESET = 16'h0010;

  // STATUS bits
  localparam int BUSY         = 0;
  localparam int BIST_RUNNING = 3;
  localparam int BIST_PASS    = 4;
  localparam int LINK_READY   = 5;
  localparam int LINK_OVERRUN = 6;
  localparam int PROTOCOL     = 7;

  // IRQ_STATUS bits
  localparam int ANALYSIS_DONE  = 0;
  localparam int ROTATION_DONE  = 1;
  localparam int BIST_DONE      = 2;
  localparam int STRIP_TAKEN    = 3;
  localparam int ABORTED        = 4;
  localparam int REFUSED        = 5;
  localparam int PROTOCOL_ERROR = 6;
  localparam int OVERRUN_EVENT  = 7;

  // BIST length, to the rise of bist_done
  localparam int BIST_PIN_EDGES       = 10260;
  localparam int BIST_COMMAND_PERIODS = 10257;

  localparam logic [23:0] END_ENTRY   = 24'hFFFFFF;
  localparam logic [23:0] EMPTY_ENTRY = 24'hEEEEEE;
  localparam int ENTRIES = 4096;

  // Reset values of the tangents, round(tan(-4 + 8a/15 degrees) x 65536)
  localparam logic [15:0] TAN_RESET [16] = '{
    16'hEE19, 16'hF07E, 16'hF2E2, 16'hF545, 16'hF7A8, 16'hFA0B, 16'hFC6D, 16'hFECF,
    16'h0131, 16'h0393, 16'h05F5, 16'h0858, 16'h0ABB, 16'h0D1E, 16'h0F82, 16'h11E7
  };

  // Pins
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         li_clk;
  wire  [11:0] li_data;
  wire         li_valid;
  wire         li_line;
  wire         li_page;
  wire         li_ready;
  wire         lo_clk;
  wire  [11:0] lo_data;
  wire         lo_valid;
  wire         lo_line;
  wire         lo_page;
  wire         lo_ready;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;

  // Run state
  real   core_period = 8.333;
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  bit    checks_on = 1'b0;
  int    taps = 4;
`ifdef DESKEW_REVISION_0
  int    revision = 0;
`else
  int    revision = 2;
`endif
  int    base_layers = 7;

  // Case files
  logic [23:0] regs_entries [ENTRIES];
  logic [23:0] result_entries [ENTRIES];
  logic [23:0] start_entries [ENTRIES];
  int    regs_count = 0;
  int    result_count = 0;
  int    start_count = 0;
  int    strip_total = 0;
  logic [15:0] shadow [128];
  logic [8:0]  coef_shadow [256];
  bit    rotation = 1'b0;
  logic [15:0] pass_command = 16'h0000;

  // Interrupt handling
  bit    handler_on = 1'b0;
  bit    handler_busy = 1'b0;
  logic [7:0] irq_seen = 8'h00;
  int    strips_taken = 0;
  bit    feeder_stop = 1'b0;
  bit    feeder_busy = 1'b0;

  // Pass options
  bit    wait_for_clear = 1'b0;
  bit    compare_results = 1'b1;
  logic [7:0] irq_allowed = 8'h00;
  real   last_rate = 0.0;
  real   reset_end = 0.0;
  real   ready_rose = 0.0;
  int    lo_clk_rises = 0;
  bit    trace_ready = 1'b0;
  bit    bist_passed = 1'b0;
  bit    configured = 1'b0;
  real   command_time = -1.0;

  // SATURATION.ANY as the bench expects it from metal revision 1 on, and the loaded case's value
  bit    saturation_flag = 1'b0;
  bit    case_saturation = 1'b0;
  bit    probe_saturation = 1'b0;
  bit    probe_flag = 1'b0;

  // Design under test
  deskew_chip dut (
    .li_clk    (li_clk),
    .li_data   (li_data),
    .li_valid  (li_valid),
    .li_line   (li_line),
    .li_page   (li_page),
    .li_ready  (li_ready),
    .lo_clk    (lo_clk),
    .lo_data   (lo_data),
    .lo_valid  (lo_valid),
    .lo_line   (lo_line),
    .lo_page   (lo_page),
    .lo_ready  (lo_ready),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_done (bist_done)
  );

`ifdef BIST_SECOND_SESSION
  // Another BIST schedule, for the droop estimate's comparison of schedules
  defparam dut.u_core.u_bist_ctrl.SECOND_SESSION = `BIST_SECOND_SESSION;
`endif

  // SoC models
  soc_link u_link (
    .li_clk   (li_clk),
    .li_data  (li_data),
    .li_valid (li_valid),
    .li_line  (li_line),
    .li_page  (li_page),
    .li_ready (li_ready),
    .lo_clk   (lo_clk),
    .lo_data  (lo_data),
    .lo_valid (lo_valid),
    .lo_line  (lo_line),
    .lo_page  (lo_page),
    .lo_ready (lo_ready)
  );

  spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // Core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Pins held by every reset
  property reset_quiets_ports;
    @(posedge core_clk) disable iff (!checks_on)
      !rst_n |-> !li_ready && !lo_valid && !lo_clk && !irq && !bist_done;
  endproperty

  assert property (reset_quiets_ports)
    else report("a port is active while rst_n is low");

  // Time of the last li_ready rise, and lo_clk edges
  always @(posedge li_ready)
    ready_rose = $realtime;

  always @(posedge lo_clk)
    lo_clk_rises++;

  // Markers only with a pixel
  property page_needs_line;
    @(posedge li_clk) disable iff (!checks_on)
      lo_valid && lo_page |-> lo_line;
  endproperty

  assert property (page_needs_line)
    else report("lo_page without lo_line");

  // Report a failure
  function automatic void report(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Compare a register read with its expected value
  task automatic expect_register(input string what, input logic [6:0] address,
                                 input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] value;
    u_spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      report($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h under mask 0x%04h",
                       what, address, value, expected, mask));
  endtask

  // Read SATURATION, which reads 0 at metal revision 0 where address 0x07 is undefined
  task automatic expect_saturation(input string what, input bit flag);
    expect_register(what, SATURATION, (revision >= 1) ? {15'h0000, flag} : 16'h0000, 16'hFFFF);
  endtask

  // A chip reset clears the flag
  always @(negedge rst_n)
    saturation_flag = 1'b0;

  // Write a register with the 24th edge of spi_sclk at a given time. The SPI
  // model opens a frame half a period before its first of 24 edges.
  localparam real SPI_WRITE_EDGE_NS = 1175.0;

  task automatic write_at(input logic [6:0] address, input logic [15:0] data, input real edge_time);
    logic [31:0] received;
    real opening;
    opening = edge_time - SPI_WRITE_EDGE_NS;
    if (opening - 2000.0 > $realtime)
      #(opening - 2000.0 - $realtime);
    u_spi.lock();
    if (opening < $realtime)
      report($sformatf("the write to 0x%02h timed for %0.3f ns opened %0.3f ns late", address, edge_time,
                       $realtime - opening));
    else
      #(opening - $realtime);
    u_spi.frame({1'b0, address, data, 8'h00}, 24, 24, 1'b0, received);
    u_spi.unlock();
    if (u_spi.last_write_edge > edge_time + 0.01 || u_spi.last_write_edge < edge_time - 0.01)
      report($sformatf("the write to 0x%02h had its 24th edge at %0.3f ns, not at %0.3f ns", address,
                       u_spi.last_write_edge, edge_time));
  endtask

  // End the run with its verdict
  task automatic finish_run();
    int total;
    total = errors + u_link.errors + u_spi.errors;
    $display("NOTE: %0.1f us simulated, %0d SPI frames, %0d output pixels", $realtime / 1000.0, u_spi.frames,
             u_link.received_total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    real limit_us;
    limit_us = 15000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    report($sformatf("watchdog: no verdict after %0.0f us of simulated time", limit_us));
    finish_run();
  end

  // Stop early once many errors have been seen
  always @(posedge li_clk) begin
    if (errors + u_link.errors + u_spi.errors > 40) begin
      $display("NOTE at %0.1f ns: stopping after too many errors", $realtime);
      finish_run();
    end
  end

  // Load one register list, ended by FFFFFF
  task automatic load_entries(input string path, output int count, input int which);
    logic [23:0] entries [ENTRIES];
    for (int i = 0; i < ENTRIES; i++)
      entries[i] = EMPTY_ENTRY;
    $readmemh(path, entries);
    count = -1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entries[i] == END_ENTRY) begin
        count = i;
        break;
      end
      if (entries[i][23]) begin
        report($sformatf("%s line %0d holds %h, not an address and data", path, i + 1, entries[i]));
        break;
      end
    end
    if (count < 0) begin
      report($sformatf("%s is missing or has no terminator", path));
      count = 0;
    end
    for (int i = 0; i < count; i++) begin
      case (which)
        0: regs_entries[i] = entries[i];
        1: result_entries[i] = entries[i];
        default: start_entries[i] = entries[i];
      endcase
    end
  endtask

  // Load every file of one case
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    load_entries({folder, "regs.hex"}, regs_count, 0);
    load_entries({folder, "result.hex"}, result_count, 1);
    load_entries({folder, "starts.hex"}, start_count, 2);
    u_link.load_pass({folder, "in.hex"}, {folder, "out.hex"});
    if (start_count % 6 != 0)
      report($sformatf("%sstarts.hex holds %0d entries, not six per strip", folder, start_count));
    strip_total = start_count / 6;
    rotation = (strip_total > 0);
    pass_command = rotation ? CMD_ROTATION : CMD_ANALYSIS;
    for (int i = 0; i < regs_count; i++)
      if (regs_entries[i][22:16] == COMMAND)
        pass_command = regs_entries[i][15:0];
    case_saturation = 1'b0;
    for (int i = 0; i < result_count; i++)
      if (result_entries[i][22:16] == SATURATION)
        case_saturation = result_entries[i][0];
    for (int i = 0; i < result_count; i++)
      if (result_entries[i][22:16] == ID && result_entries[i][3:0] != 4'(taps))
        report($sformatf("%s was generated for TAPS = %0d, and the chip has TAPS = %0d",
                         folder, result_entries[i][3:0], taps));
    $display("NOTE at %0.1f ns: case %s, %0d pixels in, %0d out, %0d strips, %0d settings",
             $realtime, name, u_link.send_count, u_link.expect_count, strip_total, regs_count);
  endtask

  // Read and clear the interrupt causes while irq is high
  initial begin
    forever begin
      wait (handler_on && irq === 1'b1);
      handler_busy = 1'b1;
      service_irq();
      handler_busy = 1'b0;
    end
  end

  task automatic service_irq();
    logic [15:0] causes;
    u_spi.read(IRQ_STATUS, causes);
    if (causes[7:0] == 8'h00) begin
      report("irq is high while IRQ_STATUS and IRQ_ENABLE share no bit");
      wait (irq !== 1'b1 || !handler_on);
      return;
    end
    u_spi.write(IRQ_STATUS, causes);
    write_settle();
    irq_seen = irq_seen | causes[7:0];
    if (causes[STRIP_TAKEN])
      strips_taken++;
    $display("NOTE at %0.1f ns: interrupt causes 0x%02h", $realtime, causes[7:0]);
  endtask

  // Wait until the core has taken the last write and irq has followed it
  task automatic write_settle();
    #(7.0 * core_period);
  endtask

  // Turn interrupt service on and off
  task automatic handler_start();
    irq_seen = 8'h00;
    strips_taken = 0;
    u_spi.write(IRQ_ENABLE, 16'h00FF);
    handler_on = 1'b1;
  endtask

  task automatic handler_stop();
    handler_on = 1'b0;
    while (handler_busy)
      #10;
  endtask

  // Apply the chip reset for a given time
  task automatic chip_reset(input real length_ns);
    handler_stop();
    stop_feeder();
    rst_n = 1'b0;
    bist_passed = 1'b0;
    reset_shadow();
    u_link.stop_stream();
    #(length_ns);
    rst_n = 1'b1;
    reset_end = $realtime;
  endtask

  // Check when li_ready rose after a reset
  task automatic check_ready_return(input string what, input real latest);
    if (li_ready !== 1'b1)
      report($sformatf("li_ready is low long after %s", what));
    else if (ready_rose < reset_end || ready_rose > latest)
      report($sformatf("li_ready rose at %0.1f ns after %s, %0.1f ns past the %0.1f ns bound",
                       ready_rose, what, ready_rose - latest, latest));
  endtask

  // Reset value of a configuration register
  function automatic logic [15:0] default_value(input int address);
    case (address)
      LINE_PIXELS: return 16'd4960;
      PAGE_LINES:  return 16'd7016;
      THRESHOLD:   return 16'd128;
      BIN_OFFSET:  return 16'd36;
      STRIP_ROWS:  return 16'd64;
      STRIP_COUNT: return 16'd1;
      default:     return (address >= TAN0 && address < TAN0 + 16) ? TAN_RESET[address - TAN0] : 16'h0000;
    endcase
  endfunction

  function automatic logic [8:0] default_coef(input int phase, input int tap);
    return (tap == (taps - 1) / 2 + (phase >= 16 ? 1 : 0)) ? 9'd128 : 9'd0;
  endfunction

  // Forget the configuration after a chip reset
  task automatic reset_shadow();
    for (int a = 0; a < 128; a++)
      shadow[a] = default_value(a);
    for (int i = 0; i < 256; i++)
      coef_shadow[i] = default_coef(i / 8, i % 8);
  endtask

  // Write a register and keep track of the configuration
  task automatic set_register(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
    shadow[address] = data;
    if (address == COEF_DATA) begin
      coef_shadow[shadow[COEF_INDEX][7:0]] = data[8:0];
      if (shadow[COEF_INDEX][2:0] == 3'(taps - 1))
        shadow[COEF_INDEX] = {8'h00, shadow[COEF_INDEX][7:3] + 5'd1, 3'd0};
      else
        shadow[COEF_INDEX] = shadow[COEF_INDEX] + 16'd1;
    end
  endtask

  // Bring back the reset values that the loaded case relies on
  task automatic restore_defaults();
    bit written [128];
    bit coef_changed;
    for (int a = 0; a < 128; a++)
      written[a] = 1'b0;
    for (int i = 0; i < regs_count; i++)
      written[regs_entries[i][22:16]] = 1'b1;
    for (int a = LINE_PIXELS; a < TAN0 + 16; a++) begin
      if (a >= COEF_INDEX && a < TAN0 || written[a])
        continue;
      if (a >= STEP1_LO && a <= 7'h1D) begin
        if (a[0] == 1'b0 && (shadow[a] != 16'h0000 || shadow[a + 1] != 16'h0000) && !written[a + 1]) begin
          set_register(7'(a), 16'h0000);
          set_register(7'(a + 1), 16'h0000);
        end
      end else if (shadow[a] != default_value(a)) begin
        set_register(7'(a), default_value(a));
      end
    end
    coef_changed = 1'b0;
    for (int i = 0; i < 256; i++)
      if (i % 8 < taps && coef_shadow[i] != default_coef(i / 8, i % 8))
        coef_changed = 1'b1;
    if (coef_changed && !written[COEF_DATA]) begin
      set_register(COEF_INDEX, 16'h0000);
      for (int i = 0; i < 32 * taps; i++)
        set_register(COEF_DATA, 16'(default_coef(i / taps, i % taps)));
    end
    if (shadow[COEF_INDEX] != 16'h0000 && !written[COEF_INDEX])
      set_register(COEF_INDEX, 16'h0000);
  endtask

  // Close the output at the 24th edge of the next write frame
  bit close_armed = 1'b0;
  int close_allowance = 0;

  task automatic close_output_at_write(input int allowance);
    close_allowance = allowance;
    close_armed = 1'b1;
  endtask

  always @(u_spi.last_write_edge)
    if (close_armed) begin
      u_link.close_output(close_allowance, u_spi.last_write_edge);
      close_armed = 1'b0;
    end

  // Write the configuration of the loaded case
  task automatic write_settings();
    restore_defaults();
    for (int i = 0; i < regs_count; i++)
      if (regs_entries[i][22:16] != COMMAND)
        set_register(regs_entries[i][22:16], regs_entries[i][15:0]);
  endtask

  // Write the six start values of one strip
  task automatic write_starts(input int strip);
    for (int i = 6 * strip; i < 6 * strip + 6; i++)
      set_register(start_entries[i][22:16], start_entries[i][15:0]);
  endtask

  // Feed the start values of each strip after STRIP_TAKEN of the one before
  task automatic feed_starts();
    feeder_busy = 1'b1;
    for (int strip = 1; strip < strip_total; strip++) begin
      while (strips_taken < strip && !feeder_stop)
        #50;
      if (feeder_stop)
        break;
      write_starts(strip);
      u_link.strips_allowed = strip + 1;
    end
    feeder_busy = 1'b0;
  endtask

  task automatic stop_feeder();
    feeder_stop = 1'b1;
    while (feeder_busy)
      #10;
    feeder_stop = 1'b0;
  endtask

  // Write the settings and first start values of the loaded case
  task automatic configure_pass();
    write_settings();
    if (rotation)
      write_starts(0);
    configured = 1'b1;
  endtask

  // Configure the loaded case unless done before, and start its pass and stream
  task automatic start_pass_work();
    handler_start();
    if (!configured)
      configure_pass();
    configured = 1'b0;
    u_link.strips_allowed = 1;
    if (command_time < 0.0)
      u_spi.write(COMMAND, pass_command);
    else
      write_at(COMMAND, pass_command, command_time);
    command_time = -1.0;

    // An accepted ANALYSIS clears SATURATION before the profiles are cleared
    if (pass_command[0])
      saturation_flag = 1'b0;
    if (probe_saturation) begin
      expect_saturation("SATURATION right after ANALYSIS was accepted", probe_flag);
      probe_saturation = 1'b0;
    end
    #100;
    if (wait_for_clear && !rotation)
      #(2100.0 * core_period);
    u_link.start_stream();
    if (rotation)
      fork
        feed_starts();
      join_none
  endtask

  // Wait for the end of the pass and check everything it left
  task automatic finish_pass_work(input string name);
    real start;
    real limit_ns;
    int done_bit;
    logic [15:0] value;
    logic [7:0] unexpected;
    done_bit = rotation ? ROTATION_DONE : ANALYSIS_DONE;
    limit_ns = 200000.0 + 60.0 * (u_link.send_count + u_link.expect_count);
    start = $realtime;

    // Wait for the done interrupt and the last output pixel
    while (!irq_seen[done_bit] && $realtime - start < limit_ns)
      #100;
    if (!irq_seen[done_bit])
      report($sformatf("%s: no %s interrupt within %0.0f us, %0d of %0d pixels sent, %0d of %0d received",
                       name, rotation ? "ROTATION_DONE" : "ANALYSIS_DONE", limit_ns / 1000.0,
                       u_link.send_index, u_link.send_count, u_link.receive_index, u_link.expect_count));
    while (u_link.receive_index < u_link.expect_count && $realtime - start < limit_ns)
      #100;
    stop_feeder();
    u_link.stop_stream();

    // Check the streams
    if (u_link.send_index != u_link.send_count)
      report($sformatf("%s: the SoC could send %0d of %0d input pixels", name, u_link.send_index, u_link.send_count));
    if (u_link.receive_index != u_link.expect_count)
      report($sformatf("%s: %0d of %0d output pixels received", name, u_link.receive_index, u_link.expect_count));
    if (u_link.mismatches != 0)
      report($sformatf("%s: %0d output pixels differ from the model", name, u_link.mismatches));
    if (rotation && strips_taken != strip_total)
      report($sformatf("%s: STRIP_TAKEN seen %0d times for %0d strips", name, strips_taken, strip_total));
    if (u_link.guard_wait_cycles != 0)
      $display("NOTE at %0.1f ns: %s: the SoC waited %0d link cycles for start values", $realtime, name,
               u_link.guard_wait_cycles);

    // Check the results and the status
    handler_stop();
    if (compare_results)
      for (int i = 0; i < result_count; i++)
        if (result_entries[i][22:16] != SATURATION)
          expect_register($sformatf("%s result", name), result_entries[i][22:16],
                          result_entries[i][15:0] | ((result_entries[i][22:16] == STATUS && bist_passed) ? 16'(1 << BIST_PASS) : 16'h0000),
                          16'hFFFF);
    u_spi.read(IRQ_STATUS, value);
    irq_seen = irq_seen | value[7:0];
    if (value[7:0] != 8'h00)
      u_spi.write(IRQ_STATUS, value);
    unexpected = irq_seen & ~irq_allowed & ~(8'h01 << done_bit) & ~(8'h01 << STRIP_TAKEN);
    if (unexpected != 8'h00)
      report($sformatf("%s: unexpected interrupt causes 0x%02h", name, unexpected));
    u_spi.read(STATUS, value);
    if (value[BUSY] || !value[LINK_READY])
      report($sformatf("%s: STATUS reads 0x%04h after the pass, BUSY set or LINK_READY clear", name, value));
    if (irq !== 1'b0)
      report($sformatf("%s: irq is high with every cause cleared", name));
    if (irq_allowed == 8'h00 && (value[LINK_OVERRUN] || value[PROTOCOL]))
      report($sformatf("%s: STATUS reads 0x%04h, an error bit is set", name, value));

    // Take the case's SATURATION after an analysis pass, and keep it after a rotation pass
    if (!rotation && irq_seen[done_bit])
      saturation_flag = case_saturation;
    expect_saturation($sformatf("%s: SATURATION after the pass", name), saturation_flag);
    last_rate = u_link.pixel_rate();
    $display("NOTE at %0.1f ns: %s done, %0d pixels in at %0.2f Mpixel/s, %0d out, %0d mismatches, li_ready low for %0d cycles",
             $realtime, name, u_link.sent_in_pass, last_rate, u_link.receive_index, u_link.mismatches,
             u_link.ready_low_cycles);
  endtask

  // Serve passes from one process, so that Verilator builds the pass code once
  // Jobs: 0 start, 1 finish, 2 load, start and finish, 3 load and configure,
  // 4 start the configured pass and finish it.
  int    pass_job = 0;
  string pass_name = "";
  bit    pass_pending = 1'b0;

  initial begin
    forever begin
      wait (pass_pending);
      if (pass_job == 2 || pass_job == 3)
        load_case(pass_name);
      if (pass_job == 3)
        configure_pass();
      else if (pass_job != 1)
        start_pass_work();
      if (pass_job != 0 && pass_job != 3)
        finish_pass_work(pass_name);
      pass_pending = 1'b0;
    end
  end

  task automatic pass_request(input int job, input string name);
    pass_job = job;
    pass_name = name;
    pass_pending = 1'b1;
    wait (!pass_pending);
  endtask

  // Start the loaded case
  task automatic start_pass();
    pass_request(0, "");
  endtask

  // Finish the running pass and check it
  task automatic finish_pass(input string name);
    pass_request(1, name);
  endtask

  // Run one case from configuration to checked results
  task automatic run_pass(input string name);
    pass_request(2, name);
  endtask

  // Load a case and write its settings, to be started later
  task automatic configure_case(input string name);
    pass_request(3, name);
  endtask

  // Start the configured case, with the 24th edge of its command at a given time, and check it
  task automatic run_configured(input string name, input real edge_time);
    command_time = edge_time;
    pass_request(4, name);
  endtask

  // Reset the chip and read its identity in the first frame
  task automatic power_up();
    logic [15:0] value;
    checks_on = 1'b0;
    u_link.checking = 1'b0;
    handler_stop();
    stop_feeder();
    rst_n = 1'b0;
    bist_passed = 1'b0;
    #200;
    checks_on = 1'b1;
    u_link.checking = 1'b1;
    #100;
    rst_n = 1'b1;
    reset_end = $realtime;
    #1;
    u_spi.read(ID, value);
    if (value[15:4] != 12'hD5C || value[3:0] < 2 || value[3:0] > 6)
      report($sformatf("ID reads 0x%04h, not 0xD5C0 + TAPS", value));
    else
      taps = value[3:0];
    reset_shadow();
    check_ready_return("rst_n release", reset_end + 200.0);
  endtask

  // Workload: analysis then rotation at full link rate
  task automatic test_workload();
    real analysis_rate;
    real rotation_rate;
    real lowest;
    power_up();
    wait_for_clear = 1'b1;
    u_link.skid = 8;
    run_pass("analysis");
    analysis_rate = last_rate;
    run_pass("rotate_pos");
    rotation_rate = last_rate;
    lowest = (analysis_rate < rotation_rate) ? analysis_rate : rotation_rate;
    $display("FIGURE pixel_rate_mpps %0.2f", lowest);
    if (lowest < 49.0)
      report($sformatf("pixel rate %0.2f Mpixel/s is below 49.0", lowest));
  endtask

  // Count core cycles until bist_done rises, checking li_ready after a settling time
  task automatic count_bist(input int limit, input real settle_ns, output int cycles);
    real start;
    real ready_high_at;
    start = $realtime;
    ready_high_at = -1.0;
    cycles = 0;

    // Let a bist_done left from the last BIST fall first
    while (bist_done === 1'b1 && $realtime - start < 1000.0) begin
      @(posedge core_clk);
      cycles++;
    end
    if (bist_done === 1'b1)
      report("bist_done is still high 1 us after COMMAND.BIST");

    while (bist_done !== 1'b1 && cycles < limit + 1000) begin
      @(posedge core_clk);
      cycles++;
      if ($realtime - start > settle_ns && li_ready !== 1'b0 && ready_high_at < 0.0 && bist_done !== 1'b1)
        ready_high_at = $realtime;
    end
    if (ready_high_at >= 0.0)
      report($sformatf("li_ready is high %0.1f ns into BIST, after the %0.1f ns allowed to settle",
                       ready_high_at - start, settle_ns));
    if (bist_done !== 1'b1)
      report($sformatf("bist_done did not rise within %0d core cycles", limit + 1000));
  endtask

  // Count the rising edges of core_clk. An edge of bist_done is placed after
  // the last rising edge at or before it, read at the next falling edge, so
  // that the count does not depend on the order of events at one time.
  int  core_cycles = 0;
  real core_rise_time = 0.0;
  int  bist_fall_edge = -1;
  real bist_fall_phase = 0.0;
  int  bist_rise_edge = -1;
  int  bist_rises = 0;
  int  bist_lengths [$];

  real core_period_seen = 8.333;
  int  bist_falls = 0;
  int  bist_fall_last = -1;
  real bist_fall_time = 0.0;

  always @(posedge core_clk) begin
    if (core_cycles > 0)
      core_period_seen = $realtime - core_rise_time;
    core_cycles++;
    core_rise_time = $realtime;
  end

  // Time of the first rising edge of core_clk at or after a given time
  function automatic real edge_after(input real earliest);
    return core_rise_time + $ceil((earliest - core_rise_time) / core_period_seen) * core_period_seen;
  endfunction

  // Count of the rising edge of core_clk at a given time, which has passed
  function automatic int edge_at(input real edge_time);
    return core_cycles - int'((core_rise_time - edge_time) / core_period_seen);
  endfunction

  task automatic place_event(output int edge_count, output real phase);
    real seen;
    seen = $realtime;
    @(negedge core_clk);
    edge_count = core_cycles;
    phase = seen - core_rise_time;
  endtask

  always @(negedge rst_n)
    bist_fall_edge = -1;

  always @(negedge bist_done) begin
    int  edge_count;
    real phase;
    bit  counted;
    counted = (rst_n === 1'b1);
    place_event(edge_count, phase);
    bist_fall_edge = (counted && rst_n === 1'b1) ? edge_count : -1;
    bist_fall_phase = phase;
    if (bist_fall_edge >= 0) begin
      bist_fall_last = edge_count;
      bist_fall_time = core_rise_time;
      bist_falls++;
    end
  end

  always @(posedge bist_done) begin
    int  edge_count;
    real phase;
    place_event(edge_count, phase);
    bist_rise_edge = edge_count;
    bist_rises++;
    $display("NOTE at %0.1f ns: bist_done rose %0.3f ns after rising edge %0d of core_clk", $realtime, phase, edge_count);
    if (bist_fall_edge >= 0) begin
      bist_lengths.push_back(edge_count - bist_fall_edge);
      if (phase != bist_fall_phase)
        report($sformatf("bist_done fell %0.3f ns and rose %0.3f ns after an edge of core_clk",
                         bist_fall_phase, phase));
    end
    bist_fall_edge = -1;
  end

  // Check that li_ready stays low over a window of BIST
  real ready_low_from = 0.0;
  real ready_low_to = 0.0;

  always @(posedge core_clk)
    if ($realtime > ready_low_from && $realtime < ready_low_to && li_ready !== 1'b0) begin
      report($sformatf("li_ready is high while BIST runs, %0.1f ns into the window that began at %0.1f ns",
                       $realtime - ready_low_from, ready_low_from));
      ready_low_to = 0.0;
    end

  // Trace li_ready while BIST runs
  always @(li_ready)
    if (trace_ready)
      $display("NOTE at %0.1f ns: li_ready %b, bist_done %b", $realtime, li_ready, bist_done);

  // BIST in bist mode, then from COMMAND.BIST
  task automatic test_bist();
    int cycles;
    int release_edge;
    int rises_before;
    logic [15:0] value;

    // Start BIST at reset release in bist mode
    checks_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    #200;
    checks_on = 1'b1;
    #100;
    @(negedge core_clk);
    rst_n = 1'b1;
    release_edge = core_cycles;
    rises_before = bist_rises;
    trace_ready = 1'b1;
    count_bist(12000, 6.0 * core_period, cycles);
    trace_ready = 1'b0;
    @(negedge core_clk);
    if (bist_rises != rises_before + 1) begin
      report($sformatf("bist_done rose %0d times in bist mode", bist_rises - rises_before));
    end else begin
      cycles = bist_rise_edge - release_edge;
      $display("FIGURE bist_cycles %0d", cycles);
      if (cycles != BIST_PIN_EDGES)
        report($sformatf("bist_done rose at rising edge %0d of core_clk after the release of rst_n, expected %0d",
                         cycles, BIST_PIN_EDGES));
    end

    // Read the results in func mode
    #200;
    test_mode = 1'b0;
    #500;
    if (bist_done !== 1'b1)
      report("bist_done fell when test_mode returned to 0");
    expect_register("BIST_FAIL after bist mode", BIST_FAIL, 16'h0000, 16'h01FF);
    expect_register("STATUS after bist mode", STATUS, 16'h0010, 16'h0019);

    // Start BIST over SPI three times. Delay each command by 4 more core
    // cycles after the last BIST than the one before, so that a BIST length
    // that depends on its starting phase shows.
    power_up();
    if (bist_done !== 1'b0)
      report("bist_done is high after reset");
    for (int round = 0; round < 3; round++) begin
      handler_start();
      #(100.0 + 4.0 * core_period * round);
      u_spi.write(COMMAND, CMD_BIST);
      trace_ready = 1'b1;
      count_bist(12006, 8.0 * core_period + 60.0, cycles);
      trace_ready = 1'b0;
      $display("NOTE at %0.1f ns: BIST from COMMAND.BIST took %0d core cycles after the frame", $realtime, cycles);
      if (cycles > 12006)
        report($sformatf("BIST from COMMAND.BIST took %0d core cycles", cycles));
      #2000;
      handler_stop();
      if (!irq_seen[BIST_DONE])
        report("no BIST_DONE interrupt after COMMAND.BIST");
      expect_register("BIST_FAIL", BIST_FAIL, 16'h0000, 16'h01FF);
      expect_register("STATUS after BIST", STATUS, 16'h0030, 16'h0039);
      bist_passed = 1'b1;
    end

    // Check that a pass still works on the memories after BIST
    run_pass("analysis_edge");

    // Start BIST with the pass's read data left in the memories' output
    // registers, and refuse a pass while it runs
    handler_start();
    #(100.0 + 6.0 * core_period);
    u_spi.write(COMMAND, CMD_BIST);
    u_spi.read(STATUS, value);
    if (!value[BIST_RUNNING])
      report($sformatf("STATUS reads 0x%04h while BIST runs, BIST_RUNNING clear", value));
    u_spi.write(COMMAND, CMD_ANALYSIS);
    count_bist(12006, 0.0, cycles);
    #2000;
    handler_stop();
    if (!irq_seen[REFUSED])
      report("ANALYSIS during BIST was not refused");
    if (!irq_seen[BIST_DONE])
      report("no BIST_DONE interrupt after BIST that followed a pass");
    expect_register("BIST_FAIL after a pass", BIST_FAIL, 16'h0000, 16'h01FF);
    u_spi.read(STATUS, value);
    if ((value & 16'h0039) != 16'h0030)
      report($sformatf("STATUS reads 0x%04h after a refused ANALYSIS, expected BIST_PASS alone", value));

    // Check that every BIST from COMMAND.BIST took exactly its length. The
    // first one after power_up has no fall to time, since bist_done is
    // already low, which leaves three.
    if (bist_lengths.size() != 3)
      report($sformatf("%0d falls and rises of bist_done seen, expected 3", bist_lengths.size()));
    foreach (bist_lengths[i]) begin
      $display("NOTE: BIST %0d took %0d core cycles from the fall of bist_done", i, bist_lengths[i]);
      if (bist_lengths[i] != BIST_COMMAND_PERIODS)
        report($sformatf("bist_done rose %0d core_clk periods after its fall, expected %0d",
                         bist_lengths[i], BIST_COMMAND_PERIODS));
    end

    // Run the saturation sequence here, because sign-off's runs have no room for a run of its own
    saturation_sequence();
  endtask

  // BIST schedule in rising edges of core_clk after the release of rst_n
  localparam int BIST_START_EDGE      = 3;
  localparam int FIRST_SESSION_FIRST  = 14;
  localparam int FIRST_SESSION_LAST   = 5133;
  localparam int SECOND_SESSION_FIRST = 5135;
  localparam int SECOND_SESSION_LAST  = 10254;

  // The same points in periods after the start, where bist_done falls
  localparam int FIRST_MIDDLE  = (FIRST_SESSION_FIRST + FIRST_SESSION_LAST) / 2 - BIST_START_EDGE;
  localparam int BOUNDARY      = FIRST_SESSION_LAST + 1 - BIST_START_EDGE;
  localparam int SECOND_MIDDLE = (SECOND_SESSION_FIRST + SECOND_SESSION_LAST) / 2 - BIST_START_EDGE;

  // Time from the 24th edge of COMMAND.BIST to the rising edge at which bist_done falls
  real command_lag = -1.0;

  // Start BIST with the 24th edge of its command 3 ns after a rising edge of
  // core_clk, and place the fall of bist_done
  task automatic start_timed_bist(output int start_edge, output real start_time);
    real command_edge;
    int falls_before;
    int waited;
    command_edge = edge_after($realtime + 2500.0) + 3.0;
    falls_before = bist_falls;
    ready_low_from = command_edge + 110.0 + 8.0 * core_period_seen;
    ready_low_to = command_edge + 12000.0 * core_period_seen;
    write_at(COMMAND, CMD_BIST, command_edge);
    waited = 0;
    while (bist_falls == falls_before && waited < 120) begin
      @(negedge core_clk);
      waited++;
    end
    start_edge = bist_fall_last;
    start_time = bist_fall_time;
    if (bist_falls == falls_before) begin
      report("bist_done did not fall within 1 us of COMMAND.BIST");
      start_time = command_edge + ((command_lag > 0.0) ? command_lag : 0.0);
      start_edge = edge_at(start_time);
    end else if (command_lag < 0.0) begin
      command_lag = start_time - command_edge;
      $display("NOTE at %0.1f ns: bist_done falls %0.3f ns after the 24th edge of COMMAND.BIST", $realtime,
               command_lag);
    end else if (start_time - command_edge > command_lag + 0.01 || start_time - command_edge < command_lag - 0.01) begin
      report($sformatf("bist_done fell %0.3f ns after the 24th edge of COMMAND.BIST, not %0.3f ns as before",
                       start_time - command_edge, command_lag));
    end
    ready_low_to = start_time + (BIST_COMMAND_PERIODS - 1) * core_period_seen;
  endtask

  // Start BIST by command while bist_done is low, as after a chip reset. It
  // shows no fall, so take its start from the command at the phase of the first.
  task automatic start_blind_bist(output int start_edge, output real start_time);
    real command_edge;
    command_edge = edge_after($realtime + 2500.0) + 3.0;
    start_time = command_edge + command_lag;
    ready_low_from = command_edge + 110.0 + 8.0 * core_period_seen;
    ready_low_to = start_time + (BIST_COMMAND_PERIODS - 1) * core_period_seen;
    write_at(COMMAND, CMD_BIST, command_edge);
    start_edge = edge_at(start_time);
  endtask

  // Apply CORE_RESET, LINK_RESET and a new BIST, one in the middle of each
  // session and one at the boundary, in the order of the row, and check that
  // BIST goes on after each
  task automatic disturb_bist(input int row, input real start_time, input int rises_before);
    int offsets [3];
    int kind;
    string what;
    logic [15:0] command_bits;
    logic [15:0] value;
    logic [7:0] expected;
    offsets = '{FIRST_MIDDLE, BOUNDARY, SECOND_MIDDLE};
    for (int point = 0; point < 3; point++) begin
      kind = (point + row) % 3;
      command_bits = (kind == 0) ? CMD_CORE_RESET : (kind == 1) ? CMD_LINK_RESET : CMD_BIST;
      expected = (kind == 2) ? 8'h01 << REFUSED : 8'h00;
      what = $sformatf("%s at period %0d of BIST", (kind == 0) ? "CORE_RESET" : (kind == 1) ? "LINK_RESET" : "BIST",
                       offsets[point]);
      write_at(COMMAND, command_bits, start_time - command_lag + offsets[point] * core_period_seen);
      #(30.0 * core_period_seen);
      u_spi.read(IRQ_STATUS, value);
      if (value[7:0] !== expected)
        report($sformatf("%s: IRQ_STATUS reads 0x%04h, expected 0x%02h", what, value, expected));
      if (value[7:0] != 8'h00)
        u_spi.write(IRQ_STATUS, value);
      u_spi.read(STATUS, value);
      if ((value & 16'h0019) !== 16'h0008)
        report($sformatf("%s: STATUS reads 0x%04h, expected BIST_RUNNING without BUSY or BIST_PASS", what, value));
      if (bist_done !== 1'b0 || bist_rises != rises_before)
        report($sformatf("%s: bist_done rose before the end of BIST", what));
      $display("NOTE at %0.1f ns: %s, BIST goes on", $realtime, what);
    end
  endtask

  // Start the configured pass as BIST ends, with the 24th edge of its command
  // 3 ns after the rise of bist_done, then check the BIST's length and result
  task automatic pass_at_bist_end(input string what, input string name, input int start_edge, input real start_time,
                                  input int rises_before);
    bist_passed = 1'b1;
    irq_allowed = 8'h01 << BIST_DONE;
    run_configured(name, start_time + BIST_COMMAND_PERIODS * core_period_seen + 3.0);
    irq_allowed = 8'h00;
    if (!irq_seen[BIST_DONE])
      report($sformatf("%s: no BIST_DONE interrupt", what));
    if (bist_rises != rises_before + 1)
      report($sformatf("%s: bist_done rose %0d times, expected once", what, bist_rises - rises_before));
    else if (bist_rise_edge - start_edge != BIST_COMMAND_PERIODS)
      report($sformatf("%s: bist_done rose %0d core_clk periods after the start, expected %0d", what,
                       bist_rise_edge - start_edge, BIST_COMMAND_PERIODS));
    expect_register($sformatf("BIST_FAIL after %s", what), BIST_FAIL, 16'h0000, 16'h01FF);
    expect_register($sformatf("STATUS after %s", what), STATUS, 16'h0010, 16'h0019);
  endtask

  // Release rst_n in bist mode at a falling edge of core_clk
  task automatic release_in_bist_mode(output int release_edge);
    @(negedge core_clk);
    rst_n = 1'b1;
    release_edge = core_cycles;
    reset_end = $realtime;
    ready_low_from = $realtime + 6.0 * core_period_seen + 1.0;
    ready_low_to = $realtime + (BIST_PIN_EDGES - 1) * core_period_seen;
  endtask

  // Check that BIST from the pins ends at its edge
  task automatic wait_pin_bist(input string what, input int release_edge, input int rises_before);
    while (bist_rises == rises_before && core_cycles - release_edge < 12000)
      @(negedge core_clk);
    if (bist_rises == rises_before)
      report($sformatf("%s: bist_done did not rise within 12,000 core cycles of the release of rst_n", what));
    else if (bist_rise_edge - release_edge != BIST_PIN_EDGES)
      report($sformatf("%s: bist_done rose at rising edge %0d after the release of rst_n, expected %0d", what,
                       bist_rise_edge - release_edge, BIST_PIN_EDGES));
  endtask

  // Hold spi_cs_n high in func mode before the next frame, because only then
  // does it reset the SPI logic that shifted on core_clk in bist mode
  task automatic leave_bist_mode();
    test_mode = 1'b0;
    #(u_spi.cs_high_ns);
  endtask

  // Reset the chip for 100 ns from 3 ns after a rising edge of core_clk
  task automatic reset_in_bist(input string what, input real edge_time, input bit bist_mode);
    if (edge_time + 3.0 < $realtime)
      report($sformatf("%s came %0.1f ns late", what, $realtime - edge_time - 3.0));
    else
      #(edge_time + 3.0 - $realtime);
    $display("NOTE at %0.1f ns: %s", $realtime, what);
    ready_low_to = 0.0;
    rst_n = 1'b0;
    bist_passed = 1'b0;
    reset_shadow();
    #100;
    if (bist_done !== 1'b0)
      report($sformatf("%s: bist_done is high in the chip reset", what));
    if (!bist_mode) begin
      rst_n = 1'b1;
      reset_end = $realtime;
      #1;
      if (bist_done !== 1'b0)
        report($sformatf("%s: bist_done is high after the chip reset", what));

      // Check that the reset cleared the result
      expect_register($sformatf("IRQ_STATUS after %s", what), IRQ_STATUS, 16'h0000, 16'h00FF);
      expect_register($sformatf("BIST_FAIL after %s", what), BIST_FAIL, 16'h0000, 16'h01FF);
      expect_register($sformatf("STATUS after %s", what), STATUS, 16'h0020, 16'h0039);
      check_ready_return("rst_n release", reset_end + 10 * 20.0);
      if (bist_done !== 1'b0)
        report($sformatf("%s: bist_done rose after the chip reset", what));
    end
  endtask

  // Chip resets at the boundary and in each session, and core resets, link
  // resets and refused BIST commands at each point of BIST, each BIST followed
  // by a pass at once
  task automatic test_bist_reset();
    int release_edge;
    int start_edge;
    real start_time;
    int rises_before;

    // Reset the chip at the session boundary of BIST from the pins, start it
    // again from the pins and run a pass
    power_up();
    rst_n = 1'b0;
    test_mode = 1'b1;
    #100;
    release_in_bist_mode(release_edge);
    reset_in_bist($sformatf("rst_n at rising edge %0d of BIST from the pins", FIRST_SESSION_LAST + 1),
                  core_rise_time + (release_edge + FIRST_SESSION_LAST + 1 - core_cycles) * core_period_seen, 1'b1);
    if (bist_rises != 0)
      report("bist_done rose in BIST from the pins cut at the boundary");
    release_in_bist_mode(release_edge);
    wait_pin_bist("BIST from the pins after a chip reset at the boundary", release_edge, 0);
    leave_bist_mode();
    bist_passed = 1'b1;
    irq_allowed = 8'h01 << BIST_DONE;
    run_pass("identity");
    irq_allowed = 8'h00;
    expect_register("BIST_FAIL after BIST from the pins", BIST_FAIL, 16'h0000, 16'h01FF);
    expect_register("STATUS after BIST from the pins", STATUS, 16'h0010, 16'h0019);

    // Disturb BIST from COMMAND.BIST
    u_spi.write(IRQ_STATUS, 16'h00FF);
    configure_case("analysis_edge");
    start_timed_bist(start_edge, start_time);
    rises_before = bist_rises;
    disturb_bist(0, start_time, rises_before);
    pass_at_bist_end("BIST with core reset, link reset and BIST", "analysis_edge", start_edge, start_time,
                     rises_before);

    // Reset the chip in each session, start BIST at once and disturb it
    for (int row = 1; row < 3; row++) begin
      u_spi.write(IRQ_STATUS, 16'h00FF);
      start_timed_bist(start_edge, start_time);
      reset_in_bist($sformatf("rst_n at period %0d of BIST", (row == 1) ? FIRST_MIDDLE : SECOND_MIDDLE),
                    start_time + ((row == 1) ? FIRST_MIDDLE : SECOND_MIDDLE) * core_period_seen, 1'b0);
      rises_before = bist_rises;
      start_blind_bist(start_edge, start_time);
      expect_register("STATUS in BIST after a chip reset", STATUS, 16'h0008, 16'h0019);
      configure_case("identity");
      disturb_bist(row, start_time, rises_before);
      pass_at_bist_end("BIST after a chip reset, with core reset, link reset and BIST", "identity", start_edge,
                       start_time, rises_before);
    end
  endtask

  // Run a pass and stop it with a reset of one kind in mid-traffic
  // Kinds: 0 chip, 1 core, 2 link, 3 core and link in one write,
  // 4 chip during the core reset pulse, 5 SPI cs_n in mid-frame,
  // 6 chip during an SPI write frame.
  task automatic reset_trial(input int kind, input int index);
    string victim;
    int trigger;
    real edge_time;
    real window_end;
    logic [15:0] command_bits;
    logic [15:0] value;
    logic [15:0] enable_before;
    logic [31:0] received;
    bit ready_seen_high;
    int rises_before;

    // Start a pass, with lo_ready held low in every fourth trial to fill both FIFOs
    victim = (kind == 5 || index % 2 == 0) ? "identity" : "analysis";
    load_case(victim);
    u_link.skid = 8;
    u_link.ready_level = (index % 4 == 2) ? 1'b0 : 1'b1;
    start_pass();
    trigger = rotation ? 2600 + 97 * index : 300 + 37 * index;
    if (trigger > u_link.send_count - 10)
      trigger = u_link.send_count / 2;
    while (u_link.send_index < trigger && !(u_link.ready_level == 1'b0 && li_ready === 1'b0 && u_link.send_index > 64))
      @(negedge li_clk);

    // Quiet the SPI port, then move the reset by a fraction of a cycle per trial
    if (kind != 5) begin
      handler_stop();
      stop_feeder();
    end
    #(20.0 / 6.0 * index);
    $display("NOTE at %0.1f ns: reset trial kind %0d index %0d on %s, %0d pixels sent, %0d received",
             $realtime, kind, index, victim, u_link.send_index, u_link.receive_index);

    case (kind)
      0, 6: begin
        // Chip reset at its minimum length, alone or across a write frame
        if (kind == 6) begin
          u_spi.lock();
          fork
            u_spi.frame({1'b0, THRESHOLD, 16'h0011, 8'h00}, 24, 24, 1'b0, received);
            begin
              #(200.0 + 50.0 * (index % 8));
              u_link.close_output(2, $realtime);
              chip_reset(100.0);
            end
          join
          u_spi.unlock();
        end else begin
          u_link.close_output(2, $realtime);
          chip_reset(100.0);
        end
        u_link.ready_level = 1'b1;
        u_link.skid = 0;
        u_link.offer_junk(3);

        // Read in the first frame after the reset
        if (kind == 0)
          #1;
        u_spi.read(ID, value);
        if (value[15:4] != 12'hD5C)
          report($sformatf("ID reads 0x%04h in the first frame after rst_n", value));
        check_ready_return("rst_n release", reset_end + 10 * 20.0);
        if (kind == 6)
          expect_register("THRESHOLD after a write cut by rst_n", THRESHOLD, 16'd128, 16'hFFFF);
      end

      1, 2, 3, 4: begin
        // Core or link reset over SPI, with the first frame after it a read
        command_bits = (kind == 2) ? CMD_LINK_RESET : (kind == 3) ? CMD_CORE_RESET | CMD_LINK_RESET : CMD_CORE_RESET;
        u_spi.lock();
        close_output_at_write(4);
        u_spi.frame({1'b0, COMMAND, command_bits, 8'h00}, 24, 24, 1'b0, received);
        edge_time = u_spi.last_write_edge;
        u_link.stop_stream();
        if (kind == 4) begin
          #(edge_time + 8.0 * core_period - $realtime);
          chip_reset(100.0);
        end else begin
          // Watch the ports while the pulse is surely on
          #(edge_time + 6.0 * core_period + 20.0 - $realtime);
          window_end = edge_time + 16.0 * core_period;
          ready_seen_high = 1'b0;
          rises_before = lo_clk_rises;
          while ($realtime < window_end) begin
            if (li_ready !== 1'b0)
              ready_seen_high = 1'b1;
            #1;
          end
          if (ready_seen_high)
            report($sformatf("li_ready high within the reset pulse (command at %0.1f ns)", edge_time));
          if (kind != 1 && lo_clk_rises != rises_before)
            report($sformatf("lo_clk ran within the link reset pulse (command at %0.1f ns)", edge_time));
          reset_end = edge_time;
        end
        u_link.ready_level = 1'b1;
        u_link.skid = 0;
        u_link.offer_junk(3);
        u_spi.frame({1'b1, (kind == 4) ? ID : IRQ_STATUS, 24'h000000}, 32, 32, 1'b0, received);
        u_spi.unlock();
        value = received[15:0];
        if (kind == 4) begin
          if (value[15:4] != 12'hD5C)
            report($sformatf("ID reads 0x%04h in the first frame after rst_n", value));
          check_ready_return("rst_n release", reset_end + 10 * 20.0);
        end else begin
          if (!value[ABORTED])
            report($sformatf("IRQ_STATUS reads 0x%04h after a reset in mid-pass, ABORTED clear", value));
          if (value[REFUSED])
            report($sformatf("IRQ_STATUS reads 0x%04h, the reset command was refused", value));
          u_spi.write(IRQ_STATUS, 16'h00FF);
          check_ready_return("the reset command", edge_time + 22.0 * core_period + 10 * 20.0 + 20.0);
        end
        u_spi.read(STATUS, value);
        if (value[BUSY] || !value[LINK_READY])
          report($sformatf("STATUS reads 0x%04h after the reset, BUSY set or LINK_READY clear", value));
      end

      default: begin
        // Cut a write with cs_n and read in the next frame, while the pass goes on
        u_spi.lock();
        u_spi.frame({1'b1, IRQ_ENABLE, 24'h000000}, 32, 32, 1'b0, received);
        enable_before = received[15:0];
        u_spi.frame({1'b0, IRQ_ENABLE, 16'h0000, 8'h00}, 24, 1 + (7 * index) % 23, 1'b0, received);
        u_spi.frame({1'b1, IRQ_ENABLE, 24'h000000}, 32, 32, 1'b0, received);
        u_spi.unlock();
        value = received[15:0];
        if (value != enable_before)
          report($sformatf("IRQ_ENABLE reads 0x%04h after a write cut at edge %0d, was 0x%04h",
                           value, 1 + (7 * index) % 23, enable_before));
        u_link.ready_level = 1'b1;
        finish_pass($sformatf("%s past a cut SPI frame", victim));
      end
    endcase
    u_link.ready_level = 1'b1;

    // Check that the SoC's first pixels went through, then a whole pass bit for bit
    if (kind != 5) begin
      #500;
      if (u_link.junk_count != 0)
        report("the SoC could not offer its pixels after the reset");
      u_link.skid = 8;
      run_pass((index % 3 == 0) ? "rotate_pos" : (index % 3 == 1) ? "identity" : "analysis_edge");
    end
  endtask

  // Resets in mid-traffic, one kind or several
  task automatic test_resets(input int kinds [4], input int kind_count, input int trials);
    power_up();
    for (int k = 0; k < kind_count; k++)
      for (int index = 0; index < ((kind_count == 1) ? trials : trials / 2); index++)
        reset_trial(kinds[k], index);
  endtask

  // Both links stalled
  task automatic test_backpressure();
    real stall_start;
    int low_run;
    power_up();
    u_link.skid = 8;
    u_link.idle_noise = 1'b1;

    // Fill both FIFOs with a long stall
    load_case("rotate_pos");
    u_link.ready_level = 1'b1;
    start_pass();
    while (u_link.receive_index < 200)
      #100;
    u_link.ready_level = 1'b0;
    stall_start = $realtime;
    low_run = 0;
    while (low_run < 100 && $realtime - stall_start < 400000.0) begin
      @(posedge li_clk);
      low_run = (li_ready === 1'b0) ? low_run + 1 : 0;
    end
    if (low_run < 100)
      report("li_ready did not stay low during a 400 us lo_ready stall");
    else
      $display("NOTE at %0.1f ns: both FIFOs full %0.1f us into the lo_ready stall, %0d pixels sent, %0d received",
               $realtime, ($realtime - stall_start) / 1000.0, u_link.send_index, u_link.receive_index);
    u_link.ready_level = 1'b1;
    #5000;
    u_link.ready_mode = 2;
    u_link.ready_percent = 60;
    u_link.burst_max = 40;
    finish_pass("rotate_pos under stalls");

    // Random ready patterns and gaps on both links
    u_link.ready_percent = 50;
    u_link.burst_max = 3;
    u_link.gap_percent = 20;
    run_pass("rotate_neg");
    u_link.ready_mode = 0;
    u_link.ready_level = 1'b1;
    run_pass("analysis");
    u_link.gap_percent = 0;
    u_link.idle_noise = 1'b0;
  endtask

  // Registers over SPI
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] snapshot [128];
    logic [15:0] masks [128];
    logic [15:0] expected;
    int defined [$];
    power_up();

    // Register map, field masks
    for (int a = 0; a < 128; a++)
      masks[a] = 16'h0000;
    masks[ID] = 16'hFFFF;
    masks[STATUS] = 16'h00FF;
    masks[IRQ_STATUS] = 16'h00FF;
    masks[IRQ_ENABLE] = 16'h00FF;
    masks[BIST_FAIL] = 16'h01FF;
    masks[REVISION] = 16'hFFFF;
    if (revision >= 1)
      masks[SATURATION] = 16'h0001;
    masks[LINE_PIXELS] = 16'h3FFF;
    masks[PAGE_LINES] = 16'h3FFF;
    masks[THRESHOLD] = 16'h00FF;
    masks[BIN_OFFSET] = 16'h01FF;
    masks[STRIP_ROWS] = 16'h3FFF;
    masks[STRIP_COUNT] = 16'h00FF;
    for (int a = 'h12; a <= 'h1D; a++)
      masks[a] = 16'hFFFF;
    masks[COEF_INDEX] = 16'h00FF;
    masks[COEF_DATA] = 16'h01FF;
    masks[PEAK] = 16'h000F;
    for (int a = 'h31; a <= 'h3C; a++)
      masks[a] = (a == 'h34 || a == 'h38 || a == 'h3C) ? 16'h0007 : 16'hFFFF;
    for (int a = 'h40; a <= 'h4F; a++)
      masks[a] = 16'hFFFF;

    // Reset values
    expect_register("ID", ID, 16'hD5C0 + 16'(taps), 16'hFFFF);
    expect_register("COMMAND", COMMAND, 16'h0000, 16'hFFFF);
    expect_register("STATUS", STATUS, 16'h0020, 16'hFFFF);
    expect_register("IRQ_STATUS", IRQ_STATUS, 16'h0000, 16'hFFFF);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, 16'h0000, 16'hFFFF);
    expect_register("BIST_FAIL", BIST_FAIL, 16'h0000, 16'hFFFF);
    expect_register("REVISION", REVISION, {8'(base_layers), 8'(revision)}, 16'hFFFF);
    expect_saturation("SATURATION", 1'b0);
    expect_register("LINE_PIXELS", LINE_PIXELS, 16'd4960, 16'hFFFF);
    expect_register("PAGE_LINES", PAGE_LINES, 16'd7016, 16'hFFFF);
    expect_register("THRESHOLD", THRESHOLD, 16'd128, 16'hFFFF);
    expect_register("BIN_OFFSET", BIN_OFFSET, 16'd36, 16'hFFFF);
    expect_register("STRIP_ROWS", STRIP_ROWS, 16'd64, 16'hFFFF);
    expect_register("STRIP_COUNT", STRIP_COUNT, 16'd1, 16'hFFFF);
    for (int a = 'h12; a <= 'h1D; a++)
      expect_register("shear step or start", 7'(a), 16'h0000, 16'hFFFF);
    expect_register("COEF_INDEX", COEF_INDEX, 16'h0000, 16'hFFFF);
    for (int a = 'h30; a <= 'h3C; a++)
      expect_register("PEAK or score", 7'(a), 16'h0000, 16'hFFFF);
    for (int a = 0; a < 16; a++)
      expect_register($sformatf("TAN%0d", a), 7'(TAN0 + a), TAN_RESET[a], 16'hFFFF);

    // Interrupt status, enable and the irq pin
    u_spi.write(IRQ_ENABLE, 16'h0000);
    u_spi.write(COMMAND, CMD_ROTATION | CMD_BIST);
    u_spi.write(COMMAND, CMD_CORE_RESET);
    #2000;
    expect_register("IRQ_STATUS after a double command and a reset", IRQ_STATUS, 16'h0030, 16'hFFFF);
    if (irq !== 1'b0)
      report("irq is high with IRQ_ENABLE at 0");
    u_spi.write(IRQ_ENABLE, 16'h0020);
    write_settle();
    if (irq !== 1'b1)
      report("irq is low with REFUSED set and enabled");
    u_spi.write(IRQ_STATUS, 16'h00CF);
    write_settle();
    if (irq !== 1'b1)
      report("irq fell after W1C of other bits");
    u_spi.write(IRQ_STATUS, 16'h0020);
    write_settle();
    if (irq !== 1'b0)
      report("irq is high after W1C of REFUSED");
    expect_register("IRQ_STATUS after W1C", IRQ_STATUS, 16'h0010, 16'hFFFF);
    u_spi.write(IRQ_ENABLE, 16'h0010);
    write_settle();
    if (irq !== 1'b1)
      report("irq is low with ABORTED set and enabled");
    u_spi.write(IRQ_STATUS, 16'h0010);
    write_settle();
    if (irq !== 1'b0)
      report("irq is high after W1C of ABORTED");
    expect_register("IRQ_STATUS after both W1C", IRQ_STATUS, 16'h0000, 16'hFFFF);
    expect_register("STATUS after the reset", STATUS, 16'h0020, 16'hFFFF);

    // Coefficient reset values, read without moving the index
    for (int phase = 0; phase < 32; phase++) begin
      for (int tap = 0; tap < taps; tap++) begin
        u_spi.write(COEF_INDEX, 16'(phase * 8 + tap));
        expected = (tap == (taps - 1) / 2 + (phase >= 16 ? 1 : 0)) ? 16'd128 : 16'd0;
        expect_register($sformatf("COEF phase %0d tap %0d", phase, tap), COEF_DATA, expected, 16'hFFFF);
        expect_register("COEF_INDEX after a COEF_DATA read", COEF_INDEX, 16'(phase * 8 + tap), 16'hFFFF);
      end
    end

    // Undefined addresses read 0
    for (int a = 0; a < 128; a++)
      if (masks[a] != 16'h0000 || a == COMMAND)
        defined.push_back(a);
      else
        expect_register("undefined address", 7'(a), 16'h0000, 16'hFFFF);

    // Read and write every writable register, with the minimum gap between frames
    u_spi.cs_high_ns = 50.0;
    foreach (defined[i]) begin
      int a;
      a = defined[i];
      if (a == COMMAND || a == IRQ_STATUS || a == COEF_DATA || a == ID || a == STATUS || a == BIST_FAIL || a == REVISION || a == SATURATION || a >= 'h30 && a <= 'h3C)
        continue;
      for (int p = 0; p < 4; p++) begin
        logic [15:0] pattern;
        pattern = (p == 0) ? 16'hFFFF : (p == 1) ? 16'h5555 : (p == 2) ? 16'hAAAA : 16'h0000;
        if (a == COEF_INDEX)
          pattern = (p == 0) ? 16'(31 * 8 + taps - 1) : (p == 1) ? 16'h0051 : (p == 2) ? 16'h00A0 : 16'h0000;
        u_spi.write(7'(a), pattern);
        if (a >= 'h12 && a <= 'h1D && a[0] == 1'b0)
          u_spi.write(7'(a + 1), 16'h0000);
        expect_register("written register", 7'(a), pattern & masks[a], 16'hFFFF);
      end
    end
    u_spi.cs_high_ns = 60.0;

    // Read each register twice after writing another one, so that a read
    // that loads the last written data shows
    foreach (defined[i]) begin
      int a;
      logic [6:0] other;
      logic [15:0] pattern;
      a = defined[i];
      if (a == COMMAND || a == IRQ_STATUS || a == COEF_DATA || a == ID || a == STATUS || a == BIST_FAIL || a == REVISION || a == SATURATION || a >= 'h30 && a <= 'h3C)
        continue;
      other = (a == THRESHOLD) ? BIN_OFFSET : THRESHOLD;
      pattern = (a == COEF_INDEX) ? 16'h0039 : 16'h1C63 ^ 16'(a * 16'h0101);
      u_spi.write(7'(a), pattern);
      if (a >= 'h12 && a <= 'h1D && a[0] == 1'b0)
        u_spi.write(7'(a + 1), 16'h0000);
      u_spi.write(other, ~pattern);
      expect_register("register after a write elsewhere", 7'(a), pattern & masks[a], 16'hFFFF);
      expect_register("register read a second time", 7'(a), pattern & masks[a], 16'hFFFF);
    end

    // Writes to read-only and undefined addresses change nothing
    foreach (defined[i])
      u_spi.read(7'(defined[i]), snapshot[defined[i]]);
    for (int a = 0; a < 128; a++)
      if (a == ID || a == STATUS || a == BIST_FAIL || a == REVISION || a == SATURATION || (a >= 'h30 && a <= 'h3C) || masks[a] == 16'h0000 && a != COMMAND)
        u_spi.write(7'(a), 16'hFFFF);
    foreach (defined[i])
      if (defined[i] != COMMAND)
        expect_register("register after writes elsewhere", 7'(defined[i]), snapshot[defined[i]], 16'hFFFF);
    for (int a = 0; a < 128; a++)
      if (masks[a] == 16'h0000 && a != COMMAND)
        expect_register("undefined address after a write", 7'(a), 16'h0000, 16'hFFFF);

    // A write of every bit to REVISION changes neither it nor anything else
    u_spi.write(REVISION, ~{8'(base_layers), 8'(revision)});
    expect_register("REVISION after a write", REVISION, {8'(base_layers), 8'(revision)}, 16'hFFFF);
    expect_register("ID after a write to REVISION", ID, 16'hD5C0 + 16'(taps), 16'hFFFF);
    expect_register("undefined address after a write to REVISION", (revision >= 1) ? UNDEFINED : SATURATION, 16'h0000, 16'hFFFF);
    foreach (defined[i])
      if (defined[i] != COMMAND && defined[i] != REVISION)
        expect_register("register after a write to REVISION", 7'(defined[i]), snapshot[defined[i]], 16'hFFFF);

    // A 32-bit pair changes only when its high half is written
    for (int pair = 0; pair < 6; pair++) begin
      logic [6:0] low;
      low = 7'(STEP1_LO + 2 * pair);
      u_spi.write(low, 16'h1111 * (pair + 1));
      u_spi.write(low + 1, 16'h0F0F);
      u_spi.write(low, 16'hBEEF);
      expect_register("pair low half before its high half", low, 16'h1111 * (pair + 1), 16'hFFFF);
      expect_register("pair high half before its own write", low + 1, 16'h0F0F, 16'hFFFF);
      u_spi.write(low + 1, 16'hCAFE);
      expect_register("pair low half after its high half", low, 16'hBEEF, 16'hFFFF);
      expect_register("pair high half", low + 1, 16'hCAFE, 16'hFFFF);
      u_spi.write(low + 1, 16'h7E57);
      expect_register("pair low half after a second high write", low, 16'hBEEF, 16'hFFFF);
    end

    // COEF_DATA writes step the index through taps and phases
    u_spi.write(COEF_INDEX, 16'(30 * 8));
    for (int step = 0; step < 3 * taps; step++) begin
      int phase;
      int tap;
      phase = (30 + step / taps) % 32;
      tap = step % taps;
      expect_register("COEF_INDEX before a COEF_DATA write", COEF_INDEX, 16'(phase * 8 + tap), 16'hFFFF);
      u_spi.write(COEF_DATA, 16'((step * 37 + 3) & 9'h1FF));
    end
    expect_register("COEF_INDEX after wrapping", COEF_INDEX, 16'(1 * 8), 16'hFFFF);
    for (int step = 0; step < 3 * taps; step++) begin
      u_spi.write(COEF_INDEX, 16'(((30 + step / taps) % 32) * 8 + step % taps));
      expect_register("COEF_DATA written through the index", COEF_DATA, 16'((step * 37 + 3) & 9'h1FF), 16'hFFFF);
    end

    // Frames cut before the 24th edge do nothing, bits after it are ignored
    u_spi.write(THRESHOLD, 16'h0040);
    for (int edges = 1; edges < 24; edges += 2)
      u_spi.write_special(THRESHOLD, 16'h00C3, 24, edges, 1'b0);
    expect_register("THRESHOLD after cut frames", THRESHOLD, 16'h0040, 16'hFFFF);
    u_spi.write_special(THRESHOLD, 16'h0033, 32, 32, 1'b0);
    expect_register("THRESHOLD after a 32-clock write", THRESHOLD, 16'h0033, 16'hFFFF);

    // A write with cs_n rising 2 ns after its last edge still lands
    u_spi.cs_high_ns = 50.0;
    u_spi.write_special(THRESHOLD, 16'h0077, 24, 24, 1'b1);
    u_spi.write_special(BIN_OFFSET, 16'h0101, 24, 24, 1'b1);
    expect_register("THRESHOLD after a quick cs_n rise", THRESHOLD, 16'h0077, 16'hFFFF);
    expect_register("BIN_OFFSET after a quick cs_n rise", BIN_OFFSET, 16'h0101, 16'hFFFF);
    u_spi.cs_high_ns = 60.0;

    // Check that a chip reset brings every value back
    chip_reset(100.0);
    #1;
    expect_register("THRESHOLD after rst_n", THRESHOLD, 16'd128, 16'hFFFF);
    expect_register("COEF_INDEX after rst_n", COEF_INDEX, 16'h0000, 16'hFFFF);
    expect_register("STEP1_HI after rst_n", 7'h13, 16'h0000, 16'hFFFF);
    run_pass("identity");
  endtask

  // Protocol errors, refusals and commands while busy
  task automatic protocol_abort(input string name, input int index, input logic [1:0] flip);
    logic [15:0] value;
    int resume_index;
    load_case(name);
    u_link.corrupt_index = index;
    u_link.corrupt_flip = flip;
    start_pass();
    while (!irq_seen[PROTOCOL_ERROR] && !u_link.stream_done())
      #200;

    // Keep sending, which the chip must take and drop without stalling
    u_link.strips_allowed = 1 << 20;
    resume_index = u_link.send_index;
    u_link.ready_low_cycles = 0;
    while (!u_link.stream_done() && u_link.send_index < resume_index + 800)
      #200;
    if (u_link.ready_low_cycles > 30)
      report($sformatf("%s: li_ready was low for %0d cycles around a marker error", name, u_link.ready_low_cycles));
    #3000;
    stop_feeder();
    handler_stop();
    u_link.stop_stream();
    u_link.corrupt_index = -1;
    if (!irq_seen[PROTOCOL_ERROR])
      report($sformatf("%s with markers %b flipped at pixel %0d: no PROTOCOL_ERROR", name, flip, index));
    u_spi.read(STATUS, value);
    if (!value[PROTOCOL] || value[BUSY])
      report($sformatf("%s: STATUS reads 0x%04h after a marker error, PROTOCOL clear or BUSY set", name, value));
    if (value[LINK_OVERRUN])
      report($sformatf("%s: the rest of the page overran the input FIFO", name));
    u_link.close_output(0, $realtime);
  endtask

  task automatic test_protocol(input int abort_trials);
    logic [15:0] value;
    int line_pixels;
    int strip_pixels;
    power_up();
    u_link.skid = 8;

    // Marker errors in the analysis pass: line mid-line, line missing, page late, page missing
    load_case("analysis_edge");
    line_pixels = 0;
    for (int i = 1; i < u_link.send_count; i++)
      if (u_link.send_words[i][24] && line_pixels == 0)
        line_pixels = i;
    load_case("rotate_pos");
    strip_pixels = u_link.send_count / strip_total;
    for (int trial = 0; trial < 6; trial++) begin
      if (trial >= abort_trials)
        break;
      case (trial)
        0: protocol_abort("analysis_edge", 5, 2'b01);
        1: protocol_abort("analysis_edge", 3 * line_pixels, 2'b01);
        2: protocol_abort("analysis_edge", 2 * line_pixels, 2'b10);
        3: protocol_abort("analysis_edge", 0, 2'b10);
        4: protocol_abort("rotate_pos", 128 * 5, 2'b01);
        default: protocol_abort("rotate_pos", strip_pixels, 2'b10);
      endcase
      if (trial == 3)
        run_pass("analysis_edge");
    end
    run_pass("rotate_pos");

    // Overrun with the SoC ignoring li_ready while lo_ready is held low
    load_case("rotate_pos");
    start_pass();
    while (u_link.receive_index < 10)
      #100;
    u_link.ready_level = 1'b0;
    while (li_ready !== 1'b0 && !u_link.stream_done())
      #100;
    #2000;
    u_link.ignore_ready = 1'b1;
    #2000;
    u_link.ignore_ready = 1'b0;
    u_spi.read(STATUS, value);
    if (!value[LINK_OVERRUN])
      report($sformatf("STATUS reads 0x%04h after an overrun, LINK_OVERRUN clear", value));
    handler_stop();
    stop_feeder();
    u_link.stop_stream();
    u_link.close_output(100000, $realtime);
    u_link.check_values = 1'b0;
    u_spi.write(COMMAND, CMD_CORE_RESET | CMD_LINK_RESET);
    u_link.ready_level = 1'b1;
    #3000;
    u_spi.read(IRQ_STATUS, value);
    if (!value[OVERRUN_EVENT] && !irq_seen[OVERRUN_EVENT])
      report($sformatf("IRQ_STATUS reads 0x%04h after an overrun, LINK_OVERRUN never set", value));
    u_spi.write(IRQ_STATUS, 16'h00FF);
    run_pass("analysis_edge");

    // Refuse BIST in mid-strip with both FIFOs drained, and other commands,
    // in a pass that must still finish exactly
    load_case("rotate_pos");
    start_pass();
    while (u_link.send_index < u_link.send_count / 2)
      #100;
    u_link.stop_stream();
    #10000;
    u_spi.write(COMMAND, CMD_BIST);
    #1000;
    if (bist_done !== 1'b0 || li_ready !== 1'b1)
      report($sformatf("BIST in mid-pass: bist_done %b, li_ready %b", bist_done, li_ready));
    u_spi.read(STATUS, value);
    if (value[BIST_RUNNING] || !value[BUSY])
      report($sformatf("STATUS reads 0x%04h after BIST in mid-pass", value));
    u_link.start_stream();
    u_spi.write(COMMAND, CMD_ROTATION);
    u_spi.write(COMMAND, CMD_ANALYSIS);
    irq_allowed = 8'h01 << REFUSED;
    finish_pass("rotate_pos with refused commands");
    if (!irq_seen[REFUSED])
      report("commands in mid-pass were not refused");

    // Refuse BIST while the analysis pass scores its profiles
    load_case("analysis_edge");
    start_pass();
    while (!u_link.stream_done())
      #100;
    #500;
    u_spi.write(COMMAND, CMD_BIST);
    u_spi.read(STATUS, value);
    if (value[BIST_RUNNING])
      report($sformatf("STATUS reads 0x%04h after BIST while the profiles are scored", value));
    if (!value[BUSY])
      $display("NOTE at %0.1f ns: the analysis pass was already idle when BIST was requested", $realtime);
    finish_pass("analysis_edge with BIST requested at its end");

    // Two command bits carry out the lowest and refuse the rest
    load_case("analysis_edge");
    pass_command = CMD_ANALYSIS | CMD_ROTATION;
    start_pass();
    finish_pass("analysis_edge started with two command bits");
    if (!irq_seen[REFUSED])
      report("ANALYSIS with ROTATION was not refused");

    // Both resets together are no refusal
    handler_start();
    u_spi.write(COMMAND, CMD_CORE_RESET | CMD_LINK_RESET);
    #3000;
    handler_stop();
    if (irq_seen[REFUSED])
      report("CORE_RESET with LINK_RESET was refused");
    irq_allowed = 8'h00;

    // Vertical offsets out of range, below 0 in the first strip and above
    // 16 - TAPS in the others, are clamped and flagged
    load_case("rotate_pos");
    for (int i = 0; i < start_count; i++)
      if (start_entries[i][22:16] == START2_HI)
        start_entries[i][15:0] = (i < 6) ? 16'hFF00 : 16'h0F00;
    u_link.check_values = 1'b0;
    compare_results = 1'b0;
    irq_allowed = 8'h01 << PROTOCOL_ERROR;
    start_pass();
    u_link.check_values = 1'b0;
    finish_pass("rotate_pos with START2 out of range");
    if (!irq_seen[PROTOCOL_ERROR])
      report("a vertical offset out of range did not set PROTOCOL_ERROR");
    compare_results = 1'b1;
    irq_allowed = 8'h00;
    run_pass("identity");
  endtask

  // Random cases, stalls and gaps
  task automatic test_random();
    string cases [5] = '{"analysis", "analysis_edge", "rotate_pos", "rotate_neg", "identity"};
    int order;
    power_up();
    for (int round = 0; round < 4; round++) begin
      order = $urandom_range(4);
      u_link.skid = $urandom_range(8);
      u_link.gap_percent = $urandom_range(30);
      u_link.idle_noise = $urandom_range(1);
      u_link.ready_mode = $urandom_range(2);
      u_link.ready_percent = 40 + $urandom_range(60);
      u_link.burst_max = 1 + $urandom_range(60);
      u_link.ready_level = 1'b1;
      $display("NOTE at %0.1f ns: round %0d, %s, skid %0d, gaps %0d%%, lo_ready mode %0d at %0d%% bursts %0d",
               $realtime, round, cases[order], u_link.skid, u_link.gap_percent, u_link.ready_mode,
               u_link.ready_percent, u_link.burst_max);
      if ($urandom_range(3) == 0) begin
        load_case(cases[order]);
        start_pass();
        #($urandom_range(20000, 2000));
        handler_stop();
        stop_feeder();
        u_link.stop_stream();
        close_output_at_write(4);
        u_spi.write(COMMAND, $urandom_range(1) ? CMD_CORE_RESET : CMD_LINK_RESET);
        #2000;
        expect_register("IRQ_STATUS after an abort", IRQ_STATUS, 16'h0010, 16'h0010);
        u_spi.write(IRQ_STATUS, 16'h00FF);
      end
      run_pass(cases[order]);
    end
    u_link.ready_mode = 0;
  endtask

  // SATURATION through a saturating page, the commands and passes that leave it, and the next accepted
  // ANALYSIS, which clears it. saturation_sequence/flags.hex gives the model's reading before the sequence,
  // right after each command and after each pass.
  task automatic saturation_sequence();
    logic [23:0] flags [10];
    for (int i = 0; i < 10; i++)
      flags[i] = END_ENTRY;
    $readmemh("tests/cases/saturation_sequence/flags.hex", flags);
    if (flags[7] !== END_ENTRY || flags[6][22:16] !== SATURATION) begin
      report("tests/cases/saturation_sequence/flags.hex does not hold seven readings of SATURATION");
      return;
    end
    $display("NOTE at %0.1f ns: saturation sequence, SATURATION expected %0d %0d %0d %0d %0d %0d %0d", $realtime,
             flags[0][0], flags[1][0], flags[2][0], flags[3][0], flags[4][0], flags[5][0], flags[6][0]);
    if (saturation_flag !== flags[0][0])
      report("SATURATION from earlier passes differs from its reading before the sequence");
    expect_saturation("SATURATION before the saturating page", flags[0][0]);

    // Saturate a bin
    probe_saturation = 1'b1;
    probe_flag = flags[1][0];
    run_pass("saturation_set");
    if (saturation_flag !== flags[2][0])
      report("saturation_set/result.hex and saturation_sequence/flags.hex disagree");
    leave_saturation(flags[2][0]);

    // Clear it with the next accepted ANALYSIS, whose page fills every bin 511 to exactly 65535
    probe_saturation = 1'b1;
    probe_flag = flags[3][0];
    run_pass("saturation_exact");
    if (saturation_flag !== flags[4][0])
      report("saturation_exact/result.hex and saturation_sequence/flags.hex disagree");

    // Accept ANALYSIS while the profile memories' output registers hold the full bins and the write stage
    // the last block's count
    probe_saturation = 1'b1;
    probe_flag = flags[5][0];
    run_pass("saturation_none");
    if (saturation_flag !== flags[6][0])
      report("saturation_none/result.hex and saturation_sequence/flags.hex disagree");
  endtask

  // Check that a write to SATURATION, core and link resets, BIST, refused commands and a rotation pass
  // leave it
  task automatic leave_saturation(input bit flag);
    logic [6:0] neighbours [12] = '{IRQ_STATUS, BIST_FAIL, REVISION, 7'h0F, 7'h17, 7'h27, 7'h47, STATUS,
                                    IRQ_ENABLE, LINE_PIXELS, THRESHOLD, 7'h48};
    logic [15:0] earlier [12];
    logic [15:0] expected;
    int cycles;

    // Read the addresses one bit away while the flag is set. TAN7 is made even first, so that a read of
    // 0x47 that took in the flag would show.
    set_register(7'(TAN0 + 7), 16'hFECE);
    foreach (neighbours[i]) begin
      u_spi.read(neighbours[i], earlier[i]);
      expected = (neighbours[i] >= LINE_PIXELS) ? shadow[neighbours[i]] : 16'h0000;
      if ((neighbours[i] == IRQ_STATUS || neighbours[i] == BIST_FAIL || neighbours[i] >= LINE_PIXELS)
          && earlier[i] !== expected)
        report($sformatf("0x%02h reads 0x%04h while SATURATION is set, expected 0x%04h", neighbours[i],
                         earlier[i], expected));
    end

    // Write every bit and none
    u_spi.write(SATURATION, 16'hFFFF);
    expect_saturation("SATURATION after a write of 0xFFFF", flag);
    u_spi.write(SATURATION, 16'h0000);
    expect_saturation("SATURATION after a write of 0", flag);
    foreach (neighbours[i])
      expect_register("register after writes to SATURATION", neighbours[i], earlier[i], 16'hFFFF);

    // Core and link resets
    u_spi.write(COMMAND, CMD_CORE_RESET);
    #2000;
    expect_saturation("SATURATION after CORE_RESET", flag);
    u_spi.write(COMMAND, CMD_LINK_RESET);
    #2000;
    expect_saturation("SATURATION after LINK_RESET", flag);
    expect_register("IRQ_STATUS after resets while idle", IRQ_STATUS, 16'h0000, 16'h00FF);

    // BIST, with ANALYSIS refused while it runs
    handler_start();
    u_spi.write(COMMAND, CMD_BIST);
    u_spi.write(COMMAND, CMD_ANALYSIS);
    expect_saturation("SATURATION after ANALYSIS refused in BIST", flag);
    count_bist(12006, 8.0 * core_period + 60.0, cycles);
    #2000;
    handler_stop();
    if (!irq_seen[REFUSED] || !irq_seen[BIST_DONE])
      report($sformatf("BIST with ANALYSIS: interrupt causes 0x%02h, expected BIST_DONE and REFUSED", irq_seen));
    bist_passed = 1'b1;
    expect_saturation("SATURATION after BIST", flag);

    // A rotation pass, with ANALYSIS refused in mid-pass
    load_case("identity");
    start_pass();
    while (u_link.send_index < u_link.send_count / 2)
      #100;
    u_spi.write(COMMAND, CMD_ANALYSIS);
    expect_saturation("SATURATION after ANALYSIS refused in a rotation pass", flag);
    irq_allowed = 8'h01 << REFUSED;
    finish_pass("identity with ANALYSIS refused");
    irq_allowed = 8'h00;
    if (!irq_seen[REFUSED])
      report("ANALYSIS in a rotation pass was not refused");
    if (saturation_flag !== flag)
      report("the bench changed its SATURATION over a rotation pass");
  endtask

  // The saturation sequence, then a chip reset that clears SATURATION and a bin filled to exactly 65535
  task automatic test_saturation();
    power_up();
    u_link.skid = 8;
    saturation_sequence();
    run_pass("saturation_set");
    chip_reset(100.0);
    #1;
    expect_saturation("SATURATION after rst_n", 1'b0);
    check_ready_return("rst_n release", reset_end + 10 * 20.0);
    run_pass("saturation_exact");
  endtask

  // Check that li_ready stays low while li_clk is stopped after a core reset
  real stopped_low_from = 0.0;
  real stopped_low_to = 0.0;
  real stopped_reset_edge = 0.0;

  always @(posedge core_clk or li_ready)
    if ($realtime >= stopped_low_from && $realtime < stopped_low_to && li_ready !== 1'b0) begin
      report($sformatf("li_ready is high with li_clk stopped, %0.1f ns after the 24th edge of CORE_RESET",
                       $realtime - stopped_reset_edge));
      stopped_low_to = 0.0;
    end

  // Stop li_clk after a rotation pass, reset the core, accept ANALYSIS and start li_clk again
  task automatic restart_trial(input int trial, input real offset);
    real reset_edge;
    real command_edge;
    real restart;
    logic [15:0] value;
    $display("NOTE at %0.1f ns: restart trial %0d, li_clk to rise %0.1f ns after a rising edge of core_clk",
             $realtime, trial, offset);

    // Run a rotation pass after a chip reset
    chip_reset(100.0);
    #1000;
    check_ready_return("rst_n release", reset_end + 10 * 20.0);
    u_link.skid = 8;
    run_pass("identity");

    // Stop li_clk once the SoC has taken the last output pixel
    u_link.stop_clock();
    #1000;

    // Reset the core
    u_spi.write(COMMAND, CMD_CORE_RESET);
    reset_edge = u_spi.last_write_edge;
    stopped_reset_edge = reset_edge;
    stopped_low_from = reset_edge + 6.0 * core_period + 20.0;
    stopped_low_to = 1.0e18;
    #(reset_edge + 1000.0 - $realtime);
    expect_register("STATUS after CORE_RESET with li_clk stopped", STATUS, 16'h0000,
                    16'(1 << LINK_READY) | 16'(1 << BUSY));
    expect_register("IRQ_STATUS after CORE_RESET while idle", IRQ_STATUS, 16'h0000, 16'h00FF);

    // Start an analysis pass, which must wait for li_clk
    u_link.skid = 1;
    load_case("analysis_edge");
    start_pass();
    command_edge = u_spi.last_write_edge;
    u_spi.read(STATUS, value);
    if (!value[BUSY] || value[LINK_READY])
      report($sformatf("STATUS reads 0x%04h after ANALYSIS with li_clk stopped, expected BUSY without LINK_READY",
                       value));
    u_spi.read(IRQ_STATUS, value);
    if (value[REFUSED] || irq_seen[REFUSED])
      report("ANALYSIS with li_clk stopped was refused");

    // Start li_clk 20 to 40 us after ANALYSIS, at the trial's offset from core_clk
    #(command_edge + 20000.0 + 8000.0 * trial - $realtime);
    @(posedge core_clk);
    #(2.0 * core_period_seen + offset - 10.0);
    restart = $realtime;
    stopped_low_to = 0.0;
    $display("NOTE at %0.1f ns: li_ready %b, %0.1f us after CORE_RESET and %0.1f us after ANALYSIS", $realtime,
             li_ready, (restart - reset_edge) / 1000.0, (restart - command_edge) / 1000.0);
    u_link.start_clock();

    // Check li_ready after the restart, then the pass
    #(restart + 10.0 + 10 * 20.0 - $realtime);
    reset_end = restart;
    check_ready_return("the restart of li_clk", restart + 10.0 + 10 * 20.0);
    if (u_link.sent_in_pass == 0)
      report("the SoC sent no pixel within 10 link periods of the restart");
    else
      $display("NOTE at %0.1f ns: li_ready rose %0.1f ns after the first rising edge, first pixel at rising edge %0d",
               $realtime, ready_rose - restart - 10.0, int'((u_link.first_time - restart - 10.0) / 20.0) + 1);

    // Finish the pass, or end it at a marker error without waiting for ANALYSIS_DONE
    while (!irq_seen[PROTOCOL_ERROR] && !irq_seen[ANALYSIS_DONE] && !u_link.stream_done())
      #100;
    if (irq_seen[PROTOCOL_ERROR]) begin
      report($sformatf("PROTOCOL_ERROR after the restart of li_clk, %0d pixels sent", u_link.send_index));
      while (!u_link.stream_done())
        #100;
      #3000;
      handler_stop();
      u_link.stop_stream();
    end else begin
      finish_pass("analysis_edge after the restart of li_clk");
    end
    u_link.skid = 8;
  endtask

  // Core resets with li_clk stopped, at three offsets of the restart from core_clk
  task automatic test_link_restart();
    real offsets [3] = '{1.0, 3.8, 6.6};
    power_up();
    foreach (offsets[i])
      restart_trial(i, offsets[i]);
  endtask

  // Zero angle, negative angle and partial blocks
  task automatic test_identity();
    power_up();
    run_pass("identity");
    run_pass("rotate_neg");
    run_pass("analysis_edge");
  endtask

  // Choose the run
  initial begin
    int trials;
    int kinds [4];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("base_layers=%d", base_layers));
    void'($urandom(seed));
    trials = 6;
    void'($value$plusargs("trials=%d", trials));
    $display("NOTE: test %s, seed %0d, core period %0.3f ns, REVISION expected 0x%04h (BASE_LAYERS %0d, metal revision %0d)",
             test_name, seed, core_period, {8'(base_layers), 8'(revision)}, base_layers, revision);
    case (test_name)
      "workload":      test_workload();
      "bist":          test_bist();
      "bist_reset":    test_bist_reset();
      "reset_chip", "reset_core", "reset_link", "reset_spi": begin
        if (test_name == "reset_chip")
          kinds = '{0, 0, 0, 0};
        else if (test_name == "reset_core")
          kinds = '{1, 0, 0, 0};
        else if (test_name == "reset_link")
          kinds = '{2, 0, 0, 0};
        else
          kinds = '{5, 3, 4, 6};
        test_resets(kinds, (test_name == "reset_spi") ? 4 : 1, trials);
      end
      "backpressure":  test_backpressure();
      "spi":           test_spi();
      "protocol":      test_protocol(trials);
      "identity":      test_identity();
      "saturation":    test_saturation();
      "link_restart":  test_link_restart();
      "random":        test_random();
      default:         report($sformatf("unknown test %s", test_name));
    endcase
    #1000;
    finish_run();
  end

endmodule
