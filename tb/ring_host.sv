// ======================================================================
// ring_host.sv
// Host end of the configuration ring
// ======================================================================

`timescale 1ns/1ps

package ring_host_pkg;

  import trk_bench_pkg::*;

  localparam int PACKET_BYTES   = 7;
  localparam int RETURN_TIMEOUT = 200;

  class ring_burst;
    bit [7:0] bytes[$];
  endclass

  class ring_host;

    virtual trk_bench_if vif;

    ring_packet_t returned[$];
    ring_burst    odd_bursts[$];
    bit [7:0]     incoming[$];
    int           fragments;
    bit           flushing;

    function new(virtual trk_bench_if bench_if);
      vif               = bench_if;
      vif.ring_in_data  = 8'd0;
      vif.ring_in_valid = 1'b0;
      fragments         = 0;
      flushing          = 1'b0;
    endfunction

    // =================================================================
    // Receiver
    // =================================================================

    // Bytes are taken at the falling edge, half a ring cycle after the
    // output register changes.
    task run_receiver();
      forever begin
        @(negedge vif.clk_ring);
        if (vif.ring_out_valid === 1'b1) begin
          incoming.push_back(vif.ring_out_data);
        end
        else if (incoming.size() != 0) begin
          if (incoming.size() == PACKET_BYTES && !flushing) begin
            ring_packet_t packet;
            packet.op      = incoming[0][7:6];
            packet.node    = incoming[0][3:0];
            packet.address = incoming[1];
            packet.data    = {incoming[5], incoming[4], incoming[3], incoming[2]};
            packet.status  = incoming[6];
            returned.push_back(packet);
          end
          else begin
            ring_burst burst;
            fragments++;
            if (!flushing) begin
              burst       = new();
              burst.bytes = incoming;
              odd_bursts.push_back(burst);
            end
          end
          incoming.delete();
        end
      end
    endtask

    // =================================================================
    // Sender
    // =================================================================

    task send(input ring_packet_t packet);
      bit [7:0] bytes[PACKET_BYTES];
      bytes[0] = {packet.op, 2'b00, packet.node};
      bytes[1] = packet.address;
      bytes[2] = packet.data[7:0];
      bytes[3] = packet.data[15:8];
      bytes[4] = packet.data[23:16];
      bytes[5] = packet.data[31:24];
      bytes[6] = 8'h00;
      for (int i = 0; i < PACKET_BYTES; i++) begin
        @(negedge vif.clk_ring);
        vif.ring_in_data  <= bytes[i];
        vif.ring_in_valid <= 1'b1;
      end
      @(negedge vif.clk_ring);
      vif.ring_in_data  <= 8'h00;
      vif.ring_in_valid <= 1'b0;
    endtask

    // A burst of any length, for packets cut short or run on
    task send_bytes(input bit [7:0] bytes[$]);
      foreach (bytes[i]) begin
        @(negedge vif.clk_ring);
        vif.ring_in_data  <= bytes[i];
        vif.ring_in_valid <= 1'b1;
      end
      @(negedge vif.clk_ring);
      vif.ring_in_data  <= 8'h00;
      vif.ring_in_valid <= 1'b0;
    endtask

    // Waits for the next returned packet, or gives up after the timeout
    task receive(output ring_packet_t packet, output bit arrived);
      int waited;
      waited  = 0;
      arrived = 1'b0;
      while (returned.size() == 0 && waited < RETURN_TIMEOUT) begin
        @(negedge vif.clk_ring);
        waited++;
      end
      if (returned.size() != 0) begin
        packet  = returned.pop_front();
        arrived = 1'b1;
      end
    endtask

    // Sends a list of packets back to back and collects their returns
    task batch(input ring_packet_t requests[$], output ring_packet_t responses[$],
                         output bit complete);
      bit arrived;
      complete = 1'b1;
      responses.delete();
      fork
        foreach (requests[i])
          send(requests[i]);
        for (int i = 0; i < requests.size(); i++) begin
          ring_packet_t packet;
          receive(packet, arrived);
          if (!arrived)
            complete = 1'b0;
          else
            responses.push_back(packet);
        end
      join
    endtask

    // Discards whatever is still on its way, after a ring reset
    task flush(input int cycles);
      flushing = 1'b1;
      repeat (cycles)
        @(negedge vif.clk_ring);
      returned.delete();
      incoming.delete();
      flushing = 1'b0;
    endtask

    // Cycles with no return before the host may assume the ring is empty
    task idle(input int cycles);
      repeat (cycles)
        @(negedge vif.clk_ring);
    endtask

  endclass

endpackage
