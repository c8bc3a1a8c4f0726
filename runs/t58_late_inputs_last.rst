t58 to t64: late inputs moved to the last gate
================================================

Each trial was placed at four threads from a build folder of its own with the committed
floorplan, and read by a report of the worst path to every violating endpoint at the
slow corner with placement parasitics, grouped by the units of start and end and by
start point. Units and bench passed on every RTL trial before it was placed. The RTL
changes of this round were made in parallel on branches of their own, merged for the
trials, and landed in main as separate commits.

Cause
-----

On t57 (tree of 45fd322, WNS -0.96 ns, TNS -113 ns over 496 endpoints) the worst paths
started at copy C flops and ended in copy A, so each had 1.0 ns less than the period.
By start point they were:

- X's first-cycle flag through its fanout of about 70 into the multiplier's digit and
  partial sum, the carry-save step, the adder and X's result into ``m1_result``
  (-0.96 ns, 51 endpoints).
- The bypass code through the operand multiplexers, the adder and the region compares
  into ``m1_region``, and through X's result choice into ``m1_result`` (-0.89 ns).
- The memory controller's one-hot F3 bank select through the eight-bank multiplexer,
  the SEC-DED correction and ``source_uses`` into the next head's fields (-0.88 ns,
  120 endpoints).
- The register bank's refresh state through port 0's address, the read multiplexer, the
  next copy's port voter and about ten levels of D's operand choice into ``x_a``
  (-0.84 ns); the head's read pointer took the same way (-0.51 ns).
- Zero-fill's busy bit through the IMEM bank selects, the IMEM scrub grant and a DMEM
  bank's scrub select into the macro enable (-0.70 ns).
- M3's bank select through the twelve-bank multiplexer, the correction, the extension
  and the size choice into ``w_result`` (-0.44 ns, -0.51 ns in t61).

In each, the late input passed several gate levels whose other inputs were settled
early, so each fix computes the early part apart and lets the late signal meet it in the
last gate (with ``(* keep *)`` wires or kit cells, since synthesis balances for equal
arrival), or removes the late signal from the path.

Changes
-------

- MUL/DIV state loaded as D issues (low = b, high, count and done cleared), so the first
  multiply cycle is an ordinary step and X's first-cycle flag stays with the divider.
- X's region from the base and the immediate: the upper field equals the base's, the
  base's plus one, or minus one, chosen by the carry of an 11-bit low sum and the
  immediate's sign (unit bench against the sum's region on every immediate and 1,303
  bases; a yosys SAT proof of the identity was run once).
- D's operands: every source but the bank value forms one early value and one select,
  and the bank value passes a single multiplexer into ``x_a`` and ``x_b`` (yosys
  equivalence of old and new pipeline).
- Fetch: an answer that becomes the next head gives its register fields from the
  uncorrected bits; a nonzero syndrome holds the head for one cycle while the fields are
  taken again from the corrected buffer entry.
- Arbiter: the DMEM scrubber waits on the IMEM scrubber's request rather than its grant.
- Load/store: M3's bank select in three registers of 13 loads each, the extension folded
  into one AND-OR per bit at the output, W's multiplexer last (t63, t64).
- Flow: the third repair at placement (sizing only) is undone when its legalization
  leaves WNS worse, restoring each cell's master, place, orientation and fence group (t62
  to t64). Restoring t58's final placement after a sizing pass gave back the same WNS and
  TNS to the last digit.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - WNS (ns)
     - TNS (ns)
     - Logic cells
   * - t57
     - main at 45fd322
     - -0.96
     - -113.40
     - 95,402
   * - t58
     - adder of inverting cells, arbiter
     - -1.03
     - -101.08
     - 95,356
   * - t59
     - t58 with MUL/DIV preload and region
     - -1.22
     - -103.59
     - 95,516
   * - t60
     - t59 with D operands and fetch recheck
     - -1.21
     - -118.41
     - 95,134
   * - t61
     - t60 with main's adder
     - -0.64
     - -32.74
     - 95,026
   * - t62
     - t61 with X's outputs sum-last, undo of the third repair
     - -0.78
     - -112.65
     - 95,820
   * - t63
     - t61 with the load path, undo of the third repair, CSR test
     - -0.70
     - -51.09
     - 95,179
   * - t64
     - t62 with the load path and CSR test
     - -0.81
     - -46.15
     - 96,073

The adder of alternating a21oi/nand2 and o21ai/nor2 levels (t58 to t60) was slower once
placed: IHP has o21ai and nor2 only in weak sizes, and repair put a buffer after most of
them, so in t60 the 32-bit sum took 2.5 ns from the operand XOR against 2.2 ns with the
AND-OR cells of t57. t61 is t60 with main's adder and gained 0.57 ns of WNS. The adder's
unit bench stays, checking main's adder at every width in use.

t62 took the ALU sum, the MUL/DIV result and the branch condition into X's registers at
the last gate. The bypass paths left the list, but new ones led: X's ALU operation field
and MUL/DIV's step count through the selects into ``m1_result`` (-0.78 and -0.73 ns) and
the head's read pointer through D's issue into the MUL/DIV preload (-0.66 ns). It cost
794 logic cells (an 11-bit prefix adder for the region carry among them), and with the
load path t64 reached 96,073, over the size bar of 96,000, so it is not in main.

The third repair's legalization moved cells up to 70 um out of crowded band edges; the
repair ended at -0.78 ns in t58 and its legalization left -1.03 ns, against -0.81 ns
before it. In t62 the undo kept -0.78 ns (-0.80 ns after the round).

Main takes t63's RTL and flow, which stay inside the size bar (95,179 logic cells, 821
to spare). t63 places at -0.70 ns, TNS -51.09 ns over 234 endpoints, with hold -0.28 ns
slow and -0.71 ns fast before any hold repair, no global-route overflow at the report's
adjustment, 127,107 cells at 60.5%, a core of 2,880 x 1,587.60 um and a die of
3,618.00 x 2,328.48 um. Its groups::

  -0.696   116  u_core/u_pipeline -> u_core/u_pipeline   (copy C's bypass code through X)
  -0.619    51  u_memctl/u_lsu -> u_core/u_pipeline      (M3's load data into W)
  -0.429    12  u_memctl/u_lsu -> u_memctl/u_events      (M3's SEC-DED outcome)
  -0.111    20  u_core/u_fetch -> u_core/u_muldiv        (D's issue into the preload)

Core fetch, the register bank's refresh and read path, zero-fill and the memory
controller's fetch answer, which led t57, no longer reach -0.11 ns. The load path fix
(three bank selects, extension at the last gate) did not show in t63 (-0.62 ns against
-0.51 ns in t61, which lacks it); with placements of near-equal netlists 0.3 ns apart,
one placement does not resolve it. The target of -0.38 ns is 0.32 ns away.

Not run: clock tree, routing and sign-off on these placements.
