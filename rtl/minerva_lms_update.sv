// One LMS tap step: the tap plus the floor of (first +/- second) / 2**shift, saturated.
module minerva_lms_update
  import minerva_pkg::*;
#(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [TAP_BITS+14:0]  tap_scaled,   // tap * 2**shift
  input  logic signed [2*X_BITS-1:0]   first,
  input  logic signed [2*X_BITS-1:0]   second,
  input  logic [3:0]                   shift,
  output logic signed [TAP_BITS-1:0]   result
);

  localparam int SCALED_BITS = TAP_BITS + 15;
  localparam int TOTAL_BITS = SCALED_BITS + 1;
  localparam logic signed [TAP_BITS-1:0] TAP_MAX = {1'b0, {(TAP_BITS-1){1'b1}}};
  localparam logic signed [TAP_BITS-1:0] TAP_MIN = {1'b1, {(TAP_BITS-1){1'b0}}};

  // The tap arrives scaled up by the step size, so one sum and one shift give the floor
  // exactly. Overflow is found on the sum before the shift, in parallel with it.
  logic signed [TOTAL_BITS-1:0] total;
  logic signed [TOTAL_BITS-1:0] shifted;
  logic [TOTAL_BITS-1:0]        limit_mask;
  logic                         overflow;

  if (SUBTRACT) begin : g_subtract
    assign total = TOTAL_BITS'(tap_scaled) + TOTAL_BITS'(first) - TOTAL_BITS'(second);
  end else begin : g_add
    assign total = TOTAL_BITS'(tap_scaled) + TOTAL_BITS'(first) + TOTAL_BITS'(second);
  end

  assign shifted = total >>> shift;

  // SATURATION
  // The shifted sum fits when bits TAP_BITS-1+shift and up of the sum equal its sign.
  always_comb begin
    for (int index = 0; index < TOTAL_BITS; index++) begin
      limit_mask[index] = index >= TAP_BITS - 1 + int'(shift);
    end
  end

  assign overflow = |((total ^ {TOTAL_BITS{total[TOTAL_BITS-1]}}) & limit_mask);

  always_comb begin
    if (!overflow) begin
      result = shifted[TAP_BITS-1:0];
    end else if (total[TOTAL_BITS-1]) begin
      result = TAP_MIN;
    end else begin
      result = TAP_MAX;
    end
  end

endmodule
