R10: the tiles' layers kept for the tiles
=========================================

The top routed on M1 to M6 inside the tiles, between the tiles' own wires,
because the tile's abstract showed only the tile's shapes. The layout
figures now count every top wire, via and patch on M1 to M6 inside a tile
beyond the pin-access depth (the pin's 0.2 um into the tile), apart from M7
vias on the tiles' M6 supply pins. On the layout rebuilt from the sources
of run R8 the check fails::

  top in tiles M1    905.915 um of wire,   2271 vias,    0 patches
  top in tiles M2  19383.435 um of wire,   4128 vias,   32 patches
  top in tiles M3   9122.724 um of wire,   4800 vias,   56 patches
  top in tiles M4   9791.397 um of wire,   8446 vias,  224 patches
  top in tiles M5  23304.640 um of wire,  11497 vias, 5765 patches
  top in tiles M6  25909.974 um of wire,  18800 vias,  294 patches
  LAYOUT-FIGURES FAIL top wiring inside the tiles on M1 to M6: 88418.085 um,
  49942 via landings, 6371 patches, 4680 nets

Among these are the top's M5 and M6 supply straps, which ran up to 7.3 um
into the tiles from the channels.

Covered abstract
----------------

The tile's abstract now covers M1 to M6 over the whole outline, and each pin
is opened with the router's 72 nm spacing to wide metal. A global route
with the tiles covered, before any other change, showed no peak at a pin
row. The router reached every pin on M5 from the channel. The overflow lay
along the horizontal channels over tile columns 0 and 1 instead, with the
channels at 98% of their tracks across column 0 (708 of 725) and the bands
at 25 to 34%. Over the tiles the top had lost the room in which R8 had laid
most of the bus's east-west hops.

Attempts
--------

Each attempt was judged at global route first. "CI route" is the global
route of the placed design in CI, "flow route" the one after the clock tree
with the flow's 10% adjustment. The router's own estimate gives the share
of the die above what detailed routing can fill, and the worst spot.

=== ============================================= ============================= ==========================
No. Change                                        Global route                  Detailed route
=== ============================================= ============================= ==========================
1   Tiles covered, nothing else                   CI: 392 gcell edges short     not run
2   \+ a buffer per bus bit and tile column,      CI: 0 short, 4.4% of the die  4,237 violations after 7
    held in place; tile pins spread               over, up to 145%              rounds, not closing
3   \+ top logic held to strip and bands, taps    flow: 26% of the die over,    not run
    for the output select, instructions via the   up to 394%
    bands
4a  Attempt 2 with a 24 um gap                    flow: 5%, up to 142%          stalled at about 1,640
4b  4a + logic held out of the array + taps       flow: 25%, up to 724%         not run
4c  4b + instructions via the bands               flow: 32%, up to 896%         not run
4d  4a + taps, logic free                         CI: 1.8%, up to 138%; flow:   clean in 571 s
                                                  under the router's warning
4e  4d + instructions via the bands               CI: 2.0%, up to 123%          not run, setup -3 ps
=== ============================================= ============================= ==========================

Attempt 1 ran the bus as R8 did, with horizontal combs in every channel.
The global router builds each bus bit as a tree over its 16 pins, and a
comb of horizontal runs costs it the same as vertical trunks over the
columns, while the vertical trunks now had M7 alone over the tiles. A
buffer per bit and column makes each trunk a straight net over its
column, so each bit crosses the array once, in the channel beside its
driver. With the tile pins packed two tracks apart over 38 um, the trunks
asked for more M7 tracks over that span than it has (about 7.7 per gcell
against 8.9), and the pins were spread over the whole edge.

Attempt 2 left the middle channel's west end and its crossing with the
first vertical channel unroutable. About 1,000 of the top's logic cells
sat in that channel, in the middle of the array, where the tiles' results
and the strip's predecode meet. Holding that logic in the strip (attempt 3)
made it worse. The east SRAM column blocks M1 to M4 from 54 to 224 um, so the
strip's nets reach the array only over the SRAMs on M6 or around their
ends, and then turn in the 12 um gap into their channel. The gap was then
the hottest spot on every channel. A gap of 24 um (attempts 4) keeps the
aspect ratio at 1.217. With it, a tap per result bit at the west end of the
driver's channel lets each row's results enter the strip through their own
channel, and the logic is placed freely (4d). Holding the logic out of the
array still failed (4b, 4c), and sending the instructions through the bands
cost setup slack (4e).

Result
------

The cluster of attempt 4d routed clean in 571 s, against 125 s in run R8,
with setup +71 ps at SS and hold +13 ps at FF from the flow's own timing.
The layout figures then read zero on every layer:

======================================= =================== ===================
Figure                                  R8 layout           R10 (attempt 4d)
======================================= =================== ===================
Top wire on M1 to M6 inside the tiles   88,418 um           0
Top via landings on M1 to M6 inside     49,942              0
M7 vias on the tiles' supply pins       1,280               1,280
Cluster outline                         331.398 x 282.150   343.494 x 282.150
Aspect ratio                            1.175               1.217
Detailed route                          125 s, clean        571 s, clean
Setup at SS / hold at FF (flow)         +101 ps / +13 ps    +71 ps / +13 ps
======================================= =================== ===================

A reading of the changed floorplan against the requirements then found
that four M7 pairs over a tile take 10.6% of its tracks with the kit's
wide-metal spacing (DR-17 in the design review). Three pairs take 7.9%, and
the layout built with them (run R11) routed clean in 234 s with setup +88
ps and hold +14 ps from the flow's timing. It has 960 M7 vias on the
tiles' supply pins.

Not run: attempts 1, 3, 4b, 4c and 4e were not routed in detail, and no
attempt was signed off before run R11.
