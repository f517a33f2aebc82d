// ============================================================================
// stream_out.sv
// AXI4-Stream master for dump packets
// ============================================================================

module stream_out
  import trk_pkg::*;
(
  input  logic        clk_qtr,
  input  logic        core_reset,
  input  logic [1:0]  buffer_full,
  input  logic        oldest_buffer,
  output logic        read_valid,
  output logic        read_buffer,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        mark_empty,
  output logic        empty_buffer,
  output logic        stream_active,
  output logic [63:0] dump_tdata,
  output logic        dump_tvalid,
  output logic        dump_tlast,
  input  logic        dump_tready
);

  localparam logic [7:0] LAST_ADDRESS = 8'(PACKET_WORDS - 1);

  logic        all_issued;
  logic        read_pending;
  logic        read_pending_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_pop;
  logic        output_free;
  logic [1:0]  occupancy;
  logic        issue_last;

  // --------------------------------------------------------------------------
  // Packet control
  // --------------------------------------------------------------------------
  // A packet opens on the buffer filled first and closes on its last
  // handshake, which empties the buffer.
  assign output_pop   = dump_tvalid & dump_tready;
  assign mark_empty   = output_pop & dump_tlast;
  assign empty_buffer = read_buffer;

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      stream_active <= 1'b0;
      read_buffer   <= 1'b0;
    end else if (!stream_active && buffer_full[oldest_buffer]) begin
      stream_active <= 1'b1;
      read_buffer   <= oldest_buffer;
    end else if (mark_empty) begin
      stream_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // Output register, skid register and the read in flight together never
  // hold more than two words, counting the word that leaves this cycle.
  assign occupancy  = {1'b0, dump_tvalid} + {1'b0, skid_valid} + {1'b0, read_pending};
  assign read_valid = stream_active && !all_issued && (occupancy - {1'b0, output_pop}) < 2'd2;
  assign issue_last = read_address == LAST_ADDRESS;

  always_ff @(posedge clk_qtr) begin
    if (core_reset || !stream_active) begin
      read_address <= '0;
      all_issued   <= 1'b0;
    end else if (read_valid) begin
      read_address <= read_address + 8'd1;
      all_issued   <= issue_last;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      read_pending      <= 1'b0;
      read_pending_last <= 1'b0;
    end else begin
      read_pending      <= read_valid;
      read_pending_last <= read_valid & issue_last;
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------
  // Read data must be taken in the cycle after the access. It goes to the
  // output register when that is free, otherwise to the skid register.
  assign output_free = output_pop | ~dump_tvalid;

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      dump_tvalid <= 1'b0;
      dump_tdata  <= '0;
      dump_tlast  <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        dump_tvalid <= 1'b1;
        dump_tdata  <= skid_data;
        dump_tlast  <= skid_last;
      end else if (read_pending) begin
        dump_tvalid <= 1'b1;
        dump_tdata  <= read_data;
        dump_tlast  <= read_pending_last;
      end else begin
        dump_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (read_pending && (!output_free || skid_valid)) begin
      skid_valid <= 1'b1;
      skid_data  <= read_data;
      skid_last  <= read_pending_last;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) dump_tvalid && !dump_tready |=> dump_tvalid && $stable(dump_tdata) && $stable(dump_tlast));

  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) read_pending && skid_valid |-> output_free);

endmodule
