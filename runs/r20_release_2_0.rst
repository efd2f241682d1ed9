.. ----------------------------------------------------------------------------
.. r20_release_2_0.rst : release 2.0, delayed grouping and top timing
.. ----------------------------------------------------------------------------

R20 Release 2.0
===============

1. Cause and fix
----------------

R19 left the final top of release 2.0 0.073 ns short of the clock at
sign-off, in the prompt window, against the goal of +0.148 ns, with hold at
+0.078 ns against +0.093 ns, and the top's manufacturability rules report
failing on clock trunk wires below Metal4. This run made three changes and
laid the top out again on the same partition, outline and delayed-window
RTL. Each trial ran from the working tree that became the commit it names,
on the branch ``release-2.0``, with four layout threads a run and up to
three runs side by side.

* The copy FIFO's entries (``rtl/csu_copy_fifo.sv``) are loaded through one
  clock gate for every seven or eight of their 73 registers, ten gates an
  entry, in place of one gate an entry (9dd7551). A gate now drives its
  registers directly, so the entries' clock nets are leaf nets and carry no
  trunk rule. With one gate an entry the tree builder put a tree of about
  300 um of trunk below each gate, and the router left parts of those trunks
  on Metal2 and Metal3 among the neighbouring trees (R19, section 7). The
  worst hold ends of R19, scan links between entries on different gated
  trees, went with them.
* The route stage's repair left strings of up to six buffers with one load
  each on the worst paths, which the ECO stage only sized up (0.74 ns of the
  worst path of 925126f, ``fanout57168`` to ``fanout57222``). The ECO stage
  now removes every buffer of such a string but the last where its setup
  slack is under 0.3 ns, and setup repair sizes what is left (2302fe8). On
  the routed top of 925126f alone that took the flow's final slack from
  -0.105 to -0.018 ns.
* The top's placement, clock tree, route and ECO stages run the router's
  repairs at high effort (912aeb1 and c5acb3b); the frozen partition keeps
  the default. The placement of the top is the same at both efforts (equal
  DEF), so the gain lies in the repairs after the tree and after routing.

2. Layout of the release commit
-------------------------------

The table gives the worst slack after each stage of the top at the slow
corner by the flow's own estimates, and extracted from the ECO stage on.

==========================  ==========  =========  ====================
Stage                       Setup       Hold       Note
==========================  ==========  =========  ====================
Clock tree                  -0.185 ns   +0.295 ns
Global route                +0.126 ns   +0.265 ns
Route stage, repaired       -0.386 ns   +0.315 ns
ECO round 1, at start       -0.350 ns   -0.076 ns  extracted, fast hold
ECO round 1, after          +0.244 ns   +0.101 ns  fast hold
ECO round 2                 +0.244 ns   +0.101 ns  no miss, layout kept
Final, slow corner          +0.244 ns   +0.318 ns  extracted
Final, fast corner          +1.542 ns   +0.101 ns  extracted
==========================  ==========  =========  ====================

The first ECO round removed four buffers of strings, resized or placed 210
cells and rerouted 195 nets; its incremental global route left no edge over
capacity, the router's checker found no violation, and no trunk net was off
Metal4 and Metal5. Each partition's latest register lay 0.018 to 0.034 ns
ahead of the top's latest flip-flop, so no buffer was added ahead of a
partition. Synthesis counts 48,577 cells for the whole top with the
partitions as black boxes (R19: 48,181); the ten gates an entry of the copy
FIFO add 144 gates and take the place of the trees below the sixteen.

3. Trials not kept
------------------

Each was laid out to the end on the same partition and synthesis settings.

==================================================  ==========  ===========================================
Trial                                               Final       Note
==================================================  ==========  ===========================================
Copy FIFO gates and strings, default effort         stopped     ECO global route 5 edges over
As above, partner select changed                    stopped     ECO global route 10 edges over
As above, twelve edges allowed, two ECO rounds      -0.349 ns   worst at the resolver's bank gates
Partner select changed, high effort                 +0.188 ns   strip measure misses, 316.9 um
Release commit: gates, strings, high effort         +0.244 ns   kept
==================================================  ==========  ===========================================

The changed partner select chose lane 0's partner from its pair compares
alone and cleared it when the single did not join, to keep the far compare
against ``newest_ts`` off the select, the worst path of R19. At high effort
it met the clock at sign-off (+0.234 ns setup and +0.101 ns hold, slack and
electrical groups alone), but the placer then put the prompt window
316.9 um from the window stage against the plan's limit of 289 um. The
earlier select met the clock with more margin at high effort, so the change
was taken back (1425625). The ECO stage's limit of three edges one track
over capacity in its incremental global route was raised to twelve for the
third row only, and is three again in the release commit.

4. Strip and rules
------------------

The placed top of the release commit meets the strip plan (``make
measure-strip`` in the ``make signoff`` run of section 5):

.. code-block:: text

   stream root to window_stage           figure   2490  placed  2446.7  limit   3162 um
   stream window_stage to prompt_window  figure    191  placed   257.6  limit    289 um
   stream window_stage to delayed_groups figure    594  placed   735.0  limit    792 um
   stream prompt_resolve to record_out   figure    227  placed   138.4  limit    334 um
   stream delayed_groups to record_out   figure   1258  placed  1167.6  limit   1622 um
   measure csu_top: 0 misses against the plan

The manufacturability rules reports of both levels count no breach, where
R19's top counted 126 clock trunk shapes below Metal4:

.. code-block:: text

   rules csu_part: 0 breaches (clock 0, padding 0, reserved 0)
   rules csu_top: 0 breaches (clock 0, padding 0, reserved 0)

The final top with the cells of each main unit coloured, drawn by
``flow/picture_units.tcl`` from the final DEF:

.. image:: pictures/r20_top_strip.png
   :width: 100%
   :alt: final top strip of release 2.0 with its units marked

5. Sign-off
-----------

``make handoff`` and then ``make signoff`` ran on a clean clone of c4862d6
beside the locked limits: both levels to GDS in 5 minutes, then the whole
sign-off of each level with ``--record``, which wrote ``runs/signoff.csv``,
and the project's own scripts, all of which passed, in 98 minutes. The two
levels' views equal the committed ones, and the top's final slack equals
that of the trial build of the same inputs to the picosecond. The top's DRC ran the kit's extra rules, one
deck of which took 58 minutes on one core. The commit b3774ae adds that
record to c4862d6 with the pending row's new count, and changes no input of
the build.

.. code-block:: text

   csu_part  PASS   lock, rebuilt, design, size, placement, structure, grid,
                    antenna, crossings, equiv, lvs, parasitics, corners,
                    electrical, slack, macros, power, coverage, bench,
                    exceptions, constrained, clocks, rtl, sdc, ir, routing,
                    gatesim, mutants, drc, goals
             N/A    frozen, levels, faults, record
             SIGNOFF PASS csu_part: 30 passed
   csu_top   PASS   lock, rebuilt, design, structure, equiv, placement, grid,
                    antenna, parasitics, electrical, corners, slack,
                    crossings, routing, bench, coverage, lvs, rtl, power,
                    macros, clocks, exceptions, constrained, sdc, gatesim, ir,
                    mutants, drc, levels, goals
             OPEN   size  fail cells: 46760 cells (at most 45000)
             N/A    frozen, faults, record
             SIGNOFF OPEN csu_top (not signed off): 30 passed; open: size
   figures: synth_cells=48571 cell_area_um2=1.165e+06 wire_length_um=4.2207e+06
            power_mw=191.59 setup_slack_ns=0.26612 hold_slack_ns=0.1009

The own scripts after it gave:

.. code-block:: text

   scan shift: all 4 chains passed (partition), all 20 chains passed (top)
   scan shift: the cut in chain 1 was caught
   reset check: PASS
   flat func slow: setup 0.244 ns, hold 0.294 ns, core_clk skew 0.400 ns over 30611 flip-flops (limit 0.6)
   flat func fast: setup 1.571 ns, hold 0.067 ns, core_clk skew 0.162 ns over 30611 flip-flops (limit 0.6)
   measure csu_part: 0 misses against the plan
   measure csu_top: 0 misses against the plan
   summary: 12 PASS, 0 failed of 12 judged lines, rule inserted
   statistics run failed the merged grouping, as it must

``make release`` ran on a second clean clone beside the locked limits. It
was cloned at c4862d6 and built both levels and the hand-off into an empty
folder while ``make signoff``'s top sign-off ran its DRC; it was held
stopped for 11 minutes as its own sign-off began, so that one sign-off ran
at a time, and the clone was moved to b3774ae before it went on. The two
commits differ in ``runs/signoff.csv``, the reason text of the pending row,
the specification and a picture. A first release clone, started too early,
was ended when its sign-off began beside the other and replaced by this
one. ``make signoff``'s own scripts ran beside the release's partition
sign-off for its first seven minutes.

.. code-block:: text

   csu_part  SIGNOFF PASS csu_part: 31 passed; not applicable: frozen, levels, faults
             (record 16 of 16 items passed; mutant 108 survives, as in release 1.2)
   csu_top   PASS   lock, rebuilt, design, structure, placement, equiv, antenna,
                    crossings, parasitics, electrical, corners, slack, drc, lvs,
                    grid, routing, bench, power, coverage, macros, ir, gatesim,
                    rtl, exceptions, constrained, clocks, sdc, mutants, levels,
                    goals, record
             FAIL   size  fail cells: 46760 cells (at most 45000) [open: 46,760
                          cells of the top's own against 45,000 at 1425625 (R20) ...]
             SIGNOFF FAIL csu_top (not signed off): 31 passed; failed: size;
                          not applicable: frozen, faults
   figures: synth_cells=48571 cell_area_um2=1.165e+06 wire_length_um=4.2207e+06
            power_mw=191.59 setup_slack_ns=0.26612 hold_slack_ns=0.1009

The release bars fail an open item, so the top's one pending row, the size
check's ``cells``, gives SIGNOFF FAIL on that item alone; every figure
equals the recorded one (``record``, 16 of 16). At a release of over 10,000
cells the DRC leaves out the kit's extra rules, which ``make signoff`` ran
and passed on the same layout. The make target stops at the failed
sign-off, so its own scripts and pictures were run after it in the same
clone (``make own-checks release-pictures``):

.. code-block:: text

   scan shift: all 4 chains passed; all 20 chains passed; the cut in chain 1 was caught
   reset check: PASS
   rules csu_part: 0 breaches (clock 0, padding 0, reserved 0)
   rules csu_top: 0 breaches (clock 0, padding 0, reserved 0)
   measure csu_part: 0 misses against the plan
   measure csu_top: 0 misses against the plan
   flat func slow: setup 0.244 ns, hold 0.294 ns, core_clk skew 0.400 ns over 30611 flip-flops (limit 0.6)
   flat func fast: setup 1.571 ns, hold 0.067 ns, core_clk skew 0.162 ns over 30611 flip-flops (limit 0.6)
   hand-off SDC check: every view passed; each bad copy caught
   summary: 12 PASS, 0 failed of 12 judged lines, rule inserted, 113 s with 4 jobs
   statistics run failed the merged grouping, as it must

Each own script's bad case failed as it must. The release's unit pictures
equal those of ``make signoff``.

6. Against release 1.2
----------------------

The figures of the release commit are listed against release 1.2 (R15).
Setup and hold are the sign-off's worst slack of the top in ``func`` mode,
skew the flat ``core_clk`` spread over both levels.

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 2.0
=====================================  ===============  ===============
Top setup, slow                        +0.091 ns        +0.266 ns
Top setup, fast                        +1.632 ns        +1.546 ns
Top hold, slow                         +0.300 ns        +0.326 ns
Top hold, fast                         +0.099 ns        +0.101 ns
Core-clock skew, flat, slow            0.393 ns         0.400 ns
Core-clock skew, flat, fast            0.175 ns         0.162 ns
Top power at the workload              180.04 mW        191.59 mW
Top routed wire length                 4,207,800 um     4,220,750 um
Top cell area                          1,068,900 um2    1,165,030 um2
Top's own cells after synthesis        42,892           46,760
Timed endpoints                        43,351           48,347
Strip utilization at the floorplan     54.5%            62.0%
Strip bands at the floorplan           57.5%            70.7%
Global-route overflow, route stage     0                0
DRC violations                         0                0
ECO stage: new, resized, moved cells   187              210
ECO stage: partition clock buffers     0                0
Partition, every figure and view       release 1.0.1    unchanged
=====================================  ===============  ===============

The setup goal of +0.148 ns and the hold goal of +0.093 ns are met. The
power rises by 11.55 mW. By the sign-off's power of each instance the top's
own cells take 76.27 mW and the four partitions 115.32 mW, as in release
1.2. The delayed window takes 12.12 mW against 5.36 mW for release 1.2's
delayed window and resolver (+6.76 mW); the clock tree, repair buffers and
other cells without a unit's name 26.32 mW against 23.04 (+3.28 mW, for
about 1,100 more registers and the copy FIFO's 144 added gates); and the
prompt-copy FIFO 3.61 mW against 2.02 (+1.59 mW: its registered heads, 1.17
mW in R18, and the clock pins of its 160 gates). Every other unit moves by
0.3 mW or less, and the macros by none.

The wire rises by 12,950 um (0.3%). ``scripts/wire_by_unit.py`` splits the
routed wire of each top by unit: a net counts for the unit of most of its
cells, registers by their names and other cells by the units that their
nets lead to. On the top of release 1.2, built again from ``v1.2`` on the
same partition, it sums to 4,207,805 um, which equals R15's figure, and on
the release commit to 4,220,749 um. The units of the delayed path take
264,000 um more and the prompt window 219,000 um less:

=====================================  ============  ============  ===========
Unit                                   Release 1.2   Release 2.0   Change
=====================================  ============  ============  ===========
Delayed window and resolver            850,180 um    1,114,207 um  +264,027 um
Window stage                           103,637 um    196,851 um    +93,214 um
Prompt-copy FIFO                       392,046 um    465,309 um    +73,263 um
Root node                              109,118 um    165,084 um    +55,966 um
Configuration copy                     159,543 um    188,493 um    +28,950 um
Delay buffer                           295,358 um    309,740 um    +14,382 um
Record output                          430,535 um    407,736 um    -22,799 um
Prompt resolver                        247,705 um    214,580 um    -33,125 um
Merge nodes a and b, strip stages      509,218 um    430,548 um    -78,670 um
Counters                               233,058 um    156,383 um    -76,675 um
Delayed merge                          169,759 um    89,655 um     -80,104 um
Prompt window                          639,164 um    419,875 um    -219,289 um
APB registers and resets               68,482 um     62,288 um     -6,194 um
=====================================  ============  ============  ===========

The delayed window of release 2.0 spans 1.1 mm of strip and reads the
window stage's stream, the configuration copy and the prompt-copy FIFO's
heads from registers of its own, which accounts for its own rise and those
of the window stage, the FIFO and the configuration copy. The prompt window
stands beside the window stage in release 2.0 (257.6 um between their
centres), where release 1.2 put it about 2.6 mm away, so its wire falls.

7. Statistics
-------------

The statistics run of the reference model (``make statistics``, 32 blocks
of 20,000 singles a line) judges every policy over the operating range.
The merged grouping of release 1.x fails it, and the grouping of release
2.0 passes it, the RTL matching the model record by record in every bench
run:

.. code-block:: text

   release 1.x, merged grouping (the full run with --rule merged)
   policy 0  rate 0.1350  width  8  offset  64  1.08 a window  prompt   36397  delayed    4463  diff -31934  bound    789  left out 0/0/0 (0.000%)  FAIL
   policy 1  rate 0.1350  width  8  offset  64  1.08 a window  prompt  546406  delayed  481784  diff -64622  bound   2774  left out 0/0/0 (0.000%)  FAIL
   policy 2  rate 0.1350  width  8  offset  64  1.08 a window  prompt  133905  delayed  158634  diff +24729  bound    873  left out 0/0/0 (0.000%)  FAIL
   policy 0  rate 0.1350  width  4  offset  32  0.54 a window  prompt   68043  delayed   19816  diff -48227  bound   1296  left out 0/0/0 (0.000%)  FAIL
   policy 1  rate 0.1350  width  4  offset  32  0.54 a window  prompt  302206  delayed  318403  diff +16197  bound   3504  left out 0/0/0 (0.000%)  FAIL
   policy 2  rate 0.1350  width  4  offset  32  0.54 a window  prompt  138319  delayed  159445  diff +21126  bound   1210  left out 0/0/0 (0.000%)  FAIL
   policy 0  rate 0.0338  width  8  offset  64  0.27 a window  prompt   70440  delayed   37256  diff -33184  bound   1041  left out 0/0/0 (0.000%)  FAIL
   policy 1  rate 0.0338  width  8  offset  64  0.27 a window  prompt  143421  delayed  151163  diff  +7742  bound   1721  left out 0/0/0 (0.000%)  FAIL
   policy 2  rate 0.0338  width  8  offset  64  0.27 a window  prompt   99329  delayed  112418  diff +13089  bound   1009  left out 0/0/0 (0.000%)  FAIL
   policy 0  rate 0.0338  width 32  offset 256  1.08 a window  prompt   38733  delayed    4691  diff -34042  bound    729  left out 0/0/0 (0.000%)  FAIL
   policy 1  rate 0.0338  width 32  offset 256  1.08 a window  prompt  528179  delayed  451732  diff -76447  bound   4273  left out 0/0/0 (0.000%)  FAIL
   policy 2  rate 0.0338  width 32  offset 256  1.08 a window  prompt  135824  delayed  156972  diff +21148  bound    961  left out 0/0/0 (0.000%)  FAIL
   summary: 0 PASS, 12 failed of 12 judged lines, rule merged, 66 s with 4 jobs

   release 2.0
   policy 0  rate 0.1350  width  8  offset  64  1.08 a window  prompt   36397  delayed   36918  diff   +521  bound   1182  left out 0/0/477 (0.075%)  PASS
   policy 1  rate 0.1350  width  8  offset  64  1.08 a window  prompt  546406  delayed  545829  diff   -577  bound   3210  left out 0/0/477 (0.075%)  PASS
   policy 2  rate 0.1350  width  8  offset  64  1.08 a window  prompt  133905  delayed  134371  diff   +466  bound   1511  left out 0/0/477 (0.075%)  PASS
   policy 0  rate 0.1350  width  4  offset  32  0.54 a window  prompt   68043  delayed   68333  diff   +290  bound   1795  left out 0/0/9 (0.001%)  PASS
   policy 1  rate 0.1350  width  4  offset  32  0.54 a window  prompt  302206  delayed  302478  diff   +272  bound   3128  left out 0/0/9 (0.001%)  PASS
   policy 2  rate 0.1350  width  4  offset  32  0.54 a window  prompt  138319  delayed  138878  diff   +559  bound   1971  left out 0/0/9 (0.001%)  PASS
   policy 0  rate 0.0338  width  8  offset  64  0.27 a window  prompt   70440  delayed   70141  diff   -299  bound   1140  left out 0/0/0 (0.000%)  PASS
   policy 1  rate 0.0338  width  8  offset  64  0.27 a window  prompt  143421  delayed  143272  diff   -149  bound   1853  left out 0/0/0 (0.000%)  PASS
   policy 2  rate 0.0338  width  8  offset  64  0.27 a window  prompt   99329  delayed   98916  diff   -413  bound   1419  left out 0/0/0 (0.000%)  PASS
   policy 0  rate 0.0338  width 32  offset 256  1.08 a window  prompt   38733  delayed   38253  diff   -480  bound   1301  left out 0/0/291 (0.045%)  PASS
   policy 1  rate 0.0338  width 32  offset 256  1.08 a window  prompt  528179  delayed  527172  diff  -1007  bound   4460  left out 0/0/291 (0.045%)  PASS
   policy 2  rate 0.0338  width 32  offset 256  1.08 a window  prompt  135824  delayed  135271  diff   -553  bound   1610  left out 0/0/291 (0.045%)  PASS
   summary: 12 PASS, 0 failed of 12 judged lines, rule inserted, 106 s with 4 jobs

8. Cost
-------

The candidates of the Normanton-CSU specification (section 9) were costed
from the first synthesis (R01), and the architecture built was measured by
synthesis:

======================================================  ====================  ===============
Architecture                                            Top's own cells       Range
======================================================  ====================  ===============
Release 1.2 (merged grouping)                           42,892 (R15)          not met
Open delayed groups beside the present window           60,000 to 65,000      met, 16 groups
One evaluator at each copy's place                      52,000 to 56,000      met
Delayed groups sharing the prompt copies' entries       48,300 to 53,700      met, 9 groups
First architecture built, sums in every place           57,098 (R17)          met
Second architecture, pair bits and one evaluator        47,120 (R18)          met
Release 2.0 (second architecture, R19 and R20)          46,760                met
======================================================  ====================  ===============

The size check's bar is 45,000, so ``cells`` stays open in
``signoff/pending`` with this derivation.

9. Mutants
----------

The draw of the release commit leaves six survivors in the top, four over
all modules and two in control logic, against the bars of four and six:

.. code-block:: text

   survivor 3 (all): rtl/csu_window.sv:170: 'count < 5'd2' stuck at 0
   survivor 5 (all): rtl/csu_resolve.sv:163: u_prompt_resolve.track_i is never reset
   survivor 22 (all): rtl/csu_delayed_groups.sv:686: '3'(t) < judge_count' stuck at 1
   survivor 23 (all): rtl/csu_delayed_groups.sv:192: u_delayed_groups.holding stuck at 0
   survivor 105 (control): rtl/csu_delayed_groups.sv:441: holding stuck at 0 in '!holding'
   survivor 109 (control): rtl/csu_cfg_sync.sv:100: u_cfg_sync.apb_ready stuck at 1

No test was added, and none is proved equivalent. Survivors 3, 22, 23 and
105 are those of R19 (105 was 106) and keep its reasoning. Mutant 5 removes
the reset of the resolver's ``track_i``, which is read only while
``track_valid`` is set, and that is first set together with a load of
``track_i``, so no output can show it. Mutant 109 is release 1.2's top
mutant 108, which clears the reload one pclk edge earlier, within the
interface specification's 16-pclk bound. The partition's draw leaves
mutant 108 as in release 1.2.

10. Not run or left open
------------------------

- ``cells``: 46,760 of the top's own cells against 45,000, in
  ``signoff/pending``.
- The six surviving mutants of section 9 are reasoned, not proved.
- The power and wire of release 2.0 exceed release 1.2's, which were goals
  of release 1.2 against release 1.0.1; the causes are those of section 6.
- The trials of section 3 were judged by the flow's final timing alone,
  except the changed partner select, which the slack and electrical groups
  judged at +0.234 ns.
