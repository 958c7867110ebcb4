// Reset synchronizers
module gso_reset_sync (
  input  logic                         core_clk,
  input  logic                         ring_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_rst_n,
  output logic                         core_reset_early,
  output logic                         core_reset,
  output logic                         ring_reset,
  output logic                         ring_reset_late,
  output logic [gso_pkg::STREAMS-1:0]  stream_core_rst_n,
  output logic [gso_pkg::STREAMS-1:0]  stream_ring_rst_n
);

  logic core_released;
  logic ring_released;

  gso_sync u_core_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_released)
  );

  gso_sync u_ring_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_released)
  );

  logic [gso_pkg::STREAMS-1:0] stream_core_copy;
  logic [gso_pkg::STREAMS-1:0] stream_ring_copy;

  // Register the core resets. The top's own core reset takes two stages, so that
  // it ends on the same edge as the partitions' reset behind their boundary registers.
  always_ff @(posedge core_clk) begin
    core_reset_early <= ~core_released;
    core_reset <= core_reset_early;
  end

  // Keep one copy per partition, so that each copy can be placed beside its partition
  for (genvar p = 0; p < gso_pkg::STREAMS; p++) begin : g_copy

    (* keep *) always_ff @(posedge core_clk) begin
      stream_core_copy[p] <= core_released;
    end

    (* keep *) always_ff @(posedge ring_clk) begin
      stream_ring_copy[p] <= ring_released;
    end

  end

  // Delay the ring reset to the partitions' own, and keep it high from the first
  // cycle of reset, so that a reset of one cycle leaves no gap between the two
  always_ff @(posedge ring_clk) begin
    ring_reset_late <= ~stream_ring_copy[0] | ~ring_released;
  end

  assign ring_reset = ~ring_released;
  assign stream_core_rst_n = stream_core_copy;
  assign stream_ring_rst_n = stream_ring_copy;

endmodule
