p5: key-cache fill match, replay reservations and reset fanout
==============================================================

Run p4 left the key cache's fill match, the replay reservations and the synchronized core reset as the worst paths
in the pipeline unit, and the walkers' fill and walk-cache requests and the read response into the wake logic in the
miss unit. Commit 8138f45 changed them without moving any port by a cycle (the testbench passes with the same
figures, and the port traces of the 18 trace stimuli are identical before and after the pipeline unit's changes):

* the key write buffer's frames are compared with each candidate at ``kr`` (request, notice, fill) in parallel, and
  the late grant only selects among the results;
* the reservation sums are prepared from registers, and the grants only select among them;
* the pipeline keeps its own registered copy of the replay valid;
* the handshake outputs are gated by two more reset synchronizers of their own, so the gating reset drives about
  ten loads instead of every control flop;
* the miss unit registers its park before the join compare, and pipelines the AXI4 read arbitration and the read
  response.

Synthesis counted 51,327 cells. Placed timing at the slow corner::

    worst slack max -169.3
    tns max -9906.9
    Design area 19578 um^2 55% utilization.

=========== ========== ========================================================================
worst (ps)  endpoints  start -> end
=========== ========== ========================================================================
-169.3      4          ``u_miss/key_wb/wb_free_count`` -> key-cache macro ``ce_in``
-165.1      4          ``u_key_cache/kwb_count`` -> ``u_key_cache/kr_kwb_match``
-148.7      17         ``pending/entry_state`` -> walker ``state``
-121.6      6          ``u_ctx/ctx_resp_walker`` -> ``pending/wake``
-100.1      16         key cache -> ``u_key_cache/kwb_way``
-31.1       8          ``u_command/clear_left`` -> IOTLB address
=========== ========== ========================================================================

============ ========== ========== ========== ===========
run          WNS (ps)   TNS (ns)   cells      SLVT share
============ ========== ========== ========== ===========
p4           -306.1     -49.8      51,017     20.5%
p5           -169.3     -9.9       51,327     19.2%
============ ========== ========== ========== ===========

What is left is the write-back room (a count of the miss unit's queue) reaching the key-cache macro enables through
the ``kr`` arbiter, the key write buffer's own count, and the wake logic's inputs from the context and the walkers.
The first needs a registered room flag from the write-back queue, which is a change of the signals between the two
units. No ``repair_timing`` runs at placement yet. The floorplan check and the SLVT check passed on this run.
