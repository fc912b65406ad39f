`timescale 1ns / 1ps

module dcmp_tb;

  // memory map of the bench
  localparam logic [39:0] INPUT_BASE = 40'h10_0000_0000;
  localparam logic [39:0] OUTPUT_BASE = 40'h20_0000_0000;
  localparam int ALIAS_BITS = 24;
  localparam int EPOCHS = 16;
  localparam int WORDS = 65536;
  localparam int MAX_STREAMS = 64;
  localparam int MAX_JOBS = 1024;
  localparam int ERROR_LIMIT = 40;

  // a descriptor queued at presetn may still reach a slice this soon after
  localparam longint DISPATCH_WINDOW = 200;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SRC_LO = 12'h010;
  localparam logic [11:0] REG_SRC_HI = 12'h014;
  localparam logic [11:0] REG_DST_LO = 12'h018;
  localparam logic [11:0] REG_DST_HI = 12'h01C;
  localparam logic [11:0] REG_IN_LEN = 12'h020;
  localparam logic [11:0] REG_OUT_LIMIT = 12'h024;
  localparam logic [11:0] REG_TAG = 12'h028;
  localparam logic [11:0] REG_PUSH = 12'h02C;
  localparam logic [11:0] REG_POP = 12'h030;
  localparam logic [11:0] REG_POP_BYTES = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4443_4D50;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DC0_0001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STAT = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam real TCK_HALF = 10.0;

  localparam int CODE_MISALIGNED = 13;
  localparam int CODE_INPUT_SHORT = 7;

  // a descriptor that is staged and never pushed
  localparam logic [39:0] UNPUSHED_SOURCE = 40'hFE_0000_0000;
  localparam logic [39:0] UNPUSHED_DESTINATION = 40'hFE_4000_0000;
  localparam logic [31:0] UNPUSHED_LENGTH = 32'h4000;
  localparam logic [31:0] UNPUSHED_LIMIT = 32'h1_0000;
  localparam logic [15:0] UNPUSHED_TAG = 16'hBEEF;

  // clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));

    // the clock starts after the resets have fallen
    #2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // design ports
  logic [2:0]   axi_rd_arid;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [2:0]   axi_rd_rid;
  logic [255:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [2:0]   axi_wr_awid;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [511:0] axi_wr_wdata;
  logic [63:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [2:0]   axi_wr_bid;
  logic [1:0]   axi_wr_bresp;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [37:0]  scan_in = '0;
  logic [37:0]  scan_out;

  dcmp_top dut (
    .clk,
    .rst_n,
    .axi_rd_arid,
    .axi_rd_araddr,
    .axi_rd_arlen,
    .axi_rd_arsize,
    .axi_rd_arburst,
    .axi_rd_arvalid,
    .axi_rd_arready,
    .axi_rd_rid,
    .axi_rd_rdata,
    .axi_rd_rresp,
    .axi_rd_rlast,
    .axi_rd_rvalid,
    .axi_rd_rready,
    .axi_wr_awid,
    .axi_wr_awaddr,
    .axi_wr_awlen,
    .axi_wr_awsize,
    .axi_wr_awburst,
    .axi_wr_awvalid,
    .axi_wr_awready,
    .axi_wr_wdata,
    .axi_wr_wstrb,
    .axi_wr_wlast,
    .axi_wr_wvalid,
    .axi_wr_wready,
    .axi_wr_bid,
    .axi_wr_bresp,
    .axi_wr_bvalid,
    .axi_wr_bready,
    .pclk,
    .presetn,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .irq,
    .tck,
    .tms,
    .tdi,
    .tdo,
    .trst_n,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // memory and protocol checkers
  logic random_mode = 1'b0;
  logic checks_on = 1'b0;
  int memory_violations;
  int axi_violations;
  int apb_violations;

  dcmp_axi_memory #(
    .WORDS(WORDS),
    .BASE(INPUT_BASE),
    .ALIAS_BITS(ALIAS_BITS),
    .ALIASES(EPOCHS)
  ) u_memory (
    .clk,
    .rst_n,
    .random_mode,
    .arid(axi_rd_arid),
    .araddr(axi_rd_araddr),
    .arlen(axi_rd_arlen),
    .arvalid(axi_rd_arvalid),
    .arready(axi_rd_arready),
    .rid(axi_rd_rid),
    .rdata(axi_rd_rdata),
    .rresp(axi_rd_rresp),
    .rlast(axi_rd_rlast),
    .rvalid(axi_rd_rvalid),
    .rready(axi_rd_rready),
    .awid(axi_wr_awid),
    .awaddr(axi_wr_awaddr),
    .awvalid(axi_wr_awvalid),
    .awready(axi_wr_awready),
    .wlast(axi_wr_wlast),
    .wvalid(axi_wr_wvalid),
    .wready(axi_wr_wready),
    .bid(axi_wr_bid),
    .bresp(axi_wr_bresp),
    .bvalid(axi_wr_bvalid),
    .bready(axi_wr_bready),
    .violations(memory_violations)
  );

  dcmp_axi_checker u_axi_checker (
    .clk,
    .rst_n,
    .enable(checks_on),
    .arid(axi_rd_arid),
    .araddr(axi_rd_araddr),
    .arlen(axi_rd_arlen),
    .arsize(axi_rd_arsize),
    .arburst(axi_rd_arburst),
    .arvalid(axi_rd_arvalid),
    .arready(axi_rd_arready),
    .rvalid(axi_rd_rvalid),
    .rready(axi_rd_rready),
    .awid(axi_wr_awid),
    .awaddr(axi_wr_awaddr),
    .awlen(axi_wr_awlen),
    .awsize(axi_wr_awsize),
    .awburst(axi_wr_awburst),
    .awvalid(axi_wr_awvalid),
    .awready(axi_wr_awready),
    .wdata(axi_wr_wdata),
    .wstrb(axi_wr_wstrb),
    .wlast(axi_wr_wlast),
    .wvalid(axi_wr_wvalid),
    .wready(axi_wr_wready),
    .bvalid(axi_wr_bvalid),
    .bready(axi_wr_bready),
    .violations(axi_violations)
  );

  dcmp_apb_checker u_apb_checker (
    .pclk,
    .presetn,
    .rst_n,
    .enable(checks_on),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq,
    .violations(apb_violations)
  );

  // errors and watchdog
  int errors = 0;
  longint watchdog_cycles = 50000;
  string test = "mix";
  string cases = "tests/cases";

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $error("too many errors");
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("%s: %s at %0.1f ns, cycle %0d", test, text, $realtime, cycle);
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("ERROR at %0.1f ns: watchdog, %0d clk cycles", $realtime, watchdog_cycles);
      for (int job = 0; job < jobs; job++) begin
        if (job_pushed[job] && !job_completed[job])
          $display("%s: job %0d stream %0d slice %0d first read at cycle %0d, %0d of %0d bytes, %0d responses open",
                   test, job, job_stream[job], job_slice[job], job_first_read[job], job_written[job],
                   stream_bytes[job_stream[job]], job_open[job]);
      end
      $display("BENCH FAIL %s: watchdog", test);
      $error("watchdog");
      $finish;
    end
  end

  // test data
  logic [255:0] descriptors [MAX_STREAMS];
  logic [127:0] expected_words [WORDS];
  int           streams = 0;
  logic [39:0]  stream_source [MAX_STREAMS];
  logic [39:0]  stream_destination [MAX_STREAMS];
  logic [31:0]  stream_in_length [MAX_STREAMS];
  logic [31:0]  stream_limit [MAX_STREAMS];
  logic [15:0]  stream_tag [MAX_STREAMS];
  logic [3:0]   stream_code [MAX_STREAMS];
  logic [31:0]  stream_bytes [MAX_STREAMS];
  bit           stream_read_error [MAX_STREAMS];
  bit           stream_write_error [MAX_STREAMS];
  logic [27:0]  stream_error_word [MAX_STREAMS];
  int           stream_uses [MAX_STREAMS];

  task automatic load_cases(input string name);
    for (int line = 0; line < MAX_STREAMS; line++) begin
      descriptors[line] = '1;
    end
    u_memory.load({cases, "/", name, ".in.hex"});
    $readmemh({cases, "/", name, ".out.hex"}, expected_words);
    $readmemh({cases, "/", name, ".desc.hex"}, descriptors);

    // unused lines keep the all-ones fill, which no descriptor has
    streams = 0;
    while (streams < MAX_STREAMS && descriptors[streams][255:228] == '0) begin
      stream_source[streams] = descriptors[streams][39:0];
      stream_destination[streams] = descriptors[streams][79:40];
      stream_in_length[streams] = descriptors[streams][111:80];
      stream_limit[streams] = descriptors[streams][143:112];
      stream_tag[streams] = descriptors[streams][159:144];
      stream_code[streams] = descriptors[streams][163:160];
      stream_bytes[streams] = descriptors[streams][195:164];
      stream_read_error[streams] = descriptors[streams][196];
      stream_write_error[streams] = descriptors[streams][197];
      stream_error_word[streams] = descriptors[streams][227:200];
      stream_uses[streams] = 0;
      streams++;
    end
    if (streams == 0) begin
      fail({"no descriptors in ", cases, "/", name, ".desc.hex"});
    end
    $display("%s: %0d streams from %s/%s", test, streams, cases, name);
  endtask

  // Every run of a stream is a job with its own source and destination
  // windows, so a replayed or stale descriptor shows up as traffic on a
  // window that must stay quiet.
  int           jobs = 0;
  int           job_stream [MAX_JOBS];
  int           job_epoch [MAX_JOBS];
  logic [39:0]  job_source [MAX_JOBS];
  logic [39:0]  job_destination [MAX_JOBS];
  logic [15:0]  job_tag [MAX_JOBS];
  bit           job_pushed [MAX_JOBS];
  bit           job_completed [MAX_JOBS];
  bit           job_dead [MAX_JOBS];
  bit           job_orphan [MAX_JOBS];
  bit           job_dropped [MAX_JOBS];
  longint       job_drop_cycle [MAX_JOBS];
  longint       job_first_read [MAX_JOBS];
  int           job_slice [MAX_JOBS];
  longint       job_written [MAX_JOBS];
  int           job_open [MAX_JOBS];
  longint       job_last_response [MAX_JOBS];
  longint       job_first_beat [MAX_JOBS];
  longint       job_last_beat [MAX_JOBS];
  real          job_first_beat_ns [MAX_JOBS];
  real          job_last_beat_ns [MAX_JOBS];
  logic [15:0]  written_mask [EPOCHS * WORDS];

  task automatic new_job(input int stream, output int job);
    int epoch;
    epoch = stream_uses[stream];
    stream_uses[stream]++;
    if (epoch >= EPOCHS || jobs >= MAX_JOBS) begin
      fail("bench: too many jobs");
      $finish;
    end
    job = jobs;
    jobs++;
    job_stream[job] = stream;
    job_epoch[job] = epoch;
    job_source[job] = INPUT_BASE + (40'(epoch) << ALIAS_BITS) + stream_source[stream];
    job_destination[job] = OUTPUT_BASE + (40'(epoch) << ALIAS_BITS) + stream_destination[stream];
    job_tag[job] = stream_tag[stream] ^ 16'(epoch << 12);
    for (int other = 0; other < job; other++) begin
      if (job_tag[other] == job_tag[job]) begin
        fail($sformatf("bench: tag %h used twice", job_tag[job]));
      end
    end
    job_pushed[job] = 0;
    job_completed[job] = 0;
    job_dead[job] = 0;
    job_orphan[job] = 0;
    job_dropped[job] = 0;
    job_first_read[job] = -1;
    job_slice[job] = -1;
    job_written[job] = 0;
    job_open[job] = 0;
    job_last_response[job] = -1;
    job_first_beat[job] = -1;
    job_last_beat[job] = -1;
    if (stream_read_error[stream]) begin
      u_memory.add_read_error(job_source[job] + 40'(stream_error_word[stream]) * 40'd16);
    end
    if (stream_write_error[stream]) begin
      u_memory.add_write_error(job_destination[job], 40'(round_up(stream_limit[stream], 128)));
    end
  endtask

  function automatic longint round_up(input longint value, input longint step);
    return (value + step - 1) / step * step;
  endfunction

  function automatic int job_at_source(input logic [39:0] address);
    int best;
    best = -1;
    for (int job = 0; job < jobs; job++) begin
      if (job_source[job] <= address
          && address < job_source[job] + 40'(round_up(stream_in_length[job_stream[job]] + 1, 128))
          && (best < 0 || job_source[job] > job_source[best])) begin
        best = job;
      end
    end
    return best;
  endfunction

  function automatic int job_at_destination(input logic [39:0] address);
    int best;
    best = -1;
    for (int job = 0; job < jobs; job++) begin
      if (job_destination[job] <= address
          && address < job_destination[job] + 40'(round_up(stream_limit[job_stream[job]] + 1, 128))
          && (best < 0 || job_destination[job] > job_destination[best])) begin
        best = job;
      end
    end
    return best;
  endfunction

  function automatic bit job_finished(input int job);
    return job_written[job] == longint'(stream_bytes[job_stream[job]]) && job_open[job] == 0;
  endfunction

  // checks common to every transfer of a job
  task automatic check_job_traffic(input int job, input string kind, input logic [2:0] id);
    int stream;
    stream = job_stream[job];
    if (!job_pushed[job])
      fail($sformatf("%s for job %0d (stream %0d), never pushed", kind, job, stream));
    if (job_completed[job])
      fail($sformatf("%s for job %0d (stream %0d) after its completion", kind, job, stream));
    if (job_dead[job])
      fail($sformatf("%s for job %0d (stream %0d), lost to rst_n", kind, job, stream));
    if (job_dropped[job]) begin
      if (cycle - job_drop_cycle[job] > DISPATCH_WINDOW) begin
        fail($sformatf("%s for job %0d (stream %0d), queued at presetn, %0d cycles later",
                       kind, job, stream, cycle - job_drop_cycle[job]));
      end
      job_dropped[job] = 0;
      job_orphan[job] = 1;
    end
    if (int'(stream_code[stream]) == CODE_MISALIGNED)
      fail($sformatf("%s for job %0d with a misaligned descriptor", kind, job));
    if (job_slice[job] < 0) begin
      job_slice[job] = int'(id);
    end else if (job_slice[job] != int'(id)) begin
      fail($sformatf("%s for job %0d with ID %0d, its stream runs on slice %0d", kind, job, id, job_slice[job]));
    end
  endtask

  // scoreboard
  int           aw_jobs [$];
  logic [39:0]  aw_addresses [$];
  int           aw_beats [$];
  int           aw_beat = 0;
  logic [511:0] w_data [$];
  logic [63:0]  w_strobes [$];
  longint       w_cycles [$];
  real          w_times [$];
  int           b_jobs [8][$];
  longint       first_read_cycle = -1;
  bit           unpushed_reported = 0;
  longint       last_response_cycle = -1;
  bit           irq_quiet = 0;

  task automatic observe_read(input logic [2:0] id, input logic [39:0] address, input logic [7:0] length);
    int job;
    longint limit;
    if (first_read_cycle < 0) begin
      first_read_cycle = cycle;
    end
    if (address >= UNPUSHED_SOURCE && address < UNPUSHED_SOURCE + 40'(UNPUSHED_LENGTH)) begin
      if (!unpushed_reported)
        fail($sformatf("read at %h for a descriptor that was staged and never pushed", address));
      unpushed_reported = 1;
      return;
    end
    job = job_at_source(address);
    if (job < 0) begin
      fail($sformatf("read at %h outside every stream", address));
      return;
    end
    check_job_traffic(job, "read", id);
    if (stream_in_length[job_stream[job]] == 0)
      fail($sformatf("read at %h for job %0d, whose input length is 0", address, job));
    limit = longint'(job_source[job]) + round_up(stream_in_length[job_stream[job]], 32);
    if (longint'(address) + 32 * (longint'(length) + 1) > limit)
      fail($sformatf("read burst %h+%0d beats passes the input length of job %0d", address, length + 1, job));
    if (job_first_read[job] < 0) job_first_read[job] = cycle;
  endtask

  task automatic observe_write_address(input logic [2:0] id, input logic [39:0] address, input logic [7:0] length);
    int job;
    job = job_at_destination(address);
    if (address >= UNPUSHED_DESTINATION && address < UNPUSHED_DESTINATION + 40'(UNPUSHED_LIMIT)) begin
      if (!unpushed_reported)
        fail($sformatf("write at %h for a descriptor that was staged and never pushed", address));
      unpushed_reported = 1;
    end else if (job < 0) begin
      fail($sformatf("write at %h outside every stream", address));
    end else begin
      check_job_traffic(job, "write", id);
      job_open[job]++;
    end
    aw_jobs.push_back(job);
    aw_addresses.push_back(address);
    aw_beats.push_back(int'(length) + 1);
    b_jobs[id].push_back(job);
  endtask

  task automatic check_bytes(input int job, input logic [39:0] address, input logic [511:0] data, input logic [63:0] strobe);
    int stream;
    int mismatches;
    stream = job_stream[job];
    mismatches = 0;
    for (int lane = 0; lane < 64; lane++) begin
      if (strobe[lane]) begin
        longint offset;
        longint image;
        int slot;
        logic [7:0] expected;
        offset = longint'(address - job_destination[job]) + lane;
        image = longint'(stream_destination[stream]) + offset;
        if (offset >= longint'(stream_limit[stream])) begin
          fail($sformatf("job %0d wrote byte %0d, past its limit of %0d", job, offset, stream_limit[stream]));
        end else if (offset >= longint'(stream_bytes[stream])) begin
          fail($sformatf("job %0d wrote byte %0d, past its %0d expected bytes", job, offset, stream_bytes[stream]));
        end else if (image >= 16 * WORDS) begin
          fail("bench: output image too small");
        end else begin
          slot = job_epoch[job] * WORDS + int'(image >> 4);
          expected = expected_words[image >> 4][8 * (image % 16) +: 8];
          if (data[8 * lane +: 8] !== expected) begin
            mismatches++;
            if (mismatches <= 2)
              fail($sformatf("job %0d (stream %0d) byte %0d at %h: wrote %h, expected %h",
                             job, stream, offset, address + 40'(lane), data[8 * lane +: 8], expected));
          end
          if (written_mask[slot][image % 16])
            fail($sformatf("job %0d wrote byte %0d twice", job, offset));
          written_mask[slot][image % 16] = 1'b1;
          job_written[job]++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_jobs.delete();
      aw_addresses.delete();
      aw_beats.delete();
      aw_beat = 0;
      w_data.delete();
      w_strobes.delete();
      w_cycles.delete();
      w_times.delete();
      for (int id = 0; id < 8; id++) b_jobs[id].delete();
      for (int job = 0; job < jobs; job++) job_open[job] = 0;
    end else if (checks_on) begin
      if (axi_rd_arvalid === 1'b1 && axi_rd_arready === 1'b1)
        observe_read(axi_rd_arid, axi_rd_araddr, axi_rd_arlen);
      if (axi_wr_awvalid === 1'b1 && axi_wr_awready === 1'b1)
        observe_write_address(axi_wr_awid, axi_wr_awaddr, axi_wr_awlen);
      if (axi_wr_wvalid === 1'b1 && axi_wr_wready === 1'b1) begin
        w_data.push_back(axi_wr_wdata);
        w_strobes.push_back(axi_wr_wstrb);
        w_cycles.push_back(cycle);
        w_times.push_back($realtime);
      end

      // data beats follow their address phases in order
      while (aw_jobs.size() > 0 && w_data.size() > 0) begin
        logic [511:0] data;
        logic [63:0] strobe;
        longint beat_cycle;
        real beat_ns;
        int job;
        data = w_data.pop_front();
        strobe = w_strobes.pop_front();
        beat_cycle = w_cycles.pop_front();
        beat_ns = w_times.pop_front();
        job = aw_jobs[0];
        if (job >= 0) begin
          check_bytes(job, aw_addresses[0] + 40'(64 * aw_beat), data, strobe);
          if (job_first_beat[job] < 0) begin
            job_first_beat[job] = beat_cycle;
            job_first_beat_ns[job] = beat_ns;
          end
          job_last_beat[job] = beat_cycle;
          job_last_beat_ns[job] = beat_ns;
        end
        aw_beat++;
        if (aw_beat == aw_beats[0]) begin
          void'(aw_jobs.pop_front());
          void'(aw_addresses.pop_front());
          void'(aw_beats.pop_front());
          aw_beat = 0;
        end
      end

      if (axi_wr_bvalid === 1'b1 && axi_wr_bready === 1'b1) begin
        if (b_jobs[axi_wr_bid].size() == 0) begin
          fail($sformatf("write response with ID %0d and no burst", axi_wr_bid));
        end else begin
          int job;
          job = b_jobs[axi_wr_bid].pop_front();
          if (job >= 0) begin
            job_open[job]--;
            job_last_response[job] = cycle;
          end
        end
        last_response_cycle = cycle;
        irq_quiet = 0;
      end
    end
  end

  // irq must stay low after a reset until a new stream has written
  always @(posedge pclk) begin
    if (irq_quiet && irq === 1'b1) begin
      fail("irq raised after a reset before any new write response");
      irq_quiet = 0;
    end
  end

  // bench state
  bit ctrl_enabled = 0;
  bit mbist_allowed = 0;
  bit staged_known = 0;
  logic [39:0] staged_source;
  logic [39:0] staged_destination;
  logic [31:0] staged_length;
  logic [31:0] staged_limit;
  logic [15:0] staged_tag;
  int idle_polls = 0;
  int empty_pops = 0;
  bit pop_forced = 0;
  int batch [$];
  bit tap_idle = 0;

  // APB master

  // One process makes every access and the tasks below hand it requests,
  // because the simulator would otherwise copy the access into every caller.
  // Inputs change 1 ns after a pclk edge and outputs are sampled at the
  // falling edge of the access phase, so no sample races a flop.
  bit          apb_busy = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_answer_data;
  bit          apb_answer_error;
  bit          pop_pending = 0;
  logic [31:0] pop_entry;

  initial begin
    forever begin
      wait (apb_busy);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(negedge pclk);
      while (apb_pready !== 1'b1) begin
        @(posedge pclk);
        @(negedge pclk);
      end
      apb_answer_data = apb_prdata;
      apb_answer_error = apb_pslverr === 1'b1;

      // every entry popped is checked once its byte count has been read
      if (!apb_request_write && apb_request_address == REG_POP_BYTES && pop_pending) begin
        check_completion(pop_entry[15:0], pop_entry[19:16], apb_answer_data);
        pop_pending = 0;
      end
      if (!apb_request_write && apb_request_address == REG_POP && apb_answer_data[31] === 1'b1) begin
        pop_entry = apb_answer_data;
        pop_pending = 1;
      end

      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_busy = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data_in;
    apb_busy = 1;
    wait (!apb_busy);
    data_out = apb_answer_data;
    error = apb_answer_error;
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("PSLVERR on a write to %h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("PSLVERR on a read of %h", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
    if ($isunknown(status)) fail($sformatf("STATUS reads %h", status));
    if (status[16] && !mbist_allowed) fail("STATUS shows MBIST active without an accepted request");
  endtask

  task automatic enable_irq();
    apb_write(REG_CTRL, 32'd1);
    ctrl_enabled = 1;
  endtask

  task automatic stage_job(input int job);
    logic [11:0] addresses [7];
    logic [31:0] values [7];
    logic [31:0] staged [7];
    int stream;
    stream = job_stream[job];
    addresses = '{REG_SRC_LO, REG_SRC_HI, REG_DST_LO, REG_DST_HI, REG_IN_LEN, REG_OUT_LIMIT, REG_TAG};
    values = '{job_source[job][31:0], {24'd0, job_source[job][39:32]},
               job_destination[job][31:0], {24'd0, job_destination[job][39:32]},
               stream_in_length[stream], stream_limit[stream], {16'd0, job_tag[job]}};
    staged = '{staged_source[31:0], {24'd0, staged_source[39:32]},
               staged_destination[31:0], {24'd0, staged_destination[39:32]},
               staged_length, staged_limit, {16'd0, staged_tag}};

    // staging registers keep their values, so only changed fields are written
    for (int field = 0; field < 7; field++) begin
      if (!staged_known || staged[field] != values[field]) apb_write(addresses[field], values[field]);
    end
    staged_source = job_source[job];
    staged_destination = job_destination[job];
    staged_length = stream_in_length[stream];
    staged_limit = stream_limit[stream];
    staged_tag = job_tag[job];
    staged_known = 1;
  endtask

  task automatic push_job(input int job, output bit accepted);
    logic [31:0] unused;
    bit error;
    stage_job(job);

    // the design may dispatch before the access phase ends
    job_pushed[job] = 1;
    apb_access(1'b1, REG_PUSH, 32'd0, unused, error);
    accepted = !error;
    job_pushed[job] = accepted;
  endtask

  task automatic check_completion(input logic [15:0] tag, input logic [3:0] code, input logic [31:0] bytes);
    int job;
    int stream;
    if (tag == UNPUSHED_TAG) begin
      fail($sformatf("completion with tag %h of a descriptor that was staged and never pushed", tag));
      return;
    end
    job = -1;
    for (int other = 0; other < jobs; other++) begin
      if (job_pushed[other] && job_tag[other] == tag) job = other;
    end
    if (job < 0) begin
      fail($sformatf("completion with tag %h that no pushed descriptor has", tag));
      return;
    end
    stream = job_stream[job];
    if (job_completed[job]) begin
      fail($sformatf("second completion for job %0d (tag %h)", job, tag));
      return;
    end
    if (job_dead[job] || job_orphan[job] || job_dropped[job]) begin
      fail($sformatf("completion for job %0d (tag %h), which a reset ended", job, tag));
      return;
    end
    job_completed[job] = 1;
    if (code != stream_code[stream])
      fail($sformatf("job %0d (stream %0d) ended with code %0d, expected %0d", job, stream, code, stream_code[stream]));
    if (code == 4'd0 && bytes != stream_bytes[stream])
      fail($sformatf("job %0d (stream %0d) reports %0d bytes, expected %0d", job, stream, bytes, stream_bytes[stream]));
    if (bytes > stream_bytes[stream])
      fail($sformatf("job %0d (stream %0d) reports %0d bytes, more than the %0d correct ones", job, stream, bytes, stream_bytes[stream]));

    // a write that was answered with an error may or may not count as written
    if (code == 4'd12 ? longint'(bytes) > job_written[job] : longint'(bytes) != job_written[job])
      fail($sformatf("job %0d (stream %0d) reports %0d bytes, %0d were written", job, stream, bytes, job_written[job]));
    if (job_open[job] != 0)
      fail($sformatf("job %0d completed with %0d write responses outstanding", job, job_open[job]));
    if (int'(code) == CODE_MISALIGNED && job_first_read[job] >= 0)
      fail($sformatf("job %0d read its input despite a misaligned descriptor", job));
    for (longint offset = 0; offset < job_written[job]; offset++) begin
      longint image;
      image = longint'(stream_destination[stream]) + offset;
      if (!written_mask[job_epoch[job] * WORDS + int'(image >> 4)][image % 16]) begin
        fail($sformatf("job %0d output is not a prefix: byte %0d missing", job, offset));
        break;
      end
    end
  endtask

  task automatic pop_one(output bit got);
    logic [31:0] entry;
    logic [31:0] bytes;
    bit error;
    apb_access(1'b0, REG_POP, 32'd0, entry, error);
    got = entry[31] === 1'b1;
    if (got) begin
      if (error) fail("POP returned an entry with PSLVERR");
      apb_access(1'b0, REG_POP_BYTES, 32'd0, bytes, error);
      if (error) fail("PSLVERR on POP_BYTES");
    end else begin
      if (!error) fail("POP of an empty queue without PSLVERR");
      if (entry !== 32'd0) fail($sformatf("POP of an empty queue returned %h", entry));
    end
  endtask

  // pop while irq is high, and check irq against the queue level now and then
  task automatic service();
    bit got;
    logic [31:0] status;
    if (irq === 1'b1 || pop_forced) begin
      pop_one(got);
      if (got) begin
        empty_pops = 0;
      end else if (!pop_forced) begin
        empty_pops++;
        if (empty_pops == 3) fail("irq high with an empty completion queue");
      end
      pop_forced = 0;
      idle_polls = 0;
    end else begin
      idle_polls++;
      if (idle_polls % 32 == 0) begin
        read_status(status);
        if (status[7:4] != 4'd0) begin
          pclk_cycles(3);
          if (ctrl_enabled && irq !== 1'b1)
            fail($sformatf("irq low with %0d completions queued", status[7:4]));
          pop_forced = 1;
        end
      end else begin
        pclk_cycles(1);
      end
    end
  endtask

  function automatic bit batch_done();
    foreach (batch[index]) begin
      if (!job_completed[batch[index]]) return 0;
    end
    return 1;
  endfunction

  // push every job of the batch, retrying while the queue is full
  task automatic push_batch();
    foreach (batch[index]) begin
      if (!job_pushed[batch[index]]) begin
        bit accepted;
        do begin
          push_job(batch[index], accepted);
          if (!accepted) service();
        end while (!accepted);
      end
    end
  endtask

  task automatic run_batch();
    push_batch();
    while (!batch_done()) service();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[17] && polls < 20);
    if (status[17]) fail("STATUS bit 17 stays set after rst_n is released");
  endtask

  task automatic check_idle();
    logic [31:0] status;
    read_status(status);
    if (status[17:0] != 18'd0)
      fail($sformatf("STATUS %h when idle", status));
    if (irq !== 1'b0) fail("irq high when idle");
  endtask

  task automatic power_up(input bit release_tap);
    logic [31:0] data;

    // resets fall after time zero, so that flops with an asynchronous reset see an edge
    #1;
    fork
      begin
        @(posedge clk);
        tied_watch = 1;
      end
    join_none
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    pclk_cycles(4);
    checks_on = 1'b1;
    if (release_tap) trst_n = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    pclk_cycles(4);
    wait_core_ready();
    apb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    apb_read(REG_CTRL, data);
    if (data !== 32'd0) fail($sformatf("CTRL reads %h after reset", data));
    enable_irq();
  endtask

  // test access port, one process for every shift
  localparam int TAP_IR = 0;
  localparam int TAP_DR = 1;
  localparam int TAP_STEPS = 2;
  bit          tap_busy = 0;
  int          tap_kind;
  int          tap_length;
  logic [63:0] tap_tms_bits;
  logic [63:0] tap_data_in;
  logic [63:0] tap_data_out;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  initial begin
    forever begin
      logic unused;
      wait (tap_busy);
      tap_data_out = '0;
      if (tap_kind == TAP_STEPS) begin
        for (int bit_index = 0; bit_index < tap_length; bit_index++)
          tap_step(tap_tms_bits[bit_index], tap_data_in[bit_index], tap_data_out[bit_index]);
        tap_idle = 0;
      end else begin
        if (!tap_idle) tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        if (tap_kind == TAP_IR) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int bit_index = 0; bit_index < tap_length; bit_index++) begin
          tap_step(bit_index == tap_length - 1, tap_data_in[bit_index], tap_data_out[bit_index]);
          if (tap_kind == TAP_DR && $isunknown(tap_data_out[bit_index]))
            fail($sformatf("tdo unknown in Shift-DR, bit %0d", bit_index));
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_idle = 1;
      end
      tap_busy = 0;
    end
  end

  task automatic tap_shift(input int kind, input int length, input logic [63:0] tms_bits,
                           input logic [63:0] data_in, output logic [63:0] data_out);
    tap_kind = kind;
    tap_length = length;
    tap_tms_bits = tms_bits;
    tap_data_in = data_in;
    tap_busy = 1;
    wait (!tap_busy);
    data_out = tap_data_out;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    logic [63:0] unused;
    tap_shift(TAP_IR, 4, '0, {60'd0, instruction}, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(TAP_DR, length, '0, data_in, data_out);
  endtask

  // TMS is high while trst_n rises, so the controller stays in Test-Logic-Reset
  task automatic tap_reset_pulse();
    tms = 1'b1;
    #(3 * TCK_HALF);
    trst_n = 1'b0;
    #(5 * TCK_HALF);
    trst_n = 1'b1;
    tap_idle = 0;
    #(TCK_HALF / 5);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data;
    tap_shift_dr(32, 64'd0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %h", when, data[31:0]));
  endtask

  task automatic check_bypass(input string instruction);
    logic [63:0] data;
    logic [15:0] pattern;
    pattern = 16'hB38D;
    tap_shift_dr(16, {48'd0, pattern}, data);
    if (data[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("BYPASS under %s shifts %h out of %h", instruction, data[15:0], pattern));
  endtask

  task automatic mbist_request(input bit value);
    logic [63:0] unused;
    tap_shift_ir(IR_MBIST_CTRL);
    tap_shift_dr(1, {63'd0, value}, unused);
  endtask

  task automatic mbist_status(output logic [10:0] status);
    logic [63:0] data;
    tap_shift_ir(IR_MBIST_STAT);
    tap_shift_dr(11, 64'd0, data);
    status = data[10:0];
  endtask

  function automatic bit any_running();
    for (int job = 0; job < jobs; job++) begin
      if (job_first_read[job] >= 0 && !job_completed[job] && !job_finished(job)) return 1;
    end
    return 0;
  endfunction

  // presetn keeps the slices decoding, so the jobs already dispatched
  // finish their output and their completions are dropped
  task automatic assert_apb_reset();
    presetn = 1'b0;
    staged_known = 0;
    ctrl_enabled = 0;
    for (int job = 0; job < jobs; job++) begin
      if (job_pushed[job] && !job_completed[job] && !job_dead[job] && !job_orphan[job] && !job_dropped[job]) begin
        if (job_first_read[job] >= 0) begin
          job_orphan[job] = 1;
        end else begin
          job_dropped[job] = 1;
          job_drop_cycle[job] = cycle;
        end
      end
    end
  endtask

  task automatic wait_orphans();
    bit waiting;
    repeat (DISPATCH_WINDOW + 10) @(posedge clk);
    do begin
      @(posedge clk);
      waiting = 0;
      for (int job = 0; job < jobs; job++) begin
        if (job_orphan[job] && !job_finished(job)) waiting = 1;
      end
    end while (waiting);
    repeat (100) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    for (int job = 0; job < jobs; job++) begin
      if (job_pushed[job] && !job_completed[job]) job_dead[job] = 1;
    end
  endtask

  // runs
  task automatic run_all_streams();
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      int job;
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
  endtask

  task automatic print_timeline();
    for (int job = 0; job < jobs; job++) begin
      $display("%s: job %0d stream %0d slice %0d cycles %0d to %0d, output %0d to %0d, %0d bytes", test, job,
               job_stream[job], job_slice[job], job_first_read[job], job_last_response[job], job_first_beat[job],
               job_last_beat[job], job_written[job]);
    end
  endtask

  function automatic longint bytes_written();
    longint total;
    total = 0;
    for (int job = 0; job < jobs; job++) total += job_written[job];
    return total;
  endfunction

  task automatic test_mix();
    real rate;
    watchdog_cycles = 40000;
    load_cases("mix");
    power_up(1);
    run_all_streams();
    print_timeline();
    rate = real'(bytes_written()) / real'(last_response_cycle - first_read_cycle + 1);
    $display("mix: %0d bytes in %0d cycles", bytes_written(), last_response_cycle - first_read_cycle + 1);
    $display("FIGURE mix_bytes_per_cycle %0.2f", rate);
    if (rate < 24.0) fail($sformatf("mix rate %0.2f bytes per cycle, below 24", rate));
    check_idle();
  endtask

  // The steady state of the virus runs while every slice is past its table
  // build and none has finished. A stream's first output byte needs its
  // tables, so the window opens at the latest first write beat of the eight
  // streams and closes at the earliest last one. That last line may wait a
  // few cycles in its slice for the write master, which the window then holds.
  longint virus_from_cycle = -1;
  longint virus_to_cycle = -1;

  task automatic test_virus();
    longint span;
    real from_ns;
    real to_ns;
    watchdog_cycles = 30000;
    load_cases("virus");
    power_up(1);
    run_all_streams();
    print_timeline();
    span = last_response_cycle - first_read_cycle + 1;
    $display("virus: %0d bytes in %0d cycles", bytes_written(), span);

    from_ns = 0.0;
    to_ns = 0.0;
    for (int job = 0; job < jobs; job++) begin
      if (job_first_beat[job] < 0) begin
        fail($sformatf("virus: job %0d wrote nothing", job));
      end else begin
        if (virus_from_cycle < 0 || job_first_beat[job] > virus_from_cycle) begin
          virus_from_cycle = job_first_beat[job];
          from_ns = job_first_beat_ns[job];
        end
        if (virus_to_cycle < 0 || job_last_beat[job] < virus_to_cycle) begin
          virus_to_cycle = job_last_beat[job];
          to_ns = job_last_beat_ns[job];
        end
      end
    end
    $display("virus: all slices decode from cycle %0d to %0d, %0d cycles, %0.3f of the run",
             virus_from_cycle, virus_to_cycle, virus_to_cycle - virus_from_cycle,
             real'(virus_to_cycle - virus_from_cycle) / real'(span));
    $display("FIGURE virus_from_ns %0.1f", from_ns);
    $display("FIGURE virus_to_ns %0.1f", to_ns);
    $display("FIGURE virus_window_cycles %0d", virus_to_cycle - virus_from_cycle);
    if (4 * (virus_to_cycle - virus_from_cycle) < 3 * span)
      fail($sformatf("virus: the window of %0d cycles is under three quarters of the run's %0d",
                     virus_to_cycle - virus_from_cycle, span));
    check_idle();
  endtask

  // A stream whose output passes 2^18 bytes runs once on every slice,
  // since each slice keeps its own output position.
  task automatic test_short();
    localparam longint FAR = 1 << 18;
    int job;
    watchdog_cycles = 150000;
    load_cases("short");
    power_up(1);
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    for (int stream = 0; stream < streams; stream++) begin
      if (longint'(stream_bytes[stream]) > FAR) begin
        for (int copy = 1; copy < 8; copy++) begin
          new_job(stream, job);
          batch.push_back(job);
        end
      end
    end
    run_batch();
    for (int stream = 0; stream < streams; stream++) begin
      if (longint'(stream_bytes[stream]) > FAR) begin
        bit [7:0] slices;
        slices = '0;
        foreach (batch[index]) if (job_stream[batch[index]] == stream) slices[job_slice[batch[index]]] = 1'b1;
        if (slices != 8'hFF) fail($sformatf("stream %0d past 2^18 bytes ran on slices %b only", stream, slices));
      end
    end
    $display("short: %0d bytes in %0d cycles", bytes_written(), cycle);
    check_idle();
  endtask

  task automatic test_latency();
    watchdog_cycles = 40000;
    load_cases("smoke");
    random_mode = 1'b1;
    power_up(1);
    run_all_streams();
    check_idle();
  endtask

  // Failing streams go in waves of up to eight, each followed by a wave of
  // eight good streams, which meets every slice when all slices are idle.
  task automatic test_errors();
    int failing [$];
    int good [$];
    int next_good;
    int job;
    watchdog_cycles = 100000;
    load_cases("errors");
    power_up(1);
    for (int stream = 0; stream < streams; stream++) begin
      if (stream_code[stream] == 4'd0) good.push_back(stream);
      else failing.push_back(stream);
    end
    if (good.size() == 0 || failing.size() == 0) begin
      fail("errors case set needs failing and good streams");
      return;
    end
    for (int code = 1; code <= 13; code++) begin
      bit found;
      found = 0;
      foreach (failing[index]) if (int'(stream_code[failing[index]]) == code) found = 1;
      if (!found) fail($sformatf("errors case set has no stream with code %0d", code));
    end
    next_good = 0;
    for (int first = 0; first < failing.size(); first += 8) begin
      batch.delete();
      for (int index = first; index < first + 8 && index < failing.size(); index++) begin
        new_job(failing[index], job);
        batch.push_back(job);
      end
      run_batch();
      batch.delete();
      for (int index = 0; index < 8; index++) begin
        new_job(good[next_good % good.size()], job);
        next_good++;
        batch.push_back(job);
      end
      run_batch();
    end

    // an AXI read error and write error on every slice
    for (int code = 11; code <= 12; code++) begin
      int stream;
      bit [7:0] slices;
      stream = -1;
      foreach (failing[index]) if (stream < 0 && int'(stream_code[failing[index]]) == code) stream = failing[index];
      batch.delete();
      for (int index = 0; index < 8; index++) begin
        new_job(stream, job);
        batch.push_back(job);
      end
      run_batch();
      slices = '0;
      foreach (batch[index]) if (job_slice[batch[index]] >= 0) slices[job_slice[batch[index]]] = 1'b1;
      if (slices != 8'hFF) fail($sformatf("eight streams with code %0d ran on slices %b", code, slices));
      batch.delete();
      for (int index = 0; index < 8; index++) begin
        new_job(good[next_good % good.size()], job);
        next_good++;
        batch.push_back(job);
      end
      run_batch();
    end
    batch.delete();
    for (; next_good < good.size(); next_good++) begin
      new_job(good[next_good], job);
      batch.push_back(job);
    end
    run_batch();

    // a good stream ran on every slice after a failing one
    for (int bad = 0; bad < jobs; bad++) begin
      if (stream_code[job_stream[bad]] != 4'd0 && job_slice[bad] >= 0) begin
        bit followed;
        followed = 0;
        for (int later = bad + 1; later < jobs; later++) begin
          if (stream_code[job_stream[later]] == 4'd0 && job_slice[later] == job_slice[bad]) followed = 1;
        end
        if (!followed)
          fail($sformatf("no good stream ran on slice %0d after job %0d (code %0d)",
                         job_slice[bad], bad, stream_code[job_stream[bad]]));
        else
          note($sformatf("job %0d (code %0d) on slice %0d was followed by a good stream",
                         bad, stream_code[job_stream[bad]], job_slice[bad]));
      end
    end
    check_idle();

    note("an input length of 0 after an early end");
    zero_length_after_early_end();
  endtask

  task automatic test_rst_core();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit got;
    int job;
    int next;
    int attempts;
    watchdog_cycles = 40000;
    load_cases("smoke");
    power_up(1);

    note("eight streams running, four more queued");
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    for (int stream = 0; stream < 4 && stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    push_batch();

    note("reset once two completions wait, one of them popped");
    do read_status(status); while (status[7:4] < 4'd2);
    pop_one(got);
    if (!got) fail("no completion to pop before rst_n");
    read_status(status);
    note($sformatf("rst_n asserted with STATUS %h", status));
    if (!any_running()) fail("rst_core: no stream running when rst_n is asserted");

    // staging keeps its values through rst_n, so the next job is staged now
    new_job(0, next);
    stage_job(next);
    @(posedge clk);
    #(period_ns * 0.45);
    assert_core_reset();

    note("accesses while the core is in reset");
    pclk_cycles(6);
    irq_quiet = 1;
    read_status(status);
    if (!status[17]) fail($sformatf("STATUS %h during rst_n, bit 17 clear", status));
    apb_access(1'b1, REG_PUSH, 32'd0, data, error);
    if (!error) fail("PUSH accepted during rst_n");
    apb_access(1'b0, REG_POP, 32'd0, data, error);
    if (!error || data !== 32'd0) fail($sformatf("POP during rst_n returned %h, PSLVERR %0d", data, error));
    apb_read(REG_CTRL, data);
    if (data !== 32'd1) fail($sformatf("CTRL reads %h during rst_n", data));
    apb_read(REG_TAG, data);
    if (data !== {16'd0, job_tag[next]}) fail($sformatf("TAG reads %h during rst_n", data));
    repeat (2) @(posedge pclk);

    note("push in the first pclk cycle after the release");
    #1;
    rst_n = 1'b1;
    attempts = 0;
    do begin
      job_pushed[next] = 1;
      apb_access(1'b1, REG_PUSH, 32'd0, data, error);
      job_pushed[next] = !error;
      attempts++;
    end while (error && attempts < 16);
    note($sformatf("push accepted on attempt %0d", attempts));
    if (error) fail("PUSH refused 16 times after rst_n");
    read_status(status);
    if (status[17] || status[7:4] != 4'd0 || status[3:0] > 4'd1)
      fail($sformatf("STATUS %h after rst_n", status));

    batch.delete();
    batch.push_back(next);
    for (int stream = 1; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
    check_idle();
  endtask

  task automatic test_rst_apb();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit dropped;
    int job;
    int order [$];
    watchdog_cycles = 50000;
    load_cases("smoke");
    power_up(1);

    note("presetn while the descriptor queue holds entries");
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    for (int stream = 0; stream < 3 && stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    push_batch();
    while (job_first_read[batch[streams]] < 0) service();
    if (job_first_read[batch[batch.size() - 1]] >= 0)
      $display("rst_apb: every queued job started before presetn");
    @(posedge pclk);
    #4.0;
    assert_apb_reset();
    dropped = 0;
    for (job = 0; job < jobs; job++) if (job_dropped[job]) dropped = 1;
    if (!dropped) fail("rst_apb: descriptor queue empty when presetn is asserted");
    wait_orphans();

    note("the first access after the release is a POP");
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    irq_quiet = 1;
    apb_access(1'b0, REG_POP, 32'd0, data, error);
    if (!error || data !== 32'd0) fail($sformatf("POP after presetn returned %h, PSLVERR %0d", data, error));
    apb_read(REG_CTRL, data);
    if (data !== 32'd0) fail($sformatf("CTRL reads %h after presetn", data));
    enable_irq();
    pclk_cycles(20);
    check_idle();

    note("presetn just before a clk edge, with the queue empty and streams running");
    order.delete();
    for (int stream = 0; stream < streams; stream++) order.push_back(stream);
    order.sort() with (stream_bytes[item]);
    batch.delete();
    foreach (order[index]) begin
      new_job(order[index], job);
      batch.push_back(job);
    end
    push_batch();
    do read_status(status); while (status[3:0] != 4'd0);
    if (!any_running()) fail("rst_apb: no stream running at the second presetn");
    @(posedge clk);
    #(period_ns - 0.02);
    assert_apb_reset();
    wait_orphans();

    note("the first access after the release is a staging write");
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    irq_quiet = 1;
    apb_access(1'b1, REG_SRC_LO, 32'h0000_1000, data, error);
    if (error) fail("PSLVERR on SRC_LO in the first cycle after presetn");
    apb_read(REG_SRC_LO, data);
    if (data !== 32'h0000_1000) fail($sformatf("SRC_LO reads %h", data));
    enable_irq();
    pclk_cycles(20);
    check_idle();

    note("dispatch works again");
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
    check_idle();
  endtask

  task automatic test_jtag();
    logic [31:0] status;
    int job;
    watchdog_cycles = 40000;
    load_cases("smoke");

    note("power-up with trst_n low and tck static, then traffic");
    watch_tdo_at_power_up();
    power_up(0);
    check_tdo_low("at power-up, trst_n low and tck static");
    batch.delete();
    for (int stream = 0; stream < 4 && stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
    check_idle();

    note("IDCODE from the first edge after trst_n rises");
    #7;
    trst_n = 1'b1;
    tap_idle = 0;
    #(TCK_HALF / 5);
    check_idcode("after trst_n");

    note("BYPASS, an unknown instruction and IDCODE again");
    tap_shift_ir(IR_BYPASS);
    check_bypass("BYPASS");
    tap_shift_ir(4'h5);
    check_bypass("instruction 5");
    tap_shift_ir(IR_IDCODE);
    check_idcode("selected by its instruction");

    note("a DR scan that goes from Capture-DR straight to Exit1-DR");
    begin
      logic [63:0] unused;
      tap_shift(TAP_STEPS, 5, 64'b01101, 64'd0, unused);
    end
    check_idcode("after a DR scan without Shift-DR");

    note("undefined APB addresses");
    begin
      logic [31:0] data;
      bit error;
      apb_access(1'b1, 12'h100, 32'hFFFF_FFFF, data, error);
      if (error) fail("PSLVERR on a write to an undefined address");
      apb_access(1'b0, 12'h100, 32'd0, data, error);
      if (error || data !== 32'd0) fail($sformatf("undefined address reads %h, PSLVERR %0d", data, error));
    end

    note("trst_n alone with tck stopped in Shift-DR, during traffic");
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    push_batch();
    tap_shift_ir(IR_BYPASS);
    begin
      logic [63:0] unused;
      tap_shift(TAP_STEPS, 4, 64'b0001, 64'b1000, unused);
    end
    if (!any_running()) fail("jtag: no stream running at trst_n");
    tap_reset_pulse();
    check_idcode("after trst_n in Shift-DR");
    run_batch();
    check_idle();
    trst_in_shift_dr();
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [10:0] result;
    bit accepted;
    int job;
    int polls;
    longint withdraw_cycle;
    watchdog_cycles = 100000;
    load_cases("smoke");
    power_up(1);

    note("refused while streams run and descriptors wait");
    batch.delete();
    for (int round = 0; round < 2; round++) begin
      for (int stream = 0; stream < streams; stream++) begin
        new_job(stream, job);
        batch.push_back(job);
      end
    end
    push_batch();
    mbist_request(1'b1);
    mbist_status(result);
    if (result !== 11'b100)
      fail($sformatf("MBIST_STAT %b after a request during traffic, expected refused", result));
    read_status(status);
    mbist_request(1'b0);
    mbist_status(result);
    if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after the withdrawal", result));
    if (!any_running()) fail("mbist: traffic ended before the refused request was withdrawn");
    run_batch();
    check_idle();

    note("accepted when idle, and descriptors pushed meanwhile wait");
    mbist_allowed = 1;
    mbist_request(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[16] && polls < 50);
    if (!status[16]) fail("MBIST not active after an accepted request");
    if (status[15:8] != 8'hFF) fail($sformatf("STATUS %h during MBIST, not every slice busy", status));
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    push_batch();

    // dispatch is held, so the queue is full now and a ninth push must change nothing
    new_job(0, job);
    push_job(job, accepted);
    if (accepted) fail("PUSH accepted with eight descriptors queued during MBIST");
    polls = 0;
    do begin
      mbist_status(result);
      polls++;
    end while (!result[0] && polls < 40);
    if (result !== 11'b001) fail($sformatf("MBIST_STAT %b at the end of March C-", result));
    repeat (200) @(posedge clk);
    foreach (batch[index]) begin
      if (job_first_read[batch[index]] >= 0) fail($sformatf("job %0d dispatched during MBIST", batch[index]));
    end
    mbist_request(1'b0);
    withdraw_cycle = cycle;
    mbist_status(result);
    if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after the withdrawal", result));
    run_batch();
    foreach (batch[index]) begin
      if (job_first_read[batch[index]] < withdraw_cycle)
        fail($sformatf("job %0d dispatched before MBIST was withdrawn", batch[index]));
    end
    mbist_allowed = 0;
    check_idle();

    note("trst_n alone, with tck stopped, withdraws a running MBIST");
    mbist_allowed = 1;
    mbist_request(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[16] && polls < 50);
    if (!status[16]) fail("MBIST not active after the second request");
    tap_reset_pulse();
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[16] && polls < 20);
    if (status[16]) fail("MBIST still active after trst_n");
    mbist_allowed = 0;
    check_idle();
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
    mbist_status(result);
    if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after trst_n", result));
    check_idle();

    note("a request still set after rst_n alone");
    mbist_after_core_reset();
  endtask

  // The SRAM model sticks one cell in each slice that +sram_fault names, so
  // March C- must report exactly those slices, and only once it has run.
  task automatic test_mbist_fault();
    localparam longint MARCH_CYCLES = 2560;
    logic [7:0] faulty;
    logic [10:0] expected;
    logic [10:0] result;
    logic [31:0] status;
    longint requested;
    int polls;
    watchdog_cycles = 40000;
    load_cases("smoke");
    power_up(1);
    faulty = '0;
    void'($value$plusargs("sram_fault=%h", faulty));
    if (faulty == 8'd0 || faulty == 8'hFF)
      fail($sformatf("mbist_fault needs +sram_fault with faulty and good slices, got %h", faulty));
    expected = {faulty, 3'b011};

    // twice, since withdrawing clears the fail bits and the next run sets them again
    mbist_allowed = 1;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("March C- with stuck cells in slices %b", faulty));
      mbist_request(1'b1);
      requested = cycle;
      polls = 0;
      do begin
        mbist_status(result);
        polls++;
      end while (result[0] !== 1'b1 && polls < 40);
      note($sformatf("MBIST_STAT %b after %0d cycles", result, cycle - requested));
      if (cycle - requested < MARCH_CYCLES)
        fail($sformatf("MBIST done %0d cycles after the request, March C- takes %0d", cycle - requested, MARCH_CYCLES));
      if (result !== expected)
        fail($sformatf("MBIST_STAT %b with stuck cells in slices %b, expected %b", result, faulty, expected));
      read_status(status);
      if (!status[16] || status[15:8] != 8'hFF) fail($sformatf("STATUS %h at the end of March C-", status));
      repeat (100) @(posedge clk);
      mbist_status(result);
      if (result !== expected) fail($sformatf("MBIST_STAT %b later, expected %b", result, expected));
      mbist_request(1'b0);
      mbist_status(result);
      if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after the withdrawal", result));
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[16] && polls < 20);
    mbist_allowed = 0;
    check_idle();
  endtask

  // Each job goes to the first idle slice after the one last started. A
  // slice counts as idle when its last job was popped before the push, and
  // as busy when that job's last write response came after the new job's
  // first read. A slice in between may go either way.
  task automatic test_dispatch();
    localparam int JOBS = 40;
    localparam int IN_FLIGHT = 7;
    int pattern [8];
    bit [7:0] idle_at_push [JOBS];
    int job;
    int exact;
    int skips;
    watchdog_cycles = 40000;
    load_cases("smoke");
    power_up(1);
    pattern = '{3, 1, 5, 0, 7, 2, 6, 4};
    batch.delete();
    for (int index = 0; index < JOBS; index++) begin
      bit accepted;
      int running;
      if (index > 0) begin
        while (job_first_read[batch[index - 1]] < 0) service();
      end
      do begin
        running = 0;
        foreach (batch[other]) if (!job_completed[batch[other]]) running++;
        if (running >= IN_FLIGHT) service();
      end while (running >= IN_FLIGHT);
      new_job(pattern[index % 8], job);
      batch.push_back(job);
      stage_job(job);
      idle_at_push[index] = '1;
      for (int other = 0; other < index; other++) begin
        idle_at_push[index][job_slice[batch[other]]] = job_completed[batch[other]];
      end
      do begin
        push_job(job, accepted);
        if (!accepted) service();
      end while (!accepted);
    end
    while (!batch_done()) service();

    // the first job after reset has no slice before it
    exact = 0;
    skips = 0;
    for (int index = 1; index < JOBS; index++) begin
      int first;
      int chosen;
      bit [7:0] allowed;
      first = (job_slice[batch[index - 1]] + 1) % 8;
      chosen = job_slice[batch[index]];
      allowed = '0;
      for (int offset = 0; offset < 8; offset++) begin
        int slice;
        int last;
        slice = (first + offset) % 8;
        last = -1;
        for (int other = 0; other < index; other++) if (job_slice[batch[other]] == slice) last = batch[other];
        if (idle_at_push[index][slice]) begin
          allowed[slice] = 1'b1;
          break;
        end
        if (job_last_response[last] < job_first_read[batch[index]]) allowed[slice] = 1'b1;
      end
      if (chosen < 0 || !allowed[chosen]) begin
        fail($sformatf("job %0d went to slice %0d, the job before it to slice %0d, allowed %b",
                       batch[index], chosen, job_slice[batch[index - 1]], allowed));
      end else if ($countones(allowed) == 1) begin
        exact++;
        if (chosen != first) skips++;
      end
    end
    note($sformatf("%0d of %0d choices exact, %0d of them past a busy slice", exact, JOBS - 1, skips));
    if (exact < JOBS / 2 || skips < 3)
      fail($sformatf("dispatch: %0d exact choices and %0d past a busy slice are too few to judge", exact, skips));
    check_idle();
  endtask

  // A stream with an input length of 0 ends with code 7 at once and makes
  // no AXI transfer. Its windows lie past the loaded image, so any read of
  // it also meets an unmapped address.
  task automatic add_empty_stream(output int stream);
    if (streams >= MAX_STREAMS) begin
      fail("bench: too many streams");
      $finish;
    end
    stream = streams;
    stream_source[stream] = 40'h0F0_0000 + 40'(stream) * 40'h1000;
    stream_destination[stream] = 40'h0F0_0000 + 40'(stream) * 40'h1000;
    stream_in_length[stream] = 32'd0;
    stream_limit[stream] = 32'd1024;
    stream_tag[stream] = 16'h0A00 + 16'(stream);
    stream_code[stream] = 4'(CODE_INPUT_SHORT);
    stream_bytes[stream] = 32'd0;
    stream_read_error[stream] = 0;
    stream_write_error[stream] = 0;
    stream_error_word[stream] = '0;
    stream_uses[stream] = 0;
    streams++;
  endtask

  // streams of input length 0, each good for EPOCHS jobs
  int empty_streams [$];

  task automatic new_empty_job(output int job);
    int stream;
    stream = -1;
    foreach (empty_streams[index]) begin
      if (stream < 0 && stream_uses[empty_streams[index]] < EPOCHS) stream = empty_streams[index];
    end
    if (stream < 0) begin
      add_empty_stream(stream);
      empty_streams.push_back(stream);
    end
    new_job(stream, job);
  endtask

  // both resets together for five pclk cycles, as at power-up
  task automatic reset_both();
    assert_core_reset();
    assert_apb_reset();
    pclk_cycles(5);
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    pclk_cycles(4);
    wait_core_ready();
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset();
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_batch_within(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!batch_done() && cycle - start < limit) service();
    if (!batch_done()) begin
      foreach (batch[index]) begin
        if (!job_completed[batch[index]])
          fail($sformatf("%s: job %0d (stream %0d) not completed after %0d cycles, slice %0d",
                         what, batch[index], job_stream[batch[index]], limit, job_slice[batch[index]]));
      end
    end
  endtask

  function automatic bit [7:0] batch_slices();
    bit [7:0] slices;
    slices = '0;
    foreach (batch[index]) if (job_slice[batch[index]] >= 0) slices[job_slice[batch[index]]] = 1'b1;
    return slices;
  endfunction

  // Dispatch is held by an accepted MBIST request while eight descriptors
  // are queued and a ninth is staged. The withdrawal acts at Update-DR,
  // 110 ns after the DR scan starts lead ns past a pclk edge, and the
  // dispatcher pops the eight in a burst some 20 to 40 ns later. presetn
  // falls offset ns from the pclk edge that lies distance ns after
  // Update-DR.
  real presetn_fall_ns;
  longint core_release_cycle;

  task automatic queue_point_presetn(input real lead, input real distance, input real offset);
    logic [31:0] status;
    logic [63:0] unused;
    real edge_ns;
    int polls;
    int job;
    bit accepted;

    mbist_allowed = 1;
    mbist_request(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[16] && polls < 50);
    if (!status[16]) fail("queue_reset: MBIST request refused on an idle engine");

    for (int index = 0; index < 8; index++) begin
      new_empty_job(job);
      push_job(job, accepted);
      if (!accepted) fail($sformatf("queue_reset: push %0d refused while dispatch is held", index));
    end
    apb_write(REG_SRC_LO, UNPUSHED_SOURCE[31:0]);
    apb_write(REG_SRC_HI, {24'd0, UNPUSHED_SOURCE[39:32]});
    apb_write(REG_DST_LO, UNPUSHED_DESTINATION[31:0]);
    apb_write(REG_DST_HI, {24'd0, UNPUSHED_DESTINATION[39:32]});
    apb_write(REG_IN_LEN, UNPUSHED_LENGTH);
    apb_write(REG_OUT_LIMIT, UNPUSHED_LIMIT);
    apb_write(REG_TAG, {16'd0, UNPUSHED_TAG});
    staged_known = 0;
    read_status(status);
    if (status[3:0] != 4'd8) fail($sformatf("queue_reset: STATUS %h with eight descriptors held", status));

    // withdraw, with presetn placed against a pclk edge of the dispatch burst
    if (!tap_idle) fail("bench: the TAP is not in Run-Test/Idle before the withdrawal");
    @(posedge pclk);
    #(lead);
    edge_ns = $realtime + 110.0 + distance;
    presetn_fall_ns = 0.0;
    fork
      begin
        #(110.0 + distance + offset);
        assert_apb_reset();
        presetn_fall_ns = $realtime;
      end
    join_none
    tap_shift_dr(1, 64'd0, unused);
    wait (presetn_fall_ns > 0.0);
    note($sformatf("presetn %0.1f ns from the pclk edge %0.0f ns after Update-DR", presetn_fall_ns - edge_ns, distance));

    // any stream that the queue started shows its first read by now
    repeat (DISPATCH_WINDOW + 50) @(posedge clk);
    reset_both();
    mbist_allowed = 0;
  endtask

  // Three finished streams wait in the completion queue, the oldest with
  // output, and rst_n falls offset ns after a POP's setup phase starts.
  // Each POP must answer PSLVERR with nothing changed or return the oldest
  // genuine entry.
  task automatic queue_point_rst_n(input int stream, input real offset);
    logic [31:0] status;
    logic [31:0] entry;
    logic [31:0] bytes;
    logic [31:0] last_bytes;
    bit error;
    bit bytes_error;
    bit accepted;
    int order [3];
    int next;
    int polls;

    new_job(stream, order[0]);
    push_job(order[0], accepted);
    if (!accepted) fail("queue_reset: push refused on an idle engine");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[7:4] == 4'd0 && polls < 400);
    for (int index = 1; index < 3; index++) begin
      new_empty_job(order[index]);
      push_job(order[index], accepted);
      if (!accepted) fail("queue_reset: push refused on an idle engine");
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[7:4] != 4'd3 && polls < 50);
    if (status[7:4] != 4'd3) fail($sformatf("queue_reset: STATUS %h, expected three completions", status));
    apb_read(REG_POP_BYTES, last_bytes);

    @(posedge pclk);
    #1;
    fork
      begin
        #(offset);
        rst_n = 1'b0;
      end
    join_none
    next = 0;
    for (int pop = 0; pop < 2; pop++) begin
      apb_access(1'b0, REG_POP, 32'd0, entry, error);
      apb_access(1'b0, REG_POP_BYTES, 32'd0, bytes, bytes_error);
      if (bytes_error) fail("queue_reset: PSLVERR on POP_BYTES");
      if (error) begin
        if (entry !== 32'd0) fail($sformatf("queue_reset: POP answered PSLVERR with %h", entry));
        if (bytes !== last_bytes)
          fail($sformatf("queue_reset: POP_BYTES %0d after a POP with PSLVERR, was %0d", bytes, last_bytes));
      end else if (entry[31] !== 1'b1) begin
        fail($sformatf("queue_reset: POP without PSLVERR returned %h", entry));
      end else begin
        // the APB master has checked the entry against its job by now
        if (entry[15:0] !== job_tag[order[next]])
          fail($sformatf("queue_reset: POP returned tag %h, the oldest entry has %h", entry[15:0], job_tag[order[next]]));
        next++;
        last_bytes = bytes;
      end
    end
    wait (rst_n === 1'b0);
    note($sformatf("rst_n %0.1f ns into the POP, %0d of 2 POPs returned an entry", offset, next));

    assert_core_reset();
    pclk_cycles(4);
    rst_n = 1'b1;
    pclk_cycles(4);
    wait_core_ready();
  endtask

  task automatic test_queue_reset();
    int job;
    int case_streams;
    int point;
    int failed;
    int errors_before;
    watchdog_cycles = 250000;
    load_cases("smoke");
    case_streams = streams;
    power_up(1);

    note("descriptor queue: presetn alone against the dispatch burst");
    point = 0;
    failed = 0;
    for (int periods = 2; periods <= 3; periods++) begin
      for (int lead = 1; lead <= 9; lead += 2) begin
        for (int step = -4; step <= 1; step++) begin
          errors_before = errors;
          unpushed_reported = 0;
          queue_point_presetn(real'(lead), real'(10 * periods + 10 - lead), 0.1 * step);
          if (errors > errors_before) failed++;
          point++;
        end
      end
    end
    note($sformatf("%0d of %0d presetn points failed", failed, point));

    note("completion queue: rst_n alone during a POP");
    enable_irq();
    point = 0;
    failed = 0;
    for (int step = 0; step <= 41; step++) begin
      errors_before = errors;
      queue_point_rst_n(point % case_streams, 0.5 * step);
      if (errors > errors_before) failed++;
      point++;
    end
    note($sformatf("%0d of %0d rst_n points failed", failed, point));

    note("both queues in use again");
    batch.delete();
    for (int stream = 0; stream < case_streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
    check_idle();
  endtask

  // Every slice ends a stream with input unread, then gets a descriptor
  // with an input length of 0, then a good stream.
  task automatic zero_length_after_early_end();
    int early;
    int good [$];
    int job;
    int case_streams;
    case_streams = streams;
    early = -1;
    for (int stream = 0; stream < case_streams; stream++) begin
      if (stream_code[stream] == 4'd0) good.push_back(stream);
      if (stream_code[stream] == 4'd1 && !stream_read_error[stream]
          && (early < 0 || stream_in_length[stream] > stream_in_length[early]))
        early = stream;
    end
    if (early < 0 || stream_in_length[early] < 32'd512 || good.size() < 8) begin
      fail("zero_length: the errors case set needs a bad header with a long input and eight good streams");
      return;
    end

    note($sformatf("stream %0d (code 1, %0d input bytes) on every slice", early, stream_in_length[early]));
    batch.delete();
    for (int index = 0; index < 8; index++) begin
      new_job(early, job);
      batch.push_back(job);
    end
    run_batch();
    if (batch_slices() != 8'hFF) fail($sformatf("zero_length: eight early ends ran on slices %b", batch_slices()));

    note("an input length of 0 on every slice");
    batch.delete();
    for (int index = 0; index < 8; index++) begin
      new_empty_job(job);
      batch.push_back(job);
    end
    push_batch();
    wait_batch_within(4000, "zero_length: input length 0");
    foreach (batch[index]) begin
      if (job_first_read[batch[index]] >= 0)
        fail($sformatf("zero_length: job %0d with an input length of 0 read at cycle %0d", batch[index],
                       job_first_read[batch[index]]));
    end

    note("eight good streams, one on every slice");
    batch.delete();
    for (int index = 0; index < 8; index++) begin
      new_job(good[index], job);
      batch.push_back(job);
    end
    push_batch();
    wait_batch_within(12000, "zero_length: good streams after input length 0");
    if (batch_slices() != 8'hFF) fail($sformatf("zero_length: eight good streams ran on slices %b", batch_slices()));
    check_idle();
  endtask

  // A request still set when rst_n alone ends is judged again, so March C-
  // runs once more from the release.
  task automatic expect_new_march(input longint from_cycle, input string when);
    localparam longint MARCH_CYCLES = 2560;
    logic [10:0] result;
    int polls;
    polls = 0;
    do begin
      mbist_status(result);
      polls++;
    end while (result[0] !== 1'b1 && result[2] !== 1'b1 && polls < 30);
    if (result[2] === 1'b1) begin
      fail($sformatf("MBIST_STAT %b %s: the request was refused, expected a new March C-", result, when));
    end else if (result[0] !== 1'b1) begin
      fail($sformatf("MBIST_STAT %b %s: no March C- done after %0d cycles", result, when, cycle - from_cycle));
    end else begin
      note($sformatf("March C- done %0d cycles %s", cycle - from_cycle, when));
      if (cycle - from_cycle < MARCH_CYCLES)
        fail($sformatf("MBIST done %0d cycles %s, March C- takes %0d", cycle - from_cycle, when, MARCH_CYCLES));
      if (result !== 11'b001) fail($sformatf("MBIST_STAT %b %s, expected done without fails", result, when));
    end
  endtask

  task automatic wait_mbist_active(input string when);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[16] && polls < 50);
    if (!status[16]) fail($sformatf("MBIST not active %s", when));
  endtask

  task automatic mbist_after_core_reset();
    logic [10:0] result;
    logic [63:0] unused;
    logic [31:0] status;
    longint requested;
    longint released;
    int polls;
    int job;
    mbist_allowed = 1;

    note("rst_n alone for 2 cycles after March C- is done");
    requested = cycle;
    mbist_request(1'b1);
    wait_mbist_active("after a request on an idle engine");
    expect_new_march(requested, "after the request");
    pulse_core_reset(2);
    released = cycle;
    expect_new_march(released, "after 2 cycles of rst_n alone");

    note("rst_n alone for 40 cycles while March C- runs");
    mbist_request(1'b0);
    mbist_status(result);
    if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after the withdrawal", result));
    mbist_request(1'b1);
    wait_mbist_active("after a second request");
    pulse_core_reset(40);
    released = cycle;
    expect_new_march(released, "after 40 cycles of rst_n alone during March C-");

    // Update-DR acts 110 ns after the scan starts from Run-Test/Idle
    note("Update-DR of the request while rst_n is low");
    mbist_request(1'b0);
    mbist_status(result);
    if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after the withdrawal", result));
    tap_shift_ir(IR_MBIST_CTRL);
    core_release_cycle = -1;
    fork
      begin
        #95.0;
        assert_core_reset();
        #30.0;
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
    join_none
    tap_shift_dr(1, 64'd1, unused);
    wait (core_release_cycle >= 0);
    expect_new_march(core_release_cycle, "with its Update-DR during rst_n");

    note("withdrawn, then traffic");
    mbist_request(1'b0);
    mbist_status(result);
    if (result !== 11'd0) fail($sformatf("MBIST_STAT %b after the withdrawal", result));
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[16] && polls < 20);
    mbist_allowed = 0;
    wait_core_ready();
    batch.delete();
    for (int stream = 0; stream < streams; stream++) begin
      new_job(stream, job);
      batch.push_back(job);
    end
    run_batch();
    check_idle();
  endtask

  task automatic check_tdo_low(input string when);
    if (tdo !== 1'b0) fail($sformatf("tdo %b %s, expected 0", tdo, when));
  endtask

  task automatic watch_tdo_at_power_up();
    fork
      begin
        wait (trst_n === 1'b0);
        #0.5;
        check_tdo_low("0.5 ns after trst_n falls at power-up");
      end
    join_none
  endtask

  // tck stops low in Shift-DR of IDCODE with its bit 0 on tdo
  task automatic trst_in_shift_dr();
    logic [63:0] unused;
    note("trst_n with tck stopped low in Shift-DR of IDCODE");
    tms = 1'b1;
    tap_reset_pulse();
    tap_idle = 0;
    #(TCK_HALF / 5);
    tap_shift(TAP_STEPS, 4, 64'b0010, 64'd0, unused);
    #(TCK_HALF / 2);
    if (tdo !== 1'b1) fail($sformatf("tdo %b in Shift-DR of IDCODE, expected its bit 0", tdo));
    trst_n = 1'b0;
    #0.5;
    check_tdo_low("0.5 ns after trst_n falls with tck stopped in Shift-DR");
    #(3 * TCK_HALF);
    check_tdo_low("while trst_n is low with tck stopped");
    tms = 1'b1;
    #(TCK_HALF / 2);
    trst_n = 1'b1;
    #(TCK_HALF / 5);
    check_tdo_low("after trst_n rises, before any tck edge");

    note("the first scan after trst_n");
    check_idcode("after trst_n in Shift-DR");
    check_tdo_low("in Run-Test/Idle");
  endtask

  // Outputs tied by the specification are judged in every run from the
  // first clk edge of the power-up reset on. The jtag run starts from random
  // register values, where a tied bit held in a register shows.
  bit tied_watch = 0;
  bit [3:0] tied_reported = '0;

  task automatic check_tied(input string when);
    if (axi_rd_arlen[7:2] !== 6'd0 && !tied_reported[0]) begin
      fail($sformatf("axi_rd_arlen[7:2] is %b %s, tied to 0", axi_rd_arlen[7:2], when));
      tied_reported[0] = 1'b1;
    end
    if (axi_wr_awlen[7:1] !== 7'd0 && !tied_reported[1]) begin
      fail($sformatf("axi_wr_awlen[7:1] is %b %s, tied to 0", axi_wr_awlen[7:1], when));
      tied_reported[1] = 1'b1;
    end
    if (axi_rd_araddr[4:0] !== 5'd0 && !tied_reported[2]) begin
      fail($sformatf("axi_rd_araddr[4:0] is %b %s, tied to 0", axi_rd_araddr[4:0], when));
      tied_reported[2] = 1'b1;
    end
    if (axi_wr_awaddr[6:0] !== 7'd0 && !tied_reported[3]) begin
      fail($sformatf("axi_wr_awaddr[6:0] is %b %s, tied to 0", axi_wr_awaddr[6:0], when));
      tied_reported[3] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (tied_watch) check_tied($sformatf("at cycle %0d", cycle));
  end


  // end of run
  task automatic finish_run();
    for (int job = 0; job < jobs; job++) begin
      if (job_pushed[job] && !job_completed[job] && !job_dead[job] && !job_orphan[job] && !job_dropped[job])
        fail($sformatf("job %0d (stream %0d) never completed", job, job_stream[job]));
      if (job_orphan[job] && !job_finished(job))
        fail($sformatf("job %0d (stream %0d) stopped after presetn with %0d of %0d bytes",
                       job, job_stream[job], job_written[job], stream_bytes[job_stream[job]]));
    end
    if (aw_jobs.size() != 0 || w_data.size() != 0)
      fail($sformatf("%0d write bursts and %0d data beats left unmatched", aw_jobs.size(), w_data.size()));
    if (memory_violations + axi_violations + apb_violations != 0)
      fail($sformatf("%0d memory, %0d AXI and %0d APB violations", memory_violations, axi_violations, apb_violations));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    for (int slot = 0; slot < EPOCHS * WORDS; slot++) written_mask[slot] = '0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    $display("test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "mix": test_mix();
      "virus": test_virus();
      "errors": test_errors();
      "short": test_short();
      "latency": test_latency();
      "rst_core": test_rst_core();
      "rst_apb": test_rst_apb();
      "jtag": test_jtag();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "dispatch": test_dispatch();
      "queue_reset": test_queue_reset();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
