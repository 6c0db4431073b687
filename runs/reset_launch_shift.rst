Reset pulses, a late cfg_rst_n, the launch test's lone head and the shift constraints (runs t47 to t49, h20 to h25, b9)
=======================================================================================================================

Three faults of the RTL frozen at 9f7a4c3, each mended at its cause with a bench case that fails on that RTL and passes on the new one (commits 93326c8 and be35263), a fault of the shift constraints that stays open, and the new layout built from them in the clean-checkout runs r14 and r15.

Reset pulses between clock edges
--------------------------------

The reset synchroniser drove its gate (``rst_async_n``) from the front stage alone. A pulse that no clock edge samples clears the front stage, which releases again two edges later, on the very edge at which the two plain flops first assert the synchronous reset. For one cycle the gate was open while every register still held its state from before the pulse. On ``rst_n`` a warp closed before the pulse stood on ``disp1_valid`` in that cycle, and on ``cfg_rst_n`` a ``DRAW_STATE`` write presented after the pulse was acknowledged and then cleared by the late synchronous reset. The gate is now the AND of the front stage and the last plain flop, in all three instances, so ``reg_ack``, ``tile_credit``, both dispatch valids and the slices' reset stay low until the synchronous reset has released.

The bench's ``reset_pulse`` case (at the end of the random run) sends eight ``rst_n`` pulses in full traffic, six between two edges and two across one. ``cfg_reset_pulse`` (at the end of the register run) sends four ``cfg_rst_n`` pulses and then the write of the fault. On the RTL of 9f7a4c3 the six short ``rst_n`` pulses fail with 15 to 20 errors each, for example::

  rst_n pulse 0: port 0 valid in cycle 2 after rst_n rose, with no quad sent since the pulse
  slice 0 pins: reset released before the on sequence after rst_n
  tiles: tile_credit 01100011 in cycle 3 after rst_n rose
  write_after_cfg_pulse: DRAW_STATE reads 00000000 after its write of 00000001 was acknowledged

and the two pulses across an edge pass. On the new RTL all of them pass, and the write is acknowledged at cfg_clk edge 6 after the pulse and reads back 1. The four ``cfg_rst_n`` pulses with a read in flight pass on both RTLs, so only the write case tells them apart.

The on sequence with cfg_rst_n still low
----------------------------------------

After ``rst_n`` the sequencer waited in its settle state for the reload of ``DRAW_STATE``, which the cfg_clk side sends only once out of reset. With ``cfg_rst_n`` held low for longer, ``pwr_off_ack`` stayed 1 until 22 to 25 gclk edges after ``cfg_rst_n`` rose, and quads sent on the new credits were dropped. A cfg_clk side in reset has nothing to reload, because its ``DRAW_STATE`` is 0 and so is the gclk copy after ``rst_n``. The released flop of the cfg_clk reset synchroniser now crosses to gclk through a two-flop synchroniser (reset to running), and a cfg_clk side in reset counts as loaded. The crossing is listed for the sign-off.

The bench's ``cfg_release_late`` case (at the end of the power run) holds ``rst_n`` low for 5 to 15 cycles and ``cfg_rst_n`` for 10 to 200 cycles longer. Edges are counted from the rising edge of ``rst_n``:

=====================  ===========================  =======
cfg_rst_n held longer  pwr_off_ack falls, 9f7a4c3   new RTL
=====================  ===========================  =======
10 cycles              edge 35 (within 40, passes)  edge 17
30 cycles              edge 52                      edge 17
60 cycles              edge 83                      edge 17
200 cycles             edge 224                     edge 17
120 cycles             edge 145                     edge 17
=====================  ===========================  =======

The launch test's lone head
---------------------------

Two loads inside the requirement fell below the listed rates. With lanes at 2, 0, 3, 3, 4, 1, 3 and 0 invocations a quad (16 a cycle), started in cycles 5, 7, 34, 19, 37, 5, 20 and 9, slice 4 took 0.757 quads a cycle: the choice settled into eight cycles in which port 0 took pair 4/6 six times and slice 0 twice, port 1 took slices 2, 3 and 5 in seven and nothing in the eighth, and the link carried nothing. The launch test stopped a launch whenever slice 2 or 3 had a waiting first departure, even where port 1 took that head in the same cycle and had nothing for the cycle that the launch claims, and at three invocations a quad one of them waits in nearly every cycle. The second load (lane 0 cycling through 2, 4 and 6, lanes 3, 4, 6 and 7 through 1 and 5, 0 and 2, 2 and 6, 6 and 2) left slice 0 at 0.765, with port 1 idle in 46 of 400 cycles. In our trace of it on 9f7a4c3 the choice settled into eight cycles with one idle pick of port 1, and a launch made in that very cycle, which claimed a later cycle instead.

A head of slice 2 or 3 that is port 1's only candidate is taken in that cycle, so it now stops a launch only with a warp behind it (``lone_head`` in the choice, a one-hot test of port 1's six candidates beside the existing test). Both loads run as ``port1_idle_launch`` and ``west_behind`` at the end of every dispatch run, from a restart each, and take 1.000 and 0.998 on every slice.

We judged each rule in the load harness (1,000 draws of each kind, the bench of this commit, seed 11 unless named). Lowest slice rate and draws below 0.97:

==================================================================  ===========  ==========  =========  ===========  ===========
Launch test, behind flag                                            Every cycle  Full load   Named      On average   Column
==================================================================  ===========  ==========  =========  ===========  ===========
9f7a4c3 (h20)                                                       0.9725, 0    0.875, 8    0.875, 6   0.885, 107   0.838, 43%
  at seed 23 (h21)                                                  0.9575, 1    0.9375, 6   0.875, 9   0.900, 125   --
slices 2 and 3 stop a launch only with a warp behind                0.970, 0     0.8725, 16  0.875, 24  0.885, 106   --
  and behind set only by a refused warp                             0.970, 0     0.8725, 16  0.875, 40  0.890, 106   --
their head stops it only if just handed over or beside the other's  0.9725, 0    0.8325, 10  0.875, 6   0.8925, 104  --
their head stops it only if just handed over                        0.9725, 0    0.8325, 12  0.875, 7   0.8925, 102  --
  and pair 5/7 only with a warp behind                              0.9775, 0    0.750, 11   0.875, 9   0.8825, 102  --
  and behind set only by a refused warp                             0.9775, 0    0.750, 13   0.875, 17  0.8925, 93   --
any lone head of port 1 passes                                      0.9725, 0    0.750, 9    0.875, 7   0.880, 121   --
  and claimed cycles no longer open the link                        0.9375, 5    0.750, 24   0.750, 53  0.890, 142   0.825, 44%
a lone head of slice 2 or 3 passes (built, h22, h24)                0.9725, 0    0.875, 6    0.875, 6   0.885, 112   0.870, 33%
  at seed 23 (h23, h25)                                             0.9675, 1    0.950, 5    0.875, 11  0.900, 128   0.8725, 34%
  and behind set only by a refused warp                             0.9625, 1    0.875, 9    0.875, 18  0.8925, 106  0.8775, 33%
==================================================================  ===========  ==========  =========  ===========  ===========

The rules that let more launches through fixed both loads but opened others. With any lone head passing, a launch made beside pair 5/7's only head started a chain of launches in the cycles that the link's last warp claims, and pair 5/7 then took port 0 in every other cycle while port 1 idled once in eight: full-load draw 997 (lanes 3, 0, 0, 3, 4, 2, 2, 2) fell from 0.875 to 0.750 on slice 4. A head of slice 2 or 3 that is port 1's only candidate cannot do that, because port 1 takes it at once.

The issue's second cause, slice 6's behind flag, which its second entry keeps set for good, was mended by setting the flag only from a refused warp. That fixed the second load too, but it doubled the named loads' misses (heavy_6_and_7), so it was not kept. With the lone head the second load no longer needs it, since the launches fill port 1's idle cycles.

On the bench's dispatch runs (b9, with the slices' pins watched on the RTL) the lone head changes which of the loads above the requirement miss:

====  =======================================================  ========================================================
Seed  9f7a4c3 (b8)                                             New RTL (b9)
====  =======================================================  ========================================================
11    column phases 0, 1, 2: port 0 idle 12, 2, 3              column phases 0, 1, 2: port 0 idle 27, 12, 6
23    column phase 1: idle 14                                  column phase 1: idle 9; random phase 4: slice 1 at 0.965
37    random 6, 7: 0.965, 0.960; column 0, 1, 2: idle 1, 6, 4  random 6, 7: 0.953, 0.948; column 1, 2: idle 10, 11
51    passes                                                   column phase 0: idle 1
64    random phase 5: slice 4 at 0.930                         passes
====  =======================================================  ========================================================

Idle counts are port 0's in 400 cycles, and the random phases named are loads of 16.0 invocations a cycle on average. Every check on the pins passes in all five runs. The dispatch runs now go on to 40 errors, so that each seed reaches the two loads at its end. Seed 51 joins the pending rows and seed 64 leaves them.

The new test let one of the sign-off's drawn mutants survive on the bench without the dispatch runs (number 103, bit 2 of slice 1's wait increment stuck at 1). Four staggered cases at the end of the make-up run (a full load with slice 1 at two, and heavy_4_and_5 from three more starts) kill it again: with it slice 4 takes 0.950, 0.875 and 0.927 in the last three, and 1.000 without it. The starts depend on the cases before them. ``make ci-function-top-within`` then passed with no survivor. The pins' launch check lets a lone head of slice 2 or 3 through where its warp leaves at the pick of that edge; it does not look at make-ups, so it lets through a little more than the choice does. Two new bad inputs fail as named: no lone head (``port1_idle_launch: slice 0 accepts 0.960``) and a lone head of any source (``a warp went on the link at edge 106 ... although a warp of slice 7 ... waited``).

Shift constraints
-----------------

The shift constraints case ``test_mode`` to 1. That holds the test enable of every clock gate, and the open timer then passes no clock edge through the gate. We counted the timed endpoints of the layout of t47 with the shift constraints, without parasitics:

===============  ==================================  =================================
Timer            test_mode cased to 1                test_mode free
===============  ==================================  =================================
open timer       6,379 timed, 100,258 untimed        106,624 timed, 18 untimed
layout tool      106,628 timed                       106,628 timed
===============  ==================================  =================================

The flat timing runs in the layout tool, which times the gated registers either way, so its shift figures on t47 are the same with both constraints: setup +180.3 ps at SS and +490.7 ps at FF, hold +27.2 ps at SS and +6.5 ps at FF, +12.9 ps inside the slices and +7.0 ps across their boundary at FF. The sign-off times them either way too. The loss is for a user of the handed-over constraints in the open timer, such as a chip-level shift timing.

A free ``test_mode`` needs constraints of its own, and none that we found passes the sign-off:

- With no input delay, the constrained check failed 17 of 19 items: no input delay on ``test_mode``, and the 17 gates' test enables unconstrained.
- With the gclk port budget, its paths into cfg_clk, through the reset bypasses of the cfg_clk synchronisers and the reset distribution, fell under the crossings' one-period bound and missed by up to 4.3 ns (to ``reg_ack`` and ``u_regs``).
- With the port budget and those paths cut by a false path (commit 2c80a2a), slack passed, but the constrained check failed them in the clean-checkout run r14, because every gclk to cfg_clk path must keep a ``set_max_delay`` bound, and the limits allow at most 888.9 ps. The paths take about 0.9 ns after the mean clock arrival that the port's delay counts from, so no bound within the limit holds them.
- A one-period bound on ``test_mode`` itself, as for the resets, failed 5,249 ends of the flat timing at SS by up to 2.5 ns, because ``test_mode`` reaches outputs that carry 2 ns budgets through the clamps.
- Casing ``test_mode`` only where the design needs it would name the inverters and gates of its tree, which synthesis leaves anonymous.

So the constraints case ``test_mode`` again (commit 07eb4d8), and this item stays open. The integration notes say what an open-timer user of the constraints needs: a view of the kit's clock gate whose clock arc does not depend on the test enable, as the sign-off uses. The flow's stamps now hold the shift constraints in every top stage (commit f10c340): the clock tree and the router read them for hold repair, but only the slew check's stamp held them, so a layout built with other shift constraints would have stood.

ECO on the new layout
---------------------

The new RTL routed at +16.1 ps at SS in a copy of the build (run t48, against +32.4 ps on t47 with the old choice). The ECO's first round buffered 26 nets of the open timer's slew list and put a buffer back on ``tile_first[1]``, but kept the routed input, which read 0.5 ps more setup and no electrical miss in the layout tool's own check. The sign-off then failed the input on ``west_cross_390/A`` (0.322 ns against 0.32) and on ``tile_first[1]`` without a port buffer. Both lists now count as electrical misses of the input (commit 151f539), so the first round is kept (run t49): sign-off slack 42 of 42 with +28.0 ps of setup at SS and +6.3 ps of hold at FF, electrical 13 of 13.

The clean-checkout run r14 (commit 2c80a2a) routed at +28.0 ps. Its first round put the slew buffer of ``west_cross_396`` at the band's corner east of slice 1, as for the other west-stream nets, and the router took the 97 um crossing round the band in 306 um (0.437 ns at ``west_cross_396/A``). The second round ran ``repair_design`` on the whole top and read -203.3 ps, so the routed input was kept again, and the top's sign-off (run t50) failed the port buffer of ``tile_first[1]``, a hold of -3.3 ps at FF from ``second_data[391]`` to the scan input of the new synchroniser (which the first round's hold cell had mended), and the constrained check on the free ``test_mode`` (see above). The second round now moves such a buffer beside the driver of its input net, whose own route reached the load before, and runs ``repair_design`` only for misses on other nets (commit c527d05). On r14's routed top it read +30.1 ps at SS, +7.9 ps of hold at FF and no electrical miss, and was kept (run t52, the layout tool's figures).

=====  ======================================  ============  ======  =========  =======  ===========================
Run    Design                                  Global route  Routed  After ECO  Hold FF  Overflow, tracks
=====  ======================================  ============  ======  =========  =======  ===========================
t47    resets mended, choice of 9f7a4c3        -21.9         +32.4   +41.2      +4.3     6,016 / 7,558 (7,884)
t48    resets mended and lone head (be35263)   -15.7         +16.1   +16.1      +8.2     3,942 / 5,669 (5,578)
t49    t48 with the ECO of 151f539             --            +16.1   +15.6      +8.1     3,942 / 5,669 (5,578)
r14    clean checkout of 2c80a2a               -40.6         +28.0   +28.0      +2.4     3,327 / 5,630
t52    r14 with the ECO of c527d05             --            +28.0   +30.1      +7.9     3,327 / 5,630
=====  ======================================  ============  ======  =========  =======  ===========================

Setup at SS and hold at FF in ps, the layout tool's figures. Overflow is over the reserve before and after the repair on the global routes, and the router's own in parentheses. t47 ran with the ECO of commit f2173ef and kept its first round; r14 kept its routed input. t48 and r14, of the same RTL and flow, differ only in the shift constraints that the flow read (``test_mode`` free in both, timed as a port only in r14). Their overflow after repair is within 1%, and before it 600 tracks apart.

Clean-checkout runs
-------------------

Run r14 was ``make -j3 signoff TOP_THREADS=8`` on a fresh clone of commit 2c80a2a with an empty build and HOME (04:03 to about 04:55 UTC). The slice passed its whole sign-off (run s21, the same figures as s19). The top's sign-off (run t50) failed electrical (``tile_first[1]`` without a port buffer), slack (hold -3.3 ps at FF into the scan input of ``u_cfg_running_sync.stage[0]``) and constrained (the free ``test_mode``), as above, so make stopped after it. Its flat timing (run f7) read +30.2 ps setup at SS and +2.4 ps hold at FF.

Run r15 repeated it on commit f10c340 (04:51 to 05:46 UTC), with ``test_mode`` cased again and the ECO of c527d05. Its top routed exactly as t48 (the flow reads ``test_mode`` free for hold repair in both), and its ECO kept the first round as in t49, so the second round's move did not come into play. ``make signoff`` exited 0:

==================================  =================================================  ===
Check                               Figure                                             Run
==================================  =================================================  ===
slice sign-off                      SIGNOFF PASS, +19.3 ps setup SS, +10.8 ps hold FF  s22
top sign-off                        SIGNOFF OPEN, only the pending dispatch items      t53
top setup, func SS / TT / FF        +28.0 / +142.3 / +196.8 ps                         t53
top setup, shift SS / TT / FF       +106.4 / +324.8 / +446.4 ps                        t53
top hold, both modes, SS / TT / FF  +18.9 / +13.2 / +6.3 ps                            t53
top slew, worst                     0.313 ns of 0.32 (slice 3's clamp bit 402)         t53
top IR, edge-heavy                  VDD 1.65%, VSS 1.73%, VDD_MS 1.21%                 t53
top IR, two-invocation              VDD 1.50%, VSS 1.76%, VDD_MS 1.43%                 t54
flat timing, func                   +15.6 ps SS, +8.1 ps hold FF                       f8
flat timing, shift                  +122.5 ps SS, +8.1 ps hold FF                      f8
scan shift of the routed netlists   SCAN-SHIFT PASS, 96 chains                         sc8
hand-off read-back                  HANDOFF-CHECK PASS                                 r15
==================================  =================================================  ===

The worst setup path runs from slice 4's capture flag (``g_source[4].u_capture.out_valid``) to the choice's ``turn_7``, and the worst hold from port 1's ``skid_data[159]`` to a scan input of slice 3's capture register. At SS the choice's flops get gclk at 528.7 ps on average and port 1's data registers at 517.3 ps, 11.4 ps earlier (``scripts/clock_groups.tcl``). Six of the 819 nets into the near select are routed more than twice their span and 20 um, the longest 132.8 um for 99.6 um (``scripts/near_select_detours.tcl``). Both scripts were written for the layouts of 9f7a4c3 (commit 9ed2930) and run outside the build.

Not done
--------

- No release run was made on the new build, so release 1.3 stays the last release.
- The ECO's second-round move of a slew buffer closed r14's routed top in the layout tool (run t52) but has not been through a sign-off run.
- The load envelope stays open (review E3): 6 and 6 bound draws below 0.97 at seed 11 and 1, 5 and 11 at seed 23, all with a one-entry slice at four invocations a quad.
- The behind flag of a slice with two entries still stays set while the slice runs at its rate. It costs the loads above only where port 1 idles, which the lone head now fills, and the rule that cleared it made the named loads worse.
- The launch check on the pins does not look at make-ups.
- The shift constraints still case ``test_mode``, so the open timer leaves the registers behind the clock gates untimed in shift with them.
