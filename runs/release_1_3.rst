Release 1.3: clean-checkout run r12, stopped at the top's setup
===============================================================

Run r12 was ``make -j3 signoff TOP_THREADS=8`` on a fresh clone of commit 97d3ef6 (the RTL freeze 9f7a4c3 and its records), with ``build/`` a link to an empty folder and an empty ``HOME``, started at 07:43 UTC on 2026-12-22. The slice's release run followed its recorded run in the same build. The machine that held the run's build and logs was replaced before the run ended, so the figures below are those read from its logs while it ran; the reports themselves are lost, and no excerpt of this run is committed.

Run
---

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
-----------------------------

Before the ECO the worst setup path at SS ran from the choice's ``turn_7`` flop to bit 394 of port 1's ``disp_data`` register, at -57.1 ps, where the global route of the same layout read +4.5 ps. The ECO (sizing on the routes, hold cells, slew buffers, port buffers, then the touched nets routed again) made it worse: -115.5 ps, from ``turn_7`` through the pair-B select and the shared select into ``load_slew59289`` (BUFx10), which drove 66.5 fF through 290.8 ps of wire to bit 0 of the near select and on to bit 0 of port 1's ``disp_data``. The capture clock reached port 1's register at 478 ps and the launch clock ``turn_7`` at 560 ps, so 82 ps of the cycle went to the tree's skew on this path. Hold met at both corners and the shift mode had +123 ps of setup.

So the release build of commit 97d3ef6 cannot sign the top off: r12 is not release 1.3.

The same layout routed again (run t35)
--------------------------------------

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
------------------------

``make top-eco`` on t35's routed database repeats r12's ECO: before it -57.1 ps at SS (TNS -83.1 ps), hold +0.7 ps at SS and +5.0 ps at FF; it added 4 hold delay cells, 20 slew buffers and one port buffer (``tile_valid[7]``) and routed 111 nets again; after it -115.5 ps at SS with TNS -540.5 ps over 14 ends, hold +26.4 ps at SS and +6.1 ps at FF, setup at FF +203.8 ps. The worst path now runs from ``turn_7`` through an INVx1 that the sizing left in the select tree (``rebuffer59645``, 155.9 ps of slew), the pair-B and shared selects of bit 0, and ``load_slew59289`` (BUFx10, 66.5 fF), whose wire to the near select's bit 0 takes 290.8 ps, into port 1's ``disp_data[0]``.

The nets into the near select, counted on both databases (``scripts/near_select_detours.tcl``, run in the layout tool on each database): 817 nets, 38,701 um of wire over 32,805 um of pin span in t35, and 8 with a wire longer than twice their span plus 20 um; after the ECO 39,139 um and 11 such nets, among them ``_12304_``, which the ECO routed again at 279.8 um where it had 130.1 um. So the nets that the ECO routes again through the full south channel come back longer, and sizing does not reach wires of 280 um. The ECO as it stands cannot close this layout; the channel's overflow must come down first.
