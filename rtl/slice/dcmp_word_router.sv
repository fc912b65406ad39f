module dcmp_word_router #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               run,
  input  logic               drop,
  input  logic [27:0]        lane_words,

  input  logic               head_valid,
  input  logic [127:0]       head_data,
  output logic               pop,

  output logic               header_valid,
  output logic               header_ok,
  output logic [31:0]        header_size,

  input  logic               table_ready,
  output logic               table_push,
  output logic               table_complete,

  input  logic               initial_requests,
  input  logic [LANES-1:0]   lane_request,
  output logic [LANES-1:0]   word_valid,
  output logic               short_input,
  output logic               words_left
);

  localparam logic [31:0] MAGIC = 32'h504D_4344;

  logic [6:0]  words_taken;
  logic [27:0] remaining;

  // request queue of lane numbers in step order
  logic [1:0]  queue [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [3:0]  initial_count;
  logic        initial_active;
  logic [1:0]  initial_lane;

  logic        take_header;
  logic        take_table;
  logic        take_lane;
  logic [2:0]  pushes;
  logic [3:0]  request_slot [LANES];
  logic [LANES-1:0] requests;

  always_comb begin
    take_header = run && words_taken == 7'd0;
    take_table = run && words_taken != 7'd0 && words_taken <= 7'd64 && table_ready;
    take_lane = run && words_taken == 7'd65 && queue_count != 5'd0;
    pop = head_valid && (drop || take_header || take_table || take_lane);
    table_push = head_valid && take_table;
    for (int lane = 0; lane < LANES; lane++) begin
      word_valid[lane] = head_valid && take_lane && queue[queue_head] == 2'(lane);
    end

    initial_lane = 2'(32'(initial_count) / 3);
    pushes = '0;
    if (initial_active) begin
      pushes = 3'd1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      request_slot[lane] = queue_tail + 4'(pushes);
      pushes = pushes + 3'(requests[lane]);
    end
  end

  assign table_complete = words_taken == 7'd65;
  assign words_left = remaining != 28'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      words_taken <= 7'd0;
      remaining <= 28'd0;
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      initial_count <= 4'd0;
      initial_active <= 1'b0;
      requests <= '0;
      header_valid <= 1'b0;
      short_input <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      short_input <= 1'b0;

      // requests are queued a cycle after the lanes raise them, all alike, so their order holds
      requests <= lane_request;

      if (pop && !drop && words_taken != 7'd65) begin
        words_taken <= words_taken + 7'd1;
      end
      if (pop && take_header) begin
        header_valid <= 1'b1;
        header_ok <= head_data[31:0] == MAGIC && head_data[39:32] == 8'(LANES) && head_data[95:64] != 32'd0;
        header_size <= head_data[95:64];
        remaining <= lane_words;
      end

      if (initial_requests) begin
        initial_active <= 1'b1;
        initial_count <= 4'd0;
      end else if (initial_active) begin
        initial_count <= initial_count + 4'd1;
        if (initial_count == 4'(3 * LANES - 1)) begin
          initial_active <= 1'b0;
        end
      end

      // pushes in lane order, then the pop of the oldest request
      if (initial_active) begin
        queue[queue_tail] <= initial_lane;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (requests[lane]) begin
            queue[request_slot[lane]] <= 2'(lane);
          end
        end
      end
      queue_tail <= queue_tail + 4'(pushes);
      if (take_lane && head_valid) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + 5'(pushes) - ((take_lane && head_valid) ? 5'd1 : 5'd0);

      if (pushes != 3'd0) begin
        if (28'(pushes) > remaining) begin
          short_input <= 1'b1;
          remaining <= 28'd0;
        end else begin
          remaining <= remaining - 28'(pushes);
        end
      end
    end
  end

endmodule
