# Flow settings of rou_top

ROU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(ROU_ROOT)/flow/rou_top
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export TOP_FLOW_DIR = $(TOP_FLOW)

export DESIGN_NAME = rou_top
export DESIGN_NICKNAME = rou_top
export PLATFORM = asap7
export NUM_CORES ?= 4

# Libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SLICE_LEF ?= $(ROU_ROOT)/build/rou_slice/abstract/rou_slice.lef
export SLICE_LIB ?= $(ROU_ROOT)/build/rou_slice/abstract/rou_slice_SS.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SLICE_LIB) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = $(ROU_ROOT)/constraints/rou_top_func.sdc

# Floorplan
# The arms give the top about 52% of the cross, and the vertical arm is wider by the slices' excess height,
# which keeps the die square.
export SPINE_WIDTH = 68
export ARM_HEIGHT = 34
export EDGE_CHANNEL = 4
export DIE_AREA := $(shell SLICE_LEF=$(SLICE_LEF) SPINE_WIDTH=$(SPINE_WIDTH) ARM_HEIGHT=$(ARM_HEIGHT) \
	EDGE_CHANNEL=$(EDGE_CHANNEL) tclsh $(TOP_FLOW)/outline.tcl die)
export CORE_AREA := $(shell SLICE_LEF=$(SLICE_LEF) SPINE_WIDTH=$(SPINE_WIDTH) ARM_HEIGHT=$(ARM_HEIGHT) \
	EDGE_CHANNEL=$(EDGE_CHANNEL) tclsh $(TOP_FLOW)/outline.tcl core)
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Routing layers
# Slices block M1 to M5 in their abstract, so top wires cross them on M6 and M7 alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan chains
# The slices' chain length comes from their own stitched layout once it exists.
export TOP_SCAN_CHAINS = 4
export SLICE_SCAN_CHAINS = 8
export SLICE_CHAIN_LENGTH ?= 475
