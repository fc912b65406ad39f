module dcmp_stream_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_start,
  input  logic [27:0] cmd_in_words,
  input  logic [31:0] cmd_out_limit,
  input  logic        cmd_abort,
  input  logic        test_busy,
  output logic        idle,

  output logic        clear,
  output logic        run,
  output logic        drop,
  output logic [27:0] lane_words,
  input  logic        header_valid,
  input  logic        header_ok,
  input  logic [31:0] header_size,
  input  logic        table_complete,
  input  logic        table_overflow,
  input  logic        table_exact,
  input  logic        table_settled,
  output logic        initial_requests,
  output logic        begin_load,
  output logic        halt,
  input  logic        short_input,
  input  logic        words_left,
  input  logic        block_error,
  input  logic        decode_done,
  input  logic        final_ok,

  output logic        back_start,
  output logic        back_hdr_valid,
  output logic [31:0] back_out_length,
  output logic        back_stop,
  input  logic        back_done,
  input  logic        back_error,
  input  logic [3:0]  back_error_code,
  input  logic [31:0] back_bytes_out,

  output logic        sts_done,
  output logic [3:0]  sts_code,
  output logic [31:0] sts_bytes
);

  typedef enum logic [1:0] {
    HEADER,
    TABLES,
    DECODE,
    CHECKED
  } step_t;

  logic        active;
  logic [27:0] in_words;
  step_t       step;
  logic [31:0] out_limit;
  logic        failed;
  logic [3:0]  code;
  logic        back_finished;
  logic        stop_sent;

  // first error of the front end
  logic        front_error;
  logic [3:0]  front_code;

  always_comb begin
    front_error = 1'b0;
    front_code = 4'd0;
    if (cmd_abort) begin
      front_error = 1'b1;
      front_code = 4'd11;
    end else if (step == HEADER && header_valid && !header_ok) begin
      front_error = 1'b1;
      front_code = 4'd1;
    end else if (step == HEADER && header_valid && header_size > out_limit) begin
      front_error = 1'b1;
      front_code = 4'd9;
    end else if (step == HEADER && header_valid && in_words < 28'd65) begin
      front_error = 1'b1;
      front_code = 4'd7;
    end else if (step == TABLES && (table_overflow || (table_complete && table_settled && !table_exact))) begin
      front_error = 1'b1;
      front_code = 4'd2;
    end else if (block_error) begin
      front_error = 1'b1;
      front_code = 4'd3;
    end else if (short_input) begin
      front_error = 1'b1;
      front_code = 4'd7;
    end
  end

  assign idle = !active;
  assign run = active && !failed && !clear;
  assign drop = !active || failed;
  assign halt = failed;
  assign back_out_length = header_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= HEADER;
      failed <= 1'b0;
      code <= 4'd0;
      back_finished <= 1'b0;
      stop_sent <= 1'b0;
      clear <= 1'b0;
      back_start <= 1'b0;
      back_hdr_valid <= 1'b0;
      back_stop <= 1'b0;
      initial_requests <= 1'b0;
      begin_load <= 1'b0;
      sts_done <= 1'b0;
      sts_code <= 4'd0;
      sts_bytes <= 32'd0;
    end else begin
      clear <= 1'b0;
      back_start <= 1'b0;
      back_hdr_valid <= 1'b0;
      back_stop <= 1'b0;
      initial_requests <= 1'b0;
      begin_load <= 1'b0;
      sts_done <= 1'b0;

      if (!active) begin
        if (cmd_start && !test_busy) begin
          active <= 1'b1;
          step <= HEADER;
          in_words <= cmd_in_words;
          lane_words <= cmd_in_words - 28'd65;
          out_limit <= cmd_out_limit;
          failed <= 1'b0;
          code <= 4'd0;
          back_finished <= 1'b0;
          stop_sent <= 1'b0;
          clear <= 1'b1;
          back_start <= 1'b1;
        end
      end else begin
        // an empty input ends at once, since its header never arrives
        if (clear && in_words == 28'd0) begin
          failed <= 1'b1;
          code <= 4'd7;
        end else if (!failed && !clear && front_error) begin
          failed <= 1'b1;
          code <= front_code;
        end

        if (!failed && !clear) begin
          case (step)
            HEADER: begin
              if (header_valid && !front_error) begin
                back_hdr_valid <= 1'b1;
                step <= TABLES;
              end
            end
            TABLES: begin
              if (table_complete && table_settled && !front_error) begin
                initial_requests <= 1'b1;
                begin_load <= 1'b1;
                step <= DECODE;
              end
            end
            DECODE: begin
              if (decode_done && !front_error) begin
                step <= CHECKED;
                if (!final_ok) begin
                  code <= 4'd6;
                end else if (words_left) begin
                  code <= 4'd8;
                end
              end
            end
            default: begin
            end
          endcase
        end

        // the back end stops on its own error, else when told
        if (back_done && !back_finished) begin
          back_finished <= 1'b1;
          sts_bytes <= back_bytes_out;
          if (back_error && !failed) begin
            failed <= 1'b1;
            code <= back_error_code;
          end
        end
        if (failed && !back_finished && !back_done && !stop_sent) begin
          back_stop <= 1'b1;
          stop_sent <= 1'b1;
        end

        if (back_finished && (failed || step == CHECKED)) begin
          active <= 1'b0;
          sts_done <= 1'b1;
          sts_code <= code;
        end
      end
    end
  end

endmodule
