-- ===========================================================================
-- message.m : stash slice protocol, message level
-- ===========================================================================

const
  CORES               : 2;
  ADDRS               : 3;
  WAYS                : 2;
  ENTRIES             : 2;
  HINTS               : 2;
  UPDATES             : 6;
  UPD_DEPTH           : 1;
  STASH_DEPTH         : 1;
  BINV_DEPTH          : 1;
  EGRESS_DEPTH        : 4;
  WAIT_DEPTH          : 2;
  FWD_DEPTH           : 2;
  ACK_DEPTH           : 2;

  -- Hints go to one line, the other two only fill the set
  HINT_LINE           : 0;

  -- Design rules, each true in the design
  MESH_ORDER          : true;
  EVICT_KEEPS_SHARERS : true;
  BINV_AFTER_STASH    : true;

type
  Core      : scalarset(CORES);
  Addr      : 0..ADDRS-1;
  Way       : 0..WAYS-1;
  Id        : 0..ENTRIES-1;
  Version   : 0..HINTS;
  EntryState: enum { INVALID, SOLE, OWNED, SHARED };
  UpdKind   : enum { FILL, EVICT };
  ItemKind  : enum { STASH, BINV };
  SlotState : enum { FREE, LIVE, ACKED };

  FilterEntry : record
    state   : EntryState;
    tag     : Addr;
    owner   : Core;
    sharers : boolean;
    nru     : boolean;
  end;

  Update : record
    kind : UpdKind;
    core : Core;
    addr : Addr;
  end;

  -- Stash or back-invalidation waiting in the slice egress
  Item : record
    kind    : ItemKind;
    addr    : Addr;
    llc     : boolean;
    target  : Core;
    version : Version;
    id      : Id;
  end;

  Stash : record
    addr    : Addr;
    llc     : boolean;
    target  : Core;
    version : Version;
  end;

  Binv : record
    addr    : Addr;
    id      : Id;
    sharers : boolean;
  end;

  Waiter : record
    addr    : Addr;
    version : Version;
    matched : array [Id] of boolean;
  end;

  Slot : record
    state : SlotState;
    addr  : Addr;
  end;

  Forward : record
    addr    : Addr;
    version : Version;
  end;

var
  -- Slice
  filter     : array [Way] of FilterEntry;
  tracker    : array [Id] of Slot;
  waiters    : array [0..WAIT_DEPTH-1] of Waiter;
  wait_count : 0..WAIT_DEPTH;
  egress     : array [0..EGRESS_DEPTH-1] of Item;
  egress_count : 0..EGRESS_DEPTH;
  hints_left : 0..HINTS;
  updates_left : 0..UPDATES;

  -- Mesh channels
  updq        : array [0..UPD_DEPTH-1] of Update;
  updq_count  : 0..UPD_DEPTH;
  stashq      : array [0..STASH_DEPTH-1] of Stash;
  stashq_count : 0..STASH_DEPTH;
  binvq       : array [0..BINV_DEPTH-1] of Binv;
  binvq_count : 0..BINV_DEPTH;
  ackq        : array [0..ACK_DEPTH-1] of Id;
  ackq_count  : 0..ACK_DEPTH;
  forwards    : array [0..FWD_DEPTH-1] of Forward;
  fwd_count   : 0..FWD_DEPTH;

  -- Cores and LLC
  holds       : array [Core] of array [Addr] of boolean;
  llc_data    : array [Addr] of Version;

-- ---------------------------------------------------------------------------
-- Filter helpers
-- ---------------------------------------------------------------------------

function hit_way(a : Addr) : 0..WAYS;
begin
  for w : Way do
    if filter[w].state != INVALID & filter[w].tag = a then
      return w;
    end;
  end;
  return WAYS;
end;

-- Set nru of way w, clear the others once all of them are set
procedure touch(w : Way);
var all_set : boolean;
begin
  filter[w].nru := true;
  all_set := true;
  for v : Way do
    if v != w & filter[v].state != INVALID & !filter[v].nru then
      all_set := false;
    end;
  end;
  if all_set then
    for v : Way do
      if v != w & filter[v].state != INVALID then
        filter[v].nru := false;
      end;
    end;
  end;
end;

function victim_way() : Way;
begin
  for w : Way do
    if !filter[w].nru then
      return w;
    end;
  end;
  return 0;
end;

function free_way() : 0..WAYS;
begin
  for w : Way do
    if filter[w].state = INVALID then
      return w;
    end;
  end;
  return WAYS;
end;

procedure clear_way(w : Way);
begin
  filter[w].state := INVALID;
  undefine filter[w].tag;
  undefine filter[w].owner;
  undefine filter[w].sharers;
  filter[w].nru := false;
end;

-- ---------------------------------------------------------------------------
-- Queue helpers
-- ---------------------------------------------------------------------------

procedure push_stash(a : Addr; v : Version);
begin
  assert egress_count < EGRESS_DEPTH "egress overflow";
  egress[egress_count].kind := STASH;
  egress[egress_count].addr := a;
  egress[egress_count].llc := true;
  egress[egress_count].version := v;
  egress_count := egress_count + 1;
end;

procedure push_core_stash(a : Addr; c : Core; v : Version);
begin
  push_stash(a, v);
  egress[egress_count - 1].llc := false;
  egress[egress_count - 1].target := c;
end;

procedure push_binv(a : Addr; id : Id);
begin
  assert egress_count < EGRESS_DEPTH "egress overflow";
  egress[egress_count].kind := BINV;
  egress[egress_count].addr := a;
  egress[egress_count].id := id;
  egress_count := egress_count + 1;
end;

procedure drop_item(i : 0..EGRESS_DEPTH-1);
begin
  for j := 0 to EGRESS_DEPTH - 1 do
    if j >= i & j + 1 < egress_count then
      egress[j] := egress[j + 1];
    end;
  end;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
end;

procedure drop_update();
begin
  for j := 0 to UPD_DEPTH - 1 do
    if j + 1 < updq_count then
      updq[j] := updq[j + 1];
    end;
  end;
  updq_count := updq_count - 1;
  undefine updq[updq_count];
end;

procedure drop_stash(i : 0..STASH_DEPTH-1);
begin
  for j := 0 to STASH_DEPTH - 1 do
    if j >= i & j + 1 < stashq_count then
      stashq[j] := stashq[j + 1];
    end;
  end;
  stashq_count := stashq_count - 1;
  undefine stashq[stashq_count];
end;

procedure drop_waiter(i : 0..WAIT_DEPTH-1);
begin
  for j := 0 to WAIT_DEPTH - 1 do
    if j >= i & j + 1 < wait_count then
      waiters[j] := waiters[j + 1];
    end;
  end;
  wait_count := wait_count - 1;
  undefine waiters[wait_count];
end;

procedure drop_forward(i : 0..FWD_DEPTH-1);
begin
  for j := 0 to FWD_DEPTH - 1 do
    if j >= i & j + 1 < fwd_count then
      forwards[j] := forwards[j + 1];
    end;
  end;
  fwd_count := fwd_count - 1;
  undefine forwards[fwd_count];
end;

-- ---------------------------------------------------------------------------
-- Tracker helpers
-- ---------------------------------------------------------------------------

function entry_waited(id : Id) : boolean;
begin
  for i := 0 to WAIT_DEPTH - 1 do
    if i < wait_count & waiters[i].matched[id] then
      return true;
    end;
  end;
  return false;
end;

-- An entry is freed once acknowledged and no hint waits on it
procedure free_entries();
begin
  for id : Id do
    if tracker[id].state = ACKED & !entry_waited(id) then
      tracker[id].state := FREE;
      undefine tracker[id].addr;
    end;
  end;
end;

function entry_for(a : Addr) : boolean;
begin
  return exists id : Id do tracker[id].state != FREE & tracker[id].addr = a end;
end;

function live_entries(a : Addr) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for id : Id do
    if tracker[id].state = LIVE & tracker[id].addr = a then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ---------------------------------------------------------------------------
-- Ghost predicates for the checks
-- ---------------------------------------------------------------------------

function update_pending(k : UpdKind; c : Core; a : Addr) : boolean;
begin
  for i := 0 to UPD_DEPTH - 1 do
    if i < updq_count & updq[i].kind = k & updq[i].core = c & updq[i].addr = a then
      return true;
    end;
  end;
  return false;
end;

-- A back-invalidation not yet delivered to the cores
function binv_pending(a : Addr) : boolean;
begin
  for i := 0 to EGRESS_DEPTH - 1 do
    if i < egress_count & egress[i].kind = BINV & egress[i].addr = a then
      return true;
    end;
  end;
  for i := 0 to BINV_DEPTH - 1 do
    if i < binvq_count & binvq[i].addr = a then
      return true;
    end;
  end;
  return false;
end;

function tracked(a : Addr) : boolean;
var w : 0..WAYS;
begin
  w := hit_way(a);
  return w != WAYS & filter[w].sharers;
end;

function forward_pending(a : Addr) : boolean;
begin
  return exists i : 0..FWD_DEPTH-1 do i < fwd_count & forwards[i].addr = a end;
end;

function quiescent() : boolean;
begin
  return hints_left = 0 & wait_count = 0 & egress_count = 0 & stashq_count = 0
       & fwd_count = 0 & updq_count = 0 & binvq_count = 0 & ackq_count = 0;
end;

-- Version v of line a takes effect while no older stash of the line is
-- still on its way
function older_in_flight(a : Addr; v : Version) : boolean;
begin
  return (exists i : 0..WAIT_DEPTH-1 do
            i < wait_count & waiters[i].addr = a & waiters[i].version < v end)
       | (exists i : 0..EGRESS_DEPTH-1 do
            i < egress_count & egress[i].kind = STASH & egress[i].addr = a
            & egress[i].version < v end)
       | (exists i : 0..STASH_DEPTH-1 do
            i < stashq_count & stashq[i].addr = a & stashq[i].version < v end)
       | (exists i : 0..FWD_DEPTH-1 do
            i < fwd_count & forwards[i].addr = a & forwards[i].version < v end);
end;

procedure write_llc(a : Addr; v : Version);
begin
  assert v > llc_data[a] "data: older stash overwrites newer data at the LLC";
  assert !older_in_flight(a, v) "order: stash takes effect ahead of an older one";
  llc_data[a] := v;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for w : Way do
    clear_way(w);
  end;
  for id : Id do
    tracker[id].state := FREE;
    undefine tracker[id].addr;
  end;
  undefine waiters;
  wait_count := 0;
  undefine egress;
  egress_count := 0;
  hints_left := HINTS;
  updates_left := UPDATES;
  undefine updq;
  updq_count := 0;
  undefine stashq;
  stashq_count := 0;
  undefine binvq;
  binvq_count := 0;
  undefine ackq;
  ackq_count := 0;
  undefine forwards;
  fwd_count := 0;
  for c : Core do
    for a : Addr do
      holds[c][a] := false;
    end;
  end;
  for a : Addr do
    llc_data[a] := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Hint intake: lookup and race check
-- ---------------------------------------------------------------------------

rule "hint"
    hints_left > 0
  ==>
  var a       : Addr;
      w       : 0..WAYS;
      v       : Version;
      target  : Core;
      llc     : boolean;
      matched : boolean;
  begin
    a := HINT_LINE;
    v := HINTS - hints_left + 1;
    hints_left := hints_left - 1;

    -- Lookup
    llc := true;
    w := hit_way(a);
    if w != WAYS then
      if filter[w].state = SOLE | filter[w].state = OWNED then
        llc := false;
        target := filter[w].owner;
      end;
      touch(w);
    end;

    -- Race check
    matched := false;
    for id : Id do
      if tracker[id].state != FREE & tracker[id].addr = a then
        matched := true;
      end;
    end;

    if matched then
      assert wait_count < WAIT_DEPTH "waiting list overflow";
      waiters[wait_count].addr := a;
      waiters[wait_count].version := v;
      for id : Id do
        waiters[wait_count].matched[id] := tracker[id].state != FREE
                                         & tracker[id].addr = a;
      end;
      wait_count := wait_count + 1;
    else
      -- Ownership: a core target comes only from SOLE or OWNED with no
      -- tracker entry for the line
      if !llc then
        assert filter[w].state != SHARED & filter[w].owner = target
          "ownership: core target not the filter's owner";
        cover "stash to a core that neither holds the line nor evicts it"
          !holds[target][a] & !update_pending(EVICT, target, a);
      end;
      if llc then
        push_stash(a, v);
      else
        push_core_stash(a, target, v);
      end;
    end;
  end;

-- ---------------------------------------------------------------------------
-- Filter updates from the mesh stop
-- ---------------------------------------------------------------------------

rule "fill"
  updq_count > 0 & updq[0].kind = FILL
  & exists id : Id do tracker[id].state = FREE end
==>
var c  : Core;
    a  : Addr;
    w  : 0..WAYS;
    id : Id;
begin
  c := updq[0].core;
  a := updq[0].addr;
  drop_update();

  -- Entry reserved at dispatch
  for i : Id do
    if tracker[i].state = FREE then
      id := i;
    end;
  end;

  w := hit_way(a);
  if w != WAYS then
    if !(filter[w].state = SOLE & filter[w].owner = c) then
      filter[w].state := OWNED;
      filter[w].owner := c;
      filter[w].sharers := true;
    end;
    touch(w);
  else
    w := free_way();
    if w = WAYS then
      -- Set overflow
      w := victim_way();
      assert filter[w].sharers "back-invalidation names no sharer";
      tracker[id].state := LIVE;
      tracker[id].addr := filter[w].tag;
      push_binv(filter[w].tag, id);
    end;
    filter[w].state := SOLE;
    filter[w].tag := a;
    filter[w].owner := c;
    filter[w].sharers := true;
    touch(w);
  end;
end;

rule "evict"
  updq_count > 0 & updq[0].kind = EVICT
==>
var c : Core;
    a : Addr;
    w : 0..WAYS;
begin
  c := updq[0].core;
  a := updq[0].addr;
  drop_update();

  w := hit_way(a);
  if w != WAYS & filter[w].owner = c then
    if filter[w].state = SOLE then
      clear_way(w);
    elsif filter[w].state = OWNED then
      if EVICT_KEEPS_SHARERS then
        filter[w].state := SHARED;
      else
        clear_way(w);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Tracker: acknowledges and waiting hints
-- ---------------------------------------------------------------------------

rule "acknowledge"
  ackq_count > 0
==>
var id : Id;
begin
  id := ackq[0];
  assert tracker[id].state = LIVE "acknowledge for an entry that is not live";
  tracker[id].state := ACKED;
  for j := 0 to ACK_DEPTH - 1 do
    if j + 1 < ackq_count then
      ackq[j] := ackq[j + 1];
    end;
  end;
  ackq_count := ackq_count - 1;
  undefine ackq[ackq_count];
  free_entries();
end;

ruleset i : 0..WAIT_DEPTH-1 do
  rule "waiting hint leaves"
    i < wait_count
    & forall id : Id do !waiters[i].matched[id] | tracker[id].state = ACKED end
    & forall j : 0..WAIT_DEPTH-1 do j >= i | waiters[j].addr != waiters[i].addr end
  ==>
  begin
    push_stash(waiters[i].addr, waiters[i].version);
    drop_waiter(i);
    free_entries();
  end;
end;

-- ---------------------------------------------------------------------------
-- Slice egress
-- ---------------------------------------------------------------------------

function older_stash(i : 0..EGRESS_DEPTH-1) : boolean;
begin
  return exists j : 0..EGRESS_DEPTH-1 do
    j < i & egress[j].kind = STASH & egress[j].addr = egress[i].addr
  end;
end;

ruleset i : 0..EGRESS_DEPTH-1 do
  rule "stash issued"
    i < egress_count & egress[i].kind = STASH & !older_stash(i)
    & stashq_count < STASH_DEPTH
  ==>
  var a : Addr;
      c : Core;
  begin
    a := egress[i].addr;
    assert !(exists j : 0..WAIT_DEPTH-1 do
               j < wait_count & waiters[j].addr = a & waiters[j].version < egress[i].version end)
      "order: stash issued ahead of an older waiting hint";

    if !egress[i].llc then
      c := egress[i].target;
      cover "stash issued to a core that has evicted" !holds[c][a];
    end;

    stashq[stashq_count].addr := a;
    stashq[stashq_count].llc := egress[i].llc;
    if !egress[i].llc then
      stashq[stashq_count].target := egress[i].target;
    end;
    stashq[stashq_count].version := egress[i].version;
    stashq_count := stashq_count + 1;
    drop_item(i);
  end;

  rule "back-invalidation issued"
    i < egress_count & egress[i].kind = BINV
    & (!BINV_AFTER_STASH | !older_stash(i))
    & binvq_count < BINV_DEPTH
  ==>
  begin
    binvq[binvq_count].addr := egress[i].addr;
    binvq[binvq_count].id := egress[i].id;
    binvq[binvq_count].sharers := true;
    binvq_count := binvq_count + 1;
    drop_item(i);
  end;
end;

-- ---------------------------------------------------------------------------
-- Mesh side
-- ---------------------------------------------------------------------------

ruleset i : 0..STASH_DEPTH-1 do
  rule "stash delivered"
    i < stashq_count
    & !(exists j : 0..STASH_DEPTH-1 do j < i & stashq[j].addr = stashq[i].addr end)
    & (!MESH_ORDER | !forward_pending(stashq[i].addr))
  ==>
  var a : Addr;
      v : Version;
      c : Core;
  begin
    a := stashq[i].addr;
    v := stashq[i].version;
    if stashq[i].llc then
      write_llc(a, v);
    else
      c := stashq[i].target;
      if holds[c][a] then
        assert !older_in_flight(a, v) "order: stash takes effect ahead of an older one";
      else
        -- Mesh rule 3: the core passes the data on to the LLC
        assert fwd_count < FWD_DEPTH "forward overflow";
        forwards[fwd_count].addr := a;
        forwards[fwd_count].version := v;
        fwd_count := fwd_count + 1;
      end;
    end;
    drop_stash(i);
  end;
end;

ruleset i : 0..FWD_DEPTH-1 do
  rule "forward reaches the LLC"
    i < fwd_count
    & !(exists j : 0..FWD_DEPTH-1 do j < i & forwards[j].addr = forwards[i].addr end)
  ==>
  begin
    write_llc(forwards[i].addr, forwards[i].version);
    drop_forward(i);
  end;
end;

-- The mesh stop invalidates every core of the named group, then acknowledges
rule "back-invalidation delivered"
  binvq_count > 0 & ackq_count < ACK_DEPTH
==>
var a : Addr;
begin
  a := binvq[0].addr;
  assert binvq[0].sharers "back-invalidation with no sharer group";
  for c : Core do
    if holds[c][a] then
      holds[c][a] := false;
    end;
  end;
  ackq[ackq_count] := binvq[0].id;
  ackq_count := ackq_count + 1;
  for j := 0 to BINV_DEPTH - 1 do
    if j + 1 < binvq_count then
      binvq[j] := binvq[j + 1];
    end;
  end;
  binvq_count := binvq_count - 1;
  undefine binvq[binvq_count];
end;

ruleset c : Core do
  ruleset a : Addr do
    rule "core fills"
      !holds[c][a] & updq_count < UPD_DEPTH & updates_left > 0
    ==>
    begin
      updates_left := updates_left - 1;
      holds[c][a] := true;
      updq[updq_count].kind := FILL;
      updq[updq_count].core := c;
      updq[updq_count].addr := a;
      updq_count := updq_count + 1;
    end;

    rule "core evicts"
      holds[c][a] & updq_count < UPD_DEPTH & updates_left > 0
    ==>
    begin
      updates_left := updates_left - 1;
      holds[c][a] := false;
      updq[updq_count].kind := EVICT;
      updq[updq_count].core := c;
      updq[updq_count].addr := a;
      updq_count := updq_count + 1;
    end;
  end;
end;

-- The run ends here, so that the deadlock check finds any other stuck state
rule "idle"
  quiescent()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Checks
-- ---------------------------------------------------------------------------

invariant "inclusion: every line a core holds is tracked"
  forall c : Core do forall a : Addr do
    holds[c][a] -> tracked(a) | update_pending(FILL, c, a) | binv_pending(a)
  end end;

invariant "SOLE: no other core holds the line"
  forall w : Way do
    filter[w].state = SOLE ->
      forall c : Core do
        c = filter[w].owner | !holds[c][filter[w].tag]
        | update_pending(FILL, c, filter[w].tag) | binv_pending(filter[w].tag)
      end
  end;

liveness "every hint taken is stashed"
  wait_count = 0 & stashq_count = 0 & fwd_count = 0
  & !(exists i : 0..EGRESS_DEPTH-1 do i < egress_count & egress[i].kind = STASH end);

cover "set overflow" exists i : 0..EGRESS_DEPTH-1 do i < egress_count & egress[i].kind = BINV end;

cover "hint waits on the tracker" wait_count > 0;

cover "two live entries for one line" exists a : Addr do live_entries(a) = 2 end;

cover "evict leaves the line shared with another holder"
  exists w : Way do
    filter[w].state = SHARED
    & forall c : Core do holds[c][filter[w].tag] end
  end;

cover "older forward pending behind a newer LLC stash"
  exists i : 0..STASH_DEPTH-1 do
    i < stashq_count & stashq[i].llc & forward_pending(stashq[i].addr)
  end;
