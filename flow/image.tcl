# Layout picture of the DEF LAYOUT_DEF, written to LAYOUT_IMAGE

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(LAYOUT_DEF)

# Cells and macros, then the power grid over them
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
save_image -width $width -display_option {Nets/Power true} -display_option {Nets/Ground true} [file rootname $::env(LAYOUT_IMAGE)]_grid.png
