r11: first full pass to a GDS
=============================

r11 takes r10's global route (r08's tree, r07b's placement of 51db257, trim and repair
of a79ea29, routing scripts of 0e5179c) into the routing stage of 632dbcf and 04572d5,
at 12 threads. The RTL is that of r08 (22eca88), before the registered redirect.

Decap ahead of detailed routing
-------------------------------

A test stream of r10 had failed the global Activ and GatPoly densities, since the rows'
free sites hold neither. The step before detailed routing now fills the free sites with
decap cells and closes the odd gaps with plain fill cells, before any wire is drawn::

   [INFO DPL-0001] Placed 151482 filler instances.
   [INFO FLW-0952] 110350 decap cells in the rows' free sites.

The first attempt filled with the two decap cells alone and stopped on a gap of 17
sites (DPL-0002). The same step now connects every cell's supply pins, which r10's 2,592
hold buffers had lacked.

Detailed routing
----------------

The first round ran for 3 h 24 min (36 h of CPU time) and ended with 435,514
violations::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  53516      0   3385      0   5454      0    949
   Recheck            154      0  14893      0  12963      0   6117      0   3889
   Short                0    177 193229   1191  97213    490  24208    187  17293
   Total wire length = 15738137 um.
   Total number of vias = 1340393.

DETAILED_ROUTE_END_ITERATION = 1 allows two rounds, since the count starts at 0, and the
second round was stopped. The router keeps no database between rounds, so the first
round's wires were lost with it. The violations follow the global route's overflow of
2,225, nearly all in the gaps of the lower IMEM row and the pocket, and the bands'
vertical crossings; a routed database needs those gaps widened or relieved first.

GDS without detailed routing
----------------------------

So that every sign-off check and own check runs once on a whole database, the same
database went on with SKIP_DETAILED_ROUTE=1 on the command line: fill, the final
database and netlist, GDS, seal ring, metal and Activ fill. The final report stops
without extracted wires (RCX-0134), so it was left out. The GDS holds every cell, the
supply grid and the fill, and no signal wire. The own checks read parasitics that the
global route estimates (estimate_parasitics -global_routing -spef_file), marked as such.

.. image:: r11_gds.png

The sealed GDS, rendered by KLayout: the metal fill covers the core. A text line in the
GDS gives the kit's version as unknown; which of the kit's scripts writes it was not
traced.

Sign-off and own checks
-----------------------

The whole sign-off command ran on the sealed GDS and final database at 10 threads in
49 minutes, with --record (runs/signoff.csv)::

   SIGNOFF FAIL keelson (not signed off): 15 passed; failed: routing, antenna, power,
   ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
   exceptions; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r11
   * - lock, design, bench, coverage, mutants, goals
     - pass (bench 16 of 16, mutants 29 of 30 and 19 of 20)
   * - gatesim (MBIST through the TAP among the runs)
     - pass, 22 of 22 on the synthesized and final netlists
   * - size, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid
     - pass
   * - routing
     - 134,689 of 134,750 nets open; one VDD-VSS short on TopMetal1 at (3263.12,
       908.67) um; 61 nets counted above Metal5 on the pads' own TopMetal2 pins
   * - lvs
     - the same opens and short
   * - drc
     - GFil.g (global GatPoly density), TM2.b, TV2.a and TV2.b at the VDD pad straps;
       the global Activ density (AFil.g) passes
   * - antenna, power, ir, and every timing check
     - no routed net to extract

The short is the east VDD pad strap's via, 18 um wide, which overlaps the VSS ring by
1 um in r10's floorplan. Commit 6345926 made the strap vias ring-wide; the floorplan of
e7bd5e8 (CI rehearsal) has no VDD via there, but no sign-off has run on it yet. The
routing check's top-layer item counts the pad cells' and bond pads' pin shapes on
TopMetal2; r11 has no signal wire at all, so it stands as a 'tool:' row.

The own checks ran side by side (make checks, with the global-route SPEF):

.. list-table::
   :header-rows: 1

   * - Check
     - r11
   * - floorplan, scan shift, scan capture, reset, gating
     - pass (chains of 2,546, 2,546, 2,546 and 1,661 flops; 99.8% of flops gated)
   * - clock roots
     - failed on ten SRAM antenna diodes on clock nets, counted as data pins; passes
       since cc7b902, which notes cells without an output
   * - IR map, 1.25 times full load
     - pass as an estimate: VDD 0.94%, VSS 1.55% at 74.4 mW
   * - power ratio
     - fail: idle 23.2%, partial 41.2% of 73.8 mW (estimate)
   * - clock offsets
     - fail: B - A 1,267 ps and C - B 1,375 ps slow, tree S 3,537 ps wide (estimate)

.. image:: r11_ir_map.png

The offsets rest on global-route parasitics, whose clock routes detour round the
congested gaps; r10's placement estimate read 494 and 531 ps on the same tree. Every
supply pin is now on its net, which the IR map needed.

Not run on r11: hand-off views (nothing is routed), static timing with extracted
parasitics in any mode, antenna checks, and the strict antenna deck.
