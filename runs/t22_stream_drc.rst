t22 stream: pad straps and chip fill through the kit's DRC
==========================================================

r11's sign-off failed on the VDD pad straps (a VDD-VSS short, TV2.a, TV2.b, TM2.b) and
on the global GatPoly density (GFil.g). The straps had changed in 6345926 and had not
been through DRC since. We checked both on a test stream of t22's placed database (RTL
of 766b3a2), without signal wires.

Test stream
-----------

The placed database was read in an OpenROAD session through ORFS's ``run`` target, the
rows were filled with decap cells by ``flow/route_nets.tcl`` itself, and DEF and ODB were
written::

   [INFO DPL-0001] Placed 182252 filler instances.
   [INFO FLW-0952] 124462 decap cells in the rows' free sites.

For the new straps, every VDD special wire but pdngen's was removed and
``flow/pad_straps.tcl`` was sourced again on the same database. The DEF went to GDS with
ORFS's ``def2stream.py`` and a copy of the platform's .lyt whose LEF paths count from the
DEF's folder, then through the seal ring, the kit's metal fill and ``flow/fill_active.py``
as ``make gds`` runs them. def2stream reports the four empty bit-cell views of the SRAM
GDS as errors, as in every ORFS stream of this macro.

The kit's deck ran in parts, mostly at two threads each and never with more than four
threads in all:

- ``run_drc.py --table`` with activfiller, gatpolyfiller, topvia1, topmetal1, topvia2
  and topmetal2 in 13 min, or the top four alone in 2 min
- the density deck cut down to Activ, GatPoly, TopMetal1 and TopMetal2, in 4 to 6 min
- the extra rules of the fill layers and the top metals (AFil.a to AFil.i, GFil.a to
  GFil.j, TM1Fil, TM2Fil and the TopMetal1 and TopMetal2 slit rules) in 1.5 min
- the whole density deck, on the new stream only, in 22 min
- the main deck with every table, without the density and extra rules, on the new
  stream only, as four processes of one thread in 69 min

Pad straps
----------

The straps of 6345926 pass TV1, TM1, TV2 and TM2 and the extra rules, and touch no VSS
shape. The east strap of t22 had no via of its own, though. Its one via, 10 x 13.33 um
at a fixed step from the start of each stretch, was dropped beside a stripe via in one
stretch and did not fit in the other, 9.5 um tall, so the strap reached the VDD ring
only through a core stripe's via. Since a401bfc each free stretch takes the tallest
ring-wide via that fits and then shorter ones, so the east strap has two vias and the
west strap three, and a strap on the east or west ring
without a via stops the floorplan. ``make floorplan`` of this worktree draws the same
straps and passes its supply checks.

``flow/supply_check.tcl`` now also compares every VDD and VSS shape on TopMetal1 and
TopMetal2 outside the core, the vias' metal included, and stops on any touch. The grid
checks had passed r10's short. On the straps of r10 (6345926's parent) placed on t22's
floorplan it fails as it should, where the grid checks pass::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [WARNING FLW-0910] supply shorts: VDD and VSS touch on TopMetal1 at (3262.62 907.50) to (3263.62 915.83) um
   [ERROR FLW-0911] supply shorts: 13 faults

The same straps streamed without fill show the deck's view of r10's errors: TV2.a 10,
TV2.b 20 and TM2.b 1, on both the east and the west strap.

GatPoly density
---------------

The own fill had kept 40 um off the seal ring everywhere, for the ring's corner
structures, and its 4.2 x 1.4 um GatPoly bar covered 14.7% of each 5 x 8 um step. Since
ba709b3 the fill keeps 1.1 um from the ring's own front-end shapes instead, which opens
the strip between the ring and the bond pads, and the bar is 2.4 um tall, 1.1 um from
the Activ square of the next step. Fill cells went from 16,311 to 25,385 and the fill
area from 892,500 to 1,296,657 um2. The fill step takes 24 s, after 7.5 to 9 min of the
kit's metal fill.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - Straps of r10
     - Before (6345926, fill of 087abcb)
     - After (a401bfc, ba709b3)
   * - GFil.g, global GatPoly at least 15%
     - \-
     - 1 (14.46%)
     - 0 (16.37%)
   * - AFil.g, g1, g2, g3 (Activ 35% to 55%, windows 25% to 65%)
     - \-
     - 0 (36.96%)
     - 0 (38.21%)
   * - AFil.c, c1, d, e, j and GFil.d, e, i
     - \-
     - 0
     - 0
   * - Extra fill rules: AFil.a, a1, b, i and GFil.a, b, c, f, j
     - \-
     - 0
     - 0
   * - TV2.a, TV2.b, TM2.b
     - 10, 20, 1
     - 0
     - 0
   * - TV1.a to d, TM1.a, b, TV2.c, d, TM2.a, TM2.bR
     - 0
     - 0
     - 0
   * - TM1Fil, TM2Fil, slits of TopMetal1 and TopMetal2
     - \-
     - 0
     - 0
   * - TM1.c, d and TM2.c, d (global)
     - \-
     - \-
     - 0 (47.2%, 41.8%)
   * - Every other density rule (metals, windows, slits, LBE)
     - \-
     - \-
     - 0
   * - VDD-VSS touches on the top metals
     - 13
     - 0
     - 0
   * - Every other table of the main deck
     - \-
     - \-
     - Pad.fR only, and 9,216 off-grid Metal1 pin shapes

The Pad.fR markers (548 on Metal2, 77 on each of Metal3 to TopMetal1, 101 on TopMetal2)
are the kit's bond pad against its I/O cell, which sign-off notes and does not count.
The off-grid Metal1 pins lie in the SRAM macro's own GDS (cell RM_IHPSG13_1P_BLDRV) and
are in the stream before the change too.

Not checked
-----------

- Sign-off's own DRC and LVS did not run, so the rows of ``signoff/pending`` stay until
  a sign-off run on a new GDS.
- The extra rules other than those of the fill layers and the top metals, which
  sign-off leaves out as at a release.
- On the old stream, the main deck's other tables and the density rules other than those
  of Activ and GatPoly, since the change does not touch them.
