// ============================================================================
// code_nco.sv
// Code phase accumulator driving the chip advance
// ============================================================================

module code_nco (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        sample_step,
  input  logic        running,
  input  logic        load_start,
  input  logic [31:0] start_phase,
  input  logic [31:0] start_word,
  input  logic        load_word,
  input  logic [31:0] staged_word,
  output logic        advance,
  output logic [31:0] word
);

  logic [31:0] phase;
  logic [32:0] next_phase;
  logic        step;
  logic        carry_ready;

  // Phase and word settle at least a cycle before the step, so the carry is
  // registered ahead of it
  assign step       = sample_step & running;
  assign next_phase = {1'b0, phase} + {1'b0, word};
  assign advance    = step & carry_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      carry_ready <= 1'b0;
    end else begin
      carry_ready <= next_phase[32];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      phase <= '0;
      word  <= '0;
    end else begin
      if (load_start) begin
        phase <= start_phase;
        word  <= start_word;
      end else begin
        if (load_word) begin
          word <= staged_word;
        end
        if (step) begin
          phase <= next_phase[31:0];
        end
      end
    end
  end

endmodule
