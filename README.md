# LAHORE-IOMMU

LAHORE-IOMMU is the key-protected DMA address translation unit of one PCIe Gen5 x16 port of a mainframe host bridge.
It translates each inbound DMA request from a 64-bit I/O address to a 46-bit absolute address through the requesting
function's region, segment and page tables, checks the frame's storage key against the request's access key, and
records reference and change. It is one flat block, `lahore_iommu`, in ASAP7 at 1.0 GHz, with about 51,300 cells
and 17 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst), and everything seen at
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed block](runs/r3_routed.png)

Routed database of run r3 (before its repair stage): macros dark, standard cells coloured by unit (pending queue
blue, walkers red, key cache green, IOTLB light blue, registers grey).

## Status

The design is not signed off. The RTL, the testbench, the reference model and the protocol models are complete and
frozen, and every stage of the flow exists as a script, to GDS and the hand-off views. Run r3 is `make signoff` from
an empty `build/`: it rebuilt synthesis, floorplan, the new power grid, placement, the clock tree, global and
detailed routing (no marker left), and then lost its repair stage to the kernel's memory limit while a sign-off ran
beside it. That routed database, taken through the final stage and the GDS by hand (r3a), was judged by one whole
`signoff run`: lock, design, bench, coverage, mutants, gatesim, size, structure, equivalence, crossings, placement,
macros, grid, routing, power, DRC, LVS, corners, parasitics, constraints, exceptions and SDC pass; `slack`,
`electrical`, `clocks`, `ir` and `rtl` fail and stand in `signoff/pending` with their figures; the run took 54.5 minutes. The repair stage was then
run again on r3's database at 12 threads: it routed with no marker, and on the final database that followed the
flow's own extracted timing has setup +4.7 ps at SS and hold +3.7 ps at FF, TNS 0; the sign-off has not judged that
database yet.

RTL freeze: the RTL of commit b00d6d8 is frozen, with its outline (core 238.896 x 149.310 um, die 241.056 x
151.470 um, die area 36,513 um2). From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Coverage runs in CI.

Figures come from run r3 (RTL b00d6d8; flow of commit d4eb297 to detailed routing, in a clean checkout; the repair
stage, final stage and GDS of commit 2388921 on that routed database) and from the whole sign-off run and own checks
of r3a (r3's routed database before the repair stage, through the final stage of the same flow by hand), except
where a row names another run; `runs/r3_clean_run.rst` records both. HEAD is later than 2388921 by the floorplan
check's allowance for the key-cache gap and these records. `make views` has run only on a probe database, and `make
signoff` with its own checks beside the command has not yet reached its sign-off step.

What is closed:

- the specification, interface, integration notes and design review table (`doc/`);
- both Murphi models (`make model`), with every counterexample kept as a case in `tests/cases/`;
- the cycle-exact reference model and the trace compare (`make trace`): all 19 stimuli match the RTL at
  `PENDING_DEPTH` 24, 32 and 40, and the compare is seen to fail on a changed trace (`make trace-check`);
- the full RTL at `PENDING_DEPTH` 24, frozen;
- the testbench: twelve runs pass, the mutant check passes (26 of 30 over all modules, 19 of 20 in control logic),
  and coverage reaches 99.93% of lines and 99.86% of branches with five exclusions, each with its reason;
- constraints for `func` and `shift`, and the flow through synthesis, floorplan, power grid, scan, placement, clock
  tree, global route, detailed route, the repair stage, filler, GDS and hand-off views, each a Tcl stage of the
  project's that saves its database;
- detailed routing with no marker (r3), and the key-cache macros 20 M4 tracks apart, which removed r2's two markers;
- a buffer at every switching port (`electrical`'s port item passes on r3a);
- clock insertion delay within 350 ps at every corner on the routed, extracted database: 339.3 ps at SS and 239.6
  ps at FF after the repair stage (r3), 338.6 and 239.4 ps before it (r3a), by `scripts/insertion_delay.tcl`;
- the scan shift simulation (16 chains), the four-state simulation and the trace match (19 of 19 stimuli) on the
  routed netlist of r3a; each is seen to fail on a broken input;
- the sign-off checks that r2 left unjudged: `gatesim`, `routing`, `macros`, `drc`, `sdc`, `constrained` and
  `exceptions` pass on r3a.

What is open:

- setup and hold after routing, as the sign-off judges them: on r3a (no repair stage) setup -16.1 ps at SS in
  `func` (2 endpoints, clock skew between the tree's balanced branches), hold -7.4 ps at TT (7) and -18.4 ps at FF
  (64), removal in `shift` -40.9 ps at SS on `core_rst_n`. The repair stage (r3) repaired setup, hold and removal
  on the extracted wires, and the flow's own timing of its final database reads +4.7 ps setup at SS and +3.7 ps
  hold at FF; the sign-off has not judged it;
- slew on the scan enable tree: 2,528 pins over 0.32 ns at SS, worst 0.78 ns at register-bus gate clones' SE pins
  (r3a). The tree is a chain of BUFx24 stages of 57 to 114 pins each, built and repaired on the placement estimate;
  the repair stage's `repair_design` runs without parasitics (`EST-0027`) and does not see it;
- clock-pin slew at TT: 128 ps against 60 on 62 of 9,777 registers that a gate clone drives directly (r3a);
- static IR drop: 3.30% on VDD and 3.12% on VSS against 3%, worst at the pending payload macros (r3a, new grid;
  r2 had 4.94% and 5.72%);
- the repair stage's routing reroutes the whole block (17,634 markers after its first pass, 27.8 GB), so it costs
  a detailed route; two detailed routes do not fit in memory side by side;
- the sign-off check `rtl` fails on r3a: 991 netlist registers carry names that match no RTL register and 1,276
  RTL registers find no partner, so 2,026 next states, 186 macro inputs and `axi_rready` are reported as differing
  (`equiv`, `gatesim` and the netlist trace pass); synthesis does not keep the flops' names yet;
- `runs/signoff.csv` (`--record`) is not written: r3a ran without it, and no whole `make signoff` has reached its
  sign-off step;
- the scan chains are stitched at placement, before the tree, so that most of the 10,645 hold buffers of the tree
  stage sit on scan paths between registers of different clock leaves; reordering the chains by clock leaf is not
  done;
- the ECO revision (`key_wb_skip`) and the release; `make views` writes the LEF and both timing models, and has
  been run only on a probe database so far;
- five mutants survive (`iommu_command.sv` 146, `iommu_round_robin.sv` 25, `iommu_walker.sv` 430 and 434,
  `iommu_key_cache.sv` 455), each argued to be unseen at the ports in the specification's Verification section,
  which is not proved.

## Targets and results

| target (specification) | limit | result | run |
|---|---|---|---|
| cells after synthesis | about 50,000 (100,000 ceiling) | 51,349 with the 17 macros; 46,929 counted by the sign-off on the routed database | r3, r3a |
| `PENDING_DEPTH` | 24 to 40 | 24 | p4 |
| outline (frozen) | 1.6:1 at 52% | core 238.896 x 149.310 um, die 241.056 x 151.470 um (36,513 um2); 52.0% at floorplan, 55% placed, 58.0% routed | r3 |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 | sign-off: -16.1 ps at SS in `func` (2 endpoints), met at TT and FF and in `shift` (r3a); flow, after the repair stage: +4.7 ps at SS (r3) | r3a, r3 |
| power (workload, typical) | reported | 119.14 mW, with the specification's 45 mW of macro power | r3a, sign-off |
| hold at SS and FF, 10 ps | slack >= 0 | sign-off: +6.6 ps at SS, -7.4 ps at TT (7), -18.4 ps at FF (64) (r3a); flow, after the repair stage: +21.0 ps at SS, +3.7 ps at FF (r3) | r3a, r3 |
| `apb_pclk` 100 MHz, `shift` mode at 100 MHz | met | setup met; hold as in `func`; removal in `shift` -40.9 ps | r3a, sign-off |
| full scan | every flop on a chain | 16 chains of 601 to 737 flops; the shift simulation passes on the routed netlist | r3a |
| clock gating | from register enables | 114 gates from synthesis, 622 after cloning at the tree, all SLVT ICGx4 | r3 |
| insertion delay | <= 350 ps | 339.3 ps at SS, 239.6 ps at FF, routed and extracted | r3 |
| port budgets | as locked | in `constraints/`; `signoff --early` passes on the placed database | r3 |
| SLVT share | <= 25% of cells | 14.7% of 62,895 cells | r3a |
| routing layers | signals M1 to M7, M8 and M9 power | M2 to M7 (clocks M4 to M7), no overflow; 572,868 um of wire, no marker, and none after the repair stage | r3 |
| static IR drop | <= 3% per rail | 3.30% VDD, 3.12% VSS, worst at the pending payload macros | r3a, sign-off |
| DRC, LVS, antenna, equivalence | clean | pass (ASAP7 has no antenna rules; LVS traces metal to pins; DRC on 80 of 400 windows) | r3a, sign-off |
| hit throughput | >= 1000 per 1000 cycles | 1000 | r3a, sign-off bench |
| hit latency | <= 7 cycles | 6 | r3a, sign-off bench |
| mutants | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | r3a, sign-off |
| coverage | 90% of lines and branches | 99.93% of lines (1,498 of 1,499) and 99.86% of branches | r3a, sign-off |
| trace match | identical port traces | 19 of 19 stimuli on the RTL at depths 24, 32, 40, and on the routed netlist | `make trace`, r3a |
| four-state simulation | no control output unknown after reset | passes on the routed netlist | r3a |
| sign-off | SIGNOFF PASS | not signed off: `slack`, `electrical`, `clocks`, `ir` and `rtl` fail on r3a, `record` not written | r3a |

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
