.. ----------------------------------------------------------------------------
.. r22_record_path_resets_grid.rst : release 2.0 faults, throughput on random singles
.. ----------------------------------------------------------------------------

R22 Release 2.0 Faults and Throughput on Random Singles
=======================================================

1. Cause and fix
----------------

Four faults were found in release 2.0, and the throughput goal had been
measured only on a workload whose prompt and delayed copies alternate
exactly. This run measures the goal on random singles, mends three of the
faults and lays both levels out again. The fourth fault, the delayed
window's step, is not mended (section 3), so the run is not a release.

* The workload run now measures the goal on random singles at the upper
  edge of the operating range (Normanton-CSU specification, section 9.2):
  16,000 singles with exponential gaps of mean 7.41 ticks on random modules,
  ``window_width`` 8, ``delay_offset`` 64, policy 2, every module backlogged
  (case ``full_rate_policy2``). The paced workload of earlier releases
  follows in the same run and gives the power activity (cc098e1, 612fb32).
* Under policy 1 the prompt window took no single while its open group had
  a valid pair and the resolver was busy, so singles that only join a group
  and closes of groups of two waited while a multiple drained. The window
  now holds only a single that would close a group with a record while the
  record path cannot take that group's records, and the resolver hands the
  multiple buffer over in the cycle its last pair leaves (d579742). The
  interface specification lists every hold once, in section 4.6.
* ``presetn`` and ``core_rst_n`` cleared the other domain's end of the
  configuration transfer and the counter snapshot through reset
  synchronizers with asynchronous assertion, in the middle of running
  logic. Each end is now reset by its own domain's reset alone, and the
  other domain's reset arrives as a synchronized ready level that clears it
  synchronously. The toggles' synchronizers have three stages, so the level
  arrives no later than the toggles it cleared (5f3ad37). The top's reset
  crossing entry, which took the three port resets to any target, now names
  each domain's own reset synchronizers (81b7902).
* The top's core grid drew a Metal5 strap pair every 50.4 um over the whole
  top. The ladder now reaches TopMetal1 by via stacks alone, and Metal5
  straps stay only over the delay buffer's macros (6e88c1f).

2. Tests before and after
-------------------------

Each mend has a check that fails before it and passes after it. The rates
are the bench's, over at least 2,500 core cycles (8,000 for the goal).

=====================================  ===============  ===============  ===============
Check                                  2bf8bf0          8f468b1          Expected
=====================================  ===============  ===============  ===============
Goal, ``full_rate_policy2``            771 a kcycle     771 a kcycle     1,000 a kcycle
``groups_of_3``, singles a cycle       0.429            1.000            1.000
``groups_of_4``, records a cycle       0.546            1.000            0.999
``groups_of_5``, records a cycle       0.625            1.000            0.999
``groups_of_6``, records a cycle       0.667            1.000            0.999
``groups_of_8``, records a cycle       0.734            1.000            0.998
``full_rate_policy1``, singles         0.549            0.781            1.000 (bound)
Reset crossings                        18 unlisted      13 of 13 pass    no unlisted
Top grid, Metal5 wires off the macros  150              0                0
=====================================  ===============  ===============  ===============

The crossing check ran on the synthesized netlist of 2bf8bf0 with the
narrowed entries:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
     fail unlisted/func: 18 crossings with no [[crossing]] entry:
       core_rst_n (asynchronous) to u_counters.u_apb_end_rst_sync.stage[1] (pclk),
       core_rst_n (asynchronous) to u_counters.u_core_end_rst_sync.stage[1] (core_clk),
       presetn (asynchronous) to u_counters.u_apb_end_rst_sync.stage[1] (pclk) and 1 more

On the placed top of 2bf8bf0 the floorplan check, which now holds the
top's core grid to ``grid_layers``, reports:

.. code-block:: text

   FAIL build/csu_top/place/csu_top.def: 150 supply wires on Metal5 outside the macros,
   the core grid uses Metal1 Metal4 TopMetal1 TopMetal2

With the new grid the floorplan's grid check finds every shape of VDD and
VSS connected (PSM-0040), and the check passes on the placed top in
continuous integration, which now runs it (``check-top``).

Two bench checks failed after the resets' mend on unchanged behaviour, since
a snapshot now takes about one ``pclk`` period longer: the full-FIFO drain
rate, whose samples fell inside the start of the drain (891 against 900), and
a final snapshot after a held output that raced the record of an idle close.
The drain is now measured from the 8th to the 80th single, and the quiet
wait counts from the release of ``coinc_ready`` (a3592a3). Both read as
before: 1,000 singles a kcycle for both full modules.

3. Misses
---------

The two throughput checks on random singles stay unmet and are listed in
``signoff/pending``. The bench prints them as figures, and the goals
``bench_singles_per_kcycle`` and ``bench_policy1_singles_per_kcycle`` judge
them, so the bench's other checks, coverage and mutants still run.

The delayed window's step entered one prompt copy and one delayed copy, or
two delayed copies of which one can gain no member, so on random order it
entered about 1.55 items a cycle against the two that arrive at the full
rate. A trial, not kept, let every step enter any two items (two prompt
copies with their links, two places of different parity for two delayed
copies). It raised the goal's figure from 767 to 924 and the top's own
cells from 46,760 to 51,274, and it made two bench runs fail record
equality: the delay buffer reads one copy a cycle, so a burst of releases
outran its head queue, the merge held prompt copies back, and the
prompt-copy FIFO overflowed where the model, which takes released copies at
any rate, drops none (``full_rate_policy2``: 5 copies dropped against 0;
``statistics_policy0``: 2 against 0). On ``full_rate_policy2`` the trial's
window entered two items in 14,890 of 17,212 cycles. Of the 1,363 cycles
with two items waiting and fewer entered, 928 waited for a tick of prompt
copies to complete, 373 for room in the 12-entry history and 52 for places,
and the intake left lanes untaken in 2,023 cycles because it counts its
three copy slots before the step frees one. A mend therefore needs the
delay buffer's read rate (or a deeper head queue) and the model's view of
it, beside the step.

Under policy 1 one multiple buffer smooths no burst of multiples, and the
records leave in close order, so on ``full_rate_policy1`` (0.87 records a
single) the window takes 0.781 singles a cycle against the bound of one. A
cycle count of the same stream gave 0.90, 0.96 and 0.98 singles a cycle
with two, three and four buffers taken in turn, at about 1,000 cells a
buffer by estimate. No buffer was added.

4. Mutants
----------

Continuous integration on a clean clone of 8f468b1 ran the function groups
with four threads:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 761 s
         note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1452 s
         note: survivor 4 (all): rtl/csu_resolve.sv:172: u_prompt_resolve.track_i is never reset
         note: survivor 22 (all): rtl/csu_delayed_groups.sv:686: '3'(t) < judge_count' stuck at 1 ...

The bench catches 28 of 30 over all modules and 20 of 20 in control logic
(R21: 27 and 19; bars 26 and 14). Mutant 109 of R21 (``apb_ready`` stuck
at 1) is caught now, since ``apb_ready`` clears the core end of the transfer.
Survivor 4 is R21's mutant 5, proved equivalent again on the mended
resolver (``make equiv-mutant-top-4``). Survivor 22 is unchanged. The
mutant of ``equiv-mutant-top-21`` went with the ``quiet_group`` term, and
its job was taken out.

5. Layout and sign-off
----------------------

``make signoff`` ran on 8f468b1 in the build folder of this checkout, with
four layout threads and eight sign-off threads. The partition's inputs are
unchanged, so its layout is release 1.0.1's. The top was synthesized and laid
out once. The table gives the top's worst slack after each stage at the slow
corner by the flow's own estimates, and extracted from the ECO stage on.

==========================  ==========  =========  ====================
Stage                       Setup       Hold       Note
==========================  ==========  =========  ====================
Clock tree                  -0.163 ns   +0.303 ns
Global route                +0.147 ns   +0.309 ns
Route stage, repaired       -0.253 ns   +0.039 ns  fast hold
ECO, at start               +0.161 ns   +0.101 ns  extracted, fast hold
ECO, after                  +0.233 ns   +0.101 ns  fast hold
Final, slow corner          +0.233 ns   +0.304 ns  extracted
Final, fast corner          +1.637 ns   +0.101 ns  extracted
==========================  ==========  =========  ====================

Global route left no edge over capacity, and the router's checker found no
violation. Synthesis counts 46,930 cells for the whole top with the
partitions as black boxes (R20: 48,577), and the size check 45,190 of the
top's own (R20: 46,760).

The sign-off of both levels gave:

.. code-block:: text

   csu_part  PASS   30 checks, drc and mutants among them
             SIGNOFF PASS csu_part: 30 passed
   csu_top   PASS   lock, design, structure, antenna, equiv, placement,
                    crossings (11 of 11), routing, grid, bench, lvs, coverage,
                    parasitics, electrical, slack, corners, power, macros,
                    gatesim, rtl, ir, clocks, constrained, exceptions, sdc,
                    mutants, drc, levels
             FAIL   rebuilt  1 of 6: views/csu_top.lef and the four SDC views
                    differ from build/handoff
             OPEN   size     fail cells: 45190 cells (at most 45000)
             OPEN   goals    fail bench_singles_per_kcycle: 771 (at least 1000)
                             fail bench_policy1_singles_per_kcycle: 781 (at least 980)
             SIGNOFF FAIL csu_top (not signed off): 28 passed; failed: rebuilt;
                    open: size, goals
   figures: synth_cells=46924 cell_area_um2=1.1354e+06 wire_length_um=4.0897e+06
            power_mw=186.37 setup_slack_ns=0.22538 hold_slack_ns=0.097823

The top's DRC ran the kit's extra rules, one deck of which took about 100 minutes
on one core, and passed. One extra deck reported eight minimum-area findings
(M2.d 7, M3.d 1) on partition wires near the partitions' edges, which the
check accepts: it takes each partition as a black box, and in the whole GDS
these wires measure 0.1449 um2 against the 0.144 um2 minimum.

The figures of the top against R20 are listed below.

=================================  ===============  ===============
Figure                             R20 (c4862d6)    R22 (8f468b1)
=================================  ===============  ===============
Setup slack, slow corner           +0.266 ns        +0.225 ns
Hold slack                         +0.101 ns        +0.098 ns
Power at the workload              191.59 mW        186.37 mW
Routed wire length                 4,220,750 um     4,089,700 um
Core-clock skew, flat, slow        0.400 ns         0.519 ns
Core-clock skew, flat, fast        0.162 ns         0.203 ns
Static IR drop, VDD                0.23%            0.25%
Top's own cells, size check        46,760           45,190
=================================  ===============  ===============

The project's own scripts after sign-off all passed (``make own-checks
release-pictures``, run by hand since the top's verdict stopped ``make
signoff``): the scan shift through all 4 and 20 chains, the four-state
reset check, the rules reports (0 breaches at both levels), the floorplan
and strip measures (0 misses), flat timing (setup +0.236 ns and hold
+0.067 ns flat, core-clock skew 0.519 ns slow and 0.203 ns fast, limit
0.6 ns), the hand-off SDC check and every bad case. The flat core-clock
skew grew from 0.400 ns, within the limit. The top's clock reaches the four
partitions' pins between 0.685 and 0.818 ns at the slow corner, where R20
had 0.558 to 0.571 ns, so the tree no longer aligns the partitions with
each other; the ECO stage's partition alignment was not examined further.

The final top with the cells of each main unit coloured, drawn by
``flow/picture_units.tcl`` from the final DEF (``make release-pictures``):

.. image:: pictures/r22_top_strip.png
   :width: 100%
   :alt: final top strip of R22 with its units marked

The top's committed views differed from their rebuild, since the netlist
changed, so the sign-off's ``rebuilt`` check failed 5 of 6 and stopped
``make signoff`` before its own scripts. They were
copied from this run's hand-off (2ffca88), after which the check passes 6
of 6 on the same build.

6. Not run or not checked
-------------------------

* The design was not released: the delayed window's step is not mended, and
  no tag was made.
* The crossing check before the mend ran on a synthesized netlist written
  as a DEF, not on a routed one. On that netlist the configuration before
  the narrowing already failed the shift mode (``core_rst_n`` to
  ``copy_filling``).
* ``presetn`` falling within the setup window of a core edge that loads a
  transfer can leave the core copy with a mix of old and reset values until
  the reload, which follows within three core cycles and replaces every
  field. For two ``pclk`` cycles after an APB release inside a core reset,
  ``STATUS`` bit 0 reads 0, while writes and counter accesses are still
  refused because the reload is pending.
* The full-FIFO drain check counts samples between the 8th and the 80th
  single. At 37 core cycles a sample this window holds two samples in the
  bench's runs, and a phase that left one would fail the check.
* The bench's runs take 81 to 101 s together, against the sign-off
  command's advice of 40 s.
