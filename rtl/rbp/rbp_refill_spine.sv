// Refill request arbitration into XTA
//
// Each slice sends refill requests into its own two-entry buffer here, with
// one credit returned as each entry leaves. A round robin over the four
// buffer heads forwards one request per cycle into XTA's refill FIFO, whose
// four credits the spine tracks.
module rbp_refill_spine
  import rbp_pkg::*;
#(
  parameter int unsigned LQ_WIDTH = $clog2(rbp_pkg::QUEUES_PER_SLICE)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SLICES-1:0]        slice_valid,
  input  logic [LQ_WIDTH-1:0]      slice_qid [SLICES],
  input  logic [INDEX_WIDTH-1:0]   slice_index [SLICES],
  input  logic [2:0]               slice_count [SLICES],
  input  logic [PASID_WIDTH-1:0]   slice_pasid [SLICES],
  input  logic [SLICES-1:0]        slice_pasid_valid,
  output logic [SLICES-1:0]        slice_credit,
  output logic                     xta_valid,
  output logic [1:0]               xta_slice,
  output logic [LQ_WIDTH-1:0]      xta_qid,
  output logic [INDEX_WIDTH-1:0]   xta_index,
  output logic [2:0]               xta_count,
  output logic [PASID_WIDTH-1:0]   xta_pasid,
  output logic                     xta_pasid_valid,
  input  logic                     xta_credit
);

  localparam int unsigned REQUEST_WIDTH = LQ_WIDTH + INDEX_WIDTH + 3 + PASID_WIDTH + 1;

  typedef logic [REQUEST_WIDTH-1:0] request_t;

  request_t         entry [SLICES][REFILL_CREDITS];
  logic             write_pointer [SLICES];
  logic             read_pointer [SLICES];
  logic [1:0]       stored [SLICES];
  logic [2:0]       xta_credits;
  logic [1:0]       last_grant;

  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] take;
  logic              grant_valid;
  logic [1:0]        grant;
  request_t          granted;

  // slice buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_buffer
    for (genvar e = 0; e < REFILL_CREDITS; e++) begin : g_entry
      logic entry_clk;

      rbp_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (slice_valid[slice] && (write_pointer[slice] == 1'(e))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      request_t request;

      always_ff @(posedge entry_clk) begin
        request <= {slice_pasid_valid[slice], slice_pasid[slice], slice_count[slice], slice_index[slice], slice_qid[slice]};
      end

      assign entry[slice][e] = request;
    end

    assign pending[slice] = (stored[slice] != 2'd0);
  end

  // round robin from the slice after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant       = last_grant;
    for (int step = 1; step <= SLICES; step++) begin
      if (!grant_valid && pending[2'(last_grant + 2'(step))]) begin
        grant_valid = (xta_credits != 3'd0);
        grant       = 2'(last_grant + 2'(step));
      end
    end
  end

  assign granted = entry[grant][read_pointer[grant]];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_take
    assign take[slice] = grant_valid && (grant == 2'(slice));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        write_pointer[slice] <= 1'b0;
        read_pointer[slice]  <= 1'b0;
        stored[slice]        <= 2'd0;
      end
      slice_credit <= '0;
      xta_valid    <= 1'b0;
      xta_credits  <= 3'(XTA_REFILL_CREDITS);
      last_grant   <= 2'(SLICES - 1);
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice_valid[slice]) begin
          write_pointer[slice] <= ~write_pointer[slice];
        end
        if (take[slice]) begin
          read_pointer[slice] <= ~read_pointer[slice];
        end
        stored[slice]       <= stored[slice] + {1'b0, slice_valid[slice]} - {1'b0, take[slice]};
        slice_credit[slice] <= take[slice];
      end
      xta_valid   <= grant_valid;
      xta_credits <= xta_credits - {2'b0, grant_valid} + {2'b0, xta_credit};
      if (grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  // request to XTA
  logic out_clk;

  rbp_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (grant_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    xta_slice <= grant;
    {xta_pasid_valid, xta_pasid, xta_count, xta_index, xta_qid} <= granted;
  end

endmodule
