// Two-entry register slice
module pbm_mgmt_skid #(
  parameter int WIDTH = 33
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic room;
  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  assign push = in_valid & room;
  assign pop = head_valid & out_ready;

  // refill the head from the spare entry first
  assign head_load = !head_valid | pop;
  assign spare_load = push & head_valid & !pop;
  assign head_valid_next = head_load ? (spare_valid | push) : head_valid;
  assign spare_valid_next = spare_load | (spare_valid & !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      room <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (spare_load) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = room;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
