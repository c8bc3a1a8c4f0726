t22l: load correction in a second W cycle
=========================================

t22l places the RTL of commit 85d4e9e at four threads with t22's flow and floorplan.
Timing is placed, at the slow corner, with the copy offsets as ideal latencies, 5% OCV
and 250 ps of uncertainty.

Cause
-----

The worst group of t22 was the load data into W (-2.16 ns, 99 endpoints). Its worst path
starts at copy C's registered one-hot bank select in M3 (launched 1.0 ns late) and ends
in ``w_result[25]`` of copy C:

- clock to Q, the voter and four fanout buffers of the select: 1.0 to 2.97 ns
- the 12-way AND-OR of the read registers: 2.97 to 3.86 ns
- the syndrome: 3.86 to 5.27 ns
- its column decode and the data correction: 5.27 to 6.25 ns
- a 1.0 ns chain of wire buffers, the alignment and the sign fanout: to 8.37 ns
- a NAND3 of size 1 into a 70 fF wire to the core (0.79 ns), wire buffers and W's
  multiplexer: arrival 10.04 ns against 7.88 ns required

Fix
---

0f5e601 and 85d4e9e answer a bank load in M3 with the word as read and flag it when its
syndrome is not zero. A flagged load writes no register in its first W cycle, D, X and M1
hold for that cycle, and the load/store unit answers again in the next cycle with the
corrected word registered in ``write_data`` or with the fault of an uncorrectable word.
W takes the load again from M3's fields, which still hold it, since X no longer advances
while a bank load is in M1 and the M3 slot behind every bank load is therefore empty.
Corrections and uncorrectable words are still counted in M3 and scrubbed as before.
Load-to-use stays at four cycles. An independent instruction directly behind a bank load
takes one cycle more, and a consumer of a corrected load waits one cycle more.

The first version (0f5e601) gave the core the corrected word on ports of its own and
synthesized to 96,400 cells, over the limit. 85d4e9e sends the second answer on the
existing answer signals and keeps X's bypass selections instead of its operand
registers, which gives 95,650 cells in synthesis (the size check reads 95,635 logic cells
of 96,000).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t22 (766b3a2)
     - t22l (85d4e9e)
   * - Setup WNS / TNS, slow (ns)
     - -2.157 / -2,549
     - -2.127 / -2,561
   * - Hold WNS slow, fast (ns)
     - -0.32, -0.73
     - -0.36, -0.75
   * - Failing endpoints listed
     - 3,238
     - 3,173
   * - Load data into W (lsu to pipeline)
     - -2.16, 99 endpoints
     - -1.36, 35 endpoints
   * - SEC-DED into the events and scrubbers (lsu to events, imem and dmem scrub)
     - -0.75, 19 endpoints
     - -1.82, 48 endpoints
   * - lsu to lsu (``write_data``, ``rmw_abort``)
     - -0.77, 71 endpoints
     - -1.09, 39 endpoints
   * - Placed cells, utilization
     - 129,131, 60.5%
     - 129,210, 60.4%
   * - Global-route overflow at 0.05
     - 0
     - 6
   * - Workload window of the bench
     - 189.36 us
     - 192.25 us (+1.5%)

The groups of t22l::

   t22l: pipeline -> pipeline -2.13 (339), memctl fetch -> core fetch -1.97 (419),
         pipeline -> csr -1.85 (550), pipeline -> shared -1.83 (202),
         lsu -> imem scrub -1.82 (3), lsu -> events -1.78 (42), core fetch -> pipeline -1.77,
         lsu -> dmem scrub -1.64 (3), lsu -> pipeline -1.36 (35)

The load group went from first to ninth, and its copy C path into ``w_result[25]`` now
meets (+0.41 ns). Its worst path now runs from C's bank select into copy A's
``w_result[15]`` (-1.37 ns): the voter and buffers to 3.14 ns, the AND-OR to 4.13 ns, the
alignment to 6.19 ns, and again a NAND3 of size 1 driving 81 fF into the core's band
(0.98 ns at a slew of 1.1 ns). The flags ``w_fix`` and ``w_stop`` read -1.29 and -1.33 ns.

The full SEC-DED still ends in the memory controller, in the events register (ERROR_ADDR
on an uncorrectable word, the correction flags) and in the scrubbers' cancel decision.
These paths read -0.75 ns in t22 and -1.78 to -1.82 ns here, with the same logic. Whether
that is the spread between placements (up to 1.0 ns for near-equal netlists) or the
placer no longer pulling the check toward the core is not resolved by one placement.
Registering the outcome for the counts and ERROR_ADDR would take them off the path, but
a register read then has to wait one cycle more behind a bank read, and the scrubbers'
cancel in M3 would move. WNS is set by the X group into the redirect target, D/X and the
CSRs, which this change leaves alone.

Checks
------

- ``make units``, ``make bench`` (16 of 16 items, load-to-use 4, ALU CPI 1.0) and
  ``make coverage`` (lines 98.5%, branches 97.3%) pass on 85d4e9e; 1173c26 changes only a
  comment in the pipeline and the specification, and the unit benches pass on it.
- The core unit test fails in 23 checks with the flag ignored in W, and reports the
  occupied M3 slot in 72 cycles with X's hold behind a bank load removed.
- Not run: mutants, the gate-level bench and equivalence on the new netlist, the clock
  tree and routing. The workload window of fc1e22f was measured on an archive of that
  commit for this comparison.

Not in main
-----------

The change stays on the branch ``trial/t22l-load-correction`` (its commits 0f5e601,
85d4e9e, 1173c26 and de851fd). Together with t24's CSR writes from M1 (5defb1f, 473
cells) its 697 cells would put the design at about 96,120 logic cells, over the limit of
96,000, and t24's change took the larger group (634 endpoints at placement, the first
group after the tree in t25). The load group needs a smaller form first, and the
SEC-DED outcome into the events and scrubbers a register of its own.
