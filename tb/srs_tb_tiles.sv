`timescale 1ns/1ps

module srs_tb_tiles
  import srs_model::*;
(
  input  logic          gclk,
  input  logic          rst_n,
  input  logic          judge,
  input  logic          buffer_rst_n,     // own reset, released up to 16 cycles after rst_n
  output logic [7:0]    tile_valid,
  output logic [7:0]    tile_first,
  output logic [2559:0] tile_data,
  input  logic [7:0]    tile_credit
);

  // CONTROLS, SET BY THE TEST BETWEEN EDGES

  int budget [LANES];        // quads the lane may still send
  int send_percent [LANES];  // chance of sending when a credit is held
  int count_low [LANES];
  int count_high [LANES];
  int end_count [LANES];     // invocations of the tile's last quad, -1 to draw as usual
  int count_cycle [LANES][$];  // invocations of successive quads in turn, empty to draw as usual
  bit order_rule [LANES];    // wait for every lane before starting tile t+2
  bit flip_first [LANES];    // invert tile_first on the next quad, once
  bit promote_hint;          // draw state the quads are built for
  int tile_limit;            // no lane starts this tile or a later one
  int empty_percent;

  // STATE

  int credits [LANES];
  int index [LANES];         // position of the next quad in its tile
  int started [LANES];       // tiles started since reset
  int sent [LANES];          // quads sent over the whole run
  int cycle_next [LANES];    // next entry of count_cycle
  int errors;

  logic [19:0] id_pool [LANES][6];

  // Each lane builds its quads from a generator of its own, restarted with every new load,
  // so that a load gives the same quads whenever the design takes them. Send chances and the
  // idle lanes' noise draw from another generator.
  int              seed;
  int              loads [LANES];
  longint unsigned quad_state [LANES];
  longint unsigned noise_state [LANES];

  int low_edges;
  int high_edges;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < LANES; i++) begin
      loads[i]        = 0;
      quad_state[i]   = stream_start(seed, STREAM_QUADS, i, 0);
      noise_state[i]  = stream_start(seed, STREAM_NOISE, i, 0);
      budget[i]       = 0;
      send_percent[i] = 100;
      count_low[i]    = 1;
      count_high[i]   = 1;
      end_count[i]    = -1;
      order_rule[i]   = 1'b1;
      flip_first[i]   = 1'b0;
      credits[i]      = 0;
      index[i]        = 0;
      started[i]      = 0;
      sent[i]         = 0;
      cycle_next[i]   = 0;
      for (int k = 0; k < 6; k++)
        id_pool[i][k] = 20'(i * 64 + k);
    end
    promote_hint  = 1'b0;
    tile_limit    = 1 << 30;
    empty_percent = 30;
    errors        = 0;
    low_edges     = 0;
    high_edges    = 0;
    tile_valid    = '0;
    tile_first    = '0;
    tile_data     = '0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns tiles: %s", $realtime, text);
  endfunction

  // A new load on the lane: its quads restart from the load's own stream.
  function automatic void new_load(int lane);
    loads[lane]++;
    quad_state[lane] = stream_start(seed, STREAM_QUADS, lane, loads[lane]);
    cycle_next[lane] = 0;
    for (int k = 0; k < 6; k++)
      id_pool[lane][k] = 20'(lane * 64 + k);
  endfunction

  // The lane's quads and noise restart from streams numbered by the caller, whatever
  // loads came before, so that a load gives the same quads in any run.
  function automatic void seed_load(int lane, int number);
    quad_state[lane]  = stream_start(seed, STREAM_QUADS, lane, number);
    noise_state[lane] = stream_start(seed, STREAM_NOISE, lane, number);
    for (int k = 0; k < 6; k++)
      id_pool[lane][k] = 20'(lane * 64 + k);
  endfunction

  function automatic int lane_draw(int lane, int high, int low = 0);
    return draw_range(quad_state[lane], high, low);
  endfunction

  // QUAD BUILDER

  function automatic logic [19:0] fresh_id(int lane);
    logic [19:0] id;
    case (lane_draw(lane, 15))
      0:       id = 20'hFFFFE;
      1:       id = 20'h00000;
      default: id = 20'(draw(quad_state[lane]));
    endcase
    if (id == EMPTY_ID)
      id = 20'h12345;
    return id;
  endfunction

  // Mostly reuse the lane's recent IDs so that samples of neighbouring quads merge.
  function automatic logic [19:0] pick_id(int lane);
    int slot;
    slot = lane_draw(lane, 5);
    if (lane_draw(lane, 9) == 0)
      id_pool[lane][slot] = fresh_id(lane);
    if (lane_draw(lane, 3) == 0)
      return fresh_id(lane);
    return id_pool[lane][slot];
  endfunction

  function automatic quad_t build_quad(int lane, int count, bit promote);
    logic [19:0] id [SAMPLES];
    logic [19:0] ids [SAMPLES];
    int          order [SAMPLES];
    int          units [4];
    logic [19:0] uniform_ids [$];
    quad_t       quad;
    int          swap;
    int          temp;
    int          pixel;
    bit          clash;

    for (int s = 0; s < SAMPLES; s++) begin
      id[s]    = EMPTY_ID;
      order[s] = s;
    end
    for (int s = SAMPLES - 1; s > 0; s--) begin
      swap        = lane_draw(lane, s);
      temp        = order[s];
      order[s]    = order[swap];
      order[swap] = temp;
    end

    if (!promote) begin
      // count distinct IDs, each on at least one sample
      for (int k = 0; k < count; k++) begin
        do begin
          ids[k] = pick_id(lane);
          clash  = 1'b0;
          for (int j = 0; j < k; j++)
            if (ids[j] == ids[k])
              clash = 1'b1;
        end while (clash);
        id[order[k]] = ids[k];
      end
      for (int k = count; k < SAMPLES; k++)
        if (count > 0 && lane_draw(lane, 99) >= empty_percent)
          id[order[k]] = ids[lane_draw(lane, count - 1)];
    end else begin
      // spread the invocations over the pixels
      for (int p = 0; p < 4; p++)
        units[p] = 0;
      for (int u = 0; u < count; u++) begin
        do pixel = lane_draw(lane, 3); while (units[pixel] == 4);
        units[pixel]++;
      end
      for (int p = 0; p < 4; p++) begin
        if (units[p] == 1 && lane_draw(lane, 1) == 0) begin
          // uniform pixel, one quad invocation of its own
          do begin
            ids[0] = pick_id(lane);
            clash  = 1'b0;
            foreach (uniform_ids[j])
              if (uniform_ids[j] == ids[0])
                clash = 1'b1;
          end while (clash);
          uniform_ids.push_back(ids[0]);
          for (int k = 0; k < 4; k++)
            id[4*p+k] = ids[0];
        end else if (units[p] > 0) begin
          // edge pixel with units[p] covered samples, all promoted
          for (int k = 0; k < 4; k++)
            order[k] = k;
          for (int k = 3; k > 0; k--) begin
            swap        = lane_draw(lane, k);
            temp        = order[k];
            order[k]    = order[swap];
            order[swap] = temp;
          end
          for (int k = 0; k < units[p]; k++)
            id[4*p+order[k]] = pick_id(lane);
          if (units[p] == 4 && id[4*p] == id[4*p+1] && id[4*p] == id[4*p+2] && id[4*p] == id[4*p+3])
            id[4*p+1] = (id[4*p] == 20'h00001) ? 20'h00002 : 20'h00001;
        end
      end
      // the other pixels are empty or join a uniform pixel's group
      for (int p = 0; p < 4; p++)
        if (units[p] == 0 && uniform_ids.size() > 0 && lane_draw(lane, 1) == 0) begin
          ids[0] = uniform_ids[lane_draw(lane, uniform_ids.size() - 1)];
          for (int k = 0; k < 4; k++)
            id[4*p+k] = ids[0];
        end
    end

    for (int s = 0; s < SAMPLES; s++)
      quad[20*s +: 20] = id[s];
    if (invocation_count(quad, promote) != count)
      fail($sformatf("quad builder gave %0d invocations, not %0d", invocation_count(quad, promote), count));
    return quad;
  endfunction

  // CREDIT CHECKS

  // No pulse in reset or in the first 16 cycles after rst_n rises. A pulse of rst_n
  // between two edges is seen by no edge, so its fall restarts the count.
  always @(negedge rst_n)
    high_edges = 0;

  always @(posedge gclk) begin
    if (!rst_n) begin
      low_edges  <= low_edges + 1;
      high_edges <= 0;
      if (judge && tile_credit != '0)
        fail($sformatf("tile_credit %b on edge %0d after rst_n fell", tile_credit, low_edges + 1));
    end else begin
      low_edges  <= 0;
      high_edges <= high_edges + 1;
      if (high_edges < 16 && tile_credit != '0)
        fail($sformatf("tile_credit %b in cycle %0d after rst_n rose", tile_credit, high_edges + 1));
    end
  end

  // SENDER

  always @(posedge gclk or negedge buffer_rst_n) begin
    int lowest;
    bit send;
    bit starting;
    int count;

    if (!buffer_rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        credits[i] = 0;
        index[i]   = 0;
        started[i] = 0;
      end
      tile_valid <= '0;
      tile_first <= '0;
    end else begin
      for (int i = 0; i < LANES; i++)
        if (tile_credit[i]) begin
          if (credits[i] >= CREDITS)
            fail($sformatf("lane %0d credit pulse with %0d credits held", i, credits[i]));
          else
            credits[i]++;
        end

      lowest = started[0];
      for (int i = 1; i < LANES; i++)
        if (started[i] < lowest)
          lowest = started[i];

      for (int i = 0; i < LANES; i++) begin
        starting = (index[i] == 0);
        send     = credits[i] > 0 && budget[i] > 0 && draw_range(noise_state[i], 99) < send_percent[i];
        if (starting && started[i] >= tile_limit)
          send = 1'b0;
        if (starting && order_rule[i] && started[i] >= 1 && lowest < started[i])
          send = 1'b0;

        if (send) begin
          count = lane_draw(i, count_high[i], count_low[i]);
          if (count_cycle[i].size() > 0) begin
            count         = count_cycle[i][cycle_next[i]];
            cycle_next[i] = (cycle_next[i] + 1) % count_cycle[i].size();
          end
          if (index[i] == QUADS_PER_TILE - 1 && end_count[i] >= 0)
            count = end_count[i];
          tile_valid[i]           <= 1'b1;
          tile_first[i]           <= starting ^ flip_first[i];
          tile_data[320*i +: 320] <= build_quad(i, count, promote_hint);
          flip_first[i] = 1'b0;
          credits[i]--;
          budget[i]--;
          sent[i]++;
          started[i] += int'(starting);
          index[i]    = (index[i] + 1) % QUADS_PER_TILE;
        end else begin
          // idle lanes carry noise
          tile_valid[i]           <= 1'b0;
          tile_first[i]           <= 1'(draw(noise_state[i]));
          tile_data[320*i +: 320] <= {10{draw(noise_state[i])}};
        end
      end
    end
  end

endmodule
