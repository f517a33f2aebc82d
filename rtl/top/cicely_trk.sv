// ============================================================================
// cicely_trk.sv
// Tracking array top with eight lanes
// ============================================================================

module cicely_trk
  import trk_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  sample_l1,
  input  logic [7:0]  sample_l2,
  input  logic        sample_strobe,
  input  logic        epoch_strobe,
  output logic [63:0] dump_tdata,
  output logic        dump_tvalid,
  output logic        dump_tlast,
  input  logic        dump_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [1:0]  div_phase,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [34:0] scan_in,
  output logic [34:0] scan_out
);

  // Resets and clocks
  logic             core_reset;
  logic             div_clear;
  logic [3:0]       column_core_reset;
  logic [3:0]       column_div_clear;
  logic             ring_reset;
  logic             clk_half;
  logic             clk_qtr;
  logic [1:0]       top_count;
  logic             qtr_phase;

  // Sample and epoch pipeline
  logic             west_strobe;
  logic [3:0][7:0]  column_l1;
  logic [3:0][7:0]  column_l2;
  logic [3:0]       column_strobe;
  logic [3:0]       column_epoch;
  logic             epoch_accepted;
  logic [15:0]      ignored_count;

  // Lane links
  logic [7:0][15:0] report_data;
  logic [7:0]       report_valid;
  logic [7:0][7:0]  bias_data;
  logic [7:0]       bias_valid;
  logic [7:0][1:0]  lane_phase;
  logic [7:0][7:0]  lane_ring_data;
  logic [7:0]       lane_ring_valid;
  logic [7:0]       lanes_out_data;
  logic             lanes_out_valid;

  // Collector, buffers and stream
  logic             fill_running;
  logic             fill_buffer;
  logic [7:0]       epoch_count;
  logic [15:0]      overrun_count;
  logic             write_valid;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic             mark_full;
  logic             read_valid;
  logic             read_buffer;
  logic [7:0]       read_address;
  logic [63:0]      read_data;
  logic             mark_empty;
  logic             empty_buffer;
  logic [1:0]       buffer_full;
  logic             oldest_buffer;
  logic             stream_active;

  // Bias engine
  logic             sat_toggle;
  logic [2:0]       sat_lane;
  logic             sat_satellite;
  logic             sat_estimate_valid;
  logic [3:0]       sat_slot;
  logic [15:0]      sat_estimate;
  logic [3:0]       temp_bin;
  logic             table_request;
  logic             table_write;
  logic             table_select;
  logic [7:0]       table_address;
  logic [63:0]      table_wdata;
  logic             table_done;
  logic [63:0]      table_rdata;
  logic             table_clearing;

  // Status
  logic [7:0]       div_mismatch;
  top_status_t      top_status;

  // ==========================================================================
  // Resets and clocks
  // ==========================================================================
  reset_control u_reset_control (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .core_reset        (core_reset),
    .div_clear         (div_clear),
    .column_core_reset (column_core_reset),
    .column_div_clear  (column_div_clear),
    .ring_reset        (ring_reset)
  );

  clock_divider u_clock_divider (
    .clk_core  (clk_core),
    .div_clear (div_clear),
    .gate_open (core_reset),
    .scan_mode (scan_mode),
    .clk_half  (clk_half),
    .clk_qtr   (clk_qtr),
    .count     (top_count)
  );

  // The core cycle that follows a quarter-rate edge
  assign qtr_phase = top_count == 2'd0;

  divider_check u_divider_check (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .top_count    (top_count),
    .lane_phase   (lane_phase),
    .div_phase    (div_phase),
    .div_mismatch (div_mismatch)
  );

  // ==========================================================================
  // Samples and epochs
  // ==========================================================================
  sample_fanout u_sample_fanout (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .sample_l1     (sample_l1),
    .sample_l2     (sample_l2),
    .sample_strobe (sample_strobe),
    .west_strobe   (west_strobe),
    .column_l1     (column_l1),
    .column_l2     (column_l2),
    .column_strobe (column_strobe)
  );

  epoch_fanout u_epoch_fanout (
    .clk_core       (clk_core),
    .clk_qtr        (clk_qtr),
    .core_reset     (core_reset),
    .epoch_strobe   (epoch_strobe),
    .qtr_phase      (qtr_phase),
    .fill_running   (fill_running),
    .west_strobe    (west_strobe),
    .epoch_accepted (epoch_accepted),
    .ignored_count  (ignored_count),
    .column_epoch   (column_epoch)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Column c feeds south lane c and north lane c+4. The ring runs from the
  // top node through lanes 7, 6, 5, 4, 0, 1, 2 and 3 back to the top.
  trk_lane u_lane0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[0]),
    .div_clear      (column_div_clear[0]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[0]),
    .sample_l2      (column_l2[0]),
    .sample_strobe  (column_strobe[0]),
    .epoch          (column_epoch[0]),
    .report_data    (report_data[0]),
    .report_valid   (report_valid[0]),
    .bias_data      (bias_data[0]),
    .bias_valid     (bias_valid[0]),
    .div_phase      (lane_phase[0]),
    .ring_in_data   (lane_ring_data[4]),
    .ring_in_valid  (lane_ring_valid[4]),
    .ring_out_data  (lane_ring_data[0]),
    .ring_out_valid (lane_ring_valid[0]),
    .lane_index     (3'd0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[6:3]),
    .scan_out       (scan_out[6:3])
  );

  trk_lane u_lane1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[1]),
    .div_clear      (column_div_clear[1]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[1]),
    .sample_l2      (column_l2[1]),
    .sample_strobe  (column_strobe[1]),
    .epoch          (column_epoch[1]),
    .report_data    (report_data[1]),
    .report_valid   (report_valid[1]),
    .bias_data      (bias_data[1]),
    .bias_valid     (bias_valid[1]),
    .div_phase      (lane_phase[1]),
    .ring_in_data   (lane_ring_data[0]),
    .ring_in_valid  (lane_ring_valid[0]),
    .ring_out_data  (lane_ring_data[1]),
    .ring_out_valid (lane_ring_valid[1]),
    .lane_index     (3'd1),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[10:7]),
    .scan_out       (scan_out[10:7])
  );

  trk_lane u_lane2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[2]),
    .div_clear      (column_div_clear[2]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[2]),
    .sample_l2      (column_l2[2]),
    .sample_strobe  (column_strobe[2]),
    .epoch          (column_epoch[2]),
    .report_data    (report_data[2]),
    .report_valid   (report_valid[2]),
    .bias_data      (bias_data[2]),
    .bias_valid     (bias_valid[2]),
    .div_phase      (lane_phase[2]),
    .ring_in_data   (lane_ring_data[1]),
    .ring_in_valid  (lane_ring_valid[1]),
    .ring_out_data  (lane_ring_data[2]),
    .ring_out_valid (lane_ring_valid[2]),
    .lane_index     (3'd2),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[14:11]),
    .scan_out       (scan_out[14:11])
  );

  trk_lane u_lane3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[3]),
    .div_clear      (column_div_clear[3]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[3]),
    .sample_l2      (column_l2[3]),
    .sample_strobe  (column_strobe[3]),
    .epoch          (column_epoch[3]),
    .report_data    (report_data[3]),
    .report_valid   (report_valid[3]),
    .bias_data      (bias_data[3]),
    .bias_valid     (bias_valid[3]),
    .div_phase      (lane_phase[3]),
    .ring_in_data   (lane_ring_data[2]),
    .ring_in_valid  (lane_ring_valid[2]),
    .ring_out_data  (lane_ring_data[3]),
    .ring_out_valid (lane_ring_valid[3]),
    .lane_index     (3'd3),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[18:15]),
    .scan_out       (scan_out[18:15])
  );

  trk_lane u_lane4 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[0]),
    .div_clear      (column_div_clear[0]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[0]),
    .sample_l2      (column_l2[0]),
    .sample_strobe  (column_strobe[0]),
    .epoch          (column_epoch[0]),
    .report_data    (report_data[4]),
    .report_valid   (report_valid[4]),
    .bias_data      (bias_data[4]),
    .bias_valid     (bias_valid[4]),
    .div_phase      (lane_phase[4]),
    .ring_in_data   (lane_ring_data[5]),
    .ring_in_valid  (lane_ring_valid[5]),
    .ring_out_data  (lane_ring_data[4]),
    .ring_out_valid (lane_ring_valid[4]),
    .lane_index     (3'd4),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[22:19]),
    .scan_out       (scan_out[22:19])
  );

  trk_lane u_lane5 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[1]),
    .div_clear      (column_div_clear[1]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[1]),
    .sample_l2      (column_l2[1]),
    .sample_strobe  (column_strobe[1]),
    .epoch          (column_epoch[1]),
    .report_data    (report_data[5]),
    .report_valid   (report_valid[5]),
    .bias_data      (bias_data[5]),
    .bias_valid     (bias_valid[5]),
    .div_phase      (lane_phase[5]),
    .ring_in_data   (lane_ring_data[6]),
    .ring_in_valid  (lane_ring_valid[6]),
    .ring_out_data  (lane_ring_data[5]),
    .ring_out_valid (lane_ring_valid[5]),
    .lane_index     (3'd5),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[26:23]),
    .scan_out       (scan_out[26:23])
  );

  trk_lane u_lane6 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[2]),
    .div_clear      (column_div_clear[2]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[2]),
    .sample_l2      (column_l2[2]),
    .sample_strobe  (column_strobe[2]),
    .epoch          (column_epoch[2]),
    .report_data    (report_data[6]),
    .report_valid   (report_valid[6]),
    .bias_data      (bias_data[6]),
    .bias_valid     (bias_valid[6]),
    .div_phase      (lane_phase[6]),
    .ring_in_data   (lane_ring_data[7]),
    .ring_in_valid  (lane_ring_valid[7]),
    .ring_out_data  (lane_ring_data[6]),
    .ring_out_valid (lane_ring_valid[6]),
    .lane_index     (3'd6),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[30:27]),
    .scan_out       (scan_out[30:27])
  );

  trk_lane u_lane7 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_reset     (column_core_reset[3]),
    .div_clear      (column_div_clear[3]),
    .ring_reset     (ring_reset),
    .sample_l1      (column_l1[3]),
    .sample_l2      (column_l2[3]),
    .sample_strobe  (column_strobe[3]),
    .epoch          (column_epoch[3]),
    .report_data    (report_data[7]),
    .report_valid   (report_valid[7]),
    .bias_data      (bias_data[7]),
    .bias_valid     (bias_valid[7]),
    .div_phase      (lane_phase[7]),
    .ring_in_data   (lanes_out_data),
    .ring_in_valid  (lanes_out_valid),
    .ring_out_data  (lane_ring_data[7]),
    .ring_out_valid (lane_ring_valid[7]),
    .lane_index     (3'd7),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[34:31]),
    .scan_out       (scan_out[34:31])
  );

  // ==========================================================================
  // Dump collection and stream
  // ==========================================================================
  dump_collector u_dump_collector (
    .clk_core           (clk_core),
    .clk_qtr            (clk_qtr),
    .core_reset         (core_reset),
    .report_data        (report_data),
    .report_valid       (report_valid),
    .epoch_accepted     (epoch_accepted),
    .buffer_full        (buffer_full),
    .fill_running       (fill_running),
    .fill_buffer        (fill_buffer),
    .epoch_count        (epoch_count),
    .overrun_count      (overrun_count),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .mark_full          (mark_full),
    .sat_toggle         (sat_toggle),
    .sat_lane           (sat_lane),
    .sat_satellite      (sat_satellite),
    .sat_estimate_valid (sat_estimate_valid),
    .sat_slot           (sat_slot),
    .sat_estimate       (sat_estimate)
  );

  dump_buffer u_dump_buffer (
    .clk_qtr       (clk_qtr),
    .core_reset    (core_reset),
    .write_valid   (write_valid),
    .write_buffer  (fill_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .mark_full     (mark_full),
    .read_valid    (read_valid),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data),
    .mark_empty    (mark_empty),
    .empty_buffer  (empty_buffer),
    .buffer_full   (buffer_full),
    .oldest_buffer (oldest_buffer)
  );

  stream_out u_stream_out (
    .clk_qtr       (clk_qtr),
    .core_reset    (core_reset),
    .buffer_full   (buffer_full),
    .oldest_buffer (oldest_buffer),
    .read_valid    (read_valid),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data),
    .mark_empty    (mark_empty),
    .empty_buffer  (empty_buffer),
    .stream_active (stream_active),
    .dump_tdata    (dump_tdata),
    .dump_tvalid   (dump_tvalid),
    .dump_tlast    (dump_tlast),
    .dump_tready   (dump_tready)
  );

  // ==========================================================================
  // Bias engine
  // ==========================================================================
  bias_engine u_bias_engine (
    .clk_core           (clk_core),
    .clk_half           (clk_half),
    .core_reset         (core_reset),
    .sat_toggle         (sat_toggle),
    .sat_lane           (sat_lane),
    .sat_satellite      (sat_satellite),
    .sat_estimate_valid (sat_estimate_valid),
    .sat_slot           (sat_slot),
    .sat_estimate       (sat_estimate),
    .temp_bin           (temp_bin),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .table_clearing     (table_clearing),
    .bias_data          (bias_data),
    .bias_valid         (bias_valid)
  );

  // ==========================================================================
  // Ring node and status
  // ==========================================================================
  assign top_status.flags         = {2'b00, table_clearing, |div_mismatch, stream_active, fill_running, buffer_full};
  assign top_status.overrun       = overrun_count;
  assign top_status.epoch_ignored = ignored_count;
  assign top_status.epoch_count   = epoch_count;
  assign top_status.div_mismatch  = div_mismatch;

  top_ring_node u_top_ring_node (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .lanes_out_data  (lanes_out_data),
    .lanes_out_valid (lanes_out_valid),
    .lanes_in_data   (lane_ring_data[3]),
    .lanes_in_valid  (lane_ring_valid[3]),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .temp_bin        (temp_bin),
    .top_status      (top_status),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .table_clearing  (table_clearing)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched after placement.
  assign scan_out[2:0] = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.

  // Every lane registers a sample on the fourth core edge after the pin.
  assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || $realtime < 200ns) !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3) |-> column_strobe == {4{$past(sample_strobe, 3)}});

  // An epoch tag travels only with a sample.
  assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || $realtime < 200ns) (column_epoch & ~column_strobe) == 4'b0000);

endmodule
