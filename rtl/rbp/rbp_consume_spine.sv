// Consume request routing to the slices
//
// Each channel's port feeds a two-entry request buffer, so that the port ready
// can come from a flop at full rate. The head of each buffer is sent to its
// slice when the channel's response FIFO has room counted for it and the slice
// does not hold; when both channels want one slice, a round robin bit decides.
// The count of requests issued and not yet delivered also serves invalidation
// completion gathering.
module rbp_consume_spine
  import rbp_pkg::*;
#(
  parameter int unsigned QID_WIDTH = 8,
  parameter int unsigned LQ_WIDTH  = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 engine_up,
  input  logic [CHANNELS-1:0]  req_valid,
  input  logic [QID_WIDTH-1:0] req_qid [CHANNELS],
  output logic [CHANNELS-1:0]  req_ready,
  input  logic [SLICES-1:0]    slice_hold,
  output logic [SLICES-1:0]    slice_valid,
  output logic [SLICES-1:0]    slice_chan,
  output logic [LQ_WIDTH-1:0]  slice_qid [SLICES],
  input  logic [CHANNELS-1:0]  delivered,
  output logic [3:0]           outstanding [CHANNELS]
);

  logic [QID_WIDTH-1:0] head_qid [CHANNELS];
  logic [QID_WIDTH-1:0] skid_qid [CHANNELS];
  logic [CHANNELS-1:0]  head_valid;
  logic [CHANNELS-1:0]  skid_valid;
  logic                 priority_chan;

  logic [CHANNELS-1:0]  accept;
  logic [CHANNELS-1:0]  eligible;
  logic [CHANNELS-1:0]  issue;
  logic [1:0]           target [CHANNELS];
  logic                 conflict;

  // slice select
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_select
    assign accept[chan]   = req_valid[chan] && req_ready[chan];
    assign target[chan]   = head_qid[chan][1:0];
    assign eligible[chan] = head_valid[chan]
                         && (outstanding[chan] < 4'(RESPONSE_FIFO_DEPTH))
                         && !slice_hold[target[chan]];
  end

  assign conflict = eligible[0] && eligible[1] && (target[0] == target[1]);
  assign issue[0] = eligible[0] && !(conflict && priority_chan);
  assign issue[1] = eligible[1] && !(conflict && !priority_chan);

  // request buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= '0;
      skid_valid    <= '0;
      req_ready     <= '0;
      priority_chan <= 1'b0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (!head_valid[chan] || issue[chan]) begin
          head_valid[chan] <= skid_valid[chan] || accept[chan];
          skid_valid[chan] <= 1'b0;
        end else if (accept[chan]) begin
          skid_valid[chan] <= 1'b1;
        end
      end
      for (int chan = 0; chan < CHANNELS; chan++) begin
        req_ready[chan] <= engine_up && !(head_valid[chan] && !issue[chan] && (skid_valid[chan] || accept[chan]));
      end
      if (conflict) begin
        priority_chan <= ~priority_chan;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (!head_valid[chan] || issue[chan]) begin
        head_qid[chan] <= skid_valid[chan] ? skid_qid[chan] : req_qid[chan];
      end
      if (accept[chan] && head_valid[chan] && !issue[chan]) begin
        skid_qid[chan] <= req_qid[chan];
      end
    end
  end

  // spine registers to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_valid[slice] <= (issue[0] && (target[0] == 2'(slice)))
                           || (issue[1] && (target[1] == 2'(slice)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_chan[slice] <= issue[1] && (target[1] == 2'(slice));
      if (issue[1] && (target[1] == 2'(slice))) begin
        slice_qid[slice] <= head_qid[1][QID_WIDTH-1:2];
      end else begin
        slice_qid[slice] <= head_qid[0][QID_WIDTH-1:2];
      end
    end
  end

  // responses issued and not yet delivered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        outstanding[chan] <= '0;
      end
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        outstanding[chan] <= outstanding[chan] + {3'b0, issue[chan]} - {3'b0, delivered[chan]};
      end
    end
  end

endmodule
