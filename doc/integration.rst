=================================
Normanton-CSU integration notes
=================================

.. sectnum::
   :suffix: .

Block
=====

Normanton-CSU is delivered as one hard block, ``csu_top``, with its four
``csu_part`` instances merged into it. It is built on IHP SG13G2 and timed at
the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C) corners. The port list and protocols are given in the Normanton-CSU
interface specification (section 2). Every built figure below names its run
record: R22 for the layout of the head, and R13 where the figure did not
change (the partition, the outline and the pins).

Outline and pins
================

Outline
-------

The outline of ``csu_top`` is 4,002.24 x 2,001.12 um, exactly 2:1, with its
origin at the lower left corner (R13). The partitions stand in R0 below a
north band of 65.76 um, with their origins at the places listed below.

===========  ==============  ==============  ==========================
Instance     x (um)          y (um)          Outline (um)
===========  ==============  ==============  ==========================
``u_part0``  20.16           483.84          975.36 x 1,451.52
``u_part1``  1,015.68        483.84          975.36 x 1,451.52
``u_part2``  2,011.20        483.84          975.36 x 1,451.52
``u_part3``  3,006.72        483.84          975.36 x 1,451.52
===========  ==============  ==============  ==========================

Signal pins
-----------

Every signal pin is a 0.20 x 0.72 um rectangle at the edge, on Metal4 on
the north and south edges and on Metal3 on the east and west edges. No pin is
on Metal5. The pins of ``csu_top`` are listed by edge, with the first and
last pin as the abstract places them. A position is the pin centre measured
from the origin, in x on the north and south edges and in y on the east and
west edges.

=======  =====  ======  ===========================  ===========================
Edge     Pins   Layer   First pin                    Last pin
=======  =====  ======  ===========================  ===========================
North    1,090  Metal4  ``mod_data[0]`` 33.60 um     ``mod_ready[31]`` 3,968.64 um
East     130    Metal3  ``coinc_valid`` 30.24 um     ``coinc_data[127]`` 401.94 um
West     83     Metal3  ``pclk`` 30.24 um            ``apb_pslverr`` 266.28 um
South    44     Metal4  ``scan_in[0]`` 1,939.20 um   ``scan_out[19]`` 2,063.04 um
=======  =====  ======  ===========================  ===========================

On the north edge each module has its 34 pins together at 2.88 um
(``mod_data`` low bit first, then ``mod_valid`` and ``mod_ready``), modules 0
to 31 west to east, each straight above the matching partition pin.
``link_clk`` (2,000.16 um) and ``link_rst_n`` (2,002.08 um) stand in the
channel between ``u_part1`` and ``u_part2``. The east edge holds
``coinc_valid``, ``coinc_ready`` and ``coinc_data[0]`` to ``[127]`` from
south to north. The west edge holds ``pclk``, ``presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` from south to north. Pins
on these two edges sit on the 0.42 um Metal3 tracks, 2.52 or 2.94 um apart.
The south edge holds ``scan_in[0]`` to ``[19]``, ``scan_en``,
``test_mode``, ``core_clk`` (2,002.56 um), ``core_rst_n`` and
``scan_out[0]`` to ``[19]`` at 2.88 um from west to east.

The partition's own abstract has pins on its north and south edges only, as
listed below, in the partition's coordinates.

=======  =====  ======  ==================================  ===========================
Edge     Pins   Layer   First pin                           Last pin
=======  =====  ======  ==================================  ===========================
North    274    Metal4  ``mod_data[0]`` 13.44 um            ``mod_ready[7]`` 961.92 um
South    95     Metal4  ``cfg_idle_cycles[0]`` 352.32 um    ``str_data[63]`` 623.04 um
=======  =====  ======  ==================================  ===========================

The north edge repeats the top's module order, 121.92 um a module, with
``link_clk`` (486.72 um) and ``link_rst_n`` (488.64 um) between modules 3
and 4. The south edge holds ``cfg_idle_cycles``, ``scan_en``,
``test_mode``, ``scan_in``, ``core_clk`` (415.68 um), ``core_rst_n``,
``scan_out``, ``str_ready``, ``str_valid``, ``str_idle`` and ``str_data``
at 2.88 um from west to east.

Supply pins
-----------

The supply pins of both levels are listed below (R13).

============  =========  =========  ================================================
Level         Pin        Layer      Shapes
============  =========  =========  ================================================
``csu_top``   ``VDD``    TopMetal2  33 straps, 6 um wide, east-west over the whole
                                    width, every 60.48 um from y = 32.00 um
``csu_top``   ``VSS``    TopMetal2  33 straps, 6 um wide, east-west over the whole
                                    width, every 60.48 um from y = 20.00 um
``csu_part``  ``VDD``    TopMetal1  10 straps, 4 um wide, north-south over the whole
                                    height, every 100.8 um from x = 27.00 um
``csu_part``  ``VSS``    TopMetal1  10 straps, 4 um wide, north-south over the whole
                                    height, every 100.8 um from x = 15.00 um
============  =========  =========  ================================================

The chip's grid connects to the top's TopMetal2 straps, which reach the east
and west edges. The partitions' TopMetal1 straps are joined to the top's
TopMetal2 inside the block, and the memories' supplies are joined to ``VDD``
and ``VSS`` inside their level.

Reserved Metal5 tracks
======================

One Metal5 track in four is kept for chip-level routes over the whole
outline, partitions included. The reserved tracks run east-west, 0.20 um
wide, centred at every multiple of 1.68 um in y from the lower edge. Neither
level's own wires nor power straps use them. The partitions' origins stand
on the 15.12 um grid (9 x 1.68 um), so their reserved tracks fall on the
top's.

Each level comes with a reserved-track view, a LEF file that holds one
macro of class ``COVER`` with the level's size and an ``OBS`` shape on
Metal5 for every reserved track. Its contents are listed below (R13).

=============================  =====================  =======================  ======
File                           Macro                  Size (um)                Tracks
=============================  =====================  =======================  ======
``lef/csu_top_reserved.lef``   ``csu_top_reserved``   4,002.24 x 2,001.12      1,192
``lef/csu_part_reserved.lef``  ``csu_part_reserved``  975.36 x 1,451.52        865
=============================  =====================  =======================  ======

The view is read after the technology LEF, and its macro is placed as a
fixed cover instance at the origin and in the orientation of the block
instance, for example ``- u_csu_reserved csu_top_reserved + COVER ( X Y ) N
;`` in the chip's DEF. The chip's router then keeps its own wires off the
reserved tracks. Because the partitions are merged into ``csu_top``, the
chip needs only ``csu_top_reserved.lef``. The partition's view serves where
``csu_part`` is placed on its own. A shape that meets the lower or upper
edge is cut at the outline.

Power
=====

Sign-off measures the static IR drop of each level from its own supply pins,
held ideal, as a share of the 1.2 V nominal supply. The two levels' drops add
within the block, and each level may take 1.5%. The drops of the release
build are listed below. The chip's own drop to the top's TopMetal2 straps
comes on top of their sum, at most 0.56% on ``VDD`` and 0.50% on ``VSS``.

============  =====================  =====================  ========  ======
Level         ``VDD``                ``VSS``                Share     Run
============  =====================  =====================  ========  ======
``csu_part``  0.31% (3.74 mV)        0.27% (3.25 mV)        1.5%      R13
``csu_top``   0.25% (2.94 mV)        0.23% (2.81 mV)        1.5%      R22
============  =====================  =====================  ========  ======

Clocks
======

Clock entry points
------------------

The clocks are asynchronous to each other and enter as listed below.

==============  ========  ===================================  ==================================
Clock           Rate      ``csu_top`` pin                      Serves
==============  ========  ===================================  ==================================
``core_clk``    135 MHz   South edge, 2,002.56 um, Metal4      Core logic of both levels, the
                                                               coincidence output
``link_clk``    125 MHz   North edge, 2,000.16 um, Metal4      Module links in the partitions
``pclk``        40 MHz    West edge, 30.24 um, Metal3          APB block
==============  ========  ===================================  ==================================

Insertion delay
---------------

The insertion delays of the built trees are listed below as the least, mean
and greatest arrival of the rising edge at the register and memory clock
pins, in ns. ``make integration-figures`` writes them from the final layout
of each level into ``build/handoff/figures``, one corner a session, with the
level's extracted parasitics, the corner's libraries and the level's
constraints, and without the 5% timing derates (R22). A partition register
is clocked at the sum of the top's arrival at the partition pin and the
partition's own insertion delay. The top has no ``link_clk`` register of its
own. The top's tree is balanced so that the partitions' latest registers
meet the top's latest flip-flops (Normanton-CSU specification, section 5).

==============  ===============================  =====================  =====================  =====================
Clock           From, to                         Slow                   Typical                Fast
==============  ===============================  =====================  =====================  =====================
``core_clk``    top pin, top registers           2.182 / 2.271 / 2.361  1.378 / 1.442 / 1.508  0.930 / 0.982 / 1.033
``core_clk``    top pin, partition pins          0.685 / 0.736 / 0.818  0.440 / 0.475 / 0.521  0.304 / 0.329 / 0.358
``core_clk``    partition pin, its registers     1.020 / 1.417 / 1.668  0.644 / 0.923 / 1.077  0.435 / 0.637 / 0.734
``link_clk``    top pin, partition pins          0.549 / 0.550 / 0.551  0.360 / 0.361 / 0.361  0.252 / 0.253 / 0.253
``link_clk``    partition pin, its registers     0.964 / 1.028 / 1.414  0.611 / 0.646 / 0.922  0.409 / 0.431 / 0.631
``pclk``        top pin, top registers           0.797 / 0.806 / 0.815  0.506 / 0.513 / 0.518  0.335 / 0.341 / 0.346
==============  ===============================  =====================  =====================  =====================

Across both levels the ``core_clk`` arrivals at all 30,529 flip-flops
spread over 0.519 ns at the slow corner and 0.203 ns at the fast corner
against a limit of 0.6 ns, as the flat timing measures it (R22). Sign-off
takes each pin midway between its early and late arrival with the derates,
on its own extraction, and the port budgets of section 6 count from these
means in sign-off.

Port budgets
============

The block's timing assumes the outside delays listed below. They are
derived in the Normanton-CSU specification (section 6). The budgets of
``coinc_*`` and ``apb_*`` count from the clock arrival at a reference
register, the one nearest the mean arrival of its clock in the built tree,
and those of the module links count from the ``link_clk`` pin, because the
top has no ``link_clk`` register. The hand-off constraints state them with
the reference register resolved.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 20 22

   * - Ports
     - Clock
     - Outside delay
     - Counted from
     - Hand-off SDC
   * - ``mod_data``, ``mod_valid`` (in), ``mod_ready`` (out)
     - ``link_clk``
     - 3.6 ns
     - ``link_clk`` pin
     - ``csu_top_func_*.sdc``
   * - ``coinc_data``, ``coinc_valid`` (out), ``coinc_ready`` (in)
     - ``core_clk``
     - 4.8 ns
     - reference register
     - ``csu_top_func_*.sdc``
   * - ``apb_*`` (in and out)
     - ``pclk``
     - 12.5 ns
     - reference register
     - ``csu_top_func_*.sdc``
   * - ``scan_in``, ``scan_out`` of the ``core_clk`` chains
     - ``core_clk``
     - 3.0 ns
     - reference register
     - ``csu_top_shift_*.sdc``
   * - ``scan_in``, ``scan_out`` [3], [7], [11], [15]
     - ``link_clk``
     - 3.6 ns
     - ``link_clk`` pin
     - ``csu_top_shift_*.sdc``
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - 12.5 ns
     - reference register
     - ``csu_top_shift_*.sdc``

Every file of a level holds every budget, and the last column names the
files of the mode in which the budget matters, one for the slow and one for
the fast corner. Every minimum delay is 0 ns. Every
input is driven by ``sg13g2_buf_4`` and every output carries 10 fF. The setup
uncertainty is 3% of the period and the hold uncertainty 50 ps. In the shift mode every clock runs at 40 ns with
1.2 ns of setup uncertainty, and the functional budgets stay in force.

The partition's own budgets are in ``csu_part_func_*.sdc`` and
``csu_part_shift_*.sdc``: 4.0 ns on the module links from its ``link_clk`` pin,
4.79 ns on ``str_data``, ``str_valid`` and ``str_idle``, 3.90 ns on
``str_ready`` and ``cfg_idle_cycles``, and 3.0 ns and 3.6 ns on its core and
link scan chains.

Resets and test mode
====================

Each domain has its own active-low reset (``core_rst_n``, ``link_rst_n``,
``presetn``), asserted asynchronously and released inside the block through a
synchronizer. ``link_rst_n`` must also reset the module senders, because the
link framing rests on both ends leaving reset together. The minimum reset
lengths and what each reset clears are given in the interface specification
(section 7).

In functional operation ``scan_en`` and ``test_mode`` are tied to 0. Scan
shift runs at 25 MHz at most on every clock, with 20 chains from
``scan_in[n]`` to ``scan_out[n]``. In test mode the reset synchronizers pass
the port resets straight through. After ``test_mode`` returns to 0, all three
resets must be asserted before functional use.

Hand-off views
==============

``make handoff`` collects the views from the final layouts into
``build/handoff/``. The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Content
   * - ``gds/csu_top.gds``
     - Layout of ``csu_top`` with the partitions merged
   * - ``gds/csu_part.gds``
     - Layout of ``csu_part``
   * - ``lef/csu_top.lef``, ``lef/csu_part.lef``
     - Abstracts with pins, supply pins and obstructions
   * - ``lef/csu_top_reserved.lef``, ``lef/csu_part_reserved.lef``
     - Reserved-track views (section 3)
   * - ``lib/csu_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of ``csu_top``, built only
   * - ``lib/csu_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of ``csu_part``
   * - ``netlist/csu_top.v``, ``netlist/csu_part.v``
     - Final netlists
   * - ``spef/csu_top_slow.spef``, ``_fast.spef``
     - Extracted parasitics of ``csu_top``
   * - ``spef/csu_part_slow.spef``, ``_fast.spef``
     - Extracted parasitics of ``csu_part``
   * - ``sdc/csu_top_{func,shift}_{slow,fast}.sdc``
     - Constraints of ``csu_top``, one file a mode and corner
   * - ``sdc/csu_part_{func,shift}_{slow,fast}.sdc``
     - Constraints of ``csu_part``, one file a mode and corner
   * - ``rules/csu_top.rpt``, ``rules/csu_part.rpt``
     - Manufacturability rules reports of the routed layouts
   * - ``manifest.txt``
     - Size and SHA-256 of every other file

Each constraint file is written in a plain OpenSTA session on the final
netlist and SPEF of its level, one mode and corner a session, with every
budget resolved against the built clock tree: a number, or a number against
the reference register that sign-off picks at that corner. Each exception
keeps its written reason as a comment. ``make check-handoff-sdc`` loads each
file on its own with the hand-off netlist, Liberty and SPEF. It reads the
exceptions after the other constraints and fails on one that matches no
path, and it fails on an unconstrained endpoint, on a name that matches
nothing and on worst slack more than 5 ps from that of the project
constraints in the same session. Endpoints that only a path delay times (the
port resets into their synchronizers) are listed apart and not counted as
constrained: none in the partition's func files, 2 in its shift files and 9
in each of the top's (R13). The router of the flow times an output budget
against its reference register as against a capture clock, from the
early arrival with reconvergence credit for setup and from the late arrival
less that credit for hold. OpenSTA and sign-off take the reference
register's arrival on the data path's own side, without credit. The flow's
own reports therefore read such port paths worse by the derate spread on the
reference register's unshared tree, for setup and hold alike: 95 ps in the
partition and 148 ps in the top at the slow corner (R13 layouts, checked in
R15). No setting of the router changes which arrival it takes.

The SPEF files of both levels are extracted once with the nominal rules and
the kit's via resistances, as sign-off extracts. The capacitance of the slow
and fast files is scaled by 1.12 and 0.88 through their ``*C_UNIT`` line,
which a reader must apply. The timing models are written from the same
extraction at each corner, the typical one unscaled.

Copies of the abstracts, the reserved-track views, the partition's timing
models and the constraint files are committed under ``views/``, and each
level's sign-off holds them equal to the files just built. The top's timing
models, about 4.7 MB each, are built only. Each timing model is written in a
session with its corner alone, from constraints without the driving cells of
the ports. The top's models take the partition as its own models give it, so
paths inside the partitions enter them only as arcs at the partition pins.

Copies of the abstracts, the reserved-track views, the partition's timing
models and the hand-off constraints are committed under ``views/`` in the
repository. The top's timing models (about 4.7 MB each) are built only.
