// Tally partition
module pbm_tally
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TALLY_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TALLY_CHAINS-1:0] scan_out,

  // admission requests and verdicts
  input  logic adm_valid,
  input  logic [QW-1:0] adm_queue,
  input  logic [PW-1:0] adm_port,
  input  logic [LW-1:0] adm_cells,
  output logic verdict_valid,
  output logic verdict_admit,
  output logic adm_open,

  // free count from the top
  input  logic [FW-1:0] free_cells,

  // transmit decrements of queue counts
  input  logic txq0_valid,
  input  logic [QW-1:0] txq0_queue,
  input  logic txq1_valid,
  input  logic [QW-1:0] txq1_queue,
  output logic pending_full,

  // late-drop decrements of queue counts
  input  logic drop_valid,
  input  logic [QW-1:0] drop_queue,
  input  logic [LW-1:0] drop_cells,
  output logic drop_credit,

  // ingress-port counts
  input  logic link_valid,
  input  logic [PW-1:0] link_port,
  input  logic [BANKS-1:0] freed_valid,
  input  logic [BANKS*PW-1:0] freed_port,

  // configuration
  input  logic cfg_valid,
  input  logic cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  localparam int LANES = 8;
  localparam int ROWS = 64;

  function automatic logic [2:0] macro_of(input logic [QW-1:0] queue);
    return queue[2:0] ^ queue[5:3] ^ queue[8:6];
  endfunction

  // Register the reset once at the partition edge
  logic reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Input flops
  logic adm_valid_q;
  logic [LANES-1:0] adm_repeat_q;
  logic [1:0] adm_repeat_pending_q;
  logic [LANES-1:0] adm_macro_q;
  logic [QW-1:0] adm_queue_q;
  logic [PW-1:0] adm_port_q;
  logic [LW-1:0] adm_cells_q;
  logic [FW-1:0] free_q;
  logic txq0_valid_q;
  logic [QW-1:0] txq0_queue_q;
  logic txq1_valid_q;
  logic [QW-1:0] txq1_queue_q;
  logic drop_valid_q;
  logic [QW-1:0] drop_queue_q;
  logic [LW-1:0] drop_cells_q;
  logic link_valid_q;
  logic [PW-1:0] link_port_q;
  logic [BANKS-1:0] freed_valid_q;
  logic [BANKS*PW-1:0] freed_port_q;
  logic cfg_valid_q;
  logic cfg_write_q;
  logic cfg_register_q;
  logic [10:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      adm_valid_q <= 1'b0;
      adm_repeat_q <= '0;
      adm_repeat_pending_q <= '0;
      adm_macro_q <= '0;
      adm_queue_q <= '0;
      adm_port_q <= '0;
      adm_cells_q <= '0;
      free_q <= '0;
      txq0_valid_q <= 1'b0;
      txq0_queue_q <= '0;
      txq1_valid_q <= 1'b0;
      txq1_queue_q <= '0;
      drop_valid_q <= 1'b0;
      drop_queue_q <= '0;
      drop_cells_q <= '0;
      link_valid_q <= 1'b0;
      link_port_q <= '0;
      freed_valid_q <= '0;
      freed_port_q <= '0;
      cfg_valid_q <= 1'b0;
    end else begin
      adm_valid_q <= adm_valid;
      adm_repeat_q <= (adm_valid && adm_valid_q && adm_queue == adm_queue_q) ? LANES'(1) << macro_of(adm_queue) : '0;
      adm_repeat_pending_q <= 2'(txq0_valid_q && txq0_queue_q == adm_queue_q)
                            + 2'(txq1_valid_q && txq1_queue_q == adm_queue_q);
      adm_macro_q <= adm_valid ? LANES'(1) << macro_of(adm_queue) : '0;
      adm_queue_q <= adm_queue;
      adm_port_q <= adm_port;
      adm_cells_q <= adm_cells;
      free_q <= free_cells;
      txq0_valid_q <= txq0_valid;
      txq0_queue_q <= txq0_queue;
      txq1_valid_q <= txq1_valid;
      txq1_queue_q <= txq1_queue;
      drop_valid_q <= drop_valid;
      drop_queue_q <= drop_queue;
      drop_cells_q <= drop_cells;
      link_valid_q <= link_valid;
      link_port_q <= link_port;
      freed_valid_q <= freed_valid;
      freed_port_q <= freed_port;
      cfg_valid_q <= cfg_valid;
    end
  end

  // Hold the configuration fields until the access is answered
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cfg_write_q <= 1'b0;
      cfg_register_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_register_q <= cfg_addr[15];
      cfg_addr_q <= cfg_addr[10:0];
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Clear every row of the eight macros after reset, then open admissions
  logic clearing;
  logic [5:0] clear_row;
  logic open_q;
  logic lane_stuck;
  logic [1:0] stuck_age;
  logic stuck_hold;
  logic cfg_waiting;
  logic [4:0] cfg_age;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      clearing <= 1'b1;
      clear_row <= '0;
      open_q <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
      if (clear_row == 6'(ROWS - 1)) begin
        clearing <= 1'b0;
        open_q <= 1'b1;
      end
    end
  end

  // Admission pipeline beside the lanes. The threshold and the port count
  // are sampled in the read stage and wait out the arithmetic stage, which
  // keeps their lag behind the request as the interface states.
  logic adm_r_valid;
  logic [LANES-1:0] adm_r_macro;
  logic [PW-1:0] adm_r_port;
  logic [2:0] adm_r_class;
  logic adm_a_valid;
  logic [LANES-1:0] adm_a_macro;
  logic [FW-1:0] adm_a_threshold;
  logic [COUNT_W-1:0] adm_a_port_count;
  logic adm_c_valid;
  logic [LANES-1:0] adm_c_macro;
  logic [FW-1:0] threshold;
  logic [COUNT_W-1:0] adm_c_port_count;
  logic [7:0][3:0] shift;
  logic [COUNT_W-1:0] port_limit;
  logic [COUNT_W-1:0] adm_port_count;
  logic [COUNT_W-1:0] cfg_port_count;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      adm_r_valid <= 1'b0;
      adm_r_macro <= '0;
      adm_r_port <= '0;
      adm_r_class <= '0;
      adm_a_valid <= 1'b0;
      adm_a_macro <= '0;
      adm_a_threshold <= '0;
      adm_a_port_count <= '0;
      adm_c_valid <= 1'b0;
      adm_c_macro <= '0;
      threshold <= '0;
      adm_c_port_count <= '0;
    end else begin
      adm_r_valid <= adm_valid_q;
      adm_r_macro <= adm_macro_q;
      adm_r_port <= adm_port_q;
      adm_r_class <= adm_queue_q[2:0];
      adm_a_valid <= adm_r_valid;
      adm_a_macro <= adm_r_macro;
      adm_a_threshold <= free_q >> shift[adm_r_class];
      adm_a_port_count <= adm_port_count;
      adm_c_valid <= adm_a_valid;
      adm_c_macro <= adm_a_macro;
      threshold <= adm_a_threshold;
      adm_c_port_count <= adm_a_port_count;
    end
  end

  // Late-drop FIFO with a credit for every entry taken. Each entry keeps its
  // macro decoded, to keep the decode off the lanes' take path.
  logic late_valid;
  logic [LANES-1:0] late_macro;
  logic [LANES-1:0] late_here;
  logic [5:0] late_row;
  logic [LW-1:0] late_cells;
  logic [LANES-1:0] late_take;
  logic [LANES-1:0] cand_wait;

  pbm_tally_fifo #(
    .WIDTH(LANES + 6 + LW),
    .DEPTH(4)
  ) u_drop_fifo (
    .clk(clk),
    .rst_n(reset_q),
    .push(drop_valid_q),
    .push_data({LANES'(1) << macro_of(drop_queue_q), drop_queue_q[8:3], drop_cells_q}),
    .pop(|late_take),
    .head_valid(late_valid),
    .head_data({late_macro, late_row, late_cells})
  );

  assign late_here = late_valid ? late_macro : '0;

  // Lane work that an incast to one macro would starve closes admissions.
  // A lane flags a candidate that gets no slot while it must issue (a late
  // drop, a configuration access, or a drain while a pending count of the
  // macro is 16 or more and holds both transmit ports); a late drop at the
  // FIFO head that no lane takes and a configuration access that has waited
  // 16 cycles without reaching its lane's candidate count too. From the third
  // cycle of such work a flop closes adm_open, so the top lowers
  // ing_adm_ready and the lanes get free slots.
  assign lane_stuck = (|cand_wait) || (late_valid && !(|late_take))
                   || (cfg_waiting && cfg_age[4]);
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stuck_age <= '0;
      stuck_hold <= 1'b0;
    end else begin
      stuck_age <= lane_stuck ? stuck_age + 2'(stuck_age != 2'd3) : '0;
      stuck_hold <= lane_stuck && stuck_age >= 2'd2;
    end
  end
  assign adm_open = open_q && !stuck_hold;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      drop_credit <= 1'b0;
    end else begin
      drop_credit <= |late_take;
    end
  end

  // Configuration access to the queue array waits for a free slot
  logic reg_access;
  logic array_access;
  logic [LANES-1:0] cfg_take;
  logic [LANES-1:0] cfg_sample_valid;
  logic [LANES-1:0][4:0] cfg_sample_pending;
  logic [LANES-1:0] cfg_done;
  logic [LANES-1:0][59:0] cfg_word;
  logic [4:0] cfg_pending;

  assign reg_access = cfg_valid_q && cfg_register_q;
  assign array_access = cfg_valid_q && !cfg_register_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cfg_waiting <= 1'b0;
      cfg_age <= '0;
    end else if (array_access) begin
      cfg_waiting <= 1'b1;
      cfg_age <= '0;
    end else begin
      if (|cfg_take) begin
        cfg_waiting <= 1'b0;
      end
      if (cfg_waiting && !cfg_age[4]) begin
        cfg_age <= cfg_age + 5'd1;
      end
    end
  end

  // Keep the pending count that the access drained, for PENDING reads
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cfg_pending <= '0;
    end else if (|cfg_sample_valid) begin
      cfg_pending <= cfg_sample_pending[macro_of(cfg_addr_q[10:2])];
    end
  end

  // Lanes and macros
  logic [LANES-1:0] pending_high;
  logic [LANES-1:0][COUNT_W-1:0] compare_base;
  logic [LANES-1:0][COUNT_W-1:0] compare_alt_base;
  logic [LANES-1:0] lane_admit;
  logic [LANES-1:0] parity_error;

  for (genvar m = 0; m < LANES; m++) begin : g_macro
    logic rd_en;
    logic [5:0] rd_addr;
    logic [63:0] rd_data;
    logic wr_en;
    logic [5:0] wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;

    pbm_tally_lane #(
      .MACRO(m)
    ) u_lane (
      .clk(clk),
      .rst_n(reset_q),
      .clearing(clearing),
      .clear_row(clear_row),
      .adm_hit(adm_macro_q[m]),
      .adm_repeat(adm_repeat_q[m]),
      .adm_repeat_pending(adm_repeat_pending_q),
      .adm_row(adm_queue_q[8:3]),
      .adm_cells(adm_cells_q),
      .txq0_valid(txq0_valid_q),
      .txq0_queue(txq0_queue_q),
      .txq1_valid(txq1_valid_q),
      .txq1_queue(txq1_queue_q),
      .pending_high(pending_high[m]),
      .late_here(late_here[m]),
      .late_row(late_row),
      .late_cells(late_cells),
      .late_take(late_take[m]),
      .cand_wait(cand_wait[m]),
      .cfg_waiting(cfg_waiting),
      .cfg_aged(cfg_age[4]),
      .cfg_queue(cfg_addr_q[10:2]),
      .cfg_write(cfg_write_q),
      .cfg_field(cfg_addr_q[1:0]),
      .cfg_wdata(cfg_wdata_q),
      .cfg_take(cfg_take[m]),
      .cfg_sample_valid(cfg_sample_valid[m]),
      .cfg_sample_pending(cfg_sample_pending[m]),
      .cfg_done(cfg_done[m]),
      .cfg_word(cfg_word[m]),
      .admit_next(lane_admit[m]),
      .compare_base(compare_base[m]),
      .compare_alt_base(compare_alt_base[m]),
      .parity_error(parity_error[m]),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .wr_mask(wr_mask)
    );

    pbm_sram_64x64 u_sram (
      .clk(clk),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .wr_mask(wr_mask)
    );
  end

  // Verdict
  pbm_tally_compare u_compare (
    .clk(clk),
    .rst_n(reset_q),
    .request_valid(adm_c_valid),
    .request_macro(adm_c_macro),
    .lane_base(compare_base),
    .lane_alt_base(compare_alt_base),
    .threshold(threshold),
    .port_count(adm_c_port_count),
    .port_limit(port_limit),
    .verdict_valid(verdict_valid),
    .verdict_admit(verdict_admit),
    .lane_admit(lane_admit)
  );

  // Raise pending_full on any count of 16 or more, one edge after the count
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pending_full <= 1'b0;
    end else begin
      pending_full <= |pending_high;
    end
  end

  // Ingress-port counts
  pbm_tally_ports u_ports (
    .clk(clk),
    .rst_n(reset_q),
    .link_valid(link_valid_q),
    .link_port(link_port_q),
    .freed_valid(freed_valid_q),
    .freed_port(freed_port_q),
    .read_port_a(adm_r_port),
    .count_a(adm_port_count),
    .read_port_b(cfg_addr_q[PW-1:0]),
    .count_b(cfg_port_count)
  );

  // Registers
  logic [3:0] parity_errors_now;
  logic [31:0] reg_rdata;

  logic [3:0] parity_sum;

  // Count this cycle's errors, then add them a cycle later
  always_comb begin
    parity_sum = '0;
    for (int m = 0; m < LANES; m++) begin
      parity_sum = parity_sum + 4'(parity_error[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      parity_errors_now <= '0;
    end else begin
      parity_errors_now <= parity_sum;
    end
  end

  pbm_tally_regs u_regs (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .write(reg_access && cfg_write_q),
    .offset(cfg_addr_q[6:0]),
    .wdata(cfg_wdata_q[15:0]),
    .rdata(reg_rdata),
    .port_count(cfg_port_count),
    .parity_errors_now(parity_errors_now),
    .shift(shift),
    .port_limit(port_limit)
  );

  // Answer every access once
  logic array_done;
  logic [59:0] array_word;
  logic [31:0] array_rdata;

  always_comb begin
    array_word = '0;
    for (int m = 0; m < LANES; m++) begin
      array_word = array_word | (cfg_done[m] ? cfg_word[m] : '0);
    end
  end

  assign array_done = |cfg_done;

  always_comb begin
    array_rdata = '0;
    case (cfg_addr_q[1:0])
      2'd0: array_rdata[COUNT_W-1:0] = array_word[13:0];
      2'd1: array_rdata[COUNT_W-1:0] = array_word[27:14];
      2'd2: array_rdata = array_word[59:28];
      default: array_rdata[4:0] = cfg_pending;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= reg_access || array_done;
      if (cfg_write_q) begin
        cfg_rdata <= '0;
      end else if (reg_access) begin
        cfg_rdata <= reg_rdata;
      end else begin
        cfg_rdata <= array_rdata;
      end
    end
  end

endmodule
