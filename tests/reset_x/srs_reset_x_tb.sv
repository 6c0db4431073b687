// Four-state testbench that every control output of srs_top is known after reset.
`timescale 1ns/1ps

module srs_reset_x_tb;

  localparam real PERIOD = 0.8889;
  localparam int  RESET_CYCLES = 8;     // cfg_clk cycles, both resets
  localparam int  CHECK_CYCLES = 400;   // gclk cycles after release

  // CLOCKS
  logic gclk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PERIOD / 2.0) gclk = !gclk;

  initial begin
    #1.37;
    forever #2.0 cfg_clk = !cfg_clk;
  end

  // DESIGN
  // Every input but the resets is held at 0 from time 0, and every register
  // starts unknown.
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [7:0]    tile_valid = '0;
  logic [7:0]    tile_first = '0;
  logic [2559:0] tile_data = '0;
  logic [7:0]    tile_credit;
  logic          disp0_valid;
  logic [399:0]  disp0_data;
  logic          disp0_ready = 1'b0;
  logic          disp1_valid;
  logic [399:0]  disp1_data;
  logic          disp1_ready = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [3:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          pwr_off_req = 1'b0;
  logic          pwr_off_ack;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [95:0]   scan_in = '0;
  logic [95:0]   scan_out;

  srs_top dut (.*);

  // CHECKS
  // Data outputs count only while their valid is high.
  int  errors;
  int  gclk_checks;
  int  cfg_checks;
  bit  gclk_released;
  bit  cfg_released;
  int  acks_low;            // pwr_off_ack seen low, so the slices came up

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("RESET-X FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge gclk) begin
    if (gclk_released) begin
      gclk_checks++;
      if ($isunknown({tile_credit, disp0_valid, disp1_valid, pwr_off_ack}))
        fail($sformatf("tile_credit %b disp0_valid %b disp1_valid %b pwr_off_ack %b",
                       tile_credit, disp0_valid, disp1_valid, pwr_off_ack));
      if (disp0_valid === 1'b1 && $isunknown(disp0_data))
        fail("disp0_data unknown while disp0_valid is high");
      if (disp1_valid === 1'b1 && $isunknown(disp1_data))
        fail("disp1_data unknown while disp1_valid is high");
      if (pwr_off_ack === 1'b0)
        acks_low++;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_released) begin
      cfg_checks++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack is high");
    end
  end

  // SEQUENCE
  // Both resets rise together, off both clock grids, and the checks start there.
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    gclk_released = 1'b1;
    cfg_released = 1'b1;
    repeat (CHECK_CYCLES) @(posedge gclk);

    $display("%0d gclk and %0d cfg_clk edges checked, pwr_off_ack low on %0d", gclk_checks,
             cfg_checks, acks_low);
    if (acks_low == 0)
      fail("the slices never came up, so pwr_off_ack stayed high");
    if (errors == 0) begin
      $display("RESET-X PASS");
      $finish;
    end else begin
      $display("RESET-X FAIL with %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
