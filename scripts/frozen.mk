# Frozen layout check

FROZEN_START ?= $(or $(BUILD),build)/flow/results/asap7/hjt_slice/base/6_final.def
FROZEN_LAYOUT ?= $(or $(BUILD),build)/eco/hjt_slice.def
FROZEN_OUT ?= $(or $(BUILD),build)/checks
FROZEN_JOBS ?= 4

.PHONY: check-frozen check-frozen-1.2 check-frozen-1.3 check-frozen-1000 check-frozen-1.5 check-frozen-1.5-1000 \
    check-frozen-selftest

# Hold the ECO layout to the outline, pins, macros, taps and power grid of its start
check-frozen:
	@mkdir -p $(FROZEN_OUT)
	@set -o pipefail; python3 -u scripts/check_frozen.py --start $(FROZEN_START) --layout $(FROZEN_LAYOUT) \
	    2>&1 | tee $(FROZEN_OUT)/frozen.log

# Hold the 820 MHz bin of release 1.2 to the same parts of the 1.0 database
check-frozen-1.2:
	@$(MAKE) --no-print-directory check-frozen FROZEN_LAYOUT=$(or $(BUILD),build)/eco-1.2/hjt_slice.def \
	    FROZEN_OUT=$(or $(BUILD),build)/checks/frozen-1.2

# Hold the 820 MHz bin of release 1.3 to the same parts of the 1.0 database
check-frozen-1.3:
	@$(MAKE) --no-print-directory check-frozen FROZEN_LAYOUT=$(or $(BUILD),build)/eco-1.3/hjt_slice.def \
	    FROZEN_OUT=$(or $(BUILD),build)/checks/frozen-1.3

# Hold the 1 GHz bin of release 1.4 to the same parts of the 1.0 database
check-frozen-1000:
	@$(MAKE) --no-print-directory check-frozen FROZEN_LAYOUT=$(or $(BUILD),build)/eco-1000/hjt_slice.def \
	    FROZEN_OUT=$(or $(BUILD),build)/checks/frozen-1000

# Hold the 820 MHz bin of release 1.5 to the same parts of the 1.0 database
check-frozen-1.5:
	@$(MAKE) --no-print-directory check-frozen FROZEN_LAYOUT=$(or $(BUILD),build)/eco-1.5/hjt_slice.def \
	    FROZEN_OUT=$(or $(BUILD),build)/checks/frozen-1.5

# Hold the 1 GHz bin of release 1.5 to the same parts of the 1.0 database
check-frozen-1.5-1000:
	@$(MAKE) --no-print-directory check-frozen FROZEN_LAYOUT=$(or $(BUILD),build)/eco-1.5-1000/hjt_slice.def \
	    FROZEN_OUT=$(or $(BUILD),build)/checks/frozen-1.5-1000

# Break copies of the start layout and expect the check to catch each fault
check-frozen-selftest:
	@mkdir -p $(FROZEN_OUT)/frozen_faults
	@set -o pipefail; python3 -u tests/faults/frozen_faults.py --def $(FROZEN_START) \
	    --out $(FROZEN_OUT)/frozen_faults --jobs $(FROZEN_JOBS) 2>&1 | tee $(FROZEN_OUT)/frozen_faults.log

# Compare the rebuilt 1.0 database with that of release 1.0
# The GDS carries the time of its writing, so the DEF, database and netlist
# stand for it.
BASE_RESULTS ?= $(or $(BUILD),build)/flow/results/asap7/hjt_slice/base
BASE_SUMS ?= runs/base-1.0.sha256
BASE_RELEASE ?= 1.0

.PHONY: check-base check-base-1.1 check-base-1.2 check-base-1.3 check-base-1000 check-base-selftest

check-base:
	@echo "check-base: $(BASE_RESULTS) against $(BASE_SUMS)"
	@grep -v '^#' $(BASE_SUMS) | (cd $(BASE_RESULTS) && sha256sum --check --strict) \
	    && echo "check-base: PASS, the $(BASE_RELEASE) database equals that of release $(BASE_RELEASE)" \
	    || { echo "check-base: FAIL, the rebuilt $(BASE_RELEASE) database differs from release $(BASE_RELEASE)"; exit 1; }

# Compare the rebuilt 820 MHz database of revision 1.1 with that of release 1.1
check-base-1.1:
	@$(MAKE) --no-print-directory check-base BASE_RESULTS=$(or $(BUILD),build)/eco-1.1 \
	    BASE_SUMS=runs/base-1.1.sha256 BASE_RELEASE=1.1

# Compare the rebuilt 820 MHz bin of release 1.2 with that of release 1.2
check-base-1.2:
	@$(MAKE) --no-print-directory check-base BASE_RESULTS=$(or $(BUILD),build)/eco-1.2 \
	    BASE_SUMS=runs/base-1.2.sha256 BASE_RELEASE=1.2

# Compare the rebuilt 820 MHz bin of release 1.3 with that of release 1.3
check-base-1.3:
	@$(MAKE) --no-print-directory check-base BASE_RESULTS=$(or $(BUILD),build)/eco-1.3 \
	    BASE_SUMS=runs/base-1.3.sha256 BASE_RELEASE=1.3

# Compare the rebuilt 1 GHz bin of release 1.4 with that of release 1.4
check-base-1000:
	@$(MAKE) --no-print-directory check-base BASE_RESULTS=$(or $(BUILD),build)/eco-1000 \
	    BASE_SUMS=runs/base-1000.sha256 BASE_RELEASE=1.4

# Change one byte of a copy of the DEF and expect the comparison to fail
check-base-selftest:
	@rm -rf $(FROZEN_OUT)/base_fault && mkdir -p $(FROZEN_OUT)/base_fault
	@cp $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.v $(FROZEN_OUT)/base_fault/
	@sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BASE_RESULTS)/6_final.def > $(FROZEN_OUT)/base_fault/6_final.def
	@if cmp -s $(BASE_RESULTS)/6_final.def $(FROZEN_OUT)/base_fault/6_final.def; then \
	    echo "check-base-selftest: FAIL, the plant did not change the DEF"; exit 1; fi
	@if $(MAKE) --no-print-directory check-base BASE_RESULTS=$(FROZEN_OUT)/base_fault; then \
	    echo "check-base-selftest: FAIL, a changed DEF passed"; exit 1; \
	else echo "check-base-selftest: PASS, the changed DEF was caught"; fi
