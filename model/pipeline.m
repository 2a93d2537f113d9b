-- ===========================================================================
-- pipeline.m : one filter bank and the tracker, cycle by cycle
-- ===========================================================================

const
  CORES      : 2;
  ADDRS      : 3;
  WAYS       : 2;
  ENTRIES    : 2;
  HINTS      : 2;
  UPDATES    : 4;
  QUEUE      : 3;
  UPD_DEPTH  : 1;
  WAIT_DEPTH : 2;

  -- Hints go to one line, the other two start in the set
  HINT_LINE  : 0;

  -- Set-conflict hold in the bank queue (on in the design)
  SET_HOLD   : true;

type
  Core      : 0..CORES-1;
  Addr      : 0..ADDRS-1;
  Way       : 0..WAYS-1;
  Id        : 0..ENTRIES-1;
  Version   : 0..HINTS;
  EntryState: enum { INVALID, SOLE, OWNED, SHARED };
  OpKind    : enum { HINT, FILL, EVICT };
  UpdInput  : enum { NO_UPDATE, FILL_IN, EVICT_IN };
  SlotState : enum { FREE, RESERVED, WRITTEN, SENT, ACKED };

  FilterEntry : record
    state   : EntryState;
    tag     : Addr;
    owner   : Core;
    sharers : boolean;
    nru     : boolean;
  end;

  Row : array [Way] of FilterEntry;

  Op : record
    kind    : OpKind;
    core    : Core;
    addr    : Addr;
    version : Version;
    id      : Id;
  end;

  -- An operation after its read: the row it will write back and its result
  Stage : record
    valid   : boolean;
    op      : Op;
    row     : Row;
    llc     : boolean;
    target  : Core;
    victim  : boolean;
    victim_addr : Addr;
    expect  : Id;
  end;

  Result : record
    valid   : boolean;
    addr    : Addr;
    version : Version;
    llc     : boolean;
    target  : Core;
    expect  : Id;
  end;

  Binv : record
    valid : boolean;
    id    : Id;
    addr  : Addr;
  end;

  Slot : record
    state : SlotState;
    addr  : Addr;
  end;

  Waiter : record
    addr    : Addr;
    version : Version;
    matched : array [Id] of boolean;
  end;

var
  hints_left   : 0..HINTS;
  updates_left : 0..UPDATES;

  -- Top intake
  west         : Result;
  updq         : array [0..UPD_DEPTH-1] of Op;
  updq_count   : 0..UPD_DEPTH;

  -- Bank
  queue        : array [0..QUEUE-1] of Op;
  queue_count  : 0..QUEUE;
  sram         : Row;
  stage        : array [2..5] of Stage;

  -- Top result path, tracker and egress
  result6      : Result;
  read7        : Result;
  binv7        : Binv;
  tracker      : array [Id] of Slot;
  waiters      : array [0..WAIT_DEPTH-1] of Waiter;
  wait_count   : 0..WAIT_DEPTH;

  -- Cores and LLC
  holds        : array [Core] of array [Addr] of boolean;
  llc_data     : array [Addr] of Version;

  -- Entry of the latest eviction of each line, noted when its fill reads
  evicting     : array [Addr] of Id;

-- ---------------------------------------------------------------------------
-- Filter operations on a row
-- ---------------------------------------------------------------------------

function hit_way(row : Row; a : Addr) : 0..WAYS;
begin
  for w : Way do
    if row[w].state != INVALID & row[w].tag = a then
      return w;
    end;
  end;
  return WAYS;
end;

procedure touch(var row : Row; w : Way);
var all_set : boolean;
begin
  row[w].nru := true;
  all_set := true;
  for v : Way do
    if v != w & row[v].state != INVALID & !row[v].nru then
      all_set := false;
    end;
  end;
  if all_set then
    for v : Way do
      if v != w & row[v].state != INVALID then
        row[v].nru := false;
      end;
    end;
  end;
end;

procedure clear_way(var row : Row; w : Way);
begin
  row[w].state := INVALID;
  undefine row[w].tag;
  undefine row[w].owner;
  undefine row[w].sharers;
  row[w].nru := false;
end;

-- Lookup, compare and decide, as the bank does between edges 2 and 5
procedure decide(var s : Stage);
var w : 0..WAYS;
begin
  s.llc := true;
  s.victim := false;
  w := hit_way(s.row, s.op.addr);

  if s.op.kind = HINT then
    if w != WAYS then
      if s.row[w].state = SOLE | s.row[w].state = OWNED then
        s.llc := false;
        s.target := s.row[w].owner;
      end;
      touch(s.row, w);
    end;

  elsif s.op.kind = FILL then
    if w != WAYS then
      if !(s.row[w].state = SOLE & s.row[w].owner = s.op.core) then
        s.row[w].state := OWNED;
        s.row[w].owner := s.op.core;
        s.row[w].sharers := true;
      end;
      touch(s.row, w);
    else
      for v : Way do
        if w = WAYS & s.row[v].state = INVALID then
          w := v;
        end;
      end;
      if w = WAYS then
        -- Set overflow: NRU victim
        for v : Way do
          if w = WAYS & !s.row[v].nru then
            w := v;
          end;
        end;
        if w = WAYS then
          w := 0;
        end;
        s.victim := true;
        s.victim_addr := s.row[w].tag;
      end;
      s.row[w].state := SOLE;
      s.row[w].tag := s.op.addr;
      s.row[w].owner := s.op.core;
      s.row[w].sharers := true;
      touch(s.row, w);
    end;

  else
    if w != WAYS & s.row[w].owner = s.op.core then
      if s.row[w].state = SOLE then
        clear_way(s.row, w);
      elsif s.row[w].state = OWNED then
        s.row[w].state := SHARED;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function same_row(x : Row; y : Row) : boolean;
begin
  for w : Way do
    if x[w].state != y[w].state | x[w].nru != y[w].nru then
      return false;
    end;
    if x[w].state != INVALID then
      if x[w].tag != y[w].tag | x[w].owner != y[w].owner then
        return false;
      end;
    end;
  end;
  return true;
end;

function matches(a : Addr; id : Id) : boolean;
begin
  return (tracker[id].state = WRITTEN | tracker[id].state = SENT
          | tracker[id].state = ACKED) & tracker[id].addr = a;
end;

function entry_waited(id : Id) : boolean;
begin
  return exists i : 0..WAIT_DEPTH-1 do i < wait_count & waiters[i].matched[id] end;
end;

-- A hint older than version v still inside the slice
function older_hint(v : Version) : boolean;
begin
  return (west.valid & west.version < v)
       | (exists i : 0..QUEUE-1 do
            i < queue_count & queue[i].kind = HINT & queue[i].version < v end)
       | (exists s : 2..5 do
            stage[s].valid & stage[s].op.kind = HINT & stage[s].op.version < v end)
       | (result6.valid & result6.version < v)
       | (exists i : 0..WAIT_DEPTH-1 do i < wait_count & waiters[i].version < v end);
end;

function fill_in_flight(c : Core; a : Addr) : boolean;
begin
  return (exists i : 0..UPD_DEPTH-1 do
            i < updq_count & updq[i].kind = FILL & updq[i].core = c & updq[i].addr = a end)
       | (exists i : 0..QUEUE-1 do
            i < queue_count & queue[i].kind = FILL & queue[i].core = c & queue[i].addr = a end)
       | (exists s : 2..5 do
            stage[s].valid & stage[s].op.kind = FILL & stage[s].op.core = c
            & stage[s].op.addr = a end);
end;

function in_flight() : boolean;
begin
  return west.valid | updq_count > 0 | queue_count > 0
       | (exists s : 2..5 do stage[s].valid end)
       | result6.valid | read7.valid | binv7.valid | wait_count > 0
       | (exists id : Id do tracker[id].state != FREE end);
end;

procedure clear_result(var r : Result);
begin
  r.valid := false;
  undefine r.addr;
  undefine r.version;
  undefine r.llc;
  undefine r.target;
  undefine r.expect;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

-- The stash reaches its target, or the LLC when the core no longer holds it
procedure issue(r : Result);
begin
  assert !older_hint(r.version) "order: stash issued ahead of an older hint";
  if r.llc | !holds[r.target][r.addr] then
    assert r.version > llc_data[r.addr] "data: older stash overwrites newer data at the LLC";
    llc_data[r.addr] := r.version;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

procedure reset();
begin
  hints_left := HINTS;
  updates_left := UPDATES;
  clear_result(west);
  undefine updq;
  updq_count := 0;
  undefine queue;
  queue_count := 0;
  -- The set starts full: line w+1 in way w, held by core w alone
  for w : Way do
    sram[w].state := SOLE;
    sram[w].tag := w + 1;
    sram[w].owner := w;
    sram[w].sharers := true;
    sram[w].nru := w = 1;
  end;
  for s : 2..5 do
    clear_stage(stage[s]);
  end;
  clear_result(result6);
  clear_result(read7);
  undefine binv7;
  binv7.valid := false;
  for id : Id do
    tracker[id].state := FREE;
    undefine tracker[id].addr;
  end;
  undefine waiters;
  wait_count := 0;
  for c : Core do
    for a : Addr do
      holds[c][a] := a = c + 1;
    end;
  end;
  for a : Addr do
    llc_data[a] := 0;
  end;
  undefine evicting;
end;

startstate
begin
  reset();
end;

-- ---------------------------------------------------------------------------
-- One clock edge, with this cycle's inputs
-- ---------------------------------------------------------------------------

ruleset hint_in : boolean do
ruleset upd_in : UpdInput do
ruleset c : Core do
ruleset a : Addr do
ruleset ack : 0..ENTRIES do
  rule "clock"
    (!hint_in | (hints_left > 0 & !west.valid))
    & (upd_in = NO_UPDATE -> c = 0 & a = 0)
    & (upd_in = FILL_IN -> !holds[c][a] & updates_left > 0 & updq_count < UPD_DEPTH)
    & (upd_in = EVICT_IN -> holds[c][a] & updates_left > 0 & updq_count < UPD_DEPTH)
    & (ack = ENTRIES | tracker[ack].state = SENT)
    & (hint_in | upd_in != NO_UPDATE | ack != ENTRIES | in_flight())
  ==>
  var port_busy : boolean;
      matched   : boolean;
      ready     : boolean;
      found     : boolean;
      s         : Stage;
      id        : Id;
      shadow    : Row;
  begin

    -- Edge 8: stash issued from the line read
    if read7.valid then
      issue(read7);
      clear_result(read7);
    end;

    -- Acknowledge in
    if ack != ENTRIES then
      tracker[ack].state := ACKED;
    end;

    -- Edge 7: back-invalidation out, the mesh stop invalidates every core
    if binv7.valid then
      for k : Core do
        holds[k][binv7.addr] := false;
      end;
      tracker[binv7.id].state := SENT;
      undefine binv7;
      binv7.valid := false;
    end;

    -- Edge 7: race check of the result registered at edge 6
    port_busy := false;
    if result6.valid then
      matched := exists k : Id do matches(result6.addr, k) end;
      if !isundefined(result6.expect) then
        if (tracker[result6.expect].state = WRITTEN | tracker[result6.expect].state = SENT)
           & tracker[result6.expect].addr = result6.addr then
          assert matched "hint looked up after an eviction misses its tracker entry";
        end;
      end;
      if matched then
        assert wait_count < WAIT_DEPTH "waiting list overflow";
        waiters[wait_count].addr := result6.addr;
        waiters[wait_count].version := result6.version;
        for k : Id do
          waiters[wait_count].matched[k] := matches(result6.addr, k);
        end;
        wait_count := wait_count + 1;
      else
        read7 := result6;
        undefine read7.expect;
        port_busy := true;
      end;
      clear_result(result6);
    end;

    -- Line read for the oldest ready waiting hint when the port is free
    found := false;
    for i := 0 to WAIT_DEPTH - 1 do
      if !port_busy & !found & i < wait_count then
        ready := forall k : Id do !waiters[i].matched[k] | tracker[k].state = ACKED end
               & forall j : 0..WAIT_DEPTH-1 do j >= i | waiters[j].addr != waiters[i].addr end;
        if ready then
          found := true;
          read7.valid := true;
          read7.addr := waiters[i].addr;
          read7.version := waiters[i].version;
          read7.llc := true;
          for j := 0 to WAIT_DEPTH - 1 do
            if j >= i & j + 1 < wait_count then
              waiters[j] := waiters[j + 1];
            end;
          end;
          wait_count := wait_count - 1;
          undefine waiters[wait_count];
        end;
      end;
    end;

    -- Edge 6: write-back, result to the top, tracker entry written
    port_busy := stage[5].valid;
    if stage[5].valid then
      sram := stage[5].row;
      if stage[5].op.kind = HINT then
        result6.valid := true;
        result6.addr := stage[5].op.addr;
        result6.version := stage[5].op.version;
        result6.llc := stage[5].llc;
        if !stage[5].llc then
          result6.target := stage[5].target;
        end;
        if !isundefined(stage[5].expect) then
          result6.expect := stage[5].expect;
        end;
      elsif stage[5].op.kind = FILL then
        id := stage[5].op.id;
        if stage[5].victim then
          tracker[id].state := WRITTEN;
          tracker[id].addr := stage[5].victim_addr;
          binv7.valid := true;
          binv7.id := id;
          binv7.addr := stage[5].victim_addr;
        else
          tracker[id].state := FREE;
          undefine tracker[id].addr;
        end;
      end;
    end;

    -- Edges 3 to 5
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    clear_stage(stage[2]);

    -- Edge 2: SRAM read, unless the write-back holds the port
    if !port_busy & queue_count > 0
       & (!SET_HOLD | !(exists k : 3..5 do stage[k].valid end)) then

      -- Every older operation on the set must have been written back
      shadow := sram;
      for k := 5 to 3 by -1 do
        if stage[k].valid then
          shadow := stage[k].row;
        end;
      end;
      assert same_row(shadow, sram) "read of a set before an older write-back";

      s.valid := true;
      s.op := queue[0];
      s.row := sram;
      decide(s);
      if s.op.kind = FILL & s.victim then
        evicting[s.victim_addr] := s.op.id;
      end;
      if s.op.kind = HINT & !isundefined(evicting[s.op.addr]) then
        s.expect := evicting[s.op.addr];
      end;
      stage[2] := s;

      for j := 0 to QUEUE - 1 do
        if j + 1 < queue_count then
          queue[j] := queue[j + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- Edge 1: requests into the bank queue, hint first
    if west.valid & queue_count < QUEUE then
      queue[queue_count].kind := HINT;
      queue[queue_count].addr := west.addr;
      queue[queue_count].version := west.version;
      queue_count := queue_count + 1;
      clear_result(west);
    end;
    if updq_count > 0 & queue_count < QUEUE then
      found := updq[0].kind = EVICT;
      if updq[0].kind = FILL then
        for k : Id do
          if !found & tracker[k].state = FREE then
            found := true;
            tracker[k].state := RESERVED;
            queue[queue_count].id := k;
          end;
        end;
      end;
      if found then
        queue[queue_count].kind := updq[0].kind;
        queue[queue_count].core := updq[0].core;
        queue[queue_count].addr := updq[0].addr;
        queue_count := queue_count + 1;
        for j := 0 to UPD_DEPTH - 1 do
          if j + 1 < updq_count then
            updq[j] := updq[j + 1];
          end;
        end;
        updq_count := updq_count - 1;
        undefine updq[updq_count];
      end;
    end;

    -- Edge 0: new hint and update
    if hint_in then
      west.valid := true;
      west.addr := HINT_LINE;
      west.version := HINTS - hints_left + 1;
      hints_left := hints_left - 1;
    end;
    if upd_in != NO_UPDATE then
      updates_left := updates_left - 1;
      holds[c][a] := upd_in = FILL_IN;
      updq[updq_count].kind := upd_in = FILL_IN ? FILL : EVICT;
      updq[updq_count].core := c;
      updq[updq_count].addr := a;
      updq_count := updq_count + 1;
    end;

    -- Entries free once acknowledged with no hint waiting on them
    for k : Id do
      if tracker[k].state = ACKED & !entry_waited(k) then
        tracker[k].state := FREE;
        undefine tracker[k].addr;
        for l : Addr do
          if !isundefined(evicting[l]) then
            if evicting[l] = k then
              undefine evicting[l];
            end;
          end;
        end;
      end;
    end;
  end;
end; end; end; end; end;

-- A finished run starts again, so that the deadlock check sees only real stalls
rule "restart"
  hints_left = 0 & updates_left = 0 & !in_flight()
==>
begin
  reset();
end;

-- ---------------------------------------------------------------------------
-- Checks
-- ---------------------------------------------------------------------------

invariant "inclusion: every line a core holds is tracked"
  forall k : Core do forall l : Addr do
    holds[k][l] ->
      (hit_way(sram, l) != WAYS) | fill_in_flight(k, l)
      | (exists id : Id do tracker[id].state = WRITTEN & tracker[id].addr = l end)
  end end;

-- Every run is finite, so the deadlock check (a state whose every move
-- stalls) also shows that every hint taken is stashed
cover "set overflow" binv7.valid;

cover "hint waits on the tracker" wait_count > 0;

cover "two live entries for one line"
  exists l : Addr do
    forall id : Id do
      (tracker[id].state = WRITTEN | tracker[id].state = SENT) & tracker[id].addr = l
    end
  end;

cover "fill waits for a tracker entry"
  updq_count > 0 & updq[0].kind = FILL & forall id : Id do tracker[id].state != FREE end;

cover "hint and update enter the queue together"
  queue_count >= 2 & queue[queue_count - 2].kind = HINT & queue[queue_count - 1].kind != HINT;
