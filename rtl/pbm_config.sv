// Configuration engine and top registers
module pbm_config
  import pbm_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // commands from the ring node
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic cmd_write,
  input  logic [31:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic rsp_valid,
  output logic [1:0] rsp_status,
  output logic [31:0] rsp_rdata,

  // partition accesses, banks 0 to 3 then the tally
  output logic [BANKS:0] part_valid,
  output logic part_write,
  output logic [15:0] part_addr,
  output logic [31:0] part_wdata,
  input  logic [BANKS:0] part_rvalid,
  input  logic [BANKS:0][31:0] part_rdata,

  // status sources
  input  logic [BANKS-1:0][IW:0] held,
  input  logic [FW-1:0] free_cells,
  input  logic [WALK_SLOTS-1:0] walk_ended,
  input  logic [WALK_SLOTS-1:0] walk_error,
  input  logic [WALK_SLOTS-1:0] walk_mismatch
);

  localparam logic [31:0] ID_VALUE = 32'h5042_4D41;
  localparam int TALLY = BANKS;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t state;
  logic take;
  logic hop_enable;
  logic hop_clk;
  logic [3:0] op_unit;
  logic op_upper_zero;
  logic op_offset_high;
  logic [15:0] offset;
  logic unit_top;
  logic unit_tally;
  logic unit_bank;
  logic known;
  logic in_range;
  logic [BANKS:0] target;
  logic send;
  logic local_write;
  logic [31:0] local_rdata;
  logic [31:0] returned;
  logic [1:0] status_bits;
  logic [15:0] walks;
  logic [15:0] walk_errors;
  logic [15:0] walk_mismatches;
  logic [31:0] scratch;
  logic scratch_enable;
  logic scratch_clk;

  assign take = cmd_valid && cmd_ready;

  // Hold the command in gated flops that also drive the partition hop. The
  // register bit of a partition address is formed here from the unit.
  assign hop_enable = take || !rst_n;

  pbm_icg u_hop_icg (
    .clk(clk),
    .enable(hop_enable),
    .test_enable(scan_en),
    .gated_clk(hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    if (!rst_n) begin
      part_write <= 1'b0;
      part_addr <= '0;
      part_wdata <= '0;
      op_unit <= '0;
      op_upper_zero <= 1'b0;
      op_offset_high <= 1'b0;
    end else begin
      part_write <= cmd_write;
      part_addr <= {cmd_addr[19] || cmd_addr[19:16] == 4'd2, cmd_addr[14:0]};
      part_wdata <= cmd_wdata;
      op_unit <= cmd_addr[19:16];
      op_upper_zero <= cmd_addr[31:20] == '0;
      op_offset_high <= cmd_addr[15];
    end
  end

  // decode the unit and the offset range
  assign offset = {op_offset_high, part_addr[14:0]};
  assign unit_top = op_unit == 4'd0;
  assign unit_tally = op_unit == 4'd1 || op_unit == 4'd2;
  assign unit_bank = op_unit[3:2] == 2'b01 || op_unit[3:2] == 2'b10;
  assign known = op_upper_zero && (unit_top || unit_tally || unit_bank);

  always_comb begin
    case (op_unit)
      4'd1: in_range = offset[15:11] == '0;
      4'd2: in_range = offset[15:7] == '0;
      4'd4, 4'd5, 4'd6, 4'd7: in_range = offset < 16'(BANK_CELLS);
      4'd8, 4'd9, 4'd10, 4'd11: in_range = offset[15:4] == '0;
      default: in_range = 1'b0;
    endcase
  end

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      target[p] = unit_bank && op_unit[1:0] == 2'(p) && in_range;
    end
    target[TALLY] = unit_tally && in_range;
  end

  assign send = op_upper_zero && |target;

  // read a top register
  always_comb begin
    local_rdata = '0;
    if (offset[15:5] == '0) begin
      case (offset[4:0])
        5'h00: local_rdata = ID_VALUE;
        5'h01: local_rdata = 32'(status_bits);
        5'h02: local_rdata = 32'(walks);
        5'h03: local_rdata = 32'(walk_errors);
        5'h04: local_rdata = 32'(walk_mismatches);
        5'h08: local_rdata = 32'(held[0]);
        5'h09: local_rdata = 32'(held[1]);
        5'h0A: local_rdata = 32'(held[2]);
        5'h0B: local_rdata = 32'(held[3]);
        5'h0C: local_rdata = 32'(free_cells);
        5'h10: local_rdata = scratch;
        default: local_rdata = '0;
      endcase
    end
  end

  // collect the partition's answer
  always_comb begin
    returned = '0;
    for (int p = 0; p <= BANKS; p++) begin
      if (part_rvalid[p]) begin
        returned = returned | part_rdata[p];
      end
    end
  end

  // run one command at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_ready <= 1'b0;
      part_valid <= '0;
      rsp_valid <= 1'b0;
      rsp_status <= '0;
      rsp_rdata <= '0;
    end else begin
      part_valid <= '0;
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          cmd_ready <= !take;
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (send) begin
            part_valid <= target;
            state <= WAIT;
          end else begin
            rsp_valid <= 1'b1;
            rsp_status <= known ? 2'd0 : 2'd3;
            rsp_rdata <= known && unit_top && !part_write ? local_rdata : '0;
            cmd_ready <= 1'b1;
            state <= IDLE;
          end
        end
        WAIT: begin
          if (|part_rvalid) begin
            rsp_valid <= 1'b1;
            rsp_status <= 2'd0;
            rsp_rdata <= part_write ? '0 : returned;
            cmd_ready <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Top registers

  assign local_write = state == DECODE && known && unit_top && part_write;

  // add ended walks, saturating at the top
  function automatic logic [15:0] add_saturating(
      input logic [15:0] value,
      input logic [WALK_SLOTS-1:0] flags);
    logic [16:0] sum;
    sum = {1'b0, value};
    for (int s = 0; s < WALK_SLOTS; s++) begin
      sum = sum + 17'(flags[s]);
    end
    if (sum[16]) begin
      sum[15:0] = '1;
    end
    return sum[15:0];
  endfunction

  // A write sets a count and wins over walks ending on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walks <= '0;
      walk_errors <= '0;
      walk_mismatches <= '0;
    end else begin
      if (local_write && offset == 16'h0002) begin
        walks <= part_wdata[15:0];
      end else begin
        walks <= add_saturating(walks, walk_ended);
      end
      if (local_write && offset == 16'h0003) begin
        walk_errors <= part_wdata[15:0];
      end else begin
        walk_errors <= add_saturating(walk_errors, walk_error);
      end
      if (local_write && offset == 16'h0004) begin
        walk_mismatches <= part_wdata[15:0];
      end else begin
        walk_mismatches <= add_saturating(walk_mismatches, walk_mismatch);
      end
    end
  end

  // A new event wins over a clear on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_bits <= '0;
    end else begin
      if (local_write && offset == 16'h0001) begin
        status_bits <= status_bits & ~part_wdata[1:0];
      end
      if (|walk_error) begin
        status_bits[0] <= 1'b1;
      end
      if (|walk_mismatch) begin
        status_bits[1] <= 1'b1;
      end
    end
  end

  // gate the scratch register
  assign scratch_enable = (local_write && offset == 16'h0010) || !rst_n;

  pbm_icg u_scratch_icg (
    .clk(clk),
    .enable(scratch_enable),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= part_wdata;
    end
  end

endmodule
