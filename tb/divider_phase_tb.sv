// ======================================================================
// divider_phase_tb.sv
// Phase of all nine dividers after core resets
// ======================================================================

`timescale 1ns/1ps

module divider_phase_tb;

  localparam int DIVIDERS = 9;
  localparam int RESETS   = 4;
  localparam int CYCLES   = 32;
  localparam int TIMEOUT  = 64;

  // ====================================================================
  // Clocks and ports
  // ====================================================================

  logic        clk_core      = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic [34:0] scan_in       = '0;

  wire  [63:0] dump_tdata;
  wire         dump_tvalid;
  wire         dump_tlast;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [1:0]  div_phase;
  wire  [34:0] scan_out;

  always #0.47059 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  cicely_trk dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .sample_l1      (8'd0),
    .sample_l2      (8'd0),
    .sample_strobe  (1'b0),
    .epoch_strobe   (1'b0),
    .dump_tdata     (dump_tdata),
    .dump_tvalid    (dump_tvalid),
    .dump_tlast     (dump_tlast),
    .dump_tready    (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .div_phase      (div_phase),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Divider probes
  // ====================================================================
  // Divider 0 is the top's and divider k + 1 lane k's. The include file
  // is written by the make target from the netlists, and assigns each
  // probe from the register or clock gate of that name.

  wire       divider_clear [DIVIDERS];
  wire [1:0] divider_count [DIVIDERS];
  wire       half_enable   [DIVIDERS];
  wire       qtr_enable    [DIVIDERS];
  wire       half_clock    [DIVIDERS];
  wire       qtr_clock     [DIVIDERS];

`include "divider_probes.svh"

  const string divider_name [DIVIDERS] = '{"top", "u_lane0", "u_lane1", "u_lane2",
                                           "u_lane3", "u_lane4", "u_lane5", "u_lane6",
                                           "u_lane7"};

  // Gate output edges since the last falling core edge
  bit half_edge [DIVIDERS];
  bit qtr_edge  [DIVIDERS];

  for (genvar k = 0; k < DIVIDERS; k++) begin : g_edges
    always @(posedge half_clock[k]) half_edge[k] = 1'b1;
    always @(posedge qtr_clock[k])  qtr_edge[k]  = 1'b1;
  end

  // ====================================================================
  // Log
  // ====================================================================
  // Every line of the log file has one of the forms that the table
  // script reads, so nothing else is written there.

  int    log_file;
  int    seed;
  string top_netlist;
  string lane_netlist;
  string netlist_edit;

  task automatic log_cycle(int reset, int cycle);
    for (int k = 0; k < DIVIDERS; k++) begin
      $fdisplay(log_file, "phase %0d %0d %s clear %b count %b enable %b%b edge %b%b",
                reset, cycle, divider_name[k], divider_clear[k], divider_count[k],
                half_enable[k], qtr_enable[k], half_edge[k], qtr_edge[k]);
    end
  endtask

  // Cleared shortly after the falling edge, once the cycle is logged
  always @(negedge clk_core) begin
    #0.1;
    for (int k = 0; k < DIVIDERS; k++) begin
      half_edge[k] = 1'b0;
      qtr_edge[k]  = 1'b0;
    end
  end

  task automatic give_up(string what);
    $fclose(log_file);
    $error("DIVIDER PHASE FAIL: %s", what);
    $finish;
  endtask

  // ====================================================================
  // Resets
  // ====================================================================
  // Each core reset pin falls at a different count of the top's divider,
  // in an order drawn from the seed, at a random time within the low
  // half of the core cycle. Cycle 0 is the core edge R after which the
  // top's div_clear register reads 0, and the cycles are sampled on the
  // falling core edge that follows each rising one.

  int         order [RESETS];
  logic [1:0] point;
  int         held;
  int         waited;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) give_up("seed plusarg missing");
    if (!$value$plusargs("top_netlist=%s", top_netlist)) give_up("top_netlist plusarg missing");
    if (!$value$plusargs("lane_netlist=%s", lane_netlist)) give_up("lane_netlist plusarg missing");
    if (!$value$plusargs("netlist_edit=%s", netlist_edit)) netlist_edit = "none";
    process::self().srandom(seed);

    log_file = $fopen("divider_phase.log", "w");
    if (log_file == 0) give_up("divider_phase.log cannot be written");
    $fdisplay(log_file, "netlist cicely_trk %s", top_netlist);
    $fdisplay(log_file, "netlist trk_lane %s", lane_netlist);
    $fdisplay(log_file, "edit %s", netlist_edit);
    $fdisplay(log_file, "seed %0d", seed);

    for (int reset = 0; reset < RESETS; reset++) order[reset] = reset;
    order.shuffle();

    // Power-up
    repeat (4) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (64) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);

    for (int reset = 1; reset <= RESETS; reset++) begin
      repeat ($urandom_range(60, 20)) @(negedge clk_core);
      waited = 0;
      do begin
        @(negedge clk_core);
        if (++waited > TIMEOUT) give_up($sformatf("top divider count stays at %b", divider_count[0]));
      end while (divider_count[0] !== 2'(order[reset - 1]));
      #($urandom_range(400) * 0.001);
      rst_core_n = 1'b0;

      // Count at which the clear reached the top's divider
      waited = 0;
      do begin
        @(negedge clk_core);
        if (++waited > TIMEOUT) give_up($sformatf("no div_clear after reset %0d", reset));
      end while (divider_clear[0] !== 1'b1);
      point = divider_count[0];

      held = $urandom_range(40, 8);
      repeat (held) @(negedge clk_core);
      $fdisplay(log_file, "reset %0d pin %0d point %0d held %0d at %0.3f", reset,
                order[reset - 1], point, held, $realtime);
      rst_core_n = 1'b1;

      waited = 0;
      do begin
        @(negedge clk_core);
        if (++waited > TIMEOUT) give_up($sformatf("div_clear stays high after reset %0d", reset));
      end while (divider_clear[0] !== 1'b0);

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle > 0) @(negedge clk_core);
        log_cycle(reset, cycle);
      end
    end

    $fdisplay(log_file, "end %0d resets %0d cycles %0d dividers", RESETS, CYCLES, DIVIDERS);
    $fclose(log_file);
    $display("DIVIDER PHASE LOGGED: %0d resets, %0d cycles, %0d dividers", RESETS, CYCLES, DIVIDERS);
    $finish;
  end

endmodule
