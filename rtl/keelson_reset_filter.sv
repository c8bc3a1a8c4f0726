// Glitch filter that asserts a reset only when it is still low at the end of a delay chain.
module keelson_reset_filter #(
  parameter int STAGES = 4
) (
  input  logic rst_ni,
  output logic rst_no
);

  logic [STAGES:0] chain;

  assign chain[0] = rst_ni;

  // DELAY CHAIN
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    (* keep *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[k]),
      .X (chain[k+1])
    );
  end

  // Release passes at once, assertion only after the chain delay.
  assign rst_no = rst_ni | chain[STAGES];

endmodule
