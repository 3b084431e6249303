# Functional ECO on the routed database
#
# ECO_SOURCE is a changed copy of the project's sources (rtl, constraints and
# tools/synth.tcl's inputs, laid out as in the checkout). Synthesis reads the
# copy, eco/cones.py finds the fan-in cones of new and changed registers, and
# the layout stages copy them into the routed database of the targets above
# and route only the nets whose pins changed. The base layout's spare cells
# are left in place.

ECO := $(BUILD)/eco
ECO_SOURCE ?=
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-synth eco-layout eco-final eco-gds eco-views eco-equivalence

$(ECO)/source.sum: FORCE
	@test -n "$(ECO_SOURCE)" || { echo "eco: set ECO_SOURCE to the folder of the changed sources"; exit 1; }
	$(call sum,$(shell find $(ECO_SOURCE)/rtl $(ECO_SOURCE)/constraints -type f | sort))

# Synthesis of the changed RTL
eco-synth: $(ECO)/synth/tethys_demux.v

$(ECO)/synth/tethys_demux.v: $(ECO)/source.sum tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize_copy,$(ECO_SOURCE),$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Cones of the new and changed registers against the routed netlist
$(ECO)/cones.edits: $(BUILD)/final/tethys_demux.v $(ECO)/synth/tethys_demux.v eco/cones.py tests/scan/cell_models.py
	$(PYTHON) eco/cones.py --liberty $(CELL_LIB) --base $(BUILD)/final/tethys_demux.v --new $(ECO)/synth/tethys_demux.v \
		--edits $@ --report $(ECO)/cones.rpt
	@head -3 $(ECO)/cones.rpt

# Layout stages on the routed database: edits, routes, repair
ECO_ROUTER = ECO_BASE=$(BUILD) BUILD_DIR=$(ECO) $(ROUTER)
ECO_LAYOUT_COMMON := flow/config.tcl flow/config_route.tcl

define eco_layout
	@mkdir -p $(ECO)/route
	$(ECO_ROUTER) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

eco-layout: $(ECO)/route/3_repair.odb

$(ECO)/route/1_edit.sum: $(ECO)/cones.edits $(BUILD)/final/tethys_demux.odb FORCE
	$(call sum,$(ECO)/cones.edits $(BUILD)/final/tethys_demux.odb $(BUILD)/place/scan_chains.txt $(ECO_LAYOUT_COMMON) eco/edit.tcl)

$(ECO)/route/1_edit.odb $(ECO)/scan_chains.txt &: $(ECO)/route/1_edit.sum
	$(call eco_layout,eco/edit.tcl,$(ECO)/route/1_edit.log)

$(ECO)/route/2_route.sum: $(ECO)/route/1_edit.odb FORCE
	$(call sum,$(ECO)/route/1_edit.odb $(ECO_LAYOUT_COMMON) eco/route.tcl)

$(ECO)/route/2_route.odb: $(ECO)/route/2_route.sum
	$(call eco_layout,eco/route.tcl,$(ECO)/route/2_route.log)

$(ECO)/route/3_repair.sum: $(ECO)/route/2_route.odb FORCE
	$(call sum,$(ECO)/route/2_route.odb $(ECO_LAYOUT_COMMON) flow/timing_tree.tcl constraints/func.sdc eco/repair.tcl $(LAYOUT_HOOK_FILES))

$(ECO)/route/3_repair.odb: $(ECO)/route/3_repair.sum
	$(call eco_layout,eco/repair.tcl,$(ECO)/route/3_repair.log)

# Final database, netlist, parasitics and timing
ECO_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO)/final/timing_$(mode)_$(corner).rpt))

eco-final: $(ECO)/final/tethys_demux.def $(ECO_FINAL_TIMING)

$(ECO)/final/tethys_demux.odb $(ECO)/final/tethys_demux.def $(ECO)/final/tethys_demux.v &: $(ECO)/route/3_repair.odb flow/final.tcl
	@mkdir -p $(ECO)/final
	BUILD_DIR=$(ECO) $(ROUTER) flow/final.tcl > $(ECO)/final/final.log 2>&1 || { tail -20 $(ECO)/final/final.log; exit 1; }

$(ECO)/final/timing_%.rpt: $(ECO)/final/tethys_demux.odb flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc
	BUILD_DIR=$(ECO) TIMING_STAGE=final TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
		$(ROUTER) flow/report_timing.tcl > $(ECO)/final/timing_$*.log 2>&1 || { tail -20 $(ECO)/final/timing_$*.log; exit 1; }
	@head -5 $@

eco-gds: $(ECO)/final/tethys_demux.gds

$(ECO)/final/tethys_demux.gds: $(ECO)/final/tethys_demux.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ > $(ECO)/final/gds.log 2>&1 || { tail -5 $(ECO)/final/gds.log; exit 1; }
	@tail -1 $(ECO)/final/gds.log

# Hand-off views, built as the base layout's are
ECO_VIEW_DIR := $(ECO)/views
ECO_VIEWS := $(addprefix $(ECO_VIEW_DIR)/tethys_demux,.gds .lef .v _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib \
	_slow_budgets.sdc _fast_budgets.sdc _shift_slow_budgets.sdc _shift_fast_budgets.sdc \
	_slow.spef _fast.spef _func.sdc _shift.sdc)
ECO_VIEW_INPUTS := $(ECO)/final/tethys_demux.odb flow/config.tcl flow/config_route.tcl flow/parasitics.tcl flow/views.tcl \
	flow/budgets.tcl

define eco_view
	@mkdir -p $(ECO_VIEW_DIR)
	$(1) BUILD_DIR=$(ECO) $(ROUTER) flow/views.tcl > $(ECO_VIEW_DIR)/views_$(2).log 2>&1 \
		|| { tail -20 $(ECO_VIEW_DIR)/views_$(2).log; exit 1; }
endef

eco-views: $(ECO_VIEWS)

$(ECO_VIEW_DIR)/tethys_demux.gds: $(ECO)/final/tethys_demux.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_DIR)/tethys_demux_slow.lib $(ECO_VIEW_DIR)/tethys_demux_slow_budgets.sdc $(ECO_VIEW_DIR)/tethys_demux_slow.spef \
		$(ECO_VIEW_DIR)/tethys_demux.lef $(ECO_VIEW_DIR)/tethys_demux.v &: $(ECO_VIEW_INPUTS) constraints/func.sdc
	$(call eco_view,VIEW_CORNER=slow,slow)

$(ECO_VIEW_DIR)/tethys_demux_fast.lib $(ECO_VIEW_DIR)/tethys_demux_fast_budgets.sdc $(ECO_VIEW_DIR)/tethys_demux_fast.spef &: \
		$(ECO_VIEW_INPUTS) constraints/func.sdc
	$(call eco_view,VIEW_CORNER=fast,fast)

$(ECO_VIEW_DIR)/tethys_demux_shift_%.lib $(ECO_VIEW_DIR)/tethys_demux_shift_%_budgets.sdc: $(ECO_VIEW_DIR)/tethys_demux_%.spef \
		$(ECO_VIEW_INPUTS) constraints/shift.sdc
	$(call eco_view,VIEW_CORNER=$* VIEW_MODE=shift,shift_$*)

$(ECO_VIEW_DIR)/tethys_demux_%.sdc: $(ECO_VIEW_DIR)/tethys_demux_slow.spef $(ECO_VIEW_INPUTS) constraints/%.sdc
	$(call eco_view,VIEW_MODE=$*,$*)

# Equivalence of the changed RTL with its synthesis, and of that netlist with
# the routed ECO netlist, which holds the clock plan's copies of clock gates
eco-equivalence: $(ECO)/final/tethys_demux.v $(ECO)/synth/tethys_demux.v
	$(call prove,eco_synth,$(ECO)/synth/tethys_demux.v,,$(ECO_RTL),$(ECO)/synth)
	$(call prove_copies,eco_layout,$(ECO)/synth/tethys_demux.v,$(ECO)/final/tethys_demux.v,$(FUNCTIONAL_MODE))
