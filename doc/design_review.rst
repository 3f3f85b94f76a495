Design review
=============

The plan was reviewed twice before design work, each time from the requirements and the plan alone. The
first review worked concrete cases through ordinary operation, limits and mode changes, and budgets. The
second added six cases found by reading. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Test names are bench runs (``+test=NAME``) or
model and flow runs. Where a fix was settled by the protocol models, the counterexample is in the
models note.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Core 0 sends two requests for page P+1 while a prefetch walk of P+1 is in flight. The first takes
       core 0's waiter slot and the second had no outcome.
     - high
     - The second request stays in its request slot and is looked up again once the walk has left the
       table.
     - ``directed``: two and three same-page requests from one core against a walk that misses to the L2
   * - R2
     - A lookup searched in the cycle in which a walk's waiter list is read joins after the read and is
       never answered.
     - high
     - The walk is masked from the lookup search in the cycle in which its waiter list is read and its
       result written (changed by I1). Waiter slots are cleared at allocation.
     - ``directed``: joins in every cycle from 3 before to 3 after completion; pipeline model
   * - R3
     - A walk faulted on P+1, the OS mapped P+1 without a TLBI, and every retry faulted on the buffered
       line.
     - high
     - A faulting descriptor from the line buffer is not trusted. The line is cleared and re-read.
     - ``directed``: map after fault and access flag set after fault, no TLBI
   * - R4
     - A replaced context tag was still carried by walk-cache entries of the old context, and two fills
       could hold one key twice.
     - high
     - A victim has no in-flight walk, its replacement clears the walk-cache valid bits, and one fill at a
       time compares before it allocates.
     - ``random`` and ``directed``: more than 8 address spaces in rotation with shared VAs; ``tables``:
       every context-table entry holding a context one key bit away from the one looked up
   * - R5
     - Fills and re-reads took the single-ported line buffer's cycles, so hits took 11 or more cycles and
       the PTE rate halved.
     - high
     - Lookups reserve their line-buffer and stage-2 cycles, fills use free cycles only, the arriving
       PTE comes from the response register. The bound holds for a request that meets at most one
       other lookup.
     - ``workload``: latency histogram with and without background misses, throughput figures
   * - L1
     - After a core reset alone, a response to a pre-reset read was taken by the new walk in that entry.
     - high
     - The read count is cleared only by the joint reset, responses are discarded until it is zero,
       and no read issues before then.
     - ``reset``: core reset with responses held past the release; message model
   * - L2
     - A walk retired, its translation waited behind ``rsp_ready``, the TLBI found nothing, and the core
       took the stale translation after its TLBI.
     - high
     - Translations waiting in request slots are compared with the TLBI every cycle until it transfers,
       and discarded and looked up again on a match. ``inv_ready`` waits for matching translations
       already offered.
     - ``tlbi_race``: TLBI in each cycle around a completion and against a held response; message model
   * - L3
     - A fill from a read ordered before the OS's rewrite put the old line back after the TLBI cleared the
       buffer.
     - high
     - Every TLBI sets a no-fill bit on every entry in flight.
     - ``tlbi_race``: TLBI between a read's issue and its response, on a shared line
   * - L4
     - A TLBI dropped a prefetch that a demand had joined, and the demand was never answered. A one-bit
       generation let a reused entry take an older read's response.
     - high
     - A dropped walk's waiters are looked up again, and a dropped entry keeps its index until its read
       returns, so the tag is the entry number alone.
     - ``directed``: TLBI and fault on a prefetch with a joined demand, entry reuse with reads
       outstanding; ``tables``: sixteen walks dropped with their reads held, then every entry in turn
   * - L5
     - With the divider gate closed during reset the csr registers never reset; with it open the first
       csr cycle after release was short.
     - high
     - The divider holds the gate open during the joint reset, and the csr reset is released only ahead
       of a whole csr cycle.
     - ``reset``: both release orders and a joint release, with an AXI4-Lite access in the first csr
       cycle after each
   * - B1
     - Line-buffer port budget.
     - high
     - Merged into R5.
     - as R5
   * - B2
     - Hierarchical table attributes do not fit the 64-bit stage-1 walk-cache entry.
     - high
     - Table descriptors carry no hierarchical attributes (specification, descriptor fields).
     - ``directed``: walk-cache hit and full walk of one region give the same attributes
   * - B3
     - M6 and M8 both run horizontally, so the grid had no path from M6 to M8, and the SRAM groups reach
       about 5 W/mm2.
     - high
     - Sparse M7 straps with the kit's cut pitches, dense M5 straps over the macros, drop analysed from
       the cluster grid's landing points.
     - sign-off ``grid`` and ``ir`` checks (not yet run on a routed layout)
   * - B4
     - The plan's own fields give about 10,700 flops and 55,000 to 65,000 cells, and the walk-table region
       was 73% full before buffers.
     - medium
     - Reset on control state only, rows for hold buffers at macro pins, the outline from the first
       synthesis, ``WALK_ENTRIES`` set from that count.
     - first synthesis count and the placed density of the walk-table region (runs/)
   * - B5
     - The stage-1 walk cache overlapped the revision-B pin span on the north edge.
     - medium
     - No macro in the east half of the north edge.
     - floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A walk has moved on to the stage-2 step of its output IPA when a TLBI for one of its table IPAs
       arrives, so neither key matches. A walk inside a 2 MB block misses a TLBI for the block's base VA.
     - high
     - The in-flight TLBI search compares the VMID alone (VMID and ASID for a TLBI by ASID). Finished
       translations are compared exactly, with their page size.
     - ``tlbi_race``: TLBI by IPA on a table IPA, TLBI by VA on a block base
   * - S2
     - Reserving two line-buffer cycles at every grant caps lookups at half the goal.
     - high
     - A lookup reserves its cycles only after the walk-table search shows that it allocates. A join
       reserves nothing, and a walk whose cycles are taken waits in its entry.
     - ``workload``: both throughput figures
   * - S3
     - A TLBI withdraws a response already offered, or the core takes a stale translation after the TLBI.
     - high
     - An offered response stays offered, and ``inv_ready`` waits until matching offered responses have
       transferred. Waiting ones are discarded and looked up again.
     - ``tlbi_race``: TLBI against an offered response with ``rsp_ready`` low
   * - S4
     - A demand joins a walk whose L2 read of an invalid descriptor is in flight, the OS then maps the
       page, and the demand gets the old fault.
     - high
     - A fault goes only to requests accepted before the faulting read was issued. Later ones are looked
       up again.
     - ``directed``: join after the read issue, descriptor rewritten valid
   * - S5
     - An asynchronous reset assertion near a clock edge can reach the L2 read count and the gate
       enables inside their setup window.
     - high
     - Both resets are asserted and released through two plain flip-flops, so every reset path is timed.
     - ``reset``: core reset alone near an L2 request; the reset paths are timed from the synchroniser outputs
   * - S6
     - A restarted walk runs beside a new walk of the same prefix allocated while it was masked.
     - high
     - There is no restart. A dropped walk's waiters are looked up again through the normal search, which
       joins or allocates, so one prefix has one walk.
     - ``directed``: a drop and a new request of the page from another core; both models
   * - M1
     - A lookup joins a walk in the cycle in which the TLBI search drops it, and its request is never
       answered (pipeline model).
     - high
     - The lookup of the search cycle is compared on the in-flight rule and neither joins nor allocates
       on a match.
     - pipeline model; ``tlbi_pipeline``: a second request for the walk's page in each cycle from 4 before
       to 6 after the TLBI is seen, against a demand or a prefetch walk
       (``tests/cases/tlbi_join_in_search_cycle.txt``)
   * - M2
     - A translation written in the TLBI's registration cycle is offered before any compare and
       transfers with the TLBI (pipeline model).
     - high
     - Request slots are compared from the registration cycle.
     - pipeline model; ``tlbi_pipeline``: the TLBI seen in each cycle from 9 before to 3 after the offer,
       with ``rsp_ready`` held 0 to 4 cycles (``tests/cases/tlbi_offer_in_registration_cycle.txt``)

Found in implementation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The mask of the cycle before a result write is predicted before the line-buffer hit is known. When
       the walk misses the line buffer after all, a lookup of that cycle has allocated a second walk of
       the same prefix, and both read the L2.
     - medium
     - The mask is no longer predicted. A step that may end the walk marks its entry in the R stage, and
       the entry is masked only in its D stage and only when the D-stage registers show that the step
       ends the walk. A lookup of the R stage joins, since the waiter list is read in D. No two walks of
       one prefix are in flight, and the lookup match needs no lowest-entry priority.
     - pipeline model: invariant that no two walks of one prefix are in flight, with a last step that
       may go on (``pipeline_go_on``, ``pipeline_go_on_tlbi``); ``make spec`` stops on it with the
       earlier mask. An assertion in the walk table fails any run in which two live entries walk one
       guest key, and ``directed`` has a second core ask for a page in each of 12 cycles around its fast
       walk's stage-2 walk-cache hit whose leaf line is missing, where the line must be read once
       (``+test=merge`` runs this case alone). Both failed with the earlier mask
   * - I2
     - With half of the lookups joining, an allocating fast walk's two line-buffer reads fill every
       line-buffer cycle at one lookup a cycle. Fills, general steps and line-buffer misses then cost
       lookups, 22% of allocations miss both fast shapes, and the workload gives 952 lookups and 918 PTE
       reads per 1000 cycles.
     - high
     - Two leaf registers beside the line buffer hold recently read stage-1 level-3 half lines, and a
       walk whose stage-1 leaf is held takes a register shape, with one line-buffer cycle. Reviewed as
       an architecture change (below).
     - ``workload``: both throughput figures; leaf-register loading, use and clearing cases still to be
       written

Review of the leaf-register change
----------------------------------

The leaf registers (row I2) change the architecture, so the changed sections of the specification and
the microarchitecture and interface notes were reviewed against the requirements alone, before the
RTL was written. The rows are the review's findings R1 to R19 in its order, numbered LR1 to LR19 here to
keep them apart from the first review's rows. Cases marked "to be written" are directed testbench cases
that the specification now gives but the bench does not have yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LR1
     - A lookup hits register 1 in cycle t and takes the register shape. In the same cycle an R-stage
       load replaces register 1 with another half, and the leaf selected in t+1 belongs to another page.
     - high
     - The leaf is selected in the search cycle and registered with the step, so a load or clear at
       the end of that cycle cannot change it.
     - ``leaf``: B's R-stage load replaces the register that A hits in A's search cycle, with A's half
       in register 0 and in register 1; ``random`` and ``workload`` check every translation
   * - LR2
     - Two requests transfer together and both hit. A wins arbitration and takes the register shape
       (line buffer at t+2). B, searched one cycle late, finds its normal shape taken and is answered
       after 11 cycles.
     - medium, a requirement miss
     - A late register shape (stage-2 cache at t+2, line buffer at t+3, answered after 8 cycles) is
       tried first, and the early one (t+1, t+2, 7 cycles) only when the late cycles are taken. "Meets
       one other lookup" is defined in the microarchitecture notes.
     - pipeline model, every ordered pair of shapes with arbitration delay; ``workload`` latency phase;
       ``leaf``: the two-request case above in both arbitration orders, with B's leaf held and not held
       (``tests/cases/register_shape_pair.txt``)
   * - LR3
     - A response with ``l2_rsp_error`` carries data in which a leaf looks usable, and it is loaded
       into a register.
     - high
     - No L2 response loads a register. Its line is loaded when a later walk reads it from the line
       buffer, which an erroneous response never fills.
     - ``leaf``: erroneous L2 response of a stage-1 level-3 line whose leaves look usable, then a lookup
       of a neighbouring page, which must read the line again
   * - LR4
     - A TLBI by ASID searches while a lookup of another ASID of that VMID allocates. The context entry
       is cleared, the new walk has no no-fill bit, and its response loads a register under a context
       tag that a fill then gives to another VMID.
     - high
     - None in the design: the walk allocated in the search cycle already takes its no-fill bit, and a
       fill never replaces an entry that a walk in flight uses. The specification now states both.
     - ``tlbi_pipeline``; ``leaf``: a TLBI by VMID, by ASID or by VA searched from 3 cycles before to 4
       after the search of a lookup whose leaf is held, then walks of another VMID over the same VAs
   * - LR5
     - If a context-table entry stood for a VMID alone, two ASIDs would share register contents.
     - high, conditional
     - None: an entry holds one VMID and ASID pair. The register table says so.
     - ``directed``: twelve address spaces over one VA (row R4)
   * - LR6
     - A context fill replaces the entry that the lookup of the same cycle hits, and the register-shape
       walk runs on under a reassigned tag.
     - high, conditional
     - None in the design: the victim search counts the lookup of the same cycle as a user. The
       specification now states it.
     - ``tables`` and ``random``: more than 8 address spaces in rotation; ``leaf``: a request of the
       entry to be replaced, with its leaf held, transferred at every edge from 6 before to 2 after the
       ninth context's response
   * - LR7
     - An R-stage load and a response load fall in one cycle, pick the same register or put one key in
       both.
     - medium
     - Only R-stage steps load, one a cycle, since response loads were taken out to save area. A load
       goes to the register that holds its key, so a key is never held twice.
     - to be written: a load of a key that a register already holds
   * - LR8
     - A response fills set s and loads a half of that line, while the fill clears every register of
       set s.
     - medium
     - Line clears and fills no longer clear the registers, and the set field is gone. A register holds
       only usable leaves for use, and a usable descriptor changes only with a TLBI.
     - ``directed``: map after fault and access flag set after fault, no TLBI (row R3); ``leaf``: a
       register that holds a leaf that would fault, rewritten valid without a TLBI
   * - LR9
     - Reset of the valid bits and of the replacement state is not given.
     - medium
     - A core reset clears both registers and sets the replacement bit to register 0. An AXI4-Lite reset
       alone leaves them.
     - ``reset``: core reset in mid-traffic and an access in the first cycle after it
   * - LR10
     - "The register that was neither loaded nor hit last" reads two ways, and prefers no empty register.
     - medium
     - The key's own register, then an empty one (register 0 first), then the one that the replacement
       bit does not name. A pending register is never replaced, and a use wins over a load in one cycle.
     - ``leaf``: the register replaced after two loads and after a use (row LR1 case); still to be
       written: a use and a load in one cycle, and a load against a pending register
   * - LR11
     - "Usable" was not tied to the D stage's decode, so a context with a smaller IPA could fault on
       one path and not the other.
     - medium
     - Usable is defined by the D stage's checks of a stage-1 level-3 descriptor. The IPA is 48 bits in
       every context.
     - ``directed``: access flag set after an access-flag fault, no TLBI (row R3); ``leaf``: leaves with
       bit 0 clear, bit 1 clear, AF clear or bits 51:48 set are not taken from a register
   * - LR12
     - The register shape in a protected general-step cycle was undefined.
     - medium
     - A register shape needs no stage-1 cache, so it may be taken in that cycle when its own cycles
       are free. The early form gives way to an urgent general step issued in the search cycle.
     - ``workload`` with background misses
   * - LR13
     - Counters 2, 7 and 9 were ambiguous for register-shape walks.
     - medium
     - Each event is defined by its stage (interface notes, event counters).
     - ``csr`` quiet window; ``leaf``: counters 1 to 14 over one register-shape walk and one normal hit
   * - LR14
     - No figure showed that two registers reach 1000 per 1000 cycles, and four interleaved streams
       would defeat them.
     - medium
     - Measured on the RTL (specification, frozen RTL and die outline). Four independent streams are
       not measured and remain a weakness.
     - ``workload``, seeds 1 to 30
   * - LR15
     - "Every later lookup finds both registers empty" after a TLBI is false once new walks load them.
     - medium
     - The lookup of the next cycle finds both empty, and only walks allocated after the search cycle
       load them again.
     - ``leaf``: TLBI in the search cycle (row LR4 case); lookups searched up to the search cycle take
       the register, and those after it read their leaf line
   * - LR16
     - The utilization start point was given as 50.00% instead of 49.94%, and the change was called
       flip-flops only.
     - low
     - The size paragraph is derived again from trial synthesis and lists the logic.
     - trial synthesis (specification, frozen RTL and die outline)
   * - LR17
     - The FREEZE rule did not say in which ``clk_core`` cycle the write falls.
     - low
     - FREEZE is stated by edges, as CLEAR is.
     - ``csr`` and ``workload``: COUNT0 against the window
   * - LR18
     - The predictor history macro ``fakeram_256x64`` looks out of pattern.
     - low
     - None: it is the kit's name for that size, which has no ``fakeram7_`` version.
     - floorplan check script
   * - LR19
     - The no-fill sentence of the invalidation section omitted the leaf registers.
     - low
     - Added.
     - as LR4

Review of the last change window
--------------------------------

The changes of the last change window (the walk-table completion mask, the context table's fill, the
gate-enable reset registers, the definition of the lookups that meet a request, and the leaf registers
where they touch these) were reviewed from the requirements and the changed sections alone. The review
could not see the unchanged sections or the RTL, so each finding was then checked against the whole
specification and the RTL, and where the outcome shows at the ports, against a directed testbench case
written from the interface notes. The cases are sections of ``directed`` labelled with the row. Rows RW1
to RW25 are the findings in the review's order. "Open" marks a fault in the RTL that is not yet fixed,
with the proposed fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RW1
     - A TLBI by VA invalidates a context entry but clears one stage-1 set only. A new context of another
       VMID is written to that free entry, and its walk of the same VA hits the old context's walk-cache
       entry under the reused tag.
     - high
     - None in the RTL: an entry invalidated since the walk caches were last cleared whole is stale, and a
       fill that writes a stale entry clears both walk caches, their pending fills and the leaf registers.
       The text said this only of a replacement and now says it of every such fill.
     - ``directed`` RW1: all eight entries in use, a TLBI by VA (op 3) and by IPA (op 5) of entry 0's
       VMID, a new VMID over tables at the same IPAs and the same VA; passes
   * - RW2
     - A context read issued before a TLBI returns after it and writes the old roots valid.
     - high
     - None in the RTL: a TLBI search that matches the fill's context marks the read discarded, and the
       fill writes nothing and ends as a retry. The text now states it, with a row in the meeting table.
     - ``directed`` RW2: context line held, descriptor made invalid, TLBI by VMID accepted, line released;
       the request gets the context fault from a second read; passes
   * - RW3
     - A walk dropped while its last step is in R or D has its entry allocated again, and the old step's
       D stage frees or marks the new walk.
     - high, conditional
     - None in the RTL: the entry is freed a cycle after the drop at the earliest and allocated two cycles
       after that, and every step of the walk carries the drop as a kill bit and writes nothing. The rule
       is now in the walk-table entry notes.
     - ``directed`` RW3: a TLBI by VMID in each of 13 cycles across a fast walk, with six requests of
       another VMID that take the freed entry at once; passes
   * - RW4
     - A walk that ends with a context fault has no completion mask, so a lookup joins it as it leaves
       and is never answered.
     - high
     - None in the RTL: a context fault is delivered as a general step whose R stage marks the entry as
       completing. The completing list now names it.
     - ``directed`` RW4: a second core asks for the page in each of 24 cycles after the first, with an
       invalid context descriptor; passes
   * - RW5
     - The completing list omits the register-shape step, so a lookup could join a register-shape walk
       in the cycle in which it leaves.
     - medium
     - None in the RTL: the register-shape step is a stage-2 cache step of the output IPA and marks its
       entry on a hit. The list and the register-shape table now say so.
     - ``directed`` RW5: a second core asks for the page in each of 12 cycles after a register-shape
       walk's request; passes
   * - RW6
     - A context fill is written in the cycle of a TLBI by ASID of another ASID of its VMID. The entry
       stays invalid, and the attached walks have no defined outcome.
     - medium
     - None in the RTL: the attached walks take the invalid entry's tag and finish with its roots, which
       are kept while they use it. The text and the meeting table now say so.
     - ``directed`` RW6: the TLBI's search in each of 10 cycles around the fill's write; passes
   * - RW7
     - The block misses the requirement that every hit returns in at most 10 cycles.
     - medium, a requirement miss
     - Listed as a deviation from the requirements in the interface notes (core ports), with its cause.
       The bound holds only for a hit that meets at most one other lookup. A crowded hit has no bound,
       and the worst figure, 22 cycles, is given there with the traffic that produces it.
     - ``workload`` latency phases
   * - RW8
     - Two definitions of the lookups that meet a request, and an exclusion (protected general steps,
       starved response steps) that a testbench cannot see.
     - medium
     - One definition, in the interface notes; the reservation calendar refers to it. The exclusion is
       stated at the ports: it needs walks that read the L2. It cannot be told apart at the ports from
       other slow hits while such walks are in flight, which stays a weakness.
     - ``workload`` latency phase with background misses (requires the bound there, and passes)
   * - RW9
     - Two hits searched three and two cycles before a third take both its fast shapes, so its walk waits
       for the general scheduler, and the third hit has no bound (RW7). A request for that page from another
       core transfers 7 cycles after it, meets only that walk's lookup, joins the walk and is answered
       after 11 cycles.
     - medium
     - A demand that joins a slow walk (allocated with its context, no fast shape, no L2 read or host-key
       wait since) restarts it on a fast shape in its own search cycle when its context hits and the
       shape's cycles are free. The walk's older steps are killed in the next cycle. A walk with a step in
       its D stage, an R-stage step that may end it, a pending second compare or a host key is not
       restarted, because those steps act before the kill or end the walk anyway. The other way out,
       leaving joins of a waiting walk out of the bound, would have widened the deviation of RW7. The new
       rule has not had a fresh review yet.
     - ``directed`` RW9: joins 7 to 12 cycles after the crowded walk's transfer; 11 cycles at offset 7
       before the fix, 8, 8, 9, 7, 7 and 7 cycles at offsets 7 to 12 after it
   * - RW10
     - Core 0 sends two requests for one warm page in consecutive cycles. The second finds core 0's
       waiter slot on the first's walk taken, is looked up again after the walk has left, and is answered
       after 14 cycles, meeting only the first.
     - medium
     - The second request follows the request that holds its core's waiter slot. Its core port keeps
       that slot's number and a late bit, and gives it the walk's result, or a replay, in the cycle in
       which that slot gets it. A follower that found the walk's read issued is looked up again on a
       fault. This is the proposed mask of request slots kept in the core ports. It needs 3 flip-flops a
       request slot in place of the 6-bit entry number that a blocked slot kept, where a mask in the walk
       table would have added 8 flip-flops to each of 24 entries. The new rule has not had a fresh review
       yet.
     - ``directed`` RW10: 7 and 14 cycles, one request looked up again, before the fix; 7 and 7 cycles,
       none looked up again, after it. The Murphi models hold that a follower and its leader wait on one
       walk
   * - RW11
     - A request blocked on a taken waiter slot is eligible only while the old entry is free, so it can
       starve when the entry is taken again at once.
     - medium
     - None in the RTL: a blocked slot becomes pending in the first cycle after the walk is no longer in
       flight and stays pending until it is granted. The text now says so. Since the fix of RW10 no slot
       is blocked: a second request follows the slot that holds the waiter and goes back to pending with
       it.
     - ``directed`` R1 (two and three same-page requests of one core); ``random``
   * - RW12
     - A search can be delayed without any lookup: by head-of-line blocking behind a blocked slot, or by a
       full walk table, whose outcome was not given.
     - medium
     - None in the RTL for the first: blocked slots, and followers since RW10, are not pending and do
       not take part in arbitration. A request is not granted while the table has no room. The interface notes now give that rule and
       leave a full table out of the bound.
     - ``tables``: sixteen walks dropped with their reads held (row L4); the wait at a full table is not
       checked on its own
   * - RW13
     - "First seen high" reads as an edge, so a TLBI held through a core reset would never be registered.
     - medium
     - None in the RTL: ``inv_valid`` is sampled as a level. The text now says so.
     - ``directed`` RW13: a TLBI kept on the pins through a core reset alone, pending behind an offered
       translation, is accepted after the release; passes
   * - RW14
     - A core reset alone from random register contents leaves a random L2 read count and hangs. The
       overlap that a joint reset needs was not given.
     - medium
     - None in the RTL; the behaviour is inherent, because the count is the only record of reads the L2
       still owes. The specification now says that a single reset starts from a state reached after a
       joint reset, and that two cycles of overlap at the pins clear the count and the divider.
     - ``reset``: minimum lengths alone and together after random traffic
   * - RW15
     - ``rst_csr_n`` alone "returns every CSR to its reset value", which reads as clearing the counters.
       ``CTX_BASE`` reset in traffic leaves old contexts in the context table.
     - medium
     - None in the RTL: the counters are cleared only by the core reset and ``CLEAR``. The reset table and
       the register map now say so, and a change of ``CTX_BASE`` must be followed by a TLBI of every
       context, as the ``reset`` run already does.
     - ``reset``: csr reset alone in traffic, then ``CTX_BASE`` in use
   * - RW16
     - A result written straight into a response register in the TLBI's search cycle leaves after the
       TLBI is accepted.
     - medium
     - None in the RTL: a walk that the TLBI matches is dropped in the search cycle and writes nothing,
       and no result goes straight into a response register while a TLBI is pending. The invalidation
       section now names the cycles, and the meeting table has a row.
     - ``tlbi_pipeline`` (row M2); ``tlbi_race``
   * - RW17
     - The bound ignores a response register that is busy and ``rsp_ready`` held low.
     - medium
     - The bound is now stated with ``rsp_ready`` high from the transfer, no earlier response waiting and
       no TLBI pending, and the extra cycle under a pending TLBI is given.
     - ``workload`` latency phases (``rsp_ready`` high)
   * - RW18
     - A walk-cache fill that waits after its walk has left can outlive a TLBI or a context replacement.
     - high, conditional
     - None in the RTL: the pending fill belongs to the cache and is dropped by every TLBI search and
       every walk-cache clear of the context table, and a clear wins over a fill in one cycle. The walk
       caches section now says so.
     - ``tlbi_race`` (TLBI between a read's issue and its response); ``random``
   * - RW19
     - The merged changes give a starting utilization of 51.03% in the frozen core, over the floorplan's
       51%.
     - medium
     - That figure came from a trial synthesis in another work folder. The flow's synthesis of the
       merged RTL gives 20,313.1 um2, 50.96%, 17 um2 below 51% (specification, frozen RTL and die
       outline), so no cut is needed; the margin is small.
     - ``scripts/check_util.tcl``
   * - RW20
     - The k = 1 argument says that A's normal shape leaves B's late register shape free. Both take the
       stage-2 cache at t+3 and the line buffer at t+4.
     - low
     - Corrected: B's early register form and normal shape are free, so the bound still holds.
     - pipeline model (every ordered pair of shapes)
   * - RW21
     - The cycle of the clear in a two-cycle replacement, the meaning of "stale", the entry chosen in the
       write cycle and the cycle of the matches counted as users were loosely defined.
     - low
     - Defined in the context-table notes: the clear is in the write cycle, "stale" means that the walk
       caches may still hold the tag, the write cycle chooses again, and the matches are those of the
       previous cycle and of the cycle of the victim choice.
     - as RW1
   * - RW22
     - The parts of the minimum reset length add up to 15, not 16.
     - low
     - The sixteenth cycle is the first sampling of the asynchronous input, now named in the sum.
     - ``reset``: minimum lengths
   * - RW23
     - The ``u_gate_counters`` row falls outside the clock-gate table.
     - low
     - Moved into the table.
     - none needed
   * - RW24
     - Whether a request looked up again counts in counters 1 and 3, and whether a lookup that a TLBI
       turns away counts, was not stated.
     - low
     - Stated under the event counters: every search counts in 1 and in 3 or 4, whatever its outcome.
     - not checked by a case of its own
   * - RW25
     - A prefetch in a walk's result cycle sees the walk masked and allocates a new walk of a page just
       translated.
     - low
     - None: no rule is broken, and the cost is one prefetch entry for a few cycles.
     - none

Review of the second change window
----------------------------------

The second change window added followers in the core ports (row RW10) and the restart of a slow walk
on a fast shape (row RW9). Their changed sections were reviewed from the requirements and those sections
alone, and each finding was then checked against the RTL of the window (e8c8031). Where the race could
exist, a directed case drives it at the ports and checks the results against the reference model, the
L2 port rules, the bound (counted as these notes count it) and the design's assertions. The cases are in
the bench run ``joins``, whose sections are named below (``follow``, ``restart`` and ``restart_bound``; the sign-off command takes at most 12 runs, so they share one run). Each new case was also run on a scratch copy
of the RTL, outside the repository, with a mutation that matches its finding, and failed there.

The triage found one fault in the RTL. A demand searched in the cycle in which a step of the slow walk is in its
D stage only joins, because ``restartable`` leaves out every D-stage step, so the walk goes on through
the general scheduler and the hit bound fails. A later demand can then restart the walk and discard its
progress, which is how the case of row RV4 shows up in the RTL, although the restart does clear the slow
mark. The fix (03e2298) lets the walk restart unless its D-stage step reads the L2 or waits on a host
key, and with it sign-off's bench check passed all 17 runs of that branch (bbc8031); in this repository those runs are sections of the run ``joins``. The other findings are faults of
the text, which is now corrected. A second RTL fault, row RV15, was found while checking the rows and is
described after the table. The restart and the followers are not yet in the pipeline Murphi model.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 17 24 20

   * - id
     - finding
     - severity
     - verdict against e8c8031
     - case and result
     - fix
   * - RV1
     - A follower's search outcome arrives in the cycle in which its leader takes the result or is
       looked up again, and the follower misses it.
     - high
     - text only: the core port uses the outcome in its own cycle, and asserts that a leader waits
     - ``follow``, follower race: second request 0 to 13 cycles after a hit, 0 to 59 after an L2 walk
       and a late fault, freed slot reused at once; passes. Fails when the port ignores the outcome of
       the cycle (the leader assertion fires)
     - rule, leader and the lookup edges in the text (c6e1952)
   * - RV2
     - A slot in the follow state does not load its data register, so it returns a stale translation.
     - high
     - text only: the follow state loads the result bus
     - ``follow``, follower race; passes. Fails with zero translations when the follow state does not
       load
     - text (c6e1952)
   * - RV3
     - Two demands restart one slow walk in back-to-back cycles, so every step is killed or the walk
       ends twice.
     - high
     - text only: the restart clears the slow mark, so the second demand only joins
     - ``restart_bound``, restart pair: second demand 1 to 6 cycles after the first; every walk ends
       once with both answered. Keeping the mark gives 12 cycles at offsets 7 and 8
     - text (c6e1952)
   * - RV4
     - A later restart discards the progress of a walk that an earlier demand waits on, which then
       takes 11 to 13 cycles.
     - medium
     - fault in RTL, by another route: the first demand, searched in a D cycle, did not restart
     - ``restart_bound``, restart pair: 11, 12 and 13 cycles at offset 9 with the second demand 3 to 5
       cycles later; fails, listed in pending
     - rvfix 03e2298: 9 cycles. The restart of a walk that missed its stage-1 compare still discards
       its steps; it changes no hit
   * - RV5
     - Which cycle's D and R stages ``restartable`` leaves out is undefined, and a restart could race an
       L2 read or an ending step.
     - high
     - text only: the registers of the search cycle, and the completion mask leaves out killed steps
     - ``restart``: joins 1 to 20 cycles after a crowded walk, with the leaf line in the line buffer or
       read from the L2; passes. Without the D-stage exclusion the L2 tag of a walk is reused
     - text (c6e1952)
   * - RV6
     - A step killed by a restart clears the completing flag after the new step sets it, so a lookup
       joins a walk as it leaves.
     - high
     - no fault: killed selections stop, the other killed steps reach D by the fourth cycle, and a set
       wins over a clear
     - ``restart``: a third request 2 to 8 cycles after the restarting one, on each result cycle;
       passes. With the clear winning, that request is never answered
     - text (c6e1952)
   * - RV7
     - A step killed by a drop is in its D stage after the reused entry's new walk marks it, and a
       waiting step has no bound.
     - high
     - no fault: a killed first step makes no second step, killed steps reach D by the fourth cycle,
       the new walk's first R stage is in the fifth, and a response for a dropped walk is discarded
     - ``directed`` RW3 (a TLBI in each cycle of a walk, entry taken again at once); passes. No case of
       its own
     - text with the cycles (c6e1952)
   * - RV8
     - Whether a follower restarts a slow walk is not stated, and its latency lies outside the bound's
       precondition.
     - medium
     - text only: a follower restarts like any demand
     - ``follow``, follower of a crowded walk: 9 and 10 cycles at offsets 7 to 12 except 11 cycles at
       offset 9, the fault of RV9; fails, listed in pending. Without the follower's restart 13 cycles
     - text and the follower's bound (c6e1952); rvfix 03e2298: 10 cycles at offset 9
   * - RV9
     - A demand that joins a slow walk in a cycle in which it cannot be restarted waits for the general
       scheduler and misses the bound.
     - medium
     - fault in RTL
     - ``restart_bound``: four later hits take the walk's line-buffer cycles; 13 cycles at offset 9;
       fails, listed in pending
     - 03e2298: only a D-stage step that reads the L2 or waits on a host key blocks the restart;
       9 cycles. Open: a walk whose second compare's write is pending, not reached by a case, is left
       out of the bound
   * - RV10
     - The rule that a TLBI search cycle refuses every fill is missing, and the kill-bit text implies a
       fill gate of the same cycle.
     - medium
     - text only: the D stage, the pending fills, the line fill and the leaf loads all refuse in that
       cycle
     - ``tlbi_race``, ``tlbi_pipeline``, ``random``; pass. No case of its own
     - text (c6e1952)
   * - RV11
     - A context fault is given by acceptance time while lateness is decided at the search, and a
       follower's outcome is undefined.
     - medium
     - text only: the issued flag at the search decides, followers through their own late bit
     - ``directed`` RW4; ``follow`` late faults with followers; pass
     - text (c6e1952)
   * - RV12
     - Three definitions of a late join.
     - medium
     - text only: the issued flag, set by the walk's own read or the context read it waits on
     - as RV11
     - one definition (c6e1952)
   * - RV13
     - Which events of killed steps count, and how a relookup with two causes counts, is undefined.
     - medium
     - text only: events count until the kill, one count in 12 for each later search
     - not checked by a case of its own
     - text (c6e1952)
   * - RV14
     - Wording: the context-tag replacement, "never what it reads", "such a step", "it marks", a
       measured figure, the edge count.
     - low
     - text only: the tags differ after a TLBI by another ASID of the VMID, and the count includes both
       end edges
     - none needed
     - text (c6e1952, 7b6a398)
   * - RV15
     - A restart in the R cycle of a stage-2 cache step leaves the entry holding that step's host key
       (found while checking the rows).
     - high
     - fault in RTL
     - ``restart``, host-key case: a third walk of the key is never answered on 0ef874d (then a run
       of its own), and the holder assertion fires on d6922ae
     - f495d22 (next window): no restart in that cycle. The case passes, and sign-off's bench check
       passes 17 of 17 items (15abacf, the RTL of f495d22)

One hazard was found while checking the rows, and is kept as row RV15. A stage-2 cache step takes its
host key in its R stage, and the walk table sets the key's valid bit at the end of that cycle. A demand
searched in that same cycle sees the bit still clear and may restart the walk. The step is then killed,
but the entry keeps the key until its new walk searches a host key of its own, ends its stage-2 walk or
is freed. Two outcomes follow only in narrow cases. When the new walk's stage-2 step finds another walk
holding its key, it parks with its valid bit still set, so two entries hold that key and a third walk's
search reads an OR of two entry numbers. When the new walk ends with a stage-1 fault before any stage-2
search, a walk parked on the old key is woken only by a TLBI.

The host-key case of the ``restart`` run reaches the first outcome (row RV15). A TLBI of a VMID without
walks clears the caches, so the slow walk's stage-2 cache step of its output IPA misses and may not end
the walk. The demand restarts the walk in that step's R cycle, and the restarted walk, which now misses
the stage-1 cache, parks on another walk that holds the stage-1 root's key. On the RTL before the fix, a
third walk of that key waits on the OR of the two entry numbers and is never answered, and the new
assertion that no two live entries hold one host key (d6922ae) fires. No case reaches the second
outcome.

The fix (f495d22) leaves the R cycle of a stage-2 cache step out of ``restartable``, so a restarted
entry never holds a key and both outcomes lose their cause. We chose it over clearing the valid bit on a
restart, as first proposed, because it adds one term to the sequencer's R-stage flops in place of the
late restart signal in every entry's valid bit, with 1.4 um2 left below 51% before it. A hit's only
stage-2 cache step ends its walk and was already left out, so the hit bound does not change. This is a
change for the next window, not in the current layout.
