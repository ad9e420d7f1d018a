# Floorplan and scan checks

CHECKS_OUT ?= $(or $(BUILD),build)/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_DEF ?= $(or $(BUILD),build)/flow/hjt_slice_placed.def
CHECK_NETLIST ?= $(or $(BUILD),build)/flow/synth/hjt_slice.v
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef

CHECK_ENV = LEF_FILES="$(CHECK_LEFS)" SYNTH_NETLIST=$(abspath $(CHECK_NETLIST)) \
    FLOW_CONFIG=$(CURDIR)/flow/config.mk INTERFACE_DOC=$(CURDIR)/doc/interface.rst

.PHONY: check-floorplan check-floorplan-selftest flow-checks-selftest

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; $(CHECK_ENV) PLACED_DEF=$(abspath $(CHECK_DEF)) \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(CHECKS_OUT)/floorplan.log

# Break copies of the placed DEF and expect the check to catch each fault
check-floorplan-selftest:
	@mkdir -p $(CHECKS_OUT)/faults
	$(CHECK_ENV) python3 -u tests/faults/floorplan_faults.py --def $(abspath $(CHECK_DEF)) \
	    --check scripts/check_floorplan.tcl --out $(abspath $(CHECKS_OUT))/faults --jobs $(CHECK_THREADS)

# Plant faults in copies of the project and expect the flow's design checks to stop each
FLOW_CHECKS_JOBS ?= 4
FLOW_CHECKS_THREADS ?= 2
flow-checks-selftest:
	tests/faults/flow_checks.sh --out $(CHECKS_OUT)/flow --jobs $(FLOW_CHECKS_JOBS) --threads $(FLOW_CHECKS_THREADS)
