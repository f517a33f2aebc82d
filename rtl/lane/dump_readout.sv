// ============================================================================
// dump_readout.sv
// Shadow registers onto the report link in the lane slot
// ============================================================================

module dump_readout
  import trk_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_qtr,
  input  logic                        core_reset,
  input  logic [1:0]                  divider_count,
  input  logic                        boundary,
  input  logic [2:0]                  lane_index,
  input  logic [3:0][TAPS-1:0][23:0]  shadow_i,
  input  logic [3:0][TAPS-1:0][23:0]  shadow_q,
  input  logic [1:0]                  ran_l1,
  input  logic [1:0]                  estimate_valid,
  input  logic [1:0][15:0]            estimate,
  input  logic [1:0][3:0]             slot,
  output logic [15:0]                 report_beat,
  output logic                        report_beat_valid
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SEND
  } readout_state_t;

  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);

  logic              report_request;
  logic              report_start;
  logic              qtr_edge_next;
  logic              start;
  readout_state_t    state;
  logic [10:0]       wait_count;
  logic [10:0]       slot_start;
  logic [1:0]        beat;
  logic [2:0]        tap;
  logic [1:0]        band;
  logic              satellite_words;
  logic              satellite;
  logic [63:0]       word_next;
  logic [63:0]       word;
  logic [1:0]        beat_delayed;
  logic              send_delayed;

  // --------------------------------------------------------------------------
  // Request into the quarter-rate domain
  // --------------------------------------------------------------------------
  // The epoch is held until the next clk_qtr edge, which the divider count
  // foretells, so the report starts on the first clk_qtr edge after the epoch
  // whatever the phase. The shadows of the first words are complete long
  // before they are read.
  assign qtr_edge_next = (divider_count == 2'd3);
  assign report_start  = boundary | report_request;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      report_request <= 1'b0;
    end else begin
      report_request <= report_start & ~qtr_edge_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------
  assign slot_start = 11'(lane_index) * 11'(SLOT_QTR);

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      start           <= 1'b0;
      state           <= IDLE;
      wait_count      <= '0;
      beat            <= '0;
      tap             <= '0;
      band            <= '0;
      satellite_words <= 1'b0;
      satellite       <= 1'b0;
    end else begin
      start <= report_start;
      if (start) begin
        state      <= WAIT;
        wait_count <= slot_start;
      end else begin
        case (state)
          WAIT: begin
            if (wait_count == 11'd0) begin
              state           <= SEND;
              beat            <= '0;
              tap             <= '0;
              band            <= '0;
              satellite_words <= 1'b0;
              satellite       <= 1'b0;
            end else begin
              wait_count <= wait_count - 11'd1;
            end
          end
          SEND: begin
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
              if (!satellite_words) begin
                if (tap == LAST_TAP) begin
                  tap <= '0;
                  if (band == 2'd3) begin
                    satellite_words <= 1'b1;
                  end else begin
                    band <= band + 2'd1;
                  end
                end else begin
                  tap <= tap + 3'd1;
                end
              end else if (satellite) begin
                state <= IDLE;
              end else begin
                satellite <= 1'b1;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words and beats
  // --------------------------------------------------------------------------
  always_comb begin
    if (satellite_words) begin
      word_next = {2'b01, satellite, ran_l1[satellite], estimate_valid[satellite], 7'd0,
                   slot[satellite], estimate[satellite], 32'd0};
    end else begin
      word_next = {2'b00, band, tap, 9'd0, shadow_i[band][tap], shadow_q[band][tap]};
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      word              <= '0;
      beat_delayed      <= '0;
      send_delayed      <= 1'b0;
      report_beat       <= '0;
      report_beat_valid <= 1'b0;
    end else begin
      if ((state == SEND) & (beat == 2'd0)) begin
        word <= word_next;
      end
      beat_delayed      <= beat;
      send_delayed      <= (state == SEND);
      report_beat       <= word[16*beat_delayed +: 16];
      report_beat_valid <= send_delayed;
    end
  end

endmodule
