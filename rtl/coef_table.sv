// Shear coefficient table

module coef_table #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write,
  input  logic [7:0]         index,
  input  logic [8:0]         write_data,
  output logic [8:0]         read_data,

  input  logic [4:0]         phase1,
  output logic [9*TAPS-1:0]  coef1,
  input  logic [4:0]         phase2,
  output logic [9*TAPS-1:0]  coef2,
  input  logic [4:0]         phase3,
  output logic [9*TAPS-1:0]  coef3
);

  localparam int CENTRE = (TAPS - 1) / 2;

  logic [31:0][TAPS-1:0][8:0] coef_q;
  logic                       write_clk;

  // Clock the table only for a write and in reset
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (write_clk)
  );

  // Write one coefficient, starting from nearest-neighbour interpolation
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 32; p++) begin
        for (int t = 0; t < TAPS; t++) begin
          coef_q[p][t] <= (t == ((p < 16) ? CENTRE : CENTRE + 1)) ? 9'd128 : 9'd0;
        end
      end
    end else if (write) begin
      for (int p = 0; p < 32; p++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (index == {5'(p), 3'(t)}) begin
            coef_q[p][t] <= write_data;
          end
        end
      end
    end
  end

  // Read back the coefficient at the index
  always_comb begin
    read_data = 9'd0;
    for (int t = 0; t < TAPS; t++) begin
      if (index[2:0] == 3'(t)) begin
        read_data = coef_q[index[7:3]][t];
      end
    end
  end

  // Read the taps of one phase for each shear
  assign coef1 = coef_q[phase1];
  assign coef2 = coef_q[phase2];
  assign coef3 = coef_q[phase3];

endmodule
