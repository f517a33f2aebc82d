// ============================================================================
// chip_history.sv
// Code chip delay line and tap windows per band
// ============================================================================

module chip_history
  import trk_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_reset,
  input  logic            sample_step,
  input  logic            running,
  input  logic            load_start,
  input  logic            start_chip,
  input  logic            chip,
  input  logic [15:0]     code_bias_l1,
  input  logic [15:0]     code_bias_l2,
  input  logic            operand_load,
  output logic [TAPS-1:0] window_l1,
  output logic [TAPS-1:0] window_l2
);

  localparam int OFFSET_MAX = HIST - TAPS;

  logic [HIST-1:0] history;
  logic [4:0]      offset_l1;
  logic [4:0]      offset_l2;

  // Offset from the applied code bias, clamped to the history
  function automatic logic [4:0] window_offset(input logic [15:0] code_bias);
    logic signed [16:0] position;
    logic [4:0]         result;
    position = $signed({code_bias[15], code_bias}) + $signed(17'(WINDOW_BASE));
    if (position < 17'sd0) begin
      result = 5'd0;
    end else if (position > $signed(17'(OFFSET_MAX))) begin
      result = 5'(OFFSET_MAX);
    end else begin
      result = position[4:0];
    end
    return result;
  endfunction

  // Newest chip at index 0
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      history <= '0;
    end else if (load_start) begin
      history <= {HIST{start_chip}};
    end else if (sample_step & running) begin
      history <= {history[HIST-2:0], chip};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offset_l1 <= 5'(WINDOW_BASE);
      offset_l2 <= 5'(WINDOW_BASE);
    end else begin
      offset_l1 <= window_offset(code_bias_l1);
      offset_l2 <= window_offset(code_bias_l2);
    end
  end

  // Tap windows, held for the correlator schedule
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      window_l1 <= '0;
      window_l2 <= '0;
    end else if (operand_load) begin
      window_l1 <= TAPS'(history >> offset_l1);
      window_l2 <= TAPS'(history >> offset_l2);
    end
  end

endmodule
