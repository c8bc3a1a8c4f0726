// Reset synchronizer with asynchronous assertion and release after two edges of its own clock.
module keelson_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  output logic rst_no
);

  keelson_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (1'b1),
    .q_o    (rst_no)
  );

endmodule
