// ============================================================================
// reset_control.sv
// Reset synchronizers and equal-latency reset distribution
// ============================================================================

module reset_control
  import trk_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  output logic       core_reset,
  output logic       div_clear,
  output logic [3:0] column_core_reset,
  output logic [3:0] column_div_clear,
  output logic       ring_reset
);

  localparam int                    HOLD_WIDTH = $clog2(RESET_HOLD);
  localparam logic [HOLD_WIDTH-1:0] HOLD_LAST  = HOLD_WIDTH'(RESET_HOLD - 1);

  logic                  core_reset_request;
  logic                  ring_reset_request;
  logic                  div_clear_source;
  logic                  core_reset_source;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic                  div_clear_central;
  logic                  core_reset_central;
  logic                  div_clear_top;
  logic                  core_reset_top;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (~rst_core_n),
    .q     (core_reset_request)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_ring_reset (
    .clk   (clk_ring),
    .reset (1'b0),
    .d     (~rst_ring_n),
    .q     (ring_reset_request)
  );

  // --------------------------------------------------------------------------
  // Clear and hold sequence
  // --------------------------------------------------------------------------
  // div_clear falls one edge after the request, and core_reset falls
  // RESET_HOLD edges after div_clear.
  always_ff @(posedge clk_core) begin
    div_clear_source <= core_reset_request;
  end

  always_ff @(posedge clk_core) begin
    if (div_clear_source)
      hold_count <= '0;
    else if (hold_count != HOLD_LAST)
      hold_count <= hold_count + 1'b1;
  end

  always_ff @(posedge clk_core) begin
    core_reset_source <= core_reset_request | div_clear_source | (hold_count != HOLD_LAST);
  end

  // --------------------------------------------------------------------------
  // Distribution
  // --------------------------------------------------------------------------
  // Source, central and column registers match the sample path. The lanes'
  // port registers and the top's own registers below are the fourth stage,
  // so all nine dividers leave clear on the same core edge.
  always_ff @(posedge clk_core) begin
    div_clear_central  <= div_clear_source;
    core_reset_central <= core_reset_source;
  end

  always_ff @(posedge clk_core) begin
    column_div_clear  <= {4{div_clear_central}};
    column_core_reset <= {4{core_reset_central}};
    div_clear_top     <= div_clear_central;
    core_reset_top    <= core_reset_central;
  end

  always_ff @(posedge clk_core) begin
    div_clear  <= div_clear_top;
    core_reset <= core_reset_top;
  end

  // Ring reset register toward the ring nodes
  always_ff @(posedge clk_ring) begin
    ring_reset <= ring_reset_request;
  end

endmodule
