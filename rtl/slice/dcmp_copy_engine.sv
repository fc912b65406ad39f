module dcmp_copy_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         stop,

  input  logic         cmd_valid,
  input  logic [15:0]  cmd_literals,
  input  logic         cmd_match,
  input  logic [15:0]  cmd_match_length,
  input  logic [13:0]  cmd_offset,
  input  logic         cmd_last,
  output logic         cmd_pop,
  input  logic         seq_error,
  input  logic [3:0]   seq_error_code,

  input  logic [7:0]   literal_count,
  input  logic [63:0]  literal_head,
  output logic [3:0]   literal_pop,

  output logic         hist_read,
  output logic [9:0]   hist_read_word,
  output logic [3:0]   hist_write,
  output logic [7:0]   hist_write_row,
  output logic [255:0] hist_write_data,
  input  logic [255:0] hist_read_data,

  output logic         line_push,
  output logic [255:0] line_push_data,
  output logic [5:0]   line_push_bytes,
  output logic         line_push_last,
  input  logic         line_room,

  output logic         running,
  output logic         done,
  output logic         error,
  output logic [3:0]   error_code,
  output logic [31:0]  bytes_out
);

  localparam logic [1:0] SOURCE_LITERAL = 2'd0;
  localparam logic [1:0] SOURCE_HELD = 2'd1;
  localparam logic [1:0] SOURCE_NEW = 2'd2;
  localparam logic [1:0] SOURCE_OVERLAP = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_PENDING,
    STATE_FINAL
  } state_t;

  state_t      state_q;
  logic        close_normal_q;

  // Lane k of an output word holds the byte at a position of k mod 8, so a
  // match keeps one rotation (its offset mod 8) for all its words.
  function automatic logic [2:0] overlap_lane(input logic [2:0] lane, input logic [2:0] index, input logic [2:0] distance);
    logic [3:0] back;
    back = 4'd0;
    for (int step = 0; step < 8; step++) begin
      if (back < 4'(index) + 4'd1) begin
        back = back + 4'(distance);
      end
    end
    return lane - back[2:0];
  endfunction

  // command stage
  logic        active_q;
  logic [15:0] literal_left_q;
  logic [15:0] match_left_q;
  logic [13:0] offset_q;
  logic        last_q;
  logic        primed_q;
  logic [15:0] position_q;

  // data stage
  logic        data_valid_q;
  logic [3:0]  data_count_q;
  logic [63:0] data_enable_q;
  logic [7:0]  data_lane_enable_q;
  logic [15:0] data_source_q;
  logic [7:0]  data_use_sram_q;
  logic [39:0] data_sram_index_q;
  logic [23:0] data_overlap_index_q;
  logic [63:0] data_literal_q;
  logic [2:0]  data_rotate_q;
  logic        data_held_ring_q;
  logic [2:0]  data_held_word_q;
  logic [2:0]  data_new_word_q;
  logic [1:0]  data_bank_q;
  logic        data_capture_q;
  logic        data_complete_q;
  logic        data_cross_q;
  logic [10:0] data_line_q;

  // recent output and history state
  logic [511:0] ring_q;
  logic [63:0]  last_word_q;
  logic [63:0]  held_q;
  logic [31:0]  written_q;
  logic         pending_q;
  logic [10:0]  pending_line_q;
  logic [3:0]   pending_banks_q;
  logic         pending_waited_q;
  logic         pending_pushed_q;
  logic         pending_push_ok_q;

  // command stage decisions
  logic        step_enable;
  logic        literal_phase;
  logic        match_phase;
  logic        mode_overlap;
  logic        mode_window;
  logic        mode_stream;
  logic [2:0]  lane_base;
  logic [15:0] source;
  logic [2:0]  source_lane;
  logic        pending_view;
  logic        bank_force;
  logic [3:0]  literal_ready;
  logic [3:0]  line_space;
  logic [3:0]  literal_take;
  logic [3:0]  match_take;
  logic        prime;
  logic [12:0] new_word;
  logic [10:0] write_line;
  logic [10:0] line_distance;
  logic        new_written;
  logic        read_allowed;
  logic        match_go;
  logic [3:0]  take;
  logic [15:0] literal_left_next;
  logic [15:0] match_left_next;
  logic        finishing;
  logic        command_load;
  logic        line_full;

  assign step_enable = (state_q == STATE_RUN) && !stop && !seq_error && active_q;
  assign literal_phase = (literal_left_q != 16'd0);
  assign match_phase = !literal_phase && (match_left_q != 16'd0);
  assign mode_overlap = (offset_q < 14'd8);
  assign mode_window = !mode_overlap && (offset_q <= 14'd64);
  assign mode_stream = (offset_q > 14'd64);
  assign lane_base = position_q[2:0];
  assign source = position_q - 16'(offset_q);
  assign source_lane = source[2:0];

  // at most one completed line waits for the banks and the line buffer
  assign pending_view = pending_q || (data_valid_q && data_complete_q);
  assign bank_force = pending_q && pending_waited_q && (pending_banks_q != 4'hf);

  always_comb begin
    literal_ready = (literal_count > 8'd8) ? 4'd8 : literal_count[3:0];
    if (literal_left_q < 16'(literal_ready)) begin
      literal_ready = literal_left_q[3:0];
    end
    line_space = 4'd8;
    if (pending_view && (position_q[4:0] > 5'd23)) begin
      line_space = 4'(5'd31 - position_q[4:0]);
    end
    literal_take = (literal_ready < line_space) ? literal_ready : line_space;
    match_take = (match_left_q < 16'd8) ? match_left_q[3:0] : 4'd8;
  end

  // a word is in the banks when its line is older than the oldest unwritten one
  assign prime = mode_stream && !primed_q && (source_lane != 3'd0);
  assign new_word = source[15:3] + 13'((source_lane != 3'd0) && !prime);
  assign write_line = pending_q ? pending_line_q : written_q[15:5];
  assign line_distance = write_line - new_word[12:2];
  assign new_written = ((line_distance != 11'd0) && !line_distance[10]) || ((line_distance == 11'd0) && pending_q && pending_banks_q[new_word[1:0]]);
  assign read_allowed = !bank_force || pending_banks_q[new_word[1:0]];

  // With one waiting line at most, a source 65 bytes back or more is always
  // in the banks by the time it is read.
  always_ff @(posedge clk) begin
    assert (!(rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && hist_read) || new_written);
  end
  assign line_full = (6'(position_q[4:0]) + 6'(match_take) >= 6'd32);

  always_comb begin
    match_go = !(pending_view && line_full);
    if (mode_stream && !read_allowed) begin
      match_go = 1'b0;
    end
    if (prime) begin
      match_go = read_allowed;
    end
  end

  always_comb begin
    take = 4'd0;
    if (step_enable && literal_phase) begin
      take = literal_take;
    end else if (step_enable && match_phase && match_go && !prime) begin
      take = match_take;
    end
  end

  assign hist_read = step_enable && match_phase && match_go && mode_stream;
  assign hist_read_word = new_word[9:0];
  assign literal_pop = literal_phase ? take : 4'd0;
  assign literal_left_next = literal_phase ? literal_left_q - 16'(take) : literal_left_q;
  assign match_left_next = match_phase ? match_left_q - 16'(take) : match_left_q;
  assign finishing = active_q && (literal_left_next == 16'd0) && (match_left_next == 16'd0);
  assign command_load = (state_q == STATE_RUN) && !stop && !seq_error && cmd_valid && (!active_q || (finishing && !last_q));
  assign cmd_pop = command_load;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      active_q <= 1'b0;
      literal_left_q <= '0;
      match_left_q <= '0;
      offset_q <= '0;
      last_q <= 1'b0;
      primed_q <= 1'b0;
      position_q <= '0;
    end else begin
      position_q <= position_q + 16'(take);
      literal_left_q <= literal_left_next;
      match_left_q <= match_left_next;
      if (step_enable && match_phase && match_go && prime) begin
        primed_q <= 1'b1;
      end
      if (command_load) begin
        active_q <= 1'b1;
        literal_left_q <= cmd_literals;
        match_left_q <= cmd_match ? cmd_match_length : 16'd0;
        offset_q <= cmd_offset;
        last_q <= cmd_last;
        primed_q <= 1'b0;
      end else if (finishing && !last_q) begin
        active_q <= 1'b0;
      end
    end
  end

  // controls for the data stage, one set per lane
  logic [2:0]  lane_index [8];
  logic        lane_held [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_index[lane] = 3'(lane) - lane_base;
      lane_held[lane] = (source_lane != 3'd0) && (4'(source_lane) + 4'(lane_index[lane]) < 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      data_valid_q <= 1'b0;
      data_count_q <= '0;
      data_enable_q <= '0;
      data_lane_enable_q <= '0;
      data_source_q <= '0;
      data_use_sram_q <= '0;
      data_sram_index_q <= '0;
      data_overlap_index_q <= '0;
      data_literal_q <= '0;
      data_rotate_q <= '0;
      data_held_ring_q <= 1'b0;
      data_held_word_q <= '0;
      data_new_word_q <= '0;
      data_bank_q <= '0;
      data_capture_q <= 1'b0;
      data_complete_q <= 1'b0;
      data_cross_q <= 1'b0;
      data_line_q <= '0;
    end else begin
      data_valid_q <= (take != 4'd0);
      data_count_q <= take;
      data_capture_q <= step_enable && match_phase && match_go && mode_stream;
      data_complete_q <= (take != 4'd0) && (6'(position_q[4:0]) + 6'(take) >= 6'd32);
      data_cross_q <= 6'(position_q[4:0]) + 6'(take) > 6'd32;
      data_line_q <= position_q[15:5];
      data_rotate_q <= offset_q[2:0];
      data_held_ring_q <= mode_window;
      data_held_word_q <= source[5:3];
      data_new_word_q <= new_word[2:0];
      data_bank_q <= new_word[1:0];
      data_enable_q <= '0;
      for (int lane = 0; lane < 8; lane++) begin
        data_lane_enable_q[lane] <= (4'(lane_index[lane]) < take);
        data_enable_q[8 * (3'(position_q[5:3] + 3'(lane < int'(lane_base)))) + lane] <= (4'(lane_index[lane]) < take);
        data_literal_q[8*lane +: 8] <= literal_head[8*lane_index[lane] +: 8];
        data_sram_index_q[5*lane +: 5] <= {new_word[1:0], 3'(lane) - offset_q[2:0]};
        data_overlap_index_q[3*lane +: 3] <= overlap_lane(3'(lane), lane_index[lane], offset_q[2:0]);
        data_use_sram_q[lane] <= match_phase && mode_stream && !lane_held[lane];
        if (literal_phase) begin
          data_source_q[2*lane +: 2] <= SOURCE_LITERAL;
        end else if (mode_overlap) begin
          data_source_q[2*lane +: 2] <= SOURCE_OVERLAP;
        end else if (lane_held[lane]) begin
          data_source_q[2*lane +: 2] <= SOURCE_HELD;
        end else begin
          data_source_q[2*lane +: 2] <= SOURCE_NEW;
        end
      end
    end
  end

  // data stage
  logic [63:0] ring_held;
  logic [63:0] ring_new;
  logic [63:0] held_word;
  logic [63:0] sram_word;
  logic [63:0] other_bytes;
  logic [63:0] sram_bytes;
  logic [63:0] out_bytes;

  assign ring_held = ring_q[64*data_held_word_q +: 64];
  assign ring_new = ring_q[64*data_new_word_q +: 64];
  assign held_word = data_held_ring_q ? ring_held : held_q;
  assign sram_word = hist_read_data[64*data_bank_q +: 64];

  // The history read is the late arrival, so every other source is chosen
  // first and the bank data meets it in the last multiplexer.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] from_lane;
      from_lane = 3'(lane) - data_rotate_q;
      sram_bytes[8*lane +: 8] = hist_read_data[8*data_sram_index_q[5*lane +: 5] +: 8];
      case (data_source_q[2*lane +: 2])
        SOURCE_LITERAL: other_bytes[8*lane +: 8] = data_literal_q[8*lane +: 8];
        SOURCE_HELD: other_bytes[8*lane +: 8] = held_word[8*from_lane +: 8];
        SOURCE_NEW: other_bytes[8*lane +: 8] = ring_new[8*from_lane +: 8];
        default: other_bytes[8*lane +: 8] = last_word_q[8*data_overlap_index_q[3*lane +: 3] +: 8];
      endcase
      out_bytes[8*lane +: 8] = data_use_sram_q[lane] ? sram_bytes[8*lane +: 8] : other_bytes[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_q <= '0;
      last_word_q <= '0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (data_enable_q[index]) begin
          ring_q[8*index +: 8] <= out_bytes[8*(index % 8) +: 8];
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (data_lane_enable_q[lane]) begin
          last_word_q[8*lane +: 8] <= out_bytes[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_q <= '0;
    end else if (data_capture_q) begin
      held_q <= sram_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      written_q <= '0;
    end else begin
      written_q <= written_q + 32'(data_count_q);
    end
  end

  assign bytes_out = written_q;

  // completed line: banks not being read first, the rest after one cycle
  logic [3:0] read_banks;
  logic [3:0] write_banks;
  logic       push_pending;
  logic       push_final;
  logic       push_ok;
  logic       mark_last;
  logic       retire;

  assign read_banks = hist_read ? (4'd1 << hist_read_word[1:0]) : 4'd0;
  assign write_banks = pending_q ? (~pending_banks_q & ~read_banks) : 4'd0;
  assign hist_write = write_banks;
  assign hist_write_row = pending_line_q[7:0];
  assign hist_write_data = ring_q[256*pending_line_q[0] +: 256];

  assign push_ok = pending_push_ok_q || (state_q == STATE_PENDING);
  assign mark_last = (state_q == STATE_PENDING) && close_normal_q && (written_q[4:0] == 5'd0);
  assign push_pending = pending_q && !pending_pushed_q && push_ok && line_room;
  assign push_final = (state_q == STATE_FINAL) && line_room;
  assign retire = pending_q && ((pending_banks_q | write_banks) == 4'hf) && (pending_pushed_q || push_pending);

  assign line_push = push_pending || push_final;
  assign line_push_data = push_final ? ring_q[256*written_q[5] +: 256] : ring_q[256*pending_line_q[0] +: 256];
  assign line_push_bytes = push_final ? 6'(written_q[4:0]) : 6'd32;
  assign line_push_last = push_final || mark_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending_q <= 1'b0;
      pending_line_q <= '0;
      pending_banks_q <= '0;
      pending_waited_q <= 1'b0;
      pending_pushed_q <= 1'b0;
      pending_push_ok_q <= 1'b0;
    end else if (data_valid_q && data_complete_q) begin
      pending_q <= 1'b1;
      pending_line_q <= data_line_q;
      pending_banks_q <= '0;
      pending_waited_q <= 1'b0;
      pending_pushed_q <= 1'b0;
      pending_push_ok_q <= data_cross_q;
    end else if (retire) begin
      pending_q <= 1'b0;
    end else if (pending_q) begin
      pending_banks_q <= pending_banks_q | write_banks;
      pending_waited_q <= 1'b1;
      pending_pushed_q <= pending_pushed_q || push_pending;
      pending_push_ok_q <= pending_push_ok_q || data_valid_q;
    end
  end

  // stream end
  logic close;
  logic close_normal;

  assign close_normal = (state_q == STATE_RUN) && !stop && !seq_error && finishing && last_q;
  assign close = (state_q == STATE_RUN) && (stop || seq_error || close_normal);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      close_normal_q <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
    end else if (start) begin
      state_q <= STATE_RUN;
      close_normal_q <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
    end else begin
      done <= 1'b0;
      case (state_q)
        STATE_RUN: begin
          if (close) begin
            state_q <= STATE_DRAIN;
            close_normal_q <= close_normal;
            error <= !stop && seq_error;
            error_code <= stop ? 4'd0 : seq_error_code;
          end
        end
        STATE_DRAIN: begin
          state_q <= STATE_PENDING;
        end
        STATE_PENDING: begin
          if (push_pending && mark_last) begin
            state_q <= STATE_IDLE;
            done <= 1'b1;
          end else if (!pending_q || pending_pushed_q || push_pending) begin
            state_q <= STATE_FINAL;
          end
        end
        STATE_FINAL: begin
          if (push_final) begin
            state_q <= STATE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign running = (state_q == STATE_RUN);

endmodule
