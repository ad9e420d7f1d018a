# Area, threshold and cell-count targets

TARGETS_OUT ?= $(or $(BUILD),build)/targets
TARGETS_FLOW ?= $(or $(FLOW_BUILD),$(or $(BUILD),build)/flow)
TARGETS_THREADS ?= 2
TARGETS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TARGETS_FLOORPLAN_DEF ?= $(or $(FLOORPLAN_DEF),$(TARGETS_FLOW)/hjt_slice_floorplan.def)
TARGETS_PLACED_DEF ?= $(or $(PLACED_DEF),$(TARGETS_FLOW)/hjt_slice_placed.def)
TARGETS_FINAL_DEF ?= $(or $(FLOW_RESULTS),$(TARGETS_FLOW)/results/asap7/hjt_slice/base)/6_final.def
TARGETS_LEFS := $(TARGETS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(TARGETS_PLATFORM)/lef/fakeram_256x128.lef $(TARGETS_PLATFORM)/lef/fakeregfile_128x64.lef
TARGETS_OPENROAD = LEF_FILES="$(TARGETS_LEFS)" openroad -no_splash -threads $(TARGETS_THREADS) -exit

.PHONY: targets targets-placed targets-eco targets-1.2 targets-1.3 targets-1000 placed_cells targets-selftest

# Check one stage and add its results to the totals: stage, DEF, checks
# A run that stops before printing a result, or prints fewer results than
# it was given checks, counts as a failure.
targets_stage = TARGET_DEF=$(abspath $(2)) TARGET_STAGE=$(1) TARGET_CHECKS="$(3)" \
    $(TARGETS_OPENROAD) $(CURDIR)/scripts/targets.tcl 2>&1 | grep -v '^\[INFO' | tee $(TARGETS_OUT)/$(1).log; \
    status=$${PIPESTATUS[0]}; \
    good=$$(grep -cE '^targets: [a-z_]+ +$(1) +PASS ' $(TARGETS_OUT)/$(1).log); \
    bad=$$(grep -cE '^targets: [a-z_]+ +$(1) +FAIL ' $(TARGETS_OUT)/$(1).log); \
    if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then echo "targets: $(1) stopped with exit $$status before a result"; bad=1; fi; \
    if [ $$((good + bad)) -lt $(words $(3)) ]; then \
      echo "targets: $(1) gave $$((good + bad)) results for $(words $(3)) checks"; bad=$$(($(words $(3)) - good)); fi; \
    passed=$$((passed + good)); failed=$$((failed + bad))

targets_total = echo "targets: $$passed passed, $$failed failed"; test $$failed -eq 0

# Floorplan, placed and final layouts of the current build
# The cell count is the step placed_cells, so that a listed miss there hides
# no other check.
targets: $(TARGETS_FLOORPLAN_DEF)
	@mkdir -p $(TARGETS_OUT)
	@passed=0; failed=0; \
	$(call targets_stage,floorplan,$(TARGETS_FLOORPLAN_DEF),utilization); \
	$(call targets_stage,placed,$(TARGETS_PLACED_DEF),slvt); \
	if [ -e $(TARGETS_FINAL_DEF) ]; then \
	  $(call targets_stage,final,$(TARGETS_FINAL_DEF),slvt); \
	else \
	  echo "targets: final layout missing, $(TARGETS_FINAL_DEF) does not exist"; failed=$$((failed + 1)); \
	fi; \
	$(targets_total)

# Placed layout for CI
# The cell count has a step of its own, placed_cells, so that CI can list
# it as a known miss without hiding the threshold check.
targets-placed:
	@mkdir -p $(TARGETS_OUT)
	@passed=0; failed=0; \
	$(call targets_stage,placed,$(TARGETS_PLACED_DEF),slvt); \
	$(targets_total)

# SLVT share of an ECO layout: stage name, DEF
define targets_eco
	@mkdir -p $(TARGETS_OUT)
	@passed=0; failed=0; \
	if [ -e $(2) ]; then \
	  $(call targets_stage,$(1),$(2),slvt); \
	else \
	  echo "targets: $(1) layout missing, $(2) does not exist"; failed=$$((failed + 1)); \
	fi; \
	$(targets_total)
endef

# SLVT share of the 850 MHz bin
TARGETS_ECO_DEF ?= $(or $(BUILD),build)/eco/hjt_slice.def
targets-eco:
	$(call targets_eco,eco,$(TARGETS_ECO_DEF))

# SLVT share of the 820 MHz bin of release 1.2
TARGETS_ECO12_DEF ?= $(or $(BUILD),build)/eco-1.2/hjt_slice.def
targets-1.2:
	$(call targets_eco,eco12,$(TARGETS_ECO12_DEF))

# SLVT share of the 820 MHz bin of release 1.3
TARGETS_ECO13_DEF ?= $(or $(BUILD),build)/eco-1.3/hjt_slice.def
targets-1.3:
	$(call targets_eco,eco13,$(TARGETS_ECO13_DEF))

# SLVT share of the 1 GHz bin of release 1.4
# Its cells touched are held to 5% by the ECO itself (touched.txt).
TARGETS_SPEED_DEF ?= $(or $(BUILD),build)/eco-1000/hjt_slice.def
targets-1000:
	$(call targets_eco,eco1000,$(TARGETS_SPEED_DEF))
	@grep -q "^total .* of at most" $(or $(BUILD),build)/eco-1000/touched.txt 2>/dev/null \
	    || { echo "targets: eco1000 has no count of touched cells in $(or $(BUILD),build)/eco-1000/touched.txt"; exit 1; }
	@echo "targets: eco1000 cells touched: $$(grep '^total' $(or $(BUILD),build)/eco-1000/touched.txt)"

# SLVT share of the 820 MHz bin of release 1.5
TARGETS_ECO15_DEF ?= $(or $(BUILD),build)/eco-1.5/hjt_slice.def
targets-1.5:
	$(call targets_eco,eco15,$(TARGETS_ECO15_DEF))

# SLVT share of the 1 GHz bin of release 1.5
# The metal-only change adds no cell, so the count of the rounds stands.
TARGETS_ECO15_1000_DEF ?= $(or $(BUILD),build)/eco-1.5-1000/hjt_slice.def
targets-1.5-1000:
	$(call targets_eco,eco15_1000,$(TARGETS_ECO15_1000_DEF))
	@grep -q "^metal: 0 cells added, 0 removed, 0 resized or moved" $(or $(BUILD),build)/eco-1.5-1000/touched.txt 2>/dev/null \
	    || { echo "targets: eco15_1000 changed cells, see $(or $(BUILD),build)/eco-1.5-1000/touched.txt"; exit 1; }
	@echo "targets: eco15_1000 cells touched by the rounds: $$(grep '^total' $(or $(BUILD),build)/eco-1000/touched.txt)"

placed_cells:
	@mkdir -p $(TARGETS_OUT)
	@passed=0; failed=0; \
	$(call targets_stage,placed,$(TARGETS_PLACED_DEF),placed_cells); \
	$(targets_total)

# Selftest
# Each fault writes a copy just inside its limit, which must pass, and one
# just outside, which must fail. A DEF cut short must fail every check.
TARGETS_FAULTS := slvt cells_high cells_low core_high core_low
TARGETS_SELFTEST = $(TARGETS_OUT)/selftest
targets_source = $(if $(filter core_%,$(1)),$(TARGETS_FLOORPLAN_DEF),$(TARGETS_PLACED_DEF))
targets_check = $(if $(filter core_%,$(1)),utilization,$(if $(filter cells_%,$(1)),placed_cells,slvt))

# Run one check on one copy and expect a verdict: fault, copy, exit status, verdict
targets_expect = TARGET_DEF=$(abspath $(TARGETS_SELFTEST)/$(1).$(2).def) TARGET_STAGE=$(1).$(2) \
    TARGET_CHECKS=$(call targets_check,$(1)) $(TARGETS_OPENROAD) $(CURDIR)/scripts/targets.tcl \
    > $(TARGETS_SELFTEST)/$(1).$(2).log 2>&1; status=$$?; \
    grep -E '^targets: [a-z_]+ +$(1)\.$(2) ' $(TARGETS_SELFTEST)/$(1).$(2).log; \
    if [ $$status -ne $(3) ] || ! grep -qE '^targets: $(call targets_check,$(1)) +$(1)\.$(2) +$(4) ' $(TARGETS_SELFTEST)/$(1).$(2).log; then \
      echo "targets-selftest-$(1): FAIL, the $(2) copy ended with exit $$status, not $(3) and $(4)"; exit 1; fi

$(addprefix targets-selftest-,$(TARGETS_FAULTS)): targets-selftest-%: $(TARGETS_FLOORPLAN_DEF)
	@mkdir -p $(TARGETS_SELFTEST)
	@echo "targets-selftest: $* copies of $(call targets_source,$*)"
	@set -o pipefail; SOURCE_DEF=$(abspath $(call targets_source,$*)) FAULT=$* OUT_DIR=$(abspath $(TARGETS_SELFTEST)) \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/targets_faults.tcl 2>&1 | tee $(TARGETS_SELFTEST)/$*.log \
	    | grep -E '^faults:|ERROR|Error' || { echo "targets-selftest-$*: FAIL, no copies written"; exit 1; }
	@$(call targets_expect,$*,pass,0,PASS)
	@$(call targets_expect,$*,fail,1,FAIL)
	@rm -f $(TARGETS_SELFTEST)/$*.pass.def $(TARGETS_SELFTEST)/$*.fail.def
	@echo "targets-selftest-$*: PASS"

targets-selftest-cut:
	@mkdir -p $(TARGETS_SELFTEST)
	@echo "targets-selftest: placed DEF cut after 3 MB"
	@head -c 3000000 $(TARGETS_PLACED_DEF) > $(TARGETS_SELFTEST)/cut.def
	@TARGET_DEF=$(abspath $(TARGETS_SELFTEST)/cut.def) TARGET_STAGE=cut TARGET_CHECKS="slvt placed_cells" \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/targets.tcl > $(TARGETS_SELFTEST)/cut.log 2>&1; status=$$?; \
	grep -E 'ERROR|^targets: [a-z_]+ +cut ' $(TARGETS_SELFTEST)/cut.log; \
	if [ $$status -eq 0 ] || grep -qE '^targets: [a-z_]+ +cut +PASS ' $(TARGETS_SELFTEST)/cut.log; then \
	  echo "targets-selftest-cut: FAIL, the cut DEF ended with exit $$status"; exit 1; fi
	@rm -f $(TARGETS_SELFTEST)/cut.def
	@echo "targets-selftest-cut: PASS"

targets-selftest:
	@passed=0; failed=0; \
	for fault in $(TARGETS_FAULTS) cut; do \
	  if $(MAKE) --no-print-directory targets-selftest-$$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "targets-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
