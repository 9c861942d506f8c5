-- Cycle-level model of one write buffer partition with the top, scheduler and DRAM around it.

-- SIZES
const
  BURSTS: 2;
  HALVES: 2;             -- one byte per half
  ENTRIES: 2;
  REQUESTS: 4;           -- host requests in one run
  QUEUE_DEPTH: 2;        -- partition request queue
  OFFERS_PER_BANK: 2;
  COMMANDS: 4;           -- DRAM commands issued and not yet completed

  -- A lookup in the cycle in which the write grant of the entry it finds is on gnt_* treats
  -- that entry as granted. Without it the new entry or read waits on a grant already gone.
  WRITE_LOOKUP_BYPASS: true;
  READ_LOOKUP_BYPASS: true;

  -- An entry is freed in the cycle its second row is on port B, not when its write grant
  -- arrives, so that a new allocation never writes a row that the drain has still to read.
  FREE_AFTER_DRAIN: true;

type
  burst_t: 0..BURSTS-1;
  half_t: 0..HALVES-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;   -- ENTRIES means none
  count_t: 0..REQUESTS;
  index_t: 0..REQUESTS-1;
  value_t: 0..REQUESTS;   -- 0 is the power-up content, n the data of host request n
  data_t: array[half_t] of value_t;
  mask_t: array[half_t] of boolean;

  entry_state_t: enum {FREE, OPEN, OFFERED, FILL_WAIT, DRAINING};

  entry_r: record
    state: entry_state_t;
    burst: burst_t;
    be: mask_t;
    filled: boolean;
    youngest: boolean;
    read_after: boolean;
    rmw: boolean;            -- kind of the outstanding offer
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

  candidate_r: record
    valid: boolean;
    entry: entry_t;
    rmw: boolean;
    owner: value_t;
    burst: burst_t;
  end;

  row_write_r: record        -- SRAM port A, one cycle after the lookup or fill
    valid: boolean;
    entry: entry_t;
    half: half_t;
    value: value_t;
    owner: value_t;
  end;

  drain_r: record            -- SRAM port B
    valid: boolean;
    entry: entry_t;
    half: half_t;
    owner: value_t;
  end;

  fill_in_r: record
    valid: boolean;
    entry: entry_t;
    half: half_t;
    value: value_t;
    owner: value_t;
  end;

  command_kind_t: enum {DRAM_WRITE, HOST_READ, RMW_READ};

  command_r: record
    kind: command_kind_t;
    burst: burst_t;
    read: index_t;
    entry: entry_t;
    owner: value_t;
    data: data_t;
    captured: mask_t;        -- write halves read out of the SRAM
    returned: 0..HALVES;     -- fill halves sent
  end;

var
  -- HOST AND REFERENCE
  accepted: count_t;
  latest: array[burst_t] of data_t;
  responses: count_t;

  -- PARTITION
  queue: array[0..QUEUE_DEPTH-1] of request_r;
  queue_count: 0..QUEUE_DEPTH;
  entries: array[entry_t] of entry_r;
  sram: array[entry_t] of data_t;
  ring: array[index_t] of slot_r;
  looked_up: count_t;
  ring_issued: count_t;
  port_a: row_write_r;
  port_b: drain_r;

  -- PARTITION PORT REGISTERS
  candidate_out: candidate_r;
  clear_out: count_t;
  grant_in: candidate_r;
  fill_in: fill_in_r;
  issue_in: boolean;

  -- TOP AND SCHEDULER
  offers: array[0..OFFERS_PER_BANK-1] of candidate_r;
  offer_count: 0..OFFERS_PER_BANK;
  reads: count_t;
  read_queue: array[index_t] of read_r;
  read_accepted: count_t;
  read_issued: count_t;
  write_spacing: 0..2;       -- cycles since the last write grant, saturating

  -- DRAM
  commands: array[0..COMMANDS-1] of command_r;
  command_count: 0..COMMANDS;
  dram: array[burst_t] of data_t;
  finished: boolean;

-- QUERIES
function youngest_of(b: burst_t): entry_choice_t;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].burst = b & entries[e].youngest then
      return e;
    end;
  end;
  return ENTRIES;
end;

function first_free(): entry_choice_t;
begin
  for e: entry_t do
    if entries[e].state = FREE then return e; end;
  end;
  return ENTRIES;
end;

function offered_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = OFFERED then n := n + 1; end;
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

function full(e: entry_t): boolean;
begin
  return forall h: half_t do entries[e].be[h] end;
end;

-- The flush timer is not modelled: a partial entry may be offered for RMW in any cycle,
-- which covers every flush delay, the nearly-full rule and a waiting read. An entry that
-- is ready for writing is always offered when the bank has room.
function eligible(e: entry_t): boolean;
begin
  return entries[e].state = OPEN & !entries[e].has_wait_entry & !entries[e].has_wait_read
       & offered_entries() < OFFERS_PER_BANK;
end;

function must_offer(): boolean;
begin
  return exists e: entry_t do eligible(e) & (full(e) | entries[e].filled) end;
end;

function granted_now(e: entry_t; kind: request_kind_t): boolean;
begin
  return grant_in.valid & !grant_in.rmw & grant_in.entry = e
       & ((kind = WRITE & WRITE_LOOKUP_BYPASS) | (kind = READ & READ_LOOKUP_BYPASS));
end;

function quiescent(): boolean;
begin
  return accepted = REQUESTS & queue_count = 0 & responses = reads & read_issued = reads
       & !port_a.valid & !port_b.valid & !candidate_out.valid & !grant_in.valid
       & !fill_in.valid & !issue_in & offer_count = 0 & command_count = 0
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

procedure pop_command();
begin
  for i: 0..COMMANDS-2 do
    commands[i] := commands[i + 1];
  end;
  undefine commands[COMMANDS - 1];
  command_count := command_count - 1;
end;

procedure push_command(kind: command_kind_t; b: burst_t);
begin
  assert command_count < COMMANDS "DRAM command queue overflow";
  undefine commands[command_count];
  commands[command_count].kind := kind;
  commands[command_count].burst := b;
  command_count := command_count + 1;
end;

procedure clear_candidate(var c: candidate_r);
begin
  undefine c;
  c.valid := false;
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
  undefine queue;
  queue_count := 0;
  undefine entries;
  for e: entry_t do entries[e].state := FREE; end;
  undefine sram;
  undefine ring;
  looked_up := 0;
  ring_issued := 0;
  undefine port_a;
  port_a.valid := false;
  undefine port_b;
  port_b.valid := false;
  clear_candidate(candidate_out);
  clear_out := 0;
  clear_candidate(grant_in);
  undefine fill_in;
  fill_in.valid := false;
  issue_in := false;
  undefine offers;
  offer_count := 0;
  reads := 0;
  undefine read_queue;
  read_accepted := 0;
  read_issued := 0;
  write_spacing := 2;
  undefine commands;
  command_count := 0;
  finished := false;
end;

-- ONE CLOCK CYCLE
-- host: 0 idle, 1 to 4 write of burst (host-1)/2 half (host-1)%2, 5 and 6 read of burst host-5.
ruleset host: 0..6; offer: entry_choice_t; write_grant: boolean; read_take: boolean;
        read_grant: boolean; dram_return: boolean do
  rule "cycle"
    (host = 0 | (accepted < REQUESTS & queue_count < QUEUE_DEPTH))
    & (offer = ENTRIES -> !must_offer())
    & (offer != ENTRIES -> eligible(offer))
    & (!write_grant | (offer_count > 0 & (offers[0].rmw | write_spacing = 2)))
    & (!read_take | (read_accepted < reads & read_accepted < clear_out))
    & (!read_grant | ((read_take | read_issued < read_accepted) & read_issued < reads
                      & !(write_grant & offers[0].rmw)))
    & (!dram_return | (command_count > 0 & commands[0].kind != DRAM_WRITE))
  ==>
  var
    old_entries: array[entry_t] of entry_r;
    old_ring: array[index_t] of slot_r;
    old_looked_up: count_t;
    old_ring_issued: count_t;
    next_port_a: row_write_r;
    next_port_b: drain_r;
    next_candidate: candidate_r;
    next_grant: candidate_r;
    next_fill: fill_in_r;
    next_issue: boolean;
    next_clear: count_t;
    freed: entry_choice_t;
    e: entry_t;
    y: entry_choice_t;
    n: entry_choice_t;
    b: burst_t;
    h: half_t;
    value: value_t;
    stalled: boolean;
  begin
    old_entries := entries;
    old_ring := ring;
    old_looked_up := looked_up;
    old_ring_issued := ring_issued;
    undefine next_port_a;
    next_port_a.valid := false;
    undefine next_port_b;
    next_port_b.valid := false;
    clear_candidate(next_candidate);
    clear_candidate(next_grant);
    undefine next_fill;
    next_fill.valid := false;
    next_issue := false;
    next_clear := cleared_count();
    freed := ENTRIES;

    -- SRAM PORTS
    if port_a.valid then
      assert entries[port_a.entry].state != FREE & entries[port_a.entry].owner = port_a.owner
        "port A writes an entry that was freed or reallocated";
      assert !(port_b.valid & port_b.entry = port_a.entry & port_b.half = port_a.half)
        "ports A and B address one row";
    end;
    if port_b.valid then
      e := port_b.entry;
      if FREE_AFTER_DRAIN then
        assert entries[e].state = DRAINING & entries[e].owner = port_b.owner
          "drain reads an entry that is not draining";
      end;
      for i: 0..COMMANDS-1 do
        if i < command_count & commands[i].kind = DRAM_WRITE & !commands[i].captured[port_b.half]
           & (forall j: 0..COMMANDS-1 do j >= i | commands[j].kind != DRAM_WRITE | commands[j].captured[port_b.half] end) then
          commands[i].data[port_b.half] := sram[e][port_b.half];
          commands[i].captured[port_b.half] := true;
        end;
      end;
      if port_b.half = 0 then
        next_port_b.valid := true;
        next_port_b.entry := e;
        next_port_b.half := 1;
        next_port_b.owner := port_b.owner;
      elsif FREE_AFTER_DRAIN then
        freed := e;
      end;
    end;
    if port_a.valid then
      sram[port_a.entry][port_a.half] := port_a.value;
    end;

    -- FILL
    if fill_in.valid then
      e := fill_in.entry;
      assert old_entries[e].state = FILL_WAIT & old_entries[e].owner = fill_in.owner
        "fill for an entry with no RMW read";
      if !old_entries[e].be[fill_in.half] then
        next_port_a.valid := true;
        next_port_a.entry := e;
        next_port_a.half := fill_in.half;
        next_port_a.value := fill_in.value;
        next_port_a.owner := fill_in.owner;
      end;
      if fill_in.half = HALVES - 1 then
        entries[e].filled := true;
        entries[e].state := OPEN;
      end;
    end;

    -- LOOKUP AT THE QUEUE OUTPUT
    stalled := fill_in.valid | queue_count = 0;
    if !stalled then
      b := queue[0].burst;
      y := youngest_of(b);
      if y != ENTRIES then
        if old_entries[y].state = DRAINING | granted_now(y, queue[0].kind) then
          y := ENTRIES;       -- write-granted, nothing to wait for
        end;
      end;
      if queue[0].kind = WRITE then
        h := queue[0].half;
        n := ENTRIES;
        if y != ENTRIES then
          if (old_entries[y].state = OPEN | old_entries[y].state = FILL_WAIT) & !old_entries[y].read_after then
            n := y;
          end;
        end;
        if n = ENTRIES then
          n := first_free();
          if n = ENTRIES then
            stalled := true;
          else
            if youngest_of(b) != ENTRIES then
              entries[youngest_of(b)].youngest := false;
            end;
            undefine entries[n];
            entries[n].state := OPEN;
            entries[n].burst := b;
            for i: half_t do entries[n].be[i] := false; end;
            entries[n].filled := false;
            entries[n].youngest := true;
            entries[n].read_after := false;
            entries[n].owner := queue[0].value;
            entries[n].has_wait_entry := y != ENTRIES;
            if y != ENTRIES then entries[n].wait_entry := y; end;
            entries[n].has_wait_read := false;
            for i: index_t do
              if i >= old_ring_issued & i < old_looked_up & old_ring[i].burst = b & old_ring[i].youngest_unissued then
                entries[n].has_wait_read := true;
                entries[n].wait_read := i;
              end;
            end;
          end;
        end;
        if !stalled then
          entries[n].be[h] := true;
          next_port_a.valid := true;
          next_port_a.entry := n;
          next_port_a.half := h;
          next_port_a.value := queue[0].value;
          next_port_a.owner := entries[n].owner;
        end;
      else
        for i: index_t do
          if i >= old_ring_issued & i < old_looked_up & old_ring[i].burst = b then
            ring[i].youngest_unissued := false;
          end;
        end;
        ring[looked_up].burst := b;
        ring[looked_up].youngest_unissued := true;
        ring[looked_up].blocked := y != ENTRIES;
        if y != ENTRIES then
          ring[looked_up].blocked_entry := y;
          entries[y].read_after := true;
        end;
        looked_up := looked_up + 1;
      end;
      if !stalled then
        pop_request();
      end;
    end;

    -- GRANT INPUT
    -- Only entries and reads that were waiting at the start of the cycle are released.
    if grant_in.valid then
      e := grant_in.entry;
      assert old_entries[e].state = OFFERED & old_entries[e].owner = grant_in.owner
        & old_entries[e].rmw = grant_in.rmw "grant for an entry not offered";
      if grant_in.rmw then
        entries[e].state := FILL_WAIT;
      else
        entries[e].state := DRAINING;
        if !FREE_AFTER_DRAIN then
          freed := e;
        end;
        next_port_b.valid := true;
        next_port_b.entry := e;
        next_port_b.half := 0;
        next_port_b.owner := grant_in.owner;
        for other: entry_t do
          if old_entries[other].state != FREE & old_entries[other].has_wait_entry
             & old_entries[other].wait_entry = e then
            entries[other].has_wait_entry := false;
            undefine entries[other].wait_entry;
          end;
        end;
        for i: index_t do
          if i >= old_ring_issued & i < old_looked_up & old_ring[i].blocked & old_ring[i].blocked_entry = e then
            ring[i].blocked := false;
            undefine ring[i].blocked_entry;
          end;
        end;
      end;
      undefine entries[e].rmw;
    end;

    -- READ ISSUE INPUT
    if issue_in then
      assert old_ring_issued < next_clear "read issued before its lookup cleared";
      undefine ring[ring_issued];
      ring_issued := ring_issued + 1;
    end;
    for other: entry_t do
      if entries[other].state != FREE & entries[other].has_wait_read & entries[other].wait_read < ring_issued then
        entries[other].has_wait_read := false;
        undefine entries[other].wait_read;
      end;
    end;

    -- CANDIDATE SELECTION
    if offer != ENTRIES then
      entries[offer].state := OFFERED;
      entries[offer].rmw := !(forall i: half_t do old_entries[offer].be[i] end) & !old_entries[offer].filled;
      next_candidate.valid := true;
      next_candidate.entry := offer;
      next_candidate.rmw := entries[offer].rmw;
      next_candidate.owner := entries[offer].owner;
      next_candidate.burst := entries[offer].burst;
    end;

    if freed != ENTRIES then
      undefine entries[freed];
      entries[freed].state := FREE;
      if FREE_AFTER_DRAIN then
        undefine sram[freed];
      end;
    end;

    -- SCHEDULER
    if write_grant & !offers[0].rmw then
      write_spacing := 0;
    elsif write_spacing < 2 then
      write_spacing := write_spacing + 1;
    end;
    if write_grant then
      next_grant := offers[0];
      if offers[0].rmw then
        push_command(RMW_READ, offers[0].burst);
        commands[command_count - 1].entry := offers[0].entry;
        commands[command_count - 1].owner := offers[0].owner;
        commands[command_count - 1].returned := 0;
      else
        push_command(DRAM_WRITE, offers[0].burst);
        for i: half_t do commands[command_count - 1].captured[i] := false; end;
      end;
      pop_offer();
    end;
    if candidate_out.valid then
      assert offer_count < OFFERS_PER_BANK "more than two frozen candidates";
      offers[offer_count] := candidate_out;
      offer_count := offer_count + 1;
    end;

    if read_take then
      read_accepted := read_accepted + 1;
    end;
    if read_grant then
      push_command(HOST_READ, read_queue[read_issued].burst);
      commands[command_count - 1].read := read_issued;
      read_issued := read_issued + 1;
      next_issue := true;
    end;

    -- DRAM
    -- Only commands issued in an earlier cycle return data, so a fill never meets its own grant.
    if dram_return then
      b := commands[0].burst;
      if commands[0].kind = HOST_READ then
        assert commands[0].read = responses "response out of order";
        assert dram[b] = read_queue[commands[0].read].expected "read did not return the latest earlier write";
        undefine read_queue[commands[0].read];
        responses := responses + 1;
        pop_command();
      else
        h := commands[0].returned;
        next_fill.valid := true;
        next_fill.entry := commands[0].entry;
        next_fill.half := h;
        next_fill.value := dram[b][h];
        next_fill.owner := commands[0].owner;
        if h = HALVES - 1 then
          pop_command();
        else
          commands[0].returned := h + 1;
        end;
      end;
    end;
    while command_count > 0 & commands[0].kind = DRAM_WRITE
          & (forall i: half_t do commands[0].captured[i] end) do
      dram[commands[0].burst] := commands[0].data;
      pop_command();
    end;

    -- HOST PORT
    if host != 0 then
      accepted := accepted + 1;
      if host <= 4 then
        b := (host - 1) / 2;
        h := (host - 1) % 2;
        latest[b][h] := accepted;
        queue[queue_count].kind := WRITE;
        queue[queue_count].burst := b;
        queue[queue_count].half := h;
        queue[queue_count].value := accepted;
      else
        b := host - 5;
        read_queue[reads].burst := b;
        read_queue[reads].expected := latest[b];
        reads := reads + 1;
        queue[queue_count].kind := READ;
        queue[queue_count].burst := b;
      end;
      queue_count := queue_count + 1;
    end;

    -- REGISTERS
    port_a := next_port_a;
    port_b := next_port_b;
    candidate_out := next_candidate;
    grant_in := next_grant;
    fill_in := next_fill;
    issue_in := next_issue;
    clear_out := next_clear;
  end;
end;

-- A finished run alternates between two states, so that the deadlock check, which flags
-- a state whose every transition leads back to itself, passes it.
rule "finished"
  quiescent()
==>
begin
  finished := !finished;
end;

-- PROPERTIES
invariant "DRAM holds the latest writes when idle"
  quiescent() -> forall b: burst_t do dram[b] = latest[b] end;

invariant "one youngest entry per burst"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & entries[e1].state != FREE & entries[e2].state != FREE
     & entries[e1].burst = entries[e2].burst)
    -> !(entries[e1].youngest & entries[e2].youngest)
  end end;

invariant "at most two candidates per bank"
  offered_entries() <= OFFERS_PER_BANK;

