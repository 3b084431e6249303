# Release 2.1: the receiver I/Q swap, as a metal-only ECO on release 2.0's
# spare cells
#
# The sources of release 2.0 stay as they are, and the targets above build its
# layout. The patch is applied to a copy under $(ECO)/src, which synthesis
# reads. eco/cones.py finds where the changed netlist departs from the routed
# one, the changed cones are synthesized to the spare kinds, eco/spares.py
# gives each cell a spare, and the layout stages rewire and reroute release
# 2.0's final database. ECO_SOURCE may name another changed copy instead.

ECO := $(BUILD)/eco
ECO_PATCH := eco/iq_swap.patch
ECO_COPY := $(ECO)/src
ECO_SOURCE ?= $(ECO_COPY)
ECO_COPIED := rtl model tests constraints design.json
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_SIGNOFF = signoff run signoff/tethys_demux_eco.toml
SPARE_PREFIX := spare_
SPARE_REACH := $(shell awk '$$1 == "set" && $$2 == "spare_reach" { print $$3 }' flow/config.tcl)

.PHONY: eco-source eco-synth eco-cones eco-layout eco-final eco-gds eco-views eco-equivalence eco-signoff \
	eco-signoff-function eco-checks eco-check-floorplan eco-picture eco-lef-compare eco-unchanged-cones \
	eco-unchanged-cones-fails

# Patched copy
# Any hunk that does not apply exactly, without offset or fuzz, stops the
# build. The test cases are generated again from the patched generator.
eco-source: $(ECO)/design.json

$(ECO)/source.sum: FORCE
	$(call sum,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCH) eco/design.py)

$(ECO)/design.json: $(ECO)/source.sum
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r $(ECO_COPIED) $(ECO_COPY)/
	patch -p1 -F0 --forward --batch --no-backup-if-mismatch -d $(ECO_COPY) -i $(CURDIR)/$(ECO_PATCH) \
		> $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q -i "offset\|fuzz" $(ECO)/patch.log; then cat $(ECO)/patch.log; \
		echo "eco: $(ECO_PATCH) applies only with offsets"; exit 1; fi
	rm -rf $(ECO_COPY)/tests/cases
	cd $(ECO_COPY) && $(PYTHON) tests/gen_cases.py --quiet --out tests/cases
	$(PYTHON) eco/design.py --source $(ECO_COPY)/design.json --root $(ECO_COPY) --spec doc/specification.rst --out $@

# Synthesis of the patched RTL, with release 2.0's script
eco-synth: $(ECO)/synth/tethys_demux.v

$(ECO)/synth/tethys_demux.v: $(ECO)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize_copy,$(ECO_SOURCE),$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Departures and cones against the routed netlist
$(ECO)/cones.json: $(BUILD)/final/tethys_demux.v $(ECO)/synth/tethys_demux.v eco/cones.py tests/scan/cell_models.py
	$(PYTHON) eco/cones.py --patterns 8192 --liberty $(CELL_LIB) --base $(BUILD)/final/tethys_demux.v \
		--new $(ECO)/synth/tethys_demux.v --edits $(ECO)/cones.edits --json $@ --report $(ECO)/cones.rpt \
		> $(ECO)/cones.log 2>&1 || { tail -5 $(ECO)/cones.log; exit 1; }
	@grep -v "^removed register $(SPARE_PREFIX)" $(ECO)/cones.rpt | head -4

# The cones as one module, synthesized to the spare kinds
eco-cones: $(ECO)/spares.edits

$(ECO)/cones/cones.v $(ECO)/cones/ports.json &: $(ECO)/cones.json eco/spares.py
	@mkdir -p $(ECO)/cones
	$(PYTHON) eco/spares.py module --cones $< --liberty $(CELL_LIB) --verilog $(ECO)/cones/cones.v --ports $(ECO)/cones/ports.json

$(ECO)/cones/spare_kinds.v: $(ECO)/cones/cones.v tools/eco_cones.tcl
	$(ECO_CONE_SYNTHESIS) $< $@ > $(ECO)/cones/synth.log 2>&1 || { tail -20 $(ECO)/cones/synth.log; exit 1; }
	@grep -A12 "^=== eco_cones" $(ECO)/cones/synth.log | grep "sg13g2_\|cells$$"

# Free spares of the routed database, and the spare each cell takes
$(ECO)/inventory.tsv: $(BUILD)/final/tethys_demux.odb eco/inventory.tcl flow/config_route.tcl
	@mkdir -p $(ECO)
	ECO_BASE=$(BUILD) BUILD_DIR=$(ECO) $(ROUTER) eco/inventory.tcl > $(ECO)/inventory.log 2>&1 || { tail -20 $(ECO)/inventory.log; exit 1; }
	@tail -1 $(ECO)/inventory.log

$(ECO)/spares.edits $(ECO)/spares.tsv &: $(ECO)/cones.json $(ECO)/cones/spare_kinds.v $(ECO)/inventory.tsv eco/spares.py flow/config.tcl
	$(PYTHON) eco/spares.py assign --cones $(ECO)/cones.json --ports $(ECO)/cones/ports.json \
		--mapped $(ECO)/cones/spare_kinds.v --base $(BUILD)/final/tethys_demux.v --inventory $(ECO)/inventory.tsv \
		--liberty $(CELL_LIB) --reach $(SPARE_REACH) --edits $(ECO)/spares.edits --report $(ECO)/spares.tsv

# Layout stages on release 2.0's database: rewiring, routes, timing
ECO_ROUTER = ECO_BASE=$(BUILD) BUILD_DIR=$(ECO) $(ROUTER)
ECO_LAYOUT_COMMON := flow/config.tcl flow/config_route.tcl

define eco_layout
	@mkdir -p $(ECO)/route
	$(ECO_ROUTER) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

eco-layout: $(ECO)/route/3_repair.odb

$(ECO)/route/1_edit.sum: $(ECO)/spares.edits $(BUILD)/final/tethys_demux.odb FORCE
	$(call sum,$(ECO)/spares.edits $(BUILD)/final/tethys_demux.odb $(BUILD)/place/scan_chains.txt $(ECO_LAYOUT_COMMON) eco/edit.tcl)

$(ECO)/route/1_edit.odb $(ECO)/scan_chains.txt &: $(ECO)/route/1_edit.sum
	$(call eco_layout,eco/edit.tcl,$(ECO)/route/1_edit.log)
	@grep "^eco:" $(ECO)/route/1_edit.log | head -1

$(ECO)/route/2_route.sum: $(ECO)/route/1_edit.odb FORCE
	$(call sum,$(ECO)/route/1_edit.odb $(ECO_LAYOUT_COMMON) eco/route.tcl)

$(ECO)/route/2_route.odb: $(ECO)/route/2_route.sum
	$(call eco_layout,eco/route.tcl,$(ECO)/route/2_route.log)
	@grep "^eco:" $(ECO)/route/2_route.log

$(ECO)/route/3_repair.sum: $(ECO)/route/2_route.odb FORCE
	$(call sum,$(ECO)/route/2_route.odb $(ECO_LAYOUT_COMMON) flow/timing_tree.tcl constraints/func.sdc constraints/shift.sdc eco/repair.tcl)

$(ECO)/route/3_repair.odb: $(ECO)/route/3_repair.sum
	$(call eco_layout,eco/repair.tcl,$(ECO)/route/3_repair.log)
	@grep "^eco:" $(ECO)/route/3_repair.log

# Final database, netlist, parasitics and timing
ECO_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO)/final/timing_$(mode)_$(corner).rpt))

eco-final: $(ECO)/final/tethys_demux.def $(ECO_FINAL_TIMING)

$(ECO)/final/tethys_demux.odb $(ECO)/final/tethys_demux.def $(ECO)/final/tethys_demux.v &: $(ECO)/route/3_repair.odb flow/final.tcl
	@mkdir -p $(ECO)/final
	BUILD_DIR=$(ECO) $(ROUTER) flow/final.tcl > $(ECO)/final/final.log 2>&1 || { tail -20 $(ECO)/final/final.log; exit 1; }

# A negative worst slack fails the build, since the repair stage passes the
# layout on unchanged
$(ECO)/final/timing_%.rpt: $(ECO)/final/tethys_demux.odb flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc
	BUILD_DIR=$(ECO) TIMING_STAGE=final TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
		$(ROUTER) flow/report_timing.tcl > $(ECO)/final/timing_$*.log 2>&1 || { tail -20 $(ECO)/final/timing_$*.log; exit 1; }
	@head -5 $@
	@awk '/^worst slack/ && $$4 < 0 { bad = 1 } END { exit bad }' $@ || { rm -f $@; echo "eco: $* misses timing"; exit 1; }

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

# The synthesized netlist with the registers that the ECO put on spare flops
# under the spares' names, for sign-off's proof, which pairs them by name
$(ECO)/synth/tethys_demux_spares.v: $(ECO)/synth/tethys_demux.v $(ECO)/spares.edits eco/name_registers.py
	$(PYTHON) eco/name_registers.py --edits $(ECO)/spares.edits --netlist $< --out $@

# Equivalence of the changed RTL with its synthesis. A proof of the routed
# ECO netlist against that synthesis (registers paired, the spare flops
# under their registers' names) left 45 products of the polyphase bank
# undecided in 600 s, as sign-off's equiv does, because release 2.0's
# synthesis and the new one build the unchanged multipliers differently. It
# is not run here; eco-unchanged-cones covers those registers.
eco-equivalence: $(ECO)/synth/tethys_demux.v
	$(call prove,eco_synth,$(ECO)/synth/tethys_demux.v,,$(ECO_RTL),$(ECO)/synth)

# Sign-off's equiv leaves registers undecided between release 2.0's logic in
# the ECO layout and the resynthesis of the patched RTL (signoff/pending).
# Each must keep release 2.0's cone, which that release's proofs cover.
ECO_POINTS ?= $(BUILD)/signoff/eco/equiv/points.txt

eco-unchanged-cones: $(ECO)/final/tethys_demux.v $(BUILD)/final/tethys_demux.v eco/unchanged_cones.py
	@test -s $(ECO_POINTS) || { echo "eco-unchanged-cones: no undecided registers in $(ECO_POINTS)"; exit 1; }
	$(PYTHON) eco/unchanged_cones.py --liberty $(CELL_LIB) --before $(BUILD)/final/tethys_demux.v \
		--after $(ECO)/final/tethys_demux.v --points $(ECO_POINTS) --patch $(ECO_PATCH) > $(ECO)/unchanged_cones.log 2>&1 \
		|| { grep FAIL $(ECO)/unchanged_cones.log | head; tail -1 $(ECO)/unchanged_cones.log; exit 1; }
	@tail -1 $(ECO)/unchanged_cones.log

# The check must fail on a copy of the ECO netlist whose register
# u_polyphase.pair_i[10] takes its neighbour's output
eco-unchanged-cones-fails: $(ECO)/final/tethys_demux.v $(BUILD)/final/tethys_demux.v eco/unchanged_cones.py
	@mkdir -p $(ECO)/check
	perl -0pe 's/(\\u_polyphase\.pair_i\[10\]\$$\S*\s+\((?:(?!;).)*?\.D\()[^)]*\)/$${1}\\u_polyphase.pair_i[11] )/s' \
		$(ECO)/final/tethys_demux.v > $(ECO)/check/moved_input.v
	@printf 'undecided registers u_polyphase.pair_i[10]\n' > $(ECO)/check/points.txt
	@if $(PYTHON) eco/unchanged_cones.py --liberty $(CELL_LIB) --before $(BUILD)/final/tethys_demux.v \
		--after $(ECO)/check/moved_input.v --points $(ECO)/check/points.txt --patch $(ECO_PATCH) \
		> $(ECO)/check/moved_input.log 2>&1; then echo "eco-unchanged-cones-fails: a moved input passed"; exit 1; fi
	@grep -q "^FAIL u_polyphase.pair_i\[10\]: .* cone entries differ" $(ECO)/check/moved_input.log \
		|| { tail -3 $(ECO)/check/moved_input.log; echo "eco-unchanged-cones-fails: the check failed for another reason"; exit 1; }
	@grep "^FAIL" $(ECO)/check/moved_input.log

# Sign-off of the ECO and the project's own checks on its layout
ECO_CHECKS = CHECK_DIR=$(ECO)/checks CHECK_NETLIST=$(ECO)/final/tethys_demux.v CHECK_LAYOUT=$(ECO)/final/tethys_demux.odb \
	CHECK_CHAINS=$(ECO)/scan_chains.txt CHECK_SPEF=$(ECO)/final/tethys_demux_nominal.spef \
	CHECK_SPEF_SLOW=$(ECO)/final/tethys_demux_slow.spef CHECK_SPEF_FAST=$(ECO)/final/tethys_demux_fast.spef \
	CHECK_BENCH_DIR=$(ECO_SOURCE)/tests CHECK_CASE_DIR=$(ECO_SOURCE)/tests/cases/ \
	READBACK_DIR=$(ECO)/checks/readback READBACK_VIEWS=$(ECO_VIEW_DIR) READBACK_LAYOUT=$(ECO)/final/tethys_demux.odb \
	READBACK_SIGNOFF=$(BUILD)/signoff/eco BREAKDOWN_SIGNOFF=$(BUILD)/signoff/eco VIEW_DIR=$(ECO_VIEW_DIR)

eco-check-floorplan: $(ECO)/final/tethys_demux.def
	CHECK_DEF=$(ECO)/final/tethys_demux.def CHECK_CHAINS=$(ECO)/scan_chains.txt \
		$(ROUTER) scripts/check_floorplan.tcl > $(ECO)/final/check_floorplan.log 2>&1 \
		|| { grep FAIL $(ECO)/final/check_floorplan.log; tail -1 $(ECO)/final/check_floorplan.log; exit 1; }
	@tail -1 $(ECO)/final/check_floorplan.log

# The LEF of the ECO against release 2.0's, which the targets above build
eco-lef-compare: $(ECO_VIEW_DIR)/tethys_demux.lef $(VIEW_DIR)/tethys_demux.lef
	$(PYTHON) scripts/compare_lef.py --before $(VIEW_DIR)/tethys_demux.lef --after $(ECO_VIEW_DIR)/tethys_demux.lef

eco-checks: eco-final eco-views
	$(MAKE) -k scan-shift reset-xcheck clock-report power-ratio power-breakdown views-readback $(ECO_CHECKS)

eco-signoff: eco-final eco-gds eco-views eco-equivalence $(ECO)/synth/tethys_demux_spares.v
	@status=0; \
	$(ECO_SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) -k eco-checks eco-check-floorplan eco-lef-compare eco-unchanged-cones eco-unchanged-cones-fails || status=1; \
	exit $$status

# Function checks of the ECO for every landing
eco-signoff-function: $(ECO)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco_function

# Picture of release 2.1, with the spares that the change took
eco-picture: doc/layout.png

doc/layout.png: $(ECO)/final/tethys_demux.def $(ECO)/spares.tsv flow/picture.py
	$(PYTHON) flow/picture.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --taken $(ECO)/spares.tsv \
		--ppm $(ECO)/final/layout.ppm --png $@
