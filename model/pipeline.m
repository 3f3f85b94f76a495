const
  CORES : 2;
  SLOTS : 2;
  ENTRIES : 2;
  REQUESTS : 2;
  PREFETCH_LIMIT : 1;
  LANES : 2;
  PREFETCHES : 0;
  REWRITES : 1;
  TLBIS : 1;
  RESETS : 0;
  -- last steps that turn out not to end their walk
  GO_ON : 0;

  -- fast shapes of hit walks on the reservation calendar, with the hit bound checked
  SHAPES : 0;

  -- proposed rules, 0 for the specification as written
  FIX_JOIN : 1;
  FIX_COMPARE : 1;
  FIX_MASK : 1;
  FIX_LATE : 1;

  -- deliberate fault for make mutants, 0 for none
  MUTANT : 0;

type
  Core : scalarset(CORES);
  Slot : scalarset(SLOTS);
  Entry : scalarset(ENTRIES);
  Page : scalarset(2);
  Lane : 0..LANES-1;

  Age : enum { FRESH, OUTDATED, COVERED, CONDEMNED };

  Pte : record
    valid : boolean;
    age : Age;
  end;

  Line : array [Page] of Pte;

  SlotState : enum { S_FREE, S_PENDING, S_LOOKUP, S_FOLLOWING, S_WAITING, S_READY, S_OFFERED };

  RequestSlot : record
    state : SlotState;
    page : Page;
    entry : Entry;
    leader : Slot;              -- a follower's slot that holds its core's waiter
    late : boolean;             -- a follower that joined after the walk's read was issued
    fault : boolean;
    age : Age;
    before_read : array [Entry] of boolean;
    cycles : 0..10;             -- cycles since the transfer, with SHAPES
    hit : boolean;              -- its own lookup allocated a hit walk, with SHAPES
  end;

  Lookup : record
    valid : boolean;
    prefetch : boolean;
    core : Core;
    slot : Slot;
    page : Page;
  end;

  Waiter : record
    present : boolean;
    slot : Slot;
    late : boolean;
  end;

  Waiters : array [Core] of Waiter;

  -- COMPLETE is the cycle of a step that may end the walk, WRITE the cycle in which the waiter
  -- list is read and the result written
  Phase : enum { E_FREE, E_WALK, E_READ, E_COMPLETE, E_WRITE, E_DROPPED };

  -- line buffer read in the allocation cycle
  Probe : enum { P_MISS, P_VALID, P_INVALID };

  -- fast shapes of a hit walk; H_SLOW waits for the general scheduler
  Shape : enum { H_LATE, H_EARLY, H_NORMAL, H_DELAYED, H_SLOW };

  WalkEntry : record
    phase : Phase;
    page : Page;
    prefetch : boolean;
    no_fill : boolean;
    probe : Probe;
    shape : Shape;
    wait : 0..5;                -- cycles left in E_WALK before the complete cycle
    waiter : Waiters;
    fault : boolean;
    age : Age;
  end;

  Read : record
    busy : boolean;
    line : Line;
    orphan : boolean;
  end;

  Response : record
    valid : boolean;
    tag : Entry;
    line : Line;
    orphan : boolean;
  end;

  -- SEEN is the first cycle with inv_valid captured, REGISTERED the next, SEARCH the one after
  TlbiState : enum { T_IDLE, T_SEEN, T_REGISTERED, T_SEARCH, T_WAIT };

  Operation : record
    all : boolean;
    page : Page;
  end;

  Stimulus : enum { X_NONE, X_REQUEST, X_PAIR, X_PREFETCH, X_TLBI, X_REWRITE, X_MAP, X_RESET, X_GO_ON };

  Inputs : record
    step : 0..2;
    stimulus : Stimulus;
    entry : Entry;
    core : Core;
    slot : Slot;
    page : Page;
    flag : boolean;
    respond : boolean;
    tag : Entry;
    lane : Lane;
    take : boolean;
    taker : Core;
    core2 : Core;               -- second request of a pair
    slot2 : Slot;
    page2 : Page;
  end;

  Regs : record
    slot : array [Core] of array [Slot] of RequestSlot;
    lookup : Lookup;
    entry : array [Entry] of WalkEntry;
    channel : array [Entry] of array [Lane] of Read;
    response : Response;
    discard : 0..ENTRIES*LANES;
    buffer_valid : boolean;
    buffer_line : Line;
    leaf_valid : boolean;       -- leaf register
    leaf_line : Line;
    memory : array [Page] of boolean;
    tlbi : TlbiState;
    tlbi_op : Operation;
    inv_ready : boolean;
    resets_left : 0..1;
    prefetches_left : 0..PREFETCHES;
    rewrites_left : 0..REWRITES;
    tlbis_left : 0..TLBIS;
    go_on_left : 0..GO_ON;
  end;

var
  q : Regs;
  input : Inputs;

-- HELPERS

function covers(op : Operation; p : Page) : boolean;
begin
  return op.all | op.page = p;
end;

-- The earlier rule masked the cycle before the write as well, on a prediction of the outcome
function searchable(e : Entry) : boolean;
begin
  return q.entry[e].phase = E_WALK | q.entry[e].phase = E_READ
         | (FIX_MASK = 1 & q.entry[e].phase = E_COMPLETE);
end;

function walking(e : Entry) : boolean;
begin
  return q.entry[e].phase = E_WALK | q.entry[e].phase = E_READ
         | q.entry[e].phase = E_COMPLETE | q.entry[e].phase = E_WRITE;
end;

function in_flight(e : Entry) : boolean;
begin
  return q.entry[e].phase != E_FREE;
end;

function prefetch_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if in_flight(e) & q.entry[e].prefetch then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function requests() : 0..CORES*SLOTS;
var n : 0..CORES*SLOTS;
begin
  n := 0;
  for c : Core do
    for s : Slot do
      if q.slot[c][s].state != S_FREE then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function reads_busy() : 0..ENTRIES*LANES;
var n : 0..ENTRIES*LANES;
begin
  n := 0;
  for t : Entry do
    for l : Lane do
      if q.channel[t][l].busy then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function demand_pending() : boolean;
begin
  return exists c : Core do exists s : Slot do q.slot[c][s].state = S_PENDING endexists endexists;
end;

-- slot compare of the registered TLBI in the cycle that ends
function compared(c : Core; s : Slot) : boolean;
begin
  return (q.tlbi = T_SEARCH | q.tlbi = T_WAIT | (FIX_COMPARE = 1 & q.tlbi = T_REGISTERED))
         & q.slot[c][s].state = S_READY
         & !q.slot[c][s].fault & covers(q.tlbi_op, q.slot[c][s].page)
         & MUTANT != 2;
end;

function offered_match() : boolean;
begin
  return exists c : Core do exists s : Slot do
           q.slot[c][s].state = S_OFFERED & !q.slot[c][s].fault & covers(q.tlbi_op, q.slot[c][s].page)
         endexists endexists;
end;

procedure clear_slot(var d : Regs; c : Core; s : Slot);
begin
  d.slot[c][s].state := S_FREE;
  undefine d.slot[c][s].page;
  undefine d.slot[c][s].entry;
  undefine d.slot[c][s].leader;
  undefine d.slot[c][s].late;
  undefine d.slot[c][s].fault;
  undefine d.slot[c][s].age;
  undefine d.slot[c][s].before_read;
  undefine d.slot[c][s].cycles;
  undefine d.slot[c][s].hit;
end;

procedure to_pending(var d : Regs; c : Core; s : Slot);
begin
  d.slot[c][s].state := S_PENDING;
  undefine d.slot[c][s].entry;
  undefine d.slot[c][s].leader;
  undefine d.slot[c][s].late;
  undefine d.slot[c][s].fault;
  undefine d.slot[c][s].age;
  -- a request looked up again is out of the hit bound
  if SHAPES = 1 then
    d.slot[c][s].hit := false;
    undefine d.slot[c][s].cycles;
  endif;
end;

procedure clear_read(var d : Regs; t : Entry; l : Lane);
begin
  d.channel[t][l].busy := false;
  undefine d.channel[t][l].line;
  undefine d.channel[t][l].orphan;
end;

procedure clear_response(var d : Regs);
begin
  d.response.valid := false;
  undefine d.response.tag;
  undefine d.response.line;
  undefine d.response.orphan;
end;

procedure clear_lookup(var d : Regs);
begin
  d.lookup.valid := false;
  undefine d.lookup.prefetch;
  undefine d.lookup.core;
  undefine d.lookup.slot;
  undefine d.lookup.page;
end;

procedure clear_buffer(var d : Regs);
begin
  d.buffer_valid := false;
  undefine d.buffer_line;
end;

procedure clear_leaf(var d : Regs);
begin
  d.leaf_valid := false;
  undefine d.leaf_line;
end;

procedure clear_inputs();
begin
  input.step := 0;
  undefine input.stimulus;
  undefine input.entry;
  undefine input.core;
  undefine input.slot;
  undefine input.page;
  undefine input.flag;
  undefine input.respond;
  undefine input.tag;
  undefine input.lane;
  undefine input.take;
  undefine input.taker;
  undefine input.core2;
  undefine input.slot2;
  undefine input.page2;
end;

-- a read still in the channel loses its walk
procedure free_entry(var d : Regs; e : Entry);
begin
  for l : Lane do
    if d.channel[e][l].busy then
      d.channel[e][l].orphan := true;
    endif;
  endfor;
  if d.response.valid then
    if d.response.tag = e then
      d.response.orphan := true;
    endif;
  endif;
  for c : Core do
    for s : Slot do
      if d.slot[c][s].state != S_FREE then
        d.slot[c][s].before_read[e] := false;
      endif;
    endfor;
  endfor;
  d.entry[e].phase := E_FREE;
  undefine d.entry[e].page;
  undefine d.entry[e].prefetch;
  undefine d.entry[e].no_fill;
  undefine d.entry[e].probe;
  undefine d.entry[e].shape;
  undefine d.entry[e].wait;
  undefine d.entry[e].waiter;
  undefine d.entry[e].fault;
  undefine d.entry[e].age;
end;

procedure issue_read(var d : Regs; e : Entry);
var l : Lane;
var placed : boolean;
begin
  placed := false;
  for k : Lane do
    if !placed & !d.channel[e][k].busy then
      l := k;
      placed := true;
    endif;
  endfor;
  assert placed "more reads in flight with one tag than the model holds";
  d.channel[e][l].busy := true;
  d.channel[e][l].orphan := false;
  for p : Page do
    d.channel[e][l].line[p].valid := q.memory[p];
    d.channel[e][l].line[p].age := FRESH;
  endfor;

  for c : Core do
    if d.entry[e].waiter[c].present then
      d.entry[e].waiter[c].late := false;
    endif;
  endfor;

  -- ghost: requests accepted before this read
  for c : Core do
    for s : Slot do
      if q.slot[c][s].state != S_FREE then
        d.slot[c][s].before_read[e] := true;
      endif;
    endfor;
  endfor;
end;

procedure age_copies(var d : Regs; p : Page; from : Age; into : Age);
begin
  for t : Entry do
    for l : Lane do
      if d.channel[t][l].busy then
        if d.channel[t][l].line[p].valid & d.channel[t][l].line[p].age = from then
          d.channel[t][l].line[p].age := into;
        endif;
      endif;
    endfor;
  endfor;
  if d.response.valid then
    if d.response.line[p].valid & d.response.line[p].age = from then
      d.response.line[p].age := into;
    endif;
  endif;
  if d.buffer_valid then
    if d.buffer_line[p].valid & d.buffer_line[p].age = from then
      d.buffer_line[p].age := into;
    endif;
  endif;
  if d.leaf_valid then
    if d.leaf_line[p].valid & d.leaf_line[p].age = from then
      d.leaf_line[p].age := into;
    endif;
  endif;
  for e : Entry do
    if d.entry[e].phase = E_COMPLETE | d.entry[e].phase = E_WRITE then
      if d.entry[e].page = p & !d.entry[e].fault & d.entry[e].age = from then
        d.entry[e].age := into;
      endif;
    endif;
    if d.entry[e].phase = E_WALK then
      if d.entry[e].probe = P_VALID & d.entry[e].page = p & d.entry[e].age = from then
        d.entry[e].age := into;
      endif;
    endif;
  endfor;
  for c : Core do
    for s : Slot do
      if d.slot[c][s].state = S_READY | d.slot[c][s].state = S_OFFERED then
        if d.slot[c][s].page = p & !d.slot[c][s].fault & d.slot[c][s].age = from then
          d.slot[c][s].age := into;
        endif;
      endif;
    endfor;
  endfor;
end;

-- followers are looked up again with the slot that they follow
procedure release_followers(var d : Regs; c : Core; s : Slot; e : Entry);
begin
  for f : Slot do
    if q.slot[c][f].state = S_FOLLOWING & MUTANT != 13 then
      if q.slot[c][f].entry = e & q.slot[c][f].leader = s then
        to_pending(d, c, f);
      endif;
    endif;
  endfor;
end;

procedure write_result(var d : Regs; e : Entry);
var s : Slot;
begin
  for c : Core do
    if q.entry[e].waiter[c].present then
      s := q.entry[e].waiter[c].slot;
      assert q.slot[c][s].state = S_WAITING & q.slot[c][s].entry = e "result for a slot that does not expect it";
      -- followers take the result with the slot that they follow
      for f : Slot do
        if q.slot[c][f].state = S_FOLLOWING & MUTANT != 13 then
          if q.slot[c][f].entry = e & q.slot[c][f].leader = s then
            if q.entry[e].fault & (q.entry[e].waiter[c].late | q.slot[c][f].late) then
              to_pending(d, c, f);
            else
              if q.entry[e].fault then
                assert q.slot[c][f].before_read[e] "fault reaches a request accepted after the faulting read was issued";
              endif;
              if SHAPES = 1 then
                undefine d.slot[c][f].cycles;
                undefine d.slot[c][f].hit;
              endif;
              d.slot[c][f].state := S_READY;
              d.slot[c][f].fault := q.entry[e].fault;
              if q.entry[e].fault then
                undefine d.slot[c][f].age;
              else
                d.slot[c][f].age := q.entry[e].age;
              endif;
              undefine d.slot[c][f].entry;
              undefine d.slot[c][f].leader;
              undefine d.slot[c][f].late;
            endif;
          endif;
        endif;
      endfor;
      if q.entry[e].fault & q.entry[e].waiter[c].late & MUTANT != 6 then
        to_pending(d, c, s);
      else
        if q.entry[e].fault then
          assert q.slot[c][s].before_read[e] "fault reaches a request accepted after the faulting read was issued";
        endif;
        if SHAPES = 1 then
          if !isundefined(q.slot[c][s].cycles) then
            assert !(q.slot[c][s].hit & q.slot[c][s].cycles > 9) "hit answered within ten cycles";
          endif;
          undefine d.slot[c][s].cycles;
          undefine d.slot[c][s].hit;
        endif;
        d.slot[c][s].state := S_READY;
        d.slot[c][s].fault := q.entry[e].fault;
        if q.entry[e].fault then
          undefine d.slot[c][s].age;
        else
          d.slot[c][s].age := q.entry[e].age;
        endif;
        undefine d.slot[c][s].entry;
      endif;
    endif;
  endfor;
end;

-- CORE RESET

-- The reset is taken as one edge: the 16 cycles in reset transfer nothing on any port.
procedure core_reset(var d : Regs);
begin
  d.resets_left := 0;
  for c : Core do
    for s : Slot do
      clear_slot(d, c, s);
    endfor;
  endfor;
  clear_lookup(d);
  clear_response(d);
  for e : Entry do
    free_entry(d, e);
  endfor;
  clear_buffer(d);
  clear_leaf(d);
  if MUTANT != 3 & MUTANT != 12 then
    d.discard := reads_busy();
  endif;
  d.inv_ready := false;
  if q.tlbi != T_IDLE then
    d.tlbi := T_SEEN;
  endif;
end;

-- RESERVATION CALENDAR

-- Cycles of the E_WALK phase before the complete cycle, so that the result is written 6 cycles after
-- the search in the normal shape, as in the hit pipeline
function walk_cycles(h : Shape) : 1..6;
begin
  switch h
  case H_LATE: return 3;
  case H_EARLY: return 2;
  case H_NORMAL: return 4;
  case H_DELAYED: return 5;
  else return 6;
  endswitch;
end;

-- Does shape h hold the line buffer (or the stage-2 cache) x cycles after its search?
function holds(h : Shape; x : 0..11; line : boolean) : boolean;
begin
  switch h
  case H_LATE: return line & x = 3 | !line & x = 2;
  case H_EARLY: return line & x = 2 | !line & x = 1;
  case H_NORMAL: return line & (x = 1 | x = 4) | !line & x = 3;
  case H_DELAYED: return line & (x = 2 | x = 5) | !line & x = 4;
  else return false;
  endswitch;
end;

-- Is shape h free for a lookup searched now, against the hit walks in flight?
function shape_free(h : Shape) : boolean;
var since : 0..6;
begin
  for e : Entry do
    if q.entry[e].phase = E_WALK then
      if q.entry[e].probe = P_VALID then
        since := walk_cycles(q.entry[e].shape) - q.entry[e].wait;
        for x : 1..5 do
          if holds(h, x, true) & holds(q.entry[e].shape, x + since, true) |
             holds(h, x, false) & holds(q.entry[e].shape, x + since, false) then
            return false;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return true;
end;

-- A late register-shape walk searched in the last cycle keeps the step record, so no register shape
-- is taken now
function late_waiting() : boolean;
begin
  for e : Entry do
    if q.entry[e].phase = E_WALK then
      if q.entry[e].probe = P_VALID then
        if q.entry[e].shape = H_LATE & q.entry[e].wait = walk_cycles(H_LATE) - 1 then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function choose_shape(leaf : boolean) : Shape;
begin
  if leaf & !late_waiting() then
    if FIX_LATE = 1 & shape_free(H_LATE) then
      return H_LATE;
    endif;
    if shape_free(H_EARLY) then
      return H_EARLY;
    endif;
  endif;
  if shape_free(H_NORMAL) then
    return H_NORMAL;
  endif;
  if shape_free(H_DELAYED) then
    return H_DELAYED;
  endif;
  return H_SLOW;
end;

-- CLOCK EDGE

procedure clock(prefer : Slot; pick : boolean; pc : Core; ps : Slot; ae : Entry; leaf : boolean);
var d : Regs;
var drop : array [Entry] of boolean;
var searching : boolean;
var transfer : boolean;
var t : Entry;
var p : Page;
var c : Core;
var s : Slot;
var hit : boolean;
var leaf_hit : boolean;
var target : Entry;
var busy : boolean;
var chosen : boolean;
var offer_slot : Slot;
begin
  d := q;

  if input.stimulus = X_RESET then
    core_reset(d);
    q := d;
    return;
  endif;

  searching := q.tlbi = T_SEARCH;
  transfer := q.inv_ready;

  -- TLBI search of the walk table
  for e : Entry do
    drop[e] := searching & in_flight(e) & q.entry[e].phase != E_DROPPED
               & covers(q.tlbi_op, q.entry[e].page)
               & !(MUTANT = 7 & q.entry[e].phase = E_WRITE);
  endfor;

  -- L2 response register
  if q.response.valid then
    t := q.response.tag;
    if q.discard > 0 then
      d.discard := q.discard - 1;
    elsif q.entry[t].phase = E_READ then
      assert !q.response.orphan "L2 response taken by a walk that did not issue it";
      if drop[t] then
        free_entry(d, t);
      else
        if !q.entry[t].no_fill then
          d.buffer_valid := true;
          d.buffer_line := q.response.line;
        endif;
        p := q.entry[t].page;
        d.entry[t].phase := E_COMPLETE;
        d.entry[t].fault := !q.response.line[p].valid;
        if q.response.line[p].valid then
          d.entry[t].age := q.response.line[p].age;
        endif;
      endif;
    elsif q.entry[t].phase = E_DROPPED then
      free_entry(d, t);
    elsif MUTANT = 12 then
      -- mutant: a stray response is ignored
    else
      error "L2 response that no walk expects";
    endif;
  endif;
  clear_response(d);

  -- walk steps
  for e : Entry do
    switch q.entry[e].phase
    case E_WALK:
      if q.entry[e].probe = P_VALID & SHAPES = 1 & q.entry[e].wait > 0 then
        d.entry[e].wait := q.entry[e].wait - 1;
      elsif q.entry[e].probe = P_VALID then
        d.entry[e].phase := E_COMPLETE;
        d.entry[e].fault := false;
        undefine d.entry[e].probe;
        undefine d.entry[e].shape;
        undefine d.entry[e].wait;
      elsif q.discard = 0 | MUTANT = 3 | MUTANT = 12 then
        if q.entry[e].probe = P_INVALID & q.buffer_valid then
          clear_buffer(d);
        endif;
        issue_read(d, e);
        d.entry[e].phase := E_READ;
        undefine d.entry[e].probe;
      endif;
    case E_COMPLETE:
      if input.stimulus = X_GO_ON & input.entry = e then
        d.go_on_left := q.go_on_left - 1;
        d.entry[e].phase := E_WALK;
        d.entry[e].probe := P_MISS;
        undefine d.entry[e].fault;
        undefine d.entry[e].age;
      else
        d.entry[e].phase := E_WRITE;
      endif;
    case E_WRITE:
      if !drop[e] then
        write_result(d, e);
        free_entry(d, e);
      endif;
    else
    endswitch;
  endfor;

  -- dropped walks keep their entry while their read is outstanding
  for e : Entry do
    if drop[e] then
      for k : Core do
        if q.entry[e].waiter[k].present then
          release_followers(d, k, q.entry[e].waiter[k].slot, e);
          if MUTANT != 4 then
            to_pending(d, k, q.entry[e].waiter[k].slot);
          endif;
        endif;
      endfor;
      if d.entry[e].phase = E_READ & !(MUTANT = 5 & q.entry[e].phase != E_READ) then
        d.entry[e].phase := E_DROPPED;
        undefine d.entry[e].waiter;
        undefine d.entry[e].fault;
        undefine d.entry[e].age;
      elsif d.entry[e].phase != E_FREE then
        free_entry(d, e);
      endif;
    endif;
  endfor;

  -- lookup search and allocation
  if q.lookup.valid then
    p := q.lookup.page;
    if !q.lookup.prefetch then
      c := q.lookup.core;
      s := q.lookup.slot;
    endif;
    hit := false;
    for e : Entry do
      if (searchable(e) | (MUTANT = 10 & q.entry[e].phase = E_WRITE))
         & q.entry[e].page = p & !(MUTANT = 1 & q.entry[e].phase = E_READ) then
        hit := true;
        target := e;
      endif;
    endfor;
    if hit then
      if q.lookup.prefetch then
        -- prefetch dropped
      elsif FIX_JOIN = 1 & searching & covers(q.tlbi_op, p) then
        to_pending(d, c, s);
      elsif q.entry[target].waiter[c].present then
        d.slot[c][s].state := S_FOLLOWING;
        d.slot[c][s].entry := target;
        d.slot[c][s].leader := q.entry[target].waiter[c].slot;
        d.slot[c][s].late := q.entry[target].phase = E_READ | q.entry[target].phase = E_COMPLETE;
      else
        d.entry[target].waiter[c].present := true;
        d.entry[target].waiter[c].slot := s;
        d.entry[target].waiter[c].late := q.entry[target].phase = E_READ
                                          | q.entry[target].phase = E_COMPLETE;
        d.entry[target].prefetch := false;
        d.slot[c][s].state := S_WAITING;
        d.slot[c][s].entry := target;
      endif;
    elsif q.entry[ae].phase = E_FREE
          & !(q.lookup.prefetch & prefetch_count() >= PREFETCH_LIMIT)
          & !(searching & covers(q.tlbi_op, p) & MUTANT != 8) then
      d.entry[ae].phase := E_WALK;
      d.entry[ae].page := p;
      d.entry[ae].prefetch := q.lookup.prefetch;
      d.entry[ae].no_fill := false;
      undefine d.entry[ae].age;
      -- A usable leaf in the register is taken first. The walk that reads the line loads the register,
      -- here in its allocation cycle, unless the TLBI search of that cycle clears it.
      leaf_hit := false;
      if q.leaf_valid then
        if q.leaf_line[p].valid then
          leaf_hit := true;
        endif;
      endif;
      if leaf_hit then
        d.entry[ae].probe := P_VALID;
        d.entry[ae].age := q.leaf_line[p].age;
      elsif !q.buffer_valid then
        d.entry[ae].probe := P_MISS;
      elsif q.buffer_line[p].valid then
        d.entry[ae].probe := P_VALID;
        d.entry[ae].age := q.buffer_line[p].age;
        if !searching then
          d.leaf_valid := true;
          d.leaf_line := q.buffer_line;
        endif;
      else
        d.entry[ae].probe := P_INVALID;
      endif;
      if SHAPES = 1 & d.entry[ae].probe = P_VALID then
        d.entry[ae].shape := choose_shape(leaf);
        d.entry[ae].wait := walk_cycles(d.entry[ae].shape) - 1;
      endif;
      for k : Core do
        d.entry[ae].waiter[k].present := false;
        undefine d.entry[ae].waiter[k].slot;
        undefine d.entry[ae].waiter[k].late;
      endfor;
      undefine d.entry[ae].fault;
      if !q.lookup.prefetch then
        d.entry[ae].waiter[c].present := true;
        d.entry[ae].waiter[c].slot := s;
        d.entry[ae].waiter[c].late := false;
        d.slot[c][s].state := S_WAITING;
        d.slot[c][s].entry := ae;
        if SHAPES = 1 then
          d.slot[c][s].hit := d.entry[ae].probe = P_VALID;
        endif;
      endif;
    elsif !q.lookup.prefetch then
      -- no entry, or the allocated key matched the TLBI: replay
      to_pending(d, c, s);
    endif;
  endif;

  -- arbiter
  clear_lookup(d);
  if pick then
    d.slot[pc][ps].state := S_LOOKUP;
    d.lookup.valid := true;
    d.lookup.prefetch := false;
    d.lookup.core := pc;
    d.lookup.slot := ps;
    d.lookup.page := q.slot[pc][ps].page;
  elsif input.stimulus = X_PREFETCH & !demand_pending() then
    d.lookup.valid := true;
    d.lookup.prefetch := true;
    d.lookup.page := input.page;
    d.prefetches_left := q.prefetches_left - 1;
  endif;

  -- slot compare of the TLBI
  for k : Core do
    for j : Slot do
      if compared(k, j) then
        to_pending(d, k, j);
      endif;
    endfor;
  endfor;

  -- response handshake and offer
  if input.take then
    c := input.taker;
    for j : Slot do
      if q.slot[c][j].state = S_OFFERED then
        if !q.slot[c][j].fault then
          assert !(q.slot[c][j].age = CONDEMNED | (q.slot[c][j].age = COVERED & transfer))
                 "translation read before a TLBI leaves a port after the TLBI";
        endif;
        clear_slot(d, c, j);
      endif;
    endfor;
  endif;
  -- a free port offers a waiting response at once
  for k : Core do
    busy := false;
    for j : Slot do
      if q.slot[k][j].state = S_OFFERED & !(input.take & input.taker = k) then
        busy := true;
      endif;
    endfor;
    chosen := false;
    if !busy then
      if q.slot[k][prefer].state = S_READY & !compared(k, prefer) then
        chosen := true;
        offer_slot := prefer;
      else
        for j : Slot do
          if q.slot[k][j].state = S_READY & !compared(k, j) then
            chosen := true;
            offer_slot := j;
          endif;
        endfor;
      endif;
    endif;
    if chosen then
      d.slot[k][offer_slot].state := S_OFFERED;
    endif;
  endfor;

  -- cycles since the transfer
  if SHAPES = 1 then
    for k : Core do
      for j : Slot do
        if d.slot[k][j].state = S_PENDING | d.slot[k][j].state = S_LOOKUP | d.slot[k][j].state = S_WAITING then
          if !isundefined(d.slot[k][j].cycles) then
            if d.slot[k][j].cycles < 10 then
              d.slot[k][j].cycles := d.slot[k][j].cycles + 1;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- core requests
  if input.stimulus = X_REQUEST | input.stimulus = X_PAIR then
    d.slot[input.core][input.slot].state := S_PENDING;
    d.slot[input.core][input.slot].page := input.page;
    for e : Entry do
      d.slot[input.core][input.slot].before_read[e] := false;
    endfor;
    if SHAPES = 1 then
      d.slot[input.core][input.slot].cycles := 1;
      d.slot[input.core][input.slot].hit := false;
    endif;
  endif;
  if input.stimulus = X_PAIR then
    d.slot[input.core2][input.slot2].state := S_PENDING;
    d.slot[input.core2][input.slot2].page := input.page2;
    for e : Entry do
      d.slot[input.core2][input.slot2].before_read[e] := false;
    endfor;
    d.slot[input.core2][input.slot2].cycles := 1;
    d.slot[input.core2][input.slot2].hit := false;
  endif;

  -- L2 response captured
  if input.respond then
    d.response.valid := true;
    d.response.tag := input.tag;
    d.response.line := q.channel[input.tag][input.lane].line;
    d.response.orphan := q.channel[input.tag][input.lane].orphan;
    clear_read(d, input.tag, input.lane);
  endif;

  -- TLBI side effects of the search cycle
  if searching then
    for e : Entry do
      if in_flight(e) & d.entry[e].phase != E_FREE & MUTANT != 9 then
        d.entry[e].no_fill := true;
      endif;
    endfor;
    if MUTANT != 11 then
      clear_buffer(d);
    endif;
    if MUTANT != 14 then
      clear_leaf(d);
    endif;
  endif;

  -- TLBI port
  if transfer then
    for k : Page do
      if covers(q.tlbi_op, k) then
        age_copies(d, k, COVERED, CONDEMNED);
      endif;
    endfor;
    d.tlbi := T_IDLE;
    undefine d.tlbi_op;
    d.inv_ready := false;
  else
    switch q.tlbi
    case T_SEEN:
      d.tlbi := T_REGISTERED;
    case T_REGISTERED:
      d.tlbi := T_SEARCH;
    case T_SEARCH:
      d.tlbi := T_WAIT;
    else
    endswitch;
    d.inv_ready := (q.tlbi = T_REGISTERED | q.tlbi = T_SEARCH | q.tlbi = T_WAIT) & !offered_match();
  endif;
  if input.stimulus = X_TLBI then
    d.tlbi := T_SEEN;
    d.tlbi_op.all := input.flag;
    d.tlbi_op.page := input.page;
    d.tlbis_left := q.tlbis_left - 1;
    for k : Page do
      if covers(d.tlbi_op, k) then
        age_copies(d, k, OUTDATED, COVERED);
      endif;
    endfor;
  endif;

  -- operating system
  if input.stimulus = X_REWRITE then
    d.memory[input.page] := input.flag;
    d.rewrites_left := q.rewrites_left - 1;
    age_copies(d, input.page, FRESH, OUTDATED);
  endif;
  if input.stimulus = X_MAP then
    d.memory[input.page] := true;
  endif;

  q := d;
end;

-- STARTSTATE

startstate
begin
  for c : Core do
    for s : Slot do
      clear_slot(q, c, s);
    endfor;
  endfor;
  clear_lookup(q);
  clear_response(q);
  for e : Entry do
    for l : Lane do
      clear_read(q, e, l);
    endfor;
    q.entry[e].phase := E_WALK;
    free_entry(q, e);
  endfor;
  q.discard := 0;
  clear_buffer(q);
  clear_leaf(q);
  for p : Page do
    q.memory[p] := true;
  endfor;
  q.tlbi := T_IDLE;
  undefine q.tlbi_op;
  q.inv_ready := false;
  q.resets_left := RESETS;
  q.prefetches_left := PREFETCHES;
  q.rewrites_left := REWRITES;
  q.tlbis_left := TLBIS;
  q.go_on_left := GO_ON;
  clear_inputs();
end;

-- INPUTS OF THE CYCLE

procedure stimulus(x : Stimulus);
begin
  input.stimulus := x;
  input.step := 1;
end;

rule "no stimulus"
  input.step = 0
==>
begin
  stimulus(X_NONE);
end;

ruleset c : Core; s : Slot; p : Page do
  rule "core sends a request"
    input.step = 0 & q.slot[c][s].state = S_FREE & requests() < REQUESTS
  ==>
  begin
    stimulus(X_REQUEST);
    input.core := c;
    input.slot := s;
    input.page := p;
  end;
end;

-- Two cores transfer in one cycle, so that one of them loses arbitration; with SHAPES only
ruleset c : Core; s : Slot; p : Page; c2 : Core; s2 : Slot; p2 : Page do
  rule "two cores send requests"
    SHAPES = 1 & input.step = 0 & c != c2 & q.slot[c][s].state = S_FREE & q.slot[c2][s2].state = S_FREE
    & requests() + 2 <= REQUESTS
  ==>
  begin
    stimulus(X_PAIR);
    input.core := c;
    input.slot := s;
    input.page := p;
    input.core2 := c2;
    input.slot2 := s2;
    input.page2 := p2;
  end;
end;

ruleset p : Page do
  rule "predictor proposes a prefetch"
    input.step = 0 & !demand_pending() & q.prefetches_left > 0
  ==>
  begin
    stimulus(X_PREFETCH);
    input.page := p;
  end;

  rule "OS maps an invalid descriptor without a TLBI"
    input.step = 0 & !q.memory[p]
  ==>
  begin
    stimulus(X_MAP);
    input.page := p;
  end;
end;

ruleset p : Page; valid : boolean do
  rule "OS rewrites a valid descriptor"
    input.step = 0 & q.memory[p] & q.rewrites_left > 0
  ==>
  begin
    stimulus(X_REWRITE);
    input.page := p;
    input.flag := valid;
  end;
end;

ruleset p : Page; all : boolean do
  rule "inv_valid rises"
    input.step = 0 & q.tlbi = T_IDLE & q.tlbis_left > 0
  ==>
  begin
    stimulus(X_TLBI);
    input.page := p;
    input.flag := all;
  end;
end;

ruleset e : Entry do
  rule "a step that may end the walk goes on"
    input.step = 0 & q.entry[e].phase = E_COMPLETE & q.go_on_left > 0
  ==>
  begin
    stimulus(X_GO_ON);
    input.entry := e;
  end;
end;

rule "core reset alone"
  input.step = 0 & q.resets_left > 0
==>
begin
  stimulus(X_RESET);
  input.step := 2;
  input.respond := false;
  input.take := false;
end;

-- L2 response and response handshake
function offering(k : Core) : boolean;
begin
  return exists s : Slot do q.slot[k][s].state = S_OFFERED endexists;
end;

rule "no L2 response, no handshake"
  input.step = 1
==>
begin
  input.step := 2;
  input.respond := false;
  input.take := false;
end;

ruleset t : Entry; l : Lane do
  rule "L2 response, no handshake"
    input.step = 1 & q.channel[t][l].busy
  ==>
  begin
    input.step := 2;
    input.respond := true;
    input.tag := t;
    input.lane := l;
    input.take := false;
  end;
end;

ruleset k : Core do
  rule "handshake, no L2 response"
    input.step = 1 & offering(k)
  ==>
  begin
    input.step := 2;
    input.respond := false;
    input.take := true;
    input.taker := k;
  end;
end;

ruleset t : Entry; l : Lane; k : Core do
  rule "L2 response and handshake"
    input.step = 1 & q.channel[t][l].busy & offering(k)
  ==>
  begin
    input.step := 2;
    input.respond := true;
    input.tag := t;
    input.lane := l;
    input.take := true;
    input.taker := k;
  end;
end;

-- ARBITER, OFFER AND CLOCK

function free_choice(ae : Entry) : boolean;
begin
  return (exists f : Entry do q.entry[f].phase = E_FREE endexists) -> q.entry[ae].phase = E_FREE;
end;

-- With SHAPES, whether a hit lookup finds its leaf in the register is left free, so that every pair of
-- shapes is reached.
ruleset prefer : Slot; ae : Entry; leaf : boolean do
  rule "clock edge"
    input.step = 2 & free_choice(ae) & (SHAPES = 1 | !leaf)
    & (input.stimulus = X_RESET | !demand_pending())
  ==>
  var c : Core;
  var s : Slot;
  begin
    clock(prefer, false, c, s, ae, leaf);
    clear_inputs();
  end;
end;

ruleset prefer : Slot; ae : Entry; pc : Core; ps : Slot; leaf : boolean do
  rule "clock edge, arbiter grants a request"
    input.step = 2 & free_choice(ae) & (SHAPES = 1 | !leaf)
    & input.stimulus != X_RESET & q.slot[pc][ps].state = S_PENDING
  ==>
  begin
    clock(prefer, true, pc, ps, ae, leaf);
    clear_inputs();
  end;
end;

-- PROPERTIES

invariant "no two walks of one prefix in flight"
  forall e : Entry do forall f : Entry do
    (e != f & walking(e) & walking(f)) -> q.entry[e].page != q.entry[f].page
  endforall endforall;

invariant "a follower and its leader wait on one walk"
  forall c : Core do forall s : Slot do
    q.slot[c][s].state = S_FOLLOWING ->
      (q.slot[c][q.slot[c][s].leader].state = S_WAITING
       & q.slot[c][q.slot[c][s].leader].entry = q.slot[c][s].entry)
  endforall endforall;

invariant "every waiting request is held by its walk"
  forall c : Core do forall s : Slot do
    q.slot[c][s].state = S_WAITING ->
      ((q.entry[q.slot[c][s].entry].phase = E_WALK
        | q.entry[q.slot[c][s].entry].phase = E_READ
        | q.entry[q.slot[c][s].entry].phase = E_COMPLETE
        | q.entry[q.slot[c][s].entry].phase = E_WRITE)
       & q.entry[q.slot[c][s].entry].waiter[c].present
       & q.entry[q.slot[c][s].entry].waiter[c].slot = s)
  endforall endforall;

invariant "prefetch walks within their share"
  prefetch_count() <= PREFETCH_LIMIT;

liveness "every request answered and every TLBI accepted"
  input.step = 0 & q.tlbi = T_IDLE
  & forall c : Core do forall s : Slot do q.slot[c][s].state = S_FREE endforall endforall;
