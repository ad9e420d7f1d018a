# Metal-only change of revision 1.5 on the 820 MHz and 1 GHz bins

RESET_THREADS ?= 4
RESET_SETTINGS = $(shell laypnr -version 2>&1) $(SYNTH_LIBS) $(METAL_ROUTE_ARGS) $(METAL_WIRING_CHECK)
RESET_SCRIPTS := $(addprefix $(FLOW_ROOT)/eco/,common.tcl functional_query.tcl)
RESET_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
    ECO_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

# One change: make target, start folder, output folder, work folder, proof
# name, top layer of the route, top layer of the check, masks held
# The start's used spares and the proof names of revision 1.3 carry over.
# The route's top layer also bounds the nets that a new load may join. Port
# nets whose pins lie above it are routed to the landing of their via.
define reset_eco
$(1)_RESULTS := $(addprefix $(3)/,hjt_slice.odb hjt_slice.def hjt_slice.v touched.txt used_spares.txt changed_nets.txt \
    register_names.txt endpoints.txt)

.PHONY: $(1) $(1)-digests

$(1): $$($(1)_RESULTS) $(3)/hjt_slice.gds $(3)/proof.txt $(3)/scan_shift.txt $(3)/hjt_slice.png $(3)/masks.txt
	@cat $(3)/touched.txt
	@grep -h "PASS" $(3)/proof.txt $(3)/scan_shift.txt

# Rewrite a digest only when the content of its inputs or settings changes
$(4)/digests/%.sha: $(1)-digests
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$.new; { sha256sum $$(filter-out $(1)-digests,$$^); echo "$$(DIGEST_SETTINGS)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): $$* inputs changed"; fi
$(1)-digests: ;

# Gates on the spares, written as DEF with the list of changed nets
$(4)/digests/edit.sha: $(2)/hjt_slice.odb $(2)/used_spares.txt $(ECO13_OUT)/register_names.txt \
    $(FLOW_ROOT)/eco/metal_reset.tcl $(RESET_SCRIPTS)
$(4)/digests/edit.sha: DIGEST_SETTINGS = $$(RESET_SETTINGS) $(6)

$(4)/edit/hjt_slice.def $(4)/edit/changed_nets.txt $(4)/edit/used_spares.txt &: $(4)/digests/edit.sha
	@echo "$(1): revision 1.5 on the spares of $(2)"
	rm -rf $(4)/edit
	@mkdir -p $(4)/edit
	start=$$$$SECONDS; $$(RESET_ENV) ECO_INPUT=$(2)/hjt_slice.odb ECO_OUTPUT=$(4)/edit ECO_LOW_TOP=$(6) \
	    ECO_USED_BEFORE=$(2)/used_spares.txt ECO_NAMES_BEFORE=$(ECO13_OUT)/register_names.txt \
	    laypnr -threads $$(RESET_THREADS) -exit $(FLOW_ROOT)/eco/metal_reset.tcl > $(4)/edit/metal.log 2>&1 \
	    || { tail -20 $(4)/edit/metal.log; exit 1; }; \
	    grep -E "^metal: " $(4)/edit/metal.log; echo "$(1): step took $$$$((SECONDS - start)) s"

# Route the changed nets with every other wire held
# The ports' pins are on M5. Where the route stays below, each port net keeps
# its wiring above the route's top layer and is routed to the landing of its
# via down from the pin, which stands in for the pin during the route. The
# routed layout is moved into place once it has passed its own check and the
# comparison with the edited layout outside the changed nets.
$(4)/digests/route.sha: $(4)/edit/hjt_slice.def $(4)/edit/changed_nets.txt $(FLOW_ROOT)/eco/metal_route.tcl \
    $(FLOW_ROOT)/scripts/port_landing.py
$(4)/digests/route.sha: DIGEST_SETTINGS = $$(RESET_SETTINGS) $(6) $(7)

$(4)/routed.def: $(4)/digests/route.sha
	@echo "$(1): route the changed nets on M2 to $(6)"
	rm -f $$@ $$@.new $(4)/session.def $(4)/session_routed.def
	python3 scripts/port_landing.py prepare --def $(4)/edit/hjt_slice.def --nets $(4)/edit/changed_nets.txt \
	    --lef $(TECH_LEF) --top $(6) --out $(4)/session.def --kept $(4)/kept.json
	start=$$$$SECONDS; LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" METAL_WORK=$(4) \
	    METAL_EDITED_DEF=$(4)/session.def METAL_CHANGED_NETS=$(4)/edit/changed_nets.txt \
	    METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" METAL_WIRING_CHECK="$(METAL_WIRING_CHECK)" \
	    METAL_TOP_LAYER=$(6) METAL_ROUTED_DEF=$(4)/session_routed.def \
	    laypnr -threads $$(RESET_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(4)/route.log 2>&1 \
	    || { grep -E "^metal: " $(4)/route.log; tail -5 $(4)/route.log; exit 1; }; \
	    grep -E "^metal: |GRT-0014|DRT-0199" $(4)/route.log; echo "$(1): routing took $$$$((SECONDS - start)) s"
	python3 scripts/port_landing.py restore --routed $(4)/session_routed.def --def $(4)/edit/hjt_slice.def \
	    --kept $(4)/kept.json --out $$@.new
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" METAL_WORK=$(4) \
	    METAL_EDITED_DEF=$(4)/edit/hjt_slice.def METAL_CHANGED_NETS=$(4)/edit/changed_nets.txt \
	    METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" METAL_WIRING_CHECK="$(METAL_WIRING_CHECK)" \
	    METAL_TOP_LAYER=$(7) METAL_ROUTED_DEF=$$@.new METAL_CHECK_ONLY=1 \
	    laypnr -threads $$(RESET_THREADS) -exit $(FLOW_ROOT)/eco/metal_route.tcl > $(4)/check.log 2>&1 \
	    || { grep -E "^metal: " $(4)/check.log; tail -5 $(4)/check.log; rm -f $$@.new; exit 1; }
	@grep -E "^metal: " $(4)/check.log
	@$$(METAL_SAME_WIRING) $(4)/edit/hjt_slice.def $$@.new $(4)/edit/changed_nets.txt || { rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# Database of the routed layout, with dont_touch set again
$(4)/digests/final.sha: $(4)/routed.def $(FLOW_ROOT)/eco/metal_final.tcl $(RESET_SCRIPTS)
$(4)/digests/final.sha: DIGEST_SETTINGS = $$(RESET_SETTINGS)

$(4)/final/hjt_slice.odb: $(4)/digests/final.sha
	@echo "$(1): database, dont_touch and counts"
	rm -rf $$(@D)
	@mkdir -p $$(@D)
	$$(RESET_ENV) METAL_WORK=$(4)/edit METAL_ROUTED_DEF=$(4)/routed.def METAL_OUTPUT=$$(@D) \
	    laypnr -threads $$(RESET_THREADS) -exit $(FLOW_ROOT)/eco/metal_final.tcl > $$(@D)/final.log 2>&1 \
	    || { tail -20 $$(@D)/final.log; exit 1; }
	grep -E "^(metal|eco): " $$(@D)/final.log

$$($(1)_RESULTS) &: $(4)/final/hjt_slice.odb
	@mkdir -p $(3)
	for file in final/hjt_slice.odb final/hjt_slice.def final/hjt_slice.v final/touched.txt \
	    edit/used_spares.txt edit/changed_nets.txt edit/register_names.txt edit/endpoints.txt; do \
	    cp $(4)/$$$$file $(3)/$$$$(basename $$$$file).new && \
	    mv $(3)/$$$$(basename $$$$file).new $(3)/$$$$(basename $$$$file); done
	@echo "$(1): results written to $(3)"

# GDS, merged as in the flow's final stage
$(3)/hjt_slice.gds: $(3)/hjt_slice.def
	@echo "$(1): GDS"
	$$(call merge_gds,$$<,$$@,$(4)/gds)

# Prove the netlist equal to the RTL of revision 1.5
# The proof's copy gives the spare flip-flop of WRITE_ERROR and the three
# registers that revision 1.5 renames the names of synthesis.
$(3)/proof.txt: $(3)/hjt_slice.v $(3)/register_names.txt $(FLOW_ROOT)/scripts/proof_names.py \
    $(EQCHECK_OUT)/hjt_slice-1.5.ref.v $(SYNTH15_NETLIST) $(FLOW_ROOT)/tools/eqcheck.yaml.in
	rm -f $$@
	@mkdir -p $(4)/proof
	python3 scripts/proof_names.py --names $(3)/register_names.txt --synth $(SYNTH15_NETLIST) \
	    --netlist $$< --out $(4)/proof/hjt_slice.v
	$$(call eqcheck_eco_job,$(5),$(4)/proof/hjt_slice.v,-1.5)
	{ echo "eqcheck: PASS, $(3)/hjt_slice.v equivalent to the RTL of revision 1.5"; \
	    cat $(3)/register_names.txt; grep -h -o 'Verdict: .*' $(EQCHECK_OUT)/$(5).run.log; sha256sum $$<; } > $$@

# Shift a pattern through every chain of the netlist
$(3)/scan_shift.txt: $(3)/hjt_slice.v
	rm -f $$@
	$$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$$< SCAN_RUN=$(or $(BUILD),build)/scan/$(1) | tee $$@.new
	grep -q "^scan-shift: PASS" $$@.new && mv $$@.new $$@

# Picture of the change, with the spares taken and the nets routed again
$(3)/hjt_slice.png: $(3)/hjt_slice.def $(4)/edit/used_spares.txt $(FLOW_ROOT)/eco/reset_image.tcl
	grep -v -x -F -f $(2)/used_spares.txt $(4)/edit/used_spares.txt > $(4)/new_spares.txt
	cd $(4) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$$< IMAGE_FILE=$$@.new.png \
	    USED_SPARES=$(4)/new_spares.txt CHANGED_NETS=$(3)/changed_nets.txt \
	    LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit $(FLOW_ROOT)/eco/reset_image.tcl \
	    > $(4)/image.log 2>&1 || { tail -20 $(4)/image.log; exit 1; }
	mv $$@.new.png $$@

# Compare the GDS layer by layer with that of the start
# The record is written only when no held layer changed.
$(3)/masks.txt: $(3)/hjt_slice.gds $(2)/hjt_slice.gds $(FLOW_ROOT)/scripts/gds_layers.py
	set -o pipefail; $$(PYTHON) $(FLOW_ROOT)/scripts/gds_layers.py --threads $$(RESET_THREADS) --frozen $(8) \
	    $(2)/hjt_slice.gds $(3)/hjt_slice.gds | tee $(4)/layers.txt
	mv $(4)/layers.txt $$@
endef

RESET_COMMA := ,
RESET15_OUT := $(abspath $(or $(BUILD),build)/eco-1.5)
RESET1000_OUT := $(abspath $(or $(BUILD),build)/eco-1.5-1000)

# The 820 MHz bin shares its masks with the 850 MHz bin, and the change keeps
# them from V4 up. The 1 GHz bin has base layers and M1 to M7 of its own, and
# its match_valid path misses 1 GHz on M2 to M4 alone, so the change routes
# up to M7 there and keeps V7 and up.
$(eval $(call reset_eco,eco-1.5,$(ECO13_OUT),$(RESET15_OUT),$(abspath $(or $(BUILD),build)/eco-1.5-work),eco15,M4,M5,M5$(RESET_COMMA)M6$(RESET_COMMA)M7$(RESET_COMMA)M8$(RESET_COMMA)M9$(RESET_COMMA)V4$(RESET_COMMA)V5$(RESET_COMMA)V6$(RESET_COMMA)V7$(RESET_COMMA)V8))
$(eval $(call reset_eco,eco-1.5-1000,$(SPEED_OUT),$(RESET1000_OUT),$(abspath $(or $(BUILD),build)/eco-1.5-1000-work),eco15_1000,M7,M7,M8$(RESET_COMMA)M9$(RESET_COMMA)V7$(RESET_COMMA)V8))
