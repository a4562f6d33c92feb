// Tally partition
module pbm_tally
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // admission requests and verdicts
  input  logic adm_valid,
  input  logic [QW-1:0] adm_queue,
  input  logic [PW-1:0] adm_port,
  input  logic [LW-1:0] adm_cells,
  output logic verdict_valid,
  output logic verdict_admit,
  output logic adm_open,

  // free count from the top
  input  logic [FW-1:0] free_cells,

  // transmit decrements of queue counts
  input  logic txq0_valid,
  input  logic [QW-1:0] txq0_queue,
  input  logic txq1_valid,
  input  logic [QW-1:0] txq1_queue,
  output logic pending_full,

  // late-drop decrements of queue counts
  input  logic drop_valid,
  input  logic [QW-1:0] drop_queue,
  input  logic [LW-1:0] drop_cells,
  output logic drop_credit,

  // ingress-port counts
  input  logic link_valid,
  input  logic [PW-1:0] link_port,
  input  logic [BANKS-1:0] freed_valid,
  input  logic [BANKS*PW-1:0] freed_port,

  // configuration
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

endmodule
