# LAHORE-IOMMU

LAHORE-IOMMU is the key-protected DMA address translation unit of one PCIe Gen5 x16 port of a mainframe host bridge.
It translates each inbound DMA request from a 64-bit I/O address to a 46-bit absolute address through the requesting
function's region, segment and page tables, checks the frame's storage key against the request's access key, and
records reference and change. It is one flat block, `lahore_iommu`, in ASAP7 at 1.0 GHz, with about 57,000 cells
and 17 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst), and everything seen at
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed block](runs/r15_routed.png)

Final database of run r15's base revision: macros dark, standard cells coloured by unit (pending queue blue, walkers
red, key cache green, IOTLB light blue, registers grey).

## Releases

| release | commit | run | base revision | ECO revision `key_wb_skip` |
|---|---|---|---|---|
| 1.0 | e74a203 (the commit of `make release`; flow files as at the run's commit 337b2cc) | r10, `make signoff` and `make release` from an empty build folder | `SIGNOFF PASS` | `SIGNOFF PASS` |
| 1.1 | bb2d670 (the commit of `make release`; flow files as at 34d1aa2; recorded at 61c5c0e) | r13, the stages of `make signoff` from an empty build folder, then `make release` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| mended RTL, not released | 7afe853 (sign-off; RTL as at eddd35d, flow as at 326abde) | r15, the stages of `make signoff` from an empty build folder | `SIGNOFF PASS` | `SIGNOFF OPEN` (routing, drc pending) |

Run r15 (`runs/r15_run.rst`) lays out and signs off both revisions again after three RTL mends: no request is
admitted during an invalidation's clear, the counts of older requests that a notice or an invalidation waits for stop
at zero, and `STATUS.core_ready` falls at a core reset assertion with `core_clk` stopped. Its stages ran as separate
make targets in the order that `make signoff` runs them, from an empty build folder. The base revision is signed
off. The ECO revision is not: its touched-nets route leaves corner spacing violations against the wires that it
holds, which stand in `signoff/pending`. Release 1.1 (run r13) stays the last release whose two revisions both pass,
and no release was made from r15, since the release bars allow nothing open.

## Targets and results

Figures of run r15's sign-offs at commit 7afe853 (`runs/signoff.csv`), beside release 1.1's (run r13). The census
figures (leakage, hold buffers, SLVT share) were not counted on r15.

| target (specification or this job) | limit | base, run r13 (release 1.1) | ECO revision, run r13 | base, run r15 | ECO revision, run r15 |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS; release bars PASS | PASS; release bars PASS | PASS, own checks pass | OPEN: `routing` (80 corner spacing) and `drc` (15 corner-to-corner markers), both pending; own checks pass |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 | +5.0 ps; +135.9 ps TT, +192.7 ps FF | +5.1 ps; +125.1 ps TT, +181.1 ps FF | +5.0 ps; +114.6 ps TT, +165.2 ps FF | +0.2 ps; +114.5 ps TT, +165.2 ps FF |
| hold at SS, TT and FF, 10 ps | >= +5.3 ps at FF (release 1.0's), aim +10 | +35.8 / +20.6 / +10.9 ps (shift at FF +10.8) | +29.7 / +18.6 / +10.1 ps | +30.2 / +20.8 / +10.4 ps (shift the same at FF) | +29.9 / +20.7 / +10.4 ps (shift the same at FF) |
| standard cells, final database | <= 60,000 | 56,815 | 56,889 | 56,887 | 56,956 |
| `cell_area_um2` | <= 8,725 | 8,397.7 | 8,404.0 | 8,381.2 | 8,387.4 |
| `power_mw` at the workload | <= 118.7 | 115.29 | 115.33 | 115.03 | 115.06 |
| leakage at SS, standard cells | >= 25% below r10 | 239.2 uW (census) | 255.4 uW (census) | not counted | not counted |
| hold buffers | <= 3,700 | 1,546 (census) | 1,547 (census) | not counted | not counted |
| SLVT share | <= 25% | 1.0% (census) | 1.5% (census) | 1.0% (recovery stage), own check passed | own check passed |
| insertion delay | <= 350 ps | 283.1 ps at SS | 284.7 ps at SS | 318.8 ps at SS, 234.9 ps at FF | 318.9 ps at SS, 234.9 ps at FF |
| clock slew at TT | <= 60 ps | 50.1 ps | 55.7 ps | 45.9 ps | 45.9 ps |
| static IR drop | <= 3% | 1.91% | 1.91% | 1.91% | 1.91% |
| ECO cells added or moved | <= 300 | -- | 101 | -- | 97 (33 resized) |
| nets rerouted by the ECO | <= 1,000 | -- | 32,582 | -- | 350 |
| clock nets whose wires changed | 0 | -- | 981 of 1,183 | -- | 0 of 1,136 |
| DRC, LVS, equivalence, gate simulation | clean | pass | pass | pass | DRC fails (above, pending); LVS, equivalence, gate simulation pass |
| hit throughput, hit latency | >= 1000 per 1000 cycles, <= 7 | 1000, 6 | 1000, 6 | 1000, 6 | 1000, 6 |
| mutants, coverage | 85% and 70%; 90% | 28 of 30, 19 of 20; 99.93% | the same | 28 of 30, 19 of 20; 99.93% of lines, 99.60% of branches | the same |
| trace match | identical port traces | 19 of 19, RTL and final netlist | 21 of 21, final netlist | 30 of 30, RTL and final netlist | 32 of 32, final netlist |
| outline | frozen | die 241.056 x 151.470 um; 56.6% placed | the same; 56.7% placed | the same; 56.6% placed | the same; 56.6% placed |
| ECO stages, base final database to GDS | -- | -- | about 9,600 s | -- | 1,518 s |

The ECO revision's layout picture is `runs/r15_eco_final.png`, with the cells that the ECO added or resized as black
squares and the wires of the 330 nets that it routed in red.

## Closed and open

Closed:

- release 1.0 (run r10) and everything it closed (`runs/r10_run.rst`);
- release 1.1 (run r13, commit bb2d670): both revisions `SIGNOFF PASS` with every own check passing, and both
  release bars passing;
- the three RTL mends and their tests (run r15): invalidation admission held through the clear, departure counts
  held at zero in the notice and command units, and `core_ready`'s crossing cleared by the synchronized core reset,
  with a directed case for each in the `core_reset` and `invalidate` runs of the testbench and eleven trace stimuli,
  every one of which fails on the unmended RTL; the base revision `SIGNOFF PASS` on them;
- the hold round after the repair stage (`flow/route_hold.tcl`), which repairs hold on the fresh extraction where
  routing took it under zero (run r15: -22.4 ps at FF to +10.5 ps);
- the census of a final database by cell role (`make census`, `census-check`), on release 1.0's base and on both
  revisions of r13 (`runs/census/`);
- the 70 unread flops removed from the RTL, with `make unread-flops` in CI after synthesis (F7);
- the clock tree stage's fixes: gated nets found by name (F10), LVT clock gates, `BUFx12f` leaves, each memory clocked
  from two branch levels above its neighbours' leaf (F8), hold repaired to 15 ps functional and 12 ps on scan inputs
  with the hold delay cells (F9), the scan reorder's chain end (F11) (`runs/c3_hold_and_clock_power.rst`);
- the leakage recovery stage (`flow/recover.tcl`) and the ECO's setup closure by faster Vt twins
  (`flow/eco_timing.tcl`);
- setup at SS on the input ports (F12) and hold at FF of +10 ps (F13);
- the ECO keeps the clock tree's wires (F15): the touched-nets route holds every clock net, and the own check
  `eco-clock-wires` (with its failing case `eco-clock-wires-check`) found no clock net changed on runs r14 and r15;
- the report of timing outside the change's cone beside the sign-offs (`make eco-cone-report`).

Open:

- the ECO revision is not signed off on r15: its touched-nets route, which runs in a scratch copy with the other
  wires held as special wiring, leaves corner spacing violations against them (80 router violations and 15 deck
  markers on r15, 62 and 11 on r14), listed in `signoff/pending`; the route in the block itself, with the other
  wires kept as regular wires, has not been tried (`runs/r14_run.rst`, `runs/r15_run.rst`);
- no release has been made on the mended RTL;
- whether each Vt step of the ECO's repair and setup closure lies inside the change's cone was not checked cell by
  cell;
- the integration notes give release 1.1's figures (run r13), the last build whose two revisions are both signed
  off; r15's were not carried into them;
- F14's clock driver step now serves only `ECO_ROUTE=block`, where its bound of 66 ps at SS stands for about 61 ps
  at TT on an SLVT leaf buffer, which has no faster twin;
- the memory tap is one rule for every memory (run r13 had six memories clocked 1.6 to 10.0 ps after their
  registers at FF; not counted on r15);
- the census, leakage and hold buffer figures were not counted on r15;
- release 1.0's ECO census was not made;
- release 1.1's and r15's stages were started as separate make targets, not as one `make signoff`;
- the ECO revision's `lock` check is not applicable, since its sign-off runs from the patched copy;
- the hold round (`flow/route_hold.tcl`) repeats the repair stage's hold repair and routing commands; sharing them
  would change the repair stage's inputs and rerun it, so it waits for the next layout run;
- the mutant of `iommu_walker.sv` 430 is neither caught nor proved;
- four points of the `rtl` check rest on its random runs.

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with `$PYTHON_EXE` that has its module,
and Python 3. `make model` also needs Debian's `rumur`.

The test command, which CI runs from a clean checkout, is

    .ci/run

It runs `signoff run signoff/lahore_iommu.toml --only lock,design,bench,mutants,coverage`, then `make mutant-proof` (the proofs of
mutants that change no output), `make ci-flow`
(synthesis and the unread flop check, floorplan, power grid, scan swap, global placement, scan stitching and the scan enable root buffer, spare
cells, detailed placement, the floorplan and scan check and the SLVT share), then
`signoff run signoff/lahore_iommu.toml --early build/flow/4_place.odb`. Beside these, in the background at 4 threads, `make eco-ci` synthesizes the ECO revision and runs its sign-off configuration's `lock`, `design` and `bench` from the patched copy and `--early` on its synthesized netlist. On a clean clone of release 1.0's commit e74a203, with an empty HOME, `.ci/run` passed its 5 steps in 638 s
(1,059 s at ca629d1, beside the release run's detailed route; 848 s at 7310d80).

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement; each stage saves a database under `build/flow/` and reruns only when its inputs' content changes |
| `make cts`, `global_route`, `detail_route`, `route_repair`, `route_hold`, `recover`, `final`, `gds` | the clock gate clones, the scan enable tree, the clock tree and the scan order by clock leaf, routing, the repair stage on the routed database (extraction, slew, tie nets, setup, hold and removal repair, routing again, slew check), the hold round (hold repaired again on the fresh extraction and the block routed again, only where hold is negative there), the leakage recovery by Vt twins, filler and extraction, and the GDS |
| `make ci-flow` | synthesis and `scripts/unread_flops.tcl`, then placement, `scripts/check_floorplan.tcl` and `scripts/vt_share.tcl` |
| `make unread-flops` | the synthesized database's flops whose outputs reach no output port, memory pin or read flop; any such flop fails |
| `make views` | the hand-off views of both revisions: GDS, abstract LEF, a Liberty timing model for each corner (each written in a session of its own, from the `func` SDC without its driving cell), netlist, SPEF and the SDC of each mode, in `build/flow/views/` (base) and `build/flow/eco/views/` (ECO); `views-base` and `views-eco` write one |
| `make own-checks` | insertion delay, SLVT share and floorplan check of the final database, scan shift, four-state and netlist trace simulations |
| `make signoff` | both revisions: the base to GDS, then side by side the base's views, own checks and sign-off (`make signoff-base`) and the ECO revision's stages, views, own checks and sign-off (`make eco-signoff`), then the report of timing outside the ECO's cone (`make eco-cone-report`); `FLOW_DIR` selects another build folder |
| `make release` | after `make signoff`, the release bars of both revisions (`signoff run --release`), side by side, in `build/flow/release/` and `build/flow/eco/release/` |
| `make scan-shift-check`, `four-state-check`, `trace-check`, `eco-wires-check`, `eco-clock-wires-check`, `unread-flops-check` | the own checks on a broken input, which must fail (`eco-wires-check`: the ECO route's wire check on its final database with one net's wires taken away; `eco-clock-wires-check`: the clock wire check on the revision's final database with one clock net's wire moved by one track; `unread-flops-check`: the synthesized database with a flop that drives nothing and one that reads only itself) |
| `make census`, `census-check`, `memory-clocks` | the final database's cells by role with area, leakage and workload power, the census on a table with a row missing (must fail), and each memory's clock arrival against its registers |
| `make picture` | the layout picture of the placed block |
| `make bench-depths` | the testbench at `PENDING_DEPTH` 24 and 40 |
| `make mutant-proof` | the proofs that surviving mutants change no output of their module |
| `make eco-src`, `eco-trace`, `eco-trace-same`, `eco-bench` | the ECO revision `key_wb_skip`: its patches applied to a copy of the sources, its trace match, the base revision's traces with the bit clear, and its testbench |
| `make eco-synth`, `eco`, `eco-gds` | the ECO on the base's final database: the patched RTL synthesized, the changed logic copied into the database with every cut point proved, placement beside its logic, scan stitching, the route of the touched nets in rounds with every clock wire and other wire kept, the repair on the violations and the route of its nets, setup closure by Vt twins, filler, extraction and GDS, in `build/flow/eco/`; `ECO_ROUTE=block` routes the whole block instead |
| `make eco-picture` | the layout picture of the revision's final database, with the cells that the ECO and its repair added or resized marked and the wires of the nets that it routed drawn |
| `make eco-own-checks`, `eco-signoff`, `eco-cone-report`, `eco-ci` | the revision's own checks (the base's, and every clock net with the base's wires), its sign-off from the patched copy with `signoff/lahore_iommu_eco.toml`, the endpoints outside the change's cone whose setup at SS or hold at FF moved by more than 1 ps from the base's sign-off, and what CI runs on it (lock, design and bench, and `--early` on its synthesized netlist) |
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
