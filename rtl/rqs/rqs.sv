// Receive queue slice
module rqs
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned DEPTH         = 1024 / QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH      = $clog2(QUEUES_PER_SLICE),
  localparam int unsigned DIDX_WIDTH    = $clog2(DEPTH),
  localparam int unsigned ROW_LOW_WIDTH = DIDX_WIDTH - 2,
  localparam int unsigned OCC_WIDTH     = $clog2(DEPTH + 1)
) (
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic                    db_valid,
  input  logic [LQ_WIDTH-1:0]     db_qid,
  input  logic [INDEX_WIDTH-1:0]  db_tail,

  output logic                    refill_valid,
  output logic [LQ_WIDTH-1:0]     refill_qid,
  output logic [INDEX_WIDTH-1:0]  refill_index,
  output logic [2:0]              refill_count,
  output logic [PASID_WIDTH-1:0]  refill_pasid,
  output logic                    refill_pasid_valid,
  input  logic                    refill_credit,

  input  logic                    fill_valid,
  input  logic                    fill_inv,
  input  logic [LQ_WIDTH-1:0]     fill_qid,
  input  logic [INDEX_WIDTH-1:0]  fill_index,
  input  logic [ENTRY_WIDTH-1:0]  fill_data,
  input  logic                    fill_inv_global,
  output logic [BANKS-1:0]        fill_credit,

  input  logic                    cons_req_valid,
  input  logic                    cons_req_chan,
  input  logic [LQ_WIDTH-1:0]     cons_req_qid,
  output logic                    cons_req_hold,
  output logic                    cons_rsp_valid,
  output logic                    cons_rsp_chan,
  output logic [RECORD_WIDTH-1:0] cons_rsp_data,

  output logic [SLOTS-1:0]        inv_done,

  input  logic                    rr_in_valid,
  input  logic [31:0]             rr_in_data,
  output logic                    rr_in_credit,
  output logic                    rr_out_valid,
  output logic [31:0]             rr_out_data,
  input  logic                    rr_out_credit
);

  // reset tree
  logic                   core_reset_n;
  logic                   ring_reset_n;
  logic                   consume_reset_n;
  logic                   slot_reset_n;
  logic                   walk_reset_n;
  logic                   refill_reset_n;
  logic                   register_reset_n;

  // doorbell input register
  logic                   doorbell_valid;
  logic [LQ_WIDTH-1:0]    doorbell_queue;
  logic [INDEX_WIDTH-1:0] doorbell_tail;

  // consume
  logic [LQ_WIDTH-1:0]    lookup_queue;
  logic [INDEX_WIDTH-1:0] lookup_head;
  logic                   lookup_enable;
  logic [DEPTH-1:0]       lookup_lap;
  logic [BANKS-1:0]       consume_read;
  logic [7:0]             consume_row;
  logic                   advance;
  logic [LQ_WIDTH-1:0]    consume_queue;
  logic [DIDX_WIDTH-1:0]  consume_entry;
  logic [INDEX_WIDTH-1:0] advance_head;
  logic [PASID_WIDTH:0]   check_pasid;
  logic                   check_revoked;

  // banks
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] read_data;
  logic [BANKS-1:0]       pop;
  logic [BANKS-1:0][7:0]  pop_row;
  logic [BANKS-1:0]       pop_lap;
  logic [BANKS-1:0][1:0]  count_next;
  logic [BANKS-1:0]       walk_request;
  logic [BANKS-1:0][7:0]  walk_row;
  logic [BANKS-1:0]       walk_grant;

  // slots and walk
  logic [SLOTS-1:0]                  slot_loaded;
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][PAGE_WIDTH-1:0]  slot_page;
  logic [SLOTS-1:0][PAGE_WIDTH-1:0]  slot_mask;
  logic [SLOTS-1:0][PASID_WIDTH:0]   slot_pasid;
  logic [SLOTS-1:0]                  slot_drained;
  logic [SLOTS-1:0]                  slot_retire;
  logic                              walk_lookup;
  logic [LQ_WIDTH-1:0]               walk_queue;
  logic [BANKS-1:0]                  mark;
  logic [BANKS-1:0][ROW_LOW_WIDTH-1:0] mark_row;
  logic                              walk_active;

  // refill
  logic [QUEUES_PER_SLICE-1:0] eligible;
  logic                   refill_update;
  logic [LQ_WIDTH-1:0]    refill_queue;
  logic [2:0]             refill_count_next;
  logic                   refill_drained;
  logic                   pick_read;
  logic [LQ_WIDTH-1:0]    pick_queue;

  // registers
  logic [5:0]             threshold;
  logic                   refill_enable;
  logic                   config_write;
  logic                   pasid_change;
  logic                   start_write;
  logic [LQ_WIDTH-1:0]    write_queue;
  logic [31:0]            write_data;
  logic                   register_read;
  logic [LQ_WIDTH-1:0]    register_queue;

  // shared queue read port
  logic [LQ_WIDTH-1:0]    read_queue;
  logic [INDEX_WIDTH-1:0] read_head;
  logic [INDEX_WIDTH-1:0] read_tail;
  logic [OCC_WIDTH-1:0]   read_occupancy;
  logic [PASID_WIDTH:0]   read_pasid;
  logic                   read_enable;
  logic                   pick_grant;
  logic                   register_grant;

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // The core reset is registered at the pin and again in each unit, so that
  // no flop drives more than about a hundred reset loads. The keep attribute
  // stops synthesis from merging the equal stage flops back into one.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    consume_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    slot_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    walk_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    refill_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    register_reset_n <= core_reset_n;
  end

  // doorbell input register
  always_ff @(posedge core_clk) begin
    if (!register_reset_n) begin
      doorbell_valid <= 1'b0;
    end else begin
      doorbell_valid <= db_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    doorbell_queue <= db_qid;
    doorbell_tail  <= db_tail;
  end

  // The walk's PASID lookup must land in its cycle, so it goes first.
  assign pick_grant     = pick_read & ~walk_lookup;
  assign register_grant = register_read & ~walk_lookup & ~pick_read;
  assign read_queue     = walk_lookup ? walk_queue
                        : pick_read   ? pick_queue
                        : register_queue;

  rqs_queue_state #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_queue_state (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .db_valid       (doorbell_valid),
    .db_queue       (doorbell_queue),
    .db_tail        (doorbell_tail),
    .lookup_queue   (lookup_queue),
    .lookup_head    (lookup_head),
    .lookup_enable  (lookup_enable),
    .lookup_lap   (lookup_lap),
    .advance        (advance),
    .consume_queue  (consume_queue),
    .consume_entry  (consume_entry),
    .advance_head   (advance_head),
    .check_pasid    (check_pasid),
    .check_revoked  (check_revoked),
    .fill_write     (pop),
    .fill_row       (pop_row),
    .fill_lap       (pop_lap),
    .mark           (mark),
    .mark_row       (mark_row),
    .mark_queue     (walk_queue),
    .refill_update  (refill_update),
    .refill_queue   (refill_queue),
    .refill_count   (refill_count_next),
    .refill_drained (refill_drained),
    .config_write   (config_write),
    .pasid_change   (pasid_change),
    .start_write    (start_write),
    .write_queue    (write_queue),
    .write_data     (write_data),
    .read_queue     (read_queue),
    .read_head      (read_head),
    .read_tail      (read_tail),
    .read_occupancy (read_occupancy),
    .read_pasid     (read_pasid),
    .read_enable    (read_enable),
    .threshold      (threshold),
    .refill_enable  (refill_enable),
    .eligible       (eligible)
  );

  rqs_consume #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_consume (
    .clk            (core_clk),
    .rst_n          (consume_reset_n),
    .scan_en        (scan_en),
    .cons_req_valid (cons_req_valid),
    .cons_req_chan  (cons_req_chan),
    .cons_req_qid   (cons_req_qid),
    .lookup_queue   (lookup_queue),
    .lookup_head    (lookup_head),
    .lookup_enable  (lookup_enable),
    .lookup_lap   (lookup_lap),
    .consume_read   (consume_read),
    .consume_row    (consume_row),
    .read_data      (read_data),
    .advance        (advance),
    .consume_queue  (consume_queue),
    .consume_entry  (consume_entry),
    .advance_head   (advance_head),
    .check_pasid    (check_pasid),
    .check_revoked  (check_revoked),
    .slot_valid     (slot_valid),
    .slot_page      (slot_page),
    .slot_mask      (slot_mask),
    .slot_pasid     (slot_pasid),
    .cons_rsp_valid (cons_rsp_valid),
    .cons_rsp_chan  (cons_rsp_chan),
    .cons_rsp_data  (cons_rsp_data)
  );

  rqs_bank_channel #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_bank_channel (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_inv      (fill_inv),
    .fill_qid      (fill_qid),
    .fill_entry    (fill_index[DIDX_WIDTH:0]),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .consume_read  (consume_read),
    .consume_row   (consume_row),
    .walk_request  (walk_request),
    .walk_row      (walk_row),
    .walk_grant    (walk_grant),
    .read_data     (read_data),
    .pop           (pop),
    .pop_row       (pop_row),
    .pop_lap       (pop_lap),
    .count_next    (count_next),
    .cons_req_hold (cons_req_hold)
  );

  rqs_slots u_slots (
    .clk        (core_clk),
    .rst_n      (slot_reset_n),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_inv   (fill_inv),
    .fill_data  (fill_data),
    .count_next (count_next),
    .pop        (pop),
    .retire     (slot_retire),
    .loaded     (slot_loaded),
    .slot_valid (slot_valid),
    .slot_page  (slot_page),
    .slot_mask  (slot_mask),
    .slot_pasid (slot_pasid),
    .drained    (slot_drained),
    .inv_done   (inv_done)
  );

  rqs_walk #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_walk (
    .clk        (core_clk),
    .rst_n      (walk_reset_n),
    .slot_valid (slot_valid),
    .slot_page  (slot_page),
    .slot_mask  (slot_mask),
    .slot_pasid (slot_pasid),
    .drained    (slot_drained),
    .loaded     (slot_loaded),
    .retire     (slot_retire),
    .lookup     (walk_lookup),
    .walk_queue (walk_queue),
    .read_pasid (read_pasid),
    .request    (walk_request),
    .row        (walk_row),
    .grant      (walk_grant),
    .read_data  (read_data),
    .mark       (mark),
    .mark_row   (mark_row),
    .active     (walk_active)
  );

  rqs_refill #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_refill (
    .clk                (core_clk),
    .rst_n              (refill_reset_n),
    .scan_en            (scan_en),
    .eligible           (eligible),
    .refill_enable      (refill_enable),
    .read_request       (pick_read),
    .read_queue         (pick_queue),
    .read_grant         (pick_grant),
    .read_head          (read_head),
    .read_tail          (read_tail),
    .read_occupancy     (read_occupancy),
    .read_pasid         (read_pasid),
    .db_valid           (doorbell_valid),
    .db_queue           (doorbell_queue),
    .register_write     (config_write | start_write),
    .write_queue        (write_queue),
    .refill_update      (refill_update),
    .refill_queue       (refill_queue),
    .refill_count_next  (refill_count_next),
    .refill_drained     (refill_drained),
    .refill_valid       (refill_valid),
    .refill_qid         (refill_qid),
    .refill_index       (refill_index),
    .refill_count       (refill_count),
    .refill_pasid       (refill_pasid),
    .refill_pasid_valid (refill_pasid_valid),
    .refill_credit      (refill_credit)
  );

  rqs_regs #(
    .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
  ) u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (register_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_in_credit   (rr_in_credit),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data),
    .rr_out_credit  (rr_out_credit),
    .threshold      (threshold),
    .refill_enable  (refill_enable),
    .slot_valid     (slot_valid),
    .walk_active    (walk_active),
    .config_write   (config_write),
    .pasid_change   (pasid_change),
    .start_write    (start_write),
    .write_queue    (write_queue),
    .write_data     (write_data),
    .read_request   (register_read),
    .read_queue     (register_queue),
    .read_grant     (register_grant),
    .read_head      (read_head),
    .read_tail      (read_tail),
    .read_occupancy (read_occupancy),
    .read_pasid     (read_pasid),
    .read_enable    (read_enable)
  );

endmodule
