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
  localparam int TOTAL_BITS = SHIFTED_BITS + 1;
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
  logic signed [TAP_BITS-1:0] tap_i [DFE_TAPS];
  logic signed [TAP_BITS-1:0] tap_q [DFE_TAPS];
  logic signed [TERM_BITS-1:0] step_i [DFE_TAPS];  // e conj(d), in units of 128
  logic signed [TERM_BITS-1:0] step_q [DFE_TAPS];
  logic signed [TAP_BITS-1:0] updated_i [DFE_TAPS];
  logic signed [TAP_BITS-1:0] updated_q [DFE_TAPS];
  logic                       commit;

  assign commit = start && older_valid && !pass_start;

  function automatic logic signed [TAP_BITS-1:0] step_tap(logic signed [TAP_BITS-1:0] tap,
                                                          logic signed [TERM_BITS-1:0] term,
                                                          logic [3:0] shift);
    logic signed [SHIFTED_BITS-1:0] scaled;
    logic signed [TOTAL_BITS-1:0]   total;
    scaled = {term, 7'd0};
    scaled = scaled >>> shift;
    total = TOTAL_BITS'(tap) - TOTAL_BITS'(scaled);
    if (total > TAP_MAX) begin
      return TAP_MAX[TAP_BITS-1:0];
    end
    if (total < TAP_MIN) begin
      return TAP_MIN[TAP_BITS-1:0];
    end
    return total[TAP_BITS-1:0];
  endfunction

  always_comb begin
    for (int index = 0; index < DFE_TAPS; index++) begin
      updated_i[index] = step_tap(tap_i[index], step_i[index], mu_dfe);
      updated_q[index] = step_tap(tap_q[index], step_q[index], mu_dfe);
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
  // In phase STEPS-2 history[0] is the decision of that error's own symbol. Every product has
  // the same error, so its odd multiples are formed once and each product only selects one
  // (with the sign of the stored level flipped back).
  logic [3:0][TERM_BITS-1:0] multiple_i;            // 1, 3, 5 and 7 times the error
  logic [3:0][TERM_BITS-1:0] multiple_q;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      multiple_i[index] = TERM_BITS'(error_i) * TERM_BITS'(2 * index + 1);
      multiple_q[index] = TERM_BITS'(error_q) * TERM_BITS'(2 * index + 1);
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

  function automatic logic signed [TERM_BITS-1:0] scale(logic signed [3:0] level,
                                                        logic [3:0][TERM_BITS-1:0] multiple);
    return level < 0 ? select(level, multiple) : -select(level, multiple);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        step_i[index] <= '0;
        step_q[index] <= '0;
      end
    end else if (phase[STEPS-2]) begin
      for (int index = 0; index < DFE_TAPS; index++) begin
        step_i[index] <= scale(history_i[index+1], multiple_i) + scale(history_q[index+1], multiple_q);
        step_q[index] <= scale(history_i[index+1], multiple_q) - scale(history_q[index+1], multiple_i);
      end
    end
  end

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
