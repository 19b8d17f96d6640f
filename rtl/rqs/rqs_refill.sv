// Refill pick
//
// A pick registers the eligible queues, chooses one by round robin, reads its
// pointers through the shared queue read port, adds head and occupancy, sizes
// the request and sends it, and writes the new occupancy back one cycle later.
// The next pick starts as one leaves the send stage, so its read always sees the
// previous write-back, but its eligible set is registered before that
// write-back and leaves out the queue being written. A consume between read and
// write-back keeps head + occupancy, so the index stays exact and the count can
// only be too small. A doorbell to the picked queue in that window keeps its
// pending flag set, and a register write to it cancels the pick.
module rqs_refill
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned DEPTH     = 1024 / QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH  = $clog2(QUEUES_PER_SLICE),
  localparam int unsigned OCC_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [QUEUES_PER_SLICE-1:0]  eligible,
  input  logic                         refill_enable,

  output logic                         read_request,
  output logic [LQ_WIDTH-1:0]          read_queue,
  input  logic                         read_grant,
  input  logic [INDEX_WIDTH-1:0]       read_head,
  input  logic [INDEX_WIDTH-1:0]       read_tail,
  input  logic [OCC_WIDTH-1:0]         read_occupancy,
  input  logic [PASID_WIDTH:0]         read_pasid,

  input  logic                         db_valid,
  input  logic [LQ_WIDTH-1:0]          db_queue,
  input  logic                         register_write,
  input  logic [LQ_WIDTH-1:0]          write_queue,

  output logic                         refill_update,
  output logic [LQ_WIDTH-1:0]          refill_queue,
  output logic [2:0]                   refill_count_next,
  output logic                         refill_drained,

  output logic                         refill_valid,
  output logic [LQ_WIDTH-1:0]          refill_qid,
  output logic [INDEX_WIDTH-1:0]       refill_index,
  output logic [2:0]                   refill_count,
  output logic [PASID_WIDTH-1:0]       refill_pasid,
  output logic                         refill_pasid_valid,
  input  logic                         refill_credit
);

  localparam int unsigned NEAR_WIDTH = 7;

  logic                         credit_in;
  logic [1:0]                   credits;
  logic                         start;
  logic                         stage_pick;
  logic                         stage_read;
  logic                         stage_add;
  logic                         stage_send;
  logic [QUEUES_PER_SLICE-1:0]  candidates;
  logic [QUEUES_PER_SLICE-1:0]  writing;
  logic [QUEUES_PER_SLICE-1:0]  available;
  logic                         candidate_clk;
  logic [LQ_WIDTH-1:0]          pointer;
  logic [LQ_WIDTH-1:0]          pick;
  logic [LQ_WIDTH-1:0]          pick_queue;
  logic [INDEX_WIDTH-1:0]       head;
  logic [INDEX_WIDTH-1:0]       tail;
  logic [OCC_WIDTH-1:0]         occupancy;
  logic [PASID_WIDTH:0]         pasid;
  logic [INDEX_WIDTH-1:0]       index;
  logic [INDEX_WIDTH-1:0]       ahead;
  logic                         far;
  logic [NEAR_WIDTH-1:0]        near;
  logic [OCC_WIDTH-1:0]         free_entries;
  logic [2:0]                   group_room;
  logic [2:0]                   ring_room;
  logic [2:0]                   work;
  logic [2:0]                   count;
  logic                         doorbell_seen;
  logic                         write_seen;
  logic                         cancel;
  logic                         send_go;
  logic                         send;
  logic                         read_clk;
  logic                         add_clk;
  logic                         output_clk;

  // refill credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= 2'(REFILL_CREDITS);
    end else begin
      credit_in <= refill_credit;
      credits   <= credits + 2'(credit_in) - 2'(send);
    end
  end

  // The occupancy of a sent pick is written at the end of the next cycle, so
  // until then its queue's eligibility is stale.
  rqs_decode #(.WIDTH (LQ_WIDTH)) u_writing_decode (
    .enable (send_go | refill_update),
    .index  (refill_update ? refill_queue : pick_queue),
    .hit    (writing)
  );

  assign available = eligible & ~writing;

  // stage sequence
  assign start = ~stage_pick & ~stage_read & ~stage_add & (~stage_send | send_go) & (|available);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pick <= 1'b0;
      stage_read <= 1'b0;
      stage_add  <= 1'b0;
      stage_send <= 1'b0;
      pointer    <= '0;
    end else begin
      stage_pick <= start;
      stage_read <= stage_pick | (stage_read & ~read_grant);
      stage_add  <= stage_read & read_grant;
      stage_send <= stage_add | (stage_send & ~send_go);
      if (stage_pick) begin
        pointer <= pick + LQ_WIDTH'(1);
      end
    end
  end

  // eligible queues and round robin
  rbp_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidates <= available;
  end

  rqs_round_robin #(
    .WIDTH (QUEUES_PER_SLICE)
  ) u_round_robin (
    .request (candidates),
    .pointer (pointer),
    .pick    (pick)
  );

  always_ff @(posedge clk) begin
    if (stage_pick) begin
      pick_queue <= pick;
    end
  end

  // queue read
  assign read_request = stage_read;
  assign read_queue   = pick_queue;

  rbp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (stage_read & read_grant),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    head      <= read_head;
    tail      <= read_tail;
    occupancy <= read_occupancy;
    pasid     <= read_pasid;
  end

  // first index and entries ahead of head
  rbp_clock_gate u_add_gate (
    .clk     (clk),
    .enable  (stage_add),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    index <= head + INDEX_WIDTH'(occupancy);
    ahead <= tail - head;
  end

  // Work available is ahead minus occupancy. Occupancy is at most the ring
  // depth, so only the low bits of ahead need a subtract.
  assign far          = |ahead[INDEX_WIDTH-1:NEAR_WIDTH];
  assign near         = ahead[NEAR_WIDTH-1:0] - NEAR_WIDTH'(occupancy);
  assign free_entries = OCC_WIDTH'(DEPTH) - occupancy;
  assign group_room   = 3'd4 - 3'(index[1:0]);
  assign ring_room    = (free_entries >= OCC_WIDTH'(4)) ? 3'd4 : 3'(free_entries);
  assign work         = (far || near >= NEAR_WIDTH'(4)) ? 3'd4 : 3'(near);

  always_comb begin
    count = group_room;
    if (work < count) begin
      count = work;
    end
    if (ring_room < count) begin
      count = ring_room;
    end
  end

  // window hazards
  always_ff @(posedge clk) begin
    if (!rst_n || stage_pick) begin
      doorbell_seen <= 1'b0;
      write_seen    <= 1'b0;
    end else begin
      if ((stage_read || stage_add || stage_send) && db_valid && db_queue == pick_queue) begin
        doorbell_seen <= 1'b1;
      end
      if ((stage_read || stage_add || stage_send) && register_write && write_queue == pick_queue) begin
        write_seen <= 1'b1;
      end
    end
  end

  assign cancel  = ~refill_enable | write_seen | (register_write & (write_queue == pick_queue));
  assign send_go = stage_send & (cancel | (count == 3'd0) | (credits != 2'd0));
  assign send    = send_go & ~cancel & (count != 3'd0);

  // occupancy write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_update <= 1'b0;
    end else begin
      refill_update <= send_go & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (send_go) begin
      refill_queue      <= pick_queue;
      refill_count_next <= send ? count : 3'd0;
      refill_drained    <= ~far & (near == NEAR_WIDTH'(count)) & ~doorbell_seen
                         & ~(db_valid & (db_queue == pick_queue));
    end
  end

  // request
  rbp_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (send | ~rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      refill_qid         <= '0;
      refill_index       <= '0;
      refill_count       <= '0;
      refill_pasid       <= '0;
      refill_pasid_valid <= 1'b0;
    end else begin
      refill_qid         <= pick_queue;
      refill_index       <= index;
      refill_count       <= count;
      refill_pasid       <= pasid[PASID_WIDTH-1:0];
      refill_pasid_valid <= pasid[PASID_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= send;
    end
  end

endmodule
