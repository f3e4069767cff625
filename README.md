# LAHORE-IOMMU

LAHORE-IOMMU is the key-protected DMA address translation unit of one PCIe Gen5 x16 port of a mainframe host bridge.
It translates each inbound DMA request from a 64-bit I/O address to a 46-bit absolute address through the requesting
function's region, segment and page tables, checks the frame's storage key against the request's access key, and
records reference and change. It is one flat block, `lahore_iommu`, in ASAP7 at 1.0 GHz, with about 50,600 cells
and 17 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst), and everything seen at
the ports and registers in [doc/interface.rst](doc/interface.rst).

![placed block](runs/p6_placed.png)

Placed layout of run p6: macros dark, standard cells coloured by unit (pending queue blue, walkers red, key cache
green, IOTLB light blue, registers grey).

## Status

The design is not signed off. The RTL, the testbench, the reference model and the protocol models are complete at
full size, and the flow runs through synthesis, floorplan, power grid, scan and placement. Timing is not met after
placement, and the clock tree, routing, GDS, the ECO revision and the hand-off views are not built yet.

Every figure below comes from commit 5e3cea1 (runs p6 and the sign-off runs on that commit), except where a row names
another run. What is closed:

- the specification, interface, integration notes and design review table (`doc/`), with the second set of plan
  cases and the protocol models' counterexamples entered;
- both Murphi models (`make model`), with every counterexample kept as a case in `tests/cases/`;
- the cycle-exact reference model and the trace compare (`make trace`): all 18 stimuli match the RTL at
  `PENDING_DEPTH` 24, 32 and 40, and the compare is seen to fail on a changed trace (`model/test_trace_compare.sh`);
- the full RTL, with `PENDING_DEPTH` set to 24 for the size nearest 50,000 cells;
- the testbench: twelve runs pass (`signoff ... --only bench`), also at depths 24 and 40 (`make bench-depths`), and
  the mutant check passes (27 of 30 over all modules, 19 of 20 in control logic);
- constraints for `func` and `shift`, and the flow through detailed placement with scan stitching and spare cells.

What is open:

- setup timing after placement: WNS -211.2 ps, TNS -5.4 ns at the slow corner (run p6), against about -50 ps;
  the remaining paths are in the key write buffer's match and the key-cache macro enables (`runs/p6_miss_unit_paths.rst`);
- the clock tree, routing, GDS and every check that needs them (each listed in `signoff/pending`), the scan shift
  simulation, the four-state simulation, the insertion delay and IR drop figures, coverage, and RTL freeze;
- the ECO revision (`key_wb_skip`), the hand-off views and the release;
- four mutants survive (`iommu_command.sv` line 146, `iommu_round_robin.sv` line 25, `iommu_walker.sv` lines 425
  and 429); each is argued to be unseen at the ports, which is not proved. The bench does not check the order among
  parked requests; the protocol models' rules 1, 2, 3, 7 and 8 have no directed test.

## Targets and results

| target (specification) | limit | result | run |
|---|---|---|---|
| cells after synthesis | about 50,000 (100,000 ceiling) | 50,634 | p6 |
| `PENDING_DEPTH` | 24 to 40 | 24 | p4 |
| outline | 1.6:1 at 52% | core 238.896 x 149.310 um, die 241.056 x 151.470 um, 52.0% at floorplan, 55.0% placed | p6 |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 | -211.2 ps after placement, no repair yet | p6 |
| hold at SS and FF, 10 ps | slack >= 0 | not run (no clock tree) | |
| `apb_pclk` 100 MHz, `shift` mode at 100 MHz | met | constrained; not timed after placement | |
| full scan | every flop on a chain | 16 chains of 600 to 737 flops, stitched by location | p6 |
| clock gating | from register enables | 114 ICGx1 gates | p6 |
| insertion delay | <= 350 ps | not run (no clock tree) | |
| port budgets | as locked | in `constraints/`; `signoff --early` passes in CI | CI |
| SLVT share | <= 25% of cells | 19.5% | p6 |
| routing layers | signals M1 to M7, M8 and M9 power | set in the flow; not routed yet | |
| static IR drop | <= 3% per rail | not run | |
| hit throughput | >= 1000 per 1000 cycles | 1000 | testbench, 5e3cea1 |
| hit latency | <= 7 cycles | 6 | testbench, 5e3cea1 |
| mutants | 85% all, 70% control | 90% (27 of 30), 95% (19 of 20) | signoff, 5e3cea1 |
| trace match | identical port traces | 18 of 18 stimuli | `make trace`, 5e3cea1 |
| sign-off | SIGNOFF PASS | not signed off | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also
needs Debian's `rumur`.

The test command, which CI runs from a clean checkout, is

    .ci/run

It runs `signoff run signoff/lahore_iommu.toml --only lock,design,bench,mutants`, then `make ci-flow` (synthesis,
floorplan, power grid, scan swap, global placement, scan stitching, spare cells, detailed placement, the floorplan
and scan check and the SLVT share), then `signoff run signoff/lahore_iommu.toml --early build/flow/4_place.odb`.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement; each stage saves a database under `build/flow/` and reruns only when its inputs' content changes |
| `make ci-flow` | the same, then `scripts/check_floorplan.tcl` and `scripts/vt_share.tcl` |
| `make picture` | the layout picture of the placed block |
| `make bench-depths` | the testbench at `PENDING_DEPTH` 24 and 40 |
| `make trace` | the reference model and the RTL on every stimulus in `tests/cases/`, traces compared cycle by cycle |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make signoff` | every stage to GDS and the whole sign-off run; stops today, because the stages after placement do not exist yet |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and synchronizers behind wrappers |
| `tb/` | the self-checking testbench and the project's own macro models (`tb/models/`) |
| `model/` | the Python reference model, the trace compare, and the Murphi models (`model/murphi/`) |
| `tests/cases/` | trace stimuli and the protocol models' counterexamples |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the project's floorplan, power grid and placement stages, and the pin order |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of runs that decided something |
