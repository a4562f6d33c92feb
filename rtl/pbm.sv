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

  localparam int WALK_SLOTS = 4;

  // Core reset

  logic core_sync_n;
  logic [BANKS:0] part_rst_n;
  logic [6:0] unit_rst_n;

  pbm_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_n(core_sync_n)
  );

  pbm_reset_pipe #(
    .PARTS(BANKS + 1),
    .UNITS(7)
  ) u_reset_pipe (
    .clk(clk),
    .rst_sync_n(core_sync_n),
    .part_rst_n(part_rst_n),
    .unit_rst_n(unit_rst_n)
  );

  // Bank channels

  logic [BANKS-1:0] tx0_valid;
  logic [IW-1:0] tx0_index;
  logic [PW-1:0] tx0_port;
  logic [TW-1:0] tx0_tag;
  logic [BANKS-1:0] tx0_credit;
  logic [BANKS-1:0] tx1_valid;
  logic [IW-1:0] tx1_index;
  logic [PW-1:0] tx1_port;
  logic [TW-1:0] tx1_tag;
  logic [BANKS-1:0] tx1_credit;
  logic [BANKS-1:0] rcl_valid;
  logic [IW-1:0] rcl_index;
  logic [PW-1:0] rcl_port;
  logic [TW-1:0] rcl_tag;
  logic [BANKS-1:0] rcl_credit;
  logic [BANKS-1:0] lnk_valid;
  logic [IW-1:0] lnk_index;
  logic [CW-1:0] lnk_next;
  logic lnk_eop;
  logic [BW-1:0] lnk_bytes;
  logic [KW-1:0] lnk_copies;
  logic [BANKS-1:0] lnk_credit;
  logic [BANKS-1:0] res_valid;
  logic [BANKS-1:0][1:0] res_source;
  logic [BANKS-1:0][TW-1:0] res_tag;
  logic [BANKS-1:0][CW-1:0] res_next;
  logic [BANKS-1:0] res_eop;
  logic [BANKS-1:0][BW-1:0] res_bytes;
  logic [BANKS-1:0] res_error;
  logic [BANKS-1:0] res_freed;
  logic [BANKS-1:0][PW-1:0] res_port;
  logic [BANKS-1:0] free_valid;
  logic [BANKS-1:0][IW-1:0] free_index;
  logic [BANKS-1:0] free_credit;

  // Tally channels

  logic adm_valid;
  logic [QW-1:0] adm_queue;
  logic [PW-1:0] adm_port;
  logic [LW-1:0] adm_cells;
  logic verdict_valid;
  logic verdict_admit;
  logic adm_open;
  logic [FW-1:0] free_cells;
  logic txq0_valid;
  logic [QW-1:0] txq0_queue;
  logic txq1_valid;
  logic [QW-1:0] txq1_queue;
  logic pending_full;
  logic drop_valid;
  logic [QW-1:0] drop_queue;
  logic [LW-1:0] drop_cells;
  logic drop_credit;
  logic link_valid;
  logic [PW-1:0] link_port;
  logic [BANKS-1:0] freed_valid;
  logic [BANKS*PW-1:0] freed_port;

  // Configuration

  logic cmd_valid;
  logic cmd_ready;
  logic cmd_write;
  logic [31:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic rsp_valid;
  logic [1:0] rsp_status;
  logic [31:0] rsp_rdata;
  logic [BANKS:0] cfg_valid;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [BANKS:0] cfg_rvalid;
  logic [BANKS:0][31:0] cfg_rdata;

  // Occupancy and walks

  logic [BANKS-1:0] pick;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:0][IW:0] held;
  logic [BANKS-1:0][IW:0] load;
  logic [BANKS-1:0] hop_valid;
  logic [BANKS-1:0][1:0] hop_source;
  logic [BANKS-1:0][TW-1:0] hop_tag;
  logic [BANKS-1:0][CW-1:0] hop_next;
  logic [BANKS-1:0] hop_eop;
  logic [BANKS-1:0][BW-1:0] hop_bytes;
  logic [BANKS-1:0] hop_error;
  logic [WALK_SLOTS-1:0] walk_ended;
  logic [WALK_SLOTS-1:0] walk_error;
  logic [WALK_SLOTS-1:0] walk_mismatch;

  // Ingress steering

  pbm_ingress u_ingress (
    .clk(clk),
    .rst_n(unit_rst_n[0]),
    .ing_alloc_valid(ing_alloc_valid),
    .ing_alloc_ready(ing_alloc_ready),
    .ing_alloc_cell(ing_alloc_cell),
    .ing_link_valid(ing_link_valid),
    .ing_link_ready(ing_link_ready),
    .ing_link_cell(ing_link_cell),
    .ing_link_next(ing_link_next),
    .ing_link_eop(ing_link_eop),
    .ing_link_bytes(ing_link_bytes),
    .ing_link_copies(ing_link_copies),
    .ing_link_port(ing_link_port),
    .ing_adm_valid(ing_adm_valid),
    .ing_adm_ready(ing_adm_ready),
    .ing_adm_queue(ing_adm_queue),
    .ing_adm_port(ing_adm_port),
    .ing_adm_cells(ing_adm_cells),
    .ing_verdict_valid(ing_verdict_valid),
    .ing_verdict_ready(ing_verdict_ready),
    .ing_verdict_admit(ing_verdict_admit),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_credit(free_credit),
    .lnk_valid(lnk_valid),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit),
    .adm_valid(adm_valid),
    .adm_queue(adm_queue),
    .adm_port(adm_port),
    .adm_cells(adm_cells),
    .verdict_valid(verdict_valid),
    .verdict_admit(verdict_admit),
    .adm_open(adm_open),
    .link_valid(link_valid),
    .link_port(link_port),
    .load(load),
    .pick(pick),
    .grant(grant)
  );

  // Result landing

  pbm_result_hop u_result_hop (
    .clk(clk),
    .rst_n(unit_rst_n[6]),
    .res_valid(res_valid),
    .res_source(res_source),
    .res_tag(res_tag),
    .res_next(res_next),
    .res_eop(res_eop),
    .res_bytes(res_bytes),
    .res_error(res_error),
    .res_freed(res_freed),
    .res_port(res_port),
    .hop_valid(hop_valid),
    .hop_source(hop_source),
    .hop_tag(hop_tag),
    .hop_next(hop_next),
    .hop_eop(hop_eop),
    .hop_bytes(hop_bytes),
    .hop_error(hop_error),
    .hop_freed(freed_valid),
    .hop_port(freed_port)
  );

  // Occupancy

  pbm_occupancy u_occupancy (
    .clk(clk),
    .rst_n(unit_rst_n[1]),
    .pick(pick),
    .grant(grant),
    .freed_valid(freed_valid),
    .held(held),
    .load(load),
    .free_cells(free_cells)
  );

  // Transmit port 0

  pbm_reorder #(
    .SOURCE(SRC_TX0)
  ) u_reorder0 (
    .clk(clk),
    .rst_n(unit_rst_n[2]),
    .tx_valid(egr_tx0_valid),
    .tx_ready(egr_tx0_ready),
    .tx_cell(egr_tx0_cell),
    .tx_queue(egr_tx0_queue),
    .tx_port(egr_tx0_port),
    .rsp_valid(egr_rsp0_valid),
    .rsp_ready(egr_rsp0_ready),
    .rsp_next(egr_rsp0_next),
    .rsp_eop(egr_rsp0_eop),
    .rsp_bytes(egr_rsp0_bytes),
    .rsp_error(egr_rsp0_error),
    .bank_valid(tx0_valid),
    .bank_index(tx0_index),
    .bank_port(tx0_port),
    .bank_tag(tx0_tag),
    .bank_credit(tx0_credit),
    .txq_valid(txq0_valid),
    .txq_queue(txq0_queue),
    .pending_full(pending_full),
    .res_valid(res_valid),
    .res_source(res_source),
    .res_tag(res_tag),
    .res_next(res_next),
    .res_eop(res_eop),
    .res_bytes(res_bytes),
    .res_error(res_error),
    .hop_valid(hop_valid),
    .hop_source(hop_source),
    .hop_tag(hop_tag),
    .hop_next(hop_next),
    .hop_eop(hop_eop),
    .hop_bytes(hop_bytes),
    .hop_error(hop_error)
  );

  // Transmit port 1

  pbm_reorder #(
    .SOURCE(SRC_TX1)
  ) u_reorder1 (
    .clk(clk),
    .rst_n(unit_rst_n[3]),
    .tx_valid(egr_tx1_valid),
    .tx_ready(egr_tx1_ready),
    .tx_cell(egr_tx1_cell),
    .tx_queue(egr_tx1_queue),
    .tx_port(egr_tx1_port),
    .rsp_valid(egr_rsp1_valid),
    .rsp_ready(egr_rsp1_ready),
    .rsp_next(egr_rsp1_next),
    .rsp_eop(egr_rsp1_eop),
    .rsp_bytes(egr_rsp1_bytes),
    .rsp_error(egr_rsp1_error),
    .bank_valid(tx1_valid),
    .bank_index(tx1_index),
    .bank_port(tx1_port),
    .bank_tag(tx1_tag),
    .bank_credit(tx1_credit),
    .txq_valid(txq1_valid),
    .txq_queue(txq1_queue),
    .pending_full(pending_full),
    .res_valid(res_valid),
    .res_source(res_source),
    .res_tag(res_tag),
    .res_next(res_next),
    .res_eop(res_eop),
    .res_bytes(res_bytes),
    .res_error(res_error),
    .hop_valid(hop_valid),
    .hop_source(hop_source),
    .hop_tag(hop_tag),
    .hop_next(hop_next),
    .hop_eop(hop_eop),
    .hop_bytes(hop_bytes),
    .hop_error(hop_error)
  );

  // Late-drop walks

  pbm_walker #(
    .WALK_SLOTS(WALK_SLOTS)
  ) u_walker (
    .clk(clk),
    .rst_n(unit_rst_n[4]),
    .egr_drop_valid(egr_drop_valid),
    .egr_drop_ready(egr_drop_ready),
    .egr_drop_cell(egr_drop_cell),
    .egr_drop_queue(egr_drop_queue),
    .egr_drop_port(egr_drop_port),
    .egr_drop_cells(egr_drop_cells),
    .drop_valid(drop_valid),
    .drop_queue(drop_queue),
    .drop_cells(drop_cells),
    .drop_credit(drop_credit),
    .rcl_valid(rcl_valid),
    .rcl_index(rcl_index),
    .rcl_port(rcl_port),
    .rcl_tag(rcl_tag),
    .rcl_credit(rcl_credit),
    .hop_valid(hop_valid),
    .hop_source(hop_source),
    .hop_tag(hop_tag),
    .hop_next(hop_next),
    .hop_eop(hop_eop),
    .hop_error(hop_error),
    .walk_ended(walk_ended),
    .walk_error(walk_error),
    .walk_mismatch(walk_mismatch)
  );

  // Configuration engine

  pbm_config #(
    .WALK_SLOTS(WALK_SLOTS)
  ) u_config (
    .clk(clk),
    .rst_n(unit_rst_n[5]),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata),
    .part_valid(cfg_valid),
    .part_write(cfg_write),
    .part_addr(cfg_addr),
    .part_wdata(cfg_wdata),
    .part_rvalid(cfg_rvalid),
    .part_rdata(cfg_rdata),
    .held(held),
    .free_cells(free_cells),
    .walk_ended(walk_ended),
    .walk_error(walk_error),
    .walk_mismatch(walk_mismatch)
  );

  // Management ring node

  pbm_mgmt u_mgmt (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mgmt_in_valid(mgmt_in_valid),
    .mgmt_in_ready(mgmt_in_ready),
    .mgmt_in_data(mgmt_in_data),
    .mgmt_in_last(mgmt_in_last),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_ready(mgmt_out_ready),
    .mgmt_out_data(mgmt_out_data),
    .mgmt_out_last(mgmt_out_last),
    .mgmt_node_id(mgmt_node_id),
    .clk(clk),
    .core_rst_n(core_sync_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata)
  );

  // Bank 0

  pbm_bank u_bank0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .tx0_valid(tx0_valid[0]),
    .tx0_index(tx0_index),
    .tx0_port(tx0_port),
    .tx0_tag(tx0_tag),
    .tx0_credit(tx0_credit[0]),
    .tx1_valid(tx1_valid[0]),
    .tx1_index(tx1_index),
    .tx1_port(tx1_port),
    .tx1_tag(tx1_tag),
    .tx1_credit(tx1_credit[0]),
    .rcl_valid(rcl_valid[0]),
    .rcl_index(rcl_index),
    .rcl_port(rcl_port),
    .rcl_tag(rcl_tag),
    .rcl_credit(rcl_credit[0]),
    .lnk_valid(lnk_valid[0]),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit[0]),
    .res_valid(res_valid[0]),
    .res_source(res_source[0]),
    .res_tag(res_tag[0]),
    .res_next(res_next[0]),
    .res_eop(res_eop[0]),
    .res_bytes(res_bytes[0]),
    .res_error(res_error[0]),
    .res_freed(res_freed[0]),
    .res_port(res_port[0]),
    .free_valid(free_valid[0]),
    .free_index(free_index[0]),
    .free_credit(free_credit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0])
  );

  // Bank 1

  pbm_bank u_bank1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .tx0_valid(tx0_valid[1]),
    .tx0_index(tx0_index),
    .tx0_port(tx0_port),
    .tx0_tag(tx0_tag),
    .tx0_credit(tx0_credit[1]),
    .tx1_valid(tx1_valid[1]),
    .tx1_index(tx1_index),
    .tx1_port(tx1_port),
    .tx1_tag(tx1_tag),
    .tx1_credit(tx1_credit[1]),
    .rcl_valid(rcl_valid[1]),
    .rcl_index(rcl_index),
    .rcl_port(rcl_port),
    .rcl_tag(rcl_tag),
    .rcl_credit(rcl_credit[1]),
    .lnk_valid(lnk_valid[1]),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit[1]),
    .res_valid(res_valid[1]),
    .res_source(res_source[1]),
    .res_tag(res_tag[1]),
    .res_next(res_next[1]),
    .res_eop(res_eop[1]),
    .res_bytes(res_bytes[1]),
    .res_error(res_error[1]),
    .res_freed(res_freed[1]),
    .res_port(res_port[1]),
    .free_valid(free_valid[1]),
    .free_index(free_index[1]),
    .free_credit(free_credit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1])
  );

  // Bank 2

  pbm_bank u_bank2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .tx0_valid(tx0_valid[2]),
    .tx0_index(tx0_index),
    .tx0_port(tx0_port),
    .tx0_tag(tx0_tag),
    .tx0_credit(tx0_credit[2]),
    .tx1_valid(tx1_valid[2]),
    .tx1_index(tx1_index),
    .tx1_port(tx1_port),
    .tx1_tag(tx1_tag),
    .tx1_credit(tx1_credit[2]),
    .rcl_valid(rcl_valid[2]),
    .rcl_index(rcl_index),
    .rcl_port(rcl_port),
    .rcl_tag(rcl_tag),
    .rcl_credit(rcl_credit[2]),
    .lnk_valid(lnk_valid[2]),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit[2]),
    .res_valid(res_valid[2]),
    .res_source(res_source[2]),
    .res_tag(res_tag[2]),
    .res_next(res_next[2]),
    .res_eop(res_eop[2]),
    .res_bytes(res_bytes[2]),
    .res_error(res_error[2]),
    .res_freed(res_freed[2]),
    .res_port(res_port[2]),
    .free_valid(free_valid[2]),
    .free_index(free_index[2]),
    .free_credit(free_credit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2])
  );

  // Bank 3

  pbm_bank u_bank3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .tx0_valid(tx0_valid[3]),
    .tx0_index(tx0_index),
    .tx0_port(tx0_port),
    .tx0_tag(tx0_tag),
    .tx0_credit(tx0_credit[3]),
    .tx1_valid(tx1_valid[3]),
    .tx1_index(tx1_index),
    .tx1_port(tx1_port),
    .tx1_tag(tx1_tag),
    .tx1_credit(tx1_credit[3]),
    .rcl_valid(rcl_valid[3]),
    .rcl_index(rcl_index),
    .rcl_port(rcl_port),
    .rcl_tag(rcl_tag),
    .rcl_credit(rcl_credit[3]),
    .lnk_valid(lnk_valid[3]),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit[3]),
    .res_valid(res_valid[3]),
    .res_source(res_source[3]),
    .res_tag(res_tag[3]),
    .res_next(res_next[3]),
    .res_eop(res_eop[3]),
    .res_bytes(res_bytes[3]),
    .res_error(res_error[3]),
    .res_freed(res_freed[3]),
    .res_port(res_port[3]),
    .free_valid(free_valid[3]),
    .free_index(free_index[3]),
    .free_credit(free_credit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3])
  );

  // Tally

  pbm_tally u_tally (
    .clk(clk),
    .rst_n(part_rst_n[BANKS]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:8]),
    .scan_out(scan_out[19:8]),
    .adm_valid(adm_valid),
    .adm_queue(adm_queue),
    .adm_port(adm_port),
    .adm_cells(adm_cells),
    .verdict_valid(verdict_valid),
    .verdict_admit(verdict_admit),
    .adm_open(adm_open),
    .free_cells(free_cells),
    .txq0_valid(txq0_valid),
    .txq0_queue(txq0_queue),
    .txq1_valid(txq1_valid),
    .txq1_queue(txq1_queue),
    .pending_full(pending_full),
    .drop_valid(drop_valid),
    .drop_queue(drop_queue),
    .drop_cells(drop_cells),
    .drop_credit(drop_credit),
    .link_valid(link_valid),
    .link_port(link_port),
    .freed_valid(freed_valid),
    .freed_port(freed_port),
    .cfg_valid(cfg_valid[BANKS]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[BANKS]),
    .cfg_rdata(cfg_rdata[BANKS])
  );

  // The flow stitches the top's own chains.
  assign scan_out[TOP_CHAINS-1:20] = '0;

endmodule
