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
