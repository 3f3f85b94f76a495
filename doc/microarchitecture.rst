Walk engine microarchitecture
=============================

The walk engine takes one lookup a cycle from the four core ports, searches the walk table, and steps
every walk through one shared step pipeline. A walk that hits the context table, both walk caches and the
line buffer goes through that pipeline twice without stopping and is answered 9 cycles after its
request's transfer. When its stage-1 leaf is in a leaf register it goes through once and is answered
after 8 cycles, or 7 when it takes the early form. Every other walk keeps its state in the two walk-state register files between steps
and is stepped again by the general scheduler. This note gives the formats, the pipeline, the reservation
calendar, the L2 response path, the states of a walk-table entry and of a request slot, and the clock-gate
enables.

Hit pipeline
------------

Cycles are counted from the request's transfer.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - transfer into the core port's input register
   * - 1
     - arbitration over the cores' oldest pending slots; lookup register loaded
   * - 2
     - walk-table search and allocation, context-table lookup, stage-1 walk-cache read (W stage of
       step 1)
   * - 3
     - stage-1 tag compare and way select, line-buffer set, line-buffer read (L stage)
   * - 4
     - line-buffer tag compare, word select (R stage)
   * - 5
     - stage-1 leaf decode (D stage); stage-2 walk-cache read of IPA(27:21) straight from the descriptor
       register (W stage of step 2)
   * - 6
     - stage-2 tag compare, line-buffer read
   * - 7
     - line-buffer tag compare, word select; the entry is marked as completing
   * - 8
     - stage-2 leaf decode, translation composed, result written to the waiters' request slots and
       straight into a free response register; the entry is masked from the lookup search and leaves
       the table
   * - 9
     - ``rsp_valid``

The register shape serves a walk whose stage-1 leaf is held, usable, in a leaf register. It needs no
stage-1 walk-cache compare and no first line-buffer read, so it has one step in the step pipeline. The
late form waits one cycle after the search, so that it stays clear of the normal shape of the next
cycle's lookup. The early form starts one cycle sooner. The step keeps its leaf in one record while
it waits, so no register shape is taken in the cycle after a late one.

.. list-table:: Register shape, late form
   :header-rows: 1

   * - cycle
     - work
   * - 2
     - walk-table search and allocation, context-table lookup, leaf-register compare, leaf selected by
       VA(13:12) and registered; the stage-1 walk cache is read as for every lookup, and its result is
       not used
   * - 3
     - the step waits with its leaf
   * - 4
     - stage-2 walk-cache read of IPA(27:21) from the registered leaf (W stage), PTE read counted
   * - 5
     - stage-2 tag compare, line-buffer read
   * - 6
     - line-buffer tag compare, word select; the entry is marked as completing
   * - 7
     - stage-2 leaf decode, translation composed, result written; the entry is masked from the lookup
       search and leaves the table
   * - 8
     - ``rsp_valid``

The early form does the work of cycles 4 to 8 in cycles 3 to 7.

A walk goes a fast way only when its search allocates, or a demand's search restarts it (below), and
only when the lookup's context hits and the calendar has its cycles free. A walk with a usable leaf in a register tries the late register shape, then the early one,
then the normal shape and then the delayed one, and skips both register shapes in the cycle after a
late one. Any other walk tries the normal shape and then the
delayed one. The delayed shape keeps its stage-1 compare result in registers for one more cycle and
moves everything after it by one cycle. When no shape is free the walk waits in its entry for the
general scheduler. Two lookups can take both fast shapes: normal shapes decided three and two cycles
before the search hold the line buffer in the first and second cycles after it. The shape is chosen
from the leaf-register compare and the calendar before the walk-table search ends, and the search
result only enables it.

The delayed shape makes its compare in the cycle after the search, on a second comparator beside the
L stage, so the stage-1 cache is free for the next lookup. A lookup that allocates without a fast shape
is compared there too. On a hit its walk is written to the register files at its level-3 stage-1 table,
in a cycle that the D stage does not write, and then waits for the general scheduler. It then needs no
stage-1 cache step, which every lookup would cancel. One such walk is handled at a time; a miss, or a
second slow walk, starts at the stage-1 cache step as before.

Restart of a slow walk
~~~~~~~~~~~~~~~~~~~~~~

A walk that allocates with its context but finds no fast shape is marked slow. The mark stays until a D
stage of the walk issues an L2 read or parks it on another walk's host key, and a drop, the walk's end or
a restart clears it. A demand that matches a slow walk, whether it takes a waiter slot or follows,
restarts it when the lookup's context hits and a shape is free. The shape is chosen as for an
allocation, and the first step carries the walk's entry number. The entry's context tag is replaced by
the lookup's. The two differ only when a TLBI of the walk's VMID that did not match the walk (by ASID, of
another ASID) cleared its context entry, and a later fill placed the context in another entry. Both
entries then hold the same roots.

The sequencer offers the slow walks to the search as ``restartable``, from the flip-flops of the search
cycle itself. It leaves out the entry of a D-stage step of that cycle that reads the L2 or waits on a
host key (``d_waits``, decided before the drop check), the entry of the R-stage step of that cycle if it
may end its walk or is a stage-2 cache step, and an entry whose second stage-1 compare or its write is
pending. The walk table leaves out an entry that holds a host key. A stage-2 cache step takes its key in
its R stage, but the valid bit is set only at the end of that cycle, so the table's own check would
miss it. A restart there left the entry holding the killed step's key, and a later walk of that key
could wait on the OR of two holders' numbers and never be woken, so the sequencer leaves that cycle
out. A hit's only stage-2 cache step ends its walk, so the hit bound does not change. A D stage can issue an L2 read in its own cycle, and an
ending R-stage step completes the walk in the next cycle anyway, so neither is taken back. Any other
D-stage step of the walk only writes its state and sets the ready flag, and the restart overrides both:
the walk is marked fresh and not ready, and its fills change no translation. We allowed the restart
there because a demand searched in that cycle otherwise waited for the general scheduler (review row
RV9). The decode of the D stage now reaches the restart decision beside the lookup's key compare. In
the synthesised netlist of f495d22, before placement (SS Liberty, ideal clocks), the registered restart
arrives at 548 ps of the 1,078 ps that the period less the setup uncertainty leaves. A step that is in its L or R stage in the search cycle and does not end the walk is killed
before its D stage, so it issues nothing. Because the restart clears the slow mark at the end of its
cycle, a second demand one cycle later only joins.

The restart and its entry are registered, and in the next cycle every older step of that entry is
killed: a selection, the issue stage, and the W, L, R and D stages. In the L stage the walk's new first
step is told apart by its fast bit. A killed selection or issue-stage step goes no further. The other
killed steps go on to the D stage with their kill bit, which they reach by the fourth cycle after the
search, and write nothing there except a clear of the completing flag. The new walk sets that flag in an
R stage no earlier than the third cycle after the search (early register form), and a set wins over a
clear in the same cycle, so a killed step never unmasks it. The completion mask (``completing_ends``)
leaves out a killed D-stage step. The walk's ready flag is cleared in the restart cycle, so the general
scheduler does not select it again. The joining request is then answered as an allocating one would be,
after 7 to 10 cycles.

Step pipeline
-------------

Every step owns exactly one line-buffer cycle, its L stage, whether or not it reads the line buffer. That
cycle is the step's token: at most one step is in each of the L, R and D stages.

.. list-table:: Step kinds
   :header-rows: 1

   * - kind
     - W stage
     - L stage
     - R stage
     - D stage
   * - stage-1 cache
     - read set VA(27:21)
     - compare context and VA(47:28); on a hit read the level-3 descriptor's line
     - line compare
     - decode the stage-1 level-3 descriptor
   * - stage-2 cache
     - read set IPA(27:21)
     - compare context and IPA(47:28); on a hit read the level-3 descriptor's line
     - line compare, host-key search
     - wait for the walk that holds the host key, or decode, or start the stage-2 walk
   * - table
     - none
     - read the descriptor's line
     - line compare
     - decode
   * - response
     - none
     - line-buffer fill from the L2 response register; descriptor taken from it
     - none
     - decode

A step comes from one of five sources:

- the lookup in its search cycle (first step of a fast walk);
- the D stage of a fast walk's first step (its second step, whose cycles were reserved at allocation);
- the leaf that a register-shape walk took in its search cycle (its only step, a stage-2 cache step
  whose W stage is two cycles after the search, or one in the early form);
- the general scheduler (select, register-file read, issue), which picks ready walks round robin;
- an L2 response for a walk that waits on it.

Decode outcomes in the D stage:

- a stage-1 table descriptor starts the stage-2 translation of the next table IPA;
- a stage-1 leaf starts the stage-2 translation of the output IPA;
- a stage-2 table descriptor moves to the next stage-2 level, and fills the stage-2 walk cache when the
  next level is 3;
- a stage-2 leaf either gives the PA of the next stage-1 table (and fills the stage-1 walk cache when that
  table is at level 3) or completes the walk;
- a missing line, or a faulting descriptor from the line buffer, clears that line and issues the L2 read
  of the line, tagged with the entry number;
- a faulting descriptor from an L2 response, or an L2 error, completes the walk with a fault;
- a stage-2 cache step whose host key (VMID, IPA(47:12)) another walk holds waits until that walk's
  stage-2 walk ends or the walk is dropped, and then looks up the stage-2 walk cache again; otherwise the step takes the host key,
  and keeps it until its own stage-2 walk ends.

A walk that does not go on to its next step at once writes its state to the register files in the D
stage.

Walk-state register files
-------------------------

``u_state_a`` and ``u_state_b`` are read together and written together at the entry number, so a walk's
state is one 128-bit word. The VA, VMID, ASID and context tag are read from the walk table, so they are
not stored here. A walk that has never been written is marked fresh in a flip-flop, and starts at the
context and stage-1 walk-cache step.

.. list-table:: Walk state (``u_state_b`` holds bits 127:64)
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - PA(51:12) of the table to be read
   * - 75:40
     - IPA(47:12) under stage-2 translation
   * - 87:76
     - stage-1 leaf: AttrIndx (2:0), AP (4:3), SH (6:5), nG (7), PXN (8), XN (9), level (11:10)
   * - 89:88
     - stage-2 level
   * - 91:90
     - stage-1 level
   * - 92
     - the stage-2 walk is that of the output IPA
   * - 94:93
     - phase: 0 start, 1 stage-2 walk-cache lookup, 2 stage-2 descriptor read, 3 stage-1 descriptor read
   * - 127:95
     - zero

Walk caches
-----------

Each walk cache has four ways of 128 sets, one ``sram_128x64`` a way, and its valid bits in flip-flops.
The set is address bits 27:21. A fill takes an invalid way of its set, or else the way named by a
two-bit counter. A hit with a parity error counts as a miss.

The compare in the L stage is kept short, because the line-buffer read of the same cycle depends on it:

- the valid bits of the set being read are registered with the SRAM read, with the clears and fills of
  that cycle applied, so the compare starts from flip-flops;
- the parity of each way is checked beside the tag compare, not ahead of it. The line-buffer read starts
  on the compare alone, and a parity error in the hitting way turns the hit into a miss from the R stage
  on, where the step continues as a walk-cache miss;
- the line-buffer set of the descriptor is computed for every way from its table PA, and the hit selects
  one of the four, so only a way select lies between the compare and the line-buffer address.

.. list-table:: Walk-cache entry
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - PA(51:12) of the level-3 table
   * - 59:40
     - VA(47:28) for stage 1, IPA(47:28) for stage 2
   * - 62:60
     - context tag
   * - 63
     - even parity of bits 62:0

Each cache holds one pending fill, written in a cycle that no step has reserved. The fill belongs to the
cache and not to the walk, so it can wait after its walk has left the table. A newer fill replaces a
waiting one, and every TLBI search and every walk-cache clear of the context table drops it. A fill
written in the cycle of a clear loses to it. A walk with its no-fill bit set makes none.

The fill's accept and its write cycle are decided without the drop check of that cycle. A drop comes
only with the TLBI search, which refuses every fill, so the check changed nothing there. On the fourth
pass the TLBI key compare reached the load enables of the 70 pending-fill registers of each cache
through it, and that was the worst setup path at global route. One route remains in the RTL, through
the fast shape that an urgent general step in the issue stage holds back. It is just as redundant, and
synthesis removes it, so the netlist has no path from the TLBI key copies to the fills.

Line buffer
-----------

The line buffer holds 64 lines. Words 0 to 3 of a line are in ``u_data_lo``, words 4 to 7 in
``u_data_hi``, and a read enables only the half that holds the word. The tag is PA(51:12), which is the
PA of the table that holds the line. The set is

``set = PA(11:6) xor reverse(PA(17:12) xor PA(23:18))``

where ``reverse`` swaps bit 0 with bit 5, 1 with 4 and 2 with 3. The reversal puts the tables of
neighbouring pages, which differ in their low bits, on sets far apart, so that the lines of one table do
not evict those of the next.

.. list-table:: Line-buffer tag
   :header-rows: 1

   * - macro
     - bits
     - field
   * - ``u_tag_lo``
     - 20:0
     - tag bits 20:0
   * - ``u_tag_hi``
     - 18:0
     - tag bits 39:21
   * - ``u_tag_hi``
     - 19
     - even parity of the 40-bit tag
   * - ``u_tag_hi``
     - 20
     - spare, zero

Leaf registers
~~~~~~~~~~~~~~

The two leaf registers sit in ``leaf_registers`` inside ``line_buffer``, beside the SRAMs and on their
clock gate. The specification gives their fields and their rules for loading, use and clearing. Each of
the four descriptors is checked and packed on the way in, so the search cycle compares 37 bits a
register and selects a 47-bit leaf, which the sequencer registers with the step. The compare uses the
context-table index of the search cycle, which the fast-walk decision already waits for, and the VA
bits of the lookup register itself, not the comparand copies of the walk-table groups.

A load from the SRAM is made at the end of the R stage on terms that come from flip-flops, and the line
hit of that read is registered and sets the valid bit a cycle later. The tag compare and parity of the
line hit therefore drive one flip-flop instead of the enables of about 230 register bits. A register
that is loaded again with a key that it already holds is empty in that one cycle.

A register-shape walk never writes its stage-1 leaf back. When its stage-2 step does not complete the
walk, the leaf is written to the register files with the rest of the state, as for a fast walk.

Reservation calendar
--------------------

The sequencer keeps, for each cycle up to five ahead, whether the line buffer and the stage-2 walk cache
are held by fast walks. Fast
walks claim first, because the hit bound must hold whatever the miss traffic. Every other claim is made
one or two cycles ahead and gives way to a fast walk decided later.

.. list-table::
   :header-rows: 1

   * - claimant
     - decided in cycle t
     - takes
   * - fast walk, register shape, late form
     - after the search shows it allocates and a leaf register holds its usable leaf
     - stage-2 cache at t+2, line buffer at t+3
   * - fast walk, register shape, early form
     - as above, when the late cycles are taken
     - stage-2 cache at t+1, line buffer at t+2; not taken when a stage-2 fill is due in t or an urgent
       general step is issued in t
   * - fast walk, normal shape
     - after the search shows it allocates
     - stage-1 cache at t, line buffer at t+1, stage-2 cache at t+3, line buffer at t+4
   * - fast walk, delayed shape
     - as above, when the normal shape is taken
     - stage-1 cache at t, second compare at t+1, line buffer at t+2, stage-2 cache at t+4, line buffer at
       t+5
   * - L2 response step
     - from registers
     - the register-file read port at t, line buffer at t+1, unless a fast walk of cycle t takes it
   * - general step
     - from the register-file word
     - walk cache at t+1, line buffer at t+2; cancelled in its W stage when a fast walk takes its
       line-buffer cycle or, for a stage-2 step, its stage-2 cache cycle, or, for a stage-1 step, when a
       lookup reads the stage-1 cache
   * - walk-cache fill
     - when nothing above claims it and no lookup is searched in t or t+1 (stage-1 cache); for the
       stage-2 cache, when no fast walk holds t+1 and no general stage-2 step is issued in t
     - its cache at t+1

A lookup reads the stage-1 walk cache in its search cycle before it knows whether it allocates, so a
general stage-1 step cannot share that cycle. To keep misses from waiting for ever under a steady lookup
stream, a response step that lost its cycle three times in a row takes the next free one ahead of any
fast walk, and a general step issued after three general steps in a row were cancelled or refused is
protected: it keeps its cycles, the lookup of its W cycle does not read the stage-1 cache, and the fast
walk of that lookup waits in its entry instead. Three losses are counted first so that sparse miss traffic
never delays a hit. A response claims the register-file read port without looking up whether its walk
still waits, so a response for a dropped walk costs the general scheduler one read cycle. Fast
walks that allocate in alternate cycles never collide. Without leaf registers that pattern fills every
line-buffer cycle at one lookup a cycle when half of the lookups join, so each fill, general step or
line-buffer miss costs a lookup. A register-shape walk needs one line-buffer cycle instead of two, and
the cycles that it leaves free carry the general steps and fills.

Which lookups meet a request is defined once, in the interface notes (core ports): those searched in
the eight cycles before the request's own search. Only the five cycles before the search matter to the
shapes below, because a fast walk holds cycles up to five ahead. A request that waits for arbitration
meets the lookups granted ahead of it that are searched in that window, so a request delayed by more
than one lookup is left out of the bound.
The hit bound holds for a request that meets at most one other lookup, while no protected general step
or starved response step claims a cycle of its shapes. Either needs three losses in a row first, so
sparse miss traffic never delays a hit. The bound follows from the shapes of two lookups A and B, with A
searched k cycles before B:

- for k = 1, B may have lost arbitration to A and is then searched one cycle late, so it must finish in
  its normal shape or a register shape. A's late register shape (line buffer at t+3) leaves B's normal shape
  free, and B skips the register shapes in that cycle. A's normal shape takes B's late register shape (stage-2 cache at t+3,
  line buffer at t+4) and leaves B's early register form and B's normal shape free. A takes its early form
  or its delayed shape only when another lookup holds cycles, and that lookup would be a third one in
  B's window;
- for k = 2 to 5, B was not delayed by A and has its delayed shape as well, which is free of every shape
  of A that collides with B's normal shape.

The pipeline model checks every ordered pair, with each lookup allowed to hold a register leaf or not
(models note).

L2 response handling
--------------------

The response register beside the pins loads only while ``l2_rsp_ready`` is high. ``l2_rsp_ready`` is
registered and is never high in two cycles in a row, because a response captured at an edge is drained
in the next cycle at the earliest. It is high only while reads are outstanding, and in the cycle that
ends two edges after the response that leaves none outstanding.

.. list-table::
   :header-rows: 1

   * - response
     - action
   * - any, while reads from before a core reset are still counted
     - discarded
   * - tag 63
     - the context table takes words 2 x ASID(1:0) and the next one in the cycle it arrives
   * - a walk that waits on it
     - a response step: the register-file word is read in the first cycle; in the next cycle the line is
       written to the line buffer (unless the walk has its no-fill bit or the line has an error) and the
       descriptor is taken from the register, which is then free
   * - a dropped walk
     - discarded; the entry is freed

The count of outstanding reads goes up one cycle after each request transfer and down at the edge after
each response transfer, even when the core logic enters reset at that edge. Only the joint reset clears
it. After a core reset alone the L2 port discards responses and issues no read until the count is zero.

Context table
-------------

A context fill that must replace an entry picks one that no walk uses. The walk table's users are taken
from a register loaded in the previous cycle, together with the contexts that lookups and retries match
in the previous cycle and in the cycle of the victim choice, since a walk that attached in the previous
cycle shows in the walk table only now. A retry counts even when a drop cancels it in that cycle. A
freed entry therefore becomes a victim one cycle later, and the walk-cache clear does not wait for the
OR over every walk-table entry.

An entry is stale from the cycle after its valid bit falls, by a TLBI or by an eviction, until both walk
caches are cleared whole. Walk-cache entries may still carry its tag while it is stale. A fill writes
only an entry that is invalid and has no users (a free entry). The first free entry that is not stale
is taken, and otherwise the first free one. A fill that writes a stale entry clears every valid bit of
both walk caches, their pending fills and both leaf registers in its write cycle, so a new context never
finds walk-cache entries of the old one under its tag. When no entry is free, the first valid entry
without users is invalidated, which makes it stale, and the fill chooses again in the next cycle, so
such a replacement takes one cycle longer. That choice may take another free entry that has appeared
in the meantime. Every free entry loads the fill registers in every cycle.
Only the valid bit then depends on the victim choice, and the 108 flip-flops of an entry are loaded by
three registers of their own (``load_key``, ``load_stage1``, ``load_stage2``) that hold exactly whether
the entry is free. The fill enable of the second pass fanned out to every flip-flop of an entry from the
victim choice, which followed the lookup compare, and missed setup at SS. An entry that is written while
a TLBI of its VMID is searched stays invalid. When that TLBI does not match the fill's context itself
(a TLBI by ASID of another ASID), the walks attached to the fill still take the entry's tag and go on
with the roots that it holds. The entry keeps its contents while they use it, because an entry with
users is never free.

A context read that is in flight when a TLBI search matches its context (on the walk-table rule for the
operation) is discarded: its fill writes nothing and ends as a retry. Every walk that waited on it looks
up the context table again and starts a new read.

Walk-table entry
----------------

Each entry holds its guest key (VMID, ASID, VA(47:12)), its host key (IPA(47:12) and a valid bit), its
context tag and these flags:

.. list-table::
   :header-rows: 1

   * - flag
     - meaning
   * - valid
     - the entry is in use
   * - demand
     - a demand request waits on the walk; clear for a prefetch walk
   * - dropped
     - a TLBI matched it; masked from every search; freed once its L2 read has returned
   * - completing
     - set in the R stage of a step that may end the walk; masks the entry from the lookup search in
       its D stage if that step ends the walk
   * - no-fill
     - set on every entry in flight at a TLBI
   * - issued
     - the walk's own descriptor read, or the context read that it waits on, was issued; a request whose
       search finds it set is late, and the waiters' late bits are cleared when the walk issues a read
       of its own
   * - outstanding
     - the walk's own L2 read is outstanding
   * - waiter, per core
     - valid, request slot, late

The completing flag is set in the R stage of every stage-2 cache step of the output IPA that hit the
stage-2 walk cache (a fast walk's second step, a register-shape step and a general step), of a response
step, of a step of the output IPA's stage-2 walk at levels 1 to 3, and of the step that delivers a
context fault. A context fault is delivered as a general step of its own: the walks attached to the
failed fill are marked, and each is scheduled once for a step that only ends the walk in its D stage. The flag marks the entry
for the D stage of that step, where the flag is cleared or the entry freed. The mask applies only when
the D stage ends the walk. The sequencer gives that outcome (``completing_ends``) from the D-stage
registers alone, without the drop check, so it meets each entry's key compare beside it and not after
the OR of all matches. A drop needs no term, because a lookup of a dropped walk's key matches the TLBI
of that cycle and neither joins nor allocates.

A dropped walk's entry is freed in the cycle after the drop at the earliest, once no read of its own
is outstanding. The free-entry choice is registered from the valid bits, so the entry is allocated again
two cycles after it is freed at the earliest, the third cycle after the TLBI search. A step of a dropped
walk is killed from the TLBI search cycle on: in that cycle by the search result, and later by a kill bit
that it carries. A killed selection or issue-stage step goes no further, a fast walk's killed first step
makes no second step, and an L2 response for a dropped walk is discarded without a step. Every other
killed step reaches its D stage by the fourth cycle after the search (a late register-shape step in its
waiting cycle is the last), and writes no walk state, result, walk-cache or line-buffer fill, line clear
or L2 read. Of the entry's flags it only clears the completing flag. The new walk of the entry reaches
its first R stage in the fifth cycle after the search at the earliest, so a killed step never marks or
frees it.

Every fill is refused in a TLBI search cycle, whatever the kill bits: the D stage accepts no walk-cache
fill, the pending fills are dropped and no write of them is started, a response step's line-buffer fill
is dropped, and the clear of the leaf registers at the end of that cycle wins over a load. A pending
fill whose write, started in the cycle before, falls in the search cycle loses to the TLBI's clear of its
set, and a set that the TLBI does not clear holds nothing in its scope. The fills therefore need no drop
term. A step killed by a restart fills no walk cache, because its kill bit gates those fills. In the R
stage of the cycle after the restart it may still load a leaf register, which copies the line that it
read and so changes no translation.

A lookup in the R stage of a step that may end the walk joins the walk. This is safe because the waiter list is read in
the D stage, and a slot that gets its search outcome and its result in the same cycle takes the
result. A step that does not end the walk (a line-buffer miss, a table descriptor, a faulting
descriptor from the line buffer) leaves the walk open to joins, so no key is ever held by two unmasked
entries. The lookup match is therefore one-hot and needs no priority between entries.

The sequencer keeps, for each entry, whether the walk is ready for a step, fresh, waiting on its L2 read,
waiting on the context fill (attached to the fill of its own context or not), waiting on another walk's
host key (with that walk's number), whether a context fault is pending, and whether the walk is slow.

The host-key search in the R stage reports a match only when the matching walk still holds the key in the
next cycle, that is, when it is not dropped, freed or releasing its key in that same cycle. The D stage
then needs no lookup of the holder's state.

The lookup comparand and the registered TLBI key each fan out to every entry. The lookup arbiter and the
TLBI register therefore keep one copy of them for each group of eight entries (the search flag and the
two compare flags of the TLBI included), and the walk table compares each entry against its group's
copy. The copies carry a keep attribute in the RTL, because synthesis would otherwise merge equal
registers. A waiter slot's request-slot field loads on every demand lookup of its core while the waiter
is not valid, so it does not wait for the search result.

Request slot
------------

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves for
   * - free
     -
     - pending, or lookup when granted in its transfer's next cycle
   * - pending
     - to be looked up
     - lookup
   * - lookup
     - granted, search outcome not yet back
     - wait, follow, pending (TLBI in the search cycle); with a follow outcome, ready or pending when
       the leader takes its result or is looked up again in that cycle
   * - wait
     - joined or allocated a walk
     - ready or offered with the result, pending on a replay
   * - follow
     - its core's waiter slot on the matching walk was taken, so it follows the slot that holds it
     - ready with that slot's result in the same cycle; pending when that slot is looked up again, or
       on a fault when the walk's read had been issued at its search
   * - ready
     - result stored with its page size and nG
     - offered, or pending when the registered TLBI matches it
   * - offered
     - in the response register
     - free at the transfer

A port offers its oldest ready slot, and otherwise a result arriving in that cycle, which it loads
straight into the response register. A slot in the lookup, wait or follow state has no result yet, so
its data register loads the result bus in every cycle until its own result, or its leader's, arrives.
A follower leaves for ready, never straight for the response register, so it is offered after its
leader. The core port asserts that a follower's leader is in the wait state. The payload of the response
register likewise loads whenever the register is free, and is seen only with ``rsp_valid``.

While a TLBI waits for its transfer, results go to the slots first and are compared there. ``req_ready``
counts the request in flight on the pins, so outside a core reset it is low exactly while four requests
are outstanding.

Clock gates
-----------

Every enable is an OR of registers, and each also holds its gate open during the core reset. The reset
term is a register for each gate (``gate_reset``), loaded from the core reset synchroniser's output.
The gate therefore opens one cycle after that output rises, in the cycle in which the core logic enters
reset, and closes one cycle after it falls, so every unit takes the reset at the same edges. The gates
do not take the core reset itself, because it reaches every unit and its path to the walk table's gate
enable would limit setup timing.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable
   * - ``u_gate_core0`` to ``u_gate_core3``
     - a core port's slots and response register
     - a request in the input register, or a slot in use
   * - ``u_gate_predictor0`` to ``u_gate_predictor3``
     - a stride predictor
     - its busy flag, or a request in its core's input register
   * - ``u_gate_walk_table``
     - lookup arbiter, walk table, context table, TLBI register
     - a valid entry, a pending lookup or prefetch proposal, the lookup register, a pending outcome or
       replay, a context fill, a TLBI
   * - ``u_gate_sequencer``
     - sequencer, register files, both walk caches
     - a valid entry, the lookup register, sequencer activity, a context fill, a TLBI
   * - ``u_gate_line_buffer``
     - line buffer with its leaf registers, L2 port
     - a valid entry, the lookup register, L2 port activity or outstanding reads, a context fill, a TLBI
   * - ``u_gate_counters``
     - event counters
     - the counters' busy flag

Loads and the pending cycle of the leaf registers come from walks, so a valid entry covers them, and
their clears come with a TLBI or a context fill.

The input registers of the core ports, the TLBI input register and the L2 response register run on the
free-running clock.
