// Deliberately bad input: the registers feed nothing, so synthesis folds them away
module guard_hollow (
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
  end

  assign sum = '0;

endmodule
