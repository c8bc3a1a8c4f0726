r02: hierarchical synthesis and the voter cells
===============================================

Run: the flow's synthesis (``make synth``) with every copy, unit and voter kept as its own
module, then ``signoff run --only size`` on ``1_2_yosys.v``.

Before (RTL of commit 1a2e843 with MUL_BITS = 2)::

  FAIL  size         1 of 2 items passed
          fail cells: 1.0488e+05 cells (at most 96000), buffers and ties aside; 64000 planned

The per-module statistics showed each voter bit mapped to four cells (sg13g2_a21oi_2,
sg13g2_inv_1, sg13g2_nand2_2, sg13g2_nor2_2; 41.7 um2), about 24,400 cells in the copies'
voters alone. ABC sees each voter module alone, with its outputs as primary outputs, and
does no better.

Fix: ``keelson_voter`` instantiates one sg13g2_xor2_1 and one sg13g2_mux2_1 per bit
(32.7 um2): where A and B agree they are the majority, otherwise C decides. Synthesis
can then neither remap nor share a voter.

After (commit 57c3612)::

  PASS  size         2 of 2 items passed
          pass cells: 92266 cells (at most 96000), buffers and ties aside; 64000 planned
  figures: synth_cells=1.0124e+05 logic_cells=92266 registers=9509

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Registers
     - Synthesized area (um2)
   * - before
     - 104,880
     - 9,509
     - not recorded
   * - after
     - 92,266
     - 9,509
     - 3,362,961 (with macros and pads)

The count is nearly three times the planned 32,000. The plan's figure did not include
the voters (two cells for each of about 7,400 copy flops), the three copies of all
next-state logic, or the disagreement detectors (two XOR gates for each compared bit).
The margin to the size limit is 4%.
