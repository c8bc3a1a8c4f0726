// Bitwise majority of three copies.
module keelson_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a_i,
  input  logic [WIDTH-1:0] b_i,
  input  logic [WIDTH-1:0] c_i,
  output logic [WIDTH-1:0] y_o
);

  assign y_o = (a_i & b_i) | (b_i & c_i) | (a_i & c_i);

endmodule
