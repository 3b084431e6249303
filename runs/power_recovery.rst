Power recovery for release 1.1
==============================

Release 1.0 (commit aff37e0) signs off at 29.38 mW on the testbench's
workload, and release 1.1 aims at 25.0 mW or less with every other target
kept. This record starts from where that power goes.

Where release 1.0's power goes
------------------------------

``make power-breakdown`` (``scripts/power_breakdown.tcl``, in OpenROAD) reads
sign-off's own power table of every instance (``power/instances.tsv``), its
database of the layout, its typical SPEF and its activity file, and sorts the
instances by class and unit. The clock network is walked from the clock
ports: the planned region roots and trunk, the tree ahead of the clock gates,
leaf buffers of registers without a gate, the gates, and the buffers behind
them. It also times the registers again with every pin but the clock held
still, which gives the share of the registers' power that their clock pins
take. It was run on the folder of run 23, the release run of aff37e0:

.. code-block:: text

   class                          cells internal_mw switching_mw leakage_mw  total_mw
   clock_behind_gates               458     0.340     0.431     0.000     0.772
   clock_gates                      225     0.475     0.030     0.000     0.506
   clock_leaf_behind_gates         1897     0.720     0.829     0.001     1.549
   clock_leaf_without_gate           54     0.150     0.116     0.000     0.266
   clock_roots_and_trunk             10     0.177     0.172     0.000     0.349
   clock_tree_ahead_of_gates        158     1.034     0.937     0.000     1.971
   hold_cells                       561     0.055     0.033     0.000     0.088
   logic                          39886     2.853     5.075     0.005     7.933
   port_buffers                     129     0.027     0.011     0.000     0.038
   registers                       9349    11.342     1.162     0.007    12.511
   repair_buffers                  6773     0.364     2.083     0.001     2.448
   sram_macros                        6     0.948     0.002     0.002     0.952
   total                         188412    18.485    10.882     0.017    29.384
   register_clock_pins 5.968 mW (internal power with only the clock moving, within registers)

Fill, antenna, scan-enable and reset cells take under 0.002 mW together.
Glitch power is not in the figure, because sign-off's activity comes from a
simulation without cell delays, and it was not estimated here.

The registers take 12.5 mW, and 6.0 mW of that is their clock pins. The other
6.5 mW is data: a register whose Q moves, and a gated register whose D moves
while its clock is held low. In the kit's scan flop an edge of D with the
clock low costs about 0.02 pJ, twice a clock edge, because the master latch
is then open. Most gated banks here sit on a bus that moves with every
sample.

The clock network takes 5.41 mW, 1.97 mW of it in the tree ahead of the 225
gates, which runs at full rate, and 2.3 mW behind the gates. The 2,019 leaf
buffers drive 4.9 registers each on average, under the fanout limit of 8,
because many gated groups are small and the clock plan splits them by
region.

The repair buffers that timing-driven placement inserted (6,229 named
``rebuffer``) take 2.2 mW, more than all hold cells, port buffers and
scan-enable and reset trees together.

By unit, in mW (clock network, repair and hold cells are ``top_level``):

=============== ========= ====== ====== ======
Unit            Registers Logic  Gates  Total
=============== ========= ====== ====== ======
top_level       0.000     0.001  0.000  7.474
u_fft           2.780     1.715  0.078  4.573
u_polyphase     1.557     2.709  0.031  4.297
u_canceller     1.659     2.023  0.047  3.729
u_history       2.974     0.085  0.024  3.083
u_rotator       0.939     1.233  0.022  2.194
g_record        0.426     0.000  0.016  1.400
u_streamer      0.578     0.102  0.052  0.732
u_coupling      0.572     0.035  0.019  0.626
u_input         0.472     0.021  0.034  0.527
u_record_writer 0.290     0.005  0.012  0.307
u_regs          0.106     0.002  0.162  0.270
=============== ========= ====== ====== ======

``g_record`` holds the four record SRAMs (0.95 mW). The largest items, in
order:

#. Registers of the history lines (2.97 mW). Each receiver's line shifts all
   16 entries of 24 bits on every one of its samples, so 384 registers load
   where one entry of new data arrives.
#. The clock tree ahead of the gates with roots and trunk (2.32 mW), at full
   rate in every cycle, and the 225 gates themselves (0.51 mW).
#. FFT registers (2.78 mW), clocked at 6% of cycles on average but with D
   pins moving 29 million times a second each. The seven vector registers of
   every receiver all sit on the polyphase output, and the first radix-2
   stage reads the bank and the current sample in every cycle but loads only
   when a vector completes.
#. Repair buffers (2.45 mW with those of fanout, slew and load repair).
#. Logic of the polyphase bank, canceller and rotator (2.7, 2.0 and 1.2 mW),
   the multipliers.
#. Leaf buffers behind the gates (1.55 mW).

Fixes and attempts
------------------

Every run below is a whole layout from synthesis to GDS in the work tree, at
eight threads, followed by sign-off's power check alone (``signoff run
--only power``, about five minutes), which simulates the workload on the
routed netlist and reads the typical SPEF as a whole run does. Runs 24 to 30
are in ``runs.rst``.

Placement without the placer's buffers (run 24, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing-driven global placement sizes and buffers the netlist as it goes and
keeps the result. With ``-keep_resize_below_overflow 0`` it only weights nets,
and the repair after placement buffers where paths need it. The routed block
then held 2,726 ``rebuffer`` cells in place of 6,229, but the power did not
move (29.38 to 29.34 mW). Repair buffers fell from 2.45 to 1.82 mW and logic
rose from 7.93 to 8.56 mW, because the switching of each net moved from the
buffer to the gate that now drives it. The setting was taken back.

The run also stopped the clock plan on a clock net across the middle strip:
placement had put the inverted clock of a profile SRAM's request gate north
of the strip and copies of the gate on both sides. Inverters and buffers of
the RTL's clock paths are now copied per region like the gates, and the plan's
netlist was proven register by register against the placed one.

Power recovery in the repairs (run 25, kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_timing -recover_power`` after the setup repair of placement and of
global route sizes cells down on paths with slack to spare, keeping the
global route's margin. Power went from 29.38 to 29.22 mW and the flow's
setup slack (func, slow) from +0.47 to +0.31 ns.

Circular history and isolated FFT operands (runs 26 and 27, kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history line now writes one entry per sample through its own clock gate,
behind the receiver's gate, and masks its write data per receiver and per
entry. The FFT's vector registers got the same two levels of gating and
masking, and its first radix-2 stage sees operands only while a vector
completes (``doc/specification.rst``, Pipeline). The synthesized netlist grew
from 51,700 to 57,739 cells, and the clock gates from 167 to 235. The testbench's
12 runs pass bit-exact and the netlist is proven equal to the RTL.

Run 26 gave 23.48 mW, but on a larger die: the floorplan sized the outline
from the cell area at 54% utilization, so the die grew to 2431.20 by 1519.56
um. The floorplan now builds on the outline frozen at RTL freeze, whatever the
netlist, and run 27 gave 23.73 mW on it at 55.6% starting utilization. Sign-off's
slack and clock checks on run 27 passed with setup +0.374 ns and hold
+0.116 ns, but its clock skew was 0.294 ns against 0.205 ns in release 1.0.

Skew after detailed routing (runs 28 to 30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's arrival report showed the registers of ``clk`` within 0.160 ns at
global route and 0.295 ns after routing. The gated branches of the north
region came out up to 0.11 ns later than global route had them, while the
history and FFT branches moved by 0.01 ns. On one such register the whole
difference sat on the nets of the region tree's upper levels, which the tree
builder routes with a non-default rule of wider wires that the estimates do
not see:

.. code-block:: text

   stage                                       global route   routed
   clkbuf_0_clock_north/X (sg13g2_buf_16)      0.248          0.324
   u_chirp_ctrl.active_enables[0] clock pin    10.111         10.193

The router's ``repair_clock_tree`` on the routed tree (run 28) changed no
cell, and a tighter skew bound for the tree builder (0.10 ns, run 29) built
the same tree. Building the tree without the non-default rule (run 30) brought
the routed spread to 0.195 ns, with 23.83 mW at the workload.

Operand isolation in the canceller, coupling and streamer (measured, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The canceller's and rotator's multipliers were already isolated: their
operand registers load only on issue, and each load reaches the product. What
was left were banks on shared buses. The canceller's four FIFO entries and the
streamer's five slots took a hold select so that only the written entry sees
the new word, and the coupling's three-stage delay became a three-entry
buffer. On the placed layout with ideal clocks this saved 0.25 mW of 28.08
(0.9%) for 3.9% more cell area (canceller +22,000 um² for the hold
selects), and the coupling's buffer no longer pairs its registers with the
release's one to one. With the target met without it, the change was not
taken.

Release 1.1 against release 1.0
-------------------------------

Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 5d3caa5 with an empty build folder, and it gave the layout of run 30.
Sign-off passed with 29 checks, the power goal of 25.0 mW among them. The
breakdown below is ``make power-breakdown`` on its folder, against run 23:

.. code-block:: text

   class                        run 23 cells    mW    run 31 cells    mW
   clock_tree_ahead_of_gates             158  1.971            144  1.915
   clock_roots_and_trunk                  10  0.349             10  0.340
   clock_gates                           225  0.506            273  0.471
   clock_behind_gates                    458  0.772            575  0.657
   clock_leaf_behind_gates              1897  1.549           1995  1.279
   clock_leaf_without_gate                54  0.266             60  0.290
   registers                            9349 12.511           9365  8.568
     of which clock pins                       5.968                  4.755
   logic                               39886  7.933          45002  7.190
   repair_buffers                       6773  2.448           7104  2.019
   hold_cells                            561  0.088            491  0.086
   port_buffers                          129  0.038            130  0.066
   sram_macros                             6  0.952              6  0.952
   total                                      29.384                 23.833
   internal / switching / leakage       18.485 / 10.882 / 0.017    14.053 / 9.763 / 0.017

Sign-off's own groups give 29.38 and 23.83 mW, clock network 5.41 and
4.95 mW. By unit, in mW at the workload (clock network, repair and hold
cells are ``top_level``):

=============== ============== ============== ============== ==============
Unit            Registers 1.0  Registers 1.1  Total 1.0      Total 1.1
=============== ============== ============== ============== ==============
top_level       0.000          0.000          7.474          6.645
u_polyphase     1.557          1.576          4.297          4.368
u_canceller     1.659          1.668          3.729          3.724
u_rotator       0.939          0.878          2.194          2.161
u_fft           2.780          1.014          4.573          1.686
g_record        0.426          0.441          1.400          1.414
u_history       2.974          0.767          3.083          1.173
u_streamer      0.578          0.582          0.732          0.727
u_coupling      0.572          0.582          0.626          0.660
u_input         0.472          0.458          0.527          0.504
u_record_writer 0.290          0.337          0.307          0.356
u_regs          0.106          0.106          0.270          0.241
others          0.157          0.158          0.170          0.171
=============== ============== ============== ============== ==============

The history and the FFT account for 4.80 of the 5.55 mW saved, and the
clock network behind their gates, the repairs and the sizing for the rest.
The polyphase bank, canceller and rotator are now the largest units, with
their multipliers at work on every sample.

=============================== ============== ==============
Figure                          Run 23         Run 31
=============================== ============== ==============
Power at the workload           29.38 mW       23.83 mW
Clock network                   5.41 mW        4.95 mW
Clock buffers and inverters     2,577          2,784
Clock gates, with copies        225            273
Hold cells                      561            491
Cells as routed                 61,150         66,807
Cell area                       1,108,255 um²  1,156,738 um²
Synthesized cells               51,700         57,739
Setup, func slow                +0.559 ns      +0.466 ns
Setup, func typical             +1.494 ns      +1.518 ns
Setup, func fast                +1.917 ns      +1.930 ns
Setup, shift slow               +1.119 ns      +0.690 ns
Setup, shift fast               +3.179 ns      +3.116 ns
Hold, func slow                 +0.428 ns      +0.431 ns
Hold, func and shift fast       +0.145 ns      +0.146 ns
Clock skew ``clk``              0.205 ns       0.193 ns
Port registers from the mean    0.109 ns       0.047 ns
Static IR drop (VDD)            0.061%         0.053%
=============================== ============== ==============

The project's own power report (``make power-ratio``, standard cells at the
typical corner on the routed netlist with extracted wires and propagated
clocks) on run 31, against run 23's in ``release.rst``:

.. code-block:: text

   run          total mW  macros mW   cells mW of full load    bar
   workload       30.195      1.983     28.212       100.0%
   idle            3.255      0.002      3.252        11.5%    15%
   two_rx         17.136      0.967     16.169        57.3%    60%

=============== ================= ================= =================
Unit            Workload 1.0, 1.1 Idle 1.0, 1.1     Two_rx 1.0, 1.1
=============== ================= ================= =================
clock tree      6.023, 5.411      2.587, 2.550      4.337, 3.978
u_polyphase     5.658, 5.759      0.026, 0.026      2.947, 2.981
u_fft           4.911, 1.986      0.077, 0.032      2.621, 1.068
u_canceller     4.712, 4.709      0.068, 0.067      2.413, 2.401
top_level       3.716, 3.126      0.002, 0.002      1.958, 1.749
u_history       3.179, 1.394      0.015, 0.015      1.628, 0.726
u_rotator       2.841, 2.797      0.024, 0.027      1.434, 1.414
g_record        2.426, 2.447      0.033, 0.032      1.226, 1.247
u_streamer      0.703, 0.704      0.113, 0.101      0.417, 0.413
u_coupling      0.641, 0.685      0.045, 0.053      0.347, 0.374
u_input         0.578, 0.550      0.024, 0.020      0.319, 0.302
u_record_writer 0.290, 0.362      0.070, 0.070      0.183, 0.219
u_regs          0.195, 0.166      0.195, 0.166      0.196, 0.166
others          0.094, 0.096      0.093, 0.093      0.094, 0.096
=============== ================= ================= =================

Idle and two receivers meet their bars of 15% and 60%, but as shares of
the lower full load they rose from 9.9% to 11.5% and from 56.4% to 57.3%,
short of the aim of keeping them at release 1.0's figures. Idle power itself
fell from 3.37 to 3.25 mW, 2.55 mW of it in the clock tree up to the gates,
which runs at full rate whatever the load. Gating that tree when no sample
is valid was not attempted in this release.

Release run
-----------

Release 1.1 is commit 989280e. Run 32 was ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it with an empty build
folder. It built the same DEF as run 31, byte for byte, and its sign-off
compared the record:

.. code-block:: text

   PASS  power        4 of 4 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  lvs          10 of 10 items passed, 1594 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tethys_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` holds ``"release": true``. The project's own checks then ran
on the same build with the results of run 31:

.. code-block:: text

   scan-shift: PASS, 8 chains, 5872 shift cycles
   reset-xcheck: PASS
   clock-report: PASS
   power-ratio: PASS, idle 11.5% (bar 15%), two_rx 57.3% (bar 60%)
   floorplan check: all passed
   views-readback slow: FAIL, 132 figures off
   views-readback fast: PASS
   views-readback shift slow: FAIL, 146 figures off
   views-readback shift fast: PASS

The read-back's misses are the row in ``signoff/pending``: up to 0.17 ns
between the router's flat timing and sign-off's on the stream outputs and,
in shift, on ``scan_out[0]`` to ``[6]``. The views agree with flat timing
within 5 ps. The whole run took 43 minutes, DRC 26 of them. In run 31 DRC
took 94 minutes while other jobs shared the machine.

What was not done or checked
----------------------------

Glitch power was neither in sign-off's figure nor estimated. The polyphase
bank, canceller and rotator, now the largest units, were not changed: their
multiplier operands already move only on loaded cycles. Each layout was run
once, at the flow's fixed thread count, so placement spread between runs was
not measured. The clock plan's copy of a gate behind another gate never
occurred in these layouts, and was tried only by hand in the review
(``doc/design_review.rst``).
