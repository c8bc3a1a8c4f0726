// RV32EM machine-mode core of one copy, pipeline F1 to W.
module keelson_core
  import keelson_core_pkg::*;
#(
  parameter int MUL_BITS = 4,
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               refresh_i,
  input  logic               run_i,

  output logic [STATE_W-1:0] state_o,
  input  logic [STATE_W-1:0] peer0_i,
  input  logic [STATE_W-1:0] peer1_i,
  output logic [63:0]        rf_rdata_o,
  input  logic [63:0]        rf_peer0_i,
  input  logic [63:0]        rf_peer1_i,

  output logic               fetch_req_o,
  output logic [12:2]        fetch_addr_o,
  input  logic               fetch_gnt_i,
  input  logic               fetch_rvalid_i,
  input  logic [31:0]        fetch_rdata_i,
  input  logic [31:0]        fetch_raw_i,
  input  logic               fetch_suspect_i,
  input  logic               fetch_err_i,

  output logic               lsu_req_o,
  output logic               lsu_we_o,
  output logic [1:0]         lsu_size_o,
  output logic               lsu_unsigned_o,
  output logic [31:0]        lsu_addr_o,
  output keelson_pkg::region_t lsu_region_o,
  output logic [31:0]        lsu_wdata_o,
  output logic               lsu_gnt_o,
  input  keelson_memctl_pkg::lsu_status_t lsu_status_i,
  input  logic               xbus_done_i,
  input  logic               lsu_rvalid_i,
  input  logic [31:0]        lsu_rdata_i,
  input  logic               lsu_err_i,

  input  logic               irq_timer_i,
  input  logic               irq_external_i,
  input  logic               irq_pin_fault_i
);

  // STATE SLICES
  localparam int REFRESH_LSB = SAMPLE_W;
  localparam int CSR_LSB     = REFRESH_LSB + REFRESH_W;
  localparam int MULDIV_LSB  = CSR_LSB + CSR_W + CYCLE_W;
  localparam int PIPE_LSB    = MULDIV_LSB + MULDIV_W;
  localparam int FETCH_LSB   = PIPE_LSB + PIPE_W;

  // FETCH
  logic        running;
  logic        head_valid;
  logic [32:0] head;
  logic [3:0]  head_rs1;
  logic [3:0]  head_rs2;
  logic [2:0]  head_uses;
  logic [31:2] decode_pc;
  logic        decode_outside;
  logic        pop;
  logic        redirect;
  logic [31:2] target;
  logic        asleep;

  keelson_core_fetch #(
    .OWN_LAST (OWN_LAST)
  ) u_fetch (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .scan_en_i      (scan_en_i),
    .refresh_i      (refresh_i),
    .state_o        (state_o[FETCH_LSB +: FETCH_W]),
    .peer0_i        (peer0_i[FETCH_LSB +: FETCH_W]),
    .peer1_i        (peer1_i[FETCH_LSB +: FETCH_W]),
    .run_i          (run_i),
    .asleep_i       (asleep),
    .redirect_i     (redirect),
    .target_i       (target),
    .pop_i          (pop),
    .running_o      (running),
    .head_valid_o   (head_valid),
    .head_o         (head),
    .head_rs1_o     (head_rs1),
    .head_rs2_o     (head_rs2),
    .head_uses_o    (head_uses),
    .decode_pc_o    (decode_pc),
    .decode_outside_o (decode_outside),
    .fetch_req_o    (fetch_req_o),
    .fetch_addr_o   (fetch_addr_o),
    .fetch_gnt_i    (fetch_gnt_i),
    .fetch_rvalid_i (fetch_rvalid_i),
    .fetch_rdata_i  (fetch_rdata_i),
    .fetch_raw_i    (fetch_raw_i),
    .fetch_suspect_i (fetch_suspect_i),
    .fetch_err_i    (fetch_err_i)
  );

  // REGISTER BANK
  logic [3:0]  raddr0;
  logic [3:0]  raddr1;
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  logic        refresh_busy;
  logic        rf_we;
  logic [3:0]  rf_waddr;
  logic [31:0] rf_wdata;

  keelson_core_regbank #(
    .OWN_LAST (OWN_LAST)
  ) u_regbank (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .scan_en_i      (scan_en_i),
    .refresh_i      (refresh_i),
    .state_o        (state_o[REFRESH_LSB +: REFRESH_W]),
    .peer0_i        (peer0_i[REFRESH_LSB +: REFRESH_W]),
    .peer1_i        (peer1_i[REFRESH_LSB +: REFRESH_W]),
    .raddr0_i       (raddr0),
    .raddr1_i       (raddr1),
    .rdata0_o       (rdata0),
    .rdata1_o       (rdata1),
    .refresh_busy_o (refresh_busy),
    .we_i           (rf_we),
    .waddr_i        (rf_waddr),
    .wdata_i        (rf_wdata),
    .rf_rdata_o     (rf_rdata_o),
    .rf_peer0_i     (rf_peer0_i),
    .rf_peer1_i     (rf_peer1_i)
  );

  // PIPELINE
  logic        md_active;
  logic        md_first;
  logic        md_waiting;
  logic        md_issue;
  logic [31:0] md_issue_b;
  logic [2:0]  md_op;
  logic [31:0] md_a;
  logic [31:0] md_b;
  logic        md_ready;
  logic [31:0] md_result;

  logic        csr_active;
  logic [3:0]  csr_index;
  logic [31:0] csr_rdata;
  logic        csr_write;
  logic [3:0]  csr_write_index;
  logic [1:0]  csr_op;
  logic [31:0] csr_old;
  logic [31:0] csr_operand;
  logic        retire;
  logic        retire_cancel;
  logic        trap;
  logic        trap_irq;
  logic [4:0]  trap_code;
  logic [31:0] trap_value;
  logic [31:2] trap_pc;
  logic        mret;
  logic [31:2] mtvec;
  logic [31:2] mepc;
  logic        irq;
  logic [4:0]  irq_code;
  logic        wake;

  keelson_core_pipeline #(
    .OWN_LAST (OWN_LAST)
  ) u_pipeline (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .scan_en_i         (scan_en_i),
    .refresh_i         (refresh_i),
    .state_o           (state_o[PIPE_LSB +: PIPE_W]),
    .peer0_i           (peer0_i[PIPE_LSB +: PIPE_W]),
    .peer1_i           (peer1_i[PIPE_LSB +: PIPE_W]),
    .running_i         (running),
    .head_valid_i      (head_valid),
    .head_i            (head),
    .head_rs1_i        (head_rs1),
    .head_rs2_i        (head_rs2),
    .head_uses_i       (head_uses),
    .decode_pc_i       (decode_pc),
    .decode_outside_i  (decode_outside),
    .pop_o             (pop),
    .redirect_o        (redirect),
    .target_o          (target),
    .asleep_o          (asleep),
    .raddr0_o          (raddr0),
    .raddr1_o          (raddr1),
    .rdata0_i          (rdata0),
    .rdata1_i          (rdata1),
    .refresh_busy_i    (refresh_busy),
    .rf_we_o           (rf_we),
    .rf_waddr_o        (rf_waddr),
    .rf_wdata_o        (rf_wdata),
    .md_active_o       (md_active),
    .md_first_o        (md_first),
    .md_waiting_o      (md_waiting),
    .md_issue_o        (md_issue),
    .md_issue_b_o      (md_issue_b),
    .md_op_o           (md_op),
    .md_a_o            (md_a),
    .md_b_o            (md_b),
    .md_ready_i        (md_ready),
    .md_result_i       (md_result),
    .csr_active_o      (csr_active),
    .csr_index_o       (csr_index),
    .csr_rdata_i       (csr_rdata),
    .csr_write_o       (csr_write),
    .csr_write_index_o (csr_write_index),
    .csr_op_o          (csr_op),
    .csr_old_o         (csr_old),
    .csr_operand_o     (csr_operand),
    .retire_o          (retire),
    .retire_cancel_o   (retire_cancel),
    .trap_o            (trap),
    .trap_irq_o        (trap_irq),
    .trap_code_o       (trap_code),
    .trap_value_o      (trap_value),
    .trap_pc_o         (trap_pc),
    .mret_o            (mret),
    .mtvec_i           (mtvec),
    .mepc_i            (mepc),
    .irq_i             (irq),
    .irq_code_i        (irq_code),
    .wake_i            (wake),
    .lsu_req_o         (lsu_req_o),
    .lsu_we_o          (lsu_we_o),
    .lsu_size_o        (lsu_size_o),
    .lsu_unsigned_o    (lsu_unsigned_o),
    .lsu_addr_o        (lsu_addr_o),
    .lsu_region_o      (lsu_region_o),
    .lsu_wdata_o       (lsu_wdata_o),
    .lsu_gnt_o         (lsu_gnt_o),
    .lsu_status_i      (lsu_status_i),
    .xbus_done_i       (xbus_done_i),
    .lsu_rvalid_i      (lsu_rvalid_i),
    .lsu_rdata_i       (lsu_rdata_i),
    .lsu_err_i         (lsu_err_i)
  );

  // MULTIPLY AND DIVIDE
  keelson_core_muldiv #(
    .MUL_BITS (MUL_BITS),
    .OWN_LAST (OWN_LAST)
  ) u_muldiv (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .refresh_i (refresh_i),
    .state_o   (state_o[MULDIV_LSB +: MULDIV_W]),
    .peer0_i   (peer0_i[MULDIV_LSB +: MULDIV_W]),
    .peer1_i   (peer1_i[MULDIV_LSB +: MULDIV_W]),
    .active_i  (md_active),
    .first_i   (md_first),
    .waiting_i (md_waiting),
    .issue_i   (md_issue),
    .issue_b_i (md_issue_b),
    .op_i      (md_op),
    .a_i       (md_a),
    .b_i       (md_b),
    .ready_o   (md_ready),
    .result_o  (md_result)
  );

  // CSRS
  keelson_core_csr #(
    .OWN_LAST (OWN_LAST)
  ) u_csr (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .scan_en_i         (scan_en_i),
    .refresh_i         (refresh_i),
    .state_o           (state_o[CSR_LSB +: CSR_W + CYCLE_W]),
    .peer0_i           (peer0_i[CSR_LSB +: CSR_W + CYCLE_W]),
    .peer1_i           (peer1_i[CSR_LSB +: CSR_W + CYCLE_W]),
    .irq_timer_i       (irq_timer_i),
    .irq_external_i    (irq_external_i),
    .irq_pin_fault_i   (irq_pin_fault_i),
    .active_i          (csr_active),
    .csr_index_i       (csr_index),
    .csr_rdata_o       (csr_rdata),
    .csr_write_i       (csr_write),
    .csr_write_index_i (csr_write_index),
    .csr_op_i          (csr_op),
    .csr_old_i         (csr_old),
    .csr_operand_i     (csr_operand),
    .retire_i          (retire),
    .retire_cancel_i   (retire_cancel),
    .trap_i            (trap),
    .trap_irq_i        (trap_irq),
    .trap_code_i       (trap_code),
    .trap_value_i      (trap_value),
    .trap_pc_i         (trap_pc),
    .mret_i            (mret),
    .mtvec_o           (mtvec),
    .mepc_o            (mepc),
    .irq_o             (irq),
    .irq_code_o        (irq_code),
    .wake_o            (wake)
  );

endmodule
