// Output register with skid entry
module pbm_out_stage #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready,
  output logic taken
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic push;
  logic load;

  // The pin's ready only steers these flops. The source sees a registered
  // ready, and the skid entry catches the word it sends while the pin stalls.
  assign in_ready = !skid_valid;
  assign push = in_valid && !skid_valid;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      taken <= 1'b0;
    end else begin
      taken <= out_valid && out_ready;
      if (load) begin
        out_valid <= skid_valid || push;
        out_data <= skid_valid ? skid_data : in_data;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data <= in_data;
      end
    end
  end

endmodule
