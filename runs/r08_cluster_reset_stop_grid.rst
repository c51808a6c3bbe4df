R8: cluster rebuilt for the stop and reset cases, the grid and the corner rule
==============================================================================

The cluster was rebuilt from synthesis after three RTL changes and two
layout changes. The RTL changes come from the review cases DR-13 and DR-14
(see "Camrose-EPC design review") and from a failing bench run.

- ``ctl_run`` gave way to ``ctl_last_cycle[15:0]``, so every cluster stops
  after the same emulated cycle (DR-13).
- The reset synchronizers pass assertion as well as release through two
  plain flops behind a pulse catcher (DR-14).
  With the earlier synchronizer put back into a copy of the RTL, the
  changed bench run ``test=step_reset`` fails, because the outputs reset
  at the time of the pin::

    BENCH FAIL step_reset: reset before an edge: after edge 30043, before the
    reset edge 30045: running=0 word=0 overflow=0000 (expected 1000)

  The bench cannot show metastability, only that the reset now acts on the
  stated edges. The two-cluster bench needs the new port, so it was not run
  on the design with ``ctl_run``.
- Bench run ``test=step_reset`` then failed on the new RTL. After a step reset pulse of
  0.3 ns just after an edge the cluster started again by itself::

    BENCH FAIL step_reset: outputs after the reset edge 61162: out_valid=0000
    running=1 stalled=0 cycle_done=0 overflow=0000

  The step half of the ring handshake left reset before the ring domain had
  seen the pulse, took the ring half's old request toggle for a new request
  and replayed the last access, a write of ``CTRL.RUN``. The step half now
  waits until the ring half's registered reset, seen through a two-flop
  synchronizer, has gone low since its own reset began and come back. The
  ten bench runs then pass.

The limit's window test first ran in series with the fetch control and left
15 ps at placement. Both outcomes are now registered, and the placed worst
slack is 62 ps.

Corner-to-corner spacing on M3
------------------------------

The one judged DRC marker of run R7 (M3.S.6 at 151.59, 214.01 um) came back
at the same place after the new route. It lies inside tile 1's outline. A
top wire (a bus net) ran on M3 through a gap between the tile's own M3
wires. Its via landing ended 18 nm from a tile wire in x and 2 nm in y,
against the PDK's 20 nm corner to corner. The router keeps 18 nm from an
obstruction and knows no corner rule, which the PDK sets on M1 to M3 only.

============================================== ============================================
Attempt                                        Result
============================================== ============================================
Every used layer blocked in the tile abstract  Global route fails (GRT-0116): 18% of the
                                               die over capacity, up to 146% near
                                               (122.0, 68.4) um
Top obstructions on M1 to M3 over every tile   Detailed route at 4,400 to 5,000 violations
                                               after five iterations (2,600 M7 shorts);
                                               stopped at 10 minutes
M1 to M3 obstructions grown by 18 nm           Routed clean in 2,320 s (run R6: 277 s)
M1 to M3 obstructions grown by 4 nm            Routed clean in 125 s; the marker is gone
============================================== ============================================

With 4 nm the top's wires stay at least 22 nm from a tile's wires on those
layers. The 18 nm margin closed the gaps that the top's wires use near the
tile pins, and the router needed many more passes.

Power grid
----------

The SRAM strip draws 30.8 of the cluster's 37 mW. With M8 and M9 straps
only under the bump rows and columns, that current left the strip's M7
pairs on one M8 strap every 50 um and ran along it to a single VSS bump
column. Setting one layer at a time to nearly zero resistance in a copy of
the analysis took the VSS drop from 16.3 mV to 6.7 mV for M8 and to 16.1 mV
for M9, so the lateral M8 path made most of it. M8 and M9 now alternate
VDD and VSS straps every 3.571 um at 2.0 um, with every bump still on a
crossing of its own net.

Results
-------

The flow's own figures after the ECO stage are setup +101 ps at SS and hold
+13 ps at FF, with no routing violation and no global-route overflow.

=========================== ======================== ========================
Figure                      R7                       R8
=========================== ======================== ========================
Static drop VDD / VSS       1.66% / 2.59%            0.72% / 0.98%
Judged DRC markers          1 (M3.S.6)               0
Setup / hold slack          +143 ps / +12 ps         +91 ps / +12 ps
Power (workload, SS)        37.0 mW                  37.1 mW
Cells of the top            10,026 (synthesis)       10,276 (synthesis)
=========================== ======================== ========================

The first whole sign-off of this database gave SIGNOFF FAIL with 26 checks
passing. The ir and drc checks passed, but their pending rows had nothing
left to cover and had to go. The crossings check failed on the request
synchronizer, whose synchronous clear now also takes the step-domain flop
``ring_reset_seen_q``::

  fail synchroniser/u_ring_node.req_toggle_q: logic between stage 1 and
  u_ring_node.u_request_sync.second_q takes u_ring_node.ring_reset_seen_q
  (a clear or an enable goes under gated_by)

That flop is a clear of the step side, and it is listed under ``gated_by``
with its reason. The crossings check then passes alone (9 of 9). The result
of the repeated whole run is in ``runs/signoff/epc_cluster.txt``.

Mutants: one control mutant survives, the loss of the reset of
``allowed_after_q``. That flop is loaded from its inputs on every edge and
read only once a cycle has begun, which is at least one edge after the
reset ends, so no port can tell the mutant from the design. No test can
catch it, and the design keeps the reset.

The tile's whole sign-off was repeated on its unchanged layout with the
changed bench and the grown abstract (run R9). It gives SIGNOFF PASS with
27 checks, setup +39.6 ps at SS and hold +8.4 ps at FF, as in run R4.

Not checked: the DRC deck ran on 198 of the die's 986 windows. The SRAM has
only an abstract and a typical timing view, so drops and paths at the SRAMs
are estimates.
