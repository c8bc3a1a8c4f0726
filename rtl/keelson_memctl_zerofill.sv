// Zero-fill sequencer that writes every row of all macros after reset.
module keelson_memctl_zerofill (
  input  logic                                clk_i,
  input  logic                                rst_ni,
  input  logic                                scan_en_i,
  input  logic                                refresh_i,
  input  keelson_memctl_pkg::zerofill_state_t voted_i,
  output keelson_memctl_pkg::zerofill_state_t state_o,
  output logic                                pending_o,
  output logic                                busy_o,
  output logic [7:0]                          row_o
);

  import keelson_memctl_pkg::*;

  zerofill_state_t state_q;
  zerofill_state_t state_d;
  logic            gclk;

  // CLOCK GATE
  keelson_clock_gate u_gate_zerofill (
    .clk_i     (clk_i),
    .en_i      (voted_i.start | voted_i.busy | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // ROW SEQUENCE
  always_comb begin
    state_d       = voted_i;
    state_d.start = 1'b0;
    if (voted_i.start) begin
      state_d.busy = 1'b1;
    end
    if (voted_i.busy) begin
      state_d.row = voted_i.row + 8'd1;
      if (&voted_i.row) begin
        state_d.busy = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q       <= '0;
      state_q.start <= 1'b1;
    end else begin
      state_q <= state_d;
    end
  end

  assign state_o   = state_q;
  assign pending_o = voted_i.start | voted_i.busy;
  assign busy_o    = voted_i.busy;
  assign row_o     = voted_i.row;

endmodule
