// Crossing reset handshake, one side
module pbm_mgmt_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic side_rst_n,
  output logic clear_n
);

  logic far_request_seen;
  logic far_acknowledge_seen;
  logic cleared;

  // bring in the far side's handshake
  pbm_sync u_sync_request (
    .clk(clk),
    .d(far_request),
    .q(far_request_seen)
  );

  pbm_sync u_sync_acknowledge (
    .clk(clk),
    .d(far_acknowledge),
    .q(far_acknowledge_seen)
  );

  // Request a clear of the far side while the local reset lasts, and drop the
  // request only one cycle after our own pointers were cleared, so the far
  // side sees them settled before it sees the request fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
      cleared <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= request & !cleared;
      cleared <= request & far_acknowledge_seen & !clear_n;
      acknowledge <= far_request_seen;
    end
  end

  // Freeze the local side from the first sign of either request until both
  // handshakes are over. Clear the local pointers only once the far side is
  // known to be frozen, since a pointer that jumps back would look like data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_rst_n <= 1'b0;
      clear_n <= 1'b1;
    end else begin
      side_rst_n <= !(request | acknowledge | far_request_seen | far_acknowledge_seen);
      clear_n <= !((request & far_acknowledge_seen) | far_request_seen);
    end
  end

endmodule
