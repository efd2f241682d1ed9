.. ----------------------------------------------------------------------------
.. r13_release_1_0_1.rst : release 1.0.1, views at sign-off's parasitics
.. ----------------------------------------------------------------------------

R13 Release 1.0.1
=================

1. Cause and fix
----------------

Release 1.0 (R12) extracted the partition's final layout for its hand-off
SPEF and its slow, typical and fast timing models with the technology LEF's
via resistances. Sign-off and the top's ECO stage take the kit's, several
times higher (R11: ``u_part2`` ``str_data[42]`` at 1,277 ohm against 5,425),
so the partition arcs that the top and the chip are timed against were
optimistic. One script, ``flow/parasitics.tcl``, now sets the kit's via
resistances and sign-off's capacitance scale (1.12, 1.0 and 0.88) for every
extraction of the flow at both levels. The partition's layout is unchanged:
its final DEF equals release 1.0's.

The top is built on the partition's timing models, so it was rebuilt. Three
misses followed, each mended in the level that owns it.

* Global routing after the repair left one edge at the west corner of the
  delay-buffer macros' pin edge one track over (24 on 23). The nets from the
  logic to the west turn into the halo band above the pins there, and the
  cells beside the corner took the tracks. The keep-out below the macros now
  reaches 20 um further west (``flow/floorplan_top.tcl``).
* The flat core-clock skew rose to 0.809 ns against 0.6 (partition register
  at 2.027 ns, top register at 2.835 ns). The top's tree is balanced on
  placement estimates, which read it 0.34 ns short of the extracted tree,
  while the branches to the partitions came out only 0.07 ns later. The ECO
  stage now compares, at sign-off's parasitics, each partition's latest
  register, by its model's longest clock tree path, with the top's latest
  flip-flop, and puts buffers beside the driver of the partition's branch
  until they lie within 0.05 ns: three buffers for ``u_part0`` to
  ``u_part2`` and two for ``u_part3``.

  .. code-block:: text

     ECO: u_part1 core_clk 0.446 ns ahead of the level's latest flip-flop
     ECO: 3 buffers ahead of u_part1/core_clk beside clkbuf_leaf_1_core_clk, now -0.028 ns ahead

* Sign-off's electrical check failed on ``link_rst_n``, which reached a gate,
  a repair buffer and a partition pin with no buffer of its own: setup
  repair after the tree had removed the port buffer. The ECO stage now puts
  a buffer beside each switching input port left without one
  (``link_rst_n`` and ``core_rst_n``).

2. Before and after
-------------------

The partition's ten worst boundary arcs of each kind in its slow model are
listed below, at a clock and data slew of 0.1 ns and a load of 10 fF
(``scripts/boundary_arcs.py``, release 1.0's model against release
1.0.1's). Clock-to-output grows by up to 341 ps, because the partition's own
clock tree and its output wires take the higher via resistances. Input
setup changes by -49 to +40 ps.

.. code-block:: text

   Reference point: clock slew 0.1 ns, data slew 0.1 ns, load 10 fF
   input setup                    clock       before ns   after ns  change ps
   mod_valid[0]                   link_clk        2.811      2.848       36.9
   mod_valid[2]                   link_clk        2.790      2.810       20.5
   mod_valid[6]                   link_clk        2.698      2.684      -13.8
   mod_valid[3]                   link_clk        2.504      2.515       10.5
   mod_valid[4]                   link_clk        2.503      2.492      -11.4
   mod_valid[7]                   link_clk        2.497      2.475      -22.1
   mod_valid[5]                   link_clk        2.467      2.456      -11.4
   mod_valid[1]                   link_clk        2.409      2.395      -13.7
   link_rst_n                     link_clk        1.740      1.780       39.7
   mod_data[36]                   link_clk        1.474      1.425      -49.1
   input setup: 287 arcs, largest change +39.7 ps
   clock-to-output                clock       before ns   after ns  change ps
   scan_out[1]                    core_clk        3.335      3.675      340.8
   str_data[35]                   core_clk        3.003      3.250      246.5
   scan_out[2]                    core_clk        2.838      3.128      290.1
   scan_out[0]                    core_clk        2.814      3.037      222.6
   str_data[46]                   core_clk        2.699      2.990      291.0
   str_data[48]                   core_clk        2.694      2.983      288.6
   str_data[34]                   core_clk        2.676      2.879      202.9
   str_data[3]                    core_clk        2.579      2.767      187.3
   str_data[22]                   core_clk        2.571      2.765      194.1
   str_data[39]                   core_clk        2.565      2.753      188.0
   clock-to-output: 78 arcs, largest change +340.8 ps

The sign-off and flat-timing figures of both releases are listed below.

=================================  ===============  ===============
Figure                             Release 1.0      Release 1.0.1
                                   (R12)            (R13)
=================================  ===============  ===============
Partition setup, slow              +0.449 ns        +0.449 ns
Partition hold, fast               +0.063 ns        +0.063 ns
Top setup, slow                    +0.113 ns        +0.148 ns
Top setup, fast                    +1.563 ns        +1.459 ns
Top hold, slow                     +0.324 ns        +0.316 ns
Top hold, fast                     +0.088 ns        +0.093 ns
Flat setup, slow                   +0.419 ns        +0.113 ns
Flat hold, fast                    +0.084 ns        +0.067 ns
Core-clock skew, flat, slow        0.460 ns         0.455 ns
Core-clock skew, flat, fast        0.303 ns         0.220 ns
Top's own cells after synthesis    42,901           42,892
Top wire length                    4.27 m           4.52 m
Top power                          181.3 mW         181.0 mW
=================================  ===============  ===============

The partition's own sign-off figures do not move, because sign-off always
extracted it with the kit's values. The flat setup slack falls to the top's
own worst path (``u_delay_merge.lane_data[97]`` to ``u_delayed_resolve``),
where release 1.0's flat figure was set inside a partition.

3. Runs
-------

``make signoff`` ran on a clean clone of 9e00964 beside the locked limits, in
82.5 minutes: both levels to GDS with the ECO stage, the whole sign-off of
each level with ``--record``, which wrote ``runs/signoff.csv``, and the
project's own scripts. Both levels gave SIGNOFF PASS (``record`` not
applicable while recording). The release commit 001c3f1 adds that record
and the documents to 9e00964 and changes no input of the build.

``make release`` ran on a second clean clone beside the locked limits, in
49 minutes, three of which it stood stopped ahead of its sign-off so that one
sign-off ran at a time. It was cloned at 9e00964 and moved to 001c3f1 while
its build ran, before its sign-off started; the two commits differ in
``runs/``, ``doc/``, the README files and nothing that the build reads. Its
lines are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  lvs          10 of 10 items passed, 327 s
   PASS  drc          3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_singles_per_kcycle=1000 synth_cells=19663
   die_area_um2=1.4158e+06 core_area_um2=1.4158e+06 cell_area_um2=5.8595e+05
   wire_length_um=1.9022e+06 power_mw=28.834 period_ns=7.41
   setup_slack_ns=0.44918 hold_slack_ns=0.062911 timed_endpoints=27450
   exceptions=8 excepted_endpoints=2660 max_delays_ns=47.41
   SIGNOFF PASS csu_part: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 394 s
   PASS  slack        45 of 45 items passed, 395 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  lvs          11 of 11 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_singles_per_kcycle=1000 synth_cells=42892
   die_area_um2=8.009e+06 core_area_um2=8.003e+06 cell_area_um2=1.0491e+06
   wire_length_um=4.5207e+06 power_mw=180.96 period_ns=7.41
   setup_slack_ns=0.14849 hold_slack_ns=0.0925 timed_endpoints=43351
   exceptions=12 excepted_endpoints=5762 max_delays_ns=47.41
   SIGNOFF PASS csu_top: 32 passed; not applicable: frozen, faults

4. Own scripts
--------------

Every own script passed in both runs, and each bad case failed as due. The
lines of the release run are listed below.

.. code-block:: text

   rules csu_part: 0 breaches (clock 0, padding 0, reserved 0)
   rules csu_top: 0 breaches (clock 0, padding 0, reserved 0)
   scan shift: all 4 chains passed
   scan shift: all 20 chains passed
   scan shift: the cut in chain 1 was caught
   reset check: all control outputs known from 100 ns on
   measure csu_part: 0 misses against the plan
   measure csu_top: 0 misses against the plan
   flat func slow: setup 0.113 ns, hold 0.315 ns, core_clk skew 0.455 ns over 29529 flip-flops (limit 0.6)
   flat func fast: setup 1.481 ns, hold 0.067 ns, core_clk skew 0.220 ns over 29529 flip-flops (limit 0.6)
   csu_part_func_slow     setup   0.4671 flow   0.4671  hold   0.3209 flow   0.3209  6 exceptions  passed
   csu_part_func_fast     setup   1.7210 flow   1.7210  hold   0.0676 flow   0.0676  6 exceptions  passed
   csu_part_shift_slow    setup  32.0314 flow  32.0314  hold   0.3209 flow   0.3209  6 exceptions  passed
   csu_part_shift_fast    setup  33.3333 flow  33.3333  hold   0.0676 flow   0.0676  6 exceptions  passed
   csu_top_func_slow      setup   0.1150 flow   0.1150  hold   0.3143 flow   0.3143  10 exceptions  passed
   csu_top_func_fast      setup   1.4583 flow   1.4583  hold   0.0864 flow   0.0864  10 exceptions  passed
   csu_top_shift_slow     setup  21.6341 flow  21.6341  hold   0.3143 flow   0.3143  10 exceptions  passed
   csu_top_shift_fast     setup  24.5290 flow  24.5290  hold   0.0864 flow   0.0864  10 exceptions  passed
   hand-off SDC check caught the bad copy missing_pin.sdc
   hand-off SDC check caught the bad copy no_output_delay.sdc
   hand-off SDC check caught the bad copy unmatched_exception.sdc
   floorplan measure caught the bad floorplan
   floorplan measure caught the 1.990:1 outline

5. Hand-off
-----------

The hand-off folders of the two runs and of the development build hold 30
files each, and their manifests are equal in size and SHA-256 for every
file, GDS included, since the GDS now carries no dates. Some lines of the
release run's manifest are listed below.

.. code-block:: text

   gds/csu_part.gds                         34368552  97e9beb9ab5ac1a03f485b33138d4ffd8f8185afed5dcd5c527371242221087c
   gds/csu_top.gds                         107213866  7508dab5e0c44b5b809e400f15170c4ddb29670e444f7cdb99dcfc5a8f754e37
   lib/csu_part_slow.lib                     1310650  8cdcfcc4866caf5d53f1bf97ffee5d615af38ccf3b91a927d76b78d4672cea59
   spef/csu_part_slow.spef                  46138554  8c8c7949e03600d48d229efee9121bc843127be65f3ea6aeb3688b99779c854e
   sdc/csu_part_func_slow.sdc                 149886  f1161e576c877defae8df527470ab3c8772dc2606f9f1aa32bde031dbfcf5955
   figures/csu_top.txt                          1859  5c58ec0b56bebf3961287e1f88a07f16f6c69d4c76f415bdd72f6ada3efc2f80

6. Pictures
-----------

The top's strip with the placed cells of each main unit coloured, from the
release run (``make release-pictures``), is shown below. Clock-tree and
repair buffers stay grey.

.. image:: pictures/r13_top_strip.png
   :width: 100%
   :alt: top strip of release 1.0.1 with its units marked

7. Not run or left open
-----------------------

The top's DRC took 53 minutes in the ``make signoff`` run, most of it in
the kit's extra rules on one core, and 13 minutes in the release run, as in
R12. The cause of the difference was not looked into. The
equivalence jobs of the mutants (``make equiv-mutants``) were not run; their
results are those of R11. The open items of the README stand, among them
the grouping statistics of the delayed window (R14).
