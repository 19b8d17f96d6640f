// Slice registers behind the ring node
//
// Requests arrive from the ring node as one-cycle pulses in the core domain.
// Writes act in that cycle, but for QCFG. Per-queue reads go through the shared
// queue read port, which the walk and the refill pick may hold, so a read can
// wait a few cycles before its response is registered. A QCFG write waits for
// the same port and acts in its grant cycle, where the queue's PASID is read
// to tell whether the write changes it. The node holds the request's words
// until the response, so the address and data stay valid meanwhile.
module rqs_regs
  import rbp_pkg::*;
#(
  parameter int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned DEPTH     = 1024 / QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH  = $clog2(QUEUES_PER_SLICE),
  localparam int unsigned OCC_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic                     rr_in_valid,
  input  logic [31:0]              rr_in_data,
  output logic                     rr_in_credit,
  output logic                     rr_out_valid,
  output logic [31:0]              rr_out_data,
  input  logic                     rr_out_credit,

  output logic [5:0]               threshold,
  output logic                     refill_enable,
  input  logic [SLOTS-1:0]         slot_valid,
  input  logic                     walk_active,

  output logic                     config_write,
  output logic                     pasid_change,
  output logic                     start_write,
  output logic [LQ_WIDTH-1:0]      write_queue,
  output logic [31:0]              write_data,

  output logic                     read_request,
  output logic [LQ_WIDTH-1:0]      read_queue,
  input  logic                     read_grant,
  input  logic [INDEX_WIDTH-1:0]   read_head,
  input  logic [INDEX_WIDTH-1:0]   read_tail,
  input  logic [OCC_WIDTH-1:0]     read_occupancy,
  input  logic [PASID_WIDTH:0]     read_pasid,
  input  logic                     read_enable
);

  localparam logic [11:0] QUEUE_END = REG_QUEUE_BASE + 12'(4 * QUEUES_PER_SLICE);

  logic                 req_valid;
  logic                 req_write;
  logic [11:0]          req_addr;
  logic [31:0]          req_wdata;
  logic                 rsp_valid;
  logic [31:0]          rsp_rdata;
  logic                 rsp_error;
  logic                 queue_hit;
  logic                 control_hit;
  logic                 status_hit;
  logic                 queue_read;
  logic                 config_request;
  logic                 config_wait;
  logic [1:0]           read_field;
  logic [31:0]          queue_rdata;

  rbp_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rr_in_valid   (rr_in_valid),
    .rr_in_data    (rr_in_data),
    .rr_in_credit  (rr_in_credit),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (rr_out_data),
    .rr_out_credit (rr_out_credit),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_req_valid (req_valid),
    .reg_req_write (req_write),
    .reg_req_addr  (req_addr),
    .reg_req_wdata (req_wdata),
    .reg_rsp_valid (rsp_valid),
    .reg_rsp_rdata (rsp_rdata),
    .reg_rsp_error (rsp_error),
    .armed         ()
  );

  // decode
  assign control_hit = (req_addr == REG_SLICE_CTRL);
  assign status_hit  = (req_addr == REG_SLICE_STATUS);
  assign queue_hit   = (req_addr >= REG_QUEUE_BASE) & (req_addr < QUEUE_END);

  assign write_queue  = req_addr[LQ_WIDTH+1:2];
  assign write_data   = req_wdata;
  assign config_request = req_valid & req_write & queue_hit & (req_addr[1:0] == 2'd0);
  assign config_write   = config_wait & read_grant;
  assign pasid_change   = (read_pasid != req_wdata[PASID_WIDTH:0]);
  assign start_write  = req_valid & req_write & queue_hit & (req_addr[1:0] == 2'd1);

  // SLICE_CTRL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      threshold     <= '0;
      refill_enable <= 1'b0;
    end else if (req_valid && req_write && control_hit) begin
      threshold     <= req_wdata[5:0];
      refill_enable <= req_wdata[8];
    end
  end

  // queue register read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_read <= 1'b0;
    end else if (req_valid && !req_write && queue_hit) begin
      queue_read <= 1'b1;
    end else if (read_grant) begin
      queue_read <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      read_queue <= req_addr[LQ_WIDTH+1:2];
      read_field <= req_addr[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_wait <= 1'b0;
    end else if (config_request) begin
      config_wait <= 1'b1;
    end else if (read_grant) begin
      config_wait <= 1'b0;
    end
  end

  assign read_request = queue_read | config_wait;

  always_comb begin
    unique case (read_field)
      2'd0:    queue_rdata = {read_enable, 10'd0, read_pasid};
      2'd1:    queue_rdata = 32'(read_head);
      2'd2:    queue_rdata = 32'(read_tail);
      default: queue_rdata = 32'(read_occupancy);
    endcase
  end

  // response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= (req_valid & ~(queue_hit & ~req_write) & ~config_request)
                 | ((queue_read | config_wait) & read_grant);
      if (queue_read) begin
        rsp_rdata <= queue_rdata;
        rsp_error <= 1'b0;
      end else if (req_valid) begin
        rsp_error <= ~(control_hit | status_hit | queue_hit);
        if (control_hit) begin
          rsp_rdata <= {23'd0, refill_enable, 2'd0, threshold};
        end else if (status_hit) begin
          rsp_rdata <= {23'd0, walk_active, slot_valid};
        end else begin
          rsp_rdata <= '0;
        end
      end
    end
  end

endmodule
