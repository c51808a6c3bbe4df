R6: cluster routed clean
========================

Run R5 left 539 router violations in one place, the crossing of the channel
between tile rows 1 and 2 with the vertical channel between tile columns 0
and 1. That channel is the busiest crossing of column 0 (586 east-west nets
on 724 tracks). At a placement density of 0.60 the placer filled its
stretch over column 0 to 35 to 56% with the output-lane select (AO332,
AO221, OR5 taking every tile's result) and the bus buffers, packed at its
east end where the vertical traffic turns. Global routing there was at 95
to 97% on M2, M4 and M6, and the router's report named the box x 123.9 to
126.8, y 141 to 147 um as holding more nets than tracks.

Tried and dropped: routability-driven placement (the same placement), a
further capacity cut of 0.15 to 0.25 in those channels (global routing
failed with congestion at each value) and a density of 0.45 (the cells only
moved east, towards the crossing). A density of 0.30 spread them along the
channel. The top's cells cover only about 7% of the core outside the
macros, so the lower density costs no area.

==================================== ================ ================
Figure                               R5 (0.60)        R6 (0.30)
==================================== ================ ================
Fill of that channel over column 0   33 to 59%        9 to 31%
Router violations after route / ECO  653 / 539        0 / 0
Setup WNS at SS after the ECO        +71 ps           +152 ps
Hold WNS at FF after the ECO         +13 ps           +12 ps
Detailed route, ECO runtime          1,681 s, 369 s   122 s, 20 s
Placement to GDS                     about 38 min     under 5 min
==================================== ================ ================

A sign-off run of the routing, slack, electrical, clocks and placement
checks passed on this database (setup +143 ps, hold +12 ps, wire 1.072 m
of signal routing). The whole sign-off of the cluster follows in run R7.

.. image:: pictures/cluster_routed.png
   :width: 420
