LAHORE-IOMMU specification
==========================

LAHORE-IOMMU is the key-protected DMA address translation unit of the mainframe PCIe host bridge. The I/O hub die
carries eight of them, one for each PCIe Gen5 x16 port. Each translates the inbound DMA requests of its port from
64-bit I/O addresses to 46-bit absolute addresses, checks the frame's storage key against the request's access key,
and keeps the frame's reference and change bits. It is one flat block, ``lahore_iommu``, in ASAP7 at 1.0 GHz, with
17 SRAM macros and about 50,000 cells.

The core clock ``core_clk`` (1.0 ns) is the transaction layer's, set by 16 lanes at 32 GT/s on a 512-bit datapath.
The register bus runs on ``apb_pclk`` (10.0 ns), asynchronous to the core. Everything seen at the ports and in the
registers, including formats, fault codes and the outcome of every collision, is specified in the interface
document (LAHORE-IOMMU interface) and is not repeated here. This document describes how the block does it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - unit
     - modules
     - work
   * - request input
     - ``iommu_req_in``
     - input skid buffer, hole maker, reservations, reset sweep counter
   * - context
     - ``iommu_ctx``
     - context macros, bounds and range checks
   * - IOTLB
     - ``iommu_tlb``
     - four ways, tag compare, fills, clears, replacement
   * - key cache
     - ``iommu_key_cache``
     - four ways, key write buffer, forwarding, access check, fills, notices
   * - notices
     - ``iommu_kcn``
     - notice capture and ``kcn_ready``
   * - output
     - ``iommu_out``, ``iommu_out_fifo``
     - output and completion buffers, fault records
   * - slot arbiters
     - ``iommu_lk_arbiter``, ``iommu_kr_arbiter``
     - order of internal users in a free slot
   * - pending queue
     - ``iommu_pending``
     - parked requests, wake and pick, replays
   * - walkers
     - ``iommu_walkers``, ``iommu_walker``
     - eight table walkers, start and join
   * - walk cache
     - ``iommu_walk_cache``
     - upper-level table entries
   * - AXI4 master
     - ``iommu_axi_master``
     - read arbitration, responses by ID, writes
   * - write-back queue
     - ``iommu_key_wb``
     - eight write-backs, one AXI4 write per cycle
   * - registers
     - ``iommu_regs``
     - APB block and every clock crossing
   * - infrastructure
     - memory wrappers, ``iommu_sync``, ``iommu_reset_sync``, ``iommu_handshake_tx``, ``iommu_handshake_rx``
     - one-bit synchronizer, reset synchronizer, four-phase word crossing

The first estimate of the cell count, which the first synthesis replaces:

===================================================== ==================
unit                                                  cells (estimate)
===================================================== ==================
request input, context and bounds                     2,500
IOTLB compare, fill and replacement                   7,000
pending queue with its age matrix (32 entries)        8,000
eight walkers and walk cache                          11,000
key cache, access check, write-back queue, notices    7,500
AXI4 master                                           4,000
output and completion                                 2,000
APB registers and crossings                           5,000
total                                                 47,000
===================================================== ==================

The pending queue depth is the parameter ``PENDING_DEPTH``, legal from 24 to 40 and set to 24. The first synthesis
at 32 entries gave 53,800 cells, and an entry costs about 430 cells there, well above the estimate. Removing eight
entries gives about 50,400 cells, so 24, the lowest legal depth, comes nearest 50,000. The locked planned size of
100,000 cells is a ceiling on synthesis only.

Pipeline
--------

One request enters per cycle and passes six stages. Edge 0 is the rising edge of ``core_clk`` at which ``req_valid``
and ``req_ready`` are both sampled high, and cycle c is the cycle after edge c.

====== ======= ========================================================================================================
edge   stage   registers loaded and work
====== ======= ========================================================================================================
0      ``rq``  request in the input register
1      ``lk``  context macros read at the function, the four IOTLB ways read at set = address[19:12] XOR function
2      ``cmp`` tag compare, hit way's frame and protection selected and registered, context checks registered
3      ``kr``  the four key-cache ways read at set = frame[7:0]
4      ``kc``  key tag compare, forwarding from the key write buffer, access check, new reference and change,
               park decision, all registered
5      ``ob``  output register of the output or completion buffer loaded, write-back enqueued
6              first possible transfer on ``out_`` or ``cpl_``
====== ======= ========================================================================================================

Only the hit way's frame and protection (35 bits) are selected at ``cmp``, never the full 128-bit word. The compare
takes the lowest-numbered hit way and never ORs the ways, because one page can sit in two ways between a table change
and its invalidation. A write to a protected page fails with fault 7 at ``kc`` before any key-miss park. The
write-back decision sits in ``ob``, from the registered results of ``kc``, because ``kc`` is the longest stage.

An accepted request never stalls. Every other user of a macro port takes a free slot. The ``lk`` slot of a cycle is
free when ``rq`` holds no request, and the ``kr`` slot when ``cmp`` holds none. Idle cycles give such slots by
themselves. When they are not enough, the hole maker in ``iommu_req_in`` holds ``req_ready`` low for a cycle. That
hole passes ``lk`` one cycle after ``rq`` and ``kr`` three cycles after it, so it serves one user of each side. The
slot arbiters grant a free slot in this order:

============= =====================================================================================================
slot          users, highest priority first
============= =====================================================================================================
``lk``        invalidation clear, IOTLB fill (held while a clear runs), walker context read, ``CTX_WRITE`` or
              ``CTX_READ``
``kr``        notice, key fill, replay, key write buffer drain
============= =====================================================================================================

The reset sweep owns both slots while it runs. A notice or a key fill is granted only with a key write buffer entry
reserved, and a replay only with room in the output buffer, the completion buffer and the write-back queue. Key fills
and replays are held while a notice is at ``kr`` or ``kc``. A walker's context arrives three edges after its ``lk``
grant. A replay granted in cycle g is at ``kr`` in cycle g+1 and can transfer on ``out_`` or ``cpl_`` at edge g+4 at
the earliest.

``req_ready`` is a register output. It is high in cycle c+1 only if, in cycle c, ``core_ready`` is high, no invalidation
is draining the pipeline or clearing the IOTLB, no hole is needed, and every buffer has room for the requests already on
their way plus the one it may admit. With F = lk_valid + rq_valid + req_ready, the conditions are:

======================= ===========================================================================================
buffer                  condition for ``req_ready``
======================= ===========================================================================================
pending queue           F + kc_park + kr_request + cmp_valid + 1 <= free pending entries
output buffer           F + kc_out + kr_request + kr_replay + (cmp_valid or replay_grant) + 1 <= 9 - out_count,
                        and <= free write-back queue slots
completion buffer       as the output buffer, with kc_cpl and 9 - cpl_count
key write buffer        F + kr_alloc + (cmp_valid or fill or notice grant) + 1 <= 8 - kwb_count
======================= ===========================================================================================

Replays are counted in these sums, so a replay never takes room that an admitted request needs. A hole is needed when
the demand on a slot, less the demand already being served, exceeds the free slots already on their way:

====== ===================================================================== ========================================
slot   demand                                                                hole needed when demand - served >
====== ===================================================================== ========================================
``lk`` min(clear operations left, 2) + tlb_fill_valid + ctx_read_valid +     0 while ``req_ready`` is high, else 1
       a waiting register context command
``kr`` kwb_count + a waiting notice + key_fill_valid + replay_ready_count    !lk_valid + !rq_valid + !req_ready
====== ===================================================================== ========================================

The output and completion buffers hold nine each, the output register and eight entries behind it. That covers every
request in flight, so a low ``out_ready`` or ``cpl_ready`` stops admission and nothing inside. Every hit leaves at
edge 6 when ``out_ready`` is high, one cycle inside the limit of 7.

Memories
--------

Each macro sits behind a wrapper (``iommu_sram_256x128``, ``iommu_sram_256x64``, ``iommu_sram_256x34``,
``iommu_regfile_32x46``). Read data is valid in the cycle after the read edge only, and is registered where it is
needed later. A single-port macro cannot read and write in one cycle. The register file reads and writes
independently, and a read of the address being written returns the old word.

=============== =========================== ===== ======================================================================
use             macro                       count organisation
=============== =========================== ===== ======================================================================
context         ``fakeram_256x64``          2     256 functions of 128 bits
IOTLB           ``fakeram_256x128``         4     one per way, 256 sets
walk cache      ``fakeram_256x64``          4     two ways of 256 sets, each a tag macro and an entry macro
key cache       ``fakeram7_256x34``         4     one per way, 256 sets
pending payload ``fakeregfile_32x46``       3     32 entries of 138 bits
=============== =========================== ===== ======================================================================

Context words. Word 0 holds valid (bit 0), table type (2:1), table origin (36:3) and limit bits 26:0 (63:37). Word 1
holds base (43:0) and limit bits 43:27 (60:44). The register view of a context is the 128-bit layout of the interface
document.

IOTLB word. Valid, function (8), page tag (address bits 63:20, 44), frame (34) and protection, 88 of the 128 bits.
The set index mixes the function into the page bits (address[19:12] XOR function), so that the same page of
different functions spreads over the sets. The victim way of a fill comes from a two-bit round-robin pointer per
set, held in flops.

Key-cache word. Valid, frame tag (frame bits 33:8, 26) and the 7-bit key, exactly 34 bits. A frame is held in at
most one way.

Walk cache. Two ways of 256 sets hold region-second, region-third and segment entries. The tag macro holds valid,
level, function and the address tag, and the entry macro the 64-bit entry.

Pending payload. The request (103 bits), the frame after a TLB hit (34) and a TLB-hit flag, 138 bits over three
46-bit words. Entries 32 and up, when ``PENDING_DEPTH`` is over 32, keep their payload in flops.

The macros have typical views only, so every timing and power figure that rests on them is an estimate.

Key write buffer
----------------

Changed keys wait in an eight-entry key write buffer (``iommu_key_cache``) and are written into the key cache in a
later ``kr`` slot. The buffer is a FIFO of entries that hold the frame, the key and the way. An update to a frame that
is already buffered is merged into its entry in place, so there is at most one entry per frame, and the oldest entry
drains first. At ``kc`` every request, replay, notice and fill looks the buffer up by frame, which keeps every check
at ``kc`` in one order with the effects of every earlier one.

* A request takes the buffered key when the frame is buffered, else the cached key. When the access is allowed and
  the request newly sets reference (read) or reference and change (write), its entry is created in the hit way or
  updated.
* A replay takes the buffered key, else the key that its walker carried. It has not read the cache, so it only
  updates an entry that already exists. A frame first touched by a miss therefore gets its reference and change bits
  into the cache only at its next access, which costs one more drain and one more write-back. The replay's own
  write-back carries them.
* A notice replaces the key of a buffered frame. A frame that is only cached gets a new entry in the way that holds
  it, and a frame in neither is not written, because memory already holds the new record. The notice also updates a
  key fill accepted in the same cycle and every fill queued in the pipeline, and is broadcast to the walkers, which
  replace a key that they hold or are fetching for the frame. In the cycle in which ``notice_apply_valid`` names a
  walker's frame, ``key_fill_key`` and ``replay_key`` carry the notice's key.
* A fill writes nothing when the frame is buffered or cached, because the held key is current. Otherwise it enters
  the buffer with the first way of the set that is neither valid nor claimed by a buffered entry of the same set,
  else with the set's two-bit round-robin pointer, which moves only when it is used. This keeps a frame out of two
  ways when two walkers fetch the same key.
* A drain writes the oldest entry into its way. The entry stays visible to forwarding during that cycle and is freed
  at the edge of the write, unless ``kc`` updated it in the same cycle. It then stays in the buffer and drains again.

An entry keeps its way once it has one. Every operation that can add an entry (request, replay, notice or fill) has
one reserved before it enters the pipeline or is granted its slot, so the buffer cannot overflow and no notice is
lost.

The key-cache macros are enabled from registers alone. Whenever the ``kr`` slot is free and a notice, key fill or drain
waits, the macros read a set whether or not the slot is granted, and ``kr`` uses the read data only after a grant. The
drain grant gates only the write enable of the drained entry's way.

Miss handling
-------------

A request parks from the ``kc`` registers, the one park point, in the entry reserved for it. The miss unit registers
the park at edge 5 and makes the join compare in its check stage, and allocates the entry at edge 6 in its place
stage. The place stage adds a walker or leader made by the park just ahead, and drops walkers that were marked or
went idle since the check. A request parks on a TLB miss, or on a TLB hit whose frame neither the key cache nor the
key write buffer holds. Faults found at ``cmp`` (codes 1 to 4) and fault 7 never park.

An entry's state is held in flops: valid, state (waiting for a walker, waiting on a walker, ready), walker number (3
bits), a row of the age matrix, and the function (8 bits) and page (address bits 63:12, 52 bits) for the join and
wake compares. The payload goes to the payload macros.

Join. A new miss joins an active, unmarked walker with the same function and page, including a walker that only
fetches a key. When that walker has already returned, the entry is written as ready. A walker marked by an
invalidation is left out of the join compare, so a new miss never receives an invalidated frame. A miss with no
walker to join starts a free walker, or waits for one.

Walker start. One walker starts per cycle, the lowest-numbered idle one, which the pending queue names to the
walkers by a one-hot select (``start_select``). Entries that wait for a walker go ahead of new parks, oldest first. A
waiting entry starts its walker from a registered pick and always reads its payload first, and the walker takes
function, page, frame and protection from that read. Every other waiting entry with the same function and page
attaches to the walker in the same cycle, so no younger request can take a walker ahead of it. A walker is freed only
when no entry names it and its fills have been accepted.

Wake and pick. When a walker returns, every entry attached to it becomes ready in that cycle. The oldest entry that
was ready at the previous edge is registered as the next replay, and ``replay_available`` is a register. On a replay
grant from the pipeline the entry issues its payload read and enters ``kr`` in the next cycle with the walker's
result (frame, protection, key and fault). A replay therefore never misses again, even when its key was evicted while
it waited. ``replay_available`` drops for one cycle after a grant, and the entry is freed one edge after the grant.
``pending_free_count`` drops at the park and rises at ``replay_valid``. ``replay_ready_count``, the replays in the
``kr`` demand of the hole maker, is a register of the entries that are ready or waking. A park written ready is
counted in it from the cycle after it is written.

Walker. A walker reads its function's context through a ``lk`` slot when it starts. It probes the walk cache from the
deepest level upwards (segment, region-third, region-second) and reads the remaining entries over AXI4 with its own
number as ID. It always fetches the frame's key over AXI4 and does not probe the key cache. Unless it is marked, it
fills the IOTLB, the walk cache, and the key cache through the pipeline's fill path. A walker for a TLB hit with a key
miss takes frame and protection from the payload read and only fetches the key. The IOTLB victim comes from the set's
round-robin pointer, which advances on every fill.

Walk cache. Walker requests are registered one cycle after their grant, and a probe answers three cycles after the
registered request. Fills alternate between the two ways. Every invalidation clears the whole cache in 256 cycles,
during which walkers do not use it and every probe misses.

AXI4 master. A read takes three stages: round-robin arbitration over the walkers, operand select and the address add.
A skid register behind them lets ``axi_arready`` steer only register enables. A read response is captured and is
decoded by ID for its walker one cycle later. ``iommu_key_wb`` holds eight write-backs, enqueued at edge 5, and
issues one AXI4 write per cycle with ``axi_awid`` 0. Each write channel has an output register and a skid register
of its own. A write is taken only while both skid registers are empty, and it loads the output register of a free
channel and the skid register of a stalled one. AW and W therefore carry the writes in the same order, and either
channel may run at most two writes ahead of the other.

Keys and notices
----------------

A notice is captured while ``kcn_valid`` is high and ``kcn_ready`` low, and only while the notice unit is idle and
``core_ready`` is high. It then waits for a ``kr`` slot. At ``kc`` it enters the key write buffer as a replacement of
the whole key, so requests behind it are forwarded the new key and requests ahead of it were checked against the old
one. At that point the occupancy of the output buffer and that of the completion buffer are taken as the counts of
requests checked before it. Each departure from a buffer lowers its count, a count that has reached 0 stays at 0 when
younger requests leave, and ``kcn_ready`` pulses for one cycle once both counts are 0. With the notice granted its slot
in cycle g, and L the edge at which the last of those requests left, the handshake completes at edge max(g+5, L+2).
Write-backs never carry the access-control bits, so nothing still in flight can restore the old key in memory.

The host updates the record in memory before it sends the notice, and treats the notice as taking effect when its
handshake completes. This matters for a cleared change bit in the ECO revision. A write checked before the notice
against a key with change set skips its write-back, and it has left before the handshake completes.

Invalidations
-------------

``INV_PAGE``, ``INV_FUNCTION`` and ``INV_ALL`` are applied by the pipeline (``iommu_command``) in these steps:

1. ``req_ready`` is held low until ``rq`` to ``kr`` hold no request and ``kc`` parks nothing, so that the miss unit
   knows every parked request that is older than the invalidation.
2. ``inval_valid`` pulses for one cycle. The miss unit marks every walker in scope that is in flight, a returned
   walker whose IOTLB fill is still pending included. It records every valid entry and every entry allocated in
   the nine cycles after the pulse, because a park reaches its entry two edges after ``kc``. A marked walker serves
   the entries that wait on it, fills nothing (it drops a pending fill), and is never joined. The walk-cache clear
   starts.
   At ``inval_valid``, whatever the scope, the miss unit turns every key-only miss that has not read its key into an
   IOTLB miss: entries waiting for a walker, the park in its place stage, a walker starting in that cycle, and a
   walker still loading its payload (such a walker is never marked). A key-only walker that has loaded its payload
   is marked when in scope. The pipeline holds no park then, because of step 1.
3. The IOTLB is cleared through ``lk`` slots with fills held. ``INV_PAGE`` clears its one set in two slots, a read
   and then a write that clears only the matching ways. ``INV_FUNCTION`` does the same for every set in 512 slots,
   and ``INV_ALL`` writes each set once in 256. ``req_ready`` stays low meanwhile.
4. The pipeline waits until the miss unit reports no marked walker, the walk-cache clear done and every recorded
   entry freed, and then two cycles more, so that a replay that freed the last entry reaches the buffers.
5. The occupancy of the output and completion buffers is taken and counted down as for a notice (see
   `Keys and notices`_), and the command is done once those requests have left.

The command therefore completes only when every request accepted before the clear ended has left on ``out_`` or
``cpl_``, parked ones included.

Because the conversion in step 2 ignores the scope, an out-of-scope key-only miss that waits at an invalidation walks
in full and fills the IOTLB. Its page can then sit in two ways with the same frame, which the lowest-hit-way rule of
the compare allows.

Registers and clock domains
---------------------------

The APB block runs on ``apb_pclk``. It holds the control register, the staged ``key_base``, the context staging
registers, the command registers and the fault log. Single control bits cross to the core through two-flop
synchronizers. Words (``key_base``, commands with their operands) cross by a four-phase request and acknowledge with
held data, into registers that the core keeps, so a word changes in the core in one cycle. Command completion, the
context read data and fault records cross back the same way, and ``core_ready`` through a synchronizer. Its input is
gated by the synchronized core reset, whose assertion needs no ``core_clk`` edge, so ``core_ready`` falls after a core
reset assertion even while ``core_clk`` is stopped. Each side's idle handshake state is its reset state. A side leaving
reset waits until the other side's handshake signal is idle before it starts, so no handshake is taken twice or from a
side that was reset.

The APB side cancels a command or ``key_base`` crossing when it sees ``core_ready`` fall. A cancelled ``key_base`` is
sent again once the core is ready, and a cancelled command ends busy without effect. In the core a ``CTX_WRITE`` is
done one cycle after its ``lk`` grant, and a ``CTX_READ`` two cycles after it, with the data.

The core sends every fault record, and the APB side keeps the first one that arrives after a ``FAULT_CLEAR``. Faults
that find the fault crossing busy are counted as one overflow, which crosses as soon as the crossing is free, so
``fault_overflow`` can be set while ``fault_valid`` is still 0.

Every synchronizer, reset synchronizer and word crossing is a wrapper module. Clock gates are inserted by synthesis
from register enables (``ICGx1`` cells), so the RTL has no clock-gate instance.

Resets
------

Both resets are active low, asserted asynchronously and released through ``iommu_reset_sync`` (two flops, bypassed by
``test_mode``). The flops behind them take a synchronous reset from the synchronized reset, since ASAP7's scan flops
have no asynchronous reset. The handshake outputs are therefore also ANDed with the synchronized reset, whose
assertion is asynchronous, so that no transfer completes between the reset's assertion and the next clock edge.

Core reset alone. Everything in flight on ``req_``, ``out_``, ``cpl_``, ``kcn_`` and ``axi_`` is dropped. The host
interface and the AXI4 interconnect share ``core_rst_n``, so no response of an earlier reset arrives later. The core's
copy of ``key_base`` has no reset and is kept. The APB registers keep their values.

Reset sweep. After the synchronized core reset is released, the sweep counter writes valid = 0 into one set of every
context, IOTLB and key-cache macro each cycle, and the miss unit clears the walk cache in parallel. The sweep takes
256 cycles with ``req_ready`` and ``kcn_ready`` low. ``core_ready`` rises one cycle after the sweep ends and the walk
cache reports its clear done, and firmware programs the contexts again. ``req_ready`` first rises 260 edges after
``core_rst_n`` rises, which is the synchronizer, the sweep and two register edges. The sweep is needed because the
macros power up with unknown contents, and because a key revoked while the core was in reset must not survive in the
key cache.

APB reset alone. The APB registers and the control bits return to their reset values. The core's copies of
``key_base`` and the contexts stay. Crossings from the core wait until the APB side is idle again.

Test
----

The block has full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), shifted with ``scan_en`` in the
``shift`` mode, in which both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers, which are not
scanned. The tester holds ``core_rst_n`` inactive while it shifts, and the shift constraints hold it at 1, because
with the synchronizers bypassed it reaches ``core_ready``'s synchronizer in the register bus domain. The placement stage stitches the chains in stripes of the core: chains 0 to 14 take the core flops and
chain 15 the register bus flops, so no chain crosses between clocks. Once the clock tree is built, the clock tree
stage reorders every chain by clock leaf, so that the flops of one clock gate or leaf buffer follow one another and
shift paths rarely cross between leaves, whose skew at FF would otherwise call for hold buffers. Each chain keeps its
ports, its stripe and its length (594 or 595 flops in chains 0 to 14, 732 in chain 15, run r6). Only the SI pins
and the input of the highest buffer towards ``scan_out`` whose net feeds nothing else are moved, because a buffer
between a chain's last flop and ``scan_out`` may also drive functional loads. The order is written
to ``reports/scan_chains.txt`` in the flow folder, where the ECO finds the chain and position of a new flop's
neighbour.

ECO revision
------------

After netlist freeze one functional change is delivered as a second revision. It adds ``key_wb_skip`` (``CONTROL``
bit 2, reset 0) with its synchronizer. While the bit is set, the write-back of a translated request is skipped when
the key it was checked against already holds reference (read) or reference and change (write). The decision is made
at ``ob`` from the registered key of ``kc``, on the key cache's forwarding path, and costs about 40 gates and three
flops. Spare cells (a few each of ``NAND2``, ``NOR2``, ``INV``, ``AO22``, ``MUX2`` and flip-flops) are placed beside
the key-cache logic and the APB block after global placement. The ECO adds or moves at most 300 cells on the frozen
clock tree, and its new flops join existing clock leaves and scan chains. The frozen design's RTL and scripts stay
as they are, and the change is a patch and a script applied to a copy of the frozen database.

The change in the RTL:

* ``iommu_regs`` holds the bit as ``control_key_wb_skip`` beside the other ``CONTROL`` bits, with the same byte
  strobe merge and read path, reset by the APB reset. It crosses to the core through a synchronizer of its own
  (``key_wb_skip_synchronizer``, an ``iommu_sync``), whose output ``key_wb_skip_enable`` the core reset clears. These
  are the three new flops.
* ``kc_key``, which held only a notice's key for the walkers, is also loaded with the key that a request or replay
  was checked against at ``kc``: the buffered key when the key write buffer holds the frame, else the cached key
  for a request and the carried key for a replay. A notice and a request or replay never share ``kr``, so the
  walkers, which read ``kc_key`` only with ``kc_notice``, see no change. The register takes the existing key
  select, so ``kc`` gains only a two-way select at the register's input.
* At ``ob`` the write-back queue takes ``kc_write_back`` in place of ``kc_out``: ``kc_out``, unless
  ``key_wb_skip_enable`` is set and ``kc_key`` holds reference and, for a write, change. ``iommu_key_wb`` is
  unchanged.

A translated request therefore skips its write-back exactly when its check at ``kc`` sets no new bit in the key it
was checked against, the condition under which a request updates the key write buffer. A returning request that finds its frame outside the key write
buffer is checked against the key that its walk fetched from memory, so it too skips only bits that memory already
holds. Admission still counts a write-back queue slot for every translated request, but the queue holds only the
write-backs that are not skipped, so with the bit set ``req_ready`` can stay high where the base revision waits for
the AXI4 write channel. Outcomes, their order, and the rules of notices and invalidations are those of the base
revision. With the bit clear the ECO revision is the base revision at every port, cycle for cycle.

Bits that the host clears. The host clears reference or change in memory first and then sends the notice. A request
checked before the notice is applied at ``kc`` is checked against the old key and may skip, although memory then
holds the cleared bit. Every such request has left before ``kcn_ready``, which is why the host takes the clear as
effective at the handshake (see `Keys and notices`_). The first request checked after the notice sets the bit again
and writes it back, and every later one sees the bit in the buffered or cached key. A bit cleared in memory without
a notice stays cleared while the frame's key stays cached with it, so firmware that sets ``key_wb_skip`` must clear
bits only through notices. An AXI4 write-back that fails is likewise not repeated while the key stays cached.

The physical change is made on the base revision's final database by scripted sessions (``make eco``). The
first (``flow/eco.tcl`` with ``flow/eco_logic.tcl``) synthesizes nothing itself: it reads the base and the patched
synthesized netlists and the database, simulates all three on the same patterns, matches registers by name, and finds
the registers, outputs and memory pins whose function changed. Each changed cone is copied from the patched netlist
into the database down to nets that the database already has. Such a cut point is first nominated by equal
simulation words and then proved equal (or complementary) over the shared sources by Yosys's SAT solver; a refuted
pair sends the copy one level further down. New gates take a spare cell of the same function within 30 um, else a new
cell in the nearest run of filler cells; the new registers take spare flops on their clock root, so the clock tree
gains no cell and no sink, and each joins the scan chain of its nearest neighbour. A copied gate that needs an input
port's value takes the port buffer's output, never the port's net. Every other cell keeps its place.

The route then takes only the nets that the change touches, and every other wire stays as the base has it, the clock
tree's wires first of all. A route pass (``flow/eco_route_nets.tcl``) runs in rounds, each a session of its own at 14
threads. A round writes a scratch copy of the block in which every clock net and every signal net but the ones to
route is held as special wiring, which the router keeps as it is, and routes the nets with new or changed pins afresh
on M2 to M6, so that new wires stay off M7 and the supply grid on M8 and M9 stays unchanged. A held net is released
into the next round, losing its wires, by two rules only: it is a signal net in a violation with a routed net that is
left after the router's eighth iteration, or the router names one of its pins in DRT-1231 (a pin without an access
point). A clock net is never released, so a violation against one must be cleared by the routed nets alone, and a
round that leaves violations with no held signal net to release fails, as does round 8. A splice session
(``flow/eco_splice.tcl``) copies the routed nets' wiring into the database and fails if a signal net with two or more
pins has no wires or if any clock net's wires differ from the base's, shape for shape (``flow/eco_clock_wires.tcl``);
then it extracts the block.

The repair (``flow/eco_repair_nets.tcl``) is incremental in the same way. On that extraction it repairs slew, setup
and hold violations (hold to 10 ps), which with the base's wires kept lie on paths through the change, and legalizes
only the cells that it adds or resizes with every other cell held. It routes nothing itself: the nets whose pins
changed, and the nets of cells that moved or took another footprint, go through a second route pass and splice. A
Vt twin has the cell's footprint and pins, so a Vt step keeps every wire. The revision's cells added or moved with
the first session's must stay within 300. The setup closure (``flow/eco_timing.tcl``) then steps the cells of any
path still under zero to faster Vt twins, and takes back a step that takes hold under 10 ps. The clock driver step
of design review F14 is left out after this route, since every clock net keeps the base's wires and loads. The final
session adds filler, checks the wires and the clock wires again, and writes the final files and the extraction.

Routing the whole block again stays selectable (``make eco ECO_ROUTE=block``: ``flow/eco_route_block.tcl``, then
``flow/eco_repair.tcl``, which repairs with the base repair stage's margins and routes the block a second time). It
changes every net's wires, the clock tree's among them, so the revision's frozen layers fail with it. The forms of
the touched-nets route that were tried:

=================================================== ===================================================================
form                                                result
=================================================== ===================================================================
scratch copy, held nets released by violation,      14 violations left after round 1, 16 after round 2 with 10 nets
124 nets over new cells kept as initial routing     released; stopped (Runs, record of the ECO on r6). On run r13's
                                                    revision 82 violations were left after round 1, 12 of them shorts
                                                    between changed nets and those kept wires
the block itself, other wires kept                  DRT-1231 on a kept net's pin in the router's third iteration (Runs,
                                                    record of run r9)
scratch copy, released nets routed afresh, M2 to    run r14: round 1 left 12 shorts on M2 with 11 held nets, round 2
M6, released only by violation or DRT-1231          none; the repair's pass routed 7 nets in one round. The sign-off
                                                    then found 2 corner spacing violations between routed and held
                                                    wires on M2
the same, with the held wires' end extensions       run r14, second pass: 2 rounds and 1, as above; the sign-off found
                                                    62 corner spacing violations (M2 to M4) and 11 corner-to-corner
                                                    markers of the deck, each beside a routed net: the router does
                                                    not keep corner spacing against held wires. Open
=================================================== ===================================================================

The scratch copy holds each other net as special wiring. A special wire ends at its last point, where a regular wire
extends half its width, so the copy states that extension at every held point.

The revision's RTL, testbench and reference-model changes are the patches ``eco/key_wb_skip.rtl.patch``,
``eco/key_wb_skip.tb.patch`` and ``eco/key_wb_skip.model.patch``; ``make eco-src`` applies them to a copy of the
sources under ``$(FLOW_DIR)/eco/src`` and fails on a hunk that does not apply exactly. ``make eco-trace`` runs the
trace match on that copy, ``make eco-trace-same`` shows that every stimulus that leaves the bit clear gives the base
revision's port trace, and ``make eco-bench`` runs the testbench of the copy through the sign-off.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, sized for 52% utilization at the first floorplan and
fixed at RTL freeze. The macro area follows from the LEF sizes:

===================== ================== ===== ============
macro                 size (um)          count area (um2)
===================== ================== ===== ============
``fakeram_256x128``   16.72 x 84.00      4     5,617.9
``fakeram_256x64``    16.72 x 42.00      6     4,213.4
``fakeram7_256x34``   8.93 x 42.00       4     1,500.2
``fakeregfile_32x46`` 6.08 x 16.80       3     306.4
total                                    17    11,638.0
===================== ================== ===== ============

With about 6,600 um2 of standard cells the placed area is 18,238 um2, and 52% utilization gives a core of
35,073 um2. At 1.6:1 that is 236.9 x 148.1 um, about 549 rows of 0.27 um. The macros take 33% of the core, so the
standard cells fill only 28% of the area left to them, which leaves room for the hold buffers on the macro inputs
and for the channels. The macros have 1,504 input pins, of which the 138 write-mask pins of the register files are
tied, and about five hold buffers are planned for each driven input.

The data flows west to east. Macro pins of every macro kind are on one long side, with the read data at the bottom in
the LEF orientation.

* The four IOTLB ways stand on the south edge in the middle as two pairs. Each pair faces a compare channel of about
  25 um. The west macro of a pair is R180 and the east one MX, so the pins face the channel and the read data is at
  the top, next to the central band where the hit selection meets.
* The four key-cache macros stand as a 2 x 2 group on the south edge east of the IOTLB, facing a channel of their
  own at least 20 um from the IOTLB channels, because the way outputs and the key cache's read-modify-write would
  otherwise crowd one region.
* The two context macros stand at the north-west, near the request pins. The four walk-cache macros stand at the
  north-east, beside the walkers and the AXI4 pins. The three payload macros stand at the north centre, between the
  walkers and the pipeline head. The APB block sits under its north-edge pins.
* Every macro pin edge faces a channel of at least 15 um, with room for the hold buffers. Macros are flush with the
  core edge, so no short rows are left.

Along the south edge the IOTLB pairs take 2 x (16.72 + 25 + 16.72) = 116.9 um and the key-cache group
8.93 + 15 + 8.93 = 32.9 um, so with the 20 um separation 170 of the 237 um are used. A column of an IOTLB or key-cache
macro (84 um) below a context or walk-cache macro (42 um) leaves 22 um between them, which is above the 15 um
channel minimum.

Pins:

====== ===== ============================================== =============================================
edge   pins  ports                                          capacity
====== ===== ============================================== =============================================
west   164   ``req_``, ``cpl_``                             148 um, 3,084 M4 tracks at 0.048 um
east   459   ``out_``, ``kcn_``, ``axi_``                   148 um, 3,084 M4 tracks
north  123   ``apb_``, clocks, resets, scan                 237 um, 4,935 M5 tracks at 0.048 um
====== ===== ============================================== =============================================

The east edge is the densest. Its 459 pins at every fourth M4 track (0.192 um) take 88 um of the 148 um. Pin
positions follow the pin order file of the flow, which the floorplan script reads.

Power grid
----------

The grid has followpins on M1 and M2 along the rows, straps on M5 (2.7 um pitch), M6 (5.4 um) and M7 (10.8 um),
and a mesh on M8 and M9 (6.4 um) fed from the block's own M9 pins. The macros' power pins are on M4, and they are connected from M4 to M5 over every macro. Signals
route on M1 to M7, and the router starts at M2. M8 and M9 carry power only.

Static IR drop is at most 3% per rail, measured at the typical corner (0.7 V), which is 21 mV on each of ``VDD`` and
``VSS``, counted from the block's M9 pins. The die's own drop to those pins is the die's share of its limit and adds
to it. The macros' power is fixed by the specification's limits:

===================== ===== ============ ===========
macro                 count power (mW)   total (mW)
===================== ===== ============ ===========
``fakeram_256x128``   4     4            16
``fakeram_256x64``    6     3            18
``fakeram7_256x34``   4     2            8
``fakeregfile_32x46`` 3     1            3
total                 17                 45
===================== ===== ============ ===========

The macros alone draw 64 mA at 0.7 V. The cells' power comes from the workload run's activity and is listed under
`Measured figures`_.

Clocking
--------

``core_clk`` enters at the middle of the north edge. The farthest register is about 118 + 148 = 266 um of routing
away from the pin. Insertion delay is at most 350 ps, to balance with the transaction layer and host interface
neighbours. The macro clock pins get no tree of their own. They join the register tree, so that the macros and
the registers they feed are balanced. ``apb_pclk`` drives the APB block under its pins and the APB side of
the crossings. SLVT cells are at most 25% of the cells, and LVT is unrestricted.

The tree is built in the clock tree stage as follows.

* Synthesis gives each register enable one clock gate (``ICGx1``), so that about three quarters of the core
  registers sit behind 114 gates, some of which clock 200 registers spread over the block. Every gate with more
  than 16 registers, or with registers spread over more than 36 um (width plus height of their box), is cloned, by
  bisecting its registers' locations, and each copy is placed at the centre of its registers, so that no gate drives
  a net long enough to break the 60 ps clock slew limit at TT. Every gate and copy then becomes an LVT ``ICGx4`` and
  drives its registers directly, with no tree below it, so that a gated register is clocked one gate below its leaf
  and the tree builder needs fewer delay buffers to balance the gates against the ungated registers. The gates are
  LVT because an SLVT ``ICGx4`` leaks 6.4 times as much at SS, and the 785 SLVT gates of release 1.0 leaked 174 uW
  there, 15% of the standard cells' leakage.
* The gated nets are kept out of the tree builder by name. Until release 1.0 the 100 gated nets inside the walkers
  were missed because of the escaped brackets in their names, and each got a tree of its own under a ``BUFx24``
  root. The stage now stops if any gated net is not found.
* The tree uses SLVT ``BUFx24`` at the root, ``BUFx16f`` and ``BUFx12f`` in its branches and ``BUFx12f`` at the
  leaves, with clusters of at most 30 registers within 50 um. A leaf drives 12 sinks on average. Branches may run
  over the macros, because routing round them added about 45 ps. Clock nets are routed on M4 to M7, where their
  resistance is near the M5 estimate that the tree is built against.
* The macro clock pins are disconnected before the tree is built. Each macro then gets a leaf buffer of its own,
  beside its clock pin, driven from the branch net two levels above the ungated register leaf with a register
  nearest that pin. A macro input needs 50 ps of hold (55 ps derated) and a register's clock-to-output delay at FF
  is about 20 ps, so a macro clocked with its neighbours needs about 45 ps of delay on every input. The branch
  level saved (about 50 to 70 ps at SS and 35 to 50 ps at FF on release 1.0's tree) covers most of it, and the
  setup into the macros, which are fed from registers, had 7.5 to 350 ps of slack besides the hold buffers' own
  delay. The macros' read paths gain the same amount. ``make memory-clocks`` reports each macro's clock arrival
  against the registers on its paths, the hold buffers in its inputs' fan-in and its worst setup and hold slack.
* The SDC is read again after the tree, so that the port delays count from the registers' mean clock arrival, and
  setup and hold are repaired at the slow and fast corners together.
* Hold is repaired to 15 ps on functional endpoints and to 12 ps on scan inputs. On release 1.0 the extracted hold
  slack of a scan input differed from the tree stage's estimate by -5.2 ps at the 1st percentile, -1.6 ps at the
  5th and -0.2 ps at the median (9,655 scan inputs), because a scan path runs between neighbouring flops of one
  leaf, while a functional endpoint differed by -12.0 ps at the 5th percentile (9,247 data pins). 12 ps is the
  repair stage's 10 ps plus the scan inputs' 5th percentile. Hold repair uses the RVT hold delay cells
  ``HB1xp67`` to ``HB4xp67``, which the flow bars everywhere else, because one delay cell stands for a chain of
  buffers. The repair stage repairs what remains on the extracted wires to 10 ps, so that a top level that times
  the block flat, where hold inside a block reads 4 to 6 ps worse, keeps its hold.
* The repair reads estimates for the nets that it changes, and routing can take a changed path's hold well under
  the estimate (a split net that drove 22.7 fF and then 1.2 fF took a memory input from +10.0 to -22.4 ps at FF).
  A hold round (``flow/route_hold.tcl``) therefore reads the fresh extraction of the repaired database, and where
  either corner's hold is negative it repairs hold to 10 ps once more on those wires and routes the block again.
  Otherwise the database passes unchanged.
* ``scan_en`` reaches every scan flop and clock gate, about 10,000 SE pins. The placement stage puts one buffer at
  its port; once the gate copies exist, the clock tree stage builds the tree below it by bisecting the SE pins'
  locations: leaves of at most 20 pins within 30 um on ``BUFx6f``, then branches of at most 12 within 60 and 120 um
  on ``BUFx12f`` and ``BUFx16f``, each buffer at the centre of what it drives. Electrical repair, which could not see
  the enable under its case analysis, had built chains of ``BUFx24`` of up to 114 pins that broke the 0.32 ns slew
  limit once routed.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, with 5% OCV derates on cells and nets, 10% on the macros (typical views
only), 30 ps setup uncertainty and 10 ps hold uncertainty. Hold is also checked at FF. The macros give read data
218 ps after the clock, 240 ps derated, and need 50 ps of setup (55 ps derated). An LVT ``DFFHQNx1`` at SS has a
clock-to-output delay of 52 to 90 ps over the usual slews and loads, and about 25 ps of setup.

A stage from a clock edge to a register has 1000 - 30 - 25 = 945 ps.

========================================= ========================================================= ==================
path                                      budget                                                    plan estimate
========================================= ========================================================= ==================
macro read to register (``cmp``, ``kc``)  945 - 240 = 705 ps, 671 ps of logic and wire after 5%,    about 600 ps
                                          less the skew between macro clock pin and register
register to macro input                   1000 - 30 - 55 = 915 ps                                   registered address
wake and pick (``iommu_pending``)         945 ps including clock-to-output, 900 ps after 5%         about 800 ps (LVT)
key check (``kc``)                        945 ps including the macro read                           about 870 ps
========================================= ========================================================= ==================

The wake and pick compares the returning walker number with every entry, masks the ready entries by the age matrix,
picks the oldest and registers its payload read address, all in one cycle, because the host firmware's ordering
model depends on it. At 40 entries the pick grows by one level of logic. ``kc`` is the tightest stage, and the ECO's
gates (about 120 ps) would take it to about 990 ps, which is why the write-back decision sits in ``ob``.

Port budgets count from the mean clock arrival at the port registers, so the insertion delay cancels, and the
registers on port paths are held close to that mean.

================================ ============ ======================================================================
ports                            delay        time left inside
================================ ============ ======================================================================
west inputs                      450 ps       1000 - 450 - 30 - 25 = 495 ps to the capture register
east inputs                      500 ps       1000 - 500 - 30 - 25 = 445 ps
every ``func`` core output       550 ps       1000 - 550 - 30 = 420 ps from the clock edge to the pin
``apb_`` both ways               4.0 ns       about 5.9 ns
clocks, resets and test ports    40%          60% of the period
every port in ``shift``          4.0 ns       about 5.9 ns at 10 ns
================================ ============ ======================================================================

The requirements give no budget for ``req_ready``, ``cpl_valid``, ``cpl_data`` or ``cpl_ready``. The west outputs take
the 550 ps of the east outputs and ``cpl_ready`` the 450 ps of the west inputs. Inputs are driven by
``BUFx4_ASAP7_75t_L``, and the loads are 5 fF at the abutting edges and 10 fF at the north edge. Every port is
registered right behind the pin, so these budgets are wide. With a minimum input delay of 0 ns, hold on the input
registers is met by buffering at the fast corner.

Verification
------------

The specification and a Python reference model come before the RTL. The model is cycle-exact at the ports, and a
trace script compares its port traces with those of the RTL and of the netlists on the stimuli in ``tests/cases/``.
In a trace, core edge k is at k + 0.5 ns and APB edge m at 10m + 1 ns, and inputs are driven 0.2 ns after the edge.
A stimulus can stop ``core_clk`` over a range of cycles (``core_clock_stop``) and change a memory word from a given
cycle on (``mem_change``). Restructuring keeps every port cycle-exact, shown by identical traces. The model matches
the RTL's port traces on all 30 stimuli at ``PENDING_DEPTH`` 24, 32 and 40.

The self-checking testbench (``tb/lahore_iommu_tb.sv``) is written from this specification and the interface
document by other hands than the RTL's. It has nine runs, chosen with ``+test=NAME``:

================ ==============================================================================================
run              cases
================ ==============================================================================================
``workload``     4,096 hits back to back, then mixed traffic with notices and ``INV_PAGE``, for the figures
``core_reset``   core reset in mid-traffic, a key revoked during the reset, accesses right after the sweep,
                 ``test_mode`` raised during a reset with every output kept low, a short reset that cuts a
                 ``KEY_BASE_HI`` crossing, four frames that fill every way of one key set with all four keys
                 revoked during a reset and walked again, then ``core_rst_n`` asserted with ``core_clk``
                 stopped (and stopped 0.3 ns after the assertion): ``STATUS``, a refused ``COMMAND`` and the
                 block's return once the clock runs and the reset is released
``apb_reset``    APB reset with an access open and while idle, contexts kept in the core
``faults``       every fault code, error responses at every walk level and on the key, the fault log, a context
                 made invalid or given another table type while its request waits for a walker, ``CTX_WRITE``
                 and ``CTX_READ`` among back-to-back hits
``backpressure`` ``out_ready``, ``cpl_ready`` and every AXI4 channel held low, write errors
``walkers``      more pages than walkers, joins around a walk's return, a pending queue full of walks, parked
                 requests of one page leaving in acceptance order on ``out_`` and ``cpl_`` (three pages whose
                 walks end in another order, and 12 requests waiting on one key fetch), the round-robin order
                 of walker reads released from a held ``axi_arready``
``keys``         key evictions during a walk, notices against streams and adjacent requests, two ways of one
                 frame, a full key write buffer, a notice 0 to 30 cycles after a walk's key read, the cycles
                 with ``req_ready`` low in a hit stream with newly set bits and a refused write
``invalidate``   all three scopes against walks in flight, parked and buffered requests, walk-cache entries,
                 a command while busy, a walk's return swept across the ``INV_PAGE`` pulse, walks of a page
                 during its walk-cache clear after its segment entry moved, key-only misses across ``INV_PAGE``
                 in four rounds, then reads of a moved page held on ``req_`` through ``INV_FUNCTION`` and
                 ``INV_ALL`` (``req_ready`` low through the clear, no old frame after done), and notices and
                 invalidations while one output stalls and the other drains younger requests
``random``       mixed traffic with notices, ``INV_PAGE`` and ``CONTROL`` writes
================ ==============================================================================================

The workload run measures the hit throughput and the worst hit latency and gives the activity for power, and every
run asserts the 7-cycle limit. ``make bench-depths`` builds the testbench at ``PENDING_DEPTH`` 24 and 40 and runs
every run at both, and the testbench passes at both depths. Coverage and the mutant score, run on the mended RTL with the
directed tests for the earlier survivors described below, are:

====================================== ===================
check                                  result
====================================== ===================
line coverage                          99.93%
branch coverage                        99.60%
mutants caught, all modules            28 of 30
mutants caught, control logic          19 of 20
====================================== ===================

Coverage leaves out five pieces of code that no input can reach, each listed with its reason in the sign-off
configuration (``signoff/lahore_iommu.toml``). Each of the five mutants that survived the earlier draw has a directed
test that catches it or a proof that it changes no output, or is listed as open:

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - mutant
     - change
     - answer
     - result
   * - ``iommu_round_robin.sv`` line 25, read arbiter
     - Bit 2 of the mask of walkers after the last grant feeds bits 3 to 7 as 1, so after a grant to walker 3 or
       above, walkers from 3 up to the last one granted still count as after it.
     - ``walkers``: walkers 0 to 3 wait for their key reads while walkers 4 to 7 fill the four stages of the read
       path behind a held ``axi_arready``. After the release, the reads of the waiting walkers must follow in
       cyclic order after the last walker granted (AXI4 master, under `Miss handling`_).
     - caught: the mutant issues 3, 0, 1, 2 instead of 0, 1, 2, 3
   * - ``iommu_key_cache.sv`` line 455
     - A refused request that finds its frame in the key write buffer sets reference, and for a write change, in
       the buffered key.
     - ``keys``: a stream of back-to-back hits holds a read that newly sets reference, a refused write to the same
       frame right behind it, and 40 hits later a write that newly sets change. Each newly set bit must take one
       cycle with ``req_ready`` low.
     - caught: the write takes none
   * - ``iommu_command.sv`` line 147
     - The drain does not clear ``clear_phase``.
     - Proof: the command unit against its mutant, 196 registers each. Every register that decides the outcome
       is reset to 0.
     - equal, proved by pdr in 11 s
   * - ``iommu_walker.sv`` line 434
     - Bit 1 of the held fault is forced to 0 when a valid entry that is not a large frame returns.
     - Proof: the walker against its mutant, 254 registers each. The fault register has no reset, and the idle
       state, which follows reset, loads it with 0 in every cycle.
     - equal, proved by pdr in 1.2 s
   * - ``iommu_walker.sv`` line 430
     - The frame register ignores ``read_error``, so a table read that fails loads the frame field of its data.
     - Proof at the walker's ports only: against its mutant, every output is equal, and ``frame``,
       ``cache_frame`` and ``read_frame`` are equal except while the walker holds fault 9 in its done or idle
       state. The AXI4 read path takes a walker's table address from ``read_frame`` one or more cycles after its
       grant. A read response with that walker's ID that arrives before the read is issued therefore makes the
       mutant send a different ``axi_araddr``. AXI4 allows no such response, and the block does not check for
       one. Without it, the frame of a failed walk reaches only the replay, which the key cache completes with
       its fault without using the frame. No proof of the whole block with that AXI4 rule as an assumption has
       been made.
     - open; equal at the walker's ports outside fault 9, proved by pdr in 3 s

``python3 scripts/mutant_proof.py`` makes the proofs. For each case it copies the module, applies the mutation as
an edit of the copy, and has Yosys build a miter of the original module against the mutant, with every input
shared and every output compared in every cycle, valid or not. Every register starts at 0, the start that the
sign-off's mutation check uses for its own proofs, and every input, reset included, is free in every cycle. ABC's
property-directed reachability (``pdr``) then proves that the miter output never rises, which is an unbounded
proof whose inductive invariant ABC checks again, or gives the input sequence after which the two differ. An
undecided proof, a time-out or an edit that does not match fails the script. For line 430 a wrapped case compares
the walker's ports except ``frame``, ``cache_frame`` and ``read_frame`` while the walker holds fault 9 in its done or
idle state. Three control cases must give counterexamples, and do: the drain setting ``clear_phase`` to 1 differs at
frame 2, the mutant of line 430 against the walker alone differs at frame 7, and so does the wrapped case with the
frame outputs compared in the done state. The sign-off's mutation check still counts the two proved mutants as
survivors, because its own proof over the whole block times out.

The testbench has these known weaknesses:

* A command's completion is seen by polling ``STATUS``, not at its true edge.
* The order of parked requests is checked only for requests that are certain to park.
* The order of AXI4 reads among walkers is checked in one directed case only, with every walker waiting behind a
  held ``axi_arready``.
* Cycles with ``req_ready`` low are counted in one directed stream only. Elsewhere the testbench does not check in
  which cycles ``req_ready`` is low.
* The mutant of ``iommu_walker.sv`` line 430 is neither caught nor proved. It reaches ``axi_araddr`` only through
  a read response for a read not yet issued, which AXI4 does not allow and which the block does not reject.

The limits of the directed tests of the protocol rules are given under `Protocol models`_.

The sign-off command judges the netlists, layout and timing. The project's own checks cover the rest:

======================================= ==========================================================================
check (make target)                     fails when
======================================= ==========================================================================
``unread-flops`` (CI, after synthesis)  a flop's output reaches no output port, memory pin or flop that is read
``insertion-delay``                     the latest ``core_clk`` register or memory clock pin is over 350 ps
``final-vt-share``                      SLVT cells are over 25% of the cells
``final-floorplan``                     the outline, keep-outs, pin sides, macro orientation, chains or routing
                                        layers differ from the floorplan
``scan-shift``                          a pattern shifted through any chain comes out wrong
``four-state``                          a control output is unknown after reset
``netlist-trace``                       the final netlist's port trace differs from the reference model's
======================================= ==========================================================================

Each is seen to fail on a broken input (``make unread-flops-check``, ``scan-shift-check``, ``four-state-check``,
``trace-check``). ``make census`` is no check: it sorts the final database's cells by role (logic, flops, clock
buffers and gates, taps and ties, and hold buffers by what they feed), with their area, leakage at SS and TT, and
power at the workload from the sign-off's power table, and it stops on a database or table that it cannot read in
full (``make census-check``).

Protocol models
---------------

The ordering and replay rules of the miss path and of the key pipeline are model-checked in Murphi, with Rumur at
four threads, by ``make model``, outside CI. Each of the two models is run in two configurations.

The message model follows requests, walks, fills, evictions, write-backs, table changes with their invalidation,
and notices, without cycle timing. It checks ownership (a parked entry names a live walker of its page, one open walk
per page, a marked walk serves only requests accepted before the invalidation), data (cached translations follow the
page table, held keys follow memory, no request is checked against a stale access-control key or leaves with an
invalidated frame), order (oldest waiter first, oldest ready first, parked requests of one page in order), the
reserved slots of parks and write-backs, and deadlock (once traffic stops, every request leaves and every command
completes).

The key pipeline model follows ``cmp``, ``kr``, ``kc`` and ``ob`` cycle by cycle with the key cache, the key write
buffer, one walker and the notices, with ``key_wb_skip`` set. It checks that a frame is never in two ways, that the
buffer holds one entry per frame and never overflows, that the forwarded key follows memory, that no younger request
uses a stale key, that the write-back decision at ``ob`` matches the buffer update at ``kc``, that a skipped
write-back's bits are already in memory, and that everything settles once traffic stops.

.. list-table::
   :header-rows: 1
   :widths: 12 12 52 12 8

   * - run
     - model
     - sizes
     - states
     - time
   * - translation
     - message
     - 2 functions x 1 page, 2 frames, 2 walkers, 2 pending entries, 3 requests in flight, one table change, walk
       cache
     - 5,502,882
     - 76 s
   * - keys
     - message
     - as translation, with one key change instead of the table change, reference bits tracked, no walk cache
     - 4,665,484
     - 65 s
   * - notices
     - key pipeline
     - one set of 2 ways, 3 frames, write buffer of 2 entries, 1 walker, one key change
     - 6,145,806
     - 85 s
   * - writes
     - key pipeline
     - as notices with 2 frames, writes, and clears of reference and change
     - 5,215,626
     - 49 s

Both models leave out resets, the APB side, contexts and faults, and the message model walks a single table level. The key pipeline model has no translation, and requests enter it at ``cmp`` because ``rq`` and ``lk``
only delay them. ``sh model/murphi/run.sh --selftest`` clears each of the 22 rule switches in turn, and every variant gives a
counterexample.

Nine rules were added to the first plan because the models found counterexamples without them:

.. list-table::
   :header-rows: 1
   :widths: 4 60 12 24

   * - rule
     - statement
     - run
     - check that fails without it
   * - 1
     - A key-only miss whose IOTLB lookup came before an in-scope invalidation parks as an IOTLB miss, converted at
       ``inval_valid`` in the miss unit, for every scope.
     - translation
     - translation differs from the page table
   * - 2
     - Walkers do not use the walk cache while its clear runs.
     - translation
     - cached translations follow the page table
   * - 3
     - A walker in flight includes a returned walker whose IOTLB fill is still pending, and a marked walker drops
       that fill.
     - translation
     - cached translations follow the page table
   * - 4
     - The IOTLB compare selects the lowest hit way and never ORs ways.
     - translation
     - two ways of one page hit with different frames
   * - 5
     - A replay is granted only with a write-back slot reserved, and ``req_ready`` counts replays.
     - keys
     - write-back without a reserved queue slot
   * - 6
     - A notice, key fill or replay gets a slot only with a key write buffer entry reserved, and ``req_ready`` counts
       them.
     - notices
     - key write buffer full at ``kc``, update lost
   * - 7
     - In the cycle in which ``notice_apply_valid`` names a walker's frame, ``key_fill_key`` and ``replay_key`` carry
       the notice's key.
     - notices
     - the forwarded key follows memory
   * - 8
     - A notice at ``kc`` also updates a key fill accepted in the same cycle.
     - notices
     - the forwarded key follows memory
   * - 9
     - When ``kc`` updates the entry that is draining in the same cycle, the entry stays in the buffer and drains
       again.
     - notices
     - the forwarded key follows memory

The models check the rules, not the RTL. The RTL's conformance to rules 1 to 9 is checked only where the testbench
reaches it. The RTL is known to follow rule 4 (lowest hit way), rule 9, and rules 5 and 6 through the reservations of
``req_ready`` and the ``kr`` arbiter given under `Pipeline`_. Rules 1, 2, 3, 7 and 8 have directed tests:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - rule
     - directed test
     - limit
   * - 1
     - In ``test=invalidate``, key-only misses of one page stream across its ``INV_PAGE`` in four rounds. In the
       last round every walker is busy, so they wait for one across the invalidation. The trace stimulus
       ``inval_key_only_wait`` covers the same case.
     - none
   * - 2
     - In ``test=invalidate``, walks of a page start during its walk-cache clear, after its segment entry moved.
     - not shown to fail on a defective RTL
   * - 3
     - In ``test=invalidate``, a walk's return is swept across the ``INV_PAGE`` pulse of its page.
     - none
   * - 7 and 8
     - In ``test=keys``, a notice sent 0 to 30 cycles after a walk's key read reaches the walker while it fetches
       the key, after the walk has returned, and while its key fill is held in the output register.
     - rule 8's exact case, a fill accepted in the cycle in which the notice is at ``kc``, is not confirmed reached

Decisions
---------

These decisions complete the plan where it is silent.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - subject
     - decision and reason
   * - bounds check
     - Inclusive at both ends (base <= address[63:20] <= limit), so a context of one 1 MB range has base = limit.
   * - ``axi_rready`` and ``axi_bready``
     - High from the fifth rising edge of ``core_clk`` after ``core_rst_n`` rises, and then whenever the core is out
       of reset. Every walker has room for its one outstanding read, and write responses are only counted.
   * - write response errors
     - ``axi_bresp`` and ``axi_bid`` are not used. A failed write-back is lost, and the next access to the frame sets
       the bit again.
   * - faults and keys
     - A request with any fault changes no key and queues no write-back. A write to a protected page that hits the
       IOTLB fails without its key, so it starts no key fetch.
   * - returning requests and the key cache
     - A replay that finds its frame outside the key write buffer does not write its new reference and change bits
       into the key cache, because it did not read the cache and cannot know the way. Its write-back still carries
       them, and the next access to the frame sets them in the cache.
   * - notice for an uncached frame
     - Nothing is written into the key cache or the key write buffer, because memory already holds the new record
       and the next fetch reads it.
   * - write channel
     - AW and W carry the writes in the same order, and either channel may run at most two writes ahead of the
       other. ``axi_awid`` is always 0.
   * - parked order across an invalidation
     - Two parked requests of one function and page leave in acceptance order, unless an invalidation of that page
       is applied between their parks. The older one may then wait on a marked walk while the younger one's walk
       ends first.
   * - register resets
     - Every APB register resets to 0, the staging registers included, so no read returns an unknown value.
   * - ``COMMAND`` byte strobes
     - Bytes whose strobe is low keep their value, and the command is issued from the merged register.
   * - commands across a core reset
     - The APB side cancels a command crossing when ``core_ready`` falls. The command ends without effect, and the
       sweep clears whatever it may have written.
   * - ``key_base`` across a core reset
     - A ``key_base`` crossing cut by a core reset, or written while the core is in reset, is sent again when the
       core is ready.
   * - fault log
     - A fault that finds the fault crossing busy counts as an overflow without a record, so ``fault_overflow``
       can be set while ``fault_valid`` is 0.
   * - fills and replays around a notice
     - The ``kr`` arbiter holds back a key fill or a replay while a notice is at ``kr`` or ``kc``, because its key
       was taken from the walker before the walker saw the notice.
   * - notice completion
     - When the notice reaches ``kc``, the occupancy of each of the output and completion buffers is taken as the
       number of requests checked before it in that buffer, and ``kcn_ready`` rises once that many have left each
       buffer.
   * - IOTLB fills during a clear
     - IOTLB fills wait while an invalidation clears sets.

Measured figures
----------------

Measured figures are not kept here. The README gives each target of this specification against its latest result,
with the run and commit that produced it, and runs/runs.rst keeps every run of the flow.
