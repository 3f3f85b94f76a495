Stromboli-PTW specification
===========================

Stromboli-PTW is the page-table walker shared by the four cores of one cluster. It takes stage-1 TLB
misses from four core ports, walks the guest (stage-1) and host (stage-2) tables of a 4 KB granule with
48-bit VA, 48-bit IPA and 52-bit PA, and returns a 64-bit translation or a fault to the core that asked.
A stride predictor for each core starts prefetch walks. A walk table of ``WALK_ENTRIES`` entries merges a
new walk into an in-flight one when their prefixes match, and drops walks that a TLB invalidation hits.
The block is one hardened level, ``ptw``, closed flat in ASAP7 at 900 MHz and placed 24 times on the chip.

The ports, registers and every rule that a testbench needs are in the interface notes
(*Stromboli-PTW interface*). This note gives the behaviour, the formats, the clocking and resets, the
microarchitecture and the derivation of the main sizes.

Translation
-----------

Memory and descriptors
~~~~~~~~~~~~~~~~~~~~~~

Memory is read only through the L2 port, in 64-byte lines. A descriptor is the little-endian 64-bit word
at an 8-byte aligned PA. Both stages use the same descriptor format and four levels of 512 entries.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - bits
     - table descriptor (levels 0 to 2)
     - block (levels 1, 2) or page (level 3) descriptor
   * - 0
     - valid, 1
     - valid, 1
   * - 1
     - 1
     - 0 for a block, 1 for a page
   * - 4:2
     - ignored
     - stage 1: AttrIndx; stage 2: MemAttr (2:0)
   * - 7:6
     - ignored
     - stage 1: AP; stage 2: S2AP
   * - 9:8
     - ignored
     - SH
   * - 10
     - ignored
     - AF, access flag
   * - 11
     - ignored
     - nG (stage 1 only)
   * - 51:12
     - next-level table PA (stage 2) or IPA (stage 1, bits 47:12 used, 51:48 must be zero)
     - output address; bits below the block size are ignored
   * - 53
     - ignored
     - PXN (stage 1 only)
   * - 54
     - ignored
     - XN

Table descriptors carry no hierarchical attributes, so a walk-cache hit and a full walk of the same
region give the same result. A level-0 descriptor with bit 1 clear, a level-3 descriptor with bit 1
clear, and any descriptor with bit 0 clear give a translation fault. A leaf with AF clear gives an
access-flag fault. A stage-1 table or output address with bits 51:48 set gives an address-size fault.
A descriptor from a line that the L2 returned with ``l2_rsp_error`` gives an external-abort fault.

When more than one rule applies, the first in this order is reported: external abort, translation,
address size of a table descriptor, access flag of a leaf, address size of a leaf. A leaf with AF clear
and output address bits 51:48 set therefore gives an access-flag fault. The level of a fault is the
level of the descriptor that holds the faulting field. Descriptor bits that the table does not name
(5, 52 and 55 to 63) are ignored, as are the ignored fields of a table descriptor.

The level index of an address A is A(47:39) at level 0, A(38:30) at level 1, A(29:21) at level 2 and
A(20:12) at level 3. A descriptor's PA is the table's PA plus eight times the index.

Contexts
~~~~~~~~

A context is a pair of VMID and ASID. Its descriptor is 16 bytes at

``PA = {CTX_BASE(15:0), VMID(15:0), ASID(15:0), 4'b0000}``

where ``CTX_BASE`` is the CSR of that name (PA bits 51:36). Word 0 holds the stage-1 root: bit 0 valid
and bits 47:12 the IPA of the level-0 stage-1 table. Word 1 holds the stage-2 root: bit 0 valid and bits
51:12 the PA of the level-0 stage-2 table. A context descriptor with either valid bit clear gives a
context fault: stage 3, level 0, kind 1 (translation). A context line that the L2 returns with
``l2_rsp_error`` gives stage 3, level 0, kind 4 (external abort). Bits of the two words other than the
valid bits and the root addresses are ignored. A context fault follows the general fault rule below:
only requests searched before the context read was issued get it, and the others are looked up again.
The context table keeps 8 contexts in flip-flops. It is filled by one read at a time, and
a fill compares against every entry before it allocates, so that no context is held twice. A fill that
must replace a valid context invalidates it first and writes the entry one cycle later. A fill never
takes an entry that a walk in flight or the lookup of the same cycle uses, so a context tag is not
given to another context while a walk still carries it, even after a TLBI has cleared the entry. A fill
that writes an entry whose tag the walk caches may still hold, because a TLBI or an eviction
invalidated it since the walk caches were last cleared whole, clears both walk caches and the leaf
registers in its write cycle. A context read in flight when a TLBI search matches its VMID and ASID
(on the in-flight rule of the operation) writes nothing, and its walks read the context again.

Nested walk
~~~~~~~~~~~

A walk for (VMID, ASID, VA) runs these steps. Every stage-1 table address is an IPA and takes its own
stage-2 walk before the stage-1 descriptor can be read.

1. Find the context (context table, or a context fill).
2. Stage-1 walk from the stage-1 root IPA, level 0 to the leaf. Before each stage-1 descriptor read, the
   table IPA is translated by a stage-2 walk from the stage-2 root.
3. The leaf gives the output IPA: the leaf's output address with the VA bits below the block size.
4. Stage-2 walk of the output IPA gives the PA.
5. The translation is composed from both leaves.

The walk caches skip most of this. The stage-1 walk cache maps (context, VA(47:21)) to the PA of the
level-3 stage-1 table. The stage-2 walk cache maps (context, IPA(47:21)) to the PA of the level-3
stage-2 table. A walk that hits both for its VA and its output IPA reads two descriptors.

Translation result
~~~~~~~~~~~~~~~~~~

.. list-table:: ``rsp_data`` with ``rsp_fault`` low
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - page size, the smaller of the two stages: 0 for 4 KB, 1 for 2 MB, 2 for 1 GB
   * - 4:2
     - AttrIndx of the stage-1 leaf
   * - 6:5
     - AP of the stage-1 leaf
   * - 8:7
     - SH of the stage-1 leaf
   * - 10:9
     - S2AP of the stage-2 leaf
   * - 11
     - nG of the stage-1 leaf
   * - 51:12
     - PA of the 4 KB page that holds the VA
   * - 52
     - XN, the OR of both leaves' XN
   * - 53
     - PXN of the stage-1 leaf
   * - 63:54
     - zero

.. list-table:: ``rsp_data`` with ``rsp_fault`` high
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - stage: 1 for stage 1, 2 for stage 2, 3 for the context descriptor
   * - 3:2
     - level of the descriptor that faulted (0 for a context fault)
   * - 6:4
     - kind: 1 translation, 2 access flag, 3 address size, 4 external abort
   * - 11:7
     - zero
   * - 47:12
     - for a stage-2 fault, the IPA page that was being translated; otherwise zero
   * - 63:48
     - zero

Only a descriptor taken from an L2 response may produce a fault. A descriptor from the line buffer that
would fault is not trusted, because an invalid descriptor may be rewritten without a TLBI. The line is
cleared and the descriptor read again from the L2. A leaf register never gives a descriptor that would
fault (section "Leaf registers" below). A fault is returned only to requests whose
walk-table search came before the L2 read that produced it was issued. Any other request waiting on that
walk is looked up again, since it may already see the rewritten descriptor. Such a request is late. A
request is late exactly when its search finds the walk's issued flag set (microarchitecture notes,
walk-table entry): the walk's own descriptor read, or the context read that it waits on, was issued
before the search. A search in the cycle in which the read is issued is not late. Waiting on another walk's host key, or on a context read not yet issued, does not
set the flag, so a request that joins such a walk is late only if the walk issued a read before.

Leaf registers
~~~~~~~~~~~~~~

Beside its 64 lines, the line buffer keeps two leaf registers in flip-flops. Each holds one half line
(four descriptors) of a stage-1 level-3 table, so that a walk to a page next to a recently walked one
takes its stage-1 leaf without the stage-1 walk cache or the line-buffer SRAM. A leaf register is a copy
of line-buffer data and never changes a translation.

.. list-table:: Leaf register
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - the register holds a half line that lookups may use
   * - pending
     - 1
     - loaded from the line-buffer SRAM in the last cycle, waiting for that read's line hit
   * - context tag
     - 3
     - context-table entry of the walk that loaded it; an entry holds one context, a VMID and ASID pair
   * - VA(47:14)
     - 34
     - the four pages whose stage-1 leaves it holds
   * - leaf n, n = 0 to 3
     - 4 x 47
     - the descriptor of page VA(13:12) = n: a usable bit, then IPA(47:12), AttrIndx, AP, SH, nG, PXN and XN

One replacement bit serves both registers. A descriptor is usable when the D stage, decoding it as a
stage-1 level-3 descriptor, finds no fault: bits 1:0 are 3, AF is set and bits 51:48 are zero. The IPA
is 48 bits in every context, so no context narrows this check. The other descriptor bits are not kept.

Loading:

- a step that reads a stage-1 level-3 descriptor from the line-buffer SRAM loads the half that it read
  at the end of its R stage, with the walk's context tag and VA(47:14). The register is pending in the
  next cycle and becomes valid at the end of it only if the read hit its line, otherwise it is left
  empty;
- nothing else loads a register. An L2 response loads none, with or without ``l2_rsp_error``; its
  line is loaded when a later walk reads it from the line buffer;
- nothing is loaded by a step whose walk has its no-fill bit or is dropped;
- the register that holds the same context tag and VA(47:14), valid or pending, is loaded again.
  Otherwise an empty register is loaded, register 0 first, and otherwise the register that the
  replacement bit does not name. A pending register is never replaced;
- a step has one R stage, so at most one load falls in a cycle, and a context tag and VA(47:14) is never
  held by both registers;
- the replacement bit names the register loaded last or used last. A use sets it at the end of the cycle
  after the search and wins over a load in that cycle.

Use. In its search cycle every lookup compares its context tag and VA(47:14) with both valid registers
and selects the leaf of page VA(13:12) from the one that matches. A lookup that allocates, whose context
hits, and whose selected leaf is usable may take a register shape (microarchitecture notes, hit
pipeline). The selected leaf is registered in the search cycle, so a load or a clear at the end of that
cycle does not change the leaf that the walk uses. The walk goes on with the stage-2 walk of the output
IPA. A match whose leaf is not usable is taken as a miss, and the walk reads the line buffer and the L2
as before.

Clearing:

- every TLBI clears both registers, valid and pending bits, at the end of its walk-table search cycle,
  with the line buffer;
- a context-table replacement clears both at the end of its cycle, with the walk caches;
- a core reset clears both and sets the replacement bit to register 0. A reset of the AXI4-Lite domain
  alone leaves them.

A clear wins over a load in the same cycle and over the line hit of a pending register. A line clear or
a line-buffer fill does not clear the registers. A register holds only usable leaves for use, and a
usable descriptor changes only with a TLBI, which clears both.

A lookup in the cycle of a TLBI search sees the registers as they were before the clear. It uses them
only when the TLBI does not match it, because a lookup that matches neither joins nor allocates. The
walk allocated in that cycle has its no-fill bit, so the lookup of the next cycle finds both registers
empty, and only walks allocated after the search cycle load them again.

Walk merging and invalidation
-----------------------------

The walk table follows the associative processor of the reference documents (*An Associative String
Processor*, the comparand and mask registers and the match reply; *Vertical Processing Systems: A
Survey*, the associative search). Each entry holds a key register and an activity field. A search
broadcasts a comparand and a mask to every entry in one cycle, each entry sets its match flag, and one
any-match line answers. Three searches run every cycle.

.. list-table:: Searches
   :header-rows: 1

   * - search
     - comparand
     - mask
   * - lookup
     - guest key: VMID, ASID, VA(47:12)
     - none
   * - stage-2 step
     - host key: VMID, IPA(47:12) of the entry's current stage-2 step
     - none
   * - TLBI
     - VMID, ASID
     - by ``inv_op`` (below)

No two walks of one prefix (VMID, ASID, VA(47:12)) are ever in flight together. A walk is in flight
from the edge that ends its allocation cycle until the edge at which its result is written to the
request slots, or until the edge that ends the TLBI search that drops it. After every clock edge, the
walks in flight therefore hold distinct prefixes. A lookup that matches a walk in flight joins it, and
one that matches nothing allocates an entry in the same cycle. A stage-2 step that matches another
entry's host key waits until that entry has finished its stage-2 step or has been dropped, and then
looks up the stage-2 walk cache again.

Each entry has one waiter slot for each core. A demand request joins by taking its core's slot. A
second request from a core whose slot on that walk is taken joins as a follower of the request that
holds the slot. The walk table does not record it. The search outcome names the leader, which is the
request slot held in the matching entry's waiter slot of that core, and the leader is then always in
the wait state on that walk. Its core port takes the walk's result for the follower in the cycle in
which the leader takes it, and looks the follower up again whenever the leader is looked up again (after
a drop or a late fault). The outcome reaches the port one cycle after the search, which can be the cycle
in which the leader takes its result or is looked up again; the follower then does the same in that
cycle. A follower that is late itself is looked up again on a fault even when its leader takes the
fault.
Followers are not pending, so they never hold back a later request of their core at arbitration. A
prefetch that matches a walk is dropped. A demand that joins a prefetch walk turns it into a demand
walk. Prefetch walks may hold at most half the entries. A prefetch walk counts until it leaves its
entry, so a dropped one counts until its L2 read has returned. While these walks and the prefetch
lookups granted in the two cycles before come to half the entries, the arbiter takes no proposal, and
the predictor keeps it.

A walk that allocated with its context but found no free fast shape waits in its entry for the general
scheduler and is slow until it issues an L2 read or waits on another walk's host key. A demand that
matches a slow walk, as a waiter or as a follower, restarts it on a fast shape in its own search cycle
when its context hits and the reservation calendar has the shape's cycles free, exactly as an allocating
lookup would. The walk's steps in the general pipeline are discarded, and the walk is no longer slow,
so it is restarted at most once. A walk is not restarted in a search cycle in which its D-stage step
reads the L2 or waits on another walk's host key, or its R-stage step may end it or is a stage-2 cache
step, while its second stage-1 compare, or the register-file write of that compare's result, is
pending, or while it holds a host key. A slow walk has read only the walk caches and the line buffer, which every TLBI covers, so a
restart does not change the translation, only the cycles of the reads.

An entry leaves the table in the cycle in which its result is written to its waiters' request slots in
the core ports. Its waiter list is read in that cycle, so the entry is masked from the lookup search in
that cycle alone, and a lookup of its prefix then allocates a new walk, which is in flight only from
the edge at which the old one leaves. A walk is masked only once it is known to end in that cycle. A
step that could have ended the walk and does not (a line-buffer miss, a table descriptor, a faulting
descriptor from the line buffer) leaves the walk open to joins. The response waits in the core port's
request slot until it is handed over.

Invalidation
~~~~~~~~~~~~

``inv_valid`` is taken into an input register. In the first cycle in which that register is high while
no TLBI is registered (the TLBI is then seen), the TLBI register is loaded. In the next cycle, the
search cycle, the TLBI searches the walk table once, and from the search cycle on it is compared in every
cycle with the request slots of the four core ports until it is accepted. From the search cycle until
the acceptance no result goes straight into a response register. In the cycle of the walk-table search:

- every in-flight walk that matches is dropped. It is masked from every search, keeps its entry until
  its outstanding L2 read has returned and been discarded (a read that transfers in that cycle counts
  as outstanding), and its waiters are looked up again from that cycle;
- the lookup of that cycle is compared as well, on the in-flight rule, whether it would join or
  allocate, because an allocated walk already reads the stage-1 walk cache in that cycle. A lookup
  that matches neither joins nor allocates. A demand is looked up again and a prefetch is dropped;
- every entry in flight, and the entry that the lookup of that cycle allocates, gets its no-fill bit,
  so a walk that straddles the TLBI finishes its own translation but writes nothing into the line
  buffer, the leaf registers or the walk caches;
- the line buffer and its leaf registers are cleared, and the walk caches are cleared as the table below
  gives.

A translation that waits in a request slot and matches the TLBI is discarded, and the request is looked
up again. Where the compare and an offer fall in the same cycle, the compare wins. A fault in a request
slot is compared as a translation of a 4 KB page with nG set, so a TLBI that covers its VMID, ASID and
page discards it or waits for it as it does for a translation (interface notes, invalidation port). A
line-buffer fill in the cycle of the clear is dropped. A TLBI that is pending when a core reset alone
begins is seen again after the release. A translation already offered on a port (``rsp_valid`` high) is
never withdrawn. ``inv_ready`` rises once no translation or fault that the TLBI matches is still
offered. From the edge at which the TLBI is accepted, no translation that it matches and that was read
before it was registered leaves a core port.

The in-flight search compares the VMID alone for most operations, because a walk may already have used
a table IPA or a block descriptor that its present key no longer shows. Request slots hold finished
translations with their page size, so they are compared exactly.

.. list-table:: ``inv_op``
   :header-rows: 1

   * - code
     - operation
     - in-flight walks matched on
     - finished translations matched on
     - walk caches cleared
   * - 0
     - all
     - everything
     - everything
     - both, whole
   * - 1
     - VMID
     - VMID
     - VMID
     - both, whole
   * - 2
     - ASID
     - VMID and ASID
     - VMID and ASID, nG set
     - both, whole
   * - 3
     - VA, one ASID
     - VMID
     - VMID, VA within the page size, and ASID unless nG is clear
     - stage 1, set VA(27:21)
   * - 4
     - VA, all ASIDs
     - VMID
     - VMID and VA within the page size
     - stage 1, set VA(27:21)
   * - 5
     - IPA
     - VMID
     - VMID
     - stage 1 whole, stage 2 set IPA(27:21)
   * - 6, 7
     - reserved, taken as all
     - everything
     - everything
     - both, whole

A TLBI of any operation also clears the context-table entries of the matched VMID (every entry for
codes 0, 6 and 7).

The requests of a walk that a TLBI matches on the in-flight rule start again, so a request has no
latency bound while TLBIs that match its walk keep coming. Since that rule compares the VMID alone for
most operations, a TLBI of another address in the same VMID is enough. The request is answered once its
walk runs to the end without one.

Prefetch
--------

Each core has a stride predictor whose history is a 256 x 64 SRAM indexed by ``pc_hash(7:0)``.

.. list-table:: History entry
   :header-rows: 1

   * - bits
     - field
   * - 41:0
     - VA(47:6) of the last access
   * - 55:42
     - stride, in 64-byte lines, two's complement
   * - 57:56
     - confidence
   * - 61:58
     - PC tag, ``pc_hash(11:8)``
   * - 62
     - valid
   * - 63
     - even parity of bits 62:0

Training runs on each request that a core port accepts, when the history port is free (a request that
arrives while the previous one is being written back is not used). The entry is read, and then written
back:

- valid and tag match: the new stride is VA(47:6) minus the last, modulo 2^42, so line 0 minus the top
  line is +1. If it equals the stored stride the confidence rises by one, saturating at 3. Otherwise the
  stride is replaced and the confidence set to 0;
- otherwise the entry is written with stride 0 and confidence 0;
- a difference outside -8192 to 8191 lines is written as stride 0 with confidence 0, and so proposes
  nothing;
- an entry with bad parity is treated as invalid.

A request is used for training unless it comes two cycles after a used one (that one's write-back
cycle), while the predictor is disabled in ``CTRL``, or during the clear after reset. Used requests act
in order, and a proposal is offered from the third cycle after its request. A predictor disabled by a
``CTRL`` write makes no new proposal from the ``clk_core`` cycle in which the core domain first uses the
new value (interface notes, AXI4-Lite slave), and drops the proposal that it holds at the end of that
cycle, so the arbiter can still take that proposal in that one cycle. Requests already read still write
back.

A prefetch is proposed when the entry matched, the confidence after the update is at least the threshold
(``CTRL.THRESHOLD``), the stride is not zero, and VA(47:6) plus the stride, modulo 2^42, lies in another
4 KB page. Its guest key is the request's VMID and ASID and the page of that sum, so a stride past the
top of the address space proposes a page at the bottom. Each predictor holds one proposal, which a newer
one replaces. The arbiter takes a proposal only in a cycle with no demand request to look up. A prefetch
walk returns nothing to a core. It warms the walk caches and the line buffer, and a demand for its page
joins it.

After a core reset each predictor clears its history in 256 cycles and proposes nothing until it has
finished. Demand requests are not delayed.

Clocks, resets and modes
------------------------

``clk`` is the core clock, ``clk_core``, 1.111 ns (900 MHz), one quarter of the 3.6 GHz I/O clock. The
AXI4-Lite clock ``clk_csr`` is ``clk`` through an integrated clock gate at the clock root whose enable
toggles every core cycle, so it rises on every second ``clk`` edge and is synchronous to it (2.222 ns).
``csr_phase`` is high in the core cycle that ends with a ``clk_csr`` rising edge, so that the cluster can
align its AXI4-Lite master. It is a registered output on ``clk``.

Each reset is synchronised on ``clk`` by two plain flip-flops, so both its assertion and its release are
synchronous. No flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has one, and a
synchronous assertion also keeps an asynchronous edge away from the L2 read count. Only control state
(valid bits, pointers, counters, state machines) is reset.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 16 ``clk`` cycles
     - Clears every core-domain unit: core ports, predictors, walk table, context table, sequencer, walk
       caches, line buffer and counters. CSR values are kept. Outstanding L2 reads are still counted:
       after release the block discards that many L2 responses and issues no L2 read until the count
       is zero.
   * - ``rst_csr_n``
     - 16 ``clk`` cycles
     - Returns every CSR to its reset value and drops any AXI4-Lite transfer in progress. The event
       counters are core-domain state and keep counting. The core domain goes on and reads the reset
       values from the next cycle.
   * - both
     - 16 ``clk`` cycles
     - Everything above, and the L2 read count and the clock divider are cleared.

The divider flip-flop is reset only while both resets are asserted, so a reset of one domain alone
never moves ``clk_csr``. While both are asserted the divider holds the gate open, so the csr registers
see every ``clk`` edge and take their reset. The csr domain leaves reset only in a core cycle after which
a whole 2.222 ns ``clk_csr`` cycle follows.

Each domain's ready outputs go low one cycle of their clock before the logic behind them enters reset,
and the logic leaves reset with them:

- in the core domain, ``coreN_req_ready``, ``inv_ready`` and ``l2_rsp_ready`` are cleared by the
  synchroniser's output. The core logic is in reset while both that output and a ``clk`` register of it
  are high, so it enters reset one cycle after the output rises and leaves it when the output falls.
  Every unit clock gate takes the reset from a register of its own after the synchroniser;
- in the csr domain, ``csr_reset`` is one ``clk`` register after the synchroniser. The AXI4-Lite
  readies (``csr_awready``, ``csr_wready``, ``csr_arready``) are cleared by ``csr_reset``, and every
  other csr register is in reset while both ``csr_reset`` and a ``clk_csr`` register of it are high.

Cycles and edges in this paragraph are those of the port's clock. A ready is therefore low in the cycle
that ends at the first edge at which the logic behind it is in reset, and stays low while that logic is
in reset. ``coreN_req_ready`` and the AXI4-Lite readies rise in the cycle that begins at the first edge
at which that logic is out of reset, and ``inv_ready`` and ``l2_rsp_ready`` rise no earlier. No port
accepts a transfer at an edge at which the logic behind it is in reset, and a transfer accepted at an
edge just before the reset is cleared with the rest of the domain. Valid outputs are cleared at the
first edge at which their logic is in reset.

The unit clock gates are held open so that the synchronous reset reaches every register. A gate opens
one cycle after the synchroniser's output rises and closes one cycle after it falls, so it is open in
every cycle in which the core logic is in reset, and every unit takes the reset at the same edges.

The minimum length covers the two synchroniser stages, the register from which the gates take the reset
and by which the logic's entry into reset waits, the longest internal pipeline (10 cycles) and a full
``clk_csr`` cycle, after the cycle in which the asynchronous input is first sampled: 1 + 2 + 1 + 10 + 2 =
16 cycles.

Power-up needs both resets, asserted together for at least the minimum length. The read count and the
divider are cleared in every cycle in which both synchronised resets are asserted, so two resets that
overlap at the pins by at least two ``clk`` cycles also clear them. A reset of one domain alone assumes
a state that the block can reach after such a power-up: the read count must equal the L2 reads that are
actually unanswered, because the block waits for that many responses. A random start state for a single
reset is therefore one reached by random traffic after a joint reset, not random register contents.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 1.111 ns, ``clk_csr`` 2.222 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` 10 ns; every clock gate is held open, so every flip-flop shifts on ``clk``

Clock gates
~~~~~~~~~~~

Clock gates sit near the root, one for each core port, each predictor, the walk table, the sequencer
with its walk caches, the line buffer with the L2 port, and the event counters. A gate's enable comes
from a register, never from an input pin through logic. The registers that capture port inputs stay on
the free-running clock. ``test_mode`` holds every gate open.

Registers
---------

The CSR map, the counters and the AXI4-Lite rules are in the interface notes. The counters run on
``clk_core``, are cleared by the core reset and by ``COUNTER_CTRL.CLEAR``, and stop together while
``COUNTER_CTRL.FREEZE`` is set, so that one window holds every figure.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
   * - predictor history, one per core, 256 x 64
     - 4
     - ``fakeram_256x64``
   * - stage-1 walk cache, one per way, 128 x 64
     - 4
     - ``fakeram7_128x64``
   * - stage-2 walk cache, one per way, 128 x 64
     - 4
     - ``fakeram7_128x64``
   * - in-flight walk state, 64 x 64 two-port
     - 2
     - ``fakeregfile_64x64``
   * - line buffer data, 64 x 256
     - 2
     - ``fakeram7_64x256``
   * - line buffer tags, 64 x 21
     - 2
     - ``fakeram7_64x21``

Each macro sits behind a wrapper module and has a behavioural model in the project, because several kit
macros ship no usable model. Their Liberty is typical only, so timing derates them by 10% and every
figure that rests on them is an estimate. Match keys, the valid bits of the walk caches and the line
buffer, the leaf registers and the context table are flip-flops, because the keys are compared every
cycle and the others are cleared in one cycle by a TLBI.

Frozen RTL and die outline
--------------------------

The RTL was frozen at commit 00824ce and has been opened since for one change window, after which it
was frozen again at the RTL of commit 6ff726a, and for a second window, listed below. Any later RTL
change needs a reason from a report, a review or a failing test, and is named in the commit that makes
it. The first window made these changes, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commits
   * - a walk is masked from the lookup search only in the cycle in which it writes its result, and
       only when that step ends it
     - two walks of one prefix after a mispredicted result write (review row I1)
     - f66a7e3, d123e6f
   * - register copies for fan-out kept through synthesis
     - synthesis merged equal copies, which undid them
     - ee7904b
   * - each unit clock gate takes the core reset from a register of its own
     - the worst setup path of the routed second pass, from the reset synchroniser to the walk-table
       gate enable
     - 397a2e5
   * - the context table fills only a free entry, through registered load enables
     - the fill enable to 512 flip-flops, the second worst path
     - f995455
   * - two leaf registers beside the line buffer and the register shape
     - the throughput goals, 952 lookups and 918 PTE reads per 1000 cycles (review row I2)
     - fbcba12, 09cbbe3
   * - assertions: no two live walks of one prefix, no entry number of 24 or more
     - the bench may not reach inside the design
     - f94fceb, 5813a7e

A second change window opens the RTL of 6ff726a again for three changes:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commits
   * - the pending walk-cache fills no longer wait on the drop check of the D stage or of the issue
       stage, which changed no outcome, because a drop comes only with the TLBI search, in which no
       fill is written
     - the worst setup path of the fourth pass at global route, -95.7 ps at SS, from the TLBI key
       copies through the drop compare into the pending stage-1 fill
     - 7fc0327, fc87be1
   * - a second request of a core follows the request that holds its core's waiter slot on the walk
     - a second request of one core for a warm page was answered after 14 cycles (review row RW10)
     - c063701, ef269a6
   * - a demand that joins a slow walk restarts it on a fast shape
     - a hit that joined a walk waiting for the general scheduler was answered after 11 cycles (review
       row RW9)
     - c063701, ac96292

The flow's synthesis gives 20,313.1 um2 for the RTL of 6ff726a, 20,223.1 um2 with the two fill
changes, and 20,306.6 um2 (86,641 cells) with all three, a starting utilization of 50.95% in the frozen
core, 21.0 um2 below 51%. Its netlist has no timing path from the TLBI key copies to the pending fills.
One route, through the fast shapes that an urgent general step holds back, is still in the RTL, and
synthesis removes it as redundant. Leaving it out in the RTL as well (6f0eb6d) gave 20,341.2 um2,
51.03%, so that change was reverted (36034a1). A follower needs 3 flip-flops a request slot in place of the 6-bit entry
number that a blocked slot kept. The restart adds a slow flag to each entry, the registered restart,
and its entry compare in six pipeline stages.

The review of the second window gives three changes, merged at 0ff3930. The RTL is frozen again at
0ff3930, which the sixth layout pass builds (``runs/route_sixth.rst``):

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commits
   * - a slow walk may also restart in a cycle in which its D-stage step only parks it
     - a demand searched in that cycle only joined and was answered after 13 cycles (review row RV9)
     - 03e2298
   * - assertion: no two live entries hold one host key
     - the host-key search ORs the numbers of its matches
     - d6922ae
   * - a slow walk is not restarted in the R cycle of a stage-2 cache step
     - a restart in that cycle left the entry holding the killed step's host key, and a later walk of
       that key was never answered (``restart`` run)
     - f495d22

The flow's synthesis gives 20,326.3 um2 (87,218 cells) for the first change, a starting utilization of
50.997%, 1.4 um2 below the limit, and 20,306.2 um2 (86,990 cells) with all three, 50.947%. The last
change adds a few gates to the restart decision, so most of the 20.1 um2 between the two runs is the
synthesis's own variation, which is as large as the margin. Before placement (SS Liberty, ideal
clocks) the registered restart arrives at 651 ps with the first change and at 548 ps with all three.

Two later changes, each shown by a failing test, are merged at 80cbff7, and the seventh layout pass
builds that RTL:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commits
   * - every event counter adds up to four events in one cycle
     - two cycles in a row with four handovers lost one count in counters 14 and 10, and a carried count
       crossed the FREEZE and CLEAR edges (``counter_bursts`` test of the ``tables`` run)
     - 80cbff7
   * - every ready output goes low one cycle before the logic behind it enters reset
     - a request presented in the cycle after the synchroniser's output rose transferred at the reset
       edge and was dropped (``reset_ready`` test of the ``reset`` run)
     - 80cbff7

One more change, shown by a failing test, is merged at 23a3ee8, and the eighth layout pass builds that
RTL: a stage-2 step that parks on a host key in the cycle in which a TLBI drops the key's holder is
made ready at once (the parked-waiter trials of the ``tlbi_race`` run). The flow's synthesis of
23a3ee8 gives 20,330.8 um2 (87,207 cells), a starting utilization of 51.01% in the frozen core, 0.01
point over the band. The utilization check fails on it, and it is a listed miss of the block.

The requirements' 50,000 cells is an estimate made before the design existed. Trial synthesis at
``WALK_ENTRIES`` of 24, the smallest size that the requirements accept, gave about 84,000 cells
(``runs/size.rst``), and that is the planned size of the block. The specification's limit of 100,000
cells is a ceiling above it. Most of the cells are the walk table's three searches, the request slots
of the core ports and the sequencer's pipeline registers.

The leaf registers are such a change. The frozen RTL gives 952 lookups and 918 PTE reads per 1000 cycles
in the workload run against the goal of 1000 each, because an allocating fast walk reads the line buffer
twice and the single-ported line buffer is then full at one lookup a cycle. With the leaf registers the
same run gives 999 and 995, and over seeds 1 to 30 the medians move from 909 and 917.5 to 993.5 and
995. Fourteen of the 30 seeds stay between 565 and 847 lookups, held down by line-buffer conflict
misses, which the registers do not address. Merged with the changes named below, seed 1 gives 1000
and 1000, the medians are 998 and 996, and fourteen seeds stay between 578 and 856.

The figures of 1000 and 1000 are those of the workload run at seed 1, and they hold only for some
traffic. Four cores of warm hits without line-buffer set conflicts, with half of the lookups joining,
reach 1000 lookups and 1000 PTE reads per 1000 cycles on sequential pages or on a stride of 8 pages. On
a stride of 37 pages or on random pages the same traffic reaches 960 to 973 lookups and 954 to 960 PTE
reads, and a fifth of the hits take 17 to 85 cycles. Such traffic falls short of the required sustained
rate of one lookup and one PTE read per cycle.

.. list-table:: Size of the leaf-register change (trial synthesis at the slow corner, ``WALK_ENTRIES`` 24)
   :header-rows: 1

   * - quantity
     - frozen RTL
     - with leaf registers
   * - cells
     - 83,775
     - 86,990
   * - synthesis area of ``ptw``
     - 19,921.8 um2
     - 20,319.9 um2
   * - standard-cell area (less 9,110.1 um2 of macro Liberty area)
     - 10,811.7 um2
     - 11,209.8 um2
   * - starting utilization of the frozen core (40,430.5 um2, with 9,402.0 um2 of macro outlines)
     - 50.00%
     - 50.98%

Both columns keep the RTL's register names, which is why the frozen column reads 50.00% and not the
49.94% of the table below. The change adds two leaf registers of 227 bits (valid, pending, context tag,
VA(47:14) and four leaves of 47 bits), a step record of 77 bits, two 37-bit compares and the 8-to-1
leaf select of the search cycle, the load-target compare, the check of four descriptors on the way in,
and the calendar and step-source terms. A first version that also loaded the registers from L2
responses and kept a second step record gave 87,292 cells and 20,358.3 um2 (51.08%), so those two
features were taken out. The change alone leaves 7.8 um2 below 51%.
Together with the kept register copies, the gate-enable reset registers, the context-table fill change
and the completion-mask change, a trial synthesis gave 87,243 cells and 20,340.6 um2 (51.03%), and the
flow's own synthesis of the merged RTL (commit 7ea8cc1, fourth pass) gives 86,974 cells and
20,313.1 um2, a starting utilization of 50.96%, 17 um2 below 51%. The die area is held as a limit, so
the core is not widened: outside the band the floorplan warns and goes on, and the utilization check
(``scripts/check_util.tcl``) fails.

The outline follows from the frozen netlist's area, as ``flow/floorplan.tcl`` computes it, and is
then held: ``PTW_CORE_SIZE`` in ``flow/config.mk`` gives the frozen core to every later floorplan,
which warns, and the utilization check fails, if the starting utilization that it gives leaves 49% to
51%. A synthesis that keeps
the RTL's register names (``flow/synth_arrays.tcl``) gives 23.4 um2 more area, which alone would have
widened the core by two sites. The figures below are those of the floorplan of
the frozen RTL (``make floorplan`` on the RTL of 00824ce, synthesis at the slow corner with
``WALK_ENTRIES`` at 24, 83,831 cells):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - standard-cell area
     - 10,788.3 um2
     - synthesis area of ``ptw`` (19,898.4 um2) less the macros' Liberty area
   * - macro area
     - 9,402.0 um2
     - the 18 macros' LEF outlines
   * - core area at 50% starting utilization
     - 40,380.6 um2
     - (10,788.3 + 9,402.0) / 0.50
   * - core width
     - 254.232 um
     - square root of 1.6 times the area, rounded up to whole 0.054 um sites (254.183 before rounding)
   * - core height
     - 159.030 um
     - area over width, rounded up to whole 0.270 um rows (158.834 before rounding)
   * - core
     - 254.232 x 159.030 um, 1.599:1, 49.94% starting utilization
     - the rounding adds 0.12% of area
   * - die
     - 256.392 x 161.190 um (41,327.8 um2)
     - the core with a 1.08 um margin (four rows) on every side

The block's supply pins are the M9 straps of this outline (``flow/pdn.tcl``), and the bump points in
``signoff/ptw.toml`` are those of the cluster's 50 um bump grid over it.
