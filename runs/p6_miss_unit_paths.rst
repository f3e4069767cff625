p6: miss unit pipelined, reservations decoded
=============================================

Commit 5e3cea1 added to p5 the decoded reservation checks in the request input (each free count becomes an
"at least k" vector, so a check selects one bit instead of comparing a minimum) and further stages in the miss unit:
the walker hold and context responses are registered, walk-cache requests and fills get a stage each, and the AXI4
read address is formed in three stages. The reference model was brought to the new miss timing, and the port traces
of all 18 trace stimuli match at ``PENDING_DEPTH`` 24, 32 and 40. The testbench passes, and the mutant check catches
27 of 30 over all modules and 19 of 20 in control logic.

Synthesis counted 50,634 cells with 114 clock gates. The floorplan gives a core of 238.896 x 149.310 um at 52.0%,
a die of 241.056 x 151.470 um, and placement fills 55.0% of the core. The floorplan check passed (16 chains of 600
to 737 flops), and the SLVT share is 19.5% (10,305 of 52,943 cells). Placed timing at the slow corner::

    worst slack max -211.2
    tns max -5448.0
    Design area 19546 um^2 55% utilization.

=========== ========== ========================================================================
worst (ps)  endpoints  start -> end
=========== ========== ========================================================================
-211.2      8          ``u_key_cache/kwb_count`` -> ``u_key_cache/kr_kwb_match``
-183.1      4          ``u_key_cache/kr_request_valid`` -> key-cache macro ``ce_in``
-109.4      1          ``u_out/u_out_fifo/count`` -> key cache
-68.0       5          ``axi_master/read_response_error`` -> ``pending/replay_ready_count``
-64.2       5          ``pending/place_same_previous`` -> walker ``notice_seen``
=========== ========== ========================================================================

============ ========== ========== ========== ===========
run          WNS (ps)   TNS (ns)   cells      SLVT share
============ ========== ========== ========== ===========
p5           -169.3     -9.9       51,327     19.2%
p6           -211.2     -5.4       50,634     19.5%
============ ========== ========== ========== ===========

TNS halved and the miss unit's worst path went from -148.7 to -68.0 ps, but the worst slack moved back by 42 ps,
on the key write buffer's count and the ``kr`` request valid reaching the buffer match and the macro enables. The
cause of that 42 ps was not analysed. These two groups, 12 endpoints, are all that is worse than -110 ps. They need the buffer match and the macro enables prepared a cycle earlier from registers, as was done
for the reservations. The target of about -50 ps after placement is not met yet.
