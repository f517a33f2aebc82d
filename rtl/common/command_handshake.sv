// ======================================================================
// command_handshake.sv
// Four-phase request from the ring to the core
// ======================================================================

module command_handshake (
  input  logic clk_ring,
  input  logic ring_reset,
  input  logic core_reset_ring,
  input  logic post,
  output logic pending,
  output logic complete,
  input  logic clk_core,
  input  logic core_reset,
  output logic take,
  input  logic finish
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic armed;
  logic active;
  logic held;

  // ====================================================================
  // Ring side
  // ====================================================================

  // The request is withdrawn as soon as a core reset is seen, so that it
  // cannot be served after the reset ends.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else begin
      request <= (request || post) && !acknowledge_ring && !core_reset_ring;
    end
  end

  assign pending  = request || acknowledge_ring;
  assign complete = request && acknowledge_ring && !core_reset_ring;

  sync_2ff u_sync_acknowledge (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // ====================================================================
  // Core side
  // ====================================================================

  // The synchronizer resets to a raised request, so that the core can arm
  // only on a low level that was sampled after its reset ended.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk   (clk_core),
    .reset (core_reset),
    .d     (request),
    .q     (request_core)
  );

  // A request that is already high when the core reset ends was posted
  // before it, so the core serves nothing until it has seen the request low.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (!request_core) begin
      armed <= 1'b1;
    end
  end

  assign take = request_core && armed && !acknowledge && !active;

  // service in progress
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active <= 1'b0;
    end else begin
      active <= (active || take) && !finish;
    end
  end

  // A ring reset can drop the request while the service runs. The finish
  // of that service must not answer a later request.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      held <= 1'b0;
    end else begin
      held <= request_core && (held || take);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core && (acknowledge || (finish && (held || take)));
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  post_when_idle: assert property (
    @(posedge clk_ring) disable iff (ring_reset !== 1'b0 || $realtime < 200ns)
    post |-> !pending && !core_reset_ring
  );

endmodule
