// Internal view of the review cases, for tests/run_bench.sh only
//
// The testbench itself sees only the engine's ports, so it judges the review
// cases by what the ports allow it to infer. This probe is bound into the
// testbench by the project's own script and reads XTA's FIFOs, lanes and
// lookup pipeline, to confirm that the cases reached the state they aim for.
// It prints PROBE lines and fails the run when a case missed its state.
module rbp_tb_probe;

  // cuts of the in-use invalidation case
  int cuts = 0;
  int cuts_full = 0;
  int cut_cycles = 0;
  int cut_longest = 0;
  bit in_cut = 0;
  int broadcasts = 0;
  int broadcasts_early = 0;

  // core resets of the in-flight reset case
  int resets = 0;
  int resets_hit = 0;
  bit lanes_before = 0;

  function automatic int fifo_count(int s);
    case (s)
      0: return int'(rbp_tb.dut.u_xta.u_fill_bus.g_fifo[0].count);
      1: return int'(rbp_tb.dut.u_xta.u_fill_bus.g_fifo[1].count);
      2: return int'(rbp_tb.dut.u_xta.u_fill_bus.g_fifo[2].count);
      default: return int'(rbp_tb.dut.u_xta.u_fill_bus.g_fifo[3].count);
    endcase
  endfunction

  function automatic string fifo_counts();
    return $sformatf("%0d %0d %0d %0d", fifo_count(0), fifo_count(1), fifo_count(2), fifo_count(3));
  endfunction

  always @(posedge rbp_tb.core_clk) begin
    bit full;
    bit waiting;
    bit lanes;
    int unretired;

    if (rbp_tb.probe_case == "inuse" && rbp_tb.dut.u_xta.cut_start) begin
      full = 0;
      for (int s = 0; s < 4; s++) if (fifo_count(s) == 2) full = 1;
      cuts++;
      if (full) cuts_full++;
      $display("PROBE cut at cycle %0d: slice FIFOs %s, %0d descriptors unretired", rbp_ref_pkg::model.cycle,
               fifo_counts(), rbp_tb.dut.u_xta.unretired);
      in_cut = 1;
      cut_cycles = 0;
    end else if (in_cut) begin
      cut_cycles++;
      if (!rbp_tb.dut.u_xta.cut) begin
        in_cut = 0;
        if (cut_cycles > cut_longest) cut_longest = cut_cycles;
      end
    end

    // a broadcast with an entry or a descriptor still ahead of the lanes
    if (rbp_tb.probe_case == "inuse" && rbp_tb.dut.u_xta.fill_l0_valid && rbp_tb.dut.u_xta.fill_l0_inv) begin
      broadcasts++;
      if (rbp_tb.dut.u_xta.unretired != 0 || fifo_count(0) + fifo_count(1) + fifo_count(2) + fifo_count(3) != 0) begin
        broadcasts_early++;
        $display("PROBE broadcast at cycle %0d with slice FIFOs %s and %0d descriptors unretired",
                 rbp_ref_pkg::model.cycle, fifo_counts(), rbp_tb.dut.u_xta.unretired);
      end
    end

    // Last cycle before the fill units see the core reset. The lanes count
    // in that cycle or the one before, when the pin reset is already on its
    // way and the slices may be cleared first.
    lanes = rbp_tb.dut.u_xta.fill_l0_valid && !rbp_tb.dut.u_xta.fill_l0_inv && rbp_tb.dut.u_xta.fill_l1_valid;
    if (rbp_tb.probe_case == "reset" && !rbp_tb.dut.u_xta.core_rst_n && rbp_tb.dut.u_xta.fill_reset_n) begin
      waiting = 0;
      for (int s = 0; s < 4; s++) if (fifo_count(s) != 0) waiting = 1;
      unretired = int'(rbp_tb.dut.u_xta.unretired);
      lanes = lanes || lanes_before;
      resets++;
      if (waiting && unretired != 0 && lanes) resets_hit++;
      $display("PROBE core reset at cycle %0d: slice FIFOs %s, %0d descriptors unretired, both lanes busy %b",
               rbp_ref_pkg::model.cycle, fifo_counts(), unretired, lanes);
    end
    lanes_before = rbp_tb.dut.u_xta.fill_l0_valid && !rbp_tb.dut.u_xta.fill_l0_inv && rbp_tb.dut.u_xta.fill_l1_valid;
  end

  final begin
    if (cuts > 0)
      $display("PROBE inuse: %0d cuts, %0d with a slice FIFO full, longest %0d cycles, %0d broadcasts with entries still ahead of the lanes",
               cuts, cuts_full, cut_longest, broadcasts_early);
    if (broadcasts_early > 0)
      $display("BENCH FAIL: probe expected empty FIFOs and no unretired descriptor at every broadcast, saw %0d of %0d without",
               broadcasts_early, broadcasts);
    if (cuts > 0 && cuts_full != cuts)
      $display("BENCH FAIL: probe expected every cut to start with a slice FIFO full, saw %0d of %0d", cuts_full, cuts);
    if (resets > 0)
      $display("PROBE reset: %0d core resets, %0d with a FIFO entry waiting, descriptors unretired and both lanes busy",
               resets, resets_hit);
    if (resets > 0 && resets_hit == 0)
      $display("BENCH FAIL: probe expected a core reset with a FIFO entry waiting, descriptors unretired and both lanes busy, saw none of %0d",
               resets);
  end

endmodule

bind rbp_tb rbp_tb_probe u_probe ();
