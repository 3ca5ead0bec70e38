// Four-tap DFE on decisions: taps, decision history, feedback sum and LMS update.
module minerva_dfe
  import minerva_pkg::*;
#(
  parameter int STEPS = 4,
  parameter int FEEDBACK_BITS = X_BITS + 7
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 load_presets,
  input  logic [DFE_TAPS*2*PRESET_BITS-1:0]    dfe_preset,
  input  logic                                 pipeline_clear,
  input  logic                                 start,
  input  logic                                 pass_start,        // with start
  input  logic                                 older_valid,
  input  logic [STEPS:1]                       phase,
  input  logic                                 symbol_pass_start, // symbol in the MAC lanes
  input  logic                                 deciding,
  input  logic                                 deciding_pass_start,
  input  logic                                 next_deciding,       // the slicer decides in the next cycle
  input  logic                                 next_deciding_pass_start,
  input  logic signed [3:0]                    decision_next_i,   // level in units of 128
  input  logic signed [3:0]                    decision_next_q,
  input  logic signed [X_BITS-1:0]             error_i,
  input  logic signed [X_BITS-1:0]             error_q,
  input  logic [3:0]                           mu_dfe,
  output logic signed [FEEDBACK_BITS-1:0]      feedback_i,        // minus the DFE sum, in units of 128
  output logic signed [FEEDBACK_BITS-1:0]      feedback_q
);

  localparam int WEIGHT_SHIFT = TAP_BITS - X_BITS;
  localparam int TERM_BITS = X_BITS + 5;
  localparam int SHIFTED_BITS = TERM_BITS + 7;
  localparam int CLAMP_BITS = TAP_BITS + 1;
  localparam int TOTAL_BITS = CLAMP_BITS + 1;
  localparam int HISTORY = DFE_TAPS + 1;
  localparam logic signed [TOTAL_BITS-1:0] TAP_MAX = TOTAL_BITS'((1 <<< (TAP_BITS - 1)) - 1);
  localparam logic signed [TOTAL_BITS-1:0] TAP_MIN = -TOTAL_BITS'(1 <<< (TAP_BITS - 1));

  // DECISION HISTORY
  // history[0] is the newest decision, stored negated so that neither the feedback nor the
  // tap step needs a negation in its path. A pass start clears the rest when its own
  // decision is written; the feedback of that symbol is cleared separately.
  logic signed [3:0] history_i [HISTORY];
  logic signed [3:0] history_q [HISTORY];

  logic signed [3:0] next_history_i [HISTORY];
  logic signed [3:0] next_history_q [HISTORY];

  always_comb begin
    for (int index = 0; index < HISTORY; index++) begin
      next_history_i[index] = history_i[index];
      next_history_q[index] = history_q[index];
    end
    if (load_presets) begin
      for (int index = 0; index < HISTORY; index++) begin
        next_history_i[index] = '0;
        next_history_q[index] = '0;
      end
    end else if (deciding) begin
      next_history_i[0] = -decision_next_i;
      next_history_q[0] = -decision_next_q;
      for (int index = 1; index < HISTORY; index++) begin
        next_history_i[index] = deciding_pass_start ? '0 : history_i[index-1];
        next_history_q[index] = deciding_pass_start ? '0 : history_q[index-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HISTORY; index++) begin
        history_i[index] <= '0;
        history_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < HISTORY; index++) begin
        history_i[index] <= next_history_i[index];
        history_q[index] <= next_history_q[index];
      end
    end
  end

  // TAPS
  // The step of the newer error is shifted in phase STEPS-1, the cycle before the next start
  // commits it, so the tap update is one subtraction. The tap is an integer, so the floor
  // of the shifted step alone equals that of the shifted difference.
  logic signed [TAP_BITS-1:0]     tap_i [DFE_TAPS];
  logic signed [TAP_BITS-1:0]     tap_q [DFE_TAPS];
  logic signed [TERM_BITS-1:0]    step_i [DFE_TAPS];  // e conj(d), in units of 128
  logic signed [TERM_BITS-1:0]    step_q [DFE_TAPS];
  logic signed [CLAMP_BITS-1:0]   shifted_i [DFE_TAPS];
  logic signed [CLAMP_BITS-1:0]   shifted_q [DFE_TAPS];
  logic signed [TAP_BITS-1:0]     updated_i [DFE_TAPS];
  logic signed [TAP_BITS-1:0]     updated_q [DFE_TAPS];
  logic [15:0]                    shift_select;       // one-hot step size
  logic                           commit;

  assign commit = start && older_valid && !pass_start;

  // The step size only changes at a burst start, long before the first update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_select <= '0;
    end else begin
      shift_select <= 16'(1) << mu_dfe;
    end
  end

  // A shifted step beyond twice the tap range saturates the tap either way, so it is clamped
  // to CLAMP_BITS, which keeps the tap adder short.
  function automatic logic signed [CLAMP_BITS-1:0] shift_step(logic signed [TERM_BITS-1:0] term,
                                                              logic [15:0] select);
    logic signed [SHIFTED_BITS-1:0] scaled;
    logic signed [SHIFTED_BITS-1:0] candidate;
    logic signed [SHIFTED_BITS-1:0] upper;
    logic signed [SHIFTED_BITS-1:0] result;
    logic                           too_large;
    scaled = {term, 7'd0};
    result = '0;
    too_large = 1'b0;
    for (int amount = 0; amount < 16; amount++) begin
      candidate = scaled >>> amount;
      upper = scaled >>> (CLAMP_BITS - 1 + amount);
      result |= candidate & {SHIFTED_BITS{select[amount]}};
      too_large |= select[amount] && !((&upper) || !(|upper));
    end
    if (too_large) begin
      return term < 0 ? {1'b1, {(CLAMP_BITS-1){1'b0}}} : {1'b0, {(CLAMP_BITS-1){1'b1}}};
    end
    return result[CLAMP_BITS-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        shifted_i[index] <= '0;
        shifted_q[index] <= '0;
      end
    end else if (phase[STEPS-1]) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        shifted_i[index] <= shift_step(step_i[index], shift_select);
        shifted_q[index] <= shift_step(step_q[index], shift_select);
      end
    end
  end

  // The difference is a carry select on the low half of the tap, both upper halves saturated
  // ahead of the carry, so the longest carry chain is about half the tap width.
  localparam int TAP_LOW_BITS = TAP_BITS / 2;
  localparam int TAP_HIGH_BITS = TOTAL_BITS - TAP_LOW_BITS;

  function automatic logic signed [TAP_BITS-1:0] saturate_high(logic signed [TAP_HIGH_BITS-1:0] high,
                                                               logic [TAP_LOW_BITS-1:0] low);
    if (high[TAP_HIGH_BITS-1] != high[TAP_HIGH_BITS-2] || high[TAP_HIGH_BITS-2] != high[TAP_BITS-1-TAP_LOW_BITS]) begin
      return high[TAP_HIGH_BITS-1] ? TAP_MIN[TAP_BITS-1:0] : TAP_MAX[TAP_BITS-1:0];
    end
    return {high[TAP_BITS-1-TAP_LOW_BITS:0], low};
  endfunction

  function automatic logic signed [TAP_BITS-1:0] step_tap(logic signed [TAP_BITS-1:0] tap,
                                                          logic signed [CLAMP_BITS-1:0] shifted);
    logic [TAP_LOW_BITS:0]              low;
    logic signed [TAP_HIGH_BITS-1:0]    tap_high;
    logic signed [TAP_HIGH_BITS-1:0]    inverted_high;
    logic signed [TAP_BITS-1:0]         result_0;
    logic signed [TAP_BITS-1:0]         result_1;
    low = {1'b0, tap[TAP_LOW_BITS-1:0]} + {1'b0, ~shifted[TAP_LOW_BITS-1:0]} + 1'b1;
    tap_high = TAP_HIGH_BITS'(tap >>> TAP_LOW_BITS);
    inverted_high = ~TAP_HIGH_BITS'(shifted >>> TAP_LOW_BITS);
    result_0 = saturate_high(tap_high + inverted_high, low[TAP_LOW_BITS-1:0]);
    result_1 = saturate_high(tap_high + inverted_high + 1'b1, low[TAP_LOW_BITS-1:0]);
    return low[TAP_LOW_BITS] ? result_1 : result_0;
  endfunction

  always_comb begin
    for (int index = 0; index < DFE_TAPS; index++) begin
      updated_i[index] = step_tap(tap_i[index], shifted_i[index]);
      updated_q[index] = step_tap(tap_q[index], shifted_q[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        tap_i[index] <= '0;
        tap_q[index] <= '0;
      end
    end else if (load_presets) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        tap_i[index] <= {dfe_preset[2*PRESET_BITS*index +: PRESET_BITS], 2'b00};
        tap_q[index] <= {dfe_preset[2*PRESET_BITS*index+PRESET_BITS +: PRESET_BITS], 2'b00};
      end
    end else if (commit) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        tap_i[index] <= updated_i[index];
        tap_q[index] <= updated_q[index];
      end
    end
  end

  // LMS STEP OF THE NEWER ERROR
  // In phase STEPS-2 history[0] is the decision of that error's own symbol. Each step is the
  // sum of two error-times-level products, formed as radix-4 Booth rows read straight from the
  // error and history registers, reduced together and summed once.
  localparam int STEP_ROWS = 5;

  // Booth digit of a level as negative, two and one.
  function automatic logic [2:0] level_digit(logic signed [3:0] level, int digit);
    logic [2:0] bits;
    bits = {level[2*digit+1], level[2*digit], digit == 0 ? 1'b0 : level[2*digit-1]};
    return {bits[2], (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]), bits[1] ^ bits[0]};
  endfunction

  // Row of value * digit, inverted when negative; its +1 is added elsewhere.
  function automatic logic [TERM_BITS-1:0] level_row(logic signed [X_BITS-1:0] value,
                                                     logic [2:0] code,
                                                     logic negate);
    logic [TERM_BITS-1:0] magnitude;
    magnitude = code[0] ? TERM_BITS'(value) : (code[1] ? TERM_BITS'(value) << 1 : '0);
    return magnitude ^ {TERM_BITS{code[2] ^ negate}};
  endfunction

  // Rows of sign_a * value_a * level_a + sign_b * value_b * level_b. The +1 bits of inverted
  // rows go in the free low bits of the upper rows and in a fifth row.
  function automatic logic [STEP_ROWS-1:0][TERM_BITS-1:0] level_rows(logic signed [X_BITS-1:0] value_a,
                                                                     logic signed [3:0] level_a,
                                                                     logic negate_a,
                                                                     logic signed [X_BITS-1:0] value_b,
                                                                     logic signed [3:0] level_b,
                                                                     logic negate_b);
    logic [STEP_ROWS-1:0][TERM_BITS-1:0] rows;
    logic [2:0]                          low_a;
    logic [2:0]                          low_b;
    logic [2:0]                          high_a;
    logic [2:0]                          high_b;
    logic                                invert_high_a;
    logic                                invert_high_b;
    low_a = level_digit(level_a, 0);
    low_b = level_digit(level_b, 0);
    high_a = level_digit(level_a, 1);
    high_b = level_digit(level_b, 1);
    invert_high_a = high_a[2] ^ negate_a;
    invert_high_b = high_b[2] ^ negate_b;
    rows[0] = level_row(value_a, low_a, negate_a);
    rows[1] = level_row(value_b, low_b, negate_b);
    rows[2] = level_row(value_a, high_a, negate_a) << 2;
    rows[3] = level_row(value_b, high_b, negate_b) << 2;
    rows[2][0] = low_b[2] ^ negate_b;
    rows[3][0] = low_a[2] ^ negate_a;
    rows[4] = '0;
    rows[4][2] = invert_high_a ^ invert_high_b;
    rows[4][3] = invert_high_a & invert_high_b;
    return rows;
  endfunction

  // Carry select on the low half, so the longest carry chain is about half the width.
  localparam int LOW_BITS = TERM_BITS / 2;

  function automatic logic [TERM_BITS-1:0] split_sum(logic [TERM_BITS-1:0] save, logic [TERM_BITS-1:0] carry);
    logic [LOW_BITS:0]             low;
    logic [TERM_BITS-LOW_BITS-1:0] high_0;
    logic [TERM_BITS-LOW_BITS-1:0] high_1;
    low = {1'b0, save[LOW_BITS-1:0]} + {1'b0, carry[LOW_BITS-1:0]};
    high_0 = save[TERM_BITS-1:LOW_BITS] + carry[TERM_BITS-1:LOW_BITS];
    high_1 = save[TERM_BITS-1:LOW_BITS] + carry[TERM_BITS-1:LOW_BITS] + 1'b1;
    return {low[LOW_BITS] ? high_1 : high_0, low[LOW_BITS-1:0]};
  endfunction

  // The history holds negated levels, so e conj(d) has real part -(e_i h_i + e_q h_q) and
  // imaginary part e_i h_q - e_q h_i.
  for (genvar tap = 0; tap < DFE_TAPS; tap++) begin : g_step
    logic signed [3:0]                   level_i;
    logic signed [3:0]                   level_q;
    logic [STEP_ROWS-1:0][TERM_BITS-1:0] rows_i;
    logic [STEP_ROWS-1:0][TERM_BITS-1:0] rows_q;
    logic [TERM_BITS-1:0]                save_i;
    logic [TERM_BITS-1:0]                save_q;
    logic [TERM_BITS-1:0]                carry_i;
    logic [TERM_BITS-1:0]                carry_q;

    assign level_i = history_i[tap+1];
    assign level_q = history_q[tap+1];
    assign rows_i = level_rows(error_i, level_i, 1'b1, error_q, level_q, 1'b1);
    assign rows_q = level_rows(error_i, level_q, 1'b0, error_q, level_i, 1'b1);

    minerva_compressor_tree #(
      .OPERANDS (STEP_ROWS),
      .WIDTH    (TERM_BITS)
    ) u_step_i (
      .operand (rows_i),
      .sum     (save_i),
      .carry   (carry_i)
    );

    minerva_compressor_tree #(
      .OPERANDS (STEP_ROWS),
      .WIDTH    (TERM_BITS)
    ) u_step_q (
      .operand (rows_q),
      .sum     (save_q),
      .carry   (carry_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_i[tap] <= '0;
        step_q[tap] <= '0;
      end else if (phase[STEPS-2]) begin
        step_i[tap] <= split_sum(save_i, carry_i);
        step_q[tap] <= split_sum(save_q, carry_q);
      end
    end
  end

  function automatic logic [TERM_BITS-1:0] select(logic signed [3:0] level,
                                                   logic [3:0][TERM_BITS-1:0] multiple);
    logic [3:0] magnitude;
    magnitude = level < 0 ? 4'(-level) : 4'(level);
    case (magnitude)
      4'd1: return multiple[0];
      4'd2: return {multiple[0][TERM_BITS-2:0], 1'b0};
      4'd3: return multiple[1];
      4'd5: return multiple[2];
      4'd6: return {multiple[1][TERM_BITS-2:0], 1'b0};
      4'd7: return multiple[3];
      default: return '0;
    endcase
  endfunction

  // FEEDBACK SUM
  // Taps 2 to 4 are multiplied in phase STEPS-3, when the decision of the previous symbol may
  // still be in the slicer, so the history is read as it will be after that decision. The odd
  // multiples of tap 1 are registered in the same phase, which leaves phase STEPS-2 with a
  // selection and one sum.
  logic signed [X_BITS-1:0]    weight_i [DFE_TAPS];
  logic signed [X_BITS-1:0]    weight_q [DFE_TAPS];
  logic signed [3:0]           older_i [1:DFE_TAPS-1];
  logic signed [3:0]           older_q [1:DFE_TAPS-1];
  logic [3:0][TERM_BITS-1:0]   first_multiple_i;   // 1, 3, 5 and 7 times tap 1
  logic [3:0][TERM_BITS-1:0]   first_multiple_q;
  logic signed [TERM_BITS-1:0] partial_i [1:DFE_TAPS-1];
  logic signed [TERM_BITS-1:0] partial_q [1:DFE_TAPS-1];
  logic signed [TERM_BITS+1:0] sum_i;
  logic signed [TERM_BITS+1:0] sum_q;

  always_comb begin
    for (int index = 0; index < DFE_TAPS; index++) begin
      weight_i[index] = tap_i[index][TAP_BITS-1:WEIGHT_SHIFT];
      weight_q[index] = tap_q[index][TAP_BITS-1:WEIGHT_SHIFT];
    end
  end

  // The history as it will be after a decision in the next cycle is registered one cycle
  // ahead, so the multipliers read flip-flops only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index < DFE_TAPS; index++) begin
        older_i[index] <= '0;
        older_q[index] <= '0;
      end
    end else begin
      for (int index = 1; index < DFE_TAPS; index++) begin
        if (next_deciding) begin
          older_i[index] <= next_deciding_pass_start ? '0 : next_history_i[index-1];
          older_q[index] <= next_deciding_pass_start ? '0 : next_history_q[index-1];
        end else begin
          older_i[index] <= next_history_i[index];
          older_q[index] <= next_history_q[index];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index < DFE_TAPS; index++) begin
        partial_i[index] <= '0;
        partial_q[index] <= '0;
      end
      first_multiple_i <= '0;
      first_multiple_q <= '0;
    end else if (phase[STEPS-3]) begin
      for (int index = 1; index < DFE_TAPS; index++) begin
        partial_i[index] <= weight_i[index] * older_i[index] - weight_q[index] * older_q[index];
        partial_q[index] <= weight_i[index] * older_q[index] + weight_q[index] * older_i[index];
      end
      for (int index = 0; index < 4; index++) begin
        first_multiple_i[index] <= TERM_BITS'(weight_i[0]) * TERM_BITS'(2 * index + 1);
        first_multiple_q[index] <= TERM_BITS'(weight_q[0]) * TERM_BITS'(2 * index + 1);
      end
    end
  end

  // Each tap 1 term is a selected multiple, inverted when negative, with the missing +1 added
  // as a single bit in the sum.
  logic [TERM_BITS-1:0] first_ii;                  // w_i h_i, h the stored level
  logic [TERM_BITS-1:0] first_qq;                  // -w_q h_q
  logic [TERM_BITS-1:0] first_iq;                  // w_i h_q
  logic [TERM_BITS-1:0] first_qi;                  // w_q h_i
  logic                 negate_ii;
  logic                 negate_qq;
  logic                 negate_iq;
  logic                 negate_qi;

  assign negate_ii = history_i[0] < 0;
  assign negate_qq = history_q[0] > 0;
  assign negate_iq = history_q[0] < 0;
  assign negate_qi = history_i[0] < 0;
  assign first_ii = select(history_i[0], first_multiple_i) ^ {TERM_BITS{negate_ii}};
  assign first_qq = select(history_q[0], first_multiple_q) ^ {TERM_BITS{negate_qq}};
  assign first_iq = select(history_q[0], first_multiple_i) ^ {TERM_BITS{negate_iq}};
  assign first_qi = select(history_i[0], first_multiple_q) ^ {TERM_BITS{negate_qi}};

  assign sum_i = (TERM_BITS+2)'(signed'(first_ii)) + (TERM_BITS+2)'(signed'(first_qq))
               + (TERM_BITS+2)'(partial_i[1]) + (TERM_BITS+2)'(partial_i[2]) + (TERM_BITS+2)'(partial_i[3])
               + (TERM_BITS+2)'(negate_ii) + (TERM_BITS+2)'(negate_qq);
  assign sum_q = (TERM_BITS+2)'(signed'(first_iq)) + (TERM_BITS+2)'(signed'(first_qi))
               + (TERM_BITS+2)'(partial_q[1]) + (TERM_BITS+2)'(partial_q[2]) + (TERM_BITS+2)'(partial_q[3])
               + (TERM_BITS+2)'(negate_iq) + (TERM_BITS+2)'(negate_qi);

  // The feedback is present only in the last accumulation phase and is zero otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else if (pipeline_clear || phase[STEPS-1]) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else if (phase[STEPS-2]) begin
      feedback_i <= symbol_pass_start ? '0 : FEEDBACK_BITS'(sum_i);
      feedback_q <= symbol_pass_start ? '0 : FEEDBACK_BITS'(sum_q);
    end
  end

endmodule
