// Capture registers of the eight slices, the link and the two dispatch ports.
module srs_top_dispatch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [7:0]          warp_valid,
  input  logic [7:0]          above_rate,
  input  logic [7:0][399:0]   warp_data,
  output logic [7:0]          warp_ready,
  output logic                disp0_valid,
  output logic [399:0]        disp0_data,
  input  logic                disp0_ready,
  output logic                disp1_valid,
  output logic [399:0]        disp1_data,
  input  logic                disp1_ready,
  output logic                empty,
  output logic [7:0]          taken         // a warp of the slice was taken at the last edge
);

  logic [7:0]          held_valid;
  logic [7:0]          backlog;
  logic [7:0][399:0]   held_data;
  logic [7:0]          leave;
  logic [7:0]          leave_next;
  logic [3:0]          port0_pick;
  logic [4:0]          port1_pick;
  logic                launch;
  logic                turn_6;
  logic                turn_7;
  logic [1:0]          room;
  logic [1:0]          port_empty;
  logic                link_full;
  logic                link_second;
  logic [399:0]        link_data;

  // CAPTURE REGISTERS
  for (genvar slice = 0; slice < 8; slice++) begin : g_source
    srs_top_capture #(
      .SECOND_ENTRY (slice >= 6)
    ) u_capture (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .in_valid   (warp_valid[slice]),
      .in_data    (warp_data[slice]),
      .in_ready   (warp_ready[slice]),
      .out_valid  (held_valid[slice]),
      .backlog    (backlog[slice]),
      .taken      (taken[slice]),
      .out_data   (held_data[slice]),
      .leave      (leave[slice]),
      .leave_next (leave_next[slice])
    );
  end

  // CHOICE
  srs_top_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_valid (held_valid),
    .backlog    (backlog),
    .above_rate (above_rate),
    .room       (room),
    .link_full  (link_full),
    .leave      (leave),
    .leave_next (leave_next),
    .port0_pick (port0_pick),
    .port1_pick (port1_pick),
    .launch     (launch),
    .turn_6     (turn_6),
    .turn_7     (turn_7)
  );

  // SELECTS
  // Every select line leaves a pick flop of the choice. A select whose inputs are
  // not picked gives 0, so the last level is an OR. The warps of slices 4 and 6 meet
  // above slice 0, and those of 5 and 7 above slice 1, so that one stream of 400
  // bits crosses each of those slices.
  logic [399:0] pair_a_data;
  logic [399:0] pair_b_data;
  logic [399:0] column_data;
  logic [399:0] west_data;
  logic [399:0] shared_data;
  logic [399:0] near_data;
  logic [399:0] port0_data;
  logic [399:0] port1_data;

  srs_top_select u_pair_a_select (
    .data   ({held_data[6], held_data[4]}),
    .select ({turn_6, !turn_6}),
    .result (pair_a_data)
  );

  srs_top_select u_pair_b_select (
    .data   ({held_data[7], held_data[5]}),
    .select ({turn_7, !turn_7}),
    .result (pair_b_data)
  );

  srs_top_select u_column_select (
    .data   ({pair_a_data, held_data[0]}),
    .select ({port0_pick[1], port0_pick[0]}),
    .result (column_data)
  );

  srs_top_select u_west_select (
    .data   ({pair_b_data, held_data[1]}),
    .select ({port0_pick[3], port0_pick[2]}),
    .result (west_data)
  );

  srs_top_select u_shared_select (
    .data   ({pair_b_data, held_data[1]}),
    .select ({port1_pick[1], port1_pick[0]}),
    .result (shared_data)
  );

  srs_top_select u_near_select (
    .data   ({shared_data, held_data[2]}),
    .select ({port1_pick[1] || port1_pick[0], port1_pick[2]}),
    .result (near_data)
  );

  assign port0_data = column_data | west_data;
  assign port1_data = near_data | (held_data[3] & {400{port1_pick[3]}}) | (link_data & {400{port1_pick[4]}});

  // LINK
  srs_top_link u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .launch      (launch),
    .in_data     (pair_a_data),
    .arrive      (port1_pick[4]),
    .link_full   (link_full),
    .link_second (link_second),
    .out_data    (link_data)
  );

  // PORTS
  srs_top_port u_port0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .grant      (|port0_pick),
    .grant_data (port0_data),
    .room       (room[0]),
    .disp_valid (disp0_valid),
    .disp_data  (disp0_data),
    .disp_ready (disp0_ready),
    .empty      (port_empty[0])
  );

  srs_top_port u_port1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .grant      (|port1_pick),
    .grant_data (port1_data),
    .room       (room[1]),
    .disp_valid (disp1_valid),
    .disp_data  (disp1_data),
    .disp_ready (disp1_ready),
    .empty      (port_empty[1])
  );

  assign empty = !(|held_valid) && &port_empty && !link_full && !launch;

endmodule
