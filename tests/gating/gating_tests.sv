// ======================================================================
// gating_tests.sv
// Directed cases for the release 1.2 clock gates
// ======================================================================

`timescale 1ns/1ps

package gating_tests_pkg;

  import trk_pkg::*;
  import trk_bench_pkg::*;
  import stream_monitor_pkg::*;
  import trk_bench_tests_pkg::*;

  // Core cycles by which the testbench delays the sample port
  int sample_delay = 0;

  // Level of scan_en, which in the RTL reaches only the gates' test enables
  bit test_enable = 1'b0;

  // ===================================================================
  // Constants
  // ===================================================================

  localparam int        PACKET_WAIT_CYCLES = 20000;
  localparam int        STATUS_POLLS       = 60;

  // Posting delay of a table read after the core reset pin rises. The
  // ring node sees the core leave reset some 60 ns after the pin, and
  // the clear sweep ends about 500 ns after it.
  localparam real       SWEEP_READ_NS      = 150.0;

  class gating_bench extends trk_bench;

    string        case_name;
    stream_packet streamed[$];

    function new(virtual trk_bench_if bench_if, real clock_period_ns);
      super.new(bench_if, clock_period_ns);
      if (!$value$plusargs("case=%s", case_name))
        case_name = "none";
      test_name    = case_name;
      sample_delay = 0;
    endfunction

    // =================================================================
    // Watchdog and packets
    // =================================================================

    task run_case_watchdog();
      real limit_us;
      if (!$value$plusargs("watchdog_us=%f", limit_us))
        limit_us = 200.0;
      #(limit_us * 1000.0);
      fail($sformatf("watchdog expired after %0.1f us", limit_us));
    endtask

    // Every streamed packet is kept for the case's own checks before the
    // model judges it
    task keep_completed();
      foreach (monitor.completed[i])
        streamed.push_back(monitor.completed[i]);
      check_completed();
    endtask

    task run_packet_keeper();
      forever begin
        @(negedge vif.clk_core);
        keep_completed();
      end
    endtask

    task enter_core_reset();
      keep_completed();
      streamed.delete();
      super.enter_core_reset();
    endtask

    // Tag of the packet that the boundary just delivered will carry
    function int boundary_tag();
      return model.fill_packet.tag;
    endfunction

    task wait_packet(input int tag, output stream_packet packet);
      int waited;
      waited = 0;
      forever begin
        foreach (streamed[i])
          if (streamed[i].words.size() == PACKET_WORDS && int'(streamed[i].words[0][63:56]) == tag) begin
            packet = streamed[i];
            return;
          end
        @(negedge vif.clk_core);
        waited++;
        if (waited > PACKET_WAIT_CYCLES)
          fail($sformatf("packet tag %0d never streamed", tag));
      end
    endtask

    function bit [63:0] word_at(stream_packet packet, int lane, int band, int tap);
      return packet.words[lane * LANE_WORDS + band * TAPS + tap];
    endfunction

    // I and Q of every tap of a band-channel are 0
    function void expect_zero(stream_packet packet, int lane, int band, string reason);
      bit [63:0] word;
      for (int tap = 0; tap < TAPS; tap++) begin
        word = word_at(packet, lane, band, tap);
        if (word[47:0] != 0)
          fail($sformatf("packet tag %0d %s: I %0d Q %0d, expected 0 %s", word[63:56],
                         word_place(lane * LANE_WORDS + band * TAPS + tap),
                         $signed(word[47:24]), $signed(word[23:0]), reason));
      end
    endfunction

    // Some tap of a band-channel holds a sum
    function void expect_sums(stream_packet packet, int lane, int band, string reason);
      bit [63:0] word;
      for (int tap = 0; tap < TAPS; tap++) begin
        word = word_at(packet, lane, band, tap);
        if (word[47:0] != 0)
          return;
      end
      fail($sformatf("packet tag %0d lane %0d band-channel %0d: every tap 0, expected sums %s", word[63:56],
                     lane, band, reason));
    endfunction

    function bit is_listed(int id, int ids[$]);
      foreach (ids[i])
        if (ids[i] == id)
          return 1'b1;
      return 1'b0;
    endfunction

    // =================================================================
    // Bring-up
    // =================================================================

    // A whole epoch at LOCK_MIN locks, so that L2 can start two
    // boundaries after L1
    task quick_lock(input int lanes[$]);
      ring_packet_t requests[$];
      foreach (lanes[i]) begin
        requests.push_back(make_packet(1'b1, lanes[i] + 1, LANE_LOCK_MIN, 32'd400));
        requests.push_back(make_packet(1'b1, lanes[i] + 1, LANE_LOCK_EPOCHS, 32'd0));
      end
      write_batch(requests);
    endtask

    // Probes are signals that share one code state, on slots four or more
    // apart, with little noise. Over the 496 samples of an epoch a carrier
    // 2.25 MHz away leaks at most about 4% into a channel, where signals of
    // unrelated code states leak up to a fifth, so every channel that
    // tracks a probe locks on its first whole epoch in any simulator.
    // Satellites A and B of a lane track different probes, so that their
    // dumps differ.
    satellite_signal probes[$];

    function void add_probes(int slots[$], int dopplers_hz[$]);
      satellite_signal probe;
      longint          word;
      source.noise_sigma = 0.5;
      foreach (slots[i]) begin
        word  = longint'(dopplers_hz[i]) * 4294967296 / 132812500;
        probe = new(slots[i], 32'(word), 1.5);
        if (i == 0) begin
          probe.code.register_bits = 25'($urandom_range(25'h1FFFFFE, 1));
          probe.code.chip_count    = 23'($urandom_range(PCODE_LENGTH - 200000, 0));
          probe.code.code_phase    = $urandom();
          probe.code.code_word     = CODE_RATE_NOMINAL;
        end
        else begin
          probe.code = probes[0].code.copy();
        end
        probe.on_l1 = 1'b1;
        probe.on_l2 = 1'b1;
        source.satellites[i] = probe;
        probes.push_back(probe);
      end
    endfunction

    function void track(int lane, int sat, int probe);
      satellites[sat_id(lane, sat)] = probes[probe];
    endfunction

    task start_epochs();
      epochs_on         = 1'b1;
      next_epoch_sample = samples_sent + 16;
      wait_epoch();
    endtask

    // L1 from the next boundary, L2 from the one after its first whole
    // epoch. Ends at the boundary where L2 starts.
    task start_both_bands(input int ids[$]);
      command_in_epoch(ids, CMD_START_L1, 1'b1);
      wait_epochs(2);
      foreach (ids[i])
        if (!model.lanes[lane_of(ids[i])].locked(2 * (ids[i] % 2)))
          fail($sformatf("lane %0d satellite %0d: L1 not locked after its first whole epoch", lane_of(ids[i]),
                         ids[i] % 2));
      command_in_epoch(ids, CMD_START_L2);
      wait_epoch();
      foreach (ids[i])
        if (!model.lanes[lane_of(ids[i])].running(2 * (ids[i] % 2) + 1))
          fail($sformatf("lane %0d satellite %0d: START_L2 refused", lane_of(ids[i]), ids[i] % 2));
    endtask

    task finish_epochs();
      epochs_on = 1'b0;
      drain_packets();
      keep_completed();
    endtask

    // =================================================================
    // Core reset with an epoch at once
    // =================================================================

    // The first epoch strobe is captured at the first clk_qtr edge that
    // takes one (R + 20), so lane 0's satellite words reach the bias
    // engine while the accumulator clear sweep still runs. With a read
    // address given, TBL_CMD starts that read during the sweep. The
    // epochs are held after the first one.
    bit sweep_read_posted;

    task core_reset_with_epoch(input int read_address = -1);
      int phase_twos;
      int seen;
      enter_core_reset();
      seen = epoch_events;
      wait_core(40);
      if (read_address >= 0)
        write_register(0, TBL_ADDR, 32'(read_address));
      @(negedge vif.clk_core);
      vif.rst_core_n    = 1'b1;
      sweep_read_posted = 1'b0;
      fork
        begin
          // div_phase reads 2 for the fourth time at R + 15
          phase_twos = 0;
          while (phase_twos < 4) begin
            @(negedge vif.clk_core);
            if (vif.div_phase === PHASE_BEFORE_QTR)
              phase_twos++;
          end
          stream_quiet       = 1'b0;
          monitor.checking   = 1'b1;
          last_epoch_sample  = -1;
          epochs_forwarded   = 0;
          next_epoch_sample  = NO_EPOCH;
          epochs_on          = 1'b1;
          strobe_with_sample = 1'b1;
          source_on          = 1'b1;
        end
        if (read_address >= 0) begin
          #(SWEEP_READ_NS);
          post_table_read();
        end
      join
      wait_delivery(seen);
      if (model.delivery_edge - model.accept_edge != 2)
        fail($sformatf("the first epoch strobe after core reset tagged a sample %0d edges after R + 20",
                       model.delivery_edge - model.accept_edge));
    endtask

    // TBL_CMD answers 02 until the ring node sees the core out of reset
    task post_table_read();
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      int           tries;
      requests.push_back(make_packet(1'b1, 0, TBL_CMD, 32'd1));
      tries = 0;
      forever begin
        ring_batch(requests, responses);
        tries++;
        if (responses[0].status == STATUS_DONE)
          break;
        if (responses[0].status != STATUS_ERROR || tries > 6)
          fail($sformatf("TBL_CMD read after core reset: status %02h after %0d tries", responses[0].status, tries));
        host.idle(2);
      end
      model.write_register(0, TBL_CMD, 32'd1);
      sweep_read_posted = 1'b1;
    endtask

    // Polls TBL_STATUS until the access is done and tells whether it was
    // seen pending while the clear sweep ran. Busy answers are skipped,
    // because the status copy needs a moment after the core reset.
    task wait_sweep_read(output bit delayed);
      ring_packet_t requests[$];
      ring_packet_t responses[$];
      int           polls;
      delayed = 1'b0;
      requests.push_back(make_packet(1'b0, 0, TBL_STATUS));
      polls = 0;
      forever begin
        ring_batch(requests, responses);
        polls++;
        if (responses[0].status == STATUS_DONE) begin
          if (responses[0].data[0] && responses[0].data[1])
            delayed = 1'b1;
          if (!responses[0].data[0])
            break;
        end
        else if (responses[0].status != STATUS_ERROR) begin
          fail($sformatf("TBL_STATUS after core reset: status %02h", responses[0].status));
        end
        if (polls > STATUS_POLLS)
          fail($sformatf("table read still pending after %0d polls", polls));
      end
    endtask

    task read_table_data(output bit [63:0] data);
      bit [31:0] low;
      bit [31:0] high;
      read_register(0, TBL_RDATA_LO, low);
      read_register(0, TBL_RDATA_HI, high);
      data = {high, low};
    endtask

    task expect_table_data(input bit [63:0] expected, input string when);
      bit [63:0] data;
      read_table_data(data);
      if (data != expected)
        fail($sformatf("TBL_RDATA 0x%016h %s, expected 0x%016h", data, when, expected));
    endtask

    // =================================================================
    // Case: STOP of one satellite while the other runs
    // =================================================================

    task case_stop_one();
      int           ids[$];
      int           slots[$];
      int           stopped[$];
      int           tags[3];
      stream_packet packet;

      ids     = '{sat_id(0, 0), sat_id(0, 1), sat_id(5, 0), sat_id(5, 1)};
      slots   = '{1, 5, 9, 13, 0};
      stopped = '{sat_id(0, 1), sat_id(5, 0)};
      add_probes(slots[0:3], '{-2100, 800, 1500, -600});
      foreach (ids[i])
        track(lane_of(ids[i]), ids[i] % 2, i);
      power_up();
      load_bias_table(slots, 4'd0);
      quick_lock('{0, 5});
      start_epochs();
      start_both_bands(ids);

      // Satellite B of lane 0 and satellite A of lane 5 stop at the next
      // boundary, whose packet still holds their last whole epoch
      command_in_epoch(stopped, CMD_STOP);
      for (int n = 0; n < 3; n++) begin
        wait_epoch();
        tags[n] = boundary_tag();
      end
      finish_epochs();

      for (int n = 0; n < 3; n++) begin
        wait_packet(tags[n], packet);
        foreach (ids[i]) begin
          int lane;
          int sat;
          lane = lane_of(ids[i]);
          sat  = ids[i] % 2;
          for (int band = 0; band < 2; band++) begin
            if (n == 0 || !is_listed(ids[i], stopped))
              expect_sums(packet, lane, 2 * sat + band, (n == 0) ? "for the epoch before the STOP" : "while running");
            else
              expect_zero(packet, lane, 2 * sat + band, $sformatf("%0d boundaries after the STOP", n));
          end
        end
      end
      if (packets_checked < 7)
        fail($sformatf("only %0d packets checked", packets_checked));
    endtask

    // =================================================================
    // Case: bias frames and idle links
    // =================================================================

    // Every report of a lane brings two frames, one per satellite, back
    // to back, and the link then idles until the next report. Each round
    // changes the table entry of satellite A, of B or of both in the
    // epoch after lane 0 has reported, so that the frames of the next
    // report differ from the ones before. The biases act one boundary
    // later and show in the dumps of the epoch after.
    function bit [63:0] round_entry(int round, int sat);
      bit [15:0] l1_code;
      bit [15:0] l1_carrier;
      bit [15:0] l2_code;
      bit [15:0] l2_carrier;
      l1_code    = 16'(((round + sat) % 3) - 1);
      l2_code    = 16'(1 - ((round + 2 * sat) % 3));
      l1_carrier = 16'h1000 * 16'(round + 1) + 16'h0240 * 16'(sat + 1);
      l2_carrier = {8'h31 + 8'(2 * round + sat), 8'h5C};
      return {l2_carrier, l2_code, l1_carrier, l1_code};
    endfunction

    task case_bias_frames();
      int        ids[$];
      int        slots[$];
      bit [63:0] entry;
      bit [1:0]  changed[3];

      ids   = '{sat_id(0, 0), sat_id(0, 1)};
      slots = '{3, 8, 12, 0};
      add_probes(slots[0:2], '{1700, -900, 400});
      track(0, 0, 0);
      track(0, 1, 1);
      track(6, 1, 2);
      power_up();
      load_bias_table(slots, 4'd0);
      quick_lock('{0});
      start_epochs();
      command_in_epoch('{sat_id(6, 1)}, CMD_START_L1, 1'b1);
      start_both_bands(ids);

      // Satellite A alone, then B alone, then both
      changed = '{2'b01, 2'b10, 2'b11};
      for (int round = 0; round < 3; round++) begin
        hold_epochs();
        wait_samples(80);
        for (int sat = 0; sat < 2; sat++)
          if (changed[round][sat]) begin
            entry = round_entry(round, sat);
            table_write(1'b0, {4'(slots[sat]), 4'd0}, entry);
          end
        void'(release_epochs(200.0));
        wait_epoch();
      end
      wait_epochs(2);
      finish_epochs();
      if (packets_checked < 9)
        fail($sformatf("only %0d packets checked", packets_checked));
    endtask

    // =================================================================
    // Case: two epochs of all lanes into the accumulator
    // =================================================================

    // Four probes tracked by both satellites of every lane. The table
    // entries give L2 a code bias one sample off L1's, so that the
    // estimates are not 0, and turn L1's carrier by half a cycle or not,
    // which changes no lock. Slot 0's entry serves the reports before the
    // start, whose L1 fields the first epoch uses. The loop gains are the
    // workload's short shifts with the lanes swapped, so that between the
    // two runs each of the low three bits of every gain is seen at 0 and
    // at 1 in every lane.
    function bit [63:0] probe_entry(int probe);
      bit [15:0] l2_code;
      bit [15:0] l2_carrier;
      l2_code    = (probe % 2 == 0) ? 16'h0001 : 16'hFFFF;
      l2_carrier = 16'h1357 * 16'(probe + 1);
      return {l2_carrier, l2_code, 16'(probe / 2) << 15, 16'h0000};
    endfunction

    task case_all_lanes();
      int        ids[$];
      int        slots[$];
      int        lanes[$];
      bit [7:0]  entries[$];
      bit [63:0] entry;

      slots = '{1, 5, 9, 13};
      add_probes(slots, '{-1200, 600, 1900, -300});
      for (int lane = 0; lane < 8; lane++) begin
        lanes.push_back(lane);
        track(lane, 0, lane % 4);
        track(lane, 1, (lane + 2) % 4);
        ids.push_back(sat_id(lane, 0));
        ids.push_back(sat_id(lane, 1));
      end
      power_up();
      table_write(1'b0, 8'h00, {16'h5A00, 16'h0003, 16'h0000, 16'h0000});
      foreach (slots[p]) begin
        entry                     = probe_entry(p);
        probes[p].l2_carrier_bias = entry[63:48];
        table_write(1'b0, {4'(slots[p]), 4'd0}, entry);
      end
      quick_lock(lanes);
      set_loop_gains(GAINS_SHORT_B, GAINS_SHORT_A);
      start_epochs();
      start_both_bands(ids);

      // Estimates are valid from the second update after the L2 start,
      // whose lock before it counts, and the next epoch follows at the
      // minimum interval
      wait_epoch();
      for (int round = 0; round < 2; round++) begin
        wait_epoch();
        hold_epochs();
        foreach (ids[i]) begin
          bit valid;
          void'(estimate_of(ids[i], valid));
          if (!valid)
            fail($sformatf("lane %0d satellite %0d: no valid estimate in epoch %0d of two", lane_of(ids[i]),
                           ids[i] % 2, round + 1));
        end
        if (round == 0)
          void'(release_epochs(0.0));
      end

      // Entries read once every lane's report has been served
      wait_window_end();
      foreach (slots[i])
        entries.push_back({4'(slots[i]), 4'd0});
      check_accumulators(entries);
      foreach (entries[i]) begin
        entry = model.table_read(1'b1, entries[i]);
        if (entry[23:0] != 24'd8)
          fail($sformatf("accumulator entry 0x%02h counts %0d estimates, expected 8", entries[i], entry[23:0]));
      end

      // Words in effect after the next update, where the gains show
      void'(release_epochs(200.0));
      check_lane_status(ids);
      finish_epochs();
    endtask

    // =================================================================
    // Case: table read data across a ring reset and a delayed grant
    // =================================================================

    task case_table_read();
      bit [63:0] first_entry;
      bit [63:0] second_entry;
      bit [63:0] other_entry;
      bit [63:0] slot0_entry;
      bit [63:0] data;
      bit        delayed;

      first_entry  = 64'hC3A5_0F96_7E18_4BD2;
      second_entry = 64'h1E2D_3C4B_5A69_7887;
      other_entry  = 64'h0123_4567_89AB_CDEF;
      slot0_entry  = 64'h0000_0000_0000_0000;
      power_up();
      table_write(1'b0, 8'h00, slot0_entry);
      table_write(1'b0, 8'h52, first_entry);
      table_write(1'b0, 8'h97, second_entry);
      table_write(1'b1, 8'h52, 64'h0000_0012_3400_0005);

      // Read of a nonzero entry
      table_read(1'b0, 8'h52, data);
      if (data != first_entry)
        fail($sformatf("bias table entry 0x52 reads 0x%016h, written 0x%016h", data, first_entry));

      // Ring reset alone, then TBL_RDATA as the first access. A table
      // write must not bring the old word back.
      ring_reset_pulse();
      expect_table_data(64'd0, "as the first access after a ring reset");
      table_write(1'b0, 8'hA1, other_entry);
      expect_table_data(64'd0, "after a table write that followed the ring reset");
      table_read(1'b0, 8'h97, data);
      if (data != second_entry)
        fail($sformatf("bias table entry 0x97 reads 0x%016h after the ring reset, written 0x%016h", data,
                       second_entry));

      // Kept through a core reset
      enter_core_reset();
      wait_core(40);
      leave_core_reset();
      wait_table_idle();
      expect_table_data(second_entry, "after a core reset");

      // Read posted during the clear sweep of the next core reset. Lane 0
      // reports while the sweep runs, so at its end the engine serves the
      // two queued reports before the host is granted.
      core_reset_with_epoch(32'h052);
      if (!sweep_read_posted)
        fail("the table read was not posted after the core reset");
      wait_sweep_read(delayed);
      if (!delayed)
        fail("the table read was never seen pending during the clear sweep");
      expect_table_data(first_entry, "from a read granted after the clear sweep and the queued reports");
      table_read(1'b1, 8'h52, data);
      if (data != 0)
        fail($sformatf("accumulator entry 0x52 reads 0x%016h after the clear sweep", data));
      void'(release_epochs(200.0));
      wait_epoch();
      finish_epochs();
    endtask

    // =================================================================
    // Case: first report after a core reset
    // =================================================================

    // The report of the first boundary after the reset fetches the slot 0
    // entry for every satellite, and lane 0's satellite words wait in the
    // report queue until the clear sweep ends. The satellites then start
    // at the second boundary, whose epoch runs on those biases.
    task case_first_report();
      int           ids[$];
      int           slots[$];
      bit [63:0]    slot0_entry;
      int           first_tag;
      int           check_tag;
      stream_packet packet;

      ids         = '{sat_id(0, 0), sat_id(0, 1), sat_id(7, 0)};
      slots       = '{6, 13, 4};
      slot0_entry = {16'hC000, 16'hFFFF, 16'h4000, 16'h0002};
      foreach (ids[i]) begin
        satellite_signal signal;
        signal                 = add_satellite(lane_of(ids[i]), ids[i] % 2, slots[i], 900 * i - 1100);
        signal.on_l2           = 1'b0;
        signal.l1_code_bias    = slot0_entry[15:0];
        signal.l1_carrier_bias = slot0_entry[31:16];
      end
      power_up();
      load_bias_table(slots, 4'd0);
      table_write(1'b0, 8'h00, slot0_entry);

      core_reset_with_epoch();
      first_tag = boundary_tag();
      command_in_epoch(ids, CMD_START_L1, 1'b1);
      wait_epochs(2);
      check_tag = boundary_tag();
      finish_epochs();

      // Packet of the first boundary: every channel stopped
      wait_packet(first_tag, packet);
      if (first_tag != 0)
        fail($sformatf("first packet after core reset has tag %0d", first_tag));
      for (int lane = 0; lane < 8; lane++)
        for (int band = 0; band < 4; band++)
          expect_zero(packet, lane, band, "in the first packet after core reset");
      wait_packet(check_tag, packet);
      foreach (ids[i])
        expect_sums(packet, lane_of(ids[i]), 2 * (ids[i] % 2), "on the first report's biases");
    endtask

    // =================================================================
    // Case: tagged samples at the four core phases of clk_qtr
    // =================================================================

    // The bench drives each sample strobe one core cycle after a clk_qtr
    // edge, and the port delay moves it to the second, third and fourth.
    // The delay changes five core cycles after a strobe, once the old and
    // the new tap have both passed it, so the port sees a single gap of
    // nine core cycles.
    task set_sample_delay(input int delay);
      while (vif.sample_strobe !== 1'b1)
        @(negedge vif.clk_core);
      wait_core(5);
      sample_delay = delay;
    endtask

    task case_epoch_phases();
      int ids[$];
      int slots[$];

      for (int lane = 0; lane < 8; lane++) begin
        slots.push_back(lane + 2);
        void'(add_satellite(lane, lane % 2, lane + 2, 500 * lane - 1800));
        ids.push_back(sat_id(lane, lane % 2));
      end
      slots.push_back(0);
      power_up();
      load_bias_table(slots, 4'd0);
      start_epochs();
      command_in_epoch(ids, CMD_START_L1, 1'b1);
      wait_epoch();

      // Boundaries at the minimum interval, one for each phase
      for (int delay = 1; delay < 4; delay++) begin
        wait_samples(100);
        set_sample_delay(delay);
        wait_epoch();
      end
      wait_epoch();
      finish_epochs();
      check_value(0, TOP_TIMEOUT_COUNT, 32'd0);
      check_value(0, TOP_MISSING_LANES, 32'd0);
      check_value(0, TOP_EPOCH_IGNORED, 32'd0);
      check_value(0, TOP_OVERRUN, 32'd0);
      if (packets_checked < 6)
        fail($sformatf("only %0d packets checked", packets_checked));
    endtask

    // =================================================================
    // Case: START_L1 again with another Doppler
    // =================================================================

    // Words after the first update of a restarted channel, from the dumps
    // of its first whole epoch and the start values
    task check_restart_words(input int id, input stream_packet packet, input bit [31:0] doppler,
                             input bit [15:0] gains, input bit [31:0] code_rate);
      int        ip;
      int        qp;
      int        ie;
      int        qe;
      int        il;
      int        ql;
      longint    carrier_error;
      longint    code_error;
      int        state;
      int        output_word;
      int        adjust;
      bit [31:0] l1_expected;
      bit [31:0] code_expected;
      bit [31:0] value;
      bit [63:0] prompt;
      bit [63:0] early;
      bit [63:0] late;
      int        lane;
      int        slot;

      lane   = lane_of(id);
      prompt = word_at(packet, lane, 2 * (id % 2), PROMPT);
      early  = word_at(packet, lane, 2 * (id % 2), PROMPT - 1);
      late   = word_at(packet, lane, 2 * (id % 2), PROMPT + 1);
      ip     = int'($signed(prompt[47:24]));
      qp     = int'($signed(prompt[23:0]));
      ie     = int'($signed(early[47:24]));
      qe     = int'($signed(early[23:0]));
      il     = int'($signed(late[47:24]));
      ql     = int'($signed(late[23:0]));
      carrier_error = (ip >= 0) ? longint'(qp) : -longint'(qp);
      code_error    = longint'(trk_model_pkg::abs_value(ie) + trk_model_pkg::abs_value(qe))
                    - longint'(trk_model_pkg::abs_value(il) + trk_model_pkg::abs_value(ql));
      state       = trk_model_pkg::sat32(longint'($signed(doppler)) + (carrier_error >>> gains[7:4]));
      output_word = trk_model_pkg::sat32(longint'(state) + (carrier_error >>> gains[3:0]));
      adjust      = trk_model_pkg::sat32(code_error >>> gains[11:8]);
      slot        = satellites[id].slot;
      l1_expected   = 32'(longint'(slot - 7) * longint'(L1_SLOT_STEP) + longint'(output_word));
      code_expected = code_rate + 32'(adjust);

      read_register(lane + 1, sat_base(id) | LANE_L1_WORD, value);
      if (value != l1_expected || value != model.read_register(lane + 1, sat_base(id) | LANE_L1_WORD))
        fail($sformatf("lane %0d satellite %0d L1_WORD 0x%08h after the first update, expected 0x%08h (model 0x%08h)",
                       lane, id % 2, value, l1_expected, model.read_register(lane + 1, sat_base(id) | LANE_L1_WORD)));
      read_register(lane + 1, sat_base(id) | LANE_CODE_WORD, value);
      if (value != code_expected || value != model.read_register(lane + 1, sat_base(id) | LANE_CODE_WORD))
        fail($sformatf("lane %0d satellite %0d CODE_WORD 0x%08h after the first update, expected 0x%08h (model 0x%08h)",
                       lane, id % 2, value, code_expected, model.read_register(lane + 1, sat_base(id) | LANE_CODE_WORD)));
    endtask

    task case_restart_doppler();
      int              ids[$];
      int              slots[$];
      int              restarted;
      int              node;
      int              tag;
      satellite_signal signal;
      bit [31:0]       start_word;
      bit [31:0]       value;
      bit [31:0]       code_rate;
      stream_packet    packet;

      restarted = sat_id(0, 0);
      node      = lane_of(restarted) + 1;
      ids       = '{restarted, sat_id(0, 1)};
      slots     = '{10, 2, 0};
      signal    = add_satellite(0, 0, slots[0], 2500);
      void'(add_satellite(0, 1, slots[1], -1700));
      signal.on_l2 = 1'b0;
      satellites[sat_id(0, 1)].on_l2 = 1'b0;
      power_up();
      load_bias_table(slots, 4'd0);
      write_register(node, LANE_LOOP_GAINS, 32'(GAINS_SHORT_B));
      start_epochs();
      command_in_epoch(ids, CMD_START_L1, 1'b1);
      wait_epochs(3);

      // Words in effect after two updates
      hold_epochs();
      wait_samples(APPLY_SAMPLE + 40);
      read_register(node, sat_base(restarted) | LANE_L1_WORD, value);
      if (value != model.read_register(node, sat_base(restarted) | LANE_L1_WORD))
        fail($sformatf("L1_WORD 0x%08h after two updates, model 0x%08h", value,
                       model.read_register(node, sat_base(restarted) | LANE_L1_WORD)));
      void'(release_epochs(200.0));

      command_in_epoch('{restarted}, CMD_STOP);
      wait_epoch();

      // New Doppler and new loop gains, captured by the START_L1
      signal.doppler = 32'(longint'(-3100) * 4294967296 / 132812500);
      write_register(node, LANE_LOOP_GAINS, 32'(GAINS_SHORT_A));
      command_in_epoch('{restarted}, CMD_START_L1, 1'b1);
      code_rate = model.read_register(node, sat_base(restarted) | LANE_CODE_RATE);
      wait_epoch();

      // Start words hold until the first update
      hold_epochs();
      wait_samples(APPLY_SAMPLE + 40);
      start_word = 32'(longint'(signal.slot - 7) * longint'(L1_SLOT_STEP) + longint'($signed(signal.doppler)));
      read_register(node, sat_base(restarted) | LANE_L1_WORD, value);
      if (value != start_word || value != model.read_register(node, sat_base(restarted) | LANE_L1_WORD))
        fail($sformatf("L1_WORD 0x%08h after sample %0d of the restart epoch, expected the start word 0x%08h",
                       value, APPLY_SAMPLE, start_word));
      read_register(node, sat_base(restarted) | LANE_CODE_WORD, value);
      if (value != code_rate)
        fail($sformatf("CODE_WORD 0x%08h after the restart, expected CODE_RATE 0x%08h", value, code_rate));
      void'(release_epochs(200.0));

      // First update, from the restart's Doppler and gains
      wait_epoch();
      tag = boundary_tag();
      hold_epochs();
      wait_packet(tag, packet);
      check_restart_words(restarted, packet, signal.doppler, GAINS_SHORT_A, code_rate);
      void'(release_epochs(200.0));
      wait_epoch();
      finish_epochs();
    endtask

    // =================================================================
    // Case: every gate held open by its test enable
    // =================================================================

    // With scan_en high every gate passes each clock edge, as release
    // 1.1.1's clocks did, and the registers behind it are left to their
    // own load conditions. The packets and reads of all_lanes must not
    // change. The netlists have scan multiplexers on scan_en, so the case
    // is one of the RTL's alone.
    task case_test_enable();
      test_enable = 1'b1;
      case_all_lanes();
    endtask

    // =================================================================
    // Run
    // =================================================================

    task run_case();
      fork
        run_case_watchdog();
        run_cycle_counter();
        run_source();
        run_packet_keeper();
        run_ring_server();
        run_collector_clock();
        run_quiet_check();
        run_phase_watch();
        host.run_receiver();
        monitor.run();
      join_none

      case (case_name)
        "stop_one":        case_stop_one();
        "bias_frames":     case_bias_frames();
        "all_lanes":       case_all_lanes();
        "table_read":      case_table_read();
        "first_report":    case_first_report();
        "epoch_phases":    case_epoch_phases();
        "restart_doppler": case_restart_doppler();
        "test_enable":     case_test_enable();
        default:           fail($sformatf("unknown case %s", case_name));
      endcase

      $display("%s: %0d packets checked, %0d samples, %0d core cycles", case_name, packets_checked,
               samples_sent, core_cycle);
    endtask

  endclass

endpackage
