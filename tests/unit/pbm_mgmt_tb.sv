// Management node unit testbench
`timescale 1ps / 1ps

module pbm_mgmt_tb;

  localparam logic [3:0] NODE = 4'd5;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_NOT_READY = 1;
  localparam int STATUS_BAD_COMMAND = 2;
  localparam int STATUS_BAD_ADDRESS = 3;
  localparam int KIND_COMMAND = 0;
  localparam int KIND_FORWARD = 1;
  localparam int KIND_DROP = 2;

  // one packet on the ring, with the expectations of a local command
  class packet_t;
    int kind;
    logic [31:0] words[$];
    int stall_at = -1;
    logic [7:0] tag;
    logic [3:0] opcode;
    logic [3:0] source;
    logic [31:0] address;
    bit good;
    int normal;
    int allowed;
    bit droppable;
    bit partial;
    bit dropped;
    bit answered;
    bit core_reset_hit;
    int status;
    longint accepted_at;
    longint core_reset_seen;
  endclass

  logic mgmt_clk = 1'b0;
  logic clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mgmt_in_valid = 1'b0;
  logic mgmt_in_ready;
  logic [31:0] mgmt_in_data = '0;
  logic mgmt_in_last = 1'b0;
  logic mgmt_out_valid;
  logic mgmt_out_ready = 1'b0;
  logic [31:0] mgmt_out_data;
  logic mgmt_out_last;
  logic cmd_valid;
  logic cmd_ready = 1'b0;
  logic cmd_write;
  logic [31:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic rsp_valid = 1'b0;
  logic [1:0] rsp_status = '0;
  logic [31:0] rsp_rdata = '0;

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
    .mgmt_node_id(NODE),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata)
  );

  // clocks: 2.5 ns ring, 0.8888 ns core with a slowly drifting phase
  always #1250 mgmt_clk = !mgmt_clk;

  int core_edges = 0;
  always begin
    #444;
    clk = !clk;
    core_edges++;
    if (core_edges % 5 == 0) begin
      #1;
    end
  end

  longint mcycle = 0;
  longint ccycle = 0;
  int errors = 0;

  always @(posedge mgmt_clk) begin
    mcycle <= mcycle + 1;
  end

  always @(posedge clk) begin
    ccycle <= ccycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // packet builders
  int serial = 0;
  logic [7:0] next_tag = 0;

  function automatic packet_t command(input logic [3:0] opcode, input int length, input bit bad_address);
    packet_t p = new();
    logic [31:0] header;
    serial++;
    p.kind = KIND_COMMAND;
    p.tag = next_tag;
    next_tag++;
    p.opcode = opcode;
    p.source = 4'($urandom_range(0, 15));
    p.address = {bad_address ? 12'($urandom_range(1, 4095)) : 12'h000, 4'($urandom_range(0, 15)), 16'(serial)};
    header = {1'b0, 3'b000, NODE, p.source, opcode, p.tag, 8'h00};
    p.words.push_back(header);
    for (int i = 1; i < length; i++) begin
      p.words.push_back(i == 1 ? p.address : $urandom());
    end
    p.good = ((opcode == 4'd1) && (length == 2)) || ((opcode == 4'd2) && (length == 3));
    if (!p.good) begin
      p.normal = STATUS_BAD_COMMAND;
    end else if (bad_address) begin
      p.normal = STATUS_BAD_ADDRESS;
    end else begin
      p.normal = STATUS_DONE;
    end
    return p;
  endfunction

  function automatic packet_t good_command(input bit write);
    return command(write ? 4'd2 : 4'd1, write ? 3 : 2, 1'b0);
  endfunction

  function automatic packet_t forward_packet();
    packet_t p = new();
    logic [3:0] destination;
    logic [3:0] source;
    int length;
    p.kind = KIND_FORWARD;
    destination = 4'($urandom_range(0, 15));
    if (destination == NODE) begin
      destination = NODE + 4'd1;
    end
    source = 4'($urandom_range(0, 15));
    if (source == NODE) begin
      source = NODE - 4'd1;
    end
    length = $urandom_range(1, 6);
    p.words.push_back({1'($urandom_range(0, 1)), 3'b000, destination, source, 4'($urandom_range(0, 3)), 8'($urandom()), 8'h00});
    for (int i = 1; i < length; i++) begin
      p.words.push_back($urandom());
    end
    return p;
  endfunction

  function automatic packet_t drop_packet();
    packet_t p = new();
    int length;
    p.kind = KIND_DROP;
    length = $urandom_range(1, 4);
    p.words.push_back({1'b1, 3'b000, NODE, 4'($urandom_range(0, 15)), 4'd1, 8'($urandom()), 8'h00});
    for (int i = 1; i < length; i++) begin
      p.words.push_back($urandom());
    end
    return p;
  endfunction

  function automatic packet_t random_packet();
    int pick = $urandom_range(0, 99);
    if (pick < 30) begin
      return good_command($urandom_range(0, 1));
    end else if (pick < 36) begin
      return command(4'($urandom_range(0, 15)), $urandom_range(1, 4), 1'b0);
    end else if (pick < 40) begin
      return command($urandom_range(0, 1) ? 4'd2 : 4'd1, $urandom_range(2, 3), 1'b1);
    end else if (pick < 85) begin
      return forward_packet();
    end else begin
      return drop_packet();
    end
  endfunction

  // ------------------------------------------------------------------
  // reset history, in ring cycles
  longint ring_fall_at = -1000;
  longint ring_rise_at = -1000;
  longint core_fall_at = -1000;
  longint core_rise_at = -1000;
  bit ring_was_low = 1'b1;

  // ------------------------------------------------------------------
  // scoreboard
  packet_t pending[logic [7:0]];
  packet_t commands[$];
  logic [31:0] forward_expect[$][$];
  int forwarded = 0;
  int answered = 0;
  int status_seen[4] = '{0, 0, 0, 0};
  int executed[logic [32:0]];
  logic [31:0] executed_rdata[logic [31:0]];

  function automatic logic [32:0] key(input packet_t p);
    return {p.opcode == 4'd2, p.address};
  endfunction

  // decide what a fully taken command may get back
  function automatic void expect_command(input packet_t p);
    p.accepted_at = mcycle;
    p.core_reset_seen = -1;
    if (p.normal == STATUS_BAD_COMMAND) begin
      p.allowed = 1 << STATUS_BAD_COMMAND;
    end else if (!core_rst_n && (mcycle - core_fall_at >= 8)) begin
      p.allowed = (1 << p.normal) | (1 << STATUS_NOT_READY);
      p.core_reset_seen = core_fall_at;
    end else if (core_rst_n && (mcycle - core_rise_at >= 32) && (mcycle - ring_rise_at >= 32)) begin
      p.allowed = 1 << p.normal;
    end else begin
      p.allowed = (1 << p.normal) | (1 << STATUS_NOT_READY);
      p.core_reset_hit = core_rst_n == 1'b0 || mcycle - core_rise_at < 32;
    end
    pending[p.tag] = p;
  endfunction

  // A ring reset drops the commands in flight. A core reset alone lets them
  // be answered not-ready, executed or not, but never drops them.
  function automatic void drop_pending(input bit ring);
    foreach (pending[tag]) begin
      pending[tag].allowed |= 1 << STATUS_NOT_READY;
      if (ring) begin
        pending[tag].droppable = 1'b1;
        pending[tag].dropped = 1'b1;
      end else begin
        pending[tag].core_reset_hit = 1'b1;
      end
    end
    if (ring) begin
      pending.delete();
      forward_expect.delete();
    end
  endfunction

  // ------------------------------------------------------------------
  // ring driver
  packet_t send_queue[$];
  packet_t current;
  int word_index = 0;
  int gap_percent = 20;
  bit ring_flushed = 1'b1;

  always @(posedge mgmt_clk) begin
    if (mgmt_in_valid && mgmt_in_ready && current != null) begin
      word_index++;
      if (word_index == current.words.size()) begin
        if (current.kind == KIND_COMMAND) begin
          expect_command(current);
        end else if (current.kind == KIND_FORWARD) begin
          forward_expect.push_back(current.words);
        end
        current = null;
      end
    end

    // The synchronizer keeps the node running up to 4 cycles after the pin
    // falls, so a short pulse is treated as lasting that long.
    if (!mgmt_rst_n || mcycle - ring_fall_at <= 4) begin
      if (!ring_flushed) begin
        drop_pending(1'b1);
        ring_flushed = 1'b1;
      end
      if (current != null) begin
        current.partial = 1'b1;
        current = null;
      end
      mgmt_in_valid <= 1'b0;
    end else begin
      ring_flushed = 1'b0;
      if (current == null && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        word_index = 0;
        if (current.kind == KIND_COMMAND) begin
          commands.push_back(current);
        end
      end
      if (current == null) begin
        mgmt_in_valid <= 1'b0;
      end else if (mgmt_in_valid && !mgmt_in_ready) begin
        mgmt_in_valid <= 1'b1;
      end else if (word_index == current.stall_at || $urandom_range(0, 99) < gap_percent) begin
        mgmt_in_valid <= 1'b0;
      end else begin
        mgmt_in_valid <= 1'b1;
        mgmt_in_data <= current.words[word_index];
        mgmt_in_last <= word_index == current.words.size() - 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // ring monitor
  logic [31:0] out_words[$];
  int out_ready_percent = 80;
  int ring_low_cycles = 0;

  task automatic check_answer(input logic [31:0] words[$]);
    packet_t p;
    logic [7:0] tag;
    logic [31:0] data_expect;
    tag = words[0][15:8];
    if (words.size() != 3) begin
      fail($sformatf("answer of %0d words", words.size()));
      return;
    end
    if (!pending.exists(tag)) begin
      fail($sformatf("answer with unexpected tag %0d", tag));
      return;
    end
    p = pending[tag];
    pending.delete(tag);
    p.answered = 1'b1;
    p.status = int'(words[1]);
    answered++;
    if (words[0] != {1'b1, 3'b000, p.source, NODE, p.opcode, p.tag, 8'h00}) begin
      fail($sformatf("answer header %h for tag %0d", words[0], tag));
    end
    if (words[1] > 3 || !p.allowed[words[1]]) begin
      fail($sformatf("tag %0d status %0d, allowed mask %b, taken at ring cycle %0d, core reset %0d to %0d, ring reset %0d to %0d",
                     tag, words[1], p.allowed, p.accepted_at, core_fall_at, core_rise_at, ring_fall_at, ring_rise_at));
      return;
    end
    status_seen[words[1]]++;
    if (!core_rst_n && p.core_reset_seen == core_fall_at && words[1] != STATUS_NOT_READY && words[1] != STATUS_BAD_COMMAND) begin
      fail($sformatf("tag %0d executed during the core reset it arrived in", tag));
    end
    data_expect = 0;
    if (p.opcode == 4'd1 && (words[1] == STATUS_DONE || words[1] == STATUS_BAD_ADDRESS)) begin
      data_expect = executed_rdata.exists(p.address) ? executed_rdata[p.address] : 32'hdead_beef;
    end
    if (words[2] != data_expect) begin
      fail($sformatf("tag %0d data %h, expected %h", tag, words[2], data_expect));
    end
    // a command answered not-ready across a core reset may have run before it
    if ((words[1] == STATUS_DONE || words[1] == STATUS_BAD_ADDRESS) != executed.exists(key(p))
        && !(words[1] == STATUS_NOT_READY && p.core_reset_hit)) begin
      fail($sformatf("tag %0d status %0d but executed %0d times", tag, words[1],
                     executed.exists(key(p)) ? executed[key(p)] : 0));
    end
  endtask

  // hold mgmt_out once a chosen answer has sent a given number of words
  bit hold_on = 1'b0;
  logic [7:0] hold_tag;
  int hold_words = 0;
  int answer_words_out = 0;

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n || mcycle - ring_fall_at <= 4) begin
      ring_low_cycles += !mgmt_rst_n;
      if (ring_low_cycles > 4 && (mgmt_out_valid || mgmt_in_ready)) begin
        fail("ring port active in reset");
      end
      out_words.delete();
    end else begin
      ring_low_cycles = 0;
      if (mgmt_out_valid && mgmt_out_ready) begin
        out_words.push_back(mgmt_out_data);
        if (out_words[0][31] && out_words[0][23:20] == NODE && out_words[0][15:8] == hold_tag) begin
          answer_words_out = out_words.size();
        end
        if (mgmt_out_last) begin
          if (out_words[0][31] && out_words[0][23:20] == NODE) begin
            check_answer(out_words);
          end else if (forward_expect.size() == 0) begin
            fail($sformatf("unexpected packet, header %h", out_words[0]));
          end else if (out_words != forward_expect[0]) begin
            fail($sformatf("forwarded packet differs, got %p, expected %p", out_words, forward_expect[0]));
            void'(forward_expect.pop_front());
          end else begin
            void'(forward_expect.pop_front());
            forwarded++;
          end
          out_words.delete();
        end
      end
    end
    mgmt_out_ready <= !(hold_on && answer_words_out >= hold_words) && $urandom_range(0, 99) < out_ready_percent;
  end

  // note where the node stood when a core reset reached the ring side
  logic crossing_was_ready = 1'b0;
  int reset_at_state[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge mgmt_clk) begin
    crossing_was_ready <= u_mgmt.ring_side_rst_n;
    if (crossing_was_ready && !u_mgmt.ring_side_rst_n && mgmt_rst_n && mcycle - ring_fall_at > 40) begin
      if (u_mgmt.u_node.slot == 2'd3) begin
        reset_at_state[3 + u_mgmt.u_node.send_word]++;
      end else begin
        reset_at_state[u_mgmt.u_node.slot]++;
      end
    end
  end

  // ------------------------------------------------------------------
  // configuration engine model
  int engine_delay = 0;
  int engine_latency_min = 1;
  int engine_latency_max = 12;
  bit engine_busy = 1'b0;
  logic [1:0] engine_status;
  logic [31:0] engine_rdata;
  logic [31:0] engine_memory[logic [31:0]];
  int engine_commands = 0;
  int core_low_cycles = 0;

  always @(posedge clk) begin
    rsp_valid <= 1'b0;
    if (!core_rst_n) begin
      core_low_cycles++;
      if (core_low_cycles > 2 && cmd_valid) begin
        fail("cmd_valid during core reset");
      end
      engine_busy = 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      core_low_cycles = 0;
      if (cmd_valid && cmd_ready) begin
        engine_commands++;
        executed[{cmd_write, cmd_addr}] = executed.exists({cmd_write, cmd_addr}) ? executed[{cmd_write, cmd_addr}] + 1 : 1;
        if (cmd_addr[31:20] != 0) begin
          engine_status = 2'(STATUS_BAD_ADDRESS);
          engine_rdata = 0;
        end else begin
          engine_status = 2'(STATUS_DONE);
          if (cmd_write) begin
            engine_memory[cmd_addr] = cmd_wdata;
            engine_rdata = 0;
          end else begin
            engine_rdata = engine_memory.exists(cmd_addr) ? engine_memory[cmd_addr] : ~cmd_addr;
          end
        end
        if (!cmd_write) begin
          executed_rdata[cmd_addr] = engine_rdata;
        end
        engine_busy = 1'b1;
        engine_delay = $urandom_range(engine_latency_min, engine_latency_max);
      end else if (engine_busy) begin
        engine_delay--;
        if (engine_delay <= 0) begin
          engine_busy = 1'b0;
          rsp_valid <= 1'b1;
          rsp_status <= engine_status;
          rsp_rdata <= engine_rdata;
        end
      end
      cmd_ready <= !engine_busy && ($urandom_range(0, 99) < 60);
    end
  end

  // hold the command fields while the engine has not taken them
  logic held_valid = 1'b0;
  logic [64:0] held_fields;
  always @(posedge clk) begin
    if (held_valid && cmd_valid && {cmd_write, cmd_addr, cmd_wdata} != held_fields) begin
      fail("command fields changed before cmd_ready");
    end
    held_valid <= cmd_valid && !cmd_ready;
    held_fields <= {cmd_write, cmd_addr, cmd_wdata};
  end

  // ------------------------------------------------------------------
  // reset controls and measurements
  task automatic ring_cycles(input int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int owed();
    int count = 0;
    foreach (pending[tag]) begin
      if (!pending[tag].droppable) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((send_queue.size() > 0 || current != null || owed() > 0 || forward_expect.size() > 0) && waited < limit) begin
      @(posedge mgmt_clk);
      waited++;
    end
    ring_cycles(200);
    foreach (pending[tag]) begin
      if (pending[tag].droppable) begin
        pending[tag].dropped = 1'b1;
        pending.delete(tag);
      end
    end
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles: queue %0d, pending %0d, forwards %0d", limit,
                     send_queue.size(), pending.size(), forward_expect.size()));
      pending.delete();
      forward_expect.delete();
      send_queue.delete();
    end
    ring_cycles(10);
  endtask

  bit measuring = 1'b1;
  int measure_ring_quiet = 0;
  int measure_ring_ready = 0;
  int measure_ring_crossing_ring = 0;
  int measure_ring_crossing_core = 0;
  int measure_core_quiet = 0;
  int measure_core_not_ready = 0;
  int measure_core_side = 0;
  int measure_core_ready = 0;
  int measure_core_crossing_ring = 0;

  // Pull the ring reset at a random point of the ring cycle, never on an
  // edge, so the bench and the synchronizer see the same samples.
  task automatic ring_reset(input int length);
    int count;
    @(posedge mgmt_clk);
    #($urandom_range(100, 2400));
    mgmt_rst_n = 1'b0;
    ring_fall_at = mcycle;
    count = 0;
    while (mgmt_in_ready || mgmt_out_valid) begin
      @(posedge mgmt_clk);
      count++;
    end
    if (measuring && count > measure_ring_quiet) measure_ring_quiet = count;
    ring_cycles(length);
    #($urandom_range(100, 2400));
    mgmt_rst_n = 1'b1;
    ring_rise_at = mcycle;
    fork
      begin
        int ready_cycles = 0;
        while (!mgmt_in_ready) begin
          @(posedge mgmt_clk);
          ready_cycles++;
        end
        if (measuring && ready_cycles > measure_ring_ready) measure_ring_ready = ready_cycles;
      end
      begin
        int ring_cycles_seen = 0;
        while (!u_mgmt.ring_side_rst_n) begin
          @(posedge mgmt_clk);
          ring_cycles_seen++;
        end
        if (measuring && ring_cycles_seen > measure_ring_crossing_ring) measure_ring_crossing_ring = ring_cycles_seen;
      end
      begin
        int core_cycles_seen = 0;
        @(posedge clk);
        while (!u_mgmt.core_side_rst_n) begin
          @(posedge clk);
          core_cycles_seen++;
        end
        if (measuring && core_cycles_seen > measure_ring_crossing_core) measure_ring_crossing_core = core_cycles_seen;
      end
    join
  endtask

  // pull the core reset, synchronous to clk as the top delivers it
  task automatic core_reset(input int length);
    int count;
    @(posedge clk);
    core_rst_n <= 1'b0;
    core_fall_at = mcycle;
    drop_pending(1'b0);
    fork
      begin
        int quiet = 0;
        @(posedge clk);
        while (cmd_valid || u_mgmt.core_side_rst_n) begin
          @(posedge clk);
          quiet++;
        end
        if (measuring && quiet > measure_core_quiet) measure_core_quiet = quiet;
      end
      begin
        int not_ready = 0;
        @(posedge mgmt_clk);
        while (u_mgmt.ring_side_rst_n) begin
          @(posedge mgmt_clk);
          not_ready++;
        end
        if (measuring && not_ready > measure_core_not_ready) measure_core_not_ready = not_ready;
      end
    join
    core_cycles(length);
    core_rst_n <= 1'b1;
    core_rise_at = mcycle;
    fork
      begin
        count = 0;
        @(posedge clk);
        while (!u_mgmt.core_side_rst_n) begin
          @(posedge clk);
          count++;
        end
        if (measuring && count > measure_core_side) measure_core_side = count;
      end
      begin
        int ring_count = 0;
        @(posedge mgmt_clk);
        while (!u_mgmt.ring_side_rst_n) begin
          @(posedge mgmt_clk);
          ring_count++;
        end
        if (measuring && ring_count > measure_core_crossing_ring) measure_core_crossing_ring = ring_count;
      end
    join
  endtask

  // wait for the node to take a whole command
  task automatic wait_taken(input packet_t p);
    int waited = 0;
    while (!pending.exists(p.tag) && !p.answered && waited < 5000) begin
      @(posedge mgmt_clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail($sformatf("tag %0d never taken", p.tag));
    end
  endtask

  // wait for the engine to take a command
  task automatic wait_engine_busy();
    while (!engine_busy) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // test sequence
  packet_t p;
  int refused;
  packet_t write_packet;
  packet_t read_packet;

  initial begin
    $display("pbm_mgmt_tb: start");
    ring_cycles(20);
    mgmt_rst_n = 1'b1;
    ring_rise_at = mcycle;
    core_cycles(10);
    core_rst_n <= 1'b1;
    core_rise_at = mcycle;
    ring_cycles(40);

    // write then read back
    $display("pbm_mgmt_tb: writes and reads");
    write_packet = good_command(1'b1);
    send_queue.push_back(write_packet);
    read_packet = command(4'd1, 2, 1'b0);
    read_packet.address = write_packet.address;
    read_packet.words[1] = write_packet.address;
    send_queue.push_back(read_packet);
    wait_idle(2000);
    if (!read_packet.answered || !write_packet.answered) begin
      fail("write or read not answered");
    end
    if (executed_rdata[write_packet.address] != write_packet.words[2]) begin
      fail("read did not return the written word");
    end
    for (int i = 0; i < 20; i++) begin
      send_queue.push_back(good_command($urandom_range(0, 1)));
    end
    wait_idle(4000);

    // bad commands are answered by the node alone
    $display("pbm_mgmt_tb: bad opcode and length");
    begin
      int commands_before = engine_commands;
      send_queue.push_back(command(4'd3, 3, 1'b0));
      send_queue.push_back(command(4'd0, 2, 1'b0));
      send_queue.push_back(command(4'd15, 1, 1'b0));
      send_queue.push_back(command(4'd1, 1, 1'b0));
      send_queue.push_back(command(4'd1, 3, 1'b0));
      send_queue.push_back(command(4'd2, 2, 1'b0));
      send_queue.push_back(command(4'd2, 4, 1'b0));
      send_queue.push_back(command(4'd2, 7, 1'b0));
      wait_idle(2000);
      if (engine_commands != commands_before) begin
        fail("a bad command reached the core");
      end
      send_queue.push_back(command(4'd1, 2, 1'b1));
      send_queue.push_back(command(4'd2, 3, 1'b1));
      wait_idle(2000);
    end

    // forwarding interleaved with commands, with a slow core now and then
    $display("pbm_mgmt_tb: forwarding mixed with commands");
    for (int i = 0; i < 400; i++) begin
      send_queue.push_back(random_packet());
    end
    engine_latency_max = 40;
    out_ready_percent = 60;
    wait_idle(60000);
    engine_latency_max = 12;
    out_ready_percent = 80;

    // core reset alone while the core holds a command
    $display("pbm_mgmt_tb: core reset in mid-command");
    for (int round = 0; round < 6; round++) begin
      engine_latency_min = 30;
      engine_latency_max = 40;
      p = good_command(1'b0);
      send_queue.push_back(p);
      for (int i = 0; i < 8; i++) begin
        send_queue.push_back(forward_packet());
      end
      wait_engine_busy();
      core_cycles($urandom_range(0, 20));
      engine_latency_min = 1;
      engine_latency_max = 12;
      refused = status_seen[STATUS_NOT_READY];
      fork
        core_reset(150 + $urandom_range(0, 30));
        begin
          ring_cycles(10);
          send_queue.push_front(good_command(1'b1));
          for (int i = 0; i < 12; i++) begin
            send_queue.push_back(random_packet());
          end
        end
      join
      if (status_seen[STATUS_NOT_READY] == refused) begin
        fail("no command refused during the core reset");
      end
      // access in the first ring cycle after the core reset
      send_queue.push_back(good_command($urandom_range(0, 1)));
      ring_cycles(32);
      for (int i = 0; i < 10; i++) begin
        send_queue.push_back(random_packet());
      end
      wait_idle(20000);
      if (!p.answered) begin
        fail($sformatf("tag %0d in the core at a core reset never answered", p.tag));
      end else if (p.status != STATUS_NOT_READY) begin
        fail($sformatf("tag %0d in the core at a core reset answered with status %0d", p.tag, p.status));
      end
    end

    // ring reset alone with half a command taken
    $display("pbm_mgmt_tb: ring reset in mid-command");
    for (int round = 0; round < 6; round++) begin
      send_queue.push_back(forward_packet());
      p = good_command(1'b1);
      p.stall_at = 1 + round % 2;
      send_queue.push_back(p);
      ring_cycles(60);
      ring_reset(5 + $urandom_range(0, 10));
      if (!p.partial) begin
        fail("stalled command was not cut");
      end
      // access in the first ring cycle after the reset
      send_queue.push_back(good_command(1'b0));
      ring_cycles(32);
      for (int i = 0; i < 10; i++) begin
        send_queue.push_back(random_packet());
      end
      wait_idle(20000);
      if (executed.exists(key(p))) begin
        fail("half a command was executed");
      end
    end

    // ring reset while an answer is half sent
    $display("pbm_mgmt_tb: ring reset in mid-answer");
    for (int round = 0; round < 6; round++) begin
      p = good_command(1'b0);
      send_queue.push_back(p);
      while (!(mgmt_out_valid && mgmt_out_ready && mgmt_out_data[31] && mgmt_out_data[15:8] == p.tag)) begin
        @(posedge mgmt_clk);
      end
      out_ready_percent = 0;
      ring_cycles(round);
      ring_reset(4 + round);
      out_ready_percent = 80;
      if (p.answered) begin
        fail("cut answer completed");
      end
      ring_cycles(32);
      send_queue.push_back(good_command(1'b0));
      wait_idle(5000);
    end

    // ring reset while the core holds a command; its late answer is dropped
    $display("pbm_mgmt_tb: ring reset with a command in the core");
    for (int round = 0; round < 6; round++) begin
      engine_latency_min = 60;
      engine_latency_max = 80;
      p = good_command(1'b0);
      send_queue.push_back(p);
      wait_engine_busy();
      engine_latency_min = 1;
      engine_latency_max = 12;
      ring_reset(3 + round);
      send_queue.push_back(good_command(1'b0));
      ring_cycles(32);
      for (int i = 0; i < 6; i++) begin
        send_queue.push_back(good_command($urandom_range(0, 1)));
      end
      wait_idle(20000);
    end

    // short core resets while the node waits for an answer
    $display("pbm_mgmt_tb: short core resets with a command in the core");
    for (int round = 0; round < 10; round++) begin
      engine_latency_min = 20;
      engine_latency_max = 30;
      p = good_command(1'b0);
      send_queue.push_back(p);
      wait_engine_busy();
      core_cycles($urandom_range(0, 10));
      engine_latency_min = 1;
      engine_latency_max = 12;
      core_reset($urandom_range(1, 3));
      ring_cycles(32);
      for (int i = 0; i < 4; i++) begin
        send_queue.push_back(good_command($urandom_range(0, 1)));
      end
      wait_idle(20000);
    end

    // core reset while an answer stands at each word position on mgmt_out
    $display("pbm_mgmt_tb: core reset at each word of an answer");
    for (int position = 0; position <= 3; position++) begin
      for (int round = 0; round < 4; round++) begin
        int waited;
        p = good_command(round % 2);
        hold_tag = p.tag;
        hold_words = position;
        answer_words_out = 0;
        hold_on = 1'b1;
        send_queue.push_back(p);
        for (int i = 0; i < 3; i++) begin
          send_queue.push_back(forward_packet());
        end
        waited = 0;
        while (!(position == 0 ? u_mgmt.u_node.slot == 2'd3 : answer_words_out >= position) && waited < 2000) begin
          @(posedge mgmt_clk);
          waited++;
        end
        if (waited >= 2000) begin
          fail($sformatf("answer of tag %0d never reached word %0d", p.tag, position));
        end
        ring_cycles(round);
        fork
          core_reset(5 + $urandom_range(0, 50));
          begin
            ring_cycles(6 + 2 * round);
            hold_on = 1'b0;
          end
          begin
            ring_cycles(2);
            send_queue.push_back(good_command(1'b0));
          end
        join
        wait_idle(5000);
        hold_on = 1'b0;
        if (!p.answered) begin
          fail($sformatf("answer of tag %0d cut at word %0d by a core reset", p.tag, position));
        end else if (position > 0 && p.status != p.normal) begin
          fail($sformatf("answer of tag %0d changed to status %0d after its first word", p.tag, p.status));
        end
      end
    end

    // core reset at every ring cycle of a command's life
    $display("pbm_mgmt_tb: core reset swept over a command in flight");
    out_ready_percent = 50;
    for (int offset = 0; offset < 256; offset++) begin
      if (offset % 64 == 0 && reset_at_state[2] != 0 && reset_at_state[3] != 0 && reset_at_state[4] != 0
          && reset_at_state[5] != 0) begin
        break;
      end
      p = good_command(offset % 2);
      send_queue.push_back(p);
      send_queue.push_back(forward_packet());
      send_queue.push_back(good_command(1'b1));
      wait_taken(p);
      ring_cycles(offset % 64 / 2);
      if (offset % 2 == 1) begin
        #($urandom_range(100, 1200));
      end
      core_reset($urandom_range(1, 40));
      wait_idle(5000);
      if (!p.answered) begin
        fail($sformatf("tag %0d lost to a core reset %0d ring cycles after it was taken", p.tag, offset % 64 / 2));
      end
    end
    out_ready_percent = 80;
    $display("pbm_mgmt_tb: core reset reached the node with the slot free %0d, issuing %0d, waiting %0d, answering at word 0 %0d, 1 %0d, 2 %0d",
             reset_at_state[0], reset_at_state[1], reset_at_state[2], reset_at_state[3], reset_at_state[4], reset_at_state[5]);
    if (reset_at_state[2] == 0 || reset_at_state[3] == 0 || reset_at_state[4] == 0 || reset_at_state[5] == 0) begin
      fail("a node state was never hit by a core reset");
    end

    // random resets of either side under traffic
    $display("pbm_mgmt_tb: random resets under traffic");
    measuring = 1'b0;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 30; i++) begin
        send_queue.push_back(random_packet());
      end
      ring_cycles($urandom_range(5, 60));
      case ($urandom_range(0, 2))
        0: ring_reset($urandom_range(1, 20));
        1: core_reset($urandom_range(1, 60));
        default: begin
          fork
            ring_reset($urandom_range(1, 20));
            begin
              core_cycles($urandom_range(0, 10));
              core_reset($urandom_range(1, 60));
            end
          join
        end
      endcase
      send_queue.push_back(good_command($urandom_range(0, 1)));
      ring_cycles(40);
      for (int i = 0; i < 10; i++) begin
        send_queue.push_back(random_packet());
      end
      wait_idle(40000);
    end

    // every command ends executed once if done, never if refused or cut
    foreach (commands[i]) begin
      int count;
      count = executed.exists(key(commands[i])) ? executed[key(commands[i])] : 0;
      if (commands[i].partial && count != 0) begin
        fail($sformatf("cut command tag %0d executed", commands[i].tag));
      end
      if (commands[i].answered && commands[i].status inside {STATUS_DONE, STATUS_BAD_ADDRESS} && count != 1) begin
        fail($sformatf("tag %0d executed %0d times", commands[i].tag, count));
      end
      if (commands[i].answered && commands[i].status == STATUS_BAD_COMMAND && count != 0) begin
        fail($sformatf("bad command tag %0d executed", commands[i].tag));
      end
      if (commands[i].answered && commands[i].status == STATUS_NOT_READY && count != 0 && !commands[i].core_reset_hit) begin
        fail($sformatf("refused tag %0d executed", commands[i].tag));
      end
      if (!commands[i].answered && !commands[i].partial && !commands[i].dropped && !commands[i].droppable) begin
        fail($sformatf("tag %0d never answered", commands[i].tag));
      end
      if (count > 1) begin
        fail($sformatf("tag %0d executed %0d times", commands[i].tag, count));
      end
    end

    // the engine never sees a command that was not sent
    begin
      int sent[logic [32:0]];
      foreach (commands[i]) begin
        sent[key(commands[i])] = 1;
      end
      foreach (executed[k]) begin
        if (!sent.exists(k)) begin
          fail($sformatf("engine executed a command never sent, address %h", k[31:0]));
        end
      end
    end

    $display("pbm_mgmt_tb: %0d commands, %0d answered (done %0d, not ready %0d, bad command %0d, bad address %0d), %0d forwarded",
             commands.size(), answered, status_seen[0], status_seen[1], status_seen[2], status_seen[3], forwarded);
    $display("FIGURE ring_reset_ports_quiet_mgmt_cycles %0d", measure_ring_quiet);
    $display("FIGURE ring_reset_in_ready_mgmt_cycles %0d", measure_ring_ready);
    $display("FIGURE ring_reset_crossing_ring_side_mgmt_cycles %0d", measure_ring_crossing_ring);
    $display("FIGURE ring_reset_crossing_core_side_clk_cycles %0d", measure_ring_crossing_core);
    $display("FIGURE core_reset_core_side_quiet_clk_cycles %0d", measure_core_quiet);
    $display("FIGURE core_reset_not_ready_mgmt_cycles %0d", measure_core_not_ready);
    $display("FIGURE core_release_core_side_clk_cycles %0d", measure_core_side);
    $display("FIGURE core_release_ring_side_mgmt_cycles %0d", measure_core_crossing_ring);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2_000_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
