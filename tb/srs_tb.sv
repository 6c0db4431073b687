// Self-checking testbench of srs_top, one test per run.
`timescale 1ns/1ps

module srs_tb;
  import srs_model::*;

  // CLOCKS

  real period;
  logic gclk;
  logic cfg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    gclk = 1'b0;
    forever #(period / 2.0) gclk = ~gclk;
  end

  // cfg_clk is placed off the gclk grid on purpose
  initial begin
    cfg_clk = 1'b0;
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // DESIGN

  logic          rst_n;
  logic          cfg_rst_n;
  logic          buffer_rst_n;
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
  logic          judge;

  srs_top dut (
    .gclk        (gclk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .tile_valid  (tile_valid),
    .tile_first  (tile_first),
    .tile_data   (tile_data),
    .tile_credit (tile_credit),
    .disp0_valid (disp0_valid),
    .disp0_data  (disp0_data),
    .disp0_ready (disp0_ready),
    .disp1_valid (disp1_valid),
    .disp1_data  (disp1_data),
    .disp1_ready (disp1_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH PARTS

  srs_tb_tiles tiles (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .judge        (judge),
    .buffer_rst_n (buffer_rst_n),
    .tile_valid   (tile_valid),
    .tile_first   (tile_first),
    .tile_data    (tile_data),
    .tile_credit  (tile_credit)
  );

  srs_tb_regs regs (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .judge     (judge),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  srs_tb_power power (
    .gclk        (gclk),
    .rst_n       (rst_n),
    .judge       (judge),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack)
  );

  function automatic string link_text();
`ifdef SRS_TB_LINK_PROBES
    return $sformatf("link_full %0d link_second %0d", dut.u_dispatch.link_full, dut.u_dispatch.link_second);
`else
    return "link not watched";
`endif
  endfunction

  srs_tb_scoreboard scoreboard (
    .gclk        (gclk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .judge       (judge),
    .tile_valid  (tile_valid),
    .tile_first  (tile_first),
    .tile_data   (tile_data),
    .tile_credit (tile_credit),
    .disp0_valid (disp0_valid),
    .disp0_data  (disp0_data),
    .disp0_ready (disp0_ready),
    .disp1_valid (disp1_valid),
    .disp1_data  (disp1_data),
    .disp1_ready (disp1_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack)
  );

  // SHADER SIDE

  int ready_percent [2];
  bit ready_hold [2];        // ready held low
  int burst_length [2];      // longest burst of low ready, 0 for none
  int burst_spacing [2];     // most cycles between bursts
  bit burst_together;        // port 1 follows port 0's bursts
  int burst_left [2];
  int burst_wait [2];
  longint unsigned ready_state [2];

  // Each port's ready draws from a generator of its own, one draw a cycle, and the bursts
  // from another, only while they are on.
  longint unsigned burst_state [2];

  always @(posedge gclk) begin
    for (int p = 0; p < 2; p++)
      if (burst_length[p] > 0) begin
        if (burst_left[p] > 0)
          burst_left[p]--;
        else if (burst_wait[p] > 0)
          burst_wait[p]--;
        else begin
          burst_left[p] = draw_range(burst_state[p], burst_length[p], 1);
          burst_wait[p] = draw_range(burst_state[p], burst_spacing[p], burst_spacing[p] / 2);
        end
      end else begin
        burst_left[p] = 0;
        burst_wait[p] = 0;
      end
    if (burst_together)
      burst_left[1] = burst_left[0];
    disp0_ready <= !ready_hold[0] && burst_left[0] == 0 && draw_range(ready_state[0], 99) < ready_percent[0];
    disp1_ready <= !ready_hold[1] && burst_left[1] == 0 && draw_range(ready_state[1], 99) < ready_percent[1];
  end

  // RESULTS

  string test;
  int    seed;
  int    max_errors;
  int    errors;
  int    timeout_word;       // WARP_TIMEOUT last written
  longint unsigned load_state;   // draws of the random loads
  bit    reg_traffic;
  int    reg_gap;            // most idle cfg_clk cycles between background accesses

  function automatic int total_errors();
    return errors + tiles.errors + regs.errors + power.errors + scoreboard.errors + pin_errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns test %s: %s", $realtime, test, text);
  endfunction

  task automatic finish_run(bit complete);
    if (scoreboard.pins_on)
      $display("dispatch pins: %0d handovers, %0d make-ups, %0d launches judged, worst wait %0d cycles from a handover, limit %0d, and %0d as the slice's oldest, limit %0d (%0d on the link), both ports ready",
               scoreboard.handovers, scoreboard.make_ups, scoreboard.launches_judged, scoreboard.run_worst_wait, WARP_WITHIN,
               scoreboard.run_worst_oldest_wait, SEND_WITHIN, scoreboard.run_worst_link_wait);
    else
      $display("dispatch pins: not watched");
    $display("dispatch stalls: longest %0d cycles with both ports ready, limit %0d", scoreboard.run_longest_stall,
             SHARE_CYCLES - 1);
    $display("cycles %0d, quads %0d %0d %0d %0d %0d %0d %0d %0d, invocations %0d, warps %0d/%0d, partial %0d, late quads taken %0d dropped %0d, worst latency %0d",
             scoreboard.cycle, tiles.sent[0], tiles.sent[1], tiles.sent[2], tiles.sent[3], tiles.sent[4], tiles.sent[5],
             tiles.sent[6], tiles.sent[7], scoreboard.invocations, scoreboard.port_warps[0],
             scoreboard.port_warps[1], scoreboard.partial_warps, scoreboard.late_taken,
             scoreboard.late_dropped, scoreboard.worst_latency);
    scoreboard.promote_summary();
    if (complete && total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", total_errors());
    $finish;
  endtask

  always @(negedge gclk)
    if (judge && total_errors() > 0 && total_errors() >= max_errors) begin
      $display("stopping after %0d errors", total_errors());
      finish_run(1'b0);
    end

  // SLICE RESET WATCH

  always @(judge)
    reset_watch = judge;

  always @(negedge rst_n)
    reset_hold_until = 1.0e15;

  always @(posedge rst_n)
    reset_hold_until = $realtime + power.RELEASE_EDGES * period;

  // COMMON TASKS

  task automatic cycles(int count);
    repeat (count) @(negedge gclk);
  endtask

  task automatic lanes(int low, int high, int percent = 100);
    for (int i = 0; i < LANES; i++)
      lane(i, low, high, percent);
  endtask

  task automatic lane(int i, int low, int high, int percent = 100);
    tiles.count_low[i]    = low;
    tiles.count_high[i]   = high;
    tiles.send_percent[i] = percent;
    tiles.new_load(i);
  endtask

  task automatic traffic(bit on);
    for (int i = 0; i < LANES; i++)
      tiles.budget[i] = on ? (1 << 30) : 0;
  endtask

  task automatic ready(int percent0, int percent1);
    ready_percent[0] = percent0;
    ready_percent[1] = percent1;
  endtask

  task automatic write_draw_state(bit promote, int timeout);
    regs.write(4'h0, {16'h0, 8'(timeout), 7'h0, promote});
    tiles.promote_hint = promote;
    timeout_word       = timeout;
    @(negedge gclk);
  endtask

  task automatic read_status(output logic [31:0] value);
    regs.read(4'h1, value);
    scoreboard.check_status(value, regs.ack_edge_time);
    @(negedge gclk);
  endtask

  task automatic check_status_now();
    logic [31:0] value;
    read_status(value);
  endtask

  task automatic check_credits(string where);
    for (int i = 0; i < LANES; i++)
      if (tiles.credits[i] != CREDITS)
        fail($sformatf("%s: lane %0d holds %0d credits, not %0d", where, i, tiles.credits[i], CREDITS));
  endtask

  task automatic wait_credits(int limit);
    int waited;
    bit full;
    waited = 0;
    do begin
      full = 1'b1;
      for (int i = 0; i < LANES; i++)
        if (tiles.credits[i] != CREDITS)
          full = 1'b0;
      if (!full)
        cycles(1);
      waited++;
    end while (!full && waited < limit);
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (scoreboard.outstanding() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Stop traffic, close the partial warps by timeout and see every quad and credit come back.
  task automatic drain(string where);
    traffic(1'b0);
    ready(100, 100);
    cycles(4);
    if (timeout_word == 0)
      write_draw_state(tiles.promote_hint, 3);
    wait_quiet(1500);
    cycles(60);
    scoreboard.close_streams(where);
    wait_credits(100);
    check_credits(where);
  endtask

  task automatic hold_rst_n(int low_cycles, int buffer_delay);
    @(negedge gclk);
    #(period * 0.3);
    rst_n        = 1'b0;
    buffer_rst_n = 1'b0;
    cycles(low_cycles);
    rst_n = 1'b1;
    cycles(buffer_delay);
    buffer_rst_n = 1'b1;
  endtask

  task automatic power_on();
    int waited;
    power.request(1'b0);
    power.settle(waited);
  endtask

  task automatic power_off(bit long_drain);
    int waited;
    power.request(1'b1, long_drain);
    power.settle(waited);
  endtask

  task automatic measure(int span, output real per_cycle, output real rate [LANES]);
    longint invocations;
    int     quads [LANES];
    invocations = scoreboard.invocations;
    for (int i = 0; i < LANES; i++)
      quads[i] = scoreboard.lane_quads[i];
    cycles(span);
    per_cycle = real'(scoreboard.invocations - invocations) / span;
    for (int i = 0; i < LANES; i++)
      rate[i] = real'(scoreboard.lane_quads[i] - quads[i]) / span;
  endtask

  task automatic check_rates(real rate [LANES], real floor, string where);
    for (int i = 0; i < LANES; i++)
      if (rate[i] < floor)
        fail($sformatf("%s: slice %0d accepts %0.3f quads a cycle, expected at least %0.2f", where, i, rate[i], floor));
  endtask

  // While both ports are ready, the oldest warp of a slice is on a port at most SEND_WITHIN
  // cycles after the slice's previous warp left the top, and that warp was taken a cycle after
  // it left at the earliest. SHARE_CYCLES allows four cycles more for a slice whose next warp
  // is not yet in the top when the previous one leaves.
  localparam int WAIT_LIMIT = SHARE_CYCLES;

  task automatic check_shares(int slice_before [LANES], int port_before [2], string where);
    int longest;
    for (int i = 0; i < LANES; i++) begin
      longest = scoreboard.longest_wait(i, slice_before[i]);
      if (longest >= WAIT_LIMIT)
        fail($sformatf("%s: slice %0d sent no warp for %0d cycles with both ports ready and its lane out of credits, limit %0d",
                       where, i, longest, WAIT_LIMIT - 1));
    end
  endtask

  // Release the tiles held at tile_limit so that the first new quad stands gap cycles after the ack.
  task automatic release_after(real ack_time, int gap, int limit);
    @(negedge gclk);
    while ($realtime + 1.5 * period < ack_time + gap * period - 0.001)
      @(negedge gclk);
    tiles.tile_limit = limit;
  endtask

  task automatic wait_tiles_sent(int count, int limit);
    int  waited;
    bit  done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int i = 0; i < LANES; i++)
        if (tiles.started[i] < count || (tiles.started[i] == count && tiles.index[i] != 0))
          done = 1'b0;
      if (!done)
        cycles(1);
      waited++;
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("tiles before %0d not sent in %0d cycles", count, limit));
  endtask

  // One quad on one lane into an idle block.
  task automatic single_quad(int i, int count, int settle_cycles);
    lane(i, count, count, 100);
    tiles.budget[i] = 1;
    cycles(settle_cycles);
    if (tiles.budget[i] != 0)
      fail($sformatf("lane %0d did not send its quad", i));
  endtask

  // REGISTER TRAFFIC IN THE BACKGROUND

  initial begin
    logic [31:0] value;
    forever begin
      @(negedge cfg_clk);
      if (reg_traffic && cfg_rst_n) begin
        case ($urandom_range(5))
          0, 1: begin
            regs.read(4'h1, value);
            scoreboard.check_status(value, regs.ack_edge_time);
          end
          2: regs.read(4'h0, value);
          3: regs.read(4'($urandom_range(15, 2)), value);
          4: regs.write(4'($urandom_range(15, 2)), $urandom);
          5: regs.write(4'h1, $urandom);
        endcase
        repeat ($urandom_range(reg_gap)) @(negedge cfg_clk);
      end
    end
  end

  // START

  // Both resets fall at time 0, so that asynchronous resets see an edge from any start state.
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // The dispatch run goes on past the misses of its drawn loads, so that every seed
    // reaches the fixed loads at its end.
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = (test == "dispatch") ? 40 : 5;
    void'($urandom(seed));
    for (int p = 0; p < 2; p++) begin
      ready_state[p] = stream_start(seed, STREAM_READY, p, 0);
      burst_state[p] = stream_start(seed, STREAM_READY, p + 2, 0);
    end
    load_state   = stream_start(seed, STREAM_LOADS, 0, 0);
    errors       = 0;
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    buffer_rst_n = 1'b1;
    #0;
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    buffer_rst_n = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    judge        = 1'b0;
    timeout_word = 0;
    reg_traffic  = 1'b0;
    reg_gap      = 6;
    disp0_ready  = 1'b1;
    disp1_ready  = 1'b1;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    for (int p = 0; p < 2; p++) begin
      ready_hold[p]    = 1'b0;
      burst_length[p]  = 0;
      burst_spacing[p] = 0;
    end
    burst_together = 1'b0;
  end

  task automatic start_up();
    cycles(2);
    judge = 1'b1;
    scoreboard.period = period;
    cycles(14);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge gclk);
    rst_n = 1'b1;
    cycles(16);
    buffer_rst_n = 1'b1;
    cycles(30);
    check_credits("credit grant after reset");
    power_on();
    cycles(2);
  endtask

  // WATCHDOG

  // The dispatch run holds many cases and takes longer, and a run of load draws about a
  // microsecond a draw.
  initial begin
    string name;
    real   limit_us;
    int    draws;
    limit_us = 20.0;
    if ($value$plusargs("test=%s", name) && name == "dispatch")
      limit_us = 60.0;
    if (name == "draws") begin
      if (!$value$plusargs("draws=%d", draws))
        draws = 10;
      limit_us = 20.0 + draws;
    end
    #(limit_us * 1000);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test, limit_us);
    finish_run(1'b0);
  end

  // TESTS

  // Every quad gives four invocations and both ports always take: the peak.
  task automatic test_workload();
    real per_cycle;
    real rate [LANES];
    int  slice_before [LANES];
    int  port_before [2];
    write_draw_state(1'b1, 0);
    cycles(45);
    lanes(4, 4);
    traffic(1'b1);
    cycles(300);
    slice_before = scoreboard.slice_warps;
    port_before  = scoreboard.port_warps;
    measure(1024, per_cycle, rate);
    $display("FIGURE invocations_per_cycle %0.3f", per_cycle);
    check_shares(slice_before, port_before, "four invocations a quad");
    if (per_cycle < 15.0)
      fail($sformatf("peak of %0.3f invocations a cycle, below 15.0", per_cycle));
    if (per_cycle < 16.0)
      $display("note: peak of %0.3f invocations a cycle, below the 16 expected at the peak", per_cycle);
    drain("workload");
  endtask

  task automatic test_light();
    real per_cycle;
    real rate [LANES];
    lanes(1, 1);
    traffic(1'b1);
    cycles(100);
    measure(500, per_cycle, rate);
    check_rates(rate, 0.97, "one invocation a quad");
    write_draw_state(1'b1, 0);
    cycles(200);
    measure(500, per_cycle, rate);
    check_rates(rate, 0.97, "one invocation a quad, promotion on");
    for (int i = 0; i < LANES; i++)
      $display("FIGURE light_accept_rate_slice%0d %0.3f", i, rate[i]);
    drain("light");
  endtask

  task automatic test_two_inv();
    real per_cycle;
    real rate [LANES];
    write_draw_state(1'b1, 0);
    cycles(45);
    lanes(2, 2);
    traffic(1'b1);
    cycles(200);
    measure(1024, per_cycle, rate);
    $display("FIGURE invocations_per_cycle %0.3f", per_cycle);
    check_rates(rate, 0.95, "two invocations a quad");
    drain("two_inv");
  endtask

  task automatic test_mixed();
    real per_cycle;
    real rate [LANES];

    // After 127 quads of three invocations the open warp holds five, so a last quad of four
    // is split over two warps at every tile end. The slices must still take a quad a cycle.
    lanes(0, 0);
    lane(0, 3, 3);
    lane(3, 3, 3);
    tiles.end_count[0] = 4;
    tiles.end_count[3] = 4;
    traffic(1'b1);
    cycles(100);
    measure(1024, per_cycle, rate);
    check_rates(rate, 1.0, "tile ends split over two warps");
    tiles.end_count[0] = -1;
    tiles.end_count[3] = -1;

    // lanes 0 and 3 alone give invocations, so each port serves one slice
    lanes(0, 0);
    lane(0, 4, 4);
    lane(3, 3, 4);
    traffic(1'b1);
    cycles(100);
    measure(400, per_cycle, rate);
    check_rates(rate, 0.97, "four invocations in lanes 0 and 3 only");

    // edges in lanes 0 and 3, about 13 invocations a cycle in all
    lanes(0, 2);
    lane(0, 3, 4);
    lane(3, 3, 4);
    cycles(100);
    measure(500, per_cycle, rate);
    for (int i = 0; i < LANES; i++)
      $display("FIGURE edge_lanes_accept_rate_slice%0d %0.3f", i, rate[i]);
    check_rates(rate, 0.97, "edges in lanes 0 and 3");

    // Lanes 0 and 1 at four and the others at one give 14 invocations a cycle, 6 of them in
    // slices 0, 4 and 6. The first 150 cycles let the previous load drain. The 400 counted
    // cycles span three tile ends on every lane and resolve a rate to 0.0025.
    lanes(1, 1);
    lane(0, 4, 4);
    lane(1, 4, 4);
    cycles(150);
    measure(400, per_cycle, rate);
    for (int i = 0; i < LANES; i++)
      $display("FIGURE accept_rate_slice%0d %0.3f", i, rate[i]);
    check_rates(rate, 0.97, "four invocations in lanes 0 and 1, one in the others");
    drain("mixed");
  endtask

  // Per-lane ranges of invocations a quad, 0 to 4. With column_over clear, the means add up
  // to 10 to 16, those of slices 0, 4 and 6 to 8 at most and those of slices
  // 2, 3, 5 and 7 to 8 at most. With every_cycle also set, the upper ends keep
  // to the same limits, so that no single cycle goes above them. With column_over set,
  // slices 0, 4 and 6 go above 8 on average and the total stays within 16.
  task automatic draw_loads(bit column_over, bit every_cycle, output int low [LANES], output int high [LANES],
                            output real total, output real column);
    int top;
    int column_top;
    real east;
    int east_top;
    bit fits;
    do begin
      total      = 0.0;
      column     = 0.0;
      east       = 0.0;
      top        = 0;
      column_top = 0;
      east_top   = 0;
      for (int i = 0; i < LANES; i++) begin
        low[i]  = draw_range(load_state, 4);
        high[i] = draw_range(load_state, 4, low[i]);
        total  += (low[i] + high[i]) / 2.0;
        top    += high[i];
        if (i == 0 || i == 4 || i == 6) begin
          column     += (low[i] + high[i]) / 2.0;
          column_top += high[i];
        end
        if (i == 2 || i == 3 || i == 5 || i == 7) begin
          east     += (low[i] + high[i]) / 2.0;
          east_top += high[i];
        end
      end
      if (column_over)
        fits = total <= 16.0 && column > 8.0;
      else if (every_cycle)
        fits = top <= 16 && column_top <= 8 && east_top <= 8 && total >= 10.0;
      else
        fits = total <= 16.0 && total >= 10.0 && column <= 8.0 && east <= 8.0;
    end while (!fits);
    for (int i = 0; i < LANES; i++)
      lane(i, low[i], high[i]);
  endtask

  function automatic string load_text(int low [LANES], int high [LANES]);
    string text;
    text = "";
    for (int i = 0; i < LANES; i++)
      text = {text, $sformatf(" %0d-%0d", low[i], high[i])};
    return text;
  endfunction

  function automatic void load_line(string name);
    int low [LANES];
    int high [LANES];
    for (int i = 0; i < LANES; i++) begin
      low[i]  = tiles.count_low[i];
      high[i] = tiles.count_high[i];
    end
    $display("case %s: lanes%s", name, load_text(low, high));
  endfunction

  function automatic string rate_text(real rate [LANES]);
    string text;
    text = "";
    for (int i = 0; i < LANES; i++)
      text = {text, $sformatf(" %0.3f", rate[i])};
    return text;
  endfunction

  task automatic test_random_load();
    int    low [LANES];
    int    high [LANES];
    real   total;
    real   column;
    real   per_cycle;
    real   rate [LANES];
    real   lowest;
    real   column_lowest [LANES];
    int    busy;
    string where;
    string kind;

    traffic(1'b1);
    lowest = 1.0;

    // within the three conditions, in every cycle for the first four phases and on average after
    for (int phase = 0; phase < 8; phase++) begin
      draw_loads(1'b0, phase < 4, low, high, total, column);
      if (phase < 4)
        kind = "every cycle";
      else
        kind = "on average";
      cycles(150);
      measure(400, per_cycle, rate);
      $display("random_load phase %0d, %s: lanes%s, mean %0.1f a cycle, slices 0, 4, 6 %0.1f; %0.2f dispatched, accepted%s",
               phase, kind, load_text(low, high), total, column, per_cycle, rate_text(rate));
      where = $sformatf("random_load phase %0d", phase);
      check_rates(rate, 0.97, where);
      for (int i = 0; i < LANES; i++)
        if (rate[i] < lowest)
          lowest = rate[i];
    end
    $display("FIGURE random_min_accept_rate %0.3f", lowest);

    // slices 0, 4 and 6 above 8, the sum within 16
    for (int i = 0; i < LANES; i++)
      column_lowest[i] = 1.0;
    for (int phase = 0; phase < 3; phase++) begin
      draw_loads(1'b1, 1'b0, low, high, total, column);
      cycles(150);
      busy = scoreboard.port_busy[0];
      measure(400, per_cycle, rate);
      busy = scoreboard.port_busy[0] - busy;
      $display("random_load column phase %0d: lanes%s, mean %0.1f a cycle, slices 0, 4, 6 %0.1f; %0.2f dispatched, accepted%s, port 0 busy %0d of 400",
               phase, load_text(low, high), total, column, per_cycle, rate_text(rate), busy);
      if (busy < 400)
        fail($sformatf("random_load column phase %0d: port 0 idle in %0d of 400 cycles with slices 0, 4 and 6 above its rate",
                       phase, 400 - busy));
      for (int i = 0; i < LANES; i++)
        if (rate[i] < column_lowest[i])
          column_lowest[i] = rate[i];
    end
    foreach (column_lowest[i])
      if (i == 0 || i == 4 || i == 6)
        $display("FIGURE column_accept_rate_slice%0d %0.3f", i, column_lowest[i]);
    drain("random_load");
  endtask

  // One line per case. The worst wait runs from a handover at the slice pins to the port,
  // with both ports ready, and is known only where the pins are watched. The longest stall is the longest run of cycles in which a slice
  // sent no warp while its lane held no credit and both ports were ready.
  function automatic void case_line(string name, real per_cycle, real rate [LANES], int busy [2], int span, int stall);
    string wait_text;
    wait_text = scoreboard.pins_on ? $sformatf("%0d", scoreboard.worst_wait) : "not watched";
    $display("case %s: %0.2f invocations a cycle, accepted%s, ports busy %0d and %0d of %0d, worst wait %s, longest stall %0d",
             name, per_cycle, rate_text(rate), busy[0], busy[1], span, wait_text, stall);
  endfunction

  task automatic watch_oversubscribed(string where, string figure);
    int  slice_before [LANES];
    int  busy [2];
    int  count [LANES];
    int  total;
    int  longest;
    int  worst;
    real per_cycle;
    real rate [LANES];

    load_line(where);
    slice_before = scoreboard.slice_warps;
    busy         = scoreboard.port_busy;
    scoreboard.worst_wait = 0;
    measure(400, per_cycle, rate);
    for (int p = 0; p < 2; p++) begin
      busy[p] = scoreboard.port_busy[p] - busy[p];
      if (busy[p] < 400)
        fail($sformatf("%s: port %0d idle in %0d of 400 cycles", where, p, 400 - busy[p]));
    end

    total = 0;
    worst = 0;
    for (int i = 0; i < LANES; i++) begin
      count[i] = scoreboard.slice_warps[i] - slice_before[i];
      total   += count[i];
    end
    for (int i = 0; i < LANES; i++) begin
      longest = scoreboard.longest_wait(i, slice_before[i]);
      if (longest > worst)
        worst = longest;
      $display("%s: slice %0d sent %0d of %0d warps, longest wait out of credits %0d cycles", where, i, count[i], total, longest);
      if (figure != "")
        $display("FIGURE %s_slice%0d %0.3f", figure, i, real'(count[i]) / total);
      if (longest >= WAIT_LIMIT)
        fail($sformatf("%s: slice %0d sent no warp for %0d cycles with both ports ready and its lane out of credits, limit %0d",
                       where, i, longest, WAIT_LIMIT - 1));
      if (count[i] < 400 / SHARE_CYCLES)
        fail($sformatf("%s: slice %0d sent %0d warps in 400 cycles, at least %0d expected", where, i, count[i], 400 / SHARE_CYCLES));
    end
    case_line(where, per_cycle, rate, busy, 400, worst);
  endtask

  task automatic test_oversubscribed();
    traffic(1'b1);

    // 32 invocations a cycle
    lanes(4, 4);
    cycles(150);
    watch_oversubscribed("every lane at four", "oversub_share");

    // 20 invocations a cycle, with the heavy lanes on both ports' own slices
    lanes(1, 1);
    lane(0, 4, 4);
    lane(4, 4, 4);
    lane(2, 4, 4);
    lane(3, 4, 4);
    cycles(150);
    watch_oversubscribed("lanes 0, 2, 3 and 4 at four", "oversub_mixed_share");
    drain("oversubscribed");
  endtask

  // DISPATCH CASES OF THE LINK

  function automatic string count_text(int count [LANES]);
    string text;
    text = "";
    for (int i = 0; i < LANES; i++)
      text = {text, $sformatf(" %0d", count[i])};
    return text;
  endfunction

  // Steady window of one load. The slices of required must take 0.97 quads a cycle.
  task automatic measure_case(string name, bit [7:0] required, int span, output real rate [LANES],
                              output real lowest);
    int  busy [2];
    int  slice_before [LANES];
    int  stall;
    real per_cycle;

    busy         = scoreboard.port_busy;
    slice_before = scoreboard.slice_warps;
    scoreboard.worst_wait = 0;
    measure(span, per_cycle, rate);
    for (int p = 0; p < 2; p++)
      busy[p] = scoreboard.port_busy[p] - busy[p];
    stall  = 0;
    lowest = 1.0;
    for (int i = 0; i < LANES; i++) begin
      if (tiles.count_high[i] > 0 && scoreboard.longest_wait(i, slice_before[i]) > stall)
        stall = scoreboard.longest_wait(i, slice_before[i]);
      if (required[i] && rate[i] < lowest)
        lowest = rate[i];
    end
    case_line(name, per_cycle, rate, busy, span, stall);
    for (int i = 0; i < LANES; i++)
      if (required[i] && rate[i] < 0.97)
        fail($sformatf("%s: slice %0d accepts %0.3f quads a cycle, expected at least 0.97", name, i, rate[i]));
  endtask

  task automatic steady_case(string name, int count [LANES], bit [7:0] required, output real rate [LANES],
                             input int settle = 150);
    real lowest;
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    traffic(1'b1);
    $display("case %s: invocations a quad%s", name, count_text(count));
    cycles(settle);
    measure_case(name, required, 400, rate, lowest);
    $display("FIGURE %s_min_accept_rate %0.3f", name, lowest);
  endtask

  // Per-lane ranges within the requirement in every cycle: 4 invocations a quad at most on
  // each lane and 16 in all, at least 12 on average. With group_over set, slices 0, 4 and 6
  // or slices 2, 3, 5 and 7 give more than 8 in some cycles.
  task automatic draw_full_load(bit group_over, output int low [LANES], output int high [LANES], output real total);
    int  top;
    int  column_top;
    int  east_top;
    bit  fits;
    do begin
      top        = 0;
      column_top = 0;
      east_top   = 0;
      total      = 0.0;
      for (int i = 0; i < LANES; i++) begin
        high[i] = draw_range(load_state, 4);
        low[i]  = high[i] - ((draw_range(load_state, 2) == 0 && high[i] > 0) ? draw_range(load_state, high[i], 1) : 0);
        top    += high[i];
        total  += (low[i] + high[i]) / 2.0;
        if (i == 0 || i == 4 || i == 6)
          column_top += high[i];
        if (i == 2 || i == 3 || i == 5 || i == 7)
          east_top += high[i];
      end
      fits = top <= 16 && total >= 12.0 && (!group_over || column_top > 8 || east_top > 8);
    end while (!fits);
    for (int i = 0; i < LANES; i++)
      lane(i, low[i], high[i]);
  endtask

  // Loads within the requirement that the two port groups of the first merge could not carry.
  task automatic test_requirement_loads();
    int    count [LANES];
    int    low [LANES];
    int    high [LANES];
    real   total;
    real   rate [LANES];
    real   lowest;
    real   random_lowest;
    string name;

    // the lanes not named give quads with no invocation
    count = '{4, 0, 4, 0, 4, 0, 4, 0};
    steady_case("column_and_slice2", count, 8'hFF, rate);
    count = '{0, 0, 4, 4, 0, 4, 0, 4};
    steady_case("slices_2_3_5_7", count, 8'hFF, rate);
    count = '{4, 4, 0, 0, 0, 4, 0, 4};
    steady_case("slices_0_1_5_7", count, 8'hFF, rate);
    count = '{4, 0, 4, 4, 3, 0, 1, 0};
    steady_case("column_4_3_1_with_2_3", count, 8'hFF, rate);

    // one heavy slice in each pair
    count = '{1, 1, 1, 1, 4, 4, 2, 2};
    steady_case("heavy_4_and_5", count, 8'hFF, rate);
    count = '{1, 1, 1, 1, 2, 2, 4, 4};
    steady_case("heavy_6_and_7", count, 8'hFF, rate);

    // Slice 0 at six invocations is outside the requirement and takes 4/6 of a quad a cycle
    // at most. Nine credits of lane 0 may be spent beyond that in the window. The tile
    // buffer's order rule holds the other lanes to lane 0's tiles once they are two tiles
    // ahead, about 512 cycles after a common start, so the window opens 40 cycles after one.
    drain("requirement loads");
    restart();
    count = '{6, 0, 0, 0, 4, 0, 4, 0};
    steady_case("slice0_at_six", count, 8'hFE, rate, 40);
    if (rate[0] > 4.0 / 6.0 + 10.0 / 400)
      fail($sformatf("slice0_at_six: slice 0 accepts %0.3f quads a cycle at six invocations, at most %0.3f", rate[0], 4.0 / 6.0));

    // A load drawn by an earlier generator, which held slice 4 at 0.938 quads a cycle.
    low  = '{2, 0, 2, 4, 4, 2, 1, 0};
    high = '{2, 0, 2, 4, 4, 3, 1, 0};
    for (int i = 0; i < LANES; i++)
      lane(i, low[i], high[i]);
    load_line("slices_3_and_4_at_four");
    cycles(150);
    measure_case("slices_3_and_4_at_four", 8'hFF, 400, rate, lowest);

    random_lowest = 1.0;
    for (int phase = 0; phase < 6; phase++) begin
      draw_full_load(phase % 2 == 0, low, high, total);
      name = $sformatf("full_load_phase%0d", phase);
      $display("case %s: lanes%s, mean %0.1f a cycle", name, load_text(low, high), total);
      cycles(150);
      measure_case(name, 8'hFF, 400, rate, lowest);
      if (lowest < random_lowest)
        random_lowest = lowest;
    end
    $display("FIGURE full_load_min_accept_rate %0.3f", random_lowest);
    drain("requirement loads");
  endtask

  // Above 16 invocations a cycle, with every slice at three or more so that each holds
  // warps that both ports can take or that its own port needs.
  // Loads of the choice's own bench that a run passing on the RTL must hold: slice 7 sending
  // back to back while its pair and port 1 have room, slice 1 at four, and heavy lanes on
  // both ports above their rate. A lead of slice 6 that never yields fails the first.
  task automatic test_choice_loads();
    int  count [LANES];
    real rate [LANES];
    count = '{2, 2, 1, 1, 0, 2, 2, 4};
    steady_case("heavy_7_alone", count, 8'hFF, rate);
    count = '{1, 4, 1, 2, 2, 1, 2, 2};
    steady_case("slice1_at_four", count, 8'hFF, rate);
    lanes(1, 1);
    lane(0, 4, 4);
    lane(4, 4, 4);
    lane(2, 4, 4);
    lane(3, 4, 4);
    cycles(150);
    watch_oversubscribed("choice_lanes_0_2_3_4_at_four", "");

    // From a fresh start the column leads by sending back to back while slice 1 waits now
    // and then. A wait count of slice 1 that reaches four after one cycle takes the lead
    // from the column and holds slice 6 at 0.750 quads a cycle.
    restart();
    count = '{4, 2, 4, 0, 2, 0, 4, 0};
    steady_case("column_with_slice1_at_two", count, 8'hFF, rate);
    drain("choice loads");
  endtask

  task automatic test_oversubscribed_more();
    int count [LANES];
    traffic(1'b1);
    count = '{2, 4, 4, 4, 2, 4, 2, 4};
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    cycles(150);
    watch_oversubscribed("oversubscribed_east", "");
    count = '{4, 3, 2, 2, 4, 3, 4, 3};
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    cycles(150);
    watch_oversubscribed("oversubscribed_column", "");
    lanes(3, 3);
    cycles(150);
    watch_oversubscribed("oversubscribed_three", "");
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < LANES; i++)
        lane(i, 3, 4);
      cycles(150);
      watch_oversubscribed($sformatf("oversubscribed_random%0d", phase), "");
    end
    drain("oversubscribed loads");
  endtask

  task automatic bursts(int length0, int length1, int spacing, bit together);
    burst_length[0]  = length0;
    burst_length[1]  = length1;
    burst_spacing[0] = spacing;
    burst_spacing[1] = spacing;
    burst_together   = together;
  endtask

  // Ready low in bursts, then back to full rate. Slices 1, 4, 5 and 7 use both ports, so
  // their warps may pass one another only across a burst.
  task automatic test_ready_bursts();
    int  count [LANES];
    real rate [LANES];
    real lowest;
    int  overtakes;

    count = '{2, 4, 2, 0, 4, 2, 0, 2};
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    traffic(1'b1);
    $display("case ready bursts: invocations a quad%s", count_text(count));
    cycles(150);
    overtakes = scoreboard.overtakes;
    bursts(8, 0, 40, 1'b0);
    measure_case("bursts_port0", '0, 400, rate, lowest);
    bursts(0, 8, 40, 1'b0);
    measure_case("bursts_port1", '0, 400, rate, lowest);
    bursts(8, 8, 40, 1'b1);
    measure_case("bursts_both_together", '0, 400, rate, lowest);
    bursts(6, 6, 30, 1'b0);
    measure_case("bursts_both_apart", '0, 400, rate, lowest);
    bursts(0, 0, 0, 1'b0);
    cycles(150);
    measure_case("after_bursts", 8'hFF, 400, rate, lowest);
    $display("ready bursts: %0d warps left a port ahead of an earlier warp of their slice on the other port",
             scoreboard.overtakes - overtakes);
    drain("ready bursts");
  endtask

  // Port 1 took a warp of the link at the last edge, so the link has just taken the next
  // one if slices 4 and 6 hold more.
  task automatic wait_link_take(string where);
    int waited;
    waited = 0;
    do begin
      cycles(1);
      waited++;
    end while (scoreboard.link_cycle != scoreboard.cycle && waited < 400);
    if (waited >= 400)
      fail($sformatf("%s: port 1 took no warp of slices 4 and 6 in 400 cycles", where));
  endtask

  // Power-off with a warp on the link and port 1 held not ready. Port 1 fills at its own
  // pace, so the request is made at three offsets after its ready falls. The scoreboard
  // fails a port that shows a warp once pwr_off_ack is 1, and a quad that never came out.
  task automatic test_link_power();
    int  count [LANES];
    real rate [LANES];
    real lowest;
    int  waited;
    int  held;
    int  offsets [3] = '{0, 2, 5};

    count = '{4, 0, 0, 0, 4, 0, 4, 0};
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    load_line("power_off_on_link");
    traffic(1'b1);
    cycles(150);
    foreach (offsets[k]) begin
      wait_link_take("power-off on the link");
      ready_hold[1] = 1'b1;
      cycles(offsets[k]);
      $display("case power_off_on_link%0d: request %0d cycles after port 1 took a warp of the link and its ready was set low, %s",
               k, offsets[k], link_text());
      power.request_now(1'b1);
      held = 0;
      for (int c = 0; c < 40; c++) begin
        cycles(1);
        if (disp1_valid)
          held++;
      end
      ready_hold[1] = 1'b0;
      power.settle(waited);
      $display("case power_off_on_link%0d: port 1 held a warp in %0d of 40 cycles, off %0d cycles after port 1 was ready again",
               k, held, waited);
      power_on();
      cycles(150);
      measure_case($sformatf("after_power_off_on_link%0d", k), 8'hFF, 200, rate, lowest);
    end
    drain("power-off on the link");
  endtask

  // Each reset alone in mid-traffic, just after the link took a warp.
  task automatic test_link_resets();
    int  count [LANES];
    real rate [LANES];
    real lowest;
    int  waited;

    count = '{4, 0, 0, 0, 4, 0, 4, 0};
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    load_line("resets_on_link");
    traffic(1'b1);
    cycles(150);
    for (int offset = 0; offset < 2; offset++) begin
      wait_link_take("rst_n on the link");
      cycles(offset);
      $display("case rst_n_on_link%0d: rst_n falls %0d cycles after port 1 took a warp of the link, %s",
               offset, offset, link_text());
      #(period * 0.3);
      rst_n        = 1'b0;
      buffer_rst_n = 1'b0;
      cycles(4);
      rst_n = 1'b1;
      cycles(16);
      buffer_rst_n = 1'b1;
      power.settle(waited);
      cycles(150);
      measure_case($sformatf("after_rst_n_on_link%0d", offset), 8'hFF, 400, rate, lowest);
    end

    wait_link_take("cfg_rst_n on the link");
    $display("case cfg_rst_n_on_link: cfg_rst_n falls as port 1 takes a warp of the link, %s", link_text());
    #(period * 0.3);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n          = 1'b1;
    tiles.promote_hint = 1'b0;
    timeout_word       = 0;
    cycles(60);
    measure_case("after_cfg_rst_n_on_link", 8'hFF, 400, rate, lowest);
    drain("resets on the link");
  endtask

  // MAKE-UP LOADS

  // Slice 4 at four leaves on port 0 or on the link, which opens only while port 1 has
  // nothing of its own. The light lanes on port 1 close the link now and then and slice 0
  // takes port 0, so slice 4 is held back and earns make-ups. A make-up right after its
  // warp on the link would be on port 0 a cycle before that warp is on port 1, which the
  // cross-port order check fails, and on the pins it leaves the top too early. The count of
  // launches followed within two cycles by the slice's next warp shows that the load still
  // sets up that case.
  task automatic test_make_up_loads();
    int  count [LANES];
    int  start [LANES];
    int  low [LANES];
    int  high [LANES];
    int  launches;
    int  followed;
    int  overtaken;
    int  made;
    real rate [LANES];
    real lowest;

    low  = '{2, 0, 0, 0, 4, 0, 0, 0};
    high = '{4, 1, 1, 1, 4, 1, 2, 1};
    for (int i = 0; i < LANES; i++)
      lane(i, low[i], high[i]);
    traffic(1'b1);
    load_line("slice4_behind_on_link");
    cycles(150);
    launches  = scoreboard.link_launches;
    followed  = scoreboard.link_followed;
    overtaken = scoreboard.link_overtaken;
    made      = scoreboard.make_ups;
    measure_case("slice4_behind_on_link", 8'hFF, 400, rate, lowest);
    launches  = scoreboard.link_launches - launches;
    followed  = scoreboard.link_followed - followed;
    overtaken = scoreboard.link_overtaken - overtaken;
    $display("case slice4_behind_on_link: %0d warps of slices 4 and 6 off the link, %0d followed within two cycles by the slice's next warp, %0d of them within one, make-ups %s",
             launches, followed + overtaken, overtaken,
             scoreboard.pins_on ? $sformatf("%0d", scoreboard.make_ups - made) : "not watched");
    $display("FIGURE slice4_behind_on_link_followed %0d", followed + overtaken);
    if (followed + overtaken == 0)
      fail("slice4_behind_on_link: no warp of slices 4 and 6 on the link was followed by the slice's next warp within two cycles");

    // Slice 2 at four shares port 1 with slice 3 and with slices 5 and 7, which also reach
    // port 0, so the others hold it back for a cycle now and then. Slice 3 at four for four
    // cycles adds a hold early in the window. Every slice stays within four invocations a
    // quad and 16 in all. A held slice at four catches up only by a make-up, so slice 2 must
    // take every quad of the window. The second entry of its capture register absorbs the
    // holds of this window, and a choice without make-ups passes it.
    restart();
    count = '{1, 1, 4, 2, 1, 2, 1, 2};
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    traffic(1'b1);
    $display("case slice2_held_back: invocations a quad%s, slice 3 at four for four cycles", count_text(count));
    cycles(150);
    made = scoreboard.make_ups;
    fork
      measure_case("slice2_held_back", 8'hFF, 400, rate, lowest);
      begin
        cycles(20);
        lane(3, 4, 4);
        cycles(4);
        lane(3, count[3], count[3]);
      end
    join
    $display("case slice2_held_back: make-ups %s",
             scoreboard.pins_on ? $sformatf("%0d", scoreboard.make_ups - made) : "not watched");
    $display("FIGURE slice2_held_back_accept_rate_slice2 %0.3f", rate[2]);
    if (rate[2] < 1.0)
      fail($sformatf("slice2_held_back: slice 2 accepts %0.3f quads a cycle at four invocations, expected 1.000", rate[2]));

    // Loads inside the requirement whose lanes start in different cycles, so that the slices
    // settle in other phases than from a common start. The first keeps slices 0 and 5 at
    // four with late starts. In the second, slice 6 loses a quad in eight where the choice
    // makes no make-ups, and slice 2 loses about one in six where the wait count of slice 1
    // passes four after one cycle. The third puts slices 0 and 1 at two beside the column and
    // slice 2 at four. In the last, slice 4 at four loses a quad in four where slice 6 at two
    // leads the pair unless slice 4 has waited two cycles.
    restart();
    count = '{4, 3, 1, 0, 1, 4, 1, 0};
    start = '{17, 30, 19, 0, 27, 9, 35, 0};
    staggered_case("slices_0_and_5_at_four_staggered", count, start, 8'hFF, rate);
    restart();
    count = '{4, 2, 4, 0, 2, 0, 4, 0};
    start = '{6, 4, 4, 7, 6, 1, 4, 7};
    staggered_case("column_with_slice1_at_two_staggered", count, start, 8'hFF, rate);
    restart();
    count = '{2, 2, 4, 0, 4, 0, 4, 0};
    start = '{6, 1, 5, 0, 5, 6, 2, 3};
    staggered_case("slices_0_and_1_at_two_staggered", count, start, 8'hFF, rate);

    // The lanes stop before this reset, so that the start cycles alone set the phases.
    traffic(1'b0);
    restart();
    count = '{1, 1, 1, 1, 4, 4, 2, 2};
    start = '{3, 2, 2, 7, 5, 1, 5, 0};
    staggered_case("heavy_4_and_5_staggered", count, start, 8'hFF, rate);

    // The link must carry every launch that port 1 can take two cycles later. In the first
    // load it carries half a warp a cycle beside slice 3 at one. In the second, port 1 is
    // full with slice 2 at four, slice 1 at two and the link, and a launch test that looks
    // at the current cycle leaves port 1 idle once in 12 cycles and slices 0 and 6 at 0.92.
    traffic(1'b0);
    restart();
    count = '{4, 0, 0, 1, 4, 0, 4, 0};
    start = '{0, 0, 0, 0, 0, 0, 0, 0};
    staggered_case("link_with_slice3_at_one", count, start, 8'hFF, rate);
    traffic(1'b0);
    restart();
    count = '{4, 2, 4, 0, 2, 0, 4, 0};
    start = '{0, 7, 4, 2, 6, 2, 7, 1};
    staggered_case("column_with_slice1_at_two_launch", count, start, 8'hFF, rate);

    // Slices 2 and 3 at four start late beside the column. A launch made in every cycle
    // that the link's last warp claims would take every other cycle of port 1 from them.
    traffic(1'b0);
    restart();
    count = '{4, 0, 4, 4, 2, 0, 2, 0};
    start = '{6, 7, 20, 21, 8, 7, 10, 1};
    staggered_case("late_2_and_3_beside_launches", count, start, 8'hFF, rate);
    traffic(1'b0);
    restart();
    count = '{4, 4, 0, 0, 4, 0, 4, 0};
    start = '{0, 1, 0, 0, 2, 0, 3, 0};
    staggered_case("column_with_slice1_at_four", count, start, 8'hFF, rate);

    // Slices 0 and 6 at four with slices 1 to 4 at two, 16 invocations a cycle. A wait count
    // of slice 1 that passes four after one cycle holds slice 0 at 0.900 from this start.
    traffic(1'b0);
    restart();
    count = '{4, 2, 2, 2, 2, 0, 4, 0};
    start = '{9, 3, 2, 2, 0, 9, 7, 1};
    staggered_case("column_with_four_at_two_staggered", count, start, 8'hFF, rate);

    // A full load with slice 1 at two, then heavy_4_and_5 from three more starts. A wait
    // count of slice 1 that passes four after one cycle holds slice 4 at 0.950, 0.875 and
    // 0.927 in the last three, with a launch test that lets a lone head of slice 2 or 3
    // through. Each start depends on the cases before it.
    traffic(1'b0);
    restart();
    count = '{2, 2, 4, 3, 1, 1, 0, 3};
    start = '{0, 1, 7, 0, 4, 1, 4, 2};
    staggered_case("full_load_slice1_at_two", count, start, 8'hFF, rate);
    count = '{1, 1, 1, 1, 4, 4, 2, 2};
    start = '{4, 7, 3, 1, 1, 0, 6, 4};
    traffic(1'b0);
    restart();
    staggered_case("heavy_4_and_5_second_start", count, start, 8'hFF, rate);
    start = '{5, 0, 4, 2, 5, 3, 1, 0};
    traffic(1'b0);
    restart();
    staggered_case("heavy_4_and_5_third_start", count, start, 8'hFF, rate);
    start = '{4, 5, 1, 2, 5, 7, 7, 7};
    traffic(1'b0);
    restart();
    staggered_case("heavy_4_and_5_fourth_start", count, start, 8'hFF, rate);
    drain("make-up loads");
  endtask

  // Steady window of a load whose lanes start in the given cycles after a restart. The
  // window opens 150 cycles after the first start.
  task automatic staggered_case(string name, int count [LANES], int start [LANES], bit [7:0] required,
                                output real rate [LANES]);
    real lowest;
    traffic(1'b0);
    for (int i = 0; i < LANES; i++)
      lane(i, count[i], count[i]);
    $display("case %s: invocations a quad%s, lanes start in cycles%s", name, count_text(count), count_text(start));
    for (int c = 0; c < 150; c++) begin
      for (int i = 0; i < LANES; i++)
        if (start[i] == c)
          tiles.budget[i] = 1 << 30;
      cycles(1);
    end
    measure_case(name, required, 400, rate, lowest);
    $display("FIGURE %s_min_accept_rate %0.3f", name, lowest);
  endtask

  // The dispatch tests in one run, each from rst_n alone so that its lanes start their tiles
  // together. A drain leaves a WARP_TIMEOUT behind, which would close partial warps in the
  // next test's light lanes, so the word is cleared.
  task automatic restart();
    int waited;
    hold_rst_n(4, 16);
    cycles(30);
    power.settle(waited);
    write_draw_state(1'b0, 0);
    cycles(45);
  endtask

  // Two loads inside the requirement from a fresh start, the same in every seed. Cycle 0 of
  // the start cycles is the falling edge at which restart() returns, 45 cycles after the
  // DRAW_STATE write, and a lane given its budget there has its first quad on the pins
  // after the next rising edge.
  task automatic test_start_loads();
    int  count [LANES];
    int  start [LANES];
    real rate [LANES];

    restart();
    count = '{2, 0, 3, 3, 4, 1, 3, 0};
    start = '{5, 7, 34, 19, 37, 5, 20, 9};
    staggered_case("port1_idle_launch", count, start, 8'hFF, rate);

    // Lanes 1, 2 and 5 send quads whose samples are all empty. The counts are the lanes'
    // means, for the case line and the stall figure.
    traffic(1'b0);
    restart();
    count = '{4, 0, 0, 3, 1, 0, 4, 4};
    start = '{10, 8, 38, 18, 1, 13, 16, 23};
    cycle_counts(0, '{2, 4, 6});
    cycle_counts(3, '{1, 5});
    cycle_counts(4, '{0, 2});
    cycle_counts(6, '{2, 6});
    cycle_counts(7, '{6, 2});
    $display("case west_behind: lane 0 cycles through 2 4 6, lane 3 through 1 5, lane 4 through 0 2, lane 6 through 2 6, lane 7 through 6 2");
    staggered_case("west_behind", count, start, 8'hFF, rate);
    drain("start loads");
    for (int i = 0; i < LANES; i++)
      tiles.count_cycle[i].delete();
  endtask

  task automatic cycle_counts(int i, int counts [$]);
    tiles.count_cycle[i] = counts;
  endtask

  task automatic test_dispatch();
    test_random_load();
    restart();
    test_oversubscribed();
    restart();
    test_requirement_loads();
    restart();
    test_oversubscribed_more();
    restart();
    test_ready_bursts();
    restart();
    test_link_power();
    restart();
    test_link_resets();
    restart();
    test_make_up_loads();
    test_start_loads();
    $display("dispatch: %0d handovers watched, %0d warps ahead of an earlier warp of their slice", scoreboard.handovers,
             scoreboard.overtakes);
  endtask

  // Several tests share one run, since the sign-off takes twelve runs at most. Each later
  // test starts from rst_n alone with the bench's controls as after start-up.
  task automatic next_test();
    reg_traffic = 1'b0;
    reg_gap     = 6;
    ready(100, 100);
    bursts(0, 0, 0, 1'b0);
    for (int i = 0; i < LANES; i++) begin
      tiles.count_cycle[i].delete();
      lane(i, 1, 1);
      tiles.budget[i]     = 0;
      tiles.end_count[i]  = -1;
      tiles.order_rule[i] = 1'b1;
      tiles.flip_first[i] = 1'b0;
    end
    tiles.tile_limit    = 1 << 30;
    tiles.empty_percent = 30;
    restart();
  endtask

  task automatic test_sixteen();
    write_draw_state(1'b1, 0);
    cycles(45);

    // latency into an idle block
    scoreboard.latency_check = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      single_quad(i, 16, 24);
      single_quad(i, 8, 24);
    end
    scoreboard.latency_check = 1'b0;

    lanes(16, 16);
    traffic(1'b1);
    cycles(300);
    lanes(12, 16);
    cycles(100);
    lanes(16, 16);
    cycles(60);
    traffic(1'b0);
    write_draw_state(1'b1, 3);
    wait_quiet(600);
    cycles(60);

    // run every lane to the end of its tile, then time the tile-end quad with no timeout to help
    write_draw_state(1'b1, 0);
    cycles(45);
    for (int i = 0; i < LANES; i++) begin
      lane(i, 0, 0);
      tiles.budget[i] = QUADS_PER_TILE - 1 - tiles.index[i];
    end
    cycles(200);
    scoreboard.latency_check = 1'b1;
    for (int i = 0; i < LANES; i++)
      single_quad(i, 3, 24);
    scoreboard.latency_check = 1'b0;
    $display("worst latency of an isolated quad: %0d cycles", scoreboard.checked_latency);
    drain("sixteen");
  endtask

  task automatic test_promote();
    real t_ack;
    lanes(0, 3, 85);
    lane(0, 0, 3, 100);
    traffic(1'b1);
    cycles(60);
    write_draw_state(1'b1, 0);

    // tile 2 starts exactly 40 cycles after the ack
    tiles.tile_limit = 2;
    wait_tiles_sent(2, 800);
    write_draw_state(1'b0, 0);
    t_ack = regs.ack_edge_time;
    release_after(t_ack, 40, 3);
    cycles(2);
    $display("tile 2 started %0.3f cycles after reg_ack",
             (scoreboard.tile_start[scoreboard.tile_base + 2] - t_ack) / period);

    // tile 3 starts early and may take either word
    wait_tiles_sent(3, 800);
    write_draw_state(1'b1, 0);
    t_ack = regs.ack_edge_time;
    release_after(t_ack, 12, 1 << 30);

    // two quick writes in tile 3
    cycles(50);
    regs.write(4'h0, 32'h0000_0000);
    regs.write(4'h0, 32'h0000_0001);
    tiles.promote_hint = 1'b1;
    cycles(200);

    // the lanes drift apart, and the running tiles keep their copies
    lane(0, 0, 3, 100);
    for (int i = 1; i < LANES; i++)
      lane(i, 0, 3, 60);
    cycles(150);
    write_draw_state(1'b0, 0);
    cycles(150);
    write_draw_state(1'b1, 0);
    lanes(0, 4, 100);
    cycles(250);
    drain("promote");
  endtask

  task automatic test_backpressure();
    int slice_before [LANES];
    int port_before [2];
    lanes(0, 8);
    write_draw_state(1'b1, 0);
    traffic(1'b1);
    ready(50, 50);
    cycles(100);

    // round robin with every slice backed up
    slice_before = scoreboard.slice_warps;
    port_before  = scoreboard.port_warps;
    cycles(200);
    check_shares(slice_before, port_before, "ports ready half the time");

    ready(20, 90);
    cycles(250);
    ready(0, 0);
    cycles(60);
    ready(90, 10);
    write_draw_state(1'b0, 5);
    cycles(250);
    ready(70, 70);
    lanes(8, 16);
    write_draw_state(1'b1, 0);
    cycles(250);
    ready(100, 0);
    cycles(40);
    ready(0, 100);
    cycles(40);
    ready(35, 65);
    lanes(0, 5);
    cycles(200);
    drain("backpressure");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    bit          done;
    int          latency;
    int          timeouts [4] = '{10, 32, 64, 128};   // then each upper bit of the field alone

    lanes(0, 4);
    traffic(1'b1);

    // map and unused bits
    regs.write(4'h0, 32'hFFFF_FFFF);
    regs.read(4'h0, value);
    for (int a = 2; a < 16; a++) begin
      regs.write(4'(a), $urandom);
      regs.read(4'(a), value);
    end
    regs.write(4'h1, 32'hFFFF_FFFF);
    check_status_now();
    write_draw_state(1'b1, 0);

    // back to back, the request held across each ack
    regs.access(1'b1, 4'h0, 32'h0000_2A00, value, done);
    regs.access(1'b0, 4'h0, 32'h0, value, done);
    regs.access(1'b1, 4'h0, 32'h0000_0001, value, done);
    regs.access(1'b0, 4'h1, 32'h0, value, done);
    scoreboard.check_status(value, regs.ack_edge_time);
    regs.access(1'b0, 4'h7, 32'h0, value, done);
    tiles.promote_hint = 1'b1;
    timeout_word       = 0;
    reg_traffic        = 1'b1;
    cycles(100);

    // writes across tile boundaries
    for (int k = 0; k < 6; k++) begin
      write_draw_state(1'($urandom), ($urandom_range(2) == 0) ? 0 : $urandom_range(40, 4));
      cycles($urandom_range(90, 20));
    end

    // cfg_rst_n alone after odd and even numbers of writes, counted over DRAW_STATE and over all addresses
    for (int round = 0; round < 3; round++) begin
      reg_traffic = 1'b0;
      for (int k = 0; k < 2; k++)
        write_draw_state(1'($urandom), ($urandom_range(1) == 0) ? 0 : 7);
      if (regs.writes % 2 != int'(round != 1))
        write_draw_state(1'($urandom), 0);
      if (regs.all_writes % 2 != int'(round == 0))
        regs.write(4'hF, $urandom);
      cycles(30);
      cfg_reset_with_access();
      tiles.promote_hint = 1'b0;
      timeout_word       = 0;
      cycles(80);
      check_status_now();
    end

    // WARP_TIMEOUT closes an idle partial warp
    write_draw_state(1'b0, 10);
    traffic(1'b0);
    reg_traffic = 1'b0;
    wait_quiet(600);
    cycles(60);
    foreach (timeouts[k]) begin
      if (k > 0) begin
        write_draw_state(1'b0, timeouts[k]);
        cycles(45);
      end
      if (tiles.index[2] == QUADS_PER_TILE - 1)
        single_quad(2, 0, 4);
      scoreboard.last_latency[2] = -1;
      single_quad(2, 3, timeouts[k] + 30);
      latency = scoreboard.last_latency[2];
      $display("partial warp by a timeout of %0d on the port %0d cycles after its quad", timeouts[k], latency);
      if (latency < timeouts[k] + 1 || latency > timeouts[k] + 18)
        fail($sformatf("partial warp by a timeout of %0d on the port %0d cycles after its quad, expected %0d to %0d",
                       timeouts[k], latency, timeouts[k] + 1, timeouts[k] + 18));
    end

    reg_traffic = 1'b1;
    traffic(1'b1);
    write_draw_state(1'b1, 0);
    cycles(200);
    reg_traffic = 1'b0;
    drain("regs");
  endtask

  // Requests made during cfg_rst_n are ignored; one starts in the first cycle after it.
  task automatic cfg_reset_with_access();
    logic [31:0] value;
    bit          done;
    reg_traffic = 1'b0;
    wait (!regs.busy);
    @(negedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    regs.reg_req   = 1'b1;
    regs.reg_we    = 1'b1;
    regs.reg_addr  = 4'h0;
    regs.reg_wdata = 32'h0000_FF01;
    repeat (2) @(negedge cfg_clk);
    regs.reg_req = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n     = 1'b1;
    regs.ack_time = $realtime;
    regs.access(1'b0, 4'h0, 32'h0, value, done);
    if (!done)
      fail("no reg_ack for the access right after cfg_rst_n");
    else if (value != 32'h0)
      fail($sformatf("DRAW_STATE read %h right after cfg_rst_n", value));
    reg_traffic = 1'b1;
    @(negedge gclk);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    write_draw_state(1'b1, 0);
    lanes(0, 6);
    traffic(1'b1);
    reg_traffic = 1'b1;
    cycles(300);

    // rst_n alone, with the tile buffer released at the latest
    hold_rst_n(4, 16);
    cycles(300);

    // first cycle after reset
    traffic(1'b0);
    cycles(40);
    @(negedge gclk);
    #(period * 0.3);
    rst_n        = 1'b0;
    buffer_rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    @(posedge gclk);
    if (disp0_valid || disp1_valid || tile_credit != '0 || pwr_off_ack !== 1'b1)
      fail("outputs not at reset values in the first cycle after rst_n");
    @(negedge gclk);
    buffer_rst_n = 1'b1;
    reg_traffic = 1'b0;
    wait (!regs.busy);
    regs.read(4'h0, value);
    reg_traffic = 1'b1;
    cycles(60);
    check_credits("credit grant after rst_n");
    cycles(20);
    check_credits("credit grant after rst_n, later");
    traffic(1'b1);
    cycles(300);
    check_status_now();
    drain("reset");
  endtask

  // RESET PULSES

  // rst_n low for width periods from phase periods after a rising gclk edge. Within one
  // cycle no edge samples it low.
  task automatic pulse_rst_n(real phase, real width);
    @(posedge gclk);
    #(period * phase);
    rst_n        = 1'b0;
    buffer_rst_n = 1'b0;
    #(period * width);
    if (tile_credit !== '0 || disp0_valid !== 1'b0 || disp1_valid !== 1'b0)
      fail($sformatf("tile_credit %b, disp0_valid %b and disp1_valid %b with rst_n low", tile_credit, disp0_valid,
                     disp1_valid));
    rst_n = 1'b1;
  endtask

  // Each pulse comes in full traffic with both ports ready. The tile buffer, reset by the
  // same pin, sends nothing after it, so a warp on a port in the next 60 cycles was closed
  // before the pulse. The credit grant after it must be exactly nine on every lane.
  task automatic test_reset_pulse();
    real   phases [8] = '{0.3, 0.3, 0.05, 0.6, 0.45, 0.3, 0.3, 0.8};
    real   widths [8] = '{0.4, 0.6, 0.9, 0.3, 0.1, 0.4, 1.0, 2.5};
    int    delays [8] = '{0, 0, 0, 0, 0, 16, 0, 5};     // tile buffer held in reset after rst_n
    int    waited;
    bit    reported [2];
    string where;

    write_draw_state(1'b1, 0);
    cycles(45);
    lanes(3, 4);
    foreach (phases[k]) begin
      traffic(1'b1);
      cycles(150);
      where = $sformatf("rst_n pulse %0d", k);
      $display("case %s: rst_n low %0.2f periods after a gclk edge for %0.2f periods, %s", where, phases[k], widths[k],
               phases[k] + widths[k] < 1.0 ? "between two edges" : "across an edge");
      pulse_rst_n(phases[k], widths[k]);
      traffic(1'b0);
      if (delays[k] == 0)
        buffer_rst_n = 1'b1;
      reported = '{1'b0, 1'b0};
      for (int c = 1; c <= 60; c++) begin
        cycles(1);
        if (c == delays[k])
          buffer_rst_n = 1'b1;
        for (int p = 0; p < 2; p++)
          if ((p ? disp1_valid : disp0_valid) && !reported[p]) begin
            fail($sformatf("%s: port %0d valid in cycle %0d after rst_n rose, with no quad sent since the pulse", where, p, c));
            reported[p] = 1'b1;
          end
      end
      power.settle(waited);
      wait_credits(100);
      check_credits(where);
    end
    traffic(1'b1);
    cycles(150);
    drain("reset pulses");
  endtask

  // cfg_rst_n low for width ns from offset ns after a rising cfg_clk edge, within the cycle.
  task automatic pulse_cfg_rst_n(real offset, real width);
    @(posedge cfg_clk);
    #(offset);
    cfg_rst_n = 1'b0;
    #(width);
    if (reg_ack !== 1'b0)
      fail("reg_ack high with cfg_rst_n low");
    cfg_rst_n          = 1'b1;
    tiles.promote_hint = 1'b0;
    timeout_word       = 0;
  endtask

  task automatic test_cfg_reset_pulse();
    logic [31:0] value;
    real         pulse_edge;
    real         t_ack;
    int          count;
    int          edges_after [4] = '{0, 1, 1, 2};      // cfg_clk edges from the request to the pulse
    real         offsets [4]     = '{0.5, 0.3, 2.5, 1.0};
    real         widths [4]      = '{1.0, 1.5, 1.0, 1.5};

    reg_traffic = 1'b0;
    write_draw_state(1'b0, 0);
    lanes(0, 3);
    traffic(1'b1);
    cycles(60);

    // A read in flight goes with the pulse and must not be acknowledged after it.
    foreach (offsets[k]) begin
      $display("case cfg_rst_n_pulse%0d: cfg_rst_n low %0.1f ns, %0.1f ns after cfg_clk edge %0d of a read of DRAW_STATE",
               k, widths[k], offsets[k], edges_after[k]);
      fork
        regs.read(4'h0, value);
        begin
          @(negedge cfg_clk);
          repeat (edges_after[k]) @(posedge cfg_clk);
          #(offsets[k]);
          cfg_rst_n = 1'b0;
          #(widths[k]);
          if (reg_ack !== 1'b0)
            fail($sformatf("cfg_rst_n pulse %0d: reg_ack high with cfg_rst_n low", k));
          cfg_rst_n = 1'b1;
        end
      join
      repeat (8) @(negedge cfg_clk);
      regs.read(4'h0, value);
      cycles(20);
    end

    // DRAW_STATE holds 0 and the lanes wait at a tile boundary. A write of PROMOTE_EDGES
    // presented in the cycle after the first edge that follows a pulse must hold once
    // acknowledged, and the tiles started 45 cycles after its reg_ack must use it.
    count = 0;
    for (int i = 0; i < LANES; i++)
      if (tiles.started[i] + 1 > count)
        count = tiles.started[i] + 1;
    tiles.tile_limit = count;
    wait_tiles_sent(count, 800);
    pulse_cfg_rst_n(1.0, 1.5);
    pulse_edge = $realtime - 2.5;
    @(posedge cfg_clk);
    write_draw_state(1'b1, 0);
    t_ack = regs.ack_edge_time;
    $display("case write_after_cfg_pulse: DRAW_STATE write acknowledged at cfg_clk edge %0d after the pulse",
             int'((t_ack - pulse_edge) / 4.0));
    release_after(t_ack, 45, 1 << 30);
    regs.read(4'h0, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("write_after_cfg_pulse: DRAW_STATE reads %h after its write of 00000001 was acknowledged", value));
    cycles(300);
    drain("cfg_rst_n pulses");
  endtask

  // rst_n and cfg_rst_n fall together and cfg_rst_n rises later. The request stays 0, and
  // pwr_off_ack must fall by the 40th edge after rst_n rises while cfg_rst_n is still low.
  task automatic test_cfg_release_late();
    int     rst_low [5]   = '{5, 15, 10, 5, 12};      // gclk cycles
    int     cfg_later [5] = '{10, 30, 60, 200, 120};  // gclk cycles after rst_n rises
    int     fell;
    int     late_quads;
    longint dispatched;
    string  where;

    write_draw_state(1'b1, 0);
    cycles(45);
    lanes(1, 3);
    traffic(1'b1);
    foreach (rst_low[k]) begin
      cycles(100);
      where = $sformatf("cfg_release_late%0d", k);
      @(negedge gclk);
      #(period * 0.3);
      rst_n        = 1'b0;
      buffer_rst_n = 1'b0;
      cfg_rst_n    = 1'b0;
      cycles(rst_low[k]);
      rst_n        = 1'b1;
      buffer_rst_n = 1'b1;

      // c counts the edges after the rise of rst_n
      fell       = 0;
      late_quads = 0;
      dispatched = 0;
      for (int c = 1; c <= cfg_later[k]; c++) begin
        cycles(1);
        if (fell == 0 && pwr_off_ack === 1'b0)
          fell = c;
        if (c == 40)
          dispatched = scoreboard.invocations;
        if (c > 40 && pwr_off_ack === 1'b1)
          late_quads += $countones(tile_valid);
      end
      if (cfg_later[k] >= 60 && scoreboard.invocations == dispatched)
        fail($sformatf("%s: no invocation dispatched from edge 41 to edge %0d after rst_n rose, with cfg_rst_n low",
                       where, cfg_later[k]));
      cfg_rst_n          = 1'b1;
      tiles.promote_hint = 1'b0;
      timeout_word       = 0;
      for (int c = cfg_later[k] + 1; c <= cfg_later[k] + 60 && fell == 0; c++) begin
        cycles(1);
        if (pwr_off_ack === 1'b0)
          fell = c;
      end
      $display("case %s: rst_n low %0d cycles, cfg_rst_n low %0d cycles longer, pwr_off_ack fell on edge %0d after rst_n rose, %0d quads on the pins after edge 40 with pwr_off_ack 1",
               where, rst_low[k], cfg_later[k], fell, late_quads);
      if (fell == 0 || fell > power.RELOAD_EDGES)
        fail($sformatf("%s: pwr_off_ack fell on edge %0d after rst_n rose, cfg_rst_n released on edge %0d, limit %0d",
                       where, fell, cfg_later[k], power.RELOAD_EDGES));
      write_draw_state(1'b1, 0);
    end
    cycles(100);
    drain("cfg_rst_n released late");
  endtask

  task automatic test_power();
    write_draw_state(1'b1, 0);
    lanes(0, 6);
    traffic(1'b1);
    reg_traffic = 1'b1;
    reg_gap     = 1;
    cycles(200);

    // off and on under traffic
    power_off(1'b1);
    cycles(100);
    check_status_now();
    write_draw_state(1'b0, 0);
    power_on();
    cycles(200);
    check_status_now();

    // idle off and on, empty block
    drain("before an idle power cycle");
    cycles(20);
    power_off(1'b0);
    cycles(20);
    power_on();
    cycles(10);
    wait_credits(20);
    check_credits("after a power cycle");
    traffic(1'b1);
    cycles(150);

    // a drop and a pop on lane 0 in one cycle
    lanes(0, 2);
    lane(0, 16, 16);
    cycles(80);
    power_off(1'b1);
    cycles(60);
    check_status_now();

    // rst_n pulse while off
    traffic(1'b0);
    hold_rst_n(4, 16);
    cycles(30);
    check_credits("credit grant while off");
    traffic(1'b1);
    lanes(0, 4);
    cycles(80);
    check_status_now();

    // power-up with the request already low
    traffic(1'b0);
    @(negedge gclk);
    #(period * 0.3);
    rst_n        = 1'b0;
    buffer_rst_n = 1'b0;
    cycles(3);
    power.request(1'b0);
    cycles(2);
    rst_n = 1'b1;
    cycles(16);
    buffer_rst_n = 1'b1;
    traffic(1'b1);
    begin
      int waited;
      power.settle(waited);
    end
    cycles(200);
    check_status_now();
    reg_traffic = 1'b0;
    drain("power");
  endtask

  // A controller that takes the acknowledge raised by rst_n alone for the off state
  // raises the request during the on sequence. The request is sampled high on each
  // edge of the on sequence in turn, after rst_n alone and from the off state.
  task automatic test_abort();
    logic [31:0] value;
    int          rise;
    int          sample;
    int          fall_edge;
    int          late;
    int          quads;
    bit          fell;
    string       outcome;

    write_draw_state(1'b1, 3);
    lanes(0, 4, 40);
    traffic(1'b1);
    cycles(100);

    // after rst_n alone, the first pass without an abort
    fall_edge = 0;
    for (int point = -1; point <= fall_edge + 1; point++) begin
      power_on();
      cycles(40);
      @(negedge gclk);
      #(period * 0.3);
      rst_n        = 1'b0;
      buffer_rst_n = 1'b0;
      cycles(4);
      rst_n = 1'b1;
      rise  = power.edges + 1;
      fell  = 1'b0;
      for (int c = 0; c < 60; c++) begin
        if (c == 16)
          buffer_rst_n = 1'b1;
        if (point >= 0 && power.edges + 1 == rise + point)
          power.request_now(1'b1);
        if (pwr_off_ack !== 1'b1)
          fell = 1'b1;
        else if (disp0_valid || disp1_valid)
          fail($sformatf("abort after rst_n, edge %0d: dispatch valid while pwr_off_ack is 1", point));
        cycles(1);
      end

      if (point < 0) begin
        fall_edge = power.RELEASE_EDGES + power.last_on_edges;
        late      = fall_edge - 1;
        $display("abort after rst_n: no abort, pwr_off_ack fell on edge %0d after the rise", fall_edge);
        continue;
      end
      if (fell && point < late)
        fail($sformatf("abort after rst_n, request sampled on edge %0d after the rise: pwr_off_ack fell", point));
      if (!fell && point >= late)
        fail($sformatf("abort after rst_n, request sampled on edge %0d after the rise: pwr_off_ack stayed 1", point));
      if (!fell) begin
        read_status(value);
        if (value[2])
          fail($sformatf("abort after rst_n, edge %0d: SLICES_ON reads 1", point));
      end
      if (fell)
        outcome = "too late, pwr_off_ack fell and the off sequence followed";
      else if (point < power.RELEASE_EDGES)
        outcome = "before the block samples the request, pwr_off_ack stayed 1";
      else
        outcome = "pwr_off_ack stayed 1, SLICES_ON 0";
      $display("abort after rst_n, request sampled on edge %0d after the rise: %s", point, outcome);
    end

    // from the off state, the request lowered again at once or after the off state is reached
    for (int point = 1; point <= power.ON_EDGES + 1; point++) begin
      power_on();
      cycles(30);
      power_off(1'b1);
      cycles(20);
      power.request(1'b0);
      sample = power.edges + 1;
      fell   = 1'b0;
      for (int c = 0; c < 40; c++) begin
        if (power.edges + 1 == sample + point)
          power.request_now(1'b1);
        if (pwr_off_ack !== 1'b1)
          fell = 1'b1;
        else if (disp0_valid || disp1_valid)
          fail($sformatf("abort from off, edge %0d: dispatch valid while pwr_off_ack is 1", point));
        cycles(1);
      end
      if (fell && point <= power.ABORT_LAST)
        fail($sformatf("abort from off, request sampled high on edge %0d of the on sequence: pwr_off_ack fell", point));
      if (!fell && point > power.ABORT_LAST)
        fail($sformatf("abort from off, request sampled high on edge %0d of the on sequence: pwr_off_ack stayed 1", point));
      if (!fell) begin
        read_status(value);
        if (value[2])
          fail($sformatf("abort from off, edge %0d: SLICES_ON reads 1", point));
      end
      outcome = fell ? "too late, pwr_off_ack fell and the off sequence followed" : "pwr_off_ack stayed 1, SLICES_ON 0";
      $display("abort from off, request sampled high on edge %0d of the on sequence: %s", point, outcome);
      if (!fell && point % 2 == 0)
        cycles(20);
    end

    // traffic after the aborts
    power_on();
    quads = scoreboard.lane_quads[0];
    cycles(200);
    if (scoreboard.lane_quads[0] == quads)
      fail("no quads accepted after the aborts");
    check_status_now();
    $display("power: %0d aborts seen", power.aborts);
    drain("abort");
  endtask

  task automatic test_order();
    int target;
    int waited;
    lanes(0, 3);
    traffic(1'b1);
    cycles(150);
    check_status_now();

    // lane 0 starts tile t+2 while the others are held in tile t
    traffic(1'b0);
    cycles(20);
    target = tiles.started[1] + 2;
    tiles.order_rule[0] = 1'b0;
    tiles.budget[0]     = 1 << 30;
    while (tiles.started[0] < target)
      cycles(1);
    tiles.budget[0] = 0;
    tiles.order_rule[0] = 1'b1;
    cycles(60);
    check_status_now();
    traffic(1'b1);
    tiles.budget[0] = 0;
    cycles(100);
    drain("order error");

    // tile_first early on lane 3
    hold_rst_n(4, 16);
    cycles(30);
    power.settle(waited);
    cycles(50);
    check_status_now();
    traffic(1'b1);
    cycles(40);
    tiles.flip_first[3] = 1'b1;
    cycles(80);
    check_status_now();
    drain("framing error, early tile_first");

    // tile_first missing on lane 5's first quad
    hold_rst_n(4, 16);
    tiles.flip_first[5] = 1'b1;
    cycles(30);
    power.settle(waited);
    traffic(1'b1);
    cycles(80);
    check_status_now();
    drain("framing error, missing tile_first");

    // clean again after rst_n
    hold_rst_n(4, 16);
    cycles(30);
    power.settle(waited);
    traffic(1'b1);
    cycles(200);
    check_status_now();
    drain("order");
  endtask

  // Every kind of phase once in a random order, then two more.
  task automatic test_random();
    int kinds [12];
    int swap;
    int temp;
    for (int k = 0; k < 12; k++)
      kinds[k] = (k < 10) ? k : $urandom_range(9);
    for (int k = 9; k > 0; k--) begin
      swap        = $urandom_range(k);
      temp        = kinds[k];
      kinds[k]    = kinds[swap];
      kinds[swap] = temp;
    end
    reg_traffic = 1'b1;
    traffic(1'b1);
    for (int k = 0; k < 12; k++) begin
      int kind;
      kind = kinds[k];
      $display("random phase %0d: %0d", k, kind);
      case (kind)
        0: lanes(1, 1);
        1: lanes(0, 16, $urandom_range(100, 30));
        2: begin
          lanes(0, 2);
          for (int i = 0; i < LANES; i++)
            if ($urandom_range(3) == 0)
              lane(i, 4, 16);
        end
        3: ready($urandom_range(100, 10), $urandom_range(100, 10));
        4: write_draw_state(1'($urandom), $urandom_range(2) == 0 ? $urandom_range(30, 1) : 0);
        5: begin
          cfg_reset_with_access();
          tiles.promote_hint = 1'b0;
          timeout_word       = 0;
        end
        6: begin
          power_off(1'b1);
          cycles($urandom_range(80));
          power_on();
        end
        // held over three edges at least, so the sequencer reaches its off state in reset
        7: hold_rst_n($urandom_range(6, 3), $urandom_range(16, 1));
        8: begin
          ready(100, 100);
          lanes(2, 4);
        end
        9: begin
          reg_traffic = 1'b0;
          drain("random phase");
          reg_traffic = 1'b1;
          traffic(1'b1);
        end
      endcase
      cycles($urandom_range(250, 100));
    end
    reg_traffic = 1'b0;
    drain("random");
  endtask

  // LOAD DRAWS

  localparam int DRAW_SETTLE = 150;
  localparam int DRAW_WINDOW = 400;
  localparam int NAMED_LOADS = 12;
  localparam int OVERSUBSCRIBED_LOADS = 5;

  // The named steady loads of the requirement and choice tests in turn. Slice 0 at six is
  // judged on the other slices, and its window opens 40 cycles after a common start, as in
  // its test, before the order rule holds the other lanes to lane 0's tiles.
  task automatic named_load(int index, output string name, output int low [LANES], output int high [LANES],
                            output bit [7:0] judged, output int settle);
    string names [NAMED_LOADS] = '{"column_and_slice2", "slices_2_3_5_7", "slices_0_1_5_7", "column_4_3_1_with_2_3",
                                   "heavy_4_and_5", "heavy_6_and_7", "slice0_at_six", "slices_3_and_4_at_four",
                                   "heavy_7_alone", "slice1_at_four", "column_with_slice1_at_two",
                                   "lanes_0_and_1_at_four"};
    int counts [NAMED_LOADS][LANES] = '{
      '{4, 0, 4, 0, 4, 0, 4, 0},
      '{0, 0, 4, 4, 0, 4, 0, 4},
      '{4, 4, 0, 0, 0, 4, 0, 4},
      '{4, 0, 4, 4, 3, 0, 1, 0},
      '{1, 1, 1, 1, 4, 4, 2, 2},
      '{1, 1, 1, 1, 2, 2, 4, 4},
      '{6, 0, 0, 0, 4, 0, 4, 0},
      '{2, 0, 2, 4, 4, 2, 1, 0},
      '{2, 2, 1, 1, 0, 2, 2, 4},
      '{1, 4, 1, 2, 2, 1, 2, 2},
      '{4, 2, 4, 0, 2, 0, 4, 0},
      '{4, 4, 1, 1, 1, 1, 1, 1}
    };
    name   = names[index % NAMED_LOADS];
    low    = counts[index % NAMED_LOADS];
    high   = counts[index % NAMED_LOADS];
    judged = 8'hFF;
    settle = DRAW_SETTLE;
    if (name == "slices_3_and_4_at_four")
      high[5] = 3;
    if (name == "slice0_at_six") begin
      judged = 8'hFE;
      settle = 40;
    end
  endtask

  // The oversubscribed loads of the bench in turn. The second and the last are the same load,
  // once in the oversubscribed test and once in the choice's.
  task automatic oversubscribed_load(int index, output string name, output int low [LANES], output int high [LANES]);
    string names [OVERSUBSCRIBED_LOADS] = '{"every_lane_at_four", "lanes_0_2_3_4_at_four", "oversubscribed_east",
                                            "oversubscribed_column", "choice_lanes_0_2_3_4_at_four"};
    int counts [OVERSUBSCRIBED_LOADS][LANES] = '{
      '{4, 4, 4, 4, 4, 4, 4, 4},
      '{4, 1, 4, 4, 4, 1, 1, 1},
      '{2, 4, 4, 4, 2, 4, 2, 4},
      '{4, 3, 2, 2, 4, 3, 4, 3},
      '{4, 1, 4, 4, 4, 1, 1, 1}
    };
    name = names[index % OVERSUBSCRIBED_LOADS];
    low  = counts[index % OVERSUBSCRIBED_LOADS];
    high = counts[index % OVERSUBSCRIBED_LOADS];
  endtask

  // Draws +first to +first + +draws - 1 of one kind of load, both ports always ready. Each
  // draw starts from rst_n alone with its own streams for the load and the lanes' quads, so
  // that its figures do not depend on the draws run before it. The lanes then start in a
  // drawn cycle of the first eight, so that the slices do not settle in one phase, or all in
  // the first with +together. Misses are printed, not failed.
  task automatic test_draws();
    string    kind;
    string    name;
    string    missed;
    int       kind_number;
    int       first;
    int       count;
    int       low [LANES];
    int       high [LANES];
    int       start [LANES];
    int       settle;
    int       waited;
    int       busy [2];
    int       slice_before [LANES];
    int       errors_before;
    int       longest;
    int       stall;
    int       fewest;
    int       worst;
    bit [7:0] judged;
    real      total;
    real      column;
    real      per_cycle;
    real      rate [LANES];
    real      lowest;

    if (!$value$plusargs("kind=%s", kind))
      kind = "every_cycle";
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("draws=%d", count))
      count = 10;
    case (kind)
      "every_cycle":    kind_number = 1;
      "on_average":     kind_number = 2;
      "column":         kind_number = 3;
      "full_load":      kind_number = 4;
      "named":          kind_number = 5;
      "oversubscribed": kind_number = 6;
      default: begin
        fail($sformatf("unknown kind of draw %s", kind));
        return;
      end
    endcase

    for (int index = first; index < first + count; index++) begin
      errors_before = total_errors();
      traffic(1'b0);
      hold_rst_n(4, 16);
      cycles(30);
      power.settle(waited);
      wait_credits(100);
      check_credits($sformatf("draw %0d", index));

      // load
      load_state = stream_start(seed, STREAM_LOADS, kind_number, index);
      name       = "drawn";
      judged     = 8'hFF;
      settle     = DRAW_SETTLE;
      case (kind_number)
        1: draw_loads(1'b0, 1'b1, low, high, total, column);
        2: draw_loads(1'b0, 1'b0, low, high, total, column);
        3: draw_loads(1'b1, 1'b0, low, high, total, column);
        4: draw_full_load(index % 2 == 0, low, high, total);
        5: named_load(index, name, low, high, judged, settle);
        default: oversubscribed_load(index, name, low, high);
      endcase
      for (int i = 0; i < LANES; i++) begin
        lane(i, low[i], high[i]);
        tiles.seed_load(i, kind_number * 1000000 + index);
        start[i] = draw_range(load_state, 7);
        if ($test$plusargs("together"))
          start[i] = 0;
      end

      // staggered start and settle
      for (int c = 0; c < settle; c++) begin
        for (int i = 0; i < LANES; i++)
          if (start[i] == c)
            tiles.budget[i] = 1 << 30;
        cycles(1);
      end

      // window
      busy         = scoreboard.port_busy;
      slice_before = scoreboard.slice_warps;
      scoreboard.worst_wait = 0;
      measure(DRAW_WINDOW, per_cycle, rate);
      for (int p = 0; p < 2; p++)
        busy[p] = scoreboard.port_busy[p] - busy[p];
      lowest = 1.0;
      stall  = 0;
      fewest = DRAW_WINDOW;
      missed = "";
      for (int i = 0; i < LANES; i++) begin
        if (judged[i] && rate[i] < lowest)
          lowest = rate[i];
        if (judged[i] && rate[i] < 0.97)
          missed = {missed, $sformatf(" %0d", i)};
        if (high[i] > 0) begin
          longest = scoreboard.longest_wait(i, slice_before[i]);
          if (longest > stall)
            stall = longest;
          if (scoreboard.slice_warps[i] - slice_before[i] < fewest)
            fewest = scoreboard.slice_warps[i] - slice_before[i];
        end
      end
      worst = scoreboard.pins_on ? scoreboard.worst_wait : -1;
      $display("DRAW %s %0d %s lanes%s start%s rates%s lowest %0.4f idle %0d %0d worst_wait %0d stall %0d fewest %0d errors %0d",
               kind, index, name, load_text(low, high), count_text(start), rate_text(rate), lowest,
               DRAW_WINDOW - busy[0], DRAW_WINDOW - busy[1], worst, stall, fewest, total_errors() - errors_before);
      if (missed != "")
        $display("MISS %s %0d %s lanes%s rates%s slices%s", kind, index, name, load_text(low, high), rate_text(rate),
                 missed);
    end
    traffic(1'b0);
    $display("DRAWS END %s first %0d draws %0d seed %0d", kind, first, count, seed);
  endtask

  // MAIN

  initial begin
    @(negedge gclk);
    start_up();
    case (test)
      "workload":     test_workload();
      "light": begin
        // The sign-off reads no figure of a failing run, so the two-heavy-lane case follows
        // the light run rather than the dispatch run. The make-up cases follow it too, so
        // that coverage and mutants, which skip the failing dispatch runs, see them.
        test_light();
        restart();
        test_mixed();
        restart();
        test_make_up_loads();
      end
      "two_inv": begin
        test_two_inv();
        next_test();
        test_choice_loads();
      end
      "mixed":        test_mixed();
      "sixteen": begin
        test_sixteen();
        next_test();
        test_promote();
      end
      "promote":      test_promote();
      "backpressure": test_backpressure();
      "regs": begin
        test_regs();
        next_test();
        test_backpressure();
        next_test();
        test_cfg_reset_pulse();
      end
      "reset":        test_reset();
      "power": begin
        test_power();
        test_abort();
        next_test();
        test_cfg_release_late();
      end
      "abort":        test_abort();
      "order":        test_order();
      "random": begin
        test_random();
        next_test();
        test_reset();
        next_test();
        test_order();
        next_test();
        test_reset_pulse();
      end
      "reset_pulse":     test_reset_pulse();
      "cfg_reset_pulse": test_cfg_reset_pulse();
      "cfg_release_late": test_cfg_release_late();
      "random_load":    test_random_load();
      "oversubscribed": test_oversubscribed();
      "dispatch":       test_dispatch();
      "make_up":        test_make_up_loads();
      "draws":          test_draws();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run(1'b1);
  end

endmodule
