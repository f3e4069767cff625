Run r13: release run of release 1.1
===================================

What ran
--------

r13 is the flow of commit 34d1aa2 from an empty build folder, at the Makefile's pinned thread counts, for both
revisions. The base flow's scripts are those of run r12 (commit 677689e); commit 34d1aa2 changes only the ECO
revision's setup closure stage (design review F14). Later commits up to the release bars (bb2d670) change no flow
file: they add documents, this record, the rebuilt ``views/eco`` and the revision's recorded figures.

The run's parts were started as separate make targets, in the order that ``make signoff`` runs them, on one build
folder that stayed in place between two working sessions:

* first session: the base to GDS, the base's views, ``make signoff-base`` (sign-off beside its own checks) and
  ``make release-base``; beside the base's detailed route the ECO synthesis, and after it the ECO netlist change
  and the ECO's route of the whole block;
* second session: ``make eco-gds`` (the ECO's repair, setup closure, final stage and GDS, from the routed
  database of the first session), ``make views-eco``, ``make eco-signoff`` beside the revision's own checks, and
  ``make release`` (the release bars of both revisions, side by side) at commit bb2d670.

No stage ran twice and no database was edited by hand between the parts. The one ``make signoff`` invocation that
the release asks for was therefore not run as a single command; its stages were.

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
ECO block route     14      4,036    alone
ECO repair          14      4,292    repair, then the whole block routed again
ECO setup closure   8       260
ECO final           8       222
ECO GDS             --      23
ECO views           8       337      four sessions (slow 99, fast 79, two SDC 84 and 70)
ECO own checks      --      1,161    beside the ECO sign-off
ECO sign-off        -j 8    2,062
release bars        -j 8    2,459    both revisions side by side (``make release``)
=================== ======= ======== ========================================================

Base revision
-------------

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

ECO revision
------------

The ECO revision ``key_wb_skip`` was built on r13's base final database by its scripted stages:

* ECO stage (``flow/eco.tcl``): the patched RTL's changed logic copied into the database, 263 cut-point pairs proved
  and 18 refuted (their logic copied); 78 cells created, 7 spare cells used (the three new flops among them), 24
  cells removed; the three new scan flops joined chains 2 (two) and 15 (one); 211 nets to route.
* Route of the whole block: no routing violation.
* Repair (``flow/eco_repair.tcl``): on the new wires core_clk setup at SS read -50.7 ps (263 endpoints) and 17 pins
  were over their slew limit. The repair added 20 cells (16 slew buffers, 3 load splits, 1 hold buffer) and resized
  130 (127 of them Vt steps): 228 of the 300 cells that the specification allows, with the ECO stage's. After the
  whole block was routed again (no routing violation, no antenna violation), a fresh extraction read setup -3.9 ps
  at SS and hold +10.5 ps at FF.
* Setup closure (``flow/eco_timing.tcl``): the clock driver step of F14 found no clock gate or buffer with a clock
  pin over 66 ps at SS. One round stepped 248 cells on the 45 endpoints under 5 ps to their faster twins and took 4
  back for hold: setup +5.1 ps at SS, hold +10.1 ps at FF, no pin over its slew limit.
* Final stage: 447,158 filler cells, extraction; GDS.

The revision's views were written (``make views-eco``) and committed as ``views/eco`` (commit 9d88be6), in place of
run r11's. ``make eco-signoff`` then gave::

    SIGNOFF PASS lahore_iommu_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

with every own check of the revision passing: eco-insertion-delay, eco-vt-share, eco-floorplan, eco-scan-shift (16
chains, 977 shift cycles), eco-four-state and eco-netlist-trace. Its recorded figures replaced the revision's rows
in ``runs/signoff.csv`` (commit bb2d670). The sign-off counts 101 cells added and 0 moved (goal: at most 300), 27
removed and 374 resized, and 32,582 nets routed again.

========================================== ==================== ==================== ==========================
figure (sign-off unless marked)            release 1.0 ECO      r13 ECO revision     target
                                           (r10e)
========================================== ==================== ==================== ==========================
setup at SS / TT / FF                      +14.9 ps at SS       +5.1 / +125.1 /      >= 0 at SS
                                                                +181.1 ps
hold at SS / TT / FF, func and shift       +4.8 ps at FF        +29.7 / +18.6 /      >= +5.3 ps at FF,
                                                                +10.1 ps             aim +10
standard cells (sign-off placed_cells)     --                   56,889               <= 60,000
cell_area_um2                              9,005.0              8,404.0              <= 8,725
power_mw (workload, TT)                    120.70               115.33               <= 118.7
standard cells' power (less memories)      --                   14.20 mW             <= 17.5 mW
clock group power                          --                   7.37 mW              reported
leakage at SS, standard cells (census)     not made             255.4 uW             >= 25% below r10
hold buffers (census)                      not made             1,547                <= 3,700
SLVT share (census, with taps)             not made             1.5%                 <= 25%
insertion delay, latest pin at SS          333.5 ps             284.7 ps             <= 350 ps
clock pin slew at TT, worst pin            --                   55.7 ps              <= 60 ps
static IR drop                             1.93%                1.91%                <= 3%
DRC                                        0                    0                    0
cells added or moved (sign-off)            137                  101                  <= 300
========================================== ==================== ==================== ==========================

Release 1.0's ECO census was never made: its file in ``census/`` was committed empty with run r11's record and is
now removed, and r10's ECO database no longer exists. Its column above holds r10e's recorded sign-off figures (``signoff.csv`` at
release 1.0) and the ECO figures of release 1.0's integration notes. The census of r13's revision is ``census/r13_eco.txt``: against r13's base it
has 74 more standard cells (62,732 with taps; 56,889 without), 1,547 hold buffers (464 on scan inputs only, 510 on
memory inputs, 568 on flop data inside one leaf), leakage at SS 255.4 uW and at TT 31.6 uW (the faster twins of the
setup closure), SLVT 928 cells, and the same clock network (1.05 mW trunk and branches, 4.45 leaf buffers, 2.96
gates, 2.26 wire, 9.80 at the flops' clock pins, TT, clocks only).

Worst paths of the revision's sign-off, by corner and mode (the ``shift`` mode's hold paths are the ``func`` mode's):

====== ====== ========================================================================================= ==========
mode   corner worst setup / worst hold                                                                  slack
====== ====== ========================================================================================= ==========
func   SS     ``u_key_cache/kr_frame[0]`` QN to ``u_key_cache/kwb_way[6][2]/D``                          +5.1 ps
func   SS     ``u_miss/walkers/g_walker[0].walker_unit/state[0]`` QN to                                 +29.7 ps
              ``u_miss/walkers/g_walker[4].walker_unit/load_entry[2]/SI``
func   TT     ``u_core_port_reset/sync_stage2`` QN to ``out_valid``                                      +125.1 ps
func   TT     ``u_key_cache/kwb_key[2][4]`` QN to ``u_key_cache/kwb_key[3][4]/SI``                       +18.6 ps
func   FF     ``u_core_port_reset/sync_stage2`` QN to ``out_valid``                                      +181.1 ps
func   FF     ``u_miss/walkers/g_walker[0].walker_unit/state[0]`` QN to                                 +10.1 ps
              ``u_miss/walkers/g_walker[4].walker_unit/load_entry[2]/SI``
shift  SS     ``u_regs/key_tx/data[30]`` QN to ``u_regs/key_rx/word[30]/D``                              +581.5 ps
shift  FF     as ``func`` at FF                                                                          +10.1 ps
====== ====== ========================================================================================= ==========

``r13_eco_final.png`` (``make eco-picture``) shows the revision's final database, with the cells that the ECO stage
and its repair added or resized marked.

Release bars
------------

``make release-base`` (``signoff run --release``, -j 8, about 2,150 s) on the base gave, in the first session::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lahore_iommu: 30 passed; not applicable: frozen, antenna, levels, faults

``make release`` at commit bb2d670 (both revisions side by side, -j 8 each, 2,459 s) gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lahore_iommu: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lahore_iommu_eco: 30 passed; not applicable: lock, antenna, levels, faults

with the figures of the sign-offs above. Release 1.1 is made on this run.

Open after this run
-------------------

* The ECO revision's worst clock pin (55.7 ps at TT, limit 60) sits behind an SLVT leaf buffer, which has no faster
  twin, and the clock driver step's bound of 66 ps at SS stands for about 61 ps at TT on such a driver (design
  review F14). The step has still not acted on routed wires.
* The ECO revision's lock check is not applicable, since its sign-off runs from the patched copy.
* Six memories are clocked 1.6 to 10.0 ps after their registers at FF (base, memory clock report).
* Release 1.0's ECO census was not made.
* The run's stages were started as separate make targets over two sessions, not as one ``make signoff``.
