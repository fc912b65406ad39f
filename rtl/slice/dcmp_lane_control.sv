module dcmp_lane_control #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 begin_load,
  input  logic                 halt,
  input  logic                 table_done,
  input  logic [7*LANES-1:0]   avail,
  input  logic                 header_valid,
  input  logic [31:0]          header_bytes,
  input  logic [LANES-1:0]     state_final,
  input  logic                 sym_room,

  output logic                 load,
  output logic [1:0]           load_index,
  output logic                 skip_states,
  output logic                 advance,
  output logic                 step_write,
  output logic [LANES-1:0]     step_symbol,
  output logic [LANES-1:0]     step_literal,
  output logic                 step_header,
  output logic                 step_request,

  output logic                 blk_valid,
  output logic [6:0]           blk_tokens,
  output logic [15:0]          blk_literals,
  output logic                 blk_last,

  output logic                 block_error,
  output logic                 decode_done,
  output logic                 final_ok
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    FIRST_HEADER,
    RUN,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic [1:0]  ring_phase;
  logic [1:0]  step_index;
  logic [3:0]  counter;
  logic        final_all;
  logic        freeze;
  logic [1:0]  target;

  // current and next block
  logic [6:0]  current_tokens;
  logic [15:0] current_literals;
  logic [16:0] current_left;
  logic        current_last;
  logic        current_fresh;
  logic        next_valid;
  logic [6:0]  next_tokens;
  logic [15:0] next_literals;
  logic [16:0] next_left;
  logic        next_last;

  // header fields
  logic [7:0]  header_tokens;
  logic [15:0] header_literals;
  logic        header_last;
  logic [16:0] header_left;
  logic        header_bad;

  always_comb begin
    header_tokens = header_bytes[7:0];
    header_literals = header_bytes[23:8];
    header_last = header_bytes[24];
    header_left = 17'(header_tokens) + 17'(header_literals);
    header_bad = header_tokens == 8'd0 || header_tokens > 8'd64 || (!header_last && header_left < 17'd16);
  end

  // bytes for every step in flight and this one
  logic bytes_ok;
  logic words_ok;

  always_comb begin
    bytes_ok = 1'b1;
    words_ok = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (avail[7 * lane +: 7] < (lane == 0 ? 7'd14 : 7'd10)) begin
        bytes_ok = 1'b0;
      end
      if (avail[7 * lane +: 7] < 7'd32) begin
        words_ok = 1'b0;
      end
    end
  end

  // symbols of the step
  logic             needs_next;
  logic             last_step;
  logic             header_step;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_literal;
  logic [2:0]       spill;
  logic             go;

  always_comb begin
    needs_next = !current_last && current_left < 17'(LANES);
    spill = 3'(LANES) - 3'(current_left);
    for (int lane = 0; lane < LANES; lane++) begin
      if (17'(lane) < current_left) begin
        lane_valid[lane] = 1'b1;
        lane_literal[lane] = 17'(lane) >= 17'(current_tokens);
      end else begin
        lane_valid[lane] = !current_last && 17'(lane) - current_left < next_left;
        lane_literal[lane] = 17'(lane) - current_left >= 17'(next_tokens);
      end
    end

    if (current_last) begin
      last_step = current_left <= 17'(LANES);
    end else begin
      last_step = needs_next && next_last && next_left <= 17'(spill);
    end
    header_step = (current_fresh && !current_last) || (needs_next && !next_last);

    // The ring freezes while the back end has no room, so the state waiting in
    // the first stage keeps its turn. Other stalls let the states pass once
    // around the ring unchanged.
    target = freeze ? ring_phase : ring_phase + 2'd1;
    go = phase == RUN && !halt && target == step_index && sym_room && bytes_ok && (!needs_next || next_valid);
  end

  assign load = phase == LOAD;
  assign load_index = ring_phase + 2'd1;
  assign skip_states = phase == LOAD && counter == 4'd3;
  assign step_symbol = go ? lane_valid : '0;
  assign step_literal = lane_literal;
  assign step_header = (go && header_step) || (phase == FIRST_HEADER && counter == 4'd0);
  assign step_request = go && !last_step;
  assign advance = !freeze;
  assign step_write = advance || go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_phase <= 2'd0;
    end else if (advance) begin
      ring_phase <= ring_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || halt) begin
      freeze <= 1'b0;
    end else begin
      freeze <= phase == RUN && !sym_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || halt) begin
      phase <= IDLE;
      counter <= 4'd0;
      step_index <= 2'd0;
      next_valid <= 1'b0;
      current_fresh <= 1'b0;
      blk_valid <= 1'b0;
      block_error <= 1'b0;
      decode_done <= 1'b0;
      final_all <= 1'b1;
    end else begin
      blk_valid <= 1'b0;
      block_error <= 1'b0;
      decode_done <= 1'b0;

      case (phase)
        IDLE: begin
          if (begin_load) begin
            phase <= WAIT;
          end
        end

        WAIT: begin
          // states and the first block header lie in the first two words
          if (table_done && words_ok) begin
            phase <= LOAD;
            counter <= 4'd0;
          end
        end

        LOAD: begin
          counter <= counter + 4'd1;
          if (counter == 4'd3) begin
            phase <= FIRST_HEADER;
            counter <= 4'd0;
          end
        end

        FIRST_HEADER: begin
          counter <= 4'd1;
          if (header_valid) begin
            current_tokens <= 7'(header_tokens);
            current_literals <= header_literals;
            current_left <= header_left;
            current_last <= header_last;
            current_fresh <= 1'b1;
            blk_valid <= !header_bad;
            block_error <= header_bad;
            phase <= header_bad ? IDLE : RUN;
          end
        end

        RUN: begin
          if (go) begin
            step_index <= step_index + 2'd1;
            current_fresh <= 1'b0;
            if (needs_next) begin
              next_valid <= 1'b0;
              current_last <= next_last;
              current_left <= next_left - 17'(spill);
              if (17'(next_tokens) > 17'(spill)) begin
                current_tokens <= next_tokens - 7'(spill);
                current_literals <= next_literals;
              end else begin
                current_tokens <= 7'd0;
                current_literals <= next_literals - 16'(spill - 3'(next_tokens));
              end
            end else begin
              current_left <= current_left - 17'(LANES);
              if (current_tokens >= 7'(LANES)) begin
                current_tokens <= current_tokens - 7'(LANES);
              end else begin
                current_tokens <= 7'd0;
                current_literals <= current_literals - 16'(7'(LANES) - current_tokens);
              end
            end
            if (last_step) begin
              phase <= DRAIN;
              counter <= 4'd0;
            end
          end

          // the next block's header comes from lane 0
          if (header_valid) begin
            next_valid <= !header_bad;
            next_tokens <= 7'(header_tokens);
            next_literals <= header_literals;
            next_left <= header_left;
            next_last <= header_last;
            blk_valid <= !header_bad;
            block_error <= header_bad;
            if (header_bad) begin
              phase <= IDLE;
            end
          end
        end

        DRAIN: begin
          // the last step leaves the ring after five cycles, then every state passes the check once
          counter <= counter + 4'd1;
          if (counter >= 4'd6 && !(&state_final)) begin
            final_all <= 1'b0;
          end
          if (counter == 4'd9) begin
            decode_done <= 1'b1;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign final_ok = final_all;

  always_ff @(posedge clk) begin
    if (header_valid) begin
      blk_tokens <= 7'(header_tokens);
      blk_literals <= header_literals;
      blk_last <= header_last;
    end
  end

endmodule
