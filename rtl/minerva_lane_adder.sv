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
  logic [ACC_BITS-1:0] acc_i;
  logic [ACC_BITS-1:0] acc_q;
  logic [ACC_BITS-1:0] next_acc_i;
  logic [ACC_BITS-1:0] next_acc_q;
  logic [ACC_BITS-1:0] carry_acc_i;
  logic [ACC_BITS-1:0] carry_acc_q;
  logic [ACC_BITS-1:0] save_acc_i;
  logic [ACC_BITS-1:0] save_acc_q;
  logic [ACC_BITS-1:0] feedback_term_i;
  logic [ACC_BITS-1:0] feedback_term_q;

  assign feedback_term_i = ACC_BITS'(feedback_i) << FEEDBACK_SHIFT;
  assign feedback_term_q = ACC_BITS'(feedback_q) << FEEDBACK_SHIFT;

  minerva_compressor_tree #(
    .OPERANDS (TERMS + 2),
    .WIDTH    (ACC_BITS)
  ) u_accumulate_i (
    .operand ({feedback_term_i, acc_i, term_i}),
    .sum     (save_acc_i),
    .carry   (carry_acc_i)
  );

  minerva_compressor_tree #(
    .OPERANDS (TERMS + 2),
    .WIDTH    (ACC_BITS)
  ) u_accumulate_q (
    .operand ({feedback_term_q, acc_q, term_q}),
    .sum     (save_acc_q),
    .carry   (carry_acc_q)
  );

  assign next_acc_i = save_acc_i + carry_acc_i;
  assign next_acc_q = save_acc_q + carry_acc_q;

  always_ff @(posedge clk) begin
    if (start) begin
      acc_i <= START_I;
      acc_q <= START_Q;
    end else if (|phase[STEPS-1:1]) begin
      acc_i <= next_acc_i;
      acc_q <= next_acc_q;
    end
  end

  // SLICER INPUT
  // The last products join the finished accumulator in a tree of their own, which keeps the
  // feedback out of the saturating path.
  logic [ACC_BITS-1:0] save_total_i;
  logic [ACC_BITS-1:0] save_total_q;
  logic [ACC_BITS-1:0] carry_total_i;
  logic [ACC_BITS-1:0] carry_total_q;
  logic [ACC_BITS-1:0] total_i;
  logic [ACC_BITS-1:0] total_q;

  minerva_compressor_tree #(
    .OPERANDS (TERMS + 1),
    .WIDTH    (ACC_BITS)
  ) u_total_i (
    .operand ({acc_i, term_i}),
    .sum     (save_total_i),
    .carry   (carry_total_i)
  );

  minerva_compressor_tree #(
    .OPERANDS (TERMS + 1),
    .WIDTH    (ACC_BITS)
  ) u_total_q (
    .operand ({acc_q, term_q}),
    .sum     (save_total_q),
    .carry   (carry_total_q)
  );

  assign total_i = save_total_i + carry_total_i;
  assign total_q = save_total_q + carry_total_q;

  function automatic logic [Z_BITS-1:0] round_saturate(logic [ACC_BITS-1:0] total);
    logic [ACC_BITS-ROUND_SHIFT-1:0] scaled;
    scaled = total[ACC_BITS-1:ROUND_SHIFT];
    if (scaled[ACC_BITS-ROUND_SHIFT-1:Z_BITS-1] == '0 || scaled[ACC_BITS-ROUND_SHIFT-1:Z_BITS-1] == '1) begin
      return scaled[Z_BITS-1:0];
    end
    return scaled[ACC_BITS-ROUND_SHIFT-1] ? {1'b1, {(Z_BITS-1){1'b0}}} : {1'b0, {(Z_BITS-1){1'b1}}};
  endfunction

  always_ff @(posedge clk) begin
    if (phase[STEPS]) begin
      slicer_i <= round_saturate(total_i);
      slicer_q <= round_saturate(total_q);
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
