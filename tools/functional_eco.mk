# Functional ECO of revision 1.1 on the routed 820 MHz database

ECO11_OUT := $(abspath $(or $(BUILD),build)/eco-1.1)
ECO11_WORK := $(abspath $(or $(BUILD),build)/eco-1.1-work)
ECO11_DIGESTS := $(ECO11_WORK)/digests
ECO11_START ?= $(FLOW_RESULTS)/6_final.odb
ECO11_THREADS ?= 6

# Settings
ECO11_REPEATER ?= BUFx4_ASAP7_75t_L
ECO11_REPEATER_SPACING ?= 80
ECO11_SCAN_FLOP ?= SDFHx1_ASAP7_75t_R
ECO11_HOLD_MARGIN ?= 10
ECO11_SETUP_MARGIN ?= 0
ECO11_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R

ECO11_RESULTS := $(addprefix $(ECO11_OUT)/hjt_slice,.odb .def .v .gds) $(ECO11_OUT)/touched.txt
ECO11_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
    ECO_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    ECO_REPEATER=$(ECO11_REPEATER) ECO_REPEATER_SPACING=$(ECO11_REPEATER_SPACING) ECO_SCAN_FLOP=$(ECO11_SCAN_FLOP) \
    ECO_HOLD_MARGIN=$(ECO11_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO11_SETUP_MARGIN) ECO_HOLD_BUFFER=$(ECO11_HOLD_BUFFER) \
    SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) ECO_OUTPUT=$(ECO11_WORK)
ECO11_SETTINGS = $(shell laypnr -version 2>&1) $(ECO11_REPEATER) $(ECO11_REPEATER_SPACING) $(ECO11_SCAN_FLOP) \
    $(ECO11_HOLD_MARGIN) $(ECO11_SETUP_MARGIN) $(ECO11_HOLD_BUFFER) $(SCAN_CHAIN_LIMIT) $(SYNTH_LIBS)
ECO11_SCRIPTS := $(addprefix $(FLOW_ROOT)/eco/,common.tcl functional_query.tcl)

.PHONY: eco-1.1 eco-1.1-digests

eco-1.1: $(ECO11_RESULTS) $(ECO11_OUT)/proof.txt $(ECO11_OUT)/scan_shift.txt $(ECO11_OUT)/hjt_slice.png
	@cat $(ECO11_OUT)/touched.txt
	@grep -h "PASS" $(ECO11_OUT)/proof.txt $(ECO11_OUT)/scan_shift.txt

# Rewrite a digest only when the content of its inputs or settings changes
$(ECO11_DIGESTS)/%.sha: eco-1.1-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out eco-1.1-digests,$^); echo "$(DIGEST_SETTINGS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-1.1: $* inputs changed"; fi
eco-1.1-digests: ;

ifeq ($(ECO11_START),$(FLOW_RESULTS)/6_final.odb)
$(ECO11_START): | $(FLOW_RESULTS)/6_final.gds
endif

# Logic, placement and routing
$(ECO11_DIGESTS)/functional.sha: $(ECO11_START) $(FLOW_ROOT)/eco/functional.tcl $(ECO11_SCRIPTS)
$(ECO11_DIGESTS)/functional.sha: DIGEST_SETTINGS = $(ECO11_SETTINGS)

$(ECO11_WORK)/functional.odb: $(ECO11_DIGESTS)/functional.sha
	@echo "eco-1.1: logic, placement and routing on $(ECO11_START)"
	@mkdir -p $(ECO11_WORK)
	rm -f $@
	start=$$SECONDS; $(ECO11_ENV) ECO_INPUT=$(ECO11_START) \
	    laypnr -threads $(ECO11_THREADS) -exit $(FLOW_ROOT)/eco/functional.tcl > $(ECO11_WORK)/functional.log 2>&1 \
	    || { tail -20 $(ECO11_WORK)/functional.log; exit 1; }; \
	    grep -E "^(functional|eco): |DRT-9903|DPL-9537" $(ECO11_WORK)/functional.log; echo "eco-1.1: step took $$((SECONDS - start)) s"

# Hold on the new links, results and counts
$(ECO11_DIGESTS)/hold.sha: $(ECO11_WORK)/functional.odb $(FLOW_ROOT)/eco/functional_hold.tcl $(FLOW_ROOT)/eco/link_hold.tcl $(ECO11_SCRIPTS) \
    $(FLOW_ROOT)/constraints/hjt_slice_func.sdc
$(ECO11_DIGESTS)/hold.sha: DIGEST_SETTINGS = $(ECO11_SETTINGS)

$(ECO11_WORK)/hjt_slice.odb: $(ECO11_DIGESTS)/hold.sha
	@echo "eco-1.1: hold on the links made or cut"
	rm -f $@
	start=$$SECONDS; $(ECO11_ENV) ECO_INPUT=$(ECO11_WORK)/functional.odb \
	    laypnr -threads $(ECO11_THREADS) -exit $(FLOW_ROOT)/eco/functional_hold.tcl > $(ECO11_WORK)/hold.log 2>&1 \
	    || { tail -20 $(ECO11_WORK)/hold.log; exit 1; }; \
	    grep -E "^(functional|eco): |DRT-9903|worst slack" $(ECO11_WORK)/hold.log; echo "eco-1.1: step took $$((SECONDS - start)) s"

$(ECO11_OUT)/hjt_slice.odb $(ECO11_OUT)/hjt_slice.def $(ECO11_OUT)/hjt_slice.v $(ECO11_OUT)/touched.txt &: $(ECO11_WORK)/hjt_slice.odb
	@mkdir -p $(ECO11_OUT)
	for file in hjt_slice.odb hjt_slice.def hjt_slice.v touched.txt timing.txt link_ends.txt; do \
	    cp $(ECO11_WORK)/$$file $(ECO11_OUT)/$$file.new && mv $(ECO11_OUT)/$$file.new $(ECO11_OUT)/$$file; done
	@echo "eco-1.1: results written to $(ECO11_OUT)"

# GDS, merged as in the flow's final stage
$(ECO11_OUT)/hjt_slice.gds: $(ECO11_OUT)/hjt_slice.def
	@echo "eco-1.1: GDS"
	$(call merge_gds,$<,$@,$(ECO11_WORK)/gds)

# Prove the netlist equal to the RTL of revision 1.1
# A failed or undecided proof removes the record and fails the target.
$(ECO11_OUT)/proof.txt: $(ECO11_OUT)/hjt_slice.v $(EQCHECK_OUT)/hjt_slice-1.1.ref.v $(SYNTH11_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in
	rm -f $@
	$(call eqcheck_eco_job,eco11,$(ECO11_OUT)/hjt_slice.v,-1.1)
	{ echo "eqcheck: PASS, $(ECO11_OUT)/hjt_slice.v equivalent to the RTL of revision 1.1"; \
	    grep -h -o 'Verdict: .*' $(EQCHECK_OUT)/eco11.run.log; sha256sum $<; } > $@

# Shift a pattern through every chain of the netlist
$(ECO11_OUT)/scan_shift.txt: $(ECO11_OUT)/hjt_slice.v
	rm -f $@
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< | tee $@.new
	grep -q "^scan-shift: PASS" $@.new && mv $@.new $@

# Picture of the routed layout with the ECO's cells and nets marked
$(ECO11_OUT)/hjt_slice.png: $(ECO11_OUT)/hjt_slice.def $(FLOW_ROOT)/eco/functional_image.tcl
	cd $(ECO11_WORK) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< IMAGE_FILE=$@.new.png \
	    ECO_CELLS=$(ECO11_WORK)/cells_added.txt ECO_NETS=$(ECO11_WORK)/nets_routed.txt \
	    LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit $(FLOW_ROOT)/eco/functional_image.tcl \
	    > $(ECO11_WORK)/image.log 2>&1 || { tail -20 $(ECO11_WORK)/image.log; exit 1; }
	mv $@.new.png $@
