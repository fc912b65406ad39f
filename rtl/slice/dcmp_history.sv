module dcmp_history (
  input  logic         clk,

  input  logic         read,
  input  logic [9:0]   read_word,
  input  logic [3:0]   write,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  // bank = word address mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_read;
    logic [7:0] bank_row;

    assign bank_read = read && (read_word[1:0] == 2'(bank));
    assign bank_row = write[bank] ? write_row : read_word[9:2];

    dcmp_sram u_bank (
      .clk(clk),
      .ce(bank_read || write[bank]),
      .we(write[bank]),
      .addr(bank_row),
      .wdata(write_data[64*bank +: 64]),
      .rdata(read_data[64*bank +: 64]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

endmodule
