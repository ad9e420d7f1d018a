# Frozen layout check

FROZEN_START ?= $(or $(BUILD),build)/flow/results/asap7/hjt_slice/base/6_final.def
FROZEN_LAYOUT ?= $(or $(BUILD),build)/eco/hjt_slice.def
FROZEN_OUT ?= $(or $(BUILD),build)/checks
FROZEN_JOBS ?= 4

.PHONY: check-frozen check-frozen-selftest

# Hold the ECO layout to the outline, pins, macros, taps and power grid of its start
check-frozen:
	@mkdir -p $(FROZEN_OUT)
	@set -o pipefail; python3 -u scripts/check_frozen.py --start $(FROZEN_START) --layout $(FROZEN_LAYOUT) \
	    2>&1 | tee $(FROZEN_OUT)/frozen.log

# Break copies of the start layout and expect the check to catch each fault
check-frozen-selftest:
	@mkdir -p $(FROZEN_OUT)/frozen_faults
	@set -o pipefail; python3 -u tests/faults/frozen_faults.py --def $(FROZEN_START) \
	    --out $(FROZEN_OUT)/frozen_faults --jobs $(FROZEN_JOBS) 2>&1 | tee $(FROZEN_OUT)/frozen_faults.log
