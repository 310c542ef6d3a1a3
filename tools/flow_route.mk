# Clock tree, routing and GDS of a placed level, run by laypnr in a copy of
# the placement of flow.mk, so that the placed results stay as CI left them
#   route-seed     copies the placed results of build/LEVEL/flow into build/LEVEL_route/flow
#   cts            clock tree, SRAM clocks on the register tree, repair at both corners
#   grt            global route with repair
#   route          detailed route and filler cells
#   finish         final report and merged GDS
#   final          DEF, netlist and GDS into build/LEVEL/final, where sign-off reads them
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
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(ROUTE_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=8 POST_PLACE=1

# The placed stages are never made again here
PLACED_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
	2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
	2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc \
	3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
	3_5_place_dp.odb 3_place.odb 3_place.sdc
KEEP_PLACED := $(foreach file,$(PLACED_FILES),-o $(ROUTE_RESULTS)/$(file))

.PHONY: route-seed cts grt route finish final route-signoff route-clean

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

finish: route
	$(ROUTE_ORFS) $(KEEP_PLACED) finish
	$(ROUTE_ORFS) $(KEEP_PLACED) elapsed

final:
	test -f $(ROUTE_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(ROUTE_RESULTS)/6_final.def $(FINAL_DIR)/$(LEVEL).def
	cp $(ROUTE_RESULTS)/6_final.v $(FINAL_DIR)/$(LEVEL).v
	cp $(ROUTE_RESULTS)/6_final.gds $(FINAL_DIR)/$(LEVEL).gds

route-signoff:
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml --out build/$(LEVEL)_route/signoff \
		$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY))

route-clean:
	rm -rf $(ROUTE_WORK)
