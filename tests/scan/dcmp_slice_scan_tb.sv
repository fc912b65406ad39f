module dcmp_slice_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  dcmp_scan_flush #(.CHAINS(4)) u_flush (
    .clk,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // functional inputs rest, since the scan flops ignore them in shift
  dcmp_slice dut (
    .clk,
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data('0),
    .in_credit(),
    .line_count(),
    .line_pop(1'b0),
    .line_valid(),
    .line_data(),
    .line_bytes(),
    .line_last(),
    .cmd_start(1'b0),
    .cmd_in_words('0),
    .cmd_out_limit('0),
    .cmd_abort(1'b0),
    .sts_done(),
    .sts_code(),
    .sts_bytes(),
    .mbist_req(1'b0),
    .mbist_ack(),
    .mbist_fail(),
    .scan_en,
    .scan_in,
    .scan_out
  );

endmodule
