# Clock tree, routing and GDS of a placed level, run by laypnr in a copy of
# the placement of flow.mk, so that the placed results stay as CI left them
#   route-seed     copies the placed results of build/LEVEL/flow into build/LEVEL_route/flow
#   cts            clock tree, SRAM clocks on the register tree, repair at both corners
#   grt            global route with repair
#   route          detailed route and filler cells
#   recover        power recovery on the routed level's extracted wires, where the level has a recover.tcl
#   finish         final report and merged GDS
#   final          DEF, netlist, GDS and parasitics into build/LEVEL/final, where sign-off and the own checks read them
#   views          abstract LEF and SS, FF and TT Liberty of the routed level, one corner a session
#   route-signoff  sign-off of the final files into build/LEVEL_route/signoff (SIGNOFF_ONLY=groups)
#   route-clean    removes build/LEVEL_route/flow

LEVEL ?= rou_slice
ROUTE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(dir $(ROUTE_MK))/..)
LAYPNR := $(shell command -v laypnr)

PLACE_WORK := $(PROJECT_ROOT)/build/$(LEVEL)/flow
ROUTE_BUILD := $(PROJECT_ROOT)/build/$(LEVEL)_route
ROUTE_WORK := $(ROUTE_BUILD)/flow
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/$(LEVEL)/base
ROUTE_LOGS := $(ROUTE_WORK)/logs/asap7/$(LEVEL)/base
FINAL_DIR := $(PROJECT_ROOT)/build/$(LEVEL)/final

ROUTE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(ROUTE_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=8 POST_PLACE=1

# The placed stages are never made again here
PLACED_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
	2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
	2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc \
	3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
	3_5_place_dp.odb 3_place.odb 3_place.sdc
KEEP_PLACED := $(foreach file,$(PLACED_FILES),-o $(ROUTE_RESULTS)/$(file))

.PHONY: route-seed cts grt route recover finish final route-signoff route-clean

route-seed:
	test -f $(PLACE_WORK)/results/asap7/$(LEVEL)/base/3_place.odb
	for kind in results logs reports objects; do \
		mkdir -p $(ROUTE_WORK)/$$kind/asap7/$(LEVEL)/base; \
		cp -p $(PLACE_WORK)/$$kind/asap7/$(LEVEL)/base/* \
			$(ROUTE_WORK)/$$kind/asap7/$(LEVEL)/base/; \
	done

cts:
	$(ROUTE_ORFS) $(KEEP_PLACED) cts

grt: cts
	$(ROUTE_ORFS) $(KEEP_PLACED) grt
	grep -E 'GRT-9038|GRT-9010' $(ROUTE_LOGS)/5_1_grt.log | tail -3

route: grt
	$(ROUTE_ORFS) $(KEEP_PLACED) route

# Power recovery on the routed level, where the level has a recover.tcl, into 5_route.odb
RECOVER_TCL := $(wildcard $(PROJECT_ROOT)/flow/$(LEVEL)/recover.tcl)
recover: route
	$(if $(RECOVER_TCL),$(ROUTE_ORFS) $(KEEP_PLACED) run RUN_SCRIPT=$(RECOVER_TCL) RUN_LOG_NAME_STEM=5_4_recover \
		&& grep -E "^recover:|^worst slack" $(ROUTE_LOGS)/5_4_recover.log \
		&& cp $(ROUTE_RESULTS)/5_4_recover.odb $(ROUTE_RESULTS)/5_route.odb \
		&& rm -f $(addprefix $(ROUTE_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.gds),true)

finish: recover
	$(ROUTE_ORFS) $(KEEP_PLACED) finish
	$(ROUTE_ORFS) $(KEEP_PLACED) elapsed

final:
	test -f $(ROUTE_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(ROUTE_RESULTS)/6_final.def $(FINAL_DIR)/$(LEVEL).def
	cp $(ROUTE_RESULTS)/6_final.v $(FINAL_DIR)/$(LEVEL).v
	cp $(ROUTE_RESULTS)/6_final.gds $(FINAL_DIR)/$(LEVEL).gds
	cp $(ROUTE_RESULTS)/6_final.spef $(FINAL_DIR)/$(LEVEL).spef

route-signoff:
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml --out build/$(LEVEL)_route/signoff \
		$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY))

route-clean:
	rm -rf $(ROUTE_WORK)

# Abstract LEF and Liberty of the routed level, with its extracted parasitics and built tree, one corner a
# session, into build/LEVEL/abstract, where the top and sign-off read them
VIEWS_DIR := $(PROJECT_ROOT)/build/$(LEVEL)/abstract
VIEWS_SDC := $(VIEWS_DIR)/$(LEVEL)_views.sdc
VIEWS_RUN = $(ROUTE_ORFS) $(KEEP_PLACED) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_abstract.tcl CORNERS= \
	ABSTRACT_DB=$(ROUTE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(ROUTE_RESULTS)/6_final.spef \
	ABSTRACT_DIR=$(VIEWS_DIR) ABSTRACT_SDC=$(VIEWS_SDC)

.PHONY: views
views:
	test -f $(ROUTE_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(PROJECT_ROOT)/constraints/$(LEVEL)_func.sdc > $(VIEWS_SDC)
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=6_9_views_ss CORNER=WC ABSTRACT_CORNER=SS
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=6_9_views_ff CORNER=BC ABSTRACT_CORNER=FF
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=6_9_views_tt CORNER=TC ABSTRACT_CORNER=TT
	grep -h "^views:" $(ROUTE_LOGS)/6_9_views_*.log
