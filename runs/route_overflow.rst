Global route overflow of release 1.2 (runs o0 to o15)
=====================================================

The top's global route of release 1.2 (r11) ends 6,544 tracks over the router's reserve by the router's last overflow line, against 4,990 in release 1.1 (r10). The flow's own count over ``congestion.rpt`` gives 6,381 and 4,981, and the figures below are that count unless the router's line is named. We mapped where the added tracks sit, read which cells and nets stand there, and judged changes of the placement regions at placement and global route. Every run is the top's placement, clock tree and global route at 8 threads from the slice, synthesis and floorplan of r11, in a build of its own. Run o0 rebuilt r11 with its own scripts and repeated it to the track and the picosecond.

Where the tracks were added
---------------------------

Overflow by area, before and after the repair on the global routes (the junction is x = 191.2 to 203.0 um, y = 95 to 115 um, where the channel between slices 1 and 2 meets the channel over the south arm):

==========  ==============  ==============  ==============  ==============  ========  ================  ============  =====
Run         South, x < 150  South, 150-191  South, 191-240  Junction        Over arm  Between 4 and 5   Elsewhere     Total
==========  ==============  ==============  ==============  ==============  ========  ================  ============  =====
r10 before  174             1,255           1,190           19              961       0                 125           3,724
r11 before  254             1,483           1,635           354             950       98                290           5,064
r10 after   1,308           2,072           1,342           15              147       0                 97            4,981
r11 after   1,404           2,298           1,651           323             425       115               165           6,381
==========  ==============  ==============  ==============  ==============  ========  ================  ============  =====

Cause
-----

- The credit unit's new rate counts (32 count flops, 8 above-rate flops and their adders) read the takes from the choice and send the above-rate flags back to it. Global placement drew them, and the corner's other cells after them, to the lower edge of the corner's box, which lay on the junction: 21 of the 40 flops stood there, and the cell area in x = 191.2 to 203.0 um, y = 101.5 to 113.5 um went from 21.9 to 39.4 um2. The counts' nets hold 1,200 um of guide in the junction against 83 um. The tile buses on their way down to the slices (about 315 nets) and the link's exits cross the same spot.
- The choice grew from 885 to 1,173 cells in the same box (x = 191.2 to 203.0 um, y = 0 to 35.7 um) and filled it down to the floor of the south channel: 161 cells (24 um2) below y = 11.9 um against 53 (6 um2). The shared stream passes there at its full width. The cut at x = 197.1 um carries 413 nets against 383, 20 of the 30 more being nets of the choice and the capture registers' flags, and the stretch x = 191 to 240 um gained 445 tracks before repair.
- The second entries' control wires from the choice are 9 nets at the junction and 13 at the top of the channel between slices 4 and 5. That channel's 98 tracks went with the corner's move alone (o3).
- On the 1,395 gcell edges over the reserve in r11 but not in r10 (1,999 tracks), r11's route guides cross 1,654 times more than r10's. The rate counts bring 379 of them, the second entries' data and control 334 (less 149 of the first entries' data, which now also feeds them), the clock 214, the choice's wires to the selects and ports 176, scan 112 and the link 100.
- The rest comes with the repair on the global routes, which runs because setup misses before it in every run (link's second beat, pair B and port 1's pick to port 1's registers). It resizes 850 to 4,100 cells and adds up to 940 buffers and 800 hold buffers, which put 600 to 2,700 tracks more on the route, most of them in the south channel under slice 1. The router's last route then stops after 12 to 30 of its extra iterations.

Runs
----

=====  ===========================================================================
Run    Change against r11
=====  ===========================================================================
o0     none
o1     the eight above-rate flops with the choice
o2     all 40 rate-count flops with the choice
o3     the corner's box starts above the channel over the south arm
o4     o3, and the choice in the three channel heights above the south channel
o5     o4, the rate counts with the choice, the choice four channel heights tall
o6     o4, and the rate counts with the choice
o7     o5, and the pick, turn and launch flops in the south channel below the choice
o8     o4, the choice four channel heights tall
o9     o5, with the rate counts first in the choice's list (same result as o5)
o10    o4, and the rate counts in a box of their own above the choice
o11    o4, and the pins beside the supply stacks moved (M5 markers below)
o12    o4, and the corner's box also east of the column above the channel between slices 1 and 2
o13    o5, and the corner's box also east of that column
o14    o13, the choice three and a half channel heights tall
o15    o13, and the pins beside the supply stacks moved
=====  ===========================================================================

Tracks over the reserve before and after the repair on the global routes, the router's last line, and the worst slacks after repair (setup before repair in brackets):

=====  ======  ======  ======  =================  =======  =======  ======
Run    Before  After   Router  Setup SS           Hold SS  Hold FF  Cells
=====  ======  ======  ======  =================  =======  =======  ======
o0     5,064   6,381   6,544   +15.3 (-54.3)      +15.8    -17.6    52,174
o1     4,648   7,149   7,519   +0.1 (-19.6)       -1.4     -33.7    50,491
o2     6,130   8,091   8,364   +20.9 (-28.0)      +14.3    -18.1    51,001
o3     5,085   6,122   6,415   -80.7 (-65.8)      -29.2    -50.5    50,156
o4     4,071   5,552   5,498   +10.1 (-40.0)      +6.3     -26.3    51,973
o5     3,868   6,167   6,468   -11.6 (-37.0)      +24.9    -3.9     51,455
o6     4,572   7,137   7,449   +2.6 (-84.9)       +2.6     -20.6    50,249
o7     6,277   8,969   9,214   -36.8 (-60.6)      -20.3    -33.1    51,682
o8     5,027   6,473   6,981   -25.6 (-62.2)      -33.7    -51.3    51,420
o10    5,631   6,763   7,145   -2.1 (-92.9)       -10.5    -21.2    51,216
o11    5,267   5,847   6,338   -30.8 (-150.9)     -6.6     -24.5    52,062
o12    5,364   5,905   6,597   -21.5 (-53.1)      +7.8     -19.5    52,013
o13    3,888   5,019   5,284   +5.0 (-43.0)       -18.9    -20.9    50,549
o14    3,856   5,444   5,898   +2.3 (-25.7)       -78.4    -72.3    50,405
o15    5,646   7,879   8,398   -296.6 (-99.4)     -2.6     -8.7     52,626
=====  ======  ======  ======  =================  =======  =======  ======

Cells are the placed standard cells without taps after the repair. By area (before, then after repair):

=====  ==============  ==============  ==============  ========  ========  =====
Run    South, x < 150  South, 150-191  South, 191-240  Junction  Over arm  Total
=====  ==============  ==============  ==============  ========  ========  =====
o3     316, 1,206      1,334, 1,828    2,633, 2,632    55, 50    588, 305  5,085, 6,122
o4     274, 1,606      1,581, 2,240    1,275, 1,326    190, 173  587, 123  4,071, 5,552
o5     241, 1,673      1,389, 2,205    1,526, 1,855    20, 41    599, 202  3,868, 6,167
o7     306, 2,130      2,361, 3,302    2,938, 3,068    25, 22    427, 229  6,277, 8,969
o13    160, 724        1,377, 1,983    1,485, 1,801    34, 44    727, 318  3,888, 5,019
=====  ==============  ==============  ==============  ========  ========  =====

Nets per cut of the south channel (``channels.rpt``) at x = 44.8, 95.6, 146.3, 197.1, 247.9, 298.6 and 349.4 um: o0 287, 367, 468, 413, 403, 205 and 148; o4 277, 359, 460, 380, 381, 209 and 143; o13 280, 365, 450, 389, 399, 205 and 154 (r10: 283, 357, 470, 383, 401, 204 and 155).

Diagnosis
---------

- The corner's box above the channel over the south arm clears the junction (354 to 55 tracks before repair in o3) and the top of the channel between slices 4 and 5 (98 to 0). With the rate counts still in the corner, their wires to the choice keep the junction at 190 in o4. With the counts in the choice (o5, o13) it falls to 20 and 34.
- The choice above the south channel gives that channel back its cuts of r10 (o4) and its stretch x = 191 to 240 um falls to 1,275 tracks before repair against 1,190 in r10. The converse holds too: the 15 pick, turn and launch flops put back in the south channel below the choice (o7) add 2,400 tracks there.
- With the rate counts in the choice and the choice above the south channel, the total before repair is 3,856 to 3,888 tracks in o5, o13 and o14, against r10's 3,724. With the counts left in the corner it ranges from 4,071 to 5,364 (o4, o11, o12). After repair the two kinds end at 5,019 to 6,167 and 5,552 to 5,905.
- The results move by 1,000 tracks or more with changes that place the same cells in nearly the same places. o11 and o15 moved seven edge pins by at most 0.63 um. On o4 the worst setup before repair went from -40.0 to -150.9 ps (capture register 4's ready flop, which stands with the choice, to itself). On o13 the total before repair went from 3,888 to 5,646 tracks, 3,776 of them from x = 191 to 240 um, and port 1's skid flag to the power sequencer was left at -296.6 ps after repair.
- The rate counts moved into the choice's old box (o1, o2) crowd it further into the south channel, and o2 ends 8,091 tracks over after repair.

Decision on release 1.2's RTL
-----------------------------

On release 1.2's RTL we would keep o13: the choice and the rate counts in the four channel heights above the south channel, and the corner's box clear of the channel over the south arm and of the column above the channel between slices 1 and 2. It takes away both causes, and its total before repair is r10's within 164 tracks. After repair it ends 5,019 tracks over the reserve (router's line 5,284) against 6,381, with setup at +5.0 ps (the choice's own path from its wait flags to its behind flags) against +15.3 ps, and hold at -18.9 ps at SS and -20.9 ps at FF, on capture registers to port 1's skid registers. It does not reach r10's 4,990, and setup after repair is 10 ps short of r11's, so detailed routing was not run. o4, which keeps the counts in the corner, ends at 5,552 tracks and +10.1 ps. Regions of the same kind ended at 5,444 (o14) and 6,167 tracks (o5), and o13's own regions at 7,879 with the pins moved (o15), so 5,019 is the good end of a wide spread, and a figure to hold the top to needs more than one run of each change.

With the RTL of the L2 freeze (runs o16 and o17)
------------------------------------------------

The launch test of the L2 freeze (``launch_test.rst``) changes the choice's netlist, so both region sets were run again on it, at six threads from the same slice:

=====  ====================================  ======  ======  ======  =================  =======  =======
Run    Regions                               Before  After   Router  Setup SS           Hold SS  Hold FF
=====  ====================================  ======  ======  ======  =================  =======  =======
o16    release 1.2's (the flow's)            5,991   7,503   7,951   +4.5               +10.2    -8.5
o17    o13's                                 5,042   5,239   5,254   -106.9             -28.1    -15.6
o18    o4's                                  3,842   5,807   6,226   -85.4              +21.1    -1.9
=====  ====================================  ======  ======  ======  =================  =======  =======

o18 was run later, at eight threads in a build of its own from the slice and synthesis of run t35, with o4's regions (the corner's box above the channel over the south arm and the choice in the three channel heights above the south channel, the rate counts left in the corner). Before repair it is the lowest of all these runs, 3,842 tracks, but setup misses at 18 ends after repair, worst -85.4 ps from the power sequencer's ``clamp_open`` in the corner to slice 6's ``second_valid``, so the repair adds about 2,000 tracks and it ends at 5,807. It was not routed further.

o17 keeps o13's gain in tracks, but its worst path is now the choice's own, from the leave flop of slice 6 through the pairs' candidates, the launch test and the ports' candidates to the behind flag of slice 7, 924 ps of logic against 864 ps of cycle left after uncertainty. With the choice four channel heights tall and the rate counts in it, the choice's flops stand further apart, and that path does not fit. The flow therefore keeps release 1.2's regions for the L2 freeze (o16 is the global route of the release candidate), and o13's regions stay in this record. What limits the figure from here is the choice's depth: the regions that take the overflow back to r10's level spread the choice, whose longest path then misses setup, and the repair on the global routes adds 1,500 tracks or more whenever setup misses before it.

M5 markers at the top's edge
----------------------------

Detailed routing of r11 leaves three Metal Spacing markers on M5, each between an edge pin and VDD: ``disp0_valid`` at (94.56, 0.20) um, ``disp1_valid`` at (297.60, 0.20) um and ``scan_out[7]`` at (94.63, 316.20) um. The VDD strap of each vertical channel (M7, 1.2 um west of the channel's centre) keeps a full via stack on the edge rails at y = 0.27 and 316.17 um, whose M5 pad spans x = 94.134 to 94.626 um in the channel between slices 0 and 1. The valid pins stand 1.0 um west of the channel's centre on M5, right under that pad with 43 nm of gap, and the even spread of the north pins put ``scan_out[7]`` 52 nm from the pad's corner. A check of every M5 edge pin against the edge pads finds exactly these three on r11's floorplan.

The fix is in the pins: valid and ready stand 0.4 um either side of the channel's centre, between the two straps, and every pin on the south and north die edges keeps 0.45 um clear of each channel strap. On a floorplan with that change the same check finds no pin within 0.15 um of an edge pad. With it the placement moved (o11 on o4, o15 on o13), and o15 ended 7,879 tracks over with setup at -296.6 ps after repair, so the change is kept apart from o13 until the top's placement holds under such moves.

Not run or not checked
----------------------

- Detailed routing was not run, so neither the M5 markers with the moved pins nor the routed result of o13 was seen.
- Hold after the repair of o13 misses by up to 18.9 ps at SS (-745 ps in all) and 20.9 ps at FF (-4,034 ps, r11 -1,521 ps), on capture registers to port 1's skid registers under slices 2 and 3. The flow repairs hold after detailed routing, and that repair was not seen. o4 missed at FF on the capture registers to the link's launch flops above slice 0 instead (-26.3 ps, -11,047 ps in all).
- Each change was run once. The spread of the repair on the global routes was judged from o4, o11 and o12 and from o5, o13, o14 and o15 only.
- The clock skew between the dispatch flops (570 to 600 ps) and port 1's registers (490 to 515 ps), which the failing paths before repair carry, was not looked into.
