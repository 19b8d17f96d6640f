Global invalidate revision of the testbench: the reference model's Global match, and the runs global_match, global_change and global_reset

--- a/tb/rbp_ref_pkg.sv
+++ b/tb/rbp_ref_pkg.sv
@@ -38,8 +38,21 @@
     longint t_accept;
     longint t_cpl;
     bit dropped;
+    bit slot_known[4];
+    bit slot_global[4];
   } inv_t;
 
+  // A SLICE_CTRL write may act at any time from its request to its answer.
+  typedef struct {
+    int id;
+    int slice;
+    bit enable;
+    longint t_request;
+    longint t_answer;
+    bit across_reset;
+    bit lost;
+  } enable_write_t;
+
   typedef struct {
     int tag;
     key_t key;
@@ -123,7 +136,6 @@
     string first_error;
     int error_kinds[string];
     longint seq;
-    bit global_extends;
 
     // run control
     string test_name;
@@ -228,6 +240,11 @@
     int last_completed_tag;
     int trace_queue;
 
+    // Global enable of each slice, and pages with a set Global bit
+    enable_write_t enable_writes[$];
+    bit global_page[key_t];
+    bit global_keys[key_t];
+
     // doorbells
     doorbell_t db_queue[$];
     int db_pct;
@@ -243,6 +260,7 @@
     int cons_accepted[2];
     int cons_answered[2];
     int status_count[8];
+    int q_status_count[MAX_QUEUES][8];
     bit record_logging;
     record_t record_log[$];
 
@@ -271,6 +289,7 @@
     longint ok_total;
     longint records_total;
     logic [39:0] ok_frames_now[$];
+    int ok_slices_now[$];
     longint ok_frames_cycle;
     longint last_activity;
 
@@ -278,7 +297,6 @@
       cycle = 0;
       errors = 0;
       seq = 0;
-      global_extends = 0;
       last_core_reset = 0;
       core_in_reset = 1;
       ring_in_reset = 1;
@@ -452,6 +470,9 @@
       r.range_low = '0;
       r.range_high = '0;
       if (write) queue_written(hop, addr, wdata);
+      if (write && hop >= HOP_SLICE && hop < HOP_SLICE + 4 && addr == REG_SLICE_CTRL)
+        enable_writes.push_back('{id: r.id, slice: hop - HOP_SLICE, enable: wdata[9], t_request: cycle,
+                                  t_answer: -1, across_reset: 0, lost: 0});
       if (ring_staging) ring_staged[r.hop < 7 ? r.hop : 7].push_back(r);
       else ring_send.push_back(r);
       return r.id;
@@ -599,6 +620,47 @@
       result.data = data;
       ring_results[r.id] = result;
       if (r.write) queue_write_answered(r.hop, r.addr);
+      enable_answered(r.id, status == int'(RING_STATUS_OK), 0);
+    endfunction
+
+    // A write answered with status 1 met a core reset, which clears the
+    // enable anyway. One that crossed a core reset or was lost in a ring
+    // reset may or may not have been made.
+    function void enable_answered(int id, bit made, bit lost);
+      foreach (enable_writes[i]) begin
+        if (enable_writes[i].id == id) begin
+          if (!made && !lost) begin
+            enable_writes.delete(i);
+            return;
+          end
+          enable_writes[i].t_answer = cycle;
+          enable_writes[i].lost = lost || enable_writes[i].across_reset;
+          return;
+        end
+      end
+    endfunction
+
+    // The enable of a slice at from_cycle, and whether it is certain to have
+    // held from then to to_cycle.
+    function bit enable_over(int slice, longint from_cycle, longint to_cycle, output bit certain);
+      bit enable;
+      bit unknown;
+      enable = 0;
+      unknown = 0;
+      certain = 1;
+      foreach (enable_writes[i]) begin
+        enable_write_t w;
+        w = enable_writes[i];
+        if (w.slice != slice) continue;
+        if (w.t_answer >= 0 && w.t_answer < from_cycle) begin
+          enable = w.enable;
+          unknown = w.lost;
+        end else if (w.t_request <= to_cycle && (w.lost || w.enable != enable)) begin
+          certain = 0;
+        end
+      end
+      if (unknown) certain = 0;
+      return enable;
     endfunction
 
     function bit ring_idle();
@@ -615,6 +677,7 @@
         result.status = -1;
         result.data = '0;
         ring_results[r.id] = result;
+        enable_answered(r.id, 0, 1);
       end
       ring_outstanding.delete();
     endfunction
@@ -793,11 +856,21 @@
       v.cycle = cycle;
       v.fault = page_kind.exists(key) && page_kind[key] != PAGE_MAPPED;
       v.global_bit = $urandom_range(7) == 0;
+      if (global_page.exists(key)) v.global_bit = global_page[key];
+      if (v.global_bit) global_keys[key] = 1;
       frames[frame] = v;
       current_frame[key] = frame;
       return v;
     endfunction
 
+    // a page whose translations carry the Global bit as given
+    function void set_page_global(logic pasid_valid, logic [19:0] pasid, logic [35:0] page, bit global_bit);
+      key_t key;
+      key = make_key(pasid_valid, pasid, page);
+      global_page[key] = global_bit;
+      if (current_frame.exists(key)) current_frame.delete(key);
+    endfunction
+
     function void set_page_kind(logic pasid_valid, logic [19:0] pasid, logic [35:0] page, page_kind_e kind);
       key_t key;
       key = make_key(pasid_valid, pasid, page);
@@ -950,16 +1023,56 @@
     endfunction
 
     // invalidations: the host changes its table when it issues one
+    function bit inv_in_range(int index, logic [35:0] page);
+      return ((page ^ invs[index].page) & ~invs[index].mask) == '0;
+    endfunction
+
     function bit inv_overlaps(int index, key_t key);
       inv_t inv;
-      logic [35:0] page;
-      page = key[35:0];
       inv = invs[index];
-      if (((page ^ inv.page) & ~inv.mask) != '0) return 0;
+      if (!inv_in_range(index, key[35:0])) return 0;
       // without a PASID it covers the range in every PASID
-      if (!inv.pasid_valid || (key[56] && key[55:36] == inv.pasid)) return 1;
-      if (global_extends && inv.global_bit) return 1;
-      return 0;
+      return !inv.pasid_valid || (key[56] && key[55:36] == inv.pasid);
+    endfunction
+
+    // The slot's Global flag in a slice: the invalidation's Global bit AND
+    // the slice's enable when the broadcast loaded the slot, some time
+    // between the intake and the completion. A run that has seen the load
+    // at the ports fixes the flag with fix_slot_global.
+    function bit slot_global(int index, int slice, output bit certain);
+      longint loaded;
+      certain = 1;
+      if (!invs[index].global_bit) return 0;
+      if (invs[index].slot_known[slice]) return invs[index].slot_global[slice];
+      loaded = invs[index].t_cpl >= 0 ? invs[index].t_cpl : cycle;
+      return enable_over(slice, invs[index].t_accept, loaded, certain);
+    endfunction
+
+    function void fix_slot_global(int index, int slice, bit flag);
+      invs[index].slot_known[slice] = 1;
+      invs[index].slot_global[slice] = flag & invs[index].global_bit;
+    endfunction
+
+    // An entry matches when its page is in range and either its PASID does
+    // or both its own Global flag and the slot's are set. An OK record is
+    // stale only under a slot flag that is certainly set, and a REVOKED record
+    // is allowed under one that may be set.
+    function bit inv_revokes(int index, key_t key, bit entry_global, int slice);
+      bit certain;
+      bit flag;
+      if (inv_overlaps(index, key)) return 1;
+      if (!entry_global || !inv_in_range(index, key[35:0])) return 0;
+      flag = slot_global(index, slice, certain);
+      return flag && certain;
+    endfunction
+
+    function bit inv_may_revoke(int index, key_t key, int slice);
+      bit certain;
+      bit flag;
+      if (inv_overlaps(index, key)) return 1;
+      if (!global_keys.exists(key) || !inv_in_range(index, key[35:0])) return 0;
+      flag = slot_global(index, slice, certain);
+      return flag || !certain;
     endfunction
 
     function int free_itags();
@@ -995,9 +1108,17 @@
       inv.t_accept = -1;
       inv.t_cpl = -1;
       inv.dropped = 0;
+      for (int s = 0; s < 4; s++) begin
+        inv.slot_known[s] = 0;
+        inv.slot_global[s] = 0;
+      end
       invs.push_back(inv);
       index = invs.size() - 1;
-      foreach (current_frame[k]) if (inv_overlaps(index, k)) keys.push_back(k);
+      // a Global invalidation also ends the Global translations of its range in every PASID
+      foreach (current_frame[k])
+        if (inv_overlaps(index, k) ||
+            (global_bit && inv_in_range(index, k[35:0]) && frames[current_frame[k]].global_bit))
+          keys.push_back(k);
       foreach (keys[i]) current_frame.delete(keys[i]);
       return index;
     endfunction
@@ -1018,7 +1139,7 @@
       invs[index].t_accept = cycle;
     endfunction
 
-    function bit stale_version(version_t v, longint until_cycle, output int by);
+    function bit stale_version(version_t v, longint until_cycle, int slice, output int by);
       by = -1;
       if (v.cycle < last_core_reset) begin
         by = -2;
@@ -1026,7 +1147,7 @@
       end
       foreach (invs[i]) begin
         if (!invs[i].dropped && invs[i].t_cpl >= 0 && invs[i].t_cpl <= until_cycle &&
-            invs[i].seq > v.seq && inv_overlaps(i, v.key)) begin
+            invs[i].seq > v.seq && inv_revokes(i, v.key, v.global_bit, slice)) begin
           by = i;
           return 1;
         end
@@ -1070,7 +1191,7 @@
       if (ok_frames_cycle == cycle) begin
         foreach (ok_frames_now[i]) begin
           v = frames[ok_frames_now[i]];
-          if (invs[index].seq > v.seq && inv_overlaps(index, v.key))
+          if (invs[index].seq > v.seq && inv_revokes(index, v.key, v.global_bit, ok_slices_now[i]))
             error($sformatf("safety: expected no OK record of the range in the cycle of inv_cpl ITag %0d, saw frame %h",
                             itag, ok_frames_now[i]));
         end
@@ -1130,6 +1251,7 @@
       records_total++;
       last_activity = cycle;
       status_count[status]++;
+      if (q < MAX_QUEUES) q_status_count[q][status]++;
       if (record_logging) record_log.push_back('{chan: chan, queue: q, cycle: cycle, data: r});
 
       latency = int'(t_valid - t_accept);
@@ -1191,16 +1313,18 @@
                   error($sformatf("record: expected FAULT from a failed translation, saw OK (%s)", where));
                 if (r[RECORD_GLOBAL_BIT] != v.global_bit)
                   error($sformatf("record: expected Global %0d from the completion, saw %0d (%s)", v.global_bit, r[RECORD_GLOBAL_BIT], where));
-                if (stale_version(v, cycle, by)) begin
+                if (stale_version(v, cycle, slice_of(q), by)) begin
                   if (by == -2) error($sformatf("safety: expected no translation from before the core reset, saw OK with frame %h (%s)", frame, where));
                   else error($sformatf("safety: expected REVOKED after inv_cpl of ITag %0d at cycle %0d, saw OK with frame %h (%s)",
                                        invs[by].itag, invs[by].t_cpl, frame, where));
                 end
                 if (ok_frames_cycle != cycle) begin
                   ok_frames_now.delete();
+                  ok_slices_now.delete();
                   ok_frames_cycle = cycle;
                 end
                 ok_frames_now.push_back(frame);
+                ok_slices_now.push_back(slice_of(q));
               end
               ok_total++;
               if (meas_on) begin
@@ -1216,7 +1340,7 @@
                 found = 0;
                 foreach (invs[i]) begin
                   if (invs[i].t_accept >= 0 && invs[i].t_accept >= last_core_reset &&
-                      inv_overlaps(i, key)) found = 1;
+                      inv_may_revoke(i, key, slice_of(q))) found = 1;
                 end
                 if (!found && !stale_buffer(q, bufid))
                   error($sformatf("record: expected OK with no overlapping invalidation or PASID change, saw REVOKED (%s)", where));
@@ -1287,6 +1411,11 @@
       end
       foreach (current_frame[k]) keys.push_back(k);
       foreach (keys[i]) current_frame.delete(keys[i]);
+      // the reset clears every enable, and a write still on the ring may act after it
+      for (int i = enable_writes.size() - 1; i >= 0; i--) begin
+        if (enable_writes[i].t_answer >= 0) enable_writes.delete(i);
+        else enable_writes[i].across_reset = 1;
+      end
       for (int q = 0; q < MAX_QUEUES; q++) begin
         q_enabled[q] = 0;
         q_changing[q] = 0;
--- a/tb/rbp_tb.sv
+++ b/tb/rbp_tb.sv
@@ -2289,10 +2289,10 @@
     void'(model.ring_request(0, 7, 12'h123, '0, 0, '0, '0, -1));
     void'(model.ring_request(1, 6, 12'h456, 32'h5A5A_0F0F, 0, '0, '0, -1));
 
-    // reserved bits of SLICE_CTRL read 0
+    // reserved bits of SLICE_CTRL read 0, and the Global enable reads back
     for (int s = 0; s < 4; s++) begin
       reg_write(HOP_SLICE + s, REG_SLICE_CTRL, 32'hFFFF_FFFF);
-      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_013F, 32'hFFFF_FF3F);
+      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_033F, 32'hFFFF_FF3F);
       reg_write(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_0000);
       reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0000_0000, 32'hFFFF_FF3F);
     end
@@ -3686,6 +3686,453 @@
     model.info($sformatf("ring rearm: rr_in_ready first set at ring edge%s after the releases", ready_edges));
   endtask
 
+  // Global invalidate revision. Each slice gets an owner queue of the
+  // invalidation's PASID, an other queue of a second PASID whose in-range page
+  // is Global, a plain queue of a third PASID whose pages are not Global, an
+  // unbound queue without a valid PASID, and a late queue of the second PASID
+  // that is polled while empty. The range is 16 pages (S = 1).
+  localparam logic [19:0] OWNER_PASID = 20'h4A6C1;
+  localparam logic [19:0] OTHER_PASID = 20'h93B0E;
+  localparam logic [19:0] PLAIN_PASID = 20'h2F417;
+
+  int owner[4];
+  int other[4];
+  int plain[4];
+  int unbound[4];
+  int late[4];
+  logic [35:0] range_page;
+  logic [35:0] global_page;
+  logic [35:0] private_page;
+  logic [35:0] outside_page;
+
+  function automatic logic [31:0] slice_control(bit enable);
+    return {22'h0, enable, 1'b1, 2'b00, 6'(THRESHOLD)};
+  endfunction
+
+  // Enables written and read back, slice 0 in bit 0. Translation is enabled
+  // too, since a run before may end in a core reset.
+  task automatic set_enables(logic [3:0] enables);
+    model.ring_staging = 1;
+    reg_write(HOP_XTA, REG_XTA_CTRL, 32'h1);
+    for (int s = 0; s < 4; s++) begin
+      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, slice_control(enables[s]));
+      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, slice_control(enables[s]), '1);
+    end
+    model.ring_flush();
+    ring_wait_idle();
+  endtask
+
+  function automatic void set_queue(int q, logic [19:0] pasid, bit pasid_valid);
+    model.q_pasid[q] = pasid;
+    model.q_pasid_valid[q] = pasid_valid;
+  endfunction
+
+  // fresh pages, and queues configured with their PASIDs and empty rings
+  task automatic global_setup(int first_local);
+    int all[$];
+    range_page = (model.fresh_page() & ~36'hF) | 36'h7;
+    global_page = range_page ^ 36'h5;
+    private_page = range_page ^ 36'hA;
+    outside_page = range_page ^ 36'h10;
+    for (int s = 0; s < 4; s++) begin
+      owner[s] = model.queue_of(s, first_local);
+      other[s] = model.queue_of(s, first_local + 1);
+      plain[s] = model.queue_of(s, first_local + 2);
+      unbound[s] = model.queue_of(s, first_local + 3);
+      late[s] = model.queue_of(s, first_local + 4);
+      set_queue(owner[s], OWNER_PASID, 1);
+      set_queue(other[s], OTHER_PASID, 1);
+      set_queue(plain[s], PLAIN_PASID, 1);
+      set_queue(unbound[s], 20'h0, 0);
+      set_queue(late[s], OTHER_PASID, 1);
+      all.push_back(owner[s]);
+      all.push_back(other[s]);
+      all.push_back(plain[s]);
+      all.push_back(unbound[s]);
+      all.push_back(late[s]);
+    end
+    model.set_page_global(1, OWNER_PASID, global_page, 0);
+    model.set_page_global(1, OWNER_PASID, private_page, 1);
+    model.set_page_global(1, OTHER_PASID, global_page, 1);
+    model.set_page_global(1, OTHER_PASID, private_page, 0);
+    model.set_page_global(1, OTHER_PASID, outside_page, 1);
+    model.set_page_global(1, PLAIN_PASID, global_page, 0);
+    model.set_page_global(1, PLAIN_PASID, private_page, 0);
+    model.set_page_global(0, 20'h0, global_page, 1);
+    model.set_page_global(0, 20'h0, private_page, 0);
+    configure_queues(all, 6, 0, 1);
+  endtask
+
+  function automatic void post_four(int q, logic [35:0] page);
+    repeat (4) model.post_page(q, page);
+  endfunction
+
+  task automatic post_resident(logic [3:0] slices);
+    for (int s = 0; s < 4; s++) begin
+      if (!slices[s]) continue;
+      post_four(owner[s], global_page);
+      post_four(owner[s], private_page);
+      post_four(other[s], global_page);
+      post_four(other[s], private_page);
+      post_four(other[s], outside_page);
+      post_four(plain[s], global_page);
+      post_four(plain[s], private_page);
+      post_four(unbound[s], global_page);
+      post_four(unbound[s], private_page);
+      model.ring_doorbell(owner[s]);
+      model.ring_doorbell(other[s]);
+      model.ring_doorbell(plain[s]);
+      model.ring_doorbell(unbound[s]);
+    end
+    wait_quiet(8000, 60);
+  endtask
+
+  function automatic void poll_late(int header_slice, int payload_slice);
+    int header[$];
+    int payload[$];
+    header.push_back(late[header_slice]);
+    payload.push_back(late[payload_slice]);
+    consume_from(CHANNEL_HEADER, header, MODE_ROUND_ROBIN, 100, -1);
+    consume_from(CHANNEL_PAYLOAD, payload, MODE_ROUND_ROBIN, 100, -1);
+  endfunction
+
+  task automatic wait_late(int first, int second);
+    int pair[$];
+    int t;
+    pair.push_back(late[first]);
+    pair.push_back(late[second]);
+    t = 0;
+    while (!all_delivered(pair)) begin
+      @(posedge core_clk);
+      t++;
+      if (t > 3000) fail_now("global: expected the late entries consumed within 3000 cycles, saw some left");
+    end
+  endtask
+
+  function automatic int revoked_of(int q);
+    return model.q_status_count[q][STATUS_REVOKED];
+  endfunction
+
+  function automatic int ok_of(int q);
+    return model.q_status_count[q][STATUS_OK];
+  endfunction
+
+  function automatic void expect_queue(string run, string what, int q, int revoked_before, int revoked,
+                                       int ok_before, int ok);
+    if (revoked_of(q) - revoked_before != revoked || ok_of(q) - ok_before != ok)
+      model.error($sformatf("%s: expected %0d REVOKED and %0d OK from the %s queue %0d of slice %0d, saw %0d and %0d",
+                            run, revoked, ok, what, q, model.slice_of(q), revoked_of(q) - revoked_before,
+                            ok_of(q) - ok_before));
+  endfunction
+
+  // Resident entries consumed after the completion, so that only the walk
+  // can have flagged them. Global match is on in the slices of matching.
+  task automatic walk_phase(string run, logic [3:0] slices, bit global_bit, logic [3:0] matching);
+    int all[$];
+    int revoked[int];
+    int ok[int];
+    int inv;
+    for (int s = 0; s < 4; s++) begin
+      if (!slices[s]) continue;
+      all.push_back(owner[s]);
+      all.push_back(other[s]);
+      all.push_back(plain[s]);
+      all.push_back(unbound[s]);
+    end
+    foreach (all[i]) begin
+      revoked[all[i]] = revoked_of(all[i]);
+      ok[all[i]] = ok_of(all[i]);
+    end
+    post_resident(slices);
+    inv = model.inv_issue(1, OWNER_PASID, range_page, 1, global_bit);
+    wait_invalidations(6000);
+    consume_all(all);
+    for (int s = 0; s < 4; s++) begin
+      if (!slices[s]) continue;
+      expect_queue(run, "owner", owner[s], revoked[owner[s]], 8, ok[owner[s]], 0);
+      expect_queue(run, "other", other[s], revoked[other[s]], matching[s] ? 4 : 0, ok[other[s]],
+                   matching[s] ? 8 : 12);
+      expect_queue(run, "plain", plain[s], revoked[plain[s]], 0, ok[plain[s]], 8);
+      expect_queue(run, "unbound", unbound[s], revoked[unbound[s]], matching[s] ? 4 : 0, ok[unbound[s]],
+                   matching[s] ? 4 : 8);
+    end
+  endtask
+
+  function automatic logic [7:0] status_slots(int id);
+    return model.ring_results[id].data[7:0];
+  endfunction
+
+  // Slots 0 to count - 1 taken by invalidations that wait for a completion
+  // held back at the host, while other completions go on.
+  task automatic hold_low_slots(int count, int blocker, output int tag);
+    logic [35:0] held;
+    int waiting[$];
+    int t;
+    held = model.fresh_page();
+    model.tr_hold_new = 1;
+    model.post_page(blocker, held);
+    model.ring_doorbell(blocker);
+    wait_requests(blocker, held, 1);
+    t = 0;
+    while (!all_generated()) begin
+      @(posedge core_clk);
+      t++;
+      if (t > 3000) fail_now("global: expected the blocker's completion made within 3000 cycles, saw none");
+    end
+    model.tr_hold_new = 0;
+    foreach (model.tr_pending[i]) if (model.tr_pending[i].held) tag = model.tr_pending[i].tag;
+    for (int k = 0; k < count; k++)
+      waiting.push_back(model.inv_issue(model.q_pasid_valid[blocker], model.q_pasid[blocker], model.fresh_page(), 0, 0));
+    foreach (waiting[i]) wait_accepted(waiting[i]);
+  endtask
+
+  // Late entries of the other PASID's Global page, polled in slices 0 and 1
+  // while the slot of a Global invalidation is valid. Each is consumed as
+  // its write lands, so that only the consume check can catch it. The slot
+  // is read still valid afterwards, or the run cannot judge.
+  task automatic late_entries(string run, int inv, int slot, int first_revoked, int second_revoked);
+    int pair[2];
+    int revoked[2];
+    int ok[2];
+    int ids[2];
+    int revoked_each[2];
+    pair = '{late[0], late[1]};
+    revoked_each = '{first_revoked, second_revoked};
+    foreach (pair[i]) begin
+      revoked[i] = revoked_of(pair[i]);
+      ok[i] = ok_of(pair[i]);
+      post_four(pair[i], global_page);
+      model.ring_doorbell(pair[i]);
+    end
+    wait_late(0, 1);
+    model.ring_staging = 1;
+    foreach (pair[i]) ids[i] = model.ring_request(0, HOP_SLICE + i, REG_SLICE_STATUS, '0, 0, '0, '0, 0);
+    model.ring_flush();
+    ring_wait_idle();
+    foreach (pair[i]) begin
+      logic [7:0] valid;
+      valid = status_slots(ids[i]);
+      if (!valid[slot] || model.invs[inv].t_cpl >= 0)
+        model.error($sformatf("%s: expected the slot still valid in slice %0d after its late entries, saw SLICE_STATUS %08x",
+                              run, i, model.ring_results[ids[i]].data));
+      expect_queue(run, "late", pair[i], revoked[i], revoked_each[i], ok[i], 4 - revoked_each[i]);
+    end
+  endtask
+
+  // The Global match with the enable on and off, at the walk and at the
+  // consume check, and the entries that it must leave alone.
+  task automatic global_match();
+    int inv;
+    int tag;
+    int blocker[$];
+    global_setup(24);
+    model.tr_lat_min = 20;
+    model.tr_lat_max = 30;
+
+    // walk: enable on, off, Global bit clear, and on in slices 0 and 2
+    set_enables(4'b1111);
+    walk_phase("global on", 4'b1111, 1, 4'b1111);
+    set_enables(4'b0000);
+    walk_phase("global off", 4'b1111, 1, 4'b0000);
+    set_enables(4'b1111);
+    walk_phase("global bit clear", 4'b1111, 0, 4'b0000);
+    set_enables(4'b0101);
+    walk_phase("global per slice", 4'b1111, 1, 4'b0101);
+
+    // Consume check, on in slice 0 and off in slice 1. The invalidation takes
+    // slot 5, since the walk phases used slot 0 alone.
+    set_enables(4'b0001);
+    hold_low_slots(5, owner[2], tag);
+    poll_late(0, 1);
+    cycles(40);
+    inv = model.inv_issue(1, OWNER_PASID, range_page, 1, 1);
+    wait_accepted(inv);
+    cycles(30);
+    late_entries("global consume", inv, 5, 4, 0);
+    consume_stop();
+    wait_consumes();
+    release_completion(tag);
+    wait_invalidations(6000);
+    blocker.push_back(owner[2]);
+    consume_all(blocker);
+    set_enables(4'b0000);
+  endtask
+
+  // The enable flipped while a slot is valid and its walk runs, in slices 0
+  // and 1 and then 2 and 3, from on to off in the first slice of each pair
+  // and from off to on in the second. Each slice is polled at full rate on
+  // one channel, so that its walk is slow. A read of SLICE_STATUS on each
+  // side of the write shows the slot loaded before it and still walking after
+  // it. The slot keeps the flag of its load at the walk and at the consume
+  // check.
+  task automatic global_change();
+    int inv;
+    int ids[2][3];
+    int pair[2];
+    int revoked[int];
+    int ok[int];
+    int all[$];
+    logic [31:0] loaded_status;
+    logic [31:0] walking_status;
+    global_setup(24);
+    model.tr_lat_min = 20;
+    model.tr_lat_max = 30;
+    for (int round = 0; round < 2; round++) begin
+      pair = '{2 * round, 2 * round + 1};
+      all.delete();
+      foreach (pair[i]) begin
+        all.push_back(owner[pair[i]]);
+        all.push_back(other[pair[i]]);
+        all.push_back(late[pair[i]]);
+      end
+      foreach (all[i]) begin
+        revoked[all[i]] = revoked_of(all[i]);
+        ok[all[i]] = ok_of(all[i]);
+      end
+      set_enables(4'(1 << pair[0]));
+      foreach (pair[i]) begin
+        post_four(owner[pair[i]], global_page);
+        post_four(other[pair[i]], global_page);
+        model.ring_doorbell(owner[pair[i]]);
+        model.ring_doorbell(other[pair[i]]);
+      end
+      wait_quiet(8000, 60);
+      poll_late(pair[0], pair[1]);
+      cycles(40);
+      inv = model.inv_issue(1, OWNER_PASID, range_page, 1, 1);
+      wait_accepted(inv);
+      cycles(30);
+
+      // status, enable flipped, status
+      model.ring_staging = 1;
+      foreach (pair[i]) begin
+        ids[i][0] = model.ring_request(0, HOP_SLICE + pair[i], REG_SLICE_STATUS, '0, 0, '0, '0, 0);
+        reg_write(HOP_SLICE + pair[i], REG_SLICE_CTRL, slice_control(i == 1));
+        ids[i][2] = model.ring_request(0, HOP_SLICE + pair[i], REG_SLICE_STATUS, '0, 0, '0, '0, 0);
+      end
+      model.ring_flush();
+      ring_wait_idle();
+      foreach (pair[i]) begin
+        loaded_status = model.ring_results[ids[i][0]].data;
+        walking_status = model.ring_results[ids[i][2]].data;
+        if (loaded_status[7:0] == '0 || walking_status[7:0] == '0 || !walking_status[8])
+          model.error($sformatf("global change: expected the slot loaded before the write and walking after it in slice %0d, saw SLICE_STATUS %08x and %08x",
+                                pair[i], loaded_status, walking_status));
+        model.fix_slot_global(inv, pair[i], i == 0);
+      end
+      model.info($sformatf("global change: enables of slices %0d and %0d flipped at cycle %0d with the walk running",
+                           pair[0], pair[1], model.cycle));
+
+      // late entries judged by the slot's own flag, then the walk's
+      foreach (pair[i]) begin
+        post_four(late[pair[i]], global_page);
+        model.ring_doorbell(late[pair[i]]);
+      end
+      wait_late(pair[0], pair[1]);
+      model.ring_staging = 1;
+      foreach (pair[i]) ids[i][1] = model.ring_request(0, HOP_SLICE + pair[i], REG_SLICE_STATUS, '0, 0, '0, '0, 0);
+      model.ring_flush();
+      ring_wait_idle();
+      consume_stop();
+      wait_consumes();
+      foreach (pair[i])
+        if (status_slots(ids[i][1]) == '0)
+          model.error($sformatf("global change: expected the slot still valid in slice %0d after its late entries, saw SLICE_STATUS %08x",
+                                pair[i], model.ring_results[ids[i][1]].data));
+      wait_invalidations(8000);
+      model.info($sformatf("global change: slot taken at cycle %0d, its inv_cpl at cycle %0d",
+                           model.invs[inv].t_accept, model.invs[inv].t_cpl));
+      consume_all(all);
+      foreach (pair[i]) begin
+        expect_queue("global change", "owner", owner[pair[i]], revoked[owner[pair[i]]], 4, ok[owner[pair[i]]], 0);
+        expect_queue("global change", "other", other[pair[i]], revoked[other[pair[i]]], i == 0 ? 4 : 0,
+                     ok[other[pair[i]]], i == 0 ? 0 : 4);
+        expect_queue("global change", "late", late[pair[i]], revoked[late[pair[i]]], i == 0 ? 4 : 0,
+                     ok[late[pair[i]]], i == 0 ? 0 : 4);
+      end
+    end
+    set_enables(4'b0000);
+  endtask
+
+  // A ring reset alone keeps the enables, and an invalidation taken during
+  // it matches Global entries. A core reset clears them. Accesses wait for
+  // the first cycle after each reset, and the enable is written in the first
+  // ring access after the core reset.
+  task automatic global_reset();
+    int inv;
+    int all[$];
+    int revoked[int];
+    global_setup(24);
+    model.tr_lat_min = 20;
+    model.tr_lat_max = 30;
+    for (int s = 0; s < 4; s++) begin
+      all.push_back(owner[s]);
+      all.push_back(other[s]);
+    end
+
+    // ring reset alone
+    set_enables(4'b1111);
+    foreach (all[i]) begin
+      post_four(all[i], global_page);
+      model.ring_doorbell(all[i]);
+    end
+    wait_quiet(8000, 60);
+    foreach (all[i]) revoked[all[i]] = revoked_of(all[i]);
+    @(posedge ring_clk);
+    #(0.5ns);
+    ring_rst_n = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    inv = model.inv_issue(1, OWNER_PASID, range_page, 1, 1);
+    for (int s = 0; s < 4; s++) reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, slice_control(1), '1);
+    repeat (6) @(posedge ring_clk);
+    #(0.5ns);
+    ring_rst_n = 1'b1;
+    ring_wait_idle(8000);
+    wait_invalidations(6000);
+    consume_all(all);
+    for (int s = 0; s < 4; s++) begin
+      if (revoked_of(owner[s]) - revoked[owner[s]] != 4 || revoked_of(other[s]) - revoked[other[s]] != 4)
+        model.error($sformatf("global reset: expected the Global entries of slice %0d revoked after a ring reset, saw %0d and %0d REVOKED",
+                              s, revoked_of(owner[s]) - revoked[owner[s]], revoked_of(other[s]) - revoked[other[s]]));
+    end
+
+    // core reset with an invalidation waiting for its first cycle
+    core_reset_assert();
+    inv = model.inv_issue(1, OWNER_PASID, model.fresh_page(), 0, 1);
+    cycles(40);
+    core_reset_release();
+    model.ring_staging = 1;
+    for (int s = 0; s < 2; s++) reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, 32'h0, '1);
+    for (int s = 2; s < 4; s++) begin
+      reg_write(HOP_SLICE + s, REG_SLICE_CTRL, slice_control(1));
+      reg_expect(HOP_SLICE + s, REG_SLICE_CTRL, slice_control(1), '1);
+    end
+    model.ring_flush();
+    wait_core_ready();
+    wait_accepted(inv);
+    ring_wait_idle();
+    wait_invalidations(6000);
+
+    // the enables written after the reset match again
+    set_enables(4'b1111);
+    global_setup(24);
+    foreach (all[i]) revoked[all[i]] = revoked_of(all[i]);
+    foreach (all[i]) begin
+      post_four(all[i], global_page);
+      model.ring_doorbell(all[i]);
+    end
+    wait_quiet(8000, 60);
+    inv = model.inv_issue(1, OWNER_PASID, range_page, 1, 1);
+    wait_invalidations(6000);
+    consume_all(all);
+    for (int s = 0; s < 4; s++) begin
+      if (revoked_of(owner[s]) - revoked[owner[s]] != 4 || revoked_of(other[s]) - revoked[other[s]] != 4)
+        model.error($sformatf("global reset: expected the Global entries of slice %0d revoked with the enable written after a core reset, saw %0d and %0d REVOKED",
+                              s, revoked_of(owner[s]) - revoked[owner[s]], revoked_of(other[s]) - revoked[other[s]]));
+    end
+    set_enables(4'b0000);
+  endtask
+
   task automatic run_more(string name);
     max_cycles = model.cycle + 60000;
     model.info($sformatf("then %s", name));
@@ -3700,6 +4147,9 @@
       "pasid_change":     pasid_change();
       "stray_completion": stray_completion();
       "ring_rearm":       ring_rearm();
+      "global_match":     global_match();
+      "global_change":    global_change();
+      "global_reset":     global_reset();
       default:            model.error($sformatf("expected a known check name, saw %s", name));
     endcase
   endtask
@@ -3726,7 +4176,7 @@
       "murphi":       test_murphi();
       "dr18":         test_dr18();
       "inuse_invalidation", "reset_inflight", "pasid_match", "pasid_change", "stray_completion",
-      "ring_rearm": begin
+      "ring_rearm", "global_match", "global_change", "global_reset": begin
         max_cycles = 60000;
         power_on();
         setup_slices(THRESHOLD, 1);
