// Copy-gate injection that stops one copy for a counted number of tree S cycles.
module keelson_inject (
  input  logic       clk_i,
  input  logic       rst_ni,
  input  logic       scan_en_i,
  input  logic       arm_i,
  input  logic [1:0] copy_i,
  input  logic [7:0] cycles_i,
  output logic       gate_en_a_o,
  output logic       gate_en_b_o,
  output logic       gate_en_c_o,
  output logic       inject_busy_o
);

  logic       busy_q;
  logic [1:0] copy_q;
  logic [7:0] count_q;
  logic       accept;
  logic       gated_clk;

  assign accept = arm_i & ~busy_q & (copy_i != 2'd3) & (cycles_i != 8'd0);

  // COUNTER
  keelson_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (arm_i | busy_q),
    .test_en_i (scan_en_i),
    .gclk_o    (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      busy_q  <= 1'b0;
      copy_q  <= 2'd0;
      count_q <= 8'd0;
    end else if (accept) begin
      busy_q  <= 1'b1;
      copy_q  <= copy_i;
      count_q <= cycles_i;
    end else if (busy_q) begin
      if (count_q <= 8'd1) begin
        busy_q  <= 1'b0;
        count_q <= 8'd0;
      end else begin
        count_q <= count_q - 8'd1;
      end
    end
  end

  // GATE ENABLES
  // Decoded after the flops: the gate latches are closed while their clock is high, so a
  // decode glitch never reaches a copy clock, and an upset flop can close one copy at most.
  assign gate_en_a_o = ~(busy_q & (copy_q == 2'd0));
  assign gate_en_b_o = ~(busy_q & (copy_q == 2'd1));
  assign gate_en_c_o = ~(busy_q & (copy_q == 2'd2));

  assign inject_busy_o = busy_q;

endmodule
