.. ----------------------------------------------------------------------------
.. r06_partition_signoff.rst : whole sign-off of the partition
.. ----------------------------------------------------------------------------

R06 Partition sign-off
======================

1. Run
------

The whole sign-off of ``csu_part`` ran on the layout that ``make final-part
views-part`` built from commit 7592c66, with ``-j 6 --record`` (15 minutes).
It wrote the figures in ``runs/signoff.csv``.

2. Result
---------

Twenty-four checks passed. The report's lines for the others and its
figures are these:

.. code-block:: text

   OPEN  bench        13 of 15 items passed, 448 s
   FAIL  gatesim      18 of 22 items passed, 635 s
   ERROR coverage     1 of 2 items passed, 434 s
   ERROR mutants      0 of 1 items passed, 443 s
   PASS  slack        39 of 39 items passed, 487 s
   PASS  electrical   19 of 19 items passed, 486 s
   PASS  crossings    6 of 6 items passed, 98 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  lvs          10 of 10 items passed, 249 s
   PASS  drc          3 of 3 items passed, 899 s
   figures: synth_cells=19663 cell_area_um2=5.8596e+05 power_mw=28.82
   setup_slack_ns=0.43069 hold_slack_ns=0.071137 ir_drop_pct=0.31
   clock_skew_ns=0.333 utilisation_pct=68.6
   SIGNOFF FAIL csu_part (not signed off): 24 passed; failed: coverage,
   mutants, gatesim; open: bench

Every failing item comes from the two bench runs that hold the case
``ts_wrap``: gate-level simulation fails exactly those runs on both
netlists, and coverage and mutants need every run to pass. Those rows are
now listed open.

3. Fixes made by this run
-------------------------

An earlier whole run of the same layout, built a few minutes before the
repair margins were committed, failed capacitance at ``rebuffer3358/X``
(318 fF against 300), listed no crossings, and failed gate-level simulation
from random and all-ones states in every run, because the bench's resets
started low and never fell before the first clock edge. The crossings are
listed in ``signoff/csu_part.toml`` now, and the bench's resets fall at
0.5 ns.
