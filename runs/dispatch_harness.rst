Dispatch choice on the block's own RTL (runs h1 to h19)
=======================================================

The model of run m1 (``make arbiter-model``) runs the dispatch merge with model slices, which settle into other phases than the block's: heavy_4_and_5 passes there and fails in the block. ``make harness`` runs the whole top with its eight slices as RTL instead, driven by the bench's own tiles driver, scoreboard and draw functions (``+test=draws`` of ``tb/srs_tb.sv``, which the sign-off's bench list does not name), with the slices' pins watched. Each draw starts from ``rst_n`` with full credits, draws its load and each lane's quads from generators of its own seeded by the draw's number, starts each lane in a drawn cycle from 0 to 7, settles for 150 cycles (40 for slice0_at_six, as in the bench) and is measured over 400 cycles with both ports always ready. A draw gives the same line in any chunk and on any design with the same slices. The kinds are those of the bench: every cycle inside the requirement, full load (12 to 16 invocations a cycle, every other draw with a group above 8), the bench's twelve named loads in turn, on average inside it, the column above 8 on average, and the bench's oversubscribed loads. The first three are bound by the requirement (0.97 quads a cycle on every slice, slice 0 at six not judged). 1,000 draws of each kind run as chunks of 100 on six CPUs, about 7 minutes a design.

Designs
-------

====  ===========================================================================================================
Run   Design (seed 11 unless named)
====  ===========================================================================================================
h1    cc0086d, the choice of the RTL freeze, one entry per capture register
h2    way 1: one entry, a make-up from the slice's backlog for a behind slice, behind earned while the slice held fewer than six quads that it had not popped, a head that has waited 7 cycles first, no make-up on the link
h3    h2 with the rate count of h4, and behind only with a further warp offered
h4    h2 with behind earned while the slice is not above its rate (two counted for each warp taken, one off for each quad popped, 8 or more above)
h5    way 2: second entries on all eight slices, make-ups open to a slice whose FIFO holds fewer than six quads
h6    way 2 with make-ups closed to a slice above its rate
h7    way 2 with make-ups open to every slice, behind only with a further warp waiting
h8    h7 with second entries on slices 4 to 7 only
h9    h8 with a launch allowed beside a make-up of slice 2 or 3 and behind cleared while above the rate (review items L3 and L4)
h10   h4 with the key's fault mended (see below)
h11   h9 with the key's fault mended and an aged head first within a pair
h12   h11 with second entries on slices 6 and 7 only, the design now in ``rtl/``
h13   h1 at seed 23, the three bound kinds
h14   h4 at seed 23
h15   h7 at seed 23
h16   h11 at seed 23
h17   h12 at seed 23
h18   the launch test of the L2 freeze (``launch_test.rst``), the design in ``rtl/``
h19   h18 at seed 23
====  ===========================================================================================================

In h2 to h9 the choice's key was declared one bit narrower than the classes put into it, so the class of first departures was dropped and a make-up competed with first departures on the lower bits. The bench with the pins watched found it (a port took a make-up while another slice's oldest warp waited). h10 to h12 have it mended. h12's key leaves out a class bit that repeats the aged and back-to-back bits; it gives the same line on every draw of the three bound kinds as the nine-bit key, and is 13.6 ps shorter in synthesis (-73.2 against -86.8 ps).

Results
-------

Lowest slice rate over the draws, and the share of draws with a judged slice below 0.97:

====  ==============  ==============  ==============  ==============  ==============  ==============
Run   Every cycle     Full load       Named           On average      Column          Oversubscribed
====  ==============  ==============  ==============  ==============  ==============  ==============
h1    0.750, 0.9%     0.682, 5.6%     0.750, 10.3%    0.853, 22.9%    0.805, 76.0%    0.500, 100.0% 
h2    0.680, 0.6%     0.655, 2.1%     0.750, 2.2%     0.810, 15.4%    0.662, 65.0%    0.500, 100.0% 
h3    0.750, 0.8%     0.682, 5.0%     0.750, 9.9%     0.905, 19.5%    0.667, 67.7%    0.500, 100.0% 
h4    0.680, 0.5%     0.655, 1.9%     0.750, 1.7%     0.855, 14.0%    0.662, 63.4%    0.500, 100.0% 
h5    0.680, 0.2%     0.682, 1.1%     0.750, 2.3%     0.853, 6.9%     0.670, 50.1%    0.330, 100.0% 
h6    0.750, 0.1%     0.875, 0.5%     0.833, 0.5%     0.892, 4.1%     0.660, 30.1%    0.330, 100.0% 
h7    0.750, 0.1%     0.875, 0.5%     0.833, 0.5%     0.892, 4.1%     0.660, 30.1%    0.330, 100.0% 
h8    0.750, 0.1%     0.682, 0.9%     0.915, 0.7%     0.892, 7.6%     0.662, 39.1%    0.285, 100.0% 
h9    0.750, 0.2%     0.682, 1.2%     0.920, 0.4%     0.680, 9.6%     0.662, 38.6%    0.285, 100.0% 
h10   0.680, 0.4%     0.655, 1.9%     0.750, 1.4%     0.838, 14.0%    0.662, 64.2%    0.500, 100.0% 
h11   0.750, 0.2%     0.682, 1.3%     0.953, 0.3%     0.680, 9.5%     0.662, 37.3%    0.285, 100.0% 
h12   0.750, 0.2%     0.682, 1.7%     0.875, 0.5%     0.680, 11.3%    0.662, 45.3%    0.375, 100.0% 
h18   0.973, 0.0%     0.875, 0.8%     0.875, 0.6%     0.885, 10.7%    0.838, 43.3%    0.478, 100.0% 
h19   0.958, 0.1%     0.938, 0.6%     0.875, 0.9%     0.900, 12.5%    0.825, 44.0%    0.490, 100.0% 
====  ==============  ==============  ==============  ==============  ==============  ==============

Draws below 0.97 of the 1,000 of each bound kind:

====  ===========  =========  =====  =====
Run   Every cycle  Full load  Named  Total
====  ===========  =========  =====  =====
h1    9            56         103    168
h2    6            21         22     49
h3    8            50         99     157
h4    5            19         17     41
h5    2            11         23     36
h6    1            5          5      11
h7    1            5          5      11
h8    1            9          7      17
h9    2            12         4      18
h10   4            19         14     37
h11   2            13         3      18
h12   2            17         5      24
h13   4            48         102    154
h14   0            20         16     36
h15   0            1          8      9
h16   0            5          3      8
h17   0            10         7      17
h18   0            8          6      14
h19   1            6          9      16
====  ===========  =========  =====  =====

Port 0's idle cycles in the column draws (summed, and the draws with any), and the worst wait from a handover at the slices' pins to the port with both ports ready, over all kinds:

====  =====================  ==========
Run   Port 0 idle, column    Worst wait
====  =====================  ==========
h1    4,784 in 674 draws     95
h2    4,126 in 624 draws     11
h3    4,701 in 605 draws     14
h4    4,075 in 596 draws     11
h5    3,050 in 484 draws     19
h6    3,634 in 483 draws     20
h7    3,634 in 483 draws     20
h8    3,728 in 538 draws     19
h9    3,837 in 531 draws     19
h10   4,048 in 604 draws     11
h11   3,752 in 544 draws     19
h12   3,887 in 549 draws     17
h18   3,636 in 560 draws     17
h19   3,211 in 551 draws     17
====  =====================  ==========

h1's worst wait is in oversubscribed_column (95 cycles against the bound of 16 then). The bench's own checks also ran in every draw, but its checks changed between these runs with the specification, so their counts are not compared here (``bench.rst``).

Findings
--------

- The make-up of way 1 cuts the bound misses of cc0086d from 168 to 37 draws of 3,000 (h10) but cannot remove them. A slice writes its next warp buffer in the cycle after a handover, so a slice at four that is held back for one cycle loses that quad for good, and a make-up only brings the capture register back into phase.
- The count of quads that a slice has not popped does not tell a slice at six from a slice at four that has lost quads: in h2's heavy_6_and_7 draw 257 slice 6 at four held 5 to 7 quads, as many as slice 0 at six in slice0_at_six (6 to 7), counted as stalled, never became behind, and lost every fourth cycle to light slices that did (0.750). The count of warps against pops tells them apart (h4 against h2).
- Behind only with a further warp offered (h3) loses most of way 1's gain, because in a one-entry design a held slice has often not offered its next warp yet.
- Second entries remove the loss itself, since a held slice hands its next warp over on time: 11 misses with all eight slices (h7), 18 with slices 4 to 7 (h11), 24 with slices 6 and 7 (h12), against 37 with one entry (h10). Only the last routes (runs w1 to w6 below), so it is the design.

Every draw that h12 and h17 still miss has the lanes at 14.5 to 16 invocations a cycle on average and 15 or 16 at their peak, where the two ports together are the cut: both must be busy in every cycle and the link must carry exactly the column's excess. In all but one the slice that misses is one of slices 0 to 5, whose capture registers have one entry, so each hold at that load costs it a quad (slices_3_and_4_at_four: slice 3 or 4 at 0.948 to 0.968; heavy_4_and_5: slice 4 or 5 at 0.750 to 0.917). The link launches only in a cycle in which port 1 has no first departure, so at this load each launch costs port 1 a slot (review item L2): in column_with_slice1_at_two (lanes 4, 2, 4, 0, 2, 0, 4, 0) port 0 takes slice 0 and A in turn in every cycle, and port 1 takes slice 2 every other cycle, slice 1 and the link's warp, and idles once in 12 cycles in the cycle of a launch, so slice 6 falls to 0.835 (h7 draw 46, traced; 0.920 in h17 draw 166). In six full-load draws a slice at four whose only way is port 1 (slice 2 or 3) falls to 0.55 to 0.69 and the tile buffer's order rule holds every other lane to it, so all eight miss.

Not done: a third seed. The link's launch test that looks at the cycle it claims (review item L2) is h18 and h19, recorded in ``launch_test.rst``.
