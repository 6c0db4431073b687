Top congestion, clock tree and routing (runs t5 to t7)
======================================================

Run t4's placement overflowed at global route in 6% of the die, 302% at the worst edge, between slices 0 and 1. About 700 of the 2,814 cells of each dispatch unit stood in the vertical channels, so the 400-bit warp streams ran down the channels instead of over the slices on M7, where 1,400 tracks a slice stood idle (32 used over slice 1). At the worst spot lane 0 (180 to 210 nets) met the output of the 4/6 pre-merge on its way to port 0 (230 to 260), whose arbiter the placer had put in that channel.

Two causes lay in the plan itself. With port 0's pins under slices 0 and 1, the south channel between them carried about 600 wires against 742 tracks, or about 480 after the router's 25% reserve. Port 1 took the 5/7 stream from the west and slice 3's warp from the east, 404 + 115 wires against 480.

The fix (run t5): each dispatch port leaves under one slice, each data pin under the warp pin of the same bit. Each clamp, capture, pre-merge and port bit is held during global placement to the 2.8 um channel bin under its pin. Streams that turn get a buffer per bit at the turn, so slice 3's warp rises over slice 3 and drops over slice 2. Nets over a slice stay unbuffered. Slice origins sit on the routing grid of their pin layers, without which the detailed router found no access to 2,675 pins of each slice. The router's repair against crosstalk is turned off by a setting of the tool's own, because it put 11,600 buffers on the nets into and over the slices.

======================================  ========  ========  ===================================
Run                                     WNS (ps)  TNS (ps)  Overflow beyond the 25% reserve
======================================  ========  ========  ===================================
t4, given placement                     +64.0     0         6% of die, >77,000 tracks, 302%
pins under one slice, cells in bins     -75.4     -75       13% of die, 652%
only straight nets over a slice         +44.8     0         1,586 tracks
slice 3's warp over the top             +6.5      0         131 tracks
t5, scan pins of slices 2, 3 by spine   +81.2     0         2 tracks on 2 edges
======================================  ========  ========  ===================================

The clock tree (run t6) starts at the gclk pin at the notch's inner corner. The slice clock gate feeds the slices' gclk pins, balanced against the slices' insertion delay from their views, then delayed by three buffers: balanced at the slow corner, the slices' warps reached the capture registers 52 ps too early for hold at the fast one, because the slices' trees shrink from 130 to 75 ps and the top's wire-heavy tree far less. The lane inputs have a minimum delay of 0 against a 420 ps tree, so they need about 60 ps of delay each, which 9,751 delay cells give.

=============  =========  =========  =========  =========  ===================  =====
Stage          SS WNS     SS hold    FF WNS     FF hold    Overflow             DRC
=============  =========  =========  =========  =========  ===================  =====
t5 placed      +81.2      --         --         --         2 tracks, 2 edges    --
t6 tree        +1.8       +31.3      +182.8     +11.4      --                   --
global route   +4.7       +18.7      +206.1     -6.3       2 tracks, 2 edges    --
t7 routed      +28.1      +26.3      +202.8     +6.5       --                   0
=============  =========  =========  =========  =========  ===================  =====

Routed: die 406.2 x 316.4 um, cells 5,480 um2 (32,846 logic cells, 9,751 delay cells, 755 clock cells). Clock latency 419.7 ps mean at SS (spread 402.9 to 433.4), 246.3 ps at FF. The routing was done against the slice's views from before its final rebuild.

Channel wires after, from the global route:

===================  =====  ====  ==================================  ==========================
Channel              Cut    Nets  By layer                            Carries
===================  =====  ====  ==================================  ==========================
south                95.6   397   M2 151/308, M4 154/248, M6 109/186  slice 1's warp to port 0
south                197.1  375   M2 133/308, M4 148/248, M6 101/186  5/7 stream to port 1
above south arm      146.3  444   M2 181/309, M4 187/248, M6 117/186  lane 0
slices 0 and 1       56.7   201   M3 93/330, M5 70/247, M7 48/186
over slice 0         56.7   412   M7 412/1401                          4/6 stream
over slice 4         158.3  416   M7 416/1401                          slice 6's warp
===================  =====  ====  ==================================  ==========================

Open: global routing ends 2 tracks over the reserve on 2 gcell edges at (86.1, 5.7 to 10.8), where slice 1's warp enters port 0 at full width beside the port's last bits. Detailed routing closes anyway. A clean margin needs the slices' warp pins to stop 5 to 10 um short of their corners. Hold after routing is not repaired (it met). The top's own scan chains, fill, GDS and a sign-off run were not done in these runs.
