.. ----------------------------------------------------------------------------
.. r02_partition_placement.rst : first placements of the partition
.. ----------------------------------------------------------------------------

R02 Partition placement and setup repair
========================================

1. Run
------

The partition was taken through floorplan and placement at 7.41 ns
(``make place-part``, commit 26f6d7f with the port budgets of the
specification: 4.0 ns on the module links, 4.79 ns out and 3.90 ns in on
the stream). Timing is at the slow corner with scan flops, clock gates, 5%
derates and the limits' uncertainty, with ideal clocks.

2. Failing path
---------------

After detailed placement the worst core path missed by 1.02 ns. It runs
from a write-pointer synchronizer through the Gray-to-binary decode of one
module's pointer, seven two-input XNOR cells in series:

.. code-block:: text

   g_pair[1].u_fifo_read.g_write_sync[27].u_sync.stage[1]/Q   0.72   0.72
   _25903_/Y (sg13g2_xnor2_1)   cap 0.09 pF                   1.20   1.92
   _25904_/Y (sg13g2_xnor2_1)   cap 0.09 pF                   1.46   3.37
   _25905_/Y (sg13g2_xnor2_1)   cap 0.09 pF                   1.51   4.89
   ...
   g_pair[1].u_fifo_read.g_module[3].steps[0]/D                      7.84
   slack (VIOLATED)                                                  -1.02

The logic is seven levels deep. Each hop drives a long wire with a minimum
cell, because the stage repaired only slew and capacitance, not setup.

3. Fix
------

The placement stage now runs setup repair on placement parasitics after
electrical repair, followed by detailed placement again.

4. Figures
----------

The figures before and after the fix are listed below.

==========================  ===========  ==========
Figure                      Before       After
==========================  ===========  ==========
Setup WNS (core_clk)        -1.02 ns     +0.61 ns
Setup TNS                   -3.79 ns     0.00 ns
Hold WNS (ideal clocks)     -0.24 ns     -0.32 ns
Outline                     840 x 1,693  975.36 x 1,451.52 um
==========================  ===========  ==========

The outline also changed between the two runs (record R03). Hold is not
repaired before the clock tree.
