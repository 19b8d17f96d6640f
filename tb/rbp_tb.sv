// RBP engine top-level testbench
module rbp_tb #(
  parameter int unsigned QUEUES_PER_SLICE = 64
);
  import rbp_pkg::*;
  import rbp_ref_pkg::*;

  localparam int QID_WIDTH = $clog2(4 * QUEUES_PER_SLICE);
  localparam int QUEUES = 4 * QUEUES_PER_SLICE;
  localparam int DEPTH = 1024 / QUEUES_PER_SLICE;
  localparam int THRESHOLD = DEPTH - 3;
  localparam int CHANNEL_HEADER = 0;
  localparam int CHANNEL_PAYLOAD = 1;
  localparam int MODE_IDLE = 0;
  localparam int MODE_ROUND_ROBIN = 1;
  localparam int MODE_RANDOM = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.0;
  real ring_period_ns = 4.012;

  // engine ports
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         db_valid;
  logic [31:0]  db_data;
  logic         db_ready;
  logic         dr_req_valid;
  logic [95:0]  dr_req_data;
  logic         dr_req_ready;
  logic         dr_rsp_valid;
  logic [255:0] dr_rsp_data;
  logic         dr_rsp_ready;
  logic         tr_req_valid;
  logic [127:0] tr_req_data;
  logic         tr_req_ready;
  logic         tr_cpl_valid;
  logic [127:0] tr_cpl_data;
  logic         tr_cpl_ready;
  logic         inv_req_valid;
  logic [127:0] inv_req_data;
  logic         inv_req_ready;
  logic         inv_cpl_valid;
  logic [63:0]  inv_cpl_data;
  logic         inv_cpl_ready;
  logic                 cons_hdr_req_valid;
  logic [QID_WIDTH-1:0] cons_hdr_req_qid;
  logic                 cons_hdr_req_ready;
  logic                 cons_hdr_rsp_valid;
  logic [127:0]         cons_hdr_rsp_data;
  logic                 cons_hdr_rsp_ready;
  logic                 cons_pay_req_valid;
  logic [QID_WIDTH-1:0] cons_pay_req_qid;
  logic                 cons_pay_req_ready;
  logic                 cons_pay_rsp_valid;
  logic [127:0]         cons_pay_rsp_data;
  logic                 cons_pay_rsp_ready;
  logic         rr_in_valid;
  logic [31:0]  rr_in_data;
  logic         rr_in_ready;
  logic         rr_out_valid;
  logic [31:0]  rr_out_data;
  logic         rr_out_ready;

  // The engine stands at its default size; the Q = 32 run of tests/run_bench.sh
  // elaborates a copy of this file with the size passed down.
  rbp dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .db_valid           (db_valid),
    .db_data            (db_data),
    .db_ready           (db_ready),
    .dr_req_valid       (dr_req_valid),
    .dr_req_data        (dr_req_data),
    .dr_req_ready       (dr_req_ready),
    .dr_rsp_valid       (dr_rsp_valid),
    .dr_rsp_data        (dr_rsp_data),
    .dr_rsp_ready       (dr_rsp_ready),
    .tr_req_valid       (tr_req_valid),
    .tr_req_data        (tr_req_data),
    .tr_req_ready       (tr_req_ready),
    .tr_cpl_valid       (tr_cpl_valid),
    .tr_cpl_data        (tr_cpl_data),
    .tr_cpl_ready       (tr_cpl_ready),
    .inv_req_valid      (inv_req_valid),
    .inv_req_data       (inv_req_data),
    .inv_req_ready      (inv_req_ready),
    .inv_cpl_valid      (inv_cpl_valid),
    .inv_cpl_data       (inv_cpl_data),
    .inv_cpl_ready      (inv_cpl_ready),
    .cons_hdr_req_valid (cons_hdr_req_valid),
    .cons_hdr_req_qid   (cons_hdr_req_qid),
    .cons_hdr_req_ready (cons_hdr_req_ready),
    .cons_hdr_rsp_valid (cons_hdr_rsp_valid),
    .cons_hdr_rsp_data  (cons_hdr_rsp_data),
    .cons_hdr_rsp_ready (cons_hdr_rsp_ready),
    .cons_pay_req_valid (cons_pay_req_valid),
    .cons_pay_req_qid   (cons_pay_req_qid),
    .cons_pay_req_ready (cons_pay_req_ready),
    .cons_pay_rsp_valid (cons_pay_rsp_valid),
    .cons_pay_rsp_data  (cons_pay_rsp_data),
    .cons_pay_rsp_ready (cons_pay_rsp_ready),
    .rr_in_valid        (rr_in_valid),
    .rr_in_data         (rr_in_data),
    .rr_in_ready        (rr_in_ready),
    .rr_out_valid       (rr_out_valid),
    .rr_out_data        (rr_out_data),
    .rr_out_ready       (rr_out_ready)
  );

  rbp_tb_host u_host (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dr_req_valid  (dr_req_valid),
    .dr_req_data   (dr_req_data),
    .dr_req_ready  (dr_req_ready),
    .dr_rsp_valid  (dr_rsp_valid),
    .dr_rsp_data   (dr_rsp_data),
    .dr_rsp_ready  (dr_rsp_ready),
    .tr_req_valid  (tr_req_valid),
    .tr_req_data   (tr_req_data),
    .tr_req_ready  (tr_req_ready),
    .tr_cpl_valid  (tr_cpl_valid),
    .tr_cpl_data   (tr_cpl_data),
    .tr_cpl_ready  (tr_cpl_ready),
    .inv_req_valid (inv_req_valid),
    .inv_req_data  (inv_req_data),
    .inv_req_ready (inv_req_ready),
    .inv_cpl_valid (inv_cpl_valid),
    .inv_cpl_data  (inv_cpl_data),
    .inv_cpl_ready (inv_cpl_ready)
  );

  rbp_tb_consume #(
    .CHANNEL   (CHANNEL_HEADER),
    .QID_WIDTH (QID_WIDTH)
  ) u_header (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .req_valid (cons_hdr_req_valid),
    .req_qid   (cons_hdr_req_qid),
    .req_ready (cons_hdr_req_ready),
    .rsp_valid (cons_hdr_rsp_valid),
    .rsp_data  (cons_hdr_rsp_data),
    .rsp_ready (cons_hdr_rsp_ready)
  );

  rbp_tb_consume #(
    .CHANNEL   (CHANNEL_PAYLOAD),
    .QID_WIDTH (QID_WIDTH)
  ) u_payload (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .req_valid (cons_pay_req_valid),
    .req_qid   (cons_pay_req_qid),
    .req_ready (cons_pay_req_ready),
    .rsp_valid (cons_pay_rsp_valid),
    .rsp_data  (cons_pay_rsp_data),
    .rsp_ready (cons_pay_rsp_ready)
  );

  rbp_tb_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .rr_in_valid  (rr_in_valid),
    .rr_in_data   (rr_in_data),
    .rr_in_ready  (rr_in_ready),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .rr_out_ready (rr_out_ready)
  );

  // run control
  string test_name;
  longint max_cycles = 200000;
  bit finished = 0;
  int core_reset_edges = 0;
  int core_release_edges = 1000;
  int ring_reset_edges = 0;
  bit powered = 0;
  bit core_ports_up = 0;
  bit auto_post = 0;
  int auto_list[$];
  int auto_position = 0;
  int auto_window = 48;
  int sustained_queues[$];
  int burst_queues[$];
  longint sustained_tr_start;
  longint sustained_descriptors;

  // clocks: the ring period is 0.3% off 4 core periods so that the phases drift
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    ring_period_ns = 4.012 * period_ns;
    forever #(period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    #(0.37ns);
    forever #(ring_period_ns * 0.5ns) ring_clk = ~ring_clk;
  end

  always @(negedge core_clk) model.cycle++;

  // doorbells
  doorbell_t db_front;
  initial begin
    db_valid = 1'b0;
    db_data = '0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && !model.core_in_reset && db_valid && db_ready) begin
      db_front = model.db_queue.pop_front();
      model.doorbell_accepted(db_front.queue, db_front.tail);
    end
    if (!(db_valid && !db_ready)) begin
      if (model.db_queue.size() > 0 && model.chance(model.db_pct)) begin
        db_valid <= 1'b1;
        db_data <= {8'h00, model.db_queue[0].tail, 8'(model.db_queue[0].queue)};
      end else begin
        db_valid <= 1'b0;
      end
    end
  end

  // software keeps the listed queues posted ahead in groups of four
  always @(posedge core_clk) begin
    int q;
    if (auto_post && auto_list.size() > 0 && !model.core_in_reset) begin
      if (auto_position >= auto_list.size()) auto_position = 0;
      q = auto_list[auto_position];
      auto_position++;
      if (model.q_enabled[q] && int'(16'(model.q_sw_tail[q] - model.q_next[q])) <= auto_window - 4 &&
          model.room(q) >= 4 && model.db_queue.size() < 16)
        model.post(q, 4);
    end
  end

  // reset rules at the ports
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) core_release_edges++;
    end
    if (powered && ((!core_rst_n && core_reset_edges >= 2) || (core_rst_n && core_release_edges <= 64))) begin
      if (db_ready !== 1'b0 || dr_rsp_ready !== 1'b0 || tr_cpl_ready !== 1'b0 || inv_req_ready !== 1'b0 ||
          cons_hdr_req_ready !== 1'b0 || cons_pay_req_ready !== 1'b0)
        model.error($sformatf("reset: a core-domain ready is not 0 %0d cycles %s core reset",
                              core_rst_n ? core_release_edges : core_reset_edges,
                              core_rst_n ? "after" : "into"));
    end
    // outside reset db_ready is never 0 once the ports are up
    if (!core_rst_n) core_ports_up = 0;
    else if (db_ready === 1'b1) core_ports_up = 1;
    else if (core_ports_up) model.error("doorbell: db_ready fell outside reset");
    if (powered && !core_rst_n && core_reset_edges >= 2) begin
      if (dr_req_valid !== 1'b0 || tr_req_valid !== 1'b0 || inv_cpl_valid !== 1'b0 ||
          cons_hdr_rsp_valid !== 1'b0 || cons_pay_rsp_valid !== 1'b0)
        model.error("reset: a core-domain valid is not 0 during core reset");
    end
    if (core_rst_n && !model.core_in_reset && powered) begin
      if ($isunknown({db_ready, dr_req_valid, dr_rsp_ready, tr_req_valid, tr_cpl_ready, inv_req_ready,
                      inv_cpl_valid, cons_hdr_req_ready, cons_hdr_rsp_valid, cons_pay_req_ready,
                      cons_pay_rsp_valid}))
        model.error("control output unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges++;
    else ring_reset_edges = 0;
    if (powered && !ring_rst_n && ring_reset_edges >= 2 && rr_in_ready !== 1'b0)
      model.error("reset: rr_in_ready is not 0 during ring reset");
  end

  // watchdog
  always @(posedge core_clk) begin
    if (!finished && model.cycle > max_cycles) begin
      model.error($sformatf("watchdog: run %s exceeded %0d cycles", test_name, max_cycles));
      model.dump_queues();
      finish_run();
    end
    if (!finished && (model.error_kinds.size() > 12 || model.errors > 5000)) begin
      model.info("too many errors, stopping");
      finish_run();
    end
  end

  task automatic finish_run();
    finished = 1;
    $display("INFO port readies: db %b dr_req %b/%b dr_rsp %b/%b tr_req %b/%b tr_cpl %b/%b inv_req %b/%b inv_cpl %b/%b",
             db_ready, dr_req_valid, dr_req_ready, dr_rsp_valid, dr_rsp_ready, tr_req_valid, tr_req_ready,
             tr_cpl_valid, tr_cpl_ready, inv_req_valid, inv_req_ready, inv_cpl_valid, inv_cpl_ready);
    $display("FIGURE cycles %0d", model.cycle);
    $display("INFO records %0d ok %0d empty %0d revoked %0d fault %0d disabled %0d",
             model.records_total, model.status_count[0], model.status_count[1],
             model.status_count[2], model.status_count[3], model.status_count[4]);
    $display("INFO invalidations %0d completed %0d, translations %0d, descriptor reads %0d, peak tags %0d",
             model.invs.size(), model.inv_completed, model.tr_requests, model.dr_requests, model.tags_peak);
    foreach (model.error_kinds[kind]) $display("INFO %0d x %s", model.error_kinds[kind], kind);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
    $finish;
  endtask

  task automatic fail_now(string why);
    model.error(why);
    model.dump_queues();
    finish_run();
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(0.25ns);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    model.core_in_reset = 1;
    model.core_reset();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(0.25ns);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    model.core_in_reset = 0;
  endtask

  task automatic wait_core_ready(int timeout = 2000);
    int t;
    t = 0;
    while (db_ready !== 1'b1) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now("core ports never became ready after reset");
    end
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    @(posedge ring_clk);
    #(0.5ns);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(0.5ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model.core_in_reset = 1;
    cycles(2);
    powered = 1;
    model.core_reset();
    cycles(24);
    @(posedge ring_clk);
    #(0.5ns);
    ring_rst_n = 1'b1;
    core_reset_release();
    wait_core_ready();
    while (rr_in_ready !== 1'b1) @(posedge core_clk);
  endtask

  // register ring access
  task automatic ring_wait(int id, int timeout = 40000);
    int t;
    t = 0;
    while (!model.ring_results.exists(id)) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now($sformatf("ring: request %0d got no response", id));
    end
  endtask

  task automatic ring_wait_idle(int timeout = 200000);
    int t;
    t = 0;
    while (!model.ring_idle()) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now("ring: requests never drained");
    end
  endtask

  task automatic reg_read(int hop, logic [11:0] addr, output logic [31:0] data, output int status);
    int id;
    id = model.ring_request(0, hop, addr, '0, 0, '0, '0, -1);
    ring_wait(id);
    data = model.ring_results[id].data;
    status = model.ring_results[id].status;
  endtask

  function automatic void reg_write(int hop, logic [11:0] addr, logic [31:0] data);
    void'(model.ring_write(hop, addr, data));
  endfunction

  function automatic void reg_expect(int hop, logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    void'(model.ring_read_expect(hop, addr, value, mask));
  endfunction

  function automatic logic [11:0] queue_reg(int q, int offset);
    return REG_QUEUE_BASE + 12'(4 * model.local_of(q) + offset);
  endfunction

  function automatic int slice_hop(int q);
    return HOP_SLICE + model.slice_of(q);
  endfunction

  // engine set-up
  function automatic void setup_slices(int threshold, bit refill_enable);
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
    for (int s = 0; s < 4; s++)
      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, refill_enable, 2'b00, 6'(threshold)});
  endfunction

  function automatic void write_context(int q);
    logic [63:0] context_word;
    context_word = '0;
    context_word[CTX_BASE_LSB +: CTX_BASE_WIDTH] = model.q_base[q][63:12];
    context_word[CTX_LOG2_LSB +: 4] = 4'(model.q_log2[q]);
    reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), context_word[31:0]);
    reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), context_word[63:32]);
  endfunction

  function automatic logic [31:0] qcfg_value(int q, bit enable);
    return {enable, 10'h000, model.q_pasid_valid[q], model.q_pasid[q]};
  endfunction

  // Queues come up disabled, get their context and start index, then are enabled.
  task automatic configure_queues(int list[$], int log2_size, int start_kind, bit keep_pasid = 0);
    logic [15:0] start;
    logic [19:0] pasid;
    foreach (list[i]) begin
      int q;
      q = list[i];
      pasid = 20'($urandom) & 20'hFFFFE;
      if (i % 2 == 1) pasid = model.q_pasid[list[i-1]];
      if (keep_pasid) pasid = model.q_pasid[q];
      model.configure_queue(q, pasid, (q % 11) != 7, log2_size);
      model.q_changing[q] = 1;
      model.q_enabled[q] = 0;
      case (start_kind)
        0: start = 16'($urandom) & 16'hFFFC;
        1: start = 16'($urandom);
        default: start = 16'hFFF0 + 16'(4 * (i % 4));
      endcase
      model.start_queue(q, start);
      write_context(q);
      reg_write(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 0));
      reg_write(slice_hop(q), queue_reg(q, 1), {16'h0000, start});
      reg_write(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 1));
    end
    ring_wait_idle();
    foreach (list[i]) begin
      model.q_changing[list[i]] = 0;
      model.q_enabled[list[i]] = 1;
    end
  endtask

  // traffic helpers
  function automatic void consume_from(int chan, int list[$], int mode, int pct, longint budget);
    model.cons_list[chan] = list;
    model.cons_list_pos[chan] = 0;
    model.cons_mode[chan] = mode;
    model.cons_pct[chan] = pct;
    model.cons_budget[chan] = budget;
  endfunction

  function automatic void consume_stop();
    model.cons_mode[0] = MODE_IDLE;
    model.cons_mode[1] = MODE_IDLE;
  endfunction

  function automatic bit consumes_answered();
    return model.cons_accepted[0] == model.cons_answered[0] &&
           model.cons_accepted[1] == model.cons_answered[1] &&
           model.cons_script[0].size() == 0 && model.cons_script[1].size() == 0 &&
           !cons_hdr_req_valid && !cons_pay_req_valid;
  endfunction

  // Quiet: nothing outstanding at the host and no transfer for a while, so the
  // rings hold everything they will fetch.
  task automatic wait_quiet(int timeout = 50000, int settle = 120);
    int t;
    t = 0;
    while (!(model.host_idle() && consumes_answered() && model.ring_idle() && !db_valid &&
             model.cycle - model.last_activity > settle)) begin
      @(posedge core_clk);
      t++;
      if (t > timeout)
        fail_now($sformatf("quiet: engine still busy after %0d cycles (dr %0d tr %0d inv %0d db %0d)",
                           timeout, model.dr_pending.size(), model.tr_pending.size(),
                           model.inv_pending(), model.db_queue.size()));
    end
  endtask

  task automatic wait_consumes(int timeout = 20000);
    int t;
    t = 0;
    while (!consumes_answered()) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now("consume: responses missing");
    end
  endtask

  task automatic wait_invalidations(int timeout = 40000);
    int t;
    t = 0;
    while (model.inv_pending() > 0) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now($sformatf("invalidation: %0d never completed", model.inv_pending()));
    end
  endtask

  task automatic wait_accepted(int index, int timeout = 5000);
    int t;
    t = 0;
    while (model.invs[index].t_accept < 0) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now($sformatf("invalidation %0d never accepted", index));
    end
  endtask

  function automatic bit all_delivered(int list[$]);
    foreach (list[i]) if (model.q_next[list[i]] != model.q_tail[list[i]] ||
                          model.q_sw_tail[list[i]] != model.q_tail[list[i]]) return 0;
    return 1;
  endfunction

  // consume until every posted buffer of the listed queues has been delivered
  task automatic consume_all(int list[$], int timeout = 60000);
    int t;
    t = 0;
    consume_from(CHANNEL_HEADER, list, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 60, -1);
    while (!all_delivered(list)) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now("consume: posted buffers were never delivered");
    end
    consume_stop();
    wait_consumes();
  endtask

  // register audit of idle queues and partitions
  task automatic audit(int list[$]);
    int avail;
    foreach (list[i]) begin
      int q;
      q = list[i];
      if (!model.q_enabled[q]) continue;
      avail = int'(16'(model.q_tail[q] - model.q_next[q]));
      reg_expect(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 1), 32'h801F_FFFF);
      reg_expect(slice_hop(q), queue_reg(q, 1), {16'h0, model.q_next[q]}, 32'hFFFF_FFFF);
      reg_expect(slice_hop(q), queue_reg(q, 2), {16'h0, model.q_tail[q]}, 32'hFFFF_FFFF);
      if (avail < THRESHOLD)
        void'(model.ring_read_range(slice_hop(q), queue_reg(q, 3), 32'(avail), 32'(avail)));
      else
        void'(model.ring_read_range(slice_hop(q), queue_reg(q, 3), 32'(THRESHOLD),
                                    32'(avail < DEPTH ? avail : DEPTH)));
    end
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'h0, 32'h0001_FFFF);
    for (int s = 0; s < 4; s++) reg_expect(HOP_SLICE + s, REG_SLICE_STATUS, 32'h0, 32'h0000_01FF);
    reg_expect(HOP_TOP, REG_RBP_STATUS, 32'h0, 32'h0000_01FF);
    reg_expect(HOP_TOP, REG_RBP_ID, RBP_ID_VALUE, 32'hFFFF_FFFF);
    ring_wait_idle();
  endtask

  task automatic drain_and_audit(int list[$]);
    auto_post = 0;
    consume_stop();
    wait_consumes();
    wait_invalidations();
    consume_all(list);
    wait_quiet();
    audit(list);
  endtask

  function automatic void queue_range(ref int list[$], input int first_local, input int count_per_slice);
    list.delete();
    for (int lq = first_local; lq < first_local + count_per_slice; lq++)
      for (int s = 0; s < 4; s++) list.push_back(model.queue_of(s, lq));
  endfunction

  function automatic int issue_inv_for(int q, logic [35:0] page, bit size_bit);
    return model.inv_issue(model.q_pasid_valid[q], model.q_pasid[q], page, size_bit, $urandom_range(3) == 0);
  endfunction

  function automatic logic [35:0] page_of(int q, logic [15:0] index);
    return model.q_posted[q][int'(index)][47:12];
  endfunction

  function automatic logic [35:0] hot_page(int q);
    if (model.q_hot[q].size() == 0) return model.fresh_page();
    return model.q_hot[q][$urandom_range(model.q_hot[q].size() - 1)];
  endfunction

  // Workload: sustained refill with misses and invalidations, a burst from full
  // rings, and consume latency without bank conflict.
  task automatic test_workload();
    int header_list[$];
    int payload_list[$];
    int latency_list[$];
    int all[$];
    int q;
    int inv;
    longint warm;
    longint tr_start;
    longint ok_start;
    longint lat_start;
    longint cpl_start;
    real start_ns;
    real end_ns;
    real sustained;
    real burst;
    max_cycles = 60000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(sustained_queues, 0, 8);
    queue_range(burst_queues, 8, 4);
    configure_queues(sustained_queues, 7, 0);
    configure_queues(burst_queues, 7, 0);
    model.info("queues configured");
    all = sustained_queues;
    foreach (burst_queues[i]) all.push_back(burst_queues[i]);

    // two 2 KB buffers a page, one page in ten new
    model.buffers_per_page = 2;
    model.new_page_permille = 100;
    model.hot_pages = 4;
    model.dr_lat_min = 60;
    model.dr_lat_max = 100;
    model.tr_lat_min = 150;
    model.tr_lat_max = 250;
    foreach (all[i]) model.post(all[i], DEPTH);
    wait_quiet();

    // sustained phase, measured once the initial ring contents are used up
    auto_list = sustained_queues;
    auto_window = 48;
    auto_post = 1;
    header_list = sustained_queues;
    payload_list.delete();
    for (int i = 0; i < sustained_queues.size(); i++)
      payload_list.push_back(sustained_queues[(i + 2) % sustained_queues.size()]);
    consume_from(CHANNEL_HEADER, header_list, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, payload_list, MODE_ROUND_ROBIN, 100, -1);
    warm = model.ok_total + longint'(2 * sustained_queues.size() * DEPTH);
    while (model.ok_total < warm) begin
      @(posedge core_clk);
      if (model.cycle > max_cycles - 1000) fail_now("workload: warm-up never finished");
    end
    model.meas_ok = 0;
    model.meas_on = 1;
    tr_start = model.tr_requests;
    ok_start = model.ok_total;
    lat_start = model.tr_lat_sum;
    cpl_start = model.tr_completions;
    start_ns = $realtime / 1ns;
    cycles(300);
    q = sustained_queues[5];
    inv = issue_inv_for(q, hot_page(q), 0);
    cycles(800);
    q = sustained_queues[9];
    inv = issue_inv_for(q, (hot_page(q) & ~36'hF) | 36'h7, 1);
    cycles(900);
    model.meas_on = 0;
    end_ns = $realtime / 1ns;
    sustained = real'(model.meas_ok) / real'(model.meas_last - model.meas_first + 1);
    $display("FIGURE sustained_buffers_per_cycle %0.3f", sustained);
    $display("FIGURE sustained_miss_share %0.3f",
             real'(model.tr_requests - tr_start) / real'(model.ok_total - ok_start));
    $display("FIGURE sustained_translation_latency_cycles %0.1f",
             real'(model.tr_lat_sum - lat_start) / real'(model.tr_completions - cpl_start));
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", end_ns);
    consume_stop();
    auto_post = 0;
    wait_consumes();
    wait_invalidations();
    wait_quiet();

    // burst from full rings, the two channels on different slices
    header_list.delete();
    payload_list.delete();
    foreach (burst_queues[i]) begin
      if (model.slice_of(burst_queues[i]) < 2) header_list.push_back(burst_queues[i]);
      else payload_list.push_back(burst_queues[i]);
    end
    model.latency_strict = 1;
    model.meas_ok = 0;
    model.meas_on = 1;
    consume_from(CHANNEL_HEADER, header_list, MODE_ROUND_ROBIN, 100, header_list.size() * DEPTH);
    consume_from(CHANNEL_PAYLOAD, payload_list, MODE_ROUND_ROBIN, 100, payload_list.size() * DEPTH);
    while (model.cons_budget[0] != 0 || model.cons_budget[1] != 0) @(posedge core_clk);
    wait_consumes();
    model.meas_on = 0;
    burst = real'(model.meas_ok) / real'(model.meas_last - model.meas_first + 1);
    $display("FIGURE burst_buffers_per_cycle %0.3f", burst);

    // latency: empty and disabled queues, the channels meeting at one slice
    latency_list = burst_queues;
    for (int s = 0; s < 4; s++) latency_list.push_back(model.queue_of(s, 20));
    consume_from(CHANNEL_HEADER, latency_list, MODE_RANDOM, 80, 400);
    consume_from(CHANNEL_PAYLOAD, latency_list, MODE_RANDOM, 80, 400);
    while (model.cons_budget[0] != 0 || model.cons_budget[1] != 0) @(posedge core_clk);
    wait_consumes();
    model.latency_strict = 0;
    $display("FIGURE consume_latency_cycles %0d", model.latency_max_strict);
    drain_and_audit(all);
  endtask

  // Core reset in mid-traffic, with descriptor reads, translations and an
  // invalidation outstanding; accesses wait at every port for the first cycle
  // after it ends.
  task automatic test_reset_core();
    int list[$];
    int inv;
    int inv_after;
    int id;
    int status;
    logic [31:0] data;
    logic [35:0] saved_pages[int][$];
    key_t key;
    int missing;
    max_cycles = 40000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 2);
    configure_queues(list, 6, 1);
    model.buffers_per_page = 2;
    model.new_page_permille = 400;
    model.dr_lat_min = 40;
    model.dr_lat_max = 80;
    model.tr_lat_min = 300;
    model.tr_lat_max = 400;
    foreach (list[i]) model.post(list[i], 8);
    consume_from(CHANNEL_HEADER, list, MODE_RANDOM, 50, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 50, -1);
    while (!(model.dr_pending.size() > 0 && model.tr_pending.size() >= 4)) begin
      @(posedge core_clk);
      if (model.cycle > max_cycles / 2) fail_now("reset_core: traffic never built up");
      if (model.dr_pending.size() == 0 && model.db_queue.size() == 0) begin
        foreach (list[i]) if (model.room(list[i]) >= 4) model.post(list[i], 4);
      end
    end
    inv = issue_inv_for(list[0], hot_page(list[0]), 0);
    wait_accepted(inv);
    cycles(12);
    foreach (list[i]) saved_pages[list[i]] = model.q_hot[list[i]];
    model.info($sformatf("core reset with %0d descriptor reads and %0d translations outstanding",
                         model.dr_pending.size(), model.tr_pending.size()));

    consume_stop();
    core_reset_assert();
    if (!model.invs[inv].dropped) model.info("reset_core: the invalidation had completed before the reset");
    cycles(40);
    // ring accesses to core registers complete at once with status 1 and data 0
    void'(model.ring_request(0, HOP_XTA, REG_XTA_STATUS, '0, 1, '0, '1, int'(RING_STATUS_IN_RESET)));
    for (int s = 0; s < 4; s++)
      void'(model.ring_request(0, HOP_SLICE + s, REG_SLICE_CTRL, '0, 1, '0, '1, int'(RING_STATUS_IN_RESET)));
    void'(model.ring_request(1, HOP_SLICE + 2, REG_SLICE_CTRL, 32'h0000_0105, 0, '0, '0, int'(RING_STATUS_IN_RESET)));
    ring_wait_idle(3000);

    // accesses waiting for the first cycle after the reset
    model.db_queue.push_back('{queue: list[0], tail: 16'h0005});
    model.cons_script[CHANNEL_HEADER].push_back(list[1]);
    model.cons_script[CHANNEL_PAYLOAD].push_back(list[2]);
    inv_after = issue_inv_for(list[3], model.fresh_page(), 0);
    reg_expect(HOP_TOP, REG_RBP_ID, RBP_ID_VALUE, '1);
    cycles(4);
    core_reset_release();
    wait_core_ready();
    wait_consumes();
    wait_accepted(inv_after);
    reg_expect(slice_hop(list[0]), queue_reg(list[0], 2), 32'h5, 32'hFFFF);
    ring_wait_idle();
    wait_invalidations();

    // same PASIDs and pages again: nothing cached before the reset may be used
    setup_slices(THRESHOLD, 1);
    configure_queues(list, 6, 1, 1);
    model.tr_requests_for.delete();
    model.tr_lat_min = 20;
    model.tr_lat_max = 60;
    foreach (list[i]) begin
      foreach (saved_pages[list[i]][j]) begin
        model.post_page(list[i], saved_pages[list[i]][j]);
        model.post_page(list[i], saved_pages[list[i]][j]);
      end
      model.ring_doorbell(list[i]);
    end
    consume_all(list);
    missing = 0;
    foreach (list[i]) begin
      foreach (saved_pages[list[i]][j]) begin
        key = make_key(model.q_pasid_valid[list[i]], model.q_pasid[list[i]], saved_pages[list[i]][j]);
        if (!model.tr_requests_for.exists(key)) missing++;
      end
    end
    if (missing > 0) model.error($sformatf("reset_core: %0d pages served without a translation after the reset", missing));

    // traffic goes on
    consume_from(CHANNEL_HEADER, list, MODE_RANDOM, 60, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 60, -1);
    auto_list = list;
    auto_window = 16;
    auto_post = 1;
    cycles(1500);
    drain_and_audit(list);
  endtask

  // Ring reset alone while register reads are on the ring and the core keeps
  // consuming; a read waits for the first ring cycle after it.
  task automatic test_reset_ring();
    int list[$];
    longint ok_before;
    max_cycles = 30000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 2);
    configure_queues(list, 6, 0);
    auto_list = list;
    auto_window = 24;
    auto_post = 1;
    model.tr_lat_min = 30;
    model.tr_lat_max = 90;
    consume_from(CHANNEL_HEADER, list, MODE_RANDOM, 70, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 70, -1);
    cycles(600);

    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++)
        void'(model.ring_request(0, HOP_SLICE + (i % 4), queue_reg(list[i], 0), '0, 1,
                                 qcfg_value(list[i], 1), 32'h801F_FFFF, -1));
      cycles(30 + 37 * k);
      ok_before = model.ok_total;
      @(posedge ring_clk);
      #(0.5ns);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      reg_expect(HOP_TOP, REG_RBP_ID, RBP_ID_VALUE, '1);
      reg_expect(HOP_SLICE + 3, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD)}, 32'hFFFF_FF3F);
      repeat (5) @(posedge ring_clk);
      #(0.5ns);
      ring_rst_n = 1'b1;
      if (model.ok_total == ok_before) model.error("reset_ring: consumes stopped during the ring reset");
      ring_wait_idle(20000);
      for (int i = 0; i < 8; i++)
        reg_expect(slice_hop(list[i]), queue_reg(list[i], 0), qcfg_value(list[i], 1), 32'h801F_FFFF);
      reg_expect(HOP_XTA, REG_XTA_CTRL, 32'h1, 32'h1);
      ring_wait_idle(20000);
      cycles(200);
    end
    drain_and_audit(list);
  endtask

  // Random backpressure and gaps on every valid/ready port, with misses,
  // failed translations and invalidations.
  task automatic test_backpressure();
    int list[$];
    int q;
    logic [35:0] page;
    max_cycles = 60000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 4);
    configure_queues(list, 5, 2);
    model.dr_ready_pct = 40;
    model.dr_rsp_pct = 50;
    model.tr_ready_pct = 40;
    model.tr_cpl_pct = 50;
    model.inv_cpl_pct = 30;
    model.cons_rsp_pct[0] = 40;
    model.cons_rsp_pct[1] = 60;
    model.db_pct = 50;
    model.ring_out_pct = 40;
    model.ring_in_pct = 50;
    model.dr_lat_min = 4;
    model.dr_lat_max = 40;
    model.tr_lat_min = 10;
    model.tr_lat_max = 120;
    model.latency_loose_limit = 0;
    model.buffers_per_page = 2;
    model.new_page_permille = 300;
    for (int i = 0; i < 4; i++) begin
      q = list[3 * i + 1];
      page = model.fresh_page();
      model.set_page_kind(model.q_pasid_valid[q], model.q_pasid[q], page,
                          (i % 2 == 0) ? PAGE_ERROR : PAGE_READ_ONLY);
      model.q_hot[q].push_back(page);
    end
    auto_list = list;
    auto_window = 24;
    auto_post = 1;
    consume_from(CHANNEL_HEADER, list, MODE_RANDOM, 70, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 70, -1);
    for (int k = 0; k < 8; k++) begin
      cycles(400);
      q = list[$urandom_range(list.size() - 1)];
      case (k % 4)
        0: void'(issue_inv_for(q, hot_page(q), 0));
        1: void'(issue_inv_for(q, (hot_page(q) & ~36'h3) | 36'h1, 1));
        2: void'(model.inv_issue(!model.q_pasid_valid[q], model.q_pasid[q] ^ 20'h1, hot_page(q), 0, 0));
        default: void'(issue_inv_for(q, hot_page(q) | 36'h1F, 1));
      endcase
      for (int i = 0; i < 3; i++)
        reg_expect(slice_hop(list[i]), queue_reg(list[i], 0), qcfg_value(list[i], 1), 32'h801F_FFFF);
    end
    drain_and_audit(list);
  endtask

  // All 128 tags and all 8 slots in use, then a ninth invalidation followed in
  // PCIe order by the completions the first eight wait for.
  task automatic test_slots_tags();
    int list[$];
    int first[$];
    int ninth;
    logic [35:0] page;
    int q;
    max_cycles = 40000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 4);
    configure_queues(list, 6, 0);
    model.buffers_per_page = 1;
    model.new_page_permille = 1000;
    model.hot_pages = 1;
    model.tr_lat_min = 20;
    model.tr_lat_max = 60;
    model.tr_gen_pause = 1;
    foreach (list[i]) model.post(list[i], DEPTH);
    while (model.tags_in_use < TAGS) begin
      @(posedge core_clk);
      if (model.cycle > 20000) fail_now($sformatf("slots_tags: only %0d tags in use", model.tags_in_use));
    end
    cycles(300);
    if (model.tags_in_use != TAGS) model.error($sformatf("slots_tags: %0d tags in use", model.tags_in_use));
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'(TAGS), 32'hFF);

    for (int k = 0; k < SLOTS; k++) begin
      q = model.tr_pending[k * 9].queue;
      page = model.tr_pending[k * 9].key[35:0];
      if (k % 3 == 2) page = model.fresh_page();
      first.push_back(issue_inv_for(q, page, k == 5));
    end
    foreach (first[i]) wait_accepted(first[i]);
    cycles(600);
    if (model.inv_pending() != SLOTS) model.error("slots_tags: an invalidation completed with its tags outstanding");
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'(TAGS) | 32'h0000_FF00, 32'hFFFF);
    ring_wait_idle();

    ninth = issue_inv_for(list[2], model.fresh_page(), 0);
    model.tr_gen_pause = 0;
    wait_accepted(ninth, 3000);
    wait_invalidations();
    drain_and_audit(list);
  endtask

  // DR1: an invalidation in the same cycle as a DTC hit and as a completion for
  // the same page; the offset sweeps over the lookup and build cycles.
  task automatic test_dr1();
    int list[$];
    int q;
    int inv;
    logic [35:0] page;
    max_cycles = 60000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.dr_lat_min = 12;
    model.dr_lat_max = 12;
    model.tr_lat_min = 30;
    model.tr_lat_max = 30;

    // against a DTC hit
    for (int d = -3; d <= 10; d++) begin
      q = list[(d + 3) % 4];
      page = model.fresh_page();
      model.post_page(q, page);
      model.ring_doorbell(q);
      wait_quiet(5000, 40);
      model.cons_script[CHANNEL_HEADER].push_back(q);
      wait_consumes();
      cycles(20);
      model.dr_pause = 1;
      model.post_page(q, page);
      model.ring_doorbell(q);
      while (model.dr_pending.size() == 0) @(posedge core_clk);
      cycles(12);
      if (d < 0) begin
        inv = issue_inv_for(q, page, 0);
        cycles(-d);
        model.dr_pause = 0;
      end else begin
        model.dr_pause = 0;
        cycles(d);
        inv = issue_inv_for(q, page, 0);
      end
      wait_invalidations(5000);
      wait_quiet(5000, 40);
      model.cons_script[CHANNEL_PAYLOAD].push_back(q);
      wait_consumes();
    end

    // against a completion for the same page, made before the invalidation
    for (int d = -3; d <= 6; d++) begin
      q = list[(d + 3) % 4];
      page = model.fresh_page();
      model.tr_deliver_pause = 1;
      model.post_page(q, page);
      model.ring_doorbell(q);
      while (!(model.tr_pending.size() == 1 && model.tr_pending[0].generated)) @(posedge core_clk);
      model.inv_send_pause = 1;
      inv = issue_inv_for(q, page, 0);
      if (d < 0) begin
        model.inv_send_pause = 0;
        cycles(-d);
        model.tr_deliver_pause = 0;
      end else begin
        model.tr_deliver_pause = 0;
        cycles(d);
        model.inv_send_pause = 0;
      end
      wait_invalidations(5000);
      wait_quiet(5000, 40);
      model.cons_script[CHANNEL_HEADER].push_back(q);
      wait_consumes();
    end
    drain_and_audit(list);
  endtask

  // DR2: a response port held not ready across an invalidation of the page in
  // flight; the completion must follow the delivery.
  task automatic test_dr2();
    int list[$];
    int q;
    int inv;
    logic [35:0] shared;
    max_cycles = 30000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    model.latency_loose_limit = 0;
    for (int chan = 0; chan < 3; chan++) begin
      q = list[chan];
      shared = model.fresh_page();
      for (int i = 0; i < 4; i++) model.post_page(list[0], i == 1 ? shared : model.fresh_page());
      for (int i = 0; i < 4; i++) model.post_page(list[1], i == 0 ? shared : model.fresh_page());
      model.ring_doorbell(list[0]);
      model.ring_doorbell(list[1]);
      wait_quiet(5000, 40);
      if (chan != 1) model.cons_rsp_pct[0] = 0;
      if (chan != 0) model.cons_rsp_pct[1] = 0;
      for (int i = 0; i < 3; i++) begin
        if (chan != 1) model.cons_script[0].push_back(list[0]);
        if (chan != 0) model.cons_script[1].push_back(list[1]);
      end
      cycles(40);
      inv = issue_inv_for(list[0], shared, 0);
      cycles(1200);
      if (model.invs[inv].t_cpl >= 0) model.error("dr2: inv_cpl came while records of the page waited at the port");
      model.cons_rsp_pct[0] = 100;
      model.cons_rsp_pct[1] = 100;
      wait_consumes();
      wait_invalidations(5000);
      consume_all(list);
    end
    drain_and_audit(list);
  endtask

  // DR4: error and read-only completions give FAULT records, and the queue goes on.
  task automatic test_dr4();
    int list[$];
    int pair[$];
    logic [35:0] good[4];
    logic [35:0] error_page;
    logic [35:0] read_only;
    int faults_before;
    key_t key;
    max_cycles = 20000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 50;
    pair.push_back(list[0]);
    pair.push_back(list[1]);
    foreach (good[i]) good[i] = model.fresh_page();
    error_page = model.fresh_page();
    read_only = model.fresh_page();
    model.set_page_kind(model.q_pasid_valid[list[0]], model.q_pasid[list[0]], error_page, PAGE_ERROR);
    model.set_page_kind(model.q_pasid_valid[list[0]], model.q_pasid[list[0]], read_only, PAGE_READ_ONLY);
    model.set_page_kind(model.q_pasid_valid[list[1]], model.q_pasid[list[1]], read_only, PAGE_READ_ONLY);
    faults_before = model.status_count[STATUS_FAULT];
    model.post_page(list[0], good[0]);
    model.post_page(list[0], error_page);
    model.post_page(list[0], error_page);
    model.post_page(list[0], good[1]);
    model.post_page(list[0], read_only);
    model.post_page(list[0], good[2]);
    model.post_page(list[0], read_only);
    model.post_page(list[0], good[3]);
    model.post_page(list[1], read_only);
    model.post_page(list[1], good[0]);
    model.ring_doorbell(list[0]);
    model.ring_doorbell(list[1]);
    consume_all(pair);
    if (model.status_count[STATUS_FAULT] - faults_before != 5)
      model.error($sformatf("dr4: %0d FAULT records, expected 5", model.status_count[STATUS_FAULT] - faults_before));
    key = make_key(model.q_pasid_valid[list[0]], model.q_pasid[list[0]], read_only);
    if (!model.tr_requests_for.exists(key) || model.tr_requests_for[key] < 2)
      model.error("dr4: a read-only page was served from the DTC");
    foreach (pair[i]) model.post(pair[i], 8);
    consume_all(pair);
    drain_and_audit(list);
  endtask

  // DR6: consumes at full rate to one bank of one slice during a walk, first
  // with the rings full, then racing their refill.
  task automatic test_dr6();
    int list[$];
    int count;
    int inv;
    longint answered;
    max_cycles = 40000;
    power_on();
    setup_slices(THRESHOLD, 1);
    for (int lq = 0; lq < 32; lq++) list.push_back(model.queue_of(0, lq));
    configure_queues(list, 6, 0);
    model.buffers_per_page = 4;
    model.new_page_permille = 500;
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    model.latency_loose_limit = 40;
    foreach (list[i]) model.post(list[i], DEPTH);
    wait_quiet();

    for (int part = 0; part < 2; part++) begin
      answered = model.cons_answered[0] + model.cons_answered[1];
      inv = issue_inv_for(list[3], page_of(list[3], model.q_next[list[3]] + 16'd2), 1);
      wait_accepted(inv);
      cycles(4);
      count = 0;
      for (int round = 0; round < DEPTH; round++) begin
        foreach (list[i]) model.cons_script[i % 2].push_back(list[i]);
        count += list.size();
      end
      cycles(DEPTH * 8);
      inv = issue_inv_for(list[20], page_of(list[20], model.q_next[list[20]] + 16'd1), 0);
      if (part == 0) begin
        wait_consumes();
        if (model.cons_answered[0] + model.cons_answered[1] - answered != longint'(count))
          model.error("dr6: record count differs from request count");
        if (!all_delivered(list)) model.error("dr6: a buffer of the full rings was not delivered");
        wait_invalidations();
        foreach (list[i]) model.post(list[i], DEPTH);
        cycles(30);
      end
    end
    wait_consumes();
    wait_invalidations();
    drain_and_audit(list);
  endtask

  // Directed cases: one page on either side of a completed invalidation,
  // polling an empty queue while its refill waits, and a completion discarded
  // and requested again.
  task automatic test_cases();
    int list[$];
    int q;
    int inv;
    int polls;
    int index;
    logic [35:0] page;
    key_t key;
    int requests_before;
    int single[$];
    longint empty_before;
    max_cycles = 30000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;

    // same page before and after a completed invalidation
    q = list[0];
    page = model.fresh_page();
    key = make_key(model.q_pasid_valid[q], model.q_pasid[q], page);
    model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    model.cons_script[0].push_back(q);
    wait_consumes();
    cycles(20);
    inv = issue_inv_for(q, page, 0);
    wait_invalidations();
    requests_before = model.tr_requests_for[key];
    model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    if (model.tr_requests_for[key] != requests_before + 1)
      model.error("cases: the page was not translated again after its invalidation completed");
    model.cons_script[1].push_back(q);
    wait_consumes();

    // continuous polling of an empty queue while its refill waits
    q = list[1];
    model.tr_lat_min = 300;
    model.tr_lat_max = 300;
    model.latency_loose_limit = 0;
    empty_before = model.status_count[STATUS_EMPTY];
    single.push_back(q);
    consume_from(CHANNEL_HEADER, single, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, single, MODE_ROUND_ROBIN, 100, -1);
    cycles(50);
    model.post_page(q, model.fresh_page());
    model.post_page(q, model.fresh_page());
    model.ring_doorbell(q);
    polls = 0;
    while (model.q_next[q] != model.q_tail[q] || model.q_tail[q] != model.q_sw_tail[q]) begin
      @(posedge core_clk);
      polls++;
      if (polls > 3000) fail_now("cases: a polled queue never delivered its refill");
    end
    consume_stop();
    wait_consumes();
    model.info($sformatf("cases: %0d EMPTY records while the refill waited",
                         model.status_count[STATUS_EMPTY] - empty_before));
    model.latency_loose_limit = 64;
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;

    // a completion that the invalidation passes is discarded and requested again
    q = list[2];
    page = model.fresh_page();
    key = make_key(model.q_pasid_valid[q], model.q_pasid[q], page);
    model.post_page(q, page);
    model.ring_doorbell(q);
    while (!(model.tr_pending.size() == 1 && model.tr_pending[0].t_due <= model.cycle)) @(posedge core_clk);
    model.tr_pending[0].held = 1;
    cycles(2);
    inv = issue_inv_for(q, page, 0);
    wait_accepted(inv);
    cycles(60);
    index = model.tr_find_tag(model.tr_pending[0].tag);
    model.tr_pending[index].held = 0;
    wait_invalidations();
    wait_quiet(5000, 40);
    if (model.tr_requests_for[key] != 2)
      model.error($sformatf("cases: %0d translation requests for the passed completion's page, expected 2",
                            model.tr_requests_for[key]));
    model.cons_script[0].push_back(q);
    wait_consumes();

    // a completion for a tag that is not outstanding is taken and ignored
    model.spurious_tag = model.last_completed_tag;
    cycles(40);
    if (model.spurious_tag >= 0) model.error("cases: the completion for an idle tag was never taken");
    foreach (list[i]) model.post(list[i], 4);
    drain_and_audit(list);
  endtask

  // Register map: identity, reserved bits, missing registers, context rows,
  // queue registers, threshold and refill enable, DISABLED and EMPTY, and ring
  // accesses during a core reset.
  task automatic test_registers();
    int list[$];
    int q;
    int status;
    logic [31:0] data;
    logic [31:0] slice_ctrl_reset;
    logic [31:0] low;
    logic [31:0] high;
    int rows[4];
    int dr_before;
    max_cycles = 40000;
    power_on();
    reg_read(HOP_SLICE + 2, REG_SLICE_CTRL, slice_ctrl_reset, status);
    if (slice_ctrl_reset != '0) model.error($sformatf("registers: SLICE_CTRL resets to %08x", slice_ctrl_reset));
    reg_expect(HOP_XTA, REG_XTA_CTRL, 32'h0, '1);
    reg_expect(HOP_TOP, REG_RBP_ID, RBP_ID_VALUE, '1);
    reg_expect(HOP_TOP, REG_RBP_STATUS, 32'h0, 32'h1FF);
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'h0, 32'h1FFFF);
    for (int s = 0; s < 4; s++) reg_expect(HOP_SLICE + s, REG_SLICE_STATUS, 32'h0, 32'h1FF);
    void'(model.ring_request(0, HOP_TOP, 12'h002, '0, 0, '0, '0, int'(RING_STATUS_NO_REG)));
    void'(model.ring_request(0, HOP_XTA, 12'h002, '0, 0, '0, '0, int'(RING_STATUS_NO_REG)));
    void'(model.ring_request(1, HOP_XTA, 12'h0F0, 32'h1, 0, '0, '0, int'(RING_STATUS_NO_REG)));
    for (int s = 0; s < 4; s++)
      void'(model.ring_request(0, HOP_SLICE + s, 12'h002 + 12'(s), '0, 0, '0, '0, int'(RING_STATUS_NO_REG)));
    void'(model.ring_request(0, HOP_SLICE + 1, 12'h0FF, '0, 0, '0, '0, int'(RING_STATUS_NO_REG)));
    void'(model.ring_request(0, 7, 12'h123, '0, 0, '0, '0, -1));
    void'(model.ring_request(1, 6, 12'h456, 32'h5A5A_0F0F, 0, '0, '0, -1));

    // reserved bits of SLICE_CTRL read 0
    for (int s = 0; s < 4; s++) begin
      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, 32'hFFFF_FFFF);
      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_013F, 32'hFFFF_FF3F);
      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_0000);
      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_0000, 32'hFFFF_FF3F);
    end
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
    reg_expect(HOP_XTA, REG_XTA_CTRL, 32'h1, 32'h1);

    // context rows are written with CTX_HI and read from the RAM
    rows = '{0, 1, 77, QUEUES - 1};
    foreach (rows[i]) begin
      q = rows[i];
      low = $urandom;
      high = $urandom & 32'h00FF_FFFF;
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), low);
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), high);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), low, '1);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), high, 32'h00FF_FFFF);
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), ~low);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), low, '1);
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), high ^ 32'h0000_0F00);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), ~low, '1);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), high ^ 32'h0000_0F00, 32'h00FF_FFFF);
    end
    ring_wait_idle();

    // queue registers of a disabled queue, and a doorbell to it
    setup_slices(THRESHOLD, 1);
    q = model.queue_of(1, 3);
    model.configure_queue(q, 20'hABCDE, 1, 6);
    reg_write(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 0));
    reg_expect(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 0), 32'h801F_FFFF);
    reg_write(slice_hop(q), queue_reg(q, 1), 32'h0000_1234);
    reg_expect(slice_hop(q), queue_reg(q, 1), 32'h1234, 32'hFFFF);
    reg_expect(slice_hop(q), queue_reg(q, 2), 32'h1234, 32'hFFFF);
    reg_expect(slice_hop(q), queue_reg(q, 3), 32'h0, 32'hFFFF_FFFF);
    ring_wait_idle();
    dr_before = model.dr_requests;
    model.db_queue.push_back('{queue: q, tail: 16'h1240});
    model.cons_script[0].push_back(q);
    model.cons_script[1].push_back(model.queue_of(3, 40));
    wait_consumes();
    cycles(100);
    reg_expect(slice_hop(q), queue_reg(q, 2), 32'h1240, 32'hFFFF);
    reg_expect(slice_hop(q), queue_reg(q, 3), 32'h0, 32'hFFFF_FFFF);
    ring_wait_idle();
    if (model.dr_requests != dr_before) model.error("registers: a disabled queue was refilled");

    // enabled and empty
    list.delete();
    list.push_back(q);
    list.push_back(model.queue_of(2, 5));
    list.push_back(model.queue_of(0, 9));
    configure_queues(list, 6, 0);
    model.cons_script[0].push_back(list[0]);
    model.cons_script[1].push_back(list[1]);
    wait_consumes();

    // no refill is taken while translation is disabled
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h0);
    ring_wait_idle();
    dr_before = model.dr_requests;
    model.post(list[2], 4);
    cycles(200);
    if (model.dr_requests != dr_before) model.error("registers: a refill was taken with translation disabled");
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
    ring_wait_idle();
    wait_quiet(8000, 100);
    if (model.dr_requests == dr_before) model.error("registers: no refill after translation was enabled");

    // threshold on slice 1, refill disabled on slice 2
    reg_write(HOP_SLICE + 1, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'd4});
    reg_write(HOP_SLICE + 2, REG_SLICE_CTRL, {23'h0, 1'b0, 2'b00, 6'(THRESHOLD)});
    ring_wait_idle();
    model.post(list[0], 12);
    model.post(list[1], 8);
    wait_quiet(8000, 100);
    reg_expect(slice_hop(list[0]), queue_reg(list[0], 3), 32'd4, 32'hFFFF_FFFF);
    reg_expect(slice_hop(list[1]), queue_reg(list[1], 3), 32'd0, 32'hFFFF_FFFF);
    reg_expect(HOP_SLICE + 1, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'd4}, 32'hFFFF_FF3F);
    ring_wait_idle();
    reg_write(HOP_SLICE + 1, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD)});
    reg_write(HOP_SLICE + 2, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD)});
    ring_wait_idle();
    wait_quiet(8000, 100);
    reg_expect(slice_hop(list[0]), queue_reg(list[0], 3), 32'd12, 32'hFFFF_FFFF);
    reg_expect(slice_hop(list[1]), queue_reg(list[1], 3), 32'd8, 32'hFFFF_FFFF);
    ring_wait_idle();
    consume_all(list);
    audit(list);

    // ring accesses during a core reset complete with status 1 and write nothing
    core_reset_assert();
    cycles(40);
    void'(model.ring_request(0, HOP_XTA, REG_XTA_STATUS, '0, 1, '0, '1, int'(RING_STATUS_IN_RESET)));
    for (int s = 0; s < 4; s++) begin
      void'(model.ring_request(1, HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_01FF, 0, '0, '0, int'(RING_STATUS_IN_RESET)));
      void'(model.ring_request(0, HOP_SLICE + s, queue_reg(list[0], 1), '0, 1, '0, '1, int'(RING_STATUS_IN_RESET)));
    end
    ring_wait_idle(3000);
    reg_read(HOP_TOP, REG_RBP_STATUS, data, status);
    if (!(status == int'(RING_STATUS_IN_RESET) || (status == int'(RING_STATUS_OK) && data[8])))
      model.error($sformatf("registers: RBP_STATUS during core reset gave status %0d data %08x", status, data));
    core_reset_release();
    wait_core_ready();
    reg_expect(HOP_SLICE + 2, REG_SLICE_CTRL, slice_ctrl_reset, '1);
    reg_expect(HOP_TOP, REG_RBP_STATUS, 32'h0, 32'h1FF);
    ring_wait_idle();
  endtask

  // Counterexamples of the protocol models (their README numbers them), one
  // directed case each, plus consumes racing a walk.
  task automatic test_model_cases();
    int list[$];
    int q;
    int inv;
    int held[$];
    logic [35:0] page;
    max_cycles = 40000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.dr_lat_min = 12;
    model.dr_lat_max = 12;
    model.tr_lat_min = 20;
    model.tr_lat_max = 20;
    model.latency_loose_limit = 0;

    // 1: a DTC hit still in its build stage when the invalidation takes its slot
    for (int d = 0; d < 4; d++) begin
      q = list[d];
      page = model.fresh_page();
      model.post_page(q, page);
      model.ring_doorbell(q);
      wait_quiet(5000, 40);
      model.cons_script[0].push_back(q);
      wait_consumes();
      model.dr_pause = 1;
      model.post_page(q, page);
      model.ring_doorbell(q);
      while (model.dr_pending.size() == 0) @(posedge core_clk);
      cycles(12);
      model.dr_pause = 0;
      cycles(2 + d);
      inv = issue_inv_for(q, page, 0);
      wait_invalidations(5000);
      model.cons_script[1].push_back(q);
      wait_consumes();
    end

    // 2: the invalidation waits in the intake FIFO behind eight pending slots
    // while two descriptors of its page, the second reusing the first's
    // lookup, go through
    q = list[1];
    page = model.fresh_page();
    model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    model.cons_script[0].push_back(q);
    wait_consumes();
    model.tr_gen_pause = 1;
    model.post_page(list[0], model.fresh_page());
    model.ring_doorbell(list[0]);
    while (model.tr_pending.size() == 0) @(posedge core_clk);
    for (int k = 0; k < SLOTS; k++) held.push_back(issue_inv_for(list[2], model.fresh_page(), 0));
    foreach (held[i]) wait_accepted(held[i]);
    inv = issue_inv_for(q, page, 0);
    wait_accepted(inv);
    model.post_page(q, page);
    model.post_page(q, page);
    model.ring_doorbell(q);
    cycles(100);
    model.tr_gen_pause = 0;
    wait_invalidations(8000);
    wait_quiet(5000, 40);
    for (int i = 0; i < 2; i++) model.cons_script[i].push_back(q);
    wait_consumes();

    // 3: a completion's entry in the slice's fill input register when the
    // broadcast arrives, with EMPTY consumes taking its bank
    for (int d = -1; d <= 2; d++) begin
      q = list[2];
      page = model.fresh_page();
      held.delete();
      held.push_back(q);
      consume_from(CHANNEL_HEADER, held, MODE_ROUND_ROBIN, 100, -1);
      model.tr_deliver_pause = 1;
      model.post_page(q, page);
      model.ring_doorbell(q);
      while (!(model.tr_pending.size() == 1 && model.tr_pending[0].generated)) @(posedge core_clk);
      model.inv_send_pause = 1;
      inv = issue_inv_for(q, page, 0);
      if (d < 0) begin
        model.inv_send_pause = 0;
        cycles(-d);
        model.tr_deliver_pause = 0;
      end else begin
        model.tr_deliver_pause = 0;
        cycles(d);
        model.inv_send_pause = 0;
      end
      wait_invalidations(5000);
      while (model.q_next[q] != model.q_tail[q]) @(posedge core_clk);
      consume_stop();
      wait_consumes();
    end

    // 4: consumes of the page at full rate while its walk ends, with the
    // response port held not ready around the last compare
    q = list[3];
    page = model.fresh_page();
    for (int i = 0; i < DEPTH; i++) model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    inv = issue_inv_for(q, page, 0);
    wait_accepted(inv);
    for (int i = 0; i < DEPTH; i++) begin
      model.cons_script[i % 2].push_back(q);
      if (i % 3 == 0) model.cons_rsp_pct[i % 2] = 0;
      cycles(20);
      model.cons_rsp_pct[0] = 100;
      model.cons_rsp_pct[1] = 100;
    end
    wait_consumes();
    wait_invalidations();

    // consumes racing the walk of a page that fills the ring
    q = list[0];
    page = model.fresh_page();
    for (int i = 0; i < DEPTH; i++) model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    for (int i = 0; i < 4; i++) model.cons_script[0].push_back(q);
    wait_consumes();
    inv = issue_inv_for(q, page, 0);
    for (int i = 0; i < 6; i++) model.cons_script[i % 2].push_back(q);
    wait_invalidations();
    consume_all(list);
    drain_and_audit(list);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_queue=%d", model.trace_queue)) model.trace_queue = -1;
    model.setup(QUEUES_PER_SLICE);
    model.test_name = test_name;
    model.info($sformatf("run %s, %0d queues per slice, core period %0.3f ns", test_name,
                         QUEUES_PER_SLICE, period_ns));
    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "backpressure": test_backpressure();
      "slots_tags":   test_slots_tags();
      "dr1":          test_dr1();
      "dr2":          test_dr2();
      "dr4":          test_dr4();
      "dr6":          test_dr6();
      "cases":        test_cases();
      "registers":    test_registers();
      "model_cases":  test_model_cases();
      default:        model.error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
