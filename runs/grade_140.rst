Release 3.0: the 140 MHz grade (runs 54 on)
============================================

Release 3.0 is the block with release 2.1's IQ_SWAP folded into the sources,
laid out once at 140 MHz (7.143 ns) on release 2.0's outline and pins, and
signed off at 140 MHz and at 120 MHz. The ports keep their budgets in
nanoseconds, so the stream's ready input now has 7.143 - 5.4 - 0.25 =
1.49 ns to its flops.

=== ======= ===================================================================
Run Commit  Layout
=== ======= ===================================================================
54  f5cdeb6 the folded RTL through the flow of release 2.0 at 140 MHz
55  f5cdeb6 as run 54, with the SRAMs on a clock branch of their own (the
            work tree of 50f1549)
56  be0a898 run 55 with the SRAM leaves' nets renamed, with sign-off's power,
            slack and clocks
57  9c385ee the spare plan after release 2.1's change, leaves of seven sinks
58  9a88531 the layout's tighter bound on the ring crossings
59  ad69423 the canceller's pairwise sums, with the project's checks
60  e05ced5 the history, polyphase and FFT selects a cycle earlier and ready
            in the streamer's last choices; RTL freeze
61  1a24449 record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
            checkout with an empty build folder; its 120 MHz half stopped
            and run again without DRC and LVS
62  8849809 the SRAM branch below the tree's first buffer
=== ======= ===================================================================

Each run is ``make final`` at 140 MHz in a copy of the work tree of the
commit given, run 54 from an empty build folder and each later one from the
stage whose inputs changed. Slacks are the flow's, on its own extraction,
unless they are marked as sign-off's, which come from ``signoff run
--only`` on the same layout.

The first look at 140 MHz (run 54)
----------------------------------

Release 2.0's scripts took the folded RTL to a routed layout at 140 MHz with
no change. The worst setup slack was -0.689 ns at the slow corner, against
+0.331 ns at 120 MHz in release 2.1.1, close to the 1.19 ns that the shorter
period takes away. Hold, shift mode and the fast corner were met. Grouped
by the units at the ends of the 507 failing paths:

=============================== ========= ==========================================
Paths                           Endpoints Worst, routed (placed, ideal clocks)
=============================== ========= ==========================================
SRAM read, record macros        256       -0.496 ns (-0.306)
SRAM read, profile macros       128       -0.334 ns (-0.375)
canceller products              57        -0.689 ns (-0.096)
history into the polyphase bank 24        -0.228 ns (-0.080)
stream ready into the data      19        -0.037 ns (+0.123)
polyphase into the FFT          12        -0.227 ns (-0.013)
rotator products                10        -0.389 ns (+0.127)
=============================== ========= ==========================================

The SRAM read path cannot be mended by logic. The macro's clock-to-output
at the slow corner is 6.4 to 6.7 ns, 6.76 ns with the 5% derate on the
read data's load, and the capture register must see the data within
7.143 ns less the 0.25 ns uncertainty and its own setup time. Placed
timing with ideal clocks already read -0.31 to -0.38 ns there. Routing made
the logic paths 0.4 to 0.6 ns worse than placement, most of it clock skew
between gated branches.

An SRAM clock branch (run 55)
-----------------------------

The requests reach the macros from falling-edge registers half a cycle
ahead of the macro's edge, and the macro's setup times are negative (about
-0.7 ns on address and enables at the slow corner), so the request side has
time to give. The macros' clock pins therefore leave the tree after it is
built (``flow/cts.tcl``): each band gets a root buffer in the west strip,
and each macro a leaf buffer 20 um from its clock pin. The macros are now
clocked 1.2 ns ahead of their capture registers at the slow corner:

.. code-block:: text

      0.201    0.201 ^ clk (in)
      0.327    0.528 ^ clock_root_macro_north/X (sg13g2_buf_16)
      0.188    0.716 ^ clock_macro_leaf_g_record_0_u_macro_u_macro/X (sg13g2_buf_8)
      6.763    7.480 ^ g_record[0].u_macro.u_macro/A_DOUT[26]
      ...
      0.002    9.094 ^ g_record[0].u_macro.rdata[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
               0.916   slack (MET)

No SRAM read path remains within 0.4 ns of failing, and with them gone the
repairs mended much of the rest:

=================================== ============== ==============
Figure                              Run 54         Run 55
=================================== ============== ==============
Setup, slow, func (worst/total)     -0.689/-142.3  -0.210/-3.06
Setup, slow, shift                  +0.692         +0.663
Hold, fast                          +0.149         +0.124
Worst path                          canceller      canceller
Cells placed and routed             not kept       72,060
Detailed-route markers              0              0
=================================== ============== ==============

Run 55's failing paths are the canceller's products (-0.210 ns), and within
0.2 ns of failing lie the stream's ready into the data flops, the
polyphase into the FFT, the history into the polyphase bank and the
rotator. The request side of the SRAMs is now the closest half-cycle path
(``u_record_writer.write_data[0]`` into the wrapper's falling-edge register,
+0.162 ns). Run 54's cell count was overwritten by run 55 in the same build
folder and is missing.

Spares, crossings and the canceller (runs 56 to 59)
---------------------------------------------------

Run 56 is run 55 rebuilt after the leaves' nets were renamed, since sign-off's
power run builds a gate-level netlist that can't hold a cell and a net of one
name. Sign-off then read 28.015 mW at the 140 MHz workload and setup at
-0.141 ns, with clocks and electrical passing.

Run 57 took the spare plan of ``doc/floorplan.rst`` (97 groups, four mux2
each, the west strip full near the input) and clock and reset leaves of
seven sinks. The flow's worst slack went to -0.159 ns, and power rose to
28.221 mW. Sign-off found a new worst path on the ring crossing, which the
flow had met at placement with 0.49 ns in hand:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13898 ns (at least 0),
        u_ring.ring_address[6]$_DFFE_PP_/Q to u_regs.ring_rdata[3]$_DFF_P_/D

The layout now bounds the crossings 0.5 ns inside the constraints' 7.143 ns
(``flow/timing.tcl``). In run 58 that path read +0.469 ns against the real
bound, and the canceller's operand selection and products were left at
-0.29 ns in sign-off.

Run 59 took the canceller's products as four pairwise sums and the weight
operands registered twice, each copy driving half the multiplier rows
(+182 flops, 4.2% more canceller area, no added cycle). It is the first
layout to meet setup at 140 MHz:

=================================== =========== =========== ===========
Figure                              Run 57      Run 58      Run 59
=================================== =========== =========== ===========
Setup, slow, func, flow             -0.159      -0.302      +0.007
Setup, sign-off                     -0.139      -0.288      +0.010
Hold, sign-off                      +0.125      +0.146      +0.149
Power at the workload, sign-off     28.221 mW   not run     28.048 mW
=================================== =========== =========== ===========

On run 59 the project's checks passed: the scan shift through all eight
chains, the four-state reset check, the clock report (skew 0.177 ns slow,
0.092 ns fast, port registers within 108 ps of their mean), the power
ratios at 140 MHz (idle 11.5%, two receivers 57.3%), the floorplan check
and ``make lef-compare`` against release 2.0's LEF (outline and 137 pins the
same). The views' read-back was not run, since it needs a whole sign-off.
The SRAMs lead their wrapper registers by 1.38 to 1.54 ns at the slow corner
and 0.52 to 0.63 ns at the fast one (``make clock-report``). Its worst
paths were the stream's ready into the data flops (+0.007 ns), the
canceller's band select into its weight copies (+0.105 ns), and the
rotator, the history and the polyphase bank near +0.19 ns.

Selects a cycle earlier and ready (run 60)
------------------------------------------

Three unit crossings were retimed inside their stages, since the bench holds
every latency to the cycle. The history registers the branch as one-hot,
the polyphase bank's pairs are rows of the coefficients chosen by it, the
bank's output stage registers the FFT's first-stage operand select, and
``m_axis_tready`` makes only the last choices in the streamer (the output
gate's enable, the next tvalid and the next skid valid). Sign-off on run 60:

=================================== =========== ===========
Figure                              Run 59      Run 60
=================================== =========== ===========
Setup, slow, func, sign-off         +0.010      +0.128
Hold, sign-off                      +0.149      +0.149
Power at the workload, sign-off     28.048 mW   27.948 mW
Worst path after routing, flow      ready into  ready into
                                    tdata[10]   the output
                                    (+0.007)    gate (+0.115)
=================================== =========== ===========

Every logic path met at placement with ideal clocks (worst +0.062 ns), and
the RTL was frozen at e05ced5 (``runs/rtl_freeze.rst``).

The rotator
-----------

The rotator missed by 0.389 ns in run 54 and was left unchanged. A fifth
rotator stage was tried in a scratch copy in eight versions, with the
coupling unit's profile request a cycle earlier to keep the latency. The
bench passed, but the product stage placed at no more than +0.29 ns, since
synthesis built the shorter products smaller rather than faster, and the
widest version cost 0.71 mW. A 1.5 ns synthesis margin on the rotator's
paths in another scratch copy placed them at +0.594 ns and routed them at
+0.525 ns, for 6.7% more rotator area. Neither was taken: after routing the
rotator was within the period by 0.19 ns in run 59 and by 0.33 ns in run
60, once the other changes had freed the repairs.

Record run 61
-------------

Run 61 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
1a24449 with an empty build folder. It rebuilt run 60's layout byte for byte
(final DEF SHA-256 99f626d8...), and sign-off gave SIGNOFF PASS for
``tethys_demux_140`` with 29 checks, the lock included, and wrote its figures
to ``runs/signoff.csv``:

=================================== ==================================
Figure at 140 MHz                   Run 61
=================================== ==================================
Setup, slow, func and shift         +0.128 ns, +0.636 ns
Hold, fast                          +0.149 ns
Power at the workload               27.948 mW (clock network 5.70 mW)
Static IR drop                      0.086%
Clock skew, port registers          0.231 ns, 0.094 ns
Mutants, control, lines, branches   26 of 30 (86.7%), 20 of 20, 99.91%, 99.65%
DRC, LVS                            0 markers with the extra rules, clean
=================================== ==================================

Every project check passed but the views' read-back: the scan shift
through all eight chains, the four-state reset check, the clock report, the
power ratios at 140 MHz (idle 11.7%, two receivers 57.1%), the floorplan
check and ``make lef-compare`` against release 2.0's LEF, built from its
commit (outline and 137 pins the same). ``make views-readback`` failed on
every port of ``clk``, by 37 to 48 ps between the views and flat timing:

.. code-block:: text

   smp       setup   2.136   2.094   0.000  +0.043    2.094  +0.010
   stream    setup   0.430   0.481   0.000  -0.052    0.488  -0.028

The SRAM branch's two roots hung on the ``clk`` pin's net beside the tree's
first buffer, which slowed the pin's edge under the chip's driver, while the
views are written without it. Sign-off's DRC with the kit's extra rules took
89 minutes, so the 120 MHz half, which would have run it again on the same
GDS, was stopped at its start to fit the session. It was run again with
``--record --only`` every group but DRC, LVS and antenna, with its own
output folder, and all 26 groups run passed: setup +0.845 ns, hold
+0.149 ns, and 24.867 mW at the 120 MHz workload against the 25.0 mW goal,
which leaves 0.13 mW. Mutant 28 of the draw (``u_polyphase.index_phase[2]`` stuck
at 1 in the FFT's completion select) survives: it only starts a transform
early, which no streamed word shows, and the locked testbench has no case
that can tell.

The SRAM branch below the first buffer (run 62)
-----------------------------------------------

Run 62 hangs the two roots on the first buffer's output (``flow/cts.tcl``).
The views then read within 3 ps of flat timing on every port, and the clock's
mean arrival at the slow corner fell from 2.47 to 2.25 ns. One port is left
over the read-back's bar against sign-off, ``m_axis_tdata[26]``'s hold at the
slow corner (views 0.739 ns, sign-off 0.712 ns, 27 ps against the 25 ps
allowed), in func and shift alike. Sign-off at 140 MHz, by groups: setup
+0.138 ns, hold +0.148 ns, 27.808 mW. ``make clock-report`` passed, with
the macros 1.37 to 1.52 ns ahead of their capture registers at the slow
corner and 0.54 to 0.63 ns at the fast one, and a skew of 0.212 ns (slow)
over the registers. Run 62 is main's layout, and the
record and release runs of release 3.0 are still to be made on it.

