// ============================================================================
// lane_ports.sv
// Port registers of the lane boundary
// ============================================================================

module lane_ports (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        core_reset_in,
  input  logic        div_clear_in,
  input  logic        ring_reset_in,
  input  logic [7:0]  sample_l1_in,
  input  logic [7:0]  sample_l2_in,
  input  logic        sample_strobe_in,
  input  logic        epoch_in,
  input  logic [7:0]  bias_data_in,
  input  logic        bias_valid_in,
  input  logic [15:0] report_data_in,
  input  logic        report_valid_in,
  input  logic [1:0]  div_phase_in,
  output logic        core_reset,
  output logic        div_clear,
  output logic        ring_reset,
  output logic [7:0]  sample_l1,
  output logic [7:0]  sample_l2,
  output logic        sample_strobe,
  output logic        epoch,
  output logic [7:0]  bias_data,
  output logic        bias_valid,
  output logic [15:0] report_data,
  output logic        report_valid,
  output logic [1:0]  div_phase
);

  // Reset and divider clear
  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_in;
    div_clear  <= div_clear_in;
    div_phase  <= div_phase_in;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset <= ring_reset_in;
  end

  // Inputs; samples are held from their strobe to the next
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_l1     <= '0;
      sample_l2     <= '0;
      sample_strobe <= 1'b0;
      epoch         <= 1'b0;
      bias_data     <= '0;
      bias_valid    <= 1'b0;
    end else begin
      if (sample_strobe_in) begin
        sample_l1 <= sample_l1_in;
        sample_l2 <= sample_l2_in;
      end
      sample_strobe <= sample_strobe_in;
      epoch         <= epoch_in & sample_strobe_in;
      bias_data     <= bias_data_in;
      bias_valid    <= bias_valid_in;
    end
  end

  // Outputs
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      report_data  <= '0;
      report_valid <= 1'b0;
    end else begin
      report_data  <= report_data_in;
      report_valid <= report_valid_in;
    end
  end

endmodule
