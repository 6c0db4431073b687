// Gclk side of the register crossings: draw state in, status out.
module srs_top_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        draw_request,       // toggle from cfg_clk
  input  logic        shadow_promote,
  input  logic [7:0]  shadow_timeout,
  output logic        draw_echo,
  output logic        reload,             // level to cfg_clk
  output logic        promote_edges,
  output logic [7:0]  warp_timeout,
  input  logic [18:0] status_live,
  output logic        status_toggle,
  output logic [18:0] status_word,
  input  logic        status_ack          // toggle from cfg_clk
);

  logic draw_request_sync;
  logic draw_arrived;
  logic status_ack_sync;

  // DRAW STATE IN
  // The request synchroniser and its echo run through rst_n. A reset then
  // never makes this side take a shadow word that is not held, and a
  // transfer cut short by the reset is repeated because reload stays high.
  srs_sync u_draw_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (draw_request),
    .q     (draw_request_sync)
  );

  always_ff @(posedge clk) begin
    draw_echo <= draw_request_sync;
  end

  assign draw_arrived = draw_request_sync != draw_echo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_edges <= 1'b0;
      warp_timeout <= 8'd0;
      reload <= 1'b1;
    end else if (draw_arrived) begin
      promote_edges <= shadow_promote;
      warp_timeout <= shadow_timeout;
      reload <= 1'b0;
    end
  end

  // STATUS OUT
  srs_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
      status_word <= 19'd0;
    end else if (status_ack_sync == status_toggle) begin
      status_toggle <= !status_toggle;
      status_word <= status_live;
    end
  end

endmodule
