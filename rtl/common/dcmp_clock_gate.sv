module dcmp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_gated
);

  logic cell_enable;

  // Reset opens the gate, so that registers behind it see an edge while
  // their synchronous reset is asserted.
  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(scan_en),
    .GCLK(clk_gated)
  );

endmodule
