// Tile order, draw-state copies and error counters shared by the eight lanes.
module srs_top_tiles (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      tile_valid,
  input  logic [7:0]      tile_first,
  input  logic [7:0][1:0] lane_tag,
  input  logic            promote_live,
  input  logic [7:0]      drop,
  input  logic [7:0]      framing_event,
  output logic [7:0]      tile_is_new,
  output logic [3:0]      promote_copy,
  output logic            order_error,
  output logic            framing_error,
  output logic [15:0]     drop_count
);

  logic [1:0]  newest;          // tag of the newest tile any lane has started
  logic [1:0]  next_tag;
  logic [7:0]  start;
  logic [7:0]  start_new;
  logic        any_new;
  logic [7:0]  start_q;
  logic [7:0]  start_new_q;
  logic [7:0]  behind_q;
  logic        order_event;
  logic [3:0]  drop_number;
  logic [3:0]  drop_number_q;
  logic [16:0] drop_sum;

  // TILE STARTS
  assign next_tag = newest + 2'd1;
  assign start = tile_valid & tile_first;
  assign start_new = start & tile_is_new;
  assign any_new = |start_new;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign tile_is_new[lane] = lane_tag[lane] == newest;
  end

  // DRAW-STATE COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 2'd3;
      promote_copy <= 4'd0;
    end else if (any_new) begin
      newest <= next_tag;
      promote_copy[next_tag] <= promote_live;
    end
  end

  // ORDER CHECK
  // A lane that starts the newest tile in the same cycle is not counted as behind.
  assign order_event = |start_new_q && |(behind_q & ~start_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 8'd0;
      start_new_q <= 8'd0;
      behind_q <= 8'd0;
      order_error <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      start_q <= start;
      start_new_q <= start_new;
      behind_q <= ~tile_is_new;
      order_error <= order_error || order_event;
      framing_error <= framing_error || |framing_event;
    end
  end

  // DROP COUNT
  always_comb begin
    drop_number = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      drop_number = drop_number + {3'd0, drop[lane]};
    end
  end

  // The number of drops is registered before the add to keep the path short.
  assign drop_sum = {1'b0, drop_count} + {13'd0, drop_number_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_number_q <= 4'd0;
      drop_count <= 16'd0;
    end else begin
      drop_number_q <= drop_number;
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

endmodule
