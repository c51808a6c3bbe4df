R30: the step-domain skew of release 1.3
========================================

Release 1.3 reads 65.1 ps of step-domain skew at SS and 47.1 ps at FF
(run R28), against 43.1 and 38.1 ps in 1.2. We split the skew check's own
arrival listing of R28 (``ownchecks/layout/skew/*.arrivals``) by sink
group. The check counts the five SRAM clock pins as registers, and they
are the earliest sinks at both corners::

  CLOCK-SKEW slow top   registers 3232 min 434.1 max 499.3 mean 482.3 spread 65.1 ps
  434.15 g_imem[2].u_imem.u_sram/clk
  499.28 g_lane[2].u_fifo.g_entry[6].word_q[30]$_DFF_P_/CLK

===================== ======================== ========================
Group (R28, routed)   SS min / mean / max (ps) FF min / mean / max (ps)
===================== ======================== ========================
Top registers         470.2 / 482.4 / 499.3    284.5 / 295.4 / 313.2
Tile registers        464.9 / 476.4 / 486.3    275.3 / 282.2 / 292.5
SRAM clock pins       434.2 / 441.2 / 445.2    266.1 / 273.1 / 277.0
Skew, all sinks       65.1                     47.1
Skew, without SRAMs   34.4                     37.9
===================== ======================== ========================

The tiles' registers are not late. At SS they lie 6.0 ps before the top's
on average, and at FF 13.2 ps. The tile's insertion that the top balances
to is read from the recovered tile's slow view at the pin's slew (39.3
ps), 204.4 ps to 233.4 ps with a mean of 218.9 ps, and the flat path of
``g_tile[0]`` from its clock pin to ``result_q[6]`` takes 219 ps. So the
tile's recovery changed neither its insertion nor the balance. The ring
clock is not counted by the check.

Cause
-----

The SRAM gate is moved onto a node of the top's tree near the SRAMs. The
nodes within its reach (60 um) are either an upper branch at 329 ps or
leaves at 454 ps and more, and the script took the branch nearest its
aim, which left the SRAM pins 33 ps before the top's registers at the
clock tree and 41 ps before them once routed::

  SRAM gate on clkbuf_2_3_0_top_clock9013/Y, 41.0 ps from its aim
  SRAM clock pins      5  min  460.7  mean  480.2  max  488.2  spread  27.5 ps
  top registers     3227  min  505.1  mean  513.1  max  529.6  spread  24.5 ps

The same search also took nodes behind other clock gates (the root gate
and the FIFO write gates) as candidates. None was chosen in R28, but an
SRAM gate behind the root gate would stop ring writes while the cluster is
stopped. Release 1.2's build is not on the machine, so its split by group
is not known.

Fix
---

The clock tree script now takes the latest node of the free-running tree
within reach that is not later than the aim, and then puts delay buffers
(``BUFx4``) in front of the SRAM gate, one at a time, until the SRAM pins
are within the tolerance of the top's mean arrival (10 ps), as the top's
own delay does against the tiles. In this build one buffer brought the
SRAM pins to the top's mean at the clock tree::

  after 1 SRAM delay buffers: SRAM clock pins 513.0 ps, top registers 513.1 ps

Before and after
----------------

The clock tree and global route stages ran with ``THREADS=4`` in one build
folder, before the change from a copy of the old script (its global stage
matched R28's summary to the picosecond). Each global database was routed
again, its estimated parasitics written as SPEF and timed flat with the
tiles' netlists and SPEF by ``scripts/clock_skew.tcl``, unchanged. These
are global-route estimates, which put the latest top leaf (lane 2, FIFO
entry 6) some 50 ps later than the routed R28 did.

=============================== ================ ================
Figure (global-route estimate)  Before           After
=============================== ================ ================
Skew at SS                      94.8 ps          76.9 ps
Skew at FF                      73.7 ps          71.6 ps
SRAM pins against top mean, SS  -49.5 ps         -17.4 ps
SRAM pins against top mean, FF  -25.5 ps         -6.9 ps
Setup at SS (stage summary)     +117 ps          +111 ps
Setup at SS, coupling twice     -133 ps          -109 ps
Hold at FF (stage summary)      +10 ps           +10 ps
Hold cells, tree / global       593 / 578        593 / 576
=============================== ================ ================

With the SRAMs in place, the latest sink at both corners is the leaf of
``g_lane[2].u_fifo.g_entry[6]``, whose write gate's first buffer arrives
25 to 29 ps after those of the lane's other entries at the clock tree. It sets the skew that
remains and is the next cause to take up.

Not run
-------

- The detailed route, ECO stage and extraction of the changed build were
  still running when this record was written, so no routed figure is given
  after the change.
- Setup and hold at the tile hops were not measured apart. The queries
  that list them were still running when this record was written.
- Flat timing, the crosstalk bounds and sign-off were not run.
