// ============================================================================
// dump_collector.sv
// Report-link receivers and dump buffer fill control
// ============================================================================

module dump_collector
  import trk_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_qtr,
  input  logic             core_reset,
  input  logic [7:0][15:0] report_data,
  input  logic [7:0]       report_valid,
  input  logic             epoch_accepted,
  input  logic [1:0]       buffer_full,
  output logic             fill_running,
  output logic             fill_buffer,
  output logic [7:0]       epoch_count,
  output logic [15:0]      overrun_count,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  output logic             mark_full,
  output logic             sat_toggle,
  output logic [2:0]       sat_lane,
  output logic             sat_satellite,
  output logic             sat_estimate_valid,
  output logic [3:0]       sat_slot,
  output logic [15:0]      sat_estimate
);

  localparam int                     LINK_WORDS  = LANE_WORDS + 2;
  localparam int                     COUNT_WIDTH = $clog2(LINK_WORDS + 1);
  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT  = COUNT_WIDTH'(LINK_WORDS);
  localparam logic [7:0]             LAST_WRITE  = 8'(PACKET_WORDS - 1);

  logic [7:0][15:0]            link_data;
  logic [7:0]                  link_valid;
  logic [7:0][1:0]             beat_count;
  logic [7:0][47:0]            word_low;
  logic [7:0][6:0]             word_head;
  logic [7:0][3:0]             word_slot;
  logic [7:0]                  word_complete;
  logic [7:0][COUNT_WIDTH-1:0] word_count;
  logic [7:0]                  lane_done;
  logic                        fill_has_buffer;
  logic [7:0]                  fill_epoch;
  logic [7:0]                  write_count;
  logic [2:0]                  selected_lane;
  logic [47:0]                 selected_low;
  logic [6:0]                  selected_head;
  logic [3:0]                  selected_slot;
  logic                        any_complete;
  logic [1:0]                  word_type;
  logic [1:0]                  word_band;
  logic [2:0]                  word_tap;
  logic                        is_dump;
  logic                        is_satellite;
  logic [7:0]                  word_index;

  // --------------------------------------------------------------------------
  // Lane link input registers (core)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      link_data  <= '0;
      link_valid <= '0;
    end else begin
      link_data  <= report_data;
      link_valid <= report_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly (quarter rate)
  // --------------------------------------------------------------------------
  // Each beat stays four core cycles in the input register, so every quarter
  // edge takes each beat exactly once. Framing restarts when valid drops.
  always_ff @(posedge clk_qtr) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset || !link_valid[k])
        beat_count[k] <= 2'd0;
      else
        beat_count[k] <= beat_count[k] + 2'd1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset) begin
        word_low[k]  <= '0;
        word_head[k] <= '0;
        word_slot[k] <= '0;
      end else if (link_valid[k]) begin
        case (beat_count[k])
          2'd0:    word_low[k][15:0]  <= link_data[k];
          2'd1:    word_low[k][31:16] <= link_data[k];
          2'd2:    word_low[k][47:32] <= link_data[k];
          default: begin
            word_head[k] <= link_data[k][15:9];
            word_slot[k] <= link_data[k][3:0];
          end
        endcase
      end
    end
  end

  // The assembled word is the link's holding register for one quarter cycle.
  always_ff @(posedge clk_qtr) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset)
        word_complete[k] <= 1'b0;
      else
        word_complete[k] <= link_valid[k] && beat_count[k] == 2'd3;
    end
  end

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------
  always_comb begin
    selected_lane = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (word_complete[k])
        selected_lane = 3'(k);
    end
  end

  assign any_complete  = |word_complete;
  assign selected_low  = word_low[selected_lane];
  assign selected_head = word_head[selected_lane];
  assign selected_slot = word_slot[selected_lane];

  assign word_type    = selected_head[6:5];
  assign word_band    = selected_head[4:3];
  assign word_tap     = selected_head[2:0];
  assign is_dump      = any_complete && word_type == 2'b00 && {1'b0, word_tap} < 4'(TAPS);
  assign is_satellite = any_complete && word_type == 2'b01;
  assign word_index   = 8'(selected_lane) * 8'(LANE_WORDS) + 8'(word_band) * 8'(TAPS) + 8'(word_tap);

  // --------------------------------------------------------------------------
  // Fill control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_qtr) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset || !fill_running)
        word_count[k] <= '0;
      else if (word_complete[k] && !lane_done[k])
        word_count[k] <= word_count[k] + 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_done[k] = word_count[k] == LAST_COUNT;
    end
  end

  // Buffer A is taken before B. An epoch that finds neither empty still
  // runs a fill, without writes, so its strobe window and tag are kept.
  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      fill_running    <= 1'b0;
      fill_has_buffer <= 1'b0;
      fill_buffer     <= 1'b0;
      fill_epoch      <= '0;
      epoch_count     <= '0;
      overrun_count   <= '0;
    end else if (epoch_accepted) begin
      fill_running    <= 1'b1;
      fill_has_buffer <= ~(buffer_full[0] & buffer_full[1]);
      fill_buffer     <= buffer_full[0];
      fill_epoch      <= epoch_count;
      epoch_count     <= epoch_count + 8'd1;
      if (buffer_full[0] && buffer_full[1] && overrun_count != 16'hFFFF)
        overrun_count <= overrun_count + 16'd1;
    end else if (fill_running && (&lane_done)) begin
      fill_running <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid   <= is_dump && fill_running && fill_has_buffer;
      write_address <= word_index;
      write_data    <= {fill_epoch, word_index, selected_low};
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (core_reset || epoch_accepted)
      write_count <= '0;
    else if (write_valid)
      write_count <= write_count + 8'd1;
  end

  // The full flag is set on the edge that writes the last word.
  assign mark_full = write_valid && write_count == LAST_WRITE;

  // --------------------------------------------------------------------------
  // Satellite words toward the bias engine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      sat_toggle         <= 1'b0;
      sat_lane           <= '0;
      sat_satellite      <= 1'b0;
      sat_estimate_valid <= 1'b0;
      sat_slot           <= '0;
      sat_estimate       <= '0;
    end else if (is_satellite) begin
      sat_toggle         <= ~sat_toggle;
      sat_lane           <= selected_lane;
      sat_satellite      <= selected_head[4];
      sat_estimate_valid <= selected_head[2];
      sat_slot           <= selected_slot;
      sat_estimate       <= selected_low[47:32];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Lanes report in disjoint time slots.
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) $onehot0(word_complete));

  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) write_valid |-> !buffer_full[fill_buffer]);

endmodule
