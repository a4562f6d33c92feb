// Bank decrement queue
module pbm_bank_queue
  import pbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // credited request channel
  input  logic in_valid,
  input  logic [IW-1:0] in_index,
  input  logic [PW-1:0] in_port,
  input  logic [TW-1:0] in_tag,
  output logic credit,

  // head offered to the arbiter
  output logic arrived,
  output logic queued,
  output logic [IW-1:0] head_index,
  output logic [PW-1:0] head_port,
  output logic [TW-1:0] head_tag,
  input  logic grant
);

  localparam int DEPTH = 8;
  localparam int EW = IW + PW + TW;

  logic [EW-1:0] arrival;
  logic [EW-1:0] slot [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;
  logic [3:0] count_up;
  logic [3:0] count_down;
  logic take_slot;
  logic take_arrival;
  logic store_arrival;
  logic [EW-1:0] head;

  // land the request in a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrival <= '0;
    end else begin
      arrived <= in_valid;
      arrival <= {in_index, in_port, in_tag};
    end
  end

  // issue straight from the input flop when nothing is queued
  assign take_slot = grant & queued;
  assign take_arrival = grant & ~queued;
  assign store_arrival = arrived & ~take_arrival;

  // form both counts ahead of the grant, which then only steers a mux
  assign count_up = count + 4'd1;
  assign count_down = count - 4'd1;

  // advance pointers and return the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      queued <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (store_arrival) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take_slot) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (store_arrival && !take_slot) begin
        count <= count_up;
      end else if (take_slot && !store_arrival) begin
        count <= count_down;
      end
      queued <= store_arrival | (count > 4'd1) | (queued & ~take_slot);
      credit <= grant;
    end
  end

  // copy every arrival into the free slot; only the pointer depends on the
  // grant, which keeps the grant off the slot enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        slot[i] <= '0;
      end else if (arrived && write_pointer == 3'(i)) begin
        slot[i] <= arrival;
      end
    end
  end

  assign head = queued ? slot[read_pointer] : arrival;
  assign head_index = head[EW-1 -: IW];
  assign head_port = head[TW +: PW];
  assign head_tag = head[TW-1:0];

endmodule
