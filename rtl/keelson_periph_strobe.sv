// Free-running I/O strobe, prescaler and refresh tick.
module keelson_periph_strobe
  import keelson_periph_pkg::*;
(
  input  logic          clk_i,
  input  logic          rst_ni,
  input  logic          scan_en_i,
  input  strobe_state_t voted_i,
  output strobe_state_t state_o,
  input  strobe_slow_t  slow_voted_i,
  output strobe_slow_t  slow_o,
  input  logic [15:0]   prescale_i,
  input  logic          prescale_write_i,
  input  logic [15:0]   prescale_wdata_i,
  output logic          strobe_o,
  output logic          tick_o,
  output logic          refresh_o
);

  strobe_state_t state_d;
  strobe_slow_t  slow_d;
  logic [15:0]   prescale_count;
  logic [15:0]   prescale_next;
  logic          prescale_zero;
  logic          refresh_carry;
  logic          gclk_slow;

  assign prescale_count = {slow_voted_i.prescale_high, voted_i.prescale_low};
  assign prescale_zero  = (prescale_count == 16'd0);
  assign refresh_carry  = (voted_i.refresh_low == 4'hF);

  // PRESCALER
  // A write of PRESCALE restarts the count.
  always_comb begin
    if (prescale_write_i) begin
      prescale_next = prescale_wdata_i;
    end else if (prescale_zero) begin
      prescale_next = prescale_i;
    end else begin
      prescale_next = prescale_count - 16'd1;
    end
  end

  // NEXT STATE
  always_comb begin
    state_d = voted_i;
    slow_d = slow_voted_i;

    if (voted_i.phase[1]) begin
      state_d.phase = 2'd0;
    end else begin
      state_d.phase = voted_i.phase + 2'd1;
    end

    state_d.prescale_low = prescale_next[3:0];
    slow_d.prescale_high = prescale_next[15:4];
    slow_d.tick = prescale_zero;

    state_d.refresh_low = voted_i.refresh_low + 4'd1;
    if (refresh_carry) begin
      slow_d.refresh_high = slow_voted_i.refresh_high + 12'd1;
    end
    slow_d.refresh = refresh_carry && (slow_voted_i.refresh_high == 12'hFFF);
  end

  // FLOPS
  // Only the strobe phase and the low counter bits run ungated. The upper bits change only
  // when the low bits wrap, reload or are written.
  keelson_clock_gate u_gate_counters (
    .clk_i     (clk_i),
    .en_i      ((voted_i.prescale_low == 4'd0) | refresh_carry | slow_voted_i.tick | slow_voted_i.refresh | prescale_write_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_slow)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= '0;
    end else begin
      state_o <= state_d;
    end
  end

  always_ff @(posedge gclk_slow or negedge rst_ni) begin
    if (!rst_ni) begin
      slow_o <= '0;
    end else begin
      slow_o <= slow_d;
    end
  end

  // OUTPUTS
  assign strobe_o  = voted_i.phase[1];
  assign tick_o    = slow_voted_i.tick;
  assign refresh_o = slow_voted_i.refresh;

endmodule
