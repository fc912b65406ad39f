module dcmp_axi_memory #(
  parameter int          WORDS = 65536,
  parameter logic [39:0] BASE = 40'h10_0000_0000,
  parameter int          ALIAS_BITS = 24,
  parameter int          ALIASES = 8,
  parameter int          READ_LATENCY = 40,
  parameter int          WRITE_LATENCY = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         random_mode,

  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [2:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [2:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  output int           violations
);

  localparam int SLOTS = 64;
  localparam int ERRORS = 16;
  localparam logic [1:0] SLVERR = 2'd2;

  logic [127:0] words [WORDS];

  longint cycle = 0;

  // outstanding read bursts
  bit          read_used [SLOTS];
  int          read_queue [$];
  longint      read_due [SLOTS];
  logic [2:0]  read_id [SLOTS];
  logic [39:0] read_address [SLOTS];
  int          read_beats [SLOTS];
  int          read_slot = -1;
  int          read_beat = 0;

  // outstanding write responses
  bit          write_used [SLOTS];
  int          write_queue [$];
  longint      write_due [SLOTS];
  logic [2:0]  write_id [SLOTS];
  logic [1:0]  write_resp [SLOTS];
  int          write_slot = -1;

  // address phases and data bursts waiting for each other
  logic [2:0]  aw_ids [$];
  logic [1:0]  aw_resps [$];
  longint      aw_cycles [$];
  longint      w_cycles [$];

  // injected errors
  logic [39:0] read_error_address [ERRORS];
  bit          read_error_armed [ERRORS];
  int          read_errors = 0;
  logic [39:0] write_error_base [ERRORS];
  logic [39:0] write_error_size [ERRORS];
  bit          write_error_armed [ERRORS];
  int          write_errors = 0;

  initial begin
    violations = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_used[slot] = 0;
      write_used[slot] = 0;
    end
  end

  task automatic load(input string path);
    $readmemh(path, words);
  endtask

  task automatic add_read_error(input logic [39:0] address);
    read_error_address[read_errors] = address;
    read_error_armed[read_errors] = 1;
    read_errors++;
  endtask

  task automatic add_write_error(input logic [39:0] base, input logic [39:0] size);
    write_error_base[write_errors] = base;
    write_error_size[write_errors] = size;
    write_error_armed[write_errors] = 1;
    write_errors++;
  endtask

  function automatic int word_index(input logic [39:0] address);
    logic [39:0] offset;
    offset = address - BASE;
    if (address < BASE || (offset >> ALIAS_BITS) >= ALIASES) begin
      return -1;
    end
    offset = offset & ((40'd1 << ALIAS_BITS) - 1);
    if ((offset >> 4) >= WORDS - 1) begin
      return -1;
    end
    return int'(offset >> 4);
  endfunction

  function automatic bit draw(input int percent);
    return random_mode && ($urandom_range(99) < percent);
  endfunction

  function automatic int free_slot(input bit write);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write ? !write_used[slot] : !read_used[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // Bursts of one ID keep their order. In random mode a burst of another
  // ID may overtake, but beats never interleave within a burst.
  function automatic int next_slot(input int queue [$], input bit write);
    logic [7:0] seen;
    seen = '0;
    foreach (queue[index]) begin
      int slot;
      logic [2:0] id;
      longint due;
      slot = queue[index];
      id = write ? write_id[slot] : read_id[slot];
      due = write ? write_due[slot] : read_due[slot];
      if (!seen[id] && due <= cycle) return slot;
      if (!random_mode) return -1;
      seen[id] = 1'b1;
    end
    return -1;
  endfunction

  function automatic void remove_slot(ref int queue [$], input int slot);
    foreach (queue[index]) begin
      if (queue[index] == slot) begin
        queue.delete(index);
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_used[slot] = 0;
        write_used[slot] = 0;
      end
      read_queue.delete();
      write_queue.delete();
      read_slot = -1;
      write_slot = -1;
      aw_ids.delete();
      aw_resps.delete();
      aw_cycles.delete();
      w_cycles.delete();
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      rlast <= 0;
      bvalid <= 0;
    end else begin

      // read address
      if (arvalid && arready) begin
        int slot;
        slot = free_slot(0);
        read_used[slot] = 1;
        read_queue.push_back(slot);
        read_due[slot] = cycle + READ_LATENCY - 1 + (random_mode ? $urandom_range(60) : 0);
        read_id[slot] = arid;
        read_address[slot] = araddr;
        read_beats[slot] = int'(arlen) + 1;
      end
      arready <= free_slot(0) >= 0 && !draw(30);

      // read data
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == read_beats[read_slot]) begin
          read_used[read_slot] = 0;
          remove_slot(read_queue, read_slot);
          read_slot = -1;
        end
      end
      if (!rvalid || rready) begin
        if (read_slot < 0) begin
          read_slot = next_slot(read_queue, 0);
          read_beat = 0;
        end
        if (read_slot < 0 || draw(20)) begin
          rvalid <= 0;
        end else begin
          logic [39:0] address;
          int index;
          logic [1:0] response;
          address = read_address[read_slot] + 40'(32 * read_beat);
          index = word_index(address);
          response = 2'd0;
          if (index < 0) begin
            $display("ERROR at %0.1f ns: read of unmapped address %h", $realtime, address);
            violations++;
            rdata <= '0;
          end else begin
            rdata <= {words[index + 1], words[index]};
          end
          for (int error = 0; error < read_errors; error++) begin
            if (read_error_armed[error] && read_error_address[error] >= address
                && read_error_address[error] < address + 40'd32) begin
              read_error_armed[error] = 0;
              response = SLVERR;
            end
          end
          rvalid <= 1;
          rid <= read_id[read_slot];
          rresp <= response;
          rlast <= read_beat == read_beats[read_slot] - 1;
        end
      end

      // write address and data, which may come in either order
      if (awvalid && awready) begin
        logic [1:0] response;
        response = 2'd0;
        for (int error = 0; error < write_errors; error++) begin
          if (write_error_armed[error] && awaddr >= write_error_base[error]
              && awaddr < write_error_base[error] + write_error_size[error]) begin
            write_error_armed[error] = 0;
            response = SLVERR;
          end
        end
        aw_ids.push_back(awid);
        aw_resps.push_back(response);
        aw_cycles.push_back(cycle);
      end
      if (wvalid && wready && wlast) begin
        w_cycles.push_back(cycle);
      end
      while (aw_ids.size() > 0 && w_cycles.size() > 0) begin
        int slot;
        longint ready_cycle;
        slot = free_slot(1);
        ready_cycle = aw_cycles[0] > w_cycles[0] ? aw_cycles[0] : w_cycles[0];
        write_used[slot] = 1;
        write_queue.push_back(slot);
        write_due[slot] = ready_cycle + WRITE_LATENCY - 1 + (random_mode ? $urandom_range(60) : 0);
        write_id[slot] = aw_ids.pop_front();
        write_resp[slot] = aw_resps.pop_front();
        void'(aw_cycles.pop_front());
        void'(w_cycles.pop_front());
      end
      awready <= free_slot(1) >= 0 && aw_ids.size() < SLOTS / 2 && !draw(30);
      wready <= w_cycles.size() < SLOTS / 2 && !draw(30);

      // write response
      if (bvalid && bready) begin
        write_used[write_slot] = 0;
        remove_slot(write_queue, write_slot);
        write_slot = -1;
      end
      if (!bvalid || bready) begin
        write_slot = next_slot(write_queue, 1);
        if (write_slot < 0 || draw(20)) begin
          write_slot = -1;
          bvalid <= 0;
        end else begin
          bvalid <= 1;
          bid <= write_id[write_slot];
          bresp <= write_resp[write_slot];
        end
      end
    end
  end

endmodule
