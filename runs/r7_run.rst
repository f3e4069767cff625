Run r7: the base revision rebuilt from an empty build folder
============================================================

What ran
--------

r7 is ``make gds`` from an empty build folder, in a clean worktree of the checkout at commit e31eddf, which pins the
thread counts (8 from synthesis to global route, 14 for detailed route, the repair stage and the final stage, as r6
ran them). ``make signoff-base`` then ran from the checkout at commit e87fa9a on the same folder: every stage was up to
date by its content stamp (the base flow's scripts, constraints and RTL are those of e31eddf), so it wrote the base
revision's hand-off views, ran the project's own checks and the whole sign-off with ``--record``.

Every database equals r6's, byte for byte: the synthesized netlist, the floorplan, power grid, placement, clock tree,
global route, detailed route and repair stage databases, and the final database, DEF, netlist and SDC. The SPEF and
the GDS differ from r6's only in the date that each carries in its header (same size; the first differing byte of the
GDS is its time stamp). So the flow repeats exactly at its pinned thread counts, and r6's figures are r7's.

Stage times (seconds; the routers shared the machine with the ECO runs of the same hours):

============== ======= ============================================
stage          seconds
============== ======= ============================================
synthesis      329
floorplan      11
power grid     98
placement      745
clock tree     299
global route   666
detailed route 3,698
repair stage   4,144      (pin access and the whole block routed again)
final stage    194
GDS            20
views          286        (netlist and SPEF 1, slow model and LEF 99, fast model 72, two SDC 57 each)
own checks     1,184      (beside the sign-off)
sign-off       2,001
============== ======= ============================================

Sign-off
--------

::

    SIGNOFF PASS lahore_iommu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passes (2 of 2), since the run was from the checkout, and ``rebuilt`` passes (3 of 3): the abstract LEF and
both timing models that ``make views-base`` wrote are those committed under ``views/base/``, which were written from
copies of r6's final files. ``record`` wrote its 15 figures to ``runs/signoff.csv``, which did not change. Figures
(sign-off): setup slack +3.0 ps at SS, +137.9 ps at TT and +192.9 ps at FF over every endpoint of ``func``; hold
+22.9 / +12.3 / +5.3 ps; ``shift`` setup +671.5 ps at SS; 63,159 placed cells, 49,164 logic cells, 9,663
registers; 575,523 um of wire and no router violation; 120.63 mW; 1.93% drop on VDD; no DRC violation.

Own checks (``build/.../own_checks.txt`` of the run)::

    insertion-delay pass 201 s
    final-vt-share pass 18 s
    final-floorplan pass 270 s
    scan-shift pass 231 s
    four-state pass 121 s
    netlist-trace pass 341 s

What r7 is not
--------------

It is not one uninterrupted ``make signoff``: the base was built by ``make gds`` at e31eddf and judged by ``make
signoff-base`` at e87fa9a, and the ECO revision was not part of it (its stages ran on r6's database, see
``eco_r6_run.rst``).
