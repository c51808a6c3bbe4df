Camrose-EPC integration notes
=============================

The cluster (``epc_cluster``) is delivered to the chip as one hard macro,
placed 64 times. Its ports and registers are given in "Camrose-EPC
interface" and its outline and pin placement in "Camrose-EPC floorplan".
The inter-cluster ports sit on the west edge, facing the network router.
``step_clk``, the step control and the status sit at the centre of the north
edge, and ``ring_clk``, the ring and scan ports on the south edge.

The macro routes signals on M1 to M7 and carries its grid on M8 and M9, fed
from the supply bumps above it, so the chip has no routing layer left over
the cluster.

Hand-off views
--------------

The Makefile builds all views from the routed database of the cluster.

============ ============================================================
View         Content
============ ============================================================
GDS          The cluster with its 16 tiles and five SRAMs merged
LEF          Outline, pins, routing blockages on M1 to M7, supply pins
Liberty      Timing and power models at SS (0.63 V, 100 C) and FF
Netlist      The routed cluster, with ``epc_tile`` kept as a module
SPEF         Extracted parasitics of the cluster and of the tile
SDC          Constraints of the cluster in ``func`` and ``shift`` mode
============ ============================================================

The Liberty models give the timing of each port against ``step_clk`` or
``ring_clk`` at the pin, with the cluster's clock insertion included. The
tile port budgets used to build the cluster are handed over with these
views.

Port budgets
------------

Every ``ctl_*``, ``sts_*``, ``ic_*`` and ``ring_*`` port is registered next
to its pin. The input and output delays of each group, for the cluster and
for the tile, are given in "Camrose-EPC constraints".

The budgets count from the mean clock arrival at the port registers, not
from the clock pin. The chip clock tree must therefore balance the clusters
to that mean arrival, which lies one insertion delay (about 390 ps at SS,
estimate) inside the ``step_clk`` pin. The Liberty models carry the figure
from the routed cluster.

The step control and status ports leave more of the step to the chip than
the inter-cluster ports, because the chip sequencer is far away. The
inter-cluster ports assume a short path to the network router beside the
west edge.

Clocks
------

``step_clk`` runs at 900 MHz in ``func`` and ``ring_clk`` at 100 MHz. The
two are asynchronous, and the chip needs no relation between them. In
``shift`` mode both run at 100 MHz with ``scan_en`` high.

Ring
----

The ring passes through all 64 clusters, from ``ring_out`` of one to
``ring_in`` of the next along their south edges. The chip's ring master
addresses a cluster by the number of nodes that the frame must pass first
(``ring_in_hop``), and six bits cover the 64 clusters. Each node adds one
ring cycle.

A node serves one access at a time and refuses a second with error 1, so
the master keeps at most one access outstanding per cluster. Accesses to
different clusters can be in flight together.

A program is loaded while the cluster is stopped. A row takes four writes,
three to the row buffer and one that writes the row, so a full program of
five SRAMs of 256 rows takes 5,120 ring writes per cluster. The master then
writes ``LENGTH`` and sets ``CTRL.RUN``.

Step control
------------

The chip sequencer drives ``ctl_last_cycle`` and ``ctl_hold`` of all
clusters from one source. ``ctl_last_cycle`` is the number of the last
emulated cycle to run, counted from 1 after a step reset. Each cluster
compares it with its own count of begun cycles, so all clusters stop after
the same cycle, however far their stalls have set them apart, and
``sts_running`` falls once a cluster's last word has left. A stopped cluster
starts when its ``CTRL.RUN`` is set and the number is ahead of its count.
Clusters that see the number rise on the same edge start together. Each
reports the end of a cycle on ``sts_cycle_done``, which the sequencer can
count.

The number must be set before any cluster can begin the cycle after the new
last one, and never more than 32,767 cycles ahead of a cluster's count. To
run without end, the sequencer keeps raising it while the clusters run.
``ctl_hold`` freezes the cluster at once, and the cluster resumes where it
stopped when the hold is released.

The inter-cluster lanes have no backpressure. A cluster that is held or
stalled keeps taking words into its FIFOs of eight per lane, and the ninth
unread word on a lane is dropped with the lane's overflow flag set. To avoid
this, a compiled schedule keeps each lane within the FIFO depth and each
read at least eight steps after a send that it depends on, as the section
Schedules across clusters of "Camrose-EPC interface" states. The model's
system check tests a set of schedules against those rules. A hold by the
sequencer is safe on any cluster of a schedule that passes it.
``sts_overflow`` reports a drop.

Reset sequencing
----------------

The two reset pins are asynchronous and may be asserted in any order. Each
domain samples them through its own synchronizers, and every flop but the
synchronizers' catchers enters and leaves reset on a clock edge. Both
clocks must therefore run for at least three edges while a reset is
asserted and while it is released.

At power-on we expect this order:

1. Assert ``rst_step_n`` and ``rst_ring_n`` with ``ctl_last_cycle`` at 0.
2. Start both clocks and release both resets, in either order.
3. Send one access (a ``STATUS`` read) to each cluster and discard its
   error 4, because the first access after a step-domain reset is refused.
4. Load the program, write ``LENGTH`` and set ``CTRL.RUN``.
5. Set ``ctl_last_cycle`` on all clusters together to the last cycle to run.

The stacks and the SRAMs are not reset. A program must write a stack entry
before reading it, and a step reset keeps the loaded program.

A step reset of one cluster while the others run drops the words sent to
it, and its readers stall on empty lanes while it sends nothing. The chip
sequencer should stop the chip (``ctl_last_cycle`` left at the current
cycle, then ``sts_running`` low on all clusters) before such a reset. A ring reset alone leaves the step
domain running, but an access in progress gets no response, and the master
must time it out.

Scan
----

The cluster has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``.
Eight of them thread four tiles each and hold about 4,000 flops (estimate),
so one load takes about 40 us at 100 MHz. The SRAMs keep the program
through scan shift, which can be checked by reading it back over the ring.

Estimates
---------

No run of the cluster has reached these views yet, and the following figures
are estimates until the run records replace them:

- the outline of about 380 x 350 um and the other sizes in "Camrose-EPC
  floorplan"
- 25,500 cells per tile and 14,000 at the top
- the clock insertion of about 390 ps at SS
- the scan chain length and load time
- the SRAM timing and the 6 mW per SRAM used for IR drop, because both rest
  on the abstract model of the SRAM

The stalled-to-running power ratio and the stall latency are measured from
the testbench workload and are not yet available.
