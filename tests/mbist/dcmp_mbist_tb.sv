module dcmp_mbist_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real TCK_HALF_NS = 10.0;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_MBIST_STAT = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DC0_0001;
  // March C- takes 2,560 core cycles, about 3 us
  localparam real MBIST_TIMEOUT_NS = 40000.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #1.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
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
  logic [37:0]  scan_out;

  // the memory side stays silent, so no stream can start
  dcmp_top dut (
    .clk,
    .rst_n,
    .axi_rd_arid,
    .axi_rd_araddr,
    .axi_rd_arlen,
    .axi_rd_arsize,
    .axi_rd_arburst,
    .axi_rd_arvalid,
    .axi_rd_arready(1'b0),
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
    .axi_wr_awready(1'b0),
    .axi_wr_wdata,
    .axi_wr_wstrb,
    .axi_wr_wlast,
    .axi_wr_wvalid,
    .axi_wr_wready(1'b0),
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
    .tms,
    .tdi,
    .tdo,
    .trst_n,
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s", text);
  endtask

  // One tck period: TMS and TDI change while tck is low, and tdo, which
  // changes on the falling edge, is read just before the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // from Run-Test/Idle through a shift of the IR or a DR, back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int bits, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, data_in[index], data_out[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [63:0] unused;
    tap_scan(1'b1, 4, {60'd0, instruction}, unused);
  endtask

  task automatic read_status(output logic [10:0] status);
    logic [63:0] data;
    tap_scan(1'b0, 11, 64'd0, data);
    status = data[10:0];
  endtask

  task automatic request(input logic value);
    logic [63:0] unused;
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, {63'd0, value}, unused);
  endtask

  initial begin
    logic        unused;
    logic [63:0] data;
    logic [10:0] status;
    real         start_ns;
    int          polls;

    // power-up: both functional resets together with the clocks running,
    // trst_n with TMS high
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (8) @(posedge pclk);
    trst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // the queues need about 110 ns to leave their hold
    #500;
    tap_step(1'b0, 1'b0, unused);

    // IDCODE is the instruction after Test-Logic-Reset
    tap_scan(1'b0, 32, 64'd0, data);
    $display("IDCODE %08h", data[31:0]);
    if (data[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h, not %08h", data[31:0], IDCODE_VALUE));

    request(1'b1);
    $display("MBIST_CTRL 1 at %0.1f ns", $realtime);
    start_ns = $realtime;
    load_instruction(IR_MBIST_STAT);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if ($isunknown(status)) fail($sformatf("MBIST_STAT unknown: %b", status));
    end while (status[0] !== 1'b1 && status[2] !== 1'b1 && !$isunknown(status)
               && $realtime - start_ns < MBIST_TIMEOUT_NS);
    $display("MBIST_STAT %03h after %0d reads, %0.1f ns: done %b, any fail %b, refused %b, fail per slice %08b",
             status, polls, $realtime - start_ns, status[0], status[1], status[2], status[10:3]);
    if (status[0] !== 1'b1) fail("MBIST did not finish");
    if (status[2] !== 1'b0) fail("MBIST request refused");
    if (status[1] !== 1'b0 || status[10:3] !== 8'd0) fail("MBIST found a fault");

    request(1'b0);
    load_instruction(IR_MBIST_STAT);
    read_status(status);
    $display("MBIST_STAT %03h after withdrawal", status);
    if (status !== 11'd0) fail("MBIST_STAT not clear after withdrawal");

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("MBIST FAIL");
    end
    $finish;
  end

endmodule
