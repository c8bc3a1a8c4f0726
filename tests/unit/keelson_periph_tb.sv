// Unit testbench of the peripherals with three voted copies and board models.
`timescale 1ns/1ps

module keelson_periph_tb;

  import keelson_periph_pkg::*;

  localparam logic [31:0] PERIPH = 32'h4000_0000;
  localparam logic [31:0] SRAM   = 32'h3000_0000;
  localparam logic [31:0] PROM   = 32'h2000_0000;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic board_rst_n = 1'b1;
  logic wdog_rst_n  = 1'b1;
  logic rst_n;
  logic bus_rst_n;
  logic [2:0] rst_age;

  assign rst_n = board_rst_n && wdog_rst_n;

  // The bus-hold reset follows the domain reset three cycles late.
  always_ff @(posedge clk or posedge rst_n) begin
    if (rst_n) begin
      rst_age <= 3'd0;
    end else if (rst_age != 3'd3) begin
      rst_age <= rst_age + 3'd1;
    end
  end
  assign bus_rst_n = rst_n || (rst_age != 3'd3);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // MEMORY CONTROLLER SIDE
  logic        preg_req = 1'b0;
  logic        preg_we = 1'b0;
  logic [10:2] preg_addr = '0;
  logic [31:0] preg_wdata = '0;
  logic        xbus_req = 1'b0;
  logic        xbus_we = 1'b0;
  logic [1:0]  xbus_size = '0;
  logic [31:0] xbus_addr = '0;
  logic [31:0] xbus_wdata = '0;
  logic        zerofill_done = 1'b0;
  logic        ring_clear = 1'b0;
  logic        scan_en = 1'b0;

  // PAD INPUTS
  logic [15:0] mem_ad_in;
  logic [5:0]  mem_cb_in;
  logic        spi_miso = 1'b0;
  logic        uart0_rx;
  logic        uart1_rx;
  logic [8:0]  gpio_in = 9'h000;
  logic        uart_break = 1'b0;

  // COPIES
  logic [STATE_W-1:0] state [3];
  logic        refresh [3];
  logic        irq_timer [3];
  logic        irq_external [3];
  logic        run [3];
  logic        boot_we [3];
  logic [12:2] boot_addr [3];
  logic [31:0] boot_wdata [3];
  logic        boot_done [3];
  logic        bus_idle [3];
  logic        wdog_reset [3];
  logic [31:0] preg_rdata [3];
  logic        xbus_done [3];
  logic [31:0] xbus_rdata [3];
  logic        xbus_err [3];
  logic [31:0] status [3];
  logic [1:0]  reset_cause [3];
  logic        boot_done_status [3];
  logic [15:0] prescale [3];
  logic [7:0]  xbus_wait [3];
  logic [1:0]  mem_cs_n [3];
  logic        mem_oe_n [3];
  logic        mem_we_n [3];
  logic        mem_ale [3];
  logic [3:0]  mem_a [3];
  logic [15:0] mem_ad [3];
  logic        mem_ad_oe [3];
  logic [5:0]  mem_cb [3];
  logic        mem_cb_oe [3];
  logic        spi_cs_n [3];
  logic        spi_sck [3];
  logic        spi_mosi [3];
  logic        uart0_tx [3];
  logic        uart1_tx [3];
  logic [8:0]  gpio_out [3];
  logic [8:0]  gpio_oe [3];

  for (genvar k = 0; k < 3; k++) begin : g_copy
    keelson_periph u_dut (
      .clk_i              (clk),
      .rst_ni             (rst_n),
      .pin_rst_ni         (board_rst_n),
      .bus_rst_ni         (bus_rst_n),
      .scan_en_i          (scan_en),
      .state_o            (state[k]),
      .peer0_i            (state[(k + 1) % 3]),
      .peer1_i            (state[(k + 2) % 3]),
      .refresh_o          (refresh[k]),
      .irq_timer_o        (irq_timer[k]),
      .irq_external_o     (irq_external[k]),
      .run_o              (run[k]),
      .zerofill_done_i    (zerofill_done),
      .boot_we_o          (boot_we[k]),
      .boot_addr_o        (boot_addr[k]),
      .boot_wdata_o       (boot_wdata[k]),
      .boot_done_o        (boot_done[k]),
      .bus_idle_o         (bus_idle[k]),
      .wdog_reset_o       (wdog_reset[k]),
      .preg_req_i         (preg_req),
      .preg_we_i          (preg_we),
      .preg_addr_i        (preg_addr),
      .preg_wdata_i       (preg_wdata),
      .preg_rdata_o       (preg_rdata[k]),
      .xbus_req_i         (xbus_req),
      .xbus_we_i          (xbus_we),
      .xbus_size_i        (xbus_size),
      .xbus_addr_i        (xbus_addr),
      .xbus_wdata_i       (xbus_wdata),
      .xbus_done_o        (xbus_done[k]),
      .xbus_rdata_o       (xbus_rdata[k]),
      .xbus_err_o         (xbus_err[k]),
      .ring_clear_i       (ring_clear),
      .status_o           (status[k]),
      .reset_cause_o      (reset_cause[k]),
      .boot_done_status_o (boot_done_status[k]),
      .prescale_o         (prescale[k]),
      .xbus_wait_o        (xbus_wait[k]),
      .mem_cs_n_o         (mem_cs_n[k]),
      .mem_oe_n_o         (mem_oe_n[k]),
      .mem_we_n_o         (mem_we_n[k]),
      .mem_ale_o          (mem_ale[k]),
      .mem_a_o            (mem_a[k]),
      .mem_ad_o           (mem_ad[k]),
      .mem_ad_oe_o        (mem_ad_oe[k]),
      .mem_cb_o           (mem_cb[k]),
      .mem_cb_oe_o        (mem_cb_oe[k]),
      .spi_cs_n_o         (spi_cs_n[k]),
      .spi_sck_o          (spi_sck[k]),
      .spi_mosi_o         (spi_mosi[k]),
      .uart0_tx_o         (uart0_tx[k]),
      .uart1_tx_o         (uart1_tx[k]),
      .gpio_o             (gpio_out[k]),
      .gpio_oe_o          (gpio_oe[k]),
      .mem_ad_i           (mem_ad_in),
      .mem_cb_i           (mem_cb_in),
      .spi_miso_i         (spi_miso),
      .uart0_rx_i         (uart0_rx),
      .uart1_rx_i         (uart1_rx),
      .gpio_i             (gpio_in)
    );
  end

  // PAD VOTERS
  function automatic logic [31:0] maj(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (b & c) | (a & c);
  endfunction

  logic [1:0]  pad_cs_n;
  logic        pad_oe_n;
  logic        pad_we_n;
  logic        pad_ale;
  logic [3:0]  pad_a;
  logic [15:0] pad_ad;
  logic        pad_ad_oe;
  logic [5:0]  pad_cb;
  logic        pad_cb_oe;
  logic        pad_spi_cs_n;
  logic        pad_sck;
  logic        pad_mosi;
  logic        pad_uart0_tx;
  logic        pad_uart1_tx;
  logic [8:0]  pad_gpio;
  logic [8:0]  pad_gpio_oe;
  logic        pad_wdog_reset;

  assign pad_cs_n       = 2'(maj(32'(mem_cs_n[0]), 32'(mem_cs_n[1]), 32'(mem_cs_n[2])));
  assign pad_oe_n       = 1'(maj(32'(mem_oe_n[0]), 32'(mem_oe_n[1]), 32'(mem_oe_n[2])));
  assign pad_we_n       = 1'(maj(32'(mem_we_n[0]), 32'(mem_we_n[1]), 32'(mem_we_n[2])));
  assign pad_ale        = 1'(maj(32'(mem_ale[0]), 32'(mem_ale[1]), 32'(mem_ale[2])));
  assign pad_a          = 4'(maj(32'(mem_a[0]), 32'(mem_a[1]), 32'(mem_a[2])));
  assign pad_ad         = 16'(maj(32'(mem_ad[0]), 32'(mem_ad[1]), 32'(mem_ad[2])));
  assign pad_ad_oe      = 1'(maj(32'(mem_ad_oe[0]), 32'(mem_ad_oe[1]), 32'(mem_ad_oe[2])));
  assign pad_cb         = 6'(maj(32'(mem_cb[0]), 32'(mem_cb[1]), 32'(mem_cb[2])));
  assign pad_cb_oe      = 1'(maj(32'(mem_cb_oe[0]), 32'(mem_cb_oe[1]), 32'(mem_cb_oe[2])));
  assign pad_spi_cs_n   = 1'(maj(32'(spi_cs_n[0]), 32'(spi_cs_n[1]), 32'(spi_cs_n[2])));
  assign pad_sck        = 1'(maj(32'(spi_sck[0]), 32'(spi_sck[1]), 32'(spi_sck[2])));
  assign pad_mosi       = 1'(maj(32'(spi_mosi[0]), 32'(spi_mosi[1]), 32'(spi_mosi[2])));
  assign pad_uart0_tx   = 1'(maj(32'(uart0_tx[0]), 32'(uart0_tx[1]), 32'(uart0_tx[2])));
  assign pad_uart1_tx   = 1'(maj(32'(uart1_tx[0]), 32'(uart1_tx[1]), 32'(uart1_tx[2])));
  assign pad_gpio       = 9'(maj(32'(gpio_out[0]), 32'(gpio_out[1]), 32'(gpio_out[2])));
  assign pad_gpio_oe    = 9'(maj(32'(gpio_oe[0]), 32'(gpio_oe[1]), 32'(gpio_oe[2])));
  assign pad_wdog_reset = 1'(maj(32'(wdog_reset[0]), 32'(wdog_reset[1]), 32'(wdog_reset[2])));

  // UART loopback, UART0 to UART1 and back; a break holds UART1's input low.
  assign uart1_rx = pad_uart0_tx && !uart_break;
  assign uart0_rx = pad_uart1_tx;

  // WATCHDOG RESET
  // The voted request resets the domain asynchronously and is released two cycles after it drops.
  int wdog_resets = 0;
  always @(posedge clk or posedge pad_wdog_reset) begin
    if (pad_wdog_reset) begin
      if (wdog_rst_n) begin
        wdog_resets++;
        if (!bus_idle[0] || pad_cs_n != 2'b11 || !pad_oe_n || !pad_we_n || pad_ale) begin
          fail("watchdog reset while the bus is not idle");
        end
      end
      wdog_rst_n <= 1'b0;
    end else if (!wdog_rst_n) begin
      wdog_rst_n <= 1'b1;
    end
  end

  // REFRESH PERIOD
  int last_refresh = -1;
  int refresh_count = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      last_refresh = -1;
    end else if (refresh[0]) begin
      if (last_refresh >= 0 && cycle - last_refresh != 65536) begin
        fail($sformatf("refresh period of %0d cycles", cycle - last_refresh));
      end
      last_refresh = cycle;
      refresh_count++;
    end
  end

  // Watchdog expired while a bus cycle was still running
  logic expired_in_bus = 1'b0;

  always @(negedge clk) begin
    if (rst_n && g_copy[0].u_dut.wdog_expired && !bus_idle[0]) begin
      expired_in_bus = 1'b1;
    end
  end

  // COPIES AGREE
  logic injecting = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !injecting) begin
      for (int k = 1; k < 3; k++) begin
        if (state[k][STATE_W-1:SAMPLE_W] != state[0][STATE_W-1:SAMPLE_W]) begin
          fail($sformatf("copy %0d disagrees with copy 0", k));
        end
      end
    end
  end

  // PADS CHANGE ONLY ON THE STROBE
  logic [63:0] pads_now;
  logic [63:0] pads_before;
  logic [SAMPLE_W-1:0] sample_before;
  logic        strobe_before;
  logic        rst_before;
  int          strobe_checks = 0;

  assign pads_now = {pad_cs_n, pad_oe_n, pad_we_n, pad_ale, pad_a, pad_ad, pad_ad_oe, pad_cb, pad_cb_oe,
                     pad_spi_cs_n, pad_sck, pad_mosi, pad_uart0_tx, pad_uart1_tx, pad_gpio, pad_gpio_oe, 8'd0};

  always @(negedge clk) begin
    if (rst_n && rst_before && bus_rst_n) begin
      if ((pads_now != pads_before || state[0][SAMPLE_W-1:0] != sample_before) && !strobe_before) begin
        fail("pad register or sampling stage changed without the strobe");
      end
      strobe_checks++;
    end
    pads_before   = pads_now;
    sample_before = state[0][SAMPLE_W-1:0];
    strobe_before = g_copy[0].u_dut.strobe;
    rst_before    = rst_n;
  end

  // REGISTER PORT
  task automatic reg_write(input logic [10:0] offset, input logic [31:0] value);
    @(posedge clk);
    #1;
    preg_req   = 1'b1;
    preg_we    = 1'b1;
    preg_addr  = offset[10:2];
    preg_wdata = value;
    @(posedge clk);
    #1;
    preg_req   = 1'b0;
    preg_we    = 1'b0;
  endtask

  task automatic reg_read(input logic [10:0] offset, output logic [31:0] value);
    @(posedge clk);
    #1;
    preg_req  = 1'b1;
    preg_we   = 1'b0;
    preg_addr = offset[10:2];
    @(posedge clk);
    #1;
    preg_req  = 1'b0;
    value = preg_rdata[0];
    if (preg_rdata[1] != value || preg_rdata[2] != value) begin
      fail("read data differs between copies");
    end
  endtask

  task automatic reg_expect(input logic [10:0] offset, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) != expected) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x", name, value & mask, expected));
    end
  endtask

  // EXTERNAL BUS PORT
  int bus_timeout;

  task automatic bus_access(input logic we, input logic [1:0] size, input logic [31:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic err);
    @(posedge clk);
    #1;
    xbus_req   = 1'b1;
    xbus_we    = we;
    xbus_size  = size;
    xbus_addr  = address;
    xbus_wdata = wdata;
    bus_timeout = 0;
    do begin
      @(posedge clk);
      bus_timeout++;
      if (bus_timeout > 2000) begin
        fail("bus access never completed");
        break;
      end
    end while (!xbus_done[0]);
    rdata = xbus_rdata[0];
    err = xbus_err[0];
    #1;
    xbus_req = 1'b0;
  endtask

  // BUS MEMORY MODEL
  // Two chip selects of 22-bit words (check bits above the data). A read presents valid data
  // only in the last data phase, so an early sample reads the inverted word.
  logic [21:0] memory [2][logic [19:0]];
  logic [19:0] latched_address;
  logic        latched_chip;
  logic        latched;
  int          data_cycles;
  logic [21:0] read_word;
  int          ale_start;
  int          strobe_start;
  int          recover_start;
  logic        in_data;
  logic        data_write;

  typedef struct packed {
    logic        write;
    logic        chip;
    logic [19:0] address;
    logic [21:0] value;
  } bus_event_t;

  bus_event_t bus_log [$];

  function automatic int wait_states_of(input logic chip);
    logic [7:0] waits;
    waits = xbus_wait[0];
    return chip ? int'(waits[7:4]) : int'(waits[3:0]);
  endfunction

  function automatic logic [21:0] stored(input logic chip, input logic [19:0] address);
    if (memory[chip].exists(address)) begin
      return memory[chip][address];
    end
    return {keelson_pkg::ecc22_check(16'h0000), 16'h0000};
  endfunction

  always_comb begin
    read_word = stored(latched_chip, latched_address);
    if (pad_ad_oe) begin
      mem_ad_in = pad_ad;
      mem_cb_in = pad_cb;
    end else if (!pad_oe_n && pad_cs_n != 2'b11) begin
      if (data_cycles >= 3 * wait_states_of(latched_chip)) begin
        mem_ad_in = read_word[15:0];
        mem_cb_in = read_word[21:16];
      end else begin
        mem_ad_in = ~read_word[15:0];
        mem_cb_in = ~read_word[21:16];
      end
    end else begin
      mem_ad_in = 16'hFFFF;
      mem_cb_in = 6'h3F;
    end
  end

  // ALE falls at the same clock edge as the lines change to data, so the model takes the
  // address while ALE is still high.
  always @(negedge clk) begin
    if (pad_ale) begin
      latched_address = {pad_a, pad_ad};
      latched_chip    = (pad_cs_n == 2'b01);
      latched         = 1'b1;
    end
  end

  always @(posedge pad_we_n) begin
    if (latched && rst_n) begin
      memory[latched_chip][latched_address] = {pad_cb, pad_ad};
      bus_log.push_back('{write: 1'b1, chip: latched_chip, address: latched_address, value: {pad_cb, pad_ad}});
    end
  end

  always @(posedge pad_oe_n) begin
    if (latched && rst_n) begin
      bus_log.push_back('{write: 1'b0, chip: latched_chip, address: latched_address, value: read_word});
    end
  end

  // Phase checker on the voted pads, in clock cycles.
  always @(posedge clk) begin
    if (!pad_oe_n || !pad_we_n) begin
      data_cycles <= data_cycles + 1;
    end else begin
      data_cycles <= 0;
    end
  end

  int bus_cycles_checked = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      in_data = 1'b0;
    end else begin
      if (pad_ale && ale_start < 0) begin
        ale_start = cycle;
        if (pad_cs_n == 2'b11 || !pad_oe_n || !pad_we_n || !pad_ad_oe) begin
          fail("address phase without chip select or with a strobe");
        end
        if (recover_start >= 0 && cycle - recover_start < 3) begin
          fail("recovery phase shorter than one strobe period");
        end
      end
      if (!pad_ale && ale_start >= 0) begin
        if (cycle - ale_start != 3) begin
          fail($sformatf("address phase of %0d cycles", cycle - ale_start));
        end
        ale_start = -1;
        if (pad_oe_n == pad_we_n) begin
          fail("data phase does not start with exactly one of OE and WE");
        end
        in_data = 1'b1;
        data_write = !pad_we_n;
        strobe_start = cycle;
        if (data_write != pad_ad_oe) begin
          fail("data lines driven in a read or released in a write");
        end
      end
      if (in_data && pad_oe_n && pad_we_n) begin
        in_data = 1'b0;
        if (cycle - strobe_start != 3 * (1 + wait_states_of(latched_chip))) begin
          fail($sformatf("data phases of %0d cycles with %0d wait states", cycle - strobe_start, wait_states_of(latched_chip)));
        end
        if (pad_cs_n != 2'b11) begin
          fail("chip select still low in the recovery phase");
        end
        if (data_write && !pad_ad_oe) begin
          fail("write data released in the recovery phase");
        end
        recover_start = cycle;
        bus_cycles_checked++;
      end
      if (in_data && pad_cs_n == 2'b11) begin
        fail("chip select high during a data phase");
      end
    end
  end

  // SPI FLASH MODEL
  logic [7:0] flash [0:4095];
  int         flash_bit;
  logic [31:0] flash_command;
  int         flash_reads = 0;

  always @(negedge pad_spi_cs_n) begin
    flash_bit = 0;
    flash_command = '0;
    flash_reads++;
  end

  always @(posedge pad_sck) begin
    if (!pad_spi_cs_n) begin
      if (flash_bit < 32) begin
        flash_command = {flash_command[30:0], pad_mosi};
      end
      flash_bit++;
      if (flash_bit == 32 && flash_command != 32'h0300_0000) begin
        fail($sformatf("flash command 0x%08x", flash_command));
      end
    end
  end

  always @(negedge pad_sck) begin
    if (!pad_spi_cs_n && flash_bit >= 32) begin
      spi_miso = flash[((flash_bit - 32) / 8) % 4096][7 - (flash_bit - 32) % 8];
    end
  end

  task automatic flash_word(input int index, input logic [31:0] value);
    for (int b = 0; b < 4; b++) begin
      flash[4 * index + b] = value[8 * b +: 8];
    end
  endtask

  logic [31:0] image [0:15];

  task automatic flash_image(input int words, input logic [31:0] magic, input logic [31:0] checksum_error);
    logic [31:0] sum;
    sum = '0;
    flash_word(0, magic);
    flash_word(1, 32'(words));
    for (int i = 0; i < words; i++) begin
      image[i] = 32'h1234_0000 + 32'(i * 32'h0101_0101) ^ 32'(i << 7);
      flash_word(2 + i, image[i]);
      sum += image[i];
    end
    flash_word(2 + words, -sum + checksum_error);
  endtask

  // IMEM written by the boot loader
  logic [31:0] imem [0:2047];
  int          boot_writes = 0;

  always @(posedge clk) begin
    if (rst_n && boot_we[0]) begin
      imem[boot_addr[0]] <= boot_wdata[0];
      boot_writes <= boot_writes + 1;
    end
  end

  // TESTS
  logic [31:0] value;
  logic [31:0] rdata;
  logic        err;
  int          start_cycle;
  int          attempt_cycle [$];

  always @(negedge pad_spi_cs_n) attempt_cycle.push_back(cycle);

  // Zero-fill starts again after every domain reset.
  always @(negedge rst_n) zerofill_done = 1'b0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic board_reset();
    #1;
    board_rst_n = 1'b0;
    zerofill_done = 1'b0;
    wait_cycles(5);
    #1;
    board_rst_n = 1'b1;
  endtask

  task automatic boot(input int words);
    wait_cycles(20);
    #1;
    zerofill_done = 1'b1;
    start_cycle = cycle;
    while (!run[0] && cycle - start_cycle < 400000) begin
      @(posedge clk);
    end
    if (!run[0]) begin
      fail("boot never finished");
    end
    for (int i = 0; i < words; i++) begin
      if (imem[i] !== image[i]) begin
        fail($sformatf("IMEM word %0d is 0x%08x, expected 0x%08x", i, imem[i], image[i]));
      end
    end
  endtask

  task automatic test_boot();
    $display("TEST boot: bad magic, bad checksum, good image");
    flash_image(8, 32'h1234_5678, 32'd0);
    attempt_cycle.delete();
    fork
      boot(8);
      begin
        wait (attempt_cycle.size() == 1);
        wait (pad_spi_cs_n);
        flash_image(8, keelson_pkg::BOOT_MAGIC, 32'd5);
        wait (attempt_cycle.size() == 2);
        wait (pad_spi_cs_n);
        flash_image(8, keelson_pkg::BOOT_MAGIC, 32'd0);
      end
    join
    if (attempt_cycle.size() != 3) begin
      fail($sformatf("%0d boot attempts, expected 3", attempt_cycle.size()));
    end else if (attempt_cycle[1] - attempt_cycle[0] < 65536 || attempt_cycle[2] - attempt_cycle[1] < 65536) begin
      fail("boot retried before 65,536 cycles");
    end
    wait_cycles(8);
    if (!pad_spi_cs_n) begin
      fail("flash still selected after boot");
    end
    if (!boot_done[0] || !boot_done_status[0]) begin
      fail("boot done not reported");
    end
    reg_expect(11'h008, 32'hFFFF_FFFF, {4'd0, 12'd8, 8'd2, 7'd0, 1'b1}, "BOOT_STATUS");
  endtask

  task automatic test_registers();
    $display("TEST system registers after reset");
    reg_expect(11'h000, 32'hFFFF_FFFF, 32'h4B45_4C31, "SYS_ID");
    reg_expect(11'h004, 32'hFFFF_FFFF, 32'h1, "RESET_CAUSE");
    reg_expect(11'h00C, 32'hFFFF_FFFF, 32'd132, "PRESCALE");
    reg_expect(11'h104, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TIMER_COMPARE");
    reg_expect(11'h204, 32'hFFFF_FFFF, 32'hFF_FFFF, "WDOG_RELOAD");
    reg_expect(11'h20C, 32'hFFFF_FFFF, 32'hFF_FFFF, "WDOG_COUNT");
    reg_expect(11'h304, 32'hFFFF_FFFF, 32'h3, "UART0_STATUS");
    reg_expect(11'h408, 32'hFFFF_FFFF, 32'd38, "UART1_DIVISOR");
    reg_expect(11'h700, 32'hFFFF_FFFF, 32'hFF, "XBUS_WAIT");
    reg_expect(11'h040, 32'hFFFF_FFFF, 32'h0, "reserved");
    reg_write(11'h000, 32'h1234_5678);
    reg_expect(11'h000, 32'hFFFF_FFFF, 32'h4B45_4C31, "SYS_ID after write");
    if (prescale[0] != 16'd132 || xbus_wait[0] != 8'hFF || reset_cause[0] != 2'b01) begin
      fail("monitor outputs wrong after reset");
    end
  endtask

  task automatic expect_bus(input logic we, input logic [1:0] size, input logic [31:0] address,
                            input logic [31:0] wdata, input logic [31:0] mask, input logic [31:0] expected,
                            input logic expected_err, input string name);
    bus_access(we, size, address, wdata, rdata, err);
    if (!we && ((rdata & mask) != (expected & mask))) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x", name, rdata & mask, expected & mask));
    end
    if (err != expected_err) begin
      fail($sformatf("%s error %0d, expected %0d", name, err, expected_err));
    end
  endtask

  task automatic test_bus();
    int checked;
    $display("TEST external bus: phases, sizes, byte store, check bits");
    reg_write(11'h700, 32'h0000_0021);
    checked = bus_cycles_checked;

    // Word, halfword and byte
    expect_bus(1'b1, 2'd2, SRAM + 32'h100, 32'hCAFE_F00D, 0, 0, 1'b0, "word store");
    expect_bus(1'b0, 2'd2, SRAM + 32'h100, 0, 32'hFFFF_FFFF, 32'hCAFE_F00D, 1'b0, "word load");
    if (stored(1'b1, 20'h80) != {keelson_pkg::ecc22_check(16'hF00D), 16'hF00D} ||
        stored(1'b1, 20'h81) != {keelson_pkg::ecc22_check(16'hCAFE), 16'hCAFE}) begin
      fail("word store left the wrong halfwords");
    end
    expect_bus(1'b1, 2'd1, SRAM + 32'h106, 32'hBEEF_0000, 0, 0, 1'b0, "halfword store");
    expect_bus(1'b0, 2'd1, SRAM + 32'h106, 0, 32'hFFFF_0000, 32'hBEEF_0000, 1'b0, "halfword load");
    expect_bus(1'b0, 2'd0, SRAM + 32'h103, 0, 32'hFF00_0000, 32'hCA00_0000, 1'b0, "byte load");

    // Byte store: read, then write, nothing between
    bus_log.delete();
    expect_bus(1'b1, 2'd0, SRAM + 32'h101, 32'h0000_5A00, 0, 0, 1'b0, "byte store");
    if (bus_log.size() != 2 || bus_log[0].write || !bus_log[1].write || bus_log[0].address != bus_log[1].address) begin
      fail("byte store is not one read followed by one write");
    end
    expect_bus(1'b0, 2'd2, SRAM + 32'h100, 0, 32'hFFFF_FFFF, 32'hCAFE_5A0D, 1'b0, "word after byte store");
    expect_bus(1'b1, 2'd0, SRAM + 32'h102, 32'h0077_0000, 0, 0, 1'b0, "byte store lane 2");
    expect_bus(1'b0, 2'd2, SRAM + 32'h100, 0, 32'hFFFF_FFFF, 32'hCA77_5A0D, 1'b0, "word after lane 2");

    // PROM with its own wait states
    expect_bus(1'b1, 2'd2, PROM + 32'h1F_FFFC, 32'h0102_0304, 0, 0, 1'b0, "PROM store");
    expect_bus(1'b0, 2'd2, PROM + 32'h1F_FFFC, 0, 32'hFFFF_FFFF, 32'h0102_0304, 1'b0, "PROM load");
    if (!memory[0].exists(20'hFFFFE) || !memory[0].exists(20'hFFFFF)) begin
      fail("PROM halfword address wrong");
    end

    // Check bits: single data error, single check-bit error, double error
    memory[1][20'h81] = memory[1][20'h81] ^ 22'h0_0400;
    expect_bus(1'b0, 2'd2, SRAM + 32'h100, 0, 32'hFFFF_FFFF, 32'hCA77_5A0D, 1'b0, "corrected data bit");
    memory[1][20'h80] = memory[1][20'h80] ^ 22'h4_0000;
    expect_bus(1'b0, 2'd1, SRAM + 32'h100, 0, 32'h0000_FFFF, 32'h0000_5A0D, 1'b0, "corrected check bit");
    reg_expect(11'h704, 32'hFFFF_FFFF, 32'd2, "XBUS_CORRECTED");
    memory[1][20'h80] = memory[1][20'h80] ^ 22'h4_0003;
    expect_bus(1'b0, 2'd2, SRAM + 32'h100, 0, 32'h0000_0000, 32'h0, 1'b1, "double error");
    expect_bus(1'b1, 2'd0, SRAM + 32'h100, 32'h0000_0011, 0, 0, 1'b1, "byte store on a double error");
    reg_expect(11'h708, 32'hFFFF_FFFF, 32'd2, "XBUS_DOUBLE");
    if (status[0] != {16'd2, 16'd3}) begin
      fail($sformatf("bus counts on status 0x%08x", status[0]));
    end
    reg_write(11'h704, 32'd0);
    reg_expect(11'h704, 32'hFFFF_FFFF, 32'd0, "XBUS_CORRECTED after clear");
    @(posedge clk);
    #1;
    ring_clear = 1'b1;
    @(posedge clk);
    #1;
    ring_clear = 1'b0;
    reg_expect(11'h708, 32'hFFFF_FFFF, 32'd0, "XBUS_DOUBLE after ring clear");

    // Zero wait states
    reg_write(11'h700, 32'h0000_0000);
    expect_bus(1'b1, 2'd1, SRAM + 32'h200, 32'h0000_1357, 0, 0, 1'b0, "store, no wait");
    expect_bus(1'b0, 2'd1, SRAM + 32'h200, 0, 32'h0000_FFFF, 32'h0000_1357, 1'b0, "load, no wait");
    reg_write(11'h700, 32'h0000_00FF);
    expect_bus(1'b0, 2'd1, SRAM + 32'h200, 0, 32'h0000_FFFF, 32'h0000_1357, 1'b0, "load, 15 waits");
    if (bus_cycles_checked - checked < 20) begin
      fail($sformatf("only %0d bus cycles checked", bus_cycles_checked - checked));
    end
    wait_cycles(3);
    if (!bus_idle[0]) begin
      fail("bus not idle after the accesses");
    end
  endtask

  task automatic test_timer();
    int fired;
    $display("TEST timer interrupt");
    reg_write(11'h00C, 32'd9);
    reg_write(11'h100, 32'd0);
    reg_write(11'h104, 32'd20);
    reg_write(11'h108, 32'd1);
    start_cycle = cycle;
    while (!irq_timer[0] && cycle - start_cycle < 1000) begin
      @(posedge clk);
    end
    fired = cycle - start_cycle;
    if (!irq_timer[0] || fired < 195 || fired > 215) begin
      fail($sformatf("timer interrupt after %0d cycles", fired));
    end
    reg_write(11'h104, 32'd1000);
    wait_cycles(2);
    if (irq_timer[0]) begin
      fail("timer interrupt stays after compare moved");
    end
    reg_write(11'h108, 32'd0);
    reg_write(11'h00C, 32'd132);
  endtask

  task automatic test_uart();
    $display("TEST UART loopback");
    reg_write(11'h308, 32'd5);
    reg_write(11'h408, 32'd5);
    reg_write(11'h40C, 32'd1);
    reg_write(11'h300, 32'h0000_00A7);
    wait_cycles(4);
    reg_expect(11'h304, 32'h3, 32'h1, "UART0_STATUS while sending");
    wait_cycles(10 * 3 * 5 + 60);
    if (!irq_external[0]) begin
      fail("no receive interrupt");
    end
    reg_expect(11'h404, 32'h1F, 32'h07, "UART1_STATUS after receive");
    reg_expect(11'h400, 32'hFF, 32'hA7, "UART1_DATA");
    reg_expect(11'h404, 32'h1F, 32'h03, "UART1_STATUS after read");
    if (irq_external[0]) begin
      fail("interrupt stays after read");
    end

    // Back to back bytes, the second overruns
    reg_write(11'h300, 32'h0000_0011);
    wait_cycles(3);
    reg_write(11'h300, 32'h0000_0022);
    wait_cycles(3);
    reg_write(11'h300, 32'h0000_0033);
    wait_cycles(2 * 10 * 3 * 5 + 100);
    reg_expect(11'h404, 32'h1F, 32'h0F, "UART1_STATUS after overrun");
    reg_expect(11'h400, 32'hFF, 32'h11, "UART1_DATA first byte");
    reg_write(11'h404, 32'h08);
    reg_expect(11'h404, 32'h1F, 32'h03, "UART1_STATUS after clear");

    // Other direction, with a divisor under four
    reg_write(11'h308, 32'd1);
    reg_write(11'h408, 32'd2);
    reg_write(11'h400, 32'h0000_005C);
    wait_cycles(10 * 3 * 4 + 60);
    reg_expect(11'h304, 32'h1F, 32'h07, "UART0_STATUS after receive");
    reg_expect(11'h300, 32'hFF, 32'h5C, "UART0_DATA");

    // Framing error from a break
    #1;
    uart_break = 1'b1;
    wait_cycles(10 * 3 * 5 + 60);
    #1;
    uart_break = 1'b0;
    wait_cycles(60);
    reg_expect(11'h404, 32'h14, 32'h14, "UART1_STATUS after break");
    reg_expect(11'h400, 32'hFF, 32'h00, "UART1_DATA after break");
    reg_write(11'h404, 32'h10);
    reg_write(11'h40C, 32'd0);
    reg_expect(11'h404, 32'h1F, 32'h03, "UART1_STATUS at the end");
  endtask

  task automatic test_gpio();
    $display("TEST GPIO");
    reg_write(11'h500, 32'h0000_01A5);
    reg_write(11'h504, 32'h0000_01F0);
    wait_cycles(4);
    if (pad_gpio != 9'h1A5 || pad_gpio_oe != 9'h1F0) begin
      fail($sformatf("GPIO pads 0x%03x enable 0x%03x", pad_gpio, pad_gpio_oe));
    end
    reg_write(11'h50C, 32'h0000_0008);
    #1;
    gpio_in = 9'h008;
    wait_cycles(12);
    reg_expect(11'h508, 32'h1FF, 32'h008, "GPIO_IN");
    reg_expect(11'h510, 32'h1FF, 32'h008, "GPIO_IRQ_PENDING");
    if (!irq_external[0]) begin
      fail("no GPIO interrupt");
    end
    #1;
    gpio_in = 9'h101;
    wait_cycles(12);
    reg_expect(11'h510, 32'h1FF, 32'h109, "GPIO_IRQ_PENDING, more edges");
    reg_write(11'h510, 32'h0000_0008);
    reg_expect(11'h510, 32'h1FF, 32'h101, "GPIO_IRQ_PENDING after clear");
    if (irq_external[0]) begin
      fail("GPIO interrupt stays after clear");
    end
    reg_write(11'h510, 32'h0000_01FF);
    reg_write(11'h50C, 32'h0);
  endtask

  task automatic test_watchdog();
    logic [31:0] kicked;
    $display("TEST watchdog: kick, expiry waiting for the bus");
    reg_write(11'h00C, 32'd0);
    reg_write(11'h204, 32'd40);
    reg_expect(11'h20C, 32'hFFFF_FFFF, 32'd40, "WDOG_COUNT follows RELOAD");
    reg_write(11'h200, 32'd1);
    reg_write(11'h204, 32'd1000);
    reg_expect(11'h204, 32'hFFFF_FFFF, 32'd40, "WDOG_RELOAD locked");
    wait_cycles(20);
    reg_write(11'h208, 32'h0000_1234);
    reg_write(11'h208, 32'h0000_A5C3);
    reg_read(11'h20C, kicked);
    if (kicked < 36) begin
      fail($sformatf("kick did not reload, count %0d", kicked));
    end

    // A long load is in flight when the count runs out.
    reg_write(11'h700, 32'h0000_00F3);
    wdog_resets = 0;
    bus_access(1'b0, 2'd2, SRAM + 32'h100, 0, rdata, err);
    if (wdog_resets != 0) begin
      fail("watchdog reset before the bus access ended");
    end
    if (!expired_in_bus) begin
      fail("watchdog did not expire during the bus access");
    end
    wait_cycles(10);
    if (wdog_resets != 1) begin
      fail($sformatf("%0d watchdog resets", wdog_resets));
    end
    if (run[0]) begin
      fail("core still running after the watchdog reset");
    end
    reg_expect(11'h004, 32'hFFFF_FFFF, 32'h2, "RESET_CAUSE after watchdog");
    reg_expect(11'h700, 32'hFFFF_FFFF, 32'hFF, "XBUS_WAIT after watchdog");
  endtask

  task automatic test_reset_in_write();
    int held;
    $display("TEST board reset in a write keeps data driven");
    reg_write(11'h700, 32'h0000_0040);
    fork
      bus_access(1'b1, 2'd1, SRAM + 32'h300, 32'h0000_ABCD, rdata, err);
      begin
        wait (!pad_we_n);
        wait_cycles(4);
        #1;
        board_rst_n = 1'b0;
        #1;
        if (pad_cs_n != 2'b11 || !pad_we_n || pad_ale || !pad_oe_n) begin
          fail("strobes not inactive at once on reset");
        end
        held = 0;
        while (pad_ad_oe && held < 10) begin
          @(posedge clk);
          #1;
          held++;
        end
        if (held != 3 || pad_cb_oe) begin
          fail($sformatf("data driven for %0d cycles into reset", held));
        end
        #1;
        xbus_req = 1'b0;
        zerofill_done = 1'b0;
        wait_cycles(3);
        #1;
        board_rst_n = 1'b1;
      end
    join_any
    disable fork;
    #1;
    xbus_req = 1'b0;
    reg_expect(11'h004, 32'hFFFF_FFFF, 32'h1, "RESET_CAUSE after board reset");
  endtask

  // An upset copy is outvoted at once and takes the majority at its next enabled clock.
  task automatic test_upset();
    $display("TEST upset in one copy");
    reg_write(11'h408, 32'd6);
    @(negedge clk);
    injecting = 1'b1;
    force g_copy[2].u_dut.state_q.uart1.divisor = 16'hBEEF;
    force g_copy[1].u_dut.state_q.timer.compare = 32'h0000_0001;
    @(negedge clk);
    release g_copy[2].u_dut.state_q.uart1.divisor;
    release g_copy[1].u_dut.state_q.timer.compare;
    reg_expect(11'h408, 32'hFFFF_FFFF, 32'd6, "UART1_DIVISOR with an upset copy");
    reg_expect(11'h104, 32'hFFFF_FFFF, 32'd1000, "TIMER_COMPARE with an upset copy");
    if (irq_timer[1]) begin
      fail("upset copy raised the timer interrupt");
    end
    wait (refresh[0]);
    @(negedge clk);
    @(negedge clk);
    injecting = 1'b0;
    if (state[0] != state[1] || state[0] != state[2]) begin
      fail("upset not healed by the refresh tick");
    end
  endtask

  initial begin
    for (int i = 0; i < 4096; i++) begin
      flash[i] = 8'hFF;
    end
    latched = 1'b0;
    ale_start = -1;
    recover_start = -1;
    in_data = 1'b0;
    board_reset();

    test_registers();
    test_boot();
    test_bus();
    test_timer();
    test_uart();
    test_gpio();
    test_upset();
    test_watchdog();

    // Boot again after the watchdog, then a board reset in a write
    flash_image(4, keelson_pkg::BOOT_MAGIC, 32'd0);
    boot(4);
    reg_expect(11'h008, 32'hFFFF_FFFF, {4'd0, 12'd4, 8'd0, 7'd0, 1'b1}, "BOOT_STATUS after watchdog");
    test_reset_in_write();

    if (refresh_count < 2) begin
      fail("refresh tick not seen twice");
    end
    if (strobe_checks < 1000) begin
      fail("strobe check hardly ran");
    end
    $display("%0d bus cycles and %0d cycles of pad checks", bus_cycles_checked, strobe_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
