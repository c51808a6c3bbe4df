Camrose-EPC design review
=========================

Before any design work, the architecture plan was reviewed by engineers who
had no part in it and who were given only the requirements and the plan.
Each looked for one kind of failure: ordinary operation, limits and mode
changes, or budgets. They worked concrete cases through the plan step by
step, recomputed its budgets and reported only faults that they could show
with a failing case. The plan was then changed, and "Camrose-EPC
specification" carries the fixes.

A finding stays open until a testbench case or a run covers it. A later
change to the architecture gets the same review and adds its findings here.

A second reading of the plan against the requirements later found the
cases DR-12 to DR-16. Each now has a directed test, an assertion or a check
of the model, named in the last column.

The floorplan changed for run R10: the tiles' abstract covers M1 to M6, the
gap to the array is 24 um and every bus bit has a buffer per tile column.
Before the layout ran, the changed floorplan note was read against the
requirements by a reviewer with no part in it, who found DR-17 to DR-20.

For release 1.1 the review findings R-7 to R-10 of the signed-off layout
were fixed, which moved the staging registers, the south pins and the
clock wiring. A reviewer with no part in those changes read them against
the requirements before the release's layout ran, and found DR-21 to
DR-24.

Release 1.2 adds the register ``STARVED`` as an ECO on the signed-off
layout of 1.1. A reviewer with no part in the change read the interface
text, the patches and the ECO method against the requirements before the
release's layout ran, and found DR-25 to DR-33. The review of release 1.1
itself gave R-11 to R-14, which wait for a power and area recovery release.

Release 1.3 recovers power in a full build, with ``STARVED`` folded into
the base. A reviewer with no part in the plan read its section of the
specification and the baseline of run R23 against the requirements before
the release's layout ran, and found DR-34 to DR-42. The review of release
1.2 gave R-15 and R-16.

Release 1.4 adds spare cells at both levels, takes back the hold cells
that the routed wires do not need and fixes the step-domain skew. A
reviewer with no part in the plan read its section of the specification,
the hold method and the skew finding against the requirements before the
release's layout ran, and found DR-43 to DR-53. The review of release 1.3
gave R-17 to R-19.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 36 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Only a short list of flops ran free. A hold was captured, the gates
       closed, and the gated ``ctl_*`` register never saw the hold drop, so
       the cluster hung. A start after the schedule end, the ``ic_in_*`` pin
       flops during an empty-lane stall, the ring handshake and run register
       while stopped, and an overflow during a stall failed in the same way.
     - serious
     - A flop runs free when it feeds ``stall_q`` or must record an event
       while the cluster is stalled or stopped. The list now names the pin
       registers, the step side of the ring node and the overflow flags.
     - Bench run ``test=dr1`` (holds of 1 to many edges, a lane refilled during a stall, ring reads during a hold, overflow during a hold)
   * - DR-2
     - A ring write to an SRAM opened the top's root gate for one edge. The
       staging registers, step counter, pops and output registers advanced
       while the tiles stayed frozen, and a step was lost. The four SRAMs not
       written gave X in the PDK model, which does so on a clock with the
       enable low.
     - serious
     - The SRAMs have a separate gate, open while running or for a ring write
       alone, and only the addressed SRAM is enabled. A stop takes effect at
       a cycle end, and a start loads no-ops and reads step 0 afresh. The
       testbench uses the project's model of the SRAM.
     - Bench run ``test=reload``
   * - DR-3
     - A drain and start handshake at each emulated cycle cost 11 to 12
       empty steps. At 256 steps that gives 13.8 G operations/s against the
       target of 14.4.
     - moderate
     - Emulated cycles run back to back while the run conditions hold, and
       completion is reported per cycle. The pipeline drains only at a stop.
     - Bench run ``test=workload`` (``FIGURE ops_per_step 16.000``)
   * - DR-4
     - Tile 5 sends its result to output lane 1 (destination 65) and then
       reads source 65, which is tile 1's result. A seven-bit bypass match
       hits and returns tile 5's own sum.
     - moderate
     - Only stack codes take part in the bypass match.
     - Bench run ``test=bypass``
   * - DR-5
     - A ring reset alone after an odd number of accesses returned the
       request toggle to 0, and the running step side saw an access that was
       not sent. A step reset alone replayed the last access, and a stored
       RUN of 1 could start the freshly reset cluster.
     - serious
     - Each reset is also synchronized into the other domain. Both halves of
       the handshake are reset while either reset is active. A sticky flag
       makes the ring node refuse the first access after a step reset.
     - Bench runs ``test=step_reset`` and ``test=ring_reset``
   * - DR-6
     - In scan shift, ``scan_en`` opened the SRAM gate while the SRAMs'
       enable, write and address came from shifting flops, and the program
       was overwritten.
     - moderate
     - The SRAM gate is held closed while ``scan_en`` is high.
     - Own check ``check-scan``: ten chains shifted on the placed netlists and the whole program read back over the ring with no error; it fails with 420 wrong words when the SRAM gate opens in shift
   * - DR-7
     - At least 1,132 east-west nets pass tile column 0. Three channels of
       10 um on M4 and M6 give 1,092 tracks (104%), or 1,311 at 12 um (86%),
       and M7 runs north to south only.
     - serious
     - Channels of 12 um and routing bands of about 15 um on the north and
       south edges. Instruction words run in the bands and then in the
       vertical channels. The outline becomes about 380 x 350 um (1.09:1).
     - Run R3: the global route has no overflow with 1,192 nets through column 0
   * - DR-8
     - The tile's stall flop, clocked ahead of the root gate, saw its clock
       about 175 ps before the tile's other registers. The skew rule for port
       registers then failed at the tile's stall input.
     - moderate
     - The stall flop sits on a free-running leaf balanced with the other
       registers. Its path to the root gate gives up the gated tree's
       insertion out of a full step.
     - Run R4: the tile's stall flop is clocked 17 ps after the mean at SS, inside the 30 ps rule, and the enable path to the root gate has 727 ps of slack
   * - DR-9
     - M7 straps aligned with the tile's M6 straps cannot be built, because
       M6 runs east to west and M7 north to south. M7 strap space also had no
       budget against the 640 bus trunks.
     - moderate
     - M7 straps cross the tile's M6 straps and take at most 10% of the M7
       tracks over a tile.
     - Run R3: the straps take 8.7% of the M7 tracks over a tile, and the route has no overflow
   * - DR-10
     - ``sts_*`` seemed to miss its 610 ps budget once the full insertion
       delay (about 390 ps at SS, estimate) was added to the launch.
     - not a fault
     - No change. Port budgets count from the mean clock arrival at the
       registers, and the insertion cancels. Port registers must therefore
       stay near the mean and cannot be clocked early.
     - Run R4 (sign-off sdc and clocks checks of the tile) and the cluster's sign-off clocks check (port skew 16.6 ps)
   * - DR-11
     - At SS and 100 C an SLVT cell leaks about six times an LVT one. With
       SLVT at its cap of 28%, leakage could take much of the 15% budget for
       stalled power.
     - note
     - The stalled-power ratio is measured at SS and at the typical corner.
       SLVT is used only where a path needs it.
     - Own check ``check-stall-power``, with the top's extracted wires: stalled power is 9.71% of running power at SS and 4.14% at TT (run R12)
   * - DR-12
     - Tile 3 produces A in step 96 and B in step 99 of a 100-step
       schedule, and step 0 of tile 0 reads tile 3's result. Running on, it
       gets A. After a stop between emulated cycles, the drain's no-ops have
       passed B to ``result_q``, and the same step gets B. A product written
       by the last step and read at step 0 differs the same way.
     - moderate
     - No-ops already keep ``result_q``. The specification now settles the
       case, and the model rejects a tile-result read in steps 0 to 2 whose
       tile executes in the last 3-s steps, and a step 0 read of a product
       issued in the last step.
     - Model tests: both patterns rejected, and random legal programs give
       the same outputs running on and stopped between every cycle
   * - DR-13
     - Clusters drift apart through their own stalls. Cluster A is in step
       98 of cycle 100 when B is in step 2 of cycle 101, and run clears. A
       stops after cycle 100, while B waits for ever for a word that A sends
       in cycle 101, and B's words stay in A's FIFO for the next program.
     - serious
     - ``ctl_run`` gives way to ``ctl_last_cycle``, the number of the last
       emulated cycle to run. Every cluster stops after that cycle.
       ``CTRL.RUN`` only permits a start.
     - Two-cluster bench, cases ``pair_exchange`` and ``pair_runahead_ok``:
       random holds on both clusters and one shared limit. Both stop after
       the same cycle, stay stopped, restart under a raised limit with one
       of them held, and every stream matches the model over both runs
   * - DR-14
     - The reset synchronizers asserted at the time of the pin, so the
       reset reached the D inputs of synchronous-reset flops at any time.
       Some flops reset on one edge and others on the next, an output valid
       could settle late, and a ring write could keep its enable while its
       address cleared.
     - serious
     - Each synchronizer has a catcher flop cleared by the pin and two plain
       flops, so the domain's reset asserts and releases on clock edges.
       The root gates' forcing also comes from that output.
     - Bench run ``test=step_reset`` (outputs hold until the stated edge and
       reset on the next), the sign-off crossings check, and the timed paths
       from each synchronizer's last flop
   * - DR-15
     - Cluster C reads lane 0 from A and lane 1 from B in every step, and B
       needs nothing from C. While C waits 20 steps for A, B's words fill
       lane 1 and the next ones are dropped, and C later takes the wrong
       word in every step.
     - serious
     - The interface specification limits the words sent and not yet
       popped on a lane to eight, whatever the stalls. The model's system
       check rejects a schedule whose lane has no loop back to its source,
       or a bound above eight.
     - Model system tests, and the two-cluster bench cases
       ``pair_runahead`` (rejected, and the bench sees the overflow) and
       ``pair_runahead_ok`` (accepted, no overflow with a late input)
   * - DR-16
     - Clusters A and B each send a word to the other in step 10 and read
       the other's word in step 12. Both freeze at the read with step 10
       short of ``op_q``, and neither word is ever sent.
     - serious
     - The case holds, and is worse than stated: a frozen cluster also
       holds the two steps fetched after the read and waits for their words,
       so a read can stop the cluster two steps early. The interface
       specification states that a read must come at least eight steps
       after a send that it depends on, and the model's system check
       rejects shorter distances.
     - Model system tests, and the two-cluster bench cases
       ``pair_deadlock`` and ``pair_lookahead`` (distances 5 and 6 hang)
       and ``pair_exchange`` (distance 8 runs)

   * - DR-17
     - Four M7 pairs of 0.544 um over a tile block 88 of its 831 tracks
       (10.6%), over the plan's 10%, because the kit keeps a wire 72 nm
       from metal wider than 32 nm. The note counted 9 tracks a strap with
       the narrow spacing, and gave a pair pitch (17.792 um) that the grid
       did not use.
     - moderate
     - Three pairs, 17.728 um apart, block at most 66 tracks (7.9%). The
       grid script now counts every tile with the spacing table's largest
       value, and stops above 10%; it stopped on the four pairs.
     - Power grid stage and sign-off ir of runs R11 and R12
   * - DR-18
     - The note's static drop figure came from run R8, with the old
       outline, bumps, M7 grid and abstract. The new outline has 30 VSS
       bumps, and VSS was the rail over its share in run R7.
     - moderate
     - The drop is judged again on the new layout, with the new bumps.
     - Sign-off ir of runs R11 and R12 (0.78% VDD, 1.03% VSS)
   * - DR-19
     - The note spread "the tile's pins" over both edges, but a column
       buffer beside the driving tile needs every result pin on the north
       edge.
     - minor
     - The pins keep their edges and are only spread along them; the note
       says so.
     - Floorplan check of the tile (pin sides)
   * - DR-20
     - The column buffers and trunks are kept out of timing repair, so hold
       can be padded only on the driver net. Between adjacent columns the
       hop is short (about 70 ps at FF by estimate) against a hold
       window of 108 ps if the skew used its whole 100 ps budget.
     - minor
     - Hold repair pads the driver net, as the note now says. The real
       skew is far under its budget, and hold is judged flat across the
       hierarchy.
     - Sign-off hold at FF and the flat timing check, runs R11 and R12
   * - R-7
     - With every coupling capacitor counted twice, the released layout
       reads -171.2 ps at SS in ``func``, 26 endpoints below zero: SRAM
       read outputs into ``stage1_q`` over nets of up to 448 um, and bus
       hops into ``bsel_q``. Hold at FF had never been bounded with
       coupling at zero.
     - serious
     - Both bounds join the specification and ``make signoff``. The
       staging registers sit beside their SRAM pins, and the ECO repairs
       both bounds on sign-off's extraction with the coupling scaled, with
       margins for the tiles' own wires.
     - ``make check-crosstalk``, runs R16, R17 and R19
   * - R-8
     - The top's clock tree spans the die with no rule of its own below its
       upper levels, beside the bus on M7 and the channel traffic on M4 to
       M6. 29% of the clock nets' capacitance coupled to other nets.
     - moderate
     - Every clock net keeps twice the spacing, and the nets above the
       leaves route on M6 and M7. The share fell to 26%. Four times the
       spacing gave 14% but crowded the channels (run R18).
     - ``scripts/clock_coupling.py`` and the skew check, runs R16 to R19
   * - R-9
     - The flow and sign-off read different slews on long nets, and two
       ECO rounds and two sizing rounds repeated the same repair with an 8%
       margin.
     - moderate
     - The cause was the extractor. Every routed extraction of the flow now
       uses sign-off's extractor and via resistances, and one ECO stage
       remains. The sizing rounds found nothing to do and were removed.
     - Extraction comparison of run R16, the rounds of run R17
   * - R-10
     - The README named a tag that does not travel with the repository, and
       16 south pins lay in the gap where the floorplan note puts them
       under the strip.
     - minor
     - Each release is named by its commit in the README. The pins are
       spread under the strip only.
     - README release table, and the south pins of runs R17 and R19
   * - DR-21
     - A clock rule of twice the width gives wires of 36, 48 and 64 nm,
       which are not in the kit's width tables, and the deck flags even
       multiples of the minimum width on short pieces.
     - serious
     - The rule keeps the minimum width and widens only the spacing.
     - Sign-off DRC of runs R18 and R19
   * - DR-22
     - The staging placement alone (run R17a) still failed both bounds:
       -112.7 ps at SS with coupling twice, and -15.8 ps of hold at FF with
       no coupling at the SRAMs' write-data pins from the ring's row
       buffer.
     - moderate
     - The ECO repairs both bounds, and hold repair covers the write pins.
     - ``make check-crosstalk``, runs R17c and R19
   * - DR-23
     - Ordered by strips from the scan input, chain 8 crossed the SRAM
       channel back and forth between the staging columns and the gap, and
       grew from 19.3 to 31.8 mm of links.
     - minor
     - Not fixed. Threading the staging registers first, as one run up the
       channel, moved the placement so far that the route did not converge
       (run R17g). Shift runs at 100 MHz, so only wire is lost.
     - Run R17g, and the scan shift check of run R19
   * - DR-24
     - The floorplan note put ``stage2_q`` and the predecode in the SRAM
       channel, and neither the note nor the specification described the
       new clock rule, its layers or the crosstalk bounds.
     - minor
     - The notes now describe the placement, the clock wiring and the
       bounds.
     - Reading of the notes before release 1.1
   * - DR-25
     - The ECO removes 323 cells of 1.1, the old read multiplexer and its
       decode, and the frozen placement check counts every removed cell,
       while the ECO's configuration excepted only the new registers.
     - serious
     - The configuration lists the removed cells by name under the
       exception, with the reason. A name that matches no change fails the
       check, so the list follows the ECO.
     - Sign-off frozen check, run R21
   * - DR-26
     - The mend stage moved seven AND2 cells of 1.1 by one site each,
       because the cells were locked only around legalization and the
       repair shifted them to make room for buffers.
     - serious
     - Every repair of the ECO runs with the cells of 1.1 locked and
       untouchable, and with the nets that the change left alone held.
     - Sign-off cells_moved, run R21
   * - DR-27
     - 9,218 nets differed from 1.1's layout where the target allowed
       3,000. The detailed router rewrote the M1 pin-access patches of 5,478
       nets far from the change, and the routers took up about 2,000
       neighbours of the nets that the ECO routed.
     - serious
     - The final DEF gives a net whose pins are unchanged and whose wiring
       differs on M1 alone its 1.1 wiring back, and sign-off's routing and
       DRC checks judge it. The ceiling is derived from the nets that the
       ECO routes and one neighbour for each. Holding every other net as
       fixed wiring was not tried.
     - Sign-off nets_rerouted, routing and drc, run R21
   * - DR-28
     - The bound on added cells rests on the size of the copied cones (546
       cells), not on the growth of the synthesized netlist (205 cells), and
       a first mend with the cones placed by the mean of their connections
       added 1,041 cells, over the bound.
     - moderate
     - The specification states that the bound follows the copied cones. New
       cells now take the places of removed cells of the same kind, and the
       change is repaired on global routes before the one detailed route.
     - Sign-off cells_added, runs R20 and R21
   * - DR-29
     - The new flops hang on the nearest step-domain leaves, some of which
       drive the top's pin registers. At SS the clock arrival at
       ``sts_stalled_q`` rose by 10.8 ps, and at four other pin registers by
       8 to 12 ps. ``starved_q`` lies 48 um from the driver of its leaf,
       and its clock slew reads 57.5 ps at TT against sign-off's limit of
       60 ps (31.7 ps at worst in 1.1).
     - moderate
     - Not fixed. Sign-off's port skew reads 14.3 ps against 14.0 ps for
       1.1, within the 30 ps limit, and the step-domain skew 43.1 ps
       against 37.6 ps. Flat hold at FF fell from +6.2 to +3.9 ps, at
       ``ic_in_data_q[96]``, whose leaf took new flops. A leaf of their own
       for the new flops would avoid it.
     - Sign-off clocks, run R21
   * - DR-30
     - No test showed that a step reset drops the empty-lane decisions in
       flight. A mutant without the reset of ``starved_q`` and
       ``starved_part_q`` passed, because the only reset during a stall was
       six edges long.
     - moderate
     - The run ``test=starved`` adds a one-edge reset pulse during an
       empty-lane stall, which fails on that mutant.
     - Bench run ``test=starved``, mutant ``decisions_survive_reset``
   * - DR-31
     - CI runs only the lock, design and bench checks of the ECO's
       configuration, so the patched RTL gets no mutants or coverage on
       landing.
     - minor
     - Fixed in release 1.3, which holds ``STARVED`` in the base RTL. The
       mutant and coverage checks that CI runs on the cluster now cover
       it.
     - Sign-off mutants and coverage in CI, run R22
   * - DR-32
     - The two edges from the empty-lane decision to the count are seen
       neither at the pins, where reads while running have a window of about
       45 edges, nor by the proof, which starts at the ring node's input.
     - minor
     - Fixed in release 1.3. The proof now reads the top, with its tiles,
       SRAMs and clock gates cut out, and proves by induction from reset
       that ``starved_q`` and ``starved_part_q`` carry the empty-lane
       decision one and two edges on, and that the count equals the
       decisions of two edges before. It fails on a mutant that counts one
       edge after the decision.
     - ``make proof`` and the mutant ``one_edge_delay``, run R22
   * - DR-33
     - A table of the specification's ECO section broke its column margin.
     - minor
     - The column was widened.
     - Reading of the specification
   * - R-11
     - The hold-bound repair of 1.1 inserted 1,875 hold buffers (513
       before). The cluster grew by 1,046 cells, and stalled power rose from
       9.71% to 10.13%. The share on scan paths, and how much of the 15 ps
       margin the tiles' wires need, are not measured.
     - moderate
     - Run R23 counted 6,024 hold buffers in the top, 3,941 of them on scan
       paths only. Release 1.3 moves cells to RVT before each hold repair,
       offers the RVT delay cells to the hold repair alone, and repairs the
       hold bound to 5 ps, measured against the tiles' wires (run R24).
       Release 1.3 holds 1,496 hold cells (run R28), above the 900 of its
       target; the miss stands in ``signoff/pending``.
     - Hold buffers of runs R24 to R28
   * - R-12
     - Chain 8 runs about 32 mm of links.
     - minor
     - The top's chains take the nearest flop from their scan input on.
       Chain 8 has 17.3 mm of links in release 1.3 (25.6 mm in 1.2).
     - Scan links and scan shift check, run R28
   * - R-13
     - The ECO stage's limits loop stops after its third pass whether or not
       misses remain, and the stage goes on.
     - minor
     - The stage's passes judge the limits and both bounds together, at
       most ten times, and stop the stage when anything is still missed or
       the router leaves a violation (run R27).
     - ECO stage of runs R24b to R28
   * - R-14
     - 26% of the top's clock capacitance still couples to other nets.
     - note
     - None. The top's clock tree, wires included, is 9% of the stalled
       power at SS (run R23), too little to pay for a new clock rule.
     - Power split of run R23
   * - R-15
     - The released GDS of 1.2 was drawn from a DEF in which a script put
       1.1's M1 wiring back on 5,478 nets after detailed routing, while the
       SPEF, Liberty and netlist of the hand-off came from the database
       before that splice. DRC judges 203 of 1,015 windows, where a
       restored patch could meet a new one. The ``nets_rerouted`` ceiling
       was set from the same run's neighbour rate after a first ceiling was
       missed.
     - moderate
     - Release 1.3 is a full build, so its layout and views come from one
       database with no splice. The metal-only ECO stage routes its change
       with every other net held as fixed wiring, sets its ceiling from the
       change before the route, and draws its DEF, GDS, SPEF, netlist and
       views from its one database.
     - ``make metal-eco-signoff METAL_ECO=inverter_pair``, run R32
   * - R-16
     - The 35 new flops of 1.2 hang on existing leaves: clock slew 57.5 ps at
       ``starved_q`` against 60 ps, flat hold at FF down from +6.2 to +3.9
       ps, skew up from 37.6 to 43.1 ps.
     - moderate
     - The full build of 1.3 places and clocks them with the rest of the
       tree: the worst clock slew is 30.8 ps and flat hold at FF +9.5 ps
       (run R28). The step-domain skew rose to 65.1 ps for another cause,
       early SRAM clock pins (R-17).
     - Sign-off clock slew and the flat timing check, run R28
   * - DR-34
     - The specification's targets for 1.3 (25% and 3% less stalled and
       running power, 900 hold buffers of the bound repair) were looser
       than the plan's: 30% (4.533 mW), 5% (60.04 mW) and 900 hold buffers
       in the whole top, which held 6,024.
     - serious
     - The specification takes the plan's targets.
     - Power split and hold buffers, run R28
   * - DR-35
     - The ECO stage's hold repair and limits passes rerouted nets after the
       bound's setup repair with no step that saw the bound again. The top's
       own bound ended at 0 ps, against +28 ps in 1.2, and the recovery on
       placed wires had put RVT slew buffers on broadcast hops.
     - serious
     - The repairs no longer choose RVT, the recovery before routing keeps
       the cones at the tiles' and SRAMs' pins, and the tile's keeps its
       port cones. The ECO stage reads the bounds again after the limits,
       mends a miss by sizing and stops below 10 ps of setup or 0 ps of
       hold.
     - ``make check-crosstalk``, runs R26 and R28
   * - DR-36
     - The SRAM clock buffers, inserted after the tree without a clock
       mark, became RVT.
     - moderate
     - They are held like the H-tree, which keeps their flavour.
     - Cell flavours of the clock cells: the SRAM clock buffers are
       ``BUFx8`` LVT in run R28's netlist
   * - DR-37
     - The 5 ps hold margin rested on a run without a record, differed from
       run R17b's 8 ps, was measured on 1.2's tiles only, and no hold check
       followed the last limits pass.
     - moderate
     - Run R24's record gives the measurement and why it differs from R17b.
       It is repeated on 1.3's tiles, and the ECO stage reads the hold
       bound again after the limits.
     - ``make measure-hold-margin``, runs R24 and R28
   * - DR-38
     - The ECO method kept 1.1's floors of +25 ps and +15 ps, so on 1.3's
       base it would free untouched paths for repair.
     - moderate
     - The ECO's patch and mend stages read the floors from the base's own
       bounds summary.
     - Not run, since 1.3 has no ECO
   * - DR-39
     - The plan's layout ran before ``STARVED`` was folded into the base,
       so chain 8 held 3,184 flops and the hand-off still named the ECO's
       build.
     - moderate
     - The fold was merged before the runs that decide the release, and the
       hand-off is the base's.
     - Runs R25 to R28, scan shift check
   * - DR-40
     - The tiles' stalled leakage is 3.514 mW, not 3.53 mW, and RVT leaks
       between a sixth and a seventh of LVT depending on the state, which
       the documents gave differently.
     - minor
     - The figures are corrected and given as a range.
     - Reading of the specification
   * - DR-41
     - The recovery in the ECO stage judges limits with coupling counted
       twice, and taking back a scan flop's swap put in a barred cell.
     - minor
     - Both flavours are freed while the recovery runs. The limits stay at
       twice the coupling, which only takes back more swaps than sign-off's
       extraction would.
     - Recovery reports of run R28 (written, not read for this finding)
   * - DR-42
     - With ``scan_en`` held at 1, the timer gives no clock to the flops
       behind a clock gate, so the project's flat hold check does not time
       their scan links in shift mode.
     - note
     - None in this release. Sign-off times those registers in shift mode.
     - Sign-off hold, run R28
   * - R-17
     - The step-domain skew rose from 43.1 to 65.1 ps at SS (38.1 to 47.1 ps
       at FF) in release 1.3, and the hops pay for it in setup.
     - moderate
     - The cause was the SRAM clock pins, 41 ps early, not the tiles'
       registers. The SRAM gate now taps the free-running tree no later
       than its aim, and delay buffers bring the SRAM pins to the top's
       mean arrival (run R30).
     - Runs R30 and R33 (45.9 ps at SS, 26.5 ps at FF)
   * - R-18
     - The hand-off's checksum file of 1.3 reads ``012bc02-dirty``, and
       ``runs/signoff.csv`` carried rows of a configuration no longer in
       the tree.
     - minor
     - The record keeps rows of configurations in the tree only, and the
       views of 1.4 are to be built in a clean tree of the release commit.
     - ``runs/signoff.csv``; views of a clean tree, run R33
   * - R-19
     - No spare cells, so any fix after tape-out needs new base layers.
     - moderate
     - Spare islands at both levels, with a check and a list in the
       hand-off (specification, section Spare cells), and a metal-only
       ECO stage tried on them.
     - Release 1.4, run R33
   * - DR-43
     - The spares are held from any change at placement, and the clock
       tree builder must move the spare flops' clock pins.
     - major
     - The cluster's tree stage stopped on it (run R29). The spare flops
       are now freed while the tree is built and held again after it.
     - Clock tree stages of runs R29 and R31
   * - DR-44
     - Both floorplan checks fault every flop that was not swapped for a
       scan flop, which the spare flops are not, and the placed tile's
       equivalence check had not seen them.
     - major
     - The checks exempt ``spare_*``. The tile's floorplan check also
       follows inverter pairs on the scan enable tree, which the repair
       now builds. The equivalence check and sign-off's structure, equiv
       and rtl checks passed on the tile with spares (run R29).
     - Runs R29 and R31, CI
   * - DR-45
     - The specification's reach argument put a fix 60 um away at 10 ps,
       where 120 um of wire costs 15 to 28 ps at SS and the spares'
       small drives more.
     - major
     - The section now gives those costs, keeps the specification's
       bounds without claiming a tighter one, and says that a fix on a
       hop with little margin must use the nearest island and a spare
       buffer.
     - A reading of the specification
   * - DR-46
     - The code joined a spare flop to the nearest clock pin of any net,
       which the section did not say, and behind a write gate a flop is
       clocked only with its register.
     - major
     - A spare flop now joins the nearest clock net behind the root gate
       or at a clock port, and the section says why and what it costs.
       The spare check reports each flop's gate.
     - Spare check of the tile, run R31
   * - DR-47
     - The tile's take-back had no stated margin and no check after it,
       and it looked up nets that an earlier removal could have destroyed.
     - major
     - The section gives the tile's 10 ps margin and its derivation, the
       stage skips nets that are gone, and it stops with an error if hold
       at FF or a limit is missed afterwards.
     - Tile route stages of runs R29 and R31
   * - DR-48
     - The take-back times the functional constraints with the scan
       inputs' hold, but not the scan outputs' hold of shift mode.
     - moderate
     - Cells ahead of an output port are kept. Sign-off times hold in both
       modes, and the crosstalk hold bound is measured in both, once a
       routed 1.4 exists.
     - Sign-off hold in both modes and the crosstalk hold bound in both
       modes, run R33
   * - DR-49
     - The section described a farthest-point cover at 80% of the reach,
       while the code covers bins at 70% and 75%.
     - moderate
     - The section now describes the coded method and its worst case, and
       the check reports the measured reach of every kind.
     - Spare check of the tile, run R31
   * - DR-50
     - The section's table gave a top island two flops, where the settings
       give one.
     - moderate
     - Table corrected, and the area share derived in the section.
     - A reading of the specification
   * - DR-51
     - The spare check that the section names was not yet in the tree.
     - moderate
     - ``scripts/spare_cells.py`` checks both levels in ``make signoff``
       and writes the hand-off's lists.
     - Spare checks of both levels, run R33
   * - DR-52
     - The SRAM delay buffers make the SRAM clock later, which takes setup
       from the SRAM read path and hold from the SRAM inputs, and run R30
       gave only global-route figures.
     - moderate
     - Measured on the routed release: flat timing, both crosstalk bounds
       and the skew split by group.
     - Flat timing, both crosstalk bounds and the skew split by group,
       run R33
   * - DR-53
     - The taken-back delay cells save little leakage, while the spares,
       the LVT XORs and the spare flops on the free-running tree add some,
       and the section gave no figure.
     - minor
     - Power is measured with the spares counted in, as the targets ask,
       and the cell figures count them apart.
     - Power baseline of 1.4, run R33

Each finding closes with the case or run below, and its entry in the table
then names it.

======= ===================================================================
Finding Case or run
======= ===================================================================
DR-1    Testbench runs with a hold released mid-schedule, an empty lane
        refilled during a stall, a ring access while stopped and an
        overflow during a stall
DR-2    A program loaded and run, then stopped, one SRAM reloaded with a
        different program, and the new run compared with the reference
        model
DR-3    The workload run over several emulated cycles, measuring 16
        operations per step
DR-4    A directed case with an output-lane destination followed by a read
        of the tile result with the same code
DR-5    Each reset alone in mid-traffic, and an access in the first cycle
        after each reset ends
DR-6    The scan shift simulation through all chains, followed by a
        readback of the program over the ring
DR-7    The global route of the first top placement, with its congestion
        map and overflow in the run records
DR-8    The sign-off clock checks at the tile, and the timing report of the
        gate enable path
DR-9    The top power grid script, and the global route of the first top
        placement
DR-10   The sign-off constraint and clock checks on the top
DR-11   The stalled-power script on the stalled and running windows of the
        workload
DR-12   Model tests of both rejected patterns, and 200 random legal
        programs run on and stopped between every cycle with equal outputs
DR-13   The two-cluster bench with random holds, one shared cycle limit,
        a common stop and a restart
DR-14   A step reset falling just before and just after an edge in
        mid-traffic, with every output checked on the stated edge
DR-15   The system check on a one-way feed and on a fed-back one, and the
        two-cluster bench with a late input
DR-16   The system check at distances 5 to 8, and the two-cluster bench at
        distances 5, 6 and 8
DR-17   The power grid stage's count of M7 tracks over every tile, and the
        sign-off ir check of runs R11 and R12
DR-18   The sign-off ir check of runs R11 and R12
DR-19   The floorplan check of the tile, which holds every pin to its edge
DR-20   Sign-off hold at FF and the flat timing check, runs R11 and R12
R-7     ``make check-crosstalk`` on runs R16, R17 and R19
R-8     The clock coupling script and the skew check, runs R16 to R19
R-9     The extraction comparison of run R16 and the repair rounds of R17
R-10    The README release table, and the south pins of runs R17 and R19
DR-21   Sign-off DRC of runs R18 and R19
DR-22   ``make check-crosstalk`` on runs R17c and R19
DR-23   Run R17g, and the scan shift check of run R19
DR-24   A reading of the notes before release 1.1
DR-25   The sign-off frozen check of run R21
DR-26   Sign-off cells_moved, run R21
DR-27   Sign-off nets_rerouted, routing and DRC, run R21
DR-28   Sign-off cells_added, runs R20 and R21
DR-29   Sign-off clocks, run R21
DR-30   Bench run ``test=starved`` and its mutant
DR-31   Sign-off mutants and coverage in CI, run R22
DR-32   ``make proof`` and the mutant ``one_edge_delay``, run R22
DR-33   A reading of the specification
R-11    Hold buffers of runs R24 to R28
R-12    Scan links and scan shift check, run R28
R-13    ECO stage of runs R24b to R28
R-14    Power split of run R23
R-15    The metal-only ECO's test, runs R32 and R33
R-16    Sign-off clock slew and the flat timing check, run R28
DR-34   Power split and hold buffers, run R28
DR-35   ``make check-crosstalk``, runs R26 and R28
DR-36   Cell flavours of the clock cells, run R28
DR-37   ``make measure-hold-margin``, runs R24 and R28
DR-38   Not run, since 1.3 has no ECO
DR-39   Runs R25 to R28, scan shift check
DR-40   A reading of the specification
DR-41   Recovery reports of run R28
DR-42   Sign-off hold, run R28
R-17    Runs R30 and R33
R-18    ``runs/signoff.csv``; views of a clean tree, run R33
R-19    Release 1.4, run R33
DR-43   Clock tree stages of runs R29 and R31
DR-44   Runs R29 and R31, CI
DR-45   A reading of the specification
DR-46   Spare check of the tile, run R31
DR-47   Tile route stages of runs R29 and R31
DR-48   Sign-off hold and the crosstalk hold bound in both modes, run R33
DR-49   Spare check of the tile, run R31
DR-50   A reading of the specification
DR-51   Spare checks of both levels, run R33
DR-52   Flat timing, both bounds and the skew, run R33
DR-53   Power baseline of 1.4, run R33
======= ===================================================================
