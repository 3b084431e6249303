# Changed cones of a metal-only ECO, mapped to the kinds of the spare cells,
# run as gatesyn tools/eco_cones.tcl CONES.v OUT.v

lassign $argv cones out
set_thread_count 4

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/lef/sg13g2_tech.lef

# Only what the spare groups hold. Ties become the layout's tie nets.
set_dont_use sg13g2_*
unset_dont_use {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_1 sg13g2_a21oi_2 sg13g2_a21o_1 sg13g2_and4_1 sg13g2_or4_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_tielo sg13g2_tiehi}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top eco_cones $cones
synthesize

write_netlist -flat $out
report_cell_usage
