t46 to t57: high-fanout state bits, the multiplier's digit and the load alignment
=================================================================================

Each trial was placed at four threads from a build folder of its own, with the committed
floorplan, and read by a report of the worst path to every violating endpoint at the
slow corner with placement parasitics, grouped by the units of start and end and counted
by start point. Units and bench passed on every RTL trial before it was placed.

Cause
-----

On t42 (RTL of c3d8b86, flow of e71992f) 1,401 endpoints missed the clock, and the
worst path to 361 of them started at one flop, W's valid bit; W's error bit started 69
more. Both reached most of the pipeline through a few gates and a buffer tree that
timing-driven placement had built as a ladder: each buffer drives seven loads and the
next buffer. W's valid bit reached the CSRs through six buf_1 in series (2.3 ns), and of
1,551 drivers with twelve or more loads, 820 had trees two or more levels deeper than a
balanced tree of eight loads a buffer. The other start points that led were the source
register fields of the next instruction (the register bank's read address, 129
endpoints), MUL/DIV's step count (68) and copy C's bank select in M3 (63, the load data
into W). The repair at placement stopped at -1.22 ns and -1.11 ns in its two rounds on
t42 and the legalization after each cost 0.2 to 0.3 ns.

t46: the detectors' A xor B from copy A's voters (rejected)
-----------------------------------------------------------

Every voter of copy A compares its own state with B's on its XOR, and the detectors
formed A xor B of every detected bit again. t46 took the detectors' A xor B from copy A's
voters (a second output of ``keelson_voter``), which saved 3,148 cells in synthesis
(92,387 against 95,535). Placed: WNS -3.36 ns, TNS -1,002 ns. The XOR of each voter now
also drove a detector gate in a strip: the mean length of copy A's voter XOR nets rose
from 9.1 to 36.9 um (43 to 183 of them over 100 um), and the XOR is on every path that
copy A takes from copy B's state. Not taken; t47 and t48, which were built on it, were
stopped.

t49: W's trap from its error bit, M1's request from one bit, and the bank refresh
---------------------------------------------------------------------------------

- W's error bit is set only together with its valid bit, so the W trap is the error bit
  alone, without the AND with the valid bit.
- M1 carries ``m1_access`` (valid, a load or store, and not misaligned), loaded with the
  bits that it stands for, so that the request to the memory controller leaves M1
  through one voted bit and the W trap.
- The register-bank refresh reads its entry through port 0 without waiting for a cycle
  free of write-back, so that the write enable stays off port 0's address; a write-back
  to the entry in the cycle of the read ends the refresh of that entry, as one in
  between did (specification, section on the pipeline).

Placed: WNS -1.23 ns, TNS -474.55 ns (t42: -1.33, -571.46), 95,346 logic cells. W's
valid bit no longer starts any violating path.

t50: stage fields without their valid condition
-----------------------------------------------

The fields of M1 loaded only when X advanced, those of M2, M3 and W only when their
stage's valid bit was set, so X's advance and the W trap selected every field register of
four stages. Every reader of a field tests its stage's valid bit first, so since t50 the
fields of M2, M3 and W load in every cycle and M1's whenever M1 does not hold; only the
valid bits take the advance and the trap. 881 cells fewer (94,654). Placed: WNS
-1.07 ns, TNS -369.68 ns; the load data into W leads (-1.07 ns), then MUL into the
pipeline (-0.90 ns).

t51: a third repair that only resizes (flow, RTL of c3d8b86)
------------------------------------------------------------

After the second repair and its legalization, a third repair resizes and swaps pins
only (no buffer, no clone) and is legalized. On t42's RTL: WNS -1.30 ns, TNS -310.74 ns
(t42: -1.33, -571.46), 948 violating endpoints against 1,401.

t52: balanced fanout trees after global placement (rejected)
------------------------------------------------------------

Each driver with twelve or more loads whose tree was two or more levels deeper than a
balanced one (648 drivers) lost placement's buffers (5,583) and got a balanced tree like
the reset nets' (3,998 buffers), before the stock repair. After the first repair and its
legalization: WNS -1.49 ns, TNS -1,395.86 ns against t42's -1.39 and -754.99 at the same
point, so the run was stopped. A probe of the same rebuild on t42's global placement,
followed by the stock design repair only, read -5.17 ns against -3.74 ns: the ladders
put the most critical loads first, a balanced tree does not, and the repair did not
recover that. The probe also tried the resizer's gain-based buffering in place of
placement's buffers: -4.90 ns against -3.74 ns, with ladders of eleven buffers.

t53: the multiplier's digit from the low register
-------------------------------------------------

The multiplier took its digit of b from a 16-to-1 multiplexer on the step count, ahead
of the terms, the carry-save reduction and the adder into M1. b now enters the low
register in the first cycle and moves down one digit a cycle as the product's low bits
come in from the top, so the digit is the register's lowest. Placed on t50's RTL: WNS
-0.88 ns, TNS -154.09 ns, 695 violating endpoints, 94,772 logic cells. Two groups are
left beyond -0.42 ns: the pipeline's own paths (-0.88 ns, 149 endpoints: copy B's bypass
code through the operand multiplexer, the adder and the branch decision into X's live
bit, the redirect and the target) and the load data into W (-0.88 ns, 97).

t54: t53 with t51's third repair
--------------------------------

WNS -0.98 ns, TNS -95.05 ns, 434 violating endpoints. The third repair took TNS from
-154 to -95 ns and WNS from -0.88 to -0.98 ns in its legalization. Only the same two
groups are beyond -0.35 ns (-0.98 ns, 118 endpoints, and -0.95 ns, 98).

t55 to t57: the load alignment and X's bypass codes
---------------------------------------------------

- t55 (t54 with three kit AND gates for the load's extension bits, eight upper bits
  each): WNS -1.13 ns, TNS -291.66 ns. Synthesis put a NAND of six loads behind the
  gates, and the load data into W stayed the worst group (-1.13 ns). The placement
  differs from t54's by three cells and came out 0.15 ns and 197 ns of TNS worse, so the
  gates alone are not judged by it.
- t56 (t55 with the low half of a load aligned ahead of its correction): each bit of a
  byte or halfword is the bit that the size and lane bring to its place, as read, flipped
  where the syndrome equals that data bit's column, so the compare follows the syndrome
  at once. The decoder's corrected word still serves word loads, the scrubbers and the
  partial stores. A new case of the memory unit bench loads every byte and halfword,
  signed and unsigned, over a single error in each data bit; with the compare taken
  against the unaligned column it fails with 160 errors, and no bench caught that variant
  before. 95,233 logic cells. Placed: the load data into W at -0.49 ns (t54: -0.95 ns),
  but WNS -1.73 ns, TNS -161.85 ns: the second repair ended at -0.79 ns and its
  legalization left X's bypass code through the branch decision into X's live bit at
  -1.73 ns.
- t57 (t56 with X's bypass sources gated by one code bit each, since FWD_M1 and FWD_W
  have one bit each; t56's worst path spent 0.56 ns in the XOR, inverter and buffers
  that decoded the pair): WNS -0.96 ns, TNS -113.40 ns, 496 violating endpoints, hold
  -0.32 ns slow and -0.72 ns fast before the tree, 127,820 cells at 60.7%, global-route
  overflow 3 at the report's adjustment, 95,402 logic cells. Groups::

     worst  count  start -> end
    -0.956    112  u_core/u_pipeline -> u_core/u_pipeline
    -0.881    120  u_memctl/u_fetch -> u_core/u_fetch
    -0.838     25  u_core/u_regbank -> u_core/u_pipeline
    -0.701     29  u_memctl/u_zerofill -> u_shared
    -0.506     85  u_core/u_fetch -> u_core/u_pipeline
    -0.503     12  u_core/u_pipeline -> u_shared
    -0.436     61  u_memctl/u_lsu -> u_core/u_pipeline

Main takes t49's, t50's, t53's, t51's, t56's and t57's changes (commits 20ef8dd to
45fd322, whose tree is t57's). The outline of its netlist is 2,880 x 1,580.04 um of core
in a die of 3,618.00 x 2,320.92 um at 52.0% starting utilization.

What is open
------------

- WNS -0.96 ns against the target of -0.38 ns. The pipeline's own worst path is copy B's
  bypass code through the operand multiplexer, the adder's sum, the branch condition and
  the redirect into X's live bit, the redirect and the target; core fetch from the memory
  controller's fetch answer and the register bank's refresh state through port 0's
  address follow.
- Legalization after each repair costs 0.1 to 0.85 ns of WNS (t53: -0.79 ns when the
  first repair ended, -1.16 ns legalized; t56: -0.79 and -1.64 ns after the second), and
  placements of netlists a few cells apart land up to 0.8 ns apart (t54 and t55), so a
  change worth less than that is not resolved by one placement.
- The congestion probe (0.65 on Metal2, 0.5 on Metal3, 0.15 above, five rounds) on the
  placements: t42 35,244, t50 34,143, t51 36,546, t53 32,765, t54 32,870 and t57 44,872
  (39,873 in the bands). Which of t55 to t57's changes, or which placement, raised t57's
  is not analysed; detailed routing stays on hold.
- Placement's buffer ladders stay: balanced trees (t52) and gain-based buffering (probe)
  were both worse before timing repair.
