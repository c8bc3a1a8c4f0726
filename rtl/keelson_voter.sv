// Bitwise majority of three copies, built from kit cells.
module keelson_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a_i,
  input  logic [WIDTH-1:0] b_i,
  input  logic [WIDTH-1:0] c_i,
  output logic [WIDTH-1:0] y_o
);

  // BIT VOTERS
  // Each bit is an XOR and a multiplexer: where A and B agree they are the majority,
  // otherwise C decides. Left to synthesis a majority took four cells a bit.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic differ;

    sg13g2_xor2_1 u_differ (
      .A (a_i[bit_index]),
      .B (b_i[bit_index]),
      .X (differ)
    );

    sg13g2_mux2_1 u_select (
      .A0 (a_i[bit_index]),
      .A1 (c_i[bit_index]),
      .S  (differ),
      .X  (y_o[bit_index])
    );
  end

endmodule
