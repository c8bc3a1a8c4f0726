// Types and state layout of the RV32EM core.
package keelson_core_pkg;

  // ALU OPERATIONS
  localparam logic [3:0] ALU_ADD  = 4'd0;
  localparam logic [3:0] ALU_SUB  = 4'd1;
  localparam logic [3:0] ALU_SLL  = 4'd2;
  localparam logic [3:0] ALU_SLT  = 4'd3;
  localparam logic [3:0] ALU_SLTU = 4'd4;
  localparam logic [3:0] ALU_XOR  = 4'd5;
  localparam logic [3:0] ALU_SRL  = 4'd6;
  localparam logic [3:0] ALU_SRA  = 4'd7;
  localparam logic [3:0] ALU_OR   = 4'd8;
  localparam logic [3:0] ALU_AND  = 4'd9;

  // OPERAND SOURCES IN D
  localparam logic [1:0] A_RS1  = 2'd0;
  localparam logic [1:0] A_PC   = 2'd1;
  localparam logic [1:0] A_ZERO = 2'd2;
  localparam logic [1:0] A_UIMM = 2'd3;

  localparam logic [1:0] IMM_VALUE  = 2'd0;
  localparam logic [1:0] IMM_TARGET = 2'd1;
  localparam logic [1:0] IMM_NEXT   = 2'd2;

  // BYPASS INTO X
  localparam logic [1:0] FWD_NONE = 2'd0;
  localparam logic [1:0] FWD_M1   = 2'd1;
  localparam logic [1:0] FWD_W    = 2'd2;

  // CSR INDEX
  localparam logic [3:0] CSR_MSTATUS   = 4'd0;
  localparam logic [3:0] CSR_MISA      = 4'd1;
  localparam logic [3:0] CSR_MIE       = 4'd2;
  localparam logic [3:0] CSR_MTVEC     = 4'd3;
  localparam logic [3:0] CSR_MSCRATCH  = 4'd4;
  localparam logic [3:0] CSR_MEPC      = 4'd5;
  localparam logic [3:0] CSR_MCAUSE    = 4'd6;
  localparam logic [3:0] CSR_MTVAL     = 4'd7;
  localparam logic [3:0] CSR_MIP       = 4'd8;
  localparam logic [3:0] CSR_MCYCLE    = 4'd9;
  localparam logic [3:0] CSR_MCYCLEH   = 4'd10;
  localparam logic [3:0] CSR_MINSTRET  = 4'd11;
  localparam logic [3:0] CSR_MINSTRETH = 4'd12;
  localparam logic [3:0] CSR_ZERO      = 4'd13;
  localparam logic [3:0] CSR_ONE       = 4'd14;

  localparam logic [31:0] MISA_VALUE = 32'h4000_1010;

  // EXCEPTION CODES
  localparam logic [4:0] EXC_FETCH_MISALIGNED = 5'd0;
  localparam logic [4:0] EXC_FETCH_FAULT      = 5'd1;
  localparam logic [4:0] EXC_ILLEGAL          = 5'd2;
  localparam logic [4:0] EXC_BREAKPOINT       = 5'd3;
  localparam logic [4:0] EXC_LOAD_MISALIGNED  = 5'd4;
  localparam logic [4:0] EXC_LOAD_FAULT       = 5'd5;
  localparam logic [4:0] EXC_STORE_MISALIGNED = 5'd6;
  localparam logic [4:0] EXC_STORE_FAULT      = 5'd7;
  localparam logic [4:0] EXC_ECALL            = 5'd11;

  localparam logic [4:0] IRQ_TIMER     = 5'd7;
  localparam logic [4:0] IRQ_EXTERNAL  = 5'd11;
  localparam logic [4:0] IRQ_PIN_FAULT = 5'd16;

  // CONTROL OF AN INSTRUCTION IN X
  typedef struct packed {
    logic       exc;
    logic [4:0] exc_cause;
    logic [3:0] alu_op;
    logic       subtract;  // the adder subtracts: SUB, SLT, SLTU and branches, decoded in D
    logic       use_imm;
    logic       rd_write;
    logic [3:0] rd;
    logic [2:0] funct3;  // branch condition, access size and sign, multiply or divide, CSR operation
    logic       branch;
    logic       jal;
    logic       jalr;
    logic       link;
    logic       load;
    logic       store;
    logic       muldiv;
    logic       csr;
    logic [3:0] csr_index;
    logic       csr_write;
    logic       mret;
    logic       wfi;
    logic       fencei;
  } x_ctrl_t;

  // DECODER OUTPUT
  typedef struct packed {
    x_ctrl_t     x;
    logic        rs1_used;
    logic [3:0]  rs1;
    logic        rs2_used;
    logic [3:0]  rs2;
    logic [1:0]  a_sel;
    logic        b_next_pc;
    logic [1:0]  imm_sel;
    logic [31:0] imm;
  } d_ctrl_t;

  // SOURCE USE FROM THE OPCODE
  // The hazard check in D reads these flags from a register instead of the decoder. They
  // follow the opcode, funct3 and funct7 alone, so an illegal instruction may wait for a
  // source that the decoder would drop before it traps.
  function automatic logic [2:0] source_uses(logic [31:0] instr);
    logic rs1_used;
    logic rs2_used;
    logic muldiv;
    rs1_used = 1'b0;
    rs2_used = 1'b0;
    muldiv   = 1'b0;
    unique case (instr[6:0])
      7'b1100111, 7'b0000011, 7'b0010011: rs1_used = 1'b1;
      7'b1100011, 7'b0100011: begin
        rs1_used = 1'b1;
        rs2_used = 1'b1;
      end
      7'b0110011: begin
        rs1_used = 1'b1;
        rs2_used = 1'b1;
        muldiv   = (instr[31:25] == 7'b0000001);
      end
      7'b1110011: rs1_used = !instr[14] && (instr[13:12] != 2'b00);
      default: ;
    endcase
    return {muldiv, rs2_used, rs1_used};
  endfunction

  // FETCH STATE
  typedef struct packed {
    logic [3:0][32:0] buffer;  // {access fault, instruction}
    logic             fetch_outside;  // fetch address above 0x3FFF
    logic [13:2]      fetch_pc;
    logic [13:2]      decode_pc;  // bits 31:14 of the decode address are those of the last redirect target
    logic [2:0]       count;
    logic [1:0]       read_ptr;
    logic [1:0]       write_ptr;
    logic [3:0]       head_rs1;  // source registers of the next head, read in D
    logic [3:0]       head_rs2;
    logic [2:0]       head_uses;  // {muldiv, rs2 used, rs1 used} of the next head
    logic             head_recheck;  // head fields came from an answer with a non-zero syndrome
    logic             pending1;
    logic             pending2;
    logic             running;
  } fetch_state_t;

  // PIPELINE STATE, D/X TO M3/W
  typedef struct packed {
    logic        redirect;  // X decided a redirect in the last cycle
    logic [31:2] target;    // bits 13:2 read in the redirect cycle only, bits 31:14 while fetch is outside IMEM

    logic        x_valid;
    logic        x_first;
    logic        x_live;   // x_valid, and not dropped behind the redirect it entered with
    logic [12:2] x_pc;
    logic [31:0] x_a;
    logic [31:0] x_b;
    logic [31:0] x_imm;
    logic [1:0]  x_fwd_a;
    logic [1:0]  x_fwd_b;
    x_ctrl_t     x_ctrl;

    logic        m1_valid;
    logic        m1_access;             // m1_valid, a load or store, and not m1_misaligned
    logic        m1_misaligned;         // a jump or access that traps from M1 for its target or address
    logic        m1_branch_misaligned;  // a branch to a misaligned target, which traps if it was taken
    logic        m1_rd_write;
    logic [3:0]  m1_rd;
    logic        m1_load;
    logic        m1_store;
    logic [1:0]  m1_size;
    logic        m1_unsigned;
    logic [12:2] m1_pc;
    logic [31:0] m1_result;
    keelson_pkg::region_t m1_region;  // of the load or store address
    logic [31:0] m1_wdata;      // store data, jump target, or CSR operand
    logic        m1_retire;     // the instruction in M1 entered it this cycle and counts in minstret
    logic        m1_csr_write;  // CSR writes and mret take effect from M1
    logic        m1_mret;
    logic [3:0]  m1_csr_index;

    logic        m2_valid;
    logic        m2_rd_write;
    logic [3:0]  m2_rd;
    logic        m2_load;
    logic        m2_store;
    logic [12:2] m2_pc;
    logic [31:0] m2_result;

    logic        m3_valid;
    logic        m3_rd_write;
    logic [3:0]  m3_rd;
    logic        m3_load;
    logic        m3_store;
    logic [12:2] m3_pc;
    logic [31:0] m3_result;

    logic        w_valid;
    logic        w_rd_write;
    logic [3:0]  w_rd;
    logic        w_err;
    logic        w_store;
    logic [12:2] w_pc;
    logic [31:0] w_result;
  } pipe_state_t;

  // MULTIPLY AND DIVIDE STATE
  typedef struct packed {
    logic [33:0] high;
    logic [31:0] low;
    logic [5:0]  count;
    logic        done;
  } muldiv_state_t;

  // CSR STATE
  typedef struct packed {
    logic        mie_bit;
    logic        mpie_bit;
    logic        mie_timer;
    logic        mie_external;
    logic        mie_pin_fault;
    logic        mip_pin_fault;
    logic        mip_timer;      // the timer's and the external interrupt lines, registered
    logic        mip_external;
    logic [31:2] mtvec;
    logic [31:0] mscratch;
    logic [31:2] mepc;
    logic        mcause_irq;
    logic [4:0]  mcause_code;
    logic [31:0] mtval;
    logic [63:0] minstret;
    logic [2:0]  minstret_ones;  // 16-bit segments 0 to 2 of minstret are all ones
  } csr_state_t;

  // CYCLE COUNTER
  // The low byte is free-running; the rest is clocked on its carry.
  localparam int CYCLE_LOW_W = 8;

  typedef struct packed {
    logic [2:0]             ones;  // bits 15:8, 31:16 and 47:32 are all ones
    logic [63:CYCLE_LOW_W]  high;
    logic [CYCLE_LOW_W-1:0] low;
  } cycle_state_t;

  // REGISTER BANK REFRESH
  typedef struct packed {
    logic        armed;  // the entry was read and waits for its rewrite
    logic [31:0] data;
    logic        pending;
    logic [3:0]  index;
  } refresh_state_t;

  localparam int FETCH_W   = $bits(fetch_state_t);
  localparam int PIPE_W    = $bits(pipe_state_t);
  localparam int MULDIV_W  = $bits(muldiv_state_t);
  localparam int CSR_W     = $bits(csr_state_t);
  localparam int CYCLE_W   = $bits(cycle_state_t);
  localparam int REFRESH_W = $bits(refresh_state_t);

  localparam int STATE_W  = FETCH_W + PIPE_W + MULDIV_W + CSR_W + CYCLE_W + REFRESH_W;
  localparam int SAMPLE_W = 0;  // every input comes from voted logic of this copy

endpackage
