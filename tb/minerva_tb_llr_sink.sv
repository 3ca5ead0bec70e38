module minerva_tb_llr_sink (
  input  logic        clk_core,
  input  longint      core_cycle,
  input  logic        rst_core_n,
  input  logic [29:0] llr_data,
  input  logic [1:0]  llr_mod,
  input  logic        llr_valid,
  output logic        llr_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BURSTS = 48;
  localparam int WORDS = 2048;

  localparam int MODE_HIGH = 0;
  localparam int MODE_LOW = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_STREAM = 3;        // drop after h transfers of a stream for l cycles
  localparam int MODE_BURSTY = 4;        // random runs with rare long stalls

  typedef struct {
    logic [31:0] word;
    int          burst;
    int          index;
  } expected_t;

  expected_t expected [$];

  // Per word: first cycle shown, cycle taken, last cycle with llr_ready low before it was shown
  longint shown_cycle [0:BURSTS-1][0:WORDS-1];
  longint taken_cycle [0:BURSTS-1][0:WORDS-1];
  longint low_before_show [0:BURSTS-1][0:WORDS-1];
  int received [0:BURSTS-1];

  bit checking;
  int mode;
  int percent;
  logic [31:0] random_state;
  int run_left;
  int stream_high;
  int stream_low;
  int stream_taken;
  int stream_low_left;
  longint last_low_cycle;
  longint flush_first;
  longint flush_last;
  int flush_before_burst;
  bit previous_valid;
  bit previous_ready;
  logic [31:0] previous_word;
  bit reset_at_edge;
  longint transfers;

  initial begin
    checking = 1'b0;
    mode = MODE_HIGH;
    percent = 50;
    random_state = 32'h1234_5678;
    run_left = 0;
    stream_high = 1;
    stream_low = 1;
    stream_taken = 0;
    stream_low_left = 0;
    last_low_cycle = -1;
    flush_first = -1;
    flush_last = -1;
    flush_before_burst = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_word = 32'h0;
    reset_at_edge = 1'b0;
    transfers = 0;
    llr_ready = 1'b0;
    for (int burst = 0; burst < BURSTS; burst++) begin
      received[burst] = 0;
      for (int index = 0; index < WORDS; index++) begin
        shown_cycle[burst][index] = -1;
        taken_cycle[burst][index] = -1;
        low_before_show[burst][index] = -1;
      end
    end
  end

  bit failed;
  initial failed = 1'b0;

  // Stop the calling process too, so that nothing runs after a failure.
  task automatic fail(input string reason);
    $display("BENCH FAIL: llr port: %s (cycle %0d, %0.3f ns)", reason, core_cycle, $realtime);
    failed = 1'b1;
    $finish;
    forever #1000;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CONTROL FROM THE SCENARIO
  task automatic set_checking(input bit on);
    checking = on;
  endtask

  task automatic set_seed(input int seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endtask

  task automatic set_mode(input int new_mode, input int new_percent = 50);
    mode = new_mode;
    percent = new_percent;
    run_left = 0;
    stream_taken = 0;
    stream_low_left = 0;
  endtask

  function automatic void expect_words(input int burst, input logic [31:0] words [$]);
    foreach (words[index]) begin
      expected.push_back('{word: words[index], burst: burst, index: index});
    end
  endfunction

  // Remove the expected words of one burst that have not been taken yet.
  function automatic void forget_burst(input int burst);
    expected_t kept [$];
    foreach (expected[index]) begin
      if (expected[index].burst != burst) begin
        kept.push_back(expected[index]);
      end
    end
    expected = kept;
  endfunction

  // link_abort sampled high at edge a: words may still leave at a+1 and a+2,
  // then the port is empty until a later burst's first word.
  task automatic abort_taken(input longint abort_edge, input int first_later_burst);
    if (flush_first < 0 || flush_last < core_cycle) begin
      flush_first = abort_edge + 2;
    end
    flush_last = abort_edge + 2;
    flush_before_burst = first_later_burst;
  endtask

  function automatic int pending();
    return expected.size();
  endfunction

  function automatic longint shown_at(input int burst, input int index);
    return shown_cycle[burst][index];
  endfunction

  function automatic longint taken_at(input int burst, input int index);
    return taken_cycle[burst][index];
  endfunction

  function automatic longint low_before(input int burst, input int index);
    return low_before_show[burst][index];
  endfunction

  function automatic int received_of(input int burst);
    return received[burst];
  endfunction

  always @(negedge rst_core_n) begin
    expected.delete();
  end

  always @(posedge clk_core) begin
    reset_at_edge = rst_core_n;
  end

  // PORT CHECKS
  // Outputs are read mid-cycle; llr_ready is driven mid-cycle for the next edge.
  always @(negedge clk_core) begin
    logic [31:0] word;
    bit ready;
    expected_t head;

    word = {llr_mod, llr_data};

    if (checking) begin
      // Transfer at the edge just passed
      if (previous_valid && previous_ready && reset_at_edge) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %08h taken with none expected", previous_word));
        end
        head = expected.pop_front();
        if (head.word !== previous_word) begin
          fail($sformatf("burst %0d word %0d: got %08h, expected %08h",
                         head.burst, head.index, previous_word, head.word));
        end
        taken_cycle[head.burst][head.index] = core_cycle;
        received[head.burst] = received[head.burst] + 1;
        transfers = transfers + 1;
        stream_taken = stream_taken + 1;
      end

      // Hold while not taken
      if (previous_valid && !previous_ready && rst_core_n && reset_at_edge && core_cycle != flush_first) begin
        if (llr_valid !== 1'b1) begin
          fail("llr_valid fell without a transfer");
        end
        if (word !== previous_word) begin
          fail($sformatf("word changed from %08h to %08h without a transfer", previous_word, word));
        end
      end

      // Abort flush
      if (flush_first >= 0 && core_cycle >= flush_first && core_cycle <= flush_last) begin
        expected_t kept [$];
        kept.delete();
        foreach (expected[index]) begin
          if (expected[index].burst >= flush_before_burst) begin
            kept.push_back(expected[index]);
          end
        end
        expected = kept;
        if (llr_valid !== 1'b0) begin
          fail("llr_valid still high two edges after link_abort");
        end
      end

      if (!rst_core_n && llr_valid !== 1'b0) begin
        fail("llr_valid high while rst_core_n is low");
      end
      if ($isunknown(llr_valid)) begin
        fail("llr_valid unknown");
      end

      // The shown word is always the next expected one
      if (llr_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("llr_valid high with word %08h and none expected", word));
        end
        head = expected[0];
        if (word !== head.word) begin
          fail($sformatf("burst %0d word %0d shown as %08h, expected %08h",
                         head.burst, head.index, word, head.word));
        end
        if (shown_cycle[head.burst][head.index] < 0) begin
          shown_cycle[head.burst][head.index] = core_cycle;
          low_before_show[head.burst][head.index] = last_low_cycle;
        end
      end
    end

    // Ready for the next edge
    case (mode)
      MODE_HIGH: ready = 1'b1;
      MODE_LOW: ready = 1'b0;
      MODE_RANDOM: ready = (next_random() % 100) < percent;
      MODE_STREAM: begin
        if (stream_low_left > 0) begin
          ready = 1'b0;
          stream_low_left = stream_low_left - 1;
        end else if (stream_taken >= stream_high && llr_valid === 1'b1) begin
          ready = 1'b0;
          stream_low_left = stream_low - 1;
          stream_taken = 0;
          stream_low = stream_low % 4 + 1;
          if (stream_low == 1) begin
            stream_high = stream_high % 8 + 1;
          end
        end else begin
          ready = 1'b1;
        end
      end
      default: begin
        if (run_left == 0) begin
          logic [31:0] draw;
          draw = next_random();
          ready = draw[0];
          run_left = 1 + int'(draw[8:4]);
          if (!draw[0] && draw[15:10] == 0) begin
            run_left = 100 + int'(draw[24:16]);
          end
          llr_ready = ready;
        end
        ready = llr_ready;
        run_left = run_left - 1;
      end
    endcase

    previous_valid = (llr_valid === 1'b1);
    previous_ready = ready;
    previous_word = word;
    llr_ready = ready;
    if (!ready) begin
      last_low_cycle = core_cycle + 1;
    end
  end

endmodule
