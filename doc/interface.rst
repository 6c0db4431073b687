Shading-rate selector interface
===============================

The block ``srs_top`` takes quads of per-sample primitive IDs from the tile buffer on eight lanes, turns each quad into pixel-shader invocations, packs the invocations into warps of eight and sends the warps to the shader cores on two dispatch ports. Lane i is served by slice i. Draw state is written over a request/acknowledge register port on its own clock. The slices sit on a switched supply (VDD_MS), which the block switches on and off under a handshake with the chip's power controller.

This note gives everything that is visible at the block's ports and registers. It is the reference for the testbench and its model.

Ports
-----

All ports except the scan ports are sampled or driven on the rising edge of the clock named in the table.

===============  ===  =====  =======  =========================================================
Port             Dir  Width  Clock    Function
===============  ===  =====  =======  =========================================================
``gclk``         in   1      --       main clock, 1.125 GHz
``rst_n``        in   1      async    active-low reset of the gclk domain, slices included
``cfg_clk``      in   1      --       register port clock, 250 MHz, asynchronous to ``gclk``
``cfg_rst_n``    in   1      async    active-low reset of the cfg_clk domain
``tile_valid``   in   8      gclk     lane i carries a quad in this cycle
``tile_first``   in   8      gclk     the quad on lane i is the lane's first quad of a tile
``tile_data``    in   2560   gclk     lane i is bits [320i+319:320i]
``tile_credit``  out  8      gclk     each cycle high returns one quad credit of lane i
``disp0_valid``  out  1      gclk     dispatch port 0 holds a warp
``disp0_data``   out  400    gclk     the warp on port 0
``disp0_ready``  in   1      gclk     the shader side takes the warp on port 0
``disp1_valid``  out  1      gclk     dispatch port 1 holds a warp
``disp1_data``   out  400    gclk     the warp on port 1
``disp1_ready``  in   1      gclk     the shader side takes the warp on port 1
``reg_req``      in   1      cfg_clk  register request
``reg_we``       in   1      cfg_clk  the request is a write
``reg_addr``     in   4      cfg_clk  register word address
``reg_wdata``    in   32     cfg_clk  write data
``reg_ack``      out  1      cfg_clk  the request is done
``reg_rdata``    out  32     cfg_clk  read data, valid while ``reg_ack`` is high
``pwr_off_req``  in   1      async    the power controller asks for VDD_MS off (1) or on (0)
``pwr_off_ack``  out  1      async    slices clamped and safe to switch off (1), or running (0)
``scan_en``      in   1      --       scan shift enable
``test_mode``    in   1      --       test mode, static
``scan_in``      in   96     --       scan chain inputs
``scan_out``     out  96     --       scan chain outputs
===============  ===  =====  =======  =========================================================

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. ``scan_out`` then carries no defined value.

Quads and samples
-----------------

A quad is a 2x2 block of pixels with four samples in each pixel. A lane's 320 bits hold sixteen 20-bit sample IDs. Sample s occupies bits [20s+19:20s] of the lane. Sample s belongs to pixel p = s / 4 and is sample s mod 4 of that pixel. Pixels are numbered 0 (upper left), 1 (upper right), 2 (lower left) and 3 (lower right).

The ID ``20'hFFFFF`` marks an empty sample, which no primitive covers. Every other value is a primitive ID.

Invocations
-----------

Each quad is turned into invocations as follows.

- A pixel is an edge pixel when its four sample IDs are not all equal. A pixel with some empty samples and some covered ones is an edge pixel.
- A sample is promoted when the quad's draw state has ``PROMOTE_EDGES`` set, the sample lies in an edge pixel and the sample is not empty.
- Every promoted sample gives one per-sample invocation. Its coverage has only the sample's own bit set.
- The samples that are neither empty nor promoted are grouped by ID. Each group gives one quad invocation whose coverage has a bit set for every sample of the group.
- The leader of an invocation is its lowest sample index. The invocations of one quad are emitted in ascending order of their leaders.

A quad gives 0 to 16 invocations. A quad whose samples are all empty gives none.

Each invocation is a 50-bit record.

=====  ==============  ==================================================
Bits   Field           Contents
=====  ==============  ==================================================
19:0   ``prim_id``     primitive ID
35:20  ``coverage``    bit s set for each sample s of the invocation
45:36  ``quad_pos``    quad position in the tile, {row[4:0], column[4:0]}
46     ``per_sample``  the invocation is a promoted sample
48:47  ``tile_tag``    tile sequence number modulo 4
49     ``valid``       the slot holds an invocation
=====  ==============  ==================================================

Warps
-----

A warp is eight record slots of 50 bits. Slot j is bits [50j+49:50j] of ``dispN_data``. The slots are filled in order, starting at slot 0, with the invocations of one slice in the order in which they were made. Unused slots of a partial warp are all zero.

A slice closes its open warp when one of these happens:

- the warp holds eight invocations;
- every invocation of the last quad of a tile on the slice's lane (the lane's 128th quad of the tile) has been written, so a warp never holds invocations of two tiles;
- ``WARP_TIMEOUT`` is not zero, and no invocation has been written for that many cycles (the warp closes within four cycles after that);
- the power-off sequence drains the block.

An empty warp is never sent. A quad's invocations may be split over several warps, and a time-out can close a warp between two writes of one quad.

Tiles and lanes
---------------

A tile is 64 by 64 pixels, which is 32 by 32 quads. Each lane carries 128 quads of each tile. Lane i carries, in this order, for each quad row r from 0 to 31 and each group g from 0 to 3, the quad in row r and column 8g + ((i + r) mod 8). The block counts the quads of each lane to find each quad's position. ``tile_first`` must be set on exactly every 128th quad of a lane, starting with the first quad after reset. A quad with ``tile_first`` set restarts the lane's count at position 0 of a new tile.

Each tile has a 2-bit tag, its sequence number modulo 4, counted on each lane from 0 for the first tile after ``rst_n``.

The tile buffer must not start tile t+2 on any lane before every lane has started tile t+1. The rule holds from tile 1 on, and a lane that starts tile t+1 in the same cycle counts as having started it. The block sets ``ORDER_ERROR`` when this is broken. It sets ``FRAMING_ERROR`` when ``tile_first`` is set on a quad other than a lane's 128th, or missing on one. The block goes on working after either error, and keeps its quad count and tag as ``tile_first`` says, but the positions, tags and draw state of the quads then carry no defined value.

Draw state
----------

The block holds one copy of the draw state for each tile tag. The copy is taken from ``DRAW_STATE`` when the first lane starts the tile, and every quad of the tile is processed with that copy. A write to ``DRAW_STATE`` therefore applies from the next tile that no lane has started. A tile started 40 gclk cycles or more after ``reg_ack`` of the write uses the new word. A tile started earlier uses either the old or the new word.

``WARP_TIMEOUT`` acts on every slice at once, within 40 gclk cycles of ``reg_ack`` of the write, and is not held per tile.

Credits and flow control
------------------------

Each lane has nine credits. The tile buffer sends a quad on a lane only when it holds a credit of that lane, and spends the credit. Each cycle with ``tile_credit[i]`` high returns one credit. A credit is due back to the tile buffer when the slice takes the quad into processing, or at once when the quad is dropped. Credits that fall due in one cycle are queued, and the queue sends at most one pulse per cycle, so no credit is lost.

The tile buffer's credit counters start at zero at ``rst_n``. The block sends no credit pulse during reset or in the first 16 gclk cycles after the rising edge of ``rst_n``, then returns nine credits on each lane, one per cycle. The tile buffer must be out of reset 16 cycles after the rising edge of ``rst_n``.

A quad with n invocations occupies its slice's compactor for ceil(n/6) cycles, and a quad with none for one cycle. The top holds a slice's warp while the ports are busy, and can send a slice's next warp in the cycle after its last one where the ports have room (see Dispatch ports), so a slice takes one quad per cycle while its quads give four invocations or fewer and the ports take its warps. Above four invocations a slice is never given the priority of a held-back slice. When the ports have no spare room it takes 4/n of a quad per cycle at n invocations, and never more than one quad in ceil(n/6) cycles.

The last invocation of a quad is written into a warp buffer at most 9 cycles after the quad stood on the ``tile_*`` pins, counting the cycle in which it stood there as the first, when the quad finds its slice empty and a free warp buffer. When the port is also free, the warp that holds this invocation is on the dispatch port at most 15 cycles after the quad stood on the pins, or 17 when it travels by the link (see Dispatch ports).

Dispatch ports
--------------

Each warp leaves exactly once, on one port. A warp is taken in a cycle in which ``dispN_valid`` and ``dispN_ready`` are both high. While ``dispN_valid`` is high and ``dispN_ready`` low, ``dispN_valid`` and ``dispN_data`` hold. ``disp0_valid`` and ``disp1_valid`` are low while ``rst_n`` is low.

A slice hands a closed warp to the top at an edge at which its warp output's valid and ready are both high. The top holds at most one warp of each of slices 0 to 5 and at most two of slices 6 and 7, takes at most one warp of a slice at an edge, and sends a slice's warps in the order in which they were handed over. The oldest warp of a slice leaves at the earliest two edges after the slice's previous warp left or after its own handover, whichever is later (a first departure). The next warp can also leave at the edge after the previous one (a make-up), but only into a place that no first departure takes, and never right after a warp that left on the link. The ports reach the slices as follows.

=======  ==========================  ==========================================================
Slice    Port 0                      Port 1
=======  ==========================  ==========================================================
0        yes                         no
1        yes                         yes
2, 3     no                          yes
4, 6     yes                         by the link, two cycles later
5, 7     yes                         yes
=======  ==========================  ==========================================================

Slices 4 and 6 share one way out of their column, and slices 5 and 7 share one way down over slice 1, so at most one warp of each of these pairs leaves its held place in a cycle. The link carries one warp of slice 4 or 6 to port 1 in two beats of 200 bits. It takes a warp at most every other cycle, and the warp is on port 1 two cycles later than it would have been on port 0.

A warp handed over at edge t is on a port (``dispN_valid`` high with its data) at the earliest in the cycle after edge t+2, or after edge t+4 by the link. A make-up warp is on a port at the earliest in the cycle after edge t+1, where t is also the edge at which the slice's previous warp went onto a port. A warp leaves the top when it goes into a port's register or onto the link, and the warp of the same slice that follows a warp on the link leaves the top two edges after it at the earliest. While both ports are ready, a port never shows valid low in the cycle after edge t+2 while a warp that it can take directly was handed over at edge t or earlier, is neither on a port nor on the link, and is the oldest such warp of its slice, whose previous warp left the top at edge t or earlier, unless a warp of the same slice or of the same pair (4 and 6, or 5 and 7) left the top for the other port or the link at the same edge. Port 1 takes a warp arriving on the link ahead of every other warp. A warp of slice 4 or 6 goes on the link at edge t+2 (it is on port 1 after edge t+4) only if, at edge t, neither slice 2 nor slice 3 offered a warp that the top did not take, and, unless the link's previous warp went onto port 1 at edge t+2, no warp of slice 2, 3, 5 or 7 and no warp of slice 1 with a later warp of slice 1 refused at edge t waited as its slice's oldest. The link is then used only when port 1 does not need the edge that it takes for another slice's first departure.

The warps of one slice that leave on one port leave in the order in which they were closed. The order between slices is free. A warp of a slice can leave on one port before an earlier warp of the same slice leaves on the other only if the other port's ready was low in some cycle after that earlier warp was handed over. While both ports are always ready every slice's warps therefore leave in the order in which they were closed, and two warps of one slice may leave in the same cycle on the two ports, the earlier one on port 1.

Each port takes at most one warp per cycle. While both ports are ready, the oldest warp of a slice is on a port at most 13 cycles after its slice's previous warp left the top or after its own handover, whichever is later, and every warp at most 26 cycles after its handover, so every slice keeps a share of the ports when they are oversubscribed.

Every slice takes one quad per cycle, while both ports are always ready, when each slice's quads give four invocations or fewer and the eight slices together give at most 16 invocations per cycle. The bench measures this as at least 0.97 quads per cycle for every slice over a window of steady load. At the peak, where every quad gives four invocations and both ports are always ready, the block dispatches 16 invocations per cycle.

Register port
-------------

A request is made by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``. The requester holds them until it sees ``reg_ack`` high, which the block raises for exactly one cycle, in the cycle after the request is first seen, and after ``cfg_rst_n`` rises on the fifth cfg_clk edge at the earliest. A write takes effect on the edge that raises ``reg_ack``, and ``reg_rdata`` is valid in the same cycle. The requester may present the next request in the cycle after ``reg_ack``. A request held high across ``reg_ack`` is taken as a new request. ``reg_ack`` stays low while ``cfg_rst_n`` is low, and requests made during that time are ignored. A request still held when the reset ends is served.

=======  ==========  =====  ======  =======================================================================
Address  Name        Bits   Access  Function
=======  ==========  =====  ======  =======================================================================
0x0      DRAW_STATE  0      RW      ``PROMOTE_EDGES``: promote the samples of edge pixels
0x0      DRAW_STATE  15:8   RW      ``WARP_TIMEOUT``: idle cycles before a partial warp closes, 0 never
0x1      STATUS      0      RO      ``ORDER_ERROR``, sticky
0x1      STATUS      1      RO      ``FRAMING_ERROR``, sticky
0x1      STATUS      2      RO      ``SLICES_ON``: the slices are powered and running
0x1      STATUS      31:16  RO      ``DROP_COUNT``: quads dropped while slices were not running, saturating
=======  ==========  =====  ======  =======================================================================

Other bits of these registers read as 0 and ignore writes. Other addresses read as 0 and ignore writes. All fields reset to 0: ``DRAW_STATE`` by ``cfg_rst_n``, ``STATUS`` by ``rst_n``. ``STATUS`` is a copy of gclk-side state, at most 40 gclk cycles old when read. A quad's drop or error enters that state within two gclk edges of the edge that samples the quad.

Power sequencing
----------------

The power controller may change ``pwr_off_req`` only while ``pwr_off_ack`` equals it. The block acts on the level of the request.

- Off state: the clamps are closed, the slices are held in reset with their clock stopped, and ``pwr_off_ack`` is 1. A request of 0 starts the on sequence.
- On sequence: the slice clock starts with the slice reset held, the reset is released, the clamps open, the block starts accepting quads and ``pwr_off_ack`` falls. If the request returns to 1 early enough, the block goes back to the off state.
- Running: a request of 1 starts the off sequence.
- Off sequence: the block stops accepting quads, waits until the edge registers, slices and dispatch stages are empty, with every partial warp sent, then closes the clamps, asserts the slice reset, stops the slice clock and raises ``pwr_off_ack``.

VDD_MS may be switched off only while ``pwr_off_ack`` is 1.

Both sequences take a fixed number of gclk cycles, unless a drain or the reload after ``rst_n`` holds them as described below. Edges are counted from the gclk edge that first samples the new level of ``pwr_off_req`` (edge 0), and an output that changes on edge n is seen after that edge.

======================================================  ===========================================================================
Event                                                   gclk edge
======================================================  ===========================================================================
``pwr_off_ack`` falls in the on sequence                12, later while it waits for the reload
``pwr_off_ack`` rises in the off sequence, block empty  13
last sample of 1 that aborts the on sequence            2 before the edge on which ``pwr_off_ack`` would fall (10 without the wait)
off state after an abort                                8 after the abort's sample
first sample of ``pwr_off_req`` after ``rst_n``         5 after the rising edge of ``rst_n``
======================================================  ===========================================================================

The drain ends once the block has been seen empty on four edges in a row. When the block is still not empty on edge 3 or later, ``pwr_off_ack`` rises on the 11th edge after the last such edge instead. The block is not empty on the edge that takes its last warp from a port, and can stay so for one more edge.

With the request already low when ``rst_n`` rises, the on sequence counts from that fifth edge. While the cfg_clk side is out of reset, the on sequence also waits until the block has reloaded ``DRAW_STATE`` after ``rst_n``. ``pwr_off_ack`` then falls no later than the edge on which it would fall without the wait or the 40th gclk edge after the rising edge of ``rst_n``, whichever is later.

A request of 1 sampled from edge 1 until two edges before the edge on which ``pwr_off_ack`` would fall aborts the on sequence (edges 1 to 10 when the on sequence does not wait for the reload). ``pwr_off_ack`` stays 1, the clamps stay closed, and the block is back in the off state by the eighth edge after that sample. A request that falls again before then starts the next on sequence only from the off state, so ``pwr_off_ack`` can fall after edge 12 of it, but no later than edge 12 or the 19th edge after the abort's sample, whichever is later. A request of 1 sampled later comes too late. ``pwr_off_ack`` falls as it would have, and the off sequence follows, counted from that sample. The handshake rule never allows an abort. It is defined for a controller that breaks the rule, such as one that takes the acknowledge raised by ``rst_n`` alone for the off state.

Quads sampled up to edge 2 of the off sequence are accepted, and later ones dropped. In the on sequence quads are accepted from the edge after the one on which ``pwr_off_ack`` falls. A quad that arrives while the block is not accepting is dropped, and ``DROP_COUNT`` counts it. Its credit stands on ``tile_credit`` in the third cycle after the quad's own, later only behind other credits of its lane. Its ``tile_first`` still counts for positions, tags and draw-state copies.

While the clamps are closed, every signal from the slices reads as 0 in the always-on logic.

Resets
------

``rst_n`` resets the gclk domain: edge registers, credit queues, tile counters, draw-state copies, ``STATUS``, the dispatch stages and the power sequencer, which starts in the off state. ``tile_credit``, ``disp0_valid`` and ``disp1_valid`` fall with ``rst_n``. The sequencer reaches the off state on the third gclk edge after ``rst_n`` falls, and ``pwr_off_ack`` rises with it, because the acknowledge must not rise before the clamps have closed. The sequencer runs on until then, so ``pwr_off_ack`` can still fall on the first or second edge. The slices are reset through the sequencer. The cfg_clk domain keeps ``DRAW_STATE``, and the block reloads it after ``rst_n``, so tiles started after the on sequence use the word that the cfg_clk side holds. The tile buffer and the shader side are reset by the same ``rst_n``.

``cfg_rst_n`` resets the cfg_clk domain. ``DRAW_STATE`` returns to 0, and the gclk domain takes that word too, within 40 gclk cycles of the rising edge of ``cfg_rst_n``. A release of ``cfg_rst_n`` shorter than three cfg_clk cycles may not be seen, and the 40 cycles then count from the next release of three cycles or more. A ``DRAW_STATE`` write whose ``reg_ack`` ``cfg_rst_n`` cuts may reach the gclk side before the reset's 0 does. Quads and warps keep flowing during ``cfg_rst_n``.

Both resets are asserted asynchronously and released synchronously inside the block. Every register that takes reset through its data input sees the assertion on the same clock edge. A pulse of either reset that no clock edge samples resets its domain like a longer one.

Test mode
---------

With ``test_mode`` at 1, the clamps are open, the slice clock runs and the slice reset is released, whatever the power sequencer's state. ``scan_en`` at 1 shifts every chain by one bit a clock. Chains of the gclk domain, slices included, shift on ``gclk``, and the chain of the cfg_clk domain on ``cfg_clk``.

Chains 10i to 10i+9 belong to slice i and pass through its clamps. Chains 80 to 94 hold the top's gclk flops, and chain 95 its cfg_clk flops. No chain is longer than 700 flops.

Where requests meet
-------------------

=================================================  ===================================================================================================
Case                                               Outcome
=================================================  ===================================================================================================
``DRAW_STATE`` written during a tile               the running tiles keep their copy; the next new tile takes the word, as under Draw state
Two writes to ``DRAW_STATE`` in quick succession   the last word reaches the gclk side; a tile may see the first
Register read of ``STATUS`` as an error is set     the read returns the old or the new value
Warps of several slices ready on one port          order between slices free, as under Dispatch ports                                      
A drop and a slice's pop on one lane in one cycle  both credits are returned, one pulse a cycle
A quad during each step of the on or off sequence  accepted only while running, otherwise dropped and credited (Power sequencing)
A lane starting tile t+2 early                     ``ORDER_ERROR`` set, processing goes on
``rst_n`` alone                                    gclk domain reset, credits re-granted, ``DRAW_STATE`` reloaded
``cfg_rst_n`` alone                                ``DRAW_STATE`` and its gclk copy return to 0, traffic goes on
``pwr_off_req`` rising during the on sequence      back to the off state and ``pwr_off_ack`` stays 1, if sampled at least 2 edges before it would fall
=================================================  ===================================================================================================
