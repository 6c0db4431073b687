// Edge register of one tile lane, with the lane's quad count and tile tag.
module srs_top_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane,
  input  logic         accept,
  input  logic         tile_valid,
  input  logic         tile_first,
  input  logic [319:0] tile_data,
  input  logic         tile_is_new,    // no lane has started this lane's next tile
  input  logic         promote_live,
  input  logic [3:0]   promote_copy,   // PROMOTE_EDGES of each tag's tile
  output logic [1:0]   tag,            // tag of the lane's current tile
  output logic         quad_valid,
  output logic         quad_last,
  output logic [319:0] quad_data,
  output logic [9:0]   quad_pos,
  output logic [1:0]   quad_tag,
  output logic         quad_promote,
  output logic         drop,
  output logic         framing_error
);

  logic [6:0] count;   // index of the next quad unless it starts a tile
  logic [4:0] row;
  logic [1:0] group;
  logic [2:0] column_low;
  logic [1:0] next_tag;
  logic       first_promote;

  // POSITION OF A CONTINUING QUAD
  assign row = count[6:2];
  assign group = count[1:0];
  assign column_low = lane + row[2:0];
  assign next_tag = tag + 2'd1;

  // The lane that opens a tile uses the live word, which is the one the copy takes.
  assign first_promote = tile_is_new ? promote_live : promote_copy[next_tag];

  // QUAD REGISTER
  // The pins only select between values prepared from registers.
  always_ff @(posedge clk) begin
    quad_data <= tile_data;
    quad_pos <= tile_first ? {7'd0, lane} : {row, group, column_low};
    quad_last <= !tile_first && count == 7'd127;
    quad_tag <= tile_first ? next_tag : tag;
    quad_promote <= tile_first ? first_promote : promote_copy[tag];
  end

  // CONTROL
  // The tag starts at 3 so that the first tile after reset gets tag 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      drop <= 1'b0;
      framing_error <= 1'b0;
      count <= 7'd0;
      tag <= 2'd3;
    end else begin
      quad_valid <= tile_valid && accept;
      drop <= tile_valid && !accept;
      framing_error <= tile_valid && (tile_first != (count == 7'd0));
      if (tile_valid) begin
        count <= tile_first ? 7'd1 : count + 7'd1;
      end
      if (tile_valid && tile_first) begin
        tag <= next_tag;
      end
    end
  end

endmodule
