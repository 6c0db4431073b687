Release 1.3: clean-checkout run r13
===================================

Run r13 is ``make -j3 signoff TOP_THREADS=8`` on a fresh clone of commit 9ed2930 in ``/work/rel13``, beside the reference documents, with ``build/`` a link to an empty folder and an empty ``HOME`` (``env -i``). It started at 16:15 UTC on 2026-12-22, about an hour and a half into the session, because the top's closure (``l2_closure.rst``) had to land first, and it ended with exit 0 at 17:20, after 65 minutes. A first start at 16:09 in a folder without the reference documents beside it was stopped after six minutes, since its lock check would have had nothing to compare. The RTL is that of the freeze 9f7a4c3. The slice's release run followed its recorded run in the same build, and the top's release run followed the whole ``make signoff``, reading the slice's release report.

=======================================================  ===========  ==============================================================
Part                                                     Time (UTC)   Result
=======================================================  ===========  ==============================================================
slice, RTL to GDS and views                              16:15-16:16  as s17
top, synthesis to global route                           16:15-16:18  +4.5 ps at SS after repair, 7,503 tracks over (router 7,951)
top, detailed route                                      16:18-16:46  -57.1 ps at SS, 3 M5 markers
top, ECO                                                 16:46-16:47  -62.6 ps after the first round, +26.8 ps after the second
s19, slice sign-off, recorded                            16:16-16:25  SIGNOFF PASS
s20, slice power and IR at the two-invocation stream     16:25-16:33  PARTIAL, power and ir pass
rs5, slice release run                                   16:37-16:47  SIGNOFF PASS, exit 0
t45, top sign-off, recorded                              16:48-17:09  SIGNOFF OPEN: bench, coverage, mutants, gatesim
t46, top power and IR at the two-invocation stream       17:09-17:19  PARTIAL, power and ir pass
own checks, flat timing (f6), scan shift (sc7)           in the run   all pass; the four listed dispatch runs not run
hand-off and its read-back                               17:19-17:20  HANDOFF-CHECK PASS
rt4, top release run                                     17:23-17:51  SIGNOFF FAIL on bench, coverage, mutants, gatesim; exit 1
=======================================================  ===========  ==============================================================

The routed top and its ECO repeat runs t37 and t44 to the picosecond, as every stage does at a fixed thread count. The verdict lines are in ``excerpts/`` (``srs_slice_signoff.txt``, ``srs_slice_two_inv.txt``, ``srs_slice_release.txt``, ``srs_top_signoff.txt``, ``srs_top_two_inv.txt``, ``srs_top_release.txt``), with the drop maps of every net at both levels (``ir_*.txt``, pictures in ``doc/images/ir``: the top at the edge-heavy stream, the slice at the two-invocation stream).

Figures against release 1.2
---------------------------

=======================================  ==========================  ==================================  ========
Figure                                   Release 1.2 (r11)           Release 1.3 (r13)                   Runs
=======================================  ==========================  ==================================  ========
slice setup SS / TT / FF (func)          +19.3 / +138.0 / +199.8 ps  +19.3 / +138.0 / +199.8 ps          s19
slice hold SS / TT / FF                  +33.2 / +18.7 / +10.8 ps    +33.2 / +18.7 / +10.8 ps            s19
top setup SS / TT / FF (func)            +5.0 / +135.9 / +192.7 ps   +30.1 / +143.2 / +204.8 ps          t45
top worst setup path (func, SS)          ``link_second`` to port 1   ``disp0_ready`` to port 0's gate    t45
top setup SS / TT / FF (shift)           +87.9 / +309.5 / +433.8 ps  +95.1 / +317.1 / +444.5 ps          t45
top hold SS / TT / FF (both modes)       +33.3 / +20.0 / +10.4 ps    +24.2 / +11.0 / +0.6 ps             t45
top worst hold path (FF)                 slice 6 head to 2nd entry   port 1's skid to a scan input       t45
flat timing, setup SS / hold FF (func)   +16.2 / +11.2 ps            +26.0 / +6.0 ps                     f6
flat timing, setup SS / hold FF (shift)  +116.6 / +11.2 ps           +122.3 / +6.0 ps                    f6
worst slew, top                          0.298 ns                    0.294 ns (``west_cross_390``)       t45
IR edge-heavy VDD / VSS / VDD_MS         1.60 / 1.88 / 1.21%         1.63 / 1.78 / 1.21%                 t45
IR two-invocation VDD / VSS / VDD_MS     1.60 / 2.05 / 1.43%         1.50 / 1.88 / 1.43%                 t46
IR slice VDD_MS / VSS (two-invocation)   0.188 / 0.200%              0.188 / 0.200%                      s20
power, edge-heavy / two-invocation (TT)  150.8 / 169.2 mW            150.8 / 169.3 mW                    t45, t46
top cells, synthesized                   29,188                      29,245                              t45
placed cells (top, no taps)              --                          50,802                              t45
chains, slice / top                      537-544 / 619, 83           537-544 / 614-619, 83               r13
clock arrival gclk SS / TT / FF (mean)   --                          526.3 / 379.1 / 294.8 ps            t45
port register skew at SS (gclk)          --                          17.1 ps of 44.4                     t45
global route, router's overflow          6,544 tracks                7,951 tracks                        r13
drc / lvs / routing                      pass / pass / pass          pass / pass / pass                  t45
release run, top                         FAIL (open items)           FAIL (open items), record 82 of 82  rt4
=======================================  ==========================  ==================================  ========

Release 1.2's IR figures at the two-invocation stream are those of its own bump map (t32); with the bump map of commit 1aab71d, which r13 uses, its layout read VSS 1.78% (t34). The top's hold at FF is +0.6 ps, on a scan input (SI) that port 1's skid register drives; the ECO adds a delay cell only where the layout tool reads hold within 6 ps, and it read 6.0 ps there. The three M5 spacing markers of the router stay, at ``disp0_valid``, ``disp1_valid`` and ``scan_out[7]``; the sign-off's routing and drc checks pass them.

So release 1.3 is the top routed, filled and merged to GDS on the frozen RTL, with setup and hold met in both modes at every corner, slew, load, IR at both streams, drc and lvs passing, and SIGNOFF OPEN only on the listed dispatch items. The block is still not signed off.

Earlier attempt: run r12
------------------------

Run r12 was ``make -j3 signoff TOP_THREADS=8`` on a fresh clone of commit 97d3ef6 (the RTL freeze 9f7a4c3 and its records), with ``build/`` a link to an empty folder and an empty ``HOME``, started at 07:43 UTC on 2026-12-22. The slice's release run followed its recorded run in the same build. The machine that held the run's build and logs was replaced before the run ended, so the figures below are those read from its logs while it ran; the reports themselves are lost, and no excerpt of this run is committed.

Run
~~~

========================================  ============  =========================================================
Part                                      Time (UTC)    Result
========================================  ============  =========================================================
r12: slice to GDS, views, whole sign-off  07:43-08:02   recorded run of the slice (the same slice as s17)
rs4: slice release run                    08:02-08:18   exit 0
r12: top global route                     --            +4.5 ps at SS, 7,503 tracks over the reserve (as o16)
r12: top detailed route                   about 50 min  -57.1 ps at SS before the ECO
r12: top ECO                              --            -115.5 ps at SS after it
r12: top sign-off and release run         --            not finished when the machine was replaced
========================================  ============  =========================================================

The slice's figures of rs4 were not read before the machine was replaced; its sources are those of s17, so the same timing is expected, but this record does not claim it.

The top's setup after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the ECO the worst setup path at SS ran from the choice's ``turn_7`` flop to bit 394 of port 1's ``disp_data`` register, at -57.1 ps, where the global route of the same layout read +4.5 ps. The ECO (sizing on the routes, hold cells, slew buffers, port buffers, then the touched nets routed again) made it worse: -115.5 ps, from ``turn_7`` through the pair-B select and the shared select into ``load_slew59289`` (BUFx10), which drove 66.5 fF through 290.8 ps of wire to bit 0 of the near select and on to bit 0 of port 1's ``disp_data``. The capture clock reached port 1's register at 478 ps and the launch clock ``turn_7`` at 560 ps, so 82 ps of the cycle went to the tree's skew on this path. Hold met at both corners and the shift mode had +123 ps of setup.

So the release build of commit 97d3ef6 cannot sign the top off: r12 is not release 1.3.

The same layout routed again (run t35)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the stages repeat exactly at a fixed thread count, the top was built again from commit 97d3ef6 at eight threads in a new build (``make top-route TOP_THREADS=8``, then ``make top-eco``), in a later session. Global route: +4.5 ps at SS, hold -8.5 ps at FF before the routed repair, as r12 and o16. Routed: -57.1 ps at SS, TNS -83.1 ps over three ends (``disp_data[394]`` -57.1, ``skid_data[394]`` -19.6, ``disp_data[389]`` -6.4 of port 1), hold +0.1 ps at SS and +2.0 ps at FF; the mean clock arrival at the registers is 518.2 ps at SS. So r12's routed figure repeats.

The worst path, read from the routed timing report at SS:

====================================================  ==========  =========  ===========
Stage                                                 Load (fF)   Slew (ps)  Delay (ps)
====================================================  ==========  =========  ===========
clock to ``turn_7`` (launch)                          --          --         559.6
``turn_7`` and eight inverters and buffers after it   4.5-13.6    16-28      247.8
pair-B select, bit 394 (AO22x2)                       21.0        105.6      71.8
shared select, bit 394 (AO22x2)                       12.1        66.3       93.6
``load_slew60876`` (BUFx2)                            58.5        291.4      88.6
wire to the near select, then the near select         0.6         28.7       262.3
port 1's gates into ``disp_data[394]``                --          17.3       84.2
clock to ``disp_data[394]`` (capture)                 --          --         475.2
====================================================  ==========  =========  ===========

The cause is a detour in the south channel. ``load_slew60876`` stands at (228.7, 7.3) um and the near select's bit 394 at (288.6, 8.4) um, 61 um apart on the same rows, but the router's wire between them is 284.5 um long: the channel there is full (7,503 tracks over the reserve at global route, run o16), and a BUFx2 that global-route repair sized for a short wire drives the long one. The ECO of r12 sized on this path and routed the touched nets again; the new wires took the same kind of detour on the near select's bit 0 (``load_slew59289``, 290.8 ps of wire), which made the result worse. The tree takes 84.4 ps from the path, of which the reconvergence credit gives back 29.8 ps: the capture register's clock arrives at 475.2 ps against 559.6 ps at the launch flop.

What would mend it, not tried: the channel's overflow at its cause (``route_overflow.rst``: the regions of o13 take it to 5,239 tracks but cost setup on the choice's path from ``leave[6]`` to ``behind[7]``), or an ECO step that finds the nets of failing paths whose wire is several times their pins' span and buffers them at the span's middle before they are routed again.

The ECO on t35 (run t36)
~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco`` on t35's routed database repeats r12's ECO: before it -57.1 ps at SS (TNS -83.1 ps), hold +0.7 ps at SS and +5.0 ps at FF; it added 4 hold delay cells, 20 slew buffers and one port buffer (``tile_valid[7]``) and routed 111 nets again; after it -115.5 ps at SS with TNS -540.5 ps over 14 ends, hold +26.4 ps at SS and +6.1 ps at FF, setup at FF +203.8 ps. The worst path now runs from ``turn_7`` through an INVx1 that the sizing left in the select tree (``rebuffer59645``, 155.9 ps of slew), the pair-B and shared selects of bit 0, and ``load_slew59289`` (BUFx10, 66.5 fF), whose wire to the near select's bit 0 takes 290.8 ps, into port 1's ``disp_data[0]``.

The nets into the near select, counted on both databases (``scripts/near_select_detours.tcl``, run in the layout tool on each database): 817 nets, 38,701 um of wire over 32,805 um of pin span in t35, and 8 with a wire longer than twice their span plus 20 um; after the ECO 39,139 um and 11 such nets, among them ``_12304_``, which the ECO routed again at 279.8 um where it had 130.1 um. So the nets that the ECO routes again through the full south channel come back longer, and sizing does not reach wires of 280 um. The ECO as it stands cannot close this layout; the channel's overflow must come down first.
