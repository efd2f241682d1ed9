.. ----------------------------------------------------------------------------
.. change.rst : proposed grouping of the delayed window
.. ----------------------------------------------------------------------------

================================================
Delayed window grouping: proposed change
================================================

.. sectnum::
   :suffix: .

Status
======

Design review row R2-6 left the grouping statistics of the delayed window
open: it groups the time-ordered merge of delayed and prompt copies, which
has twice the density of the prompt stream, so on uncorrelated singles its
record counts under policies 0 and 2, and under policy 1 where
``WINDOW_DEPTH`` cuts groups, do not follow the prompt window's. This
document gives a grouping that does, its derivation and its cost. It is a
proposal. The RTL, the testbench and the layout of the release keep the
present grouping, and the interface specification describes that one.

The change was reviewed from the requirements and this text alone (design
review, rows R3-1 to R3-9). Row R3-2 stops it as an ECO on the released
layout: sixteen open delayed groups take the strip beyond the 62% of its
floorplan window, and the few groups that fit lose too many copies at high
density. The reference model and its statistics run are kept as a patch in
``eco/r2_6/model.patch`` and run by ``make eco-r2-6-statistics``, which
applies the patch to a copy of ``model/``.

Grouping rule
=============

The delayed window orders delayed and prompt copies by timestamp, then by
module number, then by address. A delayed copy is released when the newest
accepted prompt single is not before it in this order, and it enters the
delayed window ahead of the first prompt copy that is not before it. On equal
timestamp, module and address the delayed copy goes first. The delayed window
takes up to two copies a cycle, and two copies taken in one cycle give exactly
the result of taking them one after the other.

The delayed window groups the prompt copies as the prompt window groups the
prompt singles (interface specification, section 4.3), and forms one group for each delayed copy d.
This group is the one that the prompt window would form if d alone were
inserted into the prompt stream at its place: d joins the open group of prompt
copies when ``ts' - newest.ts`` <= ``window_width`` and opens a group
otherwise, and every later prompt copy then joins d's group until the group
closes by the rule of the interface specification, section 4.3. Other delayed copies never join d's group,
so the groups of different delayed copies overlap and share prompt copies. A
group closes as a multiple when it reaches ``WINDOW_DEPTH`` members, which
``delayed_overflows`` counts, and it also closes when the delayed window turns
idle (interface specification, section 4.7) and at a restart (interface specification, section 4.8).

A closed group is resolved by the policy of the interface specification, section 4.4 exactly as in the
prompt window, with every member counted and every pair judged, and the
delayed window sends only those of its records whose first member is d. The
second member is therefore always a prompt copy. A delayed record carries
``ts'`` as its first timestamp, its ``dt`` is ``ts_j - ts'``, and its
``members`` field gives the size of d's group. Delayed groups are not counted
in ``multiples``.

At most 16 delayed groups (``DELAYED_GROUPS``) are open at once. A delayed copy
that finds 16 groups open is left out and counted in ``delay_drops``. A prompt
copy that the prompt-copy FIFO left out is missing from every delayed group.
On uncorrelated singles each policy then gives as many delayed records as
prompt records in expectation, as derived in section 3.

``delay_offset`` must exceed ``window_width``, and the delayed window
estimates the randoms of the prompt window only when ``delay_offset`` is at
least ``WINDOW_DEPTH`` x ``window_width``. The Normanton-CSU specification (section 2.5)


window stage, while ``coinc_ready`` is high and no earlier record waits. One
prompt copy can close several delayed groups, whose records then leave in the
order of their delayed copies, each group's first record behind the records
of the groups before it. Later

Derivation and cost
===================

On uncorrelated singles the prompt stream is a Poisson stream of lambda
singles a tick, with module, energy and address drawn independently for each
single. Let f(s) be the number of prompt records whose first member is s.
Every prompt record has exactly one first member, so the prompt window gives
lambda T E[f(s)] records in T ticks, where s is a single added at a fixed
place (by the Slivnyak-Mecke theorem a Poisson stream seen from one of its
singles is the same stream with that single added). A delayed copy d sees the
prompt stream with d added, and d's records are those that f would count for
a prompt single at d's place with d's fields. The delayed window thus gives
the same expectation, policy by policy, with ``ring_min``, the energies and
the ``WINDOW_DEPTH`` closes included. The delayed groups of n members number
n times the prompt groups of n members, because each member of a prompt
group sees that group as its own, so ``delayed_overflows`` follows
``WINDOW_DEPTH`` x ``window_overflows``.

The argument holds under the conditions below, each of which the reference
model keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Reason
   * - Merge order by timestamp, module, address
     - Timestamps are whole ticks, so a prompt single shares its tick with
       about lambda others. A delayed copy placed first on equal timestamps
       would pair with all of them, where a prompt single pairs with about
       half, which adds about 1/(2 ``window_width`` + 1) of the records under
       policy 1. Ordered by
       module, d stands among them as a prompt single of its module would,
       and the address places it among singles of its own module as one of
       them at random
   * - ``delay_offset`` >= ``WINDOW_DEPTH`` x ``window_width``
     - The single whose copy d is lies ``delay_offset`` ticks before d and is
       not part of the prompt stream that a typical single sees. A group
       spans at most (``WINDOW_DEPTH`` - 1) x ``window_width`` ticks, so at
       this offset that single never joins d's group. It can still shift the
       ``WINDOW_DEPTH`` closes of a long run by one member, which changes
       nothing measurable because the place of a close in a long run is
       close to uniform
   * - Other delayed copies kept out of d's group
     - They are not part of the prompt stream either
   * - No copy left out
     - A prompt copy left out of the prompt-copy FIFO is missing from every
       delayed group and moves the later closes. A delayed copy left out
       (``delay_drops``) takes its records with it

Policy 2 needs no condition of its own. Its tie rule (smallest i, then
smallest j) is applied in join order, which is the prompt order with d at its
place, so d's group gives the record that the prompt window would give. A
copy that bridges two runs of prompt copies, within ``window_width`` of the
end of one and the start of the next, joins both into its group as a prompt
single there would. A copy that becomes the ``WINDOW_DEPTH``-th member closes
its group with no record of its own, and the group of prompt copies is not
changed by it. At idle, at a restart and after a link reset (whose first
single is a restart) every delayed group closes with the group of prompt
copies, as the prompt window closes its group. The record-path holds stop the
delayed window's input and change no group.

The delayed window keeps one group of prompt copies and up to
``DELAYED_GROUPS`` open delayed groups. A prompt copy joins every open group,
and the cycle stage compares it with d of each group as well as with the
entries, so the five-cycle bound of the Normanton-CSU specification, section 2.3, holds for the first of the
groups that one prompt copy closes. Each open group holds the items listed
below.

============================  =====  ==============================================
Item                          Bits   Use
============================  =====  ==============================================
Delayed copy d                64     Pair tests and the first half of each record
Size and place of d           8      Close at ``WINDOW_DEPTH``, members field
Valid partners of d           7      Policies 0 and 1, record forming at close
Best pair with d, its place   16     Policy 2
Best pair before d            13     Policy 2, wins ties against d
Best pair after d             13     Policy 2, loses ties to d
Flags                         3      Open, one later member, closed by time
============================  =====  ==============================================

The number of groups open when a copy arrives was counted with the reference
model on 90,000 delayed copies at each density, one tick taken as one core
cycle. The share of copies that would find every group open is listed below.

===============================  =========  =========  =========  =========
Density, ``window_width``        Most open  8 groups   16 groups  24 groups
===============================  =========  =========  =========  =========
1/64 single a tick, 8 or 20      5          0          0          0
1/8 single a tick, 8             11         2.9e-3     0          0
1/8 single a tick, 20            19         7.3e-2     4.5e-4     0
1 single a tick, 8 or 20         27         1.3e-1     6e-3       2e-4
===============================  =========  =========  =========  =========

``DELAYED_GROUPS`` is therefore 16, and a copy is left out only at densities
near one single a tick. From the first synthesis (run record R01), one window
entry with its compares cost about 1,200 cells. An open group holds about 124
bits and compares each of the two lanes with d, so it is taken at 1,000 to
1,300 cells, and the 16 groups with the record forming at 17,000 to 22,000
cells. This is 40% to 50% of the top's own 42,901 cells. At the top's mean
of 20.9 um2 a cell it would take the strip's utilization from 54.6% to 76% to
82%, beyond the 62% of the floorplan window. The ECO therefore needs a new placement of the strip, or a
smaller ``DELAYED_GROUPS`` with the losses of the table above.

The reference model's statistics run (``model/delayed_statistics.py`` of the patched copy)
compares the two record counts on uncorrelated singles for each policy at
1/64, 1/8 and 1 single a tick and ``window_width`` 8 and 20, with
``delay_offset`` 160 and ``ring_min`` 4. Each line runs 32 independent blocks
of singles. In a block b the difference x_b of delayed and prompt records is
counted for first members from the first single's timestamp plus
``delay_offset`` up to the last single's timestamp, so that both windows are
judged on singles with full surroundings. The two counts are correlated and
the records of one multiple are not independent, so the variance is taken
from the blocks, which are independent:

   sigma^2 = B / (B - 1) x sum over b of (x_b - mean x)^2,   bound = 4 sigma

With sigma estimated from 32 blocks, the difference passes 4 sigma by chance
with a probability of 3.6e-4 a line, under 1% for the 18 lines. The compared
runs take one single every two core cycles and keep every group open, so that
no copy is left out. At one single a core cycle the model's pipeline leaves
copies out (``copy_drops`` and ``delay_drops``), and those runs are reported
apart and not judged.

Open points
===========

Rows R3-1 to R3-9 of the design review stand against this text. The
occupancy table above was counted with a model that retires groups earlier
than the rule as written (row R3-1). The tie order by timestamp, module and
address was found with the model: a delayed copy placed first on equal
timestamps, as the present grouping does, adds about 1/(2 ``window_width`` +
1) of the records under policy 1 in whole ticks.
