// Instruction decoder for RV32E, M, Zicsr and the machine-mode system instructions.
module keelson_core_decode
  import keelson_core_pkg::*;
(
  input  logic [31:0] instr_i,
  output d_ctrl_t     ctrl_o,
  output logic [31:0] target_offset_o  // offset of JAL or a branch, valid where imm_sel is IMM_TARGET
);

  // FIELDS
  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [4:0] rd;
  logic [4:0] rs1;
  logic [4:0] rs2;
  logic [11:0] csr_address;

  assign opcode      = instr_i[6:0];
  assign funct3      = instr_i[14:12];
  assign funct7      = instr_i[31:25];
  assign rd          = instr_i[11:7];
  assign rs1         = instr_i[19:15];
  assign rs2         = instr_i[24:20];
  assign csr_address = instr_i[31:20];

  // IMMEDIATES
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign imm_i = {{20{instr_i[31]}}, instr_i[31:20]};
  assign imm_s = {{20{instr_i[31]}}, instr_i[31:25], instr_i[11:7]};
  assign imm_b = {{19{instr_i[31]}}, instr_i[31], instr_i[7], instr_i[30:25], instr_i[11:8], 1'b0};
  assign imm_u = {instr_i[31:12], 12'd0};
  assign imm_j = {{11{instr_i[31]}}, instr_i[31], instr_i[19:12], instr_i[20], instr_i[30:21], 1'b0};

  // JAL and the branches are the only instructions that select IMM_TARGET, and opcode bit
  // 3 tells them apart, so the target's offset needs no decode of the whole instruction.
  assign target_offset_o = instr_i[3] ? imm_j : imm_b;

  // CSR ADDRESSES
  logic       csr_known;
  logic [3:0] csr_index;

  always_comb begin
    csr_known = 1'b1;
    csr_index = CSR_ZERO;
    unique case (csr_address)
      12'h300: csr_index = CSR_MSTATUS;
      12'h301: csr_index = CSR_MISA;
      12'h304: csr_index = CSR_MIE;
      12'h305: csr_index = CSR_MTVEC;
      12'h340: csr_index = CSR_MSCRATCH;
      12'h341: csr_index = CSR_MEPC;
      12'h342: csr_index = CSR_MCAUSE;
      12'h343: csr_index = CSR_MTVAL;
      12'h344: csr_index = CSR_MIP;
      12'hB00: csr_index = CSR_MCYCLE;
      12'hB02: csr_index = CSR_MINSTRET;
      12'hB80: csr_index = CSR_MCYCLEH;
      12'hB82: csr_index = CSR_MINSTRETH;
      12'hC00: csr_index = CSR_MCYCLE;
      12'hC02: csr_index = CSR_MINSTRET;
      12'hC80: csr_index = CSR_MCYCLEH;
      12'hC82: csr_index = CSR_MINSTRETH;
      12'hF11: csr_index = CSR_ZERO;
      12'hF12: csr_index = CSR_ZERO;
      12'hF13: csr_index = CSR_ONE;
      12'hF14: csr_index = CSR_ZERO;
      default: csr_known = 1'b0;
    endcase
  end

  // DECODE
  logic legal;
  logic uses_rd;

  always_comb begin
    ctrl_o = '0;
    ctrl_o.x.alu_op = ALU_ADD;
    ctrl_o.x.rd = rd[3:0];
    ctrl_o.x.funct3 = funct3;
    ctrl_o.x.csr_index = csr_index;
    ctrl_o.rs1 = rs1[3:0];
    ctrl_o.rs2 = rs2[3:0];
    ctrl_o.a_sel = A_RS1;
    ctrl_o.imm_sel = IMM_VALUE;
    ctrl_o.imm = imm_i;
    legal = 1'b0;
    uses_rd = 1'b0;

    unique case (opcode)
      7'b0110111: begin
        legal = 1'b1;
        uses_rd = 1'b1;
        ctrl_o.a_sel = A_ZERO;
        ctrl_o.x.use_imm = 1'b1;
        ctrl_o.imm = imm_u;
      end

      7'b0010111: begin
        legal = 1'b1;
        uses_rd = 1'b1;
        ctrl_o.a_sel = A_PC;
        ctrl_o.x.use_imm = 1'b1;
        ctrl_o.imm = imm_u;
      end

      7'b1101111: begin
        legal = 1'b1;
        uses_rd = 1'b1;
        ctrl_o.x.jal = 1'b1;
        ctrl_o.x.link = 1'b1;
        ctrl_o.b_next_pc = 1'b1;
        ctrl_o.imm = imm_j;
        ctrl_o.imm_sel = IMM_TARGET;
      end

      7'b1100111: begin
        legal = (funct3 == 3'b000);
        uses_rd = 1'b1;
        ctrl_o.rs1_used = 1'b1;
        ctrl_o.x.jalr = 1'b1;
        ctrl_o.x.link = 1'b1;
        ctrl_o.x.use_imm = 1'b1;
        ctrl_o.b_next_pc = 1'b1;
      end

      7'b1100011: begin
        legal = (funct3 != 3'b010) && (funct3 != 3'b011);
        ctrl_o.rs1_used = 1'b1;
        ctrl_o.rs2_used = 1'b1;
        ctrl_o.x.branch = 1'b1;
        ctrl_o.x.alu_op = ALU_SUB;
        ctrl_o.imm = imm_b;
        ctrl_o.imm_sel = IMM_TARGET;
      end

      7'b0000011: begin
        legal = (funct3 != 3'b011) && (funct3 != 3'b110) && (funct3 != 3'b111);
        uses_rd = 1'b1;
        ctrl_o.rs1_used = 1'b1;
        ctrl_o.x.load = 1'b1;
        ctrl_o.x.use_imm = 1'b1;
      end

      7'b0100011: begin
        legal = (funct3 == 3'b000) || (funct3 == 3'b001) || (funct3 == 3'b010);
        ctrl_o.rs1_used = 1'b1;
        ctrl_o.rs2_used = 1'b1;
        ctrl_o.x.store = 1'b1;
        ctrl_o.x.use_imm = 1'b1;
        ctrl_o.imm = imm_s;
      end

      7'b0010011: begin
        uses_rd = 1'b1;
        ctrl_o.rs1_used = 1'b1;
        ctrl_o.x.use_imm = 1'b1;
        unique case (funct3)
          3'b000: begin
            legal = 1'b1;
            ctrl_o.x.alu_op = ALU_ADD;
          end
          3'b010: begin
            legal = 1'b1;
            ctrl_o.x.alu_op = ALU_SLT;
          end
          3'b011: begin
            legal = 1'b1;
            ctrl_o.x.alu_op = ALU_SLTU;
          end
          3'b100: begin
            legal = 1'b1;
            ctrl_o.x.alu_op = ALU_XOR;
          end
          3'b110: begin
            legal = 1'b1;
            ctrl_o.x.alu_op = ALU_OR;
          end
          3'b111: begin
            legal = 1'b1;
            ctrl_o.x.alu_op = ALU_AND;
          end
          3'b001: begin
            legal = (funct7 == 7'b0000000);
            ctrl_o.x.alu_op = ALU_SLL;
          end
          default: begin
            legal = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
            ctrl_o.x.alu_op = funct7[5] ? ALU_SRA : ALU_SRL;
          end
        endcase
      end

      7'b0110011: begin
        uses_rd = 1'b1;
        ctrl_o.rs1_used = 1'b1;
        ctrl_o.rs2_used = 1'b1;
        if (funct7 == 7'b0000001) begin
          legal = 1'b1;
          ctrl_o.x.muldiv = 1'b1;
        end else if (funct7 == 7'b0000000) begin
          legal = 1'b1;
          unique case (funct3)
            3'b000:  ctrl_o.x.alu_op = ALU_ADD;
            3'b001:  ctrl_o.x.alu_op = ALU_SLL;
            3'b010:  ctrl_o.x.alu_op = ALU_SLT;
            3'b011:  ctrl_o.x.alu_op = ALU_SLTU;
            3'b100:  ctrl_o.x.alu_op = ALU_XOR;
            3'b101:  ctrl_o.x.alu_op = ALU_SRL;
            3'b110:  ctrl_o.x.alu_op = ALU_OR;
            default: ctrl_o.x.alu_op = ALU_AND;
          endcase
        end else if (funct7 == 7'b0100000) begin
          legal = (funct3 == 3'b000) || (funct3 == 3'b101);
          ctrl_o.x.alu_op = (funct3 == 3'b000) ? ALU_SUB : ALU_SRA;
        end
      end

      // fence is a no-op here; its reserved fields are not checked
      7'b0001111: begin
        legal = (funct3 == 3'b000) || (funct3 == 3'b001);
        ctrl_o.x.fencei = (funct3 == 3'b001);
        ctrl_o.imm_sel = IMM_NEXT;
      end

      7'b1110011: begin
        if (funct3 == 3'b000) begin
          ctrl_o.imm = '0;
          if (instr_i == 32'h0000_0073) begin
            ctrl_o.x.exc = 1'b1;
            ctrl_o.x.exc_cause = EXC_ECALL;
          end else if (instr_i == 32'h0010_0073) begin
            ctrl_o.x.exc = 1'b1;
            ctrl_o.x.exc_cause = EXC_BREAKPOINT;
          end else if (instr_i == 32'h3020_0073) begin
            legal = 1'b1;
            ctrl_o.x.mret = 1'b1;
          end else if (instr_i == 32'h1050_0073) begin
            legal = 1'b1;
            ctrl_o.x.wfi = 1'b1;
          end
          legal = legal || ctrl_o.x.exc;
        end else if (funct3 != 3'b100) begin
          uses_rd = 1'b1;
          ctrl_o.x.csr = 1'b1;
          ctrl_o.rs1_used = !funct3[2];
          ctrl_o.a_sel = funct3[2] ? A_UIMM : A_RS1;
          // csrrs and csrrc with x0 or a zero immediate read only
          ctrl_o.x.csr_write = (funct3[1:0] == 2'b01) || (rs1 != 5'd0);
          legal = csr_known && !(ctrl_o.x.csr_write && (csr_address[11:10] == 2'b11));
        end
      end

      default: legal = 1'b0;
    endcase

    // RV32E has x0 to x15 only
    if ((uses_rd && rd[4]) || (ctrl_o.rs1_used && rs1[4]) || (ctrl_o.rs2_used && rs2[4])) begin
      legal = 1'b0;
    end

    if (instr_i[1:0] != 2'b11) begin
      legal = 1'b0;
    end

    ctrl_o.x.rd_write = uses_rd && (rd != 5'd0);
    ctrl_o.x.subtract = (ctrl_o.x.alu_op == ALU_SUB) || (ctrl_o.x.alu_op == ALU_SLT) || (ctrl_o.x.alu_op == ALU_SLTU);

    if (!legal) begin
      ctrl_o = '0;
      ctrl_o.x.exc = 1'b1;
      ctrl_o.x.exc_cause = EXC_ILLEGAL;
      ctrl_o.imm = instr_i;
    end else if (ctrl_o.x.exc) begin
      ctrl_o.rs1_used = 1'b0;
      ctrl_o.rs2_used = 1'b0;
    end
  end

endmodule
