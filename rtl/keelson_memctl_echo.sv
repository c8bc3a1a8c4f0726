// Pin echo check of the macro pins against the registered request.
module keelson_memctl_echo (
  input  logic                            clk_i,
  input  logic                            rst_ni,
  input  logic                            scan_en_i,
  input  logic                            refresh_i,
  input  keelson_memctl_pkg::echo_state_t voted_i,
  output keelson_memctl_pkg::echo_state_t state_o,
  input  logic                            activity_i,
  input  logic [11:0]                     bank_men_i,
  input  logic [11:0]                     bank_wen_i,
  input  logic [95:0]                     bank_addr_i,
  input  logic [119:0]                    bank_echo_i,
  output logic                            pin_fault_o,
  output logic [3:0]                      fault_count_o
);

  import keelson_memctl_pkg::*;

  echo_state_t state_q;
  echo_state_t state_d;
  logic [11:0] seen;
  logic [11:0] seen_parity;
  logic        gclk;

  // The enable is kept exactly and the other nine pins as their parity, which still
  // shows any single wrong pin or single upset in the echo register.
  always_comb begin
    for (int bank = 0; bank < 12; bank++) begin
      seen[bank]        = bank_echo_i[10 * bank + 9];
      seen_parity[bank] = ^bank_echo_i[10 * bank +: 9];
    end
  end

  // CLOCK GATE
  // Open whenever a master may request a bank, in the cycle after, and whenever a macro
  // shows an enable, since a faulty pin can enable a macro that no copy requested.
  keelson_clock_gate u_gate_echo (
    .clk_i     (clk_i),
    .en_i      (activity_i | (|voted_i.sent) | (|seen) | (|voted_i.mismatch) | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // REQUEST COPY AND COMPARE
  always_comb begin
    state_d = voted_i;
    for (int bank = 0; bank < 12; bank++) begin
      state_d.sent[bank]     = bank_men_i[bank];
      state_d.parity[bank]   = bank_wen_i[bank] ^ (^bank_addr_i[8 * bank +: 8]);
      state_d.mismatch[bank] = (voted_i.sent[bank] != seen[bank])
                             | (voted_i.sent[bank] & (voted_i.parity[bank] != seen_parity[bank]));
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

  // FAULT PULSE AND COUNT
  assign pin_fault_o = |voted_i.mismatch;

  always_comb begin
    fault_count_o = 4'd0;
    for (int bank = 0; bank < 12; bank++) begin
      fault_count_o = fault_count_o + {3'd0, voted_i.mismatch[bank]};
    end
  end

endmodule
