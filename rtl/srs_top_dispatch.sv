// Dispatch port serving four slices, two of them through a pre-merge.
module srs_top_dispatch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          warp_valid,   // direct, direct, merged, merged
  input  logic [3:0][399:0]   warp_data,
  output logic [3:0]          warp_ready,
  output logic                disp_valid,
  output logic [399:0]        disp_data,
  input  logic                disp_ready,
  output logic                empty
);

  logic [3:0]          held_valid;
  logic [3:0][399:0]   held_data;
  logic [3:0]          held_take;
  logic                merge_valid;
  logic [399:0]        merge_data;
  logic                merge_take;
  logic [3:0]          slot_valid;
  logic [1:0]          turn;
  logic [1:0]          slot;
  logic                found;
  logic                grant;
  logic [399:0]        grant_data;
  logic                skid_valid;
  logic [399:0]        skid_data;
  logic                out_free;

  // SLICE REGISTERS
  for (genvar source = 0; source < 4; source++) begin : g_source
    srs_top_capture u_capture (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (warp_valid[source]),
      .in_data   (warp_data[source]),
      .in_ready  (warp_ready[source]),
      .out_valid (held_valid[source]),
      .out_data  (held_data[source]),
      .out_take  (held_take[source])
    );
  end

  // PRE-MERGE
  srs_top_merge u_premerge (
    .clk          (clk),
    .rst_n        (rst_n),
    .first_valid  (held_valid[2]),
    .first_data   (held_data[2]),
    .first_take   (held_take[2]),
    .second_valid (held_valid[3]),
    .second_data  (held_data[3]),
    .second_take  (held_take[3]),
    .out_valid    (merge_valid),
    .out_data     (merge_data),
    .out_take     (merge_take)
  );

  // PORT ARBITER
  // Four turns: first direct slice, pre-merge, second direct slice, pre-merge.
  assign slot_valid = {merge_valid, held_valid[1], merge_valid, held_valid[0]};

  always_comb begin
    found = 1'b0;
    slot = turn;
    for (int step = 0; step < 4; step++) begin
      if (!found && slot_valid[turn + 2'(step)]) begin
        found = 1'b1;
        slot = turn + 2'(step);
      end
    end
  end

  assign grant = found && !skid_valid;
  assign held_take[0] = grant && slot == 2'd0;
  assign held_take[1] = grant && slot == 2'd2;
  assign merge_take = grant && slot[0];

  always_comb begin
    if (slot[0]) begin
      grant_data = merge_data;
    end else if (slot[1]) begin
      grant_data = held_data[1];
    end else begin
      grant_data = held_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (grant) begin
      turn <= slot + 2'd1;
    end
  end

  // OUTPUT REGISTER AND SKID
  // disp_ready only reaches the output register, because the arbiter looks
  // at the skid register alone.
  assign out_free = !disp_valid || disp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      disp_valid <= skid_valid || grant;
      skid_valid <= 1'b0;
    end else if (grant) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      disp_data <= skid_valid ? skid_data : grant_data;
    end
    if (!skid_valid) begin
      skid_data <= grant_data;
    end
  end

  assign empty = !(|held_valid || merge_valid || disp_valid || skid_valid);

endmodule
