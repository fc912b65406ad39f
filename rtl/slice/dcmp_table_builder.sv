module dcmp_table_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         push,
  input  logic [127:0] push_word,
  output logic         ready,
  output logic         overflow,
  output logic         exact,
  output logic         settled,
  output logic         done,
  output logic [7:0]   addr_next_literal,
  output logic         we_literal,
  output logic [63:0]  data_literal,
  output logic [7:0]   addr_next_token,
  output logic         we_token,
  output logic [63:0]  data_token
);

  // each entry of the word holds the literal then the token frequency
  logic [63:0] entries_literal;
  logic [63:0] entries_token;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entries_literal[16 * index +: 16] = push_word[32 * index +: 16];
      entries_token[16 * index +: 16] = push_word[32 * index + 16 +: 16];
    end
  end

  logic ready_literal;
  logic ready_token;
  logic overflow_literal;
  logic overflow_token;
  logic exact_literal;
  logic exact_token;
  logic settled_literal;
  logic settled_token;
  logic done_literal;
  logic done_token;

  dcmp_table_expand u_literal (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(push),
    .push_entries(entries_literal),
    .ready(ready_literal),
    .overflow(overflow_literal),
    .exact(exact_literal),
    .settled(settled_literal),
    .done(done_literal),
    .write_addr_next(addr_next_literal),
    .write_enable(we_literal),
    .write_data(data_literal)
  );

  dcmp_table_expand u_token (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(push),
    .push_entries(entries_token),
    .ready(ready_token),
    .overflow(overflow_token),
    .exact(exact_token),
    .settled(settled_token),
    .done(done_token),
    .write_addr_next(addr_next_token),
    .write_enable(we_token),
    .write_data(data_token)
  );

  assign ready = ready_literal && ready_token;
  assign overflow = overflow_literal || overflow_token;
  assign exact = exact_literal && exact_token;
  assign settled = settled_literal && settled_token;
  assign done = done_literal && done_token;

endmodule
