# Hand-off views of the three bins

VIEWS_OUT := $(abspath $(or $(BUILD),build)/views)
VIEWS_SCRATCH ?= $(abspath $(or $(BUILD),build)/views-work)
VIEWS_THREADS ?= 4
VIEW_CORNERS := SS TT FF
VIEW_REVISIONS := 820 850 1000

VIEW_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
VIEW_STA := sta -no_splash -threads 1 -exit
VIEWS_CHECK := $(PYTHON) $(FLOW_ROOT)/scripts/check_views.py

# Libraries of one corner
# The macros have a typical view only, which every corner reads.
view_libs = $(subst _SS_,_$(1)_,$(SYNTH_LIBS))

# 820 MHz bin of release 1.5, from the metal-only ECOs of revisions 1.3 and 1.5 on the 820 MHz bin of 1.2
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
BIN820_OUT ?= $(abspath $(or $(BUILD),build)/eco-1.5)
BIN820_ODB ?= $(abspath $(BIN820_OUT))/hjt_slice.odb
BIN820_DEF ?= $(abspath $(BIN820_OUT))/hjt_slice.def
BIN820_VERILOG ?= $(abspath $(BIN820_OUT))/hjt_slice.v
BIN820_GDS ?= $(abspath $(BIN820_OUT))/hjt_slice.gds
VIEW_DEF_820 := $(BIN820_DEF)
VIEW_GDS_820 := $(BIN820_GDS)
VIEW_VERILOG_820 := $(BIN820_VERILOG)
VIEW_INPUTS_820 := $(BIN820_ODB) $(BIN820_DEF) $(BIN820_VERILOG) $(BIN820_GDS)
VIEW_PERIODS_820 := clk=1219.5 axil_clk=2439

# 850 MHz bin, from the timing ECO on a copy of the 820 MHz database
ECO_ODB ?= $(abspath $(or $(BUILD),build)/eco/hjt_slice.odb)
ECO_DEF ?= $(abspath $(or $(BUILD),build)/eco/hjt_slice.def)
ECO_VERILOG ?= $(abspath $(or $(BUILD),build)/eco/hjt_slice.v)
ECO_GDS ?= $(abspath $(or $(BUILD),build)/eco/hjt_slice.gds)
VIEW_DEF_850 := $(ECO_DEF)
VIEW_GDS_850 := $(ECO_GDS)
VIEW_VERILOG_850 := $(ECO_VERILOG)
VIEW_INPUTS_850 := $(ECO_ODB) $(ECO_DEF) $(ECO_VERILOG) $(ECO_GDS)
VIEW_PERIODS_850 := clk=1176 axil_clk=2352

# 1 GHz bin, from the metal-only ECO of revision 1.5 on the 1 GHz bin of release 1.4
BIN1000_OUT ?= $(abspath $(or $(BUILD),build)/eco-1.5-1000)
BIN1000_ODB ?= $(abspath $(BIN1000_OUT))/hjt_slice.odb
BIN1000_DEF ?= $(abspath $(BIN1000_OUT))/hjt_slice.def
BIN1000_VERILOG ?= $(abspath $(BIN1000_OUT))/hjt_slice.v
BIN1000_GDS ?= $(abspath $(BIN1000_OUT))/hjt_slice.gds
VIEW_DEF_1000 := $(BIN1000_DEF)
VIEW_GDS_1000 := $(BIN1000_GDS)
VIEW_VERILOG_1000 := $(BIN1000_VERILOG)
VIEW_INPUTS_1000 := $(BIN1000_ODB) $(BIN1000_DEF) $(BIN1000_VERILOG) $(BIN1000_GDS)
VIEW_PERIODS_1000 := clk=1000 axil_clk=2000

# Run the ECO before its views
# A database named on the command line or in the environment is taken as it
# stands, so the views can be made from a copy without rerunning either ECO.
VIEW_ECO := $(if $(filter-out file,$(foreach name,ECO_ODB ECO_DEF ECO_VERILOG ECO_GDS,$(origin $(name)))),,eco)
VIEW_BIN1000 := $(if $(filter-out file,$(foreach name,BIN1000_OUT BIN1000_ODB BIN1000_DEF BIN1000_VERILOG BIN1000_GDS,$(origin $(name)))),,eco-1.5-1000)
VIEW_BIN820 := $(if $(filter-out file,$(foreach name,BIN820_OUT BIN820_ODB BIN820_DEF BIN820_VERILOG BIN820_GDS,$(origin $(name)))),,eco-1.5)

# First lines of the abstract and the timing models: bin, corner
# The writer puts its own name and version there, which the committed copies
# must not carry.
VIEW_WRITER_WORDS := gatesyn laypnr Poppy eqcheck generated-by
view_lef_header = \# hjt_slice abstract of the $(1) MHz bin, written by make views (tools/views.mk, flow/views_abstract.tcl)
view_lib_header = /* hjt_slice timing model of the $(1) MHz bin at $(2), written by make views (tools/views.mk, flow/views_timing.tcl) */

# Replace the writer's first line and check the file: file, first line
# A file that does not begin with the writer's line stops the step, so that
# no line of the view itself is lost.
view_writer = head -1 $(1) | grep -q 'generated-by: ' \
    || { echo "views: $(1) does not begin with the writer's generated-by line"; exit 1; }; \
    sed -i '1c\$(2)' $(1) && $(VIEWS_CHECK) writer --header '$(2)' --words "$(VIEW_WRITER_WORDS)" $(1)

# Run one tool into its log and give its time: step, log, command
view_step = start=$$(date +%s); $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
    echo "views: $(1) in $$(( $$(date +%s) - start )) s"

.PHONY: views $(addprefix views-,$(VIEW_REVISIONS))

views: $(addprefix views-,$(VIEW_REVISIONS))
	$(foreach revision,$(filter-out 820,$(VIEW_REVISIONS)),$(VIEWS_CHECK) revisions $(VIEWS_OUT)/820 $(VIEWS_OUT)/$(revision) && ) true

views-820: $(VIEW_BIN820) .WAIT $(VIEWS_OUT)/820/summary.txt

views-850: $(VIEW_ECO) .WAIT $(VIEWS_OUT)/850/summary.txt

views-1000: $(VIEW_BIN1000) .WAIT $(VIEWS_OUT)/1000/summary.txt

# Stop where the flow has left no routed layout
# The views never start a flow run. The final DEF stands for all the results
# of the final stage, which writes it first.
$(FINAL_DEF):
	@echo "views: $@ is missing, run make final first"; exit 1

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

VIEW_SHIFT_PERIODS := clk=5000 axil_clk=5000

# Views of one revision: revision
define revision_views
VIEWS_$(1) := $(addprefix $(VIEWS_OUT)/$(1)/hjt_slice,.gds .lef .v _func.sdc _shift.sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/hjt_slice_$(corner).spef $(VIEWS_OUT)/$(1)/hjt_slice_$(corner).lib)

# Layout
# A GDS or netlist that is no prerequisite must be newer than the DEF.
$(VIEWS_OUT)/$(1)/hjt_slice.gds: $(VIEW_INPUTS_$(1))
	@mkdir -p $$(@D)
	@test -f $(VIEW_GDS_$(1)) || { echo "views: $(VIEW_GDS_$(1)) is missing"; exit 1; }
	$(if $(filter $(VIEW_GDS_$(1)),$(VIEW_INPUTS_$(1))),,@test $(VIEW_GDS_$(1)) -nt $(VIEW_DEF_$(1)) \
	    || { echo "views: $(VIEW_GDS_$(1)) is older than $(VIEW_DEF_$(1))"; exit 1; })
	cp $(VIEW_GDS_$(1)) $$@
	$(VIEWS_CHECK) gds --gds $$@ --def $(VIEW_DEF_$(1))

# Abstract and netlist
$(VIEWS_OUT)/$(1)/hjt_slice.lef $(VIEWS_OUT)/$(1)/hjt_slice.v &: $(VIEW_INPUTS_$(1)) \
        $(FLOW_ROOT)/flow/views_abstract.tcl $(FLOW_ROOT)/scripts/check_views.py
	@echo "views: abstract and netlist of $(1) MHz"
	@mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_SCRATCH)/$(1)
	$(if $(filter $(VIEW_VERILOG_$(1)),$(VIEW_INPUTS_$(1))),,@test $(VIEW_VERILOG_$(1)) -nt $(VIEW_DEF_$(1)) \
	    || { echo "views: $(VIEW_VERILOG_$(1)) is missing or older than $(VIEW_DEF_$(1))"; exit 1; })
	@$$(call view_step,abstract and netlist of $(1) MHz written,$(VIEWS_SCRATCH)/$(1)/abstract.log,\
	    LEF_FILES="$(VIEW_LEFS)" FINAL_DEF=$(VIEW_DEF_$(1)) LEF_FILE=$(VIEWS_OUT)/$(1)/hjt_slice.lef \
	    NETLIST_FILE=$(VIEWS_OUT)/$(1)/hjt_slice.v \
	    laypnr -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/flow/views_abstract.tcl)
	@$$(call view_writer,$(VIEWS_OUT)/$(1)/hjt_slice.lef,$$(call view_lef_header,$(1)))
	$(VIEWS_CHECK) lef --lef $(VIEWS_OUT)/$(1)/hjt_slice.lef --def $(VIEW_DEF_$(1))
	$(VIEWS_CHECK) netlist --netlist $(VIEWS_OUT)/$(1)/hjt_slice.v --def $(VIEW_DEF_$(1)) \
	    --reference $(VIEW_VERILOG_$(1))

# Constraints for integration
# The functional copy has the period of its revision written out, and both
# copies keep the reasons of their exceptions and the port budgets against
# the mean clock arrival of whatever corner reads them.
$(VIEWS_OUT)/$(1)/hjt_slice_func.sdc: $(FLOW_ROOT)/constraints/hjt_slice_func.sdc $(FLOW_ROOT)/flow/views_constraints.tcl
	@mkdir -p $$(@D)
	CLK_PERIOD=$(word 2,$(subst =, ,$(firstword $(VIEW_PERIODS_$(1))))) REVISION=$(1) SOURCE_SDC=$$< SDC_FILE=$$@ \
	    tclsh $(FLOW_ROOT)/flow/views_constraints.tcl

$(VIEWS_OUT)/$(1)/hjt_slice_shift.sdc: $(FLOW_ROOT)/constraints/hjt_slice_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Parasitics
# The extraction runs in OpenROAD, because laypnr's own engine guesses the
# metal resistance (LPN-0085) and gave 10% more capacitance than the
# extraction of the sign-off. ASAP7 has one set of rules, so every corner gets
# the same file.
$(VIEWS_SCRATCH)/$(1)/hjt_slice.spef: $(VIEW_INPUTS_$(1)) $(FLOW_ROOT)/flow/views_extract.tcl
	@echo "views: parasitics of $(1) MHz"
	@mkdir -p $$(@D)
	@$$(call view_step,parasitics of $(1) MHz extracted,$(VIEWS_SCRATCH)/$(1)/extract.log,\
	    LEF_FILES="$(VIEW_LEFS)" FINAL_DEF=$(VIEW_DEF_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$$@ \
	    openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/views_extract.tcl)
	@grep -q '^\*DESIGN "hjt_slice"' $$@ || { echo "views: $$@ is not the parasitics of hjt_slice"; exit 1; }
	@echo "views: $$$$(grep -c '^\*D_NET' $$@) nets in $$@"

$(VIEWS_OUT)/$(1)/hjt_slice_%.spef: $(VIEWS_SCRATCH)/$(1)/hjt_slice.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of the timing models
# write_timing_model counts the driving cells of the ports into the arcs, the
# clock port's into every one, so the models are written from the functional
# constraints without set_driving_cell. A removed line must not go on past its
# end.
$(VIEWS_SCRATCH)/$(1)/hjt_slice_model.sdc: $(VIEWS_OUT)/$(1)/hjt_slice_func.sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@removed=$$$$(grep -c '^[[:space:]]*set_driving_cell' $$<); \
	if [ $$$$removed -eq 0 ] || grep -q 'set_driving_cell' $$@ || grep -q '^[[:space:]]*set_driving_cell.*\\$$$$' $$<; then \
	    echo "views: $$< does not give its drivers as whole lines of set_driving_cell"; rm -f $$@; exit 1; \
	fi; \
	echo "views: $$$$removed set_driving_cell lines left out of the model constraints of $(1) MHz"

# Timing models
# Each corner has a session of its own. With several corners loaded, the
# fast model would take the clock to output of the slow one.
$(VIEWS_OUT)/$(1)/hjt_slice_%.lib: $(VIEWS_OUT)/$(1)/hjt_slice_%.spef $(VIEWS_SCRATCH)/$(1)/hjt_slice_model.sdc \
        $(VIEWS_OUT)/$(1)/hjt_slice.v $(VIEW_INPUTS_$(1)) $(FLOW_ROOT)/flow/views_timing.tcl \
        $(FLOW_ROOT)/scripts/check_views.py $(FLOW_ROOT)/scripts/check_views.tcl
	@echo "views: timing model of $(1) MHz at $$*"
	@$$(call view_step,timing model of $(1) MHz at $$* written,$(VIEWS_SCRATCH)/$(1)/timing_model_$$*.log,\
	    CORNER=$$* REVISION=$(1) LIB_FILES="$$(call view_libs,$$*)" LEF_FILES="$(VIEW_LEFS)" \
	    FINAL_DEF=$(VIEW_DEF_$(1)) SPEF_FILE=$$< MODEL_SDC=$(VIEWS_SCRATCH)/$(1)/hjt_slice_model.sdc LIBERTY_FILE=$$@ \
	    laypnr -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/flow/views_timing.tcl)
	@$$(call view_writer,$$@,$$(call view_lib_header,$(1),$$*))
	$(VIEWS_CHECK) liberty --liberty $$@ --corner $$* --revision $(1) --clocks "$(VIEW_PERIODS_$(1))" \
	    --cell-library $$(firstword $$(call view_libs,$$*)) --netlist $(VIEWS_OUT)/$(1)/hjt_slice.v \
	    --sdc $(VIEWS_OUT)/$(1)/hjt_slice_func.sdc --interface $(FLOW_ROOT)/doc/interface.rst \
	    --sta "$(VIEW_STA)" --log $(VIEWS_SCRATCH)/$(1)/check_liberty_$$*.log \
	    --summary $(VIEWS_SCRATCH)/$(1)/liberty_$$*.json

# Timing of the netlist with its parasitics and constraints
# Shift is timed at the fast corner, where its hold is closest.
$(VIEWS_SCRATCH)/$(1)/timing.json: $$(VIEWS_$(1)) $(foreach corner,$(VIEW_CORNERS),$(call check_libs,$(corner))) \
        $(FLOW_ROOT)/scripts/check_views.py $(FLOW_ROOT)/scripts/check_views.tcl
	@echo "views: timing of the $(1) MHz netlist, parasitics and constraints"
	$(VIEWS_CHECK) timing --revision $(1) --netlist $(VIEWS_OUT)/$(1)/hjt_slice.v \
	    --spef '$(VIEWS_OUT)/$(1)/hjt_slice_{corner}.spef' --sdc '$(VIEWS_OUT)/$(1)/hjt_slice_{mode}.sdc' \
	    $(foreach corner,$(VIEW_CORNERS),--libs $(corner) "$(call check_libs,$(corner))") \
	    $(foreach corner,$(VIEW_CORNERS),--run $(corner):func) --run FF:shift \
	    --clocks func "$(VIEW_PERIODS_$(1))" --clocks shift "$(VIEW_SHIFT_PERIODS)" \
	    --sta "$(VIEW_STA)" --jobs $(VIEWS_THREADS) --logs $(VIEWS_SCRATCH)/$(1) --summary $$@

$(VIEWS_OUT)/$(1)/summary.txt: $(VIEWS_SCRATCH)/$(1)/timing.json
	$(VIEWS_CHECK) summary $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SCRATCH)/$(1)/liberty_$(corner).json) \
	    --timing $$< --out $$@
	@ls -l $$(VIEWS_$(1))
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_views,$(revision))))

# Commit-ready copies of the abstracts and timing models
# The sign-off compares them with the views that every make signoff builds.
# The layout, netlist, parasitics and constraints are built again each time
# and stay out of the repository.
VIEWS_COMMITTED := $(FLOW_ROOT)/views
VIEW_COMMITTED := hjt_slice.lef $(foreach corner,$(VIEW_CORNERS),hjt_slice_$(corner).lib)

.PHONY: views-commit
views-commit: views
	@$(foreach revision,$(VIEW_REVISIONS), \
	    echo "views-commit: $(VIEW_COMMITTED) of $(revision) MHz to $(VIEWS_COMMITTED)/$(revision)" && \
	    mkdir -p $(VIEWS_COMMITTED)/$(revision) && \
	    cp $(addprefix $(VIEWS_OUT)/$(revision)/,$(VIEW_COMMITTED)) $(VIEWS_COMMITTED)/$(revision)/ && \
	    $(VIEWS_CHECK) writer --header '$(call view_lef_header,$(revision))' --words "$(VIEW_WRITER_WORDS)" \
	        $(VIEWS_COMMITTED)/$(revision)/hjt_slice.lef && \
	    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK) writer --header '$(call view_lib_header,$(revision),$(corner))' \
	        --words "$(VIEW_WRITER_WORDS)" $(VIEWS_COMMITTED)/$(revision)/hjt_slice_$(corner).lib && ) \
	) true
	@git -C $(FLOW_ROOT) status --short $(VIEWS_COMMITTED)

# Faults that the view checks must catch
# Each revision's views are checked as the other revision's, against a
# clock that no SS layout meets, and beside a copy of the other set with one
# pin moved or one port budget changed. The period writer must refuse a copy
# that has its period written out already, and the writer check an abstract
# with the writer's own first line and a model that names a tool inside.
VIEWS_SELFTEST := $(VIEWS_SCRATCH)/selftest
view_other = $(firstword $(filter-out $(1),$(VIEW_REVISIONS)))
view_comma := ,

# Check a timing model at SS: views, revision, clocks, case
view_liberty_check = $(VIEWS_CHECK) liberty --liberty $(VIEWS_OUT)/$(1)/hjt_slice_SS.lib --corner SS --revision $(2) \
    --clocks "$(3)" --cell-library $(firstword $(call view_libs,SS)) --netlist $(VIEWS_OUT)/$(1)/hjt_slice.v \
    --sdc $(VIEWS_OUT)/$(1)/hjt_slice_func.sdc --interface $(FLOW_ROOT)/doc/interface.rst --sta "$(VIEW_STA)" \
    --log $(VIEWS_SELFTEST)/$(4).sta.log --summary $(VIEWS_SELFTEST)/$(4).json

# Copy a set of views with one change: views, case, file, sed script
view_broken_copy = rm -rf $(VIEWS_SELFTEST)/$(2) && mkdir -p $(VIEWS_SELFTEST)/$(2) && \
    for view in hjt_slice.lef hjt_slice.v hjt_slice_func.sdc hjt_slice_shift.sdc; do \
        ln -s $(VIEWS_OUT)/$(1)/$$view $(VIEWS_SELFTEST)/$(2)/$$view; done && \
    rm $(VIEWS_SELFTEST)/$(2)/$(3) && sed '$(4)' $(VIEWS_OUT)/$(1)/$(3) > $(VIEWS_SELFTEST)/$(2)/$(3) && \
    ! cmp -s $(VIEWS_OUT)/$(1)/$(3) $(VIEWS_SELFTEST)/$(2)/$(3)

# Expect a fault to be caught: case, command, check name
view_expect = $(2) > $(VIEWS_SELFTEST)/$(1).log 2>&1; status=$$?; \
    if [ $$status -ne 0 ] && grep -qE '$(3) +FAIL' $(VIEWS_SELFTEST)/$(1).log; then \
        echo "views-selftest: $(1) caught: $$(grep -E '$(3) +FAIL' $(VIEWS_SELFTEST)/$(1).log | head -1 | cut -c 13-)"; \
    else echo "views-selftest: $(1) missed, exit $$status"; missed=$$((missed + 1)); fi

.PHONY: views-selftest
views-selftest: $(foreach revision,$(VIEW_REVISIONS),$(addprefix $(VIEWS_OUT)/$(revision)/hjt_slice,.lef .v _func.sdc _shift.sdc _SS.lib))
	@mkdir -p $(VIEWS_SELFTEST)
	@missed=0; \
	$(foreach revision,$(VIEW_REVISIONS), \
	    $(call view_expect,$(revision)-as-other,$(call view_liberty_check,$(revision),$(call view_other,$(revision)),$(VIEW_PERIODS_$(revision)),$(revision)-as-other),library); \
	    $(call view_expect,$(revision)-fast-clock,$(call view_liberty_check,$(revision),$(revision),clk=500 axil_clk=1000,$(revision)-fast-clock),clock periods); \
	    $(call view_broken_copy,$(call view_other,$(revision)),$(revision)-moved-pin,hjt_slice.lef,0$(view_comma)/^ *RECT /s/RECT  */RECT 1/) || missed=$$((missed + 1)); \
	    $(call view_expect,$(revision)-moved-pin,$(VIEWS_CHECK) revisions $(VIEWS_OUT)/$(revision) $(VIEWS_SELFTEST)/$(revision)-moved-pin,pins); \
	    $(call view_broken_copy,$(call view_other,$(revision)),$(revision)-budget,hjt_slice_func.sdc,s/0.45 \* \$$clk_period/0.50 * $$clk_period/) || missed=$$((missed + 1)); \
	    $(call view_expect,$(revision)-budget,$(VIEWS_CHECK) revisions $(VIEWS_OUT)/$(revision) $(VIEWS_SELFTEST)/$(revision)-budget,constraints); \
	    CLK_PERIOD=1 REVISION=$(revision) SOURCE_SDC=$(VIEWS_OUT)/$(revision)/hjt_slice_func.sdc SDC_FILE=$(VIEWS_SELFTEST)/$(revision)-twice.sdc \
	        tclsh $(FLOW_ROOT)/flow/views_constraints.tcl > $(VIEWS_SELFTEST)/$(revision)-twice.log 2>&1 \
	        && { echo "views-selftest: $(revision)-twice missed"; missed=$$((missed + 1)); } \
	        || echo "views-selftest: $(revision)-twice caught: $$(head -1 $(VIEWS_SELFTEST)/$(revision)-twice.log)"; \
	    sed '1c\# generated-by: laypnr' $(VIEWS_OUT)/$(revision)/hjt_slice.lef > $(VIEWS_SELFTEST)/$(revision)-writer-line.lef; \
	    $(call view_expect,$(revision)-writer-line,$(VIEWS_CHECK) writer --header '$(call view_lef_header,$(revision))' \
	        --words "$(VIEW_WRITER_WORDS)" $(VIEWS_SELFTEST)/$(revision)-writer-line.lef,header); \
	    sed '3a\  /* checked with Poppy */' $(VIEWS_OUT)/$(revision)/hjt_slice_SS.lib > $(VIEWS_SELFTEST)/$(revision)-writer-name.lib; \
	    $(call view_expect,$(revision)-writer-name,$(VIEWS_CHECK) writer --header '$(call view_lib_header,$(revision),SS)' \
	        --words "$(VIEW_WRITER_WORDS)" $(VIEWS_SELFTEST)/$(revision)-writer-name.lib,words); \
	) \
	echo "views-selftest: $$missed missed"; \
	test $$missed -eq 0
