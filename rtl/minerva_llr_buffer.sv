// Two-bank LLR FIFO between the demapper and the east port.
module minerva_llr_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        write,
  input  logic [31:0] write_word,
  input  logic        read_request,
  output logic        read_accept,
  output logic [31:0] read_word,
  output logic        read_valid,
  output logic [9:0]  free_entries
);

  localparam logic [9:0] CAPACITY = 10'd512;

  // POINTERS
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] write_pointer_next;
  logic [9:0] read_pointer_next;
  logic       empty;
  logic       bank_conflict;

  assign empty = write_pointer == read_pointer;

  // The write never waits, so a read on the bank being written waits one cycle.
  assign bank_conflict = write && (write_pointer[0] == read_pointer[0]);
  assign read_accept = read_request && !empty && !bank_conflict && !flush;

  assign write_pointer_next = write_pointer + {9'd0, write};
  assign read_pointer_next = read_pointer + {9'd0, read_accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_entries <= CAPACITY;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_entries <= CAPACITY;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      free_entries <= CAPACITY - (write_pointer_next - read_pointer_next);
    end
  end

  // BANKS
  logic [31:0] bank_dout [2];
  logic [31:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write = write && (write_pointer[0] == 1'(bank));
    assign bank_read = read_accept && (read_pointer[0] == 1'(bank));
    assign bank_address = bank_write ? write_pointer[8:1] : read_pointer[8:1];

    minerva_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_word),
      .read_data  (bank_dout[bank])
    );

    // No logic between A_DOUT and this register, for the SRAM access time.
    always_ff @(posedge clk) begin
      bank_data[bank] <= bank_dout[bank];
    end
  end

  // READ PIPELINE
  logic read_pending;
  logic pending_bank;
  logic data_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_bank <= 1'b0;
      data_bank <= 1'b0;
      read_valid <= 1'b0;
    end else if (flush) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_accept;
      pending_bank <= read_pointer[0];
      data_bank <= pending_bank;
      read_valid <= read_pending;
    end
  end

  assign read_word = bank_data[data_bank];

endmodule
