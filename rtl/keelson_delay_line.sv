// Clock delay line of equal delay cells, trimmed after clock tree synthesis.
module keelson_delay_line #(
  parameter int STAGES = 2
) (
  input  logic clk_i,
  output logic clk_o
);

  logic [STAGES:0] chain;

  assign chain[0] = clk_i;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    (* keep *)
    sg13g2_dlygate4sd1_1 u_cell (
      .A (chain[k]),
      .X (chain[k+1])
    );
  end

  assign clk_o = chain[STAGES];

endmodule
