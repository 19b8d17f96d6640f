// Round-robin pick: lowest request at or above the pointer, else the lowest
module rqs_round_robin #(
  parameter int unsigned WIDTH = 64,
  localparam int unsigned PICK_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [PICK_WIDTH-1:0] pointer,
  output logic [PICK_WIDTH-1:0] pick
);

  logic [WIDTH-1:0] at_or_above;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] chosen;
  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] lowest;

  // thermometer of the pointer, and the prefix OR of the chosen requests, both
  // in log steps so that the pick stays shallow at 64 requests
  always_comb begin
    at_or_above = WIDTH'(1) << pointer;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      at_or_above = at_or_above | (at_or_above << step);
    end
  end

  assign upper = request & at_or_above;

  assign chosen = (|upper) ? upper : request;

  always_comb begin
    below = chosen << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign lowest = chosen & ~below;

  always_comb begin
    pick = '0;
    for (int i = 0; i < WIDTH; i++) begin
      pick |= lowest[i] ? PICK_WIDTH'(i) : '0;
    end
  end

endmodule
