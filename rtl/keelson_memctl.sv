// Memory controller of one copy.
module keelson_memctl
  import keelson_memctl_pkg::*;
#(
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic                clk_i,
  input  logic                rst_ni,
  input  logic                scan_en_i,
  input  logic                refresh_i,
  output logic [STATE_W-1:0]  state_o,
  input  logic [STATE_W-1:0]  peer0_i,
  input  logic [STATE_W-1:0]  peer1_i,

  // Fetch
  input  logic                fetch_req_i,
  input  logic [12:2]         fetch_addr_i,
  output logic                fetch_gnt_o,
  output logic                fetch_rvalid_o,
  output logic [31:0]         fetch_rdata_o,
  output logic [31:0]         fetch_raw_o,
  output logic                fetch_suspect_o,
  output logic                fetch_err_o,

  // Load/store
  input  logic                lsu_req_i,
  input  logic                lsu_we_i,
  input  logic [1:0]          lsu_size_i,
  input  logic                lsu_unsigned_i,
  input  logic [31:0]         lsu_addr_i,
  input  keelson_pkg::region_t lsu_region_i,
  input  logic [31:0]         lsu_wdata_i,
  output logic                lsu_gnt_o,
  output keelson_memctl_pkg::lsu_status_t lsu_status_o,
  output logic                lsu_rvalid_o,
  output logic [31:0]         lsu_rdata_o,
  output logic                lsu_err_o,

  // Control
  output logic                irq_pin_fault_o,
  output logic                zerofill_done_o,
  input  logic                boot_we_i,
  input  logic [12:2]         boot_addr_i,
  input  logic [31:0]         boot_wdata_i,
  input  logic                boot_done_i,

  // Peripheral registers
  output logic                preg_req_o,
  output logic                preg_we_o,
  output logic [10:2]         preg_addr_o,
  output logic [31:0]         preg_wdata_o,
  input  logic [31:0]         preg_rdata_i,

  // External bus
  output logic                xbus_req_o,
  output logic                xbus_we_o,
  output logic [1:0]          xbus_size_o,
  output logic [31:0]         xbus_addr_o,
  output logic [31:0]         xbus_wdata_o,
  input  logic                xbus_done_i,
  input  logic [31:0]         xbus_rdata_i,
  input  logic                xbus_err_i,

  // Macros
  output logic [11:0]         bank_men_o,
  output logic [11:0]         bank_wen_o,
  output logic [95:0]         bank_addr_o,
  output logic [467:0]        bank_wdata_o,
  input  logic [467:0]        bank_rdata_i,
  input  logic [119:0]        bank_echo_i,

  // Status
  input  logic                ring_clear_i,
  output logic [79:0]         status_o,
  output logic [8:0]          scrub_ctrl_o,
  output logic                zerofill_busy_o
);

  memctl_state_t state_q;
  memctl_state_t voted;

  // VOTER
  keelson_voter #(
    .WIDTH (STATE_W),
    .OWN_LAST (OWN_LAST)
  ) u_voter (
    .a_i (state_q),
    .b_i (peer0_i),
    .c_i (peer1_i),
    .y_o (voted)
  );

  assign state_o = state_q;

  // INTERNAL SIGNALS
  logic         zerofill_pending;
  logic         zerofill_busy;
  logic [7:0]   zerofill_row;
  logic         tick;
  logic         scrub_enable;
  logic [4:0]   scrub_k;
  logic         inject_armed;
  logic [6:0]   inject_mask;
  logic         inject_used;

  logic         lsu_issue;
  logic         lsu_write;
  logic         lsu_abort;
  logic         lsu_store;
  logic         lsu_lock;
  logic         lsu_dmem;
  logic [2:0]   lsu_bank;
  logic [7:0]   lsu_row;
  logic [10:0]  lsu_word;
  logic [31:0]  lsu_data;
  logic         lsu_slot_taken;
  logic         memory_busy;

  logic         own_write;
  logic [5:0]   own_offset;
  logic [31:0]  own_wdata;
  logic [5:0]   own_read_offset;
  logic [31:0]  own_rdata;
  logic [31:0]  error_address;

  logic         read_valid;
  logic         read_scrub;
  logic         read_quiet;
  logic         read_dmem;
  logic [10:0]  read_word;
  logic         read_corrected;
  logic         read_uncorrectable;
  logic         fetch_corrected;
  logic         fetch_uncorrectable;
  logic [10:0]  fetch_word;

  logic         imem_scrub_read;
  logic         imem_scrub_write;
  logic [10:0]  imem_scrub_position;
  logic         imem_scrub_reread;
  logic         imem_scrub_read_gnt;
  logic         imem_scrub_write_gnt;
  logic         dmem_scrub_read;
  logic         dmem_scrub_write;
  logic [9:0]   dmem_scrub_position;
  logic         dmem_scrub_reread;
  logic         dmem_scrub_read_gnt;
  logic         dmem_scrub_write_gnt;
  logic         scrub_read;
  logic         scrub_quiet;
  logic         scrub_dmem;
  logic [10:0]  scrub_read_word;
  logic         imem_write;
  logic [10:0]  imem_write_word;
  logic         dmem_write;
  logic [9:0]   dmem_write_word;

  logic         echo_activity;
  logic         regs_activity;
  logic [3:0]   pin_fault_count;
  logic         imem_read_corrected;
  logic         imem_read_double;
  logic [1:0]   imem_corrected;
  logic [1:0]   imem_double;
  logic         dmem_corrected;
  logic         dmem_double;

  // ZERO-FILL
  keelson_memctl_zerofill u_zerofill (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .refresh_i (refresh_i),
    .voted_i   (voted.zerofill),
    .state_o   (state_q.zerofill),
    .pending_o (zerofill_pending),
    .busy_o    (zerofill_busy),
    .row_o     (zerofill_row)
  );

  assign zerofill_busy_o = zerofill_pending;
  assign zerofill_done_o = ~zerofill_pending;
  assign memory_busy     = zerofill_pending | boot_we_i;

  // SCRUB INTERVAL
  keelson_memctl_timer u_timer (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .refresh_i (refresh_i),
    .voted_i   (voted.timer),
    .state_o   (state_q.timer),
    .running_i (boot_done_i & scrub_enable),
    .k_i       (scrub_k),
    .tick_o    (tick)
  );

  // SCRUBBERS
  keelson_memctl_scrub #(
    .POSITION_BITS (11)
  ) u_imem_scrub (
    .clk_i              (clk_i),
    .rst_ni             (rst_ni),
    .scan_en_i          (scan_en_i),
    .refresh_i          (refresh_i),
    .voted_i            (voted.imem_scrub),
    .state_o            (state_q.imem_scrub),
    .tick_i             (tick),
    .read_grant_i       (imem_scrub_read_gnt),
    .result_valid_i     (read_valid & read_scrub & ~read_dmem),
    .result_corrected_i (read_corrected),
    .write_grant_i      (imem_scrub_write_gnt),
    .write_valid_i      (imem_write),
    .write_word_i       (imem_write_word),
    .want_read_o        (imem_scrub_read),
    .reread_o           (imem_scrub_reread),
    .want_write_o       (imem_scrub_write),
    .position_o         (imem_scrub_position)
  );

  keelson_memctl_scrub #(
    .POSITION_BITS (10)
  ) u_dmem_scrub (
    .clk_i              (clk_i),
    .rst_ni             (rst_ni),
    .scan_en_i          (scan_en_i),
    .refresh_i          (refresh_i),
    .voted_i            (voted.dmem_scrub),
    .state_o            (state_q.dmem_scrub),
    .tick_i             (tick),
    .read_grant_i       (dmem_scrub_read_gnt),
    .result_valid_i     (read_valid & read_scrub & read_dmem),
    .result_corrected_i (read_corrected),
    .write_grant_i      (dmem_scrub_write_gnt),
    .write_valid_i      (dmem_write),
    .write_word_i       (dmem_write_word),
    .want_read_o        (dmem_scrub_read),
    .reread_o           (dmem_scrub_reread),
    .want_write_o       (dmem_scrub_write),
    .position_o         (dmem_scrub_position)
  );

  // FETCH
  keelson_memctl_fetch u_fetch (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .scan_en_i       (scan_en_i),
    .refresh_i       (refresh_i),
    .voted_i         (voted.fetch),
    .state_o         (state_q.fetch),
    .fetch_req_i     (fetch_req_i),
    .fetch_gnt_i     (fetch_gnt_o),
    .fetch_addr_i    (fetch_addr_i),
    .imem_rdata_i    (bank_rdata_i[311:0]),
    .fetch_rvalid_o  (fetch_rvalid_o),
    .fetch_rdata_o   (fetch_rdata_o),
    .fetch_raw_o     (fetch_raw_o),
    .fetch_suspect_o (fetch_suspect_o),
    .fetch_err_o     (fetch_err_o),
    .corrected_o     (fetch_corrected),
    .uncorrectable_o (fetch_uncorrectable),
    .word_o          (fetch_word)
  );

  // LOAD/STORE
  keelson_memctl_lsu u_lsu (
    .clk_i                 (clk_i),
    .rst_ni                (rst_ni),
    .scan_en_i             (scan_en_i),
    .refresh_i             (refresh_i),
    .voted_i               (voted.lsu),
    .state_o               (state_q.lsu),
    .lsu_req_i             (lsu_req_i),
    .lsu_we_i              (lsu_we_i),
    .lsu_size_i            (lsu_size_i),
    .lsu_unsigned_i        (lsu_unsigned_i),
    .lsu_addr_i            (lsu_addr_i),
    .lsu_region_i          (lsu_region_i),
    .lsu_wdata_i           (lsu_wdata_i),
    .lsu_gnt_o             (lsu_gnt_o),
    .status_o              (lsu_status_o),
    .lsu_rvalid_o          (lsu_rvalid_o),
    .lsu_rdata_o           (lsu_rdata_o),
    .lsu_err_o             (lsu_err_o),
    .preg_req_o            (preg_req_o),
    .preg_we_o             (preg_we_o),
    .preg_addr_o           (preg_addr_o),
    .preg_wdata_o          (preg_wdata_o),
    .preg_rdata_i          (preg_rdata_i),
    .xbus_req_o            (xbus_req_o),
    .xbus_we_o             (xbus_we_o),
    .xbus_size_o           (xbus_size_o),
    .xbus_addr_o           (xbus_addr_o),
    .xbus_wdata_o          (xbus_wdata_o),
    .xbus_done_i           (xbus_done_i),
    .xbus_rdata_i          (xbus_rdata_i),
    .xbus_err_i            (xbus_err_i),
    .own_write_o           (own_write),
    .own_offset_o          (own_offset),
    .own_wdata_o           (own_wdata),
    .own_read_offset_o     (own_read_offset),
    .own_rdata_i           (own_rdata),
    .memory_busy_i         (memory_busy),
    .issue_o               (lsu_issue),
    .write_o               (lsu_write),
    .abort_o               (lsu_abort),
    .store_o               (lsu_store),
    .lock_o                (lsu_lock),
    .dmem_o                (lsu_dmem),
    .bank_o                (lsu_bank),
    .row_o                 (lsu_row),
    .word_o                (lsu_word),
    .data_o                (lsu_data),
    .slot_taken_o          (lsu_slot_taken),
    .scrub_want_i          (imem_scrub_read | dmem_scrub_read),
    .scrub_read_i          (scrub_read),
    .scrub_quiet_i         (scrub_quiet),
    .scrub_dmem_i          (scrub_dmem),
    .scrub_word_i          (scrub_read_word),
    .bank_rdata_i          (bank_rdata_i),
    .read_valid_o          (read_valid),
    .read_scrub_o          (read_scrub),
    .read_quiet_o          (read_quiet),
    .read_dmem_o           (read_dmem),
    .read_word_o           (read_word),
    .read_corrected_o      (read_corrected),
    .read_uncorrectable_o  (read_uncorrectable)
  );

  // BANK ARBITRATION
  keelson_memctl_arbiter u_arbiter (
    .zerofill_busy_i        (zerofill_busy),
    .zerofill_row_i         (zerofill_row),
    .boot_we_i              (boot_we_i & ~zerofill_pending),
    .boot_addr_i            (boot_addr_i),
    .boot_wdata_i           (boot_wdata_i),
    .lsu_issue_i            (lsu_issue),
    .lsu_write_i            (lsu_write),
    .lsu_abort_i            (lsu_abort),
    .lsu_store_i            (lsu_store),
    .lsu_lock_i             (lsu_lock),
    .lsu_dmem_i             (lsu_dmem),
    .lsu_bank_i             (lsu_bank),
    .lsu_row_i              (lsu_row),
    .lsu_word_i             (lsu_word),
    .lsu_data_i             (lsu_data),
    .lsu_slot_taken_i       (lsu_slot_taken),
    .inject_armed_i         (inject_armed),
    .inject_mask_i          (inject_mask),
    .inject_used_o          (inject_used),
    .fetch_req_i            (fetch_req_i),
    .fetch_addr_i           (fetch_addr_i),
    .fetch_gnt_o            (fetch_gnt_o),
    .imem_scrub_read_i      (imem_scrub_read),
    .imem_scrub_reread_i    (imem_scrub_reread),
    .imem_scrub_write_i     (imem_scrub_write),
    .imem_scrub_position_i  (imem_scrub_position),
    .dmem_scrub_read_i      (dmem_scrub_read),
    .dmem_scrub_reread_i    (dmem_scrub_reread),
    .dmem_scrub_write_i     (dmem_scrub_write),
    .dmem_scrub_position_i  (dmem_scrub_position),
    .imem_scrub_read_gnt_o  (imem_scrub_read_gnt),
    .imem_scrub_write_gnt_o (imem_scrub_write_gnt),
    .dmem_scrub_read_gnt_o  (dmem_scrub_read_gnt),
    .dmem_scrub_write_gnt_o (dmem_scrub_write_gnt),
    .scrub_read_o           (scrub_read),
    .scrub_quiet_o          (scrub_quiet),
    .scrub_dmem_o           (scrub_dmem),
    .scrub_read_word_o      (scrub_read_word),
    .imem_write_o           (imem_write),
    .imem_write_word_o      (imem_write_word),
    .dmem_write_o           (dmem_write),
    .dmem_write_word_o      (dmem_write_word),
    .bank_men_o             (bank_men_o),
    .bank_wen_o             (bank_wen_o),
    .bank_addr_o            (bank_addr_o),
    .bank_wdata_o           (bank_wdata_o)
  );

  // PIN ECHO CHECK
  assign echo_activity = fetch_req_i | lsu_req_i | zerofill_pending | boot_we_i | voted.imem_scrub.due
                       | voted.imem_scrub.inflight | voted.imem_scrub.pending | voted.imem_scrub.writeback
                       | voted.dmem_scrub.due | voted.dmem_scrub.inflight | voted.dmem_scrub.pending
                       | voted.dmem_scrub.writeback;

  keelson_memctl_echo u_echo (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .scan_en_i     (scan_en_i),
    .refresh_i     (refresh_i),
    .voted_i       (voted.echo),
    .state_o       (state_q.echo),
    .activity_i    (echo_activity),
    .bank_men_i    (bank_men_o),
    .bank_wen_i    (bank_wen_o),
    .bank_addr_i   (bank_addr_o),
    .bank_echo_i   (bank_echo_i),
    .pin_fault_o   (irq_pin_fault_o),
    .fault_count_o (pin_fault_count)
  );

  // READ EVENTS
  keelson_memctl_events u_events (
    .clk_i                 (clk_i),
    .rst_ni                (rst_ni),
    .scan_en_i             (scan_en_i),
    .refresh_i             (refresh_i),
    .voted_i               (voted.events),
    .state_o               (state_q.events),
    .fetch_valid_i         (voted.fetch.f3_valid),
    .fetch_corrected_i     (fetch_corrected),
    .fetch_uncorrectable_i (fetch_uncorrectable),
    .fetch_word_i          (fetch_word),
    .read_valid_i          (read_valid & ~read_quiet),
    .read_scrub_i          (read_scrub),
    .read_dmem_i           (read_dmem),
    .read_word_i           (read_word),
    .read_corrected_i      (read_corrected & ~read_quiet),
    .read_uncorrectable_i  (read_uncorrectable & ~read_quiet),
    .error_address_o       (error_address)
  );

  // REGISTERS AND COUNTS
  assign regs_activity = (lsu_req_i & lsu_we_i) | voted.events.fetch_corrected | voted.events.fetch_double
                       | voted.events.read_corrected | voted.events.read_double | (|voted.echo.mismatch);

  assign imem_read_corrected = voted.events.read_corrected & ~voted.events.read_dmem;
  assign imem_read_double    = voted.events.read_double & ~voted.events.read_dmem;
  assign imem_corrected      = {1'b0, voted.events.fetch_corrected} + {1'b0, imem_read_corrected};
  assign imem_double         = {1'b0, voted.events.fetch_double} + {1'b0, imem_read_double};
  assign dmem_corrected      = voted.events.read_corrected & voted.events.read_dmem;
  assign dmem_double         = voted.events.read_double & voted.events.read_dmem;

  keelson_memctl_regs u_regs (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .scan_en_i        (scan_en_i),
    .refresh_i        (refresh_i),
    .voted_i          (voted.regs),
    .state_o          (state_q.regs),
    .activity_i       (regs_activity),
    .write_i          (own_write),
    .write_offset_i   (own_offset),
    .wdata_i          (own_wdata),
    .read_offset_i    (own_read_offset),
    .rdata_o          (own_rdata),
    .error_address_i  (error_address),
    .inject_used_i    (inject_used),
    .ring_clear_i     (ring_clear_i),
    .imem_corrected_i (imem_corrected),
    .imem_double_i    (imem_double),
    .dmem_corrected_i (dmem_corrected),
    .dmem_double_i    (dmem_double),
    .pin_faults_i     (pin_fault_count),
    .scrub_enable_o   (scrub_enable),
    .scrub_k_o        (scrub_k),
    .inject_armed_o   (inject_armed),
    .inject_mask_o    (inject_mask),
    .status_o         (status_o)
  );

  assign scrub_ctrl_o = {scrub_enable, 3'd0, scrub_k};

endmodule
