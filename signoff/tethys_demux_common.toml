# Sign-off of the flat tethys_demux macro: the part that both speed grades
# share, included by tethys_demux_140.toml (140 MHz) and tethys_demux.toml
# (the specification's 120 MHz), which judge the same layout

[files]
synth = "build/synth/tethys_demux.v"
def = "build/final/tethys_demux.def"
gds = "build/final/tethys_demux.gds"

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

# rst_n clears the ring's request flop directly, so a ring reset never cuts
# an access that the core may perform
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ring.ring_request"]
modes = ["func"]
reason = "the request's input is the ring's core-ready copy, which rst_n clears as well and which stays 0 until two ring_clk edges after the core is ready again, so the flop's input is 0 whenever rst_n rises and its release cannot change it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are synchronized on both edges in their own domain, and rst_n also clears the ring's core-ready copy and its acknowledge copy, two-flop chains whose inputs are 0 when rst_n rises"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers, and the tester holds them high while it shifts"
