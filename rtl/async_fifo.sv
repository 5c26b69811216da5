// Asynchronous FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH = 26
) (
  input  logic             wr_clk,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_free,
  output logic             wr_empty,
  output logic             wr_alive,
  output logic             wr_rst_n,
  input  logic             rd_clk,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_alive,
  input  logic             rst_req_n,
  input  logic             test_rst_n,
  input  logic             test_mode,
  input  logic             scan_en
);

  logic             rd_rst_n;
  logic [WIDTH-1:0] storage [16];

  logic             wr_push;
  logic [4:0]       wr_bin;
  logic [4:0]       wr_bin_next;
  logic [4:0]       wr_gray;
  logic [4:0]       rd_gray_sync;
  logic [4:0]       rd_bin_sync;
  logic [4:0]       wr_used;

  logic             rd_pop;
  logic [4:0]       rd_bin;
  logic [4:0]       rd_bin_next;
  logic [4:0]       rd_gray;
  logic [4:0]       wr_gray_sync;

  // Reset each side
  reset_sync u_wr_reset (
    .clk        (wr_clk),
    .rst_n_async(rst_req_n),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (rd_clk),
    .rst_n_async(rst_req_n),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rd_rst_n)
  );

  // Pass each side's reset state to the other
  sync_2ff #(
    .WIDTH(1)
  ) u_rd_state_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_rst_n),
    .q    (wr_alive)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_wr_state_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_rst_n),
    .q    (rd_alive)
  );

  // Write pointer
  assign wr_push     = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Clock each word only for its own push
  for (genvar i = 0; i < 16; i++) begin : gen_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_word_gate (
      .clk        (wr_clk),
      .enable     (wr_push && wr_bin[3:0] == 4'(i)),
      .test_enable(scan_en),
      .clk_out    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // Bring the read pointer to the write side
  sync_2ff #(
    .WIDTH(5)
  ) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : gen_rd_bin
    assign rd_bin_sync[i] = ^rd_gray_sync[4:i];
  end

  // Write side status
  assign wr_used  = wr_bin - rd_bin_sync;
  assign wr_free  = 5'd16 - wr_used;
  assign wr_empty = wr_gray == rd_gray_sync;
  assign wr_ready = wr_alive && wr_free != 5'd0;

  // Bring the write pointer to the read side
  sync_2ff #(
    .WIDTH(5)
  ) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  // Read side status
  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_valid = rd_alive && !rd_empty;
  assign rd_pop   = rd_valid && rd_ready;
  assign rd_data  = storage[rd_bin[3:0]];

  // Read pointer
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Check pushes, pops and pointer codes
  wire wr_in_reset = !wr_rst_n;
  wire rd_in_reset = !rd_rst_n;

  property no_push_when_full;
    @(posedge wr_clk) disable iff (wr_in_reset)
      wr_push |-> wr_used < 5'd16;
  endproperty

  property used_within_depth;
    @(posedge wr_clk) disable iff (wr_in_reset)
      wr_used <= 5'd16;
  endproperty

  property no_pop_when_empty;
    @(posedge rd_clk) disable iff (rd_in_reset)
      rd_pop |-> !rd_empty;
  endproperty

  property wr_gray_one_bit;
    @(posedge wr_clk) disable iff (wr_in_reset)
      $changed(wr_gray) |-> $onehot(wr_gray ^ $past(wr_gray));
  endproperty

  property rd_gray_one_bit;
    @(posedge rd_clk) disable iff (rd_in_reset)
      $changed(rd_gray) |-> $onehot(rd_gray ^ $past(rd_gray));
  endproperty

  assert property (no_push_when_full);
  assert property (used_within_depth);
  assert property (no_pop_when_empty);
  assert property (wr_gray_one_bit);
  assert property (rd_gray_one_bit);

endmodule
