Camrose-EPC interface
=====================

The cluster (``epc_cluster``) runs a static schedule of up to 256 steps on
sixteen copies of ``epc_tile``. Each step fetches one 640-bit word from five
instruction SRAMs and gives each tile one 40-bit instruction. This note gives
what is seen at the ports and in the registers, with the timing that a
testbench needs. All times count rising edges of ``step_clk`` unless a ring
clock edge is named.

Ports
-----

Cluster
~~~~~~~

======================== === ===== ==================================================
Port                     Dir Edge  Meaning
======================== === ===== ==================================================
``step_clk``             in  north Step clock, 900 MHz in ``func``
``rst_step_n``           in  north Step-domain reset, asynchronous, active low
``ctl_last_cycle[15:0]`` in  north Number of the last emulated cycle to run, modulo 2^16
``ctl_hold``             in  north Hold: freeze the running cluster (see Stalls)
``sts_running``          out north The cluster is running (start to end of drain)
``sts_stalled``          out north The running cluster is frozen by a stall
``sts_cycle_done``       out north One-cycle pulse at the end of each emulated cycle
``sts_overflow[3:0]``    out north Sticky input-FIFO overflow flag per lane
``ic_in_data[127:0]``    in  west  Input words, lane k in bits 32k+31 to 32k
``ic_in_valid[3:0]``     in  west  Input word valid per lane
``ic_out_data[127:0]``   out west  Output words, lane k in bits 32k+31 to 32k
``ic_out_valid[3:0]``    out west  Output word valid per lane
``ring_clk``             in  south Ring clock, 100 MHz, asynchronous to ``step_clk``
``rst_ring_n``           in  south Ring-domain reset, asynchronous, active low
``ring_in_valid``        in  south Incoming ring frame valid
``ring_in_kind[1:0]``    in  south Frame kind (see Ring frames)
``ring_in_hop[5:0]``     in  south Hops left before the addressed node
``ring_in_addr[15:0]``   in  south Register or SRAM address
``ring_in_data[31:0]``   in  south Write data, read data or error code
``ring_out_*``           out south Outgoing frame, the same five fields
``scan_en``              in  south Scan shift enable, low in ``func``
``scan_in[9:0]``         in  south Scan chain inputs
``scan_out[9:0]``        out south Scan chain outputs
======================== === ===== ==================================================

Every ``ctl_*``, ``sts_*``, ``ic_*`` and ``ring_*`` port has a register next
to its pin. The ``ctl_*``, ``sts_*`` and ``ic_in_*`` registers and
``ic_out_valid`` are on the free-running step clock. The ring pins are on
``ring_clk``.

Tile
~~~~

==================== ===== =====================================================
Port                 Dir   Meaning
==================== ===== =====================================================
``step_clk``         in    Step clock, after the top's H-tree
``rst_step_n``       in    Synchronous reset, active low, from the top's synchronizer
``stall_in``         in    The top's stall register ``stall_q``
``instr[39:0]``      in    Instruction from the top's second staging register
``bcast[639:0]``     in    Broadcast bus (see below)
``result[31:0]``     out   The tile's result register ``result_q``
``scan_en``          in    Scan shift enable
``scan_in[1:0]``     in    Scan chain inputs
``scan_out[1:0]``    out   Scan chain outputs
==================== ===== =====================================================

The broadcast bus carries tile t's ``result_q`` in bits 32t+31 to 32t
(t = 0 to 15) and input word j in bits 512+32j+31 to 512+32j (j = 0 to 3).
Tile t takes instruction bits 40t+39 to 40t of the step word.

Instruction word
----------------

========== ======= =========================================
Bits       Field   Meaning
========== ======= =========================================
39:36      op      Opcode
35:29      dst     Destination
28:22      src_a   Source of operand a
21:15      src_b   Source of operand b
14:8       src_c   Source of operand c
7:0        imm     Immediate byte, or the truth table of logic3
========== ======= =========================================

Opcodes
~~~~~~~

==== ========== =============== ==========================================
Code Name       Operands read   Result (32 bits, modulo 2^32)
==== ========== =============== ==========================================
0    ``nop``    none            none; ``result_q`` and the stack keep their values
1    ``add``    a, b            a + b
2    ``addc``   a, b, c         a + b + c[0]
3    ``sub``    a, b            a - b
4    ``rsub``   a, b            b - a
5    ``inc``    a               a + 1
6    ``dec``    a               a - 1
7    ``neg``    a               0 - a
8    ``eq``     a, b            1 if a = b, else 0
9    ``ltu``    a, b            1 if a < b unsigned, else 0
10   ``lts``    a, b            1 if a < b signed, else 0
11   ``logic3`` a, b, c         bit i is imm[4a[i] + 2b[i] + c[i]]
12   ``sel``    a, b, c         b if c[0] is 1, else a
13   ``fsh``    a, b, c         bits 31:0 of the 64-bit word {a, b} shifted right by c[4:0]
14   ``mulu``   a, b            a[15:0] x b[15:0], both unsigned
15   ``muls``   a, b            a[15:0] x b[15:0], both signed
==== ========== =============== ==========================================

Source codes
~~~~~~~~~~~~

=========== =============================================================
Code        Operand
=========== =============================================================
0 to D-1    Stack entry (D is ``STACK_DEPTH``, 56)
64 + t      Tile t's ``result_q``, t = 0 to 15
80 + j      The next word of input lane j, j = 0 to 3
96 + l      imm placed in byte lane l (imm << 8l), l = 0 to 3
=========== =============================================================

Destination codes
~~~~~~~~~~~~~~~~~

=========== =============================================================
Code        Destination
=========== =============================================================
0 to D-1    Stack entry
64 + k      Output lane k, k = 0 to 3
127         None (only ``result_q`` is written)
=========== =============================================================

Every non-``nop`` instruction loads ``result_q``, whatever its destination.

Unused encodings
~~~~~~~~~~~~~~~~

The reference model rejects a program that contains any of the following.
The hardware gives them no defined result.

- A source or destination code not listed above, including stack codes from
  D to 63.
- A source field that the opcode does not read, unless it is 0.
- A nonzero imm where the opcode is not ``logic3`` and no source that it
  reads names an immediate lane.
- A ``nop`` word that is not all zeros.

The model also rejects these schedule errors:

- Two tiles that name the same output lane in one step. The hardware sends
  the result of the lower-numbered tile.
- A read of a stack entry that no earlier instruction has written since the
  last step-domain reset. The stack is not reset.
- A read of source 64+t at step s of 0, 1 or 2, when tile t executes a
  non-``nop`` in any of the last 3-s steps of the schedule (taken modulo the
  length when the schedule is shorter than three steps).
- A read of stack entry e at step 0, when the same tile's last step is a
  ``mulu`` or ``muls`` with destination e.

The last two rules keep a program's results independent of where the
cluster stops (see Stops between emulated cycles).

Execution timing
----------------

Each tile executes one instruction per step in the stages I, D, R, E and W.
The step counts below are positions in the cluster's stream of executed
steps. A stall or hold freezes the whole stream and changes none of them.
Emulated cycles follow each other with no gap, so step 0 of a cycle is the
next position after the last step of the cycle before.

Operands from the stack
~~~~~~~~~~~~~~~~~~~~~~~

An instruction at position p that reads stack entry e gets the value written
to e by the latest instruction of the same tile at a position below p. A
product is the exception: a ``mulu`` or ``muls`` at position p-1 has not yet
written, and the reader gets the value from before it. A product is visible
from position p+2 of its own instruction. There is no other hazard, so every
non-product result can be used by the very next instruction.

Operands from other tiles
~~~~~~~~~~~~~~~~~~~~~~~~~

An instruction at position p that reads source 64+t gets the result of tile
t's latest non-``nop`` instruction at a position of p-4 or below. This holds
for products too, and for a tile that reads its own result. Before the first
such result after a reset the value is 0. A program that needs another
tile's result at position p therefore schedules the producer at p-4 or
earlier.

Stops between emulated cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Running on, step 0 of a cycle follows the last step of the cycle before.
After a stop, the drain's no-ops have passed every result of that cycle
through W, and they keep ``result_q``. Two reads would therefore see other
values after a restart than when running on:

- a read of tile t's result in steps 0 to 2, which running on gets from
  position p-4 or below, but after a restart gets from tile t's last
  non-``nop`` of the previous cycle;
- a read at step 0 of the destination of a product issued by the same tile
  in the last step, which running on gets before the product is written.

The model rejects both patterns, so every accepted program gives the same
results whether the cluster ran on or stopped between its cycles. The first
cycle after a reset reads 0 from every tile result, as stated above.

Input words
~~~~~~~~~~~

A step pops lane j once when any source field of any tile names 80+j. Every
field and every tile that names lane j in that step gets the same word.
Words are taken in their order of arrival.

Output words
~~~~~~~~~~~~

A step sends one word on lane k when a tile's destination is 64+k. The word
is that tile's result, and ``ic_out_valid[k]`` is high for exactly one cycle
for it. Words leave in step order. ``ic_out_valid`` is low in every cycle
that carries no new word, stalled cycles included. ``ic_out_data`` of a lane
holds its last word otherwise.

``sts_cycle_done`` is high for one cycle, in the same cycle as the output
words of the last step of an emulated cycle.

Step control
------------

Emulated cycles are numbered from 1 after a step-domain reset. The chip
sequencer drives the same ``ctl_last_cycle`` to every cluster, the number
of the last emulated cycle to run, modulo 2^16. The cluster keeps the count
of cycles that it has begun. A next cycle is allowed when ``ctl_last_cycle``
minus that count, modulo 2^16, is between 1 and 32767. It is 0 after a
reset, so a cluster stays stopped until the sequencer raises it. A start
or a fetch of step 0 at edge f uses ``ctl_last_cycle`` as sampled at edge
f-2.

From stopped, the cluster starts when ``CTRL.RUN`` is set and a next cycle
is allowed. A start loads no-ops into the staging registers and reads step
0 afresh. ``sts_running`` rises with the start. A start clears ``stall_q``
at the edge at which ``sts_running`` rises, and the SRAMs read step 0 at the
first edge that the gated registers see after it (the second, without a
hold). ``CTRL.RUN`` only permits a start. Clearing it while the cluster
runs changes nothing until the cluster stops.

While running, emulated cycles follow each other with no gap. When no next
cycle is allowed at the moment the fetch would read step 0 of the next
cycle, the fetch stops, no-ops fill the pipeline until the last step has
left W and its words are sent, and the cluster stops. ``sts_running`` falls
after the last word has left. When the limit has been raised during the
drain and ``CTRL.RUN`` is set, the cluster starts again at once, and
``sts_running`` may stay high without a gap. The steps of an emulated cycle
are always executed in full.

Clusters stall independently and drift apart by up to a cycle or more.
Because every cluster compares the same number with its own count, all
clusters stop after the same emulated cycle. A cluster that has already
passed the number when it arrives runs on to the end of its current cycle,
so the sequencer must raise or set ``ctl_last_cycle`` before any cluster
can begin the cycle after the new last one. The sequencer can count the
``sts_cycle_done`` pulses of each cluster to know where it stands.

Stalls
------

The stall register ``stall_q`` in the top is set when a step in flight reads
an input lane that will be empty at its pop, by a hold, and while the
cluster is stopped. It drives one free-running flop in each partition, which
drives that partition's root clock gate. The stall latency is counted from
the edge that sets ``stall_q``, at which the stall is registered at the top.
When ``stall_q`` is set at edge s, edge s+1 is the last that the gated
registers see, and they do not see edge s+2. When it clears at edge s, they
see edge s+2 again. Every gated register of the cluster, stacks included,
stops and resumes on the same edge.

``ctl_hold`` freezes the running cluster like a stall, one edge later
because of its pin register. A hold sampled at edge h sets ``stall_q`` at
edge h+1, and a release sampled at edge r clears it at edge r+1 unless an
empty lane still holds the stall. Counted from the edge that samples the
pin, the gated registers therefore do not see edge h+3 or any later edge
until the release, and they see edge r+3 again.

``sts_stalled`` is high while the running cluster is frozen by a hold or an
empty lane. ``sts_stalled`` is low after the edge that sends the last word
of a drain, whatever the hold.

Counting empty-lane stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register ``STARVED`` counts the edges that an empty lane keeps from the
gated registers of the running cluster. When the stall decision at edge s
finds a scheduled input lane short while the cluster runs, the gated
registers do not see edge s+2, and ``STARVED`` is one higher from edge s+2
on. Each such decision counts once, whether or not a hold is sampled at the
same time. A decision that finds no lane short adds nothing, even when a
hold freezes the edge, and so does every edge of a stopped cluster.

``sts_stalled`` is loaded at edge s by the same decision, with the hold
sampled at edge s-1 added. Where ``ctl_hold`` was sampled low at edge s-1,
edge s therefore adds one to ``STARVED`` at edge s+2 when ``sts_stalled`` is
high after edge s, and nothing otherwise. A step-domain reset clears
``STARVED`` and drops the decisions still in flight, so no decision taken
before the reset is counted after it. ``STARVED`` wraps from 2^32-1 to 0.
It exists from release 1.2 on.

The stall decision is made three edges ahead of the pop and counts the words
promised to the steps already in flight, so no step consumes a word that has
not arrived. Once the missing word has arrived, the cluster resumes no later
than the fifth edge after the word is sampled at ``ic_in``.

The registers that run free, and so keep working while the cluster is
stalled or stopped, are the ``ctl_*``, ``sts_*`` and ``ic_in_*`` pin
registers, the FIFO write side and overflow flags, ``ic_out_valid``, the stall
logic, the partition stall flops, the step side of the ring node, the
synchronizers and the whole ring domain.

Input FIFOs
-----------

Each lane has a FIFO of eight words. A word is written whenever its
``ic_in_valid`` bit is sampled high, running, stalled or stopped. A word
sampled at edge x is written at edge x+1, and meets a pop at that edge. A
word that
arrives while the FIFO holds eight words is dropped, and the lane's sticky
overflow flag is set (``sts_overflow`` and ``STATUS.OVERFLOW``). When a pop
and an arrival meet on one edge with eight words stored, the arriving word is
kept. The flags clear on a step-domain reset or a write of 1 to their
``STATUS`` bits.

Schedules across clusters
-------------------------

Lanes have no backpressure, and each cluster stalls on its own. A set of
clusters and the links between their lanes therefore runs correctly only
when its schedules keep the three rules below. The model's system check
(``model/epc_system.py``) tests them for a set of programs and links.

Pairing
  The i-th word sent on a lane in emulated cycle n is the i-th word that its
  reader pops in cycle n, so each lane carries as many words in a cycle as
  its reader pops. All clusters stop after the same cycle (see Step
  control), so the FIFOs are empty at every stop.

Send-to-read distance
  In the cluster's own unstalled edges, the step at position p enters
  ``instr_q`` at edge p, pops its input lanes at edge p and sends its output
  word at edge p+5. A read of an empty lane freezes the whole cluster,
  including the steps fetched before it. A frozen cluster holds the next
  two steps at the SRAM output and in the first staging register, and it
  resumes only when the words of all three are there. A read at position r
  can therefore hold the cluster before edge r-2, with the sends of
  positions r-7 and later still inside. A read at position r that depends,
  directly or through other clusters, on a word that its own cluster sends
  at position s must come at r = s+8 or later. Two clusters that send to
  each other in step 10 can read the other's word in step 18 at the
  earliest. At step 16 or 17 a hold that lands at the wrong edge leaves
  both waiting for ever, and at step 15 or less they wait for ever without
  one.

Run-ahead
  A source can run ahead of its reader until it waits for a word that
  depends on the reader's pops. The words sent on a lane and not yet popped
  must never exceed 8, whatever the stalls and holds. Otherwise the FIFO
  drops a word, and the reader takes the wrong word in every later step.
  A source that never waits for its reader runs ahead without bound.

The check takes a read two steps early when it looks for deadlock, and at
its pop when it counts the words on a lane. It takes one emulated cycle of
each cluster as a ring of events, in
which the step from the last event back to the first spans one cycle, and
each word as an arc from its send to its pop, less the cycles between
them. The system is free of deadlock when every loop of events and arcs
spans at least one cycle. The most words that a lane can hold is the
fewest cycles spanned by a loop through one of its arcs, and a lane without
such a loop is unbounded. The link delay between clusters changes only the
speed. Words from outside the checked set, such as the chip's inputs, are
not bounded by the check, and their source must keep the limit of 8.

Ring
----

The ring runs through all clusters of the chip on ``ring_clk``. A frame is
sampled at ``ring_in`` on a ring clock edge and leaves on ``ring_out`` after
the next edge, so a node adds one cycle.

Ring frames
~~~~~~~~~~~

==== ============= ===========================================================
Kind Name          Use
==== ============= ===========================================================
0    write         Request: write ``data`` at ``addr``
1    read          Request: read ``addr``
2    response      Access done; ``data`` is the read data or the written data
3    error         Access refused; ``data`` is the error code
==== ============= ===========================================================

A node forwards every frame that is not a request with hop 0. A forwarded
request has its hop decreased by one, and a response or error is forwarded
unchanged. A request with hop 0 is taken by the node, and its slot leaves
empty. When the access is done, the node sends its response, with the
request's ``addr`` and hop 0, in the first outgoing slot that carries no
frame. A request that arrives while the node still serves an earlier one is
answered at once, in its own slot, by an error frame with code 1 (code 5
during a step reset, see Resets). A request sampled at the ring edge that
drives the earlier response onto ``ring_out`` is served. Every error frame
also carries hop 0 and the request's ``addr``.

Error codes
~~~~~~~~~~~

==== ===========================================================
Code Cause
==== ===========================================================
1    The node is serving an earlier access
2    SRAM access or ``LENGTH`` write while the cluster is running
3    Unused address, or a write to a read-only register
4    First access after a step-domain reset (not performed)
5    The step domain is in reset (not performed)
==== ===========================================================

Register map
~~~~~~~~~~~~

================= ========= ======= ==============================================
Address           Name      Access  Meaning
================= ========= ======= ==============================================
0x0000            CTRL      rw      Bit 0: RUN, which permits a start. Other bits read 0
0x0001            LENGTH    rw      Bits 7:0: index of the last step (steps = value + 1). Other bits are ignored and read 0
0x0002            STATUS    r, w1c  Bit 0: RUNNING; bit 1: STALLED; bits 7:4: OVERFLOW[3:0]
0x0003            CYCLES    r       Emulated cycles completed since reset, modulo 2^32
0x0004            STARVED   r       Edges frozen by an empty input lane since reset, modulo 2^32
0x8000 to 0x93FF  SRAM      rw      Instruction SRAMs (see below)
================= ========= ======= ==============================================

All registers reset to 0 on a step-domain reset. ``CTRL`` can be written at
any time, and a cleared RUN only keeps a stopped cluster from starting.
``LENGTH`` and the SRAM window can be written only while the cluster is
stopped, and return error 2 otherwise. ``CYCLES`` and ``STARVED`` can be read
at any time, running or not, and a write to either returns error 3 and
changes nothing. A read returns the value that the register holds before the
``step_clk`` edge at which the step side takes the request. A count that
changes on that same edge shows only in a later read. A read while running
therefore returns a value between two bounds: the value after the last
``step_clk`` edge before the ring clock edge that samples the request at
``ring_in``, and the value after the last ``step_clk`` edge before the ring
clock edge that drives the response onto ``ring_out``.

``STARVED`` is new in release 1.2. Release 1.1 returns error 3 for any access
to 0x0004.

An SRAM address is 0x8000 + 1024s + 4r + w, for SRAM s (0 to 4), row r (0 to
255) and word w (0 to 3). A read returns bits 32w+31 to 32w of the row, and
only while stopped. A write of word 0, 1 or 2 goes to a row buffer of three
words that is shared by all rows of all five SRAMs. A write of word 3 writes
the row with {data, buffer word 2, buffer word 1, buffer word 0}. Row r of
SRAM s holds bits 128s+127 to 128s of step r's word. Only the addressed SRAM is enabled
for a ring access, and no other register of the cluster changes.

Resets
------

Each reset pin is asynchronous to both clocks. In each domain it clears a
catcher flop at once, so a pulse of any width is seen, and both its
assertion and its release then pass two plain flops. The registers of a
domain therefore enter and leave reset on clock edges only. The domain's
reset is asserted from the second edge of its clock after the pin falls
(the third when the pin falls close to an edge), and the registers take
their reset values on the next edge. It is released from the third edge
after the pin rises, and the registers run normally from the fourth. The
step reset is seen the same way in the ring domain, and the ring reset in
the step domain.

=========================== ===================================================
Event                       Outcome
=========================== ===================================================
Step reset alone            The cluster stops; ``result_q`` of every tile, the
                            staging, FIFOs, overflow flags, ``ic_out_data``,
                            the SRAM row buffer, ``CTRL``, ``LENGTH``,
                            ``CYCLES`` and ``STARVED`` clear, wherever the
                            count stands. The stacks and
                            SRAMs keep their contents. Instructions in flight
                            are dropped and write neither the stack nor
                            ``result_q``. The ring keeps forwarding frames.
Ring access during step     Answered with error 5, also while the node
reset                       serves an earlier access.
First ring access after     Answered with error 4 and not performed; the next
step reset                  access is served normally.
Ring access in progress     Answered with error 5, unless the ring domain had
when step reset asserts     its answer before the step reset reached it; it
                            is performed at most once.
``ic_in`` during step       Words are dropped. A word sampled at the fourth
reset                       edge after ``rst_step_n`` rises is the first kept.
Ring reset alone            ``ring_out`` is idle (valid low); frames that
                            arrive are dropped. The step domain keeps
                            running, and ``CYCLES`` and ``STARVED`` keep
                            counting. An access in progress gets no response
                            and is performed at most once.
First ring frame after      A frame sampled at the fourth ring clock edge after
ring reset                  ``rst_ring_n`` rises is the first handled.
=========================== ===================================================

Requests that meet
------------------

======================================== =====================================
Case                                     Outcome
======================================== =====================================
Two tiles read one input lane in a step  Same word; the lane pops once
Two sources of one tile name one lane    Same word; the lane pops once
Two tiles name one output lane           Model error; the lower tile is sent
Read right after a multiply              Old value of the destination
Read of a tile result within 3 steps     That tile's earlier result (p-4 rule)
Ring write to an SRAM while running      Error 2, nothing written
Ring write to ``CTRL`` while running     Accepted; the run goes on to ``ctl_last_cycle``
Ring request while one is served         Error 1 in the request's own slot;
                                         error 5 during a step reset
Pop and arrival on a full FIFO           The arriving word is kept
Hold and empty-lane stall together       Frozen until both have cleared;
                                         ``STARVED`` counts each edge whose
                                         decision found the lane short
Hold alone                               Frozen; ``STARVED`` unchanged
Read of ``CYCLES`` or ``STARVED`` on an  The value before that edge
edge that changes it
Write to ``CYCLES`` or ``STARVED``       Error 3, nothing changes
Access in the first cycle after a reset  As in the reset table
``ctl_last_cycle`` changes at the moment The number sampled at edge f-2;
the fetch reads step 0                   every cluster that samples the change
                                         on the same edge decides alike
``ctl_last_cycle`` raised during a drain The drain ends, and the cluster
                                         starts again if ``CTRL.RUN`` is set
======================================== =====================================

Scan
----

In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz. Every
clock gate but the SRAMs' is open, and the SRAM gate is closed, so shift
never writes the program. The cluster has ten chains: chain k (0 to 7)
threads chain k mod 2 of the four tiles in column k/2 from the north tile to
the south tile, chain 8 holds the top's step-domain flops and chain 9 the
ring-domain flops. The SRAM gate is also closed while the step domain is in
reset. To leave shift mode, ``rst_step_n`` must be asserted for at least
three ``step_clk`` edges before ``scan_en`` falls, and held until the
reset has acted. The synchronized reset then has closed the SRAM gate
before the first functional edge, so the shifted state never reaches the
SRAM pins on an open gate. The tile's SDF scan flops have only an inverted output, so
each chain inverts at some flops.
