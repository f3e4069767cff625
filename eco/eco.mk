# ECO revision key_wb_skip
# The frozen RTL, testbench, reference model and stimuli stay as they are. The revision's changes are patches in
# eco/, which this rule applies with 'patch -p1' to a copy of rtl/, tb/, model/ and tests/ under $(FLOW_DIR)/eco/src,
# together with design.json and signoff/, so that the copy is a project root that the sign-off command can judge.
# A hunk that does not apply exactly, without fuzz, fails the rule.

ECO_DIR := $(FLOW_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/key_wb_skip.rtl.patch eco/key_wb_skip.tb.patch eco/key_wb_skip.model.patch
ECO_INPUTS := $(shell find rtl tb model tests signoff -type f) design.json
ECO_TRACE_DIR = $(abspath $(ECO_DIR))/trace
ECO_BASE_TRACE_DIR = $(abspath $(ECO_DIR))/base_trace
# stimuli that leave CONTROL.key_wb_skip clear, whose traces must not change
ECO_SAME_CASES := $(filter-out tests/cases/key_wb_skip%,$(sort $(wildcard tests/cases/*.stim)))

.PHONY: eco-src eco-trace eco-trace-base eco-trace-same eco-bench

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb model tests signoff design.json $(ECO_SRC)/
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
