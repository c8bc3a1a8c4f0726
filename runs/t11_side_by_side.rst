t11: band sets side by side
===========================

t11 tried the less elongated copy regions that t3a's worst paths asked for. Each copy's
u_core went into a west set of three bands (B, A, C from north to south) and the rest of
the copy into an east set beside it, so that a copy's core filled about 1,480 by 325 um
instead of 2,760 by 160 um. The RTL and synthesis were those of r08 (commit 22eca88), the
flow that of 04572d5 with the trial's edits, at three and then two threads. The trial was
not adopted, and its edits are not in the repository.

Tool faults on the way
----------------------

Timing-driven global placement stopped twice in its rebuffering::

   [CRITICAL RSZ-2008] buffering pin u_copy_c/u_memctl/u_voter/g_bit\[152\].u_select/X: wire step options empty
   [CRITICAL RSZ-2008] buffering pin _16347_/Y: wire step options empty

The first net is a voter output with 202 loads, the second u_shared/rst_n with 971.
Moving the timing-driven iteration to an overflow of 0.54 or 0.44 did not help. Marking
the 86 nets of over 100 loads do-not-touch for global placement, and releasing them
after it, let the step finish; the resize step buffered them afterwards.

Legalization then failed::

   [ERROR DPL-0017] cannot place instance u_copy_b/u_periph/u_strobe\/slow_o\[15\]$_DFF_PN0_.

The flop was not the cause. Twenty-one repair buffers stood across the west edge of the
east set's bands, which are the only copy regions that do not start at the core's west
edge. The legalizer seeds such a cell just outside its region and cannot search back
in; one such failure gives the whole group to a fallback that packs the band from its
corners, and a 1,245 um band does not pack within the reach of 500 sites. Moving every
fenced cell just inside its region before legalization cured it (5,582 cells moved at
3_5).

Result
------

.. list-table::
   :header-rows: 1

   * - Placed
     - t3a (full-width bands)
     - t11 (sets side by side)
   * - Setup WNS / TNS, slow (ns)
     - -3.11 / -5,815
     - -3.70 / -7,550
   * - Hold WNS, slow / fast (ns)
     - -0.30 / -0.72
     - -0.30 / -0.68
   * - Global-route overflow
     - 17
     - 43,244
   * - Routed wirelength (um)
     - 14.3 M
     - 25.3 M
   * - Cells, utilization
     - 121,434, 57.6%
     - 132,028, 61.7%

.. image:: t11_congestion.png

The long single-gate nets are gone (the largest stage on the ten worst paths is 0.45 to
0.64 ns, against 1.4 to 2.0 ns in t3a), but each path now carries 8 to 20 buffers worth
2.1 to 4.9 ns. Every voter reads all three copies, so B and C, now 660 um apart, and the
nets between a copy's core and its memory controller, now about 740 um apart, cost more
than the shorter core gained. The congestion map shows the A bands crossed from edge to
edge. The worst paths are the X result into fetch (-3.70 ns, B into B) and the memory
controller's fetch and load/store status into the core's fetch and pipeline registers
(-3.4 to -3.6 ns).

Not like for like: t3a ran on commit cae686e, and later commits changed the tracks, the
pad straps and the slew step, which leave about 25% fewer vertical Metal2 tracks in
t11's report. How much of the difference comes from them was not measured. The
full-width bands stay, and the next steps for placed timing are in the RTL (registered
redirect, registered load/store status into D).
