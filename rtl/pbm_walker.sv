// Late-drop chain walker
module pbm_walker
  import pbm_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // late drop port
  input  logic egr_drop_valid,
  output logic egr_drop_ready,
  input  logic [CW-1:0] egr_drop_cell,
  input  logic [QW-1:0] egr_drop_queue,
  input  logic [PW-1:0] egr_drop_port,
  input  logic [LW-1:0] egr_drop_cells,

  // tally queue decrement
  output logic drop_valid,
  output logic [QW-1:0] drop_queue,
  output logic [LW-1:0] drop_cells,
  input  logic drop_credit,

  // reclaim channel of every bank
  output logic [BANKS-1:0] rcl_valid,
  output logic [IW-1:0] rcl_index,
  output logic [PW-1:0] rcl_port,
  output logic [TW-1:0] rcl_tag,
  input  logic [BANKS-1:0] rcl_credit,

  // decrement results from the landing flops
  input  logic [BANKS-1:0] hop_valid,
  input  logic [BANKS-1:0][1:0] hop_source,
  input  logic [BANKS-1:0][TW-1:0] hop_tag,
  input  logic [BANKS-1:0][CW-1:0] hop_next,
  input  logic [BANKS-1:0] hop_eop,
  input  logic [BANKS-1:0] hop_error,

  // walks that ended, one bit per walk
  output logic [WALK_SLOTS-1:0] walk_ended,
  output logic [WALK_SLOTS-1:0] walk_error,
  output logic [WALK_SLOTS-1:0] walk_mismatch
);

  logic accept;
  logic [CW-1:0] start_cell;
  logic [PW-1:0] start_port;
  logic drop_spare_one;
  logic drop_spare_two;
  logic drop_spare;

  // walk slots
  logic [WALK_SLOTS-1:0] active;
  logic [WALK_SLOTS-1:0] pending;
  logic [CW-1:0] walk_cell [WALK_SLOTS];
  logic [LW-1:0] remaining [WALK_SLOTS];
  logic [PW-1:0] walk_port [WALK_SLOTS];
  logic [WALK_SLOTS-1:0] start;
  localparam int NW = $clog2(WALK_SLOTS + 1);
  logic [NW-1:0] idle_slots;

  // results of each slot
  logic [WALK_SLOTS-1:0] slot_hit;
  logic [CW-1:0] slot_next [WALK_SLOTS];
  logic [WALK_SLOTS-1:0] slot_eop;
  logic [WALK_SLOTS-1:0] slot_error;
  logic [WALK_SLOTS-1:0] last_cell;
  logic [WALK_SLOTS-1:0] finish;

  // reclaim issue
  logic [BANKS-1:0] rcl_available;
  logic [WALK_SLOTS-1:0] eligible;
  logic [WALK_SLOTS-1:0] issue;
  logic issue_any;
  logic [CW-1:0] issue_cell;
  logic [PW-1:0] issue_port;
  logic [TW-1:0] issue_tag;
  logic [BANKS-1:0] issue_bank;

  assign accept = egr_drop_valid && egr_drop_ready;

  // land the drop, which goes on to the tally as it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_queue <= '0;
      drop_cells <= '0;
      start_cell <= '0;
      start_port <= '0;
    end else begin
      drop_valid <= accept;
      drop_queue <= egr_drop_queue;
      drop_cells <= egr_drop_cells;
      start_cell <= egr_drop_cell;
      start_port <= egr_drop_port;
    end
  end

  pbm_credit #(
    .DEPTH(4)
  ) u_drop_credit (
    .clk(clk),
    .rst_n(rst_n),
    .take(drop_valid),
    .credit(drop_credit),
    .available(),
    .spare_one(drop_spare_one),
    .spare_two(drop_spare_two)
  );

  // start the walk in the lowest idle slot
  always_comb begin
    start = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (!active[s]) begin
        start = '0;
        start[s] = drop_valid;
      end
    end
  end

  // match results to slots
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      slot_hit[s] = 1'b0;
      slot_next[s] = '0;
      slot_eop[s] = 1'b0;
      slot_error[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (hop_valid[b] && hop_source[b] == SRC_RECLAIM && hop_tag[b] == TW'(s)) begin
          slot_hit[s] = 1'b1;
          slot_next[s] = slot_next[s] | hop_next[b];
          slot_eop[s] = slot_eop[s] | hop_eop[b];
          slot_error[s] = slot_error[s] | hop_error[b];
        end
      end
      last_cell[s] = remaining[s] == LW'(1);
      finish[s] = slot_hit[s] && (slot_error[s] || slot_eop[s] || last_cell[s]);
    end
  end

  // pick one reclaim a cycle, lowest slot first
  always_comb begin
    issue = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      eligible[s] = active[s] && pending[s] && rcl_available[walk_cell[s][CW-1:IW]];
      if (eligible[s]) begin
        issue = '0;
        issue[s] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_cell = '0;
    issue_port = '0;
    issue_tag = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (issue[s]) begin
        issue_cell = issue_cell | walk_cell[s];
        issue_port = issue_port | walk_port[s];
        issue_tag = issue_tag | TW'(s);
      end
    end
    issue_any = |issue;
    for (int b = 0; b < BANKS; b++) begin
      issue_bank[b] = issue_any && issue_cell[CW-1:IW] == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcl_valid <= '0;
      rcl_index <= '0;
      rcl_port <= '0;
      rcl_tag <= '0;
    end else begin
      rcl_valid <= issue_bank;
      rcl_index <= issue_cell[IW-1:0];
      rcl_port <= issue_port;
      rcl_tag <= issue_tag;
    end
  end

  // The counter is taken when the reclaim is chosen, one cycle before it
  // leaves, so the choice can use the count directly.
  for (genvar b = 0; b < BANKS; b++) begin : g_rcl_credit
    pbm_credit #(
      .DEPTH(8)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .take(issue_bank[b]),
      .credit(rcl_credit[b]),
      .available(rcl_available[b]),
      .spare_one(),
      .spare_two()
    );
  end

  // step each walk
  always_ff @(posedge clk) begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
        pending[s] <= 1'b0;
        walk_cell[s] <= '0;
        remaining[s] <= '0;
        walk_port[s] <= '0;
      end else if (start[s]) begin
        active[s] <= 1'b1;
        pending[s] <= 1'b1;
        walk_cell[s] <= start_cell;
        remaining[s] <= drop_cells;
        walk_port[s] <= start_port;
      end else if (finish[s]) begin
        active[s] <= 1'b0;
        pending[s] <= 1'b0;
      end else if (slot_hit[s]) begin
        pending[s] <= 1'b1;
        walk_cell[s] <= slot_next[s];
        remaining[s] <= remaining[s] - 1'b1;
      end else if (issue[s]) begin
        pending[s] <= 1'b0;
      end
    end
  end

  // report ended walks; an error end is not also a mismatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_ended <= '0;
      walk_error <= '0;
      walk_mismatch <= '0;
    end else begin
      walk_ended <= finish;
      walk_error <= finish & slot_error;
      walk_mismatch <= finish & ~slot_error & (slot_eop ^ last_cell);
    end
  end

  // count idle slots
  always_comb begin
    idle_slots = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      idle_slots = idle_slots + (NW'(!active[s]));
    end
  end

  // Ready counts the drop in the port flop and keeps a slot and a credit
  // for the drop that may be taken on this edge.
  assign drop_spare = egr_drop_ready ? drop_spare_two : drop_spare_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_drop_ready <= 1'b0;
    end else begin
      egr_drop_ready <= idle_slots > NW'(drop_valid) + NW'(egr_drop_ready) && drop_spare;
    end
  end

endmodule
