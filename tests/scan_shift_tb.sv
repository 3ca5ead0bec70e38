`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real SCAN_PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_enable = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [29:0] llr_data;
  logic [1:0]  llr_mod;
  logic        llr_valid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  minerva_dem dut (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .sample_i           (10'd0),
    .sample_q           (10'd0),
    .sample_gain        (4'd0),
    .sample_valid       (1'b0),
    .sample_burst_start (1'b0),
    .llr_data           (llr_data),
    .llr_mod            (llr_mod),
    .llr_valid          (llr_valid),
    .llr_ready          (1'b0),
    .link_enable        (1'b0),
    .link_abort         (1'b0),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  logic [7:0]  sent [MAX_CYCLES];
  logic [7:0]  seen [MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];
  int          length [CHAINS];
  int          cycles;
  int          longest;
  int          given;
  int          errors;
  int          found;
  logic [7:0]  word;

  // PATTERN PER CHAIN
  // Each chain gets its own 16-bit LFSR seed, so a swapped or merged chain does not line up.
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic bit_of(logic [7:0] value, int chain);
    return value[chain];
  endfunction

  // COMPARISON AT A GIVEN CHAIN LENGTH
  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (bit_of(seen[t], chain) !== bit_of(sent[t - delay], chain)) count++;
    end
    return count;
  endfunction

  function automatic logic follows(int chain, int delay);
    for (int t = delay; t < cycles; t++) begin
      if (bit_of(seen[t], chain) !== bit_of(sent[t - delay], chain)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int measured_length(int chain);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      if (follows(chain, delay)) return delay;
    end
    return -1;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (given > longest) longest = given;
      lfsr[chain] = 16'hace1 + 16'd4099 * chain[15:0];
    end
    cycles = 2 * longest + 128;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains longer than the testbench holds (%0d cycles)", cycles);
      $finish;
    end

    // SHIFT
    #(SCAN_PERIOD);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = lfsr[chain][15];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      sent[t] = word;
      scan_in = word;
      #(SCAN_PERIOD / 2 - 1.0);
      seen[t] = scan_out;
      #1.0 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      found = measured_length(chain);
      $display("%s chain %0d listed %0d measured %0d mismatches %0d of %0d",
               (errors == 0 && found == length[chain]) ? "PASS" : "FAIL",
               chain, length[chain], found, errors, cycles - length[chain]);
    end
    $finish;
  end

endmodule
