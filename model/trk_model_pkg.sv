// ======================================================================
// trk_model_pkg.sv
// Bit-exact reference model of the tracking array
// ======================================================================

package trk_model_pkg;

  // ====================================================================
  // Constants
  // ====================================================================

  import trk_pkg::*;

  localparam int        LANE_COUNT          = 8;
  localparam int        CHANNEL_COUNT       = 4;
  localparam int        WINDOW_LIMIT        = HIST - TAPS;
  localparam longint    L1_STEP             = longint'(L1_SLOT_STEP);
  localparam longint    L2_STEP             = longint'(L2_SLOT_STEP);
  localparam int        PCODE_PERIOD        = int'(PCODE_LENGTH);

  localparam bit [24:0] PCODE_START         = 25'h1FFFFFF;
  localparam bit [31:0] CODE_RATE_DEFAULT   = 32'(CODE_RATE_NOMINAL);
  localparam bit [15:0] GAINS_DEFAULT       = 16'hCAC8;
  localparam bit [23:0] LOCK_MIN_DEFAULT    = 24'd1024;
  localparam bit [1:0]  LOCK_EPOCHS_DEFAULT = 2'd3;
  localparam bit [31:0] TOP_IDENTITY        = 32'h43540001;

  localparam bit [7:0]  RING_DONE           = 8'h01;
  localparam bit [7:0]  RING_NO_REGISTER    = 8'h03;

  localparam int        COSINE [16]         = '{4, 4, 3, 2, 0, -2, -3, -4, -4, -4, -3, -2, 0, 2, 3, 4};

  // ====================================================================
  // Arithmetic functions
  // ====================================================================

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sat16(longint value);
    return int'(saturate(value, 16));
  endfunction

  function automatic int sat24(longint value);
    return int'(saturate(value, 24));
  endfunction

  function automatic int sat32(longint value);
    return int'(saturate(value, 32));
  endfunction

  function automatic int sat_add24(int accumulator, int value);
    return sat24(longint'(accumulator) + longint'(value));
  endfunction

  function automatic int abs_value(int value);
    return (value < 0) ? -value : value;
  endfunction

  // SystemVerilog division truncates toward zero, so negative numerators are corrected to floor
  function automatic longint round79(longint x);
    longint numerator;
    longint quotient;
    numerator = 7 * x + 4;
    quotient  = numerator / 9;
    if ((numerator % 9 != 0) && (numerator < 0))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int sine(int index);
    return COSINE[(index + 12) % 16];
  endfunction

  function automatic void mix(bit [3:0] sample_i, bit [3:0] sample_q, int index,
                              output int mixed_i, output int mixed_q);
    int si;
    int sq;
    si = int'($signed(sample_i));
    sq = int'($signed(sample_q));
    mixed_i = si * COSINE[index] + sq * sine(index);
    mixed_q = sq * COSINE[index] - si * sine(index);
  endfunction

  function automatic void pcode_advance(inout bit [24:0] state, inout int count);
    bit feedback;
    count = count + 1;
    if (count == PCODE_PERIOD) begin
      state = PCODE_START;
      count = 0;
    end
    else begin
      feedback = state[24] ^ state[2];
      state    = {state[23:0], feedback};
      count    = count & 32'h7FFFFF;
    end
  endfunction

  // ====================================================================
  // Lane
  // ====================================================================

  class lane_model;

    bit [2:0] lane_index;

    // ring configuration
    bit [3:0]  config_slot        [2];
    bit [24:0] config_pcode_state [2];
    bit [22:0] config_chip_count  [2];
    bit [31:0] config_code_phase  [2];
    bit [31:0] config_code_rate   [2];
    bit [31:0] config_l1_doppler  [2];
    bit [15:0] config_loop_gains;
    bit [23:0] config_lock_min;
    bit [1:0]  config_lock_epochs;

    // configuration taken with a START_L1 command
    bit [3:0]  held_slot          [2];
    bit [24:0] held_pcode_state   [2];
    bit [22:0] held_chip_count    [2];
    bit [31:0] held_code_phase    [2];
    bit [31:0] held_code_rate     [2];
    bit [31:0] held_l1_doppler    [2];
    bit [15:0] held_loop_gains    [2];
    bit [23:0] held_lock_min      [2];
    bit [1:0]  held_lock_epochs   [2];

    // commands and run state
    bit arm_start_l1 [2];
    bit arm_start_l2 [2];
    bit l2_restarted [2];
    bit arm_stop     [2];
    bit run_l1       [2];
    bit run_l2       [2];
    bit l2_refused   [2];

    // code generation
    bit [24:0]     pcode_state  [2];
    int            pcode_count  [2];
    bit [31:0]     code_phase   [2];
    bit [31:0]     code_word_now[2];
    bit [HIST-1:0] history      [2];

    // carrier
    bit [31:0] carrier_phase   [CHANNEL_COUNT];
    bit [31:0] carrier_word_now[CHANNEL_COUNT];

    // biases
    bit [15:0] code_bias      [CHANNEL_COUNT];
    bit [15:0] carrier_bias   [CHANNEL_COUNT];
    bit [15:0] pending_code   [CHANNEL_COUNT];
    bit [15:0] pending_carrier[CHANNEL_COUNT];
    bit        pending_valid  [2];

    // loop engine
    bit [3:0]  loop_slot       [2];
    bit [15:0] loop_gains      [2];
    bit [23:0] loop_lock_min   [2];
    bit [1:0]  loop_lock_epochs[2];
    bit [31:0] loop_code_rate  [2];
    int        doppler         [2];
    int        loop_out        [2];
    int        code_adjust     [2];
    int        residual        [2];
    int        lock_count      [CHANNEL_COUNT];
    bit        staged_valid    [2];
    bit [31:0] staged_l1_word  [2];
    bit [31:0] staged_l2_word  [2];
    bit [31:0] staged_code_word[2];

    // correlator
    int accumulator_i[CHANNEL_COUNT][TAPS];
    int accumulator_q[CHANNEL_COUNT][TAPS];
    int shadow_i     [CHANNEL_COUNT][TAPS];
    int shadow_q     [CHANNEL_COUNT][TAPS];

    // epoch results
    bit [63:0] dump_words[LANE_WORDS];
    bit [63:0] sat_words [2];
    bit        ran_whole [CHANNEL_COUNT];
    int        estimate  [2];
    bit        estimate_valid[2];
    int        epoch_samples;
    int        sample_count;
    int        sample_index;

    function new(int index = 0);
      lane_index = 3'(index);
      ring_reset_registers();
      core_reset();
    endfunction

    // ==================================================================
    // Resets
    // ==================================================================

    function void ring_reset_registers();
      for (int s = 0; s < 2; s++) begin
        config_slot[s]        = '0;
        config_pcode_state[s] = PCODE_START;
        config_chip_count[s]  = '0;
        config_code_phase[s]  = '0;
        config_code_rate[s]   = CODE_RATE_DEFAULT;
        config_l1_doppler[s]  = '0;
      end
      config_loop_gains  = GAINS_DEFAULT;
      config_lock_min    = LOCK_MIN_DEFAULT;
      config_lock_epochs = LOCK_EPOCHS_DEFAULT;
    endfunction

    // Both satellites get STOP at the next boundary, running or not, so a start written before that
    // boundary is dropped
    function void ring_reset();
      ring_reset_registers();
      for (int s = 0; s < 2; s++)
        arm_stop[s] = 1'b1;
    endfunction

    function void core_reset();
      for (int s = 0; s < 2; s++) begin
        held_slot[s]        = '0;
        held_pcode_state[s] = '0;
        held_chip_count[s]  = '0;
        held_code_phase[s]  = '0;
        held_code_rate[s]   = '0;
        held_l1_doppler[s]  = '0;
        held_loop_gains[s]  = '0;
        held_lock_min[s]    = '0;
        held_lock_epochs[s] = '0;
        arm_start_l1[s]     = 1'b0;
        arm_start_l2[s]     = 1'b0;
        l2_restarted[s]     = 1'b0;
        arm_stop[s]         = 1'b0;
        run_l1[s]           = 1'b0;
        run_l2[s]           = 1'b0;
        l2_refused[s]       = 1'b0;
        pcode_state[s]      = '0;
        pcode_count[s]      = 0;
        code_phase[s]       = '0;
        code_word_now[s]    = '0;
        history[s]          = '0;
        pending_valid[s]    = 1'b0;
        loop_slot[s]        = '0;
        loop_gains[s]       = '0;
        loop_lock_min[s]    = '0;
        loop_lock_epochs[s] = '0;
        loop_code_rate[s]   = '0;
        doppler[s]          = 0;
        loop_out[s]         = 0;
        code_adjust[s]      = 0;
        residual[s]         = 0;
        staged_valid[s]     = 1'b0;
        staged_l1_word[s]   = '0;
        staged_l2_word[s]   = '0;
        staged_code_word[s] = '0;
        sat_words[s]        = '0;
        estimate[s]         = 0;
        estimate_valid[s]   = 1'b0;
      end
      for (int b = 0; b < CHANNEL_COUNT; b++) begin
        carrier_phase[b]    = '0;
        carrier_word_now[b] = '0;
        code_bias[b]        = '0;
        carrier_bias[b]     = '0;
        pending_code[b]     = '0;
        pending_carrier[b]  = '0;
        lock_count[b]       = 0;
        ran_whole[b]        = 1'b0;
        for (int t = 0; t < TAPS; t++) begin
          accumulator_i[b][t] = 0;
          accumulator_q[b][t] = 0;
          shadow_i[b][t]      = 0;
          shadow_q[b][t]      = 0;
        end
      end
      for (int w = 0; w < LANE_WORDS; w++)
        dump_words[w] = build_dump_word(w / TAPS, w % TAPS);
      epoch_samples = 0;
      sample_count  = 0;
      sample_index  = APPLY_SAMPLE + 1;
    endfunction

    // ==================================================================
    // Registers
    // ==================================================================

    function bit is_ring_register(bit [7:0] address);
      bit [3:0] offset;
      offset = address[3:0];
      if (address < 8'h20)
        return (offset >= 4'h1) && (offset <= 4'h6);
      return (address >= 8'h21) && (address <= 8'h23);
    endfunction

    function bit register_readable(bit [7:0] address);
      bit [3:0] offset;
      offset = address[3:0];
      if (address < 8'h20)
        return (offset <= 4'h6) || ((offset >= 4'h8) && (offset <= 4'hB));
      return (address >= 8'h20) && (address <= 8'h24);
    endfunction

    function bit register_writable(bit [7:0] address);
      return is_ring_register(address) || (address == 8'h00) || (address == 8'h10);
    endfunction

    // Writes to read-only registers are taken to answer "no such register"
    function bit [7:0] register_status(bit [7:0] address, bit write);
      if (write)
        return register_writable(address) ? RING_DONE : RING_NO_REGISTER;
      return register_readable(address) ? RING_DONE : RING_NO_REGISTER;
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] data);
      int s;
      s = int'(address[4]);
      if (address < 8'h20) begin
        case (address[3:0])
          4'h0: command(s, data[2:0]);
          4'h1: config_slot[s]        = data[3:0];
          4'h2: config_pcode_state[s] = data[24:0];
          4'h3: config_chip_count[s]  = data[22:0];
          4'h4: config_code_phase[s]  = data;
          4'h5: config_code_rate[s]   = data;
          4'h6: config_l1_doppler[s]  = data;
          default: ;
        endcase
      end
      else begin
        case (address)
          8'h21: config_loop_gains  = data[15:0];
          8'h22: config_lock_min    = data[23:0];
          8'h23: config_lock_epochs = data[1:0];
          default: ;
        endcase
      end
    endfunction

    function bit [31:0] read_register(bit [7:0] address);
      int s;
      s = int'(address[4]);
      if (address < 8'h20) begin
        case (address[3:0])
          4'h1: return 32'(config_slot[s]);
          4'h2: return 32'(config_pcode_state[s]);
          4'h3: return 32'(config_chip_count[s]);
          4'h4: return config_code_phase[s];
          4'h5: return config_code_rate[s];
          4'h6: return config_l1_doppler[s];
          4'h8: return 32'(status_flags(s));
          4'h9: return carrier_word_now[2 * s];
          4'hA: return carrier_word_now[2 * s + 1];
          4'hB: return code_word_now[s];
          default: return '0;
        endcase
      end
      case (address)
        8'h20: return 32'(lane_index);
        8'h21: return 32'(config_loop_gains);
        8'h22: return 32'(config_lock_min);
        8'h23: return 32'(config_lock_epochs);
        8'h24: return 32'(epoch_samples);
        default: return '0;
      endcase
    endfunction

    function bit [7:0] status_flags(int s);
      bit [7:0] flags;
      flags[0] = run_l1[s];
      flags[1] = run_l2[s];
      flags[2] = locked(2 * s);
      flags[3] = locked(2 * s + 1);
      flags[4] = arm_start_l1[s];
      flags[5] = arm_start_l2[s];
      flags[6] = arm_stop[s];
      flags[7] = l2_refused[s];
      return flags;
    endfunction

    // ==================================================================
    // Commands and biases
    // ==================================================================

    // A START_L1 takes the configuration registers as they stand when the command reaches the core
    function void command(int sat, bit [2:0] bits);
      if (bits[0]) begin
        arm_start_l1[sat]     = 1'b1;
        held_slot[sat]        = config_slot[sat];
        held_pcode_state[sat] = config_pcode_state[sat];
        held_chip_count[sat]  = config_chip_count[sat];
        held_code_phase[sat]  = config_code_phase[sat];
        held_code_rate[sat]   = config_code_rate[sat];
        held_l1_doppler[sat]  = config_l1_doppler[sat];
        held_loop_gains[sat]  = config_loop_gains;
        held_lock_min[sat]    = config_lock_min;
        held_lock_epochs[sat] = config_lock_epochs;
      end
      if (bits[1]) begin
        arm_start_l2[sat] = 1'b1;
        l2_refused[sat]   = 1'b0;
      end
      if (bits[2])
        arm_stop[sat] = 1'b1;
    endfunction

    function void set_biases(int sat, bit [15:0] l1_code, bit [15:0] l1_carrier,
                             bit [15:0] l2_code, bit [15:0] l2_carrier);
      pending_code[2 * sat]        = l1_code;
      pending_carrier[2 * sat]     = l1_carrier;
      pending_code[2 * sat + 1]    = l2_code;
      pending_carrier[2 * sat + 1] = l2_carrier;
      pending_valid[sat]           = 1'b1;
    endfunction

    // ==================================================================
    // State queries
    // ==================================================================

    function bit running(int b);
      return (b % 2 == 0) ? run_l1[b / 2] : run_l2[b / 2];
    endfunction

    function bit lock_of(int count, int sat);
      int needed;
      needed = (loop_lock_epochs[sat] == 0) ? 1 : int'(loop_lock_epochs[sat]);
      return count >= needed;
    endfunction

    function bit locked(int b);
      return lock_of(lock_count[b], b / 2);
    endfunction

    function bit [31:0] carrier_word(int b);
      return carrier_word_now[b];
    endfunction

    function bit [31:0] code_word(int s);
      return code_word_now[s];
    endfunction

    function int window_offset(int b);
      int offset;
      offset = WINDOW_BASE + int'($signed(code_bias[b]));
      if (offset < 0)
        offset = 0;
      if (offset > WINDOW_LIMIT)
        offset = WINDOW_LIMIT;
      return offset;
    endfunction

    function int signed dump_i(int b, int t);
      return shadow_i[b][t];
    endfunction

    function int signed dump_q(int b, int t);
      return shadow_q[b][t];
    endfunction

    function bit [63:0] build_dump_word(int b, int t);
      bit [63:0] word;
      word        = '0;
      word[61:60] = 2'(b);
      word[59:57] = 3'(t);
      word[47:24] = 24'(shadow_i[b][t]);
      word[23:0]  = 24'(shadow_q[b][t]);
      return word;
    endfunction

    function bit [63:0] report_word(int index);
      if (index < LANE_WORDS)
        return dump_words[index];
      return sat_words[index - LANE_WORDS];
    endfunction

    // ==================================================================
    // Epoch boundary
    // ==================================================================

    // Commands act before the loop engine works on the ended epoch, so a START_L2 sees the lock and
    // the loop output of the update before
    function void epoch_boundary();
      epoch_samples = sample_count;
      sample_count  = 0;
      sample_index  = -1;

      // shadow copy
      for (int b = 0; b < CHANNEL_COUNT; b++) begin
        ran_whole[b] = running(b);
        for (int t = 0; t < TAPS; t++) begin
          shadow_i[b][t]      = accumulator_i[b][t];
          shadow_q[b][t]      = accumulator_q[b][t];
          accumulator_i[b][t] = 0;
          accumulator_q[b][t] = 0;
        end
      end
      for (int w = 0; w < LANE_WORDS; w++)
        dump_words[w] = build_dump_word(w / TAPS, w % TAPS);

      // staged words not applied in time are lost
      for (int s = 0; s < 2; s++)
        staged_valid[s] = 1'b0;

      for (int s = 0; s < 2; s++)
        apply_commands(s);

      // pending biases
      for (int s = 0; s < 2; s++) begin
        if (pending_valid[s]) begin
          for (int band = 0; band < 2; band++) begin
            code_bias[2 * s + band]    = pending_code[2 * s + band];
            carrier_bias[2 * s + band] = pending_carrier[2 * s + band];
          end
          pending_valid[s] = 1'b0;
        end
      end

      for (int s = 0; s < 2; s++)
        loop_update(s);
    endfunction

    function void apply_commands(int s);
      longint slot_k;
      if (arm_stop[s]) begin
        run_l1[s] = 1'b0;
        run_l2[s] = 1'b0;
      end
      else begin
        if (arm_start_l1[s] && !run_l1[s]) begin
          run_l1[s]               = 1'b1;
          pcode_state[s]          = held_pcode_state[s];
          pcode_count[s]          = int'(held_chip_count[s]);
          code_phase[s]           = held_code_phase[s];
          code_word_now[s]        = held_code_rate[s];
          history[s]              = {HIST{held_pcode_state[s][24]}};
          carrier_phase[2 * s]    = '0;
          loop_slot[s]            = held_slot[s];
          loop_gains[s]           = held_loop_gains[s];
          loop_lock_min[s]        = held_lock_min[s];
          loop_lock_epochs[s]     = held_lock_epochs[s];
          loop_code_rate[s]       = held_code_rate[s];
          doppler[s]              = int'(held_l1_doppler[s]);
          loop_out[s]             = int'(held_l1_doppler[s]);
          code_adjust[s]          = 0;
          lock_count[2 * s]       = 0;
          lock_count[2 * s + 1]   = 0;
          slot_k                  = longint'(held_slot[s]) - 7;
          carrier_word_now[2 * s] = 32'(slot_k * L1_STEP + longint'(loop_out[s]));
        end
        if (arm_start_l2[s]) begin
          if (run_l1[s] && locked(2 * s)) begin
            l2_restarted[s]             = run_l2[s];
            run_l2[s]                   = 1'b1;
            carrier_phase[2 * s + 1]    = '0;
            residual[s]                 = 0;
            carrier_word_now[2 * s + 1] = l2_word(s);
          end
          else begin
            l2_refused[s] = 1'b1;
          end
        end
      end
      arm_start_l1[s] = 1'b0;
      arm_start_l2[s] = 1'b0;
      arm_stop[s]     = 1'b0;
    endfunction

    function bit [31:0] l2_word(int s);
      longint slot_k;
      slot_k = longint'(loop_slot[s]) - 7;
      return 32'(slot_k * L2_STEP + round79(longint'(loop_out[s])) + longint'(residual[s]));
    endfunction

    // ==================================================================
    // Loop engine
    // ==================================================================

    function void discriminate(int b, output int carrier_error, output int code_error, output bit met);
      int ip;
      int qp;
      int ie;
      int qe;
      int il;
      int ql;
      ip = shadow_i[b][PROMPT];
      qp = shadow_q[b][PROMPT];
      ie = shadow_i[b][PROMPT - 1];
      qe = shadow_q[b][PROMPT - 1];
      il = shadow_i[b][PROMPT + 1];
      ql = shadow_q[b][PROMPT + 1];
      carrier_error = (ip >= 0) ? qp : -qp;
      code_error    = (abs_value(ie) + abs_value(qe)) - (abs_value(il) + abs_value(ql));
      met           = (longint'(abs_value(ip)) >= longint'(loop_lock_min[b / 2]))
                   && (longint'(abs_value(ip)) >= 2 * longint'(abs_value(qp)));
    endfunction

    function void loop_update(int s);
      int  carrier_l1;
      int  carrier_l2;
      int  code_l1;
      int  code_l2;
      bit  met_l1;
      bit  met_l2;
      bit  before_l1;
      bit  before_l2;
      bit  after_l1;
      bit  after_l2;
      int  kp;
      int  kf;
      int  kc;
      int  kl2;
      longint slot_k;

      kp     = int'(loop_gains[s][3:0]);
      kf     = int'(loop_gains[s][7:4]);
      kc     = int'(loop_gains[s][11:8]);
      kl2    = int'(loop_gains[s][15:12]);
      slot_k = longint'(loop_slot[s]) - 7;

      discriminate(2 * s, carrier_l1, code_l1, met_l1);
      discriminate(2 * s + 1, carrier_l2, code_l2, met_l2);
      before_l1 = locked(2 * s);
      before_l2 = locked(2 * s + 1);

      // L1 carrier and code filters
      if (ran_whole[2 * s]) begin
        lock_count[2 * s] = met_l1 ? ((lock_count[2 * s] < 3) ? lock_count[2 * s] + 1 : 3) : 0;
        doppler[s]        = sat32(longint'(doppler[s]) + (longint'(carrier_l1) >>> kf));
        loop_out[s]       = sat32(longint'(doppler[s]) + (longint'(carrier_l1) >>> kp));
        code_adjust[s]    = sat32(longint'(code_adjust[s]) + (longint'(code_l1) >>> kc));
      end

      // L2 residual
      if (ran_whole[2 * s + 1]) begin
        lock_count[2 * s + 1] = met_l2 ? ((lock_count[2 * s + 1] < 3) ? lock_count[2 * s + 1] + 1 : 3) : 0;
        residual[s]           = sat32(longint'(residual[s]) + (longint'(carrier_l2) >>> kl2));
      end

      // staged words
      if (ran_whole[2 * s]) begin
        staged_valid[s]     = 1'b1;
        staged_l1_word[s]   = 32'(slot_k * L1_STEP + longint'(loop_out[s]));
        staged_l2_word[s]   = l2_word(s);
        staged_code_word[s] = 32'(longint'(loop_code_rate[s]) + longint'(code_adjust[s]));
      end

      // stopped channels hold no lock, also for the estimate of the epoch they ran last
      if (!run_l1[s])
        lock_count[2 * s] = 0;
      if (!run_l2[s])
        lock_count[2 * s + 1] = 0;

      // satellite report
      after_l1          = ran_whole[2 * s] && locked(2 * s);
      after_l2          = ran_whole[2 * s + 1] && locked(2 * s + 1);
      estimate[s]       = sat16((longint'(code_l1) - longint'(code_l2)) >>> 4);
      estimate_valid[s] = ran_whole[2 * s] && ran_whole[2 * s + 1]
                       && before_l1 && after_l1 && before_l2 && after_l2;
      sat_words[s]        = '0;
      sat_words[s][63:62] = 2'b01;
      sat_words[s][61]    = 1'(s);
      sat_words[s][60]    = ran_whole[2 * s];
      sat_words[s][59]    = estimate_valid[s];
      sat_words[s][51:48] = loop_slot[s];
      sat_words[s][47:32] = 16'(estimate[s]);

      // an L2 restarted on a running L2 starts afresh: the ended epoch's L2
      // error is dropped, and it has no lock and no valid estimate
      if (l2_restarted[s]) begin
        lock_count[2 * s + 1] = 0;
        residual[s]           = 0;
        if (staged_valid[s])
          staged_l2_word[s] = l2_word(s);
        estimate_valid[s]   = 1'b0;
        sat_words[s][59]    = 1'b0;
        l2_restarted[s]     = 1'b0;
      end
    endfunction

    // ==================================================================
    // Per-sample datapath
    // ==================================================================

    function void step(bit [7:0] sample_l1, bit [7:0] sample_l2);
      int        mixed_i[CHANNEL_COUNT];
      int        mixed_q[CHANNEL_COUNT];
      bit [15:0] phase_index;
      bit [7:0]  sample;
      bit [32:0] code_sum;
      int        offset;
      bit        chip;

      if (sample_count < 24'hFFFFFF)
        sample_count = sample_count + 1;
      if (sample_index <= APPLY_SAMPLE)
        sample_index = sample_index + 1;

      // staged loop words
      if (sample_index == APPLY_SAMPLE) begin
        for (int s = 0; s < 2; s++) begin
          if (staged_valid[s]) begin
            if (run_l1[s]) begin
              carrier_word_now[2 * s] = staged_l1_word[s];
              code_word_now[s]        = staged_code_word[s];
            end
            if (run_l2[s])
              carrier_word_now[2 * s + 1] = staged_l2_word[s];
            staged_valid[s] = 1'b0;
          end
        end
      end

      // carrier NCO and mixer
      for (int b = 0; b < CHANNEL_COUNT; b++) begin
        if (running(b)) begin
          sample      = (b % 2 == 0) ? sample_l1 : sample_l2;
          phase_index = carrier_phase[b][31:16] + carrier_bias[b];
          mix(sample[7:4], sample[3:0], int'(phase_index[15:12]), mixed_i[b], mixed_q[b]);
          carrier_phase[b] = carrier_phase[b] + carrier_word_now[b];
        end
      end

      // chip history and code NCO
      for (int s = 0; s < 2; s++) begin
        if (run_l1[s]) begin
          history[s]    = {history[s][HIST-2:0], pcode_state[s][24]};
          code_sum      = {1'b0, code_phase[s]} + {1'b0, code_word_now[s]};
          code_phase[s] = code_sum[31:0];
          if (code_sum[32])
            pcode_advance(pcode_state[s], pcode_count[s]);
        end
      end

      // correlation
      for (int b = 0; b < CHANNEL_COUNT; b++) begin
        if (running(b)) begin
          offset = window_offset(b);
          for (int t = 0; t < TAPS; t++) begin
            chip = history[b / 2][offset + t];
            if (chip) begin
              accumulator_i[b][t] = sat_add24(accumulator_i[b][t], -mixed_i[b]);
              accumulator_q[b][t] = sat_add24(accumulator_q[b][t], -mixed_q[b]);
            end
            else begin
              accumulator_i[b][t] = sat_add24(accumulator_i[b][t], mixed_i[b]);
              accumulator_q[b][t] = sat_add24(accumulator_q[b][t], mixed_q[b]);
            end
          end
        end
      end
    endfunction

  endclass

  // ====================================================================
  // Packet
  // ====================================================================

  class trk_packet;
    int        tag;
    bit [63:0] words[$];
    bit        dropped;
    int        buffer;
  endclass

  // ====================================================================
  // Top
  // ====================================================================

  class top_model;

    lane_model lanes[LANE_COUNT];

    bit [63:0] bias_table       [256];
    bit [63:0] bias_accumulator [256];
    bit [3:0]  temp_bin;
    bit [8:0]  table_address;
    bit [31:0] table_wdata_low;
    bit [31:0] table_wdata_high;
    bit [63:0] table_rdata;

    int        epoch_count;
    int        overrun;
    bit        buffer_full[2];
    int        fill_order[$];
    trk_packet packets[$];

    function new();
      for (int k = 0; k < LANE_COUNT; k++)
        lanes[k] = new(k);
      for (int a = 0; a < 256; a++) begin
        bias_table[a]       = '0;
        bias_accumulator[a] = '0;
      end
      temp_bin         = '0;
      table_address    = '0;
      table_wdata_low  = '0;
      table_wdata_high = '0;
      table_rdata      = '0;
      core_reset();
    endfunction

    // ==================================================================
    // Resets
    // ==================================================================

    function void core_reset();
      for (int k = 0; k < LANE_COUNT; k++)
        lanes[k].core_reset();
      for (int a = 0; a < 256; a++)
        bias_accumulator[a] = '0;
      epoch_count    = 0;
      overrun        = 0;
      buffer_full[0] = 1'b0;
      buffer_full[1] = 1'b0;
      fill_order.delete();
      packets.delete();
    endfunction

    function void ring_reset();
      temp_bin         = '0;
      table_rdata      = '0;
      table_address    = '0;
      table_wdata_low  = '0;
      table_wdata_high = '0;
      for (int k = 0; k < LANE_COUNT; k++)
        lanes[k].ring_reset();
    endfunction

    // ==================================================================
    // Registers
    // ==================================================================

    function bit top_readable(bit [7:0] address);
      return (address <= 8'h06) || ((address >= 8'h10) && (address <= 8'h16));
    endfunction

    function bit top_writable(bit [7:0] address);
      return (address == 8'h01) || ((address >= 8'h10) && (address <= 8'h13));
    endfunction

    function bit [7:0] register_status(int node, bit [7:0] address, bit write);
      if (node == 0) begin
        if (write)
          return top_writable(address) ? RING_DONE : RING_NO_REGISTER;
        return top_readable(address) ? RING_DONE : RING_NO_REGISTER;
      end
      return lanes[node - 1].register_status(address, write);
    endfunction

    function void write_register(int node, bit [7:0] address, bit [31:0] data);
      if (node != 0) begin
        lanes[node - 1].write_register(address, data);
        return;
      end
      case (address)
        8'h01: temp_bin         = data[3:0];
        8'h10: table_address    = data[8:0];
        8'h11: table_wdata_low  = data;
        8'h12: table_wdata_high = data;
        8'h13: table_command(data);
        default: ;
      endcase
    endfunction

    function void table_command(bit [31:0] data);
      if (data == 32'd1)
        table_rdata = table_read(table_address[8], table_address[7:0]);
      else if (data == 32'd2)
        table_write(table_address[8], table_address[7:0], {table_wdata_high, table_wdata_low});
    endfunction

    // STATUS gives only the full flags, which the model sets at the epoch rather than after the fill
    function bit [31:0] read_register(int node, bit [7:0] address);
      if (node != 0)
        return lanes[node - 1].read_register(address);
      case (address)
        8'h00: return TOP_IDENTITY;
        8'h01: return 32'(temp_bin);
        8'h02: return {30'b0, buffer_full[1], buffer_full[0]};
        8'h03: return 32'(overrun);
        8'h05: return 32'(epoch_count);
        8'h10: return 32'(table_address);
        8'h11: return table_wdata_low;
        8'h12: return table_wdata_high;
        8'h14: return table_rdata[31:0];
        8'h15: return table_rdata[63:32];
        default: return '0;
      endcase
    endfunction

    function void set_temp_bin(bit [3:0] value);
      temp_bin = value;
    endfunction

    // ==================================================================
    // Tables
    // ==================================================================

    function void table_write(bit select, bit [7:0] address, bit [63:0] data);
      if (select)
        bias_accumulator[address] = data;
      else
        bias_table[address] = data;
    endfunction

    function bit [63:0] table_read(bit select, bit [7:0] address);
      return select ? bias_accumulator[address] : bias_table[address];
    endfunction

    function void accumulate(bit [7:0] address, int value);
      bit [63:0] word;
      bit [39:0] sum_bits;
      bit [23:0] count;
      longint    sum;
      word     = bias_accumulator[address];
      sum_bits = word[63:24];
      count    = word[23:0];
      if (count == 24'hFFFFFF)
        return;
      sum = longint'($signed(sum_bits)) + longint'(value);
      if (sum != saturate(sum, 40)) begin
        sum   = saturate(sum, 40);
        count = 24'hFFFFFF;
      end
      else begin
        count = count + 24'd1;
      end
      bias_accumulator[address] = {40'(sum), count};
    endfunction

    // Satellite words are served in report order, lane 0 satellite A first
    function void bias_engine();
      bit [63:0] word;
      bit [63:0] biases;
      bit [7:0]  address;
      for (int k = 0; k < LANE_COUNT; k++) begin
        for (int s = 0; s < 2; s++) begin
          word    = lanes[k].sat_words[s];
          address = {word[51:48], temp_bin};
          biases  = bias_table[address];
          lanes[k].set_biases(s, biases[15:0], biases[31:16], biases[47:32], biases[63:48]);
          if (word[59])
            accumulate(address, int'($signed(word[47:32])));
        end
      end
    endfunction

    // ==================================================================
    // Samples, epochs and packets
    // ==================================================================

    function void sample(bit [7:0] sample_l1, bit [7:0] sample_l2, bit epoch);
      if (epoch)
        epoch_boundary();
      for (int k = 0; k < LANE_COUNT; k++)
        lanes[k].step(sample_l1, sample_l2);
    endfunction

    function void epoch_boundary();
      trk_packet packet;
      bit [63:0] word;
      int        index;

      for (int k = 0; k < LANE_COUNT; k++)
        lanes[k].epoch_boundary();

      packet     = new();
      packet.tag = epoch_count;
      for (int k = 0; k < LANE_COUNT; k++) begin
        for (int w = 0; w < LANE_WORDS; w++) begin
          word  = lanes[k].dump_words[w];
          index = k * LANE_WORDS + w;
          packet.words.push_back({8'(epoch_count), 8'(index), word[47:24], word[23:0]});
        end
      end

      // buffer choice
      if (!buffer_full[0])
        packet.buffer = 0;
      else if (!buffer_full[1])
        packet.buffer = 1;
      else
        packet.buffer = -1;
      packet.dropped = (packet.buffer < 0);
      if (packet.dropped) begin
        if (overrun < 16'hFFFF)
          overrun = overrun + 1;
      end
      else begin
        buffer_full[packet.buffer] = 1'b1;
        fill_order.push_back(packet.buffer);
      end
      packets.push_back(packet);
      epoch_count = (epoch_count + 1) % 256;

      bias_engine();
    endfunction

    function bit next_packet(output trk_packet packet);
      packet = null;
      while (packets.size() > 0) begin
        packet = packets.pop_front();
        if (!packet.dropped)
          return 1'b1;
      end
      packet = null;
      return 1'b0;
    endfunction

    function void packet_streamed();
      int buffer;
      if (fill_order.size() == 0)
        return;
      buffer              = fill_order.pop_front();
      buffer_full[buffer] = 1'b0;
    endfunction

  endclass

endpackage
