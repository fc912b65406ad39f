module dcmp_apb_checker (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq,
  output int          violations
);

  int reset_edges = 0;
  int live_edges = 0;
  bit setup = 0;
  logic [44:0] setup_held;

  initial begin
    violations = 0;
  end

  task automatic violation(input string text);
    violations++;
    if (violations <= 20) begin
      $display("ERROR at %0.1f ns: apb %s", $realtime, text);
    end
  endtask

  always @(posedge pclk) begin
    if (!presetn || !rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // a core reset reaches pclk through a synchronizer and two more flops
    if (enable && reset_edges >= 5 && irq !== 1'b0)
      violation("irq not low during reset");

    if (!presetn) begin
      live_edges = 0;
    end else if (live_edges < 1000) begin
      live_edges++;
    end

    if (!presetn) begin
      setup = 0;
    end else if (enable) begin
      if ($isunknown(irq))
        violation("unknown irq");
      if ($isunknown({psel, penable}))
        violation("unknown psel or penable");

      // two-phase transfers
      if (psel === 1'b1 && penable === 1'b1) begin
        if (!setup)
          violation("access phase without a setup phase");
        else if ({pwrite, paddr, pwdata} !== setup_held)
          violation("transfer changed between setup and access");
        // pready may stay low only while the APB side is still leaving reset
        if (pready !== 1'b1 && live_edges > 4)
          violation("pready low in an access phase");
        if (pready === 1'b1 && $isunknown(pslverr))
          violation("unknown pslverr");
        if (pready === 1'b1 && pwrite === 1'b0 && $isunknown(prdata))
          violation($sformatf("unknown prdata at %h", paddr));
      end
      if (psel === 1'b0 && penable === 1'b1)
        violation("penable without psel");
      if (!(psel === 1'b1 && penable === 1'b1 && pready !== 1'b1)) begin
        setup = psel === 1'b1 && penable === 1'b0;
        setup_held = {pwrite, paddr, pwdata};
      end
    end
  end

endmodule
