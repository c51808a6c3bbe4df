R12: sign-off of both levels on one commit, the release bars and the hand-off
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``f0eabf4`` with an empty build folder. It built both levels to GDS, ran
the whole sign-off of the tile and then of the cluster, recorded their
figures in ``runs/signoff.csv`` and ran the project's own checks on the
routed netlists. The cluster's flow reproduced the working build stage by
stage: 62 slew misses after the detailed route, 10 after the first ECO
round, 2 after the second, 4 after the first sizing round (whose reroutes
lengthened two nets) and none after the second.

::

  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS epc_cluster: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Excerpts of both logs are in ``signoff/epc_tile.txt`` and
``signoff/epc_cluster.txt`` beside this record.

============================================ =============== ===============
Figure                                       Tile            Cluster
============================================ =============== ===============
Setup slack at SS                            +35.3 ps        +60.6 ps
Hold slack at FF                             +9.2 ps         +13.7 ps
Port-register skew (worst corner)            8.9 ps          10.1 ps
Clock slew at TT                             33.0 ps         33.9 ps
Static drop, worst rail                      0.13%           1.03% (VSS)
Power (workload, SS)                         0.236 mW        37.0 mW
Die                                          2,829.2 um2     343.5 x 282.2 um
Synthesized cells                            8,438           10,274
DRC windows judged                           all             203 of 1,015
============================================ =============== ===============

Own checks
----------

=================================== ==========================================
Check                               Result
=================================== ==========================================
Scan shift and program read-back    10 chains, 0 shift errors, 5,120 words
Four-state reset                    0 unknown control outputs after reset
Stalled / running power             9.71% at SS, 4.14% at TT (limit 15%)
Stall latency                       2 edges from ``stall_q``, 3 from the pin
Flat timing, SS / FF                setup +61.3 ps, hold +9.3 ps
Step-domain skew, SS / FF           58.2 ps / 34.8 ps (limit 100)
Layout figures                      no top wiring on M1 to M6 inside the
                                    tiles (960 M7 vias on their supply
                                    pins); SLVT 1.5% overall, 3.8% at the
                                    top; channels 11.61 um; tile start 56.2%
=================================== ==========================================

The whole ``make signoff`` took 118 minutes of wall time, with the tile's
release bars and four DRC draws running beside its own checks.

Release bars
------------

``signoff run --release`` then ran on the same build for each level, each
with its own ``--out`` (``build/signoff-release/epc_tile`` and
``build/signoff-release/epc_cluster``). The record check compared each
run's figures with ``runs/signoff.csv`` as recorded above::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 2138 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

The cluster's mutants kept the one known survivor (the lost reset of
``allowed_after_q``, run R8).

Hand-off views
--------------

``make views`` in the same clone wrote the 17 files and their checksums to
``build/views`` (the checksum file names the commit as ``f0eabf4-dirty``,
because the recorded ``runs/signoff.csv`` had changed in the clone). The
cluster's LEF is 343.494 x 282.150 um with every pin on the edge and layer
that "Camrose-EPC floorplan" gives, and the SS model's port arcs fit every
budget; "Camrose-EPC integration notes" has the table.

Not checked: the cluster's DRC deck judged 203 of its 1,015 windows in this
run (run R13 draws four more samples), the SRAM has an abstract and a
typical timing view only, so paths and drops at the SRAMs are estimates.
