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
  input  logic [MAC_LANES-1:0][2*X_BITS:0]          product_i,
  input  logic [MAC_LANES-1:0][2*X_BITS:0]          product_q,
  input  logic signed [FEEDBACK_BITS-1:0]           feedback_i,
  input  logic signed [FEEDBACK_BITS-1:0]           feedback_q,
  output logic [Z_BITS-1:0]                         slicer_i,
  output logic [Z_BITS-1:0]                         slicer_q,
  output symbol_tag_t                               slicer_tag
);

  localparam int ACC_BITS = 29;
  localparam int ROUND_SHIFT = 9;
  localparam int FEEDBACK_SHIFT = 7;
  localparam logic [ACC_BITS-1:0] ROUNDING = ACC_BITS'(1 << (ROUND_SHIFT - 1));

  // PRODUCT REGISTERS
  // The lane products are registered here rather than in the lanes, so the slicer input path
  // starts next to the adder and the wire from the western lanes falls in the multiply cycle.
  logic [MAC_LANES-1:0][2*X_BITS:0] term_i;
  logic [MAC_LANES-1:0][2*X_BITS:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= product_i;
    term_q <= product_q;
  end

  // ACCUMULATION
  // The products of a step, the accumulator and the DFE feedback are reduced to a sum and a
  // carry vector. The feedback is zero in the last step, so the same vectors give the slicer
  // input.
  localparam int OPERANDS = MAC_LANES + 2;

  logic [OPERANDS-1:0][ACC_BITS-1:0] operand_i;
  logic [OPERANDS-1:0][ACC_BITS-1:0] operand_q;
  logic [ACC_BITS-1:0]               acc_i;
  logic [ACC_BITS-1:0]               acc_q;
  logic [ACC_BITS-1:0]               save_i;
  logic [ACC_BITS-1:0]               save_q;
  logic [ACC_BITS-1:0]               carry_i;
  logic [ACC_BITS-1:0]               carry_q;

  always_comb begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      operand_i[lane] = ACC_BITS'(signed'(term_i[lane]));
      operand_q[lane] = ACC_BITS'(signed'(term_q[lane]));
    end
    operand_i[MAC_LANES] = acc_i;
    operand_q[MAC_LANES] = acc_q;
    operand_i[MAC_LANES+1] = ACC_BITS'(feedback_i) << FEEDBACK_SHIFT;
    operand_q[MAC_LANES+1] = ACC_BITS'(feedback_q) << FEEDBACK_SHIFT;
  end

  minerva_compressor_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (ACC_BITS)
  ) u_accumulate_i (
    .operand (operand_i),
    .sum     (save_i),
    .carry   (carry_i)
  );

  minerva_compressor_tree #(
    .OPERANDS (OPERANDS),
    .WIDTH    (ACC_BITS)
  ) u_accumulate_q (
    .operand (operand_q),
    .sum     (save_q),
    .carry   (carry_q)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      acc_i <= ROUNDING;
      acc_q <= ROUNDING;
    end else if (|phase[STEPS-1:1]) begin
      acc_i <= save_i + carry_i;
      acc_q <= save_q + carry_q;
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
