// Deliberately bad input: a module that nothing instantiates
module guard_spare (
  input  logic a,
  output logic y
);

  assign y = ~a;

endmodule
