# Flow settings of the slice partition

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = rou_slice
export DESIGN_NICKNAME = rou_slice
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rou_slice/synth/rou_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rou_slice_func.sdc
export LAYOUT_SDC = $(SDC_FILE)
export LAYOUT_CHECK_SDCS = $(PROJECT_ROOT)/constraints/rou_slice_func.sdc \
                           $(PROJECT_ROOT)/constraints/rou_slice_shift.sdc

# The layout keeps scan_en and test_mode free, so that the shift paths get
# their hold repair; sign-off holds them per mode
export LAYOUT_TEST_PINS_FREE = 1

# Libraries: slow corner, three thresholds, the kit's SRAM views in place
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core is sized for the starting utilization of 54%, taken over the
# placed cells with scan flops, taps and port buffers (6,350 um2 with the
# SRAMs in the first placement), and is 17 um taller than wide, so that two
# slices and the 50 um vertical arm come out as wide as two slices and the
# 20 um horizontal arm are high. Its corners lie on a 2.16 um grid, a whole
# number of rows (0.27 um) and of M4 tracks (0.048 um), so that the SRAM
# pins on the core's south edge meet the tracks.
export DIE_AREA = 0 0 103.68 120.96
export CORE_AREA = 2.16 2.16 101.52 118.80
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/rou_slice/pins.tcl

# Both grades place their pins from the pin plan, the pins of release 1.6 (flow/common/pin_plan.tcl), since the
# pin placer follows the placement, which moves with any change before it
export PIN_PLAN = $(FLOW_DIR)/rou_slice/pin_plan.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rou_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/rou_slice/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rou_slice/global_place.tcl
export SCAN_CHAINS = 8

# Spare islands, about 2% of the routed standard-cell area (36 of 2.90 um2): one on each point of a grid of at
# most 22 um that has logic around it, then more until every free row point lies within SPARE_REACH of one (1 um
# under the 20 um bound, for the 1 um steps between the points), and the rest where the merge and release flops
# are densest
export SPARE_MIX = $(FLOW_DIR)/rou_slice/spare_mix.txt
export SPARE_ISLANDS = 36
export SPARE_PITCH = 22
export SPARE_SEARCH = 8
export SPARE_REACH = 19
export SPARE_HOT = u_merge.* u_release.*
export SPARE_CLOCK_GATE = u_clock_gate.u_icg

# Routing layers: the slice keeps to M1 to M5, so the top may cross it on M6
# and M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0.010
export TNS_END_PERCENT = 100

export NUM_CORES = 8

# Clock tree, routing and finishing
# These stages run from the placed database with POST_PLACE=1, so that the
# floorplan and placement keep their single slow corner.
ifeq ($(POST_PLACE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired at both corners, 10 ps (in the kit's ps) beyond the SDC's
# own 8 ps of uncertainty, for the gap between the flow's estimates and the
# extracted sign-off timing
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 50 ps at SS after the tree, so that the slice keeps the block's flat setup target of
# +50 ps: flat timing reads paths inside a slice about as the slice does alone, and without a margin the repair
# stopped at whatever slack the tree left the worst path (+19 to +47 ps between builds)
export SETUP_SLACK_MARGIN = 50

# Power recovery on the routed slice (recover.tcl) leaves every path at least this setup slack at SS, in ps
export RECOVER_SETUP_MARGIN = 60

# Clock tree
# Planned from the slice's sinks: 594 clock gates, 514 of them over four registers, and 5,743 registers. The
# tree builder may size the plain gates (cts.tcl), so that each gate drives its registers with no buffer under
# it; with BUFx12f alone and the gates barred it put a leaf buffer in front of almost every gate (620 leaves,
# 674 buffers, 9 to 12 levels). Leaves aim at 60 ps of slew at SS (about 45 ps at TT, where sign-off allows 60,
# and the registers' clock-pin power is flat up to 80 ps), so that a leaf drives 25 to 30 gates and registers,
# and the tree picks BUFx4f, BUFx6f or BUFx12f by load (BUFx12f: 2.34 fF in, 2.7 fJ a cycle; BUFx4f: 1.00 fF,
# 0.97 fJ). Skew is bounded so that the builder does not spend it on timing. The timing repair runs in the
# post-tree hook, once the SDC has been read again with the port budgets against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/rou_slice/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/rou_slice/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -no_inverters \
                  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx16f_ASAP7_75t_R -max_slew 60 -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rou_slice/route.tcl
endif
