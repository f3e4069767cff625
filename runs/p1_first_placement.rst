p1: first placement of the full design
======================================

The first synthesis of the complete RTL (``PENDING_DEPTH`` 32) gave 54,933 cells and 17 macros, 18,787 um2 with
the macros. The floorplan, power grid, scan swap, global placement, scan stitching into 16 chains, spare cells and
detailed placement all ran. The flow through placement took about 10 minutes (synthesis 252 s, floorplan 14 s,
power grid 97 s, placement 247 s).

Placed timing at the slow corner::

    worst slack max -713.8
    tns max -394022.0
    Design area 20164 um^2 54% utilization.

Grouped by start and end register, the failing paths were almost all one structure:

=========== ========== ===============================================================================
worst (ps)  endpoints  start -> end
=========== ========== ===============================================================================
-713.8      8          ``u_key_cache/kc_request`` -> walker ``notice_seen``
-713.5      48         ``u_key_cache/kc_request`` -> walker ``load_entry``
-631.3      58         ``u_key_cache/kc_request`` -> ``pending/entry_state``
-422.3      11         walker ``state`` -> ``axi_master/stage_index``
-396.7      30         ``pending/entry_leader`` -> ``pending/entry_walker``
-313.3      512        ``pending/replay_valid`` -> ``u_key_cache/victim``
=========== ========== ===============================================================================

Diagnosis: a parking request went from the ``kc`` registers straight into the join compare against eight walkers
and every waiting entry, and from there into walker and entry state, in one cycle. The AXI4 read arbitration chose
a walker and muxed its address in the same cycle, and a replay's key-cache update reached the per-set round-robin
pointers in the cycle it arrived.

Fix: the miss unit registers the park before the compares, the AXI4 master arbitrates into a staging register
before the address mux, and the key cache decodes the replay's update one cycle earlier. The walkers and the
pending queue keep their cycle behaviour at the ports, which the testbench and the trace compare hold. See
``p4_pending_depth.rst`` for the result.
