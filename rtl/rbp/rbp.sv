// RBP engine top
//
// The top holds the spine between XTA and the four queue slices: doorbell and
// refill routing, fill bus delivery, consume routing with the response FIFOs,
// invalidation completion gathering, and the register ring with its own node
// at hop 0. XTA owns the host ports, which pass straight through.
module rbp
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned QID_WIDTH = $clog2(4 * QUEUES_PER_SLICE),
  localparam int unsigned LQ_WIDTH  = $clog2(QUEUES_PER_SLICE)
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out,
  input  logic                  db_valid,
  input  logic [31:0]           db_data,
  output logic                  db_ready,
  output logic                  dr_req_valid,
  output logic [95:0]           dr_req_data,
  input  logic                  dr_req_ready,
  input  logic                  dr_rsp_valid,
  input  logic [255:0]          dr_rsp_data,
  output logic                  dr_rsp_ready,
  output logic                  tr_req_valid,
  output logic [127:0]          tr_req_data,
  input  logic                  tr_req_ready,
  input  logic                  tr_cpl_valid,
  input  logic [127:0]          tr_cpl_data,
  output logic                  tr_cpl_ready,
  input  logic                  inv_req_valid,
  input  logic [127:0]          inv_req_data,
  output logic                  inv_req_ready,
  output logic                  inv_cpl_valid,
  output logic [63:0]           inv_cpl_data,
  input  logic                  inv_cpl_ready,
  input  logic                  cons_hdr_req_valid,
  input  logic [QID_WIDTH-1:0]  cons_hdr_req_qid,
  output logic                  cons_hdr_req_ready,
  output logic                  cons_hdr_rsp_valid,
  output logic [127:0]          cons_hdr_rsp_data,
  input  logic                  cons_hdr_rsp_ready,
  input  logic                  cons_pay_req_valid,
  input  logic [QID_WIDTH-1:0]  cons_pay_req_qid,
  output logic                  cons_pay_req_ready,
  output logic                  cons_pay_rsp_valid,
  output logic [127:0]          cons_pay_rsp_data,
  input  logic                  cons_pay_rsp_ready,
  input  logic                  rr_in_valid,
  input  logic [31:0]           rr_in_data,
  output logic                  rr_in_ready,
  output logic                  rr_out_valid,
  output logic [31:0]           rr_out_data,
  input  logic                  rr_out_ready
);

  // resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  rbp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rbp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Reset stages for the spine units behind the ports. The port-side units
  // and the partition pins take the synchronizer output itself, because every
  // port ready and valid must be 0 from the first clock edge of a core reset,
  // and the partitions register the pin themselves. The keep attribute stops
  // synthesis from merging the equal stage flops.
  logic refill_reset_n;
  logic fill_reset_n;
  logic gather_reset_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    refill_reset_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    fill_reset_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    gather_reset_n <= core_rst_sync_n;
  end

  // Core-domain readies stay low until XTA has cleared the DTC after reset.
  // XTA holds inv_req_ready low until then and raises it with an empty intake
  // FIFO, so its first rise marks the end of the clear.
  logic engine_up;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      engine_up <= 1'b0;
    end else if (inv_req_ready) begin
      engine_up <= 1'b1;
    end
  end

  // slice-side nets
  logic [SLICES-1:0]        slice_db_valid;
  logic [LQ_WIDTH-1:0]      slice_db_qid;
  logic [INDEX_WIDTH-1:0]   slice_db_tail;

  logic [SLICES-1:0]        refill_valid;
  logic [LQ_WIDTH-1:0]      refill_qid [SLICES];
  logic [INDEX_WIDTH-1:0]   refill_index [SLICES];
  logic [2:0]               refill_count [SLICES];
  logic [PASID_WIDTH-1:0]   refill_pasid [SLICES];
  logic [SLICES-1:0]        refill_pasid_valid;
  logic [SLICES-1:0]        refill_credit;

  logic [SLICES-1:0]        fill_valid;
  logic [SLICES-1:0]        fill_inv;
  logic [LQ_WIDTH-1:0]      fill_qid [SLICES];
  logic [INDEX_WIDTH-1:0]   fill_index [SLICES];
  logic [ENTRY_WIDTH-1:0]   fill_data [SLICES];
  logic [SLICES-1:0]        fill_inv_global;
  logic [BANKS-1:0]         fill_credit [SLICES];

  logic [SLICES-1:0]        cons_req_valid;
  logic [SLICES-1:0]        cons_req_chan;
  logic [LQ_WIDTH-1:0]      cons_req_qid [SLICES];
  logic [SLICES-1:0]        cons_req_hold;
  logic [SLICES-1:0]        cons_rsp_valid;
  logic [SLICES-1:0]        cons_rsp_chan;
  logic [RECORD_WIDTH-1:0]  cons_rsp_data [SLICES];

  logic [SLOTS-1:0]         inv_done [SLICES];

  // XTA-side nets
  logic                     xta_refill_valid;
  logic [1:0]               xta_refill_slice;
  logic [LQ_WIDTH-1:0]      xta_refill_qid;
  logic [INDEX_WIDTH-1:0]   xta_refill_index;
  logic [2:0]               xta_refill_count;
  logic [PASID_WIDTH-1:0]   xta_refill_pasid;
  logic                     xta_refill_pasid_valid;
  logic                     xta_refill_credit;

  logic                     fill_l0_valid;
  logic                     fill_l0_inv;
  logic [1:0]               fill_l0_slice;
  logic [LQ_WIDTH-1:0]      fill_l0_qid;
  logic [INDEX_WIDTH-1:0]   fill_l0_index;
  logic [ENTRY_WIDTH-1:0]   fill_l0_data;
  logic                     fill_l0_inv_global;
  logic                     fill_l1_valid;
  logic [1:0]               fill_l1_slice;
  logic [LQ_WIDTH-1:0]      fill_l1_qid;
  logic [INDEX_WIDTH-1:0]   fill_l1_index;
  logic [ENTRY_WIDTH-1:0]   fill_l1_data;
  logic [SLICES*BANKS-1:0]  xta_fill_credit;
  logic [SLOTS-1:0]         inv_release;

  // ring links, in ring order from the input port to the output port
  localparam int unsigned LINKS = SLICES + 3;

  logic [LINKS-1:0]         link_valid;
  logic [31:0]              link_data [LINKS];
  logic [LINKS-1:0]         link_credit;

  // doorbell
  rbp_doorbell #(
    .QID_WIDTH (QID_WIDTH),
    .LQ_WIDTH  (LQ_WIDTH)
  ) u_doorbell (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .engine_up      (engine_up),
    .db_valid       (db_valid),
    .db_data        (db_data),
    .db_ready       (db_ready),
    .slice_db_valid (slice_db_valid),
    .slice_db_qid   (slice_db_qid),
    .slice_db_tail  (slice_db_tail)
  );

  // refill
  rbp_refill_spine #(
    .LQ_WIDTH (LQ_WIDTH)
  ) u_refill_spine (
    .clk               (core_clk),
    .rst_n             (refill_reset_n),
    .scan_en           (scan_en),
    .slice_valid       (refill_valid),
    .slice_qid         (refill_qid),
    .slice_index       (refill_index),
    .slice_count       (refill_count),
    .slice_pasid       (refill_pasid),
    .slice_pasid_valid (refill_pasid_valid),
    .slice_credit      (refill_credit),
    .xta_valid         (xta_refill_valid),
    .xta_slice         (xta_refill_slice),
    .xta_qid           (xta_refill_qid),
    .xta_index         (xta_refill_index),
    .xta_count         (xta_refill_count),
    .xta_pasid         (xta_refill_pasid),
    .xta_pasid_valid   (xta_refill_pasid_valid),
    .xta_credit        (xta_refill_credit)
  );

  // fill
  rbp_fill_spine #(
    .LQ_WIDTH (LQ_WIDTH)
  ) u_fill_spine (
    .clk              (core_clk),
    .rst_n            (fill_reset_n),
    .scan_en          (scan_en),
    .lane0_valid      (fill_l0_valid),
    .lane0_inv        (fill_l0_inv),
    .lane0_slice      (fill_l0_slice),
    .lane0_qid        (fill_l0_qid),
    .lane0_index      (fill_l0_index),
    .lane0_data       (fill_l0_data),
    .lane0_inv_global (fill_l0_inv_global),
    .lane1_valid      (fill_l1_valid),
    .lane1_slice      (fill_l1_slice),
    .lane1_qid        (fill_l1_qid),
    .lane1_index      (fill_l1_index),
    .lane1_data       (fill_l1_data),
    .slice_valid      (fill_valid),
    .slice_inv        (fill_inv),
    .slice_qid        (fill_qid),
    .slice_index      (fill_index),
    .slice_data       (fill_data),
    .slice_inv_global (fill_inv_global),
    .slice_credit     (fill_credit),
    .xta_credit       (xta_fill_credit)
  );

  // consume
  logic [CHANNELS-1:0]     cons_delivered;
  logic [CHANNELS-1:0]     cons_delivered_late;
  logic [3:0]              cons_outstanding [CHANNELS];
  logic [QID_WIDTH-1:0]    cons_req_port_qid [CHANNELS];
  logic [CHANNELS-1:0]     cons_req_port_ready;

  assign cons_req_port_qid[0] = cons_hdr_req_qid;
  assign cons_req_port_qid[1] = cons_pay_req_qid;
  assign cons_hdr_req_ready   = cons_req_port_ready[0];
  assign cons_pay_req_ready   = cons_req_port_ready[1];

  rbp_consume_spine #(
    .QID_WIDTH (QID_WIDTH),
    .LQ_WIDTH  (LQ_WIDTH)
  ) u_consume_spine (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .engine_up      (engine_up),
    .req_valid      ({cons_pay_req_valid, cons_hdr_req_valid}),
    .req_qid        (cons_req_port_qid),
    .req_ready      (cons_req_port_ready),
    .slice_hold     (cons_req_hold),
    .slice_valid    (cons_req_valid),
    .slice_chan     (cons_req_chan),
    .slice_qid      (cons_req_qid),
    .delivered      (cons_delivered),
    .outstanding    (cons_outstanding),
    .delivered_late (cons_delivered_late)
  );

  rbp_response_path #(
    .CHANNEL (1'b0)
  ) u_header_response (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slice_valid (cons_rsp_valid),
    .slice_chan  (cons_rsp_chan),
    .slice_data  (cons_rsp_data),
    .rsp_valid   (cons_hdr_rsp_valid),
    .rsp_data    (cons_hdr_rsp_data),
    .rsp_ready   (cons_hdr_rsp_ready),
    .delivered   (cons_delivered[0])
  );

  rbp_response_path #(
    .CHANNEL (1'b1)
  ) u_payload_response (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slice_valid (cons_rsp_valid),
    .slice_chan  (cons_rsp_chan),
    .slice_data  (cons_rsp_data),
    .rsp_valid   (cons_pay_rsp_valid),
    .rsp_data    (cons_pay_rsp_data),
    .rsp_ready   (cons_pay_rsp_ready),
    .delivered   (cons_delivered[1])
  );

  // invalidation completion
  logic [SLOTS-1:0] gathering;

  rbp_inv_gather u_inv_gather (
    .clk            (core_clk),
    .rst_n          (gather_reset_n),
    .slice_done     (inv_done),
    .outstanding    (cons_outstanding),
    .delivered_late (cons_delivered_late),
    .release_slot   (inv_release),
    .gathering      (gathering)
  );

  // register ring: ports and hop 0
  logic             top_req_valid;
  logic             top_req_write;
  logic [11:0]      top_req_addr;
  logic [31:0]      top_req_wdata;
  logic             top_rsp_valid;
  logic [31:0]      top_rsp_rdata;
  logic             top_rsp_error;
  logic [SLOTS-1:0] gathering_seen;
  logic             core_up_seen;
  logic             hop0_armed;

  rbp_ring_ingress u_ring_ingress (
    .clk         (ring_clk),
    .rst_n       (ring_rst_sync_n),
    .rr_in_valid (rr_in_valid),
    .rr_in_data  (rr_in_data),
    .rr_in_ready (rr_in_ready),
    .node_armed  (hop0_armed),
    .link_valid  (link_valid[0]),
    .link_data   (link_data[0]),
    .link_credit (link_credit[0])
  );

  // The top's registers sit in the ring domain, so hop 0 answers and reports
  // the core state while the core domain is in reset. After a ring reset the
  // node's core side re-arms through its handshake synchronizers, which also
  // outlasts the status synchronizer, and rr_in_ready waits for it.
  rbp_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .rr_in_valid   (link_valid[0]),
    .rr_in_data    (link_data[0]),
    .rr_in_credit  (link_credit[0]),
    .rr_out_valid  (link_valid[1]),
    .rr_out_data   (link_data[1]),
    .rr_out_credit (link_credit[1]),
    .core_clk      (ring_clk),
    .core_rst_n    (ring_rst_sync_n),
    .reg_req_valid (top_req_valid),
    .reg_req_write (top_req_write),
    .reg_req_addr  (top_req_addr),
    .reg_req_wdata (top_req_wdata),
    .reg_rsp_valid (top_rsp_valid),
    .reg_rsp_rdata (top_rsp_rdata),
    .reg_rsp_error (top_rsp_error),
    .armed         (hop0_armed)
  );

  rbp_sync #(.WIDTH(SLOTS + 1)) u_sync_status (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     ({engine_up, gathering}),
    .q     ({core_up_seen, gathering_seen})
  );

  rbp_top_regs u_top_regs (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .req_valid     (top_req_valid),
    .req_addr      (top_req_addr),
    .rsp_valid     (top_rsp_valid),
    .rsp_rdata     (top_rsp_rdata),
    .rsp_error     (top_rsp_error),
    .gathering     (gathering_seen),
    .core_in_reset (!core_up_seen)
  );

  rbp_ring_egress u_ring_egress (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .link_valid   (link_valid[LINKS-1]),
    .link_data    (link_data[LINKS-1]),
    .link_credit  (link_credit[LINKS-1]),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .rr_out_ready (rr_out_ready)
  );

  // own scan chains are stitched after synthesis
  assign scan_out[11:10] = '0;

  // translation partition
  xta u_xta (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_sync_n),
    .ring_rst_n         (ring_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .refill_valid       (xta_refill_valid),
    .refill_slice       (xta_refill_slice),
    .refill_qid         (xta_refill_qid),
    .refill_index       (xta_refill_index),
    .refill_count       (xta_refill_count),
    .refill_pasid       (xta_refill_pasid),
    .refill_pasid_valid (xta_refill_pasid_valid),
    .refill_credit      (xta_refill_credit),
    .fill_l0_valid      (fill_l0_valid),
    .fill_l0_inv        (fill_l0_inv),
    .fill_l0_slice      (fill_l0_slice),
    .fill_l0_qid        (fill_l0_qid),
    .fill_l0_index      (fill_l0_index),
    .fill_l0_data       (fill_l0_data),
    .fill_inv_global    (fill_l0_inv_global),
    .fill_l1_valid      (fill_l1_valid),
    .fill_l1_slice      (fill_l1_slice),
    .fill_l1_qid        (fill_l1_qid),
    .fill_l1_index      (fill_l1_index),
    .fill_l1_data       (fill_l1_data),
    .fill_credit        (xta_fill_credit),
    .inv_release        (inv_release),
    .dr_req_valid       (dr_req_valid),
    .dr_req_ready       (dr_req_ready),
    .dr_req_data        (dr_req_data),
    .dr_rsp_valid       (dr_rsp_valid),
    .dr_rsp_ready       (dr_rsp_ready),
    .dr_rsp_data        (dr_rsp_data),
    .tr_req_valid       (tr_req_valid),
    .tr_req_ready       (tr_req_ready),
    .tr_req_data        (tr_req_data),
    .tr_cpl_valid       (tr_cpl_valid),
    .tr_cpl_ready       (tr_cpl_ready),
    .tr_cpl_data        (tr_cpl_data),
    .inv_req_valid      (inv_req_valid),
    .inv_req_ready      (inv_req_ready),
    .inv_req_data       (inv_req_data),
    .inv_cpl_valid      (inv_cpl_valid),
    .inv_cpl_ready      (inv_cpl_ready),
    .inv_cpl_data       (inv_cpl_data),
    .rr_in_valid        (link_valid[1]),
    .rr_in_data         (link_data[1]),
    .rr_in_credit       (link_credit[1]),
    .rr_out_valid       (link_valid[2]),
    .rr_out_data        (link_data[2]),
    .rr_out_credit      (link_credit[2])
  );

  // queue slices
  rqs u_rqs0 (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_sync_n),
    .ring_rst_n         (ring_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .db_valid           (slice_db_valid[0]),
    .db_qid             (slice_db_qid),
    .db_tail            (slice_db_tail),
    .refill_valid       (refill_valid[0]),
    .refill_qid         (refill_qid[0]),
    .refill_index       (refill_index[0]),
    .refill_count       (refill_count[0]),
    .refill_pasid       (refill_pasid[0]),
    .refill_pasid_valid (refill_pasid_valid[0]),
    .refill_credit      (refill_credit[0]),
    .fill_valid         (fill_valid[0]),
    .fill_inv           (fill_inv[0]),
    .fill_qid           (fill_qid[0]),
    .fill_index         (fill_index[0]),
    .fill_data          (fill_data[0]),
    .fill_inv_global    (fill_inv_global[0]),
    .fill_credit        (fill_credit[0]),
    .cons_req_valid     (cons_req_valid[0]),
    .cons_req_chan      (cons_req_chan[0]),
    .cons_req_qid       (cons_req_qid[0]),
    .cons_req_hold      (cons_req_hold[0]),
    .cons_rsp_valid     (cons_rsp_valid[0]),
    .cons_rsp_chan      (cons_rsp_chan[0]),
    .cons_rsp_data      (cons_rsp_data[0]),
    .inv_done           (inv_done[0]),
    .rr_in_valid        (link_valid[2]),
    .rr_in_data         (link_data[2]),
    .rr_in_credit       (link_credit[2]),
    .rr_out_valid       (link_valid[3]),
    .rr_out_data        (link_data[3]),
    .rr_out_credit      (link_credit[3])
  );

  rqs u_rqs1 (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_sync_n),
    .ring_rst_n         (ring_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .db_valid           (slice_db_valid[1]),
    .db_qid             (slice_db_qid),
    .db_tail            (slice_db_tail),
    .refill_valid       (refill_valid[1]),
    .refill_qid         (refill_qid[1]),
    .refill_index       (refill_index[1]),
    .refill_count       (refill_count[1]),
    .refill_pasid       (refill_pasid[1]),
    .refill_pasid_valid (refill_pasid_valid[1]),
    .refill_credit      (refill_credit[1]),
    .fill_valid         (fill_valid[1]),
    .fill_inv           (fill_inv[1]),
    .fill_qid           (fill_qid[1]),
    .fill_index         (fill_index[1]),
    .fill_data          (fill_data[1]),
    .fill_inv_global    (fill_inv_global[1]),
    .fill_credit        (fill_credit[1]),
    .cons_req_valid     (cons_req_valid[1]),
    .cons_req_chan      (cons_req_chan[1]),
    .cons_req_qid       (cons_req_qid[1]),
    .cons_req_hold      (cons_req_hold[1]),
    .cons_rsp_valid     (cons_rsp_valid[1]),
    .cons_rsp_chan      (cons_rsp_chan[1]),
    .cons_rsp_data      (cons_rsp_data[1]),
    .inv_done           (inv_done[1]),
    .rr_in_valid        (link_valid[3]),
    .rr_in_data         (link_data[3]),
    .rr_in_credit       (link_credit[3]),
    .rr_out_valid       (link_valid[4]),
    .rr_out_data        (link_data[4]),
    .rr_out_credit      (link_credit[4])
  );

  rqs u_rqs2 (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_sync_n),
    .ring_rst_n         (ring_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .db_valid           (slice_db_valid[2]),
    .db_qid             (slice_db_qid),
    .db_tail            (slice_db_tail),
    .refill_valid       (refill_valid[2]),
    .refill_qid         (refill_qid[2]),
    .refill_index       (refill_index[2]),
    .refill_count       (refill_count[2]),
    .refill_pasid       (refill_pasid[2]),
    .refill_pasid_valid (refill_pasid_valid[2]),
    .refill_credit      (refill_credit[2]),
    .fill_valid         (fill_valid[2]),
    .fill_inv           (fill_inv[2]),
    .fill_qid           (fill_qid[2]),
    .fill_index         (fill_index[2]),
    .fill_data          (fill_data[2]),
    .fill_inv_global    (fill_inv_global[2]),
    .fill_credit        (fill_credit[2]),
    .cons_req_valid     (cons_req_valid[2]),
    .cons_req_chan      (cons_req_chan[2]),
    .cons_req_qid       (cons_req_qid[2]),
    .cons_req_hold      (cons_req_hold[2]),
    .cons_rsp_valid     (cons_rsp_valid[2]),
    .cons_rsp_chan      (cons_rsp_chan[2]),
    .cons_rsp_data      (cons_rsp_data[2]),
    .inv_done           (inv_done[2]),
    .rr_in_valid        (link_valid[4]),
    .rr_in_data         (link_data[4]),
    .rr_in_credit       (link_credit[4]),
    .rr_out_valid       (link_valid[5]),
    .rr_out_data        (link_data[5]),
    .rr_out_credit      (link_credit[5])
  );

  rqs u_rqs3 (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_sync_n),
    .ring_rst_n         (ring_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .db_valid           (slice_db_valid[3]),
    .db_qid             (slice_db_qid),
    .db_tail            (slice_db_tail),
    .refill_valid       (refill_valid[3]),
    .refill_qid         (refill_qid[3]),
    .refill_index       (refill_index[3]),
    .refill_count       (refill_count[3]),
    .refill_pasid       (refill_pasid[3]),
    .refill_pasid_valid (refill_pasid_valid[3]),
    .refill_credit      (refill_credit[3]),
    .fill_valid         (fill_valid[3]),
    .fill_inv           (fill_inv[3]),
    .fill_qid           (fill_qid[3]),
    .fill_index         (fill_index[3]),
    .fill_data          (fill_data[3]),
    .fill_inv_global    (fill_inv_global[3]),
    .fill_credit        (fill_credit[3]),
    .cons_req_valid     (cons_req_valid[3]),
    .cons_req_chan      (cons_req_chan[3]),
    .cons_req_qid       (cons_req_qid[3]),
    .cons_req_hold      (cons_req_hold[3]),
    .cons_rsp_valid     (cons_rsp_valid[3]),
    .cons_rsp_chan      (cons_rsp_chan[3]),
    .cons_rsp_data      (cons_rsp_data[3]),
    .inv_done           (inv_done[3]),
    .rr_in_valid        (link_valid[5]),
    .rr_in_data         (link_data[5]),
    .rr_in_credit       (link_credit[5]),
    .rr_out_valid       (link_valid[6]),
    .rr_out_data        (link_data[6]),
    .rr_out_credit      (link_credit[6])
  );

endmodule
