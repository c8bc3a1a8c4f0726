// General-purpose I/O with rising-edge interrupts.
module keelson_periph_gpio
  import keelson_periph_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        refresh_i,
  input  gpio_state_t voted_i,
  output gpio_state_t state_o,
  input  gpio_sync_t  sync_voted_i,
  output gpio_sync_t  sync_o,
  input  logic [8:0]  sample_voted_i,
  output logic [8:0]  sample_o,
  input  logic        strobe_i,
  input  logic        select_i,
  input  logic        write_i,
  input  logic [5:0]  index_i,
  input  logic [8:0]  wdata_i,
  output logic [31:0] read_o,
  output logic        irq_o,
  input  logic [8:0]  gpio_i,
  output logic [8:0]  gpio_o,
  output logic [8:0]  gpio_oe_o
);

  gpio_state_t state_d;
  gpio_sync_t  sync_d;
  logic [8:0]  sample_d;
  logic [8:0]  rising;
  logic        edge_seen;
  logic        gclk;
  logic        gclk_sync;

  assign rising    = sync_voted_i.level & ~sync_voted_i.last;
  assign edge_seen = strobe_i && (rising != 9'd0);

  // READ
  always_comb begin
    read_o = 32'd0;
    if (select_i) begin
      unique case (index_i)
        GPIO_OUT_INDEX:        read_o = {23'd0, voted_i.out};
        GPIO_OE_INDEX:         read_o = {23'd0, voted_i.oe};
        GPIO_IN_INDEX:         read_o = {23'd0, sync_voted_i.level};
        GPIO_IRQ_ENABLE_INDEX: read_o = {23'd0, voted_i.irq_enable};
        GPIO_PENDING_INDEX:    read_o = {23'd0, voted_i.pending};
        default:               read_o = 32'd0;
      endcase
    end
  end

  // SYNCHRONIZER
  // The stages reset to ones, so a pin that is high at reset release is not taken for an edge.
  always_comb begin
    sample_d = sample_voted_i;
    sync_d = sync_voted_i;
    if (strobe_i) begin
      sample_d = gpio_i;
      sync_d.level = sample_voted_i;
      sync_d.last = sync_voted_i.level;
    end
  end

  // NEXT STATE
  always_comb begin
    state_d = voted_i;

    if (strobe_i && voted_i.update) begin
      state_d.pad_out = voted_i.out;
      state_d.pad_oe = voted_i.oe;
      state_d.update = 1'b0;
    end

    // An edge in the cycle of a clearing write stays pending.
    if (select_i && write_i && index_i == GPIO_PENDING_INDEX) begin
      state_d.pending = voted_i.pending & ~wdata_i;
    end
    if (strobe_i) begin
      state_d.pending = state_d.pending | rising;
    end

    if (select_i && write_i) begin
      unique case (index_i)
        GPIO_OUT_INDEX: begin
          state_d.out = wdata_i;
          state_d.update = 1'b1;
        end
        GPIO_OE_INDEX: begin
          state_d.oe = wdata_i;
          state_d.update = 1'b1;
        end
        GPIO_IRQ_ENABLE_INDEX: state_d.irq_enable = wdata_i;
        default:               ;
      endcase
    end
  end

  // FLOPS
  keelson_clock_gate u_gate_sync (
    .clk_i     (clk_i),
    .en_i      (strobe_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_sync)
  );

  keelson_clock_gate u_gate_gpio (
    .clk_i     (clk_i),
    .en_i      ((strobe_i & voted_i.update) | edge_seen | select_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk_sync or negedge rst_ni) begin
    if (!rst_ni) begin
      sample_o <= '1;
      sync_o <= '1;
    end else begin
      sample_o <= sample_d;
      sync_o <= sync_d;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= '0;
    end else begin
      state_o <= state_d;
    end
  end

  // OUTPUTS
  assign irq_o     = (voted_i.pending & voted_i.irq_enable) != 9'd0;
  assign gpio_o    = state_o.pad_out;
  assign gpio_oe_o = state_o.pad_oe;

endmodule
