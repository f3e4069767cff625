r1: first global route
======================

Run r1 took the RTL of commit 5e3cea1 through the new clock tree stage and into global routing, with the flow
of commit 6332882. Placement gave -242.6 ps of setup slack at SS. The clock tree stage repaired that to +9.2 ps of
setup and +4.0 ps of hold slack, with placement parasitics, by 27 buffers, 299 resized cells and 6,334 hold
buffers, at 58% utilization.

Global routing did not converge. The first attempt met a net of 10,149 pins, the scan enable, which the
placement stage's electrical repair had left unbuffered because the port is under case analysis, so its net is a
constant with no slew or load to repair. The placement stage now lifts the case analysis for that repair, and the
largest net has 161 pins. The second attempt was still removing overflow after 20 extra iterations at about a
minute each, and a probe with 20 extra iterations and the overflow allowed gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              452107        217353           48.08%             7 /  0 / 464
    M4              657341        247802           37.70%             6 /  1 / 2116
    M6              593332        195343           32.92%             8 /  1 / 4768
    Total          3942159       1317054           33.41%            25 / 11 / 7679

The overflow lay almost entirely between x = 80 and 120 um, from the south edge up to y = 100 um, and most of it
in routing cells with a capacity of 6 tracks. That column is the two IOTLB memories that stand back to back in
the middle of the south row. The memories block M1 to M4, so only M6 crosses them horizontally, and with the
stock 25% reduction M6 offered 6 tracks per routing cell where the nets between the IOTLB channels, the key
cache and the pending payload needed 7 or 8. Total usage was only 33%.

No pin sits under that M6, so the stage now takes 5% off M6 and 15% off M4 and M7 instead of 25%. The same probe
then gave no overflow on any layer after 20 extra iterations (6 minutes 41 seconds)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              733022        220434           30.07%             0 /  0 /  0
    M6              766648        211645           27.61%             0 /  0 /  0
    Total          4285078       1087650           25.38%             0 /  0 /  0

The global placement also ran without its routability and timing modes, which this OpenROAD leaves off unless
asked. The placement stage now asks for both, at a target density of 0.55. On the RTL of commit b00d6d8 that
turned the placed setup slack at SS from -93.6 ps to +51.6 ps before any timing repair (run r2). The clock tree
stage then needed 3,340 hold buffers, where the RTL of commit 367eb01 placed at a density of 0.60 had needed
6,792.

Run r1 stopped at global routing, and its database is not carried on.
