// Four-bank circular store of captured symbol pairs with the replay read port.
module minerva_symbol_buffer
  import minerva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        capture_enable,
  input  logic        write_strobe,
  input  logic [47:0] write_data,
  input  logic        read_request,
  input  logic        read_restart,
  input  symbol_tag_t read_tag,
  input  logic        pipeline_clear,
  output logic [47:0] read_data,
  output symbol_tag_t read_data_tag,
  output logic [10:0] symbols_waiting,
  output logic        overflow
);

  // POINTERS
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [10:0] write_pointer_next;
  logic [10:0] read_pointer_next;
  logic [9:0]  read_address;
  logic        capture;
  logic        write_fire;

  assign capture = write_strobe && capture_enable && !overflow;
  assign write_fire = capture && !symbols_waiting[10];
  assign read_address = read_restart ? 10'd0 : read_pointer[9:0];

  always_comb begin
    write_pointer_next = write_pointer;
    read_pointer_next = read_pointer;
    if (write_fire) begin
      write_pointer_next = write_pointer + 11'd1;
    end
    if (read_request) begin
      read_pointer_next = read_restart ? 11'd1 : read_pointer + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      symbols_waiting <= '0;
      overflow <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      symbols_waiting <= '0;
      overflow <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      symbols_waiting <= write_pointer_next - read_pointer_next;
      if (capture && symbols_waiting[10]) begin
        overflow <= 1'b1;
      end
    end
  end

  // BANKS
  logic [47:0] bank_dout [4];
  logic [47:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write = write_fire && (write_pointer[1:0] == 2'(bank));
    assign bank_read = read_request && (read_address[1:0] == 2'(bank));
    assign bank_address = bank_write ? write_pointer[9:2] : read_address[9:2];

    minerva_sram_256x48 u_sram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (bank_dout[bank])
    );

    // A_DOUT leaves about 0.5 ns at the slow corner, so it goes into this register with no logic in between.
    always_ff @(posedge clk) begin
      bank_data[bank] <= bank_dout[bank];
    end
  end

  // READ PIPELINE
  logic [1:0]  issue_bank;
  logic [1:0]  data_bank;
  symbol_tag_t issue_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bank <= '0;
      data_bank <= '0;
      issue_tag <= '0;
      read_data_tag <= '0;
    end else if (clear || pipeline_clear) begin
      issue_tag <= '0;
      read_data_tag <= '0;
    end else begin
      issue_bank <= read_address[1:0];
      data_bank <= issue_bank;
      issue_tag <= read_request ? read_tag : '0;
      read_data_tag <= issue_tag;
    end
  end

  assign read_data = bank_data[data_bank];

endmodule
