// PASID and PASID-valid compare of one queue against every slot
module rqs_pasid_match
  import rbp_pkg::*;
(
  input  logic [PASID_WIDTH:0]            pasid,
  input  logic [SLOTS-1:0][PASID_WIDTH:0] slot_pasid,
  output logic [SLOTS-1:0]                hit
);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign hit[k] = (pasid == slot_pasid[k]);
  end

endmodule
