# Sign-off of release 2.1: the receiver I/Q swap as a metal-only ECO on
# release 2.0's spare cells, with the same limits
include = "signoff/tethys_demux.limits.toml"
name = "tethys_demux-eco"
design = "build/eco/design.json"
patience = 3

# The patched RTL synthesized as an ECO's revised netlist: the units that the
# patch leaves alone keep release 2.0's synthesized modules, the top and the
# changed units come from the patched copy (eco/reference.py); the registers
# that the ECO put on spare flops carry the spares' names
# (eco/name_registers.py)
[files]
synth = "build/eco/reference/tethys_demux_spares.v"
def = "build/eco/final/tethys_demux.def"
gds = "build/eco/final/tethys_demux.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_regs.ring_ack", "u_regs.core_ready"]
reason = "request, acknowledge and core-ready levels of the ring handshake, each through two flops of tethys_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_address", "u_ring.ring_wdata", "u_ring.ring_write"]
reason = "ring registers held while the request is high; the core uses them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rdata", "u_regs.read_change"]
to = ["u_ring.read_buffer"]
reason = "read result and its identifier and saturation part held while the acknowledge is high; the ring loads them only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are synchronized on both edges in their own domain, and rst_n also clears the ring's core-ready copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers, and the tester holds them high while it shifts"

# Release 2.0's routed database is the start. Only metal and vias may
# change, so every cell, fill included, keeps its master and place.
[frozen]
start = "build/final/tethys_demux.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Targets of release 2.1
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Recorded beside them
[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
