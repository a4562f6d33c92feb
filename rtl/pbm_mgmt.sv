// Management ring node and crossing
module pbm_mgmt (
  // ring side, mgmt_clk domain
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mgmt_in_valid,
  output logic mgmt_in_ready,
  input  logic [31:0] mgmt_in_data,
  input  logic mgmt_in_last,
  output logic mgmt_out_valid,
  input  logic mgmt_out_ready,
  output logic [31:0] mgmt_out_data,
  output logic mgmt_out_last,
  input  logic [3:0] mgmt_node_id,
  // core side, clk domain
  input  logic clk,
  input  logic core_rst_n,
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic cmd_write,
  output logic [31:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic rsp_valid,
  input  logic [1:0] rsp_status,
  input  logic [31:0] rsp_rdata
);

  logic ring_rst_n;
  logic ring_request;
  logic ring_acknowledge;
  logic ring_side_rst_n;
  logic ring_clear_n;
  logic core_request;
  logic core_acknowledge;
  logic core_side_rst_n;
  logic core_clear_n;

  logic in_valid;
  logic in_ready;
  logic [31:0] in_data;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [31:0] out_data;
  logic out_last;

  logic ring_command_valid;
  logic ring_command_ready;
  logic [64:0] ring_command_data;
  logic ring_response_valid;
  logic ring_response_ready;
  logic [33:0] ring_response_data;
  logic core_command_valid;
  logic core_command_ready;
  logic [64:0] core_command_data;
  logic core_response_valid;
  logic core_response_ready;
  logic [33:0] core_response_data;

  // synchronize the ring reset pin
  pbm_reset_sync u_sync_ring_reset (
    .clk(mgmt_clk),
    .rst_n_raw(mgmt_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_rst_n)
  );

  // clear both sides of the crossing on either reset
  pbm_mgmt_reset u_ring_handshake (
    .clk(mgmt_clk),
    .rst_n(ring_rst_n),
    .far_request(core_request),
    .far_acknowledge(core_acknowledge),
    .request(ring_request),
    .acknowledge(ring_acknowledge),
    .side_rst_n(ring_side_rst_n),
    .clear_n(ring_clear_n)
  );

  pbm_mgmt_reset u_core_handshake (
    .clk(clk),
    .rst_n(core_rst_n),
    .far_request(ring_request),
    .far_acknowledge(ring_acknowledge),
    .request(core_request),
    .acknowledge(core_acknowledge),
    .side_rst_n(core_side_rst_n),
    .clear_n(core_clear_n)
  );

  // register the ring ports
  pbm_mgmt_skid #(
    .WIDTH(33)
  ) u_in_slice (
    .clk(mgmt_clk),
    .rst_n(ring_rst_n),
    .in_valid(mgmt_in_valid),
    .in_ready(mgmt_in_ready),
    .in_data({mgmt_in_last, mgmt_in_data}),
    .out_valid(in_valid),
    .out_ready(in_ready),
    .out_data({in_last, in_data})
  );

  pbm_mgmt_skid #(
    .WIDTH(33)
  ) u_out_slice (
    .clk(mgmt_clk),
    .rst_n(ring_rst_n),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data({out_last, out_data}),
    .out_valid(mgmt_out_valid),
    .out_ready(mgmt_out_ready),
    .out_data({mgmt_out_last, mgmt_out_data})
  );

  // parse, forward and answer
  pbm_mgmt_node u_node (
    .clk(mgmt_clk),
    .rst_n(ring_rst_n),
    .node_id_strap(mgmt_node_id),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .crossing_ready(ring_side_rst_n),
    .command_valid(ring_command_valid),
    .command_ready(ring_command_ready),
    .command_data(ring_command_data),
    .response_valid(ring_response_valid),
    .response_ready(ring_response_ready),
    .response_data(ring_response_data)
  );

  // cross commands into clk and answers back
  pbm_mgmt_fifo #(
    .WIDTH(65),
    .DEPTH(2)
  ) u_command_fifo (
    .test_enable(scan_en),
    .write_clk(mgmt_clk),
    .write_clear_n(ring_clear_n),
    .write_enable(ring_side_rst_n),
    .write_valid(ring_command_valid),
    .write_ready(ring_command_ready),
    .write_data(ring_command_data),
    .read_clk(clk),
    .read_clear_n(core_clear_n),
    .read_enable(core_side_rst_n),
    .read_valid(core_command_valid),
    .read_ready(core_command_ready),
    .read_data(core_command_data)
  );

  pbm_mgmt_fifo #(
    .WIDTH(34),
    .DEPTH(2)
  ) u_response_fifo (
    .test_enable(scan_en),
    .write_clk(clk),
    .write_clear_n(core_clear_n),
    .write_enable(core_side_rst_n),
    .write_valid(core_response_valid),
    .write_ready(core_response_ready),
    .write_data(core_response_data),
    .read_clk(mgmt_clk),
    .read_clear_n(ring_clear_n),
    .read_enable(ring_side_rst_n),
    .read_valid(ring_response_valid),
    .read_ready(ring_response_ready),
    .read_data(ring_response_data)
  );

  // drive the configuration engine
  pbm_mgmt_core u_core (
    .clk(clk),
    .rst_n(core_side_rst_n),
    .command_valid(core_command_valid),
    .command_ready(core_command_ready),
    .command_data(core_command_data),
    .response_valid(core_response_valid),
    .response_ready(core_response_ready),
    .response_data(core_response_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata)
  );

endmodule
