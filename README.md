# LAHORE-IOMMU

LAHORE-IOMMU is the key-protected DMA address translation unit of one PCIe Gen5 x16 port of a mainframe host bridge.
It translates each inbound DMA request from a 64-bit I/O address to a 46-bit absolute address through the requesting
function's region, segment and page tables, checks the frame's storage key against the request's access key, and
records reference and change. It is one flat block, `lahore_iommu`, in ASAP7 at 1.0 GHz, with about 52,000 cells
and 17 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst), and everything seen at
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed block](runs/r6_routed.png)

Final database of run r6: macros dark, standard cells coloured by unit (pending queue blue, walkers red, key cache
green, IOTLB light blue, registers grey).

## Status

The base revision is signed off. Run r6 gave `SIGNOFF PASS lahore_iommu` with every one of the project's own checks
passing (insertion delay, SLVT share, floorplan and scan check, scan shift, four-state simulation, netlist trace).
Run r7 rebuilt it from an empty build folder at commit e31eddf, which pins the thread counts, and every database
equals r6's byte for byte; `make signoff-base` at commit e87fa9a on that folder gave `SIGNOFF PASS lahore_iommu: 29
passed` (with `lock` 2 of 2 and the committed base views `rebuilt` 3 of 3) and every own check passed. The figures
below are r7's sign-off figures, which are r6's; the runs are recorded in `runs/r6_run.rst` and `runs/r7_run.rst`,
the worst paths in `runs/r6_paths.rst`, and `runs/signoff.csv` was written by r7's sign-off run.

The ECO revision `key_wb_skip` is signed off. Run r9 rebuilt the base from an empty build folder on this machine at
commit c744d4a (its base views equal the committed ones byte for byte) and took the ECO through five passes
(`runs/r9_run.rst`). In the fifth (commit 337b2cc) the ECO copied the change in with every cut point proved, routed
the whole block again, and then repaired it as the base's repair stage does (slew, setup and hold on the extracted
wires, then the block routed again): `make eco-signoff` gave `SIGNOFF PASS lahore_iommu_eco: 29 passed` (lock,
antenna, levels, faults and record not applicable), and every own check of the revision passed. It added 136 cells
(3 of them renamed spare flops, 7 of them the repair's buffers), moved 1 and resized 2: 137 added or moved, of at
most 300. The revision's views under `views/eco/` are that pass's. The sign-off's `lock` check is not applicable
for the revision, because it runs from the patched copy in the build folder, where it finds no lock; the base's
sign-off compares it. Release 1.0 has not been made: run r10, one `make signoff` and `make release` from an empty
build folder in a clean clone of commit 337b2cc, is the release run.

![ECO revision](runs/r9_eco_final.png)

Final database of the ECO revision (run r9, fifth pass; `make eco-picture`): the 135 cells that the ECO and its
repair added or resized as black squares, 72 of them among the key cache's cells (green, centre) and most others on
the left among the register block's and the context unit's; other cells lighter, in their units' colours.

The RTL was frozen at commit b00d6d8 with its outline (die 241.056 x 151.470 um, core 238.896 x 149.310 um). Two
RTL changes followed, each with a failing check as its reason: the walker's `level` got a reset (four-state
simulation), and the walk cache registers only the variable bits of its compare tag (the `rtl` check).

## Targets and results

| target (specification) | limit | result (runs r6 and r7, sign-off at commit e87fa9a) | ECO revision (run r9, fifth ECO pass, sign-off at commit 337b2cc) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks passed (r7) | `SIGNOFF PASS`, 29 checks passed |
| cells after synthesis | about 50,000 (100,000 planned) | 53,179 with the 17 macros; 49,164 cells without buffers and ties on the final database | 53,517 with the 17 macros; 136 cells added, 1 moved, 2 resized, 26 removed on the base's final database (137 added or moved, at most 300) |
| `PENDING_DEPTH` | 24 to 40 | 24 | 24 |
| outline (frozen) | 1.6:1, 52% at freeze; die 36,505 to 36,520 um2, core 35,662 to 35,677 um2 | die 241.056 x 151.470 um (36,513 um2), core 238.896 x 149.310 um (35,670 um2); 52.3% starting, 58.3% placed | the base's (frozen); 58.4% placed |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 | +3.0 ps at SS, +137.9 ps at TT, +192.9 ps at FF, over every endpoint | +14.9 ps at SS, +134.6 ps at TT, +194.0 ps at FF |
| hold at SS and FF, 10 ps | slack >= 0 | +22.9 ps at SS, +12.3 ps at TT, +5.3 ps at FF, in both modes | +30.1 ps at SS, +13.8 ps at TT, +4.8 ps at FF, in both modes |
| `apb_pclk` 100 MHz, `shift` mode at 100 MHz | met | `shift` setup +671.5 ps at SS; removal +9.7 ps at FF | `shift` setup +682.6 ps at SS |
| insertion delay | <= 350 ps | 333.0 ps at SS, 236.8 ps at FF | 333.5 ps at SS, 237.7 ps at FF |
| full scan | every flop on a chain | 16 chains of 594, 595 and 732 flops, ordered by clock leaf; shift simulation passes | 16 chains of 594, 595, 597 and 733 flops; shift simulation passes |
| hold buffers | reported | 7,376 at the clock tree stage (r5: 10,832), 3,136 of them on scan inputs only | the base's, and 4 more from the ECO's repair |
| SLVT share | <= 25% of cells | 16.8% of 63,159 cells | 16.8% of 63,269 cells |
| routing layers | signals M1 to M7, M8 and M9 power | M2 to M7, no overflow; 575,523 um; no router violation | M2 to M7, the whole block routed again; 578,865 um; no router violation |
| slew, capacitance | 0.32 ns, library limits | no pin over; worst slew 0.288 ns at SS | no pin over; worst slew 0.283 ns at SS |
| static IR drop | <= 3% per rail | 1.93% VDD, 1.57% VSS | 1.93% VDD, 1.57% VSS |
| DRC, LVS, antenna | clean | no DRC marker in 80 windows; LVS (metal traced to pins) passes; ASAP7 has no antenna rules | no DRC marker in the sampled windows; LVS passes; no antenna rules |
| equivalence, netlist against RTL | proved | `equiv` passes; `rtl` passes with 4 of 30,658 points resting on the check's random runs | `equiv` passes; `rtl` passes with the same 4 points on random runs |
| power (workload, TT) | reported | 120.63 mW, most of it in the macros as their Liberty views give it (the specification budgets 45 mW for them) | 120.70 mW |
| hit throughput, hit latency | >= 1000 per 1000 cycles, <= 7 cycles | 1000, 6 | 1000, 6 |
| mutants, coverage | 85% all and 70% control; 90% | 28 of 30 and 19 of 20; 99.93% of lines | 28 of 30 and 19 of 20; 99.93% of lines |
| four-state simulation | no control output unknown after reset | passes (70,741 checks), and fails with the core reset tied | passes |
| trace match | identical port traces | 19 of 19 stimuli on the RTL and on the final netlist | every stimulus of the revision on the RTL and on the final netlist; with the bit clear, the base's traces |

## Closed and open

Closed:

- the specification, interface, integration notes and design review table (`doc/`), with the faults found since
  RTL freeze (F1 to F6) and their covering runs;
- both Murphi models, the reference model and the trace match, the testbench, coverage and the mutant check; the
  mutant of `iommu_round_robin.sv` 25 and of `iommu_key_cache.sv` 455 are caught by directed tests, and those of
  `iommu_command.sv` 146 and `iommu_walker.sv` 434 are proved to change no output (`make mutant-proof`);
- the flow from synthesis to GDS and the hand-off views, each stage a script of the project's that saves its
  database; the outline fixed at RTL freeze; supply vias checked at the power grid and final stages;
- sign-off of the base revision (runs r6 and r7) and its committed views (`views/base/`);
- the ECO revision's patches, trace match and bench on the RTL, its netlist change with every cut point proved,
  its route and repair, and its sign-off (`SIGNOFF PASS lahore_iommu_eco`, run r9's fifth pass at commit 337b2cc)
  with its committed views (`views/eco/`).

Open:

- release 1.0: one uninterrupted `make signoff` from an empty build folder, then `make release` and the tag (run
  r10);
- the ECO revision's `lock` check is not applicable, since its sign-off runs from the patched copy;
- the ECO routes the whole block again: routing only its touched nets failed in four forms (three in
  `runs/eco_r6_run.rst`, the fourth in `runs/r9_run.rst`), and the base's repair stage likewise routes the whole
  block again (61 minutes, about 30 GB on r6; `runs/r6_run.rst`);
- the mutant of `iommu_walker.sv` 430 is neither caught nor proved: it shows only when a read response arrives for a
  walker whose read was not yet issued, which AXI4 forbids;
- four points of the `rtl` check (a 24-input population count) rest on its random runs, not on a proof;
- 70 flops whose outputs nothing reads are kept at module ports by the hierarchical synthesis.

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with `$PYTHON_EXE` that has its module,
and Python 3. `make model` also needs Debian's `rumur`.

The test command, which CI runs from a clean checkout, is

    .ci/run

It runs `signoff run signoff/lahore_iommu.toml --only lock,design,bench,mutants,coverage`, then `make mutant-proof` (the proofs of
mutants that change no output), `make ci-flow`
(synthesis, floorplan, power grid, scan swap, global placement, scan stitching and the scan enable root buffer, spare
cells, detailed placement, the floorplan and scan check and the SLVT share), then
`signoff run signoff/lahore_iommu.toml --early build/flow/4_place.odb`. Beside these, in the background at 4 threads, `make eco-ci` synthesizes the ECO revision and runs its sign-off configuration's `lock`, `design` and `bench` from the patched copy and `--early` on its synthesized netlist. On a clean clone of commit 9de8ef5, with an empty HOME, `.ci/run` passed its 5 steps in 940 s (812 s at c744d4a).

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement; each stage saves a database under `build/flow/` and reruns only when its inputs' content changes |
| `make cts`, `global_route`, `detail_route`, `route_repair`, `final`, `gds` | the clock gate clones, the scan enable tree, the clock tree and the scan order by clock leaf, routing, the repair stage on the routed database (extraction, slew, tie nets, setup, hold and removal repair, routing again, slew check), filler and extraction, and the GDS |
| `make ci-flow` | placement, then `scripts/check_floorplan.tcl` and `scripts/vt_share.tcl` |
| `make views` | the hand-off views of both revisions: GDS, abstract LEF, a Liberty timing model for each corner (each written in a session of its own, from the `func` SDC without its driving cell), netlist, SPEF and the SDC of each mode, in `build/flow/views/` (base) and `build/flow/eco/views/` (ECO); `views-base` and `views-eco` write one |
| `make own-checks` | insertion delay, SLVT share and floorplan check of the final database, scan shift, four-state and netlist trace simulations |
| `make signoff` | both revisions: the base to GDS, then side by side the base's views, own checks and sign-off (`make signoff-base`) and the ECO revision's stages, views, own checks and sign-off (`make eco-signoff`); `FLOW_DIR` selects another build folder |
| `make release` | after `make signoff`, the release bars of both revisions (`signoff run --release`), side by side, in `build/flow/release/` and `build/flow/eco/release/` |
| `make scan-shift-check`, `four-state-check`, `trace-check`, `eco-wires-check` | the own checks on a broken input, which must fail (`eco-wires-check`: the ECO route's wire check on its final database with one net's wires taken away) |
| `make picture` | the layout picture of the placed block |
| `make bench-depths` | the testbench at `PENDING_DEPTH` 24 and 40 |
| `make mutant-proof` | the proofs that surviving mutants change no output of their module |
| `make eco-src`, `eco-trace`, `eco-trace-same`, `eco-bench` | the ECO revision `key_wb_skip`: its patches applied to a copy of the sources, its trace match, the base revision's traces with the bit clear, and its testbench |
| `make eco-synth`, `eco`, `eco-gds` | the ECO on the base's final database: the patched RTL synthesized, the changed logic copied into the database with every cut point proved, placement beside its logic, scan stitching, the route (`ECO_ROUTE=block`, the default, or `nets`), filler, extraction and GDS, in `build/flow/eco/` |
| `make eco-picture` | the layout picture of the revision's final database, with the cells that the ECO and its repair added or resized marked |
| `make eco-own-checks`, `eco-signoff`, `eco-ci` | the revision's own checks, its sign-off from the patched copy with `signoff/lahore_iommu_eco.toml`, and what CI runs on it (lock, design and bench, and `--early` on its synthesized netlist) |
| `make trace` | the reference model and the RTL on every stimulus in `tests/cases/`, traces compared cycle by cycle; `TRACE_DESIGN=netlist NETLIST=...` runs a gate netlist |
| `make model` | both Murphi models (outside CI, about five minutes) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and synchronizers behind wrappers |
| `eco/` | the ECO revision's RTL, testbench and reference-model patches, and its make rules |
| `views/` | the committed abstract LEF and timing models of both revisions (`views/base/`, `views/eco/`), generated by `make views` and compared with the rebuilt ones by the sign-off |
| `tb/` | the self-checking testbench and the project's own macro models (`tb/models/`) |
| `model/` | the Python reference model, the trace compare, and the Murphi models (`model/murphi/`) |
| `tests/` | trace stimuli and counterexamples (`tests/cases/`), and the scan shift and four-state benches |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the project's floorplan, power grid, placement, clock tree, routing, repair and final stages, and the pin order |
| `scripts/` | the project's own checks, cell models for gate simulation, the layout picture, and the generator of the bump points in the sign-off configuration |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of runs that decided something |
