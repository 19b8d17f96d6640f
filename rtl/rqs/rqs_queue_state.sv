// Per-queue pointers, configuration and entry flags
//
// Every queue keeps its PASID, enable, head, tail and occupancy in flops, plus a
// lap bit and a revoked flag for each of its on-chip entries. A write of QCFG
// that changes the PASID or its valid bit loads the queue's stale count with
// its occupancy, the entries requested under the old PASID and not yet
// consumed; the consume check counts them down and reads each as revoked. The
// lap bit holds
// bit log2(D) of the index last written to the entry, so the entry is ready for
// a head of the same lap and a consume needs no clear. Each group of a queue
// sits behind its own clock gate, opened by the events that can change it. The
// lookups for the consume pipeline, the refill pick and the register ring are
// plain multiplexers, and the refill eligibility of every queue is formed here.
module rqs_queue_state
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned DEPTH         = 1024 / QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH      = $clog2(QUEUES_PER_SLICE),
  localparam int unsigned DIDX_WIDTH    = $clog2(DEPTH),
  localparam int unsigned ROW_LOW_WIDTH = DIDX_WIDTH - 2,
  localparam int unsigned OCC_WIDTH     = $clog2(DEPTH + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  db_valid,
  input  logic [LQ_WIDTH-1:0]                   db_queue,
  input  logic [INDEX_WIDTH-1:0]                db_tail,

  input  logic [LQ_WIDTH-1:0]                   lookup_queue,
  output logic [INDEX_WIDTH-1:0]                lookup_head,
  output logic                                  lookup_enable,
  output logic [DEPTH-1:0]                      lookup_lap,

  input  logic                                  advance,
  input  logic [LQ_WIDTH-1:0]                   consume_queue,
  input  logic [DIDX_WIDTH-1:0]                 consume_entry,
  input  logic [INDEX_WIDTH-1:0]                advance_head,
  output logic [PASID_WIDTH:0]                  check_pasid,
  output logic                                  check_revoked,  // revoked flag or stale count

  input  logic [BANKS-1:0]                      fill_write,
  input  logic [BANKS-1:0][7:0]                 fill_row,
  input  logic [BANKS-1:0]                      fill_lap,

  input  logic [BANKS-1:0]                      mark,
  input  logic [BANKS-1:0][ROW_LOW_WIDTH-1:0]   mark_row,
  input  logic [LQ_WIDTH-1:0]                   mark_queue,

  input  logic                                  refill_update,
  input  logic [LQ_WIDTH-1:0]                   refill_queue,
  input  logic [2:0]                            refill_count,
  input  logic                                  refill_drained,

  input  logic                                  config_write,
  input  logic                                  pasid_change,
  input  logic                                  start_write,
  input  logic [LQ_WIDTH-1:0]                   write_queue,
  input  logic [31:0]                           write_data,

  input  logic [LQ_WIDTH-1:0]                   read_queue,
  output logic [INDEX_WIDTH-1:0]                read_head,
  output logic [INDEX_WIDTH-1:0]                read_tail,
  output logic [OCC_WIDTH-1:0]                  read_occupancy,
  output logic [PASID_WIDTH:0]                  read_pasid,
  output logic                                  read_enable,

  input  logic [5:0]                            threshold,
  input  logic                                  refill_enable,
  output logic [QUEUES_PER_SLICE-1:0]           eligible
);

  localparam int unsigned LOOKUP_WIDTH = INDEX_WIDTH + 1 + DEPTH;
  localparam int unsigned CHECK_WIDTH  = PASID_WIDTH + 1 + OCC_WIDTH + DEPTH;
  localparam int unsigned READ_WIDTH   = 2 * INDEX_WIDTH + OCC_WIDTH + PASID_WIDTH + 2;

  logic [QUEUES_PER_SLICE-1:0]                  enable;
  logic [QUEUES_PER_SLICE-1:0][OCC_WIDTH-1:0]   occupancy;
  logic [QUEUES_PER_SLICE-1:0][LOOKUP_WIDTH-1:0] lookup_data;
  logic [QUEUES_PER_SLICE-1:0][CHECK_WIDTH-1:0] check_data;
  logic [QUEUES_PER_SLICE-1:0][READ_WIDTH-1:0]  read_data;
  logic [DEPTH-1:0]                             check_revoked_vector;
  logic [OCC_WIDTH-1:0]                         check_stale;
  logic                                         check_entry_revoked;
  logic [OCC_WIDTH-1:0]                         stale_next;
  logic [QUEUES_PER_SLICE-1:0]                  doorbell_hits;
  logic [QUEUES_PER_SLICE-1:0]                  advance_hits;
  logic [QUEUES_PER_SLICE-1:0]                  refill_hits;
  logic [QUEUES_PER_SLICE-1:0]                  write_hits;
  logic [QUEUES_PER_SLICE-1:0]                  mark_hits;
  logic [BANKS-1:0][QUEUES_PER_SLICE-1:0]       fill_hits;
  logic [PASID_WIDTH+1:0]                       config_value;
  logic [INDEX_WIDTH-1:0]                       start_value;
  logic [DEPTH-1:0]                             start_lap_value;
  logic                        reset_n;
  logic [QUEUES_PER_SLICE-1:0] pending;
  logic [QUEUES_PER_SLICE-1:0] pending_next;
  logic [DEPTH-1:0]       start_from;
  logic [DEPTH-1:0]       start_lap;

  // lookups
  rqs_select #(
    .WIDTH (LOOKUP_WIDTH),
    .COUNT (QUEUES_PER_SLICE)
  ) u_lookup_select (
    .data  (lookup_data),
    .index (lookup_queue),
    .value ({lookup_head, lookup_enable, lookup_lap})
  );

  rqs_select #(
    .WIDTH (CHECK_WIDTH),
    .COUNT (QUEUES_PER_SLICE)
  ) u_check_select (
    .data  (check_data),
    .index (consume_queue),
    .value ({check_pasid, check_stale, check_revoked_vector})
  );

  rqs_select #(
    .WIDTH (1),
    .COUNT (DEPTH)
  ) u_revoked_select (
    .data  (check_revoked_vector),
    .index (consume_entry),
    .value (check_entry_revoked)
  );

  // The queue that advances is the one looked up here, so its stale count
  // steps down from this read.
  assign check_revoked = check_entry_revoked | (check_stale != '0);
  assign stale_next    = (check_stale == '0) ? '0 : check_stale - OCC_WIDTH'(1);

  rqs_select #(
    .WIDTH (READ_WIDTH),
    .COUNT (QUEUES_PER_SLICE)
  ) u_read_select (
    .data  (read_data),
    .index (read_queue),
    .value ({read_head, read_tail, read_occupancy, read_pasid, read_enable})
  );

  // Each queue registers the pin reset itself, beside this stage for the
  // shared write buses and the pending flags, to keep the reset fanout small.
  // The keep attribute stops synthesis from merging these equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // After QSTART every entry must look unready to the next head that reaches
  // it, so its lap is set opposite to that head's lap.
  always_comb begin
    start_from = DEPTH'(1) << write_data[DIDX_WIDTH-1:0];
    for (int step = 1; step < DEPTH; step = step * 2) begin
      start_from = start_from | (start_from << step);
    end
  end

  assign start_lap = write_data[DIDX_WIDTH] ? ~start_from : start_from;

  // Reset values ride on the shared write buses, so a queue's own flops need
  // nothing beyond the load select.
  assign config_value    = reset_n ? {write_data[31], write_data[PASID_WIDTH:0]} : '0;
  assign start_value     = reset_n ? write_data[INDEX_WIDTH-1:0] : '0;
  assign start_lap_value = reset_n ? start_lap : '1;

  // queue decoders
  rqs_decode #(.WIDTH (LQ_WIDTH)) u_doorbell_decode (
    .enable (db_valid),
    .index  (db_queue),
    .hit    (doorbell_hits)
  );

  rqs_decode #(.WIDTH (LQ_WIDTH)) u_advance_decode (
    .enable (advance),
    .index  (consume_queue),
    .hit    (advance_hits)
  );

  rqs_decode #(.WIDTH (LQ_WIDTH)) u_refill_decode (
    .enable (refill_update),
    .index  (refill_queue),
    .hit    (refill_hits)
  );

  rqs_decode #(.WIDTH (LQ_WIDTH)) u_write_decode (
    .enable (config_write | start_write),
    .index  (write_queue),
    .hit    (write_hits)
  );

  rqs_decode #(.WIDTH (LQ_WIDTH)) u_mark_decode (
    .enable (|mark),
    .index  (mark_queue),
    .hit    (mark_hits)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_fill_decode
    rqs_decode #(.WIDTH (LQ_WIDTH)) u_fill_decode (
      .enable (fill_write[b]),
      .index  (fill_row[b][7:ROW_LOW_WIDTH]),
      .hit    (fill_hits[b])
    );
  end

  for (genvar q = 0; q < QUEUES_PER_SLICE; q++) begin : g_queue
    logic                   doorbell_hit;
    logic                   advance_hit;
    logic                   refill_hit;
    logic                   config_hit;
    logic                   start_hit;
    logic                   load_start;
    logic                   mark_hit;
    logic [BANKS-1:0]       fill_hit;
    logic [DEPTH-1:0]       entry_fill;
    logic [DEPTH-1:0]       entry_lap;
    logic [DEPTH-1:0]       entry_mark;
    logic [OCC_WIDTH-1:0]   occupancy_add;
    logic [OCC_WIDTH-1:0]   occupancy_next;
    logic                   change_hit;
    logic [OCC_WIDTH-1:0]   stale_q;
    logic                   stale_clk;
    logic [PASID_WIDTH:0]   pasid_q;
    logic                   enable_q;
    logic [INDEX_WIDTH-1:0] head_q;
    logic [INDEX_WIDTH-1:0] tail_q;
    logic [OCC_WIDTH-1:0]   occupancy_q;
    logic [DEPTH-1:0]       lap_q;
    logic [DEPTH-1:0]       revoked_q;
    logic                   config_clk;
    logic                   head_clk;
    logic                   tail_clk;
    logic                   occupancy_clk;
    logic                   lap_clk;
    logic                   revoked_clk;
    logic                   queue_reset_n;

    assign enable[q]      = enable_q;
    assign occupancy[q]   = occupancy_q;
    assign lookup_data[q] = {head_q, enable_q, lap_q};
    assign check_data[q]  = {pasid_q, stale_q, revoked_q};
    assign read_data[q]   = {head_q, tail_q, occupancy_q, pasid_q, enable_q};

    // reset stage
    (* keep *)
    always_ff @(posedge clk) begin
      queue_reset_n <= rst_n;
    end

    // events on this queue
    assign doorbell_hit = doorbell_hits[q];
    assign advance_hit  = advance_hits[q];
    assign refill_hit   = refill_hits[q];
    assign config_hit   = write_hits[q] & config_write;
    assign start_hit    = write_hits[q] & start_write & ~enable_q;
    assign load_start   = start_hit | ~queue_reset_n;
    assign mark_hit     = mark_hits[q];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign fill_hit[b] = fill_hits[b][q];
    end

    // configuration
    rbp_clock_gate u_config_gate (
      .clk     (clk),
      .enable  (config_hit | ~queue_reset_n),
      .scan_en (scan_en),
      .gclk    (config_clk)
    );

    always_ff @(posedge config_clk) begin
      {enable_q, pasid_q} <= config_value;
    end

    // head
    rbp_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (advance_hit | load_start),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= load_start ? start_value : advance_head;
    end

    // tail
    rbp_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (doorbell_hit | load_start),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q <= load_start ? start_value : db_tail;
    end

    // occupancy
    assign occupancy_add  = refill_hit ? OCC_WIDTH'(refill_count) : '0;
    assign occupancy_next = occupancy_q + occupancy_add - OCC_WIDTH'(advance_hit);

    rbp_clock_gate u_occupancy_gate (
      .clk     (clk),
      .enable  (advance_hit | refill_hit | load_start),
      .scan_en (scan_en),
      .gclk    (occupancy_clk)
    );

    always_ff @(posedge occupancy_clk) begin
      if (load_start) begin
        occupancy_q <= '0;
      end else begin
        occupancy_q <= occupancy_next;
      end
    end

    // Stale count. Every entry requested under the old PASID lies ahead of
    // those requested after the change, and a pick in flight at the write is
    // cancelled, so the count is the occupancy after this cycle's updates.
    assign change_hit = config_hit & pasid_change;

    rbp_clock_gate u_stale_gate (
      .clk     (clk),
      .enable  (change_hit | advance_hit | load_start),
      .scan_en (scan_en),
      .gclk    (stale_clk)
    );

    always_ff @(posedge stale_clk) begin
      if (load_start) begin
        stale_q <= '0;
      end else if (change_hit) begin
        stale_q <= occupancy_next;
      end else begin
        stale_q <= stale_next;
      end
    end

    // entry flags
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign entry_fill[e] = fill_hit[e % BANKS]
                           & (fill_row[e % BANKS][ROW_LOW_WIDTH-1:0] == ROW_LOW_WIDTH'(e / BANKS));
      assign entry_lap[e]  = fill_lap[e % BANKS];
      assign entry_mark[e] = mark_hit & mark[e % BANKS]
                           & (mark_row[e % BANKS] == ROW_LOW_WIDTH'(e / BANKS));
    end

    rbp_clock_gate u_lap_gate (
      .clk     (clk),
      .enable  ((|fill_hit) | load_start),
      .scan_en (scan_en),
      .gclk    (lap_clk)
    );

    always_ff @(posedge lap_clk) begin
      if (load_start) begin
        lap_q <= start_lap_value;
      end else begin
        lap_q <= (entry_fill & entry_lap) | (~entry_fill & lap_q);
      end
    end

    // A revoked flag only counts while its entry is ready, and every write
    // clears it, so it needs no reset. The write beats a walk mark in the same
    // cycle, because that mark comes from data read before the write.
    rbp_clock_gate u_revoked_gate (
      .clk     (clk),
      .enable  ((|fill_hit) | mark_hit),
      .scan_en (scan_en),
      .gclk    (revoked_clk)
    );

    always_ff @(posedge revoked_clk) begin
      revoked_q <= (revoked_q | entry_mark) & ~entry_fill;
    end

    // refill work pending and eligibility
    assign pending_next[q] = ~start_hit & (doorbell_hit | (pending[q] & ~(refill_hit & refill_drained)));

    assign eligible[q] = refill_enable
                       & enable[q]
                       & pending[q]
                       & (7'(occupancy[q]) < 7'(threshold))
                       & (occupancy[q] != OCC_WIDTH'(DEPTH));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

endmodule
