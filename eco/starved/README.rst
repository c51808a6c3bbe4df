STARVED ECO (release 1.2)
=========================

The chip's software cannot tell how long a cluster waits for its input
lanes, because ``sts_stalled`` shares one level between holds and empty
lanes. Release 1.2 adds the read-only register ``STARVED`` at ring address
0x0004, which counts the step-clock edges that an empty scheduled input lane
keeps from the running cluster. The interface specification defines it in
the sections Counting empty-lane stalls, Register map and Requests that meet.

The change is made as an ECO on the signed-off layout of release 1.1. The
files of 1.1 stay as they are, and make applies the patches below to a copy
under ``build/eco/starved/tree``.

Patches
-------

================ =============================================================
Patch            Change
================ =============================================================
``rtl.patch``    ``starved_q`` and ``starved_part_q`` in the top follow
                 ``stall_q`` and ``stall_part_q`` for the empty-lane cause
                 alone. The ring node counts ``starved_part_q`` in two 16-bit
                 halves with a carry flag, as it counts ``CYCLES``, and reads
                 the count at 0x0004. A write to 0x0004 is refused with error 3.
``model.patch``  The reference model's counting rule (decisions, the hold, the
                 two-edge delay, resets, read, write, wrap), its unit tests, and
                 the generator of the ``starved`` case.
``bench.patch``  A ``+cases`` folder for the bench, a pin-level tracker of the
                 count that checks every read of ``STARVED``, the run
                 ``test=starved``, a read of ``STARVED`` in every run, and the
                 ring run's unused address moved from 0x0004 to 0x0005. It also
                 adds the proof of the count and its wrap.
``cases.patch``  The case ``starved`` (four phases, the second cut by a step
                 reset and the fourth by a one-edge reset pulse), written by
                 the patched generator.
================ =============================================================

The 35 new registers and the changed ``rsp_data_q`` and ``rsp_error_q`` are
listed in ``registers.txt``, which the ECO's cone script reads.

Tests of the register
---------------------

All in the run ``test=starved`` of the patched bench, unless the table says
otherwise. Each was seen to fail on the mutant named beside it (patches in
``mutants/``, applied on top of the patched copy) and to pass without it.

============================================ ============================ ============================================
Test                                         Mutant                       First failure
============================================ ============================ ============================================
Workload with empty-lane stalls              ``first_edge_lost``          STARVED read 53, expected 57
Hold alone, not counted                      ``count_hold_alone``         STARVED read 348, expected 317
Hold and empty lane together, counted        ``hold_masks_count``         STARVED read 277, expected 317
Read while running                           ``read_refused_running``     answered kind 3 data 00000002
Write to 0x0004, error 3 and no change       ``write_accepted``           answered kind 2, expected error 3
Step reset in mid-count, cleared             ``no_clear_on_step_reset``   STARVED read 507, expected 0
One-edge reset in a stall, decisions dropped ``decisions_survive_reset``  STARVED read 2, expected 0
First access after a step reset              ``after_reset_flag_lost``    answered kind 2, expected error 4
First read after a ring reset, count kept    ``ring_reset_clears``        STARVED read 41, expected 374 to 419
Wrap at 2^32 (proof)                         ``carry_lost``               SAT proof finished, model found: FAIL
Read value before the edge (proof)           ``read_next_value``          SAT proof finished, model found: FAIL
============================================ ============================ ============================================

The wrap is proved, not simulated. ``proof/starved_count.sh`` in the patched
copy puts the ring node beside a plain 32-bit counter, takes the pair through
0xFFFFFFFE to 1, and proves by induction from reset that the register and
its read value equal the counter. Both clocks advance together in the
solver, which covers the counter and its read path because both sit on
``step_clk`` alone. ``make eco-proof`` runs it.

Known limits of the tests:

- ``carry_lost`` and ``read_next_value`` pass every bench run. Only the proof
  catches them.
- The two-edge delay from the decision to the count is not seen at the pins
  alone. Exact reads are taken only while the count stands still, and a read
  while running is checked against bounds about 45 step edges apart. Only
  the proof catches a read that returns the value after its edge.
- No simulation reaches the upper half of the count, so a fault there is
  caught by the proof alone.
- Runs other than ``test=starved`` hold the cluster for reasons the bench
  does not track, so their reads of ``STARVED`` are checked against ranges.
