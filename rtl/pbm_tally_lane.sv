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

  // admission in the input flop
  input  logic adm_valid,
  input  logic [QW-1:0] adm_queue,
  input  logic [LW-1:0] adm_cells,

  // transmit decrements in the input flops
  input  logic txq0_valid,
  input  logic [QW-1:0] txq0_queue,
  input  logic txq1_valid,
  input  logic [QW-1:0] txq1_queue,
  output logic pending_high,

  // late drop at the head of the FIFO
  input  logic late_valid,
  input  logic [QW-1:0] late_queue,
  input  logic [LW-1:0] late_cells,
  output logic late_take,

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

  // verdict of the admission in the write stage
  input  logic admitted,

  // admitted version of the compare-stage operation
  input  logic alt_hit,
  input  logic [COUNT_W-1:0] alt_base,
  input  logic [COUNT_W-1:0] alt_plus,
  input  logic [COUNT_W-1:0] alt_minus,
  input  logic [COUNT_W-1:0] alt_watermark,
  input  logic [31:0] alt_drops,
  input  logic [31:0] alt_drops_next,

  // operands of the shared admitted-version datapath
  output logic follow_valid,
  output logic [4:0] follow_pending,
  output logic [LW-1:0] follow_cells,
  output logic [COUNT_W-1:0] admit_count,
  output logic [COUNT_W-1:0] admit_watermark,
  output logic [31:0] admit_drops,

  // compare operand and parity
  output logic [COUNT_W-1:0] compare_base,
  output logic parity_error,

  // macro ports
  output logic rd_en,
  output logic [5:0] rd_addr,
  input  logic [63:0] rd_data,
  output logic wr_en,
  output logic [5:0] wr_addr,
  output logic [63:0] wr_data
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

  // Candidate register
  logic cand_valid;
  logic [1:0] cand_kind;
  logic [5:0] cand_row;
  logic [LW-1:0] cand_cells;

  // Stage registers
  logic m_valid;
  logic [1:0] m_kind;
  logic [5:0] m_row;
  logic [4:0] m_pending;
  logic [LW-1:0] m_cells;
  logic m_from_ram;
  logic m_from_c;
  logic m_from_w;
  logic m_from_h;

  logic c_valid;
  logic [1:0] c_kind;
  logic [5:0] c_row;
  logic [COUNT_W-1:0] c_base;
  logic [COUNT_W-1:0] c_plus;
  logic [COUNT_W-1:0] c_minus;
  logic [COUNT_W-1:0] c_watermark;
  logic [31:0] c_drops;
  logic [31:0] c_drops_next;

  logic w_valid;
  logic w_admit;
  logic w_config;
  logic [5:0] w_row;
  logic [59:0] w_word_admit;
  logic [59:0] w_word_other;

  logic [59:0] h_word;

  // Issue: the admission takes the macro, else the candidate
  logic adm_hit;
  logic grant;
  logic issue_valid;
  logic [5:0] issue_row;
  logic [ROWS-1:0] adm_row_hot;
  logic [ROWS-1:0] cand_row_hot;
  logic [ROWS-1:0] issue_row_hot;

  assign adm_hit = adm_valid && (macro_of(adm_queue) == SELF);
  assign grant = cand_valid && !adm_hit;
  assign issue_valid = adm_hit || grant;
  assign issue_row = adm_hit ? adm_queue[8:3] : cand_row;
  assign adm_row_hot = ROWS'(1) << adm_queue[8:3];
  assign cand_row_hot = ROWS'(1) << cand_row;
  assign issue_row_hot = adm_hit ? adm_row_hot : (grant ? cand_row_hot : '0);

  assign rd_en = issue_valid;
  assign rd_addr = issue_row;

  // Pending transmit decrements per row
  logic [ROWS-1:0][4:0] pending;
  logic [ROWS-1:0][4:0] pending_next;
  logic [ROWS-1:0] tx0_hot;
  logic [ROWS-1:0] tx1_hot;
  logic [ROWS-1:0] nonzero;
  logic [ROWS-1:0] high;
  logic [4:0] issue_pending;

  assign tx0_hot = (txq0_valid && macro_of(txq0_queue) == SELF) ? ROWS'(1) << txq0_queue[8:3] : '0;
  assign tx1_hot = (txq1_valid && macro_of(txq1_queue) == SELF) ? ROWS'(1) << txq1_queue[8:3] : '0;

  // Drain the issued row whole and keep this cycle's decrements
  always_comb begin
    issue_pending = '0;
    for (int r = 0; r < ROWS; r++) begin
      pending_next[r] = (issue_row_hot[r] ? 5'd0 : pending[r]) + 5'(tx0_hot[r]) + 5'(tx1_hot[r]);
      high[r] = pending_next[r][4];
      nonzero[r] = |pending[r];
      issue_pending = issue_pending | (issue_row_hot[r] ? pending[r] : 5'd0);
    end
  end

  assign pending_high = |high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Pick a row to drain, skipping the one already in the candidate
  logic [ROWS-1:0] drain_rows;
  logic [7:0] drain_groups;
  logic [7:0][2:0] drain_low;
  logic [2:0] drain_group;
  logic [5:0] drain_row;
  logic drain_any;

  assign drain_rows = nonzero & ~(cand_valid ? cand_row_hot : '0);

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
  logic late_here;
  logic cfg_here;
  logic pick_late;
  logic pick_drain;
  logic pick_cfg;
  logic cand_load;

  assign late_here = late_valid && (macro_of(late_queue) == SELF);
  assign cfg_here = cfg_waiting && (macro_of(cfg_queue) == SELF);
  assign pick_cfg = cfg_here && (cfg_aged || (!late_here && !drain_any));
  assign pick_late = late_here && !(cfg_here && cfg_aged);
  assign pick_drain = drain_any && !late_here && !(cfg_here && cfg_aged);
  assign cand_load = (!cand_valid || grant) && !clearing;
  assign late_take = cand_load && pick_late;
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
        cand_row <= late_queue[8:3];
      end else begin
        cand_kind <= KIND_DRAIN;
        cand_row <= drain_row;
      end
      cand_cells <= late_cells;
    end
  end

  // Register forward selects against the operations ahead
  logic ahead_m;
  logic ahead_c;
  logic ahead_w;

  assign ahead_m = m_valid && (m_row == issue_row);
  assign ahead_c = c_valid && (c_row == issue_row);
  assign ahead_w = w_valid && (w_row == issue_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_kind <= KIND_DRAIN;
      m_row <= '0;
      m_pending <= '0;
      m_cells <= '0;
      m_from_ram <= 1'b0;
      m_from_c <= 1'b0;
      m_from_w <= 1'b0;
      m_from_h <= 1'b0;
    end else begin
      m_valid <= issue_valid;
      m_kind <= adm_hit ? KIND_ADMIT : cand_kind;
      m_row <= issue_row;
      m_pending <= issue_pending;
      m_cells <= adm_hit ? adm_cells : cand_cells;
      m_from_c <= ahead_m;
      m_from_w <= !ahead_m && ahead_c;
      m_from_h <= !ahead_m && !ahead_c && ahead_w;
      m_from_ram <= !ahead_m && !ahead_c && !ahead_w;
    end
  end

  // Modify stage: select the newest copy of the row, then drain and update
  logic [59:0] c_word_admit;
  logic [59:0] c_word_other;
  logic [59:0] w_word;
  logic [59:0] source;
  logic [COUNT_W-1:0] m_base;
  logic [COUNT_W-1:0] m_plus;
  logic [COUNT_W-1:0] m_minus;
  logic [31:0] m_drops_next;
  logic ram_parity_bad;

  assign source = ({60{m_from_ram}} & rd_data[59:0])
                | ({60{m_from_c}} & c_word_other)
                | ({60{m_from_w}} & w_word)
                | ({60{m_from_h}} & h_word);

  pbm_tally_update u_update (
    .count(source[13:0]),
    .drops(source[59:28]),
    .pending(m_pending),
    .cells(m_cells),
    .base(m_base),
    .plus(m_plus),
    .minus(m_minus),
    .drops_next(m_drops_next)
  );

  assign ram_parity_bad = |(rd_data[63:60] ^ word_parity(rd_data[59:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_kind <= KIND_DRAIN;
      c_row <= '0;
      c_base <= '0;
      c_plus <= '0;
      c_minus <= '0;
      c_watermark <= '0;
      c_drops <= '0;
      c_drops_next <= '0;
      parity_error <= 1'b0;
    end else begin
      c_valid <= m_valid;
      c_kind <= m_kind;
      c_row <= m_row;
      c_base <= m_base;
      c_plus <= m_plus;
      c_minus <= m_minus;
      c_watermark <= source[27:14];
      c_drops <= source[59:28];
      c_drops_next <= m_drops_next;
      parity_error <= m_valid && m_from_ram && ram_parity_bad;
    end
  end

  // Compare stage: take the admitted version when the admission ahead was
  // admitted, then form both outcomes of this operation
  logic use_alt;
  logic [COUNT_W-1:0] r_base;
  logic [COUNT_W-1:0] r_plus;
  logic [COUNT_W-1:0] r_minus;
  logic [COUNT_W-1:0] r_watermark;
  logic [31:0] r_drops;
  logic [31:0] r_drops_next;
  logic [COUNT_W-1:0] raised;
  logic [COUNT_W-1:0] cfg_watermark;
  logic [31:0] cfg_drops;

  assign use_alt = alt_hit && admitted;
  assign r_base = use_alt ? alt_base : c_base;
  assign r_plus = use_alt ? alt_plus : c_plus;
  assign r_minus = use_alt ? alt_minus : c_minus;
  assign r_watermark = use_alt ? alt_watermark : c_watermark;
  assign r_drops = use_alt ? alt_drops : c_drops;
  assign r_drops_next = use_alt ? alt_drops_next : c_drops_next;

  assign raised = (r_plus > r_watermark) ? r_plus : r_watermark;
  assign cfg_watermark = (cfg_write && cfg_field == 2'd1) ? cfg_wdata[COUNT_W-1:0] : r_watermark;
  assign cfg_drops = (cfg_write && cfg_field == 2'd2) ? cfg_wdata : r_drops;

  assign c_word_admit = {r_drops, raised, r_plus};

  always_comb begin
    case (c_kind)
      KIND_ADMIT: c_word_other = {r_drops_next, r_watermark, r_base};
      KIND_LATE: c_word_other = {r_drops_next, r_watermark, r_minus};
      KIND_DRAIN: c_word_other = {r_drops, r_watermark, r_base};
      default: c_word_other = {cfg_drops, cfg_watermark, r_base};
    endcase
  end

  assign compare_base = c_base;
  assign follow_valid = m_valid && m_from_c;
  assign follow_pending = m_pending;
  assign follow_cells = m_cells;
  assign admit_count = r_plus;
  assign admit_watermark = raised;
  assign admit_drops = r_drops;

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

  // Write stage
  assign w_word = (w_admit && admitted) ? w_word_admit : w_word_other;
  assign wr_en = w_valid || clearing;
  assign wr_addr = clearing ? clear_row : w_row;
  assign wr_data = {word_parity(w_word), w_word};

  assign cfg_sample_valid = m_valid && (m_kind == KIND_CONFIG);
  assign cfg_sample_pending = m_pending;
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
