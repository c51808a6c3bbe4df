R31: the release runs of 1.4
============================

The release build ran in a clone of main with ``THREADS=8``, its build
folder empty but for the synthesis netlists of run R29, whose inputs had
not changed. The tile, the cluster's placement, clock tree, global route
and detailed route ran once; the ECO stage ran four times on the same
detailed route, each time with one change.

Tile
----

=============================== ================== ==================
Figure                          Release 1.3 (R28)  R31
=============================== ================== ==================
Spare islands, cells            none               9, 117
Worst setup before recovery     +14.7 ps           +8.0 ps
Logic cells                     11,302             11,130
Logic area                      1,872.4 um2        1,860.8 um2
Logic leakage at SS             100.24 uW          105.02 uW
SLVT cells                      134                208
Hold cells taken back           none               46 of 880
Spare area                      none               9.8 um2 (0.53%)
Spare reach, worst kind         none               25.0 um (limit 30)
=============================== ================== ==================

The spare check passed on the tile (``make check-spares-tile``). The
tile's repairs left 74 more SLVT cells than 1.3's, and the recovery, which
starts from a worst setup slack of 8 ps under its 10 ps margin, could not
swap them back, so its leakage rose by 4.8%.

Cluster to detailed route
-------------------------

The top took 34 spare islands (476 cells). On the placed design the spare
check passed (``make check-spares-cluster`` on the placement's DEF): every
spare intact, the worst reach 50.1 um (``xor2``, limit 60 um), 39.7 um2 of
spares against 2,582.3 um2 of logic (1.54%), and of the 34 flops 27 behind
the root gate, 5 on ``step_clk`` and 2 on ``ring_clk``. The hold repairs put in 1,334
cells after the tree and 1,125 at global route (593 and 578 in R28), and
the global route read +5.4 ps of setup at SS (+117.3 ps in R28) and -321
ps with coupling counted twice (-133 ps), on a bus hop from tile 3 to tile
12. The global route's congestion report lists 1,436 lines against 1,132
in R28.

ECO stage
---------

R31a. Hold cells taken back after the bound repair, as in R29f. The bound
repair brought the count to 2,482, and the take-back removed 1,472::

  1472 of 2482 hold cells taken back
  after the bounds, pass 0: 75 pins over a limit, bounds setup -57.7 ps,
  hold 4.0 ps

Of the 1,010 cells kept, 917 followed another hold cell on the same path,
whose removal had used up the endpoints' margin. The run was stopped at
its first pass to try R31b.

R31b. After the take-back, pairs of hold cells in series became one: the
second took the smallest delay cell that kept the margin without the
first, and the first went. 267 pairs merged, but the merged delay cells
missed their slew limits, the limits repair sped those paths up, and the
loop went the wrong way::

  after the bounds, pass 0: 97 pins over a limit, bounds setup -106.5 ps,
  hold -24.5 ps
  after the bounds, pass 1: 33 pins over a limit, bounds setup -247.0 ps,
  hold -47.9 ps

The merge came out again.

R31c. The take-back alone, as R31a, run on. The reroute of the 960 nets
that it touched left bus taps of words 8 to 11 in the gap over their slew
limit (``bus_w8_b27_tap1420/A`` at 442.9 ps against 320 ps), and six
passes did not settle: setup bound -57.7, -130.1, -53.3, -53.4, -53.0,
-177.0 and -207.3 ps, hold bound -8 ps from the first pass on. The run was
stopped.

R31d. No take-back, as in release 1.3. The loop did not settle either::

  after the bounds, pass 0: 66 pins over a limit, bounds setup 19.6 ps,
  hold 10.4 ps
  after the bounds, pass 1: 23 pins over a limit, bounds setup -178.0 ps,
  hold 10.4 ps
  after the bounds, pass 5: 7 pins over a limit, bounds setup -346.5 ps,
  hold 10.5 ps
  after the bounds, pass 6: 9 pins over a limit, bounds setup -211.1 ps,
  hold 10.5 ps

and was stopped after its sixth pass.
The same nets came back over their limit pass after pass: bus taps of
bits 22 to 27 of words 8 to 11 and ``remap9648`` (598.5 ps) beside them,
as in run R27 before the repair at global route kept its 10% margin.

Cause
-----

The cluster's clock tree log held no ``SRAM gate on`` line: no node of
the free-running tree within reach of the SRAM gate was early enough for
the tap of run R30, so the gate stayed on the net that the tree builder
had given it, and the SRAM clock pins trailed the top's registers by
145 ps::

  after 0 SRAM delay buffers: SRAM clock pins 669.8 ps, top registers 525.2 ps
          0 |  0 |  0 |  0 | +0.0% | -138.930 | -35801.741 | g_imem\[4\].u_imem.u_sram/wd_in[102]

Every write input of the SRAMs then needed some 140 ps of hold, which the
tree's first hold repair began with 334 cells. The same build without the
SRAM delay section gave exactly the same counts, so the delay buffers had
no part in it. In run R29e the tap had found a node (65.4 ps from its
aim), and the tree's repairs put in 1,006 cells.

The tap now takes, where no node within reach is early enough, one within
twice the reach that is, and the earliest late node within reach only
when there is none. With the earliest node within reach the SRAM pins
still trailed by 55 ps (873 cells at the tree); reaching twice as far,
the gate took a node 3.7 ps from its aim, the SRAM pins lie 11 ps after
the top's registers, and the tree's repairs put in 697 cells::

  SRAM gate on clkbuf_3_2__f_top_clock9098/Y, 3.7 ps from its aim
  after 0 SRAM delay buffers: SRAM clock pins 536.9 ps, top registers 525.9 ps

R31e: the tap's wider search
----------------------------

With the tap's wider search the cluster ran again from its clock tree. The
tree's repairs put in 697 hold cells and the global route's 793, 1,490
before the ECO stage (1,171 in R28). The global route read -30 ps of setup
at SS and -347 ps with coupling counted twice. The ECO stage then ran twice
in parallel on the same detailed route, with and without the take-back
after the bound repair. Its bound repair changed 406 cells (1,280 in
R31a), and the take-back left 716 of 1,832 cells::

  1116 of 1832 hold cells taken back

Both loops met the same trouble in their first limits pass, on nets of
the strip (``remap9458/A`` at 701.8 ps and ``stage2_q[443]`` at 597.9 ps
against 320 ps):

==== ========================== ==========================
Pass Without the take-back      With the take-back
==== ========================== ==========================
0    96 pins, +20.0, +10.7 ps   95 pins, +22.3, +1.8 ps
1    58 pins, -500.5, +10.7 ps  31 pins, -492.9, +1.4 ps
==== ========================== ==========================

(pins over a limit, setup bound, hold bound.) So the ECO stage's limits
loop, not the take-back, is what fails on 1.4's layout: the nets that a
limits pass mends come back from the router far over their limit. Why the
router detours so much more in the strip than in R28 (the spare islands
held ahead of the timing-driven placement, the spare flops' clock
branches, or the extra hold cells) was not measured.

R31f: without the top's spares
------------------------------

To see whether the top's spare islands cause the detours, a scratch build
ran the same commit with the top's islands left out (the tile's kept), from
the placement to the end of the ECO stage, with the take-back. The tree's
and the global route's repairs put in 1,060 hold cells, the take-back left
594 of 1,372, and the loop went through the same swings and then settled
at its seventh pass::

  after the bounds, pass 3: 14 pins over a limit, bounds setup -203.3 ps, hold 5.1 ps
  after the bounds, pass 5: 0 pins over a limit, bounds setup -191.0 ps, hold 4.7 ps
  after the bounds, pass 6: 7 pins over a limit, bounds setup -31.6 ps, hold 4.8 ps
  after the bounds, pass 7: 0 pins over a limit, bounds setup 41.6 ps, hold 4.7 ps

It ended with 594 hold cells in the top, setup +112 ps at SS and hold +3
ps at FF on the stage's own extraction. The same bus taps of words 8 to 11
came back in its passes, so the top's islands are not their cause. The
runs R31c and R31d, stopped after their sixth pass, may have settled
later as well; the stage allows ten.

R31g: the release build let run
-------------------------------

The release build of the committed flow (the SRAM tap fixed, the top's
spares, the take-back after the bound repair) then ran its ECO stage to
the end. The take-back again left 716 of 1,832 hold cells, and the loop
ran all ten passes::

  after the bounds, pass 0: 95 pins over a limit, bounds setup 22.3 ps, hold 1.8 ps
  after the bounds, pass 1: 31 pins over a limit, bounds setup -492.9 ps, hold 1.4 ps
  after the bounds, pass 2: 27 pins over a limit, bounds setup -131.2 ps, hold 1.3 ps
  after the bounds, pass 3: 14 pins over a limit, bounds setup -522.4 ps, hold 1.5 ps
  after the bounds, pass 4: 16 pins over a limit, bounds setup -193.1 ps, hold 1.3 ps
  after the bounds, pass 5: 3 pins over a limit, bounds setup -80.3 ps, hold 1.5 ps
  after the bounds, pass 6: 5 pins over a limit, bounds setup -239.2 ps, hold 1.5 ps
  after the bounds, pass 7: 2 pins over a limit, bounds setup -119.6 ps, hold 1.4 ps
  after the bounds, pass 8: 9 pins over a limit, bounds setup -135.0 ps, hold 5.0 ps
  after the bounds, pass 9: 6 pins over a limit, bounds setup -80.8 ps, hold 4.9 ps
  after the bounds, pass 10: 0 pins over a limit, bounds setup -78.7 ps, hold 5.0 ps

The last pass left no pin over a limit and the hold bound at +5.0 ps, but
the setup bound at -78.7 ps, under its 10 ps floor, so the stage stopped
with its error. The loop mends the bounds only in a pass with no pin over
a limit, and the tenth pass was the first such pass, so the setup bound
was never mended here: the stage ran out of passes just as its setup
repair would have run. R31f settled once its limits were clean at the
fifth and seventh passes.

Not run
-------

- No ECO stage of a release build of 1.4 ended, so sign-off, the release
  bars, the hand-off, the own checks, the power baseline and the cluster's
  spare check did not run on 1.4, and release 1.4 was not made.
- The metal-only ECO's test ran on R31's detailed route, before its ECO
  stage (run R32).
