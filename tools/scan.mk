# Scan shift simulation in Poppy

SCAN_BUILD    := $(or $(BUILD),build)/scan
SCAN_FLOW     := $(or $(FLOW_BUILD),$(or $(BUILD),build)/flow)
SCAN_NETLIST  ?= $(or $(NETLIST),$(LAYOUT_NETLIST),$(SCAN_FLOW)/hjt_slice_placed.v)
SCAN_FINAL    := $(SCAN_FLOW)/results/asap7/hjt_slice/base/6_final.v
SCAN_RUN      ?= $(SCAN_BUILD)/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_EXPECTED ?= $(SCAN_RUN)/expected.txt
SCAN_DOC      ?= doc/interface.rst
SCAN_LIMIT    := $(or $(SCAN_CHAIN_LIMIT),1000)
SCAN_THREADS  := 4
SCAN_PERIOD   := 5.0
SCAN_KIT      := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_LIBRARY   = $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v $(SCAN_KIT)/empty.v)

# The kit's models go in as libraries (-v), so that the team's own clock gate
# model stands, and run without their specify blocks. Every register starts
# unknown, so a chain that does not flush shows X at its output.

.PHONY: scan-shift scan-shift-final scan-shift-selftest

scan-shift:
	@if [ ! -f $(SCAN_NETLIST) ]; then \
	  echo "scan-shift: FAIL, no netlist $(SCAN_NETLIST) (make place-global writes the global one, make equivalence the placed one, make final the final one)"; exit 1; fi
	@if [ -z "$(SCAN_LIBRARY)" ]; then echo "scan-shift: FAIL, no cell models in $(SCAN_KIT)"; exit 1; fi
	@mkdir -p $(SCAN_RUN)
	@rm -f $(addprefix $(SCAN_RUN)/,expected.txt order.txt trace.txt vt_cells.v trace.log shift.log)
	@echo "scan-shift: tracing the chains of $(SCAN_NETLIST)"
	@start=$$(date +%s); \
	python3 -u tb/scan/scan_chains.py --netlist $(SCAN_NETLIST) --models $(SCAN_LIBRARY) tb/macros/*.v tb/cells/*.v \
	  --interface $(SCAN_DOC) --limit $(SCAN_LIMIT) --out $(SCAN_RUN) 2>&1 | tee $(SCAN_RUN)/trace.log; \
	trace=$${PIPESTATUS[0]}; \
	if [ ! -s $(SCAN_EXPECTED) ]; then echo "scan-shift: FAIL, no chain lengths in $(SCAN_EXPECTED)"; exit 1; fi; \
	echo "scan-shift: simulating in Poppy, log in $(SCAN_RUN)/shift.log"; \
	poppy sim tb/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_RUN)/vt_cells.v tb/macros/*.v tb/cells/*.v \
	  $(addprefix -v ,$(SCAN_LIBRARY)) --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	  -G SCAN_CHAINS=$$(wc -l < $(SCAN_EXPECTED)) -G CHAIN_LIMIT=$(SCAN_LIMIT) \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  +expected=$(abspath $(SCAN_EXPECTED)) +period_ns=$(SCAN_PERIOD) 2>&1 \
	  | tee $(SCAN_RUN)/shift.log | grep --line-buffered -E '^scan bench: |error|not found' | sed -u 's/^scan bench:/scan-shift:/'; \
	simulation=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_RUN)/shift.log | paste -sd ' '); \
	if [ $$trace -eq 0 ] && [ $$simulation -eq 0 ] && [ "$$verdict" = "SCAN PASS" ]; then \
	  echo "scan-shift: PASS in $$seconds s"; \
	else \
	  echo "scan-shift: FAIL in $$seconds s (trace exit $$trace, simulator exit $$simulation, bench verdict: $${verdict:-none})"; \
	  exit 1; \
	fi

scan-shift-final:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_FINAL)

# Break copies of the placed netlist and a copy of its lengths, and expect each to fail
scan-shift-selftest:
	@mkdir -p $(SCAN_BUILD)/selftest
	python3 -u tb/scan/scan_selftest.py --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/selftest \
	  --interface $(SCAN_DOC) --make "$(MAKE) --no-print-directory"
