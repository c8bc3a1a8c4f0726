// Fetch requests to the instruction memory and the four-entry instruction buffer.
module keelson_core_fetch
  import keelson_core_pkg::*;
#(
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               refresh_i,
  output logic [FETCH_W-1:0] state_o,
  input  logic [FETCH_W-1:0] peer0_i,
  input  logic [FETCH_W-1:0] peer1_i,

  input  logic               run_i,
  input  logic               asleep_i,
  input  logic               redirect_i,
  input  logic [31:2]        target_i,
  input  logic               pop_i,

  output logic               running_o,
  output logic               head_valid_o,
  output logic [32:0]        head_o,
  output logic [31:2]        decode_pc_o,
  output logic               decode_outside_o,
  output logic [3:0]         head_rs1_o,
  output logic [3:0]         head_rs2_o,
  output logic [2:0]         head_uses_o,

  output logic               fetch_req_o,
  output logic [12:2]        fetch_addr_o,
  input  logic               fetch_gnt_i,
  input  logic               fetch_rvalid_i,
  input  logic [31:0]        fetch_rdata_i,
  input  logic [31:0]        fetch_raw_i,
  input  logic               fetch_suspect_i,
  input  logic               fetch_err_i
);

  // STATE AND VOTER
  fetch_state_t state_q;
  fetch_state_t state_d;
  fetch_state_t voted;
  logic [FETCH_W-1:0] voted_bits;

  keelson_voter #(
    .WIDTH (FETCH_W),
    .OWN_LAST (OWN_LAST)
  ) u_voter (
    .a_i (state_q),
    .b_i (peer0_i),
    .c_i (peer1_i),
    .y_o (voted_bits)
  );

  assign voted   = fetch_state_t'(voted_bits);
  assign state_o = state_q;

  // REQUEST
  // Entries already held plus answers still to come must fit the buffer, so an
  // answer two cycles later always finds a free entry whatever D does.
  logic [2:0] committed;
  logic       room;
  logic       in_imem;
  logic       answer;

  assign committed = voted.count + {2'd0, voted.pending1} + {2'd0, voted.pending2};
  assign room      = committed < 3'd4;
  assign in_imem   = !voted.fetch_outside && !voted.fetch_pc[13];

  assign fetch_req_o  = voted.running && in_imem && room;
  assign fetch_addr_o = voted.fetch_pc[12:2];
  assign answer       = voted.pending2 && fetch_rvalid_i;

  // BUFFER HEAD
  assign running_o    = voted.running;
  assign head_valid_o = (voted.count != 3'd0) && !voted.head_recheck;
  assign head_o       = voted.buffer[voted.read_ptr];
  // Inside IMEM the upper decode bits are zero. Outside it the upper target bits hold
  // from the redirect cycle to the next redirect, and D issues nothing in the redirect
  // cycle, so the registered compare serves D from then on.
  assign decode_pc_o  = {voted.fetch_outside ? target_i[31:14] : 18'd0, voted.decode_pc};
  assign decode_outside_o = voted.fetch_outside;
  assign head_rs1_o   = voted.head_rs1;
  assign head_rs2_o   = voted.head_rs2;
  assign head_uses_o  = voted.head_uses;

  // INCREMENTS
  // Kept as wires of their own, so that the late pop and grant only select the sum and
  // do not enter the carry chain.
  (* keep *) logic [13:2] fetch_pc_next;
  (* keep *) logic [13:2] decode_pc_next;
  (* keep *) logic [1:0]  read_ptr_next;
  (* keep *) logic [1:0]  write_ptr_next;

  assign fetch_pc_next  = voted.fetch_pc + 12'd1;
  assign decode_pc_next = voted.decode_pc + 12'd1;
  assign read_ptr_next  = voted.read_ptr + 2'd1;
  assign write_ptr_next = voted.write_ptr + 2'd1;

  // NEXT HEAD
  // The register bank is read in D from registered source fields of the head. Both
  // candidates for the next head, with and without a pop, include an answer written
  // this cycle, so the late pop only selects between them. An answer gives its fields
  // from the uncorrected bits, which keeps the SEC-DED correction (about 0.8 ns) off the
  // path from the controller's late bank select. Where its syndrome was not zero, the
  // head is held back for one cycle and the fields are taken again from its buffer
  // entry, which holds the corrected word and the error bit.
  logic        stay_answer;
  logic        move_answer;
  logic [32:0] stay_word;
  logic [32:0] move_word;
  logic [32:0] next_word;
  logic [2:0]  stay_uses;
  logic [2:0]  move_uses;

  assign stay_answer = answer && (voted.write_ptr == voted.read_ptr);
  assign move_answer = answer && (voted.write_ptr == read_ptr_next);
  assign stay_word   = stay_answer ? {1'b0, fetch_raw_i} : voted.buffer[voted.read_ptr];
  assign move_word   = move_answer ? {1'b0, fetch_raw_i} : voted.buffer[read_ptr_next];
  assign stay_uses   = stay_word[32] ? 3'b000 : source_uses(stay_word[31:0]);
  assign move_uses   = move_word[32] ? 3'b000 : source_uses(move_word[31:0]);
  assign next_word   = pop_i ? move_word : stay_word;

  // NEXT STATE
  // An answer is written even in a redirect cycle: the redirect empties the buffer, and
  // keeping it out of the write enables keeps it off the 132 buffer flops.
  always_comb begin
    state_d = voted;
    state_d.running = voted.running || run_i;
    if (answer) begin
      state_d.buffer[voted.write_ptr] = {fetch_err_i, fetch_rdata_i};
    end
    state_d.head_rs1 = next_word[18:15];
    state_d.head_rs2 = next_word[23:20];
    state_d.head_uses = pop_i ? move_uses : stay_uses;
    state_d.head_recheck = fetch_suspect_i && (pop_i ? move_answer : stay_answer);

    if (redirect_i) begin
      state_d.fetch_outside = (target_i[31:14] != '0);
      state_d.fetch_pc  = target_i[13:2];
      state_d.decode_pc = target_i[13:2];
      state_d.pending1  = 1'b0;
      state_d.pending2  = 1'b0;
      state_d.count     = 3'd0;
      state_d.read_ptr  = 2'd0;
      state_d.write_ptr = 2'd0;
      state_d.head_recheck = 1'b0;
    end else begin
      state_d.pending1 = fetch_req_o && fetch_gnt_i;
      state_d.pending2 = voted.pending1;

      // only addresses inside the instruction memory are incremented
      if (fetch_req_o && fetch_gnt_i) begin
        state_d.fetch_pc = fetch_pc_next;
      end

      if (answer) begin
        state_d.write_ptr = write_ptr_next;
      end

      if (pop_i) begin
        state_d.read_ptr = read_ptr_next;
        state_d.decode_pc = decode_pc_next;
      end

      state_d.count = voted.count + {2'd0, answer} - {2'd0, pop_i};
    end
  end

  // CLOCK GATE
  logic gate_en;
  logic gclk;

  assign gate_en = refresh_i
                || (run_i && !voted.running)
                || (voted.running && (!asleep_i || voted.pending1 || voted.pending2 || fetch_req_o));

  keelson_clock_gate u_gate_fetch (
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
