# Detailed placement

source flow/config.tcl
set out_dir $build_dir/place
read_db $out_dir/2_stitch.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/timing.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/3_detail.odb
write_def $out_dir/3_detail.def
