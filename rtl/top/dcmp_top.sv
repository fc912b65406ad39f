module dcmp_top (
  input  logic         clk,
  input  logic         rst_n,

  output logic [2:0]   axi_rd_arid,
  output logic [39:0]  axi_rd_araddr,
  output logic [7:0]   axi_rd_arlen,
  output logic [2:0]   axi_rd_arsize,
  output logic [1:0]   axi_rd_arburst,
  output logic         axi_rd_arvalid,
  input  logic         axi_rd_arready,
  input  logic [2:0]   axi_rd_rid,
  input  logic [255:0] axi_rd_rdata,
  input  logic [1:0]   axi_rd_rresp,
  input  logic         axi_rd_rlast,
  input  logic         axi_rd_rvalid,
  output logic         axi_rd_rready,

  output logic [2:0]   axi_wr_awid,
  output logic [39:0]  axi_wr_awaddr,
  output logic [7:0]   axi_wr_awlen,
  output logic [2:0]   axi_wr_awsize,
  output logic [1:0]   axi_wr_awburst,
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [511:0] axi_wr_wdata,
  output logic [63:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  input  logic [2:0]   axi_wr_bid,
  input  logic [1:0]   axi_wr_bresp,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  // local resets
  logic core_rst_n;
  logic apb_rst_n;

  dcmp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  dcmp_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_n)
  );

  // Each reset of the other domain is followed by two plain flops, so that it is asserted on a clock edge
  // of the domain that keeps running and reaches all of its queue logic in the same cycle.
  logic apb_reset_at_core_async_n;
  logic apb_reset_at_core_n;
  logic core_reset_at_apb_async_n;
  logic core_reset_at_apb_n;

  dcmp_reset_sync u_apb_reset_at_core (
    .clk(clk),
    .rst_n_in(presetn),
    .rst_n_out(apb_reset_at_core_async_n)
  );

  dcmp_sync u_apb_reset_at_core_delay (
    .clk(clk),
    .d(apb_reset_at_core_async_n),
    .q(apb_reset_at_core_n)
  );

  dcmp_reset_sync u_core_reset_at_apb (
    .clk(pclk),
    .rst_n_in(rst_n),
    .rst_n_out(core_reset_at_apb_async_n)
  );

  dcmp_sync u_core_reset_at_apb_delay (
    .clk(pclk),
    .d(core_reset_at_apb_async_n),
    .q(core_reset_at_apb_n)
  );

  // queue hold in each domain
  logic core_frozen;
  logic core_frozen_level;
  logic core_both_in_reset;
  logic apb_frozen;
  logic apb_frozen_level;
  logic apb_both_in_reset;
  logic core_frozen_at_apb;
  logic apb_frozen_at_core;
  logic queues_live;
  logic done_drop;

  // The core side stays held 64 cycles (75 ns) after its resets, longer than the apb side takes to see a
  // release of rst_n (four pclk periods) and let a pointer clear reach the core clock.
  dcmp_queue_hold #(.STRETCH(64)) u_core_hold (
    .clk(clk),
    .local_rst_n(core_rst_n),
    .remote_rst_n(apb_reset_at_core_n),
    .frozen(core_frozen),
    .frozen_level(core_frozen_level),
    .both_in_reset(core_both_in_reset)
  );

  dcmp_queue_hold #(.STRETCH(4)) u_apb_hold (
    .clk(pclk),
    .local_rst_n(apb_rst_n),
    .remote_rst_n(core_reset_at_apb_n),
    .frozen(apb_frozen),
    .frozen_level(apb_frozen_level),
    .both_in_reset(apb_both_in_reset)
  );

  dcmp_sync u_core_frozen_at_apb (
    .clk(pclk),
    .d(core_frozen_level),
    .q(core_frozen_at_apb)
  );

  dcmp_sync u_apb_frozen_at_core (
    .clk(clk),
    .d(apb_frozen_level),
    .q(apb_frozen_at_core)
  );

  assign queues_live = ~apb_frozen & ~core_frozen_at_apb;
  assign done_drop = core_frozen | apb_frozen_at_core;

  // descriptor queue
  logic         desc_push;
  logic [142:0] desc_write_data;
  logic         desc_full;
  logic [3:0]   desc_write_level;
  logic         desc_pop;
  logic [142:0] desc_read_data;
  logic         desc_empty;
  logic [3:0]   desc_read_level;

  dcmp_async_fifo #(.WIDTH(143)) u_desc_queue (
    .write_clk(pclk),
    .scan_en(scan_en),
    .write_clear(apb_both_in_reset),
    .push(desc_push),
    .write_data(desc_write_data),
    .write_level(desc_write_level),
    .read_clk(clk),
    .read_flush(core_frozen),
    .pop(desc_pop),
    .read_data(desc_read_data),
    .read_level(desc_read_level)
  );

  assign desc_full = desc_write_level[3];
  assign desc_empty = (desc_read_level == 4'd0);

  // completion queue
  logic        done_push;
  logic [51:0] done_write_data;
  logic        done_full;
  logic [3:0]  done_write_level;
  logic        done_pop;
  logic [51:0] done_read_data;
  logic        done_empty;
  logic [3:0]  done_read_level;

  dcmp_async_fifo #(.WIDTH(52)) u_done_queue (
    .write_clk(clk),
    .scan_en(scan_en),
    .write_clear(core_both_in_reset),
    .push(done_push),
    .write_data(done_write_data),
    .write_level(done_write_level),
    .read_clk(pclk),
    .read_flush(apb_frozen),
    .pop(done_pop),
    .read_data(done_read_data),
    .read_level(done_read_level)
  );

  assign done_full = (done_write_level == 4'd8);
  assign done_empty = (done_read_level == 4'd0);

  // status for the apb side
  logic [7:0] active;
  logic       mbist_active;
  logic [7:0] busy;
  logic [7:0] busy_at_apb;
  logic       mbist_active_flag;
  logic       mbist_active_at_apb;

  // The MBIST flags are decoded from the controller's state, which can pass
  // through another state's code when two bits change. They leave the clock
  // from flops, so that no glitch reaches a synchronizer.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= '0;
      mbist_active_flag <= 1'b0;
    end else begin
      busy <= active | {8{mbist_active}};
      mbist_active_flag <= mbist_active;
    end
  end

  dcmp_sync #(.WIDTH(9)) u_status_at_apb (
    .clk(pclk),
    .d({mbist_active_flag, busy}),
    .q({mbist_active_at_apb, busy_at_apb})
  );

  // apb slave
  dcmp_apb_regs u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .queues_live(queues_live),
    .core_held(core_frozen_at_apb),
    .desc_push(desc_push),
    .desc_data(desc_write_data),
    .desc_full(desc_full),
    .desc_level(desc_write_level),
    .done_pop(done_pop),
    .done_data(done_read_data),
    .done_empty(done_empty),
    .done_level(done_read_level),
    .busy(busy_at_apb),
    .mbist_active(mbist_active_at_apb)
  );


  // dispatcher
  logic             pending;
  logic [7:0]       start;
  logic [39:4]      start_source;
  logic [39:7]      start_destination;
  logic [27:0]      start_words;
  logic [31:0]      start_limit;
  logic [7:0][27:0] cmd_in_words;
  logic [7:0][31:0] cmd_out_limit;
  logic [7:0]       cmd_abort;
  logic [7:0]       sts_done;
  logic [7:0][3:0]  sts_code;
  logic [7:0]       read_idle;
  logic [7:0]       read_error;
  logic [7:0]       read_stop;
  logic [7:0]       write_idle;
  logic [7:0]       write_error;
  logic [7:0][31:0] write_bytes;
  logic             mbist_hold;
  logic [7:0]       stream_ended;

  dcmp_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .queue_frozen(core_frozen),
    .desc_valid(~desc_empty),
    .desc_data(desc_read_data),
    .desc_pop(desc_pop),
    .pending(pending),
    .done_push(done_push),
    .done_entry(done_write_data),
    .done_full(done_full),
    .done_drop(done_drop),
    .mbist_hold(mbist_hold),
    .start(start),
    .start_source(start_source),
    .start_destination(start_destination),
    .start_words(start_words),
    .start_limit(start_limit),
    .cmd_in_words(cmd_in_words),
    .cmd_out_limit(cmd_out_limit),
    .cmd_abort(cmd_abort),
    .sts_done(sts_done),
    .sts_code(sts_code),
    .read_idle(read_idle),
    .read_error(read_error),
    .read_stop(read_stop),
    .write_idle(write_idle),
    .write_error(write_error),
    .write_bytes(write_bytes),
    .active(active),
    .ended(stream_ended)
  );

  // axi read master
  logic [7:0]        in_valid;
  logic [7:0][127:0] in_data;
  logic [7:0]        in_credit;

  dcmp_axi_read u_axi_read (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_source(start_source),
    .start_words(start_words),
    .stop(read_stop),
    .idle(read_idle),
    .error(read_error),
    .axi_rd_arid(axi_rd_arid),
    .axi_rd_araddr(axi_rd_araddr),
    .axi_rd_arlen(axi_rd_arlen),
    .axi_rd_arsize(axi_rd_arsize),
    .axi_rd_arburst(axi_rd_arburst),
    .axi_rd_arvalid(axi_rd_arvalid),
    .axi_rd_arready(axi_rd_arready),
    .axi_rd_rid(axi_rd_rid),
    .axi_rd_rdata(axi_rd_rdata),
    .axi_rd_rresp(axi_rd_rresp),
    .axi_rd_rlast(axi_rd_rlast),
    .axi_rd_rvalid(axi_rd_rvalid),
    .axi_rd_rready(axi_rd_rready),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit)
  );

  // axi write master
  logic [7:0][2:0]   line_count;
  logic [7:0]        line_pop;
  logic [7:0]        line_valid;
  logic [7:0][255:0] line_data;
  logic [7:0][5:0]   line_bytes;
  logic [7:0]        line_last;

  dcmp_axi_write u_axi_write (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_destination(start_destination),
    .start_limit(start_limit),
    .stream_done(stream_ended),
    .idle(write_idle),
    .error(write_error),
    .bytes(write_bytes),
    .line_count(line_count),
    .line_pop(line_pop),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_bytes(line_bytes),
    .line_last(line_last),
    .axi_wr_awid(axi_wr_awid),
    .axi_wr_awaddr(axi_wr_awaddr),
    .axi_wr_awlen(axi_wr_awlen),
    .axi_wr_awsize(axi_wr_awsize),
    .axi_wr_awburst(axi_wr_awburst),
    .axi_wr_awvalid(axi_wr_awvalid),
    .axi_wr_awready(axi_wr_awready),
    .axi_wr_wdata(axi_wr_wdata),
    .axi_wr_wstrb(axi_wr_wstrb),
    .axi_wr_wlast(axi_wr_wlast),
    .axi_wr_wvalid(axi_wr_wvalid),
    .axi_wr_wready(axi_wr_wready),
    .axi_wr_bid(axi_wr_bid),
    .axi_wr_bresp(axi_wr_bresp),
    .axi_wr_bvalid(axi_wr_bvalid),
    .axi_wr_bready(axi_wr_bready)
  );

  // memory test
  logic       mbist_request;
  logic       mbist_request_at_core;
  logic       engine_busy;
  logic [7:0] mbist_req;
  logic [7:0] mbist_ack;
  logic [7:0] mbist_fail;
  logic       mbist_done;
  logic       mbist_refused;
  logic       mbist_done_flag;
  logic       mbist_refused_flag;
  logic [7:0] mbist_fail_result;
  logic       mbist_done_at_tck;
  logic       mbist_refused_at_tck;

  dcmp_sync u_mbist_request_at_core (
    .clk(clk),
    .d(mbist_request),
    .q(mbist_request_at_core)
  );

  // Out of reset every term below is at rest, and the MBIST controller judges a request that is still set
  // in its first cycle, so the reset value is that of an idle engine.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= (|active) | pending | ~desc_empty | ~(&(read_idle & write_idle));
    end
  end

  dcmp_mbist_control u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(mbist_request_at_core),
    .engine_busy(engine_busy),
    .hold(mbist_hold),
    .active(mbist_active),
    .mbist_req(mbist_req),
    .mbist_ack(mbist_ack),
    .mbist_fail(mbist_fail),
    .done(mbist_done),
    .refused(mbist_refused),
    .fail(mbist_fail_result)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_done_flag <= 1'b0;
      mbist_refused_flag <= 1'b0;
    end else begin
      mbist_done_flag <= mbist_done;
      mbist_refused_flag <= mbist_refused;
    end
  end

  dcmp_sync #(.WIDTH(2)) u_mbist_status_at_tck (
    .clk(tck),
    .d({mbist_refused_flag, mbist_done_flag}),
    .q({mbist_refused_at_tck, mbist_done_at_tck})
  );

  // test access port
  dcmp_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_request(mbist_request),
    .mbist_done(mbist_done_at_tck),
    .mbist_refused(mbist_refused_at_tck),
    .mbist_fail(mbist_fail_result)
  );

  // slices
  logic [7:0]       slice_rst_n;
  logic [7:0]       in_ready_unused;
  logic [7:0][31:0] sts_bytes_unused;

  always_ff @(posedge clk) begin
    slice_rst_n <= {8{core_rst_n}};
  end

  dcmp_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_ready(in_ready_unused[0]),
    .in_data(in_data[0]),
    .in_credit(in_credit[0]),
    .line_count(line_count[0]),
    .line_pop(line_pop[0]),
    .line_valid(line_valid[0]),
    .line_data(line_data[0]),
    .line_bytes(line_bytes[0]),
    .line_last(line_last[0]),
    .cmd_start(start[0]),
    .cmd_in_words(cmd_in_words[0]),
    .cmd_out_limit(cmd_out_limit[0]),
    .cmd_abort(cmd_abort[0]),
    .sts_done(sts_done[0]),
    .sts_code(sts_code[0]),
    .sts_bytes(sts_bytes_unused[0]),
    .mbist_req(mbist_req[0]),
    .mbist_ack(mbist_ack[0]),
    .mbist_fail(mbist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  dcmp_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_ready(in_ready_unused[1]),
    .in_data(in_data[1]),
    .in_credit(in_credit[1]),
    .line_count(line_count[1]),
    .line_pop(line_pop[1]),
    .line_valid(line_valid[1]),
    .line_data(line_data[1]),
    .line_bytes(line_bytes[1]),
    .line_last(line_last[1]),
    .cmd_start(start[1]),
    .cmd_in_words(cmd_in_words[1]),
    .cmd_out_limit(cmd_out_limit[1]),
    .cmd_abort(cmd_abort[1]),
    .sts_done(sts_done[1]),
    .sts_code(sts_code[1]),
    .sts_bytes(sts_bytes_unused[1]),
    .mbist_req(mbist_req[1]),
    .mbist_ack(mbist_ack[1]),
    .mbist_fail(mbist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  dcmp_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_ready(in_ready_unused[2]),
    .in_data(in_data[2]),
    .in_credit(in_credit[2]),
    .line_count(line_count[2]),
    .line_pop(line_pop[2]),
    .line_valid(line_valid[2]),
    .line_data(line_data[2]),
    .line_bytes(line_bytes[2]),
    .line_last(line_last[2]),
    .cmd_start(start[2]),
    .cmd_in_words(cmd_in_words[2]),
    .cmd_out_limit(cmd_out_limit[2]),
    .cmd_abort(cmd_abort[2]),
    .sts_done(sts_done[2]),
    .sts_code(sts_code[2]),
    .sts_bytes(sts_bytes_unused[2]),
    .mbist_req(mbist_req[2]),
    .mbist_ack(mbist_ack[2]),
    .mbist_fail(mbist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  dcmp_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_ready(in_ready_unused[3]),
    .in_data(in_data[3]),
    .in_credit(in_credit[3]),
    .line_count(line_count[3]),
    .line_pop(line_pop[3]),
    .line_valid(line_valid[3]),
    .line_data(line_data[3]),
    .line_bytes(line_bytes[3]),
    .line_last(line_last[3]),
    .cmd_start(start[3]),
    .cmd_in_words(cmd_in_words[3]),
    .cmd_out_limit(cmd_out_limit[3]),
    .cmd_abort(cmd_abort[3]),
    .sts_done(sts_done[3]),
    .sts_code(sts_code[3]),
    .sts_bytes(sts_bytes_unused[3]),
    .mbist_req(mbist_req[3]),
    .mbist_ack(mbist_ack[3]),
    .mbist_fail(mbist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  dcmp_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .in_valid(in_valid[4]),
    .in_ready(in_ready_unused[4]),
    .in_data(in_data[4]),
    .in_credit(in_credit[4]),
    .line_count(line_count[4]),
    .line_pop(line_pop[4]),
    .line_valid(line_valid[4]),
    .line_data(line_data[4]),
    .line_bytes(line_bytes[4]),
    .line_last(line_last[4]),
    .cmd_start(start[4]),
    .cmd_in_words(cmd_in_words[4]),
    .cmd_out_limit(cmd_out_limit[4]),
    .cmd_abort(cmd_abort[4]),
    .sts_done(sts_done[4]),
    .sts_code(sts_code[4]),
    .sts_bytes(sts_bytes_unused[4]),
    .mbist_req(mbist_req[4]),
    .mbist_ack(mbist_ack[4]),
    .mbist_fail(mbist_fail[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  dcmp_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .in_valid(in_valid[5]),
    .in_ready(in_ready_unused[5]),
    .in_data(in_data[5]),
    .in_credit(in_credit[5]),
    .line_count(line_count[5]),
    .line_pop(line_pop[5]),
    .line_valid(line_valid[5]),
    .line_data(line_data[5]),
    .line_bytes(line_bytes[5]),
    .line_last(line_last[5]),
    .cmd_start(start[5]),
    .cmd_in_words(cmd_in_words[5]),
    .cmd_out_limit(cmd_out_limit[5]),
    .cmd_abort(cmd_abort[5]),
    .sts_done(sts_done[5]),
    .sts_code(sts_code[5]),
    .sts_bytes(sts_bytes_unused[5]),
    .mbist_req(mbist_req[5]),
    .mbist_ack(mbist_ack[5]),
    .mbist_fail(mbist_fail[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  dcmp_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .in_valid(in_valid[6]),
    .in_ready(in_ready_unused[6]),
    .in_data(in_data[6]),
    .in_credit(in_credit[6]),
    .line_count(line_count[6]),
    .line_pop(line_pop[6]),
    .line_valid(line_valid[6]),
    .line_data(line_data[6]),
    .line_bytes(line_bytes[6]),
    .line_last(line_last[6]),
    .cmd_start(start[6]),
    .cmd_in_words(cmd_in_words[6]),
    .cmd_out_limit(cmd_out_limit[6]),
    .cmd_abort(cmd_abort[6]),
    .sts_done(sts_done[6]),
    .sts_code(sts_code[6]),
    .sts_bytes(sts_bytes_unused[6]),
    .mbist_req(mbist_req[6]),
    .mbist_ack(mbist_ack[6]),
    .mbist_fail(mbist_fail[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  dcmp_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .in_valid(in_valid[7]),
    .in_ready(in_ready_unused[7]),
    .in_data(in_data[7]),
    .in_credit(in_credit[7]),
    .line_count(line_count[7]),
    .line_pop(line_pop[7]),
    .line_valid(line_valid[7]),
    .line_data(line_data[7]),
    .line_bytes(line_bytes[7]),
    .line_last(line_last[7]),
    .cmd_start(start[7]),
    .cmd_in_words(cmd_in_words[7]),
    .cmd_out_limit(cmd_out_limit[7]),
    .cmd_abort(cmd_abort[7]),
    .sts_done(sts_done[7]),
    .sts_code(sts_code[7]),
    .sts_bytes(sts_bytes_unused[7]),
    .mbist_req(mbist_req[7]),
    .mbist_ack(mbist_ack[7]),
    .mbist_fail(mbist_fail[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the flow stitches the top's own chains and drives these
  assign scan_out[37:32] = '0;

endmodule
