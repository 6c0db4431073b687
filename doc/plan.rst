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

``rst_n`` and ``cfg_rst_n`` each enter a reset synchroniser with asynchronous assertion and synchronous release. Its output passes two more plain flops before it reaches any synchronous reset, so assertion also reaches every register on one clock edge and its distribution is a timed path. All other flops take reset through their data input, because the kit's scan flops have no reset pin. ``reg_ack``, ``tile_credit``, the dispatch valids and the slices' reset are also gated with the synchroniser's front stage, which falls with the reset pin and opens only once the plain flops have released, so that a reset pulse between two clock edges lets out no state from before it. The slices' reset is otherwise a registered output of the power sequencer.

Draw state crosses from ``cfg_clk`` to ``gclk`` as a held word qualified by a two-phase toggle through a two-flop synchroniser, and ``STATUS`` crosses back the same way. Every crossing and asynchronous input is bounded by a ``set_max_delay`` of one gclk period with the clock latencies ignored, and has no hold check.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. Each chain holds flops of one clock.

The top's gclk tree starts at the clock pin in the notch's inner corner with a BUFx12f root, and uses BUFx4 and BUFx6f below it (larger buffers drew their current from a few microns of rail and set the top's worst drop). Leaf clusters hold at most 16 sinks within 12 um, the skew target is 20 ps, and the wires above the leaves run on M6 and M7. The mean arrival at the registers is about 550 ps at SS with the late derate and 305 ps at FF, about 60% of the period. The L-shaped outline sets most of it: the farthest sinks lie about 400 um of channel from the notch corner, which takes 14 levels, three of them with a single branch at the top of the tree, and each register behind a clock gate has the gate and two or three levels more below it. Every path between two branches pays 5% of the latency below their common point at each end, about 27 ps on the choice's paths to port 1, which part 300 ps from the root.

We group the registers by the data flow and report each group's arrival (``scripts/clock_groups.tcl``). Built this way, the choice's flops, the capture registers, the ports' registers, the link and the edge registers arrive within about 10 ps of one another at the tree's estimate. One offset is set on purpose. The slices' clock pins arrive about 90 ps before the top's registers at SS: three buffers behind the slice clock gate delay them by about 40 ps at FF and 65 ps at SS, so that the slices' warps do not reach the capture registers too early for hold at FF, where the slices' own trees shrink to 75 ps.

Routed, port 1's output registers get their clock 13 ps before the choice's flops on average, and the worst path of the routed top (the choice's ``turn_7`` to port 1's ``disp_data[394]``) loses 55 ps to its clocks: 27 ps of skew and 27 ps of derate below the common point. One buffer behind each of port 1's two clock gates gave those registers 22 ps at SS and 14 ps at FF of the hold that the skid and the selects leave there, but every layout built with it routed globally worse than the flow's (runs o20, o21 and o25), so it is not kept. The ECO mends that path instead (``runs/l2_closure.rst``). A tree with clusters of 32 sinks within 20 um took out 257 buffers but only 16 ps of latency, and its global route was worse too (run o23), so a shorter tree does not pay back its derate on this outline.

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

A credit returns when the compare stage takes a quad from the FIFO. From the quad's cycle 0 the pop leaves the slice at the end of cycle 2, passes the clamp into the credit queue at the end of cycle 3, enters the ``tile_credit`` register at the end of cycle 4 and stands on the pin in cycle 5. The tile buffer can send the next quad in cycle 6, so the round trip of about six cycles is well inside the nine credits per lane.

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

W = 6 comes nearest the planned 26,000 cells and is the chosen width. A sixteen-invocation quad then takes three select cycles and ends in cycle 7, and the slice itself takes quads of up to six invocations at one per cycle. At the block's ports a slice's first departures come one warp every other cycle, with a second departure in the next cycle only where the ports have room (see Dispatch merge), so at one quad per cycle it sends about four invocations a quad, and W above 4 buys latency, not throughput.

The top's first synthesis gave 28,103 cells (8,641 registers, run p1) against the first estimate of 18,000. The difference is the warp path. Each slice's warp output is captured in a register next to its clamps (401 flops a slice), so that the ready path from a dispatch port never crosses a channel and a slice in one cycle, and the link and the ports' output and skid registers add 1,600 flops more. The estimate left these registers out. The top's planned size is therefore 26,000 cells, from its synthesis at the RTL freeze of commit cc0086d (26,289 cells, run r10), and its size limit is 52,000 cells. The second entries of slices 6 and 7 and the make-up rules bring it to 29,214 (see Size).

=====  =============  ==================  ==================  ============
Level  Planned cells  First synthesis p1  cc0086d, synthesis  Placed, r10
=====  =============  ==================  ==================  ============
slice  26,000         25,032              25,032              28,820
top    26,000         28,103              26,289              48,008
block  234,000        228,359             226,545             278,568
=====  =============  ==================  ==================  ============

The planned top was 18,000 cells until the RTL freeze of commit cc0086d, and the block 226,000. The placed counts include repair and port buffers, the scan-enable trees and the buffers of the top's streams, and leave out taps, so the placed block is about 279,000 cells against the estimate of about 226,000.

Floorplan
---------

The slice is square, and its core is sized so that the synthesized cell area with scan flops (3,938 um2) fills 52% of it. The core is 87.48 um square (rounded to whole row pairs, 51.5%), and the die 89.64 um with a 1.08 um margin for the pins. Slices route M1 to M6. Quad pins are on the east edge (M4 and M6), warp pins on the south edge (M3 and M5), the scan and test pins on the north edge, and ``gclk`` and ``rst_n`` near mid-height on the east edge.

A band from y = 81.0 to 87.4 um across the slice is kept free of the slice's M4 and M6 for the top's link (see Dispatch merge): routing blockages on both layers, no row whose rail stack would land there (26 rows, y = 80.73 to 87.75 um), the east pins stepped over it, and the abstract's obstructions cut open over it. The rows taken out raise the placement density, and the slice's setup margin at SS fell from +89.8 to +19.3 ps (runs s11 and s12). About 24 of the slice's nets cross the band on M3 and M5, mostly scan nets, one clock leaf and a dozen data nets. A crossing under the band of the top's wires picks up about 0.5 fF, and with 1 fF added to every crossing net the slice's worst slacks did not move; each crossing net keeps at least +11.3 ps of hold and +115 ps of setup. At the top the link's wires are extracted with the top's own wires, and their coupling to the slice's wires below is not extracted at either level, which the margins above cover.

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

The die is the L itself. The tile lanes enter on the notch's inner edges, lanes 0 to 3 on the horizontal edge and lanes 4 to 7 on the vertical edge, ordered so that each lane faces its slice or the channel that leads to it. The dispatch ports leave on the south edge, ``disp0_*`` under slices 0 and 1 and ``disp1_*`` under slices 2 and 3 (see Dispatch merge). The register port, power handshake, scan and test pins and ``cfg_clk`` sit on the north edge of the west arm. Every layer is blocked over the notch, because the global router does not follow the die polygon.

Dispatch merge
--------------

Each slice's warp output is captured in a register at its pins (``srs_top_capture``), whose ready leaves a flop, so that a port's decision never reaches into a slice in the same cycle. A slice at four invocations a quad closes a warp every other cycle, half a warp per cycle, and a port takes one warp per cycle. The requirement (every slice at one quad per cycle while each gives four invocations or fewer and the eight together 16 or fewer) therefore needs up to 1.5 warps per cycle out of the west column (slices 0, 4 and 6), of which port 0 takes one, and up to 2 warps per cycle out of slices 2, 3, 5 and 7, of which port 1 takes one. Port 0's bits stand under slices 0 and 1 and port 1's under slices 2 and 3, so the wires across the line between the west column and the rest are port 0's 120 bits under slice 1, slice 1's or B's 280 bits going west, and a second way out of the west column to port 1: 600 wires and their control. The south channel carries the first 400, so the second way takes another path.

Sources and ways
~~~~~~~~~~~~~~~~

The floorplan gives the merge six sources: slice 0, the pre-select A of slices 4 and 6 above slice 0, slice 1, the pre-select B of slices 5 and 7 above slice 1, and slices 2 and 3. A and B each pass one warp per cycle, of either slice of their pair.

======  =================  ===========================================================
Source  Port 0             Port 1
======  =================  ===========================================================
0       yes                no
A       yes                by the link, two cycles later
1       yes                yes
B       yes                yes
2, 3    no                 yes
======  =================  ===========================================================

- Port 0 takes slice 1 or B through one select at slice 1 (``u_west_select``), whose output runs west to port 0's bits under slice 0 as slice 1's warp alone did before. The south channel's wires per cut do not change, and the bin under slice 1 gains 400 select cells.
- Port 1 takes slice 1 or B through a second select at slice 1 (``u_shared_select``), so slice 1 and B can leave on the two ports in one cycle.
- The link carries one warp of A to port 1 in two beats on 200 wires. A launch register of 400 flops next to A takes the warp, a select of 200 cells puts its low half and then its high half on the wires, and a register of 200 flops at port 1 holds the first beat. Port 1 takes the warp from that register and the wires in the cycle after the second beat is on them. The launch register takes a new warp on the edge on which port 1 takes its last one, so the link carries half a warp per cycle.

With these ways every load inside the requirement has room. In every cut of the graph of sources and ports the demand is at most the capacity, for example slices 0, 4 and 6 at 12 invocations with slice 2 at 4: port 0 takes one warp per cycle of the column, the link half a warp, and port 1 the link's half and slice 2's half.

Choice
~~~~~~

The choice is made one cycle ahead, from flops (``srs_top_arbiter``). In cycle c it looks at the capture registers' valid flops, leaves out those whose warp leaves at the next edge, and picks what each port and the link take at edge c+2. The picks are registered at edge c+1 and drive every select of 400 bits from flops. The registered pick of a slice also sets its capture register's ready flop, so a full capture register takes the slice's next warp on the edge on which its head leaves. A head leaves at the earliest two edges after it became the head, so a slice at four invocations a quad keeps its rate from first departures alone. A slice can leave again in the next cycle where there is room, and the capture registers of slices 6 and 7 hold two warps (see Make-up departures).

- The ports are work-conserving: neither stays idle while a warp that it can take directly waits, except for the second slice of a pair whose partner leaves in that cycle.
- Every pair of slices is compared at once on a key. A first departure that has waited 7 cycles comes first, then the first departure of a behind slice, and a make-up departure comes last. Among the others a slice that holds or offers a further warp comes first, because its lane stalls next. Then come the slices that send back to back (the last warp left at the last edge and the next is already held), while no warp has waited 4 cycles, then the oldest warp. Among equal keys a pointer that moves by three slices each cycle decides. Within a pair a first departure leads a make-up and a behind slice leads the other, and then the slice that sends back to back leads unless its partner has waited two cycles.
- Where one source of slice 1 and B is first at both ports, it goes to the port whose second candidate comes later in that order, so both ports stay busy.
- The link is not work-conserving. A launch picked in cycle c claims port 1's pick in cycle c+2 for the arriving warp, so the launch test looks at what port 1 will want then (see Launch test). A then goes to the link when port 0 has another candidate, and the ports choose among their other sources as in any cycle. Taking the link whenever it is free would crowd out slices 2 and 3 (slices 0, 4, 6, 2 and 3 at 4, 3, 1, 4 and 4 invocations offer port 1 1.125 warps per cycle).
- Once a warp has waited 4 cycles the ports are oversubscribed, and the slices that send back to back lose their place. A head that has waited 7 cycles goes ahead of every other first departure.

Make-up departures
^^^^^^^^^^^^^^^^^^

A capture register of one entry passes one warp every other cycle, which is exactly the rate of a slice at four invocations a quad. A slice's pipeline writes its next warp buffer in the cycle after it hands one over, so a slice at four that is held back for one cycle stalls its compactor for that cycle and loses the quad for good. A slice therefore can leave twice in successive cycles, and the capture registers of slices 6 and 7 have a second entry:

- The head leaves as before, at the earliest two edges after it became the head (a first departure). The warp behind a head that leaves at the next edge, in a second entry or offered by the slice, can be picked in the same cycle for the edge after (a make-up departure). A slice can then leave in successive cycles while make-ups find room.
- A capture register with a second entry takes the slice's next warp at any edge after which it holds two warps at most, so a held-back slice hands its next warp over on time and its compactor does not stall. The one-entry registers of slices 0 to 5 take the next warp at the edge on which the head leaves, as before.
- A slice is behind when its head was not taken, with a further warp behind it, in a cycle in which the choice could take it. Behind is one flop a slice. It is cleared when the slice makes up, when its capture register is empty, and while the slice is above its rate.
- A behind slice's first departure ranks ahead of every other first departure but a warp that has waited 7 cycles, so that a slice that lost a cycle gets the next one, and no slice waits without bound behind others that keep becoming behind.
- A make-up departure ranks after every first departure. It takes only a slot that no first departure wants, and stays beside a launch on either port. The ports stay work-conserving for every warp that the top holds, except the warp behind one that went on the link, which leaves two edges after it.
- A slice above its rate (slice 0 at six invocations a quad) never becomes behind. The top counts two for each warp that it takes from a slice and one for each quad that the slice pops, down to zero and up to 15. The count stays near zero at four invocations a quad, falls at fewer and climbs at more, and a count of 8 or more marks the slice as above its rate. A count of quads in the slice's FIFO does not tell the two apart, because a slice at four that has lost quads holds as many as one at six.
- A slice whose last warp went on the link does not make up, and a make-up never goes on the link. The next warp then leaves two edges after the launch at the earliest and is on port 0 in the cycle in which the link's warp is on port 1.

A make-up warp is on its port in the cycle after edge t+1 for a handover at edge t, and only when the slice's previous warp left at edge t.

Second entries in more capture registers meet more loads in the load harness (18 draws below 0.97 of 3,000 with slices 4 to 7 against 24 with slices 6 and 7, ``runs/dispatch_harness.rst``), but the entries of slices 0 to 5 fill the bins under those slices and the channel above the south arm, where the streams to both ports pass: global routing went 20,500 tracks over its reserve with all eight and about 9,500 with slices 4 to 7, and neither closed setup. Slices 6 and 7 stand in the north row, whose channels had room. Their second entries are clock-gated, and each head loads from the slice or from the second entry through a select of 400 bits, driven by a copy of the second entry's valid flop that stands with the selects.

The first and second candidates of each port are found side by side from the comparisons, so that the choice is about 20 gates deep. The launch test reads only flops and the pairs' candidates, so A leaves port 0's candidates before the ports' comparison starts (see Launch test).

Each port has an output and a skid register. A pick is registered only if its port will hold a free register at the next edge, which ``disp0_ready`` and ``disp1_ready`` decide in the same cycle on a short path outside the choice (ready, the output and skid valid flops, the registered pick, then an AND at each pick flop and capture ready flop). The ready inputs arrive 460 ps into the cycle, which leaves 404 ps for that AND and up to about 300 um of wire from the ready pins to the pick and ready flops at the foot of the channel between slices 1 and 2.

Launch test
^^^^^^^^^^^

A launch picked in cycle c takes the warp at edge c+2 and claims port 1's pick in cycle c+2, so the warp that port 1 would have picked in that cycle waits a cycle. The test therefore asks whether port 1 will want that edge for a first departure, from the flops that the choice reads in cycle c:

- A waiting first departure of slice 2 or 3 stops a launch, unless it is the only warp that port 1 can take in cycle c. Beside other candidates it may still wait in cycle c+2 when port 1 takes another warp first, and a slice at four invocations a quad whose head port 1 takes in cycle c has its next warp standing in cycle c+2. A lone head is taken in cycle c, so a launch costs at most one cycle of wait to that next warp, while without it port 1 can idle in cycle c+2. With slices 2 and 3 at three invocations a quad a head of one of them waits in nearly every cycle, and the column's excess then found no cycle to launch in (bench case ``port1_idle_launch``, where port 1 idled one cycle in eight and slice 4 fell to 0.76).
- A warp that slice 2 or 3 offered at the last edge and that its full capture register did not take stops a launch, since that warp goes in when the head leaves and stands by cycle c+2. Slices 2 and 3 have one entry, and a slice at four hands its next warp over at the edge at which its head leaves, so this flop is set only for a slice that was held back.
- A waiting first departure of pair B (slice 5 or 7) stops a launch, since the pair's other slice often stands as soon as it leaves.
- A waiting first departure of slice 1 stops a launch only when slice 1 offered a further warp at the last edge that was not taken. Otherwise it is picked in cycle c or c+1 on either port and has nothing standing in cycle c+2.
- In a cycle that the link's last warp claims, port 1 picks nothing else, and its waiting first departures are picked in the next cycle, so they do not stop a launch. The warps offered behind the heads of slices 2 and 3 still do, so launches in claimed cycles cannot take every other cycle of port 1 from them.
- The launched slice's next warp cannot make up. It leaves two edges after the launched warp at the earliest and is on port 0 in the cycle in which the link's warp is on port 1.

The test of the earlier freeze stopped a launch on any waiting first departure of port 1 in cycle c. With slices 0 and 6 at four, slice 2 at four and slice 1 at two, port 1 is full with slice 2, slice 1 and a quarter of a warp a cycle from the link. There that test stopped the launch in the cycle in which slice 1 left, and the next launch came in a cycle with nothing to claim, so port 1 was idle once in 12 cycles and slices 0 and 6 fell to 0.92 quads a cycle (review item L2). A launch now leaves A out of port 0's candidates in that cycle, so port 0 and port 1 resolve slice 1 and B between them as in any cycle, and port 1 keeps every pick beside a launch.

The wait bounds do not change. A claim delays one warp of port 1 by one cycle, as before, and launches are at most every other cycle.

Order
~~~~~

A slice's warps leave one port in the order in which they were closed, because each port takes them in that order and holds no more than two. A warp of slice 4 or 6 sent on the link leaves its capture register two cycles before the slice's next warp can leave on port 0, and the link's two cycles match that, so both are on their ports in the same cycle when port 1 takes the link's warp at once. Port 1 does so whenever its ready was high, so a slice's later warp overtakes an earlier one only after a cycle of low ready on the other port, as the interface allows.

Timing
~~~~~~

The longest path of the choice runs from the valid and wait flops through the comparisons, the pairs' candidates, the two ports' first and second candidates and the ready qualifier to the pick flops and to the capture registers' ready flops: about 20 gates, or 700 ps at the slow corner. The ready flops therefore stand with the choice, not at the slices' pins. A ready flop reaches its slice's pin over up to 300 um of wire, about 230 ps, well inside the slice's input budget of 450 ps. The choice cannot see a warp that enters a capture register at the same edge (the slice's 500 ps output budget, up to 220 ps of wire to the valid flops and the choice exceed the 864 ps left after uncertainty), which the cycle of waiting above accounts for. The capture register's own ready flop does see it: the slice's warp valid reaches that flop's input through three gates, as in the register of one entry, so a full register never takes a third warp. The data path now starts at the pick flops: a select of 400 bits, the leg of up to 101.5 um and the port's register, about 450 ps. Each beat of the link crosses 400 to 500 um of buffered wire through the corridor (below), about 300 ps, with a buffer on each side of the slice it crosses and two over slice 2 or 3 where it drops to port 1. A warp reaches its port one cycle later than before, and two cycles more on the link.

Size
~~~~

The link adds 400 launch flops, 200 first-beat flops and 200 beat selects, B's way to port 0 400 selects and the link's input to port 1 400 gates, and the choice's pick flops about 30 flops. The top's gclk flops grew from 7,799 to 8,420 with the link. The second entries of slices 6 and 7, the choice's new flops and the rate counts bring the synthesized top from 26,289 cells at the RTL freeze of cc0086d to 29,214, and the launch test to 29,253, inside its limit of 52,000, which the sign-off's size check applies to the synthesized netlist. The placed count is higher (repair, port and link buffers, scan-enable trees) and is not bound by that limit.

Placement of the merge
~~~~~~~~~~~~~~~~~~~~~~

Port 0's output and skid registers are split by bit: seven bits in ten stand under slice 0 and the rest under slice 1, each under the warp pin of the same bit and each output pin on M5 under its register. Port 1's put six bits in ten under slice 2 and the rest under slice 3. The selects are the kit's AND-OR gates, one for each bit, instantiated so that synthesis keeps each as one cell that the floorplan can place beside its inputs. Only its output crosses to the port register, which fixes the wires per cut:

===========  ===============================================  ===================
Cut          Streams                                          Wires
===========  ===============================================  ===================
slices 0, 1  port 0's column select east to the bits under    120 + 280 + control
             slice 1, slice 1's or B's warp west to the bits
             under slice 0
slices 1, 2  port 1's stream from slices 1, 5 and 7 east         400 + control
slices 2, 3  port 1's stream east to the bits under slice 3    160 + control
===========  ===============================================  ===================

The bits of slice 3's warp that port 1 takes under slice 2 rise over slice 3, run west in the channel above the south arm and drop over slice 2, with a buffer at each turn. Taking them along the south channel, with every other cut at 400 bits, left global routing 10,200 tracks over its reserve in that channel (run t16).

The capture registers, the ports' output and skid registers and the link's registers are clocked through clock gates of the kit (``srs_clock_gate``), one for each register, enabled when the register loads. Their flops then need no hold select. ``test_mode`` opens the gates for scan. The bins under slices 0 to 3 are held to about 70% of their rows after placement. The choice and the capture registers' valid, ready and backlog flops stand at the foot of the channel between slices 1 and 2.

Two routes of the link were judged at placement and global route, with the link's registers placed as above (``runs/link_route.rst``):

- a three-way split of about 67 wires through each horizontal channel of the west arm, up over slices 4 and 6 on M7 from the launch register, east to the spine, down the spine and over slice 2 or 3 on M7 to port 1;
- a corridor through the slice: a band 6.4 um tall (slice y = 81.0 to 87.4 um) in which the slice keeps M4 and M6 free, open in the slice's abstract, so that the top routes the link across slices on M4 and M6.

The three horizontal channels already held about 78% of their tracks within the router's reserve at the cut over slices 1 and 5 (423, 397 and 427 nets), and the split's 67 wires each took lane 0's and the north channel over their capacity along their whole length: 5,167 to 6,011 tracks over the reserve outside the south channel. One band holds 100 to 150 nets within the reserve, so the corridor deals the wires out over the bands of slices 1 and 5, 100 each, and leaves 68 to 73 tracks over the reserve outside the south channel, against 118 in the last layout before the link. The corridor is kept. Each wire crosses its slice between a buffer in the channel west of it and one east of it, runs down the spine and drops over slice 2 or 3 on M7 through two buffers, one above its first-beat flop and one above the port's gate of its second beat. Every slice carries the band, since there is one hardened slice, and loses 7.3% of its horizontal M4 and M6 tracks.

The south channel overflows the router's reserve in every run with the new merge (7,400 to 9,700 tracks against 4,138 before), under slice 1 and the west half of slice 2, where the second select of slice 1 and the link's entry into port 1 were added. It carries no link wire.

The link's first-beat flops therefore stand in the channel above slices 2 and 3, beside their drop buffers, and each drives a drop of its own to the port's gate. Seventy bits of slice 1's warp to port 0 (those of bits 300 to 399 that leave under slice 0) rise over slice 1, cross the bands of slices 1 and 0 through a buffer held at band height between them, and drop over slice 0. The south channel is then about 4,700 tracks over the reserve, under the east part of slice 1 and the west half of slice 2, where the shared stream passes whole. Its paths lack the slack for a detour through the bands (South channel relief at global route).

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

The IR limit of 3% at 1.25 times the peak power is 2.4% at the peak. It is shared out as 0.4% inside a slice and 2.0% in the top, from bump to cell or to slice pin. The slice's grid has M1 and M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um, with its VDD_MS and VSS pins on M6. The top's grid carries VDD, VDD_MS and VSS on a mesh that fills M8 and M9, and drops through M7 and the channel feeds.

Bumps sit on a 50 um array over the outline. A site whose centre lies over a slice carries VDD_MS. Elsewhere one site in three (column plus row a multiple of three) carries VDD and the others VSS, since VSS also returns the slices' current. The origin (20.0, 8.0) um puts every other row of sites in a horizontal channel (y = 8, 108, 208 and 308 um) and the rows between over the middle of each row of slices, with two sites on each slice. The sites at (220, 8) and (220, 208) um carry VDD as well: in run t17 the south channel east of x = 200 um and the corner of the spine, where the top's logic is densest, read the worst VDD drop outside two unfed rails (1.7% and 2.0%). VDD carries the top's own current alone, which that run counted in full. The sites at (20, 8) and (70, 8) um trade places, VSS at the first and VDD at the second: in run t32 port 0's registers at the west end of the south channel, 68 um from the nearest VSS site, read 2.05% of VSS at the two-invocation stream, and with the trade the worst VSS drop is 1.78% there (run t34) and VDD's 1.53%.

======  =====
Net     Sites
======  =====
VDD     12
VDD_MS  16
VSS     16
======  =====

The first pass used the origin (6.0, 28.0) um, which gives each slice four sites but VDD only five, all east of x = 200 um. The top's VDD then dropped 7 to 14% in the south channel on the mesh alone, against 1.3 to 2.4% for VSS (run t14's map, outside the pin rows).

Each bump is taken as a pad 16 um square on its site, fed to the M9 straps of its net that run under it. The sign-off's feed points lie on those straps every 3 um under the pad (``make top-bumps`` writes them).

The top's grid is derived from the current that it carries:

- The top's own cells drew 39 mW in run t14, 56 mA at 0.7 V. After placement 44% of the top's cell area stands in the south channel, so that channel draws about 25 mA along its 394 um, or 63 uA per um for each of VDD and VSS, and 2.9 uA per um on each of its 22 rails of one net.
- A rail is the M1 and M2 followpins together, 18 nm wide at 1.268 and 0.832 ohm a square: 28 ohm per um. Fed at both ends every L um, it drops i R L^2 / 8, which is 4.4 mV (0.62%) at L = 20.7 um and 1.1 mV (0.16%) at L = 10.4 um.
- A via stack from a rail to M7 is 20 ohm, most of it the single cut from M5 to M6. At one stack on every third rail and a feed every 10.4 um, a stack carries 90 uA and drops 1.8 mV (0.26%).
- M8 and M9 have 0.401 ohm a square. With VSS on half of each layer and VDD and VDD_MS on a quarter, a net's mesh acts as a sheet of 0.8 or 1.6 ohm a square in each direction, and a bump feeding 11 to 13 mA spreads it over a radius of about 25 um for 3 to 6 mV (0.4 to 0.9%).
- The top's 2.0% is shared out as 0.2% for the rails, 0.3% for the stacks, and the rest for the mesh and bumps, aiming at 1.6% in all.

The grid of the top:

- M1 and M2 rails on every row, as in the slice. The rows along the die's south and north edges are left out, since the rails there cannot take a via, and the rows within 0.8 um of the notch end short of it.
- M7 straps of VDD and VSS down each vertical channel, the spine's west leg and the east channel, with a via stack on every rail they cross.
- Channel feeds every 10.368 um for each net across every horizontal channel and the spine's south leg, with one more near each die edge. Each feed is an M3 bar of the stack's width over all rails of its net, joined to each rail by the stack's first via, with the whole stack to M7 on every third rail and a short M7 strap to the M8 straps of its net. The pads on M4 to M6, which cut the horizontal tracks, so stand at a third of the rails. The dispatch pins and the north pins are on M5 alone, so the bars reach the rails along them.
- M8 and M9 filled with straps of VDD, VSS, VDD_MS and VSS in turn, 1.7 um wide at 2.82 um centres, a group every ninth of the slice pitch, so that every horizontal channel holds its VDD and VSS straps at the same place. VDD straps over the slices cost no M7 track.
- The slices' VDD_MS and VSS pins on M6 join M7 straps over each slice every 7.2 um.

On this grid the sign-off reads VDD 1.53%, VSS 1.73% and VDD_MS 1.19% at the edge-heavy stream (run t21), and 1.54%, 1.84% and 1.33% at the two-invocation stream (run t22). VSS misses the aim of 1.6% but keeps under the share of 2.0%. Its worst point is the west end of the south channel, where port 0's registers stand 68 um from the nearest VSS site. With the make-up departures and the second entries the top draws 150.8 and 169.2 mW, and that point read 2.05% at the two-invocation stream (run t32) until the sites at (20, 8) and (70, 8) um traded nets (above): the sign-off then reads VDD 1.59%, VSS 1.73% and VDD_MS 1.21% at the edge-heavy stream and 1.53%, 1.78% and 1.43% at the two-invocation stream (runs t33 and t34).

The quick estimate with the bench's workload activity (``make top-ir-estimate``) compares grids on the placed top, with each slice at its own sign-off run's power. On a placement of the merge before run t15 it gave VDD 1.90%, VSS 2.97% and VDD_MS 0.90% (run e5), and on the placed top of run t19 VDD 2.17%, VSS 2.52% and VDD_MS 0.90% (run e6), where the sign-off then read 1.67%, 1.72% and 1.19% on the same layout (run t20). On run t14's own layout it read VDD 75.6%, VSS 64.2% and VDD_MS 2.43% against the sign-off's 60.2%, 47.2% and 1.82%, so it reads a quarter to a third high.

Scan
----

Every flop is a scan flop but those of the reset synchronisers. Plain flops are swapped for their scan twins after the floorplan and chained by location after a first placement. The slice has ten chains (5,433 flops, 544 at most in one chain). The scan ports were fixed at 88 before the first synthesis, when the top was planned at 18,000 cells, and its 8,552 gclk flops then gave 1,222 to each of seven chains, over the limit of 700. The top now has 96 scan ports. Chains 10i to 10i+9 belong to slice i and pass through its clamps, chains 80 to 94 take the top's gclk flops (619 at most with the second entries of slices 6 and 7, 9,280 in all) and chain 95 its 83 cfg_clk flops. Second entries in all eight capture registers would have put about 777 flops on each of those chains and needed at least 17 of them.

RTL freeze
----------

The RTL was first frozen at commit 161512c, whose last change gave the top 96 scan ports so that no chain holds more than 700 flops. A later change needs a reason from a report, a review finding or a failing test, and is recorded here with it. Code coverage has run in CI since the first freeze.

- Commit 01b694e, the dispatch merge (see Dispatch merge), for review item C2: with lanes 0 and 1 at four invocations and the others at one, slices 0 and 1 accepted 0.75 quads a cycle against one.
- Commit 2f98af4: slice 1 goes to port 0 when port 0 has nothing of its own to send. The dispatch run's random phase 1, inside the limits in every cycle, had slices 1 and 3 at 0.968 and 0.920 quads a cycle, because slice 1, sending back to back, took port 1 ahead of port 1's own slices while port 0 had room.
- Commit cc0086d: the dispatch merge with the link (see Dispatch merge). Slices 0, 4 and 6 reached only port 0 and slices 2, 3, 5 and 7 only port 1, so a group above 8 invocations a cycle shared one port although the two carry 16. The bench's dispatch run failed in its column phases (port 0 idle in 2 to 5 of 400 cycles with slices 0, 4 and 6 at 8.5 to 9.0 a cycle), and review items C2 and M2 named the load envelope as the cause.
- Two later choices for review item E3 (home ports, and the same with the fixes of review items F1 and F2) were modelled, reviewed and run in the bench, but not built: both route about 95 ps short of setup at the slow corner and neither meets every load inside the requirement (``runs/choice_model.rst``).
- Commit 6759a8e: make-up departures, second capture entries on slices 6 and 7 and the count of warps against pops (see Make-up departures), for review item E3 and the five failing dispatch runs. On cc0086d 168 of 3,000 draws inside the requirement left a slice below 0.97 quads a cycle in the load harness, and the dispatch runs failed on the named loads heavy_4_and_5 and heavy_6_and_7 (0.750) on every seed. With this RTL 24 draws miss, every named, every-cycle and full-load case of the five dispatch runs passes, and they fail only on loads above 16 invocations in some cycles (``runs/dispatch_harness.rst``, ``runs/bench.rst``).
- Commit 9f7a4c3: the link's launch test looks at the cycle that the launch claims (see Launch test), for review item L2. With the old test port 1 lost a cycle in 12 in column_with_slice1_at_two from one start (slices 0 and 6 at 0.917 and 0.920), and launches in claimed cycles took every other cycle of port 1 from slices 2 and 3 in late_2_and_3_beside_launches (0.677). Both pass with the new test, the load harness's bound misses went from 24 and 17 (seeds 11 and 23) to 14 and 16, and the lowest rate of the every-cycle and full-load draws from 0.682 to 0.875 (``runs/launch_test.rst``). Synthesis reads -95.6 ps at the slow corner with ideal wires (6759a8e -73.2 ps), worst from ``waited`` to ``behind[7]`` through the comparisons and the ports' candidates, and 29,253 cells. After placement and repair the worst path of the choice reads -58.0 ps with ideal clocks (the leave flop of slice 4 to ``turn_7``; 6759a8e +63.0 ps), +8.5 ps after the clock tree, and +4.5 ps after the repair on the global routes (run o16, 6759a8e +15.3 ps). Routed, it reads -57.1 ps, and -115.5 ps after the ECO (runs r12, t35 and t36): nets from the shared select to the near select take detours of up to 290 um through the full south channel, so this RTL had no sign-off then (``runs/release_1_3.rst``). The ECO now mends those detours (run t44, ``runs/l2_closure.rst``).
- Commit 0089693 gave each slice's clamps a copy of the clamp flag, because with the choice above the south channel (run o18) the one flag in the notch corner reached slice 6's second entry 85 ps late. Commit 253ff08 took it back: those regions routed with more detours than the flow's (runs t41 to t43), and with the flow's regions the copies only moved the placement (runs o21 and o24), where the one flag meets timing.
- Commit 93326c8: the reset synchroniser's gate on ``reg_ack``, ``tile_credit``, the dispatch valids and the slices' reset opens only once the synchronous reset has released, because a reset pulse between two clock edges opened it on the edge at which that reset first acted and let a warp from before the pulse out on ``disp1_valid`` and an acknowledged ``DRAW_STATE`` write be lost. The on sequence no longer waits for the reload of ``DRAW_STATE`` while the cfg_clk side is in reset, because with ``cfg_rst_n`` held after ``rst_n`` the acknowledge stayed 1 until about 24 edges after ``cfg_rst_n`` rose (bench cases ``reset_pulse``, ``cfg_reset_pulse`` and ``cfg_release_late``).
- Commit be35263, where the RTL stands now: a head of slice 2 or 3 that is port 1's only candidate no longer stops a launch (see Launch test), because two loads inside the requirement left slice 4 at 0.757 and slice 0 at 0.765 quads a cycle (bench cases ``port1_idle_launch`` and ``west_behind``, ``runs/reset_launch_shift.rst``). The load harness's bound misses went from 14 and 16 (seeds 11 and 23) to 12 and 17. The routed top meets setup by +28.0 ps at SS in the sign-off (run t53), worst from slice 4's capture flag to ``turn_7``.

Rules settled in the second review
----------------------------------

- Credits that fall due in one cycle are queued per lane and sent one pulse a cycle.
- The controller changes ``pwr_off_req`` only while ``pwr_off_ack`` equals it. The request's synchroniser resets to 1, and a request of 1 during the on sequence returns the sequencer to the off state.
- The credit grant starts 16 cycles after the rising edge of ``rst_n``, and the tile buffer must be out of reset by then.
- Each reset synchroniser drives synchronous resets through two more plain flops.
- The binding of slices to ports was replaced by the dispatch merge above (review item C2).
