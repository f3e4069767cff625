# LAHORE-IOMMU

LAHORE-IOMMU is the key-protected DMA address translation unit of one PCIe Gen5 x16 port of a mainframe host bridge.
It translates each inbound DMA request from a 64-bit I/O address to a 46-bit absolute address through the requesting
function's region, segment and page tables, checks the frame's storage key against the request's access key, and
records reference and change. It is one flat block, `lahore_iommu`, in ASAP7 at 1.0 GHz, with about 51,000 cells
and 17 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst), and everything seen at
the ports and registers in [doc/interface.rst](doc/interface.rst).

![placed block](runs/p4_placed.png)

Placed layout of run p4: macros dark, standard cells coloured by unit (pending queue blue, walkers red, key cache
green, IOTLB light blue, registers grey).

## Status

The design is not signed off. The RTL, the testbench, the reference model and the protocol models are complete at
full size, and the flow runs through synthesis, floorplan, power grid, scan and placement. Timing is not met after
placement, and the clock tree, routing, GDS, the ECO revision and the hand-off views are not built yet.

FIGURES

## Targets and results

TARGETS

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
