.. ----------------------------------------------------------------------------
.. r03_outline.rst : partition width for a 2:1 top outline
.. ----------------------------------------------------------------------------

R03 Partition width and the top outline
=======================================

1. Run
------

The first floorplans kept the planned partition width of 840 um and took the
height from the synthesized cell area at 52% utilization. The top was then
floorplanned and placed on the partition's placed views.

2. Problem
----------

With 514,000 um2 of partition cells (scan flops counted) the partition grew
to 840 x 1,693 um. Four of them in a row and a strip for the top's own
881,000 um2 of cells gave a top of 3,460.8 x 2,358.7 um, an aspect ratio of
1.47 against the required 2:1.

3. Fix
------

The partition width is a floorplan setting. With width w and the fixed
area A = 1.42 mm2 at 52%, the top is 4w + 101 um wide, and 2:1 needs a
height of 2w + 50 um that holds the partition and a strip of at least
1.9 mm2 (top cells at 52% beside the two macros and their halos). A width
of 975.36 um (2,032 sites) gives a partition of 975.36 x 1,451.52 um and a
strip of 539 um, and widens the routing columns beside the macros from 59 to
126 um.

4. Figures
----------

The results of ``make place-part views-part place-top`` at commit 26f6d7f
with the new width are listed below.

=============================  =====================  =====================
Figure                         Partition              Top
=============================  =====================  =====================
Outline                        975.36 x 1,451.52 um   4,002.24 x 2,010.96 um
Aspect ratio                                          1.99
Utilization at floorplan       51.9%                  
Utilization after placement    55.7%                  43.1%
Setup WNS after placement      +0.61 ns               +0.27 ns
Setup TNS after placement      0.00 ns                0.00 ns
Hold WNS (ideal clocks)        -0.32 ns               -0.65 ns
=============================  =====================  =====================
