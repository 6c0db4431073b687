Launch test of the link (review item L2, runs h18 and h19)
==========================================================

The link's launch test of the RTL freeze at 6759a8e stopped a launch whenever port 1 had a waiting first departure in the cycle of the launch, and at a launch port 1 kept only a make-up of slice 2 or 3. A launch claims port 1's pick two cycles later, so the test looked at the wrong cycle (review item L2). The new test looks at what port 1 will want in the claimed cycle (the plan, Launch test), and pair A leaves port 0's candidates in the cycle of a launch, so that the ports share slice 1 and B as in any other cycle.

Trace
-----

The named load of L2 (slices 0, 4 and 6 at four, slice 3 at one) does not fail with the old test: from a common start and from 40 random lane starts, every slice took 1.000 quads a cycle, port 0 was busy in 400 and port 1 in 250 of 400 cycles, so the link carried its half warp a cycle. The harness's traced case does fail. In column_with_slice1_at_two (lanes 4, 2, 4, 0, 2, 0, 4, 0) started at cycles 0, 7, 4, 2, 6, 2, 7 and 1, port 0 takes slice 0 and A in turn, and port 1 must take slice 2 every other cycle, slice 1 three times and the link three times in 12 cycles. The old test stopped the launch in the cycle in which slice 1 waited, although slice 1 left in that cycle and port 1 had nothing two cycles later. The next launch came in a cycle with no first departure on port 1, which then stayed idle, so every 12 cycles port 1 lost one cycle and slices 0 and 6 fell to 0.917 and 0.920. With the new test they take 1.000.

Candidate tests
---------------

Each candidate ran in the load harness (``make harness``, seed 11) on a copy of the choice. Draws below 0.97 quads a cycle of the 1,000 of each kind, and the share of the column kind:

=========================================================================  ===========  =========  =====  =====  ======
Launch stopped by                                                          Every cycle  Full load  Named  Total  Column
=========================================================================  ===========  =========  =====  =====  ======
any waiting first departure of port 1 (freeze 6759a8e, run h12)            2            17         5      24     45.3%
the same, with A left out of port 0 at a launch                            2            14         5      21     --
slice 2 or 3 waiting                                                       3            21         18     42     26.6%
slice 2 or 3 waiting after a departure at the last edge or with a warp     5            20         29     54     24.7%
  behind
slice 2 or 3 waiting, slice 1 or B waiting with a warp behind              3            17         17     37     26.5%
the same, or slice 1 or B waiting after a departure at the last edge       3            11         19     33     28.6%
slice 2 or 3 waiting or holding a refused warp, slice 1 or B waiting with  0            7          13     20     35.3%
  a warp behind
slice 2, 3 or B waiting, slice 2 or 3 holding a refused warp, slice 1      0            8          6      14     43.3%
  waiting with a warp behind (built, run h18)
=========================================================================  ===========  =========  =====  =====  ======

Tests that let more launches through take the column's excess better (column share 25 to 29% against 45%) but claim port 1 in cycles that slices 2 and 3 need: in slices_3_and_4_at_four slice 3 at four fell to 0.945 to 0.968 in 9 to 20 named draws, because a launch made while slice 3 had a refused warp waiting claimed the cycle in which that warp stood (draw 187: 50 of slice 3's 73 waits fell on claimed cycles, against 34 of 47 with the old test). Stopping a launch on that refused warp as well protects slice 3, but a head of pair B that no longer stopped a launch then cost slice 4 its cycles: slice 4 fell to 0.938 to 0.968 in slices_3_and_4_at_four on four of the five dispatch runs' seeds, which pass with the old test. Pair B has two slices behind one source, so when one leaves the other's head often stands at once, and a B head stops a launch again in the built test. Only a first departure of slice 1 with nothing behind it no longer does.

Results
-------

h18 and h19 are the built RTL at seeds 11 and 23, 1,000 draws of each kind, against h12 and h17 on the freeze at 6759a8e (``dispatch_harness.rst``; h13 to h17 ran only the three bound kinds). Lowest slice rate and share of draws below 0.97:

====  ==============  ==============  ==============  ==============  ==============  ==============
Run   Every cycle     Full load       Named           On average      Column          Oversubscribed
====  ==============  ==============  ==============  ==============  ==============  ==============
h12   0.750, 0.2%     0.682, 1.7%     0.875, 0.5%     0.680, 11.3%    0.662, 45.3%    0.375, 100.0%
h18   0.973, 0.0%     0.875, 0.8%     0.875, 0.6%     0.885, 10.7%    0.838, 43.3%    0.478, 100.0%
h19   0.958, 0.1%     0.938, 0.6%     0.875, 0.9%     0.900, 12.5%    0.825, 44.0%    0.490, 100.0%
====  ==============  ==============  ==============  ==============  ==============  ==============

Bound misses (every cycle, full load, named): h12 2 + 17 + 5 = 24 and h18 0 + 8 + 6 = 14 at seed 11; h17 0 + 10 + 7 = 17 and h19 1 + 6 + 9 = 16 at seed 23. Port 0 idle in the column draws: h12 3,887 cycles in 549 draws, h18 3,636 in 560, h19 3,211 in 551. Worst wait from a handover at the slices' pins, over every kind, 17 cycles in h18 and h19 (h12 17). No check of the bench failed in any draw.

Every remaining bound miss is on a slice of one entry at four invocations a quad: of the 30, 24 are slice 4 (heavy_4_and_5 and slices_3_and_4_at_four among the named, most full-load draws and the one every-cycle draw), 3 slice 0, and one each slices 2 and 3 together, slice 2 with slice 4, and slice 5. The lowest rates of the every-cycle and full-load kinds rose from 0.682 and 0.750 to 0.875 and above: the six full-load draws of h12 with slice 2 or 3 at 0.55 to 0.69 now pass, and one (lanes 4, 0, 4, 4, 3, 1, 0, 0) holds slices 2 and 3 at 0.875.

Bench
-----

New cases, in the make-up run (which CI runs with the pins) and in the dispatch run:

==================================  ==========================  ======================  ======================  =======
Case                                Lanes                       Starts                  Freeze 6759a8e          Built
==================================  ==========================  ======================  ======================  =======
link_with_slice3_at_one             4 0 0 1 4 0 4 0             together                1.000                   1.000
column_with_slice1_at_two_launch    4 2 4 0 2 0 4 0             0 7 4 2 6 2 7 1         0.917 (slices 0, 6)     1.000
late_2_and_3_beside_launches        4 0 4 4 2 0 2 0             6 7 20 21 8 7 10 1      0.677 (slices 2, 3)     1.000
column_with_slice1_at_four          4 4 0 0 4 0 4 0             0 1 0 0 2 0 3 0         1.000                   1.000
==================================  ==========================  ======================  ======================  =======

Bad inputs in ``make bench-sim-bad``: ``launch-now`` puts back the old test and fails column_with_slice1_at_two_launch (slice 0 at 0.917); ``launch-offered`` drops the refused warps of slices 2 and 3 from the test and fails late_2_and_3_beside_launches (slice 0 at 0.828, slices 2 and 3 at 0.677).

The review's loads (``design_review.rst``, N1 to N9) ran from 12 random lane starts each on both RTL versions: slice 0 at four with slices 4 and 6 at two and slices 2 and 3 at four started late failed once on the old RTL (slices 2 and 3 at 0.677) and never on the new one; slices 0, 1, 4 and 6 at four, slices 0 at two with 1, 4 and 6 at four, and column_and_slice2 passed on both.

Not done: a third seed of the harness; the rule was chosen from the seven tests above, each on one seed.
