// Profile scorer

module scorer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,

  output logic [3:0]        ram_men,
  output logic [3:0]        ram_ren,
  output logic [3:0][8:0]   ram_addr,
  input  logic [3:0][63:0]  ram_dout,

  output logic [3:0]        peak,
  output logic [50:0]       score_prev,
  output logic [50:0]       score_peak,
  output logic [50:0]       score_next,
  output logic              score_done
);

  logic        window;
  logic        window_clk;

  // Read every bin, one angle at a time
  // Index bits 12:11 pick the memory, 10:9 the lane and 8:0 the bin, so
  // angles come in order 0 to 15.
  logic        reading;
  logic [12:0] read_index;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 13'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_index <= 13'd0;
    end else if (reading) begin
      read_index <= read_index + 13'd1;
      if (read_index == 13'h1FFF) begin
        reading <= 1'b0;
      end
    end
  end

  // Memory requests
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 4'd0;
      ram_ren <= 4'd0;
      ram_addr <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        ram_men[m] <= reading & (read_index[12:11] == 2'(m));
        ram_ren[m] <= reading & (read_index[12:11] == 2'(m));
        ram_addr[m] <= (reading & (read_index[12:11] == 2'(m))) ? read_index[8:0] : 9'd0;
      end
    end
  end

  // Track reads to their data
  logic [3:0]      token_valid;
  logic [3:0]      token_first;
  logic [3:0]      token_last;
  logic [3:0][3:0] token_angle;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 4'd0;
    end else if (start) begin
      token_valid <= 4'd0;
    end else begin
      token_valid <= {token_valid[2:0], reading};
    end
  end

  always_ff @(posedge window_clk) begin
    token_first <= {token_first[2:0], read_index[8:0] == 9'd0};
    token_last <= {token_last[2:0], read_index[8:0] == 9'h1FF};
    token_angle <= {token_angle[2:0], read_index[12:9]};
  end

  // Capture the bin
  logic        value_valid;
  logic        value_first;
  logic        value_last;
  logic [15:0] value;
  logic [63:0] read_word;

  assign read_word = ram_dout[token_angle[3][3:2]];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else if (start) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= token_valid[3];
    end
  end

  always_ff @(posedge window_clk) begin
    value_first <= token_first[3];
    value_last <= token_last[3];
    value <= read_word[16 * token_angle[3][1:0] +: 16];
  end

  // Sum the bins
  logic [24:0] sum;
  logic [24:0] sum_total;

  assign sum_total = (value_first ? 25'd0 : sum) + {9'd0, value};

  always_ff @(posedge window_clk) begin
    if (value_valid) begin
      sum <= sum_total;
    end
  end

  // Square the bins
  logic [31:0] square;
  logic [1:0]  square_valid;
  logic [1:0]  square_first;
  logic [1:0]  square_last;

  squarer u_squarer (
    .clk    (window_clk),
    .value  (value),
    .square (square)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 2'd0;
    end else if (start) begin
      square_valid <= 2'd0;
    end else begin
      square_valid <= {square_valid[0], value_valid};
    end
  end

  always_ff @(posedge window_clk) begin
    square_first <= {square_first[0], value_first};
    square_last <= {square_last[0], value_last};
  end

  // Sum the squares
  logic [40:0] square_sum;
  logic [40:0] square_total;
  logic [40:0] square_final;

  assign square_total = (square_first[1] ? 41'd0 : square_sum) + {9'd0, square};

  always_ff @(posedge window_clk) begin
    if (square_valid[1]) begin
      square_sum <= square_total;
    end
    if (square_valid[1] & square_last[1]) begin
      square_final <= square_total;
    end
  end

  // Score sequence
  typedef enum logic [1:0] {
    SCORE_IDLE,
    SCORE_MULTIPLY,
    SCORE_SUBTRACT,
    SCORE_COMPARE
  } score_phase_t;

  score_phase_t score_phase;
  logic [4:0]   steps;
  logic [3:0]   score_angle;
  logic         begin_score;

  assign begin_score = value_valid & value_last;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_phase <= SCORE_IDLE;
      steps <= 5'd0;
    end else if (start) begin
      score_phase <= SCORE_IDLE;
      steps <= 5'd0;
    end else begin
      case (score_phase)
        SCORE_MULTIPLY: begin
          steps <= steps - 5'd1;
          if (steps == 5'd1) begin
            score_phase <= SCORE_SUBTRACT;
          end
        end
        SCORE_SUBTRACT: begin
          score_phase <= SCORE_COMPARE;
        end
        SCORE_COMPARE: begin
          score_phase <= SCORE_IDLE;
        end
        default: begin
          if (begin_score) begin
            score_phase <= SCORE_MULTIPLY;
            steps <= 5'd25;
          end
        end
      endcase
    end
  end

  // Square the sum by shift and add
  // Scores lie below 2^50 because 512 Q does, so the score is formed in the
  // 50-bit product register and bit 50 of each output is 0.
  logic [24:0] multiplicand;
  logic [49:0] product;
  logic [25:0] partial;

  assign partial = {1'b0, product[49:25]} + (product[0] ? {1'b0, multiplicand} : 26'd0);

  always_ff @(posedge window_clk) begin
    if ((score_phase == SCORE_IDLE) & begin_score) begin
      multiplicand <= sum_total;
      product <= {25'd0, sum_total};
    end else if (score_phase == SCORE_MULTIPLY) begin
      product <= {partial, product[24:1]};
    end else if (score_phase == SCORE_SUBTRACT) begin
      product <= {square_final, 9'd0} - product;
    end
  end

  // Track the peak and its neighbours
  logic [49:0] peak_score;
  logic [49:0] prev_score;
  logic [49:0] next_score;
  logic [49:0] last_score;
  logic        want_next;
  logic        better;

  assign better = (score_angle == 4'd0) | (product > peak_score);

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_angle <= 4'd0;
      score_done <= 1'b0;
      peak <= 4'd0;
      peak_score <= 50'd0;
      prev_score <= 50'd0;
      next_score <= 50'd0;
      want_next <= 1'b0;
    end else if (start) begin
      score_angle <= 4'd0;
      score_done <= 1'b0;
    end else begin
      score_done <= (score_phase == SCORE_COMPARE) & (score_angle == 4'd15);
      if (score_phase == SCORE_COMPARE) begin
        score_angle <= score_angle + 4'd1;
        if (better) begin
          peak <= score_angle;
          peak_score <= product;
          prev_score <= (score_angle == 4'd0) ? 50'd0 : last_score;
          next_score <= 50'd0;
          want_next <= 1'b1;
        end else if (want_next) begin
          next_score <= product;
          want_next <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (score_phase == SCORE_COMPARE) begin
      last_score <= product;
    end
  end

  // Clock the scorer only in its window and in reset
  // The window covers every cycle in which a register here can change. Outside it
  // the data registers would only follow memory words that no valid flag passes on.
  assign window = start | reading | (|token_valid) | value_valid | (|square_valid)
                | score_phase != SCORE_IDLE | score_done | ~rst_n;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window),
    .test_enable(scan_en),
    .clk_out    (window_clk)
  );

  // Check that the shared memory port is idle whenever the window is closed
  wire in_reset = !rst_n;

  property requests_idle_outside_window;
    @(posedge clk) disable iff (in_reset)
      !window |-> ram_men == '0 && ram_ren == '0 && ram_addr == '0;
  endproperty

  assert property (requests_idle_outside_window);

  assign score_prev = {1'b0, prev_score};
  assign score_peak = {1'b0, peak_score};
  assign score_next = {1'b0, next_score};

endmodule
