module minerva_tb_sample_source (
  input  logic       clk_core,
  input  longint     core_cycle,
  output logic [9:0] sample_i,
  output logic [9:0] sample_q,
  output logic [3:0] sample_gain,
  output logic       sample_valid,
  output logic       sample_burst_start
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 2;
  localparam int SAMPLES = 8192;
  localparam longint SAMPLE_PERIOD = 36;

  logic [23:0] samples [0:SLOTS-1][0:SAMPLES-1];
  longint sampled_edge [0:SLOTS-1][0:SAMPLES-1];
  int sample_count [0:SLOTS-1];
  bit scramble;                          // random pin values between strobes
  int generation;                        // a playback runs while its number is current
  bit busy;
  logic [31:0] random_state;
  int extra_flags [$];                   // further flagged samples of the playback

  logic [31:0] file_words [0:SAMPLES-1];

  initial begin
    scramble = 1'b0;
    generation = 0;
    busy = 1'b0;
    random_state = 32'h2468_ACE1;
    sample_i = 10'd0;
    sample_q = 10'd0;
    sample_gain = 4'd0;
    sample_valid = 1'b0;
    sample_burst_start = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sample_count[slot] = 0;
      for (int index = 0; index < SAMPLES; index++) begin
        samples[slot][index] = 24'h0;
        sampled_edge[slot][index] = -1;
      end
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic set_seed(input int seed);
    random_state = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endtask

  // A missing or short file leaves the marker in place.
  task automatic load(input int slot, input string path, input int count, output bit complete);
    for (int index = 0; index < SAMPLES; index++) begin
      file_words[index] = 32'hFFFF_FFFF;
    end
    $readmemh(path, file_words);
    complete = count > 0 && count <= SAMPLES;
    for (int index = 0; index < SAMPLES; index++) begin
      if (index < count && file_words[index][31:24] != 8'h00) begin
        complete = 1'b0;
      end
      samples[slot][index] = file_words[index][23:0];
      sampled_edge[slot][index] = -1;
    end
    sample_count[slot] = count;
  endtask

  function automatic longint edge_of(input int slot, input int index);
    return sampled_edge[slot][index];
  endfunction

  task automatic set_scramble(input bit on);
    scramble = on;
  endtask

  // Abandon the playback in progress.
  task automatic stop();
    generation = generation + 1;
    busy = 1'b0;
    sample_valid = 1'b0;
    sample_burst_start = 1'b0;
  endtask

  task automatic add_flag(input int index);
    extra_flags.push_back(index);
  endtask

  function automatic bit flagged(input int index);
    foreach (extra_flags[position]) begin
      if (extra_flags[position] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pins between strobes: held, or random with sample_burst_start toggling too
  task automatic idle_pins();
    logic [31:0] draw;
    sample_valid = 1'b0;
    if (scramble) begin
      draw = next_random();
      sample_i = draw[9:0];
      sample_q = draw[19:10];
      sample_gain = draw[23:20];
      sample_burst_start = draw[24];
    end else begin
      sample_burst_start = 1'b0;
    end
  endtask

  // Drive one sample so that it is sampled at edge target (which must lie ahead).
  task automatic strobe(input logic [23:0] word, input bit flag, input longint target, input int mine);
    if (target <= core_cycle) begin
      $display("BENCH FAIL: sample port: edge %0d for a sample is already past (cycle %0d)", target, core_cycle);
      $finish;
    end
    while (core_cycle < target - 1) begin
      @(negedge clk_core);
      if (mine != generation) begin
        return;
      end
      idle_pins();
    end
    sample_i = word[9:0];
    sample_q = word[19:10];
    sample_gain = word[23:20];
    sample_valid = 1'b1;
    sample_burst_start = flag;
    @(negedge clk_core);
    if (mine == generation) begin
      idle_pins();
    end
  endtask

  // Play samples first..last of a slot, one every 36 edges, the first at edge
  // first_edge, flagging sample flag. Called at a negedge when immediate is set.
  task automatic play(input int slot, input int first, input int last, input int flag,
                      input longint first_edge, input bit immediate = 1'b0);
    longint target;
    int mine;
    generation = generation + 1;
    mine = generation;
    busy = 1'b1;
    if (!immediate) begin
      @(negedge clk_core);
    end
    target = first_edge;
    for (int index = first; index <= last && mine == generation; index++) begin
      strobe(samples[slot][index], index == flag || flagged(index), target, mine);
      if (mine == generation) begin
        sampled_edge[slot][index] = target;
      end
      target = target + SAMPLE_PERIOD;
    end
    if (mine == generation) begin
      extra_flags.delete();
      busy = 1'b0;
    end
  endtask

  // Constant samples, for an acquisition that must fail.
  task automatic play_constant(input int count, input logic [23:0] word, input bit flag_first);
    longint target;
    int mine;
    generation = generation + 1;
    mine = generation;
    busy = 1'b1;
    @(negedge clk_core);
    target = core_cycle + 2;
    for (int index = 0; index < count && mine == generation; index++) begin
      strobe(word, flag_first && index == 0, target, mine);
      target = target + SAMPLE_PERIOD;
    end
    if (mine == generation) begin
      busy = 1'b0;
    end
  endtask

  function automatic bit playing();
    return busy;
  endfunction

endmodule
