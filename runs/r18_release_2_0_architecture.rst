.. ----------------------------------------------------------------------------
.. r18_release_2_0_architecture.rst : second delayed window and strip of 2.0
.. ----------------------------------------------------------------------------

R18 Release 2.0 Architecture and Strip
======================================

1. Run
------

The delayed window of R17 cost 27,291 cells alone and did not place at the
fixed outline. This run replaced its architecture, mended a weakness of its
holds, registered two long paths of the top and re-planned the strip. All
runs were made on the branch ``release-2.0``; release 1.2 stays the
signed-off design on ``main``. The layout runs used the partition of
release 1.2, unchanged.

2. Groups across an idle
------------------------

R17 listed that with ``coinc_ready`` held low the delayed groups need not
close at an idle. The places fill with closed groups whose records wait, a
released copy waits for a place, and the delayed window is not quiet when
the root turns idle, so the close was skipped and the next phase's prompt
copies joined the open groups. The bench did not show it, as a case waited
between phases until no record had been presented for a while, and a record
held by the hold counted as activity. The bench now lets the next phase
start during the hold, and two cases (``idle_ready_hold`` and
``idle_ready_hold_full``) end a phase with copies waiting and start the next
within the window of the open groups. On the top of 6b9d199 both fail:

.. code-block:: text

   ERROR [idle_ready_hold] counter delayed_records is 31, model 19
   ERROR [idle_ready_hold_full] counter delayed_records is 34, model 22

An idle that finds released copies waiting now stays pending until the
delayed window has taken them and closed its groups (its new output
``closed``), and the prompt window holds the next single until then
(c995a89). Both cases pass, and so do the other bench runs. The interface
specification (section 10) states the hold.

3. Second architecture
----------------------

The per-place sums of R17 were most of its cost (section 4 there). Two
reductions were made side by side from 3b73e04, each checked on all twelve
bench runs after every step.

The first kept the places and trimmed them: one best partner energy in
place of a sum, one rival key, and shorter time tests. It came down to
19,757 cells and 2,930 registers with the clock met by the synthesis
estimate, and no further, since every place still updates its best pair
and rival with each prompt copy.

The second drops every place's sums. A place keeps its copy, its counts and
the valid bits of its copy's pairs, the last twelve prompt copies stay in a
history with the valid bits of their pairs with the six copies before
them, and one evaluator reads the oldest closed group's members from the
history over two cycles and chooses its records. It was kept (c0e6a8e).

=======  ======  =========  ============  ===========  =====================================================
Step     Cells   Registers  Clock         Workload     Change
=======  ======  =========  ============  ===========  =====================================================
R17      27,291  2,754      missed 1.35   1,000        places with sums, history of 8
1        20,961  2,419      missed 0.83   880          places without sums, one evaluator, history of 8
2        24,224  2,883      missed 0.91   1,000        history of 16, offered lanes count in ``behind``
3        21,623  2,828      missed 0.86   1,000        pair bits in the places, history of 12
4        20,675  2,716      met           1,000        records from the oldest place, empty groups leave at once
5        19,096  2,408      met           1,000        prompt queue of 5, copy list of 3
6        18,136  2,405      met           1,000        pair bits ordered from the newest member
7        16,971  2,405      met           1,000        window test by the sign of the slack
8        16,670  2,405      met           1,000        reach test the same way
=======  ======  =========  ============  ===========  =====================================================

Cells, registers and the clock are the synthesis estimate of the unit alone
at the core clock, the workload is the bench's figure in singles a kcycle.
Step 1 lost a prompt copy to a full prompt-copy FIFO in a statistics case,
since the faster unit left no lane untaken once the FIFO passed 14 copies.
The hold on the FIFO now starts while four or more items wait in the
delayed window or are offered to it by the merge (interface specification,
section 10). A history of 10 gave 982 singles a kcycle, and 11 gave 992.

The top's synthesis then counts 50,921 cells, and the size check 49,193 of
the top's own against 45,000, so ``cells`` stays in ``signoff/pending``:

.. code-block:: text

   OPEN  size  1 of 2 items passed
         fail cells: 49193 cells (at most 45000), buffers and ties aside
   figures: synth_cells=50915

4. Paths of the top
-------------------

Two paths of the top were registered for the strip. The prompt-copy FIFO's
two heads are now registers that take the copies behind them after each
pop (f76eab4); with a read multiplexer in front, the delayed merge's lane
registers were 0.61 ns short at placement. The counter increments now leave
registers (8c49705); they crossed the strip from the record output to the
counters in the cycle of a record's handshake, -3.14 ns in a plan that held
the prompt path at the east end. Both keep every output cycle by cycle, and
the bench passes.

At placement of the top of c0e6a8e every clock-gate enable meets the clock
with 1.09 ns or more (at the slow corner with scan, clock gates, OCV and
uncertainty), where release 1.2's worst paths ran into the gates of the
delayed resolver's banks. The worst path of the top runs from the
configuration to a place's start index in the delayed window, -0.16 ns,
within 5% of the period.

5. Strip
--------

The prompt window took its singles from the window stage 2.6 mm west of it,
and its pair tests missed the clock by up to 0.62 ns at placement with the
delayed window of step 10 of the first reduction. The window stage now
stands east of the delayed window, beside the prompt window; the root's
stream reaches it through the stage's registered ready, and its copies go
back west to the delay buffer and the FIFO as plain wires. Every unit but
the delayed window then met the clock at placement (with the first
reduction's unit, worst -0.63 ns inside it). A band is now sized for at least
20,000 um2 of padded area, since the window stage's 251 cells, grown by
repair, did not legalize in a band of 32 um.

With the unit of c0e6a8e the plan puts the bands at 70.3% of their free
room (release 1.2: 57.5%).

.. code-block:: text

   delayed_groups    17883 cells  296767 um2  band 1972.80 to 3031.20 um
   window_stage        257 cells    9776 um2  band 3031.20 to 3098.88 um
   prompt_window      3745 cells   83954 um2  band 3098.88 to 3378.72 um

Global routing first left one edge two tracks over its capacity at the
north-east corner of macro lo. The south pins stand under that macro, and
all their wires turned round its corner, beside the delayed window's. A
keep-out 30 um off the corner in place of 20 gave eight edges over, and the
macro's edge on a global-route cell edge three. The macros now end west of
the south pin row, 303 um further west than before (a0d12c3), and global
routing leaves no edge over.

The fences were then chosen from the runs below, all on the RTL of c0e6a8e
and later (no layout input of the partition changed). Tree and route are the
worst setup slack after the clock tree and after routing, at the slow
corner.

==========================================  ==========  =========  =========  =================  ==========
Fences                                      Placement   Tree       Routed     Global route       Measure
==========================================  ==========  =========  =========  =================  ==========
Delayed window and both paths open         -0.11 ns    -0.45 ns   -1.44 ns   0 edges over       4 misses
Prompt path held in one joined fence        +0.07 ns    -0.56 ns   not run    117 edges over     1 miss
Prompt window held alone                    -0.13 ns    -0.29 ns   not run    failed, congested  0 misses
Delayed window held alone                   +0.02 ns    -0.51 ns   -1.42 ns   0 edges over       1 miss
==========================================  ==========  =========  =========  =================  ==========

The two rows of held prompt path fences were run with the macros at their earlier
place. The last is kept (347b791). In the open fence the placer put the
delayed window east of the window stage and the prompt window 700 um west
of it. Held in its band, the delayed window stands west of the window stage,
and the strip measure has one miss left:

.. code-block:: text

   MISS csu_top: stream window_stage to prompt_window 305.2 um, limit 289 um (figure 191)

Detailed routing ends with no violation. After routing the delayed window
misses the clock by 1.42 ns, and by 1.35 ns with extracted parasitics, every
failing endpoint inside it (the places' pair bits, counts and start index).
The ECO stage does not close that: its incremental global route leaves 36
edges over the adjusted capacity, and it stops there.

.. code-block:: text

   ECO: worst setup -1.351 ns against 0.20, worst hold -0.009 ns against 0.03, 0 slew and 1 load misses
   ECO: global route leaves 36 gcell edges over the adjusted capacity

Release 1.2 went from +0.41 ns at placement to -0.33 ns after routing and
closed at +0.091 ns with the ECO stage (R15). The delayed window therefore
needs about 1.2 ns more margin after routing, in its RTL.


6. Timing after routing
-----------------------

The delayed window's step decided every place's gain, close and entry from
the lanes in one cycle, and with the unit spread over 1.1 mm of strip those
paths missed by 1.42 ns after routing. In df2d59f the window keeps its own
copy of the configuration and of hold, a cycle late, the next prompt copies
after the step's first and second prompt copy are registered from the
queue's next state, each possible turn of the step's copy is tested from
registers and the step only picks the results, and the place pointers are
one-hot. The unit alone grows to 17,938 cells and 2,533 registers, and the
size check counts 47,120 of the top's own cells.

The sign-off command's RTL reader took the prompt queue, the copy slots and
the places, arrays written in generate blocks under a clock gate each, as
memories with several write clocks that it cannot map, so its rtl check
could not run. Each entry now has local registers (4e5e86e).

The ECO stage's incremental global route read the routed top's detailed
wires against the router's reserve of tracks and stopped with 36 to 40
edges over it. The top's ECO now judges its global route against the full
tracks (76b4e8b); the partition keeps its reserve, and its ECO stage gives
the same database.

=====================  ==========  =========  =========  ==========================  ==========
Top                    Placement   Tree       Routed     ECO stage                   Final
=====================  ==========  =========  =========  ==========================  ==========
c0e6a8e                +0.02 ns    -0.51 ns   -1.42 ns   stopped, 36 edges over      not run
df2d59f                +0.41 ns    -0.19 ns   -0.38 ns   -1.23 ns before, routed     +0.104 ns
4e5e86e, 76b4e8b       +0.41 ns    -0.19 ns   -0.80 ns   -1.11 ns before, routed     -0.210 ns
=====================  ==========  =========  =========  ==========================  ==========

Setup slack is at the slow corner. Thirteen further variants of the unit's
step logic all placed between +0.23 and +0.41 ns and reached the clock tree
between -0.17 and -0.43 ns, but after routing they spread from -0.31 to
-1.81 ns, and three stopped on global-route overflow near the delayed merge.
The route stage's repair and second global route moved the slack by 0.17
to 1.2 ns against its first global route for changes of a few cells; the
cause was not found. The best variant (-0.31 ns routed) routed at -1.29 ns
once its arrays had local registers, and its final missed by 0.52 ns, so it
was not kept. The top of df2d59f ran its ECO stage with
release 1.2's reserve, which then read one edge over and went on, and its
final hold was +0.077 ns at the fast corner. The local registers of
4e5e86e changed no logic, but the routed result moved by 0.42 ns, and its
final misses by 0.21 ns inside the delayed window (``later``, ``used``,
``state``, ``pairs``), with hold +0.100 ns.

The final top of 76b4e8b with the cells of each main unit coloured is shown
below (drawn by ``flow/picture_units.tcl`` from the final DEF). Clock-tree
and repair buffers stay grey.

.. image:: pictures/r18_top_strip.png
   :width: 100%
   :alt: final top strip of release 2.0 with its units marked

7. Sign-off function groups
---------------------------

The sign-off command's function groups at c0e6a8e:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     4 of 4 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

Two cases were added for the survivors in the new unit (fbd8739).
``copy_between_waiting`` takes a copy on lane A whose place lies between two
waiting copies (mutant 28: ``delayed_records`` 3 against 9), and
``dropped_releaser`` releases a copy by a prompt single that the full
prompt-copy FIFO drops, with nine groups open (mutant 1: ``group_drops`` 1
against 0). The groups at fbd8739:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 129 s
   PASS  coverage     4 of 4 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 357 s
   figures: bench_singles_per_kcycle=1000

The first reduction's own differential testbench showed that a tie rule of
policy 2 changed from ``>`` to ``>=`` passed all twelve bench runs. The case
``equal_sums_policy2`` (6 groups at equal sums) was then added for the unit
kept. It fails each of four tie faults made by hand in the evaluator (the
copy's best partner, the pairs before the copy, the prompt pairs ahead of
the copy and those behind it) and passes the RTL, and all twelve runs pass.

27 of the 30 mutants of the draw are caught or hang. The three survivors are
release 1.2's: ``csu_window`` line 170, ``csu_resolve`` line 163 and
``csu_delay_buffer`` line 124 (R17, section 6), and top mutant 108 survives
in the control draw as before.


8. Sign-off of the top
----------------------

The whole sign-off of ``csu_top`` ran on the build of 76b4e8b, whose final
layout the ECO stage made (60 minutes with eight jobs, most of it DRC):

.. code-block:: text

   PASS  placement, grid, equiv, antenna, bench, crossings, parasitics, electrical,
         corners, macros, lvs, routing, constrained, clocks, exceptions, sdc,
         power, coverage, gatesim, ir, rtl, mutants, drc, lock, design, structure
   FAIL  slack        44 of 45 items passed
           fail setup/func/slow_1p08V_125C: -0.12159 ns (at least 0),
           u_delayed_groups.after_first_ts[0]$_DFF_P_/Q to u_delayed_groups.used[2]$_DFF_PP0_/D;
           43 of 21843 endpoints miss, by 1.374 ns in all
   ERROR rebuilt      there is no file .../handoff/lef/csu_top.lef
   FAIL  levels       csu_part: its sign-off report predates the release 2.0 RTL
   FAIL  goals        3 of 4 items passed: setup_slack_ns -0.12159 (at least 0.148)
   FAIL  record       9 of 16 items passed (figures of release 1.2)
   OPEN  size         47120 cells (at most 45000)
   SIGNOFF FAIL csu_top (not signed off): 26 passed; failed: slack, rebuilt, levels, goals, record; open: size

The hand-off views of the top were not built for this layout, the
partition's sign-off was not run again on this commit, and ``record`` holds
release 1.2's figures, so those three fail as expected before a release
run. Hold is +0.100 ns at the fast corner, which meets the goal of +0.093
ns, and DRC and LVS are clean.

The figures against release 1.2 (R15, sign-off of df83ec6) are listed
below.

=====================================  ===============  ===============
Figure                                 Release 1.2      76b4e8b
=====================================  ===============  ===============
Top setup, slow                        +0.091 ns        -0.122 ns
Top hold                               +0.099 ns        +0.100 ns
Top power at the workload              180.04 mW        190.97 mW
Top routed wire length                 4,207,800 um     4,575,700 um
Top cell area                          1,068,900 um2    1,193,068 um2
Top's own cells after synthesis        42,892           47,120
Timed endpoints                        43,351           48,059
Strip bands at the floorplan           57.5%            70.3%
=====================================  ===============  ===============

The power rises by 10.93 mW. By the sign-off's power of each instance, the
delayed window takes 12.15 mW against 5.36 mW for release 1.2's delayed
window and resolver (+6.79 mW), the clock tree, repair buffers and other
unnamed cells 26.15 mW against 23.04 (+3.11 mW, for 1,114 more registers),
and the prompt-copy FIFO 3.20 mW against 2.02 (+1.17 mW, its registered
heads). Every other unit moves by 0.3 mW or less, and the macros by none.
The wire rises by 8.7% with the larger delayed window and the window stage's
stream, which now runs 2.5 mm from the root; the wire was not split by unit.

9. Not run or left open
-----------------------

- ``cells``: 47,120 of the top's own cells against 45,000, in
  ``signoff/pending``. The second architecture is the cheapest built.
- Setup: the final top of 76b4e8b misses by 0.122 ns at sign-off inside
  the delayed window, against the goal of +0.148 ns. The routed slack of the
  delayed window moves by up to 1.2 ns between RTL changes of a few cells,
  for a cause not found.
- The strip measure reports the prompt window 305 um from the window stage
  against a limit of 289 um.
- Not run on release 2.0: the hand-off views of the top, the partition's
  sign-off on this commit, scan shift through the chains, flat timing and
  skew across both levels, and ``make signoff`` or ``make release`` from a
  clean checkout. The RTL is not frozen.
- The delayed window's window test is exact for time differences below
  about 2^31 - 2^15 ticks; groups close at every restart, so no comparison
  spans one, which is reasoned, not proved.
