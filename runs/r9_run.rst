Run r9: the base rebuilt on a new machine, and the ECO revision's first sign-off runs
=====================================================================================

What ran
--------

r9 is ``make gds`` and ``make eco-synth`` from an empty build folder, in the checkout at commit c744d4a, on a machine
of the same kind as before (15 cores, 48 GB) that had replaced the earlier one; then ``make views-base``, and the ECO
stages, views and sign-off of the ECO revision three times, at the commits named below. Thread counts are the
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

RESULTS_PASS_4
