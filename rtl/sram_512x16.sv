// 512 x 16 memory with its port registers
module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [15:0] din_q;
  logic [15:0] bm_q;
  logic [15:0] macro_dout;

  // Register the request beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      din_q  <= '0;
      bm_q   <= '0;
    end else begin
      men_q  <= men & ~hold;
      wen_q  <= wen;
      ren_q  <= ren;
      addr_q <= addr;
      din_q  <= din;
      bm_q   <= bm;
    end
  end

  // Memory macro
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men_q),
    .A_WEN      (wen_q),
    .A_REN      (ren_q),
    .A_ADDR     (addr_q),
    .A_DIN      (din_q),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (bm_q),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  // Check that both enables are low around every change of A_BIST_EN
  wire in_reset = !rst_n;

  property enables_low_around_bist_switch;
    @(posedge clk) disable iff (in_reset)
      !$isunknown($past(bist_en)) && $changed(bist_en) |-> !men_q && !bist_men && $past(!men_q && !bist_men);
  endproperty

  assert property (enables_low_around_bist_switch);

  // Check that the BIST data pins change only on a BIST write
  property bist_data_held;
    @(posedge clk) disable iff (in_reset)
      !$isunknown($past(bist_din)) && $changed(bist_din) |-> bist_men && bist_wen;
  endproperty

  assert property (bist_data_held);

endmodule
