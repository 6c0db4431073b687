Link route at global route
==========================

The link carries a warp of slices 4 and 6 from its launch register above slice 0 to port 1 under slices 2 and 3 on 200 wires (plan, Dispatch merge). Its two candidate routes were placed and globally routed with the new dispatch RTL (commit cc0086d, flow of commit 6dfa1ca with the trial's bins), each ``make top-global-route top-channels`` at 4 threads from the same synthesis. The base is the last layout before the link (commit 66a9ad7, rebuilt this session). The corridor runs used a copy of the slice's abstract with M4 and M6 opened from slice y = 81.0 to 87.4 um; the slice itself had no band yet.

Runs
----

=====  ===============================================  ==================================================
Run    Route                                            Settings
=====  ===============================================  ==================================================
lb1    none (base, 66a9ad7)                             as committed
ls1    split, 67, 67 and 66 wires                       north channel's top four rows kept free of cells
ls2    split, 64, 77 and 59 wires                       wires dealt out by each channel's free tracks
lc1    corridor over slice 1                            all 200 wires in one band
lc2    corridor over slices 1 and 5                     100 wires in each band
lc3    corridor over slices 1 and 5, as adopted         drop buffers kept at their size
=====  ===============================================  ==================================================

Results
-------

Tracks over the router's reserve after repair, by area of the floorplan, and worst setup slack at SS:

=====  ======  =============  ===============  ==========  =================
Run    Total   South channel  Everywhere else  Placed WNS  Global route WNS
=====  ======  =============  ===============  ==========  =================
lb1    4,256   4,138          118              +78.6 ps    -5.4 ps
ls1    13,740  7,729          6,011            -23.2 ps    -120.3 ps
ls2    12,563  7,396          5,167            -39.9 ps    -151.3 ps
lc1    14,103  9,654          4,449            +67.8 ps    -123.6 ps
lc2    8,506   8,438          68               -25.9 ps    -74.4 ps
lc3    8,767   8,694          73               -23.1 ps    -16.4 ps
=====  ======  =============  ===============  ==========  =================

Nets across the west arm's horizontal channels at x = 146.3 um, over slices 1 and 5 (743, 744 and 732 tracks):

=====  ================  ================  =============
Run    Lane 0's channel  Lane 4's channel  North channel
=====  ================  ================  =============
lb1    423               397               427
ls1    489               456               489
ls2    483               472               480
lc1    478               336               341
lc2    410               388               356
lc3    408               383               358
=====  ================  ================  =============

Nets per cut in the base (lb1), for the other channels: the south channel 294, 392, 494, 385, 377, 198 and 164 at x = 44.8 to 349.4 um (742 tracks); lane 0's channel 51, 163, 423, 352, 190, 335 and 145. M7 over slices 0 to 7: 404, 404, 244, 249, 411, 402, 27 and 32 of about 1,401 tracks. In lc3 the link's drops take M7 over slice 2 to about 475 and over slice 3 to about 400, and the bands of slices 1 and 5 carry 101 and 99 link nets on M4 and M6.

Diagnosis
---------

- The split adds its wires to three channels that already held about 78% of their tracks within the reserve at x = 146 um. Lane 0's channel and the north channel then overflow along their whole length, in every row (about 2,900 and 2,700 tracks). Keeping the north channel's top rows free of cells did not change that, and dealing the wires out by free tracks moved the overflow into lane 4's channel. Its longest link path is about 760 um.
- One band holds 100 to 150 nets within the reserve. With all 200 wires over slice 1 about 60 took lane 0's channel instead, which overflowed. Over slices 1 and 5 the link leaves no overflow of its own. Other nets use the bands too, since every slice has one.
- The south channel overflows in every run with the new RTL and carries no link wire. It went from 4,138 tracks (lb1) to 7,400 to 9,700, under slice 1 and the west half of slice 2, and varies by about 2,000 tracks between runs with the same content.
- In lc2 repair shrank a drop buffer to BUFx2, and its first-beat flop saw 720 ps of slew (-74.4 ps). lc3 keeps the drop buffers at their size. Its one miss, -16.4 ps at ``first_data[145]``, starts at ``link_second``.

Decision
--------

The corridor over slices 1 and 5 (lc3) is kept: it is the only route with no overflow of its own. Neither route reached a global route without overflow, because of the south channel. The slice takes the band in its own floorplan and abstract, and signs off again with it.

Slice with the band, and the bench of the new RTL
-------------------------------------------------

- s11: the slice without the band, rebuilt this session, whole sign-off SIGNOFF PASS (27 checks), setup +89.8 ps at SS and hold +12.0 ps at FF, as in r1.
- s12: the slice with the band (flow of commit dfb99ef, built in a work tree of its own), whole sign-off SIGNOFF PASS (27 checks). Setup at SS fell to +19.3 ps, because 26 rows give way to the band and the cells sit closer; the worst path is ``warp_timeout[2]`` into the compactor's timeout adder, +87.3 ps before. Hold +10.8 ps at FF, IR 0.176% on VDD_MS and 0.192% on VSS at 14.29 mW. The band holds no slice metal on M4 or M6 (read from the GDS), and the abstract leaves it open.
- b4: the bench of the new RTL (``signoff run --only lock,design,bench``, commit cc0086d with the bench of 9a1334d): 11 of 16 items. Every named load of the requirement passes with every slice at 1.000, the oversubscribed loads keep both ports busy, and the ready bursts, the power-off with a warp on the link and both resets with a warp on the link pass. The five dispatch runs fail on the older phases: random phase 4 (15.5 to 16.0 invocations a cycle on average, up to 21 in single cycles) with slice 1 or 5 at 0.935 to 0.960, and in seeds 37 and 64 the column phase's bar of port 0 busy in every cycle (idle in 17 and 20 of 400), since the link now takes part of the column.
