// Edson-PBM reference model
package pbm_model;
  import pbm_pkg::*;

  localparam int CELLS = BANKS * BANK_CELLS;
  localparam int POINTERS = 1 << CW;
  localparam int QUEUES = 512;
  localparam int PORTS = 64;
  localparam int CLASSES = 8;
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;

  // admission samples events older than this many cycles for certain
  localparam int SAMPLE_LAG = 16;

  // cycles within which a decrement has freed its cell inside the block
  localparam int SETTLE_TX = 48;
  localparam int SETTLE_WALK = 400;

  localparam longint LAST_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [31:0] ID_VALUE = 32'h5042_4D41;

  typedef enum byte {
    CELL_FREE,
    CELL_HELD,
    CELL_LINKED
  } cell_state_t;

  // a change of a count, accepted at one edge and certainly applied by another
  typedef struct {
    longint accepted;
    longint settled;
    int delta;
  } change_t;

  typedef struct {
    int low;
    int high;
  } span_t;

  // fields of a decrement as the block returns them
  typedef struct {
    logic [CW-1:0] next;
    bit next_known;
    bit eop;
    logic [BW-1:0] bytes;
    bit error;
    bit freed;
  } result_t;

  // expected register value: data under mask, or a range
  typedef struct {
    int status;
    logic [31:0] data;
    logic [31:0] mask;
    bit ranged;
    int low;
    int high;
  } reg_expect_t;

  // cells
  cell_state_t state [POINTERS];
  logic [31:0] entry [POINTERS];
  logic [31:0] entry_mask [POINTERS];
  longint link_time [POINTERS];
  int held [BANKS];

  // queues and ports
  int count [QUEUES];
  longint drops [QUEUES];
  int mark_low [QUEUES];
  int mark_high [QUEUES];
  bit touched [QUEUES];
  int port_count [PORTS];
  change_t count_log [QUEUES][$];
  change_t port_log [PORTS][$];
  change_t free_log [$];

  // edges of requests awaiting their verdicts, and decrements held behind them
  longint request_edges [QUEUES][$];
  change_t held_decrements [QUEUES][$];

  // configuration and status
  int shift [CLASSES];
  int port_limit;
  int walks;
  int walk_errors;
  int walk_mismatches;
  logic [1:0] top_status;
  logic [31:0] scratch;
  int tally_parity;
  bit tally_status;
  int bank_parity [BANKS];
  int bank_lost [BANKS];
  bit bank_status [BANKS];

  // edge by which every free so far has certainly happened in the block
  longint frees_settled;

  // rule violations by the bench itself
  string bench_errors [$];

  function automatic int bank_of(int pointer);
    /*verilator no_inline_task*/
    return pointer >> IW;
  endfunction

  function automatic int index_of(int pointer);
    /*verilator no_inline_task*/
    return pointer & ((1 << IW) - 1);
  endfunction

  function automatic bit cell_valid(int pointer);
    /*verilator no_inline_task*/
    return pointer >= 0 && pointer < POINTERS && index_of(pointer) < BANK_CELLS;
  endfunction

  function automatic int held_total();
    int total = 0;
    for (int b = 0; b < BANKS; b++) begin
      total += held[b];
    end
    return total;
  endfunction

  function automatic int free_count();
    return CELLS - held_total();
  endfunction

  function automatic int saturate(longint value, int width);
    /*verilator no_inline_task*/
    longint top = (longint'(1) << width) - 1;
    if (value > top) begin
      return int'(top);
    end
    return int'(value);
  endfunction

  // clear everything a core reset clears
  function automatic void reset_core();
    for (int c = 0; c < POINTERS; c++) begin
      state[c] = CELL_FREE;
      entry[c] = 0;
      entry_mask[c] = 0;
      link_time[c] = -1000;
    end
    for (int b = 0; b < BANKS; b++) begin
      held[b] = 0;
      bank_parity[b] = 0;
      bank_lost[b] = 0;
      bank_status[b] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      count[q] = 0;
      drops[q] = 0;
      mark_low[q] = 0;
      mark_high[q] = 0;
      touched[q] = 0;
      count_log[q].delete();
      request_edges[q].delete();
      held_decrements[q].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
      port_log[p].delete();
    end
    free_log.delete();
    frees_settled = 0;
    for (int c = 0; c < CLASSES; c++) begin
      shift[c] = 1;
    end
    port_limit = 16'h3FFF;
    walks = 0;
    walk_errors = 0;
    walk_mismatches = 0;
    top_status = 0;
    scratch = 0;
    tally_parity = 0;
    tally_status = 0;
  endfunction

  // record a queue count change, never below 0
  function automatic void change_count(int queue, int delta, longint now);
    int previous = count[queue];
    int after = previous + delta;
    if (after < 0) begin
      after = 0;
    end
    if (after > COUNT_MAX) begin
      after = COUNT_MAX;
    end
    count[queue] = after;
    touched[queue] = 1;
    if (after != previous) begin
      count_log[queue].push_back('{now, now, after - previous});
    end
  endfunction

  // Apply the held decrements of a queue accepted before edge t. The tally
  // takes the decrements that reached a row before an operation off together,
  // never below 0, then applies the operation, so one at a time in edge order
  // gives the same count.
  function automatic void release_decrements(int queue, longint t);
    change_t held_change;
    while (held_decrements[queue].size() > 0 && held_decrements[queue][0].accepted < t) begin
      held_change = held_decrements[queue].pop_front();
      change_count(queue, held_change.delta, held_change.accepted);
    end
  endfunction

  // Hold a decrement behind every request to its queue accepted at or before
  // it, since the tally applies such a request first. The model applies a
  // request only at its verdict, several cycles after a transmit accepted at
  // the same edge has reached the tally.
  function automatic void decrement_count(int queue, int cells, longint now);
    if (request_edges[queue].size() > 0) begin
      held_decrements[queue].push_back('{now, now, -cells});
      return;
    end
    change_count(queue, -cells, now);
  endfunction

  // admission request taken at edge now
  function automatic void request(int queue, longint now);
    request_edges[queue].push_back(now);
  endfunction

  function automatic void change_port(int port, int delta, longint now, longint settled);
    port_count[port] += delta;
    port_log[port].push_back('{now, settled, delta});
  endfunction

  // allocation transfer; returns an error text or ""
  function automatic string grant(int pointer, longint now);
    if (!cell_valid(pointer)) begin
      return $sformatf("allocation offered cell 0x%0h, whose index is out of range", pointer);
    end
    if (state[pointer] != CELL_FREE) begin
      return $sformatf("allocation offered cell 0x%0h, which is held and not freed", pointer);
    end
    state[pointer] = CELL_HELD;
    held[bank_of(pointer)]++;
    entry_mask[pointer] = 0;
    free_log.push_back('{now, now, -1});
    return "";
  endfunction

  // enqueue link; the next field of a last cell is ignored by the block
  function automatic void link(int pointer, int next, bit eop, int bytes, int copies, int port, longint now);
    if (state[pointer] != CELL_HELD) begin
      bench_errors.push_back($sformatf("bench linked cell 0x%0h, which it does not hold", pointer));
    end
    entry[pointer] = make_entry(CW'(next), eop, BW'(bytes), KW'(copies));
    entry_mask[pointer] = eop ? ~(32'((1 << CW) - 1) | (32'd1 << E_PARITY)) : 32'hFFFF_FFFF;
    state[pointer] = CELL_LINKED;
    link_time[pointer] = now;
    change_port(port, 1, now, now);
  endfunction

  function automatic void free_cell(int pointer, int port, longint now, int settle);
    state[pointer] = CELL_FREE;
    held[bank_of(pointer)]--;
    entry_mask[pointer] = 0;
    free_log.push_back('{now, now + settle, 1});
    if (now + settle > frees_settled) begin
      frees_settled = now + settle;
    end
    change_port(port, -1, now, now + settle);
  endfunction

  // one copy-count decrement, from a transmit event or a walk
  function automatic result_t decrement(int pointer, int port, longint now, int settle);
    result_t result;
    logic [31:0] word = entry[pointer];
    logic [KW-1:0] copies = word[E_COPIES +: KW];
    bit bad;
    int b = bank_of(pointer);
    result.next = word[CW-1:0];
    result.next_known = entry_mask[pointer][0];
    result.eop = word[E_EOP];
    result.bytes = word[E_BYTES +: BW];
    result.error = 0;
    result.freed = 0;
    if (state[pointer] != CELL_LINKED) begin
      bench_errors.push_back($sformatf("bench decremented cell 0x%0h, which is not linked", pointer));
    end
    if (now - link_time[pointer] < 8) begin
      bench_errors.push_back($sformatf("decrement of cell 0x%0h only %0d cycles after its link", pointer, now - link_time[pointer]));
    end
    bad = entry_parity(result.next, result.eop, result.bytes, copies) != word[E_PARITY +: PARITY_BITS];
    if (bad || copies == 0) begin
      result.error = 1;
      bank_lost[b] = saturate(bank_lost[b] + 1, 16);
      if (bad) begin
        bank_parity[b] = saturate(bank_parity[b] + 1, 16);
        bank_status[b] = 1;
      end
      return result;
    end
    copies = copies - 1;
    word[E_COPIES +: KW] = copies;
    word[E_PARITY +: PARITY_BITS] = entry_parity(result.next, result.eop, result.bytes, copies);
    entry[pointer] = word;
    if (copies == 0) begin
      result.freed = 1;
      free_cell(pointer, port, now, settle);
    end
    return result;
  endfunction

  function automatic result_t transmit(int pointer, int queue, int port, longint now);
    decrement_count(queue, 1, now);
    return decrement(pointer, port, now, SETTLE_TX);
  endfunction

  // late drop and its walk; returns the cells the walk decremented
  function automatic int late_drop(int pointer, int queue, int port, int cells, longint now);
    int current = pointer;
    int steps = 0;
    result_t result;
    decrement_count(queue, cells, now);
    drops[queue] = drops[queue] + 1;
    if (drops[queue] > 64'hFFFF_FFFF) begin
      drops[queue] = 64'hFFFF_FFFF;
    end
    forever begin
      result = decrement(current, port, now, SETTLE_WALK);
      steps++;
      if (result.error) begin
        walk_errors = saturate(walk_errors + 1, 16);
        top_status[0] = 1;
        break;
      end
      if (result.eop || steps == cells) begin
        if (!(result.eop && steps == cells)) begin
          walk_mismatches = saturate(walk_mismatches + 1, 16);
          top_status[1] = 1;
        end
        break;
      end
      current = result.next;
    end
    walks = saturate(walks + 1, 16);
    return steps;
  endfunction

  // cells that a walk will reach, up to the first one not yet linked
  function automatic void walk_path(int pointer, int cells, ref int path [$]);
    int current = pointer;
    logic [31:0] word;
    logic [KW-1:0] copies;
    bit bad;
    path.delete();
    while (path.size() < cells) begin
      path.push_back(current);
      if (state[current] != CELL_LINKED) begin
        return;
      end
      word = entry[current];
      copies = word[E_COPIES +: KW];
      bad = entry_parity(word[CW-1:0], word[E_EOP], word[E_BYTES +: BW], copies) != word[E_PARITY +: PARITY_BITS];
      if (bad || copies == 0 || word[E_EOP]) begin
        return;
      end
      current = word[CW-1:0];
    end
  endfunction

  // values an operand can take for a request accepted at edge t
  function automatic span_t window(int value, change_t log[$], longint t);
    /*verilator no_inline_task*/
    span_t s = '{value, value};
    foreach (log[i]) begin
      if (log[i].accepted >= t) begin
        s.low -= log[i].delta;
        s.high -= log[i].delta;
      end else if (log[i].settled > t - SAMPLE_LAG) begin
        if (log[i].delta > 0) begin
          s.low -= log[i].delta;
        end else begin
          s.high -= log[i].delta;
        end
      end
    end
    return s;
  endfunction

  // drop changes that every later request sees
  function automatic void prune(ref change_t log[$], input longint t);
    while (log.size() > 0 && log[0].settled <= t - SAMPLE_LAG && log[0].accepted < t) begin
      void'(log.pop_front());
    end
  endfunction

  // admission rule: 0 drop, 1 admit, 2 either; count span returned for the watermark
  function automatic int admission_rule(int queue, int port, longint t, output span_t count_span);
    span_t free_span;
    span_t port_span;
    int sh = shift[queue % CLASSES];
    bit admit_surely;
    bit drop_surely;
    prune(count_log[queue], t);
    prune(port_log[port], t);
    prune(free_log, t);
    count_span = window(count[queue], count_log[queue], t);
    free_span = window(free_count(), free_log, t);
    port_span = window(port_count[port], port_log[port], t);
    admit_surely = count_span.high < (free_span.low >> sh) && port_span.high < port_limit;
    drop_surely = count_span.low >= (free_span.high >> sh) || port_span.low >= port_limit;
    if (admit_surely) begin
      return 1;
    end
    if (drop_surely) begin
      return 0;
    end
    return 2;
  endfunction

  // apply a verdict in request order
  function automatic void admission(int queue, int cells, bit admit, span_t count_span, longint t);
    if (request_edges[queue].size() == 0 || request_edges[queue][0] != t) begin
      bench_errors.push_back($sformatf("verdict for queue %0d accepted at %0d matches no request awaiting one", queue, t));
    end else begin
      void'(request_edges[queue].pop_front());
    end
    touched[queue] = 1;
    if (admit) begin
      count[queue] = count[queue] + cells > COUNT_MAX ? COUNT_MAX : count[queue] + cells;
      if (count_span.low + cells > mark_low[queue]) begin
        mark_low[queue] = count_span.low + cells;
      end
      if (count_span.high + cells > mark_high[queue]) begin
        mark_high[queue] = count_span.high + cells;
      end
    end else begin
      drops[queue] = drops[queue] + 1;
      if (drops[queue] > 64'hFFFF_FFFF) begin
        drops[queue] = 64'hFFFF_FFFF;
      end
    end

    // release the decrements accepted ahead of the next request
    release_decrements(queue, request_edges[queue].size() > 0 ? request_edges[queue][0] : LAST_EDGE);
  endfunction

  function automatic reg_expect_t exact(logic [31:0] data);
    return '{0, data, 32'hFFFF_FFFF, 0, 0, 0};
  endfunction

  // status an address gets from the block
  function automatic int address_status(logic [31:0] address);
    int unit = address[19:16];
    if (address[31:20] != 0) begin
      return 3;
    end
    if (unit == 3 || unit >= 12) begin
      return 3;
    end
    return 0;
  endfunction

  // register read, at a quiet point
  function automatic reg_expect_t read_register(logic [31:0] address);
    reg_expect_t e = exact(0);
    int unit = address[19:16];
    int offset = address[15:0];
    e.status = address_status(address);
    if (e.status != 0) begin
      return e;
    end
    case (unit)
      0: begin
        case (offset)
          'h00: e.data = ID_VALUE;
          'h01: e.data = 32'(top_status);
          'h02: e.data = walks;
          'h03: e.data = walk_errors;
          'h04: e.data = walk_mismatches;
          'h08, 'h09, 'h0A, 'h0B: e.data = held[offset - 'h08];
          'h0C: e.data = free_count();
          'h10: e.data = scratch;
          default: e.data = 0;
        endcase
      end
      1: begin
        if (offset < QUEUES * 4) begin
          case (offset % 4)
            0: e.data = count[offset / 4];
            1: begin
              e.ranged = 1;
              e.low = mark_low[offset / 4];
              e.high = mark_high[offset / 4];
            end
            2: e.data = drops[offset / 4];
            default: e.data = 0;
          endcase
        end
      end
      2: begin
        if (offset < 8) begin
          e.data = shift[offset];
        end else if (offset == 'h08) begin
          e.data = port_limit;
        end else if (offset == 'h09) begin
          e.data = tally_parity;
        end else if (offset == 'h0A) begin
          e.data = 32'(tally_status);
        end else if (offset >= 'h40 && offset < 'h80) begin
          e.data = port_count[offset - 'h40];
        end
      end
      4, 5, 6, 7: begin
        if (offset < BANK_CELLS) begin
          e.data = entry[((unit - 4) << IW) | offset];
          e.mask = entry_mask[((unit - 4) << IW) | offset];
        end
      end
      default: begin
        case (offset)
          'h0: e.data = bank_parity[unit - 8];
          'h1: e.data = bank_lost[unit - 8];
          'h3: e.data = 32'(bank_status[unit - 8]);
          default: e.data = 0;
        endcase
      end
    endcase
    return e;
  endfunction

  // register write; returns the status
  function automatic int write_register(logic [31:0] address, logic [31:0] data);
    int unit = address[19:16];
    int offset = address[15:0];
    int status = address_status(address);
    int pointer;
    if (status != 0) begin
      return status;
    end
    case (unit)
      0: begin
        case (offset)
          'h01: top_status = top_status & ~data[1:0];
          'h02: walks = data[15:0];
          'h03: walk_errors = data[15:0];
          'h04: walk_mismatches = data[15:0];
          'h10: scratch = data;
          default: ;
        endcase
      end
      1: begin
        if (offset < QUEUES * 4) begin
          case (offset % 4)
            1: begin
              mark_low[offset / 4] = data[COUNT_W-1:0];
              mark_high[offset / 4] = data[COUNT_W-1:0];
            end
            2: drops[offset / 4] = data;
            default: ;
          endcase
        end
      end
      2: begin
        if (offset < 8) begin
          shift[offset] = data[3:0];
        end else if (offset == 'h08) begin
          port_limit = data[COUNT_W-1:0];
        end else if (offset == 'h09) begin
          tally_parity = data[15:0];
        end else if (offset == 'h0A) begin
          if (data[0]) begin
            tally_status = 0;
          end
        end
      end
      4, 5, 6, 7: begin
        if (offset < BANK_CELLS) begin
          pointer = ((unit - 4) << IW) | offset;
          entry[pointer] = data;
          entry_mask[pointer] = 32'hFFFF_FFFF;
        end
      end
      default: begin
        case (offset)
          'h0: bank_parity[unit - 8] = data[15:0];
          'h1: bank_lost[unit - 8] = data[15:0];
          'h3: begin
            if (data[0]) begin
              bank_status[unit - 8] = 0;
            end
          end
          default: ;
        endcase
      end
    endcase
    return 0;
  endfunction

endpackage
