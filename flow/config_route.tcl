# Layout settings behind placement, by stage

source flow/config.tcl

# Kit
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/${macro_master}_fast_1p32V_m55C.lib]

# Ports
set port_buffer sg13g2_buf_4

# Clock plan
# Root and trunk buffers stand 30 um outside the strips' ends, and trunk
# buffers at most 400 um apart.
set clock_gate_cell sg13g2_slgcp_1
set clock_root_buffer sg13g2_buf_16
set clock_root_inset 30.0
set clock_trunk_step 400.0

# Clock trees
# Liberty's fanout limit of 8 holds on clock nets too.
set clock_fanout 8
# Leaf clusters keep one sink free for a spare flop
set clock_leaf_sinks 7
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.20
set clock_leaf_buffer sg13g2_buf_4
# SRAM clock leaves, 20 um into the band from the macro's clock pin
set clock_macro_buffer sg13g2_buf_8
set clock_macro_offset 20.0
# A leaf cluster may not span a macro strip, which with its keep-outs is
# 221 um high. One that did left a clock edge of 228 ps at the far flop.
set clock_cluster_diameter 100

# Hold repair
# Hold is padded with delay cells alone. Before, 835 of 1,021 hold cells were
# buffers of size 4 and up, which give far less delay for their area.
set hold_dont_use {sg13g2_buf_*}

# Routing
set route_setup_margin 0.25
# Sign-off reads the slow corner with 12% more capacitance than the repairs
# on the nominal extraction, so loads and edges keep that much in hand.
set route_cap_margin 20
set route_slew_margin 20
set layer_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Plain fill only, because decap cells break rule M1.b next to routed Metal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on extracted routes
# The repair extracts at the kit's nominal corner, and sign-off times the slow
# corner with 12% more capacitance and the fast one with 12% less. On the
# canceller's nets across the profile strip that took 0.24 ns of setup, so
# the repair keeps 0.45 ns in hand. Hold keeps 0.12 ns, so that the fast
# corner ends no worse than the layouts before.
set routed_setup_margin 0.45
set routed_hold_margin 0.12
