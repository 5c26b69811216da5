// Memory BIST collar
module bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // Broadcast from the sequencer
  input  logic             seq_clear,
  input  logic             seq_en,
  input  logic             seq_men,
  input  logic             seq_wen,
  input  logic             seq_ren,
  input  logic [8:0]       seq_addr,
  input  logic             seq_data,

  // Memory BIST pins and read data
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] bist_bm,
  input  logic [WIDTH-1:0] dout,

  output logic             fail
);

  logic       clear;
  logic       data;
  logic       write_data;
  logic [2:0] check;
  logic [1:0] expect_one;
  logic       mismatch;

  // Register the broadcast beside the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear     <= 1'b0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      data      <= 1'b0;
    end else begin
      clear     <= seq_clear;
      bist_en   <= seq_en;
      bist_men  <= seq_men;
      bist_wen  <= seq_wen;
      bist_ren  <= seq_ren;
      bist_addr <= seq_addr;
      data      <= seq_data;
    end
  end

  // Change the write data only on a write
  // The data pins then keep their level through the reads of a March element
  // and do not toggle in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 1'b0;
    end else if (seq_men & seq_wen) begin
      write_data <= seq_data;
    end
  end

  // Drive solid data on every bit
  assign bist_din = {WIDTH{write_data}};
  assign bist_bm  = {WIDTH{1'b1}};

  // Follow the sequencer's read schedule to the cycle in which dout shows the word
  // The check does not use the enables driven at the macro, so a read that never
  // reaches the memory compares stale data and fails.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= '0;
      expect_one <= '0;
    end else begin
      check      <= {check[1:0], seq_men & seq_ren};
      expect_one <= {expect_one[0], data};
    end
  end

  // Compare and keep the first failure
  assign mismatch = dout != {WIDTH{expect_one[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | (check[2] & mismatch);
    end
  end

endmodule
