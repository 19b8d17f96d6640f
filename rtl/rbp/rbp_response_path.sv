// Consume response return for one channel
//
// The channel return register takes this channel's record from whichever
// slice returns one; at most one slice can, because the spine issues one
// request per channel per cycle into a fixed-latency pipeline. The record
// then enters a FIFO whose head is the port output register. The FIFO holds
// as many records as the spine may have outstanding on the channel, so the
// return path never needs to stall.
module rbp_response_path
  import rbp_pkg::*;
#(
  parameter logic CHANNEL = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICES-1:0]       slice_valid,
  input  logic [SLICES-1:0]       slice_chan,
  input  logic [RECORD_WIDTH-1:0] slice_data [SLICES],
  output logic                    rsp_valid,
  output logic [RECORD_WIDTH-1:0] rsp_data,
  input  logic                    rsp_ready,
  output logic                    delivered
);

  localparam int unsigned STORE_DEPTH = RESPONSE_FIFO_DEPTH - 1;
  localparam int unsigned POINTER_WIDTH = $clog2(STORE_DEPTH);

  // channel return register
  logic [SLICES-1:0]       hit;
  logic [RECORD_WIDTH-1:0] selected;
  logic                    return_valid;
  logic [RECORD_WIDTH-1:0] return_data;
  logic                    return_clk;

  // A slice returns its local queue as {lq, 2'b00}, so the slice number goes
  // into the low two bits of the record's queue field here.
  always_comb begin
    selected = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit[slice] = slice_valid[slice] && (slice_chan[slice] == CHANNEL);
      selected   = selected | (slice_data[slice] & {RECORD_WIDTH{hit[slice]}});
      selected[RECORD_QID_LSB +: 2] = selected[RECORD_QID_LSB +: 2] | (2'(slice) & {2{hit[slice]}});
    end
  end

  rbp_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (|hit),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |hit;
    end
  end

  // FIFO behind the port output register
  // The store depth is a power of two, so the pointers wrap by themselves.
  logic [RECORD_WIDTH-1:0]  store [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   stored;
  logic                     head_free;
  logic                     from_store;
  logic                     bypass;
  logic                     push;
  logic                     head_clk;

  assign delivered  = rsp_valid && rsp_ready;
  assign head_free  = !rsp_valid || delivered;
  assign from_store = head_free && (stored != '0);
  assign bypass     = head_free && (stored == '0) && return_valid;
  assign push       = return_valid && !bypass;

  // The entry at the write pointer loads on every returned record, pushed or
  // bypassed, so that rsp_ready stays out of the store gates' enables. A
  // bypassed record leaves the pointer where it is, and the next push writes
  // the entry again before it can be read.
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
    logic store_clk;

    rbp_clock_gate u_store_gate (
      .clk     (clk),
      .enable  (return_valid && (write_pointer == POINTER_WIDTH'(e))),
      .scan_en (scan_en),
      .gclk    (store_clk)
    );

    logic [RECORD_WIDTH-1:0] entry;

    always_ff @(posedge store_clk) begin
      entry <= return_data;
    end

    assign store[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      rsp_valid     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, from_store};
      if (head_free) begin
        rsp_valid <= from_store || bypass;
      end
    end
  end

  // port output register
  rbp_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (from_store || bypass),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  // The head loads only when it is free, so the store count alone picks the
  // source. That keeps rsp_ready out of the 128 data selects.
  always_ff @(posedge head_clk) begin
    rsp_data <= (stored != '0) ? store[read_pointer] : return_data;
  end

endmodule
