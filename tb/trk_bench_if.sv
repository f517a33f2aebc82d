// ======================================================================
// trk_bench_if.sv
// Testbench view of the tracking array's ports
// ======================================================================

`timescale 1ns/1ps

interface trk_bench_if;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [7:0]  sample_l1;
  logic [7:0]  sample_l2;
  logic        sample_strobe;
  logic        epoch_strobe;
  logic        sample_late = 1'b0;
  logic [63:0] dump_tdata;
  logic        dump_tvalid;
  logic        dump_tlast;
  logic        dump_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [1:0]  div_phase;

endinterface
