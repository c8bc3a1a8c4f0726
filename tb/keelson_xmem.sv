// PROM and SRAM on the external bus, with the bus phase checker.
`timescale 1ns/1ps
module keelson_xmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cs_n,
  input  logic        oe_n,
  input  logic        we_n,
  input  logic        ale,
  input  logic [3:0]  a,
  inout  wire  [15:0] ad,
  inout  wire  [5:0]  cb
);

  // BENCH MAILBOX (SRAM halfword addresses)
  localparam logic [19:0] COMMAND_LOW = 20'hFFFFC;
  localparam logic [19:0] COMMAND_HIGH = 20'hFFFFD;
  localparam logic [19:0] END_LOW = 20'hFFFFE;
  localparam logic [19:0] END_HIGH = 20'hFFFFF;

  // STORAGE
  // Key is {chip, halfword address}; a halfword never written reads as the zero codeword.
  logic [21:0] contents [logic [20:0]];

  int errors = 0;
  int reads = 0;
  int writes = 0;
  int rmw_pairs = 0;
  int resets_in_write = 0;
  int command_count = 0;
  logic [31:0] command_word = 32'h0;
  int end_count = 0;
  logic [31:0] end_word = 32'h0;
  logic [15:0] command_low = 16'h0;
  logic [15:0] end_low = 16'h0;
  logic [3:0] wait_states [2] = '{4'hF, 4'hF};

  // CHECK BITS
  // (22,16) Hsiao code: columns are the 6-bit values of weight 3 in increasing order.
  function automatic logic [5:0] check_bits(input logic [15:0] data);
    logic [5:0] check;
    int column;
    check = 6'd0;
    column = 0;
    for (int value = 0; value < 64; value++) begin
      if ($countones(6'(value)) == 3 && column < 16) begin
        if (data[column]) check ^= 6'(value);
        column++;
      end
    end
    return check;
  endfunction

  function automatic logic [21:0] read_halfword(input int chip, input logic [19:0] haddr);
    logic [20:0] key;
    key = {chip[0], haddr};
    if (contents.exists(key)) return contents[key];
    return 22'h0;
  endfunction

  function automatic logic [31:0] read_word(input logic [31:0] address);
    logic [21:0] low;
    logic [21:0] high;
    low = read_halfword(int'(address[28]), address[20:1]);
    high = read_halfword(int'(address[28]), address[20:1] + 20'd1);
    return {high[15:0], low[15:0]};
  endfunction

  task automatic write_halfword(input int chip, input logic [19:0] haddr, input logic [15:0] data);
    contents[{chip[0], haddr}] = {check_bits(data), data};
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data);
    write_halfword(int'(address[28]), address[20:1], data[15:0]);
    write_halfword(int'(address[28]), address[20:1] + 20'd1, data[31:16]);
  endtask

  // Flip stored bits behind the bus, as an upset in the part would.
  task automatic corrupt(input int chip, input logic [19:0] haddr, input logic [15:0] data_flip,
                         input logic [5:0] check_flip);
    logic [21:0] word;
    word = read_halfword(chip, haddr);
    contents[{chip[0], haddr}] = word ^ {check_flip, data_flip};
  endtask

  task automatic set_wait(input logic [7:0] value);
    wait_states[0] = value[3:0];
    wait_states[1] = value[7:4];
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns xmem: %s", $time / 1000.0, message);
  endtask

  // READ DATA DRIVER
  logic        driving = 1'b0;
  logic [15:0] drive_ad = 16'h0;
  logic [5:0]  drive_cb = 6'h0;
  logic [21:0] drive_word = 22'h0;

  assign ad = driving ? drive_ad : 16'hzzzz;
  assign cb = driving ? drive_cb : 6'hzz;

  // The bus is judged only once rst_n has fallen for the first time: before that the
  // chip runs from its random power-up state.
  logic powered_up = 1'b0;

  always @(negedge rst_n) powered_up = 1'b1;

  always @(posedge oe_n or posedge cs_n[0] or posedge cs_n[1] or negedge rst_n) begin
    #1.5;
    if (oe_n || cs_n == 2'b11 || !rst_n) driving = 1'b0;
  end

  // PHASE CHECKER
  // Pads are sampled at every clk edge, so each sample holds what the bus showed during the
  // cycle before it. Phase lengths are counted in these samples.
  typedef enum logic [2:0] {IDLE, ADDRESS, DATA, RECOVER, RESYNC} phase_t;

  phase_t      phase = IDLE;
  int          length = 0;
  int          chip = 0;
  logic        reading = 1'b0;
  logic [19:0] haddr = 20'h0;
  logic [15:0] data_seen = 16'h0;
  logic [5:0]  check_seen = 6'h0;
  logic        last_was_read = 1'b0;
  int          last_chip = 0;
  logic [19:0] last_haddr = 20'h0;
  logic        cycle_aborted = 1'b0;

  function automatic int chip_selected(input logic [1:0] select_n);
    if (select_n == 2'b10) return 0;
    if (select_n == 2'b01) return 1;
    return -1;
  endfunction

  logic trace = 1'b0;
  real  trace_from = 0.0;
  real  trace_to = 0.0;
  initial begin
    trace = $test$plusargs("trace_bus");
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
  end

  always @(posedge clk) begin
    if ($realtime >= trace_from && $realtime < trace_to)
      $display("%0.1f ns: cs_n %b oe_n %b we_n %b ale %b a %h ad %h cb %h, phase %0d length %0d",
               $realtime, cs_n, oe_n, we_n, ale, a, ad, cb, phase, length);
  end

  task automatic finish_write();
    writes++;
    if (trace) $display("bus write chip %0d halfword %h data %h check %h at %0.1f ns", chip, haddr, data_seen, check_seen, $realtime);
    if (check_seen != check_bits(data_seen))
      fail($sformatf("write of %h to chip %0d halfword %h with check bits %h, expected %h",
                     data_seen, chip, haddr, check_seen, check_bits(data_seen)));
    contents[{chip[0], haddr}] = {check_seen, data_seen};
    if (last_was_read && last_chip == chip && last_haddr == haddr) rmw_pairs++;
    last_was_read = 1'b0;
    if (chip == 1) begin
      case (haddr)
        COMMAND_LOW: command_low = data_seen;
        COMMAND_HIGH: begin
          command_word = {data_seen, command_low};
          command_count++;
        end
        END_LOW: end_low = data_seen;
        END_HIGH: begin
          end_word = {data_seen, end_low};
          end_count++;
        end
        default: ;
      endcase
    end
  endtask

  // A broken cycle is reported once; checking starts again when every strobe is inactive.
  task automatic lose_cycle(input string message);
    fail(message);
    phase = RESYNC;
    last_was_read = 1'b0;
  endtask

  always @(posedge clk) begin
    logic [1:0]  s_cs_n;
    logic        s_oe_n;
    logic        s_we_n;
    logic        s_ale;
    logic [15:0] s_ad;
    logic [5:0]  s_cb;
    logic [1:0]  selected_n;
    logic        inactive;
    int          expected_data;

    s_cs_n = cs_n;
    s_oe_n = oe_n;
    s_we_n = we_n;
    s_ale = ale;
    s_ad = ad;
    s_cb = cb;
    selected_n = chip == 0 ? 2'b10 : 2'b01;
    inactive = s_cs_n == 2'b11 && s_oe_n && s_we_n && !s_ale;

    if (!rst_n || cycle_aborted || !powered_up) begin
      phase = IDLE;
      length = 0;
      if (rst_n) cycle_aborted = 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (!inactive) begin
            chip = chip_selected(s_cs_n);
            if (chip < 0 || !s_ale || !s_oe_n || !s_we_n) begin
              lose_cycle($sformatf("bus cycle starts with cs_n %b ale %b oe_n %b we_n %b",
                                   s_cs_n, s_ale, s_oe_n, s_we_n));
            end else begin
              haddr = {a, s_ad};
              phase = ADDRESS;
              length = 1;
            end
          end
        end

        ADDRESS: begin
          if (s_ale) begin
            length++;
            if (s_cs_n != selected_n || !s_oe_n || !s_we_n || {a, s_ad} != haddr)
              lose_cycle("address phase changed before its end");
            else if (length > 3)
              lose_cycle($sformatf("address phase longer than one strobe period (%0d cycles)", length));
          end else if (length != 3) begin
            lose_cycle($sformatf("address phase of %0d cycles", length));
          end else if (s_cs_n != selected_n) begin
            lose_cycle($sformatf("chip select %b dropped after the address phase", s_cs_n));
          end else if (!s_oe_n && s_we_n) begin
            reading = 1'b1;
            if (s_ad != 16'hFFFF && haddr[15:0] != 16'hFFFF)
              fail($sformatf("mem_ad driven (%h) in the first read data phase", s_ad));
            if (s_cb != 6'h3F) fail($sformatf("mem_cb driven (%h) in the first read data phase", s_cb));
            drive_word = read_halfword(chip, haddr);
            fork
              begin
                #1;
                drive_ad = drive_word[15:0];
                drive_cb = drive_word[21:16];
                driving = 1'b1;
              end
            join_none
            phase = DATA;
            length = 1;
          end else if (s_oe_n && !s_we_n) begin
            reading = 1'b0;
            data_seen = s_ad;
            check_seen = s_cb;
            phase = DATA;
            length = 1;
          end else begin
            lose_cycle($sformatf("data phase with oe_n %b we_n %b", s_oe_n, s_we_n));
          end
        end

        DATA: begin
          if ((reading && !s_oe_n) || (!reading && !s_we_n)) begin
            length++;
            if (s_ale || s_cs_n != selected_n || (reading ? !s_we_n : !s_oe_n) || a != haddr[19:16])
              lose_cycle("strobes or mem_a changed inside the data phases");
            else if (!reading && (s_ad != data_seen || s_cb != check_seen))
              lose_cycle($sformatf("write data changed inside the data phases (%h %h to %h %h)",
                                   data_seen, check_seen, s_ad, s_cb));
            else if (length > 48)
              lose_cycle("data phases longer than 16 strobe periods");
          end else begin
            expected_data = 3 * (1 + int'(wait_states[chip]));
            if (length != expected_data)
              fail($sformatf("%s data phases of %0d cycles on chip %0d halfword %h, expected %0d",
                             reading ? "read" : "write", length, chip, haddr, expected_data));
            if (s_cs_n != 2'b11) fail($sformatf("chip select %b still low in the recovery phase", s_cs_n));
            if (s_ale || !s_oe_n || !s_we_n) fail("strobe active in the recovery phase");
            if (a != haddr[19:16]) fail("mem_a changed at the end of the data phases");
            if (reading) begin
              reads++;
              if (trace) $display("bus read chip %0d halfword %h data %h at %0.1f ns", chip, haddr, drive_word, $realtime);
              last_was_read = 1'b1;
              last_chip = chip;
              last_haddr = haddr;
            end else begin
              if (s_ad != data_seen || s_cb != check_seen) fail("write data not held into the recovery phase");
              finish_write();
            end
            phase = RECOVER;
            length = 1;
          end
        end

        RECOVER: begin
          if (inactive) begin
            length++;
            if (length <= 3 && !reading && (s_ad != data_seen || s_cb != check_seen))
              fail("write data released inside the recovery phase");
            if (length <= 3 && a != haddr[19:16]) fail("mem_a changed inside the recovery phase");
            if (length >= 3) phase = IDLE;
          end else begin
            lose_cycle($sformatf("recovery phase of %0d cycles", length));
          end
        end

        RESYNC: if (inactive) phase = IDLE;

        default: phase = IDLE;
      endcase
    end
  end

  // BOARD RESET IN A CYCLE
  // Strobes go inactive at once; mem_ad and mem_cb must hold their values for three more
  // cycles so that a write in flight is stored whole.
  always @(negedge rst_n) begin
    logic        was_write;
    logic        was_address;
    logic [15:0] held_ad;
    logic [5:0]  held_cb;

    logic        in_write;

    was_write = (phase == DATA && !reading) || (phase == RECOVER && !reading && length < 3);
    in_write = phase == DATA && !reading;
    was_address = phase == ADDRESS;
    held_ad = ad;
    held_cb = cb;

    // A pulse shorter than the reset filter is ignored, as the chip must ignore it.
    #3;
    if (!rst_n) begin
      if (in_write) begin
        if (ad != data_seen || cb != check_seen) fail("write data changed as rst_n fell");
        resets_in_write++;
        finish_write();
      end
      cycle_aborted = 1'b1;
      phase = IDLE;
    end

    #1;
    if (!rst_n) begin
      if ($realtime > 10.0 && (cs_n != 2'b11 || !oe_n || !we_n || ale))
        fail($sformatf("strobes not inactive 4 ns after rst_n fell: cs_n %b oe_n %b we_n %b ale %b",
                       cs_n, oe_n, we_n, ale));
      if (was_write || was_address) begin
        for (int edge_count = 0; edge_count < 2 && !rst_n; edge_count++) begin
          @(posedge clk);
          #0.1;
          if (ad != held_ad || cb != held_cb)
            fail($sformatf("mem_ad/mem_cb not held after rst_n (%h %h, was %h %h)", ad, cb, held_ad, held_cb));
        end
      end
      repeat (4) @(posedge clk);
      #0.1;
      if (!rst_n && (ad != 16'hFFFF || cb != 6'h3F))
        fail($sformatf("mem_ad/mem_cb still driven six cycles into reset (%h %h)", ad, cb));
    end
  end

endmodule
