// Ingress steering
module pbm_ingress
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // allocation port
  output logic ing_alloc_valid,
  input  logic ing_alloc_ready,
  output logic [CW-1:0] ing_alloc_cell,

  // enqueue link port
  input  logic ing_link_valid,
  output logic ing_link_ready,
  input  logic [CW-1:0] ing_link_cell,
  input  logic [CW-1:0] ing_link_next,
  input  logic ing_link_eop,
  input  logic [BW-1:0] ing_link_bytes,
  input  logic [KW-1:0] ing_link_copies,
  input  logic [PW-1:0] ing_link_port,

  // admission ports
  input  logic ing_adm_valid,
  output logic ing_adm_ready,
  input  logic [QW-1:0] ing_adm_queue,
  input  logic [PW-1:0] ing_adm_port,
  input  logic [LW-1:0] ing_adm_cells,
  output logic ing_verdict_valid,
  input  logic ing_verdict_ready,
  output logic ing_verdict_admit,

  // bank free channels
  input  logic [BANKS-1:0] free_valid,
  input  logic [BANKS-1:0][IW-1:0] free_index,
  output logic [BANKS-1:0] free_credit,

  // bank link channels
  output logic [BANKS-1:0] lnk_valid,
  output logic [IW-1:0] lnk_index,
  output logic [CW-1:0] lnk_next,
  output logic lnk_eop,
  output logic [BW-1:0] lnk_bytes,
  output logic [KW-1:0] lnk_copies,
  input  logic [BANKS-1:0] lnk_credit,

  // tally admission and ingress-port counts
  output logic adm_valid,
  output logic [QW-1:0] adm_queue,
  output logic [PW-1:0] adm_port,
  output logic [LW-1:0] adm_cells,
  input  logic verdict_valid,
  input  logic verdict_admit,
  input  logic adm_open,
  output logic link_valid,
  output logic [PW-1:0] link_port,

  // occupancy
  input  logic [BANKS-1:0][IW:0] load,
  output logic [BANKS-1:0] pick,
  output logic [BANKS-1:0] grant
);

  localparam int STAGE_DEPTH = 8;
  localparam int SW = $clog2(STAGE_DEPTH + 1);

  // The allocation queue holds 8 cells: the FIFO plus the two output flops.
  localparam int ALLOC_FIFO_DEPTH = 6;
  localparam int AW = $clog2(ALLOC_FIFO_DEPTH + 1);

  // Verdicts in flight fit in the FIFO plus the two output flops.
  localparam int VERDICT_FIFO_DEPTH = 8;
  localparam int VW = $clog2(VERDICT_FIFO_DEPTH + 1);
  localparam int VERDICT_ROOM = VERDICT_FIFO_DEPTH + 2;
  localparam int FLIGHT_W = $clog2(VERDICT_ROOM + 1);

  // Allocation

  logic [BANKS-1:0] free_hop_valid;
  logic [BANKS-1:0][IW-1:0] free_hop_index;
  logic [BANKS-1:0][IW-1:0] stage_head;
  logic [BANKS-1:0][SW-1:0] stage_count;
  logic [BANKS-1:0] staged;
  logic [BANKS-1:0][BANKS-1:0] beats;
  logic queue_room;
  logic [CW-1:0] alloc_data;
  logic [CW-1:0] alloc_head;
  logic [AW-1:0] alloc_count;
  logic alloc_pop;
  logic alloc_out_ready;
  logic alloc_taken;
  logic [1:0] grant_bank;

  // land the free channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_hop_valid <= '0;
      free_hop_index <= '0;
      free_credit <= '0;
    end else begin
      free_hop_valid <= free_valid;
      free_hop_index <= free_index;
      free_credit <= pick;
    end
  end

  // stage free cells of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    pbm_fifo #(
      .WIDTH(IW),
      .DEPTH(STAGE_DEPTH)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .push(free_hop_valid[b]),
      .push_data(free_hop_index[b]),
      .pop(pick[b]),
      .head(stage_head[b]),
      .count(stage_count[b])
    );

    assign staged[b] = stage_count[b] != '0;
  end

  // rank banks by load, the lower number first on a tie
  for (genvar a = 0; a < BANKS; a++) begin : g_rank
    for (genvar b = 0; b < BANKS; b++) begin : g_pair
      if (a < b) begin : g_lower
        assign beats[a][b] = load[a] <= load[b];
      end else if (a > b) begin : g_higher
        assign beats[a][b] = load[a] < load[b];
      end else begin : g_self
        assign beats[a][b] = 1'b1;
      end
    end

    // pick the least-loaded bank with a staged cell
    assign pick[a] = staged[a] && queue_room && &(beats[a] | ~staged);
  end

  // form the picked cell
  always_comb begin
    alloc_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pick[b]) begin
        alloc_data = alloc_data | {2'(b), stage_head[b]};
      end
    end
  end

  pbm_fifo #(
    .WIDTH(CW),
    .DEPTH(ALLOC_FIFO_DEPTH)
  ) u_alloc_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(|pick),
    .push_data(alloc_data),
    .pop(alloc_pop),
    .head(alloc_head),
    .count(alloc_count)
  );

  assign alloc_pop = alloc_count != '0 && alloc_out_ready;
  assign queue_room = alloc_count != AW'(ALLOC_FIFO_DEPTH) || alloc_pop;

  pbm_out_stage #(
    .WIDTH(CW)
  ) u_alloc_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(alloc_count != '0),
    .in_data(alloc_head),
    .in_ready(alloc_out_ready),
    .out_valid(ing_alloc_valid),
    .out_data(ing_alloc_cell),
    .out_ready(ing_alloc_ready),
    .taken(alloc_taken)
  );

  // note the bank of a granted cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_bank <= '0;
    end else begin
      grant_bank <= ing_alloc_cell[CW-1:IW];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = alloc_taken && grant_bank == 2'(b);
    end
  end

  // Enqueue link

  logic link_accept;
  logic [BANKS-1:0] link_spare_one;
  logic [BANKS-1:0] link_spare_two;
  logic [BANKS-1:0] link_spare;

  assign link_accept = ing_link_valid && ing_link_ready;

  // land the link and steer it by bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid <= '0;
      lnk_index <= '0;
      lnk_next <= '0;
      lnk_eop <= 1'b0;
      lnk_bytes <= '0;
      lnk_copies <= '0;
      link_valid <= 1'b0;
      link_port <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        lnk_valid[b] <= link_accept && ing_link_cell[CW-1:IW] == 2'(b);
      end
      lnk_index <= ing_link_cell[IW-1:0];
      lnk_next <= ing_link_next;
      lnk_eop <= ing_link_eop;
      lnk_bytes <= ing_link_bytes;
      lnk_copies <= ing_link_copies;
      link_valid <= link_accept;
      link_port <= ing_link_port;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_link_credit
    pbm_credit #(
      .DEPTH(8)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .take(lnk_valid[b]),
      .credit(lnk_credit[b]),
      .available(),
      .spare_one(link_spare_one[b]),
      .spare_two(link_spare_two[b])
    );
  end

  // keep a credit for the link that may be taken on this edge
  assign link_spare = ing_link_ready ? link_spare_two : link_spare_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_link_ready <= 1'b0;
    end else begin
      ing_link_ready <= &link_spare;
    end
  end

  // Admission

  logic adm_accept;
  logic verdict_head;
  logic [VW-1:0] verdict_count;
  logic verdict_push;
  logic verdict_pop;
  logic verdict_out_ready;
  logic verdict_taken;
  logic [FLIGHT_W-1:0] in_flight;
  logic [FLIGHT_W-1:0] in_flight_next;

  assign adm_accept = ing_adm_valid && ing_adm_ready;

  // land the request, which goes on to the tally as it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
      adm_queue <= '0;
      adm_port <= '0;
      adm_cells <= '0;
    end else begin
      adm_valid <= adm_accept;
      adm_queue <= ing_adm_queue;
      adm_port <= ing_adm_port;
      adm_cells <= ing_adm_cells;
    end
  end

  // queue verdicts, passing an empty queue straight to the output
  assign verdict_pop = verdict_count != '0 && verdict_out_ready;
  assign verdict_push = verdict_valid && !(verdict_count == '0 && verdict_out_ready);

  pbm_fifo #(
    .WIDTH(1),
    .DEPTH(VERDICT_FIFO_DEPTH)
  ) u_verdict_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(verdict_push),
    .push_data(verdict_admit),
    .pop(verdict_pop),
    .head(verdict_head),
    .count(verdict_count)
  );

  pbm_out_stage #(
    .WIDTH(1)
  ) u_verdict_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(verdict_count != '0 || verdict_valid),
    .in_data(verdict_count != '0 ? verdict_head : verdict_admit),
    .in_ready(verdict_out_ready),
    .out_valid(ing_verdict_valid),
    .out_data(ing_verdict_admit),
    .out_ready(ing_verdict_ready),
    .taken(verdict_taken)
  );

  // count requests from the port flop until their verdict is taken
  assign in_flight_next = in_flight + FLIGHT_W'(adm_valid) - FLIGHT_W'(verdict_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // keep room for the request that may be taken on this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_adm_ready <= 1'b0;
    end else begin
      ing_adm_ready <= adm_open && (in_flight_next + FLIGHT_W'(ing_adm_ready) < FLIGHT_W'(VERDICT_ROOM));
    end
  end

endmodule
