// Gray-coded asynchronous FIFO
module pbm_mgmt_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic test_enable,

  // write side
  input  logic write_clk,
  input  logic write_clear_n,
  input  logic write_enable,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,

  // read side
  input  logic read_clk,
  input  logic read_clear_n,
  input  logic read_enable,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int AW = $clog2(DEPTH);
  localparam int PTR = AW + 1;
  localparam logic [PTR-1:0] WRAP = PTR'(3) << (PTR - 2);

  logic [PTR-1:0] write_count;
  logic [PTR-1:0] write_gray;
  logic [PTR-1:0] write_count_next;
  logic [PTR-1:0] read_gray_seen;
  logic full;
  logic write_fire;

  logic [PTR-1:0] read_count;
  logic [PTR-1:0] read_gray;
  logic [PTR-1:0] read_count_next;
  logic [PTR-1:0] write_gray_seen;
  logic empty;
  logic read_fire;

  logic [WIDTH-1:0] entry [DEPTH];

  // write pointer, binary and Gray
  assign full = write_gray == (read_gray_seen ^ WRAP);
  assign write_ready = !full & write_enable;
  assign write_fire = write_valid & write_ready;
  assign write_count_next = write_count + PTR'(1);

  always_ff @(posedge write_clk) begin
    if (!write_clear_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [WIDTH-1:0] stored;

    assign entry_load = (write_fire & (write_count[AW-1:0] == AW'(i))) | !write_clear_n;

    pbm_icg u_icg (
      .clk(write_clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!write_clear_n) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign entry[i] = stored;
  end

  // read pointer, binary and Gray
  assign empty = read_gray == write_gray_seen;
  assign read_valid = !empty & read_enable;
  assign read_fire = read_valid & read_ready;
  assign read_count_next = read_count + PTR'(1);

  always_ff @(posedge read_clk) begin
    if (!read_clear_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_fire) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // The reader takes read_data only with read_valid, which waits for the
  // synchronized write pointer, so the entry has settled by then.
  assign read_data = entry[read_count[AW-1:0]];

  // cross the Gray pointers
  for (genvar i = 0; i < PTR; i++) begin : g_pointer
    pbm_sync u_sync_write_pointer (
      .clk(read_clk),
      .d(write_gray[i]),
      .q(write_gray_seen[i])
    );

    pbm_sync u_sync_read_pointer (
      .clk(write_clk),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );
  end

endmodule
