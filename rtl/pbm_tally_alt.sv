// Admitted version of the operation behind an admission
module pbm_tally_alt
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // admission in the compare stage, one-hot macro
  input  logic request_valid,
  input  logic [7:0] request_macro,

  // operands from every lane
  input  logic [7:0] follow_valid,
  input  logic [7:0][4:0] follow_pending,
  input  logic [7:0][LW-1:0] follow_cells,
  input  logic [7:0][COUNT_W-1:0] admit_count,
  input  logic [7:0][COUNT_W-1:0] admit_watermark,
  input  logic [7:0][31:0] admit_drops,

  // result for the lane whose bit is set
  output logic [7:0] alt_macro,
  output logic [COUNT_W-1:0] alt_base,
  output logic [COUNT_W-1:0] alt_plus,
  output logic [COUNT_W-1:0] alt_minus,
  output logic [COUNT_W-1:0] alt_watermark,
  output logic [31:0] alt_drops,
  output logic [31:0] alt_drops_next
);

  logic active;
  logic [4:0] pending;
  logic [LW-1:0] cells;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] watermark;
  logic [31:0] drops;
  logic [COUNT_W-1:0] base;
  logic [COUNT_W-1:0] plus;
  logic [COUNT_W-1:0] minus;
  logic [31:0] drops_next;

  // Select the admission's lane
  always_comb begin
    pending = '0;
    cells = '0;
    count = '0;
    watermark = '0;
    drops = '0;
    for (int m = 0; m < 8; m++) begin
      pending = pending | (request_macro[m] ? follow_pending[m] : '0);
      cells = cells | (request_macro[m] ? follow_cells[m] : '0);
      count = count | (request_macro[m] ? admit_count[m] : '0);
      watermark = watermark | (request_macro[m] ? admit_watermark[m] : '0);
      drops = drops | (request_macro[m] ? admit_drops[m] : '0);
    end
  end

  assign active = request_valid && |(request_macro & follow_valid);

  pbm_tally_update u_update (
    .count(count),
    .drops(drops),
    .pending(pending),
    .cells(cells),
    .base(base),
    .plus(plus),
    .minus(minus),
    .drops_next(drops_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alt_macro <= '0;
      alt_base <= '0;
      alt_plus <= '0;
      alt_minus <= '0;
      alt_watermark <= '0;
      alt_drops <= '0;
      alt_drops_next <= '0;
    end else begin
      alt_macro <= active ? request_macro : '0;
      alt_base <= base;
      alt_plus <= plus;
      alt_minus <= minus;
      alt_watermark <= watermark;
      alt_drops <= drops;
      alt_drops_next <= drops_next;
    end
  end

endmodule
