Global invalidate revision of the queue slice: slot Global flags and the SLICE_CTRL[9] enable.

--- a/rtl/rqs/rqs.sv
+++ b/rtl/rqs/rqs.sv
@@ -100,6 +100,7 @@
   logic [SLOTS-1:0][PAGE_WIDTH-1:0]  slot_page;
   logic [SLOTS-1:0][PAGE_WIDTH-1:0]  slot_mask;
   logic [SLOTS-1:0][PASID_WIDTH:0]   slot_pasid;
+  logic [SLOTS-1:0]                  slot_global;
   logic [SLOTS-1:0]                  slot_drained;
   logic [SLOTS-1:0]                  slot_retire;
   logic                              walk_lookup;
@@ -120,6 +121,7 @@
   // registers
   logic [5:0]             threshold;
   logic                   refill_enable;
+  logic                   global_enable;
   logic                   config_write;
   logic                   pasid_change;
   logic                   start_write;
@@ -269,6 +271,7 @@
     .slot_page      (slot_page),
     .slot_mask      (slot_mask),
     .slot_pasid     (slot_pasid),
+    .slot_global    (slot_global),
     .cons_rsp_valid (cons_rsp_valid),
     .cons_rsp_chan  (cons_rsp_chan),
     .cons_rsp_data  (cons_rsp_data)
@@ -300,46 +303,50 @@
   );
 
   rqs_slots u_slots (
-    .clk        (core_clk),
-    .rst_n      (slot_reset_n),
-    .scan_en    (scan_en),
-    .fill_valid (fill_valid),
-    .fill_inv   (fill_inv),
-    .fill_data  (fill_data),
-    .count_next (count_next),
-    .pop        (pop),
-    .retire     (slot_retire),
-    .loaded     (slot_loaded),
-    .slot_valid (slot_valid),
-    .slot_page  (slot_page),
-    .slot_mask  (slot_mask),
-    .slot_pasid (slot_pasid),
-    .drained    (slot_drained),
-    .inv_done   (inv_done)
+    .clk             (core_clk),
+    .rst_n           (slot_reset_n),
+    .scan_en         (scan_en),
+    .fill_valid      (fill_valid),
+    .fill_inv        (fill_inv),
+    .fill_data       (fill_data),
+    .fill_inv_global (fill_inv_global),
+    .global_enable   (global_enable),
+    .count_next      (count_next),
+    .pop             (pop),
+    .retire          (slot_retire),
+    .loaded          (slot_loaded),
+    .slot_valid      (slot_valid),
+    .slot_page       (slot_page),
+    .slot_mask       (slot_mask),
+    .slot_pasid      (slot_pasid),
+    .slot_global     (slot_global),
+    .drained         (slot_drained),
+    .inv_done        (inv_done)
   );
 
   rqs_walk #(
     .QUEUES_PER_SLICE (QUEUES_PER_SLICE)
   ) u_walk (
-    .clk        (core_clk),
-    .rst_n      (walk_reset_n),
-    .slot_valid (slot_valid),
-    .slot_page  (slot_page),
-    .slot_mask  (slot_mask),
-    .slot_pasid (slot_pasid),
-    .drained    (slot_drained),
-    .loaded     (slot_loaded),
-    .retire     (slot_retire),
-    .lookup     (walk_lookup),
-    .walk_queue (walk_queue),
-    .read_pasid (read_pasid),
-    .request    (walk_request),
-    .row        (walk_row),
-    .grant      (walk_grant),
-    .read_data  (read_data),
-    .mark       (mark),
-    .mark_row   (mark_row),
-    .active     (walk_active)
+    .clk         (core_clk),
+    .rst_n       (walk_reset_n),
+    .slot_valid  (slot_valid),
+    .slot_page   (slot_page),
+    .slot_mask   (slot_mask),
+    .slot_pasid  (slot_pasid),
+    .slot_global (slot_global),
+    .drained     (slot_drained),
+    .loaded      (slot_loaded),
+    .retire      (slot_retire),
+    .lookup      (walk_lookup),
+    .walk_queue  (walk_queue),
+    .read_pasid  (read_pasid),
+    .request     (walk_request),
+    .row         (walk_row),
+    .grant       (walk_grant),
+    .read_data   (read_data),
+    .mark        (mark),
+    .mark_row    (mark_row),
+    .active      (walk_active)
   );
 
   rqs_refill #(
@@ -389,6 +396,7 @@
     .rr_out_credit  (rr_out_credit),
     .threshold      (threshold),
     .refill_enable  (refill_enable),
+    .global_enable  (global_enable),
     .slot_valid     (slot_valid),
     .walk_active    (walk_active),
     .config_write   (config_write),
--- a/rtl/rqs/rqs_consume.sv
+++ b/rtl/rqs/rqs_consume.sv
@@ -44,6 +44,7 @@
   input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]    slot_page,
   input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]    slot_mask,
   input  logic [SLOTS-1:0][PASID_WIDTH:0]     slot_pasid,
+  input  logic [SLOTS-1:0]                    slot_global,
 
   output logic                                cons_rsp_valid,
   output logic                                cons_rsp_chan,
@@ -185,12 +186,14 @@
   );
 
   rqs_slot_match u_match (
-    .page       (check_entry[ENTRY_PAGE_LSB +: PAGE_WIDTH]),
-    .slot_valid (slot_valid),
-    .slot_page  (slot_page),
-    .slot_mask  (slot_mask),
-    .pasid_hit  (pasid_hit),
-    .match      (match)
+    .page        (check_entry[ENTRY_PAGE_LSB +: PAGE_WIDTH]),
+    .global_flag (check_entry[ENTRY_GLOBAL_BIT]),
+    .slot_valid  (slot_valid),
+    .slot_page   (slot_page),
+    .slot_mask   (slot_mask),
+    .pasid_hit   (pasid_hit),
+    .slot_global (slot_global),
+    .match       (match)
   );
 
   always_comb begin
--- a/rtl/rqs/rqs_regs.sv
+++ b/rtl/rqs/rqs_regs.sv
@@ -29,6 +29,7 @@
 
   output logic [5:0]               threshold,
   output logic                     refill_enable,
+  output logic                     global_enable,
   input  logic [SLOTS-1:0]         slot_valid,
   input  logic                     walk_active,
 
@@ -104,9 +105,11 @@
     if (!core_rst_n) begin
       threshold     <= '0;
       refill_enable <= 1'b0;
+      global_enable <= 1'b0;
     end else if (req_valid && req_write && control_hit) begin
       threshold     <= req_wdata[5:0];
       refill_enable <= req_wdata[8];
+      global_enable <= req_wdata[9];
     end
   end
 
@@ -164,7 +167,7 @@
       end else if (req_valid) begin
         rsp_error <= ~(control_hit | status_hit | queue_hit);
         if (control_hit) begin
-          rsp_rdata <= {23'd0, refill_enable, 2'd0, threshold};
+          rsp_rdata <= {22'd0, global_enable, refill_enable, 2'd0, threshold};
         end else if (status_hit) begin
           rsp_rdata <= {23'd0, walk_active, slot_valid};
         end else begin
--- a/rtl/rqs/rqs_slot_match.sv
+++ b/rtl/rqs/rqs_slot_match.sv
@@ -3,18 +3,22 @@
   import rbp_pkg::*;
 (
   input  logic [PAGE_WIDTH-1:0]            page,
+  input  logic                             global_flag,
   input  logic [SLOTS-1:0]                 slot_valid,
   input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
   input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_mask,
   input  logic [SLOTS-1:0]                 pasid_hit,
+  input  logic [SLOTS-1:0]                 slot_global,
   output logic [SLOTS-1:0]                 match
 );
 
   for (genvar k = 0; k < SLOTS; k++) begin : g_slot
     logic page_hit;
+    logic owner_hit;
 
-    assign page_hit = ~|((page ^ slot_page[k]) & ~slot_mask[k]);
-    assign match[k] = slot_valid[k] & page_hit & pasid_hit[k];
+    assign page_hit  = ~|((page ^ slot_page[k]) & ~slot_mask[k]);
+    assign owner_hit = pasid_hit[k] | (slot_global[k] & global_flag);
+    assign match[k]  = slot_valid[k] & page_hit & owner_hit;
   end
 
 endmodule
--- a/rtl/rqs/rqs_slots.sv
+++ b/rtl/rqs/rqs_slots.sv
@@ -1,12 +1,14 @@
 // Pending-invalidation slots
 //
-// A broadcast loads its slot's range and PASID straight from the fill pins, and
-// the slot counts as valid from the next cycle. Everything else about the load
-// is done a cycle later from a registered copy, so that only the slot decode
-// sits between the pins and the slot flops. In that later cycle the slot also
-// counts, per bank, the write-buffer entries that arrived before it, and it is
-// drained, and may join the walk, once they have all been written. A retire
-// from the walk clears the slot one cycle later and pulses inv_done with it.
+// A broadcast loads its slot's range, PASID and Global flag straight from the
+// fill pins, and the slot counts as valid from the next cycle. Everything else
+// about the load is done a cycle later from a registered copy, so that only the
+// slot decode sits between the pins and the slot flops (the Global flag takes
+// one AND with the enable, which is shallower than the decode). In that later
+// cycle the slot also counts, per bank, the write-buffer entries that arrived
+// before it, and it is drained, and may join the walk, once they have all been
+// written. A retire from the walk clears the slot one cycle later and pulses
+// inv_done with it.
 module rqs_slots
   import rbp_pkg::*;
 (
@@ -17,6 +19,8 @@
   input  logic                               fill_valid,
   input  logic                               fill_inv,
   input  logic [ENTRY_WIDTH-1:0]             fill_data,
+  input  logic                               fill_inv_global,
+  input  logic                               global_enable,
 
   input  logic [BANKS-1:0][1:0]              count_next,
   input  logic [BANKS-1:0]                   pop,
@@ -28,6 +32,7 @@
   output logic [SLOTS-1:0][PAGE_WIDTH-1:0]   slot_page,
   output logic [SLOTS-1:0][PAGE_WIDTH-1:0]   slot_mask,
   output logic [SLOTS-1:0][PASID_WIDTH:0]    slot_pasid,
+  output logic [SLOTS-1:0]                   slot_global,
   output logic [SLOTS-1:0]                   drained,
   output logic [SLOTS-1:0]                   inv_done
 );
@@ -35,6 +40,11 @@
   logic [SLOTS-1:0] load;
   logic [SLOTS-1:0] held;
   logic [SLOTS-1:0] retire_pulse;
+  logic             load_global;
+
+  // The enable is taken with the broadcast, so that a slot keeps one setting
+  // from its load to its retire whatever software writes meanwhile.
+  assign load_global = fill_inv_global & global_enable;
 
   for (genvar k = 0; k < SLOTS; k++) begin : g_slot
     logic                   slot_clk;
@@ -42,15 +52,17 @@
     logic [PAGE_WIDTH-1:0]  page_q;
     logic [PAGE_WIDTH-1:0]  mask_q;
     logic [PASID_WIDTH:0]   pasid_q;
+    logic                   global_q;
 
-    assign slot_page[k]  = page_q;
-    assign slot_mask[k]  = mask_q;
-    assign slot_pasid[k] = pasid_q;
+    assign slot_page[k]   = page_q;
+    assign slot_mask[k]   = mask_q;
+    assign slot_pasid[k]  = pasid_q;
+    assign slot_global[k] = global_q;
 
     assign load[k] = fill_valid & fill_inv
                    & (fill_data[BCAST_SLOT_LSB +: SLOT_WIDTH] == SLOT_WIDTH'(k));
 
-    // range and PASID
+    // range, PASID and Global
     rbp_clock_gate u_slot_gate (
       .clk     (clk),
       .enable  (load[k]),
@@ -59,9 +71,10 @@
     );
 
     always_ff @(posedge slot_clk) begin
-      page_q  <= fill_data[BCAST_PAGE_LSB +: PAGE_WIDTH];
-      mask_q  <= fill_data[BCAST_MASK_LSB +: PAGE_WIDTH];
-      pasid_q <= fill_data[BCAST_PASID_LSB +: PASID_WIDTH + 1];
+      page_q   <= fill_data[BCAST_PAGE_LSB +: PAGE_WIDTH];
+      mask_q   <= fill_data[BCAST_MASK_LSB +: PAGE_WIDTH];
+      pasid_q  <= fill_data[BCAST_PASID_LSB +: PASID_WIDTH + 1];
+      global_q <= load_global;
     end
 
     // Entries ahead of the broadcast. The count is taken in the cycle after
--- a/rtl/rqs/rqs_walk.sv
+++ b/rtl/rqs/rqs_walk.sv
@@ -22,6 +22,7 @@
   input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]     slot_page,
   input  logic [SLOTS-1:0][PAGE_WIDTH-1:0]     slot_mask,
   input  logic [SLOTS-1:0][PASID_WIDTH:0]      slot_pasid,
+  input  logic [SLOTS-1:0]                     slot_global,
   input  logic [SLOTS-1:0]                     drained,
   input  logic [SLOTS-1:0]                     loaded,
   output logic [SLOTS-1:0]                     retire,
@@ -139,12 +140,14 @@
 
     // compare in the read cycle
     rqs_slot_match u_match (
-      .page       (read_data[b][ENTRY_PAGE_LSB +: PAGE_WIDTH]),
-      .slot_valid (slot_valid),
-      .slot_page  (slot_page),
-      .slot_mask  (slot_mask),
-      .pasid_hit  (pasid_hit),
-      .match      (match)
+      .page        (read_data[b][ENTRY_PAGE_LSB +: PAGE_WIDTH]),
+      .global_flag (read_data[b][ENTRY_GLOBAL_BIT]),
+      .slot_valid  (slot_valid),
+      .slot_page   (slot_page),
+      .slot_mask   (slot_mask),
+      .pasid_hit   (pasid_hit),
+      .slot_global (slot_global),
+      .match       (match)
     );
 
     always_ff @(posedge clk) begin
