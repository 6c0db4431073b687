Release 1.2: clean-checkout run r11 and the release runs
========================================================

Run r11 is ``make -j3 signoff TOP_THREADS=8`` on a fresh clone of commit 4ea7666, with ``build/`` a link to an empty folder and an empty ``HOME`` (``env -i``). It built both levels from RTL to GDS, ran the project's own checks and the sign-off command at both levels, each also at the two-invocation stream. The slice's release run followed its recorded run in the same build while the top was built and signed off, and the top's release run followed the top's recorded run, reading the slice's release report (``-D slice_run=srs_slice_release``). The top's power and IR run at the two-invocation stream (t32) failed on VSS, so ``make signoff`` stopped before its hand-off; ``make handoff`` and ``make handoff-check`` were run on the same build after the release runs.

Run
---

========================================  ===========  =======
Part                                      Time (UTC)   Minutes
========================================  ===========  =======
r11: slice to GDS and views               03:01-03:03  2
r11: slice whole sign-off (s17)           03:03-03:24  21
r11: slice power and IR, two_inv (s18)    03:24-03:40  16
r11: top to GDS and views                 03:03-03:38  35
r11: own checks (benches, flat, scan)     03:38-03:40  2
r11: top whole sign-off (t31)             03:40-04:25  45
r11: top power and IR, two_inv (t32)      04:25-04:54  29
rs3: slice release run                    03:24-03:43  19
rt3: top release run                      04:25-05:20  55
hand-off and its read-back                05:20-05:21  1
========================================  ===========  =======

The times are those of the files that each part wrote last, to the minute, and overlap: the release runs went beside the other parts of r11 on the same machine.

Verdicts
--------

- s17, slice: ``SIGNOFF PASS srs_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``.
- s18, slice at two_inv: ``SIGNOFF PARTIAL``, power and ir passed (16.89 mW).
- t31, top: ``SIGNOFF OPEN srs_top (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record``. Bench 11 of 16 and gatesim 14 of 24 (the five dispatch runs), coverage and mutants not judged for that reason, all listed in ``signoff/pending``. Size 29,188 cells against 52,000 planned, drc passed, levels read the slice's run s17, goals 10 of 10.
- t32, top at two_inv: ``SIGNOFF FAIL srs_top_two_inv (not signed off): 1 passed; failed: ir``. VSS 2.0543% against 2.0% at port 0's register ``disp_data[2]`` at (2.1, 4.3) um, the west end of the south channel, 68 um from the nearest VSS site; VDD 1.5996%, VDD_MS 1.4271%, at 169.2 mW with each slice at s18's 16.89 mW.
- rs3, slice release: ``SIGNOFF PASS srs_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``, record 48 of 48.
- rt3, top release: ``SIGNOFF FAIL srs_top (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults``. The four failed checks are the open items of t31, which a release run does not allow; every other check passed as in t31, record 49 of 49 against t31's figures, and levels read the slice's release report (rs3).
- Own checks of r11: TARGETS PASS (slice floorplan, slice, top), CLAMP PASS, RESET-X PASS, LATENCY PASS (worst 8 cycles), ARBITER PASS, bump sources match, the bench with the slices' pins on the RTL and on the routed netlists (seven runs pass, the five listed misses named and not run), SCAN-SHIFT PASS over 96 chains, flat timing pass in all four sessions.
- Hand-off: ``make handoff`` and ``make handoff-check`` after the release runs, HANDOFF-CHECK PASS (5 IR maps, checksums). Its IR maps of the top are those of t31, at the bump map of commit 4ea7666.

Worst figures
-------------

=====================================  ================================================================================================
Figure                                 Value
=====================================  ================================================================================================
slice setup, SS / TT / FF              +19.3 / +138.0 / +199.8 ps (func); shift +7,580 ps at SS (s17)
slice hold, SS / TT / FF               +33.2 / +18.7 / +10.8 ps, both modes (s17)
slice IR, edge-heavy / two-invocation  VDD_MS 0.176%, VSS 0.192% at 14.28 mW / VDD_MS 0.188%, VSS 0.200% at 16.89 mW
top setup, func, SS / TT / FF          +5.0 / +135.9 / +192.7 ps (t31)
top setup, shift, SS / TT / FF         +87.9 / +309.5 / +433.8 ps (t31)
top hold, SS / TT / FF                 +33.3 / +20.0 / +10.4 ps, both modes (t31)
flat, func                             setup +16.2 ps SS, hold +11.2 ps FF; inside the slices +12.9 ps, across their edges +23.6 ps (f5)
flat, shift                            setup +116.6 ps SS, hold +11.2 ps FF (f5)
top IR, edge-heavy (t31)               VDD 1.60%, VSS 1.88%, VDD_MS 1.21% at 150.8 mW
top IR, two-invocation (t32)           VDD 1.60%, VSS 2.05% (miss), VDD_MS 1.43% at 169.2 mW
electrical, top                        13 of 13, worst slew 0.298 ns at SS against 0.32 (t31)
global route, top                      6,544 tracks over the reserve on 5,973 edges, 271 short, after repair
detailed route, top                    3 M5 spacing markers (pin to VDD stack), which routing and drc pass
scan chains                            slice 537 to 544, top 619 (15 gclk chains) and 83 (sc6)
cells                                  top 29,188 synthesized, 53,188 placed; slice 25,032 synthesized, 28,820 placed
=====================================  ================================================================================================

The worst setup path of the top at SS runs from the link's ``link_second`` flop through the beat select and port 1's gate to ``disp_data[205]`` of port 1; the worst hold at FF from the head of slice 6's capture register into its second entry. The layout is that of run w6 (the same sources at eight threads, final +15.5 ps in the layout tool, +5.0 ps in the sign-off's timer).

Nets per cut of r11's global route (run w6): south channel 292, 361, 467, 392, 395, 200 and 156 at x = 44.8 to 349.4 um; above the south arm 436, 223, 439, 422, 347, 321 and 211; between the west rows 70 and 412; the north channel 59 and 335.

The bench's dispatch runs in t31 stop at their fifth error, so their per-case rates are those of run b7 (``bench.rst``).

Against the README and the last release
----------------------------------------

Every figure of the README's table of targets is taken from these runs and was compared with their reports. Against run r10 (release 1.1): the top's setup at SS went from +30.6 to +5.0 ps and its hold at FF from +6.4 to +10.4 ps, the synthesized top from 26,289 to 29,188 cells, the top's chains from 562 to 619 flops, its power at the edge-heavy stream from 141.6 to 150.8 mW and at two_inv from 166.6 to 169.2 mW, IR at the edge-heavy stream from VDD 1.37%, VSS 1.73%, VDD_MS 1.19% to 1.60%, 1.88% and 1.21%, VSS at two_inv from 1.95% to 2.05%, and the global route from 4,990 to 6,544 tracks over the reserve. The slice is unchanged (s15 and s17 give the same timing); its power at the edge-heavy stream rose from 14.10 to 14.28 mW, since the bench's workload run changed. The bench's named loads went from 0.750 to 1.000, and the dispatch runs fail on fewer and other phases (``bench.rst``, runs b6 and b7).

VSS at the two-invocation stream
--------------------------------

t32's worst VSS point is the west end of the south channel, as in every run since t21, where port 0's registers stand 68 um from the nearest VSS site, the site beside them at (20, 8) um carrying VDD. The grid was strengthened there, not the limit: the sites at (20, 8) and (70, 8) um trade nets (commit 1aab71d), VSS beside the registers and VDD at the next site east, where VDD's own worst point in the south channel lay. The layout does not change, since the M8 and M9 straps of all three nets run under every site; only the feed points of the sign-off configuration move. Runs t33 and t34 are the sign-off's power and IR checks on r11's routed top with those feed points:

==================  ===========================  ==========================
Stream              r11 (t31, t32)               new sites (t33, t34)
==================  ===========================  ==========================
edge-heavy          VDD 1.60%, VSS 1.88%,        VDD 1.59%, VSS 1.73%,
                    VDD_MS 1.21%                 VDD_MS 1.21%
two-invocation      VDD 1.60%, VSS 2.05% (miss)  VDD 1.53%, VSS 1.78%,
                    VDD_MS 1.43%                 VDD_MS 1.43%
==================  ===========================  ==========================

The worst VSS point moves to a buffer over slice 5's channel at (117.6, 204.1) um at the edge-heavy stream and to a clock buffer of the south channel at (170.2, 11.3) um at the two-invocation stream (``excerpts/srs_top_ir_bumps.txt``). The IR maps under ``doc/images/ir`` are those of t33 and of the slice's s18. A whole clean run with the new feed points was not made in this release.

Not run or not met
------------------

- The top is not signed off: its five dispatch runs fail in phases above 16 invocations in some cycles (review E3), so coverage and mutants are judged only by ``make ci-function-top-within`` (mutants 30 of 30 and control mutants 20 of 20 caught on commit 1a3245b, before this run).
- VSS at the two-invocation stream missed the top's share of 2.0% in r11 (t32, 2.05%); with the bump map of commit 1aab71d it reads 1.78% on the same layout (t34), but no clean run has been made at that commit.
- Global route overflow is above r10's 4,990 tracks.
- The checks on the slices' pins are not part of the sign-off's bench, whose design check refuses a bench that binds inside the design.
