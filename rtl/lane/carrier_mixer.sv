// ============================================================================
// carrier_mixer.sv
// Complex sample times carrier replica
// ============================================================================

module carrier_mixer (
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       prepare,
  input  logic       operand_load,
  input  logic [7:0] sample,
  input  logic [2:0] cosine,
  input  logic [2:0] sine,
  output logic [6:0] mixed_i,
  output logic [6:0] mixed_q
);

  logic [3:0] sample_i;
  logic [3:0] sample_q;
  logic [5:0] triple_i;
  logic [5:0] triple_q;
  logic [6:0] i_cos;
  logic [6:0] q_sin;
  logic [6:0] q_cos;
  logic [6:0] i_sin;
  logic       minus_sine;

  // Sample and its triple
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_i <= '0;
      sample_q <= '0;
      triple_i <= '0;
      triple_q <= '0;
    end else if (prepare) begin
      sample_i <= sample[7:4];
      sample_q <= sample[3:0];
      triple_i <= 6'($signed(sample[7:4]) * 6'sd3);
      triple_q <= 6'($signed(sample[3:0]) * 6'sd3);
    end
  end

  // Magnitude products: code 1, 2, 3 stands for 2, 3, 4
  function automatic logic [6:0] product(input logic [3:0] value, input logic [5:0] triple,
                                         input logic [1:0] magnitude);
    logic [6:0] result;
    case (magnitude)
      2'd1:    result = {{2{value[3]}}, value, 1'b0};
      2'd2:    result = {triple[5], triple};
      2'd3:    result = {value[3], value, 2'b00};
      default: result = 7'd0;
    endcase
    return result;
  endfunction

  assign i_cos      = product(sample_i, triple_i, cosine[1:0]);
  assign q_sin      = product(sample_q, triple_q, sine[1:0]);
  assign q_cos      = product(sample_q, triple_q, cosine[1:0]);
  assign i_sin      = product(sample_i, triple_i, sine[1:0]);
  assign minus_sine = ~sine[2];

  // Signed sums, each negation as inversion plus a carry in; magnitudes stay
  // within 48, so seven bits hold them
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else if (operand_load) begin
      mixed_i <= (i_cos ^ {7{cosine[2]}}) + (q_sin ^ {7{sine[2]}}) + 7'(cosine[2]) + 7'(sine[2]);
      mixed_q <= (q_cos ^ {7{cosine[2]}}) + (i_sin ^ {7{minus_sine}}) + 7'(cosine[2]) + 7'(minus_sine);
    end
  end

endmodule
