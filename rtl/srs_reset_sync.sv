// Reset synchroniser with asynchronous assertion and synchronous release.
module srs_reset_sync (
  input  logic clk,
  input  logic rst_n,     // asynchronous, active low
  input  logic test_mode,
  output logic rst_async_n,   // falls with rst_n, released once rst_sync_n has acted
  output logic rst_sync_n,
  output logic released       // rst_sync_n without the test bypass, straight from its flop
);

  logic [1:0] release_stage;
  logic [1:0] output_stage;

  // ASYNCHRONOUS FRONT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain flops carry the assertion to a clock edge as well, so every
  // register with a synchronous reset enters reset on the same edge.
  always_ff @(posedge clk) begin
    output_stage <= {output_stage[0], release_stage[1]};
  end

  // A pulse between two edges clears the front alone, and the plain flops take it two
  // edges later. The gate holds until they have released too, so that no register is
  // let out with its state from before the pulse.
  assign rst_async_n = (release_stage[1] & output_stage[1]) | test_mode;
  assign rst_sync_n = output_stage[1] | test_mode;
  assign released = output_stage[1];

endmodule
