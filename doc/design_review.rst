LAHORE-IOMMU design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and recomputed its budgets, and each finding below is a case that
failed. Findings R1 to R17 come from that review. Findings S1 to S6 are cases found later by reading the plan against
the requirements. Findings M1 to M9 are counterexamples of the protocol models that changed the design
after both reviews. Findings F1 to F6 are faults of the implementation that the sign-off or the project's own
checks found after RTL freeze. F7 to F10 are faults that the census of release 1.0's final database showed, and F11 is
a fault of the scan reorder that the sign-off found on run r11's first routed database. F12 and F13 are faults of the stages after routing that
run r11's sign-off found, and F14 is a fault of the ECO revision's stages that the same sign-off found. F15 is a
fault of the ECO revision's route that release 1.1's figures show. Every fix is part of the
specification. Runs named ``test=NAME`` are runs of the testbench (``tb/lahore_iommu_tb.sv``), the message model's runs are ``translation`` and ``keys``, the key pipeline model's are
``notices`` and ``writes``, and checks marked as planned do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - One function misses on eight pages and occupies every walker, a ninth page waits for a walker, and the
       first eight pages miss again and join the busy walkers. The joiners become ready behind the ninth page, no
       walker is ever freed, and every miss hangs.
     - No order per function. A freed walker goes to the oldest entry waiting for one, ahead of new misses, and a
       walker is freed only when no entry names it.
     - ``test=walkers`` (nine pages round robin in one function), message model ``translation`` and ``keys``
   * - R2
     - high
     - A request that hits both caches arrives one cycle after an older request of its function has missed. It
       parks behind the miss and leaves hundreds of cycles later.
     - Hits pass older parked requests, and parked requests leave oldest ready first.
     - 7-cycle assertion in every run, ``hit_latency_max_cycles`` of ``test=workload``
   * - R3
     - high
     - Two consecutive requests set reference bits, so the key cache is written at edges 5 and 6 and the third
       request reads it two cycles late and leaves at edge 8. A notice needs two macro cycles, and a burst of
       replays needs many.
     - An accepted request never stalls. Every other user of a macro takes a hole made by holding ``req_ready``
       low. Changed keys wait in a key write buffer that ``kc`` forwards from.
     - ``test=workload`` mixed phase, key pipeline model ``notices``
   * - R4
     - high
     - A miss joins a walker in the cycle in which that walker returns. The entry is never woken, or the walker is
       reused and later wakes it with another function's frame.
     - A join to a walker that returns in that cycle, or has returned, writes the entry as ready. A walker is
       freed only when no entry names it.
     - ``test=walkers`` (second request timed around the first one's return), message model ``keys``
   * - R5
     - high
     - The pending queue is full of walk misses when a TLB hit misses the key cache at ``kc``. It cannot park,
       replays cannot pass it, and nothing is freed.
     - ``req_ready`` stays low unless an entry is reserved for every request in ``rq`` to ``ob``. An entry is freed
       once its replay has passed ``kc``.
     - ``test=walkers`` (queue full of walks, then key misses), message model ``keys``
   * - R6
     - high
     - A woken entry waits while four fills evict its frame's key, so its replay misses the key cache again and
       younger entries pass it. A TLB hit that misses the key at ``kc`` is passed by a younger hit still in
       ``cmp``.
     - The walker's result carries frame, protection and key, and the replay uses it. ``kc`` is the only park
       point, with reserved entries.
     - ``test=keys`` (evictions of one key set during a long walk), key pipeline model ``notices``
   * - R7
     - high
     - A ``kcn_ready`` that depends on the offered frame needs 500 ps in and 550 ps out within one period. A
       registered one starves notices while DMA to the frame streams, or accepts a notice while an old
       write-back is still on AXI4.
     - ``kcn_ready`` is a register output. Key records keep reference and change in bytes of their own that
       write-backs only set, and byte 0 is never written by the block.
     - port budgets of ``kcn_`` at sign-off, ``test=keys`` (notice while requests to its frame stream)
   * - R8
     - high
     - A notice reads the key cache at edge n and writes at n+2. A request to the same frame reads at n+1, gets
       the old key, and writes it back over the new one at n+3.
     - A notice enters the key write buffer at ``kc`` as a replacement of the whole key, so requests behind it
       are forwarded the new key. Walkers that hold or fetch the frame's key take it too.
     - ``test=keys`` (notice and request on one frame in adjacent cycles), key pipeline model ``notices``
   * - R9
     - high
     - A write sets change and its write-back waits on ``axi_awready``. The key is evicted, a read misses, its
       fetch overtakes the write-back and returns change 0, and the read's write-back clears change in memory.
     - Reference and change live in bytes of their own that write-backs only set, so no write-back clears a bit.
     - ``test=keys`` (change bit queued while its key is evicted and fetched again), the bench memory fails any
       write of 0 to a reference or change byte or any write of byte 0, message model ``keys``
   * - R10
     - high
     - Sizing lands near 40 entries, but three 32x46 macros hold only 32 entries of 138 bits.
     - Entries 32 and up keep their payload in flops, counted in the cell estimate and in the wake-and-pick
       timing.
     - ``make bench-depths`` (every testbench run at ``PENDING_DEPTH`` 24 and 40), first synthesis at 32 entries
       and at the chosen 24
   * - R11
     - high
     - After power-on or a core reset the first request reads unwritten macro sets, so valid is unknown and the
       outputs go unknown. After a core reset alone, a revoked key survives in the key cache.
     - After each core reset the core clears all 256 sets of the context, IOTLB, walk-cache and key-cache macros
       with ``req_ready`` and ``kcn_ready`` low.
     - ``test=core_reset`` (mid-traffic reset, access in the first cycle after the sweep, all four ways of a key
       set revoked during a reset), four-state reset simulation of the gate netlist (``make four-state``)
   * - R12
     - high
     - An APB reset alone drops a request toggle and the core runs a command nobody issued. ``key_base`` moves
       bit by bit through separate synchronizers while key fetches use it. A core reset alone replays the last
       command.
     - Four-phase handshakes whose idle state is each side's reset state. A side leaving reset waits until the
       other is idle. Words cross whole into copies that the core keeps.
     - ``test=apb_reset``, ``test=core_reset``, clock-domain crossing check at sign-off
   * - R13
     - high
     - A walker reads an old table entry, firmware changes the table and invalidates, and the walker fills the
       stale translation after the invalidation has completed.
     - An invalidation marks walks in flight. A marked walk serves its entries and fills nothing, and the command
       completes only when none is left. A walker reads its context when it starts.
     - ``test=invalidate`` (walk reads the old entry, the entry changes, the page is invalidated), message model
       ``translation``
   * - R14
     - medium
     - With synchronous resets, ``req_ready`` or an AXI4 valid stays high until the first clock edge after the
       reset is asserted, and a neighbour completes a transfer that the block then drops.
     - Handshake outputs are ANDed with the synchronized reset, whose assertion is asynchronous.
     - ``test=core_reset`` and ``test=apb_reset`` check that no transfer completes once a reset is asserted,
       four-state reset simulation of the gate netlist (``make four-state``)
   * - R15
     - medium
     - ``kc`` takes about 870 ps, and the ECO's gates would take it to about 990 ps.
     - The write-back decision, and with it the ECO, sits in ``ob`` and uses registered ``kc`` results.
     - setup timing at the slow corner at sign-off, sign-off of the ECO revision
   * - R16
     - medium
     - The IOTLB pairs as first drawn turned their pins away from the channel or put the read data at the bottom.
     - The west macro of each pair is R180 and the east one MX.
     - floorplan check of ``make ci-flow`` (orientations and pin sides)
   * - R17
     - medium
     - The locked planned size of 100,000 cells lets synthesis reach 150,000 cells, three times the target.
     - None. The locked figure is a ceiling on synthesis only. The target of about 50,000 cells is met through
       ``PENDING_DEPTH`` and reported against 50,000 in the README.
     - first synthesis count (53,800 cells at 32 entries, so ``PENDING_DEPTH`` is 24), README target table
   * - S1
     - high
     - New misses to a page join a walk that an invalidation has marked. They receive the old frame, and the
       walker, named by entries that keep arriving, is never freed.
     - Marked walkers are left out of the join compare, so a new miss starts a walk of its own.
     - ``test=invalidate`` (requests sent while the marked walk is outstanding), message model ``translation``
   * - S2
     - high
     - An invalidation completes while parked requests, or translated requests still in the output buffer, hold
       the old frame, which then reaches the host after firmware was told the page is gone.
     - The command completes only when every request accepted before the clear ended has left on ``out_`` or
       ``cpl_``.
     - ``test=invalidate`` (parked and buffered requests keep the invalidation busy)
   * - S3
     - high
     - Requests waiting for a walker are not woken by a walk that starts for another request of their page, and
       younger requests of that page take walkers ahead of them.
     - Every pending entry keeps its function and page in flops. When a walker starts for an entry, every waiting
       entry of the same function and page attaches to it in the same cycle.
     - ``test=walkers`` (nine pages in one function, sixteen pages over two functions), message model
       ``translation``
   * - S4
     - high
     - The four-entry key write buffer overflows when requests, replays and a notice all add entries before a
       drain, and the notice is lost.
     - Eight entries, and an entry reserved before admission for every request, replay, notice and fill that can
       add one.
     - ``test=keys`` (key write buffer full, then a notice), key pipeline model ``notices``
   * - S5
     - high
     - With ``key_wb_skip`` set, the host clears a change bit while a write to the frame is in flight. The write was
       checked against the cached key with change set, skips its write-back, and the modification is never
       recorded.
     - The host updates memory before it sends the notice, and ``kcn_ready`` completes the handshake only after
       the notice is applied and every request checked before it has left. The clear takes effect at the
       handshake.
     - ``test=keys`` of the ECO revision (``make eco-bench``: a notice that clears change, then a write that writes
       back), notice handshake in ``test=keys``,
       key pipeline model ``notices`` and ``writes`` (``key_wb_skip`` set)
   * - S6
     - high
     - Two walkers fetch the key of one frame and fill it into two ways of the key-cache set. A later notice
       updates one way, and the stale copy in the other still serves requests.
     - A fill reads the set again and overwrites the way that holds the frame, allocating a way only when none
       does.
     - ``test=keys`` (two functions map one frame, then a notice), key pipeline model ``notices``
   * - M1
     - high
     - A key-only miss looked up the IOTLB before an invalidation of its page, parks after it, and is given the old
       frame with the fetched key.
     - It parks as an IOTLB miss. At ``inval_valid``, whatever the scope, the miss unit converts every key-only miss
       that has not read its key (waiting entries, the park in its place stage, a walker starting in that cycle or
       still loading its payload). The pipeline holds no park then.
     - message model ``translation``, ``test=invalidate`` (key-only misses across ``INV_PAGE``, four rounds), trace
       stimulus ``inval_key_only_wait``
   * - M2
     - high
     - A walker probes the walk cache while an invalidation clears it and finds an old upper-level entry.
     - Walkers do not use the walk cache while its clear runs.
     - message model ``translation``, ``test=invalidate`` (walks during the walk-cache clear after a segment entry
       moved), not shown to fail on a defective RTL
   * - M3
     - high
     - A walker has returned but its IOTLB fill is still pending when an invalidation is applied. It is not marked,
       and fills the old translation after the clear.
     - A walker in flight includes a returned walker with a pending IOTLB fill, and a marked walker drops that fill.
       A walker is freed only once its fills are accepted.
     - message model ``translation``, ``test=invalidate`` (walk return swept across the ``INV_PAGE`` pulse)
   * - M4
     - high
     - Between a table change and its invalidation one page sits in two IOTLB ways with different frames, and an OR
       of the hit ways gives a frame that is neither.
     - The compare selects the lowest hit way and never ORs ways.
     - message model ``translation``, no directed test yet
   * - M5
     - high
     - A replay reaches ``ob`` when the write-back queue is full, and its write-back has no slot.
     - A replay is granted only with a write-back slot reserved, and ``req_ready`` counts replays.
     - message model ``keys``, reached in ``test=backpressure`` (write channel held), no directed test
       yet
   * - M6
     - high
     - A notice, a key fill and replays all add key write buffer entries before a drain, and an update is lost.
     - A notice, key fill or replay gets its ``kr`` slot only with a key write buffer entry reserved, and
       ``req_ready`` counts them.
     - key pipeline model ``notices``, reached by ``test=keys`` (key write buffer full, then a notice)
   * - M7
     - high
     - A notice is applied at ``kc`` in the cycle in which a walker hands its key over for a fill or a replay, and
       the old key is carried on.
     - In that cycle ``key_fill_key`` and ``replay_key`` carry the notice's key.
     - key pipeline model ``notices``, ``test=keys`` (notice 0 to 30 cycles after a walk's key read)
   * - M8
     - high
     - A key fill is accepted in the cycle in which a notice for its frame is at ``kc``, and fills the old key.
     - The notice also updates a key fill accepted in the same cycle.
     - key pipeline model ``notices``, ``test=keys`` (notice 0 to 30 cycles after a walk's key read), the exact
       same-cycle case not confirmed reached
   * - M9
     - high
     - ``kc`` updates the key write buffer entry that drains in the same cycle. The entry is freed and the update is
       lost.
     - The entry stays in the buffer and drains again.
     - key pipeline model ``notices``, no directed test yet
   * - F1
     - medium
     - The compare of the final netlist with the RTL (run r5e) fails ``axi_rready`` and 653 registers' next states.
       Synthesis merged ``axi_rready`` with ``axi_bready`` and the write-back queue's ``count[0]`` with
       ``wb_free_count[0]`` (equal next states) and kept one name, and removed ``compare_tag[0]``, which only ever
       loads 1. The compare finds no partner for the dropped registers and fails everything that reads them.
     - Synthesis keeps every register bit as a flop of its own until library mapping (``keep``), and the walk
       cache registers only bits 54 to 1 of its compare tag.
     - sign-off ``rtl`` on the synthesized database of run r6 (passes)
   * - F2
     - high
     - The four-state simulation of r5's final netlist finds 31 handshake outputs and memory controls unknown from
       698 cycles after the core reset ends. The walker's ``level`` has no reset, and its ``IDLE`` load was
       synthesized as NOT(Q AND NOT Q).
     - ``level`` resets to 1, the value that ``IDLE`` loads.
     - four-state simulation on the final netlist of run r6
   * - F3
     - medium
     - After traffic, a read of ``STATUS`` returns two unknown bits in four-state simulation. The fault record
       crossing's settle counter has a synchronous reset, but abc folded it into the next-state logic, and bits 1
       and 3 came out as Q AND NOT Q while the reset is asserted.
     - Synthesis maps every synchronous reset to one gate at the flop's D pin before abc. The four-state bench
       reads ``STATUS`` and ``FAULT_INFO`` and issues an invalidation after its traffic.
     - four-state simulation on the final netlist of run r6
   * - F4
     - medium
     - The clock tree stage adds 10,832 hold buffers (17% of the cells, run r4), most of them on shift paths between
       flops of different clock leaves, because the chains are stitched at placement before the tree exists.
     - The chains are reordered by clock leaf after the tree is built, before hold repair.
     - run r6 (clock tree stage), scan shift simulation and scan check on its final netlist
   * - F5
     - medium
     - The sign-off's DRC flags V7.AUX.1 at the payload register files (run r5): their own M7 pair ended at each
       macro's edge, and where a shared edge lay inside an M8 strap, pdngen drew a via whose cuts stuck out of it.
     - One of the core's M7 pairs runs over the stack's centre line. The power grid and final stages stop on any
       supply via outside its straps.
     - run r6 (power grid stage check, sign-off ``drc``)
   * - F6
     - medium
     - 27 pins exceed the 0.32 ns slew limit after extraction (run r5) on nets that the estimates had passed. The
       global-route estimate was optimistic in driver-to-sink resistance, and the repair stage repaired without a
       margin and then routed every net again.
     - Wire resistance and capacitance of the global-route estimate fitted on r5's extraction, a 10% slew margin
       at global route and in the repair stage, and a slew check on a fresh extraction after the repair stage's
       routing.
     - run r6 (repair stage check, sign-off ``electrical``)
   * - F7
     - low
     - Release 1.0's synthesized netlist holds 70 flops whose outputs reach no port, memory or read flop: bits of the
       AXI4 master's ``capture_data`` and ``read_response_data`` that no walker reads, bits 125 to 136 of the command
       crossing's word on both sides, ``ctx_resp_data[127:125]`` and the key base crossing's ``arrived``. The
       hierarchical synthesis keeps them at module ports.
     - The RTL holds only the bits that are read. ``scripts/unread_flops.tcl`` fails a synthesized database with
       such a flop, and ``make ci-flow`` runs it after synthesis.
     - ``make unread-flops`` in CI (fails on release 1.0's netlist with the 70), ``make trace`` with port traces
       identical to release 1.0's, run r11
   * - F8
     - medium
     - Every macro is clocked by a leaf buffer one level below the branch of the registers beside it, and the
       buffer's net reaches the macro's clock pin, so on release 1.0's final database 13 of the 17 macros are clocked
       12 to 45 ps after the registers on their paths at SS, while each macro input needs 55 ps of hold. 2,147 hold buffers end on macro
       inputs.
     - The macro's leaf buffer is driven from the branch net two levels above the register leaf.
     - run r11 (census and ``make memory-clocks`` at the clock tree stage and on the final database)
   * - F9
     - medium
     - The clock tree stage repairs hold to a blanket 15 ps on estimated wires. On release 1.0, 3,157 hold buffers
       feed scan inputs only, mostly on scan paths inside one leaf that start at 10 to 15 ps, although a scan
       input's extracted hold slack differs from the estimate by only -1.6 ps at the 5th percentile.
     - Scan inputs are repaired to 12 ps and functional endpoints to 15 ps at the tree stage, with the hold delay
       cells, and the repair stage repairs what remains on the extracted wires to 10 ps.
     - run r11 (census at the clock tree stage and on the final database, sign-off ``timing``)
   * - F10
     - medium
     - The clock tree stage passes the gated clock nets to the tree builder by their escaped names, and the 100
       gated nets inside the walkers are not found. Each gets a tree of its own under a ``BUFx24`` root: 449
       ``BUFx24`` in the clock network of release 1.0, whose clock network takes 12.14 mW of the standard cells'
       19.5 mW at the workload.
     - The names are passed without escapes, and the stage stops if a gated net is not found.
     - run r11 (census at the clock tree stage and on the final database, sign-off ``power``)
   * - F11
     - high
     - On run r11's first clock tree stage, the last flop of a scan chain drove a placement buffer that fed both
       the path to ``scan_out`` and a walk cache gate. The scan reorder moved that buffer's input to the chain's
       new last flop, so the gate read another register: sign-off ``equiv`` found 41 registers whose next states
       differ from the synthesized netlist, and gate-level simulation failed ``test=walkers``.
     - The end of a chain moves from the highest buffer towards ``scan_out`` whose net feeds nothing else.
     - run r11 (sign-off ``equiv`` and ``gatesim`` on the final database)
   * - F12
     - high
     - The port delays count from the register nearest the mean clock arrival, which the constraints find as they
       are read. The stages after routing read the constraints before the extracted wires, so the register was
       picked on unloaded clock wires: on run r11's final database it arrived 9 ps before the register that
       sign-off picks at SS. Those stages saw 7 ps more setup on paths from the input ports than sign-off: +5.0 ps
       from ``kcn_valid`` into the clock gate ``u_kcn/_249_`` against sign-off's -2.1 ps, and the ECO revision's
       ``out_ready`` path -1.7 ps at sign-off.
     - Every stage after routing (repair, recovery, final, the ECO's repair, timing closure and final, and the
       timing views) reads the constraints after the extracted wires. On r11's final database the flow then reads
       -3.4 ps on that path, 1.3 ps under sign-off's figure.
     - run r12 (sign-off ``timing`` on the base revision)
   * - F13
     - medium
     - The repair stage repairs hold on the extracted wires and then routes the changed nets and their neighbours
       again. On run r11 the new route took a scan path (``u_miss/walkers/context_data[11]`` QN straight to
       ``u_ctx/ctx_resp_data[68]/SI``) from +10.1 ps to +3.7 ps at FF, which sign-off read too, under release
       1.0's +5.3 ps. The recovery stage left cells under the hold margin as they were.
     - The recovery stage first steps the cells of each endpoint's worst hold path under 10 ps (the launching flop
       included) one Vt step slower, where the setup and slew margins stay: on r11's repaired database 4 flops
       from LVT to RVT took the four endpoints under 10 ps to 13.3 to 18.9 ps.
     - run r12 (sign-off ``timing`` at FF in both modes)
   * - F14
     - medium
     - The ECO revision routes the whole block again. On run r11 the new route lengthened the gated clock net of one
       LVT ``ICGx4`` copy on 15 walker registers (``_1012__clone_2``): 68 ps of clock pin slew at SS on the base's
       wires, 77 ps on the revision's, and sign-off read 60.6 ps at TT on 3 of its pins against the 60 ps limit.
       The base revision's worst clock pin is 50.1 ps at TT (run r12).
     - The ECO's setup closure stage (``flow/eco_timing.tcl``) first steps every clock gate or clock buffer whose
       worst clock pin reads over 66 ps at SS (about 52 ps at TT by r11's ratio of 0.79) to its faster twin of the
       same footprint, so no wire changes, and takes the step back if the worst hold falls under 10 ps. On the
       clock tree database of run r13, the SLVT twin of an ``ICGx4`` read 13% less slew (60.9 to 52.9 ps
       at SS).
     - run r13's ECO revision: sign-off ``clocks`` passes, worst clock pin 55.7 ps at TT behind an SLVT
       ``BUFx12f`` leaf buffer with 30 loads. The step found no driver over 66 ps at SS on r13's wires, so its swap
       has still not acted on a routed revision. Open: that leaf pin reads 60.0 ps at SS in the flow's timer on the
       revision's final parasitics, a ratio of 0.93 to TT against the LVT gate's 0.79, so on an SLVT driver the SS
       bound stands for about 61 ps at TT; and a leaf buffer has no faster twin to step to.
   * - F15
     - medium
     - The ECO revision routes the whole block again, clock wires included, although it adds 101 cells. On release
       1.1 (run r13's revision) the route took up and routed again 32,582 nets, and its repair stage routed the
       block a second time (4,036 s and 4,292 s at 14 threads). On the new wires setup at SS read -50.7 ps on 263
       endpoints, won back by 130 resized cells and 244 Vt twins far from the change, and the worst clock pin slew
       rose from the base's 50.1 ps to 55.7 ps at TT (limit 60 ps).
     - The ECO routes only the nets that it touches (``flow/eco_route_nets.tcl``): every other signal net and every
       clock net is held as fixed wiring, and a held signal net is released into the next round only when it is
       in a violation left after the router's last iteration or when the router names one of its pins in DRT-1231. Clock nets are never
       released. The repair after it routes only the nets whose pins, cells or footprints it changed, on M2 to M6.
       The stages fail when a clock net's wires differ from the base's (``flow/eco_clock_wires.tcl``), and the
       revision's sign-off holds M8, M9, V7 and V8 frozen and at most 1,000 nets rerouted.
     - run r14 (the ECO revision on r13's base): 250 nets rerouted, 0 of 1,183 clock nets changed, clock pin slew
       50.1 ps at TT, ``frozen`` and ``goals`` pass. Open: its sign-off failed on corner spacing between routed and held
       wires (62 router violations, 11 deck markers), which the scratch copy's router does not keep.
   * - F16
     - high
     - ``INV_FUNCTION`` and ``INV_ALL`` admitted requests during their clear. A key-only miss to a page whose entry
       had moved, accepted 10 to 20 cycles after the ``COMMAND`` write, hit the IOTLB set that was not cleared yet,
       parked, and left on ``out_`` with the old frame 9 cycles after ``STATUS.command_busy`` read 0.
     - Admission is blocked from the drain until the clear has ended (``iommu_command``), so the barrier counts
       every request accepted before the clear ended.
     - ``invalidate`` run of the testbench (reads of the moved page held through both commands), trace stimuli
       ``clear_admission_function`` and ``clear_admission_all``; run r15.
   * - F17
     - high
     - A notice or an invalidation never completed when one output buffer drained younger requests while the other
       still held older ones: the four-bit count of older requests in the drained buffer wrapped from 0 to 15, and
       the unit waited for both counts to be 0 together. With ``out_ready`` held low and faults leaving on ``cpl_``,
       ``kcn_ready`` did not rise in 2,000 idle cycles, and ``STATUS.command_busy`` stayed 1.
     - The counts stop at 0 in both units (``iommu_kcn``, ``iommu_command``).
     - ``invalidate`` run (notices and the three scopes behind a stalled ``out_``), trace stimuli
       ``notice_count_*`` and ``invalidation_count_*``; run r15.
   * - F18
     - low
     - With ``core_clk`` stopped, ``core_rst_n`` low left ``STATUS.core_ready`` at 1 and a ``COMMAND`` write was
       accepted, because the crossing's source is a ``core_clk`` register with a synchronous reset.
     - The synchronizer's input is the source gated by the synchronized core reset, which asserts without a clock
       edge. The shift constraints hold ``core_rst_n`` at 1, as the tester does, since the gate gives the port a
       path into the register bus domain when the synchronizers are bypassed.
     - ``core_reset`` runs (the reset with the clock stopped, and the clock stopping 0.3 ns after it), trace
       stimuli ``core_clock_stop_reset`` and ``core_reset_clock_stop``; run r15, ``crossings`` and ``slack`` pass.
