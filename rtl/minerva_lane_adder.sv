// Lane adder tree: accumulates the lane products and the DFE feedback into the slicer input.
module minerva_lane_adder
  import minerva_pkg::*;
#(
  parameter int MAC_LANES = 4,
  parameter int STEPS = 4,
  parameter int FEEDBACK_BITS = X_BITS + 7
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      pipeline_clear,
  input  logic                                      start,
  input  logic [STEPS:1]                            phase,
  input  symbol_tag_t                               symbol_tag,
  input  logic [MAC_LANES-1:0][2*X_BITS-1:0]        product_rr,
  input  logic [MAC_LANES-1:0][2*X_BITS-1:0]        product_qq,
  input  logic [MAC_LANES-1:0][2*X_BITS-1:0]        product_rq,
  input  logic [MAC_LANES-1:0][2*X_BITS-1:0]        product_qr,
  input  logic signed [FEEDBACK_BITS-1:0]           feedback_i,
  input  logic signed [FEEDBACK_BITS-1:0]           feedback_q,
  output logic [Z_BITS-1:0]                         slicer_i,
  output logic [Z_BITS-1:0]                         slicer_q,
  output symbol_tag_t                               slicer_tag
);

  localparam int ACC_BITS = 29;
  localparam int ROUND_SHIFT = 9;
  localparam int FEEDBACK_SHIFT = 7;
  localparam int TERMS = 2 * MAC_LANES;

  // The w_q x_q products enter the real sum inverted. The missing +1 of each, one per lane
  // and step, is added once with the rounding constant.
  localparam logic [ACC_BITS-1:0] START_I = ACC_BITS'((1 << (ROUND_SHIFT - 1)) + STEPS * MAC_LANES);
  localparam logic [ACC_BITS-1:0] START_Q = ACC_BITS'(1 << (ROUND_SHIFT - 1));

  // PRODUCT TERMS
  logic [TERMS-1:0][ACC_BITS-1:0] term_i;
  logic [TERMS-1:0][ACC_BITS-1:0] term_q;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    assign term_i[2*lane] = ACC_BITS'(signed'(product_rr[lane]));
    assign term_i[2*lane+1] = ~ACC_BITS'(signed'(product_qq[lane]));
    assign term_q[2*lane] = ACC_BITS'(signed'(product_rq[lane]));
    assign term_q[2*lane+1] = ACC_BITS'(signed'(product_qr[lane]));
  end

  // ACCUMULATION
  // The products of a step and the accumulator are reduced to a sum and a carry vector. The
  // DFE feedback joins in the carry-propagate adder of the accumulator, so the last step,
  // where the feedback is zero, has one operand less in front of the rounding.
  localparam int OPERANDS = TERMS + 1;

  logic [ACC_BITS-1:0] acc_i;
  logic [ACC_BITS-1:0] acc_q;
  logic [ACC_BITS-1:0] save_i;
  logic [ACC_BITS-1:0] save_q;
  logic [ACC_BITS-1:0] carry_i;
  logic [ACC_BITS-1:0] carry_q;
  logic [ACC_BITS-1:0] feedback_term_i;
  logic [ACC_BITS-1:0] feedback_term_q;

  assign feedback_term_i = ACC_BITS'(feedback_i) << FEEDBACK_SHIFT;
  assign feedback_term_q = ACC_BITS'(feedback_q) << FEEDBACK_SHIFT;

  minerva_compressor_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (ACC_BITS)
  ) u_accumulate_i (
    .operand ({acc_i, term_i}),
    .sum     (save_i),
    .carry   (carry_i)
  );

  minerva_compressor_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (ACC_BITS)
  ) u_accumulate_q (
    .operand ({acc_q, term_q}),
    .sum     (save_q),
    .carry   (carry_q)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      acc_i <= START_I;
      acc_q <= START_Q;
    end else if (|phase[STEPS-1:1]) begin
      acc_i <= save_i + carry_i + feedback_term_i;
      acc_q <= save_q + carry_q + feedback_term_q;
    end
  end

  // SLICER INPUT
  // The rounded sum is bits 9 to 20. The bits above are added for both carries from below,
  // so the range check runs alongside the lower carry chain.
  localparam int HIGH_BITS = ACC_BITS - ROUND_SHIFT - Z_BITS + 1;
  localparam int LOW_BITS = ACC_BITS - HIGH_BITS;

  function automatic logic [Z_BITS-1:0] round_saturate(logic [ACC_BITS-1:0] save, logic [ACC_BITS-1:0] carry);
    logic [LOW_BITS:0]    low;
    logic [HIGH_BITS-1:0] high_base;
    logic [HIGH_BITS-1:0] high_next;
    logic [HIGH_BITS-1:0] high;
    logic                 fits_base;
    logic                 fits_next;
    logic                 fits;
    low = {1'b0, save[LOW_BITS-1:0]} + {1'b0, carry[LOW_BITS-1:0]};
    high_base = save[ACC_BITS-1:LOW_BITS] + carry[ACC_BITS-1:LOW_BITS];
    high_next = save[ACC_BITS-1:LOW_BITS] + carry[ACC_BITS-1:LOW_BITS] + 1'b1;
    fits_base = high_base == '0 || high_base == '1;
    fits_next = high_next == '0 || high_next == '1;
    high = low[LOW_BITS] ? high_next : high_base;
    fits = low[LOW_BITS] ? fits_next : fits_base;
    if (fits) begin
      return {high[0], low[LOW_BITS-1:ROUND_SHIFT]};
    end
    return high[HIGH_BITS-1] ? {1'b1, {(Z_BITS-1){1'b0}}} : {1'b0, {(Z_BITS-1){1'b1}}};
  endfunction

  always_ff @(posedge clk) begin
    if (phase[STEPS]) begin
      slicer_i <= round_saturate(save_i, carry_i);
      slicer_q <= round_saturate(save_q, carry_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slicer_tag <= '0;
    end else if (pipeline_clear) begin
      slicer_tag <= '0;
    end else begin
      slicer_tag <= phase[STEPS] ? symbol_tag : '0;
    end
  end

endmodule
