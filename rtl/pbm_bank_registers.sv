// Bank configuration access and registers
module pbm_bank_registers
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration port
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // entry access through the pipeline
  output logic entry_request,
  output logic entry_urgent,
  output logic entry_write,
  output logic [IW-1:0] entry_index,
  output logic [31:0] entry_wdata,
  input  logic entry_grant,
  input  logic entry_done,
  input  logic [31:0] entry_rdata,

  // decrement errors
  input  logic parity_error,
  input  logic lost_cell
);

  localparam logic [3:0] PARITY_ERRORS = 4'h0;
  localparam logic [3:0] LOST_CELLS = 4'h1;
  localparam logic [3:0] STATUS = 4'h3;

  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  logic access_register;
  logic access_entry;
  logic access_empty;
  logic register_write;
  logic [31:0] register_data;

  logic hold_enable;
  logic hold_clk;
  logic [3:0] waited;

  logic [15:0] parity_errors;
  logic [15:0] lost_cells;
  logic parity_seen;
  logic count_enable;
  logic count_clk;

  // land the access in a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // decode registers, entries and indexes beyond the bank
  assign access_register = access_valid & access_addr[15];
  assign access_entry = access_valid & ~access_addr[15] & (access_addr[14:0] < 15'(BANK_CELLS));
  assign access_empty = access_valid & ~access_addr[15] & ~access_entry;
  assign register_write = access_register & access_write;

  // hold an entry access until the pipeline takes it
  assign hold_enable = ~rst_n | access_entry;

  pbm_icg u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      entry_index <= '0;
      entry_wdata <= '0;
    end else begin
      entry_write <= access_write;
      entry_index <= access_addr[IW-1:0];
      entry_wdata <= access_wdata;
    end
  end

  // take an idle slot, or the next slot after 16 cycles of waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_request <= 1'b0;
      entry_urgent <= 1'b0;
      waited <= '0;
    end else if (access_entry) begin
      entry_request <= 1'b1;
      entry_urgent <= 1'b0;
      waited <= '0;
    end else if (entry_grant) begin
      entry_request <= 1'b0;
      entry_urgent <= 1'b0;
      waited <= '0;
    end else if (entry_request) begin
      entry_urgent <= entry_urgent | (waited == 4'd15);
      waited <= waited + 4'd1;
    end
  end

  // count decrement errors
  assign count_enable = ~rst_n | parity_error | lost_cell | register_write;

  pbm_icg u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      parity_errors <= '0;
      lost_cells <= '0;
      parity_seen <= 1'b0;
    end else begin
      if (register_write && access_addr[3:0] == PARITY_ERRORS) begin
        parity_errors <= access_wdata[15:0];
      end else if (parity_error && parity_errors != 16'hFFFF) begin
        parity_errors <= parity_errors + 16'd1;
      end
      if (register_write && access_addr[3:0] == LOST_CELLS) begin
        lost_cells <= access_wdata[15:0];
      end else if (lost_cell && lost_cells != 16'hFFFF) begin
        lost_cells <= lost_cells + 16'd1;
      end
      if (parity_error) begin
        parity_seen <= 1'b1;
      end else if (register_write && access_addr[3:0] == STATUS && access_wdata[0]) begin
        parity_seen <= 1'b0;
      end
    end
  end

  // read a register
  always_comb begin
    case (access_addr[3:0])
      PARITY_ERRORS: register_data = {16'd0, parity_errors};
      LOST_CELLS: register_data = {16'd0, lost_cells};
      STATUS: register_data = {31'd0, parity_seen};
      default: register_data = '0;
    endcase
  end

  // answer every access once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= access_register | access_empty | entry_done;
      if (entry_done && !entry_write) begin
        cfg_rdata <= entry_rdata;
      end else if (access_register && !access_write) begin
        cfg_rdata <= register_data;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
