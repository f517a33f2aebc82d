// ======================================================================
// ring_port.sv
// Byte-ring framing, request decode and response insertion
// ======================================================================

module ring_port (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic [3:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [31:0] write_data,
  output logic        write_enable,
  input  logic        register_found,
  input  logic        register_busy,
  input  logic [31:0] read_value
);

  // ====================================================================
  // Packet format
  // ====================================================================
  localparam logic [1:0] OP_WRITE       = 2'b01;
  localparam logic [1:0] OP_READ        = 2'b10;
  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_BUSY    = 8'h02;
  localparam logic [7:0] STATUS_MISSING = 8'h03;
  localparam logic [2:0] BYTE_HEADER    = 3'd0;
  localparam logic [2:0] BYTE_ADDRESS   = 3'd1;
  localparam logic [2:0] BYTE_DATA_LOW  = 3'd2;
  localparam logic [2:0] BYTE_DATA_HIGH = 3'd5;
  localparam logic [2:0] BYTE_STATUS    = 3'd6;
  localparam logic [2:0] BYTE_BEYOND    = 3'd7;

  logic [2:0]  byte_count;
  logic        framed;
  logic        addressed;
  logic        selected;
  logic        data_byte;
  logic        accepted;
  logic [7:0]  access_status;
  logic [23:0] read_shift;
  logic [1:0]  read_status;
  logic [7:0]  response;

  // ====================================================================
  // Framing
  // ====================================================================

  // byte index within the burst, held at 7 past a long burst
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      byte_count <= BYTE_HEADER;
    end else if (!in_valid) begin
      byte_count <= BYTE_HEADER;
    end else if (byte_count != BYTE_BEYOND) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // A burst that is already running when ring reset ends is dropped whole,
  // because its first byte after the reset is not a header. An idle input
  // in the last reset cycle counts as the gap before a packet.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      framed <= !in_valid;
    end else if (!in_valid) begin
      framed <= 1'b1;
    end
  end

  // ====================================================================
  // Request decode
  // ====================================================================

  // header match
  assign addressed = framed
                     && (in_data[7:6] == OP_WRITE || in_data[7:6] == OP_READ)
                     && in_data[5:4] == 2'b00
                     && in_data[3:0] == node_id;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      selected      <= 1'b0;
      request_write <= 1'b0;
    end else if (!in_valid) begin
      selected      <= 1'b0;
    end else if (byte_count == BYTE_HEADER) begin
      selected      <= addressed;
      request_write <= in_data[7:6] == OP_WRITE;
    end
  end

  // address byte
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      request_address <= 8'h00;
    end else if (in_valid && selected && byte_count == BYTE_ADDRESS) begin
      request_address <= in_data;
    end
  end

  // write data, least significant byte first
  assign data_byte = byte_count >= BYTE_DATA_LOW && byte_count <= BYTE_DATA_HIGH;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      write_data <= 32'h0;
    end else if (in_valid && selected && request_write && data_byte) begin
      write_data <= {in_data, write_data[31:8]};
    end
  end

  // access outcome
  assign accepted = register_found && !register_busy;

  always_comb begin
    if (!register_found) begin
      access_status = STATUS_MISSING;
    end else if (register_busy) begin
      access_status = STATUS_BUSY;
    end else begin
      access_status = STATUS_DONE;
    end
  end

  // A write takes effect only when its status byte arrives, so a packet
  // cut short by an idle cycle changes nothing.
  assign write_enable = in_valid
                        && selected
                        && request_write
                        && byte_count == BYTE_STATUS
                        && accepted;

  // ====================================================================
  // Response insertion
  // ====================================================================

  // Read word and status are taken together on the first data byte, so
  // the four bytes and the status of one reply always agree.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      read_shift  <= 24'h0;
      read_status <= 2'd0;
    end else if (in_valid && selected && !request_write && byte_count == BYTE_DATA_LOW) begin
      read_shift  <= accepted ? read_value[31:8] : 24'h0;
      read_status <= access_status[1:0];
    end else if (in_valid && data_byte) begin
      read_shift  <= {8'h00, read_shift[23:8]};
    end
  end

  always_comb begin
    response = in_data;
    if (selected && !request_write && byte_count == BYTE_DATA_LOW) begin
      response = accepted ? read_value[7:0] : 8'h00;
    end else if (selected && !request_write && data_byte) begin
      response = read_shift[7:0];
    end else if (selected && byte_count == BYTE_STATUS) begin
      response = request_write ? access_status : {6'h00, read_status};
    end
  end

  // output register
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
    end else begin
      out_valid <= in_valid && framed;
      out_data  <= response;
    end
  end

endmodule
