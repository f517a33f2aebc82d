// ======================================================================
// top_ring_node.sv
// Top ring node, global registers and table access
// ======================================================================

module top_ring_node (
  input  logic                 clk_ring,
  input  logic                 ring_reset,
  input  logic                 clk_core,
  input  logic                 core_reset,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           lanes_out_data,
  output logic                 lanes_out_valid,
  input  logic [7:0]           lanes_in_data,
  input  logic                 lanes_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,
  output logic [3:0]           temp_bin,
  input  trk_pkg::top_status_t top_status,
  output logic                 table_request,
  output logic                 table_write,
  output logic                 table_select,
  output logic [7:0]           table_address,
  output logic [63:0]          table_wdata,
  input  logic                 table_done,
  input  logic [63:0]          table_rdata,
  input  logic                 table_clearing
);

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_TEMP_BIN      = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS        = 8'h02;
  localparam logic [7:0]  ADDRESS_OVERRUN       = 8'h03;
  localparam logic [7:0]  ADDRESS_EPOCH_IGNORED = 8'h04;
  localparam logic [7:0]  ADDRESS_EPOCH_COUNT   = 8'h05;
  localparam logic [7:0]  ADDRESS_DIV_MISMATCH  = 8'h06;
  localparam logic [7:0]  ADDRESS_TBL_ADDR      = 8'h10;
  localparam logic [7:0]  ADDRESS_TBL_WDATA_LO  = 8'h11;
  localparam logic [7:0]  ADDRESS_TBL_WDATA_HI  = 8'h12;
  localparam logic [7:0]  ADDRESS_TBL_CMD       = 8'h13;
  localparam logic [7:0]  ADDRESS_TBL_RDATA_LO  = 8'h14;
  localparam logic [7:0]  ADDRESS_TBL_RDATA_HI  = 8'h15;
  localparam logic [7:0]  ADDRESS_TBL_STATUS    = 8'h16;
  localparam logic [31:0] CHIP_ID               = 32'h43540001;
  localparam logic [1:0]  TABLE_READ            = 2'd1;
  localparam logic [1:0]  TABLE_WRITE           = 2'd2;

  localparam int STATUS_WIDTH = $bits(trk_pkg::top_status_t) + 1;

  logic [7:0]              request_address;
  logic                    request_write;
  logic [31:0]             write_data;
  logic                    write_enable;
  logic                    register_found;
  logic                    register_busy;
  logic [31:0]             read_value;
  logic                    core_reset_ring;
  logic                    ring_reset_core;
  logic [8:0]              table_address_ring;
  logic [63:0]             table_wdata_ring;
  logic                    table_write_ring;
  logic                    table_post;
  logic                    table_pending;
  logic                    table_complete;
  logic                    table_take;
  logic                    table_finish;
  logic                    table_releasing;
  logic [63:0]             table_rdata_core;
  logic [63:0]             table_rdata_ring;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_valid;
  trk_pkg::top_status_t    top_status_copy;
  logic                    table_clearing_copy;
  logic                    status_blocked;

  // ====================================================================
  // Ring forwarding
  // ====================================================================

  // Requests to node 0 are served on the way in, before the lanes.
  ring_port u_ring_port (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .node_id         (4'd0),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (lanes_out_data),
    .out_valid       (lanes_out_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .write_data      (write_data),
    .write_enable    (write_enable),
    .register_found  (register_found),
    .register_busy   (register_busy),
    .read_value      (read_value)
  );

  // return path from lane 3
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= lanes_in_valid;
      ring_out_data  <= lanes_in_data;
    end
  end

  // ====================================================================
  // Reset crossings
  // ====================================================================

  core_reset_crossing u_core_reset_crossing (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring)
  );

  // A reset crossing follows its source at all times and has no reset of its own.
  sync_2ff u_sync_ring_reset (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (ring_reset),
    .q     (ring_reset_core)
  );

  // ====================================================================
  // Address decode
  // ====================================================================

  assign status_blocked = core_reset_ring || !status_valid;

  // Table address and data are held while an access crosses, because
  // the core takes them together with the command.
  always_comb begin
    register_found = 1'b0;
    register_busy  = 1'b0;
    read_value     = 32'h0;
    case (request_address)
      ADDRESS_ID: begin
        register_found = !request_write;
        read_value     = CHIP_ID;
      end
      ADDRESS_TEMP_BIN: begin
        register_found = 1'b1;
        read_value     = {28'h0, temp_bin};
      end
      ADDRESS_STATUS: begin
        register_found = !request_write;
        register_busy  = status_blocked;
        read_value     = {24'h0, top_status_copy.flags};
      end
      ADDRESS_OVERRUN: begin
        register_found = !request_write;
        register_busy  = status_blocked;
        read_value     = {16'h0, top_status_copy.overrun};
      end
      ADDRESS_EPOCH_IGNORED: begin
        register_found = !request_write;
        register_busy  = status_blocked;
        read_value     = {16'h0, top_status_copy.epoch_ignored};
      end
      ADDRESS_EPOCH_COUNT: begin
        register_found = !request_write;
        register_busy  = status_blocked;
        read_value     = {24'h0, top_status_copy.epoch_count};
      end
      ADDRESS_DIV_MISMATCH: begin
        register_found = !request_write;
        register_busy  = status_blocked;
        read_value     = {24'h0, top_status_copy.div_mismatch};
      end
      ADDRESS_TBL_ADDR: begin
        register_found = 1'b1;
        register_busy  = request_write && table_pending;
        read_value     = {23'h0, table_address_ring};
      end
      ADDRESS_TBL_WDATA_LO: begin
        register_found = 1'b1;
        register_busy  = request_write && table_pending;
        read_value     = table_wdata_ring[31:0];
      end
      ADDRESS_TBL_WDATA_HI: begin
        register_found = 1'b1;
        register_busy  = request_write && table_pending;
        read_value     = table_wdata_ring[63:32];
      end
      ADDRESS_TBL_CMD: begin
        register_found = 1'b1;
        register_busy  = core_reset_ring || (request_write && table_pending);
      end
      ADDRESS_TBL_RDATA_LO: begin
        register_found = !request_write;
        register_busy  = core_reset_ring || table_pending;
        read_value     = table_rdata_ring[31:0];
      end
      ADDRESS_TBL_RDATA_HI: begin
        register_found = !request_write;
        register_busy  = core_reset_ring || table_pending;
        read_value     = table_rdata_ring[63:32];
      end
      ADDRESS_TBL_STATUS: begin
        register_found = !request_write;
        register_busy  = status_blocked;
        read_value     = {30'h0, table_clearing_copy, table_pending};
      end
      default: begin
        register_found = 1'b0;
      end
    endcase
  end

  // ====================================================================
  // Ring registers
  // ====================================================================

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      temp_bin <= 4'h0;
    end else if (write_enable && request_address == ADDRESS_TEMP_BIN) begin
      temp_bin <= write_data[3:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      table_address_ring <= 9'h000;
    end else if (write_enable && request_address == ADDRESS_TBL_ADDR) begin
      table_address_ring <= write_data[8:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      table_wdata_ring <= 64'h0;
    end else if (write_enable && request_address == ADDRESS_TBL_WDATA_LO) begin
      table_wdata_ring[31:0] <= write_data;
    end else if (write_enable && request_address == ADDRESS_TBL_WDATA_HI) begin
      table_wdata_ring[63:32] <= write_data;
    end
  end

  // ====================================================================
  // Table access crossing
  // ====================================================================

  // A command word other than read or write is accepted and starts nothing.
  assign table_post = write_enable
                      && request_address == ADDRESS_TBL_CMD
                      && (write_data[1:0] == TABLE_READ || write_data[1:0] == TABLE_WRITE)
                      && write_data[31:2] == 30'h0;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      table_write_ring <= 1'b0;
    end else if (table_post) begin
      table_write_ring <= write_data[1:0] == TABLE_WRITE;
    end
  end

  command_handshake u_table_handshake (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .post            (table_post),
    .pending         (table_pending),
    .complete        (table_complete),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .take            (table_take),
    .finish          (table_finish)
  );

  // Access fields are taken with the command. A ring reset can clear the
  // ring copies no sooner than one ring period after the post, and they
  // are taken by then.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_write   <= 1'b0;
      table_select  <= 1'b0;
      table_address <= 8'h00;
      table_wdata   <= 64'h0;
    end else if (table_take) begin
      table_write   <= table_write_ring;
      table_select  <= table_address_ring[8];
      table_address <= table_address_ring[7:0];
      table_wdata   <= table_wdata_ring;
    end
  end

  // four-phase exchange with the bias engine
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_request <= 1'b0;
    end else if (table_take) begin
      table_request <= 1'b1;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_releasing <= 1'b0;
    end else if (table_request && table_done) begin
      table_releasing <= 1'b1;
    end else if (!table_done) begin
      table_releasing <= 1'b0;
    end
  end

  assign table_finish = table_releasing && !table_done;

  // The ring may be copying this register when a core reset strikes, so
  // only the ring reset clears it.
  always_ff @(posedge clk_core) begin
    if (ring_reset_core) begin
      table_rdata_core <= 64'h0;
    end else if (table_request && table_done && !table_write) begin
      table_rdata_core <= table_rdata;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      table_rdata_ring <= 64'h0;
    end else if (table_complete) begin
      table_rdata_ring <= table_rdata_core;
    end
  end

  // ====================================================================
  // Status crossing
  // ====================================================================

  status_snapshot #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_snapshot (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .status_copy     (status_copy),
    .copy_valid      (status_valid),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .status          ({top_status, table_clearing})
  );

  assign top_status_copy     = status_copy[STATUS_WIDTH-1:1];
  assign table_clearing_copy = status_copy[0];

endmodule
