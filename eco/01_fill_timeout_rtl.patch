diff -ruN a/rtl/top/cicely_trk.sv b/rtl/top/cicely_trk.sv
--- a/rtl/top/cicely_trk.sv
+++ b/rtl/top/cicely_trk.sv
@@ -47,6 +47,7 @@
   logic [3:0]       column_strobe;
   logic [3:0]       column_epoch;
   logic             epoch_accepted;
+  logic             epoch_delivered;
   logic [15:0]      ignored_count;
 
   // Lane links
@@ -61,7 +62,15 @@
   logic             lanes_out_valid;
 
   // Collector, buffers and stream
-  logic             fill_running;
+  logic             fill_active;
+  logic             collector_busy;
+  logic             epoch_waiting;
+  logic             window_open;
+  logic [15:0]      timeout_count;
+  logic [7:0]       missing_lanes;
+  logic [15:0]      fill_timeout;
+  logic             fill_timeout_change;
+  logic             ring_reset_core;
   logic             fill_buffer;
   logic [7:0]       epoch_count;
   logic [15:0]      overrun_count;
@@ -153,16 +162,17 @@
   );
 
   epoch_fanout u_epoch_fanout (
-    .clk_core       (clk_core),
-    .clk_qtr        (clk_qtr),
-    .core_reset     (core_reset),
-    .epoch_strobe   (epoch_strobe),
-    .qtr_phase      (qtr_phase),
-    .fill_running   (fill_running),
-    .west_strobe    (west_strobe),
-    .epoch_accepted (epoch_accepted),
-    .ignored_count  (ignored_count),
-    .column_epoch   (column_epoch)
+    .clk_core        (clk_core),
+    .clk_qtr         (clk_qtr),
+    .core_reset      (core_reset),
+    .epoch_strobe    (epoch_strobe),
+    .qtr_phase       (qtr_phase),
+    .collector_busy  (collector_busy),
+    .west_strobe     (west_strobe),
+    .epoch_accepted  (epoch_accepted),
+    .epoch_delivered (epoch_delivered),
+    .ignored_count   (ignored_count),
+    .column_epoch    (column_epoch)
   );
 
   // ==========================================================================
@@ -382,27 +392,36 @@
   // Dump collection and stream
   // ==========================================================================
   dump_collector u_dump_collector (
-    .clk_core           (clk_core),
-    .clk_qtr            (clk_qtr),
-    .core_reset         (core_reset),
-    .report_data        (report_data),
-    .report_valid       (report_valid),
-    .epoch_accepted     (epoch_accepted),
-    .buffer_full        (buffer_full),
-    .fill_running       (fill_running),
-    .fill_buffer        (fill_buffer),
-    .epoch_count        (epoch_count),
-    .overrun_count      (overrun_count),
-    .write_valid        (write_valid),
-    .write_address      (write_address),
-    .write_data         (write_data),
-    .mark_full          (mark_full),
-    .sat_toggle         (sat_toggle),
-    .sat_lane           (sat_lane),
-    .sat_satellite      (sat_satellite),
-    .sat_estimate_valid (sat_estimate_valid),
-    .sat_slot           (sat_slot),
-    .sat_estimate       (sat_estimate)
+    .clk_core            (clk_core),
+    .clk_qtr             (clk_qtr),
+    .core_reset          (core_reset),
+    .ring_reset_core     (ring_reset_core),
+    .report_data         (report_data),
+    .report_valid        (report_valid),
+    .epoch_accepted      (epoch_accepted),
+    .epoch_delivered     (epoch_delivered),
+    .fill_timeout        (fill_timeout),
+    .fill_timeout_change (fill_timeout_change),
+    .buffer_full         (buffer_full),
+    .fill_active         (fill_active),
+    .collector_busy      (collector_busy),
+    .epoch_waiting       (epoch_waiting),
+    .window_open         (window_open),
+    .timeout_count       (timeout_count),
+    .missing_lanes       (missing_lanes),
+    .fill_buffer         (fill_buffer),
+    .epoch_count         (epoch_count),
+    .overrun_count       (overrun_count),
+    .write_valid         (write_valid),
+    .write_address       (write_address),
+    .write_data          (write_data),
+    .mark_full           (mark_full),
+    .sat_toggle          (sat_toggle),
+    .sat_lane            (sat_lane),
+    .sat_satellite       (sat_satellite),
+    .sat_estimate_valid  (sat_estimate_valid),
+    .sat_slot            (sat_slot),
+    .sat_estimate        (sat_estimate)
   );
 
   dump_buffer u_dump_buffer (
@@ -470,35 +489,39 @@
   // ==========================================================================
   // Ring node and status
   // ==========================================================================
-  assign top_status.flags         = {2'b00, table_clearing, |div_mismatch, stream_active, fill_running, buffer_full};
+  assign top_status.flags         = {window_open, epoch_waiting, table_clearing, |div_mismatch, stream_active, fill_active, buffer_full};
   assign top_status.overrun       = overrun_count;
   assign top_status.epoch_ignored = ignored_count;
   assign top_status.epoch_count   = epoch_count;
   assign top_status.div_mismatch  = div_mismatch;
 
   top_ring_node u_top_ring_node (
-    .clk_ring        (clk_ring),
-    .ring_reset      (ring_reset),
-    .clk_core        (clk_core),
-    .core_reset      (core_reset),
-    .ring_in_data    (ring_in_data),
-    .ring_in_valid   (ring_in_valid),
-    .lanes_out_data  (lanes_out_data),
-    .lanes_out_valid (lanes_out_valid),
-    .lanes_in_data   (lane_ring_data[3]),
-    .lanes_in_valid  (lane_ring_valid[3]),
-    .ring_out_data   (ring_out_data),
-    .ring_out_valid  (ring_out_valid),
-    .temp_bin        (temp_bin),
-    .top_status      (top_status),
-    .table_request   (table_request),
-    .table_write     (table_write),
-    .table_select    (table_select),
-    .table_address   (table_address),
-    .table_wdata     (table_wdata),
-    .table_done      (table_done),
-    .table_rdata     (table_rdata),
-    .table_clearing  (table_clearing)
+    .clk_ring            (clk_ring),
+    .ring_reset          (ring_reset),
+    .clk_core            (clk_core),
+    .core_reset          (core_reset),
+    .ring_in_data        (ring_in_data),
+    .ring_in_valid       (ring_in_valid),
+    .lanes_out_data      (lanes_out_data),
+    .lanes_out_valid     (lanes_out_valid),
+    .lanes_in_data       (lane_ring_data[3]),
+    .lanes_in_valid      (lane_ring_valid[3]),
+    .ring_out_data       (ring_out_data),
+    .ring_out_valid      (ring_out_valid),
+    .temp_bin            (temp_bin),
+    .top_status          (top_status),
+    .fill_status         ({timeout_count, missing_lanes}),
+    .ring_reset_core     (ring_reset_core),
+    .fill_timeout        (fill_timeout),
+    .fill_timeout_change (fill_timeout_change),
+    .table_request       (table_request),
+    .table_write         (table_write),
+    .table_select        (table_select),
+    .table_address       (table_address),
+    .table_wdata         (table_wdata),
+    .table_done          (table_done),
+    .table_rdata         (table_rdata),
+    .table_clearing      (table_clearing)
   );
 
   // ==========================================================================
diff -ruN a/rtl/top/dump_collector.sv b/rtl/top/dump_collector.sv
--- a/rtl/top/dump_collector.sv
+++ b/rtl/top/dump_collector.sv
@@ -9,11 +9,20 @@
   input  logic             clk_core,
   input  logic             clk_qtr,
   input  logic             core_reset,
+  input  logic             ring_reset_core,
   input  logic [7:0][15:0] report_data,
   input  logic [7:0]       report_valid,
   input  logic             epoch_accepted,
+  input  logic             epoch_delivered,
+  input  logic [15:0]      fill_timeout,
+  input  logic             fill_timeout_change,
   input  logic [1:0]       buffer_full,
-  output logic             fill_running,
+  output logic             fill_active,
+  output logic             collector_busy,
+  output logic             epoch_waiting,
+  output logic             window_open,
+  output logic [15:0]      timeout_count,
+  output logic [7:0]       missing_lanes,
   output logic             fill_buffer,
   output logic [7:0]       epoch_count,
   output logic [15:0]      overrun_count,
@@ -33,6 +42,10 @@
   localparam int                     COUNT_WIDTH = $clog2(LINK_WORDS + 1);
   localparam logic [COUNT_WIDTH-1:0] LAST_COUNT  = COUNT_WIDTH'(LINK_WORDS);
   localparam logic [7:0]             LAST_WRITE  = 8'(PACKET_WORDS - 1);
+  localparam logic [4:0]             LANE_DUMPS  = 5'(LANE_WORDS);
+  localparam logic [15:0]            AGE_LIMIT   = 16'hFFFF;
+  localparam logic [15:0]            WINDOW_AGE  = 16'(8 * SLOT_QTR + 64);
+  localparam logic [15:0]            TIMEOUT_RESET = 16'(8 * SLOT_QTR + 32);
 
   logic [7:0][15:0]            link_data;
   logic [7:0]                  link_valid;
@@ -57,6 +70,20 @@
   logic                        is_dump;
   logic                        is_satellite;
   logic [7:0]                  word_index;
+  logic                        fill_running;
+  logic [15:0]                 fill_age;
+  logic                        delivery_seen;
+  logic                        fill_timed_out;
+  logic                        change_sync;
+  logic                        change_seen;
+  logic [15:0]                 timeout_limit;
+  logic                        completing;
+  logic                        complete_load;
+  logic [2:0]                  complete_lane;
+  logic [4:0]                  complete_word;
+  logic [7:0][4:0]             lane_dumps;
+  logic                        complete_write;
+  logic [7:0]                  missing_index;
 
   // --------------------------------------------------------------------------
   // Lane link input registers (core)
@@ -141,21 +168,80 @@
   // --------------------------------------------------------------------------
   // Fill control
   // --------------------------------------------------------------------------
+  // The counts hold after a timeout, because the completion reads them.
   always_ff @(posedge clk_qtr) begin
     for (int k = 0; k < 8; k++) begin
-      if (core_reset || !fill_running)
+      if (core_reset || epoch_accepted)
         word_count[k] <= '0;
-      else if (word_complete[k] && !lane_done[k])
+      else if (fill_running && word_complete[k] && !lane_done[k])
         word_count[k] <= word_count[k] + 1'b1;
     end
   end
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      lane_done[k] = word_count[k] == LAST_COUNT;
+      lane_done[k]  = word_count[k] == LAST_COUNT;
+      lane_dumps[k] = word_count[k] >= COUNT_WIDTH'(LANE_WORDS) ? LANE_DUMPS : 5'(word_count[k]);
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Timeout limit from the ring domain
+  // --------------------------------------------------------------------------
+  // The ring node flips the change flag one ring cycle after it writes the
+  // limit, and the limit then holds for a whole ring packet, so the copy is
+  // taken from a stable value.
+  sync_2ff u_sync_timeout_change (
+    .clk   (clk_qtr),
+    .reset (ring_reset_core),
+    .d     (fill_timeout_change),
+    .q     (change_sync)
+  );
+
+  always_ff @(posedge clk_qtr) begin
+    if (ring_reset_core) begin
+      change_seen   <= 1'b0;
+      timeout_limit <= TIMEOUT_RESET;
+    end else if (change_sync != change_seen) begin
+      change_seen   <= change_sync;
+      timeout_limit <= fill_timeout;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Fill age and report window
+  // --------------------------------------------------------------------------
+  assign delivery_seen = epoch_waiting && epoch_delivered;
+
+  always_ff @(posedge clk_qtr) begin
+    if (core_reset)
+      fill_age <= '0;
+    else if (epoch_accepted || delivery_seen)
+      fill_age <= 16'd1;
+    else if (fill_age != AGE_LIMIT)
+      fill_age <= fill_age + 16'd1;
+  end
+
+  always_ff @(posedge clk_qtr) begin
+    if (core_reset)
+      epoch_waiting <= 1'b0;
+    else if (epoch_accepted)
+      epoch_waiting <= 1'b1;
+    else if (epoch_delivered)
+      epoch_waiting <= 1'b0;
+  end
+
+  always_ff @(posedge clk_qtr) begin
+    if (core_reset)
+      window_open <= 1'b0;
+    else if (delivery_seen)
+      window_open <= 1'b1;
+    else if (fill_age >= WINDOW_AGE)
+      window_open <= 1'b0;
+  end
+
+  assign fill_timed_out = fill_running && !(&lane_done) && fill_age >= timeout_limit;
+
   // Buffer A is taken before B. An epoch that finds neither empty still
   // runs a fill, without writes, so its strobe window and tag are kept.
   always_ff @(posedge clk_qtr) begin
@@ -174,11 +260,61 @@
       epoch_count     <= epoch_count + 8'd1;
       if (buffer_full[0] && buffer_full[1] && overrun_count != 16'hFFFF)
         overrun_count <= overrun_count + 16'd1;
-    end else if (fill_running && (&lane_done)) begin
+    end else if (fill_running && ((&lane_done) || fill_timed_out)) begin
       fill_running <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk_qtr) begin
+    if (core_reset) begin
+      timeout_count <= '0;
+      missing_lanes <= '0;
+    end else if (fill_timed_out) begin
+      missing_lanes <= ~lane_done;
+      if (timeout_count != 16'hFFFF)
+        timeout_count <= timeout_count + 16'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Packet completion after a timeout
+  // --------------------------------------------------------------------------
+  // Lanes send their dump words in index order, so a lane's missing words
+  // are the tail of its range. They are marked lane by lane. The first
+  // count is read one cycle after the close, since a word can still be
+  // counted on the closing edge.
+  always_ff @(posedge clk_qtr) begin
+    if (core_reset) begin
+      completing    <= 1'b0;
+      complete_load <= 1'b0;
+      complete_lane <= '0;
+      complete_word <= '0;
+    end else if (fill_timed_out && fill_has_buffer) begin
+      completing    <= 1'b1;
+      complete_load <= 1'b1;
+      complete_lane <= 3'd0;
+      complete_word <= LANE_DUMPS;
+    end else if (complete_load) begin
+      complete_load <= 1'b0;
+      complete_word <= lane_dumps[complete_lane];
+    end else if (completing) begin
+      if (complete_word != LANE_DUMPS) begin
+        complete_word <= complete_word + 5'd1;
+      end else if (complete_lane == 3'd7) begin
+        completing <= 1'b0;
+      end else begin
+        complete_lane <= complete_lane + 3'd1;
+        complete_word <= lane_dumps[complete_lane + 3'd1];
+      end
+    end
+  end
+
+  assign complete_write = completing && !complete_load && complete_word != LANE_DUMPS;
+  assign missing_index  = 8'(complete_lane) * 8'(LANE_WORDS) + 8'(complete_word);
+
+  assign fill_active   = fill_running || completing;
+  assign collector_busy = fill_active || epoch_waiting || window_open;
+
   // --------------------------------------------------------------------------
   // Buffer write stage
   // --------------------------------------------------------------------------
@@ -188,9 +324,9 @@
       write_address <= '0;
       write_data    <= '0;
     end else begin
-      write_valid   <= is_dump && fill_running && fill_has_buffer;
-      write_address <= word_index;
-      write_data    <= {fill_epoch, word_index, selected_low};
+      write_valid   <= (is_dump && fill_running && fill_has_buffer) || complete_write;
+      write_address <= complete_write ? missing_index : word_index;
+      write_data    <= complete_write ? {fill_epoch, 8'hFF, 40'h0, missing_index} : {fill_epoch, word_index, selected_low};
     end
   end
 
diff -ruN a/rtl/top/epoch_fanout.sv b/rtl/top/epoch_fanout.sv
--- a/rtl/top/epoch_fanout.sv
+++ b/rtl/top/epoch_fanout.sv
@@ -9,9 +9,10 @@
   input  logic        core_reset,
   input  logic        epoch_strobe,
   input  logic        qtr_phase,
-  input  logic        fill_running,
+  input  logic        collector_busy,
   input  logic        west_strobe,
   output logic        epoch_accepted,
+  output logic        epoch_delivered,
   output logic [15:0] ignored_count,
   output logic [3:0]  column_epoch
 );
@@ -32,12 +33,12 @@
 
   // The decision holds for the whole quarter cycle after the capture edge,
   // because both terms are quarter-rate registers.
-  assign epoch_accepted = epoch_captured & ~fill_running;
+  assign epoch_accepted = epoch_captured & ~collector_busy;
 
   always_ff @(posedge clk_qtr) begin
     if (core_reset)
       ignored_count <= '0;
-    else if (epoch_captured && fill_running && ignored_count != 16'hFFFF)
+    else if (epoch_captured && collector_busy && ignored_count != 16'hFFFF)
       ignored_count <= ignored_count + 16'd1;
   end
 
@@ -57,6 +58,17 @@
       epoch_pending <= 1'b0;
   end
 
+  // The collector reads this flag on clk_qtr edges, so it stays set from
+  // the tagged sample until the next epoch is accepted.
+  always_ff @(posedge clk_core) begin
+    if (core_reset)
+      epoch_delivered <= 1'b0;
+    else if (epoch_accepted && qtr_phase)
+      epoch_delivered <= 1'b0;
+    else if (west_strobe && epoch_pending)
+      epoch_delivered <= 1'b1;
+  end
+
   // Central channel register (cycle 2)
   always_ff @(posedge clk_core) begin
     if (core_reset)
diff -ruN a/rtl/top/top_ring_node.sv b/rtl/top/top_ring_node.sv
--- a/rtl/top/top_ring_node.sv
+++ b/rtl/top/top_ring_node.sv
@@ -18,6 +18,10 @@
   output logic                 ring_out_valid,
   output logic [3:0]           temp_bin,
   input  trk_pkg::top_status_t top_status,
+  input  logic [23:0]          fill_status,
+  output logic                 ring_reset_core,
+  output logic [15:0]          fill_timeout,
+  output logic                 fill_timeout_change,
   output logic                 table_request,
   output logic                 table_write,
   output logic                 table_select,
@@ -38,6 +42,9 @@
   localparam logic [7:0]  ADDRESS_EPOCH_IGNORED = 8'h04;
   localparam logic [7:0]  ADDRESS_EPOCH_COUNT   = 8'h05;
   localparam logic [7:0]  ADDRESS_DIV_MISMATCH  = 8'h06;
+  localparam logic [7:0]  ADDRESS_FILL_TIMEOUT  = 8'h07;
+  localparam logic [7:0]  ADDRESS_TIMEOUT_COUNT = 8'h08;
+  localparam logic [7:0]  ADDRESS_MISSING_LANES = 8'h09;
   localparam logic [7:0]  ADDRESS_TBL_ADDR      = 8'h10;
   localparam logic [7:0]  ADDRESS_TBL_WDATA_LO  = 8'h11;
   localparam logic [7:0]  ADDRESS_TBL_WDATA_HI  = 8'h12;
@@ -48,8 +55,9 @@
   localparam logic [31:0] CHIP_ID               = 32'h43540001;
   localparam logic [1:0]  TABLE_READ            = 2'd1;
   localparam logic [1:0]  TABLE_WRITE           = 2'd2;
+  localparam logic [15:0] FILL_TIMEOUT_RESET    = 16'(8 * trk_pkg::SLOT_QTR + 32);
 
-  localparam int STATUS_WIDTH = $bits(trk_pkg::top_status_t) + 1;
+  localparam int STATUS_WIDTH = $bits(trk_pkg::top_status_t) + 24 + 1;
 
   logic [7:0]              request_address;
   logic                    request_write;
@@ -59,7 +67,8 @@
   logic                    register_busy;
   logic [31:0]             read_value;
   logic                    core_reset_ring;
-  logic                    ring_reset_core;
+  logic                    fill_timeout_written;
+  logic [23:0]             fill_status_copy;
   logic [8:0]              table_address_ring;
   logic [63:0]             table_wdata_ring;
   logic                    table_write_ring;
@@ -176,6 +185,20 @@
         register_busy  = status_blocked;
         read_value     = {24'h0, top_status_copy.div_mismatch};
       end
+      ADDRESS_FILL_TIMEOUT: begin
+        register_found = 1'b1;
+        read_value     = {16'h0, fill_timeout};
+      end
+      ADDRESS_TIMEOUT_COUNT: begin
+        register_found = !request_write;
+        register_busy  = status_blocked;
+        read_value     = {16'h0, fill_status_copy[23:8]};
+      end
+      ADDRESS_MISSING_LANES: begin
+        register_found = !request_write;
+        register_busy  = status_blocked;
+        read_value     = {24'h0, fill_status_copy[7:0]};
+      end
       ADDRESS_TBL_ADDR: begin
         register_found = 1'b1;
         register_busy  = request_write && table_pending;
@@ -230,6 +253,30 @@
 
   always_ff @(posedge clk_ring) begin
     if (ring_reset) begin
+      fill_timeout <= FILL_TIMEOUT_RESET;
+    end else if (write_enable && request_address == ADDRESS_FILL_TIMEOUT) begin
+      fill_timeout <= write_data[15:0];
+    end
+  end
+
+  // The change flag flips one cycle after the limit is written, so the
+  // collector never copies a limit that is still changing.
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset)
+      fill_timeout_written <= 1'b0;
+    else
+      fill_timeout_written <= write_enable && request_address == ADDRESS_FILL_TIMEOUT;
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset)
+      fill_timeout_change <= 1'b0;
+    else if (fill_timeout_written)
+      fill_timeout_change <= ~fill_timeout_change;
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset) begin
       table_address_ring <= 9'h000;
     end else if (write_enable && request_address == ADDRESS_TBL_ADDR) begin
       table_address_ring <= write_data[8:0];
@@ -350,10 +397,12 @@
     .clk_core        (clk_core),
     .core_reset      (core_reset),
     .ring_reset_core (ring_reset_core),
-    .status          ({top_status, table_clearing})
+    .status          ({fill_status, top_status, table_clearing})
   );
 
-  assign top_status_copy     = status_copy[STATUS_WIDTH-1:1];
+  // The fill status sits above the release 1.0 fields, which keep their bits.
+  assign fill_status_copy    = status_copy[STATUS_WIDTH-1:STATUS_WIDTH-24];
+  assign top_status_copy     = status_copy[STATUS_WIDTH-25:1];
   assign table_clearing_copy = status_copy[0];
 
 endmodule
