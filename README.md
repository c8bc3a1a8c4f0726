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

![Placed layout of r12, the RTL and flow of commit adef37a](runs/layout.png)

## Status

Not signed off. The RTL is complete at full size and passes its testbench; since commit
b586ad1 the redirect into fetch is registered (a taken branch or jump takes six cycles from its X to its target's X), since
2cfa8fb the load and fetch bank selects are decoded a stage early and the timer and
external interrupt lines are registered in the core (an interrupt is taken one cycle
later), since 9704e40 a misaligned jump, branch or access traps from M1, one cycle
after it leaves X, and since 5defb1f CSR writes and mret take effect from M1, with D
holding the next instruction for one cycle behind a CSR write. Placement is
timing-driven, and placed timing misses the clock by 2.05 to 3.01 ns across the
placements of t15 to t24, where near-equal netlists land up to 1.0 ns apart (runs/t15_select_and_irq.rst, runs/t20_target_and_traps.rst). t20 (commit
01c5e79: D's branch target in a parallel-prefix adder, the subtract select decoded in D)
read -2.99 ns with TNS cut from -3,933 to -2,876 ns against t19; with the comparison out of
the trap and count paths (9704e40) and the wrong-path kill registered (766b3a2), t22 reads
-2.16 ns (TNS -2,549 ns). With CSR writes from M1 (5defb1f),
t24 reads -2.53 ns (TNS -2,360 ns): the CSRs left the critical range (-1.93 ns over 634
endpoints to -0.98 ns over 30), while the pipeline, load and fetch groups placed 0.3 to
0.5 ns worse (runs/t24_csr_writes_in_m1.rst). Since d45f7b8 the clock tree costs about
0.5 ns of setup against placement, where it had cost 2 to 3 ns: on t22's placement the
repaired tree reads -2.61 ns (t25), and the current RTL's -2.89 ns (t27, TNS -3,971 ns),
led by core fetch into D/X and load data into W (runs/t23_tree_insertion.rst). The committed
floorplan (21edba0) faces the lower IMEM row south and places at a density of 0.55; after
the clock tree the routing step's global route ends without overflow, but the design
does not yet route in detail: t19's first round of detailed routing reached 80% after
2 h 42 min at eight threads with 206,848 violations and was stopped, and r11's had left
435,514. r11 went on to a GDS without signal wires, and the whole sign-off command and
the own checks ran once on it (SIGNOFF FAIL, every miss in `signoff/pending`). The checks
that need no wires pass there: bench, gate-level bench on the final netlist (MBIST
through the TAP included), coverage, mutants, equivalence, RTL match, structure,
crossings, size, placement, macros, grid and goals. The timing, power, IR and antenna
checks found nothing to extract, and routing, DRC and LVS fail on the missing wires, one
VDD-VSS short at a pad strap and the GatPoly density (runs/r11_first_full_pass.rst); a
test stream of t22 clears the last two (runs/t22_stream_drc.rst). On
2026-12-22 the committed flow, rebuilt from an empty build folder, placed exactly as
t24, and t31 (95238af, D's branch-target offset from the decoder's J-or-B choice) placed
at -2.14 ns (TNS -1,577 ns; runs/t30_target_offset.rst). Since 2d5bb47 copy C's voters
take its own state, the latest of the three, on the multiplexer's fast input; since
80336bf placement repairs a second time after the rebuffer chains are removed and
legalized; and since c3d8b86 the SEC-DED outcome comes from the weights of the
syndrome's halves instead of an OR of 39 column compares (84 cells fewer); since 550e97d
a repair buffer of a copy stays in the band nearest to where repair put it. t37, the
RTL of c3d8b86 with the flow of 550e97d, places at -1.50 ns (TNS -719 ns), led by copy
C's bank select through copy A's load correction into W.
On t37's placement the tree, trim and repair end at -1.83 ns (TNS -1,842 ns) with no
hold violation; the trim still misses tree S's and C's skew and the fast-corner windows
(runs/t32_voter_order.rst). Since e71992f every net with 64 or more reset loads gets a
buffer tree after global placement, where placement's repair had strung each copy's
reset through up to 17 buffers in series (recovery -1.07 ns on t37). t42, the RTL of
c3d8b86 with that flow, places at -1.33 ns (TNS -571 ns),
with no reset path left (placed twice, with the same figures), and after the tree, trim
and repair reads -1.77 ns (TNS -1,606 ns) with no hold violation, while the own offset
check fails twelve skew and window items on that tree (runs/t41_late_inputs.rst). Four band sets in place of two lengthened the route by about
2 m and raised the congestion probe's overflow by half or more (t38 to t40,
runs/t38_band_sets.rst), and kit multiplexers that take the ALU sum, the MUL/DIV result
or the load data last gained nothing over t42 (t41, t43, t44). Strips of 20 um in
place of 30 raised the probe's overflow on the placement from 35,244 to 38,785 (t45), so
none of these is in main. On t42 the worst path to 361 of the 1,401 violating endpoints
started at W's valid bit, which reached the pipeline through buffer ladders that
timing-driven placement builds for fanout. Since 20ef8dd the W trap is W's error bit
alone, M1's request to the memory controller leaves through one registered bit and the
register-bank refresh no longer waits for a cycle free of write-back; since 6a414c5 the
fields of M1 to W load without their valid condition; since 4e2accd the multiplier
takes its digit from the low register instead of a multiplexer on the step count; since
aae4533 placement ends with a third repair that only resizes; since 4955fca a byte or
halfword load is aligned ahead of its correction, each bit flipped by a compare of the
syndrome with its column; and since 45fd322 X's bypass sources are gated by one code bit
each. t57, the tree of 45fd322, places at -0.96 ns (TNS -113 ns, 496 violating
endpoints), led by the branch decision in X (-0.96 ns),
core fetch (-0.88 ns) and the register bank's refresh through port 0 (-0.84 ns); the load
data into W is at -0.44 ns (runs/t46_fanout_bits.rst). Taking the detectors' A xor B from
copy A's voters saved 3,148 cells but lengthened every voter XOR net of copy A and placed
at -3.36 ns (t46), and balanced fanout trees in place of placement's ladders were worse
before repair (t52), so neither is in main. Since 0ee922a (t63's RTL and flow) the late
input of each leading path meets the early logic in the last gate or leaves the path:
the MUL/DIV state loads as D issues, X's region comes from the base and the immediate,
the register bank's value passes one multiplexer into D/X, the next head's source fields
come from the uncorrected fetch answer with a one-cycle recheck after a correction, the
DMEM scrubber waits on the IMEM scrubber's request, and M3's bank select is held three
times; placement's third repair is undone when its legalization leaves WNS worse. t63
places at -0.70 ns (TNS -51 ns over 234 endpoints), led by
copy C's bypass code through X (-0.70 ns) and the load data into W (-0.62 ns); t61,
without the load path change, placed at -0.64 ns (runs/t58_late_inputs_last.rst). RTL
freeze is not declared, since placed timing still calls for RTL changes. Since adef37a
the tree's repair also repairs hold in scan shift, where each scan input enters its chain
through an AND with ``test_mode``, and the stage stops on a hold miss in either mode; the
ring's snapshot and write fields keep their values through either side's reset; the
hand-off views are timed with propagated clocks and checked against the timer; antennas
are repaired after global and after detailed routing, and the routing stage stops on any
left; and the copies' pad registers are listed as clocked apart for sign-off's clock
check. r12, the RTL and flow of adef37a, places at -0.88 ns and after the tree and
repair reads -1.23 ns of setup in func, with hold met in func and scan shift at both
corners, where t65 (the RTL and flow of 5d50144) had read -4.27 ns of scan-shift hold
(runs/r12_scan_hold.rst). Figures name their run or commit; the run records are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on the RTL | every run passes, 40 s in all | 11 of 11 runs pass (16 of 16 items); 24.6 s of run time at d645a02 with the binaries alternated on a busy machine, not measured again since | `signoff --only lock,design,bench`, CI rehearsals of 80336bf and 550e97d |
| Dependent ALU instructions | CPI at most 1.0 | 1.0 | bench `workload` |
| Load to use | at most 4 cycles | 4 | bench `workload` |
| MUL | 4 to 16 cycles | 16 (MUL_BITS = 2) | bench `workload`, r01 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (two survivors, the two that the test plan lists, which no input can show) | `signoff --only mutants` in the CI rehearsal of 425a3d6 (also at 45fd322); earlier draws from 01c5e79 to c3d8b86 |
| Coverage | 90% lines and branches | lines 97.3%, branches 96.6% | `signoff --only coverage` in the CI rehearsal of 425a3d6; 97.2% and 96.7% at 45fd322; 98.5% and 97.3% at c3d8b86 |
| Size | at most 96,000 logic cells | 95,179 (planned 32,000) | synthesis of t63 (0ee922a, runs/t58_late_inputs_last.rst); 95,402 at 45fd322 (t57), 95,535 at c3d8b86 (t36) |
| Starting utilization | 52% | 52.0% (core 2,880 x 1,587.60 um, die 3,618.00 x 2,328.48 um, 8.42 mm2) | outline of t63's netlist (0ee922a); a 1,580.04 um core at 45fd322 (t57) |
| Setup at 133 MHz, slow corner, placed | WNS 0 (133 MHz closed in every mode and corner) | -0.70 ns (TNS -51 ns, t63 at 0ee922a); -0.64 ns in t61 without the load path change; -0.96 ns (TNS -113 ns) at 45fd322 (t57); -0.98 ns at aae4533 (t54), -1.33 ns at e71992f (t42), -1.50 ns with the flow of 550e97d (t37), -2.14 ns at 95238af (t31) | t63 and t61 (runs/t58_late_inputs_last.rst), t57 (runs/t46_fanout_bits.rst), t42 (runs/t41_late_inputs.rst) |
| Hold, placed | 0 | -0.28 ns slow, -0.71 ns fast (no hold repair before the tree) | t63 (place report); -0.32 and -0.72 ns in t57; -0.30 and -0.72 ns in t42, -0.33 and -0.74 ns in t37 |
| Global-route overflow at placement | 0 | 0 at the platform's adjustment of 0.05 (t63, t61); 3 in t57; 0 in t54, t42, t37 and t36, 25,291 at 0.3 (t20); 0 and 19,362 (t19) | t57 and t42 (place reports), t20, t19 (runs/t20_target_and_traps.rst, runs/t15_select_and_irq.rst) |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL, no failure (constrained 26, sdc 31, exceptions 3 items) | CI rehearsal of 425a3d6 (19 min 45 s, clean clone, empty HOME); 45fd322 (19 min 23 s); e71992f (22 min) |
| Floorplan and scan targets | pass | pass: starting utilization 51.9%, 60.7% placed, closest copies of a flop 37.8 um (t19, the lower IMEM row facing south); 63.8% after repair and 45.4 um on r10's tree; pass on r11's final database | `scripts/check_floorplan.tcl` on t19's placement, r10's repaired tree and r11's final database |
| Scan shift through every chain | passes | passes in a simulation without delays, which shows each chain's order and connections only: four chains of 2,617, 2,617, 2,617 and 1,673 flops through the scan input gates and hold delay cells, three runs (r12's repaired tree); 2,546, 2,546, 2,546 and 1,661 flops on r11's final netlist. Hold in scan shift rests on the tree repair's timing of mode `scan_shift` below and on sign-off's hold check in that mode, which has not run on a routed database | `scripts/scan_shift_sim` on r12's repaired tree and r11's final netlist |
| Hold in scan shift after the tree | 0 at both corners | 0 slow, 0 fast (r12, placement parasitics); -4.27 ns slow and -2.16 ns fast on t65's tree, before the flow repaired it | `make cts-repair` (cts-hold-check), r12 and t65 (runs/r12_scan_hold.rst) |
| Pad paths of each copy after the tree | slack 0 or better, three-cycle budgets (Specification, Budgets) | setup -0.28, -0.59 and -0.77 ns slow for copies A, B and C; hold met at both corners (r12); t65: -0.25, -0.35 and -0.59 ns | cts-hold-check's report, r12 and t65 (runs/r12_scan_hold.rst) |
| Hand-off timing models | every clock-to-output, setup and hold arc within 0.1 ns of the timer with propagated clocks | pass on a copy of t65's tree without wires, where views written the old way failed 168 items (copy C's `uart0_tx` clock-to-output 4.76 ns against 7.25 ns); not yet made from a routed database | `scripts/check_views` (runs/r12_scan_hold.rst) |
| Scan capture through a gate held shut | the 67 flops behind it keep their bits | pass, three random starts | `scripts/scan_capture_sim` on r11's final netlist |
| clk flops behind a unit clock gate | at least 90%, at most two levels | 99.8% behind a gate, 98.9% behind a unit gate, two levels at most | `scripts/check_gating` on r11's final netlist |
| Control outputs after reset, four-state | none unknown | none unknown | `scripts/reset_sim` on r11's final netlist |
| Clock roots | four roots on the pad net, no cell on two trees | pass | `make clock-roots`, synthesized and placed netlists of c508214's RTL |
| Idle and partial-load power | at most 15% and 40% of full load | fail: 21.1% and 40.3% of 68.5 mW on t25's repaired tree (placement parasitics, typical SRAM view: an estimate), against 23.3% and 42.0% of 74.6 mW on t19's tree, whose trim chains and trunks ahead of the unit gates carried about 90% of idle power | `scripts/power_ratio` on t25's tree (runs/t23_tree_insertion.rst) and t19's (runs/t20_target_and_traps.rst) |
| Static IR drop at 1.25 times full load | 2% per rail | pass as an estimate: VDD 0.94%, VSS 1.55% at 74.4 mW (r11's final database with every supply pin connected, global-route parasitics, typical SRAM view, VSS fed at five points); sign-off's own IR check found no extracted wire | `scripts/ir_map` with r11's workload activity (runs/r11_ir_map.png) |
| Copy offsets, windows and skew | B - A and C - B 500 +/- 25 ps slow, windows at least 50 ps, skew 250 ps | fail on t42's tree: offsets met at the slow corner (B - A 515, C - B 485 ps), windows 280 and 224 ps slow, 34 ps (B - A) typical, -93 and -5 ps fast; skew S 379, A 255, B 264 ps slow, S 288, A 263, C 275 ps typical, S 338, A 280, C 323 ps fast, twelve failing items. On t37's tree six items failed: offsets met at the slow corner (B - A 520, C - B 491 ps), windows 360 and 334 ps slow, 137 and 150 ps typical, -20 and 24 ps fast; skew S 326, A 155, B 155, C 250 ps slow, S 258 and C 271 ps typical, C 285 ps fast (t37's tree; t36's: S 335 ps slow, fast windows -35 and 32 ps) | `scripts/check_clock_offsets` on the trees of t42 and t37, the trim reports of t37 and t36 (runs/t41_late_inputs.rst, runs/t32_voter_order.rst) |
| Clock roots on the built tree | four roots, no cell on two trees | pass, with ten SRAM antenna diodes on clock nets noted (the check counted them as data pins until cc7b902) | `scripts/check_clock_roots` on r11's final database |
| Hold after the tree | 0 | 0 at both corners in func and in scan shift (r12); 0 at both corners in the repair's own report, with 1,302 hold buffers (t42); 1,314 in t37, 698 in t36, 1,441 in t34, 2,244 in t27 | t42 (runs/t41_late_inputs.rst), t37, t36 and t34 (runs/t32_voter_order.rst), t27 (RTL of 5defb1f) |
| Setup after the tree | WNS 0 (133 MHz closed in every mode and corner) | -1.77 ns, TNS -1,606 ns (t42, RTL of c3d8b86, flow of e71992f); -1.83 ns, TNS -1,842 ns with the flow of 550e97d (t37); -2.29 ns at 80336bf (t36); -2.47 ns at 2d5bb47 (t34); -2.89 ns at 5defb1f (t27); -5.16 ns in t20, whose copy C ran 7.1 ns behind the pad | t42 (runs/t41_late_inputs.rst), t37, t36 and t34 (runs/t32_voter_order.rst), t27 (runs/t23_tree_insertion.rst), t20 |
| Global-route overflow after the tree | 0 | 40,636 in a probe at 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, 36,264 of it in the bands (t42's tree); 44,675 in that probe at 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, 40,369 of it in the bands (t37's tree); 0 after 15 rounds at the routing step's 0.05, 29,230 in a probe at 0.3 (t19); 2,225 nearly all vertical through the lower IMEM row (r10) | t42 (runs/t41_late_inputs.rst), t37 (runs/t32_voter_order.rst), t19 (commit 21edba0), r10 |
| Clock-domain crossings | every crossing listed with a scheme | pass: 14 of 14 items on r12's repaired tree (adef37a, the ring's new handshake), and on r11's final netlist; the entries of kind "other" (board and TAP resets into the clock cells and the TAP, first I/O sampling stages) stand on their reasons | `signoff run --only crossings,structure` on r12's repaired tree (runs/r12_scan_hold.rst), `signoff run` on r11's final netlist |
| Gate-level bench, synthesized and final netlists, MBIST through the TAP among them | every run from three random starts and all ones | pass, 22 of 22 | `signoff run` on r11's final netlist (RTL of 22eca88) |
| Equivalence and RTL match | proved | pass (equiv 6 of 6, rtl 6 of 6, with test_mode = 0) | `signoff run` on r11's final netlist |
| Every sign-off check, three modes and corners | SIGNOFF PASS | not run since r11, since no routed database exists and the routing stage now stops on antenna violations left after detailed routing. SIGNOFF FAIL on r11's GDS without signal wires: 15 checks pass; timing, power, IR and antenna find no extracted wire; routing and LVS fail on 134,689 open nets and one VDD-VSS short at a pad strap; DRC fails on GatPoly global density and the old VDD pad straps (TopVia2, TopMetal2), while Activ density now passes with the decap cells | `signoff run`, r11 (runs/r11_first_full_pass.rst, `signoff/pending`) |

The size check passes with 821 cells to spare (t63), so the next RTL change must pay
for its own cells; X's outputs taking the sum last (t62) cost 794 of them and are not in
main.

## Open

- Scan shift setup: -2.15 ns at the slow corner (r12, the path as read in r12a) on the bound of one clk
  period that the crossing constraints put on every asynchronous input, from `rst_n`
  through the reset filter and the clk domain's ready level into the ring port's
  snapshot registers, as t65 did at -1.86 ns. It is reported by the tree's repair and
  not repaired (runs/r12_scan_hold.rst).
- Pad paths: the three-cycle budgets do not yet absorb the copies' offset at the slow
  corner. In t65 copy C's GPIO output enable reached its pad 0.59 ns late: its register
  is clocked 5.03 ns after the pad, and 2.8 ns of wire and buffers and 4.4 ns of pad
  into 8 pF follow. Repair after the tree works only the worst paths.
- Hand-off views: the timing models have not met real parasitics, since nothing is
  routed. The timing model writer gives the bidirectional pads (`mem_ad`, `mem_cb`,
  `gpio`) no arcs, so the views say nothing of the bus data pads, and inputs that only a
  crossing bound constrains are listed by the check but not compared.
- Antennas: the repair after detailed routing (`flow/detail_route.tcl`, which takes the
  decap cells out around each round and puts back those whose sites stay free) has run
  on a small test design only. On t65's tree the global route's repair took 576
  violating nets to one in three rounds (462 diodes, 414 jumpers, 0.03 ns of WNS), and
  the repair diodes join no fence group. `make final` and `make gds` stop until detailed
  routing ends without an antenna violation.
- Ring: the capture acknowledge's extra cycle, metastability, and the clk domain
  dropping its acknowledge within one rclk period are argued from the design; the unit
  bench `keelson_ring_tb` runs without delays. A watchdog reset clears the ring port's
  CLEAR flag while the disagreement counters, which only the pin reset clears, load from
  it on the same clock; whether that reset's path to them is timed was not checked.
- Timing now (t63, 0ee922a): WNS -0.70 ns, TNS -51 ns over 234 endpoints. Copy C's
  bypass code into X leads (-0.70 ns, 116 endpoints: the voter, the select's fanout, the
  bypass AND-OR, the operand multiplexers, the adder and X's result into M1), then M3's
  load data into W (-0.62 ns, 51) and M3's SEC-DED outcome into the event counters
  (-0.43 ns); nothing else reaches -0.12 ns. Taking the sum, the MUL/DIV result and the
  branch condition into X's registers at their last gate removed the bypass paths from
  the list in t62 but let X's operation field and MUL/DIV's step count lead (-0.78 and
  -0.73 ns) and cost 794 logic cells, which the size bar does not leave (t64: 96,073).
  The load path change (three bank selects, the extension folded into the output gate)
  did not show in one placement (t63 -0.62 ns, t61 -0.51 ns without it). An adder of
  inverting cells was slower once placed, since IHP's o21ai and nor2 come only in weak
  sizes (t58 to t60). Placement's third repair is undone when it leaves WNS worse (t62:
  -0.80 ns against -0.78 ns before it); in t63 and t64 it was kept
  (runs/t58_late_inputs_last.rst).
- Timing (t57, the tree of 45fd322): WNS -0.96 ns, TNS -113 ns over 496 endpoints.
  The pipeline's own paths lead (-0.96 ns, 112 endpoints): copy B's bypass code through
  the operand multiplexer, the adder's sum, the branch condition and the redirect into
  X's live bit, the redirect and the target. Then core fetch from the memory controller's
  fetch answer (-0.88 ns, 120), the register bank's refresh state through port 0's
  address and read multiplexer (-0.84 ns, 25), zero-fill into the macros (-0.70 ns) and
  core fetch into D/X (-0.51 ns); the load data into W is at -0.44 ns. Legalization after
  each repair costs 0.1 to 0.85 ns of WNS (t56: -0.79 ns when its second repair ended,
  -1.64 ns legalized), and placements of netlists a few cells apart land up to 0.8 ns
  apart (t54 and t55), so a change worth less than that is not resolved by one
  placement. Placement's buffer ladders (each buffer seven loads and the next buffer)
  stay, since balanced trees (t52) and the resizer's gain-based buffering (a probe) were
  both worse before repair. The size limit leaves 598 cells. The congestion probe (0.65
  on Metal2, 0.5 on Metal3, 0.15 above) overflows by 44,872 on t57's placement, 39,873 of
  it in the bands, against 32,870 on t54's and 35,244 on t42's; which of t55 to t57's
  changes, or which placement, raised it is not analysed (runs/t46_fanout_bits.rst).
- Timing (t42, RTL of c3d8b86): WNS -1.33 ns over 1,401 endpoints, led by the load data
  into W (copy C's M3 bank select, the bank multiplexer, the syndrome, correction and
  alignment, 8.22 ns against 6.89 ns required) and the paths from W's valid bit; the
  disagreement detectors' A xor B taken from copy A's voters (t46) saved 3,148 cells and
  placed at -3.36 ns, since each voter XOR then also drove a detector gate in a strip
  (runs/t41_late_inputs.rst, runs/t46_fanout_bits.rst).
- Timing (t12 to t24): the worst groups of t19 were load data into W, core fetch into D,
  X into the redirect target and the CSRs, memory-controller fetch and the voted request
  to the macros, between -2.6 and -2.9 ns, each crossing from copy C, which launches
  1.0 ns after copy A's clock. t20 took core fetch into D from -2.85 to -2.14 ns with a
  parallel-prefix target adder, and 9704e40 and 766b3a2 took X into the CSRs from -2.99
  to -1.93 ns (t22). t22's worst groups are load data into W (-2.16 ns), X into the
  redirect target and D/X (-2.09), memory-controller fetch (-1.93) and the voted request
  to the macros (-1.90). Left open: the load and fetch paths, whose SEC-DED check and
  correction sit between the voted bank select and the core (the second W cycle of t22l
  below is built and placed on a branch, not in main); the
  operand bypass through the adder into the redirect target; and the request paths from
  W's trap flag to the macros and the pin echo check. 5defb1f took X into the CSRs to
  -0.98 ns over 30 endpoints (t24), the minstret count's cancel through its ripple; the
  carry-select form that removes it costs about 470 cells. In t24 the pipeline group
  reads -2.38 ns, led by MUL's first cycle into ``m1_result``, the advance of X into the
  D/X registers and the ``jalr`` target's 1.2 ns of wire to the target flops. After the
  tree (t27) core fetch into D/X leads at -2.89 ns: D's decode of the offset, the target
  adder and ten gates in series for the carry into the upper target bits. Placements of netlists that differ by a few hundred cells came
  out up to 1.0 ns apart, so a single placement does not resolve a change worth less
  than that. Full-width bands stay, since side-by-side sets were worse (t11: -3.70 ns,
  overflow 43,244) (runs/t24_csr_writes_in_m1.rst, runs/t20_target_and_traps.rst,
  runs/t15_select_and_irq.rst, runs/t11_side_by_side.rst).
- Load correction in a second W cycle (t22l, branch trial/t22l-load-correction) took
  load data into W from -2.16 to -1.36 ns, but moved the SEC-DED outcome into the
  events and scrubbers to -1.82 ns and costs 697 cells, which the size limit leaves no
  room for beside 5defb1f (runs/t22l_load_correction.rst).
- Timing-driven global placement stopped on the shared reset net of 01c5e79's netlist
  (RSZ-2008, wire step options empty, an internal error of the tool's rebuffering). The
  shared reset nets are held from its repair and out of its timing (7b8e47b) and are
  buffered by the repair after it.
- A 0.6 ns slew limit ahead of repair helped TNS but not WNS once legalized (t4, r07b);
  r07b read -3.56 ns and -5,217 ns against t3a's -3.11 and -5,815, so it may be dropped.
- Clock trees: since d45f7b8 each copy gate has a buf_16 for its trunk, the trim
  balances each tree to its own latest branch with buffer chains, in front of the clock
  gates where it can, and the lines set the offsets. Copy A's mean arrival fell from 5.80
  to 3.56 ns and the chains from 2,354 to 1,113 cells (t25), and the tree costs 0.45 ns of
  setup where t20's cost 3 ns. The means meet their targets (B - A 507, C - B 513,
  S - A 14 ps), but trees A and S are 354 and 343 ps wide at the slow corner and the
  typical and fast windows between A and B stay closed (first review, finding 4): copy
  A's pipeline branch swung between chain and none in every round, since a chain delays
  by about twice its steps behind a tree leaf. The trim now scales each correction by the
  chain's measured delay and takes eight rounds, which settled trees A, B and C within
  127 ps at the slow corner on t22's netlist (t28; t27 on t24's netlist, with five rounds,
  left tree A at 407 ps); tree S is 332 to 373 ps wide from three SRAM clock pins, its
  line ends about 60 ps early, and the fast windows stay under 50 ps. The tree builder
  balances no gated branch against another (1,001 warnings CTS-0179), which leaves 1.6 to
  1.7 ns of spread for the trim (runs/t23_tree_insertion.rst,
  runs/t20_target_and_traps.rst).
- Routing (r10, r11): global routing leaves 2,225 of overflow, nearly all vertical
  through the gaps of the lower IMEM row and the pocket east of it, and one round of
  detailed routing then took 3 h 24 min and left 435,514 violations (r11). The global
  route of those runs used the platform's adjustment of 0.05, which leaves the detailed
  router no spare tracks; at 0.3 the placed design of t12 overflowed by 39,575, most of
  it in the middle of the bands, where the placer had packed the cells. Commit 21edba0
  places at a density of 0.55 and faces the lower IMEM row south, which brought that
  figure to 19,362 (t19). After t19's tree and repair the routing step's global route
  (0.05) ends without overflow, and a probe at 0.3 overflows by 29,230; detailed routing
  of t19 reached 80% of its first round after 2 h 42 min at eight threads with 206,848
  violations and was stopped. The routing step itself still adjusts by 0.05
  (flow/route_setup.tcl), and the bands' congestion has to come down before detailed
  routing can end: at 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which halve detailed
  routing on smaller designs of this kit, t22's placement overflows by 40,790, 37,594 of
  it in the bands (runs/t23_tree_insertion.rst).
  Hold after the tree is -0.50 ns slow, -0.26 ns fast on t19, where the repair after
  legalization of 155b9ef ran for the first time and found nothing within its margin;
  the difference is not analysed.
- Fill density: decap cells in the free sites ahead of detailed routing brought the
  global Activ density over its minimum (r11). Since ba709b3 the own chip fill reaches
  up to the seal ring's own shapes and carries a 2.4 um GatPoly bar: a test stream of t22
  reads 16.37% GatPoly and 38.21% Activ with every Activ and GatPoly fill rule clean,
  against 14.46% GatPoly before (runs/t22_stream_drc.rst). Not yet through sign-off.
- VDD pad straps: r11's floorplan predates 6345926 and carries a VDD-VSS short at the
  east strap and TopVia2 and TopMetal2 errors. On a test stream of t22 the straps of
  6345926 and a401bfc pass the kit's TopVia1 to TopMetal2 rules; since a401bfc every east
  and west strap has vias of its own, and the floorplan stops on any VDD-VSS touch on the
  top metals (runs/t22_stream_drc.rst). Not yet through sign-off.
- Sign-off's routing check counts the 61 signal pads' own TopMetal2 pin shapes as nets
  above Metal5 (a 'tool:' row in `signoff/pending`); no signal wire of the design is
  above Metal5.
- Idle power misses its bar once the tree is in: 21.1% idle and 40.3% partial on t25's
  tree, 23.3% and 42.0% on t19's. With the shorter insertion of d45f7b8 the chains ahead
  of the unit gates are fewer, but the buf_16 trunks ahead of the gates toggle in every
  cycle; moving chain cells behind the gates measured 19.8% and 39.4% in a stand-alone
  trial on t19's tree and is not in the flow.
- Scan shift mode: a single scan-enable net feeds all four trees.
- The bus-hold flops of `keelson_clocks` sit outside the fences. VSS has five feed
  points against VDD's ten in the IR map, since the feed report finds one TopMetal2
  overlap per VSS pad.
- Mutants: two survivors of the current draw (RTL of c3d8b86) that no input can show,
  with their reasons in the test plan: copy B's load/store grant with its merge flag
  stuck at 0, and the BIST start edge's flop without its reset. Earlier draws also left
  copy C's voter on an ``x_b`` bit, which could show only in the exact disagreement count
  after a freeze of C, and the BIST fail flag without reset, which needs a case with a
  faulty macro that the top bench cannot make.
- The gate-level power check counts toggles itself, since Verilator stops with an
  internal error whenever it traces the netlist with the bench; the counted activity is
  set in OpenROAD by command, not read from a dump. The glitch filters' delay cell,
  sg13g2_dlygate4sd3_1, carries a 0.25 ns delay in simulation, so the tree and the trim
  never use it; hold repair may, since it only makes data later.
- The kit's seal ring script takes the die's height as its width; the GDS stage passes
  the two crosswise and checks the ring against the die (320c0c1). The kit's extra DRC
  rules are left out, as at a release.
- CI time: rehearsals on a clean clone with an empty HOME passed for e71992f in 22
  minutes with three placements beside it, for 550e97d in 19 minutes and for 80336bf in 19 minutes on this session's machine, with placements and
  trees running beside them, and for 95238af in 22 minutes; earlier machines took 42 to 62 minutes (commits 28c1fe8 to
  8f29766), against the 20-minute aim. The lock is not compared in a clone without the
  locked limits beside it (N/A).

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
| `make test` | The test command and CI: reference-model self-test, image check, unit benches, `signoff run --only lock,design,bench`, coverage, mutants, the flow through placement (in `build/flow-ci`, without the placement timing repair) with `signoff run --early` and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff` |
| `make images` | Assembles `tests/cases/*.S` and computes the expected signatures |
| `make synth`, `make floorplan`, `make place` | Flow stages; each is redone only when the content of its inputs changed |
| `make cts`, `make trim`, `make cts-repair`, `make route`, `make final`, `make gds` | The back-end stages: clock tree below the hand cells, trim of the delay lines (`TRIM_STRICT=0` goes on past a missed target), repair after the tree in func and scan shift (the stage fails on a hold miss in either mode), global and detailed routing each with antenna repair (the stage fails if the router's last antenna check finds a violation), fill and GDS, seal ring and chip fill |
| `make views` | Hand-off views in `build/views`: sealed GDS, netlist, LEF and DEF, and for each corner the SPEF and a timing model timed with propagated clocks; each mode's constraints written flat with propagated clocks; the models checked against the timer by `scripts/check_views` (not run yet: nothing is routed) |
| `make model` | The Murphi models (outside CI) |
| `make gating-check`, `make reset-sim`, `make clock-roots` | Clock-gating share, four-state reset simulation and clock-root trace on a netlist (`NETLIST=...`, outside CI) |
| `make scan-capture-sim`, `scripts/scan_shift_sim` | Scan capture through a gate held shut, and shifts through every chain, on the placed netlist (outside CI) |
| `make clock-offsets`, `make ir-map`, `make power-ratio` | Copy offsets per corner on the tree, IR drop at 1.25 times full load, idle and partial-load power (outside CI) |
| `make signoff` | Builds through `gds`, then runs every sign-off check |

`build/` holds every result and can be a link to a cache folder.
