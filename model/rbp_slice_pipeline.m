-- RBP slice consume, fill and walk pipeline, cycle by cycle
--
-- One rule is one core clock cycle. Its parameters are the inputs of that
-- cycle: a consume request from the spine, an entry or a broadcast on the
-- fill pins, and the ready of each consume port. One queue, two banks with
-- RING_DEPTH / 2 rows each, two pages, one slot and one invalidation per
-- run, which covers page 0 (the pages are symmetric). The top's spine flop,
-- return register, response FIFOs and release count are in; XTA is the
-- environment, which keeps its own guarantee that an entry sent after the
-- broadcast carries no revoked translation.
--
-- Left out: entries of page 1 (PAGE_ONE; with them the run passes five
-- minutes), separate readies per port, PASID, Global, FAULT and DISABLED, the refill pick and the
-- doorbell (the environment fills any free entry, in any order), the
-- register ring, other slices (so no collision in the return register is
-- possible and only the slice's own rule, that a consume never waits, is
-- checked), the fill credit return delay (the environment sends only into
-- a write buffer with room), and a second slot.

const
  RING_DEPTH: 2;
  BANKS: 2;
  ROWS: RING_DEPTH / BANKS;
  WBUF: 2;
  RSP_FIFO: 2;
  WAIT: 4;
  LIMIT: 30;
  -- the snapshot also counts the entry in the fill input register
  SNAPSHOT_INPUT: true;
  -- the slot retires this many cycles after the last flag update
  RETIRE_DELAY: 1;
  -- entries of the page that the invalidation does not cover
  PAGE_ONE: false;

type
  entry_t: 0..RING_DEPTH-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  chan_t: 0..1;
  page_t: 0..1;
  index_t: 0..2*RING_DEPTH-1;
  count_t: 0..15;
  -- hold requesters: walker of bank b is b, write buffer of bank b is BANKS + b
  requester_t: 0..2*BANKS-1;

  entry_data_t: record
    page: page_t;
    stale: boolean;
    index: index_t;
  end;

var
  -- spine
  spine_valid: boolean;
  spine_chan: chan_t;
  hold: boolean;
  hold_for: requester_t;

  -- slice consume stages, named by the cycle whose register they are
  in_valid: boolean;
  in_chan: chan_t;
  c3_valid: boolean;
  c3_chan: chan_t;
  c3_take: boolean;
  c3_entry: entry_t;
  c3_revoked: boolean;
  c4_valid: boolean;
  c4_chan: chan_t;
  c4_take: boolean;
  c4_data: entry_data_t;
  c4_revoked: boolean;
  c5_valid: boolean;
  c5_chan: chan_t;
  c5_bad: boolean;
  c6_valid: boolean;
  c6_chan: chan_t;
  c6_bad: boolean;

  -- top return register and response FIFOs; bad marks an OK record
  -- with a translation that the invalidation covers
  c7_valid: boolean;
  c7_chan: chan_t;
  c7_bad: boolean;
  fifo: array[chan_t] of array[0..RSP_FIFO-1] of boolean;
  fifo_n: array[chan_t] of 0..RSP_FIFO;

  -- queue table and flags
  head: index_t;
  ready: array[entry_t] of boolean;
  revoked: array[entry_t] of boolean;
  bank: array[entry_t] of entry_data_t;

  -- fill input register and write buffers
  fill_valid: boolean;
  fill_entry: entry_t;
  fill_data: entry_data_t;
  wb: array[bank_t] of array[0..WBUF-1] of record entry: entry_t; data: entry_data_t; end;
  wb_n: array[bank_t] of 0..WBUF;

  -- arbitration
  wait_count: array[requester_t] of 0..WAIT;
  hold_pending: array[requester_t] of boolean;
  bubble1_valid: boolean;
  bubble1_for: requester_t;
  bubble2_valid: boolean;
  bubble2_for: requester_t;
  prefer_buffer: boolean;

  -- slot and walk
  slot_valid: boolean;
  snap: array[bank_t] of 0..WBUF+1;
  walking: boolean;
  walk_row: array[bank_t] of 0..ROWS;
  walk_read: array[bank_t] of boolean;
  retire_count: 0..RETIRE_DELAY;
  slot_age: 0..LIMIT;

  -- top gathering and invalidation state
  broadcast_seen: boolean;
  inv_done: boolean;
  gathering: boolean;
  remain: array[chan_t] of count_t;
  inv_complete: boolean;

function in_flight(c: chan_t): count_t;
var n: count_t;
begin
  n := fifo_n[c];
  if spine_valid & spine_chan = c then n := n + 1; end;
  if in_valid & in_chan = c then n := n + 1; end;
  if c3_valid & c3_chan = c then n := n + 1; end;
  if c4_valid & c4_chan = c then n := n + 1; end;
  if c5_valid & c5_chan = c then n := n + 1; end;
  if c6_valid & c6_chan = c then n := n + 1; end;
  if c7_valid & c7_chan = c then n := n + 1; end;
  return n;
end;

function bank_of(e: entry_t): bank_t;
begin
  return e % BANKS;
end;

function entry_at(b: bank_t; r: row_t): entry_t;
begin
  return r * BANKS + b;
end;

-- software index that a fill of entry e carries
function index_for(e: entry_t): index_t;
begin
  return (head + ((e + RING_DEPTH - head % RING_DEPTH) % RING_DEPTH)) % (2 * RING_DEPTH);
end;

function entry_busy(e: entry_t): boolean;
begin
  return ready[e] | (fill_valid & fill_entry = e) |
    exists b: bank_t do exists j: 0..WBUF-1 do j < wb_n[b] & wb[b][j].entry = e end end;
end;

startstate
begin
  spine_valid := false; undefine spine_chan;
  hold := false; undefine hold_for;
  in_valid := false; undefine in_chan;
  c3_valid := false; undefine c3_chan; undefine c3_take; undefine c3_entry; undefine c3_revoked;
  c4_valid := false; undefine c4_chan; undefine c4_take; undefine c4_data; undefine c4_revoked;
  c5_valid := false; undefine c5_chan; undefine c5_bad;
  c6_valid := false; undefine c6_chan; undefine c6_bad;
  c7_valid := false; undefine c7_chan; undefine c7_bad;
  undefine fifo;
  for c: chan_t do fifo_n[c] := 0; end;
  head := 0;
  for e: entry_t do ready[e] := false; revoked[e] := false; end;
  undefine bank;
  fill_valid := false; undefine fill_entry; undefine fill_data;
  undefine wb;
  for b: bank_t do wb_n[b] := 0; end;
  for r: requester_t do wait_count[r] := 0; hold_pending[r] := false; end;
  bubble1_valid := false; undefine bubble1_for;
  bubble2_valid := false; undefine bubble2_for;
  prefer_buffer := false;
  slot_valid := false;
  undefine snap; walking := false; undefine walk_row; undefine walk_read;
  undefine retire_count; undefine slot_age;
  broadcast_seen := false;
  inv_done := false;
  gathering := false;
  undefine remain;
  inv_complete := false;
end;

-- request: 0 none, 1 channel 0, 2 channel 1
-- fill: 0 none, 1 .. 2 * RING_DEPTH an entry (entry, page), 2 * RING_DEPTH + 1 broadcast
-- port: 1 both consume ports ready, 0 neither
ruleset request: 0..2; fill: 0..2*RING_DEPTH+1; port: 0..1 do
rule "cycle"
  (PAGE_ONE | fill = 0 | fill = 2 * RING_DEPTH + 1 | (fill - 1) % 2 = 0) &
  (request = 0 | in_flight(request - 1) < RSP_FIFO) &
  (fill = 0 |
   (fill <= 2 * RING_DEPTH & !entry_busy((fill - 1) / 2) &
     wb_n[bank_of((fill - 1) / 2)] + (fill_valid & bank_of(fill_entry) = bank_of((fill - 1) / 2) ? 1 : 0) < WBUF) |
   (fill = 2 * RING_DEPTH + 1 & !broadcast_seen))
==>
var
  -- bank owner this cycle: 0 idle, 1 consume, 2 walker, 3 write buffer
  owner: array[bank_t] of 0..3;
  consume_bank: bank_t;
  take: boolean;
  e: entry_t;
  hit: boolean;
  bad: boolean;
  accept: array[chan_t] of boolean;
  walk_updated: boolean;
  new_hold: boolean;
  new_hold_for: requester_t;
  r: requester_t;
  written: array[bank_t] of boolean;
  fill_e: entry_t;
  fill_p: page_t;
  revoked_start: array[entry_t] of boolean;
begin
  revoked_start := revoked;
  -- cycle 9: port accepts the FIFO head
  for c: chan_t do
    accept[c] := fifo_n[c] > 0 & port = 1;
    if accept[c] then
      if fifo[c][0] & inv_complete then
        error "OK record with a revoked translation delivered after the invalidation completed";
      end;
      if gathering & remain[c] > 0 then remain[c] := remain[c] - 1; end;
      for j: 0..RSP_FIFO-1 do
        if j + 1 < fifo_n[c] then fifo[c][j] := fifo[c][j + 1]; end;
      end;
      fifo_n[c] := fifo_n[c] - 1;
      undefine fifo[c][fifo_n[c]];
    end;
  end;

  -- top: gathering inv_done and the release count
  if gathering & (forall c: chan_t do remain[c] = 0 end) then
    gathering := false;
    undefine remain;
    inv_complete := true;
  end;
  if inv_done then
    if gathering | inv_complete then error "inv_done when the top does not expect it"; end;
    gathering := true;
    for c: chan_t do remain[c] := in_flight(c); end;
    inv_done := false;
  end;

  -- cycle 8: return register into the FIFO
  if c7_valid then
    if fifo_n[c7_chan] = RSP_FIFO then error "response FIFO overflow"; end;
    fifo[c7_chan][fifo_n[c7_chan]] := c7_bad;
    fifo_n[c7_chan] := fifo_n[c7_chan] + 1;
  end;

  -- cycles 6 and 7
  c7_valid := c6_valid;
  if c6_valid then c7_chan := c6_chan; c7_bad := c6_bad; else undefine c7_chan; undefine c7_bad; end;
  c6_valid := c5_valid;
  if c5_valid then c6_chan := c5_chan; c6_bad := c5_bad; else undefine c6_chan; undefine c6_bad; end;

  -- cycle 5: check against the slot and the revoked flag
  if c4_valid then
    c5_valid := true;
    c5_chan := c4_chan;
    if c4_take then
      hit := c4_revoked | (slot_valid & c4_data.page = 0);
      c5_bad := !hit & c4_data.stale;
    else
      c5_bad := false;
    end;
  else
    c5_valid := false; undefine c5_chan; undefine c5_bad;
  end;

  -- cycle 4: SRAM read data register (the bank was sampled last cycle)
  if c3_valid then
    c4_valid := true;
    c4_chan := c3_chan;
    c4_take := c3_take;
    c4_revoked := c3_revoked;
    if c3_take then c4_data := bank[c3_entry]; else undefine c4_data; end;
  else
    c4_valid := false; undefine c4_chan; undefine c4_take; undefine c4_data; undefine c4_revoked;
  end;

  -- cycle 3: queue lookup, head advance and the consume's bank
  for b: bank_t do owner[b] := 0; written[b] := false; end;
  if in_valid then
    e := head % RING_DEPTH;
    consume_bank := bank_of(e);
    owner[consume_bank] := 1;
    take := ready[e];
    c3_valid := true;
    c3_chan := in_chan;
    c3_take := take;
    c3_entry := e;
    c3_revoked := revoked_start[e];
    if take then
      if bank[e].index != head then error "entry handed out out of order"; end;
      ready[e] := false;
      revoked[e] := false;
      head := (head + 1) % (2 * RING_DEPTH);
    end;
  else
    c3_valid := false; undefine c3_chan; undefine c3_take; undefine c3_entry; undefine c3_revoked;
  end;

  -- walker compare on last cycle's reads; flags update at the end of
  -- this cycle
  walk_updated := false;
  for b: bank_t do
    if walking & walk_read[b] then
      e := entry_at(b, walk_row[b]);
      if (ready[e] | (c3_valid & c3_take & c3_entry = e)) & slot_valid & bank[e].page = 0 then revoked[e] := true; end;
      walk_read[b] := false;
      walk_row[b] := walk_row[b] + 1;
      walk_updated := true;
    end;
  end;

  -- bubble freed by an earlier hold goes to its requester
  if bubble2_valid then
    r := bubble2_for;
    if owner[r % BANKS] = 1 then error "a held cycle still carried a consume read"; end;
    if r < BANKS then
      if walking & walk_row[r] < ROWS & !walk_read[r] then owner[r] := 2; end;
    else
      if wb_n[r - BANKS] > 0 then owner[r - BANKS] := 3; end;
    end;
    hold_pending[r] := false;
  end;

  -- walker beats the write buffer on a free bank
  for b: bank_t do
    if owner[b] = 0 & walking & walk_row[b] < ROWS & !walk_read[b] then owner[b] := 2; end;
    if owner[b] = 0 & wb_n[b] > 0 then owner[b] := 3; end;
  end;

  -- wait counters
  for b: bank_t do
    if walking & walk_row[b] < ROWS & !walk_read[b] & owner[b] != 2 then
      if wait_count[b] < WAIT then wait_count[b] := wait_count[b] + 1; end;
    else
      wait_count[b] := 0;
    end;
    if wb_n[b] > 0 & owner[b] != 3 then
      if wait_count[BANKS + b] < WAIT then wait_count[BANKS + b] := wait_count[BANKS + b] + 1; end;
    else
      wait_count[BANKS + b] := 0;
    end;
  end;

  -- walker reads and bank writes sampled at the end of this cycle
  for b: bank_t do
    if owner[b] = 2 then walk_read[b] := true; end;
    if owner[b] = 3 then
      e := wb[b][0].entry;
      if ready[e] then error "write over an entry not yet consumed"; end;
      bank[e] := wb[b][0].data;
      ready[e] := true;
      revoked[e] := false;
      for j: 0..WBUF-1 do
        if j + 1 < wb_n[b] then wb[b][j] := wb[b][j + 1]; end;
      end;
      wb_n[b] := wb_n[b] - 1;
      undefine wb[b][wb_n[b]];
      written[b] := true;
      if slot_valid & snap[b] > 0 then snap[b] := snap[b] - 1; end;
    end;
  end;

  -- hold: one requester that has waited WAIT cycles, the walker and the
  -- write buffer taking turns
  new_hold := false;
  undefine new_hold_for;
  for rr: requester_t do
    if !new_hold & wait_count[rr] = WAIT & !hold_pending[rr] &
       ((rr >= BANKS) = prefer_buffer |
        !(exists q: requester_t do (q >= BANKS) = prefer_buffer & wait_count[q] = WAIT & !hold_pending[q] end)) then
      new_hold := true;
      new_hold_for := rr;
    end;
  end;
  if new_hold then
    hold_pending[new_hold_for] := true;
    wait_count[new_hold_for] := 0;
    prefer_buffer := new_hold_for < BANKS;
  end;

  bubble2_valid := bubble1_valid;
  if bubble1_valid then bubble2_for := bubble1_for; else undefine bubble2_for; end;
  bubble1_valid := hold;
  if hold then bubble1_for := hold_for; else undefine bubble1_for; end;

  -- cycle 2: slice input register, from the spine flop
  in_valid := spine_valid;
  if spine_valid then in_chan := spine_chan; else undefine in_chan; end;

  -- cycle 1: the spine issues nothing while hold is high
  if request > 0 & !hold then
    spine_valid := true;
    spine_chan := request - 1;
  else
    spine_valid := false;
    undefine spine_chan;
  end;
  hold := new_hold;
  if new_hold then hold_for := new_hold_for; else undefine hold_for; end;

  -- walk finish and retire
  if slot_valid then
    if slot_age < LIMIT then slot_age := slot_age + 1; end;
    if walking & (forall b: bank_t do walk_row[b] = ROWS & !walk_read[b] end) & !walk_updated then
      if retire_count + 1 >= RETIRE_DELAY then
        if inv_done then error "inv_done still in flight"; end;
        slot_valid := false;
        walking := false;
        undefine snap; undefine walk_row; undefine walk_read;
        undefine retire_count; undefine slot_age;
        inv_done := true;
      else
        retire_count := retire_count + 1;
      end;
    end;
  end;
  if slot_valid & !walking & (forall b: bank_t do snap[b] = 0 end) then
    walking := true;
    for b: bank_t do walk_row[b] := 0; walk_read[b] := false; end;
    retire_count := 0;
  end;

  -- fill input register into the write buffer
  if fill_valid then
    if wb_n[bank_of(fill_entry)] = WBUF then error "entry into a full write buffer"; end;
    wb[bank_of(fill_entry)][wb_n[bank_of(fill_entry)]].entry := fill_entry;
    wb[bank_of(fill_entry)][wb_n[bank_of(fill_entry)]].data := fill_data;
    wb_n[bank_of(fill_entry)] := wb_n[bank_of(fill_entry)] + 1;
  end;

  -- fill pins: a broadcast loads the slot at once, an entry is registered
  if fill = 2 * RING_DEPTH + 1 then
    if slot_valid then error "broadcast into a valid slot"; end;
    broadcast_seen := true;
    slot_valid := true;
    slot_age := 0;
    walking := false;
    for b: bank_t do
      -- the snapshot was taken before this cycle's pushes and writes
      snap[b] := wb_n[b];
      if fill_valid & bank_of(fill_entry) = b then
        snap[b] := snap[b] - 1;
        if SNAPSHOT_INPUT then snap[b] := snap[b] + 1; end;
      end;
    end;
    undefine walk_row; undefine walk_read; undefine retire_count;
  end;
  if fill >= 1 & fill <= 2 * RING_DEPTH then
    fill_e := (fill - 1) / 2;
    fill_p := (fill - 1) % 2;
    fill_valid := true;
    fill_entry := fill_e;
    fill_data.page := fill_p;
    fill_data.stale := fill_p = 0 & !broadcast_seen;
    fill_data.index := index_for(fill_e);
  else
    fill_valid := false;
    undefine fill_entry;
    undefine fill_data;
  end;
end;
end;

invariant "slot retires within the bound"
  slot_valid -> slot_age < LIMIT;

