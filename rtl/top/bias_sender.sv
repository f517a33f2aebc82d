// ============================================================================
// bias_sender.sv
// Bias-link frame queue and per-lane byte senders
// ============================================================================

module bias_sender (
  input  logic            clk_core,
  input  logic            clk_half,
  input  logic            core_reset,
  input  logic            push,
  input  logic [2:0]      push_lane,
  input  logic            push_satellite,
  input  logic [63:0]     push_word,
  output logic [1:0]      frame_count,
  output logic [7:0][7:0] bias_data,
  output logic [7:0]      bias_valid
);

  localparam logic [3:0] LAST_BYTE = 4'd8;

  logic [1:0]       frame_valid;
  logic [1:0][2:0]  frame_lane;
  logic [1:0]       frame_satellite;
  logic [1:0][63:0] frame_word;
  logic [3:0]       byte_index;
  logic             frame_done;
  logic [2:0]       word_byte;
  logic [7:0]       frame_byte;
  logic             link_valid;
  logic [2:0]       link_lane;
  logic [7:0]       link_data;

  // --------------------------------------------------------------------------
  // Frame queue (half rate)
  // --------------------------------------------------------------------------
  assign frame_count = {1'b0, frame_valid[0]} + {1'b0, frame_valid[1]};
  assign frame_done  = frame_valid[0] && byte_index == LAST_BYTE;

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      frame_valid     <= '0;
      frame_lane      <= '0;
      frame_satellite <= '0;
      frame_word      <= '0;
    end else begin
      if (frame_done) begin
        frame_valid[0]     <= frame_valid[1];
        frame_lane[0]      <= frame_lane[1];
        frame_satellite[0] <= frame_satellite[1];
        frame_word[0]      <= frame_word[1];
        frame_valid[1]     <= 1'b0;
      end
      if (push && (frame_done ? !frame_valid[1] : !frame_valid[0])) begin
        frame_valid[0]     <= 1'b1;
        frame_lane[0]      <= push_lane;
        frame_satellite[0] <= push_satellite;
        frame_word[0]      <= push_word;
      end else if (push) begin
        frame_valid[1]     <= 1'b1;
        frame_lane[1]      <= push_lane;
        frame_satellite[1] <= push_satellite;
        frame_word[1]      <= push_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Byte sender
  // --------------------------------------------------------------------------
  // Byte 0 names the satellite, bytes 1 to 8 carry the table word from its
  // least significant byte.
  assign word_byte = 3'(byte_index - 4'd1);

  always_comb begin
    if (byte_index == 4'd0)
      frame_byte = {7'd0, frame_satellite[0]};
    else
      frame_byte = frame_word[0][8 * word_byte +: 8];
  end

  always_ff @(posedge clk_half) begin
    if (core_reset || frame_done)
      byte_index <= '0;
    else if (frame_valid[0])
      byte_index <= byte_index + 4'd1;
  end

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      link_valid <= 1'b0;
      link_lane  <= '0;
      link_data  <= '0;
    end else begin
      link_valid <= frame_valid[0];
      link_lane  <= frame_lane[0];
      link_data  <= frame_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Lane link output registers (core)
  // --------------------------------------------------------------------------
  // Each byte stays two core cycles in these registers, one half cycle.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset) begin
        bias_valid[k] <= 1'b0;
        bias_data[k]  <= '0;
      end else begin
        bias_valid[k] <= link_valid && link_lane == 3'(k);
        bias_data[k]  <= (link_valid && link_lane == 3'(k)) ? link_data : 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  assert property (@(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns) push |-> !(frame_valid[1] && !frame_done));

endmodule
