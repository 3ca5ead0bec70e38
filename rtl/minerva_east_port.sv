// East LLR port: output register and skid buffer behind the valid/ready handshake.
module minerva_east_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  output logic        read_request,
  input  logic        read_accept,
  input  logic [31:0] read_word,
  input  logic        read_valid,
  output logic [29:0] llr_data,
  output logic [1:0]  llr_mod,
  output logic        llr_valid,
  input  logic        llr_ready
);

  // READ THROTTLE
  logic       ready_q;
  logic [1:0] in_flight;                     // accepted reads not yet arrived
  logic [1:0] skid_count;
  logic [2:0] committed;

  assign committed = {2'd0, llr_valid} + {1'd0, skid_count} + {1'd0, in_flight};

  // Reads count on the registered ready, so every word requested has a place whatever llr_ready does next.
  assign read_request = (committed < 3'd3) && (ready_q || committed == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_flight <= '0;
    end else begin
      ready_q <= llr_ready;
      if (flush) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + {1'b0, read_request && read_accept} - {1'b0, read_valid};
      end
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // Every arriving word is written into the skid slot at the write pointer, whether it is kept there or not,
  // so the raw llr_ready reaches only the output register and the pointers.
  logic        advance;
  logic [31:0] skid_data [2];
  logic        skid_write;
  logic        skid_read;

  assign advance = !llr_valid || llr_ready;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      skid_data[skid_write] <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      llr_mod <= '0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else if (flush) begin
      llr_valid <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else if (advance) begin
      if (skid_count != 2'd0) begin
        {llr_mod, llr_data} <= skid_data[skid_read];
        llr_valid <= 1'b1;
        skid_read <= ~skid_read;
        if (read_valid) begin
          skid_write <= ~skid_write;
        end else begin
          skid_count <= skid_count - 2'd1;
        end
      end else begin
        if (read_valid) begin
          {llr_mod, llr_data} <= read_word;
        end
        llr_valid <= read_valid;
      end
    end else if (read_valid) begin
      skid_write <= ~skid_write;
      skid_count <= skid_count + 2'd1;
    end
  end

endmodule
