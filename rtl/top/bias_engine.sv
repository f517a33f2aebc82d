// ============================================================================
// bias_engine.sv
// Bias table lookup and differential-bias accumulation
// ============================================================================

module bias_engine (
  input  logic            clk_core,
  input  logic            clk_half,
  input  logic            core_reset,
  input  logic            sat_toggle,
  input  logic [2:0]      sat_lane,
  input  logic            sat_satellite,
  input  logic            sat_estimate_valid,
  input  logic [3:0]      sat_slot,
  input  logic [15:0]     sat_estimate,
  input  logic [3:0]      temp_bin,
  input  logic            table_request,
  input  logic            table_write,
  input  logic            table_select,
  input  logic [7:0]      table_address,
  input  logic [63:0]     table_wdata,
  output logic            table_done,
  output logic [63:0]     table_rdata,
  output logic            table_clearing,
  output logic [7:0][7:0] bias_data,
  output logic [7:0]      bias_valid
);

  typedef struct packed {
    logic [2:0]  lane;
    logic        satellite;
    logic        estimate_valid;
    logic [7:0]  address;
    logic [15:0] estimate;
  } report_t;

  localparam logic [39:0] SUM_MAX    = 40'h7F_FFFF_FFFF;
  localparam logic [39:0] SUM_MIN    = 40'h80_0000_0000;
  localparam logic [23:0] COUNT_FULL = 24'hFF_FFFF;

  logic [3:0]      temp_bin_half;
  logic            sat_seen;
  logic            sat_arrival;
  report_t         arrival;
  logic [1:0]      queue_valid;
  report_t [1:0]   queue;
  logic [1:0]      queue_valid_next;
  report_t [1:0]   queue_next;
  report_t         head;
  logic            clearing;
  logic [7:0]      clear_address;
  logic            clear_write;
  logic [1:0]      frame_count;
  logic            frame_space;
  logic            issue;
  logic            issue_rmw;
  logic            r_valid;
  logic            r_rmw;
  report_t         r_report;
  logic            m_valid;
  logic [7:0]      m_address;
  logic [15:0]     m_estimate;
  logic [63:0]     m_word;
  logic [39:0]     m_sum;
  logic [23:0]     m_count;
  logic [39:0]     m_sum_added;
  logic            m_overflow;
  logic [63:0]     m_next;
  logic            w_valid;
  logic [7:0]      w_address;
  logic [63:0]     w_word;
  logic            host_waiting;
  logic            host_grant;
  logic            host_capture;
  logic            host_capture_read;
  logic            host_capture_select;
  logic            table_access;
  logic            table_write_enable;
  logic [7:0]      table_sram_address;
  logic [63:0]     table_read_data;
  logic            host_accumulator;
  logic            accumulator_access;
  logic            accumulator_write_enable;
  logic [7:0]      accumulator_address;
  logic [63:0]     accumulator_write_data;
  logic [63:0]     accumulator_read_data;

  // --------------------------------------------------------------------------
  // Satellite word arrival
  // --------------------------------------------------------------------------
  // The host changes the temperature bin only between epochs, so the
  // synchronized copy is steady whenever a report samples it.
  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_sync_temp_bin (
    .clk   (clk_half),
    .reset (core_reset),
    .d     (temp_bin),
    .q     (temp_bin_half)
  );

  always_ff @(posedge clk_half) begin
    if (core_reset)
      sat_seen <= 1'b0;
    else
      sat_seen <= sat_toggle;
  end

  assign sat_arrival            = sat_toggle ^ sat_seen;
  assign arrival.lane           = sat_lane;
  assign arrival.satellite      = sat_satellite;
  assign arrival.estimate_valid = sat_estimate_valid;
  assign arrival.address        = {sat_slot, temp_bin_half};
  assign arrival.estimate       = sat_estimate;

  // --------------------------------------------------------------------------
  // Report queue
  // --------------------------------------------------------------------------
  assign head = queue[0];

  always_comb begin
    queue_valid_next = queue_valid;
    queue_next       = queue;
    if (issue) begin
      queue_valid_next[0] = queue_valid[1];
      queue_next[0]       = queue[1];
      queue_valid_next[1] = 1'b0;
    end
    if (sat_arrival && !queue_valid_next[0]) begin
      queue_valid_next[0] = 1'b1;
      queue_next[0]       = arrival;
    end else if (sat_arrival) begin
      queue_valid_next[1] = 1'b1;
      queue_next[1]       = arrival;
    end
  end

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      queue_valid <= '0;
      queue       <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue       <= queue_next;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator clear sweep
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF)
        clearing <= 1'b0;
    end
  end

  // The sweep starts with the first half edge that sees core_reset low.
  assign clear_write    = clearing & ~core_reset;
  assign table_clearing = clearing;

  // --------------------------------------------------------------------------
  // Engine issue
  // --------------------------------------------------------------------------
  // The write-back owns the accumulator port in its cycle, so a new
  // read-modify-write waits for it.
  assign frame_space = ({1'b0, frame_count} + {2'b00, r_valid}) < 3'd2;
  assign issue       = queue_valid[0] && !clearing && frame_space && !(head.estimate_valid && w_valid);
  assign issue_rmw   = issue && head.estimate_valid;

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      r_valid  <= 1'b0;
      r_report <= '0;
    end else begin
      r_valid  <= issue;
      r_report <= head;
    end
  end

  assign r_rmw = r_valid & r_report.estimate_valid;

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------
  // A read of an address still in the pipeline takes the newest pending
  // sum, from the update stage first, then from the write-back.
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      m_valid    <= 1'b0;
      m_address  <= '0;
      m_estimate <= '0;
      m_word     <= '0;
    end else begin
      m_valid    <= r_rmw;
      m_address  <= r_report.address;
      m_estimate <= r_report.estimate;
      if (r_rmw) begin
        if (m_valid && m_address == r_report.address)
          m_word <= m_next;
        else if (w_valid && w_address == r_report.address)
          m_word <= w_word;
        else
          m_word <= accumulator_read_data;
      end
    end
  end

  assign m_sum       = m_word[63:24];
  assign m_count     = m_word[23:0];
  assign m_sum_added = m_sum + {{24{m_estimate[15]}}, m_estimate};
  assign m_overflow  = m_sum[39] == m_estimate[15] && m_sum_added[39] != m_sum[39];

  // A full entry is frozen. An overflowing sum saturates and marks it full.
  always_comb begin
    if (m_count == COUNT_FULL)
      m_next = m_word;
    else if (m_overflow)
      m_next = {m_sum[39] ? SUM_MIN : SUM_MAX, COUNT_FULL};
    else
      m_next = {m_sum_added, m_count + 24'd1};
  end

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      w_valid   <= 1'b0;
      w_address <= '0;
      w_word    <= '0;
    end else begin
      w_valid   <= m_valid;
      w_address <= m_address;
      w_word    <= m_next;
    end
  end

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------
  // The engine goes first. A host access to the accumulator also waits
  // until no read-modify-write is between its read and its write-back.
  assign host_waiting     = table_request & ~table_done & ~host_capture;
  assign host_grant       = host_waiting && !clearing && !issue && !(table_select && (r_rmw || m_valid || w_valid));
  assign host_accumulator = host_grant & table_select;

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      host_capture        <= 1'b0;
      host_capture_read   <= 1'b0;
      host_capture_select <= 1'b0;
    end else begin
      host_capture        <= host_grant;
      host_capture_read   <= host_grant & ~table_write;
      host_capture_select <= table_select;
    end
  end

  always_ff @(posedge clk_half) begin
    if (core_reset)
      table_done <= 1'b0;
    else if (host_capture)
      table_done <= 1'b1;
    else if (!table_request)
      table_done <= 1'b0;
  end

  always_ff @(posedge clk_half) begin
    if (core_reset)
      table_rdata <= '0;
    else if (host_capture_read)
      table_rdata <= host_capture_select ? accumulator_read_data : table_read_data;
  end

  // --------------------------------------------------------------------------
  // Bias table
  // --------------------------------------------------------------------------
  assign table_access       = issue | (host_grant & ~table_select);
  assign table_write_enable = host_grant & ~table_select & table_write;
  assign table_sram_address = issue ? head.address : table_address;

  sram_256x64 u_bias_table (
    .clk          (clk_half),
    .chip_enable  (table_access),
    .write_enable (table_write_enable),
    .address      (table_sram_address),
    .write_data   (table_wdata),
    .read_data    (table_read_data)
  );

  // --------------------------------------------------------------------------
  // Bias accumulator
  // --------------------------------------------------------------------------
  assign accumulator_access       = clear_write | issue_rmw | w_valid | host_accumulator;
  assign accumulator_write_enable = clear_write | w_valid | (host_accumulator & table_write);

  always_comb begin
    if (clear_write) begin
      accumulator_address    = clear_address;
      accumulator_write_data = '0;
    end else if (w_valid) begin
      accumulator_address    = w_address;
      accumulator_write_data = w_word;
    end else if (issue_rmw) begin
      accumulator_address    = head.address;
      accumulator_write_data = table_wdata;
    end else begin
      accumulator_address    = table_address;
      accumulator_write_data = table_wdata;
    end
  end

  sram_256x64 u_bias_accumulator (
    .clk          (clk_half),
    .chip_enable  (accumulator_access),
    .write_enable (accumulator_write_enable),
    .address      (accumulator_address),
    .write_data   (accumulator_write_data),
    .read_data    (accumulator_read_data)
  );

  // --------------------------------------------------------------------------
  // Bias links
  // --------------------------------------------------------------------------
  bias_sender u_bias_sender (
    .clk_core       (clk_core),
    .clk_half       (clk_half),
    .core_reset     (core_reset),
    .push           (r_valid),
    .push_lane      (r_report.lane),
    .push_satellite (r_report.satellite),
    .push_word      (table_read_data),
    .frame_count    (frame_count),
    .bias_data      (bias_data),
    .bias_valid     (bias_valid)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  assert property (@(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns) $onehot0({clear_write, issue_rmw, w_valid, host_accumulator}));

  assert property (@(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns) !(issue && host_grant));

  assert property (@(posedge clk_half) disable iff (core_reset !== 1'b0 || $realtime < 200ns) sat_arrival |-> !(queue_valid[1] && !issue));

endmodule
