module dcmp_axi_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready,

  input  logic [2:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready,

  output int           violations
);

  int reset_edges = 0;

  bit          ar_waiting = 0;
  logic [55:0] ar_held;
  bit          aw_waiting = 0;
  logic [55:0] aw_held;
  bit          w_waiting = 0;
  logic [576:0] w_held;

  int aw_lengths [$];
  int w_lengths [$];
  int w_beats = 0;

  initial begin
    violations = 0;
  end

  task automatic violation(input string text);
    violations++;
    if (violations <= 20) begin
      $display("ERROR at %0.1f ns: axi %s", $realtime, text);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;

      // registered outputs clear one edge after the reset is asserted
      if (enable && reset_edges >= 3) begin
        if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0)
          violation("valid not low during reset");
        if (rready !== 1'b0 || bready !== 1'b0)
          violation("rready or bready not low during reset");
      end
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      aw_lengths.delete();
      w_lengths.delete();
      w_beats = 0;
    end else begin
      reset_edges = 0;
    end

    if (rst_n && enable) begin

      // control outputs known
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        violation("unknown valid or ready");
      if (arvalid === 1'b1 && $isunknown({arid, araddr, arlen, arsize, arburst}))
        violation("unknown read address phase");
      if (awvalid === 1'b1 && $isunknown({awid, awaddr, awlen, awsize, awburst}))
        violation("unknown write address phase");
      if (wvalid === 1'b1 && $isunknown({wstrb, wlast}))
        violation("unknown write strobe or last");

      // valid held and payload stable until ready
      if (ar_waiting && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_held))
        violation("read address phase changed before arready");
      if (aw_waiting && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== aw_held))
        violation("write address phase changed before awready");
      if (w_waiting && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_held))
        violation("write data changed before wready");
      ar_waiting = arvalid === 1'b1 && arready !== 1'b1;
      ar_held = {arid, araddr, arlen, arsize, arburst};
      aw_waiting = awvalid === 1'b1 && awready !== 1'b1;
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid === 1'b1 && wready !== 1'b1;
      w_held = {wdata, wstrb, wlast};

      // read bursts
      if (arvalid === 1'b1) begin
        if (arlen > 8'd3)
          violation($sformatf("arlen %0d above 3", arlen));
        if (arsize !== 3'd5)
          violation($sformatf("arsize %0d", arsize));
        if (arburst !== 2'd1)
          violation($sformatf("arburst %0d", arburst));
        if (araddr[4:0] !== 5'd0)
          violation($sformatf("araddr %h not 32-byte aligned", araddr));
        if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096)
          violation($sformatf("read burst at %h crosses 4 KB", araddr));
      end

      // write bursts
      if (awvalid === 1'b1) begin
        if (awlen > 8'd1)
          violation($sformatf("awlen %0d above 1", awlen));
        if (awsize !== 3'd6)
          violation($sformatf("awsize %0d", awsize));
        if (awburst !== 2'd1)
          violation($sformatf("awburst %0d", awburst));
        if (awaddr[6:0] !== 7'd0)
          violation($sformatf("awaddr %h not 128-byte aligned", awaddr));
        if (int'(awaddr[11:0]) + 64 * (int'(awlen) + 1) > 4096)
          violation($sformatf("write burst at %h crosses 4 KB", awaddr));
      end

      // wlast on the last beat of each burst, data before or after its address
      if (awvalid === 1'b1 && awready === 1'b1)
        aw_lengths.push_back(int'(awlen) + 1);
      if (wvalid === 1'b1 && wready === 1'b1) begin
        w_beats++;
        if (wlast === 1'b1) begin
          w_lengths.push_back(w_beats);
          w_beats = 0;
        end
      end
      while (aw_lengths.size() > 0 && w_lengths.size() > 0) begin
        int address_length;
        int data_length;
        address_length = aw_lengths.pop_front();
        data_length = w_lengths.pop_front();
        if (address_length != data_length)
          violation($sformatf("write burst of %0d beats ended by wlast after %0d", address_length, data_length));
      end
      if (aw_lengths.size() > 0 && w_beats > aw_lengths[0])
        violation("write burst runs past its awlen without wlast");
    end
  end

endmodule
