Shading-rate selector integration notes
=======================================

``srs_top`` takes quads of per-sample primitive IDs from the tile buffer on eight lanes and sends warps of pixel-shader invocations to the shader cores on two dispatch ports. It is built as eight copies of one hardened slice (``srs_slice``) on the switched supply VDD_MS, under an always-on top on VDD. The target is ASAP7 at 1.125 GHz at the slow corner (SS, 0.63 V, 100 C).

The die is an L of 406.188 by 316.44 um. The notch, where the tile buffer sits, runs from (220.752, 143.172) um to the north-east corner. The slices are 89.64 um squares at these origins:

=====  ===================  =====  ===================
Slice  Origin (um)          Slice  Origin (um)
=====  ===================  =====  ===================
0      (0.000, 11.904)      4      (0.000, 113.472)
1      (101.520, 11.904)    5      (101.520, 113.472)
2      (203.040, 11.904)    6      (0.000, 215.040)
3      (304.560, 11.904)    7      (101.520, 215.040)
=====  ===================  =====  ===================

Behaviour at the ports and registers is defined in the interface specification (*Shading-rate selector interface*). These notes add what the chip needs around it. Where they repeat a rule of the specification, the specification wins.

The block is not signed off. Both levels are laid out from RTL to GDS and judged by the sign-off command in one run from a clean checkout, the last being r15 (commit f10c340, on the RTL of commit be35263). The slice passes. The top is open on one miss of the requirements, the load envelope of its dispatch merge (see Dispatch), which also leaves its coverage and mutants unjudged by that run. The figures below are those of r15 (slice runs s22 and s23, top runs t53 and t54, flat timing f8) where no other run is named. The last release is 1.3 (run r13, commit 9ed2930).

``make handoff`` collects the views of both levels in ``build/handoff/srs_top`` and ``build/handoff/srs_slice``, with a ``SHA256SUMS`` list:

=====================================================  ==============================================
File                                                   Contents
=====================================================  ==============================================
``final.gds``                                          layout, the top's with the slice's merged in
``srs_top.lef``, ``srs_slice.lef``                     abstracts
``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``      timing views, one per corner
``final.v``, ``final.spef``                            routed netlist and its parasitics
``*_func.sdc``, ``*_shift.sdc``                        constraints of the two modes
``srs_top.upf``, ``srs_slice.upf``                     power intent
``ir_maps/``                                           drop maps of each supply net of both levels
=====================================================  ==============================================

``make handoff-check`` reads every view back in the tool that takes it: the abstracts, netlists, Liberty views, SPEF, constraints and power intent in the layout tool, and the GDS files in KLayout, and compares the pins of the abstract, the netlist and each Liberty view.

Supplies and bumps
------------------

=======  ========  ============================  =====  ===========  ==========  ===========  =====  =====
Net      Domain    Supplies                      Sites  Feed points  Edge-heavy  Two-inv.     Drop   Drop
                                                                     power       power        (t53)  (t54)
=======  ========  ============================  =====  ===========  ==========  ===========  =====  =====
VDD      PD_TOP    top logic, clamps, sequencer  12     71           36.6 mW     34.3 mW      1.65%  1.50%
VDD_MS   PD_MS     the eight slices              16     115          114.2 mW    135.0 mW     1.21%  1.43%
VSS      both      both                          16     208          --          --           1.73%  1.76%
=======  ========  ============================  =====  ===========  ==========  ===========  =====  =====

The power figures are those of runs t53 and t54 at the typical corner, on the routed top of run r15 with the bump map above, with each slice at its own run's power at the stream (14.28 mW in run s22, 16.87 mW in run s23). The block's drop limit of 2.4% at the peak is shared as 0.4% inside a slice and 2.0% in the top, from bump to cell or slice pin. VDD is worst at a cell at (323.0, 113.7) um at both streams, VSS at a cell of the south channel at (192.0, 28.1) um, and VDD_MS at slice 6.

The bumps sit on a 50 um array whose origin is (20.0, 8.0) um in the block's coordinates, so a row of sites lies in every horizontal channel (y = 8, 108, 208 and 308 um) and the rows between lie over the middle of each row of slices. The top's M8 and M9 straps are drawn for these sites, so the chip's bump array must pass through that point when the block is placed. A site whose centre lies over a slice carries VDD_MS. Of the others, one in three (column plus row a multiple of three, counted from the origin) carries VDD and the rest VSS, because VSS also returns the slices' current. The sites at (220, 8), (220, 208) and (70, 8) um carry VDD as well, for the south channel east of x = 200 um, the corner of the spine, where the top's logic is densest, and the south channel west of x = 120 um; the site at (20, 8) um carries VSS, beside port 0's registers at the west end of the south channel. A site counts when its centre is inside the L and off its edge.

The map of the sites, north at the top, with the number of feed points where a pad has fewer than five:

======  =======  ======  ======  =======  ======  ======  ======  ======
y \\ x  20       70      120     170      220     270     320     370
======  =======  ======  ======  =======  ======  ======  ======  ======
308     VDD (4)  VSS     VSS     VDD (2)  VSS     --      --      --
258     VDD_MS   VDD_MS  VDD_MS  VDD_MS   VDD     --      --      --
208     VSS      VSS     VDD     VSS      VDD     --      --      --
158     VDD_MS   VDD_MS  VDD_MS  VDD_MS   VSS     --      --      --
108     VSS      VDD     VSS     VSS      VDD     VSS     VSS     VDD
58      VDD_MS   VDD_MS  VDD_MS  VDD_MS   VDD_MS  VDD_MS  VDD_MS  VDD_MS
8       VDD      VSS     VSS     VDD      VDD     VSS     VDD     VSS
======  =======  ======  ======  =======  ======  ======  ======  ======

Every slice gets two VDD_MS sites, and every pad lies inside the die.

Each bump is taken as a pad 16 um square on its site. The sign-off feeds it at points every 3 um along the M9 straps of its net that run under the pad (``make top-bumps`` writes them, and the project's checks compare them with the sign-off configuration): 71 points for VDD, 115 for VDD_MS and 208 for VSS. The VDD pads at (20, 308) and (170, 308) um get four and two points, because the M9 straps of VDD end at y = 306.5 um.

VDD_MS is switched off the die. The block has no power switch of its own, and both supplies run at the same voltage, so there are no level shifters and no retention. The slices keep no state across an off period. The rules for the supply are:

- VDD is on whenever VDD_MS is on. The power intent knows only two states, both supplies on (``running``) and VDD_MS off (``slices_off``).
- VDD_MS may be switched off only while ``pwr_off_ack`` is 1, after the power controller has raised ``pwr_off_req`` and seen the acknowledge follow it. After ``rst_n`` alone the acknowledge can be 1 for a while with the request at 0 (see Resets and credits), and that state does not allow switching off.
- ``pwr_off_req`` stays at 1 while VDD_MS is off or ramping. The supply must be on and settled before the request falls.
- ``test_mode`` stays at 0 while VDD_MS is off, because test mode opens the clamps whatever the power sequencer's state.

No ramp time or inrush current of VDD_MS has been specified or measured.

Power domains and clamps
------------------------

PD_TOP on VDD holds everything except the slices. PD_MS on VDD_MS holds the eight slice instances (``g_slice[0].u_slice`` to ``g_slice[7].u_slice``). VSS is common.

Every slice output passes an AND2 clamp in the top (``AND2x2_ASAP7_75t_R``), 413 per slice (``in_pop``, ``warp_valid``, 400 bits of ``warp_data``, ``idle`` and ten ``scan_out`` bits) and 3,304 in all. The clamps are instantiated in the RTL as ``g_slice[i].u_clamp.g_bit[k].u_and`` and sit in PD_TOP. The power intent describes them as the isolation of PD_MS (clamp value 0, clamping while the enable is low, supplied from VDD), and no tool inserts isolation cells for them. The slices' inputs come from the always-on top and need none.

The clamps are enabled by one always-on flop of the power sequencer, so a switched-off slice reads as 0 in the top. The slice clock passes one always-on clock gate in the top, and the slices' reset is a registered output of the same sequencer. The clamp simulation (run c1, and again in run r1) sent quads through off and on sequences and found no unknown value on any always-on register or block output.

``test_mode`` at 1 overrides the sequencer. It opens the clamps, enables the slice clock gate and releases the slice reset. It also holds the top's reset synchronisers released, so neither ``rst_n`` nor ``cfg_rst_n`` acts while it is 1. The interface specification, Test mode, names the first three effects but not the last.

Power handshake
---------------

``pwr_off_req`` and ``pwr_off_ack`` are asynchronous ports. The block acts on the level of the request:

- The controller may change ``pwr_off_req`` only while ``pwr_off_ack`` equals it.
- A request of 1 starts the off sequence. The block stops accepting quads, waits until its edge registers, slices and dispatch stages are empty with every partial warp sent, closes the clamps, asserts the slice reset, stops the slice clock and raises ``pwr_off_ack``.
- A request of 0 starts the on sequence. The slice clock starts with the slice reset held, the reset is released, the clamps open, the block starts accepting quads and ``pwr_off_ack`` falls. A request back at 1 early enough returns the block to the off state (interface specification, Power sequencing).

At the ports:

- ``pwr_off_req`` enters a two-flop synchroniser on ``gclk``, which resets to 1. The block answers only while ``gclk`` runs.
- ``pwr_off_ack`` leaves a register of the ``gclk`` domain. The controller must synchronise it to its own clock.
- The wire from ``pwr_off_req`` to its synchroniser and the path from the acknowledge register to ``pwr_off_ack`` are each bounded to one gclk period (888.9 ps) without clock latency, and have no hold check.

The number of gclk cycles between a change of the request and the change of the acknowledge is given in the interface specification, Power sequencing, and is not repeated here. The off sequence waits for the drain, so its length also depends on the traffic in flight. While a warp waits on a port whose ready is held low, the drain cannot finish and the acknowledge does not rise, so the shader side must keep taking warps until the acknowledge is seen.

A quad that arrives while the block is not accepting is dropped, its credit is returned and ``DROP_COUNT`` counts it. To lose no quads, the tile buffer stops sending before the request rises and starts again after the acknowledge has fallen.

Resets and credits
------------------

``rst_n`` resets the ``gclk`` domain, the slices included through the sequencer. ``cfg_rst_n`` resets the ``cfg_clk`` domain. Both are asserted asynchronously and released synchronously inside the block, each through a synchroniser and two more flops. Most flops take their reset through the data input, so a reset acts on the edges of its clock that follow its assertion. ``gclk`` may stop in the off state with the block idle, and the on sequence then counts from the first edge after it returns. ``cfg_clk`` runs whenever ``gclk`` runs.

``tile_credit``, ``disp0_valid`` and ``disp1_valid`` fall with ``rst_n`` itself. The sequencer reaches its off state on the third gclk edge after ``rst_n`` falls, and ``pwr_off_ack`` rises with it, after the clamps have closed. ``cfg_rst_n`` returns ``DRAW_STATE`` to 0 and the gclk side takes that word within 40 gclk cycles, while quads and warps keep flowing. After ``rst_n`` the block reloads ``DRAW_STATE`` from the ``cfg_clk`` side.

The tile buffer and the shader side are reset by the same ``rst_n``. The tile buffer must be out of reset within 16 gclk cycles of the rising edge of ``rst_n``, because the block's credit grant starts then, and a credit pulse that a tile buffer still in reset misses is lost until the next reset.

The order at power-up:

1. VDD on and VDD_MS off, ``pwr_off_req`` at 1, ``test_mode`` and ``scan_en`` at 0, both resets low and both clocks running.
2. ``pwr_off_ack`` rises on the third gclk edge after ``rst_n`` fell.
3. ``cfg_rst_n`` and ``rst_n`` are released in either order, the tile buffer and the shader side with ``rst_n``.
4. ``DRAW_STATE`` is written over the register port.
5. VDD_MS is switched on and allowed to settle, then ``pwr_off_req`` falls and the controller waits for ``pwr_off_ack`` to fall. Quads are accepted from then on.

``rst_n`` alone while the block runs takes the sequencer to its off state, with the acknowledge at 1 and the clamps closed. With the request still at 0, the block runs the on sequence again after the release, so VDD_MS must stay on throughout.

Each lane has nine credits. The tile buffer sends a quad on a lane only when it holds a credit of that lane, and spends it. Each cycle with ``tile_credit[i]`` high returns one credit. Credits that fall due in one cycle are queued, and the queue sends at most one pulse a cycle per lane. The tile buffer's counters start at zero at ``rst_n``. The block sends no pulse during reset or in the first 16 cycles after the rising edge of ``rst_n``, and then returns nine credits on each lane, one a cycle. For a quad that finds its slice free, the credit stands on ``tile_credit`` five cycles after the quad stood on the pins, and the tile buffer can send again in the next cycle. That round trip of about six cycles is well inside the nine credits.

Dispatch
--------

Slices 0 and 1 and pairs 4/6 and 5/7 reach port 0, and slices 1, 2 and 3 and pair 5/7 reach port 1. Slices 4 and 6 reach port 1 only over the link, two cycles later and at most half a warp a cycle (interface specification, Dispatch ports). Each port takes one warp a cycle. A slice's warps on one port keep their order, and while both readies stay high every slice's warps keep their order across the ports too. A shader side that holds one ready low can see a later warp of a slice on the other port first.

Throughput
----------

The requirement is one quad a cycle on every slice, with both readies high, while each slice's quads give four invocations or fewer and the eight slices give at most 16 a cycle. A slice at four invocations a quad closes a warp every other cycle, so at 16 invocations both ports and the link must be busy in every cycle. Every load of the bench inside the requirement passes from the bench's own starts, but the named loads from other start phases and a few drawn loads leave a slice below 0.97 quads a cycle. The chip's performance model should take the rates below, and the tile buffer's credits should not assume that a lane never stalls near the peak.

The load harness (``runs/reset_launch_shift.rst``, runs h24 and h25 on the RTL of commit be35263, seeds 11 and 23) draws 1,000 loads of each kind, starts each lane in a drawn cycle, and measures 400 cycles after 150 of settling. It gives the lowest rate of any slice and the share of draws in which some slice stays below 0.97 quads a cycle:

=============================================================  ==============  ==============
Kind of load                                                   Seed 11 (h24)   Seed 23 (h25)
=============================================================  ==============  ==============
every cycle inside the requirement                             0.973, 0.0%     0.968, 0.1%
full load, 12 to 16 invocations a cycle                        0.875, 0.6%     0.950, 0.5%
the bench's twelve named loads                                 0.875, 0.6%     0.875, 1.1%
inside the requirement on average only                         0.885, 11.2%    0.900, 12.8%
slices 0, 4 and 6 above 8 invocations on average               0.870, 33.1%    0.873, 33.9%
above 16 invocations (oversubscribed)                          0.478, 100%     0.490, 100%
=============================================================  ==============  ==============

The first three kinds never go above 16 invocations in a cycle. Their misses are all on a slice whose capture register holds one warp (slices 0 to 5) at four invocations a quad, where each cycle that the slice is held back loses one quad for good, at 14.5 to 16 invocations a cycle:

- Both ports are the cut. In slices_3_and_4_at_four (lanes 2, 0, 2, 4, 4, 2 to 3, 1 and 0) and heavy_4_and_5 (1, 1, 1, 1, 4, 4, 2 and 2) port 0, port 1 and the link are busy in nearly every cycle, and slice 3 or 4 falls to 0.875 to 0.968 in some start phases. In column_with_slice1_at_two (4, 2, 4, 0, 2, 0, 4 and 0) slice 0 falls to 0.875.
- The link is the cut. Slices 0, 4 and 6 reach only port 0 and the link, so above 8 invocations a cycle of theirs the link must carry the excess, and each launch claims port 1's pick two cycles later. In the full-load draws slice 0 or 4 falls to 0.875 to 0.968 where slices 0, 4 and 6 give 8.5 to 11 invocations a cycle.
- Port 1 alone serves slices 2 and 3. With both at four, port 1 has no room for the link or for slice 1 and pair 5/7, and one full-load draw (lanes 4, 0, 4, 4, 3, 1, 0 and 0) held slices 2 and 3 at 0.875.
- The tile buffer's order rule holds every lane to the slowest: a lane whose slice falls behind holds the tiles of the others, so the bench's rates of the other slices drop with it.

Above 16 invocations in some cycles (the last three kinds) the shares below 0.97 are those of the table, and when the ports are oversubscribed every slice still gets a share of them. The wait bounds hold on every load: while both readies are high, a slice's oldest warp is on a port at most 13 cycles after the later of its handover and its slice's previous departure, and every warp at most 26 cycles after its handover (interface specification, Dispatch ports). The longest waits seen were 17 cycles from a handover in the harness and 11 cycles as the oldest in the bench (run b9).

Clocks and port budgets
-----------------------

===========  ========================  ====================  =====  ========================================
Clock        Pin                       Functional period     Shift  Domain
===========  ========================  ====================  =====  ========================================
``gclk``     notch, inner corner, M5   888.9 ps (1.125 GHz)  10 ns  top, and the slices through one always-on
                                                                    clock gate
``cfg_clk``  north edge, M5            4.0 ns (250 MHz)      10 ns  register port, asynchronous to ``gclk``
===========  ========================  ====================  =====  ========================================

Both modes use 25 ps of setup and 8 ps of hold uncertainty, and 5% derates early and late on cells and nets. The crossings between the two clocks go through a synchroniser or a held word behind a synchronised toggle, and are bounded to one gclk period without clock latency, with no hold check.

The insertion delay is the mean clock arrival at the registers, counted from the clock pin and taken midway between the early and late arrivals:

=====================  ========  ========  ========  ===
Clock pin              SS        TT        FF        Run
=====================  ========  ========  ========  ===
``srs_top/gclk``       501.2 ps  360.8 ps  281.9 ps  t53
``srs_top/cfg_clk``    209.4 ps  156.8 ps  126.6 ps  t53
``srs_slice/gclk``     157.4 ps  114.9 ps  91.6 ps   s22
=====================  ========  ========  ========  ===

In run t53 the 3,675 registers on gclk port paths lie within 25.0 ps of the mean at SS (the bar is 44.4 ps) and the 44 on cfg_clk port paths within 1.2 ps. The top's tree is described in the plan (Clocks and resets). Inside the top the slices' clock runs behind delay buffers after the clock gate, because the slices' own trees shrink more from SS to FF than the top's wire-heavy tree.

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin. An input budget is the part of the period that the outside logic may take before the pin, and an output budget is the part that the outside logic keeps after the pin. The minimum delay is 0 on all budgeted ports, and the lane inputs are padded for hold against it. A tile buffer whose registers see ``gclk`` earlier than the block's registers gains that time for setup but must add it as delay for hold.

The constraints drive every input with a ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF, in both modes.

====================================================  =========  ================================  ================
Ports                                                 Clock      func                              shift
====================================================  =========  ================================  ================
``tile_valid``, ``tile_first``, ``tile_data``         gclk       input 330 ps                      input 2,000 ps
``tile_credit``                                       gclk       output 330 ps                     output 2,000 ps
``dispN_ready``                                       gclk       input 460 ps                      input 2,000 ps
``dispN_valid``, ``dispN_data``                       gclk       output 460 ps                     output 2,000 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  cfg_clk    input 1,800 ps                    input 2,000 ps
``reg_ack``, ``reg_rdata``                            cfg_clk    output 1,800 ps                   output 2,000 ps
``scan_in[94:0]``                                     gclk       held at 0                         input 2,000 ps
``scan_in[95]``                                       cfg_clk    held at 0                         input 2,000 ps
``scan_out[94:0]``                                    gclk       output 177.8 ps                   output 2,000 ps
``scan_out[95]``                                      cfg_clk    output 800 ps                     output 2,000 ps
``scan_en``, ``test_mode``                            --         held at 0                         held at 1
``rst_n``, ``pwr_off_req``                            gclk       at most 888.9 ps to the           as func
                                                                 synchroniser, no hold
``cfg_rst_n``                                         cfg_clk    at most 888.9 ps, no hold         as func
``pwr_off_ack``                                       --         at most 888.9 ps from its         as func
                                                                 register, no hold
====================================================  =========  ================================  ================

The shift budgets are 20% of the 10 ns period. The scan outputs carry no defined value in functional operation and keep the same 20% of each clock's period there only so that their paths stay timed.

Scan
----

The scan ports are ``scan_in[95:0]``, ``scan_out[95:0]``, ``scan_en`` and ``test_mode``. All flops are scan flops except those of the reset synchronisers. The chains are stitched by location in the layout, and each holds flops of one clock:

==================  ====================================  =======  ============================
Chains              Flops of                              Clock    Flops per chain (run t53)
==================  ====================================  =======  ============================
10i to 10i+9        slice i, through its clamps           gclk     537 to 544
80 to 94            the top                               gclk     616 to 619
95                  the top                               cfg_clk  83
==================  ====================================  =======  ============================

A slice holds 5,433 flops in its ten chains. No chain holds more than 700 flops. The scan shift simulation of the routed netlists (run sc8) shifted all 96 chains.

Shift mode is entered with ``test_mode`` at 1 (static) and ``scan_en`` at 1, with both clocks at 10 ns. Each chain then moves one bit a clock, the gclk chains on ``gclk`` and chain 95 on ``cfg_clk``. No chain crosses between the clocks. Test mode opens the clamps and runs the slices, so VDD_MS must be on before ``test_mode`` rises. Because test mode also holds the resets released, the block is reset again with ``test_mode`` at 0 before functional use. In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Only shift is constrained. A capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is timed by neither mode. The timing views carry no arcs on ``scan_in``, ``scan_en`` or ``test_mode``, because they are built in the functional mode where those ports are constant, so shift timing at the chip level needs the shift constraints with the netlist and parasitics. In the open timer, ``test_mode`` held at 1 holds the test enable of every clock gate, and the timer then passes no clock through the gates, so the registers behind them (every slice flop and the top's port, skid, capture and link registers) go untimed in shift. The layout tool and the sign-off time them. A chip-level shift timing in the open timer needs a view of the kit's clock gate whose clock arc does not depend on the test enable.

Pins and abstracts
------------------

Pin places are those of the t19 layout, from its DEF.

=========================================  =======================================  ======  ===============================
Ports                                      Edge                                     Layers  Place (um)
=========================================  =======================================  ======  ===============================
``gclk``                                   notch, horizontal edge, inner corner     M5      x = 221.77
``rst_n``                                  notch, vertical edge, inner corner       M4      y = 144.16
lanes 0, 1, 2, 3, west to east             notch, horizontal edge (y = 143.172)     M3, M5  x = 223.8 to 405.1, 45.4 a lane
lanes 5, 4, 7, 6, south to north           notch, vertical edge (x = 220.752)       M4, M6  y = 146.2 to 315.4, 42.3 a lane
``disp0_*``                                south edge, under slices 0 and 1         M5      x = 2.1 to 189.0
``disp1_*``                                south edge, under slices 2 and 3         M5      x = 205.2 to 392.1
``cfg_clk``, ``cfg_rst_n``, ``reg_*``      north edge of the west arm (y = 316.44)  M5      x = 1.4 to 52.2
``pwr_off_*``, ``scan_en``, ``test_mode``  north edge of the west arm               M5      x = 53.0 to 55.1
``scan_in``, ``scan_out``                  north edge of the west arm               M5      x = 55.8 to 190.8
=========================================  =======================================  ======  ===============================

Each lane's pins run ``tile_valid[i]``, ``tile_first[i]``, ``tile_data[320i+319:320i]`` in ascending order and ``tile_credit[i]``, taking the two layers in turn. On the north edge, where every pin is on M5, each chain's ``scan_in`` and ``scan_out`` stand side by side, with the chains of slices 6, 4, 0, 7, 5 and 1 first, then the top's chains 80 to 95, and those of slices 2 and 3 last, nearest the spine. Pins are 0.2 um long and as wide as the layer's track (M3 0.018 um, M4 and M5 0.024 um, M6 0.032 um). Pins on the notch's edges stop 0.1 um inside the die.

The dispatch ports leave on the south edge, all on M5 (the plan, *Shading-rate selector plan*, Dispatch merge). Each data pin stands under the output register of its bit, which stands under the warp pin of the same bit of the slice that feeds it most. Of ``disp0_data``, the bits whose index ends in 0 to 6 stand under slice 0 and the rest under slice 1. Of ``disp1_data``, the bits whose index ends in 0 to 5 stand under slice 2 and the rest under slice 3. ``dispN_valid`` and ``dispN_ready`` stand side by side at the foot of the vertical channel between each port's two slices (x = 94.6 and 96.6 um for port 0, 297.6 and 299.6 um for port 1).

Both abstracts block every layer that the layout uses over the whole block:

- ``srs_slice.lef``: 89.64 by 89.64 um. M1 to M6 and the LVT implant layers are blocked over the whole square, and M7 and above are free. The top runs its streams over the slices on M7, north to south, and its grid on M7 to M9. VDD_MS and VSS are pins of 17 M6 straps each, at a pitch of 5.4 um, from x = 1.08 to 88.56 um.
- ``srs_top.lef``: the bounding box, 406.188 by 316.44 um. The well, implant, active and gate layers, M1 to M9 and the Pad layer are blocked over the whole box, the notch included. The chip can route nothing over the block, and a placer that reads only the LEF sees the notch as blocked. The L outline is in the DEF and GDS, so placing the tile buffer in the notch needs the obstruction cut back to the L.
- The top's supply pins in the LEF are the ends of its M8 straps on the die's edges (41 shapes of VDD, 81 of VSS and 40 of VDD_MS) and, for VDD and VSS, the ends of the M1 and M2 rails (346 and 344 on each layer). The M9 straps under the bumps appear in no pin, so the connection of the bumps is checked on the GDS or DEF.

Inside the top, signals use M2 to M7 and the clock M6 and M7, and M8 and M9 carry the supplies.

Timing views and estimates
--------------------------

=========  ======  =======  ===========
View       Corner  Voltage  Temperature
=========  ======  =======  ===========
slow       SS      0.63 V   100 C
typical    TT      0.70 V   25 C
fast       FF      0.77 V   0 C
=========  ======  =======  ===========

The views are written from the final layout and its extracted parasitics, one session per corner, because with several corners loaded in one session the fast view took some of the slow corner's delays. They are timed with the functional constraints read after the clock tree, so the budgets count from the mean arrival as above, and without the constraints' driving cell on any port, the clock included. The parent's cells drive those pins, and with the buffer in place each arc would count it twice. The top's views see the slices through the slice's view of the same corner. The shift mode is in no view.

Figures that are estimates or rest on abstracts:

- Run t53's setup of +28.0 ps at SS and hold of +6.3 ps at FF, and the top's timing views, see the slices only through their views. The flat timing of the top with the slices' netlists (run f8) gives +15.6 ps setup at SS and +8.1 ps hold at FF, +12.9 ps inside the slices and +9.4 ps across their boundary.
- The power figures take their activity from a simulation without cell delays, which leaves out glitch power.
- The quick drop estimates on the placed top (runs e1 to e6) compare grids. They are not sign-off figures, and on t19's placement they read VDD and VSS 30 to 46% high and VDD_MS 24% low against the sign-off.

Not measured: the ramp and inrush of VDD_MS.
