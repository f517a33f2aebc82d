// ============================================================================
// divider_check.sv
// Lane divider phase comparison
// ============================================================================

module divider_check (
  input  logic            clk_core,
  input  logic            core_reset,
  input  logic [1:0]      top_count,
  input  logic [7:0][1:0] lane_phase,
  output logic [1:0]      div_phase,
  output logic [7:0]      div_mismatch
);

  logic [7:0][1:0] lane_phase_in;
  logic [1:0]      top_count_late;
  logic [1:0]      reset_late;
  logic            check_enable;

  // Lane ports and top counter delays
  // A lane's count reaches the comparison through its own port register and
  // the input register here, so the top's count is delayed twice to match.
  // These registers follow the counters, which div_clear holds at zero, and
  // so div_phase shows the count during core_reset as well.
  always_ff @(posedge clk_core) begin
    lane_phase_in  <= lane_phase;
    div_phase      <= top_count;
    top_count_late <= div_phase;
  end

  // Sticky mismatch flags
  // The check starts two edges after core_reset, when both sides of the
  // comparison come from counters out of reset, whatever reset the lane
  // gives its port register.
  always_ff @(posedge clk_core) begin
    if (core_reset)
      reset_late <= 2'b11;
    else
      reset_late <= {reset_late[0], 1'b0};
  end

  assign check_enable = ~core_reset & ~reset_late[1];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset)
        div_mismatch[k] <= 1'b0;
      else if (check_enable && lane_phase_in[k] != top_count_late)
        div_mismatch[k] <= 1'b1;
    end
  end

  // All nine dividers count in phase
  for (genvar k = 0; k < 8; k++) begin : g_phase
    // Checks wait 200 ns after power-up, because gate-level runs start from
    // random register contents that the synchronous reset needs a few cycles
    // to clear.
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || $realtime < 200ns) check_enable |-> lane_phase_in[k] == top_count_late);
  end

endmodule
