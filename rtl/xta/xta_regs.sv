// XTA ring node and registers
//
// Requests from the ring node are captured, decoded and answered with one
// response pulse. Context RAM rows are reached through CTX_LO and CTX_HI:
// a CTX_LO write is held here and the row is written with CTX_HI, and both
// read back from the RAM.
module xta_regs
  import rbp_pkg::*;
#(
  parameter  int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned QID_WIDTH        = $clog2(QUEUES_PER_SLICE) + 2
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,

  input  logic               rr_in_valid,
  input  logic [31:0]        rr_in_data,
  output logic               rr_in_credit,
  output logic               rr_out_valid,
  output logic [31:0]        rr_out_data,
  input  logic               rr_out_credit,

  // status
  input  logic [7:0]         tags_in_use,
  input  logic [SLOTS-1:0]   slots_busy,
  input  logic               clear_busy,
  output logic               translation_enable,

  // context RAM
  output logic               ctx_request,
  output logic               ctx_write,
  output logic [7:0]         ctx_row,
  output logic [63:0]        ctx_wdata,
  input  logic               ctx_done,
  input  logic [63:0]        ctx_rdata
);

  logic        reg_req_valid;
  logic        reg_req_write;
  logic [11:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;

  // ring input register
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_credit;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid   <= 1'b0;
      ring_out_credit <= 1'b0;
    end else begin
      ring_in_valid   <= rr_in_valid;
      ring_out_credit <= rr_out_credit;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data <= rr_in_data;
  end

  rbp_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rr_in_valid   (ring_in_valid),
    .rr_in_data    (ring_in_data),
    .rr_in_credit  (rr_in_credit),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (rr_out_data),
    .rr_out_credit (ring_out_credit),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error),
    .armed         ()
  );

  // request capture, qualified by the node's synchronized request pulse
  logic        pending;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;

  always_ff @(posedge core_clk) begin
    if (reg_req_valid) begin
      write   <= reg_req_write;
      address <= reg_req_addr;
      wdata   <= reg_req_wdata;
    end
  end

  // decode
  logic                 hit_status;
  logic                 hit_control;
  logic                 hit_context;
  logic                 context_high;
  logic [QID_WIDTH-1:0] queue;
  logic                 waiting;
  logic [31:0]          context_low;

  assign hit_status   = address == REG_XTA_STATUS;
  assign hit_control  = address == REG_XTA_CTRL;
  assign hit_context  = address[11:9] == REG_XTA_CTX_BASE[11:9]
                     && 32'(address[8:1]) < 4 * QUEUES_PER_SLICE;
  assign context_high = address[0];
  assign queue        = address[QID_WIDTH:1];

  assign ctx_request = pending && !waiting && hit_context && (context_high || !write);
  assign ctx_write   = write;
  assign ctx_row     = 8'(queue);
  assign ctx_wdata   = {wdata, context_low};

  // respond
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending            <= 1'b0;
      waiting            <= 1'b0;
      reg_rsp_valid      <= 1'b0;
      translation_enable <= 1'b0;
    end else begin
      reg_rsp_valid <= 1'b0;
      if (reg_req_valid) begin
        pending <= 1'b1;
      end else if (ctx_request) begin
        waiting <= 1'b1;
      end else if (waiting && ctx_done) begin
        pending       <= 1'b0;
        waiting       <= 1'b0;
        reg_rsp_valid <= 1'b1;
      end else if (pending && !waiting) begin
        pending       <= 1'b0;
        reg_rsp_valid <= 1'b1;
        if (hit_control && write) begin
          translation_enable <= wdata[0];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pending && !waiting && hit_context && !context_high && write) begin
      context_low <= wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (waiting && ctx_done) begin
      reg_rsp_rdata <= context_high ? ctx_rdata[63:32] : ctx_rdata[31:0];
      reg_rsp_error <= 1'b0;
    end else if (pending && !waiting) begin
      reg_rsp_error <= !(hit_status || hit_control || hit_context);
      if (hit_status) begin
        reg_rsp_rdata <= {15'd0, clear_busy, slots_busy, tags_in_use};
      end else if (hit_control) begin
        reg_rsp_rdata <= {31'd0, translation_enable};
      end else begin
        reg_rsp_rdata <= write ? wdata : 32'd0;
      end
    end
  end

endmodule
