.. ----------------------------------------------------------------------------
.. r14_delayed_grouping.rst : proposed delayed window grouping, model and review
.. ----------------------------------------------------------------------------

R14 Delayed window grouping, proposal
=====================================

1. Run
------

Design review row R2-6 left the grouping statistics of the delayed window
open. A grouping that follows the prompt window's statistics was written
(``eco/r2_6/change.rst``), added to the reference model as an option, and
judged by a statistics run on uncorrelated singles, then reviewed from the
requirements and the change alone. ``make eco-r2-6-statistics`` applies the
model patch to a copy of ``model/`` and ran at commit debe13c on four
threads: the model's self-tests passed, the run with the proposed grouping
passed in 58 s, and the run with the grouping of the RTL failed in 44 s, as
it must.

2. Statistics
-------------

Each line compares the delayed window's record count with the prompt
window's over 32 independent blocks of singles, with a bound of four
standard deviations taken from the blocks. Some lines of each run are listed
below, the proposed grouping first.

.. code-block:: text

   policy 0  rate  1/8  width  8  prompt   24412  delayed   24387  diff     -25  bound    1288 ( 5.28%)  drops 0/0  groups 14  PASS
   policy 1  rate  1/8  width 20  prompt  589307  delayed  590679  diff   +1372  bound    4130 ( 0.70%)  drops 0/0  groups 24  PASS
   policy 1  rate    1  width  8  prompt  745984  delayed  744860  diff   -1124  bound    5009 ( 0.67%)  drops 0/0  groups 32  PASS
   policy 2  rate  1/8  width 20  prompt   56517  delayed   56355  diff    -162  bound    1097 ( 1.94%)  drops 0/0  groups 24  PASS
   summary: 17 PASS, 0 MISS, 1 EMPTY of 18 lines, rule inserted, 58 s with 4 jobs

.. code-block:: text

   policy 0  rate  1/8  width  8  prompt   24412  delayed    3324  diff  -21088  bound     745 ( 3.05%)  drops 0/0  groups  0  MISS
   policy 1  rate  1/8  width 20  prompt  589307  delayed  438608  diff -150699  bound    3892 ( 0.66%)  drops 0/0  groups  0  MISS
   policy 1  rate    1  width  8  prompt  745984  delayed  385502  diff -360482  bound    4151 ( 0.56%)  drops 0/0  groups  0  MISS
   policy 2  rate  1/8  width 20  prompt   56517  delayed   91803  diff  +35286  bound     456 ( 0.81%)  drops 0/0  groups  0  MISS
   summary: 1 PASS, 16 MISS, 1 EMPTY of 18 lines, rule merged, 44 s with 4 jobs

The present grouping gives too few records under policy 0 and too many under
policy 2 at every density, and too few under policy 1 where
``WINDOW_DEPTH`` cuts its larger groups. The judged lines run one single
every two core cycles with no limit on open groups. At one single a core
cycle the model's prompt-copy FIFO leaves about 2% of the copies out under
either grouping, so those lines are printed apart and not judged. The model
also showed that a delayed copy placed first on equal timestamps, as the
present grouping does, adds about 1/(2 ``window_width`` + 1) of the records
under policy 1, because timestamps are whole ticks (5.8% at width 8).

3. Review and cost
------------------

The review found five serious faults and four minor ones, listed in the
design review as rows R3-1 to R3-9. Row R3-2 decides: sixteen open delayed
groups take 17,000 to 22,000 cells by the first synthesis's cost of a
window entry (R01), and the strip's utilization would rise from 54.6% to 76%
to 82% against the 62% of its window. With the outline and die area fixed,
about 5,850 cells fit, which is three or four groups, and at eight groups
13% of the copies are already lost at one single a core cycle. The change is
therefore not made as an ECO on the released layout.

4. Not run or left open
-----------------------

No RTL, testbench case or layout was made for the change, and the cell
figures are estimates from R01, not from synthesis. The occupancy table of
the change was counted with a model that retires groups earlier than the
rule as written (R3-1). The statistics run does not cover idle closes,
restarts or link resets.

The patch and its make target were taken out when the rule, revised by a
fourth review, went into the reference model (R16).
