// ============================================================================
// carrier_nco.sv
// Carrier phase accumulator and sine cosine lookup
// ============================================================================

module carrier_nco (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        sample_step,
  input  logic        table_load,
  input  logic        running,
  input  logic        load_start,
  input  logic [31:0] start_word,
  input  logic        load_word,
  input  logic [31:0] staged_word,
  input  logic [15:0] carrier_bias,
  output logic [2:0]  cosine,
  output logic [2:0]  sine,
  output logic [31:0] word
);

  logic [31:0] phase;
  logic [3:0]  table_index;

  // Phase and word
  // Loads happen in the sample's first cycle, the step in its second, so a
  // channel started on this sample mixes it with phase 0.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      phase <= '0;
      word  <= '0;
    end else begin
      if (load_start) begin
        phase <= '0;
        word  <= start_word;
      end else begin
        if (load_word) begin
          word <= staged_word;
        end
        if (sample_step & running) begin
          phase <= phase + word;
        end
      end
    end
  end

  // Table index
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_index <= '0;
    end else if (sample_step) begin
      table_index <= 4'((phase[31:16] + carrier_bias) >> 12);
    end
  end

  // Cosine and sine as sign and magnitude code (0, 2, 3, 4); the sine is the
  // cosine twelve entries on
  function automatic logic [2:0] cosine_weight_of(input logic [3:0] index);
    logic [2:0] weight;
    case (index)
      4'd0:    weight = 3'b011;
      4'd1:    weight = 3'b011;
      4'd2:    weight = 3'b010;
      4'd3:    weight = 3'b001;
      4'd4:    weight = 3'b000;
      4'd5:    weight = 3'b101;
      4'd6:    weight = 3'b110;
      4'd7:    weight = 3'b111;
      4'd8:    weight = 3'b111;
      4'd9:    weight = 3'b111;
      4'd10:   weight = 3'b110;
      4'd11:   weight = 3'b101;
      4'd12:   weight = 3'b000;
      4'd13:   weight = 3'b001;
      4'd14:   weight = 3'b010;
      default: weight = 3'b011;
    endcase
    return weight;
  endfunction

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cosine <= '0;
      sine   <= '0;
    end else if (table_load) begin
      cosine <= cosine_weight_of(table_index);
      sine   <= cosine_weight_of(table_index + 4'd12);
    end
  end

endmodule
