// ============================================================================
// dump_buffer.sv
// Double-buffered dump SRAMs with full flags
// ============================================================================

module dump_buffer (
  input  logic        clk_qtr,
  input  logic        core_reset,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        mark_full,
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  input  logic        mark_empty,
  input  logic        empty_buffer,
  output logic [1:0]  buffer_full,
  output logic        oldest_buffer
);

  logic        access_a;
  logic        access_b;
  logic        write_a;
  logic        write_b;
  logic [7:0]  address_a;
  logic [7:0]  address_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic        read_select;

  // --------------------------------------------------------------------------
  // Port steering
  // --------------------------------------------------------------------------
  // The collector writes only an empty buffer and the stream reads only a
  // full one, so the two never meet on one macro.
  assign write_a   = write_valid & ~write_buffer;
  assign write_b   = write_valid & write_buffer;
  assign access_a  = write_a | (read_valid & ~read_buffer);
  assign access_b  = write_b | (read_valid & read_buffer);
  assign address_a = write_a ? write_address : read_address;
  assign address_b = write_b ? write_address : read_address;

  sram_256x64 u_dump_buffer_a (
    .clk          (clk_qtr),
    .chip_enable  (access_a),
    .write_enable (write_a),
    .address      (address_a),
    .write_data   (write_data),
    .read_data    (read_data_a)
  );

  sram_256x64 u_dump_buffer_b (
    .clk          (clk_qtr),
    .chip_enable  (access_b),
    .write_enable (write_b),
    .address      (address_b),
    .write_data   (write_data),
    .read_data    (read_data_b)
  );

  // Read data returns in the cycle after the access
  always_ff @(posedge clk_qtr) begin
    if (core_reset)
      read_select <= 1'b0;
    else if (read_valid)
      read_select <= read_buffer;
  end

  assign read_data = read_select ? read_data_b : read_data_a;

  // --------------------------------------------------------------------------
  // Full flags and drain order
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_qtr) begin
    for (int i = 0; i < 2; i++) begin
      if (core_reset)
        buffer_full[i] <= 1'b0;
      else if (mark_full && write_buffer == 1'(i))
        buffer_full[i] <= 1'b1;
      else if (mark_empty && empty_buffer == 1'(i))
        buffer_full[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (core_reset)
      oldest_buffer <= 1'b0;
    else if (mark_empty)
      oldest_buffer <= ~empty_buffer;
    else if (mark_full && buffer_full == 2'b00)
      oldest_buffer <= write_buffer;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait 200 ns after power-up, because gate-level runs start from
  // random register contents that the synchronous reset needs a few cycles
  // to clear.
  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) !(write_valid && read_valid && write_buffer == read_buffer));

  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) read_valid |-> buffer_full[read_buffer]);

  assert property (@(posedge clk_qtr) disable iff (core_reset !== 1'b0 || $realtime < 200ns) mark_empty |-> buffer_full[empty_buffer]);

endmodule
