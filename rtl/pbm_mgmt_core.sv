// Management commands, core side
module pbm_mgmt_core (
  input  logic clk,
  input  logic rst_n,

  // commands from the crossing
  input  logic command_valid,
  output logic command_ready,
  input  logic [64:0] command_data,

  // answers into the crossing
  output logic response_valid,
  input  logic response_ready,
  output logic [33:0] response_data,

  // configuration engine
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic cmd_write,
  output logic [31:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic rsp_valid,
  input  logic [1:0] rsp_status,
  input  logic [31:0] rsp_rdata
);

  logic waiting;
  logic answer_valid;
  logic [1:0] answer_status;
  logic [31:0] answer_rdata;
  logic answer_taken;

  // Take a command only when the engine has answered the last one and the
  // answer queue has room, so the answer can never be refused.
  assign command_ready = !cmd_valid & !waiting & response_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (command_valid & command_ready) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end else if (command_valid & command_ready) begin
      cmd_write <= command_data[64];
      cmd_addr <= command_data[63:32];
      cmd_wdata <= command_data[31:0];
    end
  end

  // An answer that arrives while nothing is waiting belongs to a command
  // dropped by a crossing reset, and is ignored.
  assign answer_taken = rsp_valid & waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (cmd_valid & cmd_ready) begin
      waiting <= 1'b1;
    end else if (answer_taken) begin
      waiting <= 1'b0;
    end
  end

  // register the engine's answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_status <= '0;
      answer_rdata <= '0;
    end else if (answer_taken) begin
      answer_status <= rsp_status;
      answer_rdata <= rsp_rdata;
    end
  end

  assign response_valid = answer_valid;
  assign response_data = {answer_status, answer_rdata};

endmodule
