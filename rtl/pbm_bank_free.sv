// Bank free cells
module pbm_bank_free
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // cells returned by the write-back stage
  input  logic freed_valid,
  input  logic push_valid,
  input  logic pop_done,
  input  logic [IW-1:0] writeback_index,
  input  logic [IW-1:0] pop_next,

  // free-list pop through the pipeline
  input  logic pop_grant,
  output logic pop_request,
  output logic [IW-1:0] head,
  output logic full,

  // free channel
  output logic free_valid,
  output logic [IW-1:0] free_index,
  input  logic free_credit
);

  localparam int DEPTH = 8;
  localparam int LOW = 4;

  // prefetch FIFO
  logic [IW-1:0] slot [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;

  // never-used cells and the linked list
  logic [IW:0] fresh;
  logic [IW:0] listed;
  logic pop_busy;

  // free channel credits
  logic credit_arrived;
  logic [3:0] credits;

  logic fresh_insert;
  logic insert;
  logic [IW-1:0] insert_index;
  logic send;

  // fill from write-back first, then from the never-used counter
  assign fresh_insert = (fresh != (IW+1)'(BANK_CELLS)) & ~occupancy[3] & ~freed_valid & ~pop_done;
  assign insert = freed_valid | pop_done | fresh_insert;
  assign insert_index = fresh_insert ? fresh[IW-1:0] : writeback_index;
  assign send = (count != 4'd0) & (credits != 4'd0);

  // count a slot from the pop's grant so that a returned cell never finds the FIFO full
  assign occupancy_next = occupancy + {3'd0, freed_valid} + {3'd0, fresh_insert} + {3'd0, pop_grant} - {3'd0, send};

  assign full = occupancy[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      occupancy <= '0;
      fresh <= '0;
      listed <= '0;
      pop_busy <= 1'b0;
      pop_request <= 1'b0;
      head <= '0;
    end else begin
      if (insert) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, insert} - {3'd0, send};
      occupancy <= occupancy_next;
      fresh <= fresh + {{IW{1'b0}}, fresh_insert};
      listed <= listed + {{IW{1'b0}}, push_valid} - {{IW{1'b0}}, pop_done};
      pop_busy <= (pop_busy & ~pop_done) | pop_grant;
      // pop only with the FIFO at most half full: a push needs it full, so
      // no push can change the head while a pop is in flight
      pop_request <= ~pop_grant & ~pop_busy & (listed != '0) & (fresh == (IW+1)'(BANK_CELLS)) & (occupancy < 4'(LOW));
      if (push_valid) begin
        head <= writeback_index;
      end else if (pop_done) begin
        head <= pop_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        slot[i] <= '0;
      end else if (insert && write_pointer == 3'(i)) begin
        slot[i] <= insert_index;
      end
    end
  end

  // offer a cell while the staging buffer has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_arrived <= 1'b0;
      credits <= 4'd8;
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      credit_arrived <= free_credit;
      credits <= credits - {3'd0, send} + {3'd0, credit_arrived};
      free_valid <= send;
      free_index <= slot[read_pointer];
    end
  end

endmodule
