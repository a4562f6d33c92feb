// Tally partition unit testbench
`timescale 1ns / 1ps
module pbm_tally_tb;
  import pbm_pkg::*;

  localparam int QUEUES = 512;
  localparam int PORTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Stimulus
  logic adm_valid = 1'b0;
  logic [QW-1:0] adm_queue = '0;
  logic [PW-1:0] adm_port = '0;
  logic [LW-1:0] adm_cells = '0;
  logic [FW-1:0] free_cells = '0;
  logic txq0_valid = 1'b0;
  logic [QW-1:0] txq0_queue = '0;
  logic txq1_valid = 1'b0;
  logic [QW-1:0] txq1_queue = '0;
  logic drop_valid = 1'b0;
  logic [QW-1:0] drop_queue = '0;
  logic [LW-1:0] drop_cells = '0;
  logic link_valid = 1'b0;
  logic [PW-1:0] link_port = '0;
  logic [BANKS-1:0] freed_valid = '0;
  logic [BANKS*PW-1:0] freed_port = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  // Responses
  logic verdict_valid;
  logic verdict_admit;
  logic adm_open;
  logic pending_full;
  logic drop_credit;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [TALLY_CHAINS-1:0] scan_out;

  pbm_tally dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .adm_valid(adm_valid),
    .adm_queue(adm_queue),
    .adm_port(adm_port),
    .adm_cells(adm_cells),
    .verdict_valid(verdict_valid),
    .verdict_admit(verdict_admit),
    .adm_open(adm_open),
    .free_cells(free_cells),
    .txq0_valid(txq0_valid),
    .txq0_queue(txq0_queue),
    .txq1_valid(txq1_valid),
    .txq1_queue(txq1_queue),
    .pending_full(pending_full),
    .drop_valid(drop_valid),
    .drop_queue(drop_queue),
    .drop_cells(drop_cells),
    .drop_credit(drop_credit),
    .link_valid(link_valid),
    .link_port(link_port),
    .freed_valid(freed_valid),
    .freed_port(freed_port),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // Reference state
  int ref_count [QUEUES];
  int ref_watermark [QUEUES];
  longint ref_drops [QUEUES];
  int ref_port [PORTS];
  int ref_shift [8];
  int ref_limit;
  int guard_until [QUEUES];
  int expect_admit [$];
  int expect_cycle [$];
  int expect_queue [$];
  int expect_cells [$];
  bit loose = 1'b0;
  int written_expect [8][$];
  bit open_log [int];
  bit full_log [int];
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int verdicts = 0;
  int admits = 0;
  int credits = 4;
  bit verdict_log [$];
  int credit_pulses = 0;
  logic cfg_seen = 1'b0;
  logic [31:0] cfg_seen_data = '0;

  function automatic int macro_of(int queue);
    return (queue & 7) ^ ((queue >> 3) & 7) ^ ((queue >> 6) & 7);
  endfunction

  function automatic int queue_at(int macro, int row);
    return (row << 3) | ((macro ^ (row & 7) ^ ((row >> 3) & 7)) & 7);
  endfunction

  task automatic fail(string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  task automatic expect_equal(string what, longint seen, longint want);
    checks++;
    if (seen != want) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, want));
    end
  endtask

  // Apply this cycle's stimulus to the reference, in the tally's order
  bit trace = 1'b0;

  task automatic model_cycle();
    int threshold;
    bit admit;
    if (link_valid || freed_valid != 0) begin
      int delta [PORTS];
      for (int p = 0; p < PORTS; p++) delta[p] = 0;
      if (link_valid) delta[link_port] += 1;
      for (int b = 0; b < BANKS; b++) begin
        if (freed_valid[b]) delta[freed_port[b*PW +: PW]] -= 1;
      end
      for (int p = 0; p < PORTS; p++) begin
        ref_port[p] = ref_port[p] + delta[p];
        if (ref_port[p] < 0) ref_port[p] = 0;
      end
    end
    if (adm_valid && loose) begin
      // either outcome is allowed; the verdict updates the reference
      expect_admit.push_back(2);
      expect_cycle.push_back(cycle);
      written_expect[macro_of(int'(adm_queue))].push_back(-1);
      expect_queue.push_back(int'(adm_queue));
      expect_cells.push_back(int'(adm_cells));
    end else if (adm_valid) begin
      threshold = int'(free_cells) >> ref_shift[adm_queue & 7];
      admit = (ref_count[adm_queue] < threshold) && (ref_port[adm_port] < ref_limit);
      if (admit) begin
        ref_count[adm_queue] += int'(adm_cells);
        if (ref_count[adm_queue] > ref_watermark[adm_queue]) ref_watermark[adm_queue] = ref_count[adm_queue];
      end else begin
        ref_drops[adm_queue] += 1;
      end
      if (trace) $display("  cycle %0d request q%0d m%0d row%0d port%0d cells%0d count %0d port %0d thr %0d admit %0d", cycle, adm_queue, macro_of(int'(adm_queue)), adm_queue >> 3, adm_port, adm_cells, ref_count[adm_queue], ref_port[adm_port], threshold, admit);
      expect_admit.push_back(int'(admit));
      expect_cycle.push_back(cycle);
      written_expect[macro_of(int'(adm_queue))].push_back(ref_count[adm_queue]);
      expect_queue.push_back(int'(adm_queue));
      expect_cells.push_back(int'(adm_cells));
    end
    if (txq0_valid && ref_count[txq0_queue] > 0) ref_count[txq0_queue] -= 1;
    if (txq1_valid && ref_count[txq1_queue] > 0) ref_count[txq1_queue] -= 1;
    if (trace && txq0_valid) $display("  cycle %0d txq0 q%0d", cycle, txq0_queue);
    if (trace && txq1_valid) $display("  cycle %0d txq1 q%0d", cycle, txq1_queue);
    if (trace && drop_valid) $display("  cycle %0d late drop q%0d cells %0d", cycle, drop_queue, drop_cells);
    if (drop_valid) begin
      ref_count[drop_queue] -= int'(drop_cells);
      if (ref_count[drop_queue] < 0) ref_count[drop_queue] = 0;
      ref_drops[drop_queue] += 1;
      guard_until[drop_queue] = cycle + 12;
      credits--;
    end
  endtask

  // Present one cycle of stimulus and clear the pulses
  task automatic tick();
    open_log[cycle] = adm_open;
    full_log[cycle] = pending_full;
    model_cycle();
    @(posedge clk);
    #0.1;
    cycle++;
    adm_valid = 1'b0;
    txq0_valid = 1'b0;
    txq1_valid = 1'b0;
    drop_valid = 1'b0;
    link_valid = 1'b0;
    freed_valid = '0;
    cfg_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // Check every verdict against the reference, in order
  always @(posedge clk) begin
    if (verdict_valid) begin
      verdicts++;
      if (expect_admit.size() == 0) begin
        fail("verdict without a request");
      end else begin
        int want;
        int sent;
        int queue;
        int cells;
        want = expect_admit.pop_front();
        sent = expect_cycle.pop_front();
        queue = expect_queue.pop_front();
        cells = expect_cells.pop_front();
        checks++;
        if (want == 2 && verdict_admit) begin
          ref_count[queue] += cells;
        end else if (want == 2) begin
          ref_drops[queue] += 1;
        end else if (verdict_admit != want[0]) begin
          fail($sformatf("verdict %0d for the request of cycle %0d, expected %0d", verdict_admit, sent, want));
          if (trace) $display("  trace: see the request log above");
        end
        if (cycle - sent != 5) begin
          fail($sformatf("verdict latency %0d edges", cycle - sent));
        end
        if (verdict_admit) admits++;
        verdict_log.push_back(verdict_admit);
      end
    end
    if (drop_credit) begin
      credit_pulses++;
      credits++;
    end
    if (cfg_rvalid) begin
      cfg_seen <= 1'b1;
      cfg_seen_data <= cfg_rdata;
    end
  end

  // One configuration access, waiting for its answer
  task automatic cfg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output int waited);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_seen = 1'b0;
    waited = 0;
    tick();
    while (!cfg_seen) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail($sformatf("no answer to the access at 0x%04x", addr));
        break;
      end
    end
    rdata = cfg_seen_data;
  endtask

  task automatic reg_write(int offset, logic [31:0] value);
    logic [31:0] rdata;
    int waited;
    cfg_access(1'b1, 16'h8000 | 16'(offset), value, rdata, waited);
    expect_equal($sformatf("write answer of register 0x%02x", offset), rdata, 0);
  endtask

  task automatic reg_read(int offset, output logic [31:0] rdata);
    int waited;
    cfg_access(1'b0, 16'h8000 | 16'(offset), '0, rdata, waited);
  endtask

  task automatic queue_read(int queue, int field, output logic [31:0] rdata);
    int waited;
    cfg_access(1'b0, 16'(queue * 4 + field), '0, rdata, waited);
  endtask

  task automatic queue_write(int queue, int field, logic [31:0] value);
    logic [31:0] rdata;
    int waited;
    cfg_access(1'b1, 16'(queue * 4 + field), value, rdata, waited);
  endtask

  // Compare a queue's fields with the reference
  task automatic check_queue(int queue);
    logic [31:0] value;
    queue_read(queue, 0, value);
    expect_equal($sformatf("COUNT[%0d]", queue), value, ref_count[queue]);
    queue_read(queue, 1, value);
    expect_equal($sformatf("WATERMARK[%0d]", queue), value, ref_watermark[queue]);
    queue_read(queue, 2, value);
    expect_equal($sformatf("DROPS[%0d]", queue), value, ref_drops[queue]);
    queue_read(queue, 3, value);
    expect_equal($sformatf("PENDING[%0d]", queue), value, 0);
  endtask

  task automatic admit_request(int queue, int port, int cells);
    adm_valid = 1'b1;
    adm_queue = QW'(queue);
    adm_port = PW'(port);
    adm_cells = LW'(cells);
  endtask

  task automatic set_shift(int class_index, int value);
    reg_write(class_index, value);
    ref_shift[class_index] = value;
  endtask

  task automatic set_limit(int value);
    reg_write(8, value);
    ref_limit = value;
  endtask

  // Flip bits of a macro row to plant a parity error
  int corrupt_macro = 0;
  int corrupt_row = 0;
  logic [63:0] corrupt_mask = '0;
  event corrupt;

  for (genvar m = 0; m < 8; m++) begin : g_poke
    initial begin
      for (int r = 0; r < 64; r++) begin
        dut.g_macro[m].u_sram.u_macro.mem[r] = '1;
      end
    end
    always @(corrupt) begin
      if (corrupt_macro == m) begin
        dut.g_macro[m].u_sram.u_macro.mem[corrupt_row] = dut.g_macro[m].u_sram.u_macro.mem[corrupt_row] ^ corrupt_mask;
      end
    end
  end

  // Count the forward paths taken, to show what the runs covered
  int alt_used = 0;
  int side_drains = 0;
  int side_taken = 0;
  int pending_peak [8];
  int follow [8];
  int from_c [8];
  int from_w [8];
  int from_h [8];

  for (genvar m = 0; m < 8; m++) begin : g_cover
    initial begin
      pending_peak[m] = 0;
      follow[m] = 0;
      from_c[m] = 0;
      from_w[m] = 0;
      from_h[m] = 0;
    end
    always @(posedge clk) begin
      if (dut.g_macro[m].u_lane.a_valid && dut.g_macro[m].u_lane.a_follow) follow[m]++;
      if (dut.g_macro[m].u_lane.c_valid && dut.g_macro[m].u_lane.c_follow_admit && dut.g_macro[m].u_lane.admitted) alt_used++;
      if (dut.g_macro[m].u_lane.r_valid && dut.g_macro[m].u_lane.r_from_c) from_c[m]++;
      if (dut.g_macro[m].u_lane.r_valid && dut.g_macro[m].u_lane.r_from_w) from_w[m]++;
      if (dut.g_macro[m].u_lane.r_valid && dut.g_macro[m].u_lane.r_from_h) from_h[m]++;
      for (int r = 0; r < 64; r++) begin
        if (int'(dut.g_macro[m].u_lane.pending[r]) > pending_peak[m]) pending_peak[m] = int'(dut.g_macro[m].u_lane.pending[r]);
      end
    end

    // Check that a side drain's write displaces only a write that the next
    // operation repeats, and that a taken-over pending count fits 5 bits
    always @(posedge clk) begin
      if (dut.g_macro[m].u_lane.side_issue) side_drains++;
      if (dut.g_macro[m].u_lane.s1_taken || dut.g_macro[m].u_lane.s2_taken || dut.g_macro[m].u_lane.s3_taken) side_taken++;
      if (dut.g_macro[m].u_lane.side_write && dut.g_macro[m].u_lane.w_valid) begin
        checks++;
        if (!(dut.g_macro[m].u_lane.c_valid && dut.g_macro[m].u_lane.c_row == dut.g_macro[m].u_lane.w_row)) begin
          fail($sformatf("macro %0d: side drain of row %0d displaces the write of row %0d", m,
                         dut.g_macro[m].u_lane.s3_row, dut.g_macro[m].u_lane.w_row));
        end
      end
      // a side drain starts on a row with nothing in flight, and its count
      // rides in the register of an admission that follows the one ahead
      if (dut.g_macro[m].u_lane.side_issue) begin
        logic [5:0] row;
        row = dut.g_macro[m].u_lane.side_row;
        checks++;
        if ((dut.g_macro[m].u_lane.r_valid && dut.g_macro[m].u_lane.r_row == row)
            || (dut.g_macro[m].u_lane.a_valid && dut.g_macro[m].u_lane.a_row == row)
            || (dut.g_macro[m].u_lane.c_valid && dut.g_macro[m].u_lane.c_row == row)
            || (dut.g_macro[m].u_lane.w_valid && dut.g_macro[m].u_lane.w_row == row)
            || (dut.g_macro[m].u_lane.s1_valid && dut.g_macro[m].u_lane.s1_row == row)
            || (dut.g_macro[m].u_lane.s2_valid && dut.g_macro[m].u_lane.s2_row == row)
            || (dut.g_macro[m].u_lane.s3_valid && dut.g_macro[m].u_lane.s3_row == row)) begin
          fail($sformatf("macro %0d: side drain starts on row %0d with an update in flight", m, row));
        end
      end
      if (dut.g_macro[m].u_lane.s1_valid) begin
        checks++;
        if (!(dut.g_macro[m].u_lane.r_valid && dut.g_macro[m].u_lane.r_follow)) begin
          fail($sformatf("macro %0d: side drain beside an operation that reads its own row", m));
        end
      end
      if (dut.g_macro[m].u_lane.r_valid) begin
        if (int'(dut.g_macro[m].u_lane.r_pending) + int'(dut.g_macro[m].u_lane.r_taken) > 31) begin
          fail($sformatf("macro %0d: pending count %0d wraps", m,
                         int'(dut.g_macro[m].u_lane.r_pending) + int'(dut.g_macro[m].u_lane.r_taken)));
        end
      end
    end

    // Check the count that each admission writes, which must include the
    // outcome of every earlier admission to its queue
    always @(posedge clk) begin
      if (dut.g_macro[m].u_lane.w_valid && dut.g_macro[m].u_lane.w_admit) begin
        int want;
        checks++;
        if (written_expect[m].size() == 0) begin
          fail($sformatf("macro %0d writes an admission that was never requested", m));
        end else begin
          want = written_expect[m].pop_front();
          if (want >= 0 && int'(dut.g_macro[m].u_lane.w_word[13:0]) != want) begin
            fail($sformatf("macro %0d row %0d: admission writes count %0d, expected %0d", m,
                           dut.g_macro[m].u_lane.w_row, dut.g_macro[m].u_lane.w_word[13:0], want));
          end
        end
      end
    end
  end

  // Quiet cycles so that every drain and late drop has landed
  task automatic settle();
    idle(24);
  endtask

  // Tests
  task automatic test_reset_clear();
    int edges;
    logic [31:0] value;
    $display("test reset_clear");
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    edges = 0;
    while (!adm_open && edges < 200) begin
      @(posedge clk);
      #0.1;
      edges++;
      cycle++;
    end
    $display("  adm_open rose %0d edges after the edge that raised rst_n", edges);
    expect_equal("clear length in edges", edges, 65);
    for (int q = 0; q < QUEUES; q += 37) begin
      queue_read(q, 0, value);
      expect_equal($sformatf("COUNT[%0d] after clear", q), value, 0);
      queue_read(q, 2, value);
      expect_equal($sformatf("DROPS[%0d] after clear", q), value, 0);
    end
    reg_read(9, value);
    expect_equal("PARITY_ERRORS after clear", value, 0);
    reg_read(0, value);
    expect_equal("SHIFT[0] reset value", value, 1);
    reg_read(8, value);
    expect_equal("PORT_LIMIT reset value", value, 16383);
  endtask

  task automatic test_threshold();
    int q;
    logic [31:0] value;
    $display("test threshold");
    q = 37;
    free_cells = FW'(200);
    idle(4);
    admit_request(q, 1, 63);
    tick();
    admit_request(q, 1, 29);
    tick();
    settle();
    admit_request(q, 2, 10);
    tick();
    admit_request(q, 2, 10);
    tick();
    settle();
    expect_equal("count after two requests at the threshold", ref_count[q], 102);
    queue_read(q, 0, value);
    expect_equal("COUNT at the threshold", value, 102);
    queue_read(q, 1, value);
    expect_equal("WATERMARK at the threshold", value, 102);
    queue_read(q, 2, value);
    expect_equal("DROPS at the threshold", value, 1);
  endtask

  // Admissions, transmit decrements and drains of one queue at gaps 0 to 4
  task automatic test_gaps();
    int q;
    $display("test gaps");
    free_cells = FW'(200);
    q = queue_at(3, 21);
    for (int gap = 0; gap < 5; gap++) begin
      for (int offset = -1; offset <= gap + 1; offset++) begin
        for (int burst = 2; burst <= 4; burst++) begin
          // bring the count just under the threshold of 100
          while (ref_count[q] > 96) begin
            txq0_valid = 1'b1;
            txq0_queue = QW'(q);
            txq1_valid = 1'b1;
            txq1_queue = QW'(q);
            tick();
          end
          settle();
          while (ref_count[q] < 90) begin
            admit_request(q, 3, 90 - ref_count[q] > 63 ? 63 : 90 - ref_count[q]);
            tick();
          end
          settle();
          for (int step = 0; step <= burst * (gap + 1) + 2; step++) begin
            if (step % (gap + 1) == 0 && step / (gap + 1) < burst) begin
              admit_request(q, 3, 3 + step % 5);
            end
            if (step == offset + gap + 1) begin
              txq0_valid = 1'b1;
              txq0_queue = QW'(q);
            end
            if (step == offset + 2) begin
              txq1_valid = 1'b1;
              txq1_queue = QW'(q);
            end
            tick();
          end
        end
      end
    end
    settle();
    check_queue(q);
  endtask

  task automatic test_late_drops();
    int q;
    int pulses;
    logic [31:0] value;
    $display("test late_drops");
    free_cells = FW'(4000);
    q = 300;
    admit_request(q, 4, 50);
    tick();
    settle();
    pulses = credit_pulses;
    drop_valid = 1'b1;
    drop_queue = QW'(q);
    drop_cells = LW'(20);
    tick();
    drop_valid = 1'b1;
    drop_queue = QW'(q + 8);
    drop_cells = LW'(5);
    tick();
    settle();
    queue_read(q, 0, value);
    expect_equal("COUNT after a late drop", value, 30);
    queue_read(q, 2, value);
    expect_equal("DROPS after a late drop", value, 1);
    // four back to back, the last ones below zero
    for (int i = 0; i < 4; i++) begin
      drop_valid = 1'b1;
      drop_queue = QW'(q);
      drop_cells = LW'(9);
      tick();
    end
    settle();
    expect_equal("credit pulses", credit_pulses - pulses, 6);
    expect_equal("credits held by the sender", credits, 4);
    check_queue(q);
    check_queue(q + 8);
  endtask

  // Hold one macro with admissions so that pending counts cannot drain
  task automatic test_pending_full();
    int q;
    int hog;
    int rose;
    int fell;
    $display("test pending_full");
    free_cells = FW'(4000);
    q = queue_at(6, 40);
    admit_request(q, 5, 60);
    tick();
    settle();
    rose = -1;
    for (int i = 0; i < 16; i++) begin
      hog = queue_at(6, i);
      admit_request(hog, 5, 1);
      // stop at 28 decrements, as the top would, to stay within 5 bits
      if (i < 14) begin
        txq0_valid = 1'b1;
        txq0_queue = QW'(q);
        txq1_valid = 1'b1;
        txq1_queue = QW'(q);
      end
      tick();
      if (pending_full && rose < 0) rose = i;
    end
    $display("  pending_full high after %0d cycles of two decrements", rose);
    expect_equal("pending_full rise", rose, 9);
    fell = -1;
    for (int i = 0; i < 8; i++) begin
      tick();
      if (!pending_full && fell < 0) fell = i;
    end
    checks++;
    if (fell < 0) fail("pending_full stays high after the drain");
    settle();
    check_queue(q);
  endtask

  // Both transmit ports on one queue with no other work, so that the drain
  // candidate is the only thing that drains and its row is the only one with
  // a pending count. Row 0 is also the row that an empty pick leaves in the
  // candidate register.
  task automatic test_lone_queue();
    int q;
    int tx_sent;
    int tx_held;
    int full;
    $display("test lone_queue");
    free_cells = FW'(4000);
    q = queue_at(2, 0);
    set_count(q, 900);
    settle();
    tx_sent = 0;
    tx_held = 0;
    full = 0;
    for (int t = 0; t < 400; t++) begin
      if (transmit_allowed()) begin
        txq0_valid = 1'b1;
        txq0_queue = QW'(q);
        txq1_valid = 1'b1;
        txq1_queue = QW'(q);
        tx_sent += 2;
      end else begin
        tx_held++;
      end
      if (pending_full) full++;
      tick();
    end
    $display("  %0d transmits in 400 cycles (%0.2f a cycle), held %0d cycles, pending_full %0d cycles",
             tx_sent, real'(tx_sent) / 400, tx_held, full);
    expect_equal("lone queue: transmits", tx_sent, 800);
    settle();
    check_queue(q);
  endtask

  // The top lowers ing_adm_ready and the transmit readies one edge after
  // adm_open falls or pending_full rises, so its requests stop two cycles later
  function automatic bit admission_allowed();
    return !open_log.exists(cycle - 2) || open_log[cycle - 2];
  endfunction

  function automatic bit transmit_allowed();
    return !full_log.exists(cycle - 2) || !full_log[cycle - 2];
  endfunction

  // Bring a queue's count to a value with transmit decrements or admissions
  task automatic set_count(int queue, int target);
    int previous;
    logic [FW-1:0] saved_free;
    while (ref_count[queue] > target) begin
      txq0_valid = 1'b1;
      txq0_queue = QW'(queue);
      if (ref_count[queue] - target > 1) begin
        txq1_valid = 1'b1;
        txq1_queue = QW'(queue);
      end
      tick();
    end
    // Lift the threshold so that the count can pass it
    saved_free = free_cells;
    if (ref_count[queue] < target) begin
      free_cells = '1;
      idle(4);
    end
    while (ref_count[queue] < target) begin
      previous = ref_count[queue];
      admit_request(queue, 11, target - previous > 63 ? 63 : target - previous);
      tick();
      if (ref_count[queue] == previous) begin
        fail($sformatf("count of queue %0d cannot reach %0d", queue, target));
        break;
      end
    end
    free_cells = saved_free;
    settle();
  endtask

  // Run one step pattern on a queue from a starting count and compare the
  // verdicts with the ones given. Each character is one cycle: r a request,
  // t a request with a transmit decrement of the queue, x a transmit
  // decrement alone, d a late drop of one cell, and . an idle cycle. A late
  // drop may or may not count for the requests of the next 16 cycles, so
  // after one the verdicts are taken as they come and only the count must
  // add up.
  task automatic pattern(string what, int queue, int start, int cells, string steps, string want);
    string seen;
    int first;
    logic [31:0] value;
    bit dropped;
    set_count(queue, start);
    queue_write(queue, 1, 0);
    ref_watermark[queue] = 0;
    first = verdict_log.size();
    dropped = 1'b0;
    for (int i = 0; i < steps.len(); i++) begin
      loose = dropped;
      if (steps[i] == "r" || steps[i] == "t") admit_request(queue, 12, cells);
      if (steps[i] == "t" || steps[i] == "x") begin
        txq0_valid = 1'b1;
        txq0_queue = QW'(queue);
      end
      if (steps[i] == "d") begin
        drop_valid = 1'b1;
        drop_queue = QW'(queue);
        drop_cells = LW'(1);
        dropped = 1'b1;
      end
      tick();
    end
    loose = 1'b0;
    settle();
    seen = "";
    for (int i = first; i < verdict_log.size(); i++) seen = {seen, verdict_log[i] ? "1" : "0"};
    $display("  %s: from %0d, %0d cells, steps %s, verdicts %s, count %0d", what, start, cells, steps, seen, ref_count[queue]);
    if (want != "") begin
      checks++;
      if (seen != want) fail($sformatf("%s: verdicts %s, expected %s", what, seen, want));
    end
    // the watermark follows whichever outcomes were taken
    if (dropped) begin
      queue_read(queue, 1, value);
      ref_watermark[queue] = int'(value);
    end
    check_queue(queue);
  endtask

  // Admissions to one queue at the threshold of 100, back to back and
  // further apart, with transmit decrements and late drops among them
  task automatic test_back_to_back();
    int q;
    int alt_before;
    $display("test back_to_back");
    free_cells = FW'(200);
    q = queue_at(5, 12);
    alt_before = alt_used;
    pattern("two back to back", q, 99, 10, "rr", "10");
    pattern("three back to back", q, 99, 10, "rrr", "100");
    pattern("four back to back", q, 85, 5, "rrrr", "1110");
    pattern("two, one idle cycle apart", q, 99, 10, "r.r", "10");
    pattern("two, two idle cycles apart", q, 99, 10, "r..r", "10");
    pattern("three from below", q, 60, 20, "rrr", "110");
    pattern("transmit with the first", q, 100, 10, "tr", "01");
    pattern("transmit with the first, then two more", q, 100, 10, "trr", "010");
    pattern("transmit between, one idle cycle apart", q, 100, 10, "rxr", "01");
    pattern("transmit between, two idle cycles apart", q, 100, 10, "r.xr", "01");
    pattern("transmit with the second", q, 99, 10, "rt", "10");
    pattern("transmits with every request", q, 101, 1, "tttt", "0011");
    pattern("late drop then two back to back", q, 100, 10, "drr", "");
    pattern("late drop between, one cycle apart", q, 99, 10, "rdr", "");
    pattern("late drop between, two cycles apart", q, 100, 5, "rd.r", "");
    $display("  admitted versions taken %0d", alt_used - alt_before);
  endtask

  // Single-cell requests every cycle to one macro, alternating between two
  // queues when second is not negative, with transmit decrements of that
  // macro sent as the top would send them. A port's queue of -1 sends
  // nothing, and -2 takes the macro's other queues in turn.
  task automatic incast(string what, int first, int second, int tx0_queue, int tx1_queue, int cycles, int per_cycle);
    int sent;
    int tx_sent;
    int tx_held;
    int full;
    int turn;
    int verdicts_before;
    int admits_before;
    int macro;
    sent = 0;
    tx_sent = 0;
    tx_held = 0;
    full = 0;
    turn = 0;
    verdicts_before = verdicts;
    admits_before = admits;
    macro = macro_of(first);
    // every row of the macro drains before the run
    idle(80);
    pending_peak[macro] = 0;
    for (int t = 0; t < cycles; t++) begin
      if (admission_allowed()) begin
        admit_request((second >= 0 && t % 2 == 1) ? second : first, 13, 1);
        sent++;
      end
      if (transmit_allowed()) begin
        for (int port = 0; port < 2; port++) begin
          int queue;
          queue = port == 0 ? tx0_queue : tx1_queue;
          if (queue == -2) begin
            // skip the requested rows
            do turn = (turn + 1) % 64; while (queue_at(macro, turn) == first || queue_at(macro, turn) == second);
            queue = queue_at(macro, turn);
          end
          if (queue >= 0 && port == 0) begin
            txq0_valid = 1'b1;
            txq0_queue = QW'(queue);
          end
          if (queue >= 0 && port == 1) begin
            txq1_valid = 1'b1;
            txq1_queue = QW'(queue);
          end
          if (queue >= 0) tx_sent++;
        end
      end else begin
        tx_held++;
      end
      if (pending_full) full++;
      tick();
    end
    idle(6);
    $display("  %s: %0d cycles, %0d requests (%0d admitted), %0d transmits (%0.2f a cycle), held %0d cycles, pending_full %0d cycles, peak pending %0d",
             what, cycles, sent, admits - admits_before, tx_sent, real'(tx_sent) / cycles, tx_held, full, pending_peak[macro]);
    expect_equal($sformatf("%s: requests", what), sent, cycles);
    expect_equal($sformatf("%s: transmits", what), tx_sent, per_cycle * cycles);
    expect_equal($sformatf("%s: verdicts", what), verdicts - verdicts_before, sent);
  endtask

  // Incast to one queue mixed with requests to the macro's other queues,
  // which can issue on a row while its side drain is in flight
  task automatic incast_mixed(string what, int queue, int cycles);
    int macro;
    int other;
    int tx_sent;
    int tx_held;
    int drains_before;
    int taken_before;
    macro = macro_of(queue);
    tx_sent = 0;
    tx_held = 0;
    drains_before = side_drains;
    taken_before = side_taken;
    idle(80);
    for (int t = 0; t < cycles; t++) begin
      other = queue_at(macro, $urandom_range(1, 6));
      if (admission_allowed()) begin
        admit_request($urandom_range(0, 99) < 80 ? queue : other, 14, $urandom_range(1, 3));
      end
      if (transmit_allowed()) begin
        txq0_valid = 1'b1;
        txq0_queue = QW'($urandom_range(0, 3) == 0 ? queue : queue_at(macro, $urandom_range(1, 6)));
        txq1_valid = 1'b1;
        txq1_queue = QW'(queue_at(macro, $urandom_range(1, 6)));
        tx_sent += 2;
      end else begin
        tx_held++;
      end
      tick();
    end
    idle(6);
    $display("  %s: %0d cycles, %0d transmits (%0.2f a cycle), held %0d cycles, side drains %0d, taken over %0d",
             what, cycles, tx_sent, real'(tx_sent) / cycles, tx_held, side_drains - drains_before, side_taken - taken_before);
    expect_equal($sformatf("%s: transmits", what), tx_sent, 2 * cycles);
    checks++;
    if (side_taken == taken_before) fail($sformatf("%s: no side drain was taken over", what));
  endtask

  // Requests to one macro on every edge that the top allows, to one queue or
  // to two in turn, and a read of another queue of the macro on the 20th
  // cycle. The read must be answered within 32 cycles while the requests go
  // on: 16 to wait, then the next slot. With a drained queue, both ports send
  // its decrements whenever the top allows, which must be on at least half
  // of the cycles.
  task automatic incast_access(string what, int first, int second, int read_queue, int drain_queue, int cycles);
    int sent;
    int tx_sent;
    int asked;
    int answered;
    sent = 0;
    tx_sent = 0;
    asked = -1;
    answered = -1;
    idle(80);
    cfg_seen = 1'b0;
    for (int t = 0; t < cycles; t++) begin
      if (admission_allowed()) begin
        admit_request((second >= 0 && t % 2 == 1) ? second : first, 15, 1);
        sent++;
      end
      if (drain_queue >= 0 && transmit_allowed()) begin
        txq0_valid = 1'b1;
        txq0_queue = QW'(drain_queue);
        txq1_valid = 1'b1;
        txq1_queue = QW'(drain_queue);
        tx_sent += 2;
      end
      if (t == 20) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 16'(read_queue * 4);
        asked = cycle;
      end
      if (cfg_seen && answered < 0) begin
        answered = cycle;
        expect_equal($sformatf("%s: COUNT[%0d]", what, read_queue), cfg_seen_data, ref_count[read_queue]);
      end
      tick();
    end
    idle(6);
    $display("  %s: %0d cycles, %0d requests, read answered %s, %0d transmits (%0.2f a cycle)", what, cycles, sent,
             answered < 0 ? "never" : $sformatf("after %0d cycles", answered - asked), tx_sent, real'(tx_sent) / cycles);
    checks++;
    if (answered < 0 || answered - asked > 32) fail($sformatf("%s: read not answered within 32 cycles", what));
    if (drain_queue >= 0) begin
      checks++;
      if (tx_sent < cycles) fail($sformatf("%s: %0d transmits in %0d cycles", what, tx_sent, cycles));
    end
  endtask

  // Incast to queue 0 over its threshold with transmits in its macro
  task automatic test_incast();
    int q;
    int other;
    int third;
    int fourth;
    $display("test incast");
    free_cells = FW'(4000);
    q = 0;
    other = queue_at(0, 37);
    third = queue_at(0, 50);
    fourth = queue_at(0, 9);
    set_count(q, 630);
    set_count(other, 1000);
    set_count(third, 400);
    set_count(fourth, 500);
    for (int row = 1; row < 64; row++) begin
      if (ref_count[queue_at(0, row)] < 40) set_count(queue_at(0, row), 40);
    end
    // the threshold of class 0 becomes 250
    set_shift(0, 4);
    incast("own queue on port 0", q, -1, q, -1, 500, 1);
    incast("own queue on port 0, another on port 1", q, -1, q, other, 300, 2);
    incast("two other queues", q, -1, other, third, 300, 2);
    incast("the macro's other queues in turn", q, -1, -2, -2, 800, 2);
    incast("two queues in turn, each on its own port", q, fourth, q, fourth, 300, 2);
    incast_mixed("mixed requests and transmits in the macro", q, 2000);
    incast_access("read during an incast to one queue", q, -1, queue_at(0, 20), -1, 300);
    incast_access("read and drains during requests to two queues in turn", q, fourth, queue_at(0, 21), third, 600);
    settle();
    check_queue(q);
    check_queue(other);
    check_queue(third);
    check_queue(fourth);
    for (int row = 1; row < 64; row += 7) check_queue(queue_at(0, row));
    for (int row = 1; row <= 6; row++) check_queue(queue_at(0, row));
    check_queue(queue_at(0, 20));
    check_queue(queue_at(0, 21));
    set_shift(0, 1);
  endtask

  task automatic test_ports();
    logic [31:0] value;
    int q;
    $display("test ports");
    for (int i = 0; i < 10; i++) begin
      link_valid = 1'b1;
      link_port = PW'(5);
      tick();
    end
    reg_read(8'h45, value);
    expect_equal("PORT_COUNT[5] after 10 links", value, 10);
    link_valid = 1'b1;
    link_port = PW'(5);
    freed_valid = '1;
    freed_port = {4{PW'(5)}};
    tick();
    reg_read(8'h45, value);
    expect_equal("PORT_COUNT[5] after 4 frees and a link", value, 7);
    freed_valid = 4'b1011;
    freed_port = {PW'(5), PW'(9), PW'(5), PW'(5)};
    tick();
    freed_valid = '1;
    freed_port = {4{PW'(5)}};
    tick();
    reg_read(8'h45, value);
    expect_equal("PORT_COUNT[5] floored at zero", value, 0);
    // the port limit
    set_limit(3);
    for (int i = 0; i < 3; i++) begin
      link_valid = 1'b1;
      link_port = PW'(7);
      tick();
    end
    free_cells = FW'(4000);
    q = 77;
    admit_request(q, 7, 2);
    tick();
    admit_request(q, 8, 2);
    tick();
    link_valid = 1'b1;
    freed_valid = 4'b0001;
    freed_port = {4{PW'(7)}};
    link_port = PW'(7);
    tick();
    freed_valid = 4'b0001;
    tick();
    admit_request(q, 7, 2);
    tick();
    settle();
    reg_read(8'h47, value);
    expect_equal("PORT_COUNT[7]", value, 2);
    set_limit(16383);
    check_queue(q);
  endtask

  task automatic test_config();
    logic [31:0] value;
    int waited;
    int q;
    int worst;
    $display("test config");
    for (int c = 0; c < 8; c++) begin
      set_shift(c, (c * 5 + 3) & 15);
    end
    for (int c = 0; c < 8; c++) begin
      reg_read(c, value);
      expect_equal($sformatf("SHIFT[%0d]", c), value, (c * 5 + 3) & 15);
    end
    for (int c = 0; c < 8; c++) begin
      set_shift(c, 1);
    end
    set_limit(1234);
    reg_read(8, value);
    expect_equal("PORT_LIMIT", value, 1234);
    set_limit(16383);
    reg_write(9, 32'hFFFF_0042);
    reg_read(9, value);
    expect_equal("PARITY_ERRORS written", value, 32'h42);
    reg_write(9, 0);
    reg_read(8'h0B, value);
    expect_equal("unused register", value, 0);
    q = 200;
    queue_write(q, 1, 32'h0000_1234);
    queue_write(q, 2, 32'hDEAD_BEEF);
    queue_write(q, 0, 32'h0000_0777);
    ref_watermark[q] = 32'h1234;
    ref_drops[q] = 32'hDEAD_BEEF;
    queue_read(q, 1, value);
    expect_equal("WATERMARK written", value, 32'h1234);
    queue_read(q, 2, value);
    expect_equal("DROPS written", value, 32'hDEAD_BEEF);
    queue_read(q, 0, value);
    expect_equal("COUNT is read-only", value, ref_count[q]);
    // COUNT includes pending decrements whether drained or not
    free_cells = FW'(4000);
    admit_request(q, 9, 40);
    tick();
    settle();
    for (int i = 0; i < 3; i++) begin
      txq0_valid = 1'b1;
      txq0_queue = QW'(q);
      txq1_valid = 1'b1;
      txq1_queue = QW'(q);
      tick();
    end
    queue_read(q, 0, value);
    expect_equal("COUNT with decrements pending", value, ref_count[q]);
    settle();
    // an access to a macro kept busy by drains waits at most 16 cycles
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      cfg_valid = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = 16'(queue_at(2, 60) * 4 + 2);
      cfg_seen = 1'b0;
      waited = 0;
      while (!cfg_seen && waited < 100) begin
        txq0_valid = 1'b1;
        txq0_queue = QW'(queue_at(2, (cycle * 2) % 32));
        txq1_valid = 1'b1;
        txq1_queue = QW'(queue_at(2, (cycle * 2 + 1) % 32));
        tick();
        waited++;
      end
      if (waited > worst) worst = waited;
      expect_equal("DROPS of a busy macro", cfg_seen_data, ref_drops[queue_at(2, 60)]);
    end
    $display("  array access behind drains answered within %0d cycles", worst);
    checks++;
    if (worst > 25) fail("array access starved by drains");
    settle();
  endtask

  task automatic test_parity();
    logic [31:0] value;
    int q;
    $display("test parity");
    q = 141;
    free_cells = FW'(4000);
    admit_request(q, 10, 12);
    tick();
    settle();
    corrupt_macro = macro_of(q);
    corrupt_row = q >> 3;
    corrupt_mask = 64'h1 << 3;
    ->corrupt;
    #0.1;
    queue_read(q, 0, value);
    expect_equal("COUNT used as read", value, 12 ^ 8);
    ref_count[q] = 12 ^ 8;
    reg_read(9, value);
    expect_equal("PARITY_ERRORS", value, 1);
    reg_read(10, value);
    expect_equal("STATUS sticky", value, 1);
    reg_write(10, 1);
    reg_read(10, value);
    expect_equal("STATUS cleared", value, 0);
    queue_read(q, 0, value);
    reg_read(9, value);
    expect_equal("PARITY_ERRORS after a rewrite", value, 1);
    reg_write(9, 0);
  endtask

  // Random traffic on a few queues in two macros
  task automatic test_random(int cycles);
    int queues [16];
    logic [31:0] value;
    int pick;
    $display("test random");
    for (int i = 0; i < 8; i++) queues[i] = queue_at(4, i * 5 + 1);
    for (int i = 8; i < 12; i++) queues[i] = queue_at(1, i);
    for (int i = 12; i < 16; i++) queues[i] = $urandom_range(0, QUEUES - 1);
    for (int c = 0; c < 8; c++) set_shift(c, $urandom_range(2, 5));
    set_limit(12);
    free_cells = FW'(2000);
    idle(4);
    for (int t = 0; t < cycles; t++) begin
      if ($urandom_range(0, 99) < 70) begin
        pick = queues[$urandom_range(0, 15)];
        if (guard_until[pick] < cycle) begin
          admit_request(pick, $urandom_range(0, 3), $urandom_range(1, 16));
        end
      end
      if ($urandom_range(0, 99) < 60) begin
        txq0_valid = 1'b1;
        txq0_queue = QW'(queues[$urandom_range(0, 15)]);
      end
      if ($urandom_range(0, 99) < 60) begin
        txq1_valid = 1'b1;
        txq1_queue = QW'(queues[$urandom_range(0, 15)]);
      end
      if (!$test$plusargs("no_drops") && credits > 0 && $urandom_range(0, 99) < 4) begin
        pick = queues[$urandom_range(0, 15)];
        if (!(adm_valid && adm_queue == QW'(pick))) begin
          drop_valid = 1'b1;
          drop_queue = QW'(pick);
          drop_cells = LW'($urandom_range(1, 20));
        end
      end
      if (!$test$plusargs("no_ports") && $urandom_range(0, 99) < 60) begin
        link_valid = 1'b1;
        link_port = PW'($urandom_range(0, 3));
      end
      for (int b = 0; b < BANKS; b++) begin
        freed_valid[b] = !$test$plusargs("no_ports") && $urandom_range(0, 99) < 15;
        freed_port[b*PW +: PW] = PW'($urandom_range(0, 3));
      end
      tick();
    end
    settle();
    for (int i = 0; i < 16; i++) check_queue(queues[i]);
    for (int p = 0; p < 4; p++) begin
      reg_read(8'h40 + p, value);
      expect_equal($sformatf("PORT_COUNT[%0d]", p), value, ref_port[p]);
    end
    for (int c = 0; c < 8; c++) set_shift(c, 1);
    set_limit(16383);
  endtask

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      ref_count[q] = 0;
      ref_watermark[q] = 0;
      ref_drops[q] = 0;
      guard_until[q] = -1;
    end
    for (int p = 0; p < PORTS; p++) ref_port[p] = 0;
    for (int c = 0; c < 8; c++) ref_shift[c] = 1;
    ref_limit = 16383;
    trace = $test$plusargs("trace");
    test_reset_clear();
    test_threshold();
    test_gaps();
    test_late_drops();
    test_pending_full();
    test_lone_queue();
    test_back_to_back();
    test_incast();
    test_ports();
    test_config();
    test_parity();
    test_random($test$plusargs("long") ? 60000 : 6000);
    settle();
    expect_equal("verdicts outstanding", expect_admit.size(), 0);
    $display("forwards from arithmetic %0d, compare %0d, write %0d, hold %0d; admitted versions taken %0d",
             follow.sum(), from_c.sum(), from_w.sum(), from_h.sum(), alt_used);
    $display("side drains %0d, taken over %0d", side_drains, side_taken);
    $display("verdicts %0d, admitted %0d, checks %0d, errors %0d", verdicts, admits, checks, errors);
    if (errors == 0) begin
      $display("PASS pbm_tally_tb");
    end else begin
      $display("FAIL pbm_tally_tb");
    end
    $finish;
  end

endmodule
