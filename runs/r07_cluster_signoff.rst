R7: cluster whole sign-off
==========================

The whole sign-off of ``epc_cluster`` ran twice on the routed database of
run R6 with the tile's routed views. The first run gave SIGNOFF FAIL: 26
checks passed, and ir, drc and levels failed. After the tile's whole run was
repeated (run R4, SIGNOFF PASS), the second run gives SIGNOFF OPEN: 27 checks
pass, levels among them, and ir and drc stay open in ``signoff/pending``.
The second run's verdict lines are in ``runs/signoff/epc_cluster.txt`` and
its figures in ``runs/signoff.csv``.

=========================== ============================================
Figure                      Value
=========================== ============================================
Setup / hold slack          +143 ps (SS) / +12 ps (FF), both modes
Clocks                      16 of 16 items pass
Crossings                   9 of 9 items pass with the listed schemes
Power (workload, SS)        37.0 mW, the five SRAMs at 6 mW each included
Throughput                  14.401 G operations/s (16 per step)
Mutants, coverage, gatesim  pass
LVS                         pass
=========================== ============================================

Failures of the first run (the second repeats ir and drc with the bumps as
feed points, 1.66% and 2.59%)::

  FAIL ir      drop/VDD: 1.6573 % (at most 1.5), 10.4 mV at g_imem[2].u_imem.u_sram
               drop/VSS: 2.5592 % (at most 1.5), 16.1 mV at g_imem[2].u_imem.u_sram
  FAIL drc     rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
               at (151.59, 214.01) in epc_cluster; stock blocks have none
  FAIL levels  epc_tile: build/signoff/epc_tile/report.json says FAIL

- The drop peaks at an SRAM of the west strip. A second run of the ir check
  with the supply bumps on their 50 um pitch as feed points, in place of the
  M9 pins, gave the same figures (1.66% and 2.59%), so the feed is not the
  cause. The SRAMs' M4 supply pins reach the grid only through the top's M5
  straps over the strip. Denser straps there are the next step and were not
  tried in this session.
- The M3 marker lies in the cluster's own wiring. The router's own check
  finds no violation, and no ECO has rerouted the nets there yet. The deck
  ran on 198 of the die's 986 windows.
- The tile's last whole run had been made while the bench was being edited
  and said FAIL. Repeated on the same layout it passes, and so does levels.

The drop and the marker stand in ``signoff/pending`` with these figures.
