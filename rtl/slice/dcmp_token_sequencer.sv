module dcmp_token_sequencer #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               halt,

  input  logic [31:0]        out_length,
  input  logic               hdr_valid,

  input  logic               blk_valid,
  input  logic [6:0]         blk_tokens,
  input  logic [15:0]        blk_literals,
  input  logic               blk_last,

  input  logic [LANES-1:0]   sym_valid,
  input  logic [LANES-1:0]   sym_literal,
  input  logic [8*LANES-1:0] sym_byte,
  output logic               room,

  output logic               cmd_valid,
  output logic [15:0]        cmd_literals,
  output logic               cmd_match,
  output logic [15:0]        cmd_match_length,
  output logic [13:0]        cmd_offset,
  output logic               cmd_last,
  input  logic               cmd_pop,

  output logic               error,
  output logic [3:0]         error_code
);

  localparam int STORE_BYTES = 128;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // token bytes of one step, packed in symbol order
  logic [COUNT_BITS-1:0] step_count;
  logic [8*LANES-1:0]    step_bytes;

  always_comb begin
    step_count = '0;
    step_bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sym_valid[lane] && !sym_literal[lane]) begin
        for (int slot = 0; slot < LANES; slot++) begin
          if (slot == int'(step_count)) begin
            step_bytes[8*slot +: 8] = sym_byte[8*lane +: 8];
          end
        end
        step_count = step_count + 1'b1;
      end
    end
  end

  logic [COUNT_BITS-1:0] in_count_q;
  logic [8*LANES-1:0]    in_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      in_count_q <= '0;
      in_bytes_q <= '0;
    end else begin
      in_count_q <= halt ? '0 : step_count;
      in_bytes_q <= step_bytes;
    end
  end

  // token store
  logic [8*STORE_BYTES-1:0] store_q;
  logic [7:0]               write_pointer_q;
  logic [7:0]               read_pointer_q;
  logic [7:0]               stored;
  logic                     parse_read;
  logic [7:0]               token_byte;

  assign stored = write_pointer_q - read_pointer_q;
  assign token_byte = store_q[8*read_pointer_q[6:0] +: 8];

  // Each byte position is decoded with a constant select. A variable
  // part-select on the left elaborates to a shift by a negative amount,
  // which the mutant check's simulation of the elaborated netlist gets wrong.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_q <= '0;
    end else begin
      for (int position = 0; position < STORE_BYTES; position++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          if (slot < int'(in_count_q) && 7'(position) == 7'(write_pointer_q[6:0] + 7'(slot))) begin
            store_q[8*position +: 8] <= in_bytes_q[8*slot +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 8'(in_count_q);
      read_pointer_q <= read_pointer_q + 8'(parse_read);
    end
  end

  // block headers
  logic [23:0] header_q [4];
  logic [2:0]  header_count_q;
  logic [1:0]  header_write_q;
  logic [1:0]  header_read_q;
  logic        header_pop;
  logic [23:0] header_head;

  assign header_head = header_q[header_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        header_q[entry] <= '0;
      end
    end else if (blk_valid) begin
      header_q[header_write_q] <= {blk_last, blk_literals, blk_tokens};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      header_count_q <= '0;
      header_write_q <= '0;
      header_read_q <= '0;
    end else begin
      header_count_q <= header_count_q + 3'(blk_valid) - 3'(header_pop);
      header_write_q <= header_write_q + 2'(blk_valid);
      header_read_q <= header_read_q + 2'(header_pop);
    end
  end

  // Room counts this cycle's step but not this cycle's parse, which keeps
  // the token byte multiplexer out of the path to sym_room.
  logic [8:0] level_q;
  logic [8:0] level_next;
  logic [8:0] level_room;

  assign level_next = level_q + 9'(step_count) - 9'(parse_read);
  assign level_room = level_q + 9'(step_count);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      level_q <= '0;
      room <= 1'b0;
    end else begin
      level_q <= level_next;
      room <= (level_room <= 9'(STORE_BYTES - 4 * LANES)) && (header_count_q + 3'(blk_valid) <= 3'd2);
    end
  end

  // the front keeps to the room it was given
  always_ff @(posedge clk) begin
    assert (!(rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)) || level_q <= 9'(STORE_BYTES));
    assert (!(rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)) || header_count_q <= 3'd4);
  end

  // sequence parser, one token byte a cycle
  typedef enum logic [2:0] {
    PARSE_BLOCK,
    PARSE_TOKEN,
    PARSE_LITERAL_EXTENSION,
    PARSE_OFFSET_LOW,
    PARSE_OFFSET_HIGH,
    PARSE_MATCH_EXTENSION,
    PARSE_HALT
  } parse_state_t;

  parse_state_t parse_state_q;
  logic [6:0]   block_left_q;
  logic [15:0]  block_literals_q;
  logic         block_last_q;
  logic [3:0]   match_code_q;
  logic [15:0]  literal_count_q;
  logic [15:0]  match_length_q;
  logic [7:0]   offset_low_q;
  logic [15:0]  offset_q;

  logic         byte_ready;
  logic         block_end;
  logic         record_ready;
  logic         record_load;
  logic [15:0]  literal_sum;
  logic [15:0]  match_sum;

  // record to the check stage
  logic         record_broken;
  logic         record_match;
  logic [15:0]  record_literals;
  logic [15:0]  record_match_length;
  logic [15:0]  record_offset;

  assign byte_ready = (stored != 8'd0) && (parse_state_q != PARSE_BLOCK) && (parse_state_q != PARSE_HALT);
  assign block_end = (block_left_q == 7'd1);
  assign literal_sum = literal_count_q + 16'(token_byte);
  assign match_sum = match_length_q + 16'(token_byte);

  always_comb begin
    record_load = 1'b0;
    record_broken = 1'b0;
    record_match = 1'b0;
    record_literals = literal_count_q;
    record_match_length = match_length_q;
    record_offset = offset_q;
    case (parse_state_q)
      PARSE_TOKEN: begin
        record_literals = 16'(token_byte[7:4]);
        if (block_end) begin
          record_load = 1'b1;
          record_broken = (token_byte[7:4] == 4'd15) || (token_byte[3:0] != 4'd0);
        end
      end
      PARSE_LITERAL_EXTENSION: begin
        record_literals = literal_sum;
        if (block_end) begin
          record_load = 1'b1;
          record_broken = (token_byte == 8'hff) || (match_code_q != 4'd0);
        end
      end
      PARSE_OFFSET_LOW: begin
        if (block_end) begin
          record_load = 1'b1;
          record_broken = 1'b1;
        end
      end
      PARSE_OFFSET_HIGH: begin
        record_offset = {token_byte, offset_low_q};
        record_match = 1'b1;
        if (match_code_q != 4'd15 || block_end) begin
          record_load = 1'b1;
          record_broken = (match_code_q == 4'd15);
        end
      end
      PARSE_MATCH_EXTENSION: begin
        record_match_length = match_sum;
        record_match = 1'b1;
        if (token_byte != 8'hff || block_end) begin
          record_load = 1'b1;
          record_broken = (token_byte == 8'hff);
        end
      end
      default: begin
      end
    endcase
  end

  // a byte that ends a record waits for the check stage
  assign parse_read = byte_ready && !halt && (!record_load || record_ready);
  assign header_pop = (parse_state_q == PARSE_BLOCK) && (header_count_q != 3'd0) && !halt;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      parse_state_q <= PARSE_BLOCK;
      block_left_q <= '0;
      block_literals_q <= '0;
      block_last_q <= 1'b0;
      match_code_q <= '0;
      literal_count_q <= '0;
      match_length_q <= '0;
      offset_low_q <= '0;
      offset_q <= '0;
    end else if (halt) begin
      parse_state_q <= PARSE_HALT;
    end else if (header_pop) begin
      block_left_q <= header_head[6:0];
      block_literals_q <= header_head[22:7];
      block_last_q <= header_head[23];
      parse_state_q <= PARSE_TOKEN;
    end else if (parse_read) begin
      block_left_q <= block_left_q - 7'd1;
      case (parse_state_q)
        PARSE_TOKEN: begin
          match_code_q <= token_byte[3:0];
          literal_count_q <= 16'(token_byte[7:4]);
          match_length_q <= 16'(token_byte[3:0]) + 16'd4;
          if (token_byte[7:4] == 4'd15) begin
            parse_state_q <= PARSE_LITERAL_EXTENSION;
          end else begin
            parse_state_q <= PARSE_OFFSET_LOW;
          end
        end
        PARSE_LITERAL_EXTENSION: begin
          literal_count_q <= literal_sum;
          if (token_byte != 8'hff) begin
            parse_state_q <= PARSE_OFFSET_LOW;
          end
        end
        PARSE_OFFSET_LOW: begin
          offset_low_q <= token_byte;
          parse_state_q <= PARSE_OFFSET_HIGH;
        end
        PARSE_OFFSET_HIGH: begin
          offset_q <= {token_byte, offset_low_q};
          parse_state_q <= PARSE_MATCH_EXTENSION;
          if (match_code_q != 4'd15) begin
            parse_state_q <= PARSE_TOKEN;
          end
        end
        PARSE_MATCH_EXTENSION: begin
          match_length_q <= match_sum;
          if (token_byte != 8'hff) begin
            parse_state_q <= PARSE_TOKEN;
          end
        end
        default: begin
        end
      endcase
      if (block_end) begin
        parse_state_q <= block_last_q ? PARSE_HALT : PARSE_BLOCK;
      end
    end
  end

  // check stage: positions in the first cycle, limits in the second
  logic         check_a_q;
  logic         check_b_q;
  logic         check_broken_q;
  logic         check_match_q;
  logic         check_block_end_q;
  logic         check_block_last_q;
  logic [15:0]  check_block_literals_q;
  logic [15:0]  check_literals_q;
  logic [15:0]  check_match_length_q;
  logic [15:0]  check_offset_q;
  logic [32:0]  position_q;
  logic [32:0]  literal_end_q;
  logic [15:0]  run_sum_q;
  logic [15:0]  block_sum_q;
  logic         block_held_q;
  logic         pass_pending_q;
  logic [31:0]  out_length_q;

  logic [32:0]  match_end;
  logic         queue_room;
  logic         check_push;
  logic         offset_bad;
  logic         literal_pass;
  logic         match_pass;
  logic         sum_bad;
  logic         short_end;
  logic         report;
  logic [3:0]   report_code;
  logic         block_held_next;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_length_q <= '0;
    end else if (hdr_valid) begin
      out_length_q <= out_length;
    end
  end

  assign record_ready = !check_a_q && (!check_b_q || queue_room);
  assign match_end = literal_end_q + (check_match_q ? 33'(check_match_length_q) : 33'd0);
  assign offset_bad = check_match_q && ((check_offset_q == 16'd0) || (check_offset_q > 16'd8192) || (33'(check_offset_q) > literal_end_q));
  assign literal_pass = literal_end_q > 33'(out_length_q);
  assign match_pass = match_end > 33'(out_length_q);
  assign sum_bad = run_sum_q != check_block_literals_q;
  assign short_end = check_block_last_q && (match_end != 33'(out_length_q));
  assign block_held_next = block_held_q || literal_pass || match_pass || (run_sum_q > check_block_literals_q);

  // Parse faults win over the sum and length faults of the same block,
  // so those wait for the block end and only hold back its commands.
  always_comb begin
    report = 1'b0;
    report_code = 4'd0;
    check_push = 1'b0;
    if (check_b_q && queue_room) begin
      if (check_broken_q) begin
        report = 1'b1;
        report_code = 4'd3;
      end else if (offset_bad) begin
        report = 1'b1;
        report_code = 4'd5;
      end else if (check_block_end_q && sum_bad) begin
        report = 1'b1;
        report_code = 4'd4;
      end else if (check_block_end_q && (pass_pending_q || literal_pass || match_pass || short_end)) begin
        report = 1'b1;
        report_code = 4'd10;
      end else if (!block_held_next) begin
        check_push = (check_literals_q != 16'd0) || check_match_q || (check_block_end_q && check_block_last_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_a_q <= 1'b0;
      check_b_q <= 1'b0;
      check_broken_q <= 1'b0;
      check_match_q <= 1'b0;
      check_block_end_q <= 1'b0;
      check_block_last_q <= 1'b0;
      check_block_literals_q <= '0;
      check_literals_q <= '0;
      check_match_length_q <= '0;
      check_offset_q <= '0;
      position_q <= '0;
      literal_end_q <= '0;
      run_sum_q <= '0;
      block_sum_q <= '0;
      block_held_q <= 1'b0;
      pass_pending_q <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
    end else if (!halt) begin
      if (record_load && parse_read) begin
        check_a_q <= 1'b1;
        check_broken_q <= record_broken;
        check_match_q <= record_match && !record_broken;
        check_block_end_q <= block_end;
        check_block_last_q <= block_last_q;
        check_block_literals_q <= block_literals_q;
        check_literals_q <= record_literals;
        check_match_length_q <= record_match_length;
        check_offset_q <= record_offset;
      end else begin
        check_a_q <= 1'b0;
      end

      if (check_a_q) begin
        check_b_q <= 1'b1;
        literal_end_q <= position_q + 33'(check_literals_q);
        run_sum_q <= block_sum_q + check_literals_q;
      end else if (check_b_q && queue_room) begin
        check_b_q <= 1'b0;
        position_q <= match_end;
        block_sum_q <= check_block_end_q ? 16'd0 : run_sum_q;
        block_held_q <= check_block_end_q ? 1'b0 : block_held_next;
        pass_pending_q <= check_block_end_q ? 1'b0 : (pass_pending_q || literal_pass || match_pass);
      end

      if (report) begin
        error <= 1'b1;
        error_code <= report_code;
      end
    end
  end

  // command queue to the copy engine
  logic [47:0] queue_q [4];
  logic [2:0]  queue_count_q;
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic        queue_pop;

  assign queue_room = (queue_count_q != 3'd4);
  assign queue_pop = cmd_pop && (queue_count_q != 3'd0);
  assign cmd_valid = (queue_count_q != 3'd0);
  assign {cmd_last, cmd_match, cmd_offset, cmd_match_length, cmd_literals} = queue_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_q[entry] <= '0;
      end
    end else if (check_push) begin
      queue_q[queue_write_q] <= {check_block_end_q && check_block_last_q, check_match_q, check_offset_q[13:0], check_match_length_q, check_literals_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count_q <= '0;
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + 3'(check_push) - 3'(queue_pop);
      queue_write_q <= queue_write_q + 2'(check_push);
      queue_read_q <= queue_read_q + 2'(queue_pop);
    end
  end

endmodule
