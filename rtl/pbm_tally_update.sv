// Queue count update arithmetic
module pbm_tally_update
  import pbm_pkg::*;
(
  input  logic [COUNT_W-1:0] count,
  input  logic [4:0] pending,
  input  logic [LW-1:0] cells,
  input  logic signed [LW+1:0] offset,
  input  logic admission,
  output logic [COUNT_W-1:0] base,
  output logic [COUNT_W-1:0] second
);

  logic [COUNT_W:0] drained;
  logic [COUNT_W+1:0] moved;
  logic [COUNT_W-1:0] plus;
  logic [COUNT_W-1:0] minus;

  // Apply pending decrements, never below zero
  assign drained = {1'b0, count} - (COUNT_W + 1)'(pending);
  assign base = drained[COUNT_W] ? '0 : drained[COUNT_W-1:0];

  // Add or take the cells in the same adder as the drain
  assign moved = {2'b00, count} + (COUNT_W + 2)'(offset);
  assign plus = drained[COUNT_W] ? COUNT_W'(cells) : moved[COUNT_W-1:0];
  assign minus = moved[COUNT_W+1] ? '0 : moved[COUNT_W-1:0];
  assign second = admission ? plus : minus;

endmodule
