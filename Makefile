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
#   make signoff       release 1.7: both levels of both speed grades (900 MHz, and 1.0 GHz under build/1g) from RTL
#                      to GDS, their sign-off held to runs/signoff.csv (RECORD=1 renews it), and the own checks on
#                      each routed design (make -j2 signoff builds the two grades' layouts side by side)
#   make early-1g      the 1.0 GHz grade's levels placed, and sign-off's checks before routing
#   make handoff       hand-off views of both routed levels of both grades into build/handoff and build/1g/handoff
#   make reports       standard cells by source and the clock tree by level and kind, of the routed levels
#   make spares        the spare islands of both levels, placed and routed, against their plan and each other, and the
#                      check's bad cases (make spare-pictures: each routed level with its spares)
#   make bench-extra   the directed cases outside the locked testbench, in Verilator (make bench-extra-four-state:
#                      the four-state simulator, make bench-extra-bad and bench-extra-bad-each: they must fail on
#                      broken copies of the RTL, make bench-extra-old-assertion: timeout_reuse must fail on the
#                      slice assertions' old timeout check)
#   make eco-cases     the cases of the metal-ECO scripts kept for the next fix (release 1.5's ECO builds from its commit)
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
bench bench-four-state bench-extra bench-extra-four-state bench-extra-bad bench-extra-old-assertion:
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
reset-x reset-x-bad reset-x-netlist reset-x-netlist-bad scan-shift scan-shift-bad branch-gates branch-gates-bad:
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
FIGURES_SLICE := build/rou_slice
FIGURES_TOP := build/rou_top
FIGURES_SIGNOFF_SLICE := build/signoff/rou_slice
FIGURES_SIGNOFF_TOP := build/signoff/rou_top

final-figures: final-figures-cases
	mkdir -p $(FIGURES)
	set -o pipefail; python3 scripts/final_figures.py slice --def $(FIGURES_SLICE)/final/rou_slice.def \
		--cell-lefs $(CELL_LEFS) --macro-lefs $(SLICE_SRAM_LEFS) | tee $(FIGURES)/rou_slice.txt
	set -o pipefail; python3 scripts/final_figures.py top --def $(FIGURES_TOP)/final/rou_top.def \
		--cell-lefs $(CELL_LEFS) --macro-lefs $(PLATFORM_LEF)/fakeram_256x128.lef \
		--slice-lef $(FIGURES_SLICE)/abstract/rou_slice.lef --slice-def $(FIGURES_SLICE)/final/rou_slice.def \
		--slice-macro-lefs $(SLICE_SRAM_LEFS) | tee $(FIGURES)/rou_top.txt
	set -o pipefail; python3 scripts/final_figures.py ir-total --slice-report $(FIGURES_SIGNOFF_SLICE)/report.json \
		--top-report $(FIGURES_SIGNOFF_TOP)/report.json | tee $(FIGURES)/ir_total.txt

final-figures-cases:
	python3 scripts/final_figures.py cases tests/cases/final_figures

# Idle against full-load standard-cell power, and the check's bad cases, which read the last idle-power run
idle-power idle-power-bad:
	$(MAKE) --no-print-directory -f tools/power.mk $@

# Function of the release: lock, design, bench, coverage and mutants
ci-function:
	signoff run signoff/rou_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Each patch of tests/extra_bench/bad_each breaks release 1.5's function in its own way, and bench-extra-bad-each
# passes only when every one of them makes the malformed or error_hold run fail
EXTRA_BAD_EACH := $(wildcard tests/extra_bench/bad_each/*.patch)
.PHONY: bench-extra-bad-each
bench-extra-bad-each:
	@test -n "$(EXTRA_BAD_EACH)" || { echo "tests/extra_bench/bad_each holds no patch"; exit 1; }
	for patch in $(EXTRA_BAD_EACH); do \
		echo "bad case $$patch"; \
		$(MAKE) --no-print-directory -f tools/sim.mk bench-extra-bad EXTRA_RUNS="malformed error_hold" \
			EXTRA_BAD_PATCHES=$$patch EXTRA_BUILD=build/bench_extra_bad_each/$$(basename $$patch .patch) || exit 1; \
	done

# The cases of the metal-ECO scripts, kept for the next fix
.PHONY: eco-cases
eco-cases:
	python3 scripts/eco_cone.py cases tests/cases/eco_cone
	python3 scripts/eco_splice.py cases tests/cases/eco_splice

# CI runs four lanes side by side, each of them in order: the function (sign-off's lock, design, bench,
# coverage and mutants), the layout (both levels placed, with the checks that read them), the simulations
# (the own checks on the RTL and the cases of the scripts) and the 1.0 GHz grade's levels placed and checked
# before routing. Run alone, each of the first three lanes took 7 to 12 minutes on this machine, against 25
# for all in one row.
CI_FUNCTION := ci-function
CI_LAYOUT := slice slice-equiv top check-plan early scan-shift scan-shift-bad spares-placed
CI_SIM := reset-x reset-x-bad branch-gates branch-gates-bad final-figures-cases spares-cases bench-extra bench-extra-bad \
	bench-extra-bad-each bench-extra-old-assertion eco-cases
CI_GRADE := early-1g
CI_STEPS := $(CI_FUNCTION) $(CI_LAYOUT) $(CI_SIM) $(CI_GRADE)

.PHONY: ci-lane-function ci-lane-layout ci-lane-sim ci-lane-grade
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-lane-function ci-lane-layout ci-lane-sim ci-lane-grade
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-lane-function:
	$(MAKE) --no-print-directory -j1 $(CI_FUNCTION)
ci-lane-layout:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)
ci-lane-sim:
	$(MAKE) --no-print-directory -j1 $(CI_SIM)
ci-lane-grade:
	$(MAKE) --no-print-directory -j1 $(CI_GRADE)

# Sign-off of both speed grades. Each grade's levels are built from RTL to GDS and signed off, the slice first
# since the top reads its run, then the own checks run on its routed design. Each level's figures are held to the
# committed runs/signoff.csv; RECORD=1 writes this run's figures there instead, for a change that moves them. The
# two grades' layouts may build side by side (make -j2 signoff), while their sign-off runs follow one another.
# Earlier releases build from their own commits (see the release notes).
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record,)

.PHONY: signoff signoff-layouts layout-900m layout-1g signoff-900m signoff-1g own-checks

# Each grade's steps run in order, whatever -j the caller gives
signoff: signoff-layouts
	$(MAKE) --no-print-directory -j1 signoff-900m
	$(MAKE) --no-print-directory -j1 signoff-1g

signoff-layouts: layout-900m layout-1g

layout-900m:
	$(MAKE) --no-print-directory -j1 slice slice-route top top-layout

signoff-900m:
	signoff run signoff/rou_slice.toml $(SIGNOFF_RECORD)
	signoff run signoff/rou_top.toml $(SIGNOFF_RECORD)
	$(MAKE) --no-print-directory own-checks

# Own checks on the routed design of the grade whose tree make runs in
own-checks:
	$(MAKE) flat-timing flat-timing-bad final-figures
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLISTS=final
	$(MAKE) reset-x-netlist reset-x-netlist-bad
	$(MAKE) idle-power
	$(MAKE) idle-power-bad
	$(TOP_FLOW) top-cell-origin top-hold-classes-bad top-hold-classes
	$(MAKE) reports
	$(MAKE) spares spare-pictures

# The 1.0 GHz speed grade builds under build/1g, from a tree of links to this checkout whose build folder is
# build/1g itself. Its constraints are the same sources with the grade's period and port budgets read first, and
# its bench runs and power windows take the grade's period.
GRADE_1G := build/1g
GRADE_1G_TREE := $(GRADE_1G)/tree
GRADE_1G_LINKS := Makefile design.json designs flow models rtl runs scripts signoff tb tests tools
# The tree is no checkout of its own, so the records that name the commit read this one's
GRADE_1G_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(GRADE_1G_TREE) GRADE=1g \
	BENCH_PERIOD_NS=1.0 POWER_PERIOD_PS=1000

.PHONY: grade-1g-tree early-1g
grade-1g-tree:
	mkdir -p $(GRADE_1G_TREE)/constraints
	for entry in $(GRADE_1G_LINKS); do ln -sfn $(CURDIR)/$$entry $(GRADE_1G_TREE)/$$entry; done
	ln -sfn .. $(GRADE_1G_TREE)/build
	for sdc in constraints/rou_slice_func.sdc constraints/rou_top_func.sdc; do \
		cat constraints/grade_1g.sdc $$sdc > $(GRADE_1G_TREE)/$$sdc.new; done
	for sdc in constraints/rou_slice_shift.sdc constraints/rou_top_shift.sdc; do \
		cp $$sdc $(GRADE_1G_TREE)/$$sdc.new; done
	for new in $(GRADE_1G_TREE)/constraints/*.new; do \
		cmp -s $$new $${new%.new} && rm $$new || mv $$new $${new%.new}; done

layout-1g: grade-1g-tree
	$(GRADE_1G_MAKE) -j1 slice slice-route top top-layout

signoff-1g: grade-1g-tree
	signoff run signoff/rou_slice_1g.toml --out $(GRADE_1G)/signoff/rou_slice $(SIGNOFF_RECORD)
	signoff run signoff/rou_top_1g.toml --out $(GRADE_1G)/signoff/rou_top $(SIGNOFF_RECORD)
	$(GRADE_1G_MAKE) own-checks

# Constraints and taps of both placed levels of the grade before routing
early-1g: grade-1g-tree
	$(GRADE_1G_MAKE) slice top
	signoff run signoff/rou_slice_1g.toml --early $(GRADE_1G)/rou_slice/rou_slice_placed.def --out $(GRADE_1G)/rou_slice/early
	signoff run signoff/rou_top_1g.toml --early $(GRADE_1G)/rou_top/rou_top_placed.def --out $(GRADE_1G)/rou_top/early

# Standard cells of each level by source, and the clock tree of both levels by depth and kind with its full-load
# power, from the last idle-power run's activity, into build/reports (each with its bad case)
REPORTS := build/reports
.PHONY: reports
reports:
	$(MAKE) --no-print-directory -f tools/area_report.mk cell-sources LEVEL=rou_top \
		LEVEL_RESULTS=build/rou_top/results/asap7/rou_top/base SLICE_ABSTRACT=build/rou_slice/abstract AREA_OUT=$(REPORTS)/cells_top
	$(MAKE) --no-print-directory -f tools/area_report.mk cell-sources LEVEL=rou_slice \
		LEVEL_RESULTS=build/rou_slice_route/flow/results/asap7/rou_slice/base AREA_OUT=$(REPORTS)/cells_slice
	$(MAKE) --no-print-directory -f tools/area_report.mk cell-sources-bad LEVEL=rou_top AREA_OUT=$(REPORTS)/cells_top
	$(MAKE) --no-print-directory -f tools/clock_report.mk clock-report clock-report-bad CLOCK_BUILD=$(abspath $(REPORTS))/clock_tree \
		CLOCK_SLICE_DB=$(abspath build/rou_slice_route/flow/results/asap7/rou_slice/base/6_final.odb) \
		CLOCK_TOP_DB=$(abspath build/rou_top/results/asap7/rou_top/base/6_final.odb) \
		CLOCK_SLICE_SPEF=$(abspath build/idle_power/inputs/rou_slice.spef) CLOCK_TOP_SPEF=$(abspath build/idle_power/inputs/rou_top.spef) \
		CLOCK_SLICE_LIB=$(abspath build/rou_slice/abstract/rou_slice_TT.lib) \
		CLOCK_ACTIVITY=$(abspath build/idle_power/power/activity.saif) CLOCK_SPLIT=$(abspath build/idle_power/power_split.txt) \
		CLOCK_TITLE="this checkout's routed levels"

handoff: grade-1g-tree
	$(MAKE) --no-print-directory -f tools/handoff.mk handoff
	$(GRADE_1G_MAKE) -f tools/handoff.mk handoff

clean:
	rm -rf build/rou_slice build/rou_slice_route build/rou_top build/bench build/ci build/model build/signoff \
		build/flat_timing build/final_figures build/idle_power build/scan_final

# Spare-cell islands of both levels: the placed and final layouts each on their own, the placed against the final,
# and the check's cases. Each level runs every step before it fails, so that one miss hides no other.
SPARES := build/spares
SPARE_PICTURES := build/spare_pictures
SPARE_MACROS_rou_slice := $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
SPARE_MACROS_rou_top := $(PLATFORM_LEF)/fakeram_256x128.lef build/rou_slice/abstract/rou_slice.lef
SPARE_RECORD_rou_slice := build/rou_slice/flow/reports/asap7/rou_slice/base/spares.txt
SPARE_RECORD_rou_top := build/rou_top/reports/asap7/rou_top/base/spares.txt
SPARE_RESOLUTION_rou_slice := 0.1
# The register block's gate keeps six islands' flops, for a register-sized fix there
SPARE_FLOORS_rou_top := --flop-floor u_control.u_regs.u_branch_gate.u_icg=12
SPARE_RESOLUTION_rou_top := 0.25

.PHONY: spares spares-cases spares-placed spares-placed-rou_slice spares-placed-rou_top spares-rou_slice spares-rou_top spare-pictures spare-picture-rou_slice spare-picture-rou_top

spares:
	$(MAKE) --no-print-directory -k spares-rou_slice spares-rou_top spares-cases

spares-rou_slice spares-rou_top: spares-%:
	mkdir -p $(SPARES)
	set -o pipefail; status=0; \
	python3 scripts/spare_report.py report $* --def build/$*/$*_placed.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt --record $(SPARE_RECORD_$*) \
		$(SPARE_FLOORS_$*) | tee $(SPARES)/$*_placed.txt || status=1; \
	python3 scripts/spare_report.py report $* --def build/$*/final/$*.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt | tee $(SPARES)/$*_final.txt || status=1; \
	python3 scripts/spare_report.py compare $* --placed build/$*/$*_placed.def --final build/$*/final/$*.def \
		| tee $(SPARES)/$*_compare.txt || status=1; \
	exit $$status

spares-cases:
	python3 scripts/spare_report.py cases tests/cases/spares

# The placed levels alone, as CI has them
spares-placed: spares-placed-rou_slice spares-placed-rou_top

spares-placed-rou_slice spares-placed-rou_top: spares-placed-%:
	mkdir -p $(SPARES)
	set -o pipefail; python3 scripts/spare_report.py report $* --def build/$*/$*_placed.def --cell-lefs $(CELL_LEFS) \
		--macro-lefs $(SPARE_MACROS_$*) --mix flow/$*/spare_mix.txt --record $(SPARE_RECORD_$*) \
		$(SPARE_FLOORS_$*) | tee $(SPARES)/$*_placed.txt

# One picture of each routed level with its spare cells drawn in one colour
spare-pictures: spare-picture-rou_slice spare-picture-rou_top
	ls $(SPARE_PICTURES)/*.png

spare-picture-rou_slice spare-picture-rou_top: spare-picture-%:
	mkdir -p $(SPARE_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SPARE_MACROS_$*)" \
		PICTURE_DEF=build/$*/final/$*.def PICTURE_RESOLUTION=$(SPARE_RESOLUTION_$*) \
		PICTURE_FILE=$(abspath $(SPARE_PICTURES))/$*_spares.png \
		openroad -exit flow/common/spare_picture.tcl > $(SPARE_PICTURES)/$*.log 2>&1 \
		|| { tail -5 $(SPARE_PICTURES)/$*.log; exit 1; }
