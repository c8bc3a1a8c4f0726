t41 to t44: reset trees and late inputs on the last multiplexer
===============================================================

Each trial was placed at four threads from a build folder of its own, and read by a
report of the worst path to every violating endpoint at the slow corner with placement
parasitics, grouped by the units of start and end.

t42: a buffer tree for each reset net
-------------------------------------

On t37 the 78 endpoints from copy C's reset synchronizer into its pipeline missed
recovery by up to 1.07 ns. Timing-driven placement's repair had buffered each copy's
reset net (2,556 loads) as a chain: 17 buffers in series, most of them buf_1 with eight
loads, 8.0 ns from the synchronizer to the last flops::

   8    0.072    0.562    8.001 ^ place28143/X (sg13g2_buf_1)
   8    0.105    0.504    8.506 ^ place28142/X (sg13g2_buf_2)
   8    0.056    0.486    8.992 ^ place28141/X (sg13g2_buf_1)
                            7.928   data required time
                           -1.067   slack (VIOLATED)

Since t42 every net with 64 or more reset loads (the three copies', the shared logic's
three, the ring's and the TAP's) is held from that repair, as the shared reset net was
since t20, and gets a buffer tree after global placement like the scan enable's: loads
split by placement into groups of at most eight, a buf_2 on the load nearest each
group's centre, buf_4 above, each buffer named for the copy or block that it drives so
that it joins that copy's band. Each copy's net now has 365 buffers in three levels below
its driver.

Placed, with the RTL of c3d8b86: WNS -1.33 ns, TNS -571.46 ns, hold -0.30 ns slow and
-0.72 ns fast (t37: -1.50, -719.41, -0.33, -0.74), 127,747 cells at 60.3%, global route
overflow 0 at the report's adjustment. No reset path is left among the violating
endpoints. Main's build folder placed commit e71992f a second time, from the same
synthesized netlist and floorplan, with the same figures to the last digit. The worst path is now the load data into W (-1.33 ns, 101 endpoints), then the
pipeline's own paths (-1.14 ns).

On t42's placement the tree, trim and repair (``make cts-repair TRIM_STRICT=0``, four
threads) end at WNS -1.77 ns, TNS -1,605.69 ns, with no hold violation at either corner
after 1,302 hold buffers (t37: -1.83 ns, -1,841.76 ns, 1,314). The trim meets the slow
offsets (B - A 515, C - B 485 ps) and the slow windows (280 and 224 ps), but the own offset
check fails on twelve items against t37's six: skew over 250 ps in tree S at every corner
(379 ps slow), in tree A at every corner (255 to 280 ps), in B at the slow corner and in C
at the typical and fast ones, the typical window B - A (34 ps) and both fast windows (-93
and -5 ps). The trim is not changed here, so the difference is that of a new placement.
The congestion probe on this tree (0.65 on Metal2, 0.5 on Metal3, 0.15 above, five
rounds) overflows by 40,636, 36,264 of it in the bands, with 18.11 m of route (t37's tree:
44,675, 40,369 and 18.19 m). Detailed routing stays on hold.

t41, t43 and t44: the late input on a kit multiplexer
-----------------------------------------------------

On t37 the pipeline's worst endpoints were the redirect target's bits: the ALU sum entered
the first of five selects (trap vector, mepc, jalr sum, immediate, load enable) and
travelled 2.3 ns, most of it through wire buffers, to the target register. The adder is a
module of its own, so synthesis sees its sum as an input that arrives at once and puts it
anywhere in the chain. The trials built the last select of the target, of X's result and
of W's result from kit multiplexers with the late input on the data pin (a module
``keelson_late_mux``, 30, 64 and 32 cells a copy). Units and bench pass on each.

- t41 (RTL only): the sum last in the target and in X's result, with MUL/DIV moved ahead
  of it. WNS -2.15 ns, TNS -937 ns: the MUL/DIV result, which the old chain had taken
  last, now passed the whole chain from the multiplier's adder (pipeline to pipeline,
  -2.15 ns over 384 endpoints).
- t43 (t41 with MUL/DIV last again, and t42's reset trees): 95,434 logic cells, WNS
  -1.46 ns, TNS -764 ns, led by the multiplier's adder into X's result (-1.46 ns), then
  the pipeline into the IMEM scrubber (-1.26), load data into W (-1.22) and the request
  to the macros (-1.19).
- t44 (t43 with the load data last in W's result): WNS -1.53 ns, TNS -858 ns.

Against t42, which has the same flow and the RTL of c3d8b86 (-1.33 ns, TNS -571 ns),
none gains, and the hold and load enables that follow the new multiplexers (a nor2 and an
a21oi into each flop) keep the late input two cells from the register anyway. The RTL
stays as it was.

t45: strips of 20 um
--------------------

The plan asks for strips of at least 20 um between the bands; the flow keeps 30 um. With
nets of one copy making up about a third of the crossings inside the A bands (t37), t45
(branch trial/t45-strips-20, not in main) gave the bands the 50 um that 20 um strips free,
to lower their density. Placed: WNS -1.35 ns, TNS -551.74 ns; the congestion probe on the
placement overflows by 38,785, 33,063 in the bands, against 35,244 and 31,269 for t42's
placement, with 17.10 against 17.15 m of route. The strips carry part of the vertical
wiring, so the 30 um strips stay.
