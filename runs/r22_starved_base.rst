R22: STARVED folded into the base RTL
=====================================

Release 1.3 is a full rebuild of the block, so the STARVED ECO of release
1.2 no longer needs a patched copy. We applied its four patches to the base
at commit ``382f703``:

- ``rtl.patch``: ``starved_q`` and ``starved_part_q`` in
  ``epc_cluster`` and the split counter and read at 0x0004 in
  ``epc_ring_node``;
- ``model.patch``: the counting rule in the reference model, its unit
  tests and the case generator;
- ``bench.patch``: the bench's count tracker, the run ``test=starved``,
  the bench's make include, the bench list in ``design.json`` and the
  proof, which now stands in ``proof/``;
- ``cases.patch``: the case ``tests/cases/starved``, which the patched
  generator writes again byte for byte.

``eco/starved`` and ``signoff/epc_cluster_starved.toml`` then left the tree.
The Makefile keeps the ECO method for any ``eco/NAME``, selected by
``ECO=NAME``. With ``ECO=starved`` and the removed folder still present, a
dry run of ``eco-final`` and ``eco-checks`` printed the same commands as
release 1.2's Makefile, apart from the proof folder that the copy now
takes. No layout ran.

Lock and bench
--------------

The bench and cases equal the locked testbench of release 1.3 (``diff -r``
with the locked copies, ``pending`` aside). The sign-off runs were made in
an exported copy of the commit, where the lock check could reach the
locked files, with 3 threads:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        15 of 15 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 130 s
  PASS  mutants      2 of 2 items passed, 883 s
          note: survivor 107 (control): rtl/top/epc_cluster.sv:232: the value
          after 'if (!step_rst_n) begin' stuck at 0, in the logic of
          allowed_after_q
  SIGNOFF PARTIAL epc_cluster (not signed off): 5 passed

These runs were made on commit ``382f703``, and the later commits of the
fold change no RTL, bench or case. ``signoff lock`` against the locked
files gave ``0 of 289 locked files are missing or changed`` and LOCK PASS.
The tile's lock and design checks passed, the model's and the system's
self-tests passed, and ``make bench-pair`` passed all five two-cluster
cases. The CI run of the cluster now covers the new logic, which closes
DR-31.

========================= ======================== ========================
Figure                    R21 (ECO's copy)         R22 (base)
========================= ======================== ========================
Bench runs                15 of 15                 15 of 15
Mutants, all / control    100% / 95%               100% / 95% (30/30, 19/20)
Survivor                  ``allowed_after_q``      ``allowed_after_q``
Coverage, lines           passed, figure not kept  99.06% (420 of 424)
Coverage, branches        passed, figure not kept  98.87% (175 of 177)
========================= ======================== ========================

Two mutants were drawn in the new logic (a bit of ``starved_low_q`` and
the address decode with ``is_starved``), and both were caught. The lines
not covered are the increments of the upper halves of ``CYCLES`` and
``STARVED``, which no simulation reaches.

Proof
-----

The proof used to start at the ring node's ``starved`` input, so the two
edges from the top's decision to the count were not proved (DR-32). It now
reads the top with the tiles, SRAMs and clock gates cut out and keeps a
reference of the decisions beside it. The induction closes at length 1,
and the whole script takes about 1 s:

::

  SAT proof finished - no model found: SUCCESS!
  Induction step proven: SUCCESS!
  PROOF PASS: STARVED counts the empty-lane decisions two edges later, from reset, wrap included

The new mutant ``one_edge_delay`` connects ``starved_q`` to the ring node
in place of ``starved_part_q``. The wrap run of the proof fails on it
(``SAT proof finished - model found: FAIL!``), while all eleven bench
runs pass on it.

With ``MUTANT_TEST=proof`` the proof failed on nine of the twelve mutants
below. It gave a trace for ``ring_reset_clears`` and the three mutants that
name it. On ``first_edge_lost``, ``count_hold_alone``, ``hold_masks_count``,
``no_clear_on_step_reset`` and ``decisions_survive_reset`` it failed only
because the induction did not close within eight steps, since no trace from
reset starts the cluster that soon. It passed on
``read_refused_running``, ``write_accepted`` and ``after_reset_flag_lost``,
which change the ring's answers and not the count.

Mutants of STARVED
------------------

The eleven mutants of the ECO and ``one_edge_delay`` now stand in
``tests/mutants/starved`` and apply to the base RTL. ``make mutants`` ran
each in a scratch copy with the test that ``tests.txt`` names for it:

=========================== ================ ===============================================
Mutant                      Caught by        First failure
=========================== ================ ===============================================
``first_edge_lost``         ``test=starved`` STARVED read 53, expected 57 to 57
``count_hold_alone``        ``test=starved`` STARVED read 348, expected 317 to 317
``hold_masks_count``        ``test=starved`` STARVED read 277, expected 317 to 317
``read_refused_running``    ``test=starved`` read of STARVED answered kind 3 data 00000002
``write_accepted``          ``test=starved`` answered kind 2 data 00001234, expected error 3
``no_clear_on_step_reset``  ``test=starved`` STARVED read 507, expected 0 to 0
``decisions_survive_reset`` ``test=starved`` STARVED read 2, expected 0 to 0
``after_reset_flag_lost``   ``test=starved`` answered kind 2 data 00000000, expected error 4
``ring_reset_clears``       ``test=starved`` STARVED read 41, expected 374 to 419
``carry_lost``              proof            wrap run, SAT proof finished - model found: FAIL
``read_next_value``         proof            wrap run, SAT proof finished - model found: FAIL
``one_edge_delay``          proof            wrap run, SAT proof finished - model found: FAIL
=========================== ================ ===============================================

``make mutant MUTANT=carry_lost MUTANT_TEST=test=starved`` reported the
mutant as surviving and failed, as the target must when a test misses.

Not run
-------

- The layout of either level, the whole sign-off and the own checks. The
  rebuild of release 1.3 follows.
- ``make ci`` as a whole. Its function part and ``make proof`` ran step
  by step as above, and its flow and early sign-off did not run.
- Any ECO through the generic rules, beyond the dry run above.
