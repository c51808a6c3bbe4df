R3: cluster placed and globally routed
======================================

The cluster was carried through floorplan, power grid, scan swap, first
placement, stitching of chains 8 and 9, timing-driven placement and a global
route, with the tile given by its placed abstract (run R2) and the SRAMs by
their typical-only view. All figures here are therefore estimates.

Floorplan
---------

The first attempt stopped in the floorplan: with the real tile of 53.19 um
the array is 247.6 um tall, less than three SRAMs of 84 um, and SRAM 2
overlapped its neighbour. The SRAM column is now spread over
max(array height, three SRAMs and four halos), so the strip reaches about
4 um into each band. Partial blockages of 30% over the horizontal channels
moved 660 tap cells onto blocked sites (DPL-9532) and stretched detailed
placement moves to 218 um, so they were dropped. The channels fill to 24.5
to 26.1% on their own, which the cluster check now measures.

========================= =====================================
Figure                    Value
========================= =====================================
Die                       331.40 x 282.15 um, aspect 1.175
Tile pitch, channels      64.8 um, 11.61 um
Top cells                 4,821 um2 (12.5% of the core outside macros)
Chains 8 / 9              3,147 step-clock flops / 201 ring-clock flops
Setup WNS / TNS (SS)      0.000 / 0.000 ns, worst slack +0.058 ns
Hold, ideal clocks        -0.004 ns
Global route overflow     0 on every layer
M7 straps over a tile     72 of 831 tracks (8.7%)
========================= =====================================

The worst paths are the broadcast hop from the input-word register to the
far tiles::

   slack_ps  startpoint                 endpoint
     57.6    input_word_q[7]            g_tile[15].u_tile/bcast[519]
     69.4    input_word_q[95]           g_tile[3].u_tile/bcast[607]
    112.8    g_tile[12].u_tile/result[1] g_tile[3].u_tile/bcast[385]

Routing (DR-7, DR-9)
--------------------

The global route crosses the middle of tile column 0 with 1,192 east-west
nets (the plan estimated 1,132). The channels are about half full and the
bands are nearly empty, so 12 um channels with 15 um bands carry the top::

  stretch (um)        all nets / tracks (M2, M4, M6)
    0.0 -  17.3        56 / 1077   south band
   70.5 -  82.1       336 /  725   channel
  135.3 - 146.9       372 /  724   channel
  200.1 - 211.7       301 /  725   channel
  264.9 - 282.2       127 / 1078   north band

Layer use is 64.5% on M2 and at most 32% above it. The tightest spot is
between SRAMs 1 and 3. The M7 straps take 8.7% of the M7 tracks over a
tile, under the 10% of finding DR-9. The track counts are before the power
straps take their share.

.. image:: pictures/cluster_placed.png
   :width: 420

.. image:: pictures/cluster_congestion.png
   :width: 420

Open after this run: the pin registers are placed by the timer's pull, not
next to their pins (``ctl_run_q`` sits about 160 um from the north edge),
and no clock tree, detailed route or equivalence check of the top was run.
