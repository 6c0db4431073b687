// Output and skid registers of one dispatch port.
module srs_top_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         grant,
  input  logic [399:0] grant_data,
  output logic         room,       // a grant registered at the next edge finds a free register
  output logic         disp_valid,
  output logic [399:0] disp_data,
  input  logic         disp_ready,
  output logic         empty
);

  logic         skid_valid;
  logic [399:0] skid_data;
  logic         out_free;

  // A grant arrives one cycle after its pick is registered, so room looks one edge
  // ahead: the skid register is empty after the next edge unless the output
  // register stalls while the skid register or a grant holds a warp. disp_ready
  // reaches only this qualifier and the output register, never the choice itself.
  assign out_free = !disp_valid || disp_ready;
  assign room = out_free || !(skid_valid || grant);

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

  // The output register is clocked when it may change and the skid register while
  // it is empty, so neither needs a hold select.
  logic out_clk;
  logic skid_clk;

  srs_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_free),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  srs_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_valid),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    disp_data <= skid_valid ? skid_data : grant_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= grant_data;
  end

  assign empty = !(disp_valid || skid_valid);

endmodule
