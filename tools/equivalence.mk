# Equivalence of the netlists with the RTL

EQCHECK_OUT := $(FLOW_OUT)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 600
PLACED_NETLIST := $(FLOW_OUT)/hjt_slice_placed.v
EQCHECK_COMMA := ,
EQCHECK_SPACE := $(subst ,, )
EQCHECK_LIBERTY = $(subst $(EQCHECK_SPACE),$(EQCHECK_COMMA)$(EQCHECK_SPACE),$(strip $(patsubst %,'%',$(SYNTH_LIBS))))

.PHONY: eqcheck eqcheck-synth equivalence

equivalence: eqcheck

# Write the netlist of a placed DEF
# The flow writes its placed layouts only as DEF, so OpenROAD reads them back.
$(FLOW_OUT)/hjt_slice_%.v: $(FLOW_OUT)/hjt_slice_%.def $(FLOW_ROOT)/tools/eqcheck_netlist.tcl.in
	@echo "eqcheck: $* netlist from $<"
	@mkdir -p $(EQCHECK_OUT)
	sed -e 's|@LEF_FILES@|$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)|' -e 's|@PLACED_DEF@|$<|' \
	    -e 's|@NETLIST@|$@.new|' $(FLOW_ROOT)/tools/eqcheck_netlist.tcl.in > $(EQCHECK_OUT)/netlist_$*.tcl
	openroad -no_splash -threads $(EQCHECK_THREADS) -exit $(EQCHECK_OUT)/netlist_$*.tcl > $(EQCHECK_OUT)/netlist_$*.log 2>&1 \
	    || { tail -20 $(EQCHECK_OUT)/netlist_$*.log; exit 1; }
	mv $@.new $@

# The reset check reads the netlist of the same layout
RESETX_NETLIST ?= $(LAYOUT_NETLIST)
RESETX_PLACED_DEF ?= $(LAYOUT_DEF)

# Take the scan outputs off a copy of each netlist
# The chains drive scan_out only after stitching, while the RTL ties it low.
# Synthesis lists the port on the line of scan_in and OpenROAD on a line of
# its own, so both spellings are removed and the header is checked after.
$(EQCHECK_OUT)/hjt_slice_placed.v: $(PLACED_NETLIST)
$(EQCHECK_OUT)/hjt_slice_global.v: $(GLOBAL_NETLIST)
$(EQCHECK_OUT)/hjt_slice_synth.v: $(SYNTH_NETLIST)
$(EQCHECK_OUT)/hjt_slice_placed.v $(EQCHECK_OUT)/hjt_slice_global.v $(EQCHECK_OUT)/hjt_slice_synth.v:
	@echo "eqcheck: $(notdir $@) without scan_out"
	@mkdir -p $(EQCHECK_OUT)
	sed -z -e 's/,[ \n]*scan_out)/)/' -e 's/\([(,]\)[ \n]*scan_out,/\1/' \
	    -e 's/\n\( *\)output \(\[[0-9]*:0\] *\)\?scan_out;/\n\1wire \2scan_out;/' $< > $@.new
	@if sed -n '/^module/,/);/p' $@.new | grep -q -w scan_out || grep -q -E '^ *output .*\<scan_out;' $@.new; then \
	    echo "eqcheck: scan_out is still a port of $@"; exit 1; fi
	mv $@.new $@

# Write the reference from the RTL, without the scan outputs
$(EQCHECK_OUT)/hjt_slice.ref.v: $(SYNTH_SOURCES) $(FLOW_ROOT)/design.json
	@echo "eqcheck: reference from the RTL"
	@mkdir -p $(EQCHECK_OUT)
	gatesyn ref --top hjt_slice $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_OUT)/reference_findings.txt -o $@ $(SYNTH_SOURCES) > $(EQCHECK_OUT)/reference.log 2>&1 \
	    || { tail -20 $(EQCHECK_OUT)/reference.log; exit 1; }
	@grep -E '^(Warning|Error)' $(EQCHECK_OUT)/reference.log || true

# Write the reference of revision 1.1 in the same way
$(EQCHECK_OUT)/hjt_slice-1.1.ref.v: $(SYNTH11_SOURCES) $(REV11_DESIGN)
	@echo "eqcheck: reference from the RTL of revision 1.1"
	@mkdir -p $(EQCHECK_OUT)
	gatesyn ref --top hjt_slice $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_OUT)/reference-1.1_findings.txt -o $@ $(SYNTH11_SOURCES) > $(EQCHECK_OUT)/reference-1.1.log 2>&1 \
	    || { tail -20 $(EQCHECK_OUT)/reference-1.1.log; exit 1; }
	@grep -E '^(Warning|Error)' $(EQCHECK_OUT)/reference-1.1.log || true

# Write the reference of revision 1.3 in the same way
$(EQCHECK_OUT)/hjt_slice-1.3.ref.v: $(SYNTH13_SOURCES) $(REV13_DESIGN)
	@echo "eqcheck: reference from the RTL of revision 1.3"
	@mkdir -p $(EQCHECK_OUT)
	gatesyn ref --top hjt_slice $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_OUT)/reference-1.3_findings.txt -o $@ $(SYNTH13_SOURCES) > $(EQCHECK_OUT)/reference-1.3.log 2>&1 \
	    || { tail -20 $(EQCHECK_OUT)/reference-1.3.log; exit 1; }
	@grep -E '^(Warning|Error)' $(EQCHECK_OUT)/reference-1.3.log || true

# Write the reference of revision 1.5 in the same way
$(EQCHECK_OUT)/hjt_slice-1.5.ref.v: $(SYNTH15_SOURCES) $(REV15_DESIGN)
	@echo "eqcheck: reference from the RTL of revision 1.5"
	@mkdir -p $(EQCHECK_OUT)
	gatesyn ref --top hjt_slice $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_OUT)/reference-1.5_findings.txt -o $@ $(SYNTH15_SOURCES) > $(EQCHECK_OUT)/reference-1.5.log 2>&1 \
	    || { tail -20 $(EQCHECK_OUT)/reference-1.5.log; exit 1; }
	@grep -E '^(Warning|Error)' $(EQCHECK_OUT)/reference-1.5.log || true

# Prove one netlist copy against the reference
# The second argument names the revision: empty for 1.0, -1.1 for 1.1, whose
# reference and synthesis hints sit beside those of 1.0.
# eqcheck refuses a path through the build link and inputs in its own folder,
# so it runs in the real flow folder with every input in a folder below. A
# real difference can end as exit 2 when the budget runs out, so only exit 0
# with an equivalent verdict passes. The outer time-out catches a hang.
define eqcheck_job
	@echo "eqcheck: $(1) netlist against the RTL$(if $(2), of revision $(2:-%=%)), $(EQCHECK_THREADS) threads, budget $(EQCHECK_WALL) s"
	rm -f $(EQCHECK_OUT)/$(1).json $(EQCHECK_OUT)/$(1).log $(EQCHECK_OUT)/$(1).run.log
	@test -d $(FLOW_OUT)/synth$(2)/stages || { echo "eqcheck: FAIL, no synthesis hints in $(FLOW_OUT)/synth$(2)/stages"; exit 1; }
	sed -e 's|@REFERENCE@|eqcheck/hjt_slice$(2).ref.v|' -e 's|@NETLIST@|eqcheck/hjt_slice_$(1).v|' \
	    -e 's|@BOXES@|eqcheck/hjt_slice$(2).ref.v.boxes|' -e 's|@HINTS@|synth$(2)/stages|' \
	    -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
	    -e 's|@REPORT@|eqcheck/$(1).json|' -e 's|@LOG@|eqcheck/$(1).log|' \
	    $(FLOW_ROOT)/tools/eqcheck.yaml.in > $(EQCHECK_OUT)/$(1).yaml
	@cd "$$(realpath $(FLOW_OUT))" && start=$$SECONDS; \
	    timeout $$(($(EQCHECK_WALL) + 300)) eqcheck --config eqcheck/$(1).yaml 2>&1 | tee eqcheck/$(1).run.log | grep -v '^\[' ; \
	    status=$${PIPESTATUS[0]}; took=$$((SECONDS - start)); \
	    grep -h -o 'Verdict: .*' eqcheck/$(1).run.log || echo "eqcheck: no verdict in eqcheck/$(1).run.log"; \
	    if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck/$(1).run.log; then \
	        echo "eqcheck: PASS, $(1) netlist equivalent to the RTL in $$took s"; \
	    else \
	        echo "eqcheck: FAIL, $(1) netlist not proved (exit $$status after $$took s), see $(EQCHECK_OUT)/$(1).log"; exit 1; \
	    fi
endef

eqcheck: $(EQCHECK_OUT)/hjt_slice.ref.v $(EQCHECK_OUT)/hjt_slice_$(LAYOUT).v $(SYNTH_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in
	$(call eqcheck_job,$(LAYOUT))

# Prove the synthesized netlist alone
# A failure of the placed netlist that this passes lies in layout.
eqcheck-synth: $(EQCHECK_OUT)/hjt_slice.ref.v $(EQCHECK_OUT)/hjt_slice_synth.v $(FLOW_ROOT)/tools/eqcheck.yaml.in
	$(call eqcheck_job,synth)

# Prove a netlist of the 850 MHz ECO
# eco.mk runs this job after each round, named after the round, and
# eqcheck-eco proves the netlist that the last round handed on. The copy
# without scan_out is made as for the placed netlist.
define eqcheck_eco_job
	@echo "eqcheck: $(2) without scan_out"
	@mkdir -p $(EQCHECK_OUT)
	sed -z -e 's/,[ \n]*scan_out)/)/' -e 's/\([(,]\)[ \n]*scan_out,/\1/' \
	    -e 's/\n\( *\)output \(\[[0-9]*:0\] *\)\?scan_out;/\n\1wire \2scan_out;/' $(2) > $(EQCHECK_OUT)/hjt_slice_$(1).v.new
	@if sed -n '/^module/,/);/p' $(EQCHECK_OUT)/hjt_slice_$(1).v.new | grep -q -w scan_out \
	    || grep -q -E '^ *output .*\<scan_out;' $(EQCHECK_OUT)/hjt_slice_$(1).v.new; then \
	    echo "eqcheck: scan_out is still a port of $(EQCHECK_OUT)/hjt_slice_$(1).v.new"; exit 1; fi
	mv $(EQCHECK_OUT)/hjt_slice_$(1).v.new $(EQCHECK_OUT)/hjt_slice_$(1).v
	$(call eqcheck_job,$(1),$(3))
endef

ECO_NETLIST ?= $(abspath $(or $(BUILD),build)/eco/hjt_slice.v)

.PHONY: eqcheck-eco

eqcheck-eco: $(EQCHECK_OUT)/hjt_slice.ref.v $(ECO_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in
	$(call eqcheck_eco_job,eco,$(ECO_NETLIST))
