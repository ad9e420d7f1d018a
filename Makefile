# hjt_slice

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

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

.PHONY: help test lint signoff-quick early signoff signoff-full images

# Run what CI runs, step by step
test:
	scripts/ci_checks.sh

help:
	@echo "make test        what CI runs: lint, unit benches, top bench, sign-off of the sources, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make model       protocol models (outside CI)"
	@echo "make place       flow through global placement"
	@echo "make scan-shift  shift a pattern through every scan chain of the placed netlist (NETLIST=... for another)"
	@echo "make signoff     the whole flow to GDS and the full sign-off"
	@echo "make views       hand-off views of the routed block (GDS, LEF, netlist, SDC, SPEF and Liberty per corner), checked"
	@echo "make targets     utilization at the floorplan, SLVT share and placed cells of the current layout"
	@echo "make reset-x     four-state simulation that the resets alone bring every control output to a known value"

# Lint the RTL
# Unused bits of wide words (hash bits, zero match fields) are normal here.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL --top-module hjt_slice \
	  $$(python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/macros/*.v tb/cells/*.v

# Check the sources with the sign-off command
SIGNOFF_QUICK ?= lock,design,bench,mutants
signoff-quick:
	mkdir -p $(BUILD)/signoff-quick
	signoff run signoff/hjt_slice.toml --only $(SIGNOFF_QUICK) -j $(THREADS) --out $(BUILD)/signoff-quick

# Check constraints and taps on the placed design
early: place
	mkdir -p $(BUILD)/signoff-early
	signoff run signoff/hjt_slice.toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff-early

# Rebuild every result and sign it off
# The steps run as in CI, so a step that fails stops nothing after it, and a
# miss listed in signoff/pending is named but does not fail the target. The
# equivalence step also writes the placed netlist that the scan and reset
# checks read.
SIGNOFF_STEPS ?= final views signoff-full equivalence scan-shift-final targets placed_cells reset-x \
    scan-shift-selftest targets-selftest reset-x-selftest check-floorplan
signoff:
	scripts/ci_checks.sh $(SIGNOFF_STEPS)

# Run every check of the sign-off command on the final layout
signoff-full: final
	signoff run signoff/hjt_slice.toml -j $(THREADS)

# Shrink the layout pictures for the documents
# The committed pictures are made here from the flow's pictures.
images:
	convert $(BUILD)/flow/hjt_slice_placed.png -resize 900x -colors 256 doc/images/hjt_slice_placed.png
	convert $(BUILD)/flow/hjt_slice_routed.png -resize 900x -colors 256 doc/images/hjt_slice_routed.png
