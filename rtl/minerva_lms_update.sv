// One LMS tap step: the tap plus the floor of the product over 2**shift, saturated.
module minerva_lms_update
  import minerva_pkg::*;
#(
  parameter int PRODUCT_BITS = 2 * X_BITS + 1
) (
  input  logic signed [TAP_BITS-1:0]     tap,
  input  logic signed [PRODUCT_BITS-1:0] product,
  input  logic [15:0]                    shift_select,   // one-hot step size
  output logic signed [TAP_BITS-1:0]     result
);

  localparam int CLAMP_BITS = TAP_BITS + 1;
  localparam int TOTAL_BITS = CLAMP_BITS + 1;
  localparam logic signed [TAP_BITS-1:0] TAP_MAX = {1'b0, {(TAP_BITS-1){1'b1}}};
  localparam logic signed [TAP_BITS-1:0] TAP_MIN = {1'b1, {(TAP_BITS-1){1'b0}}};

  // The tap is an integer, so shifting the product alone gives the same floor as shifting
  // tap * 2**shift plus the product. The shift is an AND-OR of constant shifts.
  logic signed [PRODUCT_BITS-1:0] shifted;
  logic signed [PRODUCT_BITS-1:0] candidate;
  logic signed [PRODUCT_BITS-1:0] upper;
  logic                           too_large;

  always_comb begin
    shifted = '0;
    for (int amount = 0; amount < 16; amount++) begin
      candidate = product >>> amount;
      shifted |= candidate & {PRODUCT_BITS{shift_select[amount]}};
    end
  end

  // CLAMP
  // A shifted product beyond twice the tap range saturates the tap either way, so it is
  // clamped to CLAMP_BITS, which keeps the adder short. The test reads the product bits.
  logic signed [CLAMP_BITS-1:0] clamped;

  always_comb begin
    too_large = 1'b0;
    for (int amount = 0; amount < 16; amount++) begin
      upper = product >>> (CLAMP_BITS - 1 + amount);
      too_large |= shift_select[amount] && !((&upper) || !(|upper));
    end
  end

  always_comb begin
    if (!too_large) begin
      clamped = shifted[CLAMP_BITS-1:0];
    end else if (product[PRODUCT_BITS-1]) begin
      clamped = {1'b1, {(CLAMP_BITS-1){1'b0}}};
    end else begin
      clamped = {1'b0, {(CLAMP_BITS-1){1'b1}}};
    end
  end

  // SATURATION
  logic signed [TOTAL_BITS-1:0] total;
  logic                         overflow;

  assign total = TOTAL_BITS'(tap) + TOTAL_BITS'(clamped);
  assign overflow = total[TOTAL_BITS-1] != total[TOTAL_BITS-2] || total[TOTAL_BITS-2] != total[TAP_BITS-1];

  always_comb begin
    if (!overflow) begin
      result = total[TAP_BITS-1:0];
    end else if (total[TOTAL_BITS-1]) begin
      result = TAP_MIN;
    end else begin
      result = TAP_MAX;
    end
  end

endmodule
