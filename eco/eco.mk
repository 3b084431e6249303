# Release 1.2: the saturation flags, as an ECO on release 1.1's routed database
#
# The sources of release 1.1 stay as they are. The patch is applied to a copy
# under $(ECO)/src, which synthesis reads, and the ECO's layout stages start
# from release 1.1's final database, which the targets above build.

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/saturation.patch
ECO_COPIED := rtl model tests constraints design.json
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_SIGNOFF = signoff run signoff/tethys_demux_eco.toml

.PHONY: eco-source eco-synth eco-layout eco-final eco-gds eco-views eco-equivalence eco-signoff \
	eco-signoff-function eco-visibility-fails eco-checks eco-final-checks eco-check-floorplan

# Patched copy
# Any hunk that does not apply exactly, without offset or fuzz, stops the
# build. The test cases are generated again from the patched generator.
eco-source: $(ECO)/design.json

$(ECO)/source.sum: FORCE
	$(call sum,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCH) eco/design.py)

$(ECO)/design.json: $(ECO)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -F0 --forward --batch --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_PATCH) \
		> $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q -i "offset\|fuzz" $(ECO)/patch.log; then cat $(ECO)/patch.log; \
		echo "eco: $(ECO_PATCH) applies only with offsets"; exit 1; fi
	rm -rf $(ECO_SOURCE)/tests/cases
	cd $(ECO_SOURCE) && $(PYTHON) tests/gen_cases.py --quiet --out tests/cases
	$(PYTHON) eco/design.py --source $(ECO_SOURCE)/design.json --root $(ECO_SOURCE) --spec doc/specification.rst --out $@

# Synthesis of the patched RTL, with release 1.1's script
eco-synth: $(ECO)/synth/tethys_demux.v

$(ECO)/synth/tethys_demux.v: $(ECO)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize_copy,$(ECO_SOURCE),$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Cones of the new and changed registers against the routed netlist
$(ECO)/cones.edits: $(BUILD)/final/tethys_demux.v $(ECO)/synth/tethys_demux.v eco/cones.py tests/scan/cell_models.py
	$(PYTHON) eco/cones.py --liberty $(CELL_LIB) --base $(BUILD)/final/tethys_demux.v --new $(ECO)/synth/tethys_demux.v \
		--edits $@ --report $(ECO)/cones.rpt
	@head -3 $(ECO)/cones.rpt

# Layout stages on release 1.1's database: edits, routes, repair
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

# Final database, netlist, parasitics and timing, with release 1.1's scripts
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

# Hand-off views of release 1.2, built as release 1.1's are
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

# Equivalence of the patched RTL with its synthesis, and of that netlist with
# the routed ECO netlist, which holds the clock plan's copies of clock gates
eco-equivalence: $(ECO)/final/tethys_demux.v $(ECO)/synth/tethys_demux.v
	$(call prove,eco_synth,$(ECO)/synth/tethys_demux.v,,$(ECO_RTL),$(ECO)/synth)
	$(call prove_copies,eco_layout,$(ECO)/synth/tethys_demux.v,$(ECO)/final/tethys_demux.v,$(FUNCTIONAL_MODE))

# Sign-off of the ECO and the project's own checks on its layout
ECO_CHECKS = CHECK_DIR=$(ECO)/checks CHECK_NETLIST=$(ECO)/final/tethys_demux.v CHECK_LAYOUT=$(ECO)/final/tethys_demux.odb \
	CHECK_CHAINS=$(ECO)/scan_chains.txt CHECK_SPEF=$(ECO)/final/tethys_demux_nominal.spef \
	CHECK_SPEF_SLOW=$(ECO)/final/tethys_demux_slow.spef CHECK_SPEF_FAST=$(ECO)/final/tethys_demux_fast.spef \
	CHECK_BENCH_DIR=$(ECO_SOURCE)/tests CHECK_CASE_DIR=$(ECO_SOURCE)/tests/cases/ \
	READBACK_DIR=$(ECO)/checks/readback READBACK_VIEWS=$(ECO_VIEW_DIR) READBACK_LAYOUT=$(ECO)/final/tethys_demux.odb \
	READBACK_SIGNOFF=$(BUILD)/signoff/eco BREAKDOWN_SIGNOFF=$(BUILD)/signoff/eco

eco-check-floorplan: $(ECO)/final/tethys_demux.def
	CHECK_DEF=$(ECO)/final/tethys_demux.def CHECK_CHAINS=$(ECO)/scan_chains.txt \
		$(ROUTER) scripts/check_floorplan.tcl > $(ECO)/final/check_floorplan.log 2>&1 \
		|| { grep FAIL $(ECO)/final/check_floorplan.log; tail -1 $(ECO)/final/check_floorplan.log; exit 1; }
	@tail -1 $(ECO)/final/check_floorplan.log

eco-final-checks: eco-final
	$(MAKE) scan-shift reset-xcheck clock-report power-ratio $(ECO_CHECKS)

eco-checks: eco-final eco-views
	$(MAKE) -k scan-shift reset-xcheck clock-report power-ratio power-breakdown views-readback $(ECO_CHECKS)

eco-signoff: eco-final eco-gds eco-views eco-equivalence
	@status=0; \
	$(ECO_SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) -k eco-checks eco-check-floorplan || status=1; \
	exit $$status

# Function checks of the ECO for every landing
eco-signoff-function: $(ECO)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco_function

# The idle run must fail on a copy of the patched RTL whose saturation flags
# are set one cycle late, and on the flag read that is timed to the write
ECO_LATE := $(ECO)/late_flags
ECO_LATE_RTL := $(patsubst $(ECO_SOURCE)/%,$(ECO_LATE)/%,$(ECO_RTL))

eco-visibility-fails: $(ECO)/design.json
	@test -n "$(PDK_ROOT)" || { echo "eco-visibility-fails: PDK_ROOT is not set"; exit 1; }
	rm -rf $(ECO_LATE)
	mkdir -p $(ECO_LATE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_LATE)/
	sed -i -e 's/| saturation_event;/| saturation_late;/' \
		-e 's/^    reg \[15:0\] saturation;/&\n    reg [15:0] saturation_late;\n\n    always @(posedge clk or negedge reset_n)\n        if (!reset_n)\n            saturation_late <= 0;\n        else\n            saturation_late <= saturation_event;/' \
		$(ECO_LATE)/rtl/tethys_regs.v
	@grep -q "| saturation_late;" $(ECO_LATE)/rtl/tethys_regs.v \
		|| { echo "eco-visibility-fails: the delay did not apply to tethys_regs.v"; exit 1; }
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module tethys_demux_tb --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-I$(ECO_SOURCE)/tests +define+FUNCTIONAL '+define+CASE_DIR="$(ECO_SOURCE)/tests/cases/"' \
		--Mdir $(ECO_LATE)/obj -o Vtethys_demux_tb $(BENCH_SRAM) $(ECO_LATE_RTL) tests/models/sg13g2_slgcp_1.v \
		$(ECO_SOURCE)/tests/tethys_demux_tb.sv > $(ECO_LATE)/build.log 2>&1 || { tail -20 $(ECO_LATE)/build.log; exit 1; }
	@if $(ECO_LATE)/obj/Vtethys_demux_tb +verilator+rand+reset+2 +test=idle +period_ns=8.333 > $(ECO_LATE)/idle.log 2>&1; then \
		tail -5 $(ECO_LATE)/idle.log; echo "eco-visibility-fails: flags one cycle late passed"; exit 1; fi
	@grep "saturation flag later than the write" $(ECO_LATE)/idle.log || { grep "BENCH FAIL" $(ECO_LATE)/idle.log; \
		echo "eco-visibility-fails: the idle run failed, but not on the flag read"; exit 1; }
