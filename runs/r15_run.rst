Run r15: both revisions on the mended RTL
=========================================

What ran
--------

r15 lays out and signs off both revisions again after three RTL mends (commit eddd35d): admission held through an
invalidation's clear, the departure counts of older requests held at zero, and ``core_ready``'s crossing cleared by
the asynchronously asserting core reset. It ran in one build folder that started empty, as separate make targets in
the order that ``make signoff`` runs them:

* ``make gds`` at commit eddd35d, to the base's GDS;
* after its repair stage left hold at FF at -22.4 ps, the hold round of commit 326abde (``make gds`` again, which
  reran only the hold round, recovery, final stage and GDS), then ``make views-base eco-gds``;
* ``make views-base views-eco`` after the shift constraints' first change (commit 8bda05e), whose views were
  committed (bd2fd3a, 3cafc4d);
* ``make signoff`` at commit 3cafc4d, which found every stage up to date and failed on the shift constraints
  (below), then ``make signoff`` at commit 7afe853, whose figures this record gives.

Every stage ran from ``make``, and no database was edited by hand. Stage times (seconds):

=================== ======= ======== ======================================================
stage               threads time (s) note
=================== ======= ======== ======================================================
synthesis           8       211
floorplan, grid     8       72
placement           8       397
clock tree          8       122
global route        8       275
detailed route      14      1,560
repair stage        14      1,625
hold round          14      1,620    hold repaired again and the block routed again
recovery            8       479      851 s before the hold round, on the database it replaced
final               14      103
GDS                 --      11
views               8       181      four sessions
ECO synthesis       8       351
ECO netlist change  8       159
ECO route, 2 rounds 14      716      296 nets, then 301
ECO splice          8       97
ECO repair          8       126
ECO repair route    14      138      29 nets, 1 round
ECO splice          8       89
ECO setup closure   8       64
ECO final           8       117
ECO GDS             --      12
=================== ======= ======== ======================================================

From the base's final database to the revision's GDS the ECO's stages took 1,518 s (r14 3,176 s, r13e about
9,600 s).

Base revision
-------------

The repair stage read setup +16.8 ps at SS and hold -13.8 ps at FF on the routed wires, repaired hold at 55
endpoints with 42 buffers (hold-repair's own figures: -97.8 ps to +10.0 ps, its worst at the removal check of
``u_core_port_reset/sync_stage1``), and after routing the whole block again read on the fresh extraction::

    after routing, on a fresh extraction, hold at fast
    core_clk                              -22.4

The one endpoint was ``u_ctx/u_context1/memory/wd_in[34]``, from ``u_regs/command_rx/word[71]`` through its hold
buffer. The repair had split that register's output net, which drove 22.7 fF before and 1.2 fF after; the register
and the hold buffer became 40 ps and 30 ps faster once the net was routed, where the repair had estimated them.
Recovery stepped the register to RVT (-15.1 ps), and the path's other cells were RVT already. The hold round
(``flow/route_hold.tcl``) reads the fresh extraction, and since hold was negative there it repaired hold to 10 ps
again (6 cells) and routed the block again::

    hold round: 0 routing violations after the last route
    hold round: worst hold 10.5 ps, 0 pins over their slew limit

Recovery then read setup +5.0 ps at SS and hold +10.4 ps at FF, with 1.0% SLVT.

The first whole sign-off (commit 3cafc4d's constraints) failed ``slack`` on one endpoint in shift mode::

    fail setup/shift/SS: -0.084014 ns (at least 0), core_rst_n to
         u_regs/core_ready_synchronizer/sync_stage1$_DFF_P_/D

With the reset synchronizers bypassed, the mended crossing lets ``core_rst_n`` reach ``core_ready``'s synchronizer in
the register bus domain through its hold buffers and the whole reset tree, about 0.8 ns at SS after its 4 ns input
delay. Before it, the same run's base sign-off had read -4.084 ns under the clock-to-clock bound of 1 ns, and a bound
of 5 ns from the port (commit 8bda05e) broke the constraints' limit on ``set_max_delay`` (``limits/shift:
set_max_delay: 5 (at most 1)``). The shift constraints now hold ``core_rst_n`` at 1, as the tester does while it
shifts, and the shift crossing entry lists ``apb_presetn`` alone (commit 7afe853). A partial sign-off of the same
database with these constraints passed ``slack`` (45 of 45), ``constrained``, ``exceptions``, ``sdc`` and
``crossings``.

The new crossing from the synchronized core reset into ``core_ready``'s synchronizer was found before layout, by the
``crossings`` check on the synthesized netlist, and is listed as a reset crossing (commit cb89d0c).

ECO revision
------------

The netlist change created 89 cells, used 14 spare cells and removed 23, and left 296 nets to route. The touched-nets
route ended in its second round: round 1 left 6 violations on routed nets and released 5 held nets
(``u_key_cache/_01735_``, ``u_regs/_0851_``, ``u_regs/ctx_data[62]``, ``u_regs/_0516_``, ``u_regs/_0837_``), and
round 2 routed 301 nets with none left. The repair added 3 cells and resized 33 (28 Vt steps), and 29 nets were
routed again in one round. The setup closure read +0.2 ps at SS and +10.4 ps of hold at FF and changed nothing.

Its sign-off fails ``routing`` and ``drc`` for the cause found on run r14, which is still open: the route runs in a scratch copy whose held wires are special wiring, and its router does not keep the LEF58 corner
spacing against them::

    fail rules/Corner_Spacing/M2: 24 ... eco_net_16 and u_key_cache/net4573 at 129.048 46.611 um, ...
    fail rules/Corner_Spacing/M3: 55 ... clknet_leaf_68_core_clk_regs and eco_net_24 at 127.683 46.110 um, ...
    fail rules/Corner_Spacing/M4: 1 ... eco_net_68 and scan_enable_l0_403_out at 178.267 55.860 um
    fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
    fail rule/M3.S.6: 12 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Both stand in ``signoff/pending``. One of the 80 router violations is against a clock wire, which the route kept as
the base had it.

Sign-off
--------

``make signoff`` at commit 7afe853 (1,544 s; both sign-offs at ``-j 8`` side by side, each beside its own checks)::

    SIGNOFF PASS lahore_iommu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN lahore_iommu_eco (not signed off): 27 passed; open: routing, drc; not applicable: lock, antenna,
    levels, faults, record

The base's six own checks passed (insertion delay, SLVT share, floorplan, scan shift, four-state, and the netlist
trace on 30 of 30 stimuli), and so did the revision's seven (its netlist trace on 32 of 32, and ``eco-clock-wires``:
1,136 clock nets of the base with 68,911 shapes, 0 differ). The revision's ``frozen`` and ``goals`` passed: 95 cells
added, 2 moved, 26 removed, 33 resized, 350 nets rerouted. ``runs/signoff.csv`` holds both sign-offs' recorded
figures.

Timing outside the change's cone (``make eco-cone-report``, kept as ``r15_eco_cone_timing.txt``): the cone reaches
1,254 endpoints. Outside it, 1,408 of 20,121 setup endpoints at SS and 169 of 19,778 hold endpoints at FF moved by
more than 1 ps; the worst setup outside the cone is +4.3 ps (``u_tlb/cmp_frame[21]``, +5.2 ps on the base) and the
worst hold +10.4 ps, as on the base. The largest setup moves are -30.5 ps into the key cache memories' ``wd_in[27]``
from ``u_req_in/sweep_active``, whose slack stays at +21.6 ps or more; their cause was not traced.

Figures
-------

=============================== ====================== ====================== ======================
figure                          base r13 (release 1.1) base r15               ECO revision r15
=============================== ====================== ====================== ======================
sign-off                        PASS                   PASS                   OPEN: routing, drc
setup at SS, TT, FF, func       +5.0, +135.9, +192.7   +5.0, +114.6, +165.2   +0.2, +114.5, +165.2 ps
hold at SS, TT, FF, func        +35.8, +20.6, +10.9    +30.2, +20.8, +10.4    +29.9, +20.7, +10.4 ps
hold at FF, shift               +10.8 ps               +10.4 ps               +10.4 ps
standard cells, final           56,815                 56,887                 56,956
``cell_area_um2``               8,397.7                8,381.2                8,387.4
power at the workload           115.29 mW              115.03 mW              115.06 mW
worst clock pin slew at TT      50.1 ps                45.9 ps                45.9 ps
insertion delay, latest pin     283.1 ps (SS)          318.8 ps SS, 234.9 FF  318.9 ps SS, 234.9 FF
IR drop                         1.91%                  1.91%                  1.91%
router violations, deck markers 0, 0                   0, 0                   80, 15 (pending)
cells added, moved, removed     --                     --                     95, 2, 26 (33 resized)
nets rerouted                   --                     --                     350
hit throughput, latency         1000, 6                1000, 6                1000, 6
=============================== ====================== ====================== ======================

Setup at SS and the insertion delay come from the sign-off and the own check ``insertion-delay``. The latest
``core_clk`` pin moved from 283.1 to 318.8 ps at SS, within 350 ps; the cause was not traced. The census (leakage,
hold buffers by role) was not run on r15.

Not run or not checked: ``make release`` (the ECO revision's items are open, and the bars allow nothing open), the
census, ``make memory-clocks``, and whether each Vt step of the ECO's repair lies inside the change's cone.

The pictures are ``r15_routed.png`` (the base's final database, cells coloured by unit) and ``r15_eco_final.png``
(the revision's, with the cells that the ECO added or resized as black squares and the wires of the 330 nets that
its route passes routed in red).
