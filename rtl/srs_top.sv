// Always-on top of the shading-rate selector with its eight slices.
module srs_top (
  input  logic          gclk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic [7:0]    tile_valid,
  input  logic [7:0]    tile_first,
  input  logic [2559:0] tile_data,
  output logic [7:0]    tile_credit,
  output logic          disp0_valid,
  output logic [399:0]  disp0_data,
  input  logic          disp0_ready,
  output logic          disp1_valid,
  output logic [399:0]  disp1_data,
  input  logic          disp1_ready,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          pwr_off_req,
  output logic          pwr_off_ack,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [95:0]   scan_in,
  output logic [95:0]   scan_out
);

  localparam int CLAMP_WIDTH = 413;

  // RESETS
  logic gclk_rst_async_n;
  logic gclk_rst_n;
  logic cfg_rst_async_n;
  logic cfg_rst_sync_n;
  logic cfg_released;
  logic status_rst_n;

  srs_reset_sync u_reset_sync (
    .clk         (gclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (gclk_rst_async_n),
    .rst_sync_n  (gclk_rst_n),
    .released    ()
  );

  srs_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (cfg_rst_async_n),
    .rst_sync_n  (cfg_rst_sync_n),
    .released    (cfg_released)
  );

  // The status copy on cfg_clk belongs to rst_n, not to cfg_rst_n.
  logic unused_status_rst;

  srs_reset_sync u_status_reset_sync (
    .clk         (cfg_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (unused_status_rst),
    .rst_sync_n  (status_rst_n),
    .released    ()
  );

  // reg_ack, tile_credit and the dispatch valids are gated with the asynchronous
  // reset stage, so that they fall with the reset pin and not three edges later.
  logic       reg_ack_q;
  logic [7:0] tile_credit_q;
  logic       disp0_valid_q;
  logic       disp1_valid_q;

  assign reg_ack = reg_ack_q & cfg_rst_async_n;
  assign tile_credit = tile_credit_q & {8{gclk_rst_async_n}};
  assign disp0_valid = disp0_valid_q & gclk_rst_async_n;
  assign disp1_valid = disp1_valid_q & gclk_rst_async_n;

  // REGISTERS AND CROSSINGS
  logic        draw_request;
  logic        shadow_promote;
  logic [7:0]  shadow_timeout;
  logic        draw_echo;
  logic        reload;
  logic        promote_edges;
  logic [7:0]  warp_timeout;
  logic [18:0] status_live;
  logic        status_toggle;
  logic [18:0] status_word;
  logic        status_ack;

  srs_top_regs u_regs (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .status_rst_n   (status_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack_q),
    .reg_rdata      (reg_rdata),
    .draw_request   (draw_request),
    .shadow_promote (shadow_promote),
    .shadow_timeout (shadow_timeout),
    .draw_echo      (draw_echo),
    .reload         (reload),
    .status_toggle  (status_toggle),
    .status_word    (status_word),
    .status_ack     (status_ack)
  );

  srs_top_bridge u_bridge (
    .clk            (gclk),
    .rst_n          (gclk_rst_n),
    .draw_request   (draw_request),
    .shadow_promote (shadow_promote),
    .shadow_timeout (shadow_timeout),
    .draw_echo      (draw_echo),
    .reload         (reload),
    .promote_edges  (promote_edges),
    .warp_timeout   (warp_timeout),
    .status_live    (status_live),
    .status_toggle  (status_toggle),
    .status_word    (status_word),
    .status_ack     (status_ack)
  );

  // POWER SEQUENCER
  logic accept;
  logic flush;
  logic clamp_open;
  logic slice_rst_n;
  logic clock_enable;
  logic drained;

  // A cfg_clk side in reset holds DRAW_STATE at 0, as the gclk copy is after rst_n,
  // so the on sequence does not wait for its reload.
  logic cfg_running;
  logic draw_state_loaded;

  srs_sync #(.RESET_VALUE(1'b1)) u_cfg_running_sync (
    .clk   (gclk),
    .rst_n (gclk_rst_n),
    .d     (cfg_released),
    .q     (cfg_running)
  );

  assign draw_state_loaded = !reload || !cfg_running;

  srs_top_power u_power (
    .clk               (gclk),
    .rst_n             (gclk_rst_n),
    .pwr_off_req       (pwr_off_req),
    .draw_state_loaded (draw_state_loaded),
    .drained           (drained),
    .accept            (accept),
    .flush             (flush),
    .clamp_open        (clamp_open),
    .slice_rst_n       (slice_rst_n),
    .clock_enable      (clock_enable),
    .pwr_off_ack       (pwr_off_ack)
  );

  // SLICE CLOCK
  logic slice_clk;

  srs_clock_gate u_slice_clock_gate (
    .clk       (gclk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (slice_clk)
  );

  // EDGE REGISTERS
  logic [7:0]          tile_is_new;
  logic [3:0]          promote_copy;
  logic [7:0][1:0]     lane_tag;
  logic [7:0]          quad_valid;
  logic [7:0]          quad_last;
  logic [7:0][319:0]   quad_data;
  logic [7:0][9:0]     quad_pos;
  logic [7:0][1:0]     quad_tag;
  logic [7:0]          quad_promote;
  logic [7:0]          drop;
  logic [7:0]          framing_event;
  logic                order_error;
  logic                framing_error;
  logic [15:0]         drop_count;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    srs_top_edge u_edge (
      .clk           (gclk),
      .rst_n         (gclk_rst_n),
      .lane          (3'(lane)),
      .accept        (accept),
      .tile_valid    (tile_valid[lane]),
      .tile_first    (tile_first[lane]),
      .tile_data     (tile_data[320*lane +: 320]),
      .tile_is_new   (tile_is_new[lane]),
      .promote_live  (promote_edges),
      .promote_copy  (promote_copy),
      .tag           (lane_tag[lane]),
      .quad_valid    (quad_valid[lane]),
      .quad_last     (quad_last[lane]),
      .quad_data     (quad_data[lane]),
      .quad_pos      (quad_pos[lane]),
      .quad_tag      (quad_tag[lane]),
      .quad_promote  (quad_promote[lane]),
      .drop          (drop[lane]),
      .framing_error (framing_event[lane])
    );
  end

  srs_top_tiles u_tiles (
    .clk           (gclk),
    .rst_n         (gclk_rst_n),
    .tile_valid    (tile_valid),
    .tile_first    (tile_first),
    .lane_tag      (lane_tag),
    .promote_live  (promote_edges),
    .drop          (drop),
    .framing_event (framing_event),
    .tile_is_new   (tile_is_new),
    .promote_copy  (promote_copy),
    .order_error   (order_error),
    .framing_error (framing_error),
    .drop_count    (drop_count)
  );

  assign status_live = {drop_count, accept, framing_error, order_error};

  // SLICES AND CLAMPS
  logic                clamp_enable;
  logic                slice_reset_n;
  logic [7:0]          warp_ready;
  logic [7:0]          pop;
  logic [7:0]          warp_valid;
  logic [7:0][399:0]   warp_data;
  logic [7:0]          slice_idle;
  logic [7:0]          above_rate;
  logic [7:0]          warp_taken;

  assign clamp_enable = clamp_open | test_mode;
  // The slices also enter reset with the reset pin, through the synchroniser's
  // asynchronous stage, so they never run on the sequencer's state before it is reset.
  assign slice_reset_n = (slice_rst_n & gclk_rst_async_n) | test_mode;

  // CHECKS
  // Checked only once both reset stages have released, so that a random start
  // before the first reset trips nothing.
  ack_only_when_off: assert property (@(posedge gclk) disable iff (gclk_rst_async_n !== 1'b1 || gclk_rst_n !== 1'b1)
    pwr_off_ack |-> !clamp_open && !accept);

  accept_with_clamps: assert property (@(posedge gclk) disable iff (gclk_rst_async_n !== 1'b1 || gclk_rst_n !== 1'b1)
    accept |-> clamp_open && slice_rst_n && clock_enable);

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic                   raw_pop;
    logic                   raw_warp_valid;
    logic [399:0]           raw_warp_data;
    logic                   raw_idle;
    logic [9:0]             raw_scan_out;
    logic [CLAMP_WIDTH-1:0] raw_outputs;
    logic [CLAMP_WIDTH-1:0] clamped_outputs;

    srs_slice u_slice (
      .gclk         (slice_clk),
      .rst_n        (slice_reset_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[10*slice +: 10]),
      .scan_out     (raw_scan_out),
      .in_valid     (quad_valid[slice]),
      .in_last      (quad_last[slice]),
      .in_data      (quad_data[slice]),
      .in_pos       (quad_pos[slice]),
      .in_tag       (quad_tag[slice]),
      .in_promote   (quad_promote[slice]),
      .in_pop       (raw_pop),
      .warp_valid   (raw_warp_valid),
      .warp_data    (raw_warp_data),
      .warp_ready   (warp_ready[slice]),
      .flush        (flush),
      .warp_timeout (warp_timeout),
      .idle         (raw_idle)
    );

    assign raw_outputs = {raw_scan_out, raw_idle, raw_warp_data, raw_warp_valid, raw_pop};

    srs_clamp #(.WIDTH(CLAMP_WIDTH)) u_clamp (
      .data_in  (raw_outputs),
      .enable   (clamp_enable),
      .data_out (clamped_outputs)
    );

    assign pop[slice] = clamped_outputs[0];
    assign warp_valid[slice] = clamped_outputs[1];
    assign warp_data[slice] = clamped_outputs[401:2];
    assign slice_idle[slice] = clamped_outputs[402];
    assign scan_out[10*slice +: 10] = clamped_outputs[412:403];
  end

  // The top's own chains are stitched in the layout.
  logic unused_scan;
  assign unused_scan = ^scan_in[95:80];
  assign scan_out[95:80] = 16'd0;

  // CREDITS
  srs_top_credit u_credit (
    .clk         (gclk),
    .rst_n       (gclk_rst_n),
    .drop        (drop),
    .pop         (pop),
    .handed      (warp_taken),
    .tile_credit (tile_credit_q),
    .above_rate  (above_rate)
  );

  // DISPATCH PORTS
  logic dispatch_empty;

  srs_top_dispatch u_dispatch (
    .clk         (gclk),
    .rst_n       (gclk_rst_n),
    .test_mode   (test_mode),
    .warp_valid  (warp_valid),
    .above_rate  (above_rate),
    .warp_data   (warp_data),
    .warp_ready  (warp_ready),
    .disp0_valid (disp0_valid_q),
    .disp0_data  (disp0_data),
    .disp0_ready (disp0_ready),
    .disp1_valid (disp1_valid_q),
    .disp1_data  (disp1_data),
    .disp1_ready (disp1_ready),
    .empty       (dispatch_empty),
    .taken       (warp_taken)
  );

  // DRAIN
  assign drained = !(|quad_valid) && &slice_idle && dispatch_empty;

endmodule
