Floorplan
=========

``tethys_demux`` is a rectangular block 1.6 times as wide as it is high. Its
six SRAMs lie in three horizontal strips of two, and the standard cells fill
the west strip, two bands between the SRAM strips and a narrow east strip. Data
enters at the west edge and leaves at the east edge, so the datapath runs west
to east across the block. The scripts in ``flow/`` build this floorplan from the
synthesized netlist, find every macro and pin by query, and
``scripts/check_floorplan.tcl`` holds the placed result to the figures below.

Outline
-------

The outline is sized from the synthesized netlist with every flop counted as
its scan twin (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1`` and so on), because
the flops are swapped before placement. Cells and macros together fill 54% of
the core at the start. We size the die from that core, with a margin of 10.08
um at the west and east edges and 11.34 um at the north and south edges, so
that the core starts on the site and row grid. The core height is then
rounded down to whole rows of 3.78 um and the width to whole sites of 0.48 um.

For the current RTL (``TAPS`` = 3) the numbers are:

=============================== ==========================
Synthesized cells               51,642, of them 9,349 flops
Cell area with scan flops       1.002 mm²
Six macros, 784.48 by 191.34 um 0.901 mm²
Core at 54%                     2380.80 by 1477.98 um
Die                             2400.96 by 1500.66 um
Starting utilization            54.1%
=============================== ==========================

The plan expected about 0.8 mm² of cells and a die of about 2.25 by 1.4 mm.
The measured cell area is a quarter larger, so the die grew with it. The flow
computes the outline from each new netlist until the RTL is frozen, and the
figures above are then fixed.

Macro strips
------------

Each strip holds two macros side by side, 10.08 um apart, and ends 120 um
short of the east core edge. The east strip of rows therefore runs the full
height of the block. It carries the north-south wiring at the east end, since
nothing but Metal5 crosses a macro, and it holds the streamer and the output
registers by the stream pins.

========= ============ =========== ===================================================
Strip     Macros       Orientation Position
========= ============ =========== ===================================================
North     R0, R1       R0          flush with the north core edge, pins facing south
Middle    C0, C1       R0          centred between the other two, pins facing south
South     R2, R3       MX          flush with the south core edge, pins facing north
========= ============ =========== ===================================================

R0 to R3 are ``g_record[0..3].u_macro.u_macro`` and C0, C1 are
``g_profile[0..1].u_macro.u_macro``, with R0, R2 and C0 at the west end of
their strips. The script finds them by their master and their place in the
hierarchy, not by a list of coordinates. Bank 0 (R0, R1) faces the north band
and bank 1 (R2, R3) the south band. The profile macros face the south band, so
the coupling unit sits there, with the pins of bank 1 across the band.

Between the strips lie two bands of about 452 um, the west strip is about 681
um wide, and the east strip 120 um. No rows lie under a macro or within its
keep-out of 10.08 um to the east and west and 15.12 um (four rows) to the north
and south. The wider keep-out in height leaves room to reach the macros' pins,
which sit along one long edge.

At the slow corner a macro's read data appears about 6.8 ns after the clock,
which leaves little of the 8.333 ns cycle for the wire to its capture flop.
Global placement pulls the 64 capture flops of a macro toward the units that
read them, so the flow then moves each one in front of its data output, just
outside the keep-out, and detailed placement settles them there. This took the
read paths from 0.35 ns to 0.85 ns of slack.

Pins
----

Pins are placed by script, 4.8 um apart on the north and south edges and 5.04
um apart on the east and west edges, on tracks. Horizontal pins are on Metal3
and vertical pins on Metal2.

=========== ============================================ ===============================================
Edge        Ports                                        Place
=========== ============================================ ===============================================
West        ``smp_valid``, ``smp_rx``, ``smp_i``,        centred on the block's mid height
            ``smp_q``
East        ``m_axis_tdata``, ``m_axis_tvalid``,         centred on the block's mid height
            ``m_axis_tready``, ``m_axis_tlast``
North       ``clk``, ``rst_n``, ``chirp_start``,         centred over the west strip, west of the north
            ``ring_clk``, ``ring_rst_n``, ``ring_*``     strip
South       ``test_mode``, ``scan_en``, ``scan_in``,     centred under the west strip, west of the south
            ``scan_out``                                 strip
=========== ============================================ ===============================================

The stream pins run from south to north as ``m_axis_tdata[0]`` to ``[31]``,
``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast`` and ``m_axis_tdata[32]``
to ``[63]``. Ready sits in the middle of the word because it drives the
selects of every bit of the output register and its skid register. The sample
pins run from south to north as ``smp_valid``, ``smp_rx[0..1]``, then
``smp_i[n]`` and ``smp_q[n]`` in pairs from bit 0 up. The north pins run from
west to east as ``rst_n``, ``clk``, ``chirp_start``, ``ring_rst_n``,
``ring_clk``, ``ring_in_frame``, ``ring_in_data[0..7]``, ``ring_out_frame``
and ``ring_out_data[0..7]``. The south pins run from west to east as
``test_mode``, ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` in pairs.

Power grid
----------

The cells get Metal1 rails, joined by via stacks to TopMetal1 straps that run
north-south over the whole core. The TopMetal1 straps are 2.2 um wide, and VDD
and VSS alternate every 37.8 um. They are the block's supply pins, so the chip
joins them from TopMetal2, which stays with the chip.

Over each macro, Metal5 straps 2.0 um wide run east-west, with VDD and VSS
alternating every 15.12 um. They cross the macro's Metal4 supply pins, which
run north-south (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS), and are
joined to the TopMetal1 straps above. We keep Metal5 straps off the rows: they
would run parallel to the rails and cut the rails' via stacks to TopMetal1
beside them.

Sign-off reads a static drop of 0.06% (0.70 mV) on VDD and 0.05% (0.64 mV) on
VSS at the workload's power, against the specification's 3% per rail. It feeds
each net at every TopMetal1 strap, which are the block's pins, so the figure is
the block's own share. The chip's drop from its feed points to these straps
comes on top.

Scan
----

After the floorplan every flop is replaced by its scan twin under the same
name, with its scan enable on ``scan_en``. After global placement the flops are
stitched by location into eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``ring_clk``. Each core chain starts with its share of the falling-edge wrapper
flops, dealt out by their distance from the scan pins so that every chain
starts near its ``scan_in`` pin. Then follows a compact run of rising-edge
flops in a serpentine over the block, so the core chains differ in length by
at most two flops. Every chain ends on a rising-edge flop next to its
``scan_out`` pin, never on a synchronizer's first stage, and reaches the pin
through an AND with ``test_mode``, so that ``scan_out`` reads 0 in functional
mode as the RTL does. Chain 7 ends on the ring flop nearest its pin, since all
ring flops lie by the north pins.

``build/place/scan_chains.txt`` lists every chain in shift order, from
``scan_in`` to ``scan_out``.

Clock structure
---------------

Each clock has one buffered tree from its pin on the north edge. The tree of
``clk`` reaches every flop, the ``A_CLK`` pins of the six macros and the
inputs of the 167 clock gates of the RTL. Behind each gate a subtree of its
own drives the gated flops. The falling-edge wrapper registers sit behind
``g_*[*].u_macro``'s clock inverter and request gate, so they are sinks of
the same tree and are balanced with the rest. The tree of ``ring_clk``
drives the 102 flops of the ring node by the north pins.

Liberty limits fanout to eight on clock nets too, so no tree buffer drives more
than eight sinks, and the tree builder's skew is bounded at 0.2 ns. A leaf
cluster spans at most 100 um, so that none reaches across a macro strip, which
with its keep-outs is 221 um high. The flow then checks every clock net against
the fanout limit and splits any that is over it. None was. Before the tree is
built, each output port that logic drives directly gets a buffer of its own.
These are the AND gates that end the scan chains, and sign-off asks for a
buffer at every switching port.

================================ =============== ============
Figure                           ``clk``         ``ring_clk``
================================ =============== ============
Sinks                            9,253           102
Tree buffers                     2,683           29
Levels                           11 to 13        5
Mean latency, slow corner        2.25 ns         0.83 ns
Skew by the tree builder         119 ps          9 ps
Skew after routing, slow corner  0.49 ns         11 ps
Port registers from their mean   118 ps          5 ps
================================ =============== ============

The routed skew is much larger than the tree builder's estimate. Its wires
cross the macro strips straight, but no vertical layer crosses a macro, so the
router leads those nets round the ends of the strips or through the 10 um gap
between two macros. In the final layout 12 clock nets grow by 100 to 465 um
that way, among them upper levels of the ``clk`` tree and the roots of gated
subtrees in the canceller, whose flops lie on both sides of the profile strip.
We tried the clock nets on Metal4 and Metal5 alone (worse, 0.94 ns at global
route) and a rebalancing of the routed tree (0.75 ns, with clock edges over 250
ps), and kept neither. The skew is paid with hold delay, about 1,400 cells,
most of them between neighbouring scan flops on different gated branches.

The port registers stay close to the mean arrival, because they sit at the
edges of the west and east strips, away from the strip crossings. The routed
figures in the table are sign-off's, in functional mode at the slow corner.
At the fast corner the port registers lie within 74 ps of their mean.

Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 used only to reach the
cells' pins. TopMetal1 carries the power grid and nothing else, and nothing is
drawn on TopMetal2. The tracks follow the cells' grid, 0.48 um apart on the
vertical layers and 0.42 um on the horizontal ones.

Global routing takes 35% of the capacity off Metal2, 25% off Metal3 and 15%
off Metal4 and Metal5, so that the detailed router finds room at the cells'
pins. With 65% and 50% on the two lower layers the canceller in the south band
overflowed by 597 tracks, and with 45% and 35% by 32. At the chosen values
the die uses 22% of its routing, and the tightest spot is the mouth of the gap
between the two profile macros. A few gcell edges there stay over the reduced
capacity (4 to 32 tracks in the last runs), with free tracks below it.

Repair follows the stages:

=============== ==============================================================
Stage           Repair
=============== ==============================================================
Clock tree      setup at the slow corner, hold at both corners without margin
Global route    capacitance and slew with 20% in hand, setup with 0.1 ns,
                hold, then antenna diodes
Detailed route  filler cells first, then the route, with bridges against
                antennas
Extracted       limits with 20% in hand, setup with 0.3 ns and hold with
                0.12 ns, on an extraction with the LEF's resistances
=============== ==============================================================

The margins after routing are large because the kit's extraction rules have a
single nominal corner. Sign-off times the slow corner with 12% more wire
capacitance and the fast one with 12% less, and it reads more resistance than
the rules give (1.6 times as much on one clock net round the profile strip). On
the long nets round the macro strips that moved setup by up to 0.45 ns and hold
by up to 0.09 ns. The repair after routing therefore extracts with the
technology LEF's resistances, which read those nets a little slower than
sign-off, and keeps the margins above. The hand-off SPEF files come from one
nominal extraction with the kit's rules, with the capacitance unit scaled to
1.12 and 0.88 as sign-off does. Hold is padded with delay cells and buffers of
size 4 and up, which took half the cells of a padding with the smallest
buffers. The filler cells are plain fill, because decap cells break rule M1.b
next to routed Metal1.

Checks
------

``make check-floorplan`` holds the placed design to these rules, and ``make
check-floorplan-fails`` shows that it fails on an outline 10% too narrow.

* the die is 1.6 times as wide as high, within 1%, and holds the core
* cells and macros fill at least 54% of the core and at most 70% after
  placement and repair
* every macro sits in its strip and orientation, and the east ends lie 120 um
  (within 5 um) from the east core edge
* no cell lies within a macro's keep-out, which is at least 10 um
* every port lies on its edge as in the table above, and the stream pins keep
  their order
* signals use Metal1 to Metal5, supply pins lie on TopMetal1, and nothing is
  drawn on TopMetal2
* the eight chains connect each ``scan_in`` to its ``scan_out`` through every
  scan flop once, with the falling-edge flops first, each chain on one clock,
  and each core chain ending within 150 um of its pin
