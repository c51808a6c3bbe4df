R14: the release runs repeated on the tagged commit
===================================================

Run R12 made the release's sign-off on commit ``f0eabf4``, and the commit
tagged ``v1.0`` (``ac8eb57``) follows it with documents and run records
only. R14 repeated every release step on the tagged commit itself, in a
clean clone with an empty build folder and an empty home, at the Makefile's
eight threads on an otherwise idle machine:

1. ``make signoff``, with no ``--record``, so that the record check
   compared both levels with ``runs/signoff.csv`` as R12 recorded it;
2. ``signoff run --release`` for the tile and then the cluster, with
   ``--out build/signoff-release/epc_tile`` and
   ``--out build/signoff-release/epc_cluster``;
3. ``make views``.

``make signoff`` took 72 minutes of wall time, the two release bars 28
minutes and ``make views`` under a minute, since the sign-off had built
its stages.

Sign-off
--------

::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

The whole runs and the release bars gave the same lines. Every figure of
both reports equals R12's: setup +35.3 ps and +60.6 ps at SS, hold
+9.2 ps and +13.7 ps at FF, port skew 8.9 ps and 10.1 ps, static drop
0.13% and 1.03%, power 0.236 mW and 37.0 mW, and the cluster's DRC on the
same 203 of 1,015 windows with no judged marker.

The project's own checks, run by ``make signoff`` on the same routed
netlists::

  SCAN PASS chains=10 shift_edges=4984 shift_errors=0 readback_words=5120 readback_errors=0 ring_failures=0
  RESET-X PASS unknown_edges=0 edges_checked=1825 unknown_at_start=1 words_out=298 running_seen=1 stalled_seen=1 ring_failures=0
  STALL-POWER PASS SS 9.71% TT 4.14% (limit 15%)
  STALL-LATENCY PASS stall_to_top_gated_edges=2 stall_to_tile_gated_edges=2 hold_to_gated_edges=3 hold_to_outputs_edges=3 clear_to_top_gated_edges=2 clear_to_tile_gated_edges=2 release_to_gated_edges=3
  FLAT-TIMING slow func setup WNS 61.3 ps, fast func hold WNS 9.3 ps, PASS
  CLOCK-SKEW slow/fast step_clk skew 58.2 ps / 34.8 ps (limit 100), PASS
  LAYOUT-FIGURES PASS (no top wiring on M1 to M6 inside the tiles, SLVT 1.5%)

Hand-off
--------

``make views`` wrote the same 17 files as R12. Their checksums in
``build/views/SHA256SUMS``, whose header now reads ``commit v1.0``, equal
R12's file by file, the GDS files included.

Timing views, one corner a session
----------------------------------

With several corners loaded, a block's fast timing view can take the slow
clock-to-output times and hide hold misses at the top. The tile's and the
cluster's views are each written in a session of one corner
(``flow/common/views.tcl``), from the constraints less their driving cells.
Read from the hand-off: the tile's clock-to-output arcs span 276.1 to
409.5 ps in ``epc_tile_ss.lib`` and 154.4 to 223.6 ps in
``epc_tile_ff.lib``, and the cluster's 193.9 to 770.3 ps at SS and 110.6
to 435.2 ps at FF (first table entry of each rising-edge arc).
