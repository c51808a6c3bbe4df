Camrose-EPC floorplan
=====================

The cluster is a 4 x 4 array of ``epc_tile`` macros with a control strip on
the west and a routing band along the north and south edges. The strip holds
the inter-cluster pin registers and FIFOs, the five instruction SRAMs in two
facing columns, and the staging registers between them. The floorplan script
reads the tile's size from its abstract and derives every position from it,
so the numbers below follow the tile. They are worked out here for a tile of
71.28 um square (256 rows of 0.27 um and a margin of 1.08 um on each side),
which is the tile's first estimate, and they are estimates until the tile's
own abstract replaces it.

Placement grid
--------------

We place every macro on a grid that keeps it legal and aligned with the
top's tracks and rows.

- Tiles sit on 0.432 um in x, which is 8 sites of 0.054 um and 9 M5 tracks
  of 0.048 um. The tile's pins are on M5, so every pin lands on a top track.
- Tiles sit on 0.54 um in y, which is two rows. The tile's own rows then have
  the same rail order as the top's rows around it.
- SRAMs sit on 2.16 um in y, which puts their M4 pins (0.288 um apart, 0.06 um
  above a multiple of 0.048 um) on the top's M4 tracks.

Tile array
----------

The tile pitch is the largest on the placement grid that keeps each channel
within the specification's 12 um. All tiles are placed R0, tile t in column
t mod 4 and row t / 4, with row 0 on the north. Each pin therefore lines up
with the same pin of the tiles above and below it.

============== ============================== =========
Item           Sum                            Size (um)
============== ============================== =========
Pitch in x     71.28 + 12, down to 0.432      82.944
Pitch in y     71.28 + 12, down to 0.54       83.160
Channel in x   82.944 - 71.28                 11.664
Channel in y   83.160 - 71.28                 11.880
Array width    3 x 82.944 + 71.28             320.112
Array height   3 x 83.160 + 71.28             320.760
============== ============================== =========

West strip
----------

From the west edge the strip holds the following columns.

============================ ========== =====================================
Column                       Width (um) Contents
============================ ========== =====================================
Core margin                  2.16
Pin register column          16.416     ``ic_*`` pin registers, input FIFOs,
                                        output registers
West SRAM column             16.72      SRAMs 0, 2 and 4, mirrored (MY)
SRAM channel                 17.408     ``stage1_q``, ``stage2_q``, predecode
East SRAM column             16.72      SRAMs 1 and 3 (R0)
Gap to tile column 0         12.224     routing only
============================ ========== =====================================

The SRAM pins are on the left edge of the macro, so the west column is
mirrored and both columns face the channel between them. SRAM k feeds bits
128k to 128k+127 of the step word, which go to tiles 3.2k to 3.2k+3.2, so the
SRAMs run from north to south in index order. SRAMs 0 and 4 are flush with
the top and bottom of the array, SRAM 2 is midway, and SRAMs 1 and 3 sit
midway between their neighbours. The space above SRAM 1 and below SRAM 3
takes the stall logic.

The pin register column and the SRAM channel are set by the rows they must
hold rather than by their cells. A row narrower than 15 um can hold no tap
cell, and rows stop 1.08 um short of each macro, so the pin register column
needs 15 + 1.08 um and the SRAM channel 15 + 2 x 1.08 um, both rounded up to
the placement grid. Their cells need much less. The 1,280 staging flops and
their predecode take about 1,100 um2 at 60% use, or 4.4 um over the column's
252 um.

Outline
-------

========= ======================================================== ==========
Direction Sum                                                      Size (um)
========= ======================================================== ==========
Width     2.16 + 79.488 (strip and gap) + 320.112 + 2.16           403.920
Height    2.16 + 15.12 + 320.76 + 15.12, up to a row, + 2.16       355.320
========= ======================================================== ==========

The bands are 15 um, rounded up to the placement grid. The aspect ratio is
1.137, within the limit of 1.25. The tile array starts at (81.648, 17.28).

Keep-outs
---------

- Rows stop 1.08 um short of every macro, so no cell sits against a tile's
  pin edge or an SRAM's pin edge.
- Rows narrower than 15 um are removed. This clears the three vertical tile
  channels and the gap between the strip and the array, which the plan keeps
  for routing only. The instruction nets run south in these channels on M3
  and M5.
- The three horizontal channels keep their rows under a partial blockage of
  30%. They carry the east-west nets of the top on M4 and M6, and the bus and
  the clock tree need repeaters and buffers there.
- The bands stay open. The north band takes the ``ctl_*`` and ``sts_*``
  registers and the root of the clock tree, and the south band the ring node.

Pins
----

==================================== ===== ===== =============================================
Pins                                 Edge  Layer Place
==================================== ===== ===== =============================================
``ic_*``                             west  M4    Over the array height, lane 0 at the north,
                                                 each lane's input word above its output word
``step_clk``, ``rst_step_n``,        north M5    Within 6 um of the array's middle, where the
``ctl_*``, ``sts_*``                             H-tree starts
``ring_*``, ``ring_clk``,            south M5    Under the strip, next to the SRAM write path
``rst_ring_n``, ``scan_in[9:8]``,
``scan_out[9:8]``
``scan_in``, ``scan_out`` of chains  south M5    Under tile column c
2c and 2c+1
``scan_en``                          south M5    Under the array's middle
==================================== ===== ===== =============================================

Every pin sits on a track of its layer.

Power grid
----------

The tile ends its grid on M6 straps, which are its supply pins. The top
builds the rest.

===== ========================================== ======================================
Layer Straps                                     Where
===== ========================================== ======================================
M1/M2 rails on every row                         outside the tiles
M5    0.12 um pairs, 5.4 um pitch                outside the tiles, and over the SRAMs,
                                                 whose M4 rails they meet
M6    0.288 um pairs, 5.4 um pitch               outside the tiles
M7    0.544 um pairs, 17.792 um apart, four per  over each tile column from band to band,
      tile column                                and over the strip at the same pitch
M8    1.6 um, VDD and VSS in turn every 25 um    whole die, under the bump rows
M9    1.6 um, VDD and VSS in turn every 25 um    whole die, under the bump columns; the
                                                 cluster's supply pins
===== ========================================== ======================================

The M7 pairs of a column run through the channels and bands at the same x as
over the tiles, so the bus trunks find the same free tracks along a whole
column. Over each tile a grid of its own repeats the pairs relative to the
tile's outline and joins them to the tile's M6 straps, so all 16 copies see
the same grid.

M7 tracks over a tile
~~~~~~~~~~~~~~~~~~~~~

A strap of 0.544 um blocks every M7 track whose wire would come within the
spacing of 0.04 um, which is 9 tracks of 0.064 um. Four pairs block 72 of the
1,114 tracks over a tile, or 6.5%, against the 10% that the plan allows. The
bus takes 640 tracks, which leaves 402 for the rest of the top. The power
grid script counts this share on the built grid and stops above 10%.

Bumps and vias
~~~~~~~~~~~~~~

VDD and VSS bumps each repeat every 50 um in both directions, staggered by
25 um, and each lands where an M8 and an M9 strap of its net cross. The
outline takes 56 of each. The grid script writes their centres, which the
IR analysis takes as its feed points.

The via arrays between wide straps above M6 use a cut pitch of 0.078 um
(M6 to M7 and M7 to M8) and 0.114 um (M8 to M9), because the default arrays
break the cut spacing rules. The platform gives M8 and M9 no resistance, so
the grid script and every later analysis set it from the extraction rules.

Against the plan
----------------

The first estimate in the specification was about 380 x 350 um. The figures
above differ as follows.

- The strip and its gap take 79.5 um rather than about 60 um, because the pin
  register column and the SRAM channel must each hold rows of at least 15 um,
  and a plain gap of 12 um separates the SRAMs from tile column 0. The
  outline grows to 403.9 x 355.3 um, and the aspect ratio stays at 1.14.
- The channels are 11.664 um and 11.880 um, not 12 um, because the tile pitch
  is rounded down to the placement grid.
- In the horizontal channels the M6 straps of the top's grid take about 26
  of the 185 M6 tracks, so three channels offer about 1,218 M4 and M6 tracks
  to the 1,132 east-west nets through tile column 0, or 93%. The bands add
  about 1,030 tracks after their own straps, and the plan already sends the
  instruction words through them. The global route of the first placement
  decides whether the channel straps must be thinned.
- The power grid adds M8 strips of its own between the bump rows to reach
  the M7 pairs in the channels and bands. They carry no signal and stay
  within the M8 spacing rules.

The floorplan and the grid were built with a stand-in tile abstract of the
estimated size, with the tile's pins on M5 and its supply straps on M6. The
grid connected every shape on both nets. No placement, routing or IR
analysis has been run on it yet, and the figures must be taken again from
the real tile abstract.
