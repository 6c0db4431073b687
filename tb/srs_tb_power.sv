`timescale 1ns/1ps

module srs_tb_power (
  input  logic gclk,
  input  logic rst_n,
  input  logic judge,
  output logic pwr_off_req,
  input  logic pwr_off_ack
);

  localparam int ACK_LIMIT = 65;   // 64 cycles, plus the edge that first sees the request

  bit   long_drain;                // the off sequence may have a long drain to wait for
  int   errors;
  int   mismatch;                  // cycles with the acknowledge behind the request
  int   limit;
  logic req_before;
  logic ack_before;
  int   fall_edges;                // edges since rst_n fell, 0 once the off state is seen
  logic ack_at_fall;
  bit   fall_judged;

  initial begin
    pwr_off_req = 1'b1;
    long_drain  = 1'b1;
    errors      = 0;
    mismatch    = 0;
    limit       = ACK_LIMIT;
    req_before  = 1'b1;
    ack_before  = 1'b1;
    fall_edges  = 0;
    ack_at_fall = 1'b1;
    fall_judged = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns power: %s", $realtime, text);
  endfunction

  // CONTROLLER

  // The request only moves while the acknowledge equals it.
  task automatic request(input logic level, input bit drain_may_be_long = 1'b0);
    int waited;
    waited = 0;
    @(negedge gclk);
    while (pwr_off_ack !== pwr_off_req && waited < 4000) begin
      @(negedge gclk);
      waited++;
    end
    if (waited >= 4000)
      fail("pwr_off_ack never came level with pwr_off_req");
    long_drain  = drain_may_be_long;
    pwr_off_req = level;
  endtask

  task automatic settle(output int cycles);
    cycles = 0;
    @(negedge gclk);
    while (pwr_off_ack !== pwr_off_req && cycles < 4000) begin
      @(negedge gclk);
      cycles++;
    end
  endtask

  // HANDSHAKE CHECKS

  always @(negedge rst_n) begin
    fall_edges  = 0;
    ack_at_fall = pwr_off_ack;
    fall_judged = judge;
  end

  // The sequencer reaches the off state on the third edge after rst_n falls, so the
  // acknowledge is seen high from the fourth edge, and never earlier.
  always @(posedge gclk) begin
    if (!rst_n || (fall_edges > 0 && fall_edges < 4))
      fall_edges = fall_edges + 1;
    if (judge && fall_edges > 0) begin
      if (fall_edges <= 3 && fall_judged && ack_at_fall === 1'b0 && pwr_off_ack !== 1'b0)
        fail($sformatf("pwr_off_ack rose on edge %0d after rst_n fell, before the off state", fall_edges));
      if ((fall_edges == 4 || (fall_edges > 4 && !rst_n)) && pwr_off_ack !== 1'b1)
        fail($sformatf("pwr_off_ack not 1 on edge %0d after rst_n fell", fall_edges));
    end

    if (!rst_n) begin
      mismatch = 0;
      limit    = ACK_LIMIT + 4;   // the on sequence also waits for the reset release
    end else if (judge) begin
      if (pwr_off_ack !== ack_before && ack_before === req_before && (fall_edges == 0 || fall_edges > 4))
        fail($sformatf("pwr_off_ack moved to %b with no change of pwr_off_req", pwr_off_ack));
      if (pwr_off_req !== req_before)
        limit = (pwr_off_req && long_drain) ? 4000 : ACK_LIMIT;
      if (pwr_off_ack !== pwr_off_req) begin
        mismatch++;
        if (mismatch == limit + 1)
          fail($sformatf("pwr_off_ack still %b %0d cycles after pwr_off_req became %b",
                         pwr_off_ack, limit, pwr_off_req));
      end else begin
        mismatch = 0;
      end
    end
    if (rst_n && fall_edges >= 4)
      fall_edges = 0;
    req_before = pwr_off_req;
    ack_before = pwr_off_ack;
  end

endmodule
