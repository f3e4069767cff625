Run r12: setup into the clock gate enables and hold at FF, from run r11's routed database
=========================================================================================

What ran
--------

r12 is the flow of commit 677689e (fixes F12 and F13 of the design review) in this checkout's build folder. It
starts from run r11's routed database (5_2_route.odb of commit b48200c's flow, which F12 and F13 do not change) and
runs the repair stage, the recovery stage, the final stage, the GDS and the base revision's views at the Makefile's
pinned thread counts, then the base revision's sign-off. It is not the release run: that starts from an empty build
folder.

Stage times (seconds, threads): repair stage 1,359 (14), recovery 480 (8), final 93 (14), GDS 10, views about 60
(8), own checks 394, sign-off 1,051 (-j 6, beside the ECO revision's route at 8 threads).

Causes
------

F12. The port delays count from the register nearest the mean clock arrival, which the constraints pick as they are
read. Every stage after routing read the constraints before the extracted wires, so it picked on unloaded clock
wires. Timing r11's final database in one session with the parasitics read after the constraints, and in
another with them read before, with the flow's extraction and with sign-off's (the via resistances that sign-off
sets made no difference to any slack), gave:

======================================= ============== ==============
order of reading, r11's final database  setup at SS    path kcn_valid to u_kcn/_249_/ENA
======================================= ============== ==============
constraints, then parasitics (r11 flow) +5.0 ps        +6.0 ps
parasitics, then constraints            -3.4 ps        (worst path)
sign-off (one corner loaded)            -2.1 ps        -2.1 ps
======================================= ============== ==============

The register that r11's flow picked arrived at 248.5 ps at SS, the one that sign-off picked at 257.6 ps. With the
parasitics first, the flow picks with both its corners loaded, and reads 1.3 ps less than sign-off.

F13. The repair stage read +10.1 ps of hold at FF after its repair and +3.7 ps after routing the changed nets again
(u_miss/walkers/context_data[11], QN straight to u_ctx/ctx_resp_data[68]/SI). The recovery stage now steps the
cells of each hold path under 10 ps one Vt step slower first.

Results
-------

The repair stage, on the register that sign-off picks, found core_clk setup at SS at +4.1 ps before its repair
and left +12.9 ps after routing; hold at FF was +3.7 ps after routing, as on r11. The
recovery stage then stepped three flops from LVT to RVT (context_data[11]: 3.71 to 13.22 ps; u_key_cache victim
bit to u_out_fifo storage: 8.18 to 17.91 ps; command_rx word[159] to inval_page[34]: 9.72 to 18.57 ps), and
recovered the rest as on r11: 7,764 SLVT cells to RVT, 1,325 SLVT to LVT, 4,473 other cells and 9,266 flops LVT to
RVT. Standard-cell leakage by the flow's power report: 0.975 to 0.267 mW at SS, 0.135 to 0.031 mW at TT.

Base sign-off (first pass, with the pending rows of r11):

    FAIL  slack        45 of 46 items passed
            fail pending/setup/func/SS: nothing fails under the pending row lahore_iommu:slack:setup/func/SS: remove the row

Every other check passed. Both rows (the setup miss and the hold at FF, which was +10.9 ps) were removed from
signoff/pending and the sign-off run again (make signoff-base THREADS=6, 1,069 s, own checks 325 s):

    SIGNOFF PASS lahore_iommu: 29 passed; not applicable: frozen, antenna, levels, faults, record

with goals 8 of 8, slack 45 of 45, clocks 16 of 16, and every own check passing (insertion-delay, final-vt-share,
final-floorplan, scan-shift, four-state, netlist-trace). The table's figures are this second sign-off's, which
equal the first's.

========================================== ==================== ==================== ==================== ==========================
figure                                     release 1.0 (r10)    r11 base             r12 base             target
========================================== ==================== ==================== ==================== ==========================
setup at SS / TT / FF                      +3.0 ps              -2.1 / +134.6 /      +5.0 / +135.9 /      >= 0 at SS
                                                                +191.6 ps            +192.7 ps
hold at SS / TT / FF, func                 +22.9 / +12.3 /      +14.7 / +12.1 /      +35.8 / +20.6 /      >= +5.3 ps at FF,
                                           +5.3 ps              +3.7 ps              +10.9 ps             aim +10
hold at FF, shift                          +5.3 ps              +3.7 ps              +10.8 ps             >= +5.3 ps
standard cells (sign-off placed_cells)     63,159               56,822               56,815               <= 60,000
cell_area_um2                              8,995.6              8,398.4              8,397.7              <= 8,725
power_mw (workload, TT)                    120.63               115.30               115.29               <= 118.7
standard cells' power (less memories)      19.51 mW             14.17 mW             14.16 mW             <= 17.5 mW
clock group power                          12.14 mW             7.37 mW              7.37 mW              reported
SLVT share (flow, after recovery)          15.4% (census)       1.0% (census)        1.1%                 <= 25%
clock slew at TT, worst pin                --                   50.7 ps              50.1 ps              <= 60 ps
static IR drop                             1.93%                1.91%                1.91%                <= 3%
DRC                                        0                    0                    0                    0
========================================== ==================== ==================== ==================== ==========================

Figures are sign-off's unless marked. The census (scripts/census.tcl) was not run on r12's final database; r11's
census tables in runs/census/ stand for the placement and clock tree, which r12 shares.

What was not done
-----------------

The release run from an empty build folder and make release; the census on r12; the memory clock report on the
final database; the integration notes' figures. The ECO revision on r12's base was started beside the sign-off at 8
threads (its route of the whole block took 2,017 s) and was stopped at its repair stage when the session's time ran
out; it has no result.
