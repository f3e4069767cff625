source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays
# Each array becomes one register per entry before the memory passes, which would otherwise join the writes of
# several entries into one wide word: run r3a's netlist named the pending queue's pages entry_page[0..2][0..415] for
# the RTL's 24 entries of 52 bits, and 104 of them found no partner in the compare with the RTL. proc is also a Tcl
# command, so it is called through yosys.
yosys proc
memory_collect
memory_map

# one flop for each register bit of the RTL
# opt_merge joins flops with the same inputs, and the joined flop keeps one name: on run r5 axi_rready and
# axi_bready became one flop, and the compare of the netlist with the RTL failed every register that read the
# dropped one. keep stops the merge until the flops are mapped, and flops that drive nothing still go.
setattr -set keep 1 -set rtl_register 1 t:\$*dff*

# every module is kept, so that cell names carry their unit
keep_hierarchy
# State machines keep the RTL's encoding, so that every state register has the name and width that it has in the
# RTL and the compare of the final netlist with the RTL matches it by name (run r3a: the walkers' recoded states,
# 104 one-hot flops for 32 state bits, found no partner).
synth -flatten -nofsm -run :fine

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# clock gates from register enables
# Registers whose reset overrides the enable stay ungated. The gate's test enable is tied low here and
# joined to scan_en when the chains are stitched.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# registers keep their RTL names
# Each flop takes the name of the single-bit wire that it drives. rename is also a Tcl command, so it is called
# through yosys.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# technology mapping
techmap -map $::env(LATCH_MAP_FILE)
# The library has no flop with a synchronous reset. Left to abc, the reset was folded into the next-state logic,
# and two bits of a settle counter came out as Q AND NOT Q during reset, which four-state simulation leaves unknown.
# Each reset is therefore one library gate at the flop's D pin, and abc maps the rest without it.
techmap -map flow/sync_reset_map.v
dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -unset keep -unset rtl_register a:rtl_register
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
