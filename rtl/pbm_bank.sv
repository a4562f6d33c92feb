// Bank partition
module pbm_bank
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // transmit decrements, port 0
  input  logic tx0_valid,
  input  logic [IW-1:0] tx0_index,
  input  logic [PW-1:0] tx0_port,
  input  logic [TW-1:0] tx0_tag,
  output logic tx0_credit,

  // transmit decrements, port 1
  input  logic tx1_valid,
  input  logic [IW-1:0] tx1_index,
  input  logic [PW-1:0] tx1_port,
  input  logic [TW-1:0] tx1_tag,
  output logic tx1_credit,

  // late-drop reclaim decrements
  input  logic rcl_valid,
  input  logic [IW-1:0] rcl_index,
  input  logic [PW-1:0] rcl_port,
  input  logic [TW-1:0] rcl_tag,
  output logic rcl_credit,

  // enqueue link writes
  input  logic lnk_valid,
  input  logic [IW-1:0] lnk_index,
  input  logic [CW-1:0] lnk_next,
  input  logic lnk_eop,
  input  logic [BW-1:0] lnk_bytes,
  input  logic [KW-1:0] lnk_copies,
  output logic lnk_credit,

  // decrement results
  output logic res_valid,
  output logic [1:0] res_source,
  output logic [TW-1:0] res_tag,
  output logic [CW-1:0] res_next,
  output logic res_eop,
  output logic [BW-1:0] res_bytes,
  output logic res_error,
  output logic res_freed,
  output logic [PW-1:0] res_port,

  // free cells to the top's staging buffer
  output logic free_valid,
  output logic [IW-1:0] free_index,
  input  logic free_credit,

  // configuration
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

endmodule
