// Projection profile accumulator

module profile_acc (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  output logic              clear_done,

  input  logic              block_valid,
  output logic              block_ready,
  input  logic [8:0]        block_x,
  input  logic [9:0]        block_y,
  input  logic [8:0]        block_count,
  input  logic              block_last,

  input  logic [15:0][15:0] tan,
  input  logic [8:0]        bin_offset,

  output logic [3:0]        ram_men,
  output logic [3:0]        ram_wen,
  output logic [3:0]        ram_ren,
  output logic [3:0][8:0]   ram_addr,
  output logic [3:0][63:0]  ram_din,
  output logic [3:0][63:0]  ram_bm,
  input  logic [3:0][63:0]  ram_dout,

`ifndef DESKEW_REVISION_0
  // Write stage, for the saturation flag of metal revision 1
  output logic              write_valid,
  output logic [15:0]       write_value,
  output logic [8:0]        write_weight,
`endif

  output logic              acc_done
);

  // Clear all bins
  // The clear writes one memory in each cycle, in turn, so that the supply
  // carries one memory's write current and not four at the start of a pass.
  logic        clearing;
  logic [10:0] clear_count;
  logic [8:0]  clear_addr;
  logic [1:0]  clear_ram;

  assign clear_addr = clear_count[10:2];
  assign clear_ram  = clear_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= 11'd0;
      clear_done <= 1'b0;
    end else if (start) begin
      clearing <= 1'b1;
      clear_count <= 11'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing & (clear_count == 11'd2047);
      if (clearing) begin
        clear_count <= clear_count + 11'd1;
        if (clear_count == 11'd2047) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // Block slots
  // A block takes 20 slots. Its 16 angles issue in slots 0 to 15, and the
  // four idle slots let its last write reach each memory before the next
  // block reads it.
  logic        busy;
  logic [4:0]  slot;
  logic        take;
  logic [8:0]  block_column;
  logic [10:0] block_base;
  logic [8:0]  block_weight;
  logic        block_final;
  logic [8:0]  add_weight;

  assign block_ready = ~clearing & (~busy | (slot == 5'd19));
  assign take = block_valid & block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 5'd0;
    end else if (start) begin
      busy <= 1'b0;
      slot <= 5'd0;
    end else if (take) begin
      busy <= 1'b1;
      slot <= 5'd0;
    end else if (busy) begin
      if (slot == 5'd19) begin
        busy <= 1'b0;
      end
      slot <= slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_column <= block_x;
      block_base <= {1'b0, block_y} + {2'd0, bin_offset};
      block_weight <= block_count;
      block_final <= block_last;
    end
  end

  // Hold the count for the adds
  // Adds of a block run in slots 8 to 23, past the next block's take.
  always_ff @(posedge clk) begin
    if (busy & (slot == 5'd7)) begin
      add_weight <= block_weight;
    end
  end

  // Select the tangent
  // Slot k serves memory k mod 4 and lane k / 4, which is angle 4 (k mod 4) + k / 4.
  logic        s1_valid;
  logic        s1_final;
  logic [1:0]  s1_ram;
  logic [1:0]  s1_lane;
  logic signed [15:0] s1_tan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_final <= 1'b0;
    end else if (start) begin
      s1_valid <= 1'b0;
      s1_final <= 1'b0;
    end else begin
      s1_valid <= busy & ~slot[4];
      s1_final <= busy & (slot == 5'd15) & block_final;
    end
  end

  always_ff @(posedge clk) begin
    s1_ram <= slot[1:0];
    s1_lane <= slot[3:2];
    s1_tan <= tan[{slot[1:0], slot[3:2]}];
  end

  // Multiply column by tangent
  logic               s2_valid;
  logic               s2_final;
  logic [1:0]         s2_ram;
  logic [1:0]         s2_lane;
  logic signed [20:0] s2_low;
  logic signed [19:0] s2_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_final <= 1'b0;
    end else if (start) begin
      s2_valid <= 1'b0;
      s2_final <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_final <= s1_final;
    end
  end

  always_ff @(posedge clk) begin
    s2_ram <= s1_ram;
    s2_lane <= s1_lane;
    s2_low <= $signed({16'd0, block_column[4:0]}) * 21'(s1_tan);
    s2_high <= $signed({16'd0, block_column[8:5]}) * 20'(s1_tan);
  end

  // Round the bin shift
  logic               s3_valid;
  logic               s3_final;
  logic [1:0]         s3_ram;
  logic [1:0]         s3_lane;
  logic signed [9:0]  s3_shift;
  logic signed [9:0]  shift;

  assign shift = 10'((26'(s2_low) + (26'(s2_high) <<< 5) + 26'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_final <= 1'b0;
    end else if (start) begin
      s3_valid <= 1'b0;
      s3_final <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_final <= s2_final;
    end
  end

  always_ff @(posedge clk) begin
    s3_ram <= s2_ram;
    s3_lane <= s2_lane;
    s3_shift <= shift;
  end

  // Place the bin
  logic signed [11:0] bin;
  logic               bin_hit;

  assign bin = $signed({1'b0, block_base}) + 12'(s3_shift);
  assign bin_hit = s3_valid & (bin[11:9] == 3'd0);

  // Track reads to the write
  // The read is on the memory port in the cycle after this stage, its data
  // three cycles later, and the write two cycles after that.
  logic [4:0]      token_valid;
  logic [4:0]      token_final;
  logic [4:0][1:0] token_ram;
  logic [4:0][1:0] token_lane;
  logic [4:0][8:0] token_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 5'd0;
      token_final <= 5'd0;
    end else if (start) begin
      token_valid <= 5'd0;
      token_final <= 5'd0;
    end else begin
      token_valid <= {token_valid[3:0], bin_hit};
      token_final <= {token_final[3:0], s3_final};
    end
  end

  always_ff @(posedge clk) begin
    token_ram <= {token_ram[3:0], s3_ram};
    token_lane <= {token_lane[3:0], s3_lane};
    token_addr <= {token_addr[3:0], bin[8:0]};
  end

  // Capture the bin word lane
  logic [15:0] bin_value;
  logic [63:0] read_word;

  assign read_word = ram_dout[token_ram[3]];

  always_ff @(posedge clk) begin
    bin_value <= read_word[16 * token_lane[3] +: 16];
  end

  // Add with saturation
  logic [16:0] bin_sum;
  logic [15:0] bin_next;

  assign bin_sum = {1'b0, bin_value} + {8'd0, add_weight};
  assign bin_next = bin_sum[16] ? 16'hFFFF : bin_sum[15:0];

`ifndef DESKEW_REVISION_0
  assign write_valid  = token_valid[4];
  assign write_value  = bin_value;
  assign write_weight = add_weight;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= token_final[4];
    end
  end

  // Memory requests
  // The read of slot k and the write of slot k - 5 go to different memories,
  // so one request register set per memory serves both.
  logic [3:0]       read_hit;
  logic [3:0]       write_hit;
  logic [3:0]       clear_hit;
  logic [3:0][15:0] write_data;
  logic [3:0][3:0]  lane_enable;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_hit[m] = bin_hit & (s3_ram == 2'(m));
      clear_hit[m] = clearing & (clear_ram == 2'(m));
      write_hit[m] = token_valid[4] & (token_ram[4] == 2'(m));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 4'd0;
      ram_wen <= 4'd0;
      ram_ren <= 4'd0;
      ram_addr <= '0;
      write_data <= '0;
      lane_enable <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        ram_men[m] <= clear_hit[m] | read_hit[m] | write_hit[m];
        ram_wen[m] <= clear_hit[m] | write_hit[m];
        ram_ren[m] <= read_hit[m];
        if (clearing) begin
          ram_addr[m] <= clear_addr;
        end else if (read_hit[m]) begin
          ram_addr[m] <= bin[8:0];
        end else if (write_hit[m]) begin
          ram_addr[m] <= token_addr[4];
        end else begin
          ram_addr[m] <= 9'd0;
        end
        write_data[m] <= write_hit[m] ? bin_next : 16'd0;
        if (clearing) begin
          lane_enable[m] <= 4'hF;
        end else if (write_hit[m]) begin
          lane_enable[m] <= 4'(1) << token_lane[4];
        end else begin
          lane_enable[m] <= 4'd0;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_din[m] = {4{write_data[m]}};
      for (int l = 0; l < 4; l++) begin
        ram_bm[m][16 * l +: 16] = {16{lane_enable[m][l]}};
      end
    end
  end

  // Check that at most one profile memory is written in a cycle
  property one_write;
    @(posedge clk) disable iff (!rst_n)
      $onehot0(ram_wen);
  endproperty

  assert property (one_write);

endmodule
