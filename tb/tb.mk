# Top-level testbench in Verilator

BENCH_TOP    := hjt_slice_tb
BENCH_DIR    := build/tb
BENCH_BIN    := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_JOBS   := 2
BENCH_PERIOD := 1.2195
BENCH_RUNS   := workload traffic latency arbiter reset_core reset_axil reset_both backpressure clear errors cases probes

BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_MODELS := $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v)
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# These builds read the RTL, so the bench may also watch the banks inside it
BENCH_DEFINES := +define+RTL_HIERARCHY

# The reset runs start from zero here. The RTL's assertions hold only once a
# reset has reached them, so random starts are left to the gate-level runs.

# The errors run with one hash bit of the reference model inverted
BENCH_ARGS_break := +test=errors +break_model=1

# A log passes when its last line, Verilator's own lines aside, is BENCH PASS
define bench_judge
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -q 'BENCH FAIL' $(1) \
  && ! grep -qE '%Error|Assertion failed' $(1)
endef

.PHONY: bench bench-build bench-break bench-takes $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

# Build without optimization. The top module compiles to one large C++ file
# that took 18 minutes at Verilator's default -Os and 40 seconds at -O0, and
# every run still takes about a second.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(DESIGN_JSON) tb/tb.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP)"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) -CFLAGS -O0 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_DEFINES) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/build.log | head -20; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@echo "bench: run $*"
	@start=$$(date +%s); \
	$(BENCH_BIN) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^FIGURE' $(BENCH_DIR)/$*.log || true; \
	if $(call bench_judge,$(BENCH_DIR)/$*.log); then \
	  echo "bench-$*: PASS in $$seconds s"; \
	else \
	  grep -E 'BENCH FAIL|%Error' $(BENCH_DIR)/$*.log | head -8; \
	  echo "bench-$*: FAIL in $$seconds s, see $(BENCH_DIR)/$*.log"; exit 1; \
	fi

bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if $(MAKE) --no-print-directory bench-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Count the edges on which several banks take a slot
# The sign-off's bench builds cannot look inside the design, so these two
# runs of the RTL bench carry the monitor, and fail on a count of 0.
bench-takes: bench-traffic bench-workload
	@grep '^bench: .* edges with takes in two or more banks' $(BENCH_DIR)/traffic.log $(BENCH_DIR)/workload.log

# The bench must fail when the reference model is wrong
bench-break: $(BENCH_BIN)
	@echo "bench: run errors with a broken reference model, which must fail"
	@$(BENCH_BIN) $(BENCH_ARGS_break) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/break.log 2>&1; \
	if $(call bench_judge,$(BENCH_DIR)/break.log); then \
	  echo "bench-break: FAIL, the bench passed with a broken model"; exit 1; \
	else \
	  grep 'BENCH FAIL' $(BENCH_DIR)/break.log | head -4; \
	  echo "bench-break: PASS, the bench caught the broken model"; \
	fi
