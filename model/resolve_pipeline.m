-- SIZES AND SWITCHES

const
  TAGS : 2;                      -- port tags of the bank
  MAX_UNITS : 2;                 -- request length, 64-byte units
  QUEUE_DEPTH : 2;               -- bank queue, one header credit each
  RW_DISTANCE : 2;               -- cycles from tag-table read to its write
  FORWARD_DEPTH : 2;             -- in-flight updates a read can see
  EGRESS_DEPTH : 3;              -- restored headers the egress can hold
  STALL_ON_IN_FLIGHT : true;     -- issue counts results still in the pipeline
  RELEASE_HOLD : true;           -- no reallocation while a header of the tag is inside
  STRAYS : 1;

-- TYPES

type
  tag_t : 0..TAGS-1;
  units_t : 0..MAX_UNITS;
  addr_t : 0..1;                 -- lower address in 64-byte units
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  stage_t : 1..RW_DISTANCE;
  egress_count_t : 0..EGRESS_DEPTH;
  in_flight_t : 0..RW_DISTANCE;

  header_t : record
    tag : tag_t;
    len : units_t;
    failed : boolean;
    stray : boolean;             -- ghost
  end;

  update_t : record
    valid : boolean;
    hdr : header_t;
    drop : boolean;
    in_use : boolean;            -- entry after this update
    count : units_t;
    byte_count : units_t;
    low_addr : addr_t;
  end;

  entry_t : record
    in_use : boolean;
    length : units_t;
    addr : addr_t;
    count : units_t;
  end;

  fabric_t : record
    requested : boolean;         -- entry written, request on the fabric
    finished : boolean;          -- last completion sent
    sent : units_t;
  end;

-- STATE

var
  queue : array [queue_index_t] of header_t;
  queue_count : queue_count_t;
  pipe : array [stage_t] of update_t;
  tag_table : array [tag_t] of entry_t;
  taken : array [tag_t] of boolean;
  egress_count : egress_count_t;
  alloc_valid : boolean;
  alloc_tag : tag_t;
  alloc_length : units_t;
  alloc_addr : addr_t;
  fabric : array [tag_t] of fabric_t;
  delivered : array [tag_t] of units_t;
  strays_left : 0..STRAYS;

-- HELPERS

function header_inside(t : tag_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_count & queue[i].tag = t then return true; endif;
  endfor;
  for s : stage_t do
    if pipe[s].valid & pipe[s].hdr.tag = t then return true; endif;
  endfor;
  return false;
end;

function results_in_flight() : in_flight_t;
var n : in_flight_t;
begin
  n := 0;
  for s : stage_t do
    if pipe[s].valid & !pipe[s].drop then n := n + 1; endif;
  endfor;
  return n;
end;

function update_in_flight(t : tag_t) : boolean;
begin
  for s : stage_t do
    if pipe[s].valid & !pipe[s].drop & pipe[s].hdr.tag = t then return true; endif;
  endfor;
  return false;
end;

procedure clear_stage(s : stage_t);
begin
  undefine pipe[s];
  pipe[s].valid := false;
end;

procedure enqueue(h : header_t);
begin
  queue[queue_count] := h;
  queue_count := queue_count + 1;
end;

-- ONE CLOCK CYCLE

rule "clock"
  true
==>
var
  issue : boolean;
  head : header_t;
  fresh : update_t;
  found : boolean;
  in_use : boolean;
  count : units_t;
  write_busy : boolean;
  last : update_t;
begin
  -- issue decision on the state at the start of the cycle
  if STALL_ON_IN_FLIGHT then
    issue := queue_count > 0 & egress_count + results_in_flight() < EGRESS_DEPTH;
  else
    issue := queue_count > 0 & egress_count < EGRESS_DEPTH;
  endif;

  -- table read with forwarding, newest update first
  -- The read port returns the old entry on the edge that writes it, so the
  -- oldest stage must be forwarded too.
  if issue then
    head := queue[0];
    found := false;
    for s : stage_t do
      if !found & s <= FORWARD_DEPTH & pipe[s].valid & !pipe[s].drop & pipe[s].hdr.tag = head.tag then
        found := true;
        in_use := pipe[s].in_use;
        count := pipe[s].count;
      endif;
    endfor;
    if !found then
      in_use := tag_table[head.tag].in_use;
      if in_use then count := tag_table[head.tag].count; endif;
    endif;

    -- count update and header restore
    undefine fresh;
    fresh.valid := true;
    fresh.hdr := head;
    if !in_use then
      fresh.drop := true;
    elsif count + head.len > tag_table[head.tag].length then
      fresh.drop := true;
    else
      fresh.drop := false;
      fresh.count := count + head.len;
      fresh.in_use := !(head.failed | fresh.count = tag_table[head.tag].length);
      fresh.byte_count := tag_table[head.tag].length - count;
      fresh.low_addr := (tag_table[head.tag].addr + count) % 2;
    endif;

    -- header leaves the queue, its credit returns
    for i : queue_index_t do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  endif;

  -- write stage
  write_busy := pipe[RW_DISTANCE].valid;
  last := pipe[RW_DISTANCE];
  if last.valid then
    if last.drop then
      assert last.hdr.stray "completion dropped as a stray";
    else
      assert !last.hdr.stray "stray counted into a request";
      assert egress_count < EGRESS_DEPTH "egress overflow";
      assert last.byte_count = tag_table[last.hdr.tag].length - delivered[last.hdr.tag] "wrong byte count";
      assert last.low_addr = (tag_table[last.hdr.tag].addr + delivered[last.hdr.tag]) % 2 "wrong lower address";
      delivered[last.hdr.tag] := delivered[last.hdr.tag] + last.hdr.len;
      egress_count := egress_count + 1;
      tag_table[last.hdr.tag].count := last.count;
      if !last.in_use then
        assert last.hdr.failed | delivered[last.hdr.tag] = tag_table[last.hdr.tag].length "tag released before its last byte";
        assert fabric[last.hdr.tag].finished "tag released while the fabric still answers";
        undefine tag_table[last.hdr.tag];
        tag_table[last.hdr.tag].in_use := false;
        taken[last.hdr.tag] := false;
        undefine fabric[last.hdr.tag];
        fabric[last.hdr.tag].requested := false;
        undefine delivered[last.hdr.tag];
      endif;
    endif;
  endif;

  -- advance
  for s : stage_t do
    if s > 1 then pipe[RW_DISTANCE + 2 - s] := pipe[RW_DISTANCE + 1 - s]; endif;
  endfor;
  clear_stage(1);
  if issue then pipe[1] := fresh; endif;

  -- entry write of a new request, the pipeline has the write port first
  if alloc_valid & !write_busy then
    tag_table[alloc_tag].in_use := true;
    tag_table[alloc_tag].length := alloc_length;
    tag_table[alloc_tag].addr := alloc_addr;
    tag_table[alloc_tag].count := 0;
    fabric[alloc_tag].requested := true;
    fabric[alloc_tag].finished := false;
    fabric[alloc_tag].sent := 0;
    delivered[alloc_tag] := 0;
    alloc_valid := false;
    undefine alloc_tag;
    undefine alloc_length;
    undefine alloc_addr;
  endif;
end;

-- REQUESTS

ruleset t : tag_t; length : 1..MAX_UNITS; addr : addr_t do
  rule "allocate"
    !alloc_valid & !taken[t] & (!RELEASE_HOLD | !header_inside(t))
  ==>
  begin
    taken[t] := true;
    alloc_valid := true;
    alloc_tag := t;
    alloc_length := length;
    alloc_addr := addr;
  end;
endruleset;

-- FABRIC COMPLETIONS

ruleset t : tag_t; len : 1..MAX_UNITS do
  rule "completion"
    queue_count < QUEUE_DEPTH & fabric[t].requested & !fabric[t].finished
    & fabric[t].sent + len <= tag_table[t].length
    & len <= 2 - (tag_table[t].addr + fabric[t].sent) % 2
  ==>
  var h : header_t;
  begin
    h.tag := t;
    h.len := len;
    h.failed := false;
    h.stray := false;
    enqueue(h);
    fabric[t].sent := fabric[t].sent + len;
    fabric[t].finished := fabric[t].sent = tag_table[t].length;
  end;
endruleset;

ruleset t : tag_t do
  rule "error completion"
    queue_count < QUEUE_DEPTH & fabric[t].requested & !fabric[t].finished
  ==>
  var h : header_t;
  begin
    h.tag := t;
    h.len := 0;
    h.failed := true;
    h.stray := false;
    enqueue(h);
    fabric[t].finished := true;
  end;
endruleset;

-- Strays are a free tag or a length past what the request still expects.
ruleset t : tag_t; len : 1..MAX_UNITS do
  rule "stray"
    queue_count < QUEUE_DEPTH & strays_left > 0
    & (!taken[t]
       | (fabric[t].requested & !fabric[t].finished & fabric[t].sent + len > tag_table[t].length))
  ==>
  var h : header_t;
  begin
    h.tag := t;
    h.len := len;
    h.failed := false;
    h.stray := true;
    enqueue(h);
    strays_left := strays_left - 1;
  end;
endruleset;

-- LINK

rule "link takes a header"
  egress_count > 0
==>
begin
  egress_count := egress_count - 1;
end;

-- RESET

startstate
begin
  undefine queue;
  queue_count := 0;
  for s : stage_t do clear_stage(s); endfor;
  for t : tag_t do
    undefine tag_table[t];
    tag_table[t].in_use := false;
    taken[t] := false;
    undefine fabric[t];
    fabric[t].requested := false;
    undefine delivered[t];
  endfor;
  egress_count := 0;
  alloc_valid := false;
  undefine alloc_tag;
  undefine alloc_length;
  undefine alloc_addr;
  strays_left := STRAYS;
end;

-- PROPERTIES

invariant "count equals the bytes delivered"
  forall t : tag_t do
    (tag_table[t].in_use & !update_in_flight(t)) -> tag_table[t].count = delivered[t]
  endforall;

invariant "free list agrees with the table"
  forall t : tag_t do
    tag_table[t].in_use -> taken[t]
  endforall;

liveness "every request completes"
  queue_count = 0 & egress_count = 0 & !alloc_valid
  & (forall s : stage_t do !pipe[s].valid endforall)
  & (forall t : tag_t do !taken[t] endforall);
