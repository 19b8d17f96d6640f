// Translation completion path
//
// A completion reads its tag's context from the two register files (C1),
// checks the context's page against the pending invalidations and their
// tag records (C2), and then waits in E as a bus entry or as a retry.
// A completion whose tag was outstanding at a pending invalidation's intake
// and whose page is in that invalidation's range is discarded and its tag is
// requested again. Every completion clears its tag in every record. A
// completion for a tag that had no request outstanding when it was
// transferred is dropped in C1. A
// miss that reused the miss of the descriptor before it fills nothing, since
// that descriptor's own completion fills the same page.
module xta_completion
  import rbp_pkg::*;
#(
  parameter  int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH         = $clog2(QUEUES_PER_SLICE)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             outstanding_rst_n,
  input  logic                             scan_en,
  input  logic                             accept_enable,

  input  logic                             tr_cpl_valid,
  output logic                             tr_cpl_ready,
  input  logic [127:0]                     tr_cpl_data,
  input  logic                             request_sent,
  input  logic [TAG_WIDTH-1:0]             request_sent_tag,

  // context write on a miss
  input  logic                             context_write,
  input  logic [TAG_WIDTH-1:0]             context_tag,
  input  logic [1:0]                       context_slice,
  input  logic [LQ_WIDTH-1:0]              context_lq,
  input  logic [INDEX_WIDTH-1:0]           context_index,
  input  logic [PAGE_WIDTH-1:0]            context_page,
  input  logic [OFFSET_WIDTH-1:0]          context_offset,
  input  logic [LENGTH_WIDTH-1:0]          context_length,
  input  logic [PASID_WIDTH-1:0]           context_pasid,
  input  logic                             context_pasid_valid,
  input  logic                             context_reused,

  // pending invalidations
  input  logic [SLOTS-1:0]                 busy,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_mask,
  output logic [TAG_WIDTH-1:0]             record_tag,
  input  logic [SLOTS-1:0]                 record_column,
  output logic                             record_clear,
  output logic [TAG_WIDTH-1:0]             record_clear_tag,

  // bus entry
  output logic                             entry_pending,
  output logic [3:0]                       entry_target,
  output logic [1:0]                       entry_slice,
  output logic [LQ_WIDTH-1:0]              entry_lq,
  output logic [INDEX_WIDTH-1:0]           entry_index,
  output logic [ENTRY_WIDTH-1:0]           entry_data,
  input  logic                             entry_accept,
  output logic                             free,
  output logic [TAG_WIDTH-1:0]             free_tag,

  // retry
  input  logic                             retry_room,
  input  logic                             lookup_miss,
  output logic                             retry_waiting,
  output logic                             retry_push,
  output logic [TAG_WIDTH-1:0]             retry_tag,
  output logic [1:0]                       retry_slice,
  output logic [LQ_WIDTH-1:0]              retry_lq,
  output logic [PASID_WIDTH-1:0]           retry_pasid,
  output logic                             retry_pasid_valid,
  output logic [PAGE_WIDTH-1:0]            retry_page,

  // DTC fill
  input  logic                             fill_enable,
  output logic                             fill_push,
  output logic [PAGE_WIDTH-1:0]            fill_page,
  output logic [PASID_WIDTH-1:0]           fill_pasid,
  output logic                             fill_pasid_valid,
  output logic                             fill_global,
  output logic [FRAME_WIDTH-1:0]           fill_frame,

  output logic                             idle
);

  // tag context, low half {length, offset, page}, high half {reused, pasid_valid, pasid, lq, slice, index}
  localparam int unsigned HIGH_WIDTH = 2 + PASID_WIDTH + LQ_WIDTH + 2 + INDEX_WIDTH;

  typedef struct packed {
    logic [LENGTH_WIDTH-1:0] length;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [PAGE_WIDTH-1:0]   page;
  } context_low_t;

  typedef struct packed {
    logic                    reused;
    logic                    pasid_valid;
    logic [PASID_WIDTH-1:0]  pasid;
    logic [LQ_WIDTH-1:0]     lq;
    logic [1:0]              slice;
    logic [INDEX_WIDTH-1:0]  index;
  } context_high_t;

  typedef struct packed {
    logic                    global_flag;
    logic                    write;
    logic [1:0]              status;
    logic [FRAME_WIDTH-1:0]  frame;
    logic [TAG_WIDTH-1:0]    tag;
  } completion_t;

  // a completion behind the input register, with its tag's outstanding bit
  // as it stood when the completion was transferred
  typedef struct packed {
    logic                    live;
    completion_t             cpl;
  } queued_t;

  typedef struct packed {
    logic                    retry;
    logic                    fault;
    logic                    global_flag;
    logic                    pasid_valid;
    logic [PASID_WIDTH-1:0]  pasid;
    logic [FRAME_WIDTH-1:0]  frame;
    logic [TAG_WIDTH-1:0]    tag;
    context_low_t            low;
    logic [LQ_WIDTH-1:0]     lq;
    logic [1:0]              slice;
    logic [INDEX_WIDTH-1:0]  index;
  } result_t;

  // context register files
  context_low_t  write_low;
  context_high_t write_high;
  logic [63:0]   read_low;
  logic [63:0]   read_high;
  logic          c0_valid;
  queued_t       c0;

  assign write_low.length       = context_length;
  assign write_low.offset       = context_offset;
  assign write_low.page         = context_page;
  assign write_high.reused      = context_reused;
  assign write_high.pasid_valid = context_pasid_valid;
  assign write_high.pasid       = context_pasid;
  assign write_high.lq          = context_lq;
  assign write_high.slice       = context_slice;
  assign write_high.index       = context_index;

  // The read is repeated every cycle that C0 holds a completion, so the
  // read address comes straight from the C0 register.
  rbp_rf_128x64 u_context_low (
    .clk   (clk),
    .wen   (context_write),
    .waddr (context_tag),
    .wdata (write_low),
    .ren   (c0_valid),
    .raddr (c0.cpl.tag),
    .rdata (read_low)
  );

  rbp_rf_128x64 u_context_high (
    .clk   (clk),
    .wen   (context_write),
    .waddr (context_tag),
    .wdata (64'(write_high)),
    .ren   (c0_valid),
    .raddr (c0.cpl.tag),
    .rdata (read_high)
  );

  // completion input register
  completion_t pin;
  completion_t cpl_in;
  logic        cpl_valid_in;
  logic        cpl_taken;
  logic        cpl_held;
  logic        cpl_present;
  logic        cpl_push;
  logic        buffer_ready;
  logic        buffer_ready_next;
  logic        cpl_fresh;
  logic        cpl_live;
  logic        cpl_live_held;
  queued_t     cpl_queued;
  logic [TAGS-1:0] outstanding;

  assign pin.global_flag = tr_cpl_data[CPL_GLOBAL_BIT];
  assign pin.write       = tr_cpl_data[CPL_WRITE_BIT];
  assign pin.status      = tr_cpl_data[CPL_STATUS_LSB +: 2];
  assign pin.frame       = tr_cpl_data[CPL_FRAME_LSB +: FRAME_WIDTH];
  assign pin.tag         = tr_cpl_data[CPL_TAG_LSB +: TAG_WIDTH];

  // The input register takes the pins in every cycle with tr_cpl_ready set
  // and keeps a completion that the buffer behind it cannot take yet. A
  // transfer is seen one cycle late, so the ready counts a completion as
  // taken in every cycle that it was set.
  assign cpl_fresh   = cpl_valid_in && cpl_taken;
  assign cpl_present = cpl_fresh || cpl_held;
  assign cpl_push    = cpl_present && buffer_ready;

  // The register holds a completion from the cycle after its transfer, and
  // the outstanding bits then stand as they did at the transfer: a request
  // is counted from the cycle after its own transfer (request_sent). The
  // bit is read in that first cycle and kept with a held completion.
  assign cpl_live = cpl_fresh ? outstanding[cpl_in.tag] : cpl_live_held;

  always_ff @(posedge clk) begin
    cpl_live_held <= cpl_live;
  end

  always_comb begin
    cpl_queued      = '0;
    cpl_queued.live = cpl_live;
    cpl_queued.cpl  = cpl_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_in <= 1'b0;
      cpl_taken    <= 1'b0;
      cpl_held     <= 1'b0;
      tr_cpl_ready <= 1'b0;
    end else begin
      cpl_valid_in <= tr_cpl_valid;
      cpl_taken    <= tr_cpl_ready;
      cpl_held     <= cpl_present && !cpl_push;
      tr_cpl_ready <= accept_enable
                   && (buffer_ready_next || !(tr_cpl_ready || (cpl_present && !cpl_push)));
    end
  end

  xta_gated_register #(
    .WIDTH ($bits(completion_t))
  ) u_cpl_in (
    .clk     (clk),
    .enable  (tr_cpl_ready),
    .scan_en (scan_en),
    .d       (pin),
    .q       (cpl_in)
  );

  // C0 buffer
  logic        c0_issue;
  logic        buffer_holding;

  xta_skid_buffer #(
    .WIDTH ($bits(queued_t))
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (cpl_present),
    .in_data       (cpl_queued),
    .in_ready      (buffer_ready),
    .in_ready_next (buffer_ready_next),
    .out_valid     (c0_valid),
    .out_data      (c0),
    .out_ready     (c0_issue),
    .holding       (buffer_holding)
  );

  // C0 to C1: C2 and E hold two completions, so C0 issues only when the one
  // it sends into C1 is sure to find C2 free in the next cycle.
  logic          c1_valid;
  queued_t       c1;
  logic          c2_valid;
  logic          e_valid;
  result_t       e;
  logic          e_leave;
  logic [1:0]    occupancy;

  assign occupancy = 2'(c1_valid) + 2'(c2_valid) + 2'(e_valid);
  assign e_leave   = e_valid && (e.retry ? retry_push : entry_accept);
  assign c0_issue  = c0_valid && (occupancy - 2'(e_leave) <= 2'd1);

  always_ff @(posedge clk) begin
    if (c0_issue) begin
      c1 <= c0;
    end
  end

  // outstanding requests: set in the cycle after the request's transfer,
  // cleared in the cycle after its completion's transfer
  logic            c1_live;

  assign c1_live = c1_valid && c1.live;

  // The 128 bits take the registered reset to keep them off the pin's net.
  // They see a reset a cycle late, which is safe because no request is sent
  // in the first cycles of a reset or after it.
  for (genvar t = 0; t < TAGS; t++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (!outstanding_rst_n) begin
        outstanding[t] <= 1'b0;
      end else if (request_sent && request_sent_tag == TAG_WIDTH'(t)) begin
        outstanding[t] <= 1'b1;
      end else if (cpl_fresh && cpl_live && cpl_in.tag == TAG_WIDTH'(t)) begin
        outstanding[t] <= 1'b0;
      end
    end
  end

  // C1 range check on the context read
  logic [SLOTS-1:0] range_match;

  assign record_tag = c1.cpl.tag;

  // The record bit is read here and cleared at the same edge, which keeps
  // the clear off the bus entry decision path.
  assign record_clear     = c1_live;
  assign record_clear_tag = c1.cpl.tag;

  xta_range_match u_range_match (
    .page      (read_low[PAGE_WIDTH-1:0]),
    .enable    (busy),
    .slot_page (slot_page),
    .slot_mask (slot_mask),
    .match     (range_match)
  );

  // C2 decision
  context_low_t     c2_low;
  context_high_t    c2_high;
  completion_t      c2;
  logic [SLOTS-1:0] c2_match;
  logic [SLOTS-1:0] c2_record;
  logic             c2_move;
  logic             discard;
  logic             success;
  result_t          result;

  xta_gated_register #(
    .WIDTH (64 + HIGH_WIDTH + $bits(completion_t) + 2 * SLOTS)
  ) u_c2 (
    .clk     (clk),
    .enable  (c1_live),
    .scan_en (scan_en),
    .d       ({read_low, read_high[HIGH_WIDTH-1:0], c1.cpl, range_match, record_column}),
    .q       ({c2_low, c2_high, c2, c2_match, c2_record})
  );

  assign c2_move = c2_valid && (!e_valid || e_leave);
  assign discard = |(c2_match & c2_record);
  assign success = c2.status == 2'd0 && c2.write;

  assign result.retry       = discard;
  assign result.fault       = !success;
  assign result.global_flag      = c2.global_flag;
  assign result.pasid_valid = c2_high.pasid_valid;
  assign result.pasid       = c2_high.pasid;
  assign result.frame       = success ? c2.frame : '0;
  assign result.tag         = c2.tag;
  assign result.low         = c2_low;
  assign result.lq          = c2_high.lq;
  assign result.slice       = c2_high.slice;
  assign result.index       = c2_high.index;


  assign fill_push        = c2_move && !discard && success && !c2_high.reused && fill_enable;
  assign fill_page        = c2_low.page;
  assign fill_pasid       = c2_high.pasid;
  assign fill_pasid_valid = c2_high.pasid_valid;
  assign fill_global      = c2.global_flag;
  assign fill_frame       = c2.frame;

  // E result
  xta_gated_register #(
    .WIDTH ($bits(result_t))
  ) u_e (
    .clk     (clk),
    .enable  (c2_move),
    .scan_en (scan_en),
    .d       (result),
    .q       (e)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      e_valid  <= 1'b0;
    end else begin
      c1_valid <= c0_issue;
      if (c1_live) begin
        c2_valid <= 1'b1;
      end else if (c2_move) begin
        c2_valid <= 1'b0;
      end
      if (c2_move) begin
        e_valid <= 1'b1;
      end else if (e_leave) begin
        e_valid <= 1'b0;
      end
    end
  end

  // bus entry
  assign entry_pending = e_valid && !e.retry;
  assign entry_target  = {e.slice, e.index[1:0]};
  assign entry_slice   = e.slice;
  assign entry_lq      = e.lq;
  assign entry_index   = e.index;
  assign free          = entry_accept;
  assign free_tag      = e.tag;

  always_comb begin
    entry_data                                   = '0;
    entry_data[ENTRY_PAGE_LSB +: PAGE_WIDTH]     = e.low.page;
    entry_data[ENTRY_FRAME_LSB +: FRAME_WIDTH]   = e.frame;
    entry_data[ENTRY_OFFSET_LSB +: OFFSET_WIDTH] = e.low.offset;
    entry_data[ENTRY_LENGTH_LSB +: LENGTH_WIDTH] = e.low.length;
    entry_data[ENTRY_BUFID_LSB +: INDEX_WIDTH]   = e.index;
    entry_data[ENTRY_GLOBAL_BIT]                 = e.global_flag;
    entry_data[ENTRY_FAULT_BIT]                  = e.fault;
  end

  // retry request
  assign retry_waiting     = e_valid && e.retry;
  assign retry_push        = retry_waiting && retry_room && !lookup_miss;
  assign retry_tag         = e.tag;
  assign retry_slice       = e.slice;
  assign retry_lq          = e.lq;
  assign retry_pasid       = e.pasid;
  assign retry_pasid_valid = e.pasid_valid;
  assign retry_page        = e.low.page;

  // A retry waiting in E is already discarded, so it does not hold up a cut.
  assign idle = !cpl_present && !buffer_holding && !c1_valid && !c2_valid && !entry_pending;

endmodule
