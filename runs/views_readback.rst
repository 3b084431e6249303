Hand-off views read back
========================

We made the hand-off views from the final layout of run 12 (RTL of commit
5932ee5) and read them back as the SoC top reads them. The layout, its GDS
and the sign-off run of run 12 were copied into a build folder of their own,
and the views and checks ran there with four threads.

.. code-block:: text

   make BUILD=<folder> views                                       31 s, four sessions one after another
   make BUILD=<folder> READBACK_SIGNOFF=<run 12> views-readback    7 s, two flat and two top sessions
   make BUILD=<folder> views-readback-fails                        1 s

Parasitic corners
-----------------

The kit has min, nom and max rules for the router's extractor beside the
nominal rules that the flow uses. The extractor reads all of them, but they
give 2.2 to 2.8 times the capacitance of the nominal rules and of sign-off's
own extraction, and as much on the long nets. We kept the nominal rules and the
capacitance scaling of 1.12 and 0.88 that sign-off uses. The kit's rule sets
only confirm the spread, since their max and min give 1.115 and 0.885 times
their nom in total.

The comparison showed a second fault. The platform's ``setRC.tcl`` gives each
cut a resistance of 2 ohms, a tenth of the technology LEF's 20 ohms, and the
database keeps that value into the final extraction. Sign-off extracts with
the LEF's values, so our SPEF had a fifth of sign-off's resistance at the
median, and the clock trees arrived early. For this record the view script
set every cut to the LEF's resistance before it extracted, and the
resistance then agreed with sign-off's within 1% at the median. Since then
every stage of the flow and the final extraction take the LEF's values
(``flow/parasitics.tcl``), and the views copy the final SPEF.

The three nets of most capacitance, and the whole layout (capacitance in fF
and pF, resistance in ohms):

===================================== ============== ============== ============== ===========
Extraction                            scan_en_2_16   net13012       net8311        All nets
===================================== ============== ============== ============== ===========
Nominal rules, cuts at 2 ohms (flow)  427 fF, 1493   404 fF, 1463   393 fF, 1314   581.9 pF
Nominal rules, LEF cuts (views)       427 fF, 2879   404 fF, 2309   393 fF, 2268   581.9 pF
Kit's min rules                       960 fF         936 fF         971 fF         1302.2 pF
Kit's nom rules                       1088 fF        1035 fF        1072 fF        1471.6 pF
Kit's max rules                       1213 fF        1151 fF        1191 fF        1641.1 pF
Sign-off, typical                     433 fF, 2897   409 fF, 2319   398 fF, 2284   565.9 pF
===================================== ============== ============== ============== ===========

Read-back
---------

The top netlist holds ``tethys_demux`` as its only instance, and each corner
is read in a session of its own with the LEF and that corner's model. The
budgets of ``constraints/func.sdc`` are applied at the top's ports, counted
from the block's reference register as ``doc/integration.rst`` describes, and
the clocks are propagated. Flat timing reads the routed layout, the view SPEF
and ``constraints/func.sdc`` in the router, with sign-off's reference
registers. The router's own choice (``u_streamer.g_slot[4].word[42]`` at the
slow corner, against sign-off's ``u_streamer.m_axis_tdata[33]``) credits the
stream outputs 78 ps less shared clock path.

Worst slack in ns of every interface. The flat output figures include the
clock path that the output register shares with the reference register (up
to 0.226 ns at the slow corner), which the top can't credit. Less that
credit, every port's figure through the views lies within 7 ps of flat
timing.

========== ===== ========== ========== ============= ========== ========== =============
Interface  Check Slow views Slow flat  Slow sign-off Fast views Fast flat  Fast sign-off
========== ===== ========== ========== ============= ========== ========== =============
smp_*      setup 3.153      3.149      3.161         4.173      4.170      4.173
smp_*      hold  0.586      0.590      0.587         0.203      0.206      0.207
chirp      setup 2.669      2.665      2.665         3.401      3.399      3.398
chirp      hold  0.529      0.533      0.534         0.173      0.175      0.176
ready      setup 0.595      0.592      0.605         1.838      1.836      1.839
ready      hold  0.670      0.675      0.669         0.232      0.235      0.234
stream     setup 1.443      1.673      1.663         2.188      2.258      2.288
stream     hold  0.378      0.566      0.597         0.119      0.185      0.216
ring_in_*  setup 16.420     16.418     16.450        19.724     19.723     19.731
ring_in_*  hold  0.562      0.564      0.571         0.197      0.198      0.201
ring_out_* setup 19.680     19.753     19.756        21.017     21.043     21.053
ring_out_* hold  1.185      1.237      1.271         0.389      0.413      0.428
========== ===== ========== ========== ============= ========== ========== =============

Flat timing and sign-off agree within 13 ps on the sample, chirp and ready
inputs, 31 ps on the ring inputs and 44 ps on the ring outputs. On
``m_axis_tvalid`` the router credits 81 ps less shared clock path than
sign-off for the same path, which sets the check's 0.1 ns tolerance against
sign-off.

Before and after
----------------

The views that the previous script wrote on run 12 came from the SPEF with
2-ohm cuts. Read back against flat timing on sign-off's resistance, and with
their own SPEF against sign-off, they gave:

================================================= ============ ===========
Figure                                            Before       After
================================================= ============ ===========
Mean ``clk`` arrival at the reference, slow       -3.4%        +0.6%
Mean ``clk`` arrival at the reference, fast       -8.8%        +0.4%
Mean ``ring_clk`` arrival, slow and fast          -5.5, -12.1% +0.4, +0.5%
Worst port figure against flat, slow              0.094 ns     0.007 ns
Worst port figure against flat, fast              0.100 ns     0.004 ns
Port figures off by more than 25 ps, each corner  225 of 228   0
================================================= ============ ===========

The old models agreed with flat timing on their own SPEF within 6 ps, so the
model writing was sound and the parasitics were not.

Findings on the models
----------------------

* The setup and hold checks of a model hold the block's 5% derates, but its
  clock-to-output arcs and its insertion delays hold none (a model written
  without derates had the same arcs). The top must derate the instance as a
  cell and leave its checks alone, and the read-back does so.
* The models hold the functional mode only, and ``scan_out`` has no arcs.
  Shift timing at the top needed the netlist, the SPEF and the shift SDC
  until the shift models below were added.
* With ideal clocks the router set the model's insertion delay of
  ``ring_clk`` at its pin as a negative latency, but not that of ``clk``, and
  the ring ports came out 0.83 ns off. The check uses propagated clocks.

Proof of failure
----------------

The fast model read at the slow corner fails on 226 of 228 figures:

.. code-block:: text

   FAIL m_axis_tdata[4] max views 3.357 flat 1.673 credit 0.226
   FAIL m_axis_tdata[4] min views -1.113 flat 0.802 credit 0.226
   FAIL smp_i[0] max views 2.935 flat 3.517 credit 0.000
   views-readback slow: FAIL, 226 figures off

Run 22
------

``make signoff`` of run 22 (``release.rst``) read the views of the released
layout back against flat timing and against its own sign-off run. The views
agreed with flat timing within 9 ps at the slow corner and 5 ps at the fast
corner, and the clock arrival at the reference registers within 2.1% of
sign-off's. At the fast corner every comparison passed. At the slow corner
131 figures of the stream outputs missed the comparison of flat timing with
sign-off, which allows 0.10 ns:

.. code-block:: text

   interface check   views    flat  credit     gap sign-off     gap
   stream    setup   1.239   1.302   0.054  -0.009    1.456  -0.172
   stream    hold    0.502   0.552   0.054  +0.005    0.679  -0.137
   FAIL m_axis_tdata[23] max flat 1.391 sign-off 1.564
   views-readback slow: FAIL, 131 figures off

Sign-off's timer reads up to 0.17 ns more slack on these paths than the
router does, both from the same reference register
(``u_rotator.table_index[1]`` in the south band). On run 12 the largest such
gap was 0.08 ns. We then timed ``m_axis_tdata[63]`` on run 23's layout with
the same SPEF and ``constraints/func.sdc`` in the router and in OpenROAD's
timer, which sign-off also uses, each with the reference register that the
constraints pick in that session:

.. code-block:: text

   router   u_fft.even_i[0][10]/CLK            10.2383 (early)   CRPR 0.1007   slack 1.5581
   OpenROAD u_coupling.g_delay[1].contents[40]  10.4386 (late)    CRPR 0        slack 1.6573

For an output budget the router takes the reference register's early clock
arrival and credits the clock path that it shares with the output register,
while OpenROAD's timer takes the late arrival and credits nothing. The gap is
the reference register's early-to-late spread from the 5% derates, 0.20 ns at
the slow corner, less the router's credit. With the clock plan the stream
registers share only the first two buffers after the port with the
reference register, so the credit fell to 0.05 ns and the gap grew. The
views read the stream the router's way, so a top that times them sees the
stream up to 0.17 ns tighter than the block's sign-off. The check compares
the two timers as they are and stays failed, and the miss stands in
``signoff/pending``.

Shift models
------------

The SoC top times its scan chains through the block, so ``make views`` now
also writes a model of scan shift for each corner
(``tethys_demux_shift_slow.lib`` and ``tethys_demux_shift_fast.lib``), each
in a session of its own and from ``constraints/shift.sdc`` without its
``set_driving_cell`` lines. The router's model writer times one set of
constraints and has no mode option, so a single model per corner would have
meant merging two generated files by hand. ``make views-readback`` reads the
shift models back against flat shift timing at both corners, with the same
comparison and the same limits as the functional models.

The figures below come from a build of commit dcbcc46 in a worktree of its
own (synthesis to GDS in 4 minutes at four threads), with a sign-off timing
run of that layout alone (``--only slack``, 4 minutes). Its functional
read-back gave exactly run 22's figures, reference registers included.

.. code-block:: text

   make TOOL_THREADS=4 views                                                   17 s for the two shift models
   signoff run signoff/tethys_demux.toml --only slack -j 4 --out build/signoff/slack  4 min
   make TOOL_THREADS=4 READBACK_SIGNOFF=build/signoff/slack views-readback     19 s, four flat and four top sessions
   make TOOL_THREADS=4 views-readback-shift-fails                              4 s

Both models hold the scan arcs, and no arcs on ``test_mode`` and
``scan_en``, which the shift constraints hold at 1:

.. code-block:: text

   7 scan_in[0-6] hold_falling      1 scan_in[7] hold_rising     14 scan_out[0-6] rising_edge
   7 scan_in[0-6] setup_falling     1 scan_in[7] setup_rising     2 scan_out[7] rising_edge

Each ``scan_out`` has two clock-to-output groups, one with the early and one
with the late times. The values are plausible. At the smallest clock slew
and a 1 fF load ``scan_out[0]`` follows ``clk`` after 2.86 ns at the slow
corner and 1.22 ns at the fast one, which is the clock insertion of about
2.0 and 0.86 ns plus the flop, the AND with ``test_mode``, a hold delay cell
and the port buffer. ``scan_in[0]`` has a setup time of -0.44 ns and a hold
time of 0.78 ns to the falling edge at the slow corner, as the clock
insertion to the falling-edge chain heads is longer than the path from the
pin.

Worst slack in ns of every interface in shift mode, with the router's own
reference registers. The sign-off columns come from the run with sign-off's
reference registers. That run moves the views' figures by up to 7 ps, and
the flat output figures by up to 39 ps, as the credit of the shared clock
path changes with the register.

============== ===== ========== ========== ============= ========== ========== =============
Interface      Check Slow views Slow flat  Slow sign-off Fast views Fast flat  Fast sign-off
============== ===== ========== ========== ============= ========== ========== =============
smp_*          setup 22.324     22.319     22.339        23.228     23.225     23.231
smp_*          hold  0.484      0.490      0.488         0.184      0.187      0.187
chirp          setup 22.014     22.009     21.998        23.120     23.117     23.112
chirp          hold  0.965      0.971      0.981         0.290      0.294      0.297
ready          setup 21.786     21.781     21.795        22.982     22.979     22.984
ready          hold  0.627      0.632      0.631         0.211      0.214      0.215
stream         setup 22.312     22.376     22.523        23.171     23.198     23.262
stream         hold  0.495      0.591      0.679         0.180      0.214      0.260
ring_in_*      setup 18.994     18.993     19.021        22.002     22.001     22.009
ring_in_*      hold  0.903      0.904      0.918         0.298      0.299      0.304
ring_out_*     setup 21.657     21.706     21.724        22.997     23.022     23.032
ring_out_*     hold  1.055      1.101      1.116         0.352      0.374      0.384
scan_in[0:6]   setup 2.130      2.125      2.117         3.185      3.182      3.179
scan_in[0:6]   hold  20.762     20.767     20.768        20.196     20.200     20.200
scan_out[0:6]  setup 22.521     22.613     22.736        23.243     23.295     23.337
scan_out[0:6]  hold  0.629      0.708      0.819         0.228      0.269      0.309
scan_in[7]     setup 22.018     22.017     22.007        23.133     23.132     23.129
scan_in[7]     hold  1.178      1.180      1.191         0.361      0.362      0.366
scan_out[7]    setup 22.267     22.317     22.328        23.179     23.203     23.211
scan_out[7]    hold  1.022      1.067      1.104         0.351      0.373      0.390
============== ===== ========== ========== ============= ========== ========== =============

Less the credit of the shared clock path, the views agreed with flat timing
within these figures (largest difference of any port):

=========== ============ ============== ===============================
Mode        Corner       Every port     Scan ports
=========== ============ ============== ===============================
func        slow         9 ps (stream)  not timed
func        fast         5 ps (stream)  not timed
shift       slow         9 ps (stream)  7 ps (``scan_out[0:6]`` setup)
shift       fast         5 ps (stream)  4 ps (``scan_out[0:6]`` setup)
=========== ============ ============== ===============================

Without a sign-off run named, all four sessions pass. Against the sign-off
run, the fast corner passes in both modes, and the slow corner fails in both
on the known gap of the stream outputs (131 figures, up to 0.172 ns). In
shift mode ``scan_out[0]`` to ``[6]`` add 14 figures, up to 0.161 ns:

.. code-block:: text

   scan_out      setup  22.515  22.576   0.054  -0.007   22.736  -0.161
   scan_out      hold    0.636   0.685   0.054  +0.005    0.819  -0.134
   FAIL scan_out[0] max flat 22.582 sign-off 22.742
   views-readback shift slow: FAIL, 145 figures off

The cause is the stream's. The scan outputs' budget counts from the same
reference register (``u_rotator.table_index[1]``, early 1.899 ns and late
2.099 ns), and the router's path to ``scan_out[0]`` takes its early arrival
and credits 54 ps of shared clock path:

.. code-block:: text

   1.8987   41.8987 ^ u_rotator.table_index[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0543   41.7030   clock reconvergence pessimism
  22.5821   slack (MET)

With the late arrival and no credit, as sign-off's timer takes it, that is
22.728 ns against sign-off's 22.742 ns. ``scan_out[7]`` counts from a
``ring_clk`` register, whose spread is 77 ps, and stays within 36 ps of
sign-off.

``scan_in[0]`` to ``[6]`` have only 2.13 ns of setup slack at the slow
corner, because their chain heads capture on the falling edge of ``clk``,
20 ns into the 40 ns shift period, and the tester's window of
``constraints/shift.sdc`` takes 16 ns of that.

Proof of failure, shift models
------------------------------

``make views-readback-shift-fails`` copies the slow shift model, delays both
clock-to-output groups of ``scan_out[3]`` by 50 ps and removes the setup
arc of ``scan_in[7]``. Sign-off's figures are left out of the flat table for
this target, so only the views are judged. The check fails on exactly those
three figures:

.. code-block:: text

   scan_out      setup  22.462  22.576   0.054  -0.060        -       -
   ring_scan_in  setup       -  22.017   0.000       -        -       -
   FAIL scan_out[3] max views 22.462 flat 22.576 credit 0.054
   FAIL scan_out[3] min views 0.719 flat 0.721 credit 0.054
   FAIL scan_in[7] max no path through the views, flat 22.017
   views-readback shift slow: FAIL, 3 figures off

Before this change a port without a path through the views stopped the top
session with an error. It now counts as a failed figure, so the report names
every such port.

Not checked
-----------

The top was not timed at the typical corner. The changes of ``test_mode``
and ``scan_en`` between shift, capture and functional use are not timed
through any model, since every model holds them constant. The GDS and the
LEF were not checked against the layout beyond the top's link, in which the
LEF's pins matched the model's and the netlist's. The views in the main
build folder were not made again here, and the shift figures come from the
worktree's build of dcbcc46 alone, with a sign-off run of the slack check
only. The check reads sign-off's ``report.json`` and its timing tables,
whose form follows the sign-off command, and CI does not run it.

``make views-readback`` keeps a flat table made with a sign-off run when it
is later called without one, because the table depends only on the
sign-off report that exists. The figures without sign-off above were
therefore made after the flat tables were deleted.

Later
-----

Release 1.3 counts the views' budgets as sign-off counts them and closes the
miss above (``views_budgets.rst``, runs 38 and 39).
