// ======================================================================
// ring_reset_tests.sv
// Directed case of a short ring reset while an answer is on the ring
// ======================================================================
// Interface specification, section 10.4: a ring reset in the middle of
// a ring packet loses the bytes in the ring, and a burst that is still
// running when the reset ends is dropped whole and leaves no bytes on
// the ring. The documents give no minimum low time for rst_ring_n, so a
// low pulse that a single clk_ring edge samples is legal input. The case
// sends a read of lane 7's LANE_ID and holds rst_ring_n low across one,
// two or three rising clk_ring edges, starting at the edge that takes
// byte 5, 6, 7, 8 or 9 of the burst's span, so that the reset reaches
// the top's return path while the answer passes lane 3 and the top. At
// ring_out only whole seven-byte answers may appear, and after every
// pulse a read of each node's ID is answered whole.

`timescale 1ns/1ps

package ring_reset_tests_pkg;

  import trk_pkg::*;
  import trk_bench_pkg::*;
  import ring_host_pkg::*;
  import trk_bench_tests_pkg::*;

  // Edges of the burst's span at which the pulse starts, and pulse widths
  localparam int FIRST_OFFSET = 5;
  localparam int LAST_OFFSET  = 9;
  localparam int MAX_WIDTH    = 3;

  // Rising clk_ring edges after rst_ring_n falls from which ring_out is
  // idle (interface specification, section 10.4), and ring cycles after
  // them within which every byte of a lost answer would have left
  localparam int RESET_EDGES  = 5;
  localparam int DRAIN_CYCLES = 40;

  class ring_reset_bench extends trk_bench;

    int pulses;

    function new(virtual trk_bench_if bench_if, real clock_period_ns);
      super.new(bench_if, clock_period_ns);
      test_name = "ring_reset_pulse";
      pulses    = 0;
    endfunction

    // Every burst that reached the host since the last call must be a
    // whole answer to a read of lane 7's LANE_ID
    function void check_returns(string when);
      ring_packet_t answer;
      if (host.odd_bursts.size() != 0) begin
        string bytes;
        bytes = "";
        foreach (host.odd_bursts[0].bytes[i])
          bytes = {bytes, $sformatf(" %02h", host.odd_bursts[0].bytes[i])};
        fail($sformatf("%s: a burst of %0d byte(s) left ring_out:%s", when,
                       host.odd_bursts[0].bytes.size(), bytes));
      end
      while (host.returned.size() != 0) begin
        answer = host.returned.pop_front();
        if (answer.node != 8 || answer.address != LANE_ID || answer.status != STATUS_DONE
            || answer.data != 32'd7)
          fail($sformatf("%s: an answer came back as %s status %02h data 0x%08h", when,
                         describe(answer), answer.status, answer.data));
      end
    endfunction

    // A read of lane 7's LANE_ID whose burst has rst_ring_n low across
    // 'width' rising clk_ring edges, from the edge that takes byte
    // 'offset' of its span. The host drives each byte at a falling edge,
    // so the pulse starts at the falling edge before that rising edge.
    // Bytes that leave ring_out before the reset reaches the return path
    // are a cut answer, which a reset in mid-packet may leave. From the
    // fifth rising edge after rst_ring_n falls, ring_out_valid is 0, and
    // no byte of the lost answer may follow.
    task pulse_during_read(input int offset, input int width);
      string when;
      when = $sformatf("pulse of %0d ring cycle(s) at byte %0d", width, offset);
      fork
        host.send(make_packet(1'b0, 8, LANE_ID));
        begin
          host.idle(offset + 1);
          vif.rst_ring_n = 1'b0;
          model.ring_reset();
          fork
            begin
              host.idle(width);
              vif.rst_ring_n = 1'b1;
            end
            begin
              repeat (RESET_EDGES)
                @(posedge vif.clk_ring);
              for (int edge_count = RESET_EDGES; edge_count < RESET_EDGES + DRAIN_CYCLES; edge_count++) begin
                @(negedge vif.clk_ring);
                if (vif.ring_out_valid !== 1'b0)
                  fail($sformatf("%s: ring_out_valid high with data %02h after rising edge %0d from the fall of rst_ring_n",
                                 when, vif.ring_out_data, edge_count));
              end
            end
          join
        end
      join
      host.flush(1);
      host.odd_bursts.delete();
      pulses++;
    endtask

    // After a pulse the ring serves every node again, each answer whole
    task read_every_id(input int offset, input int width);
      ring_packet_t answer;
      bit           arrived;
      for (int node = 0; node <= 8; node++) begin
        host.send(make_packet(1'b0, node, (node == 0) ? TOP_ID : LANE_ID));
        host.receive(answer, arrived);
        if (!arrived)
          fail($sformatf("read of node %0d after a pulse of %0d at byte %0d got no answer", node,
                         width, offset));
        if (answer.node != 4'(node) || answer.status != STATUS_DONE
            || (node != 0 && answer.data != 32'(node - 1)))
          fail($sformatf("read of node %0d after a pulse of %0d at byte %0d came back as %s status %02h data 0x%08h",
                         node, width, offset, describe(answer), answer.status, answer.data));
        check_returns($sformatf("reads after a pulse of %0d at byte %0d", width, offset));
      end
    endtask

    task run_case();
      fork
        run_watchdog();
        run_cycle_counter();
        run_source();
        run_ring_server();
        run_collector_clock();
        host.run_receiver();
        monitor.run();
      join_none

      power_up();
      read_every_id(0, 0);
      for (int width = 1; width <= MAX_WIDTH; width++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          pulse_during_read(offset, width);
          read_every_id(offset, width);
        end

      $display("%s: %0d pulses, %0d ring fragments, %0d core cycles", test_name, pulses,
               host.fragments, core_cycle);
    endtask

  endclass

endpackage
