Clean-checkout sign-off r4, and the top again after its ECO (r5)
================================================================

Run r4 is ``make -j3 signoff TOP_THREADS=10`` on a fresh clone of commit 08fe161 with an empty ``build/`` and an empty ``HOME``. It built both levels from RTL to GDS, ran the project's own checks and the sign-off command at both levels. The top's run failed two checks on one net, which the ECO of commit 2c0de49 mends; run r5 redid the top's ECO, final and views on r4's routed database with that commit and ran the top's sign-off again (``make top-final top-views``, then the two sign-off steps of ``make signoff-top``). Two earlier clean runs stopped: r2 at the clamp simulation, whose watched registers named the old choice (fixed in bcffdb5), and r3 at the top's extraction, on three shorts that the router left (fixed in 08fe161).

Run
---

=========================================  ===========  =======
Part                                       Time (UTC)   Minutes
=========================================  ===========  =======
r4: slice to GDS and views                 16:35-16:36  1
r4: slice whole sign-off (s13)             16:36-16:53  17
r4: slice power and IR at two_inv (s14)    16:53-17:07  14
r4: top to GDS, beside the slice's runs    16:36-16:53  17
r4: flat timing and scan shift (f2b, sc3)  16:53-16:54  1
r4: top whole sign-off (t23), stopped      17:07-18:10  63
r5: top ECO, final and views               17:33-17:36  3
r5: flat timing and scan shift (f3, sc4)   17:37-17:47  10
r5: top whole sign-off (t24)               17:36-18:40  64
r5: top power and IR at two_inv (t25)      18:24-18:42  18
=========================================  ===========  =======

The times are those of the files that each part wrote last, to the minute. The slice's sign-off ran beside the top's layout, since ``make -j3`` let them.

Verdicts
--------

- s13, slice (r4): ``SIGNOFF PASS srs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``.
- s14, slice at two_inv (r4): ``SIGNOFF PARTIAL srs_slice``, power and ir passed (15.71 mW).
- t23, top (r4): stopped after its ir check, once r5 had replaced its layout. Passed lock, size, structure, design, equiv, crossings, rtl, grid, placement, macros, parasitics, corners, power, lvs, routing and ir; open (listed) bench 11 of 16, coverage, gatesim 14 of 24 and mutants; failed electrical (12 pins over slew at SS, worst 0.612 ns at the near select's bit 377) and slack (-6.1 ps at SS, ``turn_7`` to ``disp_data[377]`` of port 1, through that net). drc had not ended.
- t24, top (r5): ``SIGNOFF FAIL srs_top (not signed off): 24 passed; failed: electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record``. drc passed on its 263 windows, levels read the slice's run s13, goals 10 of 10, 148.3 mW at the edge-heavy stream.
- t25, top at two_inv (r5): ``SIGNOFF PARTIAL``, power and ir passed, 156.0 mW (run beside t24, with each slice at s14's 15.71 mW).
- r6, top with the ECO taking nets from 288 ps, electrical and slack only: ``SIGNOFF FAIL``: slack 42 of 42, electrical 11 of 13 (6 pins over slew at SS, worst 0.351 ns). That ECO was taken back (commit 741f607).
- Own checks of r4: floorplan and scan targets TARGETS PASS (slice floorplan, slice, top), CLAMP PASS, RESET-X PASS, LATENCY PASS (worst 8 cycles), ARBITER PASS, bump sources, SCAN-SHIFT PASS (sc3), flat timing pass in every session. On r5's top: SCAN-SHIFT PASS (sc4) and flat timing pass (f3).

Worst figures
-------------

=====================================  ================================================================================================
Figure                                 Value
=====================================  ================================================================================================
slice setup, SS / TT / FF              +19.3 / +138.0 / +199.8 ps (func); shift +7,580 ps at SS
slice hold, SS / TT / FF               +33.2 / +18.7 / +10.8 ps, both modes
slice IR, edge-heavy / two-invocation  0.192% at 14.29 mW / 0.194% at 15.71 mW (s13, s14)
top setup, func, SS / TT / FF          +17.6 / +145.6 / +196.9 ps (t24)
top setup, shift, SS / TT / FF         +91.9 / +316.7 / +443.7 ps (t24)
top hold, SS / TT / FF                 +27.6 / +15.0 / +7.0 ps, both modes (t24)
flat, func                             setup +24.4 ps SS, hold +8.5 ps FF; inside the slices +12.9 ps, across their edges +14.0 ps (f3)
flat, shift                            setup +118.6 ps SS, hold +8.6 ps FF (f3)
top IR, edge-heavy (t24)               VDD 1.75%, VSS 1.74%, VDD_MS 1.21%
top IR, two-invocation (t25)           VDD 1.58%, VSS 1.84%, VDD_MS 1.33%
electrical, top                        11 of 13: 7 pins over slew at SS, 0.352 ns at worst (t24)
global route, top                      10,220 tracks over the reserve on 9,382 edges, 66 short
detailed route, top                    3 M5 spacing markers (pin to VDD stack), shorts cleared
scan chains                            slice 544 at most, top 562 at most (15 gclk chains) and 83
=====================================  ================================================================================================

Nets per cut of t24's global route: south channel 274, 386, 499, 387, 399, 204 and 157 at x = 44.8 to 349.4 um; lane 0's channel 443, 204, 411, 407, 351, 341 and 212; lane 4's 23 and 389; the north channel 57 and 315; the bands of slices 1, 5 and 7 108, 100 and 110 nets (M4 and M6 together, of 233 tracks), the other bands 4 to 41. M7 over slices 0 to 7: 405, 407, 471, 398, 422, 413, 23 and 38.

Against the README
------------------

Every figure of the README's table of targets is taken from these runs and was compared with their reports. Against r1 (the last layout before the link): the slice's setup at SS went from +89.8 to +19.3 ps (the band), the top's from +41.3 ps to +17.6 ps, and the top's hold at FF from +9.2 ps to +7.0 ps. The top's IR at the edge-heavy stream went from VDD 1.53%, VSS 1.73%, VDD_MS 1.19% to VDD 1.75%, VSS 1.74%, VDD_MS 1.21%, with the slices' power up from 14.10 to 14.29 mW each.

Not run
-------

- The release runs (``signoff run --release`` at both levels) were not run on this build, for lack of time; no release was made.
- The hand-off (``make handoff``) and its read-back (``make handoff-check``) were not run on r4 or r5.
- Coverage and mutants of the top are judged only on the bench without the five dispatch runs (``make ci-function-top-within`` on the RTL of commit cc0086d: bench 11 of 11, coverage 3 of 3, mutants 2 of 2, survivors 6 and 103).
