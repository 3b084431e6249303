# Tethys-DEMUX build

# Taps per polyphase branch, empty for the RTL's default
TAPS ?=
BUILD := build
export BUILD_DIR := $(BUILD)
# Core period of the grade that the layout is built for: release 3.0 is laid
# out at 140 MHz and signed off at 140 and at 120 MHz on the same layout
export CORE_PERIOD_NS ?= 7.143
RTL := $(sort $(wildcard rtl/*.v))

include tools/tools.mk

.PHONY: all synth synth-taps equivalence equivalence-scan equivalence-placed equivalence-clock floorplan place images ci-flow check-floorplan check-floorplan-fails check-spares-fails spare-reach FORCE
.PHONY: cts route final gds picture views clock-routes-fails lef-compare lef-compare-fails
.DELETE_ON_ERROR:

all: views

# Stage inputs
# A stage's sum file changes only when the content of its inputs does, so a
# stage reruns after a real change and not after a new date alone.
define sum
	@mkdir -p $(@D)
	@{ echo '$(2) CORE_PERIOD_NS=$(CORE_PERIOD_NS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout script with its log
define layout
	@mkdir -p $(@D)
	$(ROUTER) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

FLOW_COMMON := flow/config.tcl flow/timing.tcl constraints/func.sdc

# Synthesis
synth: $(BUILD)/synth/tethys_demux.v $(BUILD)/synth/cell_counts.txt

$(BUILD)/synth/inputs.sum: FORCE
	$(call sum,$(RTL) constraints/func.sdc tools/synth.tcl,TAPS=$(TAPS))

$(BUILD)/synth/tethys_demux.v: $(BUILD)/synth/inputs.sum
	$(SYNTHESIS) $(BUILD)/synth $(TAPS) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

$(BUILD)/synth/cell_counts.txt: $(BUILD)/synth/tethys_demux.v flow/count_cells.tcl
	NETLIST=$< CELL_COUNTS=$@ $(ROUTER) flow/count_cells.tcl > $(BUILD)/synth/cell_counts.log 2>&1 || { tail -20 $(BUILD)/synth/cell_counts.log; exit 1; }

# Trial synthesis of 3, 4 and 5 taps per branch, for the size record
synth-taps:
	@for taps in 3 4 5; do \
		mkdir -p $(BUILD)/synth/taps$$taps; \
		$(SYNTHESIS) $(BUILD)/synth/taps$$taps $$taps > $(BUILD)/synth/taps$$taps/synth.log 2>&1 || exit 1; \
		NETLIST=$(BUILD)/synth/taps$$taps/tethys_demux.v CELL_COUNTS=$(BUILD)/synth/taps$$taps/cell_counts.txt \
			$(ROUTER) flow/count_cells.tcl > $(BUILD)/synth/taps$$taps/cell_counts.log 2>&1 || exit 1; \
		echo "TAPS=$$taps"; cat $(BUILD)/synth/taps$$taps/cell_counts.txt; \
	done

# Equivalence with the RTL
equivalence: $(BUILD)/synth/tethys_demux.v
	$(call prove,synth,$<,)

equivalence-scan: $(BUILD)/place/2_stitch.v
	$(call prove,scan,$<,$(FUNCTIONAL_MODE))

equivalence-placed: $(BUILD)/place/4_repair.v
	$(call prove,placed,$<,$(FUNCTIONAL_MODE))

# The clock plan copies clock gates, so its netlist is proven against the
# placed one, which is proven against the RTL
equivalence-clock: $(BUILD)/cts/1_plan.v $(BUILD)/place/4_repair.v
	$(call prove_copies,clock,$(BUILD)/place/4_repair.v,$(BUILD)/cts/1_plan.v)

# Floorplan: outline, macros, pins, scan flops and power grid
floorplan: $(BUILD)/floorplan/tethys_demux.odb

$(BUILD)/floorplan/inputs.sum: $(BUILD)/synth/tethys_demux.v FORCE
	$(call sum,$(BUILD)/synth/tethys_demux.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/spares.tcl flow/grid.tcl)

$(BUILD)/floorplan/tethys_demux.odb: $(BUILD)/floorplan/inputs.sum
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

# Reach of the spare cells from the slow-corner Liberty, for doc/floorplan.rst
spare-reach:
	$(PYTHON) scripts/spare_reach.py --liberty $(CELL_LIB) --config flow/config.tcl

# Placement: global, scan stitching, detailed, repair
place: $(BUILD)/place/4_repair.odb $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_shift.rpt

$(BUILD)/place/1_global.sum: $(BUILD)/floorplan/tethys_demux.odb FORCE
	$(call sum,$(BUILD)/floorplan/tethys_demux.odb $(FLOW_COMMON) flow/global_place.tcl)

$(BUILD)/place/1_global.odb: $(BUILD)/place/1_global.sum
	$(call layout,flow/global_place.tcl,$(BUILD)/place/1_global.log)

$(BUILD)/place/2_stitch.sum: $(BUILD)/place/1_global.odb FORCE
	$(call sum,$(BUILD)/place/1_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl)

$(BUILD)/place/2_stitch.odb $(BUILD)/place/2_stitch.v &: $(BUILD)/place/2_stitch.sum
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/place/2_stitch.log)

$(BUILD)/place/3_detail.sum: $(BUILD)/place/2_stitch.odb FORCE
	$(call sum,$(BUILD)/place/2_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl)

$(BUILD)/place/3_detail.odb: $(BUILD)/place/3_detail.sum
	$(call layout,flow/detail_place.tcl,$(BUILD)/place/3_detail.log)

$(BUILD)/place/4_repair.sum: $(BUILD)/place/3_detail.odb FORCE
	$(call sum,$(BUILD)/place/3_detail.odb $(FLOW_COMMON) flow/repair.tcl)

$(BUILD)/place/4_repair.odb $(BUILD)/place/4_repair.v &: $(BUILD)/place/4_repair.sum
	$(call layout,flow/repair.tcl,$(BUILD)/place/4_repair.log)

$(BUILD)/place/timing_%.rpt: $(BUILD)/place/4_repair.odb constraints/%.sdc flow/report_timing.tcl
	TIMING_MODE=$* $(ROUTER) flow/report_timing.tcl > $(BUILD)/place/timing_$*.log 2>&1 || { tail -20 $(BUILD)/place/timing_$*.log; exit 1; }

# Clock trees, then setup and hold repair on propagated clocks
TREE_COMMON := $(FLOW_COMMON) flow/config_route.tcl flow/timing_tree.tcl constraints/shift.sdc

cts: $(BUILD)/cts/cts.odb

# Clock plan: a clock gate per region, region roots and the east trunk
$(BUILD)/cts/1_plan.sum: $(BUILD)/place/4_repair.odb FORCE
	$(call sum,$(BUILD)/place/4_repair.odb $(FLOW_COMMON) flow/config_route.tcl flow/clock_plan.tcl flow/clock_nets.tcl)

$(BUILD)/cts/1_plan.odb $(BUILD)/cts/1_plan.v &: $(BUILD)/cts/1_plan.sum
	$(call layout,flow/clock_plan.tcl,$(BUILD)/cts/1_plan.log)

$(BUILD)/cts/cts.sum: $(BUILD)/cts/1_plan.odb FORCE
	$(call sum,$(BUILD)/cts/1_plan.odb $(TREE_COMMON) flow/cts.tcl flow/clock_nets.tcl $(LAYOUT_HOOK_FILES))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/cts.sum
	$(call layout,flow/cts.tcl,$(BUILD)/cts/cts.log)

# Routing: global route with repair and antennas, filler cells and detailed
# route, then repair on the extracted routes
route: $(BUILD)/route/3_repair.odb $(BUILD)/route/clock_global_slow.rpt $(BUILD)/route/clock_global_fast.rpt

$(BUILD)/route/1_global.sum: $(BUILD)/cts/cts.odb FORCE
	$(call sum,$(BUILD)/cts/cts.odb $(TREE_COMMON) flow/global_route.tcl)

$(BUILD)/route/1_global.odb: $(BUILD)/route/1_global.sum
	$(call layout,flow/global_route.tcl,$(BUILD)/route/1_global.log)

# Clock routes and arrivals at global route, one corner a session
$(BUILD)/route/clock_global_%.rpt: $(BUILD)/route/1_global.odb flow/clock_routes.tcl flow/clock_nets.tcl
	CLOCK_STAGE=global CLOCK_CORNER=$* CLOCK_ROUTES_REPORT=$@ \
		$(ROUTER) flow/clock_routes.tcl > $(BUILD)/route/clock_global_$*.log 2>&1 || { tail -20 $(BUILD)/route/clock_global_$*.log; exit 1; }
	@head -1 $@

$(BUILD)/route/2_detail.sum: $(BUILD)/route/1_global.odb FORCE
	$(call sum,$(BUILD)/route/1_global.odb $(TREE_COMMON) flow/detail_route.tcl)

$(BUILD)/route/2_detail.odb: $(BUILD)/route/2_detail.sum
	$(call layout,flow/detail_route.tcl,$(BUILD)/route/2_detail.log)

$(BUILD)/route/3_repair.sum: $(BUILD)/route/2_detail.odb FORCE
	$(call sum,$(BUILD)/route/2_detail.odb $(TREE_COMMON) flow/route_repair.tcl $(LAYOUT_HOOK_FILES))

$(BUILD)/route/3_repair.odb: $(BUILD)/route/3_repair.sum
	$(call layout,flow/route_repair.tcl,$(BUILD)/route/3_repair.log)

# Final layout, netlist and parasitics, with timing for each mode and corner
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/final/timing_$(mode)_$(corner).rpt))

final: $(BUILD)/final/tethys_demux.def $(FINAL_TIMING) $(BUILD)/final/clock_routes.rpt \
	$(BUILD)/route/clock_global_slow.rpt $(BUILD)/route/clock_global_fast.rpt

$(BUILD)/final/final.sum: $(BUILD)/route/3_repair.odb FORCE
	$(call sum,$(BUILD)/route/3_repair.odb flow/config.tcl flow/config_route.tcl flow/final.tcl)

$(BUILD)/final/tethys_demux.odb $(BUILD)/final/tethys_demux.def $(BUILD)/final/tethys_demux.v &: $(BUILD)/final/final.sum
	$(call layout,flow/final.tcl,$(BUILD)/final/final.log)

$(BUILD)/final/timing_%.rpt: $(BUILD)/final/tethys_demux.odb flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc
	TIMING_STAGE=final TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
		$(ROUTER) flow/report_timing.tcl > $(BUILD)/final/timing_$*.log 2>&1 || { tail -20 $(BUILD)/final/timing_$*.log; exit 1; }
	@head -5 $@

# Clock routes against their pins in the final layout
$(BUILD)/final/clock_routes.rpt: $(BUILD)/final/tethys_demux.odb flow/clock_routes.tcl flow/clock_nets.tcl
	CLOCK_STAGE=final CLOCK_CORNER=slow CLOCK_ROUTES_REPORT=$@ \
		$(ROUTER) flow/clock_routes.tcl > $(BUILD)/final/clock_routes.log 2>&1 || { tail -20 $(BUILD)/final/clock_routes.log; exit 1; }
	@head -1 $@

# The detour check must fail with a limit of 0 um
clock-routes-fails: $(BUILD)/final/tethys_demux.odb
	@mkdir -p $(BUILD)/check
	@if CLOCK_STAGE=final CLOCK_CORNER=slow CLOCK_ROUTES_REPORT=$(BUILD)/check/clock_routes.rpt CLOCK_DETOUR_UM=0 \
		$(ROUTER) flow/clock_routes.tcl > $(BUILD)/check/clock_routes.log 2>&1; then \
		echo "clock-routes-fails: a limit of 0 um passed"; exit 1; fi
	@grep -q "clock nets detour" $(BUILD)/check/clock_routes.log || { tail -5 $(BUILD)/check/clock_routes.log; \
		echo "clock-routes-fails: the check failed for another reason"; exit 1; }
	@head -1 $(BUILD)/check/clock_routes.rpt

# Stream out with KLayout, which reads the cells and macros from the kit
KLAYOUT_PYTHON ?= python3

gds: $(BUILD)/final/tethys_demux.gds

$(BUILD)/final/tethys_demux.gds: $(BUILD)/final/tethys_demux.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ > $(BUILD)/final/gds.log 2>&1 || { tail -5 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

# Picture of the placed units and spare cells for the README
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

picture: doc/layout.png runs/clock_routes.png

doc/layout.png: $(BUILD)/final/tethys_demux.def flow/picture.py
	$(PYTHON) flow/picture.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --ppm $(BUILD)/final/layout.ppm --png $@

runs/clock_routes.png: $(BUILD)/final/tethys_demux.def flow/picture.py
	$(PYTHON) flow/picture.py --clocks --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --ppm $(BUILD)/final/clocks.ppm --png $@

# Hand-off views: GDS, LEF and netlist, SPEF for each corner, Liberty for
# each mode and corner, SDC for each mode at 140 MHz and at 120 MHz
VIEW_DIR := $(BUILD)/views
VIEWS := $(addprefix $(VIEW_DIR)/tethys_demux,.gds .lef .v _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib \
	_slow_budgets.sdc _fast_budgets.sdc _shift_slow_budgets.sdc _shift_fast_budgets.sdc \
	_slow.spef _fast.spef _func.sdc _shift.sdc _120_func.sdc _120_shift.sdc)
VIEW_INPUTS := $(BUILD)/final/tethys_demux.odb flow/config.tcl flow/config_route.tcl flow/parasitics.tcl flow/views.tcl \
	flow/budgets.tcl

views: $(VIEWS)

$(VIEW_DIR)/tethys_demux.gds: $(BUILD)/final/tethys_demux.gds
	@mkdir -p $(@D)
	cp $< $@

# Run the view script with its log: $(call view,SETTING,LOG)
define view
	@mkdir -p $(VIEW_DIR)
	$(1) $(ROUTER) flow/views.tcl > $(VIEW_DIR)/views_$(2).log 2>&1 || { tail -20 $(VIEW_DIR)/views_$(2).log; exit 1; }
endef

# Each corner's parasitics and model come from a session of its own, because
# with both corners loaded the fast model takes the slow clock-to-output times.
$(VIEW_DIR)/tethys_demux_slow.lib $(VIEW_DIR)/tethys_demux_slow_budgets.sdc $(VIEW_DIR)/tethys_demux_slow.spef \
		$(VIEW_DIR)/tethys_demux.lef $(VIEW_DIR)/tethys_demux.v &: $(VIEW_INPUTS) constraints/func.sdc
	$(call view,VIEW_CORNER=slow,slow)

$(VIEW_DIR)/tethys_demux_fast.lib $(VIEW_DIR)/tethys_demux_fast_budgets.sdc $(VIEW_DIR)/tethys_demux_fast.spef &: \
		$(VIEW_INPUTS) constraints/func.sdc
	$(call view,VIEW_CORNER=fast,fast)

# Shift models, one corner a session as well
$(VIEW_DIR)/tethys_demux_shift_%.lib $(VIEW_DIR)/tethys_demux_shift_%_budgets.sdc: $(VIEW_DIR)/tethys_demux_%.spef \
		$(VIEW_INPUTS) constraints/shift.sdc
	$(call view,VIEW_CORNER=$* VIEW_MODE=shift,shift_$*)

$(VIEW_DIR)/tethys_demux_%.sdc: $(VIEW_DIR)/tethys_demux_slow.spef $(VIEW_INPUTS) constraints/%.sdc
	$(call view,VIEW_MODE=$*,$*)

# The same constraints at the specification's 120 MHz
$(VIEW_DIR)/tethys_demux_120_%.sdc: $(VIEW_DIR)/tethys_demux_slow.spef $(VIEW_INPUTS) constraints/%.sdc
	$(call view,CORE_PERIOD_NS=8.333 VIEW_GRADE=120 VIEW_MODE=$*,120_$*)

# The LEF's outline and pins against release 2.0's, whose pins the SoC top
# routes to. Release 2.0's views are built by its own make views from an
# archive of its commit, under $(RELEASE_20_DIR); LEF_BEFORE may name
# another LEF.
RELEASE_20 := 2a5d71d
RELEASE_20_DIR := $(BUILD)/release_2.0
LEF_BEFORE ?= $(RELEASE_20_DIR)/build/views/tethys_demux.lef

$(RELEASE_20_DIR)/build/views/tethys_demux.lef:
	rm -rf $(RELEASE_20_DIR)
	mkdir -p $(RELEASE_20_DIR)/build
	git archive $(RELEASE_20) | tar -x -C $(RELEASE_20_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u CORE_PERIOD_NS -u BUILD_DIR $(MAKE) -C $(RELEASE_20_DIR) views \
		> $(RELEASE_20_DIR)/views.log 2>&1 || { tail -20 $(RELEASE_20_DIR)/views.log; exit 1; }

lef-compare: $(VIEW_DIR)/tethys_demux.lef $(LEF_BEFORE)
	$(PYTHON) scripts/compare_lef.py --before $(LEF_BEFORE) --after $<

# The comparison must fail on a copy of the LEF with one pin 0.42 um higher
lef-compare-fails: $(VIEW_DIR)/tethys_demux.lef
	@mkdir -p $(BUILD)/check
	awk '/^  PIN m_axis_tvalid/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; moved = 0 } { print }' $< \
		> $(BUILD)/check/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py --before $< --after $(BUILD)/check/moved_pin.lef > $(BUILD)/check/moved_pin.log 2>&1; then \
		echo "lef-compare-fails: a moved pin passed"; exit 1; fi
	@grep -q "^DIFFERS pin m_axis_tvalid shapes" $(BUILD)/check/moved_pin.log \
		|| { tail -5 $(BUILD)/check/moved_pin.log; echo "lef-compare-fails: the comparison failed for another reason"; exit 1; }
	@grep -h "^DIFFERS" $(BUILD)/check/moved_pin.log

# Layout pictures
images: $(BUILD)/floorplan/tethys_demux.odb $(BUILD)/place/4_repair.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/floorplan/tethys_demux.def LAYOUT_IMAGE=$(BUILD)/floorplan/floorplan.png \
		openroad -threads $(TOOL_THREADS) -no_splash -exit flow/image.tcl > $(BUILD)/floorplan/image.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/place/4_repair.def LAYOUT_IMAGE=$(BUILD)/place/placement.png \
		openroad -threads $(TOOL_THREADS) -no_splash -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1

# Layout checks for every landing
# The flow runs through global placement and scan stitching, and the cells are
# legalized so that check_placement can judge them. Any unmatched SDC object,
# unconstrained endpoint, illegal placement or open supply fails the target,
# and so does a miss of the floorplan and scan targets or of equivalence.
ci-flow: $(BUILD)/place/3_detail.odb equivalence-scan
	$(ROUTER) flow/checks.tcl > $(BUILD)/place/checks.log 2>&1 || { tail -20 $(BUILD)/place/checks.log; exit 1; }
	@tail -1 $(BUILD)/place/checks.log
	CHECK_DEF=$(BUILD)/place/3_detail.def CHECK_CHAINS=$(BUILD)/place/scan_chains.txt \
		$(ROUTER) scripts/check_floorplan.tcl > $(BUILD)/place/check_detail.log 2>&1 \
		|| { grep FAIL $(BUILD)/place/check_detail.log; tail -1 $(BUILD)/place/check_detail.log; exit 1; }
	@tail -1 $(BUILD)/place/check_detail.log

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/4_repair.odb
	CHECK_DEF=$(BUILD)/place/4_repair.def CHECK_CHAINS=$(BUILD)/place/scan_chains.txt \
		$(ROUTER) scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1 \
		|| { grep FAIL $(BUILD)/place/check_floorplan.log; tail -1 $(BUILD)/place/check_floorplan.log; exit 1; }
	@tail -1 $(BUILD)/place/check_floorplan.log

# The floorplan check must fail on a bad DEF, and for the reason given, not
# because it could not run: $(call floorplan_fails,TARGET,DEF,LOG,REASON)
define floorplan_fails
	@if CHECK_DEF=$(2) CHECK_CHAINS=$(BUILD)/place/scan_chains.txt \
		$(ROUTER) scripts/check_floorplan.tcl > $(3) 2>&1; then \
		echo "$(1): a bad layout passed"; exit 1; fi
	@grep -q "^FAIL $(4)" $(3) || { tail -5 $(3); echo "$(1): the check failed for another reason"; exit 1; }
	@grep -h FAIL $(3)
endef

# An outline that is 10% too narrow
check-floorplan-fails: $(BUILD)/place/4_repair.odb
	@mkdir -p $(BUILD)/check
	awk '/^DIEAREA/ { $$7 = int($$7 * 0.9) } { print }' $(BUILD)/place/4_repair.def > $(BUILD)/check/narrow.def
	$(call floorplan_fails,$@,$(BUILD)/check/narrow.def,$(BUILD)/check/narrow.log,aspect)

# A layout without one group of spares in the west strip
check-spares-fails: $(BUILD)/place/4_repair.odb
	@mkdir -p $(BUILD)/check
	DROP_DEF=$(BUILD)/place/4_repair.def DROP_GROUP=spare_00 DROP_OUT=$(BUILD)/check/dropped.def \
		$(ROUTER) scripts/drop_spares.tcl > $(BUILD)/check/dropped.log 2>&1 || { tail -5 $(BUILD)/check/dropped.log; exit 1; }
	@grep "^drop:" $(BUILD)/check/dropped.log
	$(call floorplan_fails,$@,$(BUILD)/check/dropped.def,$(BUILD)/check/dropped_check.log,spare_reach)

# Tests
include tests/bench.mk
include tools/simulation.mk
include scripts/checks.mk
include tests/reading/reading.mk

PYTHON ?= python3
# Sign-off at the layout's grade, 140 MHz, and at the specification's 120 MHz
SIGNOFF = signoff run signoff/tethys_demux_140.toml
SIGNOFF_120 = signoff run signoff/tethys_demux.toml
SIGNOFF_CORES ?= 4

# The 140 MHz grade's design description: design.json with the core clock at
# 7.143 ns, from which the bench and the power run take their period
DESIGN_140 := $(BUILD)/design/tethys_demux_140.json

$(DESIGN_140): design.json scripts/design_grade.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_grade.py --design design.json --clock clk --period-ns 7.143 --out $@

.PHONY: test model-test signoff-function signoff-early ci signoff signoff-base final-checks power-breakdown

model-test:
	$(PYTHON) model/test_model.py

test: model-test cases bench

# Sign-off groups for every landing, each in its own folder
signoff-function: $(DESIGN_140)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/place/3_detail.odb $(DESIGN_140)
	$(SIGNOFF) --early $(BUILD)/place/3_detail.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Continuous integration: the bench at 120 MHz (make test), sign-off's function
# groups and early sign-off at 140 MHz, the flow through placement at 140 MHz
ci: test signoff-function ci-flow check-floorplan-fails check-spares-fails signoff-early

# The project's own checks on the routed layout
FINAL_CHECKS = CHECK_NETLIST=$(BUILD)/final/tethys_demux.v CHECK_LAYOUT=$(BUILD)/final/tethys_demux.odb \
	CHECK_SPEF=$(BUILD)/final/tethys_demux_nominal.spef CHECK_SPEF_SLOW=$(BUILD)/final/tethys_demux_slow.spef \
	CHECK_SPEF_FAST=$(BUILD)/final/tethys_demux_fast.spef

final-checks: final
	$(MAKE) scan-shift reset-xcheck clock-report power-ratio $(FINAL_CHECKS)

# Everything from a clean checkout to GDS, the whole sign-off and our checks
# SIGNOFF_FLAGS takes --record, or --release for a release run; sign-off
# refuses both in one run
SIGNOFF_FLAGS ?=

# The layout at 140 MHz with its sign-off and our checks, then sign-off of the
# same layout at 120 MHz. Each runs all its checks even where one fails, and
# the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-120 || status=1; \
	exit $$status

signoff-base: final gds views equivalence-placed equivalence-clock $(DESIGN_140)
	@status=0; \
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k final-checks check-floorplan power-breakdown views-readback lef-compare || status=1; \
	exit $$status

# The same layout against the specification's 120 MHz limits
signoff-120: final gds
	@status=0; \
	$(SIGNOFF_120) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full_120 || status=1; \
	$(MAKE) -k power-breakdown BREAKDOWN_SIGNOFF=$(BUILD)/signoff/full_120 || status=1; \
	exit $$status

# Sign-off's workload power by class and unit, from the folder of a whole run
BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff/full

power-breakdown: $(BREAKDOWN_SIGNOFF)/power/instances.tsv scripts/power_breakdown.tcl
	BREAKDOWN_SIGNOFF=$(BREAKDOWN_SIGNOFF) BREAKDOWN_REPORT=$(BREAKDOWN_SIGNOFF)/power_breakdown.txt \
		openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/power_breakdown.tcl \
		> $(BREAKDOWN_SIGNOFF)/power_breakdown.log 2>&1 || { tail -5 $(BREAKDOWN_SIGNOFF)/power_breakdown.log; exit 1; }
	@cat $(BREAKDOWN_SIGNOFF)/power_breakdown.txt

FORCE:
