=========================================
Normanton-CSU interface specification
=========================================

.. sectnum::
   :suffix: .

Design
======

Normanton-CSU receives the singles of 32 detector modules on their own links,
merges them into one time-ordered stream, and sends prompt and delayed
coincidences as 128-bit records on one valid/ready port. An APB port holds the
configuration, the counters and the status. The block has three asynchronous
clock domains (core, link and APB), each with its own reset.

The top ``csu_top`` contains four instances of the partition ``csu_part``, each
serving eight modules. The partition ports are listed because the partition
is hardened and verified on its own as well.

Ports
=====

Top level
---------

The ports of ``csu_top`` are listed below. All resets are active low and
asynchronous. Every output named as a register output comes straight from a
flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir.
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 135 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``link_clk``
     - in
     - 1
     -
     - Link clock, 125 MHz, shared by all module links
   * - ``link_rst_n``
     - in
     - 1
     - async
     - Link reset, also resets the module senders outside the block
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``mod_data[1023:0]``
     - in
     - 1024
     - link
     - Link data, module m at [32m+31:32m]
   * - ``mod_valid[31:0]``
     - in
     - 32
     - link
     - Link valid, bit m for module m
   * - ``mod_ready[31:0]``
     - out
     - 32
     - link
     - Link ready, register outputs
   * - ``coinc_data[127:0]``
     - out
     - 128
     - core
     - Record (section 5.2), register outputs
   * - ``coinc_valid``
     - out
     - 1
     - core
     - Record valid, register output
   * - ``coinc_ready``
     - in
     - 1
     - core
     - Record ready from the list-mode packer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - pclk
     - Read data, register outputs
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Always 1, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error response, register output
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional operation
   * - ``scan_in[19:0]``
     - in
     - 20
     - shift
     - Scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - 20
     - shift
     - Scan chain outputs, 0 until the chains are inserted

Partition
---------

The ports of ``csu_part`` are listed below. The partition is placed four times
with no parameter changed. Instance p serves modules 8p to 8p+7 and sees them
as local modules 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir.
     - Width
     - Clock
     - Function
   * - ``link_clk``
     - in
     - 1
     -
     - Link clock
   * - ``link_rst_n``
     - in
     - 1
     - async
     - Link reset
   * - ``mod_data[255:0]``
     - in
     - 256
     - link
     - Link data, local module k at [32k+31:32k]
   * - ``mod_valid[7:0]``
     - in
     - 8
     - link
     - Link valid
   * - ``mod_ready[7:0]``
     - out
     - 8
     - link
     - Link ready, register outputs
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``str_data[63:0]``
     - out
     - 64
     - core
     - Merged single, flags[5:3] the local module, flags[7:6] 0, register
       outputs
   * - ``str_valid``
     - out
     - 1
     - core
     - Single valid, register output
   * - ``str_idle``
     - out
     - 1
     - core
     - All eight modules idle and nothing held in the merge tree, register
       output
   * - ``str_ready``
     - in
     - 1
     - core
     - Ready, a register output of the top's receiving node
   * - ``cfg_idle_cycles[15:0]``
     - in
     - 16
     - core
     - ``idle_cycles`` from the top's configuration copy, static between
       configuration transfers
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - As at the top
   * - ``scan_in[3:0]``
     - in
     - 4
     - shift
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - shift
     - Scan chain outputs, 0 until the chains are inserted

A single moves on ``str_*`` at a rising ``core_clk`` edge with ``str_valid`` and
``str_ready`` both high. The partition may raise ``str_valid`` without waiting
for ``str_ready``, and then holds ``str_valid`` and ``str_data`` until the
transfer. ``str_idle`` is never high while ``str_valid`` is high. The top writes
the partition number into flags[7:6] of each single it takes.

Module links
============

Transfers
---------

Each module has a 32-bit valid/ready link on ``link_clk``. A beat moves at a
rising edge with ``mod_valid[m]`` and ``mod_ready[m]`` both high. Each single
takes two beats, with no marker.

==========  ==========================================================
Beat        ``mod_data`` for module m
==========  ==========================================================
0           Timestamp, single bits [63:32]
1           {address, energy, flags}, single bits [31:0]
==========  ==========================================================

The sender may hold ``mod_valid`` low between the two beats and between
singles. Once it raises ``mod_valid`` it keeps it high, with ``mod_data``
stable, until the beat moves. ``mod_ready`` is a register output. It is high
only while both the link side and the core side of the partition are out of
reset and the module's capture slot can take the beat, and it can fall after
any beat. A module's link takes at most one single every three link cycles,
and the four modules of a group share one single a link cycle.

Framing rests on the beat count alone, so the sender and the receiver must
leave reset together. ``link_rst_n`` therefore resets the module senders as
well, and a core reset leaves the beat count and a held single in place
(section 7.1).

A module sends its singles in time order, timestamps non-decreasing with wrap
(section 4.1 defines the comparison). A single of one module that breaks this
order is handled at the root like any other late single.

Single format
-------------

A single has 64 bits. The fields below are those that a record carries for
each of its two members.

=========  ============  ===================================================
Bits       Field         Content
=========  ============  ===================================================
[63:32]    ``ts``        Timestamp in ticks, wraps at 2^32
[31:20]    ``addr``      Crystal address
[19:8]     ``energy``    Energy, unsigned
[7:3]      ``module``    On the link reserved (sent as 0). In the core and in
                         records the module number 0 to 31
[2:0]      ``flags``     Link flags, passed unchanged
=========  ============  ===================================================

Link bits [7:3] are dropped on capture. The partition writes the local module
number into [5:3] with [7:6] at 0, and the top writes the partition number into
[7:6].

FIFO reads
----------

The partition writes each module's singles into a FIFO of 64 singles in SRAM.
Local modules 0 to 3 and 4 to 7 form two groups, and the four FIFOs of a group
share one SRAM read port, which performs one read a core cycle. A read moves
one single into the module's head queue, which holds four singles and offers
the first of them to the merge tree. The single is written into the head
queue in the third core cycle after the read and can leave it in the fourth.

A module asks for a read in a cycle when its FIFO holds a single whose write
has passed the 16-cycle delay of section 4.1, and fewer than four singles are
in its head queue and in flight, or four with one of them leaving the head
queue in that cycle. Of the modules of a group that ask in one cycle, the one
with the fewest singles in its head queue and in flight is read. Where several
have the fewest, the lowest local module number is read. The others ask again
in the next cycle.

A module is backlogged when its head queue is empty, no read of it is in
flight, and it asks for a read. It then waits only for lower modules of its
group that are backlogged as well. Each of these is read once and then has a
read in flight for three cycles, so a backlogged module waits at most one
cycle for each module below it in the group. The longest waits are listed
below, counted from the first cycle in which the module asks.

=============  ===============  ===========================================
Local modules  Place in group   Longest wait
=============  ===============  ===========================================
0, 4           0                None, read in the first cycle it asks
1, 5           1                1 cycle
2, 6           2                2 cycles
3, 7           3                3 cycles
=============  ===============  ===========================================

A module with a single in its head queue or in flight has no such bound. It
may wait for as long as modules with fewer singles keep being read, and it
comes under the bound once its head queue has run empty.

Stream processing
=================

Time order
----------

Every time comparison is a signed 32-bit difference. A single a is older than
a single b when $signed(a.ts - b.ts) < 0. Because of the wrap, a difference of
2^31 or more reads as negative.

The merge trees emit the older of two waiting singles. Equal timestamps go to
the lower module number when both are waiting. A merge input that holds no
single stops its node until it receives one, unless its module or subtree is
idle. A module is idle when its FIFO and head queue have been empty for
``idle_cycles`` consecutive core cycles (0 means idle as soon as empty).

A single written into the FIFO of an idle module ends the idle state at once,
but is merged only 16 core cycles after its write pointer reaches the core
side. Modules that leave the idle state within that time of each other, as at
the start of a run, are therefore merged in time order. A single that arrives
later and is older than the root's reference is late (section 4.8).

Energy gate
-----------

A single that passes the root enters the energy gate. It is accepted when
``energy_low`` <= ``energy`` <= ``energy_high``, and otherwise dropped and
counted in ``energy_rejects``. With ``energy_low`` above ``energy_high`` every
single is dropped. An accepted single is counted in ``singles_in``, enters the
prompt window, and is copied to the delay buffer and to the prompt-copy FIFO
(section 4.5).

Window groups
-------------

The prompt window takes at most one accepted single a cycle. It forms groups,
each a run of singles in which every single lies within ``window_width`` ticks
of the one before it. The members of the open group are the window's entries,
numbered 1, 2, ... in join order. A new single s is handled in this order:

1. With no open group, s opens a group.
2. With s.ts - newest.ts > ``window_width``, the open group closes and s opens
   a new group.
3. Otherwise s joins the open group. If the group then has ``WINDOW_DEPTH``
   members it closes at once as a multiple, and ``window_overflows`` counts it.
   The next single opens a new group whatever its timestamp.

Where an accepted single follows the newest member by 2^31 ticks or more,
the grouping and the records of that group are free.

At most one group closes for each single. A group also closes when the root
turns idle (section 4.7) and at a restart (section 4.8). A group of one member
closes without a record. ``WINDOW_DEPTH`` is a design constant, given in the
Normanton-CSU specification (section 2.6).

Pairs and policies
------------------

Members i < j of a group form a valid pair when both tests below hold, where
m is the module number (flags[7:3]):

* ``ts_j - ts_i`` <= ``window_width``
* ring(m_i, m_j) >= ``ring_min``, with ring(a, b) = min(abs(a - b), 32 - abs(a - b))

Consecutive members are within ``window_width`` by the group rule, but members
further apart need not be. With ``ring_min`` at 0 two singles of one module can
pair.

A group of two members gives one record if its pair is valid. A group of more
than two members is a multiple, counted in ``multiples`` (prompt window only),
and is resolved by ``policy`` as listed below.

========  ====================================================================
Policy    Records of a multiple
========  ====================================================================
0         None
1         Every valid pair, in ascending order of (i, j), i first
2         The valid pair with the largest ``energy_i + energy_j``. Ties go to
          the smallest i, then the smallest j
3         As policy 0
========  ====================================================================

A multiple without a valid pair gives no record. In every record the first
single is member i (the earlier in join order) and the second is member j.

Randoms
-------

Each accepted single is offered to the delay buffer (256 entries) and to the
prompt-copy FIFO (16 entries). The delay buffer stores a delayed copy with
``ts' = ts + delay_offset`` (modulo 2^32, other fields unchanged). A copy that
finds the delay buffer full is left out and counted in ``delay_drops``, and a
copy that finds the prompt-copy FIFO full is left out and counted in
``copy_drops``. Copies leave the delay buffer in the order written. After
``delay_offset`` is lowered, the delayed records of the singles accepted
within the old ``delay_offset`` after the change are free. The prompt window
never waits for the delay buffer. It waits for the prompt-copy FIFO only in
the cases of section 4.6, so a copy is left out only while the delayed window
works through released copies faster than the delay buffer can read them.

A delayed copy is released when the newest accepted prompt timestamp is not
older than its ``ts'``. The delayed window takes the time-ordered merge of
released delayed copies and prompt copies, up to two singles a cycle. On equal
timestamps the delayed copy goes first. Two singles taken in one cycle give
exactly the result of taking them one after the other.

The delayed window applies the group rule of section 4.3 to the merged stream, with its overflows
counted in ``delayed_overflows``, and the policy of section 4.4. A pair is
valid only when member i is a delayed copy and member j a prompt copy, in
addition to the time and ring tests. A delayed record carries the delayed
copy's shifted timestamp ``ts'`` as its first timestamp, and its ``dt`` is
``ts_j - ts'``. Groups of the delayed window count delayed and prompt copies
alike in their size. Such groups are not counted in ``multiples``.

``delay_offset`` must exceed ``window_width``. The specification (section 2.5)
gives the upper bound at which the delay buffer is not expected to fill.

Record timing and holds
-----------------------

The first record of a group is presented on ``coinc_data`` within five core
cycles of the cycle in which the single that closes the group enters the
window stage, while ``coinc_ready`` is high and no earlier record waits. Later
records of a multiple follow from the multiple buffer, one a cycle at most.
Under policy 1 the closed groups with a record wait behind the group in the
multiple buffer and send their records in close order, so a first record may
wait there behind an earlier group.
The delayed window's records queue four deep. While the prompt-copy FIFO is
at least half full, delayed records go first at the output, except a prompt
first record that no earlier record holds, so that the delayed window drains
its backlog.

A single closes a group with a record when it passes the energy gate and
lies more than ``window_width`` after the newest member of an open group with
a valid pair, or is a restart. A single that would join a group of
``WINDOW_DEPTH`` - 1 members is treated alike, whatever its own pairs. The
prompt window holds its input, with no single lost, in the cases below. A
single that only joins a group is held only in the first case, the third
and the last four.

* While the configuration reload after a reset is pending (section 7).
* A single that would close a group with a record, while the record path
  cannot take that group's records in the same cycle. Under policy 1 that is
  while four closed groups wait behind the group in the multiple buffer and
  none leaves in that cycle, or while the member queue of the window's first
  slot is full. Under policies 0, 2 and 3 it is while the multiple buffer or
  the record being formed is occupied, or while the prompt records queued and
  the groups with a record closed in the two cycles before number two or
  more.
* Under policy 1, a single that would be written into a window slot whose
  member of a closed group still waits there because that slot's member
  queue is full (Normanton-CSU specification, section 2.4).
* A single that would close a group with a record, while ``coinc_ready`` was
  low in the cycle before or a prompt first record has waited two or more
  cycles in the record queue, so that the five-cycle bound holds.
* From a cycle in which the prompt-copy FIFO holds 14 or more copies and the
  delayed window leaves an offered item untaken or holds four or more items
  waiting or offered by the merge, until the FIFO holds fewer than 8. The
  delayed window leaves items untaken while its record queue is full and
  while a copy waits for a place (section 10.5).
* While a restart waits for the delayed window. The restart single stays at
  the window stage until the delayed window has taken every accepted prompt
  copy and released copy and closed its groups (section 10.3).
* While an idle of the delayed window is pending (section 10.3).
* While a close at idle of the prompt window waits for the record path
  (section 4.7).

A hold backs up the merge trees and the FIFOs, and then ``mod_ready`` falls.

Idle
----

When the root's output turns idle (both its inputs idle and nothing held), the
prompt window closes its open group. A group with a record closes at idle
under the conditions of a single that would close it (section 4.6). While the
record path cannot take it, the close stays pending even if the idle ends, the
group keeps the members it had at the idle, and the next single waits at the
window stage until the close is taken. The delayed window closes its open group
when the root is idle, the prompt-copy FIFO is empty and every released
delayed copy has entered it, and no configuration reload is pending (section
7.3). Delayed copies not yet released stay in the delay buffer until the
prompt stream passes them or a restart empties the buffer.

Late singles and restarts
-------------------------

The root keeps a reference, the timestamp of the last single it passed, with
a valid bit. A single s arriving at the root is judged against it as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Outcome
   * - Reference invalid after ``core_rst_n``
     - s passes and loads the reference, nothing else
   * - Reference invalid after ``link_rst_n``
     - s is a restart
   * - s older than the reference and ``ref.ts - s.ts`` > ``restart_ticks``
       (unsigned compare)
     - s is a restart
   * - s older than the reference by 1 to ``restart_ticks`` ticks
     - s is dropped and counted in ``late_singles``
   * - s not older than the reference
     - s passes and loads the reference

At a restart both windows first close their open groups (with their records),
the delay buffer and the prompt-copy FIFO are emptied (the discarded copies
are not counted as drops), ``restarts`` counts one, and then s passes, loads the
reference and goes on to the energy gate as the first single of the new time
base. The restart takes place even when the energy gate then drops s. Since
the difference of an older single is at most 2^31, a ``restart_ticks`` of 2^31
or more turns restarts off, except after a link reset.

Coincidence output
==================

Transfers and order
-------------------

A record moves at a rising ``core_clk`` edge with ``coinc_valid`` and
``coinc_ready`` both high. ``coinc_valid`` and ``coinc_data`` are register
outputs. The block may raise ``coinc_valid`` without waiting for
``coinc_ready``, then holds both until the transfer, and presents the next
record in the cycle after a transfer when one is waiting. Every record is sent
exactly once, whatever the pattern of ``coinc_ready``.

The records of one window leave in the order in which their groups close, and
within a group in the order of section 4.4. Prompt and delayed records may
interleave in any order.

Record layout
-------------

A record has 128 bits. Its layout is listed below.

==========  ===================  ==================================================
Bits        Field                Content
==========  ===================  ==================================================
[127:96]    ``first_ts``         Timestamp of the first single (``ts'`` if delayed)
[95:84]     ``first_addr``       Address of the first single
[83:72]     ``first_energy``     Energy of the first single
[71:67]     ``first_module``     Module number of the first single
[66:64]     ``first_flags``      Link flags of the first single
[63:48]     ``type``             Record type, below
[47:32]     ``dt``               Second timestamp less first timestamp, 16-bit signed
[31:20]     ``second_addr``      Address of the second single
[19:8]      ``second_energy``    Energy of the second single
[7:3]       ``second_module``    Module number of the second single
[2:0]       ``second_flags``     Link flags of the second single
==========  ===================  ==================================================

The type field is listed below.

==========  ================  ===============================================
Bits        Field             Content
==========  ================  ===============================================
[0]         ``delayed``       1 for a record of the delayed window
[1]         ``multiple``      1 when the group had more than two members
[6:2]       reserved          0
[11:7]      ``members``       Members of the group at its close, 2 to 16
[15:12]     reserved          0
==========  ================  ===============================================

``dt`` lies between 0 and ``window_width``, which is below 2^15, so it always
fits.

APB registers
=============

Access
------

The APB port has no wait states (``apb_pready`` is always 1), so each access
takes a setup and an access cycle of ``pclk``. An access is judged by the state
in its setup cycle. ``apb_prdata`` and ``apb_pslverr`` are valid in the access
cycle, and a write takes effect at its end. Addresses are byte addresses of
32-bit words. An address that is not listed (including one with
``apb_paddr[1:0]`` not 0) reads 0 and ignores writes, without an error. Writes
to read-only registers are ignored.

The error responses are listed below. An access that ends with
``apb_pslverr`` changes nothing and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Ends with ``apb_pslverr`` when
   * - Write to ``WINDOW`` to ``RESTART``
     - The core is in reset, or a configuration transfer or reload is
       pending (``STATUS`` bit 0 or 1 set)
   * - Read or write of ``SNAPSHOT`` or a counter
     - The core is in reset, the reload after a reset is pending, or a
       snapshot is pending
   * - Read of ``ID``, ``WINDOW`` to ``RESTART``, ``STATUS``
     - Only while the APB logic is in reset (section 7.3). Configuration reads
       return the APB copy at all other times

The APB logic leaves reset on the second rising edge of ``pclk`` after
``presetn`` rises, because the release passes a two-flop synchronizer. An
access whose setup cycle comes before that edge ends with ``apb_pslverr``. The
read data and error response are registered in the setup cycle, since the
12.5 ns input and output budgets leave no time for a path from the APB inputs
to its outputs, so the logic cannot answer before its own release.

Register map
------------

The registers are listed below.

=======  ======================  ======  ===============
Address  Name                    Access  Reset value
=======  ======================  ======  ===============
0x000    ``ID``                  RO      0x4353_0002
0x004    ``WINDOW``              RW      0x0000_0008
0x008    ``DELAY``               RW      0x0000_0100
0x00C    ``ENERGY``              RW      0x0FFF_0000
0x010    ``SELECT``              RW      0x0000_0000
0x014    ``IDLE``                RW      0x0000_0400
0x018    ``RESTART``             RW      0x0100_0000
0x01C    ``STATUS``              RO      see fields
0x020    ``SNAPSHOT``            WO      reads 0
0x040    ``singles_in``          RO      0x0000_0000
0x044    ``energy_rejects``      RO      0x0000_0000
0x048    ``late_singles``        RO      0x0000_0000
0x04C    ``restarts``            RO      0x0000_0000
0x050    ``prompt_records``      RO      0x0000_0000
0x054    ``delayed_records``     RO      0x0000_0000
0x058    ``multiples``           RO      0x0000_0000
0x05C    ``window_overflows``    RO      0x0000_0000
0x060    ``delayed_overflows``   RO      0x0000_0000
0x064    ``delay_drops``         RO      0x0000_0000
0x068    ``copy_drops``          RO      0x0000_0000
=======  ======================  ======  ===============

Configuration fields
--------------------

The fields of the configuration registers are listed below. Bits not listed
read 0 and ignore writes.

============  =======  ===================  ===========  ========================================
Register      Bits     Field                Reset        Function
============  =======  ===================  ===========  ========================================
``WINDOW``    [14:0]   ``window_width``     0x8          Window in ticks
``DELAY``     [15:0]   ``delay_offset``     0x100        Shift of delayed copies in ticks
``ENERGY``    [11:0]   ``energy_low``       0x000        Lowest accepted energy
``ENERGY``    [27:16]  ``energy_high``      0xFFF        Highest accepted energy
``SELECT``    [4:0]    ``ring_min``         0x0          Least ring distance of a pair
``SELECT``    [9:8]    ``policy``           0x0          Multiples policy (section 4.4)
``IDLE``      [15:0]   ``idle_cycles``      0x400        Empty core cycles before a module is idle
``RESTART``   [31:0]   ``restart_ticks``    0x100_0000   Largest late offset, beyond it a restart
============  =======  ===================  ===========  ========================================

The status and command fields are listed below.

============  =======  =======================  ===========================================
Register      Bits     Field                    Function
============  =======  =======================  ===========================================
``ID``        [31:0]   ``id``                   0x4353_0002
``STATUS``    [0]      ``core_reset``           Core in reset, as seen on ``pclk``
``STATUS``    [1]      ``config_pending``       Configuration transfer or reload pending
``STATUS``    [2]      ``snapshot_pending``     Snapshot pending
``SNAPSHOT``  any      write any value          Copies every counter in one core cycle
============  =======  =======================  ===========================================

Counters
--------

The counters are 32 bits wide, wrap, and are cleared by ``core_rst_n``. Each
counts the events listed below.

=====================  =====================================================
Counter                Counts
=====================  =====================================================
``singles_in``         Singles accepted by the energy gate
``energy_rejects``     Singles dropped by the energy gate
``late_singles``       Singles dropped at the root as late
``restarts``           Restarts of the time base
``prompt_records``     Records of the prompt window
``delayed_records``    Records of the delayed window
``multiples``          Groups of the prompt window closed with more than two
                       members, overflows included
``window_overflows``   Groups of the prompt window closed at ``WINDOW_DEPTH``
``delayed_overflows``  Groups of the delayed window closed at ``WINDOW_DEPTH``
``delay_drops``        Copies left out because the delay buffer was full
``copy_drops``         Copies left out because the prompt-copy FIFO was full
=====================  =====================================================

A counter read returns the value of the last snapshot. A write to ``SNAPSHOT``
copies every counter in the same core cycle into the core's snapshot bank,
which the APB side then copies for reading, and ``STATUS`` bit 2 stays set
until the copy can be read. An increment in the snapshot cycle is in the next
snapshot. After ``core_rst_n`` or ``presetn`` the counter registers read 0 until
the first snapshot completes. The snapshot bank is not reset, so that a core
reset never changes it while the APB side copies it.

Configuration transfer
----------------------

A write to a configuration register updates the APB copy. In the next
``pclk`` cycle the APB copy is taken into a transfer register, and one transfer
(request toggle, data held stable, acknowledge toggle) then carries every
field to the core copy, which changes as a whole in one core cycle. The
transfer register is not reset, so that ``presetn`` never changes it while the
core loads it. ``STATUS`` bit 1 is set from the write until the acknowledge
returns. After a reset the
core requests a reload of every field, and ``STATUS`` bit 1 stays set until it
has been carried out. Bit 1 returns to 0 within 16 ``pclk`` periods of the later
release of ``core_rst_n`` and ``presetn``, or of a configuration write.

Resets
======

Each domain's reset is asserted asynchronously and released through a
two-flop synchronizer. Where a reset clears logic of another domain, it
reaches that logic through a synchronizer of that domain. No port takes a
transfer while the logic behind it is in reset.

The APB side sees ``core_rst_n`` on the second rising ``pclk`` edge after it
falls, 25 to 50 ns later, and the core side sees ``presetn`` on the second
rising ``core_clk`` edge after it falls. Until then each side runs on. An
access whose setup cycle ends on one of those two ``pclk`` edges is judged as
if the core ran, with the outcomes listed in section 9. The data that crosses
with the configuration transfer and the snapshot is held in registers that
neither reset changes, so a load that one side takes while the other side's
reset is asserted gets complete old data, never a mix of old and reset bits.

The minimum lengths are listed below. They cover eight periods of every clock
that the reset must reach, which includes the three periods that a two-flop
synchronizer may need to see it.

================  ================  ==========================================
Reset             Minimum length    Clocks covered
================  ================  ==========================================
``core_rst_n``    200 ns            8 ``pclk``, 25 ``link_clk``, 26 ``core_clk``
``link_rst_n``    64 ns             8 ``link_clk``, 8 ``core_clk``
``presetn``       200 ns            8 ``pclk``, 26 ``core_clk``
================  ================  ==========================================

Core reset alone
----------------

``core_rst_n`` clears all core-domain logic of both levels: the read side of
every FIFO (read pointers, write-pointer synchronizers, pointer delay lines),
the heads and idle timers, every merge node, the root's reference and valid
bit, both windows, both resolvers and the multiple buffer, the record output,
the delay buffer and the prompt-copy FIFO, the counters, and the core
configuration copy (to the reset values). It leaves the snapshot bank, which
no read reaches until the next snapshot. Synchronized into
``link_clk`` (with synchronous assertion, so ``mod_ready`` never falls out of step
with ``link_clk``) it clears the write pointers and holds ``mod_ready`` low. It
does not clear the link beat count or a held single, which only ``link_rst_n``
clears. Synchronized into ``pclk`` it sets ``STATUS`` bit 0, ends counter
accesses and configuration writes with ``apb_pslverr``, drops a transfer or
snapshot in flight and makes the counters read 0.

Every single already written into a FIFO, or further on, is lost. The single
held in a module's capture slot, and a timestamp beat already taken, survive
and continue after the reset. The ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - During the reset
     - After the release
   * - ``mod_ready``
     - 0
     - Rises after the release reaches ``link_clk``
   * - ``coinc_valid``
     - 0
     - 0 until the first record
   * - APB configuration reads
     - APB copy, no error
     - APB copy, no error
   * - APB configuration writes
     - ``apb_pslverr`` from the third ``pclk`` edge after the fall
     - ``apb_pslverr`` until ``STATUS`` bits 1 and 0 read 0
   * - APB counter and ``SNAPSHOT`` access
     - ``apb_pslverr`` from the third ``pclk`` edge after the fall
     - ``apb_pslverr`` until ``STATUS`` bits 1 and 0 read 0, then counters read 0

After the release the core reloads every configuration field from the APB
copy, and the window input holds until the reload arrives, so the programmed
values stay in force. The first single after the release only loads the root's
reference and is not a restart.

Link reset alone
----------------

``link_rst_n`` clears the link capture (beat count, held single) and the link
side of every FIFO (write pointers, write arbiters, read-pointer
synchronizers), and resets the module senders outside the block.
Synchronized into ``core_clk`` it clears, in both levels, the read side of
every FIFO, the heads with their idle timers and every merge node. At the root it clears the
reference's valid bit and marks the next single as a restart.

The windows, resolvers, record output, delay buffer, counters and
configuration are not cleared. Records already formed still leave, and the
open groups close when the root turns idle or at the restart. ``mod_ready`` is 0
during the reset and rises after the release has passed the synchronizers of
both domains. The first single after the release is a restart (section 4.8):
``restarts`` counts one, and the delay buffer and prompt-copy FIFO are emptied.

APB reset alone
---------------

``presetn`` sets every APB register to its reset value, clears the APB end of
the configuration transfer and of the snapshot, and clears the counter read
copies. It leaves the transfer register, so a load that the core takes before
it sees the reset gets the complete configuration of the last transfer.
Synchronized into ``core_clk`` it clears the core end of both handshakes and
marks a reload as pending. The counters keep counting.

After the release the core reloads the reset values, with the window input
held until they arrive, so that the behaviour matches what the registers read
back. ``STATUS`` bit 1 is set until the reload is complete, and configuration
writes and counter accesses end with ``apb_pslverr`` during that time. The
release takes effect on the second ``pclk`` edge after ``presetn`` rises, and
an access whose setup cycle follows that edge is judged by these rules.

While the reload is pending the delayed window takes no copy and closes no
group, so the groups it holds open at idle close once the reload has arrived,
under the reloaded policy. The prompt window's close at idle is not held, and
its records can leave during the reset.

All resets together
-------------------

All three resets asserted together, for at least 200 ns, clear the whole
block. They may be released in any order. The ports stay as during the single
resets until each has been released, and the reload starts once both
``core_rst_n`` and ``presetn`` are released. Where ``presetn`` is released
first, ``STATUS`` bit 0 reads 0 for the first two ``pclk`` periods after its
release, before the core's reset level has passed the ``pclk``
synchronizer. Accesses are refused meanwhile through ``STATUS`` bit 1.

Whether the first single counts as a restart depends on the order of release
seen in the core domain. If ``link_rst_n`` is released 8 or more ``core_clk``
periods before ``core_rst_n``, the first single only loads the reference and
``restarts`` stays 0. If it is released 8 or more ``core_clk`` periods after
``core_rst_n``, the first single is a restart and ``restarts`` reads 1. Closer
releases may give either. In both cases the windows are empty, so no record
differs.

Test mode and scan
==================

In functional operation ``scan_en`` and ``test_mode`` are 0. In test mode the
reset synchronizers pass the port resets straight through, and in scan shift
(``scan_en`` at 1) every clock runs at 25 MHz at most. Every clock gate is
transparent while ``scan_en`` is 1.

Scan shifting overwrites all state. After ``test_mode`` returns to 0, all
three resets must be asserted together for their minimum lengths (section 7.4)
before functional operation, and the behaviour is undefined until they are.

Concurrent requests
===================

The outcome of requests that meet on one address or resource is listed below.
Where the order is free, the verifier must accept every order named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two delayed copies due on one prompt single
     - Both are released once a prompt single with a later timestamp than
       theirs is accepted, and each is placed by rank after the prompt copies
       of its tick that stand before it by module and address (section 10.1)
   * - Read and write of one module's FIFO in the same cycle
     - Both proceed on different entries. An entry is read only after its
       write pointer has crossed to the core and passed the delay line, and
       written again only after its read pointer has crossed back, so a read
       and a write never meet on one macro address
   * - Reads of two modules of one group in the same cycle
     - The module with fewer singles in its head queue and in flight is read
       first, the lower local module on equal numbers. The other is read in a
       later cycle, within the bound of section 3.3 if it is backlogged
   * - Singles of two modules with equal timestamps at a merge node
     - The lower module number goes first when both are waiting. A single
       that arrives later with the same timestamp passes and is not late
   * - Two singles entering the delayed window in one cycle
     - Handled as if taken one after the other, so the first can close a group
       (by time or at ``WINDOW_DEPTH``) and the second then opens the next
   * - Prompt and delayed records ready in the same cycle
     - Both leave, in either order. The order within each window is kept
   * - One accepted single finding both the delay buffer and the prompt-copy
       FIFO full
     - Both copies are left out, and ``delay_drops`` and ``copy_drops`` each
       count one
   * - Late single and restart
     - The root takes one single a cycle, and each is judged against the
       reference left by the single before it. After a restart a single of the
       old time base is judged against the new reference, and is a late single
       or a further restart by its own difference
   * - Restart while later records of a multiple drain
     - The records already formed leave first. The groups closed by the
       restart follow in close order
   * - APB configuration write during a transfer or the reload
     - ``apb_pslverr``, no change. The write must be repeated after ``STATUS``
       bit 1 reads 0
   * - Counter read during an increment
     - The read returns the last snapshot, which holds every counter as at one
       core cycle, so no value is torn
   * - ``SNAPSHOT`` write while a snapshot is pending
     - ``apb_pslverr``, no second snapshot
   * - Configuration write while singles flow
     - The core copy changes between two singles entering the window. Every
       single is handled under either the complete old or the complete new
       configuration, and which single is the first under the new one is free.
       A group open at the change may be judged under both, so a test that
       compares records must change the configuration while every module is
       idle
   * - ``mod_valid`` high while ``mod_ready`` is 0 in a reset
     - No beat moves. The sender holds the beat until ``mod_ready`` rises
   * - Configuration write whose setup cycle ends on the first or second
       ``pclk`` edge after ``core_rst_n`` falls
     - No ``apb_pslverr``, and the APB copy takes the write. Its transfer is
       dropped, and the reload after the release carries it to the core with
       every other field. ``STATUS`` bits 0 and 1 read 1 from the third edge
       until the reload is complete
   * - ``SNAPSHOT`` write whose setup cycle ends on the first or second
       ``pclk`` edge after ``core_rst_n`` falls
     - No ``apb_pslverr``, and no snapshot is taken. ``STATUS`` bits 0 and 2
       read 1 from the third edge, and after the release the counters read 0
       until the next snapshot, as after any core reset
   * - Counter read whose setup cycle ends on the first or second ``pclk``
       edge after ``core_rst_n`` falls
     - No ``apb_pslverr``. The read returns the counter of the last completed
       snapshot
   * - ``presetn`` during a configuration transfer
     - The core copy loads the complete configuration of the transfer or
       keeps its own, and the reload after the release brings the reset
       values
   * - ``core_rst_n`` during a snapshot
     - The read copy takes the complete snapshot or keeps the one before.
       From the third ``pclk`` edge after the fall the counters read 0 until
       the first snapshot after the release

Delayed grouping of release 2.0
===============================

Release 2.0 replaces section 4.5 from its second paragraph on (the release,
the merge, the grouping, the pair rule and the counts of the delayed window)
with the rule of this section, so that on uncorrelated singles each policy
gives as many delayed records as prompt records in expectation (Normanton-CSU
specification, section 9). The RTL of release 1.2 keeps section 4.5. The delay
buffer, the prompt-copy FIFO and the record layout stay as they are.

Order and release
-----------------

Delayed and prompt copies are ordered by timestamp, and on equal timestamps
every prompt copy of a tick comes before its delayed copies. Prompt singles
of one timestamp may be accepted in any module order, so the copies of a tick
are placed by rank, not by arrival:

* Every delayed copy of tick T is released once a prompt single with a later
  timestamp is accepted, at idle, and at a restart.
* The delayed window keeps the prompt copies of the newest tick, up to
  ``STAGE_PROMPTS`` (4), until a later item, idle or a restart shows that
  every delayed copy of the tick has come.
* A delayed copy d of tick T is placed after exactly r of the prompt copies
  of tick T, taken in FIFO order, where r is the number of those prompt
  copies that stand before d by module and address, up to
  ``STAGE_DELAYED`` (3) delayed copies of a tick that has prompt copies.
* The tick then enters in place order. Delayed copies at one place enter in
  the order of the delay buffer.

A single's place among the singles of its tick is then drawn as for a prompt
single, whatever the arrival order. A delayed copy of a tick with more than
``STAGE_PROMPTS`` prompt copies, and every delayed copy beyond the first
``STAGE_DELAYED`` of a tick that has prompt copies, is left out and counted in
``group_drops``. A tick with no prompt copy keeps all its delayed copies, each
forming a group of its own. Such ticks lie far beyond the operating range
(Normanton-CSU specification, section 9), and the statistics run counts their
copies among those left out.

Groups
------

The delayed window groups the prompt copies as the prompt window groups the
prompt singles (section 4.3), and forms one group for each delayed copy d. It
is the group that the prompt window would form if d alone were a prompt single
at its place:

1. If the open group of prompt copies is not empty and ``ts' - newest.ts`` <=
   ``window_width``, d joins it and its members come first. Otherwise d opens
   a group.
2. Each later prompt copy joins d's group while its timestamp less that of
   the newest member is at most ``window_width``. Other delayed copies never
   join it.
3. d's group closes at the first prompt copy beyond that gap, as a multiple
   when it reaches ``WINDOW_DEPTH`` members, at idle and at a restart. A copy
   that is itself the ``WINDOW_DEPTH``-th member closes its group at once
   without a record of its own.

Groups of different delayed copies overlap and share prompt copies. A copy
that stands within ``window_width`` of the end of one run of prompt copies
and of the start of the next joins both runs into its group, as a prompt
single would.

Closes at idle and restart
--------------------------

The delayed window turns idle when the root is idle, the prompt-copy FIFO is
empty and every released copy has entered. Every open delayed group and the
group of prompt copies then close, after the configuration reload where one is
pending (section 7.3). A copy released later finds no open group of prompt
copies.

The root may turn idle while released copies still wait for the delayed
window, for example for a place while records wait for ``coinc_ready``. The
idle then stays pending, and the next single waits at the window stage until
every such copy has entered and the groups have closed, so that the delayed
groups never depend on ``coinc_ready``.

At a restart the delayed window first takes every accepted prompt copy and
every released delayed copy, then closes every group, and only then are the
copies not yet released discarded (not counted). A link reset acts through
its restart.

Records and counters
--------------------

A closed group of two or more members is resolved by the policy of section
4.4, exactly as the prompt window resolves one, and the delayed window sends
only the records whose first member is d. The second member is therefore
always a prompt copy. A delayed record carries ``ts'`` as its first
timestamp, its ``dt`` is ``ts_j - ts'``, ``multiple`` is set for more than two
members, and ``members`` gives the size of d's group at its close. The
records of groups that close together leave in the order in which their
delayed copies entered. The five-cycle bound of section 4.6 applies to the prompt window
only.

The counters change as listed below. The others keep section 6.4.

=====================  =====================================================
Counter                Counts
=====================  =====================================================
``delayed_records``    Records sent by the delayed window
``delayed_overflows``  Groups of delayed copies closed at ``WINDOW_DEPTH``,
                       the copy's own close at once included
``group_drops``        Delayed copies left out because ``DELAYED_GROUPS``
                       groups that can still gain a member were open, or
                       beyond the limits of a tick (section 10.1)
=====================  =====================================================

``group_drops`` is a new read-only counter at 0x06C, reset value 0. A prompt
copy left out of the prompt-copy FIFO is missing from every delayed group.

Group places and holds
----------------------

The delayed window keeps ten places for groups. At most ``DELAYED_GROUPS``
(nine, Normanton-CSU specification, section 9.3) hold groups that can still
gain a member, and the others hold closed groups whose records wait. An open
group counts as one that can still gain a member unless the next prompt copy
already waiting at the copy's entry lies more than ``window_width`` after its
newest member. Which prompt copies are already waiting is free. A group takes
a place at its copy's entry and keeps it until its last record has entered the
record queue. A copy needs no place when its group can gain no member, which
is judged at its entry: when the next prompt copy in the FIFO lies more than
``window_width`` after it, or when it closes its group at once. With no prompt
copy in the FIFO the copy takes a place.

A copy that finds every place taken is handled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Places
     - Outcome
   * - ``DELAYED_GROUPS`` groups open that can still gain a member
     - The copy is left out and counted in ``group_drops``
   * - Fewer such groups, and the other places held by closed groups whose
       records wait
     - The delayed window holds its input until a place is free, so the
       record path never decides a drop

The prompt window's holds that follow from the delayed window, for places,
for a waiting restart and for a pending idle, are listed in section 4.6.
