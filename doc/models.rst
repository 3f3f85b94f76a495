Protocol models
===============

The walk table, the request slots, the TLBI port and the L2 tags together form a small ordering
protocol, so it was checked in Murphi before the RTL was written. There are two models in ``model/``:

- ``messages.m``, the protocol at message level. Every rule is one message or one atomic step of a
  unit, and a message that its receiver does not expect is an error.
- ``pipeline.m``, the allocation pipeline cycle by cycle. One rule is one clock edge, and every
  register is computed from the values of the cycle that ends, so each stall and bypass is explicit.

``make model`` (``make -C model``) translates each model with Rumur, compiles it with
``cc -std=c11 -O2 -mcx16 -pthread`` and runs it on 4 threads with a 300 s limit. A run passes only
when the verifier ends by itself with "No error found". It runs outside CI.

Both models are at the smallest size at which requests collide, and they record only what the
properties need. Idle fields are undefined, so that a free slot or entry has one state. Cores,
request slots, walk entries and pages are scalarsets, so the checker merges symmetric states.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - cores, request slots
     - 2 cores, 2 slots each, at most 2 requests in flight
   * - walk entries
     - 2, at most 1 of them a prefetch walk (half the entries)
   * - pages
     - A and B, whose descriptors share one 64-byte line; each in its own VMID
   * - L2
     - answers each read once, in any order, after any delay; tag = entry index
   * - line buffer
     - one line
   * - operating system
     - one rewrite of a valid descriptor (to valid or invalid), any number of invalid-to-valid maps
       without a TLBI
   * - TLBI
     - one, a VA operation on A or on B, or all
   * - core reset
     - one, with L2 reads outstanding

A walk is a line-buffer probe followed, on a miss or an invalid descriptor, by one L2 read of the
line. Request slots go through pending, following, waiting, ready and offered. A second request of a
core for a walk whose waiter slot of that core is taken follows the slot that holds it: it takes the
walk's result with that slot, is looked up again with it, and is looked up again on a fault when it
joined while the read was outstanding. The TLBI is seen,
then searches the walk table (drop and replay of matched walks, no-fill bit on every entry in
flight, line buffer cleared, ready translations discarded), and is then compared against the slots
until it transfers. It transfers only when no matching translation is offered. The core reset clears
the core domain, leaves the L2 reads in flight, sets the discard count to their number, and leaves
the TLBI on the port, to be seen again.

Pipeline model
--------------

The pipeline model follows the hit pipeline of the architecture and the rules of the specification.
Cycle s is the first cycle in which ``inv_valid`` is captured.

.. list-table::
   :header-rows: 1

   * - unit
     - cycle behaviour in the model
   * - request slot
     - pending from the transfer; the arbiter grants one pending request a cycle (a prefetch only
       when no demand is pending) into the lookup register
   * - lookup
     - search and allocation in the cycle after the grant; the new entry probes the line buffer in
       that same cycle, as the stage-1 walk-cache read does in the architecture
   * - walk
     - probe hit: complete; otherwise one L2 read, the response captured in the response register
       and taken in the next cycle, with a line-buffer fill unless the no-fill bit is set
   * - leaf register
     - a copy of the line; a usable descriptor in it is taken ahead of the line buffer. It is loaded
       by a walk whose probe hits the line buffer, in its allocation cycle, never in a TLBI search
       cycle. It is cleared by the TLBI search and the core reset, not by a line clear
   * - reservation calendar (``SHAPES`` only)
     - a hit walk takes the first free shape in the order of the specification (late and early
       register shapes when the lookup may use a leaf register and no late register-shape walk was
       searched in the cycle before, then normal and delayed) against the
       line-buffer and stage-2 cycles that the other hit walks hold, and stays in the walk phase until
       its result write falls 6 cycles after the search in the normal shape (5 late, 4 early, 7
       delayed); a walk with no free shape counts as answered 8 cycles after its search
   * - completion
     - complete (a step that may end the walk, open to joins), then write (masked, waiter list read,
       result written to the slots, entry freed at the edge); with ``GO_ON`` set, one complete step in
       the run may go on to another L2 read instead
   * - TLBI
     - seen in s, registered in s+1, searches in s+2 and compares the key being allocated in s+2;
       ``inv_ready`` is registered and is computed from the translations offered in the cycle before
   * - port
     - offers a ready response as soon as it has none offered; the core's ``rsp_ready`` is free

Each cycle takes one stimulus (a request, a prefetch proposal, ``inv_valid`` rising, an OS rewrite
or map, a core reset, a complete step that goes on, or none), at most one L2 response and at most one
response handshake. With ``SHAPES`` a stimulus may also be two requests from two cores, so that one
loses arbitration, and whether a hit lookup finds its leaf in a leaf register is left free, so that
every pair of shapes is reached. The model runs in six configurations, because all of them together
did not finish in five minutes:

.. list-table::
   :header-rows: 1

   * - run
     - demands in flight
     - prefetch proposals
     - core resets
     - other limits
   * - ``pipeline_demand``
     - 2
     - 0
     - 0
     -
   * - ``pipeline_prefetch``
     - 1
     - 2
     - 0
     -
   * - ``pipeline_reset``
     - 1
     - 1
     - 1
     -
   * - ``pipeline_go_on``
     - 2
     - 0
     - 0
     - one step goes on; no TLBI
   * - ``pipeline_go_on_tlbi``
     - 2
     - 0
     - 0
     - one step goes on; no rewrite
   * - ``pipeline_shapes``
     - 2
     - 0
     - 0
     - calendar and hit bound; no TLBI, no rewrite

The two walk entries, the two pages in one line, the one rewrite and the one TLBI are as in the
message model, except where the last column says otherwise.

Properties
----------

Both models check the same properties. The OS rewrite marks every copy of the old descriptor
(in an L2 read in flight, the response register, the line buffer, a walk or a request slot) as
outdated, a TLBI covering it marks those copies when it is seen, and its transfer condemns them.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - one prefix has at most one walking entry
     - message model: invariant over the unmasked entries. Pipeline model: no two walks of one prefix
       in flight, an invariant over every entry from its allocation to its write, dropped entries left
       out
   * - no translation read before a TLBI was seen leaves a port after the TLBI transfers
     - assertion at the response handshake against condemned copies (and, in the pipeline, copies
       taken at the transfer edge itself)
   * - every demand gets exactly one response
     - assertion that a result goes only to a slot waiting on that walk; invariant that every
       waiting request is in its walk's waiter list; liveness below
   * - no L2 response is taken by a walk that did not issue it, across a core reset too
     - a read loses its walk when the walk ends or the core domain resets; taking such a read is an
       assertion failure, and a response that no walk expects is an error
   * - a fault reaches only requests accepted before the faulting read was issued
     - each slot records the reads issued while it was in use; assertion when a fault is written
   * - no deadlock
     - liveness: from every state, a state with every slot free and no TLBI is reachable
   * - a hit answered within ten cycles (``SHAPES`` only)
     - a request whose own lookup allocated a walk that hit has its result written no later than 9
       cycles after its transfer, so ``rsp_valid`` is high by cycle 10; a request looked up again is
       left out

Rumur checks liveness as "always eventually reachable". The core reset is allowed once, in any state,
so that the reset cannot serve as the way out of a hung state.

Results
-------

``make model`` on the repository as it stands (the followers of the second change window included),
run with 2 threads beside a layout run:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - ``messages``
     - 3,840,147
     - 18,359,469
     - 276
     - no error
   * - ``pipeline_demand``
     - 1,825,707
     - 4,443,975
     - 217
     - no error
   * - ``pipeline_prefetch``
     - 1,709,727
     - 4,261,341
     - 263
     - no error
   * - ``pipeline_reset``
     - 1,053,166
     - 2,628,320
     - 139
     - no error
   * - ``pipeline_go_on``
     - 185,695
     - 406,704
     - 18
     - no error
   * - ``pipeline_go_on_tlbi``
     - 158,395
     - 363,394
     - 20
     - no error
   * - ``pipeline_shapes``
     - 10,242
     - 33,462
     - 2
     - no error

The times include the liveness pass, which takes about two thirds of each, and vary by about 15%
between runs on a shared machine. ``pipeline_prefetch`` ended 37 s and ``messages`` 24 s inside the
five-minute limit on 2 threads, so they need the default 4 threads to keep a margin. With the
followers, mutants ``messages_m10`` and ``pipeline_m13`` stop at once on the invariant that a follower
and its leader wait on one walk. The whole of
``make model`` takes about 20 minutes with the builds on 2 threads. A step that goes on, with the
rewrite and the TLBI together, gave 3.6 million states in the demand configuration and ran past five
minutes in the prefetch one, so it is split into the two small runs.

Findings
--------

The message model found no error. The pipeline model found two counterexamples in the first issue of
the specification, both in the cycles around the TLBI search. Each has a testbench case in
``tests/cases/`` with the trace and the stimulus.

.. list-table::
   :header-rows: 1

   * - finding
     - counterexample
     - rule modelled to fix it
   * - a lookup that joins a walk in the TLBI search cycle
     - the lookup joins walk W in s+2 while the search drops W and replays W's waiters; the joined
       request waits on a dropped walk and is never answered (``tlbi_join_in_search_cycle.txt``)
     - in the search cycle the lookup is compared on the in-flight rule whether it would join or
       allocate; a matching lookup neither joins nor allocates, a demand is looked up again and a
       prefetch is dropped
   * - a translation offered in the TLBI registration cycle
     - written to a request slot in s, offered at the edge after s+1 before any slot compare, while
       ``inv_ready``, computed in s+1, rises in s+2; the old translation transfers with or after the
       TLBI (``tlbi_offer_in_registration_cycle.txt``)
     - the request slots are compared with the TLBI from the registration cycle s+1, so no matching
       translation is newly offered from the edge that ends s+1

The leaf-register change brought a third counterexample, in the shapes configuration:

.. list-table::
   :header-rows: 1

   * - finding
     - counterexample
     - rule modelled to fix it
   * - the register shape taken early ahead of a lookup that lost arbitration
     - two requests transfer in one cycle and both hit; the first takes the register shape with the
       line buffer two cycles after its search, the second, searched one cycle later, finds its normal
       shape taken, takes the delayed one and has its result written after 10 cycles
       (``register_shape_pair.txt``)
     - the late register shape (stage-2 cache at t+2, line buffer at t+3) is tried first, and the
       early one only when the late cycles are taken

All three rules are now the specification's. The models carry them as constants ``FIX_JOIN``,
``FIX_COMPARE`` and ``FIX_LATE`` (1 by default) and pass with them. ``make spec`` runs the demand
configuration once with each of the first two earlier rules, and the shapes configuration with the
early register shape first, and passes only when each run stops on its counterexample.

A later change of the RTL's completion mask was checked the same way. With ``FIX_MASK`` at 0 a walk is
masked in its complete cycle as well, as the RTL once did on a prediction made before the line-buffer
hit was known. A lookup in that cycle then allocates a second walk of the prefix while the first has
still to write, and the invariant that no two walks of one prefix are in flight fails
(``spec_mask``). The specification now masks a walk only in its write cycle.

Another result concerns the allocated key. With the line-buffer probe placed in the cycle after
allocation, removing the comparison of the key being allocated broke no property, because such a
walk reads nothing before the search. The comparison is needed because the allocation cycle already
reads a cache (the stage-1 walk cache in the architecture), and the model now probes the line buffer
in that cycle. The specification now gives this reason.

Decisions
---------

The first issue of the specification was silent on the following, so the models decide. The
specification now states each of them except the last three, which are choices of the model that the
RTL should follow or show to be equivalent.

- A walk whose L2 read transfers in the search cycle counts as having a read outstanding. It is
  dropped and keeps its entry until the response is discarded.
- A matched walk's waiters go back to lookup in the search cycle, not when the entry is freed.
- The clear of the line buffer wins over a fill in the same cycle.
- The slot compare wins over an offer in the same cycle.
- A translation that transfers at the same edge as the TLBI counts as leaving after it.
- "Accepted before the faulting read was issued" is kept as a late flag per waiter: a waiter that
  joins while the walk's read is outstanding or returned is late. A request accepted earlier but
  joined later is therefore looked up again, which is safe.
- The TLBI stays on the port through a core reset and is seen again after it.
- A follower is released only with the slot that it follows, in the same step, and an invariant holds
  that a follower and its leader wait on one walk.
- The waiter list is read in the write cycle, as in the D stage of the RTL, so only the write state
  is masked from the lookup. A complete step that goes on stays open to joins, and a request that
  joins a complete step is taken as late.
- An L2 read returns memory as it was when the read was issued; an OS rewrite while the read is in
  flight leaves it with the old descriptor.

One decision of the models differs from the design. Both models take a fault in a request slot as no
translation, so their TLBI neither discards a waiting fault nor waits for an offered one. The
specification compares a fault as a translation of a 4 KB page with nG set, which discards a waiting
fault that the TLBI covers and holds back ``inv_ready`` while such a fault is offered. The models
therefore do not check that rule.

What the models leave out
-------------------------

- The nested walk. A walk is one descriptor read of the line that holds A and B; the line buffer
  stands for the walk caches as well, which follow the same clear and no-fill rules. A step that could
  end the walk and does not (a line-buffer miss or a table descriptor in the RTL) is one more L2 read,
  at most once a run, and only in the two ``go_on`` runs.
- The context table, context fills and tag 63, and the stage-2 step search.
- The predictor itself; prefetch proposals are free inputs of the arbiter.
- ``l2_req_ready`` (always high), ``l2_rsp_error`` (same path as an invalid descriptor), the
  line-buffer reservation and the dropped fills of the hit pipeline, and the arbiter hold.
- ``inv_op`` beyond VA and all. With each page in its own VMID, the VA operation covers the VMID
  rule for walks in flight, and the others differ only in which walks and slots match.
- Request IDs, the AXI4-Lite slave, the CSR reset and the joint reset.
- The length of the core reset. It is taken as one edge, since no port transfers while the domain
  is in reset.
- In the pipeline model, a second stimulus, L2 response or response handshake in one cycle (except
  the pair of requests of the shapes configuration), and more than one of each budgeted event
  (rewrite, TLBI, reset) in one run.
- Of the leaf registers, the second register and the replacement bit: one copy of the line stands for
  both. Loads are made in the allocation cycle rather than in the R stage a cycle or two later, and
  the pending cycle of an SRAM load is left out, so a load that the RTL would drop for a TLBI search
  in between is made and then cleared by that search.
- In the calendar, the general steps, response steps and walk-cache fills, which the bound leaves out
  (a protected general step or a starved response step is outside it), and the early form's give-way
  to a stage-2 fill or an urgent general step. Misses take no calendar cycles. The calendar is checked
  only without TLBI and rewrite, since the protocol runs already cover those with hit walks that
  complete in the cycle after their allocation. Larger sizes, 3 requests in
  flight or prefetch together with 2 demands, ran past five minutes.
- The restart of a slow walk by a joining demand. A walk of the slow shape waits for the general
  scheduler whatever joins it, so the hit bound of such a join is checked only by the bench
  (``directed`` RW9), and the killing of the walk's older steps only by the bench runs.
- The follower's own latency: a follower takes its leader's result but is not held to the bound in
  the shapes configuration.

Deliberate faults
-----------------

Each property was shown to fail. ``make mutants`` builds each model with one fault (constant
``MUTANT``) and passes only when every run stops on the property named; these runs have a 600 s limit,
because a broken liveness property shows only after the whole state space.

.. list-table::
   :header-rows: 1

   * - fault
     - messages
     - pipeline
   * - the lookup ignores walks with a read outstanding
     - one walking entry per prefix
     - no two walks of one prefix in flight
   * - no slot compare by the TLBI
     - stale translation after the TLBI
     - stale translation after the TLBI
   * - no discard count after a core reset
     - response that no walk expects
     - response that no walk expects
   * - the same, with stray responses ignored
     - response taken by a walk that did not issue it
     - response taken by a walk that did not issue it
   * - a dropped walk does not replay its waiters
     - waiting request not held by its walk
     - waiting request not held by its walk
   * - a dropped walk frees its entry with its read outstanding
     - response that no walk expects
     - the same, when the read transfers in the search cycle
   * - the late flag is ignored on a fault
     - fault to a request accepted after the read
     - fault to a request accepted after the read
   * - no no-fill bit
     - stale translation after the TLBI
     - stale translation after the TLBI
   * - the line buffer is not cleared by the TLBI
     - stale translation after the TLBI
     - stale translation after the TLBI
   * - a follower is not released with its leader
     - a follower and its leader wait on one walk
     - a follower and its leader wait on one walk
   * - the write is not suppressed in the search cycle
     -
     - stale translation after the TLBI
   * - the key being allocated is not compared
     -
     - stale translation after the TLBI
   * - the write state is not masked from the lookup
     -
     - waiting request not held by its walk
   * - the leaf register is not cleared by the TLBI
     -
     - stale translation after the TLBI
