// ======================================================================
// lane_ring_node.sv
// Lane ring node and configuration registers
// ======================================================================

module lane_ring_node (
  input  logic                  clk_ring,
  input  logic                  ring_reset,
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic [2:0]            lane_index,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_valid,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_valid,
  output trk_pkg::sat_config_t  sat_config_a,
  output trk_pkg::sat_config_t  sat_config_b,
  output trk_pkg::lane_config_t lane_config,
  output logic                  command_valid,
  output logic                  command_sat,
  output logic [2:0]            command_bits,
  output logic                  ring_reset_core,
  input  trk_pkg::sat_status_t  sat_status_a,
  input  trk_pkg::sat_status_t  sat_status_b,
  input  logic [23:0]           epoch_samples
);

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [3:0] OFFSET_CTRL           = 4'h0;
  localparam logic [3:0] OFFSET_SLOT           = 4'h1;
  localparam logic [3:0] OFFSET_PCODE_STATE    = 4'h2;
  localparam logic [3:0] OFFSET_CHIP_COUNT     = 4'h3;
  localparam logic [3:0] OFFSET_CODE_PHASE     = 4'h4;
  localparam logic [3:0] OFFSET_CODE_RATE      = 4'h5;
  localparam logic [3:0] OFFSET_L1_DOPPLER     = 4'h6;
  localparam logic [3:0] OFFSET_STATUS         = 4'h8;
  localparam logic [3:0] OFFSET_L1_WORD        = 4'h9;
  localparam logic [3:0] OFFSET_L2_WORD        = 4'hA;
  localparam logic [3:0] OFFSET_CODE_WORD      = 4'hB;
  localparam logic [7:0] ADDRESS_LANE_ID       = 8'h20;
  localparam logic [7:0] ADDRESS_LOOP_GAINS    = 8'h21;
  localparam logic [7:0] ADDRESS_LOCK_MIN      = 8'h22;
  localparam logic [7:0] ADDRESS_LOCK_EPOCHS   = 8'h23;
  localparam logic [7:0] ADDRESS_EPOCH_SAMPLES = 8'h24;

  localparam trk_pkg::sat_config_t SAT_CONFIG_RESET = '{
    slot:        4'h0,
    pcode_state: 25'h1FFFFFF,
    chip_count:  23'h0,
    code_phase:  32'h0,
    code_rate:   trk_pkg::CODE_RATE_NOMINAL,
    l1_doppler:  32'h0
  };

  localparam trk_pkg::lane_config_t LANE_CONFIG_RESET = '{
    loop_gains:  16'hCAC8,
    lock_min:    24'd1024,
    lock_epochs: 2'd3
  };

  localparam int STATUS_WIDTH = 2 * $bits(trk_pkg::sat_status_t) + 24;

  logic [3:0]              node_id;
  logic [7:0]              request_address;
  logic                    request_write;
  logic [31:0]             write_data;
  logic                    write_enable;
  logic                    register_found;
  logic                    register_busy;
  logic [31:0]             read_value;
  logic                    core_reset_ring;
  logic                    satellite_space;
  logic                    selected_sat;
  logic [3:0]              offset;
  trk_pkg::sat_config_t    sat_config [2];
  trk_pkg::sat_config_t    config_read;
  trk_pkg::sat_status_t    status_read;
  logic                    command_post;
  logic                    command_pending;
  logic                    command_take;
  logic                    command_sat_ring;
  logic [2:0]              command_bits_ring;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_valid;
  trk_pkg::sat_status_t    status_copy_a;
  trk_pkg::sat_status_t    status_copy_b;
  logic [23:0]             epoch_samples_copy;
  logic                    status_blocked;

  // ====================================================================
  // Ring forwarding
  // ====================================================================

  assign node_id = {1'b0, lane_index} + 4'd1;

  ring_port u_ring_port (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .node_id         (node_id),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (ring_out_data),
    .out_valid       (ring_out_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .write_data      (write_data),
    .write_enable    (write_enable),
    .register_found  (register_found),
    .register_busy   (register_busy),
    .read_value      (read_value)
  );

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

  assign satellite_space = request_address[7:5] == 3'b000;
  assign selected_sat    = request_address[4];
  assign offset          = request_address[3:0];
  assign config_read     = sat_config[selected_sat];
  assign status_read     = selected_sat ? status_copy_b : status_copy_a;
  assign status_blocked  = core_reset_ring || !status_valid;

  // Configuration is held while a command crosses, because the core
  // takes it together with the command.
  always_comb begin
    register_found = 1'b0;
    register_busy  = 1'b0;
    read_value     = 32'h0;
    if (satellite_space) begin
      case (offset)
        OFFSET_CTRL: begin
          register_found = 1'b1;
          register_busy  = core_reset_ring || (request_write && command_pending);
        end
        OFFSET_SLOT: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = {28'h0, config_read.slot};
        end
        OFFSET_PCODE_STATE: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = {7'h0, config_read.pcode_state};
        end
        OFFSET_CHIP_COUNT: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = {9'h0, config_read.chip_count};
        end
        OFFSET_CODE_PHASE: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = config_read.code_phase;
        end
        OFFSET_CODE_RATE: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = config_read.code_rate;
        end
        OFFSET_L1_DOPPLER: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = config_read.l1_doppler;
        end
        OFFSET_STATUS: begin
          register_found = !request_write;
          register_busy  = status_blocked;
          read_value     = {24'h0, status_read.flags};
        end
        OFFSET_L1_WORD: begin
          register_found = !request_write;
          register_busy  = status_blocked;
          read_value     = status_read.l1_word;
        end
        OFFSET_L2_WORD: begin
          register_found = !request_write;
          register_busy  = status_blocked;
          read_value     = status_read.l2_word;
        end
        OFFSET_CODE_WORD: begin
          register_found = !request_write;
          register_busy  = status_blocked;
          read_value     = status_read.code_word;
        end
        default: begin
          register_found = 1'b0;
        end
      endcase
    end else begin
      case (request_address)
        ADDRESS_LANE_ID: begin
          register_found = !request_write;
          read_value     = {29'h0, lane_index};
        end
        ADDRESS_LOOP_GAINS: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = {16'h0, lane_config.loop_gains};
        end
        ADDRESS_LOCK_MIN: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = {8'h0, lane_config.lock_min};
        end
        ADDRESS_LOCK_EPOCHS: begin
          register_found = 1'b1;
          register_busy  = request_write && command_pending;
          read_value     = {30'h0, lane_config.lock_epochs};
        end
        ADDRESS_EPOCH_SAMPLES: begin
          register_found = !request_write;
          register_busy  = status_blocked;
          read_value     = {8'h0, epoch_samples_copy};
        end
        default: begin
          register_found = 1'b0;
        end
      endcase
    end
  end

  // ====================================================================
  // Configuration registers
  // ====================================================================

  for (genvar s = 0; s < 2; s++) begin : g_sat_config
    always_ff @(posedge clk_ring) begin
      if (ring_reset) begin
        sat_config[s] <= SAT_CONFIG_RESET;
      end else if (write_enable && satellite_space && selected_sat == s[0]) begin
        case (offset)
          OFFSET_SLOT:        sat_config[s].slot        <= write_data[3:0];
          OFFSET_PCODE_STATE: sat_config[s].pcode_state <= write_data[24:0];
          OFFSET_CHIP_COUNT:  sat_config[s].chip_count  <= write_data[22:0];
          OFFSET_CODE_PHASE:  sat_config[s].code_phase  <= write_data;
          OFFSET_CODE_RATE:   sat_config[s].code_rate   <= write_data;
          OFFSET_L1_DOPPLER:  sat_config[s].l1_doppler  <= write_data;
          default:            ;
        endcase
      end
    end
  end

  assign sat_config_a = sat_config[0];
  assign sat_config_b = sat_config[1];

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      lane_config <= LANE_CONFIG_RESET;
    end else if (write_enable) begin
      case (request_address)
        ADDRESS_LOOP_GAINS:  lane_config.loop_gains  <= write_data[15:0];
        ADDRESS_LOCK_MIN:    lane_config.lock_min    <= write_data[23:0];
        ADDRESS_LOCK_EPOCHS: lane_config.lock_epochs <= write_data[1:0];
        default:             ;
      endcase
    end
  end

  // ====================================================================
  // Command crossing
  // ====================================================================

  assign command_post = write_enable && satellite_space && offset == OFFSET_CTRL;

  // fields held until the next accepted write
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      command_sat_ring  <= 1'b0;
      command_bits_ring <= 3'b000;
    end else if (command_post) begin
      command_sat_ring  <= selected_sat;
      command_bits_ring <= write_data[2:0];
    end
  end

  // a command is served when taken
  command_handshake u_command_handshake (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .post            (command_post),
    .pending         (command_pending),
    .complete        (),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .take            (command_take),
    .finish          (command_take)
  );

  // The ring fields have been stable for at least one core cycle when the
  // synchronized request lets them in. A ring reset can clear them no
  // sooner than one ring period after the post, and they are taken by then.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      command_sat   <= 1'b0;
      command_bits  <= 3'b000;
    end else begin
      command_valid <= command_take;
      if (command_take) begin
        command_sat  <= command_sat_ring;
        command_bits <= command_bits_ring;
      end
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
    .status          ({sat_status_a, sat_status_b, epoch_samples})
  );

  assign status_copy_a      = status_copy[STATUS_WIDTH-1 -: $bits(trk_pkg::sat_status_t)];
  assign status_copy_b      = status_copy[24 +: $bits(trk_pkg::sat_status_t)];
  assign epoch_samples_copy = status_copy[23:0];

endmodule
