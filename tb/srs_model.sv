`timescale 1ns/1ps

package srs_model;

  localparam int LANES          = 8;
  localparam int SAMPLES        = 16;
  localparam int QUADS_PER_TILE = 128;
  localparam int WARP_SLOTS     = 8;
  localparam int CREDITS        = 9;

  localparam logic [19:0] EMPTY_ID = 20'hFFFFF;

  typedef logic [319:0] quad_t;
  typedef logic [49:0]  record_t;

  // RECORD FIELDS

  function automatic logic [19:0] record_id(record_t record);
    return record[19:0];
  endfunction

  function automatic logic [15:0] record_coverage(record_t record);
    return record[35:20];
  endfunction

  function automatic logic [4:0] record_row(record_t record);
    return record[45:41];
  endfunction

  function automatic logic [4:0] record_column(record_t record);
    return record[40:36];
  endfunction

  function automatic logic record_per_sample(record_t record);
    return record[46];
  endfunction

  function automatic logic [1:0] record_tag(record_t record);
    return record[48:47];
  endfunction

  function automatic logic record_valid(record_t record);
    return record[49];
  endfunction

  // LANES, SLICES AND PORTS

  // Position of a lane's quad, counted from 0 at the lane's first quad of the tile.
  function automatic logic [9:0] quad_position(int lane, int index);
    int row;
    int group;
    int column;
    row    = index / 4;
    group  = index % 4;
    column = 8 * group + ((lane + row) % 8);
    return {row[4:0], column[4:0]};
  endfunction

  // Lane i covers the columns with column mod 8 == (i + row) mod 8.
  function automatic int record_slice(record_t record);
    int row;
    int column;
    row    = int'(record_row(record));
    column = int'(record_column(record));
    return ((column % 8) - (row % 8) + 8) % 8;
  endfunction

  // Ports a slice's warps may leave on, bit p for port p. Slices 4 and 6 reach port 1
  // by the link only.
  function automatic logic [1:0] slice_ports(int slice);
    case (slice)
      0:       return 2'b01;
      2, 3:    return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  // Ports that take a slice's warp directly, with no link between.
  function automatic logic [1:0] slice_direct(int slice);
    case (slice)
      0, 4, 6: return 2'b01;
      2, 3:    return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic bit slice_shared(int slice);
    return slice_ports(slice) == 2'b11;
  endfunction

  function automatic bit on_link(int slice, int port);
    return port == 1 && !slice_direct(slice)[1];
  endfunction

  // Warps of the slice that the top holds at most.
  function automatic int slice_held(int slice);
    return slice >= 6 ? 2 : 1;
  endfunction

  // The slice that shares one way out with this one, -1 for none.
  function automatic int slice_partner(int slice);
    case (slice)
      4:       return 6;
      6:       return 4;
      5:       return 7;
      7:       return 5;
      default: return -1;
    endcase
  endfunction

  // DISPATCH TIMING

  localparam int LATENCY_DIRECT = 15;   // quad on the pins to its last warp on the port
  localparam int LATENCY_LINK   = 17;
  localparam int HANDOVER_EARLY = 3;    // handover edge to the first cycle on a port
  localparam int LINK_EXTRA     = 2;
  localparam int SEND_WITHIN    = 13;   // to the port from the edge at which the warp became its slice's oldest
  localparam int WARP_WITHIN    = 26;   // handover to the port
  localparam int SHARE_CYCLES   = SEND_WITHIN + 4;   // a slice sends a warp in every span this long, oversubscribed

  // INVOCATIONS

  // Records of one quad, ordered by leader (lowest sample index).
  function automatic void make_records(input quad_t quad, input logic promote,
                                       input logic [9:0] position, input logic [1:0] tag,
                                       output record_t records [SAMPLES], output int count);
    logic [19:0] id [SAMPLES];
    logic        edge_pixel [4];
    logic        promoted [SAMPLES];
    logic        taken [SAMPLES];
    logic [15:0] coverage;

    for (int s = 0; s < SAMPLES; s++) begin
      id[s]      = quad[20*s +: 20];
      taken[s]   = 1'b0;
      records[s] = '0;
    end

    for (int p = 0; p < 4; p++)
      edge_pixel[p] = !(id[4*p] == id[4*p+1] && id[4*p] == id[4*p+2] && id[4*p] == id[4*p+3]);

    for (int s = 0; s < SAMPLES; s++)
      promoted[s] = promote && edge_pixel[s/4] && id[s] != EMPTY_ID;

    count = 0;
    for (int s = 0; s < SAMPLES; s++) begin
      if (id[s] == EMPTY_ID || taken[s])
        continue;
      coverage = '0;
      if (promoted[s]) begin
        coverage[s] = 1'b1;
        taken[s]    = 1'b1;
      end else begin
        for (int t = s; t < SAMPLES; t++)
          if (!promoted[t] && id[t] == id[s]) begin
            coverage[t] = 1'b1;
            taken[t]    = 1'b1;
          end
      end
      records[count] = {1'b1, tag, promoted[s], position, coverage, id[s]};
      count++;
    end
  endfunction

  function automatic int invocation_count(quad_t quad, logic promote);
    record_t records [SAMPLES];
    int      count;
    make_records(quad, promote, 10'd0, 2'd0, records, count);
    return count;
  endfunction

  // STIMULUS GENERATORS

  // Every stream of the bench's stimulus has a generator of its own, seeded from the run's
  // seed, the stream and its number. The design's timing then moves no draw of another stream.
  localparam int STREAM_QUADS = 1;
  localparam int STREAM_NOISE = 2;
  localparam int STREAM_READY = 3;
  localparam int STREAM_LOADS = 4;

  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned stream_start(int seed, int stream, int number, int load);
    return mix64(mix64(mix64(64'(unsigned'(seed)) + 64'h9E3779B97F4A7C15 * 64'(stream)) ^ 64'(number)) ^
                 (64'(load) << 32));
  endfunction

  function automatic int unsigned draw(inout longint unsigned state);
    longint unsigned value;
    state += 64'h9E3779B97F4A7C15;
    value = mix64(state);
    return value[63:32];
  endfunction

  // Same argument order as $urandom_range.
  function automatic int draw_range(inout longint unsigned state, input int high, input int low = 0);
    int span;
    if (high < low) begin
      span = high;
      high = low;
      low  = span;
    end
    span = high - low + 1;
    return low + int'(draw(state) % unsigned'(span));
  endfunction

  // SLICE PINS

  // Warps handed over at the slices' pins, filled between edges and read by the scoreboard
  // at the next gclk edge.
  typedef struct {
    logic [399:0] data;
    int           slice;
  } pin_warp_t;

  pin_warp_t pin_handovers [$];
  pin_warp_t pin_refusals [$];      // offered with ready low, so still in the slice
  int        pin_watchers = 0;

  // The bench sets these from its own rst_n. A slice's reset must hold from the fall of
  // rst_n until reset_hold_until, which lies before the on sequence can release it.
  bit        reset_watch = 1'b0;
  real       reset_hold_until = 0.0;
  int        pin_errors = 0;

  // Slice number from an instance path: the last number in it.
  function automatic int path_number(string path);
    int value;
    int scale;
    bit found;
    value = 0;
    scale = 1;
    found = 1'b0;
    for (int k = path.len() - 1; k >= 0; k--) begin
      if (path[k] >= "0" && path[k] <= "9") begin
        value += scale * int'(path[k] - "0");
        scale *= 10;
        found = 1'b1;
      end else if (found)
        return value;
    end
    return found ? value : -1;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("v%0d tag%0d ps%0d row%0d col%0d cov%04h id%05h",
                     record_valid(record), record_tag(record), record_per_sample(record),
                     record_row(record), record_column(record), record_coverage(record),
                     record_id(record));
  endfunction

endpackage
