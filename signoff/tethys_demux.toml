# Sign-off of the flat tethys_demux macro
include = "signoff/tethys_demux.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tethys_demux.v"
def = "build/final/tethys_demux.def"
gds = "build/final/tethys_demux.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# Scan ports exist in the RTL but the chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"
