// Testbench of the dispatch merge with model slices, for the load cases of the dispatch ports.
`timescale 1ns/1ps

module srs_arbiter_tb;

  localparam int WARP = 8;             // invocations in a warp
  localparam int BUFFERED = 2;         // closed warps a slice holds before it stalls its lane
  localparam int SETTLE = 300;         // cycles before a measurement
  localparam int MEASURED = 2000;      // cycles measured
  localparam real FLOOR = 0.97;        // quads a cycle that every slice must keep
  localparam int WAIT_LIMIT = 13;      // cycles from becoming the slice's oldest to leaving the top

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DESIGN
  // Each warp carries its slice in bits 2:0 and its number within the slice in bits
  // 31:16, so the ports' side can check where and in which order it leaves.
  logic [7:0]        warp_valid;
  logic [7:0]        warp_ready;
  logic [7:0][399:0] warp_data;
  logic              disp0_valid;
  logic [399:0]      disp0_data;
  logic              disp1_valid;
  logic [399:0]      disp1_data;
  logic [1:0]        ready;
  logic              empty;

  srs_top_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .warp_valid  (warp_valid),
    .above_rate  (above_rate),
    .warp_data   (warp_data),
    .warp_ready  (warp_ready),
    .disp0_valid (disp0_valid),
    .disp0_data  (disp0_data),
    .disp0_ready (ready[0]),
    .disp1_valid (disp1_valid),
    .disp1_data  (disp1_data),
    .disp1_ready (ready[1]),
    .empty       (empty)
  );

  // SLICES
  // A slice closes a warp for every eight invocations of the quads that it takes,
  // one quad a cycle, and stops taking quads while it holds BUFFERED closed warps.
  int load [8];          // invocations a quad
  logic [7:0] above_rate;

  // The top counts a slice's warps against its quads; a model slice above four
  // invocations a quad is above its rate from the start.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      above_rate[slice] = load[slice] > 4;
    end
  end
  int pending [8];       // invocations not yet in a closed warp
  int closed [8];        // closed warps not yet handed over
  int sent [8];          // warps handed over
  int quads [8];         // quads taken while measuring
  int cycle = 0;
  logic measuring = 1'b0;
  logic strict = 1'b1;   // both ports always ready: closing order and busy ports are checked
  logic saturated = 1'b0;
  int errors = 0;
  int busy [2];
  int worst_wait = 0;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign warp_valid[slice] = closed[slice] > 0;
    assign warp_data[slice] = {368'(0), 16'(sent[slice]), 13'(0), 3'(slice)};
  end

  int handed_edge [8];   // edge from which the slice's oldest held warp could leave, -1 for none
  int handed_number [8];
  int held [8];          // warps that the top holds
  int second_edge [8];   // hand-over edge of the second held warp of slice 6 or 7
  int next_out [8];      // number of the slice's next warp to leave
  int last_on_port [2][8];
  logic [7:0] departed;  // the held warp left its register at this edge

  function automatic void fail(input string text);
    $display("ARBITER FAIL %0d: %s", cycle, text);
    errors++;
  endfunction

  always @(posedge clk) begin
    departed = u_dispatch.leave;
    cycle++;
    if (rst_n) begin
      for (int slice = 0; slice < 8; slice++) begin
        automatic int warps = closed[slice];
        automatic int invocations = pending[slice];
        // The second warp of slice 6 or 7 can leave two edges after the first left.
        if (departed[slice]) begin
          held[slice]--;
          handed_edge[slice] = held[slice] > 0 ? (second_edge[slice] > cycle ? second_edge[slice] : cycle) : -1;
        end
        if (warp_valid[slice] && warp_ready[slice]) begin
          warps--;
          if (held[slice] >= (slice >= 6 ? 2 : 1)) begin
            fail($sformatf("slice %0d handed over a warp while %0d were held", slice, held[slice]));
          end
          if (held[slice] == 0) begin
            handed_edge[slice] = cycle;
          end else begin
            second_edge[slice] = cycle;
          end
          held[slice]++;
          handed_number[slice] = sent[slice];
          sent[slice] <= sent[slice] + 1;
        end
        if (load[slice] > 0 && warps < BUFFERED) begin
          invocations += load[slice];
          if (measuring) begin
            quads[slice]++;
          end
        end
        while (invocations >= WARP) begin
          invocations -= WARP;
          warps++;
        end
        closed[slice] <= warps;
        pending[slice] <= invocations;
      end
    end
  end

  // PORTS
  logic [1:0]        ready_history [3];
  logic [1:0]        shown;            // the port's current warp was already counted
  int                leaving_slice [2];
  int                leaving_number [2];

  always @(negedge clk) begin
    if (rst_n) begin
      automatic logic [1:0] valid = {disp1_valid, disp0_valid};
      automatic logic [1:0][399:0] data = {disp1_data, disp0_data};
      automatic logic [7:0] reach [2] = '{8'b1111_0011, 8'b1010_1110};
      automatic int order [2] = '{0, 1};
      // warps on the ports for the first time
      for (int port = 0; port < 2; port++) begin
        if (valid[port] && !shown[port]) begin
          automatic int slice = int'(data[port][2:0]);
          automatic int number = int'(data[port][31:16]);
          if (!reach[port][slice] && !(port == 1 && (slice == 4 || slice == 6))) begin
            fail($sformatf("slice %0d on port %0d", slice, port));
          end
          if (strict && number != next_out[slice] &&
              !(number == next_out[slice] + 1 && valid[1 - port] && !shown[1 - port] &&
                int'(data[1 - port][2:0]) == slice && int'(data[1 - port][31:16]) == next_out[slice])) begin
            fail($sformatf("slice %0d: warp %0d on port %0d, %0d expected", slice, number, port, next_out[slice]));
          end
          if (number <= last_on_port[port][slice]) begin
            fail($sformatf("slice %0d: warp %0d on port %0d after warp %0d", slice, number, port, last_on_port[port][slice]));
          end
          last_on_port[port][slice] = number;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (valid[port] && !shown[port]) begin
          automatic int slice = int'(data[port][2:0]);
          automatic int number = int'(data[port][31:16]);
          if (number >= next_out[slice]) begin
            next_out[slice] = number + 1;
          end
        end
      end
      // busy ports
      for (int port = 0; port < 2; port++) begin
        if (measuring && valid[port]) begin
          busy[port]++;
        end
        if (measuring && saturated && !valid[port]) begin
          fail($sformatf("port %0d idle while the ports are oversubscribed", port));
        end
        if (strict && !valid[port] && ready_history[0][port] && ready_history[1][port] && ready_history[2][port]) begin
          for (int slice = 0; slice < 8; slice++) begin
            automatic int partner = slice == 4 ? 6 : slice == 6 ? 4 : slice == 5 ? 7 : slice == 7 ? 5 : -1;
            if (reach[port][slice] && handed_edge[slice] >= 0 && handed_edge[slice] <= cycle - 2 &&
                !(partner >= 0 && departed[partner])) begin
              fail($sformatf("port %0d idle while slice %0d waits since edge %0d", port, slice, handed_edge[slice]));
            end
          end
        end
      end
      // waits
      for (int slice = 0; slice < 8; slice++) begin
        if (handed_edge[slice] >= 0 && strict && cycle - handed_edge[slice] > WAIT_LIMIT + 1) begin
          fail($sformatf("slice %0d: warp waits %0d cycles", slice, cycle - handed_edge[slice]));
          handed_edge[slice] = -1;
        end
        if (handed_edge[slice] >= 0 && cycle - handed_edge[slice] > worst_wait) begin
          worst_wait = cycle - handed_edge[slice];
        end
      end
      shown = valid & ~ready;
      ready_history[2] = ready_history[1];
      ready_history[1] = ready_history[0];
      ready_history[0] = ready;
    end
  end

  // CASES
  task automatic run_case(input string name, input int loads [8], input logic [7:0] judged = 8'hFF,
                          input logic oversubscribed = 1'b0);
    load = loads;
    saturated = 1'b0;
    repeat (SETTLE) @(posedge clk);
    quads = '{default: 0};
    busy = '{default: 0};
    worst_wait = 0;
    measuring = 1'b1;
    saturated = oversubscribed;
    repeat (MEASURED) @(posedge clk);
    measuring = 1'b0;
    saturated = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      automatic real rate = real'(quads[slice]) / MEASURED;
      if (!oversubscribed && judged[slice] && load[slice] > 0 && rate < FLOOR) begin
        fail($sformatf("%s: slice %0d at %0d invocations a quad takes %0.3f quads a cycle", name, slice,
                       load[slice], rate));
      end
      if (oversubscribed && load[slice] > 0 && rate * load[slice] < 8.0 / (WAIT_LIMIT + 2)) begin
        fail($sformatf("%s: slice %0d keeps %0.3f warps a cycle", name, slice, rate * load[slice] / 8.0));
      end
    end
    $display("%s: loads %p, quads a cycle %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f, busy %0d %0d of %0d, worst wait %0d",
             name, load,
             real'(quads[0]) / MEASURED, real'(quads[1]) / MEASURED, real'(quads[2]) / MEASURED,
             real'(quads[3]) / MEASURED, real'(quads[4]) / MEASURED, real'(quads[5]) / MEASURED,
             real'(quads[6]) / MEASURED, real'(quads[7]) / MEASURED, busy[0], busy[1], MEASURED, worst_wait);
  endtask

  // Random loads inside the requirement: each slice four invocations or fewer, 16 in all.
  task automatic random_cases(input int count);
    int loads [8];
    int total;
    for (int index = 0; index < count; index++) begin
      do begin
        total = 0;
        foreach (loads[slice]) begin
          loads[slice] = $urandom_range(4, 0);
          total += loads[slice];
        end
      end while (total > 16 || total < 12);
      run_case($sformatf("random %0d", index), loads);
    end
  endtask

  // Reset of the merge and the model slices, so that the next case starts every slice
  // on the same edge and does not depend on the cases before it.
  task automatic restart();
    load = '{default: 0};
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    pending = '{default: 0};
    closed = '{default: 0};
    sent = '{default: 0};
    handed_edge = '{default: -1};
    held = '{default: 0};
    next_out = '{default: 0};
    last_on_port = '{default: '{default: -1}};
    shown = '0;
    rst_n = 1'b1;
  endtask

  // Ready low in bursts on one port or both, then the closing order per port only.
  task automatic ready_bursts(input string name, input logic [1:0] ports);
    int loads [8] = '{4, 4, 4, 4, 4, 4, 4, 4};
    load = loads;
    strict = 1'b0;
    for (int burst = 0; burst < 40; burst++) begin
      repeat ($urandom_range(12, 1)) @(posedge clk);
      ready <= ~ports;
      repeat ($urandom_range(9, 1)) @(posedge clk);
      ready <= 2'b11;
    end
    repeat (60) @(posedge clk);
    strict = 1'b1;
    $display("%s: bursts of low ready done", name);
  endtask

  initial begin
    load = '{default: 0};
    pending = '{default: 0};
    closed = '{default: 0};
    sent = '{default: 0};
    quads = '{default: 0};
    handed_edge = '{default: -1};
    held = '{default: 0};
    next_out = '{default: 0};
    last_on_port = '{default: '{default: -1}};
    shown = '0;
    ready = 2'b11;
    ready_history = '{default: 2'b11};
    void'($urandom(5));
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    run_case("peak", '{4, 4, 4, 4, 4, 4, 4, 4}, 8'hFF, 1'b1);
    run_case("slices 0, 4, 6 and 2 at four", '{4, 0, 4, 0, 4, 0, 4, 0});
    run_case("slices 2, 3, 5 and 7 at four", '{0, 0, 4, 4, 0, 4, 0, 4});
    run_case("slices 1, 5, 7 and 0 at four", '{4, 4, 0, 0, 0, 4, 0, 4});
    run_case("slices 0, 4, 6, 2, 3 at 4, 3, 1, 4, 4", '{4, 0, 4, 4, 3, 0, 1, 0});
    run_case("slice 0 at six, 4 and 6 at four", '{6, 0, 0, 0, 4, 0, 4, 0}, 8'b0101_0000);
    run_case("heavy 6 and 7", '{1, 1, 1, 1, 2, 2, 4, 4});
    run_case("heavy 4 and 5", '{1, 1, 1, 1, 4, 4, 2, 2});
    run_case("heavy 7 alone", '{2, 2, 1, 1, 0, 2, 2, 4});
    run_case("slice 1 at four", '{1, 4, 1, 2, 2, 1, 2, 2});
    run_case("two invocations", '{2, 2, 2, 2, 2, 2, 2, 2});
    random_cases(12);
    run_case("oversubscribed at six", '{6, 6, 6, 6, 6, 6, 6, 6}, 8'hFF, 1'b1);
    run_case("oversubscribed west", '{8, 2, 2, 2, 8, 2, 8, 2}, 8'hFF, 1'b1);
    ready_bursts("port 0 bursts", 2'b01);
    ready_bursts("port 1 bursts", 2'b10);
    ready_bursts("both ports bursts", 2'b11);
    run_case("peak after bursts", '{4, 4, 4, 4, 4, 4, 4, 4}, 8'hFF, 1'b1);

    // FROM RESET
    // Slices 2 and 3 at four fill port 1, so slice 1 and pair B must leave on port 0,
    // and port 1 must take 2 and 3, which send back to back, ahead of slice 1.
    restart();
    run_case("slices 2 and 3 at four, slice 1 at three", '{0, 3, 4, 4, 2, 0, 2, 1});

    // Slices 0, 4 and 6 give nine invocations a quad, one more than port 0 takes, so
    // pair A must send at least an eighth of a warp a cycle over the link.
    restart();
    run_case("column at nine, slice 6 at three", '{2, 2, 3, 0, 4, 0, 3, 0});
    restart();
    run_case("column at nine, slices 4 and 6 at four", '{1, 3, 1, 1, 4, 1, 4, 0});
    restart();
    run_case("column at nine, slice 7 at four", '{3, 0, 0, 1, 4, 0, 2, 4});

    if (errors == 0) begin
      $display("ARBITER PASS");
    end else begin
      $display("ARBITER FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
