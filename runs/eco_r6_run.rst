ECO revision key_wb_skip on run r6's database
=============================================

What ran
--------

The ECO stages (``make eco`` and its parts, eco/eco.mk) on the final database of run r6, which r7 later rebuilt byte
for byte from an empty folder. The patched RTL was synthesized with the base's synthesis settings (``make eco-synth``,
322 s; the netlist is the same at 4 and at 8 threads). Every figure below names the ECO folder it comes from; the one
carried on to the final database is ``eco4`` (the stage scripts of commit 53ce72b, with the block route of commit
e87fa9a).

The netlist change (``flow/eco.tcl``, ``flow/eco_logic.tcl``)
-------------------------------------------------------------

Both synthesized netlists and the database were simulated on the same patterns; 9,663 registers matched by name (none
by next state), and three are new: ``u_regs/control_key_wb_skip`` and the two stages of
``u_regs/key_wb_skip_synchronizer``. Eight registers changed their next state: ``u_key_cache/kc_key[0..6]`` (now also
loaded with the checked key) and ``u_regs/apb_prdata[2]`` (the new ``CONTROL`` bit in the read path); five module
input loads (``wb_valid`` in ``u_miss/key_wb``) take ``kc_write_back``.

Cut points chosen by equal simulation words alone gave a database that the sign-off's ``equiv`` check refused::

    FAIL  equiv        5 of 6 items passed, 245 s
            fail registers: 3 of 9666 registers' next states differ from the synthesised netlist: u_key_cache.kc_key[1], u_key_cache.kc_key[2], u_regs.apb_prdata[2]

(16 rounds of 63 patterns, 216 cells added). Doubling the patterns with sparse and dense rounds left the same three
registers (102 cells added), while the database's own simulation on those patterns matched the patched netlist on
every register: the wrong cuts differ only in states that random patterns do not reach. Each cut point is now proved
with Yosys's SAT solver before it is used, and a refuted pair sends the copy one level further down the patched
cone. On r6: 394 pairs nominated in the first round, 369 proved and 25 refuted; 68 more nominated and proved in the
second; 36 s in all. ``equiv`` on the placed database of that netlist (folder ``eco3``)::

    PASS  equiv        6 of 6 items passed, 94 s

Placement
---------

126 cells added, 10 spare cells used (three spare flops that take the new registers' names, three ``NAND2``, three
``INV`` and one ``NOR2``), 23 cells removed as dead logic, no base cell moved or resized; 440 filler cells were taken
out of the gaps that the new cells took. The added cells are 24 inverters (database nets used inverted), the copied
key select and compare logic of ``kc_key`` and the read path of ``apb_prdata[2]``. New cells keep clear of clock
wiring on M1 and M2 (47,191 shapes). The three new flops join scan chains 3 (both synchronizer stages, first stage
first) and 15 (the ``CONTROL`` bit on ``apb_pclk``). 347 nets have new or changed pins.

Route
-----

Routing only the changed nets, in a scratch copy of the block in which every other signal net is held as fixed
special wiring, did not converge in three forms:

============ ======================================= =================================================================
folder       method                                  result
============ ======================================= =================================================================
r5e (earlier eight passes, held nets fixed           32 violations from the third pass to the seventh
session)
eco3         rounds that release held nets named in  round 1, violations after each pass: 1,242, 312, 232, 69, 33, 25,
             violations, a fresh session each        25, 14 (one against a clock leaf net); round 2 with 10 nets
                                                     released: 16 left, 5 more to release
eco4         new cells kept clear of clock wiring,   round 1 with 521 nets: 1,290, 294, 224, 153, 133, 132, 129, 129,
             174 held nets over new cells released   129 (six clock nets among the blockers)
             from the start
============ ======================================= =================================================================

Each round took 20 to 30 minutes (pin access and the first pass cover the whole die). The stage therefore routes the
whole block again by default (``ECO_ROUTE=block``, ``flow/eco_route_block.tcl``), as the base's repair stage does; the
scratch route stays as ``ECO_ROUTE=nets``. The clock tree keeps its cells, sinks and connections, and its wires are
routed again with every other net's. Routing only the touched nets is not met.

Routed in the whole (``eco4``, ``flow/eco_route_block.tcl`` at 14 threads, about 54 minutes): no router violation.
The final stage (``flow/eco_final.tcl``) then filled the gaps again (174 filler cells added) and extracted the block;
its own timing report gave setup slack +8.5 ps at SS and hold slack +4.4 ps at FF on ``core_clk`` (9.1 ps on
``apb_pclk``).

What was not run
----------------

That build folder was lost with its machine before the revision's views, own checks and sign-off ran, so no ECO
database has a sign-off verdict from this record. While reading the ECO's SPEF, OpenSTA warned (STA-1650) about the
names of the two renamed spare flops of ``u_regs/key_wb_skip_synchronizer``; its cause was found in run r9
(``r9_run.rst``), and commit 10ec187 removes it. The block route of this record also left the 106 nets that the ECO
stage had created without wires, which its router did not count as violations; r9's sign-off found them.
