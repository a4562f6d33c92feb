// Bank link-write queue
module pbm_bank_link
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // credited link channel
  input  logic lnk_valid,
  input  logic [IW-1:0] lnk_index,
  input  logic [CW-1:0] lnk_next,
  input  logic lnk_eop,
  input  logic [BW-1:0] lnk_bytes,
  input  logic [KW-1:0] lnk_copies,
  output logic lnk_credit,

  // lookup by the read stage
  input  logic lookup_valid,
  input  logic [IW-1:0] lookup_index,
  output logic hit,
  output logic [31:0] hit_entry,

  // write port
  input  logic [MACROS-1:0] busy_macro,
  output logic write_valid,
  output logic [IW-1:0] write_index,
  output logic [MACROS-1:0] write_macro,
  output logic [31:0] write_entry
);

  localparam int DEPTH = 8;

  logic arrived;
  logic [IW-1:0] arrival_index;
  logic [CW-1:0] arrival_next;
  logic arrival_eop;
  logic [BW-1:0] arrival_bytes;
  logic [KW-1:0] arrival_copies;
  logic [31:0] arrival_entry;

  logic [IW-1:0] slot_index [DEPTH];
  logic [31:0] slot_entry [DEPTH];
  logic [DEPTH-1:0] slot_live;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  logic arrival_match;
  logic [DEPTH-1:0] slot_match;
  logic write_match;

  logic [IW-1:0] head_index;
  logic [MACROS-1:0] head_macro;
  logic head_live;
  logic head_go;

  function automatic logic [MACROS-1:0] macro_select(input logic [IW-9:0] block);
    logic [MACROS-1:0] select;
    for (int m = 0; m < MACROS; m++) begin
      select[m] = block == (IW-8)'(m);
    end
    return select;
  endfunction

  // land the link in a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrival_index <= '0;
      arrival_next <= '0;
      arrival_eop <= 1'b0;
      arrival_bytes <= '0;
      arrival_copies <= '0;
    end else begin
      arrived <= lnk_valid;
      arrival_index <= lnk_index;
      arrival_next <= lnk_next;
      arrival_eop <= lnk_eop;
      arrival_bytes <= lnk_bytes;
      arrival_copies <= lnk_copies;
    end
  end

  assign arrival_entry = make_entry(arrival_next, arrival_eop, arrival_bytes, arrival_copies);

  // find a waiting link write for the entry being read
  assign arrival_match = lookup_valid & arrived & (arrival_index == lookup_index);
  assign write_match = lookup_valid & write_valid & (write_index == lookup_index);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_match[i] = lookup_valid & slot_live[i] & (slot_index[i] == lookup_index);
    end
  end

  assign hit = arrival_match | write_match | (|slot_match);

  always_comb begin
    hit_entry = ({32{arrival_match}} & arrival_entry) | ({32{write_match}} & write_entry);
    for (int i = 0; i < DEPTH; i++) begin
      hit_entry = hit_entry | ({32{slot_match[i]}} & slot_entry[i]);
    end
  end

  // write the head when its macro is free of the pipeline write
  assign head_index = slot_index[read_pointer];
  assign head_macro = macro_select(head_index[IW-1:8]);
  assign head_live = slot_live[read_pointer] & ~slot_match[read_pointer];
  assign head_go = (count != 4'd0) & (~head_live | ~|(head_macro & busy_macro));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_macro <= '0;
      write_entry <= '0;
      lnk_credit <= 1'b0;
    end else begin
      write_valid <= head_go & head_live;
      write_index <= head_index;
      write_macro <= head_macro;
      write_entry <= slot_entry[read_pointer];
      lnk_credit <= head_go;
    end
  end

  // queue links; a read that took a link's fields retires it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      slot_live <= '0;
    end else begin
      if (arrived) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_go) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, arrived} - {3'd0, head_go};
      for (int i = 0; i < DEPTH; i++) begin
        if (arrived && write_pointer == 3'(i)) begin
          slot_live[i] <= ~arrival_match;
        end else if (slot_match[i] || (head_go && read_pointer == 3'(i))) begin
          slot_live[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        slot_index[i] <= '0;
        slot_entry[i] <= '0;
      end else if (arrived && write_pointer == 3'(i)) begin
        slot_index[i] <= arrival_index;
        slot_entry[i] <= arrival_entry;
      end
    end
  end

endmodule
