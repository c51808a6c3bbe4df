R21: release 1.2 signed off with the STARVED ECO
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``e9eabfa`` with an empty build folder. It built both levels to GDS as
release 1.1 does, ran the STARVED ECO on the cluster's routed database,
ran the whole sign-off of the tile, of release 1.1's cluster and of the
ECO, recorded their figures in ``runs/signoff.csv`` and ran every own
check on the ECO's netlists. The final DEFs of release 1.1's cluster and of
the ECO are the same, byte for byte, as those of the working build of run
R20d.

::

  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS epc_cluster: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  SIGNOFF PASS epc_cluster_starved: 30 passed; not applicable: antenna,
  rebuilt, faults, record

The release bars then ran on the same build, each with a folder of its own:

::

  SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS epc_cluster_starved: 31 passed; not applicable: antenna,
  rebuilt, faults

Excerpts of the logs are in ``signoff/epc_tile.txt``,
``signoff/epc_cluster.txt`` and ``signoff/epc_cluster_starved.txt`` beside
this record. ``make views`` built the hand-off from the ECO's database:
its ``epc_cluster.lef`` is byte for byte release 1.1's, and its SPEF holds
28,149 nets and 209.237 pF (27,637 nets and 205.504 pF in 1.1).
``SHA256SUMS`` reads ``e9eabfa-dirty`` only because the record had changed
``runs/signoff.csv`` in the clone.

Before and after
----------------

Release 1.1's figures are those of its cluster in this same run, which
equal run R19's.

============================================ ==================== ==================
Figure                                       Release 1.1          Release 1.2 (ECO)
============================================ ==================== ==================
Cells added / removed / resized / moved      n/a                  835 / 323 / 0 / 0
Nets routed again (sign-off)                 n/a                  4,127
Placed cells (top)                           26,206               26,718
Cell area (top)                              3,358.7 um2          3,417.3 um2
Setup slack at SS / FF                       +146.5 / +293.8 ps   +145.7 / +293.6 ps
Hold slack at SS / FF                        +39.9 / +15.1 ps     +39.9 / +15.1 ps
Mutants caught, all / control                100% / 95%           100% / 95%
Setup at SS, coupling twice, flat            +19.0 ps             +18.8 ps
Hold at FF, no coupling, func / shift        +3.6 / +15.1 ps      +3.6 / +15.1 ps
Flat timing, setup SS / hold FF              +68.8 / +6.2 ps      +68.8 / +3.9 ps
Step-domain skew, SS / FF                    37.6 / 38.1 ps       43.1 / 38.1 ps
Port-register skew (sign-off)                14.0 ps              14.3 ps
Clock skew (sign-off)                        26.4 ps              31.8 ps
Clock latency at SS                          505.6 ps             506.0 ps
Stalled / running power, SS / TT             10.13% / 4.42%       10.25% / 4.50%
Power (workload, SS)                         37.2 mW              37.3 mW
Static drop, VDD / VSS                       0.79% / 1.04%        0.79% / 1.04%
Clock slew at TT, worst clock pin            31.7 ps              57.5 ps (limit 60)
SLVT share, overall / top                    2.0% / 7.8%          2.1% / 8.7%
Chain 8                                      3,184, not inverting 3,219, inverting
============================================ ==================== ==================

What the routers changed
------------------------

The ECO routed 1,732 nets whose pins changed, 835 of them new. Beyond
them, the routers took up 2,074 nets of 1.1: the incremental global route
rerouted the nets around its overflow, and the detailed router ripped up
neighbours while it cleared the violations of its first pass. 600 nets
changed on M7, among them the clock leaves that took new flops, which is
why M7 is not frozen. The detailed router also rewrote the M1 pin-access
patches of 5,478 nets that the change did not reach; those nets keep 1.1's
wiring in the final DEF, and sign-off's routing and DRC checks passed on
it. The picture ``pictures/cluster_eco_cells_r21.png`` (drawn by
``scripts/eco_picture.py``) shows the 835 added cells in red over 1.1's
layout: most sit in the SRAM channel, where the ring node and its read
multiplexer lie, and the rest are buffers on the bus rows and the
changed nets.

Own checks on the ECO's netlists
--------------------------------

=================================== ==========================================
Check                               Result
=================================== ==========================================
Scan shift and program read-back    10 chains (chain 8 of 3,219 flops), 0 shift
                                    errors, 5,120 words
Four-state reset (patched RTL)      0 unknown control outputs after reset
Stalled / running power             10.25% at SS, 4.50% at TT (limit 15%)
Stall latency                       2 edges from ``stall_q``, 3 from the pin
Flat timing, SS / FF                setup +68.8 ps, hold +3.9 ps
Crosstalk bounds                    setup +18.8 ps with coupling twice;
                                    hold +3.6 ps (``func``) and +15.1 ps
                                    (``shift``) with none
Step-domain skew, SS / FF           43.1 ps / 38.1 ps (limit 100)
Layout figures                      no top wiring on M1 to M6 inside the
                                    tiles; SLVT 2.1% overall, 8.7% at the
                                    top; channels 11.61 um; tile start 56.2%
=================================== ==========================================

The worst clock slew moved to the clock pin of ``starved_q``, which the
patch placed 48 um from the driver of its leaf: 57.5 ps at TT against
sign-off's limit of 60 ps. The step-domain skew at SS rose from 37.6 to
43.1 ps, and flat hold at FF
fell from +6.2 to +3.9 ps, because the new flops hang on existing leaves,
which now reach their sinks later. The worst flat hold path is the input
``ic_in_data[96]`` into its pin register, whose leaf
(``clknet_leaf_30_top_clock9063``, 25 sinks) took new flops (review
finding DR-29).

Not checked
-----------

- DRC judged 203 of the die's 1,015 windows, as in every run.
- The two edges from the empty-lane decision to the count are tested by
  neither the bench nor the proof (DR-32).
