R35: port bench and planted faults
==================================

Two one-line faults passed every test of ``make ci`` on commit ``7ebcadb``:

- ``tests/faults/buffer_write_inverted.patch``: the SRAM row buffer takes
  the held request's data on every step edge except the one of a buffer
  write (``epc_ring_node``).
- ``tests/faults/cycle_count_step1.patch``: the count of begun cycles
  steps at the fetch of step 1 instead of step 0 (``epc_cluster``).

With each fault applied, all twelve runs of the main bench passed
(Verilator, in a scratch copy of the sources). The main bench loads a
program row by row, with no other access between a row's words, so a
buffer word that the held request overwrites is always written again
before its word 3. Every main bench case has two or more steps. With two
or more, the fetch of step 1 always comes before the next start or fetch
of step 0, where the count is compared with ``ctl_last_cycle``, so by this
reasoning the late count changes no output there (no proof was run). With
one step, ``pc_q`` never reaches 1, the count never moves and the cluster
runs past the limit.

Cause and fix
-------------

We added a second bench, ``tests/ports/epc_ports_tb.sv``, written from the
interface note and driven only at the cluster's ports. Its run
``row_buffer`` checks the shared buffer through every other kind of ring
access, through refused accesses and step resets, and that no row is
written before its word 3. Its run ``short_schedule`` runs schedules of one,
two and three steps against ``ctl_last_cycle``, with the allowed window,
``CTRL.RUN``, a step reset between lengths and error 2 while running.
``make bench-ports`` runs both, and ``make ci`` calls it. The cluster's
sign-off configuration lists the bench as an extra bench for the mutant and
coverage checks and plants both faults in its faults check, which CI now
runs. No RTL changed.

Results
-------

On commit ``0fd778b``; the mutant and coverage checks ran on ``fc3b865``,
which has the same bench and configuration:

=================================== ============================ =============================
Item                                Before                       After
=================================== ============================ =============================
``row_buffer`` (simulator)          n/a                          PASS, 0.41 s, 43,649 edges
``short_schedule`` (simulator)      n/a                          PASS, 0.38 s, 18,078 edges
Fault ``buffer_write_inverted``     passes all 12 main runs      fails ``row_buffer`` and
                                                                 ``short_schedule``
Fault ``cycle_count_step1``         passes all 12 main runs      fails ``short_schedule``
Sign-off mutants, all               30 of 30                     30 of 30
Sign-off mutants, control           19 of 20 (survivor 107)      20 of 20
Sign-off coverage, lines            99.0% (main bench alone)     99.0% (413 of 417)
Sign-off coverage, branches         98.9% (main bench alone)     98.9% (173 of 175)
=================================== ============================ =============================

The faults check reported::

  buffer_write_inverted  the command exited with 2 and printed 'BENCH FAIL row_buffer'
  cycle_count_step1      the command exited with 2 and printed 'BENCH FAIL short_schedule'

The first failures were::

  BENCH FAIL row_buffer: word 3 from the shared buffer: SRAM 1 row 0 word 0 answered
    kind 2 data 150092ea, expected c5dac735 (time 8584000 ps, step edge 7727, ring edge 858)
  BENCH FAIL short_schedule: one step, 3 cycles: sts_running still high 67 edges on
    (time 2128000 ps, step edge 1915, ring edge 212)

Survivor 107 of the control draw (``allowed_after_q`` in ``epc_cluster``,
line 232) is now caught by ``short_schedule``. At a release the mutant and
coverage bars count the main bench alone, which still leaves 107 and gives
19 of 20. The "before" mutant figures come from sign-off's mutant check
on commit ``7ebcadb``, and the "before" coverage from the after run's
figures for the main bench alone. Under Verilator the two runs took
2.0 s and 0.9 s after a build of about five minutes.

``.ci/run`` passed on commit ``dd00bc2`` in a clean clone with an empty
HOME, in 12.5 min, with the faults check in it (3 s) and the mutant check
at 30 of 30 and 20 of 20. Its bench check noted that the main bench's
twelve runs took 47 s in all, above the 40 s that sign-off advises.

Not covered: the wrap of the cycle count at 2^16 (about 65,536 cycles) and
whether a ring reset alone clears the row buffer, which the interface note
does not state. No layout was run, since no RTL changed.
