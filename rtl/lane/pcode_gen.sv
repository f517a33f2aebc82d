// ============================================================================
// pcode_gen.sv
// Precision code sequence generator with one-second restart
// ============================================================================

module pcode_gen
  import trk_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        load_start,
  input  logic [24:0] start_state,
  input  logic [22:0] start_next_count,
  input  logic        start_period_end,
  input  logic        advance,
  output logic        chip
);

  localparam logic [22:0] LAST_COUNT = PCODE_LENGTH - 23'd1;

  logic [24:0] state;
  logic [22:0] next_count;
  logic        period_end;

  assign chip = state[24];

  // The chip count is kept as its successor, with the end of the period
  // ready beside it, so an advance only selects them. The restart replaces the advance that would reach the
  // period length.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state      <= '1;
      next_count <= 23'd1;
      period_end <= 1'b0;
    end else if (load_start) begin
      state      <= start_state;
      next_count <= start_next_count;
      period_end <= start_period_end;
    end else if (advance) begin
      if (period_end) begin
        state      <= '1;
          next_count <= 23'd1;
        period_end <= 1'b0;
      end else begin
        state      <= {state[23:0], state[24] ^ state[2]};
        next_count <= next_count + 23'd1;
        period_end <= (next_count == LAST_COUNT);
      end
    end
  end

endmodule
