// Credit queues that return quad credits to the tile buffer.
module srs_top_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] drop,
  input  logic [7:0] pop,
  input  logic [7:0] handed,        // the top took a warp of the slice at the last edge
  output logic [7:0] tile_credit,
  output logic [7:0] above_rate     // the slice closes more than a warp for every two quads
);

  // Each warp adds two and each pop takes one, so the count stays near zero at four
  // invocations a quad, climbs at more and rests at zero at fewer. Its ceiling lets a
  // slice that drops back below four lose the flag within about 16 quads.
  localparam logic [3:0] ABOVE = 4'd8;

  // The synchronised reset is released on the fourth edge after rst_n rises.
  // A grant at a count of 11 puts the first pulse on the pins after edge 17,
  // one edge later than the 16 quiet cycles need, to cover a rise of rst_n
  // right at an edge.
  localparam logic [3:0] GRANT_COUNT = 4'd11;

  logic [3:0] wait_count;
  logic       granted;
  logic       grant;

  // INITIAL GRANT
  assign grant = !granted && wait_count == GRANT_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 4'd0;
      granted <= 1'b0;
    end else if (grant) begin
      granted <= 1'b1;
    end else if (!granted) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // PENDING CREDITS PER LANE
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [4:0] pending;
    logic [4:0] pending_next;
    logic       sending;
    logic [3:0] excess;
    logic [4:0] excess_next;

    assign sending = pending != 5'd0;
    assign excess_next = {1'b0, excess} + {3'd0, handed[lane], 1'b0} - {4'd0, pop[lane]};
    assign pending_next = pending + {4'd0, drop[lane]} + {4'd0, pop[lane]} + (grant ? 5'd9 : 5'd0) - {4'd0, sending};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 5'd0;
        tile_credit[lane] <= 1'b0;
        excess <= 4'd0;
        above_rate[lane] <= 1'b0;
      end else begin
        pending <= pending_next;
        tile_credit[lane] <= sending;
        if (excess == 4'd0 && pop[lane] && !handed[lane]) begin
          excess <= 4'd0;
        end else if (excess_next[4]) begin
          excess <= 4'd15;
        end else begin
          excess <= excess_next[3:0];
        end
        above_rate[lane] <= excess >= ABOVE;
      end
    end
  end

endmodule
