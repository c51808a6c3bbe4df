R33: the ring node's held response, and release 1.4
===================================================

The change
----------

The bench run ``test=reset_in_flight`` drops ``rst_step_n`` after each step
edge from the ring edge that samples an SRAM read, a ``CTRL`` write and a
``CYCLES`` write, until their answers have left, and requires error 5 or
the access's own answer. On the RTL of commit ``ebaf15d`` it failed at its
first case::

  BENCH FAIL reset_in_flight: access 8c15, reset 18 step edges after its
  sample at ring edge 445: answered kind 2 data 00000000 at ring edge 450,
  expected error 5 or kind 2 data 23456789

The step side had performed the read, loaded ``rsp_data_q`` and flipped its
acknowledge; the step reset then cleared ``rsp_data_q`` and ``rsp_error_q``
two to three step edges after the pin fell, while the ring side saw the
step reset only at the second ring edge after the pin. The acknowledge
passed its synchronizer first, so the ring side loaded the cleared
registers and answered the access as done with data 0.

Commit ``d25c62a`` removes the reset of the held response
(``rsp_error_q``, ``rsp_data_q``), which the ring side reads only behind
the acknowledge toggle, and of the held request (``req_write_q``,
``req_addr_q``, ``req_data_q``), which the step side reads only behind the
request toggle and which a ring reset cleared the same way. The crossing
reasons of the cluster's configurations, the comments on the exceptions
in both cluster SDC files and the specification's ring node section now
say that the held data keeps its value through either reset.

With the change every bench run passes, ``reset_in_flight`` included (the
twelve runs in about 23 s), and so do the four-state reset check
(``RESET-X PASS unknown_edges=0``) and the model's tests. Of the two
mutants in ``tests/mutants/reset_in_flight``, ``response_cleared`` (the
step reset clears the response again) is caught by ``reset_in_flight``
with the failure above. ``request_cleared`` (the ring reset clears the
request) survives every bench run: at the rated clocks the step side
reads the fields within about six step edges of the ring edge that takes
the request, before a ring reset can reach them, so the change closes a
hazard of the crossing that simulation does not reach. It stays listed as
a survivor in that folder's README.

The build
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on commit
``cb101e0`` in a clone whose build folder began empty on a new machine.
The tile's stages and the cluster's stages to the detailed route ran once
on ``d25c62a`` with the same inputs; the cluster's ECO stage ran three
times on the same detailed route (below), and the last of them is
``cb101e0``'s.

Cluster to detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock tap found a node 9.1 ps from its aim, and the SRAM clock
pins lie 1.6 ps after the top's registers at the tree (509.7 against
508.1 ps). The global route read +77 ps of setup at SS and -163 ps with
coupling counted twice (+117.3 and -133 ps in R28, -30 and -347 ps in
R31e); the detailed route left no violation and read +125 ps at SS and
+3 ps of hold at FF.

ECO stage
~~~~~~~~~

=================================== ==================== ===================== ======================
Figure                              Loop of R31 (R33x)   New loop, bound's     New loop, both
                                                         wires (R33a)          wires (R33b)
=================================== ==================== ===================== ======================
Hold cells taken back               1,183 of 1,827       1,183 of 1,827        1,097 of 1,827
Passes to settle                    3                    2                     2
Setup bound at the end              +32.8 ps             +43.9 ps              +46.1 ps
Hold bound at the end               +4.1 ps              +5.8 ps               +5.8 ps
Hold at FF on sign-off's wires      -6 ps                -6 ps                 +5.7 ps
Setup at SS on sign-off's wires     +106 ps              +115 ps               +115 ps
=================================== ==================== ===================== ======================

R33x ran the stage of commit ``ebaf15d`` beside R33a, on 7 threads, for
comparison only. Both loops settled on this layout. The new loop
(commit ``088a084``) mends in one round all that a pass finds: the setup
bound by sizing, the hold bound, and then the limits, so that a setup
miss is no longer left for a pass without limit misses, which in R31g
never came before the tenth pass::

  R33a after the bounds, pass 0: 38 pins over a limit, bounds setup -68.8 ps, hold 5.8 ps
  R33a after the bounds, pass 1: 4 pins over a limit, bounds setup -78.5 ps, hold 5.8 ps
  R33a after the bounds, pass 2: 0 pins over a limit, bounds setup 43.9 ps, hold 5.8 ps

Both R33x and R33a left the pin registers of ``ctl_last_cycle`` short of
hold at FF as sign-off reads the wires (``ctl_last_cycle_q[11]`` at -5.6
ps), while the hold bound, which counts no coupling, read +5.8 ps: the
coupling of the clock nets delays the capture edge, and the take-back had
judged only the bound's wires. In R33b the take-back keeps a cell unless
its paths keep the 5 ps margin on both wires (a cell that may go on each
alone may go on both), and each pass also judges and mends sign-off's
hold::

  1097 hold cells taken back on both wires (1183 on the bound's, 1268 on sign-off's)
  after the bounds, pass 0: 44 pins over a limit, bounds setup -185.2 ps, hold 5.8 ps, sign-off hold 5.8 ps
  after the bounds, pass 1: 2 pins over a limit, bounds setup 46.1 ps, hold 5.8 ps, sign-off hold 5.7 ps
  after the bounds, pass 2: 0 pins over a limit, bounds setup 46.1 ps, hold 5.8 ps, sign-off hold 5.7 ps

The stage took 344 s. The top holds 730 hold cells at its end.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on ``cb101e0`` gave
SIGNOFF PASS for both levels, but three own checks failed on a count of
their own: flat timing, the crosstalk bounds and the skew counted the 2,157
open outputs of the spare cells (1,728 in the tiles, 429 in the top) as
drivers without parasitics, though every slack met. Commit ``38b9b0d``
counts a driver with no net with those whose net reaches no other pin; on
this build the fast func session then read 0 unannotated drivers and 2,193
without loads, and with the SPEF of one top net (``_07906_``) taken out it
read 1 and failed. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` then
ran again on ``1feccb0`` on the same build, where no stage's inputs had
changed::

  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS epc_cluster: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Excerpts of the logs are in ``signoff/epc_tile.txt`` and
``signoff/epc_cluster.txt`` beside this record, and the figures in
``runs/signoff.csv``. Sign-off's DRC judged 203 of the cluster's 1,015
windows, as in every release.

Metal-only ECO test
-------------------

``make metal-eco-signoff METAL_ECO=inverter_pair THREADS=4`` ran on the
routed cluster of this build (``eco/inverter_pair``: two spare inverters
of island 10 in series in the data input of ``sts_cycle_done_q``, about
5 um from the island). Its first attempt, on ``1feccb0``, routed the
change with no violation and stopped on one wiring fault, a loop on M1 of
``spare_i06_low``, a tie net that the change does not touch and that the
base already held; sign-off's routing check accepts it. Commits
``5e6a565`` and ``e8a1955`` count the base's faults first and fail only
on new ones, with the layout tool's check behind a hook. On ``e8a1955``::

  metal eco: 4 nets with other pins, so at most 4 nets rerouted
  metal eco: 22012 nets held as fixed wiring
  metal eco: 0 violations, 1 wiring faults (1 in the base)

The stage took 48 s. Sign-off's frozen check found no change to ports,
pins, pin order, outline, base layers, placement, logic, clock tree, M8 or
M9; its figures read 0 cells added, removed, resized or moved and 4 nets
rerouted (at most 4). Routing, the timing group (electrical, parasitics,
corners, slack, exceptions, clocks, constrained, sdc) and equiv passed:
setup +115.1 ps at SS and hold +5.8 ps at FF, as the base, and the
netlist proved equal to the synthesized one (3,437 registers). This is the
first run of the test on a finished 1.4 database; run R32 had only 1.4's
detailed route.

Own checks (``make signoff`` on ``e8a1955``)
--------------------------------------------

=================================== ==========================================
Check                               Result
=================================== ==========================================
Scan shift, ten chains              PASS, 0 shift errors, 5,120 words read back
Four-state reset                    PASS, 0 unknown edges
Stalled / running power             PASS, 7.09% (SS), 3.93% (TT)
Stall latency                       PASS, 2 edges from ``stall_q``
Flat timing                         PASS, setup +64.4 ps (SS), hold +5.5 ps (FF)
Crosstalk bounds                    PASS, setup +29.0 ps, hold +5.2 ps func,
                                    +5.7 ps shift
Step-domain skew                    PASS, 45.9 ps (SS), 26.5 ps (FF)
Layout figures                      PASS, SLVT 2.4% overall, 7.2% top
Spare cells                         PASS at both levels
=================================== ==========================================

The release bars then ran on the same build, each with a folder of its
own (``signoff run ... --release --out build/signoff-release/NAME``)::

  SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

``make views`` built the hand-off from a clean tree of ``e8a1955``
(``SHA256SUMS`` reads ``# commit e8a1955``). ``make power-baseline`` ran
beside the sign-off with its own folders and wrote
``runs/baseline_1_4.json`` (generated by ``scripts/baseline.py``). The
cluster abstract is byte for byte the one that release 1.3's commit
``012bc02`` builds, rebuilt in a clone of its own to compare. CI
(``.ci/run`` with an empty HOME, in a clean clone) passed on ``1feccb0``
and on ``e8a1955``, each in about 20 minutes beside the runs.

Against release 1.3
-------------------

=================================== ==================== ====================
Figure                              Release 1.3 (R28)    Release 1.4 (R33)
=================================== ==================== ====================
Top hold cells, tree / global /     593 / 1,171 / 1,496  759 / 1,343 / 730
end
Spare cells, tile / top             none                 117 / 462
Cell area, tile / top (no spares)   1,872.4 / 2,819.4    1,860.8 / 2,772.4
Leakage, tile (one copy, SS)        100.24 uW            105.02 uW
Stalled / running power, SS         3.919 / 57.69 mW     4.090 / 57.65 mW
Setup at SS, tile / cluster         +25.8 / +115.6 ps    +16.5 / +115.1 ps
Hold at FF, tile / cluster          +7.2 / +10.8 ps      +8.3 / +5.8 ps
Crosstalk setup / hold bounds       +13.5 / +8.3 ps      +29.0 / +5.2 ps
Step-domain skew, SS / FF           65.1 / 47.1 ps       45.9 / 26.5 ps
IR drop, cluster VDD / VSS          0.78% / 1.03%        0.80% / 1.03%
Chain 8 links                       17.3 mm              15.4 mm
=================================== ==================== ====================

Not run
-------

- The tile's stalled leakage and the top's SLVT cells were not worked on:
  stalled power at SS stays 4.4% above 1.3's.
- ``request_cleared`` survives (see above); no bench run reaches it.
