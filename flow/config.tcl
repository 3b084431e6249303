# Layout settings for tethys_demux, by stage

# Kit
# The views are the kit's as OpenROAD's platform holds them, because sign-off
# reads those. The kit's own technology LEF names the TopMetal via rules
# differently.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_master.lef
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/${macro_master}_slow_1p08V_125C.lib]
set site CoreSite
set rules_file $platform_dir/rcx_patterns.rules
set func_sdc constraints/func.sdc

# Cells the layout must not add
# Clock gates come only from the RTL, and sg13g2_dfrbp_2 is barred by the
# kit's flow set-up.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Floorplan
# The outline was frozen at RTL freeze (commit e0d5952), where it held the
# cells at 54% starting utilization, 1.6 times as wide as high. It no longer
# follows the netlist.
set die_width 2400.96
set die_height 1500.66
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42
set core_margin_x [expr {21 * $track_x}]
set core_margin_y [expr {3 * $row_height}]

# Macros
set macro_east_gap 120.0
set macro_gap 10.08
set macro_halo_x 10.08
set macro_halo_y 15.12

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch_x 4.80
set pin_pitch_y 5.04
set pin_size {0.20 1.00}

# Stream pins on the east edge, from south to north. Ready sits in the middle
# of the word because it selects every bit of the output and skid registers.
set stream_pins {}
for {set bit 0} {$bit < 32} {incr bit} { lappend stream_pins "m_axis_tdata\[$bit\]" }
lappend stream_pins m_axis_tvalid m_axis_tready m_axis_tlast
for {set bit 32} {$bit < 64} {incr bit} { lappend stream_pins "m_axis_tdata\[$bit\]" }

# Sample pins on the west edge, from south to north
set sample_pins {smp_valid smp_rx[0] smp_rx[1]}
for {set bit 0} {$bit < 12} {incr bit} { lappend sample_pins "smp_i\[$bit\]" "smp_q\[$bit\]" }

# North pins west of the north strip, from west to east
set north_pins {rst_n clk chirp_start ring_rst_n ring_clk ring_in_frame}
for {set bit 0} {$bit < 8} {incr bit} { lappend north_pins "ring_in_data\[$bit\]" }
lappend north_pins ring_out_frame
for {set bit 0} {$bit < 8} {incr bit} { lappend north_pins "ring_out_data\[$bit\]" }

# South pins west of the south strip, from west to east
set south_pins {test_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} { lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }

# Power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 30.24
set strap_top_width 2.2
set strap_top_pitch 75.6

# Scan
set scan_chains 8
set ring_chain 7
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_out_gate sg13g2_and2_1
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
# Reset nets that reach this many reset pins get a balanced tree, whose
# leaves keep one sink free for a spare flop
set reset_tree_sinks 64
set reset_tree_fanout 7
set scan_stripe 33.0
set scan_tile 300.0

# Spare cells
# A metal-only change reaches a group within spare_reach um, Manhattan, of any
# row, which costs a path at most 0.5 ns at the slow corner. Every output
# drives like a size-1 inverter or better. scripts/spare_reach.py derives the
# reach from these cells (doc/floorplan.rst, Spare cells).
set spare_prefix spare_
set spare_reach 212.0
set spare_masters {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_2 2
    sg13g2_nor2_2 2
    sg13g2_inv_1 2
    sg13g2_a21oi_2 1
    sg13g2_a21o_1 1
    sg13g2_and4_1 1
    sg13g2_or4_1 1
    sg13g2_mux2_1 4
    sg13g2_buf_4 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_clock_gate sg13g2_slgcp_1
# Clear of the macros by 30 um, beyond the rows where the capture flops go
set spare_macro_clearance 30.0
set spare_sample 20.0
# The west strip's lattice is full within this distance of the west edge,
# where the sample pins and the input stage are
set spare_west_full 400.0

# The layout's bound on the ring crossings lies this far below the core period
set crossing_margin 0.5

# Placement
set place_density 0.60

# Results
set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# Tool hooks
# A stage may hand a step to a script of the layout tool's own, from the
# folder LAYOUT_HOOKS. Without one, the stage runs its plain command where it
# has one.
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} { return 0 }
    set script [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {![file exists $script]} { return 0 }
    uplevel #0 [list source $script]
    return 1
}
