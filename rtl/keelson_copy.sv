// One of the three copies of the clk-domain function.
module keelson_copy
  import keelson_copy_pkg::*;
#(
  parameter int MUL_BITS = 4,
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic         clk_i,
  input  logic         rst_req_ni,
  input  logic         pin_rst_req_ni,
  input  logic         bus_rst_req_ni,
  input  logic         test_mode_i,
  input  logic         scan_en_i,

  // VOTING
  output logic [COPY_STATE_W-1:0] state_o,
  input  logic [COPY_STATE_W-1:0] peer0_i,
  input  logic [COPY_STATE_W-1:0] peer1_i,
  output logic [63:0]  rf_rdata_o,
  input  logic [63:0]  rf_peer0_i,
  input  logic [63:0]  rf_peer1_i,

  // MACROS
  output logic [11:0]  bank_men_o,
  output logic [11:0]  bank_wen_o,
  output logic [95:0]  bank_addr_o,
  output logic [467:0] bank_wdata_o,
  input  logic [467:0] bank_rdata_i,
  input  logic [119:0] bank_echo_i,

  // MONITOR
  output logic [COPY_STATUS_W-1:0] status_o,
  input  logic         ring_clear_i,
  output logic         wdog_reset_o,
  output logic         zerofill_busy_o,

  // PADS
  output logic [1:0]   mem_cs_n_o,
  output logic         mem_oe_n_o,
  output logic         mem_we_n_o,
  output logic         mem_ale_o,
  output logic [3:0]   mem_a_o,
  output logic [15:0]  mem_ad_o,
  output logic         mem_ad_oe_o,
  output logic [5:0]   mem_cb_o,
  output logic         mem_cb_oe_o,
  output logic         spi_cs_n_o,
  output logic         spi_sck_o,
  output logic         spi_mosi_o,
  output logic         uart0_tx_o,
  output logic         uart1_tx_o,
  output logic [8:0]   gpio_o,
  output logic [8:0]   gpio_oe_o,
  input  logic [15:0]  mem_ad_i,
  input  logic [5:0]   mem_cb_i,
  input  logic         spi_miso_i,
  input  logic         uart0_rx_i,
  input  logic         uart1_rx_i,
  input  logic [8:0]   gpio_i
);

  // RESET RELEASE
  // In test mode the reset pins follow the request directly, so that scan shift
  // never pulses a reset through a synchronizer flop on the chain.
  logic rst_sync_n;
  logic pin_rst_sync_n;
  logic bus_rst_sync_n;
  logic rst_n;
  logic pin_rst_n;
  logic bus_rst_n;

  keelson_reset_sync u_reset_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_req_ni),
    .rst_no (rst_sync_n)
  );

  keelson_reset_sync u_pin_reset_sync (
    .clk_i  (clk_i),
    .rst_ni (pin_rst_req_ni),
    .rst_no (pin_rst_sync_n)
  );

  keelson_reset_sync u_bus_reset_sync (
    .clk_i  (clk_i),
    .rst_ni (bus_rst_req_ni),
    .rst_no (bus_rst_sync_n)
  );

  assign rst_n     = test_mode_i ? rst_req_ni : rst_sync_n;
  assign pin_rst_n = test_mode_i ? pin_rst_req_ni : pin_rst_sync_n;
  assign bus_rst_n = test_mode_i ? bus_rst_req_ni : bus_rst_sync_n;

  // STATE VECTOR
  logic [CORE_STATE_W-1:0]   core_state;
  logic [MEMCTL_STATE_W-1:0] memctl_state;
  logic [PERIPH_STATE_W-1:0] periph_state;

  assign state_o = {periph_state, memctl_state, core_state};

  // INTERNAL WIRING
  logic        refresh;
  logic        run;
  logic        irq_timer;
  logic        irq_external;
  logic        irq_pin_fault;

  logic        fetch_req;
  logic [12:2] fetch_addr;
  logic        fetch_gnt;
  logic        fetch_rvalid;
  logic [31:0] fetch_rdata;
  logic [31:0] fetch_raw;
  logic        fetch_suspect;
  logic        fetch_err;

  logic        lsu_req;
  logic        lsu_we;
  logic [1:0]  lsu_size;
  logic        lsu_unsigned;
  logic [31:0] lsu_addr;
  keelson_pkg::region_t lsu_region;
  logic [31:0] lsu_wdata;
  logic        lsu_gnt;
  logic        lsu_gnt_core;
  keelson_memctl_pkg::lsu_status_t lsu_status;
  logic        lsu_rvalid;
  logic [31:0] lsu_rdata;
  logic        lsu_err;

  logic        zerofill_done;
  logic        boot_we;
  logic [12:2] boot_addr;
  logic [31:0] boot_wdata;
  logic        boot_done;

  logic        preg_req;
  logic        preg_we;
  logic [10:2] preg_addr;
  logic [31:0] preg_wdata;
  logic [31:0] preg_rdata;

  logic        xbus_req;
  logic        xbus_we;
  logic [1:0]  xbus_size;
  logic [31:0] xbus_addr;
  logic [31:0] xbus_wdata;
  logic        xbus_done;
  logic [31:0] xbus_rdata;
  logic        xbus_err;

  logic [79:0] memctl_status;
  logic [8:0]  scrub_ctrl;
  logic [31:0] periph_status;
  logic [1:0]  reset_cause;
  logic        boot_done_status;
  logic [15:0] prescale;
  logic [7:0]  xbus_wait;
  logic        bus_idle;

  // PIPELINE
  keelson_core #(
    .MUL_BITS (MUL_BITS),
    .OWN_LAST (OWN_LAST)
  ) u_core (
    .clk_i           (clk_i),
    .rst_ni          (rst_n),
    .scan_en_i       (scan_en_i),
    .refresh_i       (refresh),
    .run_i           (run),
    .state_o         (core_state),
    .peer0_i         (peer0_i[MEMCTL_LO-1:CORE_LO]),
    .peer1_i         (peer1_i[MEMCTL_LO-1:CORE_LO]),
    .rf_rdata_o      (rf_rdata_o),
    .rf_peer0_i      (rf_peer0_i),
    .rf_peer1_i      (rf_peer1_i),
    .fetch_req_o     (fetch_req),
    .fetch_addr_o    (fetch_addr),
    .fetch_gnt_i     (fetch_gnt),
    .fetch_rvalid_i  (fetch_rvalid),
    .fetch_rdata_i   (fetch_rdata),
    .fetch_raw_i     (fetch_raw),
    .fetch_suspect_i (fetch_suspect),
    .fetch_err_i     (fetch_err),
    .lsu_req_o       (lsu_req),
    .lsu_we_o        (lsu_we),
    .lsu_size_o      (lsu_size),
    .lsu_unsigned_o  (lsu_unsigned),
    .lsu_addr_o      (lsu_addr),
    .lsu_region_o    (lsu_region),
    .lsu_wdata_o     (lsu_wdata),
    .lsu_gnt_o       (lsu_gnt_core),
    .lsu_status_i    (lsu_status),
    .xbus_done_i     (xbus_done),
    .lsu_rvalid_i    (lsu_rvalid),
    .lsu_rdata_i     (lsu_rdata),
    .lsu_err_i       (lsu_err),
    .irq_timer_i     (irq_timer),
    .irq_external_i  (irq_external),
    .irq_pin_fault_i (irq_pin_fault)
  );

  // MEMORY CONTROLLER
  keelson_memctl #(
    .OWN_LAST (OWN_LAST)
  ) u_memctl (
    .clk_i           (clk_i),
    .rst_ni          (rst_n),
    .scan_en_i       (scan_en_i),
    .refresh_i       (refresh),
    .state_o         (memctl_state),
    .peer0_i         (peer0_i[PERIPH_LO-1:MEMCTL_LO]),
    .peer1_i         (peer1_i[PERIPH_LO-1:MEMCTL_LO]),
    .fetch_req_i     (fetch_req),
    .fetch_addr_i    (fetch_addr),
    .fetch_gnt_o     (fetch_gnt),
    .fetch_rvalid_o  (fetch_rvalid),
    .fetch_rdata_o   (fetch_rdata),
    .fetch_raw_o     (fetch_raw),
    .fetch_suspect_o (fetch_suspect),
    .fetch_err_o     (fetch_err),
    .lsu_req_i       (lsu_req),
    .lsu_we_i        (lsu_we),
    .lsu_size_i      (lsu_size),
    .lsu_unsigned_i  (lsu_unsigned),
    .lsu_addr_i      (lsu_addr),
    .lsu_region_i    (lsu_region),
    .lsu_wdata_i     (lsu_wdata),
    .lsu_gnt_o       (lsu_gnt),
    .lsu_status_o    (lsu_status),
    .lsu_rvalid_o    (lsu_rvalid),
    .lsu_rdata_o     (lsu_rdata),
    .lsu_err_o       (lsu_err),
    .irq_pin_fault_o (irq_pin_fault),
    .zerofill_done_o (zerofill_done),
    .zerofill_busy_o (zerofill_busy_o),
    .boot_we_i       (boot_we),
    .boot_addr_i     (boot_addr),
    .boot_wdata_i    (boot_wdata),
    .boot_done_i     (boot_done),
    .preg_req_o      (preg_req),
    .preg_we_o       (preg_we),
    .preg_addr_o     (preg_addr),
    .preg_wdata_o    (preg_wdata),
    .preg_rdata_i    (preg_rdata),
    .xbus_req_o      (xbus_req),
    .xbus_we_o       (xbus_we),
    .xbus_size_o     (xbus_size),
    .xbus_addr_o     (xbus_addr),
    .xbus_wdata_o    (xbus_wdata),
    .xbus_done_i     (xbus_done),
    .xbus_rdata_i    (xbus_rdata),
    .xbus_err_i      (xbus_err),
    .bank_men_o      (bank_men_o),
    .bank_wen_o      (bank_wen_o),
    .bank_addr_o     (bank_addr_o),
    .bank_wdata_o    (bank_wdata_o),
    .bank_rdata_i    (bank_rdata_i),
    .bank_echo_i     (bank_echo_i),
    .ring_clear_i    (ring_clear_i),
    .status_o        (memctl_status),
    .scrub_ctrl_o    (scrub_ctrl)
  );

  // PERIPHERALS
  keelson_periph #(
    .OWN_LAST (OWN_LAST)
  ) u_periph (
    .clk_i              (clk_i),
    .rst_ni             (rst_n),
    .pin_rst_ni         (pin_rst_n),
    .bus_rst_ni         (bus_rst_n),
    .scan_en_i          (scan_en_i),
    .state_o            (periph_state),
    .peer0_i            (peer0_i[COPY_STATE_W-1:PERIPH_LO]),
    .peer1_i            (peer1_i[COPY_STATE_W-1:PERIPH_LO]),
    .refresh_o          (refresh),
    .irq_timer_o        (irq_timer),
    .irq_external_o     (irq_external),
    .run_o              (run),
    .zerofill_done_i    (zerofill_done),
    .boot_we_o          (boot_we),
    .boot_addr_o        (boot_addr),
    .boot_wdata_o       (boot_wdata),
    .boot_done_o        (boot_done),
    .bus_idle_o         (bus_idle),
    .wdog_reset_o       (wdog_reset_o),
    .preg_req_i         (preg_req),
    .preg_we_i          (preg_we),
    .preg_addr_i        (preg_addr),
    .preg_wdata_i       (preg_wdata),
    .preg_rdata_o       (preg_rdata),
    .xbus_req_i         (xbus_req),
    .xbus_we_i          (xbus_we),
    .xbus_size_i        (xbus_size),
    .xbus_addr_i        (xbus_addr),
    .xbus_wdata_i       (xbus_wdata),
    .xbus_done_o        (xbus_done),
    .xbus_rdata_o       (xbus_rdata),
    .xbus_err_o         (xbus_err),
    .ring_clear_i       (ring_clear_i),
    .status_o           (periph_status),
    .reset_cause_o      (reset_cause),
    .boot_done_status_o (boot_done_status),
    .prescale_o         (prescale),
    .xbus_wait_o        (xbus_wait),
    .mem_cs_n_o         (mem_cs_n_o),
    .mem_oe_n_o         (mem_oe_n_o),
    .mem_we_n_o         (mem_we_n_o),
    .mem_ale_o          (mem_ale_o),
    .mem_a_o            (mem_a_o),
    .mem_ad_o           (mem_ad_o),
    .mem_ad_oe_o        (mem_ad_oe_o),
    .mem_cb_o           (mem_cb_o),
    .mem_cb_oe_o        (mem_cb_oe_o),
    .spi_cs_n_o         (spi_cs_n_o),
    .spi_sck_o          (spi_sck_o),
    .spi_mosi_o         (spi_mosi_o),
    .uart0_tx_o         (uart0_tx_o),
    .uart1_tx_o         (uart1_tx_o),
    .gpio_o             (gpio_o),
    .gpio_oe_o          (gpio_oe_o),
    .mem_ad_i           (mem_ad_i),
    .mem_cb_i           (mem_cb_i),
    .spi_miso_i         (spi_miso_i),
    .uart0_rx_i         (uart0_rx_i),
    .uart1_rx_i         (uart1_rx_i),
    .gpio_i             (gpio_i)
  );

  // RING STATUS
  assign status_o = {xbus_wait, scrub_ctrl, prescale, memctl_status[79:64], periph_status, memctl_status[63:0], boot_done_status, reset_cause};

  // GRANT AGREEMENT
  // The core and the load/store unit decide each grant on their own from the same voted
  // inputs; a difference would let M1 and the memory controller drift apart.
`ifndef SYNTHESIS
  always @(posedge clk_i) begin
    if (rst_n && (lsu_gnt_core !== lsu_gnt)) begin
      $error("core and memory controller disagree on the load/store grant");
    end
  end
`endif

endmodule
