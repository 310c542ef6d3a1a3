# Flow settings of rou_top

ROU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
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

# M8 straps over the slices: width, spacing, pitch of a VDD and VSS pair, and offset (pdn.tcl). At 1.0 GHz the
# slices draw 51.0 mW each, and straps of 0.8 um every 1.35 um left the top's drop at 2.08%; 0.4 um straps every
# 0.675 um put a via stack at twice as many points of each slice's M5 pins and read 1.73%, for 5% of M6's
# capacity over the die.
export TOP_SLICE_M8 ?= 0.4 0.275 1.35 0.605

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

# Both grades place their pins from the pin plan, the pins of release 1.6 (flow/common/pin_plan.tcl), since the
# pin placer follows the placement, which moves with any change before it
export PIN_PLAN = $(TOP_FLOW)/pin_plan.txt
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare islands, about 2% of the routed standard-cell area (70 of 2.87 um2): one on each point of a grid of at
# most 25 um that has logic around it, then more until every free row point lies within SPARE_REACH of one (1 um
# under the 20 um bound, for the 1 um steps between the points), and the rest where the register block, tag
# allocation and release merge flops are densest
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export SPARE_MIX = $(TOP_FLOW)/spare_mix.txt
export SPARE_ISLANDS = 70
export SPARE_PITCH = 25
export SPARE_SEARCH = 8
export SPARE_REACH = 19
export SPARE_HOT = u_control.u_regs.* allocation* u_release_merge.*
export SPARE_CLOCK_GATE = *u_branch_gate.u_icg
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

# Clock tree, routing and finishing
# These stages run from the placed database with POST_PLACE=1, so that the floorplan and placement keep their
# single slow corner.
ifeq ($(POST_PLACE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
export SLICE_LIB_FAST ?= $(ROU_ROOT)/build/rou_slice/abstract/rou_slice_FF.lib
export SLICE_LATENCY_SLOW ?= $(ROU_ROOT)/build/rou_slice/abstract/rou_slice_latency_SS.txt
export SLICE_LATENCY_FAST ?= $(ROU_ROOT)/build/rou_slice/abstract/rou_slice_latency_FF.txt
export LAYOUT_SDC = $(SDC_FILE)

# The layout keeps scan_en and test_mode free, so that the shift paths get their hold repair; sign-off holds
# them per mode
export LAYOUT_TEST_PINS_FREE = 1

# Repair: hold at both corners. On placement estimates and global routes the repair only clears misses (no
# margin), since estimates put paths faster than the routed wires do and its margin of 10 ps there left hold
# cells that the routed paths did not need. The routed stage (eco.tcl) repairs on extracted wires to 13 ps
# beyond the SDC's own 8 ps of uncertainty, in both modes, and takes back the cells whose paths keep that much
# without them. The margin covers flat timing, which reads the top's port paths about 7.5 ps worse than the
# top alone does (its mean clock arrival, the ports' reference, takes in the slices' registers).
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0
export ROUTED_HOLD_MARGIN = 13

# Power recovery on the routed, extracted top (eco.tcl) leaves every path at least this setup slack at SS, in
# ps: the block's flat setup target is +50 ps, and 1.4's recovery on global routes cost 26 ps of setup there
export RECOVER_SETUP_MARGIN = 95

# The routed stage repairs setup up to this slack at SS, in ps, and its hold repair keeps as much on every path.
# With 60 ps kept, the hold cells on the rel_ready port paths took their setup to +57.4 ps in sign-off, which
# reads these paths about 3 ps worse than the flow.
export ROUTED_SETUP_MARGIN = 70
export HOLD_SETUP_MARGIN = 70
export TNS_END_PERCENT = 100

# Slew is repaired with a fifth of each limit in hand: the scan enable's tree met 320 ps on global routes and
# reached 354 ps once extracted.
export SLEW_MARGIN = 20

# Clock tree
# The spine's tree is planned as the slice's is, with the builder picking BUFx4f, BUFx6f or BUFx12f by load,
# where BUFx12f alone and a 37.5 ps aim gave 841 buffers, many of them leaves with one to five gates. Its leaves
# aim at 50 ps of slew at SS: at 60 ps a crossbar register's clock pin read 64.5 ps once extracted, over the
# release's aim of 60 ps at SS.
# The tree builder makes the spine's tree, with its clock gates, from the core_clk port. The post-tree hook then
# builds the H-tree to the four slices (htree.tcl), moves the spine's tree below the H-tree centre and balances it
# to the slices' latency.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -no_inverters \
                  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx16f_ASAP7_75t_R -max_slew 50 -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1

# The spine's delay chain hangs from the trunk, ahead of the centre buffer, so that the balance keeps stages to
# take out (from the bar it kept one stage of 34 ps and left the spine 24 ps early once extracted), through a
# buffer of the H-tree's own (htree_spine) whose output net is the chain's feed, clear of the held trunk.
export TOP_SPINE_FEED = spine_feed

# The descriptor SRAMs are clocked this far (ps at SS, scaled at FF) ahead of the spine's target, within 10 ps of
# the earliest register. Their inputs need about 50 ps of hold at every corner, and at the registers' latency the
# hold repair put 1,269 cells on the paths into them, against 451 with this advance.
export TOP_SRAM_ADVANCE = 25

# Routing
# The H-tree's wires are drawn on the global routes (htree_wires.tcl) and held as fixed wiring through both
# detailed routings, the flow's and the routed ECO's
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_release.tcl

# Finishing
# The merged GDS takes the routed slice's own; the SRAMs have no layout in the kit.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export ADDITIONAL_GDS = $(ROU_ROOT)/build/rou_slice/final/rou_slice.gds
export GDS_ALLOW_EMPTY = fake.*
endif
