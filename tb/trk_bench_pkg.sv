// ======================================================================
// trk_bench_pkg.sv
// Signal source and shared types of the testbench
// ======================================================================

package trk_bench_pkg;

  import trk_pkg::*;

  // ===================================================================
  // Ring packet and observed dump packet
  // ===================================================================

  typedef struct {
    bit [1:0]  op;
    bit [3:0]  node;
    bit [7:0]  address;
    bit [31:0] data;
    bit [7:0]  status;
  } ring_packet_t;

  class ring_job;
    ring_packet_t requests[$];
    ring_packet_t responses[$];
    bit           complete;
    bit           done;
  endclass

  class stream_packet;
    bit [63:0] words[$];
  endclass

  // ===================================================================
  // Small functions
  // ===================================================================

  localparam real TWO_PI     = 6.283185307179586;
  localparam real PHASE_UNIT = 4294967296.0;

  function automatic bit [31:0] round79_bench(longint value);
    longint numerator;
    longint quotient;
    numerator = 7 * value + 4;
    quotient  = numerator / 9;
    if ((numerator % 9 != 0) && (numerator < 0))
      quotient = quotient - 1;
    return quotient[31:0];
  endfunction

  function automatic int quantize4(real value);
    int level;
    level = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
    if (level > 7)
      level = 7;
    if (level < -8)
      level = -8;
    return level;
  endfunction

  // ===================================================================
  // Precision-code generator state
  // ===================================================================

  class pcode_state;
    bit [24:0] register_bits;
    bit [22:0] chip_count;
    bit [31:0] code_phase;
    bit [31:0] code_word;

    function bit chip();
      return register_bits[24];
    endfunction

    function void advance_chip();
      bit feedback;
      if (chip_count == PCODE_LENGTH - 1) begin
        register_bits = 25'h1FFFFFF;
        chip_count    = '0;
      end
      else begin
        feedback      = register_bits[24] ^ register_bits[2];
        register_bits = {register_bits[23:0], feedback};
        chip_count    = chip_count + 1'b1;
      end
    endfunction

    function void step();
      bit [32:0] sum;
      sum        = {1'b0, code_phase} + {1'b0, code_word};
      code_phase = sum[31:0];
      if (sum[32])
        advance_chip();
    endfunction

    function pcode_state copy();
      pcode_state other;
      other               = new();
      other.register_bits = register_bits;
      other.chip_count    = chip_count;
      other.code_phase    = code_phase;
      other.code_word     = code_word;
      return other;
    endfunction
  endclass

  // ===================================================================
  // One satellite on both bands
  // ===================================================================

  class satellite_signal;
    int          slot;
    bit [31:0]   doppler;
    real         amplitude;
    bit          on_l1;
    bit          on_l2;
    int          restart_chips;
    bit [22:0]   mark_count;
    int          start_chip;
    bit          code_edge;
    bit [15:0]   l1_code_bias;
    bit [15:0]   l1_carrier_bias;
    bit [15:0]   l2_carrier_bias;
    bit [31:0]   carrier_turn;
    bit [31:0]   l1_phase;
    bit [31:0]   l2_phase;
    pcode_state  code;

    function new(int slot_code, bit [31:0] doppler_word, real signal_amplitude);
      slot            = slot_code;
      doppler         = doppler_word;
      amplitude       = signal_amplitude;
      restart_chips   = 0;
      mark_count      = PCODE_LENGTH;
      start_chip      = -1;
      code_edge       = 1'b0;
      l1_code_bias    = '0;
      l1_carrier_bias = '0;
      l2_carrier_bias = '0;
      carrier_turn    = '0;
      code            = new();
    endfunction

    function bit [31:0] l1_word();
      return (slot - 7) * L1_SLOT_STEP + doppler;
    endfunction

    function bit [31:0] l2_word();
      return (slot - 7) * L2_SLOT_STEP + round79_bench(longint'($signed(doppler)));
    endfunction

    // Contribution of this sample, then one sample of advance
    function void add_to(ref real l1_i, ref real l1_q, ref real l2_i, ref real l2_q);
      real sign;
      real angle;
      sign = code.chip() ? -amplitude : amplitude;
      if (on_l1) begin
        angle = TWO_PI * real'(l1_phase) / PHASE_UNIT;
        l1_i += sign * $cos(angle);
        l1_q += sign * $sin(angle);
      end
      if (on_l2) begin
        angle = TWO_PI * real'(l2_phase) / PHASE_UNIT;
        l2_i += sign * $cos(angle);
        l2_q += sign * $sin(angle);
      end
      l1_phase = l1_phase + l1_word();
      l2_phase = l2_phase + l2_word();
      code.step();
    endfunction

    // Lane code state that puts this signal on the prompt tap. The lane's
    // prompt chip lags its own generator by WINDOW_BASE + PROMPT samples,
    // so the lane starts from the state this signal has that many samples
    // after the start sample. A signal with restart_chips set is first moved
    // to that many chips before its count reaches mark_count at the start.
    // The mark is the end of the sequence unless a test sets it above.
    //
    // With code_edge set, the signal's code phase is moved so that the lane
    // starts at 2^32 less its code word. The first step then carries with
    // nothing to spare, so a code word smaller by even one LSB moves the
    // first chip edge. With a word of floor((2^32 - 1) / N), the next N steps
    // stop short of a carry by less than N, so a larger word moves the edge
    // after them.
    //
    // With start_chip set, the signal is moved so that the lane starts at
    // exactly that chip count.
    function pcode_state receiver_state(longint samples_ahead);
      pcode_state future;
      longint     chips_ahead;
      longint     lag;
      if (restart_chips > 0) begin
        chips_ahead     = (samples_ahead * longint'(code.code_word)) >>> 32;
        code.chip_count = mark_count - 23'(restart_chips) - 23'(chips_ahead);
      end
      lag = samples_ahead + WINDOW_BASE + PROMPT + longint'($signed(l1_code_bias));
      if (code_edge)
        code.code_phase = 32'd0 - code.code_word - code.code_word * lag[31:0];
      if (start_chip >= 0)
        code.chip_count = 23'(start_chip) - 23'(chip_steps(lag));
      future = code.copy();
      repeat (lag)
        future.step();
      return future;
    endfunction

    // Chip advances of this signal in the given number of samples
    function longint chip_steps(longint samples);
      longint    chips;
      bit [32:0] sum;
      bit [31:0] phase;
      chips = 0;
      phase = code.code_phase;
      repeat (samples) begin
        sum   = {1'b0, phase} + {1'b0, code.code_word};
        phase = sum[31:0];
        chips += sum[32];
      end
      return chips;
    endfunction

    // Carrier phases that the lane's NCOs, with their carrier biases, will
    // match at the start sample, turned on by carrier_turn
    function void align_l1(longint samples_ahead, bit [31:0] offset);
      l1_phase = offset + carrier_turn + {l1_carrier_bias, 16'd0} - l1_word() * samples_ahead[31:0];
    endfunction

    function void align_l2(longint samples_ahead, bit [31:0] offset);
      l2_phase = offset + carrier_turn + {l2_carrier_bias, 16'd0} - l2_word() * samples_ahead[31:0];
    endfunction
  endclass

  // ===================================================================
  // Composite of all satellites with noise
  // ===================================================================

  class signal_source;
    satellite_signal satellites[16];
    real             noise_sigma;
    bit [31:0]       noise_state;

    function new(int seed);
      noise_state = 32'h9E3779B9 ^ seed;
      if (noise_state == 0)
        noise_state = 32'h1;
      noise_sigma = 1.0;
    endfunction

    function bit [31:0] next_random();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return noise_state;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gaussian();
      real sum;
      sum = 0.0;
      repeat (4)
        sum += real'(next_random()) / PHASE_UNIT;
      return (sum - 2.0) * 1.7320508;
    endfunction

    function void next_sample(output bit [7:0] sample_l1, output bit [7:0] sample_l2);
      real l1_i;
      real l1_q;
      real l2_i;
      real l2_q;
      int  level[4];
      l1_i = noise_sigma * gaussian();
      l1_q = noise_sigma * gaussian();
      l2_i = noise_sigma * gaussian();
      l2_q = noise_sigma * gaussian();
      foreach (satellites[s])
        if (satellites[s] != null)
          satellites[s].add_to(l1_i, l1_q, l2_i, l2_q);
      level[0]  = quantize4(l1_i);
      level[1]  = quantize4(l1_q);
      level[2]  = quantize4(l2_i);
      level[3]  = quantize4(l2_q);
      sample_l1 = {level[0][3:0], level[1][3:0]};
      sample_l2 = {level[2][3:0], level[3][3:0]};
    endfunction
  endclass

endpackage
