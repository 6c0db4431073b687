`timescale 1ns/1ps

module srs_tb_power (
  input  logic gclk,
  input  logic rst_n,
  input  logic judge,
  output logic pwr_off_req,
  input  logic pwr_off_ack
);

  // Edges are counted from the edge that samples the request.
  localparam int ON_EDGES      = 12;     // request sampled low to pwr_off_ack falling
  localparam int OFF_EDGES     = 13;     // request sampled high to pwr_off_ack rising, block empty
  localparam int ABORT_LAST    = 10;     // last edge of the on sequence that can sample an abort
  localparam int ABORT_EDGES   = 8;      // abort sampled to the off state
  localparam int RELEASE_EDGES = 4;      // rising edge of rst_n to the first edge that samples the request
  localparam int RELOAD_EDGES  = 40;     // rising edge of rst_n to the latest fall of pwr_off_ack
  localparam int DRAIN_LIMIT   = 4000;

  bit   long_drain;                // the off sequence may have a long drain to wait for
  int   errors;
  logic req_before;
  logic ack_before;
  int   fall_edges;                // edges since rst_n fell, 0 once the off state is seen
  logic ack_at_fall;
  bit   fall_judged;

  int   edges;
  bit   in_reset;
  int   rise_edge;                 // first edge that sees rst_n high again
  int   reset_edge;                // first edge after rst_n last fell

  // A pulse of rst_n between two edges is seen by no edge, so each block counts the falls
  // and takes the edge after a fall it has not seen as an edge in reset.
  int   falls;
  int   falls_checked;
  int   falls_sequenced;
  int   last_abort;                // edge that sampled the last abort, or -1

  bit   on_pending;
  int   on_start;
  int   fall_first;
  int   fall_last;
  int   abort_edge;                // request sampled high in the on sequence, or -1

  bit   off_pending;
  int   off_start;
  int   rise_first;
  int   rise_last;

  int   on_exact;
  int   on_bounded;
  int   off_exact;
  int   off_bounded;
  int   aborts;
  int   last_on_edges;             // length of the last on sequence, for the abort run

  initial begin
    pwr_off_req = 1'b1;
    long_drain  = 1'b1;
    errors      = 0;
    req_before  = 1'b1;
    ack_before  = 1'b1;
    fall_edges  = 0;
    ack_at_fall = 1'b1;
    fall_judged = 1'b0;
    edges       = 0;
    in_reset    = 1'b1;
    rise_edge   = 0;
    reset_edge  = 0;
    falls       = 0;
    falls_checked   = 0;
    falls_sequenced = 0;
    last_abort  = -1;
    on_pending  = 1'b0;
    off_pending = 1'b0;
    abort_edge  = -1;
    on_exact    = 0;
    on_bounded  = 0;
    off_exact   = 0;
    off_bounded = 0;
    aborts      = 0;
    last_on_edges = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns power: %s", $realtime, text);
  endfunction

  // CONTROLLER

  // The request only moves while the acknowledge equals it. A caller that passes
  // drain_may_be_long as 0 vouches that the block is empty, so the off sequence is held
  // to its exact count.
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

  // Breaks the handshake rule on purpose, as a controller does that reads a stale
  // acknowledge after rst_n alone. Called at a falling edge, so the next edge samples it.
  function automatic void request_now(input logic level);
    long_drain  = 1'b1;
    pwr_off_req = level;
  endfunction

  task automatic settle(output int cycles);
    cycles = 0;
    @(negedge gclk);
    while (pwr_off_ack !== pwr_off_req && cycles < 4000) begin
      @(negedge gclk);
      cycles++;
    end
  endtask

  // RESET CHECKS

  always @(negedge rst_n) begin
    fall_edges  = 0;
    ack_at_fall = pwr_off_ack;
    fall_judged = judge;
    falls++;
  end

  // The sequencer reaches the off state on the third edge after rst_n falls, so the
  // acknowledge is seen high from the fourth edge, and never earlier.
  always @(posedge gclk) begin
    if (!rst_n || falls != falls_checked || (fall_edges > 0 && fall_edges < 4))
      fall_edges = fall_edges + 1;
    falls_checked = falls;
    if (judge && fall_edges > 0) begin
      if (fall_edges <= 3 && fall_judged && ack_at_fall === 1'b0 && pwr_off_ack !== 1'b0)
        fail($sformatf("pwr_off_ack rose on edge %0d after rst_n fell, before the off state", fall_edges));
      if ((fall_edges == 4 || (fall_edges > 4 && !rst_n)) && pwr_off_ack !== 1'b1)
        fail($sformatf("pwr_off_ack not 1 on edge %0d after rst_n fell", fall_edges));
    end
    if (rst_n && fall_edges >= 4)
      fall_edges = 0;
  end

  // SEQUENCE CHECKS

  function automatic void start_on(int sample);
    on_pending = 1'b1;
    on_start   = sample;
    abort_edge = -1;
    fall_first = sample + ON_EDGES;
    fall_last  = fall_first;
    if (rise_edge + RELOAD_EDGES - 1 > fall_last)
      fall_last = rise_edge + RELOAD_EDGES - 1;
    if (last_abort >= 0 && last_abort + ABORT_EDGES + ON_EDGES - 1 > fall_last)
      fall_last = last_abort + ABORT_EDGES + ON_EDGES - 1;
  endfunction

  function automatic void start_off(int sample);
    off_pending = 1'b1;
    off_start   = sample;
    rise_first  = sample + OFF_EDGES;
    rise_last   = long_drain ? sample + DRAIN_LIMIT : rise_first;
  endfunction

  function automatic void end_on(bit aborted);
    on_pending = 1'b0;
    if (aborted) begin
      last_abort = abort_edge;
      aborts++;
    end
  endfunction

  // A change of the acknowledge is seen one edge after the edge that made it.
  always @(posedge gclk) begin
    int    made;
    string range;
    bit    pulsed;
    edges++;
    made = edges - 1;
    pulsed = rst_n && falls != falls_sequenced;
    if (falls != falls_sequenced)
      reset_edge = edges;
    falls_sequenced = falls;

    if (!rst_n || pulsed) begin
      in_reset    = 1'b1;
      on_pending  = 1'b0;
      off_pending = 1'b0;
      last_abort  = -1;
    end
    if (rst_n) begin
      if (in_reset) begin
        in_reset  = 1'b0;
        rise_edge = edges;
      end

      if (judge && edges > rise_edge) begin
        // acknowledge
        if (pwr_off_ack !== ack_before) begin
          if (pwr_off_ack === 1'b0) begin
            last_on_edges = made - on_start;
            range = fall_last > fall_first ? $sformatf(" to %0d", fall_last - on_start) : "";
            if (!on_pending) begin
              if (last_abort >= 0 && made - last_abort <= ABORT_EDGES + ON_EDGES)
                fail($sformatf("pwr_off_ack fell %0d edges after a request of 1 aborted the on sequence",
                               made - last_abort));
              else
                fail("pwr_off_ack fell with no on sequence");
              if (pwr_off_req === 1'b1) begin
                off_pending = 1'b1;
                off_start   = made;
                rise_first  = made;
                rise_last   = made + DRAIN_LIMIT;
              end
            end else if (made < fall_first || made > fall_last)
              fail($sformatf("pwr_off_ack fell %0d edges after the request was sampled low, expected %0d%s",
                             made - on_start, ON_EDGES, range));
            else if (abort_edge >= 0 && abort_edge <= made - 2)
              fail($sformatf("pwr_off_ack fell %0d edges after the request was sampled high, which should abort",
                             made - abort_edge));
            if (on_pending) begin
              if (fall_first == fall_last)
                on_exact++;
              else
                on_bounded++;
              end_on(1'b0);
              if (abort_edge >= 0)
                start_off(abort_edge);
            end
          end else begin
            // after a pulse the off state of the reset is seen once rst_n is high again
            if (!off_pending) begin
              if (made > reset_edge + 2)
                fail("pwr_off_ack rose with no off sequence");
            end else if (made < rise_first || made > rise_last) begin
              range = rise_last > rise_first ? " or more" : "";
              fail($sformatf("pwr_off_ack rose %0d edges after the request was sampled high, expected %0d%s",
                             made - off_start, OFF_EDGES, range));
            end
            if (off_pending) begin
              if (rise_first == rise_last)
                off_exact++;
              else
                off_bounded++;
            end
            off_pending = 1'b0;
          end
        end

        // request
        if (edges >= rise_edge + RELEASE_EDGES) begin
          if (pwr_off_req === 1'b0 && (edges == rise_edge + RELEASE_EDGES || req_before !== 1'b0)) begin
            if (!off_pending && !on_pending && pwr_off_ack === 1'b1)
              start_on(edges);
          end else if (pwr_off_req === 1'b1 && req_before !== 1'b1 && edges > rise_edge + RELEASE_EDGES) begin
            if (on_pending && edges <= on_start + ABORT_LAST) begin
              abort_edge = edges;
              end_on(1'b1);
            end else if (on_pending) begin
              abort_edge = edges;
            end else if (pwr_off_ack === 1'b0 && !off_pending) begin
              start_off(edges);
            end
          end
        end

        // deadlines
        if (on_pending && pwr_off_ack === 1'b1 && made >= fall_last) begin
          if (abort_edge >= 0)
            end_on(1'b1);
          else begin
            fail($sformatf("pwr_off_ack still 1, %0d edges after the request was sampled low", made - on_start));
            fall_last = made + DRAIN_LIMIT;
          end
        end
        if (off_pending && pwr_off_ack === 1'b0 && made >= rise_last) begin
          fail($sformatf("pwr_off_ack still 0, %0d edges after the request was sampled high", made - off_start));
          rise_last = made + DRAIN_LIMIT;
        end
      end
    end

    req_before = pwr_off_req;
    ack_before = pwr_off_ack;
  end

  final
    $display("power: on sequences %0d exact %0d bounded, off sequences %0d exact %0d with a drain, aborts %0d",
             on_exact, on_bounded, off_exact, off_bounded, aborts);

endmodule
