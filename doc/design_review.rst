Design review
=============

The plan was reviewed twice before the RTL, and its dispatch merge again each time before that RTL changed, each time from the requirements and the plan alone. Every finding came with a failing case worked through the plan. The table keeps the case, its severity, the fix and the test or run that covers it. "Open" marks a finding whose fix or whose covering run does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Over a slice the top has only M7, running north to south. Six lanes and a warp stream would cross x = 182 um through channels that hold about 1,750 M4 and M6 tracks, and the upper channels carried two lanes each.
     - high
     - Slices take their quad on the east edge. Slices 5 and 7 abut the spine, lanes 1 to 3 run down vertical channels, lanes 0, 4 and 6 take one horizontal channel each, and a channel was added at the south arm's east end.
     - Wire count per channel and the congestion map from the top's global route. The first placement still overflowed (6% of the die, run t4), because the warp logic spread into the vertical channels and each port's pins spanned two slices. With each bit's logic held under its pin, each port under one slice and the streams over the slices on M7, 2 tracks on 2 edges remain over the router's reserve and detailed routing is clean (run t7). The grid's channel feeds, added for IR, take tracks again: about 6,300 over the reserve at the global route, while detailed routing ends with one marker of its own and the sign-off's routing and drc checks pass (run t14). With the dispatch merge and the grid of the second closure the global route ends 4,239 tracks over on 24 edges, and the south channel's cuts carry 164 to 494 nets of 742 tracks (run t21, ``runs/top_closure.rst``).
   * - R2
     - A quad sent just before the off request is seen reaches a FIFO after the drain check and is destroyed by the slice reset. Its credit never returns, and nine such events stall the lane.
     - high
     - The sequencer first clears an accept flag at the edge register and the drain waits for empty edge registers. A quad that arrives with the flag clear is dropped, counted and credited at once.
     - Testbench run ``power``.
   * - R3
     - ``rst_n`` alone in mid-traffic clears the credits held inside the block, and re-granting nine would overrun a FIFO if the tile buffer kept its own.
     - high
     - The same ``rst_n`` resets the tile buffer's counters. The block grants nine credits per lane after its reset.
     - Testbench run ``reset``.
   * - R4
     - A sequencer reset to running opens the clamps onto an unpowered domain. One reset to off and waiting for a falling request edge never powers up when the request is already low.
     - high
     - Reset to off and act on the level of the synchronised request.
     - Testbench run ``power`` (power-up with the request low), and the clamp simulation with a ``rst_n`` pulse while off (``make clamp-sim``, run c1).
   * - R5
     - Draw state sampled at ``tile_first`` or per slice applies a later update to the last quads of a tile.
     - high
     - One draw-state copy per tile tag, taken when the first lane starts the tile and carried with each quad.
     - Testbench run ``promote``.
   * - R6
     - With a plain toggle crossing, the word after a reset depends on whether the number of earlier writes was odd or even.
     - medium
     - One transfer is forced after each reset, from either side.
     - Testbench runs ``regs`` (``cfg_rst_n`` after odd and even write counts) and ``reset``.
   * - R7
     - The nine-cycle limit counted to the first invocation, so a 13-invocation quad took ten cycles.
     - medium
     - The limit ends at the last invocation. The pipeline was re-cut so the last write ends in cycle 4 + ceil(n/W), which needs W of 4 or more.
     - Testbench run ``sixteen`` (bound at the port), and the latency bench at the warp buffer (``make latency-sim``): the last write of a sixteen-invocation quad ends in cycle 7 on every lane, 8 cycles in all at W = 6.
   * - R8
     - One credit per beat of eight quads lets one heavy lane hold back all eight slices.
     - medium
     - One valid, first and credit per lane, and a lane order that rotates by one each quad row.
     - Testbench run ``mixed`` of the slice's bench, and the two-heavy-lane part of run ``light`` at the top.
   * - R9
     - Order is free across slices, so warps of two tiles with equal positions cannot be told apart at a port.
     - medium
     - A 2-bit tile tag in each record, and a rule against starting tile t+2 before every lane has started t+1, flagged when broken.
     - Testbench run ``order`` and the scoreboard, which keys on the tag.
   * - R10
     - The plan stated the port assignment two ways.
     - medium
     - Port 0 takes slices 0, 1, 4 and 6, and port 1 takes 2, 3, 5 and 7.
     - The scoreboard checks every warp's port in every run.
   * - R11
     - A centred bump array leaves four sites outside the slices, and the top's VDD current then drops about 37 mV over thin straps. The IR split gave the slice more than a block needs.
     - high
     - The array origin is chosen to put lines of sites in the spine and the south channel. The split is 0.4% in a slice and 2.0% at the top.
     - The bump map script (``scripts/bump_map.tcl``) found no origin that puts lines of sites in both the spine and the south channel, because the two lie at least 101.5 um apart. Origin (6.0, 28.0) meets the spine's legs and gives every slice four sites, but leaves the top only five VDD sites. Run t14 read VDD 60.2% and VSS 47.2% against 2.0% with that origin. The second closure moved the origin to (20, 8) um, with a row of sites in every horizontal channel, 12 of them VDD, and filled M8 and M9 with a mesh of all three nets: run t21 reads VDD 1.53%, VSS 1.73% and VDD_MS 1.19% (``runs/top_closure.rst``).
   * - R12
     - The size bar of 1.5 times ``cells`` and the missing crossing bound made the limits easier than the requirements.
     - medium
     - ``max_delay_ns`` of one gclk period is locked at the top. ``cells`` stays at twice the estimate, and the crossings are listed in the project's configuration.
     - First synthesis cell counts against the estimates (runs table), and the crossings check of each level's whole sign-off run (runs s5 and t14, and again s9 and t21, all passed).
   * - R13
     - The edge-heavy workload delivers a quarter warp per slice per cycle and runs the tile bus at half rate, so a stream of two-invocation quads draws more power.
     - medium
     - Both streams' power is measured, and IR is signed off at the higher.
     - Testbench run ``two_inv`` gives the stream. The slice draws 15.80 mW at it against 14.10 mW at the edge-heavy peak, with 0.151% and 0.146% of IR drop (runs s10 and s9). The top is judged at both: 146.7 mW with VDD 1.53%, VSS 1.73% and VDD_MS 1.19% at the edge-heavy stream (run t21), and 157.4 mW with VDD 1.54%, VSS 1.84% and VDD_MS 1.33% at the two-invocation stream (run t22).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A drop and a pop on one lane in one cycle would share a one-bit credit pulse, and the lane would lose a credit for good. The same happens while the grant after reset is still running.
     - high
     - A pending-credit counter per lane takes grants, drops and pops, two in one cycle if needed, and sends one pulse per cycle until it is empty.
     - Testbench run ``power`` (drops and pops together) and the tile buffer model's check that credits never exceed nine and all nine return.
   * - C2
     - With lanes 0 and 1 heavy (four invocations) and the rest light, the block needs 14 invocations per cycle, under the ports' 16, but port 0 is asked for 10 and carries 8. Slices 0 and 1 fall to about 0.75 quads per cycle.
     - medium
     - The dispatch merge was redesigned (see the review of the dispatch merge below): slice 1 uses either port, each port serves four turns, and a slice that sends back to back goes first. Loads in which slices 0, 4 and 6, or slices 2, 3, 5 and 7, yield more than 8 invocations a cycle stay below the requirement (item M2).
     - Testbench run ``light``, its two-heavy-lane part (the top's ``mixed`` case): every slice accepts 1.000 quads per cycle in this pattern (run b3), the figures that the sign-off's goals read.
   * - C3
     - After ``rst_n`` alone the acknowledge rises while the request is low. A controller that then raises the request would see a stale acknowledge, switch the supply off during the on sequence, and the clamps would open onto an unpowered domain.
     - high
     - The controller may change the request only while the acknowledge equals it. The request's synchroniser resets to 1, and a request of 1 during the on sequence returns the sequencer to the off state.
     - Testbench run ``power``, whose abort cases raise the request on each edge of the on sequence.
   * - C4
     - If the tile buffer leaves reset a few cycles after the block, the first credit pulses are lost and the lane runs below rate until the next reset.
     - medium
     - The grant starts 16 cycles after the rising edge of ``rst_n``, and the tile buffer must be out of reset by then.
     - Testbench run ``reset``, with the tile buffer's release at that limit.
   * - C5
     - An asynchronous reset assertion reaches the cfg-side word registers on different edges, so the gclk side can capture a word that is partly programmed and partly reset.
     - medium
     - Each reset synchroniser drives the synchronous resets through two more plain flops, so assertion reaches every register on one edge and is timed.
     - Setup timing of the reset trees, and the crossings check's reset scheme in the whole sign-off runs of both levels (runs s5 and t14, and again s9 and t21, all passed).

Review of the dispatch merge
----------------------------

The changed plan (the dispatch merge of review item C2) was reviewed from the requirements and the plan alone, with a cycle model of the ports' choice over 400 random loads inside the requirement's limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With port 1 choosing first, a back-to-back shared slice took port 1 while port 0 stood idle: slices 1 and 5 at four invocations and slice 2 at three left slice 2 at 0.571 quads per cycle, and 24 of 400 random loads inside the limits fell below one quad per cycle.
     - high
     - A joint choice of both ports came next, and its own review found 101 of 400 random loads below 0.97 (two shared slices locked into the same cycles) and a port left idle with slices 5 and 7 behind one select. Slice 1 alone is now shared, slices 5 and 7 belong to port 1, each port serves four turns, and a back-to-back slice goes first while no warp has waited 7 cycles. Slice 1 goes to port 0 when port 0 has nothing of its own, since taking port 1 by rank alone held slice 3 at 0.920 quads a cycle in a load inside the limits.
     - Testbench runs ``light`` (the locked case, every slice at 1.000) and ``dispatch`` (run b3): its eight random phases within the limits pass at 0.97 or more; its column phases, beyond port 0's 8 invocations a cycle, leave port 0 idle in 2 to 5 of 400 cycles (listed as a miss with item M2).
   * - M2
     - Slices 0, 4 and 6 reach port 0 alone. At four invocations each (12 a cycle in all) they get 0.667 quads per cycle, although the ports could carry 16.
     - high
     - None within the outline: the one stream across the cut between slices 0 and 1 and the channel above slice 1 are both full. The specification states the limit of 8 invocations a cycle for those slices, and the miss stays on the pending list.
     - Testbench run ``dispatch``, its column phases, which print each slice's rate and check that port 0 stays busy. In run b3 the slices of the column get 0.77 to 0.99 quads a cycle, and port 0 stands idle in 2 to 5 of 400 cycles (listed as a miss).
   * - M3
     - With the bump origin of the first pass all five VDD sites lie east of x = 200 um and north of y = 113 um, 130 to 320 um of strap from port 0's cells.
     - high
     - Bump origin (20, 8) um puts a row of sites in every horizontal channel, one in three of them VDD, and M8 and M9 are filled with a mesh of all three nets.
     - Sign-off ``ir`` of the top: VDD 1.53%, VSS 1.73%, VDD_MS 1.19% at the edge-heavy stream (run t21), VDD 1.54%, VSS 1.84%, VDD_MS 1.33% at the two-invocation stream (run t22).
   * - M4
     - The plan's 600 ps for the choice left out the data leg after the selects and the 400 loads of each select. Worked out, the path takes 770 to 870 ps of 889.
     - medium
     - The choice was cut to parallel summaries of each group, the capture valid flops stand with it, and the selects of the slice pairs above slices 0 and 1 take their candidate from flops.
     - Sign-off ``slack`` of the top: 42 of 42 items, +41.3 ps setup at SS and +9.2 ps hold at FF (run t21).
   * - M5
     - Two streams of 400 bits over slices 0 and 1 leave about 20 M7 tracks after the router's reserve.
     - medium
     - Slices 4 and 6, and 5 and 7, meet in one select above slice 0 and slice 1, so one stream crosses each. Two streams had left global routing 23,000 tracks over its reserve (run t15).
     - Global route of runs t15 to t21 (``runs/top_closure.rst``): 23,316 tracks over the reserve with two streams (t15), 4,239 with one over each slice (t21).
   * - M6
     - A shared slice's later warp can leave on one port while an earlier one waits on the other behind a low ready.
     - medium
     - The specification states that order is kept per port, and across the ports while both are ready.
     - Scoreboard of every testbench run.
   * - M7
     - A capture register passes at most one warp every other cycle, so a slice at five or six invocations a quad stays below one quad per cycle.
     - medium
     - None: the requirement asks for one quad per cycle at four invocations or fewer, which the capture register meets. The specification states the limit.
     - Testbench runs ``workload`` and ``two_inv``.
   * - M8
     - The bins under slice 1 would be over 70% full with half of port 0 beside both shared selects.
     - medium-low
     - Port 0 puts seven bits in ten under slice 0 and port 1 six in ten under slice 2, and the wide registers are clocked through clock gates, without hold selects.
     - The channel-bin report of the placed top: at most 68.4% under slice 0 (runs t19 and t21).

Review of the second way out of the west column
-----------------------------------------------

The changed plan (the dispatch merge with the link) was reviewed from the requirements and the plan alone, with a cycle model of the choice over every start phase of the named loads and 800 random loads inside the requirement, and a solver that looked for a schedule of every load of 16 invocations within the plan's structural limits. D1 to D5 were found in the plan before the review and are listed with its findings E1 to E12.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The 200-wire link split 100/100 puts 544 wires on lane 0's channel, where the power feeds leave room for about 540 within 75% of its tracks, and the other channels are full where the link would join them.
     - high
     - Both routes of the plan were counted at global route: a three-way split and a corridor through the slices. The corridor over slices 1 and 5 is kept.
     - ``runs/link_route.rst``: the split leaves 5,167 to 6,011 tracks over the reserve outside the south channel, the corridor 68 to 73 (runs ls1, ls2, lc2, lc3).
   * - D2
     - Taking the link whenever it is free crowds port 1: slices 0, 4, 6, 2 and 3 at 4, 3, 1, 4 and 4 invocations offer port 1 1.125 warps a cycle.
     - high
     - The ports are work-conserving and the link is not. A launch is made only in a cycle in which port 1 has nothing else to take, and the arriving warp goes first at port 1.
     - Bench case ``column_4_3_1_with_2_3`` of every dispatch run: every slice 1.000, order checked. make arbiter-sim, same load: 1.000.
   * - D3
     - A warp taken in its first waiting cycle and a choice decided one cycle ahead cannot both hold if the capture register refills only after its warp has left, so a heavy slice falls to 0.67 quads a cycle.
     - high
     - A pick sets the capture register's ready flop, so the register refills on the edge its warp leaves.
     - Bench cases of the requirement's loads at four invocations: every slice 1.000. The column phases of the dispatch run still fail their older bar (see E1 to E3).
   * - D4
     - A second entry per capture register adds 3,208 flops, 775 on each of the top's chains against 700.
     - medium
     - No second entry; refill on the pick instead.
     - Synthesis: 8,420 gclk flops, 562 at most in a chain (scan check of the placed top).
   * - D5
     - With buffered capture registers slice 0 on six-invocation quads takes 0.75 of port 0, and slices 4 and 6 at four fall to 0.75 quads a cycle.
     - medium
     - Each slice stays at one warp every two cycles.
     - Bench case ``slice0_at_six``: slices 4 and 6 at 1.000, slice 0 at 0.667.
   * - E1
     - Slices 0, 4, 6 and 2 at four, with slices 0 and 2 starting in the same cycle: the plan's rule against a claim while port 1's pick sends back to back, with slice 0 leaving on the other cycles, never lets the link launch, and slices 4 and 6 fall to 0.5 quads a cycle.
     - high
     - A launch is decided on whether port 1 has anything to take in that cycle, not on the rank of its pick, so a lone slice sending back to back is moved to the other cycle once.
     - make arbiter-sim case ``slices 0, 4, 6 and 2 at four`` after an oversubscribed case (the start state that locked before): 1.000. Its bad input with the link closed gives 0.666 on slice 0.
   * - E2
     - Slices 0, 4, 6, 2 and 3 at 4, 3, 1, 4 and 4 with slices 2 and 3 starting together: a displaced slice loses its rank, the next claim goes through, and slice 3 falls to 0.5.
     - high
     - Same change as E1: no launch while slice 2 or 3 waits or port 1 has a candidate.
     - Bench case ``column_4_3_1_with_2_3`` and make arbiter-sim: 1.000 on every slice.
   * - E3
     - The rules miss the requirement in general: 60 of 800 random loads inside it leave a slice below 0.99, although a schedule exists for every load of 16 within the plan's structural limits.
     - high
     - Partly met. A held-back slice can leave again in the next cycle (a make-up), and the capture registers of slices 6 and 7 have second entries, so a hold no longer costs those slices a quad (review K1 to K6, L1 to L8). In the load harness on the block's own RTL 12 of 3,000 draws inside the requirement leave a slice below 0.97 at seed 11 and 17 at seed 23, against 168 and 154 with the choice of cc0086d; all of them are on a slice of one entry at three or four invocations a quad. Second entries on more slices met more draws but did not route (runs w2 and w3). A head of slice 2 or 3 that is port 1's only candidate no longer stops a launch, which mended two start loads left at 0.757 and 0.765 (bench cases ``port1_idle_launch`` and ``west_behind``).
     - Open: the load harness (``runs/reset_launch_shift.rst``, runs h24 and h25). The dispatch runs pass every named, every-cycle and full-load case and both start loads, and four of the five fail only in phases above 16 invocations in some cycles (``signoff/pending``, run b9).
   * - E4
     - The launch register's "free at the next edge" can be read as one launch every three cycles, the link at 0.25 warp a cycle.
     - medium
     - The launch register loads on the edge on which port 1 takes its last warp; the launch is qualified by port 1's ready like the arrival.
     - Bench case ``column_and_slice2`` (slices 0, 4, 6 and 2 at four): 1.000, which needs the link at half a warp a cycle.
   * - E5
     - The capture register holds every slice to four invocations a cycle, so W = 6 buys no throughput at the block's ports.
     - medium
     - None to the design: the requirement asks for four invocations or fewer. The plan (Sizing) states the limit.
     - Bench case ``slice0_at_six``: slice 0 at 0.667.
   * - E6
     - The top's cell limit holds only for the synthesized count; the placed count is higher.
     - medium
     - The sign-off's size check applies the limit to the synthesized netlist; the plan (Size) says so.
     - Sign-off ``size`` of the top.
   * - E7
     - The link's 360 um covers only a split through lane 0's channel; a split through the north channel is 621 to 812 um.
     - low
     - The corridor is kept, 400 to 500 um with buffers at each side of the slice crossed and at the drop.
     - Link paths at global route (run lc3): -16.4 ps at one first-beat flop, the rest met.
   * - E8
     - The scan figures of the plan disagree (7,799, 8,430 and 8,552 gclk flops).
     - low
     - One figure, from the synthesis: 8,420 gclk flops, 562 at most in a chain.
     - Scan check of the placed top.
   * - E9
     - The plan's premise that every port bit lies east of the west column contradicts the placement of port 0's bits under slice 0.
     - low
     - Rewritten: the wires across the line are port 0's 120 bits, the 280 going west and the link's 200.
     - Plan, Dispatch merge.
   * - E10
     - The south bins rise to about 74%, 77% and 74% with the new selects and the first-beat register.
     - low
     - Partly closed. The link's first-beat flops moved above slices 2 and 3 and the fullest south bin is 69.4%. With 70 bits of the west stream in the bands the south channel is 4,724 tracks over the router's reserve, under the shared stream.
     - Channel-bin report and global route of the placed top (``runs/link_route.rst``; South channel relief at global route, run cr6).
   * - E11
     - The corridor costs every slice 7.3% of its horizontal M4 and M6 tracks.
     - low
     - Accepted: the slice routes and signs off with the band (see the slice's sign-off run of this closure).
     - Slice's whole sign-off run with the band.
   * - E12
     - The power-off drain could miss a warp in the launch or first-beat register.
     - medium
     - The dispatch's empty flag includes the launch pick and the link's full flag.
     - Bench case of a power-off request with a warp on the link and a beat held (``test_link_power``): every warp dispatched before the acknowledge.

Review of the choice with home ports
------------------------------------

A changed choice (every source on its home port, B's way to port 0 and the link only for a group's excess, a waiting warp on its port within 12 edges) was reviewed from the requirements and the plan alone, by cycle-by-cycle cases. Its findings F1 to F7 were fixed in a further candidate (run m3). Neither candidate was built into the release: H1 routed 94.5 ps short of setup at the slow corner (run m4), m3 is 5.7 ps worse in synthesis, and neither meets every load inside the requirement (``runs/choice_model.rst``). The block keeps the choice of the RTL freeze, so the findings stand against that candidate only, and E3 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Slices 0, 4, 6 and 2 at four from reset: once slice 2 is a cycle behind its phase, the rule that refuses a launch while a slice of port 1 sends back to back holds in every cycle, the link never launches again, and the column runs at about 0.67 quads a cycle.
     - high
     - In m3 such a slice refuses a launch only in a cycle in which port 1 is free, since while port 1 takes the link's last warp that slice's next warp arrives after the claim.
     - make arbiter-sim, the case from reset (1.000 with either rule, since the model's slices keep their phase). The block's bench with the cc0086d choice passes this load (``column_and_slice2``, 1.000).
   * - F2
     - Slices 2, 3, 5 and 7 at four, then lane 3 stops and lane 0 starts at four: B's warps take port 0 twice, slice 0 falls a cycle behind, and from then on B is shut out of port 0 while port 0 idles every other cycle.
     - high
     - In m3 B always competes for port 0, after every source of port 0 with a needy warp.
     - make arbiter-sim, the phase switch from reset. ``bench-sim-bad`` puts back the exclusion for m3 (heavy_4_and_5 at 0.750).
   * - F3
     - The specification promises 0.97 quads a cycle on every load inside the requirement, which no choice with one capture entry meets in the model; a slice at exactly four invocations loses every cycle in which it is held back.
     - high
     - None within the limits: a second entry synthesizes to 36,409 cells against 36,000 and 775 flops a chain against 700, and still misses 0.3% of full-load draws. E3 stays open and the dispatch runs stay listed.
     - make arbiter-model, run m1; the five dispatch runs in ``signoff/pending``.
   * - F4
     - The new rules add about three gate levels after the ports' candidates, which the plan's 700 ps does not count.
     - medium
     - Measured: H1 is -91.7 ps in synthesis against -74.0 for cc0086d and -94.5 ps after routing; this decided against it.
     - Runs m2 to m4.
   * - F5
     - Cell and register counts of the plan disagree between its sections, and the chain length of the second entry is 777, not 775.
     - low
     - The plan keeps the counts of the RTL freeze; the second entry is not built.
     - Plan, Sizing and Size.
   * - F6
     - The plan puts the capture ready flops with the choice and also at up to 300 um from the ready inputs, over slice 6's pins.
     - low
     - No change to the design: the first figure is the wire from a ready flop to its slice's pin, the second the wire from the ready inputs to the farthest ready flop, and the top's timing covers both.
     - The top's setup at SS in its sign-off runs.
   * - F7
     - Port 1's ready falling just after a launch leaves the link's warp with no free register at port 1 if the link does not wait.
     - low
     - The link holds its launch and first-beat registers until port 1 takes the warp, and the arrival keeps its place at port 1.
     - Bench: ready bursts in the dispatch run and the power-off with a warp on the link and a beat held; every warp arrives once, in order.

Review of the make-up departures
--------------------------------

A change for E3 was reviewed twice from the requirements and the changed plan alone, before its RTL was committed. The first version gave a held-back slice a second departure in the next cycle from its own backlog, with one capture entry, and a behind flag earned while the slice held fewer than six quads that it had not popped (K1 to K6). The second version added second entries, took the make-up from them, and counted warps against pops to find a slice above its rate (L1 to L8). The built design keeps the second version's rules with second entries on slices 6 and 7 only (see the plan, Dispatch merge, Make-up departures, and ``runs/dispatch_harness.rst``). Items G1 to G5 are cases from the review of the plan that the change had to meet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Slice 0 alone at four with ``disp0_ready`` low for one cycle: the slice writes its next warp buffer in the cycle after a handover, so the late handover stalls its compactor for a cycle and the quad is lost; the make-up that follows only brings the capture register back into phase.
     - high
     - Second entries, which take the slice's next warp on time while the head is held. Built on slices 6 and 7, where the channels had room; the make-up from the backlog stays for slices 0 to 5.
     - Load harness runs h11 to h13: 37 bound draws of 3,000 below 0.97 with one entry everywhere, 18 with second entries on slices 4 to 7, 24 on slices 6 and 7.
   * - K2
     - A slice at four that has lost a few quads holds as many quads that it has not popped as slice 0 at six, so the count of six marks it as above its rate and it never earns a make-up again.
     - high
     - The count of two for each warp taken less one for each quad popped, with 8 marking a slice above its rate.
     - Harness runs h2 against h4 (heavy_6_and_7 draw 257: slice 6 at 0.750, then 1.000); bench case ``slice0_at_six`` (slice 0 at 0.667, slices 4 and 6 at 1.000).
   * - K3
     - Slices 4 and 6 become behind by turns and keep the flag, so their first departures outrank a waiting warp of slice 0 for over 1,000 cycles.
     - high
     - A head that has waited 7 cycles goes ahead of every other first departure, also within a pair, and behind clears while a slice is above its rate.
     - Bench wait bounds (13 cycles as the slice's oldest, 26 from the handover) on every run with the pins watched; worst wait in the harness's oversubscribed draws 19 cycles, against 95 with cc0086d.
   * - K4
     - Lanes 4, 3, 1, 0, 1, 4, 1, 0 with staggered starts: slice 0 counts as stalled and runs at 0.75.
     - medium
     - K2 and K3.
     - Bench case ``slices_0_and_5_at_four_staggered``: every slice at 1.000.
   * - K5
     - A make-up launched on the link takes port 1 two cycles later from a slice whose warp arrives then.
     - low
     - A make-up never goes on the link.
     - Bench check that the warp after a link warp leaves two edges after it; bad input ``makeup-mask-swapped``.
   * - K6
     - Size figures disagree between sections, and the change is not in the RTL freeze list.
     - low
     - Sizing rewritten from one set of runs; the freeze list names the new commit.
     - The plan, Sizing, Size and RTL freeze.
   * - L1
     - The ready flop that allows a handover at edge e+2 is loaded at e+1, and the plan says that the choice cannot see a warp entering at e+1, so a register of two entries would have to refuse the slice's warp blindly.
     - high
     - None needed: the capture register's own ready flop takes the slice's warp valid through three gates, as the register of one entry did; only the choice is blind to it. The plan now says so.
     - Bench check that the top holds at most one warp of slices 0 to 5 and two of slices 6 and 7; bad input ``capture-third``. Setup at SS on the routed top.
   * - L2
     - The link's test for a waiting warp of slice 2 or 3 looks at the current cycle, not at the edge that the launch claims, so the link carries 3 warps in 8 cycles where 4 are needed (slices 0, 4 and 6 at four and slice 3 at one).
     - high
     - The launch test looks at the cycle that the launch claims (the plan, Launch test), and A leaves port 0's candidates in the cycle of a launch. The load named here passes with either test (1.000, bench case ``link_with_slice3_at_one``); the traced case column_with_slice1_at_two at lane starts 0, 7, 4, 2, 6, 2, 7, 1 had slices 0 and 6 at 0.917 and 0.920 with the old test and 1.000 with the new.
     - Bench case ``column_with_slice1_at_two_launch`` in the make-up run and the dispatch run; bad input ``launch-now`` (the old test) fails it. Harness runs h18 and h19.
   * - L3
     - A make-up on port 1 stops a launch, since the launch needs port 1 to pick nothing.
     - high
     - A launch needs no first departure on port 1. A make-up of slice 2 or 3 stays beside it, and one of slice 1 or B gives way.
     - Harness run h13; bench cases of the link (``slice4_behind_on_link``, 37 launches followed on seed 11, none overtaking).
   * - L4
     - The behind flag clears only on a make-up or an empty register, so slice 0 at six keeps it from the first cycles.
     - medium
     - Behind clears while the slice is above its rate.
     - Bench case ``slice0_at_six``.
   * - L5
     - The ports are not work-conserving for every warp that the top holds: the warp behind one that went on the link waits two edges.
     - low
     - The specification names that exception, and the bench's idle-port check applies it.
     - Bench idle-port check on every run with the pins watched; bad input ``idle``.
   * - L6
     - Within a pair, the slice that sends back to back leads while its partner is behind, against the key's order.
     - low
     - Within a pair a first departure leads a make-up, an aged head and a behind slice lead the rest.
     - Bench wait bounds (K3).
   * - L7
     - The top's size figures do not agree and leave out the second entries.
     - low
     - Sizing and Size rewritten (26,289 cells at cc0086d, 29,214 now).
     - The sign-off's size check on the synthesized top.
   * - L8
     - The plan puts the ready flops both with the choice and over slice 6's pins.
     - low
     - The ready pins' 300 um run to the flops at the foot of the channel between slices 1 and 2; the text says so.
     - Setup at SS on the routed top.
   * - G1
     - Slice 4 is behind, its warp k is launched on the link at edge e, its next warp is picked for port 0 at e+1, and k reaches port 1 at e+2, overtaking.
     - high
     - A slice whose last warp went on the link does not make up.
     - Bench case ``slice4_behind_on_link`` under the cross-port order check; bad input ``makeup-after-link`` fails that check (a warp left port 0 ahead of an earlier warp on port 1).
   * - G2
     - At 16 invocations a cycle every slot of both ports and the link is used, so a make-up only moves the deficit.
     - high
     - Behind slices rank first, so the phases settle; the second entries of slices 6 and 7 absorb holds.
     - Harness full-load and named kinds (runs h13 and h14); the five dispatch runs, whose remaining misses are loads above 16 in some cycles (``signoff/pending``).
   * - G3
     - The home-port choice's worst routed path ran from a pick flop clocked 79 ps after the port register through the 400-bit select.
     - high
     - The choice's key was kept at eight bits (nine with a redundant class bit lengthened the choice by 13 ps in synthesis), and the pick flops were left at the clock tree's balance.
     - Slack of the choice at synthesis, placement, global route and after routing (``runs/dispatch_harness.rst``, runs w1 to w6).
   * - G4
     - Slice 0 at six with slices 4 and 6 at four: with an age order and a deficit class, slice 0 repays a deficit out of slice 6's slot.
     - medium
     - Slice 0 at six is above its rate and never becomes behind.
     - Bench case ``slice0_at_six``: slices 4 and 6 at 1.000, slice 0 at 0.667.
   * - G5
     - The top's cell ceiling.
     - medium
     - 29,214 synthesized cells against 52,000; 15 gclk chains of 619 flops at most.
     - The sign-off's size check and the scan chain check of the placed top.

Review of the launch test
-------------------------

The change for L2 was reviewed from the requirements and the changed plan alone, before its RTL was committed, by cycle-by-cycle cases. The reviewer ran nothing. The rule had been tried in the bench and the load harness on candidate RTL first, and the findings were checked in the bench on the RTL of the freeze and on the changed RTL (``runs/launch_test.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The interface drops the whole test in a cycle that the link's last warp claims, the plan only the waiting first departures. With the interface's wording, slice 0 at four, slices 4 and 6 at two and slices 2 and 3 at four started late, launches in every claimed cycle take every other cycle of port 1 from slices 2 and 3.
     - high
     - The interface now words the rule as the plan and the RTL have it: a warp refused to slice 2 or 3 stops a launch in every cycle. The chain is real in the RTL of the earlier freeze, whose test passed in every claimed cycle: slices 2 and 3 at 0.677, port 0 busy 206 of 400 cycles. The changed RTL holds 1.000.
     - Bench case ``late_2_and_3_beside_launches``; bad input ``launch-offered`` (the test without those warps) fails it.
   * - N2
     - The warp offered behind a head of slice 2 at four stops the launch in every other cycle, so the design load (slices 0, 4 and 6 at four with slice 2 at four) gets no launch.
     - high
     - Not so in the RTL: the flop read is set only for a warp that the full capture register refused at the last edge, and a slice at four hands its next warp over at the edge at which its head leaves. The plan now says which flop the test reads.
     - Named bench case ``column_and_slice2`` (1.000 on every seed) and the harness's named draws of it, none below 0.97.
   * - N3
     - The plan's claim that the wait bounds do not change is not derived: two waiting heads of slices 2 and 3 in a claimed cycle, with a launch in each claimed cycle, may delay slice 3 by two claims.
     - medium
     - Kept, with the bounds checked rather than derived: the bench checks 13 cycles as the oldest and 26 from the handover on every warp of every run with the pins watched.
     - Five dispatch runs and the make-up run with the pins (run b8: worst 19 cycles from the handover and 12 as the oldest); harness runs h18 and h19 (no check failed in 6,000 draws each, worst wait from the handover 17).
   * - N4
     - Slices 0, 1, 4 and 6 at four: a launch made while slice 1's head waits with nothing visible behind it claims port 1 in the cycle in which slice 1 has its next warp, and slice 1 loses a quad.
     - medium
     - Not changed. The load was run from 12 random lane starts and one fixed start on both RTL versions, all at 1.000.
     - Bench case ``column_with_slice1_at_four``.
   * - N5
     - "Port 0 has another candidate" is judged before the ports share slice 1 and B, so a launch can leave port 1 idle in its own cycle while using a port 1 slot two cycles later.
     - medium
     - Not changed. Port 1 keeps every pick beside a launch, and the idle-port check of the bench passes on every run.
     - Idle-port check on every run with the pins; harness full-load and every-cycle kinds (8 and 0, and 6 and 1, draws below 0.97 at seeds 11 and 23, against 17 and 2, and 10 and 0, before).
   * - N6
     - The Timing and Size sections still describe the old choice, and the test stands in series with the ports' comparison.
     - medium
     - Port 0's candidates are found with and without A beside the test, which only selects them. Synthesis and placement slack are in the plan's RTL freeze entry.
     - Setup at SS on the routed top.
   * - N7
     - The interface's rule is worded in internal cycles and cannot be checked at the pins.
     - medium
     - Reworded in edges at the slices' pins and the ports. The bench's launch check on the pins judges each warp on the link by the edge two before its launch (edge t). No warp of slice 2 or 3 may have been refused at edge t, and unless the link's previous warp went onto port 1 at the launch edge, no oldest warp of slice 2, 3, 5 or 7 may have waited at edge t, nor one of slice 1 with its next warp refused. It runs on every run of ``make bench-pins-sim`` and on the make-up run of ``make bench-pins-ci``, and fails on the bad inputs ``launch-now-pins`` and ``launch-offered-pins`` (a warp of slice 2 refused), ``launch-no-heads-pins`` and ``launch-no-slice1-pins``.
     - Closed. A launch is not judged when either port's ready was low from edge t-2 to the warp's cycle on port 1, because the stall leaves the other warps' departures open (25 of 78 launches in the random run, 67 of 5,067 in the dispatch run at seed 51).
   * - N8
     - The plan names slice 1 or B where the interface names slices 1, 5 or 7, and repeats the rule on the launched slice's next warp.
     - low
     - Both name slice 1 and slices 5 and 7 apart, since a head of pair 5/7 now stops a launch in any case (the harness's named draws fell from 13 to 6 below 0.97 with that rule). The rule on the next warp stays in Make-up departures and Launch test.
     - Wording.
   * - N9
     - In the load of the L2 trace port 1 is not full: port 0 can take 1.0 and port 1 0.75 warps a cycle with no link.
     - low
     - Not so: slices 0, 4 and 6 give 10 invocations, 1.25 warps a cycle, and only port 0 and the link reach them, so the link must carry a quarter of a warp and port 1 is full with slice 2, slice 1 and the link. The freeze entry gives the runs before and after.
     - Bench case ``column_with_slice1_at_two_launch``.
