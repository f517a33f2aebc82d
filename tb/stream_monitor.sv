// ======================================================================
// stream_monitor.sv
// Dump stream consumer and protocol checks
// ======================================================================

`timescale 1ns/1ps

package stream_monitor_pkg;

  import trk_pkg::*;
  import trk_bench_pkg::*;

  // div_phase reads 3 just after a clk_qtr edge and 2 just before one
  localparam bit [1:0] PHASE_BEFORE_QTR = 2'd2;
  localparam bit [1:0] PHASE_AFTER_QTR  = 2'd3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  class stream_monitor;

    virtual trk_bench_if vif;

    // =================================================================
    // Controls set by the testbench
    // =================================================================

    bit           checking;
    bit           valid_allowed;
    int           ready_mode;
    int           ready_percent;
    stream_packet completed[$];
    stream_packet current;
    int           abandoned_words;

    logic [63:0]  last_data;
    logic         last_valid;
    logic         last_last;
    logic         stalled;
    logic [1:0]   last_phase;

    function new(virtual trk_bench_if bench_if);
      vif             = bench_if;
      vif.dump_tready = 1'b1;
      checking        = 1'b0;
      valid_allowed   = 1'b0;
      ready_mode      = READY_ALWAYS;
      ready_percent   = 100;
      abandoned_words = 0;
      stalled         = 1'b0;
      current         = new();
    endfunction

    function void fail(string message);
      $display("BENCH FAIL: stream at %0t ns: %s", $time, message);
      $fatal(1, message);
    endfunction

    // Drops a packet cut by a core reset
    function void abandon();
      abandoned_words += current.words.size();
      current          = new();
    endfunction

    function int words_in_packet();
      return current.words.size();
    endfunction

    // =================================================================
    // Sampling at the falling edge before each clk_qtr edge
    // =================================================================

    task run();
      forever begin
        @(negedge vif.clk_core);
        sample();
      end
    endtask

    function void sample();
      // Outputs on clk_qtr may only move right after a clk_qtr edge
      if (checking && last_phase != PHASE_BEFORE_QTR
          && (vif.dump_tvalid !== last_valid
              || (vif.dump_tvalid && (vif.dump_tdata !== last_data || vif.dump_tlast !== last_last))))
        fail($sformatf("dump outputs changed between clk_qtr edges (div_phase %0d)", vif.div_phase));

      if (checking && vif.div_phase == PHASE_BEFORE_QTR) begin
        if ($isunknown(vif.dump_tvalid))
          fail("dump_tvalid unknown");
        if (vif.dump_tvalid && !valid_allowed)
          fail("dump_tvalid asserted before any buffer could have been filled");
        if (stalled && !vif.dump_tvalid)
          fail("dump_tvalid dropped before its handshake");
        if (stalled && (vif.dump_tdata !== last_data || vif.dump_tlast !== last_last))
          fail("dump_tdata or dump_tlast changed while stalled");

        if (vif.dump_tvalid && vif.dump_tready) begin
          if ($isunknown({vif.dump_tdata, vif.dump_tlast}))
            fail("unknown bits in a transferred word");
          current.words.push_back(vif.dump_tdata);
          if (current.words.size() > PACKET_WORDS)
            fail($sformatf("packet longer than %0d words, no dump_tlast", PACKET_WORDS));
          if (vif.dump_tdata[55:48] != 8'(current.words.size() - 1))
            fail($sformatf("word index %0d in place %0d of a packet", vif.dump_tdata[55:48],
                           current.words.size() - 1));
          if (vif.dump_tlast) begin
            completed.push_back(current);
            current = new();
          end
        end

        stalled = vif.dump_tvalid && !vif.dump_tready;
      end

      if (!checking)
        stalled = 1'b0;

      // Ready for the next clk_qtr cycle
      if (vif.div_phase == PHASE_AFTER_QTR) begin
        case (ready_mode)
          READY_LOW:    vif.dump_tready <= 1'b0;
          READY_RANDOM: vif.dump_tready <= ($urandom_range(99) < ready_percent);
          default:      vif.dump_tready <= 1'b1;
        endcase
      end

      last_data  = vif.dump_tdata;
      last_valid = vif.dump_tvalid;
      last_last  = vif.dump_tlast;
      last_phase = vif.div_phase;
    endfunction

  endclass

endpackage
