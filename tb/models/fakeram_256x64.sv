// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the whole word and returns the old word on rd_out.
  // Read data is unknown after a cycle without ce_in, as in the macro.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 256; i++) begin
            memory[i] <= 'x;
          end
        end else begin
          memory[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
