// Tally registers
module pbm_tally_regs
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // register access
  input  logic write,
  input  logic [6:0] offset,
  input  logic [15:0] wdata,
  output logic [31:0] rdata,

  // port count at the offset, for reads
  input  logic [COUNT_W-1:0] port_count,

  // queue-array parity errors this cycle
  input  logic [3:0] parity_errors_now,

  output logic [7:0][3:0] shift,
  output logic [COUNT_W-1:0] port_limit
);

  localparam logic [6:0] OFFSET_PORT_LIMIT = 7'h08;
  localparam logic [6:0] OFFSET_PARITY_ERRORS = 7'h09;
  localparam logic [6:0] OFFSET_STATUS = 7'h0A;

  logic setting_write;
  logic gated_clk;
  logic [15:0] parity_errors;
  logic [16:0] parity_sum;
  logic parity_seen;

  // Gate the threshold settings, which change only on a write
  assign setting_write = write && (offset <= OFFSET_PORT_LIMIT);

  pbm_icg u_settings_gate (
    .clk(clk),
    .enable(setting_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      shift <= {8{4'd1}};
      port_limit <= '1;
    end else if (setting_write) begin
      for (int c = 0; c < 8; c++) begin
        if (offset == 7'(c)) begin
          shift[c] <= wdata[3:0];
        end
      end
      if (offset == OFFSET_PORT_LIMIT) begin
        port_limit <= wdata[COUNT_W-1:0];
      end
    end
  end

  // Count parity errors, saturating; a write sets the count
  assign parity_sum = {1'b0, parity_errors} + 17'(parity_errors_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_errors <= '0;
    end else if (write && offset == OFFSET_PARITY_ERRORS) begin
      parity_errors <= wdata[15:0];
    end else if (parity_sum[16]) begin
      parity_errors <= '1;
    end else begin
      parity_errors <= parity_sum[15:0];
    end
  end

  // Keep the sticky bit; an error in the cycle of the clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= 1'b0;
    end else if (parity_errors_now != '0) begin
      parity_seen <= 1'b1;
    end else if (write && offset == OFFSET_STATUS && wdata[0]) begin
      parity_seen <= 1'b0;
    end
  end

  // Read back
  always_comb begin
    rdata = '0;
    if (offset[6]) begin
      rdata[COUNT_W-1:0] = port_count;
    end else if (offset < OFFSET_PORT_LIMIT) begin
      rdata[3:0] = shift[offset[2:0]];
    end else if (offset == OFFSET_PORT_LIMIT) begin
      rdata[COUNT_W-1:0] = port_limit;
    end else if (offset == OFFSET_PARITY_ERRORS) begin
      rdata[15:0] = parity_errors;
    end else if (offset == OFFSET_STATUS) begin
      rdata[0] = parity_seen;
    end
  end

endmodule
