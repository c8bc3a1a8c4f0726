// External bus controller for the PROM and SRAM, one halfword per bus cycle.
module keelson_periph_xbus
  import keelson_periph_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         bus_rst_ni,
  input  logic         scan_en_i,
  input  logic         refresh_i,
  input  xbus_state_t  voted_i,
  output xbus_state_t  state_o,
  input  xbus_drive_t  drive_voted_i,
  output xbus_drive_t  drive_o,
  input  logic [21:0]  sample_voted_i,   // {mem_cb, mem_ad}
  output logic [21:0]  sample_o,
  input  logic         strobe_i,
  input  logic         hold_i,
  input  logic         ring_clear_i,

  // Registers
  input  logic         select_i,
  input  logic         write_i,
  input  logic [5:0]   index_i,
  input  logic [7:0]   wdata_i,
  output logic [31:0]  read_o,

  // Access from the memory controller
  input  logic         xbus_req_i,
  input  logic         xbus_we_i,
  input  logic [1:0]   xbus_size_i,
  input  logic         xbus_chip_i,      // address bit 28, SRAM
  input  logic [20:0]  xbus_addr_i,
  input  logic [31:0]  xbus_wdata_i,
  output logic         xbus_done_o,
  output logic [31:0]  xbus_rdata_o,
  output logic         xbus_err_o,
  output logic         bus_idle_o,
  output logic [31:0]  status_o,
  output logic [7:0]   wait_o,

  // Pads
  output logic [1:0]   mem_cs_n_o,
  output logic         mem_oe_n_o,
  output logic         mem_we_n_o,
  output logic         mem_ale_o,
  output logic [3:0]   mem_a_o,
  output logic [15:0]  mem_ad_o,
  output logic         mem_ad_oe_o,
  output logic [5:0]   mem_cb_o,
  output logic         mem_cb_oe_o,
  input  logic [15:0]  mem_ad_i,
  input  logic [5:0]   mem_cb_i
);

  xbus_state_t state_d;
  xbus_drive_t drive_d;
  logic [21:0] sample_d;
  logic        gclk;

  // CHECK BITS OF THE SAMPLED HALFWORD
  logic [15:0] read_half;
  logic [5:0]  syndrome;
  logic [15:0] flip;
  logic        check_bit_error;
  logic        single_error;
  logic        uncorrectable;
  logic [15:0] fixed_half;

  assign read_half = sample_voted_i[15:0];
  assign syndrome  = sample_voted_i[21:16] ^ keelson_pkg::ecc22_check(read_half);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      flip[j] = (syndrome == keelson_pkg::ecc22_column(j));
    end
  end

  assign check_bit_error = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign single_error    = (flip != 16'd0) || check_bit_error;
  assign uncorrectable   = (syndrome != 6'd0) && !single_error;
  assign fixed_half      = read_half ^ flip;

  // ACCESS DECODE
  logic        word;
  logic        byte_store;
  logic        write_cycle;
  logic        upper;
  logic        chip;
  logic [3:0]  wait_states;
  logic [7:0]  store_byte;
  logic [15:0] merged_half;
  logic [15:0] write_half;

  assign word        = (xbus_size_i == 2'd2);
  assign byte_store  = xbus_we_i && (xbus_size_i == 2'd0);
  assign write_cycle = xbus_we_i && (!byte_store || voted_i.merge);
  assign upper       = xbus_addr_i[1] || voted_i.second;
  assign chip        = xbus_chip_i;
  assign wait_states = chip ? voted_i.wait_states[7:4] : voted_i.wait_states[3:0];

  always_comb begin
    unique case (xbus_addr_i[1:0])
      2'd0:    store_byte = xbus_wdata_i[7:0];
      2'd1:    store_byte = xbus_wdata_i[15:8];
      2'd2:    store_byte = xbus_wdata_i[23:16];
      default: store_byte = xbus_wdata_i[31:24];
    endcase
  end

  assign merged_half = xbus_addr_i[0] ? {store_byte, fixed_half[7:0]} : {fixed_half[15:8], store_byte};

  always_comb begin
    if (voted_i.merge) begin
      write_half = voted_i.low;
    end else if (upper) begin
      write_half = xbus_wdata_i[31:16];
    end else begin
      write_half = xbus_wdata_i[15:0];
    end
  end

  // READ
  always_comb begin
    read_o = 32'd0;
    if (select_i) begin
      unique case (index_i)
        XBUS_WAIT_INDEX:      read_o = {24'd0, voted_i.wait_states};
        XBUS_CORRECTED_INDEX: read_o = {16'd0, voted_i.corrected_count};
        XBUS_DOUBLE_INDEX:    read_o = {16'd0, voted_i.double_count};
        default:              read_o = 32'd0;
      endcase
    end
  end

  // BUS CYCLE
  // Pad registers and sampling stages change only on the I/O strobe. The check and done
  // steps fall in the first two cycles of the recovery phase, which hold no strobe.
  always_comb begin
    state_d = voted_i;
    drive_d = drive_voted_i;
    sample_d = sample_voted_i;

    if (strobe_i) begin
      unique case (voted_i.phase)
        BUS_IDLE, BUS_RECOVER: begin
          if ((voted_i.phase == BUS_IDLE && xbus_req_i && !hold_i) || (voted_i.phase == BUS_RECOVER && voted_i.more)) begin
            state_d.phase = BUS_ADDRESS;
            state_d.more = 1'b0;
            state_d.mem_cs_n = chip ? 2'b01 : 2'b10;
            state_d.mem_ale = 1'b1;
            state_d.mem_a = xbus_addr_i[20:17];
            drive_d.mem_ad = {xbus_addr_i[16:2], upper};
            drive_d.oe = 1'b1;
          end else if (voted_i.phase == BUS_RECOVER) begin
            state_d.phase = BUS_IDLE;
            state_d.second = 1'b0;
            state_d.merge = 1'b0;
            drive_d.oe = 1'b0;
          end
        end
        BUS_ADDRESS: begin
          state_d.phase = BUS_DATA;
          state_d.mem_ale = 1'b0;
          state_d.wait_count = wait_states;
          if (write_cycle) begin
            state_d.mem_we_n = 1'b0;
            drive_d.mem_ad = write_half;
            drive_d.mem_cb = keelson_pkg::ecc22_check(write_half);
          end else begin
            state_d.mem_oe_n = 1'b0;
            drive_d.oe = 1'b0;
          end
        end
        default: begin
          if (voted_i.wait_count != 4'd0) begin
            state_d.wait_count = voted_i.wait_count - 4'd1;
          end else begin
            state_d.phase = BUS_RECOVER;
            state_d.mem_cs_n = 2'b11;
            state_d.mem_oe_n = 1'b1;
            state_d.mem_we_n = 1'b1;
            state_d.check = 1'b1;
            if (!write_cycle) begin
              sample_d = {mem_cb_i, mem_ad_i};
            end
          end
        end
      endcase
    end

    // Check step
    state_d.done = 1'b0;
    if (voted_i.check) begin
      state_d.check = 1'b0;
      if (!write_cycle) begin
        state_d.error = voted_i.error || uncorrectable;
        if (single_error && voted_i.corrected_count != 16'hFFFF) begin
          state_d.corrected_count = voted_i.corrected_count + 16'd1;
        end
        if (uncorrectable && voted_i.double_count != 16'hFFFF) begin
          state_d.double_count = voted_i.double_count + 16'd1;
        end
      end
      if (word && !voted_i.second) begin
        state_d.second = 1'b1;
        state_d.more = 1'b1;
        state_d.low = fixed_half;
      end else if (byte_store && !voted_i.merge) begin
        // An uncorrectable halfword ends a byte store without its write.
        if (uncorrectable) begin
          state_d.done = 1'b1;
        end else begin
          state_d.merge = 1'b1;
          state_d.more = 1'b1;
          state_d.low = merged_half;
        end
      end else begin
        state_d.done = 1'b1;
        state_d.high = fixed_half;
      end
    end
    if (voted_i.phase == BUS_IDLE && strobe_i && xbus_req_i && !hold_i) begin
      state_d.error = 1'b0;
    end

    // Registers
    if (select_i && write_i) begin
      unique case (index_i)
        XBUS_WAIT_INDEX:      state_d.wait_states = wdata_i;
        XBUS_CORRECTED_INDEX: state_d.corrected_count = 16'd0;
        XBUS_DOUBLE_INDEX:    state_d.double_count = 16'd0;
        default:              ;
      endcase
    end
    if (ring_clear_i) begin
      state_d.corrected_count = 16'd0;
      state_d.double_count = 16'd0;
    end
  end

  // FLOPS
  keelson_clock_gate u_gate_xbus (
    .clk_i     (clk_i),
    .en_i      ((voted_i.phase != BUS_IDLE) | (strobe_i & xbus_req_i) | select_i | ring_clear_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= XBUS_RESET;
      sample_o <= '0;
    end else begin
      state_o <= state_d;
      sample_o <= sample_d;
    end
  end

  // Data and check bits stay driven for three cycles into a board reset.
  always_ff @(posedge gclk or negedge bus_rst_ni) begin
    if (!bus_rst_ni) begin
      drive_o <= '0;
    end else begin
      drive_o <= drive_d;
    end
  end

  // OUTPUTS
  assign xbus_done_o  = voted_i.done;
  assign xbus_err_o   = voted_i.error;
  assign xbus_rdata_o = {voted_i.high, word ? voted_i.low : voted_i.high};
  assign bus_idle_o   = (voted_i.phase == keelson_periph_pkg::BUS_IDLE);
  assign status_o     = {voted_i.double_count, voted_i.corrected_count};
  assign wait_o       = voted_i.wait_states;

  assign mem_cs_n_o  = state_o.mem_cs_n;
  assign mem_oe_n_o  = state_o.mem_oe_n;
  assign mem_we_n_o  = state_o.mem_we_n;
  assign mem_ale_o   = state_o.mem_ale;
  assign mem_a_o     = state_o.mem_a;
  assign mem_ad_o    = drive_o.mem_ad;
  assign mem_ad_oe_o = drive_o.oe;
  assign mem_cb_o    = drive_o.mem_cb;
  assign mem_cb_oe_o = drive_o.oe;

endmodule
