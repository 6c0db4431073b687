Slice placement (runs s2 and s3)
================================

The slice was floorplanned as a square core of 52% utilization on the cell area with scan flops, then placed timing-driven with the scan chains stitched between two global placements, ports buffered, repaired and legalized.

Run s2 (W = 4) met timing with +16.9 ps. Its worst path came from the ``warp_timeout`` input, with its 450 ps budget, through a ripple comparison of the idle counter (six full-adder carries). Register-to-register paths had +104 ps. ``improve_placement`` gained about 10 ps.

Run s3 (W = 6) reached +28.0 ps with no negative slack, 27,540 cells (4,151 um2, 54.2% of the core) and ten chains of at most 544 flops. A trial global route used about 31% of the tracks, with a dozen edges over by one or two tracks on M3 and M5.

======  ======  ======  ========  ===========
Run     W       WNS     Cells     Utilization
======  ======  ======  ========  ===========
s2      4       +16.9   26,676    55.0%
s3      6       +28.0   27,540    54.2%
======  ======  ======  ========  ===========

Not yet run: clock tree, hold repair, routing.
