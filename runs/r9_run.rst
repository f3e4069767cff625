Run r9: the base rebuilt on a new machine, and the ECO revision's first sign-off runs
=====================================================================================

What ran
--------

r9 is ``make gds`` and ``make eco-synth`` from an empty build folder, in the checkout at commit c744d4a, on a machine
of the same kind as before (15 cores, 48 GB) that had replaced the earlier one; then ``make views-base``, and the ECO
stages, views and sign-off of the ECO revision in five passes, at the commits named below. Thread counts are the
Makefile's pinned ones (8 from synthesis to global route, 14 for detailed route, the repair stage and the final
stage; 8 for every ECO session but the block route, at 14).

Base revision
-------------

The base rebuilt to r6's result: the abstract LEF and both timing models that ``make views-base`` wrote equal the
ones committed under ``views/base/`` byte for byte (those came from r6's final database), the global route's slack
was +10.5 / -18.8 ps as in r6, and the detailed router's first iteration left 18,410 violations as in r6. The base's
sign-off was started and then stopped to free memory for the ECO route; the base's verdict stands from r7
(``r7_run.rst``).

Stage times (seconds; CI ran beside synthesis and placement):

============== ======= ============================================
stage          seconds
============== ======= ============================================
synthesis      184
ECO synthesis  184        (beside the base's)
floorplan      8
power grid     74
placement      448
clock tree     196
global route   318
detailed route 1,610
repair stage   2,008      (pin access and the whole block routed again)
final stage    155
GDS            16
views          259        (netlist and SPEF 1, slow model and LEF 77, fast model 62, two SDC 63 and 56)
============== ======= ============================================

ECO revision, pass 1 (scripts of commit c744d4a)
------------------------------------------------

The ECO stages gave what they gave on r6's database (``eco_r6_run.rst``): 9,663 registers matched, 8 changed, 3 new;
437 cut pairs proved and 25 refuted; 126 cells added, 10 spare cells used, 23 removed, none moved or resized; 347
nets to route; the block route in 1,808 s with no router violation; +8.5 ps setup at SS and +4.4 ps hold at FF on
``core_clk`` in the final stage's own report.

Reading the ECO's SPEF, OpenSTA warned 56 times (STA-1650, ``net ... not found``) about the two flops of
``u_regs/key_wb_skip_synchronizer``. The cause: the database keeps the synthesized netlist's module instances (every
cell sits in the top module under its full name), and OpenSTA finds a cell by a SPEF name by walking those module
instances; the new synchronizer has none, so the reader dropped every parasitic element at those flops' pins,
including coupling on the clock leaf net. Commit 10ec187 creates the missing module instance (an empty module, as
the database's own are) when a new register is placed under it; with it the warning is gone.

ECO revision, pass 2 (commit 10ec187; views committed in 6548aef)
------------------------------------------------------------------

``make eco-gds`` and ``make views-eco`` again (ECO stage 219 s, block route 2,019 s), and ``make eco-signoff``
(1,739 s, with the own checks beside it)::

    SIGNOFF FAIL lahore_iommu_eco (not signed off): 25 passed; failed: routing, lvs, parasitics, electrical;
    not applicable: lock, antenna, levels, faults, record

        fail opens: 106 of 64626 signal nets open: eco_net_248 (eco_cell_245/B on M1 at 22.869 84.357 um does not
             reach eco_cell_247/Y), ...
        fail port_buffers: 10 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[1], ...
        fail SS: 106 of 64309 loaded nets have no or partial parasitics (unrouted or open?): eco_net_7, ...

``equiv`` (6 of 6), ``frozen`` (6 of 6, the six renamed clock tree sinks excepted), ``goals`` (cells added or moved
129, at most 300; 27,707 nets rerouted), ``slack`` (+8.5 ps setup at SS, +4.4 ps hold at FF), ``drc``, ``rtl``,
``gatesim``, ``ir`` (1.93%), ``power`` (120.66 mW) and ``rebuilt`` (3 of 3) passed, and every own check of the
revision passed (insertion delay, SLVT share, floorplan, scan shift, four-state, netlist trace). The router's count
of violations was 0, and none of the own checks looks at wires, so the open nets were first seen by the sign-off.

Causes, both in the ECO's scripts, fixed in commit ca777b5:

* open nets: the block route started an incremental global route on a database read from disk. It gave no guides
  to the 106 nets that the ECO stage had created in its own, earlier session, and the detailed router left them
  unrouted without counting a violation. The block route now runs a global route of every net, with the layers and
  capacities of the base's global route, and a wire check (``flow/eco_wires.tcl``) stops the route and the final
  stage when a signal net with two or more pins has no wires. ``make eco-wires-check`` takes one routed net's wires
  away and must see the check fail; on pass 2's final database the check counted the 106 nets and the one taken.
* port buffers: a copied gate that needs an input port's value took the nearest database net with that value, and
  a port's net, which has no driving cell, cost least. It now takes the port buffer's output.

ECO revision, pass 3 (commit ca777b5)
-------------------------------------

The ECO stage (257 s) now took the port buffers' outputs: 126 cells added, 23 removed, 10 spare cells used, 344 nets
to route (158 held nets over new cells among them). The global route of every net, with the other nets' wires kept,
routed only the 344 nets without wires (8,491 um, no overflow, 5 s), and the detailed router then routed those
alone: 1,469 violations after its first iteration (7.5 minutes; like a full route, it visits the whole die and held
28.7 GB), 80 after the second, and in the third it stopped::

    [ERROR DRT-1231] Pin u_regs/core_response\[73\]$_DFF_P_/SE does not have access point

A pin of a kept net, which the router had not given access points since it was not routing that net, came into a
region that it ripped up. So routing only the changed nets failed here in a fourth form (the three earlier ones are
in ``eco_r6_run.rst``). Commit 999f06a takes up the wires of every signal net before pin access and the global
route, so that the router routes the whole block from new guides, as the base's route stages do.

ECO revision, pass 4 (commit 999f06a)
-------------------------------------

The ECO stage's result was pass 3's. The block route took up the wires of 63,965 nets, routed all 64,309 signal
nets in the global route (695,653 um of guides, no overflow) and in the detailed route from 18,504 violations after
its first iteration to none (1,861 s); the wire check found every signal net with two or more pins wired, in the
route and in the final stage (168 filler cells added, 436 taken out by the ECO stage). ``make eco-signoff`` (1,218
s, own checks beside it)::

    SIGNOFF FAIL lahore_iommu_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: lock,
    antenna, levels, faults, record

        fail setup/func/SS: -0.004519 ns (at least 0), u_command/inval_page[6]$_DFF_P_/QN to
             u_miss/walkers/key_fill_valid$_SDFFE_PN0P_/D; 1 of 21145 endpoints miss, by 0.004519 ns in all
        fail slew/func/SS: 15 pins over; worst eco_cell_206/B 0.3411 ns (at most 0.32), u_regs/_3119_/A2 0.3374 ns
             (at most 0.32)

(and the same slew item in ``shift``). ``routing`` (6 of 6, no open net, no router violation), ``lvs`` (7 of 7),
``parasitics`` (3 of 3), ``electrical`` port buffers, ``equiv``, ``frozen``, ``goals``, ``drc``, ``rtl``, ``gatesim``,
``ir``, ``power`` and ``rebuilt`` pass, and every own check of the revision passed.

================================== =====================================================================
figure (sign-off, pass 4)          value
================================== =====================================================================
cells added, moved, resized        129 added (126 new cells and 3 spare flops renamed), 0 moved, 0 resized;
                                   26 removed (23 dead cells and the 3 spare flops' old names)
goal: cells added or moved         129 (at most 300)
nets rerouted                      35,541 (the whole block was routed again)
setup slack                        -4.5 ps at SS, +132.9 ps at TT, +195.5 ps at FF
hold slack                         +27.6 ps at SS, +2.0 ps at FF
wire, vias                         578,938 um; no router violation, no DRC violation in the sampled windows
power (workload, TT)               120.70 mW
static IR drop                     1.93% VDD, 1.58% VSS
insertion delay (own check)        ``core_clk`` 333.7 ps at SS, 237.8 ps at FF; ``apb_pclk`` 180.6 / 126.9 ps
scan chains (own check)            16 chains: 2 of 594, 12 of 595, 1 of 597 (chain 3, with the two synchronizer
                                   flops), 1 of 733 (chain 15, with the ``CONTROL`` bit); shift simulation passes
================================== =====================================================================

The failing path is a path of the base (the walker's key fill from the invalidation page compare), whose slack was
+3.0 ps in the base; the new route made its wires 7.5 ps slower. The slew misses are on nets that the route made
longer, one of them at a new cell's input. The ECO has no repair after its route: the base gets its last
picoseconds from its repair stage (slew, setup and hold repair on the routed database, then the whole block routed
again), and the same step after the ECO's route, within the goal of 300 cells, is what is left to sign the revision
off.

ECO revision, pass 5 (commit 337b2cc)
-------------------------------------

Commit 337b2cc adds the ECO's repair session (``flow/eco_repair.tcl``) between the block route and the final stage,
which now reads its database. The ECO stage and the block route stood as in pass 4 (their inputs did not change);
``make eco`` ran the repair and the final stage. On a fresh extraction of pass 4's routed wires the repair read what
the sign-off had read (setup -4.5 ps at SS on one endpoint, 15 pins over the slew limit, worst slack -21.1 ps), and
made these changes:

* slew (to 10% under the limit, the scan enable's case analysis lifted): 1 cell resized, 3 buffers on 3 nets;
* setup (5 ps margin): 1 cell swapped to a faster threshold voltage, which took the endpoint from -4.5 to +7.7 ps;
* hold (5 ps margin, the resets' hold exceptions lifted): 4 hold buffers on 8 endpoints between +2.0 and +5 ps at FF.

Legalization with every other cell held moved the 9 cells by 3.0 um at most, and then pin access and the
incremental global route routed the whole block again, as in the base's repair stage: 18,798 violations after the
first iteration, 0 at the end (2,555 s for the session, peak 30.4 GB). On its own fresh extraction: setup +14.9 ps at
SS and +188.6 ps at FF, hold +23.1 ps at SS and +4.3 ps at FF, no pin over the slew limit (worst slack 36.9 ps), and
every signal net with two or more pins wired. The final stage took 146 s, GDS and the revision's views 272 s.
``make eco-signoff`` (1,303 s, own checks beside it, 686 s)::

    SIGNOFF PASS lahore_iommu_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

``lock`` is not applicable because the sign-off runs from the patched copy in the build folder, where no lock is
found; the base's sign-off compares the lock from the checkout. ``record`` wrote the revision's 17 figures to
``runs/signoff.csv``. Every own check of the revision passed: insertion delay (113 s), SLVT share, floorplan, scan
shift (16 chains, 989 shift cycles), four-state and the netlist trace of the revision's stimuli.

================================== =====================================================================
figure (sign-off, pass 5)          value
================================== =====================================================================
cells added, moved, resized        136 added (126 new cells, 3 spare flops renamed, 7 repair buffers), 1 moved,
                                   2 resized; 26 removed (23 dead cells and the 3 spare flops' old names)
goal: cells added or moved         137 (at most 300)
nets rerouted                      35,496 (the whole block was routed again)
setup slack                        +14.9 ps at SS, +134.6 ps at TT, +194.0 ps at FF; ``shift`` +682.6 ps at SS
hold slack                         +30.1 ps at SS, +13.8 ps at TT, +4.8 ps at FF
slew                               no pin over 0.32 ns; worst 0.283 ns at SS
wire, vias                         578,865 um, 690,882 vias; no router violation, no DRC violation in the
                                   sampled windows
power (workload, TT)               120.70 mW
static IR drop                     1.93% VDD, 1.57% VSS
insertion delay (own check)        ``core_clk`` 333.5 ps at SS, 237.7 ps at FF; ``apb_pclk`` 179.8 / 125.5 ps
scan chains (own check)            16 chains: 2 of 594, 12 of 595, 1 of 597, 1 of 733; shift simulation passes
================================== =====================================================================

The committed views under ``views/eco/`` are this pass's (commit 337b2cc), and the sign-off's ``rebuilt`` passed 3
of 3 on them.

``r9_eco_final.png`` (``make eco-picture``) shows this pass's final database, with the 135 cells that the ECO stage
and the repair added or resized marked: 72 of them sit among the key cache's cells (by the unit of the nearest
cells), and most others on the left among the register block's and the context unit's.

What was not run
----------------

The base's sign-off on r9 (stopped, see above) and ``make release``. The uninterrupted ``make signoff`` from an
empty build folder is run r10. A second build from an empty folder (at commit 10ec187, in a clean clone) was started and
stopped in its detailed route, when the ECO's route had to run instead (memory).
