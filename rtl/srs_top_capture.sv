// Warp register at a slice's output, with a ready that leaves from a flop.
module srs_top_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [399:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         backlog,      // the slice offered a further warp at the last edge
  output logic [399:0] out_data,
  input  logic         leave,        // the held warp leaves at the next edge
  input  logic         leave_next    // the choice has picked the held warp to leave after the next edge
);

  logic load;
  logic valid_next;
  logic data_clk;

  // A pick of the held warp raises ready one cycle ahead, so the next warp is taken
  // on the edge on which the held one leaves.
  assign load = in_valid && in_ready;
  assign valid_next = load || (out_valid && !leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
      backlog <= 1'b0;
    end else begin
      backlog <= in_valid && !in_ready;
      out_valid <= valid_next;
      in_ready <= !valid_next || leave_next;
    end
  end

  // The 400 data flops are clocked only when a warp is loaded, which spares them
  // a hold select each in the crowded channel below the slice.
  srs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
