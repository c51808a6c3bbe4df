R2: tile placed at depth 56
===========================

The tile was carried through floorplan, power grid, scan swap, first
placement, scan stitching and timing-driven placement at 1.111 ns. The
outline is square at 56.2% starting utilization (die 53.19 um, core
51.03 um), with the broadcast and instruction pins on M5 along the north
and south edges.

========================= ============
Figure                    Value
========================= ============
Cells after placement     9,019
Placed utilization        66.2%
Setup WNS / TNS (SS)      0.000 / 0.000 ns
Worst setup slack         +0.091 ns
Scan chains               2 x 1,182 flops
SLVT share                1.6% of cells
Runtime, whole flow       about 30 s on 8 threads
========================= ============

The worst path is ``result_q`` to the ``result`` pins against the output
budget of 0.901 ns, so the internal loops have more slack than the port.
From the placement report::

  result_q[27]/CLK -> result_q[27]/QN -> _08707_ (INVx1) -> result[27]
  data arrival 88.8 ps, required 180.0 ps, slack 91.2 ps (MET)

Hold was read with ideal clocks and misses by up to 7.3 ps on five
endpoints. Hold is repaired after the clock tree, which this run did not
build.

.. image:: pictures/tile_placed.png
   :width: 300

Not checked in this run: clock tree, routing, extracted parasitics and the
FF corner.
