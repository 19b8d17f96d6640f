// Scan shift testbench: a random pattern through every chain of one level
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int unsigned CHAINS = `SCAN_CHAINS;
  // A random burst and then constant zeros go in, and each chain is checked from the burst's
  // first bit at its output to some way into the zeros behind it. The zeros keep the netlist
  // quiet while the burst travels, so the simulation spends little time outside the clocks.
  localparam int unsigned BURST = 64;
  localparam int unsigned CHECKS = BURST + 32;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks and the scan pins are driven. In shift every scan flop takes SI and every
  // clock gate is open, so the floating functional inputs never reach a chain.
  `SCAN_DUT u_dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at 100 MHz, as in shift mode
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int unsigned       length [CHAINS];
  logic              invert [CHAINS];
  int unsigned       mismatches [CHAINS];
  int unsigned       checked [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] word;
  string             chain_file;
  int                fd;
  int                fields;
  int                chain;
  int                chain_length;
  int                chain_invert;
  int                seed;
  int unsigned       cycles;
  int unsigned       failed;
  int unsigned       run;
  bit                subset;
  logic              expected;

  initial begin
    failed = 0;
    foreach (length[c]) begin
      length[c] = 0;
      mismatches[c] = 0;
      checked[c] = 0;
    end

    // Each line of the chain file gives: chain, length, inverting (0 or 1).
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    fd = $fopen(chain_file, "r");
    if (fd == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", chain_file);
      $finish;
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %d %d\n", chain, chain_length, chain_invert);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $display("SCAN SHIFT FAIL: bad line in %s", chain_file);
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
    end
    $fclose(fd);

    // With +subset the file lists only this run's chains, and the others are left to a
    // second run over the same netlist.
    subset = $test$plusargs("subset");
    cycles = 0;
    run = 0;
    foreach (length[c]) begin
      if (length[c] == 0 && subset) begin
        continue;
      end
      if (length[c] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %s", c, chain_file);
        $finish;
      end
      cycles = (length[c] + CHECKS > cycles) ? length[c] + CHECKS : cycles;
      run++;
    end
    if (run == 0) begin
      $display("SCAN SHIFT FAIL: no chain in %s", chain_file);
      $finish;
    end

    seed = 32'h5ca7;
    pattern = new[cycles + 1];
    foreach (pattern[k]) begin
      for (int c = 0; c < CHAINS; c++) begin
        word[c] = (k < BURST) ? $random(seed) : 1'b0;
      end
      pattern[k] = word;
    end

    // After edge k the last flop of a chain of length L holds bit k - L, inverted once per
    // stage, since every scan flop outputs QN.
    scan_in = pattern[0];
    for (int unsigned k = 1; k <= cycles; k++) begin
      @(posedge core_clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] != 0 && k >= length[c] && k < length[c] + CHECKS) begin
          word = pattern[k - length[c]];
          expected = word[c] ^ length[c][0] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) begin
              $display("chain %0d: first mismatch after %0d shifts, scan_out %b, expected %b", c, k, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end
      end
      scan_in = pattern[k];
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        continue;
      end
      $display("chain %0d: %0d flops, %0d checks, %0d mismatches", c, length[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] < CHECKS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", run, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, run);
    end
    $finish;
  end

endmodule
