// Input FIFO of the slice, nine quads deep.
module srs_slice_fifo #(
  parameter int WIDTH = 334,
  parameter int DEPTH = 9
) (
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             popped
);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] write_pointer;   // one-hot
  logic [DEPTH-1:0] read_pointer;    // one-hot
  logic [WIDTH-1:0] entry [DEPTH];

  // STORAGE
  always_ff @(posedge gclk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_pointer[e]) begin
        entry[e] <= write_data;
      end
    end
  end

  // POINTERS AND VALID BITS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      popped <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~({DEPTH{pop}} & read_pointer)) | ({DEPTH{write}} & write_pointer);
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      popped <= pop;
    end
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (entry[e] & {WIDTH{read_pointer[e]}});
    end
  end

  assign empty = entry_valid == '0;
  assign head_valid = !empty;

  // CHECKS
  // A write lands on a free entry, or on the head while it is popped. The credit loop keeps at most DEPTH quads
  // outstanding.
  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    !write || (entry_valid & write_pointer) == '0 || (pop && read_pointer == write_pointer));

  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    !pop || head_valid);

endmodule
