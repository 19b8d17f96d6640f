// Registered adder, the passing case of the synthesis guards
module guard_adder (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [32:0] sum
);

  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    sum <= a_q + b_q;
  end

endmodule
