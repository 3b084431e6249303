# Timing repair after placement

source flow/config.tcl
set out_dir $build_dir/place
read_db $out_dir/3_detail.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/timing.tcl
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout
buffer_ports
repair_design

# Setup at the slow corner
# Pin swaps and rebuilt logic cones are left out. With them the placed netlist
# could not be proven equal to the RTL within half an hour.
repair_timing -setup -skip_pin_swap

# Power
# Cells on paths with slack to spare are sized down again.
repair_timing -recover_power 100 -skip_pin_swap

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out_dir/4_repair_paths.rpt

write_db $out_dir/4_repair.odb
write_def $out_dir/4_repair.def
write_verilog $out_dir/4_repair.v
