// ============================================================================
// epoch_fanout.sv
// Epoch strobe capture, sample tagging and lane pipeline
// ============================================================================

module epoch_fanout (
  input  logic        clk_core,
  input  logic        clk_qtr,
  input  logic        core_reset,
  input  logic        epoch_strobe,
  input  logic        qtr_phase,
  input  logic        fill_running,
  input  logic        west_strobe,
  output logic        epoch_accepted,
  output logic [15:0] ignored_count,
  output logic [3:0]  column_epoch
);

  logic epoch_captured;
  logic epoch_pending;
  logic central_epoch;

  // --------------------------------------------------------------------------
  // Quarter-rate side
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_qtr) begin
    if (core_reset)
      epoch_captured <= 1'b0;
    else
      epoch_captured <= epoch_strobe;
  end

  // The decision holds for the whole quarter cycle after the capture edge,
  // because both terms are quarter-rate registers.
  assign epoch_accepted = epoch_captured & ~fill_running;

  always_ff @(posedge clk_qtr) begin
    if (core_reset)
      ignored_count <= '0;
    else if (epoch_captured && fill_running && ignored_count != 16'hFFFF)
      ignored_count <= ignored_count + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Core side tagging
  // --------------------------------------------------------------------------
  // qtr_phase marks the core cycle that starts at a quarter edge, so the
  // pending flag is set exactly once, one core edge after the capture. A
  // sample taken by the west register at that same capture edge is too early
  // and stays untagged.
  always_ff @(posedge clk_core) begin
    if (core_reset)
      epoch_pending <= 1'b0;
    else if (epoch_accepted && qtr_phase)
      epoch_pending <= 1'b1;
    else if (west_strobe)
      epoch_pending <= 1'b0;
  end

  // Central channel register (cycle 2)
  always_ff @(posedge clk_core) begin
    if (core_reset)
      central_epoch <= 1'b0;
    else
      central_epoch <= west_strobe & epoch_pending;
  end

  // Column registers (cycle 3)
  always_ff @(posedge clk_core) begin
    if (core_reset)
      column_epoch <= '0;
    else
      column_epoch <= {4{central_epoch}};
  end

endmodule
