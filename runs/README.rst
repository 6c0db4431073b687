Runs
====

One line per run that reached a stage worth recording. WNS and TNS are setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps of uncertainty, hold at SS unless FF is named. Before the clock tree the clock is ideal and the wires are estimated from placement. Runs s4, s5, s7 to s9, s12, s13, s15, s17, t14, t17, t21, t23, t24, t26, t28, t29, t31, t38, t44, s19, rs5, t45, rt4, w6, rt3, t49, s21, t50, s22 and t53 give the sign-off command's figures, the others the layout tool's. Placement trials p1 to p6, grid estimates g1 to g7 and global routes o0 to o18 are in one table of their record each; the first and best lines stand here. Runs e1 to e4 are quick drop estimates on the placed top, f1 is the flat timing of the top with its eight slices, and sc1 the scan shift simulation of the routed netlists; the sign-off figures of t13 are in ``excerpts/``. Overflow is that of a global route, in tracks beyond the router's 25% reserve.

====  =====  ==========================  ===================  ========  ==========  ====================  ===========  ===================  ===================
Run   Level  Stage reached               WNS (ps)             TNS (ps)  Hold (ps)   Overflow              DRC          Cell area (um2)      Record
====  =====  ==========================  ===================  ========  ==========  ====================  ===========  ===================  ===================
s1    slice  synthesis, W = 4, 5, 6      -12.7, -23.2, -27.1  --        --          --                    --           3,366, 3,431, 3,542  width.rst
s2    slice  placement, W = 4            +16.9                0         +17.5       --                    --           3,999                slice_placement.rst
s3    slice  placement, W = 6            +28.0                0         --          --                    --           4,151                slice_placement.rst
s4    slice  routed, whole sign-off      +89.8                0         +12.0 (FF)  0                     0            4,305                slice_signoff.rst
s5    slice  SIGNOFF PASS, recorded      +89.8                0         +12.0 (FF)  0                     0            4,305                slice_signoff.rst
s6    slice  power and IR, two_inv       --                   --        --          --                    --           4,305                slice_signoff.rst
s7    slice  whole sign-off again        +89.8                0         +12.0 (FF)  0                     0            4,305                top_power.rst
t1    top    placement, first            -320                 -23,900   --          --                    --           --                   top_placement.rst
t2    top    placement, units guided     -246                 -6,900    --          --                    --           --                   top_placement.rst
t3    top    placement, LVT              -241                 -9,200    --          --                    --           --                   top_placement.rst
t4    top    placement, repair           +64.0                0         -16.8       6% of die, 302% peak  --           5,481                top_placement.rst
t5    top    placement, bins by pin      +81.2                0         --          2 tracks, 2 edges     --           --                   top_route.rst
t6    top    clock tree                  +1.8                 0         +11.4 (FF)  --                    --           --                   top_route.rst
t7    top    routed                      +28.1                0         +6.5 (FF)   2 tracks, 2 edges     0            5,480                top_route.rst
t8    top    scan, grid, fill, GDS       +25.3                0         +9.7 (FF)   1,518 tracks          1            --                   top_signoff.rst
t9    top    whole sign-off, partial     --                   --        --          --                    --           --                   top_signoff.rst
t10   top    96 scan ports, feeds, GDS   +9.1                 0         +9.6 (FF)   6,278 tracks          1            --                   top_power.rst
t11   top    routed, repair on routes    -70.9                -3,749    +10.4 (FF)  6,248 tracks          1            --                   top_power.rst
t12   top    routed, hold margins        -46.7, -37.3         -4,203    +12.5 (FF)  6,365 tracks          1            --                   top_power.rst
t13   top    final, sign-off stopped     +21.2                0         +1.3 (FF)   6,365 tracks          1            --                   top_power.rst
t14   top    ECO, whole sign-off         +34.0                0         +1.8 (FF)   6,365 tracks          1, drc pass  6,274                top_power.rst
e1    top    placed, drop estimate       --                   --        --          --                    --           --                   top_power.rst
e2    top    placed, other bump origin   --                   --        --          --                    --           --                   top_power.rst
e3    top    placed, half south feeds    --                   --        --          --                    --           --                   top_power.rst
e4    top    placed, no south feeds      --                   --        --          --                    --           --                   top_power.rst
f1    block  flat timing of t13          +21.2                0         +1.3 (FF)   --                    --           --                   top_power.rst
sc1   block  scan shift of t13           --                   --        --          --                    --           --                   top_power.rst
b1    block  testbench, 12 runs          --                   --        --          --                    --           --                   bench.rst
c1    block  clamp simulation            --                   --        --          --                    --           --                   bench.rst
s8    slice  whole sign-off, recorded    +89.8                0         +12.0 (FF)  0                     0            4,305                slice_signoff.rst
p1    top    placement, new merge        -73.5                --        --          --                    --           --                   top_closure.rst
p6    top    placement, trial 6          +96.4                0         --          --                    --           --                   top_closure.rst
g1    top    placed, grid estimates      --                   --        --          --                    --           --                   top_closure.rst
t15   top    global route, two streams   --                   --        --          23,316 tracks         --           --                   top_closure.rst
t16   top    global route, one stream    --                   --        --          5,488 tracks          --           --                   top_closure.rst
t17   top    routed, partial sign-off    +28.4                0         +7.7        4,701 tracks          3            --                   top_closure.rst
t18   top    routed                      +10.7                0         +6.6 (FF)   4,665 tracks          3            --                   top_closure.rst
t19   top    ECO, partial sign-off       +22.2                0         +10.5 (FF)  4,719 tracks          3            --                   top_closure.rst
t20   top    t19 renamed, power and IR   --                   --        --          4,719 tracks          3            --                   top_closure.rst
e5    top    placed, workload estimate   --                   --        --          --                    --           --                   top_closure.rst
e6    top    placed t19, estimate        --                   --        --          --                    --           --                   top_closure.rst
b2    block  testbench of 01b694e        --                   --        --          --                    --           --                   bench.rst
r1    block  make signoff, clean         --                   --        --          --                    --           --                   signoff_r1.rst
s9    slice  SIGNOFF PASS (r1)           +89.8                0         +12.0 (FF)  0                     0            4,305                signoff_r1.rst
s10   slice  power and IR, two_inv (r1)  --                   --        --          --                    --           4,305                signoff_r1.rst
t21   top    whole sign-off (r1)         +41.3                0         +9.2 (FF)   4,239 tracks          0, drc pass  5,864                signoff_r1.rst
t22   top    power and IR, two_inv       --                   --        --          --                    --           --                   signoff_r1.rst
f2    block  flat timing of t21 (r1)     +48.9                0         +9.4 (FF)   --                    --           --                   signoff_r1.rst
sc2   block  scan shift of t21 (r1)      --                   --        --          --                    --           --                   signoff_r1.rst
b3    block  testbench of 2f98af4 (r1)   --                   --        --          --                    --           --                   bench.rst
rs1   slice  release run, SIGNOFF PASS   --                   --        --          --                    --           --                   signoff_r1.rst
rt1   top    release run, FAIL (open)    --                   --        --          --                    --           --                   signoff_r1.rst
s11   slice  whole sign-off, PASS        +89.8                0         +12.0 (FF)  0                     0            4,305                link_route.rst
lb1   top    global route, 66a9ad7       -5.4                 --        --          4,256 tracks          --           --                   link_route.rst
ls1   top    global route, split         -120.3               --        --          13,740 tracks         --           --                   link_route.rst
ls2   top    global route, split 2       -151.3               --        --          12,563 tracks         --           --                   link_route.rst
lc1   top    global route, corridor 1    -123.6               --        --          14,103 tracks         --           --                   link_route.rst
lc2   top    global route, corridor 2    -74.4                --        --          8,506 tracks          --           --                   link_route.rst
lc3   top    global route, corridor      -16.4                --        --          8,767 tracks          --           --                   link_route.rst
s12   slice  sign-off with the band      +19.3                0         +10.8 (FF)  0                     0            --                   link_route.rst
b4    block  testbench of cc0086d        --                   --        --          --                    --           --                   link_route.rst
r2    block  clean run, stopped          --                   --        --          --                    --           --                   signoff_r4.rst
r3    block  clean run, stopped          --                   --        --          --                    --           --                   signoff_r4.rst
r4    block  make signoff, clean         --                   --        --          --                    --           --                   signoff_r4.rst
s13   slice  SIGNOFF PASS, recorded      +19.3                0         +10.8 (FF)  0                     0            4,275.5              signoff_r4.rst
s14   slice  power and IR, two_inv       --                   --        --          --                    --           --                   signoff_r4.rst
b5    block  testbench of cc0086d (r4)   --                   --        --          --                    --           --                   signoff_r4.rst
b6    block  testbench, own generators   --                   --        --          --                    --           --                   bench.rst
sc3   block  scan shift of r4            --                   --        --          --                    --           --                   signoff_r4.rst
t23   top    whole sign-off, FAIL        -6.1                 -6.1      --          10,220 tracks         3 (router)   --                   signoff_r4.rst
r5    top    ECO again on r4             --                   --        --          --                    --           --                   signoff_r4.rst
t24   top    whole sign-off, FAIL        +17.6                0         +7.0 (FF)   10,220 tracks         3 (router)   --                   signoff_r4.rst
t25   top    power and IR, two_inv       --                   --        --          --                    --           --                   signoff_r4.rst
f3    block  flat timing of t24          +24.4                0         +8.5 (FF)   --                    --           --                   signoff_r4.rst
sc4   block  scan shift of t24           --                   --        --          --                    --           --                   signoff_r4.rst
r6    top    ECO margin, partial         --                   --        --          --                    --           --                   signoff_r4.rst
r7    top    ECO, slew from open timer   +17.6                0         +7.0 (FF)   --                    --           --                   slew_eco.rst
cr0   top    global route, dc5a721       -39.7                -78.8     -7.3 (FF)   10,346 tracks         --           --                   channel_relief.rst
cr1   top    global route, first beat    +15.2                0         -2.2 (FF)   9,033 tracks          --           --                   channel_relief.rst
cr2   top    global route, shared band   -10.0                -21.4     -25.3 (FF)  7,929 tracks          --           --                   channel_relief.rst
cr3   top    global route, shared set    -74.3                -209.6    -21.7 (FF)  7,247 tracks          --           --                   channel_relief.rst
cr4   top    global route, shared held   -47.2                -154.5    -35.0 (FF)  6,339 tracks          --           --                   channel_relief.rst
cr5   top    global route, west band     +19.2                0         -13.7 (FF)  4,526 tracks          --           --                   channel_relief.rst
cr6   top    global route, 3d7bfe0       -7.0                 -7.0      -21.3 (FF)  4,981 tracks          --           --                   channel_relief.rst
cr7   top    global route, west 105      -26.6                -262.9    -16.4 (FF)  5,601 tracks          --           --                   channel_relief.rst
cr8   top    global route, skid above    -168.5               -10,924   -10.0 (FF)  14,592 tracks         --           --                   channel_relief.rst
cr9   top    global route, west packed   -16.4                -84.6     -10.7 (FF)  6,901 tracks          --           --                   channel_relief.rst
cr10  top    global route, band 2        -11.8                -11.8     -5.8 (FF)   4,314 tracks          --           --                   channel_relief.rst
cr11  top    global route, link kept     -21.4                -77.5     -18.9 (FF)  5,339 tracks          --           --                   channel_relief.rst
cr12  top    global route, band 2 low    -51.3                -457.7    -15.3 (FF)  6,404 tracks          --           --                   channel_relief.rst
cr13  top    global route, turns kept    -34.0                -72.7     -1.6 (FF)   6,464 tracks          --           --                   channel_relief.rst
cr14  top    global route, B's drop      -17.6                -92.2     -4.2 (FF)   5,973 tracks          --           --                   channel_relief.rst
m1    block  dispatch model, 6 x 1,000   --                   --        --          --                    --           --                   choice_model.rst
m2    top    synthesis, choice 2855937   -91.7                -2,730    --          --                    --           --                   choice_model.rst
m3    block  bench, model, synthesis     -97.4                -3,670    --          --                    --           --                   choice_model.rst
m4    top    routed, choice 2855937      -94.5                -1,675    +8.2 (FF)   10,865 tracks         --           --                   choice_model.rst
t26   top    relieved channel, partial   +29.6                0         +5.9 (FF)   4,990 tracks          3 (router)   --                   slew_eco.rst
t27   top    rise buffers, stopped       --                   --        --          6,771 tracks          --           --                   slew_eco.rst
t28   top    t26, ECO at the band        +30.6                0         +6.4 (FF)   4,990 tracks          3 (router)   --                   slew_eco.rst
r8    block  clean run, stopped          --                   --        --          --                    --           --                   release_1_1.rst
r9    block  clean run, stopped          --                   --        --          --                    --           --                   release_1_1.rst
r10   block  make signoff, clean         --                   --        --          --                    --           --                   release_1_1.rst
s15   slice  SIGNOFF PASS, recorded      +19.3                0         +10.8 (FF)  0                     0            4,275.5              release_1_1.rst
s16   slice  power and IR, two_inv       --                   --        --          --                    --           --                   release_1_1.rst
t29   top    SIGNOFF OPEN, recorded      +30.6                0         +6.4 (FF)   4,990 tracks          3 (router)   --                   release_1_1.rst
t30   top    power and IR, two_inv       --                   --        --          --                    --           --                   release_1_1.rst
f4    block  flat timing of t29          +29.9                0         +6.7 (FF)   --                    --           --                   release_1_1.rst
sc5   block  scan shift of t29           --                   --        --          --                    --           --                   release_1_1.rst
rs2   slice  release run, SIGNOFF PASS   --                   --        --          --                    --           --                   release_1_1.rst
rt2   top    release run, FAIL (open)    +30.6                0         +6.4 (FF)   4,990 tracks          3 (router)   --                   release_1_1.rst
h1    top    RTL, 6 x 1,000 draws        --                   --        --          --                    --           --                   dispatch_harness.rst
h2    top    RTL, candidates to h9       --                   --        --          --                    --           --                   dispatch_harness.rst
h10   top    RTL, way 1, 6 x 1,000       --                   --        --          --                    --           --                   dispatch_harness.rst
h11   top    RTL, slices 4-7, 6 x 1,000  --                   --        --          --                    --           --                   dispatch_harness.rst
h12   top    RTL of 6759a8e, 6 x 1,000   --                   --        --          --                    --           --                   dispatch_harness.rst
h13   top    RTL, seed 23, to h17        --                   --        --          --                    --           --                   dispatch_harness.rst
w1    top    routed, way 1               +11.2                0         +12.9 (FF)  6,409 tracks          --           --                   make_up_layout.rst
w2    top    global route, eight         -267.0               -3,091    -0.5        20,546 tracks         --           --                   make_up_layout.rst
w3    top    routed, slices 4 to 7       -141.8               -1,438    +8.3        9,508 tracks          --           --                   make_up_layout.rst
w4    top    global route, 6 and 7       -23.3                -134      -8.2        6,275 tracks          --           --                   make_up_layout.rst
w5    top    global route, nine bits     -70.9                -2,149    +18.1       8,080 tracks          --           --                   make_up_layout.rst
w6    top    final, 6759a8e              +5.0 (sign-off)      0         +10.4 (FF)  6,544 tracks          3 (router)   --                   make_up_layout.rst
b7    block  testbench of 6759a8e        --                   --        --          --                    --           --                   bench.rst
r11   block  make signoff, clean, FAIL   --                   --        --          --                    --           --                   release_1_2.rst
s17   slice  SIGNOFF PASS, recorded      +19.3                0         +10.8 (FF)  0                     0            4,275.5              release_1_2.rst
s18   slice  power and IR, two_inv       --                   --        --          --                    --           --                   release_1_2.rst
t31   top    SIGNOFF OPEN, recorded      +5.0                 0         +10.4 (FF)  6,544 tracks          3 (router)   --                   release_1_2.rst
t32   top    IR, two_inv, FAIL (VSS)     --                   --        --          --                    --           --                   release_1_2.rst
t33   top    IR, new bumps, edge-heavy   --                   --        --          --                    --           --                   release_1_2.rst
t34   top    IR, new bumps, two_inv      --                   --        --          --                    --           --                   release_1_2.rst
f5    block  flat timing of t31          +16.2                0         +11.2 (FF)  --                    --           --                   release_1_2.rst
sc6   block  scan shift of t31           --                   --        --          --                    --           --                   release_1_2.rst
rs3   slice  release run, SIGNOFF PASS   --                   --        --          --                    --           --                   release_1_2.rst
rt3   top    release run, FAIL (open)    +5.0                 0         +10.4 (FF)  6,544 tracks          3 (router)   --                   release_1_2.rst
o0    top    global route, r11 again     +15.3                0         +15.8       6,544 tracks          --           --                   route_overflow.rst
o13   top    global route, choice up     +5.0                 0         -18.9       5,284 tracks          --           --                   route_overflow.rst
o16   top    global route, L2 freeze     +4.5                 0         -8.5 (FF)   7,951 tracks          --           --                   route_overflow.rst
o17   top    o13's regions, L2 freeze    -106.9               -3,480    -28.1       5,254 tracks          --           --                   route_overflow.rst
o18   top    o4's regions, L2 freeze     -85.4                -315      -1.9 (FF)   6,226 tracks          --           --                   route_overflow.rst
h18   top    RTL of the L2 freeze, s11   --                   --        --          --                    --           --                   launch_test.rst
h19   top    RTL of the L2 freeze, s23   --                   --        --          --                    --           --                   launch_test.rst
b8    block  testbench of the L2 freeze  --                   --        --          --                    --           --                   bench.rst
r12   block  make signoff, clean, stop   --                   --        --          --                    --           --                   release_1_3.rst
rs4   slice  release run, exit 0         --                   --        --          --                    --           --                   release_1_3.rst
t35   top    routed, L2 freeze           -57.1                -83       +2.0 (FF)   7,503 tracks          --           --                   release_1_3.rst
t36   top    ECO on t35                  -115.5               -541      +6.1 (FF)   7,503 tracks          --           --                   release_1_3.rst
t37   top    t35 again, routed           -57.1                -83       +2.0 (FF)   7,503 tracks          --           --                   l2_closure.rst
t38   top    ECO with detours, t37       +30.0                0         +0.5 (FF)   7,503 tracks          --           --                   l2_closure.rst
t40   top    ECO two rounds, t37         +20.9                0         +6.0 (FF)   7,503 tracks          --           --                   l2_closure.rst
t44   top    ECO as kept, t37            +30.1                0         +0.6 (FF)   7,503 tracks          --           --                   l2_closure.rst
o19   top    clamp copies, o4's regions  +0.1                 0         -12.7 (FF)  7,819 tracks          --           --                   l2_closure.rst
o20   top    o19, port 1 clock offset    -0.1                 -0.1      -1.4 (FF)   7,750 tracks          --           --                   l2_closure.rst
t41   top    o20 routed                  -97.9                -530      +5.4 (FF)   7,750 tracks          --           --                   l2_closure.rst
t43   top    ECO on t41                  -54.7                -55       +7.7 (FF)   7,750 tracks          --           --                   l2_closure.rst
o21   top    copies, flow's regions      -37.5                -283      -30.3 (FF)  9,705 tracks          --           --                   l2_closure.rst
o22   top    o20, pins off the straps    -34.6                -257      -27.3 (FF)  8,227 tracks          --           --                   l2_closure.rst
o23   top    o20, clusters of 32         -7.7                 -19       -28.2 (FF)  8,740 tracks          --           --                   l2_closure.rst
o24   top    copies, no clock offset     -97.4                -3,833    -24.7 (FF)  8,270 tracks          --           --                   l2_closure.rst
o25   top    port 1 clock offset         -7.4                 -40       -3.0 (FF)   8,541 tracks          --           --                   l2_closure.rst
r13   block  make signoff, clean         --                   --        --          --                    --           --                   release_1_3.rst
s19   slice  whole sign-off, PASS        +19.3                0         +10.8 (FF)  0                     0            4,275                release_1_3.rst
s20   slice  power and IR, two_inv       --                   --        --          --                    --           --                   release_1_3.rst
rs5   slice  release run, SIGNOFF PASS   +19.3                0         +10.8 (FF)  0                     0            4,275                release_1_3.rst
t45   top    whole sign-off, OPEN        +30.1                0         +0.6 (FF)   7,951 tracks          3 (router)   6,856                release_1_3.rst
t46   top    power and IR, two_inv       --                   --        --          --                    --           --                   release_1_3.rst
f6    block  flat timing of r13          +26.0                0         +6.0 (FF)   --                    --           --                   release_1_3.rst
sc7   block  scan shift of r13           --                   --        --          --                    --           --                   release_1_3.rst
rt4   top    release run, FAIL (open)    +30.1                0         +0.6 (FF)   7,951 tracks          3 (router)   6,856                release_1_3.rst
t47   top    routed, resets mended       +41.2                0         +4.3 (FF)   7,558 tracks          --           --                   reset_launch_shift.rst
t48   top    routed, lone head           +16.1                0         +8.2 (FF)   5,669 tracks          --           --                   reset_launch_shift.rst
t49   top    ECO, first round kept       +28.0                0         +6.3 (FF)   5,669 tracks          --           --                   reset_launch_shift.rst
h20   top    RTL of 9f7a4c3, s11         --                   --        --          --                    --           --                   reset_launch_shift.rst
h21   top    RTL of 9f7a4c3, s23         --                   --        --          --                    --           --                   reset_launch_shift.rst
h22   top    lone head, s11              --                   --        --          --                    --           --                   reset_launch_shift.rst
h23   top    lone head, s23              --                   --        --          --                    --           --                   reset_launch_shift.rst
h24   top    RTL of be35263, s11         --                   --        --          --                    --           --                   reset_launch_shift.rst
h25   top    RTL of be35263, s23         --                   --        --          --                    --           --                   reset_launch_shift.rst
b9    block  testbench of be35263        --                   --        --          --                    --           --                   reset_launch_shift.rst
r14   block  make signoff, clean, FAIL   --                   --        --          --                    --           --                   reset_launch_shift.rst
s21   slice  whole sign-off, PASS        +19.3                0         +10.8 (FF)  0                     0            4,275                reset_launch_shift.rst
t50   top    whole sign-off, FAIL        +28.0                0         -3.3 (FF)   5,630 tracks          --           --                   reset_launch_shift.rst
f7    block  flat timing of r14          +30.2                0         +2.4 (FF)   --                    --           --                   reset_launch_shift.rst
t52   top    ECO round two, r14          +30.1                0         +7.9 (FF)   5,630 tracks          --           --                   reset_launch_shift.rst
r15   block  make signoff, clean         --                   --        --          --                    --           --                   reset_launch_shift.rst
s22   slice  whole sign-off, PASS        +19.3                0         +10.8 (FF)  0                     0            4,275                reset_launch_shift.rst
s23   slice  power and IR, two_inv       --                   --        --          --                    --           --                   reset_launch_shift.rst
t53   top    whole sign-off, OPEN        +28.0                0         +6.3 (FF)   5,578 tracks          3 (router)   6,977                reset_launch_shift.rst
t54   top    power and IR, two_inv       --                   --        --          --                    --           --                   reset_launch_shift.rst
f8    block  flat timing of r15          +15.6                0         +8.1 (FF)   --                    --           --                   reset_launch_shift.rst
sc8   block  scan shift of r15           --                   --        --          --                    --           --                   reset_launch_shift.rst
====  =====  ==========================  ===================  ========  ==========  ====================  ===========  ===================  ===================

The synthesis slacks of s1, m2 and m3 are the synthesis tool's own estimate with ideal wires, before any repair. ``signoff.csv`` is written by the sign-off command's ``--record`` and holds the figures of runs s22 and t53 (clean-checkout run r15). ``excerpts/`` keeps the verdict lines of the sign-off runs.
