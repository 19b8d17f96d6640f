// Pending-invalidation slots
//
// A broadcast loads its slot straight from the fill pins and arms it at once.
// At the same time the slot takes a count, per bank, of the write-buffer entries
// that arrived before it, and counts them down as they are written; the slot is
// drained when all four counts are zero and may then join the walk. A retire
// from the walk clears the slot one cycle later and pulses inv_done with it.
module rqs_slots
  import rbp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               fill_valid,
  input  logic                               fill_inv,
  input  logic [ENTRY_WIDTH-1:0]             fill_data,

  input  logic [BANKS-1:0][1:0]              count_next,
  input  logic [BANKS-1:0]                   pop,

  input  logic [SLOTS-1:0]                   retire,

  output logic [SLOTS-1:0]                   load,
  output logic [SLOTS-1:0]                   slot_valid,
  output logic [SLOTS-1:0][PAGE_WIDTH-1:0]   slot_page,
  output logic [SLOTS-1:0][PAGE_WIDTH-1:0]   slot_mask,
  output logic [SLOTS-1:0][PASID_WIDTH:0]    slot_pasid,
  output logic [SLOTS-1:0]                   drained,
  output logic [SLOTS-1:0]                   inv_done
);

  logic [SLOTS-1:0] retire_pulse;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                   slot_clk;
    logic [BANKS-1:0][1:0]  older;
    logic [PAGE_WIDTH-1:0]  page_q;
    logic [PAGE_WIDTH-1:0]  mask_q;
    logic [PASID_WIDTH:0]   pasid_q;

    assign slot_page[k]  = page_q;
    assign slot_mask[k]  = mask_q;
    assign slot_pasid[k] = pasid_q;

    assign load[k] = fill_valid & fill_inv
                   & (fill_data[BCAST_SLOT_LSB +: SLOT_WIDTH] == SLOT_WIDTH'(k));

    // range and PASID
    rbp_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (load[k]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      page_q  <= fill_data[BCAST_PAGE_LSB +: PAGE_WIDTH];
      mask_q  <= fill_data[BCAST_MASK_LSB +: PAGE_WIDTH];
      pasid_q <= fill_data[BCAST_PASID_LSB +: PASID_WIDTH + 1];
    end

    // entries ahead of the broadcast
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (load[k]) begin
          older[b] <= count_next[b];
        end else if (pop[b] && older[b] != 2'd0) begin
          older[b] <= older[b] - 2'd1;
        end
      end
    end

    assign drained[k] = slot_valid[k] & ~retire_pulse[k] & (older == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      retire_pulse <= '0;
    end else begin
      slot_valid   <= load | (slot_valid & ~retire_pulse);
      retire_pulse <= retire & ~load;
    end
  end

  assign inv_done = retire_pulse;

endmodule
