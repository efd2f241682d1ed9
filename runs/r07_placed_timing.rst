.. ----------------------------------------------------------------------------
.. r07_placed_timing.rst : placed timing of both levels on the current RTL
.. ----------------------------------------------------------------------------

R07 Placed timing on the current RTL
====================================

1. Run
------

Both levels were built from a clean folder through placement with the RTL,
constraints and flow of commit 7592c66 (``make final-top`` in a scratch
build, read after its placement stage). Timing is at the slow corner with
scan flops stitched, clock gates, 5% derates and the limits' uncertainty,
on placement parasitics and ideal clocks.

2. Figures
----------

The figures after global placement and after repair and detailed placement
are listed below.

==============================  ===========  ===========
Figure                          csu_part     csu_top
==============================  ===========  ===========
WNS after global placement      +0.17 ns     -2.11 ns
WNS after repair, detailed      +0.47 ns     +0.53 ns
TNS after repair                0.00 ns      0.00 ns
Hold WNS (ideal clocks)         -0.32 ns     -0.63 ns
==============================  ===========  ===========

Both levels meet the placed target (no core WNS worse than -0.37 ns). The
top's global-placement miss comes from the delayed window and the strip
wires before repair. Hold is repaired after the clock tree.
