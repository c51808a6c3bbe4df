Camrose-EPC specification
=========================

Camrose-EPC is one word-operator cluster of the emulation compute chip,
which carries 64 of them. The cluster (``epc_cluster``) holds sixteen copies
of one hardened tile (``epc_tile``) and a control top. On each step the top
fetches a 640-bit instruction word from five 256x128 SRAMs, gives each tile
40 bits of it, carries the 640-bit broadcast bus and buffers the traffic to
and from the other clusters. The PDK is ASAP7. The step clock runs at
900 MHz (1111 ps), and the targets hold at SS, 0.63 V and 100 C.

The ports, the instruction encoding, the register map and the outcome of
the cases where requests meet are given in the document "Camrose-EPC
interface". This note gives the design behind them. Sizes of the floorplan
are worked out further in the document "Camrose-EPC floorplan".

Function
--------

A compiled design runs as a static schedule of up to 256 steps per emulated
cycle. Each tile executes one operation per step on 32-bit words: the
add and subtract group, compares, a three-input bitwise function, a word
select, a funnel shift and a 16x16 multiply. The operations and their
encoding are listed in the section Instruction word of "Camrose-EPC
interface".

An operand comes from the tile's data stack, from the broadcast bus (any
tile's last result or one of the four input words) or from an 8-bit constant
placed in any byte lane. Add with carry takes its carry from bit 0 of
operand c, so the tile keeps no flag state.

Sixteen operations per step at 900 MHz give 14.4 G operations/s. This rate
holds only if emulated cycles follow each other with no empty step (see
Run, stop and start).

Partitions
----------

=============== ====== =========== =========== ========== ====================================
Partition       Copies Cells (est) Flops (est) Synthesis  Contents
=============== ====== =========== =========== ========== ====================================
``epc_tile``    16     8,500       2,000       8,438      Data stack, broadcast select, operand
                                                          registers, execute units, result
``epc_cluster`` 1      14,000      3,500       10,026     Fetch and staging, input FIFOs,
                                                          output registers, stall logic,
                                                          ring node
=============== ====== =========== =========== ========== ====================================

The plan totals about 146,000 placed cells. The first estimate was 25,500
cells a tile and 422,000 in all. No accepted stack depth comes near it (run
R1), so the estimate was corrected to 8,500 cells a tile at depth 56 once
the first synthesis had been read, and the tile's cell ceiling of 17,000 is
twice that. A tile's flops are mostly its
stack (56 entries of 32 bits, 1,792 flops, at the depth that was set), with
about 570 more in the pipeline. The top's are mostly the two 640-bit staging registers (1,280) and
the four FIFOs of eight words (1,024).

The stack depth (``STACK_DEPTH``) was planned at 48, and 32 to 56 is
accepted because throughput does not depend on it. It is set to 56, the
value nearest the cell estimate (run R1). Each entry costs 32 flops and a
share of three read multiplexers, so the depth moves the tile's size more
than anything else. We set it from the first synthesis.

Tile pipeline
-------------

===== ============================================================== ======================
Stage Work                                                           Register at its end
===== ============================================================== ======================
I     Instruction arrives from the top                               ``instr_q``
D     Decode, bypass match, three 20:1 selects on the raw bus        ``dec_q``, ``bsel_q``
R     Stack read (one-hot), constant lane, operand mux with bypass   ``op_q``
E     Adder, compare, logic3, select, funnel shift, multiply part 1  ``e_q``
W     Multiply final add, result, stack write                        ``result_q``
===== ============================================================== ======================

All operations write back in W, so the stack write port and ``result_q``
never take two results on one edge. ``result_q`` drives the tile's result
pins directly. Each stack entry has a clock gate enabled by its write decode,
and an entry toggles only when written.

Bypass and the one-step loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A result must be usable by the same tile's next instruction. The E output is
therefore bypassed into ``op_q``, and the path from ``op_q`` through the
operand invert, the adder, compare or shifter, the result select and the
bypass mux back to ``op_q`` closes in one step. The W result is bypassed to
the instruction after that. From the third instruction on, the value comes
from the stack.

The bypass match in D compares stack source codes against the stack
destinations of the two older instructions. Only stack codes take part.
Output lane k (destination 64+k) and tile result k (source 64+k) share codes,
and a full seven-bit match would hand a tile its own sum when it reads tile
k's result after sending to lane k.

Multiply in two steps
~~~~~~~~~~~~~~~~~~~~~

E forms the 16x16 partial products and reduces them to a sum and carry pair
in ``e_q``. W adds the pair into the 32-bit product. A product therefore
cannot take the E bypass. The instruction right after a multiply reads the
destination's old value, and the product is visible from the second
instruction after it, through the W bypass. This is the only hazard that a
program sees.

Broadcast and the four-step rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A result other than a product must reach any other tile's operands no later
than four steps after its issue. The table takes the issue as the step in E.

==== ===================================================================
Step Work on a result issued at step s
==== ===================================================================
s    Computed in E, loaded into ``e_q``
s+1  W loads ``result_q``, which drives the bus
s+2  Hop across the top into every reader's ``bsel_q`` (reader in D)
s+3  Reader in R loads ``op_q``
s+4  Reader in E uses the value
==== ===================================================================

The rule is met with no step to spare. The hop from ``result_q`` to
``bsel_q`` must close as a single cycle and cannot take a pipeline register.
Products also meet the rule, because their final add finishes in W like any
other result.

Top
---

Fetch and staging
~~~~~~~~~~~~~~~~~

A step counter addresses the five instruction SRAMs (``fakeram_256x128``
behind the wrapper ``epc_imem``), and all five are read on each running step.
The word passes two staging registers (``stage1_q`` and ``stage2_q``) before
it reaches the tiles' ``instr_q``. A step is thus read three edges before it
reaches ``instr_q``, and its input-lane reads are decoded straight from the
SRAM outputs for the stall decision.

The SRAMs have a separate clock gate. It is open while the cluster runs and
for a ring write alone, and the ring write enables only the SRAM that it
addresses. A ring write therefore clocks nothing else, and no step is lost or
gained. The gate is closed while ``scan_en`` is high, so scan shift cannot
write the program.

The PDK's simulation model of the SRAM ORs a write into the old row and
gives X on a clock with the enable low. The testbench uses a model of the
macro written by the project instead.

Inter-cluster lanes
~~~~~~~~~~~~~~~~~~~

Traffic is four words in and four out per step, valid-qualified and without
backpressure. Each input lane has a FIFO of eight words on the free-running
clock. A popped word drives its bus lane during the D stage of the reading
step. Output words are taken from the bus and registered at the west edge.

Stalls
~~~~~~

The stall register ``stall_q`` in the top is set by a scheduled read of a
lane whose FIFO will be empty at the pop, by ``ctl_hold``, once the pipeline
has drained after a stop, and while the cluster is stopped. A stall must
reach about 36,000 flops (16 tiles of 2,000 and the top's 3,500), stacks
included.

``stall_q`` feeds one free-running flop in each partition (the 16 tiles and
the top), placed next to the partition's root clock gate, and that flop
drives the gate's enable. The stall takes two edges:

1. The edge after ``stall_q`` is set loads the partition stall flops. The
   gated flops still see this edge.
2. The root gates' latches hold the enable low, and the gated flops do not
   see the second edge.

All gated flops of the cluster stop and resume on the same edge. The
edge-by-edge rule for stalls and holds is given in the section Stalls of
"Camrose-EPC interface".

Because a stall takes two edges to bite, the decision is made three edges
ahead of the pop, where the step leaves the SRAM. It counts the words already
promised to steps in flight, and no step consumes a word that has not
arrived.

Free-running flops
~~~~~~~~~~~~~~~~~~

A flop stays on the free-running clock when it feeds ``stall_q`` or must
record an event while the cluster is stalled or stopped. A gated flop of this
kind would never see the release of its own freeze, and the cluster would
hang. The free-running flops are:

- the ``ctl_*``, ``sts_*`` and ``ic_in_*`` pin registers and ``ic_out_valid``
- the FIFO write side, with each entry behind its own write-enabled gate, and
  the overflow flags
- the stall logic with its counters, the empty-lane flops ``starved_q`` and
  ``starved_part_q`` (release 1.2), and the partition stall flops
- the step side of the ring node (handshake, run and length registers,
  status, the ``CYCLES`` and ``STARVED`` counts, SRAM write control)
- the reset and crossing synchronizers, and the whole ring domain

Everything else is gated.

Run, stop and start
~~~~~~~~~~~~~~~~~~~

The chip sequencer drives one number, ``ctl_last_cycle``, to every cluster:
the last emulated cycle to run. A stopped cluster starts when ``CTRL.RUN``
permits it and its count of begun cycles is below that number. It then runs
emulated cycles back to back, with step 0 following the last step of the
schedule and no empty step between them. The completion of each emulated
cycle is reported on ``sts_cycle_done``.

Clusters stall on their own and drift apart, so a stop request that each
cluster obeys at the end of its current cycle would stop them in different
cycles. A cluster that stopped a cycle early would then never send the
words that a later cluster still waits for. With a cycle number, every
cluster stops after the same cycle, wherever its stalls have left it. The
ring's ``CTRL.RUN`` therefore only permits a start, and clearing it does
not stop a running cluster.

A drain and restart at each emulated cycle would cost 11 to 12 empty steps.
At 256 steps that is 256 / 268 x 14.4, or about 13.8 G operations/s, below
the target. The drain therefore happens only at a stop.

When the next cycle would pass ``ctl_last_cycle``, the cluster finishes the
current emulated cycle, no-ops fill the pipeline until the last step has
left W and its output words are sent, and the cluster stops. A start loads
no-ops into the staging registers and reads step 0 afresh, so no word
fetched before a stop is executed after it. Because the no-ops keep
``result_q`` and let the last products reach the stack, a read in the
first steps of a cycle could see another value after a restart than when
running on. The model rejects such programs (see "Camrose-EPC interface",
section Stops between emulated cycles).

Clusters that exchange words must also keep the rules of the section
Schedules across clusters of "Camrose-EPC interface": a read must come at
least eight steps after a send that it depends on, and no lane may hold
more than eight words sent and not yet popped.

The schedule length and the SRAMs are written over the ring only while the
cluster is stopped.

Ring node
~~~~~~~~~

The ring node runs on ``ring_clk``, forwards frames not addressed to this
cluster, writes the SRAMs and the control registers and reads status. An
access crosses to the step domain as held data with a toggle request and
acknowledge, each through a two-flop synchronizer. The held request and
the held response have no reset: each is read only behind its toggle, so a
reset of the domain that wrote it, which the reading domain has not seen
yet, leaves it as it is. The frames, error codes and register map are in
the section Ring of "Camrose-EPC interface".

Clocks
------

``step_clk`` runs at 900 MHz, which gives one 32-bit word per 28.8 Gb/s
chip-to-chip lane per step. ``ring_clk`` runs at 100 MHz, is asynchronous to
``step_clk`` and reaches only the ring node and its synchronizers.

Step clock tree
~~~~~~~~~~~~~~~

``step_clk`` enters at the centre of the north edge. An H-tree at the top
reaches the 16 tile clock pins with equal length. The tiles are placed in R0,
and the clock pin sits at the same point of each.

Each tile builds its tree below its root clock gate, and the insertion is the
same in every copy because the tile is hardened once. The top's registers
hang on branches delayed to match the tile insertion. The SRAM
clock pins join the register tree after it is built, so the macros, with
their internal clock delay, do not pull the balance of the register tree.

The skew of the step clock must stay within 100 ps across tile, top and
tile. This covers the broadcast hop and the stall lines, which leave one
partition and end in another. The project's skew script measures it on the
routed cluster.

The partition stall flop sits on a free-running leaf branch balanced with the
other registers, so it meets the skew rule at the tile's stall input. Its
path to the root gate gives up the gated tree's insertion (about 150 to
200 ps, estimate) out of the step (see Cycle budgets).

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels. Port registers must therefore stay on balanced
leaves near the mean and cannot be clocked early.

Shift mode
~~~~~~~~~~

In ``shift`` mode both clocks run at 100 MHz. ``scan_en`` opens every clock
gate except the SRAMs', which it closes.

Resets
------

``rst_step_n`` and ``rst_ring_n`` are asynchronous to both clocks. Each
domain has a synchronizer for each pin. The pin clears only a catcher flop,
so a pulse of any width is seen, and two plain flops then pass both the
assertion and the release to the clock. Everything else uses synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset, and it
takes the reset only from a synchronizer's output. A reset that asserted at
the time of the pin would reach the D inputs of the synchronous-reset flops
at any time, so that some flops reset on one edge and others on the next,
and some went metastable. A ring write could then keep its write enable
while its address cleared. The root clock gates are forced open during
reset, from the same synchronized reset, because the stopped cluster holds
``stall_q`` and a closed gate would keep the reset from the gated flops.

The stacks and the SRAMs are not reset. While the step domain is in reset,
the FIFOs accept nothing and ring accesses to it fail with an error. While
the ring domain is in reset, its outputs are idle and the step domain keeps
running.

Both halves of the ring handshake are reset while either reset is active. A
reset of one domain alone then can neither replay an access nor invent one.
A sticky flag records a step-domain reset, and the ring node refuses the
next access with an error, so the ring master learns of the reset before any
access takes effect. The outcome of each reset is given in the section
Resets of "Camrose-EPC interface".

Scan
----

All flops are scan flops except the reset synchronizers and the first
stages of the crossing synchronizers. Plain flops are swapped for scan flops
after synthesis. Each tile has two chains, and the top threads them by
column into eight cluster chains, as given in the section Scan of
"Camrose-EPC interface". The top's step-domain flops and its ring-domain
flops have a chain each, so no chain crosses clocks.

Power and IR drop
-----------------

The tile uses the stock M1 rails with M5 and M6 straps. The top adds M7
straps that cross the tile's M6 straps, then M8 and M9, fed at the supply
bumps (one VDD and one VSS bump every 50 um). The M7 straps take at most 10%
of the M7 tracks over a tile.

Static IR drop is limited to 2% per rail. The tile's drop adds to the top's
drop at the tile's supply pins, so we split the limit as follows.

========= ========== ==========================================
Level     Drop limit Analysis
========= ========== ==========================================
Tile      0.5%       From the tile's supply pins to its cells
Top       1.5%       From the bumps to the tile's supply pins and the top's cells
Sum       2.0%       The requirement per rail
========= ========== ==========================================

Each instruction SRAM is counted at 6 mW in the analysis. The SRAM model is
an abstract, so drops near the SRAMs are estimates.

The cluster is stalled for much of a run. Stalled standard-cell power must
stay at or below 15% of the sustained workload's. While stalled, the power is
mostly leakage, the tree above the root gates and the free-running flops.
The project's power script measures both figures from the stalled and
running windows of the testbench workload, at SS and at the typical corner.

Threshold voltage
-----------------

Synthesis maps to LVT, with SLVT where a path needs it. From release 1.3 on,
the layout moves every cell with slack to spare to RVT, which leaks about a
seventh of LVT at SS, and LVT and SLVT stay only on the paths that need them
(section Power recovery for release 1.3). SLVT must stay at or below 28% of
the cells of each partition. At SS and 100 C an SLVT cell leaks about six
times an LVT one, so SLVT is the costliest flavour to leave in place.

Sizes and margins
-----------------

The plan's derivation follows, with the estimates it started from. The first
synthesis and the first global route replaced them, and the layout is built
from the synthesized area.

=================================== ==================== =====================
Figure                              Plan (estimate)      As built (run)
=================================== ==================== =====================
Tile cells                          25,500, then 8,500   8,438 at depth 56 (R1)
Tile outline                        71 um square         53.19 um square (R2)
Cluster outline                     380 x 350 um         343.5 x 282.2 um (R10)
Aspect ratio                        1.09                 1.217 (R10)
Tile channels                       12 um                11.6 um (R3)
East-west nets through column 0     1,132                1,192 (R3)
M7 tracks taken by straps per tile  at most 10%          8.7% (R3)
=================================== ==================== =====================

Each stack entry adds about 80 cells, so no depth from 32 to 56 reaches the
estimate. The tile is therefore about a third of the planned size, and the
array, the strip and the bands follow from its abstract. The SRAM strip comes
out wider than 60 um because the pin-register column and the staging channel
each keep rows of at least 15 um beside the macros, and the gap to the array
is 24 um, where the strip's nets turn into the channels (see "Camrose-EPC
floorplan").

Tile
~~~~

A tile of 25,500 cells at about 0.11 um2 each needs 2,805 um2 of cells. At
56% utilization that is 5,009 um2, or a square of about 71 um.

Cluster outline
~~~~~~~~~~~~~~~

The tiles form a 4 x 4 array with a control strip of about 60 um on the west,
channels of 12 um between tiles and routing bands of about 15 um along the
north and south edges.

========= ========================= =========
Direction Sum                       Size
========= ========================= =========
Width     60 + 4 x 71 + 3 x 12      380 um
Height    15 + 4 x 71 + 3 x 12 + 15 350 um
========= ========================= =========

The aspect ratio is 1.09, within the limit of 1.25.

East-west tracks through column 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 runs north to south only, and M8 and M9 carry power. The east-west nets of
the top therefore run on M4 (48 nm pitch) or M6 (64 nm pitch) in the channels
between tile rows or in the bands. Through tile column 0 pass at least 1,132
nets: the 640 bus nets, the 480 instruction nets of columns 1 to 3 and 12
stall lines.

===================== ============== ========= ============
Space                 M4 + M6 tracks Total     Nets / total
===================== ============== ========= ============
Channel of 10 um      208 + 156      x 3 1,092 104%
Channel of 12 um      250 + 187      x 3 1,311 86%
Band of 15 um         312 + 234      x 2 1,092
12 um channels, bands                2,403     47%
===================== ============== ========= ============

Channels alone cannot carry the nets at a routable density, so the
instruction words run east in the bands and then south in the vertical
channel beside their column on M3 and M5. That channel has 583 tracks on
M3 and M5 against 160 instruction nets of one column. The global route of the
first placement decides the band widths and the share of each layer.

M7 over a tile
~~~~~~~~~~~~~~

A tile of 71 um has 1,109 M7 tracks (64 nm pitch) over it. The bus rides M7
trunks over each tile column and takes 640 of them (58%). The power straps
take at most 110 (10%), which leaves 359 tracks for the rest of the top.
Each bus net crosses the array from east to west once.

Cycle budgets
~~~~~~~~~~~~~

We plan with about 35 ps per loaded LVT gate stage at SS. The step is
1111 ps, setup uncertainty is 30 ps and on-chip variation is taken as 5% of
the data path.

==================================== =========== ============ ============
Item (ps)                            Loop        Hop          Stall enable
==================================== =========== ============ ============
Clock to output                      70          70           70
Operand invert (1 stage)             35
Adder (12 stages)                    420
Compare from carry and sign          70
Result select (3 stages)             105
Fan-out and bypass mux (3 stages)    105
Tile output to pin                               35
Wire and repeaters, 560 um                       300
Fan-out to three selects                         70
20:1 select (4 stages)                           140
Wire and buffer to the root gate                              55
Wire inside the tile                 50
Setup                                25          25           40
On-chip variation                    45          30           10
Setup uncertainty                    30          30           30
Clock skew, launch to capture                    100          200
Total                                955         800          405
Margin                               156         311          706
==================================== =========== ============ ============

Notes on the columns:

- The loop is the tightest path. If it misses, the adder's carry tree takes
  SLVT first, within the cap. The W bypass of a product has about
  the same depth, because the final add is an adder of the same width.
- The hop runs from any tile's ``result_q`` to every tile's ``bsel_q``. The
  560 um is three tile pitches of 83 um each way plus the detour to the M7
  trunk. The skew row is the 100 ps allowed across tile, top and tile.
- The stall enable is captured by the root gate, whose clock runs ahead of
  the stall flop's by the gated tree's insertion (taken here at 200 ps).
- The path from ``stall_q`` to the partition stall flops crosses the array
  like the hop, with a buffer in place of the select, and the hop column
  covers it.

Crosstalk bounds
----------------

Chip integration times the cluster with signal integrity, so we hold the
routed cluster to two bounds of our own besides sign-off's timing. Each is
timed flat across the hierarchy, with the top's SPEF and every tile's, at
the constraints' derates and uncertainties.

=================================== ======== ================ ===========
Bound                               Corner   Coupling counted Worst slack
=================================== ======== ================ ===========
Setup in ``func``                   SS       twice            at least 0
Hold in ``func`` and ``shift``      FF       not at all       at least 0
=================================== ======== ================ ===========

A coupling capacitor delays its net as if it were grounded and scaled by a
factor between 0 and 2. The factor is 1 when the neighbour is quiet, 2 when
it switches the other way at the same time and 0 when it switches the same
way. On the routed top about half of a long net's capacitance couples to
other nets, so the factor moves such a net's wire delay by up to half.
Setup takes the slow end of that range and hold the fast end, on every net
at once. No timing windows are used, so the bounds hold for any pattern of
neighbours and are pessimistic for most.

The factor applies to clock nets as it does to data nets, because the
timer takes one factor for every capacitor. At setup both the launching
and the capturing branch slow down, so the shared trunk cancels and the
branches beyond it count once late and once early, which partly offsets.
At hold both branches speed up alike. The top's clock nets keep twice the
spacing of their layer, and 26% of their capacitance couples to other nets
(run R19). On that layout the step-domain skew at SS read 43.2, 37.6 and
58.7 ps at the factors 0, 1 and 2, so a timer that scaled the launching
and capturing clocks apart could read up to about 21 ps less at setup and
6 ps less at hold.

The project's check (``make check-crosstalk``) measures both bounds on the
routed netlists, and ``make signoff`` fails when either is missed. It lists
the worst endpoints by class (SRAM read, bus, tile-internal, other) with the
longest net of each path, its routed length and its coupling share.

ECO for release 1.2
-------------------

This section records how release 1.2 was made, and stays as the block's
ECO method (``flow/eco`` and ``ECO=NAME``). From release 1.3 on the base
RTL holds ``STARVED``, and ``eco/starved`` stands only in release 1.2's
commit, ``e9eabfa``.

Release 1.2 adds the register ``STARVED`` (section Counting empty-lane
stalls of "Camrose-EPC interface") as an ECO on the routed and signed-off
cluster of release 1.1. The tile, its views and its sign-off are 1.1's. The
RTL, bench, cases, constraints and flow of 1.1 stay as they are, so make
still rebuilds 1.1's database, and the change lives in ``eco/starved`` as
patches that make applies to a copy under ``build/``.

The change in the logic is small:

- two free-running flops in the top, ``starved_q`` and ``starved_part_q``,
  which follow ``stall_q`` and ``stall_part_q`` for the empty-lane cause
- a 33-flop count in the step side of the ring node, in two halves with a
  carry flag as ``CYCLES`` has
- the decode of address 0x0004 and one more input of the read multiplexer,
  which change the next state of ``rsp_data_q`` and ``rsp_error_q``

Method
~~~~~~

We synthesize the patched RTL with 1.1's script and constraints, and take
from it only the fan-in cones of the changed and new registers. A cone is
traced back to registers, macros and ports, which the routed database has
under the same names. A net of the cone stops the trace where the routed
database already carries the same function: the candidate is found by 1,024
random patterns, with the inputs' chance of a one set differently in each
eighth of them, and is then proved equal by SAT on the two cones. Random
patterns alone matched ``rsp_data_q``'s new inputs to the old ones, because
they rarely hit the one address that tells them apart.

The ECO script then works on the routed database of 1.1 after its ECO stage:

1. It creates the cone's cells and the new registers (as the scan twins of
   their flops), gives each changed register its new data input, and
   removes every logic cell whose outputs no longer reach anything (323
   cells, the old read multiplexer among them).
2. A new cell of the same kind as a removed one, on the same signals, takes
   the removed cell's place (220 of 546). The others start at the mean of
   the cells that they connect to. A new input on a buffered signal takes
   the copy whose driver is nearest. The new cells are legalized with every
   other cell locked.
3. Each new register takes the clock leaf of the nearest scan flop that the
   patched netlist clocks alike, and joins the chain of its clock after the
   nearest member, taking the net that fed the next member's scan input.
   All 35 are step-domain flops, so chain 8 grows from 3,184 to 3,219
   flops. Each scan flop passes its scan data inverted, so an odd number
   of new flops makes chain 8 invert from release 1.2 on.
4. Only nets whose pins changed lose their wires, and the global router
   takes them up incrementally. On those global routes the change is
   repaired for limits and both crosstalk bounds, with the layers'
   capacitance scaled by 1.5 for setup and 0.5 for hold as the cluster's
   global route stage foretells the bounds. During every repair the cells
   of 1.1 are locked and untouchable, and so is every net that the change
   left alone, so repair sizes only new cells and buffers only changed
   nets. Left free, the repair put 3,684 buffers into the whole design.
   Fill goes back, and one detailed route joins the change to the rest.
5. A mend stage extracts the routed layout and repairs what is still
   missed, in the same way: limits, then both bounds, then limits again. A
   net of 1.1 that misses a limit, or lies on a path that misses a bound,
   is freed for buffering, since the router also moves the neighbours of
   the change. The bounds are repaired where a path falls below the slack
   that 1.1's own ECO stage left (+25 ps at SS with coupling counted twice,
   +15 ps at FF without coupling), so the signed-off paths are left alone.
   A limit miss that remains after three passes stops the stage.
6. The detailed router rewrites the M1 pin-access patches of nets far from
   the change. A net whose pins are unchanged and whose wiring differs on
   M1 alone gets its 1.1 wiring back in the final DEF. Sign-off's routing
   and DRC checks judge the result.

M7 could not be kept. The top's clock leaves route on M6 and M7, so a leaf
that gains a new register is routed again on M7, and the detailed router
moves M7 wires of other nets while it clears the new ones (600 nets
changed on M7 in the first patch). Holding every other net as fixed wiring
in a session of its own would keep M7, and was not tried.

Targets
~~~~~~~

The ECO has its own sign-off configuration (``signoff/epc_cluster_starved.toml``)
with the same locked limits, the patched copy's RTL and bench, the ECO's
netlist and layout, and these targets of its own:

================= ============= ===========================================
Target            Bound         Derivation
================= ============= ===========================================
Cells added       at most 1,092 Twice the patch's 546 synthesized cells
Cells moved       0             No cell of 1.1 moves
Nets routed again at most 4,700 The routed nets and their neighbours
Frozen            as listed     Ports, pins, pin order, outline, placement
                                and clock tree, and the wiring of M8 and M9
================= ============= ===========================================

The patch's synthesis gives 546 cells in the changed registers' cones that
the routed 1.1 netlist does not already hold: 511 logic cells and the 35
new registers. Its whole netlist is only 205 cells larger than 1.1's,
because the 323 cells of the old read multiplexer and its decode fall away.
Twice the cone leaves as many cells again for the buffers and sizes of the
repair.

A net counts as routed again when its wiring differs from 1.1's, and a
net of a removed cell counts too (323). The ECO itself routes the nets
whose pins change: the cone's own nets, the nets that it reads, the nets
that the removed cells leave, the clock leaves and scan links of the new
flops, and the nets of the repairs, 1,732 in run R20. The routers also
take up neighbours of those nets. The incremental global route clears its
overflow by rerouting the nets around it, and the detailed router rips up
neighbours while it clears the violations of its first pass. In run R20
that was 2,074 nets, 1.2 for each routed net. We allow 1.5, so the ceiling
is 2.5 times the routed nets plus the removed cells' nets, 4,653, rounded
to 4,700. The M1 pin-access patches that the router rewrites elsewhere are
put back (step 6) and do not count.

The placement exception lists the 323 removed cells by name, since their
names come from 1.1's netlist, and the clock tree exception names the new
registers. Every other target of 1.1 holds on the ECO'd cluster, with the
same limits and own checks.

Power recovery for release 1.3
------------------------------

Release 1.3 rebuilds both levels with ``STARVED`` in the base and recovers
leakage and hold-buffer power. The outline, pins and abstract of the
cluster and the tile's outline stay as they are.

Baseline
~~~~~~~~

Run R23 measured release 1.2's netlists with the workload's windows and
every SPEF. Stalled at SS, the standard cells draw 6.475 mW, of which 4.156
mW is leakage, and 85% of that leakage is in the tiles. Every tile cell and
91% of the top's are LVT. The top's 2,337 SLVT cells (8.7%) leak 191 uW of
its 638 uW. The top holds 6,024 hold buffers: 2,895 from the repair after
the clock tree, 1,153 from the repair on global routes and 1,875 from the
bound repair of the ECO stage, which is the figure that review finding
R-11 names. The hold-buffer target counts all of them. 3,941 of them lie on scan paths only.

In the SS Liberty, an RVT cell leaks a sixth to a seventh of its LVT twin,
depending on its state (``INVx1`` 961 pW against 6,158 pW with its input
high, 707 pW against 4,832 pW averaged over states). An RVT stage is
slower, by about a quarter at the same load.

Method
~~~~~~

The flavour is chosen by slack in the layout, not in synthesis. Synthesis
keeps LVT and SLVT only, because the one-step loop is mapped best with
fast cells, and the layout's timer knows the real clock arrivals and
wires. The repairs do not choose RVT either: given RVT, they gave the slack
of the broadcast hops and of the tile's ports away (run R25). A recovery
step (``flow/common/recover.tcl``) swaps each cell whose pins all keep a
margin of setup slack to the next slower flavour, SLVT to LVT and then LVT
to RVT.
It swaps in passes, the cells with the most slack first, and takes a swap
back when a path through the cell, through another load of one of its
nets, or to a register on its clock leaf ends under the margin, or when a
pin of its nets misses its slew or load limit. A swap changes no placement
or wire, since the flavours share their layouts.

The recovery runs at three places:

- in the tile, after detailed routing, on the extracted wires with every
  coupling capacitor counted twice at SS, with a margin of 10 ps, leaving
  out the cones between the ports and the registers
- in the top, after the clock tree and its setup repair, before hold is
  repaired, on placed wires with a margin of 40 ps, leaving out the cones
  at the pins of the tiles and the SRAMs
- in the top's ECO stage, between the bound repair's setup and hold steps,
  on the extracted wires with coupling counted twice, with a margin of 40
  ps, on every cell

The tile's port cones keep their flavour, so the tile's views keep 1.2's
arrivals and setup times, and the top's share of each hop is unchanged.
Recovered, they made a result output 26 ps later and a broadcast input's
setup 36 ps longer, which the top's bound could not absorb (run R25). The
top's cones at the macro pins wait for the routed wires of the ECO stage,
since their coupling decides the bound.

The tile's recovery keeps the crosstalk setup bound on its own paths,
because it counts coupling as the bound does, and the 10 ps is the tile's
own setup margin. The top's 40 ps is the crosstalk setup margin of the
bound repair, which covers the tiles' share of a bus hop (27 ps in run
R17b). Each recovery in the top comes ahead of a hold repair, so that the
slower cells do the work of hold buffers.

Clock buffers, clock gates, the H-tree and the SRAM clock buffers keep
LVT. The step-domain skew
and the worst clock slew (57.5 ps against 60 ps in release 1.2) leave no
room for slower clock cells without a new tree.

Hold is repaired with the RVT delay cells (``HB1xp67`` to ``HB4xp67``),
which the other repairs may not use. At the top's first hold repair they
took 670 cells where buffers took 1,703 (run R25).

The hold bound's margin in the ECO stage falls from 15 to 5 ps. On release
1.2's layout, removing the tiles' coupling capacitors changed no bus path's
hold slack at FF by more than 0.7 ps, and the flat check read the top's
own paths at most 3.5 ps below the repair's aim (run R24).

The top's scan chains take the nearest scan flop from the scan input on
(R-12). The strips of 1.2 mixed flops from both sides of the south scan
pins, which gave chain 8 25.6 mm of links.

The ECO stage's limits loop now stops the stage with an error when a pin
still misses its limit after the fifth pass (R-13). The stage then reads
both bounds again on the last wires, mends a miss by sizing, and stops when
the setup bound is under 10 ps or the hold bound under 0. The flat check
adds the tiles' ends of a hop to the top's view, 9 ps in release 1.2. R-14 stays a note: the
top's clock tree, wires included, is 9% of the stalled power at SS (0.588
of 6.475 mW in run R23).

Targets
~~~~~~~

=============================== ================ ==========================
Target                          Bound            Release 1.2 (run R23)
=============================== ================ ==========================
Stalled standard-cell power, SS at most 4.533 mW 6.475 mW
Running standard-cell power, SS at most 60.04 mW 63.20 mW
Hold buffers of the top         at most 900      6,024
Placed cells of the top         at most 26,718   26,718
Cell area of the tile, the top  at most 1.2's    1,897.4 um2, 3,417.3 um2
Cluster outline, pins, abstract unchanged        as in release 1.2
Tile outline                    unchanged        53.19 um, 56% at start
=============================== ================ ==========================

The power bounds are 30% and 5% below the baseline. Leakage is 64% of the
stalled power at SS, so the stalled target asks for 1.94 mW, or 47%, less
leakage. The tiles hold 3.514 mW of it, and a cell moved to RVT saves 84%
to 86% of its leakage, so moving the cells that carry 66% of the tiles'
leakage would meet the target alone. That leaves room for the clock
tree and the top's bus buffers, which stay fast. The running power
falls with the same leakage and with the lower internal power of RVT
cells. Every target of release 1.2 holds at both levels as well.

Convergence of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage mends the limits and both bounds on extracted wires, and a
mend is judged on estimated ones. With the limits repaired to the limit at
global route, the bus trees of bits 29 to 31 of words 4 to 7 and a lane
output chain came out of each pass's route over their slew limit or with
the setup bound moved by up to 300 ps, and ten passes did not converge
(run R27). The repair at global route therefore keeps 10% of each slew and
load limit in hand, and the ECO stage's passes after the bound repair keep
5%. Each pass judges the limits, both bounds and sign-off's hold on the
same wires and mends all that it finds in one round, the limits last (see
Hold cells on routed wires), and the stage fails if anything is missed
after ten passes or if the router leaves a violation after three calls. A
flavour swap routes no net again, since the flavours share their metal.

Result
~~~~~~

Run R28 met every target above but one, by the same scripts as the
baseline: stalled power at SS 3.919 mW (-39.5%), running 57.69 mW (-8.7%),
21,324 placed top cells, and cell areas of 1,872.4 um2 (tile) and 2,819.4
um2 (top). The top's hold cells came to 1,496 against at most 900: 593
after the clock tree, 578 at global route and 325 in the ECO stage; this
miss stands in ``signoff/pending``. On release 1.3's own tiles the tiles'
coupling moved no bus path's hold by more than 0.8 ps, so the 5 ps margin
stands (``make measure-hold-margin`` in run R28).


Release 1.4: an ECO-ready base
------------------------------

Release 1.4 rebuilds both levels from the RTL, bench, cases and model of
release 1.3, with one change in the ring node: its held request and
response keep their value through a reset (see Ring node, and run R33).
It adds spare cells at both levels and takes back the hold cells that the
routed wires do not need. The cluster keeps its outline, pins and
abstract, so 1.4 drops into the chip in place of 1.3. Release 1.5 will be
a metal-only fix on 1.4's layout, so the spares are sized by what such a
fix needs.

Spare cells
~~~~~~~~~~~

A metal-only fix can only use cells that are already placed. Each level
therefore holds islands of spare cells, spread so that every logic cell
has a spare of each kind within reach.

=========== ============================== ====== ====== =================
Kind        Cell                           Tile   Top    Typical use
=========== ============================== ====== ====== =================
``nand2``   ``NAND2xp5_ASAP7_75t_R``       2      2      qualify an enable
``nor2``    ``NOR2xp33_ASAP7_75t_R``       2      2      qualify an enable
``inv``     ``INVx1_ASAP7_75t_R``          3      3      polarity, with
                                                         NAND and NOR
``ao21``    ``AO21x1_ASAP7_75t_R``         1      1      hold or load a
                                                         value
``oa21``    ``OA21x2_ASAP7_75t_R``         1      1      hold or clear a
                                                         value
``xor2``    ``XOR2xp5_ASAP7_75t_L``        1      1      compare, toggle
``buf``     ``BUFx2_ASAP7_75t_R``          1      2      a long new hop
``dff``     ``DFFHQNx1_ASAP7_75t_R``       1      1      a new status bit
                                                         or count bit
``tie``     ``TIELOx1_ASAP7_75t_R``        1      1      holds the inputs
Area                                       1.09   1.17   um2 per island
=========== ============================== ====== ====== =================

The mix follows the gates that each netlist uses most and three typical
fixes. Release 1.3's tile is mostly complex AND-OR and OR-AND gates,
inverters and buffers (1,683 ``OA332``, 1,171 buffers, 1,120 inverters),
and its top mostly buffers, inverters, ``AND2`` and ``NOR2``. A missing
qualifier on an enable takes one NAND or NOR and an inverter. A count that
saturates takes a flop for each new bit, an AND-OR or OR-AND gate for its
next state and a NOR for the limit, so a two-bit count takes the flops of
two neighbouring islands. A status bit from an existing signal takes one
flop and perhaps an inverter. A tile fix changes all sixteen instances, so
each of its spares costs sixteen times. The top's islands carry a second
buffer for its long hops. One flop an island keeps the top's spares
within the budget below, since two would take 2.1% of the top's cell area
at 35 islands.

The spares are RVT, as the recovery leaves most logic, except the XOR:
the kit's fast RVT XOR2 views lack arcs of their slow views, and the flow
never uses them. Every input of an island's spares is tied to the
island's own ``TIELOx1``, so a metal change frees a spare by cutting that
one connection, and every output is open. Spares are inserted after the
scan chains are stitched, so none is in a chain, and they are marked so
that no repair, recovery or sizing step touches them or their tie nets
(``flow/common/spares.tcl``).

A spare flop's data input is tied, and its clock pin joins the clock net
of the nearest clock pin of a register, clock gate or tile that the root
clock gate or a clock port drives, so that the tree builder hangs it on a
nearby leaf and balances it with the rest. Behind the root gate a spare
flop stops with the pipeline in a stall and draws no clock power then,
and it serves a fix on the pipeline as it stands. A flop behind a
register's own write gate, such as a stack entry's, would be clocked only
when that register is written. A
tied clock pin would leave the flop unclocked for the timer, which
sign-off's check of the constraints counts as a miss. Joining only the
outputs of clock gates, as first tried, put the top's flops on gates up
to 268 um away in the strip, and the stretched leaves of the lane FIFOs
took 1,530 hold cells at global route (run R29). In the top, the islands
in the channels and bands sit nearest a tile's clock pin and so join the
free-running tree, where each flop draws about 0.5 uW of clock power at
SS (its Liberty's clock energy at 900 MHz), stalled or not. A fix that
needs another clock moves the pin to a nearby leaf in metal. The
flops are freed for the tree builder while it runs, since it moves their
clock pins, and held again after it.

Islands are placed ahead of the timing-driven placement and held where
they are legalized, so that the logic settles round them. The level's
logic cells are binned (2 um in the tile, 4 um in the top), and islands
are chosen among the occupied bins, each time the bin that brings the most
uncovered bins within the cover radius, until every bin is covered. An
island then stands on the logic cell nearest its bin's centre. The cover
radius is 70% of the reach bound in the tile (21 um) and 75% in the top
(45 um). A cell lies at most the radius plus two bins from its island's
point (25 and 53 um), which leaves 5 and 7 um for legalization, which
spreads an island's cells over a few rows. The islands thus stand where
each level's logic is, in the top in the strip's columns, the gap, the
bands and the channels that hold bus logic.

=========================== ================ ============= ==============
Figure (run R33)            Bound            Tile          Top
=========================== ================ ============= ==============
Islands, spare cells                         9, 117        33, 462
Reach to every kind         30 um, 60 um     25.0 um       55.8 um
Spare area                  at most 2% of    0.53%         1.39%
                            the level's
                            cell area
Tile outline, start         unchanged        53.19 um, 56%
Cluster outline, pins,      unchanged                      the same LEF
abstract                                                   as 1.3's
=========================== ================ ============= ==============

The reach bounds stay the specification's, and no tighter figure is
derived. A fix that routes to a spare 60 um away and back adds about 120
um of wire, some 15 ps on M6 and 28 ps on M4 at SS, and the spares'
small drives add more (a ``NOR2xp33`` takes 227 ps into 11.5 fF at SS). A
fix on a hop with little setup margin must therefore use the nearest
island and a spare buffer, and the worst flat setup margin of release 1.3
(+35.3 ps) lies inside a tile, not on a hop.

Power is compared with the spares counted in, as the targets say, and the
cell count and area of each level with the spares left out
(``scripts/cell_flavours.py`` reports them apart).

The project's check (``scripts/spare_cells.py``) reads the final DEF of
each level and the list that the placement stage wrote. It checks that
every spare is intact (kind, flavour, place and orientation, inputs on its
own island's tie net, output open, no scan net), that each island has the
mix, measures the reach from every logic cell to the nearest spare of each
kind and the spares' share of the level's cell area, and writes the
hand-off's spare lists.

Hold cells on routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of release 1.3 holds 1,496 hold cells: 593 from the repair after
the clock tree, 578 from the repair on global routes and 325 from the bound
repair of the ECO stage. The first two repairs work on estimated wires
with a margin of 10 ps, and the flavour recovery in the ECO stage then
slowed many of the paths that they padded. On the routed wires of run R28,
982 of the 1,310 endpoints that the cells serve met hold at FF without
them.

The rule for taking a cell back on extracted wires reads timing as the
hold bound does, at FF with no coupling, and again as sign-off does, with
the functional constraints and the scan inputs' hold as in the rest of the
ECO stage, which times the scan paths of shift mode too. A cell goes only
when both readings let it go: on sign-off's wires the coupling of a clock
net delays the capture edge, so a path can have less hold there than the
bound reads. A cell that may go on each reading alone may go on both,
since a cell that stays only adds delay to its paths. The scan outputs' hold is timed only in
shift mode, so cells ahead of an output port stay. For each other cell the
delay from its input to its output and the worst hold slack of the paths
through it are read. The cells are taken in order of that slack, and a
cell is taken back when the slack less its own delay, less the delay
already taken off the paths to any of its endpoints, keeps the bound's
5 ps margin. A chain of cells on one path is thus charged in full, and
cells on branching paths are charged as if they lay on one path, which is
pessimistic. The cell's loads move to its input net, and the touched nets
are routed again (``flow/common/hold_cells.tcl``).

The rule's estimate holds on routed wires. On release 1.4's layout a
session took back the 955 cells that the rule chose, routed the touched
nets and extracted them again: every endpoint kept at least 5.4 ps, and
the estimate fell short of the routed slack by 2.5 ps at the median and
exceeded it by at most 3.3 ps (run R29).

In the top the take-back comes after the ECO stage's bound repair, since
ahead of it the setup repair sped up the paths that had lost their cells
and the hold repair put 968 back (run R29). The stage's loop then judges
the limits, both bounds and sign-off's hold on the routed wires in each
pass, and mends in one round all that it finds: the setup bound by
sizing, the hold bound and sign-off's hold by the hold repair, and the
limits last, so that a cell that the sizing made larger leaves no net over
a limit. A loop that mended the bounds only in a pass with no limit miss
did not settle on release 1.4's layout (run R31). In release 1.4 the
take-back left 730 of 1,827 cells, and the loop settled at its second pass
(run R33). Merging pairs of cells in series into one larger delay cell
was tried and taken out, since the merged cells missed their slew limits
(run R31b).

The tile's route stage applies the rule to the tile's own hold cells, with
a margin of 10 ps at FF with no coupling: the hold bound's 5 ps and about
5 ps that flat timing reads inside a block below the block's own run. The
cones at the tile's ports keep their cells, so the tile's views keep their
hold arrivals. No repair follows in the tile, so the stage stops with an
error if hold at FF or any limit is missed afterwards. The tile's repair
after the tree already works close to its margin, so the rule takes back
only a few percent of the tile's cells (46 of 880 in run R31).

Step-domain skew
~~~~~~~~~~~~~~~~

Release 1.3 read 65.1 ps of step-domain skew at SS and 47.1 ps at FF
(run R28), against 43.1 and 38.1 ps in 1.2. Split by sink group, the
tiles' registers were not late: they lay 6.0 ps before the top's at SS
and 13.2 ps at FF, and the tile's insertion that the top balances to
(218.9 ps at the pin's slew, from the recovered tile's slow view) matched
the flat path from a tile's clock pin to its registers. The five SRAM
clock pins were the earliest sinks, 41 ps before the top's registers,
because the SRAM gate had been moved onto an upper branch of the tree, the
node within its reach nearest its aim. Without the SRAMs the skew read
34.4 and 37.9 ps (run R30).

The clock tree script now takes the latest node of the free-running tree
within reach that is not later than the aim, and puts delay buffers in
front of the SRAM gate until the SRAM pins lie within the tree's 10 ps
tolerance of the top's mean arrival. Where no node within reach is early
enough, it looks twice as far, and takes the earliest late node within
reach only if there is none; a gate left where the tree builder had put
it trailed the top's registers by 145 ps in one build, which cost the
SRAMs' write inputs hundreds of hold cells (run R31). Nodes behind another
clock gate are never taken, since the ring writes the SRAMs while the root
gate is closed. The skew check counts the SRAM clock pins, because their
views model them as registers. In release 1.4 the gate took a node 9.1 ps
from its aim, the SRAM pins lie 1.6 ps after the top's registers at the
tree, and the step-domain skew reads 45.9 ps at SS and 26.5 ps at FF
(run R33).

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.5 will be a metal-only fix on 1.4's layout, which uses the
spares of section Spare cells and changes only metal and via masks. The
method is a stage on the routed cluster of 1.4 (``flow/eco/metal.tcl``), run by ``make metal-eco METAL_ECO=NAME``.
It is separate from the functional ECO of release 1.2 (``ECO=NAME``),
which adds cells from a resynthesized cone and is no metal-only change.

Change file
^^^^^^^^^^^

``eco/NAME/change.txt`` lists the edit. Lines starting with ``#`` are
comments.

=========================== ================================================
Line                        Meaning
=========================== ================================================
``net NAME``                A new net, which must not exist yet
``pin INSTANCE/PIN NET``    The pin leaves its net and joins ``NET``: a
                            spare's input leaves its tie net, a spare's
                            open output joins a new net, or a design pin
                            moves to a new net
=========================== ================================================

Method
^^^^^^

The stage works on the base's routed database (``build/epc_cluster/eco``),
from which the base's final DEF is also written, so sign-off compares the
ECO with exactly that layout.

1. It makes the new nets and moves the pins. It stops when an input of a
   touched cell is left open, or when a changed net has no driver or more
   than one.
2. The nets whose pins changed are the change: the nets that gain or lose
   a pin, the new nets and the tie net of each island whose spares are
   freed. Only they lose their wiring.
3. Every other net is held as fixed wiring (wire type ``FIXED``) for the
   incremental global route and the one detailed route, and gets its own
   wire type back afterwards. The router then routes the change around
   wires that it cannot move.
4. It stops when the route leaves a violation or a wiring fault, when any
   cell was added, removed, moved or resized (fill included), or when a net
   outside the change gained or lost a pin.
5. ``scripts/eco_wiring.py`` compares the routed layout with the start net
   by net and layer by layer, and the stage fails when more nets differ
   than the ceiling allows.

The ceiling on rerouted nets is set from the change before the route:
every net of the change is routed again, and no other net may be, so the
ceiling is the count of changed nets. With routed wiring instead of fixed
wiring, the router took up nets far from the change and rewrote their
small M1 and M2 patches while it cleaned up, and dont_touch on the nets
kept none of them (run R32).

The final DEF and netlist (``flow/cluster/final.tcl``), the SPEF
(``spef.tcl``), the abstract (``abstract.tcl``) and the timing models at
SS and FF (``views_slow.tcl``, ``views_fast.tcl``, one corner a session)
are written by the cluster's own scripts from the ECO's database, and the
GDS by the cluster's merge from that DEF. Nothing is spliced after the
route, which closes review finding R-15. ``make views METAL_ECO=NAME``
builds the hand-off from these files.

Sign-off
^^^^^^^^

Each metal-only ECO has its own configuration
(``signoff/epc_cluster_NAME.toml``) with the locked limits and the base's
modes, macros and crossings. Its ``[frozen]`` table starts from the base's
final DEF and keeps ports, pins, pin order, outline, base layers,
placement, logic and clock tree, and the wiring of M8 and M9. Its goals
allow no cell added, removed, resized or moved, and at most the ceiling of
rerouted nets. ``make metal-eco-signoff METAL_ECO=NAME`` runs the checks
that a metal change can move: frozen, routing, the timing group and equiv.
A release also needs the whole run of the configuration, with DRC, LVS
and the own checks on the ECO's netlist.

The method's test is ``eco/inverter_pair``: two spare inverters of top
island 10 in series in the data input of ``sts_cycle_done_q``, run by
``make metal-eco-signoff METAL_ECO=inverter_pair`` (run R32). The function
is kept, so equiv compares the ECO's netlist with the base's synthesized
netlist, and the logic comparison of the frozen check accepts the pair.
It is not part of CI.
