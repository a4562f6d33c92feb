// Admission compare and verdict flop
module pbm_tally_compare
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // admission in the compare stage, one-hot macro
  input  logic request_valid,
  input  logic [7:0] request_macro,

  // queue count after pending decrements, as if the admission ahead was
  // dropped and as if it was admitted; zero from every other lane
  input  logic [7:0][COUNT_W-1:0] lane_base,
  input  logic [7:0][COUNT_W-1:0] lane_alt_base,

  // limits
  input  logic [FW-1:0] threshold,
  input  logic [COUNT_W-1:0] port_count,
  input  logic [COUNT_W-1:0] port_limit,

  output logic verdict_valid,
  output logic verdict_admit,

  // next verdict for the lane of the admission, for its own verdict copy
  output logic [7:0] lane_admit
);

  // The merged counts stay nets of their own in the netlist, so that a
  // metal-only change can read them
  (* keep *) logic [COUNT_W-1:0] pick_base;
  (* keep *) logic [COUNT_W-1:0] pick_alt_base;
  logic base_ok;
  logic alt_ok;
  logic queue_ok;
  logic port_ok;
  logic admit;

  // Merge the lanes, since only the admission's lane is nonzero
  always_comb begin
    pick_base = '0;
    pick_alt_base = '0;
    for (int m = 0; m < 8; m++) begin
      pick_base = pick_base | lane_base[m];
      pick_alt_base = pick_alt_base | lane_alt_base[m];
    end
  end

  // Compare both versions, then take the admitted one when the admission
  // just decided was admitted. The versions are equal unless that admission
  // was to the same queue.
  assign base_ok = pick_base < COUNT_W'(threshold);
  assign alt_ok = pick_alt_base < COUNT_W'(threshold);
  assign queue_ok = verdict_admit ? alt_ok : base_ok;
  assign port_ok = port_count < port_limit;
  assign admit = request_valid && queue_ok && port_ok;

  assign lane_admit = admit ? request_macro : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_admit <= 1'b0;
    end else begin
      verdict_valid <= request_valid;
      verdict_admit <= admit;
    end
  end

endmodule
