// Invocation select, warp crossbar, double warp buffer and output register of the slice.
module srs_slice_compact #(
  parameter int COMPACT_WIDTH = 4
) (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         merge_valid,
  input  logic [15:0]  remaining,
  input  logic [119:0] coverage,
  input  logic [15:0]  per_sample,
  input  logic [319:0] ids,
  input  logic [9:0]   pos,
  input  logic [1:0]   tag,
  input  logic         last,
  output logic         select_advance,
  output logic         select_done,
  output logic [15:0]  select_keep,
  input  logic         in_valid,
  input  logic         fifo_empty,
  input  logic         compare_valid,
  input  logic         flush,
  input  logic [7:0]   warp_timeout,
  output logic         warp_valid,
  output logic [399:0] warp_data,
  input  logic         warp_ready,
  output logic         idle
);

  localparam int LIMIT = COMPACT_WIDTH + 1;
  localparam int COUNT_BITS = $clog2(COMPACT_WIDTH + 1);

  typedef logic [LIMIT:0] tally_t;   // bit k set for a count of k or more

  function automatic tally_t tally_bit(logic value);
    tally_t result;
    result = '0;
    result[0] = 1'b1;
    result[1] = value;
    return result;
  endfunction

  function automatic tally_t tally_add(tally_t a, tally_t b);
    tally_t result;
    for (int k = 0; k <= LIMIT; k++) begin
      result[k] = 1'b0;
      for (int x = 0; x <= k; x++) begin
        result[k] = result[k] | (a[x] & b[k - x]);
      end
    end
    return result;
  endfunction

  // SELECT: PREFIX COUNTS
  tally_t pair_low [4];
  tally_t pair_high [4];
  tally_t group_total [4];
  tally_t group_base [4];
  tally_t local_below [16];
  tally_t below [16];
  tally_t total;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pair_low[g] = tally_add(tally_bit(remaining[4 * g]), tally_bit(remaining[4 * g + 1]));
      pair_high[g] = tally_add(tally_bit(remaining[4 * g + 2]), tally_bit(remaining[4 * g + 3]));
      group_total[g] = tally_add(pair_low[g], pair_high[g]);
      local_below[4 * g] = tally_bit(1'b0);
      local_below[4 * g + 1] = tally_bit(remaining[4 * g]);
      local_below[4 * g + 2] = pair_low[g];
      local_below[4 * g + 3] = tally_add(pair_low[g], tally_bit(remaining[4 * g + 2]));
    end

    group_base[0] = tally_bit(1'b0);
    group_base[1] = group_total[0];
    group_base[2] = tally_add(group_total[0], group_total[1]);
    group_base[3] = tally_add(group_base[2], group_total[2]);
    total = tally_add(group_base[2], tally_add(group_total[2], group_total[3]));

    for (int i = 0; i < 16; i++) begin
      below[i] = tally_add(group_base[i / 4], local_below[i]);
    end
  end

  // SELECT: SLOTS OF THIS ROUND
  logic [COMPACT_WIDTH-1:0][15:0] slot_select;
  logic                           final_round;
  logic [COUNT_BITS-1:0]          round_count;

  always_comb begin
    for (int j = 0; j < COMPACT_WIDTH; j++) begin
      for (int i = 0; i < 16; i++) begin
        slot_select[j][i] = remaining[i] && below[i][j] && !below[i][j + 1];
      end
    end

    for (int i = 0; i < 16; i++) begin
      select_keep[i] = remaining[i] && below[i][COMPACT_WIDTH];
    end

    final_round = !total[LIMIT];

    round_count = '0;
    for (int k = 1; k <= COMPACT_WIDTH; k++) begin
      if (total[k]) begin
        round_count = COUNT_BITS'(k);
      end
    end
  end

  // SELECT: CANDIDATE RECORDS
  logic [15:0] candidate_coverage [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int t = 0; t < 16; t++) begin
        if (t < i) begin
          candidate_coverage[i][t] = 1'b0;
        end else if (t == i) begin
          candidate_coverage[i][t] = 1'b1;
        end else begin
          candidate_coverage[i][t] = coverage[t * (t - 1) / 2 + i];
        end
      end
    end
  end

  logic [19:0]              pick_id_next [COMPACT_WIDTH];
  logic [15:0]              pick_coverage_next [COMPACT_WIDTH];
  logic [COMPACT_WIDTH-1:0] pick_per_sample_next;

  always_comb begin
    for (int j = 0; j < COMPACT_WIDTH; j++) begin
      pick_id_next[j] = '0;
      pick_coverage_next[j] = '0;
      pick_per_sample_next[j] = 1'b0;
      for (int i = j; i < 16; i++) begin
        pick_id_next[j] = pick_id_next[j] | (ids[20 * i +: 20] & {20{slot_select[j][i]}});
        pick_coverage_next[j] = pick_coverage_next[j] | (candidate_coverage[i] & {16{slot_select[j][i]}});
        pick_per_sample_next[j] = pick_per_sample_next[j] | (per_sample[i] & slot_select[j][i]);
      end
    end
  end

  // PICK REGISTER
  logic                     pick_valid;
  logic                     pick_ready;
  logic [COUNT_BITS-1:0]    pick_count;
  logic                     pick_last;
  logic [9:0]               pick_pos;
  logic [1:0]               pick_tag;
  logic [19:0]              pick_id [COMPACT_WIDTH];
  logic [15:0]              pick_coverage [COMPACT_WIDTH];
  logic [COMPACT_WIDTH-1:0] pick_per_sample;
  logic                     write;

  // The room check sits at the crossbar and uses registered state only. This keeps the ready chain from the
  // select stage back to the FIFO pop short.
  assign pick_ready = !pick_valid || write;
  assign select_advance = merge_valid && pick_ready;
  assign select_done = select_advance && final_round;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_count <= '0;
      pick_last <= 1'b0;
    end else if (pick_ready) begin
      pick_valid <= merge_valid;
      pick_count <= round_count;
      pick_last <= last && final_round;
    end
  end

  always_ff @(posedge gclk) begin
    if (pick_ready) begin
      pick_pos <= pos;
      pick_tag <= tag;
      pick_per_sample <= pick_per_sample_next;
      for (int j = 0; j < COMPACT_WIDTH; j++) begin
        pick_id[j] <= pick_id_next[j];
      end
    end
  end

  // The coverage bits below sample j are always clear in slot j and are not registered.
  for (genvar j = 0; j < COMPACT_WIDTH; j++) begin : g_pick_coverage
    logic [15:j] coverage_upper;

    always_ff @(posedge gclk) begin
      if (pick_ready) begin
        coverage_upper <= pick_coverage_next[j][15:j];
      end
    end

    assign pick_coverage[j] = 16'(coverage_upper) << j;
  end

  // CROSSBAR: ROOM AND FILL
  logic       current;         // buffer taking the next invocation
  logic [2:0] fill;            // invocations in the current buffer
  logic [1:0] closed;
  logic       send_pointer;    // oldest closed buffer
  logic       send;
  logic       room;
  logic       wrote;
  logic [3:0] sum;
  logic       wrap;
  logic [2:0] after_fill;
  logic       after_current;
  logic       pipeline_empty;
  logic       timeout_hit;
  logic       close_open;
  logic [1:0] leaving;
  logic [1:0] available;

  // A closed buffer counts as free in the cycle it moves into an empty output register, which keeps five and six
  // invocations a cycle flowing. Taking warp_ready into this term would put the port into the ready chain.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      leaving[b] = closed[b] && send_pointer == 1'(b) && !warp_valid;
      available[b] = !closed[b] || leaving[b];
    end
  end

  always_comb begin
    room = pick_count == '0 || (available[current] && (available[!current] || 4'(fill) + 4'(pick_count) <= 4'd8));
    write = pick_valid && room;
    wrote = write && pick_count != '0;
    sum = 4'(fill) + (write ? 4'(pick_count) : 4'd0);
    wrap = sum[3];
    after_fill = sum[2:0];
    after_current = current ^ wrap;
    pipeline_empty = !in_valid && fifo_empty && !compare_valid && !merge_valid && !pick_valid;
    close_open = after_fill != '0 && ((write && pick_last) || (!wrote && (timeout_hit || (flush && pipeline_empty))));
    send = closed[send_pointer] && (!warp_valid || warp_ready);
  end

  // CROSSBAR: SLOT SELECT
  // Ring positions 0 to 7 are the current buffer and 8 to 15 the other one.
  logic [15:0][COMPACT_WIDTH-1:0] ring_hit;
  logic [48:0]                    record [COMPACT_WIDTH];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      for (int j = 0; j < COMPACT_WIDTH; j++) begin
        ring_hit[q][j] = write && COUNT_BITS'(j) < pick_count && 5'(q) == 5'(fill) + 5'(j);
      end
    end

    for (int j = 0; j < COMPACT_WIDTH; j++) begin
      record[j] = {pick_tag, pick_per_sample[j], pick_pos, pick_coverage[j], pick_id[j]};
    end
  end

  logic [1:0][7:0] slot_valid;
  logic [1:0][7:0] slot_write;
  logic [48:0]     slot_data [2][8];
  logic [48:0]     slot_data_next [2][8];
  logic [COMPACT_WIDTH-1:0] slot_hit [2][8];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 8; m++) begin
        slot_hit[b][m] = current == 1'(b) ? ring_hit[m] : ring_hit[m + 8];
        slot_write[b][m] = slot_hit[b][m] != '0;
        slot_data_next[b][m] = '0;
        for (int j = 0; j < COMPACT_WIDTH; j++) begin
          slot_data_next[b][m] = slot_data_next[b][m] | (record[j] & {49{slot_hit[b][m][j]}});
        end
      end
    end
  end

  // WARP BUFFERS
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 8; m++) begin
        if (slot_write[b][m]) begin
          slot_data[b][m] <= slot_data_next[b][m];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      current <= 1'b0;
      fill <= '0;
      closed <= '0;
      slot_valid <= '0;
    end else begin
      current <= after_current ^ close_open;
      fill <= close_open ? 3'd0 : after_fill;
      for (int b = 0; b < 2; b++) begin
        closed[b] <= (closed[b] && !(send && send_pointer == 1'(b)))
                     || (wrap && current == 1'(b))
                     || (close_open && after_current == 1'(b));
        slot_valid[b] <= (send && send_pointer == 1'(b)) ? slot_write[b] : slot_valid[b] | slot_write[b];
      end
    end
  end

  // IDLE TIMEOUT
  // A warp closes one cycle after its last quiet cycle because the compare is registered.
  logic [7:0] quiet_cycles;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      timeout_hit <= 1'b0;
    end else begin
      if (wrote || fill == '0) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 8'hFF) begin
        quiet_cycles <= quiet_cycles + 8'd1;
      end
      timeout_hit <= !wrote && fill != '0 && warp_timeout != '0 && 9'(quiet_cycles) + 9'd1 >= 9'(warp_timeout);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      send_pointer <= 1'b0;
    end else if (send) begin
      warp_valid <= 1'b1;
      send_pointer <= !send_pointer;
    end else if (warp_ready) begin
      warp_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (send) begin
      for (int m = 0; m < 8; m++) begin
        warp_data[50 * m +: 50] <= slot_valid[send_pointer][m] ? {1'b1, slot_data[send_pointer][m]} : 50'd0;
      end
    end
  end

  // IDLE
  // Idle is computed from the present state with no quad arriving. It is high only while the slice is empty.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= pipeline_empty && fill == '0 && closed == '0 && (!warp_valid || warp_ready);
    end
  end

  // CHECKS
  for (genvar j = 0; j < COMPACT_WIDTH; j++) begin : g_slot_check
    assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
      (slot_select[j] & (slot_select[j] - 16'd1)) == '0);

    assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
      !merge_valid || (slot_select[j] != '0) == (round_count > COUNT_BITS'(j)));
  end

  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    !select_advance || final_round || round_count == COUNT_BITS'(COMPACT_WIDTH));

  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    !merge_valid || (select_keep == '0) == final_round);

  for (genvar b = 0; b < 2; b++) begin : g_buffer_check
    assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
      leaving[b] || (slot_write[b] & slot_valid[b]) == '0);

    assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
      !(slot_write[b] != '0 && closed[b] && !leaving[b]));
  end

  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    !closed[current] || fill == '0);

  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    !send || slot_valid[send_pointer][0]);

endmodule
