// Reset synchronizer: asynchronous assert, synchronous release
module rbp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // These two flops are the only asynchronous-reset flops in the design.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan shift and capture see the reset pin directly
  assign rst_out_n = scan_mode ? rst_in_n : sync_stage2;

endmodule
