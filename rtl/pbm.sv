// Edson-PBM top
module pbm
  import pbm_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // ring clock and reset
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // allocation
  output logic ing_alloc_valid,
  input  logic ing_alloc_ready,
  output logic [CW-1:0] ing_alloc_cell,

  // enqueue link
  input  logic ing_link_valid,
  output logic ing_link_ready,
  input  logic [CW-1:0] ing_link_cell,
  input  logic [CW-1:0] ing_link_next,
  input  logic ing_link_eop,
  input  logic [BW-1:0] ing_link_bytes,
  input  logic [KW-1:0] ing_link_copies,
  input  logic [PW-1:0] ing_link_port,

  // admission request
  input  logic ing_adm_valid,
  output logic ing_adm_ready,
  input  logic [QW-1:0] ing_adm_queue,
  input  logic [PW-1:0] ing_adm_port,
  input  logic [LW-1:0] ing_adm_cells,

  // admission verdict
  output logic ing_verdict_valid,
  input  logic ing_verdict_ready,
  output logic ing_verdict_admit,

  // transmit events, port 0
  input  logic egr_tx0_valid,
  output logic egr_tx0_ready,
  input  logic [CW-1:0] egr_tx0_cell,
  input  logic [QW-1:0] egr_tx0_queue,
  input  logic [PW-1:0] egr_tx0_port,

  // transmit events, port 1
  input  logic egr_tx1_valid,
  output logic egr_tx1_ready,
  input  logic [CW-1:0] egr_tx1_cell,
  input  logic [QW-1:0] egr_tx1_queue,
  input  logic [PW-1:0] egr_tx1_port,

  // chain responses, port 0
  output logic egr_rsp0_valid,
  input  logic egr_rsp0_ready,
  output logic [CW-1:0] egr_rsp0_next,
  output logic egr_rsp0_eop,
  output logic [BW-1:0] egr_rsp0_bytes,
  output logic egr_rsp0_error,

  // chain responses, port 1
  output logic egr_rsp1_valid,
  input  logic egr_rsp1_ready,
  output logic [CW-1:0] egr_rsp1_next,
  output logic egr_rsp1_eop,
  output logic [BW-1:0] egr_rsp1_bytes,
  output logic egr_rsp1_error,

  // late drop
  input  logic egr_drop_valid,
  output logic egr_drop_ready,
  input  logic [CW-1:0] egr_drop_cell,
  input  logic [QW-1:0] egr_drop_queue,
  input  logic [PW-1:0] egr_drop_port,
  input  logic [LW-1:0] egr_drop_cells,

  // management ring in
  input  logic mgmt_in_valid,
  output logic mgmt_in_ready,
  input  logic [31:0] mgmt_in_data,
  input  logic mgmt_in_last,

  // management ring out
  output logic mgmt_out_valid,
  input  logic mgmt_out_ready,
  output logic [31:0] mgmt_out_data,
  output logic mgmt_out_last,

  // node number strap
  input  logic [3:0] mgmt_node_id
);

endmodule
