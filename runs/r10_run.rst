Run r10: the release run of both revisions
==========================================

What ran
--------

r10 is ``make signoff`` and then ``make release`` in a clean clone of commit 337b2cc, from an empty build folder, on
the machine of run r9 (15 cores, 48 GB), at the Makefile's pinned thread counts. ``make signoff`` built the base to
GDS, then the base's views beside the ECO revision's synthesis, ECO stage, block route, repair, final stage, GDS and
views, and then both sign-off runs side by side, each beside its own checks. ``make release`` then ran
``signoff run --release`` on both revisions side by side. CI's test command ran beside the base's synthesis to
detailed route (on a clean clone of commit ca629d1), and another build folder's ECO sign-off beside synthesis and
placement; those stages took longer than in run r9 for that.

Stage times (seconds, from the build folder's ``stage_times.txt``):

=========================== ======= ==========================================================
stage                       seconds
=========================== ======= ==========================================================
synthesis                   254
floorplan                   11
power grid                  91
placement                   612
clock tree                  189
global route                386
detailed route              1,897
repair stage                1,805      (pin access and the whole block routed again)
final stage                 103
GDS                         12
base views                  160        (netlist and SPEF 1, slow 53, fast 37, two SDC 35 and 34)
ECO synthesis               205        (beside the base's views)
ECO stage                   172
ECO block route             1,383
ECO repair                  1,576      (repair, then the whole block routed again)
ECO final stage             108
ECO GDS                     12
ECO views                   181        (slow 57, fast 43, two SDC 41 and 40)
base sign-off               1,072      (own checks beside it, 696)
ECO sign-off                1,090      (own checks beside it, 682; beside the base's sign-off)
``make signoff`` in all     10,027     (2 h 47 min)
``make release``            1,031      (both revisions side by side)
=========================== ======= ==========================================================

Results
-------

r10 repeats the runs before it. Its synthesized netlist and its databases after placement, the clock tree, detailed
route, the repair stage and the final stage, and the ECO's routed, repaired and final databases, equal those of run
r9 (fifth ECO pass) byte for byte; the GDS files differ only in their time stamps, and the ECO's synthesized netlist
only in the build folder's name in its source attributes. The base views that ``make views-base`` wrote equal the
committed ``views/base/`` files byte for byte (which came from run r6), and the ECO views equal the committed
``views/eco/`` files (from run r9's fifth ECO pass); the ECO stage's change list and patched DEF equal r9's. Both
sign-off runs gave the figures of r7 (base) and r9's fifth ECO pass (revision), and ``--record`` rewrote
``runs/signoff.csv`` to the same contents.

``make signoff``::

    SIGNOFF PASS lahore_iommu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lahore_iommu_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Every own check of both revisions passed: insertion delay, SLVT share, floorplan and scan check, scan shift,
four-state simulation and the netlist trace (the base's 19 stimuli on its final netlist; the revision's 21 on its
final netlist, among them the two with the bit set, and set and cleared in mid-traffic). The base's ``lock`` passed; the revision's is not
applicable, because its sign-off runs from the patched copy in the build folder, where it finds no lock.

``make release``::

    SIGNOFF PASS lahore_iommu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lahore_iommu_eco: 30 passed; not applicable: lock, antenna, levels, faults

``record`` passed in both (17 of 17 and 19 of 19 figures within 2% of ``runs/signoff.csv``). After the release,
``make eco-trace-same`` in the same clone gave the base revision's port trace on each of the 19 stimuli that leave
``CONTROL.key_wb_skip`` clear, on the ECO revision's RTL (67 s).

================================== ================================= ==================================
figure (sign-off)                  base                              ECO revision ``key_wb_skip``
================================== ================================= ==================================
cells after synthesis              53,179                            53,517
cells added, moved, resized        --                                136 added (126 new, 3 spare flops
                                                                     renamed, 7 repair buffers), 1
                                                                     moved, 2 resized; 26 removed
goal: cells added or moved         --                                137 (at most 300)
nets rerouted                      --                                35,496 (the whole block)
placed cells, utilization          63,159, 58.3%                     63,269, 58.4%
setup slack, ``func``              +3.0 / +137.9 / +192.9 ps         +14.9 / +134.6 / +194.0 ps
                                   at SS / TT / FF                   at SS / TT / FF
hold slack                         +22.9 / +12.3 / +5.3 ps           +30.1 / +13.8 / +4.8 ps
``shift`` setup at SS              +671.5 ps                         +682.6 ps
wire, vias                         575,523 um, 687,088               578,865 um, 690,882
power (workload, TT)               120.63 mW                         120.70 mW
static IR drop (VDD)               1.93%                             1.93%
DRC                                0 markers                         0 markers
mutants, line coverage             93.3%, 99.93%                     93.3%, 99.93%
================================== ================================= ==================================
