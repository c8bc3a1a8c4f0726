// SEC-DED check and correction of one 39-bit memory word.
module keelson_memctl_secded (
  input  logic [38:0] word_i,
  input  logic [10:0] address_i,
  output logic [31:0] data_o,
  output logic [6:0]  syndrome_o,
  output logic        corrected_o,
  output logic        uncorrectable_o
);

  import keelson_pkg::*;

  logic [6:0]  syndrome;
  logic [31:0] data_flip;

  // Weight classes of the syndrome's halves, low = syndrome[3:0], high = syndrome[6:4].
  logic        low_odd;
  logic        low_zero;
  logic        low_one;
  logic        low_four;
  logic        low_upper;
  logic        high_zero;
  logic        high_odd;
  logic        high_one;
  logic        high_two;
  logic        address_three;

  // SYNDROME
  assign syndrome = word_i[38:32] ^ ecc39_check(word_i[31:0], address_i);

  // DATA COLUMNS
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_flip[j] = syndrome == ecc39_column(j);
    end
  end

  // OUTCOME
  // A word is corrected where the syndrome is a weight-one value (a check bit) or one of
  // the 32 data columns, which are the first 32 weight-three values; it is uncorrectable
  // where the syndrome is any other non-zero value: even weight, weight five or seven,
  // or the three last weight-three values 1100100, 1101000 and 1110000, which are
  // address columns. The outcome is taken from the weights of the syndrome's two halves
  // rather than from an OR of the 39 column compares, which placed 2.1 ns behind the
  // syndrome (t34) on the way to the access fault, the counters and the scrubbers.
  // A unit bench checks both flags against the column table for all 128 syndromes.
  assign low_odd   = ^syndrome[3:0];
  assign low_upper = syndrome[3] | syndrome[2];
  assign low_zero  = ~(syndrome[1] | syndrome[0]) & ~low_upper;
  assign low_one   = ((syndrome[1] ^ syndrome[0]) & ~low_upper)
                   | (~(syndrome[1] | syndrome[0]) & (syndrome[3] ^ syndrome[2]));
  assign low_four  = &syndrome[3:0];

  assign high_zero = ~|syndrome[6:4];
  assign high_odd  = ^syndrome[6:4];
  assign high_one  = high_odd & ~&syndrome[6:4];
  assign high_two  = ~high_odd & ~high_zero;

  // the address columns 1100100 and 1101000: high half 110, its low one in bit 3 or 2
  assign address_three = syndrome[6] & syndrome[5] & ~syndrome[4] & low_upper;

  assign data_o          = word_i[31:0] ^ data_flip;
  assign syndrome_o      = syndrome;
  assign corrected_o     = (high_zero & low_odd)
                         | (high_one & ~low_odd & ~low_four)
                         | (high_two & low_one & ~address_three);
  assign uncorrectable_o = ~corrected_o & ~(high_zero & low_zero);

endmodule
