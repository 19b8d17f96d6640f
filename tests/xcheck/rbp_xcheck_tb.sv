// Four-state check that no control output is unknown once reset has acted
`timescale 1ns/1ps
module rbp_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [11:0] scan_out;
  logic db_ready;
  logic dr_req_valid;
  logic [95:0] dr_req_data;
  logic dr_rsp_ready;
  logic tr_req_valid;
  logic [127:0] tr_req_data;
  logic tr_cpl_ready;
  logic inv_req_ready;
  logic inv_cpl_valid;
  logic [63:0] inv_cpl_data;
  logic cons_hdr_req_ready;
  logic cons_hdr_rsp_valid;
  logic [127:0] cons_hdr_rsp_data;
  logic cons_pay_req_ready;
  logic cons_pay_rsp_valid;
  logic [127:0] cons_pay_rsp_data;
  logic rr_in_ready;
  logic rr_out_valid;
  logic [31:0] rr_out_data;

  int reset_cycles;
  int run_cycles;
  int cycle = 0;
  int failures = 0;
  logic [31:0] top_controls;
  logic [31:0] partition_controls;

  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  rbp dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (12'h000),
    .scan_out           (scan_out),
    .db_valid           (1'b0),
    .db_data            (32'h0),
    .db_ready           (db_ready),
    .dr_req_valid       (dr_req_valid),
    .dr_req_data        (dr_req_data),
    .dr_req_ready       (1'b1),
    .dr_rsp_valid       (1'b0),
    .dr_rsp_data        (256'h0),
    .dr_rsp_ready       (dr_rsp_ready),
    .tr_req_valid       (tr_req_valid),
    .tr_req_data        (tr_req_data),
    .tr_req_ready       (1'b1),
    .tr_cpl_valid       (1'b0),
    .tr_cpl_data        (128'h0),
    .tr_cpl_ready       (tr_cpl_ready),
    .inv_req_valid      (1'b0),
    .inv_req_data       (128'h0),
    .inv_req_ready      (inv_req_ready),
    .inv_cpl_valid      (inv_cpl_valid),
    .inv_cpl_data       (inv_cpl_data),
    .inv_cpl_ready      (1'b1),
    .cons_hdr_req_valid (1'b0),
    .cons_hdr_req_qid   ('0),
    .cons_hdr_req_ready (cons_hdr_req_ready),
    .cons_hdr_rsp_valid (cons_hdr_rsp_valid),
    .cons_hdr_rsp_data  (cons_hdr_rsp_data),
    .cons_hdr_rsp_ready (1'b1),
    .cons_pay_req_valid (1'b0),
    .cons_pay_req_qid   ('0),
    .cons_pay_req_ready (cons_pay_req_ready),
    .cons_pay_rsp_valid (cons_pay_rsp_valid),
    .cons_pay_rsp_data  (cons_pay_rsp_data),
    .cons_pay_rsp_ready (1'b1),
    .rr_in_valid        (1'b0),
    .rr_in_data         (32'h0),
    .rr_in_ready        (rr_in_ready),
    .rr_out_valid       (rr_out_valid),
    .rr_out_data        (rr_out_data),
    .rr_out_ready       (1'b1)
  );

  // top ports, then the partitions' valid, credit, hold and done pins
  assign top_controls = {db_ready, dr_req_valid, dr_rsp_ready, tr_req_valid, tr_cpl_ready, inv_req_ready,
                         inv_cpl_valid, cons_hdr_req_ready, cons_hdr_rsp_valid, cons_pay_req_ready,
                         cons_pay_rsp_valid, rr_in_ready, rr_out_valid};
  assign partition_controls = {dut.u_xta.refill_credit, dut.u_xta.fill_l0_valid, dut.u_xta.fill_l0_inv,
                               dut.u_xta.fill_l1_valid, dut.u_xta.rr_in_credit, dut.u_xta.rr_out_valid,
                               dut.u_rqs0.refill_valid, dut.u_rqs0.cons_req_hold, dut.u_rqs0.cons_rsp_valid,
                               dut.u_rqs1.refill_valid, dut.u_rqs1.cons_req_hold, dut.u_rqs1.cons_rsp_valid,
                               dut.u_rqs2.refill_valid, dut.u_rqs2.cons_req_hold, dut.u_rqs2.cons_rsp_valid,
                               dut.u_rqs3.refill_valid, dut.u_rqs3.cons_req_hold, dut.u_rqs3.cons_rsp_valid,
                               |dut.u_rqs0.fill_credit, |dut.u_rqs1.fill_credit, |dut.u_rqs2.fill_credit,
                               |dut.u_rqs3.fill_credit, |dut.u_rqs0.inv_done, |dut.u_rqs1.inv_done,
                               |dut.u_rqs2.inv_done, |dut.u_rqs3.inv_done, dut.u_rqs0.rr_out_valid,
                               dut.u_rqs3.rr_out_valid};

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 200;
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge core_clk);
    end else begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #0.25;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (run_cycles) @(posedge core_clk);
    if (failures == 0) $display("XCHECK PASS: no control output unknown after %0d reset cycles", reset_cycles);
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

  // Judged from core cycle 12 on, so that reset has passed the synchronizers
  // and the partitions' pin registers in both domains (three ring cycles).
  always @(posedge core_clk) begin
    cycle++;
    if (cycle >= 12 && ($isunknown(top_controls) || $isunknown(partition_controls))) begin
      failures++;
      if (failures <= 5)
        $display("unknown control output at cycle %0d: top %b partitions %b", cycle, top_controls,
                 partition_controls);
    end
  end

endmodule
