// Decode, issue and bypass in D, execute in X, and the load/store stages M1 to W.
module keelson_core_pipeline
  import keelson_core_pkg::*;
#(
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic              scan_en_i,
  input  logic              refresh_i,
  output logic [PIPE_W-1:0] state_o,
  input  logic [PIPE_W-1:0] peer0_i,
  input  logic [PIPE_W-1:0] peer1_i,

  // instruction buffer
  input  logic              running_i,
  input  logic              head_valid_i,
  input  logic [32:0]       head_i,
  input  logic [31:2]       decode_pc_i,
  input  logic              decode_outside_i,  // decode_pc_i[31:14] is not zero, registered
  input  logic [3:0]        head_rs1_i,
  input  logic [3:0]        head_rs2_i,
  input  logic [2:0]        head_uses_i,  // {muldiv, rs2 used, rs1 used}
  output logic              pop_o,
  output logic              redirect_o,
  output logic [31:2]       target_o,
  output logic              asleep_o,

  // register bank
  output logic [3:0]        raddr0_o,
  output logic [3:0]        raddr1_o,
  input  logic [31:0]       rdata0_i,
  input  logic [31:0]       rdata1_i,
  input  logic              refresh_busy_i,
  output logic              rf_we_o,
  output logic [3:0]        rf_waddr_o,
  output logic [31:0]       rf_wdata_o,

  // multiply and divide
  output logic              md_active_o,
  output logic              md_first_o,
  output logic              md_waiting_o,
  output logic              md_issue_o,
  output logic [31:0]       md_issue_b_o,
  output logic [2:0]        md_op_o,
  output logic [31:0]       md_a_o,
  output logic [31:0]       md_b_o,
  input  logic              md_ready_i,
  input  logic [31:0]       md_result_i,

  // CSRs and traps
  output logic              csr_active_o,
  output logic [3:0]        csr_index_o,        // read in X
  input  logic [31:0]       csr_rdata_i,
  output logic              csr_write_o,        // write from M1
  output logic [3:0]        csr_write_index_o,
  output logic [1:0]        csr_op_o,
  output logic [31:0]       csr_old_o,          // the value read in X
  output logic [31:0]       csr_operand_o,
  output logic              retire_o,           // the instruction in M1 entered it this cycle and counts
  output logic              retire_cancel_o,    // that instruction traps from M1
  output logic              trap_o,
  output logic              trap_irq_o,
  output logic [4:0]        trap_code_o,
  output logic [31:0]       trap_value_o,
  output logic [31:2]       trap_pc_o,
  output logic              mret_o,
  input  logic [31:2]       mtvec_i,
  input  logic [31:2]       mepc_i,
  input  logic              irq_i,
  input  logic [4:0]        irq_code_i,
  input  logic              wake_i,

  // loads and stores
  output logic              lsu_req_o,
  output logic              lsu_we_o,
  output logic [1:0]        lsu_size_o,
  output logic              lsu_unsigned_o,
  output logic [31:0]       lsu_addr_o,
  output keelson_pkg::region_t lsu_region_o,
  output logic [31:0]       lsu_wdata_o,
  output logic              lsu_gnt_o,
  input  keelson_memctl_pkg::lsu_status_t lsu_status_i,
  input  logic              xbus_done_i,
  input  logic              lsu_rvalid_i,
  input  logic [31:0]       lsu_rdata_i,
  input  logic              lsu_err_i
);

  // STATE AND VOTER
  pipe_state_t state_q;
  pipe_state_t state_d;
  pipe_state_t voted;
  logic [PIPE_W-1:0] voted_bits;

  keelson_voter #(
    .WIDTH (PIPE_W),
    .OWN_LAST (OWN_LAST)
  ) u_voter (
    .a_i (state_q),
    .b_i (peer0_i),
    .c_i (peer1_i),
    .y_o (voted_bits)
  );

  assign voted   = pipe_state_t'(voted_bits);
  assign state_o = state_q;

  x_ctrl_t x_ctrl;

  assign x_ctrl = voted.x_ctrl;

  // WRONG-PATH KILL
  // The instruction that D issued in the cycle of a redirect decision enters X together
  // with the registered redirect and is dropped there. One that was in X in the decision
  // cycle already is the deciding instruction, still waiting for M1, and stays live.
  // The kill is registered with the three flags it comes from, since it gates every
  // decision in X (t20: 0.5 ns from x_first to the CSR writes).
  logic x_live;

  assign x_live = voted.x_live;

  // X OPERANDS
  // The one-cycle bypass from X/M1 and the load bypass from M3/W enter here. The bypass
  // codes have one bit each (FWD_M1, FWD_W), so each source is gated by its own bit and
  // no decode of the pair stands between the voter and the operand (t53: 0.4 ns of XOR,
  // inverter and buffers ahead of the multiplexer, on the way to the branch decision).
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] operand_b;

  assign a = ({32{voted.x_fwd_a[0]}} & voted.m1_result)
           | ({32{voted.x_fwd_a[1]}} & voted.w_result)
           | ({32{voted.x_fwd_a == FWD_NONE}} & voted.x_a);
  assign b = ({32{voted.x_fwd_b[0]}} & voted.m1_result)
           | ({32{voted.x_fwd_b[1]}} & voted.w_result)
           | ({32{voted.x_fwd_b == FWD_NONE}} & voted.x_b);

  assign operand_b = x_ctrl.use_imm ? voted.x_imm : b;

  // ALU
  logic [31:0] alu_result;
  logic [31:0] sum;
  logic        equal;
  logic        less;
  logic        less_unsigned;

  keelson_core_alu u_alu (
    .op_i            (x_ctrl.alu_op),
    .subtract_i      (x_ctrl.subtract),
    .a_i             (a),
    .b_i             (operand_b),
    .result_o        (alu_result),
    .sum_o           (sum),
    .equal_o         (equal),
    .less_o          (less),
    .less_unsigned_o (less_unsigned)
  );

  // BRANCHES
  logic        condition;
  logic        taken;
  logic [31:0] jump_target;
  logic        jump_misaligned;
  logic        branch_misaligned;
  logic        mem_misaligned;

  always_comb begin
    unique case (x_ctrl.funct3)
      3'b000:  condition = equal;
      3'b001:  condition = !equal;
      3'b100:  condition = less;
      3'b101:  condition = !less;
      3'b110:  condition = less_unsigned;
      default: condition = !less_unsigned;
    endcase
  end

  assign taken           = x_ctrl.jal || (x_ctrl.branch && condition);
  assign jump_target     = x_ctrl.jalr ? {sum[31:1], 1'b0} : voted.x_imm;
  assign jump_misaligned   = (x_ctrl.jal && voted.x_imm[1]) || (x_ctrl.jalr && sum[1]);
  assign branch_misaligned = x_ctrl.branch && voted.x_imm[1];

  always_comb begin
    unique case (x_ctrl.funct3[1:0])
      2'b00:   mem_misaligned = 1'b0;
      2'b01:   mem_misaligned = sum[0];
      default: mem_misaligned = (sum[1:0] != 2'b00);
    endcase
    mem_misaligned = mem_misaligned && (x_ctrl.load || x_ctrl.store);
  end

  // ADDRESS REGION
  // Decoded from the bypassed base and the immediate rather than from the sum, which put
  // the B bypass, the 32-bit carry and the region compares in series (placed at -0.89 ns).
  // For an instruction other than a load or store the value is not the sum's region,
  // and nothing reads it then.
  keelson_pkg::region_t x_region;

  assign x_region = keelson_pkg::region_of_offset(a, voted.x_imm[11:0]);

  // TRAPS AND STALLS
  // An access fault reported in M3 is taken one cycle later, from W, and wins over M1
  // and X. A misaligned target or address is registered with its instruction into M1 and
  // traps from there, so the adder and the branch comparison stay out of the trap
  // decision, the CSR writes, the advance of X and the issue in D. A branch to a
  // misaligned target traps only if it was taken, which the registered redirect shows
  // while the branch is in M1; it was counted as it left X, and the trap cancels that.
  logic w_trap;
  logic m1_trap;
  logic take_irq;
  logic x_exception;
  logic x_misaligned;
  logic x_busy;
  logic m1_memory;
  logic m1_hold;
  logic x_advance;
  logic x_free;
  logic change_flow;

  // w_err is set only together with w_valid (M3/W below), so it is the trap by itself.
  assign w_trap       = voted.w_err;
  assign m1_trap      = voted.m1_valid && (voted.m1_misaligned || (voted.m1_branch_misaligned && voted.redirect))
                     && !w_trap;
  assign take_irq     = irq_i && !x_ctrl.wfi;
  assign x_exception  = x_live && !w_trap && !m1_trap && (take_irq || x_ctrl.exc);
  assign x_misaligned = jump_misaligned || mem_misaligned;
  assign x_busy       = (x_ctrl.muldiv && !md_ready_i) || (x_ctrl.wfi && !wake_i);
  assign m1_memory    = voted.m1_access;
  assign m1_hold      = m1_memory && !lsu_gnt_o;
  assign x_advance    = x_live && !w_trap && !m1_trap && !x_exception && !x_busy && !m1_hold;
  assign x_free       = !x_live || x_advance;
  assign change_flow  = taken || x_ctrl.jalr || x_ctrl.fencei || x_ctrl.mret;

  // REDIRECT
  // The decision is registered and reaches fetch and D one cycle later. A jump or branch
  // in X decides it in every cycle that it waits for M1, so fetch starts on the target
  // before the grant. Its operands are held with it, so each of those cycles sends fetch
  // to the same target.
  logic        redirect;
  logic        target_load;
  logic [31:2] target;

  assign redirect = w_trap || m1_trap || x_exception || (x_live && !x_exception && change_flow);

  // The upper target bits load for every branch, taken or not, so that the branch
  // condition stays off their enable (t22: 2.1 ns late through the adder and the
  // comparison). Fetch reads them only after a redirect outside IMEM, and until the next
  // redirect no live branch reaches X, since everything decoded there is a fetch fault.
  assign target_load = w_trap || m1_trap || x_exception
                    || (x_live && (x_ctrl.branch || x_ctrl.jal || x_ctrl.jalr || x_ctrl.fencei || x_ctrl.mret));

  always_comb begin
    if (w_trap || m1_trap || x_exception) begin
      target = mtvec_i;
    end else if (x_ctrl.mret) begin
      target = mepc_i;
    end else begin
      target = jump_target[31:2];
    end
  end

  assign redirect_o = voted.redirect;
  assign target_o   = voted.target;

  // an instruction that traps for its target or address leaves X, but is not counted
  logic x_retire;
  logic x_csr_write;

  assign x_retire    = x_advance && !x_misaligned;
  assign x_csr_write = x_live && x_ctrl.csr && x_ctrl.csr_write;

  assign asleep_o = x_live && x_ctrl.wfi && !wake_i
                 && !voted.m1_valid && !voted.m2_valid && !voted.m3_valid && !voted.w_valid;

  // TRAP ENTRY
  always_comb begin
    trap_o     = w_trap || m1_trap || x_exception;
    trap_irq_o = 1'b0;
    // a fetch fault carries its full address in x_imm
    if (x_ctrl.exc && (x_ctrl.exc_cause == EXC_FETCH_FAULT)) begin
      trap_pc_o = voted.x_imm[31:2];
    end else begin
      trap_pc_o = {19'd0, voted.x_pc};
    end
    if (w_trap) begin
      trap_code_o  = voted.w_store ? EXC_STORE_FAULT : EXC_LOAD_FAULT;
      trap_value_o = voted.w_result;
      trap_pc_o    = {19'd0, voted.w_pc};
    end else if (m1_trap) begin
      trap_pc_o = {19'd0, voted.m1_pc};
      if (voted.m1_load) begin
        trap_code_o  = EXC_LOAD_MISALIGNED;
        trap_value_o = voted.m1_result;
      end else if (voted.m1_store) begin
        trap_code_o  = EXC_STORE_MISALIGNED;
        trap_value_o = voted.m1_result;
      end else begin
        trap_code_o  = EXC_FETCH_MISALIGNED;
        trap_value_o = voted.m1_wdata;
      end
    end else if (take_irq) begin
      trap_irq_o   = 1'b1;
      trap_code_o  = irq_code_i;
      trap_value_o = '0;
    end else begin
      trap_code_o  = x_ctrl.exc_cause;
      trap_value_o = voted.x_imm;
    end
  end

  // CSR ACCESS AND RETIREMENT
  // X reads a CSR; the write goes from M1 with the value read and the operand
  // registered, so the advance of X and the counters' pending count stay out of every
  // CSR flop (t22: 1.9 ns late). D holds the next instruction while X holds a write, so
  // it reaches X only after the write.
  assign csr_active_o      = (x_live && !asleep_o) || voted.w_err || m1_trap || voted.m1_csr_write || voted.m1_mret;
  assign csr_index_o       = x_ctrl.csr_index;
  assign csr_write_o       = voted.m1_csr_write && !w_trap;
  assign csr_write_index_o = voted.m1_csr_index;
  assign csr_op_o          = voted.m1_size;
  assign csr_old_o         = voted.m1_result;
  assign csr_operand_o     = voted.m1_wdata;
  assign retire_o          = voted.m1_retire;
  assign retire_cancel_o   = m1_trap;
  assign mret_o            = voted.m1_mret && !w_trap;

  // MULTIPLY AND DIVIDE
  // They take their operands from the D/X registers, never through the bypass.
  assign md_active_o = x_live && x_ctrl.muldiv;
  assign md_first_o  = voted.x_first;
  assign md_op_o     = x_ctrl.funct3;
  assign md_a_o      = voted.x_a;
  assign md_b_o      = voted.x_b;

  logic [31:0] x_result;

  always_comb begin
    if (x_ctrl.muldiv) begin
      x_result = md_result_i;
    end else if (x_ctrl.csr) begin
      x_result = csr_rdata_i;
    end else if (x_ctrl.link) begin
      x_result = b;
    end else begin
      x_result = alu_result;
    end
  end

  // D STAGE
  d_ctrl_t     decoded;
  logic [31:0] target_offset;
  d_ctrl_t     d_ctrl;
  logic        d_out_of_imem;
  logic        d_valid;
  logic [31:0] d_pc;
  logic [31:0] d_next_pc;

  keelson_core_decode u_decode (
    .instr_i         (head_i[31:0]),
    .ctrl_o          (decoded),
    .target_offset_o (target_offset)
  );

  // The compare of the upper bits is registered in fetch with the redirect (placed path
  // from the voted target through an 18-bit compare into the D/X operands).
  assign d_out_of_imem = decode_outside_i || decode_pc_i[13];
  assign d_valid       = head_valid_i || d_out_of_imem;
  assign d_pc          = {decode_pc_i, 2'b00};
  assign d_next_pc     = {decode_pc_i[31:14], decode_pc_i[13:2] + 12'd1, 2'b00};

  always_comb begin
    d_ctrl = decoded;
    if (d_out_of_imem || head_i[32]) begin
      d_ctrl = '0;
      d_ctrl.x.exc = 1'b1;
      d_ctrl.x.exc_cause = EXC_FETCH_FAULT;
      d_ctrl.imm = d_pc;
    end
  end

  assign raddr0_o = head_rs1_i;
  assign raddr1_o = head_rs2_i;

  // BYPASS SELECTION IN D
  // A producer one ahead is taken in X from X/M1; a load one ahead in M3 is taken
  // in X from M3/W. Older results are selected here. Multiply and divide read only
  // the D/X registers, so they wait a cycle instead of using the bypass into X.
  logic [1:0][3:0]  source;
  logic [1:0]       source_used;
  logic [1:0][31:0] bank_value;
  logic [1:0]       bank_used;     // the operand is the bank value
  logic [1:0][31:0] older_value;   // an older result, or zero
  logic [1:0]       operand_stall;
  logic [1:0][1:0]  operand_fwd;

  // The hazard check takes the registered source fields and use flags of the head, so
  // the decoder stays off the path to the buffer pop.
  logic d_muldiv;

  assign source      = {head_rs2_i, head_rs1_i};
  assign source_used = d_out_of_imem ? 2'b00 : head_uses_i[1:0];
  assign d_muldiv    = head_uses_i[2] && !d_out_of_imem;
  assign bank_value  = {rdata1_i, rdata0_i};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic hit_x;
      logic hit_m1;
      logic hit_m2;
      logic hit_m3;
      logic hit_w;
      logic zero;

      hit_x  = x_live && x_ctrl.rd_write && (x_ctrl.rd == source[i]);
      hit_m1 = voted.m1_valid && voted.m1_rd_write && (voted.m1_rd == source[i]);
      hit_m2 = voted.m2_valid && voted.m2_rd_write && (voted.m2_rd == source[i]);
      hit_m3 = voted.m3_valid && voted.m3_rd_write && (voted.m3_rd == source[i]);
      hit_w  = voted.w_valid && voted.w_rd_write && (voted.w_rd == source[i]);

      zero = !source_used[i] || (source[i] == 4'd0);

      bank_used[i] = !zero && (hit_x || !(hit_m1 || hit_m2 || hit_m3 || hit_w));

      operand_stall[i] = 1'b0;
      operand_fwd[i]   = FWD_NONE;

      if (!zero) begin
        if (hit_x) begin
          operand_stall[i] = x_ctrl.load || d_muldiv;
          operand_fwd[i]   = FWD_M1;
        end else if (hit_m1) begin
          operand_stall[i] = voted.m1_load;
        end else if (hit_m2) begin
          operand_stall[i] = voted.m2_load;
        end else if (hit_m3) begin
          operand_stall[i] = voted.m3_load && d_muldiv;
          operand_fwd[i]   = voted.m3_load ? FWD_W : FWD_NONE;
        end
      end

      // a hit in X and no hit at all both take the bank value, so W's result is the default
      if (zero) begin
        older_value[i] = '0;
      end else if (hit_m1) begin
        older_value[i] = voted.m1_result;
      end else if (hit_m2) begin
        older_value[i] = voted.m2_result;
      end else if (hit_m3) begin
        older_value[i] = voted.m3_result;
      end else begin
        older_value[i] = voted.w_result;
      end
    end
  end

  // ISSUE
  // D/X loads whenever X is free. D issues nothing while the registered redirect is set,
  // and the buffer pop of that cycle is overridden by the redirect in the fetch unit.
  logic d_stall;
  logic d_take;
  logic d_issue;

  assign d_stall = (operand_stall != 2'b00) || (refresh_busy_i && source_used[0]) || x_csr_write;
  assign d_take  = d_valid && !d_stall && x_free;
  assign d_issue = d_take && !voted.redirect;
  assign pop_o   = d_take && head_valid_i;

  logic [31:0] d_a;
  logic [31:0] d_b;
  logic [31:0] d_imm;

  // BRANCH AND JUMP TARGET
  // An instruction that D decodes lies in IMEM, below 0x2000: any other address decodes as
  // a fetch fault, which does not select IMM_TARGET. The target is therefore the offset
  // plus the eleven word-address bits 12:2. The offset comes from the decoder's
  // JAL-or-branch choice on opcode bit 3, not from the decoded immediate, whose selection
  // took 3.5 ns at the slow corner (t27). Bits 12:2 go through the parallel-prefix adder
  // (left to synthesis, the 32-bit sum was a ripple carry that missed the clock by 2.85 ns
  // at the slow corner, t19). Each upper offset bit takes the adder's carry only where the
  // offset bits between 13 and it are all ones. In both formats the offset bits 20 to 31
  // are copies of the sign bit, so only the tests up to bit 21 differ, and every bit above
  // 21 takes the carry where bits 13 to 20 and the sign bit are all ones. Written as 18
  // separate tests, synthesis chained them into ten gates in series behind the adder (t27).
  logic [11:0] target_low;
  logic [31:0] d_target;
  logic [31:13] target_carry_ones;  // offset bits 13 up to below each bit all ones

  keelson_adder #(
    .WIDTH (11)
  ) u_target_adder (
    .a_i     (decode_pc_i[12:2]),
    .b_i     (target_offset[12:2]),
    .carry_i (1'b0),
    .sum_o   (target_low)
  );

  assign target_carry_ones[13] = 1'b1;

  for (genvar k = 14; k < 22; k++) begin : g_carry_ones
    assign target_carry_ones[k] = &target_offset[k - 1:13];
  end

  assign target_carry_ones[31:22] = {10{target_carry_ones[21] & target_offset[31]}};
  assign d_target = {target_offset[31:13] ^ (target_carry_ones & {19{target_low[11]}}), target_low[10:0], target_offset[1:0]};

  always_comb begin
    unique case (d_ctrl.a_sel)
      A_PC:    d_a = d_pc;
      A_ZERO:  d_a = '0;
      A_UIMM:  d_a = {27'd0, head_i[19:15]};
      default: d_a = older_value[0];
    endcase
    unique case (d_ctrl.imm_sel)
      IMM_TARGET: d_imm = d_target;
      IMM_NEXT:   d_imm = d_next_pc;
      default:    d_imm = d_ctrl.imm;
    endcase
  end

  assign d_b = d_ctrl.b_next_pc ? d_next_pc : older_value[1];

  // D/X OPERANDS
  // Every source but the bank, X's hold among them, is merged into one early value and one
  // select for each register, kept as wires of their own, so that the bank value passes a
  // single multiplexer into x_a and x_b. It is the latest input of D (t57: 0.84 ns late
  // from the refresh state through port 0's address, the read multiplexer and the next
  // copy's port voter, then the whole bypass priority).
  (* keep *) logic [1:0]       operand_from_bank;
  (* keep *) logic [1:0][31:0] operand_early;

  assign operand_from_bank[0] = d_take && (d_ctrl.a_sel == A_RS1) && bank_used[0];
  assign operand_from_bank[1] = d_take && !d_ctrl.b_next_pc && bank_used[1];
  assign operand_early[0]     = d_take ? d_a : (x_free ? voted.x_a : a);
  assign operand_early[1]     = d_take ? d_b : (x_free ? voted.x_b : b);

  // MULTIPLY AND DIVIDE ISSUE
  // The unit's state loads with b as the instruction enters X, the value that x_b loads.
  assign md_waiting_o = d_valid && d_muldiv;
  assign md_issue_o   = d_issue && d_muldiv;
  assign md_issue_b_o = operand_from_bank[1] ? bank_value[1] : operand_early[1];

  // M3/W LOAD DATA
  // The load data and the uncorrectable flag in lsu_err_i settle last, so each bit of
  // w_result is a kit multiplexer with the data on its fast input, and its select is one
  // gate from the flag. Six select gates share the 32 bits, so the select needs no buffer.
  // Left to synthesis, the data passed two gates and one select gate drove 64 inputs.
  logic        load_answer;
  logic [5:0]  load_take;
  logic [31:0] w_result_next;

  assign load_answer = voted.m3_load && lsu_rvalid_i;

  for (genvar group = 0; group < 6; group++) begin : g_load_take
    sg13g2_nor2b_1 u_take (
      .A   (lsu_err_i),
      .B_N (load_answer),
      .Y   (load_take[group])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_w_result
    sg13g2_mux2_1 u_select (
      .A0 (voted.m3_result[bit_index]),
      .A1 (lsu_rdata_i[bit_index]),
      .S  (load_take[bit_index / 6]),
      .X  (w_result_next[bit_index])
    );
  end

  // NEXT STATE
  always_comb begin
    state_d = voted;

    // redirect decision
    // Fetch takes the upper bits of the decode address from the upper target bits while
    // it is outside IMEM. In the redirect cycle they may not match the lower decode bits
    // yet, and D issues nothing then. The lower target bits are read only in the
    // redirect cycle.
    state_d.redirect     = redirect;
    state_d.target[13:2] = target[13:2];
    if (target_load) begin
      state_d.target[31:14] = target[31:14];
    end

    // D/X
    if (x_free) begin
      state_d.x_valid = d_issue;
      if (d_take) begin
        state_d.x_first = 1'b1;
        state_d.x_pc    = decode_pc_i[12:2];
        state_d.x_imm   = d_imm;
        state_d.x_fwd_a = (d_ctrl.a_sel == A_RS1) ? operand_fwd[0] : FWD_NONE;
        state_d.x_fwd_b = d_ctrl.b_next_pc ? FWD_NONE : operand_fwd[1];
        state_d.x_ctrl  = d_ctrl.x;
      end
    end else begin
      // X holds: operand_early keeps the bypassed operands, since their producers move on
      state_d.x_first = 1'b0;
      state_d.x_fwd_a = FWD_NONE;
      state_d.x_fwd_b = FWD_NONE;
    end
    state_d.x_a = operand_from_bank[0] ? bank_value[0] : operand_early[0];
    state_d.x_b = operand_from_bank[1] ? bank_value[1] : operand_early[1];
    if (w_trap || m1_trap || x_exception) begin
      state_d.x_valid = 1'b0;
    end
    state_d.x_live = state_d.x_valid && !(state_d.redirect && state_d.x_first);

    // X/M1
    // A misaligned jump or branch keeps its target in m1_wdata for mtval, and a CSR
    // instruction its operand.
    state_d.m1_retire    = x_retire;
    state_d.m1_csr_write = x_advance && x_ctrl.csr && x_ctrl.csr_write;
    state_d.m1_mret      = x_advance && x_ctrl.mret;
    // m1_access is loaded with m1_valid, m1_load, m1_store and m1_misaligned, so that the
    // request to the memory controller leaves M1 through one voted bit (t42: 1.1 ns late
    // through the AND of four voted bits and the W trap into the arbitration).
    // The fields of M1 and the later stages load whether or not the instruction moves
    // with them, since every reader of a field tests its stage's valid bit first; only
    // M1's hold keeps them. X's advance and the W trap so reach the valid bits alone
    // (t42: both 1.0 to 1.3 ns late through the field multiplexers).
    if (w_trap) begin
      state_d.m1_valid  = 1'b0;
      state_d.m1_access = 1'b0;
    end else if (!m1_hold) begin
      state_d.m1_valid  = x_advance;
      state_d.m1_access = x_advance && (x_ctrl.load || x_ctrl.store) && !x_misaligned;
    end
    if (!m1_hold) begin
      state_d.m1_misaligned = x_misaligned;
      state_d.m1_branch_misaligned = branch_misaligned;
      state_d.m1_rd_write = x_ctrl.rd_write;
      state_d.m1_rd       = x_ctrl.rd;
      state_d.m1_load     = x_ctrl.load;
      state_d.m1_store    = x_ctrl.store;
      state_d.m1_size     = x_ctrl.funct3[1:0];
      state_d.m1_unsigned = x_ctrl.funct3[2];
      state_d.m1_pc       = voted.x_pc;
      state_d.m1_result   = x_result;
      state_d.m1_region   = x_region;
      state_d.m1_csr_index = x_ctrl.csr_index;
      if (x_ctrl.store || x_ctrl.csr) begin
        state_d.m1_wdata = x_ctrl.store ? b : a;
      end else begin
        state_d.m1_wdata = jump_target;
      end
    end

    // M1/M2
    state_d.m2_valid    = !w_trap && !m1_trap && voted.m1_valid && !m1_hold;
    state_d.m2_rd_write = voted.m1_rd_write;
    state_d.m2_rd       = voted.m1_rd;
    state_d.m2_load     = voted.m1_load;
    state_d.m2_store    = voted.m1_store;
    state_d.m2_pc       = voted.m1_pc;
    state_d.m2_result   = voted.m1_result;

    // M2/M3
    state_d.m3_valid    = !w_trap && voted.m2_valid;
    state_d.m3_rd_write = voted.m2_rd_write;
    state_d.m3_rd       = voted.m2_rd;
    state_d.m3_load     = voted.m2_load;
    state_d.m3_store    = voted.m2_store;
    state_d.m3_pc       = voted.m2_pc;
    state_d.m3_result   = voted.m2_result;

    // M3/W
    // A faulting access keeps its address in w_result for mtval.
    state_d.w_valid    = !w_trap && voted.m3_valid;
    state_d.w_err      = state_d.w_valid && (voted.m3_load || voted.m3_store) && lsu_err_i;
    state_d.w_rd_write = voted.m3_rd_write;
    state_d.w_rd       = voted.m3_rd;
    state_d.w_store    = voted.m3_store;
    state_d.w_pc       = voted.m3_pc;
    state_d.w_result   = w_result_next;
  end

  // LOADS AND STORES
  assign lsu_req_o      = m1_memory && !w_trap;
  assign lsu_we_o       = voted.m1_store;
  assign lsu_size_o     = voted.m1_size;
  assign lsu_unsigned_o = voted.m1_unsigned;
  assign lsu_addr_o     = voted.m1_result;
  assign lsu_region_o   = voted.m1_region;
  assign lsu_wdata_o    = voted.m1_wdata;
  assign lsu_gnt_o      = keelson_memctl_pkg::lsu_grant(lsu_req_o, voted.m1_store, voted.m1_size, voted.m1_region,
                                                        lsu_status_i, xbus_done_i);

  // WRITE-BACK
  assign rf_we_o    = voted.w_valid && voted.w_rd_write && !voted.w_err;
  assign rf_waddr_o = voted.w_rd;
  assign rf_wdata_o = voted.w_result;

  // CLOCK GATE
  logic gate_en;
  logic gclk;

  assign gate_en = refresh_i || (running_i && !asleep_o);

  keelson_clock_gate u_gate_pipe (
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
