// Saturation flag of the analysis pass, metal revision 1
// The flag, its set and clear, and its read are all the logic that metal revision 1 adds. The change stage maps
// this module onto spare cells and joins its read bit to bit 0 of the register file's read data.
module saturation_flag #(
  parameter logic [3:0] OPEN_STATE = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Write stage of the profile accumulator: a bin's value and the count added to it
  input  logic        write_valid,
  input  logic [15:0] bin_value,
  input  logic [8:0]  add_weight,

  // State of the pass control, in OPEN_STATE from the cycle after an ANALYSIS command is accepted
  input  logic [3:0]  pass_state,

  // Register read: the address and direction of the request being answered
  input  logic [6:0]  op_addr,
  input  logic        op_write,
  output logic        read_bit
);

  logic saturate;
  logic saturated;

  // A bin saturates when the count added to it carries past 65535, where the accumulator holds it
  assign saturate = write_valid & (({1'b0, bin_value} + {8'd0, add_weight}) > 17'h0ffff);

  // Set by a saturating write, cleared as an accepted ANALYSIS opens the pass; the clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (pass_state == OPEN_STATE) begin
      saturated <= 1'b0;
    end else if (saturate) begin
      saturated <= 1'b1;
    end
  end

  // SATURATION.ANY, bit 0 of a read of address 0x07
  assign read_bit = saturated & ~op_write & (op_addr == 7'h07);

endmodule
