// Management ring node
module pbm_mgmt_node (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] node_id_strap,

  // incoming words
  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic in_last,

  // outgoing words
  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_data,
  output logic out_last,

  // commands into the crossing
  input  logic crossing_ready,
  output logic command_valid,
  input  logic command_ready,
  output logic [64:0] command_data,

  // answers from the crossing
  input  logic response_valid,
  output logic response_ready,
  input  logic [33:0] response_data
);

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD_COMMAND = 2'd2;

  typedef enum logic [1:0] {
    IN_HEADER,
    IN_FORWARD,
    IN_DROP,
    IN_COMMAND
  } in_state_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_ISSUE,
    SLOT_WAIT,
    SLOT_SEND
  } slot_state_t;

  in_state_t in_state;
  slot_state_t slot;
  logic [3:0] node_id;
  logic [3:0] source;
  logic [3:0] opcode;
  logic [7:0] tag;
  logic [31:0] address;
  logic [31:0] write_data;
  logic [1:0] words;
  logic [1:0] status;
  logic [31:0] read_data;
  logic [1:0] send_word;

  logic header_response;
  logic header_ours;
  logic take_command;
  logic take_forward;
  logic forward_push;
  logic answer_push;
  logic take_word;
  logic command_good;
  logic [31:0] answer_word;

  // decode a header word
  assign header_response = in_data[31];
  assign header_ours = in_data[27:24] == node_id;
  assign take_command = !header_response & header_ours & (slot == SLOT_FREE);
  assign take_forward = !header_ours & out_ready & (slot != SLOT_SEND);

  // Hold a new command header until the slot is free, and hold a forwarded
  // header while an answer waits, so the two never interleave on the ring.
  always_comb begin
    case (in_state)
      IN_HEADER:  in_ready = take_command | (header_response & header_ours) | take_forward;
      IN_FORWARD: in_ready = out_ready;
      default:    in_ready = 1'b1;
    endcase
  end

  assign take_word = in_valid & in_ready;
  assign forward_push = take_word & ((in_state == IN_FORWARD) | ((in_state == IN_HEADER) & !header_ours));
  assign answer_push = (slot == SLOT_SEND) & (in_state != IN_FORWARD) & out_ready;

  // build the answer words
  always_comb begin
    case (send_word)
      2'd0:    answer_word = {1'b1, 3'b000, source, node_id, opcode, tag, 8'h00};
      2'd1:    answer_word = {30'd0, status};
      default: answer_word = read_data;
    endcase
  end

  assign out_valid = forward_push | answer_push;
  assign out_data = answer_push ? answer_word : in_data;
  assign out_last = answer_push ? (send_word == 2'd2) : in_last;

  // check length and opcode on the last word
  assign command_good = ((opcode == OP_READ) & (words == 2'd1)) | ((opcode == OP_WRITE) & (words == 2'd2));

  // sample the strap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= '0;
    end else begin
      node_id <= node_id_strap;
    end
  end

  // track packets on the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_state <= IN_HEADER;
    end else if (take_word) begin
      case (in_state)
        IN_HEADER: begin
          if (in_last) begin
            in_state <= IN_HEADER;
          end else if (!header_ours) begin
            in_state <= IN_FORWARD;
          end else if (header_response) begin
            in_state <= IN_DROP;
          end else begin
            in_state <= IN_COMMAND;
          end
        end
        default: begin
          if (in_last) begin
            in_state <= IN_HEADER;
          end
        end
      endcase
    end
  end

  // collect a command for this node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
      opcode <= '0;
      tag <= '0;
      words <= '0;
      address <= '0;
      write_data <= '0;
    end else if (take_word & (in_state == IN_HEADER) & take_command) begin
      source <= in_data[23:20];
      opcode <= in_data[19:16];
      tag <= in_data[15:8];
      words <= 2'd1;
      address <= '0;
      write_data <= '0;
    end else if (take_word & (in_state == IN_COMMAND)) begin
      if (words != 2'd3) begin
        words <= words + 2'd1;
      end
      if (words == 2'd1) begin
        address <= in_data;
      end
      if (words == 2'd2) begin
        write_data <= in_data;
      end
    end
  end

  // run the command slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_FREE;
      status <= '0;
      read_data <= '0;
      send_word <= '0;
    end else begin
      case (slot)
        SLOT_FREE: begin
          if (take_word & (in_state == IN_HEADER) & take_command & in_last) begin
            slot <= SLOT_SEND;
            status <= STATUS_BAD_COMMAND;
            read_data <= '0;
          end else if (take_word & (in_state == IN_COMMAND) & in_last) begin
            if (command_good) begin
              slot <= SLOT_ISSUE;
            end else begin
              slot <= SLOT_SEND;
              status <= STATUS_BAD_COMMAND;
            end
            read_data <= '0;
          end
        end
        SLOT_ISSUE: begin
          if (!crossing_ready) begin
            slot <= SLOT_SEND;
            status <= STATUS_NOT_READY;
          end else if (command_ready) begin
            slot <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          // A core reset clears the crossing and loses the core's answer, so
          // answer not-ready from here rather than leave the sender waiting.
          if (!crossing_ready) begin
            slot <= SLOT_SEND;
            status <= STATUS_NOT_READY;
            read_data <= '0;
          end else if (response_valid) begin
            slot <= SLOT_SEND;
            status <= response_data[33:32];
            read_data <= (opcode == OP_READ) ? response_data[31:0] : '0;
          end
        end
        default: begin
          if (answer_push) begin
            send_word <= (send_word == 2'd2) ? 2'd0 : send_word + 2'd1;
            if (send_word == 2'd2) begin
              slot <= SLOT_FREE;
            end
          end
        end
      endcase
    end
  end

  // pass the command into the crossing
  assign command_valid = (slot == SLOT_ISSUE) & crossing_ready;
  assign command_data = {opcode == OP_WRITE, address, write_data};
  assign response_ready = (slot == SLOT_WAIT) & crossing_ready;

endmodule
