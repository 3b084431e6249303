Integration notes
=================

``tethys_demux`` is delivered as a hard macro for the SoC top. This page
lists what the top needs to place, connect, time and verify it. The ports,
registers and ring protocol are in :doc:`interface`, and the pin order and
grid in :doc:`floorplan`.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the
routed layout.

=============================== ==========================================================
File                            Content
=============================== ==========================================================
``tethys_demux.gds``            layout, cells and SRAMs merged
``tethys_demux.lef``            abstract with pins and obstructions
``tethys_demux_slow.lib``       timing model at slow_1p08V_125C
``tethys_demux_fast.lib``       timing model at fast_1p32V_m40C
``tethys_demux.v``              routed netlist, with the scan chains
``tethys_demux_slow.spef``,     parasitics of the routed netlist at each corner
``tethys_demux_fast.spef``
``tethys_demux.sdc``            the functional-mode constraints
=============================== ==========================================================

Each timing model was written in a session with only its own corner loaded,
from the constraints without ``set_driving_cell``. The models leave out
exceptions given with ``-through`` or ``-to`` on inner pins, so they can be
slightly pessimistic. The SPEF corners are one extraction with the wire
capacitance scaled by 1.12 and 0.88, as the sign-off reads them.

Placement and supplies
----------------------

The block is 2400.96 by 1500.66 um. The samples enter at the west edge, the
stream leaves at the east edge, and the ring, chirp strobe, clocks and resets
are on the north edge west of the north SRAM strip. The test pins are on the
south edge. The adjacent decimator should sit to the west and the range-FFT
engine to the east.

The supply pins VDD and VSS are TopMetal1 straps running north to south. The
top joins them from TopMetal2, which the block leaves free. The static drop
inside the block is 0.058% of the supply at the workload's power (sign-off,
run 12), so nearly all of the 3% budget is left to the top's own grid.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other.
The insertion delay inside the block is about 2.2 ns on ``clk`` and 0.8 ns
on ``ring_clk`` at the slow corner, and 0.9 ns and 0.3 ns at the fast corner.
The port budgets of the specification count from the mean arrival at the
port registers, and every port register lies within 120 ps of that mean.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each must
stay low for at least three cycles of its clock, because both edges are
synchronized inside. Either may be applied alone.

Test
----

In scan test ``test_mode`` is 1, the reset pins reach the flops directly and
``scan_en`` shifts eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 run on ``clk`` with about 1,320 flops each, and chain 7 on
``ring_clk`` with 102. Each ``clk`` chain starts with the falling-edge SRAM
wrapper registers (39 or 40 per chain), so its output follows its input
after one cycle less than its length. ``scan_out`` reads 0 while
``test_mode`` is low. The SRAMs' BIST pins are tied inactive.

Register ring
-------------

The block is one node of the ring. Its node number is the RTL parameter
``NODE``, which is 1 in this hard macro. A master should start frames to this node
at least 17 bytes apart and resend any frame that comes back without the
accept bit.
