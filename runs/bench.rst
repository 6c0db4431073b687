Testbench and own simulations (runs b1 and c1)
==============================================

Run b1 is the sign-off command's bench check at the top level: all twelve runs pass in Verilator in about 2 s together. The workload prints ``FIGURE invocations_per_cycle 16.000``. An isolated sixteen-invocation quad reaches its port in 14 cycles, the bound of the specification. The light stream gives every slice an accept rate of 1.000.

The mixed run prints each slice's accept rate for two patterns. With lanes 0 and 3 heavy (one heavy slice per port) slices 0 and 3 accept 0.858 and 0.848 quads per cycle while their ports are loaded to about 81%. With lanes 0 and 1 heavy (both on port 0) slices 0 and 1 accept 0.773 and 0.770, which is review item C2.

The first version of the RTL kept both dispatch valids high and ``pwr_off_ack`` low for three gclk edges after ``rst_n`` fell, and the reset run failed. The dispatch valids are now gated with the asynchronous reset stage, and the specification states that the acknowledge follows the sequencer's off state on the third edge, because it must not rise before the clamps close.

Run c1 is the clamp simulation: CLAMP PASS over 694 cycles with 608 quads sent, 152 dropped while off, and no unknown on any always-on register or block output. Two planted faults (one clamp bit forced open, clamps opened before the slice reset) fail it. The four-state reset check passes and fails on a copy with the reset of ``tile_credit`` removed. A copy with the reset of ``reg_ack`` removed was not caught, because the simulator takes the else branch of a reset test whose condition is unknown, and that branch settles the acknowledge to 0 by itself.

Power sequence counts, abort run and reset check
------------------------------------------------

The power sequences are now specified in exact gclk edges, counted from the edge that first samples the request (interface specification, Power sequencing). We read them off the sequencer. The request passes two synchroniser flops, so the sequencer acts on edge 2. The on sequence holds the slice reset for eight edges and waits two more after its release, so ``pwr_off_ack`` falls on edge 12. With the block empty, the drain sees four empty edges in a row (3 to 6), the clamps close on edge 6, the slice reset follows on edge 7, the clock stops on edge 11 and ``pwr_off_ack`` rises on edge 13. An abort is seen two edges after its sample. Seen while the sequencer waits after the slice reset's release, it sends the block through the slice reset and clock stop, so the block is back in the off state eight edges after the sample.

The bench's power monitor used to bound both sequences by 64 cycles. It now holds every on sequence to 12 edges, and every off sequence that the controller starts on an empty block to 13. After ``rst_n`` it allows for the reload of ``DRAW_STATE`` up to the 40th edge after the rise (a probe of the reload flag saw it done by the 24th edge in every run). Mutant 94 of the sign-off's draw inverts bit 1 of the wake counter, so the on sequence takes 10 edges. It survived the old monitor and is caught now:

==========================  =============================  ====================
Mutants (commit 491edc3)    Before                         After
==========================  =============================  ====================
all modules                 30 of 30 caught                30 of 30 caught
control logic               19 of 20, 94 survived          20 of 20 caught
==========================  =============================  ====================

The backpressure run catches it first, with ``BENCH FAIL 69.708 ns power: pwr_off_ack fell 10 edges after the request was sampled low, expected 12``. The power run's idle power cycle now drains the block before the request, because after 60 idle cycles the block was not yet empty and its off sequence took 20 edges.

The abort run (``+test=abort``) plays the controller of review item C3, which takes the acknowledge raised by ``rst_n`` alone for the off state. With the block running, ``rst_n`` pulses alone, and the request rises so that it is sampled on a chosen edge after the rise, edges 0 to 17 in turn (edge 0 is the first edge after the rise). A second pass starts each on sequence from the off state and raises the request on edges 1 to 13 of it, lowering it again at once after every second abort. After each point the run checks that no dispatch valid rose while ``pwr_off_ack`` was 1, and after each abort that ``STATUS`` reads ``SLICES_ON`` 0. At the end a normal on sequence must let quads through and every credit must come back.

=================================  ====================================================================
Request sampled high on            Outcome
=================================  ====================================================================
edges 0 to 3 after the rise        before the block samples the request, ``pwr_off_ack`` stays 1
edges 4 to 14 after the rise       aborted, ``pwr_off_ack`` stays 1, ``SLICES_ON`` 0
edges 15 to 17 after the rise      too late, ``pwr_off_ack`` falls on edge 16, the off sequence follows
edges 1 to 10 of the on sequence   aborted, ``pwr_off_ack`` stays 1, ``SLICES_ON`` 0
edges 11 to 13 of the on sequence  too late, the off sequence follows
=================================  ====================================================================

The whole bench passes on the RTL of commit 491edc3 with the new monitor and run, in 92 s for the thirteen runs. The abort run reports ``power: on sequences 35 exact 4 bounded, off sequences 0 exact 19 with a drain, aborts 20``.

The four-state reset check now asks for work while the resets are low: a read is held on the register port and every lane presents a quad. A register that has lost its reset then leaves the functional branch with a value other than its reset value, also on the edges where the reset synchroniser is still unknown. The check wants the reset values on the outputs once the resets have reached the registers, and in the first four cycles after release, while the synchronised reset still holds. ``reg_ack``, ``tile_credit`` and the dispatch valids are gated with the asynchronous reset stage, which opens on the second edge after release, so a lost reset shows from that edge on. The copy without the reset of ``reg_ack`` is now caught, with ``RESET-X FAIL 43.370 ns: cfg_rst_n released: reg_ack x, not at its reset value``. The old check passed the same copy. The RTL passes with ``399 gclk and 88 cfg_clk edges checked, 46 at reset values, pwr_off_ack low on 373, reg_ack 1``.

Not covered by the bench: the saturation of ``DROP_COUNT``.

Dispatch merge: bench runs b2 and b3
------------------------------------

Run b2 is the top's bench on the RTL of commit 01b694e, where the dispatch run began with the two-heavy-lane case: 15 of 16 items passed, the case gave 1.000 on every slice, and the dispatch run failed in its random phase 4 (8.0 invocations a cycle on slices 0, 4 and 6 on average, 15.5 in all), with slice 6 at 0.945.

The sign-off reads no figure of a failing run, so the accept-rate goals of review item C2 had no figures at the top while the dispatch run failed. The case moved to the end of the light run (the sign-off allows twelve runs). The dispatch run's random loads then came out otherwise, and its phase 1, inside the specification's limits in every cycle, failed::

    random_load phase 1, every cycle: lanes 0-0 4-4 0-0 2-3 3-4 1-1 2-2 2-2, mean 15.0 a cycle,
      slices 0, 4, 6 5.5; 14.61 dispatched, accepted 1.000 0.968 1.000 0.920 0.980 1.000 1.000 1.000

Slice 1 at four invocations sends back to back, so it outranked port 1's own slices and took port 1 in most cycles, while port 0, with 5.5 a cycle of its own, had room. The arbiter now sends slice 1 to port 0 when port 0 has nothing of its own (commit 2f98af4, the new RTL freeze). Run b3 is the bench of that RTL:

======================================  ==========================  ==========================
Dispatch run, seed 11                   RTL 01b694e, case in light  RTL 2f98af4 (b3)
======================================  ==========================  ==========================
phase 1 (every cycle within limits)     slices 1, 3: 0.968, 0.920   0.998, 0.975
phases 0, 2, 3 (every cycle)            1.000                       1.000
phases 4 to 7 (on average)              phase 4: 0.955 to 0.965     0.998 or more
column phases (slices 0, 4, 6 above 8)  not reached                 port 0 idle 3, 2, 5 of 400
======================================  ==========================  ==========================

The draws of phases 2 and up differ between the two columns, because the design's timing moves the bench's random state. The column phases want port 0 busy in every cycle while slices 0, 4 and 6 hold warps above its rate, and it stood idle in a few cycles: a miss of the load envelope (review item M2), listed in the pending list. Every other run of the bench passes on 2f98af4, the two-heavy-lane case at 1.000 on every slice.

The sign-off judges coverage and mutants only when every run passes, so the top's are listed as not judged, and ``make ci-function-top-within`` judges them on the bench without the dispatch run: on the RTL of 01b694e with the new bench, bench 15 of 15, coverage 3 of 3 and mutants 2 of 2 passed, and on 2f98af4 the same (lines 100%, branches 98.9%; mutants 29 of 30 over all modules and 18 of 20 in control logic).

The three survivors on 2f98af4 all lie in the arbiter, which the dispatch run left out of that judgement exercises most:

======  =======================================================================  ==================================================
Number  Change                                                                   Effect
======  =======================================================================  ==================================================
6       the wait counter restarts at 1, not 0, after a take                      a warp counts as waited long one cycle early
93      ``any_waiting`` forced to 1 in the lead of slice 7                       slice 7 never leads its pair by sending back to back
103     ``taken_twice[7]`` forced to 0 in the lead of slice 5                    slice 5 leads even while slice 7 sends back to back
======  =======================================================================  ==================================================

Number 103 cannot change an output: slices 5 and 7 both leave on port 1, which takes one warp a cycle, so they are never taken two cycles before in the same cycle, and the term it forces is always 1. Number 6 moves only the cycle at which the ports count as oversubscribed, which the specification does not fix, and stays a survivor.

Number 93 gets a bench of its own, ``tests/arbiter`` (``make arbiter-sim``, in CI and in ``make signoff``'s own checks), so that the sign-off's bench and the recorded runs of r1 stay as they are. It runs the arbiter with the eight capture registers and a model of each slice that closes a warp for every eight invocations of the quads that it takes and stops its lane while it holds two closed warps, with both ports always ready, over four loads inside the specification's limits (2,000 cycles each). Every slice must keep 0.97 quads a cycle:

======================  ===============  ============  ==================  ======================
Load (slices 0 to 7)    Case             2f98af4       lead of 7 off (93)  arbiter of 01b694e
======================  ===============  ============  ==================  ======================
1, 1, 1, 1, 2, 2, 4, 4  heavy 6 and 7    1.000 on all  slice 7 at 0.750    1.000 on all
1, 1, 1, 1, 4, 4, 2, 2  heavy 4 and 5    1.000 on all  1.000 on all        1.000 on all
2, 2, 1, 1, 0, 2, 2, 4  heavy 7 alone    1.000 on all  slice 7 at 0.584    1.000 on all
1, 4, 1, 2, 2, 1, 2, 2  slice 1 at four  1.000 on all  1.000 on all        slices 3 and 7 at 0.67
======================  ===============  ============  ==================  ======================

``make arbiter-sim-bad`` runs it on copies with the lead of slice 7, and of slice 6, turned off, and passes only when each fails (``ARBITER FAIL heavy 6 and 7: slice 7 at 4 invocations a quad takes 0.750 quads a cycle``). The arbiter of 01b694e was run once by hand and fails the last case, the load of the dispatch run's phase 1. Mutant 6 passes the bench, as expected.

Dispatch bench on its own generators and the slices' pins: run b6
-----------------------------------------------------------------

Run b6 is the top's bench on the RTL of commit cc0086d with the bench of this branch: ``signoff run signoff/srs_top.toml --only design,bench`` (``build/signoff_bench_2``, Verilator), and the same runs in the simulator with the slices' pins watched (``make bench-pins-sim``) and with ``+max_errors=1000`` for the full lists below.

The draws of b3 moved with the design's timing, because every stream of the bench shared one generator. Each lane now builds its quads from a generator of its own, restarted from the seed with every new load, and the ready draws, the bursts and the drawn loads have their own. A load therefore gives the same quads on every version of the choice, and the simulator and Verilator print the same case lines (compared for seeds 11 and 64). The draws differ from those of b3 to b5, so the load that held slice 4 at 0.938 in seed 64 stays as the named case ``slices_3_and_4_at_four``.

The handover, earliest-arrival, idle-port and cross-port order checks read the slices' warp pins. The sign-off refuses a bench that binds into the design (``fail bench/inside: ... tb/srs_tb_pins.sv:28 bind srs_slice``, run ``build/signoff_bench_1``), so the monitor stays out of the sign-off's file list and runs under ``make bench-pins-sim`` and ``make bench-pins-gates``. A run given ``+pins`` fails unless all eight slices are watched. Every warp must then be on a port within 16 cycles of its handover while both ports are ready (18 on the link). In every run, with or without the pins, a slice with its lane out of credits must send a warp within 20 cycles while both ports are ready, which only the oversubscribed windows checked before.

===============================  ============  ============  ============  ============  ============
Dispatch run, seed               11            23            37            51            64
===============================  ============  ============  ============  ============  ============
random phases 0 to 3 (lowest)    1.000         1.000         1.000         1.000         0.998
random phases 4 to 7 (lowest)    0.958         0.940         0.868         0.943         0.922
column phases, port 0 busy       384-398       391-400       389-400       395-400       400
heavy_4_and_5 (1,1,1,1,4,4,2,2)  0.750         0.875         0.875         0.875         0.875
heavy_6_and_7 (1,1,1,1,2,2,4,4)  0.750         0.750         0.750         0.750         0.750
slices_3_and_4_at_four           0.930         0.968         0.960         1.000         1.000
full_load phases (lowest)        1.000         1.000         0.875         0.887         1.000
worst wait, both ports ready     27            26            26            26            26
===============================  ============  ============  ============  ============  ============

Every other named load passes on every seed with every slice at 1.000. The worst waits all fall in ``oversubscribed_column`` (4, 3, 2, 2, 4, 3, 4, 3), where warps of slices 2 and 3 stand 17 cycles and more after their handover. The random run (seed 7) passes in the sign-off and fails with the pins on one warp of slice 1 at 17 cycles. The other six runs pass both ways, with worst waits of 7 to 11 cycles.

``heavy_4_and_5`` and ``heavy_6_and_7`` are loads of the choice's own bench, where the choice passes with model slices. In the block both fail on every seed, with slices 4 to 7 at 0.750 or 0.875 quads a cycle. ``heavy_7_alone`` and ``slice1_at_four`` pass in the block and follow the two_inv test, a run that passes, so that the sign-off's mutant check sees them.

The block's rates depend on the state that a load starts from. ``heavy_7_alone`` keeps slice 7 at 1.000 in the two_inv run, but from a fresh ``rst_n`` it gave 0.917, and seven other loads inside the requirement with slice 7 at four (for example 1, 2, 1, 1, 2, 1, 2, 4) held slice 7 at 0.750 from a fresh start. These were scratch runs, not kept in the bench.

Mutant 103 of the sign-off's draw sets bit 2 of slice 1's wait increment alone (the mutated netlist names ``waited[1]``). The choice's bad input sets it for every slice, which the two_inv run caught, but the sign-off's mutant passed it (``make ci-function-top-within``, ``build/bench_within_1``: mutant 6 caught by test=two_inv, 103 survived). The load 4, 2, 4, 0, 2, 0, 4, 0 from a fresh start (``column_with_slice1_at_two``) keeps every slice at 1.000 on the RTL, and with the wait increment of slice 1, 2, 4 or 6 set it holds slices 0 and 6 at 0.833 to 0.875.

================================================  ===========  ===============================================================
Bad input (``make bench-sim-bad``)                Run          First failure
================================================  ===========  ===============================================================
mutant 6, slice 6 always ranked within its pair   two_inv      ``heavy_7_alone: slice 7 accepts 0.915 quads a cycle``
mutant 103, bit 2 of slice 1's wait increment     two_inv      ``column_with_slice1_at_two: slice 6 accepts 0.835 quads a cycle``
port 0 never takes slice 1                        light, pins  ``port 0 idle in cycle 3243 while a warp of slice 1 ... waited``
slice 2 only when port 1 has nothing else         workload     ``slice 2 sent no warp for 20 cycles ... limit 19`` (cycle 177)
================================================  ===========  ===============================================================

With the load in the two_inv run, ``make ci-function-top-within`` (``build/bench_within_2``) passes with every mutant caught: 30 of 30 over all modules and 20 of 20 in control logic (one of each by a hang), mutants 6 and 103 by test=two_inv. The slice's sign-off bench passes 15 of 15 items with the new bench (``build/signoff_slice_bench_1``).

Not checked: the pins on the netlists (``make bench-pins-gates`` needs the routed top and slice, which this build does not hold), the earliest-arrival and cross-port order checks on a bad input, and the sign-off's own mutant draw on the new two_inv run.


Make-up departures and second entries (run b7)
----------------------------------------------

The specification now lets the top hold two warps of slices 6 and 7, and send a slice's next warp at the edge after its last one (a make-up) into a place that no first departure takes (interface specification, Dispatch ports). The bench reads each warp's departure from the top off the slices' pins and the ports, and checks: the warps that the top holds (one of slices 0 to 5, two of slices 6 and 7); the departures in handover order, with the warp after a warp on the link two edges after it at the earliest; the earliest arrival, one cycle earlier only for a make-up whose slice's previous warp went onto a port at its handover edge; a make-up only where no other slice's oldest warp waits for that port; the idle-port check for a slice's oldest warp whose previous warp has left; and the wait bounds, 13 cycles for a slice's oldest warp from the later of its handover and its slice's previous departure, and 26 cycles from the handover for every warp. The oversubscribed share is one warp in every 17 cycles (13, plus the old allowance of 4 for the handover).

New cases in the dispatch run and in ``+test=make_up``: ``slice4_behind_on_link`` (G1: slice 4 at four behind link launches, under the cross-port order check, with a figure of the launches whose slice's next warp follows within two cycles), ``slice2_held_back`` (slice 2 at four held back by a burst of slice 3; with second entries on slices 6 and 7 it no longer separates a design without make-ups and stays as a figure), and four staggered loads found with the load harness: the review's ``slices_0_and_5_at_four_staggered`` (K4), ``column_with_slice1_at_two_staggered``, ``slices_0_and_1_at_two_staggered`` and ``heavy_4_and_5_staggered``.

Run b7 is ``make bench-pins-sim PINS_MISSES=`` on commit 0da9662 (RTL of commit 6759a8e), every run with the pins watched. workload, light, two_inv, sixteen, regs, power, random (seed 7) and make_up pass. The five dispatch runs fail only in the random phases that are inside the limits on average (4 to 7) and in the column phases above the column's rate, both of which go above 16 invocations in some cycles:

==================================  ============  ============  ============  ============  ============
Case                                Seed 11       Seed 23       Seed 37       Seed 51       Seed 64
==================================  ============  ============  ============  ============  ============
random phases 0 to 3 (lowest)       0.995         1.000         1.000         1.000         1.000
random phases 4 to 7 (lowest)       0.990         0.968         0.955         0.985         0.990
column phases, port 0 busy          386-397       393-400       395-400       395-400       399-400
heavy_4_and_5                       1.000         1.000         1.000         1.000         1.000
heavy_6_and_7                       1.000         1.000         1.000         1.000         1.000
slices_3_and_4_at_four              1.000         1.000         1.000         1.000         1.000
full_load phases (lowest)           0.995         0.998         1.000         0.998         1.000
staggered make-up cases (lowest)    1.000         1.000         1.000         1.000         1.000
slice0_at_six: slice 0, others      0.667, 1.000  0.667, 1.000  0.667, 1.000  0.667, 1.000  0.667, 1.000
make-ups                            570           425           490           669           458
worst wait, handover / as oldest    19 / 12       14 / 12       14 / 11       14 / 11       14 / 11
G1: launches followed               27            31            40            35            36
==================================  ============  ============  ============  ============  ============

Seed 11 fails its three column phases (port 0 idle in 14, 8 and 3 of 400 cycles), seed 23 random phase 4 (slice 1 at 0.968) and column phase 1 (7), seed 37 random phases 6 and 7 (slices 6 and 4 at 0.955 and 0.960) and column phases 1 and 2 (5 and 4), seed 51 column phases 0 and 1 (1 and 5) and seed 64 column phase 2 (1). The sign-off's bench check sees the same lines without the pins. Against run b6 on cc0086d, ``heavy_4_and_5``, ``heavy_6_and_7`` and ``slices_3_and_4_at_four`` went from 0.750 to 0.968 to 1.000 on every seed, the every-cycle and full-load phases from 0.875 at worst to 0.995, the random phases on average from 0.868 to 0.955, and the worst wait from 27 to 19 cycles (11 to 12 as the slice's oldest).

=================================================  ==============  ==============================================================================
Bad input (``make bench-sim-bad``)                 Run             First failure
=================================================  ==============  ==============================================================================
mutant 6, slice 6 always ranked within its pair    make_up         ``heavy_4_and_5_staggered: slice 4 accepts 0.750 quads a cycle``
mutant 103, bit 2 of slice 1's wait increment      make_up         ``column_with_slice1_at_two_staggered: slice 2 accepts 0.830 quads a cycle``
port 0 never takes slice 1                         light, pins     ``port 0 idle in cycle 3243 while a warp of slice 1 ... waited as its slice's oldest``
slice 2 only when port 1 has nothing else          workload        ``slice 2 sent no warp for 17 cycles ... limit 16``
no make-up                                         make_up         ``column_with_slice1_at_two_staggered: slice 0 accepts 0.623 quads a cycle``
make-up right after a warp on the link             make_up         ``slice 4: a warp left port 0 in cycle 161 ahead of an earlier warp`` (cross-port order)
the link's mask on the other slice of the pair     make_up, pins   ``slice 4: a warp left the top at edge 160 for port 0, right after the slice's warp on the link``
port 1 serving its own slices before the link      make_up         ``slice 4: a warp left port 0 in cycle 107 ahead of an earlier warp`` (cross-port order)
no head ever aged                                  two_inv, pins   ``warp of slice 1 ... not on a port 14 cycles after edge 3087 ... limit 13``
capture register always ready                      workload, pins  ``the top held 2 warps of slice 1 after edge 149``
head free once its departure is picked             make_up, pins   ``warp of slice 7 on port 1 in cycle 604, 2 cycles after its handover, earliest 3, not a make-up`` (earliest arrival)
second entry's warp overwritten                    workload        ``341 warps of slice 6 left ahead of earlier warps that never left``
=================================================  ==============  ==============================================================================

The earliest-arrival and cross-port order checks have each now failed on a bad input. The choice's own bench (``make arbiter-sim``, model slices) takes the new rules too, and its four bad inputs fail on four new loads inside the requirement (slices 2 and 3 at four with slice 1 at three; the column at nine invocations with slice 6 at three, with slices 4 and 6 at four, and with slice 7 at four).

Weaknesses: the pins show a warp's departure only as a range while a port's skid register holds a warp, so the held, order and link checks are lenient there, and the idle-port and make-up checks judge only while both ports were ready for two cycles around the judged cycle; the column phases' bar (port 0 busy in every cycle) is stricter than the specification's work conservation, whose check passes in those phases; each staggered case was found on one start and may stop separating its bad input if the RTL changes; the bench was run in Verilator only through the sign-off's bench check (``make ci-function-top``), and on the netlists only through ``make bench-pins-gates`` of the release run.

Launch test of the link (run b8)
--------------------------------

Run b8 is ``make bench-pins-sim PINS_MISSES=`` on the RTL of the L2 freeze (the plan, Launch test), every run with the pins watched. workload, light, two_inv, sixteen, regs, power, random (seed 7), make_up and now the dispatch run at seed 51 pass. The other four dispatch runs fail only in random phases that are inside the limits on average and in the column phases, both of which go above 16 invocations in some cycles. Seed 37 stops after its fifth failure, before its named cases, so its column below comes from the same run with ``+max_errors=1000000``.

==================================  ============  ============  ============  ============  ============
Case                                Seed 11       Seed 23       Seed 37       Seed 51       Seed 64
==================================  ============  ============  ============  ============  ============
random phases 0 to 3 (lowest)       0.995         1.000         1.000         1.000         1.000
random phases 4 to 7 (lowest)       0.988         0.978         0.960         0.980         0.930
column phases, port 0 busy          388-398       386-400       394-399       400           400
heavy_4_and_5                       1.000         1.000         1.000         1.000         1.000
heavy_6_and_7                       1.000         1.000         1.000         1.000         1.000
slices_3_and_4_at_four              1.000         1.000         1.000         1.000         1.000
full_load phases (lowest)           0.993         0.995         0.998         0.985         1.000
staggered and link cases (lowest)   1.000         1.000         1.000         1.000         1.000
slice0_at_six: slice 0, others      0.667, 1.000  0.667, 1.000  0.667, 1.000  0.667, 1.000  0.667, 1.000
make-ups                            517           555           416           619           543
worst wait, handover / as oldest    19 / 12       14 / 11       14 / 11       19 / 12       14 / 11
G1: launches followed               32            30            31            38            41
==================================  ============  ============  ============  ============  ============

Seed 11 fails its three column phases (port 0 idle in 12, 2 and 3 of 400 cycles), seed 23 column phase 1 (14), seed 37 random phases 6 and 7 (slices 6 and 4 at 0.965 and 0.960) and column phases 0 to 2 (1, 6 and 4), and seed 64 random phase 5 (lanes 2-4, 4, 0-3, 0-2, 4, 0-2, 0-2, 0 at 15.5 a cycle on average, slice 4 at 0.930). Against b7, seed 51 passes, seed 23's random phase 4 passes, seed 64's random phase 5 now fails (0.990 in b7), and the column phases idle port 0 in 12, 14 and 6 cycles at worst against 14, 7 and 5.

New cases in the make-up run and the dispatch run: ``link_with_slice3_at_one`` (review item L2's load), ``column_with_slice1_at_two_launch`` (the traced L2 case), ``late_2_and_3_beside_launches`` (N1), ``column_with_slice1_at_four`` (N4) and ``column_with_four_at_two_staggered``. The last one was added because mutant 103 of the sign-off's draw (bit 2 of slice 1's wait increment) passed the make-up run on the new RTL: a sweep of 60 random starts of four loads on both found this start, where the mutant holds slice 0 at 0.900 and the RTL passes. The same sweep found two starts at which the RTL itself misses (lanes 4, 2, 2, 2, 2, 0, 4, 0 with slice 0 at 0.915, and 2, 2, 4, 0, 4, 0, 4, 0 with slice 4 at 0.900, both at 15.6 invocations a cycle); they are of the kinds that the load harness counts and are not bench cases.

=================================================  ==============  ==============================================================================
Bad input (``make bench-sim-bad``)                 Run             First failure
=================================================  ==============  ==============================================================================
mutant 103, bit 2 of slice 1's wait increment      make_up         ``column_with_four_at_two_staggered: slice 0 accepts 0.900 quads a cycle``
the launch test of 6759a8e (``launch-now``)        make_up         ``column_with_slice1_at_two_launch: slice 0 accepts 0.917 quads a cycle``
no refused warps in the test (``launch-offered``)  make_up         ``late_2_and_3_beside_launches: slice 0 accepts 0.828 quads a cycle``
=================================================  ==============  ==============================================================================

The other twelve bad inputs fail for their named reasons as before. ``make ci-function-top-within`` passes its coverage and mutant checks on the new RTL.
