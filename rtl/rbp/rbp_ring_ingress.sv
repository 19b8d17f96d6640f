// Register ring input port to credit link
//
// rr_in_ready is set only while node_armed, which hop 0's node raises once it has
// re-armed after a ring reset, so the first request taken after the reset is
// answered by the registers and not with the in-reset status.
module rbp_ring_ingress
  import rbp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rr_in_valid,
  input  logic [31:0] rr_in_data,
  output logic        rr_in_ready,
  input  logic        node_armed,
  output logic        link_valid,
  output logic [31:0] link_data,
  input  logic        link_credit
);

  logic [1:0] credits;
  logic [1:0] credits_next;
  logic       accept;

  assign accept       = rr_in_valid && rr_in_ready;
  assign credits_next = credits - {1'b0, accept} + {1'b0, link_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 2'(RING_CREDITS);
      rr_in_ready <= 1'b0;
      link_valid  <= 1'b0;
    end else begin
      credits     <= credits_next;
      rr_in_ready <= node_armed && (credits_next != 2'd0);
      link_valid  <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      link_data <= rr_in_data;
    end
  end

endmodule
