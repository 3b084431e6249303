# Timing set-up of the stages behind the clock tree

# Port delays count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# In test mode the reset pins reach every register's clear through the
# synchronizers' bypass, bounded by one core period. test_mode is left free
# here so that repair sees that way too. Like scan_en it is static in both
# modes, so its own paths need no timing.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
