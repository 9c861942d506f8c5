-- Message-level model of one write buffer partition, the top's queues, the scheduler and the DRAM.

-- SIZES
const
  BURSTS: 2;
  HALVES: 2;            -- one byte per half
  ENTRIES: 2;
  REQUESTS: 4;          -- host requests in one run
  QUEUE_DEPTH: 2;       -- partition request queue
  OFFERS_PER_BANK: 2;
  NEARLY_FULL_FREE: 1;  -- nearly full below this many free entries

  -- ORDERING RULES
  -- Each can be turned off to show the failure that it prevents.
  NO_MERGE_AFTER_READ: true;    -- a write does not merge into an entry that a later read found
  WAIT_FOR_OLDER_ENTRY: true;   -- an entry is offered only after older entries of its burst are granted
  WAIT_FOR_RECORDED_READ: true; -- an entry is offered only after the read it recorded is issued

type
  burst_t: 0..BURSTS-1;
  half_t: 0..HALVES-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..REQUESTS;
  index_t: 0..REQUESTS-1;
  value_t: 0..REQUESTS;  -- 0 is the power-up content, n the data of host request n
  data_t: array[half_t] of value_t;
  mask_t: array[half_t] of boolean;

  entry_state_t: enum {FREE, OPEN, RMW_OFFERED, FILL_WAIT, WRITE_OFFERED};

  entry_r: record
    state: entry_state_t;
    burst: burst_t;
    be: mask_t;
    data: data_t;
    filled: boolean;         -- fill merged
    youngest: boolean;
    read_after: boolean;
    flush: boolean;          -- flush timer expired
    has_wait_entry: boolean;
    wait_entry: entry_t;
    has_wait_read: boolean;
    wait_read: index_t;
    owner: value_t;          -- host request that allocated the entry
  end;

  request_kind_t: enum {WRITE, READ};

  request_r: record
    kind: request_kind_t;
    burst: burst_t;
    half: half_t;
    value: value_t;
  end;

  slot_r: record
    burst: burst_t;
    youngest_unissued: boolean;
    blocked: boolean;
    blocked_entry: entry_t;
  end;

  read_r: record
    burst: burst_t;
    expected: data_t;
  end;

  offer_r: record
    entry: entry_t;
    rmw: boolean;
    owner: value_t;
    burst: burst_t;
  end;

  grant_r: record
    entry: entry_t;
    rmw: boolean;
    owner: value_t;
    data: data_t;            -- data the DRAM took, for the drain to compare
  end;

  command_kind_t: enum {HOST_READ, RMW_READ};

  command_r: record
    kind: command_kind_t;
    read: index_t;
    entry: entry_t;
    owner: value_t;
    data: data_t;
  end;

  fill_r: record
    entry: entry_t;
    owner: value_t;
    data: data_t;
  end;

var
  -- HOST AND REFERENCE
  accepted: count_t;
  latest: array[burst_t] of data_t;   -- data of the latest write accepted, per burst
  responses: count_t;

  -- TOP
  reads: count_t;
  read_queue: array[index_t] of read_r;
  read_accepted: count_t;              -- taken by the scheduler
  read_issued: count_t;

  -- PARTITION
  queue: array[0..QUEUE_DEPTH-1] of request_r;
  queue_count: 0..QUEUE_DEPTH;
  entries: array[entry_t] of entry_r;
  ring: array[index_t] of slot_r;
  looked_up: count_t;
  ring_issued: count_t;

  -- CHANNELS
  offers: array[0..OFFERS_PER_BANK-1] of offer_r;   -- frozen candidates at the top
  offer_count: 0..OFFERS_PER_BANK;
  grants: array[0..OFFERS_PER_BANK-1] of grant_r;   -- grants on their way to the partition
  grant_count: 0..OFFERS_PER_BANK;
  issue_pending: count_t;                           -- read issues not yet seen by the partition
  commands: array[index_t] of command_r;            -- issue-order queue
  command_count: count_t;
  fills: array[entry_t] of fill_r;
  fill_count: 0..ENTRIES;

  -- DRAM
  dram: array[burst_t] of data_t;

-- QUERIES
function youngest_of(b: burst_t): entry_t;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].burst = b & entries[e].youngest then
      return e;
    end;
  end;
  error "no youngest entry";
end;

function has_entry(b: burst_t): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].burst = b & entries[e].youngest end;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function offered_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = RMW_OFFERED | entries[e].state = WRITE_OFFERED then n := n + 1; end;
  end;
  return n;
end;

function cleared_count(): count_t;
begin
  for i: index_t do
    if i >= looked_up then return looked_up; end;
    if i >= ring_issued & ring[i].blocked then return i; end;
  end;
  return looked_up;
end;

function read_waits(e: entry_t): boolean;
begin
  return exists i: index_t do i >= ring_issued & i < looked_up & ring[i].blocked & ring[i].blocked_entry = e end;
end;

function full(e: entry_t): boolean;
begin
  return forall h: half_t do entries[e].be[h] end;
end;

function ready_to_offer(e: entry_t): boolean;
begin
  return entries[e].state = OPEN
       & !(WAIT_FOR_OLDER_ENTRY & entries[e].has_wait_entry)
       & !(WAIT_FOR_RECORDED_READ & entries[e].has_wait_read);
end;

function mergeable(e: entry_t): boolean;
begin
  return (entries[e].state = OPEN | entries[e].state = FILL_WAIT)
       & !(NO_MERGE_AFTER_READ & entries[e].read_after);
end;

function wants_rmw(e: entry_t): boolean;
begin
  return !full(e) & !entries[e].filled
       & (entries[e].flush | free_entries() < NEARLY_FULL_FREE | read_waits(e));
end;

function quiescent(): boolean;
begin
  return accepted = REQUESTS & queue_count = 0 & responses = reads
       & offer_count = 0 & grant_count = 0 & issue_pending = 0 & command_count = 0 & fill_count = 0
       & forall e: entry_t do entries[e].state = FREE end;
end;

-- QUEUE OPERATIONS
procedure pop_request();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure pop_offer();
begin
  for i: 0..OFFERS_PER_BANK-2 do
    offers[i] := offers[i + 1];
  end;
  undefine offers[OFFERS_PER_BANK - 1];
  offer_count := offer_count - 1;
end;

procedure pop_grant();
begin
  for i: 0..OFFERS_PER_BANK-2 do
    grants[i] := grants[i + 1];
  end;
  undefine grants[OFFERS_PER_BANK - 1];
  grant_count := grant_count - 1;
end;

procedure pop_command();
begin
  for i: 0..REQUESTS-2 do
    commands[i] := commands[i + 1];
  end;
  undefine commands[REQUESTS - 1];
  command_count := command_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..ENTRIES-2 do
    fills[i] := fills[i + 1];
  end;
  undefine fills[ENTRIES - 1];
  fill_count := fill_count - 1;
end;

procedure release_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for other: entry_t do
    if entries[other].state != FREE & entries[other].has_wait_entry & entries[other].wait_entry = e then
      entries[other].has_wait_entry := false;
      undefine entries[other].wait_entry;
    end;
  end;
  for i: index_t do
    if i >= ring_issued & i < looked_up & ring[i].blocked & ring[i].blocked_entry = e then
      ring[i].blocked := false;
      undefine ring[i].blocked_entry;
    end;
  end;
end;

startstate
begin
  accepted := 0;
  responses := 0;
  for b: burst_t do
    for h: half_t do
      latest[b][h] := 0;
      dram[b][h] := 0;
    end;
  end;
  reads := 0;
  undefine read_queue;
  read_accepted := 0;
  read_issued := 0;
  undefine queue;
  queue_count := 0;
  undefine entries;
  for e: entry_t do entries[e].state := FREE; end;
  undefine ring;
  looked_up := 0;
  ring_issued := 0;
  undefine offers;
  offer_count := 0;
  undefine grants;
  grant_count := 0;
  issue_pending := 0;
  undefine commands;
  command_count := 0;
  undefine fills;
  fill_count := 0;
end;

-- HOST PORT
ruleset b: burst_t; h: half_t do
  rule "host write"
    accepted < REQUESTS & queue_count < QUEUE_DEPTH
  ==>
  begin
    accepted := accepted + 1;
    latest[b][h] := accepted;
    queue[queue_count].kind := WRITE;
    queue[queue_count].burst := b;
    queue[queue_count].half := h;
    queue[queue_count].value := accepted;
    queue_count := queue_count + 1;
  end;
end;

ruleset b: burst_t do
  rule "host read"
    accepted < REQUESTS & queue_count < QUEUE_DEPTH
  ==>
  begin
    accepted := accepted + 1;
    read_queue[reads].burst := b;
    read_queue[reads].expected := latest[b];
    reads := reads + 1;
    queue[queue_count].kind := READ;
    queue[queue_count].burst := b;
    queue_count := queue_count + 1;
  end;
end;

-- LOOKUP AT THE QUEUE OUTPUT
rule "lookup write"
  queue_count > 0 & queue[0].kind = WRITE
  & ((has_entry(queue[0].burst) & mergeable(youngest_of(queue[0].burst))) | free_entries() > 0)
==>
var b: burst_t; h: half_t; y: entry_t; n: entry_t; merged: boolean; older: boolean;
begin
  b := queue[0].burst;
  h := queue[0].half;
  merged := false;
  if has_entry(b) then
    y := youngest_of(b);
    if mergeable(y) then
      entries[y].be[h] := true;
      entries[y].data[h] := queue[0].value;
      entries[y].flush := false;
      merged := true;
    end;
  end;

  if !merged then
    older := has_entry(b);
    if older then
      y := youngest_of(b);
      entries[y].youngest := false;
    end;
    n := 0;
    while entries[n].state != FREE do n := n + 1; end;
    undefine entries[n];
    entries[n].state := OPEN;
    entries[n].burst := b;
    for i: half_t do entries[n].be[i] := false; end;
    entries[n].be[h] := true;
    entries[n].data[h] := queue[0].value;
    entries[n].filled := false;
    entries[n].youngest := true;
    entries[n].read_after := false;
    entries[n].flush := false;
    entries[n].owner := queue[0].value;
    entries[n].has_wait_entry := older;
    if older then
      entries[n].wait_entry := y;
    end;
    entries[n].has_wait_read := false;
    for i: index_t do
      if i >= ring_issued & i < looked_up & ring[i].burst = b & ring[i].youngest_unissued then
        entries[n].has_wait_read := true;
        entries[n].wait_read := i;
      end;
    end;
  end;
  pop_request();
end;

rule "lookup read"
  queue_count > 0 & queue[0].kind = READ
==>
var b: burst_t;
begin
  b := queue[0].burst;
  for i: index_t do
    if i >= ring_issued & i < looked_up & ring[i].burst = b then
      ring[i].youngest_unissued := false;
    end;
  end;
  ring[looked_up].burst := b;
  ring[looked_up].youngest_unissued := true;
  ring[looked_up].blocked := has_entry(b);
  if has_entry(b) then
    ring[looked_up].blocked_entry := youngest_of(b);
    entries[youngest_of(b)].read_after := true;
  end;
  looked_up := looked_up + 1;
  pop_request();
end;

-- ENTRY TABLE
ruleset e: entry_t do
  rule "flush timer expires"
    entries[e].state = OPEN & !entries[e].flush & !full(e) & !entries[e].filled
  ==>
  begin
    entries[e].flush := true;
  end;

  rule "offer for writing"
    ready_to_offer(e) & (full(e) | entries[e].filled) & offered_entries() < OFFERS_PER_BANK
  ==>
  begin
    entries[e].state := WRITE_OFFERED;
    offers[offer_count].entry := e;
    offers[offer_count].rmw := false;
    offers[offer_count].owner := entries[e].owner;
    offers[offer_count].burst := entries[e].burst;
    offer_count := offer_count + 1;
  end;

  rule "offer for RMW"
    ready_to_offer(e) & wants_rmw(e) & offered_entries() < OFFERS_PER_BANK
  ==>
  begin
    entries[e].state := RMW_OFFERED;
    offers[offer_count].entry := e;
    offers[offer_count].rmw := true;
    offers[offer_count].owner := entries[e].owner;
    offers[offer_count].burst := entries[e].burst;
    offer_count := offer_count + 1;
  end;
end;

-- SCHEDULER
rule "write grant"
  offer_count > 0 & !offers[0].rmw
==>
var e: entry_t;
begin
  e := offers[0].entry;
  dram[offers[0].burst] := entries[e].data;
  grants[grant_count].entry := e;
  grants[grant_count].rmw := false;
  grants[grant_count].owner := offers[0].owner;
  grants[grant_count].data := entries[e].data;
  grant_count := grant_count + 1;
  pop_offer();
end;

rule "RMW grant"
  offer_count > 0 & offers[0].rmw
==>
begin
  commands[command_count].kind := RMW_READ;
  commands[command_count].entry := offers[0].entry;
  commands[command_count].owner := offers[0].owner;
  commands[command_count].data := dram[offers[0].burst];
  command_count := command_count + 1;
  grants[grant_count].entry := offers[0].entry;
  grants[grant_count].rmw := true;
  grants[grant_count].owner := offers[0].owner;
  grant_count := grant_count + 1;
  pop_offer();
end;

rule "read offer taken"
  read_accepted < reads & read_accepted < cleared_count()
==>
begin
  read_accepted := read_accepted + 1;
end;

rule "read grant"
  read_issued < read_accepted
==>
begin
  commands[command_count].kind := HOST_READ;
  commands[command_count].read := read_issued;
  commands[command_count].data := dram[read_queue[read_issued].burst];
  command_count := command_count + 1;
  read_issued := read_issued + 1;
  issue_pending := issue_pending + 1;
end;

-- PARTITION INPUTS
rule "partition takes grant"
  grant_count > 0
==>
var e: entry_t;
begin
  e := grants[0].entry;
  assert entries[e].owner = grants[0].owner "grant for an entry that was reallocated";
  if grants[0].rmw then
    assert entries[e].state = RMW_OFFERED "RMW grant for an entry not offered for RMW";
    entries[e].state := FILL_WAIT;
  else
    assert entries[e].state = WRITE_OFFERED "write grant for an entry not offered for writing";
    assert entries[e].data = grants[0].data "entry changed between offer and drain";
    release_entry(e);
  end;
  pop_grant();
end;

rule "partition takes read issue"
  issue_pending > 0
==>
begin
  assert ring_issued < cleared_count() "read issued before its lookup cleared";
  undefine ring[ring_issued];
  ring_issued := ring_issued + 1;
  issue_pending := issue_pending - 1;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].has_wait_read & entries[e].wait_read < ring_issued then
      entries[e].has_wait_read := false;
      undefine entries[e].wait_read;
    end;
  end;
end;

rule "partition takes fill"
  fill_count > 0
==>
var e: entry_t;
begin
  e := fills[0].entry;
  assert entries[e].state = FILL_WAIT "fill for an entry with no RMW read";
  assert entries[e].owner = fills[0].owner "fill for an entry that was reallocated";
  for h: half_t do
    if !entries[e].be[h] then
      entries[e].data[h] := fills[0].data[h];
    end;
  end;
  entries[e].filled := true;
  entries[e].flush := false;
  entries[e].state := OPEN;
  pop_fill();
end;

-- DFI READ DATA
-- The DRAM read latency is far longer than the grant path to the partition, so RMW data
-- never overtakes its own grant.
rule "read data returns"
  command_count > 0
  & (commands[0].kind = HOST_READ
     | !exists i: 0..OFFERS_PER_BANK-1 do i < grant_count & grants[i].entry = commands[0].entry end)
==>
begin
  if commands[0].kind = HOST_READ then
    assert commands[0].read = responses "response out of order";
    assert commands[0].data = read_queue[commands[0].read].expected "read did not return the latest earlier write";
    undefine read_queue[commands[0].read];
    responses := responses + 1;
  else
    fills[fill_count].entry := commands[0].entry;
    fills[fill_count].owner := commands[0].owner;
    fills[fill_count].data := commands[0].data;
    fill_count := fill_count + 1;
  end;
  pop_command();
end;

rule "finished"
  quiescent()
==>
begin
end;

-- PROPERTIES
invariant "DRAM holds the latest writes when idle"
  quiescent() -> forall b: burst_t do dram[b] = latest[b] end;

invariant "one youngest entry per burst"
  forall b: burst_t do
    forall e1: entry_t do forall e2: entry_t do
      (e1 != e2 & entries[e1].state != FREE & entries[e2].state != FREE
       & entries[e1].burst = b & entries[e2].burst = b)
      -> !(entries[e1].youngest & entries[e2].youngest)
    end end
  end;

invariant "at most two offers per bank"
  offered_entries() <= OFFERS_PER_BANK;

liveness "every request completes"
  quiescent();
