# Tool commands: gatesyn, laypnr, eqcheck and poppy

TOOL_THREADS := 8
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LIB = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIB = $(KIT_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis, called as $(SYNTHESIS) OUT_DIR [TAPS]
SYNTHESIS = gatesyn tools/synth.tcl

# Layout stages, called as $(ROUTER) SCRIPT
ROUTER = laypnr -threads $(TOOL_THREADS) -exit -no_splash

# Simulation, for the testbench and netlist runs
SIMULATOR = poppy sim

# Equivalence, called as $(call prove,RUN,NETLIST,CONSTANTS[,RTL,SYNTHESIS_DIR])
# eqcheck refuses a path through a link and inputs in its working folder, so
# each run works in the real build folder with its inputs one folder below.
# The reference and the hints come from the same RTL and TAPS as the netlist.
EQUIVALENCE_DIR = $(realpath $(BUILD))/eqcheck

# With scan in, the proof holds the test pins low, where scan_out reads 0 as
# in the RTL.
FUNCTIONAL_MODE = constants: {scan_en: 0, test_mode: 0}

define prove
	@rm -rf $(EQUIVALENCE_DIR)/$(1)
	@mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	gatesyn ref --top tethys_demux $(if $(TAPS),-G TAPS=$(TAPS)) --threads $(TOOL_THREADS) \
		--lib $(CELL_LIB) --lib $(MACRO_LIB) \
		--findings $(EQUIVALENCE_DIR)/$(1)/in/ref.findings \
		-o $(EQUIVALENCE_DIR)/$(1)/in/ref.v $(or $(4),$(RTL)) > $(EQUIVALENCE_DIR)/$(1)/ref.log 2>&1
	cp $(2) $(EQUIVALENCE_DIR)/$(1)/in/netlist.v
	cp -r $(or $(5),$(BUILD)/synth)/stages $(EQUIVALENCE_DIR)/$(1)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@MACRO_LIB@|$(MACRO_LIB)|' -e 's|@CONSTANTS@|$(3)|' \
		tools/equivalence.yaml > $(EQUIVALENCE_DIR)/$(1)/job.yaml
	cd $(EQUIVALENCE_DIR)/$(1) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -5 eqcheck.out; echo "eqcheck: $(1) netlist not proven equal to the RTL"; exit 1; }
	@grep -h "Verdict" $(EQUIVALENCE_DIR)/$(1)/eqcheck.out
endef

# Steps of the layout that use laypnr's own commands
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(sort $(wildcard tools/hooks/*.tcl))

# Equivalence of two netlists register by register, where the second may
# hold copies of the first one's clock gates: $(call prove_copies,RUN,GOLDEN,NETLIST[,CONSTANTS])
define prove_copies
	@rm -rf $(EQUIVALENCE_DIR)/$(1)
	@mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	cp $(2) $(EQUIVALENCE_DIR)/$(1)/in/golden.v
	cp $(3) $(EQUIVALENCE_DIR)/$(1)/in/netlist.v
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@MACRO_LIB@|$(MACRO_LIB)|' -e 's|@CONSTANTS@|$(4)|' \
		tools/equivalence_netlists.yaml > $(EQUIVALENCE_DIR)/$(1)/job.yaml
	cd $(EQUIVALENCE_DIR)/$(1) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -5 eqcheck.out; echo "eqcheck: $(1) netlist not proven equal to $(2)"; exit 1; }
	@grep -h "Verdict" $(EQUIVALENCE_DIR)/$(1)/eqcheck.out
endef
