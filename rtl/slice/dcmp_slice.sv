module dcmp_slice #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         in_credit,

  output logic [2:0]   line_count,
  input  logic         line_pop,
  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [5:0]   line_bytes,
  output logic         line_last,

  input  logic         cmd_start,
  input  logic [27:0]  cmd_in_words,
  input  logic [31:0]  cmd_out_limit,
  input  logic         cmd_abort,
  output logic         sts_done,
  output logic [3:0]   sts_code,
  output logic [31:0]  sts_bytes,

  input  logic         mbist_req,
  output logic         mbist_ack,
  output logic         mbist_fail,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // input registers
  logic         reset_n;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         cmd_start_q;
  logic [27:0]  cmd_in_words_q;
  logic [31:0]  cmd_out_limit_q;
  logic         cmd_abort_q;
  logic         line_pop_q;
  logic         mbist_req_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    in_data_q <= in_data;
    cmd_in_words_q <= cmd_in_words;
    cmd_out_limit_q <= cmd_out_limit;
  end

  // Control inputs are cleared by the reset port itself, so that a command in
  // the first cycle after reset is kept while the rest of the slice leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      cmd_start_q <= 1'b0;
      cmd_abort_q <= 1'b0;
      line_pop_q <= 1'b0;
      mbist_req_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      cmd_start_q <= cmd_start;
      cmd_abort_q <= cmd_abort;
      line_pop_q <= line_pop;
      mbist_req_q <= mbist_req;
    end
  end

  // input buffer
  logic         fifo_pop;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_full;

  dcmp_input_fifo u_input_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(in_valid_q),
    .push_data(in_data_q),
    .pop(fifo_pop),
    .head_valid(fifo_valid),
    .head_data(fifo_data),
    .full(fifo_full)
  );

  // stream control
  logic        test_busy;
  logic        stream_idle;
  logic        clear;
  logic        run;
  logic        drop;
  logic [27:0] lane_words;
  logic        header_valid;
  logic        header_ok;
  logic [31:0] header_size;
  logic        table_push;
  logic        table_ready;
  logic        table_complete;
  logic        table_overflow;
  logic        table_exact;
  logic        table_settled;
  logic        table_done;
  logic        initial_requests;
  logic        begin_load;
  logic        halt;
  logic        short_input;
  logic        words_left;
  logic        block_error;
  logic        decode_done;
  logic        final_ok;

  logic        back_start;
  logic        back_hdr_valid;
  logic [31:0] back_out_length;
  logic        back_stop;
  logic        back_done;
  logic        back_error;
  logic [3:0]  back_error_code;
  logic [31:0] back_bytes_out;

  dcmp_stream_control u_stream_control (
    .clk(clk),
    .rst_n(reset_n),
    .cmd_start(cmd_start_q),
    .cmd_in_words(cmd_in_words_q),
    .cmd_out_limit(cmd_out_limit_q),
    .cmd_abort(cmd_abort_q),
    .test_busy(test_busy),
    .idle(stream_idle),
    .clear(clear),
    .run(run),
    .drop(drop),
    .lane_words(lane_words),
    .header_valid(header_valid),
    .header_ok(header_ok),
    .header_size(header_size),
    .table_complete(table_complete),
    .table_overflow(table_overflow),
    .table_exact(table_exact),
    .table_settled(table_settled),
    .initial_requests(initial_requests),
    .begin_load(begin_load),
    .halt(halt),
    .short_input(short_input),
    .words_left(words_left),
    .block_error(block_error),
    .decode_done(decode_done),
    .final_ok(final_ok),
    .back_start(back_start),
    .back_hdr_valid(back_hdr_valid),
    .back_out_length(back_out_length),
    .back_stop(back_stop),
    .back_done(back_done),
    .back_error(back_error),
    .back_error_code(back_error_code),
    .back_bytes_out(back_bytes_out),
    .sts_done(sts_done),
    .sts_code(sts_code),
    .sts_bytes(sts_bytes)
  );

  // word router
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0] word_valid;

  dcmp_word_router #(
    .LANES(LANES)
  ) u_word_router (
    .clk(clk),
    .rst_n(reset_n),
    .clear(clear),
    .run(run),
    .drop(drop),
    .lane_words(lane_words),
    .head_valid(fifo_valid),
    .head_data(fifo_data),
    .pop(fifo_pop),
    .header_valid(header_valid),
    .header_ok(header_ok),
    .header_size(header_size),
    .table_ready(table_ready),
    .table_push(table_push),
    .table_complete(table_complete),
    .initial_requests(initial_requests),
    .lane_request(lane_request),
    .word_valid(word_valid),
    .short_input(short_input),
    .words_left(words_left)
  );

  // table builder
  logic [7:0]  table_addr_literal;
  logic        table_we_literal;
  logic [63:0] table_data_literal;
  logic [7:0]  table_addr_token;
  logic        table_we_token;
  logic [63:0] table_data_token;

  dcmp_table_builder u_table_builder (
    .clk(clk),
    .rst_n(reset_n),
    .clear(clear),
    .push(table_push),
    .push_word(fifo_data),
    .ready(table_ready),
    .overflow(table_overflow),
    .exact(table_exact),
    .settled(table_settled),
    .done(table_done),
    .addr_next_literal(table_addr_literal),
    .we_literal(table_we_literal),
    .data_literal(table_data_literal),
    .addr_next_token(table_addr_token),
    .we_token(table_we_token),
    .data_token(table_data_token)
  );

  // lane control
  logic [7*LANES-1:0] avail;
  logic [LANES-1:0]   state_final;
  logic               lane_header_valid;
  logic [31:0]        lane_header_bytes;
  logic               sym_room;
  logic               load;
  logic [1:0]         load_index;
  logic               skip_states;
  logic               advance;
  logic               step_write;
  logic [LANES-1:0]   step_symbol;
  logic [LANES-1:0]   step_literal;
  logic               step_header;
  logic               step_request;
  logic               blk_valid;
  logic [6:0]         blk_tokens;
  logic [15:0]        blk_literals;
  logic               blk_last;

  dcmp_lane_control #(
    .LANES(LANES)
  ) u_lane_control (
    .clk(clk),
    .rst_n(reset_n),
    .clear(clear),
    .begin_load(begin_load),
    .halt(halt),
    .table_done(table_done),
    .avail(avail),
    .header_valid(lane_header_valid),
    .header_bytes(lane_header_bytes),
    .state_final(state_final),
    .sym_room(sym_room),
    .load(load),
    .load_index(load_index),
    .skip_states(skip_states),
    .advance(advance),
    .step_write(step_write),
    .step_symbol(step_symbol),
    .step_literal(step_literal),
    .step_header(step_header),
    .step_request(step_request),
    .blk_valid(blk_valid),
    .blk_tokens(blk_tokens),
    .blk_literals(blk_literals),
    .blk_last(blk_last),
    .block_error(block_error),
    .decode_done(decode_done),
    .final_ok(final_ok)
  );

  // rANS lanes
  logic               bist_en;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [63:0]        bist_wdata;
  logic [128*LANES-1:0] bist_rdata_tables;
  logic [255:0]       bist_rdata_history;
  logic [LANES-1:0]   sym_valid;
  logic [LANES-1:0]   sym_literal;
  logic [8*LANES-1:0] sym_byte;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        header_valid_lane;
    logic [31:0] header_bytes_lane;

    dcmp_lane #(
      .HEADERS(lane == 0)
    ) u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .clear(clear),
      .build(!table_done),
      .table_we_literal(table_we_literal),
      .table_addr_literal(table_addr_literal),
      .table_data_literal(table_data_literal),
      .table_we_token(table_we_token),
      .table_addr_token(table_addr_token),
      .table_data_token(table_data_token),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_rdata_literal(bist_rdata_tables[128 * lane +: 64]),
      .bist_rdata_token(bist_rdata_tables[128 * lane + 64 +: 64]),
      .word_valid(word_valid[lane]),
      .word_data(fifo_data),
      .avail(avail[7 * lane +: 7]),
      .request(lane_request[lane]),
      .load(load),
      .load_index(load_index),
      .skip_states(skip_states),
      .advance(advance),
      .step_write(step_write),
      .step_symbol(step_symbol[lane]),
      .step_literal(step_literal[lane]),
      .step_header(step_header),
      .step_request(step_request),
      .sym_valid(sym_valid[lane]),
      .sym_literal(sym_literal[lane]),
      .sym_byte(sym_byte[8 * lane +: 8]),
      .header_valid(header_valid_lane),
      .header_bytes(header_bytes_lane),
      .state_final(state_final[lane])
    );

    if (lane == 0) begin : g_header
      assign lane_header_valid = header_valid_lane;
      assign lane_header_bytes = header_bytes_lane;
    end
  end

  // back end
  logic [2:0] back_line_count;

  dcmp_back #(
    .LANES(LANES)
  ) u_back (
    .clk(clk),
    .rst_n(reset_n),
    .start(back_start),
    .out_length(back_out_length),
    .hdr_valid(back_hdr_valid),
    .stop(back_stop),
    .blk_valid(blk_valid),
    .blk_tokens(blk_tokens),
    .blk_literals(blk_literals),
    .blk_last(blk_last),
    .sym_valid(sym_valid),
    .sym_literal(sym_literal),
    .sym_byte(sym_byte),
    .sym_room(sym_room),
    .line_count(back_line_count),
    .line_pop(line_pop_q),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_bytes(line_bytes),
    .line_last(line_last),
    .done(back_done),
    .error(back_error),
    .error_code(back_error_code),
    .bytes_out(back_bytes_out),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata_history)
  );

  // memory test
  dcmp_mbist #(
    .MEMORIES(4 + 2 * LANES)
  ) u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .request(mbist_req_q),
    .idle(stream_idle && !cmd_start_q),
    .busy(test_busy),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata({bist_rdata_tables, bist_rdata_history}),
    .ack(mbist_ack),
    .fail(mbist_fail)
  );

  // output registers; the line data comes straight from the back end's registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !fifo_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit <= 1'b0;
      line_count <= 3'd0;
    end else begin
      in_credit <= fifo_pop;
      line_count <= back_line_count;
    end
  end

  assign scan_out = '0;

endmodule
