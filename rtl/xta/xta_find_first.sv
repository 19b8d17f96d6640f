// Lowest set bit, found over groups of eight
module xta_find_first #(
  parameter int unsigned WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int unsigned GROUPS       = WIDTH / 8;
  localparam int unsigned GROUP_BITS   = $clog2(GROUPS);

  logic [GROUPS-1:0]     group_found;
  logic [2:0]            group_index [GROUPS];
  logic [GROUP_BITS-1:0] top_index;

  // within each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_found[g] = |bits[8*g +: 8];

    always_comb begin
      group_index[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
  end

  // across groups
  always_comb begin
    top_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[g]) begin
        top_index = GROUP_BITS'(g);
      end
    end
  end

  assign index = {top_index, group_index[top_index]};

endmodule
