// RBP engine top-level testbench
module rbp_tb;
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
  localparam int RESET_EDGES = 2;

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
  string more_name;
  logic [31:0] held_context_low;
  bit held_context_known = 0;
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
  localparam int POST_WINDOW = THRESHOLD - THRESHOLD % 4;
  logic [35:0] stress_pages[$];
  int stress_next = 0;
  int stress_step = 7;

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
          model.room(q) >= 4 && model.db_queue.size() < 16) begin
        if (stress_pages.size() > 0) begin
          // every buffer on its own page, taken round the cached set
          for (int i = 0; i < 4; i++) begin
            model.post_page(q, stress_pages[stress_next % stress_pages.size()]);
            stress_next += stress_step;
          end
          model.ring_doorbell(q);
        end else begin
          model.post(q, 4);
        end
      end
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
    if (powered && core_rst_n && core_release_edges <= 64) begin
      if (db_ready !== 1'b0 || dr_rsp_ready !== 1'b0 || tr_cpl_ready !== 1'b0 || inv_req_ready !== 1'b0 ||
          cons_hdr_req_ready !== 1'b0 || cons_pay_req_ready !== 1'b0)
        model.error($sformatf("reset: expected every core-domain ready 0 %0d cycles after core reset, saw db %b dr_rsp %b tr_cpl %b inv_req %b hdr %b pay %b",
                              core_release_edges, db_ready, dr_rsp_ready, tr_cpl_ready,
                              inv_req_ready, cons_hdr_req_ready, cons_pay_req_ready));
    end
    // outside reset db_ready is never 0 once the ports are up
    if (!core_rst_n) core_ports_up = 0;
    else if (db_ready === 1'b1) core_ports_up = 1;
    else if (core_ports_up) model.error($sformatf("doorbell: expected db_ready 1 outside reset, saw %b", db_ready));
    if (core_rst_n && !model.core_in_reset && powered) begin
      if ($isunknown({db_ready, dr_req_valid, dr_rsp_ready, tr_req_valid, tr_cpl_ready, inv_req_ready,
                      inv_cpl_valid, cons_hdr_req_ready, cons_hdr_rsp_valid, cons_pay_req_ready,
                      cons_pay_rsp_valid}))
        model.error("reset: expected every control output known after reset, saw X");
    end
  end

  // Intake room. inv_req_ready is 0 only while the 32-entry intake FIFO is
  // full, and the FIFO holds no more invalidations than have been accepted and
  // not completed. XTA sees a transfer one cycle late and counts a cycle with
  // the ready set as a request taken, so a ready cycle without valid reserves
  // one entry more. The rule holds from the first ready after a core reset,
  // which ends the DTC clear.
  bit inv_room_armed = 0;
  bit inv_ready_unused = 0;
  int inv_held = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      inv_room_armed = 0;
      inv_ready_unused = 0;
      inv_held = 0;
    end else begin
      if (inv_room_armed && inv_req_ready !== 1'b1 && inv_held + int'(inv_ready_unused) < 32)
        model.error($sformatf("inv_req: expected inv_req_ready 1 while the intake FIFO is not full, saw %b with at most %0d of its 32 entries taken",
                              inv_req_ready, inv_held + int'(inv_ready_unused)));
      if (inv_req_ready === 1'b1) inv_room_armed = 1;
      inv_ready_unused = inv_req_ready === 1'b1 && inv_req_valid !== 1'b1;
      if (inv_req_valid === 1'b1 && inv_req_ready === 1'b1) inv_held++;
      if (inv_cpl_valid === 1'b1 && inv_cpl_ready === 1'b1) inv_held--;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges++;
    else ring_reset_edges = 0;
  end

  // Port valids and readies are judged from the second rising edge of a reset
  // on, once that edge has settled, and not before it. The first edge may only
  // set the reset synchronizer, as at power-up.
  always @(negedge core_clk) begin
    if (!core_rst_n && core_reset_edges >= RESET_EDGES) begin
      if ({db_ready, dr_rsp_ready, tr_cpl_ready, inv_req_ready, cons_hdr_req_ready, cons_pay_req_ready} !== '0)
        model.error($sformatf("reset: expected every core-domain ready 0 from edge %0d of a core reset, saw at edge %0d db %b dr_rsp %b tr_cpl %b inv_req %b hdr %b pay %b",
                              RESET_EDGES, core_reset_edges, db_ready, dr_rsp_ready, tr_cpl_ready,
                              inv_req_ready, cons_hdr_req_ready, cons_pay_req_ready));
      if ({dr_req_valid, tr_req_valid, inv_cpl_valid, cons_hdr_rsp_valid, cons_pay_rsp_valid} !== '0)
        model.error($sformatf("reset: expected every core-domain valid 0 from edge %0d of a core reset, saw at edge %0d dr_req %b tr_req %b inv_cpl %b hdr %b pay %b",
                              RESET_EDGES, core_reset_edges, dr_req_valid, tr_req_valid, inv_cpl_valid,
                              cons_hdr_rsp_valid, cons_pay_rsp_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_reset_edges >= RESET_EDGES && {rr_in_ready, rr_out_valid} !== '0)
      model.error($sformatf("reset: expected rr_in_ready and rr_out_valid 0 from edge %0d of a ring reset, saw at edge %0d %b and %b",
                            RESET_EDGES, ring_reset_edges, rr_in_ready, rr_out_valid));
  end

  // watchdog
  always @(posedge core_clk) begin
    if (!finished && model.cycle > max_cycles) begin
      model.error($sformatf("watchdog: expected run %s to end within %0d cycles, saw it still running", test_name, max_cycles));
      model.dump_queues();
      finish_run();
    end
    if (!finished && (model.error_kinds.size() > 12 || model.errors > 5000)) begin
      model.info("too many errors, stopping");
      finish_run();
    end
  end

  // Port view of XTA for the review cases. A beat that waits at dr_rsp for
  // more than one cycle found staging without room, and a header request
  // that waits while the payload channel is idle met a cons_req_hold.
  string probe_case = "";
  int beat_wait = 0;
  longint header_waits = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && dr_rsp_valid && !dr_rsp_ready) beat_wait++;
    else beat_wait = 0;
    if (core_rst_n && cons_hdr_req_valid && !cons_hdr_req_ready) header_waits++;
  end

  // Refill fairness, judged on the descriptor reads while fairness_on is set.
  // The bounds come from RBP engine specification, Refill: each slice picks
  // round robin over its queues, and the top forwards the slices' requests
  // round robin. Within a slice the reads leave in pick order, because the
  // top's buffer and XTA's refill FIFO are both in order. A round robin
  // passes every other queue at most once before it comes back to a queue
  // that is still eligible, so a queue with work sees no other queue picked
  // twice while it waits, and waits at most Q - 1 picks of its slice. A slice
  // with a request buffered in the top waits at most 3 forwards of the
  // others. That second bound is only judged once every slice has sent a
  // read, and with reads throttled so that every slice picks faster than its
  // share of them and always has a request buffered.
  bit fairness_on = 0;
  bit fairness_slices = 0;
  int fairness_left[int];
  int fairness_wait[int];
  bit [MAX_QUEUES-1:0] fairness_passed[int];
  int fairness_slice_wait[4];
  bit fairness_slice_seen[4];
  int fairness_worst;
  int fairness_slice_worst;

  function automatic bit slice_has_work(int s);
    foreach (fairness_left[q]) if (model.slice_of(q) == s && fairness_left[q] > 0) return 1;
    return 0;
  endfunction

  always @(posedge core_clk) begin
    int q;
    int s;
    if (fairness_on && core_rst_n && dr_req_valid && dr_req_ready) begin
      q = model.queue_of_address(dr_req_data[63:0]);
      if (q >= 0 && fairness_left.exists(q)) begin
        s = model.slice_of(q);
        if (fairness_left[q] <= 0)
          model.error($sformatf("fairness: expected no further read for queue %0d, saw one", q));
        fairness_left[q]--;
        foreach (fairness_left[other]) begin
          if (other != q && model.slice_of(other) == s && fairness_left[other] > 0) begin
            if (fairness_passed[other][q])
              model.error($sformatf("fairness: expected queue %0d picked before queue %0d again, saw it still waiting",
                                    other, q));
            fairness_passed[other][q] = 1;
            fairness_wait[other]++;
            if (fairness_wait[other] > fairness_worst) fairness_worst = fairness_wait[other];
            if (fairness_wait[other] == QUEUES_PER_SLICE)
              model.error($sformatf("fairness: expected queue %0d picked within %0d picks of slice %0d, saw it still waiting",
                                    other, QUEUES_PER_SLICE - 1, s));
          end
        end
        fairness_wait[q] = 0;
        fairness_passed[q] = '0;

        fairness_slice_seen[s] = 1;
        if (fairness_slices && fairness_slice_seen[0] && fairness_slice_seen[1] && fairness_slice_seen[2] &&
            fairness_slice_seen[3]) begin
          for (int other = 0; other < 4; other++) begin
            if (other != s && slice_has_work(other)) begin
              fairness_slice_wait[other]++;
              if (fairness_slice_wait[other] > fairness_slice_worst) fairness_slice_worst = fairness_slice_wait[other];
              if (fairness_slice_wait[other] == 4)
                model.error($sformatf("fairness: expected slice %0d forwarded within 3 reads of other slices, saw it still waiting",
                                      other));
            end
          end
        end
        fairness_slice_wait[s] = 0;
      end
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
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
      $error("first error at %s", model.first_error);
    end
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
    held_context_known = 0;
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
      if (t > timeout) fail_now($sformatf("reset: expected db_ready 1 within %0d cycles of the core reset, saw %b", timeout, db_ready));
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
      if (t > timeout) fail_now($sformatf("ring: expected a response to request %0d within %0d cycles, saw none", id, timeout));
    end
  endtask

  task automatic ring_wait_idle(int timeout = 200000);
    int t;
    t = 0;
    while (!model.ring_idle()) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now($sformatf("ring: expected every request answered within %0d cycles, saw %0d waiting", timeout, model.ring_send.size() + model.ring_outstanding.size()));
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

  function automatic logic [63:0] context_of(int q);
    logic [63:0] context_word;
    context_word = '0;
    context_word[CTX_BASE_LSB +: CTX_BASE_WIDTH] = model.q_base[q][63:12];
    context_word[CTX_LOG2_LSB +: 4] = 4'(model.q_log2[q]);
    return context_word;
  endfunction

  // CTX_LO is written only when the held half must change.
  function automatic void write_context(int q);
    logic [63:0] context_word;
    context_word = context_of(q);
    if (!held_context_known || held_context_low != context_word[31:0])
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), context_word[31:0]);
    held_context_low = context_word[31:0];
    held_context_known = 1;
    reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), context_word[63:32]);
  endfunction

  function automatic logic [31:0] qcfg_value(int q, bit enable);
    return {enable, 10'h000, model.q_pasid_valid[q], model.q_pasid[q]};
  endfunction


  // Queues come up disabled, get their context, PASID and start index, then
  // are enabled. The writes are staged so that the ring nodes work in parallel.
  logic [15:0] queue_start[int];

  task automatic configure_queues(int list[$], int log2_size, int start_kind, bit keep_pasid = 0,
                                  int shared_pasid = -1);
    logic [15:0] start;
    logic [19:0] pasid;
    bit any_enabled;
    bit was_enabled[int];
    any_enabled = 0;
    model.ring_staging = 1;
    foreach (list[i]) begin
      was_enabled[list[i]] = model.q_enabled[list[i]];
      if (model.q_enabled[list[i]]) begin
        reg_write(slice_hop(list[i]), queue_reg(list[i], 0), qcfg_value(list[i], 0));
        any_enabled = 1;
      end
    end
    model.ring_flush();
    if (any_enabled) ring_wait_idle();

    model.ring_staging = 1;
    foreach (list[i]) begin
      int q;
      bit pasid_valid;
      q = list[i];
      pasid = 20'($urandom) & 20'hFFFFE;
      if (i % 2 == 1) pasid = model.q_pasid[list[i-1]];
      if (keep_pasid) pasid = model.q_pasid[q];
      pasid_valid = keep_pasid ? model.q_pasid_valid[q] : (q % 11) != 7;
      if (shared_pasid >= 0) begin
        pasid = 20'(shared_pasid);
        pasid_valid = 1;
      end
      case (start_kind)
        0: start = 16'($urandom) & 16'hFFFC;
        1: start = 16'($urandom);
        2: start = 16'hFFF0 + 16'(4 * (i % 4));
        default: start = queue_start[q];
      endcase
      queue_start[q] = start;
      model.configure_queue(q, pasid, pasid_valid, log2_size);
      model.q_changing[q] = 1;
      model.q_enabled[q] = 0;
      model.start_queue(q, start);
      write_context(q);
      if (was_enabled[q]) reg_write(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 0));
      reg_write(slice_hop(q), queue_reg(q, 1), {16'h0000, start});
    end
    model.ring_flush();
    model.ring_staging = 1;
    foreach (list[i]) reg_write(slice_hop(list[i]), queue_reg(list[i], 0), qcfg_value(list[i], 1));
    model.ring_flush();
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
  task automatic wait_quiet(int timeout = 20000, int settle = 100);
    int t;
    t = 0;
    while (!(model.host_idle() && consumes_answered() && model.ring_idle() && !db_valid &&
             model.cycle - model.last_activity > settle)) begin
      @(posedge core_clk);
      t++;
      if (t > timeout)
        fail_now($sformatf("quiet: expected the engine idle within %0d cycles, saw dr %0d tr %0d inv %0d db %0d outstanding",
                           timeout, model.dr_pending.size(), model.tr_pending.size(),
                           model.inv_pending(), model.db_queue.size()));
    end
  endtask

  task automatic wait_consumes(int timeout = 10000);
    int t;
    t = 0;
    while (!consumes_answered()) begin
      @(posedge core_clk);
      t++;
      if (t > timeout)
        fail_now($sformatf("consume: expected a response to every request within %0d cycles, saw %0d and %0d missing",
                           timeout, model.cons_accepted[0] - model.cons_answered[0],
                           model.cons_accepted[1] - model.cons_answered[1]));
    end
  endtask

  task automatic wait_invalidations(int timeout = 20000);
    int t;
    t = 0;
    while (model.inv_pending() > 0) begin
      @(posedge core_clk);
      t++;
      if (t > timeout)
        fail_now($sformatf("invalidation: expected every inv_cpl within %0d cycles, saw %0d still pending",
                           timeout, model.inv_pending()));
    end
  endtask

  task automatic wait_accepted(int index, int timeout = 3000);
    int t;
    t = 0;
    while (model.invs[index].t_accept < 0) begin
      @(posedge core_clk);
      t++;
      if (t > timeout)
        fail_now($sformatf("invalidation: expected ITag %0d accepted within %0d cycles, saw inv_req_ready %b",
                           model.invs[index].itag, timeout, inv_req_ready));
    end
  endtask

  function automatic bit all_delivered(int list[$]);
    foreach (list[i]) if (model.q_next[list[i]] != model.q_tail[list[i]] ||
                          model.q_sw_tail[list[i]] != model.q_tail[list[i]]) return 0;
    return 1;
  endfunction

  // consume until every posted buffer of the listed queues has been delivered
  task automatic consume_all(int list[$], int timeout = 20000);
    int t;
    t = 0;
    consume_from(CHANNEL_HEADER, list, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 60, -1);
    while (!all_delivered(list)) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now($sformatf("consume: expected every posted buffer delivered within %0d cycles, saw some left", timeout));
    end
    consume_stop();
    wait_consumes();
  endtask

  // register audit of idle queues and partitions
  task automatic audit(int list[$]);
    int avail;
    model.ring_staging = 1;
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
    model.ring_flush();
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

  function automatic int requests_for(int q, logic [35:0] page);
    key_t key;
    key = make_key(model.q_pasid_valid[q], model.q_pasid[q], page);
    return model.tr_requests_for.exists(key) ? model.tr_requests_for[key] : 0;
  endfunction

  function automatic void expect_requests(string run, int q, logic [35:0] page, int count, string why);
    int seen;
    seen = requests_for(q, page);
    if (seen != count)
      model.error($sformatf("%s: expected %0d translation requests for page %h (%s), saw %0d",
                            run, count, page, why, seen));
  endfunction

  task automatic wait_requests(int q, logic [35:0] page, int count, int timeout = 3000);
    int t;
    t = 0;
    while (requests_for(q, page) < count) begin
      @(posedge core_clk);
      t++;
      if (t > timeout)
        fail_now($sformatf("translation: expected request %0d for page %h of queue %0d within %0d cycles, saw %0d",
                           count, page, q, timeout, requests_for(q, page)));
    end
  endtask

  // one buffer of a page, on chip before the task returns
  task automatic post_one(int q, logic [35:0] page);
    model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
  endtask

  task automatic consume_one(int chan, int q);
    model.cons_script[chan].push_back(q);
    wait_consumes();
  endtask

  // A completion made with the host's table as it stands, then held back so
  // that a posted invalidation can pass it. The caller sets tr_deliver_pause
  // before the request goes out.
  task automatic hold_completion(int q, logic [35:0] page, output int tag);
    key_t key;
    int index;
    int t;
    key = make_key(model.q_pasid_valid[q], model.q_pasid[q], page);
    index = -1;
    t = 0;
    while (index < 0) begin
      foreach (model.tr_pending[i])
        if (index < 0 && model.tr_pending[i].key == key && model.tr_pending[i].generated &&
            !model.tr_pending[i].held) index = i;
      if (index < 0) begin
        @(posedge core_clk);
        t++;
        if (t > 3000) fail_now($sformatf("translation: expected a request for page %h of queue %0d, saw none", page, q));
      end
    end
    model.tr_pending[index].held = 1;
    tag = model.tr_pending[index].tag;
    model.tr_deliver_pause = 0;
  endtask

  task automatic wait_generated(int tag, int timeout = 3000);
    int index;
    int t;
    t = 0;
    index = model.tr_find_tag(tag);
    while (index < 0 || !model.tr_pending[index].generated) begin
      @(posedge core_clk);
      t++;
      if (t > timeout) fail_now($sformatf("translation: expected the completion for tag %0d made within %0d cycles, saw none", tag, timeout));
      index = model.tr_find_tag(tag);
    end
  endtask

  function automatic void release_completion(int tag);
    int index;
    index = model.tr_find_tag(tag);
    if (index >= 0) model.tr_pending[index].held = 0;
  endfunction

  function automatic bit queues_used_up(int list[$], logic [15:0] ends[int]);
    foreach (list[i]) if (16'(model.q_next[list[i]] - ends[list[i]]) >= 16'h8000) return 0;
    return 1;
  endfunction

  // Workload: sustained refill with misses and invalidations, a burst from full
  // rings, and consume latency without bank conflict.
  task automatic test_workload();
    int list[$];
    int header_list[$];
    int payload_list[$];
    int latency_list[$];
    logic [15:0] initial_end[int];
    int q;
    int inv_a;
    int inv_b;
    int avail;
    longint tr_start;
    longint ok_start;
    longint lat_start;
    longint cpl_start;
    real start_ns;
    real end_ns;
    real sustained;
    real burst;
    max_cycles = 24000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 4);
    configure_queues(list, 7, 2);
    model.info("queues configured");

    // two 2 KB buffers a page, one page in ten new
    model.buffers_per_page = 2;
    model.new_page_permille = 100;
    model.hot_pages = 4;
    model.dr_lat_min = 60;
    model.dr_lat_max = 100;
    model.tr_lat_min = 150;
    model.tr_lat_max = 250;
    foreach (list[i]) model.post(list[i], POST_WINDOW);
    wait_quiet();

    // Sustained phase: software keeps every queue posted ahead, both channels
    // ask at full rate, and counting starts once every buffer that was on chip
    // at the start has been consumed.
    foreach (list[i]) initial_end[list[i]] = model.q_tail[list[i]];
    auto_list = list;
    auto_window = POST_WINDOW;
    auto_post = 1;
    header_list = list;
    payload_list.delete();
    for (int i = 0; i < list.size(); i++) payload_list.push_back(list[(i + 2) % list.size()]);
    consume_from(CHANNEL_HEADER, header_list, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, payload_list, MODE_ROUND_ROBIN, 100, -1);
    while (!queues_used_up(list, initial_end)) begin
      @(posedge core_clk);
      if (model.cycle > max_cycles - 8000)
        fail_now("workload: expected the initial ring contents consumed, saw some still on chip");
    end
    model.meas_ok = 0;
    model.meas_on = 1;
    tr_start = model.tr_requests;
    ok_start = model.ok_total;
    lat_start = model.tr_lat_sum;
    cpl_start = model.tr_completions;
    start_ns = $realtime / 1ns;
    cycles(200);
    q = list[5];
    inv_a = issue_inv_for(q, hot_page(q), 0);
    cycles(700);
    q = list[9];
    inv_b = issue_inv_for(q, (hot_page(q) & ~36'hF) | 36'h7, 1);
    cycles(1100);
    model.meas_on = 0;
    end_ns = $realtime / 1ns;
    if (model.invs[inv_a].t_accept < 0 || model.invs[inv_b].t_accept < 0)
      model.error("workload: expected both invalidations taken inside the sustained window, saw one still waiting");
    sustained = real'(model.meas_ok) / real'(model.meas_last - model.meas_first + 1);
    model.info($sformatf("sustained window: cycles %0d to %0d, %0d OK records, %0d translations, invalidations taken at %0d and %0d",
                         model.meas_first, model.meas_last, model.meas_ok, model.tr_requests - tr_start,
                         model.invs[inv_a].t_accept, model.invs[inv_b].t_accept));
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

    // Burst from full rings, the two channels on different slices. Every ring
    // holds the same count and nothing is left to fetch, so no refill write
    // asks for a bubble during the burst.
    foreach (list[i]) begin
      avail = int'(16'(model.q_tail[list[i]] - model.q_next[list[i]]));
      if (avail < POST_WINDOW) model.post(list[i], POST_WINDOW - avail);
    end
    wait_quiet();
    header_list.delete();
    payload_list.delete();
    foreach (list[i]) begin
      if (model.slice_of(list[i]) < 2) header_list.push_back(list[i]);
      else payload_list.push_back(list[i]);
    end
    model.meas_ok = 0;
    model.meas_on = 1;
    consume_from(CHANNEL_HEADER, header_list, MODE_ROUND_ROBIN, 100, header_list.size() * POST_WINDOW);
    consume_from(CHANNEL_PAYLOAD, payload_list, MODE_ROUND_ROBIN, 100, payload_list.size() * POST_WINDOW);
    while (model.cons_budget[0] != 0 || model.cons_budget[1] != 0) @(posedge core_clk);
    wait_consumes();
    model.meas_on = 0;
    burst = real'(model.meas_ok) / real'(model.meas_last - model.meas_first + 1);
    model.info($sformatf("burst window: cycles %0d to %0d, %0d OK records", model.meas_first, model.meas_last,
                         model.meas_ok));
    $display("FIGURE burst_buffers_per_cycle %0.3f", burst);

    // Latency: no refill and no walk in flight, so no request meets a hold;
    // empty and disabled queues too, and the channels meet at the slices.
    foreach (list[i]) model.post(list[i], 8);
    wait_quiet();
    latency_list = list;
    for (int s = 0; s < 4; s++) latency_list.push_back(model.queue_of(s, QUEUES_PER_SLICE - 1));
    model.latency_records.delete();
    model.latency_strict = 1;
    consume_from(CHANNEL_HEADER, latency_list, MODE_RANDOM, 80, 300);
    consume_from(CHANNEL_PAYLOAD, latency_list, MODE_RANDOM, 80, 300);
    while (model.cons_budget[0] != 0 || model.cons_budget[1] != 0) @(posedge core_clk);
    wait_consumes();
    model.latency_strict = 0;
    model.latency_review();
    $display("FIGURE consume_latency_cycles %0d", model.latency_max_strict);
    drain_and_audit(list);
  endtask

  // Core reset alone in mid-traffic, with a descriptor read of queue 7, tags
  // and an invalidation outstanding; then the same beats and tags are used
  // again, and accesses wait at every port for the first cycle after it.
  // Then a ring reset alone.
  task automatic test_reset();
    int list[$];
    int inv;
    int inv_after;
    int tags_at_reset[$];
    logic [63:0] reads_at_reset[$];
    int reused;
    int read_again;
    bit found;
    int t;
    longint ok_before;
    max_cycles = 26000;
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
    model.tr_deliver_pause = 1;
    foreach (list[i]) model.post(list[i], 8);
    consume_from(CHANNEL_HEADER, list, MODE_RANDOM, 50, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 50, -1);
    t = 0;
    while (model.tr_pending.size() < 4) begin
      @(posedge core_clk);
      t++;
      if (t > 4000) fail_now($sformatf("reset: expected 4 translations outstanding, saw %0d", model.tr_pending.size()));
    end
    model.dr_pause = 1;
    model.post(7, 4);
    found = 0;
    t = 0;
    while (!found) begin
      @(posedge core_clk);
      foreach (model.dr_pending[i]) if (model.queue_of_address(model.dr_pending[i].addr) == 7) found = 1;
      t++;
      if (t > 2000) fail_now("reset: expected a descriptor read of queue 7 outstanding, saw none");
    end
    inv = issue_inv_for(list[0], hot_page(list[0]), 0);
    wait_accepted(inv);
    cycles(12);
    foreach (model.tr_pending[i]) tags_at_reset.push_back(model.tr_pending[i].tag);
    foreach (model.dr_pending[i])
      if (model.queue_of_address(model.dr_pending[i].addr) == 7) reads_at_reset.push_back(model.dr_pending[i].addr);
    model.info($sformatf("core reset with %0d descriptor reads (%0d of queue 7) and %0d translations outstanding, tag 0 %s",
                         model.dr_pending.size(), reads_at_reset.size(), model.tr_pending.size(),
                         model.tag_busy[0] ? "among them" : "not among them"));

    // The host discards every response to a request made before the reset.
    consume_stop();
    core_reset_assert();
    model.tr_deliver_pause = 0;
    model.dr_pause = 0;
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
    reg_expect(HOP_SLICE + 2, REG_SLICE_CTRL, 32'h0, '1);
    ring_wait_idle();
    wait_invalidations();
    if (!model.invs[inv].dropped)
      model.error("reset: expected the invalidation pending at the core reset dropped, saw its inv_cpl");

    // Same queues and start indices, so the same beat addresses, with new
    // descriptors; the tags start again from a full free list.
    setup_slices(THRESHOLD, 1);
    configure_queues(list, 6, 3, 1);
    model.tr_lat_min = 20;
    model.tr_lat_max = 60;
    model.dr_log.delete();
    model.dr_logging = 1;
    model.new_page_permille = 1000;
    foreach (list[i]) model.post(list[i], 8);
    consume_all(list);
    model.dr_logging = 0;
    read_again = 0;
    foreach (reads_at_reset[i]) foreach (model.dr_log[j]) if (model.dr_log[j] == reads_at_reset[i]) read_again++;
    reused = 0;
    foreach (tags_at_reset[i]) if (model.tag_requests[tags_at_reset[i]] > 0) reused++;
    model.info($sformatf("after the reset: %0d reads of a beat outstanding at it, %0d of %0d tags requested again",
                         read_again, reused, tags_at_reset.size()));
    if (read_again == 0)
      model.error("reset: expected the beat of queue 7 outstanding at the reset read again, saw no such read");
    if (reused == 0)
      model.error("reset: expected a tag outstanding at the reset requested again, saw none");

    // ring reset alone while register reads are on the ring and the core keeps
    // consuming; reads wait for the first ring cycle after it
    auto_list = list;
    auto_window = 16;
    auto_post = 1;
    model.new_page_permille = 400;
    consume_from(CHANNEL_HEADER, list, MODE_RANDOM, 70, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 70, -1);
    cycles(300);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++)
        void'(model.ring_request(0, slice_hop(list[i]), queue_reg(list[i], 0), '0, 1,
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
      if (model.ok_total == ok_before)
        model.error("reset: expected consumes to go on during the ring reset, saw no OK record");
      ring_wait_idle(8000);
      model.ring_staging = 1;
      for (int i = 0; i < 8; i++)
        reg_expect(slice_hop(list[i]), queue_reg(list[i], 0), qcfg_value(list[i], 1), 32'h801F_FFFF);
      reg_expect(HOP_XTA, REG_XTA_CTRL, 32'h1, 32'h1);
      model.ring_flush();
      ring_wait_idle(8000);
      cycles(100);
    end
    drain_and_audit(list);
    ring_during_core_reset();
  endtask

  // Ring requests at the partitions' nodes when a core reset begins, with the
  // reset moved over their time at the nodes in steps of 4 cycles. A request
  // answered OK returns the value from before the reset. One answered with
  // status 1 returns its own data word. The context row written through
  // CTX_HI is SRAM, so it shows after the reset whether that write was made.
  task automatic ring_during_core_reset();
    localparam int ROW = QUEUES - 1;
    logic [11:0] row_high;
    logic [31:0] control;
    logic [31:0] old_high;
    logic [31:0] new_high;
    logic [31:0] read_word;
    logic [31:0] data;
    int status;
    int ids[5];
    int in_reset;
    int written_in_reset;
    int t;

    row_high = REG_XTA_CTX_BASE + 12'(2 * ROW + 1);
    in_reset = 0;
    written_in_reset = 0;
    held_context_known = 0;
    for (int k = 0; k < 18; k++) begin
      control = {23'h0, 1'b1, 2'b00, 6'(k + 8)};
      old_high = 32'h0000_1000 + 32'(k);
      new_high = 32'h0000_2000 + 32'(k);
      read_word = 32'hA5A5_0000 + 32'(k);
      for (int s = 0; s < 4; s++) reg_write(HOP_SLICE + s, REG_SLICE_CTRL, control);
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * ROW), 32'h5A5A_5A5A);
      reg_write(HOP_XTA, row_high, old_high);
      ring_wait_idle();

      model.ring_staging = 1;
      ids[0] = model.ring_request(1, HOP_XTA, row_high, new_high, 0, '0, '0, -1);
      for (int s = 0; s < 4; s++)
        ids[s + 1] = model.ring_request(0, HOP_SLICE + s, REG_SLICE_CTRL, read_word, 1, control, 32'hFFFF_FF3F, -1);
      model.ring_flush();
      t = 0;
      while (model.ring_send.size() > 0 || model.ring_sending) begin
        @(posedge core_clk);
        t++;
        if (t > 2000) fail_now("ring: expected the requests on the ring within 2000 cycles, saw them waiting");
      end
      cycles(4 * k);
      core_reset_assert();
      cycles(16);
      core_reset_release();
      wait_core_ready();
      ring_wait_idle(4000);

      foreach (ids[i]) begin
        status = model.ring_results[ids[i]].status;
        data = model.ring_results[ids[i]].data;
        if (status == int'(RING_STATUS_IN_RESET)) begin
          in_reset++;
          if (data != (i == 0 ? new_high : read_word))
            model.error($sformatf("reset: expected a ring request answered in a core reset to return its data word %08x, saw %08x",
                                  i == 0 ? new_high : read_word, data));
        end else if (status != int'(RING_STATUS_OK)) begin
          model.error($sformatf("reset: expected status 0 or 1 for a ring request at a core reset, saw %0d", status));
        end
      end
      reg_read(HOP_XTA, row_high, data, status);
      if (status != int'(RING_STATUS_OK) || (data != old_high && data != new_high))
        model.error($sformatf("reset: expected CTX_HI of row %0d %08x or %08x after a core reset, saw %08x status %0d",
                              ROW, old_high, new_high, data, status));
      else if (model.ring_results[ids[0]].status == int'(RING_STATUS_OK) && data != new_high)
        model.error($sformatf("reset: expected the CTX_HI write answered OK at a core reset made, saw row %0d high %08x",
                              ROW, data));
      else if (model.ring_results[ids[0]].status == int'(RING_STATUS_IN_RESET) && data == new_high)
        written_in_reset++;
    end
    model.info($sformatf("ring at a core reset: %0d of %0d requests answered with status 1, %0d CTX_HI writes made with status 1",
                         in_reset, 18 * 5, written_in_reset));
  endtask

  // Random backpressure and gaps on every valid/ready port, with misses,
  // failed translations and invalidations.
  task automatic test_backpressure();
    int list[$];
    int q;
    logic [35:0] page;
    max_cycles = 20000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 2);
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
      q = list[2 * i + 1];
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
      cycles(350);
      q = list[$urandom_range(list.size() - 1)];
      case (k % 4)
        0: void'(issue_inv_for(q, hot_page(q), 0));
        1: void'(issue_inv_for(q, (hot_page(q) & ~36'h3) | 36'h1, 1));
        2: void'(model.inv_issue(!model.q_pasid_valid[q], model.q_pasid[q] ^ 20'h1, hot_page(q), 0, 0));
        default: void'(issue_inv_for(q, hot_page(q) | 36'h1F, 1));
      endcase
      if (k % 2 == 0)
        for (int i = 0; i < 3; i++)
          reg_expect(slice_hop(list[i]), queue_reg(list[i], 0), qcfg_value(list[i], 1), 32'h801F_FFFF);
    end
    drain_and_audit(list);
  endtask

  // DR14: eight invalidations wait for one tag; a ninth is sent and then, in
  // PCIe order behind it, that tag's completion. Then all 128 tags and all 8
  // slots in use, with a ninth invalidation ahead of the completions, and a
  // 2 MB and a 1 GB range in slot 7.
  task automatic test_capacity();
    int list[$];
    int first[$];
    int ninth;
    logic [35:0] page;
    int q;
    max_cycles = 20000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 2);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 60;

    q = list[0];
    page = model.fresh_page();
    model.tr_gen_pause = 1;
    model.post_page(q, page);
    model.ring_doorbell(q);
    wait_requests(q, page, 1);
    for (int k = 0; k < SLOTS; k++) first.push_back(issue_inv_for(q, page, 0));
    foreach (first[i]) wait_accepted(first[i]);
    cycles(300);
    if (model.inv_accepted_pending() != SLOTS)
      model.error($sformatf("capacity: expected 8 invalidations waiting for the outstanding tag, saw %0d",
                            model.inv_accepted_pending()));
    ninth = issue_inv_for(list[1], model.fresh_page(), 0);
    model.tr_gen_pause = 0;
    wait_accepted(ninth, 400);
    wait_invalidations(5000);
    expect_requests("capacity", q, page, 2, "its first completion discarded for the eight slots, the second kept");
    consume_one(CHANNEL_HEADER, q);

    model.buffers_per_page = 1;
    model.new_page_permille = 1000;
    model.hot_pages = 1;
    model.tr_gen_pause = 1;
    first.delete();
    foreach (list[i]) model.post(list[i], POST_WINDOW);
    while (model.tags_in_use < TAGS) begin
      @(posedge core_clk);
      if (model.cycle > max_cycles / 2)
        fail_now($sformatf("capacity: expected all %0d tags in use, saw %0d", TAGS, model.tags_in_use));
    end
    cycles(200);
    if (model.tags_in_use != TAGS)
      model.error($sformatf("capacity: expected %0d tags in use, saw %0d", TAGS, model.tags_in_use));
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'(TAGS), 32'hFF);

    for (int k = 0; k < SLOTS; k++) begin
      q = model.tr_pending[k * 9].queue;
      page = model.tr_pending[k * 9].key[35:0];
      if (k % 3 == 2) page = model.fresh_page();
      first.push_back(issue_inv_for(q, page, k == 5));
    end
    foreach (first[i]) wait_accepted(first[i]);
    cycles(300);
    if (model.inv_accepted_pending() != SLOTS)
      model.error($sformatf("capacity: expected 8 invalidations waiting for their tags, saw %0d",
                            model.inv_accepted_pending()));
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'(TAGS) | 32'h0000_FF00, 32'hFFFF);
    ring_wait_idle();

    ninth = issue_inv_for(list[2], model.fresh_page(), 0);
    model.tr_gen_pause = 0;
    wait_accepted(ninth, 400);
    wait_invalidations();
    consume_all(list);
    for (int round = 0; round < 2; round++) slot_seven_range(list[0], round == 0 ? 9 : 18, round + 1, 2 + 16 * round);
    drain_and_audit(list);
  endtask

  // A 2 MB or 1 GB range (a mask of width bits) taken into slot 7, while seven
  // single-page invalidations hold slots 0 to 6 behind a held translation.
  // The queues of one slice share the request's PASID. Pages in the range
  // differ from the request's page in one high bit of the mask (a pair for
  // each bit, one also differing in bit 0), pages outside it in one bit above
  // the mask, and each page fills an aligned group of four entries so that it
  // lies in every bank. A probe queue looks pages up again: those outside that
  // were cached must still hit while the slot is pending, the first of each
  // pair inside must be translated again then, and the second of each pair
  // must miss once the invalidation is complete.
  task automatic slot_seven_range(int blocker, int width, int slice, int first_local);
    int queues[$];
    int probe[$];
    int blockers[$];
    int inv;
    int per_queue;
    logic [19:0] pasid;
    logic [35:0] page;
    logic [35:0] held;
    logic [35:0] pages[$];
    logic [35:0] pending_in[$];
    logic [35:0] later_in[$];
    logic [35:0] outside[$];
    int requests_out[$];
    int requests_in[$];
    bit cached[$];

    // The low six bits lie inside the mask and pick the DTC set, so they are
    // varied too, to keep the pages from evicting each other.
    page = (model.fresh_page() & ~((36'h1 << width) - 36'h1)) | ((36'h1 << (width - 1)) - 36'h1);
    for (int k = width - 6; k < width; k++) begin
      pending_in.push_back(page ^ (36'h1 << k) ^ 36'(2 * k + 40));
      later_in.push_back(page ^ (36'h1 << k) ^ 36'(2 * k + 41));
    end
    for (int k = width; k < PAGE_WIDTH; k++) outside.push_back(page ^ (36'h1 << k) ^ 36'(k));
    pages.push_back(page);
    foreach (pending_in[i]) pages.push_back(pending_in[i]);
    foreach (later_in[i]) pages.push_back(later_in[i]);
    foreach (outside[i]) pages.push_back(outside[i]);
    per_queue = POST_WINDOW / 4;
    for (int i = 0; i < (pages.size() + per_queue - 1) / per_queue; i++)
      queues.push_back(model.queue_of(slice, first_local + i));
    probe.push_back(model.queue_of((slice + 2) % 4, first_local));
    pasid = 20'h5A5A0 + 20'(width);
    configure_queues(queues, 6, 0, 0, int'(pasid));
    configure_queues(probe, 6, 0, 0, int'(pasid));
    foreach (pages[i]) repeat (4) model.post_page(queues[i / per_queue], pages[i]);
    foreach (queues[i]) model.ring_doorbell(queues[i]);
    wait_quiet(8000, 60);

    // a page outside that the probe finds without a request is cached
    while (outside.size() > POST_WINDOW - pending_in.size()) void'(outside.pop_back());
    foreach (outside[i]) requests_out.push_back(requests_for(probe[0], outside[i]));
    foreach (outside[i]) model.post_page(probe[0], outside[i]);
    model.ring_doorbell(probe[0]);
    wait_quiet(8000, 60);
    foreach (outside[i]) cached.push_back(requests_for(probe[0], outside[i]) == requests_out[i]);
    consume_all(probe);

    // slots 0 to 6 wait for a held translation
    held = model.fresh_page();
    model.tr_gen_pause = 1;
    model.post_page(blocker, held);
    model.ring_doorbell(blocker);
    wait_requests(blocker, held, 1);
    for (int k = 0; k < SLOTS - 1; k++) blockers.push_back(issue_inv_for(blocker, model.fresh_page(), 0));
    foreach (blockers[i]) wait_accepted(blockers[i]);
    cycles(100);

    // the probe's reads are held until the range has its slot
    foreach (pending_in[i]) requests_in.push_back(requests_for(probe[0], pending_in[i]));
    model.dr_pause = 1;
    foreach (pending_in[i]) model.post_page(probe[0], pending_in[i]);
    foreach (outside[i]) model.post_page(probe[0], outside[i]);
    model.ring_doorbell(probe[0]);
    while (model.dr_pending.size() == 0) @(posedge core_clk);
    inv = model.inv_issue(1, pasid, page, 1, 0);
    wait_accepted(inv);
    cycles(8);
    model.dr_pause = 0;
    cycles(200);
    if (model.invs[inv].t_cpl >= 0)
      model.error("capacity: expected the range in slot 7 pending behind the held translation, saw its inv_cpl");
    model.tr_gen_pause = 0;
    wait_invalidations(5000);
    wait_quiet(5000, 40);
    foreach (outside[i])
      if (cached[i])
        expect_requests("capacity", probe[0], outside[i], requests_out[i], "a page outside the pending range hits the DTC");
    foreach (pending_in[i])
      expect_requests("capacity", probe[0], pending_in[i], requests_in[i] + 1, "a hit in the pending range counts as a miss");
    consume_all(queues);
    consume_all(probe);

    // after the completion the purge has removed every page in the range
    requests_in.delete();
    foreach (later_in[i]) requests_in.push_back(requests_for(probe[0], later_in[i]));
    foreach (later_in[i]) model.post_page(probe[0], later_in[i]);
    model.ring_doorbell(probe[0]);
    consume_all(probe);
    foreach (later_in[i])
      expect_requests("capacity", probe[0], later_in[i], requests_in[i] + 1, "the purge removed the page in the range");
  endtask

  // DR1: an invalidation in the same cycle as a DTC hit and as a completion for
  // the same page; the offset sweeps over the lookup and build cycles. DR12:
  // two same-page descriptors on either side of a completed invalidation.
  task automatic test_dr1();
    int list[$];
    int q;
    int other;
    int inv;
    logic [35:0] page;
    max_cycles = 30000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.dr_lat_min = 12;
    model.dr_lat_max = 12;
    model.tr_lat_min = 30;
    model.tr_lat_max = 30;

    // the saved same-page result is a DTC hit, then the page is invalidated,
    // on the same queue and on another queue of the same PASID
    for (int variant = 0; variant < 2; variant++) begin
      q = list[0];
      other = list[variant];
      page = model.fresh_page();
      post_one(q, page);
      post_one(q, model.fresh_page());
      post_one(q, page);
      expect_requests("dr1", q, page, 1, "the second descriptor of the page hits the DTC");
      for (int i = 0; i < 3; i++) model.cons_script[i % 2].push_back(q);
      wait_consumes();
      inv = issue_inv_for(q, page, 0);
      wait_invalidations(3000);
      cycles(20);
      post_one(other, page);
      expect_requests("dr1", q, page, 2, "the descriptor after the completed invalidation is translated again");
      consume_one(CHANNEL_PAYLOAD, other);
    end

    // against a DTC hit
    for (int d = -3; d <= 10; d++) begin
      q = list[(d + 3) % 4];
      page = model.fresh_page();
      post_one(q, page);
      consume_one(CHANNEL_HEADER, q);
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
      wait_invalidations(3000);
      wait_quiet(3000, 40);
      consume_one(CHANNEL_PAYLOAD, q);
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
      wait_invalidations(3000);
      wait_quiet(3000, 40);
      consume_one(CHANNEL_HEADER, q);
    end
    drain_and_audit(list);
  endtask

  // DR2: a response port held not ready across an invalidation of the page in
  // flight; the completion must follow the delivery.
  task automatic test_dr2();
    int list[$];
    int inv;
    logic [35:0] shared;
    max_cycles = 16000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    model.latency_loose_limit = 0;
    for (int chan = 0; chan < 3; chan++) begin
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
      cycles(1000);
      if (model.invs[inv].t_cpl >= 0)
        model.error("dr2: expected inv_cpl after the records of the page waiting at the port, saw it before");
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
    max_cycles = 12000;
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
      model.error($sformatf("dr4: expected 5 FAULT records, saw %0d", model.status_count[STATUS_FAULT] - faults_before));
    key = make_key(model.q_pasid_valid[list[0]], model.q_pasid[list[0]], read_only);
    if (!model.tr_requests_for.exists(key) || model.tr_requests_for[key] < 2)
      model.error($sformatf("dr4: expected a translation request for each read-only descriptor, saw %0d",
                            model.tr_requests_for.exists(key) ? model.tr_requests_for[key] : 0));
    foreach (pair[i]) model.post(pair[i], 8);
    consume_all(pair);
    drain_and_audit(list);
  endtask

  // DR5: a core reset in mid-purge, with a second invalidation waiting in its
  // slot for a held completion. Neither completes, and after the reset every
  // page that was cached is translated again.
  task automatic test_dr5();
    int list[$];
    logic [35:0] pages[int][$];
    int requests_before[int][$];
    logic [35:0] held_page;
    int held_tag;
    int waiting;
    int range;
    int again;
    int missing;
    int cached;
    int extra;
    max_cycles = 20000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 1);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    foreach (list[i]) begin
      for (int k = 0; k < 6; k++) begin
        pages[list[i]].push_back(model.fresh_page());
        model.post_page(list[i], pages[list[i]][k]);
        model.post_page(list[i], pages[list[i]][k]);
      end
      model.ring_doorbell(list[i]);
    end
    consume_all(list);

    // The two descriptors of a page each sent a request (the second reused the
    // miss). Those 24 pages were translated in a burst, so a fill may have met
    // a full fill queue and been dropped, and the page then needs one request
    // more. A page translated alone, with the fill queue empty, must hit.
    foreach (list[i]) requests_before[list[i]].push_back(requests_for(list[i], pages[list[i]][0]));
    foreach (list[i]) model.post_page(list[i], pages[list[i]][0]);
    foreach (list[i]) model.ring_doorbell(list[i]);
    wait_quiet(5000, 40);
    cached = 0;
    foreach (list[i]) begin
      extra = requests_for(list[i], pages[list[i]][0]) - requests_before[list[i]][0];
      if (extra == 0) cached++;
      else if (extra > 1)
        model.error($sformatf("dr5: expected at most one more request for page %h after its burst, saw %0d",
                              pages[list[i]][0], extra));
    end
    model.info($sformatf("dr5: %0d of %0d pages of the burst still cached", cached, list.size()));
    consume_all(list);
    requests_before.delete();

    foreach (list[i]) begin
      pages[list[i]].push_back(model.fresh_page());
      post_one(list[i], pages[list[i]][$]);
    end
    foreach (list[i]) requests_before[list[i]].push_back(requests_for(list[i], pages[list[i]][$]));
    foreach (list[i]) begin
      model.post_page(list[i], pages[list[i]][$]);
      model.ring_doorbell(list[i]);
    end
    wait_quiet(5000, 40);
    foreach (list[i])
      expect_requests("dr5", list[i], pages[list[i]][$], requests_before[list[i]][0],
                      "a page translated alone is cached and hits the DTC");
    consume_all(list);
    requests_before.delete();

    // a slot waiting for a held completion, and a 512-page range that purges all 64 sets
    model.tr_deliver_pause = 1;
    held_page = model.fresh_page();
    model.post_page(list[1], held_page);
    model.ring_doorbell(list[1]);
    hold_completion(list[1], held_page, held_tag);
    waiting = issue_inv_for(list[1], held_page, 0);
    wait_accepted(waiting);
    range = issue_inv_for(list[0], (pages[list[0]][1] & ~36'h1FF) | 36'h0FF, 1);
    wait_accepted(range);
    cycles(30);
    foreach (list[i]) foreach (pages[list[i]][k]) requests_before[list[i]].push_back(requests_for(list[i], pages[list[i]][k]));
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_core_ready();
    if (!model.invs[waiting].dropped || !model.invs[range].dropped)
      model.error("dr5: expected both invalidations pending at the core reset dropped, saw an inv_cpl");
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'h0, 32'h0001_FFFF);
    ring_wait_idle();

    // first accesses after the reset: the same PASIDs and pages
    setup_slices(THRESHOLD, 1);
    configure_queues(list, 6, 0, 1);
    foreach (list[i]) begin
      foreach (pages[list[i]][k]) model.post_page(list[i], pages[list[i]][k]);
      model.ring_doorbell(list[i]);
    end
    consume_all(list);
    missing = 0;
    foreach (list[i]) foreach (pages[list[i]][k])
      if (requests_for(list[i], pages[list[i]][k]) == requests_before[list[i]][k]) missing++;
    if (missing > 0)
      model.error($sformatf("dr5: expected every page translated again after the core reset, saw %0d served without a request",
                            missing));

    // the ITags of the dropped invalidations are used again
    again = issue_inv_for(list[0], pages[list[0]][0], 0);
    if (model.invs[again].itag != model.invs[waiting].itag)
      model.info($sformatf("dr5: ITag %0d used after the reset", model.invs[again].itag));
    wait_invalidations(3000);
    foreach (list[i]) model.post(list[i], 4);
    drain_and_audit(list);
  endtask

  // DR6: consumes at full rate to one bank of one slice during a walk, first
  // with the rings full, then racing their refill, and slots loaded while
  // refill writes wait. DR16: both channels poll an empty queue whose head is
  // in bank 0, alone and with a walk waiting too, and then while a refill
  // write goes to another bank.
  task automatic test_dr6();
    int list[$];
    int all[$];
    int single[$];
    int count;
    int inv;
    int polled;
    int spare;
    longint answered;
    longint empty_before;
    longint start;
    max_cycles = 36000;
    power_on();
    setup_slices(THRESHOLD, 1);
    for (int lq = 0; lq < 8; lq++) list.push_back(model.queue_of(0, lq));
    polled = model.queue_of(1, 0);
    all = list;
    all.push_back(polled);
    configure_queues(all, 6, 0);
    model.buffers_per_page = 4;
    model.new_page_permille = 500;
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    model.latency_loose_limit = 40;
    foreach (list[i]) model.post(list[i], POST_WINDOW);
    wait_quiet();

    for (int part = 0; part < 2; part++) begin
      answered = model.cons_answered[0] + model.cons_answered[1];
      inv = issue_inv_for(list[3], page_of(list[3], model.q_next[list[3]] + 16'd2), 1);
      wait_accepted(inv);
      cycles(4);
      count = 0;
      for (int round = 0; round < POST_WINDOW; round++) begin
        foreach (list[i]) model.cons_script[i % 2].push_back(list[i]);
        count += list.size();
      end
      cycles(POST_WINDOW * 4);
      inv = issue_inv_for(list[5], page_of(list[5], model.q_next[list[5]] + 16'd1), 0);
      if (part == 0) begin
        wait_consumes();
        if (model.cons_answered[0] + model.cons_answered[1] - answered != longint'(count))
          model.error($sformatf("dr6: expected %0d records, saw %0d", count,
                                model.cons_answered[0] + model.cons_answered[1] - answered));
        if (!all_delivered(list)) model.error("dr6: expected every buffer of the full rings delivered, saw some left");
        wait_invalidations();
        foreach (list[i]) model.post(list[i], POST_WINDOW);
        cycles(30);
      end
    end
    wait_consumes();
    wait_invalidations();
    slots_behind_writes();

    single.push_back(polled);
    model.latency_loose_limit = 0;
    for (int part = 0; part < 2; part++) begin
      empty_before = model.status_count[STATUS_EMPTY];
      consume_from(CHANNEL_HEADER, single, MODE_ROUND_ROBIN, 100, -1);
      consume_from(CHANNEL_PAYLOAD, single, MODE_ROUND_ROBIN, 100, -1);
      cycles(40);
      if (part == 1) begin
        inv = issue_inv_for(list[0], model.fresh_page(), 0);
        wait_accepted(inv);
        cycles(2);
      end
      for (int i = 0; i < 4; i++) model.post_page(polled, model.fresh_page());
      model.ring_doorbell(polled);
      start = model.cycle;
      while (!all_delivered(single)) begin
        @(posedge core_clk);
        if (model.cycle - start > 1000) begin
          model.error($sformatf("dr6: expected the polled queue's 4 buffers within 1000 cycles%s, saw %0d",
                                part == 1 ? " with a walk waiting" : "",
                                int'(16'(model.q_next[polled] - (model.q_tail[polled] - 16'd4)))));
          break;
        end
      end
      if (part == 1) wait_invalidations(3000);
      consume_stop();
      wait_consumes();
      model.info($sformatf("dr6: %0d EMPTY records in %0d cycles while the refill of the polled queue waited",
                           model.status_count[STATUS_EMPTY] - empty_before, model.cycle - start));
      if (model.status_count[STATUS_EMPTY] - empty_before < (model.cycle - start) / 4)
        model.error($sformatf("dr6: expected the empty queue polled in most cycles, saw %0d EMPTY records in %0d cycles",
                              model.status_count[STATUS_EMPTY] - empty_before, model.cycle - start));
    end

    // Polls at full rate on one bank of slice 1 leave its other banks free,
    // so a refill write to another bank never waits and no poll meets a hold.
    spare = model.queue_of(1, 1);
    queue_start[spare] = 16'h0100 | 16'((int'(model.q_next[polled]) + 2) % 4);
    single.delete();
    single.push_back(spare);
    configure_queues(single, 6, 3);
    single.delete();
    single.push_back(polled);
    model.latency_records.delete();
    model.latency_strict = 1;
    consume_from(CHANNEL_HEADER, single, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, single, MODE_ROUND_ROBIN, 100, -1);
    cycles(30);
    model.post_page(spare, model.fresh_page());
    model.ring_doorbell(spare);
    cycles(300);
    consume_stop();
    wait_consumes();
    model.latency_strict = 0;
    model.latency_review();
    all.push_back(spare);
    model.latency_loose_limit = 64;
    drain_and_audit(all);
  endtask

  // Invalidations take slots 1 to 7 in consecutive cuts while refill writes
  // wait behind the walk of slot 0, which a held translation keeps busy at
  // XTA. Slices 1 and 2 each get one group of four entries, one for each
  // bank, just ahead of the cuts, and slice 0 gets its group just after them.
  // Nothing else is written, so each slot must drain with the writes that
  // were ahead of its broadcast alone. The offset of the cuts sweeps over the
  // arrival of the first groups.
  task automatic slots_behind_writes();
    int batch[$];
    int waiting[$];
    int latency_min;
    int latency_max;
    logic [35:0] warm[int];
    logic [35:0] held;
    for (int s = 0; s < 4; s++) batch.push_back(model.queue_of(s, 8));
    configure_queues(batch, 6, 0);
    foreach (batch[i]) begin
      warm[batch[i]] = model.fresh_page();
      repeat (4) model.post_page(batch[i], warm[batch[i]]);
      model.ring_doorbell(batch[i]);
    end
    consume_all(batch);
    latency_min = model.dr_lat_min;
    latency_max = model.dr_lat_max;
    model.dr_lat_min = 12;
    model.dr_lat_max = 12;

    for (int offset = 22; offset <= 44; offset++) begin
      held = model.fresh_page();
      model.tr_gen_pause = 1;
      model.post_page(batch[3], held);
      model.ring_doorbell(batch[3]);
      wait_requests(batch[3], held, 1);
      waiting.delete();
      waiting.push_back(issue_inv_for(batch[3], model.fresh_page(), 0));
      wait_accepted(waiting[0]);
      cycles(10);
      for (int i = 1; i <= 2; i++) begin
        repeat (4) model.post_page(batch[i], warm[batch[i]]);
        model.ring_doorbell(batch[i]);
      end
      cycles(offset - 12);
      repeat (4) model.post_page(batch[0], warm[batch[0]]);
      model.ring_doorbell(batch[0]);
      cycles(12);
      for (int k = 1; k < SLOTS; k++) waiting.push_back(issue_inv_for(batch[3], model.fresh_page(), 0));
      cycles(40);
      model.tr_gen_pause = 0;
      wait_invalidations(4000);
      consume_all(batch);
    end
    model.dr_lat_min = latency_min;
    model.dr_lat_max = latency_max;
  endtask

  // A completion for a tag that is not outstanding, and the refill stress with
  // software posting 4 KB buffers at an 8 KB stride (DR18).
  task automatic test_cases();
    int list[$];
    int q;
    max_cycles = 26000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 4);
    configure_queues(list, 6, 0, 0, 20'h5);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;

    // completions for a tag just completed and for one never used
    q = list[2];
    post_one(q, model.fresh_page());
    model.spurious_tag = model.last_completed_tag;
    cycles(40);
    if (model.spurious_tag >= 0)
      model.error($sformatf("cases: expected the completion for idle tag %0d taken, saw it still presented", model.spurious_tag));
    model.spurious_tag = TAGS - 1;
    cycles(40);
    if (model.spurious_tag >= 0)
      model.error($sformatf("cases: expected the completion for idle tag %0d taken, saw it still presented", model.spurious_tag));
    post_one(q, model.fresh_page());
    consume_all(list);

    // stress pages 2 apart, taken in turn
    refill_stress(list, 2, 1, 4);
    stress_pages.delete();
    drain_and_audit(list);
  endtask

  // Refill stress. Every buffer has a page of its own, all of them cached,
  // so every descriptor takes a DTC lookup; an invalidation of an unused page
  // comes every 1,000 cycles, and both channels consume at full rate. The
  // stress pages lie spacing apart, and software takes every step-th of them
  // in turn, so consecutive buffers are spacing x step pages apart. The
  // lookups must take more than one descriptor a cycle. We count the
  // descriptors taken at dr_rsp over the window, since the OK records also
  // count the entries that the rings held when the window opened.
  task automatic refill_stress(int list[$], int spacing, int step, int invalidations);
    real rate;
    real fetch_rate;
    longint window_start;
    int fetched;
    int inv;
    logic [35:0] base;
    logic [15:0] initial_end[int];
    longint tr_start;
    base = model.fresh_page() & ~36'h7F;
    stress_pages.delete();
    for (int k = 0; k < 128; k++) stress_pages.push_back(base + 36'(spacing * k));
    for (int round = 0; round < 2; round++) begin
      foreach (stress_pages[k]) model.post_page(list[k % list.size()], stress_pages[k]);
      foreach (list[i]) model.ring_doorbell(list[i]);
      wait_quiet(8000, 60);
      consume_all(list);
    end
    stress_next = 0;
    stress_step = step;
    for (int i = 0; i < POST_WINDOW / 4; i++) begin
      foreach (list[j]) begin
        for (int k = 0; k < 4; k++) begin
          model.post_page(list[j], stress_pages[stress_next % stress_pages.size()]);
          stress_next += stress_step;
        end
      end
    end
    foreach (list[i]) model.ring_doorbell(list[i]);
    wait_quiet(8000, 60);
    foreach (list[i]) initial_end[list[i]] = model.q_tail[list[i]];
    auto_list = list;
    auto_window = POST_WINDOW;
    auto_post = 1;
    consume_from(CHANNEL_HEADER, list, MODE_ROUND_ROBIN, 100, -1);
    consume_from(CHANNEL_PAYLOAD, list, MODE_RANDOM, 100, -1);
    while (!queues_used_up(list, initial_end)) begin
      @(posedge core_clk);
      if (model.cycle > max_cycles - 1000 * invalidations - 4000)
        fail_now("stress: expected the initial ring contents consumed, saw some still on chip");
    end
    model.meas_ok = 0;
    model.meas_on = 1;
    tr_start = model.tr_requests;
    beat_log_start();
    window_start = model.cycle;
    for (int k = 0; k < invalidations; k++) begin
      inv = issue_inv_for(list[k % list.size()], model.fresh_page(), 0);
      cycles(1000);
    end
    model.meas_on = 0;
    model.beat_logging = 0;
    fetched = 0;
    foreach (model.beat_count[i]) fetched += model.beat_count[i];
    fetch_rate = real'(fetched) / real'(model.cycle - window_start);
    rate = real'(model.meas_ok) / real'(model.meas_last - model.meas_first + 1);
    $display("refill stress: %0.3f buffers per cycle from cycle %0d to %0d, all hits on a page per buffer, %0d invalidations one every 1000 cycles, %0d translations",
             rate, model.meas_first, model.meas_last, invalidations, model.tr_requests - tr_start);
    $display("FIGURE refill_descriptors_per_cycle %0.3f", fetch_rate);
    if (fetch_rate <= 1.0)
      model.error($sformatf("refill stress: expected more than 1.000 descriptors a cycle taken at dr_rsp with pages %0d apart, saw %0.3f (%0.3f OK records a cycle)",
                            spacing * step, fetch_rate, rate));
    stress_step = 7;
  endtask

  // DR18: the cases run's refill stress alone, with the stress pages 2 apart
  // taken one after another. The pages are all even, which sent every lookup
  // to one SRAM while page bit 0 chose it.
  task automatic test_dr18();
    int list[$];
    max_cycles = 30000;
    power_on();
    setup_slices(THRESHOLD, 1);
    queue_range(list, 0, 4);
    configure_queues(list, 6, 0, 0, 20'h5);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    refill_stress(list, 2, 1, 4);
    stress_pages.delete();
    drain_and_audit(list);
  endtask

  function automatic int beats_for(logic [15:0] start, int count);
    return int'(14'(16'(start + 16'(count - 1)) >> 2) - 14'(start >> 2)) + 1;
  endfunction

  // Every queue of every slice is started, filled and drained once, each with
  // a context row of its own. Refill is off while the doorbells land, so that
  // every queue is eligible when it comes on and the picks can be judged.
  task automatic every_queue();
    int all[$];
    int q;
    int r;
    int posted[int];
    logic [63:0] word;
    logic [63:0] other;
    for (int i = 0; i < QUEUES; i++) all.push_back(i);
    for (int s = 0; s < 4; s++) reg_write(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, 1'b0, 2'b00, 6'(THRESHOLD)});
    ring_wait_idle();
    configure_queues(all, 6, 1);
    model.info("every queue configured");

    // QSTART of an enabled queue is ignored
    model.ring_staging = 1;
    foreach (all[i]) begin
      q = all[i];
      reg_write(slice_hop(q), queue_reg(q, 1), {16'h0000, queue_start[q] ^ 16'h8421});
      reg_expect(slice_hop(q), queue_reg(q, 1), {16'h0000, queue_start[q]}, 32'hFFFF_FFFF);
    end
    model.ring_flush();
    ring_wait_idle();

    // fill every queue with its own count, refill off until every doorbell
    // has landed
    foreach (all[i]) begin
      posted[all[i]] = 1 + $urandom_range(THRESHOLD - 1);
      model.post(all[i], posted[all[i]]);
    end
    while (model.db_queue.size() > 0 || db_valid) @(posedge core_clk);
    cycles(20);
    fairness_left.delete();
    fairness_wait.delete();
    foreach (all[i]) begin
      fairness_left[all[i]] = beats_for(queue_start[all[i]], posted[all[i]]);
      fairness_wait[all[i]] = 0;
      fairness_passed[all[i]] = '0;
    end
    foreach (fairness_slice_seen[s]) begin
      fairness_slice_seen[s] = 0;
      fairness_slice_wait[s] = 0;
    end
    fairness_worst = 0;
    fairness_slice_worst = 0;
    model.dr_ready_pct = 20;
    fairness_on = 1;
    fairness_slices = 1;
    for (int s = 0; s < 4; s++) reg_write(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD)});
    wait_quiet(20000, 100);
    fairness_on = 0;
    fairness_slices = 0;
    model.dr_ready_pct = 100;
    foreach (fairness_left[q])
      if (fairness_left[q] != 0)
        model.error($sformatf("fairness: expected %0d reads for queue %0d, saw %0d fewer", beats_for(queue_start[q], posted[q]),
                              q, fairness_left[q]));
    model.info($sformatf("refill picks: a queue waited at most %0d picks of its slice, a slice at most %0d reads of others",
                         fairness_worst, fairness_slice_worst));

    // Register writes read back under traffic. QCFG and the context rows are
    // written with the values they hold, so the traffic stays legal. The held
    // CTX_LO half must outlast every access between it and CTX_HI, writes to
    // other even addresses included.
    auto_list = all;
    auto_window = POST_WINDOW;
    auto_post = 1;
    consume_from(CHANNEL_HEADER, all, MODE_RANDOM, 80, -1);
    consume_from(CHANNEL_PAYLOAD, all, MODE_RANDOM, 80, -1);
    for (int s = 0; s < 4; s++) begin
      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD - 4 - s)});
      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD - 4 - s)}, '1);
      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD)});
      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, {23'h0, 1'b1, 2'b00, 6'(THRESHOLD)}, '1);
    end
    for (int k = 0; k < 4; k++) begin
      q = (k * 37 + 3) % QUEUES;
      r = (q + 5) % QUEUES;
      word = context_of(q);
      other = context_of(r);
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), word[31:0]);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * r), other[31:0], '1);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * r + 1), other[63:32], 32'h00FF_FFFF);
      reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
      reg_expect(HOP_XTA, REG_XTA_CTRL, 32'h1, '1);
      reg_write(HOP_XTA, REG_XTA_STATUS, ~word[31:0]);
      void'(model.ring_request(1, HOP_XTA, 12'h0F0, word[31:0] ^ 32'h0F0F_0F0F, 0, '0, '0, int'(RING_STATUS_NO_REG)));
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q + 1), word[63:32]);
      reg_write(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * r + 1), other[63:32]);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * q), word[31:0], '1);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * r), other[31:0], '1);
      reg_expect(HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * r + 1), other[63:32], 32'h00FF_FFFF);
    end
    model.ring_staging = 1;
    for (int s = 0; s < 4; s++) begin
      for (int lq = QUEUES_PER_SLICE - 4; lq < QUEUES_PER_SLICE; lq++) begin
        q = model.queue_of(s, lq);
        reg_write(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 1));
        reg_expect(slice_hop(q), queue_reg(q, 0), qcfg_value(q, 1), '1);
      end
    end
    model.ring_flush();
    ring_wait_idle();
    model.info("register writes under traffic read back");

    // drain, and every head and occupancy read back
    auto_post = 0;
    consume_stop();
    wait_consumes();
    consume_all(all);
    wait_quiet();
    model.ring_staging = 1;
    foreach (all[i]) begin
      q = all[i];
      reg_expect(slice_hop(q), queue_reg(q, 1), {16'h0, model.q_next[q]}, 32'hFFFF_FFFF);
      reg_expect(slice_hop(q), queue_reg(q, 3), 32'h0, 32'hFFFF_FFFF);
    end
    model.ring_flush();
    ring_wait_idle();
    model.info("every queue drained");
  endtask

  // The top forwards round robin from the slice after the last one forwarded.
  // With translation off, slice 0 fills XTA's refill FIFO with exactly four
  // requests, and then slice 1 and after it slice 3 wait in the top. Once
  // translation is on, slice 1 must go before slice 3.
  int spine_order[$];
  bit spine_recording = 0;

  always @(posedge core_clk) begin
    if (spine_recording && core_rst_n && dr_req_valid && dr_req_ready)
      spine_order.push_back(model.slice_of(model.queue_of_address(dr_req_data[63:0])));
  end

  task automatic spine_round_robin();
    int trio[$];
    int first;
    trio = '{model.queue_of(0, 5), model.queue_of(1, 5), model.queue_of(3, 5)};
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h0);
    ring_wait_idle();
    spine_order.delete();
    spine_recording = 1;
    first = 16 - int'(model.q_next[trio[0]] % 4);
    model.post(trio[0], first);
    cycles(60);
    model.post(trio[1], 8);
    cycles(60);
    model.post(trio[2], 8);
    cycles(60);
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
    ring_wait_idle();
    wait_quiet(5000, 40);
    spine_recording = 0;
    if (spine_order.size() < 6 || spine_order[0] != 0 || spine_order[1] != 0 || spine_order[2] != 0 ||
        spine_order[3] != 0 || spine_order[4] != 1 || spine_order[5] != 3)
      model.error($sformatf("spine: expected reads of slices 0 0 0 0 1 3 first, saw %p", spine_order));
    consume_all(trio);
  endtask

  // Register map: identity, reserved bits, missing registers, context rows,
  // queue registers, threshold and refill enable, DISABLED and EMPTY, every
  // queue of every slice with refill fairness and writes under traffic, the
  // top's forwarding order, and ring accesses during a core reset.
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
    max_cycles = 60000 * QUEUES_PER_SLICE / 32;
    power_on();

    // the engine's queue count is the package's: the last local queue and the
    // last context row answer, the next ones do not exist
    void'(model.ring_request(0, HOP_SLICE + 1, REG_QUEUE_BASE + 12'(4 * (QUEUES_PER_SLICE - 1)), '0, 0, '0, '0,
                             int'(RING_STATUS_OK)));
    void'(model.ring_request(0, HOP_SLICE + 1, REG_QUEUE_BASE + 12'(4 * QUEUES_PER_SLICE), '0, 0, '0, '0,
                             int'(RING_STATUS_NO_REG)));
    void'(model.ring_request(0, HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * QUEUES - 1), '0, 0, '0, '0, int'(RING_STATUS_OK)));
    void'(model.ring_request(0, HOP_XTA, REG_XTA_CTX_BASE + 12'(2 * QUEUES), '0, 0, '0, '0, int'(RING_STATUS_NO_REG)));
    reg_read(HOP_SLICE + 2, REG_SLICE_CTRL, slice_ctrl_reset, status);
    if (slice_ctrl_reset != '0) model.error($sformatf("registers: expected SLICE_CTRL reset value 00000000, saw %08x", slice_ctrl_reset));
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
    held_context_known = 0;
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
    model.cons_script[1].push_back(model.queue_of(3, QUEUES_PER_SLICE - 2));
    wait_consumes();
    cycles(100);
    reg_expect(slice_hop(q), queue_reg(q, 2), 32'h1240, 32'hFFFF);
    reg_expect(slice_hop(q), queue_reg(q, 3), 32'h0, 32'hFFFF_FFFF);
    ring_wait_idle();
    if (model.dr_requests != dr_before) model.error($sformatf("registers: expected no descriptor read for a disabled queue, saw %0d", model.dr_requests - dr_before));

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
    if (model.dr_requests != dr_before) model.error($sformatf("registers: expected no descriptor read with translation disabled, saw %0d", model.dr_requests - dr_before));
    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
    ring_wait_idle();
    wait_quiet(8000, 100);
    if (model.dr_requests == dr_before) model.error("registers: expected a descriptor read once translation was enabled, saw none");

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
    every_queue();
    spine_round_robin();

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
      model.error($sformatf("registers: expected RBP_STATUS bit 8 or status 1 during a core reset, saw status %0d data %08x", status, data));
    core_reset_release();
    wait_core_ready();
    reg_expect(HOP_SLICE + 2, REG_SLICE_CTRL, slice_ctrl_reset, '1);
    reg_expect(HOP_TOP, REG_RBP_STATUS, 32'h0, 32'h1FF);
    ring_wait_idle();
  endtask

  // Counterexamples of the protocol models (their README numbers them), one
  // directed case each, plus consumes racing a walk.
  task automatic test_murphi();
    int list[$];
    int q;
    int inv;
    int held[$];
    int second;
    int tag;
    int looked_up;
    logic [35:0] page;
    logic [35:0] blocker;
    max_cycles = 26000;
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

    // 2: the saved result is cleared at the cut, not at FIFO intake. A
    // descriptor of the page hits the DTC while its invalidation waits in the
    // intake FIFO behind eight slots; the next one comes after its cut.
    q = list[1];
    page = model.fresh_page();
    post_one(q, page);
    consume_one(CHANNEL_HEADER, q);
    model.tr_gen_pause = 1;
    blocker = model.fresh_page();
    model.post_page(list[0], blocker);
    model.ring_doorbell(list[0]);
    wait_requests(list[0], blocker, 1);
    held.delete();
    for (int k = 0; k < SLOTS; k++) held.push_back(issue_inv_for(list[2], model.fresh_page(), 0));
    foreach (held[i]) wait_accepted(held[i]);
    inv = issue_inv_for(q, page, 0);
    wait_accepted(inv);
    model.post_page(q, page);
    model.ring_doorbell(q);
    cycles(100);
    looked_up = requests_for(q, page);
    model.tr_gen_pause = 0;
    foreach (held[i]) while (model.invs[held[i]].t_cpl < 0) @(posedge core_clk);
    cycles(30);
    model.post_page(q, page);
    model.ring_doorbell(q);
    wait_invalidations(5000);
    wait_quiet(5000, 40);
    expect_requests("murphi", q, page, looked_up + 1, "the descriptor after the cut is looked up and translated again");
    for (int i = 0; i < 2; i++) model.cons_script[i].push_back(q);
    consume_one(CHANNEL_HEADER, list[0]);

    // DR15: a completion passed by an invalidation is discarded and requested
    // again. With two invalidations taken before it, one discard clears the
    // tag in both records; an invalidation taken after the repeated request
    // discards that one as well, once.
    for (int variant = 0; variant < 3; variant++) begin
      q = list[variant];
      page = model.fresh_page();
      model.tr_deliver_pause = 1;
      model.post_page(q, page);
      model.ring_doorbell(q);
      hold_completion(q, page, tag);
      inv = issue_inv_for(q, page, 0);
      wait_accepted(inv);
      if (variant == 1) begin
        second = issue_inv_for(q, page, 0);
        wait_accepted(second);
      end
      cycles(40);
      // the repeated request's completion is held as soon as it is made
      model.tr_hold_new = variant == 2;
      release_completion(tag);
      if (variant == 2) begin
        wait_requests(q, page, 2);
        wait_generated(tag);
        model.tr_hold_new = 0;
        second = issue_inv_for(q, page, 0);
        wait_accepted(second);
        cycles(40);
        release_completion(tag);
      end
      wait_invalidations(5000);
      wait_quiet(5000, 40);
      expect_requests("murphi", q, page, variant == 2 ? 3 : 2,
                      variant == 2 ? "discarded once for each invalidation taken while it was outstanding" :
                                     "the first completion discarded, the repeated one kept");
      consume_one(CHANNEL_PAYLOAD, q);
    end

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


  // Further checks, each run after a main test through +more=NAME. They start
  // from the quiet engine that the main test leaves and set up queues of
  // their own.

  function automatic void expect_revoked(string run, longint start_count, int count);
    longint seen;
    seen = model.status_count[STATUS_REVOKED] - start_count;
    if (seen != longint'(count))
      model.error($sformatf("%s: expected %0d REVOKED records, saw %0d", run, count, seen));
  endfunction

  function automatic bit all_generated();
    foreach (model.tr_pending[i]) if (!model.tr_pending[i].generated) return 0;
    return 1;
  endfunction

  function automatic logic [35:0] range_base(logic [35:0] page);
    return (page & ~36'h1FF) | 36'h0FF;
  endfunction

  // Eight invalidations of disjoint 2 MB ranges, one range to each slot, pass
  // completions held back for all 128 tags. Each completion lies in one range,
  // so exactly one slot must discard it, and over eight rounds every slot
  // takes every range. Entries of every range already sit in every slice and
  // must not come back OK. The entries of the repeated translations may come
  // back REVOKED when they land ahead of the walk. In the last round a
  // completion for each idle tag follows, and must leave the built entries as
  // they are.
  task automatic slot_ranges();
    int list[$];
    int inv[SLOTS];
    logic [19:0] pasid;
    logic [35:0] base[SLOTS];
    int t;
    queue_range(list, 8, 4);
    pasid = 20'h3C5A1;
    configure_queues(list, 6, 0, 0, int'(pasid));
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;

    for (int round = 0; round < SLOTS; round++) begin
      foreach (base[g]) base[g] = range_base(model.fresh_page());

      // built entries, two ranges in each queue and every range in every slice
      foreach (list[j]) begin
        for (int i = 0; i < 2; i++) model.post_page(list[j], base[2 * (j / 4) + i] ^ 36'(3 * j + 64 * i + 1));
        model.ring_doorbell(list[j]);
      end
      wait_quiet(8000, 60);

      // 128 misses, one page of each range in every queue, completions held
      model.tr_hold_new = 1;
      foreach (list[j]) begin
        for (int g = 0; g < SLOTS; g++) model.post_page(list[j], base[g] ^ 36'(16 * j + 2 * g + 128));
        model.ring_doorbell(list[j]);
      end
      t = 0;
      while (!(model.tr_pending.size() == TAGS && all_generated())) begin
        @(posedge core_clk);
        t++;
        if (t > 6000) fail_now($sformatf("slots: expected %0d completions made and held, saw %0d requests",
                                         TAGS, model.tr_pending.size()));
      end

      // slot k takes range k + round
      for (int k = 0; k < SLOTS; k++) begin
        inv[k] = model.inv_issue(1, pasid, base[(k + round) % SLOTS], 1, 0);
        wait_accepted(inv[k]);
      end
      cycles(100);
      if (model.inv_accepted_pending() != SLOTS)
        model.error($sformatf("slots: expected 8 invalidations waiting for the held tags, saw %0d",
                              model.inv_accepted_pending()));
      model.tr_hold_new = 0;
      foreach (model.tr_pending[i]) model.tr_pending[i].held = 0;
      wait_invalidations(8000);
      wait_quiet(8000, 60);
      foreach (list[j])
        for (int g = 0; g < SLOTS; g++)
          expect_requests("slots", list[j], base[g] ^ 36'(16 * j + 2 * g + 128), 2,
                          "its held completion discarded by the slot of its range");

      if (round == SLOTS - 1) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          model.spurious_tag = tag;
          t = 0;
          while (model.spurious_tag >= 0) begin
            @(posedge core_clk);
            t++;
            if (t > 200) fail_now($sformatf("slots: expected the completion for idle tag %0d taken, saw it waiting", tag));
          end
        end
        cycles(40);
      end

      consume_all(list);
    end
  endtask

  // Two pages of one DTC set, one row of one SRAM, stay cached, and a third
  // replaces the older one. Two of the four sets lie in each SRAM.
  task automatic dtc_ways();
    int list[$];
    logic [35:0] page[3];
    int q;
    queue_range(list, 16, 1);
    configure_queues(list, 6, 0);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    for (int set = 0; set < 4; set++) begin
      q = list[set];
      for (int i = 0; i < 3; i++) page[i] = model.dtc_page(model.fresh_page(), 6'(19 * set + 2), set % 2);
      post_one(q, page[0]);
      post_one(q, page[1]);
      post_one(q, page[0]);
      post_one(q, page[1]);
      expect_requests("ways", q, page[0], 1, "two pages of one set are both cached");
      expect_requests("ways", q, page[1], 1, "two pages of one set are both cached");
      post_one(q, page[2]);
      post_one(q, page[1]);
      post_one(q, page[0]);
      expect_requests("ways", q, page[1], 1, "a third page of the set replaces the older way");
      expect_requests("ways", q, page[0], 2, "a third page of the set replaces the older way");
      consume_all(list);
    end
  endtask

  // Slots 0 to count - 1 taken by single-page invalidations that wait for a
  // held translation of the blocker queue, so that the next invalidation
  // lands in slot count. The caller lets translations go on again.
  task automatic hold_slots(int count, int blocker);
    int waiting[$];
    logic [35:0] held;
    if (count == 0) return;
    held = model.fresh_page();
    model.tr_gen_pause = 1;
    model.post_page(blocker, held);
    model.ring_doorbell(blocker);
    wait_requests(blocker, held, 1);
    for (int k = 0; k < count; k++) waiting.push_back(issue_inv_for(blocker, model.fresh_page(), 0));
    foreach (waiting[i]) wait_accepted(waiting[i]);
  endtask

  // Lookups in a pending 2 MB range, made after the intake while the purge has
  // yet to reach their sets, must miss. Each masked bit has a page, and odd bits
  // flip bit 0 as well, so that the parity alternates and no set gets three.
  // The range takes each slot in turn, with the slots below it held, and its
  // pages start one place later each time, so each page meets both lookup lanes.
  task automatic range_lookups();
    int list[$];
    int blockers[$];
    int q;
    int inv;
    int earlier[$];
    bit cached;
    logic [35:0] base;
    logic [35:0] pages[$];
    queue_range(list, 17, 1);
    queue_range(blockers, 22, 1);
    configure_queues(list, 6, 0);
    configure_queues(blockers, 6, 0);
    model.dr_lat_min = 12;
    model.dr_lat_max = 12;
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    for (int slot = 0; slot < SLOTS; slot++) begin
      q = list[slot % 4];
      base = range_base(model.fresh_page());
      pages.delete();
      for (int k = 0; k < 9; k++) pages.push_back(base ^ (36'h1 << ((k + slot) % 9)) ^ 36'((k + slot) % 9 % 2));

      // posted until a round takes no request, since a fill may be dropped
      for (int round = 0; round < 4; round++) begin
        earlier.delete();
        foreach (pages[i]) earlier.push_back(requests_for(q, pages[i]));
        foreach (pages[i]) model.post_page(q, pages[i]);
        model.ring_doorbell(q);
        wait_quiet(5000, 40);
        consume_all(list);
        cached = 1;
        foreach (pages[i]) if (requests_for(q, pages[i]) != earlier[i]) cached = 0;
        if (cached) break;
      end
      if (!cached) model.error("range: expected the pages of the range cached within 4 rounds, saw requests in every round");

      hold_slots(slot, blockers[slot % 4]);
      model.dr_pause = 1;
      foreach (pages[i]) model.post_page(q, pages[i]);
      model.ring_doorbell(q);
      while (model.dr_pending.size() == 0) @(posedge core_clk);
      inv = issue_inv_for(q, base, 1);
      wait_accepted(inv);
      model.dr_pause = 0;
      foreach (pages[i]) wait_requests(q, pages[i], earlier[i] + 1);
      cycles(100);
      model.tr_gen_pause = 0;
      wait_invalidations(5000);
      wait_quiet(5000, 40);
      foreach (pages[i])
        expect_requests("range", q, pages[i], earlier[i] + 1, "a lookup after the intake of its range misses");
      consume_all(list);
      consume_all(blockers);
    end
    model.dr_lat_min = 8;
    model.dr_lat_max = 24;
  endtask

  // 33 invalidations in a row, so that every intake FIFO entry carries one,
  // each of a page with its top bits set that has an entry on chip.
  task automatic intake_entries();
    int list[$];
    logic [35:0] pages[$];
    longint revoked_before;
    queue_range(list, 18, 2);
    configure_queues(list, 6, 0);
    for (int k = 0; k < 33; k++) begin
      pages.push_back(model.fresh_page() | 36'hF_F000_0000);
      model.post_page(list[k % list.size()], pages[k]);
    end
    foreach (list[i]) model.ring_doorbell(list[i]);
    wait_quiet(5000, 40);
    revoked_before = model.status_count[STATUS_REVOKED];
    foreach (pages[k]) begin
      void'(issue_inv_for(list[k % list.size()], pages[k], 0));
      if (k % SLOTS == SLOTS - 1) wait_invalidations(5000);
    end
    wait_invalidations(5000);
    consume_all(list);
    expect_revoked("intake", revoked_before, pages.size());
  endtask

  // Queues whose PASIDs differ from the owner's in one bit, a queue for each
  // of the 20 bits in every slice, hold the owner's page. While an
  // invalidation for the owner's PASID is pending they are consumed in four
  // waves, one buffer of each queue at full rate, and must return OK. The
  // invalidation takes each slot in turn, with the slots below it held.
  task automatic pasid_neighbours();
    int owners[$];
    int others[$];
    int blockers[$];
    int all[$];
    int inv;
    logic [19:0] pasid;
    logic [35:0] page;
    longint revoked_before;
    queue_range(owners, 0, 1);
    queue_range(others, 1, 20);
    queue_range(blockers, 22, 1);
    pasid = 20'h6D2B5;
    foreach (owners[i]) begin
      model.q_pasid[owners[i]] = pasid;
      model.q_pasid_valid[owners[i]] = 1;
    end
    foreach (others[i]) begin
      model.q_pasid[others[i]] = pasid ^ (20'h1 << (model.local_of(others[i]) - 1));
      model.q_pasid_valid[others[i]] = 1;
    end
    all = owners;
    foreach (others[i]) all.push_back(others[i]);
    configure_queues(all, 6, 0, 1);
    configure_queues(blockers, 6, 0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      page = model.fresh_page();
      foreach (all[i]) begin
        repeat (4) model.post_page(all[i], page);
        model.ring_doorbell(all[i]);
      end
      wait_quiet(8000, 40);
      hold_slots(slot, blockers[slot % 4]);
      revoked_before = model.status_count[STATUS_REVOKED];
      inv = model.inv_issue(1, pasid, page, 0, 0);
      wait_accepted(inv);
      for (int k = 0; k < 4; k++) begin
        cycles(40);
        foreach (others[i]) model.cons_script[i % 2].push_back(others[i]);
        wait_consumes();
      end
      model.tr_gen_pause = 0;
      wait_invalidations(3000);
      consume_all(owners);
      expect_revoked("pasid", revoked_before, 4 * owners.size());
      consume_all(blockers);
    end
  endtask

  // Every queue holds entries of two pages that alternate every four buffers,
  // and one of the pages is invalidated. The first walk covers ring positions
  // 0 to 27 and is followed by a write to each queue before the consumes; the
  // second covers 4 to 31 while half the queues are consumed at full rate.
  task automatic revoked_entries();
    int all[$];
    int odd[$];
    int even[$];
    int inv;
    logic [19:0] pasid;
    logic [35:0] page[2];
    longint revoked_before;
    for (int q = 0; q < QUEUES; q++) begin
      all.push_back(q);
      if (model.local_of(q) % 2 == 1) odd.push_back(q);
      else even.push_back(q);
      queue_start[q] = 16'h0000;
    end
    pasid = 20'h1E0F3;
    configure_queues(all, 6, 3, 0, int'(pasid));

    for (int phase = 0; phase < 2; phase++) begin
      page[0] = model.fresh_page();
      page[1] = model.fresh_page();
      foreach (all[i]) begin
        for (int k = 0; k < POST_WINDOW; k++)
          model.post_page(all[i], page[int'(model.q_sw_tail[all[i]][2])]);
        model.ring_doorbell(all[i]);
      end
      wait_quiet(20000, 60);
      revoked_before = model.status_count[STATUS_REVOKED];
      inv = model.inv_issue(1, pasid, page[0], 0, 0);
      wait_accepted(inv);
      if (phase == 1) begin
        cycles(40);
        consume_from(CHANNEL_HEADER, odd, MODE_ROUND_ROBIN, 100, -1);
        consume_from(CHANNEL_PAYLOAD, odd, MODE_ROUND_ROBIN, 100, -1);
      end
      wait_invalidations(6000);
      consume_stop();
      wait_consumes();
      if (phase == 0) begin
        foreach (all[i]) begin
          model.post_page(all[i], model.fresh_page());
          model.ring_doorbell(all[i]);
        end
        wait_quiet(5000, 40);
      end
      consume_all(all, 40000);
      expect_revoked("entries", revoked_before, all.size() * (phase == 0 ? 16 : 12));

      // the second walk starts at ring position 4
      if (phase == 0) begin
        foreach (all[i]) model.post(all[i], 7);
        wait_quiet(5000, 40);
        consume_all(all);
      end
    end
  endtask

  // Review cases. Each is judged at the ports alone, and counts what it can
  // prove there about the state of XTA when the event is taken.

  // queues of the descriptors in the beats taken up to a cycle, in order
  function automatic void fetched_until(longint last_cycle, ref int order[$]);
    order.delete();
    foreach (model.beat_queue[i])
      if (model.beat_cycle[i] <= last_cycle)
        for (int k = 0; k < model.beat_count[i]; k++) order.push_back(model.beat_queue[i]);
  endfunction

  function automatic void beat_log_start();
    model.beat_queue.delete();
    model.beat_count.delete();
    model.beat_cycle.delete();
    model.beat_logging = 1;
  endfunction

  // Pages are posted to the listed queues, four to a queue, until a pass
  // makes no translation request. The last pass stays on chip.
  task automatic cache_pages(int list[$], logic [35:0] pages[$]);
    longint earlier;
    for (int pass = 0; pass < 3; pass++) begin
      earlier = model.tr_requests;
      foreach (pages[i]) model.post_page(list[(i / 4) % list.size()], pages[i]);
      foreach (list[i]) model.ring_doorbell(list[i]);
      wait_quiet(5000, 40);
      if (pass > 0 && model.tr_requests == earlier) return;
      if (pass < 2) consume_all(list);
    end
    model.error("cases: expected the pages cached within 3 passes, saw translation requests in every pass");
  endtask

  // The header channel polls an empty queue whose head lies in bank b, so
  // that bank of its slice is read in every cycle, and a refill write gets
  // it only through a cons_req_hold. The polls also take the slice's queue
  // read port, which its refill pick shares, so the owners' refill requests
  // go out first and the host holds their beats until the polls run. Each
  // owner has one buffer in bank b. Once the two credits and the slice
  // FIFO's two places are used, R stops at the slice's next hit, staging
  // fills and a beat waits at dr_rsp until the next write. A beat of one
  // descriptor that waits 4 cycles with no cut and no miss can only have
  // met a full staging behind a stopped R, since a free pipeline takes one
  // a cycle and the toggling ready delays a beat by one cycle at most. Each held header request frees bank b
  // for one cycle, and entries reach the bank in the order of their beats,
  // so of the owners' descriptors fetched by a cycle all but that many were
  // still unwritten then.
  localparam int HELD_BEAT = 4;

  task automatic start_polls(int poll);
    int polls[$];
    polls.push_back(poll);
    consume_from(CHANNEL_HEADER, polls, MODE_ROUND_ROBIN, 100, -1);
    cycles(16);
    header_waits = 0;
  endtask

  task automatic fill_behind_polls(int poll, int owners[$], logic [35:0] owner_page[int], output bit held,
                                   output int capacity);
    int order[$];
    int t;
    model.dr_pause = 1;
    foreach (owners[i]) begin
      model.post_page(owners[i], owner_page[owners[i]]);
      model.ring_doorbell(owners[i]);
    end
    t = 0;
    while (model.dr_pending.size() < owners.size() && t < 2000) begin
      @(posedge core_clk);
      t++;
    end
    start_polls(poll);
    beat_log_start();
    model.dr_pause = 0;
    t = 0;
    while (beat_wait < HELD_BEAT && t < 1000) begin
      @(posedge core_clk);
      t++;
    end
    held = beat_wait >= HELD_BEAT;
    fetched_until(model.cycle, order);
    capacity = order.size() - int'(header_waits);
  endtask

  // An invalidation of pages in use, taken while one slice's FIFO at XTA is
  // full and the slice's write buffers wait behind consumes at full rate.
  // 28 owners of the slice get one buffer each in bank b, on page P, page
  // P + 1 and other pages, all cached, and a queue of another slice keeps
  // entries of the same pages on chip. The invalidation of P (S = 1
  // in every other pair of rounds, which adds P + 1) is sent once a beat has
  // waited 4 cycles. No lookup misses before it, so R can only be stopped
  // by a full slice FIFO. R stays at the slice's next hit until a write frees
  // a credit and refills the FIFO at once, so the FIFO is still full when
  // the request is taken a cycle or two later, and the cut then has to empty
  // it while the polls go on. Every entry of the range that was looked up before the cut must come
  // back REVOKED after inv_cpl, and those looked up after it miss and are
  // translated again.
  task automatic inuse_invalidation();
    localparam int OWNERS = 28;
    localparam logic [19:0] PASID = 20'h2C4B7;
    int owners[2][$];
    int polled[2][4];
    int keeper[2];
    int all[$];
    int round_list[$];
    int order[$];
    logic [35:0] owner_page[int];
    logic [35:0] page;
    logic [35:0] warm[$];
    logic [35:0] others[$];
    int slice;
    int bank;
    bit size_bit;
    bit held;
    int capacity;
    int inv;
    longint tr_before;
    int range_before;
    int range_new;
    int range_total;
    int on_chip;
    int in_flight;
    int unwritten;
    longint holds;
    longint revoked_before;
    int revoked;
    int latency;
    int cuts_held = 0;
    int size_one = 0;
    longint holds_total = 0;
    int in_flight_total = 0;
    int on_chip_total = 0;
    int revoked_total = 0;
    int revoked_needed = 0;
    int longest = 0;

    probe_case = "inuse";
    setup_slices(THRESHOLD, 1);
    for (int s = 0; s < 2; s++) begin
      for (int lq = 0; lq < OWNERS; lq++) begin
        owners[s].push_back(model.queue_of(s, lq));
        queue_start[model.queue_of(s, lq)] = 16'h0100;
        all.push_back(model.queue_of(s, lq));
      end
      for (int b = 0; b < 4; b++) begin
        polled[s][b] = model.queue_of(s, 28 + b);
        queue_start[polled[s][b]] = 16'h0200 + 16'(b);
        all.push_back(polled[s][b]);
      end
      keeper[s] = model.queue_of(s + 2, 0);
      queue_start[keeper[s]] = 16'h0300;
      all.push_back(keeper[s]);
    end
    configure_queues(all, 6, 3, 0, int'(PASID));
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;

    // Slices 0 and 1 take turns, and each owner's next index moves one bank
    // on with every round of its slice.
    for (int round = 0; round < 8; round++) begin
      slice = round % 2;
      bank = round / 2;
      size_bit = (round / 2) % 2;
      page = model.fresh_page() & ~36'h1;
      others.delete();
      for (int i = 0; i < OWNERS / 2; i++) others.push_back(model.fresh_page());
      warm = others;
      warm.push_back(page);
      warm.push_back(page + 36'h1);
      round_list.delete();
      round_list.push_back(keeper[slice]);
      cache_pages(round_list, warm);
      on_chip = size_bit ? 2 : 1;

      foreach (owners[slice][i])
        owner_page[owners[slice][i]] = i % 4 == 1 ? page : (i % 4 == 3 ? page + 36'h1 : others[i / 2]);
      tr_before = model.tr_requests;
      fill_behind_polls(polled[slice][bank], owners[slice], owner_page, held, capacity);
      if (!held)
        model.error($sformatf("inuse: expected a beat held at dr_rsp by a full slice FIFO within 1000 cycles, saw none (round %0d)", round));
      if (model.tr_requests != tr_before)
        model.error($sformatf("inuse: expected only DTC hits before the invalidation, saw %0d translation requests (round %0d)",
                              model.tr_requests - tr_before, round));

      if (held && model.tr_requests == tr_before) cuts_held++;
      inv = model.inv_issue(1, PASID, page, size_bit, $urandom_range(3) == 0);
      wait_accepted(inv, 500);
      holds = header_waits;
      range_before = requests_for(keeper[slice], page) + (size_bit ? requests_for(keeper[slice], page + 36'h1) : 0);
      cycles(4);

      fetched_until(model.invs[inv].t_accept, order);
      unwritten = 0;
      foreach (order[i]) if (owner_page.exists(order[i])) unwritten++;
      unwritten -= int'(header_waits);
      in_flight = 0;
      for (int i = order.size() - 1; i >= 0 && unwritten > 0; i--) begin
        if (!owner_page.exists(order[i])) continue;
        unwritten--;
        if (owner_page[order[i]] == page || (size_bit && owner_page[order[i]] == page + 36'h1)) in_flight++;
      end

      // the polls go on through the cut and the start of the walk
      cycles(196);
      consume_stop();
      wait_consumes();
      model.beat_logging = 0;
      wait_invalidations(4000);
      latency = int'(model.invs[inv].t_cpl - model.invs[inv].t_accept);
      wait_quiet(6000, 40);

      range_new = requests_for(keeper[slice], page) + (size_bit ? requests_for(keeper[slice], page + 36'h1) : 0)
                - range_before;
      range_total = on_chip;
      foreach (owners[slice][i])
        if (i % 4 == 1 || (size_bit && i % 4 == 3)) range_total++;
      revoked_before = model.status_count[STATUS_REVOKED];
      round_list = owners[slice];
      round_list.push_back(keeper[slice]);
      consume_all(round_list);
      revoked = int'(model.status_count[STATUS_REVOKED] - revoked_before);
      if (revoked < range_total - range_new || revoked > range_total)
        model.error($sformatf("inuse: expected %0d to %0d REVOKED records of the range (%0d entries, %0d translated after the intake), saw %0d (round %0d)",
                              range_total - range_new, range_total, range_total, range_new, revoked, round));
      if (holds == 0)
        model.error($sformatf("inuse: expected refill writes held behind the polls before the invalidation, saw no cons_req_hold (round %0d)", round));
      if (in_flight == 0)
        model.error($sformatf("inuse: expected entries of the range unwritten at the intake, saw none (round %0d)", round));
      model.info($sformatf("inuse round %0d: slice %0d bank %0d S %0d, beat held %0d cycles at the intake, %0d holds, %0d entries of the range unwritten and %0d on chip, %0d REVOKED, inv_cpl after %0d cycles",
                           round, slice, bank, size_bit, beat_wait, holds, in_flight, on_chip, revoked, latency));
      if (size_bit) size_one++;
      holds_total += holds;
      in_flight_total += in_flight;
      on_chip_total += on_chip;
      revoked_total += revoked;
      revoked_needed += range_total - range_new;
      if (latency > longest) longest = latency;
    end
    probe_case = "";
    $display("inuse invalidation: 8 invalidations, %0d with S = 1, %0d taken with a beat held by a full slice FIFO, %0d holds before them, %0d entries of the range unwritten and %0d on chip, %0d REVOKED of at least %0d, inv_cpl within %0d cycles",
             size_one, cuts_held, holds_total, in_flight_total, on_chip_total, revoked_total, revoked_needed, longest);
    if (cuts_held != 8)
      model.error($sformatf("inuse: expected all 8 invalidations taken with a beat held by a full slice FIFO, saw %0d", cuts_held));
    drain_and_audit(all);
  endtask

  // descriptor reads of a slice's queues waiting at the host or taken
  function automatic int requests_of_slice(int slice);
    int count;
    count = 0;
    foreach (model.dr_pending[i])
      if (model.slice_of(model.queue_of_address(model.dr_pending[i].addr)) == slice) count++;
    foreach (model.beat_queue[i]) if (model.slice_of(model.beat_queue[i]) == slice) count++;
    return count;
  endfunction

  // A core reset while hit entries wait in a slice FIFO, descriptors are in
  // the lookup pipeline and both lanes carry entries. Slices 1 to 3 refill
  // from a burst of cached pages whose consecutive pages alternate in parity,
  // so the lookups take two descriptors a cycle and the lanes two entries.
  // In the middle of the burst slice 0 gets six entries in bank 0 while the
  // header channel polls that bank, so two wait in its write buffer and the
  // next ones in its FIFO until the holds let them in. The ports cannot see the FIFOs
  // or the lanes, so the reset is taken in the first cycle in which they show
  // the three conditions as far as they can:
  // - slice 0 has an entry ahead of its write buffer. Of its descriptors
  //   fetched, at most one for each hold seen has been written and two more
  //   hold the credits, so any beyond those are still in XTA, in staging,
  //   the lookup pipeline or the FIFO.
  // - descriptors are in the lookup pipeline, because a beat was taken in
  //   the last 3 cycles, and no descriptor retires that soon after its beat.
  // - the lanes carried two entries in a cycle not long before. Of the
  //   descriptors fetched in the last 128 cycles all but 20 (beat, staging
  //   and the four FIFOs) have left on the lanes, which is more than 128.
  // tests/run_bench.sh reads the FIFOs, the pipeline and the lanes at the
  // reset as well.
  // After the reset the queues restart at the same indices, so an entry or
  // credit left over would meet the new ones. Every cached page must be
  // translated again, and slice 0 must take as many descriptors for bank 0
  // before a beat waits as it did before the reset.
  task automatic reset_inflight();
    localparam logic [19:0] PASID = 20'h1A6D3;
    localparam int WINDOW = 128;
    localparam int PAGES = 48;
    int owners[$];
    int waiting[$];
    int burst[$];
    int warm_list[$];
    int all[$];
    int poll;
    logic [35:0] owner_page[int];
    logic [35:0] pages[$];
    logic [35:0] base;
    logic [15:0] restart[int];
    int requests_before[int];
    bit held;
    int capacity[2];
    int settled;
    int fifo_bound;
    int lanes_bound;
    int best_fifo;
    int best_lanes;
    int recent;
    int held_beat;
    int all_polls[$];
    int again;
    int t;
    bit proven;
    longint tr_before;

    setup_slices(THRESHOLD, 1);
    for (int lq = 0; lq < 22; lq++) begin
      owners.push_back(model.queue_of(0, lq));
      queue_start[model.queue_of(0, lq)] = 16'h0100;
    end
    for (int lq = 22; lq < 28; lq++) begin
      waiting.push_back(model.queue_of(0, lq));
      queue_start[model.queue_of(0, lq)] = 16'h0100;
    end
    for (int lq = 0; lq < 8; lq++) begin
      for (int s = 1; s < 4; s++) begin
        burst.push_back(model.queue_of(s, lq));
        queue_start[model.queue_of(s, lq)] = 16'h0400;
      end
    end
    poll = model.queue_of(0, 28);
    queue_start[poll] = 16'h0200;
    all = {owners, waiting, burst};
    all.push_back(poll);
    configure_queues(all, 6, 3, 0, int'(PASID));
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    model.dr_lat_min = 12;
    model.dr_lat_max = 12;
    base = model.fresh_page() & ~36'h3F;
    for (int k = 0; k < PAGES; k++) pages.push_back(base | 36'(k ^ (k >> 1)));
    for (int i = 0; i < PAGES / 4; i++) warm_list.push_back(burst[i]);
    cache_pages(warm_list, pages);
    consume_all(burst);

    // slice 0 bank 0 before the reset
    foreach (owners[i]) owner_page[owners[i]] = pages[i];
    tr_before = model.tr_requests;
    fill_behind_polls(poll, owners, owner_page, held, capacity[0]);
    consume_stop();
    wait_consumes();
    if (!held || model.tr_requests != tr_before)
      model.error($sformatf("reset: expected a beat held by slice 0's full FIFO before the reset, with hits only, saw %0s and %0d translation requests",
                            held ? "one" : "none", model.tr_requests - tr_before));
    consume_all(owners);

    // Burst for slices 1 to 3, and slice 0's entries behind its first 24
    // beats. Slice 0's refill requests go out before the polls start.
    tr_before = model.tr_requests;
    beat_log_start();
    foreach (burst[j]) begin
      for (int k = 0; k < 12; k++) model.post_page(burst[j], pages[(12 * j + k) % PAGES]);
      model.ring_doorbell(burst[j]);
    end
    t = 0;
    while (model.beat_queue.size() < 24 && t < 2000) begin
      @(posedge core_clk);
      t++;
    end
    foreach (waiting[i]) begin
      model.post_page(waiting[i], pages[PAGES - 1 - i]);
      model.ring_doorbell(waiting[i]);
    end
    t = 0;
    while (requests_of_slice(0) < waiting.size() && t < 2000) begin
      @(posedge core_clk);
      t++;
    end
    all_polls.push_back(poll);
    consume_from(CHANNEL_HEADER, all_polls, MODE_ROUND_ROBIN, 100, -1);
    header_waits = 0;
    t = 0;
    proven = 0;
    best_fifo = -99;
    best_lanes = -99;
    while (!proven && t < 600) begin
      @(posedge core_clk);
      t++;
      settled = 0;
      foreach (model.beat_queue[i]) if (model.slice_of(model.beat_queue[i]) == 0) settled++;
      fifo_bound = settled - 2 - int'(header_waits);
      recent = 0;
      foreach (model.beat_cycle[i]) if (model.beat_cycle[i] > model.cycle - WINDOW) recent += model.beat_count[i];
      lanes_bound = recent - 20 - WINDOW;
      if (fifo_bound > best_fifo) best_fifo = fifo_bound;
      if (lanes_bound > best_lanes) best_lanes = lanes_bound;
      held_beat = model.beat_cycle.size() > 0 ? int'(model.cycle - model.beat_cycle[$]) : 99;
      proven = fifo_bound >= 1 && held_beat <= 3 && lanes_bound >= 1 && model.tr_requests == tr_before;
    end
    model.info($sformatf("reset: at the reset %0d entries at least ahead of slice 0's write buffer, the last beat taken %0d cycles before, two entries on the lanes in %0d cycles at least of the last %0d",
                         fifo_bound, held_beat, lanes_bound, WINDOW));
    if (!proven)
      model.error($sformatf("reset: expected an entry ahead of a write buffer, a beat just taken and two lanes busy within 600 cycles, saw at best %0d entries and %0d two-lane cycles",
                            best_fifo, best_lanes));
    foreach (waiting[i]) restart[waiting[i]] = model.q_next[waiting[i]];
    foreach (burst[i]) restart[burst[i]] = model.q_next[burst[i]];
    probe_case = "reset";
    consume_stop();
    core_reset_assert();
    model.beat_logging = 0;
    cycles(20);
    probe_case = "";
    core_reset_release();
    wait_core_ready();

    // the same queues at the same indices
    setup_slices(THRESHOLD, 1);
    foreach (restart[q]) queue_start[q] = restart[q];
    foreach (owners[i]) queue_start[owners[i]] = 16'h0100;
    configure_queues(all, 6, 3, 0, int'(PASID));
    foreach (pages[k]) requests_before[k] = requests_for(poll, pages[k]);
    foreach (pages[i]) model.post_page(warm_list[i / 4], pages[i]);
    foreach (warm_list[i]) model.ring_doorbell(warm_list[i]);
    wait_quiet(5000, 40);
    again = 0;
    foreach (pages[k]) if (requests_for(poll, pages[k]) > requests_before[k]) again++;
    if (again != PAGES)
      model.error($sformatf("reset: expected all %0d cached pages translated again after the core reset, saw %0d", PAGES, again));
    consume_all(burst);

    // a fill dropped after the reset leaves its page to miss once more
    cache_pages(warm_list, pages);
    consume_all(burst);
    tr_before = model.tr_requests;
    fill_behind_polls(poll, owners, owner_page, held, capacity[1]);
    consume_stop();
    wait_consumes();
    if (!held || model.tr_requests != tr_before)
      model.error($sformatf("reset: expected a beat held by slice 0's full FIFO after the reset, with hits only, saw %0s and %0d translation requests",
                            held ? "one" : "none", model.tr_requests - tr_before));
    if (capacity[1] != capacity[0])
      model.error($sformatf("reset: expected slice 0 to take %0d descriptors for bank 0 before a beat waits, as before the reset, saw %0d",
                            capacity[0], capacity[1]));
    consume_all(owners);
    $display("reset in flight: %0d entries at least ahead of slice 0's write buffer, the last beat taken %0d cycles before, two lanes busy in %0d cycles at least of the last %0d; after it %0d of %0d cached pages translated again, %0d descriptors taken for bank 0 before a beat waits (%0d before the reset)",
             fifo_bound, held_beat, lanes_bound, WINDOW, again, PAGES, capacity[1], capacity[0]);
    model.dr_lat_min = 8;
    model.dr_lat_max = 24;
    drain_and_audit(all);
  endtask

  // Consumes of the listed queues on the header channel, count of each in
  // turn, with their records logged. first gives each queue's head before.
  task automatic consume_logged(int list[$], int count, output logic [15:0] first[int]);
    first.delete();
    foreach (list[i]) first[list[i]] = model.q_next[list[i]];
    model.record_log.delete();
    model.record_logging = 1;
    foreach (list[i]) repeat (count) model.cons_script[CHANNEL_HEADER].push_back(list[i]);
    wait_consumes();
    model.record_logging = 0;
  endtask

  // The logged records of queue q: count of them, from buffer first on, all
  // with the given status
  function automatic void expect_records(string run, int q, logic [15:0] first, int count, int status);
    int seen;
    logic [127:0] r;
    seen = 0;
    foreach (model.record_log[i]) begin
      if (model.record_log[i].queue != q) continue;
      r = model.record_log[i].data;
      if (r[RECORD_STATUS_LSB +: 3] != 3'(status) || r[RECORD_BUFID_LSB +: 16] != first + 16'(seen))
        model.error($sformatf("%s: expected status %0d from queue %0d, saw buffer %0d with status %0d (expected buffer %0d)",
                              run, status, q, r[RECORD_BUFID_LSB +: 16], r[RECORD_STATUS_LSB +: 3], first + 16'(seen)));
      seen++;
    end
    if (seen != count)
      model.error($sformatf("%s: expected %0d records of queue %0d, saw %0d", run, count, q, seen));
  endfunction

  task automatic expect_occupancy(int list[$], int count);
    model.ring_staging = 1;
    foreach (list[i]) reg_expect(slice_hop(list[i]), queue_reg(list[i], 3), 32'(count), '1);
    model.ring_flush();
    ring_wait_idle();
  endtask

  // An invalidation without a PASID covers its range in every queue. Queue 6
  // holds eight entries of a page under PASID 0x33, then six queues with
  // PASID valid 0 and the field 0x55 + qid hold six each of another page.
  // One with a PASID covers only a queue whose PASID is valid and equal, so
  // of three queues with a third page queue 6 alone is revoked, and queue 7
  // (field 0x33, valid 0) and queue 5 (0x34, valid 1) return OK.
  task automatic pasid_match();
    localparam logic [19:0] PASID = 20'h00033;
    int owner_list[$];
    int fields[$];
    int third[$];
    int inv;
    logic [35:0] page;
    logic [15:0] first[int];
    setup_slices(THRESHOLD, 1);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    owner_list.push_back(6);
    configure_queues(owner_list, 6, 0, 0, int'(PASID));
    for (int q = 8; q < 14; q++) begin
      fields.push_back(q);
      model.q_pasid[q] = 20'h00055 + 20'(q);
      model.q_pasid_valid[q] = 0;
    end
    configure_queues(fields, 6, 0, 1);

    // queue 6, invalidated without a PASID in ITag 21
    page = model.fresh_page();
    repeat (8) model.post_page(6, page);
    model.ring_doorbell(6);
    wait_quiet(5000, 40);
    expect_occupancy(owner_list, 8);
    inv = model.inv_issue(0, 20'h0, page, 0, 0, 21);
    if (model.invs[inv].itag != 21)
      fail_now($sformatf("pasid match: expected ITag 21 free, saw ITag %0d given", model.invs[inv].itag));
    wait_invalidations(5000);
    consume_logged(owner_list, 8, first);
    expect_records("pasid match", 6, first[6], 8, STATUS_REVOKED);

    // queues without a valid PASID
    page = model.fresh_page();
    foreach (fields[i]) begin
      repeat (6) model.post_page(fields[i], page);
      model.ring_doorbell(fields[i]);
    end
    wait_quiet(5000, 40);
    expect_occupancy(fields, 6);
    inv = model.inv_issue(0, 20'h0, page, 0, 0);
    wait_invalidations(5000);
    consume_logged(fields, 6, first);
    foreach (fields[i]) expect_records("pasid match", fields[i], first[fields[i]], 6, STATUS_REVOKED);

    // an invalidation with a PASID
    model.q_pasid[7] = PASID;
    model.q_pasid_valid[7] = 0;
    model.q_pasid[5] = PASID + 20'h1;
    model.q_pasid_valid[5] = 1;
    third = '{7, 5};
    configure_queues(third, 6, 0, 1);
    third.push_front(6);
    page = model.fresh_page();
    foreach (third[i]) begin
      repeat (4) model.post_page(third[i], page);
      model.ring_doorbell(third[i]);
    end
    wait_quiet(5000, 40);
    expect_occupancy(third, 4);
    inv = model.inv_issue(1, PASID, page, 0, 0);
    wait_invalidations(5000);
    consume_logged(third, 4, first);
    expect_records("pasid match", 6, first[6], 4, STATUS_REVOKED);
    expect_records("pasid match", 7, first[7], 4, STATUS_OK);
    expect_records("pasid match", 5, first[5], 4, STATUS_OK);
  endtask

  // A QCFG write that changes a queue's PASID marks the entries then on chip,
  // which return REVOKED, so an invalidation of the old PASID leaves none of
  // them OK. The queue is disabled, given the new PASID and enabled again.
  // Entries requested after the change, and writes that keep the PASID,
  // leave records OK, and QSTART clears the marks of a change.
  task automatic pasid_change();
    localparam logic [19:0] OLD_PASID = 20'h00041;
    localparam logic [19:0] NEW_PASID = 20'h00042;
    int single[$];
    int q;
    int inv;
    logic [35:0] page;
    logic [15:0] first[int];
    setup_slices(THRESHOLD, 1);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    q = model.queue_of(1, 6);
    single.push_back(q);
    configure_queues(single, 6, 0, 0, int'(OLD_PASID));
    page = model.fresh_page();
    repeat (8) model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    expect_occupancy(single, 8);

    // disabled, given the new PASID, enabled
    reg_write(slice_hop(q), queue_reg(q, 0), {1'b0, 10'h000, 1'b1, OLD_PASID});
    reg_write(slice_hop(q), queue_reg(q, 0), {1'b0, 10'h000, 1'b1, NEW_PASID});
    reg_write(slice_hop(q), queue_reg(q, 0), {1'b1, 10'h000, 1'b1, NEW_PASID});
    ring_wait_idle();
    model.q_pasid[q] = NEW_PASID;

    // the old PASID's page invalidated
    inv = model.inv_issue(1, OLD_PASID, page, 0, 0);
    wait_invalidations(5000);
    consume_logged(single, 8, first);
    expect_records("pasid change", q, first[q], 8, STATUS_REVOKED);

    // requested after the change, and kept through a disable
    repeat (4) model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    reg_write(slice_hop(q), queue_reg(q, 0), {1'b0, 10'h000, 1'b1, NEW_PASID});
    reg_write(slice_hop(q), queue_reg(q, 0), {1'b1, 10'h000, 1'b1, NEW_PASID});
    ring_wait_idle();
    consume_logged(single, 4, first);
    expect_records("pasid change", q, first[q], 4, STATUS_OK);

    // a change with four entries on chip, then QSTART
    repeat (4) model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    expect_occupancy(single, 4);
    configure_queues(single, 6, 0, 0, int'(OLD_PASID));
    repeat (4) model.post_page(q, page);
    model.ring_doorbell(q);
    wait_quiet(5000, 40);
    consume_logged(single, 4, first);
    expect_records("pasid change", q, first[q], 4, STATUS_OK);
  endtask

  // Tag 0's request waits at tr_req and tag 1's behind it. In the cycle in
  // which the host takes tag 0's request it also gives a completion for
  // tag 1 (frame 0xcdef000001), and tag 1's request goes in the next cycle.
  // That completion is ignored, so tag 1's buffer gets the frame of the
  // host's own completion.
  task automatic stray_completion();
    int single[$];
    int q;
    int t;
    logic [35:0] pages[2];
    logic [127:0] stray;
    logic [39:0] frame;
    logic [15:0] first[int];
    key_t key;
    setup_slices(THRESHOLD, 1);
    model.tr_lat_min = 20;
    model.tr_lat_max = 40;
    q = model.queue_of(2, 6);
    single.push_back(q);
    configure_queues(single, 6, 0);
    if (model.tags_in_use != 0)
      fail_now($sformatf("stray: expected every tag free, saw %0d in use", model.tags_in_use));

    // both requests wait, tag 0's at tr_req
    model.tr_ready_pct = 0;
    cycles(2);
    foreach (pages[i]) begin
      pages[i] = model.fresh_page();
      model.post_page(q, pages[i]);
    end
    model.ring_doorbell(q);
    t = 0;
    while (tr_req_valid !== 1'b1) begin
      @(posedge core_clk);
      t++;
      if (t > 2000) fail_now("stray: expected a translation request offered within 2000 cycles, saw none");
    end
    cycles(40);
    reg_expect(HOP_XTA, REG_XTA_STATUS, 32'd2, 32'hFF);
    ring_wait_idle();
    if (tr_req_data[TR_TAG_LSB +: 7] != 7'd0 || tr_cpl_ready !== 1'b1)
      fail_now($sformatf("stray: expected tag 0's request offered and tr_cpl_ready 1, saw tag %0d and %b",
                         tr_req_data[TR_TAG_LSB +: 7], tr_cpl_ready));

    // tag 1's completion in the cycle of tag 0's request
    stray = '0;
    stray[CPL_READ_BIT] = 1'b1;
    stray[CPL_WRITE_BIT] = 1'b1;
    stray[CPL_FRAME_LSB +: 40] = 40'hCD_EF00_0001;
    model.stray_data = stray;
    model.stray_cycle = -1;
    model.stray_with_request = 1;
    model.spurious_tag = 1;
    t = 0;
    while (model.stray_cycle < 0) begin
      @(posedge core_clk);
      t++;
      if (t > 100) fail_now("stray: expected the completion for tag 1 taken within 100 cycles, saw it waiting");
    end
    model.stray_data = 128'h0F0F_0000;
    wait_quiet(5000, 40);
    if (model.tag_request_cycle[0] != model.stray_cycle || model.tag_request_cycle[1] != model.stray_cycle + 1)
      model.error($sformatf("stray: expected tag 0's request taken in the completion's cycle %0d and tag 1's in the next, saw cycles %0d and %0d",
                            model.stray_cycle, model.tag_request_cycle[0], model.tag_request_cycle[1]));

    // both buffers on the frames of the host's own completions
    consume_logged(single, 2, first);
    expect_records("stray", q, first[q], 2, STATUS_OK);
    for (int i = 0; i < model.record_log.size() && i < 2; i++) begin
      key = make_key(model.q_pasid_valid[q], model.q_pasid[q], pages[i]);
      frame = model.record_log[i].data[RECORD_ADDR_LSB + 12 +: 40];
      if (!model.current_frame.exists(key) || frame != model.current_frame[key])
        model.error($sformatf("stray: expected the frame of tag %0d's completion for buffer %0d, saw frame %h",
                              i, first[q] + 16'(i), frame));
    end
  endtask

  // Ring edges after a ring reset up to the first with rr_in_ready set, and
  // whether a word was taken at that edge
  int ring_ready_edges = -1;
  int ring_first_ready;
  bit ring_first_taken;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ready_edges = 0;
    end else if (ring_ready_edges >= 0) begin
      ring_ready_edges++;
      if (rr_in_ready === 1'b1) begin
        ring_first_ready = ring_ready_edges;
        ring_first_taken = rr_in_valid === 1'b1;
        ring_ready_edges = -1;
      end
    end
  end

  // Ring resets of 20 ring cycles while the core runs, asserted and released
  // at four phases of ring_clk. A read of RBP_ID or RBP_STATUS is offered
  // during the reset, a read of RBP_ID waits behind it, and both must be
  // answered normally, the first taken at the first rr_in_ready.
  task automatic ring_rearm();
    int ids[2];
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    int status;
    string ready_edges;
    ready_edges = "";
    ring_wait_idle();
    for (int round = 0; round < 4; round++) begin
      addr = round % 2 == 0 ? REG_RBP_ID : REG_RBP_STATUS;
      value = round % 2 == 0 ? RBP_ID_VALUE : 32'h0;
      mask = round % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_01FF;
      @(posedge ring_clk);
      #(ring_period_ns * (0.1 + 0.22 * round) * 1ns);
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      ids[0] = model.ring_read_expect(HOP_TOP, addr, value, mask);
      ids[1] = model.ring_read_expect(HOP_TOP, REG_RBP_ID, RBP_ID_VALUE, '1);
      repeat (16) @(posedge ring_clk);
      #(ring_period_ns * (0.1 + 0.22 * round) * 1ns);
      ring_rst_n = 1'b1;
      ring_wait_idle(4000);
      if (!ring_first_taken)
        model.error($sformatf("ring rearm: expected the read offered during the reset taken at the first rr_in_ready, edge %0d after the release, saw rr_in_valid 0",
                              ring_first_ready));
      ready_edges = {ready_edges, $sformatf(" %0d", ring_first_ready)};
      foreach (ids[i]) begin
        status = model.ring_results[ids[i]].status;
        data = model.ring_results[ids[i]].data;
        if (status != int'(RING_STATUS_OK) || ((data ^ (i == 0 ? value : RBP_ID_VALUE)) & (i == 0 ? mask : '1)) != '0)
          model.error($sformatf("ring rearm: expected read %0d of 0x%03x after the ring reset answered with status 0 and %08x, saw status %0d and %08x (round %0d)",
                                i + 1, i == 0 ? addr : REG_RBP_ID, i == 0 ? value : RBP_ID_VALUE, status, data, round));
      end
    end
    model.info($sformatf("ring rearm: rr_in_ready first set at ring edge%s after the releases", ready_edges));
  endtask

  task automatic run_more(string name);
    max_cycles = model.cycle + 60000;
    model.info($sformatf("then %s", name));
    case (name)
      "slot_ranges":      slot_ranges();
      "dtc_ways":         begin dtc_ways(); range_lookups(); end
      "intake_entries":   intake_entries();
      "revoked_entries":  begin pasid_neighbours(); revoked_entries(); end
      "inuse_invalidation": inuse_invalidation();
      "reset_inflight":   reset_inflight();
      "pasid_match":      pasid_match();
      "pasid_change":     pasid_change();
      "stray_completion": stray_completion();
      "ring_rearm":       ring_rearm();
      default:            model.error($sformatf("expected a known check name, saw %s", name));
    endcase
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
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "capacity":     test_capacity();
      "dr1":          test_dr1();
      "dr2":          test_dr2();
      "dr4":          test_dr4();
      "dr5":          test_dr5();
      "dr6":          test_dr6();
      "cases":        test_cases();
      "registers":    test_registers();
      "murphi":       test_murphi();
      "dr18":         test_dr18();
      "inuse_invalidation", "reset_inflight", "pasid_match", "pasid_change", "stray_completion",
      "ring_rearm": begin
        max_cycles = 60000;
        power_on();
        setup_slices(THRESHOLD, 1);
        run_more(test_name);
      end
      default:        model.error($sformatf("expected a known run name, saw %s", test_name));
    endcase
    // checks that follow the run, with commas between their names
    if ($value$plusargs("more=%s", more_name)) begin
      int from = 0;
      for (int i = 0; i <= more_name.len(); i++) begin
        if (i == more_name.len() || more_name[i] == ",") begin
          run_more(more_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    finish_run();
  end

endmodule
