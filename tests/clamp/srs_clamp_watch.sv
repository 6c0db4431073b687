// Flags a register group that turns unknown after it has once been known.
module srs_clamp_watch #(
  parameter int WIDTH = 4096,
  parameter bit CONTROL = 1'b0   // must be known once the first reset has acted
) (
  input logic             clk,
  input logic [WIDTH-1:0] state
);
  import srs_clamp_count::*;

  localparam int REPORT_LIMIT = 20;

  bit is_armed;
  int first_unknown;
  int unknown_bits;

  initial begin
    watchers++;
    if (CONTROL) control_watchers++;
  end

  // A group is armed the first time every bit is 0 or 1. Data registers without a
  // reset arm only once traffic has filled them, so the testbench checks that every
  // group is armed before VDD_MS goes off, and every control group after the first
  // reset.
  always @(posedge clk) begin
    if (!$isunknown(state)) begin
      if (!is_armed) begin
        is_armed = 1'b1;
        armed++;
        if (CONTROL) control_armed++;
      end
    end else if (is_armed) begin
      unknown_events++;
      if (unknown_events <= REPORT_LIMIT) begin
        unknown_bits = 0;
        first_unknown = -1;
        for (int b = 0; b < WIDTH; b++) begin
          if ($isunknown(state[b])) begin
            unknown_bits++;
            if (first_unknown < 0) first_unknown = b;
          end
        end
        $display("CLAMP FAIL %0.3f ns %m: %0d unknown bits, lowest %0d", $realtime, unknown_bits,
                 first_unknown);
      end
    end
  end

endmodule
