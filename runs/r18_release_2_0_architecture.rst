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

The routed top of 347b791 with the cells of each main unit coloured is shown
below (drawn by ``flow/picture_units.tcl`` from the route stage's DEF).
Clock-tree and repair buffers stay grey.

.. image:: pictures/r18_top_strip.png
   :width: 100%
   :alt: routed top strip of release 2.0 with its units marked

6. Sign-off function groups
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


7. Not run or left open
-----------------------

- ``cells``: 49,193 of the top's own cells against 45,000, in
  ``signoff/pending``. The second architecture is the cheapest built.
- Timing: the delayed window misses the core clock by 1.35 ns after routing,
  and the ECO stage stops. The final layout, the views, gate-level
  simulation, equivalence, power, scan shift and every layout group of
  sign-off were not run on release 2.0.
- The strip measure reports the prompt window 305 um from the window stage
  against a limit of 289 um.
- The delayed window's window test is exact for time differences below
  about 2^31 - 2^15 ticks; groups close at every restart, so no comparison
  spans one, which is reasoned, not proved.
- Sign-off of either level on release 2.0 was not run.
