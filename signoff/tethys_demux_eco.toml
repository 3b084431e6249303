# Sign-off of release 1.2: the saturation flags as an ECO on release 1.1's
# routed database, with the same limits
include = "signoff/tethys_demux.limits.toml"
name = "tethys_demux-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/tethys_demux.v"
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

# Release 1.1's routed database is the start
[frozen]
start = "build/final/tethys_demux.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "rebuffer13352", "rebuffer4248", "u_ring._302_", "u_ring._303_", "u_ring._320_", "u_ring._321_",
    "u_ring._322_", "u_ring._323_", "u_ring._324_", "u_ring._325_", "u_ring._349_", "u_ring._350_",
    "u_ring._351_", "u_ring._352_", "u_ring._353_", "u_ring._354_", "u_ring._355_", "u_ring._356_",
    "u_ring._357_", "u_ring._358_", "u_ring._359_", "u_ring._360_", "u_ring._361_", "u_ring._362_",
    "u_ring._363_", "u_ring._364_", "u_ring._365_", "u_ring._366_", "u_ring._367_", "u_ring._368_",
    "u_ring._369_", "u_ring._370_", "u_ring._371_", "u_ring._372_",
    "u_regs.saturation*", "u_regs.read_change*", "u_polyphase.sum_clamp*", "u_polyphase.phase_clamp*",
    "u_polyphase.b_clamp*", "u_fft.second_clamp*", "u_fft.v_clamp*", "u_canceller.c_clamp*",
    "u_rotator.r_clamp*", "u_coupling.p_clamp*",
]
reason = "the gates named first are the ring's read-buffer selects of bits 15 to 0 and two repair inverters before them, which the ECO's new cones replace and leave without a load; the registers are release 1.2's flags, their read register and the stages' clamp bits, the only new sinks of the clock tree"

# Targets of release 1.2
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "power_mw"
max = 25.0

# Recorded beside them
[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
