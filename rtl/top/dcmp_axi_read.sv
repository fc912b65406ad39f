module dcmp_axi_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        start,
  input  logic [39:4]       start_source,
  input  logic [27:0]       start_words,
  input  logic [7:0]        stop,
  output logic [7:0]        idle,
  output logic [7:0]        error,

  output logic [2:0]        axi_rd_arid,
  output logic [39:0]       axi_rd_araddr,
  output logic [7:0]        axi_rd_arlen,
  output logic [2:0]        axi_rd_arsize,
  output logic [1:0]        axi_rd_arburst,
  output logic              axi_rd_arvalid,
  input  logic              axi_rd_arready,
  input  logic [2:0]        axi_rd_rid,
  input  logic [255:0]      axi_rd_rdata,
  input  logic [1:0]        axi_rd_rresp,
  input  logic              axi_rd_rlast,
  input  logic              axi_rd_rvalid,
  output logic              axi_rd_rready,

  output logic [7:0]        in_valid,
  output logic [7:0][127:0] in_data,
  input  logic [7:0]        in_credit
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [7:0][27:0]  words_left;
  logic [7:0][1:0]   bursts;
  logic [7:0]        final_odd;
  logic [7:0][35:0]  word_address;
  logic [7:0][4:0]   credits;
  logic [7:0][3:0]   burst_words;
  logic [7:0]        eligible;
  logic [7:0]        eligible_q;
  logic [7:0]        candidates;
  logic [7:0]        in_credit_q;
  logic [34:0]       ar_address;
  logic [1:0]        ar_length;

  logic [2:0]        round_robin;
  logic [2:0]        grant_index;
  logic              grant_found;
  logic              grant;
  logic [7:0]        grant_onehot;

  logic [1:0][39:0]  request_entry;
  logic              request_write_slot;
  logic              request_read_slot;
  logic [1:0]        request_count;
  logic              request_load;

  logic [1:0][261:0] beat_entry;
  logic              beat_write_slot;
  logic              beat_read_slot;
  logic [1:0]        beat_count;
  logic              beat_take;
  logic              beat_accept;
  logic [1:0]        beat_count_next;
  logic [2:0]        head_slice;
  logic [1:0]        head_response;
  logic              head_last;
  logic [255:0]      head_data;
  logic [1:0]        head_words;
  logic              head_drop;

  logic [7:0][1:0]   staging_count;
  logic [7:0]        staging_high;
  logic [7:0]        staging_load;

  // burst size and eligibility against free credits
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      burst_words[s] = (words_left[s] >= 28'd8) ? 4'd8 : words_left[s][3:0];
      eligible[s] = ~stop[s] & ~error[s] & (words_left[s] != 28'd0) & ({1'b0, burst_words[s]} <= credits[s]);
    end
  end

  // The eligibility register is one cycle old. A slice whose state changes in that cycle by other means
  // than a grant is left out: a start pulse loads a new stream's length and address, so the slice waits
  // a cycle for eligibility from them, and a stop or an error that arrives meanwhile takes the slice out
  // of the grant at once. Credits only grow between the two cycles, except by a grant to the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible & ~grant_onehot & ~start;
    end
  end

  assign candidates = eligible_q & ~stop & ~error;

  always_comb begin
    grant_index = '0;
    grant_found = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      if (!grant_found && candidates[3'(round_robin + 3'(offset))]) begin
        grant_found = 1'b1;
        grant_index = 3'(round_robin + 3'(offset));
      end
    end
  end

  // The slice granted now is left out of the eligibility register.
  assign grant = grant_found & (request_count != 2'd2);

  always_comb begin
    grant_onehot = '0;
    grant_onehot[grant_index] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (grant) begin
      round_robin <= grant_index + 3'd1;
    end
  end

  // per-slice read state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_q <= '0;
    end else begin
      in_credit_q <= in_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        words_left[s] <= '0;
        bursts[s] <= '0;
        credits[s] <= CREDITS;
        error[s] <= 1'b0;
      end else begin
        if (start[s]) begin
          words_left[s] <= start_words;
          word_address[s] <= start_source;
          error[s] <= 1'b0;
        end else if (grant && grant_index == 3'(s)) begin
          words_left[s] <= words_left[s] - 28'(burst_words[s]);
          word_address[s] <= word_address[s] + 36'(burst_words[s]);
        end
        if (start[s]) begin
          final_odd[s] <= 1'b0;
        end else if (grant && grant_index == 3'(s) && words_left[s] == 28'(burst_words[s])) begin
          final_odd[s] <= burst_words[s][0];
        end
        bursts[s] <= bursts[s]
                   + ((grant && grant_index == 3'(s)) ? 2'd1 : 2'd0)
                   - ((beat_accept && head_last && head_slice == 3'(s)) ? 2'd1 : 2'd0);
        if (beat_accept && head_slice == 3'(s) && head_response != 2'd0) begin
          error[s] <= 1'b1;
        end
        credits[s] <= credits[s]
                    - ((grant && grant_index == 3'(s)) ? 5'(burst_words[s]) : 5'd0)
                    + (in_credit_q[s] ? 5'd1 : 5'd0)
                    + ((beat_accept && head_drop && head_slice == 3'(s)) ? 5'(head_words) : 5'd0);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      idle[s] = (credits[s] == CREDITS);
    end
  end

  // request queue, two entries behind the AR register
  assign request_load = ~axi_rd_arvalid | axi_rd_arready;

  always_ff @(posedge clk) begin
    if (grant) begin
      request_entry[request_write_slot] <= {grant_index,
                                            word_address[grant_index][35:1],
                                            2'((burst_words[grant_index] - 4'd1) >> 1)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_slot <= 1'b0;
      request_read_slot <= 1'b0;
      request_count <= '0;
      axi_rd_arvalid <= 1'b0;
    end else begin
      if (grant) begin
        request_write_slot <= ~request_write_slot;
      end
      if (request_load && request_count != 2'd0) begin
        request_read_slot <= ~request_read_slot;
      end
      request_count <= request_count + (grant ? 2'd1 : 2'd0) - ((request_load && request_count != 2'd0) ? 2'd1 : 2'd0);
      if (request_load) begin
        axi_rd_arvalid <= (request_count != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load && request_count != 2'd0) begin
      axi_rd_arid <= request_entry[request_read_slot][39:37];
      ar_address <= request_entry[request_read_slot][36:2];
      ar_length <= request_entry[request_read_slot][1:0];
    end
  end

  // the aligned low address bits and the unused length bits are tied
  assign axi_rd_araddr = {ar_address, 5'd0};
  assign axi_rd_arlen = {6'd0, ar_length};
  assign axi_rd_arsize = 3'd5;
  assign axi_rd_arburst = 2'd1;

  // R input register, two beats deep
  // The registered rready falls while one more beat can still arrive.
  assign beat_take = axi_rd_rvalid & axi_rd_rready;
  assign beat_count_next = beat_count + (beat_take ? 2'd1 : 2'd0) - (beat_accept ? 2'd1 : 2'd0);

  for (genvar slot = 0; slot < 2; slot++) begin : gen_beat
    logic         beat_clk;
    logic [261:0] stored;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(beat_take & (beat_write_slot == 1'(slot))),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= {axi_rd_rid, axi_rd_rresp, axi_rd_rlast, axi_rd_rdata};
    end

    assign beat_entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_slot <= 1'b0;
      beat_read_slot <= 1'b0;
      beat_count <= '0;
      axi_rd_rready <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_write_slot <= ~beat_write_slot;
      end
      if (beat_accept) begin
        beat_read_slot <= ~beat_read_slot;
      end
      beat_count <= beat_count_next;
      axi_rd_rready <= (beat_count_next <= 2'd1);
    end
  end

  assign head_slice = beat_entry[beat_read_slot][261:259];
  assign head_response = beat_entry[beat_read_slot][258:257];
  assign head_last = beat_entry[beat_read_slot][256];
  assign head_data = beat_entry[beat_read_slot][255:0];

  // Only the last burst of a stream can end in a half beat, and it is the only one left when its last beat comes.
  assign head_words = (head_last & (bursts[head_slice] == 2'd1) & (words_left[head_slice] == 28'd0) & final_odd[head_slice]) ? 2'd1 : 2'd2;

  // After a read error the slice gets no more data. The top drops the beats and returns their credits.
  assign head_drop = error[head_slice] | (head_response != 2'd0);
  assign beat_accept = (beat_count != 2'd0) & (head_drop | (staging_count[head_slice] <= 2'd1));

  // staging register per slice, split into two words
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      staging_load[s] = beat_accept & ~head_drop & (head_slice == 3'(s));
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_staging
    logic         staging_clk;
    logic         word_clk;
    logic [255:0] beat;
    logic [127:0] word;

    dcmp_clock_gate u_staging_gate (
      .clk(clk),
      .enable(staging_load[s]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      beat <= head_data;
    end

    dcmp_clock_gate u_word_gate (
      .clk(clk),
      .enable(staging_count[s] != 2'd0),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= staging_high[s] ? beat[255:128] : beat[127:0];
    end

    assign in_data[s] = word;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        staging_count[s] <= '0;
        staging_high[s] <= 1'b0;
        in_valid[s] <= 1'b0;
      end else begin
        in_valid[s] <= (staging_count[s] != 2'd0);
        if (staging_load[s]) begin
          staging_count[s] <= head_words;
          staging_high[s] <= 1'b0;
        end else if (staging_count[s] != 2'd0) begin
          staging_count[s] <= staging_count[s] - 2'd1;
          staging_high[s] <= 1'b1;
        end
      end
    end
  end


endmodule
