// Behavioural stand-ins for the kit cells that the RTL instantiates, for the unit benches only.

module sg13g2_buf_16 (input wire A, output wire X);
  assign #0.1 X = A;
endmodule

module sg13g2_dlygate4sd1_1 (input wire A, output wire X);
  assign #0.2 X = A;
endmodule

module sg13g2_dlygate4sd3_1 (input wire A, output wire X);
  assign #0.6 X = A;
endmodule

module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_xor2_1 (input wire A, input wire B, output wire X);
  assign X = A ^ B;
endmodule

module sg13g2_mux2_1 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_and2_1 (input wire A, input wire B, output wire X);
  assign X = A & B;
endmodule

module sg13g2_a21o_1 (input wire A1, input wire A2, input wire B1, output wire X);
  assign X = (A1 & A2) | B1;
endmodule

module sg13g2_a22oi_1 (input wire A1, input wire A2, input wire B1, input wire B2, output wire Y);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module sg13g2_nor2b_1 (input wire A, input wire B_N, output wire Y);
  assign Y = ~(A | ~B_N);
endmodule

module sg13g2_nand2_1 (input wire A, input wire B, output wire Y);
  assign Y = ~(A & B);
endmodule
