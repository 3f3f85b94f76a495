Stromboli-PTW interface
=======================

Every input is captured in a flip-flop and every output comes from one. A transfer on a valid/ready
port happens at a rising ``clk`` edge at which both are high. Once a valid is high it stays high, with its
payload stable, until the transfer. Every ready output is registered. ``N`` below is a core number, 0 to 3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - AXI4-Lite-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - holds every clock gate open
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - ``clk``
     - scan shift; chains are inserted in the layout, and the RTL ties ``scan_out`` low
   * - ``coreN_req_valid``, ``coreN_req_ready``
     - in, out
     - 1
     - ``clk``
     - request handshake
   * - ``coreN_req_vmid``, ``coreN_req_asid``
     - in
     - 16, 16
     - ``clk``
     - context
   * - ``coreN_req_va``
     - in
     - 48
     - ``clk``
     - virtual address; bits 11:0 are used only by the predictor
   * - ``coreN_req_pc_hash``
     - in
     - 12
     - ``clk``
     - hashed PC of the access, for the predictor
   * - ``coreN_req_id``
     - in
     - 4
     - ``clk``
     - request ID
   * - ``coreN_rsp_valid``, ``coreN_rsp_ready``
     - out, in
     - 1
     - ``clk``
     - response handshake
   * - ``coreN_rsp_id``
     - out
     - 4
     - ``clk``
     - ID of the request answered
   * - ``coreN_rsp_fault``
     - out
     - 1
     - ``clk``
     - ``rsp_data`` holds a fault syndrome
   * - ``coreN_rsp_data``
     - out
     - 64
     - ``clk``
     - translation or fault syndrome (specification, translation result)
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1
     - ``clk``
     - read request handshake
   * - ``l2_req_pa``
     - out
     - 46
     - ``clk``
     - line address, PA(51:6)
   * - ``l2_req_tag``
     - out
     - 6
     - ``clk``
     - read tag
   * - ``l2_rsp_valid``, ``l2_rsp_ready``
     - in, out
     - 1
     - ``clk``
     - response handshake
   * - ``l2_rsp_tag``
     - in
     - 6
     - ``clk``
     - tag of the read answered
   * - ``l2_rsp_data``
     - in
     - 512
     - ``clk``
     - the line; bits 64w+63:64w hold the doubleword at byte 8w
   * - ``l2_rsp_error``
     - in
     - 1
     - ``clk``
     - the line could not be read
   * - ``inv_valid``, ``inv_ready``
     - in, out
     - 1
     - ``clk``
     - TLBI handshake
   * - ``inv_op``
     - in
     - 3
     - ``clk``
     - operation (specification, invalidation)
   * - ``inv_vmid``, ``inv_asid``
     - in
     - 16, 16
     - ``clk``
     - context of the TLBI
   * - ``inv_addr``
     - in
     - 36
     - ``clk``
     - VA(47:12) or IPA(47:12)
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``clk_csr``
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_csr``
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_csr``
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 12
     - ``clk_csr``
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_csr``
     - AXI4-Lite read data
   * - ``csr_phase``
     - out
     - 1
     - ``clk``
     - high in the core cycle that ends with a ``clk_csr`` rising edge

Core ports
----------

Each core port holds four request slots. ``req_ready`` is low while all four are in use and while the
core domain is in reset (specification, clocks, resets and modes). A slot is taken at the request's
transfer and freed at its response's transfer. A core must not send an ID that is still outstanding on
its port.

Responses of one core may come back in any order, and the ID tells them apart. A port offers at most one
response at a time, and keeps it offered, unchanged, until ``rsp_ready`` takes it.

A request that hits the context table, both walk caches and the line buffer, and meets at most one other
lookup, is answered with ``rsp_valid`` high at most 10 cycles after the cycle of its transfer.
The figure counts the ``clk`` edges from the edge at which the request transfers to the first edge
after which ``rsp_valid`` is high, both included, so it equals the cycle number of ``rsp_valid`` in the
hit pipeline tables of the microarchitecture notes (9 for the normal shape). The bound assumes that
``rsp_ready`` is high from the transfer on, that no
earlier response of the port is waiting, and that no TLBI is pending. A result that arrives while a TLBI
is pending goes to its request slot and is offered one cycle later.

Another lookup (a demand, a prefetch, or a request looked up again) meets the request when it is
searched in the walk table in one of the eight cycles before the request's own search. Lookups searched
before the request transfers count as well. This is the only definition of meeting. A request that
waits for arbitration behind other lookups meets those searched in that window. A request is not granted while the walk
table has no free entry beyond those that the lookups granted in the two cycles before may take, so
while the table is full a hit waits without meeting any lookup. The bound does not hold then.

A fast walk holds line-buffer cycles up to five cycles after its search, and a general step or an L2
response step that lost its cycle to lookups three times in a row is protected and can take the cycles
of a later search (*Walk engine microarchitecture*, reservation calendar). The bound does not hold for
a hit whose shapes such a step takes. At the ports this needs walks that read the L2, with their steps
refused by lookups, so it cannot happen while no walk that reads the L2 is in flight. Two lookups
searched three and two cycles before a hit's search take the cycles of both its shapes, and the hit then
waits for the general scheduler. A later demand for that page that meets only the waiting walk's lookup
restarts the walk on a fast shape (*Stromboli-PTW specification*, walk merging and invalidation), so it
is answered within the bound, unless the walk's second stage-1 compare, or that compare's write to
the register files, is still pending at the demand's search (the restart is refused then, and the bound
does not hold). A second request of the crowded hit's own core follows the first request
and restarts the walk in the same way. It takes the result in the cycle in which the first request does,
and is offered one cycle after it, within 10 cycles of its own transfer. This is the one case in which
the bound holds with an earlier response of the port waiting, and it needs ``rsp_ready`` high when the
first response is offered. The line buffer is direct-mapped,
so a request whose stage-1 and stage-2 leaf descriptors lie in two lines of one set never hits both.

The requirements ask for every hit to return in at most 10 cycles. The block misses that requirement,
and we list it as a deviation. The bound of 10 cycles holds only for a hit that meets at most one other
lookup. A crowded hit, one that meets two or more other lookups, has no bound, because a fast walk that
allocates reads the single-ported line buffer up to twice and two more lookups can hold every cycle that
the hit could use. The worst figure found is 22 cycles, counted as above, with ``rsp_ready`` high, no
TLBI pending, and every page hitting the context table, both walk caches and the line buffer:

- three hits on cores 0, 1 and 2 that transfer at edges t, t+2 and t+4 give 19 cycles for the third;
- the same three and a fourth request for the third hit's page, 12 to 14 cycles after that hit's
  transfer, give 20 to 22 cycles for the third hit. Its walk waits for the general scheduler, and the
  fourth request restarts it on a fast shape, which discards its steps in the general pipeline;
- three hits that transfer at edges t, t and t+1, with the fourth request one cycle after the third
  hit, give 22 cycles.

L2 port
-------

The block issues 64-byte reads. Each read has a tag that no other outstanding read has: the walk-table
entry number (0 to ``WALK_ENTRIES`` - 1) for a descriptor, and 63 for a context descriptor. The L2 must
answer every read exactly once, in any order and after any delay, and hold a response until
``l2_rsp_ready`` takes it. ``l2_rsp_ready`` may be low in any cycle.

After a core reset alone, ``l2_rsp_ready`` rises with the other readies, the responses to reads issued
before the reset are taken and discarded, and no new read is issued until all of them have been taken.
A response taken at the last edge before the core logic enters reset is taken off the read count and
discarded, as are the responses that arrive after the release for reads still outstanding.
While reads are held back, ``l2_req_valid`` stays low. When both resets are asserted together the
read count is cleared, so the environment must reset its L2 side with them and forget every read issued
before; a response to such a read after the joint reset is a protocol error.

Invalidation port
-----------------

The TLBI is seen when ``inv_valid`` is first sampled high while no TLBI is registered; its fields must
be stable from then until its transfer. ``inv_valid`` is taken as a level, so a TLBI that stays on the
pins through a core reset alone is seen again after the release and then accepted. ``inv_ready`` is low
in that first cycle and rises once no matching translation is still offered on a core port, at the
earliest two cycles after ``inv_valid`` was first seen. From the edge at which a TLBI transfers, that
edge included, every translation that it matches and that leaves a core port was read from memory after
``inv_valid`` was first seen. A translation already offered when ``inv_valid`` rose may still transfer
before the TLBI does. The TLBI's scope is given in the specification (invalidation).

Two cycles is a lower bound: the block may raise ``inv_ready`` later, and holds it high for one cycle.
A fault waiting in a request slot is compared with a TLBI as a translation of a 4 KB page with nG set,
so that every TLBI whose scope covers its VMID, ASID and page discards it, and the request is looked up
again. A fault already offered that the TLBI covers holds back ``inv_ready`` as an offered translation
does.

AXI4-Lite slave
---------------

The slave takes one write and one read at a time. ``csr_awready`` and ``csr_wready`` stay low from the
write's transfers until its response has been taken, and ``csr_arready`` stays low from the read's
address transfer until its data has been taken. The write address and data may arrive in either order.
Every register is 32 bits wide and word aligned. Address bits 1:0 are ignored, and ``wstrb`` selects the
bytes written on writable registers. A read that gets SLVERR returns zero data. A read or write of an
address outside the map gets SLVERR (2'b10) and changes nothing. A write to a read-only register gets
OKAY and changes nothing. Every other access gets OKAY. Bits that the map does not name read as zero,
and writes to them are ignored.

A write takes effect at the ``clk_csr`` edge at which its response is raised (``csr_bvalid``), one
``clk_csr`` cycle after the edge at which the later of its address and data transferred. The core
domain uses the new value from the ``clk_core`` cycle that begins at that edge.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x505457nn
     - bits 31:8 read 0x505457; bits 7:0 are ``WALK_ENTRIES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_002F
     - bits 3:0 predictor enable, one bit a core; bits 5:4 ``THRESHOLD``, the confidence at which a
       prefetch is proposed
   * - 0x008
     - ``CTX_BASE``
     - RW
     - 0
     - bits 15:0 are PA(51:36) of the context descriptor table; contexts already in the context table
       keep their roots, so a change, by a write or by ``rst_csr_n``, must be followed by a TLBI of
       every context (operation 0)
   * - 0x00C
     - ``COUNTER_CTRL``
     - RW
     - 0
     - bit 0 ``FREEZE`` stops every counter; bit 1 ``CLEAR``, written 1, clears every counter and reads 0
   * - 0x010
     - ``STATUS``
     - RO
     -
     - bit 0 the core domain is in reset; bit 1 no walk-table entry is in use (a dropped walk keeps
       its entry until its L2 read has returned) and no request slot is in use
   * - 0x100 + 4n
     - ``COUNTn``
     - RO
     - 0
     - event counter n, 32 bits, wrapping; cleared by the core reset and by ``CLEAR``, not by
       ``rst_csr_n``

.. list-table:: Event counters
   :header-rows: 1

   * - n
     - counts
   * - 0
     - cycles of ``clk_core``
   * - 1
     - lookups: demand and prefetch lookups searched in the walk table
   * - 2
     - PTE reads: line-buffer SRAM reads that hit their line (R stage), response steps (R stage), and
       leaves taken by register-shape walks (W stage of the step, unless the walk is dropped); up to
       two in one cycle
   * - 3
     - demand lookups
   * - 4
     - prefetch lookups
   * - 5
     - joins: demand lookups that joined an in-flight walk, followers included
   * - 6
     - L2 reads issued
   * - 7
     - stage-1 walk-cache hits of stage-1 cache steps (L stage) and of the second compare; a lookup that
       joins or takes a register shape counts none
   * - 8
     - stage-2 walk-cache hits
   * - 9
     - line-buffer hits (R stage), and leaves taken by register-shape walks as in counter 2; a
       leaf-register match that does not take a register shape counts none
   * - 10
     - responses with a fault
   * - 11
     - TLBIs accepted
   * - 12
     - requests looked up again (after a TLBI or a late fault, or with the request that they follow)
   * - 13
     - prefetch lookups dropped because they matched an in-flight walk or met the TLBI search of their
       cycle; a prefetch walk that a TLBI drops counts none
   * - 14
     - responses handed over

A counter takes all the events of one cycle together, up to four for counters 10 and 14, which count
the handovers of the four ports. No count is carried to a later cycle or across the edge at which
``FREEZE`` or ``CLEAR`` takes effect.

Every search of a lookup counts once in counter 1, and in counter 3 or 4, whatever its outcome. A
request that is looked up again therefore counts in counters 1, 3 and 12 at each of its later searches,
once a search however many causes sent it back, and a lookup that the TLBI of its search cycle turns
away counts as a lookup. Counter 5 counts every search that joins or follows, so a request that is looked
up again and joins again counts again.

Counters 2, 7, 8 and 9 count an event in the stage and cycle given above. A step that is killed counts
the events of the cycles before it is killed and none after. A drop kills the steps of its walk from the
TLBI search cycle on, that cycle included. A restart kills the older steps of its walk from the cycle
after the demand's search, so they count in the search cycle and before, and the new steps count as
well.

Meeting on one address or resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lookups to one prefix, in one cycle or in any two cycles while the first walk is in flight
     - the first allocates and the second joins; one set of descriptor reads is made
   * - a second request from one core to a page that a walk of that core's slot already serves
     - the request follows the request that holds the slot: it takes the walk's result in the same
       cycle, and is looked up again with it, also when its own search outcome arrives in that cycle.
       On a fault it is looked up again as well when it is late (its search found the walk's issued
       flag set)
   * - a demand that joins a walk waiting for the general scheduler after it allocated with its
       context and found no free fast shape
     - when the demand's context hits and a fast shape's cycles are free, the walk restarts on that
       shape in the demand's search cycle, and its steps in the general pipeline are discarded. A
       follower restarts it as well. It is not restarted when its D-stage step of the search cycle
       reads the L2 or waits on a host key, or its R-stage step of that cycle may end it or is a
       stage-2 cache step, while its second stage-1 compare or that compare's write is pending, once
       it has issued an L2 read, while it holds or waits on a host key, or a second time
   * - a lookup in the cycle before a walk writes its result
     - the lookup joins the walk and gets its result with the other waiters
   * - a lookup in the cycle in which a walk writes its result
     - the walk is masked; the lookup allocates a new walk of its own, which is in flight from the edge
       at which the old walk leaves the table
   * - a lookup in the cycle of a step that could have ended the walk but does not (line-buffer miss,
       table descriptor, faulting descriptor from the line buffer)
     - the walk is not masked and the lookup joins it; no second walk of the prefix is started
   * - a prefetch that matches any in-flight walk
     - dropped
   * - a demand that matches a prefetch walk
     - joins it and turns it into a demand walk
   * - a TLBI against a walking entry
     - matched on the specification's in-flight rule; the walk is dropped and its waiters looked up again
   * - a lookup that would join or allocate in the cycle of the TLBI search
     - the lookup is compared on the in-flight rule; on a match it neither joins nor allocates, and a
       demand is looked up again while a prefetch is dropped
   * - a translation written to a request slot in the cycle in which the TLBI is registered
     - compared from that cycle; on a match it is discarded before it is offered
   * - a result that a walk writes in the cycle of the TLBI's walk-table search, or later while the
       TLBI is pending
     - a walk that the TLBI matches is dropped in that cycle and writes nothing; the result of any other
       walk goes to its request slot and not straight into the response register, and is compared
       there before it is offered
   * - a TLBI against a walk that is about to write its result, in the same cycle
     - the walk is matched and dropped; nothing it read reaches a core after the TLBI transfers
   * - a TLBI against a translation or a fault waiting in a request slot
     - discarded and looked up again
   * - a TLBI against a translation or a fault already offered
     - kept; the TLBI waits for it to transfer
   * - a TLBI against a walk whose L2 read is outstanding
     - dropped; its entry is reused only after that read's response has been discarded
   * - a TLBI against a fill in flight
     - the walk's no-fill bit is set; its line is not written to the line buffer, nor its walk-cache entries
   * - a fault read from the L2 against a demand that joined after that read was issued
     - the demand is looked up again; earlier waiters get the fault
   * - a faulting descriptor found in the line buffer
     - the line is cleared and the descriptor read from the L2
   * - a line-buffer fill against a cycle reserved by a lookup
     - the fill is dropped; the walk takes its descriptor from the L2 response register
   * - a lookup against a leaf register in the cycle of a TLBI search
     - the lookup sees the register before the clear; it uses it only when the TLBI does not match the
       lookup. The lookup of the next cycle finds both registers empty, and only walks allocated after
       the search cycle load them again
   * - a lookup against a leaf register that holds its page's leaf not usable (invalid, AF clear,
       address-size bits set)
     - taken as a register miss; the descriptor is read from the line buffer and, when it would fault,
       from the L2
   * - a lookup that takes a register shape against a load of the same register at the end of its
       search cycle
     - the lookup's leaf was selected and registered in the search cycle; the walk uses it and the
       load is made
   * - an L2 response of a stage-1 level-3 line, with or without ``l2_rsp_error``, against the leaf
       registers
     - nothing is loaded; a walk with its no-fill bit loads nothing either
   * - a line clear or a line-buffer fill against a leaf register that holds a half of that set
     - the register is kept
   * - a context-table replacement against the leaf registers
     - both are cleared in that cycle, with the walk-cache valid bits; a lookup in that cycle still sees
       them, and the replaced entry is never the one that lookup hits
   * - two lookups transferred in one cycle that both hit, the first with its leaf in a leaf register
     - the first takes the late register shape and is answered after 8 cycles; the second, searched
       one cycle later, takes its normal shape even when its own leaf is held, and is answered after 10
       cycles
   * - a context fill against a lookup of the same context
     - the lookup waits for the fill and uses its entry; no context is held twice
   * - a TLBI against a context read in flight, on the in-flight rule for the fill's VMID and ASID
     - the fill is discarded and writes nothing; its walks that the TLBI did not drop read the context
       again
   * - a context fill written in the cycle of a TLBI search of its VMID that does not match the fill's
       context (a TLBI by ASID of another ASID)
     - the entry stays invalid; the walks attached to the fill take its tag and finish with its roots
   * - a context fill into a free entry whose tag the walk caches may still hold (an entry invalidated
       by a TLBI or an eviction since the walk caches were last cleared whole)
     - both walk caches and the leaf registers are cleared in the write cycle, as for a replacement
   * - a context fill whose line the L2 returns with ``l2_rsp_error``
     - requests searched before the context read was issued get the context fault (kind 4); any other
       waiting request, a late follower included, is looked up again
   * - a context fill that must replace an entry
     - only an entry that no in-flight walk uses is replaced, and the replacement clears every walk-cache
       valid bit in that cycle
   * - a core reset against outstanding L2 reads
     - their responses are discarded; no read is issued until all have returned
   * - an AXI4-Lite write that sets ``COUNTER_CTRL.FREEZE``, taking effect at ``clk_csr`` edge F (the
       edge at which its ``csr_bvalid`` rises), against counted events
     - events in the ``clk_core`` cycle that ends at F and in every earlier one are counted, and none
       after it; the cycle counter follows the same rule
   * - an AXI4-Lite write that clears ``COUNTER_CTRL.FREEZE``, taking effect at ``clk_csr`` edge U
     - counting starts again with the ``clk_core`` cycle that begins at U; the cycle counter follows
       the same rule
   * - an AXI4-Lite write of ``COUNTER_CTRL.CLEAR``, taking effect at ``clk_csr`` edge W (the edge at
       which its ``csr_bvalid`` rises), against counted events
     - every event up to the ``clk_core`` cycle that ends two ``clk_core`` edges after W is discarded, and
       counting starts again in the next cycle; the cycle counter follows the same rule
