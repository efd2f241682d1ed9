===============================
Normanton-CSU design review
===============================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work by working concrete cases through it
(ordinary traffic, limits and resets, and the area, routing, timing and power
budgets). A second review of the idle, reset and randoms rules followed. Every
fault shown with a failing case is listed below with its fix and the test or
run that covers it. Rows DR-01 to DR-14 come from the first review and rows
R2-1 to R2-6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-01
     - High
     - The window held its input while the delay buffer was full. With more
       than 256 singles inside one ``delay_offset`` no copy fell due, and the
       core stopped until reset.
     - The prompt window never waits for the delay buffer. A copy that finds
       it full is left out and counted (``delay_drops``). The offset bound has
       a margin.
     - Bench case with the buffer driven full at the largest offset
     - Met. Case delay_overflow gives the model's 144 drops (bench run 3)
   * - DR-02
     - High
     - One delayed copy a cycle. Copies 100 and 107 both fell due on prompt
       107, copy 107 entered after prompt 107, and the random (107, 109) was
       lost.
     - The delayed window takes the two oldest singles a cycle from a merge
       of the buffer's prefetched head queue and the prompt-copy FIFO.
     - Bench case with two copies due on one prompt single, workload randoms
       against the model
     - Met. Case two_copies_due (bench run 2) and the workload's delayed
       records match the model
   * - DR-03
     - Medium
     - Groups were anchored on their opener. Singles at 0, 4 and 6 (modules 0,
       16, 2) with a window of 5 gave only (a, b), and the valid pair (b, c)
       was lost.
     - Sliding group rule. Each new single is compared with every entry, and
       a single beyond the newest member closes the group.
     - Case a_b_c under policies 0, 1 and 2
     - Met. Cases a_b_c_policy0 to 2 (bench run 2)
   * - DR-04
     - Medium
     - Three head entries gave three pops in four cycles, so a backlogged
       module older than all others took about 85 cycles for 64 singles.
     - Four head entries a module.
     - Bench run with one module older than all others, one pop a cycle
       measured
     - Met. Case one_module_older and the drain-rate check of bench run flow,
       about one single a cycle
   * - DR-05
     - Medium
     - Two full singles filled all 128 record bits and left no room for the
       type.
     - The second timestamp is a 16-bit signed difference, ``window_width``
       stays below 2^15, and 16 bits hold the type.
     - Record layout, every field decoded by the bench
     - Met. Every record field is decoded in every bench run
   * - DR-06
     - High
     - The root's reference had no valid bit. After a core reset alone, or a
       pause in the upper half of 2^32 ticks, every single compared as older
       and was dropped.
     - Reference valid bit, restart beyond ``restart_ticks``, windows closed on
       restart and on root idle.
     - Core reset with module time far ahead, time-base jump, long silence,
       timestamp wrap
     - Met. Cases late_restart and ts_wrap and the reset runs
   * - DR-07
     - High
     - A one-domain reset broke the FIFOs. Link reset with pointers 40 and 37
       showed 91 entries, a core reset replayed 37 singles, and a link reset
       between beats misframed every later single.
     - Each FIFO side cleared by either reset through a synchronizer,
       ``mod_ready`` low until both sides are out of reset, senders reset with
       the links, minimum lengths stated.
     - Reset runs alone and together at minimum length, from a random state,
       in each cycle of a crossing, with an access right after each
     - Met. Bench runs resets (seeds 1 and 2) and sweep_link
   * - DR-08
     - Medium
     - The configuration handshake was reset from one side. A core reset left
       the core on reset values while APB read the programmed ones.
     - Both ends reset by either reset, reload after core reset with the
       window input held, ``apb_pslverr`` meanwhile.
     - APB run with core reset alone and ``presetn`` alone mid-transfer
     - Met. Bench runs resets and sweep_config
   * - DR-09
     - Medium
     - A 12-member multiple under policy 1 gives 66 records, and a later group
       overran the resolver while they drained.
     - One multiple buffer, with up to four closed groups queued behind it
       and their members in a queue for each window slot. The window holds
       a closing single while four groups wait or the first slot's queue is
       full, and a single that would overwrite a waiting member. Record-limited
       rate stated.
     - Bursts of full-depth multiples under policy 1, every pair once
     - Met. Case full_depth_policy1 (bench run 2); the first-record,
       multiple-buffer and queue assertions hold in every run (R25)
   * - DR-10
     - High
     - Policy 2 searched 66 energy sums at close, about 13 ns against 6.8 ns
       usable.
     - Running best pair, updated the cycle after each join. Resolve in cycle
       2, output register in cycle 4.
     - Placed timing of ``csu_resolve``, five-cycle bound checked by the bench
     - Met. Five-cycle assertion holds in every run; setup passes in sign-off
       at both levels, top +0.060 ns after the ECO stage (run record R10)
   * - DR-11
     - High
     - Metal1 rails every 3.78 um fall 0.42 um off the 1.68 um reservation
       pitch, so the via to Metal5 lands on a reserved track and a supply is
       left open.
     - Metal4 ladders under the TopMetal1 straps, rising only between
       reserved tracks.
     - Grid check in sign-off, rules report clean at both levels
     - Met. Grid check passes at both levels (R10); rules reports show no
       breach of any kind at either level (R10)
   * - DR-12
     - High
     - ``coinc_ready`` fed only a register, so a record taken at edge k was
       presented again and taken twice.
     - ``coinc_ready`` drives the output load enable and skid select directly.
     - Bench with ``coinc_ready`` toggled at random, port timing in sign-off
     - Met. Bench run with coinc_ready random every cycle; port budgets and
       clocks pass in top sign-off (R10)
   * - DR-13
     - Medium
     - The columns beside the macros carried about 290 nets against about 300
       tracks, plus repeaters and two clock trunks.
     - First two merge levels in each pair band, one stream a pair crosses
       (about 220 nets). Halos counted out of the utilization.
     - Global-route congestion of the partition, no overflow in the columns
     - Met. Partition global route without overflow after the corner blockages
       (R04)
   * - DR-14
     - Low
     - The hold into the macros was taken as 1.03 ns, while the Liberty gives
       up to 1.38 ns (address) and 1.20 ns (data).
     - Figures corrected, about two delay cells a pin expected.
     - Hold at the fast and slow corners in sign-off
     - Met. Sign-off hold at every corner: partition +0.063 ns, top
       +0.060 ns (R10)
   * - R2-1
     - High
     - At low rates every other merge input was idle, so the newer single of a
       true pair (module 0, timestamp 1001) passed the root at once and
       set the reference. The older single (module 16, timestamp 1000),
       visible one cycle later, was dropped as late.
     - The undelayed write pointer ends the idle state at once, and the read
       scheduler sees each pointer only after a 16-cycle delay line.
     - Phase cases against the model, ``late_singles`` at 0
     - Met. Bench run flow, older partner on module 16 arriving after module 0
   * - R2-2
     - Medium
     - ``presetn`` during the reload after a core reset cleared the request.
       Nothing repeated it, so the window input stayed held and core-
       register accesses ended in ``apb_pslverr`` until the next core reset.
       ``presetn`` alone left the core on the old settings.
     - The synchronized ``presetn`` also sets the reload flag, and the window
       input holds until the reload has arrived.
     - APB run with ``presetn`` alone, records and readback on reset values
     - Met. Bench runs sweep_config and apb_reload, ``presetn`` over every
       pclk cycle of the reload request and held past a whole reload after
       a core reset
   * - R2-3
     - Medium
     - With 200 copies falling due over 20 prompt singles, the one-copy-a-cycle
       read port held the delayed window back, the 16-entry prompt-copy
       FIFO filled, and the prompt window stalled at about 36 singles in
       200 cycles.
     - The prompt window never waits. A copy that finds the FIFO full is left
       out and counted (``copy_drops``).
     - Prompt-copy FIFO overflow case, prompt records as the model
     - Met. Case copy_fifo_overflow, 9 copies left out as the model gives,
       with the refinement of row TB-1
   * - R2-4
     - High
     - ``core_rst_n`` alone let ``mod_ready`` fall at any point of the link cycle, so a
       sender could advance on a beat that ``csu_link_rx`` did not take, and
       every later single was misframed.
     - The core reset leaves the beat count and held single alone and reaches
       ``mod_ready`` through a ``link_clk`` synchronizer.
     - Core reset in each cycle of a single's two beats
     - Met. Bench run sweep_link, core reset over every link beat
   * - R2-5
     - High
     - A link reset shorter than ``idle_cycles`` cleared the FIFOs and heads but
       not the merge nodes, so an old single with a late timestamp
       blocked the restarted stream until that stream caught up.
     - The synchronized link reset clears the read side, heads and merge nodes
       of both levels and the reference, and the first single after it is a
       counted restart.
     - Link reset alone in mid-traffic, senders restarting at time 0
     - Met. Bench reset runs, link reset alone with the senders restarting at
       time 0, and the link-reset cases against the model
   * - R2-6
     - High
     - The delayed window paired both orders in a merged stream of twice the
       singles density, so it counted twice the randoms and judged
       multiples on the wrong density.
     - Pairs count only with the delayed copy first. Grouping from delayed
       copies before and prompt singles after is not done, so the delayed
       window's group sizes do not follow the prompt window's statistics.
     - Directed case with both orders in one delayed group
     - Pairs fixed and checked in every case. Grouping of release 2.0
       specified and modelled, statistics run passes (R16). The release 2.0
       RTL matches the model in every bench case (R17); its layout is open

Row TB-1 comes from the testbench, and its fix was worked through in the
same way before it was made.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - TB-1
     - Medium
     - Under policy 1 with more records than singles (case ts_wrap), the
       delayed window waited for its record path while the prompt window
       went on, so the prompt-copy FIFO filled and 5 copies were lost, which
       the rule of R2-3 did not intend. The model's schedule also let the
       merge run on after a module's last single, which gave
       copy_fifo_overflow 12 drops where the design gives 9.
     - The prompt window waits from a cycle in which the FIFO holds 14 or more
       copies and the delayed window leaves an offered single untaken, until
       the FIFO holds fewer than 8. The model makes the next single wait
       ``idle_cycles`` after a module's last single of a phase.
     - Cases ts_wrap, random_a and copy_fifo_overflow against the model
     - Met. Bench runs 4 to 6, no copy lost in ts_wrap or random_a

A third review took the proposed grouping of the delayed window (row R2-6,
second half), given only the requirements and the change. It stopped after
five serious faults. The change was kept as a proposal (R14), and it was not
made as an ECO, because of row R3-2. Release 2.0 takes the rule up as a
change of the top's RTL. Each row's status below is against the release 2.0
rule of the interface specification (section 10) and its model.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R3-1
     - High
     - A gap in the prompt stream releases 17 delayed copies at once. The
       first 16 open groups of one member that can gain no member, and the
       17th, the only copy that pairs, is left out (0 records, one drop).
       After idle up to 144 copies are dropped in one burst.
     - Count only groups that can still gain a member against the limit,
       judge a copy released together with a single beyond its window at
       release, and derive the occupancy table from the stated rule.
     - Directed burst case at each policy, idle spell followed by a burst
     - Rule fixed (a copy judged at its entry takes no place). Model tests of
       a burst in one phase and after idle, occupancy from the stated rule
       (R16). RTL cases burst_policy0 to burst_policy2 pass (R17)
   * - R3-2
     - High
     - Sixteen open delayed groups cost 17,000 to 22,000 cells and take the
       strip from 54.6% to 76% to 82% against the 62% of the floorplan
       window. The outline and die area are fixed, so about four groups fit,
       and at eight groups 13% of copies are already lost at one single a
       cycle.
     - None within an ECO on the released layout. The rule needs a cheaper
       architecture or a new floorplan, and the statistics run must judge the
       size that can be built.
     - Sign-off of the ECO under the locked limits, statistics run at the
       chosen size
     - Superseded by row R4-5. The cost of the chosen architecture is an
       estimate over the bar until its first synthesis
   * - R3-3
     - Medium
     - A restart one cycle behind a prompt single that pairs with a released
       copy gives one delayed record or none, depending on latencies of the
       prompt-copy FIFO and the delay buffer that the interface does not
       give.
     - At a restart, take every accepted prompt copy and released delayed
       copy and close all groups before the copies not yet released are
       discarded, as at idle.
     - Directed case with the restart one and two cycles behind, with and
       without a record-path hold
     - Rule fixed. Model test with the restart one and two singles behind.
       RTL cases restart_behind_pair and reset_behind_pair pass (R17), but a
       case's restart comes at a phase's first single, so the cycle hazard
       of the row is not reproduced in the RTL
   * - R3-4
     - Medium
     - The concurrent-requests row says that two copies released by one
       single each open their own group. Section 4.5 makes them join the open
       group of prompt copies, which gives 0 records under policy 0 where the
       row gives 2.
     - Each copy forms its own delayed group, which joins the open group of
       prompt copies or opens one.
     - Directed case at policies 0, 1 and 2
     - Rule fixed. Model tests at policies 0, 1 and 2. RTL cases
       two_released_policy0 to two_released_policy2 pass (R17)
   * - R3-5
     - Medium
     - Eight prompt singles in eight ticks give delayed_overflows 1 by the
       counter table and 0 by the derivation, since the delayed window's own
       group of prompt copies also reaches WINDOW_DEPTH.
     - Count only groups of delayed copies closed at WINDOW_DEPTH.
     - Directed case, counter check in the statistics run
     - Rule fixed. Model test of eight singles in eight ticks. RTL case
       full_prompt_group passes (R17)
   * - R3-6
     - Low
     - One prompt copy closes five delayed multiples at once, and the fifth
       group's first record leaves at least 12 cycles later. The delayed
       window's holds and the close order at idle and restart are not stated.
     - State the bound that holds, the hold cases and the close order.
     - Directed case with coinc_ready high and toggled
     - Rule fixed (close order, places held until records queue, holds
       listed). RTL case five_multiples passes with coinc_ready high and
       toggled (R17)
   * - R3-7
     - Low
     - Under policy 2 with every energy 0, the 13-bit best sums cannot tell a
       valid pair of sum 0 from no pair.
     - A valid bit for each best sum.
     - Directed cases with and without the earlier pair
     - Rule fixed. Model tests with energies 0, with and without the earlier
       pair. RTL case zero_energy passes (R17)
   * - R3-8
     - Low
     - Prompt singles of one timestamp are not accepted in (timestamp,
       module, address) order, so the release of a copy on an equal timestamp
       depends on which single was accepted last.
     - Release a copy once any accepted prompt single is not before it, and
       place it before the first such prompt copy in FIFO order.
     - Directed case in both arrival orders
     - Superseded by row R4-1, whose rank rule replaces the fix
   * - R3-9
     - Low
     - The statistics run's bound names neither the summed difference nor the
       block length, and under policy 0 at one single a cycle almost no
       records exist, so sigma can be 0.
     - Give the block length, a least record count a line and the meaning of
       a sigma of 0.
     - The statistics run, seen to fail with a deliberate bias
     - Met. The statistics run states block length, least count and bound, and
       fails the release 1.2 rule (make statistics-bad)

The review found no fault at the wrap of the FIFO pointers, in the port
budgets once the edge registers are placed, in the partition's area at 52%, or
in the even split of the IR-drop limit. Switching from scan shift to
functional operation is safe when a reset follows, as the Normanton-CSU
interface specification states (section 8).

A fourth review took the delayed grouping of release 2.0, given only the
requirements and the changed specification (interface specification,
section 10, and Normanton-CSU specification, section 9). It worked bursts
after idle and after a gap, restarts and link resets one and two singles
behind a pairing single, equal timestamps in both arrival orders, the
``WINDOW_DEPTH`` close, the held record path and the cost, and stopped after
five serious faults. The fixes are in both specifications. The release 2.0
RTL and its cases are recorded in R17.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R4-1
     - High
     - Originals of one tick accepted module 20 first, then module 2. At the
       delayed tick the prompt singles of modules 10 and 25 arrive in either
       order. Release by any accepted single not before a copy wants db
       ahead of da, which the delay buffer holds behind da, so the text gave
       3 or 2 records. Placing a copy before the first later prompt copy in
       FIFO order also leaves 7/6 same-tick copies after it on average,
       against 1 for a prompt single, which biases policy 1.
     - Release every copy of a tick once a later timestamp is accepted, at
       idle and at a restart. Place a copy after exactly the r same-tick
       prompt copies in FIFO order that stand before it by module and
       address.
     - Model tests in both arrival orders, statistics run
     - Rule fixed, model tests pass (R16). The tick now enters in place
       order (R17). RTL cases same_tick_policy1 and same_tick_policy2 pass,
       with the prompt singles of one tick in module order only, since a
       case's phases merge in time order
   * - R4-2
     - High
     - Four groups of five members close together under policy 1 with
       ``coinc_ready`` low, giving 12 records for a queue of four. The text
       gave neither their storage, nor a hold, nor whether a later copy that
       finds the places full is a drop.
     - A group keeps its place until its last record has entered the record
       queue. Places held by closed groups hold the delayed window's input,
       so ``group_drops`` never depends on ``coinc_ready``.
     - RTL case with ``coinc_ready`` low and toggled
     - Rule fixed. The model has no record path. RTL case
       four_groups_of_five passes with coinc_ready held low 2,000 cycles and
       toggled (R17)
   * - R4-3
     - Medium
     - At the full rate the delayed merge receives two copies a cycle and
       takes two, so a burst of released copies was read as a backlog that
       never drains, overflowing the prompt-copy FIFO.
     - The backlog is the largest fall of the count of singles within
       ``delay_offset`` and is bounded. The statistics run counts every copy
       left out at the full rate and judges the total against 0.1%.
     - Statistics run at the full rate
     - Answered by the derivation (specification, section 9.2) and R16
   * - R4-4
     - Medium
     - The line at 33.75 M/s and a width of 32 ran a ``delay_offset`` of 128,
       below ``WINDOW_DEPTH`` x ``window_width``, so a copy's own single could
       join its group.
     - ``delay_offset`` = 8 x ``window_width`` on every line.
     - Statistics run
     - Fixed (R16)
   * - R4-5
     - Medium
     - The room under the size bar is 2,108 cells, and the chosen
       architecture costs 600 to 1,200 cells a group, over the bar at every
       size. The strip has room for about 5,920 cells at 62%.
     - State that every candidate exceeds the bar by the estimate, keep the
       cheapest, and judge the size at its first synthesis.
     - First synthesis of the release 2.0 RTL
     - Open. The size check counts 57,098 cells against 45,000, and the
       top's placement fails at the fixed outline (R17)
   * - R4-6
     - Low
     - With ``idle_cycles`` at 0 a copy released after the root turned idle
       pairs with the next prompt single where a prompt single at its place
       would have joined the group before the idle.
     - Condition added: the root turns idle only across gaps of more than
       ``window_width``.
     - Statistics run, whose blocks hold no idle
     - Condition stated
   * - R4-7
     - Low
     - A copy whose releasing single lost its copy to a full prompt-copy
       FIFO had no next prompt copy to be judged against.
     - Judge against the next prompt copy present, and take a place with
       none.
     - Model test of the group limit
     - Rule fixed (R16). The RTL judges against the next prompt copy in its
       queue, or in the lanes and FIFO as they stood a cycle earlier; the
       group_limit case passes (R17)
   * - R4-8
     - Low
     - Section 4.5 still made a pair valid only with a delayed first member,
       which gives (d, p2) under policy 2 where the new rule gives no record.
     - Section 10 replaces section 4.5 from its third paragraph on.
     - Specification text
     - Fixed
   * - R4-9
     - Low
     - Sixteen groups at 1,000 to 1,300 cells make 16,000 to 20,800, not
       17,000 to 22,000.
     - The figure includes the record forming, now said.
     - Specification text
     - Fixed

The review also noted that a restart must wait until the delayed window has
taken every released copy. That hold is now listed with the others.

A fifth review took the changes made after release 2.0, given only the
requirements and the changed specifications: the prompt window's holds and
the record path (interface specification, section 4.6; Normanton-CSU
specification, sections 2.3 and 2.4), the resets' crossings (interface
specification, section 7; Normanton-CSU specification, section 3.2) and the
top's grid (Normanton-CSU specification, section 5.7). It worked closes at
idle with the record path busy, bursts of multiples, each reset in each
``pclk`` phase of an access and of a transfer, and the grid's arithmetic.
The rows that R22 left open were answered in R23, each by the test named.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R5-1
     - High
     - A group with a record closes at idle while the record path cannot
       take it: under policy 1, a group of 8 closes at ``WINDOW_DEPTH`` and
       fills the multiple buffer for 28 cycles, and a group of two opened
       after it closes at idle meanwhile; under policy 0 or 2 with
       ``coinc_ready`` low, twenty pairs each followed by an idle. No hold
       covers a close at idle, so the documents leave the outcome open.
     - State that a close at idle waits under the conditions of the
       closing single, that the group counts as closed at the idle, and
       that the next single waits at the window stage until the close is
       taken.
     - Cases idle_close_policy0 to idle_close_policy2, with ``coinc_ready``
       high, toggling and held low from the first prompt record. Under the
       hold they failed before the mend (the next single joined the group).
       The group of 8 filling the multiple buffer is not a case of its own.
     - Fixed
   * - R5-2
     - Medium
     - Under policy 1 at the upper edge with ``ring_min`` 4 each window gives
       about 0.87 records a single, so the bound of section 2.4 is 0.57
       singles a cycle once copies are released, not one.
     - Section 2.4 states the bound of both windows at the upper edge.
     - Specification text
     - Fixed
   * - R5-3
     - Low
     - The table of section 2.4 had rows for 12 and 16 members and section
       2.3 counted 66 sums for 12 entries, which ``WINDOW_DEPTH`` 8 cannot
       give.
     - Table ends at 8 members, a longer burst forms groups of eight, 28
       sums.
     - Specification text
     - Fixed
   * - R5-4
     - Medium
     - ``core_rst_n`` falls just after a ``pclk`` edge. The ``pclk``
       synchronizer shows it two edges later, so a configuration write, a
       ``SNAPSHOT`` write or a counter read whose setup cycle falls in that
       time ends without ``apb_pslverr`` while the core is in reset.
     - Interface specification section 7 states the latency (the second
       ``pclk`` edge), and section 9 the outcome of each access accepted
       within it. An accepted configuration write reaches the core with the
       reload, and STATUS shows the reset from the third edge.
     - Bench test core_reset_access: ``core_rst_n`` at 40 times from three
       ``pclk`` cycles before to two after the setup edge of each access
     - Met. The RTL already gave the stated outcomes
   * - R5-5
     - Medium
     - ``presetn`` resets the APB copy of the configuration while a core
       edge takes it in a transfer, and ``core_rst_n`` clears the snapshot
       bank while the ``pclk`` side copies it, so either side can take a mix
       of old and reset bits. The reload after ``presetn`` replaces every
       field within three core cycles, but singles may enter under the mix.
     - The core copy loads from a transfer register in the APB domain that
       no reset changes, taken one ``pclk`` cycle after a write or at the
       reload. The core's snapshot bank is not reset, and the counters read
       0 after a reset through a valid flag of the APB side.
     - Bench test sweep_crossing: each reset at nine or four times in
       every clock cycle of a transfer and of a snapshot, each load judged
       against the last change of its data
     - Met. The test fails on the RTL before the fix
   * - R5-6
     - Low
     - The reset value of the core's ready level in the ``pclk`` domain was
       not stated, so ``STATUS`` bit 0 after ``presetn`` released inside a
       core reset was open.
     - Interface specification 7.4 states that bit 0 reads 0 for two ``pclk``
       periods and that accesses are refused meanwhile by bit 1.
     - Specification text
     - Fixed
   * - R5-7
     - Low
     - The requirements put the top's power on TopMetal1 and TopMetal2, but
       the top keeps Metal5 straps over the delay buffer's macros.
     - The exception and its reason are stated in section 5.7 and its
       table. Via stacks to TopMetal1 straps over the macros would remove it.
     - Floorplan check, which allows Metal5 only over the macros
     - Stated
   * - R5-8
     - Low
     - The IR-drop share is taken against 1.2 V, where the slow corner is
       1.08 V (16.2 mV for 1.5%, not 18 mV), and the top had no drop figure
       for the grid without Metal5 straps.
     - The shares are taken against 1.08 V (16.2 mV a rail), and the
       specification's section 5.7 converts sign-off's figures. The top's
       drop with the new grid is measured in R22.
     - Sign-off's IR check on both levels of R22 (worst 3.67 mV and
       2.94 mV, 0.34% and 0.27% of 1.08 V)
     - Fixed
   * - R5-9
     - Low
     - The hold under policies 0, 2 and 3 read "more than one prompt record
       queued or closed", which could hold every third single of
       back-to-back pairs.
     - The condition is stated as a count of two or more.
     - Specification text
     - Fixed

The review also left open which record goes first while the prompt-copy FIFO
is below half full, the feed of the short ladder segments under the delay
buffer's macros, and a Metal5 fill that keeps the reserved tracks free.
