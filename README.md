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

## Status

Not signed off. The RTL is complete at full size and passes its testbench; the design is
placed but misses timing by far, and no clock tree, routing or GDS exists yet. Figures
come from commit cf7d105 unless a row says otherwise; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes | 11 of 11 runs pass | `signoff --only lock,design,bench` |
| Dependent ALU instructions | CPI at most 1.0 | 1.0 | bench `workload` |
| Load to use | at most 4 cycles | 4 | bench `workload` |
| MUL | 4 to 16 cycles | 16 (MUL_BITS = 2) | bench `workload`, r01 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `signoff --only mutants`, commit 6bb98ae |
| Coverage | 90% lines and branches | lines pass, branches 89.2% | `signoff --only coverage`, commit 6bb98ae |
| Size | at most 96,000 logic cells | 92,266 (planned 32,000) | r02 |
| Starting utilization | 52% | 51.9% (core 2,880 x 1,538.46 um) | r03 |
| Setup at 133 MHz, slow corner, placed | WNS no worse than -0.38 ns | -16.67 ns | r03 |
| Hold, placed | 0 | -0.35 ns slow, -0.75 ns fast | r03 |
| Global-route overflow at placement | 0 | 53 | r03 |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL, no failure | r03 |
| Floorplan and scan targets | pass | pass | r03 |
| Copy offsets, skew, idle and partial-load power, IR drop, DRC, LVS | see the limits | not run: no clock tree or routing yet | |

## Open

- Timing: the memory grant, the M1 hold and the fetch request form one combinational
  chain across the core and the memory controller (r03); the RTL must be cut before the
  clock tree is built.
- The bus-hold flops of `keelson_clocks` sit outside the fences, so the copy-separation
  check does not cover them; the hand-made VDD pad straps are not DRC-checked.
- Branch coverage is 0.8 points short; four mutants survive, with their reasons in the
  test plan.
- Scan chains are not stitched, and the scan shift simulation, the four-state reset
  simulation, the clock offset, clock-gating, power, IR and separation scripts are not
  written yet.
- Not run: the clock tree, routing, GDS, and every sign-off check beyond lock, design,
  bench, mutants, coverage, size and the early checks. The Makefile has no target for the
  hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) yet, since nothing is routed.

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
