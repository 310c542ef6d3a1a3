# Ganderet-ROU: testbench, protocol models, both levels' layout and sign-off
#
#   make bench         testbench runs in Verilator (make bench-four-state: the four-state simulator)
#   make model         protocol models (outside CI; installs rumur if missing)
#   make slice         slice: synthesis, floorplan, placement, views and picture (make slice-route: on to GDS)
#   make top           top: synthesis, floorplan, placement and picture, on the slice's views
#   make check-plan    floorplan and scan targets of both placed levels, and the check's own bad cases
#   make reset-x       no control output unknown after reset (four-state); make scan-shift: every chain shifts
#   make branch-gates  the top's branch clock gates against a copy with all of them held open (and its bad case)
#   make top-layout    top: clock tree with the H-tree, routing and GDS, on the routed slice's views
#   make flat-timing   flat timing of both routed levels, with the clock targets (make flat-timing-bad: its bad cases)
#   make final-figures hold-buffer area, SLVT share, utilization and the total drop of the routed levels
#   make idle-power    idle against full-load standard-cell power of the final netlists (make idle-power-bad: its bad cases)
#   make ci            what CI runs on every landing
#   make signoff       every level from a clean build through sign-off, held to runs/signoff.csv (RECORD=1 renews it)
#
# The tools behind each step, and their versions, are listed in tools/README.rst.

SHELL := /bin/bash
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SLICE_FLOW := $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=rou_slice
TOP_FLOW := $(MAKE) --no-print-directory -f tools/flow_top.mk
CI_OUT := build/ci

.PHONY: bench bench-four-state model model-faults slice slice-route slice-views slice-equiv top top-layout check-plan early \
	reset-x reset-x-bad scan-shift scan-shift-bad branch-gates branch-gates-bad flat-timing flat-timing-bad final-figures \
	final-figures-cases idle-power idle-power-bad ci ci-function signoff handoff clean

# Simulation
bench bench-four-state:
	$(MAKE) --no-print-directory -f tools/sim.mk $@

# Protocol models
model model-faults:
	$(MAKE) --no-print-directory -f model/model.mk $@

# Slice partition
slice:
	$(SLICE_FLOW) synth floorplan place placed-def abstract picture

# Slice clock tree, routing and GDS, from the placed slice
slice-route:
	$(MAKE) --no-print-directory -f tools/flow_route.mk LEVEL=rou_slice route-clean route-seed finish final views

# Views of the routed slice, one corner a session, for the top
slice-views:
	$(MAKE) --no-print-directory -f tools/flow_route.mk LEVEL=rou_slice views

slice-equiv:
	$(MAKE) --no-print-directory -f tools/flow.mk -f tools/equiv.mk LEVEL=rou_slice equiv

# Top level, on the slice's abstract and views
top:
	$(TOP_FLOW) top-synth top-floorplan top-place top-def top-timing top-picture

# Top clock tree, H-tree, routing and GDS, from the placed top
top-layout:
	$(TOP_FLOW) top-layout

# Floorplan and scan targets
check-plan:
	python3 scripts/check_plan.py slice --def build/rou_slice/rou_slice_placed.def --config flow/rou_slice/config.mk \
		--abstract-lef build/rou_slice/abstract/rou_slice.lef --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
	$(TOP_FLOW) top-check
	python3 scripts/check_plan.py cases tests/cases/check_plan

# Own checks: control outputs after reset (RTL), the top's branch clock gates (RTL) and scan shift through all 36
# chains (placed netlists), each with its bad case, which must fail
reset-x reset-x-bad scan-shift scan-shift-bad branch-gates branch-gates-bad:
	$(MAKE) --no-print-directory -f tools/checks.mk $@

# Constraints and taps of both levels before routing
early:
	$(SLICE_FLOW) early
	$(TOP_FLOW) top-early

# Flat timing of both routed levels and the clock targets (insertion delay, skew, H-tree taps), and its bad cases
flat-timing flat-timing-bad:
	$(MAKE) --no-print-directory -f tools/timing.mk $@

# Final-layout figures that sign-off does not measure, and their bad cases
SLICE_SRAM_LEFS := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
FIGURES := build/final_figures

final-figures: final-figures-cases
	mkdir -p $(FIGURES)
	set -o pipefail; python3 scripts/final_figures.py slice --def build/rou_slice/final/rou_slice.def \
		--cell-lefs $(CELL_LEFS) --macro-lefs $(SLICE_SRAM_LEFS) | tee $(FIGURES)/rou_slice.txt
	set -o pipefail; python3 scripts/final_figures.py top --def build/rou_top/final/rou_top.def \
		--cell-lefs $(CELL_LEFS) --macro-lefs $(PLATFORM_LEF)/fakeram_256x128.lef \
		--slice-lef build/rou_slice/abstract/rou_slice.lef --slice-def build/rou_slice/final/rou_slice.def \
		--slice-macro-lefs $(SLICE_SRAM_LEFS) | tee $(FIGURES)/rou_top.txt
	set -o pipefail; python3 scripts/final_figures.py ir-total --slice-report build/signoff/rou_slice/report.json \
		--top-report build/signoff/rou_top/report.json | tee $(FIGURES)/ir_total.txt

final-figures-cases:
	python3 scripts/final_figures.py cases tests/cases/final_figures

# Idle against full-load standard-cell power, and the check's bad cases, which read the last idle-power run
idle-power idle-power-bad:
	$(MAKE) --no-print-directory -f tools/power.mk $@

# Function: lock, design, bench, coverage (from RTL freeze on) and mutants
ci-function:
	signoff run signoff/rou_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

CI_STEPS := ci-function slice slice-equiv top check-plan early reset-x reset-x-bad branch-gates branch-gates-bad scan-shift scan-shift-bad \
	final-figures-cases

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Sign-off of both levels; the slice first, since the top reads its run. Each level's figures are held to the
# committed runs/signoff.csv; RECORD=1 writes this run's figures there instead, for a change that moves them.
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record,)

signoff: slice slice-route top top-layout
	signoff run signoff/rou_slice.toml $(SIGNOFF_RECORD)
	signoff run signoff/rou_top.toml $(SIGNOFF_RECORD)
	$(MAKE) flat-timing flat-timing-bad final-figures
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLISTS=final
	$(MAKE) idle-power
	$(MAKE) idle-power-bad
	$(TOP_FLOW) top-cell-origin top-hold-classes-bad top-hold-classes

# Hand-off views of both routed levels into build/handoff, each read back by the tool that uses it
handoff:
	$(MAKE) --no-print-directory -f tools/handoff.mk handoff

clean:
	rm -rf build/rou_slice build/rou_slice_route build/rou_top build/bench build/ci build/model build/signoff \
		build/flat_timing build/final_figures build/idle_power build/scan_final
