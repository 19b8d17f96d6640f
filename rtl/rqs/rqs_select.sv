// Binary multiplexer tree, one level per index bit
module rqs_select #(
  parameter int unsigned WIDTH = 16,
  parameter int unsigned COUNT = 64,
  localparam int unsigned INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  input  logic [INDEX_WIDTH-1:0]      index,
  output logic [WIDTH-1:0]            value
);

  // level l holds COUNT >> l candidates; level 0 is the input
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : g_level
    logic [(COUNT >> level)-1:0][WIDTH-1:0] candidate;

    if (level == 0) begin : g_input
      assign candidate = data;
    end else begin : g_merge
      for (genvar i = 0; i < (COUNT >> level); i++) begin : g_pair
        assign candidate[i] = index[level-1] ? g_level[level-1].candidate[2*i+1]
                                             : g_level[level-1].candidate[2*i];
      end
    end
  end

  assign value = g_level[INDEX_WIDTH].candidate[0];

endmodule
