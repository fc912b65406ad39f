module dcmp_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             queue_frozen,
  input  logic             desc_valid,
  input  logic [142:0]     desc_data,
  output logic             desc_pop,
  output logic             pending,

  output logic             done_push,
  output logic [51:0]      done_entry,
  input  logic             done_full,
  input  logic             done_drop,

  input  logic             mbist_hold,

  output logic [7:0]       start,
  output logic [39:4]      start_source,
  output logic [39:7]      start_destination,
  output logic [27:0]      start_words,
  output logic [31:0]      start_limit,
  output logic [7:0][27:0] cmd_in_words,
  output logic [7:0][31:0] cmd_out_limit,
  output logic [7:0]       cmd_abort,
  input  logic [7:0]       sts_done,
  input  logic [7:0][3:0]  sts_code,

  input  logic [7:0]       read_idle,
  input  logic [7:0]       read_error,
  output logic [7:0]       read_stop,
  input  logic [7:0]       write_idle,
  input  logic [7:0]       write_error,
  input  logic [7:0][31:0] write_bytes,

  output logic [7:0]       active,
  output logic [7:0]       ended
);

  localparam logic [3:0] CODE_READ_ERROR  = 4'd11;
  localparam logic [3:0] CODE_WRITE_ERROR = 4'd12;
  localparam logic [3:0] CODE_MISALIGNED  = 4'd13;

  logic [142:0]     pending_desc;
  logic             pending_misaligned;
  logic [7:0]       free;
  logic [7:0]       free_q;
  logic [2:0]       round_robin;
  logic [7:0]       choice;
  logic [2:0]       choice_index;
  logic             choice_found;
  logic             dispatch;
  logic             misaligned_done;

  logic [7:0]       sts_done_q;
  logic [7:0][3:0]  sts_code_q;
  logic [7:0]       done_seen;
  logic [7:0][3:0]  slice_code;
  logic [7:0]       axi_first;
  logic [7:0][3:0]  axi_code;
  logic [7:0]       abort_sent;
  logic [7:0][15:0] tag;
  logic [7:0]       stream_error;

  logic [7:0]       ready;
  logic [2:0]       ready_index;
  logic             ready_found;
  logic             post_slice;
  logic [3:0]       final_code;
  logic             can_post;

  // slice status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_done_q <= '0;
    end else begin
      sts_done_q <= sts_done;
    end
  end

  always_ff @(posedge clk) begin
    sts_code_q <= sts_code;
  end

  // descriptor stage
  assign desc_pop = ~pending & desc_valid & ~queue_frozen & ~mbist_hold;
  assign can_post = ~done_full | done_drop;
  assign misaligned_done = pending & pending_misaligned & can_post & ~queue_frozen;

  always_ff @(posedge clk) begin
    if (!rst_n || queue_frozen) begin
      pending <= 1'b0;
    end else if (desc_pop) begin
      pending <= 1'b1;
    end else if (dispatch || misaligned_done) begin
      pending <= 1'b0;
    end
  end

  logic pending_clk;

  dcmp_clock_gate u_pending_gate (
    .clk(clk),
    .enable(desc_pop),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_desc <= desc_data;
  end

  assign pending_misaligned = pending_desc[142];

  // idle slices, registered
  // A slice started in the last cycle is masked until its own state shows it.
  assign free = ~active & read_idle & write_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
    end else begin
      free_q <= free & ~start & ~({8{dispatch}} & choice);
    end
  end

  // round robin from the slice after the last one started
  always_comb begin
    choice = '0;
    choice_index = '0;
    choice_found = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      if (!choice_found && free_q[3'(round_robin + 3'(offset))]) begin
        choice_found = 1'b1;
        choice_index = 3'(round_robin + 3'(offset));
      end
    end
    choice[choice_index] = choice_found;
  end

  assign dispatch = pending & ~pending_misaligned & choice_found & ~mbist_hold & ~queue_frozen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
      round_robin <= '0;
    end else begin
      start <= dispatch ? choice : 8'd0;
      if (dispatch) begin
        round_robin <= choice_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      start_source <= {pending_desc[32:0], 3'd0};
      start_destination <= pending_desc[65:33];
      start_words <= pending_desc[93:66];
      start_limit <= pending_desc[125:94];
    end
  end

  // per-slice command registers
  for (genvar s = 0; s < 8; s++) begin : gen_command
    logic        command_clk;
    logic [27:0] words;
    logic [31:0] limit;
    logic [15:0] stream_tag;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(dispatch & choice[s]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(command_clk)
    );

    always_ff @(posedge command_clk) begin
      words <= pending_desc[93:66];
      limit <= pending_desc[125:94];
      stream_tag <= pending_desc[141:126];
    end

    assign cmd_in_words[s] = words;
    assign cmd_out_limit[s] = limit;
    assign tag[s] = stream_tag;
  end

  // The masters clear their error flags on the start pulse, so the flags of the last stream are still
  // showing in that cycle.
  assign stream_error = active & ~start & (read_error | write_error);

  // stream state per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
        done_seen[s] <= 1'b0;
        axi_first[s] <= 1'b0;
        abort_sent[s] <= 1'b0;
        cmd_abort[s] <= 1'b0;
      end else if (dispatch && choice_index == 3'(s)) begin
        active[s] <= 1'b1;
        done_seen[s] <= 1'b0;
        axi_first[s] <= 1'b0;
        abort_sent[s] <= 1'b0;
        cmd_abort[s] <= 1'b0;
      end else begin
        if (post_slice && ready_index == 3'(s)) begin
          active[s] <= 1'b0;
        end
        if (active[s] && sts_done_q[s]) begin
          done_seen[s] <= 1'b1;
        end
        if (stream_error[s] && !done_seen[s] && !axi_first[s]) begin
          axi_first[s] <= 1'b1;
        end
        cmd_abort[s] <= stream_error[s] & ~done_seen[s] & ~sts_done_q[s] & ~abort_sent[s];
        if (cmd_abort[s]) begin
          abort_sent[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (active[s] && sts_done_q[s] && !done_seen[s]) begin
        slice_code[s] <= sts_code_q[s];
      end
      if (stream_error[s] && !done_seen[s] && !axi_first[s]) begin
        axi_code[s] <= read_error[s] ? CODE_READ_ERROR : CODE_WRITE_ERROR;
      end
    end
  end

  assign read_stop = ~active | done_seen | abort_sent;
  assign ended = done_seen;

  // completion, a misaligned descriptor first, then the lowest finished slice
  assign ready = active & done_seen & read_idle & write_idle;

  always_comb begin
    ready_index = '0;
    ready_found = 1'b0;
    for (int s = 7; s >= 0; s--) begin
      if (ready[s]) begin
        ready_found = 1'b1;
        ready_index = 3'(s);
      end
    end
  end

  assign post_slice = ready_found & can_post & ~misaligned_done;

  always_comb begin
    if (axi_first[ready_index]) begin
      final_code = axi_code[ready_index];
    end else if (slice_code[ready_index] != 4'd0) begin
      final_code = slice_code[ready_index];
    end else if (write_error[ready_index]) begin
      final_code = CODE_WRITE_ERROR;
    end else if (read_error[ready_index]) begin
      final_code = CODE_READ_ERROR;
    end else begin
      final_code = 4'd0;
    end
  end

  // a frozen completion queue drops the entry
  assign done_push = (misaligned_done | post_slice) & ~done_drop;
  assign done_entry = misaligned_done ? {32'd0, CODE_MISALIGNED, pending_desc[141:126]}
                                      : {write_bytes[ready_index], final_code, tag[ready_index]};

endmodule
