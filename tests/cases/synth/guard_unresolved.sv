// Deliberately bad input: instantiates a module that no file defines
module guard_unresolved (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [32:0] sum
);

  guard_missing u_missing (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

endmodule
