// Background scrubber of one memory with corrected write-back.
module keelson_memctl_scrub #(
  parameter int POSITION_BITS = 11,
  parameter int STATE_BITS    = POSITION_BITS + 4
) (
  input  logic                     clk_i,
  input  logic                     rst_ni,
  input  logic                     scan_en_i,
  input  logic                     refresh_i,
  input  logic [STATE_BITS-1:0]    voted_i,
  output logic [STATE_BITS-1:0]    state_o,
  input  logic                     tick_i,
  input  logic                     read_grant_i,
  input  logic                     result_valid_i,
  input  logic                     result_corrected_i,
  input  logic                     write_grant_i,
  input  logic                     write_valid_i,
  input  logic [POSITION_BITS-1:0] write_word_i,
  output logic                     want_read_o,
  output logic                     reread_o,
  output logic                     want_write_o,
  output logic [POSITION_BITS-1:0] position_o
);

  typedef struct packed {
    logic                     due;
    logic                     inflight;
    logic                     cancel;
    logic                     pending;
    logic [POSITION_BITS-1:0] position;
  } scrub_state_t;

  scrub_state_t voted;
  scrub_state_t state_q;
  scrub_state_t state_d;
  logic         write_hit;
  logic         next_word;
  logic         gclk;

  assign voted = voted_i;

  // CLOCK GATE
  keelson_clock_gate u_gate_scrub (
    .clk_i     (clk_i),
    .en_i      (tick_i | voted.due | voted.inflight | voted.pending | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // WRITES BY OTHER MASTERS
  assign write_hit = write_valid_i & (write_word_i == voted.position);

  // The corrected word is written back in its result cycle if the bank is free then.
  // Otherwise it stays pending and is read again, so no copy of the word is kept.
  assign want_write_o = result_valid_i & result_corrected_i & ~voted.cancel & ~write_hit;

  // SEQUENCE
  always_comb begin
    state_d   = voted;
    next_word = 1'b0;

    state_d.due = voted.due | tick_i;

    if (read_grant_i) begin
      state_d.inflight = 1'b1;
      if (!voted.pending) begin
        state_d.due    = tick_i;
        state_d.cancel = 1'b0;
      end
    end

    if (voted.inflight & write_hit) begin
      state_d.cancel = 1'b1;
    end

    if (voted.pending & ~voted.inflight & write_hit) begin
      state_d.pending = 1'b0;
      next_word       = 1'b1;
    end

    if (result_valid_i) begin
      state_d.inflight = 1'b0;
      state_d.pending  = want_write_o & ~write_grant_i;
      next_word        = ~want_write_o | write_grant_i;
    end

    if (next_word) begin
      state_d.position = voted.position + 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= '0;
    end else begin
      state_q <= state_d;
    end
  end

  // REQUESTS
  assign state_o     = state_q;
  assign want_read_o = (voted.due | voted.pending) & ~voted.inflight;
  assign reread_o    = voted.pending;
  assign position_o  = voted.position;

endmodule
