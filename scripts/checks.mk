# Netlist and layout checks that sign-off does not make

# Design under check: the placed and repaired netlist unless given
CHECK_NETLIST ?= $(BUILD)/place/4_repair.v
CHECK_LAYOUT ?= $(BUILD)/place/4_repair.odb
CHECK_CHAINS ?= $(BUILD)/place/scan_chains.txt
CHECK_SPEF ?=
CHECK_SPEF_SLOW ?= $(CHECK_SPEF)
CHECK_SPEF_FAST ?= $(CHECK_SPEF)
CHECK_SDC ?= constraints/func.sdc
CHECK_DIR ?= $(BUILD)/checks
CHECK_JOBS ?= 2
# Testbench of the power runs, and its case folder if not tests/cases/
CHECK_BENCH_DIR ?= tests
CHECK_CASE_DIR ?=

# Bars
SCAN_CLOCKS = clk clk clk clk clk clk clk ring_clk
CLOCK_LIMIT_PS = 300
POWER_BARS = idle=15 two_rx=60
POWER_GATE_LIMIT_PCT = 1

PYTHON ?= python3
VERILATOR ?= verilator

CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_GATE_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM_MODELS = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CLOCK_GATE_MODEL = tests/models/sg13g2_slgcp_1.v

# The macro model runs its plain behaviour with FUNCTIONAL, and registers
# start from random values as in the gate-level bench runs.
CHECK_VERILATOR = $(VERILATOR) --binary --timing -j $(CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --x-initial unique --x-assign unique +define+FUNCTIONAL

.PHONY: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails power-ratio power-ratio-fails \
	clock-report clock-report-fails check-kit views-readback views-readback-fails views-readback-shift-fails \
	views-readback-signoff-fails views-paths

check-kit:
	@test -n "$(PDK_ROOT)" || { echo "checks: PDK_ROOT is not set"; exit 1; }

# Cell models for the two-state simulator
# They come from the Liberty functions of the cells the netlist uses. The
# clock gate keeps its hand-written latch model.
$(CHECK_DIR)/cells.v: $(CHECK_NETLIST) tests/scan/cell_models.py $(CHECK_CLOCK_GATE_MODEL) | check-kit
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/cell_models.py --liberty $(CHECK_LIBERTY) --netlist $(CHECK_NETLIST) \
		--model $(CHECK_CLOCK_GATE_MODEL) --out $@

# Scan bench: $(call scan_bench,NETLIST,FOLDER)
define scan_bench
	@mkdir -p $(2)
	$(CHECK_VERILATOR) --top-module tethys_demux_scan_tb --Mdir $(2)/obj -o Vtethys_demux_scan_tb \
		$(CHECK_SRAM_MODELS) $(CHECK_DIR)/cells.v $(CHECK_CLOCK_GATE_MODEL) $(1) tests/scan/tethys_demux_scan_tb.sv \
		> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py check --chains $(CHECK_CHAINS) --liberty $(CHECK_LIBERTY) \
	--clocks $(SCAN_CLOCKS)

# Scan shift through every chain
$(CHECK_DIR)/scan/obj/Vtethys_demux_scan_tb: $(CHECK_NETLIST) $(CHECK_DIR)/cells.v tests/scan/tethys_demux_scan_tb.sv
	$(call scan_bench,$(CHECK_NETLIST),$(CHECK_DIR)/scan)

scan-shift: $(CHECK_DIR)/scan/obj/Vtethys_demux_scan_tb $(CHECK_CHAINS)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --simulation $< --out-dir $(CHECK_DIR)/scan/run

# The check must fail on a chain with one scan input tied low
scan-shift-fails: $(CHECK_DIR)/cells.v $(CHECK_CHAINS)
	@mkdir -p $(CHECK_DIR)/scan_broken
	$(PYTHON) scripts/scan_shift.py break --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --chain 3 \
		--out $(CHECK_DIR)/scan_broken/netlist.v
	$(call scan_bench,$(CHECK_DIR)/scan_broken/netlist.v,$(CHECK_DIR)/scan_broken)
	@if $(SCAN_SHIFT) --netlist $(CHECK_DIR)/scan_broken/netlist.v \
		--simulation $(CHECK_DIR)/scan_broken/obj/Vtethys_demux_scan_tb --out-dir $(CHECK_DIR)/scan_broken/run \
		> $(CHECK_DIR)/scan_broken/check.log 2>&1; then \
		cat $(CHECK_DIR)/scan_broken/check.log; echo "scan-shift-fails: a broken chain passed"; exit 1; fi
	@grep "^FAIL chain 3" $(CHECK_DIR)/scan_broken/check.log || { cat $(CHECK_DIR)/scan_broken/check.log; \
		echo "scan-shift-fails: the check failed, but not on chain 3"; exit 1; }

# Control outputs after reset, in four states
RESET_XCHECK = $(PYTHON) scripts/reset_xcheck.py check --simulator "$(FOUR_STATE_SIM)" \
	--bench tests/reset/tethys_demux_reset_tb.sv --top tethys_demux_reset_tb \
	--models $(CHECK_GATE_MODELS) $(CHECK_SRAM_MODELS) --define FUNCTIONAL

reset-xcheck: $(CHECK_NETLIST) | check-kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "reset-xcheck: FOUR_STATE_SIM is not set"; exit 1; }
	$(RESET_XCHECK) --netlist $(CHECK_NETLIST) --out-dir $(CHECK_DIR)/reset

# The check must fail when the register behind m_axis_tvalid has no reset
reset-xcheck-fails: $(CHECK_NETLIST) | check-kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "reset-xcheck-fails: FOUR_STATE_SIM is not set"; exit 1; }
	@mkdir -p $(CHECK_DIR)/reset_broken
	$(PYTHON) scripts/reset_xcheck.py break --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) \
		--port m_axis_tvalid --out $(CHECK_DIR)/reset_broken/netlist.v
	@if $(RESET_XCHECK) --netlist $(CHECK_DIR)/reset_broken/netlist.v --out-dir $(CHECK_DIR)/reset_broken \
		> $(CHECK_DIR)/reset_broken/check.log 2>&1; then \
		cat $(CHECK_DIR)/reset_broken/check.log; echo "reset-xcheck-fails: a register without reset passed"; exit 1; fi
	@grep "^RESET X m_axis_tvalid" $(CHECK_DIR)/reset_broken/check.log || { cat $(CHECK_DIR)/reset_broken/check.log; \
		echo "reset-xcheck-fails: the check failed, but not on m_axis_tvalid"; exit 1; }

# Power ratios from the testbench's activity on the netlist
$(CHECK_DIR)/power/obj/Vtethys_demux_power: $(CHECK_NETLIST) $(CHECK_DIR)/cells.v tests/power/tethys_demux_power.sv \
		$(CHECK_BENCH_DIR)/tethys_demux_tb.sv $(wildcard $(CHECK_BENCH_DIR)/*.svh)
	@mkdir -p $(CHECK_DIR)/power
	$(CHECK_VERILATOR) --trace-vcd --trace-underscore -I$(CHECK_BENCH_DIR) --top-module tethys_demux_power \
		$(if $(CHECK_CASE_DIR),'+define+CASE_DIR="$(CHECK_CASE_DIR)"') \
		--Mdir $(CHECK_DIR)/power/obj -o Vtethys_demux_power \
		$(CHECK_SRAM_MODELS) $(CHECK_DIR)/cells.v $(CHECK_CLOCK_GATE_MODEL) $(CHECK_NETLIST) \
		$(CHECK_BENCH_DIR)/tethys_demux_tb.sv tests/power/tethys_demux_power.sv \
		> $(CHECK_DIR)/power/build.log 2>&1 || { tail -20 $(CHECK_DIR)/power/build.log; exit 1; }

$(CHECK_DIR)/power/measured: $(CHECK_DIR)/power/obj/Vtethys_demux_power $(CHECK_LAYOUT) $(CHECK_SDC) \
		scripts/power_ratio.py scripts/power_ratio.tcl $(wildcard $(CHECK_BENCH_DIR)/cases/*/*.hex) $(CHECK_SPEF)
	@rm -f $@
	$(PYTHON) scripts/power_ratio.py measure --simulation $< --router "$(ROUTER)" --script scripts/power_ratio.tcl \
		--layout $(CHECK_LAYOUT) --spef "$(CHECK_SPEF)" --sdc $(CHECK_SDC) --scope tethys_demux_power/bench/dut \
		--period-ns $(CORE_PERIOD_NS) --runs workload idle two_rx --out-dir $(CHECK_DIR)/power/runs
	@touch $@

POWER_JUDGE = $(PYTHON) scripts/power_ratio.py judge --out-dir $(CHECK_DIR)/power/runs --reference workload \
	--gate-run idle --gate-limit $(POWER_GATE_LIMIT_PCT)

power-ratio: $(CHECK_DIR)/power/measured
	$(POWER_JUDGE) $(addprefix --bar ,$(POWER_BARS))

# The judgement must fail with bars of 0%
power-ratio-fails: $(CHECK_DIR)/power/measured
	@if $(POWER_JUDGE) --bar idle=0 --bar two_rx=0 > $(CHECK_DIR)/power/fails.log 2>&1; then \
		cat $(CHECK_DIR)/power/fails.log; echo "power-ratio-fails: bars of 0% passed"; exit 1; fi
	@grep "^FAIL" $(CHECK_DIR)/power/fails.log

# Clock arrival at both corners: $(call clock_report,CORNER,SPEF,LIMIT_PS,REPORT)
define clock_report
	CLOCK_CORNER=$(1) CLOCK_SPEF="$(2)" CLOCK_LIMIT_PS=$(3) CLOCK_REPORT=$(4) CLOCK_LAYOUT=$(CHECK_LAYOUT) \
		CLOCK_SDC=$(CHECK_SDC) $(ROUTER) scripts/clock_report.tcl > $(basename $(4)).log 2>&1
endef

clock-report: $(CHECK_LAYOUT) $(CHECK_SDC) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_FAST)
	@mkdir -p $(CHECK_DIR)/clock
	@status=0; \
	$(call clock_report,slow,$(CHECK_SPEF_SLOW),$(CLOCK_LIMIT_PS),$(CHECK_DIR)/clock/slow.rpt) || status=1; \
	$(call clock_report,fast,$(CHECK_SPEF_FAST),$(CLOCK_LIMIT_PS),$(CHECK_DIR)/clock/fast.rpt) || status=1; \
	cat $(CHECK_DIR)/clock/slow.rpt $(CHECK_DIR)/clock/fast.rpt 2>/dev/null; \
	if [ $$status -ne 0 ]; then tail -q -n 1 $(CHECK_DIR)/clock/slow.log $(CHECK_DIR)/clock/fast.log; \
		echo "clock-report: FAIL"; exit 1; fi; \
	echo "clock-report: PASS"

# The check must fail with a limit of 1 ps
clock-report-fails: $(CHECK_LAYOUT) $(CHECK_SDC) $(CHECK_SPEF_SLOW)
	@mkdir -p $(CHECK_DIR)/clock_fails
	@if $(call clock_report,slow,$(CHECK_SPEF_SLOW),1,$(CHECK_DIR)/clock_fails/slow.rpt); then \
		cat $(CHECK_DIR)/clock_fails/slow.rpt; echo "clock-report-fails: a limit of 1 ps passed"; exit 1; fi
	@grep "^FAIL .* port registers on" $(CHECK_DIR)/clock_fails/slow.rpt || { tail -5 $(CHECK_DIR)/clock_fails/slow.log; \
		echo "clock-report-fails: the report failed, but not on the port registers"; exit 1; }

# Hand-off views read back as the SoC top reads them, against flat timing
READBACK_DIR ?= $(CHECK_DIR)/readback
READBACK_VIEWS ?= $(BUILD)/views
READBACK_LAYOUT ?= $(BUILD)/final/tethys_demux.odb
READBACK_SIGNOFF ?= $(BUILD)/signoff/full
READBACK_TOLERANCE_NS = 0.025
# Flat timing reads the views' extraction and sign-off its own, which put the
# ring inputs up to 45 ps apart.
READBACK_SIGNOFF_TOLERANCE_NS = 0.10
READBACK_SIGNOFF_ARRIVAL_PCT = 3

# One session: $(call readback,STAGE,CORNER,MODEL,FOLDER,SIGN-OFF RUN[,MODE])
# The mode is func unless given, and a shift session's files carry its name.
define readback
	READBACK_STAGE=$(1) READBACK_CORNER=$(2) READBACK_MODEL=$(3) READBACK_DIR=$(4) READBACK_SIGNOFF=$(5) \
		READBACK_MODE=$(or $(6),func) \
		READBACK_VIEWS=$(READBACK_VIEWS) READBACK_LAYOUT=$(READBACK_LAYOUT) READBACK_DEF=$(basename $(READBACK_LAYOUT)).def \
		READBACK_TOLERANCE_NS=$(READBACK_TOLERANCE_NS) READBACK_SIGNOFF_TOLERANCE_NS=$(READBACK_SIGNOFF_TOLERANCE_NS) \
		READBACK_SIGNOFF_ARRIVAL_PCT=$(READBACK_SIGNOFF_ARRIVAL_PCT) \
		$(ROUTER) scripts/view_timing.tcl > $(4)/$(1)_$(if $(6),$(6)_)$(2).log 2>&1
endef

READBACK_VIEW_FILES = $(addprefix $(READBACK_VIEWS)/tethys_demux,.v .lef _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib \
	_slow_budgets.sdc _fast_budgets.sdc _shift_slow_budgets.sdc _shift_fast_budgets.sdc)

# Flat timing of the same ports, and sign-off's figures of the same paths
$(READBACK_DIR)/flat_%.tsv: $(READBACK_LAYOUT) $(READBACK_VIEWS)/tethys_demux_%.spef constraints/func.sdc scripts/view_timing.tcl \
		flow/budgets.tcl \
		$(wildcard $(READBACK_SIGNOFF)/report.json)
	@mkdir -p $(@D)
	$(call readback,flat,$*,,$(@D),$(READBACK_SIGNOFF)) || { tail -20 $(@D)/flat_$*.log; exit 1; }

$(READBACK_DIR)/flat_shift_%.tsv: $(READBACK_LAYOUT) $(READBACK_VIEWS)/tethys_demux_%.spef constraints/shift.sdc scripts/view_timing.tcl \
		flow/budgets.tcl \
		$(wildcard $(READBACK_SIGNOFF)/report.json)
	@mkdir -p $(@D)
	$(call readback,flat,$*,,$(@D),$(READBACK_SIGNOFF),shift) || { tail -20 $(@D)/flat_shift_$*.log; exit 1; }

READBACK_FLAT = $(foreach tag,slow fast shift_slow shift_fast,$(READBACK_DIR)/flat_$(tag).tsv)

views-readback: $(READBACK_FLAT) $(READBACK_VIEW_FILES)
	@status=0; \
	for corner in slow fast; do \
		rm -f $(READBACK_DIR)/readback_$$corner.rpt; \
		$(call readback,top,$$corner,$(READBACK_VIEWS)/tethys_demux_$$corner.lib,$(READBACK_DIR),) || status=1; \
		cat $(READBACK_DIR)/readback_$$corner.rpt 2>/dev/null || tail -5 $(READBACK_DIR)/top_$$corner.log; \
	done; \
	for corner in slow fast; do \
		rm -f $(READBACK_DIR)/readback_shift_$$corner.rpt; \
		$(call readback,top,$$corner,$(READBACK_VIEWS)/tethys_demux_shift_$$corner.lib,$(READBACK_DIR),,shift) || status=1; \
		cat $(READBACK_DIR)/readback_shift_$$corner.rpt 2>/dev/null || tail -5 $(READBACK_DIR)/top_shift_$$corner.log; \
	done; \
	exit $$status

# The check must fail on the fast model read at the slow corner
views-readback-fails: $(READBACK_DIR)/flat_slow.tsv $(READBACK_VIEW_FILES)
	@mkdir -p $(READBACK_DIR)/wrong_corner
	cp $(READBACK_DIR)/flat_slow.tsv $(READBACK_DIR)/wrong_corner/
	@if $(call readback,top,slow,$(READBACK_VIEWS)/tethys_demux_fast.lib,$(READBACK_DIR)/wrong_corner,); then \
		cat $(READBACK_DIR)/wrong_corner/readback_slow.rpt; echo "views-readback-fails: the fast model passed at the slow corner"; exit 1; fi
	@grep -q "^FAIL m_axis_tdata.* views " $(READBACK_DIR)/wrong_corner/readback_slow.rpt || { tail -5 $(READBACK_DIR)/wrong_corner/top_slow.log; \
		echo "views-readback-fails: the check failed, but not on the stream outputs"; exit 1; }
	@grep -v "^FAIL" $(READBACK_DIR)/wrong_corner/readback_slow.rpt

# The shift check must fail on a slow model whose scan_out[3] arcs are 50 ps
# late and whose scan_in[7] has lost its setup arc, on those three figures.
# Sign-off's figures are left out of the flat table, so that only the views
# are judged.
READBACK_BAD_SHIFT = $(READBACK_DIR)/bad_shift

views-readback-shift-fails: $(READBACK_DIR)/flat_shift_slow.tsv $(READBACK_VIEW_FILES)
	@mkdir -p $(READBACK_BAD_SHIFT)
	grep -v "^signoff" $(READBACK_DIR)/flat_shift_slow.tsv > $(READBACK_BAD_SHIFT)/flat_shift_slow.tsv
	awk '/^    pin\(/ { port = $$0 } \
		/cell_(rise|fall)\(/ { table = 1 } \
		table && port ~ /"scan_out\[3\]"/ { \
			line = ""; rest = $$0; \
			while (match(rest, /-?[0-9]+\.[0-9]+/)) { \
				line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.05); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = line rest } \
		/^        }/ { table = 0 } \
		/^      timing\(\) {/ { group = $$0; held = 1; next } \
		held { group = group "\n" $$0; if ($$0 ~ /^      }/) { held = 0; \
			if (!(port ~ /"scan_in\[7\]"/ && group ~ /setup_rising/)) print group }; next } \
		{ print }' $(READBACK_VIEWS)/tethys_demux_shift_slow.lib > $(READBACK_BAD_SHIFT)/tethys_demux_shift_slow.lib
	@if $(call readback,top,slow,$(READBACK_BAD_SHIFT)/tethys_demux_shift_slow.lib,$(READBACK_BAD_SHIFT),,shift); then \
		cat $(READBACK_BAD_SHIFT)/readback_shift_slow.rpt; echo "views-readback-shift-fails: the altered model passed"; exit 1; fi
	@grep -q "FAIL, 3 figures off" $(READBACK_BAD_SHIFT)/readback_shift_slow.rpt \
		&& grep -q "^FAIL scan_out\[3\] max views " $(READBACK_BAD_SHIFT)/readback_shift_slow.rpt \
		&& grep -q "^FAIL scan_out\[3\] min views " $(READBACK_BAD_SHIFT)/readback_shift_slow.rpt \
		&& grep -q "^FAIL scan_in\[7\] max no path" $(READBACK_BAD_SHIFT)/readback_shift_slow.rpt \
		|| { tail -5 $(READBACK_BAD_SHIFT)/top_shift_slow.log; \
		echo "views-readback-shift-fails: the check failed, but not on the altered arcs alone"; exit 1; }
	@cat $(READBACK_BAD_SHIFT)/readback_shift_slow.rpt

# The check must fail where the views read more than 25 ps above sign-off:
# sign-off's figures of the stream outputs lowered by 50 ps, which keeps them
# within 0.10 ns of flat timing, so that only this comparison can fail.
READBACK_LOW_SIGNOFF = $(READBACK_DIR)/low_signoff

views-readback-signoff-fails: $(READBACK_DIR)/flat_slow.tsv $(READBACK_VIEW_FILES)
	@mkdir -p $(READBACK_LOW_SIGNOFF)
	awk -F '\t' -v OFS='\t' '$$1 == "signoff" && $$2 ~ /^m_axis_tdata/ { $$4 = sprintf("%.6f", $$4 - 0.05) } { print }' \
		$(READBACK_DIR)/flat_slow.tsv > $(READBACK_LOW_SIGNOFF)/flat_slow.tsv
	@if $(call readback,top,slow,$(READBACK_VIEWS)/tethys_demux_slow.lib,$(READBACK_LOW_SIGNOFF),); then \
		cat $(READBACK_LOW_SIGNOFF)/readback_slow.rpt; echo "views-readback-signoff-fails: the lowered sign-off figures passed"; exit 1; fi
	@if grep "^FAIL" $(READBACK_LOW_SIGNOFF)/readback_slow.rpt | grep -v -q "^FAIL m_axis_tdata\[[0-9]*\] m[axin]* views .* sign-off "; then \
		grep "^FAIL" $(READBACK_LOW_SIGNOFF)/readback_slow.rpt | head; \
		echo "views-readback-signoff-fails: the check failed, but not on the stream's figures against sign-off alone"; exit 1; fi
	@grep -c "^FAIL" $(READBACK_LOW_SIGNOFF)/readback_slow.rpt | sed 's/^/FAIL lines: /'
	@grep "^FAIL" $(READBACK_LOW_SIGNOFF)/readback_slow.rpt | head -3
	@tail -1 $(READBACK_LOW_SIGNOFF)/readback_slow.rpt

# Paths of the worst stream output and of scan_out[0] at the slow corner,
# through the views, in flat timing and in sign-off's timer on its own
# extraction, for the record
READBACK_PATH_DIR = $(READBACK_DIR)/paths
PATHS_DEF ?= $(basename $(READBACK_LAYOUT)).def

# One mode: $(call port_paths,MODE,MODEL,PORTS)
define port_paths
	READBACK_PATHS='$(3)' $(call readback,flat,slow,,$(READBACK_PATH_DIR),$(READBACK_SIGNOFF),$(1))
	READBACK_PATHS='$(3)' $(call readback,top,slow,$(2),$(READBACK_PATH_DIR),,$(1)) || true
	PATHS_CORNER=slow PATHS_MODE=$(1) PATHS_DEF=$(PATHS_DEF) PATHS_SIGNOFF=$(READBACK_SIGNOFF) PATHS_PORTS='$(3)' \
		PATHS_REPORT=$(READBACK_PATH_DIR)/paths_signoff_$(1)_slow.rpt \
		openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/signoff_paths.tcl > $(READBACK_PATH_DIR)/signoff_$(1).log 2>&1
endef

views-paths: $(READBACK_DIR)/flat_slow.tsv $(READBACK_VIEW_FILES)
	@mkdir -p $(READBACK_PATH_DIR)
	$(eval worst := $(shell awk -F '\t' '$$1 == "port" && $$2 ~ /^m_axis_t(data|valid|last)/ && $$3 == "max" && ($$4 < least || least == "") { least = $$4; name = $$2 } END { print name }' $(READBACK_DIR)/flat_slow.tsv))
	$(call port_paths,func,$(READBACK_VIEWS)/tethys_demux_slow.lib,$(worst))
	$(call port_paths,shift,$(READBACK_VIEWS)/tethys_demux_shift_slow.lib,scan_out[0])
	@grep -h "slack\|^Endpoint" $(READBACK_PATH_DIR)/paths_*.rpt
