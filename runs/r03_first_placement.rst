r03: first placement of the full design
=======================================

Run: ``make place`` (flow/flow.mk) on the RTL of commit 57c3612 with MUL_BITS = 2,
4 threads: synthesis with the copies, units and voters kept apart, scan flops swapped
in at the floorplan, pads, macros, fences and grid from the project's hooks, global and
detailed placement, ``repair_design``. Timing at placement uses ideal clocks with the
copy offsets as clock latency (0 / 0.5 / 1.0 ns), 250 ps setup uncertainty and 5%
derates. Then ``signoff run --early`` on ``3_place.odb`` and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement
     - 104,385
   * - Utilization
     - 54.3%
   * - Die, core (um)
     - 3,618.00 x 2,279.34, 2,880.00 x 1,538.46
   * - Setup WNS / TNS, slow corner
     - -16.671 ns / -45,999 ns
   * - Setup WNS, fast corner
     - -2.925 ns
   * - Hold WNS, slow / fast
     - -0.350 / -0.747 ns
   * - Global-route overflow
     - 53 (32 congested gcells)
   * - ``signoff --early``
     - PARTIAL: lock, sdc, constrained, exceptions pass
   * - Floorplan check
     - pass (utilization, macros, keep-outs, separation, pads, clock cells, scan, layers)

The worst path (report ``3_detailed_place.rpt``) starts at a copy C pipeline flop,
goes through copy A's voter into the M1 request (``lsu_req``), through the memory
controller's address decode and arbitration to ``lsu_gnt``, back into the core's M1 hold,
the advance of X and the fetch redirect, and ends in copy A's fetch state::

  u_copy_c/u_core/u_pipeline/state_o[44]  ->  u_copy_a/lsu_req      6.42
  u_copy_a/lsu_gnt                                                   9.21
  ... m1_hold, x_advance, redirect ...   ->  u_copy_a/u_core/u_fetch  > 24
                                            slack                   -16.67

Two causes stack up on it. The request, the grant and the hold are one combinational
chain across two units, and the hold then fans out to every stage behind M1 and into
the next fetch request, which goes on to the macro pins. And ``repair_design`` at
placement buffers the high fanouts with chains of ``sg13g2_buf_1`` (0.4 to 1.2 ns each)
and leaves weak drivers such as a ``sg13g2_nor3_1`` with a 2.07 ns slew on the grant.

A timing repair on the placed database (``repair_timing -setup``, 18.5 minutes) brought
the slow-corner WNS from -16.67 to -10.11 ns (TNS -22,984 ns, fast-corner setup -0.53 ns), with the worst endpoint moving to the
``A_REN`` pin of IMEM bank 4: the fetch request to the macros is also too deep. So
repair alone does not close it, and the RTL must be cut, which is the next step:

- The memory controller's grant from registered state and a decode of the X/M1 address
  only, and the core's M1 hold from it, so that the grant does not wait for the request.
- The fetch request to the macros from the F1 PC register, not from the next-PC
  multiplexer behind the redirect.
- The BIST compare beside each macro (the congestion map shows the IMEM channel full of
  the 576 ``dout`` nets that run to the engine in the DMEM strip).

Global routing with 30 extra iterations in place of the report's 15 took overflow from 53
to 8 (11 minutes). The closest copies of any flop are 34.0 um apart (limit 20). The scan
enable and scan data pins of the 9,030 scan flops stay open until the chains are stitched;
repairing a 9,000-load scan-enable net at placement took over an hour, so stitching needs
its own buffer tree for it.

Not run at this stage: clock tree, routing, parasitics, and every sign-off check but the
early ones. The bus-hold flops of ``keelson_clocks`` run on the copy trees but sit
outside the fences, so the separation check does not cover them, and the TopMetal2
straps that join the VDD pads to the core ring are not DRC-checked yet.
