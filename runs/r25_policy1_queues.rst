.. ----------------------------------------------------------------------------
.. r25_policy1_queues.rst : policy 1 group queue laid out and signed off
.. ----------------------------------------------------------------------------

R25 Policy 1 Group Queue in the Head
====================================

1. RTL and bench
----------------

The policy 1 record path of R24 (section 1) is in the head: closed groups
wait behind the multiple buffer, up to four, each as its size and pair bits,
and their members wait in a short queue for each window slot, the buffer's
bank at the head, then spare banks (3, 3, 2 and 1 for slots 0 to 3), then the
window's own entry (merge 4fb84cf of the commits b4aee80 to f3b9af2). The
window holds a closing single only while four groups wait or the first
slot's queue is full, and a single that would overwrite a waiting member of
a full slot queue (interface specification, section 4.6).

Sign-off's RTL check of R24 stopped on the spare banks: each slot's banks
were one array written under one clock gate a bank, which its reader took as
a memory that no library maps (``$mem_v2``). Each bank is now a register of
its own (b7dfb3a), and the reader's own commands on the RTL, run by hand,
leave no memory cell. The bench's rate run of b7dfb3a:

.. code-block:: text

   rates: 0.983 singles and 0.863 records a cycle, reachable 1.000 and 0.872,
          bound 1.000 singles (0.872 records a single)
   FIGURE policy1_singles_per_kcycle 983
   CASE full_rate_policy1 pass (6000 singles, 5232 records, 0 link resets)
   BENCH PASS

The run fails below the bound less 2% (f3b9af2), and on the RTL before the
queues it gives 0.781 and fails (R24, section 1). Synthesis gives 49,478
cells, as in R24; sign-off's size check counts 49,472, of which 47,508 are
the top's own logic cells.

2. Strip plan
-------------

In the fence that the prompt window shares with the resolver and the record
output, global placement puts the window's entries among the resolver's slot
queues, which they feed: 1,088 registers (eight head banks and nine spare
banks of 64 bits), each loaded from an entry. The window's registers then
stand about 400 um from the window stage, against the plan's 191 um and its limit of 289 um (R24). Each
placement below ran on the synthesis of b7dfb3a with four threads, from the
floorplan to global route, and was judged there. The row of R24 ran on
R24's synthesis of 4f4e512.

==============================================  ===========  =========  =====================
Placement                                       Window (um)  CTS, core  First global route
==============================================  ===========  =========  =====================
Window in its own fence (R24, 4f4e512)          170.2        +0.35 ns   194% at the fence's
                                                                        east edge, stopped
Window in its own fence, band 1.45 times        239.1        +0.74 ns   196% at the fence's
its share                                                               east edge, stopped
Slot queues in their own fence east of the      425.3        +0.22 ns   127%, stopped
window
Window stage in the shared fence as well        2,486.8      +0.30 ns   125%, stopped; ranks
                                                                        out of order
Shared fence, plan of the window spread over    412.3        +0.36 ns   0 edges over
its band and the resolver's (377ac29)
==============================================  ===========  =========  =====================

Where the window has a fence of its own, every net from its entries to the
slot queues crosses the fence's east edge with the delayed path's nets to
the record output, and the congestion report lists them along that edge over
the strip's whole height (1,166 gcells over, 941 of them between x = 3,100
and 3,200 um, with a band 1.45 times its share). A wider band did not help,
since the crossing, not the window's density, fills the edge. The queues are
part of the window's storage, and placement can only keep them and the
entries apart by one such edge.

The plan therefore lets the prompt window's registers spread over its band
and the resolver's (``strip_spread`` in ``flow/settings_top.tcl``), and the
stream length from the window stage is taken to the centre of both bands:
381 um, as ``strip_plan.rpt`` gives it (377ac29). Its limit is 526 um. The
Normanton-CSU specification gives the plan (section "Top strip").

.. code-block:: text

   stream window_stage to prompt_window  figure    381  placed   412.3  limit    526 um
   stream window_stage to delayed_groups figure    594  placed   635.1  limit    792 um
   stream prompt_resolve to record_out   figure    227  placed   301.0  limit    334 um
   measure csu_top: 0 misses against the plan

The final top of 58d148c with the cells of each main unit coloured, drawn
by ``flow/picture_units.tcl`` from the final DEF (``make signoff``). The
prompt window's cells (cyan) stand among the resolver's (orange) east of the
window stage.

.. image:: pictures/r25_top_strip.png
   :width: 100%
   :alt: final top strip with the prompt window spread over the resolver's band

3. Layout
---------

The top of 377ac29 was laid out on the committed partition views with four
threads (``make eco-top``), and its views were handed off and committed
(e1fd20c). The strip's bands stand at 74.1% of their free room.

=========================  ==========  ==========  ==========
Stage                      Setup       Hold        Overflow
=========================  ==========  ==========  ==========
Clock tree, core clock     +0.36 ns    n/a         n/a
ECO, slow corner           +0.251 ns   +0.283 ns   0
ECO, fast corner           +1.646 ns   +0.103 ns   0
=========================  ==========  ==========  ==========

4. Sign-off
-----------

``make signoff`` ran on 58d148c with four layout threads and eight sign-off
threads, from the build of section 3 (its stages' inputs unchanged). The
partition gave SIGNOFF PASS (29 checks), its layout being release 1.0.1's.
The top gave SIGNOFF OPEN: 29 checks passed, and size and goals are open on
their rows of ``signoff/pending``.

.. code-block:: text

   csu_part  SIGNOFF PASS csu_part: 29 passed; not applicable: lock, frozen,
             levels, faults, record
   csu_top   PASS  rtl      7 of 7 items passed
                   note: not a full proof: 125 of 35380 compare points rest on
                   20000 random cycles (u_delayed_groups.copy_count[0], ...)
             OPEN  size     fail cells: 47508 cells (at most 45000)
             OPEN  goals    fail bench_singles_per_kcycle: 771 (at least 1000)
                            pass bench_policy1_singles_per_kcycle 983 (at least 980)
             SIGNOFF OPEN csu_top (not signed off): 29 passed; open: size,
                    goals; not applicable: frozen, faults, record
   figures: synth_cells=49472 wire_length_um=4.3311e+06 power_mw=188.29
            setup_slack_ns=0.27838 hold_slack_ns=0.10427

===================================  ==============  ==============
Figure                               R23 (1787471)   R25 (58d148c)
===================================  ==============  ==============
Setup slack, slow corner             +0.255 ns       +0.278 ns
Hold slack, fast corner              +0.104 ns       +0.104 ns
Power at the workload                185.73 mW       188.29 mW
Routed wire                          4,107,161 um    4,331,107 um
Top's own cells (size check)         44,776          47,508
DRC, LVS, routing                    clean           clean
Static IR drop, VDD                  0.26%           0.28%
Mutants caught, all and control      28/30, 20/20    28/30, 20/20
RTL coverage, lines and branches     passed          98.3%, 96.9%
===================================  ==============  ==============

The own scripts after sign-off (scan shift through every chain, the
four-state reset check, the rules reports, the floorplan and strip measures,
flat timing and the hand-off SDC check, each with its bad case, and the
statistics run) all passed, and each caught its bad case. Flat timing
across both levels:

.. code-block:: text

   flat func slow: setup 0.251 ns, hold 0.283 ns, core_clk skew 0.573 ns over 31307 flip-flops (limit 0.6)
   flat func fast: setup 1.651 ns, hold 0.067 ns, core_clk skew 0.237 ns over 31307 flip-flops (limit 0.6)

The flat core-clock skew rises from R23's 0.528 ns to 0.573 ns at the slow
corner, within the limit of 0.6 ns with 27 ps in hand.

The worst setup path at the slow corner is the partition's ``scan_out[3]``
to its port (+0.278 ns); the worst inside the top runs from the window
stage to the delay buffer's write data (+0.303 ns). The wire rises by 5.4%
and the power by 2.56 mW with the queues.

5. Mutants
----------

The mutation check drew 30 mutants over all modules and 20 in control
logic, and the bench caught 28 and 20 (one more proved equivalent by the
check itself). Two survive:

* Mutant 22 (``3'(t) < judge_count`` stuck at 1 in the delayed window), as
  in R19 to R24: reasoned, and its equivalence job ends in a difference
  whose cause was not found.
* Mutant 26 (the resolver's ``track_i`` without reset), R22's mutant 4. Its
  equivalence job (``make equiv-mutant-top-4``) proved it on the resolver
  of R22. On the resolver of b7dfb3a, given 3,600 s, it ended INCONCLUSIVE
  after 1,123 s: no relation between the registers was found, and 44 of
  the reference's registers, which its synthesis left unnamed, found no
  partner. The tracker's logic, which alone reads ``track_i``, is
  the same as in R22, but no proof covers the new resolver.

6. Not run or left open
-----------------------

* Defect 1 of release 2.0, the delayed window's step, is not mended in the
  head: 771 singles a kcycle on random singles at the upper edge of the
  operating range, in ``signoff/pending``. The bench was run on R24's mends
  (branch head 305e8da, not in the head) with smaller sizes, to see whether
  a cheaper version reaches 1,000. With the delayed window's history, queue
  and copy slots of the head (12, 5 and 3) and R24's head queue of 16 in the
  delay buffer, the workload run gives 970, and with four copy slots 990
  with one prompt copy dropped at the full prompt-copy FIFO, where the model
  drops none; the other eleven runs of the bench pass in both. With R24's
  window sizes and the head's queue of 8 in the delay buffer, delayed
  records differ from the model's in their member counts (3,339 errors in
  the workload run, 227 in the fourth case run); the cause was not traced.
  R24's mends fill the strip to 82% of its free room, and the group queue
  of this record adds about 78,000 um2 of padded cells to the same strip:
  the step needs a leaner structure, not smaller sizes of this one.
* The top's own cells, 47,508 against 45,000, stand in ``signoff/pending``.
* The partition's sign-off ran from a folder without the locked limits
  beside it, so its lock check was not applicable there. ``signoff run
  --only lock`` of the partition, run alone on the same commit from a
  folder that has them, passed (2 of 2). The top's sign-off compared them
  and passed.
