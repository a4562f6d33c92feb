// Bank partition unit testbench
`timescale 1ns/1ps
module pbm_bank_tb;
  import pbm_pkg::*;

  localparam int IN_BANK = 0;
  localparam int HELD = 1;
  localparam int LINKED = 2;
  localparam int LINK_GAP = 8;

  typedef struct packed {
    logic [IW-1:0] number;
    logic [PW-1:0] port;
    logic [TW-1:0] tag;
    int not_before;
  } decrement_t;

  typedef struct packed {
    logic [IW-1:0] number;
    logic [CW-1:0] next;
    logic eop;
    logic [BW-1:0] bytes;
    logic [KW-1:0] copies;
  } link_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [BANK_CHAINS-1:0] scan_out;
  logic tx_valid [3];
  logic [IW-1:0] tx_index [3];
  logic [PW-1:0] tx_port [3];
  logic [TW-1:0] tx_tag [3];
  logic tx_credit [3];
  logic lnk_valid;
  logic [IW-1:0] lnk_index;
  logic [CW-1:0] lnk_next;
  logic lnk_eop;
  logic [BW-1:0] lnk_bytes;
  logic [KW-1:0] lnk_copies;
  logic lnk_credit;
  logic res_valid;
  logic [1:0] res_source;
  logic [TW-1:0] res_tag;
  logic [CW-1:0] res_next;
  logic res_eop;
  logic [BW-1:0] res_bytes;
  logic res_error;
  logic res_freed;
  logic [PW-1:0] res_port;
  logic free_valid;
  logic [IW-1:0] free_index;
  logic free_credit;
  logic cfg_valid;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;

  pbm_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .tx0_valid(tx_valid[0]),
    .tx0_index(tx_index[0]),
    .tx0_port(tx_port[0]),
    .tx0_tag(tx_tag[0]),
    .tx0_credit(tx_credit[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_index(tx_index[1]),
    .tx1_port(tx_port[1]),
    .tx1_tag(tx_tag[1]),
    .tx1_credit(tx_credit[1]),
    .rcl_valid(tx_valid[2]),
    .rcl_index(tx_index[2]),
    .rcl_port(tx_port[2]),
    .rcl_tag(tx_tag[2]),
    .rcl_credit(tx_credit[2]),
    .lnk_valid(lnk_valid),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit),
    .res_valid(res_valid),
    .res_source(res_source),
    .res_tag(res_tag),
    .res_next(res_next),
    .res_eop(res_eop),
    .res_bytes(res_bytes),
    .res_error(res_error),
    .res_freed(res_freed),
    .res_port(res_port),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_credit(free_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  always #5 clk = ~clk;

  // reference state
  int cycle = 0;
  bit running = 1'b0;
  int errors = 0;
  logic [31:0] model_entry [BANK_CELLS];
  int cell_state [BANK_CELLS];
  int link_cycle [BANK_CELLS];
  int remaining [BANK_CELLS];
  int cells_offered = 0;
  int cells_freed = 0;
  int results_seen = 0;

  // traffic queues and credits
  decrement_t to_send0 [$];
  decrement_t to_send1 [$];
  decrement_t to_send2 [$];
  decrement_t expected0 [$];
  decrement_t expected1 [$];
  decrement_t expected2 [$];
  link_t links_to_send [$];
  int credits [3];
  int link_credits;
  int staged [$];
  int held [$];
  bit hold_free_credits = 1'b0;
  int free_outstanding = 0;

  // random traffic
  bit random_on = 1'b0;
  int link_percent = 30;
  int decrement_percent = 60;
  int linked [$];

  // coverage probes
  int pushes = 0;
  int pops = 0;
  int retires = 0;
  int link_stalls = 0;
  int same_edge_forwards = 0;
  int writeback_forwards = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // per-source queues, kept apart because arrays of queues are not reliable in Verilator
  function automatic int send_size(int source);
    case (source)
      0: return to_send0.size();
      1: return to_send1.size();
      default: return to_send2.size();
    endcase
  endfunction

  function automatic decrement_t send_front(int source);
    case (source)
      0: return to_send0[0];
      1: return to_send1[0];
      default: return to_send2[0];
    endcase
  endfunction

  function automatic decrement_t send_pop(int source);
    case (source)
      0: return to_send0.pop_front();
      1: return to_send1.pop_front();
      default: return to_send2.pop_front();
    endcase
  endfunction

  function automatic void send_push(int source, decrement_t request);
    case (source)
      0: to_send0.push_back(request);
      1: to_send1.push_back(request);
      default: to_send2.push_back(request);
    endcase
  endfunction

  function automatic int expected_size(int source);
    case (source)
      0: return expected0.size();
      1: return expected1.size();
      default: return expected2.size();
    endcase
  endfunction

  function automatic decrement_t expected_pop(int source);
    case (source)
      0: return expected0.pop_front();
      1: return expected1.pop_front();
      default: return expected2.pop_front();
    endcase
  endfunction

  function automatic void expected_push(int source, decrement_t request);
    case (source)
      0: expected0.push_back(request);
      1: expected1.push_back(request);
      default: expected2.push_back(request);
    endcase
  endfunction

  function automatic void clear_state();
    for (int i = 0; i < BANK_CELLS; i++) begin
      model_entry[i] = 'x;
      cell_state[i] = IN_BANK;
      remaining[i] = 0;
    end
    to_send0.delete();
    to_send1.delete();
    to_send2.delete();
    expected0.delete();
    expected1.delete();
    expected2.delete();
    for (int s = 0; s < 3; s++) begin
      credits[s] = 8;
    end
    links_to_send.delete();
    link_credits = 8;
    staged.delete();
    held.delete();
    linked.delete();
    free_outstanding = 0;
  endfunction

  // count cycles and credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (running) begin
      for (int s = 0; s < 3; s++) begin
        if (tx_credit[s]) begin
          credits[s]++;
          if (credits[s] > 8) fail($sformatf("source %0d returned too many credits", s));
        end
      end
      if (lnk_credit) begin
        link_credits++;
        if (link_credits > 8) fail("link returned too many credits");
      end
    end else if (tx_credit[0] || tx_credit[1] || tx_credit[2] || lnk_credit || res_valid || free_valid || cfg_rvalid) begin
      if (!rst_n && $past(!rst_n, 2)) fail("output pulse during reset");
    end
  end

  // take free cells and return their credits
  always @(posedge clk) begin
    if (running && free_valid) begin
      if (cell_state[free_index] != IN_BANK) begin
        fail($sformatf("cell %0d offered while not free", free_index));
      end
      if (int'(free_index) >= BANK_CELLS) begin
        fail($sformatf("cell %0d beyond the bank", free_index));
      end
      cell_state[free_index] = HELD;
      staged.push_back(int'(free_index));
      cells_offered++;
      free_outstanding++;
      if (free_outstanding > 8) fail("free channel ran past its credits");
    end
  end

  // check results against the reference
  always @(posedge clk) begin
    if (running && res_valid) begin
      decrement_t request;
      logic [31:0] entry;
      logic [KW-1:0] copies;
      logic parity_fail;
      logic want_error;
      logic want_freed;
      results_seen++;
      if (expected_size(int'(res_source)) == 0) begin
        fail($sformatf("unexpected result from source %0d", res_source));
      end else begin
        request = expected_pop(int'(res_source));
        entry = model_entry[request.number];
        copies = entry[E_COPIES +: KW];
        parity_fail = entry_parity(entry[CW-1:0], entry[E_EOP], entry[E_BYTES +: BW], copies) != entry[31:E_PARITY];
        want_error = parity_fail || copies == 0;
        want_freed = !want_error && copies == 1;
        if (res_tag != request.tag || res_port != request.port) begin
          fail($sformatf("cell %0d: tag or port changed", request.number));
        end
        if (res_next != entry[CW-1:0] || res_eop != entry[E_EOP] || res_bytes != entry[E_BYTES +: BW]) begin
          fail($sformatf("cell %0d: fields %h %b %h, expected %h", request.number, res_next, res_eop, res_bytes, entry));
        end
        if (res_error != want_error || res_freed != want_freed) begin
          fail($sformatf("cell %0d copies %0d: error %b freed %b, expected %b %b", request.number, copies, res_error, res_freed, want_error, want_freed));
        end
        if (!want_error) begin
          copies = copies - 1;
          model_entry[request.number] = make_entry(entry[CW-1:0], entry[E_EOP], entry[E_BYTES +: BW], copies);
        end
        if (want_freed) begin
          cell_state[request.number] = IN_BANK;
          model_entry[request.number] = 'x;
          cells_freed++;
        end
      end
    end
  end

  // watch the pipeline for the cases under test
  always @(posedge clk) begin
    if (running) begin
      if (dut.u_free.push_valid) pushes++;
      if (dut.u_free.pop_done) pops++;
      if (|dut.u_link.slot_match || dut.u_link.arrival_match) retires++;
      if (dut.u_link.count != 0 && !dut.u_link.head_go) link_stalls++;
      if (dut.select_forward) same_edge_forwards++;
      if (dut.select_writeback) writeback_forwards++;
      if (dut.writeback_valid && dut.link_write_valid && (dut.writeback_macro & dut.link_write_macro) != 0) begin
        fail("two writes on one macro");
      end
    end
  end

  // drive requests on the falling edge
  always @(negedge clk) begin
    decrement_t request;
    link_t link;
    for (int s = 0; s < 3; s++) begin
      tx_valid[s] <= 1'b0;
      if (running && send_size(s) != 0 && credits[s] > 0 && send_front(s).not_before <= cycle) begin
        request = send_pop(s);
        credits[s]--;
        tx_valid[s] <= 1'b1;
        tx_index[s] <= request.number;
        tx_port[s] <= request.port;
        tx_tag[s] <= request.tag;
        expected_push(s, request);
      end
    end
    lnk_valid <= 1'b0;
    if (running && links_to_send.size() != 0 && link_credits > 0) begin
      link = links_to_send.pop_front();
      link_credits--;
      lnk_valid <= 1'b1;
      lnk_index <= link.number;
      lnk_next <= link.next;
      lnk_eop <= link.eop;
      lnk_bytes <= link.bytes;
      lnk_copies <= link.copies;
      model_entry[link.number] = make_entry(link.next, link.eop, link.bytes, link.copies);
      link_cycle[link.number] = cycle;
    end
    free_credit <= 1'b0;
    if (running && !hold_free_credits && staged.size() != 0) begin
      held.push_back(staged.pop_front());
      free_credit <= 1'b1;
      free_outstanding--;
    end
  end

  // queue a link of a held cell
  function automatic void link_cell(int number, int copies);
    link_t link;
    link.number = IW'(number);
    link.next = CW'($urandom);
    link.eop = 1'($urandom);
    link.bytes = BW'($urandom);
    link.copies = KW'(copies);
    cell_state[number] = LINKED;
    remaining[number] = copies;
    link_cycle[number] = 1 << 30;
    links_to_send.push_back(link);
  endfunction

  // queue a decrement
  function automatic void decrement(int source, int number, int not_before);
    decrement_t request;
    request.number = IW'(number);
    request.port = PW'($urandom);
    request.tag = TW'($urandom);
    request.not_before = not_before;
    remaining[number]--;
    send_push(source, request);
  endfunction

  // random traffic from held cells
  always @(negedge clk) begin
    if (running && random_on) begin
      if (held.size() != 0 && links_to_send.size() < 4 && $urandom_range(99) < link_percent) begin
        int number;
        number = held.pop_front();
        link_cell(number, $urandom_range(4, 1));
        linked.push_back(number);
      end
      for (int s = 0; s < 3; s++) begin
        if (linked.size() != 0 && send_size(s) < 6 && $urandom_range(99) < decrement_percent) begin
          int pick;
          int number;
          pick = $urandom_range(linked.size() - 1);
          number = linked[pick];
          if (cycle >= link_cycle[number] + LINK_GAP) begin
            decrement(s, number, cycle);
            if (remaining[number] == 0) begin
              linked.delete(pick);
            end
          end
        end
      end
    end
  end

  function automatic bit idle();
    return to_send0.size() == 0 && to_send1.size() == 0 && to_send2.size() == 0
        && expected0.size() == 0 && expected1.size() == 0 && expected2.size() == 0
        && links_to_send.size() == 0;
  endfunction

  task automatic wait_idle();
    int start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        $fatal(1, "traffic did not drain");
      end
    end
    repeat (12) @(posedge clk);
  endtask

  // take a held cell, or wait for one
  task automatic take_cell(output int number);
    while (held.size() == 0) begin
      @(posedge clk);
    end
    number = held.pop_front();
  endtask

  // one configuration access, answered once
  task automatic config_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read, output int wait_cycles);
    int start;
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= 16'(address);
    cfg_wdata <= data;
    start = cycle;
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_wdata <= 'x;
    cfg_addr <= 'x;
    do begin
      @(posedge clk);
    end while (!cfg_rvalid && cycle - start < 200);
    if (!cfg_rvalid) fail("configuration access not answered");
    read = cfg_rdata;
    wait_cycles = cycle - start;
    @(posedge clk);
    if (cfg_rvalid) fail("configuration answered twice");
  endtask

  task automatic config_write(int address, logic [31:0] data);
    logic [31:0] read;
    int wait_cycles;
    config_access(1'b1, address, data, read, wait_cycles);
    if (read != 0) fail("write answered with data");
  endtask

  task automatic config_check(int address, logic [31:0] want);
    logic [31:0] read;
    int wait_cycles;
    config_access(1'b0, address, 32'd0, read, wait_cycles);
    if (read !== want) fail($sformatf("read %h gave %h, expected %h", address, read, want));
  endtask

  task automatic apply_reset();
    running = 1'b0;
    random_on = 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    cfg_valid <= 1'b0;
    repeat (6) @(negedge clk);
    clear_state();
    rst_n <= 1'b1;
    @(negedge clk);
    running = 1'b1;
  endtask

  // directed cases
  task automatic check_latency();
    int number;
    int start;
    take_cell(number);
    link_cell(number, 2);
    repeat (LINK_GAP + 2) @(negedge clk);
    decrement(0, number, cycle);
    @(posedge clk);
    start = cycle;
    while (!res_valid) begin
      @(posedge clk);
    end
    $display("FIGURE bank_latency %0d", cycle - start);
    if (cycle - start > 5) fail("result later than 5 edges");
    decrement(1, number, cycle);
    wait_idle();
  endtask

  task automatic check_gaps();
    int number;
    for (int gap = 0; gap <= 4; gap++) begin
      take_cell(number);
      link_cell(number, 3);
      repeat (LINK_GAP + 2) @(negedge clk);
      decrement(0, number, cycle + 1);
      decrement(gap == 0 ? 1 : 0, number, cycle + 1 + gap);
      decrement(gap == 0 ? 2 : 1, number, cycle + 1 + 2 * gap);
      wait_idle();
      if (cell_state[number] == LINKED) fail($sformatf("gap %0d: cell not freed", gap));
      $display("gap %0d: three decrements freed the cell once", gap);
    end
  endtask

  task automatic check_held_link();
    int stream [4];
    int target;
    int start;
    for (int i = 0; i < 4; i++) begin
      take_cell(stream[i]);
      link_cell(stream[i], 100);
    end
    take_cell(target);
    while (target / 256 != stream[0] / 256) begin
      held.push_back(target);
      take_cell(target);
    end
    repeat (LINK_GAP + 2) @(negedge clk);
    start = cycle;
    for (int i = 0; i < 60; i++) begin
      decrement(0, stream[i % 4], start + i);
    end
    repeat (6) @(negedge clk);
    link_cell(target, 3);
    repeat (LINK_GAP + 4) @(negedge clk);
    if (dut.u_link.count == 0) fail("link write was not held");
    decrement(1, target, cycle);
    repeat (20) @(negedge clk);
    wait_idle();
    config_check(target, model_entry[target]);
    decrement(1, target, cycle);
    decrement(2, target, cycle);
    for (int i = 0; i < 4; i++) begin
      while (remaining[stream[i]] > 0) begin
        decrement(i % 3, stream[i], cycle);
      end
    end
    wait_idle();
    if (cell_state[target] == LINKED) fail("held link cell not freed");
    $display("link write held %0d cycles behind write-backs, retired %0d", link_stalls, retires);
  endtask

  // Fill the link queue behind a macro whose write port is busy every cycle,
  // over entries that still hold copies = 1 and a wrong next from earlier
  // use, and decrement each queued cell exactly LINK_GAP cycles after its link.
  task automatic check_full_link_queue();
    int stream;
    int targets [$];
    int start;
    int full_cycles;
    take_cell(stream);
    while (targets.size() < 8) begin
      int number;
      take_cell(number);
      if (number / 256 == stream / 256) begin
        targets.push_back(number);
      end else begin
        held.push_back(number);
      end
    end
    foreach (targets[i]) begin
      config_write(targets[i], make_entry(CW'(targets[i] ^ 12'h5A5), 1'b0, BW'(7), KW'(1)));
    end
    link_cell(stream, 120);
    repeat (LINK_GAP + 2) @(negedge clk);
    start = cycle;
    for (int i = 0; i < 80; i++) begin
      decrement(0, stream, start + i);
    end
    repeat (6) @(negedge clk);
    foreach (targets[i]) begin
      link_cell(targets[i], 2);
    end
    full_cycles = 0;
    while (links_to_send.size() != 0) begin
      @(negedge clk);
      full_cycles += dut.u_link.count == 4'd8;
    end
    foreach (targets[i]) begin
      decrement(1, targets[i], link_cycle[targets[i]] + LINK_GAP);
    end
    for (int i = 0; i < LINK_GAP + 2; i++) begin
      @(negedge clk);
      full_cycles += dut.u_link.count == 4'd8;
    end
    if (full_cycles == 0) fail("link queue never full");
    wait_idle();
    foreach (targets[i]) begin
      decrement(2, targets[i], cycle);
    end
    while (remaining[stream] > 0) begin
      decrement(0, stream, cycle);
    end
    wait_idle();
    foreach (targets[i]) begin
      if (cell_state[targets[i]] == LINKED) fail($sformatf("queued link cell %0d not freed", targets[i]));
    end
    $display("link queue full %0d cycles, 8 queued links decremented at the link gap", full_cycles);
  endtask

  task automatic check_parity();
    int number;
    logic [31:0] entry;
    take_cell(number);
    cell_state[number] = LINKED;
    entry = make_entry(CW'(5), 1'b1, BW'(9), KW'(2)) ^ (32'd1 << E_COPIES);
    config_write(number, entry);
    model_entry[number] = entry;
    config_check(number, entry);
    remaining[number] = 1;
    decrement(0, number, cycle);
    wait_idle();
    config_check(32'h8000, 32'd1);
    config_check(32'h8001, 32'd1);
    config_check(32'h8003, 32'd1);
    config_write(32'h8003, 32'd1);
    config_check(32'h8003, 32'd0);
    config_write(32'h8000, 32'hFFFF);
    config_check(32'h8000, 32'hFFFF);
    entry = make_entry(CW'(5), 1'b1, BW'(9), KW'(0));
    config_write(number, entry);
    model_entry[number] = entry;
    remaining[number] = 1;
    decrement(2, number, cycle);
    wait_idle();
    config_check(32'h8000, 32'hFFFF);
    config_check(32'h8001, 32'd2);
    config_check(32'h8003, 32'd0);
    config_check(32'h8002, 32'd0);
    config_write(32'h8001, 32'd0);
    config_write(32'h8000, 32'd0);
    config_check(32'h8001, 32'd0);
    entry = make_entry(CW'(7), 1'b0, BW'(0), KW'(1));
    config_write(number, entry);
    model_entry[number] = entry;
    remaining[number] = 1;
    decrement(1, number, cycle);
    wait_idle();
    if (cell_state[number] == LINKED) fail("rewritten cell not freed");
    if (BANK_CELLS < (1 << IW)) begin
      config_write(BANK_CELLS + 3, 32'h1234_5678);
      config_check(BANK_CELLS + 3, 32'd0);
    end
    $display("parity error, zero count and registers checked");
  endtask

  // Offsets past the bank name no entry, whichever bits above IW are set. Read
  // the entry that the low bits alias before and after the write to catch a
  // decode that drops the high bits.
  task automatic check_offsets_past_bank();
    int offsets [4];
    int alias_index;
    logic [31:0] first_read;
    logic [31:0] second_read;
    int wait_cycles;
    offsets = '{BANK_CELLS, BANK_CELLS + 5, 16'h4000, 16'h7FFF};
    foreach (offsets[i]) begin
      alias_index = (offsets[i] % (1 << IW)) % BANK_CELLS;
      config_access(1'b0, alias_index, 32'd0, first_read, wait_cycles);
      config_check(offsets[i], 32'd0);
      config_write(offsets[i], ~first_read);
      config_check(offsets[i], 32'd0);
      config_access(1'b0, alias_index, 32'd0, second_read, wait_cycles);
      if (second_read !== first_read) begin
        fail($sformatf("write to offset %h changed entry %0d from %h to %h", offsets[i], alias_index, first_read, second_read));
      end
    end
    $display("entry offsets %0d, %0d, 0x4000 and 0x7fff checked", BANK_CELLS, BANK_CELLS + 5);
  endtask

  task automatic check_config_under_load();
    int stream [2];
    int target;
    logic [31:0] read;
    int wait_cycles;
    take_cell(stream[0]);
    take_cell(stream[1]);
    take_cell(target);
    link_cell(stream[0], 120);
    link_cell(stream[1], 120);
    link_cell(target, 1);
    repeat (LINK_GAP + 2) @(negedge clk);
    for (int i = 0; i < 60; i++) begin
      decrement(0, stream[0], cycle);
      decrement(1, stream[1], cycle);
    end
    repeat (10) @(negedge clk);
    config_access(1'b0, target, 32'd0, read, wait_cycles);
    if (read != model_entry[target]) fail("entry read under load");
    $display("FIGURE config_wait_under_load %0d", wait_cycles);
    if (wait_cycles > 24) fail("configuration access waited too long");
    config_access(1'b1, target, make_entry(CW'(3), 1'b1, BW'(1), KW'(1)), read, wait_cycles);
    model_entry[target] = make_entry(CW'(3), 1'b1, BW'(1), KW'(1));
    wait_idle();
    config_check(target, model_entry[target]);
    decrement(2, target, cycle);
    for (int i = 0; i < 2; i++) begin
      while (remaining[stream[i]] > 0) begin
        decrement(i, stream[i], cycle);
      end
    end
    wait_idle();
  endtask

  // random traffic with the free channel held back at times
  task automatic random_phase(int cycles, bit squeeze);
    random_on = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (squeeze) begin
        hold_free_credits = (i % 400) < 150;
      end
    end
    hold_free_credits = 1'b0;
    random_on = 1'b0;
    while (linked.size() != 0) begin
      int number;
      number = linked.pop_front();
      while (remaining[number] > 0) begin
        decrement($urandom_range(2), number, cycle);
      end
    end
    wait_idle();
  endtask

  // every cell comes back exactly once
  task automatic check_all_cells();
    int start;
    start = cycle;
    while (held.size() + staged.size() < BANK_CELLS && cycle - start < 5 * BANK_CELLS) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (held.size() + staged.size() != BANK_CELLS) begin
      fail($sformatf("%0d cells came back, expected %0d", held.size() + staged.size(), BANK_CELLS));
    end
    for (int i = 0; i < BANK_CELLS; i++) begin
      if (cell_state[i] != HELD) fail($sformatf("cell %0d never came back", i));
    end
    $display("all %0d cells offered once", BANK_CELLS);
  endtask

  initial begin
    for (int s = 0; s < 3; s++) begin
      tx_valid[s] = 1'b0;
    end
    lnk_valid = 1'b0;
    cfg_valid = 1'b0;
    free_credit = 1'b0;
    $display("bank testbench, %0d cells in %0d macros", BANK_CELLS, MACROS);
    apply_reset();
    $display("latency");
    check_latency();
    $display("decrement gaps");
    check_gaps();
    $display("held link write");
    check_held_link();
    $display("full link queue behind a busy macro");
    check_full_link_queue();
    $display("parity errors and registers");
    check_parity();
    $display("entry offsets past the bank");
    check_offsets_past_bank();
    $display("configuration under load");
    check_config_under_load();
    $display("random traffic");
    random_phase(6000, 1'b1);
    $display("random traffic with the free channel squeezed");
    random_phase(6000, 1'b1);
    check_all_cells();
    $display("reset in mid-traffic");
    random_on = 1'b1;
    repeat (300) @(negedge clk);
    apply_reset();
    random_phase(3000, 1'b1);
    check_all_cells();
    $display("results %0d, offered %0d, freed %0d, pushes %0d, pops %0d, retired links %0d, forwards %0d same-edge/held and %0d write-back",
             results_seen, cells_offered, cells_freed, pushes, pops, retires, same_edge_forwards, writeback_forwards);
    if (pushes == 0 || pops == 0 || retires == 0 || same_edge_forwards == 0 || writeback_forwards == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
