Slice back end and sign-off (runs s4 and s5)
============================================

The slice was taken from placement (run s3) through the clock tree, routing on M2 to M6, fill, GDS and views from the routed slice. Run s4 was the first whole sign-off run. Run s5, with ``--record``, gave SIGNOFF PASS.

The tree from the east-edge clock pin has 5,433 sinks, depth 4 and a BUFx12f root, with an insertion delay of 160 to 166 ps at SS and 6.7 ps of skew. Hold repair with a 15 ps margin added 1,720 buffers. Global routing ended with no overflow (0.5% of the die above 100% of what detailed routing can fill) and detailed routing with no violations.

=============  ===========  ============  ============
Stage          SS setup     SS hold       FF hold
=============  ===========  ============  ============
placed (s3)    +28.0        --            --
clock tree     +67.6        +36.8         +15.0
global route   +34.6        +36.8         +13.0
routed, fill   +81.7        +35.9         +13.1
=============  ===========  ============  ============

Run s4 failed ``structure`` on ``test_mode``, which no register of the slice reads, because test mode is carried out by the top. The port is listed under ``[[allow]]`` with that reason. It also failed ``gatesim`` in all 24 items: a credit-bound assertion in the top's RTL fired at the first edges from random starts, before the synchronised reset had acted. The assertions were reworked (see the RTL history), and gatesim then passed.

Sign-off figures of run s5 (excerpt in ``excerpts/srs_slice_signoff.txt``):

=================================  ===================
Figure                             Value
=================================  ===================
setup slack, func, SS / TT / FF    +89.8 / +185 / +234 ps
hold slack, func, SS / TT / FF     +34.1 / +19.4 / +12.0 ps
setup slack, shift, SS             +7.65 ns
clock latency, skew, port skew     157, 8.3, 4.8 ps
cells, utilisation                 29,291 placed, 56.7%
power at the workload (TT)         14.35 mW
IR drop                            0.148% (limit 0.4%)
=================================  ===================

The two-invocation stream (run s6, ``--only power,ir -D stream=test=two_inv``) draws more than the edge-heavy workload, as review item R13 expected, and sets the slice's IR figure:

===================  ==========  ========
Stream               Power (TT)  IR drop
===================  ==========  ========
edge-heavy (s5)      14.35 mW    0.148%
two-invocation (s6)  15.80 mW    0.151%
===================  ==========  ========

The drop grows with power, so this grid reaches 0.4% near 39 mW, about 2.5 times the higher stream's power.
