R28: release 1.3 signed off
===========================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on commit
``012bc02`` in the clone of run R27, whose build folder began empty at
commit ``8da3e60``. Between the attempts only the stages whose inputs had
changed ran again: on ``012bc02`` the cluster's global route, detailed
route, ECO stage and final stages, and every sign-off check of both
levels. The tile's stages are those built at ``8da3e60``, with the same
inputs. The ECO stage met the limits and both bounds after two passes,
exactly as in run R27h (54, 4, 0 pins; setup bound +39.4, +26.7, +27.0 ps;
hold bound +9.6 ps), and its routes left no violation.

::

  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS epc_cluster: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

The release bars then ran on the same build, each with a folder of its
own (``signoff run ... --release --out build/signoff-release/NAME``)::

  SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

Excerpts of the logs are in ``signoff/epc_tile.txt`` and
``signoff/epc_cluster.txt`` beside this record, and the figures in
``runs/signoff.csv``. ``make views`` then built the hand-off from the same
build; ``SHA256SUMS`` reads ``012bc02-dirty`` only because the record had
changed ``runs/signoff.csv`` in the clone.

Own checks
----------

=================================== ==========================================
Check                               Result
=================================== ==========================================
Scan shift and program read-back    10 chains, 0 shift errors, 5,120 words;
                                    chain 8 of 3,219 flops, inverting
Four-state reset                    0 unknown control outputs after reset
Stalled / running power             6.79% at SS, 3.83% at TT (limit 15%)
Stall latency                       2 edges from ``stall_q``, 3 from the pin
Flat timing, SS / FF                setup +35.3 ps, hold +9.5 ps
Crosstalk bounds                    setup +13.5 ps with coupling twice;
                                    hold +8.3 ps (``func``) and +9.4 ps
                                    (``shift``) with none
Step-domain skew, SS / FF           65.1 ps / 47.1 ps (limit 100)
Layout figures                      no top wiring on M1 to M6 inside the
                                    tiles; SLVT 1.2% overall, 1.5% at the
                                    top; channels 11.61 um; tile start 56.2%
=================================== ==========================================

Before and after
----------------

Release 1.2's figures are run R21's (sign-off) and run R23's (the power
split, flavours, hold cells and scan links, by the same scripts). Those of
1.3 come from this run, the power split and the rest from ``make
power-baseline`` on the same build after it.

================================= ====================== ======================
Figure                            Release 1.2            Release 1.3
================================= ====================== ======================
Stalled standard-cell power, SS   6.475 mW               3.919 mW (-39.5%)
Running standard-cell power, SS   63.20 mW               57.69 mW (-8.7%)
Stalled / running, TT             3.296 / 73.22 mW       2.666 / 69.52 mW
Leakage while stalled, SS         4.156 mW               1.932 mW
Stalled / running ratio, SS / TT  10.25% / 4.50%         6.79% / 3.83%
Tile cells RVT / LVT / SLVT       0 / 11,032 / 127       7,468 / 3,700 / 134
Top cells RVT / LVT / SLVT        0 / 24,381 / 2,337     10,090 / 10,908 / 326
SLVT share, overall / top         2.1% / 8.7%            1.2% / 1.5%
Cell area, tile / top (um2)       1,897.4 / 3,417.3      1,872.4 / 2,819.4
Top hold cells                    6,024                  1,496
Hold cells: tree, global, ECO     2,895 / 1,153 / 1,976  593 / 578 / 325
Setup at SS, tile / cluster       +35.3 / +145.7 ps      +25.8 / +115.6 ps
Hold at FF, tile / cluster        +9.2 / +15.1 ps        +7.2 / +10.8 ps
Cluster setup at FF, hold at SS   +293.6 / +39.9 ps      +302.9 / +31.6 ps
Flat timing, setup SS / hold FF   +68.8 / +3.9 ps        +35.3 / +9.5 ps
Setup bound (coupling twice)      +18.8 ps               +13.5 ps
Hold bound, func / shift          +3.6 / +15.1 ps        +8.3 / +9.4 ps
Step-domain skew, SS / FF         43.1 / 38.1 ps         65.1 / 47.1 ps
Port-register skew (sign-off)     14.3 ps                11.1 ps
Clock skew / latency (sign-off)   31.8 / 506.0 ps        29.1 / 482.4 ps
Worst clock slew                  57.5 ps                30.8 ps
Static IR drop, VDD / VSS         0.79% / 1.04%          0.78% / 1.03%
Chain 8 flops, scan links         3,219, 25.57 mm        3,219, 17.31 mm
Mutants caught, all / control     100% / 95%             100% / 95%
================================= ====================== ======================

Release 1.2's ECO stage count (1,976) adds the 101 hold buffers of its
functional ECO's own repairs (run R23). The tile's and the cluster's
sign-off setup and hold are at the corners named; the bounds and flat
timing are the own checks'. The scan links are those of
``scripts/scan_lengths.py`` on the routed netlist and DEF; chain 9, the
ring domain's 202 flops, has 0.93 mm of links in 1.3 (0.53 mm in 1.2).
The split of the stalled power at SS into tiles, top logic and top clock
is 2.011, 1.295 and 0.613 mW (3.849, 2.038 and 0.588 mW in 1.2), and into
leakage, internal and switching 1.932, 1.293 and 0.694 mW (4.156, 1.574
and 0.745 mW). The top's clock tree is now 16% of the stalled power at SS
(9% in 1.2), which makes R-14 of the design review a candidate for the
next release.

The abstract
------------

``make views`` wrote ``epc_cluster.lef`` from the routed database of this
run. Release 1.2's abstract is byte for byte 1.1's (run R21), so 1.1's
abstract stage was rebuilt from commit ``e9eabfa`` in a build folder of its
own (``make build/epc_cluster/abstract/epc_cluster.lef``) for the
comparison. ``diff`` of the two files finds one difference: 1.3's
obstructions add two rectangles over the whole outline, on the implant
layers ``RVTN`` and ``RVTP``, since the cluster now holds RVT cells::

  3542,3545d3541
  <     LAYER RVTN ;
  <      RECT  0 0 343.494 282.15 ;
  <     LAYER RVTP ;
  <      RECT  0 0 343.494 282.15 ;

The size, every pin with its layer and shapes, the pin order, the supply
pins on M8 and M9 and the metal obstructions on M1 to M9 are unchanged.
A chip router routes no implant layer, so the abstract serves in place of
1.2's.

Hold cells of the top
---------------------

``make power-baseline`` wrote ``runs/baseline_1_3.json`` (by
``scripts/baseline.py``, from this build; the netlists are named with
their SHA-256 sums), as ``runs/baseline_1_2.json`` holds release 1.2's.
Of the 1,496 hold cells, 1,467 are the RVT delay cells ``HB1xp67`` to
``HB4xp67`` and 29 are buffers. They serve 1,310 endpoints: 798 in
``func``, 488 on scan paths that ``func`` also times and 24 in ``shift``
only (1,740, 1,886 and 317 in 1.2). Timed flat at FF with no coupling on
the routed wires, 982 of those 1,310 endpoints would meet hold without
their cells, and the worst would miss by 36.4 ps (3,019 of 3,943 and 52.9
ps in 1.2). Most of the cells were thus placed by the repairs after the
tree and at global route, on estimated wires and with their margin, where
the routed wires did not need them; a step that takes back hold cells on
the extracted wires would be the next attempt at the 900.

What moved, and why
-------------------

- Power. Leakage while stalled at SS fell from 4.156 to 1.932 mW, most of
  it in the tiles, where 7,468 of 11,302 cells are RVT. The running power
  fell by less, since switching power does not change with the flavour.
- Setup. The recovery spends slack by design: the tile's setup at SS fell
  from +35.3 to +25.8 ps (its margin is 10 ps with coupling twice), the
  cluster's from +145.7 to +115.6 ps, flat setup from +68.8 to +35.3 ps,
  and the crosstalk setup bound from +18.8 to +13.5 ps.
- Hold. Flat hold at FF rose from +3.9 to +9.5 ps and the hold bound with
  no coupling from +3.6 to +8.3 ps in ``func``; in ``shift`` it fell from
  +15.1 to +9.4 ps with the 5 ps margin. The top's hold cells fell from
  6,024 to 1,496 but stay above the 900 of the target.
- Clock. The new flops of ``STARVED`` are placed and clocked with the rest
  of the tree (R-16): the worst clock slew is 30.8 ps (57.5 ps in 1.2) and
  the sign-off clock skew 29.1 ps (31.8 ps). The step-domain skew rose from
  43.1 to 65.1 ps at SS, since the tiles' RVT flops and gates take their
  clock later than the top's LVT ones; the limit is 100 ps. (Run R30
  later found the cause in the SRAM clock pins instead.)
- The repair at global route keeps 10% of each slew and load limit in hand
  (run R27h). Without it the ECO stage did not converge.

Not run
-------

The DRC check judges a sample of the die's windows, as in every earlier
release. No mutation or coverage run was made beyond the sign-off's own.
