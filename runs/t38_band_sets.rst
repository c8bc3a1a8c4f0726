t38 to t40: four band sets instead of two
=========================================

A global route of t37's tree at the adjustments that suit detailed routing overflows by
44,675, 40,369 of it in the bands, and most of it on the vertical layers (Metal4 26,800,
Metal2 16,654). We counted, on t37's placement, the signal nets whose pins span each
horizontal line across the bands. Inside copy A's south band the count peaks at 6,905,
of which 3,057 are nets of a flop read by another copy's voter, 2,331 nets of one copy
and 1,493 nets of repair buffers (6,656 once the buffers are traced back to their
drivers, so buffering adds 5%). Inside copy A's north band it is 6,522. Every voted bit
of a set crosses the whole of its copy A band, and the south set carries 3,060 voted bits
against the north set's 2,450, so a third and fourth set looked like the way to take
crossings out of the A bands.

The trials (branches trial/t38-four-sets, trial/t39-four-sets-b, trial/t40-wide-a, not in
main) split each copy into four sets, north to south, each ordered B, A, C, with strips
of six rows (22.68 um) and band heights in whole rows by each set's area. Synthesis
flattens a unit's logic into its parent, so only flops and voters carry a unit's name; the
other cells of a copy took the set of the nearest named cell through nets of up to 16
pins, then three rounds of the majority of their neighbours. RTL of c3d8b86; the flow of
main with the fence, clock-cell and check scripts generalized to any number of sets, and,
in t38, the ring's reset net held from placement's repair, which stopped on it as it had on
the shared reset net in t20 (RSZ-2008).

- t38: fetch and CSRs with the IMEM side of the memory controller; pipeline, register
  bank and MUL/DIV; the rest of the memory controller with the bus controller and boot
  loader; the other peripherals.
- t39: as t38, with the IMEM side of the memory controller in the third set.
- t40: as t39, with copy A's band 40% of each set's rows.

A line model with every pin at its band's centre predicted 5,057 to 5,230 crossing nets at
the peak for the four-set splits against 6,015 for two sets. It left out how far the
placer spreads a set's nets, and the trials did not bear it out:

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Probe overflow
     - In the bands
     - Route length (m)
     - Peak crossing nets
   * - t37 (two sets)
     - -1.50
     - -719
     - 44,675
     - 40,369
     - 18.19
     - 6,905
   * - t38
     - -3.66
     - -3,360
     - 86,883
     - 73,914
     - 20.11
     - 7,282
   * - t39
     - -1.81
     - -2,405
     - 69,016
     - 63,251
     - 19.85
     - 7,273
   * - t40
     - -2.45
     - -3,868
     - 75,252
     - 69,246
     - 20.27
     - 7,170

The voted crossings did fall, from 3,077 nets at most to 1,511 to 1,633, but the nets of
one copy that span a line rose from 2,549 to 4,817 to 5,222: the labelling left 686 nets a
copy between t38's first two sets and 457 between the second and third, and each of them
crosses the other copies' bands on its way. The route grew by 1.7 to 2.1 m, the overflow
by half or more and the placed TNS threefold, so two sets stay. t39 was placed a second
time, since its first placement ran twice into one folder; its figures are from the
second.
