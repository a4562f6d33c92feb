// Bank update arbiter
module pbm_bank_arbiter (
  input  logic clk,
  input  logic rst_n,

  // request flags, each from a flop
  input  logic tx0_arrived,
  input  logic tx0_queued,
  input  logic tx1_arrived,
  input  logic tx1_queued,
  input  logic reclaim_arrived,
  input  logic reclaim_queued,
  input  logic pop_request,
  input  logic config_request,
  input  logic config_urgent,

  // one-hot grant
  output logic grant_tx0,
  output logic grant_tx1,
  output logic grant_reclaim,
  output logic grant_pop,
  output logic grant_config
);

  logic tx0_request;
  logic tx1_request;
  logic reclaim_request;
  logic traffic_slot;
  logic tx1_turn;

  assign tx0_request = tx0_arrived | tx0_queued;
  assign tx1_request = tx1_arrived | tx1_queued;
  assign reclaim_request = reclaim_arrived | reclaim_queued;

  // a configuration access that has waited goes first, then a free-list pop
  assign grant_config = config_urgent | (config_request & ~pop_request & ~tx0_request & ~tx1_request & ~reclaim_request);
  assign grant_pop = pop_request & ~config_urgent;
  assign traffic_slot = ~config_urgent & ~pop_request;

  // alternate the transmit ports, reclaim only when neither waits
  assign grant_tx0 = traffic_slot & tx0_request & (~tx1_request | ~tx1_turn);
  assign grant_tx1 = traffic_slot & tx1_request & (~tx0_request | tx1_turn);
  assign grant_reclaim = traffic_slot & reclaim_request & ~tx0_request & ~tx1_request;

  // remember which port goes next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx1_turn <= 1'b0;
    end else if (grant_tx0) begin
      tx1_turn <= 1'b1;
    end else if (grant_tx1) begin
      tx1_turn <= 1'b0;
    end
  end

endmodule
