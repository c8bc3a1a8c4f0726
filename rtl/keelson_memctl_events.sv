// Registered read outcomes and the address of the last uncorrectable word.
module keelson_memctl_events (
  input  logic                              clk_i,
  input  logic                              rst_ni,
  input  logic                              scan_en_i,
  input  logic                              refresh_i,
  input  keelson_memctl_pkg::events_state_t voted_i,
  output keelson_memctl_pkg::events_state_t state_o,
  input  logic                              fetch_valid_i,
  input  logic                              fetch_corrected_i,
  input  logic                              fetch_uncorrectable_i,
  input  logic [10:0]                       fetch_word_i,
  input  logic                              read_valid_i,
  input  logic                              read_scrub_i,
  input  logic                              read_dmem_i,
  input  logic [10:0]                       read_word_i,
  input  logic                              read_corrected_i,
  input  logic                              read_uncorrectable_i,
  output logic [31:0]                       error_address_o
);

  import keelson_pkg::*;
  import keelson_memctl_pkg::*;

  events_state_t state_q;
  events_state_t state_d;
  logic          gclk;

  // CLOCK GATE
  keelson_clock_gate u_gate_events (
    .clk_i     (clk_i),
    .en_i      (fetch_valid_i | read_valid_i | voted_i.fetch_corrected | voted_i.fetch_double
                | voted_i.read_corrected | voted_i.read_double | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // OUTCOMES
  always_comb begin
    state_d                 = voted_i;
    state_d.fetch_corrected = fetch_corrected_i;
    state_d.fetch_double    = fetch_uncorrectable_i;
    state_d.read_corrected  = read_corrected_i;
    state_d.read_double     = read_uncorrectable_i;
    state_d.read_dmem       = read_dmem_i;

    // A load takes the address when a fetch meets an uncorrectable word in the same cycle.
    if (read_uncorrectable_i & ~read_scrub_i) begin
      state_d.error_dmem = read_dmem_i;
      state_d.error_word = read_word_i;
    end else if (fetch_uncorrectable_i) begin
      state_d.error_dmem = 1'b0;
      state_d.error_word = fetch_word_i;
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

  // ERROR_ADDR
  assign error_address_o = voted_i.error_dmem ? {DMEM_BASE[31:12], voted_i.error_word[9:0], 2'b00}
                                              : {IMEM_BASE[31:13], voted_i.error_word, 2'b00};

endmodule
