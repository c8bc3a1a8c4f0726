// Fetch answer pipeline from F1 to the corrected word in F3.
module keelson_memctl_fetch (
  input  logic                             clk_i,
  input  logic                             rst_ni,
  input  logic                             scan_en_i,
  input  logic                             refresh_i,
  input  keelson_memctl_pkg::fetch_state_t voted_i,
  output keelson_memctl_pkg::fetch_state_t state_o,
  input  logic                             fetch_req_i,
  input  logic                             fetch_gnt_i,
  input  logic [12:2]                      fetch_addr_i,
  input  logic [311:0]                     imem_rdata_i,
  output logic                             fetch_rvalid_o,
  output logic [31:0]                      fetch_rdata_o,
  output logic [31:0]                      fetch_raw_o,
  output logic                             fetch_suspect_o,
  output logic                             fetch_err_o,
  output logic                             corrected_o,
  output logic                             uncorrectable_o,
  output logic [10:0]                      word_o
);

  import keelson_memctl_pkg::*;

  fetch_state_t state_q;
  fetch_state_t state_d;
  logic [38:0]  bank_word;
  logic [6:0]   syndrome;
  logic         corrected;
  logic         uncorrectable;
  logic         gclk;

  // CLOCK GATE
  keelson_clock_gate u_gate_fetch (
    .clk_i     (clk_i),
    .en_i      (fetch_req_i | voted_i.f2_valid | voted_i.f3_valid | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // F2 AND F3
  always_comb begin
    state_d          = voted_i;
    state_d.f2_valid = fetch_gnt_i;
    if (fetch_gnt_i) begin
      state_d.f2_word = fetch_addr_i;
    end
    state_d.f3_valid = voted_i.f2_valid;
    if (voted_i.f2_valid) begin
      state_d.f3_word = voted_i.f2_word;
      state_d.f3_bank = '0;
      state_d.f3_bank[voted_i.f2_word[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= '0;
    end else begin
      state_q <= state_d;
    end
  end

  assign state_o = state_q;

  // BANK MULTIPLEXER AND SEC-DED
  // The bank is decoded in F2 and held one-hot, so that the late voted select goes
  // straight into an AND-OR of the eight read registers, as in the load/store unit.
  always_comb begin
    bank_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_word |= voted_i.f3_bank[bank] ? imem_rdata_i[39 * bank +: 39] : 39'd0;
    end
  end

  keelson_memctl_secded u_secded (
    .word_i          (bank_word),
    .address_i       (voted_i.f3_word),
    .data_o          (fetch_rdata_o),
    .syndrome_o      (syndrome),
    .corrected_o     (corrected),
    .uncorrectable_o (uncorrectable)
  );

  // ANSWER
  // The core takes the next head's source fields from the uncorrected bits, and holds
  // that head back for a cycle where the syndrome is not zero.
  assign fetch_rvalid_o  = voted_i.f3_valid;
  assign fetch_raw_o     = bank_word[31:0];
  assign fetch_suspect_o = |syndrome;
  assign fetch_err_o     = voted_i.f3_valid & uncorrectable;
  assign corrected_o     = voted_i.f3_valid & corrected;
  assign uncorrectable_o = voted_i.f3_valid & uncorrectable;
  assign word_o          = voted_i.f3_word;

endmodule
