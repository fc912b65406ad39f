module dcmp_lane #(
  parameter bit HEADERS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic         build,
  input  logic         table_we_literal,
  input  logic [7:0]   table_addr_literal,
  input  logic [63:0]  table_data_literal,
  input  logic         table_we_token,
  input  logic [7:0]   table_addr_token,
  input  logic [63:0]  table_data_token,

  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [63:0]  bist_rdata_literal,
  output logic [63:0]  bist_rdata_token,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic [6:0]   avail,
  output logic         request,

  input  logic         load,
  input  logic [1:0]   load_index,
  input  logic         skip_states,

  input  logic         advance,
  input  logic         step_write,
  input  logic         step_symbol,
  input  logic         step_literal,
  input  logic         step_header,
  input  logic         step_request,

  output logic         sym_valid,
  output logic         sym_literal,
  output logic [7:0]   sym_byte,
  output logic         header_valid,
  output logic [31:0]  header_bytes,
  output logic         state_final
);

  localparam logic [31:0] STATE_LOW = 32'h0080_0000;

  // carry-save adder
  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // byte buffer
  logic [7:0]  buffer [48];
  logic [1:0]  write_slot;
  logic [5:0]  read_pointer;
  logic [6:0]  level;
  logic [7:0]  window [6];
  logic [2:0]  consumed;
  logic        request_check;

  // ring registers
  logic [31:0] state_table;
  logic [7:0]  addr_literal;
  logic [7:0]  addr_token;
  logic        symbol_table;
  logic        literal_table;
  logic        header_table;
  logic        request_table;

  logic [31:0] state_read;
  logic        symbol_read;
  logic        literal_read;
  logic        header_read;
  logic        request_read;
  logic [63:0] rdata_literal;
  logic [63:0] rdata_token;

  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [8:0]  offset;
  logic        symbol_multiply;
  logic        header_multiply;
  logic        request_multiply;

  logic [31:0] state_add;
  logic        symbol_add;
  logic        header_add;
  logic        request_add;

  // table read and multiply 1
  logic [63:0] table_word;
  logic [31:0] slot;
  logic [9:0]  frequency;
  logic [8:0]  cumulative;

  always_comb begin
    table_word = literal_read ? rdata_literal : rdata_token;
    slot = state_read[0] ? table_word[63:32] : table_word[31:0];
    frequency = symbol_read ? slot[17:8] : 10'd512;
    cumulative = symbol_read ? slot[26:18] : 9'd0;
  end

  // The frequency comes late from the macro, so multiply 1 only reduces the
  // ten partial products to two rows and multiply 2 adds them.
  logic [31:0] rows [10];
  logic [31:0] level_one [6];
  logic [31:0] level_two [4];
  logic [31:0] level_three [2];
  logic [31:0] level_four [2];
  logic [31:0] level_five [2];

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      rows[index] = frequency[index] ? 32'({9'd0, state_read[31:9]} << index) : 32'd0;
    end
    {level_one[0], level_one[1]} = compress(rows[0], rows[1], rows[2]);
    {level_one[2], level_one[3]} = compress(rows[3], rows[4], rows[5]);
    {level_one[4], level_one[5]} = compress(rows[6], rows[7], rows[8]);
    {level_two[0], level_two[1]} = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[2], level_two[3]} = compress(level_one[3], level_one[4], level_one[5]);
    {level_three[0], level_three[1]} = compress(level_two[0], level_two[1], level_two[2]);
    {level_four[0], level_four[1]} = compress(level_three[0], level_three[1], level_two[3]);
    {level_five[0], level_five[1]} = compress(level_four[0], level_four[1], rows[9]);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_sum <= level_five[0];
      product_carry <= level_five[1];
      offset <= state_read[8:0] - cumulative;
      sym_byte <= slot[7:0];
      state_add <= product_sum + product_carry + {23'd0, offset};
      state_read <= state_table;
    end
  end

  // renormalize
  logic        below_one;
  logic        below_two;
  logic [1:0]  renorm_bytes;
  logic [7:0]  byte_first;
  logic [7:0]  byte_second;
  logic [31:0] state_renorm;
  logic [31:0] state_initial;
  logic [31:0] state_next;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      window[k] = '0;
      for (int position = 0; position < 48; position++) begin
        if (read_pointer == 6'(position)) begin
          window[k] = window[k] | buffer[(position + k) % 48];
        end
      end
    end
  end

  always_comb begin
    below_one = state_add[31:23] == '0;
    below_two = state_add[31:15] == '0;
    renorm_bytes = 2'd0;
    if (symbol_add && below_two) begin
      renorm_bytes = 2'd2;
    end else if (symbol_add && below_one) begin
      renorm_bytes = 2'd1;
    end

    byte_first = window[0];
    byte_second = window[1];
    if (HEADERS && header_add) begin
      byte_first = window[4];
      byte_second = window[5];
    end

    case (renorm_bytes)
      2'd1: state_renorm = {state_add[23:0], byte_first};
      2'd2: state_renorm = {state_add[15:0], byte_first, byte_second};
      default: state_renorm = state_add;
    endcase

    state_initial = {buffer[4 * load_index + 3], buffer[4 * load_index + 2], buffer[4 * load_index + 1], buffer[4 * load_index]};
    state_next = load ? state_initial : state_renorm;

    consumed = advance ? {1'b0, renorm_bytes} : 3'd0;
    if (HEADERS && advance && header_add) begin
      consumed = consumed + 3'd4;
    end
  end

  // the address registers sit beside the macros
  always_ff @(posedge clk) begin
    if (advance) begin
      state_table <= state_next;
    end
    if (build) begin
      addr_literal <= table_addr_literal;
      addr_token <= table_addr_token;
    end else if (advance) begin
      addr_literal <= state_next[8:1];
      addr_token <= state_next[8:1];
    end
  end

  // step flags around the ring
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      symbol_table <= 1'b0;
      header_table <= 1'b0;
      request_table <= 1'b0;
      symbol_read <= 1'b0;
      header_read <= 1'b0;
      request_read <= 1'b0;
      symbol_multiply <= 1'b0;
      header_multiply <= 1'b0;
      request_multiply <= 1'b0;
      symbol_add <= 1'b0;
      header_add <= 1'b0;
      request_add <= 1'b0;
    end else begin
      // a frozen ring still takes the decision for the state held in its first stage
      if (step_write) begin
        symbol_table <= step_symbol;
        header_table <= HEADERS && step_header;
        request_table <= step_request;
      end
      if (advance) begin
        symbol_read <= symbol_table;
        header_read <= header_table;
        request_read <= request_table;
        symbol_multiply <= symbol_read;
        header_multiply <= header_read;
        request_multiply <= request_read;
        symbol_add <= symbol_multiply;
        header_add <= header_multiply;
        request_add <= request_multiply;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_write) begin
      literal_table <= step_literal;
    end
    if (advance) begin
      literal_read <= literal_table;
      sym_literal <= literal_read;
    end
  end

  // a symbol goes to the back end once, in the cycle after it reached multiply 2
  logic symbol_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      symbol_fresh <= 1'b0;
    end else begin
      symbol_fresh <= advance;
    end
  end

  assign sym_valid = symbol_multiply && symbol_fresh;

  // decode tables
  logic ce_literal;
  logic ce_token;

  assign ce_literal = build ? table_we_literal : advance & symbol_table & literal_table;
  assign ce_token = build ? table_we_token : advance & symbol_table & ~literal_table;

  dcmp_sram u_table_literal (
    .clk(clk),
    .ce(ce_literal),
    .we(build),
    .addr(addr_literal),
    .wdata(table_data_literal),
    .rdata(rdata_literal),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  dcmp_sram u_table_token (
    .clk(clk),
    .ce(ce_token),
    .we(build),
    .addr(addr_token),
    .wdata(table_data_token),
    .rdata(rdata_token),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata_literal = rdata_literal;
  assign bist_rdata_token = rdata_token;

  // buffer words, one clock gate per word
  for (genvar word = 0; word < 3; word++) begin : g_word
    logic         clk_word;
    logic [127:0] data;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(word_valid && write_slot == 2'(word)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_word)
    );

    always_ff @(posedge clk_word) begin
      data <= word_data;
    end

    for (genvar index = 0; index < 16; index++) begin : g_byte
      assign buffer[16 * word + index] = data[8 * index +: 8];
    end
  end

  // pointers and levels
  logic [6:0] take;
  logic [6:0] pointer_sum;

  always_comb begin
    take = {4'd0, consumed} + (skip_states ? 7'd16 : 7'd0);
    pointer_sum = {1'b0, read_pointer} + take;
  end

  assign request = request_check && level < 7'd32;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_slot <= 2'd0;
      read_pointer <= 6'd0;
      avail <= 7'd0;
      level <= 7'd48;
      request_check <= 1'b0;
    end else begin
      if (word_valid) begin
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      end
      read_pointer <= pointer_sum >= 7'd48 ? 6'(pointer_sum - 7'd48) : pointer_sum[5:0];
      avail <= avail - take + (word_valid ? 7'd16 : 7'd0);
      level <= level - take + (request ? 7'd16 : 7'd0);
      request_check <= advance && request_add;
    end
  end

  // header bytes and final state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= HEADERS && advance && header_add;
    end
  end

  if (HEADERS) begin : g_header
    always_ff @(posedge clk) begin
      header_bytes <= {window[3], window[2], window[1], window[0]};
    end
  end else begin : g_no_header
    assign header_bytes = '0;
  end

  always_ff @(posedge clk) begin
    state_final <= state_table == STATE_LOW;
  end

endmodule
