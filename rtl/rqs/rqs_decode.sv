// One-hot decode with an enable, built from two predecoded halves
module rqs_decode #(
  parameter int unsigned WIDTH = 6,
  localparam int unsigned COUNT      = 1 << WIDTH,
  localparam int unsigned LOW_WIDTH  = WIDTH / 2,
  localparam int unsigned HIGH_WIDTH = WIDTH - LOW_WIDTH
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] index,
  output logic [COUNT-1:0] hit
);

  logic [(1 << LOW_WIDTH)-1:0]  low;
  logic [(1 << HIGH_WIDTH)-1:0] high;

  for (genvar i = 0; i < (1 << LOW_WIDTH); i++) begin : g_low
    assign low[i] = (index[LOW_WIDTH-1:0] == LOW_WIDTH'(i));
  end

  for (genvar i = 0; i < (1 << HIGH_WIDTH); i++) begin : g_high
    assign high[i] = enable & (index[WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(i));
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_hit
    assign hit[i] = high[i >> LOW_WIDTH] & low[i % (1 << LOW_WIDTH)];
  end

endmodule
