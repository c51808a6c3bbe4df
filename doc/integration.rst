Camrose-EPC integration notes
=============================

The cluster (``epc_cluster``) goes into the chip as one hard macro, placed
64 times. It is 331.398 x 282.150 um, routes its signals on M1 to M7 and
carries its supply grid on M8 and M9, where the chip's bumps land. The chip
routes nothing over the cluster. The inter-cluster lanes leave on the west
edge towards the network router, the step clock, step control and status
at the middle of the north edge, and the ring clock, ring and scan ports on
the south edge. Ports and registers are specified in "Camrose-EPC
interface", the outline in "Camrose-EPC floorplan" and the constraints in
"Camrose-EPC timing constraints".

Figures marked "build a28cce1" come from the build of commit ``a28cce1``
in ``build/``, whose flow reproduced the figures of run R8 after its ECO
stage (setup +101 ps at SS and hold +13 ps at FF). Sign-off figures come
from runs R8 (cluster) and R9 (tile), as listed in ``runs/index.rst``.

Hand-off
--------

``make views`` empties ``build/views`` and fills it with the files below.
It writes the cluster's abstract and its two timing views from the routed
database that the final DEF is written from
(``build/epc_cluster/eco/epc_cluster.odb``), in stages of their own under
``build/epc_cluster/abstract``, ``views_slow`` and ``views_fast``, and copies
everything else from the flow's products. ``SHA256SUMS`` gives the
checksum of every file and the commit that built them. The views follow the
routed databases, so the hand-off for a release is rebuilt after the whole
sign-off::

  make signoff
  make views

================================== ==========================================================
File                               Content
================================== ==========================================================
``epc_cluster.lef``                Abstract: outline, signal pins, VDD and VSS on M9,
                                   obstructions on M1 to M9 cut back around the pins
``epc_cluster_ss.lib``             Timing model at SS (0.63 V, 100 C)
``epc_cluster_ff.lib``             Timing model at FF
``epc_cluster.v``                  Routed netlist, with ``epc_tile`` and ``fakeram_256x128``
                                   as instances
``epc_cluster.spef``               Parasitics of the cluster's own wiring, for both corners
``epc_cluster.gds``                Merged layout with the 16 tiles (see SRAM estimates)
``epc_cluster.func.sdc``,          Constraints of the cluster in each mode
``epc_cluster.shift.sdc``
``epc_tile.lef``                   Abstract of the tile, as the cluster's router used it
``epc_tile_ss.lib``,               Timing models of the tile
``epc_tile_ff.lib``
``epc_tile.v``                     Routed netlist of the tile
``epc_tile_ss.spef``,              Parasitics of the tile, as extracted in the session that
``epc_tile_ff.spef``               wrote each timing model
``epc_tile.gds``                   Layout of the tile
``epc_tile.func.sdc``,             Constraints of the tile in each mode
``epc_tile.shift.sdc``
================================== ==========================================================

The tile's files are needed only to time or check the cluster flat, since
the cluster's netlist instantiates ``epc_tile``. The two tile SPEF files
come from the same extraction rules, run in two sessions. They differ only
in the order of a few nodes and in the fifth digit of some values, and
both total 16.525 pF (build a28cce1). The kit has one set of rules, which
serves both corners.

Each timing model was written in a session of its own, with only its
corner's libraries, the tile's view of the same corner and the SRAM's kit
view loaded. It was written from the ``func`` constraints with the
``set_driving_cell`` lines taken out, because a driver on ``step_clk``
would be counted into every arc. Each session extracts the cluster again
with the same rules, and its SPEF holds the same 27,119 nets and 210.735 pF
in all as ``epc_cluster.spef`` (build a28cce1). The ``area`` of a model is the sum of its
cells' areas (40,448.7 um2 for the cluster), not the outline.

Abstract
--------

Every layer that the cluster uses, M1 to M9 and the threshold implants, is
blocked over the whole outline. A whole-layer obstruction also covers the
pins on its layer, where some routers find no access, so the obstructions
on M4, M5 and M9 are cut back around every pin shape by a track pitch and
the layer's spacing to wide metal (0.120 um on M4 and M5, 1.080 um on M9).
The VDD and VSS pins are the M9 straps of the cluster's grid. Their
clearances leave M9 blocked only in a frame around the straps (1.071 um on
the north and south edges, 2.9 um on the west and east edges), and no wire
fits between two straps in any case.

We tried the abstract in a scratch session on build a28cce1, with a test
top whose own pins were routed to six of the cluster's pins
(``ic_in_data[0]`` and ``ic_out_data[0]`` on M4, ``ctl_hold``,
``sts_running``, ``ring_in_valid`` and ``ring_out_valid`` on M5). All six
nets routed with no violation. With cut-backs of one pitch, the router left
36 spacing violations between those wires and the obstruction, because it
takes an obstruction as wide metal. It also routed the whole-outline
obstructions clean, so the cut-backs serve routers that refuse a pin under
an obstruction.

Pins
~~~~

All signal pins are 0.024 um wide and 0.200 um deep, each on a track of its
layer. Positions are pin centres along the edge, in um from the cluster's
origin, read from ``epc_cluster.lef`` of build a28cce1.

====================================== ===== ===== ======================================
Pins                                   Edge  Layer Position
====================================== ===== ===== ======================================
``ic_in_*``, ``ic_out_*`` (264)        west  M4    y 21.132 to 260.988, lane 0 at the
                                                   north, each lane's input word above
                                                   its output word
``ctl_last_cycle[15:0]``, ``ctl_hold`` north M5    x 194.028 to 208.620
``rst_step_n``                         north M5    x 209.532
``step_clk``                           north M5    x 210.444
``sts_*`` (7)                          north M5    x 211.356 to 216.828
``ring_clk``, ``rst_ring_n``           south M5    x 4.620, 5.196
``ring_in_*`` (57)                     south M5    x 5.772 to 38.028
``ring_out_*`` (57)                    south M5    x 38.604 to 70.860
``scan_in[9:8]``, ``scan_out[9:8]``    south M5    x 71.436 to 73.164
``scan_in``, ``scan_out`` of chains    south M5    x 106.284 to 110.172, and 64.8 um
2c and 2c+1                                        further east for each column c
``scan_en``                            south M5    x 205.404
VDD (45 straps), VSS (46 straps)       top   M9    2.0 um wide, y 2.151 to 279.999,
                                                   alternating every 3.571 um
====================================== ===== ===== ======================================

We read the abstract against "Camrose-EPC floorplan". Its size equals the
outline there (331.398 x 282.150 um). Every pin lies on the edge and layer
that the floorplan gives: the lanes over the tile array's height (y 17.28
to 264.87), the north pins within 12 um of the array's middle at x 205.443,
the ring pins under the west strip, each pair of chains within 2 um of its
tile column's middle, and ``scan_en`` under the array's middle.

Clocks and modes
----------------

============ ============ ============= =================== ===================
Clock        ``func``     ``shift``     Insertion at SS     Insertion at FF
============ ============ ============= =================== ===================
``step_clk`` 1111 ps      10000 ps      445.7 to 487.9 ps   263.2 to 293.9 ps
``ring_clk`` 10000 ps     10000 ps      97.9 to 104.1 ps    59.9 to 63.9 ps
============ ============ ============= =================== ===================

The insertion is the span between the fastest and the slowest register,
read from the timing models of build a28cce1 at a clock slew of 20 ps.
The two clocks are asynchronous, and the chip needs no relation between
them. In ``shift`` both run at 100 MHz with ``scan_en`` high, which opens
every clock gate but the SRAMs'. ``scan_en`` must be low in ``func``.

Every port budget counts from the mean clock arrival at the cluster's
registers, which lies one insertion (467 ps at SS, 279 ps at FF, the mean
of the span above) after the ``step_clk`` pin. The chip tree should
therefore reach all 64 ``step_clk`` pins with equal delay, so that the
clusters' register clocks line up.

Resets
~~~~~~

Both reset pins are asynchronous, active low, and may be asserted in any
order. Each domain catches them in a flop of its own and passes both
assertion and release through two more flops, so every register enters and
leaves reset on a clock edge. Both clocks must run for at least three edges
while a reset is asserted and while it is released.

At power-on we expect this order:

1. Assert ``rst_step_n`` and ``rst_ring_n`` with ``ctl_last_cycle`` at 0.
2. Start both clocks and release both resets, in either order.
3. Send one access (a ``STATUS`` read) to each cluster and discard its
   error 4, because the first access after a step-domain reset is refused.
4. Load the program, write ``LENGTH`` and set ``CTRL.RUN``.
5. Set ``ctl_last_cycle`` on all clusters together to the last cycle to run.

The stacks and the SRAMs are not reset, so a program must write a stack
entry before reading it, and a step reset keeps the loaded program. A step
reset of one cluster while the others run drops the words sent to it, and
its readers stall. The chip sequencer should stop the chip first
(``ctl_last_cycle`` left at the current cycle, then ``sts_running`` low on
every cluster). A ring reset alone leaves the step domain running, but an
access in progress gets no response, and the ring master must time it out.

Step control and ring
~~~~~~~~~~~~~~~~~~~~~

- The sequencer drives ``ctl_last_cycle`` and ``ctl_hold`` of all clusters
  from one source. Every cluster stops after the same emulated cycle, and
  ``sts_cycle_done`` pulses once per cycle.
- The lanes have no backpressure. A compiled schedule must keep each lane
  within its FIFO of eight words and each read at least eight steps after a
  send that it depends on, as the section Schedules across clusters of
  "Camrose-EPC interface" states.
- The ring passes through all clusters, from ``ring_out`` of one to
  ``ring_in`` of the next. The master addresses a cluster by the hops left
  (``ring_in_hop``, six bits) and keeps at most one access outstanding per
  cluster. A full program is 5,120 ring writes per cluster.

Scan
~~~~

The cluster has ten chains. Chain k (0 to 7) threads chain k mod 2 of the
four tiles in column k/2 from north to south, chain 8 holds the top's
step-domain flops and chain 9 its ring-domain flops. The lengths below were
traced by ``scripts/scan_chains.py`` through the routed netlists of build
a28cce1. No chain inverts.

========== ====== =====================================
Chains     Flops  Clock
========== ====== =====================================
0 to 7     4,728  ``step_clk`` (4 tiles of 1,182)
8          3,184  ``step_clk``
9          202    ``ring_clk``
========== ====== =====================================

One load of the longest chain takes 47.3 us at 100 MHz. The SRAM gate stays
closed in shift, so the program survives scan. To leave shift mode,
``rst_step_n`` must be asserted for at least three ``step_clk`` edges
before ``scan_en`` falls, and held until the reset has acted.

Port budgets
------------

Every ``ic_*``, ``ctl_*``, ``sts_*`` and ``ring_*`` port has a register next
to its pin. A budget is the share of the period that the chip uses outside
the cluster, counted from the mean clock arrival at the registers. The
cluster's budgets are the specification's, and the minimum is 0 on every
port.

============================= ============ ========== ========= =====
Ports                         Clock        ``func``   ``shift`` Edge
============================= ============ ========== ========= =====
``ic_in_*``, ``ic_out_*``     ``step_clk`` 500 ps     4000 ps   west
``ctl_*``, ``sts_*``          ``step_clk`` 610 ps     4000 ps   north
``ring_in_*``, ``ring_out_*`` ``ring_clk`` 4000 ps    4000 ps   south
``scan_in``, ``scan_out``     own chain's  one period 4000 ps   south
============================= ============ ========== ========= =====

The reset pins have no budget. Each is bounded to one period of the
capturing clock, since it reaches only the synchronizers' catchers.

Models against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the worst setup and clock-to-output arcs of each group from
``build/views/epc_cluster_ss.lib`` of build a28cce1, at a clock and data
slew of 20 ps and a load of 4 fF. A setup arc at the pin lies one insertion
earlier than at the mean arrival, and a clock-to-output arc one insertion
later. The outside delay, the setup uncertainty and the cluster's share
must then fit in the period.

The models' setup arcs already carry the 5% derate, but their
clock-to-output arcs carry none, as the timing session of the cross-check
below showed with and without the derate. A chip SDC with our
``set_timing_derate -late -cell_delay 1.05`` applies it to the macro's
arcs, as the cluster's constraints do to the tiles' models. The table adds
it.

============== ======================= ======= ========= ======= ====== ===========
Ports          Worst arc at the pin    Derated From mean Budget  Uncert Left of the
                                               arrival                  period
============== ======================= ======= ========= ======= ====== ===========
``ic_in_*``    setup -164.8            -164.8  302.0     500     30     279.0 of 1111
               (``ic_in_data[100]``)
``ctl_*``      setup -165.2            -165.2  301.6     610     30     169.4 of 1111
               (``ctl_last_cycle[1]``)
``ring_in_*``  setup 28.8              28.8    129.8     4000    200    5670.2 of 10000
               (``ring_in_addr[14]``)
``ic_out_*``   clock to output 785.8   825.1   358.2     500     30     222.8 of 1111
               (``ic_out_data[2]``)
``sts_*``      clock to output 729.2   765.7   298.8     610     30     172.2 of 1111
               (``sts_cycle_done``)
``ring_out_*`` clock to output 246.0   258.3   157.3     4000    200    5642.7 of 10000
               (``ring_out_data[30]``)
============== ======================= ======= ========= ======= ====== ===========

All figures are in ps. The insertion taken is 466.8 ps on ``step_clk`` and
101.0 ps on ``ring_clk``. Every group fits its budget, the ``ctl_*`` inputs
with the least to spare.

As a cross-check, a timing session with the ``func`` constraints (without
drivers) on the database and SPEF of build a28cce1 gave these slacks:

- 143.3 ps on ``ctl_last_cycle[1]`` and 181.1 ps on ``sts_cycle_done``
- 252.9 ps on ``ic_in_data[100]`` and 318.9 ps on ``ic_in_valid[3]``
- 218.5 ps on ``ic_out_data[2]`` and 300.4 ps on ``ic_out_valid[2]``

The constraints count the budget from the register nearest the mean,
whose late arrival is 26 ps after the models' mean insertion, and this
accounts for most of the difference from the table.

At FF the worst hold arc of an input (``ic_in_valid[1]``, 221.0 ps at the
pin) lies 57.6 ps before the mean arrival (278.6 ps), so the minimum of 0
holds there. The hold arcs were not compared with a timing session.

Tile budgets
~~~~~~~~~~~~

The tile's budgets are the project's own, derived in the section Tile
budgets of "Camrose-EPC timing constraints" from the floorplan and the
specification's cycle budgets. A path from one tile to another, or from
the top into a tile, is split into shares of the sending partition, the top
and the receiving partition. With 30 ps of setup uncertainty the shares of
one path add up to 1081 ps.

============================ ======= ========= =============================================
Tile ports                   Kind    Budget    Derivation
============================ ======= ========= =============================================
``result[31:0]``             output  901 ps    top 521 + receiving tile 380, leaving the
                                               sending tile 180
``bcast[639:0]``             input   701 ps    sending tile 180 + top 521, leaving the
                                               receiving tile 380
``instr[39:0]``              input   881 ps    tile keeps 200 behind ``stage2_q``
``stall_in``                 input   881 ps    tile keeps 200 behind ``stall_q``
``rst_step_n``               input   681 ps    tile keeps 400 for its reset tree
``scan_in``, ``scan_out``    both    4000 ps   in ``shift`` only, as at the cluster
============================ ======= ========= =============================================

The broadcast hop was estimated at 110 ps in the sending tile, 415 ps in
the top (300 ps of wire, the specification's 100 ps of tile-to-tile skew
and 15 ps of variation) and 245 ps in the receiving tile, 770 ps in all,
and the 311 ps left were spread over the three shares.

Power
-----

The VDD and VSS pins are the cluster's M9 straps (see Pins). M8 and M9
carry only the supply, each with straps of 2.0 um that alternate between
VDD and VSS every 3.571 um.

The bumps of each rail repeat every 50 um in both directions, and the two
rails are staggered by 25 um. The outline takes 42 VDD bumps, the first at
(15.699, 16.075) um, and 30 VSS bumps, the first at (40.699, 41.075) um, as
the grid stage of build a28cce1 wrote them
(``build/epc_cluster/pdn/bumps.txt``) and ``signoff/epc_cluster.toml``
lists them. Each lands where an M8 and an M9 strap of its own net cross.

The specification's static drop of 2% per rail is shared between the
levels, since their drops add. The analysis feeds each rail at ideal
sources on its bumps, so whatever the chip loses up to the bumps comes on
top.

======= ====== ========================= ====
Level   Share  Static drop measured      Run
======= ====== ========================= ====
tile    0.5%   0.10%                     R9
cluster 1.5%   0.72% VDD, 0.98% VSS      R8
======= ====== ========================= ====

The cluster draws 37.1 mW at SS with the testbench's workload (run R8), of
which 30 mW are the five SRAMs at the specification's 6 mW each.

Corners and derates
-------------------

======== ================== ==================================================
Corner   Conditions         Used for
======== ================== ==================================================
SS       0.63 V, 100 C      setup, power and IR drop, ``*_ss.lib``
FF       0.77 V, 0 C        hold, ``*_ff.lib``
TT       0.7 V, 25 C        the tile's typical view in sign-off, stalled power
SRAM     0.7 V, 25 C        the kit's only view of ``fakeram_256x128``, at
                            every corner
======== ================== ==================================================

Both modes at every corner take 5% early and late derates on every cell
and net, clock paths included, and 10% on the SRAM, whose view is typical
only. The setup uncertainty is 30 ps on ``step_clk`` and 200 ps on
``ring_clk``, and the hold uncertainty 8 ps on both. One set of extraction
rules serves both corners.

SRAM estimates
--------------

The kit gives ``fakeram_256x128`` a LEF abstract and a typical timing view
only, so these figures are estimates:

- the setup and hold of every path to or from an SRAM pin, at every
  corner
- the SRAM power of 6 mW each, and with it the cluster's power and the
  static drop at the west strip, where the drop peaks
- the stalled-to-running power ratio of 11.39% at SS, from the project's
  own check on the netlists of runs R8 and R9, which leaves the SRAMs out

The merged GDS holds an empty cell named ``fakeram_256x128``, with no
shape on any layer, no child cell and no bounding box. The cluster places
it five times, mirrored (MY) with its origin at (35.296, 183.6),
(35.296, 97.2) and (35.296, 10.8) um, and unmirrored (R0) at
(52.704, 140.4) and (52.704, 54.0) um, for the 16.72 x 84.0 um outline of
the kit's LEF (GDS of build a28cce1). The cluster's own wires and straps
over and around the SRAMs are drawn, and end at the LEF's pins. The chip
must put the SRAM's drawn layout into that cell before its own DRC and
LVS. Sign-off's DRC and LVS took the SRAM as its LEF pins (run R8).

Known weaknesses and unchecked items
------------------------------------

- The models leave out path exceptions with a ``-to`` or ``-through``
  (the layout tool warns of this when it writes them). The reset pins and,
  in ``func``, the scan outputs therefore carry ordinary arcs where the SDC
  bounds them by a maximum delay (1049.5 ps from ``step_clk`` to
  ``scan_out[8]`` at SS). The chip should time the scan ports in ``shift``
  only, and bound the resets as our SDC does.
- The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, which names the register nearest the mean clock
  arrival. A chip flow without the helper must replace those words with
  the clock and a reference register of its own.
- Only the project's own router has tried the abstract, on the test top of
  six nets described under Abstract. This repository has no chip top, and
  a router that reads obstructions differently has not been tried.
- Sign-off does not judge a block's timing model against its layout. The
  project's flat timing check times the tiles flat inside the cluster, but
  of the cluster's own models only the six ports of the cross-check above
  were compared with a timing session, and no hold arc.
- The DRC deck ran on 198 of the die's 986 windows (run R8), because the
  sign-off command checks a sample of them, and the 18 rules that the kit's
  stock blocks also break were not judged.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices (run R8).
- The kit has no antenna rules, so the antenna checks can only pass, and
  neither abstract carries antenna figures on its pins.
- The SRAM is a black box in the GDS, and its timing and power are
  estimates (see SRAM estimates).
