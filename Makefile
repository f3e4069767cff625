SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR := build/flow
THREADS ?= 8
RTL_FILES := rtl/iommu_pkg.sv $(filter-out rtl/iommu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/lahore_iommu.func.sdc
SIGNOFF_CONFIG := signoff/lahore_iommu.toml

.PHONY: all synth floorplan pdn place ci-flow picture model bench-depths signoff clean FORCE
all: place

# synthesis
# The platform assigns DONT_USE_CELLS with '=', so the extra cells are given on make's command line. DFFHQx4 has
# no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/lahore_iommu/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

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

$(FLOW_DIR)/synth.stamp: flow/config.mk flow/synth.tcl $(RTL_FILES) FORCE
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

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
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

# the part of the flow that every landing runs
ci-flow: $(FLOW_DIR)/4_place.odb
	$(call timed,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	$(call timed,vt_share,VT_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) scripts/vt_share.tcl)
	@tail -2 $(FLOW_DIR)/logs/vt_share.log

# layout picture of the placed block
picture: $(FLOW_DIR)/4_place.odb
	PICTURE_ODB=$(FLOW_DIR)/4_place.odb PICTURE_CSV=$(FLOW_DIR)/picture.csv $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(FLOW_DIR)/picture.csv $(FLOW_DIR)/placed.png

# models and traces
include model/trace.mk

model:
	sh model/murphi/run.sh

bench-depths:
	sh scripts/bench_depths.sh 24 40

# The clock tree, routing and final stages write these two files.
signoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(FLOW_DIR)
