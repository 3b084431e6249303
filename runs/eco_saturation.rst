Release 1.2: saturation flags as an ECO (runs 33 to 37)
=======================================================

Release 1.2 adds the SATURATION register (:doc:`../doc/interface`) as a
functional ECO on release 1.1's routed database. The sources of release 1.1
stay as they are, and ``make`` still builds its layout: runs 35 and 37 gave
run 32's figures, and runs 36 and 37 the same DEF byte for byte. The
change is one patch, ``eco/saturation.patch``, which ``make`` applies to a
copy of ``rtl/``, ``model/``, ``tests/``, ``constraints/`` and
``design.json`` under ``build/eco/src``, and the test cases are generated
again in that copy. The ECO's scripts in ``eco/`` then take the patched
netlist's new and changed registers into release 1.1's final database.

What the patch changes
----------------------

Each stage registers a clamp bit beside its output register, in the same
``always`` block and behind the same clock gate, so the bit travels with its
sample and needs no valid of its own. The polyphase bank carries the sum's
clamp through its phase stage to ``b_clamp``, the FFT carries its even bins'
clamp to ``v_clamp``, and the canceller, rotator and coupling have
``c_clamp``, ``r_clamp`` and ``p_clamp``. The top decodes them with the
stage's valid and receiver into 16 events, and the register file sets its
flags one cycle after the stage's output register loads, which is one cycle
ahead of the macro write for the coupling stage and further ahead for the
others.

Two parts of the RTL were written for the ECO and not only for the function.

* The flags and the new identifier are read through a register of their own,
  ``u_regs.read_change``, which loads with ``ring_rdata`` behind the same
  clock gate and is XORed into the ring's read data. The first version
  changed the read multiplexer in place. Its new cones shared almost nothing
  with release 1.1's gates, so 16 bits of ``ring_rdata`` took 959 copied
  gates, and with the clamps 1,530 new cells in all, above the goal of 1,500.
  With the separate register the ring's read buffer is the changed register,
  and the whole ECO copies 248 gates.
* An even FFT bin clamps only where -s = 2**18, which needs both operands of
  a plain sum at -2**17, so its clamp compares the operands. Repeating the
  20-bit sums took 387 copied gates, because a clamp that random patterns
  rarely hit cannot be matched to a net of the layout.

How the ECO is made
-------------------

``eco/cones.py`` finds the registers that the patch adds (40) or changes (the
16 low bits of ``u_ring.read_buffer``) by comparing both netlists register
by register on 4,096 random patterns, half of them leaning towards 0 or 1 so
that address decodes are hit too, and on a second independent set. It walks
each one's input cone back through the patched netlist and stops at a
register, a port, a macro, or a net whose words equal those of a net of the
layout on both sets, or their complement through a new inverter. Where the
cone's support has at most 20 inputs, the match is also compared over every
input pattern. Every other gate is copied. Equal words are not a proof, and
the equivalence proofs that follow are.

``eco/edit.tcl`` works on release 1.1's final database in one session of
incremental global routing. It creates the cells and nets of the edit list,
reconnects the changed registers and sweeps the gates left without a load
(the 32 read-buffer selects and two repair inverters before them). Each new
register goes beside a register of its own unit on the same clock whose
leaf has room under the fanout limit of 8, and joins that leaf, and new gates
settle between their ends in rounds of averaging. Fill is removed only under
and beside each new cell, detailed placement runs with every other cell
locked, and a pin that may take any of several equal nets (a buffer tree)
joins the nearest with room. The new registers are scan flops, stitched
ahead of a rising-edge flop whose predecessor is rising-edge too, closest
places first, with no core chain above an equal share. The nets whose pins
changed lose their wires and are routed again.

``eco/route.tcl`` routes them in detail, checks antennas and fills the gaps.
``eco/repair.tcl`` runs the routed repair of the base flow with every start
cell locked and dont_touch, so only new cells are resized and new buffers go
into the fill. Release 1.1's ``flow/final.tcl``, ``flow/report_timing.tcl``,
``flow/gds.py`` and ``flow/views.tcl`` then write the final layout, its
timing, its GDS and its views under ``build/eco``. ``make eco-equivalence``
proves the patched RTL equal to its synthesis, and that netlist equal to the
routed ECO netlist register by register with the test pins low.

Rounds
------

Run 33 was the first layout of the ECO, on the work tree of commit 8a17774,
with the ECO's sign-off stopped in DRC once its metal deck had passed. Run 34
is the layout of commit dc4cab5, whose scan stitching asks timing for the
clock edges. Runs 35 and 36 are the record run (below), and both gave run
34's ECO layout. Slacks are the flow's own reports on the extracted routes,
worst setup and hold in ns, and (s) marks sign-off's.

======================== ============ ============ ============ ============
Figure                   Run 32       Run 33       Run 34       Run 36
======================== ============ ============ ============ ============
Cells, no fill or macros 66,807       67,180       67,156       67,156
New cells of the edit    n/a          311          311          311
Gates swept              n/a          34           34           34
Fill removed             n/a          2,825        2,825        2,825
Fill placed again        n/a          2,566        2,566        2,566
Nets routed again        n/a          676          673          673
Repair buffers           n/a          96           72           72
Cells resized            n/a          2            3            3
func slow setup          +0.357       +0.361       +0.387       +0.387
shift slow setup         +0.647       +0.553       +0.554       +0.554
func fast setup          +1.923       +1.924       +1.924       +1.924
hold, worst of all       +0.148       +0.148       +0.148       +0.148
Router DRC, antennas     0, 0         0, 0         0, 0         0, 0
Scan shift simulation    pass         8 faults     pass         pass
func slow setup (s)      +0.466       n/a          n/a          +0.479
shift slow setup (s)     +0.690       n/a          n/a          +0.604
hold (s)                 +0.146       n/a          n/a          +0.147
Workload power (s)       23.83 mW     n/a          n/a          23.91 mW
cells_added (s)          n/a          n/a          n/a          383
cells_removed (s)        n/a          n/a          n/a          34
cells_resized (s)        n/a          n/a          n/a          0
nets_rerouted (s)        n/a          n/a          n/a          1,060
======================== ============ ============ ============ ============

Sign-off counts the 311 new cells and the 72 repair buffers as added, and
the 34 swept gates as removed. Its ``cells_resized`` compares cells of the
start, none of which repair may touch, while the flow's three resized cells
are new ones. Its ``nets_rerouted`` counts every net whose wires differ from
the start's, 1,060, against the 673 nets whose wires the edit destroyed:
the others are nets that the detailed router moved aside, the repair
buffers' nets and the fill's supply connections. The workload power rose
by 0.08 mW, the new flags' registers, their clock leaves and the copied
cones.

The shift-mode setup slack at the slow corner fell from +0.690 to +0.604 ns
on the ring read path from ``u_ring.ring_address[12]`` to
``u_regs.ring_rdata[24]``, the worst setup path in both layouts. None of the
path's 17 cells was added, resized or moved, and its 16 data nets kept their
pins and their routes, because the flags and the new identifier join the
read data through ``read_change`` after ``ring_rdata``, and the 32 swept
read-buffer selects also sat after ``ring_rdata``. The registers at both
ends kept their cells and places, and only the capture register's clock leaf
and the launch register's scan enable net gained pins of new registers. The
86 ps came from new wires that the router laid beside three of the path's
nets, whose coupling raised the loads at the outputs of ``u_regs._4465_``,
``u_regs._3042_`` and ``u_regs._2957_`` by 4.9, 1.9 and 0.9 fF. These are a
new 592 um net from a saturation event gate, placed 28 um from
``u_regs._4465_``, to the next-state gate of ``u_regs.saturation[6]``, which
runs 81 um beside the path on Metal4, a reset net that six of the new flag
registers joined and that grew from 296 to 616 um, and a new 61 um net in
the cone of ``saturation[2]``. Timed again with the parasitics of those
three nets taken from release 1.1, the path gets back 78 ps (32, 31 and 15
ps), and with all of its nets' parasitics from release 1.1 its slack is
+0.691 ns. None of these wires is a detour, since each is within 3% of its
Steiner length. The other 31 bits of ``ring_rdata`` lost between 30 and 239
ps, and their paths were not traced. These figures come from timing both
layouts again on sign-off's own parasitics at the slow corner, which gave
sign-off's two slacks exactly, once more with the named nets' parasitics
copied from release 1.1's file. The scripts of that comparison were
scratch and are not in the repository, and only the slow corner in shift
mode was looked at.

The record run
--------------

Run 35 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 8f3056c with an empty build folder, split in two to save time:
release 1.1 by ``make signoff-base`` and the ECO by ``make eco-signoff``,
each in a checkout of its own. Release 1.1's half gave SIGNOFF PASS with 29
checks and the figures of runs 31 and 32, so ``runs/signoff.csv`` kept
release 1.1's rows, and its own checks gave run 32's results. The ECO's
half passed every check up to LVS and was stopped in DRC when the machine
was shut down, so it recorded nothing. Its ECO DEF was byte for byte run
34's.

Run 36 repeated the ECO's half: ``make eco-signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit b50850c, whose sources are those of 8f3056c
(the commits between change documents, pictures and the picture rules),
with an empty build folder on a link to ``/var/cache``. It built release
1.1's layout, the patched copy, the ECO's layout, GDS and views, and proved
both netlists, in about 5 minutes, and the sign-off took 55 minutes, most
of them in DRC with the extra rules; with the own checks the run took 68. It recorded the ECO's rows of
``runs/signoff.csv`` (commit 63df4d4):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 466 s
           note: placement: frozen.except allows 34 changes
           note: clock_tree: frozen.except allows 40 changes
   PASS  power        4 of 4 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  lvs          10 of 10 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_removed = 34, with no bound
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 1060, with no bound
   figures: ... synth_cells=58189 cell_area_um2=1.1625e+06 wire_length_um=4.5603e+06
            power_mw=23.914 period_ns=8.333 setup_slack_ns=0.47948 hold_slack_ns=0.14706 ...
   SIGNOFF PASS tethys_demux-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals item reads ``cells_added`` 383 (at most 1500) and ``power_mw``
23.914 (at most 25). The mutant check caught 26 of 30, the bar, and its
survivors were the three lost resets of release 1.1 and the FFT's odd-bin
clamp (below). The project's own checks on the ECO's layout
(``make eco-checks``, ``make eco-check-floorplan``):

.. code-block:: text

   scan-shift: PASS, 8 chains, 5892 shift cycles
   reset-xcheck: PASS
   clock-report: PASS
   power-ratio: PASS, idle 11.7% (bar 15%), two_rx 57.4% (bar 60%)
   views-readback slow: FAIL, 107 figures off
   views-readback fast: PASS
   views-readback shift slow: FAIL, 121 figures off
   views-readback shift fast: PASS
   floorplan check: all passed

The scan chains are seven of 1,329 flops on ``clk``, each six or five longer
than release 1.1's, and the ring chain of 102. Routed skew on ``clk`` is
0.200 ns at the slow corner and 0.104 ns at the fast one, and the port
registers lie within 48 ps of their clock's mean (33 ps fast). The
read-back misses are those of release 1.1 (``signoff/pending``, row
``views-readback-eco``): the router's flat timing reads up to 0.173 ns less
slack than sign-off's on the stream outputs and on ``scan_out[0]`` to
``[6]``, and the views agree with flat timing within 5 ps on every figure.
The release 1.1 DEF of run 36 has the SHA-256 ``12877e21...``, and the ECO
DEF ``7f04877e...``; runs 31 and 32 kept no checksum, and run 35 compared
its ECO DEF with run 34's byte for byte.

The release run
---------------

Run 37 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
the release commit 63df4d4 with an empty build folder. It built release 1.1's layout and the ECO's from nothing and ran
both sign-offs with the release bars and the project's own checks, in 56
minutes. The release bars leave DRC's extra rules out at this size, which
run 36 ran on the same ECO layout. Both layouts have run 36's SHA-256, and
both sign-offs compared their figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tethys_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  frozen       7 of 7 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 808 s
           note: survivor 1 (all): .../tethys_canceller.v:239: u_canceller.operand_valid is never reset
           note: survivor 2 (all): .../tethys_record_writer.v:97: u_record_writer.current_bank is never reset
           note: survivor 17 (all): .../tethys_fft.v:118: u_fft.valid_first is never reset
   PASS  drc          3 of 3 items passed, 1010 s
   PASS  lvs          10 of 10 items passed, 1024 s
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_removed = 34, with no bound
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 1060, with no bound
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tethys_demux-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's half gave run 32's figures (23.83 mW, setup +0.466 ns func
and +0.690 ns shift, hold +0.146 ns, mutants 26 of 30) and its own checks
run 32's results. The ECO's half gave run 36's figures, and its mutant
check caught 27 of 30 (90%, bar 85%) and 20 of 20 in control logic, with
the -2**16 chirps of commit fa533d3. The own checks on the ECO gave run
36's results: scan shift through eight chains in 5,892 cycles, the
four-state reset check, clock arrivals (skew 0.200 ns slow and 0.104 ns
fast, port registers within 48 ps), idle 11.7% and two receivers 57.4%, the
floorplan check, and the views read-back with the misses of
``signoff/pending`` (107 figures in func and 121 in shift at the slow
corner). ``make signoff`` therefore exited with 2. The clock slew at the
typical corner rose from 74 ps in release 1.1 to 115 ps, at a new flag
register's clock pin, against the limit of 150 ps.

What failed on the way
----------------------

* The first matches came from one set of patterns. The layout's
  ``read_change[0]`` then differed from the synthesis, and the proof of the
  routed netlist failed on it: its identifier decode had been matched to one of two nets of the
  register file that agreed on all 4,096 patterns and differ only for one
  address. The second set of patterns and the exhaustive comparison of small
  supports were added after this, and both proofs pass since.
* Proving the routed netlist against the RTL directly ended without a
  verdict, because the clock plan's copies of clock gates have no partner in
  the RTL. The proof goes through the ECO's synthesis in two steps instead,
  as release 1.1's does through the placed netlist.
* Before the repair the copied odd-bin cones of ``u_fft.v_clamp`` missed setup
  by 0.32 ns at the slow corner (a first placement, before run 33). A repair
  with the start cells free resized 672 cells across the block. Held, it
  closed the path with new buffers and two resized new cells.
* The scan shift simulation of run 33 failed on chains 0 to 3: a falling-edge
  flop followed a rising-edge one, and the walking one came out one to three
  cycles early. The stitch had told the edges apart by the register names,
  and the macro wrappers' falling-edge flops carry rising-edge names. It
  asks timing since (run 34).
* The sign-off of run 33 caught 25 of 30 mutants, one below the bar. Two
  survivors were the FFT's clamp, which no case showed alone, and the patch
  gained two chirps in which the FFT alone clamps (``tests/README.rst`` of
  the patched copy).
* Run 36's mutant check still held a survivor in the new logic: bit 17 of
  the FFT's plain negated odd-bin sum inverted at one of its four call
  sites, which changes the clamp only where half that sum is exactly
  -2**16 or -2**17. Commit fa533d3 adds two chirps to the patch that bring
  the band 1 tone's negated odd bins to exactly -2**16, in range, on all
  four sites, and hand-made copies of the mutant at each site all fail the
  idle run. ``make eco-signoff-function`` on that commit caught 27 of 30,
  and CI passed on it in 915 s. The layout does not depend on the bench, so
  the record of run 36 stands; the release run's mutant check is on the
  new chirps.

The build's own checks of the patch were seen to fail on bad input: a copy of
the patch with one hunk header three lines off stops ``make eco-source``
("applies only with offsets"), and one with a changed context line stops it
too ("does not apply"). ``eco/cones.py`` stops on a netlist whose macro input
was rewired ("sinks other than registers changed"), and
``eco/repair.tcl`` stops when the repair hook is missing.

The lost-reset survivors
------------------------

The three survivors of the release run were taken up after it, on run 37's
patched RTL. For each we made a copy of that RTL with only the register's
reset removed, so that the register loads its usual input at every edge as
the mutant does, and ran the patched testbench on it. Each copy passed all 12
runs from random starts (``+verilator+rand+reset+2``, seeds 1 to 3), from all
zeros and from all ones, as the design does. No test was added, for the
reasons that the patch now gives in the testbench's notes (``tests/README.rst``
of the patched copy).

===================== =================================== ====================
Survivor              Input that shows it                 Within the
                                                          specification
===================== =================================== ====================
1, ``operand_valid``  a 1 ns ``rst_n`` pulse in test      none
                      mode, 40 cycles after the strobe
17, ``valid_first``   the same, 36 cycles after it        none
2, ``current_bank``   none                                none
===================== =================================== ====================

Both valids load a signal that the core reset holds at 0, so the first
``clk`` edge in reset clears them, and the synchronizer gives every func-mode
reset such an edge. A scratch copy of the testbench pulsed ``rst_n`` once,
in one of the cycles 0 to 100 after the workload run's first strobe, a run
for each cycle. With 1 ns pulses in test mode, which span no ``clk`` edge,
STATUS read ``00000010`` at the end of the run on those two copies, where the
design reads ``00000000``, because the chirp's first band sample opened bank
0 after the pulse. Pulses of one ``clk`` period, in test or func mode,
changed nothing at the ports. The specification asks for three cycles of
``rst_n``, so the testbench applies no such pulse. ``current_bank`` is read
only while ``recording`` is set, and the cycle that sets ``recording`` also
loads it, with 0 after every reset.

The four-state reset check ran on the routed ECO netlist of run 37 and on
three copies of it, each with the ``RESET_B`` pin of one of these flops tied
high. It passed on all four with the same lines:

.. code-block:: text

   RESET released at 160.000 ns
   RESET m_axis_tvalid unknown in 0 of 142 samples
   RESET m_axis_tlast unknown in 0 of 142 samples
   RESET ring_out_frame unknown in 0 of 142 samples
   RESET scan_out unknown in 0 of 142 samples
   RESET m_axis_tdata unknown, ring_out_data known at the end
   RESET PASS

The check judges only those outputs. A copy of its testbench that also
prints the registers showed ``operand_valid`` and ``valid_first`` at 0 from
40 ns, before the release, and on the copy without the writer's reset
``current_bank`` unknown to the end while ``recording`` and the record
macros' request enables stay at 0:

.. code-block:: text

   RESET probe release 160.000 ns: operand_valid 0 product_valid 0 valid_first 0 valid_second 0 current_bank x recording 0 mem_enable 0000
   RESET probe end 1140.000 ns: operand_valid 0 product_valid 0 valid_first 0 valid_second 0 current_bank x recording 0 mem_enable 0000

On the netlist that ``make reset-xcheck-fails`` writes, with the reset of
the register behind ``m_axis_tvalid`` tied off, the check failed as it
should (``RESET X m_axis_tvalid unknown at 160.000 ns``).

``make eco-signoff-function SIGNOFF_CORES=4`` on the patch with these notes
gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 347 s
           note: survivor 1 (all): .../tethys_canceller.v:239: u_canceller.operand_valid is never reset
           note: survivor 2 (all): .../tethys_record_writer.v:97: u_record_writer.current_bank is never reset
           note: survivor 17 (all): .../tethys_fft.v:118: u_fft.valid_first is never reset

The bench passed all 12 runs at 4.0 cycles per word, coverage reached 99.71%
of lines (1,036 of 1,039) and 99.29% of branches (559 of 563), and the
mutant check caught 27 of 30 (90%, bar 85%) and 20 of 20 in control logic,
as in run 37.

The visibility bound
--------------------

The patched testbench now holds the saturation flags to their bound. In
the idle run it drives the last vector of the coupling chirp itself and
times it to a read of SATURATION, so that the register file takes the read
at the clock edge at which the record macro stores receiver 3's band 0
sample, whose coupling subtraction clamps. The run fails unless the flag
is set by then and the first word of the stream comes exactly 9 cycles
after the read, so the check allows no slack. The RTL sets the flag one
edge earlier, together with the writer's request registers, and a read one
cycle earlier does not see it yet. The read is placed from three latencies
of the design that the ports do not show (a read is taken at the third
clock edge after its frame ends, the write is registered 31 cycles after
the last sample, and the first word comes 10 cycles after the write), and
the first word confirms the last two. The check uses the ports alone, so
it is part of every build of the patched bench, sign-off's included, but
only the idle run reaches it.

``make eco-visibility-fails`` builds the bench on a copy of the patched RTL
whose flags are set one cycle late, and the idle run fails with:

.. code-block:: text

   BENCH FAIL at 2105670.000 ns: saturation flag later than the write of its band sample: SATURATION read 00000000, expected 00008000

The bench before passed delays of up to 52 cycles and failed first at 53.
Delays of 1, 2 and 3 cycles fail the new one. Only the coupling flag is
held at its bound: the flags of the rotator, the canceller and the front
end come 4, 8 and 21 or more cycles before the write and are still read
only once the records are full, so a delay of one of those stages within
its margin would pass. A change of the pipeline's latency fails the run
with "SATURATION read taken N cycles before the first word, expected 9"
until the bench's two constants follow, and at a period of exactly 8.0 ns,
where every ring edge meets a ``clk`` edge, the read can't be placed and
the run fails on purpose (8.333 ns, 7.9, 8.7, 9.5 and 10 ns pass).

FFT sites alone
---------------

The patch gains twelve directed chirps at the end of the idle run's
saturation series, each of one receiver alone, in which one FFT rounding
site clamps and no other ``sat()`` of any stage does. The generator walks
the model's front end over each chirp and stops otherwise; it was seen to
stop on three bad inputs (two blocks sharing a flipped branch, the third
tap at 1024, and a full-scale weight). The subtracting odd-bin sites (bins
3 I, 5 I, 5 Q and 7 Q) clamp alone in an even and in an odd vector, bin 0 Q
clamps alone in one odd vector, with a third tap of 2048 that brings every
Q output to -32768, and bins 1 Q, 3 Q and 7 I clamp alone once each. Bin 0
I and bins 2, 4 and 6 cannot clamp at all. Branch 4's I is the negated Q
sum, at least -32767, and four of the eight terms of bins 2, 4 and 6 are
negated outputs, so their sums stay within +-(2**18 - 4).

============================ ================================ ======================
Site                         Chirp (receiver: vector)         Clamps alone
============================ ================================ ======================
bin 0 I                      none                             never clamps
bin 0 Q                      3: 125 (odd)                     yes
bins 2, 4 and 6, I and Q     none                             never clamp
bin 1 I                      0: 123, both signs (before)      yes
bin 1 Q                      1: 119 (odd, negative)           yes
bin 3 I (subtracting)        0: 126 (even) and 125 (odd)      yes
bin 3 Q                      1: 124 (even, positive)          yes
bin 5 I (subtracting)        1: 124 (even) and 123 (odd)      yes
bin 5 Q (subtracting)        2: 124 (even) and 123 (odd)      yes
bin 7 I                      2: 124 (even, negative)          yes
bin 7 Q (subtracting)        2: 119 (odd) and 118 (even)      yes
============================ ================================ ======================

Nine hand-made mutants of single sites, each in a scratch copy of the
patched RTL, passed all 12 runs with the earlier cases or failed only the
saturation run, and all nine fail the idle run with the new chirps
(``tests/README.rst`` of the patched copy lists them). The idle run grew
from 294,022 to 314,286 cycles, the whole bench by 2.4%. ``make
eco-signoff-function`` on that patch gave bench 12 of 12, lines 99.904%
and branches 99.645%, and mutants 27 of 30 and 20 of 20, with the three
lost-reset survivors of before. The mutants were not run against a
netlist.

What was not done or checked
----------------------------

* The record run was made in two halves, and release 1.1's half (run 35)
  on commit 8f3056c, not on run 36's b50850c; the sources are the same.
* Until the FFT site chirps above, the odd-bin clamps were shown alone only
  for bin 1 I of receiver 0, and the even bins and the subtracting odd
  sites clamped only in the full-scale chirp of the saturation run.
* The visibility bound is held without slack for the coupling flag of
  receiver 3 alone; the flags of the other stages are read only after the
  records are full, and gate-level runs of the new check were left to
  sign-off's ``gatesim``.
* A clear and a clamp in the same cycle cannot be seen from the ports; the
  RTL gives the clamp priority, and the interface says so.
* The three lost-reset survivors of release 1.1 stay, for the reasons
  above. The pulse sweep covered the workload run alone, and no proof of
  the two valids with ``test_mode`` held low was made.
* The views read-back misses as in release 1.1 (``signoff/pending``).
* ``eco/eco.mk``'s view rules repeat the shape of the Makefile's, and
  ``eco/repair.tcl`` opens its session with the same seven lines as the
  flow's repair scripts, since ``flow/`` stays as release 1.1 has it.

