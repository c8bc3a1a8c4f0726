// Reset glitch filter delay cell at its fast-corner delay, in place of the kit's model without delay.
`timescale 1ns/1ps
module sg13g2_dlygate4sd3_1 (
  input  wire A,
  output wire X
);

  // Four in a chain give the 1.0 ns that the filter must cover at every corner.
  assign #0.25 X = A;

endmodule
