# Power grid

# Supplies of the cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps north-south, with the block's supply pins on
# TopMetal1. Metal5 straps run only over the macro strips, because over the
# rows they would run parallel to the rails and cut the rails' via stacks to
# TopMetal1 beside them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macros
# Their supply pins run north-south on Metal4, so closer Metal5 straps cross
# each macro and are joined to the TopMetal1 straps above.
define_pdn_grid -macro -name macros -cells $macro_master -halo [list $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
