TRACE_DIR := build/trace
TRACE_CASES := $(sort $(wildcard tests/cases/*.stim))
TRACE_DEPTH ?= 24
TRACE_DESIGN ?= rtl
TRACE_SOURCES ?= rtl/iommu_pkg.sv $(filter-out rtl/iommu_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
TRACE_BENCH = $(TRACE_DIR)/$(TRACE_DESIGN)_depth$(TRACE_DEPTH)/trace_tb

.PHONY: trace trace-check

# a netlist run sets TRACE_DESIGN and TRACE_SOURCES to the netlist and its cell and macro models
$(TRACE_BENCH): tests/trace_tb.sv $(TRACE_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal --x-assign 0 --x-initial 0 --top-module iommu_trace_tb \
	  -GPENDING_DEPTH=$(TRACE_DEPTH) -Mdir $(@D) -o trace_tb $(TRACE_SOURCES) tests/trace_tb.sv \
	  >$(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

# model and design on every stimulus, then a cycle-by-cycle compare
trace: $(TRACE_BENCH)
	@test -n "$(TRACE_CASES)" || (echo "trace: no stimulus in tests/cases"; exit 1)
	@status=0; \
	for stimulus in $(TRACE_CASES); do \
	  name=$$(basename $$stimulus .stim); \
	  model=$(TRACE_DIR)/$$name.model.trace; \
	  design=$(TRACE_DIR)/$$name.$(TRACE_DESIGN).trace; \
	  rm -f $$model $$design; \
	  python3 model/lahore_iommu_model.py --pending-depth $(TRACE_DEPTH) $$stimulus -o $$model || status=1; \
	  $(TRACE_BENCH) +stim=$$stimulus +trace=$$design >$(TRACE_DIR)/$$name.$(TRACE_DESIGN).log 2>&1 || status=1; \
	  printf '%-28s ' $$name; \
	  python3 model/trace.py $$model $$design || status=1; \
	done; \
	exit $$status

# the compare must fail on a trace with one wrong value
trace-check:
	sh model/test_trace_compare.sh
