c1: clock tree structure
=========================

The first tree was built on the placed database of run p6 (commit 5e3cea1) with stock clustering, LVT buffers
and the memory clock pins taken off. Its insertion delay at the slow corner reached 477 ps against the limit of
350 ps, with 321 ps of skew, and timing repair then found 9,678 endpoints with hold misses::

    Clock core_clk
     155.84  477.30 latency
             321.46 skew
    [INFO RSZ-0046] Found 9678 endpoints with hold violations.

Two causes were read from the paths. First, 111 clock gates, one per enable, clock about 7,500 of the 10,000 core
registers, some of them 100 to 200 registers spread over the block. The tree builder balances the gates' subtrees
against the ungated register tree by chains of delay buffers (four BUFx24 in a row, 90 ps), so that the deepest
gated subtree sets the latency of every register. Second, the tree builder routes its branches round the 17
memories, which stand along the south and north edges, and the detours reached the IOTLB's replacement registers
through six levels and a leaf with a 90 ps input slew.

Each variant below was built on the same placed database with SLVT buffers, measured with placement parasitics
and the clock wire estimate of M5, before any repair. Latency is the range over all register and memory clock
pins of ``core_clk``.

======= ================================================================ ================ ================
variant change                                                           slow (ps)        fast (ps)
======= ================================================================ ================ ================
a       SLVT buffers, level balancing                                    240.7 to 413.4   155.3 to 290.0
b       a, memory-style clustering of the gates at 8 and 40 um            253.3 to 434.8   165.6 to 304.3
d       a, BUFx16f and BUFx12f only                                      225.7 to 424.4   150.5 to 323.9
f       d, no insertion delay for the gates' subtrees                    170.9 to 417.8   114.7 to 299.1
g       a, gates cloned to at most 24 registers each                     257.5 to 399.7   167.7 to 283.1
j       g, BUFx16f and BUFx12f, clusters of 30 registers within 50 um    235.6 to 390.4   158.8 to 283.7
l       g, branches allowed over the memories                            253.4 to 354.1   162.7 to 227.4
m       j, branches allowed over the memories                            231.5 to 329.2   154.7 to 236.2
o       a, branches allowed over the memories, no cloning                227.7 to 376.2   149.9 to 249.1
======= ================================================================ ================ ================

Cloning the gates and letting the branches run over the memories each took about 45 ps off the worst latency,
and together 85 ps. The stage now clones every gate with more than 24 registers (114 gates became 403) by
bisecting its registers' locations, and builds variant m.

The memories were first hung directly on the nearest ungated register leaf net. The two context memories stand
65 um from any ungated register, and the stretched leaf put their clock at 428 ps. Each memory now gets a leaf
buffer of its own beside its clock pin, driven from the net above that register leaf, which brought the worst
memory clock to 354 ps at the slow corner (rise, placement parasitics).

Not yet done: the routed insertion delay at both corners is measured by ``scripts/insertion_delay.tcl`` on the
final database, in the record of the first routed run.
