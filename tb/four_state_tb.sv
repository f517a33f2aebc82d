// ======================================================================
// four_state_tb.sv
// Unknown control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ====================================================================
  // Clocks and stimulus
  // ====================================================================

  logic        clk_core      = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic [7:0]  sample_l1     = 8'd0;
  logic [7:0]  sample_l2     = 8'd0;
  logic        sample_strobe = 1'b0;
  logic        epoch_strobe  = 1'b0;
  logic        dump_tready   = 1'b1;
  logic [7:0]  ring_in_data  = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [34:0] scan_in       = '0;

  wire  [63:0] dump_tdata;
  wire         dump_tvalid;
  wire         dump_tlast;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [1:0]  div_phase;
  wire  [34:0] scan_out;

  always #0.47059 clk_core = ~clk_core;
  always #5.0     clk_ring = ~clk_ring;

  cicely_trk dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .sample_l1      (sample_l1),
    .sample_l2      (sample_l2),
    .sample_strobe  (sample_strobe),
    .epoch_strobe   (epoch_strobe),
    .dump_tdata     (dump_tdata),
    .dump_tvalid    (dump_tvalid),
    .dump_tlast     (dump_tlast),
    .dump_tready    (dump_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .div_phase      (div_phase),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Sample strobe every eight core cycles
  // ====================================================================

  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    sample_strobe <= (core_cycle % 8) == 0;
  end

  // ====================================================================
  // Lane ports
  // ====================================================================
  // The lanes' control ports are reached through the hierarchy, which
  // has the same names in the RTL and in the netlists.

`define EACH_LANE(port) \
  dut.u_lane7.port, dut.u_lane6.port, dut.u_lane5.port, dut.u_lane4.port, \
  dut.u_lane3.port, dut.u_lane2.port, dut.u_lane1.port, dut.u_lane0.port

  wire [7:0]  lane_report_valid   = {`EACH_LANE(report_valid)};
  wire [7:0]  lane_ring_out_valid = {`EACH_LANE(ring_out_valid)};
  wire [15:0] lane_div_phase      = {`EACH_LANE(div_phase)};
  wire [7:0]  lane_bias_valid     = {`EACH_LANE(bias_valid)};
  wire [7:0]  lane_ring_in_valid  = {`EACH_LANE(ring_in_valid)};
  wire [7:0]  lane_core_reset     = {`EACH_LANE(core_reset)};
  wire [7:0]  lane_div_clear      = {`EACH_LANE(div_clear)};
  wire [7:0]  lane_ring_reset     = {`EACH_LANE(ring_reset)};
  wire [7:0]  lane_sample_strobe  = {`EACH_LANE(sample_strobe)};
  wire [7:0]  lane_epoch          = {`EACH_LANE(epoch)};

`undef EACH_LANE

  // ====================================================================
  // Control outputs after reset
  // ====================================================================

  localparam int CHECKED_CYCLES = 2000;

  int unknown = 0;

  task automatic report_unknown(string name, logic [15:0] value, string when);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("unknown control output %s: %s %b", when, name, value);
      end
      unknown = unknown + 1;
    end
  endtask

  task automatic check_controls(string when);
    report_unknown("dump_tvalid", 16'(dump_tvalid), when);
    report_unknown("dump_tlast", 16'(dump_tlast), when);
    report_unknown("ring_out_valid", 16'(ring_out_valid), when);
    report_unknown("div_phase", 16'(div_phase), when);
    report_unknown("lane report_valid", 16'(lane_report_valid), when);
    report_unknown("lane ring_out_valid", 16'(lane_ring_out_valid), when);
    report_unknown("lane div_phase", lane_div_phase, when);
    report_unknown("lane bias_valid", 16'(lane_bias_valid), when);
    report_unknown("lane ring_in_valid", 16'(lane_ring_in_valid), when);
    report_unknown("lane core_reset", 16'(lane_core_reset), when);
    report_unknown("lane div_clear", 16'(lane_div_clear), when);
    report_unknown("lane ring_reset", 16'(lane_ring_reset), when);
    report_unknown("lane sample_strobe", 16'(lane_sample_strobe), when);
    report_unknown("lane epoch", 16'(lane_epoch), when);
  endtask

  initial begin
    repeat (4) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (64) @(posedge clk_core);
    rst_core_n = 1'b1;

    // core_reset ends about 24 core cycles after the pin rises
    repeat (64) @(posedge clk_core);
    repeat (CHECKED_CYCLES) begin
      @(negedge clk_core);
      check_controls("after reset");
    end

    if (unknown == 0) begin
      $display("FOUR-STATE PASS: %0d core cycles after reset, %0d control bits, none unknown",
               CHECKED_CYCLES, $bits({dump_tvalid, dump_tlast, ring_out_valid, div_phase,
                                      lane_report_valid, lane_ring_out_valid, lane_div_phase,
                                      lane_bias_valid, lane_ring_in_valid, lane_core_reset,
                                      lane_div_clear, lane_ring_reset, lane_sample_strobe,
                                      lane_epoch}));
    end
    else begin
      $error("FOUR-STATE FAIL: %0d unknown control outputs in %0d core cycles after reset",
             unknown, CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
