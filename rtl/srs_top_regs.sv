// Register port on cfg_clk, with the cfg_clk side of the crossings.
module srs_top_regs (
  input  logic        clk,
  input  logic        rst_n,              // cfg_rst_n, synchronised
  input  logic        status_rst_n,       // rst_n, synchronised to cfg_clk
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        draw_request,       // toggle to gclk
  output logic        shadow_promote,
  output logic [7:0]  shadow_timeout,
  input  logic        draw_echo,
  input  logic        reload,
  input  logic        status_toggle,
  input  logic [18:0] status_word,
  output logic        status_ack          // toggle to gclk
);

  localparam logic [3:0] DRAW_STATE_ADDR = 4'h0;
  localparam logic [3:0] STATUS_ADDR = 4'h1;

  logic        promote_edges;
  logic [7:0]  warp_timeout;
  logic        access;
  logic [31:0] read_word;
  logic        draw_echo_sync;
  logic        reload_sync;
  logic        draw_idle;
  logic        draw_changed;
  logic        force_send;
  logic        send;
  logic        status_toggle_sync;
  logic [18:0] status_copy;
  logic        unused_wdata;

  // REGISTER PORT
  // A request still high in the ack cycle is a new one and is taken a cycle later.
  assign access = reg_req && !reg_ack;

  always_comb begin
    case (reg_addr)
      DRAW_STATE_ADDR: read_word = {16'd0, warp_timeout, 7'd0, promote_edges};
      STATUS_ADDR: read_word = {status_copy[18:3], 13'd0, status_copy[2:0]};
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      promote_edges <= 1'b0;
      warp_timeout <= 8'd0;
    end else begin
      reg_ack <= access;
      if (access && reg_we && reg_addr == DRAW_STATE_ADDR) begin
        promote_edges <= reg_wdata[0];
        warp_timeout <= reg_wdata[15:8];
      end
    end
  end

  assign unused_wdata = ^{reg_wdata[31:16], reg_wdata[7:1]};

  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_word;
    end
  end

  // DRAW STATE OUT
  // The echo synchroniser runs through cfg_rst_n so that idle always
  // compares against the echo that gclk really sends.
  srs_sync u_echo_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (draw_echo),
    .q     (draw_echo_sync)
  );

  srs_sync u_reload_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reload),
    .q     (reload_sync)
  );

  assign draw_idle = draw_echo_sync == draw_request;
  assign draw_changed = {warp_timeout, promote_edges} != {shadow_timeout, shadow_promote};
  assign send = draw_idle && (draw_changed || force_send || reload_sync);

  // The shadow moves only together with the toggle, never in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_request <= 1'b0;
      force_send <= 1'b1;
    end else if (send) begin
      draw_request <= !draw_request;
      force_send <= 1'b0;
      shadow_promote <= promote_edges;
      shadow_timeout <= warp_timeout;
    end
  end

  // STATUS IN
  // This side is reset by rst_n, like the status it copies, and keeps
  // running through cfg_rst_n.
  srs_sync u_status_sync (
    .clk   (clk),
    .rst_n (status_rst_n),
    .d     (status_toggle),
    .q     (status_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      status_ack <= 1'b0;
      status_copy <= 19'd0;
    end else begin
      status_ack <= status_toggle_sync;
      if (status_toggle_sync != status_ack) begin
        status_copy <= status_word;
      end
    end
  end

endmodule
