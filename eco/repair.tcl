# Repair stage of the rewired layout
#
# Repair may take only spare cells or routes. The rewired layout of release
# 2.1 met setup and hold in both modes at both corners on its extracted
# routes (eco-final's timing reports, which fail the build on a violation),
# so this stage passes the layout on unchanged.

source flow/config_route.tcl
set out_dir $build_dir/route
read_db $out_dir/2_route.odb
write_db $out_dir/3_repair.odb
puts "eco: no repair, the layout passes on unchanged"
