// SATURATION timing around an accepted ANALYSIS
`timescale 1ns/1ps
module flag_timing_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        req_toggle = 1'b0;
  logic        req_write = 1'b0;
  logic [6:0]  req_addr = '0;
  logic [15:0] req_wdata = '0;
  logic        ack_toggle;
  logic [15:0] rdata;
  logic        command_valid;
  logic [4:0]  command;
  logic        acc_write_valid = 1'b0;
  logic [15:0] acc_write_value = '0;
  logic [8:0]  acc_write_weight = '0;
  logic [3:0]  pass_state;
  int          errors = 0;
  int          cycle = 0;
  int          accept_cycle = -1;
  int          read_cycle = -1;

  regfile u_regfile (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .req_toggle(req_toggle), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack_toggle(ack_toggle), .rdata(rdata), .command_valid(command_valid), .command(command),
    .line_pixels(), .page_lines(), .threshold(), .bin_offset(), .tan(), .strip_rows(), .strip_count(),
    .step1(), .step2(), .step3(), .start1(), .start2(), .start3(), .coef_index(), .coef_write(),
    .coef_wdata(), .coef_rdata(9'd0), .pass_busy(1'b0), .pass_analysis(1'b0), .pass_rotation(1'b0),
    .link_ready(1'b0), .link_overrun(1'b0), .protocol(1'b0), .bist_running(1'b0), .bist_done(1'b0),
    .bist_fail(9'd0), .revision(8'h01), .base_layers(8'h06), .irq_events(8'h00), .peak(4'd0),
    .score_prev(51'd0), .score_peak(51'd0), .score_next(51'd0), .irq(),
    .acc_write_valid(acc_write_valid), .acc_write_value(acc_write_value),
    .acc_write_weight(acc_write_weight), .pass_state(pass_state)
  );

  pass_ctrl u_pass_ctrl (
    .clk(clk), .rst_n(rst_n), .command_valid(command_valid), .command(command),
    .line_pixels(14'd16), .page_lines(14'd16), .strip_rows(14'd64), .strip_count(8'd1),
    .start1(32'd0), .start2(32'd0), .start3(32'd0),
    .in_valid(1'b0), .in_ready(), .in_data(26'd0), .in_empty(1'b1), .out_push(1'b0), .out_empty(1'b1),
    .ana_valid(), .ana_ready(1'b0), .rot_valid(), .rot_ready(1'b0), .pixel(), .pixel_line(), .pixel_page(),
    .start_analysis(), .clear_done(1'b0), .acc_done(1'b0), .start_score(), .score_done(1'b0),
    .strip_start1(), .strip_start2(), .strip_start3(), .pipe_reset_req(), .link_reset_req(),
    .fifo_reset_req(), .analysis_enable(), .rotation_enable(), .analysis_logic_enable(),
    .rotation_logic_enable(), .bist_start(), .bist_running(1'b0), .bist_analysis_close(1'b0),
    .bist_rotation_close(1'b0), .overrun_toggle(1'b0), .clamp_error(1'b0), .busy(), .analysis(),
    .rotation(), .link_overrun(), .protocol(), .irq_events(), .pass_state(pass_state)
  );

  wire flag = u_regfile.u_saturation_flag.saturated;

  // Number the cycles, and note the acceptance and each read's sampling cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_pass_ctrl.accept_pass && u_pass_ctrl.want_analysis)
      accept_cycle = cycle;
    if (u_regfile.op_valid && !u_regfile.op_write)
      read_cycle = cycle;
  end

  task automatic fail(input string what);
    $display("ERROR at %0t: %s", $time, what);
    errors++;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    acc_write_valid = 1'b0;
    req_toggle = 1'b0;
    accept_cycle = -1;
    read_cycle = -1;
    #23 rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic request(input bit write, input logic [6:0] addr, input logic [15:0] data);
    @(negedge clk);
    req_write = write;
    req_addr = addr;
    req_wdata = data;
    req_toggle = ~req_toggle;
  endtask

  // Hold a saturating write of the accumulator's write stage for one cycle
  task automatic saturating_write();
    @(negedge clk);
    acc_write_valid = 1'b1;
    acc_write_value = 16'hFFFF;
    acc_write_weight = 9'd1;
    @(negedge clk);
    acc_write_valid = 1'b0;
  endtask

  initial begin
    // Put a saturating write in the cycle that accepts ANALYSIS. It sets the flag at the edge that ends that
    // cycle, and the clear of the next cycle takes it back, so the flag reads 0 from cycle A+2 on.
    $display("Case 1: saturating write in the cycle that accepts ANALYSIS");
    chip_reset();
    request(1'b1, 7'h01, 16'h0001);
    wait (command_valid === 1'b1);
    @(negedge clk);
    acc_write_valid = 1'b1;
    acc_write_value = 16'hFFFF;
    acc_write_weight = 9'd1;
    for (int after = 1; after <= 4; after++) begin
      @(negedge clk);
      acc_write_valid = 1'b0;
      $display("  cycle A+%0d: state %0d, flag %0b", cycle - accept_cycle, pass_state, flag);
      if (flag !== (after == 1))
        fail($sformatf("the flag is %0b in cycle A+%0d after the acceptance, expected %0b", flag,
                       cycle - accept_cycle, after == 1));
    end

    // Put a saturating write in the cycle after the acceptance, in which the clear acts. The clear wins.
    $display("Case 1b: saturating write in the cycle of the clear");
    chip_reset();
    saturating_write();
    request(1'b1, 7'h01, 16'h0001);
    wait (command_valid === 1'b1);
    @(negedge clk);
    @(negedge clk);
    acc_write_valid = 1'b1;
    acc_write_value = 16'hFFFF;
    acc_write_weight = 9'd1;
    for (int after = 2; after <= 4; after++) begin
      @(negedge clk);
      acc_write_valid = 1'b0;
      $display("  cycle A+%0d: state %0d, flag %0b", cycle - accept_cycle, pass_state, flag);
      if (flag !== 1'b0)
        fail($sformatf("the flag is %0b in cycle A+%0d after the acceptance, expected 0", flag, cycle - accept_cycle));
    end

    // Set the flag, accept ANALYSIS and read 0x07 as early as the request path allows
    $display("Case 2: earliest read of 0x07 after an accepted ANALYSIS");
    chip_reset();
    saturating_write();
    repeat (2) @(posedge clk);
    request(1'b1, 7'h01, 16'h0001);
    wait (u_regfile.req_taken == req_toggle);
    request(1'b0, 7'h07, 16'h0000);
    @(posedge clk iff u_regfile.op_valid === 1'b1 && u_regfile.op_write === 1'b0);
    #1;
    $display("  read sampled at the edge that ends cycle A+%0d: bit 0 is %0b", read_cycle - accept_cycle, rdata[0]);
    if (rdata[0] !== 1'b0)
      fail("the first read after the acceptance returns 1");

    // Move the sampling edge of a read across the edge at which a saturating write sets the flag
    $display("Case 3: read of 0x07 around the set edge");
    for (int offset = -1; offset <= 1; offset++) begin
      int write_cycle;
      chip_reset();
      request(1'b0, 7'h07, 16'h0000);
      repeat (2 + offset) @(posedge clk);
      @(negedge clk);
      acc_write_valid = 1'b1;
      acc_write_value = 16'hFFFF;
      acc_write_weight = 9'd1;
      write_cycle = cycle;
      @(negedge clk);
      acc_write_valid = 1'b0;
      wait (ack_toggle == req_toggle);
      #1;
      $display("  write in cycle W, read sampled at the edge that ends cycle W%+0d: bit 0 is %0b",
               read_cycle - write_cycle, rdata[0]);
      if (rdata[0] !== (read_cycle > write_cycle))
        fail($sformatf("a read sampled at the end of cycle W%+0d returns %0b", read_cycle - write_cycle, rdata[0]));
    end

    if (errors == 0)
      $display("FLAG TIMING PASS");
    else
      $display("FLAG TIMING FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
