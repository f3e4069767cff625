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

Release 1.0 is made, and both revisions are signed off. Run r10 is `make signoff` and then `make release` from an
empty build folder in a clean clone of commit 337b2cc (`runs/r10_run.rst`): `make signoff` (2 h 47 min) rebuilt the
base and the ECO revision to GDS and gave

    SIGNOFF PASS lahore_iommu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lahore_iommu_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

with every own check of both revisions passing (insertion delay, SLVT share, floorplan and scan check, scan shift,
four-state simulation, and the trace match on both final netlists), and `make release` (`signoff run --release` on
both) gave `SIGNOFF PASS lahore_iommu: 30 passed` and `SIGNOFF PASS lahore_iommu_eco: 30 passed`. The tag `v1.0`
marks the commit that records the run; it differs from 337b2cc only in documents, run records and the layout
picture's script. r10 repeats the runs before it: its databases from placement to the final stage, base and ECO,
equal r9's byte for byte (the GDS files differ only in their time stamps, and the ECO's synthesized netlist only in
the build folder's name in its source attributes), its views equal the committed ones under `views/base/` (from run
r6) and `views/eco/` (from run r9's fifth ECO pass) byte for byte, and both sign-offs gave r7's and r9's figures
again.

The base revision was first signed off by runs r6 and r7 (r7 at commit e87fa9a: `SIGNOFF PASS lahore_iommu`, 29
passed; `runs/r6_run.rst`, `runs/r7_run.rst`, worst paths in `runs/r6_paths.rst`). The ECO revision `key_wb_skip`
took five passes on run r9's base (`runs/r9_run.rst`); the fifth (commit 337b2cc) copied the change in with every
cut point proved, routed the whole block again, and then repaired it as the base's repair stage does (slew, setup
and hold on the extracted wires, then the block routed again). It added 136 cells (3 of them renamed spare flops, 7
of them the repair's buffers), moved 1 and resized 2: 137 added or moved, of at most 300. The ECO revision's `lock`
check is not applicable, because its sign-off runs from the patched copy in the build folder, where it finds no lock;
the base's sign-off compares the lock.

![ECO revision](runs/r9_eco_final.png)

Final database of the ECO revision (run r9, fifth pass; `make eco-picture`): the 135 cells that the ECO and its
repair added or resized as black squares, 72 of them among the key cache's cells (green, centre) and most others on
the left among the register block's and the context unit's; other cells lighter, in their units' colours.

The RTL was frozen at commit b00d6d8 with its outline (die 241.056 x 151.470 um, core 238.896 x 149.310 um). Three
RTL changes followed, each with a failing check as its reason: the walker's `level` got a reset (four-state
simulation), the walk cache registers only the variable bits of its compare tag (the `rtl` check), and, after
release 1.0, the 70 flops whose outputs nothing read are gone (`scripts/unread_flops.tcl`): the AXI4 master holds only
the read data bits that a walker reads, the command crossing carries the page instead of the whole address, the
context response is 125 bits wide, and the key base crossing has no arrival pulse.

## Targets and results

| target (specification) | limit | base revision (release run r10 at commit 337b2cc; equal to runs r6 and r7) | ECO revision `key_wb_skip` (release run r10 at commit 337b2cc; equal to run r9's fifth ECO pass) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks passed; release 30 passed | `SIGNOFF PASS`, 29 checks passed; release 30 passed |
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
- sign-off of the base revision (runs r6, r7 and r10) and its committed views (`views/base/`);
- the ECO revision's patches, trace match and bench on the RTL, its netlist change with every cut point proved,
  its route and repair, and its sign-off (`SIGNOFF PASS lahore_iommu_eco`, run r9's fifth pass and run r10) with
  its committed views (`views/eco/`);
- release 1.0: run r10, `make signoff` and `make release` from an empty build folder at commit 337b2cc, both
  revisions `SIGNOFF PASS`, tag `v1.0`.

Open:

- the ECO revision's `lock` check is not applicable, since its sign-off runs from the patched copy in the build
  folder; the locked files that it includes are the base's, which the base's sign-off compares;
- hold at FF is thin in both revisions (+5.3 ps base, +4.8 ps ECO, with the 10 ps hold uncertainty on top); a top
  level that reads the block flat may see a few picoseconds less;
- the ECO revision's input margins by port group were not measured (its worst output margins are in
  `doc/integration.rst`);
- the ECO routes the whole block again: routing only its touched nets failed in four forms (three in
  `runs/eco_r6_run.rst`, the fourth in `runs/r9_run.rst`), and the base's repair stage likewise routes the whole
  block again (61 minutes, about 30 GB on r6; `runs/r6_run.rst`);
- the mutant of `iommu_walker.sv` 430 is neither caught nor proved: it shows only when a read response arrives for a
  walker whose read was not yet issued, which AXI4 forbids;
- four points of the `rtl` check (a 24-input population count) rest on its random runs, not on a proof;
- the 70 flops whose outputs nothing read (run r6's record) are gone from the RTL since release 1.0, with the same
  port traces on every stimulus, and `scripts/unread_flops.tcl` fails a synthesized database that has such a flop; the
  block has not been built to GDS from that RTL, so the figures above are still release 1.0's.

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
`signoff run signoff/lahore_iommu.toml --early build/flow/4_place.odb`. Beside these, in the background at 4 threads, `make eco-ci` synthesizes the ECO revision and runs its sign-off configuration's `lock`, `design` and `bench` from the patched copy and `--early` on its synthesized netlist. On a clean clone of the release commit `v1.0` (e74a203), with an empty HOME, `.ci/run` passed its 5 steps in 638 s
(1,059 s at ca629d1, beside the release run's detailed route).

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement; each stage saves a database under `build/flow/` and reruns only when its inputs' content changes |
| `make cts`, `global_route`, `detail_route`, `route_repair`, `final`, `gds` | the clock gate clones, the scan enable tree, the clock tree and the scan order by clock leaf, routing, the repair stage on the routed database (extraction, slew, tie nets, setup, hold and removal repair, routing again, slew check), filler and extraction, and the GDS |
| `make ci-flow` | synthesis and `scripts/unread_flops.tcl`, then placement, `scripts/check_floorplan.tcl` and `scripts/vt_share.tcl` |
| `make unread-flops` | the synthesized database's flops whose outputs reach no output port, memory pin or read flop; any such flop fails |
| `make views` | the hand-off views of both revisions: GDS, abstract LEF, a Liberty timing model for each corner (each written in a session of its own, from the `func` SDC without its driving cell), netlist, SPEF and the SDC of each mode, in `build/flow/views/` (base) and `build/flow/eco/views/` (ECO); `views-base` and `views-eco` write one |
| `make own-checks` | insertion delay, SLVT share and floorplan check of the final database, scan shift, four-state and netlist trace simulations |
| `make signoff` | both revisions: the base to GDS, then side by side the base's views, own checks and sign-off (`make signoff-base`) and the ECO revision's stages, views, own checks and sign-off (`make eco-signoff`); `FLOW_DIR` selects another build folder |
| `make release` | after `make signoff`, the release bars of both revisions (`signoff run --release`), side by side, in `build/flow/release/` and `build/flow/eco/release/` |
| `make scan-shift-check`, `four-state-check`, `trace-check`, `eco-wires-check`, `unread-flops-check` | the own checks on a broken input, which must fail (`eco-wires-check`: the ECO route's wire check on its final database with one net's wires taken away; `unread-flops-check`: the synthesized database with a flop that drives nothing and one that reads only itself) |
| `make picture` | the layout picture of the placed block |
| `make bench-depths` | the testbench at `PENDING_DEPTH` 24 and 40 |
| `make mutant-proof` | the proofs that surviving mutants change no output of their module |
| `make eco-src`, `eco-trace`, `eco-trace-same`, `eco-bench` | the ECO revision `key_wb_skip`: its patches applied to a copy of the sources, its trace match, the base revision's traces with the bit clear, and its testbench |
| `make eco-synth`, `eco`, `eco-gds` | the ECO on the base's final database: the patched RTL synthesized, the changed logic copied into the database with every cut point proved, placement beside its logic, scan stitching, the route (`ECO_ROUTE=block`, the default, or `nets`), with `block` the repair after it (slew, setup and hold, then the block routed again), filler, extraction and GDS, in `build/flow/eco/` |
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
