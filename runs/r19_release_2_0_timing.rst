.. ----------------------------------------------------------------------------
.. r19_release_2_0_timing.rst : setup of the release 2.0 top after routing
.. ----------------------------------------------------------------------------

R19 Release 2.0 Top Timing after Routing
========================================

1. Run
------

R18 left the final top of release 2.0 0.122 ns short of the clock at
sign-off, inside the delayed window, against the goal of +0.148 ns. This
run looked for the cause after routing and changed the top's synthesis and
its ECO stage. All runs were made on the branch ``release-2.0`` from
committed files on a new machine, with four layout threads a run and three
runs side by side. The RTL did not change.

The partition was built again from 9b462a8 into an empty folder: its four
timing and abstract views equal the committed ones line for line but for the
router's header line, which the hand-off replaces. The top of 9b462a8, built
on it, repeated R18 to the picosecond: -0.185 ns after the clock tree,
-0.801 ns after routing, -1.114 ns at the ECO stage's extraction and
-0.210 ns final.

2. Where the routed top loses time
----------------------------------

Before the ECO stage, at sign-off's extraction, the worst ends of the top
of 9b462a8 lay in five units: the delay buffer's write register (-1.11 ns),
the delayed window (-0.69 ns), the prompt window (-0.57 ns), the prompt
resolver (-0.49 ns) and the copy FIFO (-0.32 ns). The worst ran from the
window stage, at the east end of the strip, 2.0 mm west to the delay buffer,
through an ``inv_4`` that drove 0.27 pF and an ``inv_2`` that drove 0.40 pF
at a slew of 1.25 ns. The ECO stage repaired these by sizing, and what it left
(-0.21 ns) lay inside the delayed window alone: paths of 45 to 50 logic
levels from the registered next prompt copy (``after_first_ts``) through the
window test, the gain of every place and the count of gaining groups to the
places' ``used``, ``later`` and ``state``, 6.6 ns of cells and little wire.
Its repair resized 244 cells, inserted five buffers, ended at -0.097 ns by
its own estimate at ``u_delayed_groups.later[1][0]`` and reported that it
could not repair every setup miss. A second ECO round on that layout ended
at -0.19 ns and a third at -0.18 ns.

3. Synthesis
------------

Synthesis built the top at medium effort and stopped once its estimate of
the layout met the clock, with 0.07 ns to spare. The top alone was
synthesized again seven ways, each in under three minutes:

==============================  =======  =========  ================================
Synthesis of the top            Cells    Registers  Estimate of the layout
==============================  =======  =========  ================================
medium effort, as R18           49,859   10,367     met, 0.07 ns to spare
high effort                     48,330   10,367     met, 0.007 ns to spare
setup uncertainty 0.6 ns        50,307   10,367     met, 0.005 ns to spare
high effort, 0.6 ns             48,181   10,367     met, 0.02 ns to spare
high effort, 0.9 ns             48,681   10,367     met, 0.03 ns to spare
highest effort, 0.6 ns          47,383   10,367     met, 0.01 ns to spare
high effort, 1.2 ns             50,408   10,363     missed by 0.09 ns
==============================  =======  =========  ================================

Cells count the whole top with the partitions as black boxes; the estimate
is against the uncertainty of the row (the constraints give 0.222 ns). A
setup uncertainty of 3 ns was taken as out of reach, which shows that the
added uncertainty is read. At 1.2 ns four registers were lost, which the
register policy is there to prevent, so that row was not laid out.

Each of three rows was laid out to the end, with the ECO stage of R18 and
the same partition. Tree, global route and repaired are the worst setup
slack after the clock tree, on the first global route and after the route
stage's repair, at the slow corner by the flow's estimates; ECO is the
worst slack at the start of the ECO stage, at sign-off's extraction.

=========================  =========  ============  ==========  ==========  ==========================
Synthesis                  Tree       Global route  Repaired    ECO         Final
=========================  =========  ============  ==========  ==========  ==========================
medium effort, as R18      -0.185 ns  -0.732 ns     -0.801 ns   -1.114 ns   -0.210 ns
high effort, 0.6 ns        -0.213 ns  -0.366 ns     -0.885 ns   -1.809 ns   -0.414 ns
high effort, 0.9 ns        -0.183 ns  -2.102 ns     -1.303 ns   -1.486 ns   stopped, 11 edges over
highest effort, 0.6 ns     -0.168 ns  -0.698 ns     -1.581 ns   -1.514 ns   stopped, 5 edges over
=========================  =========  ============  ==========  ==========  ==========================

Two of them stopped where the ECO's incremental global route left more than
three edges one track over the adjusted capacity, which the stage does not
pass. With high effort at 0.6 ns the delayed window's paths were no longer
among the misses; the final's worst ran from the window stage to the delay
buffer's write register (-0.41 ns) and inside the prompt window
(-0.18 ns). Its size check counts 46,351 of the top's own cells, against
47,120 in R18.

4. ECO rounds
-------------

The ECO stage's repair of that top ended at a worst of -0.149 ns by its own
estimate, in the prompt window, but once the nets it changed were routed
anew the write register read -0.41 ns. A second round, run by the same
script on the layout that the first had rerouted, ended at -0.105 ns; a
third gained nothing:

.. code-block:: text

   round 1   worst -0.41 ns  (repair: 316 resized, 0 inserted)
   round 2   worst -0.11 ns  (repair: 60 resized)
   round 3   worst -0.11 ns

The top is now synthesized at high effort against 0.6 ns of core-clock setup
uncertainty (154ebf1), and its ECO stage runs twice (925126f). The
partition's synthesis and its single ECO round are unchanged. The build
below was made from the working tree that became 925126f, whose synthesis
script then read the same 0.6 ns through a trial setting; its netlist is the
one of the table above:

==========================  ==========  =========  ===========
Stage                       Setup       Hold       Note
==========================  ==========  =========  ===========
Placement                   +0.40 ns    n/a        ideal clocks
Clock tree                  -0.213 ns   +0.280 ns
Global route                -0.366 ns   +0.237 ns
Route stage, repaired       -0.885 ns   +0.251 ns
ECO round 1, at start       -1.809 ns   +0.073 ns  extracted
ECO round 2, at start       -0.414 ns   +0.051 ns  extracted
Final, slow corner          -0.105 ns   +0.259 ns  extracted
Final, fast corner          +1.650 ns   +0.080 ns  extracted
==========================  ==========  =========  ===========

5. Trials not kept
------------------

Each was laid out to the end on the same partition.

- The route stage's repair read the kit's via resistances, as the clock-tree
  stage does: on R18's synthesis the first global route read -1.083 ns and
  the final -0.700 ns; with repeaters on every net longer than 600 um as
  well, -0.453 ns.
- Repeaters on nets longer than 500 um in the ECO stage: its global route
  then left three edges over, one by two tracks, and the stage stopped.
- A clock-tree skew limit of 0.35 ns with 0.3 ns of useful skew: the tree
  builder still balanced the tree, at 303 ps of skew against 143, and the
  final read -0.627 ns.

6. Strip
--------

The placed top of 925126f meets the strip plan: the strip measure counts
no miss, where R18 counted the prompt window 305 um from the window stage.

.. code-block:: text

   stream window_stage to prompt_window  figure    191  placed   252.7  limit    289 um
   stream window_stage to delayed_groups figure    594  placed   690.8  limit    792 um
   measure csu_top: 0 misses against the plan

The final top of 925126f with the cells of each main unit coloured, drawn
by ``flow/picture_units.tcl`` from the final DEF:

.. image:: pictures/r19_top_strip.png
   :width: 100%
   :alt: final top strip of release 2.0 after R19 with its units marked

7. Rules report
---------------

The hand-off of 925126f stopped at the top's manufacturability rules
report, which found clock trunk wires and vias on Metal2 and Metal3 away
from any pin:

.. code-block:: text

   rules csu_top: 126 breaches (clock 126, padding 0, reserved 0)

Of the 126, 125 lie on one trunk net, ``clknet_9_2__f_core_clk``, which the
first ECO round routed on the lower layers. The layouts of R18's synthesis
breach too: 17 on the final top of 9b462a8 and 24 on the routed top of
925126f, so R18's top would have failed this script, which R18 did not run.
All but one of those lie on the trees of the copy FIFO's entry clock gates
(``u_copy_fifo.g_entry[k].u_gate``), which run up to 300 um of trunk each
among their neighbours' in the same area.
In each trunk round of the route and ECO stages the router reported trunk
nets off the layers set for them, and in some rounds it had first moved a
net to other layers to cure an antenna violation. A trial that left
that cure to the stage's diodes removed the moves, but the route stage
still left five trunk nets below Metal4, and the first ECO round ended with
one antenna violation, which stops the stage; it was not kept.

A trial of the RTL, not kept, wrote each copy FIFO entry on the core clock
with an enable in place of its clock gate. Its top had no trunk net off its
layers or tapered after the route stage or either ECO round, the rules
report counted no breach on the final top, and hold at the fast corner read
+0.101 ns in the flow's final timing. It cost 4,670 cells more at synthesis
(52,851), and its final setup read -0.290 ns, inside the delayed window.
The copy FIFO's entry gates are therefore the cause of the breaches and of
the worst hold ends; a fix that keeps the gates or pays for the cells is
open.

8. Sign-off of the top
----------------------

The whole sign-off of ``csu_top`` ran on the build of 925126f (eight jobs):

.. code-block:: text

   PASS  design, structure, equiv, antenna, crossings, grid, placement,
         parasitics, electrical, corners, bench, routing, power, coverage,
         macros, ir, clocks, exceptions, constrained, sdc, gatesim, rtl,
         mutants, lock
   FAIL  slack        44 of 45 items passed
           fail setup/func/slow_1p08V_125C: -0.073094 ns (at least 0),
           u_prompt_window.newest_ts[10]$_DFFE_PP0P_/Q to u_prompt_window.s1_partner_data[48]$_DFF_P_/D;
           14 of 21843 endpoints miss, by 0.4203 ns in all
   ERROR rebuilt      there is no file .../handoff/lef/csu_top.lef
   ERROR lvs          11 of 12 items passed
           error inside/csu_part: nothing shows that this macro is clean
   ERROR drc          2 of 3 items passed
           error run: klayout exited with -9 ... Executing rule GFil.d
   FAIL  levels       csu_part: no run of its own has judged this GDS
   FAIL  goals        2 of 4 items passed
           fail setup_slack_ns: -0.073094 (at least 0.148)
           fail hold_slack_ns: 0.078008 (at least 0.093)
   FAIL  record       9 of 16 items passed (figures of release 1.2)
   OPEN  size         46351 cells (at most 45000)
   SIGNOFF FAIL csu_top (not signed off): 24 passed; failed: drc, lvs, slack, rebuilt, levels, goals, record; open: size

The 14 setup misses lie in the prompt window and the prompt resolver and at
one reset synchronizer of the counters. Hold is +0.078 ns at the fast
corner, and its five worst ends (+0.078 to +0.084 ns) are scan links of the
copy FIFO from one entry's register to the next entry's scan input, between
clocks of two entries' own gated trees; the route stage left trunk wires
off their rule on those trees too (section 7). The partition had not been signed off in this build's folder, so
``lvs`` could not take it as clean, ``levels`` failed, and the power figure
(75.65 mW) counts the top's own cells alone; the top's own units match R18's
to within 0.1 mW where compared (the delayed window 12.13 mW against
12.15). The hand-off was not built, because the top's rules report failed
(section 7). The front-end DRC deck was ended by the machine for want of
memory while another job ran beside it, after 90 minutes; the other two
DRC items passed. A DRC run of its own was started after it and is not part
of this record.

=====================================  ===============  ===============  ===============
Figure                                 Release 1.2      R18, 76b4e8b     R19, 925126f
=====================================  ===============  ===============  ===============
Top setup, slow                        +0.091 ns        -0.122 ns        -0.073 ns
Top hold, fast                         +0.099 ns        +0.100 ns        +0.078 ns
Top routed wire length                 4,207,800 um     4,575,700 um     4,486,100 um
Top cell area                          1,068,900 um2    1,193,068 um2    1,181,100 um2
Top's own cells after synthesis        42,892           47,120           46,351
Timed endpoints                        43,351           48,059           48,059
=====================================  ===============  ===============  ===============

9. Mutants
----------

The sign-off's draw of this commit, which differs from R18's since the
delayed window's RTL changed after fbd8739, leaves four survivors: release
1.2's ``csu_window`` line 170 (R17) and three in the delayed window.

.. code-block:: text

   survivor 22 (all): rtl/csu_delayed_groups.sv:686: '3'(t) < judge_count' stuck at 1
   survivor 23 (all): rtl/csu_delayed_groups.sv:192: u_delayed_groups.holding stuck at 0
   survivor 106 (control): rtl/csu_delayed_groups.sv:441: holding stuck at 0 in '!holding'

No test was added for them. The judged group's pair bits above its member
count are zero when a copy takes a place and stay zero as members join, and
every use of ``judge_pairs`` is gated by ``judge_after`` or ``judge_before``,
which already imply ``t < judge_count``, so mutant 22 is reasoned to be
equivalent; probes in a copy of the RTL saw no such bit in about 15,000
judged groups of the twelve bench runs. ``holding`` is the configuration
reload's hold, a cycle late. Mutants 23 and 106 let the delayed window work
during a reload, which changes only when a close of an empty window comes,
or, with a reload that changes the configuration, what the interface
specification leaves open for items in flight. Neither is proved; both stay
listed.

10. Not run or left open
------------------------

- Setup: the final top of 925126f misses the clock at the flow's final
  timing by 0.105 ns, against the goal of +0.148 ns at sign-off.
- Hold at the fast corner: +0.080 ns at the flow's final timing, against the
  goal of +0.093 ns.
- The rules report of the top fails on clock trunk wires below Metal4 or
  tapered, on the copy FIFO's gated trees (section 7).
- ``cells``: 46,351 of the top's own cells against 45,000, in
  ``signoff/pending``.
- Mutants 22, 23 and 106 of the delayed window survive the bench (section
  9); none is proved equivalent.
- Not run on release 2.0: the hand-off views of the top, the partition's
  sign-off on this commit, scan shift through the chains, flat timing and
  skew across both levels, and ``make signoff`` or ``make release`` from a
  clean checkout. The RTL is not frozen.
