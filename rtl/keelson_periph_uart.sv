// 8N1 UART stepping on the I/O strobe.
module keelson_periph_uart
  import keelson_periph_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        refresh_i,
  input  uart_state_t voted_i,
  output uart_state_t state_o,
  input  uart_sync_t  sync_voted_i,
  output uart_sync_t  sync_o,
  input  logic        sample_voted_i,
  output logic        sample_o,
  input  logic        strobe_i,
  input  logic        select_i,
  input  logic        write_i,
  input  logic [5:0]  index_i,
  input  logic [15:0] wdata_i,
  output logic [31:0] read_o,
  output logic        irq_o,
  input  logic        rx_i,
  output logic        tx_o
);

  uart_state_t state_d;
  uart_sync_t  sync_d;
  logic        sample_d;
  logic [15:0] bit_time;
  logic        tx_ready;
  logic        data_write;
  logic        data_read;
  logic        status_write;
  logic        start_edge;
  logic        rx_done;
  logic        busy;
  logic        gclk;
  logic        gclk_sync;

  // BIT TIMING
  // The bit counters run from the bit time down to 1. The receiver starts at half a bit
  // time, which puts its sample half a strobe period after the middle of the bit on average,
  // given the synchronizer and edge detection delay.
  assign bit_time = (voted_i.divisor[15:2] == 14'd0) ? 16'd4 : voted_i.divisor;

  assign tx_ready     = !voted_i.tx_full;
  assign data_write   = select_i && write_i && (index_i == UART_DATA_INDEX);
  assign data_read    = select_i && !write_i && (index_i == UART_DATA_INDEX);
  assign status_write = select_i && write_i && (index_i == UART_STATUS_INDEX);
  assign start_edge   = sync_voted_i.last && !sync_voted_i.level;

  // READ
  always_comb begin
    read_o = 32'd0;
    if (select_i) begin
      unique case (index_i)
        UART_DATA_INDEX:       read_o = {24'd0, voted_i.rx_data};
        UART_STATUS_INDEX:     read_o = {27'd0, voted_i.rx_frame, voted_i.rx_overrun, voted_i.rx_valid, tx_ready && !voted_i.tx_active, tx_ready};
        UART_DIVISOR_INDEX:    read_o = {16'd0, voted_i.divisor};
        UART_IRQ_ENABLE_INDEX: read_o = {30'd0, voted_i.irq_enable};
        default:               read_o = 32'd0;
      endcase
    end
  end

  // SYNCHRONIZER
  always_comb begin
    sample_d = sample_voted_i;
    sync_d = sync_voted_i;
    if (strobe_i) begin
      sample_d = rx_i;
      sync_d.level = sample_voted_i;
      sync_d.last = sync_voted_i.level;
    end
  end

  // NEXT STATE
  always_comb begin
    state_d = voted_i;
    rx_done = 1'b0;

    // Transmitter
    if (strobe_i) begin
      if (!voted_i.tx_active || (voted_i.tx_baud[15:1] == 15'd0 && voted_i.tx_count == 4'd9)) begin
        state_d.tx_active = voted_i.tx_full;
        if (voted_i.tx_full) begin
          state_d.tx_shift = voted_i.tx_hold;
          state_d.tx_full = 1'b0;
          state_d.tx_pad = 1'b0;
          state_d.tx_count = 4'd0;
          state_d.tx_baud = bit_time;
        end
      end else if (voted_i.tx_baud[15:1] != 15'd0) begin
        state_d.tx_baud = voted_i.tx_baud - 16'd1;
      end else begin
        state_d.tx_pad = voted_i.tx_shift[0];
        state_d.tx_shift = {1'b1, voted_i.tx_shift[7:1]};
        state_d.tx_count = voted_i.tx_count + 4'd1;
        state_d.tx_baud = bit_time;
      end
    end

    if (data_write && tx_ready) begin
      state_d.tx_hold = wdata_i[7:0];
      state_d.tx_full = 1'b1;
    end

    // Receiver, sampling each bit at its middle
    if (strobe_i) begin
      if (!voted_i.rx_active) begin
        if (start_edge) begin
          state_d.rx_active = 1'b1;
          state_d.rx_count = 4'd0;
          state_d.rx_baud = {1'b0, bit_time[15:1]};
        end
      end else if (voted_i.rx_baud[15:1] != 15'd0) begin
        state_d.rx_baud = voted_i.rx_baud - 16'd1;
      end else begin
        state_d.rx_baud = bit_time;
        state_d.rx_count = voted_i.rx_count + 4'd1;
        if (voted_i.rx_count == 4'd0) begin
          state_d.rx_active = !sync_voted_i.level;
        end else if (voted_i.rx_count != 4'd9) begin
          state_d.rx_shift = {sync_voted_i.level, voted_i.rx_shift[7:1]};
        end else begin
          state_d.rx_active = 1'b0;
          rx_done = 1'b1;
          if (!sync_voted_i.level) begin
            state_d.rx_frame = 1'b1;
          end
        end
      end
    end

    // A byte that arrives with a read of UART_DATA replaces the byte being read.
    if (data_read) begin
      state_d.rx_valid = 1'b0;
    end
    if (rx_done) begin
      if (voted_i.rx_valid && !data_read) begin
        state_d.rx_overrun = 1'b1;
      end else begin
        state_d.rx_data = voted_i.rx_shift;
        state_d.rx_valid = 1'b1;
      end
    end

    // Register writes
    if (status_write) begin
      if (wdata_i[3]) begin
        state_d.rx_overrun = 1'b0;
      end
      if (wdata_i[4]) begin
        state_d.rx_frame = 1'b0;
      end
    end
    if (select_i && write_i && index_i == UART_DIVISOR_INDEX) begin
      state_d.divisor = wdata_i[15:0];
    end
    if (select_i && write_i && index_i == UART_IRQ_ENABLE_INDEX) begin
      state_d.irq_enable = wdata_i[1:0];
    end
  end

  // FLOPS
  assign busy = voted_i.tx_full || voted_i.tx_active || voted_i.rx_active || start_edge;

  keelson_clock_gate u_gate_sync (
    .clk_i     (clk_i),
    .en_i      (strobe_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_sync)
  );

  keelson_clock_gate u_gate_uart (
    .clk_i     (clk_i),
    .en_i      ((strobe_i & busy) | select_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk_sync or negedge rst_ni) begin
    if (!rst_ni) begin
      sample_o <= 1'b1;
      sync_o <= '1;
    end else begin
      sample_o <= sample_d;
      sync_o <= sync_d;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= UART_RESET;
    end else begin
      state_o <= state_d;
    end
  end

  // OUTPUTS
  assign irq_o = (voted_i.irq_enable[0] && voted_i.rx_valid) || (voted_i.irq_enable[1] && tx_ready);
  assign tx_o  = state_o.tx_pad;

endmodule
