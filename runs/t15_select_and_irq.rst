t13 to t19: early bank selects, registered interrupts, the IMEM rows and the congestion probe
===========================================================================================

These trials ran on a new machine, from a clean build of each commit, at four threads
each, side by side. Timing is placed, at the slow corner, with the copy offsets as ideal
latencies, 5% OCV and 250 ps of uncertainty, as in the placement report.

t12 again
---------

The placement of commit 4e2ccd6 (t12's RTL and flow) at four threads gave t12's figures
to the last digit: WNS -2.583 ns, TNS -3,941.156 ns, 126,925 cells, global-route
overflow 8. Repair again stalled at -2.135 ns from its 1,000th iteration on, now on copy
A's ``x_a[16]``; the path before repair runs from copy C's redirect target bit 18 through
the voter, an 18-bit compare of the upper target bits and a chain of nine wire buffers
into the D/X operand selects.

The 3,000 worst endpoints, counted by the units at either end of their worst path, give
the groups that the RTL changes below address::

   worst (ns)  endpoints  start -> end
     -2.58        99      u_memctl/u_lsu   -> u_core/u_pipeline   M3 load data into W
     -2.29       405      u_memctl/u_fetch -> u_core/u_fetch      F3 word into the buffer
     -2.23       143      u_core/u_pipeline -> u_core/u_csr       X result, trap into CSRs
     -2.22       298      u_core/u_pipeline -> u_core/u_pipeline
     -2.15       468      u_periph/u_gpio  -> u_core/u_pipeline   interrupt into X advance
     -2.13       161      u_core/u_pipeline -> u_shared           voted request to macros
     -2.10       667      u_periph/u_gpio  -> u_core/u_csr

The M3 and F3 paths start at copy C's word-address bits that select the bank, which
arrive 1.0 ns after copy A's clock and then go through a decoder and a 39-bit shift
multiplexer. The GPIO paths run through the peripherals' pending logic, a four-buffer
wire to the core, the interrupt gating and X's advance into every D/X register select.

Changes and results
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and floorplan
     - WNS / TNS (ns)
     - Cells, utilization
     - Overflow at 0.05
   * - t12 again
     - 4e2ccd6
     - -2.583 / -3,941
     - 126,925, 59.4%
     - 8
   * - t15
     - one-hot bank selects in M3 and F3 (32fbeaa)
     - -2.178 / -2,741
     - 125,734, 59.6%
     - 40
   * - t16
     - t15 and the lower IMEM row facing south (trial)
     - -2.051 / -2,855
     - 125,523, 59.5%
     - 48
   * - t17
     - t15 and D's registered out-of-IMEM test (cdec4a9)
     - -3.011 / -4,107
     - 126,413, 59.4%
     - 27
   * - t18
     - all three RTL changes (2cfa8fb) and the lower IMEM row facing south
     - -2.739 / -3,528
     - 126,292, 59.4%
     - 50
   * - t19
     - t18 at a placement density of 0.55 (21edba0)
     - -2.870 / -3,933
     - 130,215, 60.7%
     - 0

t13 and t14 were started and stopped in favour of t15 and t16 once the fetch select was
added. The one-hot selects cut synthesis from 95,456 to 94,327 logic cells, since the
shift multiplexers go; with the other two changes it is 94,888.

t17 is worse than t15 in every group, not only in D: its fetch group reads -3.01 ns
against t15's -2.08, its load group -2.69 against -2.18, though neither changed between
the two. Its netlist is 460 cells larger (94,787 logic cells), which added one row of 3.78 um to the core, and
the placement came out differently. Placed timing therefore moves by half a nanosecond or
more between netlists that differ in a few hundred cells, and no single trial here
separates an RTL change worth less than that. The groups after t15 all lie between -1.7
and -2.2 ns::

   t15: lsu -> pipeline -2.18, memctl fetch -> core fetch -2.08, pipeline -> pipeline -2.06,
        pipeline -> shared -2.03, core fetch -> pipeline -2.00, pipeline -> csr -1.96
   t16: lsu -> pipeline -2.05, memctl fetch -> core fetch -2.00, pipeline -> pipeline -1.97,
        pipeline -> shared -1.93, uart1 -> pipeline -1.85, pipeline -> csr -1.85

With the interrupt lines registered (t18), no group from the peripherals into the core is
among the 3,000 worst endpoints any more; the rest moved with the placement, as in t17::

   t18: core fetch -> pipeline -2.74, pipeline -> csr -2.71, lsu -> pipeline -2.63,
        pipeline -> pipeline -2.63, pipeline -> shared -2.57, pipeline -> muldiv -2.46,
        memctl fetch -> core fetch -2.27
   t19: lsu -> pipeline -2.87, core fetch -> pipeline -2.85, pipeline -> pipeline -2.82,
        memctl fetch -> core fetch -2.79, pipeline -> csr -2.65, pipeline -> shared -2.62

t17 to t19 share a core one row taller than t15 and t16 (1,580.04 against 1,576.26 um,
from their larger netlists), and all three came out 0.5 to 1.0 ns worse than t15 and t16;
whether the outline or chance decides that was not separated.

The remaining depth of the M3 path is the SEC-DED check and correction, the alignment and
the W multiplexer, whose select waits for the uncorrectable flag. Closing it needs a
change of the load pipeline, not a faster select: for example writing the uncorrected
word to W and replaying a load whose syndrome is not zero, which keeps the load-to-use
of four cycles for clean words. That is not built.

Congestion probe
----------------

The placement report routes at the platform's adjustment of 0.05, where every trial shows
an overflow under 50, yet r11's detailed routing left 435,514 violations. The new probe
(``make congestion-probe``, flow/congestion_probe.tcl) routes the placed database with
heavier adjustments and sums the overflow markers by area of the plan:

.. list-table::
   :header-rows: 1

   * - Run, adjustment
     - Total overflow
     - Bands
     - IMEM block
     - DMEM row
   * - t12 again, 0.65 / 0.5 / 0.15 / 0.15 on Metal2 to Metal5
     - 77,043
     - 44,177
     - 2,422
     - 1,541
   * - t12 again, 0.3 on every layer
     - 39,575
     - 30,557
     - 3,133
     - 1,325
   * - t15, 0.3
     - 50,811
     - 37,262
     - 2,371
     - 3,181
   * - t16, 0.3
     - 53,924
     - 41,888
     - 1,574
     - 3,021
   * - t18, 0.3
     - 52,663
     - 41,945
     - 1,660
     - 1,630
   * - t19 (density 0.55), 0.3
     - 19,362
     - 15,434
     - 2,273
     - 1,269

(Totals are the router's; the areas sum the markers, whose overflow counts differ
slightly.) At a realistic adjustment the bands, not the IMEM gaps, hold most of the
overflow, and the map shows it where the cells are: in every band the placer packs the
cells into the middle 65% of the width at the density target of 0.70 and leaves both
ends empty (runs/t16_place.png, runs/t16_congestion_probe.png). With the lower IMEM row
facing south (t16, t18), the IMEM block's overflow falls by a third against t15 and t12,
while the bands' rise, by about as much as placements differ from each other.

.. image:: t16_place.png

.. image:: t16_congestion_probe.png

t19 places t18's netlist and floorplan at a density target of 0.55, so that the cells
fill the bands' length. The overflow at 0.3 falls from 52,663 to 19,362, in the bands from
41,945 to 15,434, while the placed slack stays within the spread of the other trials
(-2.87 ns) and repair adds about 4,000 cells more. Commit 21edba0 takes the south-facing
lower row and the density of 0.55; t19 is its placement. The IMEM block overflows a little
more than in t18, since cells now fill its strip too. The floorplan check passes on t19
(starting utilization 51.9%, 60.7% placed, closest copies of a flop 37.8 um).

.. image:: t19_congestion_probe.png

t19 after the tree
------------------

t19 went on through the tree, the trim and the repair after it (commit 21edba0's flow,
``make cts-repair`` at eight threads with TRIM_STRICT=0, 50 minutes). The trim met the
offsets at the slow corner (B - A 498 ps, C - B 499 ps) and the windows at the slow and
typical corners (343 and 177 ps, 93 and 68 ps), but not the fast corner's windows (-101
and -72 ps) nor the skew budget of 250 ps (slow: S 258, A 107, B 284, C 486 ps), as in
r10.

.. list-table::
   :header-rows: 1

   * - After the tree
     - r10 (r07b's placement)
     - t19
   * - Setup WNS / TNS, slow (ns)
     - -4.63 / -9,443
     - -3.87 / -6,617
   * - Hold WNS, slow / fast (ns)
     - -0.51 / -0.19
     - -0.50 / -0.26 (TNS -3.9 / -2.9)
   * - Hold buffers
     - 2,592
     - 1,073

The worst hold endpoint before repair was a sampling flop of the external bus in copy C
(-1.65 ns during repair), whose tree arrives about 6.4 ns after the pad's clock; the
hold repair after legalization (155b9ef) ran for the first time and found no violation
within its margin, yet the stage's final report reads -0.50 ns at the slow corner; that
difference and the remaining misses were not analysed.

The own clock check on the repaired tree (scripts/check_clock_offsets, placement
parasitics) fails: at the slow corner the offsets (501 and 489 ps) and windows (171 and
163 ps) are met, but the typical window B - A is -11 ps, the fast windows -136 and -76 ps,
and the skew at the slow corner reads S 915 ps (its latest register a read register of
DMEM bank 2, as in r10), A 271, B 305 and C 486 ps.

The routing step's global route (flow/global_route.tcl at the adjustment of 0.05, 15
rounds, eight threads, 37 minutes with pin access) then ended with no overflow, where
r10's tree had left 2,225 in the gaps of the lower IMEM row:

.. list-table::
   :header-rows: 1

   * - Global route after the tree
     - r10
     - t19
   * - Overflow at 0.05
     - 2,225
     - 0
   * - Overflow at 0.3 (probe of the repaired tree)
     - \-
     - 29,230 (bands 23,174, IMEM block 2,765, DMEM row 2,633)
   * - Wirelength
     - 18.7 m
     - 16.6 m
   * - Setup WNS / TNS, slow, global-route parasitics (ns)
     - \-
     - -5.54 / -8,195
   * - Hold WNS (ns)
     - \-
     - -0.52
   * - Antenna check after global routing
     - 632 violations
     - 528 nets, 567 pins (repaired after detailed routing, by the flow's setting)

The first probe of the tree ran into the router's repeated rounds on the clock nets'
spacing rule (GRT-0273) and was stopped after 25 minutes; the probe now takes the rule
off, as the routing step does (its second run gave the row above). Detailed routing of
t19 was not started: r11's first round took 3 h 24 min, longer than was left of the
session, and the global route at 0.05 still leaves the detailed router few spare tracks
where the probe at 0.3 overflows.
