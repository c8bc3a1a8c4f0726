// Load/store datapath from M1 to M3 with read-modify-write of partial stores.
module keelson_memctl_lsu (
  input  logic                           clk_i,
  input  logic                           rst_ni,
  input  logic                           scan_en_i,
  input  logic                           refresh_i,
  input  keelson_memctl_pkg::lsu_state_t voted_i,
  output keelson_memctl_pkg::lsu_state_t state_o,

  // Core
  input  logic                           lsu_req_i,
  input  logic                           lsu_we_i,
  input  logic [1:0]                     lsu_size_i,
  input  logic                           lsu_unsigned_i,
  input  logic [31:0]                    lsu_addr_i,
  input  keelson_pkg::region_t           lsu_region_i,
  input  logic [31:0]                    lsu_wdata_i,
  output logic                           lsu_gnt_o,
  output keelson_memctl_pkg::lsu_status_t status_o,
  output logic                           lsu_rvalid_o,
  output logic [31:0]                    lsu_rdata_o,
  output logic                           lsu_err_o,

  // Peripherals and external bus
  output logic                           preg_req_o,
  output logic                           preg_we_o,
  output logic [10:2]                    preg_addr_o,
  output logic [31:0]                    preg_wdata_o,
  input  logic [31:0]                    preg_rdata_i,
  output logic                           xbus_req_o,
  output logic                           xbus_we_o,
  output logic [1:0]                     xbus_size_o,
  output logic [31:0]                    xbus_addr_o,
  output logic [31:0]                    xbus_wdata_o,
  input  logic                           xbus_done_i,
  input  logic [31:0]                    xbus_rdata_i,
  input  logic                           xbus_err_i,

  // Memory control registers
  output logic                           own_write_o,
  output logic [5:0]                     own_offset_o,
  output logic [31:0]                    own_wdata_o,
  output logic [5:0]                     own_read_offset_o,
  input  logic [31:0]                    own_rdata_i,

  // Bank request
  input  logic                           memory_busy_i,
  output logic                           issue_o,
  output logic                           write_o,
  output logic                           abort_o,
  output logic                           store_o,
  output logic                           lock_o,
  output logic                           dmem_o,
  output logic [2:0]                     bank_o,
  output logic [7:0]                     row_o,
  output logic [10:0]                    word_o,
  output logic [31:0]                    data_o,
  output logic                           slot_taken_o,

  // Scrubber reads through the M3 decoder
  input  logic                           scrub_want_i,
  input  logic                           scrub_read_i,
  input  logic                           scrub_quiet_i,
  input  logic                           scrub_dmem_i,
  input  logic [10:0]                    scrub_word_i,

  // Bank read data and M3 outcome
  input  logic [467:0]                   bank_rdata_i,
  output logic                           read_valid_o,
  output logic                           read_scrub_o,
  output logic                           read_quiet_o,
  output logic                           read_dmem_o,
  output logic [10:0]                    read_word_o,
  output logic                           read_corrected_o,
  output logic                           read_uncorrectable_o
);

  import keelson_pkg::*;
  import keelson_memctl_pkg::*;

  lsu_state_t  state_q;
  lsu_state_t  state_d;
  logic        gclk;

  logic        in_imem;
  logic        in_dmem;
  logic        in_xmem;
  logic        in_periph;
  logic        in_own;
  logic        in_bank;
  logic        word_size;
  logic        fault;
  logic        idle;
  logic        partial_store;
  logic        bank_access;
  logic        rmw_read;
  logic        xbus_access;
  logic        own_wait;
  logic        grant;
  logic        load_m2;

  logic [31:0] placed;
  logic [3:0]  store_lanes;
  logic [31:0] merged;
  logic [3:0]  kept_lanes;
  logic        store_data;

  logic [38:0] m3_word;
  logic [31:0] m3_corrected;
  logic        m3_single;
  logic        m3_double;
  logic [31:0] answer;
  logic [6:0]  m3_syndrome;

  // CLOCK GATE
  keelson_clock_gate u_gate_lsu (
    .clk_i     (clk_i),
    .en_i      (lsu_req_i | voted_i.rmw_wait | voted_i.rmw_merge | voted_i.rmw_write | voted_i.m2.valid
                | voted_i.m2.read | voted_i.m3.valid | voted_i.m3.read | scrub_want_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // ADDRESS REGION
  assign in_imem   = lsu_region_i.imem;
  assign in_dmem   = lsu_region_i.dmem;
  assign in_xmem   = lsu_region_i.xmem;
  assign in_periph = lsu_region_i.periph;
  assign in_own    = lsu_region_i.own;
  assign in_bank   = in_imem | in_dmem;
  assign word_size = lsu_size_i[1];

  assign fault = ~(in_bank | in_xmem | in_periph) | (in_periph & lsu_we_i & ~word_size);

  // ACCESS SEQUENCE
  assign idle          = ~voted_i.rmw_wait & ~voted_i.rmw_merge & ~voted_i.rmw_write;
  assign partial_store = lsu_we_i & ~word_size;
  assign bank_access   = lsu_req_i & in_bank & ~memory_busy_i;
  assign rmw_read      = bank_access & idle & partial_store;
  assign xbus_access   = lsu_req_i & in_xmem;

  // A register access waits while a bank read is in M2 or M3, so that it sees the counts
  // and ERROR_ADDR of every older load.
  assign own_wait = in_own & (voted_i.m2.read | voted_i.m3.read);

  assign status_o.rmw_wait    = voted_i.rmw_wait;
  assign status_o.rmw_merge   = voted_i.rmw_merge;
  assign status_o.rmw_write   = voted_i.rmw_write;
  assign status_o.read_busy   = voted_i.m2.read | voted_i.m3.read;
  assign status_o.memory_busy = memory_busy_i;

  assign grant = lsu_grant(lsu_req_i, lsu_we_i, lsu_size_i, lsu_region_i, status_o, xbus_done_i);

  assign load_m2 = grant | rmw_read;

  // STORE DATA
  // Bytes and halfwords are copied to every lane, so any lane select sees them.
  always_comb begin
    case (lsu_size_i)
      2'd0:    placed = {4{lsu_wdata_i[7:0]}};
      2'd1:    placed = {2{lsu_wdata_i[15:0]}};
      default: placed = lsu_wdata_i;
    endcase
  end

  always_comb begin
    case (lsu_size_i)
      2'd0:    store_lanes = 4'b0001 << lsu_addr_i[1:0];
      2'd1:    store_lanes = lsu_addr_i[1] ? 4'b1100 : 4'b0011;
      default: store_lanes = 4'b1111;
    endcase
  end

  // MERGE
  // Outside the merge cycle no lane is replaced, so a scrub answer keeps the whole corrected word.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      kept_lanes[lane]    = ~(voted_i.rmw_merge & store_lanes[lane]);
      merged[8*lane +: 8] = kept_lanes[lane] ? m3_corrected[8*lane +: 8] : placed[8*lane +: 8];
    end
  end

  // BANK REQUEST
  // A read-modify-write over an uncorrectable word keeps its bank but drops the write enable.
  assign issue_o      = bank_access & (idle | voted_i.rmw_write);
  assign write_o      = lsu_we_i & (word_size | voted_i.rmw_write);
  assign abort_o      = voted_i.rmw_write & voted_i.rmw_abort;
  assign lock_o       = voted_i.rmw_wait | voted_i.rmw_merge;
  assign dmem_o       = in_dmem;
  assign bank_o       = in_dmem ? {1'b0, lsu_addr_i[3:2]} : lsu_addr_i[4:2];
  assign row_o        = in_dmem ? lsu_addr_i[11:4] : lsu_addr_i[12:5];
  assign word_o       = lsu_addr_i[12:2];
  assign slot_taken_o = load_m2;

  // WRITE DATA
  // The data is chosen without the address decode, so a scrub write-back waits while any
  // store is in M1.
  assign store_o    = lsu_req_i & lsu_we_i;
  assign store_data = store_o & ~voted_i.rmw_write;
  assign data_o     = store_data ? lsu_wdata_i : voted_i.write_data;

  // PERIPHERALS AND EXTERNAL BUS
  assign preg_req_o   = lsu_req_i & idle & in_periph & ~in_own & ~fault;
  assign preg_we_o    = lsu_we_i;
  assign preg_addr_o  = lsu_addr_i[10:2];
  assign preg_wdata_o = lsu_wdata_i;

  assign xbus_req_o   = xbus_access;
  assign xbus_we_o    = lsu_we_i;
  assign xbus_size_o  = lsu_size_i;
  assign xbus_addr_o  = lsu_addr_i;
  assign xbus_wdata_o = placed;

  assign own_write_o       = lsu_req_i & idle & in_own & lsu_we_i & word_size & ~own_wait;
  assign own_offset_o      = lsu_addr_i[7:2];
  assign own_wdata_o       = lsu_wdata_i;
  assign own_read_offset_o = voted_i.m2.word[5:0];

  // PIPELINE
  always_comb begin
    state_d = voted_i;

    // Read-modify-write phases
    state_d.rmw_wait  = rmw_read;
    state_d.rmw_merge = voted_i.rmw_wait & lsu_req_i;
    state_d.rmw_write = voted_i.rmw_merge & lsu_req_i;

    // The merged or corrected word is written from here in the next cycle, so the SEC-DED
    // of the M3 word ends at a flop and not at the macro pins.
    if (voted_i.rmw_merge | voted_i.m3.scrub) begin
      state_d.write_data = merged;
    end
    state_d.rmw_abort = voted_i.rmw_merge & m3_double;

    // M1 to M2
    state_d.m2.valid = 1'b0;
    state_d.m2.read  = 1'b0;
    state_d.m2.scrub = 1'b0;
    state_d.m2.quiet = 1'b0;
    state_d.m2.own   = 1'b0;
    state_d.m2.preg  = 1'b0;
    if (load_m2) begin
      state_d.m2.valid       = grant;
      state_d.m2.read        = rmw_read | (in_bank & ~lsu_we_i & ~fault);
      state_d.m2.own         = in_own & ~lsu_we_i & ~fault;
      state_d.m2.preg        = in_periph & ~in_own & ~lsu_we_i & ~fault;
      state_d.m2.dmem        = in_dmem;
      state_d.m2.error       = fault | (voted_i.rmw_write & voted_i.rmw_abort) | (in_xmem & xbus_err_i);
      state_d.m2.zero_extend = lsu_unsigned_i;
      state_d.m2.size        = lsu_size_i;
      state_d.m2.lane        = lsu_addr_i[1:0];
      state_d.m2.word        = lsu_addr_i[12:2];
    end else if (scrub_read_i) begin
      state_d.m2.read  = 1'b1;
      state_d.m2.scrub = 1'b1;
      state_d.m2.quiet = scrub_quiet_i;
      state_d.m2.dmem  = scrub_dmem_i;
      state_d.m2.word  = scrub_word_i;
    end

    // M2 to M3
    state_d.m3.valid       = voted_i.m2.valid;
    state_d.m3.read        = voted_i.m2.read;
    state_d.m3.scrub       = voted_i.m2.scrub;
    state_d.m3.quiet       = voted_i.m2.quiet;
    state_d.m3.dmem        = voted_i.m2.dmem;
    state_d.m3.error       = voted_i.m2.error;
    state_d.m3.zero_extend = voted_i.m2.zero_extend;
    state_d.m3.size        = voted_i.m2.size;
    state_d.m3.lane        = voted_i.m2.lane;
    state_d.m3.word        = voted_i.m2.word;
    state_d.m3.bank        = '0;
    if (voted_i.m2.read) begin
      for (int third = 0; third < 3; third++) begin
        if (voted_i.m2.dmem) begin
          state_d.m3.bank[third][8 + voted_i.m2.word[1:0]] = 1'b1;
        end else begin
          state_d.m3.bank[third][voted_i.m2.word[2:0]] = 1'b1;
        end
      end
    end

    // Read data of registers and the external bus
    if (xbus_access & xbus_done_i) begin
      state_d.data = xbus_rdata_i;
    end else if (voted_i.m2.preg) begin
      state_d.data = preg_rdata_i;
    end else if (voted_i.m2.own) begin
      state_d.data = own_rdata_i;
    end
  end

  // The three bank selects load the same value, and synthesis would merge their flops
  // into one without the keep.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= '0;
    end else begin
      state_q <= state_d;
    end
  end

  assign state_o = state_q;

  // M3 BANK MULTIPLEXER AND SEC-DED
  // The bank is decoded in M2 and held one-hot, so that the late voted select goes
  // straight into an AND-OR of the twelve read registers (worst placed path of t12).
  // Each of its three registers selects 13 bits, since a single one drove 39 gate
  // inputs through two levels of buffers (0.29 ns placed).
  always_comb begin
    m3_word = '0;
    for (int bank = 0; bank < 12; bank++) begin
      for (int index = 0; index < 39; index++) begin
        m3_word[index] |= voted_i.m3.bank[index / 13][bank] & bank_rdata_i[39 * bank + index];
      end
    end
  end

  keelson_memctl_secded u_secded (
    .word_i          (m3_word),
    .address_i       (voted_i.m3.word),
    .data_o          (m3_corrected),
    .syndrome_o      (m3_syndrome),
    .corrected_o     (m3_single),
    .uncorrectable_o (m3_double)
  );

  // M3 ALIGNMENT
  // The low half is aligned ahead of its correction: each of its bits is the bit that the
  // size and lane bring to its place, as read, flipped where the syndrome equals that data
  // bit's column. The compare follows the syndrome at once, so a byte or halfword and its
  // extension no longer wait for the whole word's correction and then the lane
  // multiplexer (t50: -1.07 ns from copy C's bank select through both into W). The upper
  // half of a word comes corrected from the decoder.
  logic [31:0] source;
  logic [15:0] source_low;
  logic [15:0] flip_low;
  logic [15:0] answer_low;

  assign answer = voted_i.m3.read ? m3_corrected : voted_i.data;
  assign source = voted_i.m3.read ? m3_word[31:0] : voted_i.data;

  always_comb begin
    for (int place = 0; place < 16; place++) begin
      logic [4:0] index;
      if (voted_i.m3.size == 2'd0 && place < 8) begin
        index = 5'(8 * voted_i.m3.lane + place);
      end else if (voted_i.m3.size == 2'd1) begin
        index = 5'(16 * voted_i.m3.lane[1] + place);
      end else begin
        index = 5'(place);
      end
      source_low[place] = source[index];
      flip_low[place]   = voted_i.m3.read && (m3_syndrome == ecc39_column(int'(index)));
    end
  end

  assign answer_low = source_low ^ flip_low;

  // EXTENSION AND SIZE
  // Each upper bit is one AND-OR of its data bit and its group's extension, with selects
  // from the registered size and zero-extend flag. The extension takes the sign choice
  // into a kit gate per group of four bits, so bits 7 and 15 reach the 24 upper bits
  // without a buffer. Synthesis, which merges equal logic, leaves kit cells apart.
  logic       byte_signed;
  logic       half_signed;
  logic       take_half;    // bits 15:8 as read
  logic       take_word;    // bits 31:16 as read
  logic [5:0] extend_n;

  assign byte_signed = (voted_i.m3.size == 2'd0) & ~voted_i.m3.zero_extend;
  assign half_signed = (voted_i.m3.size == 2'd1) & ~voted_i.m3.zero_extend;
  assign take_half   = voted_i.m3.size != 2'd0;
  assign take_word   = voted_i.m3.size[1];

  for (genvar group = 0; group < 2; group++) begin : g_extend_byte
    sg13g2_nand2_1 u_extend (
      .A (answer_low[7]),
      .B (byte_signed),
      .Y (extend_n[group])
    );
  end

  for (genvar group = 2; group < 6; group++) begin : g_extend_half
    sg13g2_a22oi_1 u_extend (
      .A1 (answer_low[7]),
      .A2 (byte_signed),
      .B1 (answer_low[15]),
      .B2 (half_signed),
      .Y  (extend_n[group])
    );
  end

  always_comb begin
    lsu_rdata_o[7:0] = answer_low[7:0];
    for (int place = 8; place < 32; place++) begin
      logic data;
      logic take;
      data  = (place < 16) ? answer_low[place % 16] : answer[place];
      take  = (place < 16) ? take_half : take_word;
      lsu_rdata_o[place] = (data & take) | ~extend_n[place / 4 - 2];
    end
  end

  assign lsu_gnt_o    = grant;
  assign lsu_rvalid_o = voted_i.m3.valid;
  assign lsu_err_o    = voted_i.m3.valid & (voted_i.m3.error | (voted_i.m3.read & m3_double));

  // M3 OUTCOME
  assign read_valid_o          = voted_i.m3.read;
  assign read_scrub_o          = voted_i.m3.scrub;
  assign read_quiet_o          = voted_i.m3.quiet;
  assign read_dmem_o           = voted_i.m3.dmem;
  assign read_word_o           = voted_i.m3.word;
  assign read_corrected_o      = voted_i.m3.read & m3_single;
  assign read_uncorrectable_o  = voted_i.m3.read & m3_double;

endmodule
