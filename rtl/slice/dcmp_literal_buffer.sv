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

  output logic [7:0]         count,
  output logic [63:0]        head,
  input  logic [3:0]         pop
);

  localparam int BUFFER_BYTES = 128;
  localparam int ROWS = BUFFER_BYTES / 8;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POINTER_BITS = $clog2(BUFFER_BYTES) + 1;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // literal bytes of one step, packed in symbol order
  logic [COUNT_BITS-1:0] step_count;
  logic [8*LANES-1:0]    step_bytes;

  always_comb begin
    step_count = '0;
    step_bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sym_valid[lane] && sym_literal[lane]) begin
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

  // Eight byte columns, byte i in column i mod 8, so a read takes one row
  // from each column and rotates, in place of a wide byte multiplexer.
  logic [8*ROWS-1:0]      column_q [8];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;

  // The bytes need no reset, because the copy engine reads only bytes
  // that were written. The row is decoded with a constant select, as in
  // the token store, to keep a variable part-select off the left side.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [POINTER_BITS-2:0] place;
      place = write_pointer_q[POINTER_BITS-2:0] + (POINTER_BITS-1)'(slot);
      for (int row = 0; row < ROWS; row++) begin
        if (slot < int'(in_count_q) && ROW_BITS'(row) == place[POINTER_BITS-2:3]) begin
          column_q[place[2:0]][8*row +: 8] <= in_bytes_q[8*slot +: 8];
        end
      end
    end
  end

  // the count has a register of its own, to keep a subtractor off the copy engine's take path
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(in_count_q);
      read_pointer_q <= read_pointer_q + POINTER_BITS'(pop);
      count <= count + 8'(in_count_q) - 8'(pop);
    end
  end

  // oldest eight bytes
  logic [ROW_BITS-1:0] read_row;
  logic [2:0]          read_column;
  logic [63:0]         column_head;

  assign read_row = read_pointer_q[POINTER_BITS-2:3];
  assign read_column = read_pointer_q[2:0];

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [ROW_BITS-1:0] row;
      row = read_row + ROW_BITS'(3'(column) < read_column);
      column_head[8*column +: 8] = column_q[column][8*row +: 8];
    end
    for (int slot = 0; slot < 8; slot++) begin
      head[8*slot +: 8] = column_head[8*(3'(read_column + 3'(slot))) +: 8];
    end
  end

  // Room counts this cycle's step but not this cycle's pop, which keeps
  // the copy engine's select logic out of the path to sym_room.
  logic [8:0] level_q;
  logic [8:0] level_next;
  logic [8:0] level_room;

  assign level_next = level_q + 9'(step_count) - 9'(pop);
  assign level_room = level_q + 9'(step_count);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      level_q <= '0;
      room <= 1'b0;
    end else begin
      level_q <= level_next;
      room <= level_room <= 9'(BUFFER_BYTES - 4 * LANES);
    end
  end

  // the front keeps to the room it was given
  always_ff @(posedge clk) begin
    assert (!(rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)) || level_q <= 9'(BUFFER_BYTES));
  end

endmodule
