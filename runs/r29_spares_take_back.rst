R29: spare islands and the hold-cell take-back
==============================================

Release 1.4 adds spare islands at both levels and takes back hold cells on
the routed wires. We judged both in the build folder of main, tile first,
the cluster's placement and global route next, and the take-back in the
ECO stage. Each attempt below changed one thing for a cause that the
previous one showed. All ran with ``THREADS=8`` unless said otherwise.

Attempts
--------

R29a. Islands by a farthest-point cover at 80% of the reach, inserted
after the design repair and legalized among placed logic. The tile took
10 islands, the top 46, and with two flops an island the top's spares
came to about 2.4% of its cell area. The tile's global route stage then
stopped reading the constraints::

  [WARNING STA-1122] .../XOR2xp5_ASAP7_75t_R A to Y: the linked cell has no
  such group, so it is passed by.

The kit's fast RVT XOR2 views lack arcs of their slow views, so the XOR
spare became ``XOR2xp5_ASAP7_75t_L``.

R29b. Spare flops on the output net of the nearest clock gate. In the top
the nearest gates were the lane FIFOs' write gates in the strip, up to
268 um from their spare flops, and those stretched leaves left the global
route's hold repair 307 endpoints at -52 ps::

  [INFO RSZ-0046] Found 307 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1530 hold buffers.

against 106 endpoints and 452 cells in run R28. The flops then joined the
net of the nearest clock pin of any kind.

R29c. Islands by a greedy cover of bins (2 um in the tile, 4 um in the
top) at 70% and 75% of the reach: 9 islands in the tile and 39 in the
top, one flop each in the top. Inserted after the design repair, they
pushed placed logic apart, and the tile's worst setup slack before its
flavour recovery fell to 6 ps, its recovery kept 152 fewer swaps than in
R28, and its leakage came to 102.49 uW (100.24 uW in 1.3). The islands then went in ahead of
the timing-driven placement, held where they are legalized.

R29d. With the islands ahead of the timing-driven placement, the tile's
recovery started from 15 ps and its logic came to 1,872.0 um2 and 100.30
uW. The cluster's clock tree stage stopped::

  [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before
  loads for net step_clk: spare_i15_dff_0 is under dont_touch

so the spare flops are freed while the tree is built and held after it
(review finding DR-43). The tile's floorplan check also failed, on the
placed design's scan enable tree, which now held an inverter pair that the
check did not follow (``scan_en reaches 2250 of 2364 scan flops through
buffers``). It follows inverter pairs now, as the cluster's check does,
and exempts the spare flops from the scan swap.

R29e. The full cluster with the take-back at the start of the ECO stage.
The top held 1,888 hold cells before the ECO stage (1,006 after the tree,
882 at global route, against 593 and 578 in R28), 605 of them at scan
inputs after the tree (212 in R28), 484 on the lane FIFOs' words. The
launch and capture clocks of those links differ by at most 6 ps, so the
cells pad short scan links, not skew. The take-back removed 996 of them::

  996 of 1888 hold cells taken back
  eco take_back: 0 cells changed, 812 nets to route again

but the bound repair that followed sped up the paths that had lost their
cells, and its hold repair put 968 cells back. The take-back now runs after
the bound repair.

To see whether the take-back's estimate holds on routed wires, a session
on R29e's routed database took back the 955 cells that the rule chose,
routed the touched nets and extracted them again. At every endpoint of
those cells the routed slack at FF with no coupling was at least 5.4 ps;
the estimate lay 2.5 ps below the routed slack at the median and at most
3.3 ps above it.

R29f. The take-back after the bound repair, on R29e's placement and
routes. The bound repair brought the count to 2,179, and the take-back
removed 1,447, leaving 732, with the hold bound at +5.5 ps. The loop that
followed was stopped at its fifth pass (one pin over a limit, setup bound
+7.1 ps) to start the next build, whose spare flops join only nets behind
the root gate or at a clock port (review finding DR-46).

Tile figures
------------

============================ ========== ========= ========= ==========
Figure                       R28 (1.3)  R29c      R29d      R29 root
                                                            gate (6
                                                            threads)
============================ ========== ========= ========= ==========
Islands, spare cells         none       9, 117    9, 117    9, 117
Setup before recovery, ps    14.7       6.0       15.0      8.0
Logic cell area, um2         1,872.4    1,865.2   1,872.0   1,860.8
Logic leakage at SS, uW      100.24     102.49    100.30    105.02
SLVT cells                   134        120       142       208
Hold cells taken back        none       42 of 851 33 of 986 46 of 880
============================ ========== ========= ========= ==========

The tile's flavour recovery follows the setup slack that its repairs leave,
and each change of the islands moved that by several picoseconds and the
leakage by up to 5%. No attempt here changed the tile's repairs or
recovery.

Not run
-------

- Sign-off, flat timing, the power split and the own checks ran on none
  of these builds. They ran on the release build (run R31).
- R29f's ECO stage was stopped before it ended, so its hold count after the
  loop is not known.
