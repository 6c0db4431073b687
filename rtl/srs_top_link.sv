// Link that carries a warp of slices 4 and 6 to port 1 in two beats of 200 wires.
module srs_top_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         launch,        // the launch register takes in_data at the next edge
  input  logic [399:0] in_data,
  input  logic         arrive,        // port 1 takes the warp at the next edge
  output logic         link_full,     // the launch register holds a warp
  output logic         link_second,   // the first beat is held at port 1, the second is on the wires
  output logic [399:0] out_data
);

  logic [399:0] launch_data;
  logic [199:0] link_wire;
  logic [199:0] first_data;
  logic         first_load;
  logic         launch_clk;
  logic         first_clk;

  // STATE
  assign first_load = link_full && !link_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_full <= 1'b0;
      link_second <= 1'b0;
    end else if (launch) begin
      link_full <= 1'b1;
      link_second <= 1'b0;
    end else if (arrive) begin
      link_full <= 1'b0;
      link_second <= 1'b0;
    end else if (first_load) begin
      link_second <= 1'b1;
    end
  end

  // LAUNCH REGISTER
  srs_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data <= in_data;
  end

  // BEATS
  srs_top_select #(
    .WIDTH (200)
  ) u_beat_select (
    .data   ({launch_data[399:200], launch_data[199:0]}),
    .select ({link_second, !link_second}),
    .result (link_wire)
  );

  // FIRST BEAT AT PORT 1
  srs_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= link_wire;
  end

  assign out_data = {link_wire, first_data};

endmodule
