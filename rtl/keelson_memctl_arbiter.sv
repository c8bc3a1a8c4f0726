// Per-bank arbitration and request build for the twelve macros.
module keelson_memctl_arbiter (
  // Zero-fill and boot loader
  input  logic         zerofill_busy_i,
  input  logic [7:0]   zerofill_row_i,
  input  logic         boot_we_i,
  input  logic [12:2]  boot_addr_i,
  input  logic [31:0]  boot_wdata_i,

  // Load/store
  input  logic         lsu_issue_i,
  input  logic         lsu_write_i,
  input  logic         lsu_abort_i,
  input  logic         lsu_store_i,
  input  logic         lsu_lock_i,
  input  logic         lsu_dmem_i,
  input  logic [2:0]   lsu_bank_i,
  input  logic [7:0]   lsu_row_i,
  input  logic [10:0]  lsu_word_i,
  input  logic [31:0]  lsu_data_i,
  input  logic         lsu_slot_taken_i,
  input  logic         inject_armed_i,
  input  logic [6:0]   inject_mask_i,
  output logic         inject_used_o,

  // Fetch
  input  logic         fetch_req_i,
  input  logic [12:2]  fetch_addr_i,
  output logic         fetch_gnt_o,

  // Scrubbers
  input  logic         imem_scrub_read_i,
  input  logic         imem_scrub_reread_i,
  input  logic         imem_scrub_write_i,
  input  logic [10:0]  imem_scrub_position_i,
  input  logic         dmem_scrub_read_i,
  input  logic         dmem_scrub_reread_i,
  input  logic         dmem_scrub_write_i,
  input  logic [9:0]   dmem_scrub_position_i,
  output logic         imem_scrub_read_gnt_o,
  output logic         imem_scrub_write_gnt_o,
  output logic         dmem_scrub_read_gnt_o,
  output logic         dmem_scrub_write_gnt_o,
  output logic         scrub_read_o,
  output logic         scrub_quiet_o,
  output logic         scrub_dmem_o,
  output logic [10:0]  scrub_read_word_o,

  // Writes seen by the scrubbers
  output logic         imem_write_o,
  output logic [10:0]  imem_write_word_o,
  output logic         dmem_write_o,
  output logic [9:0]   dmem_write_word_o,

  // Bank requests
  output logic [11:0]  bank_men_o,
  output logic [11:0]  bank_wen_o,
  output logic [95:0]  bank_addr_o,
  output logic [467:0] bank_wdata_o
);

  import keelson_pkg::*;

  logic        lsu_write_issue;
  logic        lsu_write_enable;
  logic        scrub_write;
  logic        scrub_slot;
  logic [31:0] write_data;
  logic [10:0] scrub_word;
  logic [10:0] write_word;
  logic [6:0]  write_check;
  logic [31:0] data;
  logic [6:0]  imem_check;
  logic [6:0]  dmem_check;
  logic [7:0]  primary_row;

  logic [7:0]  imem_fetch_sel;
  logic [7:0]  imem_scrub_read_sel;
  logic [7:0]  imem_scrub_write_sel;
  logic [3:0]  dmem_scrub_read_sel;
  logic [3:0]  dmem_scrub_write_sel;

  // WRITE WORD
  // One word serves every write of a cycle: the boot loader, a store, or a scrub write-back,
  // whose corrected data the load/store unit holds from the cycle before. Boot loader and
  // load/store never write in the same cycle, since the core starts after boot.
  assign lsu_write_issue  = lsu_issue_i & lsu_write_i;
  assign lsu_write_enable = lsu_write_issue & ~lsu_abort_i;
  assign write_data       = boot_we_i ? boot_wdata_i : lsu_data_i;

  // A scrubber keeps its position until its write-back, so the position names the word.
  assign scrub_word = imem_scrub_write_i ? imem_scrub_position_i : {1'b0, dmem_scrub_position_i};

  always_comb begin
    if (boot_we_i) begin
      write_word = boot_addr_i;
    end else if (lsu_store_i) begin
      write_word = lsu_word_i;
    end else begin
      write_word = scrub_word;
    end
  end

  assign write_check = ecc39_check(write_data, write_word)
                     ^ ((inject_armed_i & lsu_store_i) ? inject_mask_i : 7'd0);

  assign inject_used_o = lsu_write_enable & inject_armed_i;
  assign scrub_write   = ~boot_we_i & ~lsu_store_i;

  // Zero-fill sends the check bits of the row here and adds those of the bank below.
  assign data       = zerofill_busy_i ? 32'd0 : write_data;
  assign imem_check = zerofill_busy_i ? ecc39_check(32'd0, {zerofill_row_i, 3'd0}) : write_check;
  assign dmem_check = zerofill_busy_i ? ecc39_check(32'd0, {1'b0, zerofill_row_i, 2'd0}) : write_check;

  // ROW OF THE HIGHEST MASTERS
  always_comb begin
    if (zerofill_busy_i) begin
      primary_row = zerofill_row_i;
    end else if (boot_we_i) begin
      primary_row = boot_addr_i[12:5];
    end else begin
      primary_row = lsu_row_i;
    end
  end

  // The scrubbers read through the load/store decoder, so only in a cycle that leaves it free.
  // The DMEM scrubber also waits while the IMEM scrubber wants to read, even if the IMEM
  // bank is taken, so that neither zero-fill nor fetch reaches the DMEM enables through
  // the IMEM grants (t57: zero-fill's busy bit into a DMEM bank's enable, 0.7 ns late).
  assign scrub_slot = ~lsu_slot_taken_i;

  // IMEM BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_imem
    localparam logic [6:0] BANK_CHECK = ecc39_check(32'd0, 11'(bank));

    logic boot_hit;
    logic lsu_hit;
    logic primary;
    logic lock;
    logic fetch_hit;
    logic scrub_free;

    assign boot_hit   = boot_we_i & (boot_addr_i[4:2] == 3'(bank));
    assign lsu_hit    = lsu_issue_i & ~lsu_dmem_i & (lsu_bank_i == 3'(bank));
    assign primary    = zerofill_busy_i | boot_hit | lsu_hit;
    assign lock       = lsu_lock_i & ~lsu_dmem_i & (lsu_bank_i == 3'(bank));
    assign fetch_hit  = fetch_req_i & (fetch_addr_i[4:2] == 3'(bank));
    assign scrub_free = (imem_scrub_position_i[2:0] == 3'(bank)) & ~primary & ~lock & ~fetch_hit;

    assign imem_fetch_sel[bank]       = fetch_hit & ~primary & ~lock;
    assign imem_scrub_read_sel[bank]  = scrub_free & imem_scrub_read_i & scrub_slot;
    assign imem_scrub_write_sel[bank] = scrub_free & scrub_write & imem_scrub_write_i;

    assign bank_men_o[bank] = primary | imem_fetch_sel[bank] | imem_scrub_read_sel[bank] | imem_scrub_write_sel[bank];
    assign bank_wen_o[bank] = zerofill_busy_i | boot_hit | (lsu_hit & lsu_write_i & ~lsu_abort_i)
                            | imem_scrub_write_sel[bank];

    always_comb begin
      if (primary) begin
        bank_addr_o[8 * bank +: 8] = primary_row;
      end else if (fetch_hit) begin
        bank_addr_o[8 * bank +: 8] = fetch_addr_i[12:5];
      end else begin
        bank_addr_o[8 * bank +: 8] = imem_scrub_position_i[10:3];
      end
    end

    assign bank_wdata_o[39 * bank +: 39] = {imem_check ^ (zerofill_busy_i ? BANK_CHECK : 7'd0), data};
  end

  // DMEM BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_dmem
    localparam logic [6:0] BANK_CHECK = ecc39_check(32'd0, 11'(bank));
    localparam int         INDEX      = 8 + bank;

    logic lsu_hit;
    logic primary;
    logic lock;
    logic scrub_free;

    assign lsu_hit    = lsu_issue_i & lsu_dmem_i & (lsu_bank_i[1:0] == 2'(bank));
    assign primary    = zerofill_busy_i | lsu_hit;
    assign lock       = lsu_lock_i & lsu_dmem_i & (lsu_bank_i[1:0] == 2'(bank));
    assign scrub_free = (dmem_scrub_position_i[1:0] == 2'(bank)) & ~primary & ~lock;

    assign dmem_scrub_read_sel[bank]  = scrub_free & dmem_scrub_read_i & scrub_slot & ~imem_scrub_read_i;
    assign dmem_scrub_write_sel[bank] = scrub_free & scrub_write & dmem_scrub_write_i;

    assign bank_men_o[INDEX] = primary | dmem_scrub_read_sel[bank] | dmem_scrub_write_sel[bank];
    assign bank_wen_o[INDEX] = zerofill_busy_i | (lsu_hit & lsu_write_i & ~lsu_abort_i) | dmem_scrub_write_sel[bank];

    assign bank_addr_o[8 * INDEX +: 8] = primary ? primary_row : dmem_scrub_position_i[9:2];

    assign bank_wdata_o[39 * INDEX +: 39] = {dmem_check ^ (zerofill_busy_i ? BANK_CHECK : 7'd0), data};
  end

  // GRANTS
  assign fetch_gnt_o            = |imem_fetch_sel;
  assign imem_scrub_read_gnt_o  = |imem_scrub_read_sel;
  assign imem_scrub_write_gnt_o = |imem_scrub_write_sel;
  assign dmem_scrub_read_gnt_o  = |dmem_scrub_read_sel;
  assign dmem_scrub_write_gnt_o = |dmem_scrub_write_sel;

  assign scrub_read_o      = imem_scrub_read_gnt_o | dmem_scrub_read_gnt_o;
  assign scrub_quiet_o     = imem_scrub_read_gnt_o ? imem_scrub_reread_i : dmem_scrub_reread_i;
  assign scrub_dmem_o      = ~imem_scrub_read_gnt_o;
  assign scrub_read_word_o = imem_scrub_read_gnt_o ? imem_scrub_position_i : {1'b0, dmem_scrub_position_i};

  // WRITES SEEN BY THE SCRUBBERS
  assign imem_write_o      = boot_we_i | (lsu_write_issue & ~lsu_dmem_i);
  assign imem_write_word_o = write_word;
  assign dmem_write_o      = lsu_write_issue & lsu_dmem_i;
  assign dmem_write_word_o = write_word[9:0];

endmodule
