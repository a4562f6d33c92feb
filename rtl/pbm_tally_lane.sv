// Queue array lane of one tally macro
module pbm_tally_lane
  import pbm_pkg::*;
#(
  parameter int MACRO = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clearing,
  input  logic [5:0] clear_row,

  // admission for this macro in the input flop, whether it is one that
  // repeats the queue of the admission one cycle ahead, and the transmit
  // decrements that reached that queue in the cycle in between
  input  logic adm_hit,
  input  logic adm_repeat,
  input  logic [1:0] adm_repeat_pending,
  input  logic [5:0] adm_row,
  input  logic [LW-1:0] adm_cells,

  // transmit decrements in the input flops
  input  logic txq0_valid,
  input  logic [QW-1:0] txq0_queue,
  input  logic txq1_valid,
  input  logic [QW-1:0] txq1_queue,
  output logic pending_high,

  // late drop for this macro at the head of the FIFO
  input  logic late_here,
  input  logic [5:0] late_row,
  input  logic [LW-1:0] late_cells,
  output logic late_take,

  // the candidate gets no slot while it must issue: a late drop, a
  // configuration access, or a drain while a pending count is 16 or more
  output logic cand_wait,

  // configuration access waiting for the array
  input  logic cfg_waiting,
  input  logic cfg_aged,
  input  logic [QW-1:0] cfg_queue,
  input  logic cfg_write,
  input  logic [1:0] cfg_field,
  input  logic [31:0] cfg_wdata,
  output logic cfg_take,
  output logic cfg_sample_valid,
  output logic [4:0] cfg_sample_pending,
  output logic cfg_done,
  output logic [59:0] cfg_word,

  // next verdict of an admission in this lane, from the compare stage
  input  logic admit_next,

  // compare operands of an admission, both outcomes of the admission ahead,
  // zero for any other operation; and parity
  output logic [COUNT_W-1:0] compare_base,
  output logic [COUNT_W-1:0] compare_alt_base,
  output logic parity_error,

  // macro ports
  output logic rd_en,
  output logic [5:0] rd_addr,
  input  logic [63:0] rd_data,
  output logic wr_en,
  output logic [5:0] wr_addr,
  output logic [63:0] wr_data,
  output logic [63:0] wr_mask
);

  localparam int ROWS = 64;
  localparam logic [2:0] SELF = 3'(MACRO);

  localparam logic [1:0] KIND_ADMIT = 2'd0;
  localparam logic [1:0] KIND_LATE = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // Word layout: count [13:0], watermark [27:14], drops [59:28] and
  // even parity [60] over count, [61] over watermark, [62] over drops[15:0]
  // and [63] over drops[31:16], so an all-zero row is valid.
  function automatic logic [3:0] word_parity(input logic [59:0] word);
    return {^word[59:44], ^word[43:28], ^word[27:14], ^word[13:0]};
  endfunction

  function automatic logic [2:0] macro_of(input logic [QW-1:0] queue);
    return queue[2:0] ^ queue[5:3] ^ queue[8:6];
  endfunction

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Count one more drop, saturating
  function automatic logic [31:0] drops_up(input logic [31:0] drops);
    return (&drops) ? drops : drops + 32'd1;
  endfunction

  // Candidate register
  logic cand_valid;
  logic [1:0] cand_kind;
  logic [5:0] cand_row;
  logic [LW-1:0] cand_cells;

  // Read stage registers
  logic r_valid;
  logic [1:0] r_kind;
  logic [5:0] r_row;
  logic [4:0] r_pending;
  logic [LW-1:0] r_cells;
  logic r_follow;
  logic r_from_c;
  logic r_from_w;
  logic r_from_h;
  logic r_from_ram;
  logic [4:0] r_taken;

  // Arithmetic stage registers
  logic a_valid;
  logic [1:0] a_kind;
  logic [5:0] a_row;
  logic [4:0] a_pending;
  logic [LW-1:0] a_cells;
  logic signed [LW+1:0] a_offset;
  logic a_follow;
  logic a_dual;
  logic [59:0] a_word_other;

  // Compare stage registers, as if the admission ahead was dropped (c_) or
  // admitted (alt_). Both versions are equal when no admission is ahead.
  logic c_valid;
  logic [1:0] c_kind;
  logic [5:0] c_row;
  logic c_follow_admit;
  logic [COUNT_W-1:0] c_base;
  logic [COUNT_W-1:0] c_second;
  logic [COUNT_W-1:0] c_watermark;
  logic [31:0] c_drops;
  logic [31:0] c_drops_up;
  logic [COUNT_W-1:0] alt_base;
  logic [COUNT_W-1:0] alt_second;
  logic [COUNT_W-1:0] alt_watermark;
  logic [31:0] alt_drops;

  // Write and hold stage registers
  logic w_valid;
  logic w_admit;
  logic w_config;
  logic [5:0] w_row;
  logic [59:0] w_word_admit;
  logic [59:0] w_word_other;

  logic [59:0] h_word;

  // Side drain registers
  logic side_valid;
  logic [5:0] side_row;
  logic side_issue;
  logic s1_valid;
  logic [5:0] s1_row;
  logic [4:0] s1_pending;
  logic s2_valid;
  logic s2_live;
  logic [5:0] s2_row;
  logic [4:0] s2_pending;
  logic [COUNT_W-1:0] s2_count;
  logic s3_valid;
  logic s3_live;
  logic [5:0] s3_row;
  logic [4:0] s3_pending;
  logic [COUNT_W-1:0] s3_count;
  logic whole_write;
  logic s3_parity;
  logic s1_taken;
  logic s2_taken;
  logic s3_taken;
  logic [4:0] taken_pending;

  // Keep a copy of the verdict for this lane only, so that no flop drives
  // every lane's selects.
  logic admitted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit_next;
    end
  end

  // Issue: the admission takes the macro, else the candidate
  logic grant;
  logic issue_valid;
  logic [5:0] issue_row;
  logic adm_fresh;

  assign grant = cand_valid && !adm_hit;
  assign issue_valid = adm_hit || grant;
  assign issue_row = adm_hit ? adm_row : cand_row;
  assign adm_fresh = adm_hit && !adm_repeat;

  // Pick the row whose pending count is read: a fresh admission's, else the
  // side drain's beside a repeated admission, else the candidate's. A
  // repeated admission reads no row of its own, since its pending count is
  // what the transmit ports added after the admission ahead drained the row.
  logic [5:0] pick_row;
  logic [ROWS-1:0] pick_row_hot;
  logic [ROWS-1:0] repeat_row_hot;
  logic pick_drains;
  logic pick_taken;
  logic [ROWS-1:0] drained_hot;

  assign pick_row = adm_fresh ? adm_row : (adm_repeat ? side_row : cand_row);
  assign pick_row_hot = pick_taken ? ROWS'(1) << pick_row : '0;
  assign repeat_row_hot = adm_repeat ? ROWS'(1) << adm_row : '0;
  assign pick_drains = adm_fresh || grant || side_issue;
  assign pick_taken = adm_fresh || grant || (adm_repeat && side_valid);
  assign drained_hot = (pick_drains ? pick_row_hot : '0) | repeat_row_hot;

  // A repeated admission takes its count from the forward path, so the read
  // port serves the side drain
  assign rd_en = issue_valid;
  assign rd_addr = pick_row;

  // Pending transmit decrements per row
  logic [ROWS-1:0][4:0] pending;
  logic [ROWS-1:0][4:0] pending_next;
  logic [ROWS-1:0] tx0_hot;
  logic [ROWS-1:0] tx1_hot;
  logic [ROWS-1:0] nonzero;
  logic [ROWS-1:0] high;
  logic [ROWS-1:0] rising;
  logic [4:0] pick_pending;
  logic [4:0] issue_pending;
  logic [4:0] side_pending;

  assign tx0_hot = (txq0_valid && macro_of(txq0_queue) == SELF) ? ROWS'(1) << txq0_queue[8:3] : '0;
  assign tx1_hot = (txq1_valid && macro_of(txq1_queue) == SELF) ? ROWS'(1) << txq1_queue[8:3] : '0;

  // Drain the issued rows whole and keep this cycle's decrements
  always_comb begin
    pick_pending = '0;
    for (int r = 0; r < ROWS; r++) begin
      pending_next[r] = (drained_hot[r] ? 5'd0 : pending[r]) + 5'(tx0_hot[r]) + 5'(tx1_hot[r]);
      high[r] = pending[r][4];
      nonzero[r] = |pending[r];
      rising[r] = |pending[r][4:2];
      pick_pending = pick_pending | (pick_row_hot[r] ? pending[r] : 5'd0);
    end
  end

  assign issue_pending = adm_repeat ? 5'(adm_repeat_pending) : pick_pending;
  assign side_pending = pick_pending;

  // Flag counts of 16 or more from the registers, away from the row decode
  assign pending_high = |high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Pick a row to drain for the candidate and the side drain, a count of 4
  // or more first, skipping the rows read or drained now. Whether any count
  // is 4 or more is taken from the cycle before, to keep the wide OR off the
  // pick; a stale flag only delays a drain by a cycle.
  logic any_rising;
  logic [ROWS-1:0] drain_rows;
  logic [7:0] drain_groups;
  logic [7:0][2:0] drain_low;
  logic [2:0] drain_group;
  logic [5:0] drain_row;
  logic drain_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_rising <= 1'b0;
    end else begin
      any_rising <= |rising;
    end
  end

  assign drain_rows = (any_rising ? rising : nonzero) & ~pick_row_hot & ~repeat_row_hot;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      drain_groups[g] = |drain_rows[8*g +: 8];
      drain_low[g] = lowest_of_8(drain_rows[8*g +: 8]);
    end
  end

  assign drain_group = lowest_of_8(drain_groups);
  assign drain_row = {drain_group, drain_low[drain_group]};
  assign drain_any = |drain_groups;

  // Load the candidate: an aged configuration access, a late drop, a drain,
  // then a fresh configuration access
  logic cfg_here;
  logic pick_late;
  logic pick_drain;
  logic pick_cfg;
  logic cand_load;

  assign cfg_here = cfg_waiting && (macro_of(cfg_queue) == SELF);
  assign pick_cfg = cfg_here && (cfg_aged || (!late_here && !drain_any));
  assign pick_late = late_here && !(cfg_here && cfg_aged);
  assign pick_drain = drain_any && !late_here && !(cfg_here && cfg_aged);
  assign cand_load = (!cand_valid || grant) && !clearing;
  assign late_take = cand_load && pick_late;
  assign cand_wait = cand_valid && !grant && (cand_kind != KIND_DRAIN || pending_high);
  assign cfg_take = cand_load && pick_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_kind <= KIND_DRAIN;
      cand_row <= '0;
      cand_cells <= '0;
    end else if (cand_load) begin
      cand_valid <= pick_cfg || pick_late || pick_drain;
      if (pick_cfg) begin
        cand_kind <= KIND_CONFIG;
        cand_row <= cfg_queue[8:3];
      end else if (pick_late) begin
        cand_kind <= KIND_LATE;
        cand_row <= late_row;
      end else begin
        cand_kind <= KIND_DRAIN;
        cand_row <= drain_row;
      end
      cand_cells <= late_cells;
    end
  end

  // Side drains. An admission that repeats the queue of the admission ahead
  // takes its count from the forward path, so the read port is free, and
  // the write of the admission ahead is overwritten one cycle later, so the
  // write slot three cycles on is free. Both go to draining a pending count
  // of 4 or more in another row, to keep an incast from starving the other
  // queues of the macro. A side drain never forwards. It starts only on a
  // row that no operation is updating, and an operation that issues on its
  // row before its write takes over its pending count.

  // Offer the drain pick to the side drain when its count is 4 or more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_row <= '0;
    end else begin
      side_valid <= any_rising && drain_any;
      side_row <= drain_row;
    end
  end

  // Start only on a row with nothing in flight to it. A repeated admission
  // has the row of the read stage, so compare with that register. The side
  // drains one and two cycles ahead need no compare, because the pick skips
  // the row that a side drain starts on, and in the next cycle that row holds
  // at most the two decrements of one cycle, too few to be offered.
  assign side_issue = adm_repeat && side_valid && !clearing
                   && (side_row != r_row)
                   && !(a_valid && a_row == side_row)
                   && !(c_valid && c_row == side_row)
                   && !(w_valid && w_row == side_row)
                   && !(s3_valid && s3_row == side_row);

  // Hand a side drain's pending count to an operation that issues on its row
  assign s1_taken = issue_valid && s1_valid && (s1_row == issue_row);
  assign s2_taken = issue_valid && s2_live && (s2_row == issue_row);
  assign s3_taken = issue_valid && s3_live && (s3_row == issue_row);
  assign taken_pending = (s1_taken ? s1_pending : 5'd0)
                       | (s2_taken ? s2_pending : 5'd0)
                       | (s3_taken ? s3_pending : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_row <= '0;
      s1_pending <= '0;
      s2_valid <= 1'b0;
      s2_live <= 1'b0;
      s2_row <= '0;
      s2_pending <= '0;
      s3_valid <= 1'b0;
      s3_live <= 1'b0;
      s3_row <= '0;
      s3_pending <= '0;
      s3_count <= '0;
      whole_write <= 1'b1;
    end else begin
      s1_valid <= side_issue;
      s1_row <= side_row;
      s1_pending <= side_pending;
      s2_valid <= s1_valid;
      s2_live <= s1_valid && !s1_taken;
      s2_row <= s1_row;
      s2_pending <= s1_pending;
      s3_valid <= s2_valid;
      s3_live <= s2_live && !s2_taken;
      s3_row <= s2_row;
      s3_pending <= s2_pending;
      s3_count <= (s2_count > COUNT_W'(s2_pending)) ? s2_count - COUNT_W'(s2_pending) : '0;
      whole_write <= !(s2_live && !s2_taken);
    end
  end

  assign s3_parity = ^s3_count;

  // A side drain starts beside an admission that follows the one ahead, and
  // such an admission takes no source from its own read, so the side drain's
  // count rides in that register
  assign s2_count = a_word_other[COUNT_W-1:0];

  // Register forward selects against the operations ahead. The operation one
  // ahead is still in the arithmetic stage when this one reads, so it is
  // followed one stage later; the others are taken in the read stage.
  logic ahead_r;
  logic ahead_a;
  logic ahead_c;
  logic ahead_w;

  assign ahead_r = r_valid && (r_row == issue_row);
  assign ahead_a = a_valid && (a_row == issue_row);
  assign ahead_c = c_valid && (c_row == issue_row);
  assign ahead_w = w_valid && (w_row == issue_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_kind <= KIND_DRAIN;
      r_row <= '0;
      r_pending <= '0;
      r_cells <= '0;
      r_follow <= 1'b0;
      r_from_c <= 1'b0;
      r_from_w <= 1'b0;
      r_from_h <= 1'b0;
      r_from_ram <= 1'b0;
      r_taken <= '0;
    end else begin
      r_valid <= issue_valid;
      r_kind <= adm_hit ? KIND_ADMIT : cand_kind;
      r_row <= issue_row;
      r_pending <= issue_pending;
      r_cells <= adm_hit ? adm_cells : cand_cells;
      r_follow <= ahead_r;
      r_from_c <= !ahead_r && ahead_a;
      r_from_w <= !ahead_r && !ahead_a && ahead_c;
      r_from_h <= !ahead_r && !ahead_a && !ahead_c && ahead_w;
      r_from_ram <= !ahead_r && !ahead_a && !ahead_c && !ahead_w;
      r_taken <= taken_pending;
    end
  end

  // Read stage: take the newest settled copy of the row. A copy from the
  // compare stage still depends on that admission's verdict, so keep both.
  logic [59:0] c_word_admit;
  logic [59:0] c_word_other;
  logic [59:0] w_word;
  logic [59:0] r_source;
  logic signed [LW+1:0] r_offset;
  logic [4:0] r_pending_all;
  logic ram_parity_bad;

  // A side drain's count taken over at issue joins the row's own
  assign r_pending_all = r_pending + r_taken;

  assign r_source = ({60{r_from_ram || s1_valid}} & rd_data[59:0])
                  | ({60{r_from_c}} & c_word_other)
                  | ({60{r_from_w}} & w_word)
                  | ({60{r_from_h}} & h_word);

  // Form the cell offset of the second result ahead of the arithmetic
  always_comb begin
    if (r_kind == KIND_ADMIT) begin
      r_offset = (LW + 2)'(r_cells) - (LW + 2)'(r_pending_all);
    end else begin
      r_offset = -((LW + 2)'(r_cells) + (LW + 2)'(r_pending_all));
    end
  end

  assign ram_parity_bad = |(rd_data[63:60] ^ word_parity(rd_data[59:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_kind <= KIND_DRAIN;
      a_row <= '0;
      a_pending <= '0;
      a_cells <= '0;
      a_offset <= '0;
      a_follow <= 1'b0;
      a_dual <= 1'b0;
      a_word_other <= '0;
      parity_error <= 1'b0;
    end else begin
      a_valid <= r_valid;
      a_kind <= r_kind;
      a_row <= r_row;
      a_pending <= r_pending_all;
      a_cells <= r_cells;
      a_offset <= r_offset;
      a_follow <= r_follow;
      a_dual <= r_from_c && (c_kind == KIND_ADMIT);
      a_word_other <= r_source;
      parity_error <= ((r_valid && r_from_ram) || s1_valid) && ram_parity_bad;
    end
  end

  // Decode the configuration field once, since the access is held
  logic cfg_watermark_write;
  logic cfg_drops_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_watermark_write <= 1'b0;
      cfg_drops_write <= 1'b0;
    end else begin
      cfg_watermark_write <= cfg_write && cfg_field == 2'd1;
      cfg_drops_write <= cfg_write && cfg_field == 2'd2;
    end
  end

  // Arithmetic stage. The verdict that settles this operation's source
  // arrives with the stage, so compute for both values from registers and
  // select at the end. An admission in the compare stage ahead adds a second
  // pair, as if it is dropped or admitted, which the compare stage picks.
  logic follow_admit;
  logic a_admission;
  logic [1:0][COUNT_W-1:0] source_dropped;
  logic [1:0][COUNT_W-1:0] source_admitted;
  logic [1:0][COUNT_W-1:0] next_base;
  logic [1:0][COUNT_W-1:0] next_second;
  logic [1:0][COUNT_W-1:0] next_alt_base;
  logic [1:0][COUNT_W-1:0] next_alt_second;
  logic [1:0][COUNT_W-1:0] ahead_other;
  logic [1:0][31:0] ahead_drops;
  logic [1:0][31:0] ahead_drops_up;
  logic [1:0][31:0] ahead_other_drops;
  logic [1:0][31:0] source_drops;
  logic [COUNT_W-1:0] base_next;
  logic [COUNT_W-1:0] second_next;
  logic [COUNT_W-1:0] alt_base_next;
  logic [COUNT_W-1:0] alt_second_next;
  logic [31:0] drops_next;
  logic [27:COUNT_W] a_watermark;

  assign follow_admit = a_follow && (c_kind == KIND_ADMIT);
  assign a_admission = a_kind == KIND_ADMIT;

  // Count of the operation ahead, index 0 if its own admission ahead was
  // dropped, 1 if admitted
  assign ahead_other[0] = (c_kind == KIND_LATE) ? c_second : c_base;
  assign ahead_other[1] = (c_kind == KIND_LATE) ? alt_second : alt_base;

  // An admission that this operation read from the compare stage has moved
  // to the write stage, so take its admitted word from the write register
  assign source_dropped[0] = a_follow ? ahead_other[0] : a_word_other[COUNT_W-1:0];
  assign source_dropped[1] = a_follow ? ahead_other[1]
                                      : (a_dual ? w_word_admit[COUNT_W-1:0] : a_word_other[COUNT_W-1:0]);
  assign source_admitted[0] = c_second;
  assign source_admitted[1] = alt_second;

  for (genvar v = 0; v < 2; v++) begin : g_version
    pbm_tally_alt u_alt (
      .count_dropped(source_dropped[v]),
      .count_admitted(source_admitted[v]),
      .pending(a_pending),
      .cells(a_cells),
      .offset(a_offset),
      .admission(a_admission),
      .dropped_base(next_base[v]),
      .dropped_second(next_second[v]),
      .admitted_base(next_alt_base[v]),
      .admitted_second(next_alt_second[v])
    );
  end

  assign base_next = admitted ? next_base[1] : next_base[0];
  assign second_next = admitted ? next_second[1] : next_second[0];
  assign alt_base_next = admitted ? next_alt_base[1] : next_alt_base[0];
  assign alt_second_next = admitted ? next_alt_second[1] : next_alt_second[0];

  // Drops of the operation ahead, both versions, from its registers
  assign ahead_drops[0] = c_drops;
  assign ahead_drops[1] = alt_drops;
  // Count a drop on the registered value, so that one incrementer serves
  // both versions
  assign c_drops_up = drops_up(c_drops);
  assign ahead_drops_up[0] = c_drops_up;
  assign ahead_drops_up[1] = c_follow_admit ? c_drops : c_drops_up;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      case (c_kind)
        KIND_ADMIT: ahead_other_drops[v] = ahead_drops_up[v];
        KIND_LATE: ahead_other_drops[v] = ahead_drops_up[v];
        KIND_DRAIN: ahead_other_drops[v] = ahead_drops[v];
        default: ahead_other_drops[v] = cfg_drops_write ? cfg_wdata : ahead_drops[v];
      endcase
    end
  end

  assign source_drops[0] = a_follow ? ahead_other_drops[0] : a_word_other[59:28];
  assign source_drops[1] = a_follow ? ahead_other_drops[1]
                                    : (a_dual ? w_word_admit[59:28] : a_word_other[59:28]);
  assign drops_next = admitted ? source_drops[1] : source_drops[0];

  // The watermark is only carried here, so select it directly
  assign a_watermark = a_follow ? c_word_other[27:COUNT_W]
                     : ((a_dual && admitted) ? w_word_admit[27:COUNT_W] : a_word_other[27:COUNT_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_kind <= KIND_DRAIN;
      c_row <= '0;
      c_follow_admit <= 1'b0;
      c_base <= '0;
      c_second <= '0;
      c_watermark <= '0;
      c_drops <= '0;
      alt_base <= '0;
      alt_second <= '0;
      alt_watermark <= '0;
      alt_drops <= '0;
      compare_base <= '0;
      compare_alt_base <= '0;
    end else begin
      c_valid <= a_valid;
      c_kind <= a_kind;
      c_row <= a_row;
      c_follow_admit <= follow_admit;
      c_base <= base_next;
      c_second <= second_next;
      c_watermark <= a_watermark;
      c_drops <= drops_next;
      alt_base <= follow_admit ? alt_base_next : base_next;
      alt_second <= follow_admit ? alt_second_next : second_next;
      alt_watermark <= follow_admit ? c_word_admit[27:COUNT_W] : a_watermark;
      alt_drops <= follow_admit ? (admitted ? alt_drops : c_drops) : drops_next;
      compare_base <= a_admission ? base_next : '0;
      compare_alt_base <= a_admission ? (follow_admit ? alt_base_next : base_next) : '0;
    end
  end

  // Compare stage: take the admitted version when the admission ahead was
  // admitted, then form both outcomes of this operation. After an admission
  // ahead, the dropped version already counts its drop, so the admitted
  // version plus one drop equals it.
  logic [COUNT_W-1:0] r_base;
  logic [COUNT_W-1:0] r_second;
  logic [COUNT_W-1:0] r_watermark;
  logic [31:0] r_drops;
  logic [31:0] r_drops_up;
  logic [COUNT_W-1:0] raised;
  logic [COUNT_W-1:0] cfg_watermark;
  logic [31:0] cfg_drops;

  assign r_base = admitted ? alt_base : c_base;
  assign r_second = admitted ? alt_second : c_second;
  assign r_watermark = admitted ? alt_watermark : c_watermark;
  assign r_drops = admitted ? alt_drops : c_drops;
  assign r_drops_up = admitted ? ahead_drops_up[1] : c_drops_up;

  assign raised = (r_second > r_watermark) ? r_second : r_watermark;

  assign cfg_watermark = cfg_watermark_write ? cfg_wdata[COUNT_W-1:0] : r_watermark;
  assign cfg_drops = cfg_drops_write ? cfg_wdata : r_drops;

  assign c_word_admit = {r_drops, raised, r_second};

  always_comb begin
    case (c_kind)
      KIND_ADMIT: c_word_other = {r_drops_up, r_watermark, r_base};
      KIND_LATE: c_word_other = {r_drops_up, r_watermark, r_second};
      KIND_DRAIN: c_word_other = {r_drops, r_watermark, r_base};
      default: c_word_other = {cfg_drops, cfg_watermark, r_base};
    endcase
  end

  // The write and hold stages are also reset during the clear, so the clear
  // writes all-zero rows with valid parity.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      w_valid <= 1'b0;
      w_admit <= 1'b0;
      w_config <= 1'b0;
      w_row <= '0;
      w_word_admit <= '0;
      w_word_other <= '0;
    end else begin
      w_valid <= c_valid;
      w_admit <= c_kind == KIND_ADMIT;
      w_config <= c_kind == KIND_CONFIG;
      w_row <= c_row;
      w_word_admit <= c_word_admit;
      w_word_other <= c_word_other;
    end
  end

  // Write stage. A side drain writes its count in place of the admission
  // here, whose row the next admission writes again. No side drain starts
  // during the clear, so the clear needs no term here.
  logic side_write;
  logic [63:0] w_data;

  assign side_write = s3_live;
  assign w_word = (w_admit && admitted) ? w_word_admit : w_word_other;
  assign w_data = {word_parity(w_word), w_word};

  assign wr_en = w_valid || side_write || clearing;
  assign wr_addr = clearing ? clear_row : (side_write ? s3_row : w_row);

  // Select only the count and its parity bit, and mask the rest from a flop
  // of its own, to keep the select off the other write-data pins
  for (genvar b = 0; b < 64; b++) begin : g_write_bit
    if (b < COUNT_W) begin : g_count
      assign wr_data[b] = side_write ? s3_count[b] : w_data[b];
      assign wr_mask[b] = 1'b1;
    end else if (b == 60) begin : g_count_parity
      assign wr_data[b] = side_write ? s3_parity : w_data[b];
      assign wr_mask[b] = 1'b1;
    end else begin : g_other
      assign wr_data[b] = w_data[b];
      assign wr_mask[b] = whole_write;
    end
  end

  assign cfg_sample_valid = r_valid && (r_kind == KIND_CONFIG);
  assign cfg_sample_pending = r_pending_all;
  assign cfg_done = w_valid && w_config;
  assign cfg_word = w_word_other;

  // Hold the last write one more cycle as a forward source
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      h_word <= '0;
    end else begin
      h_word <= w_word;
    end
  end

endmodule
