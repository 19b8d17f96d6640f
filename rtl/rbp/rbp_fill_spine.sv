// Fill bus delivery to the slices
module rbp_fill_spine
  import rbp_pkg::*;
#(
  parameter int unsigned LQ_WIDTH = $clog2(rbp_pkg::QUEUES_PER_SLICE)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lane0_valid,
  input  logic                   lane0_inv,
  input  logic [1:0]             lane0_slice,
  input  logic [LQ_WIDTH-1:0]    lane0_qid,
  input  logic [INDEX_WIDTH-1:0] lane0_index,
  input  logic [ENTRY_WIDTH-1:0] lane0_data,
  input  logic                   lane0_inv_global,
  input  logic                   lane1_valid,
  input  logic [1:0]             lane1_slice,
  input  logic [LQ_WIDTH-1:0]    lane1_qid,
  input  logic [INDEX_WIDTH-1:0] lane1_index,
  input  logic [ENTRY_WIDTH-1:0] lane1_data,
  output logic [SLICES-1:0]      slice_valid,
  output logic [SLICES-1:0]      slice_inv,
  output logic [LQ_WIDTH-1:0]    slice_qid [SLICES],
  output logic [INDEX_WIDTH-1:0] slice_index [SLICES],
  output logic [ENTRY_WIDTH-1:0] slice_data [SLICES],
  output logic [SLICES-1:0]      slice_inv_global,
  input  logic [BANKS-1:0]       slice_credit [SLICES],
  output logic [SLICES*BANKS-1:0] xta_credit
);

  logic [SLICES-1:0] from_lane0;
  logic [SLICES-1:0] from_lane1;

  // A broadcast on lane 0 goes to every slice in the same cycle.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic load;
    logic data_clk;

    assign from_lane0[slice] = lane0_valid && (lane0_inv || (lane0_slice == 2'(slice)));
    assign from_lane1[slice] = lane1_valid && (lane1_slice == 2'(slice));
    assign load              = from_lane0[slice] || from_lane1[slice];

    rbp_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (from_lane0[slice]) begin
        slice_inv[slice]        <= lane0_inv;
        slice_qid[slice]        <= lane0_qid;
        slice_index[slice]      <= lane0_index;
        slice_data[slice]       <= lane0_data;
        slice_inv_global[slice] <= lane0_inv_global;
      end else begin
        slice_inv[slice]        <= 1'b0;
        slice_qid[slice]        <= lane1_qid;
        slice_index[slice]      <= lane1_index;
        slice_data[slice]       <= lane1_data;
        slice_inv_global[slice] <= 1'b0;
      end
    end
  end

  // fill credits to XTA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      xta_credit  <= '0;
    end else begin
      slice_valid <= from_lane0 | from_lane1;
      for (int slice = 0; slice < SLICES; slice++) begin
        xta_credit[slice*BANKS +: BANKS] <= slice_credit[slice];
      end
    end
  end

endmodule
