Runs
====

Each row is one run that decided something. Slack figures are at SS with
5% derates and the constraints' uncertainty. Placed figures use ideal clocks,
so hold before the clock tree is shown only for reference.

======== ========= ============= ========= ========= =========== ========== ===== ====================
Run      Level     Stage reached WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC   Area
======== ========= ============= ========= ========= =========== ========== ===== ====================
R1       tile      synthesis     n/a       n/a       n/a         n/a        n/a   7,821 cells (depth 48)
R2       tile      placement     0.000     0.000     -0.007      n/a        n/a   1,725 um2, 66.2%
R3       cluster   global route  0.000     0.000     -0.004      0          n/a   331.4 x 282.2 um
R4       tile      sign-off      +0.040    0.000     +0.008      0          0     1,895.6 um2, 73.4%
======== ========= ============= ========= ========= =========== ========== ===== ====================

Records
-------

.. toctree::

   r01_tile_cell_count
   r02_tile_placement
   r03_cluster_groute
   r04_tile_signoff
