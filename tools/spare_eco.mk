# Spare cells of release 1.2 on the routed 820 MHz database of revision 1.1

ECO12_OUT := $(abspath $(or $(BUILD),build)/eco-1.2)
ECO12_WORK := $(abspath $(or $(BUILD),build)/eco-1.2-work)
ECO12_DIGESTS := $(ECO12_WORK)/digests
ECO12_START ?= $(ECO11_OUT)/hjt_slice.odb
ECO12_THREADS ?= 6

# Settings
SPARE_COLUMNS ?= 10
SPARE_ROWS ?= 4
SPARE_CHANNEL_GROUPS ?= 3
SPARE_REACH ?= 30
SPARE_SEARCH ?= 30
SPARE_ABUT_REACH ?= 4
# The sign-off read the spare flops' scan links up to 1.6 ps below the
# router's extracted timing (run eco12-1), so the ECO pads to 12 ps for the
# specification's 10 ps. The last round, on the sign-off's parasitics, aims
# at 11 ps.
ECO12_HOLD_MARGIN ?= 12
ECO12_SETUP_MARGIN ?= 0
ECO12_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO12_PAD_AIM ?= 11
ECO12_PAD_LIMIT ?= 100
ECO12_SIGNOFF_JOBS ?= 6

ECO12_RESULTS := $(addprefix $(ECO12_OUT)/hjt_slice,.odb .def .v .gds) $(ECO12_OUT)/touched.txt
ECO12_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
    ECO_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) SPARE_CHANNEL_GROUPS=$(SPARE_CHANNEL_GROUPS) \
    SPARE_REACH=$(SPARE_REACH) SPARE_SEARCH=$(SPARE_SEARCH) SPARE_ABUT_REACH=$(SPARE_ABUT_REACH) ECO_HOLD_MARGIN=$(ECO12_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO12_SETUP_MARGIN) \
    ECO_HOLD_BUFFER=$(ECO12_HOLD_BUFFER) SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) ECO_OUTPUT=$(ECO12_WORK)
ECO12_SETTINGS = $(shell laypnr -version 2>&1) $(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_CHANNEL_GROUPS) $(SPARE_REACH) $(SPARE_SEARCH) $(SPARE_ABUT_REACH) \
    $(ECO12_HOLD_MARGIN) $(ECO12_SETUP_MARGIN) $(ECO12_HOLD_BUFFER) $(SCAN_CHAIN_LIMIT) $(SYNTH_LIBS)
ECO12_SCRIPTS := $(addprefix $(FLOW_ROOT)/eco/,common.tcl functional_query.tcl)
ECO12_SIGNOFF_INPUTS := $(addprefix $(FLOW_ROOT)/,signoff/hjt_slice.toml signoff/hjt_slice.limits.toml \
    constraints/hjt_slice_func.sdc constraints/hjt_slice_shift.sdc)

.PHONY: eco-1.2 eco-1.2-digests eco-1.2-accept

eco-1.2: $(ECO12_RESULTS) $(ECO12_OUT)/proof.txt $(ECO12_OUT)/scan_shift.txt $(ECO12_OUT)/hjt_slice.png
	@cat $(ECO12_OUT)/touched.txt
	@grep -h "PASS" $(ECO12_OUT)/proof.txt $(ECO12_OUT)/scan_shift.txt

# Rewrite a digest only when the content of its inputs or settings changes
$(ECO12_DIGESTS)/%.sha: eco-1.2-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out eco-1.2-digests,$^); echo "$(DIGEST_SETTINGS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-1.2: $* inputs changed"; fi
eco-1.2-digests: ;

# Groups, ties, clocks, chains and routing
$(ECO12_DIGESTS)/spare.sha: $(ECO12_START) $(FLOW_ROOT)/eco/spare.tcl $(ECO12_SCRIPTS)
$(ECO12_DIGESTS)/spare.sha: DIGEST_SETTINGS = $(ECO12_SETTINGS)

$(ECO12_WORK)/spare.odb: $(ECO12_DIGESTS)/spare.sha
	@echo "eco-1.2: spare groups on $(ECO12_START)"
	@mkdir -p $(ECO12_WORK)
	rm -f $@
	start=$$SECONDS; $(ECO12_ENV) ECO_INPUT=$(ECO12_START) \
	    laypnr -threads $(ECO12_THREADS) -exit $(FLOW_ROOT)/eco/spare.tcl > $(ECO12_WORK)/spare.log 2>&1 \
	    || { tail -20 $(ECO12_WORK)/spare.log; exit 1; }; \
	    grep -E "^(spare|eco): |DRT-9903|DPL-9537" $(ECO12_WORK)/spare.log; echo "eco-1.2: step took $$((SECONDS - start)) s"

# Hold on the links made or cut, in the router's timing
$(ECO12_DIGESTS)/hold.sha: $(ECO12_WORK)/spare.odb $(FLOW_ROOT)/eco/spare_hold.tcl $(FLOW_ROOT)/eco/link_hold.tcl \
    $(ECO12_SCRIPTS) $(FLOW_ROOT)/constraints/hjt_slice_func.sdc
$(ECO12_DIGESTS)/hold.sha: DIGEST_SETTINGS = $(ECO12_SETTINGS)

$(ECO12_WORK)/hjt_slice.odb: $(ECO12_DIGESTS)/hold.sha
	@echo "eco-1.2: hold on the links made or cut"
	rm -f $@
	start=$$SECONDS; $(ECO12_ENV) ECO_INPUT=$(ECO12_WORK)/spare.odb \
	    laypnr -threads $(ECO12_THREADS) -exit $(FLOW_ROOT)/eco/spare_hold.tcl > $(ECO12_WORK)/hold.log 2>&1 \
	    || { tail -20 $(ECO12_WORK)/hold.log; exit 1; }; \
	    grep -E "^(spare|eco): |DRT-9903|worst slack" $(ECO12_WORK)/hold.log; echo "eco-1.2: step took $$((SECONDS - start)) s"

# Time that layout with the sign-off's slack check
# A failing item is only read here, so an exit of 1 passes.
$(ECO12_WORK)/signoff/report.json: $(ECO12_WORK)/hjt_slice.odb
	@echo "eco-1.2: timed by the sign-off (slack)"
	rm -rf $(@D)
	start=$$SECONDS; signoff run signoff/hjt_slice.toml --only slack -j $(ECO12_SIGNOFF_JOBS) --out $(@D) \
	    -D eco=$(ECO12_WORK) > $(ECO12_WORK)/signoff.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL) |^ *fail " $(ECO12_WORK)/signoff.log; \
	    echo "eco-1.2: sign-off exit $$status after $$((SECONDS - start)) s"; [ $$status -le 1 ]

# Pad every end still under the aim on the sign-off's parasitics
# The router's own extraction read a macro input's hold up to 6 ps above the
# sign-off (run eco12-1), so the last round times the sign-off's parasitics,
# on which the two read within a ps. It is the timing ECO's hold round.
$(ECO12_DIGESTS)/pad.sha: $(ECO12_WORK)/signoff/report.json $(ECO12_WORK)/hjt_slice.odb \
    $(FLOW_ROOT)/eco/round2_hold.tcl $(FLOW_ROOT)/eco/common.tcl $(FLOW_ROOT)/constraints/hjt_slice_shift.sdc
$(ECO12_DIGESTS)/pad.sha: DIGEST_SETTINGS = $(ECO12_SETTINGS) $(ECO12_PAD_AIM) $(ECO12_PAD_LIMIT)

$(ECO12_WORK)/pad/hjt_slice.odb: $(ECO12_DIGESTS)/pad.sha
	@echo "eco-1.2: hold round on the sign-off's parasitics"
	rm -rf $(@D)
	@mkdir -p $(@D)
	start=$$SECONDS; $(ECO12_ENV) ECO_INPUT=$(ECO12_WORK)/hjt_slice.odb ECO_OUTPUT=$(@D) \
	    ECO_SHIFT_SDC=$(FLOW_ROOT)/constraints/hjt_slice_shift.sdc ECO_PERIOD_PS=1219.5 \
	    ECO_SLOW_SPEF=$(ECO12_WORK)/signoff/parasitics/SS.spef ECO_FAST_SPEF=$(ECO12_WORK)/signoff/parasitics/FF.spef \
	    ECO_HOLD_MARGIN=$(ECO12_PAD_AIM) ECO_TOUCH_LIMIT=$(ECO12_PAD_LIMIT) ECO_BASE_CELLS=$(ECO12_WORK)/cells.tsv \
	    laypnr -threads $(ECO12_THREADS) -exit $(FLOW_ROOT)/eco/round2_hold.tcl > $(@D)/round.log 2>&1 \
	    || { tail -20 $(@D)/round.log; exit 1; }; \
	    grep -E "^eco: |DRT-9903" $(@D)/round.log; echo "eco-1.2: step took $$((SECONDS - start)) s"

# dont_touch, results and counts
$(ECO12_DIGESTS)/final.sha: $(ECO12_WORK)/pad/hjt_slice.odb $(FLOW_ROOT)/eco/spare_final.tcl $(ECO12_SCRIPTS)
$(ECO12_DIGESTS)/final.sha: DIGEST_SETTINGS = $(ECO12_SETTINGS)

$(ECO12_WORK)/final/hjt_slice.odb: $(ECO12_DIGESTS)/final.sha
	@echo "eco-1.2: dont_touch and counts"
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(ECO12_ENV) ECO_INPUT=$(ECO12_WORK)/pad/hjt_slice.odb ECO_OUTPUT=$(@D) SPARE_WORK=$(ECO12_WORK) \
	    laypnr -threads $(ECO12_THREADS) -exit $(FLOW_ROOT)/eco/spare_final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(spare|eco): " $(@D)/final.log

$(ECO12_OUT)/hjt_slice.odb $(ECO12_OUT)/hjt_slice.def $(ECO12_OUT)/hjt_slice.v $(ECO12_OUT)/touched.txt &: $(ECO12_WORK)/final/hjt_slice.odb
	@mkdir -p $(ECO12_OUT)
	for file in final/hjt_slice.odb final/hjt_slice.def final/hjt_slice.v final/touched.txt \
	    timing.txt link_ends.txt scan_links.txt groups.txt; do \
	    cp $(ECO12_WORK)/$$file $(ECO12_OUT)/$$(basename $$file).new && \
	    mv $(ECO12_OUT)/$$(basename $$file).new $(ECO12_OUT)/$$(basename $$file); done
	@echo "eco-1.2: results written to $(ECO12_OUT)"

# GDS, merged as in the flow's final stage
$(ECO12_OUT)/hjt_slice.gds: $(ECO12_OUT)/hjt_slice.def
	@echo "eco-1.2: GDS"
	$(call merge_gds,$<,$@,$(ECO12_WORK)/gds)

# Prove the netlist equal to the RTL of revision 1.1
# A failed or undecided proof removes the record and fails the target.
$(ECO12_OUT)/proof.txt: $(ECO12_OUT)/hjt_slice.v $(EQCHECK_OUT)/hjt_slice-1.1.ref.v $(SYNTH11_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in
	rm -f $@
	$(call eqcheck_eco_job,eco12,$(ECO12_OUT)/hjt_slice.v,-1.1)
	{ echo "eqcheck: PASS, $(ECO12_OUT)/hjt_slice.v equivalent to the RTL of revision 1.1"; \
	    grep -h -o 'Verdict: .*' $(EQCHECK_OUT)/eco12.run.log; sha256sum $<; } > $@

# Shift a pattern through every chain of the netlist
$(ECO12_OUT)/scan_shift.txt: $(ECO12_OUT)/hjt_slice.v
	rm -f $@
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_RUN=$(or $(BUILD),build)/scan/eco-1.2 | tee $@.new
	grep -q "^scan-shift: PASS" $@.new && mv $@.new $@

# Picture of the routed layout with the spare groups marked
$(ECO12_OUT)/hjt_slice.png: $(ECO12_OUT)/hjt_slice.def $(FLOW_ROOT)/eco/spare_image.tcl
	cd $(ECO12_WORK) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< IMAGE_FILE=$@.new.png \
	    LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit $(FLOW_ROOT)/eco/spare_image.tcl \
	    > $(ECO12_WORK)/image.log 2>&1 || { tail -20 $(ECO12_WORK)/image.log; exit 1; }
	mv $@.new.png $@

# Accept the insertion on the sign-off's hold at FF in both modes
# The 1.1 bin is timed beside it, so that the record has before and after.
ECO12_ACCEPT_HOLD_NS ?= 0.010
ECO12_ACCEPT_JOBS ?= 4
eco-1.2-accept: $(ECO12_RESULTS)
	@rm -rf $(ECO12_WORK)/slack-1.1 $(ECO12_WORK)/slack-1.2
	signoff run signoff/hjt_slice.toml --only slack -j $(ECO12_ACCEPT_JOBS) --out $(ECO12_WORK)/slack-1.1 \
	    -D eco=$(ECO11_OUT) > $(ECO12_WORK)/slack-1.1.log 2>&1 & \
	signoff run signoff/hjt_slice.toml --only slack -j $(ECO12_ACCEPT_JOBS) --out $(ECO12_WORK)/slack-1.2 \
	    -D eco=$(ECO12_OUT) > $(ECO12_WORK)/slack-1.2.log 2>&1; wait
	set -o pipefail; python3 scripts/spare_accept.py --before $(ECO12_WORK)/slack-1.1/report.json \
	    --after $(ECO12_WORK)/slack-1.2/report.json --hold $(ECO12_ACCEPT_HOLD_NS) | tee $(ECO12_OUT)/accept.txt.new
	mv $(ECO12_OUT)/accept.txt.new $(ECO12_OUT)/accept.txt
