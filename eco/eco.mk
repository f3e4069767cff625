# ECO revision key_wb_skip
# The frozen RTL, testbench, reference model and stimuli stay as they are. The revision's changes are patches in
# eco/, which this rule applies with 'patch -p1' to a copy of rtl/, tb/, model/ and tests/ under $(FLOW_DIR)/eco/src,
# together with design.json, constraints/ and signoff/, so that the copy is a project root that the sign-off command
# can judge.
# A hunk that does not apply exactly, without fuzz, fails the rule.

ECO_DIR := $(FLOW_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/key_wb_skip.rtl.patch eco/key_wb_skip.tb.patch eco/key_wb_skip.model.patch
ECO_INPUTS := $(shell find rtl tb model tests signoff constraints -type f) design.json
ECO_TRACE_DIR = $(abspath $(ECO_DIR))/trace
ECO_BASE_TRACE_DIR = $(abspath $(ECO_DIR))/base_trace
# stimuli that leave CONTROL.key_wb_skip clear, whose traces must not change
ECO_SAME_CASES := $(filter-out tests/cases/key_wb_skip%,$(sort $(wildcard tests/cases/*.stim)))

.PHONY: eco-src eco-trace eco-trace-base eco-trace-same eco-bench

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb model tests signoff constraints design.json $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	sha256sum $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied.txt

# the reference model and the ECO RTL on every stimulus of the patched copy, compared cycle by cycle
eco-trace: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/trace.mk trace TRACE_DIR=$(ECO_TRACE_DIR) \
	  TRACE_DEPTH=$(TRACE_DEPTH)

# the frozen RTL on the stimuli of the frozen copy, in a folder of its own
eco-trace-base:
	$(MAKE) --no-print-directory trace TRACE_DIR=$(ECO_BASE_TRACE_DIR) TRACE_DEPTH=$(TRACE_DEPTH)

# with the bit clear, the ECO RTL gives the frozen RTL's port trace on every stimulus that leaves it clear
eco-trace-same: eco-trace eco-trace-base
	@test -n "$(ECO_SAME_CASES)" || (echo "eco-trace-same: no stimulus in tests/cases"; exit 1)
	@status=0; \
	for stimulus in $(ECO_SAME_CASES); do \
	  name=$$(basename $$stimulus .stim); \
	  printf '%-28s ' $$name; \
	  python3 model/trace.py $(ECO_BASE_TRACE_DIR)/$$name.rtl.trace $(ECO_TRACE_DIR)/$$name.rtl.trace || status=1; \
	done; \
	exit $$status

# the testbench runs of design.json on the patched copy, judged by the sign-off command
eco-bench: $(ECO_SRC)/applied.txt
	cd $(ECO_SRC) && signoff run signoff/lahore_iommu.toml --only bench -j $(THREADS) \
	  --out $(abspath $(ECO_DIR))/signoff_bench

# physical ECO
# The patched RTL is synthesized with the flow's own synthesis settings into $(ECO_DIR)/orfs, and flow/eco.tcl
# then copies what changed into the base final database $(FLOW_DIR)/6_final.odb. Its outputs go to $(ECO_DIR).
ECO_ORFS_WORK := $(ECO_DIR)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/lahore_iommu/base
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_ORFS_WORK)) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ECO_OPENROAD := FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: eco-synth eco eco-gds eco-signoff

# The file list is read when the recipe runs, after the patches have been applied.
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/applied.txt flow/config.mk flow/synth.tcl flow/sync_reset_map.v
	rm -rf $(ECO_ORFS_WORK)
	$(call timed,eco_synth,$(ECO_ORFS) synth \
	  VERILOG_FILES='$(ECO_SRC)/rtl/iommu_pkg.sv $(filter-out $(ECO_SRC)/rtl/iommu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))')
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_DIR)/1_synth.v

# both synthesized netlists as BLIF with their hierarchy, for the comparison in flow/eco_logic.tcl
$(ECO_DIR)/base.blif: $(FLOW_DIR)/1_synth.v flow/eco_blif.tcl
	@mkdir -p $(@D)
	ECO_NETLIST=$< ECO_BLIF=$@ yosys -q -c flow/eco_blif.tcl

$(ECO_DIR)/patched.blif: $(ECO_DIR)/1_synth.v flow/eco_blif.tcl
	ECO_NETLIST=$< ECO_BLIF=$@ yosys -q -c flow/eco_blif.tcl

# the ECO on the base final database, in three OpenROAD sessions: the netlist change, placement and scan chains
# (flow/eco.tcl); the route of the changed nets in a scratch design (flow/eco_route_nets.tcl); their wiring in the
# patched database, filler, the final files and extraction (flow/eco_final.tcl). The scan chain order comes from the
# base's clock tree stage. The base database is frozen: it is read as it stands and never rebuilt from here, so it
# is no prerequisite.
ECO_SCRIPTS := flow/eco.tcl flow/eco_logic.tcl flow/eco_route.tcl flow/corners.tcl $(FUNC_SDC)

$(ECO_DIR)/6_eco_placed.odb: $(FLOW_DIR)/reports/scan_chains.txt $(ECO_DIR)/base.blif $(ECO_DIR)/patched.blif \
  $(ECO_SCRIPTS)
	@test -f $(FLOW_DIR)/6_final.odb || (echo "eco: no base database $(FLOW_DIR)/6_final.odb"; exit 1)
	$(call timed,eco,ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco.tcl)

$(ECO_DIR)/eco_scratch_routed.def: $(ECO_DIR)/6_eco_placed.odb flow/eco_route_nets.tcl
	$(call timed,eco_route,ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco_route_nets.tcl)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_scratch_routed.def flow/eco_final.tcl flow/eco_route.tcl flow/supply_vias.tcl \
  flow/corners.tcl $(FUNC_SDC)
	$(call timed,eco_final,ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco_final.tcl)

eco: $(ECO_DIR)/6_final.odb

# GDS of the ECO, by the same KLayout step as the base's
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(ECO_DIR)/klayout_tech.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) \
	  --reference-dir $(abspath $(ECO_DIR))
	$(call timed,eco_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lahore_iommu \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$(ECO_DIR)/6_final.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

eco-gds: $(ECO_DIR)/6_final.gds

# sign-off of the ECO revision, from the patched copy, with its own configuration; SIGNOFF_ARGS adds options
# (--only, --early FILE)
eco-signoff: $(ECO_SRC)/applied.txt
	cd $(ECO_SRC) && signoff run signoff/lahore_iommu_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) \
	  --out $(abspath $(ECO_DIR))/signoff
