R1: tile cell count and stack depth
===================================

The first synthesis of the tile, at SS with LVT as the base flavour, gave 7,821 cells at the planned stack depth
of 48. The specification estimates 25,500 cells per tile and lets the depth
range from 32 to 56 to come near it.

================ ======= ========= ===============
``STACK_DEPTH``  Cells   Registers Area (um2)
================ ======= ========= ===============
32               6,405   1,530     1,051
48               7,821   2,084     1,332
56               8,438   2,364     1,463
================ ======= ========= ===============

Each entry adds about 80 cells (32 flops, their share of three one-hot read
multiplexers and a clock gate), so no accepted depth reaches the estimate.
We set the depth to 56, the value nearest 25,500, and neither pad nor cut
the logic. The tile therefore comes out at about a third of its estimate,
and the floorplan is derived from the synthesized area.

The 32 row came from an earlier state of the tile RTL, on which depth 56
gave 8,482 cells. The 48 and 56 rows are from the committed RTL; at 56 it
has 57 clock gates and 1.6% SLVT cells.
