R32: the metal-only ECO stage and its test on the build of 1.4
==============================================================

The metal-only ECO stage (``flow/eco/metal.tcl``, ``make metal-eco``) was
first timed on release 1.3's routed cluster, which has no spares, and then
run with its test change on the routed cluster of release 1.4's first
build (run R31), before its ECO stage. Every layout run
used 4 threads.

R32a: stand-in spares on release 1.3
------------------------------------

A scratch copy of 1.3's routed database stood in for spares: one
``DECAPx4`` next to ``sts_cycle_done_q`` gave way to a ``TIELOx1`` and two
``INVx1`` (RVT, FIRM), tied as the islands of 1.4 are, and the new tie
net was routed. That route alone, with every other net left as routed
wiring, changed the wiring of 437 nets across the die, 403 of them on M1,
where the router cleaned up small patches. The scratch database was the
start of every trial below.

The change put both inverters in series in the data input of
``sts_cycle_done_q``, so four nets change their pins: the register's data
net, the two new nets and the tie net. The trials differed only in how the
other nets were treated during the incremental global route and the
detailed route:

============================ ============= ============= ===================
Other nets                   Rerouted nets Taken up      Detailed route
============================ ============= ============= ===================
left as routed wiring        10            6             45 s
dont_touch                   10            6             45 s
routed first (-first_nets)   9             5             43 s
special nets                 4             0             10 s
wire type FIXED              4             0             9 s
============================ ============= ============= ===================

The nets taken up lay 20 to 130 um from the change, and each lost or
gained an M1 or M2 patch (a pin-access rectangle or a 9 nm stub) while the
router cleaned up.
dont_touch does not reach the router. Special nets and fixed wiring both
held every other net, and the check route (``detailed_route
-check_only``) and ``check_wiring`` found nothing on either. The stage
holds the nets as fixed wiring, because a net then keeps its own kind and
only its wire type is set back.

``scripts/eco_wiring.py`` failed the trial with routed wiring (``FAIL 10
nets rerouted against a ceiling of 4``) and the stand-in's own route
(``FAIL 4 cells added``), and the stage stopped on a change file that left
a new net without a driver.

``make metal-eco`` on the stand-in took 82 s for the stage and 2 min 24 s
to the GDS and both views. Sign-off's frozen, routing, timing and equiv
checks then passed on it (``build/signoff-eco-rehearsal``), with
``nets_rerouted`` 4 and the worst slack of 1.3 unchanged (+116.6 ps at SS,
+10.8 ps at FF).

R32b: release 1.4, before its ECO stage
---------------------------------------

Release 1.4's routed cluster after its ECO stage was not ready in time, so
the test change ran on 1.4's detailed route (the cluster's ``route``
stage, with the 33 top islands in place) and its tile views. Its final DEF,
written by ``flow/cluster/final.tcl``, was the frozen start.

``eco/inverter_pair`` frees ``spare_i10_inv_0`` and ``spare_i10_inv_1``
and puts them in series in the data input of ``sts_cycle_done_q``. We took
that register because the net into its data input has one load and no
other use, the register lies 10 um north of island 10, and its path had
over 350 ps of setup and 180 ps of hold slack on the placed wires, so the
pair can cost nothing. The change names the data net by the register's
pin, since the repair buffer that drives it (``rebuffer9464``) and its net
(``net9465``) are named anew in each build.

::

  metal eco: 4 nets with other pins, so at most 4 nets rerouted: spare_i10_low net9465 eco_cycle_done_inverted eco_cycle_done
  metal eco: 23036 nets held as fixed wiring
  nets rerouted: 4 (ceiling 4), 4 of the change and 0 taken up by the router

================================ ==========================================
Figure                           ``make metal-eco METAL_ECO=inverter_pair``
================================ ==========================================
Cells added, removed, moved      0, 0, 0 (fill included)
Nets rerouted (ceiling)          4 (4)
Layers changed                   M1 to M6, V1 to V5 (M6 and V5 on one net)
Setup through the pair, SS       +394.9 ps (the pair adds 84.5 ps)
Hold through the pair, FF        +169.9 ps
Abstract                         byte for byte the start's
Stage run time                   72 s, and 2 min 10 s to GDS and both views
================================ ==========================================

Most of the wiring that changed belongs to the tie net, which now joins
the island's 20 remaining spare inputs by a new route.

Sign-off (``--only frozen,routing,timing,equiv``, in
``build/signoff-eco-inverter_pair-route14``)::

  PASS  equiv        6 of 6 items passed, 85 s
  PASS  frozen       10 of 10 items passed, 140 s
  FAIL  electrical   7 of 13 items passed, 162 s
  PASS  slack        42 of 42 items passed, 162 s
  PASS  sdc          21 of 21 items passed, 358 s
  PASS  routing      6 of 6 items passed, 568 s
  SIGNOFF FAIL epc_cluster_inverter_pair (not signed off): 10 passed; failed: electrical

The frozen check found no change of ports, pins, pin order, outline, base
layers, placement, logic, clock tree or M8 and M9, and counted 4 nets
rerouted. The worst slack was +131.1 ps for setup at SS and +7.2 ps for
hold at FF, on paths away from the change. The electrical check failed on 69 pins over the slew limit at SS
(worst ``stage2_q[380]`` at 486.5 ps against 320 ps), none of them on the
change: they belong to the detailed route before the ECO stage of 1.4,
which is the stage that mends them.

Not run
-------

- The test on 1.4's database after its ECO stage, which is the committed
  configuration's start, with ``make metal-eco-signoff
  METAL_ECO=inverter_pair``.
- DRC, LVS and the project's own checks on the ECO's layout and netlist.
