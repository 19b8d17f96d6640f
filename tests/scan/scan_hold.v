// Partition clocks held low in a split run of the top
module scan_hold;

  initial begin
    if ($test$plusargs("hold_rqs")) begin
      force scan_shift_tb.u_dut.u_rqs0.core_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs0.ring_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs1.core_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs1.ring_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs2.core_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs2.ring_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs3.core_clk = 1'b0;
      force scan_shift_tb.u_dut.u_rqs3.ring_clk = 1'b0;
    end
    if ($test$plusargs("hold_xta")) begin
      force scan_shift_tb.u_dut.u_xta.core_clk = 1'b0;
      force scan_shift_tb.u_dut.u_xta.ring_clk = 1'b0;
    end
  end

endmodule
