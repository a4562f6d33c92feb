// Reset synchronizer, assertion and release both clocked
module pbm_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  // hold the reset inactive during scan
  assign rst_n = stage2 | test_mode;

endmodule
