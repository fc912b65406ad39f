module dcmp_queue_hold #(
  parameter int STRETCH = 4
) (
  input  logic clk,
  input  logic local_rst_n,
  input  logic remote_rst_n,
  output logic frozen,
  output logic frozen_level,
  output logic both_in_reset
);

  localparam int COUNT_BITS = $clog2(STRETCH + 1);

  logic                  hold;
  logic [COUNT_BITS-1:0] count;

  assign hold = ~local_rst_n | ~remote_rst_n;
  assign both_in_reset = ~local_rst_n & ~remote_rst_n;

  // The queue side stays frozen for STRETCH cycles after the last reset has gone, so that the far side has
  // left its own reset hold and stopped moving its pointer before this side uses the pointer copy again.
  always_ff @(posedge clk) begin
    if (hold) begin
      count <= COUNT_BITS'(STRETCH);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign frozen = hold | (count != '0);

  // registered copy for the other clock domain
  always_ff @(posedge clk) begin
    frozen_level <= frozen;
  end

endmodule
