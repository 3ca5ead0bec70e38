`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam real CORE_PERIOD = 6.944;
  localparam real RING_PERIOD = 41.666;
  localparam int  IDLE_CYCLES = 720;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [29:0] llr_data;
  logic [1:0]  llr_mod;
  logic        llr_valid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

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
    .llr_ready          (1'b1),
    .link_enable        (1'b1),
    .link_abort         (1'b0),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_clk           (1'b0),
    .scan_mode          (1'b0),
    .scan_enable        (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // CHECKS
  // Window 0 runs from the assertion until the core has left reset, window 1 over the idle cycles after it.
  localparam int WINDOWS = 2;

  int  window = -1;
  int  samples [WINDOWS][4];
  int  unknown [WINDOWS][4];
  real first_unknown [WINDOWS][4];

  string check_name [4] = '{"llr_valid known", "llr_data and llr_mod known while llr_valid",
                            "ring_out_valid known", "ring_out_data known while ring_out_valid"};

  task automatic observe(int check, logic known, logic relevant);
    if (window < 0 || !relevant) return;
    samples[window][check]++;
    if (!known) begin
      if (unknown[window][check] == 0) first_unknown[window][check] = $realtime;
      unknown[window][check]++;
    end
  endtask

  always @(negedge clk_core) begin
    observe(0, !$isunknown(llr_valid), 1'b1);
    observe(1, !$isunknown({llr_data, llr_mod}), llr_valid === 1'b1);
  end

  always @(negedge clk_ring) begin
    observe(2, !$isunknown(ring_out_valid), 1'b1);
    observe(3, !$isunknown(ring_out_data), ring_out_valid === 1'b1);
  end

  // RESET SEQUENCE
  real   core_low;
  real   ring_low;
  string label;

  initial begin
    if (!$value$plusargs("core_low=%f", core_low) || !$value$plusargs("ring_low=%f", ring_low)) begin
      $display("FAIL reset lengths not given (+core_low=NS +ring_low=NS)");
      $finish;
    end
    for (int index = 0; index < WINDOWS; index++) begin
      for (int check = 0; check < 4; check++) begin
        samples[index][check] = 0;
        unknown[index][check] = 0;
      end
    end

    // Both resets fall together between clock edges, with every register still unknown.
    #(5 * CORE_PERIOD + 1.3);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.5;
    window = 0;
    observe(0, !$isunknown(llr_valid), 1'b1);
    observe(2, !$isunknown(ring_out_valid), 1'b1);

    fork
      #(ring_low - 0.5) rst_ring_n = 1'b1;
      #(core_low - 0.5) rst_core_n = 1'b1;
    join

    // The core leaves reset on the second clk_core edge after release.
    repeat (3) @(posedge clk_core);
    window = 1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    for (int index = 0; index < WINDOWS; index++) begin
      for (int check = 0; check < 4; check++) begin
        label = {index == 0 ? "in reset, " : "after release, ", check_name[check]};
        if (unknown[index][check] > 0) begin
          $display("FAIL %s: %0d of %0d samples unknown, first at %0.3f ns", label,
                   unknown[index][check], samples[index][check], first_unknown[index][check]);
        end else if (samples[index][check] == 0) begin
          $display("PASS %s: never valid in this window", label);
        end else begin
          $display("PASS %s: %0d samples", label, samples[index][check]);
        end
      end
    end
    $finish;
  end

endmodule
