module dcmp_literal_buffer #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               halt,

  input  logic [LANES-1:0]   sym_valid,
  input  logic [LANES-1:0]   sym_literal,
  input  logic [8*LANES-1:0] sym_byte,
  output logic               room,

  output logic [5:0]         count,
  output logic [63:0]        head,
  input  logic [3:0]         pop
);

  localparam int BUFFER_BYTES = 32;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // literal bytes of one step, packed in symbol order
  logic [COUNT_BITS-1:0] step_count;
  logic [8*LANES-1:0]    step_bytes;

  always_comb begin
    step_count = '0;
    step_bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sym_valid[lane] && sym_literal[lane]) begin
        step_bytes[8*step_count +: 8] = sym_byte[8*lane +: 8];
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

  logic [8*BUFFER_BYTES-1:0] buffer_q;
  logic [5:0]                write_pointer_q;
  logic [5:0]                read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q <= '0;
    end else begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot < int'(in_count_q)) begin
          buffer_q[8*(5'(write_pointer_q[4:0] + 5'(slot))) +: 8] <= in_bytes_q[8*slot +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 6'(in_count_q);
      read_pointer_q <= read_pointer_q + 6'(pop);
    end
  end

  assign count = write_pointer_q - read_pointer_q;

  // oldest eight bytes
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      head[8*slot +: 8] = buffer_q[8*(5'(read_pointer_q[4:0] + 5'(slot))) +: 8];
    end
  end

  // Room counts this cycle's step but not this cycle's pop, which keeps
  // the copy engine's select logic out of the path to sym_room.
  logic [6:0] level_q;
  logic [6:0] level_next;
  logic [6:0] level_room;

  assign level_next = level_q + 7'(step_count) - 7'(pop);
  assign level_room = level_q + 7'(step_count);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      level_q <= '0;
      room <= 1'b0;
    end else begin
      level_q <= level_next;
      room <= level_room <= 7'(BUFFER_BYTES - 4 * LANES);
    end
  end

  // the front keeps to the room it was given
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (level_q <= 7'(BUFFER_BYTES));
    end
  end

endmodule
