# Reset from an unknown state in Poppy

RESETX_DIR ?= $(or $(BUILD),build)/resetx
RESETX_THREADS ?= 2
RESETX_SEEDS ?= 1 2 3
RESETX_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
RESETX_NETLIST ?= $(or $(PLACED_NETLIST),$(or $(BUILD),build)/flow/hjt_slice_placed.v)
RESETX_PLACED_DEF ?= $(or $(PLACED_DEF),$(or $(BUILD),build)/flow/hjt_slice_placed.def)
RESETX_BENCH := tb/resetx/hjt_resetx_tb.sv
RESETX_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RESETX_CSR := $(filter %/hjt_csr.sv,$(RESETX_RTL))
RESETX_MODELS := $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v))
RESETX_KIT_FILES := $(sort $(wildcard $(RESETX_KIT)/asap7sc7p5t_*_RVT_*.v))

# Runs and their options
# A plain run starts every register at x. A random run starts the slice in
# two states from a seed, without its assertions, which hold only once the
# reset has reached them.
RESETX_RANDOM = --two-state=random:$(1) --two-state-module hjt_slice --two-state-no-assert
RESETX_RUNS := rtl rtl-minimum $(addprefix rtl-random-,$(RESETX_SEEDS)) gates $(addprefix gates-random-,$(RESETX_SEEDS))
RESETX_FAULTS := fault-counter-gate fault-counter-gate-random fault-short-reset

resetx_files = $(RESETX_DIR)/$(firstword $(subst -, ,$(1))).f
# The RTL is that of revision 1.3, and the netlist that of the revision that
# RESETX_NETLIST_MINOR names (0 for the 1.0 base flow).
RESETX_RTL_MINOR ?= 2
RESETX_NETLIST_MINOR ?= 0
resetx_args = $(if $(findstring random-,$(1)),$(call RESETX_RANDOM,$(lastword $(subst -, ,$(1))))) \
    $(if $(filter gates%,$(1)),-nospecify +minor=$(RESETX_NETLIST_MINOR),+minor=$(RESETX_RTL_MINOR)) $(RESETX_ARGS_$(1))

# rtl-minimum holds each reset for the shortest time that the specification
# gives under Reset paths, and fault-short-reset holds axil_rst_n one cycle less.
RESETX_ARGS_rtl-minimum := +core_reset_cycles=4 +axil_reset_cycles=2
RESETX_ARGS_fault-counter-gate-random := $(call RESETX_RANDOM,1)
RESETX_ARGS_fault-short-reset := +axil_reset_cycles=1
resetx_files_fault = $(RESETX_DIR)/$(if $(filter fault-counter%,$(1)),fault,rtl).f

.PHONY: reset-x reset-x-selftest $(addprefix reset-x-,$(RESETX_RUNS)) $(addprefix reset-x-,$(RESETX_FAULTS))

# List the models, the RTL and the bench
$(RESETX_DIR)/rtl.f: $(DESIGN_JSON) $(RESETX_RTL) $(RESETX_MODELS)
	@mkdir -p $(RESETX_DIR)
	@printf '%s\n' $(RESETX_MODELS) $(RESETX_RTL) $(RESETX_BENCH) > $@

# Give the kit's RVT cell models the names of the LVT and SLVT cells
# The kit has RVT models only, and the three flavours differ in timing alone.
$(RESETX_DIR)/cells.f: $(RESETX_KIT_FILES)
	@mkdir -p $(RESETX_DIR)/cells
	@test -n "$(RESETX_KIT_FILES)" || { echo "reset-x: no cell models in $(RESETX_KIT)"; exit 1; }
	@for vt in L SL; do for file in $(RESETX_KIT_FILES); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(RESETX_DIR)/cells/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	done; done
	@printf -- '-v %s\n' $(abspath $(RESETX_KIT_FILES)) $(abspath $(RESETX_DIR))/cells/*.v > $@

# The kit's models come in as a library, so that the project's own models
# of the clock gate and the macros take their place. The list is written on
# every run, so that a missing or stale netlist is always reported.
.PHONY: $(RESETX_DIR)/gates.f
$(RESETX_DIR)/gates.f: $(RESETX_DIR)/cells.f $(RESETX_MODELS)
	@if [ ! -e $(RESETX_NETLIST) ]; then \
	  echo "reset-x: no placed netlist $(RESETX_NETLIST), write it with make eqcheck"; exit 1; fi
	@if [ -e $(RESETX_PLACED_DEF) ] && [ $(RESETX_PLACED_DEF) -nt $(RESETX_NETLIST) ]; then \
	  echo "reset-x: $(RESETX_NETLIST) is older than $(RESETX_PLACED_DEF), write it again with make eqcheck"; exit 1; fi
	@{ cat $<; printf '%s\n' $(RESETX_MODELS) $(abspath $(RESETX_NETLIST)) $(RESETX_BENCH); } > $@

# Counters behind a clock gate whose enable has lost both resets
# Taking core_reset alone out is not seen at the ports, because the sweep
# that follows every core reset zeroes the counters through the same gate.
$(RESETX_DIR)/fault.f: $(RESETX_DIR)/rtl.f $(RESETX_CSR)
	@mkdir -p $(RESETX_DIR)/fault
	@sed 's/\.enable      ((|step\[i\]) | zero_counters | core_reset),/.enable      (|step[i]),/' \
	    $(RESETX_CSR) > $(RESETX_DIR)/fault/hjt_csr.sv
	@if [ "$$(diff $(RESETX_CSR) $(RESETX_DIR)/fault/hjt_csr.sv | grep -c '^>')" != 1 ]; then \
	  echo "reset-x: the counter gate of $(RESETX_CSR) no longer matches the fault"; exit 1; fi
	@sed 's|^$(RESETX_CSR)$$|$(RESETX_DIR)/fault/hjt_csr.sv|' $< > $@

# A run passes on exit 0 with RESETX PASS as its last line
$(addprefix reset-x-,$(RESETX_RUNS)): reset-x-%: $(RESETX_DIR)/rtl.f
	@$(MAKE) --no-print-directory $(call resetx_files,$*)
	@echo "reset-x: run $*"
	@start=$$(date +%s); \
	poppy sim -f $(call resetx_files,$*) --top hjt_resetx_tb --threads $(RESETX_THREADS) \
	  --build-threads $(RESETX_THREADS) $(call resetx_args,$*) > $(RESETX_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^\[[0-9]+\] (resets|rst_n|axil_rst_n|build_ready)' $(RESETX_DIR)/$*.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(RESETX_DIR)/$*.log | grep -qx 'RESETX PASS' \
	    && ! grep -qE 'RESETX FAIL|ERROR' $(RESETX_DIR)/$*.log; then \
	  echo "reset-x-$*: PASS in $$seconds s"; \
	else \
	  grep -E 'RESETX FAIL|ERROR|error:' $(RESETX_DIR)/$*.log | head -8; \
	  echo "reset-x-$*: FAIL (exit $$status) in $$seconds s, see $(RESETX_DIR)/$*.log"; exit 1; \
	fi

# A fault run passes when the bench reports an output or a register read as
# unknown or wrong; a build error does not count
$(addprefix reset-x-,$(RESETX_FAULTS)): reset-x-%: $(RESETX_DIR)/rtl.f
	@$(MAKE) --no-print-directory $(call resetx_files_fault,$*)
	@echo "reset-x: run $*, which must fail"
	@poppy sim -f $(call resetx_files_fault,$*) --top hjt_resetx_tb --threads $(RESETX_THREADS) \
	  --build-threads $(RESETX_THREADS) +minor=1 $(RESETX_ARGS_$*) > $(RESETX_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'RESETX FAIL' $(RESETX_DIR)/$*.log | head -4; \
	if [ $$status -ne 0 ] && grep -q '^RESETX FAIL: edge' $(RESETX_DIR)/$*.log && ! grep -q 'error:' $(RESETX_DIR)/$*.log; then \
	  echo "reset-x-$*: PASS, the bench caught the fault"; \
	else \
	  echo "reset-x-$*: FAIL (exit $$status), the bench missed the fault, see $(RESETX_DIR)/$*.log"; exit 1; \
	fi

reset-x:
	@passed=0; failed=0; \
	for run in $(RESETX_RUNS); do \
	  if $(MAKE) --no-print-directory reset-x-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "reset-x: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

reset-x-selftest:
	@passed=0; failed=0; \
	for run in $(RESETX_FAULTS); do \
	  if $(MAKE) --no-print-directory reset-x-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "reset-x-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
