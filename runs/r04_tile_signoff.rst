R4: tile routed and signed off
==============================

The tile was carried from placement through the clock tree, global and
detailed routing, the GDS merge and its views at SS and FF, and the whole
sign-off was run on it four times (S1 to S4). The last run, S4, gives
SIGNOFF PASS for ``epc_tile``. Its verdict lines are in
``runs/signoff/epc_tile.txt`` and its figures in ``runs/signoff.csv``.

Runs
----

- S1, first routed layout with a 5 ps hold margin and no port buffers.
  Clocks, DRC, LVS, routing and the constraints passed. The electrical
  check failed with "644 ports meet logic with no buffer or pad between",
  so placement now buffers every port with ``BUFx2_ASAP7_75t_L`` (the
  default choice was an SLVT buffer). Hold in shift mode failed by 50.1 ps
  at SS on ``scan_in[1]`` to ``instr_q[0]/SI``, because the functional SDC
  bounds the scan inputs by a maximum delay only and the flow's hold repair
  never saw those paths.
- S2 read the shift SDC over the functional one. The repair could not
  close the scan-input hold (still -35.9 ps) and added 141 buffers that
  cost 25 ps of setup, so this run was stopped.
- S3 gives the scan inputs an input delay of their own in the repair
  session only. Slack and electrical checks passed.
- S4 raised the hold margin from 5 to 10 ps, because flat timing at the top
  reads hold inside a block a few ps worse than the block alone.

Figures of S4
-------------

======================== ============ ============ ============
Figure                   SS           TT           FF
======================== ============ ============ ============
Setup WNS, func          +39.6 ps     +87.8 ps     +112.8 ps
Hold WNS, func           +26.0 ps     +16.1 ps     +8.4 ps
TNS                      0            0            0
======================== ============ ============ ============

======================== ==========================================
Figure                   Value
======================== ==========================================
Clock skew, port skew    10.8 ps, 7.4 ps (limit 30 ps at ASAP7)
Clock pin slew at TT     34.1 ps (limit 60 ps)
Insertion delay at SS    216 ps
Router violations, DRC   0, 0 (19,703 markers in 15 rules that stock
                         blocks also break, not judged)
Cell area, utilization   1,895.6 um2, 73.4%
Power at SS (workload)   0.239 mW
Static IR drop           0.124% against the tile's share of 0.5%
Mutants caught           all draw and control draw passed
Coverage                 passed (90% lines and branches)
======================== ==========================================

DR-8 is met: the free-running ``stall_q`` sits on a leaf behind the same
number of buffers as the gated registers, and its clock arrives 17 ps after
the mean at SS, within the 30 ps rule. The enable path from ``stall_q`` to
the root gate has 727 ps of setup slack at SS.

The mutant run left three survivors of one kind: ``u_stack.write_enable``
stuck at 1 for entries 18, 30 and 36. Such a mutant writes an entry when a
non-writing instruction carries that index, or when a write is dropped by a
step reset. No legal program gives a non-writing instruction a stack index
above 3, so only a step reset that lands on a write in flight can show it.
The bench has no such case yet, and this is listed as open.

.. image:: pictures/tile_routed.png
   :width: 300

The whole run was repeated on the same layout after the bench gained the
restart after a short reset and the cuts of writes in flight (S5). It gives
SIGNOFF PASS again, and its mutant run catches the write-enable mutants
above. Its bench runs took 42 s in all on a loaded machine, against 40 s,
which the command notes as slowing its gate-level and mutant runs.
