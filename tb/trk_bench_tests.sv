// ======================================================================
// trk_bench_tests.sv
// Test sequences of the top-level testbench
// ======================================================================

`timescale 1ns/1ps

package trk_bench_tests_pkg;

  import trk_pkg::*;
  import trk_model_pkg::top_model;
  import trk_model_pkg::trk_packet;
  import trk_bench_pkg::*;
  import ring_host_pkg::*;
  import stream_monitor_pkg::*;

  // ===================================================================
  // Constants
  // ===================================================================

  localparam bit [1:0]  OP_WRITE          = 2'b01;
  localparam bit [1:0]  OP_READ           = 2'b10;
  localparam bit [7:0]  STATUS_DONE       = 8'h01;
  localparam bit [7:0]  STATUS_ERROR      = 8'h02;
  localparam bit [7:0]  STATUS_NONE       = 8'h03;

  localparam bit [7:0]  LANE_CTRL         = 8'h00;
  localparam bit [7:0]  LANE_SLOT         = 8'h01;
  localparam bit [7:0]  LANE_PCODE_STATE  = 8'h02;
  localparam bit [7:0]  LANE_CHIP_COUNT   = 8'h03;
  localparam bit [7:0]  LANE_CODE_PHASE   = 8'h04;
  localparam bit [7:0]  LANE_CODE_RATE    = 8'h05;
  localparam bit [7:0]  LANE_L1_DOPPLER   = 8'h06;
  localparam bit [7:0]  LANE_STATUS       = 8'h08;
  localparam bit [7:0]  LANE_L1_WORD      = 8'h09;
  localparam bit [7:0]  LANE_L2_WORD      = 8'h0A;
  localparam bit [7:0]  LANE_CODE_WORD    = 8'h0B;
  localparam bit [7:0]  LANE_ID           = 8'h20;
  localparam bit [7:0]  LANE_LOOP_GAINS   = 8'h21;
  localparam bit [7:0]  LANE_LOCK_MIN     = 8'h22;
  localparam bit [7:0]  LANE_LOCK_EPOCHS  = 8'h23;
  localparam bit [7:0]  LANE_EPOCH_SAMPLES = 8'h24;

  localparam bit [7:0]  TOP_ID            = 8'h00;
  localparam bit [7:0]  TOP_TEMP_BIN      = 8'h01;
  localparam bit [7:0]  TOP_STATUS        = 8'h02;
  localparam bit [7:0]  TOP_OVERRUN       = 8'h03;
  localparam bit [7:0]  TOP_EPOCH_IGNORED = 8'h04;
  localparam bit [7:0]  TOP_EPOCH_COUNT   = 8'h05;
  localparam bit [7:0]  TOP_DIV_MISMATCH  = 8'h06;
  localparam bit [7:0]  TBL_ADDR          = 8'h10;
  localparam bit [7:0]  TBL_WDATA_LO      = 8'h11;
  localparam bit [7:0]  TBL_WDATA_HI      = 8'h12;
  localparam bit [7:0]  TBL_CMD           = 8'h13;
  localparam bit [7:0]  TBL_RDATA_LO      = 8'h14;
  localparam bit [7:0]  TBL_RDATA_HI      = 8'h15;
  localparam bit [7:0]  TBL_STATUS        = 8'h16;

  localparam bit [2:0]  CMD_START_L1      = 3'b001;
  localparam bit [2:0]  CMD_START_L2      = 3'b010;
  localparam bit [2:0]  CMD_STOP          = 3'b100;

  localparam int        EPOCH_SAMPLES_MIN = MIN_EPOCH_QTR / 2;
  localparam longint    NO_EPOCH          = 64'h7FFF_FFFF_FFFF_FFFF;

  // The mixer truncates the phase to 1/16 cycle, so the signal lags the
  // NCO by half a step to put the mean carrier error near zero
  localparam bit [31:0] CARRIER_OFFSET    = 32'hF800_0000;
  localparam real       RING_PERIOD_NS    = 10.0;
  localparam real       COMMAND_GUARD_NS  = 2000.0;

  // Loop gains with shifts below 8, so that every gain bit changes the
  // words in effect. The epochs are short enough that the loops stay
  // locked at these gains. The two sets differ in each of the low three
  // bits of every field.
  localparam bit [15:0] GAINS_SHORT_A     = 16'h5634;
  localparam bit [15:0] GAINS_SHORT_B     = 16'h2143;

  // Shifts of 8, so that a lost bit 3 of any gain shows as well
  localparam bit [15:0] GAINS_EIGHT       = 16'h8888;

  // A word read sent this many samples after a boundary gets a status copy
  // from before APPLY_SAMPLE. Sent 28 or more samples after, it would not.
  localparam int        WORD_READ_SAMPLE  = 16;

  class trk_bench;

    // =================================================================
    // Bench state
    // =================================================================

    virtual trk_bench_if vif;
    ring_host            host;
    stream_monitor       monitor;
    top_model            model;
    signal_source        source;
    satellite_signal     satellites[16];
    string               test_name;
    int                  seed;
    bit                  verbose;
    real                 period_ns;
    longint              core_cycle;

    function int sat_id(int lane, int sat);
      return 2 * lane + sat;
    endfunction

    // =================================================================
    // Failure and watchdog
    // =================================================================

    function void fail(string message);
      $display("BENCH FAIL: %s at %0.1f ns: %s", test_name, $realtime, message);
      $fatal(1, message);
    endfunction

    task run_watchdog();
      real watchdog_us;
      if (!$value$plusargs("watchdog_us=%f", watchdog_us))
        watchdog_us = 400.0;
      #(watchdog_us * 1000.0);
      fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    endtask

    task run_cycle_counter();
      forever begin
        @(posedge vif.clk_core);
        core_cycle++;
      end
    endtask

    // =================================================================
    // Sample phase skew
    // =================================================================

    // Sample 0 of one epoch can come a core cycle late, 9 cycles after the
    // sample before it, and the strobe after it 11 cycles later, back on
    // the usual phase. The lanes take a strobe on any core cycle, but the
    // correlator schedule then meets clk_half and clk_qtr one edge off, so
    // the loop request and the dump words are taken at the other edge. The
    // held epoch strobe still falls before the next clk_qtr edge.
    bit skew_armed;
    bit skew_settle;

    task idle_core_cycles(input int cycles);
      repeat (cycles) begin
        @(negedge vif.clk_core);
        drive_idle_inputs();
      end
    endtask

    // Runs after the source has driven frame 1 to 7 of a sample
    task skew_frame(input int frame);
      if (frame == 3 && skew_settle) begin
        idle_core_cycles(3);
        skew_settle = 1'b0;
      end
      else if (frame == 7 && skew_armed && vif.epoch_strobe === 1'b1) begin
        idle_core_cycles(1);
        skew_settle = 1'b1;
        skew_armed  = 1'b0;
      end
    endtask

    // =================================================================
    // Sample and epoch source
    // =================================================================

    // One sample every eight core cycles, its strobe one core cycle after a
    // clk_qtr edge. An epoch strobe is held for the clk_qtr cycle that ends
    // just before the strobe of the sample it tags, so that sample is the
    // first one captured after the epoch register takes the strobe.
    bit      source_on;
    bit      epochs_on;
    bit      early_strobe;
    longint  samples_sent;
    longint  next_epoch_sample;
    int      epoch_interval;
    longint  last_epoch_sample;
    longint  last_epoch_cycle;
    longint  epoch_lengths_samples[$];
    longint  epoch_lengths_cycles[$];
    int      epochs_forwarded;
    int      strobes_ignored;
    int      epoch_events;

    function void reset_source_state();
      source_on         = 1'b0;
      epochs_on         = 1'b0;
      early_strobe      = 1'b0;
      samples_sent      = 0;
      next_epoch_sample = NO_EPOCH;
      epoch_interval    = EPOCH_SAMPLES_MIN;
      last_epoch_sample = -1;
      last_epoch_cycle  = -1;
      epochs_forwarded  = 0;
      strobes_ignored   = 0;
      epoch_events      = 0;
    endfunction

    function void drive_idle_inputs();
      vif.sample_strobe <= 1'b0;
      vif.sample_l1     <= 8'($urandom());
      vif.sample_l2     <= 8'($urandom());
    endfunction

    task run_source();
      bit [7:0] level_l1;
      bit [7:0] level_l2;
      bit       tag_next;
      forever begin
        @(negedge vif.clk_core);
        drive_idle_inputs();
        if (!source_on || vif.div_phase !== PHASE_AFTER_QTR)
          continue;

        tag_next = 1'b0;
        while (source_on) begin
          source.next_sample(level_l1, level_l2);
          vif.sample_l1     <= level_l1;
          vif.sample_l2     <= level_l2;
          vif.sample_strobe <= 1'b1;
          vif.epoch_strobe  <= 1'b0;
          model.sample(level_l1, level_l2, tag_next);

          if (tag_next) begin
            if (last_epoch_sample >= 0) begin
              epoch_lengths_samples.push_back(samples_sent - last_epoch_sample);
              epoch_lengths_cycles.push_back(core_cycle - last_epoch_cycle);
            end
            last_epoch_sample = samples_sent;
            last_epoch_cycle  = core_cycle;
            next_epoch_sample = samples_sent + epoch_interval;
            epochs_forwarded++;
            if (epochs_forwarded == 1)
              monitor.valid_allowed = 1'b1;
            epoch_events++;
          end
          samples_sent++;
          tag_next = 1'b0;

          for (int frame = 1; frame < 8; frame++) begin
            @(negedge vif.clk_core);
            drive_idle_inputs();
            skew_frame(frame);
            if (frame == 4) begin
              if (vif.div_phase !== PHASE_AFTER_QTR && source_on)
                fail($sformatf("div_phase %0d where the sample source expected a clk_qtr edge", vif.div_phase));
              if (epochs_on && samples_sent >= next_epoch_sample) begin
                vif.epoch_strobe <= 1'b1;
                tag_next         = 1'b1;
              end
              else if (early_strobe) begin
                vif.epoch_strobe <= 1'b1;
                early_strobe     = 1'b0;
                strobes_ignored++;
              end
            end
          end
          if (source_on)
            @(negedge vif.clk_core);
          else
            vif.epoch_strobe <= 1'b0;
        end
      end
    endtask

    // Samples in the time given, rounded up
    function longint samples_for_ns(real time_ns);
      return longint'(time_ns / (8.0 * period_ns)) + 1;
    endfunction

    task wait_epoch();
      int seen;
      seen = epoch_events;
      wait (epoch_events != seen);
    endtask

    task wait_epochs(input int count);
      repeat (count)
        wait_epoch();
    endtask

    task wait_samples(input longint count);
      longint target;
      target = samples_sent + count;
      while (samples_sent < target)
        @(negedge vif.clk_core);
    endtask

    task wait_core(input int cycles);
      repeat (cycles)
        @(negedge vif.clk_core);
    endtask

    // Holds the next epoch back while the host works
    function void hold_epochs();
      next_epoch_sample = NO_EPOCH;
    endfunction

    // The next epoch at least the guard time from now and the minimum interval from the last
    function longint release_epochs(real guard_ns);
      longint earliest;
      earliest = samples_sent + samples_for_ns(guard_ns);
      if (earliest < last_epoch_sample + epoch_interval)
        earliest = last_epoch_sample + epoch_interval;
      next_epoch_sample = earliest;
      return earliest;
    endfunction

    // =================================================================
    // Ring access
    // =================================================================

    function ring_packet_t make_packet(bit write, int node, bit [7:0] address, bit [31:0] data = 0);
      ring_packet_t packet;
      packet.op      = write ? OP_WRITE : OP_READ;
      packet.node    = 4'(node);
      packet.address = address;
      packet.data    = write ? data : 32'd0;
      packet.status  = 8'd0;
      return packet;
    endfunction

    function string describe(ring_packet_t packet);
      return $sformatf("%s node %0d address 0x%02h", (packet.op == OP_WRITE) ? "write" : "read",
                       packet.node, packet.address);
    endfunction

    // One process owns the ring host, and every access goes through it as
    // a job. This keeps the host's tasks expanded in one place only.
    ring_job ring_jobs[$];

    task run_ring_server();
      ring_job job;
      forever begin
        @(negedge vif.clk_ring);
        while (ring_jobs.size() != 0) begin
          job = ring_jobs.pop_front();
          host.batch(job.requests, job.responses, job.complete);
          job.done = 1'b1;
        end
      end
    endtask

    // Sends packets back to back, checks that each comes back in order
    task ring_batch(input ring_packet_t requests[$], output ring_packet_t responses[$]);
      bit      complete;
      ring_job job;
      job          = new();
      job.requests = requests;
      ring_jobs.push_back(job);
      while (!job.done)
        @(negedge vif.clk_ring);
      responses = job.responses;
      complete  = job.complete;
      if (!complete)
        fail($sformatf("ring packet lost (%0d of %0d returned)", responses.size(), requests.size()));
      foreach (requests[i]) begin
        if (responses[i].op != requests[i].op || responses[i].node != requests[i].node
            || responses[i].address != requests[i].address)
          fail($sformatf("ring returned %s for %s", describe(responses[i]), describe(requests[i])));
        if (requests[i].op == OP_WRITE && responses[i].data != requests[i].data)
          fail($sformatf("ring %s came back with data 0x%08h", describe(requests[i]), responses[i].data));
      end
    endtask

    // Writes in one batch and tells the model when done. A CTRL write that
    // meets a command still in its handshake is sent again.
    task write_batch(input ring_packet_t requests[$]);
      ring_packet_t responses[$];
      ring_packet_t retry[$];
      bit [7:0]     expected;
      ring_batch(requests, responses);
      foreach (responses[i]) begin
        expected = model.register_status(requests[i].node, requests[i].address, 1'b1);
        if (responses[i].status == STATUS_ERROR && requests[i].node != 0 && requests[i].address[3:0] == 4'h0
            && requests[i].address < 8'h20) begin
          retry.push_back(requests[i]);
          continue;
        end
        if (responses[i].status != expected)
          fail($sformatf("%s data 0x%08h: status %02h, expected %02h", describe(requests[i]),
                         requests[i].data, responses[i].status, expected));
        if (expected == STATUS_DONE)
          model.write_register(requests[i].node, requests[i].address, requests[i].data);
      end
      foreach (retry[i]) begin
        ring_packet_t single[$];
        ring_packet_t answer[$];
        int           tries;
        single.push_back(retry[i]);
        tries = 0;
        do begin
          host.idle(4);
          ring_batch(single, answer);
          tries++;
        end while (answer[0].status == STATUS_ERROR && tries < 4);
        if (answer[0].status != STATUS_DONE)
          fail($sformatf("%s: status %02h after %0d tries", describe(retry[i]), answer[0].status, tries));
        model.write_register(retry[i].node, retry[i].address, retry[i].data);
      end
    endtask

    task write_register(input int node, input bit [7:0] address, input bit [31:0] data);
      ring_packet_t requests[$];
      requests.push_back(make_packet(1'b1, node, address, data));
      write_batch(requests);
    endtask

    // Single access with a stated status, for reset and error cases
    task access_expect(input bit write, input int node, input bit [7:0] address,
                                 input bit [31:0] data, input bit [7:0] status, output bit [31:0] read_data);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      requests.push_back(make_packet(write, node, address, data));
      ring_batch(requests, responses);
      if (responses[0].status != status)
        fail($sformatf("%s: status %02h, expected %02h", describe(requests[0]), responses[0].status, status));
      if (!write && status != STATUS_DONE && responses[0].data != 0)
        fail($sformatf("%s: data 0x%08h with status %02h", describe(requests[0]), responses[0].data, status));
      read_data = responses[0].data;
    endtask

    task read_register(input int node, input bit [7:0] address, output bit [31:0] data);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [7:0]     expected;
      requests.push_back(make_packet(1'b0, node, address));
      ring_batch(requests, responses);
      expected = model.register_status(node, address, 1'b0);
      if (responses[0].status != expected)
        fail($sformatf("%s: status %02h, expected %02h", describe(requests[0]), responses[0].status, expected));
      data = responses[0].data;
    endtask

    // Reads and compares the bits in the mask with the model
    task check_register(input int node, input bit [7:0] address, input bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      bit [31:0] expected;
      read_register(node, address, data);
      expected = model.read_register(node, address);
      if ((data & mask) != (expected & mask))
        fail($sformatf("read node %0d address 0x%02h: 0x%08h, model 0x%08h (mask 0x%08h)",
                       node, address, data, expected, mask));
    endtask

    task check_value(input int node, input bit [7:0] address, input bit [31:0] expected);
      bit [31:0] data;
      read_register(node, address, data);
      if (data != expected)
        fail($sformatf("read node %0d address 0x%02h: 0x%08h, expected 0x%08h", node, address, data, expected));
    endtask

    // =================================================================
    // Table access
    // =================================================================

    task wait_table_idle();
      bit [31:0] status;
      int        polls;
      polls = 0;
      do begin
        read_register(0, TBL_STATUS, status);
        polls++;
        if (polls > 400)
          fail("table access still pending after 400 polls");
      end while (status[0] || status[1]);
    endtask

    task table_command(input bit [31:0] command);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      int           tries;
      requests.push_back(make_packet(1'b1, 0, TBL_CMD, command));
      tries = 0;
      forever begin
        ring_batch(requests, responses);
        tries++;
        if (responses[0].status == STATUS_DONE)
          break;
        if (responses[0].status != STATUS_ERROR || tries > 8)
          fail($sformatf("TBL_CMD %0d: status %02h", command, responses[0].status));
        wait_table_idle();
      end
    endtask

    task table_write(input bit select, input bit [7:0] address, input bit [63:0] data);
      ring_packet_t requests[$];
      requests.push_back(make_packet(1'b1, 0, TBL_ADDR, {23'd0, select, address}));
      requests.push_back(make_packet(1'b1, 0, TBL_WDATA_LO, data[31:0]));
      requests.push_back(make_packet(1'b1, 0, TBL_WDATA_HI, data[63:32]));
      write_batch(requests);
      table_command(32'd2);
      wait_table_idle();
      model.table_write(select, address, data);
    endtask

    task table_read(input bit select, input bit [7:0] address, output bit [63:0] data);
      ring_packet_t requests[$];
      bit [31:0]    low;
      bit [31:0]    high;
      requests.push_back(make_packet(1'b1, 0, TBL_ADDR, {23'd0, select, address}));
      write_batch(requests);
      table_command(32'd1);
      wait_table_idle();
      read_register(0, TBL_RDATA_LO, low);
      read_register(0, TBL_RDATA_HI, high);
      data = {high, low};
    endtask

    task check_table(input bit select, input bit [7:0] address);
      bit [63:0] data;
      bit [63:0] expected;
      table_read(select, address, data);
      expected = model.table_read(select, address);
      if (data != expected)
        fail($sformatf("%s entry 0x%02h: 0x%016h, model 0x%016h", select ? "accumulator" : "bias table",
                       address, data, expected));
    endtask

    // =================================================================
    // Packet checking
    // =================================================================

    int packets_checked;
    int nonzero_words;

    function string word_place(int index);
      int lane;
      int band;
      int tap;
      lane = index / LANE_WORDS;
      band = (index % LANE_WORDS) / TAPS;
      tap  = index % TAPS;
      return $sformatf("word %0d (lane %0d band-channel %0d tap %0d)", index, lane, band, tap);
    endfunction

    task check_completed();
      stream_packet observed;
      trk_packet    expected;
      while (monitor.completed.size() != 0) begin
          observed = monitor.completed.pop_front();
          if (!model.next_packet(expected))
            fail("packet on the stream where the model expects none");
          model.packet_streamed();
          if (observed.words.size() != PACKET_WORDS)
            fail($sformatf("packet tag %0d has %0d words, expected %0d", expected.tag, observed.words.size(),
                           PACKET_WORDS));
          foreach (observed.words[i]) begin
            if (observed.words[i] !== expected.words[i])
              fail($sformatf("packet tag %0d %s: got tag %0d index %0d I %0d Q %0d, expected tag %0d index %0d I %0d Q %0d",
                             expected.tag, word_place(i),
                             observed.words[i][63:56], observed.words[i][55:48],
                             $signed(observed.words[i][47:24]), $signed(observed.words[i][23:0]),
                             expected.words[i][63:56], expected.words[i][55:48],
                             $signed(expected.words[i][47:24]), $signed(expected.words[i][23:0])));
            if (observed.words[i][47:0] != 0)
              nonzero_words++;
          end
          packets_checked++;
      end
    endtask

    task run_packet_checker();
      forever begin
        @(negedge vif.clk_core);
        check_completed();
      end
    endtask

    // Waits until the model has no packet left to stream
    task drain_packets(input int timeout_cycles = 40000);
      int waited;
      waited = 0;
      while (model.packets.size() != 0) begin
        if (model.packets[0].dropped) begin
          void'(model.packets.pop_front());
          continue;
        end
        @(negedge vif.clk_core);
        waited++;
        if (waited > timeout_cycles)
          fail($sformatf("packet tag %0d never streamed", model.packets[0].tag));
      end
    endtask

    // =================================================================
    // Resets
    // =================================================================

    // No word leaves while the stream's logic is in reset
    bit stream_quiet;

    task run_quiet_check();
      forever begin
        @(negedge vif.clk_core);
        if (stream_quiet && vif.dump_tvalid !== 1'b0)
          fail("dump_tvalid not low during core reset");
      end
    endtask

    // Stops the source and the checks that a core reset upsets
    task enter_core_reset();
      check_completed();
      source_on             = 1'b0;
      epochs_on             = 1'b0;
      monitor.checking      = 1'b0;
      monitor.valid_allowed = 1'b0;
      vif.rst_core_n        = 1'b0;
      model.core_reset();
      monitor.abandon();
      fork
        begin
          wait_core(20);
          stream_quiet = 1'b1;
        end
      join_none
    endtask

    task resume_after_core_reset();
      stream_quiet      = 1'b0;
      monitor.checking  = 1'b1;
      next_epoch_sample = NO_EPOCH;
      last_epoch_sample = -1;
      epochs_forwarded  = 0;
      source_on         = 1'b1;
    endtask

    // Restarts the source on the dividers' new phase
    task leave_core_reset();
      @(negedge vif.clk_core);
      vif.rst_core_n = 1'b1;
      wait_core(48);
      resume_after_core_reset();
      wait_core(16);
    endtask

    task power_up();
      vif.rst_core_n = 1'b0;
      vif.rst_ring_n = 1'b0;
      model.core_reset();
      model.ring_reset();
      wait_core(64);
      @(negedge vif.clk_ring);
      vif.rst_ring_n = 1'b1;
      leave_core_reset();
      host.idle(8);
      wait_table_idle();
      monitor.ready_mode    = READY_RANDOM;
      monitor.ready_percent = 80;
    endtask

    // Entries that the bias engine reads for these slot codes must be
    // written, because the SRAM starts random in gate-level runs
    task load_bias_table(input int slots[$], input bit [3:0] temp_bin);
      foreach (slots[i])
        table_write(1'b0, {4'(slots[i]), temp_bin}, 64'd0);
    endtask

    // Small biases that are never zero, so every lane's bias path shows in
    // the dumps. Code biases of one sample and carrier biases below 17
    // degrees keep the first epoch, which still uses the previous slot's
    // entry, close enough to stay locked.
    function bit [15:0] small_code_bias();
      return $urandom_range(1) ? 16'h0001 : 16'hFFFF;
    endfunction

    function bit [15:0] small_carrier_bias();
      bit [15:0] size;
      size = 16'($urandom_range(16'h0C00, 16'h0400));
      return $urandom_range(1) ? size : 16'd0 - size;
    endfunction

    task load_small_biases(input int slots[$], input bit [3:0] temp_bin);
      bit [63:0] entries[int];
      foreach (slots[i]) begin
        entries[slots[i]] = {small_carrier_bias(), small_code_bias(), small_carrier_bias(), small_code_bias()};
        table_write(1'b0, {4'(slots[i]), temp_bin}, entries[slots[i]]);
      end
      foreach (satellites[id])
        if (satellites[id] != null && entries.exists(satellites[id].slot)) begin
          satellites[id].l1_code_bias    = entries[satellites[id].slot][15:0];
          satellites[id].l1_carrier_bias = entries[satellites[id].slot][31:16];
          satellites[id].l2_carrier_bias = entries[satellites[id].slot][63:48];
        end
    endtask

    task set_loop_gains(input bit [15:0] even_lanes, input bit [15:0] odd_lanes);
      ring_packet_t requests[$];
      for (int lane = 0; lane < 8; lane++)
        requests.push_back(make_packet(1'b1, lane + 1, LANE_LOOP_GAINS, 32'((lane % 2 == 0) ? even_lanes : odd_lanes)));
      write_batch(requests);
    endtask

    // =================================================================
    // Satellites
    // =================================================================

    function satellite_signal add_satellite(int lane, int sat, int slot, int doppler_hz);
      satellite_signal signal;
      longint          word;
      word                      = longint'(doppler_hz) * 4294967296 / 132812500;
      signal                    = new(slot, 32'(word), 1.0);
      signal.code.register_bits = 25'($urandom_range(25'h1FFFFFE, 1));
      signal.code.chip_count    = 23'($urandom_range(PCODE_LENGTH - 200000, 0));
      signal.code.code_phase    = $urandom();
      signal.code.code_word     = CODE_RATE_NOMINAL + 32'($urandom_range(400)) - 32'd200;
      signal.on_l1              = 1'b1;
      signal.on_l2              = 1'b1;
      satellites[sat_id(lane, sat)]        = signal;
      source.satellites[sat_id(lane, sat)] = signal;
      return signal;
    endfunction

    function int lane_of(int id);
      return id / 2;
    endfunction

    function bit [7:0] sat_base(int id);
      return (id % 2 == 0) ? 8'h00 : 8'h10;
    endfunction

    // Configuration writes that start a satellite on its signal at the given sample
    function void start_config(int id, longint start_sample, ref ring_packet_t requests[$]);
      satellite_signal signal;
      pcode_state      state;
      longint          ahead;
      int              node;
      signal = satellites[id];
      node   = lane_of(id) + 1;
      ahead  = start_sample - samples_sent;
      state  = signal.receiver_state(ahead);
      signal.align_l1(ahead, CARRIER_OFFSET);
      signal.align_l2(ahead, CARRIER_OFFSET);
      requests.push_back(make_packet(1'b1, node, sat_base(id) | LANE_SLOT, 32'(signal.slot)));
      requests.push_back(make_packet(1'b1, node, sat_base(id) | LANE_PCODE_STATE, 32'(state.register_bits)));
      requests.push_back(make_packet(1'b1, node, sat_base(id) | LANE_CHIP_COUNT, 32'(state.chip_count)));
      requests.push_back(make_packet(1'b1, node, sat_base(id) | LANE_CODE_PHASE, state.code_phase));
      requests.push_back(make_packet(1'b1, node, sat_base(id) | LANE_CODE_RATE, state.code_word));
      requests.push_back(make_packet(1'b1, node, sat_base(id) | LANE_L1_DOPPLER, signal.doppler));
    endfunction

    // Issues commands in the middle of an epoch, at least the guard time
    // away from both boundaries. With configure set, each satellite is first
    // loaded with the code state and carrier phase of its signal at the
    // boundary where the command acts.
    task command_satellites(input int ids[$], input bit [2:0] bits, input bit configure = 1'b0);
      ring_packet_t requests[$];
      longint       boundary;
      longint       packets;
      real          needed_ns;
      wait_epoch();
      hold_epochs();
      wait_samples(samples_for_ns(COMMAND_GUARD_NS));
      packets   = ids.size() * (configure ? 7 : 1);
      needed_ns = real'(packets) * 8.0 * RING_PERIOD_NS + 600.0;
      boundary  = release_epochs(needed_ns + COMMAND_GUARD_NS);
      if (configure)
        foreach (ids[i])
          start_config(ids[i], boundary, requests);
      foreach (ids[i])
        if (ids[i] % 2 == 0)
          requests.push_back(make_packet(1'b1, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CTRL, 32'(bits)));
      foreach (ids[i])
        if (ids[i] % 2 == 1)
          requests.push_back(make_packet(1'b1, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CTRL, 32'(bits)));
      if (bits[1] && !configure)
        foreach (ids[i])
          satellites[ids[i]].align_l2(boundary - samples_sent, CARRIER_OFFSET);
      write_batch(requests);
      if (samples_sent + samples_for_ns(COMMAND_GUARD_NS) > boundary)
        fail("commands finished inside the guard time before the boundary");
    endtask

    // Commands in the epoch under way, once the guard time after its
    // boundary has passed, for sequences that cannot spare an epoch
    task command_in_epoch(input int ids[$], input bit [2:0] bits, input bit configure = 1'b0);
      ring_packet_t requests[$];
      longint       boundary;
      real          needed_ns;
      hold_epochs();
      while (samples_sent < last_epoch_sample + samples_for_ns(COMMAND_GUARD_NS))
        @(negedge vif.clk_core);
      needed_ns = real'(ids.size() * (configure ? 7 : 1)) * 8.0 * RING_PERIOD_NS + 600.0;
      boundary  = release_epochs(needed_ns + COMMAND_GUARD_NS);
      if (configure)
        foreach (ids[i])
          start_config(ids[i], boundary, requests);
      foreach (ids[i])
        requests.push_back(make_packet(1'b1, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CTRL, 32'(bits)));
      if (bits[1] && !configure)
        foreach (ids[i])
          satellites[ids[i]].align_l2(boundary - samples_sent, CARRIER_OFFSET);
      write_batch(requests);
      if (samples_sent + samples_for_ns(COMMAND_GUARD_NS) > boundary)
        fail("commands finished inside the guard time before the boundary");
    endtask

    // =================================================================
    // A command close to its boundary
    // =================================================================

    // Time from handing the ring server a job at a rising clk_ring edge to
    // the ring edge at which lane k takes the packet's status byte. The
    // host drives byte 0 at the second falling edge, so ring_in takes it
    // 20 ns after the job, and the status byte six ring cycles later. The
    // top node and then the lanes in the ring's order (interface
    // specification, section 7.1) each register the bytes through.
    function real status_edge_ns(int lane);
      int order[8];
      order = '{7, 6, 5, 4, 0, 1, 2, 3};
      foreach (order[i])
        if (order[i] == lane)
          return 20.0 + 6.0 * RING_PERIOD_NS + real'(i + 1) * RING_PERIOD_NS;
      fail($sformatf("no lane %0d on the ring", lane));
      return 0.0;
    endfunction

    // A START_L1 for a stopped satellite, sent so that lane k takes its
    // status byte 10 to 21 core cycles before cycle 0 of the boundary. By
    // the specification, section 6.1, command_valid then comes 2 to 4 core
    // cycles after that ring edge, at least four core cycles before cycle
    // 0, so the command acts at this boundary, once. From the pins the
    // order is free inside 2 us of the strobe (interface specification,
    // section 10.3), so the outcome is judged by STATUS and not by the
    // model, which is not told of the command: the run must end at this
    // boundary, and no packet with the satellite's words is checked.
    // A command taken again after the boundary would show as START_L1
    // still armed on a running L1.
    task start_at_boundary_edge(input int id);
      ring_job   job;
      longint    boundary;
      real       drive_ns;
      real       cycle0_ns;
      real       latest_ns;
      real       edge_ns;
      real       cycle_ns;
      bit [31:0] value;
      int        lane;
      lane = lane_of(id);

      // the core clock's period as simulated, rounded to the time precision
      @(negedge vif.clk_core);
      cycle_ns = $realtime;
      @(negedge vif.clk_core);
      cycle_ns = $realtime - cycle_ns;
      wait_epoch();
      hold_epochs();
      wait_samples(samples_for_ns(COMMAND_GUARD_NS));
      boundary = release_epochs(500.0);

      // Sample 0 comes 30 samples after the one driven now. The lane's
      // port register holds it from the fourth core edge after the pins
      // (specification, section 3.1), 3.5 core cycles after the bench
      // drives it on a falling edge.
      wait (samples_sent == boundary - 29);
      drive_ns  = $realtime + 30.0 * 8.0 * cycle_ns;
      cycle0_ns = drive_ns + 3.5 * cycle_ns;
      latest_ns = cycle0_ns - 10.0 * cycle_ns - status_edge_ns(lane);
      @(posedge vif.clk_ring);
      while ($realtime + RING_PERIOD_NS <= latest_ns)
        @(posedge vif.clk_ring);
      if ($realtime > latest_ns)
        fail("the command near the boundary could not be placed");
      edge_ns = $realtime + status_edge_ns(lane);
      job     = new();
      job.requests.push_back(make_packet(1'b1, lane + 1, sat_base(id) | LANE_CTRL, 32'(CMD_START_L1)));
      ring_jobs.push_back(job);

      wait_epoch();
      if (last_epoch_sample != boundary || $realtime > drive_ns + 0.001 || $realtime < drive_ns - 0.001)
        fail($sformatf("sample 0 of the boundary came at %0.3f ns, sample %0d; planned %0.3f ns, sample %0d",
                       $realtime, last_epoch_sample, drive_ns, boundary));
      hold_epochs();
      while (!job.done)
        @(negedge vif.clk_ring);
      if (!job.complete || job.responses[0].status != STATUS_DONE)
        fail($sformatf("%s near the boundary: status %02h", describe(job.requests[0]),
                       job.complete ? job.responses[0].status : 8'hFF));

      wait_samples(APPLY_SAMPLE + 40);
      read_register(lane + 1, sat_base(id) | LANE_STATUS, value);
      if (verbose)
        $display("satellite %0d STATUS 0x%02h after a START_L1 whose status byte lane %0d took %0.1f core cycles before cycle 0",
                 id, value[7:0], lane, (cycle0_ns - edge_ns) / cycle_ns);
      if (value[0] && value[4])
        fail($sformatf("lane %0d satellite %0d: START_L1 acted at the boundary and is armed again, STATUS 0x%02h",
                       lane, id % 2, value[7:0]));
      if (!value[0] || value[4])
        fail($sformatf("lane %0d satellite %0d: START_L1 taken before the boundary did not act there, STATUS 0x%02h",
                       lane, id % 2, value[7:0]));
    endtask

    // Reads every satellite's STATUS and words in the middle of an epoch
    task check_lane_status(input int ids[$]);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [31:0]    expected;
      wait_epoch();
      hold_epochs();
      wait_samples(APPLY_SAMPLE + 40);
      foreach (ids[i]) begin
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_STATUS));
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_L1_WORD));
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_L2_WORD));
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CODE_WORD));
      end
      ring_batch(requests, responses);
      foreach (responses[i]) begin
        expected = model.read_register(requests[i].node, requests[i].address);
        if (responses[i].status != STATUS_DONE || responses[i].data != expected)
          fail($sformatf("%s: status %02h data 0x%08h, model 0x%08h", describe(requests[i]),
                         responses[i].status, responses[i].data, expected));
      end
      void'(release_epochs(200.0));
    endtask

    // Every satellite's STATUS in consecutive epochs. A lock count that
    // wraps instead of holding at 3 drops the lock in every third epoch,
    // so three reads in a row find it.
    task check_lock_epochs(input int ids[$], input int epochs);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [31:0]    expected;
      foreach (ids[i])
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_STATUS));
      repeat (epochs) begin
        wait_epoch();
        hold_epochs();
        wait_samples(APPLY_SAMPLE + 40);
        ring_batch(requests, responses);
        foreach (responses[i]) begin
          expected = model.read_register(requests[i].node, requests[i].address);
          if (verbose)
            $display("satellite %0d STATUS 0x%02h, model 0x%02h", ids[i], responses[i].data[7:0], expected[7:0]);
          if (responses[i].status != STATUS_DONE || responses[i].data != expected)
            fail($sformatf("%s: status %02h data 0x%08h, model 0x%08h", describe(requests[i]),
                           responses[i].status, responses[i].data, expected));
        end
        void'(release_epochs(200.0));
      end
    endtask

    function bit all_locked(int ids[$], int band);
      foreach (ids[i])
        if (!model.lanes[lane_of(ids[i])].locked(2 * (ids[i] % 2) + band))
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_lock(input int ids[$], input int band, input int max_epochs);
      int epochs;
      epochs = 0;
      while (!all_locked(ids, band)) begin
        wait_epoch();
        epochs++;
        if (verbose)
          foreach (ids[i])
            $display("epoch %0d satellite %0d L%0d prompt I %0d Q %0d early I %0d late I %0d packets %0d", epochs, ids[i],
                     band + 1, model.lanes[lane_of(ids[i])].dump_i(2 * (ids[i] % 2) + band, PROMPT),
                     model.lanes[lane_of(ids[i])].dump_q(2 * (ids[i] % 2) + band, PROMPT),
                     model.lanes[lane_of(ids[i])].dump_i(2 * (ids[i] % 2) + band, PROMPT - 1),
                     model.lanes[lane_of(ids[i])].dump_i(2 * (ids[i] % 2) + band, PROMPT + 1), packets_checked);
        if (epochs > max_epochs)
          fail($sformatf("satellites not locked on L%0d after %0d epochs", band + 1, max_epochs));
      end
    endtask

    // An L2 start meets a boundary where L1 has just lost lock now and
    // then, so refused satellites are started again
    task start_l2(input int ids[$], input int rounds);
      int waiting[$];
      waiting = ids;
      for (int round = 0; round < rounds && waiting.size() != 0; round++) begin
        command_satellites(waiting, CMD_START_L2);
        wait_epoch();
        waiting.delete();
        foreach (ids[i])
          if (!model.lanes[lane_of(ids[i])].running(2 * (ids[i] % 2) + 1))
            waiting.push_back(ids[i]);
      end
      if (waiting.size() != 0)
        fail($sformatf("%0d satellites still refused L2 after %0d starts", waiting.size(), rounds));
    endtask


    // The loop engine stages the new L1 word within 40 clk_half cycles of
    // the boundary, and the lane applies it at APPLY_SAMPLE. A read whose
    // status copy falls between the two must still return the old word.
    task check_word_before_apply(input int id);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [31:0]    expected;
      wait_epoch();
      hold_epochs();
      wait_samples(WORD_READ_SAMPLE);
      requests.push_back(make_packet(1'b0, lane_of(id) + 1, sat_base(id) | LANE_L1_WORD));
      expected = model.read_register(requests[0].node, requests[0].address);
      ring_batch(requests, responses);
      if (responses[0].status != STATUS_DONE || responses[0].data != expected)
        fail($sformatf("%s before APPLY_SAMPLE: status %02h data 0x%08h, model 0x%08h", describe(requests[0]),
                       responses[0].status, responses[0].data, expected));
      if (verbose)
        $display("L1 word of satellite %0d before APPLY_SAMPLE 0x%08h, after 0x%08h", id, expected,
                 model.read_register(requests[0].node, requests[0].address));
      void'(release_epochs(200.0));
    endtask

    // An epoch that ends on sample APPLY_SAMPLE leaves the staged words
    // unused, and the boundary sample must not load them. The stream pauses
    // within that epoch so that the next strobe keeps the minimum interval
    // in time, and again after the boundary sample so that every word can
    // be read before the next APPLY_SAMPLE.
    task check_epoch_on_apply_sample(input int ids[$]);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [31:0]    expected;
      longint       boundary;

      wait_epoch();
      hold_epochs();
      boundary = last_epoch_sample + APPLY_SAMPLE;
      wait_samples(APPLY_SAMPLE - 8);
      source_on = 1'b0;
      wait_core(4 * MIN_EPOCH_QTR);
      if (samples_sent >= boundary)
        fail($sformatf("stream paused at sample %0d, after the short boundary %0d", samples_sent, boundary));

      next_epoch_sample = boundary;
      source_on         = 1'b1;
      wait_epoch();
      source_on = 1'b0;
      hold_epochs();
      if (last_epoch_sample != boundary)
        fail($sformatf("short epoch tagged sample %0d, expected %0d", last_epoch_sample, boundary));

      wait_core(100);
      foreach (ids[i]) begin
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_L1_WORD));
        requests.push_back(make_packet(1'b0, lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_L2_WORD));
      end
      ring_batch(requests, responses);
      foreach (responses[i]) begin
        expected = model.read_register(requests[i].node, requests[i].address);
        if (responses[i].status != STATUS_DONE || responses[i].data != expected)
          fail($sformatf("%s after a boundary on APPLY_SAMPLE: status %02h data 0x%08h, model 0x%08h",
                         describe(requests[i]), responses[i].status, responses[i].data, expected));
      end
      source_on = 1'b1;
      void'(release_epochs(200.0));
    endtask

    // Accumulator read command, sent alone
    task start_accumulator_read(input bit [7:0] address);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      requests.push_back(make_packet(1'b1, 0, TBL_ADDR, {23'd0, 1'b1, address}));
      requests.push_back(make_packet(1'b1, 0, TBL_CMD, 32'd1));
      ring_batch(requests, responses);
      foreach (responses[i])
        if (responses[i].status != STATUS_DONE)
          fail($sformatf("%s: status %02h", describe(requests[i]), responses[i].status));
    endtask

    // Accumulator entries against the model. Each batch reads one entry
    // and starts the read of the next. An access still pending at the
    // status read is waited out and the entry read again, because the
    // writes behind it may or may not have been taken.
    task check_accumulators(input bit [7:0] addresses[$]);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [63:0]    data;
      bit [63:0]    expected;
      bit           next;
      int           polls;
      int           k;
      start_accumulator_read(addresses[0]);
      polls = 0;
      k     = 0;
      while (k < addresses.size()) begin
        next = (k + 1 < addresses.size());
        requests.delete();
        requests.push_back(make_packet(1'b0, 0, TBL_STATUS));
        requests.push_back(make_packet(1'b0, 0, TBL_RDATA_LO));
        requests.push_back(make_packet(1'b0, 0, TBL_RDATA_HI));
        if (next) begin
          requests.push_back(make_packet(1'b1, 0, TBL_ADDR, {23'd0, 1'b1, addresses[k + 1]}));
          requests.push_back(make_packet(1'b1, 0, TBL_CMD, 32'd1));
        end
        ring_batch(requests, responses);
        if (responses[0].status != STATUS_DONE)
          fail($sformatf("TBL_STATUS: status %02h", responses[0].status));
        if (responses[0].data[0]) begin
          polls++;
          if (polls > 400)
            fail("table access still pending after 400 polls");
          wait_table_idle();
          start_accumulator_read(addresses[k]);
          continue;
        end
        foreach (responses[i])
          if (responses[i].status != STATUS_DONE)
            fail($sformatf("%s: status %02h", describe(requests[i]), responses[i].status));
        model.write_register(0, TBL_ADDR, {23'd0, 1'b1, addresses[k]});
        model.write_register(0, TBL_CMD, 32'd1);
        data     = {responses[2].data, responses[1].data};
        expected = model.table_read(1'b1, addresses[k]);
        if (verbose)
          $display("accumulator entry 0x%02h 0x%016h, %0d polls so far", addresses[k], data, polls);
        if (data != expected)
          fail($sformatf("accumulator entry 0x%02h: 0x%016h, model 0x%016h", addresses[k], data, expected));
        k++;
      end
    endtask

    // Prompt magnitude of a band-channel in the model's last dump
    function int prompt_magnitude(int id, int band);
      int b;
      int value;
      b     = 2 * (id % 2) + band;
      value = model.lanes[lane_of(id)].dump_i(b, PROMPT);
      return (value < 0) ? -value : value;
    endfunction

    // Every satellite's STATUS right after a command, before its boundary
    task check_status_now(input int ids[$]);
      host.idle(16);
      foreach (ids[i])
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_STATUS);
    endtask

    // EPOCH_SAMPLES of every lane in the middle of the next epoch. After a
    // core reset the first value counts every strobe since the reset.
    task check_epoch_samples();
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [31:0]    expected;
      wait_epoch();
      hold_epochs();
      wait_samples(40);
      for (int lane = 0; lane < 8; lane++)
        requests.push_back(make_packet(1'b0, lane + 1, LANE_EPOCH_SAMPLES));
      ring_batch(requests, responses);
      foreach (responses[i]) begin
        expected = model.read_register(requests[i].node, requests[i].address);
        if (responses[i].status != STATUS_DONE || responses[i].data != expected)
          fail($sformatf("%s: status %02h data 0x%08h, model 0x%08h", describe(requests[i]),
                         responses[i].status, responses[i].data, expected));
      end
      void'(release_epochs(200.0));
    endtask

    // The sample port moves one core cycle later between two strobes. That
    // gap is nine cycles, and the strobes that follow meet clk_half in the
    // other phase.
    task delay_sample_port();
      if (vif.sample_late)
        fail("sample port delayed twice");
      while (vif.sample_strobe !== 1'b1)
        @(negedge vif.clk_core);
      wait_core(3);
      vif.sample_late = 1'b1;
    endtask

    // Count marks of the P-code generators. Besides the sequence end, a
    // count loaded above the sequence passes PCODE_LENGTH + 2^b for each
    // bit b that is 0 in PCODE_LENGTH - 1, where a restart compare that
    // misses bit b would restart the generator too early. Satellite id
    // takes zero bit number id modulo their count, from the lowest.
    function bit [22:0] mark_above_sequence(int id);
      bit [22:0] last;
      int        zero_bits[$];
      last = PCODE_LENGTH - 23'd1;
      for (int b = 0; b < 23; b++)
        if (!last[b])
          zero_bits.push_back(b);
      return PCODE_LENGTH + (23'd1 << zero_bits[id % zero_bits.size()]);
    endfunction

    // Fails unless every satellite's generator in the model has passed the
    // mark that the satellite's restart_chips count toward. The lane starts
    // a chip or so later than restart_chips before the mark.
    task check_marks_passed(input int ids[$]);
      foreach (ids[i]) begin
        int count;
        int mark;
        count = model.lanes[lane_of(ids[i])].pcode_count[ids[i] % 2];
        mark  = int'(satellites[ids[i]].mark_count);
        if (count < mark && count >= mark - satellites[ids[i]].restart_chips - 16)
          fail($sformatf("satellite %0d chip count %0d has not passed %0d", ids[i], count, mark));
      end
    endtask

    // =================================================================
    // Known prompt
    // =================================================================

    // One noise-free signal at slot 7 with no Doppler keeps its carrier
    // phase, so every sample mixes to the same value and the prompt sums of
    // an epoch are known before the start. Its carrier is turned so that
    // prompt I is negative and Q a third of it. That error moves the NCOs
    // forward by a few LSB only, and they stay on table entry 0.
    // LOCK_MIN is |IP| of a whole epoch, so L1 locks exactly at it, and an
    // L2 epoch that misses one sample of signal falls just below it. One
    // satellite of every lane tracks the signal, so every channel must be
    // stopped before.
    task check_known_prompt();
      satellite_signal probe;
      int              ids[$];
      int              level_i;
      int              level_q;
      int              mixed_i;
      int              mixed_q;
      int              prompt_i;
      real             angle;
      bit [3:0]        temp_bin;
      bit              valid;
      ring_packet_t    requests[$];

      probe                    = new(7, 32'd0, 3.0);
      probe.carrier_turn       = 32'h9000_0000;
      probe.on_l1              = 1'b1;
      probe.on_l2              = 1'b1;
      probe.code.register_bits = 25'($urandom_range(25'h1FFFFFE, 1));
      probe.code.chip_count    = 23'($urandom_range(PCODE_LENGTH - 200000, 0));
      probe.code.code_phase    = $urandom();
      probe.code.code_word     = CODE_RATE_NOMINAL;
      foreach (source.satellites[id])
        source.satellites[id] = null;
      source.satellites[0] = probe;
      source.noise_sigma   = 0.0;
      for (int lane = 0; lane < 8; lane++) begin
        ids.push_back(sat_id(lane, lane % 2));
        satellites[sat_id(lane, lane % 2)] = probe;
      end

      // Prompt sums of one epoch
      angle   = TWO_PI * real'(CARRIER_OFFSET + probe.carrier_turn) / PHASE_UNIT;
      level_i = quantize4(probe.amplitude * $cos(angle));
      level_q = quantize4(probe.amplitude * $sin(angle));
      trk_model_pkg::mix(4'(level_i), 4'(level_q), 0, mixed_i, mixed_q);
      prompt_i = EPOCH_SAMPLES_MIN * mixed_i;
      if (mixed_i >= 2 * mixed_q || mixed_q >= 0)
        fail($sformatf("known prompt mixes to I %0d Q %0d", mixed_i, mixed_q));

      temp_bin = model.temp_bin;
      load_bias_table('{7}, temp_bin);
      for (int lane = 0; lane < 8; lane++) begin
        requests.push_back(make_packet(1'b1, lane + 1, LANE_LOCK_MIN, 32'(-prompt_i)));
        requests.push_back(make_packet(1'b1, lane + 1, LANE_LOCK_EPOCHS, 32'd0));
      end
      write_batch(requests);

      // No lock at the start, lock after the first whole epoch
      command_in_epoch(ids, CMD_START_L1, 1'b1);
      check_lock_epochs(ids, 1);
      check_lock_epochs(ids, 1);
      foreach (ids[i])
        if (model.lanes[lane_of(ids[i])].dump_i(2 * (ids[i] % 2), PROMPT) != prompt_i)
          fail($sformatf("satellite %0d prompt I %0d, expected %0d", ids[i],
                         model.lanes[lane_of(ids[i])].dump_i(2 * (ids[i] % 2), PROMPT), prompt_i));
      if (!all_locked(ids, 0))
        fail("L1 not locked at a prompt equal to LOCK_MIN");

      // L2 from the next boundary and valid estimates two updates later
      command_in_epoch(ids, CMD_START_L2);
      wait_epochs(3);
      foreach (ids[i]) begin
        void'(estimate_of(ids[i], valid));
        if (!valid)
          fail($sformatf("satellite %0d gave no valid estimate on the known prompt", ids[i]));
      end

      // One sample without L2 signal loses the L2 lock alone
      probe.on_l2 = 1'b0;
      wait_samples(1);
      probe.on_l2 = 1'b1;
      check_lock_epochs(ids, 1);
      foreach (ids[i])
        if (!model.lanes[lane_of(ids[i])].locked(2 * (ids[i] % 2))
            || model.lanes[lane_of(ids[i])].locked(2 * (ids[i] % 2) + 1))
          fail($sformatf("satellite %0d locks after the L2 epoch one sample short", ids[i]));

      // No lock left after STOP, and only the valid estimates added. The
      // stop update adds nothing, so the entry is read without waiting.
      command_in_epoch(ids, CMD_STOP);
      check_lock_epochs(ids, 1);
      hold_epochs();
      check_accumulators('{{4'd7, temp_bin}});
    endtask

    // =================================================================
    // Test: workload
    // =================================================================

    // Flips PCODE_STATE bit 24 between a START_L1 and its boundary. The start
    // must fill the chip history from the value captured with the command.
    task flip_start_chip(input int ids[$], input bit restore);
      ring_packet_t requests[$];
      foreach (ids[i]) begin
        int        node;
        bit [31:0] state;
        node  = lane_of(ids[i]) + 1;
        state = model.read_register(node, sat_base(ids[i]) | LANE_PCODE_STATE);
        requests.push_back(make_packet(1'b1, node, sat_base(ids[i]) | LANE_PCODE_STATE, state ^ 32'h0100_0000));
      end
      write_batch(requests);
      if (!restore && samples_sent + 8 > next_epoch_sample)
        fail("PCODE_STATE flips finished after the start boundary");
    endtask

    task test_workload();
      int        ids[$];
      int        slots[$];
      bit [7:0]  entries[$];
      bit [31:0] samples;
      real       worst;
      real       ratio;
      int        lengths;
      int        flipped[$];

      // Code words of floor((2^32 - 1) / N) with edge starts, so that a
      // code NCO that adds a wrong word moves a chip edge within N samples
      for (int lane = 0; lane < 8; lane++)
        for (int sat = 0; sat < 2; sat++) begin
          int              slot;
          satellite_signal signal;
          slot                  = (2 * lane + sat) % 14;
          signal                = add_satellite(lane, sat, slot, $urandom_range(8000) - 4000);
          signal.code.code_word = 32'(64'hFFFF_FFFF / (25 + (2 * lane + sat) % 3));
          signal.code_edge      = 1'b1;
          // Every generator passes a count mark about five epochs after the
          // start, satellite A the sequence end and satellite B a mark above
          // it
          signal.restart_chips  = 100;
          if (sat == 1)
            signal.mark_count = mark_above_sequence(sat_id(lane, sat));
          ids.push_back(sat_id(lane, sat));
        end
      for (int slot = 0; slot < 14; slot++)
        slots.push_back(slot);

      power_up();
      load_small_biases(slots, 4'd0);
      // Sixteen signals in a short epoch leave a noisy prompt, so lock is
      // taken from one epoch with a lower threshold. LOCK_EPOCHS is 0, which
      // counts as 1, so a lock bit set at a count of 0 shows in STATUS.
      for (int lane = 0; lane < 8; lane++) begin
        write_register(lane + 1, LANE_LOCK_MIN, 32'd400);
        write_register(lane + 1, LANE_LOCK_EPOCHS, 32'd0);
      end
      set_loop_gains(GAINS_SHORT_A, GAINS_SHORT_B);
      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;

      command_satellites(ids, CMD_START_L1, 1'b1);
      for (int lane = 0; lane < 8; lane++)
        flipped.push_back(sat_id(lane, lane % 2));
      flip_start_chip(flipped, 1'b0);
      wait_epochs(2);
      flip_start_chip(flipped, 1'b1);
      check_lane_status(ids);
      start_l2(ids, 8);
      delay_sample_port();
      check_lane_status(ids);
      check_word_before_apply(sat_id(0, 0));
      check_word_before_apply(sat_id(0, 1));
      wait_epochs(2);

      // Throughput from every lane's own sample count
      wait_samples(APPLY_SAMPLE + 40);
      lengths = epoch_lengths_samples.size();
      worst   = 0.0;
      for (int lane = 0; lane < 8; lane++) begin
        read_register(lane + 1, LANE_EPOCH_SAMPLES, samples);
        if (samples != 32'(epoch_lengths_samples[lengths - 1]))
          fail($sformatf("lane %0d EPOCH_SAMPLES %0d, the epoch had %0d samples", lane, samples,
                         epoch_lengths_samples[lengths - 1]));
        if (samples == 0)
          fail($sformatf("lane %0d correlated no samples", lane));
        ratio = real'(epoch_lengths_cycles[lengths - 1]) / real'(samples);
        if (ratio > worst)
          worst = ratio;
      end

      check_epoch_on_apply_sample(ids);
      wait_epochs(1);
      check_marks_passed(ids);
      epochs_on = 1'b0;
      drain_packets();
      check_register(0, TOP_OVERRUN);
      check_value(0, TOP_EPOCH_IGNORED, 32'd0);
      check_value(0, TOP_DIV_MISMATCH, 32'd0);
      if (nonzero_words < PACKET_WORDS)
        fail($sformatf("only %0d dump words carried a correlation", nonzero_words));

      // Estimates of every lane reach the accumulator only where valid.
      // The entries are read once the last reports have been added.
      while (samples_sent < last_epoch_sample + EPOCH_SAMPLES_MIN - 30)
        @(negedge vif.clk_core);
      foreach (slots[i])
        entries.push_back({4'(slots[i]), 4'd0});
      check_accumulators(entries);
      $display("FIGURE core_cycles_per_sample %0.3f", worst);
    endtask

    // =================================================================
    // Test: dividers
    // =================================================================

    int         phase_errors;
    bit         phase_watch;
    logic [1:0] last_div_phase;

    // div_phase counts up by one every core cycle outside reset
    task run_phase_watch();
      forever begin
        @(negedge vif.clk_core);
        if (phase_watch && vif.rst_core_n) begin
          if (vif.div_phase !== 2'(last_div_phase + 1))
            phase_errors++;
        end
        last_div_phase = vif.div_phase;
      end
    endtask

    task test_dividers();
      int ids[$];
      int latency[$];
      int slots[$];

      // The restart from the kept configuration passes a count mark in its
      // second epoch, the sequence end in odd lanes (satellite B) and a mark
      // above it in even lanes (satellite A)
      for (int lane = 0; lane < 8; lane++) begin
        satellite_signal signal;
        signal               = add_satellite(lane, lane % 2, lane + 3, 1000 * lane - 3000);
        signal.restart_chips = 20;
        if (lane % 2 == 0)
          signal.mark_count = mark_above_sequence(sat_id(lane, 0));
        ids.push_back(sat_id(lane, lane % 2));
        slots.push_back(lane + 3);
      end
      slots.push_back(0);
      power_up();
      load_bias_table(slots, 4'd0);

      // Lock after two epochs, seen in the third read
      begin
        ring_packet_t requests[$];
        for (int lane = 0; lane < 8; lane++)
          requests.push_back(make_packet(1'b1, lane + 1, LANE_LOCK_EPOCHS, 32'd2));
        write_batch(requests);
      end
      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;
      command_satellites(ids, CMD_START_L1, 1'b1);
      check_lock_epochs(ids, 3);

      for (int round = 0; round < 5; round++) begin
        int held;
        int count;
        bit [31:0] value;

        // Reset asserted at a random point of the divider count
        wait_core($urandom_range(11, 3));
        #($urandom_range(900) * 0.001);
        phase_watch = 1'b0;
        enter_core_reset();
        held = $urandom_range(40, 6);
        wait_core(16);
        for (int i = 0; i < held; i++) begin
          @(negedge vif.clk_core);
          if (vif.div_phase !== 2'd0)
            fail($sformatf("div_phase %0d during core reset", vif.div_phase));
        end

        // Round 0 reads lane 0's STATUS across the release
        if (round == 0) begin
          status_reads_done = 1'b0;
          fork
            begin
              cut_status_reads(10);
              status_reads_done = 1'b1;
            end
          join_none
          host.idle(10);
        end

        @(negedge vif.clk_core);
        vif.rst_core_n = 1'b1;
        count          = 0;
        while (vif.div_phase === 2'd0) begin
          @(negedge vif.clk_core);
          count++;
          if (count > 64)
            fail("div_phase stays 0 after core reset");
        end
        if (vif.div_phase !== 2'd1)
          fail($sformatf("divider left clear at phase %0d", vif.div_phase));
        latency.push_back(count);
        if (count != latency[0])
          fail($sformatf("dividers left clear %0d cycles after the reset pin, %0d the first time", count, latency[0]));
        phase_watch = 1'b1;

        wait_core(32);
        resume_after_core_reset();

        // In round 1 the first epoch follows the reset at once, so lane 0
        // reports before the accumulator clear sweep ends and its two
        // satellite words wait in the report queue
        if (round == 1) begin
          epochs_on         = 1'b1;
          next_epoch_sample = samples_sent + 1;
        end
        wait (status_reads_done);
        host.idle(40);
        check_value(0, TOP_DIV_MISMATCH, 32'd0);
        read_register(0, TOP_STATUS, value);
        if (value[4])
          fail("DIV_MISMATCH flag in STATUS after core reset");

        // Channels restart from the kept configuration, and the dumps
        // that follow pass through every lane's report link
        epochs_on = 1'b1;
        if (round != 1)
          next_epoch_sample = samples_sent + 16;
        if (round == 4) begin
          command_satellites(ids, CMD_START_L1);
          wait_epochs(3);
          check_marks_passed(ids);
        end
        else begin
          check_epoch_samples();
          wait_epochs(1);
        end
        if (phase_errors != 0)
          fail($sformatf("div_phase skipped a count %0d times", phase_errors));
      end

      epochs_on = 1'b0;
      drain_packets();
      check_value(0, TOP_DIV_MISMATCH, 32'd0);
      if (nonzero_words == 0)
        fail("no dump carried a correlation after the resets");
    endtask

    // =================================================================
    // Reset releases
    // =================================================================

    bit status_reads_done;

    // Three-byte reads of lane 0's STATUS, one every fourth ring cycle, so
    // that one passes the node in every stretch of four cycles after a core
    // reset. A read takes its value and status as the first data byte
    // passes, so a cut read still carries that byte. Busy reads carry 0, and
    // so does the first copy after the reset of a stopped satellite, while a
    // copy left from before the reset would carry the running flags.
    task cut_status_reads(input int reads);
      bit [7:0] cut_read[$];
      bit [7:0] expected[$];
      int       waited;
      cut_read    = '{{OP_READ, 2'b00, 4'd1}, LANE_STATUS, 8'h00};
      expected    = cut_read;
      expected[2] = 8'(model.read_register(1, LANE_STATUS));
      host.odd_bursts.delete();
      repeat (reads)
        host.send_bytes(cut_read);
      waited = 0;
      while (host.odd_bursts.size() < reads && waited < RETURN_TIMEOUT) begin
        host.idle(1);
        waited++;
      end
      if (host.odd_bursts.size() != reads)
        fail($sformatf("%0d of %0d cut STATUS reads came back", host.odd_bursts.size(), reads));
      foreach (host.odd_bursts[k])
        if (host.odd_bursts[k].bytes != expected)
          fail($sformatf("cut STATUS read %0d of lane 0 across core reset came back as %p, expected %p", k,
                         host.odd_bursts[k].bytes, expected));
    endtask

    // Holds epoch_strobe high from the reset pin's release through the
    // clk_qtr edge R + 16, the last before the logic leaves reset at R + 17.
    // div_phase reads 3 for the fourth time after the clear right after it.
    task epoch_strobe_through_reset();
      int phase_threes;
      vif.epoch_strobe <= 1'b1;
      phase_threes = 0;
      while (phase_threes < 4) begin
        @(negedge vif.clk_core);
        if (vif.div_phase === PHASE_AFTER_QTR)
          phase_threes++;
      end
      vif.epoch_strobe <= 1'b0;
    endtask

    // A short ring reset, then a read of lane 7's LANE_ID whose first byte
    // reaches the top node in its first cycle out of reset. The top node
    // leaves reset on the third ring edge after rst_ring_n rises (two-flop
    // synchronizer and distribution register) and lane 7 one edge later,
    // so both had an idle input in their last reset cycle and must pass and
    // serve the read.
    task ring_reset_first_packet();
      ring_packet_t answer;
      bit           arrived;
      @(negedge vif.clk_ring);
      vif.rst_ring_n = 1'b0;
      model.ring_reset();
      host.idle(6);
      #(0.7);
      vif.rst_ring_n = 1'b1;
      host.idle(2);
      host.send(make_packet(1'b0, 8, LANE_ID));
      host.receive(answer, arrived);
      if (!arrived)
        fail("read sent into the first ring cycle after a ring reset was dropped");
      if (answer.node != 8 || answer.address != LANE_ID || answer.status != STATUS_DONE || answer.data != 32'd7)
        fail($sformatf("read sent into the first ring cycle after a ring reset came back as %s status %02h data 0x%08h",
                       describe(answer), answer.status, answer.data));
    endtask

    // The table data registers hold what was written while the other one
    // is written and while both are read, each twice in a row
    task check_table_data_registers();
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      bit [31:0]    expected;
      requests.push_back(make_packet(1'b1, 0, TBL_WDATA_HI, 32'h5A0F_C3E1));
      requests.push_back(make_packet(1'b1, 0, TBL_WDATA_LO, 32'hA5F0_3C1E));
      write_batch(requests);
      requests.delete();
      repeat (2) begin
        requests.push_back(make_packet(1'b0, 0, TBL_WDATA_HI));
        requests.push_back(make_packet(1'b0, 0, TBL_WDATA_LO));
      end
      ring_batch(requests, responses);
      foreach (responses[i]) begin
        expected = model.read_register(0, requests[i].address);
        if (responses[i].status != STATUS_DONE || responses[i].data != expected)
          fail($sformatf("%s: status %02h data 0x%08h, model 0x%08h", describe(requests[i]), responses[i].status,
                         responses[i].data, expected));
      end
    endtask

    // Entries one temperature bin bit away from {slot 5, temp_bin} are
    // written after the accumulator was cleared, so the entry itself must
    // still read 0 if each address bit selects its own entry.
    task check_accumulator_bins(input bit [3:0] temp_bin);
      for (int b = 0; b < 4; b++)
        table_write(1'b1, {4'd5, temp_bin ^ 4'(1 << b)}, {32'hACC0_0000 + 32'(b), 32'h0000_0101 << b});
      check_table(1'b1, {4'd5, temp_bin});
    endtask

    // =================================================================
    // Test: core reset
    // =================================================================

    // A START_L1 sent as a core reset begins is taken as soon as the ring
    // node sees the core leave reset, and acts at the sixth sample after the
    // first accepted one. Its loop update comes about 63 core cycles after
    // the reset ends, while an update started by a dump request left over
    // from the reset would still run (32 clk_half cycles). One sample
    // earlier, such an extra update reaches satellite B after the boundary
    // and does the same work. One sample later, the update follows it.
    task start_after_core_reset(input int id, input int ids[$]);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      int           count;
      enter_core_reset();
      requests.push_back(make_packet(1'b1, lane_of(id) + 1, sat_base(id) | LANE_CTRL, 32'(CMD_START_L1)));
      model.write_register(lane_of(id) + 1, sat_base(id) | LANE_CTRL, 32'(CMD_START_L1));
      fork
        ring_batch(requests, responses);
        begin
          wait_core(40);
          @(negedge vif.clk_ring);
          #(1.3);
          vif.rst_core_n = 1'b1;
          count = 0;
          while (vif.div_phase === 2'd0) begin
            @(negedge vif.clk_core);
            count++;
            if (count > 64)
              fail("div_phase stays 0 after core reset");
          end

          // First sample at R + 17, the first that the lanes accept
          wait_core(11);
          resume_after_core_reset();
          epochs_on         = 1'b1;
          next_epoch_sample = samples_sent + 6;
        end
      join
      if (responses[0].status != STATUS_DONE)
        fail($sformatf("START_L1 sent with the core reset: status %02h", responses[0].status));
      wait_epochs(3);
      check_lane_status(ids);
    endtask

    task test_core_reset();
      int        ids[$];
      int        slots[$];
      bit [31:0] value;
      int        words;

      ids   = '{sat_id(0, 0), sat_id(3, 1), sat_id(5, 0), sat_id(7, 1)};
      slots = '{2, 6, 9, 12, 0};
      foreach (ids[i])
        void'(add_satellite(lane_of(ids[i]), ids[i] % 2, slots[i], 1500 * i - 2000));
      power_up();
      load_bias_table(slots, 4'd0);
      write_register(0, TOP_TEMP_BIN, 32'd0);
      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;
      command_satellites(ids, CMD_START_L1, 1'b1);
      wait_epochs(2);

      // Reset in the middle of a packet
      monitor.ready_mode    = READY_RANDOM;
      monitor.ready_percent = 60;
      wait_epoch();
      words = 0;
      while (monitor.words_in_packet() < 40) begin
        @(negedge vif.clk_core);
        words++;
        if (words > 20000)
          fail("no packet in progress to cut");
      end
      #(0.137);
      enter_core_reset();

      wait_core(20);
      if (vif.dump_tvalid !== 1'b0)
        fail("dump_tvalid high during core reset");

      // Accesses during the reset
      host.idle(4);
      access_expect(1'b0, 1, LANE_STATUS, 0, STATUS_ERROR, value);
      access_expect(1'b0, 8, sat_base(1) | LANE_L1_WORD, 0, STATUS_ERROR, value);
      access_expect(1'b0, 4, LANE_EPOCH_SAMPLES, 0, STATUS_ERROR, value);
      access_expect(1'b1, 6, LANE_CTRL, 32'(CMD_START_L1), STATUS_ERROR, value);
      access_expect(1'b0, 0, TOP_STATUS, 0, STATUS_ERROR, value);
      access_expect(1'b1, 0, TBL_CMD, 32'd1, STATUS_ERROR, value);
      access_expect(1'b0, 1, LANE_SLOT, 0, STATUS_DONE, value);
      if (value != 32'(slots[0]))
        fail($sformatf("SLOT read 0x%08h during core reset, configured %0d", value, slots[0]));
      access_expect(1'b0, 0, TOP_ID, 0, STATUS_DONE, value);
      if (value != 32'h4354_0001)
        fail($sformatf("ID read 0x%08h during core reset", value));

      // Every status register of every lane is busy during the reset
      begin
        ring_packet_t requests[$];
        ring_packet_t responses[$];
        bit [7:0]     status_offsets[4];
        status_offsets = '{LANE_STATUS, LANE_L1_WORD, LANE_L2_WORD, LANE_CODE_WORD};
        for (int lane = 0; lane < 8; lane++) begin
          foreach (status_offsets[i])
            requests.push_back(make_packet(1'b0, lane + 1, sat_base(lane % 2) | status_offsets[i]));
          requests.push_back(make_packet(1'b0, lane + 1, sat_base(lane % 2 + 1) | LANE_STATUS));
          requests.push_back(make_packet(1'b0, lane + 1, LANE_EPOCH_SAMPLES));
        end
        ring_batch(requests, responses);
        foreach (responses[i])
          if (responses[i].status != STATUS_ERROR || responses[i].data != 0)
            fail($sformatf("%s during core reset: status %02h data 0x%08h", describe(requests[i]),
                           responses[i].status, responses[i].data));
      end
      if (vif.dump_tvalid !== 1'b0)
        fail("dump_tvalid high during core reset");

      // A ring access and an epoch strobe in the first cycle after the reset
      @(negedge vif.clk_ring);
      #(1.3);
      vif.rst_core_n = 1'b1;
      fork
        begin
          ring_packet_t requests[$];
          ring_packet_t responses[$];
          requests.push_back(make_packet(1'b0, 8, LANE_STATUS));
          requests.push_back(make_packet(1'b0, 1, LANE_SLOT));
          ring_batch(requests, responses);
          if (verbose)
            $display("lane 7 STATUS right after core reset: status %02h", responses[0].status);
          if (responses[0].status == STATUS_DONE) begin
            if (responses[0].data != 0)
              fail($sformatf("lane 7 STATUS 0x%08h right after core reset", responses[0].data));
          end
          else if (responses[0].status != STATUS_ERROR || responses[0].data != 0)
            fail($sformatf("lane 7 STATUS right after core reset: status %02h data 0x%08h",
                           responses[0].status, responses[0].data));
          if (responses[1].status != STATUS_DONE || responses[1].data != 32'(slots[0]))
            fail($sformatf("SLOT right after core reset: status %02h data 0x%08h", responses[1].status,
                           responses[1].data));
        end
        begin
          @(negedge vif.clk_core);
          epoch_strobe_through_reset();
        end
      join

      wait_core(48);
      resume_after_core_reset();
      wait_core(16);
      wait_table_idle();

      // Configuration kept, channels stopped, tag restarted
      foreach (ids[i]) begin
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_SLOT);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_PCODE_STATE);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CODE_RATE);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_STATUS);
      end
      check_value(0, TOP_EPOCH_COUNT, 32'd0);
      check_value(0, TOP_EPOCH_IGNORED, 32'd0);
      if (monitor.completed.size() != 0)
        fail("a packet cut by the core reset ended with dump_tlast");
      if (monitor.abandoned_words < 40)
        fail($sformatf("the core reset cut a packet of %0d words", monitor.abandoned_words));

      monitor.ready_mode = READY_RANDOM;
      epochs_on          = 1'b1;
      next_epoch_sample  = samples_sent + 16;
      wait_epoch();
      wait_samples(APPLY_SAMPLE + 40);
      check_value(0, TOP_EPOCH_COUNT, 32'd1);

      // Restart from the kept configuration
      command_satellites(ids, CMD_START_L1);
      check_lane_status(ids);
      wait_epochs(2);
      start_after_core_reset(sat_id(7, 1), ids);
      epochs_on = 1'b0;
      drain_packets();
      if (packets_checked < 4)
        fail($sformatf("only %0d packets checked", packets_checked));
    endtask

    // =================================================================
    // Test: ring reset
    // =================================================================

    task test_ring_reset();
      int           ids[$];
      int           slots[$];
      bit [31:0]    value;
      ring_packet_t requests[$];
      bit           arrived;
      ring_packet_t answer;
      int           fragments;

      ids   = '{sat_id(1, 0), sat_id(2, 1), sat_id(6, 0)};
      slots = '{4, 8, 13, 0};
      foreach (ids[i])
        void'(add_satellite(lane_of(ids[i]), ids[i] % 2, slots[i], 900 * i - 1200));
      power_up();
      load_bias_table(slots, 4'd0);
      for (int lane = 0; lane < 8; lane++)
        write_register(lane + 1, LANE_LOCK_EPOCHS, 32'd1);
      write_register(0, TBL_ADDR, 32'h0000_0155);
      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;
      command_satellites(ids, CMD_START_L1, 1'b1);
      wait_epochs(3);

      // Ring reset in the middle of an epoch, with a read on its way
      wait_epoch();
      hold_epochs();
      wait_samples(samples_for_ns(COMMAND_GUARD_NS));
      fragments = host.fragments;
      fork
        host.send(make_packet(1'b0, 3, LANE_ID));
        begin
          host.idle(4);
          #(2.1);
          vif.rst_ring_n = 1'b0;
        end
      join
      model.ring_reset();
      host.idle(3);
      if (vif.ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      for (int i = 0; i < 30; i++) begin
        @(negedge vif.clk_ring);
        if (vif.ring_out_valid !== 1'b0)
          fail("ring_out_valid high during ring reset");
      end
      host.flush(1);

      // A read in the first ring cycle after the reset is either dropped whole or answered whole
      @(negedge vif.clk_ring);
      #(0.7);
      vif.rst_ring_n = 1'b1;
      host.send(make_packet(1'b0, 0, TOP_TEMP_BIN));
      host.receive(answer, arrived);
      if (verbose)
        $display("read right after ring reset %s", arrived ? "answered" : "dropped");
      if (arrived && (answer.status != STATUS_DONE || answer.data != 0 || answer.address != TOP_TEMP_BIN))
        fail($sformatf("read right after ring reset came back as %s status %02h data 0x%08h",
                       describe(answer), answer.status, answer.data));
      if (host.fragments != fragments)
        fail("a partial packet left the ring after the ring reset");
      ring_reset_first_packet();
      check_table_data_registers();
      void'(release_epochs(COMMAND_GUARD_NS));

      // Unknown registers, other nodes and other operations
      read_register(2, 8'h0C, value);
      read_register(0, 8'h07, value);
      access_expect(1'b1, 5, sat_base(1) | LANE_STATUS, 32'd1, model.register_status(5, sat_base(1) | LANE_STATUS, 1'b1),
                    value);
      begin
        ring_packet_t requests[$];
        ring_packet_t responses[$];
        ring_packet_t other;
        other      = make_packet(1'b0, 0, TOP_ID);
        other.op   = 2'b11;
        other.data = 32'hA5C3_0F96;
        requests.push_back(make_packet(1'b0, 9, LANE_SLOT));
        requests.push_back(make_packet(1'b1, 12, LANE_SLOT, 32'h1234_5678));
        requests.push_back(other);
        ring_batch(requests, responses);
        foreach (responses[i])
          if (responses[i].status != 8'h00 || responses[i].data != requests[i].data)
            fail($sformatf("%s to nobody came back with status %02h data 0x%08h", describe(requests[i]),
                           responses[i].status, responses[i].data));
      end

      // Lane numbers, and lane-wide addresses past the last register
      for (int lane = 0; lane < 8; lane++)
        check_value(lane + 1, LANE_ID, 32'(lane));
      read_register(3, 8'h25, value);
      read_register(6, 8'hE0, value);

      // A write cut short by an idle cycle changes nothing, and bytes after
      // the seventh pass unchanged
      begin
        bit [7:0] short_write[$];
        bit [7:0] long_read[$];
        bit [7:0] expected[2][$];
        int       waited;
        short_write = '{8'h40, TOP_TEMP_BIN, 8'h05, 8'h00, 8'h00, 8'h00};
        long_read   = '{8'h80, TOP_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h3C, 8'hC3};
        expected[0] = short_write;
        expected[1] = '{8'h80, TOP_ID, 8'h01, 8'h00, 8'h54, 8'h43, STATUS_DONE, 8'h3C, 8'hC3};
        host.odd_bursts.delete();
        host.send_bytes(short_write);
        host.send_bytes(long_read);
        waited = 0;
        while (host.odd_bursts.size() < 2 && waited < RETURN_TIMEOUT) begin
          host.idle(1);
          waited++;
        end
        if (host.odd_bursts.size() != 2)
          fail($sformatf("%0d of 2 odd-length bursts came back", host.odd_bursts.size()));
        foreach (expected[k])
          if (host.odd_bursts[k].bytes != expected[k])
            fail($sformatf("odd-length burst %0d came back as %p, expected %p", k, host.odd_bursts[k].bytes,
                           expected[k]));
      end

      // Configuration back at reset values
      foreach (ids[i]) begin
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_SLOT);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_PCODE_STATE);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CHIP_COUNT);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_CODE_RATE);
        check_register(lane_of(ids[i]) + 1, sat_base(ids[i]) | LANE_L1_DOPPLER);
      end
      check_register(2, LANE_LOOP_GAINS);
      check_register(3, LANE_LOCK_MIN);
      check_register(7, LANE_LOCK_EPOCHS);
      check_register(0, TOP_TEMP_BIN);
      check_register(0, TBL_ADDR);

      // Channels stop at the next boundary
      check_lane_status(ids);
      wait_epochs(2);
      check_lane_status(ids);
      check_register(0, TOP_EPOCH_COUNT);
      check_known_prompt();
      epochs_on = 1'b0;
      drain_packets();
      if (packets_checked < 6)
        fail($sformatf("only %0d packets checked", packets_checked));
    endtask

    // =================================================================
    // Test: backpressure
    // =================================================================

    task test_backpressure();
      int ids[$];
      int slots[$];
      int overrun_before;

      ids   = '{sat_id(2, 0), sat_id(4, 1)};
      slots = '{5, 10, 0};
      foreach (ids[i])
        void'(add_satellite(lane_of(ids[i]), ids[i] % 2, slots[i], 700 - 1400 * i));
      power_up();
      load_bias_table(slots, 4'd0);

      // First packet after reset, with the stream stalling at random
      monitor.ready_mode    = READY_RANDOM;
      monitor.ready_percent = 70;
      epochs_on             = 1'b1;
      next_epoch_sample     = samples_sent + 16;
      command_satellites(ids, CMD_START_L1, 1'b1);
      wait_epoch();
      wait_samples(EPOCH_SAMPLES_MIN / 2);
      if (packets_checked != 1)
        fail($sformatf("%0d packets before the second epoch, expected the first one", packets_checked));

      // An early strobe during the fill is ignored and counted
      wait_epoch();
      wait_samples(150);
      early_strobe = 1'b1;
      wait_samples(200);
      check_value(0, TOP_EPOCH_IGNORED, 32'(strobes_ignored));
      check_register(0, TOP_EPOCH_COUNT);

      // dump_tready low across two epochs, with both buffers full
      wait_epoch();
      monitor.ready_mode = READY_LOW;
      overrun_before     = model.overrun;
      wait_epochs(3);
      hold_epochs();
      wait_samples(EPOCH_SAMPLES_MIN - 20);
      if (model.overrun < overrun_before + 2)
        fail("the bench did not hold the stream long enough to overrun twice");
      check_register(0, TOP_OVERRUN);
      check_register(0, TOP_STATUS, 32'h0000_0003);
      check_register(0, TOP_EPOCH_COUNT);
      monitor.ready_mode    = READY_RANDOM;
      monitor.ready_percent = 90;
      void'(release_epochs(4000.0));
      wait_epochs(3);
      check_register(0, TOP_OVERRUN);
      check_value(0, TOP_EPOCH_IGNORED, 32'(strobes_ignored));

      // A command taken close to the last boundary acts there once
      start_at_boundary_edge(sat_id(0, 0));
      epochs_on = 1'b0;
      drain_packets();
      if (packets_checked < 5)
        fail($sformatf("only %0d packets checked", packets_checked));
    endtask

    // =================================================================
    // Test: bias
    // =================================================================

    // Accumulator update rule, written out here to judge the hammered entry
    function bit [63:0] accumulate(bit [63:0] word, int estimate);
      longint sum;
      longint limit;
      if (word[23:0] == 24'hFFFFFF)
        return word;
      limit = 64'sd1 <<< 39;
      sum   = longint'($signed(word[63:24])) + longint'(estimate);
      if (sum >= limit)
        return {40'h7F_FFFF_FFFF, 24'hFFFFFF};
      if (sum < -limit)
        return {40'h80_0000_0000, 24'hFFFFFF};
      return {sum[39:0], word[23:0] + 24'd1};
    endfunction

    function int estimate_of(int id, output bit valid);
      bit [63:0] word;
      word  = model.lanes[lane_of(id)].sat_words[id % 2];
      valid = word[59];
      return int'($signed(word[47:32]));
    endfunction

    task test_bias();
      int        ids[$];
      int        pair[$];
      int        l1_only;
      int        near_full;
      int        near_max;
      bit [3:0]  temp_bin;
      bit [7:0]  address;
      bit [63:0] value;
      bit [63:0] preset;
      bit [63:0] legal[3];
      bit        valid_a;
      bit        valid_b;
      int        estimate_a;
      int        estimate_b;
      int        estimate;
      bit        saturated;
      bit [63:0] entries[int];
      longint    hammer_end;

      temp_bin  = 4'd3;
      pair      = '{sat_id(2, 0), sat_id(2, 1)};
      near_full = sat_id(5, 0);
      near_max  = sat_id(6, 1);
      l1_only   = sat_id(0, 1);
      ids       = '{pair[0], pair[1], near_full, near_max, l1_only};
      void'(add_satellite(2, 0, 5, 1200));
      void'(add_satellite(2, 1, 5, -2100));
      void'(add_satellite(5, 0, 9, 300));
      void'(add_satellite(6, 1, 11, -700));
      void'(add_satellite(0, 1, 2, 2500));
      entries[5]  = {16'h0800, 16'hFFFE, 16'h1000, 16'h0001};
      entries[9]  = {16'hF000, 16'h0002, 16'h2000, 16'hFFFF};
      entries[11] = {16'h0400, 16'h0003, 16'hE000, 16'h0000};
      // The L2 code biases of slots 2 and 0 reach past both ends of the
      // history. Only idle channels and the L1-only satellite use them.
      entries[2]  = {16'h0000, 16'h8000, 16'h4000, 16'h0002};
      entries[0]  = {16'h1111, 16'h7FFF, 16'h2222, 16'h0001};
      foreach (satellites[id])
        if (satellites[id] != null) begin
          satellites[id].l1_code_bias    = entries[satellites[id].slot][15:0];
          satellites[id].l1_carrier_bias = entries[satellites[id].slot][31:16];
          satellites[id].l2_carrier_bias = entries[satellites[id].slot][63:48];
        end

      power_up();
      write_register(0, TOP_TEMP_BIN, 32'(temp_bin));
      foreach (entries[slot])
        table_write(1'b0, {4'(slot), temp_bin}, entries[slot]);
      for (int lane = 0; lane < 8; lane++) begin
        write_register(lane + 1, LANE_LOCK_EPOCHS, 32'd1);
        write_register(lane + 1, LANE_LOCK_MIN, 32'd500);
      end
      set_loop_gains(GAINS_EIGHT, GAINS_EIGHT);
      table_write(1'b1, {4'd9, temp_bin}, {40'd1000, 24'hFFFFFD});

      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;
      command_satellites(ids, CMD_START_L1, 1'b1);
      wait_epoch();
      wait_lock(ids, 0, 10);
      ids.delete();
      ids = '{pair[0], pair[1], near_full, near_max};
      start_l2(ids, 6);
      wait_lock(ids, 1, 10);

      // Estimates accumulate, the pair back to back on one word
      valid_a = 1'b0;
      valid_b = 1'b0;
      for (int epoch = 0; epoch < 10 && !(valid_a && valid_b); epoch++) begin
        wait_epoch();
        void'(estimate_of(pair[0], valid_a));
        void'(estimate_of(pair[1], valid_b));
      end
      if (!valid_a || !valid_b)
        fail("the satellite pair gave no valid estimates in one epoch");

      // Sum preloaded next to the limit just before the engine adds this
      // epoch's estimate. The model has already added it at the boundary,
      // so it is given the value that the engine will leave.
      address   = {4'd11, temp_bin};
      saturated = 1'b0;
      for (int attempt = 0; attempt < 8 && !saturated; attempt++) begin
        wait_epoch();
        estimate = estimate_of(near_max, valid_a);
        if (!valid_a || estimate == 0)
          continue;
        preset = (estimate > 0) ? {40'h7F_FFFF_FFFF - 40'(estimate - 1), 24'd7}
                                : {40'h80_0000_0000 + 40'(-estimate - 1), 24'd7};
        table_write(1'b1, address, preset);
        if (samples_sent > last_epoch_sample + 6 * SLOT_QTR / 2)
          fail("preload finished after lane 6 reported");
        model.table_write(1'b1, address, accumulate(preset, estimate));
        saturated = 1'b1;
      end
      if (!saturated)
        fail("no nonzero estimate to saturate the sum with");
      wait_epochs(2);
      table_read(1'b1, address, value);
      if (value[23:0] != 24'hFFFFFF || (value[63:24] != 40'h7F_FFFF_FFFF && value[63:24] != 40'h80_0000_0000))
        fail($sformatf("accumulator entry 0x%02h not saturated: 0x%016h", address, value));

      // Reads in the quiet part of an epoch
      wait_epoch();
      hold_epochs();
      wait_samples(EPOCH_SAMPLES_MIN - 30);
      check_table(1'b1, {4'd5, temp_bin});
      check_table(1'b1, {4'd9, temp_bin});
      check_table(1'b1, {4'd11, temp_bin});
      check_table(1'b1, {4'd2, temp_bin});
      check_table(1'b1, {4'd0, temp_bin});
      table_read(1'b1, {4'd9, temp_bin}, value);
      if (value[23:0] != 24'hFFFFFF)
        fail($sformatf("accumulator entry near full has count 0x%06h after three updates", value[23:0]));
      table_read(1'b1, {4'd2, temp_bin}, value);
      if (value != 0)
        fail("an L1-only satellite changed its accumulator entry");
      check_table(1'b0, {4'd5, temp_bin});

      // Running L2 channels moved past both ends of the history, lane 5's
      // satellite A below it and lane 6's satellite B above it, from the
      // dumps two epochs on
      entries[9][47:32]  = 16'hFFF0;
      entries[11][47:32] = 16'h0020;
      table_write(1'b0, {4'd9, temp_bin}, entries[9]);
      table_write(1'b0, {4'd11, temp_bin}, entries[11]);
      void'(release_epochs(200.0));

      // Host writes hammered over the pair's read-modify-writes
      address = {4'd5, temp_bin};
      preset  = {40'd5000, 24'd100};
      wait_epoch();
      estimate_a = estimate_of(pair[0], valid_a);
      estimate_b = estimate_of(pair[1], valid_b);

      // The last write lands before or after the pair's updates, by seed
      hammer_end = last_epoch_sample + $urandom_range(2 * SLOT_QTR + 20, SLOT_QTR);
      begin
        ring_packet_t requests[$];
        requests.push_back(make_packet(1'b1, 0, TBL_ADDR, {23'd0, 1'b1, address}));
        requests.push_back(make_packet(1'b1, 0, TBL_WDATA_LO, preset[31:0]));
        requests.push_back(make_packet(1'b1, 0, TBL_WDATA_HI, preset[63:32]));
        write_batch(requests);
      end
      while (samples_sent < hammer_end) begin
        ring_packet_t requests[$];
        ring_packet_t responses[$];
        requests.push_back(make_packet(1'b1, 0, TBL_CMD, 32'd2));
        ring_batch(requests, responses);
        if (responses[0].status != STATUS_DONE && responses[0].status != STATUS_ERROR)
          fail($sformatf("hammered TBL_CMD: status %02h", responses[0].status));
      end
      wait_table_idle();
      wait_samples(EPOCH_SAMPLES_MIN / 2);
      table_read(1'b1, address, value);
      legal[0] = preset;
      legal[1] = valid_b ? accumulate(preset, estimate_b) : preset;
      legal[2] = valid_a ? accumulate(preset, estimate_a) : preset;
      legal[2] = valid_b ? accumulate(legal[2], estimate_b) : legal[2];
      if (value != legal[0] && value != legal[1] && value != legal[2])
        fail($sformatf("hammered accumulator entry 0x%016h, legal 0x%016h, 0x%016h or 0x%016h",
                       value, legal[0], legal[1], legal[2]));
      if (verbose)
        $display("hammered entry ends as %s", (value == legal[0]) ? "host last" : "host first");
      model.table_write(1'b1, address, value);
      wait_epochs(2);

      // Accumulator cleared by a core reset whatever the SRAM held
      epochs_on = 1'b0;
      drain_packets();
      enter_core_reset();
      wait_core(40);
      leave_core_reset();
      wait_table_idle();
      for (int slot = 0; slot < 14; slot++) begin
        table_read(1'b1, {4'(slot), temp_bin}, value);
        if (value != 0)
          fail($sformatf("accumulator entry 0x%02h reads 0x%016h after core reset", {4'(slot), temp_bin}, value));
      end
      table_read(1'b1, 8'hFF, value);
      if (value != 0)
        fail($sformatf("accumulator entry 0xFF reads 0x%016h after core reset", value));
      check_table(1'b0, {4'd5, temp_bin});
      check_accumulator_bins(temp_bin);
    endtask

    // =================================================================
    // Test: handover
    // =================================================================

    // Waits for a channel's P-code to pass the end of its sequence in the
    // model, then for the dump of the epoch after it
    task check_sequence_restart(input int id);
      int epochs;
      epochs = 0;
      while (model.lanes[lane_of(id)].pcode_count[id % 2] >= 5000) begin
        if (epochs == 4) begin
          fail($sformatf("lane %0d satellite %0d did not reach the P-code restart", lane_of(id), id % 2));
          return;
        end
        wait_epoch();
        epochs++;
      end
      wait_epoch();
      if (prompt_magnitude(id, 0) < 800)
        fail($sformatf("lane %0d prompt |I| %0d after the P-code restart", lane_of(id), prompt_magnitude(id, 0)));
    endtask

    task test_handover();
      int        ids[$];
      int        slots[$];
      int        main_sat;
      int        restart_sat;
      int        stop_sat;
      int        sequence_end;
      int        stop_end;
      bit [31:0] value;

      main_sat    = sat_id(0, 0);
      restart_sat = sat_id(0, 1);
      stop_sat    = sat_id(3, 0);
      ids         = '{main_sat, restart_sat, stop_sat, sat_id(7, 0), sat_id(6, 1)};
      slots       = '{7, 1, 12, 3, 4, 0};
      void'(add_satellite(0, 0, 7, 1800));
      void'(add_satellite(0, 1, 1, -2600));
      void'(add_satellite(3, 0, 12, 400));

      // Two L1 channels that start at the ends of the Doppler range, so that
      // the loop filter saturates whichever way the first errors go
      begin
        satellite_signal signal;
        signal         = add_satellite(7, 0, 3, 0);
        signal.doppler = 32'h7FFF_FFFF;
        signal.on_l2   = 1'b0;
        signal         = add_satellite(6, 1, 4, 0);
        signal.doppler = 32'h8000_0000;
        signal.on_l2   = 1'b0;
      end

      // This signal's code reaches the end of the sequence two epochs after
      // the start, and the stopped satellite starts on the last chip
      satellites[restart_sat].restart_chips = 50;
      satellites[stop_sat].start_chip       = PCODE_LENGTH - 1;
      power_up();
      load_bias_table(slots, 4'd0);
      set_loop_gains(GAINS_SHORT_B, GAINS_SHORT_A);
      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;

      // L2 before L1 lock is refused
      command_satellites(ids, CMD_START_L1, 1'b1);
      command_satellites('{main_sat}, CMD_START_L2);
      check_lane_status(ids);
      read_register(1, LANE_STATUS, value);
      if (!value[7] || value[1])
        fail($sformatf("L2 start before L1 lock not refused, STATUS 0x%02h", value[7:0]));

      // START_L2 for satellite B leaves satellite A refused
      command_satellites('{restart_sat}, CMD_START_L2);
      check_status_now('{main_sat, restart_sat});

      // Accepted after lock
      wait_lock('{main_sat, restart_sat}, 0, 8);
      start_l2('{main_sat, restart_sat}, 4);
      check_lane_status(ids);
      read_register(1, LANE_STATUS, value);
      if (value[7] || !value[1])
        fail($sformatf("L2 start after L1 lock not taken, STATUS 0x%02h", value[7:0]));

      // Lock counts hold at 3
      wait_lock('{main_sat, restart_sat}, 1, 6);

      // One boundary a core cycle off the usual strobe phase, with both
      // satellites of lane 0 on L2
      skew_armed = 1'b1;
      check_lock_epochs(ids, 3);

      // START_L1 on a running L1 is dropped, with another SLOT or other
      // loop gains captured
      wait_lock('{main_sat}, 1, 6);
      write_register(1, sat_base(main_sat) | LANE_SLOT, 32'(slots[3]));
      write_register(1, sat_base(restart_sat) | LANE_SLOT, 32'(slots[4]));
      write_register(lane_of(stop_sat) + 1, LANE_LOOP_GAINS, 32'(GAINS_SHORT_B));
      command_satellites('{main_sat, restart_sat, stop_sat}, CMD_START_L1);
      write_register(lane_of(stop_sat) + 1, LANE_LOOP_GAINS, 32'(GAINS_SHORT_A));
      check_lane_status(ids);

      // START_L2 on a running L2 restarts it from a residual and lock count
      // of 0. A boundary where L1 has just lost lock refuses it, so it is
      // sent again.
      for (int round = 0; round < 4; round++) begin
        wait_lock('{main_sat}, 0, 6);
        command_satellites('{main_sat}, CMD_START_L2);
        wait_epoch();
        check_lane_status(ids);
        read_register(1, LANE_STATUS, value);
        if (!value[7])
          break;
      end
      if (value[7] || !value[1] || value[3])
        fail($sformatf("L2 restart on a running L2 not taken, STATUS 0x%02h", value[7:0]));

      // Stop and restart in a later epoch
      command_satellites('{stop_sat}, CMD_STOP);
      check_lane_status(ids);
      wait_epoch();
      satellites[stop_sat].start_chip    = -1;
      satellites[stop_sat].restart_chips = 50;
      command_satellites('{stop_sat}, CMD_START_L1, 1'b1);
      check_lane_status(ids);

      // Sequence restart keeps the correlation. The restarted lane 3
      // channel starts 50 chips before the end of the sequence, where the
      // chip count has bit 13 set.
      sequence_end = 0;
      stop_end     = 0;
      for (int epoch = 0; epoch < 3; epoch++) begin
        wait_epoch();
        if (model.lanes[0].pcode_count[1] < 5000)
          sequence_end++;
        if (model.lanes[lane_of(stop_sat)].pcode_count[0] < 5000)
          stop_end++;
        if (sequence_end != 0 && prompt_magnitude(restart_sat, 0) < 800)
          fail($sformatf("prompt |I| %0d after the P-code restart", prompt_magnitude(restart_sat, 0)));
      end
      if (sequence_end == 0 || stop_end == 0)
        fail("the P-code restart was not reached");
      check_sequence_restart(stop_sat);

      // L2 stops with L1
      command_satellites('{main_sat}, CMD_STOP);
      check_lane_status(ids);
      read_register(1, LANE_STATUS, value);
      if (value[1:0] != 0)
        fail($sformatf("L2 still runs after STOP, STATUS 0x%02h", value[7:0]));

      // A command taken close to the last boundary acts there once
      start_at_boundary_edge(sat_id(2, 0));
      epochs_on = 1'b0;
      drain_packets();
    endtask

    // =================================================================
    // Run
    // =================================================================

    function new(virtual trk_bench_if bench_if, real clock_period_ns);
      vif       = bench_if;
      period_ns = clock_period_ns;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));
      host            = new(bench_if);
      monitor         = new(bench_if);
      model           = new();
      source          = new(seed);
      core_cycle      = 0;
      stream_quiet    = 1'b0;
      phase_watch     = 1'b0;
      phase_errors    = 0;
      packets_checked = 0;
      nonzero_words   = 0;
      reset_source_state();
      vif.rst_core_n    = 1'b0;
      vif.rst_ring_n    = 1'b0;
      vif.sample_l1     = 8'd0;
      vif.sample_l2     = 8'd0;
      vif.sample_strobe = 1'b0;
      vif.epoch_strobe  = 1'b0;
    endfunction

    task run();
      fork
        run_watchdog();
        run_cycle_counter();
        run_source();
        run_packet_checker();
        run_ring_server();
        run_quiet_check();
        run_phase_watch();
        host.run_receiver();
        monitor.run();
      join_none

      case (test_name)
        "workload":     test_workload();
        "dividers":     test_dividers();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "backpressure": test_backpressure();
        "bias":         test_bias();
        "handover":     test_handover();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      $display("%s: %0d packets checked, %0d samples, %0d core cycles", test_name, packets_checked,
               samples_sent, core_cycle);
    endtask

  endclass

endpackage
