module dcmp_back #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [31:0]        out_length,
  input  logic               hdr_valid,
  input  logic               stop,

  input  logic               blk_valid,
  input  logic [6:0]         blk_tokens,
  input  logic [15:0]        blk_literals,
  input  logic               blk_last,

  input  logic [LANES-1:0]   sym_valid,
  input  logic [LANES-1:0]   sym_literal,
  input  logic [8*LANES-1:0] sym_byte,
  output logic               sym_room,

  output logic [2:0]         line_count,
  input  logic               line_pop,
  output logic               line_valid,
  output logic [255:0]       line_data,
  output logic [5:0]         line_bytes,
  output logic               line_last,

  output logic               done,
  output logic               error,
  output logic [3:0]         error_code,
  output logic [31:0]        bytes_out,

  input  logic               bist_en,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [63:0]        bist_wdata,
  output logic [255:0]       bist_rdata
);

  logic         running;
  logic         token_room;
  logic         literal_room;

  logic         cmd_valid;
  logic [15:0]  cmd_literals;
  logic         cmd_match;
  logic [15:0]  cmd_match_length;
  logic [13:0]  cmd_offset;
  logic         cmd_last;
  logic         cmd_pop;
  logic         seq_error;
  logic [3:0]   seq_error_code;

  logic [7:0]   literal_count;
  logic [63:0]  literal_head;
  logic [3:0]   literal_pop;

  logic         hist_read;
  logic [9:0]   hist_read_word;
  logic [3:0]   hist_write;
  logic [7:0]   hist_write_row;
  logic [255:0] hist_write_data;
  logic [255:0] hist_read_data;

  logic         line_push;
  logic [255:0] line_push_data;
  logic [5:0]   line_push_bytes;
  logic         line_push_last;
  logic         line_room;

  assign sym_room = running && token_room && literal_room;
  assign bist_rdata = hist_read_data;

  dcmp_token_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .halt(!running),
    .out_length(out_length),
    .hdr_valid(hdr_valid),
    .blk_valid(blk_valid),
    .blk_tokens(blk_tokens),
    .blk_literals(blk_literals),
    .blk_last(blk_last),
    .sym_valid(sym_valid),
    .sym_literal(sym_literal),
    .sym_byte(sym_byte),
    .room(token_room),
    .cmd_valid(cmd_valid),
    .cmd_literals(cmd_literals),
    .cmd_match(cmd_match),
    .cmd_match_length(cmd_match_length),
    .cmd_offset(cmd_offset),
    .cmd_last(cmd_last),
    .cmd_pop(cmd_pop),
    .error(seq_error),
    .error_code(seq_error_code)
  );

  dcmp_literal_buffer #(
    .LANES(LANES)
  ) u_literals (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .halt(!running),
    .sym_valid(sym_valid),
    .sym_literal(sym_literal),
    .sym_byte(sym_byte),
    .room(literal_room),
    .count(literal_count),
    .head(literal_head),
    .pop(literal_pop)
  );

  dcmp_copy_engine u_copy (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .stop(stop),
    .cmd_valid(cmd_valid),
    .cmd_literals(cmd_literals),
    .cmd_match(cmd_match),
    .cmd_match_length(cmd_match_length),
    .cmd_offset(cmd_offset),
    .cmd_last(cmd_last),
    .cmd_pop(cmd_pop),
    .seq_error(seq_error),
    .seq_error_code(seq_error_code),
    .literal_count(literal_count),
    .literal_head(literal_head),
    .literal_pop(literal_pop),
    .hist_read(hist_read),
    .hist_read_word(hist_read_word),
    .hist_write(hist_write),
    .hist_write_row(hist_write_row),
    .hist_write_data(hist_write_data),
    .hist_read_data(hist_read_data),
    .line_push(line_push),
    .line_push_data(line_push_data),
    .line_push_bytes(line_push_bytes),
    .line_push_last(line_push_last),
    .line_room(line_room),
    .running(running),
    .done(done),
    .error(error),
    .error_code(error_code),
    .bytes_out(bytes_out)
  );

  dcmp_history u_history (
    .clk(clk),
    .read(hist_read),
    .read_word(hist_read_word),
    .write(hist_write),
    .write_row(hist_write_row),
    .write_data(hist_write_data),
    .read_data(hist_read_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  dcmp_line_buffer u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .push(line_push),
    .push_data(line_push_data),
    .push_bytes(line_push_bytes),
    .push_last(line_push_last),
    .room(line_room),
    .line_count(line_count),
    .line_pop(line_pop),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_bytes(line_bytes),
    .line_last(line_last)
  );

endmodule
