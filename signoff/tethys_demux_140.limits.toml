# Tethys-DEMUX: the specification's limits for the block tethys_demux at its
# 140 MHz grade (four receivers at 35 Msps complex). The ports keep the
# 120 MHz grade's budgets in nanoseconds, since the paths beyond the edges do
# not get faster with the block. Drivers, loads, the scan tester window and
# the crossing bound are the architecture's interface assumptions.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 cells; the size check holds the synthesized count to 1.5 times this

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

[timing]
max_delay_ns = 7.143               # ring/core crossings and asynchronous resets: one core period

# Clocks: the core clock at 140 MHz in func and 25 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# West edge: samples from the adjacent decimator
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# North edge: chirp strobe from the sequencer
[[timing.port]]
name = ["chirp_start"]
modes = ["func"]
input_ns = [0.0, 4.2]

# East edge: stream to the range-FFT engine beyond the analog region
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]
load_ff = 50.0

# North edge: register ring, on its own clock
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 18.0]

# Scan shift: every other port against the tester window, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional mode: scan outputs and any other port, 40% of the core period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, clocks too: driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Throughput: input sample cycles per streamed word at full load, over whole chirps
[[goal]]
figure = "bench_cycles_per_word"
max = 4.0

# Power at the workload: the 120 MHz grade's 25.0 mW in energy per cycle
# (29.17 mW at 140 MHz), rounded down
[[goal]]
figure = "power_mw"
max = 29.1

# Outline: the 120 MHz grade's, frozen at its RTL freeze (2400.96 by 1500.66 um)
[[goal]]
figure = "die_area_um2"
max = 3603025
