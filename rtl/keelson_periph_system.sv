// System registers and the registered read port.
module keelson_periph_system
  import keelson_periph_pkg::*;
(
  input  logic          clk_i,
  input  logic          rst_ni,
  input  logic          scan_en_i,
  input  logic          refresh_i,
  input  system_state_t voted_i,
  output system_state_t state_o,
  input  logic          request_i,
  input  logic          select_i,
  input  logic          write_i,
  input  logic [5:0]    index_i,
  input  logic [15:0]   wdata_i,
  input  logic [31:0]   block_rdata_i,  // other blocks, already selected
  input  logic [1:0]    reset_cause_i,
  input  logic [31:0]   boot_status_i,
  output logic          prescale_write_o,
  output logic [15:0]   prescale_o,
  output logic [31:0]   rdata_o
);

  system_state_t state_d;
  logic [31:0]   read_value;
  logic          gclk;

  // READ MULTIPLEXER
  always_comb begin
    read_value = block_rdata_i;
    if (select_i) begin
      unique case (index_i)
        SYS_ID_INDEX:      read_value = keelson_pkg::SYS_ID_VALUE;
        RESET_CAUSE_INDEX: read_value = {30'd0, reset_cause_i};
        BOOT_STATUS_INDEX: read_value = boot_status_i;
        PRESCALE_INDEX:    read_value = {16'd0, voted_i.prescale};
        default:           read_value = 32'd0;
      endcase
    end
  end

  assign prescale_write_o = select_i && write_i && (index_i == PRESCALE_INDEX);

  // NEXT STATE
  always_comb begin
    state_d = voted_i;
    if (request_i) begin
      state_d.rdata = read_value;
    end
    if (prescale_write_o) begin
      state_d.prescale = wdata_i;
    end
  end

  // FLOPS
  keelson_clock_gate u_gate_system (
    .clk_i     (clk_i),
    .en_i      (request_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_o <= SYSTEM_RESET;
    end else begin
      state_o <= state_d;
    end
  end

  // OUTPUTS
  assign prescale_o = voted_i.prescale;
  assign rdata_o    = voted_i.rdata;

endmodule
