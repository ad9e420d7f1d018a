# hjt_slice

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

# Design description of the revision that the benches and checks read
# The flow builds the 1.0 database from design.json, the start of the ECO.
DESIGN_JSON ?= design-1.5.json

-include tools/flow.mk
-include tools/views.mk
-include tools/sim.mk
-include tools/scan.mk
-include tb/tb.mk
-include tb/unit/unit.mk
-include tb/unit/regs.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/targets.mk
-include tools/equivalence.mk
-include tools/resetx.mk
-include tools/eco.mk
-include tools/functional_eco.mk
-include tools/spare_eco.mk
-include tools/spare.mk
-include tools/metal_eco.mk
-include tools/speed_eco.mk
-include tools/reset_eco.mk
-include scripts/frozen.mk
-include scripts/revision.mk
-include scripts/accept.mk

.PHONY: help test lint signoff-quick early signoff signoff-full signoff-850 signoff-1000 release scan-shift-eco scan-shift-1.2 \
    scan-shift-1.3 scan-shift-1000 scan-shift-1.5 scan-shift-1.5-1000 reset-x-1.2 reset-x-1.3 reset-x-1000 reset-x-1.5 \
    reset-x-1.5-1000 metal-layers-1.5 metal-layers-1.5-1000 images

# Run what CI runs, in lanes side by side
test:
	scripts/ci_checks.sh

help:
	@echo "make test        what CI runs: lint, unit benches, same-edge takes in the RTL bench, sign-off of the sources with coverage and mutants, flow to global placement, equivalence, early sign-off, floorplan, scan, target and reset checks"
	@echo "make model       protocol models (outside CI)"
	@echo "make place-global  flow through global placement, with the chains stitched (CI stops here)"
	@echo "make place       flow through detailed placement, with its report and picture"
	@echo "make flow-checks-selftest  plant faults in copies of the project and expect the flow's design checks to stop each"
	@echo "make scan-shift  shift a pattern through every scan chain of the placed netlist (NETLIST=... for another)"
	@echo "make signoff     the three bins from the sources, the full sign-off of each and the project's own checks"
	@echo "                 (SIGNOFF_ARGS=--record writes the figures of the sign-offs to runs/signoff.csv)"
	@echo "make release     the sign-off of the three bins with the release bars, after make signoff"
	@echo "make views       hand-off views of the three bins (GDS, LEF, netlist, SDC, SPEF and Liberty per corner), checked"
	@echo "make views-1000  the views of the 1 GHz bin alone, from make eco-1.5-1000 (or BIN1000_OUT=... of your own)"
	@echo "make views-820   the views of the 820 MHz bin alone, from make eco-1.5 (or BIN820_OUT=... of your own)"
	@echo "make views-850   the views of the 850 MHz layout alone, from make eco (or ECO_DEF, ECO_GDS, ... of your own)"
	@echo "make views-selftest  faults that the view checks must catch, on the views already made"
	@echo "make views-commit  make views, then copy the LEF and Liberty of the three bins into views/ for a commit"
	@echo "make targets     utilization at the floorplan, SLVT share and placed cells of the current layout"
	@echo "make reset-x     four-state simulation that the resets alone bring every control output to a known value"
	@echo "make eco-1.1     revision 1.1: the functional ECO on the routed 1.0 database, proved"
	@echo "make eco-1.2     820 MHz bin of release 1.2: spare cells by ECO on the 1.1 database, proved and shifted"
	@echo "make eco-1.2-accept  the sign-off's hold at FF in both modes on the 1.1 and 1.2 bins, before and after"
	@echo "make spare-report    the spare cells of the 1.2 database: kinds, ties, clocks, chains, dont_touch, reach"
	@echo "make eco-1.3     820 MHz bin of release 1.3: revision 1.3 as a metal-only change on the spares of 1.2, proved and shifted"
	@echo "make eco-1.3-accept  the sign-off's slack of the 1.2 and 1.3 bins, before and after"
	@echo "make spare-report-1.3  the spare cells of the 1.3 database: used and free, ties, clocks, chains, reach"
	@echo "make metal-layers    the GDS of the 1.2 and 1.3 bins compared layer by layer"
	@echo "make eco         850 MHz bin: timing ECO rounds on a copy of the 820 MHz bin of release 1.5, each proved equal to the RTL"
	@echo "make eco-signoff slack, electrical, clock, frozen and goal checks of the 850 MHz revision"
	@echo "make eco-1000    1 GHz bin of release 1.4: timing ECO rounds on a copy of the 820 MHz bin of 1.3, each proved"
	@echo "make eco-1000-signoff  slack, electrical, clock and frozen checks of the 1 GHz bin"
	@echo "make eco-accept-1000   the sign-off's hold and setup on every end, before and after the 1 GHz rounds"
	@echo "make spare-report-1000 the spare cells of the 1 GHz database, with the used list that its ECO writes"
	@echo "make metal-layers-1000 the GDS of the 820 MHz and 1 GHz bins of release 1.3 and 1.4 compared layer by layer"
	@echo "make eco-1.5     820 MHz bin of release 1.5: revision 1.5 as a metal-only change on the 1.3 bin, proved and shifted"
	@echo "make eco-1.5-1000  1 GHz bin of release 1.5: the same change on the 1 GHz bin of release 1.4, proved and shifted"
	@echo "make eco-accept-1.5, eco-accept-1.5-1000  the sign-off's slack on every end of each bin, before and after"
	@echo "make spare-report-1.5, spare-report-1.5-1000  the spare cells of each bin of release 1.5"
	@echo "make metal-layers-1.5, metal-layers-1.5-1000  the GDS of each bin of release 1.5 against its start, layer by layer"

# Lint the RTL
# Unused bits of wide words (hash bits, zero match fields) are normal here.
lint: rev-1.1 rev-1.3 rev-1.5
	@for design in $(sort design.json design-1.1.json $(DESIGN_JSON)); do \
	  echo "lint: RTL of $$design"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL --top-module hjt_slice \
	    $$(python3 -c "import json;print(' '.join(json.load(open('$$design'))['files']))") \
	    tb/macros/*.v tb/cells/*.v || exit 1; \
	done

# Check the sources with the sign-off command
SIGNOFF_QUICK ?= lock,design,bench,coverage,mutants
signoff-quick:
	mkdir -p $(BUILD)/signoff-quick
	signoff run signoff/hjt_slice.toml --only $(SIGNOFF_QUICK) -j $(THREADS) --out $(BUILD)/signoff-quick

# Check constraints and taps on the placed design
early: $(LAYOUT_DEF)
	mkdir -p $(BUILD)/signoff-early
	signoff run signoff/hjt_slice.toml --early $(LAYOUT_DEF) -j $(THREADS) --out $(BUILD)/signoff-early

# Rebuild every result and sign it off
# The steps run as in CI, so a step that fails stops nothing after it, and a
# miss listed in signoff/pending is named but does not fail the target. The
# flow rebuilds the 1.0 database, the functional ECO on it the 820 MHz
# database of revision 1.1, the spare ECO on that the 820 MHz bin of release
# 1.2, the metal-only change on that the 820 MHz bin of release 1.3 and the
# timing ECO rounds on a copy of it the 1 GHz bin of release 1.4, and each
# must equal that of its release. The metal-only change of revision 1.5 then
# makes the 820 MHz bin from that of 1.3 and the 1 GHz bin from that of 1.4,
# side by side, and the 850 MHz bin is round 0 of the timing ECO on a copy of
# the 820 MHz bin. Each step proves its netlist, and each bin has its own
# frozen-layout, SLVT, scan shift, reset and slack acceptance checks. The
# sign-offs run one after another, because each takes much of the memory.
# The equivalence step writes the placed 1.0 netlist that the base checks
# read.
SIGNOFF_STEPS ?= final check-base eco-1.1 check-base-1.1 eco-1.2 check-base-1.2 eco-1.3 check-base-1.3 eco-1000 \
    check-base-1000 eco-1.5+eco-1.5-1000 eco+slack-1.3 views signoff-full signoff-850 signoff-1000 eco-accept-1.5 \
    eco-accept-1.5-1000 equivalence scan-shift-final scan-shift-1.5 scan-shift-eco scan-shift-1.5-1000 targets \
    targets-1.5 targets-eco targets-1.5-1000 placed_cells reset-x reset-x-1.5 reset-x-1.5-1000 check-floorplan \
    check-frozen-1.5 check-frozen check-frozen-1.5-1000 metal-layers-1.5 metal-layers-1.5-1000 spare-report-1.5 \
    spare-report-1.5-1000 check-base-selftest scan-shift-selftest targets-selftest reset-x-selftest \
    check-frozen-selftest spare-report-1.5-selftest spare-report-1.5-1000-selftest metal-route-selftest \
    metal-layers-selftest eco-accept-selftest eco-1000-selftest bench-takes
signoff:
	scripts/ci_checks.sh $(SIGNOFF_STEPS)

# Run every check of the sign-off command on each revision
# The full sign-off peaks near 30 GB at six cores, so it runs alone.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff-full: rev-1.5 synth-1.5 eco-1.5
	signoff run signoff/hjt_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-850: rev-1.5 synth-1.5 eco
	signoff run signoff/hjt_slice_850.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D eco=$(ECO_OUT) -D base=$(FLOW_RESULTS)

signoff-1000: rev-1.5 synth-1.5 eco-1.5-1000
	signoff run signoff/hjt_slice_1000.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D eco=$(RESET1000_OUT)

# Apply the release bars to both revisions
# Each run writes into a folder of its own, so the reports of make signoff stay.
release:
	@status=0; \
	signoff run signoff/hjt_slice.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-release/hjt_slice || status=1; \
	signoff run signoff/hjt_slice_850.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-release/hjt_slice_850 \
	    -D eco=$(ECO_OUT) -D base=$(FLOW_RESULTS) || status=1; \
	signoff run signoff/hjt_slice_1000.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-release/hjt_slice_1000 \
	    -D eco=$(RESET1000_OUT) || status=1; \
	exit $$status

# Shift a pattern through every chain of the netlists of both bins
scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_OUT)/hjt_slice.v

scan-shift-1.2:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(BUILD))/eco-1.2/hjt_slice.v \
	    SCAN_RUN=$(BUILD)/scan/eco-1.2

scan-shift-1.3:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(BUILD))/eco-1.3/hjt_slice.v \
	    SCAN_RUN=$(BUILD)/scan/eco-1.3

scan-shift-1000:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(BUILD))/eco-1000/hjt_slice.v \
	    SCAN_RUN=$(BUILD)/scan/eco-1000

scan-shift-1.5:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(BUILD))/eco-1.5/hjt_slice.v \
	    SCAN_RUN=$(BUILD)/scan/eco-1.5

scan-shift-1.5-1000:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(BUILD))/eco-1.5-1000/hjt_slice.v \
	    SCAN_RUN=$(BUILD)/scan/eco-1.5-1000

# Bring every control output of the 820 MHz netlist of release 1.2 to a known value
# Release 1.2 keeps the RTL of revision 1.1, so ID reads MINOR 1.
reset-x-1.2:
	@$(MAKE) --no-print-directory reset-x RESETX_NETLIST=$(abspath $(BUILD))/eco-1.2/hjt_slice.v \
	    RESETX_PLACED_DEF=$(abspath $(BUILD))/eco-1.2/hjt_slice.def RESETX_DIR=$(BUILD)/resetx-1.2 RESETX_NETLIST_MINOR=1

# Bring every control output of the 820 MHz netlist of release 1.3 to a known value
reset-x-1.3:
	@$(MAKE) --no-print-directory reset-x RESETX_NETLIST=$(abspath $(BUILD))/eco-1.3/hjt_slice.v \
	    RESETX_PLACED_DEF=$(abspath $(BUILD))/eco-1.3/hjt_slice.def RESETX_DIR=$(BUILD)/resetx-1.3 RESETX_NETLIST_MINOR=2

# Bring every control output of the 1 GHz netlist of release 1.4 to a known value
reset-x-1000:
	@$(MAKE) --no-print-directory reset-x RESETX_NETLIST=$(abspath $(BUILD))/eco-1000/hjt_slice.v \
	    RESETX_PLACED_DEF=$(abspath $(BUILD))/eco-1000/hjt_slice.def RESETX_DIR=$(BUILD)/resetx-1000 RESETX_NETLIST_MINOR=2

# Bring every control output of the 820 MHz and 1 GHz netlists of release 1.5 to a known value
# Revision 1.5 leaves ID as it is, so it reads MINOR 2.
reset-x-1.5:
	@$(MAKE) --no-print-directory reset-x RESETX_NETLIST=$(abspath $(BUILD))/eco-1.5/hjt_slice.v \
	    RESETX_PLACED_DEF=$(abspath $(BUILD))/eco-1.5/hjt_slice.def RESETX_DIR=$(BUILD)/resetx-1.5 RESETX_NETLIST_MINOR=2

reset-x-1.5-1000:
	@$(MAKE) --no-print-directory reset-x RESETX_NETLIST=$(abspath $(BUILD))/eco-1.5-1000/hjt_slice.v \
	    RESETX_PLACED_DEF=$(abspath $(BUILD))/eco-1.5-1000/hjt_slice.def RESETX_DIR=$(BUILD)/resetx-1.5-1000 \
	    RESETX_NETLIST_MINOR=2

# Compare the GDS of each bin of release 1.5 with its start, layer by layer
metal-layers-1.5: $(RESET15_OUT)/masks.txt
	@cat $<

metal-layers-1.5-1000: $(RESET1000_OUT)/masks.txt
	@cat $<

# Shrink the layout pictures for the documents
# The committed pictures are made here from the flow's pictures.
images:
	convert $(BUILD)/flow/hjt_slice_placed.png -resize 900x -colors 256 doc/images/hjt_slice_placed.png
	convert $(BUILD)/flow/hjt_slice_routed.png -resize 900x -colors 256 doc/images/hjt_slice_routed.png
	convert $(BUILD)/eco-1.1/hjt_slice.png -resize 1100x -colors 256 doc/images/hjt_slice_routed_1.1.png
	convert $(BUILD)/eco-1.2/hjt_slice.png -resize 1100x -colors 256 doc/images/hjt_slice_routed_1.2.png
	convert $(BUILD)/eco-1.3/hjt_slice.png -resize 640x -colors 128 doc/images/hjt_slice_routed_1.3.png
	convert $(BUILD)/eco-1000/hjt_slice.png -resize 1000x -colors 64 doc/images/hjt_slice_routed_1000.png
	convert $(BUILD)/eco-1000/hjt_slice_detail.png -resize 600x -colors 128 doc/images/hjt_slice_routed_1000_csr.png
	convert $(BUILD)/eco-1.5/hjt_slice.png -resize 900x -colors 32 doc/images/hjt_slice_routed_1.5.png
	convert $(BUILD)/eco-1.5-1000/hjt_slice.png -resize 900x -colors 32 doc/images/hjt_slice_routed_1.5_1000.png
