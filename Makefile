SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR := build/flow
# Thread counts are pinned: the placer and the routers give the same result again only at the same count. Synthesis
# to global route and the recovery stage run at THREADS, detailed route, the repair stage, its hold round and the final stage at
# ROUTE_THREADS.
THREADS ?= 8
ROUTE_THREADS ?= 14
RTL_FILES := rtl/iommu_pkg.sv $(filter-out rtl/iommu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/lahore_iommu.func.sdc
SIGNOFF_CONFIG := signoff/lahore_iommu.toml

PHONY_EXTRA := mutant-proof
.PHONY: $(PHONY_EXTRA) all synth floorplan pdn place cts global_route detail_route route_repair route_hold recover final gds views ci-flow unread-flops unread-flops-check own-checks $(OWN_CHECKS) picture model bench-depths signoff signoff-base clean FORCE
all: place

# synthesis
# The platform assigns DONT_USE_CELLS with '=', so the extra cells are given on make's command line. DFFHQx4 has
# no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/lahore_iommu/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# content stamps
# A stage reruns only when the hash of its inputs changes. The stamp is rewritten only then, so make sees a new
# date only then.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# stage timing and logs
define timed
@mkdir -p $(FLOW_DIR)/logs
@start=$$(date +%s); \
  $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$(1) $$seconds" >> $(FLOW_DIR)/stage_times.txt; \
  if [ $$status -ne 0 ]; then tail -30 $(FLOW_DIR)/logs/$(1).log; echo "$(1) failed after $$seconds s"; exit 1; fi; \
  echo "$(1) done in $$seconds s"
endef

OPENROAD := FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(THREADS)
ROUTE_OPENROAD := FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

$(FLOW_DIR)/synth.stamp: flow/config.mk flow/synth.tcl flow/sync_reset_map.v $(RTL_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(call timed,synth,$(ORFS) synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_DIR)/1_synth.odb

# floorplan, power grid and placement
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.odb flow/setup.tcl flow/floorplan.tcl flow/pin_order.cfg FORCE
	$(call stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call timed,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl flow/supply_vias.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call timed,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/3_pdn.odb flow/setup.tcl flow/place.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.stamp
	$(call timed,place,$(OPENROAD) flow/place.tcl)

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# clock tree, routing and the final database
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_place.odb flow/corners.tcl flow/cts.tcl flow/scan_order.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call timed,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/5_cts.odb flow/corners.tcl flow/global_route.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/global_route.stamp
	$(call timed,global_route,$(OPENROAD) flow/global_route.tcl)

$(FLOW_DIR)/detail_route.stamp: $(FLOW_DIR)/5_1_grt.odb flow/corners.tcl flow/detail_route.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/detail_route.stamp
	$(call timed,detail_route,$(ROUTE_OPENROAD) flow/detail_route.tcl)

$(FLOW_DIR)/route_repair.stamp: $(FLOW_DIR)/5_2_route.odb flow/corners.tcl flow/route_repair.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/5_3_repair.odb: $(FLOW_DIR)/route_repair.stamp
	$(call timed,route_repair,$(ROUTE_OPENROAD) flow/route_repair.tcl)

$(FLOW_DIR)/route_hold.stamp: $(FLOW_DIR)/5_3_repair.odb flow/corners.tcl flow/route_hold.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/5_3_hold.odb: $(FLOW_DIR)/route_hold.stamp
	$(call timed,route_hold,$(ROUTE_OPENROAD) flow/route_hold.tcl)

$(FLOW_DIR)/recover.stamp: $(FLOW_DIR)/5_3_hold.odb flow/corners.tcl flow/recover.tcl scripts/leakage.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/5_4_recover.odb: $(FLOW_DIR)/recover.stamp
	$(call timed,recover,$(OPENROAD) flow/recover.tcl)

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/5_4_recover.odb flow/corners.tcl flow/final.tcl flow/supply_vias.tcl $(FUNC_SDC) FORCE
	$(call stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(call timed,final,$(ROUTE_OPENROAD) flow/final.tcl)

cts: $(FLOW_DIR)/5_cts.odb
global_route: $(FLOW_DIR)/5_1_grt.odb
detail_route: $(FLOW_DIR)/5_2_route.odb
route_repair: $(FLOW_DIR)/5_3_repair.odb
route_hold: $(FLOW_DIR)/5_3_hold.odb
recover: $(FLOW_DIR)/5_4_recover.odb
final: $(FLOW_DIR)/6_final.odb

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so its technology file is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(name).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_DIR)/klayout_tech.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) \
	  --reference-dir $(abspath $(FLOW_DIR))
	$(call timed,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lahore_iommu \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$(FLOW_DIR)/6_final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

gds: $(FLOW_DIR)/6_final.gds

# hand-off views: GDS, abstract LEF, a timing model for each corner, netlist, parasitics and the constraints of each
# mode, for the base revision (views-base) and the ECO revision (views-eco)
include flow/views.mk

# the part of the flow that every landing runs
# The unread flop check runs as soon as synthesis is done, before the placement that takes most of the time.
ci-flow: $(FLOW_DIR)/1_synth.odb
	$(call timed,unread_flops,UNREAD_ODB=$(FLOW_DIR)/1_synth.odb $(OPENROAD) scripts/unread_flops.tcl)
	@tail -2 $(FLOW_DIR)/logs/unread_flops.log
	$(MAKE) --no-print-directory $(FLOW_DIR)/4_place.odb
	$(call timed,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	$(call timed,vt_share,VT_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) scripts/vt_share.tcl)
	@tail -2 $(FLOW_DIR)/logs/vt_share.log

# flops whose outputs reach no output port, memory pin or read flop
unread-flops: $(FLOW_DIR)/1_synth.odb
	UNREAD_ODB=$(FLOW_DIR)/1_synth.odb $(OPENROAD) scripts/unread_flops.tcl

# the unread flop check must fail on the synthesized database with two flops added, one whose output drives nothing
# and one that reads only itself
UNREAD_CHECK_DIR := $(FLOW_DIR)/unread_flops_check

unread-flops-check: $(FLOW_DIR)/1_synth.odb
	mkdir -p $(UNREAD_CHECK_DIR)
	PLANT_ODB=$(FLOW_DIR)/1_synth.odb PLANTED_ODB=$(UNREAD_CHECK_DIR)/planted.odb $(OPENROAD) scripts/unread_flops_plant.tcl
	@if UNREAD_ODB=$(UNREAD_CHECK_DIR)/planted.odb $(OPENROAD) scripts/unread_flops.tcl > $(UNREAD_CHECK_DIR)/check.log 2>&1; \
	  then cat $(UNREAD_CHECK_DIR)/check.log; echo "unread-flops-check: FAIL, the planted flops passed"; exit 1; fi
	@grep -qx 'unread planted_open_flop' $(UNREAD_CHECK_DIR)/check.log && \
	  grep -qx 'unread planted_loop_flop' $(UNREAD_CHECK_DIR)/check.log && \
	  grep -qx 'unread_flops: FAIL' $(UNREAD_CHECK_DIR)/check.log || \
	  (cat $(UNREAD_CHECK_DIR)/check.log; echo "unread-flops-check: FAIL, the planted flops are not both reported"; exit 1)
	@echo "unread-flops-check: PASS, both planted flops are reported"

# census of the final database by cell role (count, area, leakage at SS and TT, power at the workload from the
# sign-off's power table), and each memory's clock arrival against the registers on its paths
CENSUS_POWER ?= build/signoff/lahore_iommu/power/instances.tsv
.PHONY: census census-check memory-clocks

census: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/reports
	CENSUS_ODB=$(FLOW_DIR)/6_final.odb CENSUS_SPEF=$(FLOW_DIR)/6_final.spef CENSUS_POWER=$(CENSUS_POWER) \
	  CENSUS_OUT=$(FLOW_DIR)/reports/census.txt $(OPENROAD) scripts/census.tcl

# the census must fail on a power table that lacks one cell's row
census-check: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/census_check
	sed 2d $(CENSUS_POWER) > $(FLOW_DIR)/census_check/instances.tsv
	@if CENSUS_ODB=$(FLOW_DIR)/6_final.odb CENSUS_SPEF=$(FLOW_DIR)/6_final.spef \
	  CENSUS_POWER=$(FLOW_DIR)/census_check/instances.tsv CENSUS_OUT=$(FLOW_DIR)/census_check/census.txt \
	  $(OPENROAD) scripts/census.tcl > $(FLOW_DIR)/census_check/census.log 2>&1; then \
	  echo "census-check: FAIL, the census read a table with a row missing"; exit 1; fi
	@grep -q "have no row in" $(FLOW_DIR)/census_check/census.log || \
	  (tail -5 $(FLOW_DIR)/census_check/census.log; echo "census-check: FAIL, the census stopped for another reason"; exit 1)
	@echo "census-check: PASS, $$(grep -o '[0-9]* instances of the database have no row' $(FLOW_DIR)/census_check/census.log)"

memory-clocks: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/reports
	MEMORY_ODB=$(FLOW_DIR)/6_final.odb MEMORY_SPEF=$(FLOW_DIR)/6_final.spef \
	  MEMORY_OUT=$(FLOW_DIR)/reports/memory_clocks.txt $(OPENROAD) scripts/memory_clocks.tcl

# layout picture of the placed block
picture: $(FLOW_DIR)/4_place.odb
	PICTURE_ODB=$(FLOW_DIR)/4_place.odb PICTURE_CSV=$(FLOW_DIR)/picture.csv $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(FLOW_DIR)/picture.csv $(FLOW_DIR)/placed.png

# models and traces
include model/trace.mk
include scripts/gates.mk
include eco/eco.mk

model:
	sh model/murphi/run.sh

bench-depths:
	sh scripts/bench_depths.sh 24 40

# mutants that change no output, proved equal to their original module
mutant-proof:
	python3 scripts/mutant_proof.py --work $(FLOW_DIR)/mutant_proof

# sign-off
# The project's own checks run first, each to its own log, and a line each goes to own_checks.txt. The command
# then judges the final database. The target fails if any of them fails.
OWN_CHECKS := insertion-delay final-vt-share final-floorplan scan-shift four-state netlist-trace

insertion-delay: $(FLOW_DIR)/6_final.odb
	INSERTION_ODB=$(FLOW_DIR)/6_final.odb INSERTION_SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD) scripts/insertion_delay.tcl

final-vt-share: $(FLOW_DIR)/6_final.odb
	VT_ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/vt_share.tcl

final-floorplan: $(FLOW_DIR)/6_final.odb
	CHECK_ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

netlist-trace: $(FLOW_DIR)/6_final.v
	$(MAKE) --no-print-directory trace TRACE_DESIGN=netlist TRACE_DIR=$(FLOW_DIR)/trace NETLIST=$(FLOW_DIR)/6_final.v

$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

own-checks: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(FLOW_DIR)/own_checks.txt
	@status=0; for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(FLOW_DIR)/logs/$$check.log 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$check $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/own_checks.txt; \
	done; exit $$status

# Both revisions: the base to GDS, then the ECO revision's stages to GDS (eco/eco.mk) beside the base's views, then
# both sign-offs side by side, each beside its own checks, and the report of timing outside the ECO's cone. The ECO's
# route passes run with no sign-off beside them, since a router and a sign-off together can overrun the machine's
# 48 GB. The target fails if either revision fails.
signoff:
	$(MAKE) --no-print-directory $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory -j2 views-base eco-gds
	@status=0; $(MAKE) --no-print-directory -k -j2 signoff-base eco-signoff || status=1; \
	  $(MAKE) --no-print-directory eco-cone-report || status=1; exit $$status

signoff-base: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds views-base
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	  ( start=$$(date +%s); $(MAKE) --no-print-directory own-checks > $(FLOW_DIR)/logs/own_checks.log 2>&1; own=$$?; \
	    echo "own_checks $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/stage_times.txt; exit $$own ) & own_pid=$$!; \
	  start=$$(date +%s); \
	  signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) --record 2>&1 | tee $(FLOW_DIR)/logs/signoff.log || status=1; \
	  echo "signoff $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/stage_times.txt; \
	  wait $$own_pid || status=1; \
	  cat $(FLOW_DIR)/own_checks.txt; \
	  exit $$status

# The release bars of both revisions (signoff run --release), on what make signoff built and judged, side by side,
# each in a folder of its own. Nothing may be open.
.PHONY: release release-base release-eco
release:
	$(MAKE) --no-print-directory -k -j2 release-base release-eco

release-base: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	@mkdir -p $(FLOW_DIR)/logs
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) --release --out $(FLOW_DIR)/release 2>&1 | \
	  tee $(FLOW_DIR)/logs/release.log

release-eco: $(ECO_SRC)/applied.txt $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
	@mkdir -p $(FLOW_DIR)/logs
	( cd $(ECO_SRC) && signoff run signoff/lahore_iommu_eco.toml -j $(THREADS) --release \
	  --out $(abspath $(ECO_DIR))/release ) 2>&1 | tee $(FLOW_DIR)/logs/eco_release.log

clean:
	rm -rf $(FLOW_DIR)
