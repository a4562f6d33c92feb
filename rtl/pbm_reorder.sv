// Transmit port with reorder buffer
module pbm_reorder
  import pbm_pkg::*;
#(
  parameter logic [1:0] SOURCE = SRC_TX0
) (
  input  logic clk,
  input  logic rst_n,

  // transmit event port
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [CW-1:0] tx_cell,
  input  logic [QW-1:0] tx_queue,
  input  logic [PW-1:0] tx_port,

  // chain response port
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [CW-1:0] rsp_next,
  output logic rsp_eop,
  output logic [BW-1:0] rsp_bytes,
  output logic rsp_error,

  // this port's channel of every bank
  output logic [BANKS-1:0] bank_valid,
  output logic [IW-1:0] bank_index,
  output logic [PW-1:0] bank_port,
  output logic [TW-1:0] bank_tag,
  input  logic [BANKS-1:0] bank_credit,

  // tally queue decrement
  output logic txq_valid,
  output logic [QW-1:0] txq_queue,
  input  logic pending_full,

  // decrement results of every bank, as they leave the banks
  input  logic [BANKS-1:0] res_valid,
  input  logic [BANKS-1:0][1:0] res_source,
  input  logic [BANKS-1:0][TW-1:0] res_tag,
  input  logic [BANKS-1:0][CW-1:0] res_next,
  input  logic [BANKS-1:0] res_eop,
  input  logic [BANKS-1:0][BW-1:0] res_bytes,
  input  logic [BANKS-1:0] res_error,

  // the same results from the landing flops
  input  logic [BANKS-1:0] hop_valid,
  input  logic [BANKS-1:0][1:0] hop_source,
  input  logic [BANKS-1:0][TW-1:0] hop_tag,
  input  logic [BANKS-1:0][CW-1:0] hop_next,
  input  logic [BANKS-1:0] hop_eop,
  input  logic [BANKS-1:0][BW-1:0] hop_bytes,
  input  logic [BANKS-1:0] hop_error
);

  localparam int SLOTS = 1 << TW;
  localparam int RW = CW + 1 + BW + 1;

  logic accept;
  logic [TW:0] tail;
  logic [TW:0] head;
  logic [TW-1:0] head_slot;
  logic [SLOTS-1:0] filled;
  logic [RW-1:0] slot_word [SLOTS];
  logic [BANKS-1:0] bypass_lane;
  logic bypass_hit;
  logic [RW-1:0] bypass_word;
  logic bypass_taken;
  logic [BANKS-1:0] consumed;
  logic [BANKS-1:0] stored;
  logic [BANKS-1:0][RW-1:0] hop_word;
  logic [SLOTS-1:0] write_hit;
  logic [RW-1:0] write_word [SLOTS];
  logic out_in_valid;
  logic [RW-1:0] out_in_data;
  logic out_in_ready;
  logic advance;
  logic [TW:0] in_use;
  logic [TW+1:0] occupied;
  logic [BANKS-1:0] spare_one;
  logic [BANKS-1:0] spare_two;
  logic [BANKS-1:0] bank_spare;

  assign accept = tx_valid && tx_ready;

  // land the event and steer it by bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_index <= '0;
      bank_port <= '0;
      txq_valid <= 1'b0;
      txq_queue <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b] <= accept && tx_cell[CW-1:IW] == 2'(b);
      end
      bank_index <= tx_cell[IW-1:0];
      bank_port <= tx_port;
      txq_valid <= accept;
      txq_queue <= tx_queue;
    end
  end

  // tag the event with the tail slot
  assign bank_tag = tail[TW-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (txq_valid) begin
      tail <= tail + 1'b1;
    end
  end

  // Pass a result for the head slot from the bank straight to the output.
  // Every other result is written into its slot from the landing flops.
  assign head_slot = head[TW-1:0];

  always_comb begin
    bypass_hit = 1'b0;
    bypass_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bypass_lane[b] = res_valid[b] && res_source[b] == SOURCE && res_tag[b] == head_slot;
      if (bypass_lane[b]) begin
        bypass_hit = 1'b1;
        bypass_word = bypass_word | {res_next[b], res_eop[b], res_bytes[b], res_error[b]};
      end
    end
  end

  assign out_in_valid = filled[head_slot] || bypass_hit;
  assign out_in_data = filled[head_slot] ? slot_word[head_slot] : bypass_word;
  assign advance = out_in_valid && out_in_ready;
  assign bypass_taken = advance && !filled[head_slot];

  // note results already passed on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= '0;
    end else begin
      consumed <= bypass_lane & {BANKS{bypass_taken}};
    end
  end

  // A slot has one event in flight, so at most one bank returns it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stored[b] = hop_valid[b] && hop_source[b] == SOURCE && !consumed[b];
      hop_word[b] = {hop_next[b], hop_eop[b], hop_bytes[b], hop_error[b]};
    end
    for (int s = 0; s < SLOTS; s++) begin
      write_hit[s] = 1'b0;
      write_word[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (stored[b] && hop_tag[b] == TW'(s)) begin
          write_hit[s] = 1'b1;
          write_word[s] = write_word[s] | hop_word[b];
        end
      end
    end
  end

  // fill and drain slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (advance) begin
      head <= head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        filled[s] <= 1'b0;
        slot_word[s] <= '0;
      end else begin
        if (advance && head_slot == TW'(s)) begin
          filled[s] <= 1'b0;
        end else if (write_hit[s]) begin
          filled[s] <= 1'b1;
        end
        if (write_hit[s]) begin
          slot_word[s] <= write_word[s];
        end
      end
    end
  end

  pbm_out_stage #(
    .WIDTH(RW)
  ) u_rsp_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(out_in_valid),
    .in_data(out_in_data),
    .in_ready(out_in_ready),
    .out_valid(rsp_valid),
    .out_data({rsp_next, rsp_eop, rsp_bytes, rsp_error}),
    .out_ready(rsp_ready),
    .taken()
  );

  // count bank credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    pbm_credit #(
      .DEPTH(8)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .take(bank_valid[b]),
      .credit(bank_credit[b]),
      .available(),
      .spare_one(spare_one[b]),
      .spare_two(spare_two[b])
    );
  end

  // Ready counts the event in the port flop and keeps room for one more
  // that may be taken on this edge, in the buffer and in every bank.
  assign in_use = tail - head;
  assign occupied = (TW + 2)'(in_use) + (TW + 2)'(txq_valid) + (TW + 2)'(tx_ready);
  assign bank_spare = tx_ready ? spare_two : spare_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= occupied < (TW + 2)'(SLOTS) && &bank_spare && !pending_full;
    end
  end

endmodule
