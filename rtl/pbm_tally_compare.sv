// Admission compare and verdict flop
module pbm_tally_compare
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // admission in the compare stage, one-hot macro
  input  logic request_valid,
  input  logic [7:0] request_macro,

  // queue count after pending decrements, both versions
  input  logic [7:0][COUNT_W-1:0] lane_base,
  input  logic [7:0] alt_macro,
  input  logic [COUNT_W-1:0] alt_base,

  // limits
  input  logic [FW-1:0] threshold,
  input  logic [COUNT_W-1:0] port_count,
  input  logic [COUNT_W-1:0] port_limit,

  output logic verdict_valid,
  output logic verdict_admit
);

  logic use_alt;
  logic [COUNT_W-1:0] lane_pick;
  logic [COUNT_W-1:0] count;
  logic queue_ok;
  logic port_ok;

  // Take the admitted version when the admission just decided was admitted
  assign use_alt = verdict_admit && |(alt_macro & request_macro);

  always_comb begin
    lane_pick = '0;
    for (int m = 0; m < 8; m++) begin
      lane_pick = lane_pick | (request_macro[m] ? lane_base[m] : '0);
    end
  end

  assign count = use_alt ? alt_base : lane_pick;
  assign queue_ok = count < COUNT_W'(threshold);
  assign port_ok = port_count < port_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_admit <= 1'b0;
    end else begin
      verdict_valid <= request_valid;
      verdict_admit <= request_valid && queue_ok && port_ok;
    end
  end

endmodule
