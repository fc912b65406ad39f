module dcmp_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             scan_en,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_level,

  input  logic             read_clk,
  input  logic             read_flush,
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       read_level
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_bin;
  logic [3:0]       write_gray;
  logic [3:0]       read_bin;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_at_write;
  logic [3:0]       write_gray_at_read;
  logic [3:0]       read_bin_at_write;
  logic [3:0]       write_bin_at_read;
  logic [3:0]       write_bin_next;
  logic [3:0]       read_bin_next;
  logic             full;
  logic             empty;

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    gray_to_bin[3] = gray[3];
    gray_to_bin[2] = gray[3] ^ gray[2];
    gray_to_bin[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_bin[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // write side
  dcmp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_at_write)
  );

  assign read_bin_at_write = gray_to_bin(read_gray_at_write);
  assign write_level = write_bin - read_bin_at_write;
  assign full = write_level[3];
  assign write_bin_next = write_bin + 4'd1;

  // Only a clear while both resets are seen moves the write pointer back. The read side is then flushing,
  // so the jump is never taken for new entries.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // One clock gate per entry. The reading side sees the writer's reset only some of its own cycles later
  // and may read a valid entry until then, so an entry's gate takes no reset term: an entry changes only
  // when it is written, never during reset.
  for (genvar i = 0; i < 8; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    dcmp_clock_gate u_gate (
      .clk(write_clk),
      .enable(push & ~full & ~write_clear & (write_bin[2:0] == 3'(i))),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // read side
  dcmp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_at_read)
  );

  assign write_bin_at_read = gray_to_bin(write_gray_at_read);
  assign read_level = write_bin_at_read - read_bin;
  assign empty = (read_level == 4'd0);
  assign read_bin_next = read_bin + 4'd1;
  assign read_data = entry[read_bin[2:0]];

  // a flush follows the write pointer, which empties the queue without a pointer ever stepping back
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_bin <= write_bin_at_read;
      read_gray <= write_gray_at_read;
    end else if (pop && !empty) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
