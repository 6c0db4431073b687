// Warp register at a slice's output, of one or two entries, with a ready that leaves a flop.
module srs_top_capture #(
  parameter bit SECOND_ENTRY = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [399:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         backlog,      // a further warp is in the second entry or offered
  output logic         taken,        // a warp was taken from the slice at the last edge
  output logic [399:0] out_data,
  input  logic         leave,        // the head leaves at the next edge
  input  logic         leave_next    // the choice has picked the head to leave after the next edge
);

  logic         load;
  logic         head_free;
  logic         head_load;
  logic         second_valid;
  logic         full_next;
  logic         valid_next;
  logic         offered;
  logic [399:0] head_in;
  logic         head_clk;

  assign load = in_valid && in_ready;
  assign head_free = !out_valid || leave;
  assign head_load = head_free && (second_valid || load);
  assign valid_next = head_load || (out_valid && !leave);
  assign backlog = second_valid || offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
      offered <= 1'b0;
      taken <= 1'b0;
    end else begin
      offered <= in_valid && !in_ready;
      taken <= load;
      out_valid <= valid_next;
      in_ready <= !full_next || leave_next;
    end
  end

  // SECOND ENTRY
  // A warp that arrives while the head stays waits here, so the slice hands it over
  // on time however long the head is held.
  if (SECOND_ENTRY) begin : g_second
    logic         second_load;
    logic         second_valid_next;
    logic         second_select;    // copy of second_valid that stands with the 400 selects
    logic [399:0] second_data;
    logic         second_clk;

    assign second_load = load && (!head_free || second_valid);
    assign second_valid_next = second_load || (second_valid && !head_free);
    assign full_next = valid_next && second_valid_next;
    assign head_in = second_select ? second_data : in_data;

    // The choice reads second_valid at the foot of the channel between slices 1 and 2,
    // and the head's selects stand under the slice, so each side has its own flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_valid <= 1'b0;
        second_select <= 1'b0;
      end else begin
        second_valid <= second_valid_next;
        second_select <= second_valid_next;
      end
    end

    srs_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_load),
      .test_mode (test_mode),
      .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_data <= in_data;
    end
  end else begin : g_single
    assign second_valid = 1'b0;
    assign full_next = valid_next;
    assign head_in = in_data;
  end

  // HEAD
  // The head's flops are clocked only when a warp is loaded, which spares them a
  // hold select each in the crowded channel below the slice.
  srs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_in;
  end

endmodule
