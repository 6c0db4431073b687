Runs
====

One line per run that reached a stage worth recording. WNS and TNS are setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps of uncertainty. Before the clock tree the clock is ideal and the wires are estimated from placement. Hold is with ideal clocks.

=====  ======  ==========================  ===============  =========  ==========  ==========================  =====  ==================  ==================
Run    Level   Stage reached               WNS (ps)         TNS (ps)   Hold (ps)   Overflow                    DRC    Cell area (um2)     Record
=====  ======  ==========================  ===============  =========  ==========  ==========================  =====  ==================  ==================
s1     slice   synthesis, W = 4, 5, 6      -12.7/-23.2/-27.1  --       --          --                          --     3,366/3,431/3,542   width.rst
s2     slice   placement, W = 4            +16.9            0          +17.5       --                          --     3,999               slice_placement.rst
s3     slice   placement, W = 6            +28.0            0          --          --                          --     4,151               slice_placement.rst
t1     top     placement, first            -320             -23,900    --          --                          --     --                  top_placement.rst
t2     top     placement, units guided     -246             -6,900     --          --                          --     --                  top_placement.rst
t3     top     placement, LVT              -241             -9,200     --          --                          --     --                  top_placement.rst
t4     top     placement, repair           +64.0            0          -16.8       6% of die, 302% peak (GR)   --     5,481               top_placement.rst
b1     block   testbench, 12 runs          --               --         --          --                          --     --                  bench.rst
c1     block   clamp simulation            --               --         --          --                          --     --                  bench.rst
=====  ======  ==========================  ===============  =========  ==========  ==========================  =====  ==================  ==================

The synthesis slacks of s1 are the synthesis tool's own estimate with ideal wires, before any repair. The overflow of t4 is from a trial global route of the placed top.
