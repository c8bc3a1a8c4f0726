t65 and r12: scan-shift hold, the ring handshake and the views
===============================================================

t65 is the RTL and flow of 5d50144 rebuilt from an empty build folder on this session's
machine, at four threads, through placement and the tree, trim and repair of that
commit. r12 is the RTL and flow of adef37a through the same stages: the ring handshake
kept through resets, the ring's large nets held from placement's repair, the scan input
gates, and the repair and check of hold in scan shift. Neither was routed. The views
check and the antenna repair after global routing were measured on copies of t65's
repaired tree.

t65: the flow of 5d50144
------------------------

The placement repeated t63 to the last digit (WNS -0.696 ns, TNS -51.089 ns, 127,107
cells). The trim missed its skew targets as before (tree S 386 ps slow) and the repair
after the tree ended at -1.267 ns of func setup (TNS -735 ns) with no hold miss in func.
The new check of the repaired tree (``make cts-hold-check``, run on t65's database with
the scripts of adef37a) reads the same database in each mode::

   scan_shift_final_hold_wns_slow_ns = -4.270
   scan_shift_final_hold_wns_fast_ns = -2.164
   scan_shift_final_setup_wns_slow_ns = -1.858
   func_final_port_setup_copy_a_slow_ns = -0.246
   func_final_port_setup_copy_b_slow_ns = -0.354
   func_final_port_setup_copy_c_slow_ns = -0.591
   miss: scan_shift_final_hold_wns_slow_ns = -4.270
   miss: scan_shift_final_hold_wns_fast_ns = -2.164

The scan-shift hold misses are the scan inputs: ``gpio[0..3]`` change at the pad just
after the clk edge, and the first flop of each chain is clocked a whole tree later. With
the GPIO sampling stages' D pins still timed, the fast corner's TNS was -33.9 ns; with
the scan-shift exception on them, -7.2 ns, all on the chains' SCD pins. The exception's
proof reads SCE at a constant 1 on all 27 sampling flops, and fails (0 of 27) with the
scan enable's case analysis taken out of a copy of the constraints.

The pad paths of each copy miss setup at the slow corner. The worst, copy C's output
enable of ``gpio[0]``::

   u_copy_c/u_periph/u_gpio/gpio_oe_o[0]/CLK        5.03
   .../Q (sdfrbpq_1)                        0.66    5.69
   u_pads/u_vote_gpio0_oe/.../X (mux2_2)    0.40    6.09
   eight wire and repair buffers            2.42    8.51
   u_pads/u_pad_gpio0/pad                   4.38   12.89
   data required time (22.55 - 0.25 - 10.00)       12.30
   slack                                           -0.59

Scan-shift setup missed on the crossing bound of one clk period from ``rst_n`` through
the reset filter into the ring port's snapshot registers.

r12a: the first attempt
-----------------------

The first run with the ring's new handshake stopped in timing-driven global placement::

   [CRITICAL RSZ-2008] buffering pin u_ring/_2011_/Y: wire step options empty

``u_ring/_2011_`` is a nand2_2 with 356 loads, the ring's frame load select. Its nets of
64 or more loads are now held from that repair like the large reset nets and get buffer
trees after global placement (FLW-0962: four nets), and r12a placed at -0.881 ns (TNS
-313 ns, 126,839 cells). Its tree repair had no scan input gate: repair in scan shift put
eight delay cells on the pad's own net, ahead of both the chain and the GPIO sampling
stage, and func then read -3.51 ns on the GPIO inputs' crossing bound (``gpio[3]``
through the pad, the delay cells and the sampling multiplexer into ``sample_o[3]``),
against -2.56 ns before the scan-shift session. Scan-shift hold ended at -0.004 ns at
the fast corner after two rounds of repair and legalization. Hence the scan input gates,
the exception at the GPIO sampling stages and up to three rounds.

r12
---

r12 placed at -0.884 ns (TNS -154 ns, hold -0.28 ns slow and -0.71 ns fast before repair),
127,140 cells at 60.4%, global-route overflow 0 at the report's adjustment, 95,180 logic
cells (t63: 95,179). The four chains passed the placement check through their scan input
gates (2,617, 2,617, 2,617 and 1,673 flops). The repair after the tree, in func and then
in scan shift, read (slow corner unless marked)::

   after_setup_wns_slow_ns = -1.227                  (func, post_cts.tcl)
   scan_shift_before_hold_wns_slow_ns = -3.962
   scan_shift_before_hold_wns_fast_ns = -2.013
   [INFO FLW-0963] Scan shift hold repair round 1: worst hold slack 0.038 ns.
   func_final_setup_wns_slow_ns = -1.227             (TNS -922.8 ns, -918.4 before)
   func_final_hold_wns_slow_ns = 0.000               (fast 0.000)
   scan_shift_final_hold_wns_slow_ns = 0.000         (fast 0.000)
   scan_shift_final_setup_wns_slow_ns = -2.145
   scan_shift_gpio_sampling_sce_held = 27 of 27
   func_final_port_setup_copy_a_slow_ns = -0.279
   func_final_port_setup_copy_b_slow_ns = -0.593
   func_final_port_setup_copy_c_slow_ns = -0.771
   hold: pass

With the scan input gates the scan-shift session left func setup where it was (WNS the
same, TNS 4.4 ns worse), where r12a's had cost 0.95 ns. The scan-shift hold TNS before
repair was -13.2 ns slow and -6.9 ns fast, all on the chains. Pad hold was met with
0.10 ns or more for every copy at the fast corner. Scan-shift setup still misses at
-2.15 ns on the crossing bound from ``rst_n`` through the reset filter and the clk
domain's ready level into the snapshot registers' D pins, the path read in r12a. Func setup after the tree is
-1.23 ns against t65's -1.27 ns, within the spread between placements.

The sign-off command's crossings and structure checks ran on r12's repaired tree, from
a scratch copy of the configuration whose database is ``4_cts.odb``::

   PASS  structure    6 of 6 items passed, 28 s
   PASS  crossings    14 of 14 items passed, 39 s

``scripts/scan_shift_sim`` on the same database shifted through every chain, through
the scan input gates and the hold delay cells, in a simulation without delays::

   scan shift passed: 9524 flops in chains of 2617, 2617, 2617, 1673, 3 runs

The crossings check verifies structure only and notes that the data's stability is left
to the bench, which for the ring is the unit bench ``keelson_ring_tb``.

Views
-----

The views check (``scripts/check_views``) was run on views written from a copy of t65's
repaired tree, which has no wires, so without parasitics. Views written by the old
``flow/views.tcl`` failed 168 items, every clock ideal in all three modes and 52 arcs a
corner; the new ones pass. Slow corner, ns:

.. list-table::
   :header-rows: 1

   * - Arc (copy)
     - Old model
     - New model
     - Timer, propagated
   * - ``uart0_tx`` clock to output (C)
     - 4.762
     - 7.253
     - 7.253
   * - ``mem_ale`` clock to output (A)
     - 4.506
     - 7.282
     - 7.282
   * - ``spi_miso`` setup (A)
     - 4.148
     - 1.384
     - 1.384
   * - ``spi_miso`` hold (B)
     - -3.569
     - -0.861
     - -0.861

Antennas after global routing
-----------------------------

A global route of a copy of t65's repaired tree at four threads, with the repair of
the routing stage, took 26 minutes (pin access 11, routing 5) and ended without
overflow. It found 576 violating nets; three rounds of 3.6, 1.9 and 2.0 minutes added
414 jumpers and 462 diodes and left one. Setup at the global route read -3.06 ns (TNS
-1,812 ns) against -3.03 ns (-1,779 ns) without the repair. The repair after detailed
routing has run on the kit's small test design only, where it took 30 forced
violations to none.

Not run
-------

Detailed routing, the GDS, the views from a routed database and the sign-off command:
detailed routing has not converged on this design (r11), and the routing stage now
stops on any antenna violation left after it. The sign-off clock check with the copies'
offset entry, the crossings check with the new ring reasons and the timing of mode
``scan_shift`` with extracted parasitics wait for a routed database.
