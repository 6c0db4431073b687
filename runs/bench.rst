Testbench and own simulations (runs b1 and c1)
==============================================

Run b1 is the sign-off command's bench check at the top level: all twelve runs pass in Verilator in about 2 s together. The workload prints ``FIGURE invocations_per_cycle 16.000``. An isolated sixteen-invocation quad reaches its port in 14 cycles, the bound of the specification. The light stream gives every slice an accept rate of 1.000.

The mixed run prints each slice's accept rate for two patterns. With lanes 0 and 3 heavy (one heavy slice per port) slices 0 and 3 accept 0.858 and 0.848 quads per cycle while their ports are loaded to about 81%. With lanes 0 and 1 heavy (both on port 0) slices 0 and 1 accept 0.773 and 0.770, which is review item C2.

The first version of the RTL kept both dispatch valids high and ``pwr_off_ack`` low for three gclk edges after ``rst_n`` fell, and the reset run failed. The dispatch valids are now gated with the asynchronous reset stage, and the specification states that the acknowledge follows the sequencer's off state on the third edge, because it must not rise before the clamps close.

Run c1 is the clamp simulation: CLAMP PASS over 694 cycles with 608 quads sent, 152 dropped while off, and no unknown on any always-on register or block output. Two planted faults (one clamp bit forced open, clamps opened before the slice reset) fail it. The four-state reset check passes and fails on a copy with the reset of ``tile_credit`` removed. A copy with the reset of ``reg_ack`` removed was not caught, because the simulator takes the else branch of a reset test whose condition is unknown, and that branch settles the acknowledge to 0 by itself.

Not covered by the bench: the on-sequence abort (the controller's handshake rule forbids it) and the saturation of ``DROP_COUNT``.
