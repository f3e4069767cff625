# LAHORE-IOMMU

LAHORE-IOMMU is the key-protected DMA address translation unit of one PCIe Gen5 x16 port of a mainframe host bridge.
It translates each inbound DMA request from a 64-bit I/O address to a 46-bit absolute address through the requesting
function's region, segment and page tables, checks the frame's storage key against the request's access key, and
records reference and change. It is one flat block, `lahore_iommu`, in ASAP7 at 1.0 GHz, with about 51,300 cells
and 17 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst), and everything seen at
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed block](runs/r2_routed.png)

Routed database of run r2: macros dark, standard cells coloured by unit (pending queue blue, walkers red, key
cache green, IOTLB light blue, registers grey).

## Status

The design is not signed off. The RTL, the testbench, the reference model and the protocol models are complete and
frozen, and every stage of the flow exists as a script, to GDS. The first pass of the frozen RTL (run r2) is routed
with 2 router markers left, filled, extracted and streamed to GDS. Sign-off was run on it in parts (timing, layout,
logic, power, decks and gate simulation, each with `--only`), not as one whole run: setup is met in both modes at
every corner, and placement, grid, antenna, structure, equivalence, crossings, LVS, corners, parasitics and power
pass. Hold, removal in `shift`, slew on the scan enable tree, port buffers and IR drop fail, and the checks still running at
this landing stand in `signoff/pending` unjudged.

RTL freeze: the RTL of commit b00d6d8 is frozen, with its outline (core 238.896 x 149.310 um, die 241.056 x
151.470 um, die area 36,513 um2). From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Coverage runs in CI.

Every figure below comes from run r2 (RTL of commit b00d6d8, flow of commit b3662e3) or from the sign-off
runs on that commit, except where a row names another run. What is closed:

- the specification, interface, integration notes and design review table (`doc/`);
- both Murphi models (`make model`), with every counterexample kept as a case in `tests/cases/`;
- the cycle-exact reference model and the trace compare (`make trace`): all 19 stimuli match the RTL at
  `PENDING_DEPTH` 24, 32 and 40, and the compare is seen to fail on a changed trace (`make trace-check`);
- the full RTL at `PENDING_DEPTH` 24, frozen;
- the testbench: twelve runs pass, the mutant check passes (26 of 30 over all modules, 19 of 20 in control logic),
  and coverage reaches 99.93% of lines and 99.86% of branches with five exclusions, each with its reason;
- constraints for `func` and `shift`, and the flow through synthesis, floorplan, power grid, scan, placement, clock
  tree, global route, detailed route, filler and GDS, each a Tcl stage of the project's that saves its database;
- placed setup timing at the slow corner: +51.6 ps before any timing repair (run r2);
- the scan shift simulation (16 chains) and the four-state simulation on the final netlist of run r2, and the trace
  match of the gate netlist after the clock tree stage (19 of 19 stimuli); each is seen to fail on a broken input;
- setup timing after routing in both modes at every corner (run r2).

What is open:

- hold after routing (run r2, sign-off timing): worst -4.8 ps at SS, -21.1 ps at TT and -30.3 ps at FF (596
  endpoints), at port inputs and scan paths, and removal in `shift` (-70.3 ps on `core_rst_n`). The flow repairs
  hold only at the clock tree stage, with placement parasitics; hold repair on the global routes ran 18 minutes
  without finishing a pass, and the repair on the routed database, as a scripted ECO stage, is not written yet;
- slew on the scan enable tree (2,585 pins, worst 0.85 ns at clock gate clones' SE pins) and 74 ports without a
  buffer (`electrical`);
- insertion delay: 388.8 ps at SS and 283.7 ps at FF on the routed database (run r2), against 350 ps;
- static IR drop: 4.94% on VDD and 5.72% on VSS against 3% (run r2, 117.95 mW), worst at the pending payload
  macros in the north centre;
- 2 M4 spacing markers from the router where two key-cache macros abut;
- the sign-off checks `gatesim`, `rtl`, `routing`, `macros`, `drc`, `clocks`, `sdc`, `constrained` and
  `exceptions` were still running on run r2 at this landing and are not judged;
- the scan chains are stitched at placement, before the tree, so that most of the 3,340 hold buffers sit on scan
  paths between registers of different clock leaves; reordering the chains by clock leaf is not done;
- the whole `make signoff` from a clean checkout has not been run; the stage times of run r2 are in
  `runs/r2_first_routed.rst`;
- the ECO revision (`key_wb_skip`), the hand-off views (LEF, Liberty, SPEF) and the release;
- five mutants survive (`iommu_command.sv` 146, `iommu_round_robin.sv` 25, `iommu_walker.sv` 430 and 434,
  `iommu_key_cache.sv` 455), each argued to be unseen at the ports in the specification's Verification section,
  which is not proved.

## Targets and results

| target (specification) | limit | result | run |
|---|---|---|---|
| cells after synthesis | about 50,000 (100,000 ceiling) | 51,349 with the 17 macros | r2 |
| `PENDING_DEPTH` | 24 to 40 | 24 | p4 |
| outline (frozen) | 1.6:1 at 52% | core 238.896 x 149.310 um, die 241.056 x 151.470 um (36,513 um2); 52.0% at floorplan, 54% placed, 57.9% after global route | r2 |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 | met in sign-off timing at SS, TT and FF; the flow's own extracted figure is +10.8 ps at SS (+51.6 ps placed before repair) | r2 |
| hold at SS and FF, 10 ps | slack >= 0 | -4.8 ps at SS (5 endpoints), -30.3 ps at FF (596 endpoints) | r2, sign-off timing |
| `apb_pclk` 100 MHz, `shift` mode at 100 MHz | met | setup met; hold as in `func`; removal in `shift` -70.3 ps | r2, sign-off timing |
| full scan | every flop on a chain | 16 chains of 601 to 737 flops; the shift simulation passes on the final netlist | r2 |
| clock gating | from register enables | 114 ICGx1 gates from synthesis, 403 after cloning at the tree | r2 |
| insertion delay | <= 350 ps | 388.8 ps at SS, 283.7 ps at FF, routed and extracted | r2 |
| port budgets | as locked | in `constraints/`; `signoff --early` passes on the placed database | r2 |
| SLVT share | <= 25% of cells | 16.3% of 59,221 cells in the final database | r2 |
| routing layers | signals M1 to M7, M8 and M9 power | M2 to M7, no overflow; 566,713 um of wire, 2 router markers | r2 |
| static IR drop | <= 3% per rail | 4.94% VDD, 5.72% VSS at 117.95 mW, worst at the pending payload macros | r2, sign-off |
| LVS, antenna, equivalence | clean | pass (ASAP7 has no antenna rules; LVS traces metal to pins) | r2, sign-off |
| hit throughput | >= 1000 per 1000 cycles | 1000 | testbench, b00d6d8 |
| hit latency | <= 7 cycles | 6 | testbench, b00d6d8 |
| mutants | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | signoff, b00d6d8 |
| coverage | 90% of lines and branches | 99.93% and 99.86% | signoff, b00d6d8 |
| trace match | identical port traces | 19 of 19 stimuli on the RTL at depths 24, 32, 40, and on the gate netlist after the tree | `make trace`, r2 |
| four-state simulation | no control output unknown after reset | passes on the final netlist | r2 |
| sign-off | SIGNOFF PASS | not signed off; run in parts, no whole run yet | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with `$PYTHON_EXE` that has its module,
and Python 3. `make model` also needs Debian's `rumur`.

The test command, which CI runs from a clean checkout, is

    .ci/run

It runs `signoff run signoff/lahore_iommu.toml --only lock,design,bench,mutants,coverage`, then `make ci-flow`
(synthesis, floorplan, power grid, scan swap, global placement, scan stitching and the scan enable tree, spare cells,
detailed placement, the floorplan and scan check and the SLVT share), then
`signoff run signoff/lahore_iommu.toml --early build/flow/4_place.odb`.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement; each stage saves a database under `build/flow/` and reruns only when its inputs' content changes |
| `make cts`, `global_route`, `detail_route`, `route_repair`, `final`, `gds` | the clock tree, routing, the repair stage on the routed database (extraction, slew, hold and removal repair, incremental routing), filler and extraction, and the GDS |
| `make ci-flow` | placement, then `scripts/check_floorplan.tcl` and `scripts/vt_share.tcl` |
| `make views` | the hand-off views of the final block: GDS, abstract LEF, a Liberty timing model for each corner (each written in a session of its own), netlist, SPEF and SDC, in `build/flow/views/` |
| `make own-checks` | insertion delay, SLVT share and floorplan check of the final database, scan shift, four-state and netlist trace simulations |
| `make signoff` | every stage to GDS, then the own checks and the whole sign-off run side by side (`FLOW_DIR` selects another build folder) |
| `make scan-shift-check`, `four-state-check`, `trace-check` | the own checks on a broken input, which must fail |
| `make picture` | the layout picture of the placed block |
| `make bench-depths` | the testbench at `PENDING_DEPTH` 24 and 40 |
| `make trace` | the reference model and the RTL on every stimulus in `tests/cases/`, traces compared cycle by cycle; `TRACE_DESIGN=netlist NETLIST=...` runs a gate netlist |
| `make model` | both Murphi models (outside CI, about five minutes) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and synchronizers behind wrappers |
| `tb/` | the self-checking testbench and the project's own macro models (`tb/models/`) |
| `model/` | the Python reference model, the trace compare, and the Murphi models (`model/murphi/`) |
| `tests/` | trace stimuli and counterexamples (`tests/cases/`), and the scan shift and four-state benches |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the project's floorplan, power grid, placement, clock tree, routing, repair and final stages, and the pin order |
| `scripts/` | the project's own checks, cell models for gate simulation, the layout picture, and the generator of the bump points in the sign-off configuration |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of runs that decided something |
