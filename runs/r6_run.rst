Run r6: frozen outline, register names against the RTL, resets for four-state, scan order, grid via, slew
=========================================================================================================

What ran
--------

r6 is ``make`` from an empty build folder, in a clean worktree of the project's checkout, one stage at a time as
the fixes below landed: synthesis to global route from commit 9dc3fa1 (8 threads), detailed route from the same
commit (14 threads), the repair stage from commit f7c65ca (14 threads), and the final stage, GDS and ``make signoff``
from commit d55eaef (14 threads). Commits between them changed only files of later stages, documents and tests, so every
earlier stage stays up to date by its content stamp. The figures below are the flow's own (placement estimate,
global routes, extraction at SS and FF) unless they are marked as the sign-off's.

Outline
-------

``flow/floorplan.tcl`` now sets the die (241.056 x 151.470 um) and core (238.896 x 149.310 um at 1.080, 1.080) as
the numbers frozen with the RTL; it no longer sizes the core from the synthesized area, which had given r5 a die of
240.678 x 151.200 um. ``scripts/check_floorplan.tcl`` compares the outline with those numbers, and fails on r5's
placed database::

    die 240.678 x 151.200 um at 0.000 0.000, core 238.518 x 149.040 um at 1.080 1.080
    FAIL: outline differs from the one fixed at RTL freeze (die 241.056 x 151.470 um, core 238.896 x 149.310 um at 1.080 1.080)

Starting utilization on the frozen outline: 51.9% with r5's netlist, 52.33% with r6's (synthesized cells 7,029 um2
and macros 11,638 um2), against 52%.

Netlist against the RTL (``rtl``)
---------------------------------

The pending row of r5 blamed merged equal registers, with examples that were wrong: ``capture_data`` feeds
``read_response_data`` and the two are not equal. From the check's ``points.txt`` of r5e, three RTL register bits
had no flop of their own:

- ``u_miss.axi_master.axi_rready``: ``opt_merge`` joined it with ``axi_bready`` (both load ``rst_n``), and one flop
  drove both outputs;
- ``u_miss.key_wb.count[0]``: joined with ``wb_free_count[0]`` (``8 - count_next`` has the same bit 0), which made
  617 rows of the write-back queue and AXI write channel differ;
- ``u_miss.walk_cache.compare_tag[0]``: removed by ``opt_dff``, since it only ever loads the constant 1.

The check compares next states from matching start states, so each missing register is a free value. In simulation
(Verilator, RTL and r5e's final netlist side by side) 40 cycles from reset give equal outputs, and the check's start
states give the reported differences (``axi_rready`` at cycle 49, ``awvalid`` and ``wvalid`` at cycle 56); reset never
reaches either state. The 70 netlist flops without an RTL partner (``capture_data`` and ``read_response_data`` bits
that the walker never reads, ``command_tx.data`` and ``command_rx.word`` bits 125 to 136, ``ctx_resp_data[125:127]``,
``key_rx.arrived``) are flops whose outputs nobody reads: the RTL reader flattens and drops them, and the
hierarchical synthesis keeps them at module ports. They only give notes.

Fix: every flop carries ``keep`` from ``proc`` to ``dfflibmap`` (``flow/synth.tcl``), and the walk cache registers
``compare_tag[54:1]`` and compares against ``{compare_tag, 1'b1}`` (an RTL change with this report as its reason).
``signoff run --only rtl`` on r6's synthesized database (a copy of the configuration with ``files.odb`` set to
``1_synth.odb``)::

    note: not a full proof: 4 of 30652 compare points rest on 20000 random cycles (u_miss.pending.replay_ready_count[1], ...)
    SIGNOFF PARTIAL rtlcheck_r6 (not signed off): 1 passed

The four points left to the check's random runs are bits of a 24-input population count that synthesis restructures;
the check's documented rule for such a point is a pass with this note. They stay listed as not proved.

Four-state simulation
---------------------

Two causes, both in synthesis output:

- Each walker's ``level`` had no reset, and its ``IDLE`` load became NOT(Q AND NOT Q): 7,453 unknown samples from
  698 cycles after release on r5's final netlist. ``level`` now resets to 1, the value that ``IDLE`` loads.
  Every other register without reset was read through; none reaches a control output unknown (most load together
  with a reset valid bit and are read only while it is set).
- The bench now reads ``STATUS`` and ``FAULT_INFO`` after its traffic, issues an ``INV_ALL`` and sends one more
  request. On the netlist with only the first fix it fails::

      FAIL apb_prdata has 2 unknown bits at core cycle 1016 (1004 after release)
      FAIL STATUS = 0000000X after two faults, fault_valid is not 1

  Bits 1 and 3 of the fault record crossing's settle counter have a synchronous reset, but abc folded it into the
  next-state logic as OA22 cells selected by the bit's own output, Q AND NOT Q while reset is held. A probe that
  holds reset for 12 cycles found no other such flop. ``flow/sync_reset_map.v`` (generated by
  ``flow/sync_reset_map.py``) now maps every synchronous reset to one AND2, OR2, NAND2 or NOR2 at the flop's D pin
  before ``dfflibmap``, and abc maps the rest without it: cell area +1.0%.

On a synthesis with both fixes the bench passes (70,741 checks) and still fails with the core reset tied. Listed
weakness: ``u_miss/pending/entry_walker`` (47 bits without reset) keeps an own-output hold mux, which four-state
simulation can leave unknown when a known value is loaded under an unknown enable; it was seen at no output.

Scan order and hold buffers
---------------------------

``flow/scan_order.tcl`` reorders the chains at the clock tree stage, after the tree is built and before timing repair:
the flops of one clock leaf follow one another, each leaf is entered once per chain, and each chain keeps its ports,
stripe, domain and length (594 or 595 flops in chains 0 to 14, 732 in chain 15). On r5's placed database, with r5's
own tree stage for the baseline (its database reproduced byte for byte):

======================================== ================ ================ ==================
figure                                   r5 (stripes)     r5 reordered     r6
======================================== ================ ================ ==================
changes of clock leaf along the chains   6,541            974              1,004
hold buffers of the tree stage           10,832           7,202            7,376
of which feed only SI pins               6,715            3,300            3,136
of which reach functional paths          4,117            3,902            4,240
cells after the tree                     63,710           60,081           63,021
design area after the tree               20,821 um2       20,556 um2       20,786 um2
setup / hold after the tree              +13.6 / +10.1    +13.4 / +10.8    +2.5 / +11.5 ps
======================================== ================ ================ ==================

r6 has the frozen outline, 1% more synthesized area (the reset gates) and a placement of its own, so it compares
with the two r5 columns only roughly; its figures were measured on its clock tree database with the same probe
script (cells without taps and fillers). Most of the remaining SI-only buffers come from the tree stage's 15 ps hold margin: about 2,900 SI paths
inside one leaf start with 10 to 15 ps of slack, and the skew inside a leaf is about 0.25 ps, so no order removes
them. The margin stays, since routed hold was up to 45 ps worse than the tree stage's estimate in run r2. The power of
the tree stage's database does not separate the two orders: with every pin at activity 0.1 it is 81.9 mW before and
after on r5.

Power grid via
--------------

The payload register files' own M7 pair ended at each macro's edge; on r5 a shared edge lay inside a core M8 strap,
and pdngen drew a 1 x 7 M7-M8 via whose cuts stuck 10 nm out of the strap (V7.AUX.1). The core's M7 offset is now
chosen so that one of its pairs runs over the stack's centre line, unbroken across every M8 strap, and the payload
grid keeps its M5 pairs and M4-M5 and M5-M6 connections only. ``flow/supply_vias.tcl`` checks every supply via above
M4 after ``pdngen`` and again at the final stage, and stops the stage on one outside its straps. On r5's grid::

    supply via outside its straps: VDD via7_8_544_12_1_7_78_78 M7-M8 at (93.870, 116.558) - (94.414, 116.590): V7 cut outside M8
    Error: ... 1 supply vias have cuts or metal outside their net's straps

On r6's grid: 4,465 VDD and 4,474 VSS vias above M4 checked, none outside.

Slew after extraction (``electrical``)
--------------------------------------

On r5, 27 pins were over 0.32 ns after extraction. The global-route estimate agreed with the detailed routes in layer
use and net capacitance but not in driver-to-sink resistance (median ratio 1.13, 90th percentile 1.34: detailed
routes reach far sinks through longer paths on M2 to M4). ``flow/wire_rc.tcl`` sets M2 to M7 to the larger of the
platform value and a fit on r5's extraction; on r5's global routes the u_tlb net then reads 299 to 323 ps (extracted
321 to 336 ps), and setup at SS moves from 5.5 ps optimistic to 10.4 ps pessimistic on the 50 worst endpoints. The
one net not caught (87 um of M6, mostly coupling) is covered by a 10% slew margin at global route. The repair stage
repairs slew with a 10% margin on the extracted wires (the EST-0027 warning only says that the resizer keeps no
estimate of its own; unchanged nets are timed on the extraction), and after its routing extracts again and fails on
any pin over the limit. On r5's repaired database that check lists the sign-off's 27 pins.

Routing only the touched nets
-----------------------------

Three attempts, none usable with this build of the router on this block:

- On r5's routed database, without ``pin_access`` before ``global_route -end_incremental``, 1,820 nets without
  wires: the router's own schedule held 12.3 GB at 10% and 21.4 GB at 20% of its first pass (0 violations then),
  stopped at a 23 GB limit.
- The same, with the first pass alone on tiles of 21 gcells: 17.7 GB, but ``Completing 100% with 2166937
  violations``, 8,683 unchanged nets with unvisited pins, and ``Command terminated by signal 11`` after 35 minutes.
- r6's repair stage as committed at c04f5f4, 845 nets taken up::

      Completing 50% with 906316 violations.
      elapsed time = 00:07:57, memory = 31548.35 (MB).
      Completing 60% with 1441954 violations.
      elapsed time = 00:10:04, memory = 32420.25 (MB).

  stopped, since the machine had 3 GB left and the count was still rising.

The stage went back to ``pin_access`` and a whole detailed route (commit f7c65ca). The ECO round on a frozen tree
needs another way; `signoff help closing` describes routing the changed nets in a scratch session from the DEF with
every other net made special, which is not tried yet.

Stages
------

=================== ======= ======== =====================================================================
stage               threads seconds  result
=================== ======= ======== =====================================================================
synthesis           8       309      9,655 scan flops after placement; 114 clock gates; cell area 18,370 um2
floorplan           8       13       frozen outline, 52.33%
power grid          8       110      supply via check passes
placement           8       672      +10.4 ps, TNS 0; 19,578 um2, 55%
clock tree          8       225      7,376 hold buffers; +2.5 / +11.5 ps; 20,786 um2, 58%
global route        8       618      no overflow; +10.5 / -18.8 ps; 20,799 um2
detailed route      14      3,258    18,410 violations after the first iteration, 0 at the end
repair (stopped)    14      ~1,500   routing only the touched nets, stopped (above)
repair              14      3,655    before: +4.0 / -6.1 ps; 1 slew buffer, 1 cell resized, 20 hold buffers, 12 tie
                                     nets into 63 tie cells; whole route again, 0 violations; after: +3.0 /
                                     +5.3 ps, no pin over the slew limit (worst slack 31.8 ps)
final               14      174      supply via check passes; setup +3.0 ps SS, hold +20.5 ps SS, +5.3 ps FF
gds                 --      18
=================== ======= ======== =====================================================================

Sign-off of r6 (``make signoff THREADS=14``)
--------------------------------------------

The own checks and the whole sign-off run (``--record``) ran side by side on r6's final database and GDS, in about
22 minutes::

    SIGNOFF PASS lahore_iommu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the run was made in a worktree outside the project's usual folder, where the
command finds no locked limits to compare with; ``signoff run signoff/lahore_iommu.toml --only lock`` from the
project's checkout passes (2 of 2), and the limits file is the same.

=========================== ======================================= =======================================
check                       r5 (r5e)                                r6
=========================== ======================================= =======================================
verdict                     OPEN: rtl, electrical pending           PASS
setup, worst                +8.0 ps SS                              +3.0 ps SS, +148.4 TT, +209.1 FF
hold, worst                 +4.1 ps FF                              +22.9 ps SS, +12.3 TT, +5.3 FF
removal (shift)             +18.2 ps FF                             +9.7 ps FF
rtl                         axi_rready and 653 registers differ     pass; 4 of 30,658 points on random runs
electrical, slew            27 pins over 0.32 ns (0.336 ns)         none; worst 0.288 ns SS, 0.246 ns FF
drc                         1 V7.AUX.1 group (r5), none (r5e)       none (80 of 400 windows)
ir drop                     1.94% VDD, 1.44% VSS                    1.93% VDD, 1.57% VSS
clock pin slew (TT)         41.8 ps                                 45.5 ps
power (workload, TT)        120.21 mW                               120.63 mW
die / core                  36,391 / 35,549 um2                     36,513 / 35,670 um2
cells (sign-off count)      --                                      49,164 without buffers and ties
synthesized cells           50,964                                  53,179
wire                        571,962 um                              575,523 um
=========================== ======================================= =======================================

Own checks (all pass): insertion delay 333.0 ps at SS and 236.8 ps at FF for ``core_clk`` (limit 350), SLVT share
16.8% of 63,159 cells, floorplan and scan check (frozen outline, 52.3% starting and 58.3% placed utilization),
scan shift through all 16 chains (988 shift cycles), four-state simulation (70,741 checks, with the fault log read
and an invalidation), netlist trace (19 of 19 stimuli). ``mutants`` passes with survivors 0 (walker line 434,
proved equal by ``make mutant-proof``) and 94 (walker line 430, open).

Not done in this run: the views, the ECO revision, and a single uninterrupted ``make signoff`` from an empty folder
(r6 ran stage by stage, and its repair stage once more after the stopped trial above).
