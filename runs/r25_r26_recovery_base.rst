R25 and R26: the recovery on the base that holds STARVED
========================================================

The first full builds of both levels with ``STARVED`` in the base RTL (run
R22) and the flavour recovery of run R24, each made with ``make
final-tile final-cluster THREADS=8`` in a build folder of its own. They
decided which cells the repairs may use, which cones the recovery leaves
alone and how the ECO stage ends. The build folders of R25 and R26 were
lost when the machine was replaced, so the figures below are those read
from their reports while they ran; no sign-off ran on either build.

R25: RVT open to every repair
-----------------------------

R25 built the tree as it stood after the fold was merged and before commit
``2d59463``: RVT allowed in every repair, as in R24, with the hold margin
of 5 ps. Against release 1.2 the tile's slowest output,
the result bus to the top, came out 26 ps later, since the tile's repairs
had chosen RVT on the cones between its registers and its ports, and the
top's broadcast hops into the tiles 36 ps later. The top's ECO stage ended
with the setup bound (coupling counted twice) at -27 ps, below the 10 ps
floor of the crosstalk bounds.

What changed for R26 (commit ``2d59463``):

- RVT is barred from every repair again; cells become RVT only in the
  recovery, which holds the worst slack of each end.
- The tile's recovery leaves the cones between its ports and its
  registers alone, and the top's recovery on placed wires leaves the cones
  at the tiles' and SRAMs' pins to the ECO stage, which recovers on routed
  wires.
- The RVT delay cells ``HB1xp67`` to ``HB4xp67`` are offered to the hold
  repairs alone. At the top's first hold repair they took 670 cells where
  buffers had taken 1,703.
- The SRAM clock buffers are held like the H-tree.
- The ECO stage reads both bounds again after its limits passes, mends a
  miss by sizing, and stops with an error below 10 ps of setup or 0 ps of
  hold (R-13 of the design review).

R26: RVT from the recovery only
-------------------------------

======================================= ===============================
Figure                                  R26
======================================= ===============================
Tile routed setup slack, SS             +26 ps
Tile cells RVT / LVT / SLVT             7,468 / 3,700 / 134
Top hold cells after the tree / global  593 / 580 / 273 (1,446)
route / ECO stage
ECO stage                               stopped: 7 pins over a limit
                                        after its fifth limits pass
======================================= ===============================

The ECO stage failed as R-13 asks: after five passes, seven pins still
missed a limit, one of them a two-pin net with 845 ps of slew behind a
``BUFx24``, whose route made a detour that no resizing could mend. The
stage now routes the nets of the remaining misses again by name before
the next pass (commit ``8da3e60``). A rerun of the ECO stage on R26's
routed database (R26b) then left 4 pins, all on the broadcast taps, at
320 to 337 ps: the ECO stage's recovery had swapped the cones at the
macro pins on the routed wires. The same commit keeps those cones out of
the ECO stage's recovery too. The build with both changes (R26c) was cut
off with the machine; the release run R27 is its first whole build.

The top's hold cells, 1,446 in R26, stay above the 900 of the plan's
target. The three attempts at it are recorded in R24 (the recovery ahead
of the first hold repair, and the measured 5 ps margin) and here (the delay
cells in place of buffers); the scan order by placement is in all three.
