module dcmp_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [5:0]   push_bytes,
  input  logic         push_last,
  output logic         room,

  output logic [2:0]   line_count,
  input  logic         line_pop,
  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [5:0]   line_bytes,
  output logic         line_last
);

  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic       pop;

  assign pop = line_pop && (line_count != 3'd0);
  assign room = (line_count != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      line_count <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q <= read_pointer_q + 2'(pop);
      line_count <= line_count + 3'(push) - 3'(pop);
    end
  end

  logic [262:0] line_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        line_q[entry] <= '0;
      end
    end else if (push) begin
      line_q[write_pointer_q] <= {push_last, push_bytes, push_data};
    end
  end

  // the popped line leaves from a register, because it goes straight to the slice port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_last <= 1'b0;
      line_bytes <= '0;
      line_data <= '0;
    end else begin
      line_valid <= pop;
      if (pop) begin
        {line_last, line_bytes, line_data} <= line_q[read_pointer_q];
      end
    end
  end

endmodule
