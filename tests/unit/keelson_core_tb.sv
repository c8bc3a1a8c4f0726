// Unit testbench of keelson_core: three voted copies against fixed-latency memory models.
`timescale 1ns/1ps

module keelson_core_tb;
  import keelson_core_pkg::*;

  parameter int MUL_BITS = 4;
  localparam int COPIES   = 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;
  logic run;
  logic refresh;

  always #3.759 clk = !clk;

  // COPIES
  logic [STATE_W-1:0] state [COPIES];
  logic [STATE_W-1:0] state_seen [COPIES];
  logic [STATE_W-1:0] upset_mask [COPIES];
  logic [63:0]        rf_rdata [COPIES];
  logic [63:0]        rf_seen [COPIES];
  logic [63:0]        rf_mask [COPIES];

  logic        fetch_req [COPIES];
  logic [12:2] fetch_addr [COPIES];
  logic        lsu_req [COPIES];
  logic        lsu_we [COPIES];
  logic [1:0]  lsu_size [COPIES];
  logic        lsu_unsigned [COPIES];
  logic [31:0] lsu_addr [COPIES];
  logic [31:0] lsu_wdata [COPIES];

  logic        fetch_gnt;
  logic        fetch_rvalid;
  logic [31:0] fetch_rdata;
  logic [31:0] fetch_raw;
  logic        fetch_suspect;
  logic        fetch_err;
  logic        lsu_gnt;
  logic        lsu_gnt_copy [COPIES];
  keelson_pkg::region_t lsu_region [COPIES];
  keelson_memctl_pkg::lsu_status_t lsu_status;
  logic        xbus_done;
  logic        lsu_rvalid;
  logic [31:0] lsu_rdata;
  logic        lsu_err;
  logic        irq_timer;
  logic        irq_external;
  logic        irq_pin_fault;

  logic [COPIES-1:0] copy_enable;
  logic              copy_clk [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    // a copy gate, closed to freeze one copy
    logic enable_latch;
    always_latch if (!clk) enable_latch = copy_enable[c];
    assign copy_clk[c] = clk & enable_latch;

    logic [31:0] bank_view [16];

    assign bank_view = u_core.u_regbank.bank;

    assign state_seen[c] = state[c] ^ upset_mask[c];
    assign rf_seen[c]    = rf_rdata[c] ^ rf_mask[c];

    keelson_core #(
      .MUL_BITS (MUL_BITS)
    ) u_core (
      .clk_i           (copy_clk[c]),
      .rst_ni          (rst_n),
      .scan_en_i       (1'b0),
      .refresh_i       (refresh),
      .run_i           (run),
      .state_o         (state[c]),
      .peer0_i         (state_seen[(c + 1) % COPIES]),
      .peer1_i         (state_seen[(c + 2) % COPIES]),
      .rf_rdata_o      (rf_rdata[c]),
      .rf_peer0_i      (rf_seen[(c + 1) % COPIES]),
      .rf_peer1_i      (rf_seen[(c + 2) % COPIES]),
      .fetch_req_o     (fetch_req[c]),
      .fetch_addr_o    (fetch_addr[c]),
      .fetch_gnt_i     (fetch_gnt),
      .fetch_rvalid_i  (fetch_rvalid),
      .fetch_rdata_i   (fetch_rdata),
      .fetch_raw_i     (fetch_raw),
      .fetch_suspect_i (fetch_suspect),
      .fetch_err_i     (fetch_err),
      .lsu_req_o       (lsu_req[c]),
      .lsu_we_o        (lsu_we[c]),
      .lsu_size_o      (lsu_size[c]),
      .lsu_unsigned_o  (lsu_unsigned[c]),
      .lsu_addr_o      (lsu_addr[c]),
      .lsu_region_o    (lsu_region[c]),
      .lsu_wdata_o     (lsu_wdata[c]),
      .lsu_gnt_o       (lsu_gnt_copy[c]),
      .lsu_status_i    (lsu_status),
      .xbus_done_i     (xbus_done),
      .lsu_rvalid_i    (lsu_rvalid),
      .lsu_rdata_i     (lsu_rdata),
      .lsu_err_i       (lsu_err),
      .irq_timer_i     (irq_timer),
      .irq_external_i  (irq_external),
      .irq_pin_fault_i (irq_pin_fault)
    );
  end

  // PIN VOTERS
  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (b & c) | (a & c);
  endfunction

  logic        v_fetch_req;
  logic [12:2] v_fetch_addr;
  logic        v_lsu_req;
  logic        v_lsu_we;
  logic [1:0]  v_lsu_size;
  logic        v_lsu_unsigned;
  logic [31:0] v_lsu_addr;
  logic [31:0] v_lsu_wdata;

  assign v_fetch_req    = majority({31'd0, fetch_req[0]}, {31'd0, fetch_req[1]}, {31'd0, fetch_req[2]}) != 0;
  assign v_fetch_addr   = 11'(majority({21'd0, fetch_addr[0]}, {21'd0, fetch_addr[1]}, {21'd0, fetch_addr[2]}));
  assign v_lsu_req      = majority({31'd0, lsu_req[0]}, {31'd0, lsu_req[1]}, {31'd0, lsu_req[2]}) != 0;
  assign v_lsu_we       = majority({31'd0, lsu_we[0]}, {31'd0, lsu_we[1]}, {31'd0, lsu_we[2]}) != 0;
  assign v_lsu_size     = 2'(majority({30'd0, lsu_size[0]}, {30'd0, lsu_size[1]}, {30'd0, lsu_size[2]}));
  assign v_lsu_unsigned = majority({31'd0, lsu_unsigned[0]}, {31'd0, lsu_unsigned[1]}, {31'd0, lsu_unsigned[2]}) != 0;
  assign v_lsu_addr     = majority(lsu_addr[0], lsu_addr[1], lsu_addr[2]);
  assign v_lsu_wdata    = majority(lsu_wdata[0], lsu_wdata[1], lsu_wdata[2]);

  // MEMORIES
  localparam logic [31:0] DMEM_BASE   = 32'h1000_0000;
  localparam logic [31:0] TEST_DONE   = 32'h4000_0004;
  localparam logic [31:0] TEST_CLEAR  = 32'h4000_0000;
  localparam logic [31:0] FAULT_BASE  = 32'h5000_0000;

  logic [31:0] imem [2048];
  logic        imem_bad [2048];
  logic [7:0]  dmem [4096];

  int fetch_grant_percent;
  int lsu_grant_percent;
  logic fetch_grant_roll;
  logic lsu_grant_roll;

  always @(posedge clk) begin
    fetch_grant_roll <= #0.5 ($urandom_range(99) < fetch_grant_percent);
    lsu_grant_roll   <= #0.5 ($urandom_range(99) < lsu_grant_percent);
  end

  // A load or store to an IMEM bank wins over the fetch of that bank.
  logic lsu_imem_bank_clash;

  assign lsu_imem_bank_clash = v_lsu_req && (v_lsu_addr[31:13] == '0) && (v_lsu_addr[4:2] == v_fetch_addr[4:2]);
  assign fetch_gnt = v_fetch_req && fetch_grant_roll && !(lsu_gnt && lsu_imem_bank_clash);

  // The cores grant themselves from the controller's status. A busy memory holds bank
  // accesses at random, and a partial store to a bank goes through the controller's
  // read-modify-write phases.
  logic v_bank;
  logic v_partial;

  assign v_bank    = (v_lsu_addr[31:13] == '0) || (v_lsu_addr[31:12] == DMEM_BASE[31:12]);
  assign v_partial = v_lsu_we && (v_lsu_size != 2'd2);

  assign lsu_status.read_busy   = 1'b0;
  assign lsu_status.memory_busy = !lsu_grant_roll;
  assign xbus_done              = lsu_grant_roll;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_status.rmw_wait  <= 1'b0;
      lsu_status.rmw_merge <= 1'b0;
      lsu_status.rmw_write <= 1'b0;
    end else begin
      lsu_status.rmw_wait  <= #0.5 v_lsu_req && v_bank && v_partial && lsu_grant_roll
                                   && !lsu_status.rmw_wait && !lsu_status.rmw_merge && !lsu_status.rmw_write;
      lsu_status.rmw_merge <= #0.5 lsu_status.rmw_wait && v_lsu_req;
      lsu_status.rmw_write <= #0.5 lsu_status.rmw_merge && v_lsu_req;
    end
  end

  assign lsu_gnt = majority({31'd0, lsu_gnt_copy[0]}, {31'd0, lsu_gnt_copy[1]}, {31'd0, lsu_gnt_copy[2]}) != 0;

  // A word read with a single error (in one of its 39 bits, at suspect_percent) comes
  // corrected and flagged, with the flipped bit in the uncorrected data. An
  // uncorrectable word comes with random uncorrected data.
  int          suspect_percent;
  logic        fetch_valid1;
  logic [31:0] fetch_data1;
  logic        fetch_bad1;
  logic        fetch_single1;
  logic [31:0] fetch_flip1;
  logic        fetch_valid2;
  logic [31:0] fetch_data2;
  logic        fetch_bad2;
  logic        fetch_single2;
  logic [31:0] fetch_flip2;

  always @(posedge clk or negedge rst_n) begin
    int position;
    if (!rst_n) begin
      fetch_valid1 <= 1'b0;
      fetch_valid2 <= 1'b0;
    end else begin
      position = $urandom_range(38);
      fetch_valid1  <= #0.5 fetch_gnt;
      fetch_data1   <= #0.5 imem[v_fetch_addr];
      fetch_bad1    <= #0.5 imem_bad[v_fetch_addr];
      fetch_single1 <= #0.5 ($urandom_range(99) < suspect_percent);
      fetch_flip1   <= #0.5 imem_bad[v_fetch_addr] ? $urandom() : (position < 32) ? 32'd1 << position : 32'd0;
      fetch_valid2  <= #0.5 fetch_valid1;
      fetch_data2   <= #0.5 fetch_data1;
      fetch_bad2    <= #0.5 fetch_bad1;
      fetch_single2 <= #0.5 fetch_single1;
      fetch_flip2   <= #0.5 fetch_flip1;
    end
  end

  assign fetch_rvalid  = fetch_valid2;
  assign fetch_rdata   = fetch_bad2 ? 32'hDEAD_BEEF : fetch_data2;
  assign fetch_err     = fetch_valid2 && fetch_bad2;
  assign fetch_suspect = fetch_bad2 || fetch_single2;
  assign fetch_raw     = (fetch_bad2 || fetch_single2) ? fetch_data2 ^ fetch_flip2 : fetch_data2;

  logic        lsu_valid1;
  logic [31:0] lsu_data1;
  logic        lsu_err1;
  logic        lsu_valid2;
  logic [31:0] lsu_data2;
  logic        lsu_err2;

  int   stores_done;
  int   done_count;
  int   done_cycle;
  int   clear_count;

  function automatic logic [31:0] read_word(input logic [31:0] address);
    logic [31:0] word;
    if (address[31:13] == '0) begin
      word = imem[address[12:2]];
    end else begin
      word = {dmem[{address[11:2], 2'd3}], dmem[{address[11:2], 2'd2}],
              dmem[{address[11:2], 2'd1}], dmem[{address[11:2], 2'd0}]};
    end
    return word;
  endfunction

  function automatic logic access_fault(input logic [31:0] address, input logic store, input logic [1:0] size);
    logic fault;
    fault = 1'b1;
    if (address[31:13] == '0) begin
      fault = 1'b0;
    end else if (address[31:12] == DMEM_BASE[31:12]) begin
      fault = 1'b0;
    end else if ((address == TEST_DONE) || (address == TEST_CLEAR)) begin
      fault = store && (size != 2'd2);
    end
    return fault;
  endfunction

  logic [31:0] cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    logic [31:0] word;
    logic [31:0] shifted;
    logic [31:0] loaded;
    logic        fault;
    if (!rst_n) begin
      lsu_valid1 <= 1'b0;
      lsu_valid2 <= 1'b0;
    end else begin
      fault  = access_fault(v_lsu_addr, v_lsu_we, v_lsu_size);
      word   = read_word({v_lsu_addr[31:2], 2'b00});
      shifted = word >> (8 * v_lsu_addr[1:0]);
      unique case (v_lsu_size)
        2'd0:    loaded = v_lsu_unsigned ? {24'd0, shifted[7:0]} : {{24{shifted[7]}}, shifted[7:0]};
        2'd1:    loaded = v_lsu_unsigned ? {16'd0, shifted[15:0]} : {{16{shifted[15]}}, shifted[15:0]};
        default: loaded = word;
      endcase
      if (lsu_gnt && v_lsu_we && !fault) begin
        stores_done <= stores_done + 1;
        if (v_lsu_addr == TEST_DONE) begin
          done_count <= done_count + 1;
          done_cycle <= cycle;
        end else if (v_lsu_addr == TEST_CLEAR) begin
          clear_count <= clear_count + 1;
        end else if (v_lsu_addr[31:13] == '0) begin
          imem[v_lsu_addr[12:2]] <= v_lsu_wdata;
        end else begin
          for (int i = 0; i < 4; i++) begin
            if ((v_lsu_size == 2'd2) || ((v_lsu_size == 2'd1) && (i[1] == v_lsu_addr[1])) || (i[1:0] == v_lsu_addr[1:0])) begin
              dmem[{v_lsu_addr[11:2], i[1:0]}] <= v_lsu_wdata[8 * ((i - 32'(v_lsu_addr[1:0])) & 3) +: 8];
            end
          end
        end
      end
      lsu_valid1 <= #0.5 lsu_gnt;
      lsu_data1  <= #0.5 v_lsu_we ? 32'd0 : loaded;
      lsu_err1   <= #0.5 fault;
      lsu_valid2 <= #0.5 lsu_valid1;
      lsu_data2  <= #0.5 lsu_data1;
      lsu_err2   <= #0.5 lsu_valid1 && lsu_err1;
    end
  end

  assign lsu_rvalid = lsu_valid2;
  assign lsu_rdata  = lsu_data2;
  assign lsu_err    = lsu_err2;

  // ASSEMBLER
  int asm_pc;

  task automatic emit(input logic [31:0] instr);
    imem[asm_pc] = instr;
    asm_pc++;
  endtask

  function automatic logic [31:0] r_type(input logic [6:0] f7, input int rs2, input int rs1, input logic [2:0] f3, input int rd, input logic [6:0] op);
    return {f7, 5'(rs2), 5'(rs1), f3, 5'(rd), op};
  endfunction

  function automatic logic [31:0] i_type(input int imm, input int rs1, input logic [2:0] f3, input int rd, input logic [6:0] op);
    return {12'(imm), 5'(rs1), f3, 5'(rd), op};
  endfunction

  function automatic logic [31:0] s_type(input int imm, input int rs2, input int rs1, input logic [2:0] f3);
    logic [11:0] i;
    i = 12'(imm);
    return {i[11:5], 5'(rs2), 5'(rs1), f3, i[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] b_type(input int offset, input int rs2, input int rs1, input logic [2:0] f3);
    logic [12:0] i;
    i = 13'(offset);
    return {i[12], i[10:5], 5'(rs2), 5'(rs1), f3, i[4:1], i[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] j_type(input int offset, input int rd);
    logic [20:0] i;
    i = 21'(offset);
    return {i[20], i[10:1], i[11], i[19:12], 5'(rd), 7'b1101111};
  endfunction

  localparam logic [6:0] OP     = 7'b0110011;
  localparam logic [6:0] OP_IMM = 7'b0010011;
  localparam logic [6:0] LOAD   = 7'b0000011;
  localparam logic [6:0] SYSTEM = 7'b1110011;

  function automatic logic [31:0] addi(input int rd, input int rs1, input int imm);
    return i_type(imm, rs1, 3'b000, rd, OP_IMM);
  endfunction

  function automatic logic [31:0] lui(input int rd, input logic [31:0] value);
    return {value[31:12], 5'(rd), 7'b0110111};
  endfunction

  function automatic logic [31:0] lw(input int rd, input int rs1, input int imm);
    return i_type(imm, rs1, 3'b010, rd, LOAD);
  endfunction

  function automatic logic [31:0] sw(input int rs2, input int rs1, input int imm);
    return s_type(imm, rs2, rs1, 3'b010);
  endfunction

  function automatic logic [31:0] csrrw(input int rd, input logic [11:0] csr, input int rs1);
    return {csr, 5'(rs1), 3'b001, 5'(rd), SYSTEM};
  endfunction

  function automatic logic [31:0] csrrs(input int rd, input logic [11:0] csr, input int rs1);
    return {csr, 5'(rs1), 3'b010, 5'(rd), SYSTEM};
  endfunction

  function automatic logic [31:0] csrrci(input int rd, input logic [11:0] csr, input int uimm);
    return {csr, 5'(uimm), 3'b111, 5'(rd), SYSTEM};
  endfunction

  function automatic logic [31:0] csrrsi(input int rd, input logic [11:0] csr, input int uimm);
    return {csr, 5'(uimm), 3'b110, 5'(rd), SYSTEM};
  endfunction

  localparam logic [31:0] ECALL  = 32'h0000_0073;
  localparam logic [31:0] EBREAK = 32'h0010_0073;
  localparam logic [31:0] MRET   = 32'h3020_0073;
  localparam logic [31:0] WFI    = 32'h1050_0073;
  localparam logic [31:0] FENCEI = 32'h0000_100F;
  localparam logic [31:0] FENCE  = 32'h0FF0_000F;

  localparam logic [11:0] MSTATUS  = 12'h300;
  localparam logic [11:0] MISA     = 12'h301;
  localparam logic [11:0] MIE      = 12'h304;
  localparam logic [11:0] MTVEC    = 12'h305;
  localparam logic [11:0] MSCRATCH = 12'h340;
  localparam logic [11:0] MEPC     = 12'h341;
  localparam logic [11:0] MCAUSE   = 12'h342;
  localparam logic [11:0] MTVAL    = 12'h343;
  localparam logic [11:0] MIP      = 12'h344;
  localparam logic [11:0] MCYCLE   = 12'hB00;
  localparam logic [11:0] MINSTRET = 12'hB02;
  localparam logic [11:0] MIMPID   = 12'hF13;

  task automatic li(input int rd, input logic [31:0] value);
    logic [31:0] upper;
    upper = value + 32'h800;
    emit(lui(rd, upper));
    emit(addi(rd, rd, int'(signed'(value[11:0]))));
  endtask

  // finish: store x1 to the done address, then spin
  task automatic finish();
    emit(lui(13, TEST_DONE));
    emit(sw(0, 13, 4));
    emit(j_type(0, 0));
  endtask

  // REFERENCE MODEL
  logic [31:0] model_x [16];
  logic [7:0]  model_dmem [4096];

  function automatic logic [31:0] reference(input logic [31:0] instr, input logic [31:0] pc);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] imm;
    logic [63:0] product;
    logic signed [63:0] sa;
    logic signed [63:0] sb;
    logic [31:0] result;
    a = model_x[instr[18:15]];
    b = model_x[instr[23:20]];
    imm = {{20{instr[31]}}, instr[31:20]};
    sa = 64'(signed'(a));
    sb = 64'(signed'(b));
    result = 32'd0;
    unique case (instr[6:0])
      7'b0110111: result = {instr[31:12], 12'd0};
      7'b0010111: result = pc + {instr[31:12], 12'd0};
      OP_IMM: begin
        unique case (instr[14:12])
          3'b000:  result = a + imm;
          3'b010:  result = {31'd0, $signed(a) < $signed(imm)};
          3'b011:  result = {31'd0, a < imm};
          3'b100:  result = a ^ imm;
          3'b110:  result = a | imm;
          3'b111:  result = a & imm;
          3'b001:  result = a << instr[24:20];
          default: result = instr[30] ? 32'($signed(a) >>> instr[24:20]) : a >> instr[24:20];
        endcase
      end
      OP: begin
        if (instr[25]) begin
          unique case (instr[14:12])
            3'b000: begin
              product = a * b;
              result = product[31:0];
            end
            3'b001: begin
              product = 64'(sa * sb);
              result = product[63:32];
            end
            3'b010: begin
              product = 64'(sa * signed'({32'd0, b}));
              result = product[63:32];
            end
            3'b011: begin
              product = {32'd0, a} * {32'd0, b};
              result = product[63:32];
            end
            3'b100:  result = (b == 0) ? 32'hFFFF_FFFF : ((a == 32'h8000_0000) && (b == 32'hFFFF_FFFF)) ? a : 32'($signed(a) / $signed(b));
            3'b101:  result = (b == 0) ? 32'hFFFF_FFFF : a / b;
            3'b110:  result = (b == 0) ? a : ((a == 32'h8000_0000) && (b == 32'hFFFF_FFFF)) ? 32'd0 : 32'($signed(a) % $signed(b));
            default: result = (b == 0) ? a : a % b;
          endcase
        end else begin
          unique case (instr[14:12])
            3'b000:  result = instr[30] ? a - b : a + b;
            3'b001:  result = a << b[4:0];
            3'b010:  result = {31'd0, $signed(a) < $signed(b)};
            3'b011:  result = {31'd0, a < b};
            3'b100:  result = a ^ b;
            3'b101:  result = instr[30] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
            3'b110:  result = a | b;
            default: result = a & b;
          endcase
        end
      end
      LOAD: begin
        logic [31:0] address;
        logic [31:0] word;
        address = a + imm;
        word = {model_dmem[{address[11:2], 2'd3}], model_dmem[{address[11:2], 2'd2}],
                model_dmem[{address[11:2], 2'd1}], model_dmem[{address[11:2], 2'd0}]};
        word = word >> (8 * address[1:0]);
        unique case (instr[14:12])
          3'b000:  result = {{24{word[7]}}, word[7:0]};
          3'b001:  result = {{16{word[15]}}, word[15:0]};
          3'b100:  result = {24'd0, word[7:0]};
          3'b101:  result = {16'd0, word[15:0]};
          default: result = word;
        endcase
      end
      default: result = 32'd0;
    endcase
    return result;
  endfunction

  task automatic model_step(input logic [31:0] instr, input logic [31:0] pc);
    if (instr[6:0] == 7'b0100011) begin
      logic [31:0] address;
      logic [31:0] data;
      address = model_x[instr[18:15]] + {{20{instr[31]}}, instr[31:25], instr[11:7]};
      data = model_x[instr[23:20]];
      for (int i = 0; i < (1 << instr[13:12]); i++) begin
        model_dmem[address[11:0] + 12'(i)] = data[8 * i +: 8];
      end
    end else if (instr[11:7] != 0) begin
      model_x[instr[11:7]] = reference(instr, pc);
    end
  endtask

  // RANDOM STRAIGHT-LINE PROGRAM
  // x15 holds the DMEM base and is never a destination.
  task automatic random_program(input int length, input int seed_value);
    int unused;
    unused = $urandom(seed_value);
    for (int r = 0; r < 16; r++) begin
      model_x[r] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      model_dmem[i] = 8'(i * 7 + 3);
      dmem[i] = model_dmem[i];
    end
    asm_pc = 0;
    li(15, DMEM_BASE);
    model_x[15] = DMEM_BASE;
    for (int r = 1; r < 15; r++) begin
      logic [31:0] value;
      value = $urandom();
      if (r % 3 == 0) value = 32'h8000_0000 >> r;
      li(r, value);
      model_x[r] = value;
    end
    for (int i = 0; i < length; i++) begin
      logic [31:0] instr;
      int kind;
      int rd;
      int rs1;
      int rs2;
      rd  = $urandom_range(14, 1);
      rs1 = $urandom_range(14, 1);
      rs2 = $urandom_range(14, 1);
      // recent destinations are reused often, to exercise every bypass distance
      if ($urandom_range(1) == 1) rs1 = 1 + (i % 4);
      kind = $urandom_range(99);
      if (kind < 40) begin
        logic [2:0] f3;
        logic       alt;
        f3 = 3'($urandom_range(7));
        alt = ((f3 == 3'b000) || (f3 == 3'b101)) && ($urandom_range(1) == 1);
        instr = r_type(alt ? 7'b0100000 : 7'b0000000, rs2, rs1, f3, rd, OP);
      end else if (kind < 62) begin
        logic [2:0] f3;
        int imm;
        f3 = 3'($urandom_range(7));
        imm = $urandom_range(4095) - 2048;
        if (f3 == 3'b001) imm = $urandom_range(31);
        if (f3 == 3'b101) imm = $urandom_range(31) + (($urandom_range(1) == 1) ? 32'h400 : 0);
        instr = i_type(imm, rs1, f3, rd, OP_IMM);
      end else if (kind < 66) begin
        instr = {20'($urandom()), 5'(rd), ($urandom_range(1) == 1) ? 7'b0110111 : 7'b0010111};
      end else if (kind < 76) begin
        instr = r_type(7'b0000001, rs2, rs1, 3'($urandom_range(7)), rd, OP);
      end else if (kind < 88) begin
        logic [2:0] f3;
        int offset;
        f3 = 3'($urandom_range(5));
        if (f3 == 3'b011) f3 = 3'b010;
        offset = $urandom_range(63) * 4 + ((f3[1:0] == 2'b01) ? 2 * $urandom_range(1) : (f3[1:0] == 2'b00) ? $urandom_range(3) : 0);
        instr = i_type(offset, 15, f3, rd, LOAD);
      end else begin
        logic [1:0] size;
        int offset;
        size = 2'($urandom_range(2));
        offset = $urandom_range(63) * 4 + ((size == 2'd1) ? 2 * $urandom_range(1) : (size == 2'd0) ? $urandom_range(3) : 0);
        instr = s_type(offset, rs2, 15, {1'b0, size});
      end
      model_step(instr, 32'(asm_pc * 4));
      emit(instr);
    end
    // store every register to DMEM, then finish
    for (int r = 1; r < 15; r++) begin
      emit(sw(r, 15, 1024 + 4 * r));
      model_step(sw(r, 15, 1024 + 4 * r), 32'(asm_pc * 4));
    end
    finish();
  endtask

  // RUN CONTROL
  int   errors;
  int   random_count;
  int   refresh_period;
  logic refresh_kick = 1'b0;
  logic [2:0] upset_kinds;

  initial begin
    if (!$value$plusargs("upsets=%d", upset_kinds)) upset_kinds = 3'b111;
  end

  always @(posedge clk) begin
    refresh <= #0.5 refresh_kick || ((refresh_period != 0) && ($urandom_range(refresh_period - 1) == 0));
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %08h, expected %08h", name, got, expected);
      errors++;
    end
  endtask

  task automatic clear_memories();
    for (int i = 0; i < 2048; i++) begin
      imem[i] = 32'h0000_0013;
      imem_bad[i] = 1'b0;
    end
    for (int i = 0; i < 4096; i++) begin
      dmem[i] = 8'd0;
    end
  endtask

  task automatic start();
    rst_n = 1'b0;
    run = 1'b0;
    done_count = 0;
    stores_done = 0;
    clear_count = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1 run = 1'b1;
  endtask

  task automatic wait_done(input string name, input int limit);
    int waited;
    waited = 0;
    while ((done_count == 0) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (done_count == 0) begin
      $display("FAIL %s: no completion within %0d cycles", name, limit);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [31:0] dmem_word(input logic [31:0] address);
    return {dmem[address[11:0] + 3], dmem[address[11:0] + 2], dmem[address[11:0] + 1], dmem[address[11:0]]};
  endfunction

  // REGISTERED SOURCE FLAGS
  // D checks hazards with the source fields and use flags that fetch registers for the
  // next head. For every valid head that decodes without an exception they must equal
  // the decoder's, in every copy.
  for (genvar c = 0; c < 3; c++) begin : g_source_check
    always @(posedge clk) begin
      if (g_copy[c].u_core.u_pipeline.head_valid_i && !g_copy[c].u_core.u_pipeline.head_i[32]
          && !g_copy[c].u_core.u_pipeline.d_out_of_imem && !g_copy[c].u_core.u_pipeline.decoded.x.exc) begin
        if (g_copy[c].u_core.u_pipeline.head_uses_i != {g_copy[c].u_core.u_pipeline.decoded.x.muldiv,
                                                        g_copy[c].u_core.u_pipeline.decoded.rs2_used,
                                                        g_copy[c].u_core.u_pipeline.decoded.rs1_used}
            || g_copy[c].u_core.u_pipeline.head_rs1_i != g_copy[c].u_core.u_pipeline.decoded.rs1
            || g_copy[c].u_core.u_pipeline.head_rs2_i != g_copy[c].u_core.u_pipeline.decoded.rs2) begin
          $display("ERROR cycle %0d copy %0d: registered source flags %b rs %0d %0d, decoder %b rs %0d %0d",
                   cycle, c, g_copy[c].u_core.u_pipeline.head_uses_i,
                   g_copy[c].u_core.u_pipeline.head_rs1_i, g_copy[c].u_core.u_pipeline.head_rs2_i,
                   {g_copy[c].u_core.u_pipeline.decoded.x.muldiv, g_copy[c].u_core.u_pipeline.decoded.rs2_used,
                    g_copy[c].u_core.u_pipeline.decoded.rs1_used},
                   g_copy[c].u_core.u_pipeline.decoded.rs1, g_copy[c].u_core.u_pipeline.decoded.rs2);
          errors++;
        end
      end
    end
  end

  // RECHECKS
  // Heads taken from a suspect answer, counted by whether D popped in that cycle. A
  // held head stays in the buffer, so no answer can replace it and the hold lasts one
  // cycle.
  int recheck_count [2];

  always @(negedge clk) begin
    if (rst_n && g_copy[0].u_core.u_fetch.state_d.head_recheck) begin
      recheck_count[g_copy[0].u_core.u_fetch.pop_i]++;
      if (g_copy[0].u_core.u_fetch.voted.head_recheck) begin
        $display("ERROR cycle %0d: head held back for a second cycle", cycle);
        errors++;
      end
    end
  end

  // REGISTERED WRONG-PATH KILL
  // x_live must equal the kill computed from the voted flags it is registered from.
  for (genvar c = 0; c < 3; c++) begin : g_live_check
    always @(posedge clk) begin
      if (g_copy[c].u_core.u_pipeline.voted.x_live
          != (g_copy[c].u_core.u_pipeline.voted.x_valid
              && !(g_copy[c].u_core.u_pipeline.voted.redirect && g_copy[c].u_core.u_pipeline.voted.x_first))) begin
        $display("ERROR cycle %0d copy %0d: registered x_live %b, from its flags %b", cycle, c,
                 g_copy[c].u_core.u_pipeline.voted.x_live,
                 g_copy[c].u_core.u_pipeline.voted.x_valid
                 && !(g_copy[c].u_core.u_pipeline.voted.redirect && g_copy[c].u_core.u_pipeline.voted.x_first));
        errors++;
      end
    end
  end

  // REGION OF AN ACCESS
  // The region that X decodes from the base and the immediate must be that of the address.
  for (genvar c = 0; c < 3; c++) begin : g_region_check
    always @(posedge clk) begin
      if (lsu_req[c] && (lsu_region[c] !== keelson_pkg::region_of(lsu_addr[c]))) begin
        $display("ERROR cycle %0d copy %0d: region %05b for address %08h, expected %05b", cycle, c,
                 lsu_region[c], lsu_addr[c], keelson_pkg::region_of(lsu_addr[c]));
        errors++;
      end
    end
  end

  // TRACE
  logic trace;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && g_copy[0].u_core.u_pipeline.voted.x_valid) begin
      $display("%0d X pc %08h a %08h b %08h fwd %0d %0d adv %0d md %0d %0d %0d %0d", cycle,
               {19'd0, g_copy[0].u_core.u_pipeline.voted.x_pc, 2'b00},
               g_copy[0].u_core.u_pipeline.a, g_copy[0].u_core.u_pipeline.b,
               g_copy[0].u_core.u_pipeline.voted.x_fwd_a, g_copy[0].u_core.u_pipeline.voted.x_fwd_b,
               g_copy[0].u_core.u_pipeline.x_advance, g_copy[0].u_core.u_pipeline.x_ctrl.muldiv,
               g_copy[0].u_core.u_muldiv.voted.count, g_copy[0].u_core.u_muldiv.voted.done,
               g_copy[0].u_core.u_pipeline.voted.x_first);
    end
  end

  always @(posedge clk) begin
    if (trace && g_copy[0].u_core.u_pipeline.trap_o) begin
      $display("%0d TRAP code %0d value %08h pc %08h", cycle, g_copy[0].u_core.u_pipeline.trap_code_o,
               g_copy[0].u_core.u_pipeline.trap_value_o, {g_copy[0].u_core.u_pipeline.trap_pc_o, 2'b00});
    end
  end

  // TESTS
  task automatic test_random(input string name, input int seed_value, input int length);
    clear_memories();
    random_program(length, seed_value);
    start();
    wait_done(name, 40 * length + 2000);
    for (int r = 1; r < 15; r++) begin
      check($sformatf("%s x%0d", name, r), dmem_word(1024 + 4 * r), model_x[r]);
    end
    for (int i = 0; i < 256; i += 4) begin
      check($sformatf("%s dmem %0d", name, i), dmem_word(i),
            {model_dmem[i + 3], model_dmem[i + 2], model_dmem[i + 1], model_dmem[i]});
    end
  endtask

  // Measures the mcycle difference across a block emitted by the caller
  // into x14 and x12 (x12 = end - start).
  task automatic timing_program_start();
    clear_memories();
    asm_pc = 0;
    li(2, DMEM_BASE);
    li(5, 32'd1234567);
    li(6, 32'd89);
    emit(sw(5, 2, 0));
    emit(csrrs(14, MCYCLE, 0));
  endtask

  task automatic timing_program_end();
    emit(csrrs(12, MCYCLE, 0));
    emit(r_type(7'b0100000, 14, 12, 3'b000, 12, OP));
    emit(sw(12, 2, 16));
    emit(sw(1, 2, 20));
    emit(sw(3, 2, 24));
    finish();
  endtask

  // Random programs with a single error in 30% of fetched words: results must not
  // change.
  task automatic test_suspect();
    recheck_count = '{0, 0};
    suspect_percent = 30;
    for (int s = 7; s <= 9; s++) begin
      test_random($sformatf("suspect %0d", s), s, 300);
    end
    suspect_percent = 0;
    $display("rechecks: %0d into an empty buffer, %0d as the head left",
             recheck_count[0], recheck_count[1]);
    check("rechecks without a pop", 32'(recheck_count[0] > 0), 32'd1);
    check("rechecks with a pop", 32'(recheck_count[1] > 0), 32'd1);
  endtask

  task automatic test_timing();
    // dependent ALU chain of 20
    timing_program_start();
    for (int i = 0; i < 20; i++) begin
      emit(addi(1, 1, 3));
    end
    timing_program_end();
    start();
    wait_done("alu chain", 500);
    check("alu chain result", dmem_word(20), 32'd60);
    check("alu chain cycles", dmem_word(16), 32'd21);
    $display("alu_cpi: %0d cycles for 20 dependent instructions", dmem_word(16) - 1);

    // load followed by its use
    timing_program_start();
    emit(lw(1, 2, 0));
    emit(addi(3, 1, 1));
    timing_program_end();
    start();
    wait_done("load use", 500);
    check("load use result", dmem_word(24), 32'd1234568);
    check("load use cycles", dmem_word(16), 32'd6);
    $display("load_use_cycles: %0d", dmem_word(16) - 2);

    // multiply
    timing_program_start();
    emit(r_type(7'b0000001, 6, 5, 3'b000, 1, OP));
    timing_program_end();
    start();
    wait_done("mul", 500);
    check("mul result", dmem_word(20), 32'd1234567 * 32'd89);
    check("mul cycles", dmem_word(16), 32'(32 / MUL_BITS + 1));
    $display("mul_cycles: %0d", dmem_word(16) - 1);

    // back-to-back independent multiplies, then a dependent one
    timing_program_start();
    emit(r_type(7'b0000001, 6, 5, 3'b000, 1, OP));
    emit(r_type(7'b0000001, 5, 6, 3'b000, 3, OP));
    emit(r_type(7'b0000001, 1, 3, 3'b001, 3, OP));
    timing_program_end();
    start();
    wait_done("mul chain", 500);
    begin
      logic signed [63:0] product;
      product = 64'(signed'(32'd1234567 * 32'd89)) * 64'(signed'(32'd1234567 * 32'd89));
      check("mul chain result", dmem_word(24), product[63:32]);
    end
    check("mul chain cycles", dmem_word(16), 32'(3 * (32 / MUL_BITS) + 2));

    // divide
    timing_program_start();
    emit(r_type(7'b0000001, 6, 5, 3'b100, 1, OP));
    timing_program_end();
    start();
    wait_done("div", 500);
    check("div result", dmem_word(20), 32'd1234567 / 32'd89);
    check("div cycles", dmem_word(16), 32'd34);

    // taken branch, not-taken branch, jal
    timing_program_start();
    emit(b_type(8, 0, 0, 3'b000));
    emit(addi(1, 0, 99));
    timing_program_end();
    start();
    wait_done("taken branch", 500);
    check("taken branch skips", dmem_word(20), 32'd0);
    check("taken branch cycles", dmem_word(16), 32'd7);

    // a MUL behind a taken branch is dropped in X before it starts
    timing_program_start();
    emit(b_type(8, 0, 0, 3'b000));
    emit(r_type(7'b0000001, 6, 5, 3'b000, 1, OP));
    timing_program_end();
    start();
    wait_done("wrong-path mul", 500);
    check("wrong-path mul result", dmem_word(20), 32'd0);
    check("wrong-path mul cycles", dmem_word(16), 32'd7);

    timing_program_start();
    emit(b_type(8, 0, 0, 3'b001));
    emit(addi(1, 0, 99));
    timing_program_end();
    start();
    wait_done("branch not taken", 500);
    check("branch not taken result", dmem_word(20), 32'd99);
    check("branch not taken cycles", dmem_word(16), 32'd3);

    timing_program_start();
    emit(j_type(8, 1));
    emit(addi(3, 0, 99));
    timing_program_end();
    start();
    wait_done("jal", 500);
    check("jal link", dmem_word(20), 32'(4 * (asm_pc - 9)));
    check("jal cycles", dmem_word(16), 32'd7);
  endtask

  task automatic test_traps();
    int handler;
    clear_memories();
    asm_pc = 0;
    // the handler stores mcause, mepc, mtval and x5 from x10 up, 16 bytes a trap
    handler = 256;
    li(2, DMEM_BASE);
    li(10, DMEM_BASE + 32'h100);
    li(4, 32'(handler * 4));
    emit(csrrw(0, MTVEC, 4));
    emit(ECALL);
    emit(EBREAK);
    emit(r_type(7'b0000000, 3, 17, 3'b000, 1, OP));   // names x17
    emit(lw(1, 2, 2));
    emit(sw(1, 2, 1));
    li(7, FAULT_BASE + 32'h10);
    emit(lw(8, 7, 0));
    emit(addi(5, 0, 55));
    emit(addi(6, 0, 66));
    emit(addi(9, 0, 77));
    emit(sw(9, 2, 8));
    emit(sw(9, 7, 4));                                // store access fault
    li(7, 32'h0000_2000);
    emit(i_type(0, 7, 3'b000, 1, 7'b1100111));        // jalr to the end of IMEM
    emit(addi(11, 0, 1));
    emit(sw(11, 2, 20));
    emit(csrrs(1, MIMPID, 0));
    emit(sw(1, 2, 24));
    emit(csrrs(1, MISA, 0));
    emit(sw(1, 2, 28));
    emit(csrrs(1, MINSTRET, 0));
    emit(csrrs(3, MINSTRET, 0));
    emit(r_type(7'b0100000, 1, 3, 3'b000, 3, OP));
    emit(sw(3, 2, 32));
    emit(csrrw(0, 12'hC02, 1));                       // write to a read-only counter
    imem_bad[asm_pc] = 1'b1;                          // uncorrectable word
    emit(addi(11, 0, 3));
    emit(b_type(6, 0, 0, 3'b001));                    // misaligned target, not taken
    emit(csrrs(5, MINSTRET, 0));
    emit(b_type(6, 0, 0, 3'b000));                    // misaligned target, taken
    emit(csrrs(6, MINSTRET, 0));
    emit(r_type(7'b0100000, 5, 6, 3'b000, 6, OP));    // the handler's 15 and the first read
    emit(sw(6, 2, 44));
    li(7, 32'h0001_0000);
    emit(i_type(0, 7, 3'b000, 1, 7'b1100111));        // jalr above the IMEM region
    li(13, 123);
    li(7, 32'h0000_0402);
    emit(i_type(0, 7, 3'b000, 13, 7'b1100111));       // jalr to a misaligned target
    emit(j_type(6, 13));                              // jal to a misaligned target
    emit(sw(13, 2, 40));                              // neither wrote its link
    emit(FENCE);
    emit(addi(11, 0, 2));
    emit(sw(11, 2, 36));
    finish();

    asm_pc = handler;
    emit(csrrs(14, MCAUSE, 0));
    emit(sw(14, 10, 0));
    emit(csrrs(14, MEPC, 0));
    emit(sw(14, 10, 4));
    emit(csrrs(14, MTVAL, 0));
    emit(sw(14, 10, 8));
    emit(sw(5, 10, 12));
    emit(addi(10, 10, 16));
    // a fetch fault past the IMEM words (mtval equal to mepc and at 0x2000 or above)
    // returns to the link of its jalr
    emit(csrrs(14, MTVAL, 0));
    emit(i_type(13, 14, 3'b101, 12, OP_IMM));         // srli x12, x14, 13
    emit(b_type(20, 0, 12, 3'b000));
    emit(csrrs(12, MEPC, 0));
    emit(b_type(12, 12, 14, 3'b001));
    emit(csrrw(0, MEPC, 1));
    emit(MRET);
    emit(csrrs(14, MEPC, 0));
    emit(addi(14, 14, 4));
    emit(csrrw(0, MEPC, 14));
    emit(MRET);

    start();
    wait_done("traps", 3500);
  endtask

  task automatic check_traps();
    logic [31:0] base;
    base = 32'h100;
    check("ecall cause", dmem_word(base + 0), 32'd11);
    check("ecall mepc", dmem_word(base + 4), 32'd28);
    check("ebreak cause", dmem_word(base + 16), 32'd3);
    check("illegal cause", dmem_word(base + 32), 32'd2);
    check("illegal mtval", dmem_word(base + 40), r_type(7'b0000000, 3, 17, 3'b000, 1, OP));
    check("load misaligned cause", dmem_word(base + 48), 32'd4);
    check("load misaligned mtval", dmem_word(base + 56), DMEM_BASE + 2);
    check("store misaligned cause", dmem_word(base + 64), 32'd6);
    check("store misaligned mtval", dmem_word(base + 72), DMEM_BASE + 1);
    check("load fault cause", dmem_word(base + 80), 32'd5);
    check("load fault mtval", dmem_word(base + 88), FAULT_BASE + 32'h10);
    check("load fault younger x5", dmem_word(base + 92), 32'd0);
    check("after return x9", dmem_word(8), 32'd77);
    check("store fault cause", dmem_word(base + 96), 32'd7);
    check("store fault mtval", dmem_word(base + 104), FAULT_BASE + 32'h14);
    check("fetch fault cause", dmem_word(base + 112), 32'd1);
    check("fetch fault mepc", dmem_word(base + 116), 32'h2000);
    check("fetch fault mtval", dmem_word(base + 120), 32'h2000);
    check("after fetch fault", dmem_word(20), 32'd1);
    check("mimpid", dmem_word(24), 32'd1);
    check("misa", dmem_word(28), 32'h4000_1010);
    check("minstret step", dmem_word(32), 32'd1);
    check("read-only write cause", dmem_word(base + 128), 32'd2);
    check("fetch error cause", dmem_word(base + 144), 32'd1);
    check("fetch error mtval", dmem_word(base + 152), dmem_word(base + 148));
    check("branch misaligned cause", dmem_word(base + 160), 32'd0);
    check("branch misaligned mtval", dmem_word(base + 168), dmem_word(base + 164) + 6);
    check("branch misaligned mepc", dmem_word(base + 164), dmem_word(base + 148) + 12);
    check("misaligned branch not counted", dmem_word(44), 32'd16);
    check("far fetch fault cause", dmem_word(base + 176), 32'd1);
    check("far fetch fault mepc", dmem_word(base + 180), 32'h0001_0000);
    check("far fetch fault mtval", dmem_word(base + 184), 32'h0001_0000);
    check("jalr misaligned cause", dmem_word(base + 192), 32'd0);
    check("jalr misaligned mtval", dmem_word(base + 200), 32'h0000_0402);
    check("jal misaligned cause", dmem_word(base + 208), 32'd0);
    check("jal misaligned mtval", dmem_word(base + 216), dmem_word(base + 212) + 6);
    check("jal misaligned mepc", dmem_word(base + 212), dmem_word(base + 196) + 4);
    check("misaligned jumps keep the link", dmem_word(40), 32'd123);
    check("end reached", dmem_word(36), 32'd2);
  endtask

  task automatic test_interrupts();
    int handler;
    int loop;
    int asleep_cycles;
    int gated_cycles;
    clear_memories();
    asm_pc = 0;
    handler = 256;
    li(2, DMEM_BASE);
    li(10, DMEM_BASE + 32'h100);
    li(4, 32'(handler * 4));
    emit(csrrw(0, MTVEC, 4));
    li(4, 32'h0001_0880);
    emit(csrrw(0, MIE, 4));
    emit(csrrsi(0, MSTATUS, 8));
    emit(WFI);
    emit(addi(5, 0, 5));
    emit(sw(5, 2, 4));
    emit(csrrci(0, MSTATUS, 8));
    emit(WFI);
    emit(addi(6, 0, 6));
    emit(sw(6, 2, 8));
    emit(lui(13, TEST_CLEAR));
    emit(sw(0, 13, 0));
    for (int i = 0; i < 6; i++) begin
      emit(FENCE);
    end
    emit(csrrsi(0, MSTATUS, 8));
    emit(addi(12, 0, 2));
    loop = asm_pc;
    emit(b_type(0, 12, 7, 3'b001));
    emit(sw(7, 2, 12));
    emit(csrrs(14, MIP, 0));
    emit(sw(14, 2, 16));
    finish();

    asm_pc = handler;
    emit(csrrs(14, MCAUSE, 0));
    emit(sw(14, 10, 0));
    emit(csrrs(14, MEPC, 0));
    emit(sw(14, 10, 4));
    emit(csrrs(14, MIP, 0));
    emit(sw(14, 10, 8));
    emit(csrrs(14, MSTATUS, 0));
    emit(sw(14, 10, 12));
    emit(addi(10, 10, 16));
    emit(lui(13, TEST_CLEAR));
    emit(sw(0, 13, 0));
    emit(addi(7, 7, 1));
    emit(MRET);

    start();

    // timer interrupt out of WFI with MIE set
    asleep_cycles = 0;
    gated_cycles = 0;
    while (!g_copy[0].u_core.asleep && (cycle < 400)) @(posedge clk);
    // the fetches already in flight still land in the buffer, at the random grant rate
    repeat (4) @(posedge clk);
    while (g_copy[0].u_core.u_fetch.gate_en && (cycle < 420)) @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      if (trace) $display("%0d asleep %0d gates %0d %0d %0d %0d", cycle, g_copy[0].u_core.asleep,
                          g_copy[0].u_core.u_pipeline.gate_en, g_copy[0].u_core.u_fetch.gate_en,
                          g_copy[0].u_core.u_csr.csr_en, g_copy[0].u_core.u_muldiv.gate_en);
      asleep_cycles += g_copy[0].u_core.asleep ? 1 : 0;
      // a refresh tick opens every gate for its cycle
      gated_cycles += (refresh || (!g_copy[0].u_core.u_pipeline.gate_en && !g_copy[0].u_core.u_fetch.gate_en
                       && !g_copy[0].u_core.u_csr.csr_en && !g_copy[0].u_core.u_muldiv.gate_en)) ? 1 : 0;
    end
    check("asleep in WFI", 32'(asleep_cycles), 32'd40);
    check("gates closed in WFI", 32'(gated_cycles), 32'd40);
    #1 irq_timer = 1'b1;
    while (clear_count < 1) @(posedge clk);
    irq_timer = 1'b0;

    // external interrupt wakes WFI with MIE clear, no trap
    while (!g_copy[0].u_core.asleep && (cycle < 800)) @(posedge clk);
    repeat (10) @(posedge clk);
    #1 irq_external = 1'b1;
    while (clear_count < 2) @(posedge clk);
    irq_external = 1'b0;

    // pin fault pulse
    repeat (20) @(posedge clk);
    #1 irq_pin_fault = 1'b1;
    @(posedge clk);
    #1 irq_pin_fault = 1'b0;
    wait_done("interrupts", 2000);

    check("timer cause", dmem_word(32'h100), 32'h8000_0007);
    check("timer mepc", dmem_word(32'h104), 32'((handler - 256) * 4 + 4 * 12));
    check("timer mstatus in handler", dmem_word(32'h10C), 32'h0000_1880);
    check("after WFI", dmem_word(4), 32'd5);
    check("after WFI without MIE", dmem_word(8), 32'd6);
    check("pin fault cause", dmem_word(32'h110), 32'h8000_0010);
    check("pin fault mip in handler", dmem_word(32'h118) & 32'h0001_0000, 32'd0);
    check("handler count", dmem_word(12), 32'd2);
    check("mip at end", dmem_word(16), 32'd0);
  endtask

  task automatic test_loop();
    clear_memories();
    asm_pc = 0;
    li(2, DMEM_BASE);
    emit(addi(1, 0, 10));
    emit(addi(3, 0, 0));
    emit(r_type(7'b0000000, 1, 3, 3'b000, 3, OP));
    emit(addi(1, 1, -1));
    emit(b_type(-8, 0, 1, 3'b001));
    emit(j_type(16, 5));
    emit(sw(3, 2, 0));
    emit(sw(6, 2, 4));
    emit(j_type(16, 0));
    emit(addi(6, 3, 100));
    emit(i_type(0, 5, 3'b000, 0, 7'b1100111));
    emit(addi(6, 0, 1));
    emit(addi(6, 0, 2));
    finish();
    start();
    wait_done("loop", 1000);
    check("loop sum", dmem_word(0), 32'd55);
    check("call and return", dmem_word(4), 32'd155);
  endtask

  task automatic test_counters();
    clear_memories();
    asm_pc = 0;
    li(2, DMEM_BASE);
    li(1, 32'hFFFF_FFF0);
    emit(csrrw(0, MCYCLE, 1));
    li(3, 32'd5);
    emit(csrrw(0, 12'hB80, 3));
    for (int i = 0; i < 20; i++) begin
      emit(FENCE);
    end
    emit(csrrs(4, 12'hB80, 0));
    emit(csrrs(5, MCYCLE, 0));
    emit(csrrw(0, 12'hB82, 0));
    li(1, 32'hFFFF_FFFE);
    emit(csrrw(0, MINSTRET, 1));
    emit(FENCE);
    emit(FENCE);
    emit(FENCE);
    emit(csrrs(6, MINSTRET, 0));
    emit(csrrs(7, 12'hB82, 0));
    emit(csrrs(8, 12'hC80, 0));
    emit(sw(4, 2, 0));
    emit(sw(5, 2, 4));
    emit(sw(6, 2, 8));
    emit(sw(7, 2, 12));
    emit(sw(8, 2, 16));
    finish();
    start();
    wait_done("counters", 1000);
    check("mcycleh carry", dmem_word(0), 32'd6);
    check("mcycle after carry", 32'(dmem_word(4) < 32'h40), 32'd1);
    check("minstret carry", dmem_word(8), 32'd1);
    check("minstreth carry", dmem_word(12), 32'd1);
    check("cycleh alias", dmem_word(16), 32'd6);
  endtask

  // A load access fault is taken from W: the two younger stores have been
  // granted, the third is stopped in M1, and no younger result is written.
  task automatic test_imprecise();
    int handler;
    fetch_grant_percent = 100;
    lsu_grant_percent = 100;
    refresh_period = 0;
    clear_memories();
    asm_pc = 0;
    handler = 64;
    li(2, DMEM_BASE);
    li(7, FAULT_BASE);
    li(3, 32'd11);
    li(4, 32'(handler * 4));
    emit(csrrw(0, MTVEC, 4));
    emit(lw(8, 7, 0));
    emit(sw(3, 2, 40));
    emit(sw(3, 2, 44));
    emit(sw(3, 2, 48));
    emit(addi(5, 0, 1));
    emit(addi(6, 0, 1));
    emit(j_type(0, 0));
    asm_pc = handler;
    emit(sw(5, 2, 52));
    emit(sw(6, 2, 56));
    emit(sw(8, 2, 60));
    finish();
    start();
    wait_done("imprecise", 1000);
    check("younger store 1 done", dmem_word(40), 32'd11);
    check("younger store 2 done", dmem_word(44), 32'd11);
    check("younger store 3 stopped", dmem_word(48), 32'd0);
    check("younger x5 not written", dmem_word(52), 32'd0);
    check("younger x6 not written", dmem_word(56), 32'd0);
    check("faulting load not written", dmem_word(60), 32'd0);
  endtask

  // CSR writes take effect from M1, and D holds the next instruction for one cycle, so
  // that it already sees the write: a read, the trap vector, mstatus.MIE and the
  // counters. A trap from W drops a write in M1 but not an older one. The upper target
  // bits of a branch not taken must not reach D's PC.
  task automatic test_csr_write();
    int handler;
    int ecall_pc;
    int irq_pc;
    int near_pc;
    int far_pc;
    fetch_grant_percent = 100;
    lsu_grant_percent = 100;
    refresh_period = 0;
    clear_memories();
    asm_pc = 0;
    handler = 256;
    li(2, DMEM_BASE);
    li(10, DMEM_BASE + 32'h100);
    li(7, FAULT_BASE);
    li(4, 32'(handler * 4 + 128));
    emit(csrrw(0, MTVEC, 4));
    li(4, 32'(handler * 4));

    // read after write, and the value read used at once
    li(1, 32'h1234_5678);
    emit(csrrw(0, MSCRATCH, 1));
    emit(csrrs(3, MSCRATCH, 0));
    emit(sw(3, 2, 0));
    li(5, 32'h0000_00F0);
    emit(csrrs(6, MSCRATCH, 5));
    emit(addi(6, 6, 1));
    emit(csrrs(8, MSCRATCH, 0));
    emit(sw(6, 2, 4));
    emit(sw(8, 2, 8));

    // counters written and read at once
    li(1, 32'd1000);
    emit(csrrw(0, MCYCLE, 1));
    emit(csrrs(3, MCYCLE, 0));
    emit(csrrw(0, MINSTRET, 1));
    emit(csrrs(6, MINSTRET, 0));
    emit(sw(3, 2, 12));
    emit(sw(6, 2, 16));

    // a write takes two cycles
    emit(csrrs(3, MCYCLE, 0));
    emit(csrrw(0, MSCRATCH, 0));
    emit(csrrs(6, MCYCLE, 0));
    emit(r_type(7'b0100000, 3, 6, 3'b000, 6, OP));
    emit(sw(6, 2, 20));

    // the trap vector written right before ecall
    li(13, 32'(4 * (asm_pc + 4)));
    emit(csrrw(0, MTVEC, 4));
    ecall_pc = 4 * asm_pc;
    emit(ECALL);

    // MIE set with the timer pending: the next instruction takes the interrupt
    li(1, 32'h0000_0080);
    emit(csrrw(0, MIE, 1));
    li(13, 32'(4 * (asm_pc + 3)));
    emit(csrrsi(0, MSTATUS, 8));
    irq_pc = 4 * asm_pc;
    emit(FENCE);
    emit(csrrci(0, MSTATUS, 8));

    // load faults from W: the CSR write ahead of M1 stays, the one in M1 is dropped
    li(1, 32'h0000_0055);
    li(13, 32'(4 * (asm_pc + 6)));
    emit(lw(8, 7, 0));
    emit(csrrw(0, 12'hB82, 1));
    emit(addi(9, 0, 1));
    emit(addi(9, 0, 2));
    li(13, 32'(4 * (asm_pc + 7)));
    emit(lw(8, 7, 0));
    emit(addi(9, 0, 3));
    emit(addi(9, 0, 4));
    emit(csrrw(0, MSCRATCH, 1));
    emit(addi(9, 0, 5));

    // a branch not taken with a target below 0, then the PC and a link
    near_pc = 4 * asm_pc;
    emit(b_type(-8 - near_pc, 0, 0, 3'b001));
    emit(32'h0000_0197);                              // auipc x3, 0
    emit(j_type(8, 5));
    emit(FENCE);
    emit(sw(3, 2, 24));
    emit(sw(5, 2, 28));

    // the same branch taken: a fetch fault at its target
    li(13, 32'(4 * (asm_pc + 3)));
    far_pc = 4 * asm_pc;
    emit(b_type(-8 - far_pc, 0, 0, 3'b000));
    emit(FENCE);
    emit(32'h0000_0197);                              // auipc x3, 0
    emit(sw(3, 2, 32));
    finish();

    // the handler stores mcause, mepc, mscratch and minstreth, 16 bytes a trap, and
    // returns to x13
    asm_pc = handler;
    emit(csrrs(14, MCAUSE, 0));
    emit(sw(14, 10, 0));
    emit(csrrs(14, MEPC, 0));
    emit(sw(14, 10, 4));
    emit(csrrs(14, MSCRATCH, 0));
    emit(sw(14, 10, 8));
    emit(csrrs(14, 12'hB82, 0));
    emit(sw(14, 10, 12));
    emit(addi(10, 10, 16));
    emit(csrrw(0, MIE, 0));
    emit(csrrw(0, MEPC, 13));
    emit(MRET);

    // the trap vector before the last write marks a failure
    asm_pc = handler + 32;
    emit(addi(14, 0, 1));
    emit(sw(14, 2, 36));
    finish();

    irq_timer = 1'b1;
    start();
    wait_done("csr write", 3000);
    irq_timer = 1'b0;

    check("csr read after write", dmem_word(0), 32'h1234_5678);
    check("csr read used at once", dmem_word(4), 32'h1234_5679);
    check("csr set bits", dmem_word(8), 32'h1234_56F8);
    check("mcycle read after write", dmem_word(12), 32'd1000);
    check("minstret read after write", dmem_word(16), 32'd1000);
    check("csr write cycles", dmem_word(20), 32'd3);
    check("ecall behind mtvec write", dmem_word(32'h100), 32'd11);
    check("ecall mepc", dmem_word(32'h104), 32'(ecall_pc));
    check("old trap vector unused", dmem_word(36), 32'd0);
    check("interrupt behind MIE write", dmem_word(32'h110), 32'h8000_0007);
    check("interrupt on the next instruction", dmem_word(32'h114), 32'(irq_pc));
    check("load fault 1", dmem_word(32'h120), 32'd5);
    check("csr write ahead of M1 done", dmem_word(32'h12C), 32'h0000_0055);
    check("load fault 2", dmem_word(32'h130), 32'd5);
    check("csr write in M1 dropped", dmem_word(32'h138), 32'd0);
    check("pc behind a branch not taken", dmem_word(24), 32'(near_pc + 4));
    check("link behind a branch not taken", dmem_word(28), 32'(near_pc + 12));
    check("far branch cause", dmem_word(32'h140), 32'd1);
    check("far branch mepc", dmem_word(32'h144), 32'hFFFF_FFF8);
    check("pc after a far branch", dmem_word(32), 32'(far_pc + 8));
  endtask

  // A store fault and a load fault are taken from W while a CSR write, then an mret, is
  // in M1. Neither may act: mscratch keeps its value, and mstatus is what the trap alone
  // makes of it. The handler returns past the dropped instruction, so it never runs.
  int csr_write_behind_trap;
  int mret_behind_trap;

  always @(posedge clk) begin
    if (g_copy[0].u_core.u_pipeline.voted.w_err) begin
      if (g_copy[0].u_core.u_pipeline.voted.m1_csr_write) csr_write_behind_trap++;
      if (g_copy[0].u_core.u_pipeline.voted.m1_mret) mret_behind_trap++;
    end
  end

  task automatic test_trap_behind_access();
    int handler;
    int store_pc;
    int load_pc;
    fetch_grant_percent = 100;
    lsu_grant_percent = 100;
    refresh_period = 0;
    clear_memories();
    asm_pc = 0;
    handler = 128;
    li(2, DMEM_BASE);
    li(10, DMEM_BASE + 32'h100);
    li(7, FAULT_BASE);
    li(4, 32'(handler * 4));
    emit(csrrw(0, MTVEC, 4));
    li(1, 32'h1357_9BDF);
    emit(csrrw(0, MSCRATCH, 1));
    li(1, 32'h2468_ACE0);

    // store fault, CSR write three behind
    li(13, 32'(4 * (asm_pc + 6)));
    store_pc = 4 * asm_pc;
    emit(sw(1, 7, 12));
    emit(addi(9, 0, 1));
    emit(addi(9, 0, 2));
    emit(csrrw(0, MSCRATCH, 1));

    // load fault with MIE and MPIE clear, mret three behind
    emit(csrrw(0, MSTATUS, 0));
    li(13, 32'(4 * (asm_pc + 6)));
    load_pc = 4 * asm_pc;
    emit(lw(8, 7, 16));
    emit(addi(9, 0, 3));
    emit(addi(9, 0, 4));
    emit(MRET);
    emit(csrrs(1, MSCRATCH, 0));
    emit(sw(1, 2, 0));
    finish();

    // the handler stores mcause, mepc, mtval, mscratch and mstatus, 32 bytes a trap, and
    // returns to x13
    asm_pc = handler;
    emit(csrrs(14, MCAUSE, 0));
    emit(sw(14, 10, 0));
    emit(csrrs(14, MEPC, 0));
    emit(sw(14, 10, 4));
    emit(csrrs(14, MTVAL, 0));
    emit(sw(14, 10, 8));
    emit(csrrs(14, MSCRATCH, 0));
    emit(sw(14, 10, 12));
    emit(csrrs(14, MSTATUS, 0));
    emit(sw(14, 10, 16));
    emit(addi(10, 10, 32));
    emit(csrrw(0, MEPC, 13));
    emit(MRET);

    csr_write_behind_trap = 0;
    mret_behind_trap = 0;
    start();
    wait_done("trap behind access", 1000);
    check("csr write in M1 as W traps seen", 32'(csr_write_behind_trap), 32'd1);
    check("mret in M1 as W traps seen", 32'(mret_behind_trap), 32'd1);
    check("store fault cause", dmem_word(32'h100), 32'd7);
    check("store fault mepc", dmem_word(32'h104), 32'(store_pc));
    check("store fault mtval", dmem_word(32'h108), FAULT_BASE + 32'd12);
    check("mscratch in the handler", dmem_word(32'h10C), 32'h1357_9BDF);
    check("load fault cause", dmem_word(32'h120), 32'd5);
    check("load fault mepc", dmem_word(32'h124), 32'(load_pc));
    check("load fault mtval", dmem_word(32'h128), FAULT_BASE + 32'd16);
    check("mstatus behind a dropped mret", dmem_word(32'h130), 32'h0000_1800);
    check("mscratch at the end", dmem_word(0), 32'h1357_9BDF);
  endtask

  // Multiply and divide on the corner operands, against the reference model.
  task automatic test_muldiv_corners();
    logic [31:0] values [8];
    logic [31:0] expected [512];
    int count;
    values = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0000,
               32'h7FFF_FFFF, 32'hFFFF_FFF9, 32'h0000_0007, 32'h8000_0001};
    clear_memories();
    asm_pc = 0;
    count = 0;
    li(13, DMEM_BASE);
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        li(1, values[i]);
        li(2, values[j]);
        model_x[1] = values[i];
        model_x[2] = values[j];
        for (int f = 0; f < 8; f++) begin
          logic [31:0] instr;
          instr = r_type(7'b0000001, 2, 1, 3'(f), 3, OP);
          expected[count] = reference(instr, 32'd0);
          emit(instr);
          emit(sw(3, 13, 4 * count));
          count++;
        end
      end
    end
    finish();
    start();
    wait_done("muldiv corners", 20000);
    for (int k = 0; k < count; k++) begin
      check($sformatf("muldiv corner %0d op %0d", k / 8, k % 8), dmem_word(4 * k), expected[k]);
    end
  endtask

  task automatic test_fencei();
    int target;
    clear_memories();
    asm_pc = 0;
    li(2, DMEM_BASE);
    li(8, addi(5, 0, 42));
    target = asm_pc + 4;
    li(9, 32'(target * 4));
    emit(sw(8, 9, 0));
    emit(FENCEI);
    emit(addi(5, 0, 1));                              // overwritten before it is fetched again
    emit(sw(5, 2, 0));
    finish();
    start();
    wait_done("fence.i", 500);
    check("fence.i refetch", dmem_word(0), 32'd42);
  endtask

  // Loads and stores that reach a region across bit 11 with a negative or positive
  // immediate, their bases taken from the bypass. The completion store comes from above
  // the peripheral block.
  task automatic test_region_offsets();
    clear_memories();
    {dmem[12'hFF3], dmem[12'hFF2], dmem[12'hFF1], dmem[12'hFF0]} = 32'h1234_5678;
    {dmem[12'h013], dmem[12'h012], dmem[12'h011], dmem[12'h010]} = DMEM_BASE + 32'h1010;
    asm_pc = 0;
    li(1, DMEM_BASE + 32'h1010);
    emit(lw(2, 1, -32));                              // DMEM from above
    li(3, DMEM_BASE - 32'h7E0);
    emit(sw(2, 3, 32'h7E4));                          // DMEM from below
    li(4, 32'h0000_2010);
    emit(lw(5, 4, -32));                              // IMEM from above
    emit(sw(5, 3, 32'h7E8));
    li(6, 32'hFFFF_F810);
    emit(lw(7, 6, 32'h7F0));                          // IMEM from below, across zero
    emit(sw(7, 3, 32'h7EC));
    emit(lw(8, 3, 32'h7F0));
    emit(lw(9, 8, -32));                              // base from the load ahead
    emit(sw(9, 3, 32'h7F4));
    li(13, TEST_DONE + 32'h800);
    emit(sw(0, 13, -32'h800));                        // done, from above the peripherals
    emit(j_type(0, 0));
    start();
    wait_done("region offsets", 1000);
    check("region DMEM from above", dmem_word(4), 32'h1234_5678);
    check("region IMEM from above", dmem_word(8), 32'h0000_0013);
    check("region IMEM across zero", dmem_word(12), imem[0]);
    check("region from a loaded base", dmem_word(20), 32'h1234_5678);
  endtask

  // The instruction behind each taken branch, jump or mret reaches X with the registered
  // redirect and must leave no trace: no register, CSR or memory write, no load, no trap,
  // no retirement. A branch held in X behind a byte store stays live while it waits. The
  // one ecall that is reached traps once, to a handler that counts.
  task automatic test_wrong_path();
    int handler;
    fetch_grant_percent = 100;
    lsu_grant_percent = 100;
    refresh_period = 0;
    clear_memories();
    asm_pc = 0;
    handler = 256;
    li(2, DMEM_BASE);
    li(10, DMEM_BASE + 32'h100);
    li(4, 32'(handler * 4));
    emit(csrrw(0, MTVEC, 4));
    li(5, 32'h1234_5678);
    li(6, 32'd3);
    li(8, FAULT_BASE);
    emit(addi(7, 0, 77));
    emit(addi(9, 0, 99));
    emit(addi(11, 0, 111));
    emit(sw(5, 2, 64));
    emit(csrrs(14, MINSTRET, 0));
    emit(b_type(8, 0, 0, 3'b000));
    emit(csrrw(7, MSCRATCH, 5));                      // CSR and register write
    emit(b_type(8, 0, 0, 3'b000));
    emit(sw(5, 2, 0));                                // store
    emit(j_type(8, 0));
    emit(lw(9, 2, 64));                               // load
    emit(b_type(8, 0, 0, 3'b000));
    emit(lw(9, 8, 0));                                // load with an access fault
    emit(j_type(8, 0));
    emit(r_type(7'b0000001, 6, 5, 3'b000, 11, OP));  // MUL
    emit(b_type(8, 0, 0, 3'b000));
    emit(ECALL);
    emit(s_type(32, 5, 2, 3'b000));
    emit(b_type(8, 0, 0, 3'b000));                    // held in X behind the byte store
    emit(sw(5, 2, 36));
    li(3, 32'((asm_pc + 4) * 4));
    emit(i_type(0, 3, 3'b000, 0, 7'b1100111));        // jalr
    emit(sw(5, 2, 40));
    emit(csrrs(12, MINSTRET, 0));
    emit(r_type(7'b0100000, 14, 12, 3'b000, 12, OP));
    emit(csrrs(1, MSCRATCH, 0));
    emit(sw(7, 2, 8));
    emit(sw(9, 2, 12));
    emit(sw(11, 2, 16));
    emit(sw(1, 2, 20));
    emit(sw(12, 2, 24));
    emit(ECALL);
    finish();

    asm_pc = handler;
    emit(csrrs(1, MCAUSE, 0));
    emit(sw(1, 10, 0));
    emit(addi(10, 10, 4));
    emit(csrrs(1, MEPC, 0));
    emit(addi(1, 1, 4));
    emit(csrrw(0, MEPC, 1));
    emit(MRET);
    emit(sw(5, 2, 28));                               // store behind mret

    start();
    wait_done("wrong path", 1000);
    check("wrong-path store", dmem_word(0), 32'd0);
    check("wrong-path csr rd", dmem_word(8), 32'd77);
    check("wrong-path load rd", dmem_word(12), 32'd99);
    check("wrong-path mul rd", dmem_word(16), 32'd111);
    check("wrong-path mscratch", dmem_word(20), 32'd0);
    check("wrong-path minstret step", dmem_word(24), 32'd12);
    check("store behind mret", dmem_word(28), 32'd0);
    check("byte store ahead of a held branch", dmem_word(32), 32'h0000_0078);
    check("store behind a held branch", dmem_word(36), 32'd0);
    check("store behind jalr", dmem_word(40), 32'd0);
    check("first trap ecall", dmem_word(32'h100), 32'd11);
    check("one trap only", dmem_word(32'h104), 32'd0);
  endtask

  // An instruction held in X behind a byte store keeps both operands that it took from
  // the load in W, which moves on while X waits. D loaded the load's address into x_a
  // and x_b, so only the held bypass gives the right sum.
  int held_bypass_cycles;

  always @(posedge clk) begin
    if (g_copy[0].u_core.u_pipeline.voted.x_live && !g_copy[0].u_core.u_pipeline.x_free
        && (g_copy[0].u_core.u_pipeline.voted.x_fwd_a == FWD_W)
        && (g_copy[0].u_core.u_pipeline.voted.x_fwd_b == FWD_W)) begin
      held_bypass_cycles++;
    end
  end

  task automatic test_held_bypass();
    fetch_grant_percent = 100;
    lsu_grant_percent = 100;
    refresh_period = 0;
    clear_memories();
    asm_pc = 0;
    li(2, DMEM_BASE);
    li(5, 32'h1234_5678);
    emit(sw(5, 2, 0));
    emit(lw(1, 2, 0));
    emit(addi(3, 0, 5));
    emit(addi(4, 0, 7));
    emit(s_type(8, 4, 2, 3'b000));                    // read-modify-write, M1 holds
    emit(r_type(7'b0000000, 1, 1, 3'b000, 6, OP));   // both operands from the load in M3
    emit(sw(6, 2, 12));
    finish();
    held_bypass_cycles = 0;
    start();
    wait_done("held bypass", 500);
    check("held bypass seen", 32'(held_bypass_cycles != 0), 32'd1);
    check("held bypass sum", dmem_word(12), 32'h2468_ACF0);
    check("held bypass byte store", dmem_word(8), 32'h0000_0007);
  endtask

  // Copy 1 looks wrong to both peers for a stretch, copy 2 is frozen for a stretch,
  // and copy 0's register-bank ports look wrong; results must not change, and after
  // enough refresh ticks all copies must hold the same state and bank.
  task automatic test_upsets(input int seed_value);
    string name;
    name = $sformatf("upsets %0d", seed_value);
    clear_memories();
    random_program(400, seed_value);
    start();
    fork
      begin
        repeat (150) @(posedge clk);
        repeat (40) begin
          #1 if (upset_kinds[2]) rf_mask[0] = {$urandom(), $urandom()};
          @(posedge clk);
        end
        #1 rf_mask[0] = '0;
        repeat (50) @(posedge clk);
        repeat (60) begin
          #1 if (upset_kinds[0]) upset_mask[1] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                              $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                              $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                              $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                              $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                              $urandom(), $urandom()};
          @(posedge clk);
        end
        #1 upset_mask[1] = '0;
        repeat (50) @(posedge clk);
        // the frozen copy's bank misses writes until refresh, so nothing follows this
        #1 copy_enable[2] = !upset_kinds[1];
        repeat (25) @(posedge clk);
        #1 copy_enable[2] = 1'b1;
      end
      wait_done(name, 20000);
    join
    for (int r = 1; r < 15; r++) begin
      check($sformatf("%s x%0d", name, r), dmem_word(1024 + 4 * r), model_x[r]);
    end
    for (int i = 0; i < 256; i += 4) begin
      check($sformatf("%s dmem %0d", name, i), dmem_word(i),
            {model_dmem[i + 3], model_dmem[i + 2], model_dmem[i + 1], model_dmem[i]});
    end

    // healing: fifteen refresh ticks rewrite every bank entry
    refresh_period = 0;
    repeat (16) begin
      #1 refresh_kick = 1'b1;
      @(posedge clk);
      #1 refresh_kick = 1'b0;
      repeat (5) @(posedge clk);
    end
    check($sformatf("%s state copy 1", name), 32'(state[1] == state[0]), 32'd1);
    check($sformatf("%s state copy 2", name), 32'(state[2] == state[0]), 32'd1);
    for (int r = 1; r < 16; r++) begin
      check($sformatf("%s bank copy 1 x%0d", name, r), g_copy[1].bank_view[r], g_copy[0].bank_view[r]);
      check($sformatf("%s bank copy 2 x%0d", name, r), g_copy[2].bank_view[r], g_copy[0].bank_view[r]);
    end
  endtask

  initial begin
    errors = 0;
    refresh_period = 0;
    fetch_grant_percent = 100;
    lsu_grant_percent = 100;
    suspect_percent = 0;
    irq_timer = 1'b0;
    irq_external = 1'b0;
    irq_pin_fault = 1'b0;
    copy_enable = '1;
    for (int c = 0; c < COPIES; c++) begin
      upset_mask[c] = '0;
      rf_mask[c] = '0;
    end
    rst_n = 1'b0;
    run = 1'b0;

    test_timing();

    test_traps();
    check_traps();

    for (int s = 1; s <= 2; s++) begin
      test_random($sformatf("random %0d", s), s, 300);
    end

    fetch_grant_percent = 70;
    lsu_grant_percent = 60;
    refresh_period = 40;
    for (int s = 3; s <= 6; s++) begin
      test_random($sformatf("random %0d", s), s, 300);
    end
    test_suspect();

    test_interrupts();
    test_fencei();
    test_region_offsets();
    test_wrong_path();
    test_held_bypass();
    test_imprecise();
    test_loop();
    test_counters();
    test_csr_write();
    test_trap_behind_access();
    test_muldiv_corners();

    refresh_period = 40;
    test_upsets(11);
    test_upsets(12);

    // more random programs on request, with random grants and refresh
    if ($value$plusargs("random=%d", random_count)) begin
      fetch_grant_percent = 70;
      lsu_grant_percent = 60;
      for (int s = 100; s < 100 + random_count; s++) begin
        test_random($sformatf("random %0d", s), s, 500);
      end
    end

    if (errors != 0) begin
      $display("errors: %0d", errors);
    end
    $finish;
  end

  // The verdict is printed last, after the simulator's own end-of-run lines.
  final begin
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
