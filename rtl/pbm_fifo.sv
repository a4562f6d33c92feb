// Flop FIFO
module pbm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int AW = $clog2(DEPTH),
  localparam int NW = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [NW-1:0] count
);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [AW-1:0] write_ptr;
  logic [AW-1:0] read_ptr;

  // step a pointer around the ring
  function automatic logic [AW-1:0] step(input logic [AW-1:0] ptr);
    logic [AW-1:0] next;
    next = ptr + 1'b1;
    if (ptr == AW'(DEPTH - 1)) begin
      next = '0;
    end
    return next;
  endfunction

  // move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= step(write_ptr);
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count <= count + NW'(push) - NW'(pop);
    end
  end

  // store entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        slots[i] <= '0;
      end else if (push && write_ptr == AW'(i)) begin
        slots[i] <= push_data;
      end
    end
  end

  assign head = slots[read_ptr];

endmodule
