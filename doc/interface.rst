LAHORE-IOMMU interface
======================

LAHORE-IOMMU translates the inbound DMA requests of one PCIe Gen5 x16 port. A request carries a 64-bit I/O address
and the requesting function. The block finds the function's context, translates the address through the function's
region, segment and page tables to a 46-bit absolute address, checks the frame's storage key against the request's
access key, and records the access in the frame's reference and change bits. Translated requests leave on the
outbound channel, and failed ones return as error completions. Table entries and keys are read, and reference and
change bits written back, over a 64-bit AXI4 master. The host sends key-change notices on a channel of their own, and
firmware programs the block over APB.

This document gives everything that can be seen at the ports and in the registers. The internal structure is in
the specification, and the integration notes cover clocks, pins and firmware duties.

Ports
-----

The block has two clocks. Every port except ``apb_*`` is timed to ``core_clk`` (1.0 ns). The ``apb_*`` ports are
timed to ``apb_pclk`` (10.0 ns), which is asynchronous to ``core_clk``. Every output is driven from a register, and
every input is captured directly into a register.

Budgets are the external input and output delays that the block meets in the ``func`` mode, counted from the mean
clock arrival at the block's own port registers. The minimum delay is 0 ns on every port. In the ``shift`` mode every
port has 4.0 ns both ways and both clocks run at 10.0 ns. Inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs see
5 fF on the west and east edges and 10 fF on the north edge.

West edge (transaction layer):

=============== ===== ====== ======= ==================================================
port            width dir    budget  use
=============== ===== ====== ======= ==================================================
``req_valid``   1     in     450 ps  request offered
``req_ready``   1     out    550 ps  block accepts a request
``req_data``    128   in     450 ps  request
``cpl_valid``   1     out    550 ps  error completion offered
``cpl_ready``   1     in     450 ps  transaction layer accepts a completion
``cpl_data``    32    out    550 ps  error completion
=============== ===== ====== ======= ==================================================

East edge (host interface and memory):

================================================= ======== ====== ======= ==========================================
port                                              width    dir    budget  use
================================================= ======== ====== ======= ==========================================
``out_valid``                                     1        out    550 ps  translated request offered
``out_ready``                                     1        in     500 ps  host interface accepts it
``out_data``                                      128      out    550 ps  translated request
``kcn_valid``                                     1        in     500 ps  key-change notice offered
``kcn_ready``                                     1        out    550 ps  notice applied (one-cycle pulse)
``kcn_frame``                                     34       in     500 ps  frame number
``kcn_key``                                       7        in     500 ps  new storage key
``axi_arvalid``, ``axi_arready``                  1, 1     out,in 550/500 read address handshake
``axi_araddr``                                    46       out    550 ps  byte address, 8-byte aligned
``axi_arid``                                      4        out    550 ps  walker number, 0 to 7
``axi_arlen``, ``axi_arsize``, ``axi_arburst``    8, 3, 2  out    550 ps  constants 0, 3 and 1 (one 8-byte beat)
``axi_rvalid``, ``axi_rready``                    1, 1     in,out 500/550 read data handshake
``axi_rid``                                       4        in     500 ps  read ID
``axi_rdata``                                     64       in     500 ps  read data
``axi_rresp``                                     2        in     500 ps  0 and 1 are success, 2 and 3 are errors
``axi_rlast``                                     1        in     500 ps  not used (single beats)
``axi_awvalid``, ``axi_awready``                  1, 1     out,in 550/500 write address handshake
``axi_awaddr``                                    46       out    550 ps  byte address, 8-byte aligned
``axi_awid``                                      4        out    550 ps  write ID, always 0
``axi_awlen``, ``axi_awsize``, ``axi_awburst``    8, 3, 2  out    550 ps  constants 0, 3 and 1
``axi_wvalid``, ``axi_wready``                    1, 1     out,in 550/500 write data handshake
``axi_wdata``                                     64       out    550 ps  write data
``axi_wstrb``                                     8        out    550 ps  byte strobes
``axi_wlast``                                     1        out    550 ps  constant 1
``axi_bvalid``, ``axi_bready``                    1, 1     in,out 500/550 write response handshake
``axi_bid``                                       4        in     500 ps  not used
``axi_bresp``                                     2        in     500 ps  not used
================================================= ======== ====== ======= ==========================================

North edge (register bus, clocks, resets and test):

=============================================== ===== ====== ============ ==========================================
port                                            width dir    budget       use
=============================================== ===== ====== ============ ==========================================
``apb_psel``, ``apb_penable``, ``apb_pwrite``   1     in     4.0 ns       APB4 slave control
``apb_paddr``                                   12    in     4.0 ns       byte address
``apb_pwdata``                                  32    in     4.0 ns       write data
``apb_pstrb``                                   4     in     4.0 ns       byte enables of a write
``apb_prdata``                                  32    out    4.0 ns       read data
``apb_pready``                                  1     out    4.0 ns       transfer complete
``apb_pslverr``                                 1     out    4.0 ns       transfer error
``core_clk``                                    1     in                  core clock, 1.0 ns
``core_rst_n``                                  1     in     40% period   core reset, active low
``apb_pclk``                                    1     in                  register clock, 10.0 ns
``apb_presetn``                                 1     in     40% period   register reset, active low
``scan_en``, ``test_mode``                      1     in     40% period   scan shift enable, test mode
``scan_in``                                     16    in     40% period   scan chain inputs
``scan_out``                                    16    out    40% period   scan chain outputs
=============================================== ===== ====== ============ ==========================================

``scan_en`` and ``test_mode`` are held low in functional operation. ``scan_out`` is 0 in the RTL and is connected
to the chains by scan insertion.

Channels
--------

Every channel transfers at a rising edge of its clock at which valid and ready are both high. A source that raises
valid holds it, and holds its data unchanged, until the transfer. Valid never waits for ready, but ready may wait
for valid. The block follows these rules on ``out_``, ``cpl_``, and on the AXI4 ``AR``, ``AW`` and ``W`` channels,
and expects them on ``req_`` and ``kcn_``. Behaviour after a source withdraws valid or changes data before the
transfer is undefined.

The block may hold ``req_ready`` low in any cycle. It holds it low for a cycle when internal work needs room that
idle cycles do not give, for longer while a buffer that a new request needs is full, and through the clearing steps
of an invalidation. ``out_ready`` and ``cpl_ready`` may be held low for any time. A translated request or completion
then waits in the block's output or completion buffer, which hold nine each.

``kcn_ready`` is not a plain ready. It rises for exactly one cycle, and only after the notice held on ``kcn_frame``
and ``kcn_key`` has taken effect (see `Key-change notices`_). ``axi_rready`` and ``axi_bready`` are high from the
fifth rising edge of ``core_clk`` after ``core_rst_n`` rises, and then whenever the core is out of reset, so a read or
write response is never stalled.

While a domain is in reset, its handshake outputs are low from the moment the reset input is asserted, without
waiting for a clock edge. These are ``req_ready``, ``out_valid``, ``cpl_valid``, ``kcn_ready``, ``axi_arvalid``,
``axi_rready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` for the core, and ``apb_pready`` for the APB side.
No transfer completes on a port while the logic behind it is in reset.

Requests and results
--------------------

Request (``req_data``):

========= ===== ======================================================================
bits      width field
========= ===== ======================================================================
63:0      64    I/O address
71:64     8     function
81:72     10    tag
91:82     10    length in doublewords, 0 means 1024
92        1     write (1) or read (0)
96:93     4     access key
102:97    6     attributes (traffic class, relaxed ordering, no snoop, ID-based ordering)
127:103   25    reserved, ignored
========= ===== ======================================================================

Translated request (``out_data``):

========= ===== ======================================================================
bits      width field
========= ===== ======================================================================
45:0      46    absolute address, frame number in 45:12, I/O address bits 11:0 in 11:0
53:46     8     function
63:54     10    tag
73:64     10    length, as received
74        1     write
80:75     6     attributes, as received
127:81    47    zero
========= ===== ======================================================================

Error completion (``cpl_data``):

========= ===== ======================================================================
bits      width field
========= ===== ======================================================================
7:0       8     function
17:8      10    tag
21:18     4     fault code, never 0
22        1     write
31:23     9     zero
========= ===== ======================================================================

Each accepted request leaves exactly once, either on ``out_`` as a translated request or on ``cpl_`` as an error
completion, unless a core reset drops it first. The translation uses the page of the request's first byte. The
length is not checked against the page boundary, since a PCIe request never crosses 4 KB.

Contexts
--------

Every function has a 128-bit context, written and read through the ``CTX_DATA`` registers and the ``CTX_WRITE`` and
``CTX_READ`` commands. After a core reset every context reads 0.

========= ===== ======================================================================
bits      width field
========= ===== ======================================================================
0         1     valid
2:1       2     table type
36:3      34    table origin, frame number of the top-level table
80:37     44    base, lowest allowed value of I/O address bits 63:20
124:81    44    limit, highest allowed value of I/O address bits 63:20
127:125   3     zero
========= ===== ======================================================================

The bounds are inclusive. A request passes the bounds check when base <= address[63:20] <= limit, so a context
covers whole 1 MB ranges.

Translation tables
------------------

The table type selects the top level of the walk. Region and segment tables have 2048 entries, page tables 256, and
every entry is 8 bytes. An entry of a table at origin frame F for index I is read at byte address F * 4096 + I * 8
(modulo 2^46).

============ ================= ============================= ============================ ===============
table type   top level         index bits of the top level   address bits that must be 0  entries read
============ ================= ============================= ============================ ===============
3            region-first      63:53                         none                         5
2            region-second     52:42                         63:53                        4
1            region-third      41:31                         63:42                        3
0            segment           30:20                         63:31                        2
============ ================= ============================= ============================ ===============

The lower levels follow in the order region-second (52:42), region-third (41:31), segment (30:20) and page (19:12).
Entries are little endian.

Region and segment table entry:

========= ===== ======================================================================
bits      width field
========= ===== ======================================================================
0         1     valid
1         1     large, used in a segment entry only (1 gives fault 6)
45:12     34    origin frame of the next table
others          ignored
========= ===== ======================================================================

Page table entry:

========= ===== ======================================================================
bits      width field
========= ===== ======================================================================
0         1     valid
1         1     protection, writes forbidden
45:12     34    frame
others          ignored
========= ===== ======================================================================

A walk reads its entries top to bottom, one at a time. The block caches upper-level entries, so a walk may begin
below the top level and read only the remaining entries of the same sequence, down to the page table entry. After a
valid page table entry the walk reads the frame's storage key. A walk that only needs a key (the translation was
cached but the key was not) reads the key alone. When an invalidation of any scope is applied while such a request
waits, its walk may read the tables as well. The number of table reads of a walk therefore depends on the
cache contents, and the environment may check only that each read is an entry or key of a walk that a waiting
request needs.

Faults
------

======= ======================== ===================================================================================
code    name                     cause
======= ======================== ===================================================================================
1       TRANSLATION_DISABLED     ``CONTROL.translate_enable`` is 0
2       CONTEXT_INVALID          the function's context has valid = 0
3       BOUNDS                   address[63:20] is below base or above limit
4       ADDRESS_RANGE            an address bit above the table type's top level is 1
5       ENTRY_INVALID            a region, segment or page table entry of the walk has valid = 0
6       LARGE_FRAME              a segment entry has large = 1 (large frames are not supported)
7       PROTECTION               a write to a page whose entry has protection = 1
8       KEY                      the storage key check failed
9       BUS_ERROR                an AXI4 read of a table entry or key returned ``SLVERR`` or ``DECERR``
======= ======================== ===================================================================================

A request reports the first fault in this order:

1. Faults 1, 2, 3 and 4, in that order, from the context that the request itself reads. A request with one of these
   faults is never parked and never starts a walk.
2. Faults of the walk, for a request that needed one. The walk reads its function's context again when it starts
   and ends with fault 2 if that context is invalid, or fault 4 if the address is out of its table type's reach.
   It then ends at the first entry read that returns an error response (9), has valid = 0 (5), or is a segment entry
   with large = 1 (6). A failed key read ends it with fault 9.
3. Fault 7.
4. Fault 8.

Every request that waits on a failed walk receives that walk's fault. A request with a fault changes no key and
causes no write-back.

Storage keys
------------

A storage key has 7 bits:

====== ==================================
bits   field
====== ==================================
6:3    access control
2      fetch protection
1      reference
0      change
====== ==================================

The host keeps a 4-byte key record for every frame at byte address ``key_base + 4 * frame`` (modulo 2^46):

====== ==================================================================
byte   contents
====== ==================================================================
0      access control in bits 7:4, fetch protection in bit 3
1      reference in bit 0
2      change in bit 0
3      unused
====== ==================================================================

The host owns byte 0. The block reads a key as the aligned 8-byte word that holds the record, at
``(key_base + 4 * frame)`` with bits 2:0 cleared. The record is in bytes 0 to 3 of the word when bit 2 of the record
address is 0, and in bytes 4 to 7 otherwise. Bits of the record that the table above does not name are ignored.

Access is allowed when any of these holds:

* ``CONTROL.key_check_enable`` is 0,
* the access key is 0,
* the access key equals the access-control bits,
* the request is a read and fetch protection is 0.

Otherwise the request fails with fault 8. A translated read sets the frame's reference bit, and a translated write
sets reference and change. The block keeps the bits that a request sets in its cached copy of the key, so the next
request to the frame is checked against a key that includes them. A request that returns after a walk is the
exception. Its bits reach memory by its write-back but may be missing from the cached copy, which costs at most a
repeated write-back.

Write-back
~~~~~~~~~~

Reference and change reach host memory through AXI4 writes to the aligned word of the record:

* ``axi_awaddr`` is the aligned word of the frame's record at the ``key_base`` that the core holds when the
  write-back is queued.
* A read sets the reference byte (record byte 1). A write sets the reference and change bytes (record bytes 1 and 2).
* ``axi_wstrb`` has exactly the bits of those bytes set, and ``axi_wdata`` holds 0x01 in each of them. Bytes without
  a strobe carry no meaning.

The block never writes byte 0 of a record and never writes 0 into a reference or change byte. Write-backs can
therefore be reordered against each other and against key reads without losing a bit or restoring an old key.

In the base revision every translated request queues one write-back. The ECO revision adds ``CONTROL.key_wb_skip``.
While it is 1, a translated read queues no write-back when the key it was checked against already has reference
set, and a translated write queues none when that key already has reference and change set. While it is 0 the
ECO revision behaves as the base revision.

The key that a request is checked against is the block's copy of the frame's key, which holds the bits set by every
earlier check and the key of every notice applied before it. For a request that returns after a walk and whose
frame has no pending key update, it is the key that the walk read from memory, or a notice's key that replaced it.
A request therefore skips its write-back only when it sets no new bit in that key: of several requests to a frame,
the first that sets a bit writes it back and the later ones skip, except that the request after a returning one may
write the bit back once more. Requests that fail write nothing back and set no
bit, in both revisions. Skipping changes only the AXI4 write channels and, through the room that the write-backs
need, ``req_ready``: a skipped write-back leaves its place in the write-back queue free. The outcome of each
request and the order rules of ``out_`` and ``cpl_`` are the same in both revisions.

Timing
------

Cycles are counted at rising edges of ``core_clk``. Edge 0 is the edge at which ``req_valid`` and ``req_ready`` are
both sampled high, and edge n is the nth rising edge after it.

A request hits when its translation is in the block's translation cache and its frame's key is in the key cache.
A hit is written into the output buffer at edge 5, and ``out_valid`` carries it from then on. With ``out_ready`` high
and no older translated request waiting in the buffer, its transfer on ``out_`` happens at edge 6. A request with
fault 1, 2, 3 or 4, or a hit that fails with fault 7 or 8, reaches ``cpl_`` at edge 6 in the same way. A write to a
protected page needs no key, so it fails at edge 6 after any translation-cache hit. The
requirement is at most 7 cycles for every hit while ``out_ready`` is high, and the block gives 6. Hits are never
held up by misses, walks, notices or commands once they have been accepted.

A request that misses is parked and leaves after its walk. Its latency depends on the AXI4 responses and has no
bound at the ports.

Each handshake completes at these edges:

================================= ====================================================================================
handshake                         edge
================================= ====================================================================================
``req_``                          edge 0. ``req_ready`` follows the rules under `Channels`_.
``out_`` or ``cpl_`` of a hit     edge 6 at the earliest, when the channel's buffer holds nothing older. Faults 1 to
                                  4, 7 and 8 of a request that does not park leave the same way.
``out_`` or ``cpl_`` of a parked  after its walk, four edges after the block picks it to return at the earliest
request
``kcn_``                          edge max(g + 5, L + 2), where g is the cycle in which the captured notice gets its
                                  turn at the key cache and L the edge at which the last request checked before it
                                  left
``axi_`` AR, AW, W                the first edge with ready sampled high, valid being held until then
``axi_`` R, B                     any edge from the fifth after ``core_rst_n`` rises
``apb_``                          the access phase, without wait states outside an APB reset
================================= ====================================================================================

The block accepts one request per cycle and sustains one translation per cycle under these conditions:

* ``out_ready`` is high,
* the AXI4 write channel accepts one write-back per cycle (the base revision writes back every translated request),
* no walk result, notice, command or newly set reference or change bit needs a cycle of its own.

Walk results (cache fills and returning parked requests), notices, command steps and newly set reference or change
bits need room. Cycles without a request give it, and when they are not enough the block makes it by holding
``req_ready`` low for a cycle. One such cycle can serve one user on the translation side and one on the key side. The workload run of the testbench measures
``hit_translations_per_kcycle`` (1000 times the translated outputs over the cycles from the first to the last output,
both counted, at least 4,000 hits with ``out_ready`` always high), which must be at least 1000, and
``hit_latency_max_cycles`` over mixed traffic, which must be at most 7.

Key-change notices
------------------

The host changes a key record in memory first and then sends a notice with the frame number and the whole new key
on ``kcn_``. The notice must stay on ``kcn_valid``, ``kcn_frame`` and ``kcn_key`` until ``kcn_ready`` is sampled high.
The block captures it while ``kcn_ready`` is low, only when no earlier notice is in progress and the core is out of
reset with its sweep done. It raises ``kcn_ready`` for one cycle when both of these hold:

* the new key has replaced every copy of the frame's key in the block (key cache, pending key updates, and any walk
  that holds or is fetching the key),
* every request that was checked against the old key has left on ``out_`` or ``cpl_``.

The requests checked against the old key are those in the output and completion buffers when the notice reaches the
key check, and ``kcn_ready`` is raised two edges after the last of them has left at the earliest (see `Timing`_).

Every request that leaves after the notice's transfer was checked against the new key, or a later one. Every request
that left before ``kcn_valid`` was first sampled high was checked against the old key. A request that leaves in
between was checked against exactly one of the two. A notice may clear reference or change. The host must then
treat the bit as cleared from the notice's transfer on, because a request that was checked before the notice can
still set the bit in memory with its write-back, and in the ECO revision a request checked before the notice may
skip its write-back. ``kcn_ready`` depends on ``out_ready`` and ``cpl_ready`` for this reason, and the environment must not hold
``out_ready`` or ``cpl_ready`` low until a notice completes, or both wait forever. Notices are taken one at a time,
in the order of their transfers.

Registers
---------

The register block is an APB4 slave with 32-bit registers at word-aligned byte addresses. ``apb_pready`` is high in
every access phase, so there are no wait states outside reset. Writes honour ``apb_pstrb``, and a byte whose strobe
is low keeps its value. Reads of unmapped addresses return 0, and writes to unmapped addresses or read-only registers
are ignored, both without an error.

======== ================= ====== ========== =====================================================================
address  name              access reset      fields
======== ================= ====== ========== =====================================================================
0x000    ``CONTROL``       rw     0x00000000 0 translate_enable, 1 key_check_enable, 2 key_wb_skip (ECO revision)
0x004    ``STATUS``        ro     0x00000002 0 core_ready, 1 command_busy, 2 fault_valid, 3 fault_overflow
0x008    ``KEY_BASE_LO``   rw     0x00000000 key_base[31:0], bits 2:0 read 0
0x00C    ``KEY_BASE_HI``   rw     0x00000000 key_base[45:32] in bits 13:0
0x010    ``CTX_DATA0``     rw     0x00000000 context bits 31:0
0x014    ``CTX_DATA1``     rw     0x00000000 context bits 63:32
0x018    ``CTX_DATA2``     rw     0x00000000 context bits 95:64
0x01C    ``CTX_DATA3``     rw     0x00000000 context bits 127:96, bits 31:29 read 0
0x020    ``COMMAND``       rw     0x00000000 3:0 opcode, 15:8 function, 31 busy (read only)
0x024    ``CMD_ADDR_LO``   rw     0x00000000 I/O address bits 31:0
0x028    ``CMD_ADDR_HI``   rw     0x00000000 I/O address bits 63:32
0x030    ``FAULT_INFO``    ro     0x00000000 7:0 function, 17:8 tag, 21:18 fault code, 22 write
0x034    ``FAULT_ADDR_LO`` ro     0x00000000 I/O address bits 31:0
0x038    ``FAULT_ADDR_HI`` ro     0x00000000 I/O address bits 63:32
0x03C    ``FAULT_CLEAR``   wo     0x00000000 any write clears the fault log, reads 0
======== ================= ====== ========== =====================================================================

Bits that the table does not name read 0. In the base revision ``CONTROL`` bit 2 is not stored and reads 0.

``STATUS.core_ready`` is 1 when the core is out of reset, its reset sweep is done and its side of every crossing
is idle. ``STATUS.command_busy`` and ``COMMAND`` bit 31 are the same bit. After an APB reset, ``command_busy`` reads 1
until the command crossing is idle, which takes a few ``apb_pclk`` cycles, or until a command that the reset cut has
ended in the core. ``core_ready`` rises once the core's state has crossed.

``key_base`` is a 46-bit byte address with bits 2:0 ignored. A write to ``KEY_BASE_LO`` only stages the low half. A
write to ``KEY_BASE_HI`` sends the whole 46-bit value to the core, where it changes in one cycle. Reads return the
staged value. A ``key_base`` change does not empty the key cache, so keys cached from the old records stay in use
until they are evicted, replaced by a notice or cleared by a core reset.

``CONTROL`` bits reach the core through synchronizers. A request accepted after the end of the next APB transfer
that follows the ``CONTROL`` write is handled with the new bits.

Commands
~~~~~~~~

A command is issued by a write to ``COMMAND``. Its operands (``CTX_DATA``, ``CMD_ADDR``) must be written first. Bytes
of ``COMMAND`` whose strobe is low are taken from the register's current value. From the APB transfer that follows
the write, busy reads 1 until the command is done, and firmware polls it before the next command.

======= ================== ==================================================================================
opcode  name               action
======= ================== ==================================================================================
1       ``CTX_WRITE``      writes ``CTX_DATA`` into the context of the function
2       ``CTX_READ``       copies the context of the function into ``CTX_DATA``
3       ``INV_PAGE``       invalidates the translation of the function's page ``CMD_ADDR[63:12]``
4       ``INV_FUNCTION``   invalidates every translation of the function
5       ``INV_ALL``        invalidates every translation
======= ================== ==================================================================================

A ``COMMAND`` write ends with ``apb_pslverr`` and changes nothing when its opcode is not 1 to 5, when a command is
busy, or when ``core_ready`` is 0. ``COMMAND`` then keeps its previous value.

A ``CTX_WRITE`` is done once the context is written, and a request accepted after that uses the new context. A
``CTX_WRITE`` does not invalidate cached translations. Changes of valid, base or limit act on the next request
without an invalidation, because every request reads its context. A change of table type or origin must be followed
by ``INV_FUNCTION``.

An invalidation clears the cached translations in its scope and the whole cache of upper-level table entries, and
marks every walk in its scope that is in progress. A marked walk still serves the requests that wait on it with its
result, fills no cache, and is never joined by a new request. The invalidation is done when no marked walk is left
and every request accepted before the clear ended has left on ``out_`` or ``cpl_``, parked ones included. While the
command waits for requests to leave the pipeline and while it clears, ``req_ready`` is low. That takes a few cycles
for ``INV_PAGE``, about 512 cycles for ``INV_FUNCTION`` and about 256 for ``INV_ALL``. Every
request in scope that is accepted after the command is done is translated from the tables as they are in memory
after the command was issued. Requests accepted while the command is busy may use either the old or the new
translation. Invalidations do not touch storage keys, which change only by notices.

Fault log
~~~~~~~~~

The fault log keeps one record, the first record that arrives after a ``FAULT_CLEAR``. It sets ``fault_valid`` and fills
``FAULT_INFO`` and ``FAULT_ADDR`` with the request's function, tag, fault code, write bit and I/O address. Any later
fault sets ``fault_overflow``, and both bits stay set until the next ``FAULT_CLEAR`` write, after which the next record
that arrives is logged. A record crosses from the core in a few ``apb_pclk`` cycles, and a fault that occurs while the
previous record is crossing is counted as an overflow without a record, so ``fault_overflow`` can read 1 while
``fault_valid`` reads 0. A fault that occurred just before the ``FAULT_CLEAR`` write can still arrive after it and be
logged. Firmware polls ``fault_valid``. The log is for firmware only. Every failed request also returns its error
completion on ``cpl_``.

Meeting cases
-------------

The table gives the outcome wherever two requests or operations meet on one function, page, frame, walker, set or
register, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two requests that do not park
     - They leave in acceptance order within ``out_`` and within ``cpl_``. There is no order between the two
       channels.
   * - A hit and an older parked request, of the same function or page or not
     - The hit passes the parked request. There is no per-function order.
   * - Parked requests that are ready to leave
     - They leave oldest first, each time the oldest one that was ready at the previous edge, and at most one every
       second cycle.
   * - Two parked requests of one function and page
     - They leave in acceptance order, unless an invalidation of that page is applied between their parks. The
       older one may then wait on a marked walk while the younger one's own walk ends first.
   * - Two parked requests that wait on one walk
     - They become ready together and leave in acceptance order.
   * - Two parked requests on different walks
     - They leave in the order in which their walks end. The order is free at the ports.
   * - A returning parked request and a new request
     - Both pass through the same check in some order, which is free at the ports.
   * - Two misses of one function and page
     - They share one walk. A miss that arrives after the walk has ended but while the walk still serves requests
       is ready at once.
   * - A miss of one function and page while no walker is free
     - It waits. When a walk starts for the oldest waiting request, every waiting request of the same function and
       page joins that walk at once, and younger requests cannot take a walker ahead of them.
   * - More distinct pages missing than the eight walkers
     - A freed walker goes to the oldest waiting request, ahead of newer misses. Every request leaves.
   * - A miss on a page whose walk has been marked by an invalidation
     - The miss never joins the marked walk and never receives its frame. It starts a walk of its own.
   * - Misses of different functions on the same page number
     - They are separate translations and use separate walks.
   * - Two translations filled into one cache set
     - Either may evict the other. Only extra misses can result.
   * - Two requests on one frame, from one page or from different pages
     - Each is checked against the key as left by every earlier check, with the exception for returning requests
       given under `Storage keys`_. The first to set reference or change updates the cached key, and the next one
       sees the set bits. In the ECO revision with ``key_wb_skip`` set, the next one queues no write-back for them.
   * - A parked request whose frame's key is evicted while it waits
     - It is checked against the key that its walk fetched, or a newer one from a notice, and never misses again.
   * - Two walks that fetch the key of one frame
     - The key is held in one place in the key cache. The later fill replaces the earlier one and keeps the newest
       key, including reference and change bits set in the meantime.
   * - A notice and a request on one frame
     - A request checked after the notice uses the new key. ``kcn_ready`` follows the rules in `Key-change notices`_.
   * - A notice and a walk fetching the same frame's key
     - The walk takes the notice's key. A key read that returns afterwards does not restore the old key.
   * - A notice and a write-back of the same frame
     - The write-back sets only reference or change and cannot restore the access-control bits. It may set a bit
       that the notice cleared when its request was checked before the notice.
   * - Two notices
     - One at a time, applied in the order of their transfers. The last one rules.
   * - A write-back and a key read of one record, or two write-backs
     - Their order on AXI4 is free. A key read may return reference or change bits that are not yet written back.
   * - An invalidation and walks in progress in its scope
     - The walks are marked, serve their waiting requests, and fill nothing.
   * - An invalidation and requests accepted before its clear ended
     - They may use the old translation. The command is done only after all of them have left.
   * - An invalidation and requests in scope accepted after it is done
     - They cause a new walk, or use the result of one that started after the clear.
   * - Two commands
     - One at a time. A ``COMMAND`` write while busy ends with ``apb_pslverr`` and is dropped.
   * - ``CTX_WRITE`` and requests or walks of the function
     - A request accepted after the command is done uses the new context. A walk reads the context once, when it
       starts, and keeps it.
   * - A ``CONTROL`` write and requests
     - A request is handled with the value at its own check, and a parked request is key-checked with the value
       at its return. In the ECO revision ``key_wb_skip`` is taken one cycle after the check, when the request's
       write-back is queued. The bound is given under `Registers`_.
   * - A ``KEY_BASE_HI`` write and key reads
     - Each key read uses the whole old or the whole new base.
   * - Two faults
     - The log keeps the first record that arrives after a ``FAULT_CLEAR``, and the second sets ``fault_overflow``.
       Both return completions.
   * - A full pending queue and a new miss behind it
     - ``req_ready`` stays low until an entry is free. Every accepted request leaves.
   * - Internal users of one cycle of room (fills, replays, notices, key updates, commands, context reads of walks)
     - Their order is free. It is seen only as cycles in which ``req_ready`` is low.

AXI4 master
-----------

Every read and write is a single beat of 8 bytes (``arlen`` 0, ``arsize`` 3, ``arburst`` INCR, and the same for
writes with ``wlast`` 1). Each walk has at most one read outstanding and uses its walker number (0 to 7) as
``axi_arid``, so up to eight reads with different IDs can be outstanding and their responses may return in any
order. ``axi_rresp`` 0 (``OKAY``) and 1 (``EXOKAY``) are success, 2 (``SLVERR``) and 3 (``DECERR``) give fault 9.

AW and W carry the writes in the same order, and either channel may run at most two writes ahead of the other.
``axi_awid`` is always 0. The block expects one write response for each write, in any order, and does not use
``axi_bid`` or ``axi_bresp``. A failed write-back is lost. Reference and change are hints that the next access sets
again. In the ECO revision with ``CONTROL.key_wb_skip`` set, the next access finds the bit in the block's copy of the
key and skips, so a lost bit is written again only after the frame's key has left the block's key cache, or after a
notice or a core reset.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer, so the logic behind it leaves
reset at the second rising edge of its clock at which the reset input is sampled high.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` low drops everything in flight on ``req_``, ``out_``, ``cpl_``, ``kcn_`` and ``axi_``. Accepted
requests that have not left get no completion, pending key updates and write-backs are lost, and a notice that has
not completed gets no ``kcn_ready``. The host interface and the AXI4 interconnect share ``core_rst_n``, so no
response of an earlier reset arrives afterwards.

After the release, the core clears every context, cached translation, cached table entry and cached key in a sweep of
256 cycles, one set per cycle. ``req_ready`` and ``kcn_ready`` stay low during the sweep, and ``req_ready`` rises at the
end of it, 260 edges after ``core_rst_n`` rises. A notice offered during the reset or the sweep waits and is taken after
it. ``STATUS.core_ready`` falls within two ``apb_pclk`` cycles of the assertion, whether ``core_clk`` runs or not, and
stays 0 until the sweep is done and the state has crossed.

The APB registers keep their values, and ``CONTROL`` reaches the core again through its synchronizers. Every context
reads invalid after the sweep, so the first request after the sweep, and every later one, fails with fault 2 (fault 1
while translation is disabled) until firmware writes its function's context again. The core's
copy of ``key_base`` is kept. A ``KEY_BASE_HI`` write whose crossing the reset cuts, or that is made while the core is
in reset, is sent to the core once ``core_ready`` is 1. A command in progress is abandoned, busy falls,
and firmware issues the command again once ``core_ready`` is 1. A ``COMMAND`` write while ``core_ready`` is 0 ends
with ``apb_pslverr``.

APB reset alone
~~~~~~~~~~~~~~~

``apb_presetn`` low returns every register to its reset value and holds ``apb_pready`` low. The registers take their
reset values at ``apb_pclk`` edges, so while ``apb_pclk`` is stopped in the reset the core keeps the previous
``CONTROL`` bits, which are unknown at power-up. An access that is in progress at the release waits and completes once
the synchronized reset is released. ``CONTROL`` reads 0 afterwards, and the core sees translation disabled (fault 1) and
key checks off once the bits have crossed, and in the ECO revision ``key_wb_skip`` clear. The core's copies of
``key_base`` and the contexts stay as they were. A command, fault record or ``key_base`` word that is crossing when the
reset is asserted may or may not take effect, and firmware issues it again. Traffic on the core ports continues
throughout.
