// Unit testbench of the region decode of X against the region of the full sum.
`timescale 1ns / 1ps

module keelson_region_tb;

  import keelson_pkg::*;

  int errors = 0;
  int bases = 0;
  int entered [5][2];  // sums in a region whose base is not, by the step of bits 31:11 (-1, +1)
  int stayed [5];      // sums in a region whose base is too

  localparam string REGION [5] = '{"own", "periph", "xmem", "dmem", "imem"};

  // every 12-bit immediate on one base
  task automatic check_base(input logic [31:0] base);
    for (int value = 0; value < 4096; value++) begin
      logic [11:0] offset;
      logic [31:0] sum;
      region_t     expected;
      region_t     decoded;
      region_t     start;
      int          step;
      offset   = 12'(value);
      sum      = base + {{20{offset[11]}}, offset};
      expected = region_of(sum);
      decoded  = region_of_offset(base, offset);
      start    = region_of(base);
      step     = int'(sum[31:11] - base[31:11]) & 3;
      for (int r = 0; r < 5; r++) begin
        if (expected[r] && start[r]) begin
          stayed[r]++;
        end else if (expected[r] && step != 0) begin
          entered[r][step == 1]++;
        end
      end
      if (decoded !== expected) begin
        if (errors < 20) begin
          $display("FAIL base %08h offset %03h (address %08h): region %05b, expected %05b",
                   base, offset, sum, decoded, expected);
        end
        errors++;
      end
    end
    bases++;
  endtask

  // Bases around each region edge reach across it with some immediates, and past
  // 2 KB from it with none.
  localparam int EDGES = 12;
  localparam logic [EDGES-1:0][31:0] EDGE = {
    IMEM_BASE, IMEM_BASE + IMEM_BYTES,
    DMEM_BASE, DMEM_BASE + DMEM_BYTES,
    PROM_BASE, PROM_BASE + XMEM_BYTES,
    SRAM_BASE, SRAM_BASE + XMEM_BYTES,
    PERIPH_BASE, PERIPH_BASE + 32'(MEMCTL_OFFSET), PERIPH_BASE + 32'(XBUS_OFFSET),
    PERIPH_BASE + PERIPH_BYTES
  };

  localparam int DISTANCES = 13;
  localparam int DISTANCE [DISTANCES] = '{0, 1, 2, 3, 4, 255, 2046, 2047, 2048, 2049, 4095, 4096, 4097};

  // Upper fields of the region compares: 31:13, 31:12, 31:21 and 31:11.
  localparam int FIELDS = 4;
  localparam int FIELD_LOW [FIELDS] = '{13, 12, 21, 11};

  initial begin
    int unused;
    unused = $urandom(7);

    // region edges and small steps either side
    for (int e = 0; e < EDGES; e++) begin
      for (int d = 0; d < DISTANCES; d++) begin
        check_base(EDGE[e] + 32'(DISTANCE[d]));
        if (DISTANCE[d] != 0) begin
          check_base(EDGE[e] - 32'(DISTANCE[d]));
        end
      end
    end

    // The bits between 11 and a field are all ones or all zeros, so the carry into bit
    // 11 or the sign reaches the field, whose value is an edge's, one above or one below.
    for (int trial = 0; trial < 600; trial++) begin
      logic [31:0] base;
      logic [31:0] below;
      int          low_bit;
      int          step;
      low_bit = FIELD_LOW[$urandom_range(FIELDS - 1)];
      step    = $urandom_range(2) - 1;
      below   = (32'd1 << low_bit) - 32'd2048;
      base    = EDGE[$urandom_range(EDGES - 1)] + 32'(step << low_bit);
      base    = ($urandom_range(1) == 1) ? (base | below) : (base & ~below);
      base[10:0] = 11'($urandom);
      check_base(base);
    end

    // anywhere
    for (int trial = 0; trial < 400; trial++) begin
      check_base($urandom);
    end
    check_base(32'hFFFF_FFFF);
    check_base(32'h8000_0000);
    check_base(32'h7FFF_FFFF);

    // every region entered across bit 11 from below and from above
    for (int r = 0; r < 5; r++) begin
      $display("%-6s %7d sums entered from above, %7d from below, %7d already inside", REGION[r], entered[r][0],
               entered[r][1], stayed[r]);
      if (entered[r][0] == 0 || entered[r][1] == 0 || stayed[r] == 0) begin
        $display("FAIL %s not reached from every side", REGION[r]);
        errors++;
      end
    end
    $display("%0d bases, %0d sums, %0d mismatches", bases, bases * 4096, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
