.. ----------------------------------------------------------------------------
.. r05_top_route.rst : first routed top level
.. ----------------------------------------------------------------------------

R05 Top floorplan, link ports and routing
=========================================

1. Run
------

The top was taken from placement to GDS on the partition's final views
(``make final-top``). The first attempt stopped in global routing with
76.6% of the die over capacity. Three further runs changed the floorplan,
the link-port budgets and the partition abstract. Their figures come from
the flow of commits 1e0cb0c and 4dbf54b.

2. Causes and fixes
-------------------

The partitions stood flush with the north edge. Their pins were buried
under their own obstructions, and no top rows lay north of them, so the
1,328 port buffers and the hold cells of the link inputs landed in the
south strip and were wired across the partitions. A 60.48 um band with rows
now lies above the partitions; soft blockages keep strip logic out of the
band and the channels.

The top has no link_clk register, so the partition's budget from the mean
register arrival asked the top for the partition's own clock latency as
hold (6,534 delay cells). The partition's module-link budget now counts
from its link_clk pin, and the partition pads its own latency (1,161 hold
cells, most near its north edge). The top's link_clk is a balanced tree of
seven buffers in the band, 0.24 ns latency at the fast corner and 1 ps skew
between the partitions. The top has 493 hold cells.

Detailed routing then left two Metal4 spacing faults at ``mod_ready`` pins,
where the router jogged sideways inside a pin next to the abstract's
grown obstruction. The abstract is written without growth and with the pin
shapes cut out of the obstructions; the top routes clean.

3. Figures
----------

The figures of the last two top layouts are listed below. The second is the
current RTL.

==========================================  ================  ================
Figure                                      Older RTL         Current RTL
==========================================  ================  ================
Outline (um)                                4,002 x 2,011     4,002 x 2,011
Global-route overflow                       0                 0
Router violations                           0                 0
Setup WNS slow, final extracted             +0.175 ns         -0.183 ns
Setup WNS slow, sign-off                    -0.156 ns         -0.534 ns
Hold WNS, sign-off (every corner)           +0.047 ns         +0.060 ns
Electrical, sign-off                        19 of 19          15 of 19
Routing and antenna, sign-off               pass              pass
Rules report                                0 breaches        not rerun
==========================================  ================  ================

The sign-off miss on the current RTL runs from ``u_delay_merge.lane_data``
to ``u_delayed_window.s1_partner_data``, about 35 logic levels with two weak
drivers on 0.08 to 0.10 pF, through cells spread over 1.1 mm of the strip.
A capacitance breach (``rebuffer3590/X``, 345.7 fF against 300) appeared in
the same build.
