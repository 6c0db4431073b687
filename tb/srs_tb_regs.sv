`timescale 1ns/1ps

module srs_tb_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        judge,
  output logic        reg_req,
  output logic        reg_we,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [31:0] DRAW_STATE_MASK = 32'h0000_FF01;

  logic [31:0] draw_state;     // what DRAW_STATE must read
  int          errors;
  int          accesses;
  int          writes;         // DRAW_STATE writes since cfg_rst_n
  int          all_writes;     // writes to any address since cfg_rst_n
  bit          busy;
  real         ack_time;       // falling edge after the last reg_ack
  real         ack_edge_time;  // the edge that saw it
  int          pending;        // cycles the current request has been seen
  logic        ack_before;
  int          low_edges;
  int          resets;         // falls of cfg_rst_n, so that a pulse between edges is seen

  initial begin
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    draw_state = '0;
    errors     = 0;
    accesses   = 0;
    writes     = 0;
    all_writes = 0;
    busy       = 1'b0;
    ack_time   = -1.0;
    ack_edge_time = -1.0;
    pending    = 0;
    ack_before = 1'b0;
    low_edges  = 0;
    resets     = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns regs: %s", $realtime, text);
  endfunction

  // REQUESTER

  // Inputs change on the falling edge, away from the sampling edge. A call made right after
  // another returns keeps reg_req high into a new request.
  task automatic access(input bit write, input logic [3:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done);
    int waited;
    int resets_before;
    while (busy)
      @(negedge cfg_clk);
    busy = 1'b1;
    if ($realtime != ack_time)
      @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    done   = 1'b0;
    rdata  = '0;
    waited = 0;
    resets_before = resets;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && cfg_rst_n && resets == resets_before && waited < 200);
    if (resets != resets_before) begin
      // the request went with the reset
    end else if (cfg_rst_n && reg_ack) begin
      done          = 1'b1;
      rdata         = reg_rdata;
      ack_edge_time = $realtime;
      accesses++;
    end else if (cfg_rst_n) begin
      fail($sformatf("no reg_ack for address %0h in 200 cycles", addr));
    end
    @(negedge cfg_clk);
    reg_req  = 1'b0;
    ack_time = $realtime;
    busy     = 1'b0;
  endtask

  task automatic write(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    access(1'b1, addr, data, rdata, done);
  endtask

  task automatic read(input logic [3:0] addr, output logic [31:0] rdata);
    bit done;
    access(1'b0, addr, '0, rdata, done);
  endtask

  // The requester is reset with the port and drops its request.
  always @(negedge cfg_rst_n) begin
    reg_req     = 1'b0;
    draw_state  = '0;
    writes      = 0;
    all_writes  = 0;
    pending     = 0;
    ack_before  = 1'b0;
    resets++;
  end

  // PROTOCOL AND MAP

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      low_edges <= low_edges + 1;
      if (judge && low_edges >= 1 && reg_ack)
        fail("reg_ack high while cfg_rst_n is low");
      pending    = 0;
      ack_before = 1'b0;
    end else begin
      low_edges <= 0;
      if (judge && reg_ack) begin
        if (ack_before)
          fail("reg_ack high for two cycles");
        else if (!reg_req || pending == 0)
          fail("reg_ack without a request seen in an earlier cycle");
        else if (reg_we) begin
          all_writes++;
          if (reg_addr == 4'h0) begin
            draw_state = reg_wdata & DRAW_STATE_MASK;
            writes++;
          end
        end else begin
          case (reg_addr)
            4'h0:    if (reg_rdata !== draw_state)
                       fail($sformatf("DRAW_STATE read %h, expected %h", reg_rdata, draw_state));
            4'h1:    if (reg_rdata[15:3] !== '0)
                       fail($sformatf("STATUS read %h with reserved bits set", reg_rdata));
            default: if (reg_rdata !== '0)
                       fail($sformatf("unmapped address %0h read %h", reg_addr, reg_rdata));
          endcase
        end
      end
      // a request held across reg_ack counts as new
      if (reg_ack)
        pending = 0;
      else if (reg_req)
        pending++;
      else
        pending = 0;
      ack_before = reg_ack;
    end
  end

endmodule
