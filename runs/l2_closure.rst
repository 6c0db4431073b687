Top closure on the L2 freeze (runs t37 to t44, o19 to o25)
==========================================================

On the RTL of the L2 freeze (commit 9f7a4c3) the routed top missed setup at SS by 57.1 ps, and the ECO of that time took it to -115.5 ps (runs r12, t35 and t36, ``release_1_3.rst``). We looked at four causes in turn: the clock tree on the dispatch paths, the reach of the clamp flag, the detours of the full south channel with an ECO that made them worse, and the depth of the choice. The fix that closed it is in the ECO: detoured nets of near-failing paths get a buffer at their middle, untouched cells stay where they are, a second round mends what the first one's routes broke, and the better database is kept. Every run here is at eight threads unless named, from the slice of the clean build and the flow of commit 806a06f with the change given.

Baseline
--------

Run t37 repeated t35 from its commit to the picosecond: global route 5,991 tracks over the reserve before repair and 7,503 after (router 7,951), setup +4.5 ps after repair, and routed -57.1 ps at SS (TNS -83.1 ps over three ends), hold +0.1 ps at SS and +2.0 ps at FF. The three failing ends are port 1's ``disp_data[394]``, ``skid_data[394]`` and ``disp_data[389]``, all from the choice's ``turn_7``:

::

  u_dispatch.u_shared_select.g_bit[394].u_and_or/Y  AO22x2    93.6  972.8
  load_slew60876/Y                 BUFx2, 58.5 fF            88.6 1061.3
  u_dispatch.u_near_select.g_bit[394].u_and_or/Y  AO22x2   262.3 1323.6
  clock network delay (launch, turn_7)                      559.6
  clock network delay (capture, port 1)                     475.2
  clock reconvergence pessimism                              29.8
  slack (VIOLATED)                                          -57.1

Clock tree
----------

``scripts/clock_groups.tcl`` reports the late arrival of gclk at each group of registers and the skew between the groups that launch and capture on the dispatch paths. On t37 at SS (ps, mean of each group):

================  =====  ===========  ======
Group             Pins   Tree (est.)  Routed
================  =====  ===========  ======
choice            74     545.3        558.7
capture control   36     545.6        558.8
capture data      4,000  544.8        552.4
port 0 data       400    546.2        553.2
port 0 skid       400    551.5        559.5
port 1 data       400    545.0        545.7
port 1 skid       400    545.2        548.5
link launch       400    544.5        548.0
link beat         201    544.8        552.7
edge              2,768  544.3        553.9
credit            93     543.9        550.2
slices' pins      8      461.2        459.5
================  =====  ===========  ======

At the tree's estimate every group of the top lies within 8 ps of the others, and the slices' pins 84 ps earlier, as the slice clock offset means them to be. Routed, port 1's registers arrive 13.0 ps before the choice's flops (10.7 ps at FF), and the link's control flop 13.4 ps before them. The worst path's two clocks part at the sixth level of the tree, 258 ps from the root. Below it the launch branch takes eight more levels to ``turn_7`` and the capture branch four levels, port 1's clock gate and three levels more, so the path pays 27 ps of skew and 5% of each branch's latency in derate, about 27 ps, with 29.8 ps given back for the common part. The tree has 14 levels to its farthest sinks from the notch corner, three of them single branches at the top, and reaches 552 ps at SS and 308 ps at FF on average.

On the final layout of run r13 (t45, extracted after the ECO) every group reads the same within 0.1 ps, since no change of the tree was kept: the choice at 558.8 ps and port 1's output registers at 545.6 ps at SS, 315.1 and 304.3 ps at FF.

We tried two changes of the tree:

- One BUFx4 behind each of port 1's clock gates (o20, o21, o25) delays port 1's registers by 21.8 ps at SS and 13.5 ps at FF at the tree's estimate, which is the routed skew and a little more. Every layout built with it routed globally worse than t37's (table below), so it was not kept.
- Clusters of 32 sinks within 20 um, in place of 16 within 12 um (o23, six threads), took out 257 of 892 buffers but only 16 ps of the latest arrival (574.5 against 590.1 ps), and its global route ended 8,550 tracks over with -7.7 ps. A shorter tree on this outline saves little latency, so its derate pays back less than what the move of the placement costs.

Clamp flag
----------

Run o18 missed by 85.4 ps from the power sequencer's ``clamp_open``, one flop in the notch corner that drives all 3,304 clamp gates, to slice 6's second entry. Commit 0089693 gave each slice's clamps a copy of its own, placed under the slice's middle warp pin and loaded on the same edges as the others. The clamp simulation and the four-state reset check passed unchanged and both clamp bad inputs still failed. With o4's regions (o19, o20) the clamp path left the list of failing ends, but the routed top of o20 (t41) missed by 97.9 ps: a copy reached its slice's idle clamp over a detour of 267 ps and from there the drain check and the other copies, and twelve nets into the near select were detoured, against eight in t37. With the flow's regions the copies only moved the placement (o21, o24). Commit 253ff08 took them back, and the RTL stays at 9f7a4c3.

ECO
---

The ECO of r12 and t36 sized cells on failing paths, buffered the nets near the slew limit at their drivers, legalized and routed every net whose cells had moved. The routes of those nets came back through the full channel longer than before (``_12304_`` from 130 to 280 um), and the stage kept its result although it was 58 ps worse. The stage now:

- buffers each net on a path within 40 ps of a setup miss whose wire is over twice its pins' span and 20 um more, at the middle between its driver and the path's load;
- locks every cell that it did not add or resize while the new cells are legalized, so that no other net is routed again;
- measures setup at SS, hold at SS and FF in both modes and the electrical misses on its own extraction, and where setup or an electrical limit still misses, runs a second round that mends the detours of the failing paths on the new routes and repairs the electrical misses;
- keeps the best of the routed input and the rounds and says which.

On t37's routed database:

===  =============================================  ============  =======  ===========  ===================  ======
Run  ECO                                            Setup SS      Hold FF  Nets routed  Near-select detours  Kept
===  =============================================  ============  =======  ===========  ===================  ======
t37  none (routed)                                  -57.1         +2.0     --           8                    --
t36  sizing, slew buffers at drivers (earlier ECO)  -115.5        +6.1     111          11                   result
t38  detours of failing paths, slew margin 30 ps    +26.7         +6.1     98           7                    result
t39  t38 with a slew margin of 45 ps                -17.7         +6.1     108          --                   result
t40  margin 40 ps, locked legalization, 2nd round   -62.6, +20.9  +6.0     67, 4        --                   second
t44  t40 with electrical misses counted and mended  -62.6, +26.8  +6.0     67, 10       8                    second
===  =============================================  ============  =======  ===========  ===================  ======

In t39 the near select's input of bit 379, +115.8 ps before the ECO, came back from its reroute with 261 ps of wire and -17.7 ps. In t40 and t44 the first round's only miss is again such a net (``_17092_``, 285 um for a span of 101 um), and the second round buffers it and routes ten nets. The sign-off's timing checks on t38 passed every slack item (setup +30.0 ps at SS, hold +0.5 ps at FF) and failed one slew item, ``west_cross_392/A`` at 0.327 ns against 0.32, which the open timer had read at 0.290 ns on the flow's extraction. The slew list now takes pins within 45 ps of the limit. On t44 the sign-off's timing checks pass: slack 42 of 42, electrical 13 of 13, setup +30.1 ps at SS (``disp0_ready`` to port 0's clock gate), hold +0.6 ps at FF.

The same stage on o20's routed top (t41, -97.9 ps) read -84.4 ps after the first round and -54.7 ps after the second, with four electrical misses left: a buffer at a detour's middle can itself be routed round again (``net62790``, 302 um for 62 um, then 334 um for 32 um).

Global routes
-------------

Tracks over the reserve before and after the repair on the global routes, the router's last line, and setup at SS before and after repair (ps):

=====  =========================================================  ======  =====  ======  ======  =====  =======  =======
Run    Change against t37                                         Before  After  Router  Before  After  Hold SS  Hold FF
=====  =========================================================  ======  =====  ======  ======  =====  =======  =======
t37    none (o16)                                                 5,991   7,503  7,951   -62.0   +4.5   +10.2    -8.5
o19    clamp copies, o4's regions, six threads                    5,198   7,349  7,819   -66.7   +0.1   +12.5    -12.7
o20    o19 at eight threads, port 1 clock offset                  5,374   7,184  7,750   -53.0   -0.1   +14.9    -1.4
o21    clamp copies, flow's regions, port 1 clock offset          8,058   9,618  9,705   -78.1   -37.5  -18.7    -30.3
o22    o20 with the edge pins clear of the strap pads             7,035   7,985  8,227   -63.0   -34.6  -12.1    -27.3
o23    o20 with clusters of 32 sinks, six threads                 7,257   8,550  8,740   -81.4   -7.7   -17.9    -28.2
o24    clamp copies, flow's regions                               7,872   8,261  8,270   -78.4   -97.4  -6.5     -24.7
o25    port 1 clock offset, flow's regions                        6,292   8,150  8,541   -84.4   -7.4   +18.5    -3.0
=====  =========================================================  ======  =====  ======  ======  =====  =======  =======

Nets per cut of the south channel at x = 44.8, 95.6, 146.3, 197.1, 247.9, 298.6 and 349.4 um: t37 276, 365, 478, 435, 408, 200 and 159; o19 283, 370, 471, 405, 434, 208 and 164; o20 286, 364, 465, 407, 422, 207 and 164; o21 281, 367, 492, 424, 431, 206 and 162; o22 282, 364, 467, 406, 422, 206 and 147; o23 290, 370, 466, 405, 424, 211 and 149 (r10: 283, 357, 470, 383, 401, 204 and 155; o18 and o16 were not counted per cut).

No run reaches r10's 4,990 tracks, and none ends with the +15 ps after repair that we had set as the mark for detailed routing. t37 was routed at +4.5 ps because it is the layout of the release candidate, and o20 at -0.1 ps to judge the clamp copies routed. The results move by 1,000 tracks or more with changes that place the same cells in nearly the same places, as before (``route_overflow.rst``).

Choice and M5 markers
---------------------

The choice's RTL was not changed. Its own path (leave to behind) meets at every stage of t37 and t44; the failing paths of the routed tops were all detours and clock skew on the way from the choice to port 1, which the ECO mends.

The pin fix for the three M5 markers (valid and ready 0.4 um either side of the channel's centre, every pin on the die's south and north edges 0.45 um clear of a strap's pad) gave o22: 7,985 tracks and -34.6 ps after repair, against o20's 7,184 and -0.1 ps. It is not applied, and the markers stay listed. The sign-off's routing and drc checks pass them.

Not run or not checked
----------------------

- o21 to o24 were not routed in detail. o25 was: its detailed route left two nets touching others after the flow's passes over shorts (``link_drop_137_26_net`` and ``net46441``), and extraction refused the layout (RCX-0577), so it gave no routed figure.
- Each change was run once, so the spread of a change's global route is not known. The ECO's rounds were run on t37 and t41 only.
- Hold at FF at the sign-off's reading is +0.6 ps on t44 (a scan input of port 1's skid register), within the ECO's margin of 6 ps at the layout tool's reading but not at the sign-off's.
