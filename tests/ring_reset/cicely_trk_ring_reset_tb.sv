// ======================================================================
// cicely_trk_ring_reset_tb.sv
// Testbench of the short ring reset case
// ======================================================================

`timescale 1ns/1ps

module cicely_trk_ring_reset_tb;

  import ring_reset_tests_pkg::*;

  // ===================================================================
  // Clocks
  // ===================================================================

  localparam real RING_PERIOD_NS = 10.0;

  real  period_ns;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    forever
      #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock starts 3.3 ns late so that its edges drift across the core's
  initial begin
    #3.3;
    forever
      #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // ===================================================================
  // Design under test
  // ===================================================================

  trk_bench_if bench_if ();

  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [34:0] scan_in   = '0;
  wire  [34:0] scan_out;

  assign bench_if.clk_core = clk_core;
  assign bench_if.clk_ring = clk_ring;

  cicely_trk dut (
    .clk_core       (clk_core),
    .rst_core_n     (bench_if.rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (bench_if.rst_ring_n),
    .sample_l1      (bench_if.sample_l1),
    .sample_l2      (bench_if.sample_l2),
    .sample_strobe  (bench_if.sample_strobe),
    .epoch_strobe   (bench_if.epoch_strobe),
    .dump_tdata     (bench_if.dump_tdata),
    .dump_tvalid    (bench_if.dump_tvalid),
    .dump_tlast     (bench_if.dump_tlast),
    .dump_tready    (bench_if.dump_tready),
    .ring_in_data   (bench_if.ring_in_data),
    .ring_in_valid  (bench_if.ring_in_valid),
    .ring_out_data  (bench_if.ring_out_data),
    .ring_out_valid (bench_if.ring_out_valid),
    .div_phase      (bench_if.div_phase),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===================================================================
  // Run
  // ===================================================================

  ring_reset_bench bench;

  // The bench starts a moment late, once the clock process has its period
  initial begin
    #0.1;
    bench = new(bench_if, period_ns);
    bench.run_case();
    $display("BENCH PASS");
    $finish;
  end

endmodule
