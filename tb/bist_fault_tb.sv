// Memory BIST fault testbench
`timescale 1ns/1ps
module bist_fault_tb;

  // Registers and bits
  localparam logic [6:0] COMMAND    = 7'h01;
  localparam logic [6:0] STATUS     = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] BIST_FAIL  = 7'h05;

  localparam logic [15:0] CMD_BIST = 16'h0004;

  localparam int BIST_RUNNING = 3;
  localparam int BIST_PASS    = 4;
  localparam int LINK_READY   = 5;
  localparam int BIST_DONE    = 2;
  localparam int REFUSED      = 5;

  localparam int BIST_LIMIT = 12000;
  localparam int WORD_READS = 5;

  // Sessions in rising edges of core_clk after the start of BIST, the third
  // edge after the release of rst_n, and the memories of the second session
  localparam int FIRST_SESSION [2] = '{11, 5130};
  localparam int SECOND_SESSION_SPAN [2] = '{5132, 10251};
  localparam int SESSION_ACCESSES = 5120;
  localparam logic [8:0] SECOND_SESSION = 9'h00F;
  localparam int BIST_PIN_EDGES = 10260;
  localparam int BIST_COMMAND_PERIODS = 10257;
  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 20.0;

  // Pins
  logic        core_clk = 1'b0;
  logic        li_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [11:0] li_data = '0;
  logic        li_valid = 1'b0;
  logic        li_line = 1'b0;
  logic        li_page = 1'b0;
  logic        lo_ready = 1'b1;
  wire         li_ready;
  wire         lo_clk;
  wire  [11:0] lo_data;
  wire         lo_valid;
  wire         lo_line;
  wire         lo_page;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;

  logic [15:0] expect_fail = 16'h0000;
  logic        stuck = 1'b0;
  int          errors = 0;

  deskew_chip dut (.*);

  spi_host u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2.0) li_clk = ~li_clk;

  // Hold the memory output bit named by FAULT_NET from time 0 until the last
  // BIST, or with +fault_word=N only while it gives word N, and with
  // +fault_read=K only at the K-th read of that word in each BIST. The define
  // carries the whole path because a flat netlist's escaped instance name must
  // be followed by a space before .A_DOUT.
  int fault_word = -1;
  int fault_read = -1;
  bit fault_on = 1'b1;
  int word_reads = 0;

`ifdef FAULT_NET
  initial begin
    void'($value$plusargs("stuck=%b", stuck));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_read=%d", fault_read));
    if (fault_word < 0)
      force `FAULT_NET = stuck;
  end
`endif

`ifdef FAULT_CLK
  // Follow the reads at the macro's BIST port, whose pins FAULT_CLK, FAULT_EN,
  // FAULT_MEN, FAULT_REN and FAULT_ADDR name. Take each request at the falling
  // edge before the macro samples it, and force or release the bit at the
  // falling edge after, once the macro has put the word out. The bit stays as
  // it is between reads, as the macro's output does.
  bit read_pending = 1'b0;
  bit read_faulty = 1'b0;

  always @(negedge `FAULT_CLK) begin
    if (read_pending && read_faulty)
      word_reads++;
    if (fault_on && fault_word >= 0) begin
      if (read_pending && read_faulty && (fault_read < 0 || word_reads == fault_read))
        force `FAULT_NET = stuck;
      else if (read_pending)
        release `FAULT_NET;
    end
    read_pending = `FAULT_EN === 1'b1 && `FAULT_MEN === 1'b1 && `FAULT_REN === 1'b1;
    read_faulty = `FAULT_ADDR === 9'(fault_word);
  end
`endif

  // Let the memory output follow the macro again
  task automatic release_fault();
    fault_on = 1'b0;
`ifdef FAULT_NET
    release `FAULT_NET;
`endif
  endtask

  // Count the rising edges of core_clk, and place the fall of bist_done at
  // the last one, read at the next falling edge
  int core_cycles = 0;
  int fall_edge = -1;

  always @(posedge core_clk)
    core_cycles++;

  always @(negedge bist_done)
    if (rst_n === 1'b1) begin
      @(negedge core_clk);
      fall_edge = core_cycles;
    end

  // Record, for every memory, each edge of its clock and whether its BIST
  // port took an access there. The enable is read at the falling edge before,
  // and the edge is counted at the falling edge after, so that neither depends
  // on the order of events at the edge.
  bit enable_before [9];
  bit pulsed [9];
  bit accessed [9];
  int clock_edges [9][$];
  bit access_edges [9][$];

`define WATCH(index, clock, enable) \
  always @(posedge clock) begin \
    pulsed[index] = 1'b1; \
    accessed[index] = enable_before[index]; \
  end \
  always @(negedge core_clk) \
    enable_before[index] = (enable) === 1'b1;

`ifdef FAULT_SITES
  `include "fault_sites.svh"
`endif

  always @(negedge core_clk)
    for (int m = 0; m < 9; m++)
      if (pulsed[m]) begin
        clock_edges[m].push_back(core_cycles);
        access_edges[m].push_back(accessed[m]);
        pulsed[m] = 1'b0;
      end

  task automatic clear_schedule();
    for (int m = 0; m < 9; m++) begin
      clock_edges[m].delete();
      access_edges[m].delete();
    end
  endtask

  // Check that each memory was accessed at every edge of its session's span
  // and at no other, and that its clock stopped in the other session's span.
  // With no start given, take it from the first access.
  task automatic check_schedule(input string run, input int start_edge);
    int first_access;
    int misses;
    misses = 0;
    if (start_edge < 0) begin
      first_access = -1;
      for (int m = 0; m < 9; m++)
        foreach (clock_edges[m][i])
          if (access_edges[m][i] && (first_access < 0 || clock_edges[m][i] < first_access))
            first_access = clock_edges[m][i];
      start_edge = first_access - FIRST_SESSION[0];
    end
    for (int m = 0; m < 9; m++) begin
      int own [2];
      int other [2];
      int accesses;
      int outside;
      int stray;
      own = SECOND_SESSION[m] ? '{start_edge + SECOND_SESSION_SPAN[0], start_edge + SECOND_SESSION_SPAN[1]}
                              : '{start_edge + FIRST_SESSION[0], start_edge + FIRST_SESSION[1]};
      other = SECOND_SESSION[m] ? '{start_edge + FIRST_SESSION[0], start_edge + FIRST_SESSION[1]}
                                : '{start_edge + SECOND_SESSION_SPAN[0], start_edge + SECOND_SESSION_SPAN[1]};
      accesses = 0;
      outside = 0;
      stray = 0;
      foreach (clock_edges[m][i]) begin
        if (access_edges[m][i]) begin
          accesses++;
          if (clock_edges[m][i] < own[0] || clock_edges[m][i] > own[1])
            outside++;
        end
        if (clock_edges[m][i] >= other[0] && clock_edges[m][i] <= other[1])
          stray++;
      end
      if (accesses != SESSION_ACCESSES || outside != 0 || stray != 0) begin
        misses++;
        report($sformatf("%s: memory %0d had %0d BIST accesses, %0d of them outside edges %0d to %0d, and %0d clock edges in the other session's span",
                         run, m, accesses, outside, own[0] - start_edge, own[1] - start_edge, stray));
      end
    end
    if (misses == 0)
      $display("SCHEDULE %s ok", run);
  endtask

  // Report a failure
  function automatic void report(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Stop a run that hangs
  initial begin
    #400us;
    report("watchdog: no verdict after 400 us");
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + u_spi.errors;
    $display("%0.1f us simulated, %0d SPI frames", $realtime / 1000.0, u_spi.frames);
    if (total == 0) begin
      $display("BIST FAULT PASS");
    end else begin
      $display("BIST FAULT FAIL: %0d errors", total);
      $error("BIST fault run failed");
    end
    $finish;
  endtask

  // Count the rising edges of core_clk up to the one that raises bist_done.
  // Sample at falling edges, so that the count does not depend on the order
  // of events at a rising edge.
  task automatic wait_bist(output int cycles);
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (bist_done !== 1'b1)
      report($sformatf("bist_done did not rise within %0d core cycles", BIST_LIMIT));
  endtask

  task automatic check_length(input string run, input int cycles, input int expected);
    if (cycles != expected)
      report($sformatf("%s: bist_done rose %0d core cycles after the start, expected %0d", run, cycles, expected));
  endtask

  // Read BIST_FAIL and STATUS, check them and print one result line
  task automatic check_result(input string run, input int cycles, input logic [15:0] expected);
    logic [15:0] fail;
    logic [15:0] status;
    logic        pass_expected;
    pass_expected = expected == 16'h0000;
    u_spi.read(BIST_FAIL, fail);
    u_spi.read(STATUS, status);
    $display("RESULT %s cycles=%0d bist_fail=0x%04h bist_pass=%b expected_fail=0x%04h word_reads=%0d",
             run, cycles, fail, status[BIST_PASS], expected, (fault_word >= 0) ? word_reads : -1);
    if (fault_word >= 0 && word_reads != WORD_READS)
      report($sformatf("%s: the macro's BIST port read word %0d %0d times, expected %0d", run, fault_word,
                       word_reads, WORD_READS));
    if (fail !== expected)
      report($sformatf("%s: BIST_FAIL reads 0x%04h, expected 0x%04h", run, fail, expected));
    if (status[BIST_PASS] !== pass_expected)
      report($sformatf("%s: STATUS reads 0x%04h, BIST_PASS should be %b", run, status, pass_expected));
    if (status[BIST_RUNNING] !== 1'b0)
      report($sformatf("%s: STATUS reads 0x%04h, BIST_RUNNING is still set", run, status));
  endtask

  initial begin
    int cycles;
    int polls;
    int release_edge;
    logic [15:0] value;

    if (!$value$plusargs("expect_fail=%h", expect_fail))
      report("no +expect_fail given");
    void'($value$plusargs("stuck=%b", stuck));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_read=%d", fault_read));
`ifndef FAULT_CLK
    if (fault_word >= 0)
      report("+fault_word given without the macro's BIST pins");
`endif
`ifdef FAULT_NET
    if (fault_word >= 0 && fault_read > 0)
      $display("Fault: one A_DOUT bit held at %b at read %0d of word %0d, BIST_FAIL expected 0x%04h", stuck,
               fault_read, fault_word, expect_fail);
    else if (fault_word >= 0)
      $display("Fault: one A_DOUT bit held at %b while word %0d is read, BIST_FAIL expected 0x%04h", stuck,
               fault_word, expect_fail);
    else
      $display("Fault: one A_DOUT bit held at %b, BIST_FAIL expected 0x%04h", stuck, expect_fail);
`else
    $display("No fault injected, BIST_FAIL expected 0x%04h", expect_fail);
`endif

    // Start BIST from the pins in bist mode
    #200;
    @(negedge core_clk);
    rst_n = 1'b1;
    release_edge = core_cycles;
    $display("At %0.1f ns: rst_n released with test_mode 1 and scan_en 0", $realtime);
    wait_bist(cycles);
    $display("At %0.1f ns: bist_done after %0d core cycles from the release", $realtime, cycles);
    check_length("pins", cycles, BIST_PIN_EDGES);
    check_schedule("pins", release_edge + 3);

    // Read the result in func mode with rst_n kept high, since a chip reset clears it
    #100;
    test_mode = 1'b0;
    #500;
    if (bist_done !== 1'b1)
      report("bist_done fell when test_mode returned to 0");
    check_result("pins", cycles, expect_fail);

    // Reset the chip in func mode
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    $display("At %0.1f ns: chip reset in func mode", $realtime);
    #1;
    if (bist_done !== 1'b0)
      report("bist_done is high after the chip reset");
    polls = 0;
    do begin
      u_spi.read(STATUS, value);
      polls++;
    end while (!value[LINK_READY] && polls < 20);
    if (!value[LINK_READY])
      report($sformatf("STATUS reads 0x%04h, LINK_READY not set after reset", value));
    u_spi.read(BIST_FAIL, value);
    if (value !== 16'h0000)
      report($sformatf("BIST_FAIL reads 0x%04h after the chip reset, expected 0", value));

    // Start BIST over SPI
    u_spi.write(IRQ_ENABLE, 16'h0024);
    word_reads = 0;
    clear_schedule();
    u_spi.write(COMMAND, CMD_BIST);
    $display("At %0.1f ns: COMMAND.BIST written", $realtime);
    wait_bist(cycles);
    $display("At %0.1f ns: bist_done after %0d core cycles from the end of the frame", $realtime, cycles);
    polls = 0;
    while (irq !== 1'b1 && polls < 16) begin
      @(posedge core_clk);
      polls++;
    end
    if (irq !== 1'b1)
      report("irq is low 16 core cycles after bist_done");
    u_spi.read(IRQ_STATUS, value);
    if (!value[BIST_DONE] || value[REFUSED])
      report($sformatf("IRQ_STATUS reads 0x%04h, expected BIST_DONE without REFUSED", value));
    check_schedule("spi", -1);
    check_result("spi", cycles, expect_fail);

    // Release the fault and run BIST again, which must clear the last result
    release_fault();
    u_spi.write(IRQ_STATUS, 16'h00FF);
    word_reads = 0;
    clear_schedule();
    fall_edge = -1;
    u_spi.write(COMMAND, CMD_BIST);
    $display("At %0.1f ns: fault released, COMMAND.BIST written", $realtime);
    polls = 0;
    while (bist_done !== 1'b0 && polls < 100) begin
      @(negedge core_clk);
      polls++;
    end
    if (bist_done !== 1'b0)
      report("bist_done did not fall within 100 core cycles of COMMAND.BIST");
    wait_bist(cycles);
    $display("At %0.1f ns: bist_done after %0d core cycles from its fall", $realtime, cycles);
    check_length("clear", cycles, BIST_COMMAND_PERIODS);
    if (fall_edge < 0)
      report("clear: no fall of bist_done placed");
    check_schedule("clear", fall_edge);
    check_result("clear", cycles, 16'h0000);

    finish_run();
  end

endmodule
