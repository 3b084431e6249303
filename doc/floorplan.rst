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

The outline was sized from the synthesized netlist with every flop counted as
its scan twin (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1`` and so on), because
the flops are swapped before placement. Cells and macros together filled 54% of
the core at the start. We sized the die from that core, with a margin of 10.08
um at the west and east edges and 11.34 um at the north and south edges, so
that the core starts on the site and row grid. The core height is then
rounded down to whole rows of 3.78 um and the width to whole sites of 0.48 um.

For the RTL at freeze (``TAPS`` = 3) the numbers were:

=============================== ==========================
Synthesized cells               51,642, of them 9,349 flops
Cell area with scan flops       1.002 mm²
Six macros, 784.48 by 191.34 um 0.901 mm²
Core at 54%                     2380.80 by 1477.98 um
Die                             2400.96 by 1500.66 um
Starting utilization            54.1%
=============================== ==========================

The plan expected about 0.8 mm² of cells and a die of about 2.25 by 1.4 mm.
The measured cell area is a quarter larger, so the die grew with it. These
figures were fixed at RTL freeze (commit e0d5952), and the flow now builds
every netlist on that die and core (``flow/config.tcl``). Release 1.1's
netlist, with 57,739 cells and 1.055 mm² with scan flops, starts at 55.6%.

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
flops, so the core chains differ in length by at most two flops. The
rising-edge flops are taken one clock gate group after another, each group in
stripes of 33 um, and the groups in the order of their centres along a
serpentine of 300 um tiles. The flops that the clock port drives directly
form a group for each tile. Neighbours in a chain then mostly share a clock
gate, which cut the scan inputs that need a hold cell from about 900 to about
400 (``runs/clock_structure.rst``). Every chain ends on a rising-edge flop next to its
``scan_out`` pin, never on a synchronizer's first stage, and reaches the pin
through an AND with ``test_mode``, so that ``scan_out`` reads 0 in functional
mode as the RTL does. Chain 7 ends on the ring flop nearest its pin, since all
ring flops lie by the north pins.

``build/place/scan_chains.txt`` lists every chain in shift order, from
``scan_in`` to ``scan_out``.

From release 2.0 the saturation flags are in the RTL, so their 40 flops are
stitched like every other. The spare flops stay out of the chains (Spare
cells).

``scan_en`` and the core reset reach thousands of pins. Placement buffered
them for fanout alone, as deep chains of small buffers, which left the reset
0.37 ns of recovery slack in shift mode. The stitching step replaces each with
a balanced tree of ``sg13g2_buf_4`` in groups of at most eight, built by
location, and marks it dont_touch.

Clock structure
---------------

No vertical layer crosses a macro, so a clock net with loads on both sides of
a strip has to be routed round the strip's end or through the 10 um gap
between its macros. The tree builder estimates such a net straight across the
strip, and in run 12 the routed skew on ``clk`` came out at 0.49 ns against
its estimate of 0.12 ns (``runs/clock_detours.rst``). The clock plan
therefore keeps every clock net below the trunk inside one region, in which
straight wires can be routed:

=========== =====================================================================
Region      Rows
=========== =====================================================================
West        the west strip, the whole height of the core
North       the north band, with the rows east of it up to the core edge
South       the south band, with the rows east of it up to the core edge
East        the east strip beside the three macro strips
=========== =====================================================================

``flow/clock_plan.tcl`` takes the regions from the macros' positions and runs
between placement and the tree builder, in three steps.

1. A clock gate whose flops lie in more than one region keeps those of the
   region that holds most of them and moves to their centre. Each other
   region gets a copy of the gate with the same enable, test enable and
   clock, placed at the centre of that region's flops. The SRAMs' clock pins
   count in the band that they face. The flow's netlist after this step is
   proven equal to the placed netlist register by register (``make
   equivalence-clock``), and the placed netlist is proven equal to the RTL.
2. The loads of the ``clk`` port are split by region, and each region gets a
   root buffer (``sg13g2_buf_16``). The north and south roots stand in the
   west strip, 30 um west of the macro strips, at the middle height of their
   band, so that the nets from the port to the roots stay in the west strip.
   The west root stands at the centre of its loads.
3. The east root is fed by a trunk of ``sg13g2_buf_16`` at most 400 um apart,
   which runs along the band nearer to the east loads from 30 um west of the
   macro strips to 30 um east of them.

The roots and the trunk are marked dont_touch. The tree builder then builds a
tree below each root and each gate, and balances the regions, the trunk and
every gated branch against each other. It balances on estimates that follow
the kit's extraction rules, with the cuts' resistance of the technology LEF.
Without that, it balanced the four regions within 40 ps that routed 70 ps
apart. The plan fails when a clock net below the port has loads both north
and south of the middle strip. After global route and after routing, every
clock net's route is compared with the spanning tree of its pins, and a net
longer than that by a fifth and by 50 um fails the flow as a detour
(``flow/clock_routes.tcl``). ``ring_clk`` has a single region by the north
pins and a plain tree.

The SRAMs are clocked ahead of the registers. At 140 MHz their
clock-to-output at the slow corner (6.4 to 6.7 ns) leaves no room in the
period for the wire and setup of the capture registers, which missed by
0.50 ns in run 54 (``runs/grade_140.rst``). Once the tree is built, each
macro's clock pin leaves its leaf for a leaf buffer of its own
(``sg13g2_buf_8``) 20 um into the band from the pin, fed by a root buffer
per band (``sg13g2_buf_16``) that stands in the west strip like the region
roots. The macros then see the clock about 0.7 ns after the port and the
registers about 1.9 ns after it, so a read gets the period plus 1.2 ns. The
falling-edge request registers give up the same 1.2 ns of their half
cycle, which the macros' negative setup times (about -0.7 ns) leave room
for, and the next read's data can't reach the capture registers before
their hold, since the macro's fastest clock-to-output is 2.35 ns.

Liberty limits fanout to eight on clock nets too, so no tree buffer drives more
than eight sinks, and the tree builder's skew is bounded at 0.2 ns. A leaf
cluster holds at most seven sinks, which leaves room for a spare flop, and
spans at most 100 um. The reset tree's leaves also drive seven sinks at
most. Before the tree is built, each output port that
logic drives directly gets a buffer of its own. These are the AND gates that
end the scan chains, and sign-off asks for a buffer at every switching port.

The figures of run 22 (``runs/clock_structure.rst``), against run 12 before
the plan:

==================================== ================= ================= ============
Figure                               ``clk``, run 12   ``clk``, run 22   ``ring_clk``
==================================== ================= ================= ============
Sinks                                9,253             9,253             102
Clock gate copies                    none              58                none
Root and trunk buffers               none              4 and 6           none
Tree buffers                         2,683             2,534             27
Levels                               11 to 13          9 to 12           4
Skew by the tree builder             119 ps            163 ps            8 ps
Arrival spread at global route, slow 0.674 ns          0.178 ns          0.009 ns
Arrival spread after routing, slow   0.49 ns           0.204 ns          0.026 ns
Arrival spread after routing, fast   n/a               0.130 ns          0.030 ns
Mean arrival after routing, slow     2.25 ns           2.006 ns          0.773 ns
Longest route over its tree, global  1,434 um          149 um            (with clk)
Longest route over its tree, routed  465 um (box)      39 um             (with clk)
Port registers from their mean, slow 118 ps            111 ps            11 ps
Port registers from their mean, fast 74 ps             67 ps             15 ps
Hold cells                           1,415             561               (shared)
==================================== ================= ================= ============

Run 12's routed figures are sign-off's, and run 22's are from ``make
clock-report`` on the flow's SPEF, which agrees with sign-off's resistance
within 1%. A route over its tree is the length of a clock net's route less
the spanning tree of its pins, over both clocks (run 12's routed figure is
over the pins' box). The spread after routing is above the tree builder's estimate by
its tails, a few registers behind small gate copies and the SRAMs' capture
registers. The bulk of the registers lies within about 0.1 ns.

The port registers stay close to the mean arrival. Those of the samples and
the ring sit in the west strip and those of the stream in the east strip, and
both regions are balanced with the bands.

Scan paths between flops under different clock gates see the skew and the
derates of both branches, and most hold cells of run 12 sat on them. The
chains are therefore stitched one clock gate group after another (see Scan),
and hold is padded with delay cells alone.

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
capacity (1 to 6 tracks in runs 13 to 22), with free tracks below it.

Repair follows the stages:

=============== ==============================================================
Stage           Repair
=============== ==============================================================
Clock tree      setup at the slow corner, hold at both corners without margin
Global route    capacitance and slew with 20% in hand, setup with 0.25 ns,
                hold, then antenna diodes
Detailed route  filler cells first, then the route, with bridges against
                antennas
Extracted       limits with 20% in hand, setup with 0.45 ns and hold with
                0.12 ns
=============== ==============================================================

Every stage estimates and extracts with the kit's nominal extraction rules
and the cut resistance of the technology LEF, which sign-off also uses. The
platform's RC set-up gives each cut a tenth of that, and with it the flow
read the clock trees early. The resistance of the flow's extraction now
agrees with sign-off's within 1% at the median, and its capacitance is 2.8%
higher (``runs/views_readback.rst``).

The margin for setup after routing is large because the kit's rules have a
single nominal corner, while sign-off times the slow corner with 12% more
wire capacitance and the fast one with 12% less. On the canceller's nets
from the south band to the north band that took 0.24 ns. The hand-off SPEF
files come from the same nominal extraction, with the capacitance unit
scaled to 1.12 and 0.88 as sign-off does. Hold is padded with delay cells
alone, and most hold cells sit on scan paths between flops under different
clock gates (Clock structure). The filler cells are plain fill, because
decap cells break rule M1.b next to routed Metal1.

Spare cells
-----------

From release 2.0 the block carries spare gates and flops, so that a late
change can be made in the metal layers alone. They stand in groups of 20
cells, placed and fixed by ``flow/spares.tcl`` before global placement, and
every one of them is named ``spare_NN_KIND_N`` (group, cell, index) or
``spare_REGION_*`` (the spare clocks below).

Reach
~~~~~

A metal-only fix that uses a spare r um away from the logic it changes adds
about r of wire to the net that feeds the spare and r to the spare's own
output. Each leg costs its driver the slope of its delay table, on the worse
of its rising and falling arcs, and the wires add their own RC. We allow a
fix 0.5 ns at the slow corner, about the setup slack that the block keeps on
its worst paths, so that a fix on any but the tightest paths still meets
timing. ``make spare-reach`` (``scripts/spare_reach.py``) reads the slopes
from the slow-corner Liberty between 23 and 65 fF and gives the reach:

=================================== ===========================================
Feeding driver                      ``sg13g2_nand2_1``, 6.82 ps/fF (falling)
Weakest spare output                ``sg13g2_a21oi_2``, 5.00 ps/fF
Wire at sign-off's slow corner      0.194 fF/um (0.173 nominal and 12%), 2.07 ohm/um
Cost of the detour                  2.29 ps/um through both drivers, and 0.00031 ps/um² of wire RC
Reach for 0.5 ns                    212 um (486 ps in the drivers, 14 ps in the wires)
Load on each driver                 41 fF, against its limit of 300 fF
=================================== ===========================================

Every spare output therefore drives at least as well as a size-1 inverter.
A net that a weaker cell drives, a size-1 NOR2 say (9.07 ps/fF), reaches a
spare only about 170 um away within the same budget.

Mix
~~~

Release 1.2's saturation cones added 40 registers and 271 gates (248 copied
gates and 23 inverters), about one flop for seven gates. Wide NOR and NAND
gates, AND-OR gates, two-input gates, inverters and XORs made up most of the
gates. A group holds the same kinds with outputs of the strength above, two
flops and 15 gates. Release 3.0 doubled the multiplexers after release 2.1's
change built 30 of its 48 from three cells each. The NOR4 and NAND4 of size 1
drive too weakly, so the wide decode comes from AND4 and OR4 with an
inverter, and an XOR is a MUX2 with an inverter on one data input.

====================== ===== ===============================================
Cell                   Count Use
====================== ===== ===============================================
``sg13g2_sdfrbpq_1``   2     register, already a scan flop
``sg13g2_nand2_2``     2     two-input logic, and with an inverter AND
``sg13g2_nor2_2``      2     two-input logic, and with an inverter OR
``sg13g2_inv_1``       2     inversion
``sg13g2_a21oi_2``     1     AND-OR invert
``sg13g2_a21o_1``      1     AND-OR
``sg13g2_and4_1``      1     wide decode
``sg13g2_or4_1``       1     wide decode, as for the flags' clamp terms
``sg13g2_mux2_1``      4     select, and XOR
``sg13g2_buf_4``       1     a long wire or a larger fanout
``sg13g2_tielo``       5     ties for the 35 inputs, eight to a tie cell
====================== ===== ===============================================

Placement
~~~~~~~~~

The groups follow the data flow and the clock plan's regions: the west strip,
the two bands between the macro strips with the rows east of them, and the
east strip beside the macro strips (Clock structure). Each region is cut
into cells of at most 186.6 um a side, the reach less half a group's width
and a row, with a point in the middle of each, so that a group there reaches
every point of its cell. In the bands and the east strip, where late changes
have landed (register file and ring, record writer and streamer, and the
control of the canceller, rotator and coupling unit), every cell has a
group. The west strip holds the filter bank and the FFT, whose arithmetic
follows the model. There every cell within 400 um of the west edge has a
group, for the input stage and the histories, and further east only every
other cell, as on a checkerboard. A point that falls in a strip's keep-out, or within 30 um of a
macro, where the capture flops go, moves to the nearest free place of two
rows. The script then samples the rows every 20 um and at their ends, and
adds a group at the first point that no group reaches, until none is left.
A point counts as reached only when every cell of a group lies within the
reach.

=============== ====== ====================== =========================
Region          Groups Cells of the lattice   Pattern
=============== ====== ====================== =========================
West strip      27     4 by 9, 170 by 164 um  full in the west 400 um,
                                              checkerboard east of it
South band      30     10 by 3, 170 by 151 um every cell
North band      30     10 by 3, 170 by 151 um every cell
East strip      6      three of 1 by 2        every cell
Added for reach 4                             ends of strips
Total           97
=============== ====== ====================== =========================

96% of the row points east of the strips' west end reach two groups or
more (run 57). Release 2.0's plan had 16 groups in the west strip, 11 added
for reach and 93 in all.

Clocks, scan and holds
~~~~~~~~~~~~~~~~~~~~~~

Every input is tied low through the group's tie cells and every output is
left open. The flops' reset is tied low as well, so each holds 0.

Sign-off wants every register clocked, and a spare flop with its clock tied
or behind a gate whose enable is a constant is read as unclocked. On
``clk`` with a tree branch of their own, 110 spare flops of an earlier trial
cost 1.71 mW at the workload, which broke the 25.0 mW goal (runs/spares.rst).
The spare flops of each region therefore hang on a spare clock gate
(``spare_REGION_gate``, ``sg13g2_slgcp_1``) whose enable comes from a spare
flop held in reset (``spare_REGION_hold``). Timing sees a gated clock and
times every spare flop, the tree builder balances them with the rest of the
region, and the gate stays closed, so the spare flops and the 131 buffers of
their trees draw no dynamic power. The clock plan leaves these gates where
the floorplan put them. A change that takes a spare flop ties its region's
gate open from the group's inverter, which clocks that region's spare flops
as balanced sinks, or moves the flop's clock to a leaf of the clock that it
needs.

The spare flops stay out of the scan chains, with their scan pins tied, so
that the delivered chains and test patterns do not change when a spare is
taken. A spare flop that a change uses is therefore not scanned unless the
change also stitches it in. The gates, tie cells and tie nets are held
(dont_touch) from the floorplan on, and the flops and clock gates once the
trees are built, so that timing repair and resizing leave them alone.

What the first change showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's I/Q swap (``runs/eco_iq_swap.rst``) was the first change
carried by the spares: 111 cells in 23 groups, every one within the reach,
with every spare clock gate left shut. It also showed what the next base
layout had to change in the plan, and release 3.0 made the first three
changes below (the full lattice near the input, four mux2 a group, and
leaves of seven sinks on the clock and reset trees).

* The west strip's checkerboard is too thin where the datapath is wide. Only
  four groups reach the input stage registers, so the swap had to move into
  the history, and the seven groups that reach it gave up every mux2, a21o,
  a21oi, nor2 and inverter they had. The next base should place the west
  strip's lattice in full within 400 um of the input pins, and give each
  group four mux2 instead of two: 30 of the 48 muxes had to be built from
  three cells.
* Clock and reset leaves were full where the spare flops landed: three of
  the input stage clock's four leaves by the stage registers, and 243 of the
  244 core reset leaves. The tree and reset builders should leave one sink
  of room on each leaf (a fanout of 7), so that a spare flop joins a leaf
  beside it rather than one 211 um away.
* One buf_4 a group was enough here (9 taken), but the repeaters and
  fanout buffers of a wider change would run out first in the west strip,
  where six of the seven groups near the history gave theirs. The full
  lattice near the input gives the west strip eleven more groups, and so
  eleven more buf_4, without a second one in every group.

Checks
------

``make check-floorplan`` holds the placed design to these rules, and ``make
check-floorplan-fails`` shows that it fails on an outline 10% too narrow.

* the die is 1.6 times as wide as high, within 1%, holds the core, and is
  the frozen 2400.96 by 1500.66 um
* cells and macros fill at least 54% of the core and at most 70% after
  placement and repair
* every macro sits in its strip and orientation, and the east ends lie 120 um
  (within 5 um) from the east core edge
* no cell lies within a macro's keep-out, which is at least 10 um
* every port lies on its edge as in the table above, and the stream pins keep
  their order
* signals use Metal1 to Metal5, supply pins lie on TopMetal1, and nothing is
  drawn on TopMetal2
* every point of the rows, on a 20 um grid and at the rows' ends, lies within
  212 um (Manhattan) of a spare cell of each kind, every spare cell is fixed,
  no free spare flop is in a scan chain and every spare flop that a change
  took is (``make check-spares-fails`` shows the check failing on a layout
  without group ``spare_00``)
* the eight chains connect each ``scan_in`` to its ``scan_out`` through every
  scan flop but the spares once, with the falling-edge flops first, each chain on one clock,
  and each core chain ending within 150 um of its pin
