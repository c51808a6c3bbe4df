R23: power, flavour and hold-buffer baseline of release 1.2
===========================================================

Release 1.3 is measured against release 1.2 by the same scripts, so we ran
them on the build of run R21 (commit ``e9eabfa``): the tile's final
netlist, DEF and SPEF, and the ECO'd cluster's final netlist, DEF and SPEF.
The scripts take 1.3's own products by default. For R21 the build folder
was named through the make variables, as the release run names the ECO's
products::

  make power-baseline BASELINE_JSON=build/ownchecks_r21/baseline.json \
    OWNCHECKS=build/ownchecks_r21 LAYOUT_CHECKS=build/ownchecks_r21/layout \
    POWER_TILE_NETLIST=$R/epc_tile/final/final.v \
    POWER_TILE_SPEF=$R/epc_tile/views_slow/epc_tile.spef \
    POWER_CLUSTER_NETLIST=$R/epc_cluster_starved/final/final.v \
    POWER_CLUSTER_SPEF=$R/epc_cluster_starved/spef/epc_cluster.spef \
    POWER_TILE_LIBERTY_ss=$R/epc_tile/views_slow/epc_tile_ss.lib \
    POWER_TILE_LIBERTY_tt=$R/epc_tile/views_typical/epc_tile_tt.lib \
    POWER_RUNNING_ACTIVITY=$R/ownchecks_starved/stall_power/running.saif \
    POWER_STALLED_ACTIVITY=$R/ownchecks_starved/stall_power/stalled.saif \
    POWER_WINDOWS=$R/ownchecks_starved/stall_power/windows.txt \
    LAYOUT_CLUSTER_NETLIST=... LAYOUT_CLUSTER_DEF=... LAYOUT_CLUSTER_SPEF=... \
    LAYOUT_TILE_NETLIST=... LAYOUT_TILE_DEF=... LAYOUT_TILE_LEF=... \
    'LAYOUT_TILE_SPEF=$R/epc_tile/views_$(1)/epc_tile.spef' \
    HOLD_STAGE_DATABASES="cts=... global=... route=... eco=... patch=... mend=..."

Here ``$R`` is R21's build folder, and the layout variables name the same
files as the power variables. The activity is R21's own: the workload's
running window (142.2 ns) and stalled window (328.9 ns) from the
stalled-power check, not simulated again. The figures are collected in
``runs/baseline_1_2.json``, written by ``scripts/baseline.py`` as the last
step of ``make power-baseline``, with the netlists' paths given from R21's
build folder and their SHA-256 sums.

Standard-cell power
-------------------

``make power-split`` runs the stalled-power check and then splits its
reports (``stall_power/split.txt``). The check gave R21's figures exactly::

  STALL-POWER PASS SS 10.25% TT 4.50% (limit 15%)

Each tile is analysed with its own SPEF and the top with its SPEF and the
tiles as macros of their views. The SRAMs and the tile views at the top are
left out, as before. The tile has one extraction for all corners: the SPEFs
of ``views_slow`` and ``views_typical`` hold the same 12,118 nets and
14.995 pF, so the check reads the slow one at both corners.

======= ======== ========== ========== ========== ========
Corner  Window   Leakage mW Internal   Switching  Total mW
                            mW         mW
======= ======== ========== ========== ========== ========
SS      running  3.660      31.002     28.540     63.201
SS      stalled  4.156      1.574      0.745      6.475
TT      running  0.385      36.592     36.239     73.215
TT      stalled  0.446      1.905      0.945      3.296
======= ======== ========== ========== ========== ========

======= ======== ========== ========== ========== ========
Corner  Window   Tiles (16) Top logic  Top clock  Total mW
                 mW         mW         tree mW
======= ======== ========== ========== ========== ========
SS      running  43.789     17.879     1.533      63.201
SS      stalled  3.849      2.038      0.588      6.475
TT      running  49.868     21.441     1.905      73.215
TT      stalled  0.775      1.808      0.713      3.296
======= ======== ========== ========== ========== ========

The top's clock tree is its 34 clock gates and the 414 buffers and
inverters from the clock ports to them and to the sinks, with all three
components of their power. The switching of a clock net counts with the
cell that drives it, so the nets are inside these figures, but the net from
each clock port to its first buffer is not. Stalled at SS, leakage is 64%
of the standard-cell power, and 85% of the leakage is in the tiles.

Cells by flavour
----------------

``make cell-flavours`` counts the standard cells of each final netlist by
the suffix of the cell name and takes area and leakage from the SS
Liberty. A cell's Liberty leakage is its ``leakage_power`` group without a
``when`` condition (707 pW for an RVT ``INVx1``). The power reports'
leakage comes from the same sessions as the tables above, one report per
flavour, and depends on the simulated states. The tile's figures are one
copy (the mean of the sixteen for the power reports).

====== ======= ====== ===== ========= ============ ============== ==============
Level  Flavour Cells  Share Area um2  SS leakage,  SS leakage,    SS leakage,
                                      Liberty uW   running uW     stalled uW
====== ======= ====== ===== ========= ============ ============== ==============
tile   RVT     0      0%    0         0            0              0
tile   LVT     11,032 98.9% 1,873.3   192.16       187.36         204.47
tile   SLVT    127    1.1%  24.1      14.63        10.96          15.16
tile   all     11,159 100%  1,897.4   206.80       198.32         219.63
top    RVT     0      0%    0         0            0              0
top    LVT     24,381 91.3% 3,237.8   446.17       345.18         443.32
top    SLVT    2,337  8.7%  179.5     191.38       141.55         198.26
top    all     26,718 100%  3,417.3   637.55       486.74         641.58
====== ======= ====== ===== ========= ============ ============== ==============

The top leaves out its 16 tiles and 5 SRAMs. The top's 26,718 cells and
3,417.3 um2 equal R21's placed cells and cell area. The RVT libraries are
read by the power sessions, the flat sessions, the cell models and this
count (``scripts/rvt_liberty.tcl``), and the RVT LEF by the scan links,
whether or not the platform lists them, so that 1.3's netlists link.

Hold buffers of the top
-----------------------

The final netlist holds 6,024 instances named ``hold*`` (3,819 ``BUFx2``
and 2,205 ``BUFx4``). ``make hold-buffers`` reads the stage databases in
flow order and gives each buffer to the first stage that holds its name.
The counts agree with the stage logs, and no stage removed any.

======== ====== ===== =======
Stage    Held   Added Removed
======== ====== ===== =======
cts      2,895  2,895 0
global   4,048  1,153 0
route    4,048  0     0
eco      5,923  1,875 0
patch    5,969  46    0
mend     6,024  55    0
======== ====== ===== =======

The clock-tree stage's repair added almost half of them (2,872 in one
pass, after the tree), and the ECO stage's bound repair added 1,875.

Paths were found in OpenSTA, flat, at FF with every SPEF and coupling at
zero, as the crosstalk hold bound counts it, in both modes, with the
constraints' derates and 8 ps hold uncertainty. The endpoints
of each buffer are its timing fanout. An endpoint is a scan endpoint when
it is a flop's ``SI`` or ``SE`` pin or a scan output port. 3,941 buffers
reach scan endpoints only, 1,987 functional endpoints only and 96 both.
They reach 3,957 endpoints. For each endpoint we took the worst hold path
through any of the buffers ahead of it, and took off its slack the delay
of every top hold buffer on that path, from input to output. Functional
endpoints are timed with the ``func`` constraints and scan endpoints with
the ``shift`` constraints.

In shift mode the timer gives no clock to the flops below a clock gate
(``report_checks -through u_root_gate.u_icg/GCLK`` finds no path, with
``scan_en`` held at 1). The scan inputs of 1,886 gated flops were therefore
timed with the ``func`` constraints. For the 316 scan endpoints that both
modes time, the two slacks are the same.

============== ============ ============ =============== =======
Slack without  Functional   Scan, shift  Scan, func      All
buffers (ps)                             constraints
============== ============ ============ =============== =======
below -40      115          0            0               115
-40 to -20     72           0            0               72
-20 to 0       254          2            481             737
0 to 10        268          11           800             1,079
10 to 20       354          286          573             1,213
20 to 40       355          11           32              398
40 to 100      105          7            0               112
100 and above  217          0            0               217
============== ============ ============ =============== =======

3,019 of the 3,943 timed endpoints would meet hold at FF without their
buffers by this estimate. All the worst cases are the input registers of
the inter-cluster lanes (``ic_in_data_q``), whose input delay is zero at
the mean clock arrival:

::

   without ps  slack ps  buffers  delay ps  mode       endpoint
        -52.9      17.1        5      70.0  func       ic_in_data_q[6]$_DFF_P_/D
        -52.8      17.0        5      69.8  func       ic_in_data_q[10]$_DFF_P_/D
        -52.5      14.0        6      66.5  func       ic_in_data_q[21]$_DFF_P_/D

The functional endpoints below zero are mostly SRAM write pins (259) and
``ic_in_data_q`` (128). The scan endpoints below zero are gated flops of
the FIFOs (234), ``stage1_q`` (95) and ``input_word_q`` (75). The estimate
keeps the wire after each buffer and the changed loads, so it is a guide to
where buffers can go and not a hold result.

Scan links
----------

``make scan-lengths`` walks each chain from ``scan_in`` to ``scan_out`` at
one level, with a tile as one element, and sums the Manhattan distance of
each link from cell centre to cell centre, tile pin or port in the final
DEF. A top chain's flop count includes its tiles' flops, and its links are
the top's only.

====== ===== ===== ===== ========= =========== =================================
Level  Chain Flops Links Length mm Longest um  Longest link
====== ===== ===== ===== ========= =========== =================================
tile   0     1,182 1,183 2.625     44.8        ``dec_q[134]`` to ``scan_out[0]``
tile   1     1,182 1,183 2.307     58.9        ``value_q[13]`` to ``scan_out[1]``
top    0-7   4,728 5     0.531     266.3       ``scan_in`` to the first tile
top    8     3,219 3,220 25.569    294.3       ``scan_in[8]`` to a FIFO entry
top    9     202   203   0.535     45.0        ``in_hop_q[5]`` to ``scan_out[9]``
====== ===== ===== ===== ========= =========== =================================

Chains 0 to 7 are equal to within 1.3 um in their longest link. Chain 8,
the step-domain chain of the top, averages 7.9 um a link.

Failure cases
-------------

Each script was run once on a bad input and stopped:

- ``power-split`` on R21's own reports, which predate the flavour reports:
  ``no flavour_R, so the flavour reports are missing``; on a report without
  its ``Total`` row; and on a report line with ``4.2845x-07``.
- ``power-split`` with a missing window file: make stops with no rule for
  the windows.
- ``cell-flavours`` without the SLVT flop library:
  ``standard cell SDFHx2_ASAP7_75t_SL is not in the Liberty files``.
- ``scan-lengths`` with release 1.1's cluster DEF and the ECO's netlist:
  ``u_ring_node.starved_low_q[0]$_SDFFE_PP0P_ of the netlist is not placed``.
- ``hold-buffers`` without the ECO's stage databases:
  ``hold18827 is in the netlist but in none of the stage databases``,
  before any timing session starts.
- ``hold-buffers`` with a stage database that does not exist: the query
  stops on the missing file.
- ``hold-buffers`` with release 1.1's cluster SPEF and the ECO's netlist:
  both timing sessions ended with a segmentation fault of the timer while
  loading the design, and the target gave ``HOLD-PATHS FAIL``.
- ``baseline.py`` with a missing input file.

For the power, a SPEF of another netlist is refused by the stalled-power
check's own SPEF comparison (run R15) before any session starts.

Not measured
------------

- The switching of the top's nets driven by tile outputs (544 nets in run
  R15), and of the net from each clock port to its first buffer.
- 17.6% of the simulated signals stay unknown throughout both windows,
  which moves only leakage.
- 14 hold-buffered endpoints have no constrained path in either mode
  (13 ring-node response registers and one FIFO scan input).
- The hold slack without buffers is an estimate and was not checked by
  removing buffers and timing again.
- Shift-mode hold of the gated flops is not timed by the flat hold check.
  Whether the tiles' gated flops are equally uncovered in shift was not
  checked.
