.. ----------------------------------------------------------------------------
.. r26_step_trials_size.rst : delayed window step trials and size budget
.. ----------------------------------------------------------------------------

R26 Delayed Window Step Trials and Size Budget
==============================================

1. Step of any two items
------------------------

On random singles at the upper edge of the operating range every single
brings one prompt copy and, on average, one released copy, so the delayed
window must enter two items a cycle, in the order in which they come. The
head's step (c305e23) enters a prompt copy and a copy in either order, or
two copies of which one needs no group, and the workload run gives 771
singles a kcycle. The trial of this record (``runs/trials/r26_step.patch``,
which applies to c305e23) changes the RTL as follows.

* A step enters the first two items in place order, two prompt copies and
  two copies included.
* A place holds no time test of its own. A copy enters once the prompt copy
  after it is known, and takes a place only if that copy lies within its
  window, so an open group with no later member gains it. The judge tests
  the copy's pairs on its members' times and modules.
* The delayed merge drops a released copy that lies more than
  ``window_width`` before the next prompt copy, unless the copy would fill
  the group of the prompt copies before it, which counts an overflow. Such
  a copy gains no member, gives no record and closes no group that the
  next prompt copy would not close. About one released copy in seven is
  dropped so in the workload run.
* A prompt copy passes a copy that the delay buffer has not yet read once
  the last copy read is no older than the prompt copy, since copies are
  written in time order.

The workload run and the whole bench were run on each size of the delayed
window's history, prompt-copy queue and copy slots and of the delay
buffer's head queue.

============================================  ==============  =========  ============================
RTL                                           Sizes           Workload   Whole bench
============================================  ==============  =========  ============================
Head (c305e23)                                12, 5, 3, 8     771        passes
Step of any two items, no drop                12, 5, 3, 8     924        fails: 2 prompt copies left
                                                                         out at the full FIFO
Trial, drops and passing                      12, 5, 3, 8     956        fails as above
Trial                                         12, 5, 4, 8     966        fails as above
Trial                                         14, 5, 4, 8     973        fails as above
Trial                                         12, 5, 3, 16    975        fails: 1 copy left out
Trial (patch)                                 12, 5, 4, 16    991        passes
Trial                                         15, 6, 6, 16    999        passes
============================================  ==============  =========  ============================

With a head queue of 8 the prompt-copy FIFO fills and leaves prompt copies
out where the model keeps them, and the delayed records then differ from
the model's. The delay buffer reads one copy a cycle, the rate at which
copies are written at the full rate, so every cycle in which its full head
queue stops the read is lost. Some 8.6 copies at DELAY 64 are not yet due
at any time, and a queue of 8 is often full of them. The prompt window
waits for the FIFO only while the delayed window leaves a lane untaken or
is behind (interface specification, section 4.6), and a faster step leaves
neither, so the FIFO fills behind prompt copies that wait for copies not
yet read. The model's schedule takes two items a cycle and lets the FIFO
reach 12 on this case, so the RTL must run faster than that schedule. Only
the drops give it spare rate.

2. Cells
--------

The trial was synthesized as the flow does it, on the committed partition
views, and the delayed window also alone without timing (area only).

==========================  ========  ===========  ==========================
Top synthesis               Cells     Registers    Slack by the layout estimate
==========================  ========  ===========  ==========================
Head (12, 5, 3, 8)          49,478    11,172       +0.02 ns
Trial (12, 5, 4, 16)        59,910    11,819       +0.09 ns
Trial (15, 6, 6, 16)        62,594    12,206       +0.010 ns
==========================  ========  ===========  ==========================

The units that the trial changes, each synthesized alone, hold the cells
below.

==================================================  =============
Unit alone, area only                               Cells
==================================================  =============
Delayed window, head (c305e23)                      17,044
Delayed window, places without time tests           16,375
The same with the step of any two items             21,496
Delay buffer, head                                  3,147
Delay buffer, trial (head queue of 16)              5,906
Delayed merge, head                                 1,099
Delayed merge, trial (drops and passing)            2,278
==================================================  =============

The places without time tests save 282 cells in the top (49,196). The step
of two prompt copies costs 4,440 cells of the delayed window alone and the
step of two copies 1,065, most of them in the history's double shift, the
prompt-copy queue, the links of a second prompt copy and the places' two
gains. The trial adds 10,432 cells to the top, R24's mends added 12,237,
and R24's top at 58,925 cells overflowed at global routing.

The units of the top, each synthesized alone without timing, hold the
cells below. The delayed window is over a third of the top's own cells.

==========================  ========  ===========
Unit                        Cells     Registers
==========================  ========  ===========
Delayed window              17,044    2,533
Prompt resolver             5,744     1,676
Prompt-copy FIFO            4,303     1,324
Merge nodes (three)         4,347     984
Prompt window               3,728     829
Delay buffer                3,147     700
Record output               2,827     1,065
Counters                    1,952     1,164
Window and strip stages     1,332     393
Delayed merge               1,099     132
APB registers               1,003     147
Configuration transfer      300       240
==========================  ========  ===========

Within the delayed window the cells lie mostly in the judge and the
record forming. Each row below takes one part out of the unit of the row
before it (the places without time tests, 16,375 cells) and synthesizes it
alone without timing, so the difference is that part's cost.

==================================================  =============
Part taken out of the delayed window                Cells saved
==================================================  =============
Policy 2 test of the other pairs (beaten)           3,766
Judge window shifted by the group's lag             1,812
Partner read from the history for each record       855
Best later pair of the copy                         651
Module and address order of one tick's copies       290
==================================================  =============

Testing each other pair against the copy's bound as one member's energy
against the bound less the other's, on 14 bits, in place of a sum and a
comparison, saves 612 of the 3,766 with the same result (whole bench
passes). It is not in the head.

The size check allows 45,000 of the top's own cells and counts 47,508 in
the head. The units other than the delayed window take about 30,500 of
them, and the trial's delay buffer and merge add 3,938. A delayed window
with a step of any two items therefore has about 10,600 cells within the
bar, less than two thirds of the head's window without that step. Smaller
sizes of the present structure do not reach that, since its places, its
history and its queues each grow with the second item.

3. Dense policy 1 rate case
---------------------------

Under policy 1 near one record a single the record path's queues fill.
The bench now runs ``dense_rate_policy1``, the first 8,000 singles of
``full_rate_policy2`` under ``ring_min`` 2 with no copy released, and prints
the rate's share of the bound of the Normanton-CSU specification (section
2.4) as a figure, which the sign-off goal holds to 980, the bound less the
rate cases' 2%. The bench does not fail on it, so that the head's miss
stands open in ``signoff/pending`` and continuous integration runs on. The
lines below are from the bench and from ``signoff run --only bench,goals``
of the top on 506b68e, in which the bench passed 17 of 17 items in 39.2 s
of simulation.

.. code-block:: text

   rates: 0.933 singles and 0.938 records a cycle, reachable 0.997 and 1.000, bound 0.997 singles (1.003 records a single)
   FIGURE policy1_dense_share_per_mille 936
   fail bench_policy1_dense_share_per_mille: 936 (at least 980) [open: 936 per mille of the bound at c305e23 (R26), ...]

Under ``ring_min`` 1 (a change of the case that was not kept) the same
stream gives 1.075 records a single and a figure of 959. The head's record
path, the group queue of R25, is not changed, and ``full_rate_policy1``
still gives 983 at its 0.872 records a single.

Mends of the record path were tried on this case, each with the whole
bench or the rates run, and the resolver synthesized alone without timing
(5,744 cells in the head). The dense figure is that of
``dense_rate_policy1``, and the figure at ``ring_min`` 4 that of
``full_rate_policy1``. The generator's rate model of the record path
follows the bench within about 2 per mille, and with queues of any size it
gives 996. It needs some 10 to 16 queued groups, or 24 or more spare banks,
to give 980, so the shortfall is the queues' size, not the conditions on
which the window holds.

===================================================  ==========  ==========  ===========
Record path                                          Resolver    Dense       Figure at
                                                     cells       figure      ring_min 4
===================================================  ==========  ==========  ===========
Head                                                 5,744       936         983
Write into a full slot's entry as the buffer's       5,720       938         984
group sends its last pair (patch)
A fifth queued group                                 5,848       936         983
A spare bank on slot 4, with the write above         5,945       940         987
One more spare bank on slots 0 and 1, a fifth        6,186       946         985
queued group, with the write above
The same and a spare bank on slot 4                  6,432       949         989
One more spare bank on slots 0 to 3, a fifth         6,516       951         989
queued group, with the write above
===================================================  ==========  ==========  ===========

The write into a full slot's entry is kept as ``runs/trials/r26_slot_hold.patch``,
which applies to 129b2fe (it changes the generator's rate model to match
and no record or counter, and the whole bench passes), but it is not in the head, since it alone
would need a new layout for 2 per mille. Under ``ring_min`` 1 it gives 961.

4. Not run or left open
-----------------------

* No trial was laid out. Each exceeds the cells of R24's top that
  overflowed at global routing, and none meets the size bar.
* Defect 1 stays open at 771 singles a kcycle in the head. The trial is
  not in the head, and the patch keeps it for the next structure, which
  must make the delayed window smaller as it doubles its step.
* Defect 2's mends need thousands of cells of queue, and defect 1's some
  10,000, while the size bar asks for 2,500 fewer than the head has. The
  judge and record forming of the delayed window alone take about 7,000
  cells (section 2), so the three defects are not met together by resizing
  the present structure of either window.
* The no-drop rule of the delayed merge was checked by the whole bench
  only. No case places a copy at exactly ``window_width`` + 1 before the
  next prompt copy or after a full group, so the rule's edges are untested.
