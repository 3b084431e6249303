RTL freeze
==========

The RTL is frozen at commit e0d5952, the last change to ``rtl/``, which the
layout of run 12 was built from. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

=============================== =====================================
Taps per branch (``TAPS``)      3
Synthesized cells               51,700, of them 9,349 flops
Cells as routed                 62,623
Die                             2400.96 by 1500.66 um
Core                            2380.80 by 1477.98 um
Starting utilization            54.1% (cells with scan flops and macros)
Utilization as routed           57.7%
=============================== =====================================

The outline is 1.600 wide by 1 high, and these die and core figures are the
ones that the limits take at freeze.

Release 3.0
-----------

Release 3.0's RTL, the 140 MHz grade with release 2.1's register folded
in, is frozen at commit e05ced5. Run 60, the layout of that commit at
140 MHz, met every logic path at placement with ideal clocks (worst
+0.062 ns, ``u_polyphase.b_complete_rx[1]`` into the FFT's vector register),
within the 0.36 ns that a freeze allows. Only the 384 SRAM read paths read
negative there (-0.42 ns), since the SRAM clock branch that gives them
1.4 ns is built after the tree. After routing, sign-off read +0.128 ns of
setup and +0.149 ns of hold at 140 MHz, and 27.948 mW at the workload.

=============================== =====================================
Taps per branch (``TAPS``)      3
Synthesized cells               60,168, of them 9,609 flops
Cells as routed                 72,876
Die                             2400.96 by 1500.66 um, as frozen
Core                            2380.80 by 1477.98 um
Utilization as routed           60.1% (cells and macros)
=============================== =====================================

Against release 2.1.1 the canceller gained 182 flops (pairwise sums and
weight copies), the history, polyphase bank and FFT registered selects a
cycle earlier, and the streamer takes ready only in its last choices. No
stage gained a cycle. The rotator was left as it was, 0.33 ns inside the
period after routing in run 60.
