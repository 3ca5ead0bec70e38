// West sample port with its pin registers, the held sample and symbol pair packing.
module minerva_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic [3:0]  sample_gain,
  input  logic        sample_valid,
  input  logic        sample_burst_start,
  output logic [23:0] held_sample,
  output logic        held_valid,
  output logic        held_toggle,
  output logic        held_burst_start,
  input  logic        pair_start,
  input  logic        pair_stop,
  output logic [47:0] pair_word,
  output logic        pair_strobe
);

  // PIN REGISTERS
  // The sample stays in this register until the next strobe, so gated units that wake up late still see it.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_sample <= {sample_gain, sample_q, sample_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_toggle <= 1'b0;
      held_burst_start <= 1'b0;
    end else begin
      held_valid <= sample_valid;
      if (sample_valid) begin
        held_toggle <= ~held_toggle;
        held_burst_start <= sample_burst_start;
      end
    end
  end

  // PAIR PACKING
  logic        pairing;
  logic        second_due;                 // next held sample completes a pair
  logic [23:0] first_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing <= 1'b0;
      second_due <= 1'b0;
    end else if (pair_stop) begin
      pairing <= 1'b0;
      second_due <= 1'b0;
    end else if (pair_start) begin
      pairing <= 1'b1;
      second_due <= 1'b1;
    end else if (held_valid && pairing) begin
      second_due <= ~second_due;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start || (held_valid && pairing && !second_due)) begin
      first_sample <= held_sample;
    end
  end

  assign pair_strobe = held_valid && pairing && second_due;
  assign pair_word = {held_sample, first_sample};

endmodule
