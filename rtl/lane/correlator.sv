// ============================================================================
// correlator.sv
// Four shared tap units over banked complex accumulators
// ============================================================================

module correlator
  import trk_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             core_reset,
  input  logic                             scan_en,
  input  logic                             operand_load,
  input  logic                             epoch_flag,
  input  logic [3:0]                       run_state,
  input  logic [3:0][6:0]                  mixed_i,
  input  logic [3:0][6:0]                  mixed_q,
  input  logic [3:0][TAPS-1:0]             window,
  output logic [3:0][TAPS-1:0][23:0]       shadow_i,
  output logic [3:0][TAPS-1:0][23:0]       shadow_q,
  output logic                             dump_request
);

  localparam logic [23:0] ACC_MAX = 24'h7FFFFF;
  localparam logic [23:0] ACC_MIN = 24'h800000;

  logic [7:0]                 read_phase;
  logic [7:0]                 sum_group;
  logic [7:0]                 write_group;
  logic [3:0]                 bank_phase;
  logic [3:0]                 run_operand;
  logic                       epoch_operand;
  logic [3:0][TAPS-1:0][23:0] acc_i;
  logic [3:0][TAPS-1:0][23:0] acc_q;
  logic [6:0]                 selected_mixed_i;
  logic [6:0]                 selected_mixed_q;
  logic                       selected_run;
  logic [3:0][23:0]           unit_result_i;
  logic [3:0][23:0]           unit_result_q;
  logic                       dump_ready;
  logic                       dump_ready_hold;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Read cycle j serves band-channel j/2, taps 4*(j%2) to 4*(j%2)+3; the sum
  // follows one cycle later and the write two. The operands stay in their
  // source registers until the next operand_load, which comes eight cycles
  // after this one at the earliest, and an accumulator is read again eight
  // cycles after its last read.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_phase    <= '0;
      sum_group     <= '0;
      write_group   <= '0;
      run_operand   <= '0;
      epoch_operand <= 1'b0;
      dump_ready      <= 1'b0;
      dump_ready_hold <= 1'b0;
    end else begin
      read_phase  <= {read_phase[6:0], operand_load};
      sum_group   <= read_phase & {8{selected_run | epoch_operand}};
      write_group <= sum_group;
      if (operand_load) begin
        run_operand   <= run_state;
        epoch_operand <= epoch_flag;
      end
      dump_ready  <= read_phase[7] & epoch_operand;
      dump_ready_hold <= dump_ready;
    end
  end

  // Two core cycles wide, so exactly one clk_half edge takes it
  assign dump_request = dump_ready | dump_ready_hold;

  for (genvar b = 0; b < 4; b++) begin : g_bank_phase
    assign bank_phase[b] = read_phase[2*b] | read_phase[2*b+1];
  end

  // Operands of the band-channel being read
  always_comb begin
    selected_mixed_i = '0;
    selected_mixed_q = '0;
    for (int b = 0; b < 4; b++) begin
      selected_mixed_i = selected_mixed_i | (mixed_i[b] & {7{bank_phase[b]}});
      selected_mixed_q = selected_mixed_q | (mixed_q[b] & {7{bank_phase[b]}});
    end
    selected_run = |(run_operand & bank_phase);
  end

  // --------------------------------------------------------------------------
  // Tap units
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_unit
    logic [7:0][23:0] candidate_i;
    logic [7:0][23:0] candidate_q;
    logic [7:0]       candidate_chip;
    logic [23:0]      selected_i;
    logic [23:0]      selected_q;
    logic             chip;
    logic [6:0]       contribution_i;
    logic [6:0]       contribution_q;
    logic [23:0]      base_i;
    logic [23:0]      base_q;
    logic [6:0]       operand_i;
    logic [6:0]       operand_q;
    logic [23:0]      sum_i;
    logic [23:0]      sum_q;
    logic             overflow_i;
    logic             overflow_q;
    logic [23:0]      result_i;
    logic [23:0]      result_q;

    // Candidates per read cycle
    for (genvar j = 0; j < 8; j++) begin : g_candidate
      if (4 * (j % 2) + k < TAPS) begin : g_present
        assign candidate_i[j]       = acc_i[j/2][4*(j%2)+k];
        assign candidate_q[j]       = acc_q[j/2][4*(j%2)+k];
        assign candidate_chip[j]    = window[j/2][4*(j%2)+k];
      end else begin : g_absent
        assign candidate_i[j]       = '0;
        assign candidate_q[j]       = '0;
        assign candidate_chip[j]    = 1'b0;
      end
    end

    // Read stage
    always_comb begin
      selected_i = '0;
      selected_q = '0;
      for (int j = 0; j < 8; j++) begin
        selected_i = selected_i | (candidate_i[j] & {24{read_phase[j]}});
        selected_q = selected_q | (candidate_q[j] & {24{read_phase[j]}});
      end
      chip    = |(candidate_chip & read_phase);
      if (!selected_run) begin
        contribution_i = '0;
        contribution_q = '0;
      end else if (chip) begin
        contribution_i = 7'd0 - selected_mixed_i;
        contribution_q = 7'd0 - selected_mixed_q;
      end else begin
        contribution_i = selected_mixed_i;
        contribution_q = selected_mixed_q;
      end
    end

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        base_i      <= '0;
        base_q      <= '0;
        operand_i   <= '0;
        operand_q   <= '0;
      end else begin
        base_i      <= epoch_operand ? 24'd0 : selected_i;
        base_q      <= epoch_operand ? 24'd0 : selected_q;
        operand_i   <= contribution_i;
        operand_q   <= contribution_q;
      end
    end

    assign sum_i      = base_i + {{17{operand_i[6]}}, operand_i};
    assign sum_q      = base_q + {{17{operand_q[6]}}, operand_q};
    assign overflow_i = (base_i[23] == operand_i[6]) & (sum_i[23] != base_i[23]);
    assign overflow_q = (base_q[23] == operand_q[6]) & (sum_q[23] != base_q[23]);

    // Sum stage, saturating; the result is registered before it fans out
    // to the eight accumulators of this unit
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        result_i <= '0;
        result_q <= '0;
      end else begin
        if (overflow_i) begin
          result_i <= base_i[23] ? ACC_MIN : ACC_MAX;
        end else begin
          result_i <= sum_i;
        end
        if (overflow_q) begin
          result_q <= base_q[23] ? ACC_MIN : ACC_MAX;
        end else begin
          result_q <= sum_q;
        end
      end
    end

    assign unit_result_i[k] = result_i;
    assign unit_result_q[k] = result_q;
  end

  // --------------------------------------------------------------------------
  // Accumulator banks, one clock gate per band-channel
  // --------------------------------------------------------------------------
  // A bank's gate opens only in its own read and write cycles of a sample
  // that it correlates or that carries the epoch, and during core_reset.
  // The write enables are registered per read cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                  bank_enable;
    logic                  bank_clock;
    logic [TAPS-1:0][23:0] bank_acc_i;
    logic [TAPS-1:0][23:0] bank_acc_q;
    logic [TAPS-1:0][23:0] bank_shadow_i;
    logic [TAPS-1:0][23:0] bank_shadow_q;

    assign bank_enable = core_reset
                       | (bank_phase[b] & (run_operand[b] | epoch_operand))
                       | write_group[2*b] | write_group[2*b+1];

    clock_gate u_bank_gate (
      .clk         (clk_core),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      for (int t = 0; t < TAPS; t++) begin
        if (core_reset) begin
          bank_acc_i[t]    <= '0;
          bank_acc_q[t]    <= '0;
          bank_shadow_i[t] <= '0;
          bank_shadow_q[t] <= '0;
        end else begin
          if (write_group[2*b+t/4]) begin
            bank_acc_i[t] <= unit_result_i[t%4];
            bank_acc_q[t] <= unit_result_q[t%4];
          end
          if (read_phase[2*b+t/4] & epoch_operand) begin
            bank_shadow_i[t] <= bank_acc_i[t];
            bank_shadow_q[t] <= bank_acc_q[t];
          end
        end
      end
    end

    assign acc_i[b]    = bank_acc_i;
    assign acc_q[b]    = bank_acc_q;
    assign shadow_i[b] = bank_shadow_i;
    assign shadow_q[b] = bank_shadow_q;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  property p_read_onehot;
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || $realtime < 200ns) $onehot0(read_phase);
  endproperty
  a_read_onehot: assert property (p_read_onehot);

  // Samples must be at least eight core cycles apart
  property p_no_overlap;
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || $realtime < 200ns) operand_load |-> (read_phase[6:0] == 7'd0);
  endproperty
  a_no_overlap: assert property (p_no_overlap);

endmodule
