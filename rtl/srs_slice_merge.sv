// Edge, promotion and leader detection, and the register of a quad's candidates.
module srs_slice_merge (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         compare_valid,
  input  logic [119:0] equal,
  input  logic [15:0]  empty,
  input  logic [319:0] compare_ids,
  input  logic [9:0]   compare_pos,
  input  logic [1:0]   compare_tag,
  input  logic         compare_promote,
  input  logic         compare_last,
  input  logic         select_advance,
  input  logic         select_done,
  input  logic [15:0]  select_keep,
  output logic         ready,
  output logic         valid,
  output logic [15:0]  remaining,    // candidates not yet selected
  output logic [119:0] coverage,     // pair (a, b): sample b belongs to the invocation led by a
  output logic [15:0]  per_sample,
  output logic [319:0] ids,
  output logic [9:0]   pos,
  output logic [1:0]   tag,
  output logic         last
);

  function automatic int pair(int a, int b);
    return b * (b - 1) / 2 + a;
  endfunction

  logic [3:0]   edge_pixel;
  logic [15:0]  promoted;
  logic [15:0]  leader;
  logic [119:0] coverage_next;

  // EDGE PIXELS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      edge_pixel[p] = 1'b0;
      for (int b = 1; b < 4; b++) begin
        for (int a = 0; a < b; a++) begin
          edge_pixel[p] = edge_pixel[p] | !equal[pair(4 * p + a, 4 * p + b)];
        end
      end
    end
  end

  // PROMOTED SAMPLES
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      promoted[s] = compare_promote && edge_pixel[s / 4] && !empty[s];
    end
  end

  // LEADERS
  // The match terms need no empty mask because an empty sample only matches other empty samples.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      leader[s] = !empty[s];
      for (int t = 0; t < s; t++) begin
        leader[s] = leader[s] && (promoted[s] || !equal[pair(t, s)] || promoted[t]);
      end
    end
  end

  // COVERAGE ABOVE THE LEADER
  always_comb begin
    for (int b = 1; b < 16; b++) begin
      for (int a = 0; a < b; a++) begin
        coverage_next[pair(a, b)] = equal[pair(a, b)] && !promoted[a] && !promoted[b];
      end
    end
  end

  // HANDSHAKE
  assign ready = !valid || select_done;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      remaining <= '0;
    end else if (ready) begin
      valid <= compare_valid;
      remaining <= leader & {16{compare_valid}};
    end else if (select_advance) begin
      remaining <= select_keep;
    end
  end

  // MERGE REGISTER
  always_ff @(posedge gclk) begin
    if (ready) begin
      coverage <= coverage_next;
      per_sample <= promoted;
      ids <= compare_ids;
      pos <= compare_pos;
      tag <= compare_tag;
      last <= compare_last;
    end
  end

endmodule
