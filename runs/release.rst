Release 1.0 (runs 22 and 23)
============================

Release 1.0 is commit aff37e0. It holds the RTL frozen at
commit e0d5952, the clock plan for the macro strips and the flow of commit
65a8e32, and the sign-off record of run 22 with the one pending row below.

Main has moved on since: the flow scripts changed after the release commit
(the shared clock walk of c64f018, and release 1.1's RTL, floorplan, clock
trees and repairs), so a checkout of main no longer builds this layout.
Release 1.0 is rebuilt from a clean checkout of aff37e0 with ``make
signoff``, as run 23 was, into an empty build folder.

Run 22
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
65a8e32, with an empty build folder on a link to ``/var/cache``. The flow
synthesized, placed, routed and streamed the block in about four minutes at
eight threads, wrote the views, and proved the placed netlist against the
RTL and the clock plan's netlist against the placed one. The whole sign-off
took 81 minutes (75 of them in DRC) and recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 305 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  lvs          10 of 10 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 4523 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tethys_demux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then ran on the same build:

.. code-block:: text

   scan-shift: PASS, 8 chains, 5864 shift cycles
   reset-xcheck: PASS
   clock-report: PASS
   power-ratio: PASS, idle 9.9% (bar 15%), two_rx 56.4% (bar 60%)
   views-readback slow: FAIL, 131 figures off
   views-readback fast: PASS

The read-back stopped ``make`` before the floorplan check, which was then run
on the same build and passed (``floorplan check: all passed``). Since this
run, ``make signoff`` runs the floorplan check ahead of the read-back.

============================== ============================== ===========================
Figure                         Run 22                         Target
============================== ============================== ===========================
Setup, func slow, fast         +0.559, +1.917 ns              not negative
Setup, shift slow, fast        +1.119, +3.179 ns              not negative
Hold, func and shift fast      +0.145 ns                      not negative
Clock skew, ``clk``            0.205 ns                       about 0.2 ns
Port registers from the mean   111 ps slow, 67 ps fast        300 ps
Static IR drop                 0.061% (0.73 mV) VDD           3% each rail
DRC, LVS                       0 markers, clean               none
Cells                          51,700 synthesized, 61,150     at most 96,000 synthesized
                               placed
Die                            3,603,025 um²                  at most 3,603,025 um²
Utilization                    57.1%
Power at the workload          29.38 mW, clock 5.41 mW
Mutants                        27 of 30, 20 of 20 in control  26 and 14
Line and branch coverage       99.7%, 99.3%                   90%
============================== ============================== ===========================

The read-back's miss is listed in ``signoff/pending`` and described in
``views_readback.rst``: on the stream outputs the router's flat timing reads
up to 0.17 ns less slack than sign-off's timer, against the check's limit of
0.10 ns. The views themselves agree with flat timing within 9 ps.

Run 23
------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit aff37e0, with an empty build folder. The layout came out
identical to run 22's (the same DEF), and the whole run took 37 minutes,
with the machine otherwise idle. Sign-off ran with the release bars and
compared its figures with run 22's record:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tethys_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true`` and no check left out. The
project's own checks gave the same as in run 22, now all in one run:

.. code-block:: text

   scan-shift: PASS, 8 chains, 5864 shift cycles
   reset-xcheck: PASS
   clock-report: PASS
   power-ratio: PASS, idle 9.9% (bar 15%), two_rx 56.4% (bar 60%)
   floorplan check: all passed
   views-readback slow: FAIL, 131 figures off
   views-readback fast: PASS

So ``make`` ended with the read-back's failure, the one listed miss. Sign-off
passed the release bars with that row in ``signoff/pending``, which names a
check of the project's and none of sign-off's.

Power ratios on the released layout
-----------------------------------

``make power-ratio`` on run 23's layout, with per-unit power added to its
report after the release (the judgement is unchanged). Standard cells at the
typical corner, extracted wires, propagated clocks, with the activity of the
testbench's workload, idle and two-receiver runs on the routed netlist:

.. code-block:: text

   run          total mW  macros mW   cells mW of full load    bar
   workload       35.967      1.983     33.984       100.0%
   idle            3.371      0.002      3.368         9.9%    15%
   two_rx         20.120      0.967     19.154        56.4%    60%

   Clock gates open for more than 1% of the idle window: 0 of 225

Idle takes 9.9% of full load, 5.1 points under its bar, and two receivers
56.4%, 3.6 points under. No clock gate of the 225 (167 of the RTL and 58
copies) is open for more than 1% of the idle window. The unit totals, in mW,
hold every cell whose name starts with the unit, the SRAMs in ``g_record``
and ``g_profile``; ``top_level`` holds the repair, hold, scan-enable and
reset buffers:

=============== ========= ====== =========
Unit            Workload  Idle   Two_rx
=============== ========= ====== =========
clock tree      6.023     2.587  4.337
u_polyphase     5.658     0.026  2.947
u_fft           4.911     0.077  2.621
u_canceller     4.712     0.068  2.413
top_level       3.716     0.002  1.958
u_history       3.179     0.015  1.628
u_rotator       2.841     0.024  1.434
g_record        2.426     0.033  1.226
u_streamer      0.703     0.113  0.417
u_coupling      0.641     0.045  0.347
u_input         0.578     0.024  0.319
u_record_writer 0.290     0.070  0.183
u_regs          0.195     0.195  0.196
others          0.094     0.093  0.094
=============== ========= ====== =========

With two receivers the datapath units and the record SRAMs take about half
of their workload power, as their clock gates and enables follow the active
receivers. The two-receiver run stays above 50% because the clock tree up to
the gates runs as at full load (4.34 of 6.02 mW) and the register file, the
ring and chirp control do not scale with the receivers. At idle, 2.59 of the
3.37 mW is that clock tree.

Open
----

* ``views-readback``: the gap above. For output budgets sign-off's timer
  takes the reference register's late clock arrival and the router its early
  one less the shared clock path (``views_readback.rst``).
* Three mutants survive, registers whose lost reset no test could show
  (``tests/README.rst``).
* DRC does not check density, and the SRAMs are black boxes to DRC and LVS
  (``doc/integration.rst``).
* The block has 61,150 cells as placed against the 32,000 planned, as the
  specification's corrected size says.
