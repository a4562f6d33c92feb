// Credit counter of one request channel
module pbm_credit #(
  parameter int DEPTH = 8,
  localparam int NW = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic credit,
  output logic available,
  output logic spare_one,
  output logic spare_two
);

  logic credit_q;
  logic [NW-1:0] count;
  logic [NW-1:0] count_next;

  assign count_next = count - NW'(take) + NW'(credit_q);

  // flags of the count now and after this edge
  assign available = count != '0;
  assign spare_one = count_next != '0;
  assign spare_two = count_next > NW'(1);

  // land the credit pulse, then count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count <= NW'(DEPTH);
    end else begin
      credit_q <= credit;
      count <= count_next;
    end
  end

endmodule
