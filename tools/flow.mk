# Flow targets for hjt_slice

FLOW_BUILD ?= $(or $(BUILD),build)/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= $(or $(THREADS),8)
PYTHON ?= python3
SCAN_CHAIN_LIMIT ?= 1000
export SCAN_CHAIN_LIMIT

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_OUT := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_OUT)/results/asap7/hjt_slice/base
FLOW_REPORTS := $(FLOW_OUT)/reports/asap7/hjt_slice/base
FLOW_LOGS := $(FLOW_OUT)/logs/asap7/hjt_slice/base
FLOW_DIGESTS := $(FLOW_OUT)/digests
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

SYNTH_SOURCES := $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))
SYNTH_NETLIST := $(FLOW_OUT)/synth/hjt_slice.v
PLACED_DEF := $(FLOW_OUT)/hjt_slice_placed.def
FLOORPLAN_DEF := $(FLOW_OUT)/hjt_slice_floorplan.def

# Slow corner libraries for synthesis, macros last
SYNTH_LIBS := $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
        $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

SYNTH_INPUTS := $(SYNTH_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/hjt_slice_func.sdc
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
    $(addprefix $(FLOW_ROOT)/flow/,config.mk floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl checks.tcl)
PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb \
    $(addprefix $(FLOW_ROOT)/flow/,config.mk scan_stitch.tcl checks.tcl report.tcl image.tcl)

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_OUT) \
    OPENROAD_EXE=$$(command -v laypnr) NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

.PHONY: synth floorplan place flow-digests
.DELETE_ON_ERROR:

# Rewrite a digest only when the content of its inputs or settings changes,
# so that a stage is redone on a real change and never on a touch alone.
# Every make call writes its own scratch copy, since CI runs several at once.
$(FLOW_DIGESTS)/%.sha: flow-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out flow-digests,$^); echo "$(DIGEST_SETTINGS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: $* inputs changed"; fi
flow-digests: ;

$(FLOW_DIGESTS)/synth.sha: $(SYNTH_INPUTS)
$(FLOW_DIGESTS)/synth.sha: DIGEST_SETTINGS = $(SYNTH_LIBS) $(shell gatesyn --version 2>&1)
$(FLOW_DIGESTS)/floorplan.sha: $(FLOORPLAN_INPUTS)
# The pin script reads only the South edge order table of the interface
# description, so only that table, as the script finds it, enters the digest.
PIN_TABLE = $(shell awk '$$0 == "South edge order" {on = 1} on && /^=+( +=+)+ *$$/ {rules++; if (rules == 3) exit} on && rules == 2' \
    $(FLOW_ROOT)/doc/interface.rst | sha256sum)
$(FLOW_DIGESTS)/floorplan.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1) pin table $(PIN_TABLE)
$(FLOW_DIGESTS)/place.sha: $(PLACE_INPUTS)
$(FLOW_DIGESTS)/place.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1) $(SCAN_CHAIN_LIMIT)

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_DIGESTS)/synth.sha
	@echo "flow: synthesis"
	@mkdir -p $(FLOW_OUT)/synth
	DESIGN_NAME=hjt_slice SYNTH_DIR=$(FLOW_OUT)/synth NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
	gatesyn $(FLOW_ROOT)/tools/synth.tcl > $(FLOW_OUT)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(FLOW_OUT)/synth/synth.log || true

# Synthesis of revision 1.1
# The sign-off of revision 1.1 compares the ECO's netlist with this one, and
# the ECO takes the names of its new registers from it.
REV11_DESIGN := $(FLOW_ROOT)/design-1.1.json
SYNTH11_OUT := $(FLOW_OUT)/synth-1.1
SYNTH11_NETLIST := $(SYNTH11_OUT)/hjt_slice.v
SYNTH11_SOURCES := $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV11_DESIGN)"))["files"]))'))
SYNTH11_INPUTS := $(SYNTH11_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/hjt_slice_func.sdc

.PHONY: synth-1.1
synth-1.1: $(SYNTH11_NETLIST)

$(SYNTH11_OUT)/synth.sha: $(SYNTH11_INPUTS) flow-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(SYNTH11_INPUTS) | sed 's| .*/rev1.1/| rev1.1/|'; echo "$(SYNTH_LIBS) $(shell gatesyn --version 2>&1)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: revision 1.1 synthesis inputs changed"; fi

$(SYNTH11_NETLIST): $(SYNTH11_OUT)/synth.sha
	@echo "flow: synthesis of revision 1.1"
	DESIGN_NAME=hjt_slice SYNTH_DIR=$(SYNTH11_OUT) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_SOURCES="$(SYNTH11_SOURCES)" SYNTH_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
	gatesyn $(FLOW_ROOT)/tools/synth.tcl > $(SYNTH11_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH11_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH11_OUT)/synth.log || true

# Synthesis of revision 1.3
# The sign-off of revision 1.3 compares the metal-only ECO's netlist with
# this one.
REV13_DESIGN := $(FLOW_ROOT)/design-1.3.json
SYNTH13_OUT := $(FLOW_OUT)/synth-1.3
SYNTH13_NETLIST := $(SYNTH13_OUT)/hjt_slice.v
SYNTH13_SOURCES := $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV13_DESIGN)"))["files"]))'))
SYNTH13_INPUTS := $(SYNTH13_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/hjt_slice_func.sdc

.PHONY: synth-1.3
synth-1.3: $(SYNTH13_NETLIST)

$(SYNTH13_OUT)/synth.sha: $(SYNTH13_INPUTS) flow-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(SYNTH13_INPUTS) | sed 's| .*/rev1.3/| rev1.3/|'; echo "$(SYNTH_LIBS) $(shell gatesyn --version 2>&1)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: revision 1.3 synthesis inputs changed"; fi

$(SYNTH13_NETLIST): $(SYNTH13_OUT)/synth.sha
	@echo "flow: synthesis of revision 1.3"
	DESIGN_NAME=hjt_slice SYNTH_DIR=$(SYNTH13_OUT) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_SOURCES="$(SYNTH13_SOURCES)" SYNTH_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
	gatesyn $(FLOW_ROOT)/tools/synth.tcl > $(SYNTH13_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH13_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH13_OUT)/synth.log || true

# Synthesis of revision 1.5
# The sign-off of revision 1.5 compares the netlists of the three bins with
# this one.
REV15_DESIGN := $(FLOW_ROOT)/design-1.5.json
SYNTH15_OUT := $(FLOW_OUT)/synth-1.5
SYNTH15_NETLIST := $(SYNTH15_OUT)/hjt_slice.v
SYNTH15_SOURCES := $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV15_DESIGN)"))["files"]))'))
SYNTH15_INPUTS := $(SYNTH15_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/hjt_slice_func.sdc

.PHONY: synth-1.5
synth-1.5: $(SYNTH15_NETLIST)

$(SYNTH15_OUT)/synth.sha: $(SYNTH15_INPUTS) flow-digests
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(SYNTH15_INPUTS) | sed 's| .*/rev1.5/| rev1.5/|'; echo "$(SYNTH_LIBS) $(shell gatesyn --version 2>&1)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: revision 1.5 synthesis inputs changed"; fi

$(SYNTH15_NETLIST): $(SYNTH15_OUT)/synth.sha
	@echo "flow: synthesis of revision 1.5"
	DESIGN_NAME=hjt_slice SYNTH_DIR=$(SYNTH15_OUT) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_SOURCES="$(SYNTH15_SOURCES)" SYNTH_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
	gatesyn $(FLOW_ROOT)/tools/synth.tcl > $(SYNTH15_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH15_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH15_OUT)/synth.log || true

# Floorplan, macros, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_DIGESTS)/floorplan.sha
	@echo "flow: floorplan"
	$(ORFS) do-yosys do-1_synth do-floorplan

# Floorplan as DEF, for the utilization check
$(FLOORPLAN_DEF): $(FLOW_RESULTS)/2_floorplan.odb
	@echo "flow: floorplan DEF"
	cd $(FLOW_OUT) && ODB_FILE=$< DEF_FILE=$@.new laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/2_def.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_def.log; exit 1; }
	mv $@.new $@

# Placement through detailed placement, with its reports and picture
place: $(PLACED_DEF)
$(PLACED_DEF): $(FLOW_DIGESTS)/place.sha
	@echo "flow: placement"
	$(ORFS) do-place
	@echo "flow: placed DEF and reports"
	cd $(FLOW_OUT) && ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$@.new laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/3_def.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_def.log; exit 1; }
	cd $(FLOW_OUT) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FUNC_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
	    LIB_FILES="$(SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORT_FILE=$(FLOW_OUT)/hjt_slice_placed_report.txt laypnr -threads $(NUM_CORES) -exit $(FLOW_ROOT)/flow/report.tcl \
	    > $(FLOW_LOGS)/3_report.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_report.log; exit 1; }
	cd $(FLOW_OUT) && QT_QPA_PLATFORM=offscreen PLACED_DEF=$@.new IMAGE_FILE=$(FLOW_OUT)/hjt_slice_placed.png \
	    LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit $(FLOW_ROOT)/flow/image.tcl \
	    > $(FLOW_LOGS)/3_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_image.log; exit 1; }
	mv $@.new $@
	@cat $(FLOW_OUT)/hjt_slice_placed_report.txt

# Global placement, where CI stops
# The chains are stitched, but the cells are not yet on rows. The netlist of
# the DEF is written by the equivalence include.
GLOBAL_DEF := $(FLOW_OUT)/hjt_slice_global.def
GLOBAL_NETLIST := $(FLOW_OUT)/hjt_slice_global.v
GLOBAL_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb $(addprefix $(FLOW_ROOT)/flow/,config.mk scan_stitch.tcl)

$(FLOW_DIGESTS)/place-global.sha: $(GLOBAL_INPUTS)
$(FLOW_DIGESTS)/place-global.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1) $(SCAN_CHAIN_LIMIT)

.PHONY: place-global
place-global: $(GLOBAL_DEF) $(GLOBAL_NETLIST)
$(GLOBAL_DEF): $(FLOW_DIGESTS)/place-global.sha
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@echo "flow: global placement DEF"
	cd $(FLOW_OUT) && ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb DEF_FILE=$@.new laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/3_3_def.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_3_def.log; exit 1; }
	mv $@.new $@

# Layout that the project's checks read, placed or global
LAYOUT ?= placed
LAYOUT_DEF := $(FLOW_OUT)/hjt_slice_$(LAYOUT).def
LAYOUT_NETLIST := $(FLOW_OUT)/hjt_slice_$(LAYOUT).v

# Stages after placement
# They run with AFTER_PLACE=1, which turns on the settings of flow/config.mk
# for the clock tree, routing and final report.
LATE_ORFS = $(ORFS) AFTER_PLACE=1 POST_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/tools/route_repair.tcl
CTS_INPUTS := $(PLACED_DEF) $(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
    $(addprefix $(FLOW_ROOT)/flow/,config.mk parasitics.tcl cts_macros.tcl cts.tcl)
ROUTE_INPUTS := $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/tools/route_repair.tcl
FINAL_INPUTS := $(FLOW_RESULTS)/5_route.odb \
    $(addprefix $(FLOW_ROOT)/flow/,config.mk final.tcl route_report.tcl route_image.tcl)

.PHONY: cts route final

$(FLOW_DIGESTS)/cts.sha: $(CTS_INPUTS)
$(FLOW_DIGESTS)/cts.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1)
$(FLOW_DIGESTS)/route.sha: $(ROUTE_INPUTS)
$(FLOW_DIGESTS)/route.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1)
$(FLOW_DIGESTS)/final.sha: $(FINAL_INPUTS)
$(FLOW_DIGESTS)/final.sha: DIGEST_SETTINGS = $(shell laypnr -version 2>&1) $(shell klayout -v 2>&1)

# Clock trees, their balance and timing repair
cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_DIGESTS)/cts.sha
	@echo "flow: clock trees"
	$(LATE_ORFS) do-cts
	@grep -E "^cts: (mean|[0-9]+ delay)" $(FLOW_LOGS)/4_1_cts.log

# Global and detailed routing
route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_DIGESTS)/route.sha
	@echo "flow: routing"
	$(LATE_ORFS) do-route
	@grep -E "GRT-9038|DRT-0199" $(FLOW_LOGS)/5_1_grt.log $(FLOW_LOGS)/5_2_route.log || true

# Final report, DEF, GDS, timing per corner and picture
FINAL_REPORT := $(FLOW_OUT)/hjt_slice_routed_report.txt
final: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(FLOW_DIGESTS)/final.sha
	@echo "flow: final report and GDS"
	rm -f $@ $(FLOW_RESULTS)/6_1_merged.gds
	$(LATE_ORFS) do-finish
	$(LATE_ORFS) do-gds
	@echo "flow: timing per corner"
	cd $(FLOW_OUT) && ROUTED_ODB=$(FLOW_RESULTS)/6_final.odb ROUTED_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    FUNC_SDC=$(FLOW_ROOT)/constraints/hjt_slice_func.sdc \
	    SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
	    REPORT_FILE=$(FINAL_REPORT) laypnr -threads $(NUM_CORES) -exit $(FLOW_ROOT)/flow/route_report.tcl \
	    > $(FLOW_LOGS)/6_timing.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_timing.log; exit 1; }
	@echo "flow: routed picture"
	cd $(FLOW_OUT) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FLOW_RESULTS)/6_final.def \
	    IMAGE_FILE=$(FLOW_OUT)/hjt_slice_routed.png LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	    openroad -no_splash -exit $(FLOW_ROOT)/flow/route_image.tcl \
	    > $(FLOW_LOGS)/6_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_image.log; exit 1; }
	@cat $(FINAL_REPORT)

# Merge the GDS of an ECO's DEF as the flow's final stage does: DEF, GDS, work folder
# The merge runs in a flow folder of its own, whose results hold the DEF as
# 6_final.def, because the layer file finds the LEFs from there.
define merge_gds
	rm -rf $(3)
	@mkdir -p $(3)/results/asap7/hjt_slice/base $(3)/logs/asap7/hjt_slice/base
	cp $(1) $(3)/results/asap7/hjt_slice/base/6_final.def
	$(ORFS) AFTER_PLACE=1 WORK_HOME=$(3) do-gds > $(3)/gds.log 2>&1 \
	    || { tail -20 $(3)/gds.log; exit 1; }
	cp $(3)/results/asap7/hjt_slice/base/6_final.gds $(2)
endef
