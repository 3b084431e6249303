# tethys_demux synthesis, run as gatesyn tools/synth.tcl OUT_DIR [TAPS]

lassign $argv out_dir taps
file mkdir $out_dir
set_thread_count 8

# Libraries, as the layout and sign-off read them
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/lef/sg13g2_tech.lef

# Cells left to the layout
# Scan flops are swapped in after the floorplan and clock gates come only from
# the RTL. Latches, three-state drivers and delay cells have no place in the
# logic, and sg13g2_dfrbp_2 is barred by the kit's flow set-up.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Sign-off follows registers by name, so none is merged, inverted or dropped
# for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources, with each unit kept as a module for counting and for the layout.
# TAPS overrides the RTL's default only for trial runs.
if {$taps ne ""} {
    read_rtl -parameter TAPS=$taps
}
read_rtl -top tethys_demux [lsort [glob rtl/*.v]]
set_keep_hierarchy {tethys_input tethys_chirp_ctrl tethys_history tethys_polyphase tethys_fft tethys_canceller tethys_rotator tethys_coupling tethys_record_writer tethys_streamer tethys_regs tethys_ring tethys_sram}
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates of the RTL stay even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/tethys_demux.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
