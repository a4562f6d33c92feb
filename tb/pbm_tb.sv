// Edson-PBM top-level testbench
`timescale 1ns/1ps
module pbm_tb;
  import pbm_pkg::*;
  import pbm_model::*;

  // queue whose count stays 0, used to return unused cells
  localparam int DISCARD_QUEUE = 511;
  localparam real MGMT_PERIOD_NS = 2.5;

  localparam int MODE_PACKETS = 0;
  localparam int MODE_SPREAD = 1;
  localparam int MODE_HAZARD = 2;

  // packet of the ingress writer
  class packet_c;
    int id;
    int length;
    int port;
    int extra;
    int queues [$];
    int admitted [$];
    int verdicts_left;
    int cells [$];
    int links_left;
    longint ready_time;
  endclass

  // one admitted copy, transmitted cell by cell
  class copy_c;
    packet_c packet;
    int queue;
    int position;
  endclass

  class adm_c;
    int queue;
    int port;
    int cells;
    packet_c packet;
    longint accepted;
    longint first_valid;
    int verdict;
    int observed;
    int gap;
  endclass

  class drop_c;
    int pointer;
    int queue;
    int port;
    int cells;
    longint not_before;
    bit minimum;
  endclass

  class link_c;
    int pointer;
    int next;
    bit eop;
    int bytes;
    int copies;
    int port;
    bit [1:0] hazard;
    longint not_before;
    packet_c packet;
    bit has_drop;
    int drop_delay;
    drop_c then_drop;
  endclass

  class tx_c;
    int pointer;
    int queue;
    int port;
    longint not_before;
    longint accepted;
    longint first_valid;
    bit minimum;
    result_t result;
  endclass

  class command_c;
    int tag;
    int source;
    int opcode;
    logic [31:0] address;
    logic [31:0] data;
    int length;
    bit check;
    bit [3:0] allowed;
    bit accepted;
    bit done;
    bit dropped;
    int status;
    logic [31:0] result;
    realtime accepted_time;
    longint ahead;
    realtime ahead_out_time;
  endclass

  class ring_packet_c;
    logic [31:0] words [$];
    bit forward;
    command_c command;
  endclass

  class forward_c;
    logic [31:0] words [$];
    bit droppable;
  endclass

  // ports
  logic clk;
  logic rst_n;
  logic mgmt_clk;
  logic mgmt_rst_n;
  logic test_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic ing_alloc_valid;
  logic ing_alloc_ready;
  logic [CW-1:0] ing_alloc_cell;
  logic ing_link_valid;
  logic ing_link_ready;
  logic [CW-1:0] ing_link_cell;
  logic [CW-1:0] ing_link_next;
  logic ing_link_eop;
  logic [BW-1:0] ing_link_bytes;
  logic [KW-1:0] ing_link_copies;
  logic [PW-1:0] ing_link_port;
  logic ing_adm_valid;
  logic ing_adm_ready;
  logic [QW-1:0] ing_adm_queue;
  logic [PW-1:0] ing_adm_port;
  logic [LW-1:0] ing_adm_cells;
  logic ing_verdict_valid;
  logic ing_verdict_ready;
  logic ing_verdict_admit;
  logic egr_tx0_valid;
  logic egr_tx0_ready;
  logic [CW-1:0] egr_tx0_cell;
  logic [QW-1:0] egr_tx0_queue;
  logic [PW-1:0] egr_tx0_port;
  logic egr_tx1_valid;
  logic egr_tx1_ready;
  logic [CW-1:0] egr_tx1_cell;
  logic [QW-1:0] egr_tx1_queue;
  logic [PW-1:0] egr_tx1_port;
  logic egr_rsp0_valid;
  logic egr_rsp0_ready;
  logic [CW-1:0] egr_rsp0_next;
  logic egr_rsp0_eop;
  logic [BW-1:0] egr_rsp0_bytes;
  logic egr_rsp0_error;
  logic egr_rsp1_valid;
  logic egr_rsp1_ready;
  logic [CW-1:0] egr_rsp1_next;
  logic egr_rsp1_eop;
  logic [BW-1:0] egr_rsp1_bytes;
  logic egr_rsp1_error;
  logic egr_drop_valid;
  logic egr_drop_ready;
  logic [CW-1:0] egr_drop_cell;
  logic [QW-1:0] egr_drop_queue;
  logic [PW-1:0] egr_drop_port;
  logic [LW-1:0] egr_drop_cells;
  logic mgmt_in_valid;
  logic mgmt_in_ready;
  logic [31:0] mgmt_in_data;
  logic mgmt_in_last;
  logic mgmt_out_valid;
  logic mgmt_out_ready;
  logic [31:0] mgmt_out_data;
  logic mgmt_out_last;
  logic [3:0] mgmt_node_id;

  pbm dut (.*);

  // run control
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint mcycle;
  int errors;
  longint max_cycles;
  longint last_progress;

  // core reset state
  bit core_live;
  bit core_reset_request;
  bit core_release_request;
  longint core_fall_edge;
  longint core_rise_edge;
  bit core_in_reset;
  realtime core_fall_time;
  realtime core_rise_time;
  longint link_ready_seen;
  longint tx0_ready_seen;
  longint tx1_ready_seen;
  longint drop_ready_seen;
  longint alloc_valid_seen;
  longint adm_ready_seen;

  // ring reset state
  bit ring_live;
  bit ring_reset_request;
  bit ring_release_request;
  longint ring_fall_edge;
  longint ring_rise_edge;
  realtime ring_rise_time;
  longint mgmt_ready_seen;

  // traffic settings
  bit gen_on;
  bit tx_on;
  int gen_mode;
  int len_min;
  int len_max;
  int copies_min;
  int copies_max;
  int queue_set [$];
  int drop_pct;
  int short_walk_pct;
  int extra_pct;
  int backlog_limit;
  int pool_max;
  bit alloc_enable;
  int alloc_ready_pct;
  int verdict_ready_pct;
  int rsp_ready_pct [2];
  int outstanding_verdict_limit;
  int outstanding_rsp_limit;

  // writer and queue manager state
  int pool [$];
  packet_c link_order [$];
  int backlog_cells;
  int packet_id;
  adm_c adm_fifo [$];
  adm_c adm_cur;
  bit adm_taken;
  link_c link_fifo [$];
  link_c link_cur;
  bit link_taken;
  tx_c tx_fifo [2][$];
  tx_c tx_cur [2];
  bit tx_taken [2];
  copy_c copies_ready [$];
  copy_c tx_copy [2];
  tx_c bank_events [BANKS][$];
  tx_c hazard_due [2][$];
  int busy_cells [$];
  int busy_left [$];
  int busy_queue;
  int busy_turn;
  bit busy_on;
  bit [1:0] busy_ports;
  int busy_rest_every;
  drop_c drop_fifo [$];
  drop_c drop_cur;
  bit drop_taken;

  // expectations
  adm_c verdict_expect [$];
  tx_c rsp_expect [2][$];

  // held-output checks
  bit alloc_waiting;
  logic [CW-1:0] alloc_waiting_cell;
  bit verdict_waiting;
  bit verdict_waiting_admit;
  bit rsp_waiting [2];
  logic [CW+BW+1:0] rsp_waiting_fields [2];

  // measurement
  int held_history [BANKS][$];
  int same_cycle_pairs;
  int watch_pointer;
  longint watch_edges [$];
  int verdict_peak;
  int rsp_peak [2];
  longint links_done;
  longint tx_done;
  longint drops_done;
  longint verdicts_done;
  longint verdicts_either;
  longint adm_done;
  int minimum_sent;
  int minimum_on_time;
  int minimum_drops;
  int minimum_drops_on_time;
  int adm_latency_max;
  longint stall_count [4];
  longint idle_count [4];
  longint adm_gap;
  longint last_adm_edge;
  int chain_latency_max;
  bit measure_latency;

  // ring state
  ring_packet_c ring_send_q [$];
  ring_packet_c ring_cur;
  int ring_word;
  bit ring_word_taken;
  command_c ring_outstanding [$];
  forward_c forward_expect [$];
  logic [31:0] ring_rx [$];
  int ring_out_ready_pct;
  int ring_gap_pct;
  bit ring_out_hold;
  bit ring_stall_after_header;
  bit ring_background;
  int tag_next;
  int node_id;
  bit mgmt_out_waiting;
  logic [32:0] mgmt_out_waiting_word;
  longint commands_done;
  longint status_seen [4];
  longint commands_lost;
  longint forwards_done;
  int ring_hold_at;
  int core_reset_at_word;
  longint ring_out_owed;
  longint ring_out_count;
  realtime ring_out_time;
  bit trace;

  // Flags say whether each port's current item is live. Verilator 5.046 gave a wrong
  // result for a null test of a handle cleared earlier in the same task, so none is used.
  bit adm_busy;
  bit link_busy;
  bit tx_busy [2];
  bit drop_busy;
  bit copy_busy [2];
  bit ring_busy;

  // sequence waits
  string wait_reason;
  bit idle_now;
  longint wait_deadline;

  // register accesses and other packets asked for by the sequence
  typedef struct {
    int kind;
    int opcode;
    logic [31:0] address;
    logic [31:0] data;
    int length;
    bit response_to_us;
    bit check;
  } ring_request_t;

  ring_request_t ring_requests [$];
  command_c built_commands [$];

  // settings of each run
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // core clock, edges placed on the exact period
  initial begin
    longint half;
    clk = 0;
    half = 0;
    #0.001;
    forever begin
      half++;
      #(half * period_ns / 2.0 + 0.001 - $realtime);
      clk = ~clk;
    end
  end

  // ring clock, drifting against the core clock
  initial begin
    mgmt_clk = 0;
    #0.37;
    forever begin
      #1.25;
      mgmt_clk = ~mgmt_clk;
    end
  end

  // helpers

  function automatic int random_range(int low, int high);
    /*verilator no_inline_task*/
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    /*verilator no_inline_task*/
    return ($urandom % 100) < percent;
  endfunction

  // Queues of one tally macro compete for its slots. Only the choice of queues
  // in a test uses this, never a check.
  function automatic int tally_macro(int queue);
    /*verilator no_inline_task*/
    return (queue ^ (queue >> 3) ^ (queue >> 6)) & 7;
  endfunction

  task automatic finish_run();
    $display("[%s] ring: %0d responses (status 0/1/2/3: %0d/%0d/%0d/%0d), %0d lost, %0d packets forwarded",
             test_name, commands_done, status_seen[0], status_seen[1], status_seen[2], status_seen[3], commands_lost, forwards_done);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL [cycle %0d, %0.2f ns] %s", cycle, $realtime, text);
  endtask

  task automatic note(string text);
    $display("[%s cycle %0d] %s", test_name, cycle, text);
  endtask

  function automatic logic rsp_valid(int p);
    return p == 0 ? egr_rsp0_valid : egr_rsp1_valid;
  endfunction

  function automatic logic rsp_ready(int p);
    return p == 0 ? egr_rsp0_ready : egr_rsp1_ready;
  endfunction

  function automatic logic [CW+BW+1:0] rsp_fields(int p);
    if (p == 0) begin
      return {egr_rsp0_next, egr_rsp0_eop, egr_rsp0_bytes, egr_rsp0_error};
    end
    return {egr_rsp1_next, egr_rsp1_eop, egr_rsp1_bytes, egr_rsp1_error};
  endfunction

  function automatic logic tx_valid(int p);
    return p == 0 ? egr_tx0_valid : egr_tx1_valid;
  endfunction

  function automatic logic tx_ready(int p);
    return p == 0 ? egr_tx0_ready : egr_tx1_ready;
  endfunction

  // core reset checks

  task automatic check_core_reset();
    bit in_window;
    in_window = core_fall_edge >= 0 && cycle >= core_fall_edge + 7 && (core_rise_edge < core_fall_edge || cycle <= core_rise_edge + 1);
    if (in_window) begin
      if (ing_alloc_valid || ing_verdict_valid || egr_rsp0_valid || egr_rsp1_valid) begin
        fail($sformatf("valid during core reset: alloc %b verdict %b rsp0 %b rsp1 %b", ing_alloc_valid, ing_verdict_valid, egr_rsp0_valid, egr_rsp1_valid));
      end
      if (ing_link_ready || ing_adm_ready || egr_tx0_ready || egr_tx1_ready || egr_drop_ready) begin
        fail($sformatf("ready during core reset: link %b adm %b tx0 %b tx1 %b drop %b", ing_link_ready, ing_adm_ready, egr_tx0_ready, egr_tx1_ready, egr_drop_ready));
      end
    end
    if (core_rise_edge > core_fall_edge && cycle > core_rise_edge + 1) begin
      if (ing_link_ready && link_ready_seen < 0) link_ready_seen = cycle;
      if (egr_tx0_ready && tx0_ready_seen < 0) tx0_ready_seen = cycle;
      if (egr_tx1_ready && tx1_ready_seen < 0) tx1_ready_seen = cycle;
      if (egr_drop_ready && drop_ready_seen < 0) drop_ready_seen = cycle;
      if (ing_alloc_valid && alloc_valid_seen < 0) alloc_valid_seen = cycle;
      if (ing_adm_ready && adm_ready_seen < 0) begin
        adm_ready_seen = cycle;
        if (cycle <= core_rise_edge + 64) begin
          fail($sformatf("ing_adm_ready high %0d cycles after reset, before the tally clear can finish", cycle - core_rise_edge - 1));
        end
      end
      if (cycle == core_rise_edge + 17) begin
        if (link_ready_seen < 0 || tx0_ready_seen < 0 || tx1_ready_seen < 0 || drop_ready_seen < 0) begin
          fail($sformatf("readies not high within 16 cycles of reset release: link %0d tx0 %0d tx1 %0d drop %0d", link_ready_seen, tx0_ready_seen, tx1_ready_seen, drop_ready_seen));
        end
      end
      if (cycle == core_rise_edge + 25 && alloc_valid_seen < 0) begin
        fail("ing_alloc_valid not high within 24 cycles of reset release");
      end
      if (cycle == core_rise_edge + 97 && adm_ready_seen < 0) begin
        fail("ing_adm_ready not high within 96 cycles of reset release");
      end
      if (cycle == core_rise_edge + 98) begin
        note($sformatf("after reset release: link ready %0d, tx ready %0d/%0d, drop ready %0d, alloc valid %0d, adm ready %0d cycles",
                       link_ready_seen - core_rise_edge - 1, tx0_ready_seen - core_rise_edge - 1, tx1_ready_seen - core_rise_edge - 1,
                       drop_ready_seen - core_rise_edge - 1, alloc_valid_seen - core_rise_edge - 1, adm_ready_seen - core_rise_edge - 1));
      end
    end
  endtask

  // core monitors

  task automatic monitor_alloc();
    string text;
    if (alloc_waiting && (!ing_alloc_valid || ing_alloc_cell != alloc_waiting_cell)) begin
      fail($sformatf("allocation offer of cell 0x%0h withdrawn or changed to %b/0x%0h before it was taken", alloc_waiting_cell, ing_alloc_valid, ing_alloc_cell));
    end
    alloc_waiting = 0;
    if (!ing_alloc_valid) begin
      return;
    end
    if (!cell_valid(ing_alloc_cell) || state[ing_alloc_cell] != CELL_FREE) begin
      text = grant(ing_alloc_cell, cycle);
      fail(text);
      return;
    end
    if (ing_alloc_ready) begin
      check_bank_choice(ing_alloc_cell);
      void'(grant(ing_alloc_cell, cycle));
      pool.push_back(ing_alloc_cell);
      last_progress = cycle;
    end else begin
      alloc_waiting = 1;
      alloc_waiting_cell = ing_alloc_cell;
    end
  endtask

  // The block fills its allocation queue of 8 from the least-held bank, so held counts stay
  // close. Frees still in flight in the block widen the margin. A cell that stood in the
  // queue was chosen on the counts of about 8 grants before, which frees may since have
  // changed, so a choice fails only if it is also wrong on those counts.
  task automatic check_bank_choice(int pointer);
    int bank = bank_of(pointer);
    int least = BANK_CELLS;
    int most = 0;
    int least_before = BANK_CELLS;
    int margin = cycle > frees_settled ? 10 : 24;
    bit wrong_before = 1;
    for (int b = 0; b < BANKS; b++) begin
      if (held[b] < least) least = held[b];
      if (held[b] > most) most = held[b];
    end
    if (held_history[0].size() == 8) begin
      for (int b = 0; b < BANKS; b++) begin
        if (held_history[b][0] < least_before) least_before = held_history[b][0];
      end
      wrong_before = held_history[bank][0] > least_before + margin;
    end
    if (most < BANK_CELLS - 32 && held[bank] > least + margin && wrong_before) begin
      fail($sformatf("allocation from bank %0d holding %0d cells while another holds %0d", bank, held[bank], least));
    end

    // counts after this grant
    for (int b = 0; b < BANKS; b++) begin
      held_history[b].push_back(held[b] + (b == bank));
      if (held_history[b].size() > 8) void'(held_history[b].pop_front());
    end
  endtask

  task automatic monitor_link();
    link_taken = ing_link_valid && ing_link_ready;
    if (!link_taken) begin
      return;
    end
    link(link_cur.pointer, link_cur.next, link_cur.eop, link_cur.bytes, link_cur.copies, link_cur.port, cycle);
    links_done++;
    last_progress = cycle;
    for (int p = 0; p < 2; p++) begin
      if (link_cur.hazard[p]) begin
        tx_c t = new;
        t.pointer = link_cur.pointer;
        t.queue = busy_queue;
        t.port = link_cur.port;
        t.not_before = cycle + 8;
        t.minimum = 1;
        hazard_due[p].push_back(t);
      end
    end
    if (link_cur.has_drop) begin
      link_cur.then_drop.not_before = cycle + link_cur.drop_delay;
      drop_fifo.push_back(link_cur.then_drop);
    end
    if (link_cur.packet != null) begin
      link_cur.packet.links_left--;
      if (link_cur.packet.links_left == 0) begin
        packet_linked(link_cur.packet);
      end
    end
  endtask

  task automatic monitor_admission();
    adm_taken = ing_adm_valid && ing_adm_ready;
    if (!adm_taken) begin
      return;
    end
    adm_cur.accepted = cycle;
    adm_cur.first_valid = -1;
    request(adm_cur.queue, cycle);
    adm_done++;
    adm_gap = cycle - last_adm_edge;
    last_adm_edge = cycle;
    verdict_expect.push_back(adm_cur);
    if (verdict_expect.size() > verdict_peak) verdict_peak = verdict_expect.size();
    if (verdict_expect.size() > outstanding_verdict_limit) begin
      fail($sformatf("%0d admissions without a verdict: ing_adm_ready did not fall", verdict_expect.size()));
    end
  endtask

  task automatic monitor_verdict();
    adm_c a;
    span_t span;
    int rule;
    bit admit;
    if (verdict_waiting && (!ing_verdict_valid || ing_verdict_admit != verdict_waiting_admit)) begin
      fail("verdict withdrawn or changed before it was taken");
    end
    verdict_waiting = 0;
    if (!ing_verdict_valid) begin
      return;
    end
    if (verdict_expect.size() == 0) begin
      fail("ing_verdict_valid with no admission outstanding");
      return;
    end
    a = verdict_expect[0];
    if (a.first_valid < 0) begin
      a.first_valid = cycle;
      if (measure_latency) begin
        note($sformatf("admission latency %0d cycles", cycle - 1 - a.accepted));
        if (cycle - 1 - a.accepted > adm_latency_max) begin
          adm_latency_max = int'(cycle - 1 - a.accepted);
        end
      end
    end
    if (!ing_verdict_ready) begin
      verdict_waiting = 1;
      verdict_waiting_admit = ing_verdict_admit;
      return;
    end
    void'(verdict_expect.pop_front());
    last_progress = cycle;
    rule = admission_rule(a.queue, a.port, a.accepted, span);
    admit = ing_verdict_admit;
    a.observed = admit;
    if (rule != 2 && admit != rule[0]) begin
      fail($sformatf("verdict %0d for queue %0d port %0d cells %0d accepted at %0d, expected %0d (count %0d..%0d, free %0d, shift %0d, port count %0d, limit %0d)",
                     admit, a.queue, a.port, a.cells, a.accepted, rule, span.low, span.high, free_count(), shift[a.queue % 8],
                     port_count[a.port], port_limit));
      admit = rule[0];
    end
    if (rule == 2) begin
      verdicts_either++;
    end
    a.verdict = admit;
    admission(a.queue, a.cells, admit, span, a.accepted);
    verdicts_done++;
    if (a.packet != null) begin
      a.packet.verdicts_left--;
      if (admit) begin
        a.packet.admitted.push_back(a.queue);
      end
    end
  endtask

  task automatic monitor_tx(int p);
    tx_c t;
    tx_taken[p] = tx_valid(p) && tx_ready(p);
    if (!tx_taken[p]) begin
      return;
    end
    t = tx_cur[p];
    assert (cycle - link_time[t.pointer] >= 8)
      else $error("transmit event for cell 0x%0h only %0d cycles after its link", t.pointer, cycle - link_time[t.pointer]);
    if (tx_taken[0] && tx_taken[1] && p == 1 && tx_cur[0].pointer == t.pointer) begin
      same_cycle_pairs++;
    end
    t.accepted = cycle;
    t.first_valid = -1;
    if (t.minimum) begin
      minimum_sent++;
      if (cycle == link_time[t.pointer] + 8) minimum_on_time++;
    end
    if (t.pointer == watch_pointer) watch_edges.push_back(cycle);
    t.result = transmit(t.pointer, t.queue, t.port, cycle);
    rsp_expect[p].push_back(t);
    if (rsp_expect[p].size() > rsp_peak[p]) rsp_peak[p] = rsp_expect[p].size();
    tx_done++;
    if (trace) $display("[trace %0d] tx%0d of 0x%0h queue %0d", cycle, p, t.pointer, t.queue);
    if (rsp_expect[p].size() > outstanding_rsp_limit) begin
      fail($sformatf("%0d transmit events on port %0d without a response: egr_tx%0d_ready did not fall", rsp_expect[p].size(), p, p));
    end
  endtask

  task automatic monitor_response(int p);
    tx_c t;
    logic [CW+BW+1:0] fields = rsp_fields(p);
    logic [CW-1:0] next = fields[CW+BW+1:BW+2];
    logic eop = fields[BW+1];
    logic [BW-1:0] bytes = fields[BW:1];
    logic error = fields[0];
    if (rsp_waiting[p] && (!rsp_valid(p) || fields != rsp_waiting_fields[p])) begin
      fail($sformatf("response on port %0d withdrawn or changed before it was taken", p));
    end
    rsp_waiting[p] = 0;
    if (!rsp_valid(p)) begin
      return;
    end
    if (rsp_expect[p].size() == 0) begin
      fail($sformatf("egr_rsp%0d_valid with no transmit event outstanding", p));
      return;
    end
    t = rsp_expect[p][0];
    if (t.first_valid < 0) begin
      t.first_valid = cycle;
      if (measure_latency) begin
        note($sformatf("chain latency on port %0d: %0d cycles", p, cycle - 1 - t.accepted));
        if (cycle - 1 - t.accepted > chain_latency_max) begin
          chain_latency_max = int'(cycle - 1 - t.accepted);
        end
      end
    end
    if (!rsp_ready(p)) begin
      rsp_waiting[p] = 1;
      rsp_waiting_fields[p] = fields;
      return;
    end
    void'(rsp_expect[p].pop_front());
    last_progress = cycle;
    if ((t.result.next_known && next != t.result.next) || eop != t.result.eop || bytes != t.result.bytes || error != t.result.error) begin
      fail($sformatf("response on port %0d for cell 0x%0h (event at %0d): next 0x%0h eop %0d bytes %0d error %0d, expected next 0x%0h%s eop %0d bytes %0d error %0d",
                     p, t.pointer, t.accepted, next, eop, bytes, error, t.result.next, t.result.next_known ? "" : " (any)",
                     t.result.eop, t.result.bytes, t.result.error));
    end
  endtask

  task automatic monitor_drop();
    int path [$];
    drop_taken = egr_drop_valid && egr_drop_ready;
    if (!drop_taken) begin
      return;
    end

    // check every cell the walk will reach, not only the named one
    walk_path(drop_cur.pointer, drop_cur.cells, path);
    foreach (path[i]) begin
      assert (state[path[i]] == CELL_LINKED && cycle - link_time[path[i]] >= 8)
        else fail($sformatf("late drop of cell 0x%0h reaches cell 0x%0h (step %0d of %0d) %s", drop_cur.pointer, path[i], i + 1, path.size(),
                            state[path[i]] == CELL_LINKED ? $sformatf("only %0d cycles after its link", cycle - link_time[path[i]]) : "before its link"));
    end
    if (drop_cur.minimum) begin
      minimum_drops++;
      if (cycle == drop_cur.not_before) minimum_drops_on_time++;
      else note($sformatf("drop of cell 0x%0h taken %0d cycles late", drop_cur.pointer, cycle - drop_cur.not_before));
    end
    if (trace) $display("[trace %0d] drop from 0x%0h, %0d cells, queue %0d", cycle, drop_cur.pointer, drop_cur.cells, drop_cur.queue);
    if (drop_cur.pointer == watch_pointer) watch_edges.push_back(cycle);
    void'(late_drop(drop_cur.pointer, drop_cur.queue, drop_cur.port, drop_cur.cells, cycle));
    drops_done++;
  endtask

  // cycles a port waited on the block, or had nothing to send
  task automatic count_stalls();
    logic [3:0] valid = {egr_drop_valid, egr_tx1_valid, egr_tx0_valid, ing_link_valid};
    logic [3:0] ready = {egr_drop_ready, egr_tx1_ready, egr_tx0_ready, ing_link_ready};
    for (int i = 0; i < 4; i++) begin
      if (valid[i] && !ready[i]) stall_count[i]++;
      if (!valid[i]) idle_count[i]++;
    end
  endtask

  task automatic check_model();
    while (bench_errors.size() > 0) begin
      fail({"bench rule: ", bench_errors.pop_front()});
    end
  endtask

  // traffic generation

  task automatic new_packet();
    packet_c p = new;
    int copies;
    int queue;
    bit repeated;
    p.id = packet_id++;
    p.length = random_range(len_min, len_max);
    p.port = random_range(0, PORTS - 1);
    p.extra = chance(extra_pct) ? random_range(1, 3) : 0;
    copies = random_range(copies_min, copies_max);
    if (copies_max == 3 && copies_min == 1) begin
      copies = chance(20) ? 1 : chance(40) ? 2 : 3;
    end
    while (p.queues.size() < copies) begin
      if (queue_set.size() > 0) begin
        queue = queue_set[$urandom % queue_set.size()];
      end else begin
        queue = random_range(0, QUEUES - 2);
      end
      repeated = 0;
      foreach (p.queues[i]) begin
        if (p.queues[i] == queue) begin
          repeated = 1;
        end
      end
      if (!repeated) begin
        p.queues.push_back(queue);
      end
    end
    foreach (p.queues[i]) begin
      adm_c a = new;
      a.queue = p.queues[i];
      a.port = p.port;
      a.cells = p.length + p.extra;
      a.packet = p;
      adm_fifo.push_back(a);
    end
    p.verdicts_left = p.queues.size();
    link_order.push_back(p);
    backlog_cells += p.length;
  endtask

  task automatic start_links(packet_c p);
    int copies = p.admitted.size() == 0 ? 1 : p.admitted.size();
    for (int i = 0; i < p.length; i++) begin
      p.cells.push_back(pool.pop_front());
    end
    for (int i = 0; i < p.length; i++) begin
      link_c l = new;
      l.pointer = p.cells[i];
      l.eop = i == p.length - 1;
      l.next = l.eop ? int'($urandom % POINTERS) : p.cells[i + 1];
      l.bytes = random_range(0, 255);
      l.copies = copies;
      l.port = p.port;
      l.packet = p;
      link_fifo.push_back(l);
    end
    p.links_left = p.length;
  endtask

  task automatic packet_linked(packet_c p);
    if (trace) $display("[trace %0d] packet %0d linked: %0d cells from 0x%0h, %0d admitted, extra %0d", cycle, p.id, p.length, p.cells[0], p.admitted.size(), p.extra);
    backlog_cells -= p.length;
    p.ready_time = cycle + 8;
    if (p.admitted.size() == 0) begin
      drop_c d = new;
      d.pointer = p.cells[0];
      d.queue = DISCARD_QUEUE;
      d.port = p.port;
      d.cells = p.length;
      d.not_before = p.ready_time;
      drop_fifo.push_back(d);
      return;
    end
    foreach (p.admitted[i]) begin
      if (gen_mode == MODE_SPREAD) begin
        foreach (p.cells[k]) begin
          tx_c t = new;
          t.pointer = p.cells[k];
          t.queue = p.admitted[i];
          t.port = p.port;
          t.not_before = p.ready_time;
          bank_events[bank_of(t.pointer)].push_back(t);
        end
      end else begin
        copy_c c = new;
        c.packet = p;
        c.queue = p.admitted[i];
        c.position = 0;
        copies_ready.push_back(c);
      end
    end
  endtask

  // next cell of one copy, or the late drop of its rest
  task automatic schedule_copy(int p);
    copy_c c;
    int remaining;
    int picked;
    tx_c t;
    if (!copy_busy[p]) begin
      picked = -1;
      for (int i = 0; i < copies_ready.size() && i < 6; i++) begin
        if (copies_ready[i].packet.ready_time <= cycle + 1 && (picked < 0 || chance(40))) begin
          picked = i;
        end
      end
      if (picked < 0) begin
        return;
      end
      tx_copy[p] = copies_ready[picked];
      copy_busy[p] = 1;
      copies_ready.delete(picked);
      if (trace) $display("[trace %0d] port %0d takes packet %0d queue %0d", cycle, p, tx_copy[p].packet.id, tx_copy[p].queue);
    end
    c = tx_copy[p];
    remaining = c.packet.length - c.position;
    if (c.packet.extra > 0 && (chance(30) || remaining == 1) || c.packet.extra == 0 && chance(drop_pct)) begin
      drop_c d = new;
      d.pointer = c.packet.cells[c.position];
      d.queue = c.queue;
      d.port = c.packet.port;
      d.cells = remaining + c.packet.extra;
      d.not_before = c.packet.ready_time;
      if (c.packet.extra == 0 && remaining > 1 && chance(short_walk_pct)) begin
        d.cells = random_range(1, remaining - 1);
      end
      drop_fifo.push_back(d);
      c.position += d.cells;
      if (c.position >= c.packet.length) begin
        copy_busy[p] = 0;
      end
      return;
    end
    t = new;
    t.pointer = c.packet.cells[c.position];
    t.queue = c.queue;
    t.port = c.packet.port;
    t.not_before = c.packet.ready_time;
    tx_fifo[p].push_back(t);
    c.position++;
    if (c.position >= c.packet.length) begin
      copy_busy[p] = 0;
    end
  endtask

  // pick a transmit from the bank that this port and cycle are given
  task automatic schedule_spread(int p);
    int bank;
    int best;
    bank = int'((2 * cycle + p) % BANKS);
    if (bank_events[bank].size() == 0 || bank_events[bank][0].not_before > cycle + 1) begin
      best = -1;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_events[b].size() > 0 && bank_events[b][0].not_before <= cycle + 1
            && (best < 0 || bank_events[b].size() > bank_events[best].size())) begin
          best = b;
        end
      end
      if (best < 0) begin
        return;
      end
      bank = best;
    end
    tx_fifo[p].push_back(bank_events[bank].pop_front());
  endtask

  // hazard run: due transmits first, busy cells otherwise
  task automatic schedule_hazard(int p);
    tx_c t;
    if (hazard_due[p].size() > 0 && hazard_due[p][0].not_before <= cycle + 1) begin
      tx_fifo[p].push_back(hazard_due[p].pop_front());
      return;
    end
    if (!busy_on || !busy_ports[p] || busy_cells.size() == 0) begin
      return;
    end
    if (busy_rest_every > 0 && (cycle + 1) % busy_rest_every == 0) begin
      return;
    end
    for (int i = 0; i < busy_cells.size(); i++) begin
      busy_turn = (busy_turn + 1) % busy_cells.size();
      if (busy_left[busy_turn] > 1) begin
        busy_left[busy_turn]--;
        t = new;
        t.pointer = busy_cells[busy_turn];
        t.queue = busy_queue;
        t.port = 23;
        t.not_before = 0;
        tx_fifo[p].push_back(t);
        return;
      end
    end
  endtask

  task automatic generate_traffic();
    if (gen_on) begin
      while (backlog_cells < backlog_limit && adm_fifo.size() < 4) begin
        new_packet();
      end
    end
    while (link_order.size() > 0 && link_order[0].verdicts_left == 0 && pool.size() >= link_order[0].length && link_fifo.size() < 12) begin
      start_links(link_order.pop_front());
    end
    for (int p = 0; p < 2; p++) begin
      if (tx_fifo[p].size() == 0 && tx_on) begin
        case (gen_mode)
          MODE_SPREAD: schedule_spread(p);
          MODE_HAZARD: schedule_hazard(p);
          default: schedule_copy(p);
        endcase
      end
    end
  endtask

  function automatic bit traffic_idle();
    return link_order.size() == 0 && adm_fifo.size() == 0 && !adm_busy && verdict_expect.size() == 0
        && link_fifo.size() == 0 && !link_busy && copies_ready.size() == 0 && !copy_busy[0] && !copy_busy[1]
        && tx_fifo[0].size() == 0 && tx_fifo[1].size() == 0 && !tx_busy[0] && !tx_busy[1]
        && rsp_expect[0].size() == 0 && rsp_expect[1].size() == 0 && drop_fifo.size() == 0 && !drop_busy
        && bank_events[0].size() == 0 && bank_events[1].size() == 0 && bank_events[2].size() == 0 && bank_events[3].size() == 0
        && hazard_due[0].size() == 0 && hazard_due[1].size() == 0;
  endfunction

  // forget everything in flight at a core reset
  task automatic flush_core();
    pool.delete();
    link_order.delete();
    backlog_cells = 0;
    adm_fifo.delete();
    adm_busy = 0;
    link_fifo.delete();
    link_busy = 0;
    for (int p = 0; p < 2; p++) begin
      tx_fifo[p].delete();
      tx_busy[p] = 0;
      copy_busy[p] = 0;
      rsp_expect[p].delete();
      hazard_due[p].delete();
      rsp_waiting[p] = 0;
    end
    copies_ready.delete();
    for (int b = 0; b < BANKS; b++) begin
      bank_events[b].delete();
    end
    busy_cells.delete();
    busy_left.delete();
    drop_fifo.delete();
    drop_busy = 0;
    verdict_expect.delete();
    alloc_waiting = 0;
    verdict_waiting = 0;
    for (int b = 0; b < BANKS; b++) held_history[b].delete();
    reset_core();
  endtask

  // core drivers

  // Drive rst_n up to 0.4 cycles after the falling edge, so that its phase
  // against the synchronizer's rising edge varies. It still changes before
  // that edge, so the cycle counts of the reset checks hold.
  task automatic set_core_reset(bit level, output realtime at);
    realtime delay = period_ns * 0.4 * real'($urandom % 1000) / 1000.0;
    at = $realtime + delay;
    fork
      begin
        #(delay);
        rst_n = level;
      end
    join_none
  endtask

  task automatic drive_core();
    if (core_reset_request) begin
      core_reset_request = 0;
      set_core_reset(0, core_fall_time);
      core_in_reset = 1;
      core_live = 0;
      core_fall_edge = cycle;
      flush_core();
      mark_commands_at_core_reset();
      note("core reset asserted");
    end
    if (core_release_request) begin
      core_release_request = 0;
      set_core_reset(1, core_rise_time);
      core_in_reset = 0;
      core_live = 1;
      core_rise_edge = cycle;
      link_ready_seen = -1;
      tx0_ready_seen = -1;
      tx1_ready_seen = -1;
      drop_ready_seen = -1;
      alloc_valid_seen = -1;
      adm_ready_seen = -1;
      note("core reset released");
    end

    ing_alloc_ready = alloc_enable && pool.size() < pool_max && chance(alloc_ready_pct);
    ing_verdict_ready = chance(verdict_ready_pct);
    egr_rsp0_ready = chance(rsp_ready_pct[0]);
    egr_rsp1_ready = chance(rsp_ready_pct[1]);

    // admission request
    if (adm_taken || !core_live) begin
      adm_busy = 0;
    end
    adm_taken = 0;
    if (!adm_busy && adm_fifo.size() > 0 && core_live && (adm_fifo[0].gap == 0 || cycle + 1 - last_adm_edge >= adm_fifo[0].gap)) begin
      adm_cur = adm_fifo.pop_front();
      adm_busy = 1;
    end
    ing_adm_valid = adm_busy;
    ing_adm_queue = adm_busy ? QW'(adm_cur.queue) : QW'($urandom);
    ing_adm_port = adm_busy ? PW'(adm_cur.port) : PW'($urandom);
    ing_adm_cells = adm_busy ? LW'(adm_cur.cells) : LW'($urandom);

    // enqueue link
    if (link_taken || !core_live) begin
      link_busy = 0;
    end
    link_taken = 0;
    if (!link_busy && link_fifo.size() > 0 && core_live && link_fifo[0].not_before <= cycle + 1) begin
      link_cur = link_fifo.pop_front();
      link_busy = 1;
    end
    ing_link_valid = link_busy;
    if (link_busy) begin
      ing_link_cell = CW'(link_cur.pointer);
      ing_link_next = CW'(link_cur.next);
      ing_link_eop = link_cur.eop;
      ing_link_bytes = BW'(link_cur.bytes);
      ing_link_copies = KW'(link_cur.copies);
      ing_link_port = PW'(link_cur.port);
    end else begin
      ing_link_cell = CW'($urandom);
      ing_link_next = CW'($urandom);
      ing_link_eop = 1'($urandom);
      ing_link_bytes = BW'($urandom);
      ing_link_copies = KW'($urandom);
      ing_link_port = PW'($urandom);
    end

    // transmit events
    for (int p = 0; p < 2; p++) begin
      if (tx_taken[p] || !core_live) begin
        tx_busy[p] = 0;
      end
      tx_taken[p] = 0;
      if (!tx_busy[p] && tx_fifo[p].size() > 0 && core_live && tx_fifo[p][0].not_before <= cycle + 1) begin
        tx_cur[p] = tx_fifo[p].pop_front();
        tx_busy[p] = 1;
      end
    end
    egr_tx0_valid = tx_busy[0];
    egr_tx0_cell = tx_busy[0] ? CW'(tx_cur[0].pointer) : CW'($urandom);
    egr_tx0_queue = tx_busy[0] ? QW'(tx_cur[0].queue) : QW'($urandom);
    egr_tx0_port = tx_busy[0] ? PW'(tx_cur[0].port) : PW'($urandom);
    egr_tx1_valid = tx_busy[1];
    egr_tx1_cell = tx_busy[1] ? CW'(tx_cur[1].pointer) : CW'($urandom);
    egr_tx1_queue = tx_busy[1] ? QW'(tx_cur[1].queue) : QW'($urandom);
    egr_tx1_port = tx_busy[1] ? PW'(tx_cur[1].port) : PW'($urandom);

    // late drop
    if (drop_taken || !core_live) begin
      drop_busy = 0;
    end
    drop_taken = 0;
    if (!drop_busy && drop_fifo.size() > 0 && core_live && drop_fifo[0].not_before <= cycle + 1) begin
      drop_cur = drop_fifo.pop_front();
      drop_busy = 1;
    end
    egr_drop_valid = drop_busy;
    egr_drop_cell = drop_busy ? CW'(drop_cur.pointer) : CW'($urandom);
    egr_drop_queue = drop_busy ? QW'(drop_cur.queue) : QW'($urandom);
    egr_drop_port = drop_busy ? PW'(drop_cur.port) : PW'($urandom);
    egr_drop_cells = drop_busy ? LW'(drop_cur.cells) : LW'($urandom);
  endtask

  // Sample at the rising edge and drive at the falling edge, so that buffered and gated
  // clocks in a netlist never race the bench.
  always @(posedge clk) begin
    cycle = cycle + 1;
    check_core_reset();
    if (core_live && cycle > core_rise_edge + 1) begin
      count_stalls();
      monitor_alloc();
      monitor_link();
      monitor_admission();
      monitor_verdict();
      monitor_tx(0);
      monitor_tx(1);
      monitor_response(0);
      monitor_response(1);
      monitor_drop();
      check_model();
      generate_traffic();
    end
    idle_now = traffic_idle();
    if (wait_deadline >= 0 && cycle > wait_deadline) begin
      fail($sformatf("watchdog: gave up waiting for %s; %0d verdicts, %0d/%0d responses, %0d links, %0d copies, %0d drops, %0d ring commands outstanding; %0d packets to link, %0d requests, pool %0d, copies on ports %0d/%0d, transmits %0d/%0d, alloc valid %b",
                     wait_reason, verdict_expect.size(), rsp_expect[0].size(), rsp_expect[1].size(), link_fifo.size(), copies_ready.size(),
                     drop_fifo.size(), ring_outstanding.size(), link_order.size(), adm_fifo.size(), pool.size(), copy_busy[0], copy_busy[1],
                     tx_fifo[0].size(), tx_fifo[1].size(), ing_alloc_valid));
      if (link_order.size() > 0) begin
        note($sformatf("first packet to link: %0d cells, %0d verdicts missing, %0d queues", link_order[0].length, link_order[0].verdicts_left, link_order[0].queues.size()));
      end
      finish_run();
    end
    if (errors >= 10) begin
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
    if ((verdict_expect.size() > 0 || rsp_expect[0].size() > 0 || rsp_expect[1].size() > 0) && cycle - last_progress > 3000) begin
      fail("watchdog: no verdict, response or allocation for 3000 cycles with requests outstanding");
      finish_run();
    end
  end

  always @(negedge clk) begin
    drive_core();
  end

  // management ring

  function automatic logic [31:0] header(bit response, int destination, int source, int opcode, int tag);
    /*verilator no_inline_task*/
    return {response, 3'b000, 4'(destination), 4'(source), 4'(opcode), 8'(tag), 8'h00};
  endfunction

  function automatic int other_node();
    int n;
    do begin
      n = random_range(0, 15);
    end while (n == node_id);
    return n;
  endfunction

  // status the block gives a command
  function automatic int command_status(command_c c);
    if (c.opcode != 1 && c.opcode != 2) begin
      return 2;
    end
    if (c.opcode == 1 && c.length != 2 || c.opcode == 2 && c.length != 3) begin
      return 2;
    end
    return address_status(c.address);
  endfunction

  function automatic command_c new_command(int opcode, logic [31:0] address, logic [31:0] data, int length);
    command_c c = new;
    c.tag = tag_next;
    tag_next = (tag_next + 1) % 256;
    c.source = other_node();
    c.opcode = opcode;
    c.address = address;
    c.data = data;
    c.length = length;
    c.check = 1;
    c.allowed = 0;
    c.done = 0;
    c.dropped = 0;
    return c;
  endfunction

  task automatic queue_command(command_c c);
    ring_packet_c r = new;
    r.forward = 0;
    r.command = c;
    r.words.push_back(header(0, node_id, c.source, c.opcode, c.tag));
    if (c.length >= 2) r.words.push_back(c.address);
    if (c.length >= 3) r.words.push_back(c.data);
    for (int i = 3; i < c.length; i++) begin
      r.words.push_back($urandom);
    end
    ring_send_q.push_back(r);
  endtask

  // a packet that the node must pass on, or drop when it is a response to this node
  task automatic queue_other(bit response_to_us, int length);
    ring_packet_c r = new;
    int destination = response_to_us ? node_id : other_node();
    int source = other_node();
    bit response = response_to_us ? 1 : 1'($urandom);
    r.forward = !response_to_us;
    r.words.push_back(header(response, destination, source, random_range(0, 15), random_range(0, 255)));
    for (int i = 1; i < length; i++) begin
      r.words.push_back($urandom);
    end
    ring_send_q.push_back(r);
  endtask

  // turn the sequence's requests into ring packets, in order
  task automatic convert_requests();
    ring_request_t r;
    command_c c;
    while (ring_requests.size() > 0) begin
      r = ring_requests.pop_front();
      case (r.kind)
        0: begin
          c = new_command(r.opcode, r.address, r.data, r.length);
          c.check = r.check;
          queue_command(c);
        end
        1: queue_command(built_commands.pop_front());
        default: queue_other(r.response_to_us, r.length);
      endcase
    end
  endtask

  task automatic ring_send_command(command_c c);
    built_commands.push_back(c);
    ring_requests.push_back('{1, 0, 0, 0, 0, 0, 0});
  endtask

  task automatic ring_send_other(bit response_to_us, int length);
    ring_requests.push_back('{2, 0, 0, 0, length, response_to_us, 0});
  endtask

  task automatic ring_wait(command_c c);
    arm("a ring response", 20000);
    while (!c.done) step();
    disarm();
  endtask

  task automatic ring_sync();
    arm("ring commands", 60000);
    while (ring_requests.size() > 0 || ring_send_q.size() > 0 || ring_busy || ring_outstanding.size() > 0) step();
    disarm();
  endtask

  task automatic reg_write(logic [31:0] address, logic [31:0] data);
    ring_requests.push_back('{0, 2, address, data, 3, 0, 1});
  endtask

  task automatic reg_check(logic [31:0] address);
    ring_requests.push_back('{0, 1, address, 0, 2, 0, 1});
  endtask

  // a read whose data traffic may change at any instant
  task automatic reg_peek(logic [31:0] address);
    ring_requests.push_back('{0, 1, address, 0, 2, 0, 0});
  endtask



  // A command outstanding at a core reset still gets exactly one response. It is
  // its own if the command had already executed, with data that may predate the
  // reset, and otherwise not ready.
  task automatic mark_commands_at_core_reset();
    foreach (ring_outstanding[i]) begin
      ring_outstanding[i].allowed[1] = 1;
      ring_outstanding[i].check = 0;
    end
  endtask

  // statuses allowed for a command accepted now
  task automatic classify_command(command_c c);
    c.allowed[command_status(c)] = 1;
    if (ring_rise_time >= 0 && $realtime < ring_rise_time + 32 * MGMT_PERIOD_NS) begin
      c.allowed[1] = 1;
    end
    c.ahead = ring_out_owed;
    c.ahead_out_time = ring_out_count >= ring_out_owed ? ring_out_time : -1;
    ring_out_owed++;
  endtask

  // count packets out, and note when each command's packets ahead have all gone
  task automatic count_packet_out();
    ring_out_count++;
    ring_out_time = $realtime;
    foreach (ring_outstanding[i]) begin
      if (ring_outstanding[i].ahead_out_time < 0 && ring_outstanding[i].ahead <= ring_out_count) begin
        ring_outstanding[i].ahead_out_time = $realtime;
      end
    end
  endtask

  // The node starts a command 2 ring cycles after its last word came in, or at
  // the latest one ring cycle a word after the last packet ahead went out. It
  // reads the crossing's reset from a register at that edge, so every start
  // edge from 3T + 3P after rst_n falls to 4T + 4P after it rises sees the
  // reset, and every edge after 5T + 4P sees the crossing out of it.
  task automatic classify_core_reset(command_c c);
    int own = command_status(c);
    realtime earliest = c.accepted_time + 2 * MGMT_PERIOD_NS;
    realtime latest = c.ahead_out_time + c.length * MGMT_PERIOD_NS;
    realtime reset_from = core_fall_time + 3 * period_ns + 3 * MGMT_PERIOD_NS;
    realtime reset_to = core_rise_time + 4 * period_ns + 4 * MGMT_PERIOD_NS;
    realtime ready_from = core_rise_time + 5 * period_ns + 4 * MGMT_PERIOD_NS;
    bit released = core_rise_time > core_fall_time;
    if (own == 2) begin
      return;
    end
    if (latest < earliest) begin
      latest = earliest;
    end
    if (earliest > reset_from && (!released || latest <= reset_to)) begin
      c.allowed[own] = 0;
      c.allowed[1] = 1;
    end else if (!(released && earliest > ready_from)) begin
      c.allowed[1] = 1;
      if (earliest <= reset_from) begin
        c.check = 0;
      end
    end
    if (trace) begin
      $display("[trace %0d] command tag %0d starts %0.2f to %0.2f ns; crossing reset seen after %0.2f ns and up to %0.2f ns, not after %0.2f ns; allowed %b",
               mcycle, c.tag, earliest, latest, reset_from, reset_to, ready_from, c.allowed);
    end
  endtask

  task automatic ring_response(logic [31:0] words [$]);
    command_c c;
    reg_expect_t e;
    logic [31:0] h = words[0];
    int status;
    // every accepted command gets exactly one response, in order
    while (ring_outstanding.size() > 0 && ring_outstanding[0].tag != h[15:8]) begin
      fail($sformatf("command tag %0d opcode %0d address 0x%08h got no response: the response to tag %0d came first",
                     ring_outstanding[0].tag, ring_outstanding[0].opcode, ring_outstanding[0].address, h[15:8]));
      commands_lost++;
      ring_outstanding[0].done = 1;
      ring_outstanding[0].dropped = 1;
      void'(ring_outstanding.pop_front());
    end
    if (ring_outstanding.size() == 0) begin
      fail($sformatf("ring response 0x%08h with no command outstanding", h));
      return;
    end
    c = ring_outstanding.pop_front();
    if (c.ahead_out_time < 0) begin
      fail($sformatf("bench error: command tag %0d answered before the %0d packets ahead of it went out", c.tag, c.ahead));
    end
    classify_core_reset(c);
    commands_done++;
    last_progress = cycle;
    status = words.size() > 1 ? int'(words[1]) : -1;
    if (status >= 0 && status <= 3) status_seen[status]++;
    c.status = status;
    c.result = words.size() > 2 ? words[2] : 0;
    c.done = 1;
    if (words.size() != 3 || h != header(1, c.source, node_id, c.opcode, c.tag)) begin
      fail($sformatf("ring response of %0d words with header 0x%08h, expected 3 words with header 0x%08h", words.size(), h, header(1, c.source, node_id, c.opcode, c.tag)));
      return;
    end
    if (status < 0 || status > 3 || !c.allowed[status]) begin
      fail($sformatf("command tag %0d opcode %0d address 0x%08h length %0d: status %0d, allowed mask %b (accepted at %0.2f ns; core reset %0.2f to %0.2f ns)",
                     c.tag, c.opcode, c.address, c.length, status, c.allowed, c.accepted_time, core_fall_time, core_rise_time));
      return;
    end
    if (status != 0 || c.opcode == 2) begin
      if (words[2] != 0) begin
        fail($sformatf("command tag %0d address 0x%08h status %0d: data 0x%08h, expected 0", c.tag, c.address, status, words[2]));
      end
      // a write answered after a core reset was undone by the reset
      if (status == 0 && c.check) begin
        void'(write_register(c.address, c.data));
      end
      return;
    end
    if (!c.check) begin
      return;
    end
    e = read_register(c.address);
    if (e.ranged) begin
      if (int'(words[2]) < e.low || int'(words[2]) > e.high) begin
        fail($sformatf("read 0x%08h: 0x%0h, expected %0d to %0d", c.address, words[2], e.low, e.high));
      end
    end else if ((words[2] & e.mask) != (e.data & e.mask)) begin
      fail($sformatf("read 0x%08h: 0x%08h, expected 0x%08h under mask 0x%08h", c.address, words[2], e.data, e.mask));
    end
  endtask

  task automatic ring_packet_out(logic [31:0] words [$]);
    logic [31:0] h = words[0];
    bit same;
    if (h[31] && h[23:20] == node_id) begin
      ring_response(words);
      return;
    end
    forwards_done++;
    last_progress = cycle;
    while (forward_expect.size() > 0) begin
      same = forward_expect[0].words.size() == words.size();
      if (same) begin
        foreach (words[i]) begin
          if (words[i] != forward_expect[0].words[i]) begin
            same = 0;
          end
        end
      end
      if (same) begin
        void'(forward_expect.pop_front());
        return;
      end
      if (!forward_expect[0].droppable) begin
        break;
      end
      void'(forward_expect.pop_front());
    end
    fail($sformatf("packet of %0d words with header 0x%08h on mgmt_out, not the next one to forward (%0d waiting)", words.size(), h, forward_expect.size()));
  endtask

  task automatic check_ring_reset();
    bit in_window = ring_fall_edge >= 0 && mcycle >= ring_fall_edge + 5 && (ring_rise_edge < ring_fall_edge || mcycle <= ring_rise_edge + 1);
    if (in_window && (mgmt_in_ready || mgmt_out_valid)) begin
      fail($sformatf("mgmt_in_ready %b or mgmt_out_valid %b high during ring reset", mgmt_in_ready, mgmt_out_valid));
    end
    if (ring_rise_edge > ring_fall_edge && mcycle > ring_rise_edge + 1) begin
      if (mgmt_in_ready && mgmt_ready_seen < 0) begin
        mgmt_ready_seen = mcycle;
        note($sformatf("mgmt_in_ready %0d ring cycles after ring reset release", mcycle - ring_rise_edge - 1));
      end
      if (mcycle == ring_rise_edge + 9 && mgmt_ready_seen < 0) begin
        fail("mgmt_in_ready not high within 8 ring cycles of ring reset release");
      end
    end
  endtask

  task automatic monitor_ring();
    // incoming stream
    ring_word_taken = mgmt_in_valid && mgmt_in_ready;
    if (trace && ring_word_taken) $display("[trace %0d %0.3f] mgmt_in word %0d of %0d 0x%08h last %b", mcycle, $realtime, ring_word, ring_cur.words.size(), mgmt_in_data, mgmt_in_last);
    if (trace && mgmt_out_valid && mgmt_out_ready) $display("[trace %0d] mgmt_out 0x%08h last %b", mcycle, mgmt_out_data, mgmt_out_last);
    if (ring_word_taken) begin
      if (ring_word == 0 && ring_cur.forward) begin
        forward_c f = new;
        ring_out_owed++;
        f.words = ring_cur.words;
        f.droppable = 0;
        forward_expect.push_back(f);
      end
      if (ring_word == ring_cur.words.size() - 1 && ring_cur.command != null) begin
        classify_command(ring_cur.command);
        ring_cur.command.accepted = 1;
        ring_cur.command.accepted_time = $realtime;
        ring_outstanding.push_back(ring_cur.command);
        if (core_reset_at_word == 0) begin
          core_reset_at_word = -1;
          core_reset_request = 1;
          note($sformatf("core reset requested as command tag %0d enters the crossing", ring_cur.command.tag));
        end
      end
    end

    // outgoing stream
    if (mgmt_out_waiting && (!mgmt_out_valid || {mgmt_out_last, mgmt_out_data} != mgmt_out_waiting_word)) begin
      fail("mgmt_out word withdrawn or changed before it was taken");
    end
    mgmt_out_waiting = 0;
    if (mgmt_out_valid && !mgmt_out_ready) begin
      mgmt_out_waiting = 1;
      mgmt_out_waiting_word = {mgmt_out_last, mgmt_out_data};
    end
    if (mgmt_out_valid && mgmt_out_ready) begin
      ring_rx.push_back(mgmt_out_data);
      if (core_reset_at_word > 0 && ring_rx[0][31] && ring_rx[0][23:20] == node_id && ring_rx.size() == core_reset_at_word) begin
        core_reset_at_word = -1;
        core_reset_request = 1;
        note($sformatf("core reset requested after word %0d of the response to tag %0d went out", ring_rx.size(), ring_rx[0][15:8]));
      end
      if (ring_rx.size() == 1 && ring_stall_after_header && mgmt_out_data[31] && mgmt_out_data[23:20] == node_id) begin
        ring_out_hold = 1;
      end
      if (mgmt_out_last) begin
        count_packet_out();
        ring_packet_out(ring_rx);
        ring_rx.delete();
      end
    end
  endtask

  // background ring traffic
  task automatic ring_traffic();
    command_c c;
    if (!ring_background || ring_send_q.size() > 0 || ring_outstanding.size() > 2 || !chance(10)) begin
      return;
    end
    case ($urandom % 4)
      0: begin
        c = new_command(1, 32'h0000_0000, 0, 2);
        ring_send_command(c);
      end
      1: ring_send_other(0, random_range(1, 6));
      2: ring_send_other(1, 3);
      default: begin
        c = new_command(1, chance(50) ? 32'h0000_0010 : 32'h0004_0000 + (random_range(0, 3) << 16) + random_range(0, BANK_CELLS - 1), 0, 2);
        c.check = 0;
        ring_send_command(c);
      end
    endcase
  endtask

  task automatic drive_ring();
    if (ring_reset_request) begin
      ring_reset_request = 0;
      mgmt_rst_n = 0;
      ring_live = 0;
      ring_fall_edge = mcycle;
      if (ring_busy && ring_cur.command != null && ring_word > 0 && ring_word < ring_cur.words.size()) begin
        note($sformatf("ring reset cuts a command after %0d of %0d words", ring_word, ring_cur.words.size()));
      end
      if (ring_busy && ring_cur.command != null) begin
        ring_cur.command.done = 1;
        ring_cur.command.dropped = 1;
      end
      ring_busy = 0;
      ring_word = 0;
      ring_word_taken = 0;
      ring_hold_at = -1;
      foreach (ring_outstanding[i]) begin
        ring_outstanding[i].done = 1;
        ring_outstanding[i].dropped = 1;
      end
      ring_outstanding.delete();
      ring_out_owed = 0;
      ring_out_count = 0;
      foreach (forward_expect[i]) begin
        forward_expect[i].droppable = 1;
      end
      if (ring_rx.size() > 0) begin
        note($sformatf("ring reset cuts an outgoing packet after %0d words", ring_rx.size()));
      end
      ring_rx.delete();
      mgmt_out_waiting = 0;
      note("ring reset asserted");
    end
    if (ring_release_request) begin
      ring_release_request = 0;
      mgmt_rst_n = 1;
      ring_live = 1;
      ring_rise_edge = mcycle;
      ring_rise_time = $realtime;
      mgmt_ready_seen = -1;
      note("ring reset released");
    end

    mgmt_out_ready = ring_live && !ring_out_hold && chance(ring_out_ready_pct);

    if (ring_word_taken) begin
      ring_word = ring_word + 1;
      if (ring_word >= ring_cur.words.size()) begin
        ring_busy = 0;
        ring_word = 0;
      end
    end
    ring_word_taken = 0;
    convert_requests();
    if (!ring_busy && ring_send_q.size() > 0 && ring_live) begin
      ring_cur = ring_send_q.pop_front();
      ring_busy = 1;
      ring_word = 0;
    end
    if (ring_busy && !(ring_hold_at >= 0 && ring_word >= ring_hold_at) && (mgmt_in_valid || !chance(ring_gap_pct))) begin
      mgmt_in_valid = 1;
      mgmt_in_data = ring_cur.words[ring_word];
      mgmt_in_last = ring_word == ring_cur.words.size() - 1;
    end else begin
      mgmt_in_valid = 0;
      mgmt_in_data = $urandom;
      mgmt_in_last = 1'($urandom);
    end
  endtask

  always @(posedge mgmt_clk) begin
    mcycle = mcycle + 1;
    check_ring_reset();
    if (ring_live && mcycle > ring_rise_edge + 1) begin
      monitor_ring();
      ring_traffic();
    end
  end

  always @(negedge mgmt_clk) begin
    drive_ring();
  end

  // sequencing helpers

  // resume after the edge's monitors have run
  task automatic step();
    @(posedge clk);
    #0.01;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  task automatic arm(string reason, int limit);
    wait_reason = reason;
    wait_deadline = cycle + limit;
  endtask

  task automatic disarm();
    wait_deadline = -1;
  endtask

  task automatic wait_idle(int limit);
    arm("traffic to drain", limit);
    step();
    while (!idle_now) step();
    disarm();
  endtask

  task automatic wait_pool(int n);
    alloc_enable = 1;
    arm("allocations", 20000);
    while (pool.size() < n) step();
    disarm();
  endtask

  // take a held cell of one bank out of the pool
  function automatic int take_cell(int bank);
    foreach (pool[i]) begin
      if (bank < 0 || bank_of(pool[i]) == bank) begin
        int pointer = pool[i];
        pool.delete(i);
        return pointer;
      end
    end
    return -1;
  endfunction

  // link a chain of held cells; the caller waits for the links
  task automatic link_chain(int cells [$], int copies, int port);
    foreach (cells[i]) begin
      link_c l = new;
      l.pointer = cells[i];
      l.eop = i == cells.size() - 1;
      l.next = l.eop ? int'($urandom % POINTERS) : cells[i + 1];
      l.bytes = random_range(0, 255);
      l.copies = copies;
      l.port = port;
      link_fifo.push_back(l);
    end
  endtask

  task automatic wait_links();
    arm("links to be taken", 5000);
    while (link_fifo.size() > 0 || link_busy) step();
    disarm();
  endtask

  task automatic send_tx(int p, int pointer, int queue, int port, longint not_before);
    tx_c t = new;
    t.pointer = pointer;
    t.queue = queue;
    t.port = port;
    t.not_before = not_before;
    tx_fifo[p].push_back(t);
  endtask

  task automatic send_drop(int pointer, int queue, int port, int cells, longint not_before);
    drop_c d = new;
    d.pointer = pointer;
    d.queue = queue;
    d.port = port;
    d.cells = cells;
    d.not_before = not_before;
    drop_fifo.push_back(d);
  endtask

  // admit cells to a queue in requests of up to 63, so transmits have counts to take
  task automatic reserve(int queue, int cells, int port);
    while (cells > 0) begin
      adm_c a = new;
      a.queue = queue;
      a.port = port;
      a.cells = cells > 63 ? 63 : cells;
      cells -= a.cells;
      adm_fifo.push_back(a);
    end
  endtask

  task automatic wait_verdicts();
    arm("verdicts", 5000);
    while (adm_fifo.size() > 0 || adm_busy || verdict_expect.size() > 0) step();
    disarm();
  endtask

  // hand the pool back as chains dropped to the discard queue
  task automatic return_pool();
    int chain [$];
    int port;
    alloc_enable = 0;
    wait_cycles(4);
    while (pool.size() > 0) begin
      chain.delete();
      while (pool.size() > 0 && chain.size() < 8) begin
        chain.push_back(pool.pop_front());
      end
      port = random_range(0, 63);
      link_chain(chain, 1, port);
      wait_links();
      send_drop(chain[0], DISCARD_QUEUE, port, chain.size(), cycle + 9);
    end
    wait_idle(20000);
  endtask

  // read back the registers that a quiet block must match
  task automatic check_registers(int queues [$], bit all_ports);
    for (int a = 1; a <= 4; a++) reg_check(32'h0000_0000 + a);
    for (int b = 0; b < BANKS; b++) reg_check(32'h0000_0008 + b);
    reg_check(32'h0000_000C);
    reg_check(32'h0000_0010);
    for (int a = 0; a <= 10; a++) reg_check(32'h0002_0000 + a);
    for (int b = 0; b < BANKS; b++) begin
      reg_check(32'h0008_0000 + (b << 16));
      reg_check(32'h0008_0001 + (b << 16));
      reg_check(32'h0008_0003 + (b << 16));
    end
    if (all_ports) begin
      for (int p = 0; p < PORTS; p++) reg_check(32'h0002_0040 + p);
    end
    foreach (queues[i]) begin
      for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + queues[i] * 4 + f);
    end
    ring_sync();
  endtask

  function automatic void touched_queues(output int list [$], input int limit);
    int all [$];
    list.delete();
    for (int q = 0; q < QUEUES; q++) begin
      if (touched[q]) all.push_back(q);
    end
    all.shuffle();
    foreach (all[i]) begin
      if (list.size() < limit) list.push_back(all[i]);
    end
  endfunction

  task automatic settle_and_check(int queue_limit);
    int queues [$];
    wait_idle(30000);
    wait_cycles(200);
    touched_queues(queues, queue_limit);
    note($sformatf("checking registers: %0d cells held, %0d queues", held_total(), queues.size()));
    check_registers(queues, 1);
    pool_max = 48;
    wait_pool(48);
    wait_cycles(4);
    note($sformatf("refilled the pool: %0d %0d %0d %0d cells held in the banks", held[0], held[1], held[2], held[3]));
  endtask

  task automatic set_traffic_defaults();
    gen_on = 0;
    tx_on = 1;
    gen_mode = MODE_PACKETS;
    len_min = 1;
    len_max = 8;
    copies_min = 1;
    copies_max = 3;
    queue_set.delete();
    drop_pct = 0;
    short_walk_pct = 0;
    extra_pct = 0;
    backlog_limit = 40;
    pool_max = 48;
    alloc_enable = 1;
    alloc_ready_pct = 100;
    verdict_ready_pct = 100;
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    outstanding_verdict_limit = 100;
    outstanding_rsp_limit = 40;
    ring_out_ready_pct = 100;
    ring_gap_pct = 0;
    ring_background = 0;
  endtask

  // count links and transmits over a window after a warm-up
  task automatic measure(int warm, int span, string prefix);
    longint links_start;
    longint tx_start;
    wait_cycles(warm);
    links_start = links_done;
    tx_start = tx_done;
    for (int i = 0; i < 4; i++) begin
      stall_count[i] = 0;
      idle_count[i] = 0;
    end
    wait_cycles(span);
    note($sformatf("cycles held off by the block: link %0d, tx0 %0d, tx1 %0d, drop %0d; with nothing to send: link %0d, tx0 %0d, tx1 %0d",
                   stall_count[0], stall_count[1], stall_count[2], stall_count[3], idle_count[0], idle_count[1], idle_count[2]));
    $display("FIGURE %senqueue_rate %0.3f", prefix, real'(links_done - links_start) / span);
    $display("FIGURE %stransmit_rate %0.3f", prefix, real'(tx_done - tx_start) / span);
  endtask

  // runs

  task automatic run_workload();
    reg_write(32'h0002_0007, 15);
    ring_sync();
    len_min = 1;
    len_max = 8;
    copies_max = 3;
    drop_pct = 3;
    alloc_ready_pct = 97;
    verdict_ready_pct = 95;
    rsp_ready_pct[0] = 95;
    rsp_ready_pct[1] = 95;
    ring_background = 1;
    ring_out_ready_pct = 80;
    gen_on = 1;
    note("random traffic");
    measure(300, 3000, "");
    gen_on = 0;
    wait_idle(20000);
    ring_background = 0;
    note($sformatf("drained: %0d links, %0d transmits, %0d late drops, %0d verdicts (%0d with either answer)", links_done, tx_done, drops_done, verdicts_done, verdicts_either));
    return_pool();
    settle_and_check(24);
  endtask

  task automatic run_spread();
    gen_mode = MODE_SPREAD;
    len_min = 1;
    len_max = 8;
    copies_min = 2;
    copies_max = 2;
    backlog_limit = 48;
    pool_max = 64;
    tx_on = 0;
    gen_on = 1;
    note("building a backlog");
    wait_cycles(200);
    tx_on = 1;
    note("full rate, transmits spread over banks");
    measure(200, 1500, "spread_");
    gen_on = 0;
    wait_idle(20000);
    return_pool();
    settle_and_check(16);
  endtask

  // A queue over its threshold takes a one-cell request in every cycle, while
  // both ports transmit from it and from queues of the same tally macro.
  task automatic incast();
    int queue = 8 * 20 + 5;
    int stretch = 1600;
    int copies = stretch / 16;
    int warm = 100;
    int span = 1200;
    int queues [$];
    int cells [BANKS][$];
    int one [$];
    int pointer;
    longint tx_start;
    longint adm_start;
    longint either = verdicts_either;
    longint refused = drops[queue];
    real rate;

    // settle configuration writes still on the ring, then pick queues that share the tally macro
    ring_sync();
    queues.push_back(queue);
    for (int q = 0; q < QUEUES - 1 && queues.size() < 4; q++) begin
      if (q != queue && tally_macro(q) == tally_macro(queue) && q % 8 != queue % 8) queues.push_back(q);
    end
    note($sformatf("incast to queue %0d, transmits from queues %0d %0d %0d %0d of tally macro %0d", queue,
                   queues[0], queues[1], queues[2], queues[3], tally_macro(queue)));

    // counts that the transmits can take, then a threshold below the queue's count
    reserve(queue, 1512, 40);
    for (int i = 1; i < queues.size(); i++) reserve(queues[i], 900, 40);
    wait_verdicts();
    reg_write(32'h0002_0000 + queue % 8, 5);
    ring_sync();

    // eight cells in each bank, each to be sent as many times as it has copies
    alloc_enable = 1;
    pool_max = 160;
    arm("cells in every bank", 4000);
    while (1) begin
      int lacking = 0;
      for (int b = 0; b < BANKS; b++) begin
        int n = 0;
        foreach (pool[i]) if (bank_of(pool[i]) == b) n++;
        if (n < 8) lacking++;
      end
      if (lacking == 0) break;
      step();
    end
    disarm();
    alloc_enable = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        pointer = take_cell(b);
        cells[b].push_back(pointer);
        one.delete();
        one.push_back(pointer);
        link_chain(one, copies, 41);
      end
    end
    wait_links();
    wait_cycles(10);

    // queue the transmits bank by bank and the requests one a cycle
    for (int k = 0; k < copies; k++) begin
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          tx_c t = new;
          t.pointer = cells[b][i];
          t.queue = queues[(k + i + b) % queues.size()];
          t.port = 41;
          t.not_before = 0;
          bank_events[b].push_back(t);
        end
      end
    end
    for (int i = 0; i < stretch; i++) begin
      adm_c a = new;
      a.queue = queue;
      a.port = 42;
      a.cells = 1;
      adm_fifo.push_back(a);
    end
    gen_mode = MODE_SPREAD;
    tx_on = 1;

    // measure inside the stretch
    wait_cycles(warm);
    tx_start = tx_done;
    adm_start = adm_done;
    for (int i = 0; i < 4; i++) begin
      stall_count[i] = 0;
      idle_count[i] = 0;
    end
    wait_cycles(span);
    rate = real'(tx_done - tx_start) / span;
    note($sformatf("incast: %0d requests and %0d transmits in %0d cycles, ports held off %0d and %0d cycles, idle %0d and %0d cycles",
                   adm_done - adm_start, tx_done - tx_start, span, stall_count[1], stall_count[2], idle_count[1], idle_count[2]));
    $display("FIGURE incast_admission_rate %0.3f", real'(adm_done - adm_start) / span);
    $display("FIGURE incast_transmit_rate %0.3f", rate);
    if (idle_count[1] + idle_count[2] != 0) fail("the bench ran out of transmit events inside the window, so the rate was not measured");
    if (adm_done - adm_start != span) fail($sformatf("%0d requests taken in %0d cycles: the incast was not one request a cycle", adm_done - adm_start, span));
    if (tx_done - tx_start < 2 * span) fail($sformatf("transmit rate %0.3f during an incast of one request a cycle, below the specification's 2 a cycle", rate));
    wait_verdicts();
    wait_idle(20000);
    note($sformatf("incast over: %0d requests refused, %0d verdicts open to either answer", drops[queue] - refused, verdicts_either - either));
    if (drops[queue] - refused != stretch) fail($sformatf("model refused %0d of %0d requests to a queue over its threshold", drops[queue] - refused, stretch));

    // read back the queues, pending counts included
    foreach (queues[i]) begin
      for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + queues[i] * 4 + f);
    end
    reg_write(32'h0002_0000 + queue % 8, 1);
    ring_sync();
    gen_mode = MODE_PACKETS;
  endtask

  task automatic run_latency();
    int cells [$];
    int queues [2];
    adm_latency_max = 0;
    chain_latency_max = 0;
    wait_pool(8);
    alloc_enable = 0;
    wait_cycles(40);
    measure_latency = 1;
    for (int trial = 0; trial < 4; trial++) begin
      int pointer = take_cell(trial);
      if (pointer < 0) pointer = take_cell(-1);
      queues[0] = random_range(0, 510);
      queues[1] = (queues[0] + 1 + random_range(0, 500)) % 511;
      for (int k = 0; k < 2; k++) begin
        reserve(queues[k], 1, 7);
        wait_verdicts();
        wait_cycles(20);
      end
      cells.delete();
      cells.push_back(pointer);
      link_chain(cells, 2, 7);
      wait_links();
      wait_cycles(20);
      for (int p = 0; p < 2; p++) begin
        send_tx(p, pointer, queues[p], 7, 0);
        wait_idle(200);
        wait_cycles(20);
      end
    end
    measure_latency = 0;
    $display("FIGURE admission_latency %0d", adm_latency_max);
    $display("FIGURE chain_latency %0d", chain_latency_max);
    if (adm_latency_max > 7) fail($sformatf("admission latency %0d over the limit of 7", adm_latency_max));
    if (chain_latency_max > 9) fail($sformatf("chain latency %0d over the limit of 9", chain_latency_max));
    if (adm_latency_max != 5) note($sformatf("admission latency %0d differs from the stated 5", adm_latency_max));
    if (chain_latency_max != 6) note($sformatf("chain latency %0d differs from the stated 6", chain_latency_max));
    return_pool();
    settle_and_check(16);
  endtask

  task automatic run_multicast();
    int queues [$];
    for (int i = 0; i < 12; i++) begin
      queue_set.push_back(i * 37 % 504 + (i % 7));
    end
    len_min = 1;
    len_max = 8;
    copies_min = 2;
    copies_max = 3;
    drop_pct = 25;
    short_walk_pct = 30;
    extra_pct = 10;
    rsp_ready_pct[0] = 90;
    rsp_ready_pct[1] = 90;
    reg_write(32'h0000_0002, 32'hFF80);
    reg_write(32'h0000_0004, 32'hFFE0);
    ring_sync();
    gen_on = 1;
    note("multicast packets with late drops of some copies; walk counts start near saturation");
    wait_cycles(2500);
    gen_on = 0;
    wait_idle(20000);
    return_pool();
    wait_cycles(SETTLE_WALK);
    note($sformatf("%0d walks, %0d mismatches; every count must be idle", walks, walk_mismatches));
    if (held_total() != 0) begin
      int shown = 0;
      fail($sformatf("bench left %0d cells held", held_total()));
      for (int c = 0; c < POINTERS && shown < 6; c++) begin
        if (state[c] != CELL_FREE) begin
          note($sformatf("cell 0x%0h state %0d entry 0x%08h linked at %0d", c, state[c], entry[c], link_time[c]));
          shown++;
        end
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (touched[q]) queues.push_back(q);
    end
    check_registers(queues, 1);
    reg_write(32'h0000_0001, 32'h3);
    reg_check(32'h0000_0001);
    ring_sync();
  endtask

  // admissions at the threshold, with queue counts and drops read back
  task automatic run_threshold();
    int queue = 8 * 5 + 3;
    int second = 8 * 9 + 3;
    int pair_queue = 8 * 50 + 3;
    int threshold;
    longint either;
    int cells [$];
    admission_bursts();
    return_pool();
    wait_cycles(SETTLE_WALK + 20);
    reg_write(32'h0002_0003, 7);
    reg_write(32'h0002_0005, 15);
    reg_write(32'h0002_0006, 0);
    ring_sync();
    wait_cycles(20);

    note($sformatf("threshold %0d: %0d admitted, then two back-to-back requests of 8", CELLS >> 7, (CELLS >> 7) - 8));
    reserve(queue, (CELLS >> 7) - 8, 1);
    wait_verdicts();
    wait_cycles(20);
    reserve(queue, 8, 1);
    reserve(queue, 8, 1);
    wait_verdicts();
    note($sformatf("the two requests were taken %0d cycle apart", adm_gap));
    reg_check(32'h0001_0000 + queue * 4);
    reg_check(32'h0001_0000 + queue * 4 + 1);
    reg_check(32'h0001_0000 + queue * 4 + 2);
    ring_sync();
    if (count[queue] != CELLS >> 7 || drops[queue] != 1) fail($sformatf("threshold case gave count %0d drops %0d in the model", count[queue], drops[queue]));

    note("shift 15 drops every request, shift 0 compares against all free cells");
    reserve(8 * 3 + 5, 1, 2);
    reserve(8 * 3 + 6, 63, 2);
    reserve(8 * 3 + 6, 63, 2);
    wait_verdicts();

    note($sformatf("free count moves the threshold: 40 cells held gives %0d", (CELLS - 40) >> 7));
    wait_pool(40);
    alloc_enable = 0;
    wait_cycles(30);
    reserve(second, ((CELLS - 40) >> 7) - 1, 3);
    reserve(second, 1, 3);
    reserve(second, 1, 3);
    reserve(second, 1, 3);
    wait_verdicts();
    reg_check(32'h0000_000C);
    reg_check(32'h0001_0000 + second * 4);
    reg_check(32'h0001_0000 + second * 4 + 1);
    reg_check(32'h0001_0000 + second * 4 + 2);
    ring_sync();

    note("port limit of 5 against 5 cells linked from port 9");
    reg_write(32'h0002_0008, 5);
    ring_sync();
    for (int i = 0; i < 5; i++) cells.push_back(take_cell(-1));
    link_chain(cells, 1, 9);
    wait_links();
    wait_cycles(20);
    reserve(100, 1, 9);
    reserve(101, 1, 10);
    reserve(102, 1, 9);
    wait_verdicts();
    reg_check(32'h0002_0049);
    ring_sync();

    note("a request dropped on the port limit leaves the next request to its queue the old count");
    threshold = free_count() >> shift[pair_queue % CLASSES];
    if (count[pair_queue] != 0) fail($sformatf("queue %0d already holds %0d cells", pair_queue, count[pair_queue]));
    reserve(pair_queue, threshold - 5, 2);
    wait_verdicts();
    wait_cycles(2 * SAMPLE_LAG);
    either = verdicts_either;
    reserve(pair_queue, 10, 9);
    reserve(pair_queue, 1, 10);
    wait_verdicts();
    if (adm_gap != 1) fail($sformatf("queue %0d: the pair was taken %0d cycles apart, planned 1", pair_queue, adm_gap));
    if (verdicts_either != either) fail($sformatf("queue %0d: %0d verdicts were open to either answer", pair_queue, verdicts_either - either));
    if (count[pair_queue] != threshold - 4 || drops[pair_queue] != 1) fail($sformatf("queue %0d: model count %0d drops %0d after the pair, expected %0d and 1",
                                                                                    pair_queue, count[pair_queue], drops[pair_queue], threshold - 4));
    for (int f = 0; f < 3; f++) reg_check(32'h0001_0000 + pair_queue * 4 + f);
    ring_sync();
    send_drop(cells[0], DISCARD_QUEUE, 9, 5, 0);
    wait_idle(1000);
    wait_cycles(SETTLE_WALK + 20);
    reserve(103, 1, 9);
    wait_verdicts();

    note("watermark and drops written, then moved by admissions; drops saturate");
    reg_write(32'h0001_0000 + queue * 4 + 1, 0);
    reg_write(32'h0001_0000 + queue * 4 + 2, 32'hFFFF_FFFE);
    ring_sync();
    reserve(queue, 1, 1);
    reserve(queue, 1, 1);
    reserve(queue, 1, 1);
    wait_verdicts();
    reg_check(32'h0001_0000 + queue * 4 + 1);
    reg_check(32'h0001_0000 + queue * 4 + 2);
    ring_sync();
    return_pool();
    settle_and_check(40);
  endtask

  task automatic run_config();
    logic [31:0] data;
    int status;
    command_c c;
    int cells [$];
    int pointer;
    int past_bank [4] = '{BANK_CELLS, BANK_CELLS + 5, 16'h4000, 16'h7FFF};
    ring_out_ready_pct = 60;
    ring_gap_pct = 20;

    note("top registers");
    reg_check(32'h0000_0000);
    reg_write(32'h0000_0000, 32'h1234_5678);
    reg_check(32'h0000_0000);
    for (int i = 0; i < 3; i++) begin
      reg_write(32'h0000_0010, $urandom);
      reg_check(32'h0000_0010);
    end
    for (int a = 2; a <= 4; a++) begin
      reg_write(a, $urandom);
      reg_check(a);
    end
    reg_write(32'h0000_0001, 32'hFFFF_FFFF);
    reg_check(32'h0000_0001);
    reg_write(32'h0000_000C, 0);
    reg_write(32'h0000_0008, 5);
    for (int a = 5; a <= 16'h14; a++) reg_check(a);
    reg_check(32'h0000_FFFF);
    reg_write(32'h0000_0005, 32'hFFFF_FFFF);
    reg_check(32'h0000_0005);

    note("tally registers and queue array");
    for (int k = 0; k < 8; k++) begin
      reg_write(32'h0002_0000 + k, $urandom);
      reg_check(32'h0002_0000 + k);
    end
    reg_write(32'h0002_0008, 32'hFFFF_FFFF);
    reg_check(32'h0002_0008);
    reg_write(32'h0002_0009, 32'h0001_2345);
    reg_check(32'h0002_0009);
    reg_write(32'h0002_000A, 1);
    reg_check(32'h0002_000A);
    reg_write(32'h0002_0041, 77);
    reg_check(32'h0002_0041);
    reg_check(32'h0002_0020);
    reg_check(32'h0002_007F);
    reg_check(32'h0002_0080);
    for (int m = 0; m < 8; m++) begin
      int q = lane_queue(m, random_range(0, 7), random_range(0, 7));
      for (int f = 0; f < 4; f++) begin
        reg_write(32'h0001_0000 + q * 4 + f, $urandom);
        for (int g = 0; g < 4; g++) reg_check(32'h0001_0000 + q * 4 + g);
      end
    end
    reg_check(32'h0001_0800);
    reg_write(32'h0001_0800, 1);
    reg_check(32'h0001_FFFF);

    note("bank registers and entries");
    for (int b = 0; b < BANKS; b++) begin
      reg_write(32'h0008_0000 + (b << 16), $urandom);
      reg_write(32'h0008_0001 + (b << 16), $urandom);
      reg_write(32'h0008_0002 + (b << 16), $urandom);
      reg_write(32'h0008_0003 + (b << 16), 1);
      for (int a = 0; a < 5; a++) reg_check(32'h0008_0000 + (b << 16) + a);
    end
    wait_pool(16);
    alloc_enable = 0;
    ring_sync();
    foreach (pool[i]) begin
      pointer = pool[i];
      reg_write(32'h0004_0000 + (bank_of(pointer) << 16) + index_of(pointer), $urandom);
      reg_check(32'h0004_0000 + (bank_of(pointer) << 16) + index_of(pointer));
    end
    for (int b = 0; b < BANKS; b++) begin
      reg_check(32'h0004_0000 + (b << 16) + BANK_CELLS);
      reg_write(32'h0004_0000 + (b << 16) + 16'hFFFF, 32'hFFFF_FFFF);
      reg_check(32'h0004_0000 + (b << 16) + 16'hFFFF);
    end
    ring_sync();

    note("entry offsets that name no entry");
    for (int b = 0; b < BANKS; b++) begin
      foreach (past_bank[i]) begin
        logic [31:0] address = 32'h0004_0000 + (b << 16) + past_bank[i];
        logic [31:0] alias_address = 32'h0004_0000 + (b << 16) + (past_bank[i] % (1 << IW)) % BANK_CELLS;
        command_c first_read = new_command(1, alias_address, 0, 2);
        command_c second_read;
        ring_send_command(first_read);
        ring_wait(first_read);
        reg_check(address);
        reg_write(address, ~first_read.result);
        reg_check(address);
        second_read = new_command(1, alias_address, 0, 2);
        ring_send_command(second_read);
        ring_wait(second_read);
        if (first_read.status != 0 || second_read.status != 0 || second_read.result != first_read.result) begin
          fail($sformatf("write to 0x%08h: entry at 0x%08h read 0x%08h (status %0d) before and 0x%08h (status %0d) after",
                         address, alias_address, first_read.result, first_read.status, second_read.result, second_read.status));
        end
      end
    end
    ring_sync();

    note("bad opcode, length and address");
    ring_send_command(new_command(0, 32'h0000_0010, 0, 2));
    ring_send_command(new_command(3, 32'h0000_0010, 0, 2));
    ring_send_command(new_command(15, 32'h0000_0010, 5, 3));
    ring_send_command(new_command(1, 32'h0000_0010, 0, 3));
    ring_send_command(new_command(1, 32'h0000_0010, 0, 1));
    ring_send_command(new_command(2, 32'h0000_0010, 32'hDEAD_BEEF, 2));
    ring_send_command(new_command(2, 32'h0000_0010, 32'hDEAD_BEEF, 4));
    reg_check(32'h0000_0010);
    reg_check(32'h0003_0000);
    reg_write(32'h0003_0000, 1);
    reg_check(32'h000C_0000);
    reg_check(32'h000F_0001);
    reg_check(32'h0010_0010);
    reg_write(32'h8000_0010, 32'h5555_5555);
    reg_check(32'h0000_0010);
    ring_sync();

    note("packets for other nodes and responses for this node, with mgmt_out held off");
    for (int i = 0; i < 40; i++) begin
      case ($urandom % 4)
        0: ring_send_other(0, random_range(1, 7));
        1: ring_send_other(1, 3);
        2: reg_check(32'h0000_0010);
        default: ring_send_other(0, 2);
      endcase
      if (i == 20) begin
        ring_out_ready_pct = 0;
      end
    end
    wait_cycles(400);
    ring_out_ready_pct = 40;
    ring_sync();
    wait_cycles(200);
    if (forward_expect.size() != 0) fail($sformatf("%0d forwarded packets never came out", forward_expect.size()));
    note($sformatf("%0d commands answered, %0d packets forwarded", commands_done, forwards_done));

    // restore defaults for the quiet check
    for (int k = 0; k < 8; k++) reg_write(32'h0002_0000 + k, 1);
    reg_write(32'h0002_0008, 16'h3FFF);
    ring_sync();
    return_pool();
    settle_and_check(8);
    incast_access();
    end_run(0);
  endtask

  // parity errors planted in entries with configuration writes
  task automatic run_parity();
    int a [$];
    int c [$];
    int d [$];
    int e [$];
    int f [$];
    int g [$];
    logic [31:0] word;
    int address;
    max_cycles = 400000;
    wait_pool(40);
    alloc_enable = 0;
    for (int i = 0; i < 4; i++) a.push_back(take_cell(-1));
    for (int i = 0; i < 5; i++) c.push_back(take_cell(-1));
    for (int i = 0; i < 4; i++) d.push_back(take_cell(-1));
    for (int i = 0; i < 3; i++) e.push_back(take_cell(-1));
    f.push_back(take_cell(-1));
    g.push_back(take_cell(-1));
    reserve(40, 7, 11);
    reserve(41, 4, 11);
    reserve(42, 2, 11);
    wait_verdicts();
    link_chain(a, 1, 11);
    link_chain(c, 1, 12);
    link_chain(d, 1, 13);
    link_chain(e, 1, 14);
    link_chain(f, 1, 15);
    link_chain(g, 1, 16);
    wait_links();
    reg_write(32'h0000_0003, 32'hFFFE);
    reg_write(32'h0008_0000, 32'hFFFE);
    reg_write(32'h0009_0001, 32'hFFFF);
    ring_sync();
    wait_cycles(10);

    note("next of a transmitted cell corrupted");
    address = 32'h0004_0000 + (bank_of(a[1]) << 16) + index_of(a[1]);
    reg_check(address);
    ring_sync();
    word = entry[a[1]];
    word[3] = ~word[3];
    reg_write(address, word);
    ring_sync();
    foreach (a[i]) send_tx(i % 2, a[i], 40, 11, 0);
    wait_idle(500);

    note("bytes of a walked cell corrupted; the walk ends there");
    word = entry[c[2]];
    word[E_BYTES] = ~word[E_BYTES];
    reg_write(32'h0004_0000 + (bank_of(c[2]) << 16) + index_of(c[2]), word);
    ring_sync();
    send_drop(c[0], DISCARD_QUEUE, 12, 5, 0);
    wait_idle(500);
    wait_cycles(40);
    send_tx(0, c[3], 41, 12, 0);
    send_tx(1, c[4], 41, 12, 0);
    wait_idle(500);

    note("next of a walked cell points at a live cell; the walk must stop");
    word = entry[d[1]];
    word[CW-1:0] = CW'(e[1]);
    word[E_PARITY +: PARITY_BITS] = entry_parity(word[CW-1:0], word[E_EOP], word[E_BYTES +: BW], word[E_COPIES +: KW]);
    word[E_PARITY] = ~word[E_PARITY];
    reg_write(32'h0004_0000 + (bank_of(d[1]) << 16) + index_of(d[1]), word);
    ring_sync();
    if (entry_parity(word[CW-1:0], word[E_EOP], word[E_BYTES +: BW], word[E_COPIES +: KW]) == word[E_PARITY +: PARITY_BITS]) begin
      fail("bench built a walk corruption without a parity error");
    end
    send_drop(d[0], DISCARD_QUEUE, 13, 4, 0);
    wait_idle(500);
    wait_cycles(40);
    send_tx(0, e[0], 42, 14, 0);
    send_tx(1, e[1], 41, 14, 0);
    send_tx(0, e[2], 42, 14, 0);
    send_tx(1, d[2], 41, 13, 0);
    send_tx(0, d[3], 40, 13, 0);
    wait_idle(500);

    note("copies corrupted, and copies of 0 with good parity");
    word = entry[f[0]];
    word[E_COPIES + 2] = ~word[E_COPIES + 2];
    reg_write(32'h0004_0000 + (bank_of(f[0]) << 16) + index_of(f[0]), word);
    word = entry[g[0]];
    word[E_COPIES +: KW] = 0;
    word[E_PARITY +: PARITY_BITS] = entry_parity(word[CW-1:0], word[E_EOP], word[E_BYTES +: BW], 0);
    reg_write(32'h0004_0000 + (bank_of(g[0]) << 16) + index_of(g[0]), word);
    ring_sync();
    send_tx(0, f[0], 40, 15, 0);
    send_tx(1, g[0], 40, 16, 0);
    wait_idle(500);
    reg_check(32'h0004_0000 + (bank_of(f[0]) << 16) + index_of(f[0]));
    reg_check(32'h0004_0000 + (bank_of(g[0]) << 16) + index_of(g[0]));
    ring_sync();
    wait_cycles(SETTLE_WALK);
    note($sformatf("lost cells held for good: %0d; walk errors %0d", held_total() - pool.size(), walk_errors));
    check_registers('{40, 41, 42, DISCARD_QUEUE}, 1);

    note("sticky bits clear on a write of one");
    reg_write(32'h0000_0001, 1);
    for (int b = 0; b < BANKS; b++) reg_write(32'h0008_0003 + (b << 16), 1);
    reg_check(32'h0000_0001);
    for (int b = 0; b < BANKS; b++) reg_check(32'h0008_0003 + (b << 16));
    ring_sync();

    note("every queue admitted twice while cells are free");
    admit_every_queue();

    note("every free cell taken once: none may come twice");
    take_every_cell();

    note("every cell linked, decremented twice and walked free; every queue read back");
    sweep_cells();

    note("every freed cell taken again");
    take_every_cell();
  endtask

  // take cells until allocation stops, then check that the model holds every cell
  task automatic take_every_cell();
    longint quiet = cycle;
    int previous = pool.size();
    pool_max = CELLS + 1;
    alloc_enable = 1;
    while (cycle - quiet < 200) begin
      step();
      if (pool.size() != previous) begin
        previous = pool.size();
        quiet = cycle;
      end
    end
    alloc_enable = 0;
    note($sformatf("allocation ran dry with %0d cells taken, %0d held", pool.size(), held_total()));
    if (held_total() != CELLS) fail($sformatf("allocation stopped with %0d of %0d cells held in the model", held_total(), CELLS));
    reg_check(32'h0000_000C);
    for (int b = 0; b < BANKS; b++) reg_check(32'h0000_0008 + b);
    ring_sync();
  endtask

  // admit twice to every queue, with sizes that differ between rows
  task automatic admit_every_queue();
    for (int q = 0; q < QUEUES; q++) begin
      reserve(q, 63, q % PORTS);
      reserve(q, 1 + (q * 5) % 61, q % PORTS);
    end
    arm("verdicts of every queue", 5000);
    while (adm_fifo.size() > 0 || adm_busy || verdict_expect.size() > 0) step();
    disarm();
  endtask

  // Link the pool bank by bank, send every cell two transmit events, then walk
  // every chain free. Each queue takes about 32 transmits in a row, so a pending
  // count that is never drained fills and holds the transmit ports.
  task automatic sweep_cells();
    int by_bank [BANKS][$];
    int spread [$];
    int ordered [$];
    int none [$];
    int chain [$];
    int heads [$];
    int lengths [$];
    int ports [$];
    int cell_port [int];
    int total;
    int events;
    int pointer;
    int queue;
    int port;
    longint start;

    // chains of 8 within one bank
    foreach (pool[i]) by_bank[bank_of(pool[i])].push_back(pool[i]);
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < by_bank[b].size(); i += 8) begin
        chain.delete();
        port = heads.size() % PORTS;
        for (int k = i; k < i + 8 && k < by_bank[b].size(); k++) begin
          chain.push_back(by_bank[b][k]);
          cell_port[by_bank[b][k]] = port;
          ordered.push_back(by_bank[b][k]);
        end
        heads.push_back(chain[0]);
        lengths.push_back(chain.size());
        ports.push_back(port);
        link_chain(chain, 3, port);
      end
    end

    // Link one bank at a time so that its link credits run down. The banks have
    // no other work, so every link must be taken in the cycle it is offered.
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    start = cycle;
    arm("links of every cell", 4 * CELLS);
    while (link_fifo.size() > 0 || link_busy) step();
    disarm();
    note($sformatf("%0d cells linked in %0d chains over %0d cycles, link held off %0d cycles", ordered.size(), heads.size(), cycle - start, stall_count[0]));
    if (stall_count[0] != 0) fail($sformatf("ing_link_ready low for %0d cycles of a link burst with the banks otherwise idle", stall_count[0]));
    wait_cycles(10);

    // first transmit of every cell, banks taken in turn
    for (int i = 0; i < BANK_CELLS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (i < by_bank[b].size()) spread.push_back(by_bank[b][i]);
      end
    end
    total = spread.size();
    events = 2 * total;
    for (int k = 0; k < total; k++) begin
      pointer = spread[k];
      queue = int'((longint'(k) * QUEUES) / events);
      send_tx(k % 2, pointer, queue, cell_port[pointer], 0);
    end
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    start = cycle;
    wait_idle(4 * total);
    note($sformatf("%0d transmits spread over the banks in %0d cycles, ports held off %0d and %0d cycles", total, cycle - start, stall_count[1], stall_count[2]));
    if (stall_count[1] + stall_count[2] != 0) fail("transmit ports held off with events spread over the banks and pending counts low");

    // second transmit of every cell, bank by bank
    for (int k = total; k < events; k++) begin
      pointer = ordered[k - total];
      queue = int'((longint'(k) * QUEUES) / events);
      send_tx(k % 2, pointer, queue, cell_port[pointer], 0);
    end

    // Read idle entries, registers and queues while both ports flood one bank,
    // so that each access has to wait for its turn ahead of the traffic.
    arm("the second transmit of every cell", 4 * total);
    for (int b = 0; b < BANKS; b++) begin
      int later = 0;
      int current;
      int finished = -1;
      for (int n = b + 1; n < BANKS; n++) later += by_bank[n].size();
      while (tx_fifo[0].size() + tx_fifo[1].size() > later + by_bank[b].size() / 2) step();
      current = tx_fifo[0][0].queue;
      for (int q = current - 2; q >= 0 && finished < 0; q--) begin
        if (tally_macro(q) == tally_macro(current)) finished = q;
      end
      note($sformatf("bank %0d flooded: reading entries, registers and queue %0d beside queue %0d", b, finished, current));
      for (int i = 0; i < 4; i++) begin
        pointer = by_bank[b][i];
        reg_check(32'h0004_0000 + (b << 16) + index_of(pointer));
      end
      for (int a = 0; a < 4; a++) reg_check(32'h0008_0000 + (b << 16) + a);
      if (finished >= 0) begin
        for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + finished * 4 + f);
      end
      while (ring_requests.size() > 0 || ring_send_q.size() > 0 || ring_busy || ring_outstanding.size() > 0) step();
      note($sformatf("bank %0d reads answered with %0d transmits of the bank still to send", b, tx_fifo[0].size() + tx_fifo[1].size() - later));
      if (tx_fifo[0].size() + tx_fifo[1].size() <= later) fail($sformatf("configuration reads of bank %0d waited for its transmit flood to end", b));
    end
    disarm();
    wait_idle(4 * total);

    // walk every chain free, two chains to each queue
    foreach (heads[c]) send_drop(heads[c], c % QUEUES, ports[c], lengths[c], 0);
    start = cycle;
    wait_idle(40 * total);
    wait_cycles(SETTLE_WALK);
    note($sformatf("%0d chains walked free in %0d cycles", heads.size(), cycle - start));

    // every field of every queue, and every register
    for (int q = 0; q < QUEUES; q += 32) begin
      for (int k = q; k < q + 32; k++) begin
        for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + k * 4 + f);
      end
      ring_sync();
    end
    check_registers(none, 1);
  endtask

  task automatic run_core_reset();
    int previous [$];
    command_c c_in_flight;
    reg_write(32'h0002_0002, 5);
    reg_write(32'h0002_0008, 1000);
    reg_write(32'h0000_0010, 32'h1234);
    ring_sync();
    drop_pct = 5;
    ring_background = 1;
    gen_on = 1;
    wait_cycles(600);
    touched_queues(previous, 12);

    note("core reset in mid-traffic");
    core_reset_request = 1;
    wait_cycles(60);
    core_release_request = 1;
    gen_on = 0;
    first_accesses();
    ring_background = 0;
    ring_sync();
    wait_idle(5000);
    settle_and_check(0);
    check_registers(previous, 0);
    reg_check(32'h0000_0010);
    ring_sync();

    note("core reset with a configuration command in flight");
    ring_background = 1;
    gen_on = 1;
    wait_cycles(500);
    ring_background = 0;
    c_in_flight = new_command(1, 32'h0000_0000, 0, 2);
    ring_send_command(c_in_flight);
    while (!c_in_flight.accepted) step();
    core_reset_request = 1;
    wait_cycles(20);
    note($sformatf("command in flight at the reset: %s, status %0d", c_in_flight.done ? (c_in_flight.dropped ? "dropped" : "answered") : "waiting", c_in_flight.status));
    for (int i = 0; i < 4; i++) begin
      reg_check(32'h0000_0000);
      ring_send_other(0, 4);
    end
    wait_cycles(60);
    core_release_request = 1;
    gen_on = 0;
    first_accesses();
    gen_on = 1;
    wait_cycles(400);
    gen_on = 0;
    ring_sync();
    wait_idle(20000);
    core_reset_ring();
    return_pool();
    settle_and_check(16);
  endtask

  // an access on every input in the first cycle after the core reset ends
  task automatic first_accesses();
    int cells [$];
    longint start = cycle;
    reserve(random_range(0, 510), 1, 3);
    alloc_enable = 1;
    while (pool.size() == 0) begin
      step();
      if (cycle - start > 200) begin
        fail("no allocation after core reset");
        return;
      end
    end
    cells.push_back(pool.pop_front());
    link_chain(cells, 2, 4);
    wait_links();
    note($sformatf("first link after reset taken %0d cycles after release", link_time[cells[0]] - core_rise_edge));
    send_tx(0, cells[0], DISCARD_QUEUE, 4, link_time[cells[0]] + 8);
    send_drop(cells[0], DISCARD_QUEUE, 4, 1, link_time[cells[0]] + 8);
    wait_verdicts();
    wait_idle(500);
  endtask

  task automatic run_ring_reset();
    command_c c;
    logic [31:0] data;
    int status;
    reg_write(32'h0000_0010, 32'hAAAA_0001);
    reg_write(32'h0002_0004, 9);
    ring_sync();
    drop_pct = 5;
    gen_on = 1;
    wait_cycles(300);

    note("ring reset in the middle of a write command");
    ring_gap_pct = 0;
    ring_sync();
    c = new_command(2, 32'h0000_0010, 32'hBBBB_0002, 3);
    ring_hold_at = 2;
    ring_send_command(c);
    ring_send_other(0, 5);
    while (!(ring_busy && ring_cur.command == c && ring_word == 2)) @(posedge mgmt_clk);
    ring_reset_request = 1;
    repeat (12) @(posedge mgmt_clk);
    ring_release_request = 1;
    c = new_command(1, 32'h0000_0010, 0, 2);
    ring_send_command(c);
    ring_wait(c);
    note($sformatf("read in the first ring cycle after reset: status %0d data 0x%08h", c.status, c.result));
    repeat (40) @(posedge mgmt_clk);
    reg_check(32'h0000_0010);
    reg_check(32'h0002_0004);
    ring_sync();

    note("ring reset in the middle of a response");
    ring_stall_after_header = 1;
    ring_out_hold = 0;
    c = new_command(2, 32'h0000_0010, 32'hCCCC_0003, 3);
    ring_send_command(c);
    while (!ring_out_hold) @(posedge mgmt_clk);
    repeat (3) @(posedge mgmt_clk);
    ring_reset_request = 1;
    repeat (12) @(posedge mgmt_clk);
    ring_stall_after_header = 0;
    ring_out_hold = 0;
    scratch = 32'hCCCC_0003;
    ring_release_request = 1;
    ring_send_other(0, 3);
    repeat (40) @(posedge mgmt_clk);
    reg_check(32'h0000_0010);
    reg_check(32'h0002_0004);
    ring_sync();
    wait_cycles(100);
    if (forward_expect.size() != 0) fail($sformatf("%0d forwarded packets missing after the ring reset", forward_expect.size()));

    note("commands after the ring reset are executed");
    for (int i = 0; i < 6; i++) begin
      reg_write(32'h0000_0010, $urandom);
      reg_check(32'h0000_0010);
    end
    ring_sync();
    gen_on = 0;
    wait_idle(20000);
    return_pool();
    settle_and_check(16);
  endtask

  task automatic run_backpressure();
    drop_pct = 5;
    gen_on = 1;
    outstanding_verdict_limit = 100;
    outstanding_rsp_limit = 40;
    wait_cycles(300);
    note("verdicts held off");
    verdict_ready_pct = 0;
    wait_cycles(300);
    verdict_ready_pct = 100;
    wait_cycles(200);
    note("responses of port 0 held off");
    rsp_ready_pct[0] = 0;
    wait_cycles(300);
    rsp_ready_pct[0] = 100;
    wait_cycles(200);
    note("responses of both ports and verdicts held off, then trickled");
    rsp_ready_pct[0] = 0;
    rsp_ready_pct[1] = 0;
    verdict_ready_pct = 0;
    wait_cycles(250);
    rsp_ready_pct[0] = 10;
    rsp_ready_pct[1] = 10;
    verdict_ready_pct = 10;
    wait_cycles(300);
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    verdict_ready_pct = 100;
    note($sformatf("peaks: %0d verdicts, %0d and %0d responses outstanding", verdict_peak, rsp_peak[0], rsp_peak[1]));
    note("allocation not taken");
    alloc_ready_pct = 0;
    wait_cycles(300);
    alloc_ready_pct = 100;
    wait_cycles(300);
    gen_on = 0;
    wait_idle(20000);

    note("one queue flooded with transmits while admissions to it hold its pending count");
    begin
      int queue = 333;
      int busy [$];
      int one [$];
      longint either = verdicts_either;
      longint decided = verdicts_done;
      wait_pool(8);
      alloc_enable = 0;
      reg_write(32'h0002_0005, 6);
      ring_sync();
      reserve(queue, 200, 30);
      wait_verdicts();
      for (int i = 0; i < 8; i++) begin
        one.delete();
        one.push_back(take_cell(-1));
        busy.push_back(one[0]);
        link_chain(one, 60, 23);
      end
      wait_links();
      wait_cycles(10);
      busy_cells = busy;
      busy_left.delete();
      foreach (busy[i]) busy_left.push_back(60);
      busy_queue = queue;
      busy_turn = 0;
      for (int i = 0; i < 200; i++) begin
        adm_c a = new;
        a.queue = queue;
        a.port = 30;
        a.cells = 4;
        adm_fifo.push_back(a);
      end
      for (int i = 0; i < 4; i++) stall_count[i] = 0;
      gen_mode = MODE_HAZARD;
      busy_on = 1;
      wait_verdicts();
      busy_on = 0;
      wait_idle(2000);
      gen_mode = MODE_PACKETS;
      note($sformatf("transmit ports held off %0d and %0d cycles during the flood; %0d verdicts near the threshold, %0d of them open to either answer; count now %0d",
                     stall_count[1], stall_count[2], verdicts_done - decided, verdicts_either - either, count[queue]));
      reg_write(32'h0002_0005, 1);
      foreach (busy[i]) send_tx(i % 2, busy[i], queue, 23, 0);
      wait_idle(500);
    end
    alloc_enable = 1;
    incast();
    return_pool();
    settle_and_check(16);
  endtask

  task automatic run_hazards();
    int cells [$];
    int one [$];
    int pointer;
    int queue = 200;
    longint t;
    wait_pool(48);
    alloc_enable = 0;
    reserve(queue, 200, 20);
    wait_verdicts();

    note("two transmits of one cell in one cycle");
    for (int b = 0; b < BANKS; b++) begin
      pointer = take_cell(b);
      if (pointer < 0) pointer = take_cell(-1);
      one.delete();
      one.push_back(pointer);
      link_chain(one, 2, 20);
      wait_links();
      t = link_time[pointer] + 8 + b;
      send_tx(0, pointer, queue, 20, t);
      send_tx(1, pointer, queue, 20, t);
    end
    wait_idle(500);
    note($sformatf("%0d of 4 pairs were taken in one cycle", same_cycle_pairs));
    if (same_cycle_pairs == 0) fail("no pair of transmits to one cell was taken in the same cycle");

    note("decrements 1, 2 and 3 cycles apart from both ports and a walk");
    for (int gap = 1; gap <= 3; gap++) begin
      for (int form = 0; form < 2; form++) begin
        pointer = take_cell(-1);
        one.delete();
        one.push_back(pointer);
        link_chain(one, 3, 21);
        wait_links();
        t = link_time[pointer] + 8;
        send_tx(form, pointer, queue, 21, t);
        if (form == 0) begin
          send_tx(1, pointer, queue, 21, t + gap);
          send_tx(0, pointer, queue, 21, t + 2 * gap);
        end else begin
          send_drop(pointer, queue, 21, 1, t + gap);
          send_tx(0, pointer, queue, 21, t + 2 * gap);
        end
        watch_pointer = pointer;
        watch_edges.delete();
        wait_idle(500);
        if (watch_edges.size() == 3) begin
          note($sformatf("cell 0x%0h decremented at gaps of %0d and %0d cycles (asked %0d)", pointer,
                         watch_edges[1] - watch_edges[0], watch_edges[2] - watch_edges[1], gap));
        end
      end
    end
    watch_pointer = -1;

    note("partial decrements read back over the ring");
    pointer = take_cell(-1);
    one.delete();
    one.push_back(pointer);
    link_chain(one, 3, 22);
    wait_links();
    t = link_time[pointer] + 8;
    send_tx(0, pointer, queue, 22, t);
    send_tx(1, pointer, queue, 22, t + 1);
    wait_idle(500);
    reg_check(32'h0004_0000 + (bank_of(pointer) << 16) + index_of(pointer));
    ring_sync();
    send_tx(0, pointer, queue, 22, 0);
    wait_idle(500);
    reg_check(32'h0000_000C);
    for (int b = 0; b < BANKS; b++) reg_check(32'h0000_0008 + b);
    ring_sync();

    note("link burst into one bank while its write port is busy");
    begin
      int bank = 0;
      int busy [$];
      int burst [$];
      alloc_enable = 1;
      pool_max = 400;
      wait_pool(200);
      alloc_enable = 0;
      begin
        int most = 0;
        for (int b = 0; b < BANKS; b++) begin
          int n = 0;
          foreach (pool[i]) if (bank_of(pool[i]) == b) n++;
          if (n > most) begin
            most = n;
            bank = b;
          end
        end
      end
      for (int i = 0; i < 6; i++) busy.push_back(take_cell(bank));
      for (int i = 0; i < 16; i++) begin
        pointer = take_cell(bank);
        if (pointer >= 0) burst.push_back(pointer);
      end
      note($sformatf("bank %0d: %0d busy cells, %0d linked in a burst", bank, busy.size(), burst.size()));
      reserve(queue, 63 * 10, 20);
      wait_verdicts();
      foreach (busy[i]) begin
        one.delete();
        one.push_back(busy[i]);
        link_chain(one, 100, 23);
      end
      wait_links();
      wait_cycles(10);
      busy_cells = busy;
      busy_left.delete();
      foreach (busy[i]) busy_left.push_back(100);
      busy_queue = queue;
      busy_turn = 0;
      gen_mode = MODE_HAZARD;
      busy_on = 1;
      wait_cycles(10);
      foreach (burst[i]) begin
        link_c l = new;
        l.pointer = burst[i];
        l.eop = i == burst.size() - 1;
        l.next = l.eop ? int'($urandom % POINTERS) : burst[i + 1];
        l.bytes = random_range(0, 255);
        l.copies = 2;
        l.port = 24;
        l.hazard = 2'b11;
        link_fifo.push_back(l);
      end
      wait_links();
      for (int i = 0; i < 4; i++) reg_peek(32'h0004_0000 + (bank << 16) + index_of(busy[i]));
      wait_cycles(40);
      ring_sync();
      busy_on = 0;
      wait_idle(2000);
      gen_mode = MODE_PACKETS;
      foreach (busy[i]) begin
        send_tx(i % 2, busy[i], queue, 23, 0);
      end
      wait_idle(500);
    end
    reg_check(32'h0001_0000 + queue * 4);
    ring_sync();

    link_overtake();
    drop_walks();
    end_run(1);
  endtask

  // Requests of 10 cells to one queue just under its threshold are taken at a
  // fixed spacing. Each verdict must see the outcome of every earlier one.
  task automatic burst_at_threshold(int queue, int below, int requests, int gap, ref int misses);
    int threshold = free_count() >> shift[queue % CLASSES];
    int start = threshold - below;
    int expected [$];
    int model_count;
    adm_c burst [$];
    longint either = verdicts_either;
    string seen = "";
    string wanted = "";
    bit bad = 0;

    // bring the queue to its starting count, then let every operand settle
    reserve(queue, start, 5);
    wait_verdicts();
    wait_cycles(2 * SAMPLE_LAG);
    if (count[queue] != start) fail($sformatf("queue %0d holds %0d in the model before the burst, expected %0d", queue, count[queue], start));

    // expected verdicts in request order
    model_count = start;
    for (int i = 0; i < requests; i++) begin
      adm_c a = new;
      a.queue = queue;
      a.port = 5;
      a.cells = 10;
      a.gap = i == 0 ? 0 : gap;
      a.observed = -1;
      burst.push_back(a);
      adm_fifo.push_back(a);
      expected.push_back(model_count < threshold);
      if (model_count < threshold) model_count += 10;
    end
    wait_verdicts();

    foreach (burst[i]) begin
      seen = {seen, $sformatf(" %0d", burst[i].observed)};
      wanted = {wanted, $sformatf(" %0d", expected[i])};
      if (burst[i].observed != expected[i]) bad = 1;
      if (i > 0 && burst[i].accepted - burst[i - 1].accepted != gap) begin
        fail($sformatf("queue %0d: request %0d taken %0d cycles after the one before, planned %0d", queue, i + 1, burst[i].accepted - burst[i - 1].accepted, gap));
      end
    end
    note($sformatf("queue %0d at %0d against a threshold of %0d, %0d requests %0d cycles apart: verdicts%s, expected%s; count %0d", queue, start, threshold,
                   requests, gap, seen, wanted, count[queue]));
    if (bad) begin
      misses++;
      fail($sformatf("queue %0d: verdicts%s, expected%s", queue, seen, wanted));
    end
    if (verdicts_either != either) fail($sformatf("queue %0d: %0d verdicts were open to either answer, so the burst was not decided exactly", queue, verdicts_either - either));
    if (count[queue] != model_count) fail($sformatf("queue %0d: model count %0d, expected %0d", queue, count[queue], model_count));

    // count, watermark and drops read back
    for (int f = 0; f < 3; f++) reg_check(32'h0001_0000 + queue * 4 + f);
    ring_sync();
  endtask

  // Three transmits of the queue wait in its pending count while requests to
  // another queue of its tally macro hold the macro for 40 cycles. A
  // back-to-back pair then decides on the count less the pending decrements.
  task automatic burst_with_pending(int queue, ref int misses);
    int threshold = free_count() >> shift[queue % CLASSES];
    int other = -1;
    int cells [$];
    adm_c pair [2];
    longint either;
    longint sent;
    for (int q = 0; q < QUEUES - 1 && other < 0; q++) begin
      if (q != queue && q % CLASSES == queue % CLASSES && tally_macro(q) == tally_macro(queue)) other = q;
    end
    reserve(queue, threshold + 2, 5);
    wait_verdicts();
    for (int i = 0; i < 3; i++) cells.push_back(take_cell(-1));
    link_chain(cells, 2, 5);
    wait_links();
    wait_cycles(2 * SAMPLE_LAG);
    either = verdicts_either;

    // transmits first, then the macro held by requests to the other queue
    sent = cycle;
    foreach (cells[i]) send_tx(i % 2, cells[i], queue, 5, 0);
    for (int i = 0; i < 40; i++) begin
      adm_c a = new;
      a.queue = other;
      a.port = 6;
      a.cells = 1;
      adm_fifo.push_back(a);
    end
    for (int i = 0; i < 2; i++) begin
      pair[i] = new;
      pair[i].queue = queue;
      pair[i].port = 5;
      pair[i].cells = 10;
      pair[i].gap = 1;
      pair[i].observed = -1;
      adm_fifo.push_back(pair[i]);
    end
    wait_verdicts();
    note($sformatf("queue %0d at %0d less 3 pending against a threshold of %0d, after 40 requests to queue %0d: verdicts %0d %0d, expected 1 0; first request %0d cycles after the transmits",
                   queue, threshold + 2, threshold, other, pair[0].observed, pair[1].observed, pair[0].accepted - sent));
    if (pair[0].observed != 1 || pair[1].observed != 0) begin
      misses++;
      fail($sformatf("queue %0d with 3 pending decrements: verdicts %0d %0d, expected 1 0", queue, pair[0].observed, pair[1].observed));
    end
    if (pair[1].accepted - pair[0].accepted != 1) fail($sformatf("queue %0d: the pair was taken %0d cycles apart, planned 1", queue, pair[1].accepted - pair[0].accepted));
    if (verdicts_either != either) fail($sformatf("queue %0d: %0d verdicts were open to either answer", queue, verdicts_either - either));
    for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + queue * 4 + f);
    ring_sync();

    // second copies free the cells
    foreach (cells[i]) send_tx(i % 2, cells[i], queue, 5, 0);
    wait_idle(500);
  endtask

  task automatic admission_bursts();
    int misses = 0;
    reg_write(32'h0002_0003, 6);
    ring_sync();
    wait_pool(48);
    alloc_enable = 0;
    wait_cycles(2 * SAMPLE_LAG);

    note("one below the threshold: two, then three requests back to back");
    burst_at_threshold(8 * 10 + 3, 1, 2, 1, misses);
    burst_at_threshold(8 * 11 + 3, 1, 3, 1, misses);
    note("eleven below the threshold: three back to back, the second still admitted");
    burst_at_threshold(8 * 12 + 3, 11, 3, 1, misses);
    note("one below the threshold: pairs one and two idle cycles apart");
    burst_at_threshold(8 * 13 + 3, 1, 2, 2, misses);
    burst_at_threshold(8 * 14 + 3, 1, 2, 3, misses);

    note("64 more cells held lower the threshold by one; back-to-back pairs again");
    pool_max = 112;
    wait_pool(112);
    alloc_enable = 0;
    wait_cycles(2 * SAMPLE_LAG);
    burst_at_threshold(8 * 15 + 3, 1, 2, 1, misses);
    burst_at_threshold(8 * 16 + 3, 0, 2, 1, misses);
    burst_at_threshold(8 * 17 + 3, 1, 3, 1, misses);

    note("back-to-back pair on a count with transmit decrements still pending");
    burst_with_pending(8 * 18 + 3, misses);

    note("every tally macro: back-to-back pairs one and three below the threshold");
    for (int m = 0; m < 8; m++) begin
      burst_at_threshold(lane_queue(m, 3, 3), 1, 2, 1, misses);
      burst_at_threshold(lane_queue(m, 4, 3), 3, 2, 1, misses);
    end

    $display("FIGURE admission_burst_misses %0d", misses);
    reg_write(32'h0002_0003, 1);
    ring_sync();
  endtask

  // take cells of one macro of one bank from the allocator
  task automatic gather_macro_cells(int bank, int macro, int wanted, ref int cells [$]);
    int found;
    alloc_enable = 1;
    pool_max = 600;
    arm($sformatf("%0d cells of bank %0d macro %0d", wanted, bank, macro), 8000);
    do begin
      step();
      found = 0;
      foreach (pool[i]) if (bank_of(pool[i]) == bank && index_of(pool[i]) / 256 == macro) found++;
    end while (found < wanted);
    disarm();
    alloc_enable = 0;
    cells.delete();
    for (int i = pool.size() - 1; i >= 0 && cells.size() < wanted; i--) begin
      if (bank_of(pool[i]) == bank && index_of(pool[i]) / 256 == macro) begin
        cells.push_back(pool[i]);
        pool.delete(i);
      end
    end
  endtask

  // Multicast cells of the macro take one transmit a cycle on port 0, so the
  // macro's write port is used by the write-back in every cycle.
  task automatic start_busy_stream(int cells [$], int copies, int queue);
    int one [$];
    foreach (cells[i]) begin
      one.delete();
      one.push_back(cells[i]);
      link_chain(one, copies, 23);
    end
    wait_links();
    wait_cycles(10);
    busy_cells = cells;
    busy_left.delete();
    foreach (cells[i]) busy_left.push_back(copies);
    busy_queue = queue;
    busy_turn = 0;
    busy_ports = 2'b01;
    gen_mode = MODE_HAZARD;
    busy_on = 1;
    wait_cycles(20);
  endtask

  // send the copies that the stream leaves on each busy cell
  task automatic stop_busy_stream();
    busy_on = 0;
    wait_idle(3000);
    foreach (busy_cells[i]) begin
      for (int k = 0; k < busy_left[i]; k++) send_tx((i + k) % 2, busy_cells[i], busy_queue, 23, 0);
    end
    wait_idle(3000);
    busy_cells.delete();
    busy_left.delete();
    busy_ports = 2'b11;
    busy_rest_every = 0;
    gen_mode = MODE_PACKETS;
  endtask

  // Links into macro 0 of bank 0 wait behind its busy write port until the
  // bank's link queue is full. Port 1 sends each new cell's transmit exactly 8
  // cycles after its link was taken.
  task automatic link_overtake();
    int queue = 200;
    int busy [$];
    int fresh [$];
    int twice [$];
    int packet_length = 8;
    reserve(queue, 63 * 14, 20);
    wait_verdicts();
    gather_macro_cells(0, 0, 6 + 32, fresh);
    for (int i = 0; i < 6; i++) busy.push_back(fresh.pop_front());
    note($sformatf("bank 0 macro 0: %0d busy cells with 120 copies, %0d cells linked behind them", busy.size(), fresh.size()));
    start_busy_stream(busy, 120, queue);

    // packets of 8 cells, every other one multicast to two copies
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    minimum_sent = 0;
    minimum_on_time = 0;
    foreach (fresh[i]) begin
      link_c l = new;
      l.pointer = fresh[i];
      l.eop = i % packet_length == packet_length - 1;
      l.next = l.eop ? int'($urandom % POINTERS) : fresh[i + 1];
      l.bytes = random_range(0, 255);
      l.copies = (i / packet_length) % 2 == 0 ? 1 : 2;
      l.port = 24;
      l.hazard = 2'b10;
      link_fifo.push_back(l);
      if (l.copies == 2) twice.push_back(fresh[i]);
    end
    wait_links();
    arm("transmits 8 cycles after each link", 2000);
    while (hazard_due[1].size() > 0 || tx_fifo[1].size() > 0 || tx_busy[1]) step();
    disarm();
    note($sformatf("link held off %0d cycles; %0d of %0d transmits taken exactly 8 cycles after their link", stall_count[0], minimum_on_time, minimum_sent));
    $display("FIGURE link_overtake_on_time %0d", minimum_on_time);
    if (stall_count[0] == 0) fail("ing_link_ready never fell, so no link waited for the busy macro");
    if (minimum_sent != fresh.size() || minimum_on_time != minimum_sent) fail($sformatf("%0d of %0d transmits were taken exactly 8 cycles after their link", minimum_on_time, fresh.size()));

    // entries of the multicast cells, read while the stream still runs
    foreach (twice[i]) reg_check(32'h0004_0000 + index_of(twice[i]));
    ring_sync();
    stop_busy_stream();

    // second copies, then the cells held and the port counts
    foreach (twice[i]) send_tx(i % 2, twice[i], queue, 24, 0);
    wait_idle(500);
    wait_cycles(SETTLE_TX);
    for (int b = 0; b < BANKS; b++) reg_check(32'h0000_0008 + b);
    reg_check(32'h0000_000C);
    reg_check(32'h0002_0040 + 23);
    reg_check(32'h0002_0040 + 24);
    reg_check(32'h0001_0000 + queue * 4);
    ring_sync();
  endtask

  // Each packet is dropped whole exactly 8 cycles after its last link, first
  // into idle banks, then into a macro whose write port is busy. +drop_early
  // drops each packet 8 cycles after its first link instead, which breaks the
  // ordering rule and must fail.
  task automatic drop_walks();
    int queue = 77;
    int lengths [$] = '{2, 5, 8, 1, 8, 3, 7, 4, 6, 8};
    int cells [$];
    int busy [$];
    int macro_cells [$];
    int total = 0;
    int port = 31;
    int late = 0;
    bit early = $test$plusargs("drop_early");
    string anchor = early ? "first" : "last";
    if (early) note("drops issued 8 cycles after the first link of each packet, against the ordering rule");
    foreach (lengths[i]) total += lengths[i];
    reserve(queue, 2 * total, port);
    wait_verdicts();

    // groups of three packets, so that every drop finds a free walk slot
    note($sformatf("%0d packets linked back to back over every bank in groups of three, each dropped 8 cycles after its %s link", lengths.size(), anchor));
    pool_max = 200;
    wait_pool(total + 8);
    alloc_enable = 0;
    minimum_drops = 0;
    minimum_drops_on_time = 0;
    foreach (lengths[k]) begin
      cells.delete();
      for (int i = 0; i < lengths[k]; i++) cells.push_back(pool.pop_front());
      link_dropped_packet(cells, queue, port, early);
      if (k % 3 == 2 || k == lengths.size() - 1) begin
        wait_links();
        wait_idle(3000);
        wait_cycles(100);
      end
    end
    note($sformatf("%0d of %0d drops taken exactly 8 cycles after the %s link", minimum_drops_on_time, minimum_drops, anchor));
    late += minimum_drops - minimum_drops_on_time;

    // Transmits take 3 cycles in 4, so the walks advance in the fourth while
    // the write-backs keep the macro's write port busy and links wait.
    note("the same into macro 0 of bank 0 while its write port is busy, so the walks meet links still waiting in the bank");
    gather_macro_cells(0, 0, 6 + total, macro_cells);
    for (int i = 0; i < 6; i++) busy.push_back(macro_cells.pop_front());
    reserve(200, 63 * 10, 20);
    wait_verdicts();
    busy_rest_every = 4;
    start_busy_stream(busy, 100, 200);
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    minimum_drops = 0;
    minimum_drops_on_time = 0;
    foreach (lengths[k]) begin
      cells.delete();
      for (int i = 0; i < lengths[k]; i++) cells.push_back(macro_cells.pop_front());
      link_dropped_packet(cells, queue, port, early);
    end
    wait_links();
    arm("drops 8 cycles after each packet", 3000);
    while (drop_fifo.size() > 0 || drop_busy) step();
    disarm();
    note($sformatf("%0d of %0d drops taken exactly 8 cycles after the %s link; link held off %0d cycles behind the busy macro",
                   minimum_drops_on_time, minimum_drops, anchor, stall_count[0]));
    late += minimum_drops - minimum_drops_on_time;
    if (stall_count[0] == 0) fail("ing_link_ready never fell, so no link waited for the busy macro");
    stop_busy_stream();

    $display("FIGURE drop_walk_late %0d", late);
    if (late != 0) fail($sformatf("%0d of %0d drops were not taken exactly 8 cycles after the %s link", late, 2 * lengths.size(), anchor));
    wait_cycles(SETTLE_WALK);
    reg_check(32'h0001_0000 + queue * 4);
    reg_check(32'h0001_0000 + queue * 4 + 2);
    reg_check(32'h0002_0040 + port);
    for (int a = 2; a <= 4; a++) reg_check(32'h0000_0000 + a);
    ring_sync();
  endtask

  // link one packet of held cells and time its drop from the last link, or the first
  task automatic link_dropped_packet(int cells [$], int queue, int port, bit early);
    drop_c d = new;
    d.pointer = cells[0];
    d.queue = queue;
    d.port = port;
    d.cells = cells.size();
    d.minimum = 1;
    foreach (cells[i]) begin
      link_c l = new;
      l.pointer = cells[i];
      l.eop = i == cells.size() - 1;
      l.next = l.eop ? int'($urandom % POINTERS) : cells[i + 1];
      l.bytes = random_range(0, 255);
      l.copies = 1;
      l.port = port;
      if (early ? i == 0 : l.eop) begin
        l.has_drop = 1;
        l.drop_delay = 8;
        l.then_drop = d;
      end
      link_fifo.push_back(l);
    end
  endtask

  // A core reset lands while responses stream out on mgmt_out and commands sit
  // in the crossing. At word 0 the reset follows the last word of a command
  // into the crossing, and at word k it follows word k of a response out.
  task automatic core_reset_in_ring_stream(int word, int ready_pct, int hold);
    command_c stream [$];
    ring_out_ready_pct = ready_pct;
    reg_write(32'h0000_0010, 32'h5C00_0000 + word);
    ring_sync();

    // a stream of reads and writes with forwarded packets between them
    for (int i = 0; i < 10; i++) begin
      command_c c = new_command(i % 3 == 2 ? 2 : 1, i % 3 == 0 ? 32'h0000_0000 : 32'h0000_0010, 32'h5C00_0100 + i, i % 3 == 2 ? 3 : 2);
      stream.push_back(c);
      ring_send_command(c);
      if (i % 2 == 1) ring_send_other(0, random_range(1, 5));
    end
    arm("the ring stream to start", 4000);
    while (commands_done == 0 || !stream[2].accepted) step();
    disarm();
    core_reset_at_word = word;
    arm("the core reset to be triggered", 4000);
    while (!core_in_reset) step();
    disarm();

    // commands and forwarded packets that arrive during the reset
    for (int i = 0; i < 3; i++) begin
      reg_check(32'h0000_0000);
      ring_send_other(0, random_range(2, 4));
    end
    wait_cycles(hold);
    core_release_request = 1;
    wait_cycles(2);
    ring_sync();
    wait_cycles(200);
    if (ring_rx.size() != 0) fail($sformatf("%0d words of a packet on mgmt_out were never finished", ring_rx.size()));
    if (forward_expect.size() != 0) fail($sformatf("%0d forwarded packets never came out", forward_expect.size()));
    note($sformatf("reset at word %0d: %0d responses so far, %0d with status 1, %0d lost", word, commands_done, status_seen[1], commands_lost));

    // the node answers normally again
    reg_write(32'h0000_0010, 32'h5C00_1000 + word);
    reg_check(32'h0000_0010);
    ring_sync();
  endtask

  task automatic core_reset_ring();
    longint lost = commands_lost;
    core_reset_in_ring_stream(1, 100, 40);
    core_reset_in_ring_stream(2, 100, 40);
    core_reset_in_ring_stream(3, 100, 60);
    core_reset_in_ring_stream(0, 100, 40);
    core_reset_in_ring_stream(1, 50, 80);
    core_reset_in_ring_stream(2, 50, 20);
    core_reset_in_ring_stream(0, 50, 60);
    $display("FIGURE core_reset_ring_lost %0d", commands_lost - lost);
    ring_out_ready_pct = 100;
  endtask

  // Return every cell and read the quiet block back. Taking every free cell
  // afterwards shows a cell freed twice, or a free-list link overwritten.
  task automatic end_run(bit every_cell);
    return_pool();
    settle_and_check(16);
    if (every_cell) begin
      note("every free cell taken once");
      take_every_cell();
    end
  endtask

  // tally lanes: drains, side drains, and late drops and reads of a busy macro

  // queue of a tally macro with its row in a group of eight and its class
  function automatic int lane_queue(int macro, int group, int traffic_class);
    /*verilator no_inline_task*/
    int row = (group << 3) | ((macro ^ traffic_class ^ group) & 7);
    return (row << 3) | traffic_class;
  endfunction

  function automatic int row_queue(int macro, int row);
    /*verilator no_inline_task*/
    return (row << 3) | ((macro ^ row ^ (row >> 3)) & 7);
  endfunction

  // row groups of the queues that flood a macro
  int flood_groups [4] = '{0, 3, 5, 7};

  // transmit plan: a queue for each port and cycle, -1 for none
  int plan_queue [2][$];
  int plan_cell [2][$];

  task automatic plan_slot(int queue0, int queue1);
    plan_queue[0].push_back(queue0);
    plan_queue[1].push_back(queue1);
  endtask

  // Link cells for the plan. Slot i of port p takes a cell of bank (2i + p) % 4,
  // so that each bank decrements once every other cycle, and every cell is
  // linked with exactly the copies that the plan sends it.
  task automatic link_plan(int port);
    int needed [BANKS];
    int wanted [BANKS];
    int left [BANKS];
    int current [BANKS];
    int lacking;
    int one [$];
    for (int b = 0; b < BANKS; b++) needed[b] = 0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < plan_queue[p].size(); i++) begin
        if (plan_queue[p][i] >= 0) needed[(2 * i + p) % BANKS]++;
      end
    end

    // take enough cells of every bank
    for (int b = 0; b < BANKS; b++) wanted[b] = (needed[b] + 126) / 127;
    alloc_enable = 1;
    pool_max = 400;
    arm("cells for the transmit plan", 4000);
    do begin
      lacking = 0;
      for (int b = 0; b < BANKS; b++) begin
        int n = 0;
        foreach (pool[i]) if (bank_of(pool[i]) == b) n++;
        if (n < wanted[b]) lacking++;
      end
      if (lacking > 0) step();
    end while (lacking > 0);
    disarm();
    alloc_enable = 0;

    // give each cell its share of the bank's events in plan order
    for (int b = 0; b < BANKS; b++) left[b] = 0;
    for (int p = 0; p < 2; p++) plan_cell[p].delete();
    for (int i = 0; i < plan_queue[0].size(); i++) begin
      for (int p = 0; p < 2; p++) begin
        int b = (2 * i + p) % BANKS;
        if (plan_queue[p][i] < 0) begin
          plan_cell[p].push_back(-1);
          continue;
        end
        if (left[b] == 0) begin
          current[b] = take_cell(b);
          left[b] = needed[b] > 127 ? 127 : needed[b];
          needed[b] -= left[b];
          one.delete();
          one.push_back(current[b]);
          link_chain(one, left[b], port);
        end
        plan_cell[p].push_back(current[b]);
        left[b]--;
      end
    end
    wait_links();
    wait_cycles(10);
  endtask

  // send the plan from the given edge on, one slot a cycle
  task automatic send_plan(int port, longint first);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < plan_queue[p].size(); i++) begin
        if (plan_queue[p][i] >= 0) send_tx(p, plan_cell[p][i], plan_queue[p][i], port, first + i);
      end
      plan_queue[p].delete();
      plan_cell[p].delete();
    end
  endtask

  task automatic check_queue(int queue);
    for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + queue * 4 + f);
  endtask

  // Every row of every macro takes three transmits, then a fourth two rows
  // a cycle, while an incast holds the macro. Only side drains serve the
  // rows then, one a cycle, so counts of 4 wait for them. One more transmit
  // each follows. PENDING of every queue must read 0 once the block is quiet,
  // and with every class at a threshold of 1 a request to each queue then
  // finds the count exact. A verdict shows a wrong count only when the
  // threshold falls between it and the right one, so COUNT is read as well
  // for the eight highest rows of each macro, which hold their 4 longest.
  task automatic lanes_sweep();
    int port = 50;
    int block = 170;
    int incast_queue;
    int rows [$];
    adm_c a;
    note("every queue: four transmits during an incast to its macro, then one more each");
    for (int q = 0; q < QUEUES; q++) reserve(q, 5, 51);
    wait_verdicts();
    for (int m = 0; m < 8; m++) begin
      incast_queue = lane_queue(m, 4, 4);
      rows.delete();
      for (int row = 0; row < 64; row++) rows.push_back(row_queue(m, row) == incast_queue ? -1 : row_queue(m, row));
      plan_slot(-1, -1);
      plan_slot(-1, -1);
      for (int p = 0; p < 32; p++) begin
        for (int k = 0; k < 3; k++) plan_slot(rows[2 * p], rows[2 * p + 1]);
      end
      for (int p = 0; p < 32; p++) plan_slot(rows[2 * p], rows[2 * p + 1]);
      while (plan_queue[0].size() < block * (m + 1)) plan_slot(-1, -1);
    end
    for (int q = 0; q < QUEUES; q += 2) plan_slot(q, q + 1);
    link_plan(port);
    wait_cycles(2 * SAMPLE_LAG);
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < block; i++) begin
        a = new;
        a.queue = lane_queue(m, 4, 4);
        a.port = 51;
        a.cells = 1;
        adm_fifo.push_back(a);
      end
    end
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    send_plan(port, cycle + 1);
    wait_idle(20000);
    note($sformatf("transmit ports held off %0d and %0d cycles", stall_count[1], stall_count[2]));
    wait_cycles(100);

    note("PENDING of every queue read back");
    for (int q = 0; q < QUEUES; q += 64) begin
      for (int k = q; k < q + 64; k++) reg_check(32'h0001_0000 + k * 4 + 3);
      ring_sync();
    end

    note("COUNT of the highest rows of every macro read back");
    for (int m = 0; m < 8; m++) begin
      for (int row = 56; row < 64; row++) reg_check(32'h0001_0000 + row_queue(m, row) * 4);
    end
    ring_sync();

    note("a request to every queue against a threshold of 1");
    for (int c = 0; c < CLASSES; c++) reg_write(32'h0002_0000 + c, 12);
    ring_sync();
    wait_cycles(2 * SAMPLE_LAG);
    if ((free_count() >> 12) != 1) fail($sformatf("free count %0d gives no threshold of 1", free_count()));
    for (int q = 0; q < QUEUES; q++) reserve(q, 1, 51);
    wait_verdicts();
    for (int c = 0; c < CLASSES; c++) reg_write(32'h0002_0000 + c, c == 6 ? 8 : 1);
    ring_sync();
  endtask

  // A read of an idle queue of macro m while both ports flood its queues. The
  // read waits up to 16 cycles beside the drains and must be answered during
  // the flood, and the drains must keep every pending count below 16.
  task automatic lanes_busy_read(int m);
    int port = 50;
    int flood [4];
    int target = lane_queue(m, 6, 0);
    int slots = 240;
    longint start;
    longint answered;
    command_c read;
    for (int k = 0; k < 4; k++) flood[k] = lane_queue(m, flood_groups[k], 1);
    reserve(flood[0], 3 * slots / 2, 52);
    for (int k = 1; k < 4; k++) reserve(flood[k], slots / 6 + 1, 52);
    wait_verdicts();
    for (int i = 0; i < slots; i++) plan_slot(flood[0], i % 2 == 0 ? flood[0] : flood[1 + (i / 2) % 3]);
    link_plan(port);
    wait_cycles(2 * SAMPLE_LAG);
    read = new_command(1, 32'h0001_0000 + target * 4 + 2, 0, 2);
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    start = cycle + 2;
    send_plan(port, start);
    ring_send_command(read);
    arm("a read of a flooded macro", 4000);
    while (!read.done) step();
    disarm();
    answered = cycle;
    wait_idle(2000);
    note($sformatf("macro %0d flooded for %0d cycles: read answered after %0d cycles, ports held off %0d and %0d cycles",
                   m, slots, answered - start, stall_count[1], stall_count[2]));
    if (answered >= start + slots) fail($sformatf("macro %0d: the read of queue %0d waited for the transmit flood to end", m, target));
    if (stall_count[1] + stall_count[2] != 0) fail($sformatf("macro %0d: transmit ports held off beside a waiting read", m));
  endtask

  // An incast to queue I of macro m with a few transmits of I. A late drop of
  // another queue of m, then one of a queue in the next macro, arrive during
  // it, then a read of m. The next macro's queue stands just over its
  // threshold until its late drop, so a request right after the incast is
  // admitted only when that drop has been applied. A flood of m's queues
  // follows, during which the read must be answered.
  task automatic lanes_incast_drops(int m);
    int port = 50;
    int length = 120;
    int flood [4];
    int incast_queue = lane_queue(m, 4, 4);
    int local_queue = lane_queue(m, 1, 2);
    int next_queue = lane_queue((m + 1) % 8, 2, 6);
    int target = lane_queue(m, 6, 0);
    int threshold;
    int chain [$];
    int single [$];
    longint start;
    longint answered;
    command_c read;
    adm_c a;
    for (int k = 0; k < 4; k++) flood[k] = lane_queue(m, flood_groups[k], 1);

    // counts, with the next macro's queue four over its threshold
    reserve(local_queue, 20, 52);
    reserve(flood[0], 240, 52);
    for (int k = 1; k < 4; k++) reserve(flood[k], 30, 52);
    wait_verdicts();
    wait_cycles(2 * SAMPLE_LAG);
    threshold = free_count() >> shift[next_queue % CLASSES];
    if (count[next_queue] < threshold + 4) reserve(next_queue, threshold + 4 - count[next_queue], 52);
    wait_verdicts();
    if (count[next_queue] != threshold + 4) fail($sformatf("queue %0d holds %0d in the model, expected %0d", next_queue, count[next_queue], threshold + 4));

    // transmits of I early in the incast, then the flood from its last cycles
    for (int i = 0; i < length + 150; i++) begin
      int early = i >= 2 && i < 6 ? incast_queue : -1;
      if (i >= length - 4) plan_slot(flood[0], i % 2 == 0 ? flood[0] : flood[1 + (i / 2) % 3]);
      else plan_slot(early, -1);
    end
    link_plan(port);
    wait_pool(12);
    alloc_enable = 0;
    single.push_back(take_cell(-1));
    for (int i = 0; i < 10; i++) chain.push_back(take_cell(-1));
    link_chain(single, 1, port);
    link_chain(chain, 1, port);
    wait_links();
    wait_cycles(2 * SAMPLE_LAG);

    for (int i = 0; i < length; i++) begin
      a = new;
      a.queue = incast_queue;
      a.port = 53;
      a.cells = 1;
      adm_fifo.push_back(a);
    end
    a = new;
    a.queue = next_queue;
    a.port = 53;
    a.cells = 1;
    adm_fifo.push_back(a);
    start = cycle + 1;
    send_plan(port, start);
    send_drop(single[0], local_queue, port, 1, start + 10);
    send_drop(chain[0], next_queue, port, 10, start + 11);
    wait_cycles(14);
    read = new_command(1, 32'h0001_0000 + target * 4 + 2, 0, 2);
    ring_send_command(read);
    arm("a read of a macro after its incast", 4000);
    while (!read.done) step();
    disarm();
    answered = cycle;
    wait_idle(2000);
    note($sformatf("macro %0d: incast of %0d requests to queue %0d, late drops of queues %0d and %0d; read answered %0d cycles after the incast began",
                   m, length, incast_queue, local_queue, next_queue, answered - start));
    if (answered >= start + length + 150) fail($sformatf("macro %0d: the read of queue %0d waited for the transmit flood after the incast to end", m, target));
    check_queue(local_queue);
    check_queue(next_queue);
    ring_sync();
  endtask

  // An incast to queue I of macro m, with two transmits of another queue D in
  // its first cycles, keeps a drain of D waiting for a slot of the macro. A
  // read of m sent as the incast starts reaches the tally well before the
  // incast ends and waits beside that drain for more than 16 cycles. A flood
  // of m's queues starts in the incast's last cycles, and the read must be
  // answered while the flood lasts.
  task automatic lanes_incast_read(int m);
    int port = 50;
    int length = 120;
    int flood [4];
    int incast_queue = lane_queue(m, 4, 4);
    int drain_queue = lane_queue(m, 2, 5);
    int target = lane_queue(m, 6, 0);
    longint start;
    longint answered;
    command_c read;
    adm_c a;
    for (int k = 0; k < 4; k++) flood[k] = lane_queue(m, flood_groups[k], 1);

    // counts for the transmits
    reserve(drain_queue, 2, 52);
    reserve(flood[0], 240, 52);
    for (int k = 1; k < 4; k++) reserve(flood[k], 30, 52);
    wait_verdicts();

    // D in slots 2 and 3, then the flood from the incast's last cycles
    for (int i = 0; i < length + 150; i++) begin
      if (i >= length - 4) plan_slot(flood[0], i % 2 == 0 ? flood[0] : flood[1 + (i / 2) % 3]);
      else if (i == 2 || i == 3) plan_slot(drain_queue, -1);
      else plan_slot(-1, -1);
    end
    link_plan(port);
    wait_cycles(2 * SAMPLE_LAG);

    for (int i = 0; i < length; i++) begin
      a = new;
      a.queue = incast_queue;
      a.port = 53;
      a.cells = 1;
      adm_fifo.push_back(a);
    end
    read = new_command(1, 32'h0001_0000 + target * 4 + 1, 0, 2);
    start = cycle + 1;
    send_plan(port, start);
    ring_send_command(read);
    arm("a read of a macro that waited through its incast", 4000);
    while (!read.done) step();
    disarm();
    answered = cycle;
    wait_idle(2000);
    note($sformatf("macro %0d: incast of %0d requests to queue %0d with a drain of queue %0d waiting; read answered %0d cycles after the incast began",
                   m, length, incast_queue, drain_queue, answered - start));
    if (answered >= start + length + 150) fail($sformatf("macro %0d: the read of queue %0d waited for the transmit flood after the incast to end", m, target));
    check_queue(drain_queue);
    ring_sync();
  endtask

  // Incast to queue I of macro m with both ports on three other queues of
  // the macro. Alone, side drains must serve them without holding the ports.
  // Then a request to the lowest of them, X, every 8 cycles, with both ports
  // on the highest for the two cycles before it and on X for two cycles from
  // it, offers a side drain of X while X's own update is two stages ahead.
  // Last, requests to all three mixed into the incast at random.
  task automatic lanes_incast_mixed(int m);
    int port = 50;
    int alone = 160;
    int periods = 20;
    int mixed = 320;
    int others [3];
    int incast_queue = lane_queue(m, 4, 4);
    longint start;
    int held;
    adm_c a;
    for (int k = 0; k < 3; k++) others[k] = lane_queue(m, 3 * k, 3);
    foreach (others[k]) reserve(others[k], 400, 54);
    wait_verdicts();
    for (int i = 0; i < alone; i++) plan_slot(others[i % 3], others[(i + 1) % 3]);
    for (int i = 0; i < 8 * periods; i++) begin
      case (i % 8)
        0, 1: plan_slot(others[0], others[0]);
        6, 7: plan_slot(others[2], others[2]);
        default: plan_slot(-1, -1);
      endcase
    end
    for (int i = 0; i < mixed; i++) plan_slot(others[random_range(0, 2)], others[random_range(0, 2)]);
    link_plan(port);
    wait_cycles(2 * SAMPLE_LAG);
    for (int i = 0; i < alone + 8 * periods + mixed; i++) begin
      a = new;
      a.queue = incast_queue;
      a.cells = 1 + (i % 3);
      if (i >= alone && i < alone + 8 * periods && (i - alone) % 8 == 0) begin
        a.queue = others[0];
        a.cells = 6;
      end
      if (i >= alone + 8 * periods && chance(25)) a.queue = others[random_range(0, 2)];
      a.port = 55;
      adm_fifo.push_back(a);
    end
    for (int i = 0; i < 4; i++) stall_count[i] = 0;
    start = cycle + 1;
    send_plan(port, start);
    while (cycle < start + alone) step();
    held = int'(stall_count[1] + stall_count[2]);
    wait_idle(4000);
    note($sformatf("macro %0d: incast to queue %0d beside transmits of queues %0d %0d %0d: ports held off %0d cycles alone, %0d with requests to them",
                   m, incast_queue, others[0], others[1], others[2], held, stall_count[1] + stall_count[2] - held));
    if (held != 0) fail($sformatf("macro %0d: transmit ports held off during an incast to one queue", m));
    check_queue(incast_queue);
    foreach (others[k]) check_queue(others[k]);
    ring_sync();
  endtask

  // An incast to queue I of macro m, with both ports on three other queues of
  // m, holds every slot of the macro. A late drop of queue L of m is taken
  // during it, and a request to L follows 36 cycles later while the incast
  // goes on. L stands two cells over its threshold and the drop takes four,
  // so that request must be admitted, and a request to L just before the drop
  // must be refused. The dropped cells are linked with two copies, so the walk
  // frees none and the free count stays exact.
  task automatic lanes_incast_late_request(int m, ref int misses, ref int late_queues [$]);
    int port = 50;
    int length = 120;
    int lead = 12;
    int drop_cells = 4;
    int others [3];
    int incast_queue = lane_queue(m, 4, 4);
    int late_queue = lane_queue(m, 5, 6);
    int threshold;
    int chain [$];
    longint start;
    longint drop_edge;
    int taken;
    adm_c requests [$];
    adm_c request_before;
    adm_c request_after;
    adm_c a;

    // settle the frees of earlier walks
    wait_idle(3000);
    wait_cycles(SETTLE_WALK);

    // counts for the transmits, the chain to drop and the transmit plan
    for (int k = 0; k < 3; k++) others[k] = lane_queue(m, 3 * k, 3);
    foreach (others[k]) reserve(others[k], 2 * length, 57);
    wait_verdicts();
    wait_pool(drop_cells);
    for (int i = 0; i < drop_cells; i++) chain.push_back(take_cell(-1));
    link_chain(chain, 2, port);
    for (int i = 0; i < length + 20; i++) plan_slot(others[i % 3], others[(i + 1) % 3]);
    link_plan(port);
    wait_cycles(2 * SAMPLE_LAG);

    // put L two cells over its threshold
    threshold = free_count() >> shift[late_queue % CLASSES];
    if (count[late_queue] < threshold) reserve(late_queue, threshold + 2 - count[late_queue], 57);
    wait_verdicts();
    wait_cycles(2 * SAMPLE_LAG);
    if (count[late_queue] != threshold + 2 || free_count() >> shift[late_queue % CLASSES] != threshold) begin
      fail($sformatf("macro %0d: queue %0d holds %0d against a threshold of %0d, not 2 over it", m, late_queue, count[late_queue],
                     free_count() >> shift[late_queue % CLASSES]));
    end

    // requests to I every cycle, with L at 4 and 48, and the drop at 12
    start = cycle + 1;
    for (int i = 0; i < length; i++) begin
      a = new;
      a.queue = incast_queue;
      a.port = 57;
      a.cells = 1;
      if (i == 4) begin
        a.queue = late_queue;
        request_before = a;
      end
      if (i == lead + 2 * SAMPLE_LAG + 4) begin
        a.queue = late_queue;
        request_after = a;
      end
      requests.push_back(a);
      adm_fifo.push_back(a);
    end
    watch_pointer = chain[0];
    watch_edges.delete();
    send_plan(port, start);
    send_drop(chain[0], late_queue, port, drop_cells, start + lead);
    wait_verdicts();
    wait_idle(3000);
    drop_edge = watch_edges.size() > 0 ? watch_edges[0] : -1;
    watch_pointer = -1;

    // check the case was set up as intended
    taken = 0;
    foreach (requests[i]) begin
      if (requests[i].queue == incast_queue && requests[i].accepted > drop_edge && requests[i].accepted < request_after.accepted) taken++;
    end
    note($sformatf("macro %0d: incast of %0d requests to queue %0d from edge %0d to %0d, late drop of %0d cells of queue %0d at %0d, requests to it at %0d and %0d: verdicts %0d and %0d, expected 0 and 1",
                   m, length, incast_queue, requests[0].accepted, requests[length - 1].accepted, drop_cells, late_queue, drop_edge,
                   request_before.accepted, request_after.accepted, request_before.observed, request_after.observed));
    if (2 * taken < request_after.accepted - drop_edge - 1) begin
      fail($sformatf("macro %0d: %0d requests to queue %0d in the %0d cycles between the drop and the request, so no incast held the macro", m, taken,
                     incast_queue, request_after.accepted - drop_edge - 1));
    end
    if (drop_edge <= request_before.accepted || request_after.accepted - drop_edge < SAMPLE_LAG) begin
      fail($sformatf("macro %0d: late drop taken at %0d, not between the requests to its queue at %0d and %0d with %0d cycles to spare",
                     m, drop_edge, request_before.accepted, request_after.accepted, SAMPLE_LAG));
    end
    if (request_before.verdict != 0 || request_after.verdict != 1) begin
      fail($sformatf("macro %0d: the model decided %0d and %0d, so the threshold does not turn on the drop", m, request_before.verdict, request_after.verdict));
    end
    if (request_after.observed != 1) misses++;

    // free the dropped cells with their second copies
    foreach (chain[i]) send_tx(i % 2, chain[i], DISCARD_QUEUE, port, 0);
    wait_idle(2000);
    late_queues.push_back(late_queue);
  endtask

  task automatic run_lanes();
    int misses;
    int late_queues [$];
    max_cycles = 400000;

    // class 6 at a threshold near 31, which one late drop can cross
    reg_write(32'h0002_0006, 8);
    ring_sync();
    wait_pool(48);
    alloc_enable = 0;
    lanes_sweep();

    note("every macro: 2,000 cells admitted back to back to its incast queue");
    for (int m = 0; m < 8; m++) reserve(lane_queue(m, 4, 4), 2000, 56);
    wait_verdicts();
    for (int m = 0; m < 8; m++) check_queue(lane_queue(m, 4, 4));
    ring_sync();
    lanes_idle_row();

    for (int m = 0; m < 8; m++) begin
      note($sformatf("macro %0d", m));
      lanes_busy_read(m);
      lanes_incast_drops(m);
      lanes_incast_read(m);
      lanes_incast_mixed(m);
    end

    note("every macro: a late drop during an incast, and a request to its queue 36 cycles later");
    misses = 0;
    for (int m = 0; m < 8; m++) lanes_incast_late_request(m, misses, late_queues);
    $display("FIGURE late_drop_incast_misses %0d", misses);
    if (misses != 0) fail($sformatf("%0d of 8 requests were decided without a late drop taken 36 cycles before them", misses));
    foreach (late_queues[i]) check_queue(late_queues[i]);
    ring_sync();
    reg_write(32'h0002_0006, 1);
    ring_sync();
    end_run(0);
  endtask

  // Row 0 of a macro is the row that an idle lane points at. Give it a drop
  // count that no other row holds, send fresh admissions to two other rows
  // of the macro on consecutive cycles, and read the row back once the lane
  // is idle again. A lane that runs its idle cycles through the pipeline
  // writes the last row read over row 0 here.
  task automatic lanes_idle_row();
    adm_c a;
    int rows [2];
    note("every macro: row 0 read back after admissions to two other rows on consecutive cycles");
    for (int m = 0; m < 8; m++) reg_write(32'h0001_0000 + row_queue(m, 0) * 4 + 2, 32'h0D00_0000 + m);
    ring_sync();
    wait_cycles(20);
    for (int m = 0; m < 8; m++) begin
      rows[0] = lane_queue(m, 2, 1);
      rows[1] = lane_queue(m, 5, 3);
      for (int i = 0; i < 8; i++) begin
        a = new;
        a.queue = rows[i % 2];
        a.port = 54;
        a.cells = 1;
        adm_fifo.push_back(a);
      end
      wait_verdicts();
      wait_cycles(20);
      check_queue(row_queue(m, 0));
      check_queue(rows[0]);
      check_queue(rows[1]);
      ring_sync();
    end
  endtask

  // configuration access and drains of a macro that an incast holds

  // Reads of a queue's COUNT and of SCRATCH, then six two-word packets for
  // other nodes, all queued on the ring at one edge. Each time is counted
  // from that edge to the edge that sees the response or the packet leave
  // mgmt_out, and stays -1 if that takes longer than the limit.
  task automatic timed_ring_burst(int queue, int limit, ref longint times [$]);
    command_c reads [$];
    longint start;
    longint forwarded = forwards_done;
    int left = 8;
    reads.push_back(new_command(1, 32'h0001_0000 + queue * 4, 0, 2));
    reads.push_back(new_command(1, 32'h0000_0010, 0, 2));
    times.delete();
    for (int i = 0; i < 8; i++) times.push_back(-1);
    start = cycle;
    foreach (reads[i]) ring_send_command(reads[i]);
    for (int i = 0; i < 6; i++) ring_send_other(0, 2);
    while (left > 0 && cycle - start < limit) begin
      step();
      foreach (reads[i]) begin
        if (reads[i].done && times[i] < 0) begin
          times[i] = cycle - start;
          left--;
        end
      end
      for (int k = 0; k < 6; k++) begin
        if (forwards_done - forwarded > k && times[2 + k] < 0) begin
          times[2 + k] = cycle - start;
          left--;
        end
      end
    end
  endtask

  // An incast to one queue takes its tally macro's issue slot on every edge.
  // The same ring burst as on the quiet block is sent 100 cycles into it, and
  // each of its results may come at most 32 cycles later than on the quiet
  // block: 16 for the read to wait beside the incast, and 16 for the tally to
  // close admissions and the requests already accepted to pass. The ring
  // node holds mgmt_in_ready low while the read waits, so the packets behind
  // it wait too.
  task automatic access_during_incast(int incast_queue, int read_queue);
    int length = 3200;
    int lead = 100;
    int allowance = 32;
    int limit = 1000;
    string names [8] = '{"COUNT read", "SCRATCH read", "packet 1", "packet 2", "packet 3", "packet 4", "packet 5", "packet 6"};
    longint quiet [$];
    longint busy [$];
    longint forward_worst = 0;
    string stuck = "";
    longint start;
    longint adm_start;
    int waiting;
    adm_c first;
    adm_c last;
    adm_c a;

    // a count to read, a threshold of about 16 for the incast, and SCRATCH
    reserve(read_queue, 37, 60);
    wait_verdicts();
    reg_write(32'h0002_0000 + incast_queue % CLASSES, 9);
    reg_write(32'h0000_0010, 32'h1CA5_0000 + read_queue);
    ring_sync();
    wait_cycles(2 * SAMPLE_LAG);

    note($sformatf("reads of queue %0d and SCRATCH and six packets on the quiet block", read_queue));
    timed_ring_burst(read_queue, limit, quiet);
    ring_sync();
    note($sformatf("quiet: COUNT read %0d, SCRATCH read %0d, packets %0d %0d %0d %0d %0d %0d cycles",
                   quiet[0], quiet[1], quiet[2], quiet[3], quiet[4], quiet[5], quiet[6], quiet[7]));
    foreach (quiet[i]) begin
      if (quiet[i] < 0) fail($sformatf("%s not through the ring within %0d cycles on the quiet block", names[i], limit));
    end

    // one-cell requests on every edge
    for (int i = 0; i < length; i++) begin
      a = new;
      a.queue = incast_queue;
      a.port = 61;
      a.cells = 1;
      adm_fifo.push_back(a);
      if (i == 0) first = a;
      last = a;
    end
    adm_start = adm_done;
    wait_cycles(lead);
    if (adm_done - adm_start != lead) fail($sformatf("%0d requests taken in the incast's first %0d cycles, not one a cycle", adm_done - adm_start, lead));

    note($sformatf("the same burst during an incast of %0d requests to queue %0d, tally macro %0d", length, incast_queue, tally_macro(incast_queue)));
    start = cycle;
    adm_start = adm_done;
    timed_ring_burst(read_queue, limit, busy);
    waiting = adm_fifo.size();
    note($sformatf("incast: COUNT read %0d, SCRATCH read %0d, packets %0d %0d %0d %0d %0d %0d cycles; %0d requests taken in %0d cycles, %0d still to send",
                   busy[0], busy[1], busy[2], busy[3], busy[4], busy[5], busy[6], busy[7], adm_done - adm_start, cycle - start, waiting));
    for (int i = 2; i < 8; i++) begin
      if (busy[i] > forward_worst) forward_worst = busy[i];
      if (busy[i] < 0) forward_worst = limit;
    end
    $display("FIGURE incast_access_quiet_read %0d", quiet[0]);
    $display("FIGURE incast_access_count_read %0d", busy[0] < 0 ? limit : busy[0]);
    $display("FIGURE incast_access_scratch_read %0d", busy[1] < 0 ? limit : busy[1]);
    $display("FIGURE incast_access_forward %0d", forward_worst);
    foreach (busy[i]) begin
      if (busy[i] < 0) begin
        stuck = {stuck, stuck == "" ? "" : ", ", names[i]};
      end else if (busy[i] > quiet[i] + allowance) begin
        fail($sformatf("%s took %0d cycles during the incast, %0d on the quiet block, over the allowance of %0d", names[i], busy[i], quiet[i], allowance));
      end
    end
    if (stuck != "") fail($sformatf("not through the ring within %0d cycles during an incast to queue %0d: %s", limit, incast_queue, stuck));
    if (waiting == 0) fail("the incast ended before the ring burst was through");

    // the incast runs out, then the queues read back
    ring_sync();
    wait_verdicts();
    note($sformatf("incast of %0d requests taken from edge %0d to %0d", length, first.accepted, last.accepted));
    if (last.accepted - first.accepted < 3000) fail($sformatf("the incast lasted %0d cycles, not 3000", last.accepted - first.accepted));
    reg_write(32'h0002_0000 + incast_queue % CLASSES, 1);
    check_queue(incast_queue);
    check_queue(read_queue);
    ring_sync();
  endtask

  // Requests alternate between two queues of a macro on every edge, so no
  // side drain runs, while both ports send transmit events of a third queue
  // of the macro from cells linked earlier. The pending count of that queue
  // reaches 16 within 8 cycles, and only its lane's own slots can drain it.
  // Every hold of the transmit ports must end within 24 cycles (3 for the
  // waiting drain to close admissions, a few for the requests already
  // accepted to pass, the rest for the drain and pending_full to clear), and
  // the ports must take at least one event a cycle over the window.
  task automatic drains_during_incast(int first_queue, int second_queue, int drain_queue);
    int port = 62;
    int slots = 1200;
    int requests = 1800;
    int warm = 50;
    int span = 1000;
    int hold_limit = 24;
    real rate_floor = 1.0;
    longint tx_start;
    longint adm_start;
    longint held [2];
    int stretch [2];
    int longest = 0;
    real rate;
    adm_c a;

    // counts for the transmits, and cells linked with the copies the plan sends
    reserve(drain_queue, 2 * slots, port);
    wait_verdicts();
    for (int i = 0; i < slots; i++) plan_slot(drain_queue, drain_queue);
    link_plan(port);
    wait_cycles(2 * SAMPLE_LAG);

    note($sformatf("requests to queues %0d and %0d in turn, transmits of queue %0d on both ports", first_queue, second_queue, drain_queue));
    for (int i = 0; i < requests; i++) begin
      a = new;
      a.queue = i % 2 == 0 ? first_queue : second_queue;
      a.port = 63;
      a.cells = 1;
      adm_fifo.push_back(a);
    end
    send_plan(port, cycle + 1);
    wait_cycles(warm);

    // longest run of edges on which a port was held off
    tx_start = tx_done;
    adm_start = adm_done;
    for (int i = 0; i < 4; i++) begin
      stall_count[i] = 0;
      idle_count[i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      held[p] = 0;
      stretch[p] = 0;
    end
    for (int i = 0; i < span; i++) begin
      step();
      for (int p = 0; p < 2; p++) begin
        stretch[p] = stall_count[1 + p] != held[p] ? stretch[p] + 1 : 0;
        held[p] = stall_count[1 + p];
        if (stretch[p] > longest) longest = stretch[p];
      end
    end
    rate = real'(tx_done - tx_start) / span;
    note($sformatf("%0d requests and %0d transmits in %0d cycles, ports held off %0d and %0d cycles, longest hold %0d cycles",
                   adm_done - adm_start, tx_done - tx_start, span, stall_count[1], stall_count[2], longest));
    $display("FIGURE incast_access_transmit_rate %0.3f", rate);
    $display("FIGURE incast_access_transmit_hold %0d", longest);
    if (idle_count[1] + idle_count[2] != 0) fail("the bench ran out of transmit events inside the window");
    if (adm_fifo.size() == 0) fail("the incast ended inside the window");
    if (longest > hold_limit) fail($sformatf("transmit ports held off for %0d cycles in a row during the incast, over %0d", longest, hold_limit));
    if (rate < rate_floor) fail($sformatf("transmit rate %0.3f during the incast, under %0.1f", rate, rate_floor));

    wait_verdicts();
    wait_idle(20000);
    check_queue(first_queue);
    check_queue(second_queue);
    check_queue(drain_queue);
    ring_sync();
  endtask

  // Queues 192 and 396 share tally macro 3 with the drained queue
  task automatic incast_access();
    int drain_queue = lane_queue(3, 2, 5);
    ring_out_ready_pct = 100;
    ring_gap_pct = 0;
    wait_idle(20000);
    access_during_incast(192, 396);
    drains_during_incast(192, 396, drain_queue);
  endtask

  // main sequence

  initial begin
    cycle = 0;
    mcycle = 0;
    errors = 0;
    max_cycles = 200000;
    last_progress = 0;
    rst_n = 0;
    mgmt_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_live = 0;
    core_reset_request = 0;
    core_release_request = 0;
    core_fall_edge = 0;
    core_rise_edge = -1;
    core_in_reset = 1;
    core_fall_time = 0;
    core_rise_time = -1;
    ring_live = 0;
    ring_reset_request = 0;
    ring_release_request = 0;
    ring_fall_edge = 0;
    ring_rise_edge = -1;
    ring_rise_time = -1;
    link_ready_seen = -1;
    tx0_ready_seen = -1;
    tx1_ready_seen = -1;
    drop_ready_seen = -1;
    alloc_valid_seen = -1;
    adm_ready_seen = -1;
    mgmt_ready_seen = -1;
    backlog_cells = 0;
    packet_id = 0;
    adm_busy = 0;
    adm_taken = 0;
    link_busy = 0;
    link_taken = 0;
    drop_busy = 0;
    drop_taken = 0;
    for (int p = 0; p < 2; p++) begin
      tx_busy[p] = 0;
      tx_taken[p] = 0;
      copy_busy[p] = 0;
      rsp_waiting[p] = 0;
    end
    busy_on = 0;
    busy_ports = 2'b11;
    busy_rest_every = 0;
    busy_turn = 0;
    busy_queue = 0;
    adm_done = 0;
    minimum_sent = 0;
    minimum_on_time = 0;
    minimum_drops = 0;
    minimum_drops_on_time = 0;
    alloc_waiting = 0;
    verdict_waiting = 0;
    links_done = 0;
    tx_done = 0;
    drops_done = 0;
    verdicts_done = 0;
    verdicts_either = 0;
    adm_latency_max = 0;
    chain_latency_max = 0;
    measure_latency = 0;
    adm_gap = 0;
    last_adm_edge = 0;
    ring_hold_at = -1;
    core_reset_at_word = -1;
    ring_out_owed = 0;
    ring_out_count = 0;
    ring_out_time = 0;
    wait_deadline = -1;
    ring_busy = 0;
    ring_word = 0;
    ring_word_taken = 0;
    ring_out_hold = 0;
    ring_stall_after_header = 0;
    tag_next = 0;
    mgmt_out_waiting = 0;
    commands_done = 0;
    same_cycle_pairs = 0;
    watch_pointer = -1;
    commands_lost = 0;
    verdict_peak = 0;
    for (int i = 0; i < 4; i++) begin
      status_seen[i] = 0;
      stall_count[i] = 0;
      idle_count[i] = 0;
    end
    rsp_peak[0] = 0;
    rsp_peak[1] = 0;
    forwards_done = 0;
    set_traffic_defaults();
    reset_core();
    #0.0005;
    void'($urandom(seed));
    node_id = random_range(0, 15);
    mgmt_node_id = 4'(node_id);
    ing_alloc_ready = 0;
    ing_verdict_ready = 0;
    egr_rsp0_ready = 0;
    egr_rsp1_ready = 0;
    ing_adm_valid = 0;
    ing_link_valid = 0;
    egr_tx0_valid = 0;
    egr_tx1_valid = 0;
    egr_drop_valid = 0;
    mgmt_in_valid = 0;
    mgmt_out_ready = 0;
    $display("[%s] seed %0d, clk period %0.4f ns, node %0d, %0d cells", test_name, seed, period_ns, node_id, CELLS);

    // both resets from the start, ring released first
    repeat (12) @(posedge mgmt_clk);
    ring_release_request = 1;
    wait_cycles(30);
    core_release_request = 1;
    wait_cycles(120);
    ring_sync();

    case (test_name)
      "workload": run_workload();
      "spread": run_spread();
      "incast": begin
        incast();
        end_run(0);
      end
      "admission_burst": begin
        admission_bursts();
        end_run(0);
      end
      "link_overtake": begin
        link_overtake();
        end_run(1);
      end
      "drop_walk": begin
        drop_walks();
        end_run(1);
      end
      "core_reset_ring": begin
        core_reset_ring();
        end_run(0);
      end
      "latency": run_latency();
      "multicast": run_multicast();
      "threshold": run_threshold();
      "config": run_config();
      "parity": run_parity();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "hazards": run_hazards();
      "lanes": run_lanes();
      "incast_access": begin
        incast_access();
        end_run(0);
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
