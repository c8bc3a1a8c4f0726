// Iterative multiplier and divider working on the operands held in X.
module keelson_core_muldiv
  import keelson_core_pkg::*;
#(
  parameter int MUL_BITS = 4,
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic                clk_i,
  input  logic                rst_ni,
  input  logic                scan_en_i,
  input  logic                refresh_i,
  output logic [MULDIV_W-1:0] state_o,
  input  logic [MULDIV_W-1:0] peer0_i,
  input  logic [MULDIV_W-1:0] peer1_i,

  input  logic                active_i,   // a multiply or divide is in X
  input  logic                first_i,    // its first cycle in X
  input  logic                waiting_i,  // a multiply or divide is in D
  input  logic                issue_i,    // D issues it into X
  input  logic [31:0]         issue_b_i,  // the b operand that X takes with it
  input  logic [2:0]          op_i,
  input  logic [31:0]         a_i,
  input  logic [31:0]         b_i,
  output logic                ready_o,
  output logic [31:0]         result_o
);

  localparam int DIGITS  = 32 / MUL_BITS;
  localparam int SUM_W   = 35 + MUL_BITS;

  // STATE AND VOTER
  muldiv_state_t state_q;
  muldiv_state_t state_d;
  muldiv_state_t voted;
  logic [MULDIV_W-1:0] voted_bits;

  keelson_voter #(
    .WIDTH (MULDIV_W),
    .OWN_LAST (OWN_LAST)
  ) u_voter (
    .a_i (state_q),
    .b_i (peer0_i),
    .c_i (peer1_i),
    .y_o (voted_bits)
  );

  assign voted   = muldiv_state_t'(voted_bits);
  assign state_o = state_q;

  // SEQUENCE
  logic       divide;
  logic [5:0] count;
  logic       done;
  logic       last;

  assign divide = op_i[2];
  assign count  = voted.count;
  assign done   = voted.done;
  assign last   = divide ? (count == 6'd32) : (count == 6'(DIGITS - 1));

  // MULTIPLY
  // One digit of b per cycle, shift and add. The top digit of a signed b has
  // negative weight, so its last term is added inverted with a carry in. b enters the
  // low register as D issues and moves down one digit a cycle as the product's low bits
  // come in from the top, so the digit is always the register's lowest, with no
  // multiplexer on the count in front of the terms (t42: the count's select through the
  // digit, the adder and the result into M1, 1.0 ns late). The first cycle in X is an
  // ordinary step on the loaded state, which keeps X's first-cycle flag and its fanout
  // off this path.
  logic                    a_signed;
  logic                    b_signed;
  logic [MUL_BITS-1:0]     digit;
  logic                    digit_negative;
  logic signed [SUM_W-1:0] multiplicand;
  logic signed [SUM_W-1:0] mul_sum;
  logic [33:0]             mul_high;
  logic [31:0]             mul_low;

  assign a_signed       = (op_i[1:0] == 2'b01) || (op_i[1:0] == 2'b10);
  assign b_signed       = (op_i[1:0] == 2'b01);
  assign digit          = voted.low[MUL_BITS-1:0];
  assign digit_negative = b_signed && (count == 6'(DIGITS - 1)) && digit[MUL_BITS-1];
  assign multiplicand   = SUM_W'($signed({a_signed && a_i[31], a_i}));

  // The terms are reduced in carry-save form, so only one carry-propagate adder is in
  // series with the digit.
  logic [SUM_W-1:0] save_sum;
  logic [SUM_W-1:0] save_carry;
  logic [SUM_W:0]   mul_total;

  always_comb begin
    save_sum   = SUM_W'($signed(voted.high));
    save_carry = '0;
    for (int i = 0; i < MUL_BITS; i++) begin
      logic [SUM_W-1:0] term;
      logic [SUM_W-1:0] majority;
      term = digit[i] ? SUM_W'(multiplicand <<< i) : '0;
      if ((i == MUL_BITS - 1) && digit_negative) begin
        term = ~term;
      end
      majority   = (save_sum & save_carry) | (save_sum & term) | (save_carry & term);
      save_sum   = save_sum ^ save_carry ^ term;
      save_carry = {majority[SUM_W-2:0], 1'b0};
    end
  end

  keelson_adder #(
    .WIDTH (SUM_W)
  ) u_mul_adder (
    .a_i     (save_sum),
    .b_i     (save_carry),
    .carry_i (digit_negative),
    .sum_o   (mul_total)
  );

  assign mul_sum = $signed(mul_total[SUM_W-1:0]);

  assign mul_high = 34'(mul_sum >>> MUL_BITS);
  assign mul_low  = {mul_sum[MUL_BITS-1:0], voted.low[31:MUL_BITS]};

  // DIVIDE
  // Restoring division of magnitudes, one quotient bit a cycle. The first cycle
  // negates a negative dividend and already takes the first quotient bit, which
  // needs no subtraction since the partial remainder is a single bit. Cycles 1
  // to 31 take the other bits, and cycle 32 corrects the signs from the
  // registers, so the negator is never in series with the subtractor. The
  // divisor's magnitude is subtracted by adding b itself when b is negative.
  logic        div_signed;
  logic        a_negative;
  logic        b_negative;
  logic        b_unit;
  logic [31:0] shifted;
  logic [32:0] trial;
  logic        quotient_bit;
  logic [33:0] trial_carry;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic        first_bit;
  logic [31:0] magnitude;
  logic        negate;
  logic [31:0] negated;
  logic [31:0] signed_result;

  assign div_signed   = !op_i[0];
  assign a_negative   = div_signed && a_i[31];
  assign b_negative   = div_signed && b_i[31];
  assign b_unit       = (b_i == 32'd1) || (b_negative && (b_i == '1));
  assign shifted      = {voted.high[30:0], voted.low[31]};
  keelson_adder #(
    .WIDTH (33)
  ) u_trial (
    .a_i     ({1'b0, shifted}),
    .b_i     (b_negative ? {b_i[31], b_i} : {1'b1, ~b_i}),
    .carry_i (!b_negative),
    .sum_o   (trial_carry)
  );

  assign trial        = trial_carry[32:0];
  assign quotient_bit = !trial[32];
  assign remainder    = quotient_bit ? trial[31:0] : shifted;
  assign quotient     = {voted.low[30:0], quotient_bit};
  assign first_bit    = (b_i == 32'd0) || (signed_result[31] && b_unit);

  always_comb begin
    if (first_i) begin
      magnitude = a_i;
      negate    = a_negative;
    end else if (op_i[1]) begin
      magnitude = voted.high[31:0];
      negate    = a_negative;
    end else begin
      magnitude = voted.low;
      negate    = (a_negative ^ b_negative) && (b_i != 32'd0);
    end
  end

  assign negated       = 32'(-magnitude);
  assign signed_result = negate ? negated : magnitude;

  // NEXT STATE
  // The load for the next instruction wins over the last step of the one leaving X,
  // whose result has already been taken from that step.
  always_comb begin
    state_d = voted;
    if (issue_i) begin
      state_d.high  = '0;
      state_d.low   = issue_b_i;
      state_d.count = '0;
      state_d.done  = 1'b0;
    end else if (!done) begin
      state_d.count = count + 6'd1;
      state_d.done  = last;
      if (!divide) begin
        state_d.high = mul_high;
        state_d.low  = mul_low;
      end else if (first_i) begin
        state_d.high = {33'd0, signed_result[31] && !b_unit};
        state_d.low  = {signed_result[30:0], first_bit};
      end else if (!last) begin
        state_d.high = {2'b00, remainder};
        state_d.low  = quotient;
      end
    end
  end

  // RESULT
  // A multiply result comes straight from its last step; if X then has to
  // hold, it comes from the registers that the step loaded.
  logic [31:0] mul_result;

  always_comb begin
    if (op_i[1:0] == 2'b00) begin
      mul_result = done ? voted.low : mul_low;
    end else begin
      mul_result = done ? voted.high[31:0] : mul_high[31:0];
    end
  end

  assign ready_o  = done || last;
  assign result_o = divide ? signed_result : mul_result;

  // CLOCK GATE
  // The gate opens in every cycle that a multiply or divide waits in D, because the issue
  // follows the advance of X and a gate enable is taken from voted state.
  logic gate_en;
  logic gclk;

  assign gate_en = refresh_i || active_i || waiting_i;

  keelson_clock_gate u_gate_muldiv (
    .clk_i     (clk_i),
    .en_i      (gate_en),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= '0;
    end else begin
      state_q <= state_d;
    end
  end

endmodule
