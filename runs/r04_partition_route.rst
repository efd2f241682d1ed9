.. ----------------------------------------------------------------------------
.. r04_partition_route.rst : first routed partition
.. ----------------------------------------------------------------------------

R04 Partition clock tree, routing and first sign-off checks
===========================================================

1. Run
------

The partition was taken from placement through the clock tree, repair at
the slow and fast corners, global and detailed routing, antenna repair,
fill and GDS (``make final-part views-part``, flow of commit 61a0438, placed
netlist from commit 0003061). Sign-off checks were run on that layout one
group at a time.

2. Problems and fixes
---------------------

Global routing first overflowed by 1 to 56 tracks at the corners where the
SRAM pin edges meet the side columns, for example gcell (129.6, 259.2) with
capacity 20 and usage 21. Changing the layer reserves only moved the hot
spot between the eight corners. The fix is a 20 um placement blockage at
both ends of each SRAM pin edge, the platform's reserve above Metal2, a
first global route without timing weights and a full reroute after repair.
The tightest gcell then stood at 112% of its tracks before rip-up, with no
overflow left.

After extraction the hold check into ``u_sram_0l/B_ADDR[7]`` failed by
0.058 ns at the slow corner, where the global-route estimate had given
+0.128 ns. Repair now adds 0.15 ns of hold uncertainty at the SRAM clock
pins, in the repair sessions only. Twenty-four ports had no buffer, which
the electrical check fails; the clock-tree stage buffers every port.

3. Figures
----------

The figures of the final layout are listed below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Clock trees                            core_clk 936 buffers, latency 1.57 to
                                       1.78 ns; link_clk 171 buffers
Trunk nets with the double-spacing     320
rule
Setup WNS, slow / fast (extracted)     +0.394 / +1.797 ns
Hold WNS, slow / fast (extracted)      +0.228 / +0.073 ns
Global-route overflow                  0
Router violations                      0
Antenna violations                     9 on global routes, 0 after repair
Cell area, utilization                 965,678 um2, 68%
=====================================  =====================================

The sign-off checks run on this layout gave the lines below.

.. code-block:: text

   PASS  slack        setup +0.506 ns, hold +0.072 ns, every mode and corner
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed, 6 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  macros       7 of 7 items passed, 17 s
   PASS  lvs          10 of 10 items passed, 222 s
   PASS  power        4 of 4 items passed, 252 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 683 s
   figures: die_area_um2=1.4158e+06 cell_area_um2=5.8061e+05 power_mw=29.876

4. Open
-------

The rules report found three breaches, all on one 2 um Metal3 jog of the
trunk net ``clknet_0__00278_`` at a column mouth. With scan stitching in
the placement the same flow later overflowed one gcell edge by one track.
The density rules were not checked by the DRC run.
