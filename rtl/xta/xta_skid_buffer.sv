// Two-entry valid/ready buffer with a registered ready and a registered output
module xta_skid_buffer #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             in_ready_next,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             holding
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;

  // in_ready is only ever set while the spare is empty, so a push meets a
  // free spare or a free main register
  assign push             = in_valid && in_ready;
  assign main_free        = !out_valid || out_ready;
  assign main_load        = main_free && (spare_valid || push);
  assign spare_load       = push && !main_free;
  assign spare_valid_next = spare_valid ? !main_free : spare_load;
  assign in_ready_next    = !spare_valid_next;
  assign holding          = out_valid || spare_valid;

  xta_gated_register #(
    .WIDTH (WIDTH)
  ) u_main (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .d       (spare_valid ? spare_data : in_data),
    .q       (out_data)
  );

  xta_gated_register #(
    .WIDTH (WIDTH)
  ) u_spare (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .d       (in_data),
    .q       (spare_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid || push;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= in_ready_next;
    end
  end

endmodule
