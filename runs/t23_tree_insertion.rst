t23 and t25: clock insertion, trim targets and hoisted chains
=============================================================

These trials take t22's placement (RTL of 766b3a2) through the tree, the trim and the
repair after it, with the tree and trim scripts of this record. Figures are at the slow
corner with placement parasitics unless marked.

Why t20 lost 3 ns at the tree
-----------------------------

Path reports of t20's repaired tree (the worst path and the worst path into the CSRs)
showed where the time went:

- Copy C's registers were clocked 7.1 ns after the pad and copy A's 5.5 ns after it. With
  5% OCV on both trees the 1.0 ns offset between C and A grew to 1.6 ns on every path from
  C into A. The insertion came from the trim's base (its latest branch, set by line C's
  five delay cells), 1.5 to 2.1 ns of chain in front of every unit gate, the copy gate
  (a size-1 cell) driving the trunk at 1.0 ns of slew, and line C's last delay cell driving
  the 600 um wire to its gate (0.84 ns).
- The worst endpoint, IMEM bank 7's echo clock gate (-5.16 ns), had its chain below the
  gate, since its registers spread over more than 100 ps and the trim split the branch.
  The gate's clock then arrived 3.5 ns before its registers', and the enable, launched from
  copy C, had 1.8 ns to get there.

Changes
-------

- A buf_16 beside each copy gate drives its trunk (flow/cts.tcl), so the tree starts
  below it.
- The trim first cuts lines B and C to one buf_8, which also drives the wire to the copy
  gate, and balances each tree's branches to that tree's own latest branch. The lines then
  set the offsets, and tree A or S gets a line of its own where the others cannot come
  earlier.
- A split branch stays as a hoist that carries the delay its branches share, so chains
  stand in front of the gates where they can.
- Chains are buffers (buf_2, buf_1, buf_4), which scale between corners as the tree does;
  delay cells shrink to a third at the fast corner. t23 still used delay cells.
- From t25 on, the tree's own buffers are fixed for the trim, a tree's target follows
  its latest branch that has no chain to shorten, the lines are trimmed a second time
  after legalization, and a line's end cell takes whichever of buf_4, buf_8 and buf_16
  brings it nearest.
- Timing repair after the tree takes out chains of repair buffers. In t23 the setup
  repair had strung 49 buf_1 cells in series on one path, which read -3.93 ns after hold
  repair against -2.35 ns before it. With the chains removed (80 cells) the same tree
  ended at -2.75 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t20 (fc1e22f's trim)
     - t23
     - t25
   * - Spread before the trim, A (ns)
     - 2.26
     - 1.73
     - 1.73
   * - Mean arrival A, C (ns)
     - 5.80, 6.80
     - 3.55, 4.62
     - 3.56, 4.58
   * - Chain cells
     - 2,354
     - 676
     - 1,113
   * - Mean B - A, C - B, S - A (ps)
     - 489, 510, -1
     - 522, 542, 36
     - 507, 513, 14
   * - Skew S, A, B, C slow (ps)
     - 142, 156, 159, 241
     - 277, 373, 339, 205
     - 343, 354, 127, 224
   * - Windows A to B, B to C: slow, typical, fast (ps)
     - 371 and 319, 17 and 56, -202 and -164
     - 148 and 253, -22 and 88, -132 and -34
     - 218 and 380, -3 and 155, -117 and 1
   * - Hold buffers
     - 3,523
     - 2,851
     - 1,115
   * - Setup after the repair, WNS / TNS (ns)
     - -5.16 / -5,438
     - -2.75 / -4,372
     - -2.61 / -4,152
   * - Hold after the repair, slow and fast (ns)
     - 0, 0
     - 0, -0.001
     - 0, 0

t26 repeats t25 with the chain corrections scaled by each chain's measured delay
(committed in d45f7b8). The trim report of the slow corner, and the repair after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - t25
     - t26
   * - Skew S, A, B, C slow (ps)
     - 343, 354, 127, 224
     - 367, 117, 132, 235
   * - Skew S, A, B, C typical (ps)
     - 284, 341, 183, 256
     - 376, 194, 183, 253
   * - Skew S, A, B, C fast (ps)
     - 306, 346, 236, 268
     - 367, 246, 236, 269
   * - Windows A to B, B to C: slow, typical, fast (ps)
     - 218 and 380, -3 and 155, -117 and 1
     - 379 and 378, 118 and 163, -36 and 9
   * - Mean B - A, C - B, S - A (ps)
     - 507, 513, 14
     - 507, 504, -62
   * - Setup after the repair, WNS / TNS (ns)
     - -2.61 / -4,152
     - -2.82 / -4,289
   * - Hold buffers; hold slow, fast (ns)
     - 1,115; 0, 0
     - 2,287; 0, -0.008

The scaling settles copy A (117 ps, the typical windows open), and tree S is now the
widest: three SRAM clock pins (IMEM banks 5 and 1 early at 3.27 and 3.31 ns, bank 2 late
at 3.64 ns) against 1,603 of its 1,668 pins within 3.35 to 3.55 ns. Line S swung by 135
ps with each change of its end cell's size on the root's long wire and ended 62 ps early
at a single buf_8. The fast windows (-36 and 9 ps) still miss. Setup and hold buffers
differ between t25 and t26 by more than the trees do, which is the spread of the
repair itself.

t28 repeats t26's trim (not the repair) with eight branch rounds instead of five and the
line's end cell held at its size after legalization (56258fb). 84 chains still changed in
the last round, against 104 in t26's fifth:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew S, A, B, C (ps)
     - Windows A to B, B to C (ps)
   * - slow
     - 373, 100, 105, 127
     - 395, 405
   * - typical
     - 282, 209, 183, 188
     - 118, 164
   * - fast
     - 305, 259, 237, 250
     - -37, 10

Only tree S misses at the slow and typical corners; its line ended 61 ps early at one
buf_8, since a cell more at its root moved it by 130 ps either way. At the fast corner
tree A (259 ps) and both windows miss.

The tree now costs 0.45 to 0.6 ns against t22's placement (-2.16 ns), where t20's tree
had cost 2.2 to 3 ns. t25's worst groups after the tree::

   worst  count  start -> end
   -2.61    654  u_core/u_pipeline -> u_core/u_csr
   -2.39     99  u_memctl/u_lsu -> u_core/u_pipeline
   -2.35    154  u_core/u_pipeline -> u_shared
   -2.30    417  u_memctl/u_fetch -> u_core/u_fetch
   -2.29    342  u_core/u_pipeline -> u_core/u_pipeline

The echo gates left the worst list. The first group is the one that t24's RTL (CSR
writes from M1, 5defb1f) takes to -0.98 ns at placement; t24 has not been through the
tree yet.

The trim misses its own targets in both runs. Copy A's pipeline registers (about 430 of
2,585) end 200 ps after the rest of tree A in t23 and t25 alike, which sets A's skew at
350 to 370 ps; tree S is 277 to 343 ps wide. With skew at that size the typical and fast
windows stay closed; where a tree is tight (t25's B: 127, 183 and 236 ps at the three
corners) the buffers hold it across corners.

The clock path of the pipeline gate in t25 shows why the rounds did not settle (108 chains
still changed in the last of five). Its chain of a buf_2 and a buf_4 adds 0.42 ns, since
the first cell takes the 0.1 ns slew of a tree leaf that drives 200 fF, against 0.22 ns of
steps. The branch is 0.2 ns late with the chain, the trim's correction (by steps) removes
it, and without it the branch is 0.2 ns early, so it swings in every round. The trim now
scales a chain's correction by the chain's measured delay over its steps (t26, below).

Congestion at the routing adjustments
-------------------------------------

A global route of t22's placement at 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the
adjustments that halve detailed routing on smaller designs of this kit, overflowed by
40,790, 37,594 of it in the bands::

   Layer   Resource   Demand   Usage
   Metal2    466292   240063   51.48%
   Metal3    835674   475771   56.93%
   Metal4   1138273   528031   46.39%
   Metal5   1423187   702866   49.39%

The demand is 1.95 million track segments against 6.2 million without adjustment, a
third overall, but the bands hold most of it. Detailed routing stays on hold until the
bands' demand comes down.

Idle power of t25's tree
------------------------

``scripts/power_ratio`` on t25's repaired tree (typical corner, placement parasitics,
the SRAM's typical view, so an estimate)::

   run        cells (mW)
   workload   68.465
   idle       14.419
   partial    27.622

   idle / workload       21.1%   at most 15%   FAIL
   partial / workload    40.3%   at most 40%   FAIL

t19's tree read 23.3% and 42.0% of 74.6 mW. Full-load power fell by 6 mW with the
shorter insertion and the buffer chains; idle power still misses its bar.

t27: the current RTL through the tree
-------------------------------------

t27 takes t24's placement (RTL of 5defb1f, CSR writes from M1) through the tree, trim and
repair of d45f7b8. After the repair: setup -2.89 ns, TNS -3,971 ns, hold 0 at both
corners with 2,244 hold buffers. X into the CSRs, the first group after t25's tree,
now reads -1.63 ns over 59 endpoints. The worst groups::

   worst  count  start -> end
   -2.89    256  u_core/u_fetch -> u_core/u_pipeline
   -2.82     99  u_memctl/u_lsu -> u_core/u_pipeline
   -2.73    125  u_core/u_muldiv -> u_core/u_pipeline
   -2.72    374  u_core/u_pipeline -> u_core/u_pipeline
   -2.64    344  u_memctl/u_fetch -> u_core/u_fetch
   -2.62    256  u_core/u_pipeline -> u_shared

The worst path runs from copy C's fetch into copy C's D/X registers, so it carries no
copy offset. Its report shows the buffer head through the voter and five fanout buffers
at 6.98 ns, the decode of the offset from there to 10.44 ns, D's 11-bit target adder to
12.64 ns, and then ten gates in series to 14.50 ns, the carry into the upper target bits
through the all-ones tests of the offset, against 11.61 ns required. The trim settled less well on this placement than on t26's: skew S 332, A
407, B 226, C 261 ps at the slow corner, window A to B 52 ps slow, -55 ps typical and
-150 ps fast, with 1,370 chain cells; the means meet their targets (B - A 503, C - B 521,
S - A 5 ps).
