.. ----------------------------------------------------------------------------
.. r01_window_depth.rst : first synthesis and the choice of WINDOW_DEPTH
.. ----------------------------------------------------------------------------

R01 First synthesis and window depth
====================================

1. Run
------

Both levels were synthesized at the slow corner from commit 26f6d7f, with
``WINDOW_DEPTH`` set to 8, 12 and 16 in copies of the package (``make
views-part synth-top`` in a scratch build for each). The partition does not
depend on the depth. The top's own count takes the partition as a black box
and includes buffers, since the synthesis report counts them.

2. Result
---------

The counts are listed against the planned sizes.

=============  ===========  ==========  =========  ===========
Level          Planned      Depth 8     Depth 12   Depth 16
=============  ===========  ==========  =========  ===========
``csu_part``   17,000       19,713      19,713     19,713
``csu_top``    15,000       43,704      53,415     64,318
Top registers                8,874       10,162     11,546
=============  ===========  ==========  =========  ===========

The synthesis estimate met 7.41 ns at every depth (0.01 ns to spare at
depth 8, ``FLOW-040``).

3. Decision
-----------

``WINDOW_DEPTH`` is set to 8, the value nearest the planned size. The
top's own logic is still 2.9 times the planned 15,000 cells. The plan's
estimate left out the storage of the second window, both resolvers with
their multiple buffers and the 16-entry prompt-copy FIFO, which together
hold about 8,900 registers. The sign-off size bar (1.5 times the 30,000-cell
limit, 45,000 cells) is met at depth 8 and missed at 12 and 16. The
partition is 16% over its planned 17,000 cells, mostly registers (6,168,
49 um2 each as the kit's smallest resettable flop).

The reference cases were generated again at depth 8, since the window's
overflow depends on it.
