// PASID compare of one queue against every slot
//
// A slot without a PASID (its PASID valid bit clear) matches every queue. A
// slot with a PASID matches a queue whose PASID valid bit is set and whose
// PASID is equal. Bit PASID_WIDTH of each operand is the PASID valid bit.
module rqs_pasid_match
  import rbp_pkg::*;
(
  input  logic [PASID_WIDTH:0]            pasid,
  input  logic [SLOTS-1:0][PASID_WIDTH:0] slot_pasid,
  output logic [SLOTS-1:0]                hit
);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign hit[k] = !slot_pasid[k][PASID_WIDTH]
                  || (pasid[PASID_WIDTH] && pasid[PASID_WIDTH-1:0] == slot_pasid[k][PASID_WIDTH-1:0]);
  end

endmodule
