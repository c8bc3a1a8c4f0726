# Keelson-MCU

Keelson-MCU is a radiation-tolerant RV32EM microcontroller for small satellites, built
as one flat chip, `keelson`, in IHP SG13G2 at 133 MHz. Every clocked flop of its
function is held in three copies that each load the majority of the three, on clock
trees offset by 0.5 ns, so an upset heals at the flop's next enabled clock. 8 KB of
instruction memory and 4 KB of data memory sit in twelve 256x48 SRAM macros with SEC-DED
check bits over data and address, scrubbed in the background. The chip has a 16-bit
external SRAM and PROM bus with check bits, SPI boot, timer, watchdog, two UARTs, GPIO,
a register ring for the disagreement counters and a JTAG TAP with memory BIST, on 77
pads.

![Placed layout](runs/layout.png)

PLACEHOLDER_RESULTS

## Documents

- `doc/spec.rst`: the specification (structure, triple redundancy, pipeline, memories,
  clocks and resets, floorplan and budgets)
- `doc/interface.rst`: pads, resets, memory map, registers, bus cycle, boot format, ring
  frame, TAP, traps, and what happens where requests meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/model_check.rst`: the Murphi models of the memory masters and the pipeline
- `doc/testplan.rst`, `doc/model.rst`: the testbench and the reference model
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2
kit (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. The test programs are assembled with GNU binutils for RISC-V (Debian package
`binutils-riscv64-linux-gnu`), and `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command and CI: reference-model self-test, image check, unit benches, `signoff run --only lock,design,bench`, mutants, the flow through placement with `signoff run --early` and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff` |
| `make images` | Assembles `tests/cases/*.S` and computes the expected signatures |
| `make synth`, `make floorplan`, `make place` | Flow stages; each is redone only when the content of its inputs changed |
| `make model` | The Murphi models (outside CI) |
| `make signoff` | Every sign-off check on the built design |

`build/` holds every result and can be a link to a cache folder.
