// Doorbell intake and slice routing
module rbp_doorbell
  import rbp_pkg::*;
#(
  parameter int unsigned QID_WIDTH = $clog2(4 * rbp_pkg::QUEUES_PER_SLICE),
  parameter int unsigned LQ_WIDTH  = $clog2(rbp_pkg::QUEUES_PER_SLICE)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  engine_up,
  input  logic                  db_valid,
  input  logic [31:0]           db_data,
  output logic                  db_ready,
  output logic [SLICES-1:0]     slice_db_valid,
  output logic [LQ_WIDTH-1:0]   slice_db_qid,
  output logic [INDEX_WIDTH-1:0] slice_db_tail
);

  logic                 accept;
  logic [QID_WIDTH-1:0] qid;
  logic                 data_clk;

  assign accept = db_valid && db_ready;
  assign qid    = db_data[DB_QID_LSB +: QID_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_ready       <= 1'b0;
      slice_db_valid <= '0;
    end else begin
      db_ready <= engine_up;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_db_valid[slice] <= accept && (qid[1:0] == 2'(slice));
      end
    end
  end

  rbp_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slice_db_qid  <= qid[QID_WIDTH-1:2];
    slice_db_tail <= db_data[DB_TAIL_LSB +: INDEX_WIDTH];
  end

endmodule
