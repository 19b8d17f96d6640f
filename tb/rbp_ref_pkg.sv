// Transaction-level reference model of the RBP engine, shared by the testbench modules
package rbp_ref_pkg;
  import rbp_pkg::*;

  localparam int MAX_QUEUES = 512;
  localparam int ITAGS = 32;
  localparam int HOP_TOP = 0;
  localparam int HOP_XTA = 1;
  localparam int HOP_SLICE = 2;

  // translation key {PASID valid, PASID, page}
  typedef logic [56:0] key_t;

  typedef enum int {
    PAGE_MAPPED,
    PAGE_ERROR,
    PAGE_READ_ONLY
  } page_kind_e;

  typedef struct {
    key_t key;
    longint seq;
    longint cycle;
    bit fault;
    bit global_bit;
  } version_t;

  typedef struct {
    int itag;
    logic [19:0] pasid;
    bit pasid_valid;
    bit global_bit;
    bit size_bit;
    logic [35:0] page;
    logic [35:0] mask;
    longint seq;
    longint t_issue;
    longint t_accept;
    longint t_cpl;
    bit dropped;
  } inv_t;

  typedef struct {
    int tag;
    key_t key;
    int queue;
    longint t_req;
    longint t_due;
    bit generated;
    longint barrier;
    bit held;
    logic [127:0] data;
  } tr_pending_t;

  typedef struct {
    logic [63:0] addr;
    longint t_due;
  } dr_pending_t;

  typedef struct {
    int id;
    bit write;
    int hop;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    int expect_status;
    bit check_range;
    logic [31:0] range_low;
    logic [31:0] range_high;
  } ring_req_t;

  typedef struct {
    bit done;
    int status;
    logic [31:0] data;
  } ring_result_t;

  typedef struct {
    int queue;
    logic [15:0] tail;
  } doorbell_t;

  typedef struct {
    int queue;
    longint t_accept;
  } cons_req_t;

  typedef struct {
    int chan;
    int slice;
    longint t_accept;
    int latency;
  } latency_record_t;

  typedef struct {
    int chan;
    int queue;
    longint cycle;
    logic [127:0] data;
  } record_t;

  // range of an invalidation: S = 0 is one page, S = 1 takes the ATS size encoding
  function automatic logic [35:0] range_mask(logic size_bit, logic [35:0] page);
    logic [35:0] next_page;
    if (!size_bit) return '0;
    next_page = page + 36'd1;
    return page ^ next_page;
  endfunction

  function automatic key_t make_key(logic pasid_valid, logic [19:0] pasid, logic [35:0] page);
    return {pasid_valid, pasid, page};
  endfunction

  class rbp_model;
    int queues_per_slice;
    int queues;
    int depth;
    longint cycle;
    int errors;
    string first_error;
    int error_kinds[string];
    longint seq;
    bit global_extends;

    // run control
    string test_name;
    bit core_in_reset;
    bit ring_in_reset;
    longint last_core_reset;

    // queue state as software and the engine see it
    bit q_used[MAX_QUEUES];
    bit q_enabled[MAX_QUEUES];
    bit q_changing[MAX_QUEUES];
    logic [19:0] q_pasid[MAX_QUEUES];
    bit q_pasid_valid[MAX_QUEUES];
    logic [15:0] q_next[MAX_QUEUES];
    logic [15:0] q_tail[MAX_QUEUES];
    logic [15:0] q_sw_tail[MAX_QUEUES];
    int q_outstanding[MAX_QUEUES];
    logic [63:0] q_base[MAX_QUEUES];
    int q_log2[MAX_QUEUES];
    int q_last_bufid[2][MAX_QUEUES];
    bit q_delivered[MAX_QUEUES][int];
    logic [63:0] q_posted[MAX_QUEUES][int];
    logic [15:0] q_fetched[MAX_QUEUES];

    // QCFG as written to the engine, and the buffers that a PASID change
    // may have left on chip under the old PASID, from first up to end
    logic [20:0] q_written_pasid[MAX_QUEUES];
    bit q_written_enable[MAX_QUEUES];
    logic [15:0] q_stale_first[MAX_QUEUES];
    logic [15:0] q_stale_end[MAX_QUEUES];
    bit q_stale_open[MAX_QUEUES];

    // descriptor generation
    logic [35:0] q_page[MAX_QUEUES];
    int q_page_left[MAX_QUEUES];
    logic [35:0] q_hot[MAX_QUEUES][$];
    int new_page_permille;
    int buffers_per_page;
    int hot_pages;
    longint page_counter;
    logic [35:0] page_salt;

    // host memory and translation agent
    logic [63:0] memory[logic [63:0]];
    version_t frames[logic [39:0]];
    logic [39:0] current_frame[key_t];
    page_kind_e page_kind[key_t];
    bit fault_sent[key_t];
    int tr_requests_for[key_t];
    longint frame_counter;

    // descriptor reads
    dr_pending_t dr_pending[$];
    bit dr_logging;
    logic [63:0] dr_log[$];
    int dr_requests;
    int dr_lat_min;
    int dr_lat_max;
    int dr_ready_pct;
    int dr_rsp_pct;
    bit dr_pause;
    bit beat_logging;
    int beat_queue[$];
    int beat_count[$];
    longint beat_cycle[$];

    // translations
    tr_pending_t tr_pending[$];
    bit tag_busy[TAGS];
    int tags_in_use;
    int tags_peak;
    int tr_requests;
    int tr_rerequests;
    int tr_completions;
    int tr_lat_min;
    int tr_lat_max;
    int tr_ready_pct;
    int tr_cpl_pct;
    bit tr_in_order;
    bit tr_gen_pause;
    bit tr_deliver_pause;
    bit tr_hold_new;
    logic [TAGS-1:0] tag_seen;
    int tag_requests[TAGS];
    longint tag_request_cycle[TAGS];
    key_t tag_last_key[TAGS];
    longint tag_last_cpl[TAGS];
    longint tr_lat_sum;

    // invalidations
    inv_t invs[$];
    int inv_send_next;
    bit itag_busy[ITAGS];
    int inv_cpl_pct;
    int inv_completed;
    bit inv_cpl_pause;
    bit inv_send_pause;
    int spurious_tag;
    logic [127:0] stray_data;
    bit stray_with_request;
    longint stray_cycle;
    int last_completed_tag;
    int trace_queue;

    // doorbells
    doorbell_t db_queue[$];
    int db_pct;

    // consume traffic
    int cons_mode[2];
    int cons_pct[2];
    int cons_rsp_pct[2];
    int cons_list[2][$];
    int cons_list_pos[2];
    int cons_script[2][$];
    longint cons_budget[2];
    int cons_accepted[2];
    int cons_answered[2];
    int status_count[8];
    bit record_logging;
    record_t record_log[$];

    // register ring
    ring_req_t ring_send[$];
    ring_req_t ring_outstanding[$];
    bit ring_sending;
    bit ring_staging;
    ring_req_t ring_staged[8][$];
    ring_result_t ring_results[int];
    int ring_next_id;
    int ring_max_outstanding;
    int ring_out_pct;
    int ring_in_pct;

    // figures
    bit meas_on;
    longint meas_ok;
    longint meas_first;
    longint meas_last;
    bit latency_strict;
    int latency_max_strict;
    latency_record_t latency_records[$];
    int latency_max_loose;
    int latency_loose_limit;
    longint ok_total;
    longint records_total;
    logic [39:0] ok_frames_now[$];
    longint ok_frames_cycle;
    longint last_activity;

    function new();
      cycle = 0;
      errors = 0;
      seq = 0;
      global_extends = 0;
      last_core_reset = 0;
      core_in_reset = 1;
      ring_in_reset = 1;
      page_counter = 1;
      page_salt = 36'h5_A3C0_0000;
      frame_counter = 1;
      ring_next_id = 1;
      ring_max_outstanding = 8;
      tags_in_use = 0;
      tags_peak = 0;
      inv_send_next = 0;
      inv_completed = 0;
      new_page_permille = 125;
      buffers_per_page = 4;
      hot_pages = 4;
      dr_lat_min = 8;
      dr_lat_max = 24;
      dr_ready_pct = 100;
      dr_rsp_pct = 100;
      tr_lat_min = 40;
      tr_lat_max = 80;
      tr_ready_pct = 100;
      tr_cpl_pct = 100;
      tr_in_order = 0;
      inv_cpl_pct = 100;
      db_pct = 100;
      ring_out_pct = 100;
      ring_in_pct = 100;
      latency_loose_limit = 64;
      for (int c = 0; c < 2; c++) begin
        cons_mode[c] = 0;
        cons_pct[c] = 100;
        cons_rsp_pct[c] = 100;
        cons_list_pos[c] = 0;
        cons_budget[c] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        tag_requests[t] = 0;
      end
      tag_seen = '0;
      ring_staging = 0;
      ring_sending = 0;
      first_error = "";
      inv_cpl_pause = 0;
      inv_send_pause = 0;
      spurious_tag = -1;
      stray_data = 128'h0F0F_0000;
      stray_with_request = 0;
      stray_cycle = -1;
      record_logging = 0;
      trace_queue = -1;
      tr_gen_pause = 0;
      tr_deliver_pause = 0;
      tr_hold_new = 0;
      dr_pause = 0;
      last_activity = 0;
      meas_on = 0;
      latency_strict = 0;
      latency_max_strict = 0;
      latency_max_loose = 0;
      for (int i = 0; i < ITAGS; i++) itag_busy[i] = 0;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        q_used[q] = 0;
        q_enabled[q] = 0;
        q_changing[q] = 0;
        q_outstanding[q] = 0;
        q_last_bufid[0][q] = -1;
        q_last_bufid[1][q] = -1;
        q_page_left[q] = 0;
        q_written_pasid[q] = '0;
        q_written_enable[q] = 0;
        q_stale_first[q] = '0;
        q_stale_end[q] = '0;
        q_stale_open[q] = 0;
      end
    endfunction

    function void setup(int q_per_slice);
      queues_per_slice = q_per_slice;
      queues = 4 * q_per_slice;
      depth = 1024 / q_per_slice;
    endfunction

    // Each kind of error (its first three words) is printed a few times.
    function void error(string message);
      string kind;
      int cut;
      errors++;
      if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
      cut = message.len();
      for (int i = 0, spaces = 0; i < message.len(); i++) begin
        if (message[i] == " ") spaces++;
        if (cut == message.len() && (message[i] == "(" || message[i] == "," || spaces == 5)) cut = i;
      end
      kind = message.substr(0, cut - 1);
      if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void info(string message);
      $display("INFO cycle %0d: %s", cycle, message);
    endfunction

    function longint next_seq();
      seq++;
      return seq;
    endfunction

    function bit chance(int pct);
      return ($urandom_range(99) < pct);
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'($urandom_range(high - low));
    endfunction

    // queue numbering
    function int slice_of(int q);
      return q % 4;
    endfunction

    function int local_of(int q);
      return q / 4;
    endfunction

    function int queue_of(int slice, int lq);
      return lq * 4 + slice;
    endfunction

    // The queue number sits above bit 43, so every ring base has the same
    // CTX_LO half and a queue's context needs only its CTX_HI write.
    function logic [63:0] ring_base_of(int q);
      return {8'h00, 12'(q + 1), 20'hA_5C3E, 24'h00_0000};
    endfunction

    function int queue_of_address(logic [63:0] addr);
      int q;
      if (addr[63:56] != 8'h00 || addr[43:24] != 20'hA_5C3E) return -1;
      q = int'(addr[55:44]) - 1;
      if (q < 0 || q >= queues) return -1;
      return q;
    endfunction

    function int ring_size(int q);
      return 1 << q_log2[q];
    endfunction

    function logic [63:0] slot_address(int q, logic [15:0] index);
      return q_base[q] + 64'((int'(index) % ring_size(q)) * 8);
    endfunction

    // register ring requests
    function int ring_request(bit write, int hop, logic [11:0] addr, logic [31:0] wdata,
                              bit check_data, logic [31:0] expect_data, logic [31:0] expect_mask,
                              int expect_status);
      ring_req_t r;
      r.id = ring_next_id;
      ring_next_id++;
      r.write = write;
      r.hop = hop;
      r.addr = addr;
      r.wdata = wdata;
      r.check_data = check_data;
      r.expect_data = expect_data;
      r.expect_mask = expect_mask;
      r.expect_status = expect_status;
      r.check_range = 0;
      r.range_low = '0;
      r.range_high = '0;
      if (write) queue_written(hop, addr, wdata);
      if (ring_staging) ring_staged[r.hop < 7 ? r.hop : 7].push_back(r);
      else ring_send.push_back(r);
      return r.id;
    endfunction

    // The queue behind a slice's queue register, or -1
    function int queue_register(int hop, logic [11:0] addr, output int offset);
      int index;
      offset = int'(addr[1:0]);
      if (hop < HOP_SLICE || hop >= HOP_SLICE + 4 || addr < REG_QUEUE_BASE) return -1;
      index = int'(addr - REG_QUEUE_BASE) / 4;
      if (index >= queues_per_slice) return -1;
      return queue_of(hop - HOP_SLICE, index);
    endfunction

    // A QCFG write that changes the PASID or its valid bit turns the entries
    // then on chip REVOKED, and QSTART of a disabled queue clears them. The
    // write may land any time up to its answer, so every buffer posted by
    // then is counted.
    function void queue_written(int hop, logic [11:0] addr, logic [31:0] wdata);
      int q;
      int offset;
      q = queue_register(hop, addr, offset);
      if (q < 0) return;
      if (offset == 0) begin
        if (wdata[20:0] != q_written_pasid[q]) begin
          q_stale_first[q] = q_next[q];
          q_stale_end[q] = q_sw_tail[q];
          q_stale_open[q] = 1;
        end
        q_written_pasid[q] = wdata[20:0];
        q_written_enable[q] = wdata[31];
      end else if (offset == 1 && !q_written_enable[q]) begin
        q_stale_first[q] = q_stale_end[q];
        q_stale_open[q] = 0;
      end
    endfunction

    function void queue_write_answered(int hop, logic [11:0] addr);
      int q;
      int offset;
      q = queue_register(hop, addr, offset);
      if (q < 0 || offset != 0 || !q_stale_open[q]) return;
      q_stale_end[q] = q_sw_tail[q];
      q_stale_open[q] = 0;
    endfunction

    function bit stale_buffer(int q, logic [15:0] bufid);
      return 16'(bufid - q_stale_first[q]) < 16'(q_stale_end[q] - q_stale_first[q]);
    endfunction

    // Staged requests go out far node first, one node after another, so that
    // the nodes handle them in parallel; each node keeps its own order.
    function void ring_flush();
      bit more;
      ring_staging = 0;
      do begin
        more = 0;
        for (int hop = 7; hop >= 0; hop--) begin
          if (ring_staged[hop].size() > 0) begin
            ring_send.push_back(ring_staged[hop].pop_front());
            more = 1;
          end
        end
      end while (more);
    endfunction

    function int ring_write(int hop, logic [11:0] addr, logic [31:0] wdata);
      return ring_request(1, hop, addr, wdata, 1, wdata, '1, int'(RING_STATUS_OK));
    endfunction

    function int ring_read_expect(int hop, logic [11:0] addr, logic [31:0] expect_data,
                                  logic [31:0] expect_mask);
      return ring_request(0, hop, addr, '0, 1, expect_data, expect_mask, int'(RING_STATUS_OK));
    endfunction

    function int ring_read_range(int hop, logic [11:0] addr, logic [31:0] low, logic [31:0] high);
      int id;
      id = ring_request(0, hop, addr, '0, 0, '0, '0, int'(RING_STATUS_OK));
      if (ring_staging) begin
        int hop_index;
        hop_index = hop < 7 ? hop : 7;
        ring_staged[hop_index][ring_staged[hop_index].size() - 1].check_range = 1;
        ring_staged[hop_index][ring_staged[hop_index].size() - 1].range_low = low;
        ring_staged[hop_index][ring_staged[hop_index].size() - 1].range_high = high;
      end else begin
        ring_send[ring_send.size() - 1].check_range = 1;
        ring_send[ring_send.size() - 1].range_low = low;
        ring_send[ring_send.size() - 1].range_high = high;
      end
      return id;
    endfunction

    function bit ring_can_send(ring_req_t r);
      return ring_outstanding.size() < ring_max_outstanding;
    endfunction

    // Packets never overtake each other on the ring, so every packet at rr_out
    // answers the oldest request still outstanding.
    function void ring_response(logic [31:0] header, logic [31:0] data);
      int status;
      ring_req_t r;
      ring_result_t result;
      if (ring_outstanding.size() == 0) begin
        error($sformatf("ring: expected no packet at rr_out with no request outstanding, saw %08x %08x", header, data));
        return;
      end
      r = ring_outstanding.pop_front();
      status = int'(header[RING_STATUS_LSB +: 2]);
      if (!header[RING_RESPONSE_BIT]) begin
        // a request with a hop beyond the last node leaves with its hop reduced by 6
        if (r.hop <= 5)
          error($sformatf("ring: expected the response to %s 0x%03x at hop %0d, saw request header %08x",
                          r.write ? "write" : "read", r.addr, r.hop, header));
        else if (header[RING_WRITE_BIT] != r.write || header[RING_ADDR_WIDTH-1:0] != r.addr ||
                 int'(header[RING_HOP_LSB +: 4]) != r.hop - 6 || status != 0 || (r.write && data != r.wdata))
          error($sformatf("ring: request for hop %0d expected to leave with hop %0d and its data, saw %08x %08x",
                          r.hop, r.hop - 6, header, data));
        result.done = 1;
        result.status = 0;
        result.data = data;
        ring_results[r.id] = result;
        return;
      end
      if (header[23:12] != '0 || header[RING_HOP_LSB +: 4] != '0)
        error($sformatf("ring: expected reserved header bits and hop 0 in a response, saw header %08x", header));
      if (r.hop > 5 || header[RING_WRITE_BIT] != r.write || header[RING_ADDR_WIDTH-1:0] != r.addr) begin
        error($sformatf("ring: expected the response to %s 0x%03x at hop %0d, saw header %08x data %08x",
                        r.write ? "write" : "read", r.addr, r.hop, header, data));
      end else if (r.expect_status >= 0 && status != r.expect_status) begin
        error($sformatf("ring: hop %0d %s 0x%03x expected status %0d, saw %0d",
                        r.hop, r.write ? "write" : "read", r.addr, r.expect_status, status));
      end else if (r.check_data && status == int'(RING_STATUS_OK) &&
               ((data ^ r.expect_data) & r.expect_mask) != '0) begin
        error($sformatf("ring: hop %0d %s 0x%03x expected %08x under mask %08x, saw %08x",
                        r.hop, r.write ? "write" : "read", r.addr, r.expect_data, r.expect_mask,
                        data));
      end else if (r.check_range && status == int'(RING_STATUS_OK) &&
               (data < r.range_low || data > r.range_high)) begin
        error($sformatf("ring: hop %0d read 0x%03x expected %0d to %0d, saw %0d",
                        r.hop, r.addr, r.range_low, r.range_high, data));
      end
      result.done = 1;
      result.status = status;
      result.data = data;
      ring_results[r.id] = result;
      if (r.write) queue_write_answered(r.hop, r.addr);
    endfunction

    function bit ring_idle();
      if (ring_staging) ring_flush();
      return ring_send.size() == 0 && !ring_sending && ring_outstanding.size() == 0;
    endfunction

    function void ring_reset();
      ring_req_t r;
      ring_result_t result;
      foreach (ring_outstanding[i]) begin
        r = ring_outstanding[i];
        result.done = 1;
        result.status = -1;
        result.data = '0;
        ring_results[r.id] = result;
      end
      ring_outstanding.delete();
    endfunction

    // queue configuration, as written through the ring
    function void configure_queue(int q, logic [19:0] pasid, bit pasid_valid, int log2_size);
      q_used[q] = 1;
      q_pasid[q] = pasid;
      q_pasid_valid[q] = pasid_valid;
      q_base[q] = ring_base_of(q);
      q_log2[q] = log2_size;
      q_hot[q].delete();
      q_page_left[q] = 0;
    endfunction

    function void start_queue(int q, logic [15:0] start);
      q_next[q] = start;
      q_tail[q] = start;
      q_sw_tail[q] = start;
      q_outstanding[q] = 0;
      q_last_bufid[0][q] = -1;
      q_last_bufid[1][q] = -1;
      q_delivered[q].delete();
      q_posted[q].delete();
      q_fetched[q] = start;
    endfunction

    // descriptor generation
    function logic [35:0] fresh_page();
      logic [35:0] page;
      page = 36'(page_counter * 64'h9_E377_9B97) ^ page_salt;
      page_counter++;
      return page;
    endfunction

    function logic [35:0] pick_page(int q);
      if (q_page_left[q] > 0) begin
        q_page_left[q]--;
        return q_page[q];
      end
      q_page_left[q] = buffers_per_page - 1;
      if (q_hot[q].size() < hot_pages || chance(new_page_permille / 10)) begin
        q_page[q] = fresh_page();
        q_hot[q].push_back(q_page[q]);
        if (q_hot[q].size() > hot_pages) void'(q_hot[q].pop_front());
      end else begin
        q_page[q] = q_hot[q][$urandom_range(q_hot[q].size() - 1)];
      end
      return q_page[q];
    endfunction

    function logic [63:0] make_descriptor(logic [35:0] page, logic [11:0] offset, logic [15:0] length);
      return {length, page, offset};
    endfunction

    function int room(int q);
      int used;
      used = int'(16'(q_sw_tail[q] - q_next[q]));
      return ring_size(q) - used;
    endfunction

    function void write_descriptor(int q, logic [63:0] descriptor);
      logic [15:0] s;
      s = q_sw_tail[q];
      memory[slot_address(q, s)] = descriptor;
      q_posted[q][int'(s)] = descriptor;
      q_sw_tail[q] = s + 16'd1;
    endfunction

    function void ring_doorbell(int q);
      doorbell_t d;
      d.queue = q;
      d.tail = q_sw_tail[q];
      db_queue.push_back(d);
    endfunction

    // a buffer lies within one 4 KB page
    function logic [63:0] random_descriptor(logic [35:0] page);
      logic [11:0] offset;
      offset = 12'($urandom);
      return make_descriptor(page, offset, 16'($urandom_range(4096 - int'(offset), 1)));
    endfunction

    function void post(int q, int count);
      for (int i = 0; i < count; i++) write_descriptor(q, random_descriptor(pick_page(q)));
      ring_doorbell(q);
    endfunction

    function void post_page(int q, logic [35:0] page);
      write_descriptor(q, random_descriptor(page));
    endfunction

    function void doorbell_accepted(int q, logic [15:0] tail);
      last_activity = cycle;
      q_tail[q] = tail;
    endfunction

    // descriptor reads
    function void dr_request(logic [95:0] data);
      logic [63:0] addr;
      int q;
      bit pasid_valid;
      logic [19:0] pasid;
      bit seen;
      dr_pending_t p;
      addr = data[DR_ADDR_LSB +: 64];
      pasid = data[DR_PASID_LSB +: 20];
      pasid_valid = data[DR_PASID_V_BIT];
      dr_requests++;
      if (data[95:85] != '0) error($sformatf("dr_req: expected reserved bits [95:85] 0, saw %h", data));
      if (addr[4:0] != '0) error($sformatf("dr_req: expected a 32-byte aligned address, saw %h", addr));
      q = queue_of_address(addr);
      if (q < 0 || !q_used[q]) begin
        error($sformatf("dr_req: expected an address in a configured ring, saw %h", addr));
      end else begin
        if (addr >= q_base[q] + 64'(ring_size(q) * 8))
          error($sformatf("dr_req: expected an address below %h for queue %0d, saw %h", q_base[q] + 64'(ring_size(q) * 8), q, addr));
        if (pasid_valid != q_pasid_valid[q] || (pasid_valid && pasid != q_pasid[q]))
          error($sformatf("dr_req: queue %0d expected PASID valid/value %0d/%0d, saw %0d/%0d", q,
                          q_pasid_valid[q], q_pasid[q], pasid_valid, pasid));
        seen = 0;
        for (logic [15:0] s = q_next[q]; s != q_tail[q]; s++)
          if ((slot_address(q, s) & ~64'h1f) == addr) seen = 1;
        if (!seen && !q_changing[q])
          error($sformatf("dr_req: expected a beat holding a posted descriptor of queue %0d (next %0d tail %0d), saw %h",
                          q, q_next[q], q_tail[q], addr));
      end
      if (dr_logging) dr_log.push_back(addr);
      last_activity = cycle;
      p.addr = addr;
      p.t_due = cycle + longint'(random_range(dr_lat_min, dr_lat_max));
      dr_pending.push_back(p);
    endfunction

    function logic [255:0] dr_beat(logic [63:0] addr);
      logic [255:0] beat;
      for (int j = 0; j < 4; j++) begin
        if (memory.exists(addr + 64'(8 * j))) beat[64*j +: 64] = memory[addr + 64'(8 * j)];
        else beat[64*j +: 64] = {$urandom, $urandom};
      end
      return beat;
    endfunction

    // A beat carries the queue's descriptors from the last one fetched up to
    // the tail or the end of its group of four. The count is only exact when
    // software rings one doorbell for what it posts, as the runs that log
    // beats do.
    function void beat_taken(dr_pending_t p);
      int q;
      int count;
      q = queue_of_address(p.addr);
      count = 0;
      if (q >= 0 && q_used[q]) begin
        count = 4 - int'(q_fetched[q][1:0]);
        if (int'(16'(q_tail[q] - q_fetched[q])) < count) count = int'(16'(q_tail[q] - q_fetched[q]));
        q_fetched[q] += 16'(count);
      end
      if (beat_logging) begin
        beat_queue.push_back(q);
        beat_count.push_back(count);
        beat_cycle.push_back(cycle);
      end
    endfunction

    // translation agent
    function version_t lookup_version(key_t key, output logic [39:0] frame);
      version_t v;
      if (current_frame.exists(key)) begin
        frame = current_frame[key];
        return frames[frame];
      end
      frame = 40'(frame_counter * 64'hB5_2E3D_91A7) ^ 40'h12_0000_0000;
      frame_counter++;
      v.key = key;
      v.seq = next_seq();
      v.cycle = cycle;
      v.fault = page_kind.exists(key) && page_kind[key] != PAGE_MAPPED;
      v.global_bit = $urandom_range(7) == 0;
      frames[frame] = v;
      current_frame[key] = frame;
      return v;
    endfunction

    function void set_page_kind(logic pasid_valid, logic [19:0] pasid, logic [35:0] page, page_kind_e kind);
      key_t key;
      key = make_key(pasid_valid, pasid, page);
      page_kind[key] = kind;
      if (current_frame.exists(key)) current_frame.delete(key);
    endfunction

    function void tr_request(logic [127:0] data);
      tr_pending_t p;
      int tag;
      int q;
      logic [19:0] pasid;
      bit pasid_valid;
      logic [35:0] page;
      key_t key;
      bit seen;
      tag = int'(data[TR_TAG_LSB +: 7]);
      q = int'(data[TR_QID_LSB +: 8]);
      pasid = data[TR_PASID_LSB +: 20];
      pasid_valid = data[TR_PASID_V_BIT];
      page = data[TR_PAGE_LSB +: 36];
      key = make_key(pasid_valid, pasid, page);
      tr_requests++;
      if (data[7] || data[39:37] != '0 || data[127:76] != '0)
        error($sformatf("tr_req: expected reserved bits 0, saw %h", data));
      if (tag_busy[tag]) error($sformatf("tr_req: expected a free tag, saw tag %0d that is still outstanding", tag));
      if (tag_seen[tag] && tag_last_key[tag] == key && cycle - tag_last_cpl[tag] < 256) tr_rerequests++;
      if (q >= queues || !q_used[q]) begin
        error($sformatf("tr_req: expected a configured queue, saw queue %0d", q));
      end else begin
        if (pasid_valid != q_pasid_valid[q] || (pasid_valid && pasid != q_pasid[q]))
          error($sformatf("tr_req: queue %0d expected PASID valid/value %0d/%0d, saw %0d/%0d", q,
                          q_pasid_valid[q], q_pasid[q], pasid_valid, pasid));
        seen = 0;
        for (logic [15:0] s = q_next[q]; s != q_tail[q]; s++)
          if (q_posted[q].exists(int'(s)) && q_posted[q][int'(s)][47:12] == page) seen = 1;
        if (!seen && !q_changing[q])
          error($sformatf("tr_req: expected the page of a posted descriptor of queue %0d, saw page %h", q, page));
      end
      last_activity = cycle;
      tag_busy[tag] = 1;
      tag_requests[tag]++;
      tag_request_cycle[tag] = cycle;
      tags_in_use++;
      if (tags_in_use > tags_peak) tags_peak = tags_in_use;
      if (tr_requests_for.exists(key)) tr_requests_for[key]++;
      else tr_requests_for[key] = 1;
      p.tag = tag;
      p.key = key;
      p.queue = q;
      p.t_req = cycle;
      p.t_due = cycle + longint'(random_range(tr_lat_min, tr_lat_max));
      p.generated = 0;
      p.barrier = 0;
      p.held = 0;
      p.data = '0;
      tr_pending.push_back(p);
    endfunction

    // Completions take the table as it stands when they are made, and never pass an
    // invalidation that the host issued before them.
    function void tr_generate();
      version_t v;
      logic [39:0] frame;
      page_kind_e kind;
      logic [127:0] c;
      if (tr_gen_pause) return;
      foreach (tr_pending[i]) begin
        if (!tr_pending[i].generated && tr_pending[i].t_due <= cycle) begin
          v = lookup_version(tr_pending[i].key, frame);
          kind = page_kind.exists(tr_pending[i].key) ? page_kind[tr_pending[i].key] : PAGE_MAPPED;
          c = '0;
          c[CPL_TAG_LSB +: 7] = 7'(tr_pending[i].tag);
          c[CPL_FRAME_LSB +: 40] = frame;
          c[CPL_GLOBAL_BIT] = v.global_bit;
          if (kind == PAGE_ERROR) begin
            c[CPL_STATUS_LSB +: 2] = 2'($urandom_range(3, 1));
            c[CPL_READ_BIT] = $urandom_range(1);
            c[CPL_WRITE_BIT] = $urandom_range(1);
          end else begin
            c[CPL_READ_BIT] = 1;
            c[CPL_WRITE_BIT] = (kind == PAGE_MAPPED);
          end
          c[23:13] = '0;
          tr_pending[i].data = c;
          tr_pending[i].generated = 1;
          if (tr_hold_new) tr_pending[i].held = 1;
          tr_pending[i].barrier = longint'(invs.size());
          if (v.fault) fault_sent[tr_pending[i].key] = 1;
        end
      end
    endfunction

    // index into tr_pending of the next completion to present, or -1
    function int tr_pick();
      int candidates[$];
      if (tr_deliver_pause) return -1;
      foreach (tr_pending[i]) begin
        if (tr_pending[i].generated && !tr_pending[i].held &&
            tr_pending[i].barrier <= longint'(inv_send_next)) begin
          candidates.push_back(i);
          if (tr_in_order) break;
        end
      end
      if (candidates.size() == 0) return -1;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    function void tr_delivered(int index);
      int tag;
      tag = tr_pending[index].tag;
      tr_lat_sum += cycle - tr_pending[index].t_req;
      tag_last_key[tag] = tr_pending[index].key;
      tr_pending.delete(index);
      tag_busy[tag] = 0;
      tags_in_use--;
      tr_completions++;
      tag_seen[tag] = 1;
      last_completed_tag = tag;
      tag_last_cpl[tag] = cycle;
      last_activity = cycle;
    endfunction

    function int tr_find_tag(int tag);
      foreach (tr_pending[i]) if (tr_pending[i].tag == tag) return i;
      return -1;
    endfunction

    // A completion that the host sent for a free tag. A request counts as
    // outstanding from the cycle after its transfer, so one taken in this
    // cycle or later leaves the completion ignored. If the tag's request
    // went out while the completion waited, it answers that request.
    function void stray_taken(logic [127:0] data);
      int index;
      logic [39:0] frame;
      version_t v;
      stray_cycle = cycle;
      last_activity = cycle;
      index = tr_find_tag(int'(data[CPL_TAG_LSB +: 7]));
      if (index < 0 || tr_pending[index].t_req >= cycle) return;
      frame = data[CPL_FRAME_LSB +: 40];
      v.key = tr_pending[index].key;
      v.seq = next_seq();
      v.cycle = cycle;
      v.fault = data[CPL_STATUS_LSB +: 2] != 2'd0 || !data[CPL_WRITE_BIT];
      v.global_bit = data[CPL_GLOBAL_BIT];
      frames[frame] = v;
      if (v.fault) fault_sent[v.key] = 1;
      tr_delivered(index);
    endfunction

    // invalidations: the host changes its table when it issues one
    function bit inv_overlaps(int index, key_t key);
      inv_t inv;
      logic [35:0] page;
      page = key[35:0];
      inv = invs[index];
      if (((page ^ inv.page) & ~inv.mask) != '0) return 0;
      // without a PASID it covers the range in every PASID
      if (!inv.pasid_valid || (key[56] && key[55:36] == inv.pasid)) return 1;
      if (global_extends && inv.global_bit) return 1;
      return 0;
    endfunction

    function int free_itags();
      int n;
      n = 0;
      for (int i = 0; i < ITAGS; i++) if (!itag_busy[i]) n++;
      return n;
    endfunction

    function int inv_issue(logic pasid_valid, logic [19:0] pasid, logic [35:0] page, bit size_bit,
                           bit global_bit, int itag = -1);
      inv_t inv;
      int index;
      key_t keys[$];
      inv.itag = -1;
      if (itag >= 0 && itag < ITAGS && !itag_busy[itag]) inv.itag = itag;
      for (int i = 0; i < ITAGS; i++) begin
        if (inv.itag < 0 && !itag_busy[i]) inv.itag = i;
      end
      if (inv.itag < 0) begin
        error("host: expected a free ITag for a new invalidation, saw all 32 in use");
        return -1;
      end
      itag_busy[inv.itag] = 1;
      inv.pasid = pasid;
      inv.pasid_valid = pasid_valid;
      inv.global_bit = global_bit;
      inv.size_bit = size_bit;
      inv.page = page;
      inv.mask = range_mask(size_bit, page);
      inv.seq = next_seq();
      inv.t_issue = cycle;
      inv.t_accept = -1;
      inv.t_cpl = -1;
      inv.dropped = 0;
      invs.push_back(inv);
      index = invs.size() - 1;
      foreach (current_frame[k]) if (inv_overlaps(index, k)) keys.push_back(k);
      foreach (keys[i]) current_frame.delete(keys[i]);
      return index;
    endfunction

    function logic [127:0] inv_data(int index);
      logic [127:0] d;
      d = '0;
      d[INV_ITAG_LSB +: 5] = 5'(invs[index].itag);
      d[INV_PASID_LSB +: 20] = invs[index].pasid;
      d[INV_PASID_V_BIT] = invs[index].pasid_valid;
      d[INV_GLOBAL_BIT] = invs[index].global_bit;
      d[INV_S_BIT] = invs[index].size_bit;
      d[INV_PAGE_LSB +: 36] = invs[index].page;
      return d;
    endfunction

    function void inv_accepted(int index);
      invs[index].t_accept = cycle;
    endfunction

    function bit stale_version(version_t v, longint until_cycle, output int by);
      by = -1;
      if (v.cycle < last_core_reset) begin
        by = -2;
        return 1;
      end
      foreach (invs[i]) begin
        if (!invs[i].dropped && invs[i].t_cpl >= 0 && invs[i].t_cpl <= until_cycle &&
            invs[i].seq > v.seq && inv_overlaps(i, v.key)) begin
          by = i;
          return 1;
        end
      end
      return 0;
    endfunction

    function void inv_cpl(logic [63:0] data);
      int itag;
      int count;
      int index;
      version_t v;
      itag = -1;
      count = 0;
      for (int i = 0; i < 32; i++) begin
        if (data[i]) begin
          itag = i;
          count++;
        end
      end
      if (count != 1) begin
        error($sformatf("inv_cpl: expected one ITag bit set, saw vector %08x with %0d", data[31:0], count));
        return;
      end
      if (data[INVCPL_CC_LSB +: 3] != 3'd1)
        error($sformatf("inv_cpl: expected completion count 1, saw %0d", data[INVCPL_CC_LSB +: 3]));
      if (data[63:35] != '0) error($sformatf("inv_cpl: expected reserved bits 0, saw %h", data));
      index = -1;
      foreach (invs[i]) begin
        if (index < 0 && invs[i].itag == itag && invs[i].t_accept >= 0 && invs[i].t_cpl < 0 &&
            !invs[i].dropped) index = i;
      end
      if (index < 0) begin
        error($sformatf("inv_cpl: expected the ITag of a pending invalidation, saw ITag %0d", itag));
        return;
      end
      invs[index].t_cpl = cycle;
      last_activity = cycle;
      itag_busy[itag] = 0;
      inv_completed++;
      if (ok_frames_cycle == cycle) begin
        foreach (ok_frames_now[i]) begin
          v = frames[ok_frames_now[i]];
          if (invs[index].seq > v.seq && inv_overlaps(index, v.key))
            error($sformatf("safety: expected no OK record of the range in the cycle of inv_cpl ITag %0d, saw frame %h",
                            itag, ok_frames_now[i]));
        end
      end
    endfunction

    function int inv_pending();
      int n;
      n = 0;
      foreach (invs[i]) if (invs[i].t_cpl < 0 && !invs[i].dropped) n++;
      return n;
    endfunction

    function int inv_accepted_pending();
      int n;
      n = 0;
      foreach (invs[i]) if (invs[i].t_accept >= 0 && invs[i].t_cpl < 0 && !invs[i].dropped) n++;
      return n;
    endfunction

    // consume records
    function void cons_accept(int chan, int q);
      cons_accepted[chan]++;
      if (q < MAX_QUEUES) q_outstanding[q]++;
    endfunction

    function bit window_ok(int q, logic [15:0] bufid);
      int ahead;
      int posted;
      ahead = int'(16'(bufid - q_next[q]));
      posted = int'(16'(q_tail[q] - q_next[q]));
      // buffers already delivered ahead of next belong to requests answered out of order
      return ahead < q_outstanding[q] + q_delivered[q].size() && ahead < posted;
    endfunction

    function void cons_response(int chan, int q, longint t_accept, longint t_valid, logic [127:0] r);
      logic [2:0] status;
      logic [15:0] bufid;
      logic [15:0] length;
      logic [51:0] addr;
      logic [39:0] frame;
      logic [63:0] descriptor;
      key_t key;
      version_t v;
      int by;
      bit found;
      int latency;
      string where;
      status = r[RECORD_STATUS_LSB +: 3];
      bufid = r[RECORD_BUFID_LSB +: 16];
      length = r[RECORD_LENGTH_LSB +: 16];
      addr = r[RECORD_ADDR_LSB +: 52];
      where = $sformatf("channel %0d queue %0d buffer %0d status %0d", chan, q, bufid, status);
      if (q == trace_queue)
        info($sformatf("trace: channel %0d accepted %0d record %h", chan, t_accept, r));
      cons_answered[chan]++;
      records_total++;
      last_activity = cycle;
      status_count[status]++;
      if (record_logging) record_log.push_back('{chan: chan, queue: q, cycle: cycle, data: r});

      latency = int'(t_valid - t_accept);
      if (latency_strict) begin
        if (latency > latency_max_strict) latency_max_strict = latency;
        latency_records.push_back('{chan: chan, slice: q % 4, t_accept: t_accept, latency: latency});
        if (latency > 10) error($sformatf("latency: expected at most 10 cycles without bank conflict, saw %0d (%s)", latency, where));
      end else begin
        if (latency > latency_max_loose) latency_max_loose = latency;
        if (latency_loose_limit > 0 && latency > latency_loose_limit)
          error($sformatf("latency: expected at most %0d cycles, saw %0d (%s)", latency_loose_limit, latency, where));
      end

      if (r[127:96] != '0) error($sformatf("record: expected reserved bits [127:96] 0, saw %h (%s)", r, where));
      if (r[RECORD_QID_LSB +: 8] != 8'(q))
        error($sformatf("record: expected queue field %0d, saw %0d (%s)", q, r[RECORD_QID_LSB +: 8], where));
      if (q >= queues) begin
        error($sformatf("record: expected a queue below %0d, saw queue %0d", queues, q));
        return;
      end
      if (q_outstanding[q] <= 0) error($sformatf("record: expected no record with nothing outstanding, saw one (%s)", where));

      case (status)
        STATUS_DISABLED, STATUS_EMPTY: begin
          if (r[RECORD_QID_LSB-1:0] != '0 || r[RECORD_GLOBAL_BIT] != 1'b0)
            error($sformatf("record: expected only queue and status set, saw %h (%s)", r, where));
          if (status == STATUS_DISABLED && q_enabled[q] && !q_changing[q])
            error($sformatf("record: expected a buffer or EMPTY from an enabled queue, saw DISABLED (%s)", where));
          if (status == STATUS_EMPTY && !q_enabled[q] && !q_changing[q])
            error($sformatf("record: expected DISABLED from a disabled queue, saw EMPTY (%s)", where));
        end
        STATUS_OK, STATUS_REVOKED, STATUS_FAULT: begin
          if (!q_enabled[q] && !q_changing[q])
            error($sformatf("record: expected DISABLED from a disabled queue, saw a buffer (%s)", where));
          if (!window_ok(q, bufid) || q_delivered[q].exists(int'(bufid))) begin
            error($sformatf("record: expected a buffer ID not yet delivered from %0d (tail %0d, %0d outstanding), saw %0d (%s)",
                            q_next[q], q_tail[q], q_outstanding[q], bufid, where));
          end else if (q_last_bufid[chan][q] >= 0 &&
                       16'(bufid - 16'(q_last_bufid[chan][q])) >= 16'h8000) begin
            error($sformatf("record: expected a buffer ID after %0d on this channel, saw %0d (%s)",
                            q_last_bufid[chan][q], bufid, where));
          end else begin
            descriptor = q_posted[q][int'(bufid)];
            key = make_key(q_pasid_valid[q], q_pasid[q], descriptor[47:12]);
            if (length != descriptor[63:48])
              error($sformatf("record: expected length %0d from the descriptor, saw %0d (%s)", descriptor[63:48], length, where));
            if (status == STATUS_OK) begin
              frame = addr[51:12];
              if (addr[11:0] != descriptor[11:0])
                error($sformatf("record: expected offset %h from the descriptor, saw %h (%s)", descriptor[11:0], addr[11:0], where));
              if (!frames.exists(frame)) begin
                error($sformatf("record: expected a frame the host gave for page %h, saw frame %h (%s)", key[35:0], frame, where));
              end else begin
                v = frames[frame];
                if (v.key != key)
                  error($sformatf("record: expected a frame of page %h, saw frame %h of page %h PASID %0d/%0d (%s)",
                                  key[35:0], frame, v.key[35:0], v.key[56], v.key[55:36], where));
                else if (v.fault)
                  error($sformatf("record: expected FAULT from a failed translation, saw OK (%s)", where));
                if (r[RECORD_GLOBAL_BIT] != v.global_bit)
                  error($sformatf("record: expected Global %0d from the completion, saw %0d (%s)", v.global_bit, r[RECORD_GLOBAL_BIT], where));
                if (stale_version(v, cycle, by)) begin
                  if (by == -2) error($sformatf("safety: expected no translation from before the core reset, saw OK with frame %h (%s)", frame, where));
                  else error($sformatf("safety: expected REVOKED after inv_cpl of ITag %0d at cycle %0d, saw OK with frame %h (%s)",
                                       invs[by].itag, invs[by].t_cpl, frame, where));
                end
                if (ok_frames_cycle != cycle) begin
                  ok_frames_now.delete();
                  ok_frames_cycle = cycle;
                end
                ok_frames_now.push_back(frame);
              end
              ok_total++;
              if (meas_on) begin
                if (meas_ok == 0) meas_first = cycle;
                meas_ok++;
                meas_last = cycle;
              end
            end else begin
              if (addr != '0) error($sformatf("record: expected address 0, saw %h (%s)", addr, where));
              if (status == STATUS_FAULT && !fault_sent.exists(key))
                error($sformatf("record: expected OK or REVOKED for page %h, which had no failed completion, saw FAULT (%s)", key[35:0], where));
              if (status == STATUS_REVOKED) begin
                found = 0;
                foreach (invs[i]) begin
                  if (invs[i].t_accept >= 0 && invs[i].t_accept >= last_core_reset &&
                      inv_overlaps(i, key)) found = 1;
                end
                if (!found && !stale_buffer(q, bufid))
                  error($sformatf("record: expected OK with no overlapping invalidation or PASID change, saw REVOKED (%s)", where));
              end
            end
            q_delivered[q][int'(bufid)] = 1;
            q_last_bufid[chan][q] = int'(bufid);
            while (q_delivered[q].exists(int'(q_next[q]))) begin
              q_delivered[q].delete(int'(q_next[q]));
              q_posted[q].delete(int'(q_next[q]));
              q_next[q]++;
            end
          end
        end
        default: error($sformatf("record: expected status 0 to 4, saw %0d (%s)", status, where));
      endcase
      q_outstanding[q]--;
    endfunction

    // A consume without a bank conflict is valid at the port 9 cycles after
    // its transfer, or 10 when it lost the channel round robin at its slice.
    // Losing needs a request of the other channel to the same slice taken in
    // the same cycle, or one cycle earlier and itself delayed. A 10 without
    // either was delayed by something else, such as a hold.
    function void latency_review();
      int delayed;
      bit explained;
      delayed = 0;
      foreach (latency_records[i]) begin
        latency_record_t r;
        r = latency_records[i];
        if (r.latency < 9)
          error($sformatf("latency: expected 9 or 10 cycles, saw %0d (channel %0d slice %0d accepted %0d)",
                          r.latency, r.chan, r.slice, r.t_accept));
        if (r.latency != 10) continue;
        delayed++;
        explained = 0;
        foreach (latency_records[j]) begin
          if (latency_records[j].chan != r.chan && latency_records[j].slice == r.slice &&
              (latency_records[j].t_accept == r.t_accept ||
               (latency_records[j].t_accept == r.t_accept - 1 && latency_records[j].latency == 10)))
            explained = 1;
        end
        if (!explained)
          error($sformatf("latency: expected 9 cycles for a consume that met no channel conflict, saw 10 (channel %0d slice %0d accepted %0d)",
                          r.chan, r.slice, r.t_accept));
      end
      info($sformatf("latency phase: %0d records, %0d of them one cycle late after a channel conflict",
                     latency_records.size(), delayed));
    endfunction

    // core reset: the engine forgets queues, entries, slots and transfers in flight
    function void core_reset();
      key_t keys[$];
      last_core_reset = cycle;
      dr_pending.delete();
      tr_pending.delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        tag_requests[t] = 0;
      end
      tags_in_use = 0;
      foreach (invs[i]) begin
        if (invs[i].t_accept >= 0 && invs[i].t_cpl < 0 && !invs[i].dropped) begin
          invs[i].dropped = 1;
          itag_busy[invs[i].itag] = 0;
        end
      end
      foreach (current_frame[k]) keys.push_back(k);
      foreach (keys[i]) current_frame.delete(keys[i]);
      for (int q = 0; q < MAX_QUEUES; q++) begin
        q_enabled[q] = 0;
        q_changing[q] = 0;
        q_outstanding[q] = 0;
        q_last_bufid[0][q] = -1;
        q_last_bufid[1][q] = -1;
        q_delivered[q].delete();
        q_posted[q].delete();
        q_written_pasid[q] = '0;
        q_written_enable[q] = 0;
        q_stale_first[q] = '0;
        q_stale_end[q] = '0;
        q_stale_open[q] = 0;
        q_tail[q] = '0;
        q_next[q] = '0;
        q_sw_tail[q] = '0;
      end
      db_queue.delete();
      cons_answered[0] = cons_accepted[0];
      cons_answered[1] = cons_accepted[1];
    endfunction

    function void dump_queues();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        if (q_used[q] && (q_next[q] != q_tail[q] || q_sw_tail[q] != q_tail[q] || q_outstanding[q] != 0))
          $display("INFO queue %0d: enabled %0d next %0d tail %0d software tail %0d outstanding %0d",
                   q, q_enabled[q], q_next[q], q_tail[q], q_sw_tail[q], q_outstanding[q]);
      end
      foreach (tr_pending[i])
        $display("INFO translation tag %0d queue %0d page %h requested at %0d%s", tr_pending[i].tag,
                 tr_pending[i].queue, tr_pending[i].key[35:0], tr_pending[i].t_req,
                 tr_pending[i].held ? " held" : "");
      $display("INFO descriptor reads waiting %0d, doorbells waiting %0d, invalidations pending %0d",
               dr_pending.size(), db_queue.size(), inv_pending());
    endfunction

    // engine is idle as seen from the host
    function bit host_idle();
      return dr_pending.size() == 0 && tr_pending.size() == 0 && inv_pending() == 0 &&
             db_queue.size() == 0;
    endfunction

    // A page with the upper bits of source at the given DTC row, whose parity
    // names the given SRAM (0 for A). Bit 0 sets the parity, since neither the
    // row nor the tag holds it.
    function logic [35:0] dtc_page(logic [35:0] source, logic [5:0] row, bit sram);
      logic [35:0] page;
      page = {source[35:7], row, 1'b0};
      page[0] = ^page ^ sram;
      return page;
    endfunction
  endclass

  rbp_model model = new();

endpackage
