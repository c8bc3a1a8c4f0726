t24: CSR writes from M1 and the upper target bits on an early enable
====================================================================

t24 places the RTL of commit 5defb1f at four threads on the floorplan and flow of t22,
so the two differ only in the RTL. Timing is placed, at the slow corner, with the copy
offsets as ideal latencies, 5% OCV and 250 ps of uncertainty.

t22's paths into the CSRs
-------------------------

Every one of the 634 failing CSR endpoints of t22 (all CSR and counter flops of the three
copies) was reached from four registered sources: W's fault flag (``w_valid``, ``w_err``),
the registered redirect, ``x_first`` and M1's region. Full path reports showed two
routes:

- The pending minstret count. Its cancel (the misaligned-branch trap of M1, which
  depends on W's fault) ran through the 16-bit ripple of the count into the CSR read
  multiplexer. The read value is the first operand of the write value, which reaches
  the next state of every CSR, so a late count fed all of them. Worst, from copy C's
  ``w_valid`` into its own ``minstret_ones[1]``: the count's carry at 4.1 ns, the read
  value at 6.7 ns, about 1 ns of wire to the CSR band, the write value's all-ones test,
  and 9.8 ns at the flop (-1.93 ns).
- The advance of X. The memory grant of M1's access, decoded from the region, holds X,
  and X's advance enabled every CSR write, the counters' write selects and the retired
  flag (``cycle_high_q``, ``minstret`` and ``retired`` at -1.76 and -1.32 ns).

The upper target bits (31:14) loaded only on a redirect. The redirect decision comes
from the branch comparison behind the bypass and the adder, at 7.9 ns, and then fanned
out to the 18 enables of each copy (-2.09 ns at ``target[28]``, 79 endpoints).

Changes
-------

- CSR writes and mret take effect from M1. X still reads the CSR, and M1 registers the
  value read (``m1_result``), the operand (in ``m1_wdata``), the operation, the index and
  a write flag. D holds the instruction behind a CSR write for one cycle, so it reaches X
  after the write and sees it. A trap from W drops a write or mret in M1.
- The pending minstret count comes from a flag registered with the instruction into M1,
  in place of the retired flag of the CSR unit. A write to minstret kills the carry of
  that cycle, which is the writing instruction's own count.
- The upper target bits load for every trap and every jump, branch, mret and fence.i in
  X, taken or not, and fetch gives D zeros for them while it is inside IMEM.

A carry-select form of the minstret segments, which takes the count's cancel out of the
ripple, measured 157 cells a copy more in a synthesis of the core alone and was dropped
for the size limit. Synthesis gives 95,426 logic cells and 9,921 flops (t22: 94,953 and
9,901).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t22
     - t24
   * - WNS / TNS, slow corner (ns)
     - -2.157 / -2,549
     - -2.532 / -2,360
   * - Failing endpoints (below -0.38 ns)
     - 3,238 (2,495)
     - 2,977 (2,078)
   * - X into the CSRs
     - -1.93 (634)
     - -0.98 (30)
   * - X into X (pipeline to pipeline)
     - -2.09 (346)
     - -2.38 (470)
   * - Redirect target endpoints
     - -2.09 (79)
     - -2.01 (89)
   * - Hold, slow and fast (ns)
     - -0.32, -0.73
     - -0.27, -0.71
   * - Placed cells, utilization
     - 129,131, 60.5%
     - 128,372, 60.3%
   * - Overflow at 0.05
     - 0
     - 0

The worst groups of t24::

   lsu -> pipeline -2.53 (99), pipeline -> pipeline -2.38 (470),
   core fetch -> pipeline -2.28 (301), memctl fetch -> core fetch -2.23 (389),
   pipeline -> shared -1.68 (184), pipeline -> muldiv -1.67 (141)

The CSRs left the critical range. Their last 30 endpoints are minstret and its all-ones
flags, through the count's cancel and the ripple (copy C's ``w_valid`` into copy A's
``minstret_ones[1]``, -0.98 ns). The group from the memory controller's zero-fill into
the CSRs (-0.81 ns, 167 endpoints at t22) has no failing endpoint.

The pipeline group did not improve. Its worst path is now MUL's first cycle, from copy
C's ``x_first`` through the multiply adder into ``m1_result`` (-2.38 ns, unchanged RTL),
then the advance of X into the D/X registers, from M1's region through the grant and
four levels of size-1 placement buffers (-2.21 ns). The redirect target still fails, now
through its data: ``jalr``'s sum leaves the adder at 7.2 ns and takes 1.2 ns of wire to
the target flops (-2.01 ns at ``target[9]``, which read -0.71 ns at t22).
The load group and both fetch groups moved 0.3 to 0.5 ns worse with no change to their
logic. The outline grew by 3.8 um with the cell count, and this spread is within what
placements of near-equal netlists showed before (runs/t20_target_and_traps.rst), so t24
alone does not show whether the pipeline group's loss comes from the RTL.

The unit benches, the testbench (16 of 16 items) and coverage (lines 98.5%, branches
97.2%) pass on 5defb1f. The core unit test's ``test_csr_write`` failed on 17 of its 20
checks with the hold of D removed, and on the link behind a branch not taken with the
upper decode bits taken from the target unmasked.

Not checked on t24: mutants (the change moves the state layout by six bits a copy, and
the draw's positions with it), the gate-level bench, equivalence and the CI flow.
