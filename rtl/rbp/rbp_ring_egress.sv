// Register ring credit link to output port
module rbp_ring_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_credit,
  output logic        rr_out_valid,
  output logic [31:0] rr_out_data,
  input  logic        rr_out_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        pop;
  logic        head_free;

  assign pop       = rr_out_valid && rr_out_ready;
  assign head_free = !rr_out_valid || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_out_valid <= 1'b0;
      skid_valid   <= 1'b0;
      link_credit  <= 1'b0;
    end else begin
      link_credit <= pop;
      if (head_free) begin
        rr_out_valid <= skid_valid || link_valid;
        skid_valid   <= skid_valid && link_valid;
      end else if (link_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      rr_out_data <= skid_valid ? skid_data : link_data;
    end
    if (link_valid && !(head_free && !skid_valid)) begin
      skid_data <= link_data;
    end
  end

endmodule
