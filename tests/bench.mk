# Top-level testbench and its generated cases, run from the project root

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 2
BENCH_SEED ?= 1
VERILATOR ?= verilator
PYTHON ?= python3

BENCH_RUNS := workload idle two_rx back_to_back chirp_errors enables backpressure ring core_reset ring_reset \
              test_mode saturation

BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM := $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_SOURCES := $(sort $(wildcard rtl/*.v)) tests/models/sg13g2_slgcp_1.v \
                 tests/tethys_demux_tb.sv
BENCH_INCLUDES := $(wildcard tests/*.svh)
BENCH_BINARY := $(BENCH_DIR)/obj/Vtethys_demux_tb

.PHONY: bench bench-build cases

bench-build: $(BENCH_BINARY)

# The macro model is read in place, and FUNCTIONAL selects its plain
# behaviour without the timing-check wrapper. Registers start from random
# values, as in the gate-level runs.
$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@test -n "$(PDK_ROOT)" || { echo "bench: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module tethys_demux_tb --timescale 1ns/1ps \
		--x-initial unique --x-assign unique -Itests +define+FUNCTIONAL +define+BENCH_RTL_PROBES \
		--Mdir $(BENCH_DIR)/obj -o Vtethys_demux_tb \
		$(BENCH_SRAM) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		begin=$$(date +%s.%N); \
		$(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
			+test=$$run +period_ns=8.333 > $$log 2>&1; \
		end=$$(date +%s.%N); \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
		printf "%-14s %-4s %6.1f s  %s\n" $$run $$verdict $$(awk "BEGIN {print $$end - $$begin}") \
			"$$(grep -h '^FIGURE cycles_per_word' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed (logs in $(BENCH_DIR))"; exit 1; fi

cases:
	@rm -rf $(BENCH_DIR)/cases
	$(PYTHON) tests/gen_cases.py --quiet --out $(BENCH_DIR)/cases
	@diff -r -q tests/cases $(BENCH_DIR)/cases \
		|| { echo "cases: tests/cases differs from the generator; run $(PYTHON) tests/gen_cases.py"; exit 1; }

# The idle run must fail on a copy of the RTL whose saturation flags are set
# one cycle late, and on the flag read that is timed to the write
LATE_DIR := $(BENCH_DIR)/late_flags
LATE_RTL := $(patsubst rtl/%,$(LATE_DIR)/rtl/%,$(sort $(wildcard rtl/*.v)))

.PHONY: visibility-fails

visibility-fails:
	@test -n "$(PDK_ROOT)" || { echo "visibility-fails: PDK_ROOT is not set"; exit 1; }
	rm -rf $(LATE_DIR)
	mkdir -p $(LATE_DIR)
	cp -r rtl $(LATE_DIR)/
	sed -i -e 's/| saturation_event;/| saturation_late;/' \
		-e 's/^    reg \[15:0\] saturation;/&\n    reg [15:0] saturation_late;\n\n    always @(posedge clk or negedge reset_n)\n        if (!reset_n)\n            saturation_late <= 0;\n        else\n            saturation_late <= saturation_event;/' \
		$(LATE_DIR)/rtl/tethys_regs.v
	@grep -q "| saturation_late;" $(LATE_DIR)/rtl/tethys_regs.v \
		|| { echo "visibility-fails: the delay did not apply to tethys_regs.v"; exit 1; }
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module tethys_demux_tb --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Itests +define+FUNCTIONAL --Mdir $(LATE_DIR)/obj -o Vtethys_demux_tb \
		$(BENCH_SRAM) $(LATE_RTL) tests/models/sg13g2_slgcp_1.v tests/tethys_demux_tb.sv \
		> $(LATE_DIR)/build.log 2>&1 || { tail -20 $(LATE_DIR)/build.log; exit 1; }
	@if $(LATE_DIR)/obj/Vtethys_demux_tb +verilator+rand+reset+2 +test=idle +period_ns=8.333 > $(LATE_DIR)/idle.log 2>&1; then \
		tail -5 $(LATE_DIR)/idle.log; echo "visibility-fails: flags one cycle late passed"; exit 1; fi
	@grep "saturation flag later than the write" $(LATE_DIR)/idle.log || { grep "BENCH FAIL" $(LATE_DIR)/idle.log; \
		echo "visibility-fails: the idle run failed, but not on the flag read"; exit 1; }
