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
     - The walk is masked from the lookup search from the cycle before its result is written.
       Waiter slots are cleared at allocation.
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
     - None: both walks return correct translations and later lookups join the lower entry; the cost is
       the duplicate reads. The interface table states the case.
     - ``random`` and ``workload`` check every translation; no run counts the duplicate walks
   * - I2
     - With half of the lookups joining, an allocating fast walk's two line-buffer reads fill every
       line-buffer cycle at one lookup a cycle. Fills, general steps and line-buffer misses then cost
       lookups, 22% of allocations miss both fast shapes, and the workload gives 952 lookups and 918 PTE
       reads per 1000 cycles.
     - high
     - Two leaf registers beside the line buffer hold recently read stage-1 level-3 half lines, and a
       walk whose stage-1 leaf is held takes the register shape, with one line-buffer cycle. Not yet
       reviewed as an architecture change.
     - ``workload``: both throughput figures; leaf-register loading, use and clearing cases still to be
       written
