// One lane of the shading-rate selector, from input FIFO to warp output.
module srs_slice #(parameter int COMPACT_WIDTH = 6) (
  input  logic         gclk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [319:0] in_data,
  input  logic [9:0]   in_pos,
  input  logic [1:0]   in_tag,
  input  logic         in_promote,
  output logic         in_pop,
  output logic         warp_valid,
  output logic [399:0] warp_data,
  input  logic         warp_ready,
  input  logic         flush,
  input  logic [7:0]   warp_timeout,
  output logic         idle
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // INPUT FIFO
  logic         fifo_empty;
  logic         head_valid;
  logic [333:0] head;
  logic         compare_ready;

  srs_slice_fifo #(
    .WIDTH (334),
    .DEPTH (9)
  ) u_fifo (
    .gclk       (gclk),
    .rst_n      (rst_n),
    .write      (in_valid),
    .write_data ({in_last, in_promote, in_tag, in_pos, in_data}),
    .pop        (head_valid && compare_ready),
    .head_valid (head_valid),
    .head_data  (head),
    .empty      (fifo_empty),
    .popped     (in_pop)
  );

  // COMPARE
  logic         compare_valid;
  logic [119:0] equal;
  logic [15:0]  empty;
  logic [319:0] compare_ids;
  logic [9:0]   compare_pos;
  logic [1:0]   compare_tag;
  logic         compare_promote;
  logic         compare_last;
  logic         merge_ready;

  srs_slice_compare u_compare (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_ids     (head[319:0]),
    .head_pos     (head[329:320]),
    .head_tag     (head[331:330]),
    .head_promote (head[332]),
    .head_last    (head[333]),
    .merge_ready  (merge_ready),
    .ready        (compare_ready),
    .valid        (compare_valid),
    .equal        (equal),
    .empty        (empty),
    .ids          (compare_ids),
    .pos          (compare_pos),
    .tag          (compare_tag),
    .promote      (compare_promote),
    .last         (compare_last)
  );

  // MERGE
  logic         merge_valid;
  logic [15:0]  remaining;
  logic [119:0] coverage;
  logic [15:0]  per_sample;
  logic [319:0] merge_ids;
  logic [9:0]   merge_pos;
  logic [1:0]   merge_tag;
  logic         merge_last;
  logic         select_advance;
  logic         select_done;
  logic [15:0]  select_keep;

  srs_slice_merge u_merge (
    .gclk            (gclk),
    .rst_n           (rst_n),
    .compare_valid   (compare_valid),
    .equal           (equal),
    .empty           (empty),
    .compare_ids     (compare_ids),
    .compare_pos     (compare_pos),
    .compare_tag     (compare_tag),
    .compare_promote (compare_promote),
    .compare_last    (compare_last),
    .select_advance  (select_advance),
    .select_done     (select_done),
    .select_keep     (select_keep),
    .ready           (merge_ready),
    .valid           (merge_valid),
    .remaining       (remaining),
    .coverage        (coverage),
    .per_sample      (per_sample),
    .ids             (merge_ids),
    .pos             (merge_pos),
    .tag             (merge_tag),
    .last            (merge_last)
  );

  // SELECT, CROSSBAR AND WARP BUFFERS
  srs_slice_compact #(
    .COMPACT_WIDTH (COMPACT_WIDTH)
  ) u_compact (
    .gclk           (gclk),
    .rst_n          (rst_n),
    .merge_valid    (merge_valid),
    .remaining      (remaining),
    .coverage       (coverage),
    .per_sample     (per_sample),
    .ids            (merge_ids),
    .pos            (merge_pos),
    .tag            (merge_tag),
    .last           (merge_last),
    .select_advance (select_advance),
    .select_done    (select_done),
    .select_keep    (select_keep),
    .in_valid       (in_valid),
    .fifo_empty     (fifo_empty),
    .compare_valid  (compare_valid),
    .flush          (flush),
    .warp_timeout   (warp_timeout),
    .warp_valid     (warp_valid),
    .warp_data      (warp_data),
    .warp_ready     (warp_ready),
    .idle           (idle)
  );

endmodule
