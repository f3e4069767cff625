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
     - order of internal users in a hole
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

The pending queue depth is the parameter ``PENDING_DEPTH``, 32 by default and legal from 24 to 40. Each entry costs
about 250 cells, and each entry above 32 another 140 flops of payload. After the first synthesis the depth is set
within that range to come nearest 50,000 cells. The locked planned size of 100,000 cells is a ceiling on synthesis
only.

Pipeline
--------

One request enters per cycle and passes six stages. Edge 0 is the rising edge of ``core_clk`` at which ``req_valid``
and ``req_ready`` are both sampled high.

====== ======= ========================================================================================================
edge   stage   work
====== ======= ========================================================================================================
0      ``rq``  request in the input register
1      ``lk``  context macros read at the function, the four IOTLB ways read at set = address[19:12] XOR function
2      ``cmp`` tag compare, hit way's frame and protection selected and registered, context checks registered
3      ``kr``  the four key-cache ways read at set = frame[7:0]
4      ``kc``  key tag compare, forwarding from the key write buffer, access check, new reference and change,
               park decision, all registered
5      ``ob``  written into the output or completion buffer, write-back enqueued
6              first possible transfer on ``out_`` or ``cpl_``
====== ======= ========================================================================================================

Only the hit way's frame and protection (35 bits) are selected at ``cmp``, never the full 128-bit word. The
write-back decision sits in ``ob``, from the registered results of ``kc``, because ``kc`` is the longest stage.

An accepted request never stalls. Every other user of a macro port takes a hole, which is a cycle in which
``req_ready`` was low and no request entered ``rq``. A hole passes ``lk`` one cycle after ``rq`` and ``kr`` three
cycles after it, so one hole serves one user of the context and IOTLB macros and, three cycles later, one user of the
key-cache macros.

============= =====================================================================================================
slot          users
============= =====================================================================================================
``lk``        IOTLB fill (one way), walker context read, ``CTX_WRITE`` and ``CTX_READ``, invalidation clear of one
              set (all four ways), reset sweep
``kr``        key write buffer drain (one way), key fill read, notice read, replay, reset sweep
============= =====================================================================================================

The hole maker in ``iommu_req_in`` makes a hole whenever one of these users waits, and the slot arbiters pick among
them. Their order is free and is seen at the ports only as cycles with ``req_ready`` low.

``req_ready`` is a register output. It is held low unless, for every request in ``rq`` to ``ob`` and the one it may
admit, a pending entry, a write-back queue slot, an output buffer slot, a completion buffer slot and a key write
buffer entry are reserved. A replay is granted a ``kr`` slot only with the same reservations. The output and
completion buffers have eight entries each, which covers every request in flight, so a low ``out_ready`` or
``cpl_ready`` stops admission but nothing inside. The result is that every hit leaves at edge 6 when ``out_ready`` is
high, one cycle inside the limit of 7.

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
most one way. The victim of a new frame is the first invalid way, else the set's two-bit round-robin pointer.

Walk cache. Two ways of 256 sets hold region-second, region-third and segment entries. The tag macro holds valid,
level, function and the address tag, and the entry macro the 64-bit entry.

Pending payload. The request (103 bits), the frame after a TLB hit (34) and a TLB-hit flag, 138 bits over three
46-bit words. Entries 32 and up, when ``PENDING_DEPTH`` is over 32, keep their payload in flops.

The macros have typical views only, so every timing and power figure that rests on them is an estimate.

Key write buffer
----------------

Changed keys wait in an eight-entry key write buffer (``iommu_key_cache``) and are written into the key cache in a
later ``kr`` hole. An entry holds the frame, the key and the way. Entries are coalesced, so there is at most one per
frame. At ``kc`` every request, replay, notice and fill looks the buffer up by frame, which keeps every check at ``kc``
in one order with the effects of every earlier one.

* A request takes the buffered key when the frame is buffered, else the cached key. A replay takes the buffered key,
  else the key that its walker carried. When the access is allowed and the request newly sets reference (read) or
  reference and change (write), the buffer entry is created or updated.
* A notice replaces the whole key in the buffer, updates every key fill queued in the pipeline, and is broadcast to
  the walkers, which replace a key that they hold or are fetching for the frame.
* A fill takes the buffered key when the frame is buffered, else its own. It reads the set again at ``kr`` and
  writes the way that already holds the frame, allocating a way only when none does. This keeps a frame out of two
  ways when two walkers fetch the same key.
* A drain writes the oldest entry into its way in a ``kr`` hole. The entry stays visible to forwarding during that
  cycle.

Every operation that can add an entry (request, replay, notice or fill) has one reserved before it enters the
pipeline, so the buffer cannot overflow and no notice is lost.

Miss handling
-------------

A request parks at ``kc``, the one park point, in the entry reserved for it. It parks on a TLB miss, or on a TLB hit
whose frame neither the key cache nor the key write buffer holds. Faults found at ``cmp`` (codes 1 to 4) never park.

An entry's state is held in flops: valid, state (waiting for a walker, waiting on a walker, ready), walker number (3
bits), a row of the age matrix, and the function (8 bits) and page (address bits 63:12, 52 bits) for the join and
wake compares. The payload goes to the payload macros.

Join. A new miss joins an active, unmarked walker with the same function and page, including a walker that only
fetches a key. When that walker has already returned, the entry is written as ready. A walker marked by an
invalidation is left out of the join compare, so a new miss never receives an invalidated frame. A miss with no
walker to join starts a free walker, or waits for one.

Walker start. A freed walker goes to the oldest entry that waits for one, ahead of new misses. Every other waiting
entry with the same function and page attaches to that walker in the same cycle, so no younger request can take a
walker ahead of it. A walker is freed only when no entry names it.

Wake and pick. When a walker returns, every entry attached to it becomes ready in that cycle. The oldest ready entry
is registered as the next replay every cycle. On a replay grant from the pipeline it issues its payload read and
enters ``kr`` in the next cycle with the walker's result (frame, protection, key and fault). A replay therefore never
misses again, even when its key was evicted while it waited. The entry is freed two cycles after issue, when the
replay has passed ``kc``.

Walker. A walker reads its function's context through a ``lk`` hole when it starts. It probes the walk cache from the
deepest level upwards (segment, region-third, region-second) and reads the remaining entries over AXI4 with its own
number as ID. It always fetches the frame's key over AXI4 and does not probe the key cache. Unless it is marked, it
fills the IOTLB, the walk cache, and the key cache through the pipeline's fill path. A walker for a TLB hit with a key
miss is given frame and protection when it starts and only fetches the key.

Write-back queue. ``iommu_key_wb`` holds eight write-backs and issues one AXI4 write per cycle. AXI4 reads are
arbitrated round robin over the walkers, and read responses are routed by ID.

Keys and notices
----------------

A notice is captured while ``kcn_valid`` is high and ``kcn_ready`` low, and then waits for a ``kr`` hole. At ``kc``
it enters the key write buffer as a replacement of the whole key, so requests behind it are forwarded the new key
and requests ahead of it were checked against the old one. ``kcn_ready`` is raised for one cycle once the notice is
applied and every request checked before it has left on ``out_`` or ``cpl_``. Write-backs never carry the
access-control bits, so nothing still in flight can restore the old key in memory.

The host updates the record in memory before it sends the notice, and treats the notice as taking effect when its
handshake completes. This matters for a cleared change bit in the ECO revision. A write checked before the notice
against a key with change set skips its write-back, and it has left before the handshake completes.

Invalidations
-------------

``INV_PAGE``, ``INV_FUNCTION`` and ``INV_ALL`` are applied by the pipeline (``iommu_command``). It first holds
``req_ready`` low until every request in ``rq`` to ``kc`` has reached the output buffers or parked, so that the miss
unit knows every parked request that is older than the invalidation. It then clears the IOTLB through ``lk`` holes,
one set for ``INV_PAGE`` and all 256 for the others, writing valid = 0 into all four ways of a set. The walk cache is
cleared completely. Every walker in scope that is in flight is marked. A marked walker serves the entries that wait on
it, fills nothing, and is never joined. The command completes when no marked walker is left, the walk-cache clear is
done, and every request accepted before the clear ended has left on ``out_`` or ``cpl_``, parked ones included. The
miss unit reports the first two conditions and every entry that was valid when the invalidation was applied, and the
pipeline tracks the requests still in its stages and buffers.

Registers and clock domains
---------------------------

The APB block runs on ``apb_pclk``. It holds the control register, the staged ``key_base``, the context staging
registers, the command registers and the fault log. Single control bits cross to the core through two-flop
synchronizers. Words (``key_base``, commands with their operands) cross by a four-phase request and acknowledge with
held data, into registers that the core keeps, so a word changes in the core in one cycle. Command completion, the
context read data and fault records cross back the same way, and ``core_ready`` through a synchronizer. Each side's
idle handshake state is its reset state. A side leaving reset waits until the other side's handshake signal is idle
before it starts, so no handshake is taken twice or from a side that was reset.

The APB side cancels a command or ``key_base`` crossing when it sees ``core_ready`` fall. A cancelled ``key_base`` is
sent again once the core is ready, and a cancelled command ends busy without effect. Faults that find the fault
crossing busy are counted as one overflow.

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
256 cycles with ``req_ready`` and ``kcn_ready`` low. ``core_ready`` then rises, and firmware programs the contexts
again. The sweep is needed because the macros power up with unknown contents, and because a key revoked while the
core was in reset must not survive in the key cache.

APB reset alone. The APB registers and the control bits return to their reset values. The core's copies of
``key_base`` and the contexts stay. Crossings from the core wait until the APB side is idle again.

Test
----

The block has full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), shifted with ``scan_en`` in the
``shift`` mode, in which both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers, which are not
scanned. The chains are stitched by the flow's scan stage and balanced in length.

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

The grid has followpins on M1 and M2 along the rows, straps on M5 and M6, and a mesh on M8 and M9 fed from the
block's own M9 pins. The macros' power pins are on M4, and they are connected from M4 to M5 over every macro. Signals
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
Restructuring keeps every port cycle-exact, shown by identical traces. The self-checking testbench
(``tb/lahore_iommu_tb.sv``) is written from this specification and the interface document by other hands than the
RTL's, with at most twelve runs. Its workload run measures the hit throughput and the worst hit latency and gives the
activity for power, and every run asserts the 7-cycle limit.

Protocol models
---------------

The ordering and replay rules of the miss path and of the key pipeline are model-checked in Murphi before their RTL
is written. The message model covers requests, walks, fills, notices, write-backs and invalidations, and checks
ownership, data, order and deadlock. The key pipeline model follows ``kr``, ``kc`` and ``ob`` cycle by cycle with the
key cache, the key write buffer and the walkers, and only the stalls and bypasses described above. Both run with
``make model``, outside CI. Their sizes, what they leave out, their run times and their findings are recorded under
`Decisions`_ as the model runs report them. Each counterexample becomes a testbench case.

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
     - High whenever the core is out of reset. Every walker has room for its one outstanding read, and write
       responses are only counted.
   * - write response errors
     - ``axi_bresp`` and ``axi_bid`` are not used. A failed write-back is lost, and the next access to the frame sets
       the bit again.
   * - faults and keys
     - A request with any fault changes no key and queues no write-back. A write to a protected page that hits the
       IOTLB fails without its key, so it starts no key fetch.
   * - returning requests and the key cache
     - A replay that finds its frame outside the key write buffer does not write its new reference and change bits
       into the key cache, because it did not read the cache and cannot know the way. Its write-back still carries
       them.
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
     - A fault that finds the fault crossing busy counts as an overflow without a record.
   * - fills and replays around a notice
     - The ``kr`` arbiter holds back a key fill or a replay while a notice is at ``kr`` or ``kc``, because its key
       was taken from the walker before the walker saw the notice.
   * - notice completion
     - When the notice reaches ``kc``, the occupancy of the output and completion buffers is taken as the number of
       requests checked before it, and ``kcn_ready`` rises once that many have left.
   * - IOTLB fills during a clear
     - IOTLB fills wait while an invalidation clears sets.

Measured figures
----------------

The figures below come from runs of the flow, the testbench and the models. None has been run yet, and no figure is
entered here before its run exists.

=================================================== ============= ==========================================
figure                                              target        measured
=================================================== ============= ==========================================
cell count after synthesis                          about 50,000  not yet run
``PENDING_DEPTH`` chosen                            24 to 40      not yet run
core and die size after the floorplan               1.6:1, 52%    not yet run
setup WNS, ``func``, SS                             >= 0          not yet run
hold WNS, ``func``, FF                              >= 0          not yet run
setup and hold WNS, ``shift``                       >= 0          not yet run
``core_clk`` insertion delay                        <= 350 ps     not yet run
SLVT share of cells                                 <= 25%        not yet run
static IR drop, ``VDD`` and ``VSS``                 <= 3%         not yet run
total power, workload                               none          not yet run
``hit_translations_per_kcycle``                     >= 1000       not yet run
``hit_latency_max_cycles``                          <= 7          not yet run
scan chain lengths                                  balanced      not yet run
Murphi states and run time, both models             < 5 min       not yet run
ECO cells added or moved                            <= 300        not yet run
=================================================== ============= ==========================================

Timing and power figures rest on typical-only macro views and are estimates.
