// Pass controller
module pass_ctrl #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Commands and configuration
  input  logic        command_valid,
  input  logic [4:0]  command,
  input  logic [13:0] line_pixels,
  input  logic [13:0] page_lines,
  input  logic [13:0] strip_rows,
  input  logic [7:0]  strip_count,
  input  logic [31:0] start1,
  input  logic [31:0] start2,
  input  logic [31:0] start3,

  // Input FIFO read side
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [25:0] in_data,
  input  logic        in_empty,

  // Output FIFO write side
  input  logic        out_push,
  input  logic        out_empty,

  // Pixel streams to the decimator and the first shear
  output logic        ana_valid,
  input  logic        ana_ready,
  output logic        rot_valid,
  input  logic        rot_ready,
  output logic [23:0] pixel,
  output logic        pixel_line,
  output logic        pixel_page,

  // Analysis sequencing
  output logic        start_analysis,
  input  logic        clear_done,
  input  logic        acc_done,
  output logic        start_score,
  input  logic        score_done,

  // Strip starts
  output logic [31:0] strip_start1,
  output logic [31:0] strip_start2,
  output logic [31:0] strip_start3,

  // Soft resets and clock gates
  output logic        pipe_reset_req,
  output logic        link_reset_req,
  output logic        fifo_reset_req,
  output logic        analysis_enable,
  output logic        rotation_enable,
  output logic        analysis_logic_enable,
  output logic        rotation_logic_enable,

  // BIST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_analysis_close,
  input  logic        bist_rotation_close,

  // Errors from the link and the vertical shear
  input  logic        overrun_toggle,
  input  logic        clamp_error,

  // Status and interrupt events
  output logic        busy,
  output logic        analysis,
  output logic        rotation,
  output logic        link_overrun,
  output logic        protocol,
  output logic [7:0]  irq_events
`ifndef DESKEW_REVISION_0
  ,
  // State, for the saturation flag of metal revision 1
  output logic [3:0]  pass_state
`endif
);

  typedef enum logic [3:0] {
    IDLE,
    ANA_OPEN,
    ANA_CLEAR,
    ANA_STREAM,
    ANA_ACC,
    ANA_SCORE,
    ROT_OPEN,
    ROT_STREAM,
    ROT_DRAIN
  } state_t;

  localparam logic [13:0] OUT_LAST_COLUMN = 14'(129 - 2 * TAPS);

  state_t      state;

`ifndef DESKEW_REVISION_0
  assign pass_state = state;
`endif
  logic [2:0]  open_count;
  logic        open_done;

  logic        multiple;
  logic        reset_pair;
  logic [4:0]  selected;
  logic        resetting;
  logic        want_analysis;
  logic        want_rotation;
  logic        want_bist;
  logic        accept_pass;
  logic        accept_bist;
  logic        refuse;
  logic        core_reset_cmd;
  logic        link_reset_cmd;
  logic        abort;
  logic        pipe_reset_start;
  logic [4:0]  pipe_count;
  logic [4:0]  link_count;
  logic [4:0]  pipe_count_next;
  logic [4:0]  link_count_next;

  logic        streaming;
  logic        take;
  logic        marker_bad;
  logic        good_take;
  logic        protocol_error;
  logic        out_valid;
  logic        out_ready;
  logic        rot_mode;

  logic [13:0] column;
  logic [13:0] row;
  logic [7:0]  strip;
  logic [13:0] column_limit;
  logic [13:0] row_limit;
  logic [7:0]  strip_limit;
  logic        column_last;
  logic        row_last;
  logic        strip_last;
  logic        expect_line;
  logic        expect_page;
  logic        last_in;

  logic [13:0] out_column;
  logic [13:0] out_row;
  logic [7:0]  out_strip;
  logic [13:0] out_row_limit;
  logic        out_column_last;
  logic        out_row_last;
  logic        out_strip_last;
  logic        out_all;
  logic        rotation_finish;
  logic        analysis_finish;

  logic        overrun_seen;
  logic        overrun_prev;
  logic        overrun_event;
  logic        clamp_prev;
  logic        bist_running_q;

  // Split multiple command bits. Only the lowest is carried out, except
  // that the two resets may come together.
  assign multiple   = (command & (command - 5'd1)) != 5'd0;
  assign reset_pair = command == 5'b11000;
  assign selected   = multiple && !reset_pair ? command & (~command + 5'd1) : command;

  assign resetting      = pipe_reset_req | link_reset_req;
  assign want_analysis  = command_valid & selected[0];
  assign want_rotation  = command_valid & selected[1];
  assign want_bist      = command_valid & selected[2];
  assign core_reset_cmd = command_valid & selected[3];
  assign link_reset_cmd = command_valid & selected[4];

  // Accept or refuse the command
  assign accept_pass = (want_analysis | want_rotation) & state == IDLE & ~bist_running & ~resetting;
  assign accept_bist = want_bist & state == IDLE & ~bist_running & ~resetting & in_empty & out_empty;
  assign refuse      = command_valid & multiple & ~reset_pair
                     | (want_analysis | want_rotation) & ~accept_pass
                     | want_bist & ~accept_bist;

  // Abort a pass on a soft reset. A link reset also resets the pipeline, so
  // that no partial strip is left in the shears.
  assign abort            = (core_reset_cmd | link_reset_cmd) & state != IDLE;
  assign pipe_reset_start = core_reset_cmd | abort | protocol_error;

  // Time the soft reset pulses
  assign pipe_count_next = pipe_reset_start ? 5'd16 : pipe_count - {4'd0, pipe_count != 5'd0};
  assign link_count_next = link_reset_cmd ? 5'd16 : link_count - {4'd0, link_count != 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_count     <= '0;
      link_count     <= '0;
      pipe_reset_req <= 1'b0;
      link_reset_req <= 1'b0;
      fifo_reset_req <= 1'b0;
    end else begin
      pipe_count     <= pipe_count_next;
      link_count     <= link_count_next;
      pipe_reset_req <= pipe_count_next != 5'd0;
      link_reset_req <= link_count_next != 5'd0;
      fifo_reset_req <= pipe_count_next != 5'd0 || link_count_next != 5'd0;
    end
  end

  // Take pixels from the input FIFO
  assign streaming  = state == ANA_STREAM || state == ROT_STREAM;
  assign in_ready   = state == IDLE || streaming && !out_valid;
  assign take       = in_valid & in_ready;
  assign marker_bad = in_data[24] != expect_line || in_data[25] != expect_page;
  assign good_take  = take & streaming & ~marker_bad;
  assign protocol_error = take & streaming & marker_bad;
  assign last_in    = column_last & row_last & strip_last;

  // Hold the pixel for the units
  assign out_ready = rot_mode ? rot_ready : ana_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      pixel      <= '0;
      pixel_line <= 1'b0;
      pixel_page <= 1'b0;
    end else begin
      if (good_take) begin
        pixel      <= in_data[23:0];
        pixel_line <= in_data[24];
        pixel_page <= in_data[25];
      end
      if (pipe_reset_start) begin
        out_valid <= 1'b0;
      end else if (good_take) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign ana_valid = out_valid & ~rot_mode;
  assign rot_valid = out_valid & rot_mode;

  // Select the count limits of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_mode      <= 1'b0;
      column_limit  <= '0;
      row_limit     <= '0;
      strip_limit   <= '0;
      out_row_limit <= '0;
    end else if (accept_pass) begin
      rot_mode      <= want_rotation;
      column_limit  <= want_analysis ? line_pixels - 14'd1 : 14'd127;
      row_limit     <= want_analysis ? page_lines - 14'd1 : strip_rows - 14'd1;
      strip_limit   <= want_analysis ? 8'd0 : strip_count - 8'd1;
      out_row_limit <= strip_rows - 14'd17;
    end
  end

  // Count input pixels, rows and strips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= '0;
      row         <= '0;
      strip       <= '0;
      expect_line <= 1'b1;
      expect_page <= 1'b1;
    end else if (accept_pass) begin
      column      <= '0;
      row         <= '0;
      strip       <= '0;
      expect_line <= 1'b1;
      expect_page <= 1'b1;
    end else if (good_take) begin
      expect_line <= column_last;
      expect_page <= column_last & row_last;
      if (column_last) begin
        column <= '0;
        if (row_last) begin
          row   <= '0;
          strip <= strip + 8'd1;
        end else begin
          row <= row + 14'd1;
        end
      end else begin
        column <= column + 14'd1;
      end
    end
  end

  // Compare the counts a cycle after they change. Takes are at least two
  // cycles apart, so the flags are ready for the next pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_last <= 1'b0;
      row_last    <= 1'b0;
      strip_last  <= 1'b0;
    end else begin
      column_last <= column == column_limit;
      row_last    <= row == row_limit;
      strip_last  <= strip == strip_limit;
    end
  end

  // Capture the start values at the first pixel of each strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_start1 <= '0;
      strip_start2 <= '0;
      strip_start3 <= '0;
    end else if (good_take && expect_page && rot_mode) begin
      strip_start1 <= start1;
      strip_start2 <= start2;
      strip_start3 <= start3;
    end
  end

  // Count output pixels of the rotation pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column <= '0;
      out_row    <= '0;
      out_strip  <= '0;
      out_all    <= 1'b0;
    end else if (accept_pass) begin
      out_column <= '0;
      out_row    <= '0;
      out_strip  <= '0;
      out_all    <= 1'b0;
    end else if (out_push && rot_mode) begin
      if (out_column_last) begin
        out_column <= '0;
        if (out_row_last) begin
          out_row   <= '0;
          out_strip <= out_strip + 8'd1;
          out_all   <= out_strip_last;
        end else begin
          out_row <= out_row + 14'd1;
        end
      end else begin
        out_column <= out_column + 14'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column_last <= 1'b0;
      out_row_last    <= 1'b0;
      out_strip_last  <= 1'b0;
    end else begin
      out_column_last <= out_column == OUT_LAST_COLUMN;
      out_row_last    <= out_row == out_row_limit;
      out_strip_last  <= out_strip == strip_limit;
    end
  end

  // Finish when the last output pixel has left the FIFO
  assign rotation_finish = state == ROT_DRAIN && out_all && out_empty;
  assign analysis_finish = state == ANA_SCORE && score_done;

  // Wait for the clock gates and soft resets to settle
  assign open_done = open_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (state == ANA_OPEN || state == ROT_OPEN) begin
      open_count <= open_count + 3'd1;
    end else begin
      open_count <= '0;
    end
  end

  // Step through the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      start_analysis <= 1'b0;
      start_score    <= 1'b0;
    end else begin
      start_analysis <= 1'b0;
      start_score    <= 1'b0;
      if (pipe_reset_start) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (accept_pass && want_analysis) begin
              state <= ANA_OPEN;
            end else if (accept_pass) begin
              state <= ROT_OPEN;
            end
          end
          ANA_OPEN: begin
            if (open_done) begin
              state          <= ANA_CLEAR;
              start_analysis <= 1'b1;
            end
          end
          ANA_CLEAR: begin
            if (clear_done) begin
              state <= ANA_STREAM;
            end
          end
          ANA_STREAM: begin
            if (good_take && last_in) begin
              state <= ANA_ACC;
            end
          end
          ANA_ACC: begin
            if (acc_done) begin
              state       <= ANA_SCORE;
              start_score <= 1'b1;
            end
          end
          ANA_SCORE: begin
            if (score_done) begin
              state <= IDLE;
            end
          end
          ROT_OPEN: begin
            if (open_done) begin
              state <= ROT_STREAM;
            end
          end
          ROT_STREAM: begin
            if (good_take && last_in) begin
              state <= ROT_DRAIN;
            end
          end
          ROT_DRAIN: begin
            if (rotation_finish) begin
              state <= IDLE;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // Start BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= accept_bist;
    end
  end

  // Open the clock gates for a pass, a BIST session or a pipeline reset. The
  // memory port registers see their requests fall during the reset. While BIST
  // runs, no pass can, and a pipeline reset leaves closed the gate of the idle
  // session, whose units are idle and reset without a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_enable <= 1'b0;
      rotation_enable <= 1'b0;
    end else begin
      analysis_enable <= analysis | (bist_running ? ~bist_analysis_close : pipe_reset_req);
      rotation_enable <= rotation | (bist_running ? ~bist_rotation_close : pipe_reset_req);
    end
  end

  // Open the datapath's gates with the pass gates, but never in BIST
  // BIST needs only the memories and their port registers, and the idle
  // datapath would otherwise draw its clock current in every BIST cycle. Its
  // registers reset without a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_logic_enable <= 1'b0;
      rotation_logic_enable <= 1'b0;
    end else begin
      analysis_logic_enable <= analysis | (~bist_running & pipe_reset_req);
      rotation_logic_enable <= rotation | (~bist_running & pipe_reset_req);
    end
  end

  assign busy     = state != IDLE;
  assign analysis = state == ANA_OPEN || state == ANA_CLEAR || state == ANA_STREAM
                 || state == ANA_ACC || state == ANA_SCORE;
  assign rotation = state == ROT_OPEN || state == ROT_STREAM || state == ROT_DRAIN;

  // Synchronize the overrun toggle
  sync_2ff u_overrun_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overrun_toggle),
    .q    (overrun_seen)
  );

  // Ignore the toggle while the link side is reset, because clearing it
  // there looks like one more overrun
  assign overrun_event = overrun_seen != overrun_prev && !link_reset_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_prev   <= 1'b0;
      clamp_prev     <= 1'b0;
      bist_running_q <= 1'b0;
    end else begin
      overrun_prev   <= overrun_seen;
      clamp_prev     <= clamp_error;
      bist_running_q <= bist_running;
    end
  end

  // Keep the error flags until the next pass starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_overrun <= 1'b0;
      protocol     <= 1'b0;
    end else if (accept_pass) begin
      link_overrun <= 1'b0;
      protocol     <= 1'b0;
    end else begin
      link_overrun <= link_overrun | overrun_event;
      protocol     <= protocol | protocol_error;
    end
  end

  // Raise interrupt events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_events <= '0;
    end else begin
      irq_events[0] <= analysis_finish;
      irq_events[1] <= rotation_finish;
      irq_events[2] <= bist_running_q & ~bist_running;
      irq_events[3] <= good_take & expect_page & rot_mode;
      irq_events[4] <= abort;
      irq_events[5] <= refuse;
      irq_events[6] <= protocol_error | clamp_error & ~clamp_prev;
      irq_events[7] <= overrun_event;
    end
  end

endmodule
