// Power sequencer of the switched slices.
module srs_top_power (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_off_req,         // asynchronous
  input  logic draw_state_loaded,
  input  logic drained,
  output logic accept,
  output logic flush,
  output logic clamp_open,
  output logic slice_rst_n,
  output logic clock_enable,
  output logic pwr_off_ack
);

  typedef enum logic [2:0] {
    OFF,
    WAKE,       // clock on, slice reset held
    SETTLE,     // slice reset released
    RUN,
    DRAIN,      // no new quads, flush the slices
    CLOSE,      // clamps closed
    QUIESCE,    // slice reset asserted, clock still on
    STOP        // clock off
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       request;

  srs_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_off_req),
    .q     (request)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      count <= 3'd0;
      accept <= 1'b0;
      flush <= 1'b0;
      clamp_open <= 1'b0;
      slice_rst_n <= 1'b0;
      clock_enable <= 1'b0;
      pwr_off_ack <= 1'b1;
    end else begin
      case (state)
        OFF: begin
          if (!request) begin
            state <= WAKE;
            count <= 3'd0;
            clock_enable <= 1'b1;
          end
        end

        WAKE: begin
          if (request) begin
            state <= OFF;
            clock_enable <= 1'b0;
          end else if (count == 3'd7) begin
            state <= SETTLE;
            count <= 3'd0;
            slice_rst_n <= 1'b1;
          end else begin
            count <= count + 3'd1;
          end
        end

        // Waits for the draw state reloaded after rst_n, so that tiles
        // started once the slices run see the programmed word.
        SETTLE: begin
          if (request) begin
            state <= QUIESCE;
            count <= 3'd0;
            slice_rst_n <= 1'b0;
          end else if (count == 3'd1 && draw_state_loaded) begin
            state <= RUN;
            clamp_open <= 1'b1;
            accept <= 1'b1;
            pwr_off_ack <= 1'b0;
          end else if (count != 3'd1) begin
            count <= count + 3'd1;
          end
        end

        RUN: begin
          if (request) begin
            state <= DRAIN;
            count <= 3'd0;
            accept <= 1'b0;
            flush <= 1'b1;
          end
        end

        // The slices' idle flag is registered and can miss a quad that the
        // edge register has just handed over, so the drain must hold for
        // four cycles in a row.
        DRAIN: begin
          if (!drained) begin
            count <= 3'd0;
          end else if (count == 3'd3) begin
            state <= CLOSE;
            clamp_open <= 1'b0;
          end else begin
            count <= count + 3'd1;
          end
        end

        CLOSE: begin
          state <= QUIESCE;
          count <= 3'd0;
          flush <= 1'b0;
          slice_rst_n <= 1'b0;
        end

        // The slice reset is synchronous, so the clock runs on for a few edges.
        QUIESCE: begin
          if (count == 3'd3) begin
            state <= STOP;
            count <= 3'd0;
            clock_enable <= 1'b0;
          end else begin
            count <= count + 3'd1;
          end
        end

        STOP: begin
          if (count == 3'd1) begin
            state <= OFF;
            pwr_off_ack <= 1'b1;
          end else begin
            count <= count + 3'd1;
          end
        end
      endcase
    end
  end

endmodule
