-- SIZES AND SWITCHES

const
  REQUESTS : 1;                  -- TL tags of the requester
  TAGS : 2;                      -- port tags
  BANKS : 1;
  MAX_UNITS : 2;                 -- read length, 64-byte units
  POOL_LINES : 2;                -- UIO completion pool
  SPARE_LINES : 1;               -- outside the pool, for strays
  HEADER_CREDITS : 2;            -- per tag bank, also the bank queue depth
  FABRIC_BUFFER : 1;             -- UIO request beats the fabric can take
  MODULUS : 4;                   -- cumulative credit counts
  FABRIC_SLOTS : 2;              -- requests the completer works on at once
  EPOCHS : 4;
  RESETS : 4;                    -- core resets in one run
  RING_SLOTS : 1;                -- credit packets in flight
  STRAYS : 1;
  EPOCH_HOLD : true;             -- no request in an epoch that still has requests outstanding
  CREDIT_QUIET : true;           -- reload only from a packet sent after every old beat was counted
  ONE_COMPLETION_PER_LINE : true;  -- the completer splits only at 128-byte boundaries
  STRAYS_LOOK_LAST : false;      -- stray byte count remaining equals its length

-- TYPES

type
  request_t : 0..REQUESTS-1;
  tag_t : 0..TAGS-1;
  bank_t : 0..BANKS-1;
  units_t : 0..MAX_UNITS;
  addr_t : 0..1;                 -- 64-byte half of the line
  lines_t : 0..POOL_LINES + SPARE_LINES;
  pool_t : 0..POOL_LINES;
  credit_t : 0..HEADER_CREDITS;
  queue_index_t : 0..HEADER_CREDITS-1;
  counter_t : 0..MODULUS-1;
  buffer_index_t : 0..FABRIC_BUFFER-1;
  slot_t : 0..FABRIC_SLOTS-1;
  epoch_t : 0..EPOCHS-1;
  outstanding_t : 0..FABRIC_SLOTS + FABRIC_BUFFER;
  ring_index_t : 0..RING_SLOTS-1;
  ring_count_t : 0..RING_SLOTS;
  resets_t : 0..RESETS;
  kind_t : enum { read, write };
  phase_t : enum { idle, queued, sent };
  credit_mode_t : enum { running, quiet, reload };

  tl_request_t : record
    phase : phase_t;
    kind : kind_t;
    length : units_t;
    addr : addr_t;
    got : units_t;
  end;

  entry_t : record
    in_use : boolean;
    owner : request_t;
    kind : kind_t;
    length : units_t;
    addr : addr_t;
    count : units_t;
    reserved : pool_t;
    used : pool_t;
  end;

  fabric_request_t : record
    valid : boolean;
    counted : boolean;           -- in the fabric's received count
    tag : tag_t;
    epoch : epoch_t;
    kind : kind_t;
    length : units_t;
    addr : addr_t;
    sent : units_t;
    owner : request_t;           -- ghost
    life : resets_t;             -- ghost, core resets before it was sent
  end;

  header_t : record
    tag : tag_t;
    len : units_t;
    data : boolean;
    failed : boolean;
    stray : boolean;             -- ghost
    owner : request_t;           -- ghost
    life : resets_t;             -- ghost
  end;

  packet_t : record
    limit : counter_t;
    received : counter_t;
    stale : boolean;             -- ghost, older than the count of a beat
  end;

-- STATE

var
  tl : array [request_t] of tl_request_t;

  -- partition
  uio_queue_valid : boolean;
  uio_queue : request_t;
  tag_table : array [tag_t] of entry_t;
  pool : pool_t;
  bank_queue : array [bank_t] of array [queue_index_t] of header_t;
  bank_count : array [bank_t] of credit_t;
  credit_mode : credit_mode_t;
  sent_count : counter_t;
  limit_seen : counter_t;

  -- top
  in_reset : boolean;
  epoch : epoch_t;
  hold : boolean;
  outstanding : array [epoch_t] of outstanding_t;
  free_lines : lines_t;
  header_credits : array [bank_t] of credit_t;
  tx_valid : boolean;
  tx : fabric_request_t;

  -- fabric and ring
  buffer : array [buffer_index_t] of fabric_request_t;
  completer : array [slot_t] of fabric_request_t;
  fabric_limit : counter_t;
  fabric_received : counter_t;
  ring : array [ring_index_t] of packet_t;
  ring_count : ring_count_t;

  resets_done : resets_t;
  strays_left : 0..STRAYS;

-- HELPERS

function bank_of(t : tag_t) : bank_t;
begin
  return t % BANKS;
end;

function lines_needed(addr : addr_t; length : units_t) : pool_t;
begin
  return (addr + length - 1) / 2 + 1;
end;

function credits_available() : boolean;
var d : counter_t;
begin
  d := (limit_seen + MODULUS - sent_count) % MODULUS;
  return d > 0 & d < MODULUS / 2;
end;

function header_inside(t : tag_t) : boolean;
begin
  for i : queue_index_t do
    if i < bank_count[bank_of(t)] & bank_queue[bank_of(t)][i].tag = t then return true; endif;
  endfor;
  return false;
end;

function queued_units(t : tag_t) : 0..HEADER_CREDITS * MAX_UNITS;
var n : 0..HEADER_CREDITS * MAX_UNITS;
begin
  n := 0;
  for i : queue_index_t do
    if i < bank_count[bank_of(t)] & bank_queue[bank_of(t)][i].tag = t & !bank_queue[bank_of(t)][i].stray then
      n := n + bank_queue[bank_of(t)][i].len;
    endif;
  endfor;
  return n;
end;

function beat_uncounted() : boolean;
begin
  return exists i : buffer_index_t do buffer[i].valid & !buffer[i].counted endexists;
end;

function stale_packet() : boolean;
begin
  return exists i : ring_index_t do i < ring_count & ring[i].stale endexists;
end;

function data_lines_inside() : lines_t;
var n : lines_t;
begin
  n := 0;
  for b : bank_t do
    for i : queue_index_t do
      if i < bank_count[b] & bank_queue[b][i].data then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function requests_of(e : epoch_t) : outstanding_t;
var n : outstanding_t;
begin
  n := 0;
  for i : buffer_index_t do
    if buffer[i].valid & buffer[i].epoch = e then n := n + 1; endif;
  endfor;
  for s : slot_t do
    if completer[s].valid & completer[s].epoch = e then n := n + 1; endif;
  endfor;
  return n;
end;

function lines_reserved() : 0..TAGS * POOL_LINES;
var n : 0..TAGS * POOL_LINES;
begin
  n := 0;
  for t : tag_t do
    if tag_table[t].in_use then n := n + tag_table[t].reserved - tag_table[t].used; endif;
  endfor;
  return n;
end;

procedure clear_entry(t : tag_t);
begin
  undefine tag_table[t];
  tag_table[t].in_use := false;
end;

procedure clear_request(r : request_t);
begin
  undefine tl[r];
  tl[r].phase := idle;
end;

procedure clear_tx();
begin
  tx_valid := false;
  undefine tx;
end;

procedure clear_bank(b : bank_t);
begin
  undefine bank_queue[b];
  bank_count[b] := 0;
end;

procedure pop_bank(b : bank_t);
begin
  for i : queue_index_t do
    if i + 1 < bank_count[b] then bank_queue[b][i] := bank_queue[b][i + 1]; endif;
  endfor;
  bank_count[b] := bank_count[b] - 1;
  undefine bank_queue[b][bank_count[b]];
  header_credits[b] := header_credits[b] + 1;
end;

-- Only differences of the cumulative counts matter, so all of them are
-- shifted to keep the fabric's received count at 0. This removes MODULUS
-- copies of every state.
procedure normalize();
var base : counter_t;
begin
  base := fabric_received;
  fabric_received := 0;
  fabric_limit := (fabric_limit + MODULUS - base) % MODULUS;
  if !isundefined(sent_count) then
    sent_count := (sent_count + MODULUS - base) % MODULUS;
  endif;
  if !isundefined(limit_seen) then
    limit_seen := (limit_seen + MODULUS - base) % MODULUS;
  endif;
  for k : ring_index_t do
    if k < ring_count then
      ring[k].limit := (ring[k].limit + MODULUS - base) % MODULUS;
      ring[k].received := (ring[k].received + MODULUS - base) % MODULUS;
    endif;
  endfor;
end;

procedure pop_ring();
begin
  for i : ring_index_t do
    if i + 1 < ring_count then ring[i] := ring[i + 1]; endif;
  endfor;
  ring_count := ring_count - 1;
  undefine ring[ring_count];
end;

-- Landing in the top. The per-epoch count lives in the fabric domain, so it
-- is decremented even while the core is in reset. While the epoch hold is on
-- no request of the current epoch is out, so every completion is dropped: one
-- that matches the epoch is left over from its use four resets earlier.
procedure land(h : header_t; epoch_of : epoch_t; last : boolean);
var b : bank_t;
begin
  b := bank_of(h.tag);
  assert header_credits[b] > 0 "header sent without a credit";
  header_credits[b] := header_credits[b] - 1;
  if last then
    assert outstanding[epoch_of] > 0 "epoch count underflow";
    outstanding[epoch_of] := outstanding[epoch_of] - 1;
  endif;

  if in_reset | epoch_of != epoch | hold then
    header_credits[b] := header_credits[b] + 1;
  elsif h.data & free_lines = 0 then
    assert h.stray "completion dropped for want of a line";
    header_credits[b] := header_credits[b] + 1;
  else
    assert h.stray | h.life = resets_done "completion of an earlier use of the epoch accepted";
    if h.data then free_lines := free_lines - 1; endif;
    bank_queue[b][bank_count[b]] := h;
    bank_count[b] := bank_count[b] + 1;
  endif;
end;

-- TL REQUESTER

ruleset r : request_t; length : 1..MAX_UNITS; addr : addr_t do
  rule "TL read"
    tl[r].phase = idle & !uio_queue_valid & !in_reset
  ==>
  begin
    tl[r].phase := queued;
    tl[r].kind := read;
    tl[r].length := length;
    tl[r].addr := addr;
    tl[r].got := 0;
    uio_queue_valid := true;
    uio_queue := r;
  end;
endruleset;

ruleset r : request_t do
  rule "TL write"
    tl[r].phase = idle & !uio_queue_valid & !in_reset
  ==>
  begin
    tl[r].phase := queued;
    tl[r].kind := write;
    tl[r].length := 0;
    tl[r].addr := 0;
    tl[r].got := 0;
    uio_queue_valid := true;
    uio_queue := r;
  end;
endruleset;

-- PARTITION SENDS A REQUEST

ruleset t : tag_t do
  rule "partition sends"
    uio_queue_valid & !in_reset & !tx_valid & credit_mode = running
    & !tag_table[t].in_use & !header_inside(t) & credits_available()
    & (tl[uio_queue].kind = write | lines_needed(tl[uio_queue].addr, tl[uio_queue].length) <= pool)
  ==>
  var r : request_t;
  begin
    r := uio_queue;
    tag_table[t].in_use := true;
    tag_table[t].owner := r;
    tag_table[t].kind := tl[r].kind;
    tag_table[t].length := tl[r].length;
    tag_table[t].addr := tl[r].addr;
    tag_table[t].count := 0;
    tag_table[t].used := 0;
    if tl[r].kind = read then
      tag_table[t].reserved := lines_needed(tl[r].addr, tl[r].length);
    else
      tag_table[t].reserved := 0;
    endif;
    pool := pool - tag_table[t].reserved;
    sent_count := (sent_count + 1) % MODULUS;

    tx_valid := true;
    tx.valid := true;
    tx.counted := false;
    tx.tag := t;
    tx.kind := tl[r].kind;
    tx.length := tl[r].length;
    tx.addr := tl[r].addr;
    tx.sent := 0;
    tx.owner := r;
    tx.life := resets_done;
    tl[r].phase := sent;
    uio_queue_valid := false;
    undefine uio_queue;
  end;
endruleset;

-- TOP STAMPS THE EPOCH

ruleset i : buffer_index_t do
  rule "top forwards to the fabric"
    tx_valid & !in_reset & !buffer[i].valid
    & (forall j : buffer_index_t do j < i -> buffer[j].valid endforall)
    & (!EPOCH_HOLD | !hold | outstanding[epoch] = 0)
  ==>
  begin
    hold := false;
    tx.epoch := epoch;
    outstanding[epoch] := outstanding[epoch] + 1;
    buffer[i] := tx;
    clear_tx();
  end;
endruleset;

rule "fabric buffer overrun"
  tx_valid & !in_reset & (forall j : buffer_index_t do buffer[j].valid endforall)
  & (!EPOCH_HOLD | !hold | outstanding[epoch] = 0)
==>
begin
  error "request sent without a fabric credit";
end;

-- FABRIC

ruleset i : buffer_index_t do
  rule "fabric counts a beat"
    buffer[i].valid & !buffer[i].counted
  ==>
  begin
    buffer[i].counted := true;
    fabric_received := (fabric_received + 1) % MODULUS;
    for k : ring_index_t do
      if k < ring_count then ring[k].stale := true; endif;
    endfor;
    normalize();
  end;
endruleset;

ruleset i : buffer_index_t; s : slot_t do
  rule "completer takes a request"
    buffer[i].valid & buffer[i].counted & !completer[s].valid
    & (forall k : slot_t do k < s -> completer[k].valid endforall)
  ==>
  begin
    completer[s] := buffer[i];
    undefine buffer[i];
    buffer[i].valid := false;
    fabric_limit := (fabric_limit + 1) % MODULUS;
  end;
endruleset;

ruleset s : slot_t; len : 0..MAX_UNITS do
  rule "completion"
    completer[s].valid & header_credits[bank_of(completer[s].tag)] > 0
    & (completer[s].kind = write
       -> len = 0)
    & (completer[s].kind = read
       -> (len > 0 & completer[s].sent + len <= completer[s].length
           & len <= 2 - (completer[s].addr + completer[s].sent) % 2
           & (ONE_COMPLETION_PER_LINE
              -> (completer[s].sent + len = completer[s].length
                  | (completer[s].addr + completer[s].sent + len) % 2 = 0))))
  ==>
  var h : header_t; last : boolean; e : epoch_t;
  begin
    h.tag := completer[s].tag;
    h.len := len;
    h.data := len > 0;
    h.failed := false;
    h.stray := false;
    h.owner := completer[s].owner;
    h.life := completer[s].life;
    e := completer[s].epoch;
    last := completer[s].sent + len = completer[s].length;
    completer[s].sent := completer[s].sent + len;
    if last then
      undefine completer[s];
      completer[s].valid := false;
    endif;
    land(h, e, last);
  end;
endruleset;

ruleset s : slot_t do
  rule "error completion"
    completer[s].valid & header_credits[bank_of(completer[s].tag)] > 0
  ==>
  var h : header_t; e : epoch_t;
  begin
    h.tag := completer[s].tag;
    h.len := 0;
    h.data := false;
    h.failed := true;
    h.stray := false;
    h.owner := completer[s].owner;
    h.life := completer[s].life;
    e := completer[s].epoch;
    undefine completer[s];
    completer[s].valid := false;
    land(h, e, true);
  end;
endruleset;

-- A stray is a completion of the current epoch for a free tag, or one whose
-- length takes the count past the request's length.
ruleset t : tag_t; len : 1..MAX_UNITS do
  rule "stray"
    strays_left > 0 & !in_reset & header_credits[bank_of(t)] > 0
    & (!tag_table[t].in_use
       | tag_table[t].count + queued_units(t) + len > tag_table[t].length)
  ==>
  var h : header_t;
  begin
    h.tag := t;
    h.len := len;
    h.data := true;
    h.failed := false;
    h.stray := true;
    undefine h.owner;
    undefine h.life;
    strays_left := strays_left - 1;
    land(h, epoch, STRAYS_LOOK_LAST);
  end;
endruleset;

-- CREDIT PACKETS ON THE RING

rule "fabric sends a credit packet"
  ring_count < RING_SLOTS
==>
begin
  ring[ring_count].limit := fabric_limit;
  ring[ring_count].received := fabric_received;
  ring[ring_count].stale := beat_uncounted();
  ring_count := ring_count + 1;
end;

ruleset i : ring_index_t do
  rule "credit packet lost"
    i < ring_count
  ==>
  begin
    for k : ring_index_t do
      if k >= i & k + 1 < ring_count then ring[k] := ring[k + 1]; endif;
    endfor;
    ring_count := ring_count - 1;
    undefine ring[ring_count];
  end;
endruleset;

rule "ring reset"
  ring_count > 0
==>
begin
  undefine ring;
  ring_count := 0;
end;

rule "partition takes a credit packet"
  ring_count > 0
==>
begin
  if !in_reset then
    if credit_mode = running then
      limit_seen := ring[0].limit;
    elsif credit_mode = reload then
      sent_count := ring[0].received;
      limit_seen := ring[0].limit;
      credit_mode := running;
    endif;
  endif;
  pop_ring();
end;

-- The quiet time must outlast both the fabric's count of an old beat and the
-- ring transit of a packet sent before that count.
rule "quiet time ends"
  credit_mode = quiet & !in_reset & !beat_uncounted() & !stale_packet()
==>
begin
  credit_mode := reload;
end;

-- PARTITION RESOLVES A HEADER

ruleset b : bank_t do
  rule "bank resolves"
    bank_count[b] > 0 & !in_reset
  ==>
  var h : header_t; t : tag_t; r : request_t; release : boolean;
  begin
    h := bank_queue[b][0];
    t := h.tag;
    pop_bank(b);
    if !tag_table[t].in_use | tag_table[t].count + h.len > tag_table[t].length then
      assert h.stray "completion dropped as a stray";
      if h.data then free_lines := free_lines + 1; endif;
    else
      r := tag_table[t].owner;
      assert !h.stray "stray delivered to a request";
      assert h.owner = r & h.life = resets_done "completion delivered to another request";
      assert tl[r].phase = sent "completion for a request not outstanding";
      assert tag_table[t].length - tag_table[t].count = tl[r].length - tl[r].got "wrong byte count";
      assert (tag_table[t].addr + tag_table[t].count) % 2 = (tl[r].addr + tl[r].got) % 2 "wrong lower address";
      tl[r].got := tl[r].got + h.len;
      tag_table[t].count := tag_table[t].count + h.len;
      if h.data then
        assert tag_table[t].used < tag_table[t].reserved "more data completions than reserved lines";
        tag_table[t].used := tag_table[t].used + 1;
        free_lines := free_lines + 1;
        pool := pool + 1;
      endif;
      release := h.failed | tag_table[t].count = tag_table[t].length;
      if release then
        pool := pool + tag_table[t].reserved - tag_table[t].used;
        clear_entry(t);
        clear_request(r);
      endif;
    endif;
  end;
endruleset;

-- CORE RESET

rule "core reset asserted"
  !in_reset & resets_done < RESETS
==>
begin
  in_reset := true;
  for r : request_t do clear_request(r); endfor;
  uio_queue_valid := false;
  undefine uio_queue;
  for t : tag_t do clear_entry(t); endfor;
  pool := POOL_LINES;
  for b : bank_t do
    header_credits[b] := header_credits[b] + bank_count[b];
    clear_bank(b);
  endfor;
  clear_tx();
  free_lines := POOL_LINES + SPARE_LINES;
  credit_mode := quiet;
  undefine sent_count;
  undefine limit_seen;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
  epoch := (epoch + 1) % EPOCHS;
  hold := true;
  resets_done := resets_done + 1;
  if !CREDIT_QUIET then credit_mode := reload; endif;
end;

-- POWER-UP

startstate
begin
  for r : request_t do clear_request(r); endfor;
  uio_queue_valid := false;
  undefine uio_queue;
  for t : tag_t do clear_entry(t); endfor;
  pool := POOL_LINES;
  for b : bank_t do
    clear_bank(b);
    header_credits[b] := HEADER_CREDITS;
  endfor;
  credit_mode := running;
  sent_count := 0;
  limit_seen := FABRIC_BUFFER;

  in_reset := false;
  epoch := 0;
  hold := false;
  for e : epoch_t do outstanding[e] := 0; endfor;
  free_lines := POOL_LINES + SPARE_LINES;
  clear_tx();

  for i : buffer_index_t do
    undefine buffer[i];
    buffer[i].valid := false;
  endfor;
  for s : slot_t do
    undefine completer[s];
    completer[s].valid := false;
  endfor;
  fabric_limit := FABRIC_BUFFER;
  fabric_received := 0;
  undefine ring;
  ring_count := 0;

  resets_done := 0;
  strays_left := STRAYS;
end;

-- PROPERTIES

invariant "a tag has one owner"
  forall t : tag_t do forall u : tag_t do
    (t != u & tag_table[t].in_use & tag_table[u].in_use) -> tag_table[t].owner != tag_table[u].owner
  endforall endforall;

invariant "an outstanding request owns a tag"
  forall r : request_t do
    tl[r].phase = sent
    -> ((exists t : tag_t do tag_table[t].in_use & tag_table[t].owner = r endexists)
        | (tx_valid & tx.owner = r))
  endforall;

invariant "lines are conserved"
  !in_reset -> free_lines + data_lines_inside() = POOL_LINES + SPARE_LINES;

invariant "pool is conserved"
  !in_reset
  -> pool + lines_reserved() = POOL_LINES;

invariant "header credits are conserved"
  forall b : bank_t do header_credits[b] + bank_count[b] = HEADER_CREDITS endforall;

invariant "epoch counts match the fabric"
  forall e : epoch_t do outstanding[e] = requests_of(e) endforall;

invariant "fabric credits are never over-granted"
  credit_mode = running
  -> (limit_seen + MODULUS - sent_count) % MODULUS < MODULUS / 2;

liveness "every request completes"
  !in_reset & !uio_queue_valid & !tx_valid
  & (forall r : request_t do tl[r].phase = idle endforall)
  & (forall b : bank_t do bank_count[b] = 0 endforall)
  & (forall s : slot_t do !completer[s].valid endforall)
  & (forall i : buffer_index_t do !buffer[i].valid endforall);
