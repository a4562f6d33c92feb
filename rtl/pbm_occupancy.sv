// Bank occupancy and free count
module pbm_occupancy
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // cells entering the allocation queue and granted
  input  logic [BANKS-1:0] pick,
  input  logic [BANKS-1:0] grant,

  // cells freed, from the landing flops
  input  logic [BANKS-1:0] freed_valid,

  // counts
  output logic [BANKS-1:0][IW:0] held,
  output logic [BANKS-1:0][IW:0] load,
  output logic [FW-1:0] free_cells
);

  logic [FW-1:0] held_sum;

  // Held counts cells granted and not yet freed. Load adds the cells still
  // waiting in the allocation queue and steers the choice of bank.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        held[b] <= '0;
        load[b] <= '0;
      end else begin
        if (grant[b] && !freed_valid[b]) begin
          held[b] <= held[b] + 1'b1;
        end else if (!grant[b] && freed_valid[b]) begin
          held[b] <= held[b] - 1'b1;
        end
        if (pick[b] && !freed_valid[b]) begin
          load[b] <= load[b] + 1'b1;
        end else if (!pick[b] && freed_valid[b]) begin
          load[b] <= load[b] - 1'b1;
        end
      end
    end
  end

  // sum the held cells
  always_comb begin
    held_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      held_sum = held_sum + FW'(held[b]);
    end
  end

  // register the free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= FW'(BANKS * BANK_CELLS);
    end else begin
      free_cells <= FW'(BANKS * BANK_CELLS) - held_sum;
    end
  end

endmodule
