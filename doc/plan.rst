Shading-rate selector plan
==========================

The shading-rate selector turns the tile buffer's per-sample primitive IDs into pixel-shader invocations. Each cycle the top can take one 2x2 quad on each of eight lanes of the tile bus and hands lane i's quad to slice i. A slice merges the quad's sixteen samples by primitive ID, promotes the samples of edge pixels when draw state asks for it, and packs the invocations into warps of eight. The top merges the slices' warps onto two dispatch ports. The behaviour at the ports and registers is specified in the interface note (*Shading-rate selector interface*). This note is the implementation plan: levels, clocking, pipeline, sizes, floorplan, power and test.

The target is ASAP7 at 1.125 GHz at the slow corner (SS, 0.63 V, 100 C), with hold also checked at the fast corner.

Levels
------

=====  =============  ==========  ============================================================================================================
Level  Module         Copies      Contents
=====  =============  ==========  ============================================================================================================
slice  ``srs_slice``  8, one GDS  input FIFO, compare, merge, compactor, warp buffers
top    ``srs_top``    1           edge registers, credits, tile sequencing, draw state, dispatch merge, register file, power sequencer, clamps
=====  =============  ==========  ============================================================================================================

The slices form the switched domain PD_MS on VDD_MS. Everything else is in PD_TOP on VDD. The slice has no per-instance parameter, so one hardened layout serves all eight copies.

Clocks and resets
-----------------

===========  =========  ===========  =======================================
Clock        Period     Domain       Notes
===========  =========  ===========  =======================================
``gclk``     0.8889 ns  top, slices  slices through one always-on clock gate
``cfg_clk``  4.0 ns     top          register file, asynchronous to ``gclk``
===========  =========  ===========  =======================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks, with 5% derates early and late on cells and nets.

``rst_n`` and ``cfg_rst_n`` each enter a reset synchroniser with asynchronous assertion and synchronous release. Its output passes two more plain flops before it reaches any synchronous reset, so assertion also reaches every register on one clock edge and its distribution is a timed path. All other flops take reset through their data input, because the kit's scan flops have no reset pin. The slices' reset is a registered output of the power sequencer.

Draw state crosses from ``cfg_clk`` to ``gclk`` as a held word qualified by a two-phase toggle through a two-flop synchroniser, and ``STATUS`` crosses back the same way. Every crossing and asynchronous input is bounded by a ``set_max_delay`` of one gclk period with the clock latencies ignored, and has no hold check.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. Each chain holds flops of one clock.

Pipeline and the nine-cycle limit
---------------------------------

Cycle 0 is the cycle in which a quad stands on the ``tile_*`` pins. The limit ends when the quad's last invocation is written into a warp buffer, for a quad that finds its slice empty and a free warp buffer.

========  =====  ====================================================================================
Cycle     Where  Stage
========  =====  ====================================================================================
0         top    edge register at the pins, with position, tag, last flag and draw-state bit attached
1         slice  written straight into the input FIFO across one cycle of channel wire
2         slice  head of the FIFO, 120 pairwise 20-bit equalities and 16 empty flags, registered
3         slice  edge pixels, promotion, leaders and coverage masks, 16 candidates registered
4 to 3+k  slice  next-W select from the remaining-candidate mask, fill count update
5 to 4+k  slice  crossbar of the selected records into the warp slots at the fill count
========  =====  ====================================================================================

With W = ``COMPACT_WIDTH`` and n invocations, k = ceil(n/W) and the last write ends in cycle 4 + k. At W = 4 a sixteen-invocation quad ends in cycle 8, so every quad meets the limit of nine cycles (0 to 8). There is no spare cycle, so the FIFO is written straight from the slice's input pins and the compare stage reads the FIFO head.

A quad with at most W invocations leaves the select stage in one cycle, so the slice takes one quad per cycle. The select loop (remaining mask, next W set bits, fill count and buffer swap) closes in one cycle, with the selection made by prefix counts over the mask.

A credit returns when the compare stage takes a quad from the FIFO. From the quad's cycle 0 the pop leaves the slice at the end of cycle 2, passes the clamp into the credit queue at the end of cycle 3 and stands on ``tile_credit`` in cycle 4. The tile buffer can send the next quad in cycle 5, so the round trip of about six cycles is well inside the nine credits per lane.

Sizing
------

``COMPACT_WIDTH`` (W) sizes the select and the crossbar, and moves the slice's size more than anything else. The nine-cycle limit needs W of 4 or more. The first synthesis of the slice at the slow corner, with LVT cells and register names kept, gave:

=  ======  =========  ==========  ==================
W  Cells   Registers  Area (um2)  Worst slack, ideal
=  ======  =========  ==========  ==================
4  23,884  5,368      3,366       -12.7 ps
5  23,450  5,401      3,431       -23.2 ps
6  25,032  5,433      3,542       -27.1 ps
=  ======  =========  ==========  ==================

W = 6 comes nearest the planned 26,000 cells and is the chosen width. A sixteen-invocation quad then takes three select cycles and ends in cycle 7, and quads of up to six invocations flow at one per cycle.

The top synthesized to 28,103 cells (8,641 registers) against the planned 18,000. The difference is the warp path. Each slice's warp output is captured in a register next to its clamps (401 flops a slice), so that the ready path from a dispatch port never crosses a channel and a slice in one cycle. The count stays inside the locked size bar of 36,000 cells.

=====  =============  ===========  ===============
Level  Planned cells  Synthesized  Placed (run p1)
=====  =============  ===========  ===============
slice  26,000         25,032       27,540
top    18,000         28,103       43,374
block  226,000        228,359      263,694
=====  =============  ===========  ===============

The placed counts include repair and port buffers and the scan-enable trees, and leave out taps.

Floorplan
---------

The slice is square, and its core is sized so that the synthesized cell area with scan flops (3,938 um2) fills 52% of it. The core is 87.48 um square (rounded to whole row pairs, 51.5%), and the die 89.64 um with a 1.08 um margin for the pins. Slices route M1 to M6. Quad pins are on the east edge (M4 and M6), warp pins on the south edge (M3 and M5), the scan and test pins on the north edge, and ``gclk`` and ``rst_n`` at mid-height on the east edge.

With the slice width w, channels c of at most 12 um and a spine of width s, the top's outline is W = 4w + 4c wide and H = 3w + 4c high. The notch covers x from 2w + c + s to W and y from w + 2c + s to H. It is exactly a quarter of the bounding box when

  (2w + 3c - s) (2w + 2c - s) = W H / 4

which gives s = 29.64 um for w = 89.64 um. The slice origins sit on the routing grid of their pin layers (0.144 um across, 0.192 um up), because the detailed router found no access to a slice's pins off that grid. The channels then come out at 11.880 um between columns and 11.928 um between rows.

============================  =================================
Figure                        Value
============================  =================================
slice                         89.64 x 89.64 um
outline (bounding box)        406.188 x 316.44 um
spine, legs                   29.592 and 29.700 um
notch corner                  (220.752, 143.172) um
notch area against a quarter  32,130.1 / 32,133.5 um2 (-0.011%)
widest channel                11.928 um
============================  =================================

The die is the L itself. The tile lanes enter on the notch's inner edges, lanes 0 to 3 on the horizontal edge and lanes 4 to 7 on the vertical edge, ordered so that each lane faces its slice or the channel that leads to it. ``disp0_*`` leaves on the south edge under slice 0 and ``disp1_*`` under slice 2, each data pin under the warp pin of the same bit. The first plan put each port under two slices, which made the south channel between them carry about 600 wires against 480 usable tracks (run t4). The register port, power handshake, scan and test pins and ``cfg_clk`` sit on the north edge of the west arm. Every layer is blocked over the notch, because the global router does not follow the die polygon.

Slice port budgets
------------------

A quad leaves the top's edge register at the clock edge and crosses up to about 250 um of channel wire to the slice's east pins. At about 0.6 ps per um for a buffered M4/M6 wire at the slow corner, plus the register's clock-to-output, that is at most 450 ps, which leaves the slice 415 ps for its FIFO write. Warp outputs and ``in_pop`` leave the slice from flops and cross a clamp gate and up to 150 um of wire to the top's capture and credit registers, so the slice gets an output budget of 500 ps. The same 450 ps applies to ``warp_ready`` and the control inputs.

================================  ======  ======
Slice ports                       Input   Output
================================  ======  ======
quad, ``warp_ready``, control     450 ps  --
``in_pop``, warp, ``idle``, scan  --      500 ps
shift mode, every port            20%     20%
================================  ======  ======

Power
-----

PD_TOP on VDD holds everything but the slices, and PD_MS on VDD_MS holds the eight slices. VSS is common. Every slice output passes an AND2 gate of the kit in the top, enabled by one always-on flop of the power sequencer, so a switched-off slice reads as 0. ``test_mode`` forces the clamps open.

The IR limit of 3% at 1.25 times the peak power is 2.4% at the peak. It is shared out as 0.4% inside a slice and 2.0% in the top, from bump to cell or to slice pin. The slice's grid has M1 and M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um, with its VDD_MS and VSS pins on M6. The top's grid carries VDD, VDD_MS and VSS on M8 and M9, interleaved at the 50 um bump pitch, and drops through M7.

Bumps sit on a 50 um array over the outline. A site whose centre lies over a slice carries VDD_MS or VSS, any other VDD or VSS, alternating. The plan wanted lines of sites in the spine's two legs and in the south channel, with at least three sites on every slice. The spine's south leg (y from 113.4 to 143.1 um) and the south channel (y below 11.88 um) lie at least 101.5 um apart, so two pitches of 50 um cannot join them, and ``scripts/bump_map.tcl`` finds no origin that meets both. The chosen origin (6.0, 28.0) um puts a column in the spine's west leg and a row in its south leg, 14.6 um or more inside them.

======  =====
Net     Sites
======  =====
VDD     5
VDD_MS  16
VSS     21
======  =====

Every slice keeps four sites, two of each of its nets. VDD has only five sites, all east of x = 200 um, so the top's VDD drop is the figure at risk. An origin of (46.5, 28.0) um puts a column of sites in each vertical channel and gives VDD ten sites, but leaves each slice two. On a quick analysis of the placed top it cut the VDD drop from 10.5% to 8.2% and raised VDD_MS from 1.8% to 3.8%, so the origin stays.

Each bump is taken as a pad 16 um square on its site, fed to the M9 straps of its net that run under it. The sign-off's feed points lie on those straps every 3 um under the pad (``make top-bumps`` writes them).

The grid of the top:

- M1 and M2 rails on every row, as in the slice.
- M7 straps of VDD and VSS down each vertical channel, the spine's west leg and the east channel, with a via stack on every rail they cross.
- Channel feeds: short M7 straps of VDD and VSS across every horizontal channel and the spine's south leg, every 20.736 um, with the same via stack on every rail of their net and a via to the M8 straps of their net that they cross. Without them a row in the south channel was fed only every 101.6 um over rails 18 nm wide, and VDD dropped 84% there (run t9).
- M8 and M9 straps of each net at 2 um (the layer's widest) on every line of sites, a second M9 strap of each net halfway between the lines, and a second M8 strap of VDD_MS over each row of slices.
- M8 straps of VDD and VSS along each horizontal channel, fed by the M9 straps that cross them.
- The slices' VDD_MS and VSS pins on M6 join M7 straps over each slice every 7.2 um.

Along the pins on the die's edges the rails within a micron of a pin get no stack from the channel feeds, because the stacks there took the dispatch pins' way into the south channel. Those rows are fed only by the straps of the vertical channels, which leaves the port buffers on them with the worst drop of the top. Keeping cells out of those rows overfilled the bins of the port registers.

Scan
----

Every flop is a scan flop but those of the reset synchronisers. Plain flops are swapped for their scan twins after the floorplan and chained by location after a first placement. The slice has ten chains (5,433 flops, 544 at most in one chain). The scan ports were fixed at 88 before the first synthesis, when the top was planned at 18,000 cells, and its 8,552 gclk flops then gave 1,222 to each of seven chains, over the limit of 700. The top now has 96 scan ports. Chains 10i to 10i+9 belong to slice i and pass through its clamps, chains 80 to 94 take the top's gclk flops (571 at most) and chain 95 its cfg_clk flops.

RTL freeze
----------

The RTL is frozen at commit 161512c, whose last change gave the top 96 scan ports so that no chain holds more than 700 flops. The whole sign-off runs after it called for no other RTL change. A later change needs a reason from a report, a review finding or a failing test, and is recorded here with it. Code coverage has run in CI since the freeze.

Rules settled in the second review
----------------------------------

- Credits that fall due in one cycle are queued per lane and sent one pulse a cycle.
- The controller changes ``pwr_off_req`` only while ``pwr_off_ack`` equals it. The request's synchroniser resets to 1, and a request of 1 during the on sequence returns the sequencer to the off state.
- The credit grant starts 16 cycles after the rising edge of ``rst_n``, and the tile buffer must be out of reset by then.
- Each reset synchroniser drives synchronous resets through two more plain flops.
- The binding of slices to ports stays fixed. A slice's rate is bounded by its own port, and a pattern with two heavy lanes on one port is below the requirement's rate (review item C2, open).
