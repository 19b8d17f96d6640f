// Masked page match of one entry against every slot
module rqs_slot_match
  import rbp_pkg::*;
(
  input  logic [PAGE_WIDTH-1:0]            page,
  input  logic [SLOTS-1:0]                 slot_valid,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_mask,
  input  logic [SLOTS-1:0]                 pasid_hit,
  output logic [SLOTS-1:0]                 match
);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic page_hit;

    assign page_hit = ~|((page ^ slot_page[k]) & ~slot_mask[k]);
    assign match[k] = slot_valid[k] & page_hit & pasid_hit[k];
  end

endmodule
