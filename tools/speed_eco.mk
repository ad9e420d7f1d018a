# Timing ECO of the 1 GHz bin of release 1.4

SPEED_OUT := $(abspath $(or $(BUILD),build)/eco-1000)
SPEED_DIGESTS := $(SPEED_OUT)/digests
SPEED_SIGNOFF := signoff/hjt_slice_1000.toml
SPEED_START ?= $(ECO13_OUT)/hjt_slice.odb
SPEED_THREADS ?= 8
SPEED_JOBS ?= 8

# Period of the rounds, read from the configuration's functional mode
SPEED_PERIOD_PS := $(shell sed -n 's/^vars = { CLK_PERIOD_PS = "\([0-9]*\)" }$$/\1/p' $(FLOW_ROOT)/$(SPEED_SIGNOFF))

# Settings of the rounds
SPEED_SETUP_MARGIN ?= 8
SPEED_HOLD_MARGIN ?= 2
SPEED_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
SPEED_TOUCH_PERCENT := 5
SPEED_SLVT_SHARE := 0.32
SPEED_TOP_LAYER := M7
SPEED_BOTTOM_LAYER := M2

# Rounds in order, each named after the class of sign-off items it mends
SPEED_LATER := round1_logic round2_setup round3_hold
SPEED_ROUNDS := round0 $(SPEED_LATER)
SPEED_LAST := $(lastword $(SPEED_ROUNDS))
SPEED_RESULTS := $(addprefix $(SPEED_OUT)/hjt_slice,.odb .def .v .gds) $(SPEED_OUT)/touched.txt $(SPEED_OUT)/used_spares.txt

.PHONY: eco-1000 eco-1000-signoff speed-digests speed-prove speed-time

eco-1000: $(SPEED_RESULTS) $(SPEED_OUT)/hjt_slice.png
	@cat $(SPEED_OUT)/touched.txt
	@if grep -q "[^[:space:]]" $(SPEED_OUT)/$(SPEED_LAST)/failing.txt; then \
	    echo "eco-1000: still failing after $(SPEED_LAST): $$(cat $(SPEED_OUT)/$(SPEED_LAST)/failing.txt)"; exit 1; fi
	@echo "eco-1000: the sign-off's slack, electrical and clock checks pass at $(SPEED_PERIOD_PS) ps on $(SPEED_OUT)/hjt_slice.def"

# Rewrite a digest only when the content of its inputs or settings changes
$(SPEED_DIGESTS)/%.sha: speed-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out speed-digests,$^); echo "$(DIGEST_SETTINGS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-1000: $* inputs changed"; fi
speed-digests: ;

SPEED_SETTINGS = $(shell laypnr -version 2>&1) $(shell signoff --version 2>&1) $(SPEED_PERIOD_PS) $(SPEED_SETUP_MARGIN) \
    $(SPEED_HOLD_MARGIN) $(SPEED_HOLD_BUFFER) $(SPEED_TOUCH_PERCENT) $(SPEED_SLVT_SHARE) $(SPEED_TOP_LAYER) \
    $(SPEED_BOTTOM_LAYER) $(METAL_ROUTE_ARGS) $(METAL_WIRING_CHECK)
SPEED_SCRIPTS := $(addprefix $(FLOW_ROOT)/eco/,common.tcl functional_query.tcl speed_edit.tcl speed_final.tcl metal_route.tcl) \
    $(FLOW_ROOT)/scripts/speed_ends.py $(FLOW_ROOT)/eco/failing.tcl
SPEED_TIMING_INPUTS := $(FLOW_ROOT)/$(SPEED_SIGNOFF) $(FLOW_ROOT)/signoff/hjt_slice.limits.toml \
    $(FLOW_ROOT)/constraints/hjt_slice_func.sdc $(FLOW_ROOT)/constraints/hjt_slice_shift.sdc

SPEED_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
    ECO_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc ECO_SHIFT_SDC=$(FLOW_ROOT)/constraints/hjt_slice_shift.sdc \
    ECO_PERIOD_PS=$(SPEED_PERIOD_PS) ECO_SETUP_MARGIN=$(SPEED_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SPEED_HOLD_MARGIN) \
    ECO_HOLD_BUFFER=$(SPEED_HOLD_BUFFER) ECO_SLVT_SHARE=$(SPEED_SLVT_SHARE) ECO_BASE_CELLS=$(SPEED_OUT)/round0/cells.tsv \
    SPEED_USED_SPARES=$(ECO13_OUT)/used_spares.txt SPEED_ENDPOINTS=$(ECO13_OUT)/endpoints.txt \
    TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"
SPEED_ROUTE_ENV = LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" \
    METAL_WIRING_CHECK="$(METAL_WIRING_CHECK)" METAL_TOP_LAYER=$(SPEED_TOP_LAYER) METAL_BOTTOM_LAYER=$(SPEED_BOTTOM_LAYER)

# Prove one round's netlist against the RTL of revision 1.3
# The spare flip-flop that holds WRITE_ERROR gets the name of synthesis in
# the proof's copy, as in the metal-only change.
speed-prove: $(EQCHECK_OUT)/hjt_slice-1.3.ref.v $(SYNTH13_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in \
    $(ECO13_OUT)/register_names.txt
	python3 scripts/proof_names.py --names $(ECO13_OUT)/register_names.txt --synth $(SYNTH13_NETLIST) \
	    --netlist $(SPEED_OUT)/$(SPEED_ROUND)/hjt_slice.v --out $(SPEED_OUT)/$(SPEED_ROUND)/proof_copy.v
	$(call eqcheck_eco_job,speed_$(SPEED_ROUND),$(SPEED_OUT)/$(SPEED_ROUND)/proof_copy.v,-1.3)
	{ grep -h -o 'Verdict: .*' $(EQCHECK_OUT)/speed_$(SPEED_ROUND).run.log; \
	    sha256sum < $(SPEED_OUT)/$(SPEED_ROUND)/hjt_slice.v | cut -d' ' -f1; } > $(SPEED_OUT)/$(SPEED_ROUND)/proof.txt

# Time one round's layout with the sign-off's checks
# The sign-off exits 1 when a check fails, which here only decides the next
# rounds. Any other exit, a report without a verdict for each check, or a
# period other than the rounds' stops the ECO.
SPEED_CHECKS ?= slack,electrical
speed-time:
	@echo "eco-1000: $(SPEED_ROUND) timed by the sign-off ($(SPEED_CHECKS))"
	rm -rf $(SPEED_OUT)/$(SPEED_ROUND)/timing
	cd $(FLOW_ROOT) && start=$$SECONDS; signoff run $(SPEED_SIGNOFF) --only $(SPEED_CHECKS) -j $(SPEED_JOBS) \
	    --out $(SPEED_OUT)/$(SPEED_ROUND)/timing -D eco=$(SPEED_OUT)/$(SPEED_ROUND) \
	    > $(SPEED_OUT)/$(SPEED_ROUND)/timing.log 2>&1; status=$$?; cat $(SPEED_OUT)/$(SPEED_ROUND)/timing.log; \
	    echo "eco-1000: sign-off exit $$status after $$((SECONDS - start)) s"; [ $$status -le 1 ]
	python3 scripts/speed_ends.py $(SPEED_OUT)/$(SPEED_ROUND)/timing --period-ps $(SPEED_PERIOD_PS) \
	    --endpoints $(ECO13_OUT)/endpoints.txt --setup-out $(SPEED_OUT)/$(SPEED_ROUND)/setup_ends.txt \
	    --hold-out $(SPEED_OUT)/$(SPEED_ROUND)/hold_ends.txt
	tclsh $(FLOW_ROOT)/eco/failing.tcl $(SPEED_OUT)/$(SPEED_ROUND)/timing/report.json $(subst $(ECO_COMMA), ,$(SPEED_CHECKS)) \
	    > $(SPEED_OUT)/$(SPEED_ROUND)/failing.txt.new
	mv $(SPEED_OUT)/$(SPEED_ROUND)/failing.txt.new $(SPEED_OUT)/$(SPEED_ROUND)/failing.txt
	@echo "eco-1000: failing after $(SPEED_ROUND): $$(cat $(SPEED_OUT)/$(SPEED_ROUND)/failing.txt)"

# Round 0: the routed 820 MHz database of release 1.3, written through,
# proved and timed at 1 GHz
$(SPEED_DIGESTS)/round0.sha: $(SPEED_START) $(addprefix $(FLOW_ROOT)/eco/,round0.tcl common.tcl failing.tcl) \
    $(FLOW_ROOT)/scripts/speed_ends.py $(SPEED_TIMING_INPUTS)
$(SPEED_DIGESTS)/round0.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1) $(shell signoff --version 2>&1) \
    $(SPEED_PERIOD_PS) $(SPEED_START)

$(SPEED_OUT)/round0/failing.txt: $(SPEED_DIGESTS)/round0.sha
	@test -n "$(SPEED_PERIOD_PS)" || { echo "eco-1000: no CLK_PERIOD_PS in $(SPEED_SIGNOFF)"; exit 1; }
	rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "eco-1000: round0 on $(SPEED_START) at $(SPEED_PERIOD_PS) ps"
	$(SPEED_ENV) ECO_INPUT=$(SPEED_START) ECO_OUTPUT=$(@D) \
	    laypnr -threads $(SPEED_THREADS) -exit $(FLOW_ROOT)/eco/round0.tcl > $(@D)/round.log 2>&1 \
	    || { tail -20 $(@D)/round.log; exit 1; }
	@grep -E "^eco: |DRT-9903" $(@D)/round.log
	$(MAKE) --no-print-directory speed-prove SPEED_ROUND=round0
	$(MAKE) --no-print-directory speed-time SPEED_ROUND=round0 SPEED_CHECKS=slack,electrical,clocks

# A round writes its layout before it is timed
$(SPEED_OUT)/%/hjt_slice.def: $(SPEED_OUT)/%/failing.txt ;

# Later rounds
# The logic and setup rounds run while setup fails, and the hold round runs
# every time. A round edits the database of the one before in a session
# timed with that round's sign-off parasitics, routes the nets whose pins
# changed with every other wire held, and writes its database from the
# routed DEF. It is then proved and timed again. A round with no change
# hands on the layout, proof and timing of the one before.
define speed_round
$(SPEED_DIGESTS)/$(1).sha: $(SPEED_OUT)/$(2)/failing.txt $(SPEED_OUT)/$(2)/hjt_slice.def $(FLOW_ROOT)/eco/speed_$(3).tcl \
    $(SPEED_SCRIPTS) $(SPEED_TIMING_INPUTS)
$(SPEED_DIGESTS)/$(1).sha: DIGEST_SETTINGS = $$(SPEED_SETTINGS)

$(SPEED_OUT)/$(1)/failing.txt: $(SPEED_DIGESTS)/$(1).sha
	rm -rf $$(@D)
	@mkdir -p $$(@D)
	@if [ $(3) != hold ] && ! grep -q -w setup $(SPEED_OUT)/$(2)/failing.txt; then \
	    echo "setup meets after $(2)" > $$(@D)/skipped.txt; fi
	@[ -f $$(@D)/skipped.txt ] || $$(MAKE) --no-print-directory speed-run-$(1)
	@if [ -f $$(@D)/skipped.txt ]; then \
	    echo "eco-1000: $(1) hands on $(2), $$$$(cat $$(@D)/skipped.txt)"; \
	    for file in hjt_slice.odb hjt_slice.def hjt_slice.v cells.tsv proof.txt used_spares.txt setup_ends.txt hold_ends.txt; do \
	        [ ! -f $(SPEED_OUT)/$(2)/$$$$file ] || ln $(SPEED_OUT)/$(2)/$$$$file $$(@D)/$$$$file; done; \
	    ln -s $(SPEED_OUT)/$(2)/timing $$(@D)/timing; \
	    cp $(SPEED_OUT)/$(2)/failing.txt $$@; fi
	@test -f $$@

.PHONY: speed-run-$(1)
speed-run-$(1):
	@echo "eco-1000: $(1) on $(SPEED_OUT)/$(2)/hjt_slice.odb"
	start=$$$$SECONDS; $$(SPEED_ENV) ECO_INPUT=$(SPEED_OUT)/$(2)/hjt_slice.odb ECO_OUTPUT=$(SPEED_OUT)/$(1) \
	    ECO_SLOW_SPEF=$(SPEED_OUT)/$(2)/timing/parasitics/SS.spef ECO_FAST_SPEF=$(SPEED_OUT)/$(2)/timing/parasitics/FF.spef \
	    SPEED_SETUP_ENDS=$(SPEED_OUT)/$(2)/setup_ends.txt SPEED_HOLD_ENDS=$(SPEED_OUT)/$(2)/hold_ends.txt \
	    ECO_TOUCH_LIMIT=$$$$(( $$$$(wc -l < $(SPEED_OUT)/round0/cells.tsv) * $(SPEED_TOUCH_PERCENT) / 100 )) \
	    laypnr -threads $(SPEED_THREADS) -exit $(FLOW_ROOT)/eco/speed_$(3).tcl > $(SPEED_OUT)/$(1)/edit.log 2>&1 \
	    || { tail -20 $(SPEED_OUT)/$(1)/edit.log; exit 1; }; \
	    grep -E "^speed: " $(SPEED_OUT)/$(1)/edit.log; echo "eco-1000: $(1) edit took $$$$((SECONDS - start)) s"
	@if [ ! -s $(SPEED_OUT)/$(1)/changes.tsv ]; then echo "it changed no cell" > $(SPEED_OUT)/$(1)/skipped.txt; fi
	[ -f $(SPEED_OUT)/$(1)/skipped.txt ] || $$(MAKE) --no-print-directory speed-finish-$(1)

.PHONY: speed-finish-$(1)
speed-finish-$(1):
	$$(MAKE) --no-print-directory speed-route SPEED_ROUND=$(1)
	start=$$$$SECONDS; $$(SPEED_ENV) METAL_ROUTED_DEF=$(SPEED_OUT)/$(1)/routed.def ECO_OUTPUT=$(SPEED_OUT)/$(1) \
	    laypnr -threads $(SPEED_THREADS) -exit $(FLOW_ROOT)/eco/speed_final.tcl > $(SPEED_OUT)/$(1)/final.log 2>&1 \
	    || { tail -20 $(SPEED_OUT)/$(1)/final.log; exit 1; }; \
	    grep -E "^(speed|eco): " $(SPEED_OUT)/$(1)/final.log; echo "eco-1000: $(1) database took $$$$((SECONDS - start)) s"
	$$(MAKE) --no-print-directory speed-prove SPEED_ROUND=$(1)
	$$(MAKE) --no-print-directory speed-time SPEED_ROUND=$(1) \
	    SPEED_CHECKS=$(if $(filter $(1),$(SPEED_LAST)),slack$$(ECO_COMMA)electrical$$(ECO_COMMA)clocks,slack$$(ECO_COMMA)electrical)
endef

$(foreach index,$(shell seq $(words $(SPEED_LATER))), \
    $(eval $(call speed_round,$(word $(index),$(SPEED_LATER)),$(word $(index),$(SPEED_ROUNDS)),$(lastword $(subst _, ,$(word $(index),$(SPEED_LATER)))))))

# Route the changed nets of a round on M2 to M7 with every other wire held
# A round of swaps alone moves no pin, so its edited layout is its routed
# one. The routed layout is checked alone and compared with the edited one
# outside the changed nets.
.PHONY: speed-route
speed-route:
	@echo "eco-1000: route the changed nets of $(SPEED_ROUND)"
	@if [ ! -s $(SPEED_OUT)/$(SPEED_ROUND)/changed_nets.txt ]; then \
	    echo "eco-1000: no net to route, the edited layout stands"; \
	    cp $(SPEED_OUT)/$(SPEED_ROUND)/edited.def $(SPEED_OUT)/$(SPEED_ROUND)/routed.def; exit 0; fi; \
	start=$$SECONDS; $(SPEED_ROUTE_ENV) METAL_WORK=$(SPEED_OUT)/$(SPEED_ROUND)/route \
	    METAL_EDITED_DEF=$(SPEED_OUT)/$(SPEED_ROUND)/edited.def METAL_CHANGED_NETS=$(SPEED_OUT)/$(SPEED_ROUND)/changed_nets.txt \
	    METAL_ROUTED_DEF=$(SPEED_OUT)/$(SPEED_ROUND)/routed.def.new \
	    laypnr -threads $(SPEED_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(SPEED_OUT)/$(SPEED_ROUND)/route.log 2>&1 \
	    || { grep -E "^metal: " $(SPEED_OUT)/$(SPEED_ROUND)/route.log | tail -20; tail -5 $(SPEED_OUT)/$(SPEED_ROUND)/route.log; exit 1; }; \
	grep -E "^metal: (OPEN|ABOVE|NEW|[0-9])|^metal: .*(violations|spliced|held)" $(SPEED_OUT)/$(SPEED_ROUND)/route.log; \
	echo "eco-1000: routing took $$((SECONDS - start)) s"; \
	start=$$SECONDS; $(SPEED_ROUTE_ENV) METAL_WORK=$(SPEED_OUT)/$(SPEED_ROUND)/route \
	    METAL_CHANGED_NETS=$(SPEED_OUT)/$(SPEED_ROUND)/changed_nets.txt \
	    METAL_ROUTED_DEF=$(SPEED_OUT)/$(SPEED_ROUND)/routed.def.new METAL_CHECK_ONLY=1 \
	    laypnr -threads $(SPEED_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(SPEED_OUT)/$(SPEED_ROUND)/check.log 2>&1 \
	    || { grep -E "^metal: " $(SPEED_OUT)/$(SPEED_ROUND)/check.log | tail -20; exit 1; }; \
	grep -E "^metal: .*(violations|pass|other nets|wiring check)" $(SPEED_OUT)/$(SPEED_ROUND)/check.log; \
	echo "eco-1000: check took $$((SECONDS - start)) s"; \
	$(METAL_SAME_WIRING) $(SPEED_OUT)/$(SPEED_ROUND)/edited.def $(SPEED_OUT)/$(SPEED_ROUND)/routed.def.new \
	    $(SPEED_OUT)/$(SPEED_ROUND)/changed_nets.txt || exit 1; \
	mv $(SPEED_OUT)/$(SPEED_ROUND)/routed.def.new $(SPEED_OUT)/$(SPEED_ROUND)/routed.def

# Results of the last round
$(SPEED_OUT)/hjt_slice.odb $(SPEED_OUT)/hjt_slice.def $(SPEED_OUT)/hjt_slice.v $(SPEED_OUT)/used_spares.txt &: \
    $(SPEED_OUT)/$(SPEED_LAST)/failing.txt
	for file in hjt_slice.odb hjt_slice.def hjt_slice.v used_spares.txt; do \
	    cp $(SPEED_OUT)/$(SPEED_LAST)/$$file $(SPEED_OUT)/$$file.new; done
	for file in hjt_slice.odb hjt_slice.def hjt_slice.v used_spares.txt; do mv $(SPEED_OUT)/$$file.new $(SPEED_OUT)/$$file; done
	@echo "eco-1000: results of $(SPEED_LAST) written to $(SPEED_OUT)"

# GDS, merged as in the flow's final stage
$(SPEED_OUT)/hjt_slice.gds: $(SPEED_OUT)/hjt_slice.def
	@echo "eco-1000: GDS"
	$(call merge_gds,$<,$@,$(SPEED_OUT)/gds)

# Touched cells per round and in all, by kind
$(SPEED_OUT)/touched.txt: $(SPEED_OUT)/$(SPEED_LAST)/failing.txt $(FLOW_ROOT)/eco/touched.tcl
	tclsh $(FLOW_ROOT)/eco/touched.tcl $@ $(SPEED_TOUCH_PERCENT) $(addprefix $(SPEED_OUT)/,$(SPEED_ROUNDS))
	for round in $(SPEED_LATER); do \
	    if [ -f $(SPEED_OUT)/$$round/changes.tsv ]; then \
	        echo "$$round: $$(cut -f2 $(SPEED_OUT)/$$round/changes.tsv | tr , '\n' | sort | uniq -c | awk '{printf "%s %s, ", $$1, $$2}')"; \
	    else echo "$$round: not run, $$(cat $(SPEED_OUT)/$$round/skipped.txt)"; fi; done >> $@

# The sign-off's slack, electrical, clock and frozen checks of the result
eco-1000-signoff: $(SPEED_RESULTS)
	cd $(FLOW_ROOT) && signoff run $(SPEED_SIGNOFF) --only slack,electrical,clocks,frozen -j $(SPEED_JOBS) \
	    --out $(SPEED_OUT)/signoff

# Compare the GDS layer by layer with that of the 820 MHz bin of release 1.3
# The layers that no round routes are held, as the configuration's frozen
# layers name them.
SPEED_FROZEN ?= V7,M8,V8,M9
.PHONY: metal-layers-1000
metal-layers-1000: $(SPEED_OUT)/masks.txt
	@cat $<

$(SPEED_OUT)/masks.txt: $(SPEED_OUT)/hjt_slice.gds $(FLOW_ROOT)/scripts/gds_layers.py
	@test -f $(ECO13_OUT)/hjt_slice.gds || { echo "eco-1000: $(ECO13_OUT)/hjt_slice.gds is missing"; exit 1; }
	set -o pipefail; $(PYTHON) $(FLOW_ROOT)/scripts/gds_layers.py --threads 4 --frozen $(SPEED_FROZEN) \
	    $(ECO13_OUT)/hjt_slice.gds $(SPEED_OUT)/hjt_slice.gds | tee $(SPEED_OUT)/layers.txt
	mv $(SPEED_OUT)/layers.txt $@

# Picture of the result with the touched cells of every round by kind
$(SPEED_OUT)/changes.tsv: $(SPEED_OUT)/$(SPEED_LAST)/failing.txt
	cat $(wildcard $(addsuffix /changes.tsv,$(addprefix $(SPEED_OUT)/,$(SPEED_LATER)))) /dev/null > $@.new
	mv $@.new $@

$(SPEED_OUT)/hjt_slice.png: $(SPEED_OUT)/hjt_slice.def $(SPEED_OUT)/changes.tsv $(FLOW_ROOT)/eco/speed_image.tcl
	cd $(SPEED_OUT) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< IMAGE_FILE=$@.new.png CHANGES=$(SPEED_OUT)/changes.tsv \
	    DETAIL_FILE=$(SPEED_OUT)/hjt_slice_detail.png \
	    LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit $(FLOW_ROOT)/eco/speed_image.tcl \
	    > $(SPEED_OUT)/image.log 2>&1 || { tail -20 $(SPEED_OUT)/image.log; exit 1; }
	grep "^image: " $(SPEED_OUT)/image.log
	mv $@.new.png $@

# Plant faults and expect the rounds' checks to stop each
# The edit check must name a moved register, a scan link or clock net to
# route, a changed free spare and a swapped hold buffer, and pass an
# unchanged copy. The ends script must refuse a timing run of another period.
SPEED_PLANTS := register:register scan_link:scan clock_net:clock free_spare:free hold_buffer:hold
.PHONY: eco-1000-selftest
eco-1000-selftest: $(SPEED_OUT)/round0/failing.txt
	@mkdir -p $(SPEED_OUT)/selftest
	@failed=0; \
	for item in none $(SPEED_PLANTS); do \
	    plant=$${item%%:*}; word=$${item#*:}; log=$(SPEED_OUT)/selftest/$$plant.log; \
	    $(SPEED_ENV) ECO_INPUT=$(SPEED_OUT)/round0/hjt_slice.odb ECO_OUTPUT=$(SPEED_OUT)/selftest SPEED_PLANT=$$plant \
	        laypnr -threads 4 -exit $(FLOW_ROOT)/eco/speed_plant.tcl > $$log 2>&1; status=$$?; \
	    if [ $$plant = none ]; then \
	        if [ $$status -eq 0 ] && grep -q "^speed-selftest: the check passed" $$log; then \
	            echo "eco-1000-selftest: unchanged copy PASS"; \
	        else echo "eco-1000-selftest: unchanged copy FAIL, exit $$status"; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -q "^speed: FAULT .*$$word" $$log && grep -q "faults in the edit" $$log; then \
	        echo "eco-1000-selftest: $$plant caught: $$(grep -m1 '^speed: FAULT' $$log)"; \
	    else echo "eco-1000-selftest: $$plant MISSED, exit $$status, log in $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if python3 scripts/speed_ends.py $(SPEED_OUT)/round0/timing --period-ps 1176 \
	    --setup-out $(SPEED_OUT)/selftest/setup.txt --hold-out $(SPEED_OUT)/selftest/hold.txt \
	    > $(SPEED_OUT)/selftest/period.log 2>&1; then \
	    echo "eco-1000-selftest: period 1176 ps against a 1 GHz timing MISSED"; failed=$$((failed + 1)); \
	else echo "eco-1000-selftest: period caught: $$(tail -1 $(SPEED_OUT)/selftest/period.log)"; fi; \
	echo "eco-1000-selftest: $$failed missed"; test $$failed -eq 0
