# ECO revision key_wb_skip
# The frozen RTL, testbench, reference model and stimuli stay as they are. The revision's changes are patches in
# eco/, which this rule applies with 'patch -p1' to a copy of rtl/, tb/, model/ and tests/ under $(FLOW_DIR)/eco/src,
# together with design.json and every other folder that it or the sign-off configuration names (doc/, flow/,
# constraints/, signoff/, views/), so that the copy is a project root that the sign-off command can judge.
# A hunk that does not apply exactly, without fuzz, fails the rule.

ECO_DIR := $(FLOW_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/key_wb_skip.rtl.patch eco/key_wb_skip.tb.patch eco/key_wb_skip.model.patch
ECO_COPIED := rtl tb model tests signoff constraints views doc flow
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f) design.json runs/signoff.csv
ECO_TRACE_DIR = $(abspath $(ECO_DIR))/trace
ECO_BASE_TRACE_DIR = $(abspath $(ECO_DIR))/base_trace
# stimuli that leave CONTROL.key_wb_skip clear, whose traces must not change
ECO_SAME_CASES := $(filter-out tests/cases/key_wb_skip%,$(sort $(wildcard tests/cases/*.stim)))

.PHONY: eco-src eco-trace eco-trace-base eco-trace-same eco-bench

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPIED) design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/runs
	cp runs/signoff.csv $(ECO_SRC)/runs/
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
# Every ECO session runs at THREADS (8 by default) but the routers', which run at ROUTE_THREADS: a router gives the
# same wiring again only at the same count.
ECO_OPENROAD := FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: eco-synth eco eco-gds eco-signoff

# The synthesis reruns only when the patched RTL or the synthesis scripts change in content, not when eco-src copies
# the sources again for a change elsewhere (a stimulus, the sign-off configuration).
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/applied.txt flow/config.mk flow/synth.tcl flow/sync_reset_map.v FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/config.mk flow/synth.tcl flow/sync_reset_map.v; echo '$(DONT_USE)'; \
	  cd $(ECO_SRC) && sha256sum rtl/*.sv; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The file list is read when the recipe runs, after the patches have been applied.
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.stamp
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
# base's clock tree stage. The base final database is read as it stands and never written here; from an empty
# build folder, make builds it first by the base flow.
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.odb
$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/5_cts.odb

ECO_SCRIPTS := flow/eco.tcl flow/eco_logic.tcl flow/corners.tcl $(FUNC_SDC)

# Each stage's stamp holds the hash of its inputs, and is rewritten only when that changes, as in the base flow.
define eco_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(ECO_DIR)/eco.stamp: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/scan_chains.txt $(ECO_DIR)/base.blif \
  $(ECO_DIR)/patched.blif $(ECO_SCRIPTS) FORCE
	$(eco_stamp)

$(ECO_DIR)/6_eco_placed.odb: $(ECO_DIR)/eco.stamp
	$(call timed,eco,ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco.tcl)

# ECO_ROUTE selects the route: nets (the nets that the change touches, with every other wire kept; the default) or
# block (the whole block routed again, then repaired and routed again).
ECO_ROUTE ?= nets

# One route pass: rounds of flow/eco_route_nets.tcl, each a session of its own at the routers' thread count, in
# which status 3 asks for another round with more held nets released, and round 8 is the last. Arguments: the tag,
# the placed DEF and the change list with the nets to route.
define eco_route_rounds
@mkdir -p $(FLOW_DIR)/logs
@rm -f $(ECO_DIR)/reports/$(1)_released_nets.txt
@for round in 1 2 3 4 5 6 7 8; do \
  start=$$(date +%s); log=$(FLOW_DIR)/logs/$(1)_$$round.log; \
  ECO_ROUTE_TAG=$(1) ECO_ROUTE_IN=$(2) ECO_ROUTE_NETS=$(3) ECO_ROUTE_ROUND=$$round \
    ECO_DIR=$(ECO_DIR) FLOW_DIR=$(FLOW_DIR) \
    openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route_nets.tcl > $$log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$(1)_$$round $$seconds" >> $(FLOW_DIR)/stage_times.txt; \
  grep '^eco route:' $$log; \
  if [ $$status -eq 0 ]; then echo "$(1) done in round $$round"; exit 0; fi; \
  if [ $$status -ne 3 ]; then tail -30 $$log; echo "$(1) failed in round $$round"; rm -f $@; exit 1; fi; \
done; echo "$(1): no round left"; rm -f $@; exit 1
endef

# One splice: the pass's wiring into the placed database, checked and extracted (flow/eco_splice.tcl). Arguments:
# the placed database, the pass's tag, the change list, the output database and its SPEF.
define eco_splice
$(call timed,$(2)_splice,ECO_SPLICE_IN=$(1) ECO_SPLICE_DEF=$(ECO_DIR)/$(2)_routed.def ECO_SPLICE_NETS=$(3) \
  ECO_SPLICE_RELEASED=$(ECO_DIR)/reports/$(2)_released_nets.txt ECO_SPLICE_OUT=$(4) ECO_SPLICE_SPEF=$(5) \
  $(ECO_OPENROAD) flow/eco_splice.tcl)
endef

ECO_SPLICE_SCRIPTS := flow/eco_splice.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/eco_clock_wires.tcl \
  flow/corners.tcl $(FUNC_SDC)

ifeq ($(ECO_ROUTE),nets)
# the netlist change's nets
$(ECO_DIR)/eco_route.stamp: $(ECO_DIR)/6_eco_placed.odb flow/eco_route_nets.tcl flow/eco_route.tcl FORCE
	$(eco_stamp)

$(ECO_DIR)/eco_route_routed.def: $(ECO_DIR)/eco_route.stamp
	$(call eco_route_rounds,eco_route,$(ECO_DIR)/6_eco_placed.def,$(ECO_DIR)/reports/eco_changes.txt)

$(ECO_DIR)/eco_splice.stamp: $(ECO_DIR)/eco_route_routed.def $(ECO_SPLICE_SCRIPTS) FORCE
	$(eco_stamp)

$(ECO_DIR)/6_eco_spliced.odb: $(ECO_DIR)/eco_splice.stamp
	$(call eco_splice,$(ECO_DIR)/6_eco_placed.odb,eco_route,$(ECO_DIR)/reports/eco_changes.txt,$@,$(ECO_DIR)/reports/eco_spliced.spef)

# the repair's cells, placed with every other cell held, and their nets routed by a second pass
$(ECO_DIR)/eco_repair.stamp: $(ECO_DIR)/6_eco_spliced.odb flow/eco_repair_nets.tcl flow/corners.tcl flow/wire_rc.tcl \
  $(FUNC_SDC) FORCE
	$(eco_stamp)

$(ECO_DIR)/6_eco_repair_placed.odb: $(ECO_DIR)/eco_repair.stamp
	$(call timed,eco_repair,ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco_repair_nets.tcl)

$(ECO_DIR)/eco_repair_route.stamp: $(ECO_DIR)/6_eco_repair_placed.odb flow/eco_route_nets.tcl flow/eco_route.tcl FORCE
	$(eco_stamp)

$(ECO_DIR)/eco_repair_route_routed.def: $(ECO_DIR)/eco_repair_route.stamp
	$(call eco_route_rounds,eco_repair_route,$(ECO_DIR)/6_eco_repair_placed.def,$(ECO_DIR)/reports/eco_repair_changes.txt)

$(ECO_DIR)/eco_repair_splice.stamp: $(ECO_DIR)/eco_repair_route_routed.def $(ECO_SPLICE_SCRIPTS) FORCE
	$(eco_stamp)

$(ECO_DIR)/6_eco_repaired.odb: $(ECO_DIR)/eco_repair_splice.stamp
	$(call eco_splice,$(ECO_DIR)/6_eco_repair_placed.odb,eco_repair_route,$(ECO_DIR)/reports/eco_repair_changes.txt,$@,$(ECO_DIR)/reports/eco_repair_check.spef)
else ifeq ($(ECO_ROUTE),block)
# The whole block routed again, as the base's repair stage does, at the routers' thread count.
$(ECO_DIR)/eco_route_block.stamp: $(ECO_DIR)/6_eco_placed.odb flow/eco_route_block.tcl flow/eco_wires.tcl \
  flow/corners.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(eco_stamp)

$(ECO_DIR)/6_eco_routed.odb: $(ECO_DIR)/eco_route_block.stamp
	$(call timed,eco_route_block,ECO_DIR=$(ECO_DIR) \
	  FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route_block.tcl)

# The repair after the block's route (slew, setup and hold on the routed wires, then the block routed again), as the
# base's repair stage, at the routers' thread count.
$(ECO_DIR)/eco_repair.stamp: $(ECO_DIR)/6_eco_routed.odb flow/eco_repair.tcl flow/eco_wires.tcl flow/corners.tcl \
  flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(eco_stamp)

$(ECO_DIR)/6_eco_repaired.odb: $(ECO_DIR)/eco_repair.stamp
	$(call timed,eco_repair,ECO_DIR=$(ECO_DIR) \
	  FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_repair.tcl)
else
$(error ECO_ROUTE must be nets or block, not $(ECO_ROUTE))
endif

# Setup closure on the repaired block by faster Vt twins, which keep each cell's footprint and pins, so that no wire
# changes.
$(ECO_DIR)/eco_timing.stamp: $(ECO_DIR)/6_eco_repaired.odb flow/eco_timing.tcl flow/corners.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(ECO_ROUTE))

$(ECO_DIR)/6_eco_timed.odb: $(ECO_DIR)/eco_timing.stamp
	$(call timed,eco_timing,ECO_ROUTE=$(ECO_ROUTE) ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco_timing.tcl)

$(ECO_DIR)/eco_final.stamp: $(ECO_DIR)/6_eco_timed.odb flow/eco_final.tcl flow/eco_wires.tcl flow/eco_clock_wires.tcl \
  flow/supply_vias.tcl flow/corners.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(ECO_ROUTE))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_final.stamp
	$(call timed,eco_final,ECO_ROUTE=$(ECO_ROUTE) ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) flow/eco_final.tcl)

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

$(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

# own checks of the revision, as on the base: insertion delay, SLVT share, floorplan and scan check against the
# base's floorplan, scan shift through every chain, four-state, and the netlist trace of the revision's stimuli; and
# the revision's clock wires against the base's
ECO_OWN_CHECKS := eco-insertion-delay eco-vt-share eco-floorplan eco-scan-shift eco-four-state eco-netlist-trace \
  eco-clock-wires
ECO_GATES := $(ECO_DIR)/gates
ECO_TRACE_SOURCES := $(ECO_GATES)/6_final/trace/lahore_iommu_wrapper.v $(ECO_GATES)/6_final/trace/lahore_iommu_netlist.v \
  $(ECO_GATES)/asap7_cells_verilator.v
.PHONY: eco-own-checks $(ECO_OWN_CHECKS)

eco-insertion-delay: $(ECO_DIR)/6_final.odb
	INSERTION_ODB=$(ECO_DIR)/6_final.odb INSERTION_SPEF=$(ECO_DIR)/6_final.spef $(OPENROAD) scripts/insertion_delay.tcl

eco-vt-share: $(ECO_DIR)/6_final.odb
	VT_ODB=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/vt_share.tcl

# the wire check of flow/eco_wires.tcl on the final database with one net's wires taken away, where it must fail
.PHONY: eco-wires-check
eco-wires-check: $(ECO_DIR)/6_final.odb
	ECO_WIRES_ODB=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/eco_wires_bad.tcl

# every clock net of the revision with the base's wires, shape for shape (flow/eco_clock_wires.tcl); the -check
# target moves one clock net's wire in memory, where the check must fail
.PHONY: eco-clock-wires-check
eco-clock-wires: $(ECO_DIR)/6_final.odb $(FLOW_DIR)/6_final.odb
	CLOCK_WIRES_ODB=$(ECO_DIR)/6_final.odb CLOCK_WIRES_BASE=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/eco_clock_wires.tcl

eco-clock-wires-check: $(ECO_DIR)/6_final.odb $(FLOW_DIR)/6_final.odb
	CLOCK_WIRES_ODB=$(ECO_DIR)/6_final.odb CLOCK_WIRES_BASE=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/eco_clock_wires_bad.tcl

eco-floorplan: $(ECO_DIR)/6_final.odb
	CHECK_ODB=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

eco-scan-shift: $(ECO_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_DIR)/6_final.v GATES_DIR=$(ECO_GATES)

eco-four-state: $(ECO_DIR)/6_final.v
	$(MAKE) --no-print-directory four-state NETLIST=$(ECO_DIR)/6_final.v GATES_DIR=$(ECO_GATES)

# the reference model and the final netlist of the revision on every stimulus of the patched copy
eco-netlist-trace: $(ECO_DIR)/6_final.v $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory NETLIST=$(ECO_DIR)/6_final.v GATES_DIR=$(ECO_GATES) $(ECO_TRACE_SOURCES)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/trace.mk trace TRACE_DESIGN=netlist \
	  TRACE_DIR=$(abspath $(ECO_DIR))/trace TRACE_DEPTH=$(TRACE_DEPTH) \
	  TRACE_SOURCES='$(abspath $(ECO_TRACE_SOURCES)) $(MACRO_MODELS)'

eco-own-checks: $(ECO_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(ECO_DIR)/own_checks.txt
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(FLOW_DIR)/logs/$$check.log 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$check $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/own_checks.txt; \
	done; exit $$status

# sign-off of the revision, from the patched copy, with its own configuration, beside its own checks. SIGNOFF_ARGS
# adds options (--only, --early FILE). The figures that --record writes to the copy's runs/signoff.csv go back into
# the checkout's, in place of the revision's earlier rows.
eco-signoff: $(ECO_SRC)/applied.txt $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds views-eco
	@status=0; \
	  ( start=$$(date +%s); $(MAKE) --no-print-directory eco-own-checks > $(FLOW_DIR)/logs/eco_own_checks.log 2>&1; \
	    own=$$?; echo "eco_own_checks $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/stage_times.txt; exit $$own ) & own_pid=$$!; \
	  start=$$(date +%s); \
	  ( cd $(ECO_SRC) && signoff run signoff/lahore_iommu_eco.toml -j $(THREADS) $(or $(SIGNOFF_ARGS),--record) \
	    --out $(abspath $(ECO_DIR))/signoff ) 2>&1 | tee $(FLOW_DIR)/logs/eco_signoff.log || status=1; \
	  echo "eco_signoff $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/stage_times.txt; \
	  if [ -z "$(SIGNOFF_ARGS)" ]; then \
	    { grep -v '^lahore_iommu_eco,' runs/signoff.csv; grep '^lahore_iommu_eco,' $(ECO_SRC)/runs/signoff.csv; } \
	      > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv; \
	  fi; \
	  wait $$own_pid || status=1; \
	  cat $(ECO_DIR)/own_checks.txt; \
	  exit $$status

# Timing outside the change's cone, beside the two sign-offs: endpoints whose setup at SS or hold at FF moved by
# more than 1 ps from the base's, and the cells that the revision added, removed, moved and resized. The cone is every
# endpoint that a changed, released, new or resized net or cell reaches (scripts/eco_cone.tcl).
ECO_CONE_CHANGES := $(addprefix $(ECO_DIR)/reports/,eco_changes.txt eco_repair_changes.txt eco_timing_changes.txt \
  $(if $(filter nets,$(ECO_ROUTE)),eco_route_released_nets.txt eco_repair_route_released_nets.txt))
BASE_SIGNOFF_DIR := build/signoff/lahore_iommu
.PHONY: eco-cone-report
eco-cone-report: $(ECO_DIR)/6_final.odb
	CONE_ODB=$(ECO_DIR)/6_final.odb CONE_CHANGES='$(ECO_CONE_CHANGES)' CONE_OUT=$(ECO_DIR)/reports/eco_cone.txt \
	  $(OPENROAD) scripts/eco_cone.tcl
	python3 scripts/eco_cone_report.py --base $(BASE_SIGNOFF_DIR)/timing --eco $(ECO_DIR)/signoff/timing \
	  --cone $(ECO_DIR)/reports/eco_cone.txt --frozen $(ECO_DIR)/signoff/report.json --out $(ECO_DIR)/reports/eco_cone_timing.txt
	cat $(ECO_DIR)/reports/eco_cone_timing.txt

# what every landing runs on the revision: its sources and bench from the patched copy (lock, design, bench), and
# its constraints on its synthesized netlist (--early)
.PHONY: eco-ci
eco-ci: $(ECO_DIR)/1_synth.v
	cd $(ECO_SRC) && signoff run signoff/lahore_iommu_eco.toml --only lock,design,bench -j $(THREADS) \
	  --out $(abspath $(ECO_DIR))/signoff_ci
	cd $(ECO_SRC) && signoff run signoff/lahore_iommu_eco.toml --early $(abspath $(ECO_DIR))/1_synth.v

# layout picture of the revision's final database, with the cells that the ECO and its repair added or resized
# marked (black squares) and the wires of the nets that its route passes routed (red) over the other cells in
# lighter colours
ECO_PICTURE_NETS := $(if $(filter nets,$(ECO_ROUTE)),$(addprefix $(ECO_DIR)/reports/,eco_changes.txt \
  eco_route_released_nets.txt eco_repair_changes.txt eco_repair_route_released_nets.txt))
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/6_final.odb
	PICTURE_ODB=$(ECO_DIR)/6_final.odb PICTURE_CSV=$(ECO_DIR)/picture.csv \
	  PICTURE_MARKS='$(ECO_DIR)/reports/eco_changes.txt $(ECO_DIR)/reports/eco_repair_changes.txt' \
	  PICTURE_NETS='$(ECO_PICTURE_NETS)' $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(ECO_DIR)/picture.csv $(ECO_DIR)/eco_final.png
