r2: first routed database
=========================

Run r2 is the first pass of the frozen RTL (commit b00d6d8) through every stage, with the flow of commit
b3662e3, in ``build/flow2`` on this machine. Stage times, in seconds:

=============== ======= ========= ===============================================================
stage           threads time (s)  result
=============== ======= ========= ===============================================================
synthesis       4       201       51,349 cells, 17 of them macros, 18,256 um2
floorplan       4       15        core 238.896 x 149.310 um, die 241.056 x 151.470 um
power grid      4       76        every supply pin connected
placement       6       674       WNS +51.6 ps, TNS 0 at SS before timing repair, 54% of the core
clock tree      6       258       289 gate clones, 3,340 hold buffers; WNS +27.4 ps, hold +3.1 ps
global route    12      625       no overflow; WNS +10.9 ps, hold -45.6 ps on the global routes
detailed route  12      4,132     15,802 markers after the first pass, 1,789 after the second, 2 left
final           12      195       432,965 fillers; setup +10.8 ps, hold -16.2 ps (SS), -39.2 ps (FF)
GDS             1       25        merged by KLayout from the DEF
=============== ======= ========= ===============================================================

The placement stage now runs global placement with its timing and routability modes. On the same RTL a placement
without them gave -93.6 ps and -2.46 ns, and the run before that, on commit 367eb01, -156.6 ps. The timing-driven
mode resizes cells while it places, which also cut the clock tree stage's hold buffers from 6,792 (commit 367eb01)
to 3,340.

Hold at the global route stage is not repaired. There the clock reaches the far registers later than the M5 wire
estimate used at the tree stage, and 1,694 endpoints missed hold by up to 45.6 ps on the global routes. Hold
repair on the global routes ran 18 minutes without finishing its first pass and was taken out of the stage. A
repair on the routed database, with incremental routing, is still to be written.

The router left 2 M4 spacing markers, both on key-cache read data pins at y = 43.03 um, where the lower and
upper key-cache macros of a column abut. A gap between the stacked macros is the fix to try.

Sign-off was run on the final database in six parts with ``--only``, side by side, not as one whole run. What
came back before this record was written:

=========================================== ======================================================================
checks                                      result
=========================================== ======================================================================
size, placement, grid, antenna              pass
structure, equiv, crossings                 pass
corners, parasitics, power                  pass, 117.95 mW (macro power from the specification's figures, an estimate)
ir                                          4.94% on VDD, 5.72% on VSS against 3%, worst at the pending payload macros
lvs                                         pass (ASAP7 has no LVS deck: metal traced to the pins)
slack                                       setup met in ``func`` and ``shift`` at SS, TT and FF; hold misses
electrical                                  slew on 2,585 pins at SS; 74 ports without a buffer
gatesim, rtl, routing, macros, drc,         still running, not judged
clocks, sdc, constrained, exceptions
=========================================== ======================================================================

The hold misses, from sign-off's own timing::

    fail hold/func/SS: -0.004763 ns, out_ready to u_out/u_out_fifo/write_pointer[1]$_SDFFE_PN0P_/D; 5 of 20622 endpoints miss
    fail hold/func/TT: -0.021074 ns, out_ready to u_out/u_out_fifo/write_pointer[1]$_SDFFE_PN0P_/D; 84 of 20622 endpoints miss
    fail hold/func/FF: -0.030344 ns, u_key_cache/kc_key[5]$_DFFE_PP_/QN to u_miss/pending/replay_key[4]$_DFF_P_/SI; 596 of 20622 endpoints miss
    fail removal/shift/SS: -0.07029 ns, core_rst_n to u_core_port_reset/sync_stage1$_DFF_PN0_/RESETN; 8 of 8 endpoints miss

They come from the clock's arrival on the routed wires, later at the far registers than the M5 estimate that the
tree stage repaired against, and from the port inputs with a zero minimum delay. The slew misses sit on the scan
enable tree: the clock gate clones of the tree stage hang their SE pins on nets that the placement stage buffered
for the original gates, and no repair after that lifts the enable's case analysis. Both want a repair stage on the
routed database.

The project's own checks on the final database (``make own-checks FLOW_DIR=build/flow2``):

=================== ======== ==============================================================================
check               result   figure
=================== ======== ==============================================================================
insertion delay     fail     388.8 ps at SS, 283.7 ps at FF (extracted), latest at key write buffer registers
SLVT share          pass     16.3% of 59,221 cells
floorplan and scan  pass     57.9% placed utilization, 16 chains
scan shift          pass     16 chains shift a pattern through on the final netlist
four-state          pass     no control output unknown after reset, final netlist
netlist trace       --       still running at this landing; 19 of 19 on the netlist after the tree
=================== ======== ==============================================================================

The worst routed paths of each corner are in ``r2_paths.rst``.
