// Link visibility directed check
`timescale 1ns/1ps
module top_link_visibility_tb;
  import pbm_pkg::*;

  localparam int LINK_GAP = 8;
  localparam int FREE = 0;
  localparam int HELD = 1;
  localparam int LINKED = 2;

  typedef struct {
    int pointer;
    int queue;
    int not_before;
  } event_t;

  typedef struct {
    int pointer;
    int bank;
    int index;
    int accepted;
    int visible_at;
    bit seen;
  } watch_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic ing_alloc_valid;
  logic ing_alloc_ready = 1'b0;
  logic [CW-1:0] ing_alloc_cell;
  logic ing_link_valid = 1'b0;
  logic ing_link_ready;
  logic [CW-1:0] ing_link_cell = '0;
  logic [CW-1:0] ing_link_next = '0;
  logic ing_link_eop = 1'b0;
  logic [BW-1:0] ing_link_bytes = '0;
  logic [KW-1:0] ing_link_copies = '0;
  logic [PW-1:0] ing_link_port = '0;
  logic ing_adm_ready;
  logic ing_verdict_valid;
  logic ing_verdict_admit;
  logic tx_valid [2] = '{1'b0, 1'b0};
  logic tx_ready [2];
  logic [CW-1:0] tx_cell [2] = '{'0, '0};
  logic [QW-1:0] tx_queue [2] = '{'0, '0};
  logic rsp_valid [2];
  logic [CW-1:0] rsp_next [2];
  logic rsp_eop [2];
  logic [BW-1:0] rsp_bytes [2];
  logic rsp_error [2];
  logic egr_drop_ready;
  logic mgmt_in_ready;
  logic mgmt_out_valid;
  logic [31:0] mgmt_out_data;
  logic mgmt_out_last;

  pbm dut (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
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
    .ing_adm_valid(1'b0),
    .ing_adm_ready(ing_adm_ready),
    .ing_adm_queue('0),
    .ing_adm_port('0),
    .ing_adm_cells('0),
    .ing_verdict_valid(ing_verdict_valid),
    .ing_verdict_ready(1'b1),
    .ing_verdict_admit(ing_verdict_admit),
    .egr_tx0_valid(tx_valid[0]),
    .egr_tx0_ready(tx_ready[0]),
    .egr_tx0_cell(tx_cell[0]),
    .egr_tx0_queue(tx_queue[0]),
    .egr_tx0_port('0),
    .egr_tx1_valid(tx_valid[1]),
    .egr_tx1_ready(tx_ready[1]),
    .egr_tx1_cell(tx_cell[1]),
    .egr_tx1_queue(tx_queue[1]),
    .egr_tx1_port('0),
    .egr_rsp0_valid(rsp_valid[0]),
    .egr_rsp0_ready(1'b1),
    .egr_rsp0_next(rsp_next[0]),
    .egr_rsp0_eop(rsp_eop[0]),
    .egr_rsp0_bytes(rsp_bytes[0]),
    .egr_rsp0_error(rsp_error[0]),
    .egr_rsp1_valid(rsp_valid[1]),
    .egr_rsp1_ready(1'b1),
    .egr_rsp1_next(rsp_next[1]),
    .egr_rsp1_eop(rsp_eop[1]),
    .egr_rsp1_bytes(rsp_bytes[1]),
    .egr_rsp1_error(rsp_error[1]),
    .egr_drop_valid(1'b0),
    .egr_drop_ready(egr_drop_ready),
    .egr_drop_cell('0),
    .egr_drop_queue('0),
    .egr_drop_port('0),
    .egr_drop_cells('0),
    .mgmt_in_valid(1'b0),
    .mgmt_in_ready(mgmt_in_ready),
    .mgmt_in_data('0),
    .mgmt_in_last(1'b0),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_ready(1'b1),
    .mgmt_out_data(mgmt_out_data),
    .mgmt_out_last(mgmt_out_last),
    .mgmt_node_id(4'd0)
  );

  always #0.4444 clk = ~clk;
  always #1.25 mgmt_clk = ~mgmt_clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // reference state of every cell
  int state [4 * BANK_CELLS];
  int copies [4 * BANK_CELLS];
  logic [31:0] entry [4 * BANK_CELLS];
  int link_accepted [4 * BANK_CELLS];
  bit used_before [4 * BANK_CELLS];
  int held [BANKS][$];
  int offered = 0;

  // ------------------------------------------------------------------
  // allocation: take cells and check that none is offered while in use
  bit take_cells = 1'b0;

  always @(posedge clk) begin
    if (rst_n && ing_alloc_valid && ing_alloc_ready) begin
      if (state[ing_alloc_cell] != FREE) begin
        fail($sformatf("cell %h offered while still in use", ing_alloc_cell));
      end
      state[ing_alloc_cell] = HELD;
      held[ing_alloc_cell[CW-1:IW]].push_back(int'(ing_alloc_cell));
      offered++;
    end
  end

  always @(negedge clk) begin
    ing_alloc_ready <= take_cells;
  end

  // ------------------------------------------------------------------
  // enqueue links
  typedef struct {
    int pointer;
    int next;
    bit eop;
    int bytes;
    int copies;
  } link_t;

  link_t links [$];
  watch_t watched [$];
  int links_accepted = 0;
  int link_stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && ing_link_valid) begin
      if (ing_link_ready) begin
        watch_t w;
        w.pointer = int'(ing_link_cell);
        w.bank = int'(ing_link_cell[CW-1:IW]);
        w.index = int'(ing_link_cell[IW-1:0]);
        w.accepted = cycle;
        w.visible_at = -1;
        w.seen = 1'b0;
        watched.push_back(w);
        link_accepted[ing_link_cell] = cycle;
        void'(links.pop_front());
        links_accepted++;
      end else begin
        link_stall_cycles++;
      end
    end
  end

  always @(negedge clk) begin
    if (links.size() != 0) begin
      ing_link_valid <= 1'b1;
      ing_link_cell <= CW'(links[0].pointer);
      ing_link_next <= CW'(links[0].next);
      ing_link_eop <= links[0].eop;
      ing_link_bytes <= BW'(links[0].bytes);
      ing_link_copies <= KW'(links[0].copies);
    end else begin
      ing_link_valid <= 1'b0;
    end
  end

  // queue the link of a held cell
  function automatic void link_cell(int pointer, int count);
    link_t link;
    link.pointer = pointer;
    link.next = $urandom_range(1, (1 << CW) - 1);
    link.eop = 1'($urandom);
    link.bytes = $urandom_range(0, 255);
    link.copies = count;
    state[pointer] = LINKED;
    copies[pointer] = count;
    link_accepted[pointer] = 1 << 30;
    entry[pointer] = make_entry(CW'(link.next), link.eop, BW'(link.bytes), KW'(count));
    links.push_back(link);
  endfunction

  // ------------------------------------------------------------------
  // Transmit events, one queue per port. Cycles are numbered by the edge
  // that ends them, so an event whose not_before is -1 is accepted exactly
  // LINK_GAP edges after its cell's link, the earliest that the
  // specification allows.
  event_t to_send0 [$];
  event_t to_send1 [$];
  int expect0 [$];
  int expect1 [$];
  int responses = 0;

  function automatic int earliest(event_t e);
    if (e.not_before >= 0) begin
      return e.not_before;
    end
    return link_accepted[e.pointer] + LINK_GAP;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (tx_valid[0] && tx_ready[0]) begin
        if (cycle < link_accepted[tx_cell[0]] + LINK_GAP) fail("port 0 broke the link gap");
        expect0.push_back(int'(tx_cell[0]));
        void'(to_send0.pop_front());
      end
      if (tx_valid[1] && tx_ready[1]) begin
        if (cycle < link_accepted[tx_cell[1]] + LINK_GAP) fail("port 1 broke the link gap");
        expect1.push_back(int'(tx_cell[1]));
        void'(to_send1.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    tx_valid[0] <= to_send0.size() != 0 && earliest(to_send0[0]) <= cycle;
    if (to_send0.size() != 0) begin
      tx_cell[0] <= CW'(to_send0[0].pointer);
      tx_queue[0] <= QW'(to_send0[0].queue);
    end
    tx_valid[1] <= to_send1.size() != 0 && earliest(to_send1[0]) <= cycle;
    if (to_send1.size() != 0) begin
      tx_cell[1] <= CW'(to_send1[0].pointer);
      tx_queue[1] <= QW'(to_send1[0].queue);
    end
  end

  function automatic void transmit(int port, int pointer, int not_before);
    event_t e;
    e.pointer = pointer;
    e.queue = $urandom_range(0, 510);
    e.not_before = not_before;
    if (port == 0) begin
      to_send0.push_back(e);
    end else begin
      to_send1.push_back(e);
    end
  endfunction

  // check a chain response against the link and count the copy
  function automatic void check_response(int port, int pointer);
    logic [31:0] want;
    want = entry[pointer];
    responses++;
    if (state[pointer] != LINKED) begin
      fail($sformatf("port %0d: response for cell %h that is not linked", port, pointer));
      return;
    end
    if (rsp_next[port] != want[CW-1:0] || rsp_eop[port] != want[E_EOP] || rsp_bytes[port] != want[E_BYTES +: BW]
        || rsp_error[port]) begin
      fail($sformatf("port %0d cell %h: next %h eop %b bytes %0d error %b, linked %h %b %0d", port, pointer,
                     rsp_next[port], rsp_eop[port], rsp_bytes[port], rsp_error[port],
                     want[CW-1:0], want[E_EOP], want[E_BYTES +: BW]));
    end
    copies[pointer]--;
    if (copies[pointer] == 0) begin
      state[pointer] = FREE;
      used_before[pointer] = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (rsp_valid[0]) begin
        if (expect0.size() == 0) fail("unexpected response on port 0");
        else check_response(0, expect0.pop_front());
      end
      if (rsp_valid[1]) begin
        if (expect1.size() == 0) fail("unexpected response on port 1");
        else check_response(1, expect1.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Link visibility. A link is visible to a read of its cell while it sits
  // in the bank's arrival flop, in a live slot of the link queue, or in the
  // write flop; it is settled once that write lands or a read retires it.
  // Every accepted link must be visible within LINK_GAP - 1 cycles of its
  // acceptance and stay visible until it settles.
  int visible_max = 0;
  int settled_max = 0;
  int retired_late = 0;
  int queue_full_cycles = 0;
  int settled_count = 0;

`define LINK_PROBE(BANK) \
    if (bank == BANK) begin \
      visible = (dut.u_bank``BANK.u_link.arrived && int'(dut.u_bank``BANK.u_link.arrival_index) == index) \
             || (dut.u_bank``BANK.u_link.write_valid && int'(dut.u_bank``BANK.u_link.write_index) == index); \
      for (int k = 0; k < 8; k++) begin \
        visible |= dut.u_bank``BANK.u_link.slot_live[k] && int'(dut.u_bank``BANK.u_link.slot_index[k]) == index; \
      end \
      written = dut.u_bank``BANK.u_link.write_valid && int'(dut.u_bank``BANK.u_link.write_index) == index; \
      retired = dut.u_bank``BANK.u_link.lookup_valid && int'(dut.u_bank``BANK.u_link.lookup_index) == index; \
    end

  function automatic void probe(input int bank, input int index, output bit visible, output bit written, output bit retired);
    visible = 1'b0;
    written = 1'b0;
    retired = 1'b0;
    `LINK_PROBE(0)
    `LINK_PROBE(1)
    `LINK_PROBE(2)
    `LINK_PROBE(3)
  endfunction

  // Sampled on the rising edge, so every value is that of the cycle that
  // ends here. A link taken at the end of cycle A has the age now - A - 1,
  // counted from the accepting edge.
  always @(posedge clk) begin
    if (rst_n) begin
      int now;
      watch_t keep [$];
      now = cycle;
      keep.delete();
      if (dut.u_bank0.u_link.count == 4'd8) begin
        queue_full_cycles++;
      end
      foreach (watched[i]) begin
        bit visible;
        bit written;
        bit retired;
        watch_t w;
        w = watched[i];
        if (now <= w.accepted) begin
          keep.push_back(w);
          continue;
        end
        probe(w.bank, w.index, visible, written, retired);
        if (visible && !w.seen) begin
          w.seen = 1'b1;
          w.visible_at = now;
          if (now - w.accepted - 1 > visible_max) visible_max = now - w.accepted - 1;
        end
        if (!w.seen && now - w.accepted - 1 >= LINK_GAP) begin
          fail($sformatf("link of cell %h accepted at %0d not visible to its bank after %0d cycles",
                         w.pointer, w.accepted, now - w.accepted - 1));
          continue;
        end
        if (w.seen && !visible) begin
          fail($sformatf("link of cell %h left its bank's view before it settled", w.pointer));
          continue;
        end
        if (visible && (written || retired)) begin
          settled_count++;
          if (now - w.accepted - 1 > settled_max) settled_max = now - w.accepted - 1;
          if (retired && !written && now - w.accepted - 1 >= LINK_GAP) retired_late++;
        end else begin
          keep.push_back(w);
        end
      end
      watched = keep;
    end
  end

  // ------------------------------------------------------------------
  // helpers
  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while ((links.size() != 0 || to_send0.size() != 0 || to_send1.size() != 0 || expect0.size() != 0
            || expect1.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit));
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic take(int count);
    int offered_before;
    int start;
    offered_before = offered;
    start = cycle;
    take_cells = 1'b1;
    while (offered < offered_before + count && cycle - start < 2000) begin
      @(posedge clk);
    end
    take_cells = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // return every held cell with one copy on port 1
  task automatic return_held();
    for (int b = 0; b < BANKS; b++) begin
      while (held[b].size() != 0) begin
        int pointer;
        pointer = held[b].pop_front();
        link_cell(pointer, 1);
        transmit(1, pointer, -1);
      end
    end
    wait_quiet(20000);
  endtask

  // ------------------------------------------------------------------
  initial begin
    int stream;
    int targets [$];
    int batch [12];
    int reused;
    int start;
    int accepted_before;
    int rate_cycles;
    int stalls_before;
    int full_before;
    int late_before;

    reused = 0;
    for (int i = 0; i < 4 * BANK_CELLS; i++) begin
      state[i] = FREE;
      copies[i] = 0;
      link_accepted[i] = 0;
      used_before[i] = 1'b0;
    end
    $display("top_link_visibility_tb: reset");
    repeat (20) @(posedge clk);
    mgmt_rst_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (120) @(posedge clk);
    if (!ing_link_ready || !ing_alloc_valid) fail("block not ready after reset");

    // Use every cell once, so that the banks' never-used counters run out
    // and later cells come back with the stale entries of their last use.
    $display("top_link_visibility_tb: stale entries in every cell");
    for (int round = 0; round < 4 * BANK_CELLS / 256; round++) begin
      take(256);
      return_held();
    end

    // Gather 14 used cells of one macro of bank 0.
    for (int round = 0; round < 64 && targets.size() < 14; round++) begin
      take(32);
      while (held[0].size() != 0) begin
        int pointer;
        pointer = held[0].pop_front();
        if (targets.size() == 0 || (pointer / 256 == targets[0] / 256 && targets.size() < 14)) begin
          targets.push_back(pointer);
        end else begin
          held[1].push_back(pointer);
        end
      end
    end
    if (targets.size() < 14) fail($sformatf("only %0d cells of one macro of bank 0", targets.size()));
    $display("bank 0 macro %0d", (targets[0] % BANK_CELLS) / 256);
    stream = targets.pop_front();
    stalls_before = link_stall_cycles;
    full_before = queue_full_cycles;
    late_before = retired_late;

    // Keep the macro's write port busy with one transmit event a cycle on
    // port 0, link 12 cells of the same macro back to back, and send each
    // cell's own events on port 1 exactly 8 cycles after its link.
    $display("top_link_visibility_tb: links behind a busy macro, events at the link gap");
    link_cell(stream, 127);
    repeat (LINK_GAP + 4) @(posedge clk);
    for (int i = 0; i < 120; i++) begin
      transmit(0, stream, -1);
    end
    repeat (12) @(posedge clk);
    for (int i = 0; i < 12; i++) begin
      batch[i] = targets.pop_front();
      reused += used_before[batch[i]];
      link_cell(batch[i], 1 + i % 2);
      transmit(1, batch[i], -1);
    end
    for (int i = 1; i < 12; i += 2) begin
      transmit(1, batch[i], -1);
    end
    wait_quiet(4000);
    for (int i = 0; i < 7; i++) begin
      transmit(0, stream, -1);
    end
    wait_quiet(2000);
    if (state[stream] != FREE) fail("stream cell not freed");
    $display("%0d of 12 cells used before, links stalled %0d cycles, bank 0 link queue full %0d cycles, %0d links read at or after the gap while queued",
             reused, link_stall_cycles - stalls_before, queue_full_cycles - full_before, retired_late - late_before);
    if (queue_full_cycles == 0) fail("bank 0 link queue never filled");
    if (retired_late == 0) fail("no transmit event found its link still queued");

    // Links to every bank with no decrement traffic go at one a cycle.
    $display("top_link_visibility_tb: sustained links");
    while (targets.size() != 0) begin
      held[0].push_back(targets.pop_front());
    end
    while (held[1].size() != 0) begin
      held[0].push_back(held[1].pop_front());
    end
    return_held();
    take(200);
    accepted_before = links_accepted;
    while (held[0].size() + held[1].size() + held[2].size() + held[3].size() != 0) begin
      for (int b = 0; b < BANKS; b++) begin
        if (held[b].size() != 0) begin
          link_cell(held[b].pop_front(), 1);
        end
      end
    end
    start = cycle;
    while (links.size() != 0 && cycle - start < 1000) begin
      @(posedge clk);
    end
    rate_cycles = cycle - start;
    $display("FIGURE link_rate %0.3f", real'(links_accepted - accepted_before) / real'(rate_cycles));
    if (links_accepted - accepted_before + 2 < rate_cycles) fail("links did not go at one a cycle");
    foreach (link_accepted[i]) begin
      if (state[i] == LINKED) begin
        transmit(i % 2, i, -1);
      end
    end
    wait_quiet(20000);

    $display("FIGURE link_visible_cycles_max %0d", visible_max);
    $display("FIGURE link_settled_cycles_max %0d", settled_max);
    $display("top_link_visibility_tb: %0d cells offered, %0d links, %0d responses, %0d links settled", offered,
             links_accepted, responses, settled_count);
    if (watched.size() != 0) fail($sformatf("%0d links never settled", watched.size()));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
