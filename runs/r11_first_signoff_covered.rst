R11: first whole sign-off of the covered floorplan
==================================================

``make signoff`` ran in a clean clone of commit ``7d3d72e`` (the layout of
run R10 with three M7 pairs over each tile, DR-17) with ``--record``. The
tile's flow and the clone's own build reproduced the flow figures of the
working build exactly.

The tile gave SIGNOFF PASS with 27 checks, setup +35.3 ps at SS and hold
+9.2 ps at FF, and its die of 2,829.2 um2 under the new goal of 2,830. The
cluster gave SIGNOFF FAIL with 28 checks passing and one failing::

  FAIL  electrical   7 of 13 items passed, 150 s
        fail slew/func/SS: 776 pins over; worst g_tile[4].u_tile/bcast[483]
        0.7438 ns (at most 0.3198), g_tile[13].u_tile/bcast[110] 0.6302 ns

The flow's own limit report had shown the same misses (815 pins after the
ECO stage), which was not read before the sign-off started. The column
buffers and their trunks were kept out of every repair, to keep the trunks
straight. Most trunks did lie on M7, but some ran through the vertical
channels on M2, M3 and M5. The worst one, ``bus_w15_b3_c0``, had 426 um of
wire with only 35 um of it on M7, behind a BUFx4.

Everything else passed: setup +96.0 ps and hold +13.8 ps, static drop 0.78%
on VDD and 1.03% on VSS (limit 1.5%, DR-18), DRC on 203 of the die's 1,015
windows with no judged marker, LVS, the crossings and mutants (the one known
survivor, the lost reset of ``allowed_after_q``, see run R8). The project's
own checks passed on the same netlists:

=================================== ==========================================
Check                               Result
=================================== ==========================================
Scan shift and program read-back    10 chains, 0 shift errors, 5,120 words
Four-state reset                    0 unknown control outputs after reset
Stalled / running power             9.79% at SS, 4.20% at TT
Stall latency                       2 edges from ``stall_q``, 3 from the pin
Flat timing, SS / FF                setup +61.3 ps, hold +9.3 ps
Step-domain skew, SS / FF           58.0 ps / 34.6 ps (limit 100)
Layout figures                      no top wiring inside the tiles; SLVT 1.2%
=================================== ==========================================

Fix
---

Repair takes the bus buffers back at global route, where the trunks have
their layers, and sizes them or buffers the slow trunks. Two ECO rounds then
repair on the extracted wires, and two sizing rounds give the drivers of
the nets still over the limit less 8% the next stronger cell and route only
their nets again. A repair at placement instead put 1,900 repeaters on the
trunks, and the detailed route did not converge. BUFx6f column buffers with
repair at placement against a tighter limit of 270 ps stalled at about
1,100 violations as well.

The sizing found one more cause. The functional constraints hold
``scan_en`` at 0, so the flow's timer gave the scan enable tree no slew at
all, while sign-off times it switching and read up to 352 ps at the SE
pins. The sizing rounds judge the tree with ``scan_en`` free.

====================================== ============== ==============
Sign-off on the working build           R11 layout     After the fix
====================================== ============== ==============
Slew misses at SS (pins)               776            0
Worst slew                             744 ps         under 320 ps
Setup at SS / hold at FF               +96.0 / +13.8  +60.6 / +13.7
====================================== ============== ==============

The last column comes from ``--only slack,electrical`` on the working
build. The whole sign-off of that layout is run R12.
