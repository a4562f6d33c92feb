// Core reset pipeline
module pbm_reset_pipe #(
  parameter int PARTS = 5,
  parameter int UNITS = 6
) (
  input  logic clk,
  input  logic rst_sync_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  logic unit_stage;

  // Assert everywhere on the first edge and release in steps. A partition
  // registers its reset once more at its edge, so the top's own units take
  // one extra stage and both leave reset on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      part_rst_n <= '0;
      unit_stage <= 1'b0;
      unit_rst_n <= '0;
    end else begin
      part_rst_n <= '1;
      unit_stage <= 1'b1;
      unit_rst_n <= {UNITS{unit_stage}};
    end
  end

endmodule
