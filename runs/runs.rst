Runs
====

Every run is the project's own flow on this machine, timed at the slow corner (SS, 0.63 V, 100 C) with the ``func``
constraints, 5% derates, 10% on the macros and 30 ps setup uncertainty. Runs p1 to p6 stop at detailed placement,
with no ``repair_timing`` before the clock tree, and parasitics estimated from placement. From r1 on, the clock tree
stage repairs setup and hold at the slow and fast corners, hold is checked with 10 ps uncertainty, and the figures of
each stage use its own parasitics (placement estimate, global routes, then extraction). Figures that rest on the
macros' typical-only views are estimates.

===== ============== ========================= ============ ============ ======== ============== ===== ====================
run   RTL            stage reached             WNS (ps)     TNS (ns)     hold     overflow       DRC   area
===== ============== ========================= ============ ============ ======== ============== ===== ====================
p1    40fa8e4 (32)   detailed placement        -713.8       -394.0       not run  no route yet   --    20,164 um2, 54%
p2    40fa8e4+ (32)  detailed placement        -604.8       -190.9       not run  no route yet   --    55.1%
p3    ba54bfb+ (32)  detailed placement        -538.3       -164.3       not run  no route yet   --    19,858 um2, 55%
p4    1d3bd22 (24)   detailed placement        -306.1       -49.8        not run  no route yet   --    19,508 um2, 55%
p5    8138f45 (24)   detailed placement        -169.3       -9.9         not run  no route yet   --    19,578 um2, 55%
p6    5e3cea1 (24)   detailed placement        -211.2       -5.4         not run  no route yet   --    19,546 um2, 55%
r1    5e3cea1 (24)   global route, stopped     +9.2 (tree)  0.0 (tree)   +4.0     7,679 (probe)  --    20,864 um2, 58%
r2    b00d6d8 (24)   GDS                       +10.8        0.0          -39.2    0              2     20,658 um2, 58%
t3    b00d6d8 (24)   global route; router      +10.7 (grt)  0.0 (grt)    -32.9    0              --    21,137 um2, 59%
                     killed for memory
r3    b00d6d8 (24)   GDS, repair stage run     +4.7         0.0          +3.7     0              0     20,735 um2, 58%
                     again
r3a   b00d6d8 (24)   GDS, whole sign-off run   -16.1        -0.018       -18.4    0              0     20,693 um2, 58%
r3b   b00d6d8 (24)   make signoff on r3        +4.7         0.0          +3.7     0              0     20,735 um2, 58%
r4    b00d6d8 (24)   detailed route, stopped   +10.8 (grt)  0.0 (grt)    -6.7     0              --    20,824 um2, 59%
r5    b00d6d8 (24)   GDS, make signoff         +8.0         0.0          +4.1     0              7     20,830 um2, 59%
r5e   b00d6d8 (24)   r5, final stage again     +8.0         0.0          +4.1     0              0     20,830 um2, 59%
r6    9dc3fa1 (24)   GDS, make signoff         +3.0         0.0          +5.3     0              0     20,804 um2, 58%
r7    9dc3fa1 (24)   GDS, make signoff-base    +3.0         0.0          +5.3     0              0     20,804 um2, 58%
r8    9dc3fa1 (24)   repair stage, lost        --           --           --       0              --    --
r9    9dc3fa1 (24)   GDS, base views           +3.0 (final) 0.0          +5.3     0              --    20,804 um2, 58%
r9e   9dc3fa1+ECO    ECO, make eco-signoff     +14.9        0.0          +4.8     0              0     20,643 um2, 58%
r10   9dc3fa1 (24)   release, make signoff     +3.0         0.0          +5.3     0              0     20,634 um2, 58%
r10e  9dc3fa1+ECO    release, ECO revision     +14.9        0.0          +4.8     0              0     20,643 um2, 58%
r11a  44ae7ad (24)   GDS, both sign-offs       --           --           --       0              0     equiv, gatesim failed
r11   44ae7ad (24)   GDS, both sign-offs       -2.1         -0.005       +3.7     0              0     20,037 um2, 57%
r12   44ae7ad (24)   r11 route, base sign-off  +5.0         0.0          +10.9    0              0     20,036 um2, 57%
r13   44ae7ad (24)   release, base sign-off    +5.0         0.0          +10.9    0              0     20,036 um2, 57%
r13e  44ae7ad+ECO    release, ECO revision     +5.1         0.0          +10.1    0              0     20,042 um2, 57%
r14   44ae7ad+ECO    touched-nets ECO, FAIL    +0.3         0.0          +10.9    0              2     20,040 um2, 57%
r14b  44ae7ad+ECO    touched-nets ECO, FAIL    +1.5         0.0          +10.9    0              73    20,040 um2, 57%
r15   eddd35d (24)   GDS, base sign-off        +5.0         0.0          +10.4    0              0     20,190 um2, 57%
r15e  eddd35d+ECO    touched-nets ECO, FAIL    +0.2         0.0          +10.4    0              95    20,196 um2, 57%
===== ============== ========================= ============ ============ ======== ============== ===== ====================

The RTL column gives the commit and, in parentheses, ``PENDING_DEPTH``. A ``+`` marks a working tree ahead of that
commit, whose files were committed in the next commits. Records of the runs that decided something:
``p1_first_placement.rst``, ``p4_pending_depth.rst``, ``p5_key_cache_paths.rst``, ``p6_miss_unit_paths.rst``,
``c1_clock_tree.rst`` (the clock tree variants, on the database of p6), ``r1_first_global_route.rst``,
``r2_first_routed.rst`` (with ``r2_paths.rst``), ``c2_gate_drive.rst`` (clock gate drive, on the placed database of
t3), and ``r3_clean_run.rst`` (runs t3, r3 and r3a, the power grid study, the repair stage and the whole sign-off
run, with ``r3_paths.rst``). Run t3 is the trial of the flow of commit 12c73cc in ``build/dev``; r3 is ``make
signoff`` in a clean checkout, from commit 12c73cc (synthesis, floorplan) and d4eb297 (the rest); r3a is r3's routed
database before the repair stage, taken through the final stage by hand and judged by one whole ``signoff run``.
Their WNS, TNS (ns) and hold are the flow's extracted figures at SS and FF. Run r3b is ``make signoff`` at commit
c811a48 in that checkout: every stage of r3 was up to date by its content stamp, so it ran the own checks and the
whole sign-off run with ``--record`` on r3's repaired final database; its WNS and hold are the sign-off's worst
setup and hold slack over every mode and corner (``r3b_signoff.rst``). Runs r4 and r5 are ``make`` in build folders of
their own (``r5_run.rst``); r4 was stopped in detailed routing, and r5 took over its synthesis and floorplan. r5e is
r5's repaired database through the final stage of commit 16f3b19. For r5, r5e and r6 the figures are the sign-off's;
DRC counts the cuts of its marker group. Run r6 (``r6_run.rst``, paths in ``r6_paths.rst``) is ``make`` from an empty
build folder in a clean worktree, stage by stage as its fixes landed (synthesis to detailed route of commit 9dc3fa1,
the repair stage of f7c65ca, final stage and ``make signoff`` of d55eaef), with the RTL of 9dc3fa1 (walker
``level`` reset and the walk cache's compare tag). Run r7 (``r7_run.rst``) is ``make gds`` from an empty build folder at commit e31eddf,
which pins the thread counts, and ``make signoff-base`` at e87fa9a; every database equals r6's byte for byte. Run r8 was ``make gds`` from an empty build folder at commit d27c06d on a new machine; the machine was
replaced while its repair stage ran, and nothing of it was kept. Run r9 (``r9_run.rst``) is ``make gds`` from an
empty build folder at commit c744d4a on the machine after that: its base views equal r6's byte for byte, and its
figures are its final stage's own; its base sign-off was stopped, so its DRC column is empty. r9 also holds the ECO
revision's passes on that base, with their sign-off runs; row r9e is the ECO revision's fifth pass (commit 337b2cc,
with the repair after its route), whose figures are its sign-off's (RTL: the frozen RTL with the revision's patch,
area: cells and macros as the sign-off counts them). Run r10 (``r10_run.rst``) is the release run: ``make signoff``
and ``make release`` from an empty build folder in a clean clone of commit 337b2cc; its rows (r10 the base, r10e the
ECO revision) are its sign-off's figures, and equal r7's and r9e's.

Run r11 (``r11_run.rst``, with ``c3_hold_and_clock_power.rst`` and the census tables in ``census/``) is the area and
power recovery at commits 5ca1da6 to b48200c in the project's build folder; r11a is its first pass, whose scan
reorder fault (F11) the sign-off found. Its WNS, TNS and hold are the sign-off's.

Run r12 (``r12_run.rst``) is commit 677689e's flow from r11's routed database: the stages after routing read the
constraints after the extracted wires (F12), and the recovery stage steps hold paths under 10 ps one Vt step slower
(F13). Its figures are the base revision's sign-off.

Run r13 (``r13_run.rst``) is the release run of release 1.1: the flow of commit 34d1aa2 from an empty build folder,
its stages started as separate make targets over two sessions, and ``make release`` at commit bb2d670. Its base
revision (row r13) reproduced r12's figures; both revisions passed their sign-off and their release bars. Row r13e
is the ECO revision, whose figures are its sign-off's.

Run r14 (``r14_run.rst``) is the ECO revision on r13's base with the route of the touched nets only: row r14 is its
first pass (commit 1320e52), row r14b its second (commit 9d37be0). Their figures are the revision's sign-off's; DRC
counts the router rule's violations and, for r14b, the deck's 11 markers in its sampled windows as well. Both
failed their sign-off on corner spacing beside the rerouted nets.

Run r15 (``r15_run.rst``) lays out both revisions on the mended RTL of commit eddd35d, from an empty build folder,
with the hold round of commit 326abde after the repair stage; its sign-offs ran at commit 7afe853. Its figures are
the sign-offs': the base passed, and the ECO revision failed on 80 corner spacing violations of the router rule and
15 deck markers beside its rerouted nets (DRC counts both), the cause found on r14.
