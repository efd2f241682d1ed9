.. ----------------------------------------------------------------------------
.. r15_release_1_2.rst : release 1.2, top strip placed along its data
.. ----------------------------------------------------------------------------

R15 Release 1.2
===============

1. Cause and fix
----------------

Release 1.0.1 placed the strip without a plan. Node b, both strip stages
and the root stood under ``u_part0`` and ``u_part1`` (R13), so the stream
of ``u_part3`` ran about 2.5 mm west to its node and the merged stream ran
back east to the windows. The top's ``core_clk`` tree was balanced on
placement estimates that read the top's registers 0.34 ns early, and the
ECO stage moved each partition's branch with two or three buffers.

Release 1.2 places the top again on the same outline, RTL and partition.

* The floorplan script (``flow/strip_plan.tcl``) finds each unit's cells by
  hierarchical name and gives the units bands west to east in the order of
  the data, node b and strip stage 1 a north lane under the partitions'
  stream pins, and the delay-buffer macros a place under the copy FIFO and
  the delayed merge. The specification's "Top strip" section lists the
  plan.
* The router's global placement holds each fence on its own and weighs no
  net that leaves it. With a hard fence for every unit the wire at
  placement came to 6.77 m against 3.33 m with the same fences open, and to
  4.95 m with only the record output fenced apart from the units east of
  the window stage. The units east of the window stage therefore share one
  fence that global placement leaves open; the small fences hold the rest.
  The fences go after legalization, since repair buffers are kept out of
  them.
* The top's tree stage reads ``flow/estimates.tcl``: the kit's via
  resistances and a Metal5 capacitance fitted to the extracted trunk. On
  release 1.0.1's routed top the estimate then read the top's registers
  0.031 ns short of extraction, where the platform's values read them
  0.359 ns short (mean over 8,737 registers). The ECO stage's partition
  alignment found every partition within 0.07 ns of the top's latest
  flip-flop and added no buffer.
* The router reads port-budget paths worse than OpenSTA because it times an
  output budget against its reference register as against a capture clock.
  No setting of the router changes that (section 6).

2. Floorplan at placement
-------------------------

The plan was judged at placement and global route, by the unit picture, the
congestion report and the worst paths, before detailed routing. The runs
below placed the same netlist on the same plan. HPWL is that of the
legalized global placement, or after the placement stage's repair where the
row says so.

================================================  =======  ==================================
Layout                                            HPWL     Note
================================================  =======  ==================================
Release 1.0.1, after repair (R13)                 4.15 m   setup +0.41 ns
A hard fence for every unit                       6.77 m   the placer weighs no net that
                                                           leaves a fence
No fence                                          3.08 m   no plan
Units started in their bands, then no fence       3.65 m   half the cells left their bands
Units east of the window stage in one fence       3.40 m   order close to the plan
Record output in a fence apart from these         4.90 m   rejected
Delayed merge in a fence apart, after repair      5.11 m   routes over capacity, rejected
Release 1.2, after repair                         4.04 m   setup +0.41 ns
================================================  =======  ==================================

Three global routes of the top failed before the release layout and were
mended in the floorplan: cells left by the placer in the channel under
``u_part0`` (channel now without cells), strip logic legalized into the
margins beside ``u_part0`` (margins now without cells), and the wires from
the west units crossing above the macros where these began at the window
stage (66 edges; macros now centred under the copy FIFO and the delayed
merge). The east corner of the macros overflowed once as well, and cells now
keep 20 um further off both corners. Starting the open units in their bands
gave overflows of 3 to 8 edges at the macros' east end and between them, and
was taken back.

The stream lengths that the plan gives, and those of the legalized global
placement of release 1.0.1 (measured against the release 1.2 plan's unit
cells, which have the same names) and of release 1.2, are listed below in
um. A partition's length runs from its stream pins to the centroid of the
first top registers that they reach, and a unit's from centroid to
centroid.

=====================================  ======  ===============  ===========
Stream                                 Plan    Release 1.0.1    Release 1.2
=====================================  ======  ===============  ===========
``u_part0`` to node a                  319     83               274
``u_part1`` to node a                  1,314   1,079            1,269
``u_part2`` to node b                  386     1,618            356
``u_part3`` to node b                  740     2,614            765
Root to window stage                   191     473              136
Window stage to prompt window          2,413   1,494            2,586
Window stage to delayed window         1,617   1,793            1,788
Prompt resolver to record output       280     480              57
Delayed resolver to record output      1,025   559              832
=====================================  ======  ===============  ===========

The unit centroids of release 1.2 west to east, in um, were west 229,
merge_a 482, strip_0 562, root 669, window_stage 780, then delay_merge 1,233,
copy_fifo 1,415 and delay_buffer 1,561 (one rank), delayed_window 2,547 and
delayed_resolve 2,608 (one rank), prompt_window 3,364, record_out 3,423 and
prompt_resolve 3,467 (one rank), and in the north lane strip_1 1,605 and
merge_b 2,823. Every fence's members lay inside it on the legalized global
placement.

3. Clock tree
-------------

The gap between the tree's placement estimate and its extraction was
measured on release 1.0.1's routed top: the clock arrival at its 8,737
registers and at the four partition clock pins, estimated as the tree stage
estimates it and extracted as sign-off extracts it (slow corner, extracted
minus estimated, ns).

=====================================  ======================  =================
Estimates                              Top registers           Partition pins
                                       (least / mean / most)
=====================================  ======================  =================
Platform's values (release 1.0.1)      +0.259 / +0.359 /       +0.046 to +0.077
                                       +0.556
``flow/estimates.tcl``                 -0.036 / +0.031 /       -0.067 to -0.009
                                       +0.134
=====================================  ======================  =================

The trunk's 593 nets, 187 mm routed and 70% of it on Metal5, came to
17.9 pF estimated against 24.4 pF extracted: the estimates price the trunk
by the Metal5 layer value less 10% and ignore its double spacing (0.077
against 0.130 fF/um). They also count vias at 2 ohm where sign-off takes
the kit's 20 ohm, about 11,600 of them on the trunk. The kit's via
resistances took 0.057 ns of the gap, the fitted Metal5 capacitance 0.202
ns and the slow corner's scale of 1.12 the last 0.069 ns. Signal nets keep
their estimates, which take no layer value at placement.

On the release 1.2 top, the ECO stage compared each partition's latest
register with the top's latest flip-flop at sign-off's parasitics and added
no buffer:

.. code-block:: text

   ECO: u_part0 core_clk -0.039 ns ahead of the level's latest flip-flop
   ECO: u_part1 core_clk -0.067 ns ahead of the level's latest flip-flop
   ECO: u_part2 core_clk -0.062 ns ahead of the level's latest flip-flop
   ECO: u_part3 core_clk -0.044 ns ahead of the level's latest flip-flop

The flat core-clock skew came to 0.393 ns at the slow corner and 0.175 ns
at the fast one, against 0.455 and 0.220 ns in release 1.0.1 with the
alignment buffers. The top's own tree is shorter too: its registers are
clocked at 2.245 ns mean at the slow corner against 2.525 ns.

4. Setup goal
-------------

The top's worst setup paths run from ``u_delay_merge.lane_data[*]`` to the
clock gates of ``u_delayed_resolve``'s banks, a clock-gating check behind
about 6.1 ns of logic and wire. Release 1.0.1's flat worst path was of the
same family (+0.113 ns). Three attempts were made to keep the top's +0.148
ns at sign-off.

=============================================  ==================  ========================
Attempt                                        Sign-off setup      Outcome
=============================================  ==================  ========================
ECO stage as in release 1.0.1                  +0.083 ns           first layout
ECO repairs below 0.2 ns, 0.25 ns in hand      +0.096 ns           repair stops at +0.03 ns
Repair's weight of area against period at 20   +0.091 ns           kept, no gain
Delayed merge in a fence of its own            not routed          5.11 m at placement,
                                                                   global routes over
=============================================  ==================  ========================

The repair reported that one percent of the period would cost 15% of area
at this slack, and stopped. The goal stays open in the README.

5. Router's port-budget reading
-------------------------------

The router times an output budget with ``-reference_pin`` as against a
capture clock: for setup from the reference register's early arrival plus
reconvergence credit, for hold from its late arrival less that credit.
OpenSTA and sign-off take the reference register's arrival on the data
path's own side without credit. On release 1.0.1's layouts the partition's
``str_data[35]`` read 95 ps worse for setup and hold alike (reference
arrival early 1.3468, late 1.4885 ns, credit 0.0466 ns), and the top's
``coinc_data[*]`` 148 ps worse. All other paths agreed within about 1 ps.
The router's reconvergence modes, the order of constraints and parasitics,
and its propagated clocks changed nothing, and turning the credit off or
derating the early clock moved register paths by up to 141 ps. The
difference stays, listed in the README.

6. Before and after
-------------------

The sign-off figures of release 1.0.1 (R13) and release 1.2 are listed
below. The stream lengths are those of section 2.

=====================================  ===============  ===============
Figure                                 Release 1.0.1    Release 1.2
=====================================  ===============  ===============
Top setup, slow                        +0.148 ns        +0.091 ns
Top setup, fast                        +1.459 ns        +1.632 ns
Top hold, slow                         +0.316 ns        +0.300 ns
Top hold, fast                         +0.093 ns        +0.099 ns
Core-clock skew, flat, slow            0.455 ns         0.393 ns
Core-clock skew, flat, fast            0.220 ns         0.175 ns
Top power at the workload              180.96 mW        180.04 mW
Top routed wire length                 4,520,670 um     4,207,800 um
Top cell area                          1,049,148 um2    1,068,900 um2
Top's own cells after synthesis        42,892           42,892
Global-route overflow, route stage     0                0
DRC violations                         0                0
ECO stage: new, resized, moved cells   215              187
ECO stage: partition clock buffers     11               0
Partition, every figure and view       release 1.0.1    unchanged
=====================================  ===============  ===============

The wire falls by 6.9%, the power by 0.92 mW, most of it in the top's
clock tree, whose registers are now clocked 0.28 ns earlier. The cell area
grows by 1.9%, from repair buffers on the longer west-to-east paths. The
ECO stage's incremental global route left one edge one track over its
adjusted capacity, which detailed routing closed without a violation.

7. Runs
-------

``make signoff`` ran on a clean clone of df83ec6 beside the locked limits,
in 76 minutes: both levels to GDS, the whole sign-off of each level with
``--record``, which wrote ``runs/signoff.csv``, and the project's own
scripts. Both levels gave SIGNOFF PASS (partition 30 passed, top 31 passed,
``record`` not applicable while recording). The release commit 298c566 adds
that record and the documents to df83ec6 and changes no input of the build.

``make release`` ran on a second clean clone beside the locked limits, in
90 minutes. It was cloned at df83ec6 and built both levels and the hand-off.
Its sign-off was held stopped for 50 minutes as it began, so that one
sign-off ran at a time, and the clone was moved to 298c566 before it went
on; the two commits differ in ``runs/``, ``doc/``, the README files and
nothing that the build reads. The lines of its sign-off are listed below
(the times include the stop).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3000 s
   PASS  electrical   19 of 19 items passed, 3356 s
   PASS  slack        39 of 39 items passed, 3356 s
   PASS  drc          3 of 3 items passed, 3361 s
   PASS  lvs          10 of 10 items passed, 3407 s
   PASS  mutants      2 of 2 items passed, 3550 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_singles_per_kcycle=1000 synth_cells=19663
   die_area_um2=1.4158e+06 core_area_um2=1.4158e+06 cell_area_um2=5.8595e+05
   wire_length_um=1.9022e+06 power_mw=28.834 period_ns=7.41
   setup_slack_ns=0.44918 hold_slack_ns=0.062911 timed_endpoints=27450
   SIGNOFF PASS csu_part: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 280 s
   PASS  slack        45 of 45 items passed, 286 s
   PASS  power        5 of 5 items passed, 508 s
   PASS  drc          3 of 3 items passed, 725 s
   PASS  lvs          11 of 11 items passed, 729 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_singles_per_kcycle=1000 synth_cells=42892
   die_area_um2=8.009e+06 core_area_um2=8.003e+06 cell_area_um2=1.0689e+06
   wire_length_um=4.2078e+06 power_mw=180.04 period_ns=7.41
   setup_slack_ns=0.091121 hold_slack_ns=0.09911 timed_endpoints=43351
   SIGNOFF PASS csu_top: 32 passed; not applicable: frozen, faults

8. Own scripts
--------------

Every own script passed in both runs, and each bad case failed as due. The
lines of the release run are listed below.

.. code-block:: text

   rules csu_part: 0 breaches (clock 0, padding 0, reserved 0)
   rules csu_top: 0 breaches (clock 0, padding 0, reserved 0)
   scan shift: all 4 chains passed
   scan shift: all 20 chains passed
   scan shift: the cut in chain 1 was caught
   reset check: all control outputs known from 100 ns on
   measure csu_part: 0 misses against the plan
   measure csu_top: 0 misses against the plan
   flat func slow: setup 0.051 ns, hold 0.285 ns, core_clk skew 0.393 ns over 29529 flip-flops (limit 0.6)
   flat func fast: setup 1.640 ns, hold 0.067 ns, core_clk skew 0.175 ns over 29529 flip-flops (limit 0.6)
   csu_top_func_slow      setup   0.0512 flow   0.0512  hold   0.3015 flow   0.3015  10 exceptions  passed
   csu_top_func_fast      setup   1.6308 flow   1.6308  hold   0.1008 flow   0.1008  10 exceptions  passed
   strip measure passed the unchanged placed top
   strip measure caught case swapped
   strip measure caught case shifted
   strip measure caught case ranks
   strip measure caught case no_regions
   strip measure caught case unknown_unit
   strip measure refused settings it cannot read

The flat and hand-off setup figures are the router's, which reads the port
paths worse than sign-off (section 5). Continuous integration (``make
check``) passed on df83ec6 from a clean clone with an empty home folder in
15.6 minutes, the strip measure included.

9. Hand-off
-----------

The hand-off folders of the two runs and of the development build hold 30
files each, and their manifests are equal in size and SHA-256 for every
file. The partition's GDS and views are those of release 1.0.1.

.. code-block:: text

   gds/csu_part.gds                         34368552  97e9beb9ab5ac1a03f485b33138d4ffd8f8185afed5dcd5c527371242221087c
   gds/csu_top.gds                         106238974  b76089a8efc3a3cf2206c46e8e1ccd4b97987d8b9795f51f095efadf44fe6f1b
   lef/csu_top.lef                           1471268  6b9995a6bb8263542f3fe046cdff0fcbca80afdf481178d0bb594244ff71d0f9
   lib/csu_part_slow.lib                     1310650  8cdcfcc4866caf5d53f1bf97ffee5d615af38ccf3b91a927d76b78d4672cea59
   figures/csu_top.txt                          1859  f65039a8a352d42b8232ed37f518a8a235f38269567fee78a978d90504d8daf1

10. Pictures
------------

The top's strip with the placed cells of each main unit coloured, before
(release 1.0.1, R13) and after (release 1.2, from the ``make signoff`` run),
is shown below. Clock-tree and repair buffers stay grey.

.. image:: pictures/r13_top_strip.png
   :width: 100%
   :alt: top strip of release 1.0.1 with its units marked

.. image:: pictures/r15_top_strip.png
   :width: 100%
   :alt: top strip of release 1.2 with its units marked

11. Not run or left open
------------------------

The setup goal stays open (section 4). The router's port-budget reading
stays (section 5). The tree estimates were fitted on release 1.0.1's trunk
and checked on the release 1.2 top only through the ECO stage's alignment
figures; their typical and fast values are scaled from the slow one and
were not fitted. The top's DRC took 48 minutes in the ``make signoff`` run
and 12 minutes in the release run; the cause was not looked into. The
equivalence jobs of the mutants (``make equiv-mutants``) were not run; their
results are those of R11. The grouping statistics of the delayed window
stay open (R14).
