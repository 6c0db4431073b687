`timescale 1ns/1ps

module srs_tb_pins
  import srs_model::*;
(
  input logic         gclk,
  input logic         slice_rst_n,
  input logic         warp_valid,
  input logic         warp_ready,
  input logic [399:0] warp_data
);

  int  slice;
  real reported_hold;      // one report for each reset

  initial begin
    slice         = path_number($sformatf("%m"));
    reported_hold = -1.0;
    pin_watchers++;
  end

  // Sampled between edges, so that the slice's own clock gate and the top's ready flops
  // have settled. A warp seen here is handed over at the next edge, or refused at it.
  always @(negedge gclk) begin
    if (reset_watch && slice_rst_n !== 1'b0 && $realtime < reset_hold_until && reported_hold != reset_hold_until) begin
      reported_hold = reset_hold_until;
      pin_errors++;
      $display("BENCH FAIL %0.3f ns slice %0d pins: reset released before the on sequence after rst_n", $realtime, slice);
    end
    if (warp_valid === 1'b1 && warp_ready === 1'b1)
      pin_handovers.push_back('{warp_data, slice});
    else if (warp_valid === 1'b1 && warp_ready === 1'b0)
      pin_refusals.push_back('{warp_data, slice});
  end

endmodule

// Only the slice's ports are read, so the watch stands on the RTL and on the netlists alike.
bind srs_slice srs_tb_pins pins (
  .gclk        (gclk),
  .slice_rst_n (rst_n),
  .warp_valid  (warp_valid),
  .warp_ready  (warp_ready),
  .warp_data   (warp_data)
);
