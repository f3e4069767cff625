Run c3: hold buffers and clock power at the clock tree stage
============================================================

What ran
--------

``scripts/census.tcl`` on release 1.0's databases (run r10), then the clock tree stage of this record's variants on
r10's placed database (``/var/cache``-side copies of r10's ``4_place.odb``, RTL of release 1.0), each run by hand
as ``FLOW_DIR=... openroad -threads 3`` or ``-threads 4`` with a copy of ``flow/cts.tcl``, and the census of each
clock tree database on its placement estimate. The last column is the committed stage on the placement of run r11
(RTL without the unread flops). The per-pin hold figures come from ``scripts/hold_slack_pins.tcl`` on r10's
``5_cts.odb`` (placement estimate) and ``6_final.odb`` with ``6_final.spef``.

Causes
------

The census of r10's final database put 7,396 of its 63,159 cells in hold buffers: 3,158 feed scan inputs only, 2,145
end on memory inputs, 1,147 on flop data inside one clock leaf, 1 on flop data across leaves, and 936 on several
kinds. Across leaves, counted by the worst hold path into each endpoint, is not where the buffers go, so no pair of
leaves needed moving. The clock network took 12.14 mW of the standard cells' 19.51 mW at the workload, 7.5 mW of it
as the internal power of 449 ``BUFx24`` and 342 ``BUFx16f``.

1. The tree stage passed the gated clock nets to ``set_cts_config -skip_nets`` with their escapes, and the log of r10
   shows 100 of them not found::

       [WARNING STA-0361] net 'u_miss/walkers/g_walker\\[1\\].walker_unit/_1012__clone_1' not found.
       [INFO CTS-0010]  Clock net "u_miss/walkers/g_walker\[7\].walker_unit/_1012__clone_6" has 8 sinks.

   Each of the walkers' gated nets got a tree of its own with a ``BUFx24`` root, and those flops were clocked
   apart from the rest.
2. Each memory hung one leaf buffer below its neighbours' branch, with the buffer beside the memory, so 13 of the 17
   memories were clocked 12 to 45 ps after the registers on their paths at SS (``make memory-clocks`` on r10's final
   database), while a memory input needs 55 ps of hold.
3. The blanket 15 ps hold margin on estimated wires. A scan input's extracted hold slack differed from the
   estimate by -5.2 ps at the 1st percentile, -1.6 ps at the 5th and -0.2 ps at the median (9,655 pins), a
   functional data pin's by -12.0 ps at the 5th percentile (9,247 pins). On r10's final database only 32 register
   and memory inputs had less than 10 ps.
4. Every hold buffer was a ``BUFx2``, because the platform's don't-use list bars the ``HB`` delay cells.

Variants
--------

A is r10's stage with only the gated net names fixed, B adds the memory clock two branch levels up, C adds the
split margins (15 ps functional, 12 ps scan inputs) with the RVT ``HB1xp67`` to ``HB4xp67`` freed for hold, D makes
the clock gates LVT, and E uses ``BUFx12f`` leaf buffers. Clock power is the census's run with only the clocks
toggling, at TT.

================================== ======== ======== ======== ======== ======== ======== ==========
figure (clock tree stage)          r10      A        B        C        C+D      C+D+E    r11
================================== ======== ======== ======== ======== ======== ======== ==========
hold buffers                       7,376    6,097    5,659    1,551    1,672    1,611    1,518
  scan inputs only                 3,157    3,049    3,076    466      489      475      442
  memory inputs                    2,147    1,133    761      441      559      549      511
  flop data inside one leaf        1,136    1,081    1,166    643      622      585      563
  several kinds                    935      834      656      1        2        2        2
clock buffers (trunk, leaf)        197, 592 53, 313  53, 313  53, 313  54, 313  54, 313  54, 317
cells without taps                 63,004   61,257   60,822   56,714   56,837   56,776   56,637
area without taps (um2)            8,977.3  8,696.9  8,665.2  8,411.0  8,423.8  8,399.3  8,376.3
leakage at SS, cells (uW)          1,160.4  977.0    976.3    971.4    825.2    805.9    816.8
clock power, clocks only (mW)      19.1     11.9     11.9     11.9     11.7     10.8     10.9
setup / hold after repair (ps)     +2.5 /   +18.4 /  +11.4 /  +11.3 /  +5.1 /   +5.4 /   +12.5 /
                                   +11.5    +13.7    +14.5    +12.0    +12.0    +12.0    +12.0
================================== ======== ======== ======== ======== ======== ======== ==========

Clock power is the sum of trunk, leaf, gate and dummy load power with their wires; the flops' clock pins add
10.2 mW in every column and are not in it. In C every hold cell is an ``HB4xp67_ASAP7_75t_R``, and the stage's first
pass reported ``RSZ-0064 Unable to repair all hold checks within margin`` with 11.7 ps left, which the repair stage
takes up. The LVT gates (D) cost 21 ps of latest arrival at this stage's estimate (292 to 313 ps) and 6 ps of setup,
and cut the gates' leakage at SS from 174.1 to 27.3 uW. The r11 column is C+D+E on r11's own placement.

What was not done
-----------------

The memory tap is the same for every memory, two branch levels above its neighbours' leaf, not an amount chosen for
each memory: at the r11 tree stage the pending queue's banks 0 and 1, the walk cache's four macros and TLB ways 2 and 3
are still clocked 9 to 26 ps after the registers on their paths at FF, with 42 to 89 hold cells in their inputs'
fan-in. The variants were judged at
the clock tree stage only; the routed figures are in ``r11_run.rst``.
