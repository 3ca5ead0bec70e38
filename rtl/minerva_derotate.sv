// Derotator: gain normalization and carrier plus phase-loop rotation of both samples of a symbol.
module minerva_derotate
  import minerva_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        load,
  input  logic                        pipeline_clear,
  input  logic [47:0]                 symbol_data,
  input  symbol_tag_t                 symbol_tag,
  input  logic [PHASE_BITS-1:0]       cfo,
  input  logic [3:0]                  phase_kp,
  input  logic [3:0]                  phase_ki,
  input  logic [PHASE_ERROR_BITS-1:0] phase_error,
  input  logic                        phase_error_valid,
  output logic [X_BITS-1:0]           x_first_i,
  output logic [X_BITS-1:0]           x_first_q,
  output logic [X_BITS-1:0]           x_second_i,
  output logic [X_BITS-1:0]           x_second_q,
  output symbol_tag_t                 x_tag
);

  localparam int QUEUE_DEPTH = 4;
  localparam int TABLE_BITS = 10;
  localparam int TRIG_BITS = 11;         // signed sine and cosine, 1.0 = 1023
  localparam int LOW_BITS = 5;           // unsigned low part of sine and cosine
  localparam int PART_BITS = X_BITS + 6;  // product with a 6-bit signed part
  localparam int SUM_BITS = X_BITS + TRIG_BITS + 1;

  // TABLES
  // gain index steps of 1.5 dB, 32 is unity
  function automatic logic [7:0] gain_factor(input logic [3:0] index);
    case (index)
      4'd0: return 8'd128;
      4'd1: return 8'd108;
      4'd2: return 8'd91;
      4'd3: return 8'd76;
      4'd4: return 8'd64;
      4'd5: return 8'd54;
      4'd6: return 8'd45;
      4'd7: return 8'd38;
      4'd8: return 8'd32;
      4'd9: return 8'd27;
      4'd10: return 8'd23;
      4'd11: return 8'd19;
      4'd12: return 8'd16;
      4'd13: return 8'd14;
      4'd14: return 8'd11;
      4'd15: return 8'd10;
      default: return '0;
    endcase
  endfunction

  // round(1023 cos(2 pi k / 256)) for k = 0 .. 64
  function automatic logic [TABLE_BITS-1:0] quarter_cosine(input logic [6:0] index);
    case (index)
      7'd0: return 10'd1023;
      7'd1: return 10'd1023;
      7'd2: return 10'd1022;
      7'd3: return 10'd1020;
      7'd4: return 10'd1018;
      7'd5: return 10'd1015;
      7'd6: return 10'd1012;
      7'd7: return 10'd1008;
      7'd8: return 10'd1003;
      7'd9: return 10'd998;
      7'd10: return 10'd992;
      7'd11: return 10'd986;
      7'd12: return 10'd979;
      7'd13: return 10'd971;
      7'd14: return 10'd963;
      7'd15: return 10'd954;
      7'd16: return 10'd945;
      7'd17: return 10'd935;
      7'd18: return 10'd925;
      7'd19: return 10'd914;
      7'd20: return 10'd902;
      7'd21: return 10'd890;
      7'd22: return 10'd877;
      7'd23: return 10'd864;
      7'd24: return 10'd851;
      7'd25: return 10'd836;
      7'd26: return 10'd822;
      7'd27: return 10'd806;
      7'd28: return 10'd791;
      7'd29: return 10'd775;
      7'd30: return 10'd758;
      7'd31: return 10'd741;
      7'd32: return 10'd723;
      7'd33: return 10'd705;
      7'd34: return 10'd687;
      7'd35: return 10'd668;
      7'd36: return 10'd649;
      7'd37: return 10'd629;
      7'd38: return 10'd609;
      7'd39: return 10'd589;
      7'd40: return 10'd568;
      7'd41: return 10'd547;
      7'd42: return 10'd526;
      7'd43: return 10'd504;
      7'd44: return 10'd482;
      7'd45: return 10'd460;
      7'd46: return 10'd437;
      7'd47: return 10'd415;
      7'd48: return 10'd391;
      7'd49: return 10'd368;
      7'd50: return 10'd345;
      7'd51: return 10'd321;
      7'd52: return 10'd297;
      7'd53: return 10'd273;
      7'd54: return 10'd249;
      7'd55: return 10'd224;
      7'd56: return 10'd200;
      7'd57: return 10'd175;
      7'd58: return 10'd150;
      7'd59: return 10'd125;
      7'd60: return 10'd100;
      7'd61: return 10'd75;
      7'd62: return 10'd50;
      7'd63: return 10'd25;
      7'd64: return 10'd0;
      default: return '0;
    endcase
  endfunction

  // ARITHMETIC
  // Products are formed from radix-4 Booth digits and summed in carry-save form with a single
  // carry-propagate adder, because chained adders do not fit one cycle at the slow corner.
  function automatic logic [SUM_BITS-1:0] carry_save_sum(input logic [SUM_BITS-1:0] a,
                                                         input logic [SUM_BITS-1:0] b,
                                                         input logic [SUM_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] carry_save_carry(input logic [SUM_BITS-1:0] a,
                                                           input logic [SUM_BITS-1:0] b,
                                                           input logic [SUM_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Booth row, digit {negative, double, single}
  function automatic logic [SUM_BITS-1:0] booth_row(input logic [X_BITS-1:0] sample,
                                                    input logic [2:0] digit,
                                                    input int k);
    logic [SUM_BITS-1:0] magnitude;
    magnitude = SUM_BITS'($signed(sample));
    if (digit[1]) begin
      magnitude = magnitude << 1;
    end else if (!digit[0]) begin
      magnitude = '0;
    end
    return (digit[2] ? ~magnitude : magnitude) << (2 * k);
  endfunction

  function automatic logic [2:0] booth_digit(input logic high, input logic middle, input logic low);
    return {high && !(middle && low), (high && !middle && !low) || (!high && middle && low), middle ^ low};
  endfunction

  // The table values stay below 160, so four digits cover them with a non-negative top digit.
  // The +1 of each negated row and the rounding constant sit in the free low bits of the next
  // row, which leaves four rows and two carry-save levels.
  function automatic logic [X_BITS-1:0] normalize(input logic [9:0] sample, input logic [3:0] gain);
    logic [7:0]          factor;
    logic [2:0]          digit [4];
    logic [SUM_BITS-1:0] row [4];
    logic [SUM_BITS-1:0] sum1;
    logic [SUM_BITS-1:0] carry1;
    logic [SUM_BITS-1:0] sum2;
    logic [SUM_BITS-1:0] carry2;
    logic [SUM_BITS-1:0] total;
    factor = gain_factor(gain);
    digit[0] = booth_digit(factor[1], factor[0], 1'b0);
    digit[1] = booth_digit(factor[3], factor[2], factor[1]);
    digit[2] = booth_digit(factor[5], factor[4], factor[3]);
    digit[3] = {1'b0, (factor[6] && factor[5]) || factor[7], factor[6] ^ factor[5]};
    for (int k = 0; k < 4; k++) begin
      row[k] = booth_row({{(X_BITS-10){sample[9]}}, sample}, digit[k], k);
    end
    row[1][0] = digit[0][2];
    row[2][2] = digit[1][2];
    row[3][4] = !digit[2][2];
    row[3][5] = digit[2][2];
    sum1 = carry_save_sum(row[0], row[1], row[2]);
    carry1 = carry_save_carry(row[0], row[1], row[2]);
    sum2 = carry_save_sum(sum1, carry1, row[3]);
    carry2 = carry_save_carry(sum1, carry1, row[3]);
    total = sum2 + carry2;
    return total[X_BITS+4:5];
  endfunction

  // Sample times a 6-bit signed part
  function automatic logic [PART_BITS-1:0] part_product(input logic [X_BITS-1:0] sample, input logic [5:0] part);
    logic [2:0]          digit [3];
    logic [SUM_BITS-1:0] row [3];
    logic [SUM_BITS-1:0] correction;
    logic [SUM_BITS-1:0] sum1;
    logic [SUM_BITS-1:0] carry1;
    logic [SUM_BITS-1:0] sum2;
    logic [SUM_BITS-1:0] carry2;
    logic [SUM_BITS-1:0] total;
    digit[0] = booth_digit(part[1], part[0], 1'b0);
    digit[1] = booth_digit(part[3], part[2], part[1]);
    digit[2] = booth_digit(part[5], part[4], part[3]);
    correction = '0;
    for (int k = 0; k < 3; k++) begin
      row[k] = booth_row(sample, digit[k], k);
      correction[2*k] = digit[k][2];
    end
    sum1 = carry_save_sum(row[0], row[1], row[2]);
    carry1 = carry_save_carry(row[0], row[1], row[2]);
    sum2 = carry_save_sum(sum1, carry1, correction);
    carry2 = carry_save_carry(sum1, carry1, correction);
    total = sum2 + carry2;
    return total[PART_BITS-1:0];
  endfunction

  // Rounded, saturated sum of two split products
  function automatic logic [X_BITS-1:0] combine(input logic [PART_BITS-1:0] high_a,
                                                input logic [PART_BITS-1:0] low_a,
                                                input logic [PART_BITS-1:0] high_b,
                                                input logic [PART_BITS-1:0] low_b,
                                                input logic subtract);
    logic [SUM_BITS-1:0] term [4];
    logic [SUM_BITS-1:0] constant;
    logic [SUM_BITS-1:0] sum1;
    logic [SUM_BITS-1:0] carry1;
    logic [SUM_BITS-1:0] sum2;
    logic [SUM_BITS-1:0] carry2;
    logic [SUM_BITS-1:0] sum3;
    logic [SUM_BITS-1:0] carry3;
    logic [SUM_BITS-1:0] total;
    logic [SUM_BITS-11:0] shifted;
    term[0] = SUM_BITS'($signed(high_a)) << LOW_BITS;
    term[1] = SUM_BITS'($signed(low_a));
    term[2] = SUM_BITS'($signed(high_b)) << LOW_BITS;
    term[3] = SUM_BITS'($signed(low_b));
    constant = SUM_BITS'(512);
    if (subtract) begin
      term[2] = ~term[2];
      term[3] = ~term[3];
      constant = SUM_BITS'(514);
    end
    sum1 = carry_save_sum(term[0], term[1], term[2]);
    carry1 = carry_save_carry(term[0], term[1], term[2]);
    sum2 = carry_save_sum(sum1, carry1, term[3]);
    carry2 = carry_save_carry(sum1, carry1, term[3]);
    sum3 = carry_save_sum(sum2, carry2, constant);
    carry3 = carry_save_carry(sum2, carry2, constant);
    total = sum3 + carry3;
    shifted = total[SUM_BITS-1:10];
    if (shifted[SUM_BITS-11:X_BITS-1] == '0 || shifted[SUM_BITS-11:X_BITS-1] == '1) begin
      return shifted[X_BITS-1:0];
    end
    return shifted[SUM_BITS-11] ? {1'b1, {(X_BITS-1){1'b0}}} : {1'b0, {(X_BITS-1){1'b1}}};
  endfunction

  // Quarter-wave cosine and sine
  function automatic logic [2*TRIG_BITS-1:0] cos_sin(input logic [7:0] index);
    logic [TABLE_BITS-1:0] near_value;
    logic [TABLE_BITS-1:0] far_value;
    logic [TRIG_BITS-1:0]  cos_magnitude;
    logic [TRIG_BITS-1:0]  sin_magnitude;
    logic [TRIG_BITS-1:0]  cos_value;
    logic [TRIG_BITS-1:0]  sin_value;
    near_value = quarter_cosine({1'b0, index[5:0]});
    far_value = quarter_cosine(7'd64 - {1'b0, index[5:0]});
    cos_magnitude = {1'b0, index[6] ? far_value : near_value};
    sin_magnitude = {1'b0, index[6] ? near_value : far_value};
    cos_value = (index[7] ^ index[6]) ? -cos_magnitude : cos_magnitude;
    sin_value = index[7] ? -sin_magnitude : sin_magnitude;
    return {cos_value, sin_value};
  endfunction

  // SYMBOL ACCEPT
  logic accept;
  logic pass_start;

  assign accept = symbol_tag.valid && !pipeline_clear;
  assign pass_start = symbol_tag.pass_start;

  // PHASE ERROR QUEUE
  // Symbol m takes the error of symbol m-4. The errors of symbols before a pass start
  // are still in flight when it arrives, so they are counted and dropped on arrival.
  // Entries hold the error already shifted by kp and ki.
  logic [PHASE_BITS-1:0]       pending_kp [QUEUE_DEPTH];
  logic [PHASE_BITS-1:0]       pending_ki [QUEUE_DEPTH];
  logic [2:0]                  pending_count;
  logic [2:0]                  in_flight;
  logic [2:0]                  discard_count;
  logic [2:0]                  since_pass;         // symbols since the pass start, up to 4
  logic                        apply_ready;
  logic                        push;
  logic                        pop;
  logic [2:0]                  push_slot;
  logic [PHASE_ERROR_BITS-1:0] error_kp;
  logic [PHASE_ERROR_BITS-1:0] error_ki;

  assign apply_ready = (since_pass == 3'd4) && (pending_count != 3'd0);
  assign push = phase_error_valid && (discard_count == 3'd0) && !(accept && pass_start);
  assign push_slot = pending_count - {2'b00, pop};
  assign error_kp = $signed(phase_error) >>> phase_kp;
  assign error_ki = $signed(phase_error) >>> phase_ki;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push && push_slot == 3'(slot)) begin
        pending_kp[slot] <= error_kp[PHASE_BITS-1:0];
        pending_ki[slot] <= error_ki[PHASE_BITS-1:0];
      end else if (pop && slot < QUEUE_DEPTH - 1) begin
        pending_kp[slot] <= pending_kp[slot+1];
        pending_ki[slot] <= pending_ki[slot+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 3'd0;
      in_flight <= 3'd0;
      discard_count <= 3'd0;
      since_pass <= 3'd0;
    end else if (load || pipeline_clear) begin
      pending_count <= 3'd0;
      in_flight <= 3'd0;
      discard_count <= 3'd0;
      since_pass <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'b00, accept} - {2'b00, phase_error_valid};
      if (accept && pass_start) begin
        pending_count <= 3'd0;
        discard_count <= in_flight - {2'b00, phase_error_valid};
        since_pass <= 3'd1;
      end else begin
        pending_count <= pending_count + {2'b00, push} - {2'b00, pop};
        if (phase_error_valid && discard_count != 3'd0) begin
          discard_count <= discard_count - 3'd1;
        end
        if (accept && since_pass != 3'd4) begin
          since_pass <= since_pass + 3'd1;
        end
      end
    end
  end

  // PHASE PRECOMPUTE
  // The sine and cosine of the next symbol are prepared in three stages from the loop state,
  // for a pass start and for an ordinary symbol. This holds because symbols are at least four
  // cycles apart and the error of symbol m-4 is queued at least four edges before symbol m.
  // The accumulator is kept with the table rounding (2^11) added, so no stage adds a constant.
  localparam logic [PHASE_BITS-1:0] ROUND_HALF = PHASE_BITS'(1) << 11;

  logic [PHASE_BITS-1:0] acc_rounded;             // acc + 2^11
  logic [PHASE_BITS-1:0] freq;
  logic [PHASE_BITS-1:0] carrier;                 // cfo + f
  logic [PHASE_BITS-1:0] theta_a_step;            // theta_a + 2^11 after the correction
  logic [PHASE_BITS-1:0] carrier_step;
  logic [PHASE_BITS-1:0] freq_step;
  logic [PHASE_BITS-1:0] theta_b_pass;
  logic [PHASE_BITS-1:0] acc_next_pass;
  logic                  apply_step;
  logic [PHASE_BITS-1:0] theta_b_step;
  logic [PHASE_BITS-1:0] acc_next_step;
  logic                  apply_sum;
  logic [2*TRIG_BITS-1:0] trig_a_step;
  logic [2*TRIG_BITS-1:0] trig_b_step;
  logic [2*TRIG_BITS-1:0] trig_b_pass;
  logic                   apply_next;

  always_ff @(posedge clk) begin
    theta_a_step <= acc_rounded + (apply_ready ? pending_kp[0] : '0);
    carrier_step <= carrier + (apply_ready ? pending_ki[0] : '0);
    freq_step <= freq + (apply_ready ? pending_ki[0] : '0);
    theta_b_pass <= carrier + ROUND_HALF;
    acc_next_pass <= (carrier << 1) + ROUND_HALF;
    apply_step <= apply_ready;

    theta_b_step <= theta_a_step + carrier_step;
    acc_next_step <= theta_a_step + (carrier_step << 1);
    apply_sum <= apply_step;

    trig_a_step <= cos_sin(theta_a_step[PHASE_BITS-1:12]);
    trig_b_step <= cos_sin(theta_b_step[PHASE_BITS-1:12]);
    trig_b_pass <= cos_sin(theta_b_pass[PHASE_BITS-1:12]);
    apply_next <= apply_sum;
  end

  assign pop = accept && !pass_start && apply_next;

  // PHASE STATE
  // carrier follows cfo + f in every cycle without a symbol, which also picks up the offset
  // once acquisition has estimated it. The offset is registered first because it comes from
  // the acquisition region and changes only during Acquire.
  logic [PHASE_BITS-1:0] cfo_local;

  always_ff @(posedge clk) begin
    cfo_local <= cfo;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rounded <= ROUND_HALF;
      freq <= '0;
      carrier <= '0;
    end else if (load) begin
      acc_rounded <= ROUND_HALF;
      freq <= '0;
      carrier <= cfo_local;
    end else if (accept && !pass_start) begin
      acc_rounded <= acc_next_step;
      freq <= freq_step;
      carrier <= carrier_step;
    end else begin
      if (accept) begin
        acc_rounded <= acc_next_pass;
      end
      carrier <= cfo_local + freq;
    end
  end

  // EDGE 4: GAIN NORMALIZATION AND SINE/COSINE
  // Edges 4 and 5 run every cycle and only the outputs hold, which keeps enables off the
  // two multiplier stages.
  logic [X_BITS-1:0]    norm_a_i;
  logic [X_BITS-1:0]    norm_a_q;
  logic [X_BITS-1:0]    norm_b_i;
  logic [X_BITS-1:0]    norm_b_q;
  logic [TRIG_BITS-1:0] cos_a;
  logic [TRIG_BITS-1:0] sin_a;
  logic [TRIG_BITS-1:0] cos_b;
  logic [TRIG_BITS-1:0] sin_b;
  symbol_tag_t          tag_norm;

  always_ff @(posedge clk) begin
    norm_a_i <= normalize(symbol_data[9:0], symbol_data[23:20]);
    norm_a_q <= normalize(symbol_data[19:10], symbol_data[23:20]);
    norm_b_i <= normalize(symbol_data[33:24], symbol_data[47:44]);
    norm_b_q <= normalize(symbol_data[43:34], symbol_data[47:44]);
    {cos_a, sin_a} <= pass_start ? {TRIG_BITS'(1023), TRIG_BITS'(0)} : trig_a_step;
    {cos_b, sin_b} <= pass_start ? trig_b_pass : trig_b_step;
  end

  // EDGE 5: PARTIAL PRODUCTS
  // Sine and cosine are split into a signed high part (bits 10:5) and an unsigned low part
  // (bits 4:0). A whole 12 x 11 product takes most of a cycle, so the two parts are added in edge 6.
  logic [PART_BITS-1:0] low [8];
  logic [PART_BITS-1:0] high [8];
  logic [X_BITS-1:0]    multiplicand [8];
  logic [TRIG_BITS-1:0] multiplier [8];
  symbol_tag_t          tag_product;

  // i cos, q sin, q cos, i sin of each sample
  assign multiplicand = '{norm_a_i, norm_a_q, norm_a_q, norm_a_i, norm_b_i, norm_b_q, norm_b_q, norm_b_i};
  assign multiplier = '{cos_a, sin_a, cos_a, sin_a, cos_b, sin_b, cos_b, sin_b};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      low[k] <= part_product(multiplicand[k], {1'b0, multiplier[k][LOW_BITS-1:0]});
      high[k] <= part_product(multiplicand[k], multiplier[k][TRIG_BITS-1:LOW_BITS]);
    end
  end

  // EDGE 6: SUMS, ROUNDING AND SATURATION
  always_ff @(posedge clk) begin
    if (tag_product.valid) begin
      x_first_i <= combine(high[0], low[0], high[1], low[1], 1'b0);
      x_first_q <= combine(high[2], low[2], high[3], low[3], 1'b1);
      x_second_i <= combine(high[4], low[4], high[5], low[5], 1'b0);
      x_second_q <= combine(high[6], low[6], high[7], low[7], 1'b1);
    end
  end

  // TAG PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_norm <= '0;
      tag_product <= '0;
      x_tag <= '0;
    end else if (pipeline_clear) begin
      tag_norm <= '0;
      tag_product <= '0;
      x_tag <= '0;
    end else begin
      tag_norm <= accept ? symbol_tag : '0;
      tag_product <= tag_norm;
      x_tag <= tag_product;
    end
  end

endmodule
