module dcmp_top_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  dcmp_scan_flush #(.CHAINS(38)) u_flush (
    .clk,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // In shift every clock runs from the tester at one rate, so one clock
  // drives all three. Functional inputs rest.
  dcmp_top dut (
    .clk,
    .rst_n(1'b1),
    .axi_rd_arid(),
    .axi_rd_araddr(),
    .axi_rd_arlen(),
    .axi_rd_arsize(),
    .axi_rd_arburst(),
    .axi_rd_arvalid(),
    .axi_rd_arready(1'b0),
    .axi_rd_rid(3'd0),
    .axi_rd_rdata('0),
    .axi_rd_rresp(2'd0),
    .axi_rd_rlast(1'b0),
    .axi_rd_rvalid(1'b0),
    .axi_rd_rready(),
    .axi_wr_awid(),
    .axi_wr_awaddr(),
    .axi_wr_awlen(),
    .axi_wr_awsize(),
    .axi_wr_awburst(),
    .axi_wr_awvalid(),
    .axi_wr_awready(1'b0),
    .axi_wr_wdata(),
    .axi_wr_wstrb(),
    .axi_wr_wlast(),
    .axi_wr_wvalid(),
    .axi_wr_wready(1'b0),
    .axi_wr_bid(3'd0),
    .axi_wr_bresp(2'd0),
    .axi_wr_bvalid(1'b0),
    .axi_wr_bready(),
    .pclk(clk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .tck(clk),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b1),
    .scan_en,
    .scan_in,
    .scan_out
  );

endmodule
