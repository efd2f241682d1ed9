.. ----------------------------------------------------------------------------
.. runs.rst : table of layout and sign-off runs
.. ----------------------------------------------------------------------------

Runs
====

Each row is one run that decided something, with its record. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates and the limits' uncertainty.
Before the clock tree, clocks are ideal and hold is not yet repaired.

======  =========  ==========  ==========  ========  ========  =========  ========  ===========  ======
Run     Level      Stage       Commit      WNS ns    TNS ns    Hold ns    Overflow  DRC          Area
======  =========  ==========  ==========  ========  ========  =========  ========  ===========  ======
R01     both       synthesis   26f6d7f     +0.01     0.00      n/a        n/a       n/a          cells: part 19,713, top 43,704
R02     csu_part   placement   26f6d7f     -1.02     -3.79     -0.24      n/a       n/a          840 x 1,693 um
R02     csu_part   placement   26f6d7f     +0.61     0.00      -0.32      n/a       n/a          975 x 1,452 um
R03     csu_top    placement   26f6d7f     +0.27     0.00      -0.65      n/a       n/a          4,002 x 2,011 um
R04     csu_part   route       61a0438     +0.394    0.00      +0.073     0         0            965,678 um2 cells
R05     csu_top    route       1e0cb0c     -0.156    -0.568    +0.047     0         0            4,002 x 2,011 um
R05     csu_top    route       4dbf54b     -0.534    -2.609    +0.060     0         0            4,002 x 2,011 um
R06     csu_part   sign-off    7592c66     +0.431    0.00      +0.071     0         0            585,964 um2 cells
R07     csu_part   placement   7592c66     +0.47     0.00      -0.32      n/a       n/a          current RTL, scan stitched
R07     csu_top    placement   7592c66     +0.53     0.00      -0.63      n/a       n/a          current RTL, scan stitched
R08     csu_top    sign-off    e99da2c     -0.554    n/a       n/a        0         0            rtl check could not run
R08     csu_top    sign-off    ddf09c5     -0.0013   -0.0013   +0.05      0         0            4,002 x 2,011 um
R09     csu_part   sign-off    20b1f9e     +0.449    0.00      +0.063     0         0            585,953 um2 cells, PASS
R09     csu_top    sign-off    20b1f9e     +0.101    0.00      +0.070     0         0            DRC clean, pending rows stale
R09     csu_top    ECO         201f7eb     +0.060    0.00      +0.060     0         0            sign-off slack, rebuilt layout
R10     csu_part   sign-off    a0d5cb1     +0.449    0.00      +0.063     0         0            585,953 um2 cells, PASS
R10     csu_top    sign-off    a0d5cb1     +0.060    0.00      +0.060     0         0            4,002 x 2,011 um, PASS
R11     csu_top    sign-off    b8a0dad     +0.074    0.00      +0.065     0         0            4,002 x 2,001 um, 2 slew misses
R11     csu_top    sign-off    ffae709     +0.113    0.00      +0.088     0         n/a          slack and electrical only
R12     csu_part   release     f1f4dd2     +0.449    0.00      +0.063     0         0            release 1.0, PASS
R12     csu_top    release     f1f4dd2     +0.113    0.00      +0.088     0         0            release 1.0, PASS
R13     csu_top    sign-off    f5e5fd9     +0.148    0.00      +0.095     0         0            rebuilt top, port_buffers and record fail
R13     csu_top    sign-off    9e00964     +0.148    0.00      +0.093     0         n/a          port buffers, slack and electrical only
R13     csu_part   sign-off    9e00964     +0.449    0.00      +0.063     0         0            make signoff, clean clone, PASS
R13     csu_top    sign-off    9e00964     +0.148    0.00      +0.093     0         0            make signoff, clean clone, PASS
R13     csu_part   release     001c3f1     +0.449    0.00      +0.063     0         0            release 1.0.1, PASS
R13     csu_top    release     001c3f1     +0.148    0.00      +0.093     0         0            release 1.0.1, PASS
R14     csu_top    model       debe13c     n/a       n/a       n/a        n/a       n/a          delayed grouping statistics, not made
R15     csu_top    placement   751a3c8     +0.41     0.00      -0.61      n/a       n/a          strip plan, HPWL 4.04 m
R15     csu_top    sign-off    751a3c8     +0.091    0.00      +0.099     0         n/a          slack, electrical, power 180.04 mW
R15     csu_part   sign-off    df83ec6     +0.449    0.00      +0.063     0         0            make signoff, clean clone, PASS
R15     csu_top    sign-off    df83ec6     +0.091    0.00      +0.099     0         0            make signoff, clean clone, PASS
R15     csu_part   release     298c566     +0.449    0.00      +0.063     0         0            release 1.2, PASS
R15     csu_top    release     298c566     +0.091    0.00      +0.099     0         0            release 1.2, PASS
R16     csu_top    model       76414c5     n/a       n/a       n/a        n/a       n/a          release 2.0 delayed rule, 12 of 12 lines pass
R17     csu_top    model       4536bfa     n/a       n/a       n/a        n/a       n/a          staged ticks in place order, 12 of 12 lines pass
R17     csu_top    function    3b73e04     n/a       n/a       n/a        n/a       n/a          release 2.0 RTL, bench pass, mutants 24 of 30
R17     csu_top    function    0f8dc35     n/a       n/a       n/a        n/a       n/a          two cases more, mutants 26 of 30, pass
R17     csu_top    synthesis   2a5fe49     n/a       n/a       n/a        n/a       n/a          size 57,098 cells against 45,000
R17     csu_top    placement   2a5fe49     -9.05     n/a       n/a        0.093     n/a          detailed placement failed at 88.1%
R17     csu_part   function    367ff8a     n/a       n/a       n/a        n/a       n/a          main, tie_order catches mutant 16
R18     csu_top    synthesis   c0e6a8e     n/a       n/a       n/a        n/a       n/a          size 49,193 cells against 45,000
R18     csu_top    placement   c0e6a8e     -0.16     n/a       n/a        1 edge    n/a          bands at 70.3%, macros east
R18     csu_top    route       347b791     -1.422    -230.30   +0.046     0         0            delayed window fenced, ECO stops
R18     csu_top    function    fbd8739     n/a       n/a       n/a        n/a       n/a          bench pass, mutants 27 of 30, pass
R18     csu_top    route       4e5e86e     -0.801    -11.98    +0.230     0         0            step values registered, ECO stops
R18     csu_top    sign-off    76b4e8b     -0.122    n/a       +0.100     0         0            ECO on full tracks, 26 groups pass
R19     csu_top    route       9b462a8     -0.210    -7.75     +0.100     0         0            R18 repeated on a new machine
R19     csu_top    synthesis   154ebf1     n/a       n/a       n/a        n/a       n/a          high effort, 0.6 ns: size 46,351 cells
R19     csu_top    route       925126f     -0.105    -1.13     +0.080     0         0            two ECO rounds, rules report fails
R19     csu_top    sign-off    925126f     -0.073    n/a       +0.078     0         n/a          DRC ended for memory, 24 groups pass
R20     csu_top    route       925126f     -0.018    -0.018    +0.069     0         0            strings of buffers removed in the ECO
R20     csu_top    route       c5acb3b     +0.188    0.00      +0.100     0         0            high effort, strip measure misses
R20     csu_top    sign-off    c5acb3b     +0.234    n/a       +0.101     0         n/a          slack and electrical only
R20     csu_top    route       1425625     +0.244    0.00      +0.101     0         0            copy FIFO gates, high effort, rules clean
R20     csu_part   sign-off    c4862d6     +0.449    0.00      +0.063     0         0            make signoff, clean clone, PASS
R20     csu_top    sign-off    c4862d6     +0.266    0.00      +0.101     0         0            make signoff, clean clone, OPEN: cells
R20     csu_part   release     b3774ae     +0.449    0.00      +0.063     0         0            release 2.0, PASS
R20     csu_top    release     b3774ae     +0.266    0.00      +0.101     0         0            release 2.0, FAIL on cells alone
R21     csu_top    function    9e1ee99     n/a       n/a       n/a        n/a       n/a          apb_reload check, mutants 27 of 30, 19 of 20
R21     csu_part   release     92e8cf9     +0.449    0.00      +0.063     0         0            new machine, PASS
R21     csu_top    release     92e8cf9     +0.266    0.00      +0.101     0         0            new machine, FAIL on cells alone
R22     csu_top    function    8f468b1     n/a       n/a       n/a        n/a       n/a          random singles 771 a kcycle, mutants 28 of 30, 20 of 20
R22     csu_top    route       8f468b1     +0.233    0.00      +0.101     0         0            record path, resets, no Metal5 straps in the core grid
R22     csu_part   sign-off    8f468b1     +0.449    0.00      +0.063     0         0            make signoff, PASS
R22     csu_top    sign-off    8f468b1     +0.225    0.00      +0.098     0         0            make signoff, FAIL: rebuilt (views renewed)
R23     csu_top    function    e76c747     n/a       n/a       n/a        n/a       n/a          idle close, crossing data, mutants 28 of 30, 20 of 20
R23     csu_top    placement   366fdb7     -1.84     n/a       n/a        n/a       n/a          step mends and four buffers in turn
R23     csu_top    route       366fdb7     n/a       n/a       n/a        37% >100  n/a          global route failed, not kept
R23     csu_top    placement   a73decf     -0.13     n/a       n/a        n/a       n/a          buffers as a queue, clock tree stopped
R23     csu_top    route       f329769     -0.700    -19.61    +0.094     0         0            step mends alone, 1,000 not yet
R23     csu_top    ECO         f329769     -0.304    -30.82    +0.102     0         0            deep step logic, not kept
R23     csu_top    placement   3097f58     -1.11     n/a       n/a        n/a       n/a          merge drop in the pop loop, not kept
R23     csu_top    placement   8accd30     +0.19     0.00      n/a        n/a       n/a          decisions from registers
R23     csu_top    route       8accd30     +0.23     n/a       n/a        11 edges  n/a          global route stopped, not kept
R23     csu_top    route       e76c747     +0.261    0.00      +0.100     0         0            idle close, crossing data, views renewed
R23     csu_part   sign-off    1787471     +0.449    0.00      +0.063     0         0            make signoff, PASS
R23     csu_top    sign-off    1787471     +0.255    0.00      +0.104     0         0            make signoff, FAIL: stale cells row, 44,776
R24     csu_top    function    9811c77     n/a       n/a       n/a        n/a       n/a          step mends, bench 1,000, mutants 27 of 30
R24     csu_top    placement   e02b0ab     +0.41     n/a       n/a        n/a       n/a          step mends, strip at 81.9%
R24     csu_top    route       e02b0ab     +0.54     n/a       +0.303     1 edge    n/a          CTS core slack; global route stopped
R24     csu_top    route       9811c77     +0.26     n/a       +0.276     65 edges  n/a          CTS core slack; global route stopped
R24     csu_top    route       305e8da     -1.45     -137.62   +0.306     2 edges   0            band 1.10, routability; trial route
R24     csu_top    route       759e714     -0.687    -33.29    +0.281     0         n/a          four buffers in turn, strip at 78.3%
R24     csu_top    ECO         759e714     -0.106    -1.4      n/a        7 edges   n/a          ECO round stopped, not kept
R24     csu_top    ECO         4f4e512     +0.217    0.00      +0.100     0         n/a          policy 1 group queue, strip at 74.1%, not kept
R24     csu_part   sign-off    48456e9     +0.449    0.00      +0.063     0         0            group queue trial, PASS
R24     csu_top    sign-off    48456e9     +0.254    0.00      +0.099     0         0            group queue trial, FAIL: rtl check, not kept
R25     csu_top    function    b7dfb3a     n/a       n/a       n/a        n/a       n/a          policy 1 queues, spare banks as registers, 983
R25     csu_top    route       b7dfb3a     +0.74     n/a       n/a        196%      n/a          window in its own fence, band 1.45, stopped
R25     csu_top    ECO         377ac29     +0.251    0.00      +0.103     0         n/a          window spread over the resolver's band
R25     csu_part   sign-off    58d148c     +0.449    0.00      +0.063     0         0            make signoff, PASS
R25     csu_top    sign-off    58d148c     +0.278    0.00      +0.104     0         0            make signoff, OPEN: cells, goal at the edge
R26     csu_top    synthesis   c305e23     +0.02     0.00      n/a        n/a       n/a          cells: top 49,478, head
R26     csu_top    synthesis   c305e23     +0.09     0.00      n/a        n/a       n/a          cells: top 59,910, step trial patch
R26     csu_top    synthesis   c305e23     +0.01     0.00      n/a        n/a       n/a          cells: top 62,594, trial at R24's sizes
======  =========  ==========  ==========  ========  ========  =========  ========  ===========  ======
