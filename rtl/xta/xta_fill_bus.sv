// Fill bus: two entry lanes with per-(slice, bank) credits
//
// Lane 0 carries DTC hits and the invalidation broadcasts, lane 1 the
// completion entries. Each (slice, bank) starts with two credits. A hit's
// credit is taken when its lookup issues and handed back if it misses, so
// lane 0 never waits; lane 1 sends when its credit is there and lane 0 is
// not sending to the same slice in that cycle.
module xta_fill_bus
  import rbp_pkg::*;
#(
  parameter  int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH         = $clog2(QUEUES_PER_SLICE)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [15:0]            fill_credit,
  output logic [15:0][1:0]       credits,
  input  logic                   reserve,
  input  logic [3:0]             reserve_target,
  input  logic                   refund,
  input  logic [3:0]             refund_target,

  // lane 0 sources
  input  logic                   hit_valid,
  input  logic [1:0]             hit_slice,
  input  logic [LQ_WIDTH-1:0]    hit_lq,
  input  logic [INDEX_WIDTH-1:0] hit_index,
  input  logic [ENTRY_WIDTH-1:0] hit_data,
  input  logic                   broadcast_valid,
  input  logic [ENTRY_WIDTH-1:0] broadcast_data,
  input  logic                   broadcast_global,

  // lane 1 source
  input  logic                   lane1_pending,
  input  logic [3:0]             lane1_target,
  input  logic [1:0]             lane1_slice,
  input  logic [LQ_WIDTH-1:0]    lane1_lq,
  input  logic [INDEX_WIDTH-1:0] lane1_index,
  input  logic [ENTRY_WIDTH-1:0] lane1_data,
  output logic                   lane1_accept,

  output logic                   fill_l0_valid,
  output logic                   fill_l0_inv,
  output logic [1:0]             fill_l0_slice,
  output logic [LQ_WIDTH-1:0]    fill_l0_qid,
  output logic [INDEX_WIDTH-1:0] fill_l0_index,
  output logic [ENTRY_WIDTH-1:0] fill_l0_data,
  output logic                   fill_inv_global,
  output logic                   fill_l1_valid,
  output logic [1:0]             fill_l1_slice,
  output logic [LQ_WIDTH-1:0]    fill_l1_qid,
  output logic [INDEX_WIDTH-1:0] fill_l1_index,
  output logic [ENTRY_WIDTH-1:0] fill_l1_data
);

  localparam int unsigned LANE_WIDTH = 2 + LQ_WIDTH + INDEX_WIDTH + ENTRY_WIDTH;

  // credit counters
  logic [15:0] credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= fill_credit;
    end
  end

  assign lane1_accept = lane1_pending
                     && credits[lane1_target] != 2'd0
                     && !(hit_valid && hit_slice == lane1_slice)
                     && !broadcast_valid;

  for (genvar i = 0; i < 16; i++) begin : g_credit
    logic [2:0] gain;
    logic [2:0] spend;

    assign gain  = 3'(credit_in[i]) + 3'(refund && refund_target == 4'(i));
    assign spend = 3'(reserve && reserve_target == 4'(i)) + 3'(lane1_accept && lane1_target == 4'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[i] <= 2'(WRITE_BUFFER_DEPTH);
      end else begin
        credits[i] <= 2'(3'(credits[i]) + gain - spend);
      end
    end
  end

  // lane 0
  logic lane0_load;

  assign lane0_load = hit_valid || broadcast_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_l0_valid <= 1'b0;
      fill_l0_inv   <= 1'b0;
      fill_l1_valid <= 1'b0;
    end else begin
      fill_l0_valid <= lane0_load;
      fill_l0_inv   <= broadcast_valid;
      fill_l1_valid <= lane1_accept;
    end
  end

  // A broadcast carries zero in the entry address fields.
  xta_gated_register #(
    .WIDTH (LANE_WIDTH + 1)
  ) u_lane0 (
    .clk     (clk),
    .enable  (lane0_load),
    .scan_en (scan_en),
    .d       (broadcast_valid ? {broadcast_global, (2 + LQ_WIDTH + INDEX_WIDTH)'(0), broadcast_data}
                              : {1'b0, hit_slice, hit_lq, hit_index, hit_data}),
    .q       ({fill_inv_global, fill_l0_slice, fill_l0_qid, fill_l0_index, fill_l0_data})
  );

  // lane 1
  xta_gated_register #(
    .WIDTH (LANE_WIDTH)
  ) u_lane1 (
    .clk     (clk),
    .enable  (lane1_accept),
    .scan_en (scan_en),
    .d       ({lane1_slice, lane1_lq, lane1_index, lane1_data}),
    .q       ({fill_l1_slice, fill_l1_qid, fill_l1_index, fill_l1_data})
  );

endmodule
