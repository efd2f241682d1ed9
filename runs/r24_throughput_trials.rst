.. ----------------------------------------------------------------------------
.. r24_throughput_trials.rst : policy 1 group queue, delayed window trials
.. ----------------------------------------------------------------------------

R24 Throughput Trials: Policy 1 Group Queue and Delayed Window Step
====================================================================

1. Policy 1 group queue
-----------------------

Under policy 1 every group with a valid pair goes through the one multiple
buffer, and a single that would close the next such group waits until the
buffer has picked its last pair. On random singles at the full rate
(``full_rate_policy1``, 0.87 records a single, so a bound of one single a
cycle) bursts of multiples hold the prompt window, which takes 0.781 singles
a cycle (R22).

In the trial, closed groups wait behind the buffer, up to four, each as its
size and pair bits, and their members wait in a short queue for each window
slot: the buffer's bank at the head, then spare banks (3, 3, 2 and 1 for
slots 0 to 3), then the window's own entry. A member moves from the entry to
a free bank as soon as there is one, and the buffer's group gives a bank back
once no pair left needs its member. The window holds a closing single only
while four groups wait or the first slot's queue is full, and a single that
would overwrite a waiting member of a full slot queue (4f4e512). The bench's
rate run fails when ``full_rate_policy1`` takes less than its bound less 2%
(f3b9af2), and the case generator's rate model of the record path follows
the queues.

=====================================  ===================  ===================
Check                                  RTL of e90daff       RTL of 4f4e512
=====================================  ===================  ===================
``rates``, full_rate_policy1           0.781, fails         0.983, passes
``rates``, groups of 3 to 8            pass                 pass
Whole bench (17 items)                 fails on the rate    passes
Mutants caught, all and control        28 of 30, 20 of 20   27 of 30, 20 of 20
=====================================  ===================  ===================

The queues add 2,790 cells at synthesis (49,478), and the size check counts
47,508 of the top's own cells against 45,000. The top laid out with them met
timing (section 2) and was handed off (48456e9), but the floorplan measure of
continuous integration failed on it: the prompt window's cells stood 400.6
um from the window stage against the plan's 191 um and its limit of 289 um.
The window's entries now feed the resolver's slot queues as well, and in
the fence that the prompt window shares with the resolver global placement
moved the window's cells into the resolver's band. The trial is therefore
not in the head. Three placements of the same netlist tried to keep the
window in its band, each once:

* The prompt window in a fence of its own, held in global placement: the
  measure passed (170.2 um) and the top placed at +0.35 ns, but global
  routing failed (GRT-0116) at the fence's east edge, 194% of what detailed
  routing can fill, where the window's entries cross to the spare banks.
* The slot queues counted with the prompt window, in its own fence: the
  window stood 317.8 um from the window stage, 27 cells of the record
  output left their region, and placement gave -0.94 ns.
* The spare banks counted with the prompt window in the shared fence: the
  window stood 432.6 um from the window stage.

The queues and the window need another arrangement before the group queue
can be laid out within the strip plan.

The mutation check of 4f4e512 drew 30 mutants over all modules and 20 in
control logic, and the bench caught 27 and 20. Mutant 26 is R23's mutant 4
(the resolver's ``track_i`` without reset): its equivalence job, run again on
the new resolver, ended inconclusive when its 900 s budget ran out, so the
proof of R22 covers only the old resolver. Mutant 17 holds bit 0 of the delay
buffer's queue level with reads in flight at 1, so the head queue stops its
prefetch one entry earlier. That changes when copies reach the merge but no
record or counter, and the model gives the delay buffer no read rate, so no
case tells it apart; it was reasoned, not tested. Mutant 22 is R23's.

The run of ``make signoff`` on 48456e9 is given in section 4. Four whole
multiple buffers taken in turn, the mend tried in R23, reach 0.984 but cost
4,815 cells at synthesis and did not close (section 2). The commits named in
this record are those of branches that are not in the head.

2. Layout trials
----------------

Every trial below placed and routed the top on the committed partition views,
with four threads. The strip's fill is that of the floorplan's bands, with
the padding, against their free room; the head's is 69.6%.

==================================  ========  ========  =========  ==========  ===========
Trial (RTL)                         Cells     Fill      CTS, core  GR edges    Last stage
==================================  ========  ========  =========  ==========  ===========
Head (e76c747, R23)                 46,688    69.6%     +0.29 ns   0           +0.261 ns
Four buffers in turn (759e714)      51,503    78.3%     +0.55 ns   0           ECO stopped
Group queue (4f4e512)               49,478    74.1%     +0.33 ns   0           +0.217 ns
Step mends (e02b0ab)                58,925    81.9%     +0.54 ns   1           stopped
Step mends, merge drops (9811c77)   59,394    81.6%     +0.26 ns   65          stopped
==================================  ========  ========  =========  ==========  ===========

With four whole buffers the prompt resolver's band grew from 73,900 to
214,200 um2 of padded cells. The top routed, but repair at global route left
-0.687 ns, and the ECO's first round reached -0.106 ns before its own global
route left 7 edges over and stopped it. The worst paths lay in the delayed
window's pair bits and the record queue's slots, whose RTL the trial did not
change: the strip had grown denser around them. The group queue adds 78,000
um2 to that band and routes like the head.

The delayed window's step mends (section 3) fill the strip to 82%: the
delayed window's band grows from 319,100 to 426,100 um2 and the delay
buffer's from 59,300 to 128,300 um2, most of the latter in the head queue of
16. The clock tree met the core clock with +0.26 to +0.54 ns in every trial,
but the first global route overflowed by a track on 1 to 65 edges, the
tightest areas in the delayed window's band. Three changes were each tried
once on 9811c77:

* The delayed window's band given 1.10 times its share of room (strip at
  84.5%): 14 edges over.
* Global placement driven by routes as well: 2 edges over, and -1.45 ns
  after repair at global route.
* The core grid's via stacks 100.8 um apart in place of 50.4 um: 30 edges
  over without the placement change, and 0 and then 1 with it, but the
  router reported 93 shorts on Metal5 with the supplies that it does not
  count, which the stacks 50.4 um apart do not give. After repair at global
  route setup stood at -1.86 ns, and the ECO's global route left 12 edges
  over.

To see past the overflow, the route stage of the second and third changes
also ran from a scratch copy of the flow whose congestion check reports
without stopping. The router finished with 0 violations in both, so the
overflow is one of tracks in hand rather than of wires that do not fit, but
setup after repair at global route was far from closing. None of these is
kept. The step mends need a smaller delayed window and delay buffer before
they can be laid out in the fixed outline: the group queue's top closed at
74% of the strip's free room, and four whole buffers at 78% did not.

3. Delayed window step
----------------------

The mends of the delayed window's step were built again and measured on the
bench. They are not in the head (section 2).

* A step enters the first two items waiting in place order, prompt or
  delayed, with the step's decisions taken from registers, a history of 15
  prompt copies, six copy slots, and the delay buffer's two heads'
  timestamps in registers over a head queue of 16 (e02b0ab).
* The delayed merge drops a released delayed copy that lies more than
  ``window_width`` after the prompt copy before it and more than
  ``window_width`` before the prompt copy after it, when it is the oldest
  delayed copy and stands before the first or between the first two prompt
  copies waiting (502ace4, 9811c77). Such a copy forms a group of one, which
  gives no record, counts nothing and needs no place. It still counts as one
  of the two copies read from the delay buffer a cycle, and the model counts
  the drop as free in its cycle schedule.
* The prompt window waits for the prompt-copy FIFO from 14 copies until it
  holds fewer than 12 (502ace4), so each wait lasts only until the backlog is
  below the level that set it.

The bench's workload run then fails below 1,000 singles a kcycle on
``full_rate_policy2`` (5ccc24e): on the RTL of the head it gives 771 and
fails, with the mends 1,000 and the whole bench passes, records and counters
equal to the model's.

=========================================  ===========  =====================
RTL                                        Figure       Singles in stretch
=========================================  ===========  =====================
Head (e76c747)                             771          n/a
Step mends, first-place drop (e02b0ab)     998          n/a
Drop between prompt copies 0 and 1 too     999          15,353 of 15,365
Wait from 14 to below 12 (502ace4)         1,000        15,360 of 15,365
=========================================  ===========  =====================

A case written for the drop, ``lone_copies``, places delayed copies at gaps of
``window_width`` (5, odd) and one more from the prompt copies around them,
after runs of one and of ``WINDOW_DEPTH`` - 1 prompt copies, so that a copy
that fills a run's group counts an overflow. It catches the lone tests taken
with bit 0 of ``window_width`` at 0 in each of their four adders, one of
which survived the mutation check of 9811c77 (27 of 30 and 19 of 20). The
full-rate check catches a second survivor there, the last prompt reach loaded
in every cycle, which gives 999. The drop alone on the head's step gives 787.

Four whole multiple buffers on top of the step mends fill the strip to 90.5%,
and that top did not place (-25.9 ns). The group queue on top of them reaches
983 and 1,000 on the bench at 62,334 cells; it was not laid out.

4. Sign-off of the group queue's top
------------------------------------

``make signoff`` ran on 48456e9 with four layout threads and eight sign-off
threads, on the pending rows of that commit, which held the top's own cells
and the throughput goal at the upper edge. The partition gave SIGNOFF PASS
(30 checks), its layout being release 1.0.1's. The top gave SIGNOFF FAIL:
28 checks passed, size and goals were open on their pending rows, and the
RTL check failed.

.. code-block:: text

   csu_part  SIGNOFF PASS csu_part: 30 passed
   csu_top   ERROR  rtl    0 of 1: read_slang: these cells are in no Liberty
                           file and no [[macro]]: $mem_v2
             OPEN   size   fail cells: 47508 cells (at most 45000)
             OPEN   goals  fail bench_singles_per_kcycle: 771 (at least 1000)
             SIGNOFF FAIL csu_top (not signed off): 28 passed; failed: rtl;
                    open: size, goals
   figures: bench_policy1_singles_per_kcycle=983 synth_cells=49472
            wire_length_um=4.3196e+06 power_mw=187.5 setup_slack_ns=0.25397
            hold_slack_ns=0.09896

Part of the new RTL is read as a memory by the RTL check's reader, which
maps no such cell, so it must be written as registers that the reader takes
before the group queue can be signed off. Which array it is was not traced.
The mutation check reported the same cell as the reason it could not try its
survivors for equivalence. Slack (45 of 45, +0.254 ns setup and +0.099 ns hold),
DRC with the extra rules, LVS, IR, crossings (11 of 11), gate-level
simulation (24 of 24), coverage and mutants (27 of 30 and 20 of 20) passed.
The project's own scripts were not run after it, since the strip measure
fails on that top (section 1).
