// ======================================================================
// core_reset_crossing.sv
// Core reset held until the ring has seen it
// ======================================================================

module core_reset_crossing (
  input  logic clk_core,
  input  logic core_reset,
  input  logic clk_ring,
  input  logic ring_reset,
  output logic core_reset_ring
);

  logic reset_flag;
  logic reset_seen_core;

  // The flag outlasts the core reset until the ring has sampled it, so a
  // core reset shorter than a ring period is never missed.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reset_flag <= 1'b1;
    end else if (reset_seen_core) begin
      reset_flag <= 1'b0;
    end
  end

  // Reads as "core in reset" through a ring reset and two cycles after it.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (reset_flag),
    .q     (core_reset_ring)
  );

  sync_2ff u_sync_reset_seen (
    .clk   (clk_core),
    .reset (core_reset),
    .d     (core_reset_ring),
    .q     (reset_seen_core)
  );

endmodule
