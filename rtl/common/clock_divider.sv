// ============================================================================
// clock_divider.sv
// Half and quarter rate clocks from gated core clock
// ============================================================================

module clock_divider (
  input  logic       clk_core,
  input  logic       div_clear,
  input  logic       gate_open,
  input  logic       scan_mode,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] count
);

  logic half_enable;
  logic qtr_enable;

  // Phase counter
  always_ff @(posedge clk_core) begin
    if (div_clear) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // The gate latches its enable while clk_core is low, so an enable taken
  // after edge e-1 passes edge e.
  assign half_enable = count[0] | gate_open;
  assign qtr_enable  = (count == 2'd3) | gate_open;

  clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  clock_gate u_qtr_gate (
    .clk         (clk_core),
    .enable      (qtr_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_qtr)
  );

endmodule
