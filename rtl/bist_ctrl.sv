// Memory BIST controller
module bist_ctrl #(
  // Bit m is 1 if memory m (the bit of fail) runs in the second session. The
  // strip memories (0 to 3) stand behind the rotation clock gate, the profile
  // memories (4 to 7) and the row memory (8) behind the analysis gate.
  parameter logic [8:0] SECOND_SESSION = 9'h00F
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         test_start,
  output logic         running,
  output logic         done,
  output logic [8:0]   fail,
  output logic         hold,
  // Close the analysis or rotation clock gate while no memory behind it runs
  output logic         analysis_close,
  output logic         rotation_close,

  // Strip memories
  output logic [3:0]   strip_bist_en,
  output logic [3:0]   strip_bist_men,
  output logic [3:0]   strip_bist_wen,
  output logic [3:0]   strip_bist_ren,
  output logic [35:0]  strip_bist_addr,
  output logic [255:0] strip_bist_din,
  output logic [255:0] strip_bist_bm,
  input  logic [255:0] strip_dout,

  // Profile memories
  output logic [3:0]   profile_bist_en,
  output logic [3:0]   profile_bist_men,
  output logic [3:0]   profile_bist_wen,
  output logic [3:0]   profile_bist_ren,
  output logic [35:0]  profile_bist_addr,
  output logic [255:0] profile_bist_din,
  output logic [255:0] profile_bist_bm,
  input  logic [255:0] profile_dout,

  // Row memory
  output logic         row_bist_en,
  output logic         row_bist_men,
  output logic         row_bist_wen,
  output logic         row_bist_ren,
  output logic [8:0]   row_bist_addr,
  output logic [15:0]  row_bist_din,
  output logic [15:0]  row_bist_bm,
  input  logic [15:0]  row_dout
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    SWITCH,
    FINISH,
    FINISHED
  } state_t;

  state_t     state;
  logic       test_go;
  logic       go;
  logic [2:0] timer;
  logic [2:0] element;
  logic       session;
  logic       second;
  logic [8:0] count;
  logic       single;
  logic       write;
  logic       down;
  logic       advance;
  logic       op_data;

  logic       seq_clear;
  logic       seq_en;
  logic [1:0] seq_men;
  logic [1:0] close;
  logic       seq_wen;
  logic       seq_ren;
  logic [8:0] seq_addr;
  logic       seq_data;
  logic       sequencing;
  logic       sequence_clk;

  // Synchronize the test start. Resets are bypassed in test mode, so the
  // flops leave reset in different cycles. Everything else here idles with
  // both starts low, and the test start arrives two cycles after release.
  sync_2ff u_test_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (test_start),
    .q    (test_go)
  );

  assign go = start && (state == IDLE || state == FINISHED)
           || test_go && state == IDLE;

  // Run March C- once in each of two sessions, each on its own memories, with
  // one SWITCH cycle between them
  // Decode the March C- element
  // 0 (w0) up, 1 (r0, w1) up, 2 (r1, w0) up, 3 (r0, w1) down,
  // 4 (r1, w0) down, 5 (r0) up
  assign single  = element == 3'd0 || element == 3'd5;
  assign write   = element == 3'd0 || second;
  assign down    = element == 3'd3 || element == 3'd4;
  assign advance = single || second;
  assign op_data = write ? element == 3'd1 || element == 3'd3
                         : element == 3'd2 || element == 3'd4;

  // Clock the sequencer and collars from a taken start to the finished state, and in reset
  // The collars' pipelines settle within the eight cycles of FINISH.
  assign sequencing = go || state != IDLE && state != FINISHED || !rst_n;

  clock_gate u_sequence_gate (
    .clk        (clk),
    .enable     (sequencing),
    .test_enable(scan_en),
    .clk_out    (sequence_clk)
  );

  // Report the run on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (go) begin
      running <= 1'b1;
      done    <= 1'b0;
    end else if (state == FINISH && timer == 3'd7) begin
      running <= 1'b0;
      done    <= 1'b1;
    end
  end

  // Step through the elements
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      timer   <= '0;
      element <= '0;
      session <= 1'b0;
      second  <= 1'b0;
      count   <= '0;
    end else begin
      case (state)
        IDLE, FINISHED: begin
          if (go) begin
            state   <= SETUP;
            timer   <= '0;
            element <= '0;
            session <= 1'b0;
            second  <= 1'b0;
            count   <= '0;
          end
        end
        SETUP: begin
          timer <= timer + 3'd1;
          if (timer == 3'd7) begin
            state <= RUN;
          end
        end
        RUN: begin
          second <= ~advance;
          if (advance) begin
            count <= count + 9'd1;
            if (count == 9'd511) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                element <= '0;
                state   <= session ? FINISH : SWITCH;
              end
            end
          end
        end
        SWITCH: begin
          state   <= RUN;
          session <= 1'b1;
        end
        FINISH: begin
          timer <= timer + 3'd1;
          if (timer == 3'd7) begin
            state <= FINISHED;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign hold = running;

  // Close each session's gates while the other session runs, so that the two
  // pass trees are never clocked in the same cycle as a memory access of the
  // other session. The value set in cycle c closes or opens the gate for the
  // edge that ends cycle c + 2. A memory samples a request at the end of the
  // second cycle after the sequencer's cycle, and its data register takes the
  // read at the end of the third. With the sequencer's last first-session
  // cycle as T and SWITCH as T + 1, the first session's gates pass the edges
  // up to the end of T + 3, the data register edge of its last read, and the
  // second session's gates open at the end of T + 4, its first sample. Both
  // gates are open in SETUP and FINISH, where A_BIST_EN changes, except that
  // the second session's gates close from the end of RUN cycle 1, before the
  // first access at the end of RUN cycle 2.
  localparam logic [1:0] ANALYSIS_SESSIONS = {|SECOND_SESSION[8:4], ~&SECOND_SESSION[8:4]};
  localparam logic [1:0] ROTATION_SESSIONS = {|SECOND_SESSION[3:0], ~&SECOND_SESSION[3:0]};

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= '0;
    end else begin
      close[0] <= state == RUN && session;
      close[1] <= state == SETUP && timer == 3'd7 || state == RUN && !session || state == SWITCH;
    end
  end

  // A gate closes only while every session of its memories is closed
  assign analysis_close = &(close | ~ANALYSIS_SESSIONS);
  assign rotation_close = &(close | ~ROTATION_SESSIONS);

  // Register the broadcast. A_BIST_EN switches four cycles away from any
  // enabled access on either port.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_clear <= 1'b0;
      seq_en    <= 1'b0;
      seq_men   <= '0;
      seq_wen   <= 1'b0;
      seq_ren   <= 1'b0;
      seq_addr  <= '0;
      seq_data  <= 1'b0;
    end else begin
      seq_clear <= state == SETUP && timer == 3'd0;
      seq_en    <= state == SETUP && timer[2] || state == RUN || state == SWITCH
                   || state == FINISH && !timer[2];
      seq_men   <= {state == RUN && session, state == RUN && !session};
      seq_wen   <= state == RUN && write;
      seq_ren   <= state == RUN && !write;
      seq_addr  <= down ? ~count : count;
      seq_data  <= op_data;
    end
  end

  // Check that the sequencer stops only with the broadcast idle and every collar's compare done
  wire in_reset = !rst_n;

  property collars_quiet_when_stopped;
    @(posedge clk) disable iff (in_reset)
      !sequencing |-> !seq_clear && !seq_en && seq_men == '0 && !$past(seq_en)
                      && $past(seq_men) == '0 && $past(seq_men, 2) == '0 && $past(seq_men, 3) == '0;
  endproperty

  assert property (collars_quiet_when_stopped);

  // Check that no memory outside the running session is accessed through its BIST port
  wire [8:0] memory_men = {row_bist_men, profile_bist_men, strip_bist_men};

  for (genvar m = 0; m < 9; m++) begin : gen_session_check
    property only_in_session;
      @(posedge clk) disable iff (in_reset)
        memory_men[m] |-> $past(state == RUN && session == SECOND_SESSION[m], 2);
    endproperty

    assert property (only_in_session);
  end

  // Collar each memory
  for (genvar m = 0; m < 4; m++) begin : gen_strip
    bist_collar #(
      .WIDTH(64)
    ) u_collar (
      .clk      (sequence_clk),
      .rst_n    (rst_n),
      .seq_clear(seq_clear),
      .seq_en   (seq_en),
      .seq_men  (seq_men[SECOND_SESSION[m]]),
      .seq_wen  (seq_wen),
      .seq_ren  (seq_ren),
      .seq_addr (seq_addr),
      .seq_data (seq_data),
      .bist_en  (strip_bist_en[m]),
      .bist_men (strip_bist_men[m]),
      .bist_wen (strip_bist_wen[m]),
      .bist_ren (strip_bist_ren[m]),
      .bist_addr(strip_bist_addr[9*m +: 9]),
      .bist_din (strip_bist_din[64*m +: 64]),
      .bist_bm  (strip_bist_bm[64*m +: 64]),
      .dout     (strip_dout[64*m +: 64]),
      .fail     (fail[m])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : gen_profile
    bist_collar #(
      .WIDTH(64)
    ) u_collar (
      .clk      (sequence_clk),
      .rst_n    (rst_n),
      .seq_clear(seq_clear),
      .seq_en   (seq_en),
      .seq_men  (seq_men[SECOND_SESSION[4+m]]),
      .seq_wen  (seq_wen),
      .seq_ren  (seq_ren),
      .seq_addr (seq_addr),
      .seq_data (seq_data),
      .bist_en  (profile_bist_en[m]),
      .bist_men (profile_bist_men[m]),
      .bist_wen (profile_bist_wen[m]),
      .bist_ren (profile_bist_ren[m]),
      .bist_addr(profile_bist_addr[9*m +: 9]),
      .bist_din (profile_bist_din[64*m +: 64]),
      .bist_bm  (profile_bist_bm[64*m +: 64]),
      .dout     (profile_dout[64*m +: 64]),
      .fail     (fail[4+m])
    );
  end

  bist_collar #(
    .WIDTH(16)
  ) u_row_collar (
    .clk      (sequence_clk),
    .rst_n    (rst_n),
    .seq_clear(seq_clear),
    .seq_en   (seq_en),
    .seq_men  (seq_men[SECOND_SESSION[8]]),
    .seq_wen  (seq_wen),
    .seq_ren  (seq_ren),
    .seq_addr (seq_addr),
    .seq_data (seq_data),
    .bist_en  (row_bist_en),
    .bist_men (row_bist_men),
    .bist_wen (row_bist_wen),
    .bist_ren (row_bist_ren),
    .bist_addr(row_bist_addr),
    .bist_din (row_bist_din),
    .bist_bm  (row_bist_bm),
    .dout     (row_dout),
    .fail     (fail[8])
  );

endmodule
