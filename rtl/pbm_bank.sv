// Bank partition
module pbm_bank
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // transmit decrements, port 0
  input  logic tx0_valid,
  input  logic [IW-1:0] tx0_index,
  input  logic [PW-1:0] tx0_port,
  input  logic [TW-1:0] tx0_tag,
  output logic tx0_credit,

  // transmit decrements, port 1
  input  logic tx1_valid,
  input  logic [IW-1:0] tx1_index,
  input  logic [PW-1:0] tx1_port,
  input  logic [TW-1:0] tx1_tag,
  output logic tx1_credit,

  // late-drop reclaim decrements
  input  logic rcl_valid,
  input  logic [IW-1:0] rcl_index,
  input  logic [PW-1:0] rcl_port,
  input  logic [TW-1:0] rcl_tag,
  output logic rcl_credit,

  // enqueue link writes
  input  logic lnk_valid,
  input  logic [IW-1:0] lnk_index,
  input  logic [CW-1:0] lnk_next,
  input  logic lnk_eop,
  input  logic [BW-1:0] lnk_bytes,
  input  logic [KW-1:0] lnk_copies,
  output logic lnk_credit,

  // decrement results
  output logic res_valid,
  output logic [1:0] res_source,
  output logic [TW-1:0] res_tag,
  output logic [CW-1:0] res_next,
  output logic res_eop,
  output logic [BW-1:0] res_bytes,
  output logic res_error,
  output logic res_freed,
  output logic [PW-1:0] res_port,

  // free cells to the top's staging buffer
  output logic free_valid,
  output logic [IW-1:0] free_index,
  input  logic free_credit,

  // configuration
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  localparam int HALVES = 2 * MACROS;

  // registered partition reset
  logic bank_rst_n;

  // request queues
  logic tx0_arrived;
  logic tx0_queued;
  logic [IW-1:0] tx0_head_index;
  logic [PW-1:0] tx0_head_port;
  logic [TW-1:0] tx0_head_tag;
  logic tx1_arrived;
  logic tx1_queued;
  logic [IW-1:0] tx1_head_index;
  logic [PW-1:0] tx1_head_port;
  logic [TW-1:0] tx1_head_tag;
  logic reclaim_arrived;
  logic reclaim_queued;
  logic [IW-1:0] reclaim_head_index;
  logic [PW-1:0] reclaim_head_port;
  logic [TW-1:0] reclaim_head_tag;

  // grant
  logic grant_tx0;
  logic grant_tx1;
  logic grant_reclaim;
  logic grant_pop;
  logic grant_config;
  logic grant_decrement;
  logic grant_any;
  logic [IW-1:0] grant_index;
  logic [PW-1:0] grant_port;
  logic [TW-1:0] grant_tag;
  logic [MACROS-1:0] grant_macro;

  // free cells and configuration
  logic pop_request;
  logic [IW-1:0] free_head;
  logic prefetch_full;
  logic entry_request;
  logic entry_urgent;
  logic entry_write;
  logic [IW-1:0] entry_index;
  logic [31:0] entry_wdata;

  // issue stage, drives the read address
  logic issue_valid;
  logic issue_decrement;
  logic issue_pop;
  logic issue_config;
  logic issue_write;
  logic [1:0] issue_source;
  logic [TW-1:0] issue_tag;
  logic [PW-1:0] issue_port;
  logic [IW-1:0] issue_index;
  logic [MACROS-1:0] issue_macro;
  logic [1:0] issue_half;

  // waiting link writes
  logic link_hit;
  logic [31:0] link_entry;
  logic link_write_valid;
  logic [IW-1:0] link_write_index;
  logic [MACROS-1:0] link_write_macro;
  logic [31:0] link_write_entry;

  // forward compare during the read
  logic hit_modify;
  logic hit_commit;
  logic hit_forward;

  // modify stage
  logic modify_valid;
  logic modify_decrement;
  logic modify_pop;
  logic modify_config;
  logic modify_write;
  logic [1:0] modify_source;
  logic [TW-1:0] modify_tag;
  logic [PW-1:0] modify_port;
  logic [IW-1:0] modify_index;
  logic [MACROS-1:0] modify_macro;
  logic [HALVES-1:0] select_sram;
  logic select_writeback;
  logic select_forward;
  logic [31:0] forward_entry;
  logic [63:0] read_data [MACROS];
  logic [31:0] selected;
  logic [KW-1:0] selected_copies;
  logic [KW-1:0] copies_less;
  logic copies_one;
  logic copies_zero;
  logic parity_bad;

  // write-back stage
  logic writeback_valid;
  logic writeback_decrement;
  logic writeback_pop;
  logic writeback_config;
  logic writeback_write;
  logic [1:0] writeback_source;
  logic [TW-1:0] writeback_tag;
  logic [PW-1:0] writeback_port;
  logic [IW-1:0] writeback_index;
  logic [MACROS-1:0] writeback_macro;
  logic [31:0] writeback_entry;
  logic [KW-1:0] writeback_copies;
  logic writeback_one;
  logic writeback_zero;
  logic writeback_parity;
  logic writeback_error;
  logic decrement_applies;
  logic freed;
  logic push;
  logic [CW-1:0] next_value;
  logic [PARITY_BITS-1:0] parity_value;
  logic [31:0] decremented;
  logic [31:0] writeback_value;

  function automatic logic [MACROS-1:0] macro_select(input logic [IW-9:0] block);
    logic [MACROS-1:0] select;
    for (int m = 0; m < MACROS; m++) begin
      select[m] = block == (IW-8)'(m);
    end
    return select;
  endfunction

  // register the reset at the partition edge
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // the flow stitches the scan chains
  assign scan_out = '0;

  // queue decrements by source
  pbm_bank_queue u_tx0 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .in_valid(tx0_valid),
    .in_index(tx0_index),
    .in_port(tx0_port),
    .in_tag(tx0_tag),
    .credit(tx0_credit),
    .arrived(tx0_arrived),
    .queued(tx0_queued),
    .head_index(tx0_head_index),
    .head_port(tx0_head_port),
    .head_tag(tx0_head_tag),
    .grant(grant_tx0)
  );

  pbm_bank_queue u_tx1 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .in_valid(tx1_valid),
    .in_index(tx1_index),
    .in_port(tx1_port),
    .in_tag(tx1_tag),
    .credit(tx1_credit),
    .arrived(tx1_arrived),
    .queued(tx1_queued),
    .head_index(tx1_head_index),
    .head_port(tx1_head_port),
    .head_tag(tx1_head_tag),
    .grant(grant_tx1)
  );

  pbm_bank_queue u_reclaim (
    .clk(clk),
    .rst_n(bank_rst_n),
    .in_valid(rcl_valid),
    .in_index(rcl_index),
    .in_port(rcl_port),
    .in_tag(rcl_tag),
    .credit(rcl_credit),
    .arrived(reclaim_arrived),
    .queued(reclaim_queued),
    .head_index(reclaim_head_index),
    .head_port(reclaim_head_port),
    .head_tag(reclaim_head_tag),
    .grant(grant_reclaim)
  );

  // arbitrate from registered request flags
  pbm_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(bank_rst_n),
    .tx0_arrived(tx0_arrived),
    .tx0_queued(tx0_queued),
    .tx1_arrived(tx1_arrived),
    .tx1_queued(tx1_queued),
    .reclaim_arrived(reclaim_arrived),
    .reclaim_queued(reclaim_queued),
    .pop_request(pop_request),
    .config_request(entry_request),
    .config_urgent(entry_urgent),
    .grant_tx0(grant_tx0),
    .grant_tx1(grant_tx1),
    .grant_reclaim(grant_reclaim),
    .grant_pop(grant_pop),
    .grant_config(grant_config)
  );

  // select the granted request
  assign grant_decrement = grant_tx0 | grant_tx1 | grant_reclaim;
  assign grant_any = grant_decrement | grant_pop | grant_config;
  assign grant_index = ({IW{grant_tx0}} & tx0_head_index)
                     | ({IW{grant_tx1}} & tx1_head_index)
                     | ({IW{grant_reclaim}} & reclaim_head_index)
                     | ({IW{grant_pop}} & free_head)
                     | ({IW{grant_config}} & entry_index);
  assign grant_port = ({PW{grant_tx0}} & tx0_head_port)
                    | ({PW{grant_tx1}} & tx1_head_port)
                    | ({PW{grant_reclaim}} & reclaim_head_port);
  assign grant_tag = ({TW{grant_tx0}} & tx0_head_tag)
                   | ({TW{grant_tx1}} & tx1_head_tag)
                   | ({TW{grant_reclaim}} & reclaim_head_tag);

  // decode each source's macro ahead of the grant, to keep the grant path short for B0
  assign grant_macro = ({MACROS{grant_tx0}} & macro_select(tx0_head_index[IW-1:8]))
                     | ({MACROS{grant_tx1}} & macro_select(tx1_head_index[IW-1:8]))
                     | ({MACROS{grant_reclaim}} & macro_select(reclaim_head_index[IW-1:8]))
                     | ({MACROS{grant_pop}} & macro_select(free_head[IW-1:8]))
                     | ({MACROS{grant_config}} & macro_select(entry_index[IW-1:8]));

  // issue the read with one-hot macro and half selects
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      issue_valid <= 1'b0;
      issue_decrement <= 1'b0;
      issue_pop <= 1'b0;
      issue_config <= 1'b0;
      issue_write <= 1'b0;
      issue_source <= '0;
      issue_tag <= '0;
      issue_port <= '0;
      issue_index <= '0;
      issue_macro <= '0;
      issue_half <= '0;
    end else begin
      issue_valid <= grant_any;
      issue_decrement <= grant_decrement;
      issue_pop <= grant_pop;
      issue_config <= grant_config;
      issue_write <= grant_config & entry_write;
      issue_source <= {grant_reclaim, grant_tx1};
      issue_tag <= grant_tag;
      issue_port <= grant_port;
      issue_index <= grant_index;
      issue_macro <= grant_macro;
      issue_half <= {grant_index[0], ~grant_index[0]};
    end
  end

  // hold link writes until their macro's write port is free
  pbm_bank_link u_link (
    .clk(clk),
    .rst_n(bank_rst_n),
    .lnk_valid(lnk_valid),
    .lnk_index(lnk_index),
    .lnk_next(lnk_next),
    .lnk_eop(lnk_eop),
    .lnk_bytes(lnk_bytes),
    .lnk_copies(lnk_copies),
    .lnk_credit(lnk_credit),
    .lookup_valid(issue_valid),
    .lookup_index(issue_index),
    .hit(link_hit),
    .hit_entry(link_entry),
    .busy_macro(modify_macro & {MACROS{modify_valid}}),
    .write_valid(link_write_valid),
    .write_index(link_write_index),
    .write_macro(link_write_macro),
    .write_entry(link_write_entry)
  );

  // entry macros, written by the pipeline or by a link write
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic pipeline_write;
    logic link_write;
    logic [6:0] write_row;
    logic write_odd;
    logic [31:0] write_word;

    assign pipeline_write = writeback_valid & writeback_macro[m];
    assign link_write = link_write_valid & link_write_macro[m];
    assign write_row = pipeline_write ? writeback_index[7:1] : link_write_index[7:1];
    assign write_odd = pipeline_write ? writeback_index[0] : link_write_index[0];
    assign write_word = pipeline_write ? writeback_value : link_write_entry;

    pbm_sram_128x64 u_sram (
      .clk(clk),
      .rd_en(issue_valid & issue_macro[m]),
      .rd_addr(issue_index[7:1]),
      .rd_data(read_data[m]),
      .wr_en(pipeline_write | link_write),
      .wr_addr(write_row),
      .wr_data({write_word, write_word}),
      .wr_mask({{32{write_odd}}, {32{~write_odd}}})
    );
  end

  // find the newest copy of the entry being read: the update now in
  // modify, the write on this edge (the macro returns the old word), or a
  // waiting link write
  assign hit_modify = modify_valid & (modify_index == issue_index);
  assign hit_commit = writeback_valid & (writeback_index == issue_index);
  assign hit_forward = hit_commit | link_hit;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      modify_valid <= 1'b0;
      modify_decrement <= 1'b0;
      modify_pop <= 1'b0;
      modify_config <= 1'b0;
      modify_write <= 1'b0;
      modify_source <= '0;
      modify_tag <= '0;
      modify_port <= '0;
      modify_index <= '0;
      modify_macro <= '0;
      select_sram <= '0;
      select_writeback <= 1'b0;
      select_forward <= 1'b0;
      forward_entry <= '0;
    end else begin
      modify_valid <= issue_valid;
      modify_decrement <= issue_decrement;
      modify_pop <= issue_pop;
      modify_config <= issue_config;
      modify_write <= issue_write;
      modify_source <= issue_source;
      modify_tag <= issue_tag;
      modify_port <= issue_port;
      modify_index <= issue_index;
      modify_macro <= issue_macro;
      for (int m = 0; m < MACROS; m++) begin
        for (int h = 0; h < 2; h++) begin
          select_sram[2*m+h] <= issue_valid & ~hit_modify & ~hit_forward & issue_macro[m] & issue_half[h];
        end
      end
      select_writeback <= issue_valid & hit_modify;
      select_forward <= issue_valid & ~hit_modify & hit_forward;
      forward_entry <= hit_commit ? writeback_value : link_entry;
    end
  end

  // select the entry as an AND-OR of every half and forward source
  always_comb begin
    selected = ({32{select_writeback}} & writeback_value) | ({32{select_forward}} & forward_entry);
    for (int m = 0; m < MACROS; m++) begin
      selected = selected | ({32{select_sram[2*m]}} & read_data[m][31:0]);
      selected = selected | ({32{select_sram[2*m+1]}} & read_data[m][63:32]);
    end
  end

  // decrement, and detect zero and parity in parallel
  assign selected_copies = selected[E_COPIES +: KW];
  assign copies_less = selected_copies - KW'(1);
  assign copies_one = selected_copies == KW'(1);
  assign copies_zero = selected_copies == '0;
  assign parity_bad = |(entry_parity(selected[CW-1:0], selected[E_EOP], selected[E_BYTES +: BW], selected_copies) ^ selected[31:E_PARITY]);

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      writeback_valid <= 1'b0;
      writeback_decrement <= 1'b0;
      writeback_pop <= 1'b0;
      writeback_config <= 1'b0;
      writeback_write <= 1'b0;
      writeback_source <= '0;
      writeback_tag <= '0;
      writeback_port <= '0;
      writeback_index <= '0;
      writeback_macro <= '0;
      writeback_entry <= '0;
      writeback_copies <= '0;
      writeback_one <= 1'b0;
      writeback_zero <= 1'b0;
      writeback_parity <= 1'b0;
    end else begin
      writeback_valid <= modify_valid;
      writeback_decrement <= modify_decrement;
      writeback_pop <= modify_pop;
      writeback_config <= modify_config;
      writeback_write <= modify_write;
      writeback_source <= modify_source;
      writeback_tag <= modify_tag;
      writeback_port <= modify_port;
      writeback_index <= modify_index;
      writeback_macro <= modify_macro;
      writeback_entry <= selected;
      writeback_copies <= copies_less;
      writeback_one <= copies_one;
      writeback_zero <= copies_zero;
      writeback_parity <= parity_bad;
    end
  end

  // free a cell at zero, onto the list when the prefetch FIFO is full
  assign writeback_error = writeback_parity | writeback_zero;
  assign decrement_applies = writeback_decrement & ~writeback_error;
  assign freed = writeback_valid & writeback_decrement & writeback_one & ~writeback_parity;
  assign push = freed & prefetch_full;
  assign next_value = push ? CW'(free_head) : writeback_entry[CW-1:0];

  // patch the parity bits over next and over copies; the entry passed its
  // check, so each bit changes by the parity of the change
  always_comb begin
    parity_value = writeback_entry[31:E_PARITY];
    parity_value[0] = push ? ^free_head : writeback_entry[E_PARITY];
    parity_value[PARITY_BITS-1] = parity_value[PARITY_BITS-1] ^ (^(writeback_entry[E_COPIES +: KW] ^ writeback_copies));
  end

  assign decremented = {parity_value, writeback_copies, writeback_entry[E_COPIES-1:E_EOP], next_value};

  // write back every update, unchanged entries included, so that a retired
  // link write always lands
  always_comb begin
    if (writeback_write) begin
      writeback_value = entry_wdata;
    end else if (decrement_applies) begin
      writeback_value = decremented;
    end else begin
      writeback_value = writeback_entry;
    end
  end

  // return the result
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      res_valid <= 1'b0;
      res_source <= '0;
      res_tag <= '0;
      res_port <= '0;
      res_next <= '0;
      res_eop <= 1'b0;
      res_bytes <= '0;
      res_error <= 1'b0;
      res_freed <= 1'b0;
    end else begin
      res_valid <= writeback_valid & writeback_decrement;
      res_source <= writeback_source;
      res_tag <= writeback_tag;
      res_port <= writeback_port;
      res_next <= writeback_entry[CW-1:0];
      res_eop <= writeback_entry[E_EOP];
      res_bytes <= writeback_entry[E_BYTES +: BW];
      res_error <= writeback_error;
      res_freed <= freed;
    end
  end

  // supply free cells
  pbm_bank_free u_free (
    .clk(clk),
    .rst_n(bank_rst_n),
    .freed_valid(freed & ~prefetch_full),
    .push_valid(push),
    .pop_done(writeback_valid & writeback_pop),
    .writeback_index(writeback_index),
    .pop_next(writeback_entry[IW-1:0]),
    .pop_grant(grant_pop),
    .pop_request(pop_request),
    .head(free_head),
    .full(prefetch_full),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_credit(free_credit)
  );

  // configuration access and error counts
  pbm_bank_registers u_registers (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .entry_request(entry_request),
    .entry_urgent(entry_urgent),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_wdata(entry_wdata),
    .entry_grant(grant_config),
    .entry_done(writeback_valid & writeback_config),
    .entry_rdata(writeback_entry),
    .parity_error(writeback_valid & writeback_decrement & writeback_parity),
    .lost_cell(writeback_valid & writeback_decrement & writeback_error)
  );

endmodule
