Layout of the make-up departures (runs w1 to w6)
================================================

The load harness (``dispatch_harness.rst``) ranks the designs by the loads that they meet. These runs decide which of them the top's layout carries. Each ran the top's flow on its own worktree from the slice of run r10, with the same scripts as the release but for the changes named, at eight threads (w1 at four). The reference is run t29 of r10: global route -7.0 ps at SS after repair, 4,990 tracks over the router's reserve, final +31.2 ps.

=====  ======================================  =========  ============  ==========  ============  ================  ===========
Run    Design                                  Cells      Synthesis     Placed      Global route  Overflow          After route
=====  ======================================  =========  ============  ==========  ============  ================  ===========
w1     way 1, one entry (h2's choice)          26,776     -79.2 ps      +51.7 ps    -7.7 ps       6,409 tracks      +11.2 ps
w2     second entries on all eight slices      36,547     -123.2 ps     +55.3 ps    -267.0 ps     20,546 tracks     stopped
w3     second entries on slices 4 to 7 (h8)    31,678     -96.8 ps      +48.7 ps    -67.3 ps      9,508 tracks      -141.8 ps
w4     slices 6 and 7, key one bit short       --         --            +62.0 ps    -23.3 ps      6,275 tracks      stopped
w5     slices 6 and 7, nine-bit key            29,266     -86.8 ps      -24.1 ps    -70.9 ps      8,080 tracks      stopped
w6     slices 6 and 7, eight-bit key (h12)     29,214     -73.2 ps      +63.0 ps    +15.3 ps      6,544 tracks      W6ROUTE
=====  ======================================  =========  ============  ==========  ============  ================  ===========

Slacks are setup at SS. Synthesis is the synthesis tool's estimate with ideal wires; global route is after the flow's repair. w3's last column is the routed database before the hold repair, where its run was stopped. w4's synthesis figures were overwritten by w5's in the same folder.

w2: the second entries add about 800 cells under each slice (400 flops and 400 selects). The bins of the south channel under slices 0 to 3 went from 58, 47, 55 and 40% to 79, 69, 76 and 61%, 19,040 of the 20,546 tracks over the reserve lay in the south channel (93% horizontal), and the worst paths were the shared stream from slice 1 to port 1 through that stretch (turn_7 to port 1's registers, a 64 fF net at 445 ps). The traffic through the channel grew by only 9 to 80 nets a cut, so the overflow is the cells' own wiring.

w3: with the entries only on slices 4 to 7 the south channel keeps its cells, but the channel above the south arm, which holds the bins of slices 4 and 5 and lane 0's tile bus, went from about 150 to 2,000 tracks over the reserve, and a copy of the second entry's valid flop at the selects (so that the flop read by the choice no longer drives 400 selects from the choice's corner) did not change that. Setup swung between +5.6 ps (a first placement without the copy, 9,876 tracks) and -67.3 ps at global route, and the routed database stood at -141.8 ps, so it was stopped.

w4 to w6: the bins below slices 6 and 7 had room (21 and 24%, 44 and 47% with the entries). The choice's key was one bit short in w4 (``dispatch_harness.rst``); mending it by widening the key to nine bits (w5) lengthened the choice by 13.6 ps in synthesis and left global route at -70.9 ps, the worst paths from the wait flags through the pairs' candidates to ``turn_7``. The eight-bit key of w6 drops a class bit that repeats the aged and back-to-back bits, gives the same line as the nine-bit key on all 3,000 bound draws of the harness, and is back at the freeze's -73.2 ps in synthesis (cc0086d -74.0 ps).

Global route overflow stays above r10's 4,990 tracks in every run: w1, with the choice alone changed, already read 6,409, about 1,000 more in the south channel from x = 75 to 225 um, where the choice stands at the foot of the channel between slices 1 and 2 and the shared stream passes. w6 reads 6,544 tracks on 5,973 edges, of which 264 more than r10 lie where the vertical channel between slices 1 and 2 meets the channel above the south arm, which the second entries' control wires from the choice climb. The per-cut counts of w6 against r10 (nets): south channel 292, 361, 467, 392, 395, 200 and 156 against 283, 357, 470, 383, 401, 204 and 155; above the south arm 436, 223, 439, 422, 347, 321 and 211 against 437, 232, 430, 397, 357, 349 and 210.

The routed run of w6 first stopped at its extraction: the router's pass that clears shorts left one new short beside the one that it cleared (M2 at x = 369.5 um, y = 6.3 um), and the extraction keeps no parasitics of a layout with a short. The pass now repeats while shorts remain, three times at most.
