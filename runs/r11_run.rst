Run r11: area and power recovery, first build
=============================================

What ran
--------

r11 is the flow of commits 5ca1da6 to b48200c in this checkout's build folder, at the Makefile's pinned thread
counts, after the RTL without the 70 unread flops (commit 44ae7ad). A first pass (r11a) went to the final database
of both revisions; its sign-off found F11 (the scan reorder moved a buffer that also fed a walk cache gate: equiv
failed 41 registers and gatesim the walkers run), and the ECO's repaired block read -10.7 ps at SS. Both were
fixed (commit b48200c), and the base was built again from the clock tree stage, then the ECO revision on it. The
census tables are in runs/census/ (scripts/census.tcl; release 1.0 is run r10). The base's own checks
passed except the floorplan check, which did not follow the hold delay cells on the path to scan_out and
passed once scripts/check_floorplan.tcl followed them (run by hand on r11's final database).

Stage times of the second pass (seconds): clock tree 110, global route 218, detailed route 1,097, repair stage
about 1,390, recovery 881, base sign-off about 1,180; ECO stage, block route, repair, setup closure and final about
3,300.

Results
-------

========================================== ==================== ==================== ========================
figure                                     release 1.0 (r10)    r11 base             target
========================================== ==================== ==================== ========================
sign-off                                   PASS                 FAIL (slack)         PASS
setup at SS                                +3.0 ps              -2.1 ps (6 ends)     >= 0
hold at FF, both modes                     +5.3 ps              +3.7 ps              >= +5.3 ps
standard cells (sign-off, without taps)    63,159               56,822               <= 60,000
cell_area_um2                              8,995.6              8,398.4              <= 8,725
power_mw (workload, TT)                    120.63               115.30               <= 118.7
standard cells' power at the workload      19.51 mW             14.17 mW             <= 17.5 mW
clock group power                          12.14 mW             7.37 mW              reported
leakage at SS, standard cells (census)     1,162.2 uW           240.6 uW             >= 25% below
hold buffers (census)                      7,396                1,553                <= 3,700
SLVT share (census)                        15.4%                1.0%                 <= 25%
insertion delay, latest core_clk pin       333.0 ps             282.9 ps (r11a)      <= 350 ps
static IR drop                             1.93%                1.91%                <= 3%
========================================== ==================== ==================== ========================

The sign-off's miss::

    fail setup/func/SS: -0.002077 ns (at least 0), kcn_valid to u_kcn/_249_/ENA; 6 of 21024 endpoints miss

is an input port to an LVT clock gate's enable: the gates became LVT, and the recovery stage left 5 ps on those
paths, which the final extraction took. The worst hold at FF is a scan path across two leaves
(u_miss/walkers/context_data[11] to u_ctx/ctx_resp_data[68], 31 ps of skew), which the repair stage took to
10 ps on its estimate before routing again. Both stand in signoff/pending.

The ECO revision on r11's base (113 cells, 7 spares, 24 repair cells, 114 cells on faster twins in the setup
closure) gave SIGNOFF FAIL lahore_iommu_eco: setup -1.7 ps at SS on 5 endpoints (out_ready to a clock
gate copy's enable) and a clock slew of 60.6 ps at TT on 3 pins (limit 60); its own checks passed.

Clock power and register banks
------------------------------

With only the clocks running (census, TT), the clock network went from 19.1 to 10.8 mW: trunk and branches 3.56 to
1.05, leaf buffers 9.87 to 4.45, gates 3.15 to 2.96, wire 2.46 to 2.27 mW; the flops' clock pins take 9.8 mW
besides. The largest ungated banks on release 1.0 were the IOTLB and key cache victim bits (512 flops each,
0.0001 toggles a cycle), the walkers' page (413) and cache_frame (272), loaded in every idle cycle by design,
and the pending queue's age_first (276). Each victim and age bit has an enable of its own, so a gate would clock
one or two flops; none was changed.

What was not done
-----------------

The release run from an empty build folder, make release, the integration notes' figures, the memory clock
report on r11's final database, and the ECO revision's sign-off pass. The integration notes still give release
1.0's figures.
