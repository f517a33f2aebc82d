// ============================================================================
// sample_fanout.sv
// Balanced sample pipeline from the west pins
// ============================================================================

module sample_fanout (
  input  logic            clk_core,
  input  logic            core_reset,
  input  logic [7:0]      sample_l1,
  input  logic [7:0]      sample_l2,
  input  logic            sample_strobe,
  output logic            west_strobe,
  output logic [3:0][7:0] column_l1,
  output logic [3:0][7:0] column_l2,
  output logic [3:0]      column_strobe
);

  logic [7:0] west_l1;
  logic [7:0] west_l2;
  logic [7:0] central_l1;
  logic [7:0] central_l2;
  logic       central_strobe;

  // West input register (cycle 1)
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      west_l1     <= '0;
      west_l2     <= '0;
      west_strobe <= 1'b0;
    end else begin
      west_l1     <= sample_l1;
      west_l2     <= sample_l2;
      west_strobe <= sample_strobe;
    end
  end

  // Central channel register (cycle 2)
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      central_l1     <= '0;
      central_l2     <= '0;
      central_strobe <= 1'b0;
    end else begin
      central_l1     <= west_l1;
      central_l2     <= west_l2;
      central_strobe <= west_strobe;
    end
  end

  // Column registers (cycle 3), one per pair of lanes
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      column_l1     <= '0;
      column_l2     <= '0;
      column_strobe <= '0;
    end else begin
      column_l1     <= {4{central_l1}};
      column_l2     <= {4{central_l2}};
      column_strobe <= {4{central_strobe}};
    end
  end

endmodule
