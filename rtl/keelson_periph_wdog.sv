// Watchdog counting prescaler ticks, with the reset request and its cause.
module keelson_periph_wdog
  import keelson_periph_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         pin_rst_ni,
  input  logic         scan_en_i,
  input  logic         refresh_i,
  input  wdog_state_t  voted_i,
  output wdog_state_t  state_o,
  input  wdog_cause_t  cause_voted_i,
  output wdog_cause_t  cause_o,
  input  logic         tick_i,
  input  logic         bus_idle_i,
  input  logic         select_i,
  input  logic         write_i,
  input  logic [5:0]   index_i,
  input  logic [31:0]  wdata_i,
  output logic [31:0]  read_o,
  output logic         expired_o,
  output logic [1:0]   reset_cause_o,
  output logic         reset_request_o
);

  wdog_state_t state_d;
  wdog_cause_t cause_d;
  logic        count_tick;
  logic        kick;
  logic        fire;
  logic        gclk;

  assign count_tick = tick_i && voted_i.enable;
  assign kick       = select_i && write_i && (index_i == WDOG_KICK_INDEX) && (wdata_i == keelson_pkg::WDOG_KEY);
  assign fire       = voted_i.expired && bus_idle_i;

  // READ
  always_comb begin
    read_o = 32'd0;
    if (select_i) begin
      unique case (index_i)
        WDOG_CTRL_INDEX:   read_o = {31'd0, voted_i.enable};
        WDOG_RELOAD_INDEX: read_o = {8'd0, voted_i.reload};
        WDOG_COUNT_INDEX:  read_o = {8'd0, voted_i.count};
        default:           read_o = 32'd0;
      endcase
    end
  end

  // COUNT AND EXPIRY
  // A tick that would take the count from 1 to 0 (or finds it at 0) expires the watchdog,
  // unless a kick arrives in the same cycle.
  always_comb begin
    state_d = voted_i;

    if (kick) begin
      state_d.count = voted_i.reload;
    end else if (count_tick && !voted_i.expired) begin
      if (voted_i.count[23:1] == 23'd0) begin
        state_d.count = 24'd0;
        state_d.expired = 1'b1;
      end else begin
        state_d.count = voted_i.count - 24'd1;
      end
    end

    if (select_i && write_i) begin
      if (index_i == WDOG_CTRL_INDEX && wdata_i[0]) begin
        state_d.enable = 1'b1;
      end
      if (index_i == WDOG_RELOAD_INDEX && !voted_i.enable) begin
        state_d.reload = wdata_i[23:0];
        state_d.count = wdata_i[23:0];
      end
    end
  end

  // RESET REQUEST
  // The request and the cause are cleared only by the board reset. The request drops at the
  // first edge after the domain reset has cleared the expiry, so the pulse that reaches the
  // glitch filter lasts about one cycle.
  always_comb begin
    cause_d = cause_voted_i;
    cause_d.request = fire;
    if (fire) begin
      cause_d.reset_cause = 2'b10;
    end
  end

  // FLOPS
  keelson_clock_gate u_gate_wdog (
    .clk_i     (clk_i),
    .en_i      (count_tick | select_i | voted_i.expired | cause_voted_i.request | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= WDOG_RESET;
    end else begin
      state_o <= state_d;
    end
  end

  always_ff @(posedge gclk or negedge pin_rst_ni) begin
    if (!pin_rst_ni) begin
      cause_o <= WDOG_CAUSE_RESET;
    end else begin
      cause_o <= cause_d;
    end
  end

  // OUTPUTS
  assign expired_o       = voted_i.expired;
  assign reset_cause_o   = cause_voted_i.reset_cause;
  assign reset_request_o = cause_o.request;

endmodule
