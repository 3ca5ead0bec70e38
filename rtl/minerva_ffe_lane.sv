// One complex multiply-accumulate lane of the FFE, with its taps and their LMS updates.
module minerva_ffe_lane
  import minerva_pkg::*;
#(
  parameter int LANE = 0,
  parameter int STEPS = 4,
  parameter int LINE_LENGTH = FFE_TAPS + 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     load_presets,
  input  logic [FFE_TAPS*2*PRESET_BITS-1:0]        ffe_preset,
  input  logic                                     pipeline_clear,
  input  logic                                     start,          // symbol in the derotator output register
  input  logic                                     pass_start,     // with start
  input  logic                                     older_valid,    // the error two symbols back may update
  input  logic [3:0]                               mu_ffe,
  input  logic                                     error_update,
  input  logic signed [X_BITS-1:0]                 error_next_i,
  input  logic signed [X_BITS-1:0]                 error_next_q,
  input  logic [LINE_LENGTH-1:0][X_BITS-1:0]       line_i,
  input  logic [LINE_LENGTH-1:0][X_BITS-1:0]       line_q,
  output logic signed [2*X_BITS-1:0]               product_rr,     // w_i x_i
  output logic signed [2*X_BITS-1:0]               product_qq,     // w_q x_q
  output logic signed [2*X_BITS-1:0]               product_rq,     // w_i x_q
  output logic signed [2*X_BITS-1:0]               product_qr      // w_q x_i
);

  localparam int PRODUCT_BITS = 2 * X_BITS;
  localparam int WEIGHT_SHIFT = TAP_BITS - X_BITS;

  // TAP ORDER
  // Lane 0 reads taps 2 and 3 first, so the first two steps of every lane take samples that a
  // pass start clears. Their taps are formed before the pass start is known and cannot reach
  // the sum. Taps 0 and 1 follow in steps 2 and 3, whose older-error products are masked.
  function automatic int tap_of(int step);
    if (LANE == 0) begin
      if (step < 2) begin
        return step + 2;
      end
      if (step < 4) begin
        return step - 2;
      end
      return step;
    end
    return LANE * STEPS + step;
  endfunction

  function automatic bit present(int step);
    return tap_of(step) < FFE_TAPS;
  endfunction

  // Line index of the sample for step s: steps 0 and 1 are fetched before the line shifts.
  function automatic int sample_index(int step);
    if (!present(step)) begin
      return 0;
    end
    return step < 2 ? tap_of(step) - 2 : tap_of(step);
  endfunction

  // Line index of the regressor loaded in phase p: steps 3 and up of the older error, then
  // steps 0 to 2 of the newer one. Offset 2 is one symbol entered since the error, 4 is two.
  function automatic int regressor_step(int phase);
    return phase <= STEPS - 4 ? phase + 3 : phase - (STEPS - 3);
  endfunction

  function automatic int regressor_index(int phase);
    if (!present(regressor_step(phase))) begin
      return 0;
    end
    if (phase <= STEPS - 4 && phase > 0) begin
      return tap_of(regressor_step(phase)) + 4;
    end
    return tap_of(regressor_step(phase)) + 2;
  endfunction

  // PHASE
  logic [STEPS-1:1] phase;
  logic             commit_first;
  logic             commit_rest;

  assign commit_first = start && older_valid && !pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      commit_rest <= 1'b0;
    end else if (pipeline_clear || load_presets) begin
      phase <= '0;
      commit_rest <= 1'b0;
    end else begin
      phase <= {phase[STEPS-2:1], start};
      if (start) begin
        commit_rest <= commit_first;
      end
    end
  end

  // TAP REGISTERS
  logic signed [TAP_BITS-1:0] tap_i [STEPS];
  logic signed [TAP_BITS-1:0] tap_q [STEPS];
  logic signed [TAP_BITS-1:0] preset_i [STEPS];
  logic signed [TAP_BITS-1:0] preset_q [STEPS];
  logic signed [TAP_BITS-1:0] operand_tap_i;       // tap read by the multiplier
  logic signed [TAP_BITS-1:0] operand_tap_q;
  logic signed [TAP_BITS-1:0] updated_i;
  logic signed [TAP_BITS-1:0] updated_q;

  for (genvar step = 0; step < STEPS; step++) begin : g_tap
    if (present(step)) begin : g_present
      localparam int TAP = tap_of(step);
      logic                       write;
      logic signed [TAP_BITS-1:0] value_i;
      logic signed [TAP_BITS-1:0] value_q;

      assign preset_i[step] = {ffe_preset[2*PRESET_BITS*TAP +: PRESET_BITS], 2'b00};
      assign preset_q[step] = {ffe_preset[2*PRESET_BITS*TAP+PRESET_BITS +: PRESET_BITS], 2'b00};

      if (step < 2) begin : g_early
        assign write = commit_first;
      end else begin : g_late
        assign write = phase[step-1] && commit_rest;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value_i <= '0;
          value_q <= '0;
        end else if (load_presets) begin
          value_i <= preset_i[step];
          value_q <= preset_q[step];
        end else if (write) begin
          value_i <= step == 0 ? operand_tap_i : updated_i;
          value_q <= step == 0 ? operand_tap_q : updated_q;
        end
      end

      assign tap_i[step] = value_i;
      assign tap_q[step] = value_q;
    end else begin : g_absent
      assign preset_i[step] = '0;
      assign preset_q[step] = '0;
      assign tap_i[step] = '0;
      assign tap_q[step] = '0;
    end
  end

  // LMS UPDATE
  // Phase p updates the tap of step p+1 from the older error; the last phase forms the
  // step 0 tap with the newer error ahead of time, committed only when the next symbol is
  // known not to start a pass. The tap to update is read one cycle ahead, so the adder sees
  // registers only. No tap is written between its read and its update.
  logic signed [TAP_BITS+14:0]    update_tap_i;    // scaled by the step size
  logic signed [TAP_BITS+14:0]    update_tap_q;
  logic signed [TAP_BITS-1:0]     next_update_tap_i;
  logic signed [TAP_BITS-1:0]     next_update_tap_q;
  logic signed [PRODUCT_BITS-1:0] lms_rr;          // e_i x_i
  logic signed [PRODUCT_BITS-1:0] lms_qq;          // e_q x_q
  logic signed [PRODUCT_BITS-1:0] lms_qr;          // e_q x_i
  logic signed [PRODUCT_BITS-1:0] lms_rq;          // e_i x_q
  logic                           sequence_active;

  assign sequence_active = start || (|phase);

  always_comb begin
    next_update_tap_i = '0;
    next_update_tap_q = '0;
    if (start) begin
      next_update_tap_i = tap_i[2];
      next_update_tap_q = tap_q[2];
    end else if (!(|phase[STEPS-2:1]) || pipeline_clear) begin
      next_update_tap_i = tap_i[1];
      next_update_tap_q = tap_q[1];
    end
    for (int index = 1; index < STEPS - 1; index++) begin
      if (phase[index] && !pipeline_clear) begin
        next_update_tap_i |= tap_i[(index+2)%STEPS];
        next_update_tap_q |= tap_q[(index+2)%STEPS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tap_i <= '0;
      update_tap_q <= '0;
    end else if (load_presets) begin
      update_tap_i <= (TAP_BITS+15)'(preset_i[1]) <<< mu_ffe;
      update_tap_q <= (TAP_BITS+15)'(preset_q[1]) <<< mu_ffe;
    end else begin
      update_tap_i <= (TAP_BITS+15)'(next_update_tap_i) <<< mu_ffe;
      update_tap_q <= (TAP_BITS+15)'(next_update_tap_q) <<< mu_ffe;
    end
  end

  minerva_lms_update #(
    .SUBTRACT (1'b0)
  ) u_update_i (
    .tap_scaled (update_tap_i),
    .first      (lms_rr),
    .second     (lms_qq),
    .shift      (mu_ffe),
    .result     (updated_i)
  );

  minerva_lms_update #(
    .SUBTRACT (1'b1)
  ) u_update_q (
    .tap_scaled (update_tap_q),
    .first      (lms_qr),
    .second     (lms_rq),
    .shift      (mu_ffe),
    .result     (updated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tap_i <= '0;
      operand_tap_q <= '0;
    end else if (load_presets) begin
      operand_tap_i <= preset_i[0];
      operand_tap_q <= preset_q[0];
    end else if (sequence_active) begin
      operand_tap_i <= updated_i;
      operand_tap_q <= updated_q;
    end
  end

  // SAMPLE OPERAND
  logic signed [X_BITS-1:0] next_sample_i;
  logic signed [X_BITS-1:0] next_sample_q;
  logic signed [X_BITS-1:0] operand_sample_i;
  logic signed [X_BITS-1:0] operand_sample_q;
  logic                     fetch_first;

  assign fetch_first = !start && !(|phase[STEPS-2:1]);

  always_comb begin
    next_sample_i = '0;
    next_sample_q = '0;
    if (present(0) && fetch_first) begin
      next_sample_i = line_i[sample_index(0)];
      next_sample_q = line_q[sample_index(0)];
    end
    if (present(1) && start && !pass_start) begin
      next_sample_i = line_i[sample_index(1)];
      next_sample_q = line_q[sample_index(1)];
    end
    for (int step = 2; step < STEPS; step++) begin
      if (present(step) && phase[step-1]) begin
        next_sample_i = line_i[sample_index(step)];
        next_sample_q = line_q[sample_index(step)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample_i <= '0;
      operand_sample_q <= '0;
    end else begin
      operand_sample_i <= next_sample_i;
      operand_sample_q <= next_sample_q;
    end
  end

  // FFE PRODUCTS
  // Step 0 products of a pass start are cleared: its samples were fetched from the old line.
  logic signed [X_BITS-1:0] weight_i;
  logic signed [X_BITS-1:0] weight_q;
  logic                     clear_products;

  assign weight_i = operand_tap_i[TAP_BITS-1:WEIGHT_SHIFT];
  assign weight_q = operand_tap_q[TAP_BITS-1:WEIGHT_SHIFT];
  assign clear_products = start && pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_qq <= '0;
      product_rq <= '0;
      product_qr <= '0;
    end else if (clear_products) begin
      product_rr <= '0;
      product_qq <= '0;
      product_rq <= '0;
      product_qr <= '0;
    end else begin
      product_rr <= weight_i * operand_sample_i;
      product_qq <= weight_q * operand_sample_q;
      product_rq <= weight_i * operand_sample_q;
      product_qr <= weight_q * operand_sample_i;
    end
  end

  // REGRESSOR
  logic signed [X_BITS-1:0] next_regressor_i;
  logic signed [X_BITS-1:0] next_regressor_q;
  logic signed [X_BITS-1:0] regressor_i;
  logic signed [X_BITS-1:0] regressor_q;

  always_comb begin
    next_regressor_i = '0;
    next_regressor_q = '0;
    if (present(regressor_step(0)) && start) begin
      next_regressor_i = line_i[regressor_index(0)];
      next_regressor_q = line_q[regressor_index(0)];
    end
    for (int index = 1; index < STEPS; index++) begin
      if (present(regressor_step(index)) && phase[index]) begin
        next_regressor_i = line_i[regressor_index(index)];
        next_regressor_q = line_q[regressor_index(index)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_i <= '0;
      regressor_q <= '0;
    end else if (sequence_active) begin
      regressor_i <= next_regressor_i;
      regressor_q <= next_regressor_q;
    end
  end

  // LMS PRODUCTS
  // The older error's product formed in the cycle a pass start arrives would reach the step 2
  // tap ahead of the control, so that product register is cleared instead.
  logic signed [X_BITS-1:0] error_i;
  logic signed [X_BITS-1:0] error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (error_update) begin
      error_i <= error_next_i;
      error_q <= error_next_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_rr <= '0;
      lms_qq <= '0;
      lms_qr <= '0;
      lms_rq <= '0;
    end else if (clear_products) begin
      lms_rr <= '0;
      lms_qq <= '0;
      lms_qr <= '0;
      lms_rq <= '0;
    end else if (sequence_active) begin
      lms_rr <= error_i * regressor_i;
      lms_qq <= error_q * regressor_q;
      lms_qr <= error_q * regressor_i;
      lms_rq <= error_i * regressor_q;
    end
  end

endmodule
