// Latch-based clock gate on the kit's scan-enabled gating cell.
module keelson_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_i),
    .GATE (en_i),
    .SCE  (test_en_i),
    .GCLK (gclk_o)
  );

endmodule
