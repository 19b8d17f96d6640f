-- RBP engine invalidation protocol at message level
--
-- One slice with one queue, an on-chip ring of two entries in two banks
-- with one write-buffer entry each, a software ring of two descriptors,
-- three buffers and two invalidations per run, two pages, one translation
-- tag, one invalidation slot behind a two-entry intake FIFO, one consume
-- channel and one core reset per run. Every rule is one message or one
-- step of a unit, taken in any order the links allow. A run ends when every
-- buffer is handed out and every invalidation has finished, and a state
-- with no rule enabled before that is reported as a deadlock.
--
-- Left out: PASID and Global (one PASID, base revision), FAULT entries
-- (FAULTS), the consume pipeline timing (a consume reads, checks and queues
-- its record in one step; the cycle-level races are in the slice pipeline
-- model), EMPTY and DISABLED records, the register ring, DTC sets, ways and
-- replacement (one line per page), the purge's forced step, the fill bus
-- and spine delay (one ordered step into the slice), the host's delay in
-- answering a translation request (it answers with its mapping of that
-- moment), completions passing each other, and more than one slice. With
-- SLOTS = 2 and CORE_RESET = false the model passes in about eight minutes,
-- past the limit of make model.

const
  PAGES: 2;
  TAGS: 1;
  SLOTS: 1;
  INVS: 2;
  DEPTH: 2;
  BANKS: 2;
  WBUF: 1;
  SWRING: 2;
  INDEXES: 4;
  CHANNELS: 1;
  RSPQ: 1;
  BEATS: 1;
  FILLQ: 1;
  INVQ: 2;
  HOSTQ: 4;
  CORE_RESET: true;
  BUFFERS: 3;
  FAULTS: false;

type
  page_t: 0..PAGES-1;
  gen_t: 0..INVS;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  inv_t: 0..INVS-1;
  index_t: 0..INDEXES-1;
  entry_t: 0..DEPTH-1;
  bank_t: 0..BANKS-1;
  chan_t: 0..CHANNELS-1;
  range_t: array[page_t] of boolean;

  -- built ring entry, on the bus, in a write buffer or in the bank
  item_t: record
    index: index_t;
    page: page_t;
    gen: gen_t;
    fault: boolean;
  end;

  host_kind_t: enum { H_CPL, H_INV };
  host_msg_t: record
    kind: host_kind_t;
    tag: tag_t;
    gen: gen_t;
    ok: boolean;
    inv: inv_t;
  end;

  beat_t: record
    index: index_t;
    count: 1..2;
  end;

  desc_t: record
    index: index_t;
    page: page_t;
  end;

  tag_state_t: enum { T_FREE, T_WAIT, T_BUILD };
  tag_ctx_t: record
    state: tag_state_t;
    index: index_t;
    page: page_t;
  end;

  slot_state_t: enum { S_FREE, S_CUT, S_PEND };
  xslot_t: record
    state: slot_state_t;
    inv: inv_t;
    range: range_t;
    tagmap: array[tag_t] of boolean;
    purged: boolean;
    released: boolean;
  end;

  sslot_t: record
    valid: boolean;
    range: range_t;
    snap: array[bank_t] of 0..WBUF;
    walked: array[entry_t] of boolean;
  end;

  ring_entry_t: record
    ready: boolean;
    revoked: boolean;
    item: item_t;
  end;

  status_t: enum { OK, REVOKED, FAULT };
  rsp_t: record
    status: status_t;
    page: page_t;
    gen: gen_t;
  end;

  inv_state_t: enum { I_UNUSED, I_OUT, I_DONE, I_DROPPED };

var
  -- host: page table generations, invalidations, the link to the device
  host_gen: array[page_t] of gen_t;
  done_gen: array[page_t] of gen_t;
  inv_state: array[inv_t] of inv_state_t;
  inv_range: array[inv_t] of range_t;
  inv_gen: array[inv_t] of array[page_t] of gen_t;
  issued: 0..INVS;
  posted: 0..BUFFERS;
  resets: 0..1;
  host_q: array[0..HOSTQ-1] of host_msg_t;
  host_n: 0..HOSTQ;
  desc: array[0..SWRING-1] of page_t;

  -- XTA
  beat_valid: boolean;
  beat: beat_t;
  stage_valid: boolean;
  stage: desc_t;
  saved_valid: boolean;
  saved_page: page_t;
  saved_hit: boolean;
  saved_gen: gen_t;
  dtc_valid: array[page_t] of boolean;
  dtc_gen: array[page_t] of gen_t;
  hit_valid: boolean;
  hit_item: item_t;
  cpl_valid: boolean;
  cpl_item: item_t;
  cpl_tag: tag_t;
  tags: array[tag_t] of tag_ctx_t;
  fill_n: 0..FILLQ;
  fill_page: page_t;
  fill_gen: gen_t;
  inv_q: array[0..INVQ-1] of inv_t;
  inv_n: 0..INVQ;
  cutting: boolean;
  cut_slot: slot_t;
  xslot: array[slot_t] of xslot_t;

  -- slice
  tail: index_t;
  head: index_t;
  occupancy: 0..DEPTH;
  refill_credit: 0..BEATS;
  wb: array[bank_t] of array[0..WBUF-1] of item_t;
  wb_n: array[bank_t] of 0..WBUF;
  ring: array[entry_t] of ring_entry_t;
  sslot: array[slot_t] of sslot_t;
  inv_done: array[slot_t] of boolean;

  -- top
  rsp_q: array[chan_t] of array[0..RSPQ-1] of rsp_t;
  rsp_n: array[chan_t] of 0..RSPQ;
  gathering: array[slot_t] of boolean;
  remain: array[slot_t] of array[chan_t] of 0..RSPQ;
  inv_release: array[slot_t] of boolean;

-- helpers

function dist(a: index_t; b: index_t): index_t;
begin
  return (a + INDEXES - b) % INDEXES;
end;

function bank_of(i: index_t): bank_t;
begin
  return (i % DEPTH) % BANKS;
end;

function min2(a: 0..4; b: 0..4): 0..4;
begin
  if a < b then return a; else return b; end;
end;

-- a hit in a page that a pending slot covers counts as a miss
function pending_covers(p: page_t): boolean;
begin
  return exists k: slot_t do xslot[k].state != S_FREE & xslot[k].range[p] end;
end;

procedure host_push(kind: host_kind_t; t: tag_t; g: gen_t; ok: boolean; i: inv_t);
begin
  if host_n = HOSTQ then error "host queue overflow"; end;
  host_q[host_n].kind := kind;
  if kind = H_CPL then
    host_q[host_n].tag := t;
    host_q[host_n].gen := g;
    host_q[host_n].ok := ok;
  else
    host_q[host_n].inv := i;
  end;
  host_n := host_n + 1;
end;

procedure host_remove(i: 0..HOSTQ-1);
begin
  for j: 0..HOSTQ-1 do
    if j >= i & j + 1 < host_n then host_q[j] := host_q[j + 1]; end;
  end;
  host_n := host_n - 1;
  undefine host_q[host_n];
end;

-- the host answers a translation request with its mapping at once; an
-- answer made later would carry a newer mapping, which is never worse
procedure translate(t: tag_t; p: page_t; ok: boolean);
begin
  host_push(H_CPL, t, host_gen[p], ok, 0);
end;

-- the fill bus and spine registers are taken as one ordered step into the
-- slice, and the fill credit as the free write-buffer entry
procedure deliver_entry(it: item_t);
var b: bank_t;
begin
  b := bank_of(it.index);
  if wb_n[b] = WBUF then error "entry into a full write buffer"; end;
  wb[b][wb_n[b]] := it;
  wb_n[b] := wb_n[b] + 1;
end;

procedure host_complete_inv(i: inv_t; s: inv_state_t);
begin
  inv_state[i] := s;
  for p: page_t do
    if inv_range[i][p] & inv_gen[i][p] > done_gen[p] then
      done_gen[p] := inv_gen[i][p];
    end;
  end;
  undefine inv_range[i];
  undefine inv_gen[i];
end;

procedure clear_saved();
begin
  saved_valid := false;
  undefine saved_page;
  undefine saved_hit;
  undefine saved_gen;
end;

procedure device_reset();
begin
  -- XTA
  beat_valid := false; undefine beat;
  stage_valid := false; undefine stage;
  clear_saved();
  for p: page_t do dtc_valid[p] := false; end;
  undefine dtc_gen;
  hit_valid := false; undefine hit_item;
  cpl_valid := false; undefine cpl_item; undefine cpl_tag;
  for t: tag_t do tags[t].state := T_FREE; undefine tags[t].index; undefine tags[t].page; end;
  fill_n := 0; undefine fill_page; undefine fill_gen;
  undefine inv_q; inv_n := 0;
  cutting := false; undefine cut_slot;
  for k: slot_t do
    undefine xslot[k];
    xslot[k].state := S_FREE;
  end;

  -- slice
  head := tail;
  occupancy := 0;
  refill_credit := BEATS;
  undefine wb;
  for b: bank_t do wb_n[b] := 0; end;
  for e: entry_t do
    ring[e].ready := false;
    ring[e].revoked := false;
    undefine ring[e].item;
  end;
  for k: slot_t do
    undefine sslot[k];
    sslot[k].valid := false;
    inv_done[k] := false;
  end;

  -- top
  undefine rsp_q;
  for c: chan_t do
    rsp_n[c] := 0;
  end;
  for k: slot_t do
    gathering[k] := false;
    undefine remain[k];
    inv_release[k] := false;
  end;
end;

startstate "power up"
begin
  for p: page_t do
    host_gen[p] := 0;
    done_gen[p] := 0;
  end;
  for i: inv_t do inv_state[i] := I_UNUSED; end;
  undefine inv_range;
  undefine inv_gen;
  issued := 0;
  posted := 0;
  resets := 0;
  undefine host_q; host_n := 0;
  undefine desc;
  tail := 0;
  device_reset();
end;

-- software posts a buffer and rings the doorbell
ruleset p: page_t do
  rule "post buffer"
    posted < BUFFERS & dist(tail, head) < SWRING
  ==>
  begin
    posted := posted + 1;
    desc[tail % SWRING] := p;
    tail := (tail + 1) % INDEXES;
  end;
end;

-- slice refill pick, one request per credit
rule "refill request"
  refill_credit > 0 & occupancy < DEPTH & dist(tail, head) > occupancy
==>
var index: index_t;
begin
  index := (head + occupancy) % INDEXES;
  if beat_valid then error "refill FIFO overflow"; end;
  beat_valid := true;
  beat.index := index;
  beat.count := min2(min2(4 - index % 4, dist(tail, head) - occupancy), DEPTH - occupancy);
  occupancy := occupancy + beat.count;
  refill_credit := refill_credit - 1;
end;

-- descriptor read response, in order, one descriptor at a time into staging
rule "descriptor response"
  beat_valid & !stage_valid
==>
begin
  stage_valid := true;
  stage.index := beat.index;
  stage.page := desc[beat.index % SWRING];
  undefine desc[beat.index % SWRING];
  if beat.count = 1 then
    beat_valid := false;
    undefine beat;
    refill_credit := refill_credit + 1;
  else
    beat.index := (beat.index + 1) % INDEXES;
    beat.count := beat.count - 1;
  end;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do tags[t].state = T_FREE end;
end;

-- a hit needs the build stage, a miss needs a free tag
function lookup_can_go(): boolean;
var p: page_t; hit: boolean;
begin
  p := stage.page;
  if saved_valid then
    if saved_page = p then
      hit := saved_hit;
    else
      hit := dtc_valid[p] & !pending_covers(p);
    end;
  else
    hit := dtc_valid[p] & !pending_covers(p);
  end;
  if hit then return !hit_valid; else return free_tag_exists(); end;
end;

-- DTC lookup of the staging head; the same page as the last lookup
-- reuses the saved result
ruleset ok: boolean do
  rule "lookup"
    (ok | FAULTS) & !cutting & stage_valid & lookup_can_go()
  ==>
  var hit: boolean; g: gen_t; d: desc_t; free: tag_t;
  begin
    d := stage;
    if saved_valid & saved_page = d.page then
      hit := saved_hit;
      if hit then g := saved_gen; end;
    else
      hit := dtc_valid[d.page] & !pending_covers(d.page);
      saved_valid := true;
      saved_page := d.page;
      saved_hit := hit;
      if hit then
        g := dtc_gen[d.page];
        saved_gen := g;
      else
        undefine saved_gen;
      end;
    end;

    if hit then
      hit_valid := true;
      hit_item.index := d.index;
      hit_item.page := d.page;
      hit_item.gen := g;
      hit_item.fault := false;
    else
      free := 0;
      for t: tag_t do
        if tags[TAGS - 1 - t].state = T_FREE then free := TAGS - 1 - t; end;
      end;
      tags[free].state := T_WAIT;
      tags[free].index := d.index;
      tags[free].page := d.page;
      translate(free, d.page, ok);
    end;

    stage_valid := false;
    undefine stage;
  end;
end;

-- host remaps pages and sends an invalidation (S = 0 for one page, S = 1
-- for both)
ruleset r: 0..2 do
  rule "host invalidation"
    issued < INVS & host_n < HOSTQ
  ==>
  begin
    for p: page_t do
      inv_range[issued][p] := (r = 2) | (r = p);
      if inv_range[issued][p] then
        host_gen[p] := host_gen[p] + 1;
        inv_gen[issued][p] := host_gen[p];
      end;
    end;
    inv_state[issued] := I_OUT;
    host_push(H_INV, 0, 0, false, issued);
    issued := issued + 1;
  end;
end;

-- a completion leaves the host link only from its head: it never passes
-- an earlier invalidation or completion
ruleset ok: boolean do
rule "translation completion"
  (ok | FAULTS) & host_n > 0 & host_q[0].kind = H_CPL & !cutting & !cpl_valid
==>
var m: host_msg_t; t: tag_t; discard: boolean;
begin
  m := host_q[0];
  t := m.tag;
  if tags[t].state != T_WAIT then error "completion for a tag that is not waiting"; end;
  discard := exists k: slot_t do
    xslot[k].state = S_PEND & xslot[k].tagmap[t] & xslot[k].range[tags[t].page]
  end;
  for k: slot_t do
    if xslot[k].state = S_PEND then xslot[k].tagmap[t] := false; end;
  end;
  if discard then
    translate(t, tags[t].page, ok);
  else
    cpl_valid := true;
    cpl_tag := t;
    cpl_item.index := tags[t].index;
    cpl_item.page := tags[t].page;
    cpl_item.fault := !m.ok;
    if m.ok then
      cpl_item.gen := m.gen;
      if fill_n < FILLQ then
        fill_n := fill_n + 1;
        fill_page := tags[t].page;
        fill_gen := m.gen;
      end;
    end;
    tags[t].state := T_BUILD;
  end;
  host_remove(0);
end;
end;

-- a posted invalidation may pass earlier completions
ruleset i: 0..HOSTQ-1 do
  rule "invalidation request"
    i < host_n & host_q[i].kind = H_INV &
    (forall j: 0..HOSTQ-1 do j < i -> host_q[j].kind = H_CPL end) &
    inv_n < INVQ
  ==>
  begin
    inv_q[inv_n] := host_q[i].inv;
    inv_n := inv_n + 1;
    host_remove(i);
  end;
end;

-- DTC fill in a cycle without a lookup
rule "DTC fill"
  fill_n > 0
==>
begin
  dtc_valid[fill_page] := true;
  dtc_gen[fill_page] := fill_gen;
  fill_n := 0;
  undefine fill_page;
  undefine fill_gen;
end;

rule "hit entry to bus"
  hit_valid & wb_n[bank_of(hit_item.index)] < WBUF
==>
begin
  deliver_entry(hit_item);
  hit_valid := false;
  undefine hit_item;
end;

rule "completion entry to bus"
  cpl_valid & wb_n[bank_of(cpl_item.index)] < WBUF
==>
begin
  deliver_entry(cpl_item);
  tags[cpl_tag].state := T_FREE;
  undefine tags[cpl_tag].index;
  undefine tags[cpl_tag].page;
  cpl_valid := false;
  undefine cpl_item;
  undefine cpl_tag;
end;

-- cut: the head of the intake FIFO takes a free slot
ruleset k: slot_t do
  rule "cut start"
    !cutting & inv_n > 0 & xslot[k].state = S_FREE
  ==>
  begin
    cutting := true;
    cut_slot := k;
    xslot[k].state := S_CUT;
    xslot[k].inv := inv_q[0];
    xslot[k].range := inv_range[inv_q[0]];
    clear_saved();
  end;
end;

-- everything past the DTC read and every accepted completion is on the bus
-- and the fill queue is empty: snapshot the tags and send the broadcast
rule "broadcast"
  cutting & !hit_valid & !cpl_valid & fill_n = 0
==>
begin
  alias s: xslot[cut_slot] do
    s.state := S_PEND;
    for t: tag_t do
      if tags[t].state = T_BUILD then error "tag in build at snapshot"; end;
      s.tagmap[t] := tags[t].state = T_WAIT;
    end;
    s.purged := false;
    s.released := false;
  end;
  alias ss: sslot[cut_slot] do
    if ss.valid then error "broadcast into a valid slot"; end;
    ss.valid := true;
    ss.range := xslot[cut_slot].range;
    for b: bank_t do ss.snap[b] := wb_n[b]; end;
    for e: entry_t do ss.walked[e] := false; end;
  end;
  for j: 0..INVQ-1 do
    if j + 1 < inv_n then inv_q[j] := inv_q[j + 1]; end;
  end;
  inv_n := inv_n - 1;
  undefine inv_q[inv_n];
  cutting := false;
  undefine cut_slot;
end;

ruleset k: slot_t do
  rule "purge"
    xslot[k].state = S_PEND & !xslot[k].purged
  ==>
  begin
    for p: page_t do
      if xslot[k].range[p] then
        dtc_valid[p] := false;
        undefine dtc_gen[p];
      end;
    end;
    xslot[k].purged := true;
  end;
end;

-- write buffer head reaches the bank
ruleset b: bank_t do
  rule "bank write"
    wb_n[b] > 0
  ==>
  var e: entry_t;
  begin
    e := wb[b][0].index % DEPTH;
    if ring[e].ready then error "write over an entry not yet consumed"; end;
    ring[e].ready := true;
    ring[e].revoked := false;
    ring[e].item := wb[b][0];
    for j: 0..WBUF-1 do
      if j + 1 < wb_n[b] then wb[b][j] := wb[b][j + 1]; end;
    end;
    wb_n[b] := wb_n[b] - 1;
    undefine wb[b][wb_n[b]];
    for k: slot_t do
      if sslot[k].valid & sslot[k].snap[b] > 0 then
        sslot[k].snap[b] := sslot[k].snap[b] - 1;
      end;
    end;
  end;
end;

-- walk one entry for slot k once its snapshot has drained
ruleset k: slot_t; e: entry_t do
  rule "walk"
    sslot[k].valid & !sslot[k].walked[e] &
    (forall b: bank_t do sslot[k].snap[b] = 0 end)
  ==>
  begin
    if ring[e].ready & sslot[k].range[ring[e].item.page] then
      ring[e].revoked := true;
    end;
    sslot[k].walked[e] := true;
  end;
end;

ruleset k: slot_t do
  rule "slot retire"
    sslot[k].valid & (forall e: entry_t do sslot[k].walked[e] end)
  ==>
  begin
    if inv_done[k] then error "inv_done still in flight"; end;
    undefine sslot[k];
    sslot[k].valid := false;
    inv_done[k] := true;
  end;
end;

-- consume on channel c: read, check and queue the record in one step
ruleset c: chan_t do
  rule "consume"
    rsp_n[c] < RSPQ & occupancy > 0 & ring[head % DEPTH].ready
  ==>
  var e: entry_t; st: status_t;
  begin
    e := head % DEPTH;
    if ring[e].item.index != head then error "entry handed out out of order"; end;
    if ring[e].revoked |
       exists k: slot_t do sslot[k].valid & sslot[k].range[ring[e].item.page] end then
      st := REVOKED;
    elsif ring[e].item.fault then
      st := FAULT;
    else
      st := OK;
    end;
    rsp_q[c][rsp_n[c]].status := st;
    if st = OK then
      rsp_q[c][rsp_n[c]].page := ring[e].item.page;
      rsp_q[c][rsp_n[c]].gen := ring[e].item.gen;
    end;
    rsp_n[c] := rsp_n[c] + 1;
    ring[e].ready := false;
    ring[e].revoked := false;
    undefine ring[e].item;
    head := (head + 1) % INDEXES;
    occupancy := occupancy - 1;
  end;
end;

-- the consumer accepts the record at the port
ruleset c: chan_t do
  rule "port accept"
    rsp_n[c] > 0
  ==>
  begin
    if rsp_q[c][0].status = OK then
      if rsp_q[c][0].gen < done_gen[rsp_q[c][0].page] then
        error "OK record carries a translation that a completed invalidation covers";
      end;
    end;
    for j: 0..RSPQ-1 do
      if j + 1 < rsp_n[c] then rsp_q[c][j] := rsp_q[c][j + 1]; end;
    end;
    rsp_n[c] := rsp_n[c] - 1;
    undefine rsp_q[c][rsp_n[c]];
    for k: slot_t do
      if gathering[k] & remain[k][c] > 0 then remain[k][c] := remain[k][c] - 1; end;
    end;
  end;
end;

-- top: last inv_done of slot k records what each channel still owes
ruleset k: slot_t do
  rule "inv_done at top"
    inv_done[k]
  ==>
  begin
    if gathering[k] | inv_release[k] then error "inv_done while the slot is gathering"; end;
    inv_done[k] := false;
    gathering[k] := true;
    for c: chan_t do remain[k][c] := rsp_n[c]; end;
  end;
end;

ruleset k: slot_t do
  rule "top release"
    gathering[k] & (forall c: chan_t do remain[k][c] = 0 end)
  ==>
  begin
    gathering[k] := false;
    undefine remain[k];
    inv_release[k] := true;
  end;
end;

ruleset k: slot_t do
  rule "inv_release at XTA"
    inv_release[k]
  ==>
  begin
    if xslot[k].state != S_PEND | xslot[k].released then
      error "inv_release for a slot that is not waiting for it";
    end;
    inv_release[k] := false;
    xslot[k].released := true;
  end;
end;

ruleset k: slot_t do
  rule "inv_cpl"
    xslot[k].state = S_PEND & xslot[k].released & xslot[k].purged &
    (forall t: tag_t do !xslot[k].tagmap[t] end)
  ==>
  begin
    if inv_state[xslot[k].inv] != I_OUT then error "inv_cpl for an invalidation not outstanding"; end;
    host_complete_inv(xslot[k].inv, I_DONE);
    undefine xslot[k];
    xslot[k].state := S_FREE;
  end;
end;

-- core reset: the device drops everything and the host discards the
-- responses and invalidations that were in flight
rule "core reset"
  CORE_RESET & resets = 0
==>
begin
  resets := 1;
  for i: inv_t do
    if inv_state[i] = I_OUT then host_complete_inv(i, I_DROPPED); end;
  end;
  undefine host_q; host_n := 0;
  device_reset();
end;

invariant "occupancy covers entries held"
  (forall e: entry_t do ring[e].ready -> dist(ring[e].item.index, head) < occupancy end);


-- the run ends when every buffer has been handed out and every
-- invalidation has finished; a state with no rule enabled before that is
-- a deadlock
rule "run finished"
  posted = BUFFERS & head = tail & issued = INVS &
  (forall c: chan_t do rsp_n[c] = 0 end) &
  (forall i: inv_t do inv_state[i] != I_OUT end) &
  (forall k: slot_t do xslot[k].state = S_FREE & !sslot[k].valid end)
==>
begin
end;
