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
COMMA := ,
ECO_PATCH := eco/iq_swap.patch
ECO_COPY := $(ECO)/src
ECO_SOURCE ?= $(ECO_COPY)
ECO_COPIED := rtl model tests constraints design.json
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_SIGNOFF = signoff run signoff/tethys_demux_eco.toml
SPARE_PREFIX := spare_
SPARE_REACH := $(shell awk '$$1 == "set" && $$2 == "spare_reach" { print $$3 }' flow/config.tcl)

.PHONY: eco-source eco-synth eco-cones eco-layout eco-final eco-gds eco-views eco-reference eco-reference-fails \
	eco-equivalence eco-signoff eco-signoff-function eco-checks eco-check-floorplan eco-picture eco-lef-compare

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

# Reference for sign-off's equivalence: the patched RTL synthesized as an
# ECO's revised netlist is. Every unit whose source the patch leaves alone
# keeps release 2.0's synthesized module, the top and the changed units come
# from the synthesis of the patched copy (eco/reference.py, which chooses by
# the sources and stops if a changed unit would be taken from release 2.0,
# or if a cell differs from the flat netlist of the synthesis it came from).
# Both syntheses write each kept unit as a module beside the flat netlist.
ECO_REFERENCE := $(ECO)/reference
ECO_REFERENCE_ARGS = --base $(BUILD)/synth/tethys_demux_units.v --new $(ECO)/synth/tethys_demux_units.v \
	--base-rtl rtl --new-rtl $(ECO_SOURCE)/rtl --liberty $(CELL_LIB) --liberty $(MACRO_LIB)
ECO_REFERENCE_FLATS = --base-flat $(BUILD)/synth/tethys_demux.v --new-flat $(ECO)/synth/tethys_demux.v

$(BUILD)/synth/tethys_demux_units.v: $(BUILD)/synth/tethys_demux.v
	@test -s $@ || { echo "eco: synthesis wrote no netlist of units, $@"; exit 1; }

$(ECO)/synth/tethys_demux_units.v: $(ECO)/synth/tethys_demux.v
	@test -s $@ || { echo "eco: synthesis wrote no netlist of units, $@"; exit 1; }

eco-reference: $(ECO_REFERENCE)/tethys_demux.v

$(ECO_REFERENCE)/tethys_demux.v: $(BUILD)/synth/tethys_demux_units.v $(ECO)/synth/tethys_demux_units.v \
		eco/reference.py tests/scan/cell_models.py $(RTL) $(ECO_RTL)
	@mkdir -p $(@D)
	$(PYTHON) eco/reference.py $(ECO_REFERENCE_ARGS) $(ECO_REFERENCE_FLATS) --out $@ --report $(ECO_REFERENCE)/units.tsv

# The reference must stop when a unit that the patch changes, the input
# stage, is forced to come from release 2.0, and when its cells are held
# against the wrong flat netlist (the patched copy's for release 2.0's)
define eco_reference_fails
	@if $(PYTHON) eco/reference.py $(ECO_REFERENCE_ARGS) $(2) --out $(ECO)/check/reference_$(1).v \
		--report $(ECO)/check/reference_$(1).tsv > $(ECO)/check/reference_$(1).log 2>&1; then \
		echo "eco-reference-fails: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(ECO)/check/reference_$(1).log || { tail -3 $(ECO)/check/reference_$(1).log; \
		echo "eco-reference-fails: $(1) failed for another reason"; exit 1; }
	@tail -1 $(ECO)/check/reference_$(1).log
endef

eco-reference-fails: $(BUILD)/synth/tethys_demux_units.v $(ECO)/synth/tethys_demux_units.v eco/reference.py
	@mkdir -p $(ECO)/check
	$(call eco_reference_fails,changed_unit,$(ECO_REFERENCE_FLATS) --take u_input,^reference: u_input would be taken from release 2.0$(COMMA) but the patch changes tethys_input$$)
	$(call eco_reference_fails,wrong_flat,--base-flat $(ECO)/synth/tethys_demux.v --new-flat $(ECO)/synth/tethys_demux.v,^reference: [0-9]* cells differ from the syntheses they come from$$)

# The reference with the registers that the ECO put on spare flops under the
# spares' names, for sign-off's proof, which pairs them by name
$(ECO_REFERENCE)/tethys_demux_spares.v: $(ECO_REFERENCE)/tethys_demux.v $(ECO)/spares.edits eco/name_registers.py
	$(PYTHON) eco/name_registers.py --edits $(ECO)/spares.edits --netlist $< --out $@

# Equivalence of the reference with the patched RTL, unit by unit over the
# kept hierarchy. The top and the changed units are the patched synthesis's
# modules, proven with that synthesis against the patched RTL; the unchanged
# units are release 2.0's, proven with release 2.0's synthesis against its
# RTL (equivalence), which is theirs byte for byte. A proof of the flat
# reference against the patched RTL ended undecided, since no one set of
# synthesis stages leads to both kinds of units; tools/README.rst says what
# the unit proof rests on.
eco-equivalence: equivalence $(ECO_REFERENCE)/tethys_demux.v
	$(call prove,eco_synth,$(ECO)/synth/tethys_demux.v,,$(ECO_RTL),$(ECO)/synth)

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

eco-signoff: eco-final eco-gds eco-views eco-equivalence $(ECO_REFERENCE)/tethys_demux_spares.v
	@status=0; \
	$(ECO_SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) -k eco-checks eco-check-floorplan eco-lef-compare || status=1; \
	exit $$status

# Function checks of the ECO for every landing
eco-signoff-function: $(ECO)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco_function

# Picture of release 2.1, with the spares that the change took
eco-picture: doc/layout.png

doc/layout.png: $(ECO)/final/tethys_demux.def $(ECO)/spares.tsv flow/picture.py
	$(PYTHON) flow/picture.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --taken $(ECO)/spares.tsv \
		--ppm $(ECO)/final/layout.ppm --png $@
