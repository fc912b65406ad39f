module dcmp_input_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         full
);

  logic [127:0] entries [16];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   count;

  // one clock gate per entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic         clk_entry;
    logic         write;
    logic [127:0] data;

    assign write = push && write_pointer == 4'(index);

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= push_data;
    end

    assign entries[index] = data;
  end

  assign head_valid = count != 5'd0;
  assign head_data = entries[read_pointer];
  assign full = count[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + (push ? 5'd1 : 5'd0) - (pop ? 5'd1 : 5'd0);
    end
  end

endmodule
