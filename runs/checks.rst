The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made wrong on purpose, outside the repository, and failed.

===========================  ===================================================  =========================================================
Check                        Bad input                                            Result
===========================  ===================================================  =========================================================
floorplan and scan targets   the top's placed DEF with slice 3 turned R180        ``FAIL slice orientation ... 3:R180:FIRM``, exit 1
placement gate checks        an SDC with ``get_ports gclkx``                      stops with ``get_ports gclkx matches nothing``
equivalence of the slice     the placed netlist with one AND5 made an OR5         not equivalent, exit 1, difference at ``warp_data[257]``
clamp simulation             one clamp bit forced open; clamps opened early       ``CLAMP FAIL`` on both, non-zero exit
four-state reset check       the reset of ``tile_credit`` removed                 ``RESET-X FAIL``, non-zero exit
scan chain check (slice)     one chain cut in a copy of the placed slice          stops with the chain that breaks
===========================  ===================================================  =========================================================

The four-state reset check missed one fault: with the reset of ``reg_ack`` removed, the simulator takes the else branch of the unknown reset test, which settles the acknowledge to 0 by itself.
