// Late-drop FIFO of the tally
module pbm_tally_fifo #(
  parameter int WIDTH = 15,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [AW-1:0] read_ptr;
  logic [AW-1:0] write_ptr;
  logic [AW:0] used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      used <= '0;
    end else begin
      if (push) begin
        entries[write_ptr] <= push_data;
        write_ptr <= write_ptr + AW'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + AW'(1);
      end
      used <= used + (AW + 1)'(push) - (AW + 1)'(pop);
    end
  end

  assign head_valid = used != '0;
  assign head_data = entries[read_ptr];

endmodule
