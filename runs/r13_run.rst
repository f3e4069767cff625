Run r13: release run of release 1.1, base revision
==================================================

What ran
--------

r13 is the flow of commit 34d1aa2 from an empty build folder, at the Makefile's pinned thread counts: the base
revision from synthesis to GDS, its views, its sign-off beside its own checks (``make signoff-base``) and its release
bars (``make release-base``). The base flow's scripts are those of run r12 (commit 677689e); commit 34d1aa2 changes
only the ECO revision's setup closure stage (design review F14). The ECO revision was synthesized and its netlist
change placed (``flow/eco.tcl``), and was not routed in this run, so release 1.1 is not made.

Stage times (seconds, threads):

=================== ======= ======== ========================================================
stage               threads time (s) note
=================== ======= ======== ========================================================
synthesis           8       382
floorplan, grid     8       122
placement           8       701
clock tree          8       312
global route        8       509
detailed route      14      3,297    r11's took 1,097 s on the same flow; this machine ran
                                     about three times slower under 14 threads
repair stage        14      3,679    r12's took 1,359 s
recovery            8       1,045    r12's took 480 s
final               14      153
GDS                 --      17
views               8       306      four sessions
own checks          --      847      beside the sign-off
sign-off            -j 8    1,643
ECO synthesis       8       417      beside the detailed route
ECO netlist change  8       334      beside the sign-off
=================== ======= ======== ========================================================

Result
------

The base revision reproduced run r12 stage by stage: the repair stage read core_clk setup at SS of +4.1 ps before
its repair and +12.9 ps after routing, hold at FF +3.7 ps after routing, and the recovery stage made the same steps
(7,764 cells SLVT to RVT, 1,325 SLVT to LVT, 4,473 LVT to RVT, 9,266 flops LVT to RVT; standard-cell leakage at TT
0.135 to 0.031 mW). The views that the run wrote equal the committed ``views/base`` (sign-off ``rebuilt``), and
``runs/signoff.csv`` did not change when the sign-off recorded its figures. Sign-off::

    SIGNOFF PASS lahore_iommu: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every own check passing: insertion-delay, final-vt-share, final-floorplan, scan-shift, four-state and
netlist-trace.

========================================== ==================== ==================== ==========================
figure (sign-off unless marked)            release 1.0 (r10)    r13 base             target
========================================== ==================== ==================== ==========================
setup at SS / TT / FF                      +3.0 ps at SS        +5.0 / +135.9 /      >= 0 at SS
                                                                +192.7 ps
hold at SS / TT / FF, func                 +22.9 / +12.3 /      +35.8 / +20.6 /      >= +5.3 ps at FF,
                                           +5.3 ps              +10.9 ps             aim +10
hold at FF, shift                          +5.3 ps              +10.8 ps             >= +5.3 ps
standard cells (sign-off placed_cells)     63,159               56,815               <= 60,000
cell_area_um2                              8,995.6              8,397.7              <= 8,725
power_mw (workload, TT)                    120.63               115.29               <= 118.7
standard cells' power (less memories)      19.51 mW             14.16 mW             <= 17.5 mW
clock group power                          12.14 mW             7.37 mW              reported
leakage at SS, standard cells (census)     1,162.2 uW           239.2 uW             >= 25% below r10
hold buffers (census)                      7,396                1,546                <= 3,700
SLVT share (census)                        15.4%                1.0%                 <= 25%
insertion delay, latest pin at SS          333.0 ps             283.1 ps             <= 350 ps
clock pin slew at TT, worst pin            --                   50.1 ps              <= 60 ps
static IR drop                             1.93%                1.91%                <= 3%
DRC                                        0                    0                    0
========================================== ==================== ==================== ==========================

Worst paths of the sign-off, by corner and mode:

====== ====== ========================================================================================= ==========
mode   corner worst setup (or recovery) / worst hold (or removal)                                       slack
====== ====== ========================================================================================= ==========
func   SS     ``u_command/clear_left[0]`` QN to ``u_ctx/u_context0/memory/addr_in[3]``                  +5.0 ps
func   SS     ``u_miss/pending/start_entry[1]`` QN to ``u_miss/pending/wait_pick[3]/SI``                 +35.8 ps
func   TT     ``u_core_port_reset/sync_stage2`` QN to ``out_valid``                                      +135.9 ps
func   TT     ``u_key_cache/kr_kwb_match[0]`` QN to ``u_key_cache/kr_kwb_match[6]/SI``                   +20.6 ps
func   FF     ``u_core_port_reset/sync_stage2`` QN to ``out_valid``                                      +192.7 ps
func   FF     ``u_miss/pending/start_entry[1]`` QN to ``u_miss/pending/wait_pick[3]/SI``                 +10.9 ps
shift  SS     ``u_regs/key_tx/data[34]`` QN to ``u_regs/key_rx/word[34]/D``                              +593.4 ps
shift  FF     ``apb_presetn`` to ``u_apb_port_reset/sync_stage2/RESETN`` (removal)                       +10.8 ps
====== ====== ========================================================================================= ==========

The census of the final database is ``census/r13_base.txt`` and the memory clock report
``census/r13_base_memory_clocks.txt`` (``make census``, ``make memory-clocks``). Against release 1.0's census
(``census/r10_base.txt``), hold buffers fell from 7,396 to 1,546 (463 on scan inputs only, 498 on memory inputs,
580 on flop data inside one leaf), leakage at SS from 1,162.2 to 239.2 uW and at TT from 168.6 to 28.8 uW, and the
clock network at TT with only the clocks running is 1.05 mW in the trunk and branches, 4.44 in the leaf buffers,
2.96 in the gates, 2.27 in the wire and 9.80 at the flops' clock pins. Each memory's clock now arrives 6.6 to 58.6 ps
before the registers nearest it at SS. At FF six memories are still clocked 1.6 to 10.0 ps after them (context 1, payload
banks 0 and 1, both walk cache entry macros and tag macro 1).

Release bars
------------

``make release-base`` (``signoff run --release``, -j 8, about 2,150 s) on the same build gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lahore_iommu: 30 passed; not applicable: frozen, antenna, levels, faults

with the same figures, so nothing is open on the base revision.

Not done
--------

The ECO revision on r13's base: its route of the whole block, repair, setup closure (with the clock driver step of
F14, which has not yet run on routed wires), GDS, views and sign-off, and then ``make release`` of both revisions.
At this machine's speed in this run the ECO stages would have taken about three hours more. The ECO's route of
the whole block (``flow/eco_route_block.tcl``, 14 threads) was started after the release bars and finished
with no routing violation in 4,036 s. The ECO's repair stage had just started when the session's time ran out, so
the revision has no repaired, timed or signed-off database.
