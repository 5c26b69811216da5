// Metal revision and base-layer set
module revision (
  output logic [7:0] value,
  output logic [7:0] base_layers
);

  // Change with a metal-only revision of the layout
  // The RTL is the design of metal revision 2. DESKEW_REVISION_0 gives revision 0, the design of the base
  // layers, from which the layout flow builds them.
`ifdef DESKEW_REVISION_0
  localparam logic [7:0] REVISION = 8'h00;
`else
  localparam logic [7:0] REVISION = 8'h02;
`endif

  // Change with a new set of base layers. Set 7 is built from the design of set 6 with a new pad ring, so the
  // metal revisions drawn on it keep their numbers; a set built from a new design sets REVISION back to 0.
  localparam logic [7:0] BASE_LAYERS = 8'h07;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
    revision_tie #(
      .VALUE(REVISION[bit_index])
    ) u_tie (
      .value(value[bit_index])
    );
  end

  // Drive the base-layer set as a plain constant, without ties, since only new base layers change it
  assign base_layers = BASE_LAYERS;

endmodule
