# Hand-off views of the routed block

VIEWS_OUT := $(abspath $(or $(BUILD),build)/views)
VIEWS_SCRATCH ?= $(abspath $(or $(BUILD),build)/views-work)
VIEWS_THREADS ?= 4
VIEW_CORNERS := SS TT FF

FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
VIEW_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
VIEW_STA := sta -no_splash -threads 1 -exit
VIEWS_CHECK := $(PYTHON) $(FLOW_ROOT)/scripts/check_views.py

# Libraries of one corner
# The macros have a typical view only, which every corner reads.
view_libs = $(subst _SS_,_$(1)_,$(SYNTH_LIBS))

VIEWS := $(addprefix $(VIEWS_OUT)/hjt_slice,.gds .lef .v _func.sdc _shift.sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/hjt_slice_$(corner).spef $(VIEWS_OUT)/hjt_slice_$(corner).lib)

.PHONY: views

views: $(VIEWS_OUT)/summary.txt

# Stop where the flow has left no routed layout
# The views never start a flow run. The final DEF stands for all the results
# of the final stage, which writes it first.
$(FINAL_DEF):
	@echo "views: $@ is missing, run make final first"; exit 1

# Layout
$(VIEWS_OUT)/hjt_slice.gds: $(FINAL_DEF)
	@mkdir -p $(@D)
	@test $(FINAL_GDS) -nt $(FINAL_DEF) || { echo "views: $(FINAL_GDS) is missing or older than the final DEF"; exit 1; }
	cp $(FINAL_GDS) $@
	$(VIEWS_CHECK) gds --gds $@ --def $(FINAL_DEF)

# Abstract and netlist
$(VIEWS_OUT)/hjt_slice.lef $(VIEWS_OUT)/hjt_slice.v &: $(FINAL_DEF) $(FLOW_ROOT)/flow/views_abstract.tcl $(FLOW_ROOT)/scripts/check_views.py
	@echo "views: abstract and netlist"
	@mkdir -p $(@D) $(VIEWS_SCRATCH)
	@start=$$(date +%s); \
	LEF_FILES="$(VIEW_LEFS)" FINAL_DEF=$(FINAL_DEF) LEF_FILE=$(VIEWS_OUT)/hjt_slice.lef NETLIST_FILE=$(VIEWS_OUT)/hjt_slice.v \
	    laypnr -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/flow/views_abstract.tcl > $(VIEWS_SCRATCH)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/abstract.log; exit 1; }; \
	echo "views: abstract and netlist written in $$(( $$(date +%s) - start )) s"
	$(VIEWS_CHECK) lef --lef $(VIEWS_OUT)/hjt_slice.lef --def $(FINAL_DEF)
	$(VIEWS_CHECK) netlist --netlist $(VIEWS_OUT)/hjt_slice.v --def $(FINAL_DEF)

# Constraints for integration
# The sources are handed over as they stand. They keep the CLK_PERIOD_PS
# setting, the reasons of their exceptions and the port budgets against the
# mean clock arrival of whatever corner reads them.
$(VIEWS_OUT)/hjt_slice_%.sdc: $(FLOW_ROOT)/constraints/hjt_slice_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
# The extraction runs in OpenROAD, because laypnr's own engine guesses the
# metal resistance (LPN-0085) and gave 10% more capacitance than the
# extraction of the sign-off. ASAP7 has one set of rules, so every corner gets
# the same file.
$(VIEWS_SCRATCH)/hjt_slice.spef: $(FINAL_DEF) $(FLOW_ROOT)/flow/views_extract.tcl
	@echo "views: parasitics"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	LEF_FILES="$(VIEW_LEFS)" FINAL_DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF_FILE=$@ openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/views_extract.tcl > $(VIEWS_SCRATCH)/extract.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/extract.log; exit 1; }; \
	grep -q '^\*DESIGN "hjt_slice"' $@ || { echo "views: $@ is not the parasitics of hjt_slice"; exit 1; }; \
	echo "views: parasitics extracted in $$(( $$(date +%s) - start )) s, $$(grep -c '^\*D_NET' $@) nets"

$(VIEWS_OUT)/hjt_slice_%.spef: $(VIEWS_SCRATCH)/hjt_slice.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of the timing models
# write_timing_model counts the driving cells of the ports into the arcs, the
# clock port's into every one, so the models are written from the functional
# constraints without set_driving_cell. A removed line must not go on past its
# end.
$(VIEWS_SCRATCH)/hjt_slice_model.sdc: $(FLOW_ROOT)/constraints/hjt_slice_func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@removed=$$(grep -c '^[[:space:]]*set_driving_cell' $<); \
	if [ $$removed -eq 0 ] || grep -q 'set_driving_cell' $@ || grep -q '^[[:space:]]*set_driving_cell.*\\$$' $<; then \
	    echo "views: $< does not give its drivers as whole lines of set_driving_cell"; rm -f $@; exit 1; \
	fi; \
	echo "views: $$removed set_driving_cell lines left out of the model constraints"

# Timing models
# Each corner has a session of its own. With several corners loaded, the
# fast model would take the clock to output of the slow one.
$(VIEWS_OUT)/hjt_slice_%.lib: $(VIEWS_OUT)/hjt_slice_%.spef $(VIEWS_SCRATCH)/hjt_slice_model.sdc $(VIEWS_OUT)/hjt_slice.v \
        $(FINAL_DEF) $(FLOW_ROOT)/flow/views_timing.tcl $(FLOW_ROOT)/scripts/check_views.py $(FLOW_ROOT)/scripts/check_views.tcl
	@echo "views: timing model at $*"
	@start=$$(date +%s); \
	CORNER=$* LIB_FILES="$(call view_libs,$*)" LEF_FILES="$(VIEW_LEFS)" FINAL_DEF=$(FINAL_DEF) SPEF_FILE=$< \
	    MODEL_SDC=$(VIEWS_SCRATCH)/hjt_slice_model.sdc LIBERTY_FILE=$@ \
	    laypnr -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/flow/views_timing.tcl > $(VIEWS_SCRATCH)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/timing_model_$*.log; exit 1; }; \
	echo "views: timing model at $* written in $$(( $$(date +%s) - start )) s"
	$(VIEWS_CHECK) liberty --liberty $@ --corner $* --netlist $(VIEWS_OUT)/hjt_slice.v \
	    --sdc $(FLOW_ROOT)/constraints/hjt_slice_func.sdc --interface $(FLOW_ROOT)/doc/interface.rst \
	    --sta "$(VIEW_STA)" --log $(VIEWS_SCRATCH)/check_liberty_$*.log --summary $(VIEWS_SCRATCH)/liberty_$*.json

# Clock gates for the timing check
# The kit's clock gates pass the clock only under a when condition on ENA and
# SE, and with scan_en held at 1 the timer then leaves every register behind
# a gate untimed (46,118 endpoints in shift). The check reads copies of the
# sequential libraries without that condition.
VIEW_GATE_WHEN := when : "(ENA) + (!ENA \* SE)";
$(VIEWS_SCRATCH)/liberty/%.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/$(VIEW_GATE_WHEN)/d' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -gt 0 || { echo "views: no clock gate condition in $<"; rm -f $@; exit 1; }

check_libs = $(foreach lib,$(call view_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEWS_SCRATCH)/liberty/$(notdir $(lib)),$(lib)))

# Timing of the netlist with its parasitics and constraints
# Shift is timed at the fast corner, where its hold is closest.
$(VIEWS_SCRATCH)/timing.json: $(VIEWS) $(foreach corner,$(VIEW_CORNERS),$(call check_libs,$(corner))) \
        $(FLOW_ROOT)/scripts/check_views.py $(FLOW_ROOT)/scripts/check_views.tcl
	@echo "views: timing of the netlist, parasitics and constraints"
	$(VIEWS_CHECK) timing --netlist $(VIEWS_OUT)/hjt_slice.v --spef '$(VIEWS_OUT)/hjt_slice_{corner}.spef' \
	    --sdc '$(VIEWS_OUT)/hjt_slice_{mode}.sdc' $(foreach corner,$(VIEW_CORNERS),--libs $(corner) "$(call check_libs,$(corner))") \
	    $(foreach corner,$(VIEW_CORNERS),--run $(corner):func) --run FF:shift \
	    --sta "$(VIEW_STA)" --jobs $(VIEWS_THREADS) --logs $(VIEWS_SCRATCH) --summary $@

$(VIEWS_OUT)/summary.txt: $(VIEWS_SCRATCH)/timing.json
	$(VIEWS_CHECK) summary $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SCRATCH)/liberty_$(corner).json) --timing $< --out $@
	@ls -l $(VIEWS)
