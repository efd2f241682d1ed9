==============================
Normanton-CSU specification
==============================

.. sectnum::
   :suffix: .

Design
======

Normanton-CSU is the coincidence sorter of a whole-body PET acquisition ASIC.
It takes the singles of 32 detector modules, sorts them into one time-ordered
stream, finds prompt coincidences in a sliding window and randoms in a delayed
window, and sends each pair as a 128-bit record. It is built on IHP SG13G2 and
closes at 135 MHz (7.41 ns) at the slow corner (1.08 V, 125 C, 5% OCV).

Two levels are hardened. The partition ``csu_part`` serves eight modules and is
placed four times (``u_part0`` to ``u_part3``, all in R0, module order west to
east). The top ``csu_top`` holds the four partitions, the 4:1 merge, both
windows, the delay buffer, the record output and the APB registers. What is
seen at the ports and registers is specified in the Normanton-CSU interface
specification.

The main figures are listed below. The sizes are those of the release build
(run record R15), derived in section 5 and listed in section 7.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Detector modules                      32, in four partitions of eight
Sustained throughput                  1 single per core cycle (135 M singles/s)
Core clock                            135 MHz (7.41 ns)
Link clock                            125 MHz (8.0 ns), asynchronous
APB clock                             40 MHz (25.0 ns), asynchronous
Cells after synthesis (R15)           19,663 a partition, 42,892 top's own,
                                      121,544 in all
SRAM macros                           18 (16 in the partitions, 2 at the top)
Outline (R15)                         4,002.24 x 2,001.12 um, exactly 2:1
====================================  ==========================================

Data flow
=========

Partition
---------

A module sends each 64-bit single in two beats on its own 32-bit link. The
partition assembles the single, writes it into a FIFO on the link clock, reads
it on the core clock into a head queue, and merges its eight head queues into
one time-ordered stream (``str_*``) towards the top. The partition writes the
local module number into the single's flags on capture, so that every later
stage carries exactly 64 bits.

The partition units are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - ``csu_link_rx`` (x8)
     - link
     - Two-beat capture, one assembled single held until it is written
   * - ``csu_fifo_write`` (x2)
     - link
     - Round-robin write of one single a cycle into its macro pair, write
       pointers of 7 bits a module in Gray code
   * - ``csu_sram_2p`` (x4)
     - both
     - Two-port 256x32 macro, port A written on ``link_clk``, port B read on
       ``core_clk``, address {module[1:0], pointer[5:0]}
   * - ``csu_fifo_read`` (x2)
     - core
     - Write-pointer synchronizers and a 16-cycle delay line, read scheduler,
       read-data register at the macro pins
   * - ``csu_head`` (x8)
     - core
     - Head queue of four singles and the idle timer
   * - ``csu_merge_node`` (x7)
     - core
     - 2:1 time-ordered merge, three levels, registered output with a
       two-entry skid

Each pair of macros holds 64 singles for each of its four modules, the low
word in one macro and the high word in the other. The write side serves one
single a link cycle for each pair, so a partition can take 250 M singles/s,
more than the core's 135 M singles/s for all 32 modules.

The read scheduler serves one read a cycle for each pair, to the head whose
queue (occupancy plus reads in flight) is least among the modules with a
visible entry and room. Four head entries cover the four-cycle refill loop
(pop, scheduler, macro, read register), so one backlogged module can be popped
every cycle.

A write pointer reaches the read scheduler only after its synchronizer and a
delay line of 16 core cycles, while the undelayed pointer ends the module's
idle state at once. Modules that leave the idle state together, as at the
start of a run, thus clear their idle flags through every merge level before
any of their singles is merged, and none of them is dropped as late.

Top
---

The top merges the four partition streams in two levels of 2:1 nodes. The
root node keeps the last emitted timestamp and drops late singles. After an
energy gate each single enters the prompt window and is copied to the delay
buffer and to the prompt-copy FIFO. The delayed window takes the time-ordered
merge of released delayed copies and prompt copies. The prompt window hands
its groups to a resolver, the delayed window forms its own records, and one
record output serves both.

The top units are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Unit
     - Function
   * - ``csu_merge_node`` (x3)
     - 4:1 merge of the partition streams, the root with the reference
       timestamp, late-single drop and time-base restart
   * - ``csu_window`` (prompt)
     - Energy gate, sliding window of ``WINDOW_DEPTH`` entries, pair-valid
       matrix
   * - ``csu_delay_buffer``
     - 256-entry FIFO over two macros on ``core_clk``, prefetched head queue
   * - ``csu_copy_fifo``, ``csu_delay_merge``
     - 16-entry prompt-copy FIFO, time-ordered merge of released and prompt
       copies
   * - ``csu_delayed_groups``
     - Delayed window, one group for each delayed copy among the prompt copies
       (section 9), its own record forming
   * - ``csu_resolve``
     - Multiples policy of the prompt window, running best pair, one multiple
       buffer with a pair register, record forming
   * - ``csu_record_out``
     - Record queue for both windows, output register and skid at the east edge
   * - ``csu_apb_regs``, ``csu_cfg_sync``, ``csu_counters``
     - APB slave, configuration transfer to the core domain, counters with
       snapshot

The partition number is written into flags[7:6] of each single at the input of
the first top merge level (``u_partN`` feeds input N of that level).

Record pipeline
---------------

A window compares each new single with every entry in the cycle it enters the
stage, and the close needs only the compare against the newest member. The
record pipeline has five stages, so the first record of a group leaves within
five cycles of the single that closes the group entering the stage.

The stages are listed by cycle.

=====  ===============================================================
Cycle  Work
=====  ===============================================================
0      Compare with every entry, close, pair-valid matrix registered
1      Running best pair updated (policy 2)
2      Resolve and form the record
3      Record queue
4      Output register
=====  ===============================================================

A search over all pairs at close does not fit one cycle (28 energy sums for 8
entries), so policy 2 keeps a running best pair that is updated in the cycle
after each member joins. Later records of a multiple wait in the multiple
buffer of ``csu_resolve``, closed groups wait behind it, and the records of
the window leave in the order in which their groups close.

Record-limited rate
-------------------

Under policy 1 a group of n members whose pairs are all valid gives
n(n-1)/2 records, that is (n-1)/2 records a single. Every group with a valid
pair then goes through the multiple buffer, groups of two included. The buffer
picks one pair a cycle into a pair register that keeps both members' data, and
the next group may load the buffer in the cycle in which the last pair of the
group before is picked, so the output sends one record a cycle while such
groups follow each other. Up to four closed groups wait behind the buffer,
each as its size and pair bits. Their members wait in a short queue for each
window slot: the buffer's bank at its head, then spare banks, then the
window's own entry, which the next group overwrites only once its member has
moved on. The slots hold the spare banks listed below, where later groups
write the window soonest.

=======  ===========
Slot     Spare banks
=======  ===========
0, 1     3
2        2
3        1
4 to 7   0
=======  ===========

The window holds a single that would close a group with a valid pair, or
fill the window, only while four groups wait or the first slot's queue is
full, and a single that would overwrite a waiting member of a full slot
queue. Other singles that join a group pass. The sustained singles rate r
(singles a core cycle) is bounded by

   r x (R_prompt + R_delayed) <= 1

where R_prompt and R_delayed are the mean records a single of the two windows.
The bound covers both windows because the prompt window waits for the
prompt-copy FIFO while the delayed window is held by its record path, so
record backpressure slows both windows and loses no copy.
The bound is given below for a stream made only of groups of n members, every
pair valid, and the prompt window alone.

====  ========  ==================  =================  ================
n     Records   Records a single    Singles a cycle    M singles/s
====  ========  ==================  =================  ================
2     1         0.5                 1 (not limiting)   135
3     3         1.0                 1                  135
4     6         1.5                 0.67               90.0
5     10        2.0                 0.50               67.5
6     15        2.5                 0.40               54.0
8     28        3.5                 0.29               38.6
====  ========  ==================  =================  ================

A group closes at its ``WINDOW_DEPTH``-th (8th) member, so a longer burst
forms groups of eight and admits one every 28 cycles. Under policies 0 and 2
a group gives at most one record, and the rate is not record-limited.

The bound counts the records of both windows. At the upper edge of the
operating range (section 9.2) under policy 1 with ``ring_min`` 4, each window
gives about 0.87 records a single, so the bound is 1/1.74 = 0.57 singles a
cycle (78 M singles/s) once delayed copies are released. Policy 1 therefore
cannot take one single a cycle there through a port of one record a cycle.

The queued groups absorb bursts of multiples under random traffic. On the
rate case ``full_rate_policy1`` of section 8 (0.87 records a single, no copy
released) the prompt window takes 0.983 singles a cycle against a bound of
one, where one buffer alone gave 0.781 (run records R24 and R25). The
bench requires the bound less 2%. The queues cost 2,790 cells at synthesis, 576 of their
registers in the nine spare banks. Four whole multiple buffers taken in turn
gave 0.984 at 4,800 cells and did not close timing in the fixed outline.

Near one record a single the queues fill. On ``dense_rate_policy1``
(``ring_min`` 2, 1.003 records a single) the prompt window takes 0.933 singles
a cycle against a bound of 0.997 (run record R26), where a closing single
finds four groups waiting or the first slot's queue full, or a single would
write an entry whose member still waits with its slot's queue full.

Delay offset bound
------------------

A copy stays in the delay buffer for ``delay_offset`` ticks of prompt time, so
its mean occupancy is the accepted singles rate times ``delay_offset`` times
the tick period t_tick. The offset is chosen so that the mean occupancy at the
full singles rate stays at 192 entries, three quarters of the 256:

   delay_offset x t_tick <= 192 x 7.41 ns = 1.42 us

With a Poisson count of mean 192 the remaining 64 entries are 4.6 standard
deviations, so within the rule a copy is skipped (``delay_drops``) only in a
rare burst. Beyond it the buffer fills and copies are skipped, but traffic
goes on. The offset must also
exceed ``window_width``, so that the time differences of the delayed window's
pairs (``delay_offset`` to ``delay_offset + window_width``) never overlap those of
the prompt window (0 to ``window_width``).

Window depth
------------

``WINDOW_DEPTH`` is a localparam in ``rtl/csu_pkg.sv``. Its starting value was
12, and the accepted range is 8 to 16. It is set once after the first
synthesis to the value that comes nearest the planned size, and throughput
does not depend on it. The first synthesis gave the top's own logic 43,704
cells at 8, 53,415 at 12 and 64,318 at 16, so the depth is 8 (run record R01).

Clocks, resets and modes
========================

Clocks
------

The three clocks are asynchronous to each other. Their limits are listed below
(setup uncertainty 3% of the period, hold uncertainty 50 ps).

===============  ==========  ===========  ==========  ========================
Clock            Period      Setup unc.   Hold unc.   Port
===============  ==========  ===========  ==========  ========================
``core_clk``     7.41 ns     0.222 ns     0.05 ns     South edge
``link_clk``     8.0 ns      0.24 ns      0.05 ns     North edge, middle channel
``pclk``         25.0 ns     0.75 ns      0.05 ns     West edge
shift, every     40.0 ns     1.2 ns       0.05 ns     Same ports
===============  ==========  ===========  ==========  ========================

The crossings are the FIFO pointers in Gray code (link to core and back), the
configuration transfer and the counter snapshot (request and acknowledge
toggles with the data held stable), and the resets. Each crossing has a
``set_max_delay -ignore_clock_latency`` of the smaller period of its two clocks
and ``set_false_path -hold``. No clock groups or blanket false paths are used.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``link_rst_n``,
``presetn``), asserted asynchronously and released through a two-flop reset
synchronizer in each level. A reset that must clear logic of another domain
reaches it through a synchronizer of that domain, as a level that asserts and
releases synchronously there. In the top ``presetn`` reaches the core end of
the configuration transfer and of the counter snapshot as the APB end's
synchronized ready level, and ``core_rst_n`` reaches their APB ends as the
core's synchronized ready level, so no reset of one domain is asserted
asynchronously into running logic of another. The data of both crossings is
held in registers that no reset changes (the configuration's transfer
register in the APB domain and the core's snapshot bank), so that a reset
falling while the other end loads them cannot leave a mix of old and reset
bits. What each reset clears, its
minimum length and the behaviour of the ports are specified in the interface
specification (section 7).

Modes
-----

Two modes are timed. ``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift``
has both at 1 and every clock at 40 ns (25 MHz). In ``test_mode`` the reset
synchronizers pass the port reset straight through. Clock gates are
``sg13g2_slgcp_1`` behind ``csu_clock_gate``, with ``scan_en`` on the test
enable, and they gate wide banks with a common load enable (configuration
transfer register and core copy, counter snapshots). Each entry of the prompt-copy FIFO is loaded through
one gate for every seven or eight of its 73 registers, so that a gate drives
its registers with no tree below it and the entries' clock nets stay leaf
nets of the main tree. With one gate an entry, the gates' own trees ran up to
300 um of trunk below Metal4 (run records R19 and R20).

Scan
----

Scan is full, with one clock domain a chain, so no lockup latches are needed.
The scan ports stand in the RTL with their outputs tied low, and the chains
are inserted after synthesis. The chains are listed below.

==============  ======================================  ==================================
Level           Ports                                   Chains
==============  ======================================  ==================================
``csu_part``    ``scan_in[3:0]``, ``scan_out[3:0]``     0 to 2 ``core_clk``, 3 ``link_clk``
``csu_top``     ``scan_in[19:0]``, ``scan_out[19:0]``   4p to 4p+3 from partition p,
                                                        16 to 18 ``core_clk``, 19 ``pclk``
==============  ======================================  ==================================

Memories
========

Every memory is ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um),
behind the wrapper ``csu_sram_2p``. Its 372 signal pins lie on one long edge on
Metal2, its supply pins run upright on Metal4, and it blocks Metal1 to Metal4.
Port A only writes and port B only reads. The BIST inputs are held inactive and
A_DLY and B_DLY are tied to 1.

The memories are listed by level.

============  ==================================================  ==========
Level         Use                                                 Macros
============  ==================================================  ==========
``csu_part``  FIFO pair 0 (modules 0 to 3) and pair 1 (4 to 7),   4 each,
              low and high word                                   16 in all
``csu_top``   Delay buffer, low and high word, both ports core    2
============  ==================================================  ==========

The read path from the macro to its capture register is the tightest in the
core. Clock to data out is 5.32 ns at the slow corner (5.25 ns to 5.57 ns over
the Liberty table's slew and load), and with 5% OCV on it the margin is

   7.41 - 0.222 - 1.05 x 5.32 = 1.60 ns

for the wire and the setup of the read register. Read data is therefore
registered next to the pins, with no logic in between. Hold at the slow corner
is up to 1.38 ns on the address pins and 1.20 ns on the data pins, so about
two delay cells a pin are expected from hold repair. The write port has ample
setup (0.85 ns on the address pins against 8.0 ns on ``link_clk``).

Floorplan
=========

Outline and partitions
----------------------

The outline is set by the four partitions in a row below the north edge.
Data enters from the north, falls through each partition, turns east along
the top strip at the south and leaves at the east edge. The width is that of
the four partitions with a 20.16 um channel between each two and a 20.16 um
margin at each end, kept on twice the 0.48 um site grid so that the height
can be exactly half of it. The partitions stand on the 15.12 um grid as high
as a north band of at least 60.48 um allows, and the strip takes the rest
below a 20.16 um channel. The outline measured in the release build
(R13) follows from these rules as derived below.

==========================  ======================================  =================
Quantity                    Derivation                              Value
==========================  ======================================  =================
Width                       4 x 975.36 + 3 x 20.16 + 2 x 20.16      4,002.24 um
Height                      4,002.24 / 2                            2,001.12 um
Partition row, y            2,001.12 - 60.48 - 1,451.52 = 489.12,   483.84 um
                            down to 32 x 15.12
North band                  2,001.12 - 483.84 - 1,451.52            65.76 um
Strip height                483.84 - 20.16                          463.68 um
Area                        4,002.24 x 2,001.12                     8,008,963 um2
==========================  ======================================  =================

The 15.12 um grid of the partition origins in y is the least common multiple
of the 3.78 um row height and the 1.68 um pitch of the reserved Metal5
tracks, so that rows and reserved tracks of both levels line up. In x the
origins lie on the 0.48 um site grid. The origins are listed below (R13).

===========  ============  ============  ====================================
Instance     x (um)        y (um)        Note
===========  ============  ============  ====================================
``u_part0``  20.16         483.84        y = 32 x 15.12, 20.16 um west margin
``u_part1``  1,015.68      483.84        channel 20.16 um (42 tracks)
``u_part2``  2,011.20      483.84        ``link_clk`` enters north of this gap
``u_part3``  3,006.72      483.84        20.16 um to the east edge
===========  ============  ============  ====================================

The partition is 975.36 x 1,451.52 um, that is 2,032 sites by 384 rows
(R13). The north band of 65.76 um holds the link wires with their port
buffers and hold cells and the link clock trunk, and the 483.84 um south of
the partitions holds the top strip and the channel under them.

The channels between partitions carry no signal routes, because every
partition pin is on its north or south edge. They hold top-level power straps
only, and at 20.16 um they stay within the 30 um limit.

Partition bands
---------------

From north to south the partition holds four bands and two macro pairs. The
pins of each macro face the band of its pair, and the pin-less edges of 0H and
1L face each other.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Band
     - Content
   * - North band
     - Link capture for all eight modules, write arbiters
   * - Macro 0L
     - R0, pins south
   * - Pair 0 band
     - Write data, read registers, heads 0 to 3, first and second merge levels
   * - Macro 0H
     - MX, pins north
   * - Macro 1L
     - R0, pins south
   * - Pair 1 band
     - Same content for modules 4 to 7
   * - Macro 1H
     - MX, pins north
   * - South band
     - Merge root, output skid, south pins

The macros stand 4 x 136.97 = 547.88 um tall with a 20 um gap between the
pairs, so 1,451.52 - 547.88 - 20 = 883.64 um are shared among the bands, 20%,
33%, 33% and 14% from north to south, each edge snapped to the 1.68 um
reservation pitch. Between the macro edges the bands measure 172.15, 293.11,
293.11 and 124.32 um (R13). Each band between two macros holds its pair's
first two merge levels, so only one stream a pair crosses a macro row.

Macros, halos and columns
-------------------------

Each macro keeps a 10 um halo on its three pin-less edges and none on its pin
edge. The macros stand at x = 136.32 um, centred on the site grid, which
leaves 126.32 um of column on the west side and 126.21 um on the east beyond
the halo (R13). Because the macros block Metal1 to Metal4 and Metal5 runs
east-west, no north-south wire crosses a macro. Pair 1's write port and
pointers and the one merged stream of each pair run in these columns, which
are kept at low cell density.

A column with its halo is about 136 um wide, 283 or 284 tracks on each of the
vertical layers Metal2 and Metal4, less the power ladders and two clock
trunks. The columns are the tightest routing of the partition, and the ends
of each macro's pin edge are kept free of cells so that the wires can turn
into them (R04).

Top strip
---------

The strip holds the top's own logic in the order of its data. The four
streams leave the partitions' south edges, meet in two 4:1 nodes under their
pairs and join at the root. The delayed path, which holds the delay-buffer
macros and the longer chain of units, follows, then the window stage and the
prompt path, and the records leave at the east edge. The root's stream
crosses the delayed path to the window stage through the stage's registered
ready, and the window stage's copies go back west to the delay buffer and
the prompt-copy FIFO. Release 1.2 put the window stage beside the root, and
the prompt window's pair tests then followed 2.6 mm of wire; in release 2.0
the prompt window takes its singles from the window stage beside it (R18).
The floorplan script (``flow/strip_plan.tcl``) derives the plan from the scan
netlist at the floorplan stage.

* Each unit's cells are found by their hierarchical names. Synthesis keeps
  the names of registers and of the cells that the source names and numbers
  the rest. A numbered gate joins the unit that holds two thirds of the named
  cells that it reaches or that reach it through numbered gates. A gate that
  serves several units more evenly (reset, configuration, events) joins the
  unit it serves most where that unit has a fence of its own, and is left to
  the placer otherwise.
* The units take bands over the strip's whole height, west to east, each as
  wide as its padded area needs at one density common to all bands, and
  never narrower than 20,000 um2 of padded area needs, since repair grows a
  small unit that drives long wires (R18). The
  padded area counts one site on each side of flip-flops and of cells with
  five or more signal pins, the placement padding.
* Node b stands in a north lane 90 um tall along the partitions' south edge,
  from the centre of ``u_part2``'s stream pins east, and strip stage 1 half
  way between the root and node b. Both lanes give way to the bands below.
* The delay-buffer macros stand side by side in MX with their pins north,
  centred under the bands from the delay buffer to the delayed merge. The
  copies come from the window stage at their west end, and their read data
  goes to the delayed merge above them. A band 40 um tall along each pin edge
  holds its read registers, and cells keep 20 um further off both corners
  than the halo asks.
* The record output's port registers keep a column 150 um wide at the east
  edge.
* The channel between the strip and the partitions holds no cells.

The plan of release 1.2's build is listed below (floorplan of R15). The plan
of release 2.0 is given in run record R18, which is not yet a release. Cells and
area are those of the scan netlist, the padded area adds the padding, and
the density is the padded area over the band's free room. 10,426 gates
(94,238 um2) are left to the placer.

===================  ====================================  =====  =======  =======  ==================  =======
Unit                 Hierarchical names                    Cells  Area     Padded   Band x (um)         Density
                                                                  (um2)    (um2)
===================  ====================================  =====  =======  =======  ==================  =======
west                 ``u_apb_regs``, ``u_cfg_sync``,       3,275  104,856  111,243  0 to 418.56         57.3%
                     ``u_counters``
merge_a              ``u_merge_a``                         1,485  30,963   33,213   418.56 to 543.84    57.2%
strip_0              ``g_strip[0]``                        522    11,830   12,730   543.84 to 591.84    57.2%
root                 ``u_merge_root``                      2,334  40,309   42,878   591.84 to 753.12    57.3%
window_stage         ``u_window_stage``                    326    10,351   11,077   753.12 to 820.80    57.2%
delay_buffer         ``u_delay_buffer``                    2,301  55,265   60,537   820.80 to 1,232.64  57.3%
copy_fifo            ``u_copy_fifo``                       1,932  83,241   89,914   1,232.64 to         57.3%
                                                                                    1,931.52
delay_merge          ``u_delay_merge``                     1,613  22,085   25,761   1,931.52 to         57.3%
                                                                                    2,106.72
delayed_window       ``u_delayed_window``                  4,290  88,476   96,738   2,106.72 to         57.3%
                                                                                    2,529.60
delayed_resolve      ``u_delayed_resolve``                 3,065  71,132   75,719   2,529.60 to         57.3%
                                                                                    2,880.96
prompt_window        ``u_prompt_window``                   3,424  81,216   88,492   2,880.96 to         57.3%
                                                                                    3,272.16
prompt_resolve       ``u_prompt_resolve``                  2,387  65,848   70,968   3,272.16 to         57.2%
                                                                                    3,539.52
record_out           ``u_record_out``                      3,178  72,244   78,460   3,539.52 to         57.8%
                                                                                    3,832.08
strip_1 (north)      ``g_strip[1]``                        522    11,884   12,788   1,491.84 to 1,740   57.3%
merge_b (north)      ``u_merge_b``                         1,489  30,818   33,089   2,539.20 to         57.3%
                                                                                    3,180.48
record_ports         port registers of ``u_record_out``    259    16,448   17,387   3,832.08 to         22.0%
                                                                                    4,002.24
read bands           read registers of ``u_delay_buffer``  64     4,064    4,296    along the macros    7.6%
===================  ====================================  =====  =======  =======  ==================  =======

The macros stand at x = 792.96 and 1,525.92 um, y = 30.24 um. Each unit,
the two north units, the port column and each read band has a fence of its
own. The eight units from the delay buffer to the record output share one
fence over their bands. The placer places each fence on its own and weighs
no net that leaves it, and one fence a unit there more than doubled the wire
at placement (R15), so global placement leaves the shared fence open, and
these units find their places by timing and wire. Legalization after global
placement holds the cells in their fences, and the fences then go, so that
repair and the clock tree may place buffers anywhere.

The order is given by ranks from west to east. Units of one rank are fed
side by side or exchange data in both directions every cycle, and every unit
of a rank must lie west of every unit of the next rank. The ranks of release
2.0 are listed below. Release 1.2 had the window stage at rank 5, before the
delayed path, and the delayed window and its resolver at rank 6.

====  ===============================================================
Rank  Units
====  ===============================================================
1     west
2     merge_a
3     strip_0
4     root
5     delay_buffer, copy_fifo, delay_merge
6     delayed_groups
7     window_stage
8     prompt_window, prompt_resolve, record_out
====  ===============================================================

The north lane runs from the root through strip_1 to merge_b. The stream
lengths that release 1.2's plan gives are listed below. They are measured from a partition's stream pins, or
a unit's centre, to the next unit's centre (R15). Node a stands at the west
end of its pair, beside ``u_part0``'s pins: the root must lie west of the
window stage and of the delayed path, and at one density for all bands the
units up to the window stage fill the strip only to x = 820.80 um.

=================  =================  ===========
From               To                 Length (um)
=================  =================  ===========
``u_part0``        merge_a            319
``u_part1``        merge_a            1,314
``u_part2``        merge_b            386
``u_part3``        merge_b            740
root               window_stage       191
window_stage       prompt_window      2,413
window_stage       delayed_window     1,617
prompt_resolve     record_out         280
delayed_resolve    record_out         1,025
=================  =================  ===========

The floorplan measure (``make measure-strip``) holds the top's legalized
global placement to this plan: each member within 20 um of its fence, the
ranks in order by the centroid of each unit's members, and each stream
length within the plan's figure plus 25% and 50 um. For a partition, the
placed length runs from its stream pins to the centroid of the first top
registers that they reach. Long strip wires get a register stage with
registered ready.

The prompt window's entries feed the resolver's slot queues (section 2.4),
about 1,100 registers, and global placement puts them among those queues,
across the resolver's band. A fence that held the window in its own band
met the stream length but put the entries' nets and the delayed path's
across one edge, and global routing stopped there at 194% and 196% of what
detailed routing can fill (R25). The plan therefore lets the window's
registers spread over its band and the resolver's (``strip_spread`` in
``flow/settings_top.tcl``), and takes the stream length from the window
stage to the centre of both bands: 381 um.

Pins
----

Pins are placed by interface and in module order. The top pins are listed by
edge as the release build placed them (R13).

=======  =====  ================================================================
Edge     Pins   Content and layer
=======  =====  ================================================================
North    1,090  ``mod_*`` of each module together above its partition, modules
                0 to 31 west to east, Metal4 at 2.88 um, with ``link_clk`` and
                ``link_rst_n`` in the channel between ``u_part1`` and ``u_part2``
East     130    ``coinc_*`` within the strip, Metal3 on every sixth or seventh
                0.42 um track, 30.24 to 401.94 um in y
West     83     ``apb_*``, ``pclk``, ``presetn`` within the strip, Metal3 as on
                the east edge, 30.24 to 266.28 um in y
South    44     ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
                ``scan_in``, ``scan_out``, Metal4 at 2.88 um, 1,939.20 to
                2,063.04 um in x
=======  =====  ================================================================

No pin is placed on Metal5, to keep clear of the reserved tracks. The
partition pins are on the north edge (``mod_*``, ``link_clk``, ``link_rst_n``,
274 pins) and in the middle of the south edge (the other 95 pins, 352.32 to
623.04 um at 2.88 um). Each top ``mod_*`` pin stands straight above its
partition pin, and its wire crosses the 65.76 um north band on Metal4.

The north edge is the densest. Each module has 34 pins (32 data, valid,
ready), so a partition carries 8 x 34 = 272 module pins and the top 32 x 34 =
1,088. A partition is 975.36 / 0.48 = 2,032 tracks wide on each vertical
layer and gives each module a slot of 975.36 / 8 = 121.92 um. A module's
pins at every sixth track (2.88 um) take 33 x 2.88 = 95.04 um and are centred
in the slot, 13.44 um from its west end, with the partition's ``link_clk``
and ``link_rst_n`` 1.92 um apart at the boundary between modules 3 and 4.
The horizontal layers (Metal3 at 0.42 um) serve the east and west edges.

Utilization
-----------

Utilization is the standard-cell area over the core area less the macros and
their halos, the core being the outline. The partition's height is set by a
starting utilization of 52% at the fixed width of 975.36 um, rounded to the
15.12 um grid. The top's strip takes what the 2:1 outline leaves. The
derivation from the cell areas of the release build's floorplans (R13) is
given below.

=================================  ==================================  ==============
Quantity                           Derivation                          Value
=================================  ==================================  ==============
Macro                              702.83 x 136.97 um                  96,266.6 um2
Macro with halo on three edges     722.83 x 146.97 um                  106,234.3 um2
Partition cell area at floorplan                                       512,813 um2
Partition core needed              512,813 / 0.52 + 4 x 106,234.3      1,411,116 um2
Partition height                   1,411,116 / 975.36 = 1,446.76,      1,451.52 um
                                   rounded to 96 x 15.12
Partition core less macros         1,415,754.5 - 4 x 106,234.3         990,817 um2
Partition utilization              512,813 / 990,817                   51.8%
Strip less macros                  4,002.24 x 463.68 - 2 x 106,234.3   1,643,290 um2
Top cell area at floorplan                                             895,267 um2
Strip utilization                  895,267 / 1,643,290                 54.5%
=================================  ==================================  ==============

Both lie within the floorplan's windows (47% to 62% for the partition, 30% to
62% for the strip). The padding of one site on each side of flip-flops and of
cells with five or more signal pins is not counted in the cell area, so the
placed density is reported beside the utilization. The partition's placed
utilization is 59.1% (R13).

Reserved tracks and power grid
------------------------------

One Metal5 track in four is reserved across the whole outline, partitions
included, for chip-level routes. Metal5 runs east-west at a 0.42 um pitch, so
the reserved tracks repeat every 1.68 um in y, 865 of them in the partition
and 1,192 in the top (R13). They are made as routing blockages on every
fourth track. Tracks are made from the kit's technology LEF pitches (0.48 um
in x for Metal2 and Metal4, 0.42 um in y for Metal1, Metal3 and Metal5),
because the stock platform's track script uses other pitches on which the
reservation would not land.

The power layers are listed by level.

============  =========================  ==============  ======================
Level         Straps                     Supply pins     Joined to the level up
============  =========================  ==============  ======================
``csu_part``  Metal5 and TopMetal1       TopMetal1       TopMetal2 of the top
``csu_top``   TopMetal1 and TopMetal2,   TopMetal2       Chip grid
              Metal5 over the macros
============  =========================  ==============  ======================

Metal5 straps lie between reserved tracks. A strap there can be at most
1.68 - 0.20 - 2 x 0.24 = 1.00 um wide (the reservation pitch less one
minimum-width reserved wire and two wide-metal spacings), and it must be
centred between two reserved tracks. The Metal5 straps cross the macros'
Metal4 supply pins.

The Metal1 rails repeat every 3.78 um, which is 0.42 um modulo the 1.68 um
reservation pitch, so most rails cannot rise straight to Metal5 without a via
landing on a reserved track. At both levels the rails therefore join a narrow
Metal4 ladder under each TopMetal1 strap, and the ladder rises through Metal5
to TopMetal1 only between reserved tracks. In the partition it joins the
Metal5 straps there. In the top it rises by via stacks alone, one for each
supply every 50.4 um along the ladder, so the top's core grid has no Metal5
wire and the free Metal5 tracks over the top stay with the routes. The top's
Metal5 straps lie only across the delay buffer's macros, because the
macros' supply pins are upright Metal4 stripes that the macros' own Metal5
straps join to TopMetal1. The floorplan check
holds the placed top to these layers.

The static IR-drop limit of 3% a rail is shared 1.5% to the partition and 1.5%
to the top, because their drops add. The shares are taken against the slow
corner's 1.08 V supply, so each level may drop 16.2 mV a rail. Sign-off
states the drop as a share of the 1.2 V nominal supply, so its percentages
are scaled by 1.2 / 1.08 before they are compared. In R22 the worst drops
were 3.67 mV (0.34%) in the partition and 2.94 mV (0.27%) in the top, both
on ``VDD``.

Clock distribution
------------------

``core_clk`` enters at the south edge and rises through the strip to the
partitions' south pins. ``link_clk`` enters at the north edge in the middle
channel and runs east and west in the north margin to the partitions' north
pins. ``pclk`` enters at the west edge and serves the APB block only.

Clock nets from the root down to the last level above the leaf buffers route
on Metal4 and Metal5 at double spacing, and the leaf nets are free. Each
partition's tree is built first, and its insertion delay, as its timing
model gives it, is balanced by the top's tree so that the core-domain skew
stays within 0.6 ns across both levels, measured flat. The top's tree is
built on placement estimates with the kit's via resistances and a Metal5
capacitance fitted to the extracted trunk (``flow/estimates.tcl``). The
platform's values read the deep ``core_clk`` tree 0.36 ns short of its
extraction at the top's registers, and the fitted ones 0.03 ns (release
1.0.1's layout, R15). The top's ECO stage then compares, at sign-off's
parasitics, each partition's latest register by its model's longest clock
tree path with the top's latest flip-flop, and would delay the partition's
branch by buffers beside its driver until the two lie within 0.05 ns. In
the release build every partition lies within 0.07 ns after the top, so no
buffer is added (R15). The top's ``link_clk`` tree
is balanced so that the mean clock arrival at each partition's link
registers stays within 0.24 ns of the top's mean. In the release build the
flat ``core_clk`` arrivals spread over 0.393 ns at the slow corner and 0.175
ns at the fast corner, and the top's ``link_clk`` reaches the four partition
pins within 2 ps of each other (R15). The insertion delays of both levels
are listed in the Normanton-CSU integration notes (section 5).

Manufacturability rules
-----------------------

The kit's rules are tightened by script, and a project script reports every
breach from each routed database. The rules are listed with their
implementation.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Implementation
   * - Clock trunks on Metal4 and Metal5 at double spacing
     - Non-default rule on the trunk nets
   * - One site of padding on each side of flip-flops and cells with five or
       more signal pins
     - Placement padding on the masters found from the Liberty
   * - One Metal5 track in four reserved
     - Routing blockages on every fourth track, partition origins on the
       15.12 um grid, a reserved-track view handed over

Timing budgets
==============

Top ports
---------

The top port budgets follow from the port delays outside the block. Each
figure is the period less the outside delay less the setup uncertainty. As
sign-off measures them, budgets count from the mean clock arrival at the
registers, so the clock insertion delay is not part of them, but every port
register must be clocked close to that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 26

   * - Port
     - Clock
     - Period (ns)
     - Delay (ns)
     - Unc. (ns)
     - Left inside
   * - ``mod_data``, ``mod_valid`` (in)
     - link
     - 8.0
     - 3.6
     - 0.24
     - 4.16 ns to the register
   * - ``mod_ready`` (out)
     - link
     - 8.0
     - 3.6
     - 0.24
     - 4.16 ns clock to pin
   * - ``coinc_data``, ``coinc_valid`` (out)
     - core
     - 7.41
     - 4.8
     - 0.222
     - 2.39 ns clock to pin
   * - ``coinc_ready`` (in)
     - core
     - 7.41
     - 4.8
     - 0.222
     - 2.39 ns to the register
   * - ``apb_*`` (in)
     - pclk
     - 25.0
     - 12.5
     - 0.75
     - 11.75 ns to the register
   * - ``apb_*`` (out)
     - pclk
     - 25.0
     - 12.5
     - 0.75
     - 11.75 ns clock to pin

The output budget of 7.41 - 4.8 - 0.222 = 2.39 ns leaves room only for a
register, its clock's offset from the mean and the pin wire, so ``coinc_data``
and ``coinc_valid`` come straight from registers at the east edge. ``coinc_ready`` drives the load enable
of the output register and the skid select directly, through about three
buffer levels (about 1.7 ns of its 2.39 ns), and a registered copy serves only
the upstream side. APB read data and ``apb_pslverr`` are registered in the
setup phase, so no APB path runs from an input to an output in one cycle.

The resets are asynchronous inputs. Each reaches the reset synchronizers of
its own domain and, as a level, the two-flop synchronizers of the other
domains that it clears (section 3.2). They are timed as crossings (one
period of the clock they reach). ``test_mode`` and
``scan_en`` are constant in each mode.

Partition ports
---------------

The partition's port budgets are derived from the top's. On the link ports the
top keeps 0.40 ns for itself, 0.16 ns for the wire across the 65.76 um north
band from the die pin to the partition pin with the driver's transition, and
0.24 ns for the
offset between the partition's mean link clock arrival and the top's. The
derived values, counted from the partition's own mean clock arrival as its
constraints state them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Port
     - Dir.
     - Delay outside
     - Left inside the partition
   * - ``mod_data``, ``mod_valid``
     - in
     - 3.6 + 0.40 = 4.00 ns
     - 8.0 - 4.00 - 0.24 = 3.76 ns to the first register
   * - ``mod_ready``
     - out
     - 3.6 + 0.40 = 4.00 ns
     - 8.0 - 4.00 - 0.24 = 3.76 ns clock to pin
   * - ``str_data``, ``str_valid``, ``str_idle``
     - out
     - 4.79 ns
     - 2.40 ns clock to pin
   * - ``str_ready``, ``cfg_idle_cycles``
     - in
     - 3.90 ns
     - 3.29 ns to the register

Partition to top
----------------

The ``str_*`` signals are registered on both sides (register outputs of the
partition's root node, and ``str_ready`` a register output of the top's first
merge node), so each path is one cycle of 7.41 ns from a register in one level
to a register in the other. Each level's share counts from its own mean clock
arrival. The core clock is balanced across the levels, and the offset between
the two means (within the 0.6 ns skew limit) is taken from the receiving
side's share. The cycle is split as follows.

=====================================================  =========  ===========
Share                                                  ``str_*``  ``str_ready``
=====================================================  =========  ===========
Sending level, clock to its output pin                 2.40 ns    2.40 ns
Channel wire with repeaters, partition to first node   1.50 ns    1.50 ns
Receiving level, pin to register with setup and skew   3.29 ns    3.29 ns
Setup uncertainty                                      0.22 ns    0.22 ns
Sum                                                    7.41 ns    7.41 ns
=====================================================  =========  ===========

The partition's output delay on ``str_*`` is therefore 7.41 - 0.222 - 2.40 =
4.79 ns, and its input delay on ``str_ready`` is 2.40 + 1.50 = 3.90 ns. The
wire share covers about 0.5 mm from the middle of a partition's south edge to
the node under its boundary with the neighbour. ``cfg_idle_cycles`` comes from
the top's configuration copy at the west end and takes the ``str_ready``
budget, with a register stage in the strip in front of the farther partitions.

Sizes
=====

The sizes of the release build are listed below (R15). Cells are counted
after synthesis and cell area after layout, the top's without the
partitions.

============  ==============  ==================  ======  ===================================
Level         Cells           Cell area           Macros  Outline
============  ==============  ==================  ======  ===================================
``csu_part``  19,663          585,953 um2         4       975.36 x 1,451.52 um (1,415,755 um2)
``csu_top``   42,892 own      1,068,900 um2 own   2       4,002.24 x 2,001.12 um (8,008,963 um2)
Whole         121,544         3,412,712 um2       18      as ``csu_top``
============  ==============  ==================  ======  ===================================

Margins
-------

The margins of the release build against the limits are listed below (R15).
Slack is taken by sign-off on its own extraction with 5% derates, in the
``func`` mode unless the ``shift`` mode is named. The core-clock skew is
measured flat over both levels and is given under the top.

=====================================  ===============  ==============  ==============
Figure                                 Limit            ``csu_part``    ``csu_top``
=====================================  ===============  ==============  ==============
Setup slack, slow                      0 ns             +0.449 ns       +0.091 ns
Setup slack, typical                   0 ns             +1.257 ns       +1.231 ns
Setup slack, fast                      0 ns             +1.714 ns       +1.632 ns
Setup slack, ``shift``, slow           0 ns             +32.036 ns      +21.247 ns
Hold slack, slow                       0 ns             +0.323 ns       +0.300 ns
Hold slack, typical                    0 ns             +0.170 ns       +0.174 ns
Hold slack, fast                       0 ns             +0.063 ns       +0.099 ns
Static IR drop, ``VDD``                1.5% each        0.31%           0.22%
Static IR drop, ``VSS``                1.5% each        0.27%           0.21%
Die area, partition                    1,415,800 um2    1,415,755 um2
Die area, top                          8,048,400 um2                    8,008,963 um2
Utilization at floorplan, partition    47% to 62%       51.8%
Utilization at floorplan, strip        30% to 62%                       54.5%
Channels between partitions            30 um                            20.16 um
Core-clock skew, flat, slow            0.6 ns                           0.393 ns
Core-clock skew, flat, fast            0.6 ns                           0.175 ns
=====================================  ===============  ==============  ==============

The top's slow-corner setup slack of 0.091 ns is the tightest setup margin
of the block, on the path from the delayed merge to the delayed resolver's
bank clock gates. The partition's die area lies about 45 um2 under its limit, because its
outline is the one fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit 20b1f9e. A later change to its function is made
as an ECO on the frozen layout, with the frozen RTL and scripts left as they
are. The outline at freeze was 4,002.24 x 2,010.96 um (8,048,345 um2, R10),
set by partitions of 975.36 x 1,451.52 um at 52% starting utilization, and
the locked limits bound each level's die area to it. The release outline
keeps the partitions and the width, and is exactly 2:1 because the partition
row stands one 15.12 um step lower (R12). The north band is 5.28 um taller
than at freeze, and the strip is 463.68 um tall against 478.80 um in R10.

Verification
============

A Python reference model (``model/csu_model.py``) is written from this
specification and the interface specification, and ``model/gen_cases.py``
writes each directed or random case into ``tests/cases/``. The self-checking
testbench (``tb/csu_tb.sv``) reads a case, drives the module links and APB,
and compares the prompt and delayed record streams and the counters with the
model's.

The workload run measures the sustained rate at the upper edge of the
operating range (section 9.2). Its case holds 16,000 uncorrelated singles,
each on a random module, with exponential timestamp gaps of mean 7.41 ticks,
under ``window_width`` 8, ``delay_offset`` 64, policy 2 and ``ring_min`` 0,
with the energy gate open and ``coinc_ready`` high. Each module sender holds
its whole share from the start and raises ``mod_valid`` whenever it holds a
beat. The singles taken by the prompt window (``singles_in``) are counted
from the cycle in which every FIFO has filled until shortly before the merge
stops behind the first module to run out, over at least 8,000 core cycles.
The run prints the count per 1,000 core cycles as the figure
``singles_per_kcycle`` (at least 1,000 required). A lower figure is judged by
the sign-off goal and does not fail the run. The run then sends a paced
workload, whose timestamps repeat with a period one tick shorter than its
``delay_offset``, and the activity between the two times that the run prints
for this part gives power.

The flow run also measures the record-limited rate of section 2.4 on the
rate cases listed below. Every rate case is under policy 1, with
``coinc_ready`` high, every module backlogged as in the workload run, and a
``delay_offset`` beyond the span of its singles, so that no copy is released.
The groups cases send groups of n singles in consecutive ticks from n
different modules, one group every 20 ticks. ``full_rate_policy1`` holds
the first 6,000 singles of the workload run's case, and
``dense_rate_policy1`` the first 8,000 under ``ring_min`` 2.

======================  ================  ============  ================  ===============  ===============
Case                    ``window_width``  ``ring_min``  Records a single  Singles a cycle  Records a cycle
======================  ================  ============  ================  ===============  ===============
``groups_of_3``         4                 0             1.00              1.00             1.00
``groups_of_4``         4                 0             1.50              0.67             1.00
``groups_of_5``         4                 0             2.00              0.50             1.00
``groups_of_6``         4                 0             2.33              0.43             1.00
``groups_of_8``         4                 0             2.75              0.36             1.00
``full_rate_policy1``   8                 4             0.87              1.00             0.87
``dense_rate_policy1``  8                 2             1.00              1.00             1.00
======================  ================  ============  ================  ===============  ===============

The rates of the groups cases are those of a record path that sends one
record a cycle and holds the window only while a multiple would close with
no room for its records (Normanton-CSU interface specification, section
4.6). The case generator counts them cycle by cycle. The rates of
``full_rate_policy1`` and ``dense_rate_policy1`` are the bound of section
2.4, one single a cycle at 0.87 records a single and 0.997 at 1.003. The
singles and records taken are counted as in the workload run, over at least
2,500 core cycles. Each measured rate of a groups case and of
``full_rate_policy1`` must reach the table's rate less 2%, and the rate of
``full_rate_policy1`` is also printed as the figure
``policy1_singles_per_kcycle`` for a sign-off goal of 980 or more. The rate
of ``dense_rate_policy1`` is printed as its share of the bound, per mille,
as the figure ``policy1_dense_share_per_mille``, which the sign-off goal
holds to 980 or more and which does not fail the run. The ends of the
stretch and the difference between the stretch and the whole case each move
a rate by less than 1%. Groups of six and eight span five and seven ticks, so
at a width of 4 ticks only 14 and 22 of their pairs are valid and their
rates lie above the lines of section 2.4.

``make signoff`` rebuilds every level from a clean checkout and runs the
sign-off command, configured in ``signoff/`` for ``csu_part`` and ``csu_top``.
The project's own scripts cover the rest: a scan shift simulation through
every chain of the final netlists, a short four-state simulation in which no control output is
unknown after reset, flat timing and core-clock skew across the hierarchy, a
check of the placed design against the floorplan and scan targets, and the
manufacturability rules report with the reserved-track view. CI runs the
design, bench, coverage and mutant checks, the flow through global placement
of the partition with an equivalence check, and the early sign-off of each
level.

Delayed window of release 2.0
=============================

The delayed window of release 1.2 groups the time-ordered merge of delayed
and prompt copies, a stream of twice the prompt stream's density, so its
record counts on uncorrelated singles do not follow the prompt window's
(design review, row R2-6, and run record R14). Release 2.0 forms one group
for each delayed copy, as the interface specification states in its section
"Delayed grouping of release 2.0". This section gives the reason for that
rule, the operating range over which it is judged, the size of the delayed
window and the architecture chosen for it. The RTL of release 2.0 is not yet
written.

Rule and derivation
-------------------

On uncorrelated singles the prompt stream is a Poisson stream of lambda
singles a tick, with module, energy and address drawn independently for each
single. Let f(s) be the number of prompt records whose first member is s.
Each prompt record has exactly one first member, so the prompt window gives
lambda T E[f(s)] records in T ticks, where s is a single added at a fixed
place, since a Poisson stream seen from one of its singles is the same stream
with that single added. A delayed copy d sees the prompt stream with d added,
and its records are those that f would count for a prompt single at d's place
with d's fields. The delayed window therefore gives the same expectation,
policy by policy, with ``ring_min``, the energies and the ``WINDOW_DEPTH``
closes included.

The argument needs the conditions listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Condition
     - Reason
   * - Order by timestamp, module and address, placed by rank within a
       tick
     - Timestamps are whole ticks. A delayed copy placed first on equal
       timestamps pairs with every prompt single of its tick, where a prompt
       single pairs with about half of them, which adds about
       1/(2 ``window_width`` + 1) of the records under policy 1 (R14). A copy
       placed before the first prompt copy of its tick, in arrival order,
       that is not before it still leaves more same-tick copies after it
       than a prompt single has (design review, row R4-1)
   * - ``delay_offset`` at least ``WINDOW_DEPTH`` x ``window_width``
     - A group spans at most (``WINDOW_DEPTH`` - 1) x ``window_width`` ticks,
       so the single whose copy d is never joins d's group
   * - Other delayed copies kept out of d's group
     - They are not part of the prompt stream
   * - No copy left out
     - A prompt copy left out moves the closes of every delayed group around
       it, and a delayed copy left out takes its records with it
   * - Idle only after a gap of more than ``window_width``
     - A copy released after the root turned idle finds no open group of
       prompt copies, where a prompt single at its place would have joined
       the group before the idle. ``idle_cycles`` must be long enough that
       the root turns idle only across such gaps

Operating range
---------------

The figures assume a timestamp tick of 1 ns. At the full singles rate of
135 M singles/s the prompt window takes one single a core cycle and the
stream holds 0.135 singles a tick. The operating range is a mean of at most
1.08 accepted singles within one window width, which is a window of up to
8 ticks (8 ns) at the full rate, as listed below.

=====================  ===============  ===============  ======================
Singles rate           Window width     Window width     Singles a window
=====================  ===============  ===============  ======================
135 M/s (full)         4 ticks          4 ns             0.54
135 M/s (full)         8 ticks          8 ns             1.08 (upper edge)
33.75 M/s              8 ticks          8 ns             0.27
33.75 M/s              32 ticks         32 ns            1.08 (upper edge)
=====================  ===============  ===============  ======================

Beyond the range the delayed window keeps its rule, but copies are left out
more often, and the statistics run prints those lines without judging them.

At the full rate the delayed merge receives one prompt copy a cycle and, on
average, one released copy, and takes up to two a cycle, so it has no spare
rate. Its backlog is still bounded. By cycle n the prompt window has taken n
singles and n - X(n) copies have been released, where X(n) is the number of
singles within ``delay_offset`` ticks behind the newest one, a stationary
count of mean lambda x ``delay_offset``. The backlog is the largest fall of X
since any earlier cycle, max(X(m) - X(n)) over m <= n, which does not grow
with the run as a random walk would. The prompt-copy FIFO of 16 copies and
the delay buffer's head queue of 8 must cover it, so the full rate needs a
short ``delay_offset``. The statistics run uses ``delay_offset`` = 8 x
``window_width`` (64 ticks at a width of 8, 8.6 singles at the full rate), and
no prompt copy was left out on its judged lines (R16).

Delayed window size
-------------------

A delayed group needs a place in the delayed window only while it can gain a
member. A copy whose next prompt copy lies more than ``window_width`` after it
is judged at its entry, so a burst of copies released across a gap in the
prompt stream takes no place (design review, row R3-1). The share of delayed
copies that find N such groups open at the range's upper edge, at one single
a core cycle and with no limit, is listed below (R16).

======  ==========================  ==========================
N       Width 8 (range's edge)      Width 20 (beyond range)
======  ==========================  ==========================
2       2.12e-01                    5.40e-01
3       1.08e-01                    4.09e-01
4       5.15e-02                    2.99e-01
5       2.36e-02                    2.11e-01
6       1.03e-02                    1.43e-01
7       4.19e-03                    9.40e-02
8       1.61e-03                    5.95e-02
9       5.83e-04                    3.65e-02
10      2.08e-04                    2.16e-02
11      6.56e-05                    1.25e-02
12      2.34e-05                    6.98e-03
Most    13                          22
======  ==========================  ==========================

Each column counts 640,000 delayed copies in 32 blocks, with
``delay_offset`` at 8 x ``window_width``. With 8 places 1.58e-03 of the copies
are left out, and with 9 places 5.75e-04.

``DELAYED_GROUPS`` is the least N for which at most 0.1% of the delayed copies
are left out there, 9. A copy left out is counted in
``group_drops``.

Architecture and cost
---------------------

The candidates are costed from the first synthesis (R01): four more entries
in each window cost 9,711 cells and 1,288 registers, or 1,214 cells and 161
registers an entry with its compares, pair rows and multiple-buffer slot. The
delayed window and its resolver take 7,355 cells in the release build (4,290
and 3,065, scan netlist of R15), and the top's own logic is 42,892 cells
against the size check's bar of 45,000 at synthesis, which leaves 2,108.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Candidate
     - Cost
     - Range
   * - Open delayed groups beside the present window (R14)
     - An open group holds about 124 bits and compares both lanes with its
       copy, taken at 1,000 to 1,300 cells. Sixteen groups add 16,000 to
       20,800 cells, and 17,000 to 22,000 with their record forming, 60,000
       to 65,000 in all
     - Meets it with 16 groups
   * - One evaluator that judges each copy at its place, once its group is
       complete, against the group of prompt copies before it and the next
       seven prompt copies at the head of the prompt-copy FIFO
     - No group limit. Each copy needs 14 pair tests, and policy 2 needs the
       21 pairs among the next seven copies. The merged stream brings two
       copies a cycle at the full rate, so two evaluators are needed: about
       49 pair tests with their sums, against 16 in the present delayed
       window, taken at 9,000 to 13,000 cells beyond it, 52,000 to 56,000
     - Meets it, nothing left out by a group limit
   * - Delayed groups that share the group of prompt copies' entries,
       compares and pair rows
     - Each group keeps only its copy, its size and place, its partner bits
       and three best sums with valid bits (about 120 bits), and compares its
       copy with both lanes. The entries' pair rows and the lanes' sums with
       them serve every group. A group is taken at half an entry to a whole
       one, 600 to 1,200 cells. Nine groups add 5,400 to 10,800 cells,
       48,300 to 53,700 in all
     - Meets it with ``DELAYED_GROUPS`` groups

By these estimates every candidate exceeds the bar (design review, row
R4-5). The third is the cheapest that meets the range, and it keeps the
present delay buffer, prompt-copy FIFO and delayed merge, which take two
copies a cycle. It is chosen. The strip has room for about 5,920 more cells
at the 62% of its window (20.9 um2 a cell), which the third candidate meets
only at the low end of its estimate. Its cells are estimates until the first
synthesis of the release 2.0 RTL. If that synthesis exceeds the bar, the
statistics come first, and ``cells`` stands open in ``signoff/pending`` with
the synthesized figure and this derivation.

The first synthesis of the release 2.0 RTL (run record R17) exceeds the
estimate by about two times. The unit alone takes 27,291 cells and 2,754
registers at the core clock, and the size check counts 57,098 of the top's
own cells, so ``cells`` stands open in ``signoff/pending``. The strip's
bands are then at 69.3% of their free room, and the top does not place at
the fixed outline, which the architecture must meet before release.

The second architecture (R18) drops every place's sums. A place keeps its
copy, its counts and the valid bits of the copy's pairs, and the last
twelve prompt copies stay in a history with the valid bits of their pairs
with the six copies before them. One evaluator takes the oldest closed
group's members from the history over two cycles, finds the copy's best
pair and checks every other pair of the group against it, and a group
without a record frees its place at once. The unit alone then takes 16,670
cells and 2,405 registers, and 17,938 cells and 2,533 registers with the
registers that its timing in the strip needs, and the size check counts
47,120 of the top's own cells against 45,000, so ``cells`` stays open. The
strip's bands are at 70.3% of their free room, and the top places and meets
the clock there within 5% of the period. Since R19 the top is synthesized at
high effort against a core-clock setup uncertainty of 0.6 ns, which shortens
the delayed window's paths of 45 to 50 logic levels. Since R20 each entry of
the prompt-copy FIFO has ten clock gates in place of one (144 gates more),
and the size check counts 46,760 of the top's own cells.

Pipeline and timing
-------------------

A step enters one prompt copy and one delayed copy, in either order, or two
delayed copies of which one can gain no member. In the step's cycle every
open place tests the prompt copy against its newest member and its copy and
records the pair bit, and an entering copy is tested against the group of
prompt copies before it. The places spread over about 1.1 mm of strip, so
every value that they all read comes from registers: the window's own copy
of the configuration, a cycle late, the next prompt copies, registered from
the queue's next state, and the tests of each possible turn of the step's
copy, of which the step only picks one. The evaluator then reads a closed group's members
from the history in one cycle, chooses its records in the next, and the
record forming sends one record a cycle from the oldest place.

The worst setup paths of release 1.2 ran from the delayed merge's lane data
through the close decision to the clock-gate enables of the delayed
resolver's banks, about 6.1 ns of logic and wire over some 1.3 mm of strip.
In release 2.0 the prompt-copy FIFO's heads are registers, so the merge
compares timestamps from registers, and the delayed window's gate enables
follow its step decisions. At placement of the top of R18 every clock-gate
enable meets the clock with 1.09 ns or more, at the slow corner with scan,
clock gates, OCV and uncertainty, and with the registered step values the
top places at +0.41 ns (R18).

Statistics run
--------------

``model/delayed_statistics.py`` compares the delayed window's record count
with the prompt window's on uncorrelated singles for each policy, with
``ring_min`` 4, ``delay_offset`` at 8 x ``window_width``, random modules,
energies, addresses and flags, and ``DELAYED_GROUPS`` places. Its judged
lines are listed below. Two lines beyond the range (a width of 20 at the full
rate, and 0.5 singles a tick) are printed and not judged.

=================  ===============  ============  =================
Rate               Prompt window    Width         Singles a window
=================  ===============  ============  =================
0.135 a tick       every cycle      8 ticks       1.08
0.135 a tick       every cycle      4 ticks       0.54
0.03375 a tick     every 4 cycles   8 ticks       0.27
0.03375 a tick     every 4 cycles   32 ticks      1.08
=================  ===============  ============  =================

Each line runs B = 32 independent blocks of 20,000 singles (6,000 in the
short run of continuous integration). In each block both windows' records are
counted whose first timestamp lies from the first single's timestamp plus
``delay_offset`` up to the last single's, so that both judge singles with
full surroundings, and x_b is the delayed count less the prompt count. With s
the standard deviation of x_b over the blocks (B - 1 in the denominator), a
line passes when the summed difference is within 4 x sqrt(B) x s, which an
unbiased rule misses by chance with a probability of 3.7e-4 a line. A line
also fails with fewer than 2,000 prompt records, with s at 0 and a summed
difference other than 0, or with more than 0.1% of the delayed copies left
out (``delay_drops``, ``copy_drops`` and ``group_drops`` together). The run
fails the rule of release 1.2 on every judged line (R16).
