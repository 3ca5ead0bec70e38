module minerva_tb_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,         // pins as the bench drives them
  input  logic       rst_core_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] NODE_ID = 4'h5;
  localparam longint HISTORY = 256;
  localparam int FRAMES = 4096;
  localparam int RETRY_LIMIT = 400;

  localparam logic [1:0] COMMAND_NULL = 2'b00;
  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;
  localparam logic [1:0] COMMAND_FETCH = 2'b11;

  localparam logic [1:0] RESPONSE_NONE = 2'b00;
  localparam logic [1:0] RESPONSE_DONE = 2'b01;
  localparam logic [1:0] RESPONSE_NOT_READY = 2'b10;

  localparam logic [7:0] SLOT_PATTERN = 8'hA5;

  // REGISTER SCOREBOARD
  logic [7:0] register_value [0:127];
  logic [7:0] register_mask [0:127];
  logic [7:0] register_reset [0:127];

  function automatic void scoreboard_reset();
    for (int address = 0; address < 128; address++) begin
      register_value[address] = register_reset[address];
    end
  endfunction

  function automatic logic [7:0] scoreboard_read(input int address);
    if (address == 0) begin
      return 8'h4D;
    end
    return register_value[address] & register_mask[address];
  endfunction

  function automatic void scoreboard_write(input int address, input logic [7:0] data);
    register_value[address] = data & register_mask[address];
  endfunction

  // Live registers (STATUS, CFO) are returned to the caller and checked there.
  function automatic bit is_live(input int address);
    return address >= 'h08 && address <= 'h0B;
  endfunction

  initial begin
    for (int address = 0; address < 128; address++) begin
      register_mask[address] = 8'h00;
      register_reset[address] = 8'h00;
    end
    register_mask[7'h01] = 8'h03;
    register_mask[7'h02] = 8'hFF;
    register_mask[7'h03] = 8'h07;
    register_mask[7'h04] = 8'hFF;
    register_mask[7'h05] = 8'hFF;
    register_mask[7'h06] = 8'hFF;
    register_mask[7'h07] = 8'hFF;
    for (int address = 'h20; address < 'h70; address++) begin
      register_mask[address] = 8'hFF;
    end
    register_reset[7'h01] = 8'h02;
    register_reset[7'h02] = 8'h40;
    register_reset[7'h03] = 8'h04;
    register_reset[7'h04] = 8'h80;
    register_reset[7'h05] = 8'hAA;
    register_reset[7'h06] = 8'hD6;
    register_reset[7'h07] = 8'h08;
    scoreboard_reset();
  end

  // FAILURE
  bit checking;                          // off until the first reset has acted
  initial checking = 1'b0;

  bit failed;
  initial failed = 1'b0;

  // Stop the calling process too, so that nothing runs after a failure.
  task automatic fail(input string reason);
    $display("BENCH FAIL: ring: %s (ring cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
    forever #1000;
  endtask

  // CYCLES AND RESET HISTORY
  // Ring cycle k lies between rising edges k and k+1. The counts below are
  // taken at each edge: edges with rst_ring_n high, and the node's view of
  // rst_core_n (in reset from the second edge after the fall, out from the
  // fourth edge after the rise).
  longint cycle;
  int ring_high_edges;
  int core_low_edges;
  int core_high_edges;
  bit core_seen_reset;
  int ring_high_at [0:HISTORY-1];
  bit core_seen_at [0:HISTORY-1];
  longint core_fall_cycle;               // last cycle in which rst_core_n fell
  longint core_rise_cycle;

  initial begin
    cycle = 0;
    ring_high_edges = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_seen_reset = 1'b1;
    core_fall_cycle = -100;
    core_rise_cycle = -100;
    for (int index = 0; index < HISTORY; index++) begin
      ring_high_at[index] = 0;
      core_seen_at[index] = 1'b1;
    end
  end

  always @(negedge rst_core_n) begin
    core_fall_cycle = cycle;
    scoreboard_reset();
    read_pending = 1'b0;
  end

  always @(posedge rst_core_n) begin
    core_rise_cycle = cycle;
  end

  always @(posedge clk_ring) begin
    cycle = cycle + 1;
    if (rst_ring_n) begin
      if (ring_high_edges < 1000) begin
        ring_high_edges = ring_high_edges + 1;
      end
    end else begin
      ring_high_edges = 0;
    end
    if (!rst_core_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 2) begin
        core_seen_reset = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) begin
        core_high_edges = core_high_edges + 1;
      end
      if (core_high_edges >= 4) begin
        core_seen_reset = 1'b0;
      end
    end
    ring_high_at[int'(cycle % HISTORY)] = ring_high_edges;
    core_seen_at[int'(cycle % HISTORY)] = core_seen_reset;
  end

  // FRAMES
  typedef struct {
    logic [1:0] command;
    int         length;                  // words sent
    bit         finished;                // every echo checked
    logic [1:0] response;
    bit         complete;                // the node took every needed word
    logic [7:0] fetched;
    longint     header_cycle;
  } frame_t;

  frame_t frames [0:FRAMES-1];
  int frame_count;

  typedef struct {
    bit         valid;
    logic [7:0] data;
    int         frame;
    int         position;
  } word_t;

  word_t transmit [$];
  word_t sent [0:HISTORY-1];
  longint hold_until;                    // ring_in idle before this cycle

  initial begin
    frame_count = 0;
    hold_until = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int index = 0; index < HISTORY; index++) begin
      sent[index] = '{valid: 1'b0, data: 8'h00, frame: -1, position: 0};
    end
  end

  function automatic int needed_words(input logic [1:0] command);
    case (command)
      COMMAND_WRITE: return 3;
      COMMAND_READ:  return 2;
      COMMAND_FETCH: return 2;
      default:       return 1;
    endcase
  endfunction

  // Queue one frame and an idle word behind it; length 0 means the command's own length.
  function automatic int queue_frame(input logic [1:0] command, input logic [7:0] address,
                                     input logic [7:0] data, input logic [3:0] node = NODE_ID,
                                     input int length = 0);
    int id;
    int words;
    logic [7:0] content [0:7];
    id = frame_count;
    frame_count = frame_count + 1;
    words = (length == 0) ? needed_words(command) : length;
    frames[id % FRAMES] = '{command: command, length: words, finished: 1'b0,
                            response: RESPONSE_NONE, complete: 1'b0, fetched: 8'h00,
                            header_cycle: -1};
    content[0] = {command, RESPONSE_NONE, node};
    for (int index = 1; index < 8; index++) begin
      content[index] = 8'h3C + 8'(index);
    end
    if (command == COMMAND_WRITE) begin
      content[1] = address;
      content[2] = data;
    end else if (command == COMMAND_READ) begin
      content[1] = address;
    end else if (command == COMMAND_FETCH) begin
      content[1] = SLOT_PATTERN;
    end
    for (int index = 0; index < words; index++) begin
      transmit.push_back('{valid: 1'b1, data: content[index], frame: id, position: index});
    end
    transmit.push_back('{valid: 1'b0, data: 8'h00, frame: -1, position: 0});
    return id;
  endfunction

  function automatic void queue_idle(input int count);
    for (int index = 0; index < count; index++) begin
      transmit.push_back('{valid: 1'b0, data: 8'h00, frame: -1, position: 0});
    end
  endfunction

  // NODE MODEL
  // The node's parse state as the specification defines it, advanced once per
  // ring word, and the crossing and read result that decide its responses.
  bit         node_after_idle;
  bit         node_in_frame;
  bit         node_frame_dead;           // passed unchanged, no access
  int         node_frame;                // bench frame id, -1 for words not from a frame
  int         node_position;
  logic [1:0] node_command;
  bit         node_accepted;
  logic [7:0] node_address;
  longint     busy_until;                // last busy cycle of the crossing
  bit         held;
  logic [7:0] held_value;
  bit         held_zero_allowed;         // core reset while the read data register was loaded
  bit         held_live;
  bit         read_live;
  bit         read_pending;
  longint     read_last_cycle;
  logic [7:0] read_value;

  initial begin
    node_after_idle = 1'b0;
    node_in_frame = 1'b0;
    node_frame_dead = 1'b0;
    node_frame = -1;
    node_position = 0;
    node_command = COMMAND_NULL;
    node_accepted = 1'b0;
    node_address = 8'h00;
    busy_until = -1;
    held = 1'b0;
    held_value = 8'h00;
    held_zero_allowed = 1'b0;
    held_live = 1'b0;
    read_live = 1'b0;
    read_pending = 1'b0;
    read_last_cycle = 0;
    read_value = 8'h00;
  end

  // Node state for the word of cycle w, which the node takes at edge w+1.
  task automatic model_word(input longint w, input word_t word, output bit expect_idle,
                            output logic [7:0] expect_data, output bit response_choice,
                            output logic [7:0] alternative_data, output bit any_data);
    int ring_now;
    int ring_next;
    bit core_reset_now;
    bit header;
    bit done;
    logic [1:0] response;

    ring_now = ring_high_at[int'(w % HISTORY)];
    ring_next = ring_high_at[int'((w + 1) % HISTORY)];
    core_reset_now = core_seen_at[int'(w % HISTORY)];
    response_choice = 1'b0;
    alternative_data = 8'h00;
    any_data = 1'b0;
    expect_idle = 1'b0;
    expect_data = word.data;

    // Read result and crossing cleared by either reset
    if (ring_now == 0 || ring_next == 0) begin
      held = 1'b0;
      read_pending = 1'b0;
      busy_until = -1;
    end
    if (core_reset_now) begin
      held = 1'b0;
      read_pending = 1'b0;
      if (busy_until > w) begin
        busy_until = w;
      end
    end
    if (read_pending && w >= read_last_cycle + 4) begin
      held = 1'b1;
      held_value = read_value;
      held_live = read_live;
      held_zero_allowed = (core_fall_cycle == read_last_cycle + 3);
      read_pending = 1'b0;
    end

    // Words that meet the node in reset are lost: it takes words again from
    // the third edge after rst_ring_n rises.
    if (ring_next < 3) begin
      expect_idle = 1'b1;
      node_after_idle = 1'b0;
      if (node_in_frame) begin
        node_in_frame = 1'b0;
        node_frame = -1;
      end
      if (word.valid && word.frame >= 0) begin
        frames[word.frame % FRAMES].complete = 1'b0;
      end
      return;
    end

    if (!word.valid) begin
      if (node_in_frame) begin
        node_in_frame = 1'b0;
        node_frame = -1;
      end
      node_after_idle = 1'b1;
      return;
    end

    header = node_after_idle;
    node_after_idle = 1'b0;

    if (!node_in_frame) begin
      node_in_frame = 1'b1;
      node_frame = word.frame;
      node_position = 0;
      node_command = word.data[7:6];
      node_accepted = 1'b0;
      node_frame_dead = !header || word.data[3:0] != NODE_ID;
      if (!node_frame_dead) begin
        if (node_command == COMMAND_FETCH) begin
          done = ring_now >= 4 && !core_reset_now && held;
        end else begin
          done = ring_now >= 4 && !core_reset_now && w > busy_until;
        end
        response = done ? RESPONSE_DONE : RESPONSE_NOT_READY;
        expect_data = {word.data[7:6], response, word.data[3:0]};
        node_accepted = done;
        if (done && node_command == COMMAND_READ) begin
          held = 1'b0;
        end
      end
      if (word.frame >= 0 && word.position == 0) begin
        frames[word.frame % FRAMES].header_cycle = w;
      end
      if (!node_frame_dead && node_command == COMMAND_NULL && node_accepted && word.frame >= 0) begin
        frames[word.frame % FRAMES].complete = 1'b1;
      end
      return;
    end

    node_position = node_position + 1;
    if (node_frame_dead || !node_accepted) begin
      return;
    end
    case (node_command)
      COMMAND_WRITE: begin
        if (node_position == 1) begin
          node_address = word.data;
        end else if (node_position == 2) begin
          start_access(w, 1'b1, node_address, word.data);
        end
      end
      COMMAND_READ: begin
        if (node_position == 1) begin
          start_access(w, 1'b0, word.data, 8'h00);
        end
      end
      COMMAND_FETCH: begin
        if (node_position == 1) begin
          expect_data = held_value;
          any_data = held_live;
          if (held_zero_allowed) begin
            response_choice = 1'b1;
            alternative_data = 8'h00;
          end
          if (node_frame >= 0) begin
            frames[node_frame % FRAMES].complete = 1'b1;
            frames[node_frame % FRAMES].fetched = held_value;
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // The last word of a write or read request was taken at edge w+1.
  task automatic start_access(input longint w, input bit write, input logic [7:0] address,
                              input logic [7:0] data);
    int frame;
    frame = node_frame;
    busy_until = w + 5;
    if (frame >= 0) begin
      frames[frame % FRAMES].complete = 1'b1;
    end
    // The core sees the request early in cycle w+1. A core reset that was
    // low at any time since the header discards the access.
    if (!rst_core_n || (frame >= 0 && core_rise_cycle >= frames[frame % FRAMES].header_cycle)) begin
      return;
    end
    if (write) begin
      scoreboard_write(int'(address[6:0]), data);
    end else begin
      read_pending = 1'b1;
      read_last_cycle = w;
      read_value = scoreboard_read(int'(address[6:0]));
      read_live = is_live(int'(address[6:0]));
    end
  endtask

  // SCAN MODE
  // With scan_mode high the ring reset skips its synchronizer, so the node
  // forwards from the first edge after rst_ring_n rises. Only frames for
  // another node are sent, because the responses of node 5 follow the
  // synchronized resets that the rules above count.
  bit bypass;
  bit bypass_traffic;
  longint bypass_words;
  logic [31:0] bypass_random;
  int bypass_left;

  initial begin
    bypass = 1'b0;
    bypass_traffic = 1'b0;
    bypass_words = 0;
    bypass_random = 32'h1357_9BDF;
    bypass_left = 0;
  end

  function automatic word_t bypass_next();
    word_t word;
    bypass_random ^= bypass_random << 13;
    bypass_random ^= bypass_random >> 17;
    bypass_random ^= bypass_random << 5;
    word = '{valid: 1'b0, data: 8'h00, frame: -1, position: 0};
    if (!bypass_traffic) begin
      bypass_left = 0;
    end else if (bypass_left > 0) begin
      word.valid = 1'b1;
      word.data = bypass_random[15:8];
      bypass_left = bypass_left - 1;
    end else if (bypass_random[2:0] != 3'd0) begin
      word.valid = 1'b1;
      word.data = {bypass_random[7:6], RESPONSE_NONE, bypass_random[3:0] == NODE_ID ? 4'h3 : bypass_random[3:0]};
      bypass_left = int'(bypass_random[18:16]);
    end
    return word;
  endfunction

  task automatic bypass_word(input word_t word);
    if (checking) begin
      if (!rst_ring_n || ring_high_at[int'(cycle % HISTORY)] < 1) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
          fail($sformatf("scan mode: ring_out should be idle in reset, got valid %b data %02h",
                         ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid !== word.valid || ring_out_data !== word.data) begin
        fail($sformatf("scan mode: ring_out %b/%02h, expected %b/%02h one cycle after it was sent",
                       ring_out_valid, ring_out_data, word.valid, word.data));
      end else if (word.valid) begin
        bypass_words = bypass_words + 1;
      end
      words_checked = words_checked + 1;
    end
    word = bypass_next();
    sent[int'(cycle % HISTORY)] = word;
    ring_in_valid = word.valid;
    ring_in_data = word.data;
  endtask

  task automatic set_bypass(input bit on);
    bypass = on;
  endtask

  task automatic set_bypass_traffic(input bit on);
    bypass_traffic = on;
  endtask

  // MONITOR AND DRIVER
  longint words_checked;
  initial words_checked = 0;

  always @(negedge clk_ring) begin
    longint w;
    word_t word;
    w = cycle - 1;
    word = sent[int'(w % HISTORY)];
    if (bypass) begin
      bypass_word(word);
    end else begin
      model_and_send(w, word);
    end
  end

  task automatic model_and_send(input longint w, input word_t word);
    bit expect_idle;
    logic [7:0] expect_data;
    bit response_choice;
    logic [7:0] alternative_data;
    bit any_data;
    bit matched;

    model_word(w, word, expect_idle, expect_data, response_choice, alternative_data, any_data);

    // The node output is idle while its own reset holds
    if (!rst_ring_n || ring_high_at[int'(cycle % HISTORY)] < 3) begin
      expect_idle = 1'b1;
    end

    if (checking) begin
      if (expect_idle) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
          fail($sformatf("ring_out should be idle, got valid %b data %02h", ring_out_valid, ring_out_data));
        end
      end else begin
        matched = ring_out_valid === word.valid && ring_out_data === expect_data;
        if (!matched && any_data) begin
          matched = ring_out_valid === word.valid && !$isunknown(ring_out_data);
        end
        if (!matched && response_choice) begin
          matched = ring_out_valid === word.valid && ring_out_data === alternative_data;
        end
        if (!matched) begin
          fail($sformatf("ring_out %b/%02h, expected %b/%02h for word %02h of frame %0d position %0d",
                         ring_out_valid, ring_out_data, word.valid, expect_data, word.data,
                         word.frame, word.position));
        end
      end
      words_checked = words_checked + 1;
    end

    // Record what came back for the frame
    if (word.valid && word.frame >= 0) begin
      if (word.position == 0) begin
        frames[word.frame % FRAMES].response = ring_out_data[5:4];
        if (expect_idle) begin
          frames[word.frame % FRAMES].response = RESPONSE_NONE;
        end
      end
      if (word.position == 1 && frames[word.frame % FRAMES].command == COMMAND_FETCH) begin
        frames[word.frame % FRAMES].fetched = ring_out_data;
      end
      if (word.position == frames[word.frame % FRAMES].length - 1) begin
        frames[word.frame % FRAMES].finished = 1'b1;
      end
    end

    // Next word
    if (transmit.size() > 0 && cycle >= hold_until) begin
      word = transmit.pop_front();
    end else begin
      word = '{valid: 1'b0, data: 8'h00, frame: -1, position: 0};
    end
    sent[int'(cycle % HISTORY)] = word;
    ring_in_valid = word.valid;
    ring_in_data = word.data;
  endtask

  // ACCESS TASKS
  task automatic wait_frame(input int id);
    int guard;
    guard = 0;
    while (!frames[id % FRAMES].finished) begin
      @(negedge clk_ring);
      guard = guard + 1;
      if (guard > 4000) begin
        fail($sformatf("frame %0d never came back", id));
      end
    end
    // Let the model settle the access of the last word
    @(negedge clk_ring);
  endtask

  function automatic bit frame_done(input int id);
    return frames[id % FRAMES].response == RESPONSE_DONE && frames[id % FRAMES].complete;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [7:0] data);
    int id;
    int tries;
    tries = 0;
    do begin
      id = queue_frame(COMMAND_WRITE, address, data);
      wait_frame(id);
      tries = tries + 1;
      if (tries > RETRY_LIMIT) begin
        fail($sformatf("write of %02h to %02h never answered done", data, address));
      end
    end while (!frame_done(id));
  endtask

  // Read request and fetch; the value is checked here for every register
  // that is not read live.
  task automatic read_register(input logic [7:0] address, output logic [7:0] data);
    int id;
    int tries;
    bit fetched;
    fetched = 1'b0;
    tries = 0;
    while (!fetched) begin
      do begin
        id = queue_frame(COMMAND_READ, address, 8'h00);
        wait_frame(id);
        tries = tries + 1;
        if (tries > RETRY_LIMIT) begin
          fail($sformatf("read request of %02h never answered done", address));
        end
      end while (!frame_done(id));
      // A reset between request and fetch discards the result: request again.
      for (int attempt = 0; attempt < 8 && !fetched; attempt++) begin
        id = queue_frame(COMMAND_FETCH, 8'h00, 8'h00);
        wait_frame(id);
        if (frame_done(id)) begin
          fetched = 1'b1;
        end
      end
    end
    data = frames[id % FRAMES].fetched;
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [7:0] data;
    read_register(address, data);
  endtask

  task automatic null_frame(output bit done);
    int id;
    id = queue_frame(COMMAND_NULL, 8'h00, 8'h00);
    wait_frame(id);
    done = frame_done(id);
  endtask

  // Writes sent back to back without waiting; those answered not ready are sent again.
  task automatic write_burst(input logic [7:0] addresses [$], input logic [7:0] values [$]);
    int ids [$];
    logic [7:0] retry_addresses [$];
    logic [7:0] retry_values [$];
    int rounds;
    rounds = 0;
    while (addresses.size() > 0) begin
      ids.delete();
      foreach (addresses[index]) begin
        ids.push_back(queue_frame(COMMAND_WRITE, addresses[index], values[index]));
      end
      foreach (ids[index]) begin
        wait_frame(ids[index]);
      end
      retry_addresses.delete();
      retry_values.delete();
      foreach (ids[index]) begin
        if (!frame_done(ids[index])) begin
          retry_addresses.push_back(addresses[index]);
          retry_values.push_back(values[index]);
        end
      end
      addresses = retry_addresses;
      values = retry_values;
      rounds = rounds + 1;
      if (rounds > RETRY_LIMIT) begin
        fail("back-to-back writes never all answered done");
      end
    end
  endtask

  function automatic logic [7:0] expected_value(input int address);
    return scoreboard_read(address);
  endfunction

  task automatic set_checking(input bit on);
    checking = on;
  endtask

  task automatic set_hold_until(input longint release_cycle);
    hold_until = release_cycle;
  endtask

  function automatic logic [7:0] fetched_data(input int id);
    return frames[id % FRAMES].fetched;
  endfunction

endmodule
