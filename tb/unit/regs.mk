# Register units testbench

regs_saved_goal := $(.DEFAULT_GOAL)
regs_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

REGS_BUILD ?= $(regs_root)/build/unit/regs
REGS_JOBS ?= 2
REGS_SEED ?= 1
REGS_BANKS ?= 3 4 5
VERILATOR ?= verilator

regs_sources := $(addprefix $(regs_root)/,rtl/hjt_axil_regs.sv build/rev1.3/rtl/hjt_csr.sv rtl/hjt_clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_R.v build/rev1.3/tb/unit/hjt_axil_csr_tb.sv)

# Unknowns become random values, so that a register missed by a reset shows
# up as wrong data. Splitting the C++ functions is turned off because this
# Verilator version then loses the join of a fork inside a task.
regs_flags := --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j $(REGS_JOBS) \
  --output-split-cfuncs 0 --top-module hjt_axil_csr_tb
regs_run_flags := +verilator+rand+reset+2 +verilator+seed+$(REGS_SEED)

regs_targets := $(addprefix unit-regs-banks-,$(REGS_BANKS))

.PHONY: unit-regs unit-regs-selftest $(regs_targets)

unit-regs: $(regs_targets)

# Build and run one NUM_BANKS
$(regs_targets): unit-regs-banks-%: $(regs_sources)
	@echo "unit-regs: building for NUM_BANKS $*"
	@mkdir -p $(REGS_BUILD)/banks$*
	$(VERILATOR) $(regs_flags) -GNUM_BANKS=$* -Mdir $(REGS_BUILD)/banks$* -o sim $(regs_sources) \
	  > $(REGS_BUILD)/banks$*/build.log 2>&1 || { tail -n 30 $(REGS_BUILD)/banks$*/build.log; exit 1; }
	@echo "unit-regs: running for NUM_BANKS $*"
	$(REGS_BUILD)/banks$*/sim $(regs_run_flags) | tee $(REGS_BUILD)/banks$*/run.log
	@grep -qx 'UNIT PASS' $(REGS_BUILD)/banks$*/run.log

# Check that the checker fails when it expects a wrong reset value
unit-regs-selftest: unit-regs-banks-4
	@echo "unit-regs: expecting a wrong CTRL reset value, which must fail"
	$(REGS_BUILD)/banks4/sim $(regs_run_flags) +break_reset_value > $(REGS_BUILD)/banks4/broken.log
	@grep '^FAIL' $(REGS_BUILD)/banks4/broken.log | head -n 3
	@grep -qx 'UNIT FAIL' $(REGS_BUILD)/banks4/broken.log
	@echo "unit-regs: the broken run failed as it must"

.DEFAULT_GOAL := $(regs_saved_goal)
