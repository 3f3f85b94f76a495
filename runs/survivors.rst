Surviving mutants of e8c8031
============================

Sign-off's mutant check on the RTL of e8c8031 left six survivors, three in the draw over all modules
and three in control logic. Four older survivors were checked again on the same bench. Four
cases (S1 to S4) were added, written from the specification and the interface notes, in the bench run
``+test=survivors``, which runs the CSR cases first (the sign-off command takes at most 12 runs, so the
short CSR run shares this one). The RTL was not changed. With the CSR cases ahead of them, the run still
fails on the scratch copy of mutant 98 (S1 at entry 20).

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - what it checks at the ports and counters
     - mutants
   * - S1, followers of a faulting walk
     - With entries 0 to k - 1 held by walks whose leaf reads the L2 holds (k = 0 to 21), two requests
       of one core ask for an invalid page. A follower searched before the walk's leaf read takes the
       fault with its leader, and ``COUNT12`` stays 0. A follower searched after that read was issued,
       with the page made valid meanwhile, is looked up again (``COUNT12`` 1) and gets the translation.
       The L2 tags show that the walks land in entry k.
     - 98, 105, issued flag
   * - S2, restart of a slow walk
     - The RW9 pattern with the crowded hit in every entry, 0 to 23: two lookups three and two cycles
       ahead take both fast shapes, and a request for the page 7 or 8 cycles later meets only the
       waiting walk's lookup, so it must be answered within 10 cycles. For entries 0 and 1 a warm walk
       searched eight cycles ahead ends just before the hit's search and leaves its entry to it.
     - 31
   * - S3, load into the empty register
     - After a core reset, halves A and B are loaded, A is used, and a walk whose leaf line is missing
       empties register 1. The next load must take that empty register, so a page of A still takes the
       late register shape (8 cycles), a page of C too, and a page of B the normal shape (9).
     - 103
   * - S4, a key loaded again
     - With the context in context-table entry 0, K's half is held in register 1, then in register 0.
       Two requests for K's half transfer together (8 and 10 cycles), and the normal-shape one loads K
       again. That load must go to K's register, so a page of Y still takes the late register shape.
     - 6

Method
------

Every mutation was written into one scratch copy of the RTL outside the repository, each behind its
own value of a package variable that a ``+mutant=N`` plusarg sets at time zero, so that one Verilator
build (``-O0``, about two minutes) served all of them and ``+mutant=0`` is the frozen RTL. Mutant 31
names no entry, so it was written for every entry at once and for each entry alone (3100 + entry).
Mutant 6 names no register, so it was written for the read of register 0 (61) and of register 1 (62).
Every mutant ran the new run, and mutants 31, 93 and the four older ones also ran the eleven runs
of e8c8031 in that copy, each stopping at the first failure:

.. code-block:: text

   obj/sim +test=survivors +mutant=N +period_ns=1.111

For the other survivors the "before" column is sign-off's verdict. Each of the six survivors and the
issued flag was then also written alone into a copy of its own, without the plusarg, with mutant 6
once for each register and mutant 31 once for every entry and once for entry 5 alone. The bench was built against each copy as in the quick build of the bench (Verilator
``--binary --timing``, ``-O0``), and the ``survivors`` run failed on every one of the nine, with the
same first failure as in the table below.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before: runs of e8c8031
     - after: first failure
   * - 6 (61, 62)
     - bit 1 of a leaf register's context tag stuck at 1 in the same-key compare
     - survived
     - S4 variant 1 (61) and 0 (62): page of Y answered after 9 cycles, expected 8
   * - 31
     - a walk's slow mark cleared one cycle after it is set
     - survived in sign-off; the scratch copy with every entry mutated fails RW9 at offset 7
     - S2 entry 0 offset 7 (all entries); each of 3100 to 3123 fails at its own entry, 11 cycles
   * - 93
     - allocation or restart no longer holds ``context_external``
     - survived
     - survived, equivalent (below)
   * - 98
     - entry 20's issued flag left out of the search's issued result
     - survived
     - S1 entry 20: the late follower got the fault, model gives the translation
   * - 103
     - an empty register 0 not taken first
     - survived
     - S3: page of A answered after 9 cycles, expected 8
   * - 105
     - entry 12's issued flag always in the search's issued result
     - survived
     - S1 entry 13: early follower looked up again (relookups 1, expected 0)
   * - issued flag (30 of dc6e68f)
     - the issued flag of a new entry set at allocation
     - survived
     - S1 entry 0: early follower looked up again (relookups 1, expected 0)
   * - context term (106 of dc6e68f)
     - context-present term of the issue check stuck
     - caught by ``directed`` (context kept across a TLBI by ASID)
     - unchanged
   * - set clear (108 of dc6e68f)
     - stage-1 set clear of a TLBI by VA stuck at 0
     - caught by ``directed`` (stage-1 hits after the clear)
     - unchanged
   * - relookup pulse (110 of dc6e68f)
     - the relookup pulses left out of the walk-table gate enable
     - survived
     - survived, equivalent (below)

In the scratch copy the ``directed`` run catches mutant 31 through RW9 when every entry is mutated, and of the
single entries 0 to 5 only for entries 2 and 5. Sign-off's mutant must sit on an entry that RW9 does
not crowd, which is why S2 moves the crowded hit through every entry. The issued flag of a new entry
was taken as equivalent before the followers came in. A follower reads the search's issued result, so
the flag is now seen at the ports.

Equivalent mutants
------------------

Mutant 93. ``context_external`` of an entry is read only with its ``context_fault`` flag, at the same
address and in the same cycle, and the D stage uses it only for a step that carries the context
fault. The flag rises only in the statement that also writes ``context_external``. The mutant adds a
write only in a cycle that allocates or restarts the entry, and that cycle clears ``context_fault``
in both designs. So while the flag is set, both designs hold the value written when it rose. The
added write also needs the entry's ``wait_context`` and ``attached`` bits in its allocation cycle,
and a drop clears them while no walk that waits for a context can end.

The relookup pulse. The relookup pulses of core c are registered from the drops of the previous cycle. A
dropped entry stays valid at least into the cycle after its drop, since it is freed no earlier than
that cycle and a completion in the drop cycle is killed. The gate enable therefore has ``any_valid``
high in every cycle in which a pulse is high, and the pulse term never changes the enable.

Sign-off's proof left both undecided when they were drawn, so they count as survivors.

Bench on the frozen RTL
-----------------------

Sign-off's bench check on 4c6b1ad (``signoff run signoff/ptw.toml --only bench -j 3``) passes 15 of 15
items, with the workload at 1000 lookups and 1000 PTE reads per 1000 cycles. The new run takes 1.1 s
of the 23.7 s that the twelve runs take together, and its log ends:

.. code-block:: text

   S1: follower probes read their leaf lines with tags 0/0 1/1 2/2 3/3 4/4 5/5 6/6 7/7 8/8 9/9 10/10 11/11 12/12 13/13 14/14 15/15 16/16 17/17 18/18 19/19 20/20 21/21
   BENCH PASS

Sign-off's mutant check on the same commit (``signoff run signoff/ptw.toml --only mutants -j 3``,
1414 s) then catches 30 of 30 mutants in the draw over all modules and 19 of 20 in control logic,
against 28 and 16 before. Mutant 93 is the one survivor. Mutants 6, 31, 98, 103 and 105 now fail the
``survivors`` run. Sign-off's mutant 6 fails S4 variant 1, so it is the read of register 0, and its
mutant 31 fails S2 at entry 8:

.. code-block:: text

   6,all,caught,test=survivors,"rtl/leaf_registers.sv:59: bit 1 of 'context_tag[r]' stuck at 1, ..."
   31,all,caught,test=survivors,"rtl/walk_sequencer.sv:1579: the value after 'slow[i] <= 1'b0;' stuck at 0, ..."
   93,control,survived,,"rtl/walk_sequencer.sv:1566: ... in the logic of u_walk_sequencer.context_external"
   BENCH FAIL at cycle 10470: S2 entry 8 offset 7: a hit that met 1 other lookups and joined a waiting walk was answered after 11 cycles, over the bound of 10

Open
----

- S1 reaches entries 0 to 21 only. With 22 or more entries taken, the follower is not granted while
  the table has no free entry beyond the leader's, and then allocates a walk of its own.
- Mutant 93 and the relookup pulse are argued equivalent here and not proved. They count as survivors
  whenever sign-off draws them.

Surviving mutants of 80cbff7
============================

Sign-off's mutant check on the RTL of 80cbff7 (run A15) caught 28 of 30 mutants in the draw over all
modules, with mutant 29 proved equivalent and mutant 12 set aside by rule, and 19 of 20 in control
logic, with mutant 103 proved equivalent. Three survived. Mutant 93 makes the same change to ``context_external`` as mutant 93 of e8c8031 (now at line
1570) and is equivalent for the reason given above. Mutant 4 gets case S5 in the ``survivors`` run,
and mutant 9 is argued equivalent below. The RTL was not changed.

.. code-block:: text

   4,all,survived,,"rtl/context_table.sv:291: '(tlbi_search & tlbi_clear_all) | cache_clear' stuck at 0 as the condition of 'stale[k] <= 1'b0;', in the logic of u_context_table.stale"
   9,all,survived,,"rtl/event_counters.sv:58: bit 1 of 'pending[n]' stuck at 1, in the logic of u_event_counters.pending_any (Yosys's $memrd_v2, pin DATA, bit 1 of 3)"

Mutant 4 keeps a context-table entry stale until the next core reset. The microarchitecture notes
(context table) end the stale state when both walk caches are cleared whole, by a TLBI or by a fill
into a stale entry. With the mutant, an entry that was stale before such a clear makes a later fill
into it clear the walk caches again, which no rule of the specification (contexts, invalidation)
allows. Sign-off's runs did not see that extra clear.

Sign-off applies mutant 4 to the flattened netlist, where the loop over the entries is unrolled, and
there it removes the clear of one entry only. Its mutant netlist replaces the select of the mux in
front of ``stale[3]`` (entry 3), and the other seven entries keep both terms:

.. code-block:: text

   assign _09262_ = _09457_ & ~(_09424_[4]);
   assign _05306_ = _09262_ ? 1'h0 : _05304_;
   assign _05304_ = _03115_[3] | _09459_;

The first version of S5 made entries 1 and 2 stale and no others, so it missed sign-off's form of the
mutant, and sign-off's mutant bench with ``+signoff_mutant=4`` passed on it. A mutant can hit any
single entry, so S5 now makes every entry index the stale one in turn. Sign-off's own mutant netlist
and model files of that run, built again with the present bench (Verilator at ``-O0``, the rest of
its command unchanged), pass the ``survivors`` run with no mutant on (``+signoff_mutant=150``) and
fail it with ``+signoff_mutant=4``, at entry 3 only:

.. code-block:: text

   BENCH FAIL at cycle 42601: S5 entry 3, TLBI by ASID, warm page after the next fill: stage-1 walk-cache hits 0 and stage-2 hits 3, expected 1 and 1
   BENCH FAIL at cycle 43597: S5 entry 3, fill into a stale entry, warm page after the next fill: stage-1 walk-cache hits 0 and stage-2 hits 3, expected 1 and 1

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - what it checks at the ports and counters
     - mutants
   * - S5, stale entries after a whole clear
     - After a core reset eight contexts fill the context table in entry order, with context L
       (VMID 81, ASID 1) in entry 1. TLBI term: for each entry t from 0 to 7, a TLBI by VA of the
       only context of its VMID leaves entry t stale and the only free one. Both walk caches are then
       cleared whole by a TLBI by VMID (even t) or by ASID (odd t) of VMID 90, which holds no
       context, and the next fill takes entry t. Fill term: for each t from 1 to 7, a TLBI by VA of
       VMID 81 leaves L's entry 0 and entry t (context (81, 2)) stale. L's next walk refills L into
       entry 0, which clears the walk caches, and the next fill takes entry t. After each whole clear
       L warms a fresh region, and a page of it counts one stage-1 and one stage-2 walk-cache hit
       (``COUNT7`` and ``COUNT8``). A third page walked after the next fill must still count 1 and 1.
     - 4, 41, 42, 400 to 407, 410 to 417, 421 to 427

The figures follow from the interface notes (event counters) and the specification (nested walk). A
walk alone whose VA region and output IPA region are both cached makes one stage-1 cache step and one
stage-2 cache step, so it counts one hit in each. The region's pages lie in different halves of one
leaf table, so none of them takes a register shape, which would count no stage-1 hit. L's region and
its output IPAs are placed in walk-cache set 0x55, which no other walk of the case uses, so no fill
can evict them. A TLBI of operation 0 would not serve for the whole clear. It invalidates L's entry
as well, and with the TLBI term removed every entry that it invalidates stays stale, so the first
fill after it clears the walk caches and the stale bits before L can warm its region.

Method
------

Mutant 4 was written into one scratch copy of the RTL outside the repository, behind a ``+mutant=N``
plusarg read at time zero: 4 is the condition replaced by ``1'b0``, 41 keeps only ``cache_clear`` (the
TLBI term removed), 42 keeps only ``tlbi_search & tlbi_clear_all``, and 0 is the frozen RTL. The
per-entry forms change the condition of entry k alone: 400 + k removes both terms, 410 + k the TLBI
term and 420 + k the fill term. The bench was built twice with sign-off's Verilator command and file
list, at ``-O0`` with two make jobs, once against the RTL of the repository and once against the
scratch copy (about three minutes each). The scratch copy also printed the context table at each fill and whole clear. With
``+mutant=0`` it showed the eight fills into entries 0 to 7, then for each TLBI check entry t alone
stale before the whole clear and the next fill writing entry t without a clear, and for each fill
check entries 0 and t stale, a clear at the write of entry 0 and none at the write of entry t. Each
mutant ran the ``survivors`` run, CSR cases included:

.. code-block:: text

   bench +verilator+seed+1 +test=survivors +period_ns=1.111 +mutant=N

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before: sign-off on 80cbff7
     - after: ``survivors`` run
   * - 4
     - the stale bits never cleared except by reset
     - survived (entry 3 only)
     - fails all 15 checks of S5, first at entry 0
   * - 41
     - the whole clear by a TLBI no longer ends the stale state
     - not drawn
     - fails the 8 TLBI checks, passes the fill checks
   * - 42
     - a fill into a stale entry no longer ends the stale state of the others
     - not drawn
     - fails the 7 fill checks, passes the TLBI checks
   * - 400 to 407
     - both terms removed for entry k
     - not drawn
     - each fails both checks of entry k (400 the TLBI check, entry 0 has no fill check)
   * - 410 to 417
     - TLBI term removed for entry k
     - not drawn
     - each fails the TLBI check of entry k alone
   * - 420
     - fill term removed for entry 0
     - not drawn
     - passes, not reached (below)
   * - 421 to 427
     - fill term removed for entry k
     - not drawn
     - each fails the fill check of entry k alone
   * - 9
     - ``pending_any`` always high
     - survived
     - survived, equivalent (below)
   * - 93
     - allocation or restart no longer writes ``context_external``
     - survived
     - not run, equivalent (above)

Every failure is the check after the next fill. The check before it passes, so the region was warm:

.. code-block:: text

   +mutant=410  BENCH FAIL at cycle 38421: S5 entry 0, TLBI by VMID, warm page after the next fill: stage-1 walk-cache hits 0 and stage-2 hits 3, expected 1 and 1
   +mutant=403  BENCH FAIL at cycle 42601: S5 entry 3, TLBI by ASID, warm page after the next fill: stage-1 walk-cache hits 0 and stage-2 hits 3, expected 1 and 1
   +mutant=427  BENCH FAIL at cycle 50237: S5 entry 7, fill into a stale entry, warm page after the next fill: stage-1 walk-cache hits 0 and stage-2 hits 3, expected 1 and 1

Mutant 403 is the form that sign-off drew. The L2 model saw the same walks read 2,267 lines on
mutant 4, against 2,234 on the frozen RTL.

Mutant 420 cannot be caught by the fill check. When no free entry is clean, the fill takes the
lowest free one, so a free stale entry 0 is itself the entry written. The stale bit that the mutant
leaves on it then has no effect, because only free entries are read and an entry is made stale again
whenever it is invalidated. Entry 0 could stay stale and free past a fill-term clear only while a walk
still uses it (so it is not free), or when a TLBI in the same cycle cancels the write into entry 0.
S5 builds neither case. Mutant 400 covers entry 0 through the TLBI term.

S5 now takes about 14,700 cycles, against about 9,000 before: the ``survivors`` run is 50,055 cycles,
and 35,363 without S5. The runs below used the build against the RTL of the repository. The "before" figures are sign-off's
bench logs of 80cbff7 (``-O1`` build), the "after" ones come from the ``-O0`` build.

.. list-table::
   :header-rows: 1

   * - run
     - before: cycles, result
     - after: cycles, result, wall time
   * - ``survivors``
     - 35,363, pass
     - 50,055, pass, 7.7 s
   * - ``tables,counter_bursts``
     - 139,841, pass
     - 139,841, pass, 21.5 s
   * - ``reset,reset_ready``
     - 30,464, pass
     - 30,464, pass, 4.7 s

Equivalent mutant
-----------------

Mutant 9. ``pending_any`` feeds only ``busy``, the enable of the counters' clock gate, and that gate
clocks nothing but the event counters. With the mutant the enable is always high. The frozen RTL
drops it only in a cycle with ``FREEZE`` set, ``CLEAR`` and the core reset low, and every pending
increment zero. In that cycle each pending register would load zero again and each counter would add
zero, so the edge that the mutant lets through changes no register. The enable and the register
inputs are both taken from that cycle's values, so no edge is shifted either. In each cycle with
``CLEAR``, the core reset or a pending increment, and whenever ``FREEZE`` is clear, both designs have
the enable high. The ``FREEZE`` and ``CLEAR`` edges and the reset therefore give the same counts, and
scan shift forces the gate open in both. Idle power with the counters frozen is the only difference,
and it is not seen at the ports. Sign-off's proof of mutant 9 wrote an empty log, so the mutant counts
as a survivor whenever it is drawn.

Sign-off's ``bench``, ``coverage`` and ``mutants`` checks on bfa1b8a (``signoff run signoff/ptw.toml
--only lock,design,bench,coverage,mutants -j 14``) passed with the present S5: 15 of 15 bench items,
lines 99.88% and branches 99.70%, mutants 29 of 30 over all modules (mutant 4 caught by the
``survivors`` run) and 19 of 20 in control logic. Mutants 9 and 93 survive, as argued above.

Not checked
-----------

- The scratch mutants above ran only the ``survivors`` run, not the other nine (``directed``,
  ``joins``, ``leaf``, three ``random`` seeds, ``tlbi_pipeline``, ``tlbi_race`` and ``workload``).
- Mutant 420 is not caught (above).
- An entry made stale by an eviction is not covered. The fill that evicts an entry writes it in the
  next cycle unless another entry has become free, and that write clears the walk caches at once.
- Mutant 9 is argued equivalent here and not proved.
