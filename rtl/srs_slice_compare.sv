// All-pairs ID compare of the quad at the head of the input FIFO.
module srs_slice_compare (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [319:0] head_ids,
  input  logic [9:0]   head_pos,
  input  logic [1:0]   head_tag,
  input  logic         head_promote,
  input  logic         head_last,
  input  logic         merge_ready,
  output logic         ready,
  output logic         valid,
  output logic [119:0] equal,     // pair (a, b) with a < b at b*(b-1)/2 + a
  output logic [15:0]  empty,
  output logic [319:0] ids,
  output logic [9:0]   pos,
  output logic [1:0]   tag,
  output logic         promote,
  output logic         last
);

  localparam logic [19:0] EMPTY_ID = 20'hFFFFF;

  logic [119:0] equal_next;
  logic [15:0]  empty_next;

  // PAIRWISE EQUALITY
  always_comb begin
    for (int b = 1; b < 16; b++) begin
      for (int a = 0; a < b; a++) begin
        equal_next[b * (b - 1) / 2 + a] = head_ids[20 * a +: 20] == head_ids[20 * b +: 20];
      end
    end
  end

  // EMPTY SAMPLES
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      empty_next[s] = head_ids[20 * s +: 20] == EMPTY_ID;
    end
  end

  // HANDSHAKE
  assign ready = !valid || merge_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (ready) begin
      valid <= head_valid;
    end
  end

  // COMPARE REGISTER
  always_ff @(posedge gclk) begin
    if (ready) begin
      equal <= equal_next;
      empty <= empty_next;
      ids <= head_ids;
      pos <= head_pos;
      tag <= head_tag;
      promote <= head_promote;
      last <= head_last;
    end
  end

endmodule
