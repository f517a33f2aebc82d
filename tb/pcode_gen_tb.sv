// ======================================================================
// pcode_gen_tb.sv
// Self-checking testbench of the P-code generator
// ======================================================================

`timescale 1ns/1ps

module pcode_gen_tb;

  import trk_pkg::*;
  import trk_model_pkg::*;

  localparam longint PERIOD_CHIPS    = longint'(PCODE_PERIOD);
  localparam longint COUNT_WRAP      = longint'(1) << 23;
  localparam longint WATCHDOG_CYCLES = 11_000_000;
  localparam int     ERROR_LIMIT     = 8;

  // ====================================================================
  // Clock and ports
  // ====================================================================

  // The half period is rounded to whole picoseconds, so that waits of
  // whole cycles stay clear of the clock edges
  function automatic real half_period();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    return real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
  endfunction

  real  half_ns  = half_period();
  logic clk_core = 1'b0;

  initial
    forever
      #(half_ns) clk_core = ~clk_core;

  logic        core_reset       = 1'b1;
  logic        load_start       = 1'b0;
  logic [24:0] start_state      = '0;
  logic [22:0] start_next_count = '0;
  logic        start_period_end = 1'b0;
  logic        advance          = 1'b0;
  wire         chip;

  pcode_gen dut (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .load_start       (load_start),
    .start_state      (start_state),
    .start_next_count (start_next_count),
    .start_period_end (start_period_end),
    .advance          (advance),
    .chip             (chip)
  );

  // ====================================================================
  // Reference and chip check
  // ====================================================================

  bit [24:0] model_state;
  int        model_count;
  bit        model_ready   = 1'b0;
  int        load_count;
  int        error_count   = 0;
  longint    chips_checked = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    $error("%s", message);
    if (error_count >= ERROR_LIMIT)
      $finish;
  endfunction

  always @(posedge clk_core) begin
    if (model_ready) begin
      chips_checked++;
      if (chip !== model_state[24])
        fail($sformatf("chip %b, expected %b at count %0d", chip, model_state[24], model_count));
    end

    if (core_reset) begin
      model_state = PCODE_START;
      model_count = 0;
      model_ready = 1'b1;
    end else if (load_start) begin
      model_state = start_state;
      model_count = load_count;
    end else if (advance) begin
      pcode_advance(model_state, model_count);
    end
  end

  // ====================================================================
  // Restarts seen at the chip port
  // ====================================================================
  // Any 25 chips in a row give the state at the first of them, so a run
  // of 25 ones closed by a zero is the all-ones state. The loaded states
  // lie early in the shift register's cycle of 2^25 - 1 chips, so within
  // a case the pattern marks a restart. Indices count advances since the
  // last load.

  localparam bit [25:0] RESTART_PATTERN = {25'h1FFFFFF, 1'b0};

  bit [25:0] chip_window;
  longint    chip_index;
  longint    restarts [$];

  always @(posedge clk_core) begin
    if (core_reset || load_start) begin
      chip_window = '0;
      chip_index  = 0;
      restarts.delete();
    end else if (advance) begin
      chip_window = {chip_window[24:0], chip};
      if (chip_window == RESTART_PATTERN)
        restarts.push_back(chip_index - 25);
      chip_index++;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================
  // Inputs change a quarter period before each rising edge. Long runs
  // wait by one delay, because waiting edge by edge took about 60%
  // longer in Verilator.

  task automatic clocks(longint cycles, bit advancing);
    core_reset = 1'b0;
    load_start = 1'b0;
    advance    = advancing;
    #(real'(cycles) * 2.0 * half_ns);
  endtask

  // The count goes in as the channel control gives it, as its successor
  // and the end-of-period flag
  task automatic load(bit [24:0] state, int count);
    core_reset       = 1'b0;
    load_start       = 1'b1;
    advance          = 1'b1;
    start_state      = state;
    start_next_count = 23'(count + 1);
    start_period_end = (count == PCODE_PERIOD - 1);
    load_count       = count;
    #(2.0 * half_ns);
  endtask

  // State of the sequence at a count below the period
  function automatic bit [24:0] state_at(int count);
    bit [24:0] state;
    int        steps;
    state = PCODE_START;
    steps = 0;
    while (steps < count)
      pcode_advance(state, steps);
    return state;
  endfunction

  // Restarts follow from the loaded count and are one period apart
  task automatic check_restarts(string name, int count, int expected);
    longint first;
    string  seen;
    if (count == 0)
      first = 0;
    else if (count < PCODE_PERIOD)
      first = PERIOD_CHIPS - longint'(count);
    else
      first = COUNT_WRAP - longint'(count) + PERIOD_CHIPS;

    if (restarts.size() != expected)
      fail($sformatf("%s: %0d restarts, expected %0d", name, restarts.size(), expected));
    foreach (restarts[k])
      if (restarts[k] != first + k * PERIOD_CHIPS)
        fail($sformatf("%s: restart %0d after %0d chips, expected %0d",
                       name, k, restarts[k], first + k * PERIOD_CHIPS));

    seen = "none";
    foreach (restarts[k])
      seen = (k == 0) ? $sformatf("%0d", restarts[k]) : $sformatf("%s, %0d", seen, restarts[k]);
    $display("%s: count %0d loaded, %0d chips, restarts at %s", name, count, chip_index, seen);
    for (int k = 1; k < restarts.size(); k++)
      $display("%s: period of %0d chips", name, restarts[k] - restarts[k - 1]);
  endtask

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #(real'(WATCHDOG_CYCLES) * 2.0 * half_ns);
    fail($sformatf("watchdog expired after %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // ====================================================================
  // Cases
  // ====================================================================

  initial begin
    int count;

    // Reset with advance held, then advances with gaps
    #(half_ns / 2.0);
    advance = 1'b1;
    #(8.0 * half_ns);
    for (int k = 0; k < 400; k++)
      clocks(1, (k % 7) != 3 && (k % 11) != 5);
    check_restarts("reset", 0, 1);

    // Shortly before the restart, across two restarts
    count = PCODE_PERIOD - 40;
    load(state_at(count), count);
    clocks(39, 1'b1);
    clocks(3, 1'b0);
    clocks(1, 1'b1);
    clocks(2, 1'b0);
    clocks(PERIOD_CHIPS + 100, 1'b1);
    check_restarts("two restarts", count, 2);

    // Last chip of the period loaded
    count = PCODE_PERIOD - 1;
    load(state_at(count), count);
    clocks(2, 1'b0);
    clocks(200, 1'b1);
    check_restarts("last chip", count, 1);

    // Count at the period length, no restart
    count = PCODE_PERIOD;
    load(state_at(1_000_000), count);
    clocks(200, 1'b1);
    check_restarts("count at period", count, 0);

    // Count near 2^23, wrapping before the restart
    count = int'(COUNT_WRAP) - 30;
    load(state_at(2_000_000), count);
    clocks(PERIOD_CHIPS + 100, 1'b1);
    check_restarts("count wrap", count, 1);

    // Verdict
    $display("%0d chips checked, %0d errors", chips_checked, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
