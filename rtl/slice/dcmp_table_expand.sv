module dcmp_table_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [63:0] push_entries,
  output logic        ready,
  output logic        overflow,
  output logic        exact,
  output logic        settled,
  output logic        done,
  output logic [7:0]  write_addr_next,
  output logic        write_enable,
  output logic [63:0] write_data
);

  // frequency sum
  logic [11:0] sum;
  logic [11:0] sum_next;
  logic        entry_large;
  logic        pushed;
  logic [63:0] pushed_entries;

  // The sum of a word is taken a cycle after its push, away from the input
  // buffer's read path. An entry above 512 ends the sum at once, so the sum
  // needs no more than 12 bits.
  always_comb begin
    entry_large = 1'b0;
    sum_next = sum;
    for (int index = 0; index < 4; index++) begin
      if (pushed_entries[16 * index +: 16] > 16'd512) begin
        entry_large = 1'b1;
      end
      sum_next = sum_next + 12'(pushed_entries[16 * index +: 10]);
    end
  end

  assign exact = sum == 12'd512;
  assign settled = !pushed;

  // window of the next entries, the current one first
  logic [15:0] window [8];
  logic [3:0]  filled;
  logic [8:0]  entry;
  logic        fresh;
  logic [9:0]  remain;
  logic [9:0]  cumulative;
  logic        half;
  logic [31:0] pending;
  logic [7:0]  word_addr;

  assign ready = filled <= 4'd4;

  logic        last_entry;
  logic        available;
  logic [9:0]  first_freq;
  logic [9:0]  second_freq;
  logic [9:0]  first_remain;
  logic [1:0]  room;
  logic [1:0]  take_first;
  logic [1:0]  take_second;
  logic        first_done;
  logic        second_done;
  logic [9:0]  cumulative_one;
  logic [9:0]  cumulative_two;
  logic [31:0] first_slot;
  logic [31:0] second_slot;
  logic [31:0] slot_low;
  logic [31:0] slot_high;
  logic [1:0]  placed;
  logic        step;
  logic        write;
  logic [1:0]  retire;
  logic [3:0]  shift;
  logic [3:0]  push_position;

  always_comb begin
    last_entry = entry == 9'd255;
    available = !entry[8] && (filled >= 4'd2 || (filled == 4'd1 && last_entry));
    first_freq = window[0][9:0];
    second_freq = last_entry ? 10'd0 : window[1][9:0];

    first_remain = fresh ? first_freq : remain;
    room = half ? 2'd1 : 2'd2;
    first_done = first_remain <= 10'(room);
    take_first = first_done ? first_remain[1:0] : room;
    take_second = 2'd0;
    second_done = 1'b0;
    if (first_done) begin
      second_done = second_freq <= 10'(room - take_first);
      take_second = second_done ? second_freq[1:0] : room - take_first;
    end
    placed = take_first + take_second;

    // both running sums come from registers alone, the placement only chooses
    cumulative_one = cumulative + first_freq;
    cumulative_two = cumulative_one + second_freq;

    first_slot = {5'd0, cumulative[8:0], first_freq, entry[7:0]};
    second_slot = {5'd0, cumulative_one[8:0], second_freq, 8'(entry + 9'd1)};
    slot_low = take_first != 2'd0 ? first_slot : second_slot;
    slot_high = take_first == 2'd2 ? first_slot : second_slot;

    step = available;
    write = step && (half ? placed == 2'd1 : placed == 2'd2);
    retire = 2'd0;
    if (step && first_done) begin
      retire = second_done ? 2'd2 : 2'd1;
    end
    shift = 4'(retire) > filled ? filled : 4'(retire);
    push_position = filled - shift;
  end

  assign write_addr_next = word_addr;

  always_ff @(posedge clk) begin
    pushed_entries <= push_entries;
  end

  // shift out the retired entries and append a pushed word
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (push && 4'(slot) >= push_position && 4'(slot) < push_position + 4'd4) begin
        window[slot] <= push_entries[16 * (slot - 32'(push_position)) +: 16];
      end else if (slot + 32'(shift) < 8) begin
        window[slot] <= window[slot + 32'(shift)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      filled <= 4'd0;
      pushed <= 1'b0;
      sum <= 12'd0;
      overflow <= 1'b0;
      entry <= 9'd0;
      fresh <= 1'b1;
      remain <= 10'd0;
      cumulative <= 10'd0;
      half <= 1'b0;
      word_addr <= 8'd0;
      write_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      pushed <= push;
      if (pushed) begin
        sum <= sum_next;
        if (entry_large || sum_next > 12'd512) begin
          overflow <= 1'b1;
        end
      end

      filled <= push_position + (push ? 4'd4 : 4'd0);

      if (step) begin
        entry <= entry + 9'(retire);
        if (first_done && second_done) begin
          fresh <= 1'b1;
          cumulative <= cumulative_two;
        end else if (first_done) begin
          fresh <= 1'b0;
          remain <= second_freq - 10'(take_second);
          cumulative <= cumulative_one;
        end else begin
          fresh <= 1'b0;
          remain <= first_remain - 10'(take_first);
        end

        if (write) begin
          half <= 1'b0;
          word_addr <= word_addr + 8'd1;
        end else if (placed == 2'd1) begin
          half <= 1'b1;
          pending <= slot_low;
        end
      end

      write_enable <= write;
      if (write) begin
        write_data <= half ? {slot_low, pending} : {slot_high, slot_low};
      end
      done <= entry[8] && !write_enable;
    end
  end

endmodule
