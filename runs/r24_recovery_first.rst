R24: first flavour recovery, the top's scan order and the hold margin
=====================================================================

The first layout of the recovery plan, made before ``STARVED`` was folded
into the base, so the top has release 1.1's logic. It decided where the
flavour is chosen, which repairs the recovery must follow, and the hold
bound's margin. Runs R24a and R24b differ only in that margin.

Where the flavour is chosen
---------------------------

The layout tool's own power recovery (``repair_timing -recover_power``) on
the tile's routed database of release 1.2 resized 603 cells and swapped no
cell to RVT: it gives slack away for area, and an RVT cell has the area of
its LVT twin. Leakage fell from 164 to 156 uW. A swap by slack, written as
``flow/common/recover.tcl``, moved 10,213 of the tile's cells to RVT on the
same database and cut the leakage of the power report (default activity)
from 164 to 44 uW, with setup still at +10.7 ps and hold at FF up from +9.2
to +11.4 ps. It took about a second.

Once RVT is no longer barred, the repairs of the tile's own flow already
choose RVT cells: 8,273 of its cells were RVT before the recovery stage
ran, and the routed setup slack fell from +35 to +15 ps. The recovery
after routing then swapped 2,205 more.

The first versions of the recovery failed in three ways, each seen in the
recovery report and fixed:

- A swap can make a path late through another load of one of its nets, or
  through a register on the capture clock's leaf, whose clock pin load
  moves the leaf's arrival. Such swaps were not taken back, and the stage
  stopped with 4 ends under the margin where it had found 3. The recovery
  now takes back swaps on those cells too.
- The timer names ``op_q[44]$_DFF_P_`` as written and the database with
  escaped brackets, so no swapped register was ever taken back, and the
  tile ended at -25.1 ps on ``e_q[16]``. Swaps are now kept by the
  database's name.
- A swap can move an end by a fraction of a picosecond through slews off
  its path (``instr_q[34]`` went from 10.0 to 9.93 ps). The stage now
  holds the worst slack to within 1 ps of where it was, instead of
  counting ends under the margin.

Results
-------

Figures of the final netlists, by ``make power-baseline`` on this build
(the power split of R24a, the rest of R24b), against run R23.

======================================= =============== ===============
Figure                                  Release 1.2     R24
======================================= =============== ===============
Tile cells RVT / LVT / SLVT             0 / 11,032 /    10,077 / 1,106
                                        127             / 101
Tile leakage, SS Liberty                206.8 uW        67.7 uW
Stalled power, SS                       6.475 mW        3.483 mW
Running power, SS                       63.20 mW        56.60 mW
Stalled / running, SS and TT            10.25%, 4.50%   6.15%, 3.86%
Top hold buffers, R24a (margin 15 ps)   6,024           2,630
  after the tree / global / ECO stage   2,895 / 1,153   1,268 / 495
                                        / 1,875         / 867
Top hold buffers, R24b (margin 5 ps)                    1,979 (216 ECO)
Top placed cells, R24a / R24b           26,718          23,118 / 22,459
Top cells RVT / LVT / SLVT, R24b        0 / 24,381 /    17,861 / 3,575
                                        2,337           / 1,023
======================================= =============== ===============

The recovery after the clock tree, ahead of the hold repair, halved that
repair's buffers. The SLVT cells left in the top are slew and rebuffer
cells of the bound repair on the broadcast hops.

Hold margin of the bound
------------------------

``make measure-hold-margin`` was run on run R21's build. It times the flat
design at FF in ``func`` and ``shift`` with the top's coupling removed,
once with the tiles' SPEF as extracted and once with its coupling removed
too. The timer takes one coupling factor for every SPEF that it reads, so
a factor per SPEF read the top's nets at the tiles' factor, which the
listing's own check caught (``net _11019_ annotated 0.722 fF against
0.524 fF``). The copies without coupling are therefore written by
``scripts/strip_coupling.py``.

::

  class            ends  median ps   max ps  worst endpoint
  bus                16        0.4      0.7  g_tile[7].u_tile/stall_q$_DFF_P_/D
  other            1362        0.0      0.3  ic_out_valid[3]
  tile-internal    2624        0.8      6.4  g_tile[9].u_tile/stall_q$_DFF_P_/SI

Of the 4,000 worst endpoints of each mode, 16 are bus paths, and the
tiles' coupling moves none of them by more than 0.7 ps. The 4,000 worst
of ``func`` reach only 11.5 ps, and the top's own paths all lie above
that, 3.5 ps at most below the 15 ps that the repair aimed for. Run R17b
had read 8 ps of hold between the flow's worst slack and the flat check's,
which compared two different endpoints and the views' model as well as
the tiles' wires. The margin is set to 5 ps, and the measurement is made
again on release 1.3's own tiles.

Scan order
----------

Chain 8 now takes the nearest flop from ``scan_in[8]`` on. Its length is
measured in the release run.

Not run
-------

The crosstalk, flat timing and skew checks of this build were stopped,
because a later stage rewrote the SPEF while they read it (the hold-path
listing failed on a SPEF syntax error for the same reason). No sign-off
ran on this build.
