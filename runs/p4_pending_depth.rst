p4: pending queue depth and the pipelined miss unit
===================================================

The synthesis at ``PENDING_DEPTH`` 32 (run p2) counted 53,800 cells, of which the pending queue took 13,367, about
430 cells an entry once the function and page of every entry are held in flops for the join and attach compares.
The specification allows 24 to 40 entries and asks for the depth nearest 50,000 cells, so the depth was set to 24.
The testbench passes at 24 and at 40 (``make bench-depths``, every run at both depths).

Synthesis of commit 1d3bd22 counted 51,017 cells (18,171 um2 with the macros):

============== ======== ================================================================
unit           cells    contents
============== ======== ================================================================
walkers        14,266   eight walkers, start, join, release, context and fill arbitration
pending        10,575   24 entries, age matrix, wake and pick, payload flops and control
key cache      7,371    compare, key write buffer, forwarding, access check, fills
registers      4,504    APB block and every crossing
IOTLB          4,046    compare, lowest-way select, fill, scoped invalidation
output         2,856    out and cpl buffers of 9, fault records
AXI4 master    2,413    read arbitration and staging, write channel
write-back     1,549    8-entry queue
request input  1,042    input register, hole maker, reservations
context        860      context read, bounds and range checks
walk cache     747      probe and fill
others         742      command sequencer, notice unit, slot arbiters, reset synchronizers
============== ======== ================================================================

The outline follows from 6,830 um2 of cells and 11,638 um2 of macros at 52%: a core of 238.518 x 149.040 um
(1.6:1), a die of 240.678 x 151.200 um. After placement the cells, taps and macros fill 55% of the core.

Placed timing at the slow corner::

    worst slack max -306.1
    tns max -49789.9
    Design area 19508 um^2 55% utilization.

=========== ========== ========================================================================
worst (ps)  endpoints  start -> end
=========== ========== ========================================================================
-306.1      8          ``u_key_cache/kr_fill`` -> ``u_key_cache/kr_kwb_match``
-277.4      8          ``pending/check_request`` -> walker ``marked``
-273.5      8          walker ``marked`` -> ``walk_cache/access_function``
-267.7      11         walker ``state`` -> ``axi_master/stage_offset``
-252.0      1          ``pending/replay_valid`` -> ``u_req_in/req_ready``
-195.4      23         ``axi_master/read_response_data`` -> ``pending/entry_state``
-102.3      1          ``u_core_reset/sync_stage2`` -> ``req_ready`` (port)
=========== ========== ========================================================================

Against p1, WNS improved by 408 ps and TNS by a factor of eight. The remaining paths are the key cache's fill
match, the walkers' fill and walk-cache requests, the read response into the wake logic, and the synchronized core
reset, whose fanout also gates the handshake outputs. The SLVT share of the placed cells is 20.5% (10,740 of 52,316,
``scripts/vt_share.tcl``). The layout picture ``p4_placed.png`` is of this run: macros dark, standard cells coloured by unit.
