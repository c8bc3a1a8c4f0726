// Scrub interval counter giving one tick every 2^k cycles.
module keelson_memctl_timer (
  input  logic                             clk_i,
  input  logic                             rst_ni,
  input  logic                             scan_en_i,
  input  logic                             refresh_i,
  input  keelson_memctl_pkg::timer_state_t voted_i,
  output keelson_memctl_pkg::timer_state_t state_o,
  input  logic                             running_i,
  input  logic [4:0]                       k_i,
  output logic                             tick_o
);

  import keelson_memctl_pkg::*;

  timer_state_t state_q;
  timer_state_t state_d;
  logic [19:0]  mask;
  logic         wrap;
  logic         gclk;

  // CLOCK GATE
  keelson_clock_gate u_gate_timer (
    .clk_i     (clk_i),
    .en_i      (running_i | voted_i.tick | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // INTERVAL MASK
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      mask[i] = 5'(i) < k_i;
    end
  end

  // Only the bits below k are compared, so a smaller k written mid-interval still wraps.
  assign wrap = &(voted_i.count | ~mask);

  // COUNT
  always_comb begin
    state_d      = voted_i;
    state_d.tick = 1'b0;
    if (running_i) begin
      state_d.tick  = wrap;
      state_d.count = wrap ? 20'd0 : voted_i.count + 20'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= '0;
    end else begin
      state_q <= state_d;
    end
  end

  assign state_o = state_q;
  assign tick_o  = voted_i.tick;

endmodule
