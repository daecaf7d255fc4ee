-- Guadiana-IOC pipeline, one rule per clock edge

const
  ADDRS: 2;
  WAYS: 2;
  PAGES: 2;
  XLAT: 2;
  ENTRIES: 2;
  QUEUE: 4;
  REQUESTS: 2;
  SNOOPS: 1;
  SHOOTDOWNS: 1;
  -- 1: a store through another translation hands a dirty line over by a
  -- write-back; 0: it moves the line's pointer (the rule before the hand-over)
  HAND_OVER: 1;

type
  addr_t: scalarset(ADDRS);
  way_t: 0..WAYS-1;
  page_t: scalarset(PAGES);
  xlat_t: 0..XLAT-1;
  xlat_or_none_t: 0..XLAT;
  entry_t: 0..ENTRIES-1;
  bit_t: 0..1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  count_t: 0..WAYS;

  tag_t: record
    addr: addr_t;
    pending: boolean;
    dirty: boolean;
    pointer: xlat_t;
  end;

  request_t: record
    is_store: boolean;
    addr: addr_t;
    page: page_t;
    value: bit_t;
    full: boolean;
    touches_bit: boolean;
    corrections: 0..2;
    stale: boolean;
  end;

  op_kind_t: enum { NO_OP, DEVICE, FILL, SNOOP, CORRECT, WALK, HAND_OVER_READ };

  -- decided at P2
  action_t: enum { UNDECIDED, LOAD_HIT, STORE_HIT, LOAD_MISS, STORE_MISS, FILL_WRITE, SNOOP_DIRTY, SNOOP_DONE, CORRECT_WRITE,
                   RETRANSLATE, WALK_DONE, LINE_READ };

  op_t: record
    kind: op_kind_t;
    request: request_t;
    entry: entry_t;
    way: way_t;
    lookup: xlat_or_none_t;
    action: action_t;
    tag_write: boolean;
    new_tag: tag_t;
    group_p3: boolean;
    group_p4: boolean;
    victim_read: boolean;
    expect: bit_t;
    taken: xlat_or_none_t;
  end;

  entry_kind_t: enum { FREE, MISS, WRITEBACK, SNOOP_ENTRY };

  tracker_t: record
    kind: entry_kind_t;
    addr: addr_t;
    load_waits: boolean;
    expect: bit_t;
    mask_any: boolean;
    mask_bit: boolean;
    fill_ready: boolean;
    fill_data: bit_t;
    buffered: boolean;
    data: bit_t;
    host_value: bit_t;
    in_pipe: boolean;
    corrections: 0..2;
    sd_wait: boolean;
    holds_page: array [page_t] of boolean;
  end;

  sd_state_t: enum { SD_IDLE, SD_QUIESCE, SD_WALK, SD_ACKS, SD_DONE };

  xlat_entry_t: record
    valid: boolean;
    page: page_t;
    count: count_t;
  end;

var
  -- stored state
  tag: array [way_t] of tag_t;
  data: array [way_t] of bit_t;
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  lru: way_t;
  xlat: array [xlat_t] of xlat_entry_t;
  tracker: array [entry_t] of tracker_t;
  wb_buffer_busy: boolean;
  stuck: 0..WAYS;
  corrected_valid: boolean;
  corrected_way: way_t;
  corrected_word: tag_t;
  correction_request: 0..WAYS;

  -- request queue; the first `issued` entries are in P1 or P2
  queue: array [queue_index_t] of request_t;
  queue_count: queue_count_t;
  issued: queue_count_t;
  offer: request_t;
  offer_valid: boolean;
  hold_slot: boolean;

  p1: op_t;
  p2: op_t;
  p3: op_t;
  p4: op_t;

  -- host and ghost state
  memory: array [addr_t] of bit_t;
  latest: array [addr_t] of bit_t;
  line_page: array [way_t] of page_t;
  snoop_out: boolean;
  requests_left: 0..REQUESTS;
  snoops_left: 0..SNOOPS;

  -- shootdown of one page, and which pages' stores a line holds unwritten
  sd_state: sd_state_t;
  sd_page: page_t;
  sd_entry: xlat_or_none_t;
  walk_request: boolean;
  shootdowns_left: 0..SHOOTDOWNS;
  line_holds_page: array [way_t] of array [page_t] of boolean;

-- functions

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := NO_OP;
end;

function line_dirty(w: way_t): boolean;
begin
  return dirty[w] | tag[w].dirty;
end;

-- P2 takes the corrected word while the register matches
function tag_seen(w: way_t): tag_t;
begin
  if corrected_valid & corrected_way = w then
    return corrected_word;
  end;
  return tag[w];
end;

function seen_addr(w: way_t): addr_t;
var t: tag_t;
begin
  t := tag_seen(w);
  return t.addr;
end;

function seen_pending(w: way_t): boolean;
var t: tag_t;
begin
  t := tag_seen(w);
  return t.pending;
end;

function seen_pointer(w: way_t): xlat_t;
var t: tag_t;
begin
  t := tag_seen(w);
  return t.pointer;
end;

function find_way(a: addr_t): 0..WAYS;
begin
  for w: way_t do
    if valid[w] then
      if seen_addr(w) = a then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].kind = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_entry(skip: 0..ENTRIES): 0..ENTRIES;
begin
  for e: entry_t do
    if tracker[e].kind = FREE & e != skip then
      return e;
    end;
  end;
  return ENTRIES;
end;

function writeback_for(a: addr_t): boolean;
begin
  return exists e: entry_t do tracker[e].kind = WRITEBACK & tracker[e].addr = a end;
end;

function snoop_for(a: addr_t): boolean;
begin
  return exists e: entry_t do tracker[e].kind = SNOOP_ENTRY & tracker[e].addr = a end;
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].kind := FREE;
end;

-- the range holds from acceptance through the acknowledge
function range_active(): boolean;
begin
  return sd_state = SD_QUIESCE | sd_state = SD_WALK | sd_state = SD_ACKS;
end;

function range_entry(): xlat_or_none_t;
begin
  if range_active() then
    for x: xlat_t do
      if xlat[x].valid & xlat[x].page = sd_page then
        return x;
      end;
    end;
  end;
  return XLAT;
end;

-- the walk waits while a pending line points into the range
function target_miss(): boolean;
var x: xlat_or_none_t;
begin
  x := range_entry();
  if x = XLAT then
    return false;
  end;
  for w: way_t do
    if valid[w] then
      if p3.kind != NO_OP & p3.tag_write & p3.way = w then
        if p3.new_tag.pending & p3.new_tag.pointer = x then
          return true;
        end;
      elsif tag[w].pending & tag[w].pointer = x then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_line_pages(w: way_t);
begin
  for p: page_t do
    line_holds_page[w][p] := false;
  end;
end;

-- A write-back takes the line's stored bytes with it. The acknowledge waits
-- for every write-back taken from acceptance until the walk ends.
procedure new_writeback(e: entry_t; a: addr_t; w: way_t);
begin
  tracker[e].kind := WRITEBACK;
  tracker[e].addr := a;
  tracker[e].buffered := true;
  tracker[e].sd_wait := sd_state = SD_QUIESCE | sd_state = SD_WALK;
  for p: page_t do
    tracker[e].holds_page[p] := line_holds_page[w][p];
  end;
  clear_line_pages(w);
  wb_buffer_busy := true;
end;

procedure uncount(w: way_t);
begin
  assert xlat[seen_pointer(w)].count > 0 "live-line counter underflow";
  xlat[seen_pointer(w)].count := xlat[seen_pointer(w)].count - 1;
end;

function lookup(p: page_t): xlat_or_none_t;
begin
  for x: xlat_t do
    if xlat[x].valid & xlat[x].page = p then
      return x;
    end;
  end;
  return XLAT;
end;

-- a line counts as live for an entry when a valid way or a P3 tag write names it
function entry_live(x: xlat_t): boolean;
begin
  for w: way_t do
    if valid[w] then
      if p3.kind != NO_OP & p3.tag_write & p3.way = w then
        if p3.new_tag.pointer = x then
          return true;
        end;
      elsif tag[w].pointer = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function device_op_to(a: addr_t): boolean;
begin
  return (p1.kind = DEVICE & p1.request.addr = a)
       | (p2.kind = DEVICE & p2.request.addr = a)
       | (p3.kind = DEVICE & p3.request.addr = a);
end;

-- a cancelled op goes back to its source
procedure cancel_op(var o: op_t);
begin
  if o.kind = DEVICE then
    issued := issued - 1;
  end;
  if o.kind = FILL | o.kind = SNOOP then
    tracker[o.entry].in_pipe := false;
  end;
  if o.kind = CORRECT then
    correction_request := o.way;
  end;
  if o.kind = WALK then
    walk_request := true;
  end;
  clear_op(o);
end;

-- environment

ruleset a: addr_t; p: page_t; is_store: boolean; v: bit_t; full: boolean; touches: boolean do
  rule "device offers a request"
    !offer_valid & requests_left > 0
    & (is_store | (v = 0 & !full & !touches))
    & (!is_store | touches)
  ==>
  begin
    offer_valid := true;
    requests_left := requests_left - 1;
    undefine offer;
    offer.is_store := is_store;
    offer.addr := a;
    offer.page := p;
    offer.corrections := 0;
    offer.stale := false;
    if is_store then
      offer.value := v;
      offer.full := full;
      offer.touches_bit := touches;
    end;
  end;
end;

ruleset e: entry_t do
  rule "host answers READ_LINE"
    tracker[e].kind = MISS & !tracker[e].fill_ready
  ==>
  begin
    tracker[e].fill_ready := true;
    tracker[e].fill_data := memory[tracker[e].addr];
  end;

  -- the line is sent once its data has been read into the buffer
  rule "host takes WRITE_LINE"
    tracker[e].kind = WRITEBACK & tracker[e].buffered & !isundefined(tracker[e].data)
  ==>
  begin
    memory[tracker[e].addr] := tracker[e].data;
    tracker[e].buffered := false;
    undefine tracker[e].data;
    for p: page_t do
      tracker[e].holds_page[p] := false;
    end;
    wb_buffer_busy := false;
  end;

  rule "host returns WRITE_ACK"
    tracker[e].kind = WRITEBACK & !tracker[e].buffered
  ==>
  begin
    free_entry(e);
  end;
end;

ruleset a: addr_t; v: bit_t do
  rule "host writes a line and snoops"
    !snoop_out & snoops_left > 0 & free_entries() > 0
  ==>
  var e: entry_t;
  begin
    e := first_free_entry(ENTRIES);
    tracker[e].kind := SNOOP_ENTRY;
    tracker[e].addr := a;
    tracker[e].host_value := v;
    tracker[e].in_pipe := false;
    tracker[e].corrections := 0;
    snoop_out := true;
    snoops_left := snoops_left - 1;
  end;
end;

ruleset w: way_t do
  rule "a tag bit sticks"
    stuck = WAYS
  ==>
  begin
    stuck := w;
  end;
end;

-- clock edge

procedure do_p4();
begin
  if p4.kind = NO_OP then
    return;
  end;
  switch p4.action
  case STORE_HIT, STORE_MISS:
    if p4.group_p4 & p4.request.touches_bit then
      data[p4.way] := p4.request.value;
    end;
  case FILL_WRITE:
    if p4.group_p4 & !tracker[p4.entry].mask_bit then
      data[p4.way] := tracker[p4.entry].fill_data;
    end;
    free_entry(p4.entry);
  case SNOOP_DIRTY:
    -- SNOOP_WRITE, then the host's own write
    memory[tracker[p4.entry].addr] := tracker[p4.entry].host_value;
    free_entry(p4.entry);
    snoop_out := false;
  else
  end;
end;

procedure do_p3();
begin
  if p3.kind = NO_OP then
    return;
  end;

  -- A tag write to the corrected way also loads the register, which would
  -- otherwise go on serving the old word to P2.
  if p3.tag_write then
    tag[p3.way] := p3.new_tag;
    if corrected_valid & corrected_way = p3.way then
      corrected_word := p3.new_tag;
    end;
  end;

  switch p3.action
  case LOAD_HIT:
    assert data[p3.way] = p3.expect "load hit returns stale data";
  case STORE_HIT, STORE_MISS:
    if p3.victim_read then
      tracker[p3.entry].data := data[p3.way];
    elsif !p3.group_p4 & p3.request.touches_bit then
      data[p3.way] := p3.request.value;
    end;
  case LOAD_MISS:
    if p3.victim_read then
      tracker[p3.entry].data := data[p3.way];
    end;
  case FILL_WRITE:
    if !p3.group_p4 then
      data[p3.way] := tracker[p3.entry].fill_data;
    end;
    if tracker[p3.entry].load_waits then
      assert tracker[p3.entry].fill_data = tracker[p3.entry].expect "missed load answered with stale data";
    end;
    if !p3.group_p4 then
      free_entry(p3.entry);
    end;
  case LINE_READ:
    tracker[p3.entry].data := data[p3.way];
  case CORRECT_WRITE:
    corrected_valid := true;
    corrected_way := p3.way;
    corrected_word := p3.new_tag;
  else
  end;
end;

-- table lookup at P1, shared with the entry taken by the op ahead, or a new entry
procedure resolve_entry(var o: op_t; var x: xlat_or_none_t; var cancel_self: boolean);
begin
  x := o.lookup;
  if x = XLAT then
    if p3.kind = DEVICE & p3.taken < XLAT then
      if xlat[p3.taken].page = o.request.page then
        x := p3.taken;
      end;
    end;
  end;
  if x = XLAT then
    for y: xlat_t do
      if x = XLAT & (!xlat[y].valid | xlat[y].count = 0) & y != range_entry() then
        x := y;
      end;
    end;
    if x = XLAT then
      -- the table is full; the reallocation drain is outside this model
      cancel_self := true;
      return;
    end;
    assert !entry_live(x) "live translation entry taken";
    xlat[x].valid := true;
    xlat[x].page := o.request.page;
    xlat[x].count := 0;
    o.taken := x;
  end;
end;

-- the entry the op would use without taking a new one
function known_entry(o: op_t): xlat_or_none_t;
var x: xlat_or_none_t;
begin
  x := o.lookup;
  if x = XLAT then
    if p3.kind = DEVICE & p3.taken < XLAT then
      if xlat[p3.taken].page = o.request.page then
        x := p3.taken;
      end;
    end;
  end;
  return x;
end;

procedure decide_device(var o: op_t; var cancel_self: boolean; var cancel_p1: boolean);
var w: 0..WAYS; v: way_t; needs_fill: boolean; victim_dirty: boolean; miss_entry: 0..ENTRIES; wb_entry: 0..ENTRIES; x: xlat_or_none_t;
begin
  -- range hold, then the RETRANSLATE answer after the acknowledge
  if range_active() & o.request.page = sd_page then
    cancel_self := true;
    return;
  end;
  if o.request.stale then
    o.action := RETRANSLATE;
    return;
  end;

  w := find_way(o.request.addr);

  -- hits and merges
  if w < WAYS then
    if seen_pending(w) & !o.request.is_store then
      cancel_self := true;
      return;
    end;
    o.way := w;
    if !o.request.is_store then
      lru := (w + 1) % WAYS;
      o.action := LOAD_HIT;
      o.group_p3 := true;
      o.expect := latest[o.request.addr];
      return;
    end;
    -- A store through another translation waits for a pending line's fill,
    -- and hands a dirty line over: write-back, invalidate, and the store
    -- goes back to the queue to miss later.
    if HAND_OVER = 1 & known_entry(o) != seen_pointer(w) then
      if seen_pending(w) then
        cancel_self := true;
        return;
      end;
      if line_dirty(w) then
        wb_entry := first_free_entry(ENTRIES);
        if wb_entry = ENTRIES | wb_buffer_busy then
          cancel_self := true;
          return;
        end;
        new_writeback(wb_entry, o.request.addr, w);
        uncount(w);
        valid[w] := false;
        dirty[w] := false;
        o.kind := HAND_OVER_READ;
        o.action := LINE_READ;
        o.way := w;
        o.entry := wb_entry;
        o.group_p3 := true;
        issued := issued - 1;
        cancel_p1 := p1.kind = DEVICE;
        return;
      end;
    end;

    -- a store through another translation moves a clean line's pointer
    resolve_entry(o, x, cancel_self);
    if cancel_self then
      return;
    end;
    if x != seen_pointer(w) then
      uncount(w);
      xlat[x].count := xlat[x].count + 1;
      line_page[w] := o.request.page;
      o.tag_write := true;
      o.new_tag := tag_seen(w);
      o.new_tag.pointer := x;
    end;
    if o.request.full then
      clear_line_pages(w);
    end;
    line_holds_page[w][o.request.page] := true;
    lru := (w + 1) % WAYS;
    o.action := STORE_HIT;
    o.group_p3 := true;
    o.group_p4 := !o.request.full;
    if o.request.touches_bit then
      latest[o.request.addr] := o.request.value;
    end;
    if seen_pending(w) then
      for e: entry_t do
        if tracker[e].kind = MISS then
          if tracker[e].addr = o.request.addr then
            tracker[e].mask_any := true;
            tracker[e].mask_bit := tracker[e].mask_bit | o.request.touches_bit;
          end;
        end;
      end;
    else
      dirty[w] := true;
    end;
    return;
  end;

  -- A miss also waits for a snoop to its line, because the snoop's
  -- SNOOP_WRITE must reach the host ahead of the READ_LINE.
  if writeback_for(o.request.addr) | snoop_for(o.request.addr) then
    cancel_self := true;
    return;
  end;
  v := lru;
  for u: way_t do
    if !valid[u] then
      v := u;
    end;
  end;
  if valid[v] & seen_pending(v) then
    v := (v + 1) % WAYS;
  end;
  if valid[v] & seen_pending(v) then
    cancel_self := true;
    return;
  end;
  needs_fill := !(o.request.is_store & o.request.full);
  victim_dirty := valid[v] & line_dirty(v);
  miss_entry := ENTRIES;
  wb_entry := ENTRIES;
  if needs_fill then
    miss_entry := first_free_entry(ENTRIES);
  end;
  if victim_dirty then
    wb_entry := first_free_entry(miss_entry);
  end;
  if (needs_fill & miss_entry = ENTRIES)
     | (victim_dirty & (wb_entry = ENTRIES | wb_buffer_busy)) then
    cancel_self := true;
    return;
  end;

  resolve_entry(o, x, cancel_self);
  if cancel_self then
    return;
  end;

  -- allocation
  o.way := v;
  if valid[v] then
    uncount(v);
  end;
  xlat[x].count := xlat[x].count + 1;
  line_page[v] := o.request.page;
  valid[v] := true;
  dirty[v] := o.request.is_store;
  lru := (v + 1) % WAYS;
  o.tag_write := true;
  o.new_tag.addr := o.request.addr;
  o.new_tag.pending := needs_fill;
  o.new_tag.dirty := false;
  o.new_tag.pointer := x;

  if victim_dirty then
    new_writeback(wb_entry, seen_addr(v), v);
    o.victim_read := true;
    o.entry := wb_entry;
  end;
  if needs_fill then
    tracker[miss_entry].kind := MISS;
    tracker[miss_entry].addr := o.request.addr;
    tracker[miss_entry].fill_ready := false;
    tracker[miss_entry].in_pipe := false;
    tracker[miss_entry].corrections := 0;
    tracker[miss_entry].load_waits := !o.request.is_store;
    tracker[miss_entry].mask_any := o.request.is_store;
    tracker[miss_entry].mask_bit := o.request.is_store & o.request.touches_bit;
    if !o.request.is_store then
      tracker[miss_entry].expect := latest[o.request.addr];
    end;
  end;

  clear_line_pages(v);
  if o.request.is_store then
    line_holds_page[v][o.request.page] := true;
    o.action := STORE_MISS;
    if o.request.touches_bit then
      latest[o.request.addr] := o.request.value;
    end;
    o.group_p3 := true;
    o.group_p4 := victim_dirty;
    cancel_p1 := victim_dirty;
  else
    o.action := LOAD_MISS;
    o.group_p3 := victim_dirty;
  end;
end;

procedure decide_fill(var o: op_t);
var w: 0..WAYS;
begin
  w := find_way(tracker[o.entry].addr);
  assert w < WAYS & seen_pending(w) "fill without its pending way";
  o.way := w;
  o.action := FILL_WRITE;
  o.tag_write := true;
  o.new_tag := tag_seen(w);
  o.new_tag.pending := false;
  o.new_tag.dirty := tracker[o.entry].mask_any;
  o.group_p3 := true;
  o.group_p4 := tracker[o.entry].mask_any;
end;

procedure decide_snoop(var o: op_t; var cancel_self: boolean);
var w: 0..WAYS; a: addr_t;
begin
  a := tracker[o.entry].addr;
  w := find_way(a);
  if w < WAYS then
    if seen_pending(w) then
      cancel_self := true;
      return;
    end;
  end;
  for e: entry_t do
    if tracker[e].kind = WRITEBACK & tracker[e].addr = a & !tracker[e].buffered then
      cancel_self := true;
      return;
    end;
  end;
  latest[a] := tracker[o.entry].host_value;

  -- buffered write-back becomes the SNOOP_WRITE
  for e: entry_t do
    if tracker[e].kind = WRITEBACK & tracker[e].addr = a then
      free_entry(e);
      wb_buffer_busy := false;
    end;
  end;

  if w < WAYS then
    uncount(w);
    valid[w] := false;
    clear_line_pages(w);
    if line_dirty(w) then
      o.action := SNOOP_DIRTY;
      o.way := w;
      o.group_p3 := true;
      dirty[w] := false;
      return;
    end;
    dirty[w] := false;
  end;
  o.action := SNOOP_DONE;
  memory[a] := tracker[o.entry].host_value;
  free_entry(o.entry);
  snoop_out := false;
end;

-- The walk decides at P2 like the other ops. Clean lines of the range are
-- invalidated, one dirty line is written back, and the walk is issued again
-- while another remains or no write-back resource is free.
procedure decide_walk(var o: op_t; var cancel_self: boolean);
var found: 0..WAYS; more: boolean; e: 0..ENTRIES;
begin
  found := WAYS;
  more := false;
  if sd_entry < XLAT then
    for w: way_t do
      if valid[w] then
        if seen_pointer(w) = sd_entry then
          assert !seen_pending(w) "walk finds a pending line of its range";
          if line_dirty(w) then
            if found = WAYS then
              found := w;
            else
              more := true;
            end;
          end;
        end;
      end;
    end;
  end;
  if found < WAYS then
    e := first_free_entry(ENTRIES);
    if e = ENTRIES | wb_buffer_busy then
      cancel_self := true;
      return;
    end;
  end;
  if sd_entry < XLAT then
    for w: way_t do
      if valid[w] then
        if seen_pointer(w) = sd_entry & !line_dirty(w) then
          valid[w] := false;
          clear_line_pages(w);
        end;
      end;
    end;
  end;
  if found < WAYS then
    new_writeback(e, seen_addr(found), found);
    valid[found] := false;
    dirty[found] := false;
    o.action := LINE_READ;
    o.way := found;
    o.entry := e;
    o.group_p3 := true;
  else
    o.action := WALK_DONE;
  end;
  if more then
    walk_request := true;
  else
    sd_state := SD_ACKS;
  end;
end;

-- a single-bit error on a valid way cancels the op and asks for a correction
function tag_error(): 0..WAYS;
begin
  if stuck < WAYS then
    if valid[stuck] & !(corrected_valid & corrected_way = stuck) then
      return stuck;
    end;
  end;
  return WAYS;
end;

procedure count_correction(var o: op_t);
begin
  if o.kind = DEVICE then
    queue[0].corrections := queue[0].corrections + 1;
    assert queue[0].corrections <= 1 "device op needs a second correction";
  elsif o.kind = WALK then
    -- the walk is issued again and reads the corrected word
  else
    tracker[o.entry].corrections := tracker[o.entry].corrections + 1;
    assert tracker[o.entry].corrections <= 1 "host-side op needs a second correction";
  end;
end;

procedure do_p2(var cancel_p1: boolean; p3_tag_write: boolean);
var cancel_self: boolean; e: 0..WAYS;
begin
  cancel_self := false;
  if p2.kind = NO_OP then
    return;
  end;

  -- one set, so every P3 tag write cancels P2
  if p3_tag_write then
    cancel_self := true;
  end;

  if !cancel_self & p2.kind != CORRECT then
    e := tag_error();
    if e < WAYS then
      count_correction(p2);
      correction_request := e;
      cancel_self := true;
    end;
  end;

  if !cancel_self then
    switch p2.kind
    case DEVICE:
      decide_device(p2, cancel_self, cancel_p1);
    case FILL:
      decide_fill(p2);
    case SNOOP:
      decide_snoop(p2, cancel_self);
    case WALK:
      decide_walk(p2, cancel_self);
    case CORRECT:
      p2.action := CORRECT_WRITE;
      p2.tag_write := true;
      p2.new_tag := tag[p2.way];
    end;
  end;

  if cancel_self then
    if p2.kind = DEVICE & p1.kind = DEVICE then
      cancel_p1 := true;
    end;
    cancel_op(p2);
  end;
end;

-- Device requests stop for the quiesce (unless a miss of the range is still
-- outstanding) and the walk. A request of the range holds those behind it.
function device_blocked(): boolean;
begin
  if (sd_state = SD_QUIESCE & !target_miss()) | sd_state = SD_WALK then
    return true;
  end;
  return range_active() & queue[issued].page = sd_page;
end;

procedure issue(var next: op_t);
begin
  clear_op(next);
  if hold_slot then
    hold_slot := false;
    return;
  end;

  -- A correction goes ahead of fills and snoops, because the op it cancelled
  -- would otherwise be issued again first and meet the same error.
  if correction_request < WAYS then
    next.kind := CORRECT;
    next.way := correction_request;
    correction_request := WAYS;
  end;

  -- fill, snoop, then the queue
  for e: entry_t do
    if next.kind = NO_OP & tracker[e].kind = MISS & tracker[e].fill_ready & !tracker[e].in_pipe
       & !device_op_to(tracker[e].addr) then
      next.kind := FILL;
      next.entry := e;
      tracker[e].in_pipe := true;
      hold_slot := tracker[e].mask_any;
    end;
  end;
  for e: entry_t do
    if next.kind = NO_OP & tracker[e].kind = SNOOP_ENTRY & !tracker[e].in_pipe then
      next.kind := SNOOP;
      next.entry := e;
      tracker[e].in_pipe := true;
    end;
  end;
  if next.kind = NO_OP & walk_request & sd_state = SD_WALK then
    next.kind := WALK;
    walk_request := false;
  end;
  if next.kind = NO_OP & issued < queue_count then
    if !device_blocked() then
      next.kind := DEVICE;
      next.request := queue[issued];
      issued := issued + 1;
      hold_slot := next.request.is_store & !next.request.full;
    end;
  end;

  if next.kind != NO_OP then
    next.action := UNDECIDED;
    next.tag_write := false;
    next.group_p3 := false;
    next.group_p4 := false;
    next.victim_read := false;
    next.taken := XLAT;
    next.lookup := XLAT;
  end;
end;

rule "clock edge"
  true
==>
var cancel_p1: boolean; p3_tag_write: boolean; accept: boolean; group_users: 0..2;
begin
  -- resource checks for this cycle
  group_users := 0;
  if p3.kind != NO_OP & p3.group_p3 then
    group_users := group_users + 1;
  end;
  if p4.kind != NO_OP & p4.group_p4 then
    group_users := group_users + 1;
  end;
  assert group_users <= 1 "data group accessed twice in one cycle";
  p3_tag_write := p3.kind != NO_OP & p3.tag_write;

  -- P4, P3, then P2 decisions
  do_p4();
  do_p3();
  cancel_p1 := p3_tag_write;
  do_p2(cancel_p1, p3_tag_write);

  -- P1 reads the tag banks unless a tag write holds them
  if p1.kind != NO_OP then
    if cancel_p1 then
      cancel_op(p1);
    else
      assert !p3_tag_write "tag banks used twice in one cycle";
      if p1.kind = DEVICE then
        p1.lookup := lookup(p1.request.page);
      end;
    end;
  end;

  -- queue entries leave when their op reaches P3
  if p2.kind = DEVICE then
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    issued := issued - 1;
  end;

  -- request acceptance; a registered ready means room before this edge
  accept := offer_valid & queue_count < QUEUE;
  if accept then
    if range_active() & offer.page = sd_page then
      offer.stale := true;
    end;
    queue[queue_count] := offer;
    queue_count := queue_count + 1;
    undefine offer;
    offer_valid := false;
  end;

  -- advance
  p4 := p3;
  p3 := p2;
  p2 := p1;
  issue(p1);

  -- walk start, with the match entry formed now
  if sd_state = SD_QUIESCE & !target_miss()
     & p1.kind != DEVICE & p2.kind != DEVICE & p3.kind != DEVICE & p4.kind != DEVICE then
    sd_state := SD_WALK;
    sd_entry := range_entry();
    walk_request := true;
  end;

  -- acknowledge once every write-back it waits for is acknowledged
  if sd_state = SD_ACKS & !(exists e: entry_t do tracker[e].kind = WRITEBACK & tracker[e].sd_wait end) then
    for w: way_t do
      assert !(valid[w] & line_holds_page[w][sd_page]) "store of a shot-down page left only in the cache";
    end;
    for e: entry_t do
      if tracker[e].kind = WRITEBACK & tracker[e].buffered then
        assert !tracker[e].holds_page[sd_page] "store of a shot-down page left only in a write-back buffer";
      end;
    end;
    if sd_entry < XLAT then
      xlat[sd_entry].valid := false;
      undefine xlat[sd_entry].page;
      xlat[sd_entry].count := 0;
    end;
    sd_state := SD_DONE;
    undefine sd_page;
    undefine sd_entry;
  end;
end;

ruleset p: page_t do
  rule "shootdown accepted"
    sd_state = SD_IDLE & shootdowns_left > 0
  ==>
  begin
    sd_state := SD_QUIESCE;
    sd_page := p;
    shootdowns_left := shootdowns_left - 1;
    for e: entry_t do
      if tracker[e].kind = WRITEBACK then
        tracker[e].sd_wait := true;
      end;
    end;
    for i: queue_index_t do
      if i < queue_count then
        if queue[i].page = p then
          queue[i].stale := true;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for w: way_t do
    undefine tag[w];
    undefine data[w];
    valid[w] := false;
    dirty[w] := false;
    undefine line_page[w];
  end;
  lru := 0;
  for x: xlat_t do
    xlat[x].valid := false;
    undefine xlat[x].page;
    xlat[x].count := 0;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  wb_buffer_busy := false;
  stuck := WAYS;
  corrected_valid := false;
  undefine corrected_way;
  undefine corrected_word;
  correction_request := WAYS;
  undefine queue;
  queue_count := 0;
  issued := 0;
  undefine offer;
  offer_valid := false;
  hold_slot := false;
  clear_op(p1);
  clear_op(p2);
  clear_op(p3);
  clear_op(p4);
  for a: addr_t do
    memory[a] := 0;
    latest[a] := 0;
  end;
  snoop_out := false;
  requests_left := REQUESTS;
  snoops_left := SNOOPS;
  sd_state := SD_IDLE;
  undefine sd_page;
  undefine sd_entry;
  walk_request := false;
  shootdowns_left := SHOOTDOWNS;
  for w: way_t do
    clear_line_pages(w);
  end;
end;

-- properties

-- a way whose tag or data is still being written
function busy(w: way_t): boolean;
begin
  return (p3.kind != NO_OP & (p3.tag_write | p3.group_p3) & p3.way = w)
       | (p4.kind != NO_OP & (p4.tag_write | p4.group_p4) & p4.way = w);
end;

invariant "clean lines hold the latest data"
  forall w: way_t do
    valid[w] & !busy(w) & !tag[w].pending & !line_dirty(w)
    -> data[w] = latest[tag[w].addr] & memory[tag[w].addr] = latest[tag[w].addr]
  end;

invariant "a line's pointer names the page that placed it"
  forall w: way_t do
    valid[w] & !busy(w)
    -> xlat[tag[w].pointer].valid & xlat[tag[w].pointer].page = line_page[w]
  end;

invariant "one translation entry per page"
  forall x: xlat_t do forall y: xlat_t do
    x != y & xlat[x].valid & xlat[y].valid -> xlat[x].page != xlat[y].page
  end end;

liveness "every request answered"
  queue_count = 0 & !offer_valid & p1.kind = NO_OP & p2.kind = NO_OP & p3.kind = NO_OP & p4.kind = NO_OP
  & (forall e: entry_t do tracker[e].kind = FREE end)
  & (sd_state = SD_IDLE | sd_state = SD_DONE);
