// Landing flops of the bank results
module pbm_result_hop
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // results as they leave the banks
  input  logic [BANKS-1:0] res_valid,
  input  logic [BANKS-1:0][1:0] res_source,
  input  logic [BANKS-1:0][TW-1:0] res_tag,
  input  logic [BANKS-1:0][CW-1:0] res_next,
  input  logic [BANKS-1:0] res_eop,
  input  logic [BANKS-1:0][BW-1:0] res_bytes,
  input  logic [BANKS-1:0] res_error,
  input  logic [BANKS-1:0] res_freed,
  input  logic [BANKS-1:0][PW-1:0] res_port,

  // results one cycle later
  output logic [BANKS-1:0] hop_valid,
  output logic [BANKS-1:0][1:0] hop_source,
  output logic [BANKS-1:0][TW-1:0] hop_tag,
  output logic [BANKS-1:0][CW-1:0] hop_next,
  output logic [BANKS-1:0] hop_eop,
  output logic [BANKS-1:0][BW-1:0] hop_bytes,
  output logic [BANKS-1:0] hop_error,
  output logic [BANKS-1:0] hop_freed,
  output logic [BANKS*PW-1:0] hop_port
);

  // keep freed apart from valid, so the tally lanes come from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_valid <= '0;
      hop_source <= '0;
      hop_tag <= '0;
      hop_next <= '0;
      hop_eop <= '0;
      hop_bytes <= '0;
      hop_error <= '0;
      hop_freed <= '0;
      hop_port <= '0;
    end else begin
      hop_valid <= res_valid;
      hop_source <= res_source;
      hop_tag <= res_tag;
      hop_next <= res_next;
      hop_eop <= res_eop;
      hop_bytes <= res_bytes;
      hop_error <= res_error;
      hop_freed <= res_valid & res_freed;
      hop_port <= res_port;
    end
  end

endmodule
