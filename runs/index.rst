Keelson-MCU runs
================

Each run that decided something has a record beside this table. Times are at the slow
corner unless marked; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - 1a2e843
     - flat synthesis, MUL_BITS 2, 4, 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - 41,913 to 42,818 cells (copies merged)
   * - r02
     - 1a2e843, 57c3612
     - synthesis, size check
     - \-
     - \-
     - \-
     - \-
     - \-
     - 104,880 then 92,266 logic cells
   * - r03
     - cf7d105
     - placement, repair_design, early sign-off
     - -16.67
     - -45,999
     - -0.35 (fast -0.75)
     - 53
     - \-
     - 104,385 cells, 54.3% of 2,880 x 1,538.46 um
   * - r04 (r6)
     - 9ef102a RTL, flow of 6e6e595 without scan stitching
     - placement, repair_timing
     - -5.94
     - -17,184
     - -0.37 (fast -0.76)
     - 1,753
     - \-
     - 107,913 cells, 54.4% of 2,880 x 1,576.26 um
   * - r05c
     - 11fa824
     - placement with scan stitching, repair_timing, early sign-off
     - -6.52
     - -19,412
     - -0.29 (fast -0.72)
     - 29
     - \-
     - 109,329 cells, 54.6% of 2,880 x 1,576.26 um
   * - t2
     - 3e654fc
     - placement (wirelength-driven)
     - -5.79
     - -15,912
     - -0.34 (fast -0.74)
     - 34
     - \-
     - 109,426 cells, 54.7%
   * - t1
     - c508214 RTL, timing-driven placement
     - placement
     - -3.22
     - -6,696
     - -0.28 (fast -0.71)
     - 19
     - \-
     - 121,730 cells, 57.6%
   * - t3a
     - cae686e
     - placement (timing-driven)
     - -3.11
     - -5,815
     - -0.30 (fast -0.72)
     - 17
     - \-
     - 121,434 cells, 57.6%
   * - t4
     - 907d213
     - placement, slew repaired after legalization
     - -3.74
     - -6,603
     - -0.30 (fast -0.72)
     - 55
     - \-
     - 127,147 cells, 59.6%
   * - r07b
     - 51db257 (tree step of 42f7ad2)
     - placement, clock tree, trim, repair after the tree
     - -5.10 (placed -3.56)
     - -9,177 (placed -5,217)
     - -0.23 (fast -0.11)
     - \-
     - \-
     - trim adds 1,168 cells
   * - r07a
     - c508214 RTL and placement, back end of 51db257
     - clock tree, trim, repair after the tree, global route
     - -5.87
     - -18,024
     - -0.008 (fast 0.000)
     - 800
     - \-
     - 1,522 hold buffers, 1,458 trim cells
   * - r08
     - 22eca88, b3fe858 (r07b's placement)
     - clock tree without the filter cell, trim; repair after the tree failed to legalize
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,467 hold buffers not placed (DPL-0017)
   * - r09
     - r07b's tree, routing of 0a4cccb
     - global route, stopped in its repeated rounds (GRT-0273)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r10
     - r08's tree, trim and repair of a79ea29, routing of 0e5179c and 95bd337
     - trim, repair after the tree, global route; detailed routing not ended
     - -4.63
     - -9,443
     - -0.51 (fast -0.19)
     - 2,225
     - \-
     - 2,592 hold buffers, 1,749 trim cells
   * - t10
     - 3f286ff on r08's tree
     - trim only, each tree to its own latest branch
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,112 trim cells, tree S 345 ps late
   * - t11
     - 22eca88 RTL, flow of 04572d5 with band sets side by side (not adopted)
     - placement
     - -3.70
     - -7,550
     - -0.30 (fast -0.68)
     - 43,244
     - \-
     - 132,028 cells, 61.7%
   * - r11
     - r10's global route, routing of 632dbcf and 04572d5 (RTL of 22eca88)
     - one round of detailed routing, stopped in the second; GDS without signal wires; whole sign-off run
     - \-
     - \-
     - \-
     - 2,225
     - 435,514 after the first round (not kept); sign-off DRC: GFil.g, TM2.b, TV2.a, TV2.b
     - 110,350 decap cells
   * - t12
     - b586ad1 RTL (registered redirect), flow of e7bd5e8
     - placement
     - -2.58
     - -3,941
     - -0.30 (fast -0.72)
     - 8
     - \-
     - 126,925 cells, 59.4%
   * - t12 again
     - 4e2ccd6, four threads
     - placement
     - -2.58
     - -3,941
     - -0.30 (fast -0.72)
     - 8 (39,575 at 0.3)
     - \-
     - 126,925 cells, 59.4%
   * - t15
     - 32fbeaa RTL, flow of 4e2ccd6
     - placement
     - -2.18
     - -2,741
     - -0.31 (fast -0.73)
     - 40 (50,811 at 0.3)
     - \-
     - 125,734 cells, 59.6%
   * - t16
     - t15 with the lower IMEM row facing south
     - placement
     - -2.05
     - -2,855
     - -0.31 (fast -0.72)
     - 48 (53,924 at 0.3)
     - \-
     - 125,523 cells, 59.5%
   * - t17
     - cdec4a9 RTL, flow of 4e2ccd6
     - placement
     - -3.01
     - -4,107
     - -0.32 (fast -0.73)
     - 27
     - \-
     - 126,413 cells, 59.4%
   * - t18
     - 2cfa8fb RTL, lower IMEM row facing south
     - placement
     - -2.74
     - -3,528
     - -0.31 (fast -0.73)
     - 50 (52,663 at 0.3)
     - \-
     - 126,292 cells, 59.4%
   * - t19
     - 21edba0 (density 0.55)
     - placement
     - -2.87
     - -3,933
     - -0.33 (fast -0.73)
     - 0 (19,362 at 0.3)
     - \-
     - 130,215 cells, 60.7%
   * - t19 tree
     - 21edba0, cts-repair and global route
     - clock tree, trim, repair after the tree, global route
     - -3.87 (-5.54 at global route)
     - -6,617 (-8,195)
     - -0.50 (fast -0.26)
     - 0 (29,230 at 0.3)
     - \-
     - 1,073 hold buffers
   * - t19 routing
     - 21edba0, detailed routing
     - first round of detailed routing, stopped at 80% after 2 h 42 min
     - \-
     - \-
     - \-
     - \-
     - 206,848 violations at 80%
     - \-
   * - t20
     - 01c5e79, with 7b8e47b's placement flow
     - placement
     - -2.99
     - -2,876
     - -0.39 (fast -0.77)
     - 0
     - \-
     - 128,913 cells, 60.4%
   * - t21
     - 9704e40
     - placement
     - -2.29
     - -3,194
     - -0.33 (fast -0.74)
     - 0 (22,688 at 0.3)
     - \-
     - 129,357 cells, 60.5%
   * - t22
     - 766b3a2
     - placement
     - -2.16
     - -2,549
     - -0.32 (fast -0.73)
     - 0
     - \-
     - 129,131 cells, 60.5%
   * - t22 stream
     - t22's placement; straps of a401bfc, fill of ba709b3
     - GDS without signal wires, seal ring and fill; the kit's deck in parts
     - \-
     - \-
     - \-
     - \-
     - main deck and density deck: Pad.fR and the SRAM's off-grid Metal1 pins only (GatPoly 16.37%, 14.46% before)
     - 124,462 decap cells
   * - t24
     - 5defb1f
     - placement
     - -2.53
     - -2,360
     - -0.27 (fast -0.71)
     - 0
     - \-
     - 128,372 cells, 60.3%
   * - t22l
     - 85d4e9e (branch trial/t22l-load-correction, not in main)
     - placement
     - -2.13
     - -2,561
     - -0.36 (fast -0.75)
     - 6
     - \-
     - 129,210 cells, 60.4%
   * - t23
     - t22's placement, tree and trim of d45f7b8 with delay-cell chains
     - tree, trim, repair
     - -2.75
     - -4,372
     - 0 (fast -0.001)
     - \-
     - \-
     - 2,851 hold buffers, 676 chain cells
   * - t25
     - t22's placement, tree and trim of d45f7b8 without the scaled chain correction
     - tree, trim, repair
     - -2.61
     - -4,152
     - 0 (fast 0)
     - \-
     - \-
     - 1,115 hold buffers, 1,113 chain cells
   * - t26
     - t22's placement, tree and trim of d45f7b8
     - tree, trim, repair
     - -2.82
     - -4,289
     - 0 (fast -0.008)
     - \-
     - \-
     - 2,287 hold buffers, 1,113 chain cells
   * - t27
     - 5defb1f (t24's placement), tree and trim of d45f7b8
     - tree, trim, repair
     - -2.89
     - -3,971
     - 0 (fast 0)
     - \-
     - \-
     - 2,244 hold buffers, 1,370 chain cells
   * - t28
     - t22's placement, trim of 56258fb
     - trim
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,109 chain cells; skew S 373, A 100, B 105, C 127 ps
   * - t30
     - 8f4d381 (trial branch)
     - placement
     - -2.12
     - -1,878
     - \-
     - \-
     - \-
     - 96,062 logic cells, over the limit (runs/t30_target_offset.rst)
   * - t31
     - 95238af
     - placement
     - -2.14
     - -1,577
     - \-
     - \-
     - \-
     - 95,619 logic cells (runs/t30_target_offset.rst)
   * - t32
     - 2d5bb47
     - placement
     - -2.13
     - -1,671
     - \-
     - \-
     - \-
     - 95,619 logic cells; copy C's voters take their own state on the fast input (runs/t32_voter_order.rst)
   * - t33
     - trial, not in main
     - placement
     - -1.62
     - -1,215
     - \-
     - \-
     - \-
     - 96,060 logic cells, over the limit (runs/t32_voter_order.rst)
   * - t34
     - 2d5bb47, flow of 21826b3
     - placement
     - -2.12
     - -1,215
     - \-
     - \-
     - \-
     - second repair after legalization (runs/t32_voter_order.rst)
   * - t34
     - same
     - tree, trim and repair
     - -2.47
     - -2,816
     - 0 (both corners)
     - \-
     - \-
     - 1,441 hold buffers, 1,731 chain cells; skew S 334, A 187, B 289, C 297 ps
   * - t35
     - trial, not in main
     - placement
     - -2.13
     - -1,671
     - \-
     - \-
     - \-
     - net weights up to 5: same global placement as t32, stopped
   * - t36
     - 80336bf
     - placement
     - -1.64
     - -947
     - \-
     - \-
     - \-
     - 95,535 logic cells (runs/t32_voter_order.rst)
   * - t36
     - same
     - tree, trim and repair
     - -2.29
     - -2,227
     - 0 (both corners)
     - \-
     - \-
     - 698 hold buffers, 1,090 chain cells; skew S 335, A 161, B 156, C 130 ps
   * - t37
     - c3d8b86's RTL, flow of 550e97d
     - placement
     - -1.50
     - -719
     - \-
     - \-
     - \-
     - new copy cells join the nearest band of their copy (runs/t32_voter_order.rst)
   * - t37
     - same
     - tree, trim and repair
     - -1.83
     - -1,842
     - 0 (both corners)
     - \-
     - \-
     - 1,314 hold buffers, 1,129 chain cells; skew S 325, A 155, B 155, C 250 ps
   * - t38
     - trial, not in main (RTL of c3d8b86)
     - placement, congestion probe
     - -3.66
     - -3,360
     - \-
     - 86,883 at 0.65/0.5/0.15
     - \-
     - four band sets (runs/t38_band_sets.rst)
   * - t39
     - trial, not in main
     - placement, congestion probe
     - -1.81
     - -2,405
     - \-
     - 69,016 at 0.65/0.5/0.15
     - \-
     - four band sets, IMEM side of the memory controller in the third
   * - t40
     - trial, not in main
     - placement, congestion probe
     - -2.45
     - -3,868
     - \-
     - 75,252 at 0.65/0.5/0.15
     - \-
     - as t39, copy A's bands 40% of each set
   * - t42
     - c3d8b86's RTL, flow of the reset-tree commit
     - placement
     - -1.33
     - -571
     - -0.30 (fast -0.72)
     - 0
     - \-
     - 127,747 cells, 60.3%; reset nets get buffer trees (runs/t41_late_inputs.rst)
   * - t42
     - same
     - tree, trim and repair
     - -1.77
     - -1,606
     - 0 (both corners)
     - 40,636 at 0.65/0.5/0.15
     - \-
     - 1,302 hold buffers, 1,614 chain cells; skew S 379, A 255, B 264, C 218 ps
   * - t41
     - trial, not in main
     - placement
     - -2.15
     - -937
     - \-
     - \-
     - \-
     - ALU sum on a kit multiplexer last, MUL/DIV ahead of it (runs/t41_late_inputs.rst)
   * - t43
     - trial, not in main
     - placement
     - -1.46
     - -764
     - \-
     - \-
     - \-
     - t41 with MUL/DIV last, and t42's reset trees; 95,434 logic cells
   * - t44
     - trial, not in main
     - placement
     - -1.53
     - -858
     - \-
     - \-
     - \-
     - t43 with the load data last in W's result
   * - t45
     - trial, not in main
     - placement, congestion probe
     - -1.35
     - -552
     - \-
     - 38,785 at 0.65/0.5/0.15 (t42's placement 35,244)
     - \-
     - strips of 20 um instead of 30
   * - t46
     - trial, not in main
     - placement
     - -3.36
     - -1,002
     - \-
     - \-
     - \-
     - detectors' A xor B from copy A's voters, 92,387 logic cells; voter XOR nets 4 times longer (runs/t46_fanout_bits.rst)
   * - t49
     - 20ef8dd
     - placement
     - -1.23
     - -475
     - -0.35 (fast -0.75)
     - 0
     - \-
     - 128,214 cells, 60.4%; W trap from its error bit, m1_access, refresh without a free cycle
   * - t50
     - 6a414c5
     - placement
     - -1.07
     - -370
     - -0.32 (fast -0.73)
     - 0
     - \-
     - 127,581 cells, 60.5%; stage fields without their valid condition, 94,654 logic cells
   * - t51
     - c3d8b86's RTL, flow of aae4533
     - placement
     - -1.30
     - -311
     - -0.30 (fast -0.72)
     - 0
     - \-
     - 127,747 cells, 60.7%; a third repair that only resizes
   * - t52
     - trial, not in main
     - placement, stopped after the first repair
     - -1.49
     - -1,396
     - \-
     - \-
     - \-
     - balanced fanout trees in place of placement's ladders (t42 at that point: -1.39, -755)
   * - t53
     - 4e2accd
     - placement
     - -0.88
     - -154
     - -0.34 (fast -0.74)
     - 0
     - \-
     - 126,638 cells, 60.3%; the multiplier's digit from the low register, 94,772 logic cells
   * - t54
     - aae4533
     - placement
     - -0.98
     - -95
     - -0.34 (fast -0.74)
     - 0
     - \-
     - 126,638 cells, 60.5%; t53 with the third repair
   * - t55
     - trial, not in main alone
     - placement
     - -1.13
     - -292
     - \-
     - \-
     - \-
     - t54 with three kit AND gates for the load's extension bits
   * - t56
     - 4955fca
     - placement
     - -1.73
     - -162
     - \-
     - \-
     - \-
     - t55 with the low half of a load aligned ahead of its correction; load data into W -0.49 ns
   * - t57
     - 45fd322
     - placement
     - -0.96
     - -113
     - -0.32 (fast -0.72)
     - 3
     - \-
     - 127,820 cells, 60.7%; X's bypass sources gated by one code bit each, 95,402 logic cells (runs/t46_fanout_bits.rst)
   * - t58
     - 8a23fba (trial branch)
     - placement
     - -1.03
     - -101
     - -0.30 (fast -0.72)
     - 6
     - \-
     - 127,974 cells, 60.8%; adder of inverting cells, DMEM scrub read off the IMEM grants, 95,356 logic cells (runs/t58_late_inputs_last.rst)
   * - t59
     - 9603517 (trial branch)
     - placement
     - -1.22
     - -104
     - -0.38 (fast -0.76)
     - 2
     - \-
     - 126,410 cells, 60.7%; t58 with the MUL/DIV preload and X's region from the base, 95,516 logic cells
   * - t60
     - b101ff0 (trial branch)
     - placement
     - -1.21
     - -118
     - -0.31 (fast -0.72)
     - 0
     - \-
     - 125,911 cells, 60.5%; t59 with D's operands and the fetch recheck, 95,134 logic cells
   * - t61
     - 04c3633 (trial branch)
     - placement
     - -0.64
     - -33
     - -0.30 (fast -0.72)
     - 0
     - \-
     - 126,401 cells, 60.5%; t60 with main's adder, 95,026 logic cells
   * - t62
     - f59ee44 (trial branch)
     - placement
     - -0.78
     - -113
     - -0.36 (fast -0.75)
     - 0
     - \-
     - 125,762 cells, 60.2%; t61 with X's outputs taking the sum last and the third repair's undo, 95,820 logic cells
   * - t63
     - 0ee922a (RTL and flow of t63)
     - placement
     - -0.70
     - -51
     - -0.28 (fast -0.71)
     - 0
     - \-
     - 127,107 cells, 60.5%; t61 with the load path, the undo and the CSR test, 95,179 logic cells, core 2,880 x 1,587.60 um
   * - t64
     - 93e984a (trial branch)
     - placement
     - -0.81
     - -46
     - -0.28 (fast -0.71)
     - 0
     - \-
     - 126,711 cells, 60.4%; t62 with the load path, 96,073 logic cells, over the size bar
   * - t65
     - 5d50144 (RTL and flow of t63)
     - placement; tree, trim and repair
     - -0.70 placed; -1.27 after the tree
     - -51 placed; -735 after the tree
     - func 0; scan shift -4.27 (fast -2.16), not repaired by that flow
     - 0
     - \-
     - 127,107 cells placed, as t63
   * - r12a
     - first attempt at adef37a (integration branch)
     - placement; tree, trim and repair
     - -0.88 placed; -3.51 after the tree
     - -313 placed; -1,376 after the tree
     - func 0; scan shift -0.004 (fast)
     - 0
     - \-
     - 126,839 cells placed; scan hold delay on the GPIO pads' own nets
   * - r12
     - adef37a
     - placement; tree, trim and repair
     - -0.88 placed; -1.23 after the tree
     - -154 placed; -923 after the tree
     - func 0; scan shift 0 (fast 0); -3.96 (fast -2.01) before its repair
     - 0
     - \-
     - 127,140 cells, 60.4%; 95,180 logic cells; scan input gates, ring nets held
