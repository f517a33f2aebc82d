// ============================================================================
// loop_engine.sv
// Half-rate discriminators, loop filters, L2 aiding, bias link
// ============================================================================

module loop_engine
  import trk_pkg::*;
(
  input  logic                        clk_half,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic                        loop_request,
  input  logic [3:0][TAPS-1:0][23:0]  shadow_i,
  input  logic [3:0][TAPS-1:0][23:0]  shadow_q,
  input  logic [3:0]                  run_state,
  input  logic [1:0]                  ran_l1,
  input  logic [1:0]                  ran_l2,
  input  logic [1:0]                  started_l1,
  input  logic [1:0]                  started_l2,
  input  logic [1:0][15:0]            active_gains,
  input  logic [1:0][23:0]            active_lock_min,
  input  logic [1:0][1:0]             active_lock_epochs,
  input  logic [1:0][31:0]            active_code_rate,
  input  logic [1:0][31:0]            active_l1_doppler,
  input  logic [1:0][3:0]             active_slot,
  input  logic [7:0]                  bias_data,
  input  logic                        bias_valid,
  output logic [1:0][63:0]            pending_bias,
  output logic [1:0]                  lock_l1,
  output logic [1:0]                  lock_l2,
  output logic [1:0][31:0]            staged_l1_word,
  output logic [1:0][31:0]            staged_l2_word,
  output logic [1:0][31:0]            staged_code_word,
  output logic [1:0][31:0]            l2_start_word,
  output logic [1:0]                  estimate_valid,
  output logic [1:0][15:0]            estimate,
  output logic                        busy
);

  localparam logic [31:0] WORD_MAX = 32'h7FFFFFFF;
  localparam logic [31:0] WORD_MIN = 32'h80000000;

  // Round to nearest of 7x/9 is floor((7x + 4) / 9). With u = x + 2^31 the
  // dividend y = 7u + 2^32 + 4 is positive and below 2^35, and for such y
  // floor(y / 9) = (y * M) >> 39 exactly with M = (2^39 + 1) / 9. The product
  // is formed as u * 7M + (2^32 + 4) * M, so no adder precedes the multiplier.
  localparam logic [38:0] SEVEN_RECIPROCAL = 39'd427587855247;
  localparam logic [70:0] ROUND_CONSTANT   = 71'd262353693737571203300;

  // Phases of one satellite's half of the sequence
  localparam logic [3:0] PHASE_L2_TAPS      = 4'd0;
  localparam logic [3:0] PHASE_L2_ERRORS    = 4'd1;
  localparam logic [3:0] PHASE_L2_OPERANDS  = 4'd2;
  localparam logic [3:0] PHASE_L2_UPDATE    = 4'd3;
  localparam logic [3:0] PHASE_L1_ERRORS    = 4'd4;
  localparam logic [3:0] PHASE_DOPPLER_OPS  = 4'd5;
  localparam logic [3:0] PHASE_DOPPLER      = 4'd6;
  localparam logic [3:0] PHASE_OUTPUT_OPS   = 4'd7;
  localparam logic [3:0] PHASE_OUTPUT       = 4'd8;
  localparam logic [3:0] PHASE_ROUND        = 4'd9;
  localparam logic [3:0] PHASE_WORDS        = 4'd10;
  localparam logic [3:0] PHASE_CODE_WORD    = 4'd11;

  logic [4:0]        step;
  logic              current_sat;
  logic [3:0]        sat_phase;
  logic              band_l2;
  logic              tap_capture;
  logic              discriminator_load;
  logic [23:0]       early_i;
  logic [23:0]       early_q;
  logic [23:0]       prompt_i;
  logic [23:0]       prompt_q;
  logic [23:0]       late_i;
  logic [23:0]       late_q;
  logic [24:0]       car_error;
  logic [26:0]       code_error;
  logic              lock_met;
  logic [24:0]       next_car_error;
  logic [26:0]       next_code_error;
  logic              next_lock_met;
  logic [26:0]       code_error_l2;
  logic              lock_before_l2;
  logic              lock_before_l1;
  logic [23:0]       lock_min;
  logic [15:0]       gains;
  logic [31:0]       filter_state;
  logic [26:0]       filter_error;
  logic [3:0]        filter_shift;
  logic [31:0]       filter_result;
  logic [31:0]       aiding_output;
  logic [31:0]       aiding_rounded;
  logic [31:0]       l1_offset;
  logic [31:0]       l2_offset;
  logic [31:0]       code_rate;
  logic [1:0][31:0]  doppler;
  logic [1:0][31:0]  loop_output;
  logic [1:0][31:0]  code_adjust;
  logic [1:0][31:0]  residual;
  logic [31:0]       selected_doppler;
  logic [31:0]       selected_output;
  logic [31:0]       selected_code_adjust;
  logic [31:0]       selected_residual;
  logic [27:0]       code_difference;
  logic [23:0]       scaled_difference;
  logic [15:0]       next_estimate;
  logic [31:0]       next_rounded;
  logic [31:0]       next_l2_start;
  logic [31:0]       next_l2_word;
  logic [31:0]       next_l1_word;
  logic [31:0]       next_code_word;
  logic [1:0]        output_updates;
  logic [1:0]        round_updates;
  logic [1:0]        word_updates;
  logic [3:0]        byte_index;
  logic              frame_sat;
  logic [55:0]       frame_data;

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------
  function automatic logic [24:0] magnitude(input logic [23:0] value);
    logic [24:0] extended;
    extended = {value[23], value};
    return value[23] ? (25'd0 - extended) : extended;
  endfunction

  function automatic logic [31:0] saturate_add(input logic [31:0] state, input logic [31:0] increment);
    logic [32:0] sum;
    logic [31:0] result;
    sum = {state[31], state} + {increment[31], increment};
    if (sum[32] != sum[31]) begin
      result = sum[32] ? WORD_MIN : WORD_MAX;
    end else begin
      result = sum[31:0];
    end
    return result;
  endfunction

  function automatic logic [31:0] shift_error(input logic [26:0] value, input logic [3:0] shift);
    logic signed [31:0] extended;
    extended = $signed({{5{value[26]}}, value});
    return 32'(extended >>> shift);
  endfunction

  function automatic logic locked(input logic [1:0] count, input logic [1:0] epochs);
    return (count != 2'd0) & (count >= epochs);
  endfunction

  function automatic logic [1:0] next_lock_count(input logic [1:0] count, input logic met);
    logic [1:0] result;
    if (!met) begin
      result = 2'd0;
    end else if (count == 2'd3) begin
      result = 2'd3;
    end else begin
      result = count + 2'd1;
    end
    return result;
  endfunction

  function automatic logic [31:0] round_seven_ninths(input logic [31:0] value);
    logic [70:0] product;
    logic [31:0] quotient;
    product  = 71'({~value[31], value[30:0]}) * 71'(SEVEN_RECIPROCAL) + ROUND_CONSTANT;
    quotient = 32'(product >> 39);
    return {~quotient[31], quotient[30:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // Sixteen half cycles per satellite, satellite A first. The filter takes
  // its operands from registers one half cycle ahead of each update.
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (!busy) begin
      step <= '0;
      if (loop_request) begin
        busy <= 1'b1;
      end
    end else begin
      step <= step + 5'd1;
      if (step == 5'd31) begin
        busy <= 1'b0;
      end
    end
  end

  assign current_sat        = step[4];
  assign sat_phase          = step[3:0];
  assign band_l2            = (sat_phase == PHASE_L2_TAPS);
  assign tap_capture        = busy & ((sat_phase == PHASE_L2_TAPS) | (sat_phase == PHASE_L2_UPDATE));
  assign discriminator_load = busy & ((sat_phase == PHASE_L2_ERRORS) | (sat_phase == PHASE_L1_ERRORS));
  assign lock_min           = active_lock_min[current_sat];
  assign gains              = active_gains[current_sat];

  // --------------------------------------------------------------------------
  // Discriminators, shared by the four band-channels
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
    end else if (tap_capture) begin
      early_i  <= shadow_i[{current_sat, band_l2}][PROMPT-1];
      early_q  <= shadow_q[{current_sat, band_l2}][PROMPT-1];
      prompt_i <= shadow_i[{current_sat, band_l2}][PROMPT];
      prompt_q <= shadow_q[{current_sat, band_l2}][PROMPT];
      late_i   <= shadow_i[{current_sat, band_l2}][PROMPT+1];
      late_q   <= shadow_q[{current_sat, band_l2}][PROMPT+1];
    end
  end

  always_comb begin
    logic [24:0] prompt_magnitude;
    logic [25:0] early_sum;
    logic [25:0] late_sum;
    logic [24:0] prompt_q_extended;
    prompt_magnitude  = magnitude(prompt_i);
    prompt_q_extended = {prompt_q[23], prompt_q};
    early_sum         = {1'b0, magnitude(early_i)} + {1'b0, magnitude(early_q)};
    late_sum          = {1'b0, magnitude(late_i)} + {1'b0, magnitude(late_q)};
    next_car_error    = prompt_i[23] ? (25'd0 - prompt_q_extended) : prompt_q_extended;
    next_code_error   = {1'b0, early_sum} - {1'b0, late_sum};
    next_lock_met     = (prompt_magnitude >= {1'b0, lock_min})
                      & ({1'b0, prompt_magnitude} >= {magnitude(prompt_q), 1'b0});
  end

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      car_error  <= '0;
      code_error <= '0;
      lock_met   <= 1'b0;
    end else if (discriminator_load) begin
      car_error  <= next_car_error;
      code_error <= next_code_error;
      lock_met   <= next_lock_met;
    end
  end

  // --------------------------------------------------------------------------
  // Filter, shared by the two satellites
  // --------------------------------------------------------------------------
  // One saturating accumulate per update: residual (KL2), Doppler (KF), loop
  // output (KP) and code adjustment (KC)
  always_comb begin
    selected_doppler     = doppler[current_sat];
    selected_output      = loop_output[current_sat];
    selected_code_adjust = code_adjust[current_sat];
    selected_residual    = residual[current_sat];
  end

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      filter_state <= '0;
      filter_error <= '0;
      filter_shift <= '0;
    end else if (busy) begin
      case (sat_phase)
        PHASE_L2_OPERANDS: begin
          filter_state <= selected_residual;
          filter_error <= {{2{car_error[24]}}, car_error};
          filter_shift <= gains[15:12];
        end
        PHASE_DOPPLER_OPS: begin
          filter_state <= selected_doppler;
          filter_error <= {{2{car_error[24]}}, car_error};
          filter_shift <= gains[7:4];
        end
        PHASE_OUTPUT_OPS: begin
          filter_state <= selected_doppler;
          filter_error <= {{2{car_error[24]}}, car_error};
          filter_shift <= gains[3:0];
        end
        PHASE_ROUND: begin
          filter_state <= selected_code_adjust;
          filter_error <= code_error;
          filter_shift <= gains[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  assign filter_result = saturate_add(filter_state, shift_error(filter_error, filter_shift));

  // Differential code estimate
  assign code_difference   = {code_error[26], code_error} - {code_error_l2[26], code_error_l2};
  assign scaled_difference = 24'($signed(code_difference) >>> 4);

  always_comb begin
    if ($signed(scaled_difference) > 24'sd32767) begin
      next_estimate = 16'h7FFF;
    end else if ($signed(scaled_difference) < -24'sd32768) begin
      next_estimate = 16'h8000;
    end else begin
      next_estimate = scaled_difference[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // L2 aiding path
  // --------------------------------------------------------------------------
  // H0 registers the L1 loop output, H1 its 7/9 product, H2 the L2 word
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      aiding_output  <= '0;
      aiding_rounded <= '0;
      l1_offset      <= '0;
      l2_offset      <= '0;
      code_rate      <= '0;
    end else begin
      l1_offset <= L1_OFFSETS[active_slot[current_sat]];
      l2_offset <= L2_OFFSETS[active_slot[current_sat]];
      code_rate <= active_code_rate[current_sat];
      if (busy & (sat_phase == PHASE_OUTPUT)) begin
        if (started_l1[current_sat]) begin
          aiding_output <= active_l1_doppler[current_sat];
        end else if (ran_l1[current_sat]) begin
          aiding_output <= filter_result;
        end else begin
          aiding_output <= selected_output;
        end
      end
      if (busy & (sat_phase == PHASE_ROUND)) begin
        aiding_rounded <= next_rounded;
      end
    end
  end

  assign next_rounded   = round_seven_ninths(aiding_output);
  assign next_l2_start  = l2_offset + aiding_rounded;
  assign next_l2_word   = l2_offset + aiding_rounded + selected_residual;
  assign next_l1_word   = l1_offset + aiding_output;
  assign next_code_word = code_rate + selected_code_adjust;

  // --------------------------------------------------------------------------
  // Satellite state, one clock gate per satellite
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_satellite
    logic        sat_enable;
    logic        sat_clock;
    logic        sat_active;
    logic [31:0] sat_doppler;
    logic [31:0] sat_output;
    logic [31:0] sat_code_adjust;
    logic [31:0] sat_residual;
    logic [1:0]  sat_lock_count_l1;
    logic [1:0]  sat_lock_count_l2;
    logic [31:0] staged_l1;
    logic [31:0] staged_l2;
    logic [31:0] staged_code;
    logic [31:0] start_l2_word;
    logic        estimate_ok;
    logic [15:0] estimate_value;

    assign sat_active        = busy & (current_sat == 1'(s));
    assign sat_enable        = core_reset | run_state[2*s] | sat_active;
    assign output_updates[s] = sat_active & (sat_phase == PHASE_OUTPUT) & (started_l1[s] | ran_l1[s]);
    assign round_updates[s]  = sat_active & (sat_phase == PHASE_ROUND);
    assign word_updates[s]   = sat_active & (sat_phase == PHASE_WORDS);

    clock_gate u_sat_gate (
      .clk         (clk_half),
      .enable      (sat_enable),
      .test_enable (scan_en),
      .gated_clk   (sat_clock)
    );

    always_ff @(posedge sat_clock) begin
      if (core_reset) begin
        sat_doppler       <= '0;
        sat_output        <= '0;
        sat_code_adjust   <= '0;
        sat_residual      <= '0;
        sat_lock_count_l1 <= '0;
        sat_lock_count_l2 <= '0;
        staged_l1         <= '0;
        staged_l2         <= '0;
        staged_code       <= '0;
        start_l2_word     <= '0;
        estimate_ok       <= 1'b0;
        estimate_value    <= '0;
      end else if (sat_active) begin
        case (sat_phase)
          PHASE_L2_UPDATE: begin
            if (started_l2[s] | started_l1[s]) begin
              sat_residual <= '0;
            end else if (ran_l2[s]) begin
              sat_residual <= filter_result;
            end
            if (~run_state[2*s+1] | started_l2[s] | started_l1[s]) begin
              sat_lock_count_l2 <= '0;
            end else if (ran_l2[s]) begin
              sat_lock_count_l2 <= next_lock_count(sat_lock_count_l2, lock_met);
            end
          end
          PHASE_DOPPLER: begin
            if (started_l1[s]) begin
              sat_doppler <= active_l1_doppler[s];
            end else if (ran_l1[s]) begin
              sat_doppler <= filter_result;
            end
            if (~run_state[2*s] | started_l1[s]) begin
              sat_lock_count_l1 <= '0;
            end else if (ran_l1[s]) begin
              sat_lock_count_l1 <= next_lock_count(sat_lock_count_l1, lock_met);
            end
          end
          PHASE_OUTPUT: begin
            if (started_l1[s]) begin
              sat_output <= active_l1_doppler[s];
            end else if (ran_l1[s]) begin
              sat_output <= filter_result;
            end
            estimate_value <= next_estimate;
            estimate_ok    <= ran_l1[s] & ran_l2[s] & lock_before_l1 & lock_before_l2
                            & locked(sat_lock_count_l1, active_lock_epochs[s])
                            & locked(sat_lock_count_l2, active_lock_epochs[s]);
          end
          PHASE_WORDS: begin
            start_l2_word <= next_l2_start;
            staged_l2     <= next_l2_word;
            staged_l1     <= next_l1_word;
            if (started_l1[s]) begin
              sat_code_adjust <= '0;
            end else if (ran_l1[s]) begin
              sat_code_adjust <= filter_result;
            end
          end
          PHASE_CODE_WORD: begin
            staged_code <= next_code_word;
          end
          default: begin
          end
        endcase
      end
    end

    assign doppler[s]          = sat_doppler;
    assign loop_output[s]      = sat_output;
    assign code_adjust[s]      = sat_code_adjust;
    assign residual[s]         = sat_residual;
    assign staged_l1_word[s]   = staged_l1;
    assign staged_l2_word[s]   = staged_l2;
    assign staged_code_word[s] = staged_code;
    assign l2_start_word[s]    = start_l2_word;
    assign estimate_valid[s]   = estimate_ok;
    assign estimate[s]         = estimate_value;
    assign lock_l1[s]          = locked(sat_lock_count_l1, active_lock_epochs[s]);
    assign lock_l2[s]          = locked(sat_lock_count_l2, active_lock_epochs[s]);
  end

  // Values kept between the two bands of one satellite
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      code_error_l2  <= '0;
      lock_before_l2 <= 1'b0;
      lock_before_l1 <= 1'b0;
    end else if (busy) begin
      if (sat_phase == PHASE_L2_UPDATE) begin
        code_error_l2  <= code_error;
        lock_before_l2 <= lock_l2[current_sat];
      end
      if (sat_phase == PHASE_DOPPLER) begin
        lock_before_l1 <= lock_l1[current_sat];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // L1 loop output reaches the L2 word register in three half cycles, and the
  // 7/9 product is the nearest integer
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  a_output_to_round: assert property (
    @(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns) ($past(output_updates) & ~round_updates) == 2'b00);

  a_round_to_word: assert property (
    @(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns) ($past(round_updates) & ~word_updates) == 2'b00);

  a_round_exact: assert property (
    @(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns)
      $past(busy & (sat_phase == PHASE_ROUND))
      |-> (64'($signed(aiding_rounded)) * 64'sd9 <= 64'($signed(aiding_output)) * 64'sd7 + 64'sd4)
        & (64'($signed(aiding_rounded)) * 64'sd9 + 64'sd4 >= 64'($signed(aiding_output)) * 64'sd7));

  // --------------------------------------------------------------------------
  // Bias link receiver
  // --------------------------------------------------------------------------
  // Nine bytes per frame, one per half cycle: satellite, then the four
  // biases low byte first. A gap in bias_valid restarts the framing.
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      byte_index   <= '0;
      frame_sat    <= 1'b0;
      frame_data   <= '0;
      pending_bias <= '0;
    end else if (!bias_valid) begin
      byte_index <= '0;
    end else begin
      if (byte_index == 4'd0) begin
        frame_sat <= bias_data[0];
      end
      // Bytes 1 to 7 at constant offsets
      case (byte_index)
        4'd1:    frame_data[ 7: 0] <= bias_data;
        4'd2:    frame_data[15: 8] <= bias_data;
        4'd3:    frame_data[23:16] <= bias_data;
        4'd4:    frame_data[31:24] <= bias_data;
        4'd5:    frame_data[39:32] <= bias_data;
        4'd6:    frame_data[47:40] <= bias_data;
        4'd7:    frame_data[55:48] <= bias_data;
        default: ;
      endcase
      if (byte_index == 4'd8) begin
        pending_bias[frame_sat] <= {bias_data, frame_data};
        byte_index              <= '0;
      end else begin
        byte_index <= byte_index + 4'd1;
      end
    end
  end

endmodule
