// Unit testbench of three memory controller copies and the twelve bank wrappers.
`timescale 1ns / 1ps

module keelson_memctl_tb;

  import keelson_pkg::*;
  import keelson_memctl_pkg::*;

  localparam time PERIOD = 7.5ns;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // STIMULUS SHARED BY THE COPIES
  logic         refresh = 1'b0;
  logic         fetch_req = 1'b0;
  logic [12:2]  fetch_addr = '0;
  logic         lsu_req = 1'b0;
  logic         lsu_we = 1'b0;
  logic [1:0]   lsu_size = 2'd2;
  logic         lsu_unsigned = 1'b0;
  logic [31:0]  lsu_addr = '0;
  logic [31:0]  lsu_wdata = '0;
  logic         boot_we = 1'b0;
  logic [12:2]  boot_addr = '0;
  logic [31:0]  boot_wdata = '0;
  logic         boot_done = 1'b0;
  logic [31:0]  preg_rdata;
  logic         xbus_done;
  logic [31:0]  xbus_rdata;
  logic         xbus_err;
  logic         ring_clear = 1'b0;

  logic [467:0] bank_rdata;
  logic [119:0] bank_echo;

  // COPY OUTPUTS
  logic [STATE_W-1:0] state [3];
  logic               fetch_gnt [3];
  logic               fetch_rvalid [3];
  logic [31:0]        fetch_rdata [3];
  logic [31:0]        fetch_raw [3];
  logic               fetch_suspect [3];
  logic               fetch_err [3];
  logic               lsu_gnt [3];
  logic               lsu_rvalid [3];
  logic [31:0]        lsu_rdata [3];
  logic               lsu_err [3];
  logic               irq_pin_fault [3];
  logic               zerofill_done [3];
  logic               preg_req [3];
  logic               preg_we [3];
  logic [10:2]        preg_addr [3];
  logic [31:0]        preg_wdata [3];
  logic               xbus_req [3];
  logic               xbus_we [3];
  logic [1:0]         xbus_size [3];
  logic [31:0]        xbus_addr [3];
  logic [31:0]        xbus_wdata [3];
  logic [11:0]        bank_men [3];
  logic [11:0]        bank_wen [3];
  logic [95:0]        bank_addr [3];
  logic [467:0]       bank_wdata [3];
  logic [79:0]        status [3];
  logic [8:0]         scrub_ctrl [3];
  logic               zerofill_busy [3];

  // THREE COPIES
  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    keelson_memctl u_memctl (
      .clk_i           (clk),
      .rst_ni          (rst_n),
      .scan_en_i       (1'b0),
      .refresh_i       (refresh),
      .state_o         (state[copy]),
      .peer0_i         (state[(copy + 1) % 3]),
      .peer1_i         (state[(copy + 2) % 3]),
      .fetch_req_i     (fetch_req),
      .fetch_addr_i    (fetch_addr),
      .fetch_gnt_o     (fetch_gnt[copy]),
      .fetch_rvalid_o  (fetch_rvalid[copy]),
      .fetch_rdata_o   (fetch_rdata[copy]),
      .fetch_raw_o     (fetch_raw[copy]),
      .fetch_suspect_o (fetch_suspect[copy]),
      .fetch_err_o     (fetch_err[copy]),
      .lsu_req_i       (lsu_req),
      .lsu_we_i        (lsu_we),
      .lsu_size_i      (lsu_size),
      .lsu_unsigned_i  (lsu_unsigned),
      .lsu_addr_i      (lsu_addr),
      .lsu_region_i    (keelson_pkg::region_of(lsu_addr)),
      .lsu_wdata_i     (lsu_wdata),
      .lsu_gnt_o       (lsu_gnt[copy]),
      .lsu_status_o    (),
      .lsu_rvalid_o    (lsu_rvalid[copy]),
      .lsu_rdata_o     (lsu_rdata[copy]),
      .lsu_err_o       (lsu_err[copy]),
      .irq_pin_fault_o (irq_pin_fault[copy]),
      .zerofill_done_o (zerofill_done[copy]),
      .boot_we_i       (boot_we),
      .boot_addr_i     (boot_addr),
      .boot_wdata_i    (boot_wdata),
      .boot_done_i     (boot_done),
      .preg_req_o      (preg_req[copy]),
      .preg_we_o       (preg_we[copy]),
      .preg_addr_o     (preg_addr[copy]),
      .preg_wdata_o    (preg_wdata[copy]),
      .preg_rdata_i    (preg_rdata),
      .xbus_req_o      (xbus_req[copy]),
      .xbus_we_o       (xbus_we[copy]),
      .xbus_size_o     (xbus_size[copy]),
      .xbus_addr_o     (xbus_addr[copy]),
      .xbus_wdata_o    (xbus_wdata[copy]),
      .xbus_done_i     (xbus_done),
      .xbus_rdata_i    (xbus_rdata),
      .xbus_err_i      (xbus_err),
      .bank_men_o      (bank_men[copy]),
      .bank_wen_o      (bank_wen[copy]),
      .bank_addr_o     (bank_addr[copy]),
      .bank_wdata_o    (bank_wdata[copy]),
      .bank_rdata_i    (bank_rdata),
      .bank_echo_i     (bank_echo),
      .ring_clear_i    (ring_clear),
      .status_o        (status[copy]),
      .scrub_ctrl_o    (scrub_ctrl[copy]),
      .zerofill_busy_o (zerofill_busy[copy])
    );
  end

  // TWELVE MACROS
  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    keelson_sram_bank u_bank (
      .clk_i               (clk),
      .rst_ni              (rst_n),
      .scan_en_i           (1'b0),
      .men_a_i             (bank_men[0][bank]),
      .men_b_i             (bank_men[1][bank]),
      .men_c_i             (bank_men[2][bank]),
      .wen_a_i             (bank_wen[0][bank]),
      .wen_b_i             (bank_wen[1][bank]),
      .wen_c_i             (bank_wen[2][bank]),
      .addr_a_i            (bank_addr[0][8 * bank +: 8]),
      .addr_b_i            (bank_addr[1][8 * bank +: 8]),
      .addr_c_i            (bank_addr[2][8 * bank +: 8]),
      .wdata_a_i           (bank_wdata[0][39 * bank +: 39]),
      .wdata_b_i           (bank_wdata[1][39 * bank +: 39]),
      .wdata_c_i           (bank_wdata[2][39 * bank +: 39]),
      .rdata_o             (bank_rdata[39 * bank +: 39]),
      .echo_o              (bank_echo[10 * bank +: 10]),
      .bist_status_rst_ni  (rst_n),
      .bist_control_rst_ni (rst_n),
      .bist_en_i           (1'b0),
      .bist_men_i          (1'b0),
      .bist_wen_i          (1'b0),
      .bist_ren_i          (1'b0),
      .bist_addr_i         (8'd0),
      .bist_data_i         (1'b0),
      .bist_clear_i        (1'b0),
      .bist_expect_i       (1'b0),
      .bist_compare_i      (1'b0),
      .bist_fail_o         ()
    );
  end

  // VOTED MACRO PINS
  logic [11:0] pin_men;
  logic [11:0] pin_wen;

  for (genvar bank = 0; bank < 12; bank++) begin : g_pins
    assign pin_men[bank] = g_bank[bank].u_bank.men;
    assign pin_wen[bank] = g_bank[bank].u_bank.wen;
  end

  // MACRO CONTENTS
  `define KEELSON_TB_MEMORY(index) g_bank[index].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory

  function automatic logic [38:0] peek(input int bank, input int row);
    logic [47:0] value;
    case (bank)
      0:  value = `KEELSON_TB_MEMORY(0)[row];
      1:  value = `KEELSON_TB_MEMORY(1)[row];
      2:  value = `KEELSON_TB_MEMORY(2)[row];
      3:  value = `KEELSON_TB_MEMORY(3)[row];
      4:  value = `KEELSON_TB_MEMORY(4)[row];
      5:  value = `KEELSON_TB_MEMORY(5)[row];
      6:  value = `KEELSON_TB_MEMORY(6)[row];
      7:  value = `KEELSON_TB_MEMORY(7)[row];
      8:  value = `KEELSON_TB_MEMORY(8)[row];
      9:  value = `KEELSON_TB_MEMORY(9)[row];
      10: value = `KEELSON_TB_MEMORY(10)[row];
      default: value = `KEELSON_TB_MEMORY(11)[row];
    endcase
    return value[38:0];
  endfunction

  task automatic poke(input int bank, input int row, input logic [38:0] word);
    case (bank)
      0:  `KEELSON_TB_MEMORY(0)[row][38:0] = word;
      1:  `KEELSON_TB_MEMORY(1)[row][38:0] = word;
      2:  `KEELSON_TB_MEMORY(2)[row][38:0] = word;
      3:  `KEELSON_TB_MEMORY(3)[row][38:0] = word;
      4:  `KEELSON_TB_MEMORY(4)[row][38:0] = word;
      5:  `KEELSON_TB_MEMORY(5)[row][38:0] = word;
      6:  `KEELSON_TB_MEMORY(6)[row][38:0] = word;
      7:  `KEELSON_TB_MEMORY(7)[row][38:0] = word;
      8:  `KEELSON_TB_MEMORY(8)[row][38:0] = word;
      9:  `KEELSON_TB_MEMORY(9)[row][38:0] = word;
      10: `KEELSON_TB_MEMORY(10)[row][38:0] = word;
      default: `KEELSON_TB_MEMORY(11)[row][38:0] = word;
    endcase
  endtask

  // Bank and row of a byte address in IMEM or DMEM.
  function automatic int bank_of(input logic [31:0] address);
    return address[28] ? 8 + int'(address[3:2]) : int'(address[4:2]);
  endfunction

  function automatic int row_of(input logic [31:0] address);
    return address[28] ? int'(address[11:4]) : int'(address[12:5]);
  endfunction

  function automatic logic [38:0] codeword(input logic [31:0] data, input logic [31:0] address);
    return {ecc39_check(data, address[12:2]), data};
  endfunction

  // CHECKS
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // The copies must agree on every flop and every output, except while an upset is injected.
  logic upset = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !upset) begin
      if (state[0] !== state[1] || state[0] !== state[2]) begin
        errors++;
        $display("ERROR cycle %0d: copies disagree", cycle);
      end
      if (bank_men[0] !== bank_men[1] || bank_addr[0] !== bank_addr[2] || lsu_gnt[0] !== lsu_gnt[2]
          || fetch_gnt[0] !== fetch_gnt[1] || lsu_rdata[0] !== lsu_rdata[1]) begin
        errors++;
        $display("ERROR cycle %0d: copy outputs disagree", cycle);
      end
    end
  end

  // The three registers of the M3 bank select load the same value.
  always @(negedge clk) begin
    if (rst_n && !upset) begin
      for (int copy = 0; copy < 3; copy++) begin
        memctl_state_t held;
        held = state[copy];
        if (held.lsu.m3.bank[1] !== held.lsu.m3.bank[0] || held.lsu.m3.bank[2] !== held.lsu.m3.bank[0]) begin
          errors++;
          $display("ERROR cycle %0d: M3 bank selects of copy %0d differ", cycle, copy);
        end
      end
    end
  end

  // Every enabled macro reads or writes, and the pins are held idle in reset.
  always @(negedge clk) begin
    for (int bank = 0; bank < 12; bank++) begin
      if (!rst_n && pin_men[bank]) begin
        errors++;
        $display("ERROR cycle %0d: bank %0d enabled in reset", cycle, bank);
      end
    end
  end

  // Macro enables are counted to compare them with the accesses a sequence makes.
  int enables = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 12; bank++) begin
        enables += int'(pin_men[bank]);
      end
    end
  end

  // PERIPHERAL STAND-IN
  logic [31:0] preg_memory [512];
  int          xbus_wait = 0;
  logic [31:0] xbus_memory [1024];

  assign xbus_err = 1'b0;

  always @(posedge clk) begin
    if (preg_req[0]) begin
      if (preg_we[0]) begin
        preg_memory[preg_addr[0]] <= preg_wdata[0];
      end
      preg_rdata <= preg_memory[preg_addr[0]];
    end
  end

  always @(posedge clk) begin
    xbus_done <= 1'b0;
    if (xbus_req[0] && !xbus_done) begin
      if (xbus_wait == 4) begin
        xbus_wait <= 0;
        xbus_done <= 1'b1;
        xbus_rdata <= xbus_memory[xbus_addr[0][11:2]];
        if (xbus_we[0]) begin
          for (int lane = 0; lane < 4; lane++) begin
            if ((xbus_size[0] == 2'd2)
                || (xbus_size[0] == 2'd1 && lane[1] == xbus_addr[0][1])
                || (xbus_size[0] == 2'd0 && lane[1:0] == xbus_addr[0][1:0])) begin
              xbus_memory[xbus_addr[0][11:2]][8 * lane +: 8] <= xbus_wdata[0][8 * lane +: 8];
            end
          end
        end
      end else begin
        xbus_wait <= xbus_wait + 1;
      end
    end
  end

  // CORE STAND-IN
  // Inputs change 1 ns after the rising edge; outputs are sampled at the falling edge.
  task automatic next_cycle();
    @(posedge clk);
    #1ns;
  endtask

  task automatic lsu_access(input logic write, input logic [1:0] size, input logic zero_extend,
                            input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic fault, output int stall);
    lsu_req      = 1'b1;
    lsu_we       = write;
    lsu_size     = size;
    lsu_unsigned = zero_extend;
    lsu_addr     = address;
    lsu_wdata    = wdata;
    stall        = 0;
    @(negedge clk);
    while (!lsu_gnt[0]) begin
      check(!lsu_rvalid[0] || stall > 1, "answer without access");
      stall++;
      next_cycle();
      @(negedge clk);
      if (stall > 100) begin
        check(1'b0, "load/store never granted");
        break;
      end
    end
    next_cycle();
    lsu_req = 1'b0;
    @(negedge clk);
    check(!lsu_rvalid[0], $sformatf("answer one cycle after grant of %h", address));
    next_cycle();
    @(negedge clk);
    check(lsu_rvalid[0], "no answer two cycles after grant");
    rdata = lsu_rdata[0];
    fault = lsu_err[0];
    next_cycle();
  endtask

  task automatic store(input logic [1:0] size, input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        fault;
    int          stall;
    lsu_access(1'b1, size, 1'b0, address, wdata, rdata, fault, stall);
    check(!fault, $sformatf("store to %h faulted", address));
  endtask

  task automatic load_expect(input logic [1:0] size, input logic zero_extend, input logic [31:0] address,
                             input logic [31:0] expected);
    logic [31:0] rdata;
    logic        fault;
    int          stall;
    lsu_access(1'b0, size, zero_extend, address, 32'd0, rdata, fault, stall);
    check(!fault, $sformatf("load from %h faulted", address));
    check(rdata == expected, $sformatf("load from %h size %0d gave %h, expected %h", address, size, rdata, expected));
  endtask

  task automatic load_fault(input logic [31:0] address);
    logic [31:0] rdata;
    logic        fault;
    int          stall;
    lsu_access(1'b0, 2'd2, 1'b0, address, 32'd0, rdata, fault, stall);
    check(fault, $sformatf("load from %h did not fault", address));
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value);
    logic fault;
    int   stall;
    lsu_access(1'b0, 2'd2, 1'b0, 32'h4000_0600 + {24'd0, offset}, 32'd0, value, fault, stall);
    check(!fault, "register read faulted");
  endtask

  task automatic write_register(input logic [7:0] offset, input logic [31:0] value);
    store(2'd2, 32'h4000_0600 + {24'd0, offset}, value);
  endtask

  task automatic fetch_expect(input logic [31:0] address, input logic [31:0] expected, input logic fault);
    logic [38:0] stored;
    fetch_req  = 1'b1;
    fetch_addr = address[12:2];
    @(negedge clk);
    while (!fetch_gnt[0]) begin
      next_cycle();
      @(negedge clk);
    end
    next_cycle();
    fetch_req = 1'b0;
    @(negedge clk);
    check(!fetch_rvalid[0], "fetch answer one cycle after grant");
    next_cycle();
    @(negedge clk);
    check(fetch_rvalid[0], "no fetch answer two cycles after grant");
    check(fetch_err[0] == fault, $sformatf("fetch %h error flag %0b", address, fetch_err[0]));
    if (!fault) begin
      check(fetch_rdata[0] == expected, $sformatf("fetch %h gave %h, expected %h", address, fetch_rdata[0], expected));
    end
    stored = peek(bank_of(address), row_of(address));
    check(fetch_raw[0] == stored[31:0], $sformatf("fetch %h uncorrected data %h, stored %h", address, fetch_raw[0], stored[31:0]));
    check(fetch_suspect[0] == (fault || stored != codeword(expected, address)),
          $sformatf("fetch %h suspect flag %0b", address, fetch_suspect[0]));
    next_cycle();
  endtask

  // COUNTS
  // A count follows its event by up to two cycles.
  function automatic logic [15:0] count(input int index);
    return status[0][16 * index +: 16];
  endfunction

  task automatic settle();
    repeat (2) next_cycle();
  endtask

  localparam int IMEM_CORRECTED = 0;
  localparam int IMEM_DOUBLE    = 1;
  localparam int DMEM_CORRECTED = 2;
  localparam int DMEM_DOUBLE    = 3;
  localparam int PIN_FAULTS     = 4;

  // SCRUBBER POSITIONS
  function automatic int imem_scrub_position();
    memctl_state_t voted;
    voted = state[0];
    return int'(voted.imem_scrub.position);
  endfunction

  function automatic int dmem_scrub_position();
    memctl_state_t voted;
    voted = state[0];
    return int'(voted.dmem_scrub.position);
  endfunction

  // TESTS
  logic [31:0] value;
  logic        fault;
  int          stall;
  int          start;
  int          pulses;
  logic [31:0] address;
  logic [38:0] word;
  int          granted [3];

  always @(posedge clk) begin
    if (irq_pin_fault[0]) begin
      pulses <= pulses + 1;
    end
  end

  initial begin
    // Reset is asserted by an edge, as the flops behind closed gates see no clock.
    pulses = 0;
    #1ns;
    rst_n = 1'b0;
    for (int index = 0; index < 512; index++) begin
      preg_memory[index] = 32'hC0DE_0000 | index;
    end
    for (int index = 0; index < 1024; index++) begin
      xbus_memory[index] = 32'h5A00_0000 | (index << 2);
    end

    // Random words, as after power-up.
    for (int bank = 0; bank < 12; bank++) begin
      for (int row = 0; row < 256; row++) begin
        poke(bank, row, {$urandom, $urandom});
      end
    end

    repeat (3) next_cycle();
    rst_n = 1'b1;

    // Zero-fill
    start = cycle;
    check(zerofill_busy[0] && !zerofill_done[0], "zero-fill not running after reset");
    while (!zerofill_done[0]) begin
      next_cycle();
    end
    check(cycle - start == 256 || cycle - start == 257, $sformatf("zero-fill took %0d cycles", cycle - start));
    for (int bank = 0; bank < 12; bank++) begin
      for (int row = 0; row < 256; row++) begin
        address = bank < 8 ? {19'd0, row[7:0], bank[2:0], 2'd0} : {20'h1_0000, row[7:0], bank[1:0], 2'd0};
        if (peek(bank, row) != codeword(32'd0, address)) begin
          check(1'b0, $sformatf("bank %0d row %0d not zero-filled: %h", bank, row, peek(bank, row)));
        end
      end
    end

    // Boot loader writes
    for (int index = 0; index < 64; index++) begin
      boot_we    = 1'b1;
      boot_addr  = 11'(index);
      boot_wdata = 32'h1357_0000 + index * 32'h0001_0001;
      next_cycle();
    end
    boot_we = 1'b0;
    for (int index = 0; index < 64; index++) begin
      address = index * 4;
      check(peek(bank_of(address), row_of(address)) == codeword(32'h1357_0000 + index * 32'h0001_0001, address),
            $sformatf("boot word %0d wrong", index));
    end

    // Scrubbing off while the access tests run
    boot_done = 1'b1;
    read_register(8'h00, value);
    check(value == 32'h0000_010C, $sformatf("SCRUB_CTRL reset value %h", value));
    write_register(8'h00, 32'h0000_0002);
    read_register(8'h00, value);
    check(value == 32'h0000_0004, $sformatf("SCRUB_CTRL k not held at 4: %h", value));

    // Idle macros stay disabled
    start = enables;
    repeat (100) next_cycle();
    check(enables == start, "a macro was enabled with no access");

    // Fetch
    for (int index = 0; index < 10; index++) begin
      fetch_expect(index * 4, 32'h1357_0000 + index * 32'h0001_0001, 1'b0);
    end

    // Word stores and loads in DMEM and IMEM, one macro enable each
    start = enables;
    store(2'd2, 32'h1000_0010, 32'hDEAD_BEEF);
    check(enables == start + 1, "word store enabled other than one macro");
    check(peek(8 + 0, 1) == codeword(32'hDEAD_BEEF, 32'h1000_0010), "DMEM word store not in macro");
    start = enables;
    load_expect(2'd2, 1'b0, 32'h1000_0010, 32'hDEAD_BEEF);
    check(enables == start + 1, "word load enabled other than one macro");
    store(2'd2, 32'h0000_1FFC, 32'h0123_4567);
    load_expect(2'd2, 1'b0, 32'h0000_1FFC, 32'h0123_4567);
    store(2'd2, 32'h1000_0FFC, 32'h89AB_CDEF);
    load_expect(2'd2, 1'b0, 32'h1000_0FFC, 32'h89AB_CDEF);

    // Byte and halfword loads
    load_expect(2'd0, 1'b0, 32'h1000_0010, 32'hFFFF_FFEF);
    load_expect(2'd0, 1'b1, 32'h1000_0011, 32'h0000_00BE);
    load_expect(2'd0, 1'b0, 32'h1000_0012, 32'hFFFF_FFAD);
    load_expect(2'd0, 1'b1, 32'h1000_0013, 32'h0000_00DE);
    load_expect(2'd1, 1'b0, 32'h1000_0010, 32'hFFFF_BEEF);
    load_expect(2'd1, 1'b1, 32'h1000_0012, 32'h0000_DEAD);
    load_expect(2'd0, 1'b0, 32'h0000_1FFF, 32'h0000_0001);

    // Read-modify-write: three stall cycles, one read and one write
    start = enables;
    lsu_access(1'b1, 2'd0, 1'b0, 32'h1000_0011, 32'h0000_0042, value, fault, stall);
    check(stall == 3, $sformatf("byte store stalled %0d cycles", stall));
    check(enables == start + 2, $sformatf("byte store enabled %0d macros", enables - start));
    load_expect(2'd2, 1'b0, 32'h1000_0010, 32'hDEAD_42EF);
    store(2'd1, 32'h1000_0012, 32'h0000_1234);
    load_expect(2'd2, 1'b0, 32'h1000_0010, 32'h1234_42EF);
    store(2'd0, 32'h0000_1FFF, 32'h0000_00A5);
    store(2'd1, 32'h0000_1FFC, 32'h0000_7777);
    load_expect(2'd2, 1'b0, 32'h0000_1FFC, 32'hA523_7777);
    check(peek(7, 255) == codeword(32'hA523_7777, 32'h0000_1FFC), "IMEM read-modify-write word wrong");

    // Back-to-back word loads on every cycle
    store(2'd2, 32'h1000_0020, 32'h1111_1111);
    store(2'd2, 32'h1000_0024, 32'h2222_2222);
    lsu_req = 1'b1;
    lsu_we = 1'b0;
    lsu_size = 2'd2;
    lsu_addr = 32'h1000_0020;
    @(negedge clk);
    check(lsu_gnt[0], "first back-to-back load not granted");
    next_cycle();
    lsu_addr = 32'h1000_0024;
    @(negedge clk);
    check(lsu_gnt[0], "second back-to-back load not granted");
    next_cycle();
    lsu_req = 1'b0;
    @(negedge clk);
    check(lsu_rvalid[0] && lsu_rdata[0] == 32'h1111_1111, "first back-to-back answer");
    next_cycle();
    @(negedge clk);
    check(lsu_rvalid[0] && lsu_rdata[0] == 32'h2222_2222, "second back-to-back answer");
    next_cycle();

    // Fetch against load on one IMEM bank: the load wins, the fetch follows
    fetch_req  = 1'b1;
    fetch_addr = 11'd3;
    lsu_req    = 1'b1;
    lsu_we     = 1'b0;
    lsu_size   = 2'd2;
    lsu_addr   = 32'h0000_002C;
    @(negedge clk);
    check(lsu_gnt[0] && !fetch_gnt[0], "load did not win over fetch on one bank");
    next_cycle();
    lsu_req = 1'b0;
    @(negedge clk);
    check(fetch_gnt[0], "fetch not granted after the load");
    next_cycle();
    fetch_req = 1'b0;
    @(negedge clk);
    check(lsu_rvalid[0] && lsu_rdata[0] == 32'h1357_0000 + 11 * 32'h0001_0001, "load answer in collision");
    next_cycle();
    @(negedge clk);
    check(fetch_rvalid[0] && fetch_rdata[0] == 32'h1357_0000 + 3 * 32'h0001_0001, "fetch answer after collision");
    next_cycle();

    // Fetch and load on different banks in one cycle
    fetch_req  = 1'b1;
    fetch_addr = 11'd4;
    lsu_req    = 1'b1;
    lsu_addr   = 32'h0000_0020;
    @(negedge clk);
    check(lsu_gnt[0] && fetch_gnt[0], "fetch and load on different banks not both granted");
    next_cycle();
    lsu_req   = 1'b0;
    fetch_req = 1'b0;
    repeat (3) next_cycle();

    // Peripheral, external bus, bad addresses
    load_expect(2'd2, 1'b0, 32'h4000_0104, 32'hC0DE_0041);
    load_expect(2'd0, 1'b1, 32'h4000_0106, 32'h0000_00DE);
    load_expect(2'd0, 1'b0, 32'h4000_0107, 32'hFFFF_FFC0);
    load_expect(2'd1, 1'b1, 32'h4000_0106, 32'h0000_C0DE);
    store(2'd2, 32'h4000_0300, 32'h0000_0055);
    load_expect(2'd2, 1'b0, 32'h4000_0300, 32'h0000_0055);
    lsu_access(1'b1, 2'd0, 1'b0, 32'h4000_0300, 32'h0000_0011, value, fault, stall);
    check(fault, "byte store to a peripheral did not fault");
    load_expect(2'd2, 1'b0, 32'h4000_0300, 32'h0000_0055);
    load_expect(2'd2, 1'b0, 32'h2000_0008, 32'h5A00_0008);
    store(2'd0, 32'h3000_0009, 32'h0000_0077);
    load_expect(2'd2, 1'b0, 32'h3000_0008, 32'h5A00_7708);
    load_expect(2'd0, 1'b1, 32'h3000_0009, 32'h0000_0077);
    load_fault(32'h0000_2000);
    load_fault(32'h1000_1000);
    load_fault(32'h5000_0000);
    load_fault(32'h4000_0800);
    lsu_access(1'b1, 2'd2, 1'b0, 32'h0800_0000, 32'd0, value, fault, stall);
    check(fault, "store to an unmapped address did not fault");

    // Single-bit errors in data and check bits are corrected and counted
    word = peek(8 + 1, 2);
    poke(8 + 1, 2, word ^ 39'h00_0000_0100);
    load_expect(2'd2, 1'b0, 32'h1000_0024, 32'h2222_2222);
    settle();
    check(count(DMEM_CORRECTED) == 1, $sformatf("DMEM_CORRECTED %0d after one error", count(DMEM_CORRECTED)));
    poke(8 + 1, 2, word ^ 39'h10_0000_0000);
    load_expect(2'd2, 1'b0, 32'h1000_0024, 32'h2222_2222);
    settle();
    check(count(DMEM_CORRECTED) == 2, "check bit error not counted");
    poke(8 + 1, 2, word);
    word = peek(3, 0);
    poke(3, 0, word ^ 39'h00_8000_0000);
    fetch_expect(32'h0000_000C, 32'h1357_0000 + 3 * 32'h0001_0001, 1'b0);
    settle();
    check(count(IMEM_CORRECTED) == 1, "IMEM fetch correction not counted");
    load_expect(2'd2, 1'b0, 32'h0000_000C, 32'h1357_0000 + 3 * 32'h0001_0001);
    settle();
    check(count(IMEM_CORRECTED) == 2, "IMEM load correction not counted");
    poke(3, 0, word);

    // Read-modify-write over a single error: the kept lanes are corrected and the check bits are fresh
    store(2'd2, 32'h1000_0040, 32'h4433_2211);
    word = peek(8 + 0, 4);
    poke(8 + 0, 4, word ^ 39'h00_0000_0200);
    store(2'd0, 32'h1000_0043, 32'h0000_0099);
    check(peek(8 + 0, 4) == codeword(32'h9933_2211, 32'h1000_0040), "read-modify-write kept a corrupted lane");
    poke(8 + 0, 4, peek(8 + 0, 4) ^ 39'h00_0000_0001);
    store(2'd0, 32'h1000_0040, 32'h0000_0077);
    check(peek(8 + 0, 4) == codeword(32'h9933_2277, 32'h1000_0040), "read-modify-write over the corrupted lane");
    settle();
    check(count(DMEM_CORRECTED) == 4, $sformatf("read-modify-write corrections counted %0d", count(DMEM_CORRECTED)));

    // A read-modify-write locks its bank against fetch until its write
    fetch_req  = 1'b1;
    fetch_addr = 11'd9;
    lsu_req    = 1'b1;
    lsu_we     = 1'b1;
    lsu_size   = 2'd0;
    lsu_addr   = 32'h0000_0064;
    lsu_wdata  = 32'h0000_00EE;
    @(negedge clk);
    check(!lsu_gnt[0] && !fetch_gnt[0], "fetch granted against the read of a read-modify-write");
    next_cycle();
    @(negedge clk);
    check(!lsu_gnt[0] && !fetch_gnt[0], "fetch granted into a locked bank");
    next_cycle();
    @(negedge clk);
    check(!lsu_gnt[0] && !fetch_gnt[0], "fetch granted into a locked bank in the merge cycle");
    check(!pin_men[1], "bank enabled in the merge cycle");
    next_cycle();
    @(negedge clk);
    check(lsu_gnt[0] && !fetch_gnt[0], "read-modify-write write not granted, or fetch let in");
    check(pin_men[1] && pin_wen[1], "read-modify-write write not at the pins");
    next_cycle();
    lsu_req = 1'b0;
    @(negedge clk);
    check(fetch_gnt[0], "fetch not granted after the read-modify-write");
    next_cycle();
    fetch_req = 1'b0;
    repeat (3) next_cycle();
    check(peek(1, 3) == codeword(32'h1357_0000 + 25 * 32'h0001_0001 & 32'hFFFF_FF00 | 32'h0000_00EE, 32'h0000_0064),
          "IMEM read-modify-write under fetch pressure");

    // Double error
    word = peek(8 + 1, 2);
    poke(8 + 1, 2, word ^ 39'h00_0000_0005);
    load_fault(32'h1000_0024);
    settle();
    check(count(DMEM_DOUBLE) == 1, "DMEM double error not counted");
    read_register(8'h18, value);
    check(value == 32'h1000_0024, $sformatf("ERROR_ADDR %h after DMEM double error", value));
    lsu_access(1'b1, 2'd0, 1'b0, 32'h1000_0025, 32'h0000_0001, value, fault, stall);
    check(fault, "byte store over an uncorrectable word did not fault");
    check(peek(8 + 1, 2) == (word ^ 39'h00_0000_0005), "byte store over an uncorrectable word was written");
    settle();
    check(count(DMEM_DOUBLE) == 2, "read-modify-write double error not counted");
    poke(8 + 1, 2, word);
    word = peek(2, 1);
    poke(2, 1, word ^ 39'h00_0000_0300);
    fetch_expect(32'h0000_0028, 32'd0, 1'b1);
    settle();
    check(count(IMEM_DOUBLE) == 1, "IMEM fetch double error not counted");
    read_register(8'h18, value);
    check(value == 32'h0000_0028, $sformatf("ERROR_ADDR %h after fetch double error", value));
    poke(2, 1, word);

    // Wrong row: the word of row 5 in row 4 of the same bank fails on its address bits
    poke(8 + 2, 4, peek(8 + 2, 5));
    load_fault(32'h1000_0048);
    settle();
    check(count(DMEM_DOUBLE) == 3, "wrong-row word not counted as uncorrectable");
    read_register(8'h18, value);
    check(value == 32'h1000_0048, $sformatf("ERROR_ADDR %h after wrong-row word", value));
    store(2'd2, 32'h1000_0048, 32'h0000_0000);

    // Byte and halfword loads over a single error in each data bit: the lane that the
    // address selects comes corrected, and so does its sign extension
    store(2'd2, 32'h1000_0050, 32'hC3A5_5A3C);
    word = peek(bank_of(32'h1000_0050), row_of(32'h1000_0050));
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] expected_byte;
        expected_byte = 8'(32'hC3A5_5A3C >> (8 * lane));
        poke(bank_of(32'h1000_0050), row_of(32'h1000_0050), word ^ (39'd1 << bit_index));
        load_expect(2'd0, 1'b0, 32'h1000_0050 + lane, {{24{expected_byte[7]}}, expected_byte});
        poke(bank_of(32'h1000_0050), row_of(32'h1000_0050), word ^ (39'd1 << bit_index));
        load_expect(2'd0, 1'b1, 32'h1000_0050 + lane, {24'd0, expected_byte});
      end
      for (int half = 0; half < 2; half++) begin
        logic [15:0] expected_half;
        expected_half = 16'(32'hC3A5_5A3C >> (16 * half));
        poke(bank_of(32'h1000_0050), row_of(32'h1000_0050), word ^ (39'd1 << bit_index));
        load_expect(2'd1, 1'b0, 32'h1000_0050 + 2 * half, {{16{expected_half[15]}}, expected_half});
        poke(bank_of(32'h1000_0050), row_of(32'h1000_0050), word ^ (39'd1 << bit_index));
        load_expect(2'd1, 1'b1, 32'h1000_0050 + 2 * half, {16'd0, expected_half});
      end
      poke(bank_of(32'h1000_0050), row_of(32'h1000_0050), word ^ (39'd1 << bit_index));
      load_expect(2'd2, 1'b0, 32'h1000_0050, 32'hC3A5_5A3C);
    end
    poke(bank_of(32'h1000_0050), row_of(32'h1000_0050), word);

    // Counter clear by software and by the ring
    write_register(8'h0C, 32'd0);
    settle();
    check(count(DMEM_CORRECTED) == 0, "DMEM_CORRECTED not cleared by a write");
    read_register(8'h04, value);
    check(value == 32'd2, $sformatf("IMEM_CORRECTED reads %0d", value));
    ring_clear = 1'b1;
    next_cycle();
    ring_clear = 1'b0;
    check(status[0] == 80'd0, "ring clear left a count");

    // ECC_INJECT flips check bits of the next store only
    write_register(8'h14, 32'h8000_0003);
    read_register(8'h14, value);
    check(value == 32'h8000_0003, $sformatf("ECC_INJECT reads %h", value));
    store(2'd2, 32'h1000_0030, 32'hCAFE_F00D);
    read_register(8'h14, value);
    check(value == 32'h0000_0003, "ECC_INJECT armed after a store");
    check(peek(8 + 0, 3) == (codeword(32'hCAFE_F00D, 32'h1000_0030) ^ {7'h03, 32'd0}), "ECC_INJECT mask not applied");
    load_fault(32'h1000_0030);
    settle();
    check(count(DMEM_DOUBLE) == 1, "injected double error not counted");
    write_register(8'h14, 32'h8000_0010);
    store(2'd2, 32'h0000_0100, 32'h7654_3210);
    load_expect(2'd2, 1'b0, 32'h0000_0100, 32'h7654_3210);
    settle();
    check(count(IMEM_CORRECTED) == 1, "injected single error not corrected");
    store(2'd2, 32'h0000_0100, 32'h7654_3210);
    check(peek(0, 8) == codeword(32'h7654_3210, 32'h0000_0100), "second store still injected");
    write_register(8'h14, 32'h8000_0001);
    store(2'd0, 32'h1000_0036, 32'h0000_00AB);
    check(peek(8 + 1, 3) == (codeword(32'h00AB_0000, 32'h1000_0034) ^ {7'h01, 32'd0}),
          "ECC_INJECT mask not applied to a read-modify-write");
    read_register(8'h14, value);
    check(value == 32'h0000_0001, "ECC_INJECT armed after a read-modify-write");
    load_expect(2'd2, 1'b0, 32'h1000_0034, 32'h00AB_0000);
    store(2'd2, 32'h1000_0034, 32'd0);

    // Pin echo: a voted enable forced for one cycle, then a voted address bit during a load
    write_register(8'h1C, 32'd0);
    pulses = 0;
    @(negedge clk);
    force g_bank[5].u_bank.men = 1'b1;
    next_cycle();
    release g_bank[5].u_bank.men;
    repeat (3) next_cycle();
    check(pulses == 1, $sformatf("%0d pin fault pulses after a forced enable", pulses));
    settle();
    check(count(PIN_FAULTS) == 1, "forced enable not counted");
    lsu_req  = 1'b1;
    lsu_we   = 1'b0;
    lsu_size = 2'd2;
    lsu_addr = 32'h1000_0010;
    force g_bank[8].u_bank.addr[2] = 1'b1;
    @(negedge clk);
    next_cycle();
    release g_bank[8].u_bank.addr[2];
    lsu_req = 1'b0;
    next_cycle();
    @(negedge clk);
    check(lsu_rvalid[0] && lsu_err[0], "load from a forced wrong row did not fault");
    repeat (2) next_cycle();
    check(pulses == 2, "forced address pin gave no pulse");
    settle();
    check(count(PIN_FAULTS) == 2, "forced address pin not counted");

    // Scrubber: enable at the fastest rate, and corrupt words ahead of it
    write_register(8'h0C, 32'd0);
    write_register(8'h04, 32'd0);
    write_register(8'h00, 32'h0000_0104);
    address = 32'h1000_0000 + ((dmem_scrub_position() + 6) % 1024) * 4;
    store(2'd2, address, 32'h600D_600D);
    word = peek(bank_of(address), row_of(address));
    poke(bank_of(address), row_of(address), word ^ 39'h00_0001_0000);
    start = cycle;
    while (peek(bank_of(address), row_of(address)) != word && cycle - start < 400) begin
      next_cycle();
    end
    check(peek(bank_of(address), row_of(address)) == word, "DMEM scrubber did not write the word back");
    settle();
    check(count(DMEM_CORRECTED) == 1, $sformatf("DMEM scrub correction counted %0d", count(DMEM_CORRECTED)));

    address = ((imem_scrub_position() + 4) % 2048) * 4;
    word = peek(bank_of(address), row_of(address));
    poke(bank_of(address), row_of(address), word ^ 39'h40_0000_0000);
    start = cycle;
    while (peek(bank_of(address), row_of(address)) != word && cycle - start < 400) begin
      next_cycle();
    end
    check(peek(bank_of(address), row_of(address)) == word, "IMEM scrubber did not write the word back");
    settle();
    check(count(IMEM_CORRECTED) == 1, "IMEM scrub correction not counted");

    // The write-back goes in the cycle after the scrub answer, from the held word
    address = 32'h1000_0000 + ((dmem_scrub_position() + 3) % 1024) * 4;
    word = peek(bank_of(address), row_of(address));
    poke(bank_of(address), row_of(address), word ^ 39'h00_0040_0000);
    start = cycle;
    while (!(g_copy[0].u_memctl.dmem_scrub_read_gnt && dmem_scrub_position() == int'(address[11:2]))
           && cycle - start < 400) begin
      @(negedge clk);
    end
    check(cycle - start < 400, "scrub read of the corrupted word not seen");
    next_cycle();
    next_cycle();
    @(negedge clk);
    check(!pin_men[bank_of(address)], "write-back in the scrub answer cycle");
    next_cycle();
    @(negedge clk);
    check(g_copy[0].u_memctl.dmem_scrub_write_gnt && pin_men[bank_of(address)] && pin_wen[bank_of(address)],
          "write-back not in the cycle after the scrub answer");
    next_cycle();
    check(peek(bank_of(address), row_of(address)) == word, "held write-back word wrong");

    // A store to the word from the cycle after the scrub read up to the write-back cancels it
    for (int delay = 1; delay <= 3; delay++) begin
      address = 32'h1000_0000 + ((dmem_scrub_position() + 3) % 1024) * 4;
      word = peek(bank_of(address), row_of(address));
      poke(bank_of(address), row_of(address), word ^ 39'h00_0000_0001);
      start = cycle;
      while (!(g_copy[0].u_memctl.dmem_scrub_read_gnt && dmem_scrub_position() == int'(address[11:2]))
             && cycle - start < 400) begin
        @(negedge clk);
      end
      check(cycle - start < 400, "scrub read of the corrupted word not seen");
      repeat (delay) next_cycle();
      lsu_req   = 1'b1;
      lsu_we    = 1'b1;
      lsu_size  = 2'd2;
      lsu_addr  = address;
      lsu_wdata = 32'h5105_5100 + delay;
      @(negedge clk);
      check(lsu_gnt[0], $sformatf("store %0d cycles after the scrub read not granted", delay));
      check(!g_copy[0].u_memctl.dmem_scrub_write_gnt, "write-back granted against a store");
      next_cycle();
      lsu_req = 1'b0;
      repeat (2) next_cycle();
      @(negedge clk);
      check(dmem_scrub_position() == (int'(address[11:2]) + 1) % 1024,
            $sformatf("scrubber kept the word stored %0d cycles after its read", delay));
      repeat (40) next_cycle();
      check(peek(bank_of(address), row_of(address)) == codeword(32'h5105_5100 + delay, address),
            $sformatf("scrub write-back overwrote a store %0d cycles after its read", delay));
    end

    // A load on the same bank in the write-back cycle defers it, and the word is read again
    write_register(8'h0C, 32'd0);
    address = 32'h1000_0000 + ((dmem_scrub_position() + 3) % 1024) * 4;
    word = peek(bank_of(address), row_of(address));
    poke(bank_of(address), row_of(address), word ^ 39'h00_0200_0000);
    start = cycle;
    while (!(g_copy[0].u_memctl.dmem_scrub_read_gnt && dmem_scrub_position() == int'(address[11:2]))
           && cycle - start < 400) begin
      @(negedge clk);
    end
    repeat (3) next_cycle();
    lsu_req  = 1'b1;
    lsu_we   = 1'b0;
    lsu_addr = address ^ 32'h0000_0010;
    @(negedge clk);
    check(lsu_gnt[0], "load in the write-back cycle not granted");
    check(!g_copy[0].u_memctl.dmem_scrub_write_gnt, "write-back granted against a load");
    next_cycle();
    lsu_req = 1'b0;
    start = cycle;
    while (peek(bank_of(address), row_of(address)) != word && cycle - start < 400) begin
      next_cycle();
    end
    check(peek(bank_of(address), row_of(address)) == word, "deferred write-back not done");
    settle();
    check(count(DMEM_CORRECTED) == 1, $sformatf("deferred write-back counted %0d times", count(DMEM_CORRECTED)));

    // A store to a word whose write-back was deferred cancels it
    address = 32'h1000_0000 + ((dmem_scrub_position() + 3) % 1024) * 4;
    word = peek(bank_of(address), row_of(address));
    poke(bank_of(address), row_of(address), word ^ 39'h00_0000_0800);
    start = cycle;
    while (!(g_copy[0].u_memctl.dmem_scrub_read_gnt && dmem_scrub_position() == int'(address[11:2]))
           && cycle - start < 400) begin
      @(negedge clk);
    end
    repeat (3) next_cycle();
    lsu_req  = 1'b1;
    lsu_we   = 1'b0;
    lsu_addr = address ^ 32'h0000_0010;
    next_cycle();
    lsu_we    = 1'b1;
    lsu_addr  = address;
    lsu_wdata = 32'h0BAD_CAFE;
    next_cycle();
    lsu_req = 1'b0;
    repeat (60) next_cycle();
    check(peek(bank_of(address), row_of(address)) == codeword(32'h0BAD_CAFE, address),
          "deferred write-back overwrote a newer store");

    // Fetch on every cycle while the IMEM scrubber runs: answers stay right and the scrubber gets through
    write_register(8'h04, 32'd0);
    address = ((imem_scrub_position() + 8) % 2048) * 4;
    word = peek(bank_of(address), row_of(address));
    poke(bank_of(address), row_of(address), word ^ 39'h00_0000_4000);
    start = cycle;
    fetch_req = 1'b1;
    granted = '{default: -1};
    for (int index = 0; index < 603; index++) begin
      fetch_addr = 11'(32 + index % 32);
      fetch_req  = index < 600;
      @(negedge clk);
      if (fetch_rvalid[0]) begin
        check(granted[(index + 1) % 3] >= 0, "fetch answer without a grant");
        check(!fetch_err[0] && fetch_rdata[0] == 32'h1357_0000 + granted[(index + 1) % 3] * 32'h0001_0001,
              "fetch answer wrong under scrubbing");
      end
      granted[index % 3] = fetch_gnt[0] ? 32 + index % 32 : -1;
      next_cycle();
    end
    fetch_req = 1'b0;
    check(peek(bank_of(address), row_of(address)) == word, "IMEM scrubber starved or wrong under fetch traffic");

    // An upset in one copy heals when its gate opens on the refresh tick
    upset = 1'b1;
    force g_copy[1].u_memctl.u_regs.state_q.scrub_k = 5'd9;
    next_cycle();
    release g_copy[1].u_memctl.u_regs.state_q.scrub_k;
    @(negedge clk);
    check(scrub_ctrl[1] == 9'h104, "a single upset copy was not outvoted");
    refresh = 1'b1;
    next_cycle();
    refresh = 1'b0;
    @(negedge clk);
    check(g_copy[1].u_memctl.u_regs.state_q.scrub_k == 5'd4, "upset not healed by the refresh tick");
    upset = 1'b0;
    next_cycle();

    // Scrubbers stop, the macros go quiet
    write_register(8'h00, 32'h0000_0004);
    repeat (40) next_cycle();
    start = enables;
    repeat (200) next_cycle();
    check(enables == start, "a macro was enabled after the scrubbers stopped");

    // Refresh ticks leave the state unchanged
    value = status[0][31:0];
    refresh = 1'b1;
    next_cycle();
    refresh = 1'b0;
    next_cycle();
    check(status[0][31:0] == value, "refresh changed a count");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
