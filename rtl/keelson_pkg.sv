// Memory map, register offsets and check-bit codes shared by the units.
package keelson_pkg;

  // MEMORY MAP
  localparam logic [31:0] IMEM_BASE   = 32'h0000_0000;
  localparam logic [31:0] DMEM_BASE   = 32'h1000_0000;
  localparam logic [31:0] PROM_BASE   = 32'h2000_0000;
  localparam logic [31:0] SRAM_BASE   = 32'h3000_0000;
  localparam logic [31:0] PERIPH_BASE = 32'h4000_0000;

  localparam int IMEM_BYTES   = 8192;
  localparam int DMEM_BYTES   = 4096;
  localparam int XMEM_BYTES   = 2097152;
  localparam int PERIPH_BYTES = 2048;

  localparam int IMEM_BANKS = 8;
  localparam int DMEM_BANKS = 4;
  localparam int BANKS      = IMEM_BANKS + DMEM_BANKS;
  localparam int ROW_BITS   = 8;
  localparam int WORD_BITS  = 39;
  localparam int MACRO_BITS = 48;

  // PERIPHERAL BLOCKS
  localparam logic [10:0] SYS_OFFSET    = 11'h000;
  localparam logic [10:0] TIMER_OFFSET  = 11'h100;
  localparam logic [10:0] WDOG_OFFSET   = 11'h200;
  localparam logic [10:0] UART0_OFFSET  = 11'h300;
  localparam logic [10:0] UART1_OFFSET  = 11'h400;
  localparam logic [10:0] GPIO_OFFSET   = 11'h500;
  localparam logic [10:0] MEMCTL_OFFSET = 11'h600;
  localparam logic [10:0] XBUS_OFFSET   = 11'h700;

  // ADDRESS REGIONS
  // The pipeline decodes the region of a load or store in X and carries it into M1,
  // so that the memory grant does not wait for an address compare.
  typedef struct packed {
    logic imem;
    logic dmem;
    logic xmem;
    logic periph;
    logic own;    // memory controller registers
  } region_t;

  function automatic region_t region_of(input logic [31:0] address);
    region_t region;
    region.imem   = address[31:13] == IMEM_BASE[31:13];
    region.dmem   = address[31:12] == DMEM_BASE[31:12];
    region.xmem   = (address[31:21] == PROM_BASE[31:21]) | (address[31:21] == SRAM_BASE[31:21]);
    region.periph = address[31:11] == PERIPH_BASE[31:11];
    region.own    = region.periph & (address[10:8] == MEMCTL_OFFSET[10:8]);
    return region;
  endfunction

  // Upper field against a constant after a step of -1, 0 and +1 on bits 31:11, returned
  // as {+1, 0, -1}. The field starts low_bit above bit 11, and value holds the constant's
  // bits 31:11.
  function automatic logic [2:0] field_match(input logic [20:0] upper, input int low_bit,
                                             input logic [20:0] value);
    logic [20:0] mask;
    logic [20:0] step;
    logic        below_ones;
    logic        below_zeros;
    logic        same;
    logic        from_below;
    logic        from_above;
    mask        = ~21'd0 << low_bit;
    step        = 21'd1 << low_bit;
    below_ones  = &(upper | mask);
    below_zeros = ~|(upper & ~mask);
    same        = (upper & mask) == (value & mask);
    from_below  = (upper & mask) == ((value - step) & mask);
    from_above  = (upper & mask) == ((value + step) & mask);
    return {below_ones ? from_below : same, same, below_zeros ? from_above : same};
  endfunction

  // Region of base + offset for a sign-extended 12-bit offset, equal to region_of of the
  // sum. Bits 31:11 of the sum are those of the base plus the carry into bit 11 less the
  // sign. Each upper compare is made on the base for all three steps and the carry picks
  // one, which keeps the decode off the 32-bit sum.
  function automatic region_t region_of_offset(input logic [31:0] base, input logic [11:0] offset);
    region_t     region;
    logic [11:0] low;
    logic        carry;
    logic        sign;
    logic [2:0]  imem;
    logic [2:0]  dmem;
    logic [2:0]  xmem;
    logic [2:0]  periph;
    low    = {1'b0, base[10:0]} + {1'b0, offset[10:0]};
    carry  = low[11];
    sign   = offset[11];
    imem   = field_match(base[31:11], 2, IMEM_BASE[31:11]);
    dmem   = field_match(base[31:11], 1, DMEM_BASE[31:11]);
    xmem   = field_match(base[31:11], 10, PROM_BASE[31:11]) | field_match(base[31:11], 10, SRAM_BASE[31:11]);
    periph = field_match(base[31:11], 0, PERIPH_BASE[31:11]);

    // select by the step
    region.imem   = carry ? (sign ? imem[1] : imem[2]) : (sign ? imem[0] : imem[1]);
    region.dmem   = carry ? (sign ? dmem[1] : dmem[2]) : (sign ? dmem[0] : dmem[1]);
    region.xmem   = carry ? (sign ? xmem[1] : xmem[2]) : (sign ? xmem[0] : xmem[1]);
    region.periph = carry ? (sign ? periph[1] : periph[2]) : (sign ? periph[0] : periph[1]);
    region.own    = region.periph & (low[10:8] == MEMCTL_OFFSET[10:8]);
    return region;
  endfunction

  localparam logic [31:0] SYS_ID_VALUE  = 32'h4B45_4C31;
  localparam logic [31:0] BOOT_MAGIC    = 32'h4B45_4C53;
  localparam logic [31:0] WDOG_KEY      = 32'h0000_A5C3;
  localparam logic [7:0]  RING_KEY      = 8'hA5;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1000_5B4B;

  localparam int RING_BITS   = 384;
  localparam int DETECT_GROUPS = 4;

  // MEMORY CHECK BITS
  // Columns of the 7-bit Hsiao code: weight-3 values in increasing order, then weight-5.
  // Data bit j takes column j, word address bit i column 32 + i. Column n is
  // ECC39_TABLE[7n+6:7n]; the table is flat because Icarus takes no array constants.
  function automatic logic [300:0] ecc39_build();
    logic [300:0] table_bits;
    int found;
    table_bits = '0;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        if ($countones(value) == weight && found < 43) begin
          table_bits[7*found+:7] = value[6:0];
          found++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [300:0] ECC39_TABLE = ecc39_build();

  function automatic logic [6:0] ecc39_column(input int n);
    return ECC39_TABLE[7*n+:7];
  endfunction

  function automatic logic [6:0] ecc39_check(input logic [31:0] data, input logic [10:0] word_address);
    logic [6:0] check;
    check = 7'd0;
    for (int j = 0; j < 32; j++) begin
      check ^= data[j] ? ECC39_TABLE[7*j+:7] : 7'd0;
    end
    for (int i = 0; i < 11; i++) begin
      check ^= word_address[i] ? ECC39_TABLE[7*(32+i)+:7] : 7'd0;
    end
    return check;
  endfunction

  // BUS CHECK BITS
  // Columns of the 6-bit Hsiao code: weight-3 values in increasing order; data bit j takes column j.
  function automatic logic [95:0] ecc22_build();
    logic [95:0] table_bits;
    int found;
    table_bits = '0;
    found = 0;
    for (int value = 0; value < 64; value++) begin
      if ($countones(value) == 3 && found < 16) begin
        table_bits[6*found+:6] = value[5:0];
        found++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [95:0] ECC22_TABLE = ecc22_build();

  function automatic logic [5:0] ecc22_column(input int n);
    return ECC22_TABLE[6*n+:6];
  endfunction

  function automatic logic [5:0] ecc22_check(input logic [15:0] data);
    logic [5:0] check;
    check = 6'd0;
    for (int j = 0; j < 16; j++) begin
      check ^= data[j] ? ECC22_TABLE[6*j+:6] : 6'd0;
    end
    return check;
  endfunction

endpackage
