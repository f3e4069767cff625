LAHORE-IOMMU integration notes
==============================

LAHORE-IOMMU is a flat hard block, ``lahore_iommu``, that translates and key-checks the inbound DMA of one PCIe Gen5
x16 port. The I/O hub die carries eight instances, one for each port. Each sits between its port's transaction layer
on the west and the host interface on the east, with its register bus on the north edge. Its ports, formats and
registers are specified in the interface document (LAHORE-IOMMU interface), and its structure in the specification
(LAHORE-IOMMU specification). These notes give what the die needs to place, connect, clock, time, power and test the
block.

Run r13 is the signed-off build of both revisions (sign-off verdict PASS for each), made from an empty build
folder with the flow of release 1.1. Every measured figure below names its run. Budgets and limits are the specification's and
belong to no run.

Revisions and hand-off views
----------------------------

The block has two revisions:

* the base revision, as signed off in run r13;
* the ECO revision ``key_wb_skip``, which adds ``CONTROL`` bit 2 (see `ECO revision key_wb_skip`_).

Both have the same ports, pins, pin order, outline and clock tree, so one floorplan, one set of pin connections and
one clock tree of the die serve either.

``make views`` writes the views of each revision into a folder of its own. ``FLOW_DIR`` is the flow folder, by
default ``build/flow``.

================ =================================================== ================================================
revision         views written by ``make views``                     committed copies
================ =================================================== ================================================
base             ``$(FLOW_DIR)/views/``                              ``views/base/``
ECO              ``$(FLOW_DIR)/eco/views/``                          ``views/eco/``
================ =================================================== ================================================

Each views folder holds:

=================== =============================================================================================
view                contents
=================== =============================================================================================
GDS                 layout of the block, for the die's assembly
LEF                 abstract with the signal pins, the ``VDD`` and ``VSS`` pins and the routing blockages
Liberty, slow       timing model at the slow corner (SS)
Liberty, fast       timing model at the fast corner (FF)
netlist             gate-level Verilog of the final block, for simulation, equivalence and scan pattern generation
SPEF                parasitics of the block's nets, one file for both corners (the kit has one extraction rule set)
SDC, ``func``       constraints of the functional mode
SDC, ``shift``      constraints of the scan shift mode
=================== =============================================================================================

The files are named after the block, with the corner or mode in the name. Each Liberty view is written in a session
of its own that loads only its corner's libraries, so that no arc of one corner takes the other corner's delays. The
timing models are written from the functional constraints without their ``set_driving_cell``, so that no arc carries
the assumed driver of the clock port. The abstract LEF and both Liberty views of each revision are also committed
under ``views/base/`` and ``views/eco/``. They are generated files, they name their generator, and the sign-off
compares them with the rebuilt ones.

Selection rule. A chip build selects a revision by choosing its views folder: ``views/base/`` with
``$(FLOW_DIR)/views/`` for the base revision, or ``views/eco/`` with ``$(FLOW_DIR)/eco/views/`` for the ECO revision.
Every view of one chip build (GDS, LEF, Liberty, netlist, SPEF and SDC) comes from the one revision so chosen, and
none from the other. Both revisions have passed their own sign-off runs (the base in runs r7, r10 and r13, the ECO
revision in run r9's fifth ECO pass and runs r10 and r13). Run r10 is the release run of release 1.0 and run r13
that of release 1.1; each passed the release bars of both revisions (Runs).

The SRAM macros have typical views only, so every timing and power figure that rests on them, in the views as here,
is an estimate.

Outline and pins
----------------

The die is 241.056 x 151.470 um and the core 238.896 x 149.310 um at (1.080, 1.080), fixed at RTL freeze (run r13
measures the same). Signal pins are 0.2 x 0.024 um shapes on M4 on the west and east edges and on M5 on the north
edge, each on a routing track of its layer (0.048 um pitch). The south edge has no pins. The floorplan places
each group of the pin order file (``flow/pin_order.cfg``) evenly over its span of the edge, from south to north on
the west and east edges and from west to east on the north edge, and a bus from bit 0 upwards. Both revisions use the
same pin order file.

Positions are pin centres along the edge, from the die's south-west corner (run r13).

===== ============================================================================ ===== =================
edge  groups in order                                                              pins  position (um)
===== ============================================================================ ===== =================
west  ``cpl_valid``, ``cpl_ready``, ``cpl_data``                                   34    6.060 to 36.348
west  ``req_valid``, ``req_ready``, ``req_data``                                   130   45.420 to 99.948
east  ``out_valid``, ``out_ready``, ``out_data``                                   130   4.524 to 34.860
east  ``kcn_valid``, ``kcn_ready``, ``kcn_frame``, ``kcn_key``                     43    37.884 to 45.420
east  AXI4 read: ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arid``,   138   48.492 to 75.756
      ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_rvalid``,
      ``axi_rready``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
east  AXI4 write: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awid``,  148   78.780 to 103.020
      ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_wvalid``,
      ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_bvalid``,
      ``axi_bready``, ``axi_bid``, ``axi_bresp``
north ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``,                87    60.252 to 86.796
      ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
      ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
north ``scan_in``, ``scan_en``, ``test_mode``, ``core_rst_n``                      19    101.244 to 115.692
north ``core_clk``                                                                 1     120.540
north ``scan_out``                                                                 16    124.140 to 128.988
===== ============================================================================ ===== =================

The west edge has 164 pins, the east edge 459 and the north edge 123. The neighbours' pins should follow the same
order, so that the abutting nets stay short and do not cross. Every data port that the logic uses has a ``BUFx2``
buffer of its own at the pin, so the neighbours see one known cell on each port, and each clock pin drives the root
buffers of its clock tree.

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid: 37 ``VDD`` straps from x = 6.98 um and
37 ``VSS`` straps from x = 3.78 um, each 1.6 um wide on a pitch of 6.4 um and running over the core's height
(run r13). The block uses every layer from M1 to M9 over its whole area, so the die routes no signal across it.

Clocks
------

========== =========================== ================ ================ ===============================
clock      pin                         ``func`` period  ``shift`` period uncertainty (setup, hold)
========== =========================== ================ ================ ===============================
core_clk   north edge, x = 120.540 um  1.0 ns           10.0 ns          30 ps, 10 ps
apb_pclk   north edge, x = 60.252 um   10.0 ns          10.0 ns          30 ps, 10 ps
========== =========================== ================ ================ ===============================

``apb_pclk`` is asynchronous to ``core_clk``. Every path between the two clocks passes a synchronizer or a held-word
crossing and is bounded to one core period (Specification, section Registers and clock domains).

Insertion delay is measured from the clock pin to the clock pins of the registers and macros, on the final database
and its parasitics, in two ways: the project's insertion delay check takes the earliest and latest rising edge over
every register and macro clock pin, and the sign-off's clock check takes the mean arrival at the port registers (the
registers that the ports' paths start or end at) and the largest distance of a port register from that mean.

Insertion delay of run r13:

========== ====== ========================== ======================== ==============================
clock      corner earliest / latest pin      mean at port registers   port register skew
========== ====== ========================== ======================== ==============================
core_clk   SS     170.0 / 283.1 ps           239.1 ps                 21.3 ps over 536 registers
core_clk   TT     not measured               189.1 ps                 18.8 ps
core_clk   FF     117.5 / 208.2 ps           164.2 ps                 17.8 ps
apb_pclk   SS     135.4 / 175.6 ps           156.8 ps                 6.4 ps over 388 registers
apb_pclk   TT     not measured               122.0 ps                 7.4 ps
apb_pclk   FF     89.0 / 121.5 ps            104.4 ps                 8.6 ps
========== ====== ========================== ======================== ==============================

The latest ``core_clk`` pin is a register's clock pin, 283.1 ps at SS and 208.2 ps at FF (run r13), within the
specification's 350 ps (Specification, section Clocking). The earliest is a TLB memory's clock pin, because each
memory is clocked from two branch levels above its neighbours' leaf. The spread from earliest to latest pin is
113.1 ps at SS and 90.7 ps at FF (run r13). The port register skew is held within 50 ps for ``core_clk`` and 500 ps
for ``apb_pclk`` at every corner. The worst clock pin slew is 50.1 ps at TT (run r13), within 60 ps.

What the die's clock tree must do:

* Port budgets count from the mean clock arrival at the block's port registers, so the die's tree must clock the
  neighbours' registers that exchange data with the block at that same mean arrival. The block's ``core_clk`` pin is
  therefore a sink with an insertion delay of its own, 239.1 ps at SS and 164.2 ps at FF to the mean of its port
  registers (run r13). The die's tree delivers the edge to the pin earlier than to the neighbours' registers by that
  amount at each corner. The 74.9 ps by which the two corners differ (run r13) must be matched by the die's own tree
  to the neighbours, or it is taken from the port margins below.
* The Liberty views carry the block's clock tree as minimum and maximum clock tree paths on the clock pins, and
  their arcs count from the block's clock pins, so a chip-level timing run with the views includes the insertion
  delay at each corner.
* Hold at the top. The block assumes a minimum external delay of 0 ns on every port, counted from the mean arrival,
  and meets hold with the 10 ps hold uncertainty on top. Any skew of the die's tree between a neighbour's register
  and the block's port registers comes out of the hold margins seen at sign-off, which are as small as 13.5 ps on the
  scan inputs and 16.1 ps on the west inputs at FF (run r13, table in `Port timing`_).
* ``apb_pclk`` is balanced the same way against the register bus, with 4.0 ns budgets.

Port timing
-----------

The functional constraints (the ``func`` SDC) give every port an external delay against its clock, counted from the
mean clock arrival at the block's port registers. In the SDC views these delays refer to one register clock pin
whose arrival is that mean. Minimum delays are 0 ns on every port.

===================================== ========== ======================== ========= ===========
ports                                 clock      input                    output    output load
===================================== ========== ======================== ========= ===========
west: ``req_``, ``cpl_``              core_clk   450 ps                   550 ps    5 fF
east: ``out_``, ``kcn_``, ``axi_``    core_clk   500 ps                   550 ps    5 fF
north: ``apb_``                       apb_pclk   4.0 ns                   4.0 ns    10 fF
``scan_in[14:0]``, ``scan_out[14:0]`` core_clk   400 ps                   400 ps    10 fF
``scan_in[15]``, ``scan_out[15]``     apb_pclk   4.0 ns                   4.0 ns    10 fF
``core_rst_n``                        core_clk   0 ps, 1.0 ns bound       --        --
``apb_presetn``                       apb_pclk   0 ps, 1.0 ns bound       --        --
``scan_en``, ``test_mode``            --         constant 0               --        --
===================================== ========== ======================== ========= ===========

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``. The specification's limits give the clocks, resets
and test ports 40% of their clock's period both ways, and the scan ports take exactly that. Every data input ends at
a register or at a clock gate's enable, and every output starts at a register, the handshake outputs gated by the
synchronized reset, so no combinational path leads from a data input to an output and the west and east neighbours
can abut. What each budget leaves inside the block is given in the Specification, section Timing budgets.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and every port has 4.0 ns
both ways against its domain's clock: the core ports, ``core_rst_n`` and chains 0 to 14 against ``core_clk``, the
``apb_`` ports, ``apb_presetn`` and chain 15 against ``apb_pclk``. Every output carries 10 fF.

Margins at the ports, functional mode, worst port of each group (run r13, timed on the sign-off's database,
parasitics and constraints). Setup is at SS and hold at FF, the worse corner for each.

=========================== ================ =============== ================= ================
ports                       input setup      input hold      output setup      output hold
=========================== ================ =============== ================= ================
``req_``                    185.7 ps         16.1 ps         15.8 ps           116.0 ps
``cpl_``                    71.1 ps          26.8 ps         29.5 ps           78.3 ps
``out_``                    8.7 ps           30.4 ps         20.5 ps           53.6 ps
``kcn_``                    17.0 ps          19.1 ps         31.4 ps           150.7 ps
``axi_``                    59.5 ps          18.1 ps         31.9 ps           40.4 ps
``apb_``                    4,740.6 ps       41.4 ps         5,572.2 ps        79.0 ps
``scan_in``, ``scan_out``   270.2 ps         13.5 ps         203.7 ps          60.3 ps
=========================== ================ =============== ================= ================

In each of the core's port groups the worst output setup starts at the core's port reset synchronizer, whose output
gates the handshake outputs (see `Resets`_). The worst input setup ends at a clock gate's enable in every group but
``req_``, where it ends at a request register (run r13).

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers inside the block
(Specification, section Resets; Interface, section Resets). Each reset has two synchronizers, one for the logic and
one that gates the handshake outputs, and none of the four is on a scan chain.

=============== ========== ============================================================================================
reset           clock      the die drives it from
=============== ========== ============================================================================================
``core_rst_n``  core_clk   the same source as the host interface's and the AXI4 interconnect's reset
``apb_presetn`` apb_pclk   the register bus's reset
=============== ========== ============================================================================================

* Assertion may come at any time, with or without a running clock. The handshake outputs of the domain fall at once
  (Interface, section Channels), and the constraints bound every path from the reset pin, through the synchronizers
  to those outputs too, to one core period (1.0 ns) with no hold check. The recovery margins at the synchronizers
  are 534.8 ps for ``core_rst_n`` and 727.0 ps for ``apb_presetn`` at SS (run r13).
* Release needs no timing against the clock: the logic behind a reset leaves it at the second rising edge of its
  clock at which the pin is sampled high, so the clock must run at the release. After a core reset the block clears
  its memories for 256 cycles, and ``req_ready`` first rises 260 edges after ``core_rst_n`` rises; firmware waits for
  ``STATUS.core_ready``.
* ``core_rst_n`` must reset the host interface and the AXI4 interconnect with the block, since the block keeps no
  record of transactions from before a reset, and a response that arrives after ``core_rst_n`` was asserted is a
  protocol error.
* ``test_mode`` high bypasses all four synchronizers, so that the tester drives the resets directly. In functional
  operation the die holds ``test_mode`` and ``scan_en`` at 0; the ``func`` mode takes both as constant 0.
* In the ``shift`` mode the reset pins are timed inputs of their clocks (4.0 ns). The tester holds both resets high
  while it shifts. The removal margins are 30.4 ps for ``core_rst_n`` and 10.8 ps for ``apb_presetn`` at FF (run r13).

Scan
----

====================== ===== ====================================================================
port                   width use
====================== ===== ====================================================================
``scan_en``            1     shift enable; also opens every clock gate; low in functional operation
``test_mode``          1     high for the whole scan test; bypasses the reset synchronizers
``scan_in``            16    chain inputs, chain i at ``scan_in[i]``
``scan_out``           16    chain outputs, chain i at ``scan_out[i]``
====================== ===== ====================================================================

Chains 0 to 14 hold the ``core_clk`` flops, in stripes of the core from west to east, and chain 15 holds the
``apb_pclk`` flops, so no chain crosses between clocks. Within each chain the flops are ordered by clock leaf
(Specification, section Test). The order, one flop a line with its chain and position, is written to
``$(FLOW_DIR)/reports/scan_chains.txt``; the netlist view holds the same chains.

=============================== ===================== ========================================
chains (run r13)                flops in each chain   ``scan_out`` against ``scan_in``
=============================== ===================== ========================================
0 to 14                         591                   inverted
15                              720                   not inverted
=============================== ===================== ========================================

The chains hold 9,585 flops (run r13). The eight reset synchronizer flops have no scan twin and are not on a chain,
and neither are the eight spare flops, which stay free for the ECO revision.

Chain inversion. ASAP7's scan flop ``SDFH`` has only an inverting output ``QN``, and each chain runs from ``QN`` to
the next flop's ``SI`` with no inverter between. Every flop therefore inverts: the flop at position p (position 0
next to ``scan_in``) holds the scan input bit inverted when p is odd, and ``scan_out`` gives ``scan_in`` delayed by
the chain's length and inverted when that length is odd. The project's scan shift check traces each chain in the
final netlist, counts its flops and inversions, and shifts a pseudo-random pattern through all 16 chains in
simulation; on run r13 it passes on every chain with the inversions in the table above (976 shift cycles).

Shift. The tester sets ``test_mode`` to 1 for the whole test, holds ``core_rst_n`` and ``apb_presetn`` high, sets
``scan_en`` to 1, and runs ``core_clk`` and ``apb_pclk`` at 10 ns (the ``shift`` SDC). ``scan_in`` may change from
the rising edge to 4.0 ns after it, and ``scan_out`` is valid from 4.0 ns before the next rising edge. ``scan_en``
reaches about 10,000 scan flop and clock gate enable pins through a buffer tree whose root stands by its pin. No
capture mode has constraints of its own: a capture cycle differs from the ``func`` mode only in that the reset pins
drive the logic directly.

Power
-----

The block has one supply, ``VDD`` at 0.7 V at the typical corner, and one ground, ``VSS``. Inside, a mesh on M8 and
M9 feeds straps on M7, M6 and M5 and followpins on M1 and M2 (Specification, section Power grid). The die connects
its grid to the block's M9 straps.

Power of the workload run (the bench's ``workload`` test on the final netlist, 20,398.5 ns, in the ``func`` mode at
TT), from the sign-off report of run r13:

============================ ============= ============================================================
part                         power (r13)   note
============================ ============= ============================================================
macros                       101.13 mW     17 instances, below
clock network                7.37 mW
sequential cells             4.42 mW
combinational cells          2.38 mW
total                        115.29 mW     2,351.7 nJ over the workload
============================ ============= ============================================================

By rail. ``VDD`` carries the whole supply current and ``VSS`` returns it: 115.29 mW at 0.7 V is 164.7 mA on each
rail (run r13). The specification's limit is a static IR drop of 3% per rail at TT, counted from the block's M9 pins,
which is 21 mV. The die's own drop to those pins adds to it and is held within the die's share of its limit.

======= ============================ ==================== =========================================================
rail    worst static drop (run r13)  share of 3% limit    worst point (run r13)
======= ============================ ==================== =========================================================
VDD     1.91% (13.4 mV)              64%                  pending payload register file 0, at (93.8, 142.1) um
VSS     1.52% (10.7 mV)              51%                  pending payload register file 1, at (93.8, 124.6) um
======= ============================ ==================== =========================================================

Supply assumption. The IR analysis feeds each rail at the die's bumps, with ideal supplies: the die's bumps stand on
a 50 um grid for each rail, with the ``VSS`` grid offset by half a pitch, and are 16 um wide. Each bump feeds the
block's M9 straps of its rail that pass under it, at its centre and 8 um either side. That gives 108 ``VDD`` and 88
``VSS`` feed points on the block. A die whose bumps lie elsewhere over the block repeats the analysis with its own
feed points.

By macro. The sign-off's power check writes the power of every instance at the workload's activity, and its IR
analysis draws the current of each macro from that power plus the specification's figure for the macro's kind
(4 mW for ``fakeram_256x128``, 3 mW for ``fakeram_256x64``, 2 mW for ``fakeram7_256x34`` and 1 mW for
``fakeregfile_32x46``; Specification, section Power grid). The table gives both parts (run r13, TT):

=================================================== ===================== ============ ============= ===========
instance                                            macro                 Liberty      specification total
=================================================== ===================== ============ ============= ===========
``u_tlb/g_way[0].u_way/memory``                     ``fakeram_256x128``   2.853 mW     4.0 mW        6.853 mW
``u_tlb/g_way[1].u_way/memory``                     ``fakeram_256x128``   2.829 mW     4.0 mW        6.829 mW
``u_tlb/g_way[2].u_way/memory``                     ``fakeram_256x128``   2.830 mW     4.0 mW        6.830 mW
``u_tlb/g_way[3].u_way/memory``                     ``fakeram_256x128``   2.831 mW     4.0 mW        6.831 mW
``u_ctx/u_context0/memory``                         ``fakeram_256x64``    2.823 mW     3.0 mW        5.823 mW
``u_ctx/u_context1/memory``                         ``fakeram_256x64``    2.822 mW     3.0 mW        5.822 mW
``u_miss/walk_cache/g_way[0].tag_macro/memory``     ``fakeram_256x64``    2.822 mW     3.0 mW        5.822 mW
``u_miss/walk_cache/g_way[0].entry_macro/memory``   ``fakeram_256x64``    2.822 mW     3.0 mW        5.822 mW
``u_miss/walk_cache/g_way[1].tag_macro/memory``     ``fakeram_256x64``    2.822 mW     3.0 mW        5.822 mW
``u_miss/walk_cache/g_way[1].entry_macro/memory``   ``fakeram_256x64``    2.821 mW     3.0 mW        5.821 mW
``u_key_cache/g_way[0].u_way/memory``               ``fakeram7_256x34``   2.826 mW     2.0 mW        4.826 mW
``u_key_cache/g_way[1].u_way/memory``               ``fakeram7_256x34``   2.824 mW     2.0 mW        4.824 mW
``u_key_cache/g_way[2].u_way/memory``               ``fakeram7_256x34``   2.824 mW     2.0 mW        4.824 mW
``u_key_cache/g_way[3].u_way/memory``               ``fakeram7_256x34``   2.824 mW     2.0 mW        4.824 mW
``u_miss/pending/g_bank[0].payload/memory``         ``fakeregfile_32x46`` 5.522 mW     1.0 mW        6.522 mW
``u_miss/pending/g_bank[1].payload/memory``         ``fakeregfile_32x46`` 5.517 mW     1.0 mW        6.517 mW
``u_miss/pending/g_bank[2].payload/memory``         ``fakeregfile_32x46`` 5.513 mW     1.0 mW        6.513 mW
all 17                                                                    56.13 mW     45.0 mW       101.13 mW
=================================================== ===================== ============ ============= ===========

The Liberty column is the memory's own view at the workload's activity: OpenSTA in OpenROAD with the TT libraries,
the final database, its TT parasitics and the activity of every pin from the workload run, the power of each
instance as the sign-off's power check writes it (``power/instances.tsv`` in the sign-off's output folder
``build/signoff/lahore_iommu/``). Most of it is internal power, nearly the same for every instance of a kind
whatever its activity: 2.69 mW for each RAM and 5.38 mW for each register file (run r13). The totals are the
per-instance figures that the IR analysis used, and they add up to the sign-off's macro power of 101.13 mW (run r13).
The three payload register files have a grid of their own over them. The worst ``VDD`` drop of run r13 lies on the
first of them and the worst ``VSS`` drop on the second.

ECO revision key_wb_skip
------------------------

The ECO revision adds ``CONTROL.key_wb_skip`` (``CONTROL`` bit 2, reset 0, cleared by the APB reset). While it is 1, a
translated read queues no write-back when the key it was checked against already has reference set, and a
translated write none when that key has reference and change set (Interface, section Write-back; Specification,
section ECO revision). Skipping changes only the AXI4 write channels and, through the room that write-backs need,
``req_ready``. With the bit clear, the ECO revision behaves as the base revision at every port, cycle for cycle.

Facts that do not depend on a run:

* Ports, pins, pin order, outline and clock tree are the base revision's. The ECO starts from the base's final
  database, and its sign-off compares these with the base and allows no difference other than the spare flops that
  take the names of the new registers. The ECO routes the whole block again, so the clock tree keeps its cells, sinks
  and connections but not its wires: its insertion delay is measured again for the revision (table below).
* The change adds three flops: the ``CONTROL`` bit on ``apb_pclk`` and the two flops of its synchronizer on
  ``core_clk``. They are spare flops placed in the base revision, which already hang on clock leaves, so the clock
  tree gains no cell and no sink. The ECO adds or moves at most 300 cells (Specification, section ECO revision).
* The new flops join existing chains, so the chain count and the scan ports stay. A chain that gains an odd number of
  flops changes its inversion.
* The constraints of both modes, the port budgets, the driving cell and the loads are the base's.
* In the base revision ``CONTROL`` bit 2 is not stored and reads 0, so firmware can tell the revisions apart by
  writing 1 to the bit and reading it back, before it writes the value it means to use.
* Firmware that sets ``CONTROL.key_wb_skip`` must clear reference and change bits only through key-change notices
  (see `Firmware`_).

Figures of the ECO revision from run r13, built on run r13's base: ``make eco-signoff`` gave
``SIGNOFF PASS lahore_iommu_eco`` with every own check passing, and its release bars passed as well (Runs, record
of run r13). Port margins are read from the sign-off's timing reports of the revision, as for the base in
`Port timing`_.

================================================== ==========================================================
figure                                             ECO revision (run r13)
================================================== ==========================================================
sign-off verdict                                   PASS: 29 passed (lock, antenna, levels, faults and record
                                                   not applicable); release bars PASS
cells added or moved (goal: at most 300)           101 added, 0 moved (sign-off count); 27 removed and 374
                                                   resized besides, most of them steps to a faster Vt twin
nets rerouted                                      32,582 (the whole block is routed again)
setup slack at SS / TT / FF                        +5.1 / +125.1 / +181.1 ps
hold slack at SS / TT / FF                         +29.7 / +18.6 / +10.1 ps (``shift`` at FF the same)
port margins, functional mode (setup at SS, hold   ``req_`` 186.5 / 15.7 / 36.7 / 107.9 ps; ``cpl_`` 70.4 /
at FF): input setup / input hold / output setup /  21.3 / 28.4 / 79.9; ``out_`` 33.3 / 28.3 / 9.6 / 53.7;
output hold                                        ``kcn_`` 36.1 / 19.8 / 17.4 / 165.0; ``axi_`` 51.5 / 20.2 /
                                                   17.9 / 37.6; ``apb_`` 4,701.0 / 35.2 / 5,568.0 / 77.5;
                                                   ``scan_in``, ``scan_out`` 248.0 / 19.4 / 192.0 / 52.4
reset margins                                      recovery at SS 520.2 ps (``core_rst_n``) and 718.5 ps
                                                   (``apb_presetn``); removal at FF in ``shift`` 20.6 and
                                                   12.5 ps
insertion delay                                    ``core_clk`` latest pin 284.7 ps at SS and 214.4 ps at FF;
                                                   mean at port registers 239.0 / 189.1 / 164.3 ps at SS / TT
                                                   / FF, port register skew 22.0 ps at SS; ``apb_pclk`` latest
                                                   pin 182.2 ps at SS, mean 162.9 / 127.7 / 109.9 ps
clock pin slew                                     55.7 ps at TT (limit 60), a leaf buffer's 30 loads
scan chain lengths and inversions                  chains 0, 1 and 3 to 14 of 591 flops, chain 2 of 593,
                                                   chain 15 of 721; all 16 inverted
power (workload, TT)                               115.33 mW (standard cells 14.20, clock group 7.37)
static IR drop, VDD and VSS                        1.91%, 1.52%
================================================== ==========================================================

The revision's ``out_`` output setup at SS (9.6 ps, ``out_valid`` from the core's port reset synchronizer) is
10.9 ps less than the base's, since the route of the whole block gives that path other wires; a die that times the
ECO revision uses these figures, not the base's.

Firmware
--------

The host firmware drives the block through the registers of the interface document. It must follow these rules.

* After every core reset, wait until ``STATUS.core_ready`` is 1. The reset sweep leaves every context invalid, so
  write every function's context again (``CTX_DATA0`` to ``CTX_DATA3``, then a ``CTX_WRITE``) before its DMA
  restarts. ``CONTROL`` and ``key_base`` survive a core reset.
* At power-on, write ``KEY_BASE_LO`` and then ``KEY_BASE_HI`` before translation is enabled, and change ``key_base``
  only while no DMA is translated.
* Issue one command at a time. Write the operands first, write ``COMMAND``, and poll ``STATUS.command_busy`` until it
  is 0 before the next command. A ``COMMAND`` write that ends with ``apb_pslverr`` was not taken.
* After changing a table entry, issue the invalidation that covers it and wait until it completes before reusing the
  memory of the old translation or frame. After changing a context's table type or origin, issue ``INV_FUNCTION``.
  ``INV_FUNCTION`` stops request admission for about 512 cycles and ``INV_ALL`` for about 256, so ``INV_PAGE`` is
  preferred when it covers the change.
* To change a storage key, update the key record in memory first and then send the notice on ``kcn_``. The new key
  rules from the notice's handshake on, and a reference or change bit that the notice clears counts as cleared from
  that point. The notice completes only after the requests checked before it have left, so the host interface must
  keep taking translated requests and completions while it waits for ``kcn_ready``.
* Read the fault log when ``STATUS.fault_valid`` is 1 and write ``FAULT_CLEAR`` to re-arm it. Every failed request
  also returns an error completion to its requester.
* In the ECO revision, set ``CONTROL.key_wb_skip`` only with firmware that follows the notice rule above.

The eight blocks on the die share the key records in host memory. Their write-backs only set reference and change
bytes and never write the host's byte, so they can interleave in any order.
