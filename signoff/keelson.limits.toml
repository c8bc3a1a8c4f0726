kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000: synthesis settings alone move the count by half

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 50.0               # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rclk"]
modes = ["func", "scan_shift", "mbist"]
period_ns = 40.0               # ring, 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "scan_shift", "mbist"]
period_ns = 100.0              # JTAG, 10 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS
# Memory bus, SPI, UART and GPIO are three-cycle paths of clk, timed at the pad.
[[timing.port]]
name = ["mem_*", "spi_*", "uart*", "gpio*"]
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
load_ff = 8000                 # flight board, inside the kit's bidirectional pad tables (10 pF)
against = "pin"

[[timing.port]]
name = ["ring_di", "ring_do", "ring_sel"]
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
load_ff = 8000
against = "pin"

# LAYOUT
[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times full-load power; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                 # the chip is filled

# THROUGHPUT
[[goal]]
figure = "bench_alu_cpi"       # cycles per instruction in a chain of dependent ALU instructions
max = 1.0

[[goal]]
figure = "bench_load_use_cycles"
max = 4

[[goal]]
figure = "bench_mul_cycles"    # 32 / MUL_BITS, for 2 to 8 bits a cycle
min = 4
max = 16
