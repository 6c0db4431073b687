// Round-robin merge of two slices' warps into one register.
module srs_top_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         first_valid,
  input  logic [399:0] first_data,
  output logic         first_take,
  input  logic         second_valid,
  input  logic [399:0] second_data,
  output logic         second_take,
  output logic         out_valid,
  output logic [399:0] out_data,
  input  logic         out_take
);

  logic ready;
  logic prefer_second;
  logic pick_first;

  assign ready = !out_valid || out_take;
  assign pick_first = first_valid && !(second_valid && prefer_second);
  assign first_take = ready && pick_first;
  assign second_take = ready && second_valid && !pick_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      prefer_second <= 1'b0;
    end else if (ready) begin
      out_valid <= first_valid || second_valid;
      if (first_take) begin
        prefer_second <= 1'b1;
      end else if (second_take) begin
        prefer_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      out_data <= pick_first ? first_data : second_data;
    end
  end

endmodule
