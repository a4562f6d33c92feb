// Queue count update arithmetic
module pbm_tally_update
  import pbm_pkg::*;
(
  input  logic [COUNT_W-1:0] count,
  input  logic [31:0] drops,
  input  logic [4:0] pending,
  input  logic [LW-1:0] cells,
  output logic [COUNT_W-1:0] base,
  output logic [COUNT_W-1:0] plus,
  output logic [COUNT_W-1:0] minus,
  output logic [31:0] drops_next
);

  logic [COUNT_W:0] drained;
  logic [COUNT_W-1:0] grown;
  logic [COUNT_W:0] shrunk;
  logic [LW:0] grow;
  logic [LW:0] take;

  // Form the cell offsets early, in parallel with the macro read
  assign grow = {1'b0, cells} - (LW + 1)'(pending);
  assign take = {1'b0, cells} + (LW + 1)'(pending);

  // Apply pending decrements, never below zero
  assign drained = {1'b0, count} - (COUNT_W + 1)'(pending);
  assign base = drained[COUNT_W] ? '0 : drained[COUNT_W-1:0];

  // Add cells after the drain in one adder
  assign grown = count + {{(COUNT_W - LW - 1){grow[LW]}}, grow};
  assign plus = drained[COUNT_W] ? COUNT_W'(cells) : grown;

  // Subtract cells after the drain, never below zero
  assign shrunk = {1'b0, count} - (COUNT_W + 1)'(take);
  assign minus = shrunk[COUNT_W] ? '0 : shrunk[COUNT_W-1:0];

  // Count one more drop, saturating
  assign drops_next = (&drops) ? drops : drops + 32'd1;

endmodule
