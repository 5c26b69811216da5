// Metal revision
module revision (
  output logic [7:0] value
);

  // Change with a metal-only revision of the layout
  localparam logic [7:0] REVISION = 8'h00;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
    revision_tie #(
      .VALUE(REVISION[bit_index])
    ) u_tie (
      .value(value[bit_index])
    );
  end

endmodule
