// Page against the ranges of the invalidation slots, any PASID
module xta_range_match
  import rbp_pkg::*;
(
  input  logic [PAGE_WIDTH-1:0]            page,
  input  logic [SLOTS-1:0]                 enable,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_mask,
  output logic [SLOTS-1:0]                 match
);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign match[k] = enable[k] && (((page ^ slot_page[k]) & ~slot_mask[k]) == '0);
  end

endmodule
