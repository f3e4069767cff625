c2: clock gate drive
====================

The first trial of the stage changes of commit 12c73cc (scan-enable repair after cloning, port buffers) built its
tree on a new placed database (build/dev, RTL b00d6d8), and the latest register pin reached 375.6 ps at SS with the
placement estimate, 222 ps of skew, and 5,786 hold buffers at the tree stage. Its worst hold path ran from a
register under a clock gate to an ungated one::

    15.1  129.2 ^ u_key_cache/_13463_/GCLK (ICGx1_ASAP7_75t_L)
    15.2  144.4 ^ clkbuf_0_u_key_cache/_07209_/Y (BUFx24_ASAP7_75t_SL)
    15.0  159.5 ^ clkbuf_1_1__f_u_key_cache/_07209_/Y (BUFx24_ASAP7_75t_SL)
    ...
    17.0   83.7 ^ delaybuf_31_core_clk/Y (BUFx24_ASAP7_75t_SL)
    ...
    61.6  237.5 ^ clkbuf_leaf_55_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)

(fast corner). The tree builder gives every gate's output a tree of its own, two BUFx24 levels even for 24
registers, behind an ICGx1 that takes 51 ps at SS to drive the first of them, and then delays the ungated
registers' tree by four BUFx24 and dummy loads (``clkload*``) to balance it against those subtrees.

Each variant was built on the same placed database, with the stage's script up to the port budgets and no timing
repair, and measured with the placement estimate (clock wires at M5). Latency is the range over the register and
memory clock pins of ``core_clk`` at SS; hold misses are endpoints with negative hold slack at either corner.

======= ====================================================== ================ ========= ============ ========== ===========
variant change                                                 latency (ps)     skew (ps) hold misses  worst hold worst setup
======= ====================================================== ================ ========= ============ ========== ===========
A       the stage as in commit 12c73cc                         153.4 to 375.6   222.2     2,503        -92.2      -13.0
B       A, no dummy loads                                      157.1 to 373.4   216.4     2,825        -90.5      -6.6
C       B, delay buffers derated to 0.5                        157.1 to 373.4   216.4     2,825        -90.5      -6.6
D       A, every gate an SLVT ICGx3                            150.1 to 346.0   195.9     2,246        -81.4      +10.8
E       gates cloned at 16 registers, SLVT ICGx4, no tree      139.2 to 325.6   186.4     1,857        -72.9      +20.1
        below a gate
======= ====================================================== ================ ========= ============ ========== ===========

The worst hold miss of every variant (-73 to -92 ps) is at a context memory's write data input, whose hold time
the repair covers with buffers. The stage now builds variant E: gates with more than 16 registers are cloned (508
clones), every gate becomes ICGx4_ASAP7_75t_SL, and the gates' output nets are left out of the tree
(``set_cts_config -skip_nets``), so each gate drives its registers directly. The latest pin is then a context
memory's clock (325.6 ps). What the routed tree gives is in the record of the run that follows.
