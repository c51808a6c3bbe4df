R15: the stalled-power check compares each SPEF with its netlist
================================================================

Run R13 left one gap in the stalled-power check open: it compared only a
SPEF's design name, so the SPEF of another build of the same design would
have passed. The check's inputs step (``scripts/stall_power.py inputs``,
run first by ``make check-stall-power``) now reads each netlist's nets and
their connections, a port counting as one, and each SPEF's nets. It stops
on any SPEF net that the netlist lacks, and on any net of two or more
connections without parasitics. A net with a single connection (a cell's
unused output) has no wire to extract and is only counted.

====================================== ========== ========== ============ ============
Inputs (release build of run R14)      SPEF nets  Netlist    Not in the   Connected,
                                                  nets       netlist      no SPEF
====================================== ========== ========== ============ ============
Tile netlist with its own SPEF         12,118     12,120     0            0
Cluster netlist with its own SPEF      26,591     26,595     0            0
Cluster netlist with R8's cluster SPEF 27,119     26,595     8,233        7,709
Tile netlist with R8's tile SPEF       12,093     12,120     124          149
Tile SPEF with one net removed         12,117     12,120     0            1
====================================== ========== ========== ============ ============

The last three fail, as they should. The two nets of the tile and the four of the cluster
left without parasitics have one connection each. The whole check then
ran again on the release build, with the same result as R12 and R14::

  STALL-POWER PASS SS 9.71% TT 4.14% (limit 15%)

Still not covered: the top's wires driven by tile outputs (544 nets),
which fall between the tile and top sessions. They switch only while
running (about 0.33 mW at SS, run R13), so leaving them out makes the
ratio higher, not lower. 17.7% of the simulated signals stay unknown
throughout, which moves only leakage.
