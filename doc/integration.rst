Camrose-EPC integration notes
=============================

The cluster (``epc_cluster``) goes into the chip as one hard macro, placed
64 times. It is 343.494 x 282.150 um, routes its signals on M1 to M7 and
carries its supply grid on M8 and M9, where the chip's bumps land. The chip
routes nothing over the cluster. The inter-cluster lanes leave on the west
edge towards the network router, the step clock, step control and status
at the middle of the north edge, and the ring clock, ring and scan ports on
the south edge. Ports and registers are specified in "Camrose-EPC
interface", the outline in "Camrose-EPC floorplan" and the constraints in
"Camrose-EPC timing constraints".

Figures come from the release 1.4 layout and its whole sign-off, run R33,
where that run is named, and otherwise from earlier releases' runs (1.3 in
run R28, 1.2 in run R21) or our reading of their views and netlists. Other
runs are named.

Metal-only fixes
----------------

From release 1.4 on, which carries spare cells at both levels, a logic fix
in the cluster's top can be made in metal and via masks alone, on the base
layers that the chip already has. We
write the fix as a change file (``eco/NAME/change.txt``) that frees spare
cells of an island near the logic and joins their pins to the design's
nets, and add a sign-off configuration ``signoff/epc_cluster_NAME.toml``
whose ``[frozen]`` table starts from the release's final DEF. Then, in a
build of that release:

- ``make metal-eco METAL_ECO=NAME`` routes the changed nets with every
  other wire held and fails if any cell moves or more nets are rerouted
  than the change allows.
- ``make metal-eco-signoff METAL_ECO=NAME`` runs the frozen, routing,
  timing and equivalence checks, and the whole sign-off of the
  configuration follows before the release.
- ``make views METAL_ECO=NAME`` builds the hand-off. The abstract, pins
  and outline are those of the base release, and only metal and via layers
  of the GDS differ. The timing models, netlist and SPEF are new and must
  be read again.

A fix inside the tile uses the tile's own spares and changes all sixteen
instances at once; its flow is not yet written.

Changes in release 1.4
----------------------

Release 1.4 is a full rebuild of both levels that adds spare cells, takes
back the top's hold cells that the routed wires do not need, and changes
one thing in the RTL. It drops into the chip in place of 1.3. For the chip:

- The ring node: a ring access that is in progress when a step reset
  arrives is answered with error 5, or with its own answer when the ring
  side had that answer before the step reset reached it. Release 1.3 could
  answer such an access as done with data 0, or a refused write as done,
  in a window of about 17 ns after the step side's answer ("Camrose-EPC
  interface", Resets). Nothing else visible at the pins changed.
- The abstract ``epc_cluster.lef`` is byte for byte release 1.3's (1.3's
  rebuilt from its commit to compare, run R33): ports, pins, pin order,
  outline, obstructions and the supply wiring on M8 and M9 are unchanged.
  The tile's outline and pins are unchanged as well.
- Spare cells: 33 islands of 14 cells in the top and 9 islands of 13 in
  each tile, listed with their kind, island, place and tie net in the
  hand-off's ``epc_cluster_spares.txt`` and ``epc_tile_spares.txt`` (see
  Metal-only fixes). They are in no scan chain and draw leakage only, but
  for the spare flops' clock pins.
- Hold cells: the top holds 730 (1,496 in 1.3). The worst hold slack at FF
  is +5.8 ps (+10.8 ps in 1.3) and the worst setup slack at SS +115.1 ps
  (+115.6 ps), and the step-domain skew fell from 65.1 to 45.9 ps at SS,
  since the SRAM clock pins now join the tree at the top's mean arrival.
- The timing models, netlists, SPEF and GDS are new; re-read them. The
  port budgets of "Camrose-EPC timing constraints" are unchanged and met
  (run R33).
- Power at SS on the workload: 4.090 mW stalled and 57.65 mW running (3.919
  and 57.69 mW in 1.3), of which 2.081 mW is leakage while stalled (1.932
  mW). The rise is leakage: 1,503 SLVT cells in the top where 1.3 had 326,
  and the tile's own repairs; the spares draw 4.6 uW.
- Scan: the chains follow placement again, so each visits its flops in a
  new order; their lengths are unchanged. Pattern sets must be
  regenerated.

Changes in release 1.3
----------------------

Release 1.3 is a full rebuild of both levels with ``STARVED`` in the base
RTL, and recovers leakage and hold-buffer power ("Camrose-EPC
specification", Power recovery for release 1.3). It drops into the chip in
place of 1.2. For the chip:

- The abstract: ports, pins, pin order, outline, obstructions and the
  supply wiring on M8 and M9 are unchanged; the abstract differs from 1.2's only in two obstruction rectangles over
  the whole outline on the implant layers ``RVTN`` and ``RVTP`` (run R28),
  which no chip router uses.
- The timing models, netlists, SPEF and GDS are new. Most of the cells
  that had setup slack are now RVT (the tile 7,468 of 11,302, the top
  10,090 of 21,324), so paths are slower where they had slack: the
  cluster's worst setup slack at SS is +115.6 ps (+145.7 ps in 1.2) and its
  hold slack at FF +10.8 ps (+15.1 ps). The port budgets of "Camrose-EPC
  timing constraints" are unchanged, and the models meet them (run R28).
  Re-read the models; do not scale 1.2's.
- Leakage: the cluster's standard cells draw 3.919 mW while stalled and
  57.69 mW while running at SS on the workload (6.475 and 63.20 mW in
  1.2), of which 1.932 mW is leakage while stalled (4.156 mW). The SRAMs
  and their estimates are unchanged.
- Scan order: the top's chains are stitched from the scan input to the
  nearest flop in turn, so chain 8 visits its flops in a new order. Its
  length is unchanged at 3,219 flops, and it still inverts, since each
  ``SDFHx1`` stage inverts and the count is odd. A pattern set written for
  1.2 must be regenerated for 1.3's order.
- The tile is rebuilt as well; its outline and pins are unchanged.

Changes in release 1.2
----------------------

Release 1.2 adds one read-only register, ``STARVED`` at ring address
0x0004, which counts the step-clock edges that an empty input lane keeps
from the running cluster ("Camrose-EPC interface", Counting empty-lane
stalls). Software can tell the releases apart by a read of 0x0004, which
release 1.1 answers with error 3.

The change was made as an ECO on 1.1's routed layout. For the chip:

- Ports, pins, pin order, outline and the supply wiring on M8 and M9 are
  unchanged, and the abstract ``epc_cluster.lef`` is byte for byte 1.1's.
  No cell of 1.1 moved.
- The netlist, SPEF, timing models and GDS are new. 835 cells were added
  and 323 removed (the old read multiplexer of the ring node), and 4,127
  nets were routed again, about half of them neighbours that the router
  moved.
- The tile is untouched: its layout, views and sign-off are 1.1's.
- The 35 new flops hang on existing step-domain clock leaves, some of
  which also drive the top's pin registers, whose clock arrival moved by up
  to 12 ps at SS. The port skew stays within the limit (run R21).

Hand-off
--------

``make views`` empties ``build/views`` and fills it with the files below.
Stages of their own write the cluster's abstract and timing views from the
routed database, ``build/epc_cluster/eco/epc_cluster.odb``, and the rest is
copied from the flow's products. The views follow the routed databases, so
a release rebuilds the hand-off after the whole sign-off::

  make signoff
  make views

``SHA256SUMS`` gives every file's checksum and the commit. It reads
``e9eabfa-dirty`` in run R21 only because the sign-off's record had changed
``runs/signoff.csv`` in the clone.

================================== ==========================================================
File                               Content
================================== ==========================================================
``epc_cluster.lef``                Abstract: outline, signal pins, VDD and VSS on M9,
                                   obstructions on M1 to M9 cut back around the pins
``epc_cluster_ss.lib``,            Timing models at SS (0.63 V, 100 C) and FF
``epc_cluster_ff.lib``
``epc_cluster.v``                  Routed netlist, with ``epc_tile`` and ``fakeram_256x128``
                                   as instances
``epc_cluster.spef``               Parasitics of the cluster's own wiring, for both corners
``epc_cluster.gds``                Merged layout with the 16 tiles (see SRAM estimates)
``epc_cluster.func.sdc``,          Constraints of the cluster in each mode
``epc_cluster.shift.sdc``
``epc_tile.lef``                   Abstract of the tile, covered on M1 to M6 apart from its
                                   pins, as the cluster's router used it
``epc_tile_ss.lib``,               Timing models of the tile
``epc_tile_ff.lib``
``epc_tile.v``                     Routed netlist of the tile
``epc_tile_ss.spef``,              Parasitics of the tile, as extracted in the session that
``epc_tile_ff.spef``               wrote each timing model
``epc_tile.gds``                   Layout of the tile
``epc_tile.func.sdc``,             Constraints of the tile in each mode
``epc_tile.shift.sdc``
================================== ==========================================================

The tile's files are needed only to time or check the cluster flat. Its
layout is that of release 1.0 (the same DEF, netlist, abstract and GDS),
and only its SPEF files and timing models changed with the extractor. The
two SPEF files come from two sessions with the same extractor and rules,
and they are identical apart from the date in the header (12,118 nets,
14.995 pF).

Each timing model comes from a session of its own corner, with the
``func`` constraints less the ``set_driving_cell`` lines, because a driver
on ``step_clk`` would be counted into every arc. The session extracts the
routed database with the same extractor as the flow, and its SPEF is
identical to ``epc_cluster.spef`` apart from the date in the header
(28,149 nets, 209.237 pF in all, run R21). A model's ``area`` sums its
cells, tiles and SRAMs (40,656.0 um2), not the outline.

Abstract
--------

Every layer that the cluster uses, M1 to M9 and the threshold implants, is
blocked over the whole outline. A whole-layer obstruction also covers the
pins on its layer, where some routers find no access, so the obstructions
on M4, M5 and M9 are cut back around every pin shape by a track pitch and
the layer's spacing to wide metal (0.120 um on M4 and M5, 1.080 um on M9).
The VDD and VSS pins are the M9 straps of the cluster's grid. Their
clearances leave M9 blocked only in a frame around the straps (1.071 um on
the north and south edges, about 1.8 um on the west and east edges), and
no wire fits between two straps in any case.

On build ``a28cce1`` (the older outline) a test top routed six nets to an
abstract of this kind with no violation, and to whole-outline obstructions
as well. Cut-backs of one pitch left 36 spacing violations, since the
router takes an obstruction as wide metal. The release's abstract was not
tried again.

Pins
~~~~

All signal pins are 0.024 um wide and 0.200 um deep, each on a track of its
layer. Positions are pin centres in um from the cluster's origin.

====================================== ===== ===== ======================================
Pins                                   Edge  Layer Position
====================================== ===== ===== ======================================
``ic_in_*``, ``ic_out_*`` (264)        west  M4    y 21.132 to 260.988, lane 0 at the
                                                   north, each lane's input word above
                                                   its output word
``ctl_last_cycle[15:0]``, ``ctl_hold`` north M5    x 206.124 to 220.716
``rst_step_n``                         north M5    x 221.628
``step_clk``                           north M5    x 222.540
``sts_*`` (7)                          north M5    x 223.452 to 228.924
``ring_clk``, ``rst_ring_n``           south M5    x 4.380, 4.908
``ring_in_*`` (57)                     south M5    x 5.436 to 35.004
``ring_out_*`` (57)                    south M5    x 35.532 to 65.100
``scan_in[9:8]``, ``scan_out[9:8]``    south M5    x 65.628 to 67.212
``scan_in``, ``scan_out`` of chains    south M5    x 118.380 to 122.268, and 64.8 um
2c and 2c+1                                        further east for each column c
``scan_en``                            south M5    x 217.500
VDD (47 straps), VSS (48 straps)       top   M9    2.0 um wide, y 2.151 to 279.999,
                                                   alternating every 3.571 um
====================================== ===== ===== ======================================

Against "Camrose-EPC floorplan", the size equals the outline and every pin
lies on its edge and layer: the lanes over the array (y 17.28 to 264.87),
the north pins within 12 um of the array's middle (x 217.539), each pair
of chains within 2 um of its column's middle, and ``scan_en`` under the
array's middle. All 120 pins of the ring and of chains 8 and 9 lie under
the SRAM strip, as the floorplan asks, the easternmost at x 67.212 against
the strip's east edge at 69.424.

Tile abstract
~~~~~~~~~~~~~

M1 to M6 belong to the tile, so its abstract covers them over the whole
53.19 um outline and opens only the pins, grown by the kit's 72 nm spacing
to wide metal. The 720 signal pins (M5, 0.024 x 0.200 um) are spread along
the north (400) and south (320) edges, and the supply pins are ten M6
straps per net. Beyond the pin-access depth of 0.2 um the top has no
wiring on M1 to M6 inside a tile, apart from 960 M7 vias on those straps.

Clocks and modes
----------------

============ ============ ============= =================== ===================
Clock        ``func``     ``shift``     Insertion at SS     Insertion at FF
============ ============ ============= =================== ===================
``step_clk`` 1111 ps      10000 ps      470.5 to 522.7 ps   279.2 to 324.4 ps
``ring_clk`` 10000 ps     10000 ps      96.1 to 102.8 ps    58.9 to 63.5 ps
============ ============ ============= =================== ===================

The insertion spans the fastest to the slowest clock pin in the timing
models, at a clock slew of 20 ps. At zero slew its upper end is the
latest register clock of a timing session without derates: an input FIFO
register of lane 2 at SS (516.7 ps, against 516.8 ps in the model) and a
``stage2_q`` register at FF (319.7 ps in both). The SRAMs' clock pins come
earlier, at up to 498.5 ps at SS. The two clocks are
asynchronous, and the chip needs no relation between them. In ``shift``
both run at 100 MHz with ``scan_en`` high, which opens every clock gate but
the SRAMs'. ``scan_en`` must be low in ``func``.

Every port budget counts from the mean clock arrival at the cluster's
registers, 506.0 ps at SS and 307.5 ps at FF after the ``step_clk`` pin,
and the port registers lie within 14.3 ps of it (run R21). The constraints take the
register nearest the mean as their reference. The chip tree should reach
all 64 ``step_clk`` pins with equal delay, so that the clusters' register
clocks line up.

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
traced by ``scripts/scan_chains.py`` through the routed netlists of the
release 1.3 layout (run R28), on which the shift test passed. The
``STARVED`` flops are on chain 8, which has inverted since release 1.2: a
bit shifted in at ``scan_in[8]`` leaves ``scan_out[8]`` inverted. No other
chain inverts. From release 1.3 on, the top's chains take the nearest flop
in turn from their scan input, so the order of chain 8 differs from 1.2's.

========== ====== =====================================
Chains     Flops  Clock
========== ====== =====================================
0 to 7     4,728  ``step_clk`` (4 tiles of 1,182)
8          3,219  ``step_clk``, inverting (3,184 in 1.1)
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
the cluster. The cluster's budgets are the specification's, and the
minimum is 0 on every port.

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
``epc_cluster_ss.lib`` at a clock and data slew of 20 ps and a load of
4 fF. The mean arrival is taken as the middle of the insertion span
(496.6 ps on ``step_clk`` and 99.4 ps on ``ring_clk``). A setup arc at the
pin lies one insertion earlier than at the mean arrival, and a
clock-to-output arc one insertion later. The outside delay, the setup
uncertainty and the cluster's share must then fit in the period.

The setup arcs carry the 5% derate, but the clock-to-output arcs carry
none. At zero slew the model lets ``ctl_hold`` arrive 213.3 ps after the
clock, and a timing session on the views' netlist and SPEF gives the same
213.3 ps with the derate and 249.0 ps without. It gives
``ic_out_data[73]`` 833.1 ps with the derate and 793.5 ps without, against
793.1 ps in the model. A chip SDC with our
``set_timing_derate -late -cell_delay 1.05`` applies it to the macro's
arcs, and the table adds it. The last column is the group's worst slack in
that session, with the ``func`` constraints less their drivers.

============== ======================= ======= ========= ====== ====== =============== =======
Ports          Worst arc at the pin    Derated From mean Budget Uncert Left of the     Session
                                               arrival                 period          slack
============== ======================= ======= ========= ====== ====== =============== =======
``ic_in_*``    setup -216.2            -216.2  280.3     500    30     300.7 of 1111   268.9
               (``ic_in_valid[1]``)
``ctl_*``      setup -212.8            -212.8  283.8     610    30     187.2 of 1111   155.5
               (``ctl_hold``)
``ring_in_*``  setup 39.9              39.9    139.3     4000   200    5660.7 of 10000 5660.2
               (``ring_in_addr[12]``)
``ic_out_*``   clock to output 799.1   839.0   342.5     500    30     238.5 of 1111   276.6
               (``ic_out_data[73]``)
``sts_*``      clock to output 754.8   792.5   295.9     610    30     175.1 of 1111   213.4
               (``sts_stalled``)
``ring_out_*`` clock to output 230.3   241.9   142.4     4000   200    5657.6 of 10000 5664.6
               (``ring_out_data[21]``)
============== ======================= ======= ========= ====== ====== =============== =======

All figures are in ps. Every group fits its budget, with the least to
spare on the ``sts_*`` outputs in the table and on the ``ctl_*`` inputs in
the session. The session counts the ``step_clk`` port delays from the late
arrival of its reference register (528.8 ps), 32.2 ps after the middle of
the span, so it is about 32 ps the tighter on those inputs and about 38 ps
the looser on those outputs. On ``ring_clk`` the two references lie 1.1 ps
apart, and the session agrees within 1 ps on the inputs and is 7.0 ps the
looser on the outputs.

At FF the worst hold arc of an input (``ic_in_data[55]``, 255.4 ps at the
pin) lies 46.4 ps before the middle of the FF span (301.8 ps). The
constraints count the minimum input delay from the early arrival of their
reference register instead (284.7 ps), so a session at FF left 21.1 ps on
``ic_in_*``, 35.7 ps on ``ctl_*`` and 19.4 ps on ``ring_in_*``.

Tile budgets
~~~~~~~~~~~~

The tile's budgets are the project's own, derived from the floorplan and
the specification's cycle budgets in the section Tile budgets of
"Camrose-EPC timing constraints". A path between tiles, or from the top
into a tile, is split into shares of the sender, the top and the receiver,
which add up to 1081 ps with 30 ps of setup uncertainty.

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

M8 and M9 carry only the supply, with straps of 2.0 um that alternate
between VDD and VSS every 3.571 um. The bumps of each rail repeat every
50 um in both directions, staggered by 25 um between the rails. The outline
takes 42 VDD bumps, the first at (21.747, 16.075) um, and 30 VSS bumps, the
first at (46.747, 41.075) um, as the grid stage wrote them
(``build/epc_cluster/pdn/bumps.txt``) and ``signoff/epc_cluster.toml``
lists them. Each lands where an M8 and an M9 strap of its own net cross.

The specification's static drop of 2% per rail is shared between the
levels, since their drops add. The analysis feeds each rail at ideal
sources on its bumps, so whatever the chip loses up to the bumps comes on
top.

======= ====== ========================= ====
Level   Share  Static drop measured      Run
======= ====== ========================= ====
tile    0.5%   0.13%                     R21
cluster 1.5%   0.79% VDD, 1.04% VSS      R21
======= ====== ========================= ====

The cluster draws 37.3 mW at SS with the testbench's workload, of which
30 mW are the five SRAMs at the specification's 6 mW each.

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
only, so these are estimates:

- the setup and hold of every path to or from an SRAM pin
- the SRAM power of 6 mW each, and with it the cluster's power and the
  static drop at the west strip, where the drop peaks
- the stalled-to-running power ratio, whose check leaves the SRAMs out
  (see run R21 for its figures)

The merged GDS holds ``fakeram_256x128`` as an empty cell. The cluster
places it mirrored (MY) at (35.296, 183.6), (35.296, 97.2) and (35.296,
10.8) um and unmirrored (R0) at (52.704, 140.4) and (52.704, 54.0) um, for
the 16.72 x 84.0 um outline of the kit's LEF. The cluster's own wires
around the SRAMs end at the LEF's pins. The chip must put the SRAM's drawn
layout into that cell before its own DRC and LVS. Sign-off's DRC and LVS
took the SRAM as its LEF pins.

Crosstalk bounds
----------------

The cluster meets two crosstalk bounds of its own, set in "Camrose-EPC
specification" (Crosstalk bounds), each timed flat with the top's SPEF and
every tile's by ``make check-crosstalk`` (run R21):

=================================== ======== ================ ============
Bound                               Corner   Coupling counted Worst slack
=================================== ======== ================ ============
Setup in ``func``                   SS       twice            +18.8 ps
Hold in ``func``                    FF       not at all       +3.6 ps
Hold in ``shift``                   FF       not at all       +15.1 ps
=================================== ======== ================ ============

Every coupling capacitor takes the same factor, clock nets included. The
worst setup endpoints are bus hops into ``bsel_q``, and the worst hold
endpoint is a scan path inside every tile. The timing models take every
coupling capacitor at its face value, so they show neither bound. A chip
flow with a crosstalk analysis of its own should time the cluster from its
netlist and ``epc_cluster.spef``, which keeps the coupling capacitors. The
top's clock nets keep twice the spacing of their layer, and 26% of their
capacitance couples to other nets (run R19).

Known weaknesses and unchecked items
------------------------------------

- The models leave out path exceptions with a ``-to`` or ``-through``. The
  reset pins and, in ``func``, the scan outputs therefore carry ordinary
  arcs where the SDC bounds them by a maximum delay (up to 753.5 ps to
  ``scan_out[6]`` at SS). The chip should time the scan ports in ``shift``
  only, and bound the resets as our SDC does.
- The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``. A chip flow without it must name a reference
  register of its own, and recheck input hold.
- This repository has no chip top, and only our own router has tried the
  cluster's abstract. Sign-off does not judge a timing model against its
  layout, and we compared only the worst port of each group.
- The recovery spends setup slack by design. In release 1.4 (run R33) the
  cluster's worst setup slack at SS is +115.1 ps (+145.7 ps in 1.2), flat
  setup +64.4 ps (+35.3 ps in 1.3) and the crosstalk setup bound +29.0 ps
  (+13.5 ps). The step-domain skew is 45.9 ps at SS (65.1 ps in 1.3), since
  the SRAM clock pins now join the tree at the top's mean arrival.
- The top holds 730 hold cells (1,496 in 1.3, 6,024 in 1.2), and its worst
  hold slack at FF is +5.8 ps, on a FIFO entry's scan path, and +5.2 ps
  with no coupling; the take-back spends the hold margin down to the
  bound's 5 ps by design. The top's clock tree is 16% of the stalled power
  at SS (0.647 of 4.090 mW, run R33), as in 1.3.
- The top holds 1,503 SLVT cells (326 in 1.3), 7.2% of its cells: the
  repairs at global route and in the ECO stage chose them, and the
  recovery did not give them back. With the tile's leakage, 4.8% above
  1.3's from its own repairs, they raise the stalled power at SS by 4.4%
  (4.090 against 3.919 mW); the spares draw 4.6 uW of it (run R33).
- The cluster's ECO stage converges because the repair at global route
  keeps 10% of each slew and load limit in hand and each pass mends all
  that it finds; on release 1.4's first layouts a loop that mended the
  bounds only in passes with no limit miss ran out of passes (runs R27
  and R31).
- One wiring fault of the layout tool's own check stands in the routed
  cluster: a loop on M1 of the spare tie net ``spare_i06_low``, which
  sign-off's routing and LVS checks accept (run R33).
- Chain 8 inverts from release 1.2 on (see Scan).
- The worst hold with no coupling at FF is +5.2 ps in ``func`` and +5.7
  ps in ``shift`` (run R33; +8.3 and +9.4 ps in 1.3).
- The crosstalk bounds count every coupling capacitor alike, with no timing
  windows and one factor for launch and capture clocks. A chip analysis
  that scales the capturing clock apart would read somewhat less setup.
- 26% of the top's clock capacitance still couples to other nets, against
  the 10% under which no rule would have been needed (run R19). Four times
  the spacing gave 14% but crowded the channels (runs R17 and R18).
- Chain 8 takes the nearest flop in turn from ``scan_in[8]``, which cut its
  links from 25.6 mm in release 1.2 to 17.3 mm in 1.3 and 15.4 mm in 1.4
  (run R33); the longest link is 318 um. Shift runs at 100 MHz, so only
  wire is lost.
- The stalled-power check leaves out the top's wires driven by tile
  outputs (544 nets, about 0.33 mW at SS while running), which fall between
  the tile and top sessions. Since they switch only while running, the
  ratio comes out higher, not lower. 17.2% of the simulated signals stay
  unknown throughout, which moves only the leakage (runs R13, R15, R19 and
  R33).
- DRC ran on 203 of the die's 1,015 windows with no judged marker, since
  sign-off checks a sample, and the 18 rules that the kit's stock blocks
  also break were not judged.
- The kit has no LVS deck, so sign-off traced metal and vias to the cells'
  pins and extracted no devices. It has no antenna rules, so the antenna
  checks can only pass.
- The SRAM is a black box in the GDS, and its timing and power are
  estimates.
