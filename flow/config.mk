# hjt_slice layout settings

export DESIGN_NAME = hjt_slice
export DESIGN_NICKNAME = hjt_slice
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries
# The flow runs at the slow corner. Synthesis mixes all three threshold
# flavours, so their views are all loaded.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of the layout
# The platform bars the scan flip-flops, which this design uses everywhere, so
# its list is replaced. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/hjt_slice.v
export FUNC_SDC = $(PROJECT_DIR)/constraints/hjt_slice_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Floorplan
# The outline is fixed from the frozen netlist: 4,697 sites by 671 rows of
# core (1.4:1), with 56 sites and 8 rows of margin for the pins, so that the
# die is 1.4:1 too. The hook checks that the netlist still fills it.
export DIE_AREA = 0 0 259.686 185.49
export CORE_AREA = 3.024 2.16 256.662 183.33
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export BANK_COLUMNS ?= 0 1 3 2
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/checks.tcl

# Routing layers
# M1 holds the cell pins and the rails, so the router starts on M2 and
# reaches M1 by pin access.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_LIMIT ?= 1000
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/checks.tcl

# Clock tree, routing and final report
# These settings reach only the stages after placement, which the make
# include runs with AFTER_PLACE=1. Placement was closed at the slow corner
# alone, and the second corner would change its result.
ifeq ($(AFTER_PLACE),1)

# Corners
# Both macros have a typical view only, which is read at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wire estimate
# Clock wires are estimated with the values of M5 (19 ohm/um) in place of the
# platform's 51 ohm/um, which overstates the delay of the trees' long runs.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
# The macros' clock pins are taken off the tree before it is built and hung on
# the register tree after, and the axil_clk tree is delayed to the clk tree.
# Timing repair then runs in the hook, after the port delays are read again
# against the propagated clocks.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_BALANCE_CELL = BUFx4_ASAP7_75t_R

# Repair
# Hold repair on estimated wires, after the clock tree and after global
# routing, keeps 5 ps beyond the 8 ps of uncertainty. The estimates miss the
# extracted hold slack of single ends by up to 12 ps either way (run grid-1),
# so the last repair is made on extracted wires after detailed routing.
export HOLD_SLACK_MARGIN = 5

# Hold margin of the last repair, on the extracted wires of the routed design
# The 10 ps are the specification's choice (Clocks, resets and modes, Hold
# margin): the flow reads hold about 2 ps more hopefully than the sign-off
# (run grid-5), and the rest is left to flat timing at the chip, which no run
# here has measured.
export ROUTED_HOLD_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

endif
