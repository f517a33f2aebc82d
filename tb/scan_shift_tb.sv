// ======================================================================
// scan_shift_tb.sv
// Pattern flush through every scan chain
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 35;
`else
  localparam int CHAINS = 4;
`endif

  // A chain that holds unknown values for longer than this is taken as
  // broken. The longest chain holds about 2,100 flops.
  localparam int LONGEST      = 8192;
  localparam int PATTERN_BITS = 512;

  // ====================================================================
  // Clocks and ports
  // ====================================================================
  // Both clocks run at the 100 MHz shift rate and in phase, so that the
  // core and ring chains shift together.

  logic              clk_core  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 clk_core = ~clk_core;

`ifdef SCAN_TOP
  cicely_trk dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_ring       (clk_core),
    .rst_ring_n     (1'b1),
    .sample_l1      (8'd0),
    .sample_l2      (8'd0),
    .sample_strobe  (1'b0),
    .epoch_strobe   (1'b0),
    .dump_tdata     (),
    .dump_tvalid    (),
    .dump_tlast     (),
    .dump_tready    (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .div_phase      (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  trk_lane dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_core),
    .core_reset     (1'b0),
    .div_clear      (1'b0),
    .ring_reset     (1'b0),
    .sample_l1      (8'd0),
    .sample_l2      (8'd0),
    .sample_strobe  (1'b0),
    .epoch          (1'b0),
    .report_data    (),
    .report_valid   (),
    .bias_data      (8'd0),
    .bias_valid     (1'b0),
    .div_phase      (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .lane_index     (3'd0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ====================================================================
  // Pattern
  // ====================================================================
  // Each chain gets its own 31-bit LFSR sequence. The flops start unknown,
  // so a chain's length is the number of shifts before its output first
  // becomes known. From then on the output must repeat the input of that
  // many shifts before, inverted or not, for PATTERN_BITS more shifts.

  bit [30:0] lfsr      [CHAINS];
  bit        sent      [CHAINS][$];
  int        length    [CHAINS];
  bit        inverted  [CHAINS];
  int        compared  [CHAINS];
  int        mismatches[CHAINS];

  function automatic bit lfsr_step(int chain);
    bit next;
    next = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], next};
    return next;
  endfunction

  task automatic observe(int chain, int shift);
    logic value;
    value = scan_out[chain];
    if (length[chain] < 0) begin
      if (!$isunknown(value)) begin
        length[chain]   = shift;
        inverted[chain] = value != sent[chain][0];
      end
    end
    if (length[chain] >= 0 && compared[chain] < PATTERN_BITS) begin
      if ($isunknown(value) || (value ^ inverted[chain]) != sent[chain][0]) begin
        mismatches[chain] = mismatches[chain] + 1;
      end
      compared[chain] = compared[chain] + 1;
    end
    if (length[chain] >= 0) begin
      void'(sent[chain].pop_front());
    end
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  int expected_flops;
  int total_flops;
  int failures;
  int shift;
  bit done;

  initial begin
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $fatal(1, "scan_flops plusarg missing");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 31'h1234567 + 31'(chain) * 31'h9E3779;
      length[chain]     = -1;
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    shift = 0;
    done  = 1'b0;
    while (!done && shift < LONGEST + PATTERN_BITS) begin
      @(negedge clk_core);
      if (shift > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          observe(chain, shift);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr_step(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      shift = shift + 1;
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        done = done && compared[chain] >= PATTERN_BITS;
      end
    end

    // ==================================================================
    // Verdict
    // ==================================================================

    failures    = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("FAIL  chain %0d: output still unknown after %0d shifts", chain, shift);
        failures = failures + 1;
      end else if (mismatches[chain] > 0 || compared[chain] < PATTERN_BITS) begin
        $display("FAIL  chain %0d: %0d flops, %0d of %0d pattern bits wrong", chain,
                 length[chain], mismatches[chain] + PATTERN_BITS - compared[chain], PATTERN_BITS);
        failures = failures + 1;
      end else begin
        $display("PASS  chain %0d: %0d flops, %0d pattern bits through%s", chain,
                 length[chain], compared[chain], inverted[chain] ? ", inverted" : "");
      end
      if (length[chain] > 0) begin
        total_flops = total_flops + length[chain];
      end
    end

    if (total_flops == expected_flops) begin
      $display("PASS  chains hold %0d flops, the netlist's %0d scan flops", total_flops, expected_flops);
    end else begin
      $display("FAIL  chains hold %0d flops, the netlist has %0d scan flops", total_flops, expected_flops);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shift);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d items", failures, CHAINS + 1);
    end
    $finish;
  end

endmodule
