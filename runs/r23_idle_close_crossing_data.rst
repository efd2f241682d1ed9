.. ----------------------------------------------------------------------------
.. r23_idle_close_crossing_data.rst : review rows closed, throughput trials
.. ----------------------------------------------------------------------------

R23 Review Rows Closed and Throughput Trials
============================================

1. Cause and fix
----------------

The review of the changes after release 2.0 had left four rows open (design
review, rows R5-1, R5-4, R5-5 and R5-8). Three of them were faults or gaps
in the RTL's stated behaviour, and this run mends them, lays the top out
again and signs off both levels. The two throughput goals were worked on in
trials that are not in the laid-out commit (section 3).

* A close at idle of the prompt window was taken only while the root
  reported idle. Where the record path refused it (coinc_ready low, or the
  multiple buffer occupied), a single that arrived after the idle joined the
  group that should have closed at the idle. The request now stays pending
  until the close is taken, and no single enters meanwhile (3c96807). The
  interface specification states the outcome in sections 4.6 and 4.7.
* ``presetn`` reset the APB copy of the configuration while a core edge
  could load it, and ``core_rst_n`` cleared the core's snapshot bank while
  the APB side could copy it, so either side could take a mix of old and
  reset bits. The core copy now loads from a transfer register in the APB
  domain that no reset changes and that is written one ``pclk`` cycle after
  a configuration write or at the reload, and the snapshot bank has no
  reset, the counters reading 0 after a reset through a valid flag on the
  APB side (c0a25ec). The top's crossing entries name the transfer register.
* The latency of a core reset as the APB side sees it, and the outcome of
  accesses within it, are stated in the interface specification (section 7
  and the concurrent requests). The RTL already gave them.
* The IR-drop shares are taken against the slow corner's 1.08 V, 16.2 mV a
  rail (45ed0e9).
* The bench's checks that tap registers inside the design (the crossing
  data above, and the read schedulers' ties) are left out of the bench that
  sign-off runs, since it also runs on netlists and mutants. Continuous
  integration now runs them on the RTL (``make bench-taps``) with a bad copy
  of the transfer register that they must catch (``make bench-taps-bad``).

2. Tests before and after
-------------------------

=====================================  ===================  ===================
Check                                  8d6faea              e76c747
=====================================  ===================  ===================
idle_close cases, coinc_ready held     18 errors, 3 cases   0 errors
idle_close cases, high and toggling    pass                 pass
``sweep_crossing``                     3 loads may mix      5,874 checks pass
``core_reset_access``                  pass                 pass
``bench-taps-bad``                     (new)                22 errors, caught
=====================================  ===================  ===================

The held run on the RTL of 8d6faea:

.. code-block:: text

   ERROR 35427.9 ns [idle_close_policy0] counter prompt_records is 5, model 6
   ERROR 35427.9 ns [idle_close_policy0] counter multiples is 1, model 0
   CASE idle_close_policy0 FAIL (18 singles, 6 records, 0 link resets)
   ERROR 70152.9 ns [idle_close_policy1] counter prompt_records is 8, model 6
   290 checks, 18 errors, 156 records, 232.3 us simulated

The crossing sweep on the RTL before the transfer register:

.. code-block:: text

   ERROR 62440.4 ns [presetn over transfer data] core configuration loaded 0.20 ns
         after its data changed (004: 00000014 to 00000008), so it may hold a mix
   ERROR 470865.6 ns [core_rst_n over snapshot data] counter read copy taken 0.20 ns
         before the snapshot bank changed (singles_in 00000002 to 00000000), so it may hold a mix

Zero-delay simulation moves every bit of a bank at once, so the sweep judges
each load against the last change of its data and fails a load within
0.5 ns of one. Only three of its points fell within that window on the old
RTL, so the evidence before the mend is thin. The routed top's crossing
check is the other evidence (section 5).

3. Throughput trials
--------------------

Each mend below passed the whole bench, with records and counters equal to
the model's on every case. None is in the laid-out commit, because the top
with them did not close timing or did not route in the fixed outline.

==========================================  ==========  =======================
Change (commit)                             Figure      Cells, synthesis total
==========================================  ==========  =======================
Head before (e76c747)                       771         46,688
Step enters any two items (1b3a18e)         924         not counted
Head queue 16, six copy slots, history of   993         57,327 (083f9f9)
15, wait at 12 copies (b32b471)
Earlier tick step, place reuse (54be8e0)    995         56,855 (f329769)  
Lone delayed copies dropped by the merge    1,000       59,291 (3097f58)
(330b070)
Four multiple buffers in turn, policy 1     984         61,241 (366fdb7)
(b0e65fc)
Four multiple buffers as a queue            984         63,546 (a73decf)
(a73decf)
==========================================  ==========  =======================

The figure is ``bench_singles_per_kcycle`` on ``full_rate_policy2`` (head
before: 771), and for the buffer rows ``bench_policy1_singles_per_kcycle`` on
``full_rate_policy1`` (head before: 781). The cells are the synthesis log's
count of the whole top with the partitions and macros as black boxes, in the
commit named; the size check counted 45,190 of the top's own where synthesis
counted 46,930 (R22). Each row includes the rows above it except the last
two, which include the step mends of 083f9f9. The delayed window must enter two items a cycle on
average at the full rate, one prompt copy and one released copy a single,
which is exactly its step, so every step that enters fewer while two wait is
paid back only by holding the prompt window. Dropping delayed copies that
can only form a group of one (about 12% of them at the upper edge) takes
the load below two and lets the step catch up: the prompt window then
waited 3 cycles in 16,575 (54 before). The drop changes no record or
counter. The prompt path alone lost no cycle.

The top was placed and routed with these changes on the committed partition
views, each once:

=====================================  ===========  ===========  ===========  ===========
Trial (RTL)                            Placement    Global       Route        ECO
=====================================  ===========  ===========  ===========  ===========
Step mends and four buffers in turn    -1.84 ns     37% of die   not run      not run
(366fdb7)                                           over 100%
Step mends, buffers as a queue         -0.13 ns     see note     see note     see note
(a73decf)
Step mends alone (f329769)             -0.02 ns     3.8% of die  -0.70 ns,    -0.30 ns,
                                                    over 100%    0 DRC        TNS -30.8
Step mends and the merge's drop        -1.11 ns     not run      not run      not run
(3097f58)
=====================================  ===========  ===========  ===========  ===========

With four buffers taken in turn, the pair register selected its members
from all four buffers, and the wire across them ran 8.69 ns at placement.
Global routing of that top failed (GRT-0116): demand rose from 28% to 53%
of the resources and the router took wires over the partitions. With the
step mends alone the top routed without a violation, but the worst paths
after the ECO are 30 to 35 cells deep in the delayed window (from
``copy_order`` to the places' pair bits and from ``oldest_hot`` to
``overflow_count``), with small wire loads, and the record queue's slots and
the delayed merge follow. The merge's drop adds its compares to the delay
buffer's pop and count loop. Closing these paths needs their decisions
taken from registers a cycle earlier, which was not done in this run.

The top with the step's mends and four buffers as a queue (a73decf) placed
at -0.13 ns with its worst path in the delayed merge, but the clock-tree
stage's hold repair had not finished after 60 minutes ("746 endpoints that
miss hold take setup slack, which setup repair has to win back"), and the
run was stopped.

A last trial on branch delayed-timing took the decisions named above from
registers: the delay buffer keeps its two heads' timestamps in registers
loaded for what the pop leaves in front, the delayed window selects its
copies by one-hot selects beside ``copy_order``, and the counts of every
place a lane can take come from registers (8accd30, 60,092 cells). The
bench passed at every step with the figure at 1,000. The top then placed at
+0.19 ns with no failing endpoint and was +0.23 ns after the clock tree, but
global routing left 11 edges over capacity in two columns across the
delayed window's band (at x 2,628 and 2,642 um), so no routed result exists.
Its new assertions have not been run.

4. Mutants
----------

The top's mutation check in ``make signoff`` of 1787471 drew 30 mutants over
all modules and 20 in control logic. The bench catches 28 of 30 and 20 of 20
(bars 26 and 14), as in R22. The draw held two mutants of this run's logic,
``write_pending`` of the transfer stuck at 0 and ``idle_seen`` of the prompt
window stuck at 1, and the bench caught both. The survivors are those of
R22: mutant 4 (the resolver's ``track_i`` without reset, proved equivalent
in R22 by ``make equiv-mutant-top-4``, on the same resolver) and mutant 22
(reasoned in R19).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3408 s
         note: survivor 4 (all): rtl/csu_resolve.sv:172: u_prompt_resolve.track_i is never reset
         note: survivor 22 (all): rtl/csu_delayed_groups.sv:686: '3'(t) < judge_count' stuck at 1 ...

5. Layout and sign-off
----------------------

``make signoff`` ran on 1787471 in the build folder of this checkout, with
four layout threads and eight sign-off threads. The partition's inputs are
unchanged, so its layout is release 1.0.1's. The top was synthesized and laid
out once, on e76c747, whose RTL 1787471 keeps (1787471 renews only the
committed views from that layout). The table gives the top's worst slack
after each stage at the slow corner by the flow's own estimates, and
extracted from the ECO stage on.

==========================  ==========  =========  ====================
Stage                       Setup       Hold       Note
==========================  ==========  =========  ====================
Clock tree                  -0.012 ns   +0.095 ns  fast hold
Global route                -0.225 ns   +0.299 ns
Route stage, repaired       +0.290 ns   +0.011 ns  fast hold
ECO, after                  +0.261 ns   +0.100 ns  extracted, fast hold
Final, slow corner          +0.261 ns   +0.331 ns  extracted
Final, fast corner          +1.594 ns   +0.100 ns  extracted
==========================  ==========  =========  ====================

Global routing left 2.6% of the die above what detailed routing can fill
(118% at most) and the router's checker found no violation. Synthesis counts
46,688 cells for the whole top with the partitions as black boxes (R22:
46,930).

The sign-off of both levels gave:

.. code-block:: text

   csu_part  SIGNOFF PASS csu_part: 30 passed
   csu_top   PASS   lock, rebuilt, design, placement, grid, structure, antenna,
                    equiv, lvs, routing, parasitics, electrical, slack (45 of 45),
                    corners, bench, crossings (11 of 11), coverage, macros,
                    power, ir, rtl, exceptions, clocks, constrained, sdc,
                    gatesim, mutants, drc, levels
             FAIL   size   2 of 3: cells 44776 (at most 45000) passes;
                           fail pending/cells: nothing fails under the pending row
                           csu_top:size:cells: remove the row
             OPEN   goals  fail bench_singles_per_kcycle: 771 (at least 1000)
                           fail bench_policy1_singles_per_kcycle: 781 (at least 980)
             SIGNOFF FAIL csu_top (not signed off): 29 passed; failed: size; open: goals
   figures: synth_cells=46682 cell_area_um2=1.1468e+06 wire_length_um=4.1072e+06
            power_mw=185.73 setup_slack_ns=0.255167 hold_slack_ns=0.104405

The top's own cells fell below the size check's bar, so its pending row was
stale. It was removed, and ``signoff run signoff/csu_top.toml --only size``
on the same build then passed (2 of 2). The routed top's crossing check
passed with the entry that names the transfer register (11 of 11). The
top's IR drop is 2.78 mV on ``VDD`` and 2.65 mV on ``VSS`` (0.26% and 0.25%
of 1.08 V). The top's DRC ran the kit's extra rules; one deck took about 120
minutes on one core.

The project's own scripts ran after it (``make own-checks
release-pictures``) and passed: scan shift through 4 and 20 chains, the cut
chain caught, the four-state reset check, 0 rules breaches at both levels,
0 floorplan and strip measure misses, flat timing (slow: setup +0.265 ns,
hold +0.321 ns, core-clock skew 0.528 ns; fast: hold +0.067 ns, skew 0.213
ns, limit 0.6 ns), the hand-off SDC check with its three bad copies caught,
and the full statistics run (12 of 12 judged lines, and the merged rule
failing as it must). Continuous integration (``.ci/run``) passed on a clean
clone of 1787471 with an empty home folder in 2,407 s.

The flat skew grew from 0.400 ns (R20) to 0.519 ns (R22) and 0.528 ns, with
the partitions' clock pins spread over a wider range than in R20, and stays
within its limit of 0.6 ns. Its cause was not studied in this run.

