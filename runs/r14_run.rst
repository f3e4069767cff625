Run r14: the ECO revision routed as a late change
=================================================

What ran
--------

r14 takes the ECO revision from release 1.1's base final database (run r13, whose base stages it reuses unchanged,
every content stamp equal) through the touched-nets route to the revision's GDS, views and sign-off, in two passes:
the first with the scripts of commit 1320e52, the second with the fix of commit 9d37be0 that the first pass's
sign-off called for. The base's databases and its sign-off are r13's, copied into the build folder. The netlist
change (``flow/eco.tcl``) made a database equal byte for byte to r13's: the same 78 new cells, 7 spare cells used
and 211 nets with new or changed pins; the second pass reused it. The first pass's route ran as a copy of the make
rule's round loop on that same database while its inputs were settled, and its result was then taken into the build
folder with a content stamp of the committed inputs. Every other stage of both passes ran from ``make``.

First pass: route of the changed nets
-------------------------------------

This pass ran the scripts of commit 1320e52. In each round every clock net and every other signal net is held as
special wiring, and the nets to route are routed afresh on M2 to M6, at 14 threads:

====== ============= ===================== ========== ================================ ========
pass   round         nets routed           time (s)   violations left                  released
====== ============= ===================== ========== ================================ ========
eco    1             211 changed           1,117      12 shorts on M2, each between a  11
                                                      changed net and a held net
eco    2             211 + 11 released     703        0                                --
repair 1             7 (repair)            243        0                                --
====== ============= ===================== ========== ================================ ========

All 12 shorts of round 1 lay where a held net's M2 wire crossed a new cell's pin (for example ``eco_net_73`` with
``u_key_cache/_02974_`` and ``u_key_cache/_02986_``), and each held net was released by the violation rule. No
violation touched a clock net, and no round stopped on DRT-1231. In the router's log, round 1 went from 862
violations after its first iteration to 12 after its sixth, round 2 from 879 to none in four.

Two forms were tried on the same database before this one, in the same session:

* Every held net with M1 or M2 wiring over a new cell released from the start (124 nets) but kept with its wires as
  initial routing, M2 to M7: 82 violations after the eighth iteration (43:56 at 8 threads, 20.9 GB), among them 12
  shorts between changed nets and those kept wires, which the router never took up, and 20 end-of-line keep-out
  spots (each counted three times), 4 of them against clock wires. The one read in full (``u_regs/_0454_`` against
  ``apb_pclk_regs``) lay between two wires that were both the base's, unchanged. A released net now loses its
  wires, and the release of nets over new cells by their place, a rule outside the two that the stage allows, was
  dropped.
* The committed rules with M7 allowed: stopped after pin access, when the top layer went from M7 to M6 so that M7
  and the supply layers above it stay the base's and can be frozen in the sign-off. The first round with M6 as the
  top layer stopped at once on ``-top_routing_layer`` (DRT-0510, the option is gone); the layer now comes from
  ``set_routing_layers`` alone.

The splice copied the 222 nets' wiring into the database. The encoder took a point with an extension value as
``addPoint x y ext 0``, which this OpenROAD rejects (no such overload): it is now ``addPoint x y ext``, which a test
wire showed to give the router's zero extension (a segment from 1000 to 5000 reads 1000 to 5000, against 991 to 5009
without it).

First pass: repair and setup closure
------------------------------------

After the splice the flow's extraction read setup -67.0 ps at SS on ``core_clk`` (TNS -523.1 ps, 54 endpoints),
hold +35.8 ps at SS and +10.9 ps at FF, and one pin over its slew limit (-5.3 ps). The repair
(``flow/eco_repair_nets.tcl``) inserted 2 buffers on the slew net, stepped 44 cells one Vt faster, sized one
inverter up and swapped the pins of one cell: setup +0.4 ps, hold unchanged. Its first version routed every net of
every resized cell again (116 nets); since a Vt twin keeps the cell's footprint and pins, it now routes only the
nets whose pins changed (new buffers, the pin swap) and the nets of cells that moved or changed footprint: 7 nets.
After their route the extraction read -0.2 ps at SS, and the setup closure stepped 11 cells of that path one Vt
faster: +0.3 ps at SS, hold +30.0 ps at SS and +10.9 ps at FF.

The setup closure's clock driver step (design review F14) first stepped the base's clock gate
``u_miss/walkers/g_walker[4].walker_unit/_2048__clone_2`` (``ICGx4``, LVT, 67.5 ps at SS on the base's own clock
wires) to SLVT. With every clock wire kept that step only changes a base clock cell, so it is left out after the
touched-nets route.

Cells (the stages' counts): 78 new and 7 spare cells in the netlist change, 2 buffers added and 45 cells resized in
the repair (44 Vt steps, 1 size), 11 Vt steps in the setup closure; 125 cells added or moved with the repair's, of
300. The final stage placed filler in every gap again: 447,208 filler cells against the base's 447,367, with 1,070 of
the base's gone and 911 new, all where new or resized cells took or left room.

First pass: stage times
-----------------------

From the base's final database to the revision's GDS (seconds):

=========================== ======= ========
stage                       threads time (s)
=========================== ======= ========
netlist change              8       235
route pass, 2 rounds        14      1,823
splice                      8       152
repair                      8       260
route pass of the repair    14      246
splice                      8       175
setup closure               8       142
final                       8       192
GDS                         --      17
total                               3,242
=========================== ======= ========

Release 1.1's revision (r13e) took about 9,600 s for the same span, 8,328 s of it in its two whole-block routes.

First pass: sign-off
--------------------

``make eco-signoff`` on this database (2,071 s at ``-j 8``, the revision's own checks beside it)::

    SIGNOFF FAIL lahore_iommu_eco (not signed off): 26 passed; failed: frozen, routing, rebuilt; not applicable:
    lock, antenna, levels, faults, record

        fail rules/Corner_Spacing/M2: 2 in .../signoff/routing/violations.txt: net6447 and u_regs/_0660_ at
             16.373 82.791 um, u_key_cache/_01659_ and u_key_cache/_02321_ at 126.576 30.879 um
        fail layer/M7: 1 changes: u_regs._0768_ (VIA67 gone from 11.984 98.256)
        fail layer/V6: 1 changes: u_regs._0768_ (VIA67 gone from 11.984 98.256)

* ``rebuilt`` compares the committed ``views/eco`` with the views of this database, which were new; they are now
  committed from it.
* ``frozen``: the changed net ``u_regs/_0768_`` had an M7 wire in the base, which its new route on M2 to M6 does
  not need, so M7 and V6 lose the base's shapes of a rerouted net. The frozen layers are now M8, M9, V7 and V8,
  which the route leaves exactly as they were.
* ``routing``: in each of the two corner spacing violations a changed net (``net6447``, ``u_key_cache/_02321_``)
  comes too close to the end of a held net's M2 wire. A regular wire extends half its width past its end points, and
  a special wire, as the scratch copy holds the other nets, does not: on a test DEF a held M2 path from 1000 to 5000
  read 1000 to 5000, the same path as a regular wire 991 to 5009. The router therefore saw every held wire end 9 nm
  short. The scratch copy now gives each held point its extension (``( x y 9 )`` on M2), which a special wire keeps
  (991 to 5009 on the same test).

Everything else passed: ``slack`` (setup +0.3 ps at SS, hold +10.9 ps at FF), ``drc``, ``lvs``, ``equiv``, ``rtl``,
``gatesim``, ``clocks``, ``ir``, ``power`` (115.31 mW), ``electrical`` and ``goals`` (83 cells added or moved, 251
nets rerouted, of 1,000). Of the own checks, ``eco-clock-wires`` failed because its make target rebuilt the stages
after a script's comment changed during the run, and it was stopped; run by hand on the same databases it read
1,183 clock nets of the base with 69,626 shapes, 0 differ. The other six passed. Cells by the sign-off: 83 added
(78 new, 2 repair buffers and the 3 renamed spare flops), 27 removed, 56 resized, 0 moved.

The report of timing outside the change's cone on this sign-off (``scripts/eco_cone_report.py``; the cone of 355
changed or released nets and 140 changed cells reaches 2,840 endpoints):

============================ ============== =============== ==============================================
check                        compared       moved by > 1 ps worst outside the cone, ECO (base)
============================ ============== =============== ==============================================
func setup at SS             18,633         914             +4.1 ps (+5.1) ``u_miss/walk_cache/access_function[0]``
func hold at FF              18,291         130             +10.9 ps (+10.9) ``u_miss/pending/wait_pick[3]/SI``
============================ ============== =============== ==============================================

The largest changes outside the cone were -19.6 ps of setup at ``u_command/inval_scope[1]`` (549.0 to 529.4 ps) and
-13.7 ps at ``u_out/u_out_fifo/storage[7][4]`` from ``u_key_cache/kc_request[4]``, whose hold rose by 7.7 ps at the
same time: more delay on nets that kept their wires, most likely from the coupling of rerouted neighbours in the
extraction, which was not traced. On release 1.1's revision 9,809 of 17,063 such endpoints had moved.

Second pass
-----------

The second pass ran the scripts of commit 9d37be0 from the netlist change's database of the first pass, whose inputs
had not changed. Its route, with the held wires' end extensions, and the repair's:

====== ============= ===================== ========== ================================ ========
pass   round         nets routed           time (s)   violations left                  released
====== ============= ===================== ========== ================================ ========
eco    1             211 changed           1,040      12 shorts on M2, each between a  12
                                                      changed net and a held net
eco    2             211 + 12 released     780        0                                --
repair 1             5 (repair)            168        0                                --
====== ============= ===================== ========== ================================ ========

Round 1 went from 789 violations after its first iteration to 12, round 2 from 894 to none. After the splice the
flow read setup -67.0 ps at SS (TNS -485.6 ps), hold +35.8 ps at SS and +10.9 ps at FF, and one pin over its slew
limit. The repair inserted 2 buffers on that net, stepped 51 cells one Vt faster and swapped the pins of one cell
(5 nets to route); after their route the flow read -0.6 ps at SS, and the setup closure stepped 10 cells faster (one
more taken back for hold): +1.5 ps at SS, +10.9 ps of hold at FF. The final stage placed 447,209 filler cells.

Stage times from the base's final database to the GDS: netlist change 235 s (first pass), route 1,825 s at 14
threads, splice 179 s, repair 259 s, the repair's route 170 s at 14 threads, splice 166 s, setup closure 118 s,
final 203 s, GDS 21 s: 3,176 s, against about 9,600 s for r13e. Views 321 s, own checks beside the sign-off, sign-off
1,934 s at ``-j 8``.

Second pass: sign-off
---------------------

::

    SIGNOFF FAIL lahore_iommu_eco (not signed off): 27 passed; failed: routing, drc; not applicable: lock, antenna,
    levels, faults, record

        fail rules/Corner_Spacing/M2: 22 in .../signoff/routing/violations.txt: eco_net_113 and
             u_regs/command_address[56] at 21.985 85.455 um, eco_net_157 and kc_request[81] at 17.418 75.231 um, ...
        fail rules/Corner_Spacing/M3: 39 ...
        fail rules/Corner_Spacing/M4: 1 ...
        fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Every own check passed, ``eco-clock-wires`` among them (1,183 clock nets, 0 differ), and so did ``frozen`` (M8, M9,
V7 and V8 unchanged, clock tree unchanged), ``goals``, ``slack``, ``clocks``, ``lvs``, ``equiv``, ``rtl``,
``gatesim``, ``ir`` and ``power``. Each of the 11 judged deck markers lies against the wire of a rerouted net (read
from the final database's wires within 40 nm of the marker: for example ``eco_net_157`` beside ``kc_request[81]`` at
17.41 75.22 um, ``u_regs/_0641_`` at 20.97 79.71 um), and so does each of the router rule's 62, which name a routed
net and a held one. The deck ran on 80 of its 400 windows (as in the first pass, whose windows held none of these
spots), so the count of deck markers is a sample.

Cause, as far as it was read: the router of the scratch copy does not keep corner-to-corner spacing against held
wires, which it takes as special wiring; with the end extension the held wires are their true size, and the number
of corner violations rose from 2 to 62. The route therefore cannot yet finish clean in this form. Not tried yet, and
next: the route in the block itself, with the other nets' wires kept as regular wires, which the router checks fully
(its DRT-1231 remedy: release the named net and route again), with clock nets held as special wiring there; or a
check of corner spacing on the spliced database, whose held nets in a violation are released into another round.

=============================== ====================== ====================== ======================
figure                          r13e (block)           r14, second pass       base (r13)
=============================== ====================== ====================== ======================
nets rerouted (sign-off)        32,582                 250                    --
clock nets whose wires changed  981 of 1,183           0                      --
cells added, moved, removed     101, 0, 27             83, 0, 27              --
cells resized                   374                    61                     --
setup at SS, func               +5.1 ps                +1.5 ps                +5.0 ps
setup at TT, FF, func           +125.1, +181.1 ps      +146.8, +214.4 ps      +135.9, +192.7 ps
hold at SS, TT, FF, func        +29.7, +18.6, +10.1 ps +35.8, +20.6, +10.9 ps +35.8, +20.6, +10.9 ps
hold at FF, shift               +10.1 ps               +10.9 ps               +10.8 ps
worst clock pin slew at TT      55.7 ps                50.1 ps                50.1 ps
insertion delay, latest pin, SS 284.7 ps               283.4 ps               283.1 ps
power at the workload           115.33 mW              115.31 mW              115.29 mW
IR drop                         1.91%                  1.91%                  1.91%
router violations, deck markers 0, 0                   62, 11 (failed)        0, 0
ECO stages to GDS               about 9,600 s          3,176 s                --
=============================== ====================== ====================== ======================

r13e's clock net count is the clock wire check run on its final database against r13's base (this session).

Timing outside the change's cone, second pass (``make eco-cone-report``, kept as ``r14_eco_cone_timing.txt``): the
cone of the changed, released and repaired nets and the new and resized cells reaches 2,853 endpoints.

============================ ============== =============== ====================================================
check                        compared       moved by > 1 ps worst outside the cone, ECO (base)
============================ ============== =============== ====================================================
func setup at SS             18,613         947             +4.1 ps (+5.1) ``u_miss/walk_cache/access_function[0]``
func hold at FF              18,271         134             +10.9 ps (+10.9) ``u_miss/pending/wait_pick[3]/SI``
shift setup at SS            18,609         946             +594.4 ps (+593.4)
shift hold at FF             18,279         134             +10.9 ps (+10.9)
============================ ============== =============== ====================================================

The largest moves are the first pass's: -19.6 ps of setup at ``u_command/inval_scope[1]`` and -12.7 ps at
``u_out/u_out_fifo/storage[7][4]`` from ``u_key_cache/kc_request[4]``, with +7.2 ps of hold on the same paths. The
repair worked on the 53 endpoints under zero after the splice, and the setup closure on the one left after the
repair's route; whether each stepped cell lies in the change's cone was not checked, so a step outside it is not
named here.

The picture ``r14_eco_final.png`` is the second pass's final database: macros dark, cells in light colours by
unit, the new and resized cells as black squares and the wires of the 228 routed nets in red (``make
eco-picture``).
