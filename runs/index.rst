Runs
====

Each row is one run that decided something. Slack figures are at SS with
5% derates and the constraints' uncertainty. Placed figures use ideal clocks,
so hold before the clock tree is shown only for reference. Rows marked x2
and x0 give the crosstalk bounds of "Camrose-EPC specification", timed
flat: setup at SS with every coupling capacitor counted twice, and hold at
FF with none.

======== ========= ============= ========= ========= =========== ========== ===== ====================
Run      Level     Stage reached WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC   Area
======== ========= ============= ========= ========= =========== ========== ===== ====================
R1       tile      synthesis     n/a       n/a       n/a         n/a        n/a   7,821 cells (depth 48)
R2       tile      placement     0.000     0.000     -0.007      n/a        n/a   1,725 um2, 66.2%
R3       cluster   global route  0.000     0.000     -0.004      0          n/a   331.4 x 282.2 um
R4       tile      sign-off      +0.040    0.000     +0.008      0          0     1,895.6 um2, 73.4%
R5a      cluster   detailed rte  -0.038    -0.067    +0.008      0          0     51,782 cells
R5b      cluster   ECO           +0.078    0.000     +0.012      0          539   25,611 cells
R6       cluster   ECO           +0.152    0.000     +0.012      0          0     24,933 cells
R7       cluster   sign-off      +0.143    0.000     +0.012      0          1     93,504 um2 die, OPEN
R8a      cluster   global route  n/a       n/a       n/a         18% of die n/a   tile layers blocked
R8b      cluster   detailed rte  n/a       n/a       n/a         0          4,400 top keeps off M1-M3
R8c      cluster   detailed rte  n/a       n/a       n/a         0          0     18 nm margin, 2,320 s
R8       cluster   sign-off      +0.091    0.000     +0.012      0          0     10,276 top cells
R9       tile      sign-off      +0.040    0.000     +0.008      0          0     1,895.6 um2, 73.4%
R10      cluster   detailed rte  +0.071    0.000     +0.013      0          0     tiles covered, 24 um gap
R11      both      sign-off      +0.096    0.000     +0.014      0          0     cluster FAIL: 776 slew
R12      both      sign-off      +0.061    0.000     +0.014      0          0     343.5 x 282.2 um
R14      both      release       +0.061    0.000     +0.014      0          0     tagged commit, as R12
R16      cluster   bounds on R12 -0.171 x2 -1.154    +0.005 x0   n/a        n/a   released layout
R17a     cluster   bounds        -0.113 x2 -2.668    -0.016 x0   0          0     staging at SRAM pins
R17b     cluster   bounds        -0.016 x2 -0.095    +0.004 x0   0          0     one extraction, repair
R17c     cluster   bounds        +0.019 x2 0.000     +0.004 x0   0          0     clock twice spacing
R17f     cluster   bounds        +0.016 x2 0.000     +0.004 x0   0          0     clock four times
R17g     cluster   global route  -0.110    -0.184    +0.004      1 edge     n/a   scan order, stopped
R18      both      sign-off      +0.128    0.000     +0.015      0          0     cluster FAIL: 11 slew
R19      both      sign-off      +0.146    0.000     +0.015      0          0     release 1.1
R20a     ECO       mend          +0.130    0.000     +0.017      n/a        0     1,587 cells added
R20b     ECO       sign-off part +0.146    0.000     +0.016      n/a        0     942 added, 7 moved
R20c     ECO       global route  n/a       n/a       n/a         n/a        n/a   3,684 buffers, stopped
R20d     ECO       sign-off      +0.146    0.000     +0.015      n/a        0     835 added, 4,127 nets
R21      all       sign-off      +0.146    0.000     +0.015      n/a        0     release 1.2
R22      cluster   function      n/a       n/a       n/a         n/a        n/a   STARVED in the base RTL
R23      both      power         n/a       n/a       n/a         n/a        n/a   baseline of release 1.2
R24a     both      ECO           n/a       n/a       n/a         n/a        n/a   recovery, 2,630 hold
R24b     both      ECO           n/a       n/a       n/a         n/a        n/a   5 ps margin, 1,979 hold
R25      both      ECO           n/a       n/a       -0.027 x2   n/a        n/a   RVT in repairs
R26      both      ECO           n/a       n/a       n/a         n/a        n/a   7 limit misses, stopped
R27a     both      sign-off      +0.026    0.000     +0.007      n/a        339   tile PASS, cluster FAIL
R27b     cluster   ECO           n/a       n/a       n/a         n/a        0     2 limit misses, stopped
R27c     cluster   ECO           -0.049 x2 n/a       +0.010 x0   n/a        0     6 limit misses, stopped
R27d     cluster   ECO           +0.062 x2 n/a       +0.010 x0   n/a        0     9 limit misses, stopped
R27e     cluster   ECO           -0.336 x2 n/a       +0.010 x0   n/a        0     9 limit misses, stopped
R27f     cluster   ECO           -0.395 x2 n/a       +0.010 x0   n/a        0     no ECO recovery, stopped
R27g     cluster   ECO           -0.074 x2 n/a       +0.010 x0   n/a        0     held wiring, stopped
R27h     cluster   ECO           +0.027 x2 0.000     +0.010 x0   n/a        0     10% margin at global
R28      both      sign-off      +0.116    0.000     +0.011      n/a        0     release 1.3
R29d     tile      views         +0.015    0.000     +0.009      n/a        n/a   1,872.0 um2 logic, 9 islands
R29e     cluster   ECO (part)    n/a       n/a       +0.003      n/a        n/a   1,888 hold cells, 996 back
R30      cluster   global route  +0.111    0.000     +0.010      n/a        n/a   skew 94.8 -> 76.9 ps (est.)
R31      tile      views         +0.008    0.000     +0.009      n/a        n/a   1,860.8 um2, 105.0 uW
R31a-d   cluster   ECO, stopped  n/a       n/a       n/a         n/a        n/a   loop did not settle
R32a     ECO       sign-off part +0.117    0.000     +0.011      n/a        0     stand-in spares on 1.3
R32b     ECO       sign-off part +0.131    0.000     +0.007      n/a        0     1.4 route, 69 slew
R33      both      sign-off      +0.115    0.000     +0.006      n/a        0     release 1.4
R34      both      sign-off      +0.115    0.000     +0.006      n/a        0     1.4 on a new machine
R35      cluster   function      n/a       n/a       n/a         n/a        n/a   port bench, two faults
======== ========= ============= ========= ========= =========== ========== ===== ====================

Records
-------

- ``r01_tile_cell_count.rst``: R1, tile cell count and stack depth
- ``r02_tile_placement.rst``: R2, tile placed at depth 56
- ``r03_cluster_groute.rst``: R3, cluster placed and globally routed
- ``r04_tile_signoff.rst``: R4, tile routed and signed off
- ``r05_cluster_routed.rst``: R5, cluster routed, first sign-off and its fixes
- ``r06_cluster_hotspot.rst``: R6, cluster routed clean
- ``r07_cluster_signoff.rst``: R7, cluster whole sign-off
- ``r08_cluster_reset_stop_grid.rst``: R8 and R8a to R8c, the cluster rebuilt
  for the stop and reset cases, the power grid and the corner rule; R9, the
  tile's sign-off repeated with the changed bench and abstract
- ``r10_tile_layers.rst``: R10, the top kept out of the tiles' layers, with
  its attempts at global and detailed route
- ``r11_first_signoff_covered.rst``: R11, the first whole sign-off of the
  covered floorplan and its slew misses
- ``r12_signoff.rst``: R12, the whole sign-off of both levels on one commit,
  the release runs and the hand-off views
- ``r13_review_checks.rst``: the stalled power with the top's wires, the
  stall latency's definition, coupling counted twice, further DRC draws and
  the renamed include
- ``r14_release_commit.rst``: R14, the sign-off, release bars and hand-off
  repeated on the tagged commit in a clean clone
- ``r15_stall_power_spef.rst``: R15, the stalled-power check compares each
  SPEF with its netlist
- ``r16_crosstalk_baseline.rst``: R16, the crosstalk bounds, the clock
  coupling and the two extractions on the released layout
- ``r17_crosstalk_fixes.rst``: R17a to R17g, the layout runs of the fixes
  for the crosstalk bounds, the clock rule and the extraction
- ``r18_release_attempt.rst``: R18, the first release run of 1.1 and its
  slew failure
- ``r19_release_1_1.rst``: R19, release 1.1 signed off at both levels
- ``r20_eco_starved.rst``: R20a to R20d, the STARVED ECO on 1.1's layout,
  its cones, placement, repairs and what the routers changed
- ``r21_release_1_2.rst``: R21, release 1.2 signed off with the ECO
- ``r22_starved_base.rst``: R22, STARVED folded into the base RTL, its
  proof from the empty-lane decision and its mutants
- ``r23_power_baseline.rst``: R23, the power split, flavours, hold buffers
  and scan links of release 1.2, the baseline for 1.3
- ``r24_recovery_first.rst``: R24a and R24b, the first flavour recovery,
  the top's scan order and the hold bound's margin
- ``r25_r26_recovery_base.rst``: R25 and R26, the recovery on the base
  that holds STARVED, the repairs' cells and the ECO stage's end
- ``r27_release_attempts.rst``: R27a to R27h, the release runs of 1.3,
  the tile's sign-off and the ECO stage that did not converge until the
  repair at global route kept a margin
- ``r28_release_1_3.rst``: R28, release 1.3 signed off, the release bars,
  the hand-off and the before-and-after table against 1.2
- ``r29_spares_take_back.rst``: R29a to R29f, the spare islands, their
  flops' clocks and the hold-cell take-back judged through the ECO stage
- ``r30_step_skew.rst``: R30, the step-domain skew of 1.3 split by sink
  group, and the SRAM clock tap and delay
- ``r31_release_attempts.rst``: R31a to R31d, the release runs of 1.4,
  whose ECO stage did not settle
- ``r32_metal_eco.rst``: R32a and R32b, the metal-only ECO stage, how the
  router was kept from other nets, and its test change on 1.3 with stand-in
  spares and on 1.4's detailed route
- ``r33_release_1_4.rst``: R33, the ring node's held response kept through
  a step reset, the ECO loop that mends all it finds, and release 1.4
  signed off with the release bars, the hand-off and the metal-only ECO
  test
- ``r34_release_1_4_repeat.rst``: R34, release 1.4 rebuilt and signed off
  on a new machine, with the same figures as R33
- ``r35_port_bench.rst``: R35, the port bench for the row buffer and short
  schedules, and the two faults that sign-off plants
