// ============================================================================
// trk_pkg.sv
// Shared constants and interface types of the tracking array
// ============================================================================

package trk_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int TAPS          = 6;
  localparam int PROMPT        = TAPS / 2;
  localparam int HIST          = 32;
  localparam int WINDOW_BASE   = 12;
  localparam int APPLY_SAMPLE  = 32;
  localparam int LANE_WORDS    = 4 * TAPS;
  localparam int PACKET_WORDS  = 32 * TAPS;
  localparam int SLOT_QTR      = 4 * (4 * TAPS + 2) + 4;
  localparam int MIN_EPOCH_QTR = 8 * SLOT_QTR + 128;
  localparam int RESET_HOLD    = 16;

  // ------------------------------------------------------------------------
  // Frequency and code constants
  // ------------------------------------------------------------------------
  localparam logic [31:0] L1_SLOT_STEP      = 32'd18190450;
  localparam logic [31:0] L2_SLOT_STEP      = 32'd14148128;
  localparam logic [31:0] CODE_RATE_NOMINAL = 32'd165250130;
  localparam logic [22:0] PCODE_LENGTH      = 23'd5110000;

  // ------------------------------------------------------------------------
  // Ring configuration and status
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  slot;
    logic [24:0] pcode_state;
    logic [22:0] chip_count;
    logic [31:0] code_phase;
    logic [31:0] code_rate;
    logic [31:0] l1_doppler;
  } sat_config_t;

  typedef struct packed {
    logic [15:0] loop_gains;
    logic [23:0] lock_min;
    logic [1:0]  lock_epochs;
  } lane_config_t;

  typedef struct packed {
    logic [7:0]  flags;
    logic [31:0] l1_word;
    logic [31:0] l2_word;
    logic [31:0] code_word;
  } sat_status_t;

  typedef struct packed {
    logic [7:0]  flags;
    logic [15:0] overrun;
    logic [15:0] epoch_ignored;
    logic [7:0]  epoch_count;
    logic [7:0]  div_mismatch;
  } top_status_t;

  // ------------------------------------------------------------------------
  // Slot frequency offsets, (code - 7) * step modulo 2^32, by slot code
  // ------------------------------------------------------------------------
  typedef logic [15:0][31:0] offset_table_t;

  function automatic offset_table_t offset_table(input logic [31:0] step);
    offset_table_t table_values;
    for (int code = 0; code < 16; code++) begin
      table_values[code] = 32'((code - 7) * int'(step));
    end
    return table_values;
  endfunction

  localparam offset_table_t L1_OFFSETS = offset_table(L1_SLOT_STEP);
  localparam offset_table_t L2_OFFSETS = offset_table(L2_SLOT_STEP);

endpackage
