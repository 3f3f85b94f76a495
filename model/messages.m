const
  CORES : 2;
  SLOTS : 2;
  ENTRIES : 2;
  REQUESTS : 2;
  PREFETCH_LIMIT : 1;
  LANES : 2;
  REWRITES : 1;
  TLBIS : 1;

  -- deliberate fault for make mutants, 0 for none
  MUTANT : 0;

type
  Core : scalarset(CORES);
  Slot : scalarset(SLOTS);
  Entry : scalarset(ENTRIES);
  Page : scalarset(2);
  Lane : 0..LANES-1;

  -- age of a copy of a valid descriptor against the OS rewrites and TLBIs
  Age : enum { FRESH, OUTDATED, COVERED, CONDEMNED };

  Pte : record
    valid : boolean;
    age : Age;
  end;

  Line : array [Page] of Pte;

  SlotState : enum { S_FREE, S_PENDING, S_FOLLOWING, S_WAITING, S_READY, S_OFFERED };

  RequestSlot : record
    state : SlotState;
    page : Page;
    entry : Entry;
    leader : Slot;      -- a follower's slot that holds its core's waiter
    late : boolean;     -- a follower that joined while the walk's read was outstanding
    fault : boolean;
    age : Age;
    before_read : array [Entry] of boolean;
  end;

  Waiter : record
    present : boolean;
    slot : Slot;
    late : boolean;
  end;

  Phase : enum { E_FREE, E_WALK, E_READ, E_DONE, E_DROPPED };

  WalkEntry : record
    phase : Phase;
    page : Page;
    prefetch : boolean;
    no_fill : boolean;
    waiter : array [Core] of Waiter;
    fault : boolean;
    age : Age;
  end;

  Read : record
    busy : boolean;
    line : Line;
    orphan : boolean;
  end;

  TlbiState : enum { T_IDLE, T_SEEN, T_SEARCHED };

  Operation : record
    all : boolean;
    page : Page;
  end;

var
  slot : array [Core] of array [Slot] of RequestSlot;
  entry : array [Entry] of WalkEntry;
  channel : array [Entry] of array [Lane] of Read;
  discard : 0..ENTRIES*LANES;
  buffer_valid : boolean;
  buffer_line : Line;
  memory : array [Page] of boolean;
  tlbi : TlbiState;
  tlbi_op : Operation;
  resets_left : 0..1;
  rewrites_left : 0..REWRITES;
  tlbis_left : 0..TLBIS;

-- HELPERS

function covers(op : Operation; p : Page) : boolean;
begin
  return op.all | op.page = p;
end;

function walking(e : Entry) : boolean;
begin
  return entry[e].phase = E_WALK | entry[e].phase = E_READ;
end;

function in_flight(e : Entry) : boolean;
begin
  return entry[e].phase != E_FREE;
end;

function prefetch_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if in_flight(e) & entry[e].prefetch then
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
      if slot[c][s].state != S_FREE then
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
      if channel[t][l].busy then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_slot(c : Core; s : Slot);
begin
  slot[c][s].state := S_FREE;
  undefine slot[c][s].page;
  undefine slot[c][s].entry;
  undefine slot[c][s].leader;
  undefine slot[c][s].late;
  undefine slot[c][s].fault;
  undefine slot[c][s].age;
  undefine slot[c][s].before_read;
end;

procedure to_pending(c : Core; s : Slot);
begin
  slot[c][s].state := S_PENDING;
  undefine slot[c][s].entry;
  undefine slot[c][s].leader;
  undefine slot[c][s].late;
  undefine slot[c][s].fault;
  undefine slot[c][s].age;
end;

procedure clear_read(t : Entry; l : Lane);
begin
  channel[t][l].busy := false;
  undefine channel[t][l].line;
  undefine channel[t][l].orphan;
end;

procedure clear_buffer();
begin
  buffer_valid := false;
  undefine buffer_line;
end;

-- ghost: only the read in flight matters
procedure forget_read(e : Entry);
begin
  for c : Core do
    for s : Slot do
      if slot[c][s].state != S_FREE then
        slot[c][s].before_read[e] := false;
      endif;
    endfor;
  endfor;
end;

-- the walk leaves the table
procedure free_entry(e : Entry);
begin
  for l : Lane do
    if channel[e][l].busy then
      channel[e][l].orphan := true;
    endif;
  endfor;
  forget_read(e);
  entry[e].phase := E_FREE;
  undefine entry[e].page;
  undefine entry[e].prefetch;
  undefine entry[e].no_fill;
  undefine entry[e].waiter;
  undefine entry[e].fault;
  undefine entry[e].age;
end;

-- a follower is looked up again with the request that it follows
procedure release_followers(c : Core; s : Slot; e : Entry);
begin
  for f : Slot do
    if slot[c][f].state = S_FOLLOWING & MUTANT != 10 then
      if slot[c][f].entry = e & slot[c][f].leader = s then
        to_pending(c, f);
      endif;
    endif;
  endfor;
end;

procedure clear_waiters(e : Entry);
begin
  for c : Core do
    entry[e].waiter[c].present := false;
    undefine entry[e].waiter[c].slot;
    undefine entry[e].waiter[c].late;
  endfor;
end;

procedure allocate(e : Entry; p : Page; prefetch : boolean);
begin
  entry[e].phase := E_WALK;
  entry[e].page := p;
  entry[e].prefetch := prefetch;
  entry[e].no_fill := false;
  clear_waiters(e);
  undefine entry[e].fault;
  undefine entry[e].age;
end;

procedure join(e : Entry; c : Core; s : Slot);
begin
  entry[e].waiter[c].present := true;
  entry[e].waiter[c].slot := s;
  entry[e].waiter[c].late := entry[e].phase = E_READ;
  entry[e].prefetch := false;
  slot[c][s].state := S_WAITING;
  slot[c][s].entry := e;
end;

-- the line as memory holds it at issue
procedure issue_read(e : Entry);
var l : Lane;
var placed : boolean;
begin
  placed := false;
  for k : Lane do
    if !placed & !channel[e][k].busy then
      l := k;
      placed := true;
    endif;
  endfor;
  assert placed "more reads in flight with one tag than the model holds";
  channel[e][l].busy := true;
  channel[e][l].orphan := false;
  for p : Page do
    channel[e][l].line[p].valid := memory[p];
    channel[e][l].line[p].age := FRESH;
  endfor;
  entry[e].phase := E_READ;

  -- ghost: requests accepted before this read
  for c : Core do
    for s : Slot do
      if slot[c][s].state != S_FREE then
        slot[c][s].before_read[e] := true;
      endif;
    endfor;
  endfor;
end;

-- ghost: move every copy of page p's descriptor from one age to the next
procedure age_copies(p : Page; from : Age; into : Age);
begin
  for t : Entry do
    for l : Lane do
      if channel[t][l].busy then
        if channel[t][l].line[p].valid & channel[t][l].line[p].age = from then
          channel[t][l].line[p].age := into;
        endif;
      endif;
    endfor;
  endfor;
  if buffer_valid then
    if buffer_line[p].valid & buffer_line[p].age = from then
      buffer_line[p].age := into;
    endif;
  endif;
  for e : Entry do
    if entry[e].phase = E_DONE then
      if entry[e].page = p & !entry[e].fault & entry[e].age = from then
        entry[e].age := into;
      endif;
    endif;
  endfor;
  for c : Core do
    for s : Slot do
      if slot[c][s].state = S_READY | slot[c][s].state = S_OFFERED then
        if slot[c][s].page = p & !slot[c][s].fault & slot[c][s].age = from then
          slot[c][s].age := into;
        endif;
      endif;
    endfor;
  endfor;
end;

-- matched walk is dropped and its waiters are looked up again
procedure drop_entry(e : Entry);
begin
  for c : Core do
    if entry[e].waiter[c].present then
      release_followers(c, entry[e].waiter[c].slot, e);
      if MUTANT != 4 then
        to_pending(c, entry[e].waiter[c].slot);
      endif;
    endif;
  endfor;
  clear_waiters(e);
  if entry[e].phase = E_READ & MUTANT != 5 then
    entry[e].phase := E_DROPPED;
    undefine entry[e].fault;
    undefine entry[e].age;
  else
    free_entry(e);
  endif;
end;

-- STARTSTATE

startstate
begin
  for c : Core do
    for s : Slot do
      clear_slot(c, s);
    endfor;
  endfor;
  for e : Entry do
    for l : Lane do
      clear_read(e, l);
    endfor;
    entry[e].phase := E_WALK;
    free_entry(e);
  endfor;
  discard := 0;
  clear_buffer();
  for p : Page do
    memory[p] := true;
  endfor;
  tlbi := T_IDLE;
  undefine tlbi_op;
  resets_left := 1;
  rewrites_left := REWRITES;
  tlbis_left := TLBIS;
end;

-- CORES

ruleset c : Core; s : Slot; p : Page do
  rule "core sends a request"
    slot[c][s].state = S_FREE & requests() < REQUESTS
  ==>
  begin
    slot[c][s].state := S_PENDING;
    slot[c][s].page := p;
    for e : Entry do
      slot[c][s].before_read[e] := false;
    endfor;
  end;
end;

ruleset c : Core; s : Slot do
  rule "core takes a response"
    slot[c][s].state = S_OFFERED
  ==>
  begin
    if !slot[c][s].fault then
      assert slot[c][s].age != CONDEMNED "translation read before a TLBI leaves a port after the TLBI";
    endif;
    clear_slot(c, s);
  end;
end;

-- LOOKUP

ruleset c : Core; s : Slot; e : Entry do
  rule "lookup joins a walk"
    slot[c][s].state = S_PENDING
    & walking(e) & entry[e].page = slot[c][s].page
    & !(MUTANT = 1 & entry[e].phase = E_READ)
  ==>
  begin
    if entry[e].waiter[c].present then
      slot[c][s].state := S_FOLLOWING;
      slot[c][s].entry := e;
      slot[c][s].leader := entry[e].waiter[c].slot;
      slot[c][s].late := entry[e].phase = E_READ;
    else
      join(e, c, s);
    endif;
  end;
end;

ruleset c : Core; s : Slot; e : Entry do
  rule "lookup allocates a walk"
    slot[c][s].state = S_PENDING
    & entry[e].phase = E_FREE
    & !exists f : Entry do
         walking(f) & entry[f].page = slot[c][s].page
         & !(MUTANT = 1 & entry[f].phase = E_READ)
       endexists
  ==>
  begin
    allocate(e, slot[c][s].page, false);
    join(e, c, s);
  end;
end;

-- a prefetch that matches a walk is dropped, which changes nothing
ruleset p : Page; e : Entry do
  rule "prefetch allocates a walk"
    entry[e].phase = E_FREE
    & prefetch_count() < PREFETCH_LIMIT
    & !exists f : Entry do walking(f) & entry[f].page = p endexists
  ==>
  begin
    allocate(e, p, true);
  end;
end;

-- WALK

ruleset e : Entry do
  rule "walk hits the line buffer"
    entry[e].phase = E_WALK
    & buffer_valid & buffer_line[entry[e].page].valid
  ==>
  begin
    entry[e].phase := E_DONE;
    entry[e].fault := false;
    entry[e].age := buffer_line[entry[e].page].age;
  end;

  -- a faulting descriptor from the line buffer is not trusted
  rule "walk reads the L2"
    entry[e].phase = E_WALK
    & !(buffer_valid & buffer_line[entry[e].page].valid)
    & (discard = 0 | MUTANT = 3 | MUTANT = 9)
  ==>
  begin
    if buffer_valid then
      clear_buffer();
    endif;
    issue_read(e);
  end;

  rule "walk writes its result"
    entry[e].phase = E_DONE
  ==>
  var s : Slot;
  begin
    for c : Core do
      if entry[e].waiter[c].present then
        s := entry[e].waiter[c].slot;
        assert slot[c][s].state = S_WAITING & slot[c][s].entry = e "result for a slot that does not expect it";
        -- followers take the result with the slot that they follow
        for f : Slot do
          if slot[c][f].state = S_FOLLOWING & MUTANT != 10 then
            if slot[c][f].entry = e & slot[c][f].leader = s then
              if entry[e].fault & (entry[e].waiter[c].late | slot[c][f].late) then
                to_pending(c, f);
              else
                if entry[e].fault then
                  assert slot[c][f].before_read[e] "fault reaches a request accepted after the faulting read was issued";
                endif;
                slot[c][f].state := S_READY;
                slot[c][f].fault := entry[e].fault;
                if entry[e].fault then
                  undefine slot[c][f].age;
                else
                  slot[c][f].age := entry[e].age;
                endif;
                undefine slot[c][f].entry;
                undefine slot[c][f].leader;
                undefine slot[c][f].late;
              endif;
            endif;
          endif;
        endfor;
        if entry[e].fault & entry[e].waiter[c].late & MUTANT != 6 then
          to_pending(c, s);
        else
          if entry[e].fault then
            assert slot[c][s].before_read[e] "fault reaches a request accepted after the faulting read was issued";
          endif;
          slot[c][s].state := S_READY;
          slot[c][s].fault := entry[e].fault;
          if entry[e].fault then
            undefine slot[c][s].age;
          else
            slot[c][s].age := entry[e].age;
          endif;
          undefine slot[c][s].entry;
        endif;
      endif;
    endfor;
    free_entry(e);
  end;
end;

-- L2

ruleset t : Entry; l : Lane do
  rule "L2 returns a line"
    channel[t][l].busy
  ==>
  var line : Line;
  var orphan : boolean;
  var p : Page;
  begin
    line := channel[t][l].line;
    orphan := channel[t][l].orphan;
    clear_read(t, l);
    if discard > 0 then
      discard := discard - 1;
    elsif entry[t].phase = E_READ then
      assert !orphan "L2 response taken by a walk that did not issue it";
      if !entry[t].no_fill then
        buffer_valid := true;
        buffer_line := line;
      endif;
      p := entry[t].page;
      entry[t].phase := E_DONE;
      entry[t].fault := !line[p].valid;
      if line[p].valid then
        entry[t].age := line[p].age;
      endif;
    elsif entry[t].phase = E_DROPPED then
      free_entry(t);
    elsif MUTANT = 9 then
      -- mutant: a stray response is ignored
    else
      error "L2 response that no walk expects";
    endif;
  end;
end;

-- REQUEST SLOTS

ruleset c : Core; s : Slot do
  rule "port offers a response"
    slot[c][s].state = S_READY
    & !exists k : Slot do slot[c][k].state = S_OFFERED endexists
    & !(tlbi = T_SEARCHED & !slot[c][s].fault & covers(tlbi_op, slot[c][s].page) & MUTANT != 2)
  ==>
  begin
    slot[c][s].state := S_OFFERED;
  end;

  rule "TLBI discards a waiting translation"
    tlbi = T_SEARCHED & slot[c][s].state = S_READY
    & !slot[c][s].fault & covers(tlbi_op, slot[c][s].page)
    & MUTANT != 2
  ==>
  begin
    to_pending(c, s);
  end;
end;

-- OPERATING SYSTEM

ruleset p : Page do
  rule "OS maps an invalid descriptor without a TLBI"
    !memory[p]
  ==>
  begin
    memory[p] := true;
  end;
end;

ruleset p : Page; valid : boolean do
  rule "OS rewrites a valid descriptor"
    memory[p] & rewrites_left > 0
  ==>
  begin
    rewrites_left := rewrites_left - 1;
    memory[p] := valid;
    age_copies(p, FRESH, OUTDATED);
  end;
end;

-- TLBI

ruleset all : boolean; p : Page do
  rule "TLBI is seen"
    tlbi = T_IDLE & tlbis_left > 0
  ==>
  begin
    tlbis_left := tlbis_left - 1;
    tlbi := T_SEEN;
    tlbi_op.all := all;
    tlbi_op.page := p;
    for q : Page do
      if covers(tlbi_op, q) then
        age_copies(q, OUTDATED, COVERED);
      endif;
    endfor;
  end;
end;

rule "TLBI searches the walk table"
  tlbi = T_SEEN
==>
begin
  for e : Entry do
    if in_flight(e) then
      if entry[e].phase != E_DROPPED & covers(tlbi_op, entry[e].page) then
        drop_entry(e);
      endif;
    endif;
    if in_flight(e) & MUTANT != 7 then
      entry[e].no_fill := true;
    endif;
  endfor;
  if MUTANT != 8 then
    clear_buffer();
  endif;
  for c : Core do
    for s : Slot do
      if slot[c][s].state = S_READY then
        if !slot[c][s].fault & covers(tlbi_op, slot[c][s].page) & MUTANT != 2 then
          to_pending(c, s);
        endif;
      endif;
    endfor;
  endfor;
  tlbi := T_SEARCHED;
end;

rule "TLBI transfers"
  tlbi = T_SEARCHED
  & !exists c : Core do exists s : Slot do
       slot[c][s].state = S_OFFERED & !slot[c][s].fault & covers(tlbi_op, slot[c][s].page)
     endexists endexists
==>
begin
  for p : Page do
    if covers(tlbi_op, p) then
      age_copies(p, COVERED, CONDEMNED);
    endif;
  endfor;
  tlbi := T_IDLE;
  undefine tlbi_op;
end;

-- CORE RESET

-- The TLBI stays on the port through the reset and is seen again after it.
rule "core reset alone"
  resets_left > 0
==>
begin
  resets_left := 0;
  for c : Core do
    for s : Slot do
      clear_slot(c, s);
    endfor;
  endfor;
  for e : Entry do
    free_entry(e);
  endfor;
  clear_buffer();
  if MUTANT != 3 & MUTANT != 9 then
    discard := reads_busy();
  endif;
  if tlbi = T_SEARCHED then
    tlbi := T_SEEN;
  endif;
end;

-- PROPERTIES

invariant "one walking entry per prefix"
  forall e : Entry do forall f : Entry do
    (e != f & walking(e) & walking(f)) -> entry[e].page != entry[f].page
  endforall endforall;

invariant "every waiting request is held by its walk"
  forall c : Core do forall s : Slot do
    slot[c][s].state = S_WAITING ->
      ((entry[slot[c][s].entry].phase = E_WALK
        | entry[slot[c][s].entry].phase = E_READ
        | entry[slot[c][s].entry].phase = E_DONE)
       & entry[slot[c][s].entry].waiter[c].present
       & entry[slot[c][s].entry].waiter[c].slot = s)
  endforall endforall;

invariant "a follower and its leader wait on one walk"
  forall c : Core do forall s : Slot do
    slot[c][s].state = S_FOLLOWING ->
      (slot[c][slot[c][s].leader].state = S_WAITING
       & slot[c][slot[c][s].leader].entry = slot[c][s].entry)
  endforall endforall;

invariant "prefetch walks within their share"
  prefetch_count() <= PREFETCH_LIMIT;

liveness "every request answered and every TLBI accepted"
  tlbi = T_IDLE
  & forall c : Core do forall s : Slot do slot[c][s].state = S_FREE endforall endforall;
