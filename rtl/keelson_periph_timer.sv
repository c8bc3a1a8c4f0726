// Machine timer counting prescaler ticks.
module keelson_periph_timer
  import keelson_periph_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         refresh_i,
  input  timer_state_t voted_i,
  output timer_state_t state_o,
  input  logic         tick_i,
  input  logic         select_i,
  input  logic         write_i,
  input  logic [5:0]   index_i,
  input  logic [31:0]  wdata_i,
  output logic [31:0]  read_o,
  output logic         irq_o
);

  timer_state_t state_d;
  logic         count_tick;
  logic         gclk;

  assign count_tick = tick_i && voted_i.enable;

  // READ
  always_comb begin
    read_o = 32'd0;
    if (select_i) begin
      unique case (index_i)
        TIMER_COUNT_INDEX:   read_o = voted_i.count;
        TIMER_COMPARE_INDEX: read_o = voted_i.compare;
        TIMER_CTRL_INDEX:    read_o = {31'd0, voted_i.enable};
        default:             read_o = 32'd0;
      endcase
    end
  end

  // NEXT STATE
  always_comb begin
    state_d = voted_i;
    if (count_tick) begin
      state_d.count = voted_i.count + 32'd1;
    end
    if (select_i && write_i) begin
      unique case (index_i)
        TIMER_COUNT_INDEX:   state_d.count = wdata_i;
        TIMER_COMPARE_INDEX: state_d.compare = wdata_i;
        TIMER_CTRL_INDEX:    state_d.enable = wdata_i[0];
        default:             ;
      endcase
    end
    // The interrupt follows one cycle after the count, compare or enable changes.
    state_d.recompute = count_tick || select_i;
    state_d.irq = voted_i.enable && at_least(voted_i.count, voted_i.compare);
  end

  // FLOPS
  keelson_clock_gate u_gate_timer (
    .clk_i     (clk_i),
    .en_i      (count_tick | select_i | voted_i.recompute | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= TIMER_RESET;
    end else begin
      state_o <= state_d;
    end
  end

  assign irq_o = voted_i.irq;

endmodule
