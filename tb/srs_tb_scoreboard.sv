`timescale 1ns/1ps

module srs_tb_scoreboard
  import srs_model::*;
(
  input logic          gclk,
  input logic          rst_n,
  input logic          cfg_clk,
  input logic          cfg_rst_n,
  input logic          judge,
  input logic [7:0]    tile_valid,
  input logic [7:0]    tile_first,
  input logic [2559:0] tile_data,
  input logic [7:0]    tile_credit,
  input logic          disp0_valid,
  input logic [399:0]  disp0_data,
  input logic          disp0_ready,
  input logic          disp1_valid,
  input logic [399:0]  disp1_data,
  input logic          disp1_ready,
  input logic          reg_req,
  input logic          reg_we,
  input logic [3:0]    reg_addr,
  input logic [31:0]   reg_wdata,
  input logic          reg_ack,
  input logic          pwr_off_req,
  input logic          pwr_off_ack
);

  localparam int  MAX_TILES   = 4096;
  localparam real NEVER       = 1.0e15;
  localparam int  STATUS_AGE  = 40;
  localparam int  STATUS_LAG  = 4;    // allowance for the block's own sensing delay
  localparam int  LAUNCH_STOPS [5] = '{1, 2, 3, 5, 7};   // slices whose waiting warp stops a launch
  localparam int  PORT1_SLICES [5] = '{1, 2, 3, 5, 7};   // slices that port 1 takes from

  // drop log states
  localparam byte DROPPED      = 1;
  localparam byte OPEN         = 2;   // arrived during a power step, outcome not yet seen
  localparam byte TAKEN_LATE   = 3;
  localparam byte DROPPED_LATE = 4;
  localparam byte UNSEEN       = 5;   // arrived during a power step and gave no invocation

  typedef struct {
    quad_t      data;
    logic [9:0] position;
    logic [1:0] tag;
    int         tile;
    int         index;
    int         lane;
    int         stood;        // cycle in which the quad stood on the pins
    int         drop_entry;   // -1 when the quad was surely accepted
    int         window;
    bit         window_off;
  } entry_t;

  typedef struct {
    int  cycle;
    byte state;
  } drop_t;

  typedef struct {
    record_t slot [WARP_SLOTS];
    int      count;
    int      port;
    int      number;       // order of the warp among the slice's warps on its port
    int      taken;        // cycle
    int      handed;       // handover edge, -1 when no handover matched
    real     taken_time;
    logic    request;      // pwr_off_req in that cycle
  } warp_t;

  // CONTROLS

  real period;
  bit  latency_check;
  bit  content_on;     // cleared while positions carry no defined value

  // STATE

  int     cycle;
  int     errors;
  entry_t expected [LANES][$];

  bit      head_ready [LANES];
  record_t candidate [LANES][2][SAMPLES];
  int      candidate_count [LANES][2];
  bit      alive [LANES][2];
  int      progress [LANES];
  entry_t  last_entry [LANES];
  bit      last_complete [LANES];

  real    tile_start [MAX_TILES];
  bit [1:0] tile_options [MAX_TILES];
  bit     tile_open [MAX_TILES];     // either word was allowed at the tile's start
  int     tile_base;

  int     lane_index [LANES];
  int     lane_started [LANES];
  bit     lane_fresh [LANES];

  int     order_cycle;     // cycle of the first sure violation, -1 for none
  bit     order_maybe;
  int     framing_cycle;

  drop_t  drop_log [$];
  int     last_reset_cycle;
  int     falls;           // falls of rst_n, so that a pulse between edges is seen
  int     falls_seen;

  real         draw_begin [$];
  real         draw_settle [$];
  logic [8:0]  draw_value [$];   // {timeout, promote}
  logic [8:0]  draw_word;
  int          reload_event;
  int          cfg_reset_event;

  logic   req_sample;
  logic   req_seen;
  logic   ack_seen;
  real    cycle_time [1024];
  int     power_since;
  int     window;
  int     lane_window [LANES];
  byte    lane_outcome [LANES];

  logic         held_valid [2];
  logic         held_ready [2];
  logic [399:0] held_data [2];

  // warps that left ahead of an earlier warp of their slice
  warp_t  early [LANES][$];
  int     port_sequence [LANES][2];
  int     port_matched [LANES][2];   // number of the last warp matched, per port
  int     early_slice [2];           // slice of a warp put aside in this cycle, -1 for none
  int     early_number [2];

  int       take_log [LANES][$];     // cycle of each warp of the slice
  int       lane_credits [LANES];    // at least the tile buffer's own count
  bit [7:0] waiting_log [$];         // by cycle, bit i for slice i, see longest_wait

  bit [1:0] ready_log [$];           // by cycle, {disp1_ready, disp0_ready}
  bit [7:0] refused_log [$];         // by edge, bit i for a warp of slice i offered and not taken
  int       link_cycle;              // last cycle in which port 1 took a warp of the link
  int       nonempty_edge;           // last edge at which a port surely held a warp

  // handovers at the slice pins
  typedef struct {
    logic [399:0] data;
    int           slice;
    int           at;                // handover edge
    int           shown;             // first cycle on a port, -1 before
    int           port;
    bit           reported;
    bit           paired;            // judged against the slice's previous warp
  } handed_t;

  handed_t handed [$];
  bit [1:0] valid_log [$];           // by cycle, {disp1_valid, disp0_valid}
  int      handovers;
  int      overtakes;                // warps that left ahead of an earlier warp of their slice
  int      make_ups;                 // warps that left the top at the edge after the slice's previous one
  int      link_launches;            // warps of slices 4 and 6 taken from the link, both ports ready
  int      link_followed;            // ... with the slice's next warp on port 0 by the same cycle
  int      link_overtaken;           // ... with the slice's next warp on port 0 a cycle earlier
  int      launches_judged;          // warps on the link judged against the launch rule
  int      worst_wait;               // handover to the port, since the bench last cleared it
  int      run_worst_wait;           // the same over the whole run
  int      worst_oldest_wait;        // from the edge at which the warp became its slice's oldest
  int      run_worst_oldest_wait;
  int      run_worst_link_wait;      // the same for warps on the link
  bit      pins_on;                  // every slice's warp pins watched
  bit      pins_required;
  bit      pins_missing;

  // A slice whose lane is out of credits with quads outstanding has stopped and holds a
  // closed warp. Its run of cycles with both ports ready and no warp of it on a port is
  // bounded in every run, with or without the pins.
  int      stall_run [LANES];
  bit      stall_reported [LANES];
  int      run_longest_stall;

  // statistics
  longint invocations;
  longint port_invocations [2];
  int     port_warps [2];
  int     slice_warps [LANES];
  int     port_busy [2];
  int     partial_warps;
  int     lane_quads [LANES];
  int     last_latency [LANES];
  int     worst_latency;
  int     checked_latency;
  int     late_taken;
  int     late_dropped;

  initial begin
    period           = 0.8889;
    latency_check    = 1'b0;
    content_on       = 1'b1;
    cycle            = 0;
    errors           = 0;
    tile_base        = 0;
    order_cycle      = -1;
    order_maybe      = 1'b0;
    framing_cycle    = -1;
    last_reset_cycle = 0;
    falls            = 0;
    falls_seen       = 0;
    draw_word        = '0;
    reload_event     = -1;
    cfg_reset_event  = -1;
    req_sample       = 1'b1;
    req_seen         = 1'b1;
    ack_seen         = 1'b1;
    power_since      = 0;
    window           = 0;
    invocations      = 0;
    partial_warps    = 0;
    worst_latency    = 0;
    checked_latency  = 0;
    late_taken       = 0;
    late_dropped     = 0;
    for (int c = 0; c < 1024; c++)
      cycle_time[c] = 0.0;
    for (int t = 0; t < MAX_TILES; t++) begin
      tile_start[t]   = NEVER;
      tile_options[t] = 2'b00;
      tile_open[t]    = 1'b0;
    end
    for (int i = 0; i < LANES; i++) begin
      head_ready[i]    = 1'b0;
      last_complete[i] = 1'b0;
      lane_index[i]    = 0;
      lane_started[i]  = 0;
      lane_fresh[i]    = 1'b1;
      lane_window[i]   = -1;
      lane_outcome[i]  = 0;
      lane_quads[i]    = 0;
      slice_warps[i]   = 0;
      last_latency[i]  = 0;
      progress[i]      = 0;
    end
    waiting_log.push_back(8'h00);
    ready_log.push_back(2'b11);
    valid_log.push_back(2'b00);
    refused_log.push_back(8'h00);
    link_cycle    = -10;
    nonempty_edge = -100;
    handovers     = 0;
    overtakes     = 0;
    make_ups      = 0;
    link_launches  = 0;
    link_followed  = 0;
    link_overtaken = 0;
    launches_judged = 0;
    worst_wait     = 0;
    run_worst_wait = 0;
    worst_oldest_wait     = 0;
    run_worst_oldest_wait = 0;
    run_worst_link_wait   = 0;
    pins_on        = 1'b0;
    pins_required  = $test$plusargs("pins");
    pins_missing   = 1'b0;
    run_longest_stall = 0;
    for (int i = 0; i < LANES; i++) begin
      stall_run[i]      = 0;
      stall_reported[i] = 1'b0;
    end
    for (int i = 0; i < LANES; i++)
      lane_credits[i] = 0;
    for (int p = 0; p < 2; p++) begin
      early_slice[p]      = -1;
      early_number[p]     = 0;
      for (int i = 0; i < LANES; i++) begin
        port_sequence[i][p] = 0;
        port_matched[i][p]  = -1;
      end
      held_valid[p]       = 1'b0;
      held_ready[p]       = 1'b1;
      held_data[p]        = '0;
      port_invocations[p] = 0;
      port_warps[p]       = 0;
      port_busy[p]        = 0;
    end
    draw_begin.push_back(0.0);
    draw_settle.push_back(0.0);
    draw_value.push_back(9'd0);
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns cycle %0d scoreboard: %s", $realtime, cycle, text);
  endfunction

  // DRAW STATE HISTORY

  // Index of the newest event that had surely reached the gclk side by time t.
  function automatic int settled_event(real t);
    int k0;
    k0 = 0;
    for (int k = 0; k < draw_begin.size(); k++)
      if (draw_settle[k] <= t)
        k0 = k;
    return k0;
  endfunction

  function automatic bit [1:0] promote_options(real t);
    bit [1:0] options;
    int       k0;
    k0 = settled_event(t);
    options = '0;
    options[draw_value[k0][0]] = 1'b1;
    for (int k = k0 + 1; k < draw_begin.size(); k++)
      if (draw_begin[k] <= t)
        options[draw_value[k][0]] = 1'b1;
    return options;
  endfunction

  // True when some WARP_TIMEOUT word in force between t0 and t1 explains a warp closed after elapsed cycles.
  function automatic bit timeout_explains(real t0, real t1, int elapsed);
    int k0;
    int timeout;
    k0 = settled_event(t0);
    for (int k = k0; k < draw_begin.size(); k++)
      if (k == k0 || draw_begin[k] <= t1) begin
        timeout = int'(draw_value[k][8:1]);
        if (timeout != 0 && elapsed >= timeout - 1)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  always @(posedge cfg_clk)
    if (judge && cfg_rst_n && reg_ack && reg_req && reg_we && reg_addr == 4'h0) begin
      draw_word = {reg_wdata[15:8], reg_wdata[0]};
      draw_begin.push_back($realtime);
      draw_settle.push_back($realtime + STATUS_AGE * period);
      draw_value.push_back(draw_word);
    end

  always @(negedge cfg_rst_n) begin
    draw_word = '0;
    draw_begin.push_back($realtime);
    draw_settle.push_back(NEVER);
    draw_value.push_back(9'd0);
    cfg_reset_event = draw_begin.size() - 1;
  end

  always @(posedge cfg_rst_n)
    if (cfg_reset_event >= 0) begin
      draw_settle[cfg_reset_event] = $realtime + STATUS_AGE * period;
      cfg_reset_event = -1;
    end

  // RESET

  // The gclk copy returns to 0 at once and reloads the programmed word by the end of the on sequence.
  always @(negedge rst_n) begin
    int highest;
    highest = 0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_started[i] > highest)
        highest = lane_started[i];
      expected[i].delete();
      head_ready[i]    = 1'b0;
      last_complete[i] = 1'b0;
      lane_index[i]    = 0;
      lane_started[i]  = 0;
      lane_fresh[i]    = 1'b1;
      lane_window[i]   = -1;
      early[i].delete();
    end
    tile_base    += highest + 1;
    order_cycle   = -1;
    order_maybe   = 1'b0;
    framing_cycle = -1;
    content_on    = 1'b1;
    drop_log.delete();
    for (int p = 0; p < 2; p++)
      held_valid[p] = 1'b0;
    handed.delete();
    pin_handovers.delete();
    pin_refusals.delete();
    falls++;
    draw_begin.push_back($realtime);
    draw_settle.push_back($realtime);
    draw_value.push_back(9'd0);
    draw_begin.push_back($realtime);
    draw_settle.push_back(NEVER);
    draw_value.push_back(draw_word);
    reload_event = draw_begin.size() - 1;
  end

  // STREAM MATCHING

  function automatic bit quad_empty(quad_t quad);
    for (int s = 0; s < SAMPLES; s++)
      if (quad[20*s +: 20] != EMPTY_ID)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void prepare_head(int slice);
    entry_t  entry;
    int      tile;
    record_t records [SAMPLES];
    int      count;
    entry = expected[slice][0];
    tile  = entry.tile;
    if (tile_options[tile] == 2'b00) begin
      tile_options[tile] = promote_options(tile_start[tile]);
      tile_open[tile]    = tile_options[tile] == 2'b11;
    end
    for (int p = 0; p < 2; p++) begin
      alive[slice][p] = tile_options[tile][p];
      make_records(entry.data, p[0], entry.position, entry.tag, records, count);
      candidate_count[slice][p] = count;
      for (int s = 0; s < SAMPLES; s++)
        candidate[slice][p][s] = records[s];
    end
    progress[slice]   = 0;
    head_ready[slice] = 1'b1;
  endfunction

  // Outcome of a quad that arrived during a power step; the block must stop or start accepting once.
  function automatic void settle_drop(entry_t entry, bit taken);
    if (entry.drop_entry < 0)
      return;
    drop_log[entry.drop_entry].state = taken ? TAKEN_LATE : DROPPED_LATE;
    if (taken)
      late_taken++;
    else
      late_dropped++;
    if (lane_window[entry.lane] != entry.window) begin
      lane_window[entry.lane]  = entry.window;
      lane_outcome[entry.lane] = 0;
    end
    if (entry.window_off && taken && lane_outcome[entry.lane] == 2)
      fail($sformatf("lane %0d quad %0d accepted after an earlier quad of the same off sequence was dropped",
                     entry.lane, entry.index));
    if (!entry.window_off && !taken && lane_outcome[entry.lane] == 1)
      fail($sformatf("lane %0d quad %0d dropped after an earlier quad of the same on sequence was accepted",
                     entry.lane, entry.index));
    lane_outcome[entry.lane] = taken ? 1 : 2;
  endfunction

  function automatic void pop_head(int slice, bit taken);
    entry_t entry;
    entry = expected[slice].pop_front();
    head_ready[slice] = 1'b0;
    if (entry.drop_entry >= 0 && !taken && !quad_empty(entry.data))
      settle_drop(entry, 1'b0);
  endfunction

  // Compare one dispatched record with the slice's expected stream; 0 on a mismatch.
  function automatic bit match_record(int slice, record_t record, int take_cycle, int port);
    bit     hit [2];
    bit     any_hit;
    bit     done [2];
    entry_t entry;
    int     latency;
    int     limit;
    int     chosen;

    forever begin
      if (expected[slice].size() == 0) begin
        fail($sformatf("slice %0d sent a record with no quad outstanding: %s", slice, record_text(record)));
        return 1'b0;
      end
      if (!head_ready[slice])
        prepare_head(slice);
      entry = expected[slice][0];

      // another slice may have settled the tile's draw state meanwhile
      for (int p = 0; p < 2; p++)
        alive[slice][p] &= tile_options[entry.tile][p];
      if (!alive[slice][0] && !alive[slice][1]) begin
        fail($sformatf("slice %0d quad %0d of tile %0d: slices disagree on the tile's PROMOTE_EDGES",
                       slice, entry.index, entry.tile));
        return 1'b0;
      end

      any_hit = 1'b0;
      for (int p = 0; p < 2; p++) begin
        done[p] = alive[slice][p] && candidate_count[slice][p] == progress[slice];
        hit[p]  = alive[slice][p] && candidate_count[slice][p] > progress[slice] &&
                  candidate[slice][p][progress[slice]] == record;
        any_hit |= hit[p];
      end

      if (!any_hit) begin
        if (entry.drop_entry >= 0 && progress[slice] == 0 && !quad_empty(entry.data)) begin
          // dropped during a power step
          pop_head(slice, 1'b0);
          continue;
        end
        if (done[0] || done[1]) begin
          // the quad is complete under one of the promote values
          tile_options[entry.tile] = {done[1], done[0]};
          pop_head(slice, progress[slice] > 0);
          continue;
        end
        chosen = alive[slice][1] ? 1 : 0;
        fail($sformatf("slice %0d lane quad %0d of tile %0d record %0d: got %s, expected %s",
                       slice, entry.index, entry.tile, progress[slice], record_text(record),
                       record_text(candidate[slice][chosen][progress[slice]])));
        return 1'b0;
      end

      // keep only the promote values that explain the record
      for (int p = 0; p < 2; p++)
        alive[slice][p] = hit[p];
      tile_options[entry.tile] = {hit[1], hit[0]};
      if (progress[slice] == 0 && entry.drop_entry >= 0)
        settle_drop(entry, 1'b1);
      progress[slice]++;
      last_entry[slice]    = entry;
      last_complete[slice] = 1'b0;

      if ((!alive[slice][0] || candidate_count[slice][0] == progress[slice]) &&
          (!alive[slice][1] || candidate_count[slice][1] == progress[slice])) begin
        latency = take_cycle - entry.stood + 1;
        last_latency[slice] = latency;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency_check && latency > checked_latency)
          checked_latency = latency;
        limit = on_link(slice, port) ? LATENCY_LINK : LATENCY_DIRECT;
        if (latency_check && latency > limit)
          fail($sformatf("slice %0d quad %0d: last warp on port %0d %0d cycles after the quad, limit %0d",
                         slice, entry.index, port, latency, limit));
        expected[slice].delete(0);
        head_ready[slice]    = 1'b0;
        last_complete[slice] = 1'b1;
      end
      return 1'b1;
    end
  endfunction

  // Drop the empty quads at the head of each stream.
  function automatic void skip_empty(int slice);
    while (expected[slice].size() > 0 && !head_ready[slice] && quad_empty(expected[slice][0].data)) begin
      if (expected[slice][0].drop_entry >= 0)
        drop_log[expected[slice][0].drop_entry].state = UNSEEN;
      void'(expected[slice].pop_front());
    end
  endfunction

  // A partial warp ends a tile when the rest of the lane's tile gave no invocation.
  function automatic bit at_tile_end(int slice);
    entry_t entry;
    if (!last_complete[slice])
      return 1'b0;
    entry = last_entry[slice];
    if (entry.index == QUADS_PER_TILE - 1)
      return 1'b1;
    for (int k = 0; k < expected[slice].size(); k++) begin
      if (expected[slice][k].tile != entry.tile || !quad_empty(expected[slice][k].data))
        return 1'b0;
      if (expected[slice][k].index == QUADS_PER_TILE - 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every quad still outstanding must have been dropped; accepted ones are lost invocations.
  function automatic void close_streams(string where);
    for (int s = 0; s < LANES; s++) begin
      if (early[s].size() > 0) begin
        fail($sformatf("%s: %0d warps of slice %0d left ahead of earlier warps that never left, first on port %0d in cycle %0d",
                       where, early[s].size(), s, early[s][0].port, early[s][0].taken));
        early[s].delete();
      end
      skip_empty(s);
      while (expected[s].size() > 0) begin
        entry_t entry;
        entry = expected[s][0];
        if (entry.drop_entry >= 0 && !(head_ready[s] && progress[s] > 0)) begin
          pop_head(s, 1'b0);
        end else begin
          fail($sformatf("%s: slice %0d quad %0d of tile %0d (stood in cycle %0d) not fully dispatched, %0d quads left",
                         where, s, entry.index, entry.tile, entry.stood, expected[s].size()));
          expected[s].delete();
          head_ready[s] = 1'b0;
        end
        skip_empty(s);
      end
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < LANES; s++)
      for (int k = 0; k < expected[s].size(); k++)
        if (expected[s][k].drop_entry < 0 && !quad_empty(expected[s][k].data))
          total++;
    return total;
  endfunction

  // WARPS

  // True when the record is the next one of the slice's stream, under the same rules as
  // match_record but with no change to the stream.
  function automatic bit at_cursor(int slice, record_t record);
    entry_t   entry;
    record_t  list [SAMPLES];
    record_t  records [2][SAMPLES];
    int       count [2];
    bit       live [2];
    bit [1:0] options;
    int       next;
    int       settled_tile;
    bit [1:0] settled;

    settled_tile = -1;
    settled      = 2'b11;
    for (int k = 0; k < expected[slice].size(); k++) begin
      entry = expected[slice][k];
      if (k == 0 && head_ready[slice]) begin
        next = progress[slice];
        for (int p = 0; p < 2; p++) begin
          live[p]    = alive[slice][p] && tile_options[entry.tile][p];
          count[p]   = candidate_count[slice][p];
          records[p] = candidate[slice][p];
        end
      end else begin
        next    = 0;
        options = tile_options[entry.tile];
        if (options == 2'b00)
          options = promote_options(tile_start[entry.tile]);
        if (entry.tile == settled_tile)
          options &= settled;
        for (int p = 0; p < 2; p++) begin
          live[p] = options[p];
          make_records(entry.data, p[0], entry.position, entry.tag, list, count[p]);
          records[p] = list;
        end
      end
      if (!live[0] && !live[1])
        return 1'b0;

      for (int p = 0; p < 2; p++)
        if (live[p] && count[p] > next && records[p][next] == record)
          return 1'b1;

      if (entry.drop_entry >= 0 && next == 0 && !quad_empty(entry.data))
        continue;
      if ((live[0] && count[0] == next) || (live[1] && count[1] == next)) begin
        settled_tile = entry.tile;
        settled      = {live[1] && count[1] == next, live[0] && count[0] == next};
        continue;
      end
      return 1'b0;
    end
    return 1'b0;
  endfunction

  // True when the record belongs further down the slice's stream than its next record.
  function automatic bit record_ahead(int slice, record_t record);
    entry_t   entry;
    record_t  records [SAMPLES];
    int       count;
    bit [1:0] options;
    int       first;
    for (int k = 0; k < expected[slice].size(); k++) begin
      entry   = expected[slice][k];
      options = tile_options[entry.tile];
      if (options == 2'b00)
        options = promote_options(tile_start[entry.tile]);
      first = (k == 0 && head_ready[slice]) ? progress[slice] : 0;
      for (int p = 0; p < 2; p++)
        if (options[p]) begin
          make_records(entry.data, p[0], entry.position, entry.tag, records, count);
          for (int s = first; s < count; s++)
            if (records[s] == record)
              return 1'b1;
        end
    end
    return 1'b0;
  endfunction

  // Match a warp at the head of its slice's stream, in closing order.
  function automatic bit match_warp(int slice, warp_t warp);
    entry_t entry;
    int     after;

    if (warp.number < port_matched[slice][warp.port])
      fail($sformatf("slice %0d: warps %0d and %0d on port %0d left in the reverse of their closing order, the first in cycle %0d",
                     slice, warp.number, port_matched[slice][warp.port], warp.port, warp.taken));
    else
      port_matched[slice][warp.port] = warp.number;

    for (int j = 0; j < warp.count; j++)
      if (!match_record(slice, warp.slot[j], warp.taken, warp.port))
        return 1'b0;

    // Later warps of the slice that left on the other port before this one need a cycle of
    // low ready on this port after this warp was handed over. Without the slice pins the
    // handover is bounded by the cycle in which the quad of the last record stood.
    after = (warp.handed >= 0) ? warp.handed : last_entry[slice].stood;
    foreach (early[slice][k])
      if (early[slice][k].port != warp.port && early[slice][k].taken < warp.taken) begin
        overtakes++;
        if (!ready_low(warp.port, after + 1, early[slice][k].taken))
          fail($sformatf("slice %0d: a warp left port %0d in cycle %0d ahead of an earlier warp, which left port %0d in cycle %0d, with port %0d ready in every cycle from %0d",
                         slice, early[slice][k].port, early[slice][k].taken, warp.port, warp.taken, warp.port, after + 1));
      end

    if (warp.count < WARP_SLOTS) begin
      partial_warps++;
      entry = last_entry[slice];
      if (!at_tile_end(slice) && !warp.request &&
          !timeout_explains(edge_time(entry.stood), warp.taken_time, warp.taken - entry.stood))
        fail($sformatf("slice %0d partial warp of %0d records after quad %0d of tile %0d, with no tile end, timeout or power-off",
                       slice, warp.count, entry.index, entry.tile));
    end
    skip_empty(slice);
    return 1'b1;
  endfunction

  // Match the warps put aside once the stream has reached them.
  function automatic void take_early(int slice);
    warp_t warp;
    bit    found;
    do begin
      found = 1'b0;
      for (int k = 0; k < early[slice].size() && !found; k++)
        if (at_cursor(slice, early[slice][k].slot[0])) begin
          warp = early[slice][k];
          early[slice].delete(k);
          found = 1'b1;
          void'(match_warp(slice, warp));
        end
    end while (found);
  endfunction

  function automatic void take_warp(int port, logic [399:0] data);
    warp_t warp;
    int    slice;

    for (int j = 0; j < WARP_SLOTS; j++)
      warp.slot[j] = data[50*j +: 50];
    warp.count = 0;
    while (warp.count < WARP_SLOTS && record_valid(warp.slot[warp.count]))
      warp.count++;
    for (int j = warp.count; j < WARP_SLOTS; j++)
      if (warp.slot[j] != '0)
        fail($sformatf("port %0d slot %0d not zero behind %0d valid slots: %s", port, j, warp.count, record_text(warp.slot[j])));

    port_warps[port]++;
    port_invocations[port] += warp.count;
    invocations += warp.count;
    if (warp.count == 0) begin
      fail($sformatf("port %0d sent an empty warp", port));
      return;
    end
    if (!content_on)
      return;

    slice = record_slice(warp.slot[0]);
    slice_warps[slice]++;
    take_log[slice].push_back(cycle);
    for (int j = 1; j < warp.count; j++) begin
      if (record_slice(warp.slot[j]) != slice)
        fail($sformatf("port %0d warp mixes slices %0d and %0d", port, slice, record_slice(warp.slot[j])));
      if (record_tag(warp.slot[j]) != record_tag(warp.slot[0]))
        fail($sformatf("port %0d warp mixes tile tags %0d and %0d", port, record_tag(warp.slot[0]), record_tag(warp.slot[j])));
    end
    if (!slice_ports(slice)[port])
      fail($sformatf("warp of slice %0d on port %0d, which the slice may not use", slice, port));

    warp.port       = port;
    warp.number     = port_sequence[slice][port]++;
    warp.taken      = cycle;
    warp.taken_time = $realtime;
    warp.handed     = -1;
    foreach (handed[k])
      if (handed[k].shown >= 0 && handed[k].port == port && handed[k].data == data)
        warp.handed = handed[k].at;

    // The link takes a warp every other cycle at most and adds a fixed two cycles, so port 1,
    // while ready, never takes its warps in two cycles in a row.
    if (on_link(slice, port)) begin
      if (link_cycle == cycle - 1 && ready_high(1, cycle - 6, cycle))
        fail($sformatf("port 1 took warps of slices 4 and 6 in cycles %0d and %0d while ready", cycle - 1, cycle));
      link_cycle = cycle;

      // With both ports ready, the slice's next warp leaves two edges after the launch at the
      // earliest and is on port 0 in this cycle. Port 0 is taken first in a cycle.
      if (both_ready(cycle - 6, cycle)) begin
        link_launches++;
        if (take_log[slice].size() >= 2 && take_log[slice][take_log[slice].size() - 2] == cycle)
          link_followed++;
        else if (take_log[slice].size() >= 2 && take_log[slice][take_log[slice].size() - 2] == cycle - 1)
          link_overtaken++;
      end
    end
    warp.request    = req_sample;

    if (at_cursor(slice, warp.slot[0])) begin
      if (match_warp(slice, warp))
        take_early(slice);
    end else if (record_ahead(slice, warp.slot[0])) begin
      early[slice].push_back(warp);
      early_slice[port]  = slice;
      early_number[port] = warp.number;
    end else begin
      void'(match_warp(slice, warp));
    end
  endfunction

  function automatic string port_text(int port);
    logic [399:0] data;
    data = port ? disp1_data : disp0_data;
    if (!(port ? disp1_valid : disp0_valid))
      return "idle";
    return $sformatf("a warp of slice %0d on it", record_slice(data[49:0]));
  endfunction

  // A warp still put aside at the end of its cycle left before an earlier warp of its slice.
  // A slice with one port cannot do that. For the others the rule is judged once the
  // earlier warp has left (match_warp).
  function automatic void check_early();
    int slice;
    for (int p = 0; p < 2; p++) begin
      slice = early_slice[p];
      if (slice < 0)
        continue;
      early_slice[p] = -1;
      foreach (early[slice][k])
        if (early[slice][k].port == p && early[slice][k].number == early_number[p] && !slice_shared(slice))
          fail($sformatf("warp of slice %0d left port %0d ahead of an earlier warp of the slice", slice, p));
    end
  endfunction

  // True when the port's ready was low in some cycle from first to last.
  function automatic bit ready_low(int port, int first, int last);
    if (first < 1)
      first = 1;
    for (int c = first; c <= last && c < ready_log.size(); c++)
      if (!ready_log[c][port])
        return 1'b1;
    return 1'b0;
  endfunction

  // Longest run of cycles with no warp of the slice, both ports ready and no credit held on the
  // slice's lane, from the slice's warp numbered since (counted over the run) to now. A lane
  // without credits has a full input FIFO, so its slice has stopped and holds a closed warp.
  function automatic int longest_wait(int slice, int since);
    int start;
    int next;
    int run;
    int longest;
    start   = (since > 0 && since <= take_log[slice].size()) ? take_log[slice][since - 1] : 0;
    next    = since;
    run     = 0;
    longest = 0;
    for (int c = start + 1; c <= cycle; c++) begin
      if (next < take_log[slice].size() && take_log[slice][next] == c) begin
        run = 0;
        while (next < take_log[slice].size() && take_log[slice][next] == c)
          next++;
      end else if (waiting_log[c][slice]) begin
        run++;
      end else begin
        run = 0;
      end
      if (run > longest)
        longest = run;
    end
    return longest;
  endfunction

  // cycle numbers back to times, close enough for the 40-cycle windows
  function automatic real edge_time(int at);
    if (cycle - at >= 1024 || at > cycle)
      return $realtime - (cycle - at) * period;
    return cycle_time[at % 1024];
  endfunction

  // QUADS

  function automatic void take_quad(int lane, logic first, quad_t data);
    entry_t entry;
    int     tile;
    bit     surely;

    lane_quads[lane]++;

    // framing and tile order
    if (first) begin
      if (!lane_fresh[lane] && lane_index[lane] != QUADS_PER_TILE && framing_cycle < 0)
        framing_cycle = cycle;
      lane_index[lane] = 0;
      tile = lane_started[lane];
      if (tile >= 1) begin
        // a start in the same cycle as the other lane's leaves the order open
        surely = 1'b0;
        for (int j = 0; j < LANES; j++)
          if (j != lane && lane_started[j] < tile) begin
            order_maybe = 1'b1;
            if (tile >= 2 && !(tile_valid[j] && tile_first[j]))
              surely = 1'b1;
          end
        if (surely && order_cycle < 0)
          order_cycle = cycle;
      end
      lane_started[lane]++;
      if (tile_base + tile < MAX_TILES && tile_start[tile_base + tile] == NEVER)
        tile_start[tile_base + tile] = $realtime;
    end else if (lane_fresh[lane] || lane_index[lane] == QUADS_PER_TILE) begin
      if (framing_cycle < 0)
        framing_cycle = cycle;
    end
    lane_fresh[lane] = 1'b0;
    if (content_on && (framing_cycle >= 0 || order_maybe)) begin
      content_on = 1'b0;
      for (int s = 0; s < LANES; s++) begin
        expected[s].delete();
        early[s].delete();
        head_ready[s] = 1'b0;
      end
    end

    entry.data       = data;
    entry.index      = lane_index[lane];
    entry.position   = quad_position(lane, lane_index[lane] % QUADS_PER_TILE);
    entry.tag        = 2'(lane_started[lane] - 1);
    entry.tile       = tile_base + lane_started[lane] - 1;
    entry.lane       = lane;
    entry.stood      = cycle;
    entry.drop_entry = -1;
    entry.window     = window;
    entry.window_off = req_sample;
    if (lane_index[lane] < QUADS_PER_TILE)
      lane_index[lane]++;
    if (content_on && entry.tile >= MAX_TILES) begin
      fail("tile table full");
      return;
    end

    // acceptance follows the power state seen on the pins
    if (req_sample && ack_seen) begin
      drop_log.push_back('{cycle, DROPPED});
      return;
    end
    if (req_sample || ack_seen) begin
      drop_log.push_back('{cycle, OPEN});
      entry.drop_entry = drop_log.size() - 1;
    end
    if (content_on)
      expected[lane].push_back(entry);
  endfunction

  function automatic bit ready_high(int port, int first, int last);
    if (first < 1)
      first = 1;
    for (int c = first; c <= last && c < ready_log.size(); c++)
      if (!ready_log[c][port])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit both_ready(int first, int last);
    return ready_high(0, first, last) && ready_high(1, first, last);
  endfunction

  // HANDOVERS

  // True when the port held a warp under low ready in every cycle from first to last.
  function automatic bit stalled(int port, int first, int last);
    if (first < 1)
      first = 1;
    for (int c = first; c <= last && c < ready_log.size(); c++)
      if (!valid_log[c][port] || ready_log[c][port])
        return 1'b0;
    return 1'b1;
  endfunction

  // Edges between which a warp seen on a port left the top. A direct warp went into the
  // port's register at the edge before its first cycle there, or earlier into the skid
  // register while the port stalled. A warp on the link reaches port 1 two cycles later,
  // unless port 1 stalled meanwhile, and then its launch is only known to follow its
  // handover.
  function automatic void departure(handed_t warp, output int earliest, output int latest);
    if (on_link(warp.slice, warp.port)) begin
      latest   = warp.shown - 1 - LINK_EXTRA;
      earliest = ready_high(1, latest, warp.shown - 1) ? latest : warp.at + 1;
    end else begin
      latest   = warp.shown - 1;
      earliest = latest;
      while (earliest - 1 > warp.at && stalled(warp.port, earliest - 1, earliest - 1))
        earliest--;
    end
    if (earliest > latest)
      earliest = latest;
  endfunction

  function automatic int previous_handed(int k);
    for (int j = k - 1; j >= 0; j--)
      if (handed[j].slice == handed[k].slice)
        return j;
    return -1;
  endfunction

  function automatic int next_handed(int k);
    for (int j = k + 1; j < handed.size(); j++)
      if (handed[j].slice == handed[k].slice)
        return j;
    return -1;
  endfunction

  // A warp of the slice or of its partner left the top at edge at - 1 for the other port
  // (on it in cycle at) or for the link.
  function automatic bit left_other_way(int slice, int port, int at);
    int partner;
    int earliest;
    int latest;
    partner = slice_partner(slice);
    foreach (handed[k])
      if ((handed[k].slice == slice || handed[k].slice == partner) && handed[k].shown >= 0 &&
          (on_link(handed[k].slice, handed[k].port) || handed[k].port != port)) begin
        departure(handed[k], earliest, latest);
        if (earliest <= at - 1 && at - 1 <= latest)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // The warp waits for the port in cycle at: the port takes it directly, it was handed over
  // early enough, it has not left the top, and the slice's previous warp left early enough
  // for this one to leave as the slice's oldest.
  function automatic bit waits_for(int k, int port, int at);
    int previous;
    int earliest;
    int latest;
    if (!slice_direct(handed[k].slice)[port] || handed[k].at > at - HANDOVER_EARLY)
      return 1'b0;
    if (handed[k].shown >= 0) begin
      departure(handed[k], earliest, latest);
      if (earliest <= at - 1)
        return 1'b0;
    end
    previous = previous_handed(k);
    if (previous < 0)
      return 1'b1;
    if (handed[previous].shown < 0)
      return 1'b0;
    departure(handed[previous], earliest, latest);
    return latest <= at - HANDOVER_EARLY;
  endfunction

  // Edge from which the warp is the oldest of its slice in the top: its handover, or the
  // departure of the slice's previous warp at the latest. -1 while that warp is not seen.
  function automatic int oldest_from(int k);
    int previous;
    int earliest;
    int latest;
    previous = previous_handed(k);
    if (previous < 0)
      return handed[k].at;
    if (handed[previous].shown < 0)
      return -1;
    departure(handed[previous], earliest, latest);
    return latest > handed[k].at ? latest : handed[k].at;
  endfunction

  // MAKE-UPS

  // A warp on a port one cycle before the usual earliest must be a make-up: the slice's
  // previous warp went onto a port, not the link, at the edge of its handover. A previous
  // warp not seen yet can have done so only into the skid register of a port that has
  // stalled since.
  function automatic bit made_up(int k);
    int previous;
    int earliest;
    int latest;
    int at;
    previous = previous_handed(k);
    at       = handed[k].at;
    if (previous < 0)
      return 1'b0;
    if (handed[previous].shown >= 0) begin
      if (on_link(handed[k].slice, handed[previous].port))
        return 1'b0;
      departure(handed[previous], earliest, latest);
      return earliest <= at && at <= latest;
    end
    for (int q = 0; q < 2; q++)
      if (slice_direct(handed[k].slice)[q] && stalled(q, at, cycle - 1))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string made_up_text(int k);
    int previous;
    int earliest;
    int latest;
    previous = previous_handed(k);
    if (previous < 0)
      return ", not a make-up: no earlier warp of the slice is known";
    if (handed[previous].shown < 0)
      return $sformatf(", not a make-up: the slice's previous warp, handed over in cycle %0d, is not on a port yet",
                       handed[previous].at);
    if (on_link(handed[k].slice, handed[previous].port))
      return $sformatf(", not a make-up: the slice's previous warp went on the link and is on port 1 in cycle %0d",
                       handed[previous].shown);
    departure(handed[previous], earliest, latest);
    return $sformatf(", not a make-up: the slice's previous warp went onto port %0d at edge %0d, not %0d",
                     handed[previous].port, latest, handed[k].at);
  endfunction

  // The warp that the port shows first in cycle at, when it left the top directly at the
  // edge after its slice's previous warp; -1 for none.
  function automatic int make_up_on(int port, int at);
    int previous;
    int earliest;
    int latest;
    foreach (handed[k])
      if (handed[k].shown == at && handed[k].port == port && !on_link(handed[k].slice, port)) begin
        previous = previous_handed(k);
        if (previous < 0 || handed[previous].shown < 0)
          return -1;
        departure(handed[previous], earliest, latest);
        return (earliest == at - 2 && latest == at - 2 && !stalled(port, at - 1, at - 1)) ? k : -1;
      end
    return -1;
  endfunction

  // DEPARTURES

  // The top holds two warps of a slice at most, so the warp handed over two before this one
  // has left by the edge at which this one is handed over.
  function automatic void check_held(int older, int newer);
    int earliest;
    int latest;
    departure(handed[older], earliest, latest);
    if (earliest > handed[newer].at)
      fail($sformatf("the top held %0d warps of slice %0d after edge %0d: the oldest, handed over in cycle %0d, left at edge %0d at the earliest",
                     slice_held(handed[newer].slice) + 1, handed[newer].slice, handed[newer].at, handed[older].at, earliest));
  endfunction

  // Two warps of a slice in a row, both seen on a port. They leave the top in the order of
  // their handovers, and a warp that follows one on the link leaves two edges after it at
  // the earliest. A make-up is a warp that left at the edge after the slice's previous one.
  function automatic void check_departures(int older, int newer);
    int older_first;
    int older_last;
    int newer_first;
    int newer_last;
    int slice;
    slice = handed[newer].slice;
    handed[newer].paired = 1'b1;
    departure(handed[older], older_first, older_last);
    departure(handed[newer], newer_first, newer_last);
    if (newer_last <= older_first)
      fail($sformatf("slice %0d: the warp handed over in cycle %0d left the top at edge %0d, before the one handed over in cycle %0d, which left at edge %0d",
                     slice, handed[newer].at, newer_last, handed[older].at, older_first));
    else if (on_link(slice, handed[older].port) && newer_last < older_first + 2)
      fail($sformatf("slice %0d: a warp left the top at edge %0d for port %0d, right after the slice's warp on the link, which left at edge %0d and is on port 1 in cycle %0d",
                     slice, newer_last, handed[newer].port, older_first, handed[older].shown));
    if (older_first == older_last && newer_first == newer_last && newer_first == older_last + 1)
      make_ups++;
  endfunction

  // LINK LAUNCHES

  // The slice's oldest warp at edge at that does not leave at edge at + 1, -1 for none. A
  // departure that a stalled port leaves open does not count.
  function automatic int waiting_at(int slice, int at);
    int previous;
    int earliest;
    int latest;
    foreach (handed[k])
      if (handed[k].slice == slice && handed[k].at <= at) begin
        if (handed[k].shown >= 0) begin
          departure(handed[k], earliest, latest);
          if (earliest < at + 2)
            continue;
        end
        previous = previous_handed(k);
        if (previous >= 0) begin
          if (handed[previous].shown < 0)
            continue;
          departure(handed[previous], earliest, latest);
          if (latest > at)
            continue;
        end
        return k;
      end
    return -1;
  endfunction

  // True when a warp of the link went onto port 1 at the edge.
  function automatic bit link_onto(int at);
    foreach (handed[k])
      if (handed[k].shown == at + 1 && on_link(handed[k].slice, handed[k].port))
        return 1'b1;
    return 1'b0;
  endfunction

  // Slice 2 or 3 when its oldest warp at edge at is the only warp that port 1 can take then,
  // and leaves at edge at + 2, which is the port's pick at that edge; -1 otherwise. Make-ups
  // are not looked at, so the check lets through a little more than the choice does.
  function automatic int lone_head(int at);
    int lone;
    int earliest;
    int latest;
    int waiting;
    lone = -1;
    foreach (PORT1_SLICES[j]) begin
      waiting = waiting_at(PORT1_SLICES[j], at);
      if (waiting >= 0) begin
        if (lone != -1 || PORT1_SLICES[j] < 2 || PORT1_SLICES[j] > 3)
          return -1;
        departure(handed[waiting], earliest, latest);
        if (earliest != at + 2)
          return -1;
        lone = PORT1_SLICES[j];
      end
    end
    return lone;
  endfunction

  // A launch at edge t + 2 is judged by the pins at edge t. Only launches with both ports
  // ready from edge t - 2 are judged, because a stall leaves the other warps' departures open.
  function automatic void check_launch(int k);
    int    launch;
    int    at;
    int    lone;
    int    waiting;
    string reason;
    launch = handed[k].shown - 1 - LINK_EXTRA;
    at     = launch - 2;
    if (at < 3 || !both_ready(at - 2, cycle))
      return;
    launches_judged++;

    // refused warps of slices 2 and 3
    reason = "";
    for (int s = 2; s <= 3 && reason == ""; s++)
      if (refused_log[at][s])
        reason = $sformatf("slice %0d offered a warp at edge %0d that the top did not take", s, at);

    // waiting warps, unless the link's previous warp claims port 1
    if (reason == "" && !link_onto(launch)) begin
      lone = lone_head(at);
      foreach (LAUNCH_STOPS[j]) begin
        waiting = waiting_at(LAUNCH_STOPS[j], at);
        if (reason == "" && waiting >= 0 && (LAUNCH_STOPS[j] != 1 || refused_log[at][1]) && LAUNCH_STOPS[j] != lone)
          reason = $sformatf("a warp of slice %0d, handed over in cycle %0d, waited at edge %0d as its slice's oldest%s, and no warp of the link went onto port 1 at edge %0d",
                             LAUNCH_STOPS[j], handed[waiting].at, at,
                             LAUNCH_STOPS[j] == 1 ? " with a later warp refused" : "", launch);
      end
    end

    if (reason != "")
      fail($sformatf("slice %0d: a warp went on the link at edge %0d (on port 1 in cycle %0d) although %s",
                     handed[k].slice, launch, handed[k].shown, reason));
  endfunction

  // WAIT BOUNDS

  function automatic void check_waits(int k, int port);
    int from;
    int wait_cycles;
    int oldest_wait;
    int slice;
    slice       = handed[k].slice;
    wait_cycles = handed[k].shown - handed[k].at;
    from        = oldest_from(k);
    oldest_wait = (from >= 0) ? handed[k].shown - from : -1;
    if (!handed[k].reported && wait_cycles > WARP_WITHIN && both_ready(handed[k].at + 1, handed[k].shown)) begin
      fail($sformatf("warp of slice %0d on port %0d %0d cycles after its handover in cycle %0d, both ports ready, limit %0d",
                     slice, port, wait_cycles, handed[k].at, WARP_WITHIN));
      handed[k].reported = 1'b1;
    end
    if (!handed[k].reported && oldest_wait > SEND_WITHIN && both_ready(from + 1, handed[k].shown)) begin
      fail($sformatf("warp of slice %0d on port %0d %0d cycles after edge %0d, from which it was the slice's oldest (handed over in cycle %0d), both ports ready, limit %0d",
                     slice, port, oldest_wait, from, handed[k].at, SEND_WITHIN));
      handed[k].reported = 1'b1;
    end
    if (both_ready(handed[k].at + 1, handed[k].shown)) begin
      if (wait_cycles > worst_wait)
        worst_wait = wait_cycles;
      if (wait_cycles > run_worst_wait)
        run_worst_wait = wait_cycles;
    end
    if (from >= 0 && both_ready(from + 1, handed[k].shown)) begin
      if (oldest_wait > worst_oldest_wait)
        worst_oldest_wait = oldest_wait;
      if (oldest_wait > run_worst_oldest_wait)
        run_worst_oldest_wait = oldest_wait;
      if (on_link(slice, port) && oldest_wait > run_worst_link_wait)
        run_worst_link_wait = oldest_wait;
    end
  endfunction

  function automatic void watch_handovers(logic [1:0] valid, logic [1:0] ready, logic [399:0] data [2]);
    int        found [2];
    int        slice;
    int        wait_cycles;
    int        earliest;
    int        at;
    int        older;
    int        newer;
    int        made;
    int        k;
    pin_warp_t warp;

    // first cycle of each warp on a port
    for (int p = 0; p < 2; p++) begin
      found[p] = -1;
      if (!valid[p] || (held_valid[p] && !held_ready[p]))
        continue;
      foreach (handed[j])
        if (found[p] < 0 && handed[j].shown < 0 && handed[j].data == data[p])
          found[p] = j;
      if (found[p] < 0) begin
        fail($sformatf("port %0d shows a warp that no slice handed over, first record %s", p, record_text(data[p][49:0])));
        continue;
      end
      handed[found[p]].shown = cycle;
      handed[found[p]].port  = p;
    end

    for (int p = 0; p < 2; p++) begin
      k = found[p];
      if (k < 0)
        continue;
      slice       = handed[k].slice;
      wait_cycles = cycle - handed[k].at;
      earliest    = HANDOVER_EARLY + (on_link(slice, p) ? LINK_EXTRA : 0);
      if (!slice_ports(slice)[p])
        fail($sformatf("warp of slice %0d handed over in cycle %0d on port %0d, which the slice may not use",
                       slice, handed[k].at, p));
      if (wait_cycles < earliest && !(wait_cycles == earliest - 1 && made_up(k)))
        fail($sformatf("warp of slice %0d on port %0d in cycle %0d, %0d cycles after its handover, earliest %0d%s",
                       slice, p, cycle, wait_cycles, earliest,
                       (wait_cycles == earliest - 1) ? made_up_text(k) : ""));
      check_waits(k, p);
      if (on_link(slice, p))
        check_launch(k);

      // the slice's neighbours in handover order
      older = previous_handed(k);
      if (older >= 0 && handed[older].shown >= 0 && !handed[k].paired)
        check_departures(older, k);
      newer = next_handed(k);
      if (newer >= 0 && handed[newer].shown >= 0 && !handed[newer].paired)
        check_departures(k, newer);
      if (newer >= 0 && slice_held(slice) == 2)
        newer = next_handed(newer);
      if (newer >= 0)
        check_held(k, newer);
    end

    // new handovers, seen on the slices' pins before this edge
    while (pin_handovers.size() > 0) begin
      warp = pin_handovers.pop_front();
      slice = warp.slice;
      if (slice < 0 || slice >= LANES)
        slice = record_slice(warp.data[49:0]);
      handed.push_back('{warp.data, slice, cycle, -1, -1, 1'b0, 1'b0});
      handovers++;
      older = previous_handed(handed.size() - 1);
      if (older >= 0 && slice_held(slice) == 2)
        older = previous_handed(older);
      if (older >= 0 && handed[older].shown >= 0)
        check_held(older, handed.size() - 1);
    end

    // Warps not yet on a port, judged once they are surely late.
    foreach (handed[j])
      if (handed[j].shown < 0 && !handed[j].reported) begin
        at = oldest_from(j);
        if (cycle - handed[j].at > WARP_WITHIN && both_ready(handed[j].at + 1, cycle)) begin
          fail($sformatf("warp of slice %0d handed over in cycle %0d not on a port after %0d cycles, both ports ready, limit %0d",
                         handed[j].slice, handed[j].at, cycle - handed[j].at, WARP_WITHIN));
          handed[j].reported = 1'b1;
        end else if (at >= 0 && cycle - at > SEND_WITHIN && both_ready(at + 1, cycle)) begin
          fail($sformatf("warp of slice %0d handed over in cycle %0d not on a port %0d cycles after edge %0d, from which it was the slice's oldest, both ports ready, limit %0d",
                         handed[j].slice, handed[j].at, cycle - at, at, SEND_WITHIN));
          handed[j].reported = 1'b1;
        end
      end

    // An idle port, and a port that took a make-up, are judged two cycles late, once a warp
    // on the link would be seen. A make-up takes only a place that no first departure wants.
    at = cycle - LINK_EXTRA;
    if (at > 3 && both_ready(at - 2, cycle))
      for (int p = 0; p < 2; p++) begin
        made = valid_log[at][p] ? make_up_on(p, at) : -1;
        if (valid_log[at][p] && made < 0)
          continue;
        k = -1;
        foreach (handed[j])
          if (k < 0 && j != made && waits_for(j, p, at) && !left_other_way(handed[j].slice, p, at))
            k = j;
        if (k >= 0 && made < 0)
          fail($sformatf("port %0d idle in cycle %0d while a warp of slice %0d, handed over in cycle %0d, waited as its slice's oldest (both ports ready)",
                         p, at, handed[k].slice, handed[k].at));
        else if (k >= 0)
          fail($sformatf("port %0d took a make-up of slice %0d in cycle %0d while a warp of slice %0d, handed over in cycle %0d, waited as its slice's oldest (both ports ready)",
                         p, handed[made].slice, at, handed[k].slice, handed[k].at));
      end

    // kept a while after they show, for warps that a low ready holds on the port
    for (int j = handed.size() - 1; j >= 0; j--)
      if ((handed[j].shown >= 0 && cycle - handed[j].shown > 100) || cycle - handed[j].at > 1000)
        handed.delete(j);
  endfunction

  function automatic void watch_stalls(int warps_before [LANES]);
    bit held;
    for (int i = 0; i < LANES; i++) begin
      held = content_on && lane_credits[i] <= 0 && outstanding_on(i) && !req_sample && !pwr_off_ack &&
             ready_log[cycle] == 2'b11;
      if (slice_warps[i] != warps_before[i]) begin
        stall_run[i]      = 0;
        stall_reported[i] = 1'b0;
      end else if (held)
        stall_run[i]++;
      else
        stall_run[i] = 0;
      if (stall_run[i] > run_longest_stall)
        run_longest_stall = stall_run[i];
      if (stall_run[i] >= SHARE_CYCLES && !stall_reported[i]) begin
        fail($sformatf("slice %0d sent no warp for %0d cycles with both ports ready and its lane out of credits, limit %0d",
                       i, stall_run[i], SHARE_CYCLES - 1));
        stall_reported[i] = 1'b1;
      end
    end
  endfunction

  function automatic bit outstanding_on(int slice);
    foreach (expected[slice][k])
      if (expected[slice][k].drop_entry < 0 && !quad_empty(expected[slice][k].data))
        return 1'b1;
    return 1'b0;
  endfunction

  // EDGE

  always @(posedge gclk) begin
    logic [1:0] valid;
    logic [1:0] ready;
    logic [399:0] data [2];
    bit [7:0] waiting;
    bit [7:0] refused;
    int       warps_before [LANES];
    int       slice;
    bit       in_reset;

    // the edge after a pulse between two edges is taken as an edge in reset
    in_reset   = !rst_n || falls != falls_seen;
    falls_seen = falls;
    cycle++;
    cycle_time[cycle % 1024] = $realtime;
    req_sample = pwr_off_req;
    for (int i = 0; i < LANES; i++) begin
      lane_credits[i] = !in_reset ? lane_credits[i] + int'(tile_credit[i]) - int'(tile_valid[i]) : 0;
      waiting[i]      = disp0_ready && disp1_ready && lane_credits[i] <= 0;
    end
    waiting_log.push_back(waiting);
    ready_log.push_back({disp1_ready, disp0_ready});
    valid_log.push_back({disp1_valid, disp0_valid});

    // warps refused at the slices' pins
    refused = '0;
    foreach (pin_refusals[k]) begin
      slice = pin_refusals[k].slice;
      if (slice < 0 || slice >= LANES)
        slice = record_slice(pin_refusals[k].data[49:0]);
      refused[slice] = 1'b1;
    end
    refused_log.push_back(refused);
    pin_refusals.delete();

    if (in_reset) begin
      link_cycle    = -10;
      nonempty_edge = -100;
      handed.delete();
      pin_handovers.delete();
      if (judge && (disp0_valid || disp1_valid))
        fail("dispatch valid while rst_n is low");
      last_reset_cycle = cycle;
      req_seen         = pwr_off_req;
      ack_seen         = 1'b1;
      power_since      = cycle;
    end else if (judge) begin
      valid   = {disp1_valid, disp0_valid};
      ready   = {disp1_ready, disp0_ready};
      data[0] = disp0_data;
      data[1] = disp1_data;

      // A run that asks for the pins fails without them, so that their checks never pass unseen.
      pins_on = pin_watchers == LANES;
      if (pins_required && !pins_on && !pins_missing) begin
        fail($sformatf("the warp pins of %0d slices are watched, not %0d", pin_watchers, LANES));
        pins_missing = 1'b1;
      end
      if (pins_on)
        watch_handovers(valid, ready, data);
      warps_before = slice_warps;

      // The off sequence ends 11 edges after the last edge at which the block was not
      // empty. A taken warp was surely inside at the edge before.
      for (int p = 0; p < 2; p++)
        if (valid[p] && nonempty_edge < cycle - int'(ready[p]))
          nonempty_edge = cycle - int'(ready[p]);
      if (pwr_off_ack && !ack_seen && pwr_off_req && cycle - 1 < nonempty_edge + 11)
        fail($sformatf("pwr_off_ack rose %0d edges after a port last held a warp, expected 11 or more",
                       cycle - 1 - nonempty_edge));

      // ports
      for (int p = 0; p < 2; p++) begin
        if (held_valid[p] && !held_ready[p]) begin
          if (!valid[p])
            fail($sformatf("port %0d dropped valid while not ready", p));
          else if (data[p] != held_data[p])
            fail($sformatf("port %0d changed its warp while not ready", p));
        end
        if (valid[p]) begin
          port_busy[p]++;
          if (ready[p])
            take_warp(p, data[p]);
        end
        if (pwr_off_req && pwr_off_ack && valid[p])
          fail($sformatf("port %0d valid while the slices are off", p));
        held_valid[p] = valid[p];
        held_ready[p] = ready[p];
        held_data[p]  = data[p];
      end
      check_early();
      watch_stalls(warps_before);

      // power steps
      if (pwr_off_req != req_seen || pwr_off_ack != ack_seen) begin
        power_since = cycle;
        if (pwr_off_req != pwr_off_ack)
          window++;
        if (ack_seen && !pwr_off_ack && reload_event >= 0) begin
          draw_settle[reload_event] = $realtime;
          reload_event = -1;
        end
      end
      req_seen = pwr_off_req;
      ack_seen = pwr_off_ack;
      if (pwr_off_req && pwr_off_ack && power_since == cycle)
        close_streams("off sequence finished");

      // quads
      for (int i = 0; i < LANES; i++)
        if (tile_valid[i])
          take_quad(i, tile_first[i], tile_data[320*i +: 320]);
      for (int i = 0; i < LANES; i++)
        skip_empty(i);
    end
    pin_handovers.delete();
  end

  function automatic void promote_summary();
    int fixed;
    int either;
    fixed  = 0;
    either = 0;
    for (int t = 0; t < MAX_TILES; t++)
      if (tile_open[t])
        either++;
      else if (tile_options[t] != 2'b00)
        fixed++;
    $display("tiles checked with one PROMOTE_EDGES value %0d, with either %0d", fixed, either);
  endfunction

  // STATUS

  // read_time is the cfg_clk edge that saw reg_ack
  function automatic void check_status(logic [31:0] value, real read_time);
    int  oldest;
    int  low;
    int  high;
    bit  stable;
    oldest = cycle - int'(($realtime - read_time) / period) - STATUS_AGE - STATUS_LAG;
    if (value[15:3] != '0)
      fail($sformatf("STATUS reserved bits read %h", value));
    if (last_reset_cycle >= oldest - 1)
      return;

    low  = 0;
    high = 0;
    foreach (drop_log[k]) begin
      if ((drop_log[k].state == DROPPED || drop_log[k].state == DROPPED_LATE) && drop_log[k].cycle <= oldest)
        low++;
      if (drop_log[k].state != TAKEN_LATE)
        high++;
    end
    if (low > 65535)
      low = 65535;
    if (high > 65535)
      high = 65535;
    if (int'(value[31:16]) < low || int'(value[31:16]) > high)
      fail($sformatf("DROP_COUNT read %0d, expected %0d to %0d", value[31:16], low, high));

    if (order_cycle >= 0 && order_cycle <= oldest && !value[0])
      fail("ORDER_ERROR reads 0 after a lane started tile t+2 early");
    if (!order_maybe && value[0])
      fail("ORDER_ERROR reads 1 with no ordering fault");
    if (framing_cycle >= 0 && framing_cycle <= oldest && !value[1])
      fail("FRAMING_ERROR reads 0 after a framing fault");
    if (framing_cycle < 0 && value[1])
      fail("FRAMING_ERROR reads 1 with no framing fault");

    stable = power_since <= oldest;
    if (stable && !req_seen && !ack_seen && !value[2])
      fail("SLICES_ON reads 0 while running");
    if (stable && req_seen && ack_seen && value[2])
      fail("SLICES_ON reads 1 while off");
  endfunction

endmodule
