// One LMS tap step: the tap plus the floor of (first +/- second) / 2**shift, saturated.
module minerva_lms_update
  import minerva_pkg::*;
#(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [TAP_BITS-1:0]   tap,
  input  logic signed [2*X_BITS-1:0]   first,
  input  logic signed [2*X_BITS-1:0]   second,
  input  logic [3:0]                   shift,
  output logic signed [TAP_BITS-1:0]   result
);

  localparam int PRODUCT_BITS = 2 * X_BITS;
  localparam int LOW_BITS = 15;
  localparam int TOTAL_BITS = PRODUCT_BITS + 2;
  localparam logic signed [TOTAL_BITS-1:0] TAP_MAX = TOTAL_BITS'((1 <<< (TAP_BITS - 1)) - 1);
  localparam logic signed [TOTAL_BITS-1:0] TAP_MIN = -TOTAL_BITS'(1 <<< (TAP_BITS - 1));

  // The sum is never formed before the shift: both products are shifted alone and the carry
  // out of their low bits is added back, which keeps the floor exact and the path short.
  logic signed [PRODUCT_BITS-1:0] second_term;
  logic [LOW_BITS:0]              low_sum;
  logic [LOW_BITS:0]              low_carry;
  logic                           carry;
  logic signed [PRODUCT_BITS-1:0] first_high;
  logic signed [PRODUCT_BITS-1:0] second_high;
  logic signed [TOTAL_BITS-1:0]   total;

  assign second_term = SUBTRACT ? ~second : second;

  // CARRY OUT OF THE SHIFTED-OUT BITS
  assign low_sum = {1'b0, first[LOW_BITS-1:0]} + {1'b0, second_term[LOW_BITS-1:0]} + (LOW_BITS+1)'(SUBTRACT);
  assign low_carry = low_sum ^ {1'b0, first[LOW_BITS-1:0] ^ second_term[LOW_BITS-1:0]};
  assign carry = low_carry[shift];

  // SHIFTED TERMS AND SUM
  assign first_high = first >>> shift;
  assign second_high = second_term >>> shift;
  assign total = TOTAL_BITS'(tap) + TOTAL_BITS'(first_high) + TOTAL_BITS'(second_high) + TOTAL_BITS'($signed({1'b0, carry}));

  // SATURATION
  always_comb begin
    if (total > TAP_MAX) begin
      result = TAP_MAX[TAP_BITS-1:0];
    end else if (total < TAP_MIN) begin
      result = TAP_MIN[TAP_BITS-1:0];
    end else begin
      result = total[TAP_BITS-1:0];
    end
  end

endmodule
