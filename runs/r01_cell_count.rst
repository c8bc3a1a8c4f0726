r01: first cell count and MUL_BITS
==================================

Run: flat Yosys synthesis of the whole chip at the slow corner (``synth -flatten``,
``dfflibmap``, ``abc`` on the IHP slow Liberty), RTL of commit 1a2e843, once for each
MUL_BITS value.

.. list-table::
   :header-rows: 1

   * - MUL_BITS
     - Cells
     - Area (um2)
   * - 2
     - 41,913
     - 797,142
   * - 4
     - 42,209
     - 800,282
   * - 8
     - 42,818
     - 809,334

Flat synthesis merges the three copies' identical next-state logic and voters, so these
counts are a lower bound and serve only to compare MUL_BITS. Every setting is above the
planned 32,000 cells, so MUL_BITS was set to 2, the smallest (commit f5fa234). A MUL then
takes 16 cycles, inside the 4 to 16 of the throughput goals.
