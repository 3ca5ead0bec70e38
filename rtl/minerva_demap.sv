// Max-log soft demapper for 16- and 64-QAM with LLR scaling and 5-bit saturation.
module minerva_demap
  import minerva_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pipeline_clear,
  input  logic [1:0]               modulation,
  input  logic [7:0]               llr_scale,
  input  logic [Z_BITS-1:0]        slicer_i,
  input  logic [Z_BITS-1:0]        slicer_q,
  input  symbol_tag_t              slicer_tag,
  output logic [LLR_WORD_BITS-1:0] llr_word,
  output logic                     llr_word_valid
);

  localparam int SCALED_BITS = Z_BITS + 8;         // |v| * scale, unsigned
  localparam int WIDE_BITS = SCALED_BITS + 1;

  // All three distances of an axis are affine in |v| (L0 = v, L1 = 512 - |v|, L2 = 256 - ||v| - 512|), so edge 12
  // scales |v| once per axis and edge 13 forms every scaled distance with one subtraction from it.

  // SCALED MAGNITUDES
  logic [SCALED_BITS-1:0] scaled [2];               // I, Q
  logic                   negative [2];
  logic                   scaled_valid;

  // |v| * scale as (v ^ sign) * scale + sign * scale, which keeps the negation inside the multiplier's adder tree.
  function automatic logic [SCALED_BITS-1:0] scale_magnitude(input logic [Z_BITS-1:0] value, input logic [7:0] scale);
    logic [Z_BITS-1:0] flipped;
    flipped = value ^ {Z_BITS{value[Z_BITS-1]}};
    return flipped * scale + (value[Z_BITS-1] ? SCALED_BITS'(scale) : SCALED_BITS'(0));
  endfunction

  always_ff @(posedge clk) begin
    scaled[0] <= scale_magnitude(slicer_i, llr_scale);
    scaled[1] <= scale_magnitude(slicer_q, llr_scale);
    negative[0] <= slicer_i[Z_BITS-1];
    negative[1] <= slicer_q[Z_BITS-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (pipeline_clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= slicer_tag.valid && !slicer_tag.training;
    end
  end

  // SCALED DISTANCES, ROUNDING AND SATURATION
  // Each term below already carries the rounding constant 128.
  function automatic logic [LLR_BITS-1:0] saturate_llr(input logic signed [WIDE_BITS-1:0] rounded_product);
    logic signed [WIDE_BITS-9:0] rounded;
    rounded = rounded_product[WIDE_BITS-1:8];
    if (rounded > (WIDE_BITS-8)'(15)) begin
      return 5'd15;
    end else if (rounded < -(WIDE_BITS-8)'(15)) begin
      return 5'b10001;
    end
    return rounded[LLR_BITS-1:0];
  endfunction

  logic signed [WIDE_BITS-1:0] half_scale;         // 256 * scale
  logic signed [WIDE_BITS-1:0] full_scale;         // 512 * scale
  logic signed [WIDE_BITS-1:0] outer_term;         // 768 * scale + 128
  logic signed [WIDE_BITS-1:0] inner_term;         // 256 * scale - 128
  logic [LLR_BITS-1:0]         llr [6];            // I.L0, I.L1, I.L2, Q.L0, Q.L1, Q.L2

  assign half_scale = WIDE_BITS'({llr_scale, 8'd0});
  assign full_scale = WIDE_BITS'({llr_scale, 9'd0});
  assign outer_term = half_scale + full_scale + WIDE_BITS'(128);
  assign inner_term = half_scale - WIDE_BITS'(128);

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [WIDE_BITS-1:0] product;
    logic                        inner;              // |v| < 512

    assign product = WIDE_BITS'(scaled[axis]);
    assign inner = product < full_scale;

    assign llr[3*axis] = saturate_llr(negative[axis] ? WIDE_BITS'(128) - product : product + WIDE_BITS'(128));
    assign llr[3*axis+1] = saturate_llr(full_scale + WIDE_BITS'(128) - product);
    assign llr[3*axis+2] = saturate_llr(inner ? product - inner_term : outer_term - product);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_word_valid <= 1'b0;
    end else if (pipeline_clear) begin
      llr_word_valid <= 1'b0;
    end else begin
      llr_word_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (modulation == MOD_16QAM) begin
      llr_word <= {10'd0, llr[4], llr[3], llr[1], llr[0]};
    end else begin
      llr_word <= {llr[5], llr[4], llr[3], llr[2], llr[1], llr[0]};
    end
  end

endmodule
