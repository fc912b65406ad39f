module dcmp_axi_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        start,
  input  logic [39:7]       start_destination,
  input  logic [31:0]       start_limit,
  input  logic [7:0]        stream_done,
  output logic [7:0]        idle,
  output logic [7:0]        error,
  output logic [7:0][31:0]  bytes,

  input  logic [7:0][2:0]   line_count,
  output logic [7:0]        line_pop,
  input  logic [7:0]        line_valid,
  input  logic [7:0][255:0] line_data,
  input  logic [7:0][5:0]   line_bytes,
  input  logic [7:0]        line_last,

  output logic [2:0]        axi_wr_awid,
  output logic [39:0]       axi_wr_awaddr,
  output logic [7:0]        axi_wr_awlen,
  output logic [2:0]        axi_wr_awsize,
  output logic [1:0]        axi_wr_awburst,
  output logic              axi_wr_awvalid,
  input  logic              axi_wr_awready,
  output logic [511:0]      axi_wr_wdata,
  output logic [63:0]       axi_wr_wstrb,
  output logic              axi_wr_wlast,
  output logic              axi_wr_wvalid,
  input  logic              axi_wr_wready,
  input  logic [2:0]        axi_wr_bid,
  input  logic [1:0]        axi_wr_bresp,
  input  logic              axi_wr_bvalid,
  output logic              axi_wr_bready
);

  // A pop shows in line_count at the slice port within three cycles. With the port registers on both
  // sides, a slice is left alone for this many cycles after the last pop of a burst.
  localparam logic [2:0] HOLDOFF = 3'd5;
  localparam logic [1:0] BEATS_HELD = 2'd3;
  localparam logic [4:0] BURSTS_MAX = 5'd30;

  // slice line port registers
  logic [7:0][2:0]   line_count_q;
  logic [7:0]        line_valid_q;
  logic [7:0][255:0] line_data_q;
  logic [7:0][5:0]   line_bytes_q;
  logic [7:0]        line_last_q;

  // per-slice stream state
  logic [7:0][32:0]  group;
  logic [7:0][26:0]  full_lines;
  logic [7:0][4:0]   tail;
  logic [7:0]        last_seen;
  logic [7:0][4:0]   outstanding;
  logic [7:0][2:0]   holdoff;

  // burst puller
  logic [7:0]        eligible;
  logic [7:0]        eligible_q;
  logic [2:0]        round_robin;
  logic [2:0]        pick_index;
  logic              pick_found;
  logic [7:0]        pick_onehot;
  logic              new_burst;
  logic [2:0]        new_lines;
  logic              burst_active;
  logic [2:0]        burst_slice;
  logic [2:0]        burst_lines;
  logic [1:0]        burst_index;
  logic              burst_last_line;
  logic              need_beat;
  logic              pop_go;
  logic              last_pop;
  logic [1:0]        beats_reserved;

  // order of popped lines
  logic [7:0][2:0]   order_entry;
  logic [2:0]        order_write;
  logic [2:0]        order_read;
  logic              arrival;
  logic              arrival_high;
  logic              arrival_beat_end;
  logic              arrival_last;

  // arriving line
  logic [255:0]      arrival_data;
  logic [5:0]        arrival_bytes;
  logic              arrival_full;
  logic [4:0]        arrival_tail;
  logic [5:0]        arrival_valid_bytes;
  logic [31:0]       arrival_strobe;
  logic [7:0]        counted;
  logic [5:0]        counted_bytes;
  logic [255:0]      low_data;
  logic [31:0]       low_strobe;

  // W path
  logic              beat_valid;
  logic [576:0]      beat;
  logic [1:0][576:0] skid_entry;
  logic              skid_write_slot;
  logic              skid_read_slot;
  logic [1:0]        skid_count;
  logic              w_load;
  logic              skid_push;
  logic              skid_pop;
  logic              w_sent;

  // AW path
  logic [1:0][36:0]  address_entry;
  logic [32:0]       aw_address;
  logic              aw_length;
  logic              address_write_slot;
  logic              address_read_slot;
  logic [1:0]        address_count;
  logic              aw_load;

  // B input register
  logic              b_valid_q;
  logic [2:0]        b_id_q;
  logic [1:0]        b_response_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
      line_count_q <= '0;
    end else begin
      line_valid_q <= line_valid;
      line_count_q <= line_count;
    end
  end

  always_ff @(posedge clk) begin
    line_bytes_q <= line_bytes;
    line_last_q <= line_last;
  end

  for (genvar s = 0; s < 8; s++) begin : gen_line
    logic         line_clk;
    logic [255:0] line;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(line_valid[s]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= line_data[s];
    end

    assign line_data_q[s] = line;
  end

  // slices with a whole group of four lines, or the rest of an ended stream
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      eligible[s] = ~last_seen[s]
                  & (holdoff[s] == 3'd0)
                  & ~(burst_active & (burst_slice == 3'(s)))
                  & (outstanding[s] < BURSTS_MAX)
                  & (line_count_q[s][2] | (stream_done[s] & (line_count_q[s] != 3'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible & ~pick_onehot;
    end
  end

  always_comb begin
    pick_index = '0;
    pick_found = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      if (!pick_found && eligible_q[3'(round_robin + 3'(offset))]) begin
        pick_found = 1'b1;
        pick_index = 3'(round_robin + 3'(offset));
      end
    end
  end

  assign burst_last_line = (3'(burst_index) == burst_lines - 3'd1);
  assign need_beat = burst_index[0] | burst_last_line;
  assign pop_go = burst_active & (~need_beat | (beats_reserved != BEATS_HELD));
  assign last_pop = pop_go & burst_last_line;
  assign new_burst = pick_found & (address_count != 2'd2) & (~burst_active | last_pop);
  assign new_lines = line_count_q[pick_index][2] ? 3'd4 : line_count_q[pick_index];

  always_comb begin
    pick_onehot = '0;
    pick_onehot[pick_index] = new_burst;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_index <= '0;
      round_robin <= '0;
      line_pop <= '0;
    end else begin
      line_pop <= '0;
      if (pop_go) begin
        line_pop[burst_slice] <= 1'b1;
        burst_index <= burst_index + 2'd1;
      end
      if (new_burst) begin
        burst_active <= 1'b1;
        burst_slice <= pick_index;
        burst_lines <= new_lines;
        burst_index <= '0;
        round_robin <= pick_index + 3'd1;
      end else if (last_pop) begin
        burst_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_reserved <= '0;
    end else begin
      beats_reserved <= beats_reserved + ((pop_go & need_beat) ? 2'd1 : 2'd0) - (w_sent ? 2'd1 : 2'd0);
    end
  end

  // popped lines come back in order, two cycles after the pop at the slice port
  always_ff @(posedge clk) begin
    if (pop_go) begin
      order_entry[order_write] <= {burst_index[0], need_beat, burst_last_line};
    end
  end

  assign arrival = |line_valid_q;
  assign {arrival_high, arrival_beat_end, arrival_last} = order_entry[order_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (pop_go) begin
        order_write <= order_write + 3'd1;
      end
      if (arrival) begin
        order_read <= order_read + 3'd1;
      end
    end
  end

  // bytes of the arriving line that lie inside the output limit
  always_comb begin
    arrival_data = '0;
    arrival_bytes = '0;
    arrival_full = 1'b0;
    arrival_tail = '0;
    for (int s = 0; s < 8; s++) begin
      if (line_valid_q[s]) begin
        arrival_data = arrival_data | line_data_q[s];
        arrival_bytes = arrival_bytes | line_bytes_q[s];
        arrival_full = arrival_full | (full_lines[s] != 27'd0);
        arrival_tail = arrival_tail | tail[s];
      end
    end
    if (arrival_full || arrival_bytes <= 6'(arrival_tail)) begin
      arrival_valid_bytes = arrival_bytes;
    end else begin
      arrival_valid_bytes = 6'(arrival_tail);
    end
    arrival_strobe = ~(32'hFFFF_FFFF << arrival_valid_bytes[4:0]) | {32{arrival_valid_bytes[5]}};
  end

  logic low_clk;

  dcmp_clock_gate u_low_gate (
    .clk(clk),
    .enable(arrival & ~arrival_beat_end),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= arrival_data;
    low_strobe <= arrival_strobe;
  end

  assign beat_valid = arrival & arrival_beat_end;
  assign beat = arrival_high ? {arrival_last, arrival_strobe, low_strobe, arrival_data, low_data}
                             : {arrival_last, 32'd0, arrival_strobe, 256'd0, arrival_data};

  // Bytes written are added one cycle after the line, off the strobe path. The count is read only once
  // every write of the stream has its response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      counted <= line_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    counted_bytes <= arrival_valid_bytes;
  end

  // per-slice stream state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        last_seen[s] <= 1'b1;
        outstanding[s] <= '0;
        holdoff[s] <= '0;
        error[s] <= 1'b0;
      end else begin
        if (start[s]) begin
          last_seen[s] <= 1'b0;
          error[s] <= 1'b0;
        end else if (line_valid_q[s] && line_last_q[s]) begin
          last_seen[s] <= 1'b1;
        end
        if (b_valid_q && b_id_q == 3'(s) && b_response_q != 2'd0) begin
          error[s] <= 1'b1;
        end
        outstanding[s] <= outstanding[s]
                        + ((new_burst && pick_index == 3'(s)) ? 5'd1 : 5'd0)
                        - ((b_valid_q && b_id_q == 3'(s) && outstanding[s] != 5'd0) ? 5'd1 : 5'd0);
        if (last_pop && burst_slice == 3'(s)) begin
          holdoff[s] <= HOLDOFF;
        end else if (holdoff[s] != 3'd0) begin
          holdoff[s] <= holdoff[s] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (start[s]) begin
        group[s] <= start_destination;
        full_lines[s] <= start_limit[31:5];
        tail[s] <= start_limit[4:0];
        bytes[s] <= '0;
      end else begin
        if (new_burst && pick_index == 3'(s)) begin
          group[s] <= group[s] + 33'd1;
        end
        if (counted[s]) begin
          bytes[s] <= bytes[s] + 32'(counted_bytes);
        end
        if (line_valid_q[s]) begin
          if (full_lines[s] != 27'd0) begin
            full_lines[s] <= full_lines[s] - 27'd1;
          end else begin
            tail[s] <= '0;
          end
        end
      end
    end
  end

  assign idle = last_seen & ~outstanding_any(outstanding);

  function automatic logic [7:0] outstanding_any(input logic [7:0][4:0] count);
    for (int s = 0; s < 8; s++) begin
      outstanding_any[s] = (count[s] != 5'd0);
    end
  endfunction

  // AW queue, two entries behind the AW register
  assign aw_load = ~axi_wr_awvalid | axi_wr_awready;

  always_ff @(posedge clk) begin
    if (new_burst) begin
      address_entry[address_write_slot] <= {pick_index, group[pick_index], new_lines[2] | new_lines[1] & new_lines[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_write_slot <= 1'b0;
      address_read_slot <= 1'b0;
      address_count <= '0;
      axi_wr_awvalid <= 1'b0;
    end else begin
      if (new_burst) begin
        address_write_slot <= ~address_write_slot;
      end
      if (aw_load && address_count != 2'd0) begin
        address_read_slot <= ~address_read_slot;
      end
      address_count <= address_count + (new_burst ? 2'd1 : 2'd0) - ((aw_load && address_count != 2'd0) ? 2'd1 : 2'd0);
      if (aw_load) begin
        axi_wr_awvalid <= (address_count != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load && address_count != 2'd0) begin
      axi_wr_awid <= address_entry[address_read_slot][36:34];
      aw_address <= address_entry[address_read_slot][33:1];
      aw_length <= address_entry[address_read_slot][0];
    end
  end

  // the aligned low address bits and the unused length bits are tied
  assign axi_wr_awaddr = {aw_address, 7'd0};
  assign axi_wr_awlen = {7'd0, aw_length};
  assign axi_wr_awsize = 3'd6;
  assign axi_wr_awburst = 2'd1;

  // W register with a two-beat skid
  // Every popped beat has reserved its place, so the skid never overflows.
  assign w_sent = axi_wr_wvalid & axi_wr_wready;
  assign w_load = ~axi_wr_wvalid | axi_wr_wready;
  assign skid_pop = w_load & (skid_count != 2'd0);
  assign skid_push = beat_valid & ~(w_load & (skid_count == 2'd0));

  for (genvar slot = 0; slot < 2; slot++) begin : gen_skid
    logic         skid_clk;
    logic [576:0] stored;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(skid_push & (skid_write_slot == 1'(slot))),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= beat;
    end

    assign skid_entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
      skid_count <= '0;
      axi_wr_wvalid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_slot <= ~skid_write_slot;
      end
      if (skid_pop) begin
        skid_read_slot <= ~skid_read_slot;
      end
      skid_count <= skid_count + (skid_push ? 2'd1 : 2'd0) - (skid_pop ? 2'd1 : 2'd0);
      if (w_load) begin
        axi_wr_wvalid <= (skid_count != 2'd0) | beat_valid;
      end
    end
  end

  logic w_clk;

  dcmp_clock_gate u_w_gate (
    .clk(clk),
    .enable(skid_pop | (w_load & beat_valid)),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(w_clk)
  );

  // wlast is a control output and resets like wvalid, while data and strobes need no reset
  always_ff @(posedge w_clk) begin
    if (!rst_n) begin
      axi_wr_wlast <= 1'b0;
    end else begin
      axi_wr_wlast <= skid_pop ? skid_entry[skid_read_slot][576] : beat[576];
    end
  end

  always_ff @(posedge w_clk) begin
    {axi_wr_wstrb, axi_wr_wdata} <= skid_pop ? skid_entry[skid_read_slot][575:0] : beat[575:0];
  end

  // B input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      axi_wr_bready <= 1'b0;
    end else begin
      b_valid_q <= axi_wr_bvalid & axi_wr_bready;
      axi_wr_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= axi_wr_bid;
    b_response_q <= axi_wr_bresp;
  end

endmodule
