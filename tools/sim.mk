# Top-level testbench in Poppy

POPPY_DIR     := build/tb/poppy
POPPY_FILES   := $(POPPY_DIR)/files.f
POPPY_THREADS := 2
POPPY_RUNS    := workload traffic latency arbiter reset_core reset_axil reset_both backpressure clear errors cases probes
POPPY_PERIOD  := 1.2195

# These runs read the RTL, so the bench may also watch the banks inside it
POPPY_DEFINES := +define+RTL_HIERARCHY

# Every run starts with all registers unknown, so the reset runs show that
# the resets alone bring the slice to a known state. A two-state random start
# trips the RTL's assertions before the reset has reached them.

.PHONY: bench-fourstate $(addprefix bench-fourstate-,$(POPPY_RUNS))

# List the macro and cell models, the revision's RTL in the order of its design description, and the bench
$(POPPY_FILES): $(DESIGN_JSON) rev-1.3
	@mkdir -p $(POPPY_DIR)
	@python3 -c 'import json, glob; design = json.load(open("$(DESIGN_JSON)")); print("\n".join(sorted(glob.glob("tb/macros/*.v")) + sorted(glob.glob("tb/cells/*.v")) + design["files"] + design["bench"]["files"]))' > $@

$(addprefix bench-fourstate-,$(POPPY_RUNS)): bench-fourstate-%: $(POPPY_FILES)
	@echo "bench-fourstate: run $*"
	@poppy sim -f $(POPPY_FILES) --top hjt_slice_tb --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) $(POPPY_DEFINES) \
	  $(POPPY_ARGS_$*) +test=$* +period_ns=$(POPPY_PERIOD) > $(POPPY_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(POPPY_DIR)/$*.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(POPPY_DIR)/$*.log; then \
	  echo "bench-fourstate-$*: PASS"; \
	else \
	  grep -E 'BENCH FAIL|ERROR' $(POPPY_DIR)/$*.log | head -8; \
	  echo "bench-fourstate-$*: FAIL (exit $$status), see $(POPPY_DIR)/$*.log"; exit 1; \
	fi

bench-fourstate: $(POPPY_FILES)
	@passed=0; failed=0; \
	for run in $(POPPY_RUNS); do \
	  if $(MAKE) --no-print-directory bench-fourstate-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench-fourstate: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
