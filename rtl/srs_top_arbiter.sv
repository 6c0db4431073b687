// Choice of both dispatch ports and the link, one cycle ahead, from flops.
module srs_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] held_valid,
  input  logic [7:0] backlog,       // a further warp waits behind the head or is offered
  input  logic [7:0] above_rate,    // the slice closes more than a warp for every two quads
  input  logic [1:0] room,          // port p has a free register for a pick registered now
  input  logic       link_full,
  output logic [7:0] leave,         // slice's held warp leaves at the next edge
  output logic [7:0] leave_next,
  output logic [3:0] port0_pick,    // slice 0, pair 4/6, slice 1, pair 5/7
  output logic [4:0] port1_pick,    // slice 1, pair 5/7, slice 2, slice 3, link
  output logic       launch,        // pair 4/6 to the link
  output logic       turn_6,        // slice 6, not 4, is the one of its pair that leaves
  output logic       turn_7         // slice 7, not 5, is the one of its pair that leaves
);

  // SOURCES
  // Bit order of the six sources that the ports choose among.
  localparam int S0 = 0;
  localparam int PAIR_A = 1;        // slices 4 and 6
  localparam int S1 = 2;
  localparam int PAIR_B = 3;        // slices 5 and 7
  localparam int S2 = 4;
  localparam int S3 = 5;

  // Inside the load limits no warp waits more than 3 cycles, so a wait of 4 marks
  // oversubscribed ports, where only age and turns share them out.
  localparam int URGENT = 4;

  // A warp that has waited AGED cycles goes ahead of every other first departure, then
  // come the behind slices, the slices that offer a further warp and those that send
  // back to back. Within a rank the oldest warp goes first.
  localparam int AGED = 7;

  logic [7:0][2:0] waited;          // cycles a held warp has waited, saturating
  logic [7:0]      urgent;          // waited URGENT cycles or more
  logic [7:0]      left;            // a warp of the slice left at the last edge
  logic            any_waiting;     // a warp had waited URGENT cycles at the last edge
  logic [7:0]      eligible;
  logic [7:0]      standing;        // a head that does not leave at the next edge
  logic [7:0]      makeup;          // the warp behind a leaving head, picked for the edge after
  logic [7:0]      behind;          // a head held back with a warp behind it, until a make-up
  logic [7:0]      aged;            // waited AGED cycles or more
  logic [7:0]      linked;          // the slice's warp that leaves at the next edge goes on the link
  logic [7:0]      ranked;
  logic            prefer_6;
  logic            prefer_7;
  logic [2:0]      turn;            // slice that goes first among equal keys
  logic            arrive;          // port 1 takes the link's warp at the next edge

  assign standing = held_valid & ~leave;

  // MAKE-UP
  // The warp behind a head that leaves at the next edge is the head after that edge, so
  // it can be picked now to leave a cycle later. A warp that went on the link reaches
  // port 1 two cycles later, so a make-up after it on port 0 would overtake it.
  assign linked = {1'b0, launch && turn_6, 1'b0, launch && !turn_6, 4'b0000};
  assign makeup = leave & backlog & ~linked;
  assign eligible = standing | makeup;

  // A slice whose warp left at the last edge and that holds its next one already
  // sends back to back, and keeps its rate only if this warp leaves at once.
  assign ranked = left & standing & ~urgent & {8{!any_waiting}};

  // PAIRS
  logic candidate_6;
  logic candidate_7;

  logic [6:0] pair_age [4:7];

  // Within a pair a slice that sends back to back leads, unless its partner has
  // waited two cycles, so a heavy slice keeps its rate and the other one its share.
  for (genvar slice = 4; slice < 8; slice++) begin : g_pair_age
    assign pair_age[slice] = {standing[slice], waited[slice] >= 3'(AGED), behind[slice] && standing[slice],
                              ranked[slice] && waited[slice ^ 2] < 3'd2, waited[slice]};
  end

  assign candidate_6 = eligible[6] &&
    (!eligible[4] || pair_age[6] > pair_age[4] || (pair_age[6] == pair_age[4] && prefer_6));
  assign candidate_7 = eligible[7] &&
    (!eligible[5] || pair_age[7] > pair_age[5] || (pair_age[7] == pair_age[5] && prefer_7));

  // ORDER
  // Every pair of slices is compared at once, and the pairs' candidates pick their
  // rows afterwards, so the order costs one comparison of depth. A slice that sends
  // back to back and a warp that has waited AGED cycles form the first class, then
  // the oldest warp goes first, and among equal keys the slice nearest after turn.
  logic [7:0][7:0] key;
  logic [7:0][7:0] ahead;           // slice i goes before slice j

  for (genvar slice = 0; slice < 8; slice++) begin : g_key
    assign aged[slice] = waited[slice] >= 3'(AGED);
    assign key[slice] = {standing[slice], aged[slice], behind[slice] && standing[slice], backlog[slice] && standing[slice],
                         ranked[slice], waited[slice]};
  end

  always_comb begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        ahead[first][second] = key[first] > key[second] ||
          (key[first] == key[second] && 3'(first - int'(turn)) < 3'(second - int'(turn)));
      end
    end
  end

  function automatic int source_slice(input int source, input logic high_a, input logic high_b);
    case (source)
      S0:      return 0;
      PAIR_A:  return high_a ? 6 : 4;
      S1:      return 1;
      PAIR_B:  return high_b ? 7 : 5;
      S2:      return 2;
      default: return 3;
    endcase
  endfunction

  logic [5:0]      source_valid;
  logic [5:0]      source_first;    // a source with a first departure
  logic [5:0]      source_rank;
  logic [5:0][5:0] precedes;        // source i goes before source j

  assign source_valid = {eligible[3], eligible[2], eligible[5] || eligible[7], eligible[1],
                         eligible[4] || eligible[6], eligible[0]};
  assign source_first = {standing[3], standing[2], standing[5] || standing[7], standing[1], standing[4] || standing[6], standing[0]};
  assign source_rank = {ranked[3], ranked[2], candidate_7 ? ranked[7] : ranked[5], ranked[1],
                        candidate_6 ? ranked[6] : ranked[4], ranked[0]};

  always_comb begin
    for (int first = 0; first < 6; first++) begin
      for (int second = 0; second < 6; second++) begin
        precedes[first][second] = ahead[source_slice(first, candidate_6, candidate_7)]
                                     [source_slice(second, candidate_6, candidate_7)];
      end
    end
  end

  // First of a set of sources in that order, as one-hot.
  function automatic logic [5:0] first_of(input logic [5:0] valid, input logic [5:0][5:0] order);
    logic [5:0] result;
    for (int source = 0; source < 6; source++) begin
      result[source] = valid[source];
      for (int other = 0; other < 6; other++) begin
        if (other != source && valid[other] && !order[source][other]) begin
          result[source] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // Second of a set of sources in that order, as one-hot: exactly one other source
  // of the set goes before it. It is found beside the first, not after it.
  function automatic logic [5:0] second_of(input logic [5:0] valid, input logic [5:0][5:0] order);
    logic [5:0] result;
    for (int source = 0; source < 6; source++) begin
      result[source] = 1'b0;
      for (int leader = 0; leader < 6; leader++) begin
        if (leader != source) begin
          logic only;
          only = valid[source] && valid[leader] && order[leader][source];
          for (int other = 0; other < 6; other++) begin
            if (other != source && other != leader && valid[other] && order[other][source]) begin
              only = 1'b0;
            end
          end
          result[source] = result[source] || only;
        end
      end
    end
    return result;
  endfunction

  // PORTS AND LINK
  // Port 0 reaches slice 0, pair 4/6, slice 1 and pair 5/7, port 1 slice 1, pair
  // 5/7, slices 2 and 3. A warp that arrives on the link goes first at port 1.
  // Where slice 1 or pair 5/7 comes first at both ports, it takes the port whose
  // next candidate comes later, so that both ports stay busy.
  localparam logic [5:0] PORT0_SOURCES = 6'b001111;
  localparam logic [5:0] PORT1_SOURCES = 6'b111100;
  localparam logic [5:0] PORT1_ONLY = 6'b110000;

  logic       claim;
  logic [5:0] valid0;
  logic [5:0] valid1;
  logic [5:0] rest0;                // port 0's sources but A
  logic [5:0] wanted_later;         // sources whose waiting head stops a launch
  logic       link_open;
  logic       lone_head;            // port 1's only candidate is a head of slice 2 or 3
  logic       launch_pick;
  logic [5:0] best0;
  logic [5:0] best1;
  logic [5:0] other0;
  logic [5:0] other1;
  logic [5:0] pick0;
  logic [5:0] pick1;
  logic       other0_before_other1;

  assign arrive = port1_pick[4];
  assign claim = link_full && !arrive;
  assign valid1 = claim ? '0 : source_valid & PORT1_SOURCES;

  // A launch claims port 1's pick two cycles later, so its test looks at what port 1 will
  // want then. A waiting head of slice 2 or 3 or of pair 5/7 still does, or its slice or
  // the pair's other slice stands again by then, and so does a warp refused to slice 2 or
  // 3 at the last edge. A waiting head of slice 1 leaves now or in the next cycle on either
  // port, and stops a launch only with a further warp behind it. A head of slice 2 or 3 that
  // is port 1's only candidate leaves now, so it stops a launch only with a warp behind it.
  // Pair 4/6 goes to the link whenever it is open and port 0 has another candidate, and the
  // ports choose among the rest.
  assign wanted_later = PORT1_ONLY | {2'b00, 1'b1, backlog[1], 2'b00};
  assign lone_head = (valid1 & PORT1_ONLY) != '0 && (valid1 & (valid1 - 6'd1)) == '0;
  assign link_open = !launch && ((valid1 & source_first & wanted_later) == '0 || lone_head) && !backlog[2] && !backlog[3] &&
                     (candidate_6 ? standing[6] : standing[4]) && source_valid[PAIR_A];
  assign valid0 = source_valid & PORT0_SOURCES;
  assign rest0 = valid0 & ~(6'(1) << PAIR_A);
  assign launch_pick = link_open && rest0 != '0;

  // Port 0's candidates are found with and without A beside the launch test, which
  // then only selects them.
  assign best0 = launch_pick ? first_of(rest0, precedes) : first_of(valid0, precedes);
  assign best1 = first_of(valid1, precedes);
  assign other0 = launch_pick ? second_of(rest0, precedes) : second_of(valid0, precedes);
  assign other1 = second_of(valid1, precedes);

  always_comb begin
    other0_before_other1 = 1'b0;
    for (int first = 0; first < 6; first++) begin
      for (int second = 0; second < 6; second++) begin
        if (other0[first] && other1[second] && precedes[first][second]) begin
          other0_before_other1 = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pick0 = best0;
    pick1 = best1;
    if (|(best0 & best1)) begin
      if (other1 != '0 && (other0 == '0 || !other0_before_other1)) begin
        pick1 = other1;
      end else if (other0 != '0) begin
        pick0 = other0;
      end else begin
        pick1 = '0;
      end
    end
  end

  // COMMIT
  // A pick is registered only where its port or the link will have room, which the
  // ports' ready inputs decide late in the cycle, so room enters last, as an AND in
  // front of each pick flop and each capture register's ready flop. The pairs'
  // select and preference flops follow the pick itself, which is harmless where
  // the pick is not taken.
  logic [7:0] want0;                // slices that port 0 picks, before room
  logic [7:0] want1;
  logic [7:0] want_link;
  logic       link_room;
  logic       commit0;
  logic       commit1;
  logic       commit_link;
  logic       pair_a_pick;
  logic       pair_b_pick;

  assign pair_a_pick = pick0[PAIR_A] || launch_pick;
  assign pair_b_pick = pick0[PAIR_B] || pick1[PAIR_B];

  assign want0 = {pick0[PAIR_B] && candidate_7, pick0[PAIR_A] && candidate_6,
                  pick0[PAIR_B] && !candidate_7, pick0[PAIR_A] && !candidate_6,
                  2'b00, pick0[S1], pick0[S0]};
  assign want1 = {pick1[PAIR_B] && candidate_7, 1'b0, pick1[PAIR_B] && !candidate_7, 1'b0,
                  pick1[S3], pick1[S2], pick1[S1], 1'b0};
  assign want_link = {1'b0, launch_pick && candidate_6, 1'b0, launch_pick && !candidate_6, 4'b0000};

  assign link_room = !link_full || arrive || room[1];
  assign commit0 = room[0] && pick0 != '0;
  assign commit1 = room[1] && (claim || pick1 != '0);
  assign commit_link = launch_pick && link_room;
  assign leave_next = (want0 & {8{room[0]}}) | (want1 & {8{room[1]}}) | (want_link & {8{link_room}});

  // STATE
  logic [7:0][2:0] waited_more;

  for (genvar slice = 0; slice < 8; slice++) begin : g_waited
    assign waited_more[slice] = waited[slice] == 3'd7 ? 3'd7 : waited[slice] + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave <= '0;
      left <= '0;
      waited <= '0;
      urgent <= '0;
      any_waiting <= 1'b0;
      port0_pick <= '0;
      port1_pick <= '0;
      launch <= 1'b0;
      turn_6 <= 1'b0;
      turn_7 <= 1'b0;
      prefer_6 <= 1'b0;
      prefer_7 <= 1'b0;
      turn <= 3'd0;
      behind <= '0;
    end else begin
      leave <= leave_next;
      left <= leave;
      for (int slice = 0; slice < 8; slice++) begin
        waited[slice] <= standing[slice] && !leave_next[slice] ? waited_more[slice] : 3'd0;
        urgent[slice] <= standing[slice] && !leave_next[slice] && waited[slice] >= 3'(URGENT - 1);
      end
      any_waiting <= |(standing & urgent);
      behind <= held_valid & ~above_rate & ((behind & ~(makeup & leave_next)) | (standing & backlog & ~leave_next));
      turn <= turn + 3'd3;
      port0_pick <= {4{commit0}} & pick0[3:0];
      port1_pick <= {5{commit1}} & (claim ? 5'b10000 : {1'b0, pick1[S3], pick1[S2], pick1[PAIR_B], pick1[S1]});
      launch <= commit_link;
      if (pair_a_pick) begin
        turn_6 <= candidate_6;
        prefer_6 <= !candidate_6;
      end
      if (pair_b_pick) begin
        turn_7 <= candidate_7;
        prefer_7 <= !candidate_7;
      end
    end
  end

endmodule
