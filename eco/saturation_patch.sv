// Metal revision 1: the saturation flag as the change stage draws it in spare cells
// The flag's module is the RTL's. Its read bit joins the data that the register file's read mux gives bit 0 of
// the answer register, which is 0 at address 0x07 on the base layers, so an OR in front of that register's data
// input gives revision 1's read.
module saturation_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [15:0] bin_value,
  input  logic [8:0]  add_weight,
  input  logic [3:0]  pass_state,
  input  logic [6:0]  op_addr,
  input  logic        op_write,
  // Data input of the answer register's bit 0, on the base layers and on revision 1
  input  logic        answer_base,
  output logic        answer
);

  logic read_bit;

  saturation_flag u_saturation_flag (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_valid(write_valid),
    .bin_value  (bin_value),
    .add_weight (add_weight),
    .pass_state (pass_state),
    .op_addr    (op_addr),
    .op_write   (op_write),
    .read_bit   (read_bit)
  );

  assign answer = answer_base | read_bit;

endmodule
