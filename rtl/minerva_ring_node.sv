// Register ring node: frame parser, one-cycle forwarding and the ring side of the register crossing.
module minerva_ring_node #(
  parameter logic [3:0] NODE_ID = 4'h5
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       request,
  output logic       write,
  output logic [6:0] address,
  output logic [7:0] write_data,
  input  logic       acknowledge,
  input  logic [7:0] read_data
);

  localparam logic [1:0] COMMAND_NULL = 2'b00;
  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;
  localparam logic [1:0] COMMAND_FETCH = 2'b11;
  localparam logic [1:0] RESPONSE_DONE = 2'b01;
  localparam logic [1:0] RESPONSE_NOT_READY = 2'b10;

  typedef enum logic [1:0] {
    FRAME_SKIP,
    FRAME_HEADER,
    FRAME_ADDRESS,
    FRAME_DATA
  } frame_state_t;

  frame_state_t frame_state;
  logic [1:0]   frame_command;
  logic         frame_accepted;
  logic         releasing;                 // waiting for acknowledge low
  logic         result_held;
  logic [7:0]   read_result;

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic core_ready;

  minerva_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // The core reset arrives with an asynchronous assertion, so it is synchronized once more
  // before it steers the responses and the handshake.
  minerva_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  // HEADER DECODE
  logic [1:0] header_command;
  logic       header_mine;
  logic       at_header;
  logic       crossing_ready;
  logic       fetch_ready;
  logic       header_accept;

  assign header_command = ring_in_data[7:6];
  assign header_mine = ring_in_data[3:0] == NODE_ID;
  assign at_header = ring_in_valid && frame_state == FRAME_HEADER;
  assign crossing_ready = core_ready && !request && !(releasing && acknowledge_seen);
  assign fetch_ready = core_ready && result_held;
  assign header_accept = header_command == COMMAND_FETCH ? fetch_ready : crossing_ready;

  // FRAME WORDS
  logic at_address;
  logic at_data;
  logic take_access;
  logic take_write_data;
  logic fetch_slot;
  logic launch;

  assign at_address = ring_in_valid && frame_state == FRAME_ADDRESS && frame_accepted;
  assign at_data = ring_in_valid && frame_state == FRAME_DATA && frame_accepted;
  assign take_access = at_header && header_mine && header_accept && (header_command == COMMAND_WRITE || header_command == COMMAND_READ);
  assign take_write_data = at_data && frame_command == COMMAND_WRITE;
  assign fetch_slot = at_data && frame_command == COMMAND_FETCH;
  assign launch = take_write_data || (at_address && frame_command == COMMAND_READ);

  // FORWARDING
  logic [7:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (at_header && header_mine) begin
      forward_data[5:4] = header_accept ? RESPONSE_DONE : RESPONSE_NOT_READY;
    end
    if (fetch_slot) begin
      forward_data = read_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= forward_data;
    end
  end

  // FRAME PARSER
  // After a reset the parser waits for an idle cycle, so a frame cut by the reset is never read from its middle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_SKIP;
      frame_command <= COMMAND_NULL;
      frame_accepted <= 1'b0;
    end else if (!ring_in_valid) begin
      frame_state <= FRAME_HEADER;
    end else begin
      case (frame_state)
        FRAME_HEADER: begin
          frame_command <= header_command;
          frame_accepted <= header_accept;
          if (!header_mine || header_command == COMMAND_NULL) begin
            frame_state <= FRAME_SKIP;
          end else if (header_command == COMMAND_FETCH) begin
            frame_state <= FRAME_DATA;
          end else begin
            frame_state <= FRAME_ADDRESS;
          end
        end
        FRAME_ADDRESS: begin
          if (frame_command == COMMAND_WRITE) begin
            frame_state <= FRAME_DATA;
          end else begin
            frame_state <= FRAME_SKIP;
          end
        end
        default: begin
          frame_state <= FRAME_SKIP;
        end
      endcase
    end
  end

  // HELD ACCESS
  // No reset here: a reset of either side must never leave the core a request with part of an access.
  always_ff @(posedge clk) begin
    if (take_access) begin
      write <= header_command == COMMAND_WRITE;
    end
    if (at_address) begin
      address <= ring_in_data[6:0];
    end
    if (take_write_data) begin
      write_data <= ring_in_data;
    end
  end

  // HANDSHAKE
  logic access_done;

  assign access_done = request && acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      releasing <= 1'b1;
      result_held <= 1'b0;
      read_result <= 8'd0;
    end else if (!core_ready) begin
      request <= 1'b0;
      releasing <= 1'b1;
      result_held <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (access_done) begin
        request <= 1'b0;
      end

      if (access_done) begin
        releasing <= 1'b1;
      end else if (!acknowledge_seen) begin
        releasing <= 1'b0;
      end

      if (take_access && header_command == COMMAND_READ) begin
        result_held <= 1'b0;
      end else if (access_done && !write) begin
        result_held <= 1'b1;
      end

      if (access_done && !write) begin
        read_result <= read_data;
      end
    end
  end

endmodule
