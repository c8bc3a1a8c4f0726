t12: placement with the registered redirect
===========================================

t12 places the RTL of b586ad1, whose redirect into fetch is registered, with the flow of
e7bd5e8 on the full-width bands, at two threads.

.. list-table::
   :header-rows: 1

   * - Placed
     - t3a (cae686e)
     - t12 (e7bd5e8)
   * - Setup WNS / TNS, slow (ns)
     - -3.11 / -5,815
     - -2.58 / -3,941
   * - Hold WNS, slow / fast (ns)
     - -0.30 / -0.72
     - -0.30 / -0.72
   * - Global-route overflow
     - 17
     - 8
   * - Cells, utilization
     - 121,434, 57.6%
     - 126,925, 59.4%

The X result no longer reaches fetch, and the worst group is now the load/store unit's
state in copy C into the D/X registers of copy A's pipeline (-2.47 to -2.58 ns)::

   u_copy_c/u_memctl/u_lsu/state_o[66]    1.38  launch, copy C (1.0 ns late)
   u_copy_a/u_memctl/u_voter/...u_select  1.89  voter
   u_copy_a/u_memctl/_06770_ .. _10253_   7.79  26 cells: 20 gates (XOR, AND-OR, NOR), 6 buffers
   u_copy_a/u_core/_17786_                9.48  into u_pipeline/state_o[19]
   slack                                 -2.58

This path is logic depth inside the memory controller, not wire: the largest single
stage is 0.46 ns. Timing repair at placement stalled at -2.135 ns on one endpoint from
its 1,100th iteration on, as in t3a. The next RTL step is to register that status in
the memory controller before it reaches D. The flow differs from t3a's in later
commits (tracks, pad straps, slew step), so part of the difference may come from them;
that was not separated.
