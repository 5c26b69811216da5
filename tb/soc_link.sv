// SoC side of both pixel links
`timescale 1ns/1ps
module soc_link (
  output logic        li_clk,
  output logic [11:0] li_data,
  output logic        li_valid,
  output logic        li_line,
  output logic        li_page,
  input  logic        li_ready,
  input  logic        lo_clk,
  input  logic [11:0] lo_data,
  input  logic        lo_valid,
  input  logic        lo_line,
  input  logic        lo_page,
  output logic        lo_ready
);

  localparam int DEPTH = 1 << 18;
  localparam logic [27:0] END_WORD = 28'hFFFFFFF;
  localparam logic [27:0] EMPTY_WORD = 28'hEEEEEEE;

  int errors = 0;
  bit checking = 1'b0;

  // Input stream state
  logic [27:0] send_words [DEPTH];
  int  send_count = 0;
  int  send_index = 0;
  bit  sending = 1'b0;
  int  skid = 8;
  bit  ignore_ready = 1'b0;
  bit  idle_noise = 1'b0;
  int  gap_percent = 0;
  int  strips_allowed = 0;
  int  pages_sent = 0;
  int  junk_count = 0;
  int  corrupt_index = -1;
  logic [1:0] corrupt_flip = '0;
  logic [8:0] ready_history = '0;
  logic [11:0] low_half = '0;
  real first_time = 0.0;
  real last_time = 0.0;
  int  sent_in_pass = 0;
  int  junk_sent = 0;
  int  ready_low_cycles = 0;
  int  guard_wait_cycles = 0;

  // Output stream state
  logic [27:0] expect_words [DEPTH];
  int  expect_count = 0;
  int  receive_index = 0;
  int  receive_limit = 0;
  bit  check_values = 1'b1;
  int  mismatches = 0;
  int  received_total = 0;
  int  truncated = 0;
  int  uncompared = 0;
  real compare_until = 1.0e18;
  int  after_fall = 0;
  int  most_after_fall = 0;
  real last_receive_time = 0.0;

  // lo_ready state
  int  ready_mode = 0;
  int  ready_percent = 100;
  int  burst_max = 1;
  int  burst_left = 0;
  logic ready_level = 1'b1;

  // Receiver state
  logic [11:0] high_half = '0;
  logic        pending = '0;
  logic        pending_line = '0;
  logic        pending_page = '0;
  logic        ready_at_rise = '0;
  real         rise_time = 0.0;
  real         last_lo_rise = 0.0;

  initial begin
    li_clk   = 1'b0;
    li_data  = '0;
    li_valid = 1'b0;
    li_line  = 1'b0;
    li_page  = 1'b0;
    lo_ready = 1'b1;
    ready_history = '0;
  end

  // Link clock control
  bit  clock_enable = 1'b1;
  bit  clock_stopped = 1'b0;

  // Forwarded link clock, 20 ns period from time 0
  initial begin
    forever begin
      #10;
      li_clk = ~li_clk;

      // Hold it low after a falling edge while a run has it stopped
      if (!li_clk && !clock_enable) begin
        clock_stopped = 1'b1;
        wait (clock_enable);
        clock_stopped = 1'b0;
      end
    end
  end

  // Stop li_clk low at its next falling edge
  task automatic stop_clock();
    clock_enable = 1'b0;
    wait (clock_stopped);
    $display("NOTE at %0.1f ns: li_clk stopped low", $realtime);
  endtask

  // Start li_clk again, with its first rising edge 10 ns from now
  // The SoC forgets the li_ready levels from before the stop, so that with a skid of S its first pixel waits
  // for li_ready high at an edge after the restart.
  task automatic start_clock();
    if (!clock_stopped) begin
      errors++;
      $display("ERROR at %0.1f ns: li_clk restarted while it was running", $realtime);
      clock_enable = 1'b1;
      return;
    end
    ready_history = '0;
    clock_enable = 1'b1;
    $display("NOTE at %0.1f ns: li_clk starts, first rising edge at %0.1f ns", $realtime, $realtime + 10.0);

    // Choose the first pixel, as a falling edge would
    #5;
    choose_pixel();
  endtask

  // Load a stream file, checking its format and terminator
  logic [27:0] words [DEPTH];

  task automatic load_words(input string path, output int count, input bit to_expect);
    for (int i = 0; i < DEPTH; i++)
      words[i] = EMPTY_WORD;
    $readmemh(path, words);
    count = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (words[i] == END_WORD) begin
        count = i;
        break;
      end
      if (words[i][27:26] != 2'b00) begin
        errors++;
        $display("ERROR at %0.1f ns: %s line %0d holds %h, not a pixel word", $realtime, path, i + 1, words[i]);
        break;
      end
    end
    if (count < 0) begin
      errors++;
      $display("ERROR at %0.1f ns: %s is missing or has no terminator", $realtime, path);
      count = 0;
    end
    for (int i = 0; i < count; i++) begin
      if (to_expect)
        expect_words[i] = words[i];
      else
        send_words[i] = words[i];
    end
  endtask

  // Prepare one pass on both links
  task automatic load_pass(input string in_path, input string out_path);
    sending = 1'b0;
    load_words(in_path, send_count, 1'b0);
    load_words(out_path, expect_count, 1'b1);
    send_index = 0;
    pages_sent = 0;
    sent_in_pass = 0;
    ready_low_cycles = 0;
    guard_wait_cycles = 0;
    receive_index = 0;
    receive_limit = expect_count;
    mismatches = 0;
    truncated = 0;
    uncompared = 0;
    compare_until = 1.0e18;
    check_values = 1'b1;
  endtask

  // Offer a few pixels outside any pass, the first with both markers
  task automatic offer_junk(input int count);
    junk_sent = 0;
    junk_count = count;
  endtask

  // Start and stop the input stream
  task automatic start_stream();
    sending = 1'b1;
  endtask

  task automatic stop_stream();
    sending = 1'b0;
  endtask

  function automatic bit stream_done();
    return send_index >= send_count;
  endfunction

  // Stop expecting output beyond a few pixels already launched, and stop
  // comparing pixels launched from a reset on, which the reset may cut
  task automatic close_output(input int allowance, input real reset_time);
    if (receive_index + allowance < receive_limit)
      receive_limit = receive_index + allowance;
    if (reset_time - 15.0 < compare_until)
      compare_until = reset_time - 15.0;
  endtask

  // Rate of the last stream in pixels per microsecond
  function automatic real pixel_rate();
    if (sent_in_pass < 2)
      return 0.0;
    return 1000.0 * sent_in_pass / (last_time - first_time + 20.0);
  endfunction

  // Choose the next link cycle's pixel half a period ahead of R(n), and
  // send nothing while li_clk is stopped
  always @(negedge li_clk) begin
    #5;
    if (clock_stopped)
      drive_idle();
    else
      choose_pixel();
  end

  // Idle pins
  task automatic drive_idle();
    li_valid = 1'b0;
    li_line  = 1'b0;
    li_page  = 1'b0;
    li_data  = 12'h000;
    low_half = 12'h000;
  endtask

  // Pixel by the skid rule
  task automatic choose_pixel();
    logic [27:0] word;
    bit allowed;
    bit send;
    ready_history = {ready_history[7:0], li_ready};
    allowed = ignore_ready || ready_history[skid];
    send = 1'b0;

    // Count cycles in which the SoC has to hold back
    if (sending && !stream_done() && !ready_history[0])
      ready_low_cycles++;

    // Offer junk pixels first, then the stream
    if (junk_count > 0 && allowed) begin
      word = {2'b00, junk_sent == 0, junk_sent == 0, 24'($urandom)};
      junk_count--;
      junk_sent++;
      send = 1'b1;
    end else if (sending && !stream_done() && allowed && !($urandom_range(99) < gap_percent)) begin
      word = send_words[send_index];
      if (word[25] && pages_sent >= strips_allowed) begin
        guard_wait_cycles++;
      end else begin
        if (send_index == corrupt_index)
          word[25:24] = word[25:24] ^ corrupt_flip;
        if (word[25])
          pages_sent++;
        if (sent_in_pass == 0)
          first_time = $realtime + 5.0;
        last_time = $realtime + 5.0;
        sent_in_pass++;
        send_index++;
        send = 1'b1;
      end
    end

    // Drive the rising-edge half
    if (send) begin
      li_valid = 1'b1;
      li_line  = word[24];
      li_page  = word[25];
      li_data  = word[23:12];
      low_half = word[11:0];
    end else begin
      li_valid = 1'b0;
      li_line  = idle_noise ? 1'($urandom) : 1'b0;
      li_page  = idle_noise ? 1'($urandom) : 1'b0;
      li_data  = idle_noise ? 12'($urandom) : 12'h000;
      low_half = idle_noise ? 12'($urandom) : 12'h000;
    end
  endtask

  // Drive the falling-edge half
  always @(posedge li_clk) begin
    #5;
    li_data = low_half;
  end

  // Set lo_ready away from the link clock edges
  always @(negedge li_clk) begin
    if (ready_mode != 0) begin
      #(0.5 + $urandom_range(18));
      if (burst_left > 0) begin
        burst_left--;
      end else begin
        lo_ready = ($urandom_range(99) < ready_percent);
        burst_left = $urandom_range(burst_max - 1);
      end
    end else if (lo_ready !== ready_level) begin
      #3;
      lo_ready = ready_level;
    end
  end

  // Count pixels launched after lo_ready fell
  always @(negedge lo_ready)
    after_fall = 0;

  // Sample the rising-edge half 5 ns after the edge
  always @(posedge lo_clk) begin
    real edge_time;
    edge_time = $realtime;
    last_lo_rise = edge_time;
    ready_at_rise = lo_ready;
    #5;
    pending      = lo_valid;
    pending_line = lo_line;
    pending_page = lo_page;
    high_half    = lo_data;
    rise_time    = edge_time;
  end

  // Sample the falling-edge half and take the pixel
  always @(negedge lo_clk) begin
    real edge_time;
    edge_time = $realtime;
    #5;
    if (pending) begin
      pending = 1'b0;
      if (edge_time - rise_time < 9.0) begin
        truncated++;
        $display("NOTE at %0.1f ns: output pixel cut short by lo_clk stopping", $realtime);
      end else begin
        take_pixel({2'b00, pending_page, pending_line, high_half, lo_data}, ready_at_rise, rise_time);
      end
    end
  end

  // Compare one output pixel with the expected stream
  task automatic take_pixel(input logic [27:0] word, input logic ready_seen, input real launched);
    received_total++;
    last_receive_time = $realtime;

    // Check the stop after lo_ready falls
    if (checking && !ready_seen) begin
      after_fall++;
      if (after_fall > most_after_fall)
        most_after_fall = after_fall;
      if (after_fall == 9) begin
        errors++;
        $display("ERROR at %0.1f ns: a 9th output pixel was sent after lo_ready fell", $realtime);
      end
    end

    // Check page and line markers
    if (word[25] && !word[24]) begin
      errors++;
      $display("ERROR at %0.1f ns: output pixel with lo_page but not lo_line", $realtime);
    end

    if (receive_index >= receive_limit) begin
      errors++;
      $display("ERROR at %0.1f ns: unexpected output pixel %h after %0d expected ones", $realtime,
               word[25:0], receive_index);
    end else begin
      if (launched >= compare_until) begin
        uncompared++;
      end else if (check_values && word != expect_words[receive_index]) begin
        mismatches++;
        errors++;
        if (mismatches <= 8)
          $display("ERROR at %0.1f ns: output pixel %0d mismatch, expected %h, seen %h", $realtime,
                   receive_index, expect_words[receive_index][25:0], word[25:0]);
      end
      receive_index++;
    end
  endtask

  // Check that no link output moves between two edges of lo_clk while pixels flow
  // The constraints time each output against the lo_clk edge that the same li_clk edge makes (a
  // multicycle of 0 from link_clk to lo_clk), which holds only if every change falls on such an edge.
  real last_lo_edge = -100.0;
  always @(posedge lo_clk or negedge lo_clk)
    last_lo_edge = $realtime;

  always @(lo_data or lo_valid or lo_line or lo_page) begin
    real since;
    since = $realtime - last_lo_edge;
    #0.01;
    if ($realtime - 0.01 == last_lo_edge)
      since = 0.0;
    if (checking && lo_valid === 1'b1 && since > 1.5 && since < 8.5) begin
      errors++;
      $display("ERROR at %0.1f ns: a link output changed %0.1f ns after the last edge of lo_clk", $realtime, since);
    end
  end

  // Check that lo_valid stays low while lo_clk is held
  always @(posedge li_clk) begin
    #6;
    if (checking && lo_valid === 1'b1 && $realtime - last_lo_rise > 15.0) begin
      errors++;
      $display("ERROR at %0.1f ns: lo_valid is high while lo_clk is held", $realtime);
    end
  end

endmodule
