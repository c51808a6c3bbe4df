R27: release runs of 1.3 and the ECO stage's convergence
========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
commit ``8da3e60`` with an empty build folder (R27a). Each later attempt
pulled one commit into the same clone and ran the same command, so that
only the stages whose inputs changed ran again: the cluster's ECO stage
and what follows it. R27f to R27h ran the ECO stage alone in build
folders of their own, copied from R27a's. No attempt up to R27g reached
SIGNOFF PASS for the cluster. R27h found the cause's cure, and the release
run R28 was made with it.

The tile
--------

The tile's sign-off in R27a gave::

  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

=============================================== ============== ==============
Figure (sign-off's report)                      Release 1.2    R27a
=============================================== ============== ==============
Cells RVT / LVT / SLVT                          0 / 11,032 /   7,468 / 3,700
                                                127            / 134
Placed cells                                    11,159         11,302
Cell area                                       1,897.4 um2    1,872.4 um2
Setup slack at SS                               +35.3 ps       +25.8 ps
Hold slack at FF                                +9.2 ps        +7.2 ps
Power on the workload (sign-off's corner, TT)   0.236 mW       0.135 mW
  of which leakage                              n/a            0.099 mW
Static IR drop                                  0.13%          0.10%
Port-register skew                              8.9 ps         8.1 ps
=============================================== ============== ==============

Release 1.2's figures are run R21's (``runs/signoff.csv`` and the README),
and its cell counts are run R23's. The tile's flow repeats exactly at 8
threads, so R27b to R27h used the same tile.

The top before its ECO stage
----------------------------

The top's stages up to the detailed route are the same in every attempt.
After global route the top holds 9,150 RVT, 9,692 LVT and 6 SLVT cells
among those that the recovery may change, and the hold repairs had added
593 cells after the tree and 580 at global route (by the repairs' logs): 1,173 before the ECO
stage, against the target of at most 900 (6,024 in release 1.2, of which
4,048 came before its ECO stage). The routed top read +120 ps of setup at
SS and +9 ps of hold at FF.

The ECO stage
-------------

The ECO stage repairs the slew and load limits and both crosstalk bounds
on the extracted wires, with the flavour recovery between the bound's
setup and hold repairs ("Camrose-EPC specification", Power recovery for
release 1.3). Each attempt below changed the stage for the cause that the
one before it showed. "Pass" lists give the pins over a limit after each
pass and, from R27e on, the setup bound (coupling counted twice) as well.

R27a (``8da3e60``). Limits passes: 82, 12, 0 pins; bounds after them
+17.8 ps (setup) and +10.3 ps (hold). The stage ended, but the detailed
route of its last pass had stopped at 1,492 violations (mostly M1 spacing
at clock pins) after it had reached 30, and the stage did not look.
Sign-off's routing check failed 18 of its 22 items, among them 339 M1
corner-spacing markers, and its LVS check found 8 shorts. The checks that ran before
the run was stopped passed: lock, placement, size, structure, design,
crossings, grid, equiv, parasitics, electrical, rtl, slack, corners,
macros, bench, coverage, gatesim, clocks, constrained, exceptions, sdc,
power and ir. A second ``detailed_route`` call on that database ended
with no violation.

R27b (``5674c10``): the router is called again while violations are left,
up to three times. The second call of that pass cleared the 1,492, and
the passes went 82, 12, 9, 6, 5, 2 pins; the stage stopped after its
fifth pass with ``g_tile[5].u_tile/instr[10]`` (346.6 ps against 319.9)
and ``bus_w5_b29_tap950/A`` (333.6 ps against 320) over the limit.

R27c (``bee24dc``): up to ten passes, 5% of each limit kept in hand from
the sixth. Passes: 82, 12, 9, 6, 5, 2, 1, 13, 2, 6, 0 pins. The setup
bound then read -6.8 ps; its second repair sized 5 cells for setup, and
the hold repair padded 23 ends that met hold (+10.4 ps). After their
route the setup bound read -49.1 ps with 6 limit misses, and the stage
stopped.

R27d (``d1dfef3``): the margin from the first pass after the bound
round, and a second repair only of the bound that is missed. Passes: 82,
11, 13, 10, 8, 0 pins; setup bound +9.0 ps, under the 10 ps floor. The
sizing took it to +61.9 ps, and its route left 9 limit misses.

R27e (``c3a57a0``): a flavour swap no longer routes its nets again, since
the flavours differ only in the implant layer (the bound round routed 714
nets again, where it had routed 2,667), and one loop judges the limits
and both bounds on the same wires each pass:

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pass   0      1      2      3      4      5      6      7      8      9      10
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pins   82     11     3      1      3      1      0      3      2      n/a    9
Setup  -237.7 -194.4 -72.5  +43.2  +10.9  -11.5  -20.5  -322.6 -130.8 n/a    -336.2
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Setup in ps; pass 9 was not read off before the log was overwritten. The
pass after pass 6 resized one cell and routed two nets again, and the
setup bound fell by 300 ps with three new slew misses.

R27f: as R27e, with no flavour recovery in the ECO stage. Passes (pins /
setup ps): 15 / -123.1, 12 / -186.4, 3 / -15.3, 3 / -16.5, then 5 / -61.8
(pass 5), 5 / -132.9, 2 / -97.1, 0 / -57.8, 3 / -395.4 (pass 9); stopped
by hand. The recovery is thus not the only source of the misses, though it
gives most of those of pass 0.

R27g: every net that a pass did not change held as fixed wiring in the
first route call of the pass (``setDoNotTouch`` on the nets), with and
without the ECO recovery. Without it, passes 0 to 3 gave the same pins and
bounds as R27f; with it, 78 / -238.2, 19 / -189.5, 12 / -113.2, 13 /
-137.6, 5 / -101.5, 12 / -349.1, 15 / -74.1. Both were stopped by hand and
the change taken back: the router had not been moving the neighbours.

Cause
-----

The misses of every pass after the first lie on a few nets: the bus trees
of bits 29 to 31 of words 4 to 7, whose taps stand in the gap west of the
tile array (x = 85 um), and a chain of inverters and rebuffers on the
row at y = 201.15 um (x = 141 to 200 um) that ends at the lane outputs
``ic_out_data_q[93]`` and ``[94]``, which set the setup bound. A repair on
one of these nets is judged on estimated wires, and the routed wire of the
mended net, or of the net upstream whose load it changed, comes out with
a slew or delay far from the estimate: one buffer on the trunk of bit 31
moved the misses to the taps of words 4 to 6 (442 to 476 ps), and one
resized cell moved the setup bound by 300 ps. Holding the neighbours did
not change that, so the detours are the changed nets' own. The repair's
limit margin (5%) does not cover them.

R27h
----

R27h gave the trees headroom before the ECO stage: the repair at global
route keeps 10% of each slew and load limit in hand
(``repair_design -slew_margin 10 -cap_margin 10``), and the stages from
global route on ran again on commit ``c3a57a0`` with that change, in a
build folder of their own. The repair at global route found 1,107 slew
misses with the margin (698 without), resized 1,368 cells and added 1,495
buffers (1,407 and 2,262 without). The ECO stage then started from 54 pins
over a limit and a setup bound of +39.4 ps, where it had started from 82
and -237.7 ps, and met everything after two passes:

====== ====== ====== ======
Pass   0      1      2
====== ====== ====== ======
Pins   54     4      0
Setup  +39.4  +26.7  +27.0
Hold   +9.6   +9.6   +9.6
====== ====== ====== ======

Every route call left no violation. The change went into commit
``7df8e52``, and run R28 repeated this result exactly in the release
clone.
