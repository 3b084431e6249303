# Timing set-up shared by the layout stages

read_sdc $func_sdc

# Crossings in hand
# The ring's address reaches the register file's read multiplexer within one
# core period, and that path lost 0.6 ns from placement to routing at
# 140 MHz, so the layout bounds the crossings tighter than the constraints.
set crossing_bound [expr {$::env(CORE_PERIOD_NS) - $crossing_margin}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# scan_en stays free in the layout so that repair also sees the shift paths
# into the scan inputs. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# scan_en itself is static in both modes, so its own paths to the scan
# enables and clock gates need no timing here, only the buffer tree that
# repair builds for its fanout.
set_false_path -from [get_ports scan_en]

source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
