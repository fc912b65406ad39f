module dcmp_scan_flush #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD_NS = 5.0;

  int   length [CHAINS];
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];

  // chain lengths: one line a chain, index and flop count
  task automatic read_lengths();
    string file_name;
    int    file;
    int    chain;
    int    flops;
    foreach (length[index]) length[index] = -1;
    if (!$value$plusargs("scan_lengths=%s", file_name)) $fatal(1, "no +scan_lengths=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "can't read %s", file_name);
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "%s names chain %0d", file_name, chain);
      length[chain] = flops;
    end
    $fclose(file);
    foreach (length[index]) begin
      if (length[index] <= 0) $fatal(1, "%s gives no length for chain %0d", file_name, index);
    end
  endtask

  // The shortest delay, and the inversion, that explain every compared bit.
  function automatic string measured(int chain, int cycles);
    for (int delay = 1; delay <= cycles - 32; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits = 1;
        for (int cycle = delay; cycle < cycles && fits; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[0])) fits = 0;
        end
        if (fits) begin
          return $sformatf("the output follows the input by %0d cycles%s", delay,
                           inverted[0] == delay[0] ? "" : ", with one inversion too many");
        end
      end
    end
    return "no single delay fits the output";
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed_chains;
    int seed;
    logic [31:0] state;

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    read_lengths();
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    cycles = 2 * longest + 8;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // xorshift pattern, a different one on every chain
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles + 1];
      state = 32'h9E37_79B9 * (chain + 1) + seed;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end

    // Each bit goes in while the clock is low and is taken at the next rising
    // edge, so after rising edge k the chain output holds input bit k - length.
    #(4 * HALF_PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle + 1] = scan_out[chain];
    end

    // Every scan flop holds the complement of its scan input, so a chain of
    // odd length returns the pattern inverted.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   mismatches;
      int   unknown;
      int   compared;
      logic expected;
      mismatches = 0;
      unknown = 0;
      compared = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
        compared++;
        if ($isunknown(observed[chain][cycle])) unknown++;
        else if (observed[chain][cycle] !== expected) mismatches++;
      end
      if (mismatches == 0 && unknown == 0) begin
        $display("chain %2d  length %5d  bits compared %5d  pass", chain, length[chain], compared);
      end else begin
        failed_chains++;
        $display("chain %2d  length %5d  bits compared %5d  mismatches %5d  unknown %5d  FAIL (%s)",
                 chain, length[chain], compared, mismatches, unknown, measured(chain, cycles + 1));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
