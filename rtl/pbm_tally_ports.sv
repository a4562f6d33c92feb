// Ingress-port cell counts
module pbm_tally_ports
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // updates from the input flops
  input  logic link_valid,
  input  logic [PW-1:0] link_port,
  input  logic [BANKS-1:0] freed_valid,
  input  logic [BANKS*PW-1:0] freed_port,

  // read ports
  input  logic [PW-1:0] read_port_a,
  output logic [COUNT_W-1:0] count_a,
  input  logic [PW-1:0] read_port_b,
  output logic [COUNT_W-1:0] count_b
);

  localparam int PORTS = 1 << PW;
  localparam int FREED_W = $clog2(BANKS + 1);

  logic [PORTS-1:0][COUNT_W-1:0] count;
  logic [PORTS-1:0][COUNT_W-1:0] count_next;
  logic [PORTS-1:0] link_hot;
  logic [BANKS-1:0][PORTS-1:0] freed_hot;

  // Decode the ports of this cycle's updates
  assign link_hot = link_valid ? PORTS'(1) << link_port : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      freed_hot[b] = freed_valid[b] ? PORTS'(1) << freed_port[b*PW +: PW] : '0;
    end
  end

  // Add the link, subtract every freed cell, never below zero
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [FREED_W-1:0] freed;
      logic [COUNT_W:0] raised;
      freed = '0;
      for (int b = 0; b < BANKS; b++) begin
        freed = freed + FREED_W'(freed_hot[b][p]);
      end
      raised = {1'b0, count[p]} + (COUNT_W + 1)'(link_hot[p]);
      count_next[p] = (raised < (COUNT_W + 1)'(freed)) ? '0 : COUNT_W'(raised - (COUNT_W + 1)'(freed));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign count_a = count[read_port_a];
  assign count_b = count[read_port_b];

endmodule
