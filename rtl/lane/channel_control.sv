// ============================================================================
// channel_control.sv
// Channel run state, armed commands and epoch boundary loads
// ============================================================================

module channel_control
  import trk_pkg::*;
(
  input  logic               clk_core,
  input  logic               core_reset,
  input  logic               sample_strobe,
  input  logic               epoch,
  input  logic               command_valid,
  input  logic               command_sat,
  input  logic [2:0]         command_bits,
  input  sat_config_t        sat_config_a,
  input  sat_config_t        sat_config_b,
  input  lane_config_t       lane_config,
  input  logic               ring_reset_core,
  input  logic [1:0]         lock_l1,
  input  logic [1:0]         lock_l2,
  input  logic [1:0][63:0]   pending_bias,
  output logic               sample_step,
  output logic               prepare,
  output logic               operand_load,
  output logic               operand_epoch,
  output logic [3:0]         run_state,
  output logic [1:0]         ran_l1,
  output logic [1:0]         ran_l2,
  output logic [1:0]         started_l1,
  output logic [1:0]         started_l2,
  output logic [1:0]         load_start_l1,
  output logic [1:0]         load_start_l2,
  output logic [1:0]         apply_l1,
  output logic [1:0]         apply_l2,
  output logic [1:0][24:0]   start_pcode_state,
  output logic [1:0][22:0]   start_next_count,
  output logic [1:0]         start_period_end,
  output logic [1:0][31:0]   start_code_phase,
  output logic [1:0][31:0]   start_code_rate,
  output logic [1:0][31:0]   start_l1_word,
  output logic [1:0][3:0]    active_slot,
  output logic [1:0][15:0]   active_gains,
  output logic [1:0][23:0]   active_lock_min,
  output logic [1:0][1:0]    active_lock_epochs,
  output logic [1:0][31:0]   active_code_rate,
  output logic [1:0][31:0]   active_l1_doppler,
  output logic [1:0][15:0]   code_bias_l1,
  output logic [1:0][15:0]   carrier_bias_l1,
  output logic [1:0][15:0]   code_bias_l2,
  output logic [1:0][15:0]   carrier_bias_l2,
  output logic [1:0][7:0]    status_flags,
  output logic [23:0]        epoch_samples
);

  logic              boundary;
  logic              apply_sample;
  logic [5:0]        sample_index;
  logic [23:0]       sample_count;
  logic              sample_count_full;
  logic              operand_epoch_next;
  logic              command_valid_delayed;
  logic              command_sat_delayed;
  logic [2:0]        command_bits_delayed;
  logic              command_valid_staged;
  logic              command_sat_staged;
  logic [2:0]        command_bits_staged;
  logic              command_valid_armed;
  logic              command_sat_armed;
  logic [2:0]        command_bits_armed;
  logic [1:0]        stop_now;
  logic [1:0]        start_l1_now;
  logic [1:0]        start_l2_request;
  logic [1:0]        start_l2_now;
  logic [1:0]        refuse_l2_now;

  assign boundary     = sample_strobe & epoch;
  assign apply_sample = sample_strobe & ~epoch & (sample_index == 6'(APPLY_SAMPLE - 1));

  // --------------------------------------------------------------------------
  // Sample pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_step        <= 1'b0;
      prepare            <= 1'b0;
      operand_load       <= 1'b0;
      operand_epoch_next <= 1'b0;
      operand_epoch      <= 1'b0;
    end else begin
      sample_step  <= sample_strobe;
      prepare      <= sample_step;
      operand_load <= prepare;
      if (sample_strobe) begin
        operand_epoch_next <= epoch;
      end
      if (sample_step) begin
        operand_epoch <= operand_epoch_next;
      end
    end
  end

  // Sample index within the epoch, saturating, and samples per epoch
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_index      <= '1;
      sample_count      <= '0;
      sample_count_full <= 1'b0;
      epoch_samples     <= '0;
    end else if (sample_strobe) begin
      if (epoch) begin
        sample_index      <= '0;
        sample_count      <= 24'd1;
        sample_count_full <= 1'b0;
        epoch_samples     <= sample_count;
      end else begin
        if (sample_index != 6'h3F) begin
          sample_index <= sample_index + 6'd1;
        end
        if (!sample_count_full) begin
          sample_count      <= sample_count + 24'd1;
          sample_count_full <= (sample_count == 24'hFFFFFE);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // The configuration is captured with the command; the command is armed
  // three cycles later, after the start word has been formed from it.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      command_valid_delayed <= 1'b0;
      command_sat_delayed   <= 1'b0;
      command_bits_delayed  <= '0;
      command_valid_staged  <= 1'b0;
      command_sat_staged    <= 1'b0;
      command_bits_staged   <= '0;
      command_valid_armed   <= 1'b0;
      command_sat_armed     <= 1'b0;
      command_bits_armed    <= '0;
    end else begin
      command_valid_delayed <= command_valid;
      command_sat_delayed   <= command_sat;
      command_bits_delayed  <= command_bits;
      command_valid_staged  <= command_valid_delayed;
      command_sat_staged    <= command_sat_delayed;
      command_bits_staged   <= command_bits_delayed;
      command_valid_armed   <= command_valid_staged;
      command_sat_armed     <= command_sat_staged;
      command_bits_armed    <= command_bits_staged;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_satellite
    sat_config_t   selected_config;
    logic          command_here;
    logic          arm_here;
    sat_config_t   sat_armed_config;
    lane_config_t  sat_armed_lane_config;
    logic [31:0]   sat_armed_l1_offset;
    logic [31:0]   sat_start_l1_word;
    logic [22:0]   sat_start_next_count;
    logic          sat_start_period_end;
    logic          sat_armed_start_l1;
    logic          sat_armed_start_l2;
    logic          sat_armed_stop;
    logic          sat_l2_refused;
    logic          sat_run_l1;
    logic          sat_run_l2;
    logic          sat_ran_l1;
    logic          sat_ran_l2;
    logic          sat_started_l1;
    logic          sat_started_l2;
    logic [3:0]    sat_active_slot;
    logic [15:0]   sat_active_gains;
    logic [23:0]   sat_active_lock_min;
    logic [1:0]    sat_active_lock_epochs;
    logic [31:0]   sat_active_code_rate;
    logic [31:0]   sat_active_l1_doppler;
    logic [15:0]   sat_code_bias_l1;
    logic [15:0]   sat_carrier_bias_l1;
    logic [15:0]   sat_code_bias_l2;
    logic [15:0]   sat_carrier_bias_l2;

    assign selected_config = (s == 0) ? sat_config_a : sat_config_b;
    assign command_here    = command_valid & (command_sat == 1'(s));
    assign arm_here        = command_valid_armed & (command_sat_armed == 1'(s));

    // Boundary decisions, taken on the run state before the boundary
    assign stop_now[s]         = sat_armed_stop;
    assign start_l1_now[s]     = sat_armed_start_l1 & ~sat_armed_stop & ~sat_run_l1;
    assign start_l2_request[s] = sat_armed_start_l2 & ~sat_armed_stop;
    assign start_l2_now[s]     = start_l2_request[s] & sat_run_l1 & lock_l1[s];
    assign refuse_l2_now[s]    = start_l2_request[s] & ~(sat_run_l1 & lock_l1[s]);

    assign load_start_l1[s] = boundary & start_l1_now[s];
    assign load_start_l2[s] = boundary & start_l2_now[s];
    assign apply_l1[s]      = apply_sample & sat_run_l1 & sat_ran_l1;
    assign apply_l2[s]      = apply_sample & sat_run_l2 & sat_ran_l1;

    // Armed configuration
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        sat_armed_config      <= '0;
        sat_armed_lane_config <= '0;
        sat_armed_l1_offset   <= '0;
        sat_start_next_count  <= '0;
        sat_start_period_end  <= 1'b0;
        sat_start_l1_word     <= '0;
      end else begin
        if (command_here & command_bits[0]) begin
          sat_armed_config      <= selected_config;
          sat_armed_lane_config <= lane_config;
        end
        sat_armed_l1_offset <= L1_OFFSETS[sat_armed_config.slot];
        sat_start_l1_word   <= sat_armed_l1_offset + sat_armed_config.l1_doppler;
        sat_start_next_count <= sat_armed_config.chip_count + 23'd1;
        sat_start_period_end <= (sat_armed_config.chip_count == PCODE_LENGTH - 23'd1);
      end
    end

    assign start_pcode_state[s] = sat_armed_config.pcode_state;
    assign start_code_phase[s]  = sat_armed_config.code_phase;
    assign start_code_rate[s]   = sat_armed_config.code_rate;

    // Armed commands and run state
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        sat_armed_start_l1 <= 1'b0;
        sat_armed_start_l2 <= 1'b0;
        sat_armed_stop     <= 1'b0;
        sat_l2_refused     <= 1'b0;
        sat_run_l1         <= 1'b0;
        sat_run_l2         <= 1'b0;
        sat_ran_l1         <= 1'b0;
        sat_ran_l2         <= 1'b0;
        sat_started_l1     <= 1'b0;
        sat_started_l2     <= 1'b0;
      end else begin
        if (boundary) begin
          sat_armed_start_l1 <= 1'b0;
          sat_armed_start_l2 <= 1'b0;
          sat_armed_stop     <= 1'b0;
          sat_run_l1         <= ~stop_now[s] & (sat_run_l1 | start_l1_now[s]);
          sat_run_l2         <= ~stop_now[s] & (sat_run_l2 | start_l2_now[s]);
          sat_ran_l1         <= sat_run_l1;
          sat_ran_l2         <= sat_run_l2;
          sat_started_l1     <= start_l1_now[s];
          sat_started_l2     <= start_l2_now[s];
        end
        if (arm_here) begin
          if (command_bits_armed[0]) begin
            sat_armed_start_l1 <= 1'b1;
          end
          if (command_bits_armed[1]) begin
            sat_armed_start_l2 <= 1'b1;
          end
          if (command_bits_armed[2]) begin
            sat_armed_stop <= 1'b1;
          end
        end
        if (ring_reset_core) begin
          sat_armed_stop <= 1'b1;
        end
        if (command_here & command_bits[1]) begin
          sat_l2_refused <= 1'b0;
        end
        if (boundary & refuse_l2_now[s]) begin
          sat_l2_refused <= 1'b1;
        end
      end
    end

    // Configuration in use by the running satellite
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        sat_active_slot        <= '0;
        sat_active_gains       <= 16'hCAC8;
        sat_active_lock_min    <= 24'd1024;
        sat_active_lock_epochs <= 2'd3;
        sat_active_code_rate   <= '0;
        sat_active_l1_doppler  <= '0;
      end else if (load_start_l1[s]) begin
        sat_active_slot        <= sat_armed_config.slot;
        sat_active_gains       <= sat_armed_lane_config.loop_gains;
        sat_active_lock_min    <= sat_armed_lane_config.lock_min;
        sat_active_lock_epochs <= sat_armed_lane_config.lock_epochs;
        sat_active_code_rate   <= sat_armed_config.code_rate;
        sat_active_l1_doppler  <= sat_armed_config.l1_doppler;
      end
    end

    // Biases, applied at every epoch boundary
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        sat_code_bias_l1    <= '0;
        sat_carrier_bias_l1 <= '0;
        sat_code_bias_l2    <= '0;
        sat_carrier_bias_l2 <= '0;
      end else if (boundary) begin
        sat_code_bias_l1    <= pending_bias[s][15:0];
        sat_carrier_bias_l1 <= pending_bias[s][31:16];
        sat_code_bias_l2    <= pending_bias[s][47:32];
        sat_carrier_bias_l2 <= pending_bias[s][63:48];
      end
    end

    assign start_l1_word[s]       = sat_start_l1_word;
    assign start_next_count[s]    = sat_start_next_count;
    assign start_period_end[s]    = sat_start_period_end;
    assign ran_l1[s]              = sat_ran_l1;
    assign ran_l2[s]              = sat_ran_l2;
    assign started_l1[s]          = sat_started_l1;
    assign started_l2[s]          = sat_started_l2;
    assign active_slot[s]         = sat_active_slot;
    assign active_gains[s]        = sat_active_gains;
    assign active_lock_min[s]     = sat_active_lock_min;
    assign active_lock_epochs[s]  = sat_active_lock_epochs;
    assign active_code_rate[s]    = sat_active_code_rate;
    assign active_l1_doppler[s]   = sat_active_l1_doppler;
    assign code_bias_l1[s]        = sat_code_bias_l1;
    assign carrier_bias_l1[s]     = sat_carrier_bias_l1;
    assign code_bias_l2[s]        = sat_code_bias_l2;
    assign carrier_bias_l2[s]     = sat_carrier_bias_l2;

    assign status_flags[s] = {sat_l2_refused, sat_armed_stop, sat_armed_start_l2, sat_armed_start_l1,
                              lock_l2[s], lock_l1[s], sat_run_l2, sat_run_l1};

    assign run_state[2*s]   = sat_run_l1;
    assign run_state[2*s+1] = sat_run_l2;
  end

endmodule
