.. ----------------------------------------------------------------------------
.. r21_release_2_0_mutants.rst : release 2.0 repeated, surviving mutants answered
.. ----------------------------------------------------------------------------

R21 Release 2.0 Repeated, Surviving Mutants Answered
====================================================

1. Cause and fix
----------------

Release 2.0 (R20) left six mutants of the top's draw surviving the bench,
each reasoned and none proved or tested. This run answers them without a
change of the RTL, the layout scripts or the locked limits, and repeats the
release run on a new build machine.

* Top mutant 3 is release 1.2's top mutant 21 (``csu_window`` line 170).
  Its equivalence job was run again on release 2.0's RTL and passed.
* Top mutant 5 (the resolver's ``track_i`` never reset) has a job of its own
  (``make equiv-mutant-top-5``), which proves the resolver with the mutant
  equal to the original with every input free (0dd9c01). The reason and the
  job's settings are in ``tests/cases/mutant_top_5``.
* Top mutants 23 and 105 (the delayed window's ``holding`` stuck at 0) let
  the delayed window close its groups while a configuration reload is
  pending. The interface specification now states that it does not
  (sections 4.7, 7.3 and 10.3), and the ``apb_reload`` run holds ``presetn``
  low over an idle with delayed groups open, once with a lone single last
  and once with a tick of five singles last (9e1ee99). Both mutants fail it.
* Top mutant 22 has a job too, which ends in a difference after 213 frames
  of free inputs whose cause was not found, so it stays a survivor
  (``tests/cases/mutant_top_22``).
* Top mutant 109 (``apb_ready`` stuck at 1) stays reasoned: it ends the
  reload earlier, within the 16 ``pclk`` periods that the interface
  specification allows, and no port within the specification shows it.

2. Mutants
----------

The sign-off command's function groups ran on 9e1ee99 with four threads
(``signoff run signoff/csu_top.toml --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 342 s
         note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 1090 s
         note: survivor 3 (all): rtl/csu_window.sv:170: 'count < 5'd2' stuck at 0 ...
         note: survivor 5 (all): rtl/csu_resolve.sv:163: u_prompt_resolve.track_i is never reset
         note: survivor 22 (all): rtl/csu_delayed_groups.sv:686: '3'(t) < judge_count' stuck at 1 ...
         note: survivor 109 (control): rtl/csu_cfg_sync.sv:100: u_cfg_sync.apb_ready stuck at 1

The bench now catches 27 of 30 mutants over all modules and 19 of 20 in
control logic, against 26 and 18 in R20 (bars 26 and 14). Mutants 23 and
105 are caught by the run ``test=flow,apb_reload,tie_order``. Mutants 3
and 5 still count as survivors there, since the sign-off command's own
proof does not decide them. The table lists each survivor of R20 with its
answer.

=========  ==============================================  ======================================
Mutant     Change                                          Answer
=========  ==============================================  ======================================
3          ``count < 5'd2`` stuck at 0 (``csu_window``)    proved equivalent, ``equiv-mutant-top-21``
5          ``track_i`` never reset (``csu_resolve``)       proved equivalent, ``equiv-mutant-top-5``
22         ``3'(t) < judge_count`` stuck at 1              job ends in a difference, survivor
23         ``holding`` stuck at 0                          caught by ``apb_reload``
105        ``holding`` stuck at 0 in ``close_all``         caught by ``apb_reload``
109        ``apb_ready`` stuck at 1 (``csu_cfg_sync``)     reasoned, survivor
=========  ==============================================  ======================================

The equivalence jobs ran on 92e8cf9 with four threads. Their outcomes are
listed below; the log lines are in ``tools/README.rst``.

==============================  ==============================================
Job                             Outcome
==============================  ==============================================
``equiv-mutant-top-21``         equivalent
``equiv-mutant-top-5``          equivalent
``equiv-mutant-top-22``         not equivalent, ``rec_data[0]`` in frame 213
``equiv-mutants-bad``           every bad patch not equivalent, as required
==============================  ==============================================

Mutant 5's job ends in a difference under the default race setting, a few
cycles after a release of the reset that coincides with a clock edge. The
resolver's reset is the core reset synchronizer's output, which changes
only after a ``core_clk`` edge, so the job counts no edge at the end of the
reset. Mutant 22's job lets the policy and ``hold`` change from cycle to
cycle, which the top's configuration copy never does, but trial jobs with
``hold`` at 0 and the configuration held (policy 1 or 2, ``window_width`` 8,
``ring_min`` 0) end in a difference too, after 40 and 49 frames. In the
traces read the reference judged no group with a pair bit above its count,
and at policy 1 ``judge_go`` stays 0 throughout, so the difference does not
arise where the reasoning of R19 looks. Its cause was not found. The same
job on the unchanged RTL found no difference and ended without an answer
at its 900 s budget, so it could not have proved the unit either. The new check showed in the
simulator that both forms of mutant 23 (every read of ``holding`` at 0, and
``holding`` loaded with 0) and mutant 105 fail it:

.. code-block:: text

   ERROR 6872.8 ns [delayed close over the reload] single last: 1 delayed records left while presetn held the reload off
   ERROR 13875.2 ns [delayed close over the reload] tick of five last: 5 delayed records left while presetn held the reload off

Mutant 105 shows only in the second trial. With four or fewer prompt copies
of the last tick the delayed window keeps them until the close request, and
under a hold it cannot step them, so ``close_all`` waits as in the
original.

3. Release run
--------------

The build machine was replaced after R20, so ``make release`` ran again
from a clean clone of 92e8cf9 beside the locked limits, with ``build/`` a
link to an empty folder, eight sign-off threads and four layout threads.
Against b3774ae (R20) the commit adds the mutant jobs, the new check and
documents, and changes no input of the build, so the layout, the views and
every figure of the record are those of R20. The top's sign-off fails on
the size check's ``cells`` alone, as the release bars fail an open item.

.. code-block:: text

   csu_part  SIGNOFF PASS csu_part: 31 passed; not applicable: frozen, levels, faults
             (record 16 of 16 items passed; mutant 108 survives, as in R20)
   csu_top   FAIL  size  fail cells: 46760 cells (at most 45000) [open: ...]
             PASS  lvs 11 of 11, levels 1 of 1, record 16 of 16, mutants 2 of 2
             SIGNOFF FAIL csu_top (not signed off): 31 passed; failed: size;
                          not applicable: frozen, faults
   figures: synth_cells=48571 cell_area_um2=1.165e+06 wire_length_um=4.2207e+06
            power_mw=191.59 setup_slack_ns=0.26612 hold_slack_ns=0.1009

``make own-checks release-pictures`` then ran in the same clone, and every
own script passed with R20's figures:

.. code-block:: text

   scan shift: all 4 chains passed (partition), all 20 chains passed (top)
   scan shift: the cut in chain 1 was caught
   reset check: PASS
   rules csu_part: 0 breaches (clock 0, padding 0, reserved 0)
   rules csu_top: 0 breaches (clock 0, padding 0, reserved 0)
   flat func slow: setup 0.244 ns, hold 0.294 ns, core_clk skew 0.400 ns over 30611 flip-flops (limit 0.6)
   flat func fast: setup 1.571 ns, hold 0.067 ns, core_clk skew 0.162 ns over 30611 flip-flops (limit 0.6)
   measure csu_part: 0 misses against the plan
   measure csu_top: 0 misses against the plan
   summary: 12 PASS, 0 failed of 12 judged lines, rule inserted, 121 s with 4 jobs
   statistics run failed the merged grouping, as it must

The hand-off manifest of this build equals that of the first attempt below,
a second clean build of the same inputs.

A first attempt, on 0dd9c01, was started with ``make release
BUILD=FOLDER`` and a build folder outside the clone, while the sign-off
command wrote its runs into the clone's own ``build/signoff``. Its
partition passed, but the top's ``lvs`` and ``levels`` found no partition
run that had judged the partition's GDS, and ``record`` read the top's
power without the partitions' (76.27 mW against 191.59 mW). A link from
the build folder's ``signoff`` to the clone's runs did not change the
``lvs`` result of a run of that group alone. Every other figure equalled
R20's. The README's way, with ``build/`` in the checkout, is the one that
the second attempt took.

4. Not run or left open
-----------------------

- Top mutants 22 and 109 survive, reasoned and not proved, as does the
  partition's mutant 108 (R20).
- A delayed group open at an APB reset is judged under the old
  ``window_width`` and ``ring_min`` and resolved under the reloaded policy,
  as the interface specification now states (section 7.3). The prompt
  window's group at the same idle closes under the old policy.
- ``cells`` stays open in ``signoff/pending`` (R20).
