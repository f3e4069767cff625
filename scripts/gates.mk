NETLIST ?= $(FLOW_DIR)/6_final.v
GATES_DIR ?= $(FLOW_DIR)/gates
GATES_WORK = $(GATES_DIR)/$(basename $(notdir $(NETLIST)))
CELL_MODELS = $(GATES_DIR)/asap7_cells.v
TRACE_CELL_MODELS = $(GATES_DIR)/asap7_cells_verilator.v
MACRO_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: gate-netlist scan-shift scan-shift-check four-state four-state-check

# cell models of every flavour, made from the platform's at build time
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 $@

$(TRACE_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --behavioural $@

# netlist of an earlier database, written to build/gates/4_place.v for NETLIST_ODB=build/flow/4_place.odb
gate-netlist:
	@test -n "$(NETLIST_ODB)" || (echo "gate-netlist: set NETLIST_ODB"; exit 1)
	mkdir -p $(GATES_DIR)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST_OUT=$(GATES_DIR)/$(basename $(notdir $(NETLIST_ODB))).v \
	  openroad -no_init -no_splash -exit -threads 2 scripts/write_netlist.tcl

# every chain shifts a sequence back out after exactly its traced length
scan-shift: $(NETLIST) $(CELL_MODELS) tests/scan_shift_tb.sv scripts/gate_netlist.py
	sh scripts/scan_shift.sh $(NETLIST) $(GATES_WORK)/scan $(CELL_MODELS) $(MACRO_MODELS)

# the shift check must fail on a chain whose middle flop takes its scan input from the next chain
scan-shift-check: $(NETLIST) $(CELL_MODELS) tests/scan_shift_tb.sv scripts/gate_netlist.py
	mkdir -p $(GATES_WORK)/scan_broken
	python3 scripts/gate_netlist.py break-scan $(NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) --chain 7 \
	  -o $(GATES_WORK)/scan_broken/netlist.v
	@if sh scripts/scan_shift.sh $(GATES_WORK)/scan_broken/netlist.v $(GATES_WORK)/scan_broken $(CELL_MODELS) \
	  $(MACRO_MODELS); then echo "scan-shift-check: FAIL, the broken chain passed"; exit 1; fi
	@grep -q '^FAIL chain 7:' $(GATES_WORK)/scan_broken/scan_shift.log && \
	  grep -q 'scan-shift: FAIL, 1 of 16 chains' $(GATES_WORK)/scan_broken/scan_shift.log || \
	  (echo "scan-shift-check: FAIL, the simulation did not single out chain 7"; exit 1)
	@echo "scan-shift-check: PASS, chain 7 is reported broken"

# no handshake output unknown after reset, with every flop and memory starting unknown
four-state: $(NETLIST) $(CELL_MODELS) tests/four_state_tb.sv
	sh scripts/four_state.sh $(NETLIST) $(GATES_WORK)/four_state $(CELL_MODELS) $(MACRO_MODELS)

# the four-state check must fail when the core reset synchronizer never asserts
four-state-check: $(NETLIST) $(CELL_MODELS) tests/four_state_tb.sv scripts/gate_netlist.py
	mkdir -p $(GATES_WORK)/four_state_tied
	python3 scripts/gate_netlist.py tie-reset $(NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --synchronizer u_core_reset -o $(GATES_WORK)/four_state_tied/netlist.v
	@if sh scripts/four_state.sh $(GATES_WORK)/four_state_tied/netlist.v $(GATES_WORK)/four_state_tied \
	  $(CELL_MODELS) $(MACRO_MODELS); then echo "four-state-check: FAIL, the tied reset passed"; exit 1; fi
	@grep -q '^FAIL req_ready has 1 unknown bits' $(GATES_WORK)/four_state_tied/four_state.log || \
	  (echo "four-state-check: FAIL, no unknown req_ready reported"; exit 1)
	@echo "four-state-check: PASS, the tied reset is reported"

# netlist traces: make trace TRACE_DESIGN=netlist [NETLIST=...]
# The netlist is renamed, and a lahore_iommu wrapper takes the bench's PENDING_DEPTH and stops the run when it is
# not the depth that the netlist was built with.
GATES_TRACE_SOURCES = $(GATES_WORK)/trace/lahore_iommu_wrapper.v $(GATES_WORK)/trace/lahore_iommu_netlist.v \
  $(TRACE_CELL_MODELS) $(MACRO_MODELS)

$(GATES_WORK)/trace/lahore_iommu_wrapper.v: $(NETLIST) scripts/gate_netlist.py
	mkdir -p $(@D)
	python3 scripts/gate_netlist.py wrapper $(NETLIST) --output-netlist $(@D)/lahore_iommu_netlist.v \
	  --output-wrapper $@

$(GATES_WORK)/trace/lahore_iommu_netlist.v: $(GATES_WORK)/trace/lahore_iommu_wrapper.v

ifeq ($(TRACE_DESIGN),netlist)
TRACE_SOURCES := $(GATES_TRACE_SOURCES)
$(TRACE_DIR)/netlist_depth$(TRACE_DEPTH)/trace_tb: $(GATES_TRACE_SOURCES)
endif
