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
endpoints. The worst path is now the load data into W (-1.33 ns, 101 endpoints), then the
pipeline's own paths (-1.14 ns).
