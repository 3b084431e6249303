Integration notes
=================

``tethys_demux`` is delivered as a hard macro of 2400.96 by 1500.66 um for
the SoC top. This page lists what the top needs to place, supply, clock,
connect and test it. The ports, registers and ring protocol are in
:doc:`interface`, and the floorplan and power grid in :doc:`floorplan`.

The figures come from run 22, the layout of commit 65a8e32, and were read
from its build folder. The few that could not be measured again on that
layout are marked as run 12's. The shift-mode models were first made on a
build of commit dcbcc46, whose functional read-back gave run 22's figures to
the picosecond, and their figures are marked as that build's.

Release 1.1
-----------

Release 1.1 (run 31, the layout of commit 5d3caa5) keeps the outline, the
pins and their order, the supplies and the grid of release 1.0, and adds the
shift-mode models below. The figures of this page are run 22's unless they
are marked as run 31's. The figures that the top reads changed as follows:

================================ ================================= =================================
Figure                           Run 22 (release 1.0)              Run 31 (release 1.1)
================================ ================================= =================================
Reference register, clk slow     ``u_fft.even_i[0][10]``           ``g_record[3].u_macro.rdata[35]``
Its arrival, early and late      1.905, 2.106 ns                   1.798, 1.987 ns
Reference register, clk fast     ``u_history...entries_q[15]``     ``g_profile[0].u_macro.rdata[20]``
Its arrival, early and late      0.819, 0.905 ns                   0.766, 0.847 ns
Reference, ring_clk slow         ``u_ring.read_buffer[15]``        ``u_ring.read_buffer[23]``
Its arrival, early and late      0.734, 0.811 ns                   0.771, 0.853 ns
Reference, ring_clk fast         ``u_ring.read_buffer[28]``        ``u_ring.ring_wdata[15]``
Its arrival, early and late      0.356, 0.393 ns                   0.367, 0.406 ns
Port registers from the mean     111 ps slow, 67 ps fast           46 ps slow, 33 ps fast
Views against flat timing        within 9 ps                       within 5 ps, shift models too
Static IR drop inside the block  0.061% VDD, 0.045% VSS            0.053% VDD, 0.049% VSS
Power at the workload            29.38 mW                          23.83 mW
Scan chains, ``clk``             1,320 to 1,322 flops              1,323 to 1,324 flops
================================ ================================= =================================

The history register ``entries_q`` no longer exists in release 1.1. The top's
port budgets take the arrivals of run 31 in the pattern shown under Timing
models below.

Release 1.2
-----------

Release 1.2 adds the SATURATION register as an
ECO on release 1.1's routed layout (``runs/eco_saturation.rst``), so the
outline, the pins and their order, the supplies and the grid are release
1.1's, and the top needs no change beyond the new views. Its views were
written by ``make eco-views`` of its commit under ``build/eco/views/`` from
the ECO's final layout, with the same scripts and in the same way as release
1.1's, and read back with the ECO's folders (``make eco-checks``).

The figures that the top reads changed as follows, from the ECO's record
run 36 (release run 37 has the same layout):

=============================== ================================== ===========================================
Figure                          Run 31 (release 1.1)               Run 36 (release 1.2)
=============================== ================================== ===========================================
Reference register, clk slow    ``g_record[3].u_macro.rdata[35]``  ``u_regs.g_weight[5].value[0]``
Its arrival, early and late     1.798, 1.987 ns                    1.801, 1.990 ns
Reference register, clk fast    ``g_profile[0].u_macro.rdata[20]`` ``u_history.g_line[1].g_entry[1].value[7]``
Its arrival, early and late     0.766, 0.847 ns                    0.767, 0.847 ns
Reference, ring_clk slow        ``u_ring.read_buffer[23]``         ``u_ring.read_buffer[25]``
Its arrival, early and late     0.771, 0.853 ns                    0.779, 0.861 ns
Reference, ring_clk fast        ``u_ring.ring_wdata[15]``          ``u_ring.read_buffer[21]``
Its arrival, early and late     0.367, 0.406 ns                    0.370, 0.409 ns
Port registers from the mean    46 ps slow, 33 ps fast             48 ps slow, 33 ps fast
Views against flat timing       within 5 ps, shift models too      within 5 ps, shift models too
Static IR drop inside the block 0.053% VDD, 0.049% VSS             0.053% VDD, 0.049% VSS
Power at the workload           23.83 mW                           23.91 mW
Scan chains, ``clk``            1,323 to 1,324 flops               1,329 flops each
=============================== ================================== ===========================================

The new register adds no port, and software tells release 1.2 from
earlier ones by the ID, 0x54440002 (:doc:`interface`).

Release 1.3
-----------

Release 1.3 changes no layout. Its block is release 1.2's ECO layout, and
its views were written from it by ``make eco-views`` of its commit. The timing models, the LEF, the netlist and the SPEF are
those of release 1.2. New are four budget files, one beside each model,
which give every port budget as a number counted from the clock edge at the
block's clock pin (see Port budgets below). With them the views read back
within the check's tolerances against flat timing and against sign-off, on
every port, in both modes and at both corners, on both layouts
(``runs/views_budgets.rst``, run 38, repeated by the record run 39 and
the release run 40 of release 1.3). The top's budgets change as follows,
at the slow corner:

=========================== ================================ ================================
Figure                      Release 1.2 views                Release 1.3 views
=========================== ================================ ================================
Output setup counts from    the reference register's early   its late arrival (1.994 ns)
                            arrival (1.801 ns)
Output hold counts from     its late arrival (1.990 ns)      its early arrival (1.804 ns)
Stream setup through views  1.255 ns (sign-off 1.459 ns)     1.448 ns (sign-off 1.459 ns)
Stream hold through views   0.469 ns (sign-off 0.651 ns)     0.656 ns (sign-off 0.651 ns)
=========================== ================================ ================================

Release 3.0
-----------

Release 3.0 is laid out again, at 140 MHz, with release 2.1's IQ_SWAP in its
sources. The same block can be clocked at 140 MHz (7.143 ns) or at the
specification's 120 MHz, and it is signed off at both. What changes for the
top:

* The clock. ``clk`` may run at up to 140 MHz. The views hold the SDC of each
  mode at both grades (``tethys_demux_func.sdc`` and ``tethys_demux_shift.sdc``
  at 140 MHz, ``tethys_demux_120_func.sdc`` and ``tethys_demux_120_shift.sdc``
  at 120 MHz), which differ only in the period and in the crossings' bound of
  one core period. The Liberty models and budget files serve both grades.
* Nothing at the pins. ``make lef-compare`` finds the LEF's outline and 137
  pins equal to release 2.0's, so the top keeps its routing. The port budgets
  keep their nanoseconds at both grades, so at 140 MHz ``m_axis_tready`` and
  the stream's outputs leave the top 1.49 ns of the cycle.
* The stream's latency in cycles is unchanged, and the register map is
  release 2.1's (ID 0x54440003).
* The stream's consumer may lag at most six words behind one word every four
  cycles at full load, for example with ``m_axis_tready`` high in eight
  cycles of every 32 (:doc:`specification`, Banks). Release 2.1.1 loses
  chirps with such a consumer, and main's streamer FIFO holds eight words
  instead of five for it.
* A ring reset no longer cuts an access that the core may have performed, so
  a read's result is returned by the next read (:doc:`interface`, Resets).
  Release 2.1.1 can return the result of the read before.
* The insertion delay grew. The slow corner's reference register for ``clk``
  is ``u_streamer.g_slot[7].word[60]`` at 2.128 ns early and 2.352 ns late,
  and the fast corner's ``u_history.g_line[1].g_entry[0].value[7]`` at 0.922
  and 1.019 ns, against 1.894 and 2.094 ns and 0.807 and 0.892 ns in release
  2.1. The budget files state them, and a top that balances its neighbours
  to these arrivals keeps the budgets as before. ``ring_clk``'s reference
  register arrives at 0.658 and 0.727 ns (slow).
* A new netlist and new scan chains: chains 0 to 6 hold 1,386 to 1,388
  flops and chain 7 holds 102, so a tester's patterns must be generated
  again. A scan test writes the profile macros (:doc:`interface`).
* The SRAMs are clocked ahead of the registers inside the block
  (:doc:`floorplan`, Clock structure), which the top doesn't see.

The figures are those of record run 67 (``runs/defect_repairs.rst``).

Release 2.1.1
-------------

Release 2.1.1 was the delivered block before release 3.0. It changes nothing for the top: it is
release 2.1 signed off, with the same layouts byte for byte, so the GDS,
LEF, netlist, SPEF, Liberty and budget files are release 2.1's (the LEF,
netlist and Liberty files byte for byte in record run 52, the GDS with the
same layout and other dates in its header). Only the reference netlist
against which sign-off proves the change, inside the project, is new. What
follows for release 2.1 holds for it.

Release 2.1
-----------

Release 2.1 is release 2.0's layout with a
metal-only change on its spare cells, which adds the IQ_SWAP register
(0x0009) and STATUS bits 11:8 (:doc:`interface`), and ID reads 0x54440003.
Software that finds 0x54440002 or lower there has no IQ_SWAP, and reads 0
at its address. No cell was added, moved, resized or removed, so the
base layers of the GDS are release 2.0's. ``make eco-lef-compare`` finds
the LEF's outline and 137 pins equal to release 2.0's. What changed for the
top:

* The register map and the identifier, as above. Nothing at the pins, the
  ring or the test pins.
* The obstructions of the LEF (14,906 rectangles against 15,055), which
  follow the routes inside the block.
* The netlist, SPEF and models. The nine new registers are spare flops
  under their spare names (``spare_NN_sdfrbpq_1_K``, listed with their
  registers in ``build/eco/spares.tsv``), and the 102 other spares that the
  change took are wired in. The scan chains hold the nine flops: chains 0
  to 6 have 1,330 or 1,331 flops, so a tester's patterns must be
  generated again from the new netlist.
* The clock trees are release 2.0's with nine more sinks, so the insertion
  delays and the budget files' figures stay within a few ps of release
  2.0's.

The figures that the top reads changed as follows, from the record runs
of both releases (release 2.1's release run 50 has the same layouts):

=============================== ==================================== ==================================================
Figure                          Release 2.0 (run 45)                 Release 2.1 (run 49)
=============================== ==================================== ==================================================
Reference register, clk slow    ``u_history.g_line[0].g_entry[10]    ``u_canceller.g_entry[2].contents[54]``
                                .value[10]``
Its arrival, early and late     1.897, 2.097 ns                      1.894, 2.094 ns
Reference register, clk fast    ``u_canceller.g_entry[0]             ``u_regs.g_coefficient[7].value[14]``
                                .contents[48]``
Its arrival, early and late     0.806, 0.891 ns                      0.807, 0.892 ns
Reference, ring_clk fast        ``u_ring.ring_wdata[30]``            ``u_ring.ring_wdata[30]``
Its arrival, early and late     0.338, 0.374 ns                      0.339, 0.375 ns
Port registers from the mean    56 ps slow, 32 ps fast               85 ps slow (``u_chirp_ctrl.strobe``)
Views against flat timing       within 8 ps                          within 4 ps, in both modes and at both corners
Flat timing against sign-off    within 24 ps                         within 24 ps
Views above sign-off            at most 22 ps (``ring_out_frame``    at most 22 ps (``ring_out_frame`` hold, slow)
                                hold, slow)
Stream through the views        setup 1.454, hold 0.713 ns (slow),   setup 1.455, hold 0.719 ns (slow), hold 0.255 ns
                                hold 0.255 ns (fast)                 (fast)
Static IR drop inside the block 0.097% VDD, 0.066% VSS               0.097% VDD, 0.066% VSS
Power at the workload           24.10 mW                             24.23 mW
Scan chains, ``clk``            1,328 to 1,330 flops, no spare flop  1,330 and 1,331 flops, nine spare flops in them
=============================== ==================================== ==================================================

Release 2.0
-----------

Release 2.0 was the delivered block before release 2.1. Its RTL holds the
saturation flags of release 1.2, and its layout is new, with 93 groups of spare cells for
metal-only changes (:doc:`floorplan`, Spare cells; ``runs/spares.rst``). The
die, the pins and the port budgets are release 1.3's. ``make lef-compare``
finds the LEF's outline, its 137 pins and their directions, layers and
shapes unchanged against release 1.3's LEF, so the top needs no change at
the pins. What changed for the top:

* The antenna figures of 95 pins, which follow the routes inside the block,
  and the obstructions (15,055 rectangles against 14,470).
* The clock insertion delay. The new tree reaches the reference register of
  ``clk`` about 0.10 ns later at the slow corner (2.097 ns against 1.994 ns
  late), so the budget files' delays move with it. The specification's
  budgets are unchanged and counted the same way, so a top that clocks its
  neighbours at the reference register's arrival, as below, sees them
  unchanged.
* The netlist, the SPEF and the models, which are the new layout's. The
  spare cells appear in the netlist with every input tied and no output
  connected, under names that begin with ``spare_``.
* Nothing in the register map, the ring or the test pins. The ID still reads
  0x54440002.

The figures that the top reads changed as follows, from release 2.0's
record run 45 (release run 46 has the same layout):

=============================== ==================================== ==================================================
Figure                          Release 1.3 (run 40)                 Release 2.0 (run 45)
=============================== ==================================== ==================================================
Reference register, clk slow    ``u_regs.g_weight[9].value[15]``     ``u_history.g_line[0].g_entry[10].value[10]``
Its arrival, early and late     1.804, 1.994 ns                      1.897, 2.097 ns
Reference register, clk fast    ``u_canceller.lower_i[11]``          ``u_canceller.g_entry[0].contents[48]``
Its arrival, early and late     0.766, 0.847 ns                      0.806, 0.891 ns
Reference, ring_clk slow        ``u_ring.read_buffer[25]``           ``u_ring.u_ready_sync.first_stage``
Its arrival, early and late     0.779, 0.861 ns                      0.762, 0.842 ns
Reference, ring_clk fast        ``u_ring.ring_wdata[15]``            ``u_ring.ring_wdata[30]``
Its arrival, early and late     0.370, 0.409 ns                      0.338, 0.374 ns
Port registers from the mean    48 ps slow, 33 ps fast               56 ps slow, 32 ps fast
Views against flat timing       within 5 ps                          within 8 ps, in both modes and at both corners
Flat timing against sign-off    within 45 ps                         within 24 ps
Views above sign-off            at most 20 ps (stream hold, slow)    at most 22 ps (``ring_out_frame`` hold, slow)
Stream through the views        setup 1.448, hold 0.656 ns (slow)    setup 1.454, hold 0.713 ns (slow), hold 0.255 ns
                                                                     (fast)
Static IR drop inside the block 0.053% VDD, 0.049% VSS               0.097% VDD, 0.066% VSS
Power at the workload           23.91 mW                             24.10 mW
Scan chains, ``clk``            1,329 flops each                     1,328 to 1,330 flops, no spare flop
=============================== ==================================== ==================================================

The budget files of a release state the reference register that they count
from in their first lines. The read-back takes sign-off's, whose arrivals
lie within 0.3% of these.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the
routed layout in ``build/final/``.

===================================== ======================================================================
File                                  Content and use
===================================== ======================================================================
``tethys_demux.gds``                  layout, cells and SRAMs merged, for the chip's GDS
``tethys_demux.lef``                  abstract with pins and obstructions, for placing and routing the top
``tethys_demux_slow.lib``             timing model at slow_1p08V_125C, functional mode
``tethys_demux_fast.lib``             timing model at fast_1p32V_m40C, functional mode
``tethys_demux_shift_slow.lib``       timing model at slow_1p08V_125C, scan shift
``tethys_demux_shift_fast.lib``       timing model at fast_1p32V_m40C, scan shift
``tethys_demux_slow_budgets.sdc``     port budgets for the slow functional model, counted from the clock
                                      edge at the block's clock pins (release 1.3)
``tethys_demux_fast_budgets.sdc``     the same for the fast functional model
``tethys_demux_shift_*_budgets.sdc``  the same for the two shift models
``tethys_demux.v``                    routed netlist with the scan chains, for flat timing and simulation
``tethys_demux_slow.spef``            parasitics of that netlist at the slow corner, read at the top with
                                      ``read_spef -path`` and the instance name
``tethys_demux_fast.spef``            the same at the fast corner
``tethys_demux_func.sdc``             the block's functional constraints as timed on its built tree, with
                                      the reference registers of the port budgets resolved at the slow
                                      corner
``tethys_demux_shift.sdc``            the same for scan shift
===================================== ======================================================================

Timing models
~~~~~~~~~~~~~

There is one model for each mode and corner. All four hold the cell
``tethys_demux``, so the top reads exactly one of them in each of its timing
sessions:

=============================== ====== ====== ============= =================================
Model                           Mode   Corner Constraints   ``test_mode`` and ``scan_en``
=============================== ====== ====== ============= =================================
``tethys_demux_slow.lib``       func   slow   ``func.sdc``  0
``tethys_demux_fast.lib``       func   fast   ``func.sdc``  0
``tethys_demux_shift_slow.lib`` shift  slow   ``shift.sdc`` 1
``tethys_demux_shift_fast.lib`` shift  fast   ``shift.sdc`` 1
=============================== ====== ====== ============= =================================

Each model was written in a session with only its own corner loaded, from
its mode's constraints without ``set_driving_cell``. The router's model
writer times one set of constraints and has no notion of modes, and the two
modes disagree on the test pins and on ``scan_in``, so a model that held
both would need hand-edited Liberty. We keep a model for each mode instead.
The models leave out exceptions given with ``-through`` or ``-to`` on inner
pins, so they can be slightly pessimistic.

In the functional models ``scan_out`` has no arcs, because it reads 0 while
``test_mode`` is low, and ``scan_in`` has hold checks only. The shift models
hold the scan ports and every data port within the tester's window of
``constraints/shift.sdc``. Their scan arcs are:

=============================== ========================================================
Ports                           Arcs in the shift models
=============================== ========================================================
``scan_in[0]`` to ``[6]``       setup and hold to the falling edge of ``clk``, since the
                                chains start with the falling-edge SRAM wrapper registers
``scan_in[7]``                  setup and hold to the rising edge of ``ring_clk``
``scan_out[0]`` to ``[6]``      clock-to-output from the rising edge of ``clk``
``scan_out[7]``                 clock-to-output from the rising edge of ``ring_clk``
``test_mode``, ``scan_en``      none, since the shift constraints hold both at 1
=============================== ========================================================

The top's shift session therefore sets the same case analysis on the two
test pins. Their own changes, between shift and capture or into functional
use, are not timed through any model. The chip should treat them as
static, as the block does. ``scan_en`` presents 0.34 pF at the slow corner (a long wire
to three buffers), which the chip's driver must allow for.

The setup and hold checks of a model already hold the block's 5% derates,
but its clock-to-output arcs and its clock tree path arcs hold none (found on
the models of run 12). The top therefore derates the block instance like any
cell (``set_timing_derate -cell_delay``) and gives its checks no derate of
their own. The top is timed with propagated clocks. In a trial on run 12 with
ideal clocks the router set the model's insertion delay of ``ring_clk`` at
the block's pin as a negative latency, but not that of ``clk``, and the ring
ports came out 0.83 ns off flat timing.

The port budgets of the specification count from the clock arrival at a
reference register inside the block, the rising-edge register nearest the
mean arrival of all of them. That register's early and late arrival differ
by the 5% derates. Sign-off counts each budget from the late arrival for a
setup check and from the early arrival for a hold check, on inputs and
outputs alike, and credits no clock path that the reference register shares
with a port register. From release 1.3 the views count them the same way,
and each budget file states the result as a plain delay from the clock edge
at the block's pin, taken behind the constraints' ``sg13g2_buf_4`` driver.
A top reads the budget file of the model's mode and corner at the block's
ports, with propagated clocks. The files name the register that they count
from in their first lines. For release 2.0's layout (run 45) they are:

=========== ========== ============================================== ========== ==========
Corner      Clock      Reference register                             Early, ns  Late, ns
=========== ========== ============================================== ========== ==========
slow        clk        ``u_history.g_line[0].g_entry[10].value[10]``  1.897      2.097
slow        ring_clk   ``u_ring.u_ready_sync.first_stage``            0.762      0.842
fast        clk        ``u_canceller.g_entry[0].contents[48]``        0.806      0.891
fast        ring_clk   ``u_ring.ring_wdata[30]``                      0.338      0.374
=========== ========== ============================================== ========== ==========

The sample and stream budgets at the slow corner then read as follows, and
every other port follows the same pattern. In shift the same arrivals apply
to the 16 ns window.

.. code-block:: tcl

   set_input_delay -clock clk -max 5.3971 [get_ports {smp_valid smp_rx[1] ...}]
   set_input_delay -clock clk -min 1.8974 [get_ports {smp_valid smp_rx[1] ...}]
   set_output_delay -clock clk -max 3.3029 [get_ports {m_axis_tdata[63] ...}]
   set_output_delay -clock clk -min -1.8974 [get_ports {m_axis_tdata[63] ...}]

The budgets thus hold at the top when its tree clocks each neighbour at the
reference register's arrival after the block's clock pin, at the late
arrival for setup and at the early one for hold. A neighbour clocked at the
mean of the two loses half the spread on output setup and output hold
against the block's figures (0.100 ns at the slow corner and 0.043 ns at the
fast corner on ``clk``, 0.040 ns and 0.018 ns on ``ring_clk``, in release
2.0) and gains as much on the inputs. The smallest output slacks through the
views, stream setup 1.454 ns and hold 0.713 ns at the slow corner and hold
0.255 ns at the fast corner, leave room for that.

Until release 1.2 the top counted output setup from the early arrival and
output hold from the late one, as the router reads a budget with a
reference register, and the router's flat timing also credited the clock
path that the output register shares with the reference register. That read
the stream outputs and ``scan_out[0]`` to ``[6]`` up to 0.17 ns tighter
than sign-off (``runs/views_readback.rst``, ``runs/views_budgets.rst``).

Parasitics
~~~~~~~~~~

Both SPEF corners come from one extraction with the kit's nominal rules (the
OpenROAD platform's ``rcx_patterns.rules``), with the resistance of each cut
as the technology LEF gives it (20 ohms for Via1 to Via4, 22 ohms for a
contact, 4 and 2.2 ohms for the top vias). The capacitance unit is scaled to
1.12 for the slow corner and to 0.88 for the fast corner, and the resistance
is not scaled. These are the factors that sign-off uses for IHP. The nominal
SPEF of run 22 sums to 623.1 pF over 61,579 nets.

We checked the extraction against sign-off's on run 12. The nominal rules
gave 581.9 pF against 565.9 pF in sign-off's own extraction (+2.8%), and the
resistance of the nets agreed within 1% at the median. The kit's min and max
rules gave 0.885 and 1.115 times the nominal total on that layout, which is
the spread of the scaling above. Those rule sets are not used, because they
give 2.2 to 2.8 times the capacitance of the nominal rules and of sign-off's
extraction.

Checks on the models
~~~~~~~~~~~~~~~~~~~~

``make views-readback`` reads the views back as the top reads them. A top
netlist holds ``tethys_demux`` as its only instance and passes every port
through. One session for each mode and corner reads the LEF, the model and
the budget file of that mode and corner, and times every sample, chirp,
ready, stream and ring port for setup and hold, and in shift mode every
``scan_in`` and ``scan_out`` as well. Each figure is compared with flat
timing of the same port (the routed netlist, the corner's SPEF and the
mode's constraints, whose budgets are counted in the same way) and must
agree within 25 ps. A port that has a path in flat timing but none through
the views fails too. When ``READBACK_SIGNOFF`` names a sign-off run of the
same layout, flat timing counts from sign-off's reference registers, times
sign-off's worst path of each port again within 0.1 ns of sign-off's
figure, and holds the clock arrival at the reference register within 3% of
sign-off's, and no port may read more than 25 ps above sign-off through the
views. ``make views-readback-fails`` shows that the check fails on the fast
model read at the slow corner, ``make views-readback-shift-fails`` that it
fails on a slow shift model with the ``scan_out[3]`` arcs 50 ps late and
the setup arc of ``scan_in[7]`` removed, and ``make
views-readback-signoff-fails`` that it fails where sign-off's stream
figures are lowered by 50 ps. ``make views-paths`` reports the worst stream
output and ``scan_out[0]`` through the views, in flat timing and in
sign-off's timer on sign-off's own extraction.

On the views of release 2.0 (run 45) every port figure agreed with flat
timing within 8 ps in both modes and at both corners, flat timing agreed
with sign-off within 24 ps (the stream's setup and the ring outputs' setup
at the slow corner), and no port read more than 22 ps above sign-off through
the views (``ring_out_frame`` hold at the slow corner). On release 1.3's
views (run 38) the figures were 5 ps, 45 ps and 20 ps. Before
release 1.3 the slow corner failed in both modes on the stream outputs and
on ``scan_out[0]`` to ``[6]``, by up to 0.17 ns, for the reason given under
Port budgets. The slacks that the top sees on the scan ports through the
shift models of release 2.0 are, setup at the slow corner and hold at the
fast corner (run 45):

========================== ============ ========= ========
Ports                      Clock        Setup, ns Hold, ns
========================== ============ ========= ========
``scan_in[0]`` to ``[6]``  ``clk``      1.998     20.153
``scan_out[0]`` to ``[6]`` ``clk``      22.714    0.235
``scan_in[7]``             ``ring_clk`` 22.218    0.336
``scan_out[7]``            ``ring_clk`` 21.949    0.484
========================== ============ ========= ========

The setup slack of ``scan_in[0]`` to ``[6]`` is small because the chain
heads capture on the falling edge, 20 ns after the rising one, and the
tester's window takes 16 ns of that. At the slow corner the chip may take at
most about 18.0 ns from the clock edge at the reference register to these
pins, where a rising-edge head would allow about 38 ns. Their hold slack is
large for the same reason.

Placement and supplies
----------------------

The samples enter at the west edge, the stream leaves at the east edge, and
the ring, chirp strobe, clocks and resets are on the north edge west of the
north SRAM strip. The test pins are on the south edge. The adjacent decimator
should sit to the west and the range-FFT engine to the east.

The supply pins VDD and VSS are TopMetal1 straps that run north to south over
the whole core, VDD and VSS alternating every 37.8 um. Their width and pitch
are set in ``flow/config.tcl`` (``strap_top_width``, ``strap_top_pitch``), and
the DEF and the LEF of run 22 hold:

=========================== ========================= =========================
Strap                       VDD                       VSS
=========================== ========================= =========================
Layer, direction            TopMetal1, north-south    TopMetal1, north-south
Width                       2.2 um                    2.2 um
Pitch                       75.6 um                   75.6 um
Count                       31                        32
Centres, westmost, eastmost x = 66.78, 2334.78 um     x = 28.98, 2372.58 um
Extent                      y = 11.1 to 1489.5 um     y = 10.7 to 1489.5 um
=========================== ========================= =========================

The block draws nothing on TopMetal2, and its LEF holds no TopMetal2 shape.
The chip's grid must run TopMetal2 straps east to west over the block and
join every TopMetal1 strap of the same net that they cross with TopVia2.
Sign-off feeds each strap along its whole length, so the drop along our
straps between the chip's vias counts in the chip's share. We estimate that
part as small. At the workload's 36.0 mW of run 22 (typical corner, from ``make
power-ratio``) a strap carries about 1 mA and has 14 ohms from end to end
(0.021 ohm per square). Fed only at its two ends, its middle would sit about
1.7 mV (0.14% of 1.2 V) off its rail, and with TopMetal2 straps every 300 um
less than 0.1 mV.

The specification allows a static drop of 3% on each rail, shared between
the block and the chip, since their drops add. The block's own share, from
sign-off of run 22 at the workload's power, is:

======= =============================== ===============================
Rail    Drop inside the block, run 22   Left for the chip
======= =============================== ===============================
VDD     0.06% (0.73 mV)                 2.94%
VSS     0.05% (0.54 mV)                 2.95%
======= =============================== ===============================

Run 12 read 0.06% (0.70 mV) on VDD and 0.05% (0.64 mV) on VSS, so nearly
the whole budget is left for the chip's grid, from its supply to the
straps.

The abstract obstructs the block's drawn shapes on Metal2 to TopMetal1 one by
one rather than the whole outline, so a top router could find room between
them. The block's parasitics hold no top wire, so we ask the top to put a
routing blockage on those layers over the outline and to cross the block on
TopMetal2 alone.

Clocks
------

``clk`` (120 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other,
and both run at 25 MHz in scan shift. The insertion delay from each clock pin
to the block's rising-edge registers, for the chip's tree balancing, is
given below. It comes from ``make clock-report`` on run 22
(``build/checks/clock/slow.rpt`` and ``fast.rpt``), with the corner's
extracted SPEF and the constraints' driver at the pin, and each register's
arrival is taken midway between its early and late arrival.

=========== ========== ========= ========= ========= =========
Corner      Clock      Registers Min, ns   Mean, ns  Max, ns
=========== ========== ========= ========= ========= =========
slow        clk        8,971     1.884     2.006     2.088
slow        ring_clk   102       0.762     0.773     0.788
fast        clk        8,971     0.795     0.862     0.926
fast        ring_clk   102       0.361     0.374     0.391
=========== ========== ========= ========= ========= =========

The chip should take the mean as the block's insertion delay when it
balances the block's clock pin against the neighbours' registers. Every port
register of run 22 lies within 111 ps of its clock's mean at both corners.
The 276 falling-edge wrapper registers see the falling edge 1.912 to 2.044 ns
after the pin at the slow corner and 0.846 to 0.912 ns at the fast corner,
and the SRAMs' clock pins 1.897 to 2.011 ns and 0.817 to 0.872 ns.

Inside the block the ring handshake and the resets cross between the two
clocks, bounded to one core period by ``set_max_delay`` in the block's
constraints. In flat timing of the top, keep those exceptions and don't
declare the clocks with ``set_clock_groups``, which would lift the bound.

Port budgets
~~~~~~~~~~~~

The block assumes the following from its neighbours. An input delay is the
time from the clock edge at the reference register to the data at the
block's pin. An output delay is what the neighbour needs after the pin, for
its wire and setup. A minimum delay of 0 means that an input may not change
before the clock edge, and that the neighbour's hold at the pin is at most 0.
The slacks are those that the top sees through release 2.0's views (run
45), setup at the slow corner and hold at the fast corner.

========================================= ===== ====== ========== ======== ======== ========= ========
Ports                                     Dir   Edge   Clock      Max, ns  Min, ns  Setup, ns Hold, ns
========================================= ===== ====== ========== ======== ======== ========= ========
``smp_*``                                 in    west   clk        3.3      0.0      2.950     0.139
``chirp_start``                           in    north  clk        4.2      0.0      2.402     0.244
``m_axis_tready``                         in    east   clk        5.4      0.0      0.586     0.254
``m_axis_tdata``, ``tvalid``, ``tlast``   out   east   clk        5.4      0.0      1.454     0.255
``ring_in_*``                             in    north  ring_clk   18.0     0.0      16.927    0.297
``ring_out_*``                            out   north  ring_clk   18.0     0.0      20.128    0.279
========================================= ===== ====== ========== ======== ======== ========= ========

The test ports are timed against the clock of their chain (``scan_in[7]``
and ``scan_out[7]`` on ``ring_clk``, the others and ``test_mode`` and
``scan_en`` on ``clk``), with 40% of that clock's period in each mode. That
is 16 ns in shift and 3.333 ns on ``clk`` in functional mode. In shift they
were read back through the shift models (see Checks on the models). The
functional read-back leaves them out, and the functional models hold only
the hold checks of ``scan_in``. The resets have no budget of their own. Every
input is assumed to be driven by ``sg13g2_buf_4``, and every output sees
20 fF, or 50 fF on the stream outputs, which cross the analog region.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous to their clocks, and each is synchronized in
its own domain on both edges. A reset therefore takes effect only while its
clock runs, and each must stay low for at least three cycles of its clock,
at power-up as well. Either may be applied alone, with this result:

=============== ==================================================================
Reset alone     What the chip sees
=============== ==================================================================
``rst_n``       Within three ``clk`` cycles the datapath stops, ``m_axis_tvalid``
                falls, both record banks are freed and the registers return to
                their reset values. No sample and no strobe is taken while the
                core is in reset, or at the first two ``clk`` edges that see
                ``rst_n`` high. From the moment ``rst_n`` falls the node refuses
                every frame for itself. A frame whose byte 0 comes within two
                ``clk`` cycles plus two ``ring_clk`` cycles after ``rst_n`` rises
                is refused, and one that comes four ``clk`` cycles plus four
                ``ring_clk`` cycles after it or later is accepted. Frames for
                other nodes are still forwarded.
``ring_rst_n``  ``ring_out_frame`` and ``ring_out_data`` are 0 from the third
                ``ring_clk`` edge, so the ring is cut at this node. The datapath
                and the registers keep running. After the release the node
                forwards and decodes nothing until it sees ``ring_in_frame`` low
                at a ``ring_clk`` edge, the third edge that sees ``ring_rst_n``
                high or a later one.
=============== ==================================================================

The profile SRAMs keep their contents through a core reset and are unknown
at power-up, which is why the coupling enables reset to 0. In the four-state
simulation of run 22's routed netlist (``make reset-xcheck``) no control
output was unknown after the release, while ``m_axis_tdata`` stays unknown
until the first word. :doc:`interface` gives what each reset does to a ring
access in flight.

Test
----

In scan test ``test_mode`` is 1. The reset pins then reach the flops
directly, so the tester holds them high while it shifts, and ``scan_en``
opens every clock gate and shifts eight chains from ``scan_in[i]`` to
``scan_out[i]``. In functional use ``test_mode`` and ``scan_en`` must be 0.
The chains of run 22, from ``build/place/scan_chains.txt`` and the scan shift
simulation of the routed netlist (``make scan-shift``), are:

===== ========== ====== ============= ==============
Chain Clock      Flops  Falling-edge  Latency,
                        head          shift cycles
===== ========== ====== ============= ==============
0     clk        1,321  40            1,320
1     clk        1,322  40            1,321
2     clk        1,321  40            1,320
3     clk        1,321  39            1,320
4     clk        1,320  39            1,319
5     clk        1,321  39            1,320
6     clk        1,321  39            1,320
7     ring_clk   102    0             102
===== ========== ====== ============= ==============

Each ``clk`` chain starts with the falling-edge SRAM wrapper registers, so its
output follows its input after one cycle less than its length (the latency
above). At 25 MHz the longest chain takes 1,322 cycles, about 53 us, for each
load. ``scan_out``
passes through an AND with ``test_mode``, so it reads 0 while ``test_mode``
is low and shows the last flop of its chain in test mode, in capture as well.
The SRAMs are outside the chains and their BIST pins are tied inactive, so
scan does not test them.

Register ring
-------------

The block is one node of the ring. Its node number is the RTL parameter
``NODE``, which is 1 in this hard macro. It is fixed by synthesis, so a
second instance on the same ring, or another node number, needs a macro
built again with another value. Byte 0 of a frame carries the node number in
bits 5 to 0, and bytes 1 and 2 the register address (:doc:`interface`).

The node forwards every byte, idle bytes included, one ``ring_clk`` cycle
later, so it adds one cycle to the ring. Frames are seven bytes with at
least one idle byte between them. A frame to this node that starts at least
17 bytes after the previous accepted one, or 23 after a profile access, is
accepted while the core is ready. One that starts sooner may be refused,
which costs time but no data, and the master resends any frame that comes
back without the accept bit. At 25 MHz, 17 bytes take 680 ns, so a master
can reach this node's registers at most about 1.47 million times a second.

Pin order
---------

Pins are 0.2 by 1.0 um and reach 1 um into the die from its edge. The order
is set in ``flow/config.tcl`` and explained in :doc:`floorplan`. For this
page we listed the pins of run 22's DEF by position, and the DEF and the LEF
place all 135 signal pins exactly so.

====== ======= ======== ====================================================== =========================
Edge   Layer   Pitch    Order                                                  Centres, run 22
====== ======= ======== ====================================================== =========================
West   Metal3  5.04 um  south to north: ``smp_valid``, ``smp_rx[0]``,          y = 685.02 to 816.06 um
                        ``smp_rx[1]``, then ``smp_i[n]`` and ``smp_q[n]`` in
                        pairs from n = 0 to 11
East   Metal3  5.04 um  south to north: ``m_axis_tdata[0]`` to ``[31]``,       y = 584.22 to 916.86 um,
                        ``m_axis_tvalid``, ``m_axis_tready``,                  ready at 750.54 um
                        ``m_axis_tlast``, ``m_axis_tdata[32]`` to ``[63]``
North  Metal2  4.80 um  west to east: ``rst_n``, ``clk``, ``chirp_start``,     x = 292.80 to 398.40 um
                        ``ring_rst_n``, ``ring_clk``, ``ring_in_frame``,
                        ``ring_in_data[0]`` to ``[7]``, ``ring_out_frame``,
                        ``ring_out_data[0]`` to ``[7]``
South  Metal2  4.80 um  west to east: ``test_mode``, ``scan_en``, then         x = 304.80 to 386.40 um
                        ``scan_in[n]`` and ``scan_out[n]`` in pairs from
                        n = 0 to 7
====== ======= ======== ====================================================== =========================

Ready sits in the middle of the stream word because it drives the selects of
every bit of the output register and its skid register.

Not checked
-----------

=================================== ==================================================================
Item                                Reason
=================================== ==================================================================
Metal density                       The block's GDS holds no fill, so the kit's density rules would
                                    judge the bare wiring, and the DRC run leaves them out. Fill and
                                    its density check belong to the chip, over the whole die. Fill
                                    over the block adds capacitance that the SPEF does not hold.
Inside the SRAMs                    Sign-off takes the kit's SRAMs as black boxes in DRC and LVS, since
                                    they are the kit's own, and checks only their pins and the spacing
                                    and shorts to their metal.
                                    The chip's DRC of the merged GDS is the first to look inside them.
Output budgets at the mean          The budgets count as sign-off reads them, from the reference
                                    register's late arrival for setup and early arrival for hold. The
                                    views were not read back with the neighbours at the mean arrival,
                                    where outputs lose half the spread (see Port budgets).
Typical corner                      The views were read back at the slow and fast corners only, since
                                    no model is written at the typical corner.
Test pins between modes             ``test_mode`` and ``scan_en`` are constant in every model, so their
                                    changes between shift, capture and functional use are not timed
                                    through the views.
GDS against LEF                     Only the LEF's pins were compared with the DEF (see Pin order),
                                    not its obstructions with the GDS.
=================================== ==================================================================
