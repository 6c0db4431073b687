// Four-state testbench of the slice clamps through a full off and on cycle of VDD_MS.
`timescale 1ns/1ps

module srs_clamp_tb;
  import srs_clamp_count::*;

  localparam real PERIOD = 0.8889;
  localparam int  LANES = 8;
  localparam int  SLICES = 8;
  localparam int  PICKS = 6;           // COMPACT_WIDTH of the slice
  localparam int  ACK_LIMIT = 400;     // cycles, drain included

  // CLOCKS
  logic gclk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PERIOD / 2.0) gclk = !gclk;

  // cfg_clk runs off the gclk grid
  initial begin
    #1.37;
    forever #2.0 cfg_clk = !cfg_clk;
  end

  // DESIGN
  logic          rst_n;
  logic          cfg_rst_n;
  logic [7:0]    tile_valid;
  logic [7:0]    tile_first;
  logic [2559:0] tile_data;
  logic [7:0]    tile_credit;
  logic          disp0_valid;
  logic [399:0]  disp0_data;
  logic          disp0_ready;
  logic          disp1_valid;
  logic [399:0]  disp1_data;
  logic          disp1_ready;
  logic          reg_req;
  logic          reg_we;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          pwr_off_req;
  logic          pwr_off_ack;
  logic          scan_en;
  logic          test_mode;
  logic [95:0]   scan_in;
  logic [95:0]   scan_out;

  srs_top dut (.*);

  // RESULTS
  int  errors;
  int  cycle;
  int  warps [2];
  int  quads_sent;
  int  quads_dropped;
  bit  reset_acted;

  function automatic void fail(string text);
    errors++;
    $display("CLAMP FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge gclk);
  endtask

  always @(posedge gclk) begin
    cycle++;
    if (rst_n === 1'b1)
      quads_dropped += $countones(dut.drop);
  end

  // VDD_MS SUPPLY
  // While VDD_MS is off every slice output is forced unknown. At switch-on every
  // slice register is set unknown, and the outputs stay forced until a slice clock
  // edge has seen the slice reset, which is when the reset has acted.
  logic vdd_ms_on = 1'b0;

  for (genvar s = 0; s < SLICES; s++) begin : g_supply
    initial begin
      forever begin
        force dut.g_slice[s].u_slice.in_pop = 1'bx;
        force dut.g_slice[s].u_slice.warp_valid = 1'bx;
        force dut.g_slice[s].u_slice.warp_data = 'x;
        force dut.g_slice[s].u_slice.idle = 1'bx;
        force dut.g_slice[s].u_slice.scan_out = 'x;
        wait (vdd_ms_on);
        do @(posedge dut.g_slice[s].u_slice.gclk);
        while (dut.g_slice[s].u_slice.rst_n !== 1'b0);
        #(PERIOD / 4.0);
        release dut.g_slice[s].u_slice.in_pop;
        release dut.g_slice[s].u_slice.warp_valid;
        release dut.g_slice[s].u_slice.warp_data;
        release dut.g_slice[s].u_slice.idle;
        release dut.g_slice[s].u_slice.scan_out;
        wait (!vdd_ms_on);
      end
    end

    // A forced variable keeps the forced value after release until its next assignment.
    always @(posedge vdd_ms_on) begin
      force dut.g_slice[s].u_slice.u_fifo.entry_valid = 'x;
      force dut.g_slice[s].u_slice.u_fifo.write_pointer = 'x;
      force dut.g_slice[s].u_slice.u_fifo.read_pointer = 'x;
      force dut.g_slice[s].u_slice.u_fifo.popped = 'x;
      force dut.g_slice[s].u_slice.u_compare.valid = 'x;
      force dut.g_slice[s].u_slice.u_compare.equal = 'x;
      force dut.g_slice[s].u_slice.u_compare.empty = 'x;
      force dut.g_slice[s].u_slice.u_compare.ids = 'x;
      force dut.g_slice[s].u_slice.u_compare.pos = 'x;
      force dut.g_slice[s].u_slice.u_compare.tag = 'x;
      force dut.g_slice[s].u_slice.u_compare.promote = 'x;
      force dut.g_slice[s].u_slice.u_compare.last = 'x;
      force dut.g_slice[s].u_slice.u_merge.valid = 'x;
      force dut.g_slice[s].u_slice.u_merge.remaining = 'x;
      force dut.g_slice[s].u_slice.u_merge.coverage = 'x;
      force dut.g_slice[s].u_slice.u_merge.per_sample = 'x;
      force dut.g_slice[s].u_slice.u_merge.ids = 'x;
      force dut.g_slice[s].u_slice.u_merge.pos = 'x;
      force dut.g_slice[s].u_slice.u_merge.tag = 'x;
      force dut.g_slice[s].u_slice.u_merge.last = 'x;
      force dut.g_slice[s].u_slice.u_compact.pick_valid = 'x;
      force dut.g_slice[s].u_slice.u_compact.pick_count = 'x;
      force dut.g_slice[s].u_slice.u_compact.pick_last = 'x;
      force dut.g_slice[s].u_slice.u_compact.pick_pos = 'x;
      force dut.g_slice[s].u_slice.u_compact.pick_tag = 'x;
      force dut.g_slice[s].u_slice.u_compact.pick_per_sample = 'x;
      force dut.g_slice[s].u_slice.u_compact.current = 'x;
      force dut.g_slice[s].u_slice.u_compact.fill = 'x;
      force dut.g_slice[s].u_slice.u_compact.closed = 'x;
      force dut.g_slice[s].u_slice.u_compact.send_pointer = 'x;
      force dut.g_slice[s].u_slice.u_compact.slot_valid = 'x;
      force dut.g_slice[s].u_slice.u_compact.quiet_cycles = 'x;
      force dut.g_slice[s].u_slice.u_compact.timeout_hit = 'x;
      force dut.g_slice[s].u_slice.u_compact.warp_valid = 'x;
      force dut.g_slice[s].u_slice.u_compact.warp_data = 'x;
      force dut.g_slice[s].u_slice.u_compact.idle = 'x;
      #0;
      release dut.g_slice[s].u_slice.u_fifo.entry_valid;
      release dut.g_slice[s].u_slice.u_fifo.write_pointer;
      release dut.g_slice[s].u_slice.u_fifo.read_pointer;
      release dut.g_slice[s].u_slice.u_fifo.popped;
      release dut.g_slice[s].u_slice.u_compare.valid;
      release dut.g_slice[s].u_slice.u_compare.equal;
      release dut.g_slice[s].u_slice.u_compare.empty;
      release dut.g_slice[s].u_slice.u_compare.ids;
      release dut.g_slice[s].u_slice.u_compare.pos;
      release dut.g_slice[s].u_slice.u_compare.tag;
      release dut.g_slice[s].u_slice.u_compare.promote;
      release dut.g_slice[s].u_slice.u_compare.last;
      release dut.g_slice[s].u_slice.u_merge.valid;
      release dut.g_slice[s].u_slice.u_merge.remaining;
      release dut.g_slice[s].u_slice.u_merge.coverage;
      release dut.g_slice[s].u_slice.u_merge.per_sample;
      release dut.g_slice[s].u_slice.u_merge.ids;
      release dut.g_slice[s].u_slice.u_merge.pos;
      release dut.g_slice[s].u_slice.u_merge.tag;
      release dut.g_slice[s].u_slice.u_merge.last;
      release dut.g_slice[s].u_slice.u_compact.pick_valid;
      release dut.g_slice[s].u_slice.u_compact.pick_count;
      release dut.g_slice[s].u_slice.u_compact.pick_last;
      release dut.g_slice[s].u_slice.u_compact.pick_pos;
      release dut.g_slice[s].u_slice.u_compact.pick_tag;
      release dut.g_slice[s].u_slice.u_compact.pick_per_sample;
      release dut.g_slice[s].u_slice.u_compact.current;
      release dut.g_slice[s].u_slice.u_compact.fill;
      release dut.g_slice[s].u_slice.u_compact.closed;
      release dut.g_slice[s].u_slice.u_compact.send_pointer;
      release dut.g_slice[s].u_slice.u_compact.slot_valid;
      release dut.g_slice[s].u_slice.u_compact.quiet_cycles;
      release dut.g_slice[s].u_slice.u_compact.timeout_hit;
      release dut.g_slice[s].u_slice.u_compact.warp_valid;
      release dut.g_slice[s].u_slice.u_compact.warp_data;
      release dut.g_slice[s].u_slice.u_compact.idle;
    end

    for (genvar e = 0; e < 9; e++) begin : g_entry
      always @(posedge vdd_ms_on) begin
        force dut.g_slice[s].u_slice.u_fifo.entry[e] = 'x;
        #0;
        release dut.g_slice[s].u_slice.u_fifo.entry[e];
      end
    end

    for (genvar j = 0; j < PICKS; j++) begin : g_pick
      always @(posedge vdd_ms_on) begin
        force dut.g_slice[s].u_slice.u_compact.pick_id[j] = 'x;
        force dut.g_slice[s].u_slice.u_compact.g_pick_coverage[j].coverage_upper = 'x;
        #0;
        release dut.g_slice[s].u_slice.u_compact.pick_id[j];
        release dut.g_slice[s].u_slice.u_compact.g_pick_coverage[j].coverage_upper;
      end
    end

    for (genvar m = 0; m < 16; m++) begin : g_slot
      always @(posedge vdd_ms_on) begin
        force dut.g_slice[s].u_slice.u_compact.slot_data[m / 8][m % 8] = 'x;
        #0;
        release dut.g_slice[s].u_slice.u_compact.slot_data[m / 8][m % 8];
      end
    end
  end

  initial begin
    if ($size(dut.g_slice[0].u_slice.u_compact.pick_id) != PICKS)
      fail($sformatf("the slice has %0d picks, the supply model %0d",
                     $size(dut.g_slice[0].u_slice.u_compact.pick_id), PICKS));
  end

  // ALWAYS-ON REGISTERS
  // Watchers by module of the top, control and data apart. The top's own module and
  // the clamps hold no register.
  bind srs_sync srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk), .state(stage));
  bind srs_reset_sync srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk),
    .state({release_stage, output_stage}));
  bind srs_top_regs srs_clamp_watch #(.CONTROL(1)) u_watch_control (.clk(clk),
    .state({reg_ack, promote_edges, warp_timeout, draw_request, force_send, status_ack, status_copy}));
  bind srs_top_regs srs_clamp_watch u_watch_data (.clk(clk),
    .state({reg_rdata, shadow_promote, shadow_timeout}));
  bind srs_top_bridge srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk),
    .state({draw_echo, promote_edges, warp_timeout, reload, status_toggle, status_word}));
  bind srs_top_power srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk),
    .state({state, count, accept, flush, clamp_open, slice_rst_n, clock_enable, pwr_off_ack}));
  bind srs_top_edge srs_clamp_watch #(.CONTROL(1)) u_watch_control (.clk(clk),
    .state({count, tag, quad_valid, drop, framing_error}));
  bind srs_top_edge srs_clamp_watch u_watch_data (.clk(clk),
    .state({quad_last, quad_data, quad_pos, quad_tag, quad_promote}));
  bind srs_top_tiles srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk),
    .state({newest, promote_copy, start_q, start_new_q, behind_q, order_error, framing_error,
            drop_number_q, drop_count}));
  bind srs_top_credit srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk),
    .state({wait_count, granted, tile_credit, g_lane[0].pending, g_lane[1].pending,
            g_lane[2].pending, g_lane[3].pending, g_lane[4].pending, g_lane[5].pending,
            g_lane[6].pending, g_lane[7].pending, g_lane[0].excess, g_lane[1].excess, g_lane[2].excess,
            g_lane[3].excess, g_lane[4].excess, g_lane[5].excess, g_lane[6].excess, g_lane[7].excess,
            above_rate}));
  bind srs_top_arbiter srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(clk),
    .state({leave, left, waited, urgent, any_waiting, turn, prefer_6, prefer_7, turn_6, turn_7,
            port0_pick, port1_pick, launch, behind}));
  bind srs_top_link srs_clamp_watch #(.CONTROL(1)) u_watch_control (.clk(clk),
    .state({link_full, link_second}));
  bind srs_top_link srs_clamp_watch u_watch_data (.clk(clk), .state({launch_data, first_data}));
  bind srs_top_port srs_clamp_watch #(.CONTROL(1)) u_watch_control (.clk(clk),
    .state({disp_valid, skid_valid}));
  bind srs_top_port srs_clamp_watch u_watch_data (.clk(clk), .state({disp_data, skid_data}));
  bind srs_top_capture srs_clamp_watch #(.CONTROL(1)) u_watch_control (.clk(clk),
    .state({out_valid, second_valid, in_ready, offered, taken}));
  bind srs_top_capture srs_clamp_watch u_watch_data (.clk(clk), .state(out_data));

  // The clock gate's latch shows on the gated clock in the high phase of gclk.
  logic slice_clock_high;

  always @(posedge gclk) begin
    #(PERIOD / 4.0);
    slice_clock_high = dut.slice_clk;
  end

  srs_clamp_watch #(.CONTROL(1)) u_watch_gate (.clk(gclk), .state(slice_clock_high));

  // BLOCK OUTPUTS
  // scan_out carries no defined value in functional operation and is left out.
  srs_clamp_watch #(.CONTROL(1)) u_watch_control (.clk(gclk),
    .state({tile_credit, disp0_valid, disp1_valid, pwr_off_ack}));
  srs_clamp_watch u_watch_disp0 (.clk(gclk), .state(disp0_data));
  srs_clamp_watch u_watch_disp1 (.clk(gclk), .state(disp1_data));
  srs_clamp_watch #(.CONTROL(1)) u_watch_reg_ack (.clk(cfg_clk), .state(reg_ack));
  srs_clamp_watch u_watch_reg_rdata (.clk(cfg_clk), .state(reg_rdata));

  // SLICE OUTPUTS PAST THE CLAMPS
  for (genvar s = 0; s < SLICES; s++) begin : g_clamped
    srs_clamp_watch #(.CONTROL(1)) u_watch (.clk(gclk),
      .state({dut.pop[s], dut.warp_valid[s], dut.slice_idle[s]}));
  end

  // The control outputs must be known from the end of the first reset on.
  always @(negedge gclk) begin
    if (reset_acted && $isunknown({tile_credit, disp0_valid, disp1_valid, pwr_off_ack, reg_ack}))
      fail($sformatf("control output unknown: tile_credit %b disp0_valid %b disp1_valid %b pwr_off_ack %b reg_ack %b",
                     tile_credit, disp0_valid, disp1_valid, pwr_off_ack, reg_ack));
  end

  // SHADER SIDE
  always @(negedge gclk) begin
    disp0_ready = $urandom_range(99) < 70;
    disp1_ready = $urandom_range(99) < 70;
    if (disp0_valid === 1'b1 && disp0_ready) warps[0]++;
    if (disp1_valid === 1'b1 && disp1_ready) warps[1]++;
  end

  // TILE BUFFER
  // Nine credits per lane are granted after rst_n. Quads that arrive while the
  // slices are not running are dropped and credited at once.
  int credits [LANES];
  int position [LANES];   // quad of the lane's current tile
  int pending [LANES];    // quads still to send

  function automatic logic [319:0] quad_ids();
    logic [19:0] base;
    logic [319:0] ids;
    base = 20'($urandom_range(20'hFFF00));
    for (int sample = 0; sample < 16; sample++) begin
      case ($urandom_range(7))
        0: ids[20 * sample +: 20] = 20'hFFFFF;
        1: ids[20 * sample +: 20] = base + 20'd1;
        default: ids[20 * sample +: 20] = base;
      endcase
    end
    return ids;
  endfunction

  always @(negedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tile_valid[lane] = 1'b0;
      tile_first[lane] = 1'b0;
      tile_data[320 * lane +: 320] = '0;
      if (!rst_n) begin
        credits[lane] = 0;
        position[lane] = 0;
      end else begin
        if (tile_credit[lane] === 1'b1) credits[lane]++;
        if (pending[lane] > 0 && credits[lane] > 0) begin
          tile_valid[lane] = 1'b1;
          tile_first[lane] = position[lane] == 0;
          tile_data[320 * lane +: 320] = quad_ids();
          credits[lane]--;
          pending[lane]--;
          position[lane] = (position[lane] + 1) % 128;
          quads_sent++;
        end
      end
    end
  end

  task automatic send_quads(int count);
    for (int lane = 0; lane < LANES; lane++)
      pending[lane] += count;
  endtask

  task automatic send_lanes(logic [LANES-1:0] lanes, int count);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        pending[lane] += count;
  endtask

  task automatic wait_quads_sent();
    int waited;
    waited = 0;
    while (pending.sum() != 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (pending.sum() != 0)
      fail($sformatf("%0d quads still waiting for credits", pending.sum()));
  endtask

  // REGISTER PORT
  task automatic access(bit write, logic [3:0] address, logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %0h", address));
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic register_traffic(logic [31:0] draw_state);
    access(1'b1, 4'h0, draw_state);
    access(1'b0, 4'h1, '0);
    access(1'b0, 4'h0, '0);
    access(1'b0, 4'h5, '0);
    access(1'b0, 4'h1, '0);
  endtask

  // POWER CONTROLLER
  task automatic request(logic level);
    int waited;
    pwr_off_req = level;
    waited = 0;
    while (pwr_off_ack !== level && waited < ACK_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (pwr_off_ack !== level)
      fail($sformatf("pwr_off_ack did not follow a request of %b", level));
    else
      $display("%0.3f ns: pwr_off_ack %b after %0d cycles", $realtime, level, waited);
  endtask

  task automatic check_control_armed();
    if (control_armed != control_watchers)
      fail($sformatf("%0d of %0d control groups unknown after the first reset",
                     control_watchers - control_armed, control_watchers));
  endtask

  task automatic check_armed(string when);
    if (armed != watchers)
      fail($sformatf("%s: %0d of %0d register groups were never known", when, watchers - armed, watchers));
    else
      $display("%0.3f ns: %s, all %0d register groups known", $realtime, when, watchers);
  endtask

  // SEQUENCE
  int warps_before;
  int drops_before;

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pwr_off_req = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // First reset with VDD_MS off
    cycles(16);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(6);
    reset_acted = 1'b1;

    // Power-up
    cycles(20);
    check_control_armed();
    vdd_ms_on = 1'b1;
    cycles(4);
    request(1'b0);

    // Traffic, then the off request while quads still arrive
    fork
      register_traffic({16'd0, 8'd12, 7'd0, 1'b1});
      send_quads(24);
    join
    cycles(40);
    send_quads(16);

    // Lanes 0, 4 and 6 alone, so that the link to port 1 carries warps and its
    // registers are known before the off request
    cycles(40);
    send_lanes(8'b0101_0001, 48);
    cycles(6);
    request(1'b1);
    wait_quads_sent();
    cycles(20);
    check_armed("before VDD_MS off");
    if (warps[0] == 0 || warps[1] == 0)
      fail($sformatf("warps before the off request: port 0 %0d, port 1 %0d", warps[0], warps[1]));

    // VDD_MS off, with quads, register accesses and a reset pulse arriving
    vdd_ms_on = 1'b0;
    drops_before = quads_dropped;
    fork
      begin
        send_quads(6);
        cycles(60);
        rst_n = 1'b0;
        cycles(5);
        rst_n = 1'b1;
        cycles(40);
        send_quads(6);
        cycles(80);
      end
      begin
        register_traffic({16'd0, 8'd20, 7'd0, 1'b0});
        register_traffic({16'd0, 8'd9, 7'd0, 1'b1});
      end
    join
    wait_quads_sent();
    if (pwr_off_ack !== 1'b1)
      fail("pwr_off_ack fell while VDD_MS was off");
    if (quads_dropped - drops_before != 2 * 6 * LANES)
      fail($sformatf("%0d quads dropped while VDD_MS was off, against %0d sent",
                     quads_dropped - drops_before, 2 * 6 * LANES));

    // VDD_MS on, unknown inside until the slice reset
    vdd_ms_on = 1'b1;
    cycles(10);
    request(1'b0);

    // Traffic again
    warps_before = warps[0] + warps[1];
    fork
      register_traffic({16'd0, 8'd12, 7'd0, 1'b1});
      send_quads(24);
    join
    wait_quads_sent();
    cycles(200);
    if (warps[0] + warps[1] == warps_before)
      fail("no warp after the power-up");
    check_armed("end of run");

    $display("cycles %0d, quads sent %0d, dropped %0d, warps %0d %0d, register groups %0d, unknown events %0d",
             cycle, quads_sent, quads_dropped, warps[0], warps[1], watchers, unknown_events);
    if (errors == 0 && unknown_events == 0) begin
      $display("CLAMP PASS");
      $finish;
    end else begin
      $display("CLAMP FAIL with %0d errors and %0d unknown events", errors, unknown_events);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("CLAMP FAIL: no end after 20 us");
    $fatal(1);
  end

endmodule
