// Invalidation walk over the four banks
//
// The four bank walkers cover the rows of one queue each, on their bank's free
// cycles, and wait for each other at the end of the queue; then all move to the
// next queue. The queue's PASID is read once when the walk enters the queue. A
// walker compares the SRAM output in its read cycle against every slot and sets
// the entry's revoked flag in the next cycle. Drained slots join at a queue
// boundary and retire after the walk has gone once round all queues.
module rqs_walk
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned DEPTH         = 1024 / QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH      = $clog2(QUEUES_PER_SLICE),
  localparam int unsigned DIDX_WIDTH    = $clog2(DEPTH),
  localparam int unsigned ROW_LOW_WIDTH = DIDX_WIDTH - 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [SLOTS-1:0]                     slot_valid,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]     slot_page,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]     slot_mask,
  input  logic [SLOTS-1:0][PASID_WIDTH:0]      slot_pasid,
  input  logic [SLOTS-1:0]                     drained,
  input  logic [SLOTS-1:0]                     loaded,
  output logic [SLOTS-1:0]                     retire,

  output logic                                 lookup,
  output logic [LQ_WIDTH-1:0]                  walk_queue,
  input  logic [PASID_WIDTH:0]                 read_pasid,

  output logic [BANKS-1:0]                     request,
  output logic [BANKS-1:0][7:0]                row,
  input  logic [BANKS-1:0]                     grant,
  input  logic [BANKS-1:0][ENTRY_WIDTH-1:0]    read_data,

  output logic [BANKS-1:0]                     mark,
  output logic [BANKS-1:0][ROW_LOW_WIDTH-1:0]  mark_row,

  output logic                                 active
);

  localparam logic [ROW_LOW_WIDTH-1:0] LAST_ROW = '1;

  logic [SLOTS-1:0]                    walking;
  logic [LQ_WIDTH-1:0]                 start [SLOTS];
  logic [PASID_WIDTH:0]                walk_pasid;
  logic [SLOTS-1:0]                    pasid_hit;
  logic [SLOTS-1:0]                    joinable;
  logic [LQ_WIDTH-1:0]                 next_queue;
  logic [BANKS-1:0]                    done;
  logic [BANKS-1:0]                    reading;
  logic [BANKS-1:0][ROW_LOW_WIDTH-1:0] walker_row;
  logic [BANKS-1:0][ROW_LOW_WIDTH-1:0] read_row;
  logic [BANKS-1:0]                    updating;
  logic [BANKS-1:0][SLOTS-1:0]         update_match;
  logic                                queue_end;
  logic                                walk_start;

  assign active     = |walking;
  assign joinable   = drained & ~walking;
  assign next_queue = walk_queue + LQ_WIDTH'(1);
  assign queue_end  = active & (&done) & ~(|reading);
  assign walk_start = ~active & (|joinable);
  assign retire     = queue_end ? (walking & slot_start_hit(next_queue)) : '0;

  function automatic logic [SLOTS-1:0] slot_start_hit(input logic [LQ_WIDTH-1:0] queue);
    for (int k = 0; k < SLOTS; k++) begin
      slot_start_hit[k] = (start[k] == queue);
    end
  endfunction

  // slot membership and queue position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking    <= '0;
      walk_queue <= '0;
      lookup     <= 1'b0;
    end else begin
      lookup <= queue_end | walk_start;
      if (queue_end) begin
        walk_queue <= next_queue;
        walking    <= ((walking & ~retire) | joinable) & ~loaded;
      end else if (walk_start) begin
        walking    <= joinable & ~loaded;
      end else begin
        walking    <= walking & ~loaded;
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_start
    always_ff @(posedge clk) begin
      if (joinable[k] && (queue_end || walk_start)) begin
        start[k] <= queue_end ? next_queue : walk_queue;
      end
    end
  end

  // one PASID lookup per queue
  always_ff @(posedge clk) begin
    if (lookup) begin
      walk_pasid <= read_pasid;
    end
  end

  rqs_pasid_match u_pasid_match (
    .pasid      (walk_pasid),
    .slot_pasid (slot_pasid),
    .hit        (pasid_hit)
  );

  // bank walkers
  for (genvar b = 0; b < BANKS; b++) begin : g_walker
    logic [SLOTS-1:0] match;

    assign request[b] = active & ~done[b];
    assign row[b]     = {walk_queue, walker_row[b]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[b]       <= 1'b0;
        walker_row[b] <= '0;
        reading[b]    <= 1'b0;
        updating[b]   <= 1'b0;
      end else begin
        if (queue_end) begin
          done[b]       <= 1'b0;
          walker_row[b] <= '0;
        end else if (grant[b]) begin
          done[b]       <= (walker_row[b] == LAST_ROW);
          walker_row[b] <= walker_row[b] + ROW_LOW_WIDTH'(1);
        end
        reading[b]  <= grant[b];
        updating[b] <= reading[b];
      end
    end

    // compare in the read cycle
    rqs_slot_match u_match (
      .page       (read_data[b][ENTRY_PAGE_LSB +: PAGE_WIDTH]),
      .slot_valid (slot_valid),
      .slot_page  (slot_page),
      .slot_mask  (slot_mask),
      .pasid_hit  (pasid_hit),
      .match      (match)
    );

    always_ff @(posedge clk) begin
      if (grant[b]) begin
        read_row[b] <= walker_row[b];
      end
      if (reading[b]) begin
        update_match[b] <= match;
        mark_row[b]     <= read_row[b];
      end
    end

    assign mark[b] = updating[b] & (|update_match[b]);
  end

endmodule
