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
