module dcmp_reset_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real TCK_HALF_NS = 10.0;
  localparam int  RESET_PCLK_CYCLES = 8;
  // long enough for the queues to leave their hold and the APB side its reset
  localparam int  WATCH_CLK_CYCLES = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  always #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #1.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end
  initial begin
    #2.7;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  logic [2:0]   axi_rd_arid;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_arvalid;
  logic         axi_rd_rready;
  logic [2:0]   axi_wr_awid;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_awvalid;
  logic [511:0] axi_wr_wdata;
  logic [63:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_bready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tdo;
  logic [37:0]  scan_out;

  // idle bus inputs; TMS stays high, so the TAP rests in Test-Logic-Reset
  dcmp_top dut (
    .clk,
    .rst_n,
    .axi_rd_arid,
    .axi_rd_araddr,
    .axi_rd_arlen,
    .axi_rd_arsize,
    .axi_rd_arburst,
    .axi_rd_arvalid,
    .axi_rd_arready(1'b1),
    .axi_rd_rid(3'd0),
    .axi_rd_rdata('0),
    .axi_rd_rresp(2'd0),
    .axi_rd_rlast(1'b0),
    .axi_rd_rvalid(1'b0),
    .axi_rd_rready,
    .axi_wr_awid,
    .axi_wr_awaddr,
    .axi_wr_awlen,
    .axi_wr_awsize,
    .axi_wr_awburst,
    .axi_wr_awvalid,
    .axi_wr_awready(1'b1),
    .axi_wr_wdata,
    .axi_wr_wstrb,
    .axi_wr_wlast,
    .axi_wr_wvalid,
    .axi_wr_wready(1'b1),
    .axi_wr_bid(3'd0),
    .axi_wr_bresp(2'd0),
    .axi_wr_bvalid(1'b0),
    .axi_wr_bready,
    .pclk,
    .presetn,
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .irq,
    .tck,
    .tms(1'b1),
    .tdi(1'b0),
    .tdo,
    .trst_n,
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  // control outputs of the top
  localparam int TOP_SIGNALS = 10;
  localparam string TOP_NAME [TOP_SIGNALS] = '{
    "axi_rd_arvalid", "axi_rd_rready", "axi_wr_awvalid", "axi_wr_wvalid", "axi_wr_wlast",
    "axi_wr_bready", "apb_pready", "apb_pslverr", "irq", "tdo"};
  logic [TOP_SIGNALS-1:0] top_control;
  assign top_control = {axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_wlast,
                        axi_wr_bready, apb_pready, apb_pslverr, irq, tdo};

  // control outputs of each slice, at its ports
  localparam int SLICES = 8;
  localparam int SLICE_SIGNALS = 8;
  localparam string SLICE_NAME [SLICE_SIGNALS] = '{
    "in_ready", "in_credit", "line_count", "line_valid", "line_last", "sts_done", "mbist_ack", "mbist_fail"};
  localparam int SLICE_LOW [SLICE_SIGNALS] = '{9, 8, 5, 4, 3, 2, 1, 0};
  localparam int SLICE_WIDTH [SLICE_SIGNALS] = '{1, 1, 3, 1, 1, 1, 1, 1};
  logic [9:0] slice_control [SLICES];
  assign slice_control[0] = {dut.u_slice0.in_ready, dut.u_slice0.in_credit, dut.u_slice0.line_count,
    dut.u_slice0.line_valid, dut.u_slice0.line_last, dut.u_slice0.sts_done, dut.u_slice0.mbist_ack, dut.u_slice0.mbist_fail};
  assign slice_control[1] = {dut.u_slice1.in_ready, dut.u_slice1.in_credit, dut.u_slice1.line_count,
    dut.u_slice1.line_valid, dut.u_slice1.line_last, dut.u_slice1.sts_done, dut.u_slice1.mbist_ack, dut.u_slice1.mbist_fail};
  assign slice_control[2] = {dut.u_slice2.in_ready, dut.u_slice2.in_credit, dut.u_slice2.line_count,
    dut.u_slice2.line_valid, dut.u_slice2.line_last, dut.u_slice2.sts_done, dut.u_slice2.mbist_ack, dut.u_slice2.mbist_fail};
  assign slice_control[3] = {dut.u_slice3.in_ready, dut.u_slice3.in_credit, dut.u_slice3.line_count,
    dut.u_slice3.line_valid, dut.u_slice3.line_last, dut.u_slice3.sts_done, dut.u_slice3.mbist_ack, dut.u_slice3.mbist_fail};
  assign slice_control[4] = {dut.u_slice4.in_ready, dut.u_slice4.in_credit, dut.u_slice4.line_count,
    dut.u_slice4.line_valid, dut.u_slice4.line_last, dut.u_slice4.sts_done, dut.u_slice4.mbist_ack, dut.u_slice4.mbist_fail};
  assign slice_control[5] = {dut.u_slice5.in_ready, dut.u_slice5.in_credit, dut.u_slice5.line_count,
    dut.u_slice5.line_valid, dut.u_slice5.line_last, dut.u_slice5.sts_done, dut.u_slice5.mbist_ack, dut.u_slice5.mbist_fail};
  assign slice_control[6] = {dut.u_slice6.in_ready, dut.u_slice6.in_credit, dut.u_slice6.line_count,
    dut.u_slice6.line_valid, dut.u_slice6.line_last, dut.u_slice6.sts_done, dut.u_slice6.mbist_ack, dut.u_slice6.mbist_fail};
  assign slice_control[7] = {dut.u_slice7.in_ready, dut.u_slice7.in_credit, dut.u_slice7.line_count,
    dut.u_slice7.line_valid, dut.u_slice7.line_last, dut.u_slice7.sts_done, dut.u_slice7.mbist_ack, dut.u_slice7.mbist_fail};

  localparam int CHECKED = TOP_SIGNALS + SLICES * SLICE_SIGNALS;
  string checked_name [CHECKED];

  // power-up, then each reset alone
  localparam int PHASES = 4;
  localparam string PHASE_NAME [PHASES] = '{"power-up", "rst_n", "presetn", "trst_n"};
  int phase = 0;
  bit watching = 0;
  int unknown_cycles [PHASES][CHECKED];

  function automatic logic [2:0] current(int index);
    int slice;
    int field;
    if (index < TOP_SIGNALS) return {2'b00, top_control[TOP_SIGNALS - 1 - index]};
    slice = (index - TOP_SIGNALS) / SLICE_SIGNALS;
    field = (index - TOP_SIGNALS) % SLICE_SIGNALS;
    return 3'(slice_control[slice] >> SLICE_LOW[field]) & 3'((1 << SLICE_WIDTH[field]) - 1);
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      for (int index = 0; index < CHECKED; index++) begin
        if ($isunknown(current(index))) unknown_cycles[phase][index]++;
      end
    end
  end

  // the resets of one phase held for some pclk cycles, then released in turn
  task automatic pulse_resets(input bit core, input bit apb, input bit tap);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    if (tap) trst_n = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    watching = 1;
    if (tap) begin
      @(negedge tck);
      trst_n = 1'b1;
    end
    if (apb) begin
      @(negedge pclk);
      presetn = 1'b1;
    end
    if (core) begin
      @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (WATCH_CLK_CYCLES) @(negedge clk);
  endtask

  initial begin
    int    failed;
    string line;

    foreach (checked_name[index]) begin
      if (index < TOP_SIGNALS) begin
        checked_name[index] = TOP_NAME[index];
      end else begin
        checked_name[index] = $sformatf("u_slice%0d.%s", (index - TOP_SIGNALS) / SLICE_SIGNALS,
                                        SLICE_NAME[(index - TOP_SIGNALS) % SLICE_SIGNALS]);
      end
    end

    // The design's assertions look back over cycles that are still unknown
    // at power-up, so they are held off until the reset has acted.
    $assertoff(0, dut);

    // Power-up: the resets fall after time zero, so that registers with an
    // asynchronous reset see an edge, and stay low with every clock running.
    // Outputs are watched from the end of the reset on.
    #1;
    pulse_resets(1'b1, 1'b1, 1'b1);
    $asserton(0, dut);

    // each reset alone, watched from its assertion on
    for (phase = 1; phase < PHASES; phase++) begin
      pulse_resets(phase == 1, phase == 2, phase == 3);
    end
    watching = 0;

    failed = 0;
    $display("cycles unknown in and after each reset");
    line = padded("signal", 22);
    foreach (PHASE_NAME[index]) line = {line, padded(PHASE_NAME[index], 10)};
    $display("%s", line);
    for (int index = 0; index < CHECKED; index++) begin
      bit bad;
      bad = 0;
      line = padded(checked_name[index], 22);
      for (int index_phase = 0; index_phase < PHASES; index_phase++) begin
        line = {line, padded($sformatf("%0d", unknown_cycles[index_phase][index]), 10)};
        if (unknown_cycles[index_phase][index] != 0) bad = 1;
      end
      if (bad) failed++;
      $display("%s%s", line, bad ? "FAIL" : "pass");
    end

    if (failed == 0) begin
      $display("RESET PASS %0d control outputs known in and after every reset", CHECKED);
    end else begin
      $error("%0d of %0d control outputs unknown", failed, CHECKED);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
