# Metal-only change of release 1.3 on the 820 MHz bin of release 1.2

ECO13_OUT := $(abspath $(or $(BUILD),build)/eco-1.3)
ECO13_START ?= $(ECO12_OUT)/hjt_slice.odb
METAL_WORK ?= $(abspath $(or $(BUILD),build)/eco-1.3-work)
METAL_EDIT := $(METAL_WORK)/edit
METAL_DIGESTS := $(METAL_WORK)/digests
ECO13_SETTINGS = $(shell laypnr -version 2>&1) $(SYNTH_LIBS)
METAL_EDITED_DEF ?= $(METAL_EDIT)/hjt_slice.def
METAL_CHANGED_NETS ?= $(METAL_EDIT)/changed_nets.txt
METAL_ROUTED_DEF ?= $(METAL_WORK)/routed.def
METAL_THREADS ?= 4
METAL_GDS ?= $(ECO13_OUT)/hjt_slice.gds
METAL_BASE_GDS ?= $(ECO12_OUT)/hjt_slice.gds
METAL_FROZEN ?= M5,M6,M7,M8,M9,V4,V5,V6,V7,V8

# Options and commands of the router's own
# -skip_antennas keeps detailed_route from curing antennas with new cells,
# which a metal-only change may not add. check_wiring counts opens and dead
# ends on every regular net.
METAL_ROUTE_ARGS ?= -skip_antennas -no_timing
METAL_WIRING_CHECK ?= check_wiring -verbose
METAL_ROUTE_ENV = LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" METAL_WORK=$(METAL_WORK) \
    METAL_EDITED_DEF=$(abspath $(METAL_EDITED_DEF)) METAL_CHANGED_NETS=$(abspath $(METAL_CHANGED_NETS)) \
    METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" METAL_WIRING_CHECK="$(METAL_WIRING_CHECK)"

# Shell function that compares two layouts outside the NETS entries of the
# listed nets: append the first, the second and the list
# Every other line, SPECIALNETS and the other nets' wiring included, must be
# the same byte for byte, and each listed net must have one entry in each.
METAL_ROUTE_STRIP = BEGIN { while ((getline name < list) > 0) if (name != "") changed[name] = 1 } \
    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
    nets && !dropping && $$1 == "-" && ($$2 in changed) { dropping = 1; seen[$$2]++ } \
    dropping && /;[ \t]*$$/ { dropping = 0; next } dropping { next } { if (!count) print } \
    END { if (count) for (name in changed) if (seen[name] != 1) { \
        print "metal: " name " has " seen[name] + 0 " entries in " FILENAME; bad = 1 }; exit bad }
METAL_SAME_WIRING = metal_same_wiring() { \
    awk -v list="$$3" -v count=1 '$(METAL_ROUTE_STRIP)' "$$1" && awk -v list="$$3" -v count=1 '$(METAL_ROUTE_STRIP)' "$$2" || return 1; \
    if cmp -s <(awk -v list="$$3" '$(METAL_ROUTE_STRIP)' "$$1") <(awk -v list="$$3" '$(METAL_ROUTE_STRIP)' "$$2"); then \
        echo "metal: PASS, $$2 keeps every line of $$1 outside the $$(grep -c . "$$3") changed nets"; \
    else \
        echo "metal: FAIL, $$2 differs from $$1 outside the changed nets:"; \
        diff <(awk -v list="$$3" '$(METAL_ROUTE_STRIP)' "$$1") <(awk -v list="$$3" '$(METAL_ROUTE_STRIP)' "$$2") | head -20; \
        return 1; \
    fi; }; metal_same_wiring

.PHONY: metal-route-selftest metal-layers metal-layers-selftest

# Route the changed nets on M2 to M4 with every other wire held
# The layout is written beside the target and moved there once the routed
# file has passed its own check and the comparison with the edited layout.
$(METAL_DIGESTS)/route.sha: $(METAL_EDITED_DEF) $(METAL_CHANGED_NETS) $(FLOW_ROOT)/eco/metal_route.tcl
$(METAL_DIGESTS)/route.sha: DIGEST_SETTINGS = $(ECO13_SETTINGS) $(METAL_ROUTE_ARGS) $(METAL_WIRING_CHECK)

$(METAL_ROUTED_DEF): $(METAL_DIGESTS)/route.sha
	@echo "metal: route the changed nets of $(METAL_EDITED_DEF)"
	@mkdir -p $(METAL_WORK) $(@D)
	rm -f $@ $@.new
	start=$$SECONDS; $(METAL_ROUTE_ENV) METAL_ROUTED_DEF=$@.new \
	    laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(METAL_WORK)/route.log 2>&1 \
	    || { grep -E "^metal: " $(METAL_WORK)/route.log; tail -5 $(METAL_WORK)/route.log; rm -f $@.new; exit 1; }; \
	    grep -E "^metal: |GRT-0014|DRT-0199" $(METAL_WORK)/route.log; echo "metal: routing took $$((SECONDS - start)) s"
	start=$$SECONDS; $(METAL_ROUTE_ENV) METAL_ROUTED_DEF=$@.new METAL_CHECK_ONLY=1 \
	    laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(METAL_WORK)/check.log 2>&1 \
	    || { grep -E "^metal: " $(METAL_WORK)/check.log; tail -5 $(METAL_WORK)/check.log; rm -f $@.new; exit 1; }; \
	    grep -E "^metal: " $(METAL_WORK)/check.log; echo "metal: check took $$((SECONDS - start)) s"
	@echo "metal: compare the routed layout with $(METAL_EDITED_DEF) outside the changed nets"
	@$(METAL_SAME_WIRING) $(METAL_EDITED_DEF) $@.new $(METAL_CHANGED_NETS) || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Plant faults and expect each check to fail
# A new net is left off the list of changed nets. In copies of the routed
# layout, a changed net gets a wire off its track, a changed net loses its
# wiring or one via, and a held net and a supply stripe each move one point.
METAL_ROUTE_SELFTEST := $(METAL_WORK)/selftest
metal-route-selftest: $(METAL_ROUTED_DEF)
	rm -rf $(METAL_ROUTE_SELFTEST)
	@mkdir -p $(METAL_ROUTE_SELFTEST)
	$(PYTHON) $(FLOW_ROOT)/tests/metal_route/plant.py $(METAL_ROUTED_DEF) $(METAL_EDITED_DEF) $(METAL_CHANGED_NETS) \
	    $(METAL_ROUTE_SELFTEST)
	@echo "metal-selftest: route with a changed net left off the list"
	@if $(METAL_ROUTE_ENV) METAL_WORK=$(METAL_ROUTE_SELFTEST)/unlisted METAL_CHANGED_NETS=$(METAL_ROUTE_SELFTEST)/unlisted.txt \
	    METAL_ROUTED_DEF=$(METAL_ROUTE_SELFTEST)/unlisted.def \
	    laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(METAL_ROUTE_SELFTEST)/unlisted.log 2>&1; then \
	    echo "metal-selftest: FAIL, the route passed with a net left off the list"; exit 1; fi
	@grep -E "^metal: OPEN" $(METAL_ROUTE_SELFTEST)/unlisted.log | cut -c1-160
	@grep -q "^metal: OPEN .*not a changed net" $(METAL_ROUTE_SELFTEST)/unlisted.log \
	    || { echo "metal-selftest: FAIL, no open found on the unlisted net"; exit 1; }
	@echo "metal-selftest: check of the changed nets on the offtrack plant"
	@if $(METAL_ROUTE_ENV) METAL_WORK=$(METAL_ROUTE_SELFTEST)/offtrack METAL_ROUTED_DEF=$(METAL_ROUTE_SELFTEST)/offtrack.def \
	    METAL_CHECK_ONLY=1 laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl \
	    > $(METAL_ROUTE_SELFTEST)/offtrack.log 2>&1; then echo "metal-selftest: FAIL, the offtrack plant passed"; exit 1; fi
	@grep -E "^metal: .*rule violations" $(METAL_ROUTE_SELFTEST)/offtrack.log
	@grep -q "^metal: .*violations in the layout, [1-9][0-9]* of them on changed nets" $(METAL_ROUTE_SELFTEST)/offtrack.log \
	    || { echo "metal-selftest: FAIL, no violation found on the changed net"; exit 1; }
	@for plant in unrouted via; do \
	    echo "metal-selftest: check of the changed nets on the $$plant plant"; \
	    if $(METAL_ROUTE_ENV) METAL_WORK=$(METAL_ROUTE_SELFTEST)/$$plant METAL_ROUTED_DEF=$(METAL_ROUTE_SELFTEST)/$$plant.def METAL_CHECK_ONLY=1 \
	        laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(METAL_ROUTE_SELFTEST)/$$plant.log 2>&1; then \
	        echo "metal-selftest: FAIL, the $$plant plant passed"; exit 1; fi; \
	    grep -E "^metal: (OPEN|the router's own)" $(METAL_ROUTE_SELFTEST)/$$plant.log | cut -c1-160; \
	    grep -q "^metal: OPEN" $(METAL_ROUTE_SELFTEST)/$$plant.log || { echo "metal-selftest: FAIL, no open found"; exit 1; }; \
	done
	@for plant in held supply; do \
	    echo "metal-selftest: wiring comparison on the $$plant plant"; \
	    if $(METAL_SAME_WIRING) $(METAL_ROUTED_DEF) $(METAL_ROUTE_SELFTEST)/$$plant.def $(METAL_CHANGED_NETS); then \
	        echo "metal-selftest: FAIL, the $$plant plant passed"; exit 1; fi; \
	done
	@echo "metal-selftest: PASS, all six plants were caught"

# Compare the GDS layer by layer with that of release 1.2
# The release's GDS is read as it stands and never remade here.
# The record is written only when no held layer changed.
metal-layers: $(ECO13_OUT)/masks.txt
	@cat $<

$(ECO13_OUT)/masks.txt: $(METAL_GDS) $(FLOW_ROOT)/scripts/gds_layers.py
	@test -f $(METAL_BASE_GDS) || { echo "metal: $(METAL_BASE_GDS) is missing"; exit 1; }
	set -o pipefail; $(PYTHON) $(FLOW_ROOT)/scripts/gds_layers.py --threads $(METAL_THREADS) --frozen $(METAL_FROZEN) \
	    $(METAL_BASE_GDS) $(METAL_GDS) | tee $(METAL_WORK)/layers.txt
	mv $(METAL_WORK)/layers.txt $@

# Plant a moved M6 shape and a moved M4 label in a copy of the release's GDS,
# and cut another copy short, and expect the comparison to fail on each
METAL_LAYERS_SELFTEST := $(METAL_WORK)/layers-selftest
metal-layers-selftest:
	@test -f $(METAL_BASE_GDS) || { echo "metal: $(METAL_BASE_GDS) is missing"; exit 1; }
	rm -rf $(METAL_LAYERS_SELFTEST)
	@mkdir -p $(METAL_LAYERS_SELFTEST)
	$(PYTHON) $(FLOW_ROOT)/tests/metal_route/gds_plant.py $(METAL_BASE_GDS) $(METAL_LAYERS_SELFTEST)/moved.gds 60/0 40/2
	head -c 50000000 $(METAL_BASE_GDS) > $(METAL_LAYERS_SELFTEST)/short.gds
	@$(PYTHON) $(FLOW_ROOT)/scripts/gds_layers.py --threads $(METAL_THREADS) --frozen $(METAL_FROZEN) \
	    $(METAL_BASE_GDS) $(METAL_LAYERS_SELFTEST)/moved.gds > $(METAL_LAYERS_SELFTEST)/moved.txt 2>&1; status=$$?; \
	    grep -v " equal " $(METAL_LAYERS_SELFTEST)/moved.txt; \
	    [ $$status -eq 1 ] && grep -q "^ *60/0 .* changed" $(METAL_LAYERS_SELFTEST)/moved.txt \
	    && grep -q "^ *40/2 .* changed" $(METAL_LAYERS_SELFTEST)/moved.txt \
	    || { echo "metal-selftest: FAIL, the moved shape or label was not flagged (exit $$status)"; exit 1; }
	@$(PYTHON) $(FLOW_ROOT)/scripts/gds_layers.py $(METAL_BASE_GDS) $(METAL_LAYERS_SELFTEST)/short.gds; status=$$?; \
	    [ $$status -eq 2 ] || { echo "metal-selftest: FAIL, the short file gave exit $$status"; exit 1; }
	@echo "metal-selftest: PASS, the moved shape, the moved label and the short file were caught"

# Test edit near the register unit, for trying the route
# Three spares of group 22 take a register-unit net and feed each other, and
# one register-unit input moves to a neighbouring net. The 1.2 layout is read
# as it stands and never remade here.
METAL_DEV := $(abspath $(or $(BUILD),build)/metal-dev)
$(METAL_DEV)/edited.def $(METAL_DEV)/changed_nets.txt &: $(FLOW_ROOT)/tests/metal_route/test_edit.tcl
	@test -f $(ECO12_OUT)/hjt_slice.def || { echo "metal: $(ECO12_OUT)/hjt_slice.def is missing"; exit 1; }
	@mkdir -p $(METAL_DEV)
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" EDIT_INPUT_DEF=$(ECO12_OUT)/hjt_slice.def \
	    EDIT_OUTPUT_DEF=$(METAL_DEV)/edited.def EDIT_CHANGED_NETS=$(METAL_DEV)/changed_nets.txt \
	    laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/tests/metal_route/test_edit.tcl > $(METAL_DEV)/edit.log 2>&1 \
	    || { tail -20 $(METAL_DEV)/edit.log; exit 1; }
	@grep "^test edit: " $(METAL_DEV)/edit.log

# Edit, database and checks of the metal-only change
ECO13_RESULTS := $(addprefix $(ECO13_OUT)/hjt_slice,.odb .def .v .gds) $(ECO13_OUT)/touched.txt \
    $(ECO13_OUT)/used_spares.txt $(ECO13_OUT)/changed_nets.txt
ECO13_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
    ECO_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"
ECO13_SCRIPTS := $(addprefix $(FLOW_ROOT)/eco/,common.tcl functional_query.tcl)

.PHONY: eco-1.3 eco-1.3-digests eco-1.3-accept

eco-1.3: $(ECO13_RESULTS) $(ECO13_OUT)/proof.txt $(ECO13_OUT)/scan_shift.txt $(ECO13_OUT)/hjt_slice.png $(ECO13_OUT)/masks.txt
	@cat $(ECO13_OUT)/touched.txt
	@grep -h "PASS" $(ECO13_OUT)/proof.txt $(ECO13_OUT)/scan_shift.txt

# Rewrite a digest only when the content of its inputs or settings changes
$(METAL_DIGESTS)/%.sha: eco-1.3-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out eco-1.3-digests,$^); echo "$(DIGEST_SETTINGS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-1.3: $* inputs changed"; fi
eco-1.3-digests: ;

# Logic on the spares, written as DEF with the list of changed nets
$(METAL_DIGESTS)/edit.sha: $(ECO13_START) $(FLOW_ROOT)/eco/metal.tcl $(ECO13_SCRIPTS)
$(METAL_DIGESTS)/edit.sha: DIGEST_SETTINGS = $(ECO13_SETTINGS)

$(METAL_EDITED_DEF) $(METAL_CHANGED_NETS) &: $(METAL_DIGESTS)/edit.sha
	@echo "eco-1.3: logic of revision 1.3 on the spares of $(ECO13_START)"
	rm -rf $(METAL_EDIT)
	@mkdir -p $(METAL_EDIT)
	start=$$SECONDS; $(ECO13_ENV) ECO_INPUT=$(ECO13_START) ECO_OUTPUT=$(METAL_EDIT) \
	    laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal.tcl > $(METAL_EDIT)/metal.log 2>&1 \
	    || { tail -20 $(METAL_EDIT)/metal.log; exit 1; }; \
	    grep -E "^metal: " $(METAL_EDIT)/metal.log; echo "eco-1.3: step took $$((SECONDS - start)) s"

# Database of the routed layout, with dont_touch set again
$(METAL_DIGESTS)/final.sha: $(METAL_ROUTED_DEF) $(FLOW_ROOT)/eco/metal_final.tcl $(ECO13_SCRIPTS)
$(METAL_DIGESTS)/final.sha: DIGEST_SETTINGS = $(ECO13_SETTINGS)

$(METAL_WORK)/final/hjt_slice.odb: $(METAL_DIGESTS)/final.sha
	@echo "eco-1.3: database, dont_touch and counts"
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(ECO13_ENV) METAL_WORK=$(METAL_EDIT) METAL_ROUTED_DEF=$(METAL_ROUTED_DEF) METAL_OUTPUT=$(@D) \
	    laypnr -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/eco/metal_final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(metal|eco): " $(@D)/final.log

$(ECO13_OUT)/hjt_slice.odb $(ECO13_OUT)/hjt_slice.def $(ECO13_OUT)/hjt_slice.v $(ECO13_OUT)/touched.txt \
    $(ECO13_OUT)/used_spares.txt $(ECO13_OUT)/changed_nets.txt $(ECO13_OUT)/register_names.txt \
    $(ECO13_OUT)/endpoints.txt &: $(METAL_WORK)/final/hjt_slice.odb
	@mkdir -p $(ECO13_OUT)
	for file in final/hjt_slice.odb final/hjt_slice.def final/hjt_slice.v final/touched.txt \
	    edit/used_spares.txt edit/changed_nets.txt edit/register_names.txt edit/endpoints.txt; do \
	    cp $(METAL_WORK)/$$file $(ECO13_OUT)/$$(basename $$file).new && \
	    mv $(ECO13_OUT)/$$(basename $$file).new $(ECO13_OUT)/$$(basename $$file); done
	@echo "eco-1.3: results written to $(ECO13_OUT)"

# GDS, merged as in the flow's final stage
$(ECO13_OUT)/hjt_slice.gds: $(ECO13_OUT)/hjt_slice.def
	@echo "eco-1.3: GDS"
	$(call merge_gds,$<,$@,$(METAL_WORK)/gds)

# Prove the netlist equal to the RTL of revision 1.3
# The flip-flop of WRITE_ERROR is a spare and keeps its name, which the
# equivalence checker cannot pair with the RTL's register on its own. The
# proof's copy of the netlist gives it the name that synthesis gives that
# register. Renaming changes no function, so the proof holds for the netlist.
$(ECO13_OUT)/proof.txt: $(ECO13_OUT)/hjt_slice.v $(FLOW_ROOT)/scripts/proof_names.py $(EQCHECK_OUT)/hjt_slice-1.3.ref.v $(SYNTH13_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in
	rm -f $@
	@mkdir -p $(METAL_WORK)/proof
	python3 scripts/proof_names.py --names $(ECO13_OUT)/register_names.txt --synth $(SYNTH13_NETLIST) \
	    --netlist $< --out $(METAL_WORK)/proof/hjt_slice.v
	$(call eqcheck_eco_job,eco13,$(METAL_WORK)/proof/hjt_slice.v,-1.3)
	{ echo "eqcheck: PASS, $(ECO13_OUT)/hjt_slice.v equivalent to the RTL of revision 1.3"; \
	    cat $(ECO13_OUT)/register_names.txt; grep -h -o 'Verdict: .*' $(EQCHECK_OUT)/eco13.run.log; sha256sum $<; } > $@

# Shift a pattern through every chain of the netlist
$(ECO13_OUT)/scan_shift.txt: $(ECO13_OUT)/hjt_slice.v
	rm -f $@
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_RUN=$(or $(BUILD),build)/scan/eco-1.3 | tee $@.new
	grep -q "^scan-shift: PASS" $@.new && mv $@.new $@

# Picture of the change, with the spares taken and the nets routed again
$(ECO13_OUT)/hjt_slice.png: $(ECO13_OUT)/hjt_slice.def $(FLOW_ROOT)/eco/metal_image.tcl
	cd $(METAL_WORK) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< IMAGE_FILE=$@.new.png \
	    USED_SPARES=$(ECO13_OUT)/used_spares.txt CHANGED_NETS=$(ECO13_OUT)/changed_nets.txt \
	    LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit $(FLOW_ROOT)/eco/metal_image.tcl \
	    > $(METAL_WORK)/image.log 2>&1 || { tail -20 $(METAL_WORK)/image.log; exit 1; }
	mv $@.new.png $@

# Sign-off slack of each bin of release 1.3 beside that of release 1.2
# Hold must keep 10 ps at FF in both modes. Setup at SS may fall only on the
# registers whose next state the change rewired, and must stay positive
# there. The 850 MHz bin of release 1.2 equals its 820 MHz bin, which round 0
# left unchanged, so the 850 MHz configuration times that.
ECO13_ACCEPT_HOLD_NS ?= 0.010
ECO13_ACCEPT_JOBS ?= 4
metal_slack = rm -rf $(2) && signoff run $(1) --only slack -j $(ECO13_ACCEPT_JOBS) --out $(2) -D eco=$(3) > $(2).log 2>&1
metal_accept = python3 scripts/metal_accept.py --before $(1) --after $(2) --endpoints $(ECO13_OUT)/endpoints.txt \
    --hold $(ECO13_ACCEPT_HOLD_NS)

.PHONY: eco-1.3-accept-850 metal-accept-selftest

eco-1.3-accept: $(ECO13_RESULTS)
	$(call metal_slack,signoff/hjt_slice.toml,$(METAL_WORK)/slack-1.2,$(ECO12_OUT)) & \
	$(call metal_slack,signoff/hjt_slice.toml,$(METAL_WORK)/slack-1.3,$(ECO13_OUT)); wait
	set -o pipefail; $(call metal_accept,$(METAL_WORK)/slack-1.2,$(METAL_WORK)/slack-1.3) | tee $(ECO13_OUT)/accept.txt.new
	mv $(ECO13_OUT)/accept.txt.new $(ECO13_OUT)/accept.txt

eco-1.3-accept-850: $(ECO_OUT)/hjt_slice.def
	$(call metal_slack,signoff/hjt_slice_850.toml,$(METAL_WORK)/slack-850-1.2,$(ECO12_OUT)) & \
	$(call metal_slack,signoff/hjt_slice_850.toml,$(METAL_WORK)/slack-850-1.3,$(ECO_OUT)); wait
	set -o pipefail; $(call metal_accept,$(METAL_WORK)/slack-850-1.2,$(METAL_WORK)/slack-850-1.3) | tee $(ECO_OUT)/accept.txt.new
	mv $(ECO_OUT)/accept.txt.new $(ECO_OUT)/accept.txt

# Leave the WRITE_ERROR flip-flop off the list and expect the new path to it
# to count as a setup loss
metal-accept-selftest:
	@test -f $(METAL_WORK)/slack-1.3/report.json || { echo "metal-accept-selftest: FAIL, run make eco-1.3-accept first"; exit 1; }
	grep -v '^spare_' $(ECO13_OUT)/endpoints.txt > $(METAL_WORK)/endpoints_plant.txt
	@if python3 scripts/metal_accept.py --before $(METAL_WORK)/slack-1.2 --after $(METAL_WORK)/slack-1.3 \
	    --endpoints $(METAL_WORK)/endpoints_plant.txt > $(METAL_WORK)/accept_plant.log 2>&1; then \
	    echo "metal-accept-selftest: FAIL, the list without the flip-flop passed"; exit 1; fi
	@grep "lost" $(METAL_WORK)/accept_plant.log
	@echo "metal-accept-selftest: PASS, the new path counts as a loss once its register is left off"
