// ============================================================================
// trk_lane.sv
// Tracking lane: two satellites on L1 and L2
// ============================================================================

module trk_lane
  import trk_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        core_reset,
  input  logic        div_clear,
  input  logic        ring_reset,
  input  logic [7:0]  sample_l1,
  input  logic [7:0]  sample_l2,
  input  logic        sample_strobe,
  input  logic        epoch,
  output logic [15:0] report_data,
  output logic        report_valid,
  input  logic [7:0]  bias_data,
  input  logic        bias_valid,
  output logic [1:0]  div_phase,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic [2:0]  lane_index,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Scan inputs reach the chains when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------
  logic                       lane_core_reset;
  logic                       lane_div_clear;
  logic                       lane_ring_reset;
  logic [7:0]                 lane_sample_l1;
  logic [7:0]                 lane_sample_l2;
  logic                       lane_sample_strobe;
  logic                       lane_epoch;
  logic [7:0]                 lane_bias_data;
  logic                       lane_bias_valid;
  logic [15:0]                report_beat;
  logic                       report_beat_valid;
  logic                       clk_half;
  logic                       clk_qtr;
  logic [1:0]                 divider_count;

  sat_config_t                sat_config_a;
  sat_config_t                sat_config_b;
  lane_config_t               lane_config;
  logic                       command_valid;
  logic                       command_sat;
  logic [2:0]                 command_bits;
  logic                       ring_reset_core;
  sat_status_t                sat_status_a;
  sat_status_t                sat_status_b;
  logic [23:0]                epoch_samples;

  logic                       sample_step;
  logic                       prepare;
  logic                       operand_load;
  logic                       operand_epoch;
  logic [3:0]                 run_state;
  logic [1:0]                 ran_l1;
  logic [1:0]                 ran_l2;
  logic [1:0]                 started_l1;
  logic [1:0]                 started_l2;
  logic [1:0]                 load_start_l1;
  logic [1:0]                 load_start_l2;
  logic [1:0]                 apply_l1;
  logic [1:0]                 apply_l2;
  logic [1:0][24:0]           start_pcode_state;
  logic [1:0][22:0]           start_next_count;
  logic [1:0]                 start_period_end;
  logic [1:0][31:0]           start_code_phase;
  logic [1:0][31:0]           start_code_rate;
  logic [1:0][31:0]           start_l1_word;
  logic [1:0][3:0]            active_slot;
  logic [1:0][15:0]           active_gains;
  logic [1:0][23:0]           active_lock_min;
  logic [1:0][1:0]            active_lock_epochs;
  logic [1:0][31:0]           active_code_rate;
  logic [1:0][31:0]           active_l1_doppler;
  logic [1:0][15:0]           code_bias_l1;
  logic [1:0][15:0]           carrier_bias_l1;
  logic [1:0][15:0]           code_bias_l2;
  logic [1:0][15:0]           carrier_bias_l2;
  logic [1:0][7:0]            status_flags;

  logic [1:0][63:0]           pending_bias;
  logic [1:0]                 lock_l1;
  logic [1:0]                 lock_l2;
  logic [1:0][31:0]           staged_l1_word;
  logic [1:0][31:0]           staged_l2_word;
  logic [1:0][31:0]           staged_code_word;
  logic [1:0][31:0]           l2_start_word;
  logic [1:0]                 estimate_valid;
  logic [1:0][15:0]           estimate;
  logic                       loop_busy;

  logic [3:0][2:0]            cosine;
  logic [3:0][2:0]            sine;
  logic [3:0][31:0]           carrier_word;
  logic [3:0][6:0]            mixed_i;
  logic [3:0][6:0]            mixed_q;
  logic [1:0]                 chip;
  logic [1:0]                 advance;
  logic [1:0][31:0]           code_word;
  logic [3:0][TAPS-1:0]       window;
  logic [3:0][TAPS-1:0][23:0] shadow_i;
  logic [3:0][TAPS-1:0][23:0] shadow_q;
  logic                       dump_request;

  // --------------------------------------------------------------------------
  // Boundary and clocks
  // --------------------------------------------------------------------------
  lane_ports u_lane_ports (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .core_reset_in    (core_reset),
    .div_clear_in     (div_clear),
    .ring_reset_in    (ring_reset),
    .sample_l1_in     (sample_l1),
    .sample_l2_in     (sample_l2),
    .sample_strobe_in (sample_strobe),
    .epoch_in         (epoch),
    .bias_data_in     (bias_data),
    .bias_valid_in    (bias_valid),
    .report_data_in   (report_beat),
    .report_valid_in  (report_beat_valid),
    .div_phase_in     (divider_count),
    .core_reset       (lane_core_reset),
    .div_clear        (lane_div_clear),
    .ring_reset       (lane_ring_reset),
    .sample_l1        (lane_sample_l1),
    .sample_l2        (lane_sample_l2),
    .sample_strobe    (lane_sample_strobe),
    .epoch            (lane_epoch),
    .bias_data        (lane_bias_data),
    .bias_valid       (lane_bias_valid),
    .report_data      (report_data),
    .report_valid     (report_valid),
    .div_phase        (div_phase)
  );

  clock_divider u_clock_divider (
    .clk_core  (clk_core),
    .div_clear (lane_div_clear),
    .gate_open (lane_core_reset),
    .scan_mode (scan_mode),
    .clk_half  (clk_half),
    .clk_qtr   (clk_qtr),
    .count     (divider_count)
  );

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------
  assign sat_status_a = '{flags: status_flags[0], l1_word: carrier_word[0], l2_word: carrier_word[1],
                          code_word: code_word[0]};
  assign sat_status_b = '{flags: status_flags[1], l1_word: carrier_word[2], l2_word: carrier_word[3],
                          code_word: code_word[1]};

  lane_ring_node u_lane_ring_node (
    .clk_ring        (clk_ring),
    .ring_reset      (lane_ring_reset),
    .clk_core        (clk_core),
    .core_reset      (lane_core_reset),
    .scan_en         (scan_en),
    .lane_index      (lane_index),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .sat_config_a    (sat_config_a),
    .sat_config_b    (sat_config_b),
    .lane_config     (lane_config),
    .command_valid   (command_valid),
    .command_sat     (command_sat),
    .command_bits    (command_bits),
    .ring_reset_core (ring_reset_core),
    .sat_status_a    (sat_status_a),
    .sat_status_b    (sat_status_b),
    .epoch_samples   (epoch_samples)
  );

  // --------------------------------------------------------------------------
  // Channel control
  // --------------------------------------------------------------------------
  channel_control u_channel_control (
    .clk_core           (clk_core),
    .core_reset         (lane_core_reset),
    .sample_strobe      (lane_sample_strobe),
    .epoch              (lane_epoch),
    .command_valid      (command_valid),
    .command_sat        (command_sat),
    .command_bits       (command_bits),
    .sat_config_a       (sat_config_a),
    .sat_config_b       (sat_config_b),
    .lane_config        (lane_config),
    .ring_reset_core    (ring_reset_core),
    .lock_l1            (lock_l1),
    .lock_l2            (lock_l2),
    .pending_bias       (pending_bias),
    .sample_step        (sample_step),
    .prepare            (prepare),
    .operand_load       (operand_load),
    .operand_epoch      (operand_epoch),
    .run_state          (run_state),
    .ran_l1             (ran_l1),
    .ran_l2             (ran_l2),
    .started_l1         (started_l1),
    .started_l2         (started_l2),
    .load_start_l1      (load_start_l1),
    .load_start_l2      (load_start_l2),
    .apply_l1           (apply_l1),
    .apply_l2           (apply_l2),
    .start_pcode_state  (start_pcode_state),
    .start_next_count   (start_next_count),
    .start_period_end   (start_period_end),
    .start_code_phase   (start_code_phase),
    .start_code_rate    (start_code_rate),
    .start_l1_word      (start_l1_word),
    .active_slot        (active_slot),
    .active_gains       (active_gains),
    .active_lock_min    (active_lock_min),
    .active_lock_epochs (active_lock_epochs),
    .active_code_rate   (active_code_rate),
    .active_l1_doppler  (active_l1_doppler),
    .code_bias_l1       (code_bias_l1),
    .carrier_bias_l1    (carrier_bias_l1),
    .code_bias_l2       (code_bias_l2),
    .carrier_bias_l2    (carrier_bias_l2),
    .status_flags       (status_flags),
    .epoch_samples      (epoch_samples)
  );

  // --------------------------------------------------------------------------
  // Carrier per band-channel
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_channel
    localparam int SAT = b / 2;

    if (b % 2 == 0) begin : g_l1
      carrier_nco u_carrier_nco (
        .clk_core     (clk_core),
        .core_reset   (lane_core_reset),
        .sample_step  (sample_step),
        .table_load   (prepare),
        .running      (run_state[b]),
        .load_start   (load_start_l1[SAT]),
        .start_word   (start_l1_word[SAT]),
        .load_word    (apply_l1[SAT]),
        .staged_word  (staged_l1_word[SAT]),
        .carrier_bias (carrier_bias_l1[SAT]),
        .cosine       (cosine[b]),
        .sine         (sine[b]),
        .word         (carrier_word[b])
      );

      carrier_mixer u_carrier_mixer (
        .clk_core     (clk_core),
        .core_reset   (lane_core_reset),
        .prepare      (prepare),
        .operand_load (operand_load),
        .sample       (lane_sample_l1),
        .cosine       (cosine[b]),
        .sine         (sine[b]),
        .mixed_i      (mixed_i[b]),
        .mixed_q      (mixed_q[b])
      );
    end else begin : g_l2
      carrier_nco u_carrier_nco (
        .clk_core     (clk_core),
        .core_reset   (lane_core_reset),
        .sample_step  (sample_step),
        .table_load   (prepare),
        .running      (run_state[b]),
        .load_start   (load_start_l2[SAT]),
        .start_word   (l2_start_word[SAT]),
        .load_word    (apply_l2[SAT]),
        .staged_word  (staged_l2_word[SAT]),
        .carrier_bias (carrier_bias_l2[SAT]),
        .cosine       (cosine[b]),
        .sine         (sine[b]),
        .word         (carrier_word[b])
      );

      carrier_mixer u_carrier_mixer (
        .clk_core     (clk_core),
        .core_reset   (lane_core_reset),
        .prepare      (prepare),
        .operand_load (operand_load),
        .sample       (lane_sample_l2),
        .cosine       (cosine[b]),
        .sine         (sine[b]),
        .mixed_i      (mixed_i[b]),
        .mixed_q      (mixed_q[b])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Code per satellite
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_code
    pcode_gen u_pcode_gen (
      .clk_core         (clk_core),
      .core_reset       (lane_core_reset),
      .load_start       (load_start_l1[s]),
      .start_state      (start_pcode_state[s]),
      .start_next_count (start_next_count[s]),
      .start_period_end (start_period_end[s]),
      .advance          (advance[s]),
      .chip             (chip[s])
    );

    code_nco u_code_nco (
      .clk_core    (clk_core),
      .core_reset  (lane_core_reset),
      .sample_step (prepare),
      .running     (run_state[2*s]),
      .load_start  (load_start_l1[s]),
      .start_phase (start_code_phase[s]),
      .start_word  (start_code_rate[s]),
      .load_word   (apply_l1[s]),
      .staged_word (staged_code_word[s]),
      .advance     (advance[s]),
      .word        (code_word[s])
    );

    chip_history u_chip_history (
      .clk_core     (clk_core),
      .core_reset   (lane_core_reset),
      .sample_step  (prepare),
      .running      (run_state[2*s]),
      .load_start   (load_start_l1[s]),
      .start_chip   (start_pcode_state[s][24]),
      .chip         (chip[s]),
      .code_bias_l1 (code_bias_l1[s]),
      .code_bias_l2 (code_bias_l2[s]),
      .operand_load (operand_load),
      .window_l1    (window[2*s]),
      .window_l2    (window[2*s+1])
    );
  end

  // --------------------------------------------------------------------------
  // Correlation, loop and read-out
  // --------------------------------------------------------------------------
  correlator u_correlator (
    .clk_core     (clk_core),
    .core_reset   (lane_core_reset),
    .scan_en      (scan_en),
    .operand_load (operand_load),
    .epoch_flag   (operand_epoch),
    .run_state    (run_state),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q),
    .window       (window),
    .shadow_i     (shadow_i),
    .shadow_q     (shadow_q),
    .dump_request (dump_request)
  );

  loop_engine u_loop_engine (
    .clk_half           (clk_half),
    .core_reset         (lane_core_reset),
    .scan_en            (scan_en),
    .loop_request       (dump_request),
    .shadow_i           (shadow_i),
    .shadow_q           (shadow_q),
    .run_state          (run_state),
    .ran_l1             (ran_l1),
    .ran_l2             (ran_l2),
    .started_l1         (started_l1),
    .started_l2         (started_l2),
    .active_gains       (active_gains),
    .active_lock_min    (active_lock_min),
    .active_lock_epochs (active_lock_epochs),
    .active_code_rate   (active_code_rate),
    .active_l1_doppler  (active_l1_doppler),
    .active_slot        (active_slot),
    .bias_data          (lane_bias_data),
    .bias_valid         (lane_bias_valid),
    .pending_bias       (pending_bias),
    .lock_l1            (lock_l1),
    .lock_l2            (lock_l2),
    .staged_l1_word     (staged_l1_word),
    .staged_l2_word     (staged_l2_word),
    .staged_code_word   (staged_code_word),
    .l2_start_word      (l2_start_word),
    .estimate_valid     (estimate_valid),
    .estimate           (estimate),
    .busy               (loop_busy)
  );

  dump_readout u_dump_readout (
    .clk_core          (clk_core),
    .clk_qtr           (clk_qtr),
    .core_reset        (lane_core_reset),
    .divider_count     (divider_count),
    .boundary          (lane_sample_strobe & lane_epoch),
    .lane_index        (lane_index),
    .shadow_i          (shadow_i),
    .shadow_q          (shadow_q),
    .ran_l1            (ran_l1),
    .estimate_valid    (estimate_valid),
    .estimate          (estimate),
    .slot              (active_slot),
    .report_beat       (report_beat),
    .report_beat_valid (report_beat_valid)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The loop engine finishes well before the staged words are applied
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  property p_loop_done_before_apply;
    @(posedge clk_core) disable iff (lane_core_reset !== 1'b0 || $realtime < 200ns) (|apply_l1 | |apply_l2) |-> !loop_busy;
  endproperty
  a_loop_done_before_apply: assert property (p_loop_done_before_apply);

  // An L2 channel never runs without its L1 channel
  property p_l2_needs_l1;
    @(posedge clk_core) disable iff (lane_core_reset !== 1'b0 || $realtime < 200ns) (run_state[1] <= run_state[0]) && (run_state[3] <= run_state[2]);
  endproperty
  a_l2_needs_l1: assert property (p_l2_needs_l1);

endmodule
