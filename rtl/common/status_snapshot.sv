// ======================================================================
// status_snapshot.sv
// Core status copied into the ring domain
// ======================================================================

module status_snapshot #(
  parameter int WIDTH = 8
) (
  input  logic             clk_ring,
  input  logic             ring_reset,
  input  logic             core_reset_ring,
  output logic [WIDTH-1:0] status_copy,
  output logic             copy_valid,
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             ring_reset_core,
  input  logic [WIDTH-1:0] status
);

  logic             post;
  logic             pending;
  logic             complete;
  logic             take;
  logic [WIDTH-1:0] snapshot;

  // ====================================================================
  // Handshake
  // ====================================================================

  // A new sample is asked for as soon as the previous one is in.
  assign post = !pending && !core_reset_ring;

  command_handshake u_handshake (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .post            (post),
    .pending         (pending),
    .complete        (complete),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .take            (take),
    .finish          (take)
  );

  // ====================================================================
  // Core sample
  // ====================================================================

  // The ring may be copying this register when a core reset strikes, so
  // only the ring reset clears it.
  always_ff @(posedge clk_core) begin
    if (ring_reset_core) begin
      snapshot <= '0;
    end else if (take) begin
      snapshot <= status;
    end
  end

  // ====================================================================
  // Ring copy
  // ====================================================================

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      status_copy <= '0;
    end else if (complete) begin
      status_copy <= snapshot;
    end
  end

  // A copy is trusted only from the first sample taken after the core
  // reset, as seen from the ring.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      copy_valid <= 1'b0;
    end else if (core_reset_ring) begin
      copy_valid <= 1'b0;
    end else if (complete) begin
      copy_valid <= 1'b1;
    end
  end

endmodule
