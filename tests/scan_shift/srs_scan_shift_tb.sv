// Scan shift through every chain of the routed srs_top and srs_slice netlists.
`timescale 1ns/1ps

module srs_scan_shift_tb;

  localparam int MAX_CHAINS = 128;                    // above any scan port count
  localparam int LENGTH_LIMIT = 700;
  parameter int FLUSH_CYCLES = 2 * LENGTH_LIMIT;
  localparam int SEARCH_CYCLES = FLUSH_CYCLES;        // a longer chain is not flushed
  localparam int MIN_CHECK_CYCLES = 64;
  localparam int MAX_CYCLES = FLUSH_CYCLES + 3 * SEARCH_CYCLES + MIN_CHECK_CYCLES;

  // CLOCKS
  // The periods differ, so a chain on the wrong clock loses bits.
  logic gclk = 1'b0;
  logic cfg_clk = 1'b0;

  always #5 gclk = !gclk;
  always #7 cfg_clk = !cfg_clk;

  // DESIGN
  // The scan buses are wider than any port count and the netlist's own width sets
  // the number of chains.
  logic                  rst_n = 1'b1;
  logic                  cfg_rst_n = 1'b1;
  logic [7:0]            tile_valid = '0;
  logic [7:0]            tile_first = '0;
  logic [2559:0]         tile_data = '0;
  wire  [7:0]            tile_credit;
  wire                   disp0_valid;
  wire  [399:0]          disp0_data;
  logic                  disp0_ready = 1'b0;
  wire                   disp1_valid;
  wire  [399:0]          disp1_data;
  logic                  disp1_ready = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [3:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  wire                   reg_ack;
  wire  [31:0]           reg_rdata;
  logic                  pwr_off_req = 1'b0;
  wire                   pwr_off_ack;
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  srs_top dut (
    .gclk        (gclk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .tile_valid  (tile_valid),
    .tile_first  (tile_first),
    .tile_data   (tile_data),
    .tile_credit (tile_credit),
    .disp0_valid (disp0_valid),
    .disp0_data  (disp0_data),
    .disp0_ready (disp0_ready),
    .disp1_valid (disp1_valid),
    .disp1_data  (disp1_data),
    .disp1_ready (disp1_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN STATE
  int chains;
  bit stream [MAX_CHAINS][MAX_CYCLES];
  bit [31:0] seed [MAX_CHAINS];
  logic rest_value [MAX_CHAINS];   // output after the flush of zeros
  int length [MAX_CHAINS];
  int checked [MAX_CHAINS];
  bit found [MAX_CHAINS];
  bit done [MAX_CHAINS];
  string failure [MAX_CHAINS];

  function automatic bit on_cfg_clk(int chain);
    return chain == chains - 1;
  endfunction

  // Marker after the flush, then a stream of its own for every chain.
  function automatic bit next_bit(int chain, int cycle);
    bit [31:0] state;
    if (cycle < FLUSH_CYCLES)
      return 1'b0;
    if (cycle == FLUSH_CYCLES)
      return 1'b1;
    state = seed[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    seed[chain] = state;
    return state[0];
  endfunction

  function automatic void stop(int chain, string text);
    failure[chain] = text;
    done[chain] = 1'b1;
  endfunction

  // CHECK
  // The flush leaves every output at a constant. The marker's first edge there
  // gives the length, and the stream must then follow at that delay.
  function automatic void observe(int chain, int cycle, logic value);
    int delay;
    if (done[chain])
      return;

    if (cycle == FLUSH_CYCLES - 1) begin
      if ($isunknown(value))
        stop(chain, $sformatf("output %b after a flush of %0d cycles", value, FLUSH_CYCLES));
      rest_value[chain] = value;
      return;
    end
    if (cycle < FLUSH_CYCLES)
      return;

    delay = cycle - FLUSH_CYCLES;
    if (!found[chain]) begin
      if (value === rest_value[chain]) begin
        if (delay >= SEARCH_CYCLES)
          stop(chain, $sformatf("no marker within %0d cycles", SEARCH_CYCLES));
        return;
      end
      if ($isunknown(value)) begin
        stop(chain, $sformatf("output %b at cycle %0d while the marker is awaited", value, cycle));
        return;
      end
      found[chain] = 1'b1;
      length[chain] = delay;
    end

    if (value !== (stream[chain][cycle - length[chain]] ^ rest_value[chain])) begin
      stop(chain, $sformatf("output %b at cycle %0d, %0d cycles after the marker", value, cycle,
                            checked[chain]));
      return;
    end
    checked[chain]++;
    if (checked[chain] >= 2 * length[chain] + 1 && checked[chain] >= MIN_CHECK_CYCLES)
      done[chain] = 1'b1;
  endfunction

  // SHIFT
  // Each clock drives its chains after its falling edge and reads them 1 ns later,
  // so a chain of n flops shows the input of n cycles before.
  task automatic shift(bit cfg_domain, output int cycles);
    bit busy = 1'b1;
    cycles = 0;
    while (busy && cycles < MAX_CYCLES) begin
      if (cfg_domain)
        @(negedge cfg_clk);
      else
        @(negedge gclk);

      for (int chain = 0; chain < chains; chain++)
        if (on_cfg_clk(chain) == cfg_domain) begin
          stream[chain][cycles] = next_bit(chain, cycles);
          scan_in[chain] = stream[chain][cycles];
        end
      #1;

      busy = 1'b0;
      for (int chain = 0; chain < chains; chain++)
        if (on_cfg_clk(chain) == cfg_domain) begin
          observe(chain, cycles, scan_out[chain]);
          busy |= !done[chain];
        end
      cycles++;
    end
  endtask

  function automatic void report_lengths(string level, int first, int last);
    int lowest = MAX_CYCLES;
    int highest = 0;
    for (int chain = first; chain <= last; chain++)
      if (found[chain]) begin
        lowest = length[chain] < lowest ? length[chain] : lowest;
        highest = length[chain] > highest ? length[chain] : highest;
      end
    if (highest == 0)
      $display("%s, chains %0d to %0d: no length found", level, first, last);
    else
      $display("%s, chains %0d to %0d: lengths %0d to %0d", level, first, last, lowest, highest);
  endfunction

  // SEQUENCE
  initial begin
    int gclk_cycles;
    int cfg_cycles;
    int failures;

    chains = $bits(dut.scan_in);
    if (chains < 2 || chains > MAX_CHAINS || $bits(dut.scan_out) != chains)
      $fatal(1, "SCAN-SHIFT FAIL: %0d scan inputs and %0d scan outputs", chains,
             $bits(dut.scan_out));
    for (int chain = 0; chain < chains; chain++)
      seed[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    $display("%0d chains, chain %0d on cfg_clk", chains, chains - 1);

    fork
      shift(1'b0, gclk_cycles);
      shift(1'b1, cfg_cycles);
    join
    $display("%0d gclk and %0d cfg_clk cycles shifted", gclk_cycles, cfg_cycles);

    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!done[chain])
        failure[chain] = "check not finished";
      else if (failure[chain] == "" && (length[chain] < 1 || length[chain] > LENGTH_LIMIT))
        failure[chain] = $sformatf("length outside 1 to %0d", LENGTH_LIMIT);
      if (failure[chain] != "")
        failures++;
      $display("chain %3d  %s  length %s  inverted %s  %s", chain,
               on_cfg_clk(chain) ? "cfg_clk" : "gclk   ",
               found[chain] ? $sformatf("%4d", length[chain]) : "   -",
               rest_value[chain] === 1'b1 ? "yes" : rest_value[chain] === 1'b0 ? "no " : "?  ",
               failure[chain] == "" ? $sformatf("pass, %0d bits checked", checked[chain])
                                    : {"FAIL ", failure[chain]});
      if (found[chain] && rest_value[chain] !== length[chain][0])
        $display("chain %3d  note: inversion differs from the parity of its length", chain);
    end

    for (int slice = 0; slice < 8; slice++)
      report_lengths($sformatf("slice %0d", slice), 10 * slice, 10 * slice + 9);
    report_lengths("top gclk", 80, chains - 2);
    report_lengths("top cfg_clk", chains - 1, chains - 1);

    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
      $finish;
    end
    $display("SCAN-SHIFT FAIL in %0d of %0d chains", failures, chains);
    $fatal(1);
  end

endmodule
