// Testbench of the latency from the tile pins to the warp buffers of every slice.
`timescale 1ns/1ps

module srs_latency_tb;

  localparam real         PERIOD = 0.8889;
  localparam int          LIMIT = 9;             // cycles, the pin cycle counted as the first
  localparam int          RESET_CYCLES = 8;      // cfg_clk cycles, both resets
  localparam int          SETTLE_CYCLES = 48;    // gclk cycles from reg_ack to the next tile
  localparam int          WATCH_CYCLES = 32;     // gclk cycles watched after a measured quad
  localparam int          IDLE_TIMEOUT = 4000;   // gclk cycles
  localparam int          CREDITS = 9;
  localparam int          TILE_QUADS = 128;
  localparam logic [19:0] EMPTY_ID = 20'hFFFFF;

  // CLOCKS
  logic gclk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PERIOD / 2.0) gclk = !gclk;

  initial begin
    #1.37;
    forever #2.0 cfg_clk = !cfg_clk;
  end

  // DESIGN
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [7:0]    tile_valid = '0;
  logic [7:0]    tile_first = '0;
  logic [2559:0] tile_data = '0;
  logic [7:0]    tile_credit;
  logic          disp0_valid;
  logic [399:0]  disp0_data;
  logic          disp0_ready = 1'b1;
  logic          disp1_valid;
  logic [399:0]  disp1_data;
  logic          disp1_ready = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [3:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          pwr_off_req = 1'b0;
  logic          pwr_off_ack;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [95:0]   scan_in = '0;
  logic [95:0]   scan_out;

  srs_top dut (.*);

  // SLICE PROBES
  // slot_write is the write enable of the warp buffer slots, so a bit seen high in a
  // cycle means that slot is written at the edge closing the cycle.
  logic [7:0][15:0] slot_write;
  logic [7:0]       slice_idle;

  for (genvar lane = 0; lane < 8; lane++) begin : g_probe
    assign slot_write[lane] = dut.g_slice[lane].u_slice.u_compact.slot_write;
    assign slice_idle[lane] = dut.g_slice[lane].u_slice.idle;
  end

  // CYCLES AND CREDITS
  // The testbench drives and samples on the falling edge of gclk, so it never races
  // the design's registers. The count advances on the rising edge.
  int cycle;
  int credits [8];

  always @(posedge gclk) cycle++;

  always @(negedge gclk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (tile_credit[lane] === 1'b1)
        credits[lane]++;
    end
  end

  // RESULTS
  int errors;
  int worst;
  int measurements;

  function automatic void fail(string text);
    errors++;
    $display("LATENCY FAIL %s", text);
  endfunction

  // QUAD CASES
  // Sample values index a list of IDs, and -1 marks an empty sample. The promoted
  // cases from four invocations up give fewer when promotion is lost.
  typedef int samples_t [16];

  typedef struct {
    bit       promote;
    int       invocations;
    samples_t samples;
  } quad_case_t;

  localparam int CASES = 12;

  quad_case_t cases [CASES] = '{
    '{1'b0, 1,  '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}},
    '{1'b0, 4,  '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3}},
    '{1'b0, 6,  '{0, 1, 2, 3, 4, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5}},
    '{1'b0, 7,  '{0, 1, 2, 3, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6}},
    '{1'b0, 12, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 11, 11, 11, 11}},
    '{1'b0, 16, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15}},
    '{1'b1, 1,  '{0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1}},
    '{1'b1, 4,  '{0, 0, 0, 1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1}},
    '{1'b1, 6,  '{0, 0, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, -1, -1, -1, -1}},
    '{1'b1, 7,  '{0, 0, 0, 1, 2, 2, -1, -1, 3, 3, 3, 3, 3, 3, 3, 3}},
    '{1'b1, 12, '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, -1, -1, -1, -1}},
    '{1'b1, 16, '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1}}
  };

  function automatic logic [319:0] pack_quad(samples_t samples);
    logic [319:0] quad;
    for (int s = 0; s < 16; s++)
      quad[20 * s +: 20] = samples[s] < 0 ? EMPTY_ID : 20'(samples[s] + 'h100);
    return quad;
  endfunction

  // TILE BUFFER
  // Called on a falling edge, it returns on the falling edge after the quad has
  // stood on the pins for one cycle, so calls follow each other at one quad a cycle.
  task automatic send(int lane, bit first, logic [319:0] quad);
    while (credits[lane] == 0)
      @(negedge gclk);
    credits[lane]--;
    tile_valid[lane] = 1'b1;
    tile_first[lane] = first;
    tile_data[320 * lane +: 320] = quad;
    @(negedge gclk);
    tile_valid[lane] = 1'b0;
    tile_first[lane] = 1'b0;
  endtask

  task automatic wait_idle(int lane);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      @(negedge gclk);
      waited++;
      if (waited > IDLE_TIMEOUT) begin
        fail($sformatf("lane %0d not idle after %0d cycles", lane, IDLE_TIMEOUT));
        finish_run();
      end
      if (slice_idle[lane] === 1'b1 && credits[lane] == CREDITS && slot_write[lane] == '0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // REGISTER PORT
  task automatic write_draw_state(bit promote);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 4'h0;
    reg_wdata = {31'd0, promote};
    do
      @(negedge cfg_clk);
    while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge gclk);
  endtask

  // MEASUREMENT
  // The quad opens a tile on its lane, and 127 empty quads close the tile after the
  // watch, so the last one also closes the open warp.
  task automatic measure(int lane, quad_case_t quad_case);
    int start;
    int writes;
    int last_write;
    int latency;

    wait_idle(lane);
    start = cycle;
    writes = 0;
    last_write = -1;
    send(lane, 1'b1, pack_quad(quad_case.samples));

    // Cycle 0 is the one in which the quad stands on the pins.
    if (dut.quad_valid[lane] !== 1'b1)
      fail($sformatf("lane %0d: the quad is not in the edge register in cycle 1", lane));

    for (int watched = 0; watched < WATCH_CYCLES; watched++) begin
      if (slot_write[lane] != '0) begin
        writes += $countones(slot_write[lane]);
        last_write = cycle - start;
      end
      @(negedge gclk);
    end

    latency = last_write + 1;
    measurements++;
    $display("lane %0d n %0d promote %0d: %0d writes, last in cycle %0d, %0d cycles", lane,
             quad_case.invocations, quad_case.promote, writes, last_write, latency);
    if (writes != quad_case.invocations)
      fail($sformatf("lane %0d n %0d promote %0d: %0d invocations written", lane,
                     quad_case.invocations, quad_case.promote, writes));
    else if (latency > LIMIT)
      fail($sformatf("lane %0d n %0d promote %0d: last write in cycle %0d, %0d cycles against %0d",
                     lane, quad_case.invocations, quad_case.promote, last_write, latency, LIMIT));
    if (latency > worst)
      worst = latency;

    for (int filler = 1; filler < TILE_QUADS; filler++)
      send(lane, 1'b0, {16{EMPTY_ID}});
    wait_idle(lane);
  endtask

  task automatic finish_run();
    if (dut.u_tiles.order_error !== 1'b0 || dut.u_tiles.framing_error !== 1'b0 || dut.u_tiles.drop_count !== '0)
      fail($sformatf("ORDER_ERROR %b FRAMING_ERROR %b DROP_COUNT %0d", dut.u_tiles.order_error,
                     dut.u_tiles.framing_error, dut.u_tiles.drop_count));
    if (errors == 0 && measurements == 8 * CASES) begin
      $display("LATENCY PASS worst %0d cycles", worst);
      $finish;
    end else begin
      $display("LATENCY FAIL worst %0d cycles, %0d errors, %0d of %0d measurements", worst, errors,
               measurements, 8 * CASES);
      $fatal(1);
    end
  endtask

  // SEQUENCE
  // Both resets rise together off both clock grids. Every lane starts each tile
  // before any lane starts the next one, and a change of PROMOTE_EDGES is written
  // between tiles.
  initial begin
    bit promote;

    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int waited = 0; pwr_off_ack !== 1'b0; waited++) begin
      if (waited > IDLE_TIMEOUT) begin
        fail("pwr_off_ack did not fall");
        finish_run();
      end
      @(negedge gclk);
    end
    for (int lane = 0; lane < 8; lane++)
      wait_idle(lane);

    promote = 1'b0;
    for (int index = 0; index < CASES; index++) begin
      if (cases[index].promote != promote) begin
        promote = cases[index].promote;
        write_draw_state(promote);
      end
      for (int lane = 0; lane < 8; lane++)
        measure(lane, cases[index]);
    end

    finish_run();
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("the run did not end");
    finish_run();
  end

endmodule
