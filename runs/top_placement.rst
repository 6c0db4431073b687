Top placement (runs t1 to t4)
=============================

The top was placed with the eight slices as fixed macros from the slice's placed abstract.

Run t1 missed by 320 ps. Synthesis had mapped most of the top to RVT cells, the power sequencer sat in the north channel as first planned, and only ``repair_design`` ran. The failing paths were broadcasts from one register to all eight slices: ``clamp_open`` to 3,304 clamp gates, and ``warp_timeout``, the slice reset and ``flush``. From the north channel slice 3 is about 500 um away.

Run t2 held the power sequencer, the gclk side of the register crossing and the slice clock gate at the notch's inner corner, from where the furthest slice pin is about 260 um away. WNS rose to -246 ps. Run t3 swapped the synthesized RVT cells to their LVT twins (the clamp gates and the clock gate stay as instantiated), which changed little (-241 ps). Run t4 added ``repair_timing`` after ``repair_design`` and met timing with +64.0 ps and no negative slack. Shift mode had +411.6 ps.

======  ============================  ==========  ===========
Run     Change                        WNS (ps)    TNS (ps)
======  ============================  ==========  ===========
t1      first placement               -320        -23,900
t2      sequencer at the spine        -246        -6,900
t3      LVT swap                      -241        -9,200
t4      repair_timing                 +64.0       0
======  ============================  ==========  ===========

A trial global route of t4 reports 6% of the die over capacity, up to 302% near (101.5, 39.9), the channel between slices 0 and 1. Lane 0's 335 wires run west above slice 1 and turn down there, where port 0's pre-merged warp also comes down. The channel between the west columns carries the captured warps of slices 6 and 7 and lane 4. M7 over the slices carries 32 to 229 of about 1,400 tracks each. The counts per cut are in ``build/srs_top/channels.rpt`` of the flow (top-channels). The fix is to pull the warp streams onto M7 over the slices and to place each slice's capture register and clamps at its own south pins.
