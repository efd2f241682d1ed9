.. ----------------------------------------------------------------------------
.. r08_top_signoff.rst : whole sign-off of the top level
.. ----------------------------------------------------------------------------

R08 Top sign-off
================

1. Run
------

Both levels were built from a clean folder with commit ddf09c5 (``make
final-top views-part``, 2 min 19 s on four threads; the synthesis report
gives 19,667 cells for the partition and 42,702 for the top's own logic),
and the whole sign-off of
``csu_top`` ran on that layout with ``-j 8``. The project's own scripts ran
on the same build.

2. Changes that led to this layout
----------------------------------

A first whole run on commit e99da2c could not run the ``rtl`` check: each
record-queue slot was an element of one array but loaded on its own gated
clock, so the RTL reader kept it as a memory with several write clocks. The
slots are separate registers since ddf09c5. The same run listed
``apb_pready`` as an unlisted constant output, which is now allowed with its
reason, and missed setup by 0.554 ns on the copy-FIFO to delay-merge path.
On ddf09c5 the placement came out differently and the final extracted slack
at the slow corner rose from -0.189 to +0.331 ns.

3. Result
---------

The report's lines are these. The DRC check was still running when this
record was written, 57 minutes into the deck: its back-end rule tables and
three of its six extra rule groups had finished with no violation, and the
front-end and well tables and the other three extra groups had not.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  electrical   19 of 19 items passed, 171 s
   FAIL  slack        44 of 45 items passed, 171 s
         fail setup/func/slow_1p08V_125C: -0.001322 ns, u_copy_fifo.read_ptr[1]
         to u_delay_merge.lane_data[107]; 1 of 19613 endpoints miss
   OPEN  bench        14 of 16 items passed, 260 s
   PASS  routing      6 of 6 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 540 s
   PASS  power        5 of 5 items passed, 586 s
   ERROR lvs          11 of 12 items passed, 607 s
         error inside/csu_part: nothing shows that this macro is clean
   OPEN  gatesim      18 of 22 items passed, 629 s
   PASS  clocks       16 of 16 items passed, 639 s
   PASS  ir           2 of 2 items passed, 655 s

The ``lvs`` error follows from the partition's open sign-off: the top takes
nothing inside an unsigned block as clean. Bench, gate-level, coverage and
mutant items are the two ts_wrap runs listed open.

4. Own scripts
--------------

The project's scripts on the same build gave the results below.

=======================  ===============================================
Script                   Result
=======================  ===============================================
Rules report, top        0 breaches (536 core_clk trunk nets)
Rules report, partition  3 breaches, one Metal4 jog of default width on
                         trunk net clknet_7_82__f_core_clk
Floorplan measure        0 misses (channels 20.16 um, pin edges, order)
Scan shift, both levels  all 4 and all 20 chains pass
Reset four-state check   all control outputs known from 100 ns on
Flat timing              fails: setup -0.486 ns at ``coinc_data[68]``
                         and hold -1.447 ns at ``u_record_out.ready_q``
                         from ``coinc_ready`` (slow), core_clk
                         launch-to-capture skew 1.08 ns (func, slow)
                         against 0.6 ns, 576 drivers without parasitics
=======================  ===============================================

Both flat slack misses lie on port paths, where the script counts the port
delays from the ideal clock edge; sign-off's own port timing, which counts
them from the mean register arrival, passes. The skew figure is the
script's own measure across both levels and stays open: the partition's tree
has 1.40 ns of latency at the slow corner (R06), and the top's tree is not
built to match it.
