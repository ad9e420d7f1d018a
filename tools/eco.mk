# ECO targets for the 850 MHz revision

ECO_OUT := $(abspath $(or $(BUILD),build)/eco)
ECO_DIGESTS := $(ECO_OUT)/digests
ECO_START ?= $(abspath $(or $(BUILD),build)/eco-1.5/hjt_slice.odb)
ECO_THREADS ?= $(NUM_CORES)
ECO_SIGNOFF := signoff/hjt_slice_850.toml

# Settings of the rounds
ECO_PERIOD_PS ?= 1176
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 2
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_TOUCH_PERCENT := 5
ECO_SLVT_SHARE := 0.32

# Rounds in order
# Each round after round 0 is named roundN_CLASS after the class of failing
# sign-off items that it mends (setup, hold or electrical).
# Release 1.5 shares the base layers of release 1.2 with the 820 MHz bin, so
# a miss at 850 MHz is mended inside the metal-only change and no sizing or
# buffering round runs. ECO_LATER=all brings the rounds back, for trials.
ECO_LATER ?=
ifeq ($(ECO_LATER),all)
override ECO_LATER := $(basename $(notdir $(sort $(wildcard $(FLOW_ROOT)/eco/round[1-9]_*.tcl))))
endif
ECO_ROUNDS := round0 $(ECO_LATER)
ECO_LAST := $(lastword $(ECO_ROUNDS))

ECO_RESULTS := $(addprefix $(ECO_OUT)/hjt_slice,.odb .def .v .gds) $(ECO_OUT)/touched.txt

.PHONY: eco eco-prove eco-time eco-signoff eco-digests

eco: $(ECO_RESULTS)
	@cat $(ECO_OUT)/touched.txt
	@if grep -q "[^[:space:]]" $(ECO_OUT)/$(ECO_LAST)/failing.txt; then \
	    echo "eco: still failing after $(ECO_LAST): $$(cat $(ECO_OUT)/$(ECO_LAST)/failing.txt)"; exit 1; fi
	@echo "eco: the sign-off's slack and electrical checks pass at 850 MHz on $(ECO_OUT)/hjt_slice.def"

# Start from the 820 MHz bin of release 1.5
# Its rule comes from the metal-only ECO's include. Until that exists, a
# missing start stops here with its name. The 1.0 database can still be
# given as ECO_START, for trials.
ifeq ($(ECO_START),$(FLOW_RESULTS)/6_final.odb)
$(ECO_START): | $(FLOW_RESULTS)/6_final.gds
else ifeq ($(wildcard $(FLOW_ROOT)/tools/reset_eco.mk),)
$(ECO_START):
	@echo "eco: the start $@ is missing, and no rule makes it without tools/reset_eco.mk"; exit 1
endif

# Rewrite a digest only when the content of its inputs or settings changes
$(ECO_DIGESTS)/%.sha: eco-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out eco-digests,$^); echo "$(DIGEST_SETTINGS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco: $* inputs changed"; fi
eco-digests: ;

ECO_SCRIPTS := $(addprefix $(FLOW_ROOT)/eco/,common.tcl failing.tcl)
ECO_SETTINGS = $(shell laypnr -version 2>&1) $(shell signoff --version 2>&1) $(ECO_PERIOD_PS) $(ECO_SETUP_MARGIN) \
    $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_TOUCH_PERCENT) $(ECO_SLVT_SHARE)
ECO_TIMING_INPUTS := $(FLOW_ROOT)/$(ECO_SIGNOFF) $(FLOW_ROOT)/signoff/hjt_slice.limits.toml \
    $(FLOW_ROOT)/constraints/hjt_slice_func.sdc $(FLOW_ROOT)/constraints/hjt_slice_shift.sdc

# Run one round's script
# $(1) is the round, $(2) the round before it, whose layout and sign-off
# parasitics the script reads.
ECO_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
    ECO_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc ECO_SHIFT_SDC=$(FLOW_ROOT)/constraints/hjt_slice_shift.sdc \
    ECO_PERIOD_PS=$(ECO_PERIOD_PS) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
    ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) ECO_BASE_CELLS=$(ECO_OUT)/round0/cells.tsv
define eco_run
	@echo "eco: $(1) on $(ECO_OUT)/$(2)/hjt_slice.odb"
	start=$$SECONDS; $(ECO_ENV) ECO_INPUT=$(ECO_OUT)/$(2)/hjt_slice.odb ECO_OUTPUT=$(ECO_OUT)/$(1) \
	    ECO_SLOW_SPEF=$(ECO_OUT)/$(2)/timing/parasitics/SS.spef ECO_FAST_SPEF=$(ECO_OUT)/$(2)/timing/parasitics/FF.spef \
	    ECO_TOUCH_LIMIT=$$(( $$(wc -l < $(ECO_OUT)/round0/cells.tsv) * $(ECO_TOUCH_PERCENT) / 100 )) \
	    laypnr -threads $(ECO_THREADS) -exit $(FLOW_ROOT)/eco/$(1).tcl > $(ECO_OUT)/$(1)/round.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/$(1)/round.log; exit 1; }; \
	    grep -E "^eco: |DRT-9903|worst slack " $(ECO_OUT)/$(1)/round.log; echo "eco: $(1) took $$((SECONDS - start)) s"
endef

# Prove one round's netlist against the RTL of revision 1.5
# The proof takes the hints of the revision's synthesis, so its netlist comes
# first.
# The spare flip-flop that holds WRITE_ERROR and the registers that revision
# 1.5 renames get the names of synthesis in the proof's copy, as in the
# metal-only change.
eco-prove: $(EQCHECK_OUT)/hjt_slice-1.5.ref.v $(SYNTH15_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in \
    $(dir $(ECO_START))register_names.txt
	python3 scripts/proof_names.py --names $(dir $(ECO_START))register_names.txt --synth $(SYNTH15_NETLIST) \
	    --netlist $(ECO_OUT)/$(ECO_ROUND)/hjt_slice.v --out $(ECO_OUT)/$(ECO_ROUND)/proof_copy.v
	$(call eqcheck_eco_job,eco_$(ECO_ROUND),$(ECO_OUT)/$(ECO_ROUND)/proof_copy.v,-1.5)
	sha256sum < $(ECO_OUT)/$(ECO_ROUND)/hjt_slice.v | cut -d' ' -f1 > $(ECO_OUT)/$(ECO_ROUND)/proof.txt

# Time one round's layout at 850 MHz with the sign-off's checks
# The sign-off exits 1 when a check fails, which here only decides the next
# rounds. Any other exit, or a report without a verdict for each check, stops
# the ECO. The sign-off reads the round's DEF, so the GDS is given only at
# the end. The base is the routed 1.0 database, the start of the frozen
# check, whatever database the ECO starts from.
ECO_CHECKS ?= slack,electrical
eco-time:
	@echo "eco: $(ECO_ROUND) timed by the sign-off ($(ECO_CHECKS))"
	rm -rf $(ECO_OUT)/$(ECO_ROUND)/timing
	cd $(FLOW_ROOT) && start=$$SECONDS; signoff run $(ECO_SIGNOFF) --only $(ECO_CHECKS) -j $(ECO_THREADS) \
	    --out $(ECO_OUT)/$(ECO_ROUND)/timing -D eco=$(ECO_OUT)/$(ECO_ROUND) -D base=$(FLOW_RESULTS) \
	    > $(ECO_OUT)/$(ECO_ROUND)/timing.log 2>&1; status=$$?; cat $(ECO_OUT)/$(ECO_ROUND)/timing.log; \
	    echo "eco: sign-off exit $$status after $$((SECONDS - start)) s"; [ $$status -le 1 ]
	tclsh $(FLOW_ROOT)/eco/failing.tcl $(ECO_OUT)/$(ECO_ROUND)/timing/report.json $(subst $(ECO_COMMA), ,$(ECO_CHECKS)) \
	    > $(ECO_OUT)/$(ECO_ROUND)/failing.txt.new
	mv $(ECO_OUT)/$(ECO_ROUND)/failing.txt.new $(ECO_OUT)/$(ECO_ROUND)/failing.txt
	@echo "eco: failing after $(ECO_ROUND): $$(cat $(ECO_OUT)/$(ECO_ROUND)/failing.txt)"
ECO_COMMA := ,

# Round 0: the routed 820 MHz database of release 1.5, written through,
# proved and timed
# The clock check runs here alone, because no round may change the trees.
$(ECO_DIGESTS)/round0.sha: $(ECO_START) $(FLOW_ROOT)/eco/round0.tcl $(ECO_SCRIPTS) $(ECO_TIMING_INPUTS)
$(ECO_DIGESTS)/round0.sha: DIGEST_SETTINGS = $(ECO_SETTINGS) $(ECO_START)

$(ECO_OUT)/round0/failing.txt: $(ECO_DIGESTS)/round0.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "eco: round0 on $(ECO_START)"
	$(ECO_ENV) ECO_INPUT=$(ECO_START) ECO_OUTPUT=$(@D) \
	    laypnr -threads $(ECO_THREADS) -exit $(FLOW_ROOT)/eco/round0.tcl > $(@D)/round.log 2>&1 \
	    || { tail -20 $(@D)/round.log; exit 1; }
	@grep -E "^eco: |DRT-9903" $(@D)/round.log
	$(MAKE) --no-print-directory eco-prove ECO_ROUND=round0
	$(MAKE) --no-print-directory eco-time ECO_ROUND=round0 ECO_CHECKS=slack,electrical,clocks

# A round writes its layout before it is timed
$(ECO_OUT)/%/hjt_slice.def: $(ECO_OUT)/%/failing.txt ;

# Later rounds
# A round runs only when its class failed after the round before. It is then
# proved and timed again before the next round starts. Otherwise it hands on
# the layout, proof and timing of the round before unchanged.
define eco_round
$(ECO_DIGESTS)/$(1).sha: $(ECO_OUT)/$(2)/failing.txt $(ECO_OUT)/$(2)/hjt_slice.def $(FLOW_ROOT)/eco/$(1).tcl \
    $(ECO_SCRIPTS) $(ECO_TIMING_INPUTS)
$(ECO_DIGESTS)/$(1).sha: DIGEST_SETTINGS = $$(ECO_SETTINGS)

$(ECO_OUT)/$(1)/failing.txt: $(ECO_DIGESTS)/$(1).sha
	rm -rf $$(@D)
	@mkdir -p $$(@D)
	@if grep -q -w $(word 2,$(subst _, ,$(1))) $(ECO_OUT)/$(2)/failing.txt; then \
	    $$(MAKE) --no-print-directory eco-run-$(1) && \
	    $$(MAKE) --no-print-directory eco-prove ECO_ROUND=$(1) && \
	    $$(MAKE) --no-print-directory eco-time ECO_ROUND=$(1); \
	else \
	    echo "eco: $(1) not run, $(word 2,$(subst _, ,$(1))) meets after $(2)"; \
	    echo "$(word 2,$(subst _, ,$(1))) meets after $(2)" > $$(@D)/skipped.txt; \
	    for file in hjt_slice.odb hjt_slice.def hjt_slice.v cells.tsv proof.txt; do \
	        ln $(ECO_OUT)/$(2)/$$$$file $$(@D)/$$$$file; done; \
	    ln -s $(ECO_OUT)/$(2)/timing $$(@D)/timing; \
	    cp $(ECO_OUT)/$(2)/failing.txt $$@; \
	fi

.PHONY: eco-run-$(1)
eco-run-$(1):
	$$(call eco_run,$(1),$(2))
endef

$(foreach index,$(shell seq $(words $(ECO_LATER))), \
    $(eval $(call eco_round,$(word $(index),$(ECO_LATER)),$(word $(index),$(ECO_ROUNDS)))))

# Results of the last round
$(ECO_OUT)/hjt_slice.odb $(ECO_OUT)/hjt_slice.def $(ECO_OUT)/hjt_slice.v &: $(ECO_OUT)/$(ECO_LAST)/failing.txt
	for file in hjt_slice.odb hjt_slice.def hjt_slice.v; do cp $(ECO_OUT)/$(ECO_LAST)/$$file $(ECO_OUT)/$$file.new; done
	for file in hjt_slice.odb hjt_slice.def hjt_slice.v; do mv $(ECO_OUT)/$$file.new $(ECO_OUT)/$$file; done
	@echo "eco: results of $(ECO_LAST) written to $(ECO_OUT)"

# GDS, merged as in the flow's final stage
$(ECO_OUT)/hjt_slice.gds: $(ECO_OUT)/hjt_slice.def
	@echo "eco: GDS"
	$(call merge_gds,$<,$@,$(ECO_OUT)/gds)

# Touched cells per round and in all
$(ECO_OUT)/touched.txt: $(ECO_OUT)/$(ECO_LAST)/failing.txt $(FLOW_ROOT)/eco/touched.tcl
	tclsh $(FLOW_ROOT)/eco/touched.tcl $@ $(ECO_TOUCH_PERCENT) $(addprefix $(ECO_OUT)/,$(ECO_ROUNDS))

# Check the ECO's result against the routed 1.0 database with the sign-off
# The goals need figures of the whole run, so the touched share is judged
# there. The frozen check gives the counts it is made of.
eco-signoff: $(ECO_RESULTS)
	cd $(FLOW_ROOT) && signoff run $(ECO_SIGNOFF) --only slack,electrical,clocks,frozen -j $(ECO_THREADS) \
	    --out $(ECO_OUT)/signoff -D eco=$(ECO_OUT) -D base=$(FLOW_RESULTS)

# Self-test of the hold round on a planted shift-link hold failure
# The plant takes the buffers off the scan link that carries the most of
# them, in a copy of a routed database, so that hold in scan shift fails at
# FF. The sign-off must find that item failing on the plant and passing after
# the round. The scan input's hold check in the kit's Liberty has no
# condition, so the sign-off finds the plant failing in func too.
ECO_SELFTEST := $(abspath $(or $(BUILD),build)/eco-selftest)
ECO_SELFTEST_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_SELFTEST_ITEM := hold/shift/FF

.PHONY: eco-hold-selftest eco-hold-selftest-before

# Time a self-test layout with the sign-off's slack check
# $(1) is the folder of the layout, $(2) the verdict that the item must have,
# or empty where it is only reported.
define eco_selftest_time
	@echo "eco-hold-selftest: $(notdir $(1)) timed by the sign-off (slack)"
	rm -rf $(1)/timing
	cd $(FLOW_ROOT) && start=$$SECONDS; signoff run $(ECO_SIGNOFF) --only slack -j $(ECO_THREADS) \
	    --out $(1)/timing -D eco=$(1) -D base=$(FLOW_RESULTS) > $(1)/timing.log 2>&1; status=$$?; \
	    echo "eco-hold-selftest: sign-off exit $$status after $$((SECONDS - start)) s"; \
	    [ $$status -le 1 ] || { tail -20 $(1)/timing.log; exit 1; }
	grep -E "^ *(SIGNOFF|FAIL|PASS|fail|figures)" $(1)/timing.log || true
	tclsh $(FLOW_ROOT)/eco/failing.tcl $(1)/timing/report.json slack > $(1)/failing.txt
	@line=$$(tclsh $(FLOW_ROOT)/eco/slack_item.tcl $(1)/timing/report.json $(ECO_SELFTEST_ITEM)) || exit 1; \
	verdict=$${line%% *}; \
	echo "eco-hold-selftest: $(ECO_SELFTEST_ITEM) on $(notdir $(1)): $$line"; \
	if [ -n "$(2)" ] && [ "$$verdict" != "$(2)" ]; then \
	    echo "eco-hold-selftest: FAIL, $(ECO_SELFTEST_ITEM) must be $(2) on $(notdir $(1))"; exit 1; fi
endef

# Plant the failure and time it
$(ECO_SELFTEST)/plant/failing.txt: $(ECO_SELFTEST_START) $(FLOW_ROOT)/eco/hold_plant.tcl $(FLOW_ROOT)/eco/slack_item.tcl \
    $(ECO_SCRIPTS) $(ECO_TIMING_INPUTS)
	rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "eco-hold-selftest: plant on a copy of $(ECO_SELFTEST_START)"
	start=$$SECONDS; $(ECO_ENV) ECO_INPUT=$(ECO_SELFTEST_START) ECO_OUTPUT=$(@D) \
	    laypnr -threads $(ECO_THREADS) -exit $(FLOW_ROOT)/eco/hold_plant.tcl > $(@D)/plant.log 2>&1 \
	    || { tail -20 $(@D)/plant.log; exit 1; }; \
	    grep -E "^eco: |DRT-9903" $(@D)/plant.log; echo "eco-hold-selftest: plant took $$((SECONDS - start)) s"
	$(call eco_selftest_time,$(@D),fail)

# Run a hold round on the plant
# $(1) is the round's folder and $(2) its script. The plant stands in for
# round 0, with its own cells and the parasitics of its timing.
define eco_selftest_round
	rm -rf $(1)
	@mkdir -p $(1)
	@echo "eco-hold-selftest: $(notdir $(2)) on the plant"
	start=$$SECONDS; $(ECO_ENV) ECO_INPUT=$(ECO_SELFTEST)/plant/hjt_slice.odb ECO_OUTPUT=$(1) \
	    ECO_SLOW_SPEF=$(ECO_SELFTEST)/plant/timing/parasitics/SS.spef \
	    ECO_FAST_SPEF=$(ECO_SELFTEST)/plant/timing/parasitics/FF.spef \
	    ECO_BASE_CELLS=$(ECO_SELFTEST)/plant/cells.tsv \
	    ECO_TOUCH_LIMIT=$$(( $$(wc -l < $(ECO_SELFTEST)/plant/cells.tsv) * $(ECO_TOUCH_PERCENT) / 100 )) \
	    laypnr -threads $(ECO_THREADS) -exit $(2) > $(1)/round.log 2>&1 || { tail -20 $(1)/round.log; exit 1; }; \
	    grep -E "^eco: |DRT-9903" $(1)/round.log; echo "eco-hold-selftest: round took $$((SECONDS - start)) s"
endef

# Mend the plant with the hold round
eco-hold-selftest: $(ECO_SELFTEST)/plant/failing.txt
	$(call eco_selftest_round,$(ECO_SELFTEST)/round2_hold,$(FLOW_ROOT)/eco/round2_hold.tcl)
	$(call eco_selftest_time,$(ECO_SELFTEST)/round2_hold,pass)
	@echo "eco-hold-selftest: PASS, the hold round mends the planted shift-link failure"

# Run the hold round of an earlier commit on the same plant
# This shows what that version of the round does with the plant. Its scripts
# are taken from git, and the item's verdict after it is reported only.
ECO_SELFTEST_BEFORE ?= 535f9d4
eco-hold-selftest-before: $(ECO_SELFTEST)/plant/failing.txt
	rm -rf $(ECO_SELFTEST)/before-scripts
	@mkdir -p $(ECO_SELFTEST)/before-scripts
	for file in common.tcl round2_hold.tcl; do \
	    git -C $(FLOW_ROOT) show $(ECO_SELFTEST_BEFORE):eco/$$file > $(ECO_SELFTEST)/before-scripts/$$file || exit 1; done
	$(call eco_selftest_round,$(ECO_SELFTEST)/before,$(ECO_SELFTEST)/before-scripts/round2_hold.tcl)
	$(call eco_selftest_time,$(ECO_SELFTEST)/before,)
