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
detailed route  12      running   15,802 violations after the first pass, 1,789 after the second
final           --      --        not reached
GDS             --      --        not reached
=============== ======= ========= ===============================================================

The placement stage now runs global placement with its timing and routability modes. On the same RTL a placement
without them gave -93.6 ps and -2.46 ns, and the run before that, on commit 367eb01, -156.6 ps. The timing-driven
mode resizes cells while it places, which also cut the clock tree stage's hold buffers from 6,792 (commit 367eb01)
to 3,340.

Hold at the global route stage is not repaired. There the clock reaches the far registers later than the M5 wire
estimate used at the tree stage, and 1,694 endpoints missed hold by up to 45.6 ps on the global routes. Hold
repair on the global routes ran 18 minutes without finishing its first pass and was taken out of the stage. A
repair on the routed database, with incremental routing, is still to be written.

Detailed routing had not finished when this record was written, so the routed database, the extracted timing,
the GDS and the whole sign-off run are not part of this run yet. The GDS merge was tried on an unrouted copy of
the tree stage's database (42.7 MB in 10 s).
