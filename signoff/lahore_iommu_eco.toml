# Sign-off of the ECO revision key_wb_skip. It is run from the patched copy of the sources that 'make eco-src' writes
# to $(FLOW_DIR)/eco/src ('make eco-signoff'), so that design.json, the RTL and the bench are the revision's. The
# ECO's build folder is the copy's parent, and the base flow folder the one above it. The limits are the base's; the
# implementation entries repeat signoff/lahore_iommu.toml, with the revision's new synchronized bit among the
# crossings.
include = "signoff/lahore_iommu.limits.toml"
design = "design.json"

[vars]
eco = ".."
base = "../.."

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO starts from the base's final database. Ports, pins, their order, the outline and the clock tree stay as
# they were: the new flops are spare flops that already hang on clock leaves, so the tree gains no cell and no sink.
# The spare flops take the names of the registers they become, which the clock tree comparison sees as sinks that
# left and came: those names are the exceptions.
#
# The ECO routes only the nets that it touches, on M2 to M6, so the supply grid on M8 and M9, with the vias from M7
# up, stays exactly as the base has it. M7 and V6 are not frozen: a rerouted net loses the base's wires there.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_*", "u_regs/control_key_wb_skip*", "u_regs/key_wb_skip_synchronizer/*"]
reason = "spare flops renamed after the revision's three new registers; each keeps its place and its clock leaf"

# at most 300 cells added or moved (specification, ECO revision)
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# a late change routes its own nets and leaves the rest: at most 1,000 nets, 3% of the 32,582 that the revision's
# whole-block route of release 1.1 took up
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 1000

# modes
[[mode]]
name = "func"
sdc = ["constraints/lahore_iommu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lahore_iommu.shift.sdc"]

# memories, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts; the shift constraints hold core_rst_n at 1, so only apb_presetn crosses there"

# single bits between the register bus and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_translate", "u_regs.control_key_check", "u_regs.control_key_wb_skip", "u_regs.fault_rx.ready", "u_regs.core_side_ready"]
reason = "control and status bits, each through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_stage2"]
to = ["u_regs.core_ready_synchronizer.sync_stage1"]
modes = ["func"]
reason = "the synchronized core reset clears core_ready's source at its assertion, when core_clk may be stopped, and reaches the register side only through core_ready's synchronizer"

# four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_tx.req", "u_regs.key_tx.req", "u_regs.fault_tx.req", "u_regs.command_rx.ack", "u_regs.key_rx.ack", "u_regs.fault_rx.ack"]
reason = "request and acknowledge of the command, key base and fault record handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_tx.data", "u_regs.key_tx.data", "u_regs.fault_tx.data", "u_regs.core_response", "u_regs.core_response_ok"]
reason = "words held by the sender from request until acknowledge, and the command response held by the core, each taken only after a synchronized handshake signal"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the 16 chains and the clock gates' test enables are added by the placement stage"

# fixed AXI4 fields
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every AXI4 transfer is a single 8-byte beat, so length, size, burst type and last are fixed"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "table entries and key records are read as aligned 8-byte words"

[[allow]]
what = "constant_output"
names = ["axi_arid[3]", "axi_awid"]
reason = "reads carry the walker number, 0 to 7, and every write-back uses ID 0"

# reserved fields
[[allow]]
what = "constant_output"
names = ["cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]",
  "out_data[81]", "out_data[82]", "out_data[83]", "out_data[84]", "out_data[85]", "out_data[86]", "out_data[87]", "out_data[88]", "out_data[89]", "out_data[90]",
  "out_data[91]", "out_data[92]", "out_data[93]", "out_data[94]", "out_data[95]", "out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]",
  "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]",
  "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]", "out_data[116]", "out_data[117]", "out_data[118]", "out_data[119]", "out_data[120]",
  "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "the reserved bits of completions and translated requests are zero"

[[allow]]
what = "unread_input"
names = ["req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]",
  "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "the reserved bits of a request are ignored"

# AXI4 responses
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so rlast carries nothing"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "EXOKAY counts as OKAY, so bit 1 alone tells an error response"

[[allow]]
what = "unread_input"
names = ["axi_rdata[2]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]",
  "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]"]
reason = "these bits hold no field of a table entry nor of the key record in either half of a key word, so they are ignored"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp"]
reason = "write responses are only counted, and neither their ID nor their response code is used"

[power]
workload = "test=workload"

# The die's bumps stand on a 50 um grid for each rail, with the VSS grid offset by half a pitch, and are 16 um
# wide. Each bump feeds the block's M9 straps of its rail that pass under it, at its centre and 8 um either side.
# The lists below are generated by 'python3 scripts/bump_sources.py 3.78 6.98 6.4' (the first VSS and VDD strap
# centres on M9 and their pitch, from flow/pdn.tcl); '--check signoff/lahore_iommu.toml' compares them.
sources.VDD = [
  ["M9", 19.78, 17.0], ["M9", 19.78, 25.0], ["M9", 19.78, 33.0], ["M9", 26.18, 17.0], ["M9", 26.18, 25.0],
  ["M9", 26.18, 33.0], ["M9", 32.58, 17.0], ["M9", 32.58, 25.0], ["M9", 32.58, 33.0], ["M9", 19.78, 67.0],
  ["M9", 19.78, 75.0], ["M9", 19.78, 83.0], ["M9", 26.18, 67.0], ["M9", 26.18, 75.0], ["M9", 26.18, 83.0],
  ["M9", 32.58, 67.0], ["M9", 32.58, 75.0], ["M9", 32.58, 83.0], ["M9", 19.78, 117.0], ["M9", 19.78, 125.0],
  ["M9", 19.78, 133.0], ["M9", 26.18, 117.0], ["M9", 26.18, 125.0], ["M9", 26.18, 133.0], ["M9", 32.58, 117.0],
  ["M9", 32.58, 125.0], ["M9", 32.58, 133.0], ["M9", 70.98, 17.0], ["M9", 70.98, 25.0], ["M9", 70.98, 33.0],
  ["M9", 77.38, 17.0], ["M9", 77.38, 25.0], ["M9", 77.38, 33.0], ["M9", 70.98, 67.0], ["M9", 70.98, 75.0],
  ["M9", 70.98, 83.0], ["M9", 77.38, 67.0], ["M9", 77.38, 75.0], ["M9", 77.38, 83.0], ["M9", 70.98, 117.0],
  ["M9", 70.98, 125.0], ["M9", 70.98, 133.0], ["M9", 77.38, 117.0], ["M9", 77.38, 125.0], ["M9", 77.38, 133.0],
  ["M9", 122.18, 17.0], ["M9", 122.18, 25.0], ["M9", 122.18, 33.0], ["M9", 128.58, 17.0], ["M9", 128.58, 25.0],
  ["M9", 128.58, 33.0], ["M9", 122.18, 67.0], ["M9", 122.18, 75.0], ["M9", 122.18, 83.0], ["M9", 128.58, 67.0],
  ["M9", 128.58, 75.0], ["M9", 128.58, 83.0], ["M9", 122.18, 117.0], ["M9", 122.18, 125.0], ["M9", 122.18, 133.0],
  ["M9", 128.58, 117.0], ["M9", 128.58, 125.0], ["M9", 128.58, 133.0], ["M9", 173.38, 17.0], ["M9", 173.38, 25.0],
  ["M9", 173.38, 33.0], ["M9", 179.78, 17.0], ["M9", 179.78, 25.0], ["M9", 179.78, 33.0], ["M9", 173.38, 67.0],
  ["M9", 173.38, 75.0], ["M9", 173.38, 83.0], ["M9", 179.78, 67.0], ["M9", 179.78, 75.0], ["M9", 179.78, 83.0],
  ["M9", 173.38, 117.0], ["M9", 173.38, 125.0], ["M9", 173.38, 133.0], ["M9", 179.78, 117.0], ["M9", 179.78, 125.0],
  ["M9", 179.78, 133.0], ["M9", 218.18, 17.0], ["M9", 218.18, 25.0], ["M9", 218.18, 33.0], ["M9", 224.58, 17.0],
  ["M9", 224.58, 25.0], ["M9", 224.58, 33.0], ["M9", 230.98, 17.0], ["M9", 230.98, 25.0], ["M9", 230.98, 33.0],
  ["M9", 218.18, 67.0], ["M9", 218.18, 75.0], ["M9", 218.18, 83.0], ["M9", 224.58, 67.0], ["M9", 224.58, 75.0],
  ["M9", 224.58, 83.0], ["M9", 230.98, 67.0], ["M9", 230.98, 75.0], ["M9", 230.98, 83.0], ["M9", 218.18, 117.0],
  ["M9", 218.18, 125.0], ["M9", 218.18, 133.0], ["M9", 224.58, 117.0], ["M9", 224.58, 125.0], ["M9", 224.58, 133.0],
  ["M9", 230.98, 117.0], ["M9", 230.98, 125.0], ["M9", 230.98, 133.0],
]
sources.VSS = [
  ["M9", 42.18, 42.0], ["M9", 42.18, 50.0], ["M9", 42.18, 58.0], ["M9", 48.58, 42.0], ["M9", 48.58, 50.0],
  ["M9", 48.58, 58.0], ["M9", 54.98, 42.0], ["M9", 54.98, 50.0], ["M9", 54.98, 58.0], ["M9", 42.18, 92.0],
  ["M9", 42.18, 100.0], ["M9", 42.18, 108.0], ["M9", 48.58, 92.0], ["M9", 48.58, 100.0], ["M9", 48.58, 108.0],
  ["M9", 54.98, 92.0], ["M9", 54.98, 100.0], ["M9", 54.98, 108.0], ["M9", 42.18, 142.0], ["M9", 42.18, 150.0],
  ["M9", 48.58, 142.0], ["M9", 48.58, 150.0], ["M9", 54.98, 142.0], ["M9", 54.98, 150.0], ["M9", 93.38, 42.0],
  ["M9", 93.38, 50.0], ["M9", 93.38, 58.0], ["M9", 99.78, 42.0], ["M9", 99.78, 50.0], ["M9", 99.78, 58.0],
  ["M9", 106.18, 42.0], ["M9", 106.18, 50.0], ["M9", 106.18, 58.0], ["M9", 93.38, 92.0], ["M9", 93.38, 100.0],
  ["M9", 93.38, 108.0], ["M9", 99.78, 92.0], ["M9", 99.78, 100.0], ["M9", 99.78, 108.0], ["M9", 106.18, 92.0],
  ["M9", 106.18, 100.0], ["M9", 106.18, 108.0], ["M9", 93.38, 142.0], ["M9", 93.38, 150.0], ["M9", 99.78, 142.0],
  ["M9", 99.78, 150.0], ["M9", 106.18, 142.0], ["M9", 106.18, 150.0], ["M9", 144.58, 42.0], ["M9", 144.58, 50.0],
  ["M9", 144.58, 58.0], ["M9", 150.98, 42.0], ["M9", 150.98, 50.0], ["M9", 150.98, 58.0], ["M9", 157.38, 42.0],
  ["M9", 157.38, 50.0], ["M9", 157.38, 58.0], ["M9", 144.58, 92.0], ["M9", 144.58, 100.0], ["M9", 144.58, 108.0],
  ["M9", 150.98, 92.0], ["M9", 150.98, 100.0], ["M9", 150.98, 108.0], ["M9", 157.38, 92.0], ["M9", 157.38, 100.0],
  ["M9", 157.38, 108.0], ["M9", 144.58, 142.0], ["M9", 144.58, 150.0], ["M9", 150.98, 142.0], ["M9", 150.98, 150.0],
  ["M9", 157.38, 142.0], ["M9", 157.38, 150.0], ["M9", 195.78, 42.0], ["M9", 195.78, 50.0], ["M9", 195.78, 58.0],
  ["M9", 202.18, 42.0], ["M9", 202.18, 50.0], ["M9", 202.18, 58.0], ["M9", 195.78, 92.0], ["M9", 195.78, 100.0],
  ["M9", 195.78, 108.0], ["M9", 202.18, 92.0], ["M9", 202.18, 100.0], ["M9", 202.18, 108.0], ["M9", 195.78, 142.0],
  ["M9", 195.78, 150.0], ["M9", 202.18, 142.0], ["M9", 202.18, 150.0],
]

# coverage exclusions
[[coverage.exclude]]
module = "iommu_command"
text = ["end else if (is_invalidation) begin"]
reason = "the register block answers an opcode outside 1 to 5 with pslverr and never sends it to the core, so a command that starts is always a context command or an invalidation"

[[coverage.exclude]]
module = "iommu_handshake_rx"
text = ["default: begin"]
reason = "the state register has three legal codes, and no transition leads to the fourth"

[[coverage.exclude]]
module = "iommu_pending"
text = ["default: begin"]
reason = "an entry's state register has three legal codes, and no transition leads to the fourth"

[[coverage.exclude]]
module = "iommu_walker"
text = ["default: begin"]
reason = "the walker's state register uses 13 of its 16 codes, and no transition leads to the other three"

[[coverage.exclude]]
module = "iommu_walker"
text = ["if (load_response) begin"]
reason = "the pending queue answers a payload read in the cycle after it accepts it, so a walker never spends a second cycle in LOAD_WAIT"

# hand-off views: the committed abstract and timing models of the revision equal the ones that 'make views-eco'
# writes from the ECO's final database; 'make eco-src' copies views/ into the patched copy with the other sources
[[rebuilt]]
committed = "views/eco/lahore_iommu.lef"
built = "$eco/views/lahore_iommu.lef"

[[rebuilt]]
committed = "views/eco/lahore_iommu_slow.lib"
built = "$eco/views/lahore_iommu_slow.lib"

[[rebuilt]]
committed = "views/eco/lahore_iommu_fast.lib"
built = "$eco/views/lahore_iommu_fast.lib"
