// Draws of the bench's dispatch loads on the dispatch merge, many of each kind, with model slices.
`timescale 1ns/1ps

module srs_arbiter_model_tb;

  localparam int WARP = 8;             // invocations in a warp
  localparam int BUFFERED = 2;         // closed warps a slice holds before it stalls its lane
  localparam int SETTLE = 150;         // cycles before a measurement, as in the bench
  localparam int MEASURED = 400;
  localparam real FLOOR = 0.97;
  localparam int SHARE_CYCLES = 20;    // oversubscribed, a slice sends a warp in every span this long

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DESIGN
  logic [7:0]        warp_valid;
  logic [7:0]        warp_ready;
  logic [7:0][399:0] warp_data;
  logic              disp0_valid;
  logic [399:0]      disp0_data;
  logic              disp1_valid;
  logic [399:0]      disp1_data;
  logic              empty;

  srs_top_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .warp_valid  (warp_valid),
    .above_rate  (above_rate),
    .warp_data   (warp_data),
    .warp_ready  (warp_ready),
    .disp0_valid (disp0_valid),
    .disp0_data  (disp0_data),
    .disp0_ready (1'b1),
    .disp1_valid (disp1_valid),
    .disp1_data  (disp1_data),
    .disp1_ready (1'b1),
    .empty       (empty)
  );

  // GENERATORS
  // Each lane draws its quads from its own generator, seeded per draw, and only when
  // its slice takes a quad, so every design sees the same quads on the same draw.
  function automatic int unsigned step(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned state;
    state = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ 32'h27D4EB2F;
    if (state == 0) begin
      state = 1;
    end
    repeat (4) begin
      void'(step(state));
    end
    return state;
  endfunction

  int unsigned draw_state;

  function automatic int range(input int low, input int high);
    return low + int'(step(draw_state) % (high - low + 1));
  endfunction

  // SLICES
  int unsigned lane_state [8];
  int low [8];
  int high [8];
  int start [8];         // cycle of the draw at which the lane starts
  logic [7:0] above_rate;

  // The top counts a slice's warps against its quads; a model slice whose quads give
  // more than four invocations on average is above its rate from the start.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      above_rate[slice] = low[slice] + high[slice] > 8;
    end
  end
  int pending [8];
  int closed [8];
  int sent [8];
  int quads [8];
  int warps_out [8];
  int cycle = 0;
  int draw_cycle = 0;
  logic measuring = 1'b0;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign warp_valid[slice] = closed[slice] > 0;
    assign warp_data[slice] = {368'(0), 16'(sent[slice]), 13'(0), 3'(slice)};
  end

  int handed_at [8][65536];

  always @(posedge clk) begin
    cycle++;
    draw_cycle++;
    if (rst_n) begin
      for (int slice = 0; slice < 8; slice++) begin
        automatic int warps = closed[slice];
        automatic int invocations = pending[slice];
        if (warp_valid[slice] && warp_ready[slice]) begin
          warps--;
          handed_at[slice][sent[slice] % 65536] = cycle;
          sent[slice] <= sent[slice] + 1;
        end
        if (draw_cycle >= start[slice] && warps < BUFFERED) begin
          invocations += low[slice] + int'(step(lane_state[slice]) % (high[slice] - low[slice] + 1));
          if (measuring) begin
            quads[slice]++;
          end
        end
        while (invocations >= WARP) begin
          invocations -= WARP;
          warps++;
        end
        closed[slice] <= warps;
        pending[slice] <= invocations;
      end
    end
  end

  // PORTS
  // The wait runs from the edge at which the slice hands a warp over to the edge
  // after which the warp is on its port.
  int idle [2];
  int worst_wait = 0;

  always @(negedge clk) begin
    if (rst_n && measuring) begin
      automatic logic [1:0] valid = {disp1_valid, disp0_valid};
      automatic logic [1:0][399:0] data = {disp1_data, disp0_data};
      for (int port = 0; port < 2; port++) begin
        if (valid[port]) begin
          automatic int slice = int'(data[port][2:0]);
          automatic int number = int'(data[port][31:16]);
          automatic int waited = cycle - handed_at[slice][number];
          warps_out[slice]++;
          if (waited > worst_wait) begin
            worst_wait = waited;
          end
        end else begin
          idle[port]++;
        end
      end
    end
  end

  // DRAWS
  // The bench's draw functions, on this bench's generator.
  task automatic draw_loads(input logic column_over, input logic every_cycle);
    real total;
    real column;
    real east;
    int top;
    int column_top;
    int east_top;
    logic fits;
    do begin
      total = 0.0;
      column = 0.0;
      east = 0.0;
      top = 0;
      column_top = 0;
      east_top = 0;
      for (int slice = 0; slice < 8; slice++) begin
        low[slice] = range(0, 4);
        high[slice] = range(low[slice], 4);
        total += (low[slice] + high[slice]) / 2.0;
        top += high[slice];
        if (slice == 0 || slice == 4 || slice == 6) begin
          column += (low[slice] + high[slice]) / 2.0;
          column_top += high[slice];
        end
        if (slice == 2 || slice == 3 || slice == 5 || slice == 7) begin
          east += (low[slice] + high[slice]) / 2.0;
          east_top += high[slice];
        end
      end
      if (column_over) begin
        fits = total <= 16.0 && column > 8.0;
      end else if (every_cycle) begin
        fits = top <= 16 && column_top <= 8 && east_top <= 8 && total >= 10.0;
      end else begin
        fits = total <= 16.0 && total >= 10.0 && column <= 8.0 && east <= 8.0;
      end
    end while (!fits);
  endtask

  task automatic draw_full_load(input logic group_over);
    real total;
    int top;
    int column_top;
    int east_top;
    logic fits;
    do begin
      top = 0;
      column_top = 0;
      east_top = 0;
      total = 0.0;
      for (int slice = 0; slice < 8; slice++) begin
        high[slice] = range(0, 4);
        low[slice] = high[slice];
        if (range(0, 2) == 0 && high[slice] > 0) begin
          low[slice] = high[slice] - range(1, high[slice]);
        end
        top += high[slice];
        total += (low[slice] + high[slice]) / 2.0;
        if (slice == 0 || slice == 4 || slice == 6) begin
          column_top += high[slice];
        end
        if (slice == 2 || slice == 3 || slice == 5 || slice == 7) begin
          east_top += high[slice];
        end
      end
      fits = top <= 16 && total >= 12.0 && (!group_over || column_top > 8 || east_top > 8);
    end while (!fits);
  endtask

  // Named loads of the bench: the requirement's cases, the mixed cases and slice 0
  // at six, which is judged on the other slices.
  localparam int NAMED = 8;

  task automatic draw_named(input int index, output logic [7:0] judged);
    int counts [NAMED][8] = '{
      '{4, 0, 4, 0, 4, 0, 4, 0},
      '{0, 0, 4, 4, 0, 4, 0, 4},
      '{4, 4, 0, 0, 0, 4, 0, 4},
      '{4, 0, 4, 4, 3, 0, 1, 0},
      '{6, 0, 0, 0, 4, 0, 4, 0},
      '{4, 4, 1, 1, 1, 1, 1, 1},
      '{4, 0, 0, 4, 0, 0, 0, 0},
      '{1, 1, 1, 1, 1, 1, 1, 1}
    };
    judged = index % NAMED == 4 ? 8'hFE : 8'hFF;
    for (int slice = 0; slice < 8; slice++) begin
      low[slice] = counts[index % NAMED][slice];
      high[slice] = counts[index % NAMED][slice];
    end
    if (index % NAMED == 6) begin
      low[3] = 3;
    end
    if (index % NAMED == 7) begin
      low = '{3, 0, 0, 3, 0, 0, 0, 0};
      high = '{4, 2, 2, 4, 2, 2, 2, 2};
    end
  endtask

  // Above 16 invocations a cycle: the bench's oversubscribed cases in turn.
  task automatic draw_oversubscribed(input int index);
    int counts [5][8] = '{
      '{4, 4, 4, 4, 4, 4, 4, 4},
      '{4, 1, 4, 4, 4, 1, 1, 1},
      '{2, 4, 4, 4, 2, 4, 2, 4},
      '{4, 3, 2, 2, 4, 3, 4, 3},
      '{3, 3, 3, 3, 3, 3, 3, 3}
    };
    for (int slice = 0; slice < 8; slice++) begin
      low[slice] = index % 6 == 5 ? 3 : counts[index % 6][slice];
      high[slice] = index % 6 == 5 ? 4 : counts[index % 6][slice];
    end
  endtask

  // RUN
  string kind;
  int draws;
  int seed;

  function automatic string load_text();
    automatic string text = "";
    for (int slice = 0; slice < 8; slice++) begin
      text = {text, $sformatf(" %0d-%0d", low[slice], high[slice])};
    end
    return text;
  endfunction

  function automatic string rate_text();
    automatic string text = "";
    for (int slice = 0; slice < 8; slice++) begin
      text = {text, $sformatf(" %0.3f", real'(quads[slice]) / MEASURED)};
    end
    return text;
  endfunction

  initial begin
    int kind_number;
    real lowest_all;
    int below;
    int idle0_total;
    int idle0_draws;
    int idle1_total;
    int short_share;
    int worst_all;
    logic [7:0] judged;
    logic ports_full;

    lowest_all = 1.0;
    below = 0;
    idle0_total = 0;
    idle0_draws = 0;
    idle1_total = 0;
    short_share = 0;
    worst_all = 0;
    if (!$value$plusargs("kind=%s", kind)) begin
      kind = "every_cycle";
    end
    if (!$value$plusargs("draws=%d", draws)) begin
      draws = 1000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 11;
    end
    case (kind)
      "every_cycle":    kind_number = 1;
      "on_average":     kind_number = 2;
      "column":         kind_number = 3;
      "full_load":      kind_number = 4;
      "named":          kind_number = 5;
      "oversubscribed": kind_number = 6;
      default: begin
        $display("MODEL FAIL unknown kind %s", kind);
        $finish;
      end
    endcase

    low = '{default: 0};
    high = '{default: 0};
    start = '{default: 0};
    pending = '{default: 0};
    closed = '{default: 0};
    sent = '{default: 0};
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < draws; index++) begin
      real lowest;
      int fewest;
      lowest = 1.0;
      fewest = 1 << 30;
      draw_state = mix(seed, kind_number, index);
      judged = 8'hFF;
      ports_full = 1'b0;
      case (kind_number)
        1: draw_loads(1'b0, 1'b1);
        2: draw_loads(1'b0, 1'b0);
        3: draw_loads(1'b1, 1'b0);
        4: draw_full_load(index % 2 == 0);
        5: draw_named(index, judged);
        default: draw_oversubscribed(index);
      endcase
      for (int slice = 0; slice < 8; slice++) begin
        lane_state[slice] = mix(seed, index, 100 + slice);
        start[slice] = range(0, 7);
      end
      @(negedge clk);
      draw_cycle = 0;
      repeat (SETTLE) @(posedge clk);
      @(negedge clk);
      quads = '{default: 0};
      warps_out = '{default: 0};
      idle = '{default: 0};
      worst_wait = 0;
      measuring = 1'b1;
      repeat (MEASURED) @(negedge clk);
      measuring = 1'b0;

      for (int slice = 0; slice < 8; slice++) begin
        automatic real rate = real'(quads[slice]) / MEASURED;
        if (judged[slice] && rate < lowest) begin
          lowest = rate;
        end
        if (warps_out[slice] < fewest) begin
          fewest = warps_out[slice];
        end
      end
      if (kind_number != 6) begin
        below += lowest < FLOOR;
        if (lowest < lowest_all) begin
          lowest_all = lowest;
        end
      end else begin
        short_share += fewest < MEASURED / SHARE_CYCLES;
      end
      if (kind_number == 3 || kind_number == 6) begin
        idle0_total += idle[0];
        idle0_draws += idle[0] > 0;
      end
      if (kind_number == 6) begin
        idle1_total += idle[1];
      end
      if (worst_wait > worst_all) begin
        worst_all = worst_wait;
      end
      $display("DRAW %s %0d lanes%s rates%s lowest %0.4f idle %0d %0d worst_wait %0d fewest %0d", kind, index, load_text(),
               rate_text(), lowest, idle[0], idle[1], worst_wait, fewest);
    end

    $display("MODEL %s seed %0d draws %0d lowest %0.4f below %0d share %0.4f idle0 %0d in %0d draws idle1 %0d worst_wait %0d short_share %0d",
             kind, seed, draws, lowest_all, below, real'(below) / draws, idle0_total, idle0_draws, idle1_total, worst_all,
             short_share);
    $finish;
  end

endmodule
