// Consume pipeline, slice input register to slice output register
//
// A request is registered at the pins in cycle 2. In cycle 3 the queue's head,
// enable and entry laps are looked up and the head entry's bank row is driven;
// a request one cycle behind another on the same queue takes the advanced head
// straight from cycle 4, where the head entry's readiness decides whether the
// head moves.
// Cycle 4 also registers the bank's read data, the queue's PASID and the entry's
// revoked flag, cycle 5 checks the entry against every slot, and cycle 6 builds
// the record. Nothing in the pipeline ever stalls.
module rqs_consume
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned DEPTH      = 1024 / QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH   = $clog2(QUEUES_PER_SLICE),
  localparam int unsigned DIDX_WIDTH = $clog2(DEPTH)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                cons_req_valid,
  input  logic                                cons_req_chan,
  input  logic [LQ_WIDTH-1:0]                 cons_req_qid,

  output logic [LQ_WIDTH-1:0]                 lookup_queue,
  input  logic [INDEX_WIDTH-1:0]              lookup_head,
  input  logic                                lookup_enable,
  input  logic [DEPTH-1:0]                    lookup_lap,

  output logic [BANKS-1:0]                    consume_read,
  output logic [7:0]                          consume_row,
  input  logic [BANKS-1:0][ENTRY_WIDTH-1:0]   read_data,

  output logic                                advance,
  output logic [LQ_WIDTH-1:0]                 consume_queue,
  output logic [DIDX_WIDTH-1:0]               consume_entry,
  output logic [INDEX_WIDTH-1:0]              advance_head,
  input  logic [PASID_WIDTH:0]                check_pasid,
  input  logic                                check_revoked,

  input  logic [SLOTS-1:0]                    slot_valid,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]    slot_page,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]    slot_mask,
  input  logic [SLOTS-1:0][PASID_WIDTH:0]     slot_pasid,

  output logic                                cons_rsp_valid,
  output logic                                cons_rsp_chan,
  output logic [RECORD_WIDTH-1:0]             cons_rsp_data
);

  localparam int unsigned KEPT_WIDTH = ENTRY_FAULT_BIT + 1;

  // cycle 2: input register
  logic                   request_valid;
  logic                   request_chan;
  logic [LQ_WIDTH-1:0]    request_queue;

  // cycle 3 to 4
  logic [INDEX_WIDTH-1:0] head;
  logic                   lookup_valid;
  logic                   lookup_chan;
  logic [LQ_WIDTH-1:0]    lookup_queue_q;
  logic [INDEX_WIDTH-1:0] lookup_head_q;
  logic                   lookup_enable_q;
  logic [DEPTH-1:0]       lookup_lap_q;
  logic                   lookup_clk;
  logic                   entry_ready;

  // cycle 4 to 5
  logic                   check_valid;
  logic                   check_chan;
  logic [LQ_WIDTH-1:0]    check_queue;
  logic                   check_disabled;
  logic                   check_empty;
  logic                   check_revoked_q;
  logic [PASID_WIDTH:0]   check_pasid_q;
  logic [KEPT_WIDTH-1:0]  check_entry;
  logic                   check_clk;
  logic [ENTRY_WIDTH-1:0] head_word;
  logic [SLOTS-1:0]       pasid_hit;
  logic [SLOTS-1:0]       match;
  logic [2:0]             status;

  // cycle 5 to 6
  logic                   build_valid;
  logic                   build_chan;
  logic [LQ_WIDTH-1:0]    build_queue;
  logic [2:0]             build_status;
  logic [KEPT_WIDTH-1:0]  build_entry;
  logic                   build_clk;
  logic                   keep_buffer;
  logic                   keep_address;
  logic [RECORD_WIDTH-1:0] record;
  logic                   output_clk;

  // cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cons_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_chan  <= cons_req_chan;
    request_queue <= cons_req_qid;
  end

  // cycle 3: queue lookup, bypass from cycle 4, bank row
  assign lookup_queue = request_queue;
  assign head         = (advance && lookup_queue_q == request_queue) ? advance_head : lookup_head;

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    assign consume_read[b] = request_valid & (head[1:0] == 2'(b));
  end

  assign consume_row = {request_queue, head[DIDX_WIDTH-1:2]};

  rbp_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (request_valid),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_chan     <= request_chan;
    lookup_queue_q  <= request_queue;
    lookup_head_q   <= head;
    lookup_enable_q <= lookup_enable;
    lookup_lap_q  <= lookup_lap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  // cycle 4: head advance, read data, PASID and revoked flag
  assign consume_entry = lookup_head_q[DIDX_WIDTH-1:0];
  assign entry_ready   = (lookup_lap_q[consume_entry] == lookup_head_q[DIDX_WIDTH]);
  assign consume_queue = lookup_queue_q;
  assign advance       = lookup_valid & lookup_enable_q & entry_ready;
  assign advance_head  = lookup_head_q + INDEX_WIDTH'(1);

  // bank mux
  assign head_word = read_data[lookup_head_q[1:0]];

  rbp_clock_gate u_check_gate (
    .clk     (clk),
    .enable  (lookup_valid),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_chan      <= lookup_chan;
    check_queue     <= lookup_queue_q;
    check_disabled  <= ~lookup_enable_q;
    check_empty     <= ~entry_ready;
    check_revoked_q <= check_revoked;
    check_pasid_q   <= check_pasid;
    check_entry     <= head_word[KEPT_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
    end
  end

  // cycle 5: slot check
  rqs_pasid_match u_pasid_match (
    .pasid      (check_pasid_q),
    .slot_pasid (slot_pasid),
    .hit        (pasid_hit)
  );

  rqs_slot_match u_match (
    .page       (check_entry[ENTRY_PAGE_LSB +: PAGE_WIDTH]),
    .slot_valid (slot_valid),
    .slot_page  (slot_page),
    .slot_mask  (slot_mask),
    .pasid_hit  (pasid_hit),
    .match      (match)
  );

  always_comb begin
    if (check_disabled) begin
      status = STATUS_DISABLED;
    end else if (check_empty) begin
      status = STATUS_EMPTY;
    end else if (check_revoked_q || (|match)) begin
      status = STATUS_REVOKED;
    end else if (check_entry[ENTRY_FAULT_BIT]) begin
      status = STATUS_FAULT;
    end else begin
      status = STATUS_OK;
    end
  end

  rbp_clock_gate u_build_gate (
    .clk     (clk),
    .enable  (check_valid),
    .scan_en (scan_en),
    .gclk    (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_chan   <= check_chan;
    build_queue  <= check_queue;
    build_status <= status;
    build_entry  <= check_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= check_valid;
    end
  end

  // cycle 6: record build
  assign keep_address = (build_status == STATUS_OK);
  assign keep_buffer  = (build_status != STATUS_EMPTY) & (build_status != STATUS_DISABLED);

  always_comb begin
    record = '0;
    if (keep_address) begin
      record[RECORD_ADDR_LSB +: RECORD_ADDR_WIDTH] = {build_entry[ENTRY_FRAME_LSB +: FRAME_WIDTH],
                                                      build_entry[ENTRY_OFFSET_LSB +: OFFSET_WIDTH]};
    end
    if (keep_buffer) begin
      record[RECORD_LENGTH_LSB +: LENGTH_WIDTH] = build_entry[ENTRY_LENGTH_LSB +: LENGTH_WIDTH];
      record[RECORD_BUFID_LSB +: INDEX_WIDTH]   = build_entry[ENTRY_BUFID_LSB +: INDEX_WIDTH];
      record[RECORD_GLOBAL_BIT]                 = build_entry[ENTRY_GLOBAL_BIT];
    end
    record[RECORD_QID_LSB +: 8]    = 8'({build_queue, 2'b00});
    record[RECORD_STATUS_LSB +: 3] = build_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_rsp_valid <= 1'b0;
    end else begin
      cons_rsp_valid <= build_valid;
    end
  end

  rbp_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (build_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cons_rsp_chan <= 1'b0;
      cons_rsp_data <= '0;
    end else begin
      cons_rsp_chan <= build_chan;
      cons_rsp_data <= record;
    end
  end

endmodule
