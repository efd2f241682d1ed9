.. ----------------------------------------------------------------------------
.. r16_delayed_rule.rst : release 2.0 delayed grouping, model and statistics
.. ----------------------------------------------------------------------------

R16 Delayed grouping of release 2.0
===================================

1. Run
------

Release 2.0 changes the delayed window so that it forms one group for each
delayed copy, as the prompt window would form it around a prompt single at
the copy's place (interface specification, section 10). The rule, the
operating range, the window's size and its architecture were written into
the specifications, reviewed from the requirements and the changed
specifications alone (design review, rows R4-1 to R4-9), fixed, and then
put into the reference model beside the rule of release 1.2. The model's
statistics run became a project check (``make statistics-short`` and
``make statistics-bad`` in ``make check``, ``make statistics`` after
sign-off). The runs below were made at commit 76414c5 on four threads.

2. Occupancy and size
---------------------

The occupancy run (``delayed_statistics.py --occupancy``) counted the groups
that can still gain a member, found open by each of 640,000 delayed copies at
the range's upper edge at one single a core cycle, with no limit. The share
for each N is in the specification (section 9.3). Nine places leave out
5.75e-04 of the copies, eight 1.58e-03, so ``DELAYED_GROUPS`` is 9, and the
model's constant equals it.

.. code-block:: text

   8           1.61e-03    5.95e-02
   9           5.83e-04    3.65e-02
   most              13          22
   width 8 with  8 groups: left out 0/0/1011 (delay/copy/group) of 640,000 copies, 1.580e-03, margin -371 copies, -8.8 s
   width 8 with  9 groups: left out 0/0/368 (delay/copy/group) of 640,000 copies, 5.750e-04, margin +272 copies, +10.6 s
   summary: least DELAYED_GROUPS 9, model 9, equal, 32 s with 4 jobs


3. Statistics
-------------

Each line compares the delayed window's record count with the prompt
window's over 32 independent blocks. The bound is four times the blocks'
standard deviation times the square root of the block count, on the summed
difference, and a line also fails with fewer than 2,000 prompt records or
with more than 0.1% of the copies left out. The full run with the release
2.0 rule is listed first, then the upper edge's lines and the summary of the
same run with the rule of release 1.2.

.. code-block:: text

   policy 0  rate 0.1350  width  8  offset  64  1.08 a window  prompt   36397  delayed   36918  diff   +521  bound   1182  left out 0/0/431 (0.067%)  PASS
   policy 1  rate 0.1350  width  8  offset  64  1.08 a window  prompt  546406  delayed  545865  diff   -541  bound   3210  left out 0/0/431 (0.067%)  PASS
   policy 2  rate 0.1350  width  8  offset  64  1.08 a window  prompt  133905  delayed  134377  diff   +472  bound   1509  left out 0/0/431 (0.067%)  PASS
   policy 0  rate 0.1350  width  4  offset  32  0.54 a window  prompt   68043  delayed   68333  diff   +290  bound   1795  left out 0/0/1 (0.000%)  PASS
   policy 1  rate 0.1350  width  4  offset  32  0.54 a window  prompt  302206  delayed  302481  diff   +275  bound   3129  left out 0/0/1 (0.000%)  PASS
   policy 2  rate 0.1350  width  4  offset  32  0.54 a window  prompt  138319  delayed  138878  diff   +559  bound   1971  left out 0/0/1 (0.000%)  PASS
   policy 0  rate 0.0338  width  8  offset  64  0.27 a window  prompt   70440  delayed   70141  diff   -299  bound   1140  left out 0/0/0 (0.000%)  PASS
   policy 1  rate 0.0338  width  8  offset  64  0.27 a window  prompt  143421  delayed  143272  diff   -149  bound   1853  left out 0/0/0 (0.000%)  PASS
   policy 2  rate 0.0338  width  8  offset  64  0.27 a window  prompt   99329  delayed   98916  diff   -413  bound   1419  left out 0/0/0 (0.000%)  PASS
   policy 0  rate 0.0338  width 32  offset 256  1.08 a window  prompt   38733  delayed   38253  diff   -480  bound   1301  left out 0/0/287 (0.045%)  PASS
   policy 1  rate 0.0338  width 32  offset 256  1.08 a window  prompt  528179  delayed  527176  diff  -1003  bound   4463  left out 0/0/287 (0.045%)  PASS
   policy 2  rate 0.0338  width 32  offset 256  1.08 a window  prompt  135824  delayed  135271  diff   -553  bound   1610  left out 0/0/287 (0.045%)  PASS
   summary: 12 PASS, 0 failed of 12 judged lines, rule inserted, 114 s with 4 jobs

.. code-block:: text

   policy 0  rate 0.1350  width  8  offset  64  1.08 a window  prompt   36397  delayed    4463  diff -31934  bound    789  left out 0/0/0 (0.000%)  FAIL
   policy 1  rate 0.1350  width  8  offset  64  1.08 a window  prompt  546406  delayed  481784  diff -64622  bound   2774  left out 0/0/0 (0.000%)  FAIL
   policy 2  rate 0.1350  width  8  offset  64  1.08 a window  prompt  133905  delayed  158634  diff +24729  bound    873  left out 0/0/0 (0.000%)  FAIL
   summary: 0 PASS, 12 failed of 12 judged lines, rule merged, 72 s with 4 jobs

The rule of release 1.2 gives 12% to 53% of the prompt count under policy 0
and 13% to 19% more under policy 2 on the judged lines. With the new rule
the differences lie within 1.5% of the prompt count and within their
bounds. The groups left out at the upper edges (0.067% and 0.045%) are the
main cause of the negative differences under policy 1 there.


4. Not run or left open
-----------------------

No RTL, testbench case, synthesis or layout of release 2.0 was made. The
cost of the chosen architecture is an estimate from R01 and exceeds the
size check's bar (design review, row R4-5). The model has no record path,
so the hold of places held by closed groups (row R4-2) and the restart's
wait are not modelled. The statistics blocks hold no idle spell, restart or
link reset. The model's self-tests cover those cases directed.
